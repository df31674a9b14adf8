Pass z: main's RTL routed, and a whole sign-off run stopped before its end
==========================================================================

pass_z is the route of main's RTL: the RTL repairs of runs/rtl_repairs.rst,
the PI loop's reset tuning and the shaper mend of b97eaa5, laid out once.
Synthesis, placement, the tree and the shift stage are pass_v's
(runs/pass_v.rst), with flow and constraints of 9a3ee3c. The global route is
pass_v's first route with the repair on the global routes left out, which
82f2dff makes the default (``GLOBAL_ROUTE_REPAIR=0``). The detailed route and
finishing ran from main's checkout at 519c01d, whose route and finishing
stages are those of main since.

Global route
------------

No overflow; setup -123.3 ps at SS (TNS -25.3 ns), hold -13.4 ps at FF on
the global routes; 1,506 pins over the slew limit at SS, worst 0.707 ns on a
scan input, since the test nets' rebuffering and the design repair on the
routes sit in the repair that was left out (3,473 s at 4 threads). Placement
parasitics had been repaired with margins ahead of the route as in every
pass.

Detailed route
--------------

``make route`` at 12 threads: no router marker, no antenna violation, every
net routed, after nine iterations (violations 87,831, 24,377, 22,931, 1,075,
146, 6, 2, 2 and 0). 2,121,211 um of wire and 2,754,773 vias. 9,347 s with a
peak of 47.1 GB; pass_s took 6,785 s, and this one shared the machine with
the placements of the CI reproduction below.

ECO
---

``make eco ECO_DELAY_CELLS=0`` (6ab7e36) on the route, at 12 threads with
jemalloc, as the stage then ran: extracted, setup was -183.9 ps at SS (TNS
-43.5 ns over the core_clk endpoints) and hold -22.6 ps at FF (TNS
-1.01 ns); routing lost 60.6 ps of setup against the global routes. Twelve
setup rounds swapped 5,821 cells to SLVT and left 4 paths under zero; the
hold rounds swapped 220 cells and left 65 paths under 10 ps. The stage then
crashed (signal 11) in its slew phase, before writing its database, and
pass_z was finished without an ECO (7_route.odb copied to 7_2_eco.odb, as
for pass_s) for the whole sign-off run below.

The same stage without jemalloc (zeco, 12 threads, 13.6 min, niced beside
pass_z's finishing) ran to the end with the same swaps, and its slew phase
swapped 684 drivers of the 2,197 pins over the limit at SS:

================================= ================= =================
core_clk, flow's own timing        before the ECO    after the ECO
================================= ================= =================
setup at SS                        -183.9 ps         -40.5 ps
setup TNS at SS                    -43.476 ns        -0.099 ns
hold at FF                         -22.6 ps          -18.6 ps
hold TNS at FF                     -1.015 ns         -0.334 ns
pins over the slew limit at SS     2,197             1,556
SLVT share                         2.06%             5.73%
================================= ================= =================

odu_clk and reg_clk are unchanged (+77.8 / +7.2 ps and +451.1 / +9.8 ps).
f89c934 drops jemalloc from the stage where it routes nothing. The ECO's
database has not been judged by sign-off. Its worst slew pins are a
placement buffer's input (``place51465/A``, 0.733 ns against 0.32 ns) and
a scan input (``u_packet_buffer.u_cell_reader.store[2949]_reg/SI``,
0.725 ns), the same pins as on the global routes.

CI at 519c01d
-------------

CI failed on 519c01d in its floorplan check of its own global placement:
15 of 16 scan chains complete and 26,297 of 28,019 scan flops traced. The
check searched forward from each QN for the next SI through at most eight
buffer levels. Four placements here passed it (pass_v's netlist at 4 and 7
threads, and two other syntheses of the same commit at 7 threads), where the
deepest scan link had four buffers. With twelve buffers put ahead of one SI
(tests/cases/scan_deep_link.tcl), the old check fails as CI did (one chain
incomplete, 27,712 of 28,019). 8412e7b traces each SI back to its single
driver, through any number of buffers and inverters, and names the flop where
a chain stops: it passes the deep case and fails a cut link
(tests/cases/scan_cut_link.tcl). The cause in CI's placement was not seen,
since CI's netlist could not be made here (next section).

Synthesis does not repeat across checkouts
------------------------------------------

One commit (519c01d) gave six different netlists: 151,364 cells in pass_v's
worktree, 152,021 in a clone under /var/cache and 151,956 in a clone at CI's
checkout path, each with Yosys's default threads; two more from those two
clones with Yosys held to one thread (``YOSYS_MAX_THREADS=1``), and two more
with one thread and synthesis run from one fixed folder. The same
command in the same checkout gave the same netlist twice, and a longer
environment did not change it. The logs first differ in the number of
``opt_expr`` messages after the memory passes, and ABC's input then has one
input more or less. The cause is not found, so CI and every checkout
synthesize their own netlist, and the scan chains, placement and timing of a
rebuilt pass can differ from the recorded one.

Finishing and measurements
--------------------------

``make finish`` on the route (846 s at 4 threads): extracted, core_clk
setup at SS -183.9 ps (TNS -43.5 ns over 56,617 endpoints) and hold at FF
-22.6 ps (TNS -1.01 ns); odu_clk +77.8 / +7.2 ps and reg_clk +451.1 /
+9.8 ps. ``make views`` wrote the abstract, the three corner models, both
netlists and both mode SDCs, which views/ now holds.

``make measure`` on final.odb:

======================================== ================================
Item                                     pass_z
======================================== ================================
core_clk insertion SS / TT / FF          387.3 / 310.0 / 271.0 ps
core_clk skew SS / TT / FF               100.1 / 82.8 / 75.1 ps
core_clk port registers SS / TT / FF     +27.5 / +23.8 / +22.1 ps
odu_clk insertion SS / TT / FF           151.4 / 118.0 / 101.2 ps
odu_clk skew SS / TT / FF                16.6 / 14.5 / 13.8 ps
scheduled macro clock pins at SS         all early, -15.9 to -51.1 ps
hold buffers                             6,447, 470.0 um2, 1.78%
SLVT share                               2.06% of 177,188 cells
utilization                              52.35% of 76,053.5 um2
======================================== ================================

``make scan-shift`` on final.v passes on all 16 chains (132 s): core chains
of 1,952 to 1,954 flops, reg_clk 78 and odu_clk 600.

Whole sign-off run
------------------

``signoff run signoff/safranbolu_ofs.toml -j 12 --record`` from a checkout
of main at 4e591cd (pass_z's views and pending rows), build folder pass_z,
with the machine otherwise running make measure, scan-shift, check-views,
the layout picture and zeco's finishing (all niced) and, for 41 minutes from
66 minutes in, ``--only slack,electrical`` on zeco's finished database
(stopped then, with nothing reported, to leave the machine to the whole
run).

=============== ====== ======= ===============================================
Check           Result Time (s) Items and figures
=============== ====== ======= ===============================================
lock            PASS       0   2 of 2
rebuilt         PASS       1   6 of 6 (the committed views against the built)
size            PASS      70   2 of 2
structure       PASS     112   7 of 7
design          PASS     113   14 of 14
bench           PASS     186   18 of 18
coverage        PASS     294   3 of 3; 99.4% lines, 97.9% branches by the
                               design's own bench alone
equiv           PASS     332   6 of 6
gatesim         PASS     930   24 of 24
mutants         PASS    1167   2 of 2; 86.7% all, 85.0% control by the
                               design's own bench; survivors 2, 29, 97, 98
placement       PASS    1623   4 of 4
rtl             PASS    1765   7 of 7 (23 of 87,018 points rest on 20,000
                               random cycles)
crossings       PASS    2530   12 of 12
drc             PASS    3589   3 of 3; 166 of 828 windows; 140,981 markers
                               in 17 rules that are not judged
grid            PASS    3618   7 of 7
power           PASS    3861   6 of 6
electrical      OPEN    5505   1 of 13: slew 2,195 / 1,062 / 816 pins at
                               SS / TT / FF in each mode, worst 0.747 ns at
                               place51465/A; capacitance 2 pins
parasitics      PASS    5517   3 of 3
slack           OPEN    5527   31 of 39: func setup SS -183.9 ps (814
                               endpoints, TNS -43.46 ns); output setup SS
                               -26.0 ps (3 of 311); func hold -19.7 / -17.9
                               / -22.6 ps at SS / TT / FF (9 / 26 / 161
                               endpoints); shift hold -19.7 / -17.9 /
                               -22.6 ps (12 / 28 / 162)
corners         PASS    5527   11 of 11
macros          PASS    5676   15 of 15
ir              PASS    5936   2 of 2; VDD 1.75% (12.2 mV), VSS 1.67%
                               (11.7 mV)
exceptions      -          -   not reported when the run was stopped
constrained     -          -   not reported when the run was stopped
clocks          -          -   not reported when the run was stopped
sdc             -          -   not reported when the run was stopped
lvs             -          -   not reported when the run was stopped
routing         -          -   not reported when the run was stopped
=============== ====== ======= ===============================================

The worst setup path runs from the cell reader's ``last_position[147]`` to
its ``record_ends[13]``, the endpoint of pass_s's worst path too (-60.9 ps
there, from ``store[770]``). The hold misses are scan
hops from one bank pair's read data into another's, in func and shift
alike. Shift hold from the ports, which pass_s missed by 54.3 ps on
``egr_ramp_tick``, passes: the shift stage of 9a3ee3c repaired it.

The run was stopped at landing, after about 2 h 27 min, with its timing
audit scripts running one mode and corner at a time and fifteen of the
routing check's sixteen tiles not started; pass_s's whole run had not ended
its routing check either. Run alone on the same database from the same
checkout (``--only routing,lvs -j 6``, started 2 h 4 min into the whole
run): lvs passes (7 of 7 items, 469 s), and routing had not ended when it
was stopped at landing too (5 of its 16 tiles checked, one tile at a
time).

Not run
-------

A whole sign-off run to its end on pass_z, and any sign-off check on
zeco's ECO database (its ``--only slack,electrical`` was stopped before it
reported). The ECO's delay cells and their detailed route did not run.
