Ninth pass (pass_p)
===================

pass_p is main's flow with synthesis on one thread (85fa76c) up to placement,
and the tree, shift and global-route stages of fcf96fd: the c6 tree of the
tree-inverter trials, the scan_clk port buffers and the test-net repair on
the global routes. It ran at 4 threads beside pass_o's detailed route and
ECO, and it reached global route with no overflow, no pin over the slew or
capacitance limit, and 1.3 ps of setup and 3.2 ps of hold left. Its detailed
route has not run.

.. code-block:: text

   synthesis:            147,074 cells, 33,999.99 um2 (the netlist of both one-thread runs)
   placement:            core_clk setup ss WNS  -1.4 ps  TNS     -3.9 ps; hold ff WNS -14.6 ps TNS  -4,582.1 ps
   tree, before repair:  core_clk setup ss WNS -58.2 ps  TNS -3,432.0 ps; hold ff WNS -76.6 ps TNS -32,866.0 ps
   tree, after repair:   core_clk setup ss WNS   0.0 ps; hold ff WNS -1.3 ps (one endpoint), 7,532 hold buffers
                         odu_clk +129.1 / +10.5 ps; reg_clk +465.1 / +10.0 ps
   shift stage:          2 endpoints below 0 at FF (-40.9 ps); none after 38 hold buffers
   global route:         core_clk setup ss WNS -28.6 ps  TNS -1,579.5 ps; hold ff WNS -3.2 ps TNS -14.1 ps
                         no overflow on any layer, 2,526,144 um of wire, 22 minutes of routing
   after its repair:     core_clk setup ss WNS  -1.3 ps  TNS     -1.3 ps; hold ff WNS -3.2 ps TNS -15.4 ps
                         no pin over the slew or capacitance limit at SS (pass_o: 14)

The tree stage put 6 buffers on the scan_clk port net, and the test-net
repair added 17 buffers at placement, 7 after the tree and 10 on the global
routes. The stages took 6,303 s up to global route (synthesis 294,
global placement 786, tree 1,567, global route 2,869), with a peak of 6.2 GB.

Clock tree
----------

``scripts/report_clocks.tcl`` on a copy of the tree stage's database:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS / TT / FF (ps)
     - Skew SS / TT / FF (ps)
     - Port registers, worst SS / TT / FF (ps)
   * - core_clk
     - 415.4 / 335.8 / 296.1
     - 107.0 / 87.7 / 79.1
     - +49.6 / +47.0 / +46.2 (ingress ``port_data[193]``)
   * - odu_clk
     - 159.8 / 124.8 / 106.7
     - 12.1 / 10.7 / 10.6
     - +6.1 / +5.5 / -5.3

The report counts 8 problems: the core_clk insertion at SS, the skew at SS
and TT, the ingress port registers at each corner and two macro clock pins (bank pair 0 high and the link memory)
that land 1.8 and 3.8 ps after the mean at FF. On this placement c6 gives 15.1 ps more insertion
and 10.9 ps more skew at SS than on pass_o's, where the trials were tuned.
