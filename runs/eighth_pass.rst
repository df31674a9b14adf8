Eighth pass (pass_o)
====================

pass_o is main's flow of a89955e on a new machine, whose build folder started
empty, at 4 threads for the stages and 12 for the detailed router. It is the
first pass with the c3 clock tree of the tree-insertion trials. Global route
and the stages after it ran on the flow of a67ba8f, whose only changes ahead
of the router are the options of the incremental global-route calls (see
below) and the ECO's handling of pins without access.

Synthesis does not repeat
-------------------------

pass_o's synthesis gave 146,960 cells and 34,002.8 um2, where the same
sources and script had given pass_n 147,190 cells and 34,023.5 um2. A
second synthesis on this machine gave 146,851 cells. The two logs first part
in the opt passes that follow elaboration, well before ABC. With
``read_slang --threads 1`` in place of the stage's thread count, two runs
gave the same netlist byte for byte (147,074 cells, 33,999.99 um2, 311 and
316 s), and so did the syntheses of pass_p and pass_q in worktrees of their
own. Synthesis now elaborates on one thread (85fa76c). pass_o keeps its
own netlist, so a rebuild of its commit will not give its figures exactly.

Stages
------

The machine ran little else, so the stages took less than half of pass_n's
times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak (GB)
     - pass_n (s)
   * - synthesis
     - 319
     - 3.1
     - 760
   * - power grid
     - 219
     - 2.6
     - 413
   * - global placement
     - 1,040
     - 3.8
     - 2,538
   * - placement
     - 402
     - 2.5
     - 1,031
   * - clock tree
     - 1,608
     - 3.9
     - 3,574
   * - shift stage
     - 267
     - 3.8
     - 619
   * - global route
     - 3,237
     - 6.8
     - 6,199

Timing
------

.. code-block:: text

   placement:            core_clk setup ss WNS -33.8 ps  TNS   -409.9 ps; hold ff WNS -15.0 ps TNS  -4,297.3 ps
   tree, before repair:  core_clk setup ss WNS -50.7 ps  TNS -8,214.0 ps; hold ff WNS -90.1 ps TNS -56,701.2 ps
   tree, after repair:   core_clk setup ss WNS   0.0 ps; hold ff WNS +2.4 ps
                         odu_clk +164.1 / +11.2 ps; reg_clk +449.2 / +11.5 ps
   shift stage:          5 endpoints below 0 at SS (-117.0 ps) and 14 at FF (-41.0 ps); none after 65 hold buffers
   global route:         core_clk setup ss WNS -47.9 ps  TNS -1,372.8 ps; hold ff WNS -17.2 ps TNS -481.5 ps
                         no overflow on any layer, 2,576,937 um of wire, 30 minutes of routing
   after its repair:     core_clk setup ss WNS  -3.4 ps  TNS     -3.4 ps; hold ff WNS -17.2 ps TNS -483.2 ps

Hold on the global routes
-------------------------

pass_n's global-route repair had taken hold at FF from -7.4 to -96.0 ps.
OpenROAD's ``global_route`` command sets every router option from the flags
of the call, the incremental calls included, so the flow's
``global_route -end_incremental``, which carried no flags, rerouted every
net touched by the repair without the resistance-aware layer assignment of
the first routing. The incremental calls now carry the first call's options
(0990ad5). On pass_o the repair left hold where the routes had put it
(-17.2 ps before and after, TNS -481.5 and -483.2 ps), and setup went from
-47.9 to -3.4 ps.

Clock tree
----------

``scripts/report_clocks.tcl`` on a copy of the tree stage's database:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS / TT / FF (ps)
     - Skew SS / TT / FF (ps)
     - Port registers, worst at SS (ps)
   * - core_clk
     - 426.3 / 354.5 / 321.2
     - 141.2 / 126.9 / 122.9
     - +54.4 (ingress ``port_data[208]``)
   * - odu_clk
     - 158.7 / 123.1 / 105.9
     - 11.2 / 10.1 / 10.6
     - +6.3

On this placement c3 does worse than t1 did on pass_n's (411.8 ps and
111.4 ps at SS). Four bank-pair macro pins and the link memory's land 3.5 to
19.2 ps after the mean at FF where they must be early. The tree trials that
follow this pass use the same placement.

Electrical on the global routes
-------------------------------

The stage's report lists 14 pins over the slew limit at SS. The scan_clk
port net runs unbuffered from the port at (308, 0) to the core test
multiplexer at (184, 3), the odu delay chain at (354, 43) and the reg delay
chain at (308, 220), 68.7 fF with 564 to 619 ps of slew. The staging-slot
gates' SE pins reach 392 to 395 ps: their dft_se buffers were sized with a
20% margin on placement parasitics, and design repair skips the test nets in
func, where dft_mode is constant. The tree stage now buffers the scan_clk
port net ahead of the delay chains (a trial on this pass's tree database
gave 6 buffers and 47 to 49 ps at the three loads), and the global-route
repair rebuffers the test nets on the global routes (dc79277). Neither is in
pass_o.

Detailed route
--------------

The router ran at 12 threads from 13:06 UTC beside pass_p's tree and
global-route stages at 4 threads and the tree trials at 2. It ended with no
marker and no antenna violation, every net routed, in 7,249 s for the stage
(1 h 53 min of routing), where pass_m's took 16,581 s on a machine that ran
two passes and swapped more.

.. code-block:: text

   iteration 0   79,693 violations   30 min 48 s   peak 44.2 GB
   iteration 1   19,161              39 min 11 s   peak 47.4 GB
   iteration 2   17,350              27 min 18 s
   iteration 3      503              12 min 21 s
   iteration 4       27               1 min 26 s
   iterations 5 to 8   11, 10, 10, 0   2 min 15 s
   2,144,169 um of wire, 2,705,414 vias

The router's own peak was 47.4 GB, GNU time's 48.5 GB, and a one-minute log
of the process saw at most 44.9 GB resident and 13.8 GB in swap. Its memory
rose and fell with each batch of workers (7.8 to 43.0 GB within the first
iteration), as in earlier passes. The runtime line of the stage names the
flow's thread count (4), not the router's (12).

Setup lost after routing
------------------------

The ECO stage extracted the route in a session of its own and timed it at
-152.5 ps of setup (TNS -17.9 ns) and -22.2 ps of hold (TNS -0.82 ns), where
the global-route repair had ended at -3.4 and -17.2 ps, with 622 pins over
the slew or capacitance limit at SS. pass_m had lost 141 ps the same way.
Two causes show on the worst path (``fetched_row[0]`` to
``record_position[139]``, -152.5 ps):

- A detour in the global route itself. ``_213887_`` (AO221x1) drives one OR5x1
  input 35.8 um away at the same height, and the net is routed over
  139.9 um, 103.9 um of it on M7. Its guides run down M7 from y 60 to y 7,
  across on M6 and back up M7, so the detailed router followed the global
  router. The net carries 32.0 fF and gives 409 ps of slew and 182 ps of
  delay. The three placement buffers on the same path drive 107.8 to
  149.9 um of wire on nets of 54.7 to 85.5 um half-perimeter.
- Light capacitance in the estimate. A least-squares fit of each net's
  extracted capacitance and resistance to its routed length by layer
  (``scripts/routed_wire_lengths.tcl`` and ``scripts/fit_layer_rc.py``,
  27,677 nets of 20 um or more) gives M6 and M7 25 and 32% more capacitance
  than the platform's figures that the global-route estimate uses, and the
  wire capacitance of those nets is 14% above what the platform's figures
  give. Resistance comes out 7 to 30% below them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed (um)
     - Fitted C (fF/um)
     - Platform C (fF/um)
     - Fitted R (ohm/um)
     - Platform R (ohm/um)
   * - M2
     - 137,756
     - 0.1657
     - 0.1845
     - 32.3
     - 46.2
   * - M3
     - 317,447
     - 0.1716
     - 0.1540
     - 33.7
     - 36.3
   * - M4
     - 398,927
     - 0.2149
     - 0.1894
     - 17.9
     - 20.3
   * - M5
     - 262,461
     - 0.1786
     - 0.1716
     - 17.7
     - 19.3
   * - M6
     - 442,622
     - 0.2198
     - 0.1761
     - 10.4
     - 11.9
   * - M7
     - 148,061
     - 0.1938
     - 0.1470
     - 10.3
     - 12.5

The flow now sets the fitted figures for M2 to M7 after the platform's
(flow/layer_rc.tcl), so that placement, the tree and the global-route repair
see the capacitance that extraction will find. No pass has used them yet.
Of the 8,143 two-pin nets with more than 10 um of half-perimeter, 172
(2.1%) are routed over more than twice their half-perimeter plus 10 um,
with 13,376 um of extra wire (scratch count on the routed database). Only
the worst path's net was checked against its guides, and whether the
resistance-aware assignment's layer range sends these nets round is open.

ECO
---

The ECO ran from 15:08 UTC. Its swaps took the failing setup paths from 650
to 3 in twelve rounds (2,721 cells in the first) and its hold swaps 156
cells, leaving the SLVT share at 4.98% of 177,667 standard cells. It placed
91 delay cells and routed their 167 nets globally in 7 s. The detailed
router found no pin without an access point (the stage's DRT-1231 handling
was not needed), went from 494 violations after its first iteration to 0,
and the stage ended in 4,410 s at 12 threads.

.. code-block:: text

   before the ECO:  core_clk setup ss WNS -152.5 ps TNS -17,943.5 ps; hold ff WNS -22.2 ps TNS -822.2 ps
   after the ECO:   core_clk setup ss WNS  -23.7 ps TNS     -64.6 ps; hold ff WNS  -0.9 ps TNS   -2.7 ps
                    odu_clk +158.1 / +8.6 ps; reg_clk +447.8 / +12.2 ps
                    616 pins over the slew or capacitance limit at SS (622 before)

The swaps met all but three setup paths, and the routed delay cells then
cost setup again on a few (-23.7 ps). Two of the HB1xp67 delay cells drive
their loads with 477 and 495 ps of slew, so the delay cells add slew misses
of their own. The scan_clk port net and the staging-slot SE pins remain
over the limit on this pass, which predates their fix. Finishing (make finish,
587 s) then wrote the GDS, the final database, netlist and SPEF, with the
same timing as the ECO's last extraction. Reading final.spef back gives 88
STA-1648 and STA-1650 warnings on the buffers of seven ports under case
analysis (``port_buffer_egr_cm[9]53507`` and others, named by
insert_buffer with the port's bus index inside the name), which finishing's
renaming of nets named like cells did not catch. Naming those buffers
without brackets is the likely fix and was not tried. pass_o has no
sign-off run.
