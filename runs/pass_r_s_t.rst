Passes r, s and t: the current flow routed, and the repaired RTL to global route
================================================================================

Three passes ran on a new machine whose build folders started empty.

- pass_r: main's flow and RTL of afb4f22 (tree c6, fitted layer figures),
  to the detailed route, then finished from the route without the ECO so
  that sign-off could judge DRC, LVS and the static drop on a GDS of the
  current flow.
- pass_s: the RTL repairs of runs/rtl_repairs.rst without the PI reset
  tuning, with the frozen die and the feed points under the pad (d1a223a),
  to global route.
- pass_t: main at 07596fb, the same flow with the PI tuning, started for
  the next route. It had passed its tree (1,506 s) and shift (290 s) stages
  and was in global route at landing.

Each stage ran at 4 threads and the router at 12, with other work on the
machine (testbench simulations, the mutants check, the other passes).

Synthesis
---------

Synthesis of afb4f22 gave 147,020 cells (34,014 um2) where the last machine
gave 147,074 cells (33,999.99 um2) on the same sources at one thread. The
netlist repeats on one machine, not across machines. The repairs add 3,637
cells (150,657, 34,451 um2), most of them the reader's row queue and third
pick tree. The floorplan keeps the frozen die, and utilization at synthesis
rises from 47.4% to 48.3%.

Stage figures
-------------

====================== ======================== ========================
Stage                  pass_r (afb4f22)         pass_s (d1a223a)
====================== ======================== ========================
synthesis              321 s                    299 s
power grid             224 s                    184 s
global placement       929 s                    838 s
placement              398 s, setup -2.0 ps,    348 s, setup -25.8 ps,
                       hold -15.0 ps            hold -15.4 ps
tree, before repair    setup -41.3, hold -77.0  setup -39.3, hold -57.5
tree, after repair     1,373 s, setup +0.5 ps,  1,943 s, setup -0.5 ps,
                       hold +2.9 ps             hold +2.5 ps
shift                  244 s                    317 s
global route, before   setup -67.9, hold -7.7   setup -71.0, hold -9.3
global route, after    3,388 s, setup -21.8,    4,890 s, setup -25.1
                       hold -17.6 ps            (TNS -77.4), hold -10.5
                                                (TNS -41.0)
====================== ======================== ========================

pass_s's worst placed path runs from the mapper's read byte counts into
the writer's data select copies (-25.8 ps), and the tree stage's repair
met it. pass_r's global route has no overflow
(2,496,110 um) and no slew or capacitance miss after its repair. pass_s's
has no overflow (2,459,596 um) but leaves about 30 pins over the slew limit
at SS after its repair, worst 407.6 ps against 320 ps
(reports/global_route_electrical.txt). The six worst pins all lie on one
net, net46361, which a placement buffer (place46372, BUFx5) drives into 28
loads. Why the global-route repair left that net is not traced.

With the fitted layer figures the global route reads setup 20 ps worse than
pass_o's with the platform's figures (-67.9 against -47.9 ps before the
repair, -21.8 against -3.4 ps after), as intended, since pass_o then lost
149 ps more after extraction.

Tree
----

report_clocks.tcl on pass_r's 6_cts.odb (placement estimate)::

  report_clocks: FAIL core_clk ss insertion 402.7 ps (limit 350)
  report_clocks: FAIL core_clk ss skew among 26638 register clock pins 101.7 ps (limit 80)
  report_clocks: FAIL core_clk ss 294 port registers, worst +63.2 ps from the mean 327.1 ps

These agree with pass_p's tree (415.4 ps, 107.0 ps, +49.6 ps) within the
spread of placements.

Detailed route of pass_r
------------------------

The router ran at 12 threads beside pass_s's global route, the mutants
check and testbench simulations, and took 9,091 s (2 h 22 min in the router)
with a peak of 44.7 GB and up to 18 GB of the machine in swap. It ended with
no marker and no antenna violation::

  route: 0 DRC markers, 0 antenna violations, all nets routed: 1

======================== ========================================================
Figure                   pass_r
======================== ========================================================
violations by iteration  78,241 / 17,708 / 16,814 / 535 / 31 / 15 / 15 / 4 (x7) /
                         10 / 6 / 4 / 4 / 0 (19 iterations)
wire length              2,075,984 um (pass_o: 2,144,169 um)
======================== ========================================================

pass_r was then finished from its route with no ECO. A scratch copy of
7_route.odb stood in for 7_2_eco.odb in its build folder, and make finish ran
with both marked old (``-o``), so its GDS and final database carry the
route as the router left it.

Timing after routing
--------------------

Finishing extracted pass_r's route (no ECO) and timed it at SS and FF::

  core_clk setup ss  WNS    -54.3 ps  TNS    -3342.7 ps  endpoints 55209
  core_clk hold  ff  WNS    -12.4 ps  TNS     -186.3 ps  endpoints 55169

=============================== ========================= ========================
Figure                          pass_o (platform RC)      pass_r (fitted RC)
=============================== ========================= ========================
setup after global-route repair -3.4 ps                   -21.8 ps
setup, extracted route          -152.5 ps (TNS -17.9 ns)  -54.3 ps (TNS -3.3 ns)
setup lost by routing           149.1 ps                  32.5 ps
hold, extracted route           -22.2 ps                  -12.4 ps
pins over slew or capacitance   622                       307
=============================== ========================= ========================

With the fitted layer figures the repairs before routing see most of what
the extraction finds, and the loss falls from 149 to 33 ps. The two passes
also differ in their tree (c3 against c6) and in their synthesis, which ran
on another machine, so the share of the fitted figures in the gain is not
separated. The 33 ps
left, the hold misses and the slew pins are the ECO's work, which pass_r
did not run.

Measurements and sign-off checks on pass_r
------------------------------------------

make measure on pass_r's final.odb (routed and extracted clocks)::

  report_clocks: FAIL core_clk ss insertion 393.0 ps (limit 350)
  report_clocks: FAIL core_clk ss skew among 26638 register clock pins 114.9 ps (limit 80)
  report_clocks: FAIL core_clk ss 294 port registers, worst +65.3 ps from the mean 307.0 ps
  report_clocks: ok   odu_clk ss insertion 147.5 ps (limit 350)
  report_clocks: ok   odu_clk ss skew among 601 register clock pins 9.7 ps (limit 80)
  report_hold_buffers: total 7836 571.24 2.18% of 26181.4 um2 of standard cells (limit 10%, 2618.1 um2)
  report_vt_share: SLVT 2.37% of 175595 cells (limit 25%)
  report_utilization: core 76430.7 um2, utilization 51.87% (target 52%, 45 to 53% allowed)

core_clk's TT and FF insertion (316.9 and 284.1 ps) are within 350 ps, its
skew is 96.8 and 93.9 ps there, and two bank macro clock pins are 3.5 and
0.2 ps late at FF where they must be early. odu_clk and reg_clk meet every
clock target.

Sign-off checks, each run alone on pass_r's GDS and final database with its
own output folder:

============ =============================================================
Check        Result
============ =============================================================
drc          pass, 3 of 3 items (2,705 s); the deck ran on 166 of the
             die's 828 windows, and 131,776 markers lie in 17 rules that
             stock blocks break too, which are not judged
lvs          pass, 7 of 7 items (348 s); the kit has no LVS deck, so the
             GDS's metal and vias were traced to the cells' pins
routing      pass, 6 of 6 items (2,426 s), 2.076e+06 um
antenna      N/A, the kit has no antenna rules
ir           could not run: "the parasitics do not fit the layout
             (instance port_buffer_egr_cm\[10\]52902:Y not found)"
============ =============================================================

The ir check failed on the bracket-named port buffers that e2679e4 has since
renamed in the flow. pass_r predates that commit. A copy of pass_r's final
database with the 7 buffers and their 7 nets renamed (brackets mapped to
underscores, netlist written again from it, the GDS and synthesized netlist
unchanged) was given to the ir check alone with ``-D build``, with the feed
points under the pad::

  PASS  ir           2 of 2 items passed, 1632 s
  drop/VDD  1.8251 % (at most 3), 12.8 mV at macro_clock_buffer_9 (199.908, 28.89)
  drop/VSS  1.7559 % (at most 3), 12.3 mV at hold58290 (13.473, 219.78)

Both rails are within the block's 2.0% share of design review D6. The
project's estimate on pass_r's placement read 1.92% on VSS and 1.37% on VDD,
so it read VSS higher and VDD lower than the check, at other places. The ir
figure rests on the renamed copy, not on the finished database itself.
