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
316 s). Synthesis now elaborates on one thread (85fa76c). pass_o keeps its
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
