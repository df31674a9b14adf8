# SAFRANBOLU-OFS

SAFRANBOLU-OFS is a 200 Gb/s ODUflex packet shaper and GMP mapper for one
ODUC2 line of a packet-optical transport chip. It takes 256-bit packet words
from the upstream queue manager into a 256-cell buffer in eight 256 x 128
SRAMs, shapes each client to its ODUflex rate with a two-level scheduler and
token buckets, maps the shaped stream into 256-bit words by sigma-delta, and
hands them to the framer through a two-clock FIFO. It is a flat ASAP7 block at
1.0 GHz with 17 SRAM macros, written in SystemVerilog and implemented with the
project's own Yosys and OpenROAD scripts driven by make.

![Routed layout by unit at 24 clients](runs/layout.png)

*Run pass_z (main's RTL: the RTL repairs, the PI reset tuning and the
shaper mend) routed and finished without an ECO, drawn by make
layout-picture from final.odb:
the bank pairs and the link memory along the north edge, the context and
egress register files along the south edge, standard cells shaded by the
unit that most of each 2 um tile belongs to, clock-tree buffers in red, the
M8 and M9 straps faint, port pins in black and the clock ports in red. Most
cells have flat names after synthesis, so their unit is traced through nets
and the unit borders are approximate. Routing wires are left out so that the
floorplan stays readable.*

**Status: not signed off.** Main's RTL carries the repairs of
runs/rtl_repairs.rst (fill bytes inside packets, QUOTA 1, quota moves,
register accesses across a core reset, staging holds and the 40-client
reset configuration), the PI loop's reset tuning and the shaper's count for
the client under resize (b97eaa5), each with a testbench run that fails
without it. pass_z lays all of them out once (runs/pass_z.rst): pass_v's
synthesis, placement and tree, its first global route without the repair on
the routes, and a detailed route with no marker, finished without an ECO.
A whole sign-off run on pass_z from main's checkout at 4e591cd (its views
and pending rows) was stopped at landing, after about 2 h 27 min, before it
ended (runs/pass_z.rst, Whole sign-off run). In it lock, rebuilt, size,
structure, design, bench (18 of 18), coverage, mutants, equiv, gatesim,
placement, rtl (7 of 7), crossings (12 of 12), drc (3 of 3), grid, power,
parasitics, corners, macros (15 of 15) and ir (1.75% on VDD and 1.67% on
VSS, within the block's 2.0% share) pass. slack is open: func setup at SS
-183.9 ps (814 endpoints, TNS -43.46 ns), output setup -26.0 ps, func and
shift hold -22.6 ps at FF, with no ECO applied. electrical is open: 2,195
pins over the slew limit at SS and 2 over the capacitance limit, since the
repair on the global routes was left out. exceptions, constrained, clocks,
sdc, lvs and routing had not reported. Run alone on the same database, lvs
passes (7 of 7 items, 469 s), and routing had not ended when it was stopped
at landing too (5 of its 16 tiles checked, one at a time). make eco's
flavour swaps on the same route (zeco, not judged) give -40.5 ps of setup
and -18.6 ps of hold in the flow's own timing.

## Implementation

Each point below names the run record or commit that holds its evidence.

- **Synthesis** elaborates on one thread, because two four-thread runs of
  the same sources gave different netlists (runs/eighth_pass.rst, Synthesis
  does not repeat). It still does not repeat across checkouts: main's RTL
  gave 151,364, 151,956 and 152,021 cells in three (runs/pass_z.rst,
  Synthesis does not repeat across checkouts). Every register that is read
  keeps its RTL name for sign-off's rtl check (run record Register names
  and merges in synthesis).
- **Floorplan and power grid.** The die keeps the RTL freeze's outline of
  357.264 x 223.290 um (`frozen_die_size`), so later RTL repairs show as
  utilization, which the floorplan check accepts from 45 to 53%. The
  register files have their own 0.408 um M5 straps at 2.16 um, M8 alternates
  VDD and VSS every 3.125 um from a VSS strap on the south core edge, and
  seven 2 um M9 straps lie under each bump column (run record Static IR drop
  under the register files). The bump feed points lie on every M9 strap
  under a bump's pad, and with them make ir-drop on pass_r's placement
  (afb4f22) gives 1.92% on VSS and 1.37% on VDD (72d1036). Sign-off's ir
  check on pass_z's finished database gives 1.75% on VDD and 1.67% on VSS.
- **Placement and port buffers.** Every signal port gets a buffer
  (`insert_buffer` for the ports under case analysis, named without bus
  brackets, which no pass has used yet), and pass_n's placement left no port
  meeting logic directly (runs/seventh_pass.rst). The dft_mode and dft_se
  trees are rebuffered with a 20% margin after placement, after the tree and
  on the global routes (runs/shift_timing.rst, runs/ninth_pass.rst).
- **Clock tree.** Clock gates are SLVT and stand at the centre of their
  flops, and a gate with up to 40 flops drives them directly. The core_clk
  gate tree is rebuilt at fanout 4, and two balancing rounds at SS on
  core_clk move late gates up and delay early port registers. odu_clk's
  ungated registers are delayed to its gated ones. The inverter tree is off,
  since it was slower, and the stage stops on any inverted clock pin. It
  also buffers the scan_clk port net ahead of the shift delay chains. At the
  tree stage of pass_p (trial c6 of the run record Clock tree inverters at
  the tree stage), core_clk insertion is 415.4 / 335.8 / 296.1 ps at
  SS / TT / FF, skew 107.0 ps at SS and the ingress port registers
  +49.6 ps, and odu_clk meets its targets (runs/ninth_pass.rst). Routed
  and extracted on pass_s, core_clk insertion is 358.2 / 285.4 / 249.0 ps,
  skew 82.7 / 64.2 / 56.3 ps and the ingress port registers +35.7 ps at
  SS, against pass_r's 393.0 ps, 114.9 ps and +65.3 ps with the same tree.
  On pass_z (main's RTL) they are 387.3 / 310.0 / 271.0 ps, 100.1 / 82.8 /
  75.1 ps and +27.5 ps (make measure on each final.odb).
- **Shift hold.** The shift stage repairs the hold of the scan ports, the
  chain hops and the paths from the odu_clk and reg_clk inputs, whose
  registers take scan_clk through delay chains. With those inputs left out,
  pass_s missed shift hold by 54.3 ps on egr_ramp_tick once routed
  (runs/pass_v.rst, Shift hold from the east and north inputs).
- **Global route and repair.** Slew and capacitance are repaired with 20%
  and 10% margins ahead of global routing. Every global-route call,
  incremental or not, assigns layers by resistance too
  (runs/eighth_pass.rst, Hold on the global routes). The repair on the
  global routes (design, setup and test-net repair in an incremental route)
  runs only with GLOBAL_ROUTE_REPAIR=1: on main's RTL each version of it
  ended in a congested incremental route (runs/pass_v.rst, Global route),
  so the first route goes to the detailed router as it is (pass_z), and
  hold is repaired after the tree and in the ECO. The estimates
  use layer figures fitted to pass_o's extraction (flow/layer_rc.tcl,
  runs/eighth_pass.rst, Setup lost after routing). With them, routing cost
  pass_r 32.5 ps and pass_s 35.8 ps of setup against their global routes,
  where pass_o lost 149.1 ps.
- **Detailed route.** The stage fails on any router marker, antenna
  violation or unrouted net (runs/eighth_pass.rst, Detailed route).
- **ECO.** make eco times the route on parasitics extracted in a session of
  its own. It swaps cells of failing setup paths at SS to SLVT, up to an
  SLVT share of 20%, and of failing hold paths at FF one flavour slower,
  never in a clock network, and the swaps keep every outline and pin. A hold
  endpoint that no swap mends gets a delay cell at its pin where setup
  allows, and only the nets of the new cells and of pins left without access
  (DRT-1231) are routed again. pass_o's ECO routed 91 delay cells with no
  marker (runs/eighth_pass.rst, ECO), placed at their endpoint cell's
  origin, and two of them drive 477 and 495 ps of slew. Placement at the pin
  has not run on a routed database, and no pass of the repaired RTL has run
  make eco. The ECO renames nets that bear a cell's name before it extracts,
  as finishing does, since the timer otherwise dropped 1,001 parasitic nodes
  of the gated-clock trees, and its last phase swaps the drivers of pins over
  the slew limit to SLVT where hold allows (runs/pass_v.rst, ECO timing and
  slew). ECO_DELAY_CELLS=0 stops after the swaps, so that nothing is routed
  again; on pass_z's route that run crashed in the slew phase before
  writing its database (runs/pass_z.rst, ECO). scripts/eco_pi_reset.tcl, which carried the PI loop's reset tuning
  into pass_s's global route (runs/pass_s_pi_eco.rst), is outside the build
  and CI: it runs at bbaec99, as make eco-pi-reset.
- **Finishing and views.** Finishing renames each net that bears a cell's
  name, which made extracted parasitics unreadable (STA-1652). make views
  runs the abstract and corner sessions side by side, then the two mode
  sessions (13 min 24 s on pass_r's database against about 64 min one after
  another). The views in views/ are those of pass_z's final database
  (4e591cd), which sign-off's rebuilt check compares (6 of 6 in its whole
  run). make check-views on them passes its netlist and both mode parts and
  fails its model part on 6 of 9 arcs: the clock-to-output through the
  models is 6.3 to 13.9 ps later than the block's own timing (cfg_ack 457.4
  against 443.5 ps at SS), against a tolerance of 2%.
- **Measurements.** make measure takes skew over the register clock pins,
  with clock gates as nodes of the tree (run record Skew over register and
  macro clock pins). make ir-drop fails a rail over the 3% limit or over the
  block's 2.0% share (design review, D6). In CI, make bench-clients runs
  reset_config at 32 and 40 clients (run record RTL repairs after the
  freeze). Each stage logs its wall time and peak memory.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Client data delivered (workload run) | at least 200,000 Mb/s | 201,282 Mb/s at 24 clients; reset_config 201,070 Mb/s at 32 and 200,914 Mb/s at 40 clients | sign-off bench check on the RTL of 5816bd5; make bench-clients on 5816bd5 |
| Words granted per 1,000 core cycles (capacity run) | at least 1,000 | 1,000 | sign-off bench check on the RTL of 5816bd5 |
| Line and branch coverage | at least 90% | 99.49% of lines (2,320 of 2,332), 98.26% of branches (734 of 747), no exclusion | sign-off coverage check on c66983e (make ci-function) |
| Setup at SS, core_clk | slack at least 0 | -183.9 ps, 814 of 57,949 endpoints (TNS -43.46 ns), no ECO; output setup -26.0 ps (3 of 311 outputs, ing_crd_client); make eco's swaps on the same route: -40.5 ps in the flow's own timing (zeco, not judged) | sign-off slack check, whole sign-off run on pass_z (main's RTL routed and finished without ECO, from main's checkout at 4e591cd); eco log of zeco |
| Setup at SS, odu_clk and reg_clk | slack at least 0 | +77.8 ps and +451.1 ps after extraction (flow's own timing) | finishing log of pass_z |
| Hold at SS and FF | slack at least 0 | func -22.6 ps at FF (161 endpoints), -19.7 ps at SS, -17.9 ps at TT, bank-pair read data into the next bank pair's scan inputs; shift -22.6 ps at FF (162 endpoints), the same hops; no ECO | sign-off slack check, whole sign-off run on pass_z (main's RTL routed and finished without ECO, from main's checkout at 4e591cd) |
| Pulse width | slack at least 0 | met | sign-off slack check, whole sign-off run on pass_z (main's RTL routed and finished without ECO, from main's checkout at 4e591cd) |
| Die outline | rectangle 1.59 to 1.61 | 357.264 x 223.290 um, 1.600 | final database of pass_i, 2de5ce1 |
| Utilization | 52% | 52.35% of the 76,053.5 um2 core (pass_z, frozen die) | make measure on final.odb of pass_z (main's RTL, routed and finished without ECO) |
| Cells | about 146,000 at 24 clients, at most 292,000 | 151,364 synthesized at 24 clients for main's RTL (pass_v, b97eaa5; other checkouts of the same RTL gave 151,956 and 152,021, runs/pass_z.rst), 177,188 placed and routed (make measure's Vt count, fillers and taps excluded) | synthesized netlist of pass_v; make measure on final.odb of pass_z (main's RTL, routed and finished without ECO) |
| SLVT share | at most 25% of cells | 2.06% of 177,188 cells (no ECO) | make measure on final.odb of pass_z (main's RTL, routed and finished without ECO) |
| Insertion delay, core_clk and odu_clk | at most 350 ps | core_clk 387.3 ps at SS, 310.0 ps at TT, 271.0 ps at FF; odu_clk 151.4 / 118.0 / 101.2 ps (routed and extracted) | make measure on final.odb of pass_z (main's RTL, routed and finished without ECO) |
| Skew among balanced sinks | at most 80 ps | over register clock pins: core_clk 100.1 / 82.8 / 75.1 ps, odu_clk 16.6 / 14.5 / 13.8 ps at SS / TT / FF | make measure on final.odb of pass_z (main's RTL, routed and finished without ECO) |
| Port registers near the mean arrival | within 25 ps | core_clk +27.5 ps at SS (ingress port data), +23.8 at TT, +22.1 at FF; odu_clk -9.7 ps, reg_clk +2.1 ps | make measure on final.odb of pass_z (main's RTL, routed and finished without ECO) |
| Hold buffers | under 10% of standard-cell area | 6,447 buffers, 470.0 um2, 1.78% of 26,355.4 um2: macro inputs 4.5, scan 387.0, ports 16.0, early offsets 0, other 62.5 um2 | make measure on final.odb of pass_z (main's RTL, routed and finished without ECO) |
| Static IR drop | at most 3% per rail | 1.75% on VDD (12.2 mV) and 1.67% on VSS (11.7 mV), feed points under the pad: met | sign-off ir check, whole sign-off run on pass_z (main's RTL routed and finished without ECO, from main's checkout at 4e591cd) |
| Static IR drop, the block's share (design review D6) | at most 2.0% per rail | 1.75% on VDD and 1.67% on VSS: met. Estimate on pass_r's placement: 1.92% on VSS, 1.37% on VDD | sign-off ir check, whole sign-off run on pass_z (main's RTL routed and finished without ECO, from main's checkout at 4e591cd); make ir-drop on pass_r's 5_place.odb (72d1036) |
| Layers | signal M1 to M7, power M8 and M9 | held by the flow settings and the floorplan check | CI, on its own placed database |
| Scan | 16 chains of at most 2,000 flops, one domain each, balanced within it | 16 chains, one domain each, core chains of 1,952 to 1,954 flops; all shift correctly | make scan-shift on final.v of pass_z (132 s) |
| Routing | no open or short | pass_z: no router marker or antenna violation after 9 iterations, every net routed (2,121,211 um, 2,754,773 vias); sign-off's routing check: not reported: the whole run and a run of it alone were both stopped at landing before it ended (5 of 16 tiles checked alone) | route log of pass_z; whole sign-off run on pass_z (main's RTL routed and finished without ECO, from main's checkout at 4e591cd) |
| DRC | the kit's deck clean | pass (3 of 3 items) on pass_z (166 of 828 windows drawn, 140,981 markers in 17 rules that stock blocks break too and are not judged); post_l2 fails (2 of 9, see What is open) | whole sign-off run on pass_z (main's RTL routed and finished without ECO, from main's checkout at 4e591cd); whole run on post_l2 |
| LVS, antennas | clean | LVS trace passes (7 of 7 items) on pass_z; the kit has no antenna rules (antenna check N/A) | lvs check run alone on pass_z's final database from the checkout at 4e591cd (469 s); the whole run had not reported it when stopped |

## What is closed

- The specification (doc/specification.rst), the interface specification with
  the register map (doc/interface.rst), the integration notes, the derived
  implementation budgets and the design review table (doc/).
- The reference model (model/) and the self-checking testbench (tb/). Its
  twelve runs in design.json (workload, capacity, each reset alone, resize,
  malformed and short packets, a load step, a client near empty, clients in
  phase and backpressure) pass at 24 clients in sign-off's bench check.
  Fourteen more runs stand in the extra bench, because the bench check
  takes at most twelve: fill_runs, quota_one, quota_move, reset_cfg_access,
  stage_runs, reset_config, stage_depth, ack_reset, report_catchup,
  client_rates, stage_hold, row_forward, resize_handover and credit_edge.
  Sign-off's coverage and mutants
  checks run them; the bench check does not. make bench-clients runs
  reset_config at 32 and 40 clients (201,070 and 200,914 Mb/s on 5816bd5),
  in CI.
- The full RTL of every unit at full size, with all 17 macros behind
  wrappers and the project's own simulation models of the three macro types.
  The RTL is frozen at 0f18f2f, with the changes listed under RTL freeze.
- Sign-off's function checks on main's RTL and benches (make ci-function
  on c66983e): lock, design, bench 18 of 18 items, coverage 99.49% of lines
  and 98.26% of branches with the extra bench (99.4% and 97.9% by the
  design.json runs alone), and mutants 28 of 30 over all modules and 18 of
  20 in control logic, with survivors 2 and 97 equivalent at the ports and
  29 and 98 (the reader's fetch order) argued (runs/mutant_survivors.rst).
  By the design.json runs alone the draw is 86.7% over all modules and
  85.0% in control logic, above their bars of 85% and 70%.
- In the whole sign-off run on pass_z (main's RTL routed and finished
  without ECO, from main's checkout at 4e591cd): lock, rebuilt (6 of 6 on
  the views built from it), size, structure, design, bench (18 of 18),
  coverage, mutants, equiv (the final netlist against pass_v's synthesis),
  gatesim (24 of 24, the bench on both netlists), placement, rtl (7 of 7),
  crossings (12 of 12, with the register port's synchronizer of the core
  reset listed), grid, power, drc (3 of 3), parasitics, macros (15 of 15)
  and corners pass, and antenna is N/A (the kit has no antenna rules).
  slack and electrical are open, under What is open, and exceptions,
  constrained, clocks, sdc, lvs and routing had not reported when the run
  was stopped at landing; lvs passes run alone (7 of 7).
  The ir check passes (2 of 2): 1.75% on VDD (12.2 mV) and 1.67% on VSS
  (11.7 mV), within the block's 2.0% share of design review D6, on the
  finished database itself.
- Scan shift (make scan-shift) passes on all 16 chains of pass_z's final.v
  (132 s), and the four-state reset run (make reset-x) passes on the RTL of
  2de5ce1.
- The flow from RTL to GDS (make finish), with scan replacement and
  stitching by location, timing-driven placement, the clock tree, global and
  detailed route and finishing, the views (make views) and the project's
  measurements (make measure): clock report with its table of scheduled
  sinks, hold-buffer shares, SLVT share and utilization. On pass_z,
  utilization (52.35%), hold buffers (1.78% of the standard-cell area),
  SLVT share (2.06%), every scheduled macro clock pin, odu_clk's and
  reg_clk's clock targets, and core_clk's insertion at TT and FF and skew
  at FF meet their targets.

## RTL freeze

The RTL is frozen at commit 0f18f2f at 24 clients. Its routed layout (run
pass_g) has 26,166 um2 of standard cells and 13,460 um2 of macros, which at
52% utilization and 1.6 to 1 give a die of about 79,900 um2. The locked goal
holds the die area within 1% of that. The floorplan keeps pass_i's die of
357.264 x 223.290 um (79,773 um2), inside the goal, so RTL changes after
the freeze show as utilization (doc/implementation.rst, Measured area at
RTL freeze).

An RTL change after the freeze names its reason from a report, a review or
a failing test:

- the staging-slot clock gating of 44cb02a, for the clock report of pass_g
  (runs/slot_gate_trial.rst);
- the egress output stage's load enables of 994bd61, for the clock report
  of pass_l, where the output stage's gate stood 91.3 ps before the odu_clk
  mean;
- the repairs of the cell reader, the credits, the write staging, the
  register port and the reset ``TARGET_FILL`` (merges d1a223a and earlier),
  each for a testbench run that fails on afb4f22 (runs/rtl_repairs.rst);
- the PI loop's reset tuning of 96f6c3f, for the resize run, which failed in
  sign-off's coverage build after the repairs (runs/rtl_repairs.rst,
  Resize);
- the shaper's count for the client under resize of b97eaa5, for the
  resize_handover run, in which that client was granted ahead of its bucket
  at the start of a resize on bbaec99 (runs/pass_v.rst);
- the credit check of f7c4da8, for the credit_edge run, in which a word
  sent without a credit at the edge that took its client's credit return
  was stored on 1b7bd33 and the queue manager then held QUOTA + 1 credits
  (runs/pass_zc.rst).

## What is open

Every item below stands in signoff/pending or in the run records, with the
run that measured it. pass_z is the route of main's RTL, finished without
an ECO and judged from main's checkout at 4e591cd (runs/pass_z.rst).

- Main's RTL is routed once, as pass_z (runs/pass_z.rst): pass_v's
  synthesis, placement and tree, its first global route without the repair
  on the routes (no overflow), and a detailed route with no marker. Without
  that repair the test nets were not rebuffered and the design was not
  repaired on the routes, so 1,506 pins were over the slew limit on the
  global routes. pass_z is finished without an ECO.
- Synthesis does not repeat across checkouts: main's RTL gave 151,364,
  151,956 and 152,021 cells in three checkouts, each repeating in its own
  (runs/pass_z.rst, Synthesis does not repeat across checkouts). CI and a
  clean checkout therefore place and stitch their own netlist, not pass_v's,
  and the cause is not found. CI's floorplan check failed on 519c01d on one
  scan chain that it could not trace on its own placement; the check now
  traces each scan input back to its driver at any depth, and the cause in
  CI's placement was not seen here.
- Timing after routing, no ECO applied (whole sign-off run on pass_z):
  func setup at SS -183.9 ps (814 of 57,949 endpoints, TNS -43.46 ns, cell
  reader position to record_ends), output setup at SS -26.0 ps (3 of 311,
  ing_crd_client), func hold at FF -22.6 ps (161 endpoints, bank-pair read
  data into the next bank pair's scan inputs), shift hold at FF -22.6 ps
  (162 endpoints, the same hops); shift hold from the ports, which pass_s
  missed by 54.3 ps, no longer fails. Electrical: 2,195 pins over the slew
  limit at SS (1,062 at TT, 816 at FF; worst 0.747 ns on a placement
  buffer's input and a scan input) and 2 over the capacitance limit, since
  the global route's repair was left out. make eco's flavour swaps alone on
  this route (zeco, runs/pass_z.rst, ECO) reach -40.5 ps of setup and
  -18.6 ps of hold and leave 1,556 slew pins in the flow's own timing; that
  database is not the one judged.
- Clock tree: routed on pass_z, core_clk misses insertion at SS by 37.3 ps
  (387.3 ps), skew at SS by 20.1 ps (100.1 ps) and at TT by 2.8 ps
  (82.8 ps), and the ingress port registers at SS by 2.5 ps (+27.5 ps);
  pass_s's tree had missed by 8.2 ps, 2.7 ps and 10.7 ps. The buffer tree's
  eight stages cost 251 ps of cell delay, which no cluster or buffer size
  removed, and an inverter tree was slower (run records Clock tree
  insertion at the tree stage and Clock tree inverters at the tree stage).
- The recovery counter adds the rate of each cycle, while the bucket
  credits the whole gap since the last grant at the rate of the grant, so
  where the rate falls between two grants (the end of a resize with a
  positive trim, a ramp down) the flag can rise with the bucket a little
  negative. resize_handover saw run heads up to 1.62 words ahead at a resize
  end (seed 16), inside that run's allowance (runs/pass_v.rst, Not checked).
- The testbench sees ``stage_hold`` only as lost grant cycles: the
  stage_hold run fails unless one is lost (70 of 6,000 on e4751b5), and a
  word that found no free slot would show only as wrong data in the netlist
  simulations, which have no assertions. The row_forward run reaches the
  reader's forwarding of queued link rows (8 of 1,293 fetches, counted by a
  probe outside the repository) but cannot count its forwards, so it would
  still pass if a change stopped it reaching them (runs/rtl_repairs.rst, Not
  checked).
- Mutant survivors 29 and 98 (the reader's fetch order) are argued, not
  killed (runs/mutant_survivors.rst, After the RTL repairs).
- make eco's detailed route on a routed database. On pass_s's route, after
  the swaps and 55 delay cells, the router crashed while reading the design
  (signal 11 in ``setAccessPoints``) with jemalloc, as make eco runs it. At
  8 threads without jemalloc it started and stopped on DRT-1231 at
  ``u_grant_engine.u_shaper.older_tokens[16]_reg/SE``, the untouched
  scan-enable pin on which the PI reset ECO had stopped too; the run was
  stopped there with the machine's memory full (runs/pass_v.rst, ECO timing
  and slew). No ECO database has been routed since pass_o.
- make check-views fails its model part on 6 of 9 clock-to-output arcs of
  pass_z's views (6.3 to 13.9 ps later through the models than the block's
  own timing).
- No database after make eco has been judged by drc and lvs since post_l2
  failed them on wires that the ECO's extraction had reordered
  (runs/fifth_pass.rst, Whole run on post_l2); the ECO extracts in a session
  of its own since (fd2fe63).
- The detailed router needs swap at every thread count tried (6, 8, 12),
  with a peak of 48.9 GB on pass_s and 47.1 GB on pass_z. Synthesis to
  global route took 3 h 6 min on pass_v at 4 threads (its global-route
  stage alone 1 h 58 min, of which the first route is about 50 min) and
  pass_z's route 2 h 36 min at 12, so a clean-checkout make signoff needs
  about 5 hours before finishing, views and the sign-off run (over 2 h
  20 min on pass_z without ending),
  and has not been run.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, GNU make, GNU time and Python 3, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs, is:

```sh
make ci
```

It runs sign-off's lock, design, bench, mutants and coverage checks, the flow through global
placement, sign-off's early checks on the placed database and the
floorplan and scan check. Open items stand in `signoff/pending`.

Other targets: `make synth`, `make place`, `make cts`, `make shift` (shift
hold repair of the scan ports and chains), `make groute`,
`make route`, `make eco` (timing repair on the routed database),
`make finish` (GDS), `make views` and `make check-views`, `make measure`,
`make ir-drop` (the project's own static drop estimate), `make layout-picture`,
`make unit-picture` and `make signoff`. The flow runs at 4 threads and the detailed router and
the ECO at 12 (THREADS and ROUTE_THREADS); a run repeats exactly only at the
same counts. Results
go to `build/safranbolu_ofs/`. A stage reruns when the content of its inputs
changes.

Two checks of the project's own run outside CI:

- `make scan-shift` simulates a shift through all 16 scan chains of a
  netlist in Icarus, with `dft_mode` and `dft_se` high and `scan_clk` on every
  domain. It traces each chain from `dft_si[i]` to `dft_so[i]`, prints its
  length, and checks that a pseudo-random sequence comes out one chain length
  later, inverted once for each flop, with no unknown bit. The netlist is
  `$(BUILD_DIR)/final.v` unless `NETLIST` names another, and the cell models
  are written from the kit's Liberty at run time.
- `make reset-x` runs the RTL in Icarus from an unknown state of every register
  and macro row, applies the power-up resets and then each reset alone in
  mid-traffic, and fails when a control output or valid flag is unknown
  after its domain has left reset.

`make signoff` runs both after sign-off and the measurements. `SCAN_CASE`
and `RESET_CASE` name one of the sed scripts in `tests/cases/`,
which breaks a copy of the netlist or of the RTL so that you can see the
check fail.

The figures in this README come from the commits and runs named in the table. The
run records are in runs/.
