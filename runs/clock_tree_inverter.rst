Clock tree inverters at the tree stage
======================================

The core_clk tree of main (trial c3 of the record Clock tree insertion at the
tree stage) misses the insertion limit of 350 ps at SS, and routing adds 30 to
60 ps to it. The tree stage must end near a 300 ps mean with the latest
register under about 320 ps. This record tries the two steps that the earlier
record left open, keeping the late-gate move out of the last balancing round
(c4) and an inverter tree (i1), and then two faults that the new placement
showed (c5, c6) and a third balancing round (c7). Every figure is at the tree
stage before repair, with placement parasitics and the M5 wire figure for
clock nets, at SS with the 5% late derate unless a corner is named.

Trials
------

Every trial took a copy of pass_o's ``5_place.odb`` (main's flow of a89955e
at 4 threads) through the tree stage alone, with ``flow/cts.tcl`` of the
trial cut after the timing before repair, from an archive of the branch at
the trial's commit, at 2 threads and two runs at a time. c3 is main's stage
(a67ba8f) run again on this placement as the baseline, because the figures of
the earlier record come from pass_m's placement. Each database was then
measured with ``scripts/report_clocks.tcl`` of its own archive:

.. code-block:: sh

   BUILD_DIR=... THREADS=2 KIT_DIR=... REPAIR_TIMING=0 PYTHON_EXE=python3 \
     openroad -no_init -no_splash -exit -threads 2 cts_stop.tcl
   BUILD_DIR=... THREADS=2 KIT_DIR=... MEASURE_DB=.../6_cts.odb \
     openroad -no_init -no_splash -exit -threads 2 scripts/report_clocks.tcl

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit and settings
     - Change
   * - c3
     - a67ba8f
     - main's tree stage
   * - c4
     - b3c5859, inverters off
     - late gates move up only in a round that another round follows
   * - i1
     - b3c5859, ``clock_inverter INVx11_ASAP7_75t_SL``
     - c4 with core_clk tree buffers turned into inverters
   * - c5
     - 193d9f9
     - c4 with a leaf buffer for each gate hung on a gate-tree buffer, so
       that the gate-tree rebuild runs
   * - c6
     - 193d9f9, ``clock_region_at_leaves 1``
     - c5 with each unsplit region buffer moved to the centre of its leaves
   * - c7
     - 193d9f9, ``clock_region_at_leaves 1``, ``clock_balance_rounds 3``
     - c6 with three balancing rounds, gates moving up in the first two

Results
-------

Insertion is the latest register or macro clock pin, the mean is over the
register and macro clock pins, skew is the spread of the 26,638 register
clock pins, and the macro and port register columns give the offsets from the
mean at SS. All of these come from ``scripts/report_clocks.tcl``. Clock slew
is the worst at the 27,338 register, clock-gate and macro clock pins at SS,
read with a scratch probe.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion SS / TT / FF (ps)
     - Mean SS (ps)
     - Skew SS / TT / FF (ps)
     - Slew worst SS (ps, pins over 60)
     - Macro offsets SS (ps)
     - Port registers SS (ps)
   * - c3
     - 426.3 / 354.5 / 321.2
     - 334.0
     - 141.2 / 126.9 / 122.9
     - 42.0 (0)
     - -66.4 to +4.2
     - +54.4
   * - c4
     - 421.5 / 349.8 / 316.4
     - 333.8
     - 117.2 / 106.8 / 107.6
     - 42.0 (0)
     - -66.2 to +4.4
     - +54.7
   * - i1
     - 431.6 / 367.8 / 339.7
     - 349.5
     - 119.9 / 121.4 / 128.4
     - 45.0 (0)
     - -65.6 to +24.8
     - +82.1
   * - c5
     - 400.3 / 321.7 / 289.1
     - 333.7
     - 96.1 / 78.8 / 77.3
     - 42.0 (0)
     - -66.2 to +4.4
     - +54.7
   * - c6
     - 400.3 / 321.7 / 284.1
     - 333.7
     - 96.1 / 78.8 / 72.3
     - 40.6 (0)
     - -66.2 to +4.4
     - +37.9
   * - c7
     - 404.0 / 333.7 / 300.7
     - 337.1
     - 99.8 / 90.8 / 88.8
     - not measured
     - -49.7 to +1.6
     - +61.6

The timing before repair, from the stage's own summary (core_clk, setup at
SS and hold at FF), and the cost of the stage cut after that timing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup WNS, TNS
     - Hold WNS, TNS
     - Stage wall time, peak memory
   * - c3
     - -50.7 ps, -8.21 ns
     - -90.1 ps, -56.70 ns
     - 1,071 s, 3.9 GB
   * - c4
     - -50.7 ps, -8.21 ns
     - -85.3 ps, -49.11 ns
     - 1,153 s, 4.2 GB
   * - i1
     - -64.5 ps, -11.47 ns
     - -112.5 ps, -98.01 ns
     - 1,248 s, 4.4 GB
   * - c5
     - -50.7 ps, -8.21 ns
     - -68.9 ps, -33.35 ns
     - 1,041 s, 4.3 GB
   * - c6
     - -50.7 ps, -8.20 ns
     - -68.9 ps, -30.17 ns
     - 1,039 s, 4.3 GB
   * - c7
     - -68.2 ps, -7.50 ns
     - -96.6 ps, -38.81 ns
     - 1,008 s, 4.3 GB

The clock report took 380 to 477 s and up to 4.8 GB on each database.

The last-round move (c4)
------------------------

On this placement c3's second round moved four late gates one stage up, and
nothing delayed them afterwards. c4 moves gates up in the first round only.
Skew at SS fell from 141.2 to 117.2 ps, the latest register from 426.3 to
421.5 ps and the hold TNS before repair from -56.7 to -49.1 ns, while setup
did not change. The earlier record expected the skew to come back near 86 ps.
It did not, because on this placement the late end is set elsewhere (c5
below).

The inverter tree (i1)
----------------------

i1 turns tree buffers into ``INVx11`` after the tree is built and before the
balancing rounds. A search over the core_clk network picks the buffers, each
with its sense at every net, so that every register, macro and clock-gate
clock pin sees an even count of inversions, including the clock gates, the
macro buffers, the gate buffers and the delay cells that the rounds add later.
Each candidate is scored by the clock pins below it times the kit's gain of
``INVx11`` over ``BUFx16f`` at SS (about 9 ps), less the cost of its larger
input pin (6.3 against 2.3 fF) on the wire in front of it and on its driver.
The buffer beside the test multiplexer stays, because the multiplexer takes
about 9 ps more into an inverter's pin. A late gate moves up over two
inverters, to a net of its own sense. The stage turned 136 of 1,232 candidate
buffers into inverters, for an estimated 12.7 ps a clock pin::

   cts: 136 of 1232 core_clk tree buffers swapped to INVx11_ASAP7_75t_SL, estimated gain 12.7 ps a clock pin over 26964 pins
   cts: 0 inverted and 0 untraced clock pins after the inverters

The gain did not come. The mean at SS after the first round rose from 324.0
(c4) to 326.6 ps, and the clock report's mean from 333.8 to 349.5 ps. The
expanded clock path of one ungated register (``store[1511]_reg`` of the cell
reader) shows the four upper levels as inverters, each within about 2 ps of the
buffer that it replaced::

   c4   2   16.7   23.7   42.7  167.2 ^ clkbuf_1_0_1_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
        2   15.8   22.2   27.0  194.3 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
        2   14.0   20.0   28.8  223.1 ^ clkbuf_3_1_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
        8   38.7   37.5   32.2  255.3 ^ clkbuf_4_2_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        8   25.7   27.6   37.5  292.8 ^ clkbuf_6_10_0_clk_regs_split/Y (BUFx16f_ASAP7_75t_SL)
   i1   2   24.6   42.8   41.1  166.0 v clkbuf_1_0_1_clk_regs/Y (INVx11_ASAP7_75t_SL)
        2   23.8   41.4   29.0  195.0 ^ clkbuf_2_0_0_clk_regs/Y (INVx11_ASAP7_75t_SL)
        2   21.9   36.6   26.7  221.7 v clkbuf_3_1_0_clk_regs/Y (INVx11_ASAP7_75t_SL)
        8   38.5   52.3   32.5  254.2 ^ clkbuf_4_2_0_clk_regs/Y (INVx11_ASAP7_75t_SL)
        8   25.7   28.2   39.3  293.5 ^ clkbuf_6_10_0_clk_regs_split/Y (BUFx16f_ASAP7_75t_SL)

The register arrives at 321.5 ps in i1 and 320.6 ps in c4. The Liberty
figure that promised the gain (17.2 ps rise and 14.2 ps fall into 23 fF,
against 25.3 ps for ``BUFx16f``) is taken at the cell's pin with a 20 ps
input ramp. In the tree each inverter adds 4 fF to the net that drives it
(24.6 against 16.7 fF for two loads), drives the wire with less current
than the output stage of ``BUFx16f``, and passes on a slower edge (36 to
52 ps against 20 to 38 ps), so the wire and the next stage take back what
the cell gains. The search's
estimate counted the pin but not the slower edge.

The rest of the loss comes from the balancing. A macro buffer that moves up
over two inverters lands two levels higher with its long wire to the macro.
In i1 seven of them (the bank and link clock buffers
``macro_clock_buffer_16`` to ``_21`` and ``_24``) landed on the level-two net
``clkbuf_2_1_0_clk_regs`` (9 loads, 80.5 fF), where c4 has five on the
level-three net below it. The next stage took 69.6 ps where c4 took 35.1 ps,
for every register below it. The ingress port registers under it went from
+54.7 to +82.1 ps, seven macro clock pins ended late, and hold before repair
fell to -112.5 ps (TNS -98.0 ns). The inverter tree is kept in the stage as
an option (``clock_inverter``, off), with its checks, and is not the default.

Sense checks
~~~~~~~~~~~~

Every path from the clock port to a register, macro or clock-gate clock pin
must keep an even count of inversions. Two checks hold this:

- The stage and the clock report walk up from every such pin through
  buffers, inverters, clock gates and the test clock multiplexers to the
  clock port and count the inverters (``clock_sense_faults`` in
  ``flow/clock_nets.tcl``). A pin behind any other cell is reported as
  untraced, which the clock report counts as a failure. The stage stops
  with an error when a pin is inverted, after the inverters and again after
  the balancing rounds.
- The clock report asks the timer for the clock edge of every capture check
  at every corner, which must be the rising edge of the port.

On the databases of c4 to c7 both checks report no inverted and no
untraced pin (c3 was measured with main's report, which has neither
check)::

   report_clocks: ok   0 clock pins behind an odd count of inverters
   report_clocks: ok   0 clock pins behind a cell other than a buffer, inverter, clock gate or test multiplexer
   report_clocks: ok   core_clk ss 0 clock pins capture on the falling edge of the port

``tests/cases/clock_inverted_sink.tcl`` puts one ``INVx11`` in front of the
clock pin of the first core_clk register by name, in memory only. Given to the
clock report as ``CLOCK_CASE`` on i1's database, both checks fail on that pin
and the report ends with 33 problems where it had 29::

   clock_inverted_sink: one inverter in front of u_cfg_port.access_address[10]_reg/CLK
   report_clocks: FAIL 1 clock pins behind an odd count of inverters {u_cfg_port.access_address[10]_reg/CLK}
   report_clocks: FAIL core_clk ss 1 clock pins capture on the falling edge of the port {u_cfg_port.access_address[10]_reg/CLK}
   report_clocks: FAIL core_clk tt 1 clock pins capture on the falling edge of the port {u_cfg_port.access_address[10]_reg/CLK}
   report_clocks: FAIL core_clk ff 1 clock pins capture on the falling edge of the port {u_cfg_port.access_address[10]_reg/CLK}

The stage's own check, taken from ``flow/cts.tcl`` and run in a scratch
session on c6's database, passes on the database as built and stops on the
same case::

   cts: 1 inverted and 0 untraced clock pins after balancing
   probe: stage check stopped: cts: clock pins inverted after balancing: {u_cfg_port.access_address[10]_reg/CLK}

The gate tree on this placement (c5)
------------------------------------

The late end of c4 is the staging-slot part 4 to 6 words. Their gates' flops
arrive 59 to 70 ps after the mean on average, and the latest at 421.5 ps,
behind the bottom buffer ``clkbuf_2_1_0_clk`` of the builder's gate tree. On
this placement the builder hung two gates directly on that buffer beside its
gate-tree leaves. The gate-tree rebuild of the earlier record counted the
buffer's 16 other loads as mixed and kept the builder's tree::

   cts: gate tree kept as built (16 mixed leaves, 1 gate-tree roots)

c3 and c4 on pass_o's placement therefore ran without the rebuild, which on
pass_m's placement had brought the staging-slot part 1 and 3 gates from 46 to
51 ps late to within reach of the rounds. c5 gives each such
gate a leaf buffer of its own first, and the rebuild then runs::

   cts: 2 clock gates beside gate-tree buffers given a leaf buffer of their own
   cts: gate tree rebuilt below clkbuf_0_clk: 43 leaves, 2 levels, 15 buffers added, 6 removed, 0 kept

The latest register came in from 421.5 to 400.3 ps, skew at SS from 117.2 to
96.1 ps, and TT and FF are now within both limits (insertion 321.7 and
289.1 ps, skew 78.8 and 77.3 ps). Hold before repair improved from -85.3 to
-68.9 ps (TNS -49.1 to -33.4 ns), and setup did not change. The part 4 and 5
gates are still the latest, 41 to 51 ps after the mean on average and up to
67 ps, because the first round moves at most two gates onto each net.

Ingress port registers (c6)
---------------------------

On this placement the latest ingress port registers (``port_data[199]`` to
``port_data[223]``, 16 registers at +48 to +55 ps in c4) are not on the west
edge. The placer put them in a bank-pair channel of the bank row, and their
seven leaf buffers stand at x = 100 to 111 um and y = 180 to 215 um. All seven
hang on the region buffer ``clkbuf_6_23_0_clk_regs``, which the builder placed
at its node of the H-tree just below the bank row (64.3, 129.6 um), about
120 um from its leaves. The leaves share that wire, and the leaf stage takes
88.5 ps where a leaf beside its region buffer takes 28.7 ps (c4, at SS)::

   port   7   41.7   18.3   30.4  298.6 ^ clkbuf_6_23_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         20   16.1   27.1   88.5  387.0 ^ clkbuf_leaf_220_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
   mean   7   29.0   30.9   43.1  302.7 ^ clkbuf_6_7_0_clk_regs_split/Y (BUFx16f_ASAP7_75t_SL)
         20   17.2   22.5   28.7  331.4 ^ clkbuf_leaf_123_clk_regs/Y (BUFx12f_ASAP7_75t_SL)

The stage already places the two halves of a split region buffer at the
centre of their leaves, but a region buffer with fewer than ten leaves
stays where the builder put it. c6 moves each of those (nine on this
placement) to the centre of its leaves. ``clkbuf_6_23_0_clk_regs`` moved to
(104.8, 197.4 um). The long wire now sits in front of the region buffer,
which takes 73.1 ps, and the leaf takes 30.0 ps, so ``port_data[208]``
arrives at 371.7 ps where it arrived at 388.4 ps. The ingress port registers
came in from +54.7 to +37.9 ps at SS (+35.0 at TT, +33.9 at FF), and no other
figure moved by more than 5 ps. They are still 13 ps outside the 25 ps
window. What is left is the wire of about 115 um from the level-four buffer
(52.1, 136.6 um) into the channel, and the level-three net above it, which
carries five macro clock buffers moved up by the rounds (60.1 fF, 35.1 ps).

More rounds (c7)
----------------

c7 gives c6 a third round, so that gates move up in the first two rounds and
only the third delays. The second round moved ten gates and 19 macro buffers
up, and the ungated mean then rose from 325.3 to 330.9 ps::

   cts: round 1 moved 10 clock gates, 0 port register leaves and 19 macro buffers one stage up, and delayed 1 clock gates, 0 port registers and 0 macro buffers
   cts: core_clk round 2, mean arrival 333.1 ps at SS, ungated registers 330.9 ps

Every figure but the macro offsets is worse than c6's: the latest register
404.0 ps, skew at SS 99.8 ps, the ingress port registers +61.6 ps, setup
-68.2 ps and hold -96.6 ps before repair. Each macro buffer that moves up
takes its wire to the macro onto a net that registers share, as in i1, so
the stage keeps two rounds.

The whole stage
---------------

The uncut ``flow/cts.tcl`` of 2a9e7d8 (c6's settings as the defaults, only
comments differ at c109fc7) ran on the same placement with repair
(``REPAIR_TIMING=1``, 2 threads, 1,900 s, peak 3.8 GB). Its rounds and its
timing before repair equal c6's to the tenth of a picosecond, and after the
repair core_clk meets setup at SS and hold at FF::

   cts: design repair done at 1310 s
   cts: setup repair done at 1637 s
   cts: hold repair done at 1812 s
   cts: core_clk setup ss  WNS      0.0 ps  TNS        0.0 ps  endpoints 55209
   cts: core_clk hold  ff  WNS      6.2 ps  TNS        0.0 ps  endpoints 55169

The hold repair inserted 7,206 buffers, 525.3 um2 or 2.02% of the
standard-cell area against the limit of 10% (``scripts/report_hold_buffers.tcl``
on the repaired database, 5,638 of them on the scan chains). The clock report
on the repaired database gives c6's clock figures unchanged, since the repair
touches no clock net.

What is open
------------

- The latest register is 400.3 ps at SS at the tree stage (c6), 80 ps over
  the aim of 320 ps and 50 ps over the limit before routing. The mean stays
  near 334 ps in every trial but i1 and c7. An ungated register passes the
  multiplexer and eight buffers, the spine to the tree centre alone takes
  69 ps, and inverters in place of buffers do not make the stages faster
  (i1). Fewer stages need a different tree shape, which was not tried here.
- Skew at SS is 96.1 ps (c6), over 80 ps. In c5 and c6 the latest flops
  are still the staging-slot part 4 and 5 words, whose gates arrive 41 to
  51 ps after the mean on average (probe of both databases). TT and FF are
  within 80 ps from c5 on.
- The ingress port registers in the bank-pair channel stay 37.9 ps after
  the mean at SS (c6). Two fixes are proposed and neither was tried. The
  placement can keep the ingress registers out of the bank-pair channels,
  which removes the 115 um wire. Failing that, the channel's region buffer
  can take its clock from a buffer of its own on the level-three net, and
  the rounds can stop moving macro buffers above the level-four nets, since
  five of them load the level-three net above these registers.
- Seven of the 21 core_clk macro clock pins are outside the planned window
  of 20 to 60 ps early at SS in c3 to c6. The link memory and
  bank pair 0 high arrive 1.4 to 4.4 ps late, bank pair 0 low and bank
  pair 1 are 1.6 to 11.7 ps early, and two egress write pins are 63.6 to
  66.4 ps early.
- Only c6's settings went through the stage's repair. No trial was routed.
  TT and FF come
  from the clock report, which estimates parasitics from placement at every
  corner. Every trial used pass_o's placement alone.
- The search of i1 estimates the inverter's gain from the Liberty tables and
  a wire figure. It counts the larger input pin but not the slower edge, so
  it overestimated the gain (12.7 ps estimated, none measured).
