RTL repairs after the freeze: fill bytes, credits, staging and resets
=====================================================================

Six faults of the RTL of afb4f22 were each shown by an input at the ports,
and each now has a run of the testbench that fails on afb4f22 and passes on
the repaired RTL (merge d1a223a). The six runs stand in an ``[[extra_bench]]``
of the sign-off configuration at 24 clients, because the bench check takes at
most twelve runs from design.json. Sign-off's coverage and mutants checks run
the extra bench, and its bench check does not. ``make bench-clients`` runs
``reset_config`` at 32 and 40 clients in CI, because the mutants check
elaborates the top without parameters and cannot build the bench at another
client count.

Failing runs on afb4f22
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Run
     - Fault
     - Failing line on afb4f22
   * - fill_runs
     - a client granted on consecutive cycles sends fill bytes inside its
       packets
     - ``BENCH FAIL at 956.5 ns: client 5: fill byte at stream position
       768, which is inside a packet or promised by Cm 256``
   * - quota_one
     - QUOTA 1 deadlocks a client after its first drain
     - ``BENCH FAIL at 6915.3 ns: client 3: no credit 5000 ns after its
       data left at QUOTA 1 (CREDITS reads 1 cells held, 0 credits)``
   * - quota_move
     - quotas moved within the sum rule overrun the buffer
     - ``BENCH FAIL at 5295.3 ns: DROP_CREDIT_COUNT is 628 after quotas
       moved within the sum rule``
   * - reset_cfg_access
     - a core reset inside a register access's acknowledge window
     - ``7 of 14 ID reads wrong and 6 of 14 PI_INTERVAL writes lost across
       a core reset``
   * - stage_runs
     - runs of one client's words set ``stage_hold``
     - ``174 grant cycles lost in 15000 core cycles with runs of one
       client's words``
   * - reset_config
     - the reset configuration carries less than 200 Gb/s at 40 clients
     - ``197385 Mb/s delivered with the reset configuration at N_CLIENTS
       40, below 200,000 Mb/s``

Causes and repairs
------------------

Cell reader. A client asked for a link row only while no grant of its own
was pending, so a client granted on every allowed cycle fetched one row a
frame while it passed two cells a frame. The ask no longer waits for a
grant, a landed row starts the fetch of the next closed cell in the same
cycle, clients granted in the last three cycles of the grant pipeline are
picked first, and the writer's row writes wait in a queue of
``N_CLIENTS / 2`` rows instead of always taking the link port first. The
specification's Reader and aligner section gives the bound that this keeps.
The bound is argued, not proved.

Credits. A client's deficit counted its last cell, which only its next cell
frees, so at QUOTA 1 nothing could open that cell. A client may now claim
``QUOTA`` + 1 cells. A count of the cells held and the credits outstanding
over all clients holds each return within the 256 cells, so that raised
quotas wait for the lowered clients' cells.

Write staging. A staged word was written only after the word before it in
its client's stream, so runs of one client's words filled the pool. Each
pair now writes its oldest staged word, and the order is kept in the queued
count instead.

Register port. The reg_clk side could take the core's acknowledge level and
the read data in the cycles in which the core reset cleared them. The port
now synchronizes the core reset to reg_clk and holds the acknowledge
synchronizer clear from one core edge before the core logic enters reset
until two reg_clk edges after it leaves, so an interrupted access is
performed again. The read data is written with the acknowledge and has no
reset.

Reset values. ``TARGET_FILL`` resets to 256 bytes at every ``N_CLIENTS``,
which the bound (``QUOTA`` - 3) x 128 allows down to ``QUOTA`` 5 at 37 to 40
clients.

Results
-------

================================ ================= ==========================
Figure                           afb4f22           repaired RTL
================================ ================= ==========================
bench check (design.json runs)   18 of 18          18 of 18 (1c5fac1, 0556f87)
fill_runs                        fails at 768 B    passes
quota_one, quota_move            fail              pass
stage_runs, lost grant cycles    174 of 15,000     0 of 15,000
reset_cfg_access                 13 of 28 wrong    0 of 28
reset_config, 40 clients         197,385 Mb/s      200,989 Mb/s
synthesized cells                147,020           see the pass record
================================ ================= ==========================

The bench figures were taken on each repair's own branch with the runs
merged. The figures of the merged RTL are those of the sign-off run that the
README names.

Resize
------

The resize run checks that the resized client's fill stays within the reset
``PI_FILL_LOW`` and ``PI_FILL_HIGH`` (256 to 768 bytes) through two resizes.
Over seeds 1 to 25 it failed at seeds 3 (``PI_FILL_MAX`` 784) and 14
(``FILL`` 772) already on afb4f22, and after the repairs sign-off's coverage
build failed it at the bench's own seed 6 (``PI_FILL_MAX`` 792), while the
plain build passed. Traces of seeds 3 and 14 show the excursions in the first
few hundred cycles of a resize. The shaper's resize counter starts at zero,
four to six grants pass before its first charge lands, and the bucket's debt
then stops the client for 200 to 320 cycles, while the loop's first sample
came 256 cycles after the start. The loop logic matched the Resize section.
The reset tuning now samples every 64 cycles with twice the proportional gain
and the same integral gain per cycle (``PI_INTERVAL`` 64, ``KP_SHIFT`` 3,
``KI_SHIFT`` 8).

============================ ==================== ======================
Resize run, seeds 1 to 25    old tuning           new tuning
============================ ==================== ======================
plain build                  23 pass (3, 14 fail) 25 pass, highest FILL 725
coverage build               seed 6 fails         24 pass, seed 7 fails
============================ ==================== ======================

The margin is about 36 bytes, and seed 7 of the coverage build still fails
(``FILL 800 outside 256 to 768``), probably by the same start of a resize.
The cause lies in the shaper's handover to its resize counter, which is not
mended.

Not checked
-----------

- No formal proof of the reader's fetch bound.
- The testbench sees ``stage_hold`` only as lost grant cycles. The
  ``stage_hold`` run (extra bench, seed 23) sends words to one pair at a time
  with the east port never full, and fails unless a grant cycle is lost (70 of
  6,000 on e4751b5). That an arriving word always finds a free slot is
  checked directly only by the writer's own assertions. The netlist
  simulations have no assertions, and there an overflow shows as wrong data.
- The reader's forwarding of a queued link row to a fetch is reached by the
  ``row_forward`` run (extra bench, seed 24). A probe bound into the reader
  outside the testbench counted 8 forwarded rows in 1,293 fetches on e4751b5,
  and the run fails with the forward cut off. The testbench reaches no signal
  inside the block, so the run does not count its forwards and would still
  pass if a later change stopped it from reaching them.
- The resize run fails at seeds 3 (``PI_FILL_MAX`` 784 against 768) and 14
  (``FILL`` 772) on afb4f22 and on the repaired writer alike. The bench uses
  seed 6, which passes.
- A core reset that falls less than one core_clk cycle before the reg_clk
  edge that takes the acknowledge still lets ``cfg_ack`` rise. That access
  counts as finished before the reset, and a write from it is cleared.
- The crossings check has not run on the new reg_clk reset synchronizer,
  because it needs a finished database.
