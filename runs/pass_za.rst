Pass za: a diverged global placement and its global route
==========================================================

pass_za is the first layout of main's RTL (the RTL of f7c4da8) from
synthesis with the flow of 7a8568a: the repair on the global routes on by
default, followed by a second full global route, and the ECO's repair with
new cells. It stopped in its global-route stage, whose first route had
lost the clock tree's timing, and pass_zb places the same RTL again at a
lower density.

Stages
------

==================== ============ ==========================================
Stage                Time (4 th)  Result
==================== ============ ==========================================
synthesis            383 s        152,050 cells (f7c4da8's gave 151,842 for
                                  pass_zc)
power grid           273 s
global placement     1,782 s      diverged, see below
placement            455 s        setup -4.8 ps at SS, hold -15.0 ps at FF
tree                 2,314 s      setup +0.5 ps, hold +4.7 ps
shift                422 s        55 hold buffers, no shift endpoint below 0
first global route   2,871 s      22 overflows; setup -704.4 ps, hold
                                  -142.1 ps
==================== ============ ==========================================

The global-route stage was stopped after its first route, before its
repair, since no repair on the routes mends a tree whose nets detour.

The global placement
--------------------

The timing- and routability-driven pass of the global placement went
through sixteen routability iterations, raised its target density from
0.62 to 0.646 and then diverged::

  [INFO GPL-0110] Timing-driven: new target density: 0.64562815
  [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0836092, HPWL increase: 30.0752%.
  [WARNING GPL-0999] Revert to iter: 1821 overflow: 0.181 HPWL: 1534561154

The placer kept the iteration at 0.181 overflow, so its cells still
crowded when the detailed placer legalized them, and nothing in the stage
failed.

The first global route
----------------------

Four runs of the stage's first route on pass_za's shift database, at 4
threads, each with one setting changed, separate the causes. Each wrote its
database and the worst paths after the route.

================================ ========= ========= =========== ===========
First route                      Overflows Wire (um) Setup SS    Hold FF
================================ ========= ========= =========== ===========
flow, 15 congestion passes       22        2,789,108 -704.4 ps   -142.1 ps
no congestion pass               69,452    2,344,610 -85.8 ps    -13.6 ps
M6 and M7 not reserved           1         2,649,077 -397.6 ps   -68.4 ps
10% of nets held as critical     22        2,789,108 -704.4 ps   -142.1 ps
================================ ========= ========= =========== ===========

Before the congestion passes the overflow lies on the horizontal layers
(M2 27,552, M4 24,321, M6 17,544) between x 80 and 160 um and y 40 and
100 um, below the packet buffer's bank pairs. The passes clear it by
detours. Against the route without them, the flow's route lengthens 50 of
its 2,431 clock nets by more than 20 um (the tree root's clknet_0_clk by
146 um, a register-tree net by 147 um). The worst hold path at FF is a
scan hop between two staging slots of the cell writer, whose capture
clock gate drives 108 fF through a detoured gated clock net, so that the
buffer behind it takes 188.5 ps. The timing of the route without passes
shows that the placement itself is near closure, and that the detours cost
the rest. Freeing M6 and M7 left one overflow but still detoured the
clock nets, and holding 10% of the nets as timing-critical in the passes
(``-critical_nets_percentage 10``) changed nothing in the route.

The fix
-------

The placement is the cause, so the flow places at a density of 0.55 in
place of 0.62 (139fa06). The standard cells fill 40.4% of the core outside
the macros (25,259 um2 of 62,594 um2). The same RTL placed at 0.55
(pass_zb, from synthesis) reached its routability target in its first
routability iteration, raised the target density only to 0.576, and did not
diverge. A global placement that diverges now fails its stage (GPL-0324 in
its log).

Not run
-------

The repair on the global routes, the detailed route, the ECO and sign-off
on pass_za.
