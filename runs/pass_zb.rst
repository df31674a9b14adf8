Pass zb: main's RTL placed at a density of 0.55
===============================================

pass_zb lays out main's RTL (the RTL of f7c4da8) from synthesis with the
flow of 139fa06, which places at a density of 0.55 after pass_za's
placement at 0.62 diverged (runs/pass_za.rst). It ran from a work tree
whose flow, constraints and RTL equal those of 139fa06, so its stamps
match main's.

Stages
------

==================== ============ ==========================================
Stage                Time (4 th)  Result
==================== ============ ==========================================
synthesis            495 s        151,767 cells (pass_za's gave 152,050)
power grid           299 s
global placement     1,417 s      routability target met in its first
                                  iteration, target density 0.576, no
                                  divergence
placement            524 s        setup -4.0 ps at SS, hold -14.8 ps at FF
tree                 1,939 s      setup +0.5 ps, hold +0.6 ps
shift                358 s        no shift endpoint below 0
first global route   2,209 s      no overflow, 2,519,230 um of wire
repair on the routes 631 s        setup -18.5 ps, no congested edge
==================== ============ ==========================================

First global route
------------------

The first route needed the router's congestion passes and ended with no
overflow:

================================ ========= ========= =========== ===========
First route                      Overflows Wire (um) Setup SS    Hold FF
================================ ========= ========= =========== ===========
pass_za, density 0.62            22        2,789,108 -704.4 ps   -142.1 ps
pass_zb, density 0.55            0         2,519,230 -113.1 ps   -13.3 ps
pass_zb, M6 and M7 not reserved  0         2,424,597 -93.8 ps    -13.5 ps
pass_v, density 0.62             0         2,560,572 -123.3 ps   -13.4 ps
================================ ========= ========= =========== ===========

pass_v is the layout of main's RTL before the credit check mend
(runs/pass_v.rst). The third row is a run of the first route alone on pass_zb's shift
database with M5 reserved at 0.1 and M6 and M7 not at all. It uses 4% less
wire and gains 19.3 ps of setup. The flow keeps its reservations, since the
route has no overflow with them.

Repair on the global routes
---------------------------

The stage then repaired setup and rebuffered the test nets in an
incremental route (3,305 s for the whole stage at 4 threads)::

  [INFO RSZ-0051] Resized 1776 instances: 38 up, 0 up match, 0 down, 1738 VT
  [INFO RSZ-0040] Inserted 13 buffers.
  repair_test_nets: 686 nets, 27 buffers added
  groute: repair on global routes done, 0 congested edges at 3098 s

The incremental route ended with no congested edge, so the full second
route did not run.

=============================== ================== ==================
core_clk                        first route        after the repair
=============================== ================== ==================
setup at SS                     -113.1 ps          -18.5 ps
setup TNS at SS                 -32.757 ns         -0.130 ns
hold at FF                      -13.3 ps           -13.3 ps
=============================== ================== ==================

odu_clk is at +37.8 / +10.8 ps and reg_clk at +401.4 / +12.7 ps. 829 pins
are over the slew limit at SS on the global routes and one over the
capacitance limit, the worst a placement buffer's input at 619.6 ps
(reports/global_route_electrical.txt), which is left to the ECO.

Not run
-------

The detailed route, the ECO, finishing, views and sign-off have not run on
pass_zb. Its global-route database is the input of the next route.
