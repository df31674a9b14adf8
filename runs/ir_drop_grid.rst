Static IR drop under the register files
=======================================

The ``ir`` check of the whole sign-off run of pass_i (2de5ce1) measured a
static drop of 12.28% (86 mV) on VSS and 8.32% (58.2 mV) on VDD against 3%
per rail, both worst at the context register files on the south edge
(``context_mapper_0`` at (219.9, 17.2) um on VSS, ``context_bucket_0`` on
VDD). The M9 gap straps of 2de5ce1 had not moved it. This record finds the
loss below the mesh, in the register files' M5 straps and their stacks to
M8, and changes the grid in ``flow/pdn.tcl`` and the power section of
``flow/settings.tcl``.

How the drop was estimated
--------------------------

The ``ir`` check needs the workload's power on the routed netlist, so it
cannot run on a placement. ``make ir-drop`` (``scripts/ir_drop.tcl``)
estimates the drop on a placed database with the same solver
(``analyze_power_grid``) and the same set-up as the check:

- each rail is fed only at the 252 feed points of its 28 bumps from
  ``signoff/safranbolu_ofs.toml``, each a square of the strap's width on M9;
- every layer and cut has sign-off's resistance (0.401 ohm a square on M8
  and M9, for which the PDK gives none);
- each macro draws its stated power from the limits file on top of its own
  Liberty power at TT, with both edges of every clock pin at its clock's
  rate, since the workload runs every macro clock free (6.71 mW for a context
  register file, 6.23 mW for an egress one, 5.82 mW for a bank, 3.82 mW for
  the link memory, 102.1 mW in all);
- the standard cells share by area what is left of the 169.4 mW that the
  whole sign-off run of pass_i measured (67.2 mW).

All runs below used the placement of pass_j (``5_place.odb``, main at
09df5be, whose grid is that of pass_i), copied out of its build folder. The
new grids were built by ``flow/pdn.tcl`` on a copy of that database with its
supply wires removed, so every grid carries exactly the same placed cells.
No cell was moved.

With that load the estimate puts context_mapper_0 at 88.1 mV on VSS, where
sign-off measured 86 mV on pass_i. An earlier form of the estimate that took
the macros' power from OpenSTA's default activity gave only 29.0 mV there,
so the clock-pin power of the register files is what the check counts. The
estimate's worst point on the old grid is an egress register file, which
sign-off did not report, so the egress register files probably draw less in
the workload than both of their clock pins at full rate.

Cause
-----

``scripts/report_grid_vias.tcl`` counts, over each macro, its M5 straps, the
M4 to M5 cuts on its supply pins and the M5 to M8 stacks of each net. On the
old grid a bottom register file had the fewest of any macro:

.. list-table::
   :header-rows: 1

   * - Macro
     - Grid
     - Net
     - Power (mW)
     - M5 straps
     - V4 cuts
     - M5 to M8 stacks (cuts)
   * - bank ``g_pair[0].u_high``
     - old
     - VSS
     - 5.82
     - 3
     - 660
     - 21 (147)
   * - register file ``context_mapper_0``
     - old
     - VSS
     - 6.71
     - 2
     - 72
     - 2 (14)
   * - register file ``context_mapper_0``
     - old
     - VDD
     - 6.71
     - 1
     - 36
     - 2 (14)
   * - register file ``context_mapper_0``
     - new
     - VSS and VDD
     - 6.71
     - 4
     - 144
     - 16 (112)

A register file is 8.36 um wide, so the macro grid's 5.4 um pitch left it one
or two straps of each net. Its straps end at the last supply pin, 1.7 um
below the top edge, and at 12.5 um for each net only one VSS M8 strap
crossed them, so the whole current of a bottom register file reached M8
through two stacks of seven cuts each, and ran up to 15.4 um along a 0.12 um
M5 strap to get there. Each stack has at most seven cut rows because its M6
pad must stay under the deck's widest M6, and an M5 strap of 0.12 um takes
one cut column.

Reading the drop by layer confirms it. With M5 and the stacks above it
(M6, M7, V5 to V7) made ideal, the worst VSS drop of the old grid fell from
80.6 mV to 22.3 mV, and the worst point moved off the register files to the
bottom row of the egress channel. On the first new grid (5913646), the
remainder at that corner split between the mesh and the straps. These runs
took the macros' power from OpenSTA's default activity:

========================================== ============= ===========================
Run (VSS, worst instance)                  Drop (mV)     Worst at
========================================== ============= ===========================
old grid                                   80.6          egress register file 2
old grid, M5 and M5 to M8 stacks ideal     22.3          egress channel, bottom row
5913646 grid                               46.8          egress channel, bottom row
5913646 grid, M8, M9 and V8 ideal          26.2          egress channel, bottom row
5913646 grid, M5 and M5 to M8 stacks ideal 20.1          egress channel, bottom row
========================================== ============= ===========================

Fix
---

The grid now has:

- its own macro grid for the register files, with M5 straps at 2.16 um for
  each net, four of each net over every register file;
- M8 at 6.25 um for each net (VDD and VSS 3.125 um apart), so four straps
  of each net cross every register file, and every stack and via keeps the
  kind and cut pitch that passed the deck on pass_i;
- core M5 straps at 5.4 um for each net, so that each 18 um channel between
  two register files holds at least two straps of each net, where the egress
  channel had one VSS strap;
- M9 straps 3.2 um wide, because the south rows' VSS current runs up to
  47 um on M9 to the first VSS bump row at y 42 to 58 um.

Keeping M8 at 12.5 um and moving it by 3.125 um, so that each register file
met two straps of each net, was also tried with the default-activity load: it
left the north edge 35.5 mV down on VDD (5.07%) and was dropped.

Results
-------

Each rail was estimated in a run of its own (``IR_NETS=VSS`` or ``VDD``) with
``scripts/ir_drop.tcl`` of 3215955, on the copy of pass_j's placement and on
the same copy with the new grid. That grid was built by a copy of
``flow/pdn.tcl`` that set the two new values of 60f2c87 and changed only its
input and output files:

.. code-block:: sh

   BUILD_DIR=build/safranbolu_ofs THREADS=1 KIT_DIR=build/safranbolu_ofs/kit \
     IR_DB=build/trial_e2/4_pdn.odb IR_OUT=build/final/after IR_NETS=VSS \
     IR_TOTAL_POWER_MW=169.363 \
     openroad -no_init -no_splash -exit -threads 1 scripts/ir_drop.tcl

The last lines of the new grid's VSS run::

   ir_drop: 17 macros at 102.1 mW, 162366 standard cells at 67.2 mW
   ir_drop: VSS fed at 252 points on M9
   ir_drop: VSS worst 3.97% (27.8 mV) at u_clock_reset.u_core_clock_mux.u_select (305.8020, 3.2400) over 173154 instances
   ir_drop: VSS FAIL 3.97% over 3.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, pass_i (2de5ce1)
     - Estimate, old grid (09df5be)
     - Estimate, new grid (60f2c87)
   * - VSS
     - 12.28%, 86 mV at context_mapper_0
     - 13.78%, 96.4 mV at egress register file 2
     - 3.97%, 27.8 mV at the egress channel's bottom row
   * - VDD
     - 8.32%, 58.2 mV at context_bucket_0
     - 8.36%, 58.6 mV at egress register file 1
     - 2.19%, 15.3 mV at egress register file 1
   * - VSS at context_mapper_0
     - 86 mV
     - 88.1 mV
     - 20.9 mV
   * - VDD at context_bucket_0
     - 58.2 mV
     - 55.5 mV
     - 14.2 mV
   * - VSS instances over 3%
     - not reported
     - 7,169 of 173,154
     - 6 of 173,154

VDD now meets 3% everywhere. VSS still misses it at one corner: the
egress channel's bottom row at x 304.8 to 307.8 um (five cells, up to
27.8 mV) and the bottom egress register file 2 (23.0 mV). That corner lies
47 um below the VSS bump at (300, 50) um, the rows under it have no M8 strap
below them, and its cells and two register files are the densest load of the
south edge. Context_mapper_0 passes by a small margin (20.9 mV against
21 mV). The VSS miss stands in the pending row of the ``ir`` check until a
full pass measures it. The next step on the grid is a VSS strap along the
south core edge on M8, which needs no cell to move.

The trial grids ran on the same placement. The first three rows used the
default-activity load, and the last two an earlier form of the full
clock-pin load that left out the macros' leakage, so figures compare only
within each group. The rows after the second change the grid of 5913646:

======================================================== ============ ============
Grid                                                     VDD          VSS
======================================================== ============ ============
old grid, default-activity load                          6.95%        11.51%
register-file straps and M8 at 6.25 um (5913646)          2.28%        6.68%
M8 at 12.5 um, moved by 3.125 um, instead                 5.07%        not run
core M5 at 5.4 um                                        not run      5.60%
core M5 at 5.4 um and M9 at 3.2 um (60f2c87)             not run      4.26%
======================================================== ============ ============

.. image:: ir_drop_before.png

.. image:: ir_drop_after.png

Each picture shows VDD on the left and VSS on the right, over the die, with
the macros outlined. Blue to green is up to 3% of 0.7 V, yellow to red from
3% to 15%, and black has no cell. ``scripts/ir_map.py`` drew them from the
voltage files of the old and the new grid's estimate runs
(``python3 scripts/ir_map.py build/final/before runs/ir_drop_before.png``, and
the same for ``after``).

What was not checked
--------------------

- The ``ir`` check itself has not run on the new grid. It needs a routed
  database and the workload, so the next full pass gives the figure.
- The standard-cell power is spread by area. The workload puts more of it
  in the clock tree and the busy units, so a dense corner can be worse than
  estimated.
- The deck's DRC has not run on the new grid. The stacks and the M8 to M9
  vias are of the same kinds and cut pitches as on pass_i, and only their
  number changed. The M9 straps are wider, and M9 width rules are among those
  that stock blocks break too.
- Routing has not run on the new grid. The core straps now take 7.1% of the
  M5 tracks (3.6% before), the register files carry eight M5 straps where
  they had three, and the grid has 4,499 stacks through M6 and M7 where it
  had 1,243.
- Current density is not judged (the PDK gives no limit).

The south edge
--------------

The estimate was run again on the placement of pass_k (5b487af, ``5_place.odb``
copied out of its build folder), whose grid is that of 60f2c87 and equal to
main at 838235c. There VSS misses 3% at the bottom register files, not at the
channel cells that were worst on pass_j's placement:

.. list-table::
   :header-rows: 1

   * - Point (main's grid, pass_k's placement)
     - VSS (mV)
     - VDD (mV)
   * - egress register file 2, bottom
     - 22.9 (3.27%)
     - 15.4 (2.20%) at egress register file 1
   * - ``context_mapper_0``
     - 21.0
     - not among the worst
   * - egress channel, bottom row
     - 17.1
     - under 12

Drop by layer
~~~~~~~~~~~~~

Each run below made some layers almost ideal (``IR_SCALE``, resistance times
0.001) on the same database, VSS only:

======================================= =========== ==========================
Layers made ideal                       Worst (mV)  Worst at
======================================= =========== ==========================
none                                    22.9        egress register file 2
M9 and V8                               11.6        egress register file 2
M5 to M7 and V5 to V7                   7.3         egress register file 2
M5                                      12.8        egress register file 2
M6, M7 and V5 to V7 (the stacks)        19.4        egress register file 2
======================================= =========== ==========================

The two bottom register files that miss sit under VDD bump columns (x 325 and
225 um), so their VSS current first runs 10 to 14 um along M8 to the nearest
VSS M9 strap and then up to 40 um north on M9 to the VSS bump row at y 42 to
58 um. In ``VSS.current.csv`` of the first run, the M8 straps that cross
x 331 um (the east edge of egress register file 2) carry 7.8 mA east, and the
five VSS M9 straps between x 280 and 357 um carry 20 mA north at y 30 um. The
current is choked in two places of similar size: the register files' 0.12 um
M5 straps between the macro's M4 pins and the stacks, and the run north on
M9. The stacks and M8 lose less. Note that an ideal M5 also joins the south
rows to the bump row through every core strap, so the 10.1 mV of the M5 row
is an upper bound for the register-file straps alone.

A VSS strap on M8 along the south core edge, the next step named above, does
not fit beside the mesh as it was. The first VDD strap lay 2.2 um above the
core edge, and pdngen drops a strap that lies within about 3 um of a strap
from an earlier call: a 1.21 um VSS strap 1 um below it was not built
(trial t4). Moving the whole M8 mesh by 2.2 um puts a VSS strap on the edge
instead and keeps the same number of straps.

Fix
~~~

- The register-file M5 straps are 0.408 um wide at the same 2.16 um pitch,
  the widest value of the M5 width grid under the deck's 0.48 um limit
  (M5.W.2). Each bottom register file now has 504 V4 cuts and 560 stack cuts
  on VSS, where it had 144 and 112 (``scripts/report_grid_vias.tcl``).
- Seven M9 straps of one net, 2 um wide at a 3.2 um pitch, lie under every
  bump column, 14 um of each net in every 50 um, where three straps of 3.2 um
  gave 9.6 um. The kit's rule M9.W.5 gives 2 um as the widest M9, so the
  3.2 um straps broke it. The flow's deck does not flag them, because the rule
  shrinks the layer by 1 um twice and so finds only shapes over 4 um wide.
  Each column's straps are laid by one ``add_pdn_stripe`` call, since pdngen
  dropped every second strap when the seven came from seven calls.
- M8 starts with a VSS strap on the south core edge.

Results
~~~~~~~

Every grid was built by a copy of ``flow/pdn.tcl`` that read a trial's
settings after ``flow/settings.tcl``, on a copy of pass_k's placement with
its supply wires removed (``3_floorplan.odb`` of each trial folder), and
estimated with ``scripts/ir_drop.tcl`` of 838235c at 1 thread, one rail a
run, with the load described above (169.363 mW in all):

.. code-block:: sh

   BUILD_DIR=build/t5 THREADS=1 KIT_DIR=build/kit_k TRIAL_SETTINGS=build/t5/settings.tcl \
     openroad -no_init -no_splash -exit -threads 1 build/trials/pdn_phase.tcl
   BUILD_DIR=build/base THREADS=1 KIT_DIR=build/kit_k IR_DB=build/t5/4_pdn.odb \
     IR_OUT=build/t5/ir IR_NETS=VSS IR_TOTAL_POWER_MW=169.363 \
     openroad -no_init -no_splash -exit -threads 1 scripts/ir_drop.tcl

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - VSS worst
     - VDD worst
   * - base
     - main at 838235c
     - 3.27%, 22.9 mV, egress register file 2
     - 2.20%, 15.4 mV
   * - t1b
     - register-file straps 0.408 um
     - 2.60%, 18.2 mV
     - not run
   * - t3
     - M9 under the bump columns
     - 2.88%, 20.2 mV
     - not run
   * - t2
     - both
     - 2.25%, 15.7 mV
     - 1.57%, 11.0 mV, link memory
   * - t4
     - t2 and a 1.21 um south VSS strap
     - strap not built
     - not run
   * - t5
     - t2 and M8 from VSS at the south edge (this branch)
     - 2.15%, 15.0 mV, egress register file 2
     - 1.58%, 11.0 mV, link memory

The last lines of t5's VSS run::

   ir_drop: 17 macros at 102.1 mW, 162333 standard cells at 67.2 mW
   ir_drop: VSS fed at 252 points on M9
   ir_drop: VSS worst 2.15% (15.0 mV) at u_egress_fifo.g_macro\[2\].u_regfile.u_macro (326.2980, 17.1840) over 173125 instances
   ir_drop: VSS pass 2.15% within 3.0%

On t5, ``context_mapper_0`` is at 14.1 mV on VSS and the bottom row of the
egress channel at 12.3 mV. Two instances (the two bottom register files on
VDD columns) are still over 14 mV, the 2.0% that the integration notes give
the block, where 701 were on main's grid.

.. image:: ir_drop_south_before.png

.. image:: ir_drop_south_after.png

The maps are drawn as above, from the voltage files of the base and t5 runs
(``python3 scripts/ir_map.py build/t5/ir runs/ir_drop_south_after.png``).

The committed ``flow/pdn.tcl`` differs from the copy that built t5 only in
its comments. It was run itself on pass_l's placement (838235c, its
``5_place.odb`` copied out with its supply wires removed), where it gives the
same worst points:

.. list-table::
   :header-rows: 1

   * - pass_l's placement
     - VSS worst
     - VDD worst
   * - main's grid, as placed
     - 3.27%, 22.9 mV, egress register file 2
     - 2.20%, 15.4 mV, egress register file 1
   * - this grid
     - 2.15%, 15.0 mV, egress register file 2
     - 1.57%, 11.0 mV, link memory

Sign-off's ir check
~~~~~~~~~~~~~~~~~~~

The ``ir`` check takes its load from the ``power`` check, which runs the
workload bench on the netlist that sign-off writes from ``files.odb`` and
reads parasitics extracted from that database. The ``[power]`` table of
``signoff/safranbolu_ofs.toml`` gives only the feed points (written by
``flow/pdn.tcl``), so the check runs in func at TT, and the macro powers come
from the limits file. To see whether it can judge a placement, it was started
on a copy of pass_k's ``5_place.odb`` named ``final.odb``::

   signoff run signoff/safranbolu_ofs.toml --only ir -j 1 \
     --out build/sg_base/signoff_ir -D build=build/sg_base

It cannot. Extraction on the unrouted database found nothing
(``RCX-0107 Nothing is extracted out of 164948 nets``, and no SPEF was
written), so the power check has no parasitics. The workload bench's
Verilator build then took 378 s to write 452 C++ files and compiled 5 of
them in the next 17 minutes at one job, so the run was stopped after
26 minutes with no verdict. The same holds for a tree-stage database. The
estimate and the check can therefore be compared on one database only after
a routed pass: run ``make ir-drop IR_DB=.../final.odb`` on the database of
the pass's whole sign-off run and set the two figures side by side. The one
comparison so far is on different databases (88.1 mV estimated on pass_j's
placement against 86 mV measured on pass_i, above).

Routing resources and the floorplan check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 (``signal_layers`` in ``flow/settings.tcl``), so the
M8 and M9 changes take no signal track. The wider register-file straps take
about 44% of the M5 tracks over each register file, where they took 18%.
The global router's resource analysis (GRT-0053), with the flow's layer
adjustments on pass_l's placement, gives over the whole die:

============ ========================= =========================
Layer        Main's grid (resources)   This grid (resources)
============ ========================= =========================
M5           2,064,178                 2,053,968 (-0.49%)
M6           1,901,684                 1,901,029 (-0.03%)
M7           1,934,943                 1,933,349 (-0.08%)
============ ========================= =========================

A first routing pass of the same runs (``global_route`` with no congestion
iteration, on the placement before the tree) left 16,925 overflows on main's
grid and 17,200 on this one, 3 and 4 of them on M5. Those are the overflows
that the congestion iterations then remove, so they only compare the two
grids. The full global route of the flow has not run on this grid.

``make check-floorplan`` with ``CHECK_DB`` on pass_l's placement with this
grid passes (81 items, supply straps on M1, M2, M5, M8 and M9), as it does on
the same placement with main's grid.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Sign-off's ``ir`` check, for the reasons above, and the deck's DRC. Read
  from the database, the new via arrays keep the deck's cut spacings: seven
  V4 cuts 34 nm apart under each 0.408 um strap (V4.S 33 nm), stacks of five
  columns with V5 cuts 54 nm apart and V6 and V7 cuts 46 nm apart (45 nm),
  and V8 arrays of 14 by 18 cuts 74 nm apart (57 nm). The 2 um M9 straps
  stand 1.2 um apart, above the 1.0 um of M9.S.8.
- pdngen drops the V4 arrays of the top VDD pin of each bottom register file
  (16 warnings PDN-0195 at y 30.2 um, beside the stack to the M8 VDD strap
  above it), so 18 of its 19 VDD pins reach the grid. The drop estimate and
  ``check_power_grid`` include this.
- The estimate spreads the standard cells' power by area, as above.
- No cell was placed with the new grid present. The grid blocks no site, so
  the placement would differ only through the router's congestion estimate.
- Current density is not judged.

Feed points under the pad
-------------------------

The estimate on pass_r's placement (main's grid at afb4f22, ``make ir-drop``)
put VSS at 2.21% (15.5 mV) at egress register file 2 on the south edge and
VDD at 1.57% (11.0 mV), so VSS missed the block's 2.0% share of design review
D6. Runs of the same estimate with layers made ideal (``IR_SCALE`` 0.001,
``IR_NETS=VSS``) find where the drop builds up:

==================================== ===========================================
Layers made ideal                    VSS worst
==================================== ===========================================
none                                 15.5 mV, egress register file 2
M8, M9 and V8                        4.2 mV, odu clock multiplexer (309.7, 47.0)
M9                                   8.0 mV, egress register file 3
M8                                   8.2 mV, core clock multiplexer (275.5, 3.8)
V8                                   13.6 mV, egress register file 2
M5 to M7 and V5 to V7                6.2 mV, egress register file 3
M1 to M4 and V1 to V4                11.7 mV, egress register file 2
==================================== ===========================================

The mesh above M7 carries most of the drop. Each bump was fed at nine points
along the centre strap of its column alone, although its 16 um pad lands on
the five straps within 7.4 um of the centre, so the whole current of a bump
entered one 2 um strap. ``flow/pdn.tcl`` (72d1036) now writes the nine
points on each of those straps. With nothing else changed:

======== ====================== ======================
Rail     centre strap           every strap under pad
======== ====================== ======================
VSS      2.21% (15.5 mV)        1.92% (13.4 mV)
VDD      1.57% (11.0 mV)        1.37% (9.6 mV)
======== ====================== ======================

Both rails then pass the share in the estimate, VSS by 0.6 mV. The estimate
runs on the placement with the standard cells' power spread by area, so the
sign-off ``ir`` check on a finished pass decides it. On pass_l the estimate
of its grid read above the sign-off figure.
