Pass v: the shaper mend laid out with the RTL repairs
=====================================================

pass_v is the layout of main's RTL with the shaper mend of b97eaa5, so the
RTL repairs of runs/rtl_repairs.rst, the PI loop's reset tuning and the
mend are laid out together in one run from synthesis. Flow and constraints
are main's at 9a3ee3c (the shift stage's port repair below); the ECO and
finishing changes below came later and run on its routed database.

The shaper mend
---------------

The client under resize had a separate recovery counter that started each
resize at zero, so a client whose bucket was still negative became eligible
at once, took a run of grants early and then owed them at the ramp rate.
Each client's own counter now adds the ramp rate plus the trim (registered,
one cycle late) while the client is under resize, and the separate counter
is gone. The count carries on from the bucket at the start and at the end of
a resize. The rate select sits in front of the adder's second input, beside
the counter loop. Synthesis gives 151,364 cells against 150,730 for the RTL
before the mend (pass_t).

The bench run ``resize_handover`` (seed 25, in the extra bench) takes the
resize run's input with the client at ``QUOTA`` 12 and judges the first word
of each run of the client's words at both starts and both ends of the two
resizes against its bucket, within one word and the trim and ramp steps that
the loop may add. Results at seed 25:

=============== ================================= =====================
Handover        bbaec99 (before the mend)         b97eaa5
=============== ================================= =====================
start 1         -1.29 words (allowed -1.00)       -0.08 (allowed -1.78)
end 1           -0.40 (allowed -3.99)             +0.06 (allowed -3.53)
start 2         -6.00 (allowed -1.00)             -0.28 (allowed -2.63)
end 2           -0.94 (allowed -4.21)             -0.17 (allowed -4.21)
PI_FILL_MAX     638 / 719                         701 / 678
result          BENCH FAIL                        BENCH PASS
=============== ================================= =====================

Start 2 before the mend is the defect as filed: a run of five words 54.7 ns
after a run of eight, where ``RATE`` 2,400 earns eight words in 218.5 ns.
The run also failed on bbaec99 at seeds 1, 5 and 7 and passes on b97eaa5 at
seeds 1, 2, 3, 5, 7, 9, 13, 16 and 19. The resize run passes at seeds 3, 6,
7, 11, 12, 13, 14 and 25 on b97eaa5; seed 7 had failed the fill bound
before in a coverage build.

Sign-off's function checks on main at c66983e (``make ci-function``, 6
threads): lock, design, bench (18 of 18), coverage (99.49% of lines, 2,320
of 2,332, and 98.26% of branches, 734 of 747) and mutants (28 of 30 over all
modules, 18 of 20 in control logic, survivors 2, 29, 97 and 98 as before)
pass. By the design.json runs alone, lines are 99.4%, branches 97.9% and
the mutant draw 86.7% over all modules and 85.0% in control logic.
make bench-clients passes at 32 and 40 clients (201,070 and 200,914 Mb/s),
and sign-off's early checks pass on pass_v's global placement (lock,
placement, exceptions, constrained, sdc).

Not checked. The recovery counter adds the rate of each cycle, while the
bucket credits the whole gap since the last grant at the rate of the grant
(specification, Scheduler and shaper). When the rate falls between two
grants (the end of a resize with a positive trim, a ramp down, a falling
trim) the flag can rise while the bucket is still a little negative. The
bench saw run heads up to 1.62 words ahead of the later run heads at a
resize end (seed 16), inside the end's allowance of the run; the long-run
rate stays exact.

Shift hold from the east and north inputs
-----------------------------------------

The shift stage left every functional port out of its hold repair. The
``odu_clk`` and ``reg_clk`` port registers take ``scan_clk`` through the
tree stage's delay chains, and pass_s's routed database missed shift hold at
SS on ``egr_ramp_tick`` (-54.3 ps), ``egr_ready`` (-49.3 ps) and
``cfg_wdata[11]`` (-24.8 ps). The stage now repairs the paths from those
inputs too (9a3ee3c). On pass_s's tree database, 39 endpoints were below
zero before the repair and none after at SS and FF, with 122 hold buffers
in place of 29. A first try that timed those inputs 60 ps early asked for
hold buffers against 191 endpoints at FF and was dropped, because the
routed miss is that of the tree stage (-52 ps at SS there) and not a drift
of the route. On pass_v the stage added 35 buffers and left no endpoint
below zero at SS or FF.

ECO timing and slew
-------------------

The ECO extracted the routed database before finishing renames the nets
that bear a cell's name, so the timer dropped 1,001 SPEF nodes of the
gated-clock trees (STA-1652). It now renames them first and extracts the
renamed database (e843c28). A last phase swaps the drivers of pins over the
slew limit to SLVT where hold at FF on their output allows. The swap phases
alone on pass_s's routed database, at 4 threads and without the delay cells:

================= =============================== ===============================
Figure            pass_s routed                   after the swap phases
================= =============================== ===============================
setup at SS       -60.9 ps, TNS -2.36 ns          +1.1 ps after six rounds
hold at FF        -9.8 ps, TNS -351.7 ps          -8.7 ps, TNS -73.9 ps (23 left)
slew pins at SS   297                             132 (81 drivers), worst 0.383 ns
SLVT share        2.65%                           3.44%
================= =============================== ===============================

The 23 hold endpoints left go to delay cells. The whole stage on the same
route (8 threads) placed 55 delay cells in three rounds and rerouted 78 nets
globally, and its detailed route then failed. With jemalloc, as make eco
runs it, the router crashed while reading the design (signal 11 in
``drt::io::Parser::setAccessPoints``). Without it, the router started
(35.0 GB at 10% of its first iteration) and stopped on DRT-1231 at
``u_grant_engine.u_shaper.older_tokens[16]_reg/SE``, the untouched pin on
which the PI reset ECO had stopped too. That run was
stopped after its first attempt, with the machine's memory and 20 GB of
swap in use beside pass_z's global route. The three worst slew pins before
the swaps are on nets of 17 to 23 loads, driven by a BUFx5 (LVT) or an INVx6
(RVT); the swaps took the worst pin from 0.396 to 0.383 ns only.

Global route
------------

pass_v's first global route had no overflow, but more wire and less setup
than pass_s's. The repair on the global routes then lost it:

=========================== ==================== ============================
Figure                      pass_s               pass_v
=========================== ==================== ============================
overflow, first route       0                    0
wire length, first route    2,459,596 um         2,560,572 um
setup before repair         -71.0 ps             -123.3 ps
hold before repair          -9.3 ps              -13.4 ps
design repair on the routes 375 nets, 698 bufs   575 nets, 1,075 bufs (60 min)
setup repair starts at      -71.0 ps             -182.1 ps (806 endpoints)
setup repair ends at        -25.1 ps (its own)   -90.4 ps (its own)
after the incremental route -25.1 ps, hold -10.5 -265.8 ps, hold -53.1 ps
slew pins after             31                   607 (worst 0.986 ns)
stage time                  4,890 s              7,054 s
=========================== ==================== ============================

The design repair runs inside the incremental route, and every repeater
routed the design again (a backtrace showed ``makeRepeater`` through
``ensureWireParasitic`` into ``FastRouteCore::run``), so it took an hour.
The incremental route of the repaired nets ended with congestion
(GRT-0115), 13 edges one track over in the central column between bank
pairs 1 and 2 (x 116 to 141 um, y 48 to 175 um), and the nets rerouted
round them left setup at -265.8 ps. The route stage was started and stopped
within a minute, since its input missed timing by far.

A trial on pass_v's placement with less of M4 and M6 reserved (0.2 and
0.05 in place of 0.25 and 0.1, and slew repair with a 20% margin) ended its
first route with eight overflowing edges (M4 1, M5 3, M6 4), most of them at
the pin edge of the context bucket register file (x 189 to 191 um, y 53 to
59 um), and at -396.3 ps of setup and -94.4 ps of hold before repair, as
pass_t had. It was stopped and is not on main.

Two trials from pass_v's tree database ran the global-route stage again
with only the repair changed. pass_x (branch gr-timing-only) left the design
repair out and repaired setup alone. pass_y (branch gr-placement-slew)
judged the design repair on placement parasitics, which found nothing to
repair, so its setup repair followed pass_x's exactly and it was stopped.

====================================== ==============================
Figure                                 pass_x
====================================== ==============================
first route                            as pass_v (0 overflow, -123.3 ps)
setup repair starts at                 -123.3 ps
setup repair ends at (its own)         -151.6 ps, 701 endpoints
after the incremental route            -437.5 ps, hold -41.2 ps
incremental route                      ended with congestion (GRT-0115)
slew pins after                        1,606 (worst 0.935 ns)
stage time                             3,953 s
====================================== ==============================

On this placement the setup repair alone (1,187 cells resized, 26
buffers) already made its own estimate worse than the first route, and the
incremental route of the touched nets ended with congestion again. The
first route of the unrepaired design has no overflow, so the congestion
comes from rerouting nets one at a time into a column that the full route
had filled. pass_s, on its own placement, came through the same repair with
no overflow. Neither trial changed main.

pass_z ran the global-route stage on pass_v's tree database without the
repair (``REPAIR_TIMING=0``, 3,473 s), for the detailed router to take the
first route and the ECO's flavour swaps to repair setup on extracted
parasitics. Its route matches pass_v's first one (no overflow, setup
-123.3 ps, hold -13.4 ps). Without the repair block it also skips the test
nets' rebuffering and any slew repair on the routes, so 1,506 pins are over
the slew limit, the worst a scan input at 0.707 ns
(``u_packet_buffer.u_cell_reader.store[2949]_reg/SI``). It is not routed.

The routing check alone
-----------------------

Sign-off's routing check, which had not ended in the whole run on pass_s,
passes alone on pass_s's finished database: 6 of 6 items in 2,046 s at 4
threads.
