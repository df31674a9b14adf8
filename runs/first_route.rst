First route of the full design
==============================

Run ``pass_a``: commit df5c3fe (the RTL before the merge of the reader, grant
and writer restructuring, with the synthesis and clock-tree flow of this
commit), 24 clients, ``make route THREADS=7 REPAIR_TIMING=0`` through the
clock tree; global and detailed routing then ran by the scripts of add32f1
(the same stages split in two) at 5 threads, outside make, so that the
earlier stages were kept. Setup is at SS and hold at FF, from the flow's own
estimate (placement parasitics at the tree, global-route parasitics after it).

Stage runtimes
--------------

========================= =================
Stage                     Runtime
========================= =================
synthesis                 239 s at 7 threads
scan replacement          12 s
floorplan                 4 s
power grid                112 s
global placement          125 s
placement (repair only)   196 s
clock tree and hold       894 s
global route              1,391 s at 5 threads
detailed route            not finished
========================= =================

Figures
-------

================= ============= ============= ============= =============
Stage             core setup    core hold     odu setup     reg setup
================= ============= ============= ============= =============
placement         -1,557.6 ps   -14.9 ps      +187.2 ps     +753.4 ps
clock tree        -1,587.9 ps   -78.5 ps      +95.1 ps      +329.8 ps
global route      -1,773.9 ps   -360.8 ps     +69.6 ps      +310.7 ps
================= ============= ============= ============= =============

- Core TNS at global route: -7,176 ns over 47,903 endpoints.
- Clock tree: core_clk mean arrival 465.8 ps at SS, odu_clk 263.8 ps (target
  350 ps: missed on core_clk). 52 port registers were moved towards the mean
  arrival and 20 macro clock buffers one stage up.
- Hold repair inserted 16,762 hold buffers for 9,931 endpoints and stopped
  short (RSZ-0064) at -78.5 ps. At global route hold reads -360.8 ps: the
  routed clock wires differ from the M5 estimate that the tree was repaired
  against. This is not yet explained and is the first thing to read on the
  next routed run.
- Global route: 44 overflowing edges left (at most 3 horizontal, 4 vertical
  on one edge), 30.2% of the routing resource used, 2,026,769 um of wire, no
  antenna violation.
- Detailed route: at 7 threads the router ran out of the machine's 48 GB at
  60% of its first iteration (46 GB, 27,869 violations) and was killed. At 5
  threads it held 37 GB at 40% with 14,067 violations; it was stopped at the
  session's end. No routed database, GDS or whole sign-off run exists yet.

Decisions
---------

- The global route is now a stage of its own (``7_1_groute.odb``), so that a
  detailed route restarts without 23 minutes of global routing.
- A trial route may stop early and keep its markers
  (``make route ROUTE_END_ITERATION=N ALLOW_ROUTE_MARKERS=1``); the default
  still fails on any marker.
- The detailed router's memory grows with its violations. The violations
  come from the congested edges, and the memory from the size of the
  netlist: 150,000 cells with 16,762 hold buffers. Both shrink with timing:
  the cell count after placement grows with the slack missed, and hold
  buffers with the clock-tree skew. The next routed run is of the merged RTL
  once its placed timing is near the target.
