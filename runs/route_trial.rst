Routing and finishing trial on a window
=======================================

Routing the whole first placement would have taken hours for a netlist that is
being replaced, so the routing and finishing stages were tested on a window of
it. A scratch script kept the 5,013 cells whose origin lies between x = 190 and
235 um and y = 3 and 45 um (part of the context macro block and its logic),
every tap cell, every port and the whole power grid, and removed the rest with
the nets left without a cell. The route and finish stages then ran unchanged
on that database at 5 threads:

.. code-block:: sh

   BUILD_DIR=build/flow2/route THREADS=5 openroad -threads 5 flow/route.tcl
   BUILD_DIR=build/flow2/route THREADS=5 openroad -threads 5 flow/finish.tcl
   signoff run route.toml --only lvs,routing

The first attempt at the window also disconnected the ports of the removed nets.
The detailed router then crashed while reading the design, in
``TopLayerBTermHandler::processBTermsAboveTopLayer``, on the ports without a
net. Ports keep their nets in the flow, so only the window script was changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - global route
     - 5,153 nets, 32,111 um, 0.88% of M2 used, no overflow, 2 s
   * - antennas
     - 0 net and 0 pin violations after global and detailed route
   * - detailed route
     - 920 violations after the first pass, 76 after the second, 0 at the end
   * - route stage
     - 222 s, 3.8 GB
   * - finish stage
     - 26 s: fill, final database, DEF, netlists, SPEF and GDS
   * - GDS
     - 351.648 x 219.780 um, vias on every via layer, port shapes and labels on
       M4, the 64 x 64 macro taken as empty
   * - sign-off lvs
     - 6 of 7 items passed, 92 s

The first fill failed with ``DPL-0050 No fillers found for RVTN``. The filler
placer fills a gap only with masters of the implant of its neighbours, so the
fill list now holds the fill and decap cells of all three threshold voltages.

Floating macro ground
---------------------

Sign-off's lvs found one open::

   fail opens: 1 of 6734 nets open: VSS (u_grant_engine.u_context_mapper.u_macro/VSS
   on M4 at 216.624 31.008 um does not reach FILLER_490_3721/VSS)

check_power_grid on the unrouted power grid of the first placement showed the
cause. The VSS pins of the four lower 64 x 64 macros, those of the two 2 x 2
blocks that stand on the south core edge, were not joined to the mesh::

   [WARNING PSM-0039] Unconnected instance u_grant_engine.u_context_mapper.u_macro/VSS
   at location (216.624um, 17.184um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The M8 straps ran at 25 um for each net, with the first VDD strap at
y = 25 um and the first VSS strap at 37.5 um. A lower macro spans y = 3.3 to
31.3 um, so its M5 straps crossed a VDD strap and no VSS strap. The M8 pitch is
now 12.5 um for each net, with the offset taken modulo the pitch, so that every
28 um macro crosses at least one strap of each net. M8 carries no signals, so
the denser straps cost no routing. The power grid stage also runs
check_power_grid on both nets and fails on any floating shape. After the
change::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

What was not checked
--------------------

Timing after routing was not judged, because the window cuts every clock net.
Sign-off's drc and its routing check were not run on the window. The GDS of the
full design and the run time of routing at full size are still unknown.
