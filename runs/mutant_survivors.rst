Mutant survivors after the RTL freeze
=====================================

The mutants check of sign-off, run with ``--only lock,design,bench,mutants,coverage``
on 75c4392, passed both bars with seven survivors, 26 of 30 caught in the draw over
all modules and 17 of 20 in control logic::

  PASS  mutants      2 of 2 items passed, 1106 s
        note: survivor 0 (all): rtl/ofs_cell_writer.sv:552: u_packet_buffer.u_cell_writer.successor_second[3] stuck at 1
        note: survivor 3 (all): rtl/ofs_cfg_regs.sv:175: '~|pi_interval_value[15:1]' stuck at 1 ...
        note: survivor 29 (all): rtl/ofs_cell_writer.sv:544: bit 2 of a constant inverted in 'slot_older[i]' ...
        note: survivor 30 (all): rtl/ofs_cell_reader.sv:1015: 'CLIENT_INDEX'(c) > fetch_last' inverted ...

The control draw added 95 (reset value of the ramp tick synchronizer's first
stage), 102 (reset of the reader's fill update register) and 108 (reset term of
the egress output gate). The all draw sat exactly on its bar.

Each survivor was applied by hand to a copy of the RTL and the bench was run on
that copy. Where the mutated netlist differs from the one-line description, the
netlist was followed.

Cause and fix
-------------

Mutant 108 drops the odu reset from the enable of the output-stage clock gate, so
the registers behind ``egr_tag``, ``egr_sof`` and ``egr_cm`` are not cleared by
the reset and keep the last word's values while ``egr_valid`` is low. The bench
checked only words that cross the port. The interface specification (East port)
now states that these three outputs read 0 from the first ``odu_clk`` edge of
an odu reset until the next word, and the framer model checks it. reset_odu
then fails on the mutant::

  BENCH FAIL at 11858.0 ns: egr_tag 9, egr_sof 0 and egr_cm 256 after an odu reset, before the first word

Mutant 102 takes the reset away from client 6's fill update register, so a core
reset that lands while that client's words are being written leaves up to 32
phantom bytes in its ``FILL``. The two core resets of reset_core never hit
such a cycle. reset_core now reads every client's ``FILL`` after each core reset
(the specification, Resets: every queued cell is discarded) and adds a third reset
in the middle of a back-to-back burst of client 6, with every ``RATE`` at 0 so
that no read delays the burst's bank writes::

  BENCH FAIL at 27185.3 ns: client 6: FILL reads 32 after a core reset inside a burst

Mutant 3 is equivalent. In the mutated netlist the OR inside
``~|pi_interval_value[15:1]`` is stuck at 1, so a written ``PI_INTERVAL`` of 0
is no longer turned into 1. The sample counter is loaded with 1 at the start of
a resize and after every sample, and it cannot wrap to 0 during a resize, so
``interval_count >= 0`` and ``interval_count >= 1`` are both true in every
cycle and the samples are the same. (The reading of the description, bit 0 of
the interval forced to 1, is caught by resize.)

Mutant 95 is equivalent. In the netlist the first stage loads ``~d``, and 1 in
reset. Edges of the toggle are kept, so every tick is seen in the same cycle.
After a core reset it can add one or two edges, which reach ``ramp_tick``
within five cycles of the reset's end. ``EGRESS_UP`` is still 0 then, because
the flush handshake must first see its flush level come back from the odu side,
spend four clear cycles and see the level fall again (about eleven cycles), and
``RESIZE_ACTIVE`` is 0 as well, so the ticks are dropped. The 12 runs
on the mutant give east-port streams identical to the RTL's, word for word and
in time.

Mutants 0, 29 and 30 still survive. 0 and 29 change which of two eligible staged
words bank pair 3 (0), or a pair holding slot 19 (29), writes first, and 30
changes the order of link-row fetches for client 9 only. None of them loses or
duplicates a word. The order decides only the cycle in which a word's bytes
count toward ``client_fill``, and the reader's fourth link row absorbs a late
fetch. Across the 12 runs mutant 0 changed a write pick 19 times and mutant 30 changed
a fetch 107 times, yet the east-port streams are identical to the RTL's, word
for word and in time, and the write staging reaches the same depth with the same
hold cycles. Mutant 29 never changed a pick. A test would need a cycle-exact
model of the fill count and the Cm decision, which the testbench does not have.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
     - Run that catches it
   * - 0
     - survived
     - survived
     - none, ordering only
   * - 3
     - survived
     - equivalent
     - none needed
   * - 29
     - survived
     - survived
     - none, ordering only
   * - 30
     - survived
     - survived
     - none, ordering only
   * - 95
     - survived
     - equivalent
     - none needed
   * - 102
     - survived
     - caught
     - reset_core
   * - 108
     - survived
     - caught
     - reset_odu

The same check on 060b458 gives::

  PASS  bench        18 of 18 items passed, 196 s
  PASS  coverage     3 of 3 items passed, 206 s
  PASS  mutants      2 of 2 items passed, 938 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - 75c4392
     - 060b458
   * - all modules
     - 26 of 30
     - 26 caught, 4 survived
     - 26 caught, 4 survived
   * - control logic
     - 14 of 20
     - 17 caught, 3 survived
     - 19 caught, 1 survived

The whole bench takes 14 s over its 12 runs, and reset_core grows from 23 us to
39 us of simulated time. Equivalence of 3 and 95 rests on the reasoning above and
on simulation, not on a proof, and the mutants check still counts both as
survivors.

After the RTL repairs
---------------------

The repairs of runs/rtl_repairs.rst changed the draw. On main after the
repairs (d1a223a with the extended fill_runs) the check passed with seven
survivors, and after the PI reset tuning (96f6c3f) it failed the draw over all
modules at 25 of 30 (83.3% against 85%)::

  FAIL  mutants      1 of 2 items passed, 1635 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

Each new survivor was applied by hand to a copy of the RTL, and three got a
run of their own in the extra bench:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Survivor
     - Run
     - Failing line on the mutant
   * - 13, clock gate of staging slot 13, part 7, stuck at 0
     - stage_depth
     - ``client 4: stream position 483 is 0xff, expected 0x8a`` (the queue
       manager sends only words for one pair at a time, so 21 of 22 slots
       fill, where the capacity run reaches 8)
   * - 15, ``request_level`` after ``if (ack_taken)`` inverted
     - ack_reset
     - ``3 of 20 acknowledged PI_INTERVAL writes survive a later core
       reset`` (the access was repeated after the reset)
   * - 95, the writer's ``report_ready`` inverted for client 3
     - report_catchup
     - ``client 3: 1 bytes of packet 0 still undelivered after 3000 ns``

A mutants check on the branch with the three runs (before the PI tuning)
passed, with survivors 2, 29, 97 and 98. Two are argued, not killed:

- 29 inverts one compare of the reader's round-robin fetch pick for client 9.
  It changes only the order in which clients that are not being granted get
  their link rows, and every ask is still served. On capacity, in_phase,
  stage_runs, near_empty and stage_depth the east port's words, tags, frame
  starts and Cm were the same as on main. No rule of the specification
  bounds this order.
- 98 gives client 4's chained fetches the priority of a granted client. A
  full row queue still writes first, and a fetch takes its row from the
  queue, so only the order of the link port changes. No run reaches the
  mutated condition, so its harmlessness when it is reached is argued only.

Survivor 4 of the draw after the PI tuning changes one bit of the shaper's
``recovery_onehot`` compare, so that client 2's recovery counter follows
client 3's updates. The run client_rates gives each client a RATE of its
own, keeps clients 3, 10 and 17 at RATE 0 and counts each client's words at
the east port over 20,000 cycles::

  BENCH FAIL at 25575.5 ns: client 2 has 6255 words at the east port in 20000 core cycles, RATE 1199 gives 365.9 (1 of 24 clients off their RATE)

With it the check on 5816bd5 passes both draws::

  PASS  mutants      2 of 2 items passed, 1191 s
          note: all: 83.3% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release

The draw over all modules catches 28 of 30 (survivors 2 and 29) and the
control draw 18 of 20 (97 and 98). By the design.json runs alone the draw
over all modules is 83.3%, under its bar, because the killing runs stand in
the extra bench, which a release does not count.
