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

*Run pass_zc (main's RTL: the RTL repairs, the PI reset tuning, the
shaper mend and the credit check mend) routed and finished after make
eco's swaps, drawn by make layout-picture from final.odb:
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
reset configuration), the PI loop's reset tuning, the shaper's count for
the client under resize (b97eaa5) and the credit check of f7c4da8, each
with a testbench run that fails without it. pass_zc lays all of them out
once (runs/pass_zc.rst): pass_v's synthesis, placement and tree, and
pass_z's first global route without the repair on the routes, with the
credit check carried in by ECO (make eco-credit-return), then a detailed
route with no marker, make eco's swaps and finishing. Its views are in
views/. In the flow's own timing pass_zc has -56.3 ps of setup at SS and
-18.8 ps of hold at FF after the swaps, and 1,562 pins over the slew limit.
No whole sign-off run has judged pass_zc yet: its equiv check passes
against the synthesis of f7c4da8, and its slack and electrical checks are
open (--only run): func setup -56.3 ps at SS on 5 endpoints, func and shift
hold -18.8 ps at FF on 31 and 34, output setup met, 1,557 pins over the
slew limit at SS and 2 over the capacitance limit. The last whole run, on pass_z
(the layout before the credit check mend) from main's checkout at 4e591cd,
was stopped at landing before it ended (runs/pass_z.rst, Whole sign-off
run): lock, rebuilt, size, structure, design, bench, coverage, mutants,
equiv, gatesim, placement, rtl, crossings, drc, grid, power, parasitics,
corners, macros and ir (1.75% on VDD and 1.67% on VSS) passed, slack and
electrical were open, and exceptions, constrained, clocks, sdc, lvs and
routing had not reported.

pass_zc was laid out by a flow that routed without repair on the global
routes and could not route an ECO's new cells. The flow of 139fa06 changes
both (Implementation, below). Its first layout of main's RTL from synthesis
has not reached a detailed route yet, so neither change has been proven on
a routed layout. In pass_za the global
placement diverged and the first global route lost the tree's timing
(-704.4 ps of setup, -142.1 ps of hold), which the flow now stops and
avoids by placing at a density of 0.55 (runs/pass_za.rst). pass_zb places
the same RTL at that density with the flow of 139fa06. Its first global
route has no overflow, and the repair on the global routes took setup at SS
from -113.1 ps to -18.5 ps with no congested edge, leaving hold at FF at
-13.3 ps and 829 pins over the slew limit for the ECO (runs/pass_zb.rst).
Its detailed route, ECO and sign-off have not run yet, so the layout
figures below still come from pass_zc and the runs that they name.

## Implementation

Each point below names the run record or commit that holds its evidence.

- **Synthesis** elaborates on one thread, because two four-thread runs of
  the same sources gave different netlists (runs/eighth_pass.rst, Synthesis
  does not repeat). It still does not repeat across checkouts: the RTL of
  b97eaa5 gave 151,364, 151,956 and 152,021 cells in three (runs/pass_z.rst,
  Synthesis does not repeat across checkouts), and f7c4da8 gave 151,842.
  Every register that is read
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
- **Placement and port buffers.** Global placement is timing- and
  routability-driven at a density of 0.55, and the stage fails when the
  placer diverges (GPL-0324), since pass_za's diverged placement at 0.62
  overflowed its global route (runs/pass_za.rst). Every signal port gets a buffer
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
  On pass_zc (main's RTL) they are 387.6 / 310.2 / 272.9 ps, 100.1 / 82.5 /
  76.5 ps and +27.7 ps (make measure on each final.odb).
- **Shift hold.** The shift stage repairs the hold of the scan ports, the
  chain hops and the paths from the odu_clk and reg_clk inputs, whose
  registers take scan_clk through delay chains. With those inputs left out,
  pass_s missed shift hold by 54.3 ps on egr_ramp_tick once routed
  (runs/pass_v.rst, Shift hold from the east and north inputs).
- **Global route and repair.** Slew and capacitance are repaired with 20%
  and 10% margins ahead of global routing. Every global-route call,
  incremental or not, assigns layers by resistance too
  (runs/eighth_pass.rst, Hold on the global routes). After the first route,
  setup is repaired and the test nets are rebuffered on the global routes in
  an incremental route, and every net is routed again in a full global
  route when the incremental route ends with more congested edges than the
  first (7a8568a, 139fa06). On pass_v and pass_x the incremental route of the
  repaired nets ended in congestion between bank pairs 1 and 2, where the
  full route of the same placement had no overflow (runs/pass_v.rst, Global
  route). On pass_zb the repair took setup at SS from -113.1 ps to -18.5 ps
  and its incremental route had no congested edge (runs/pass_zb.rst).
  Design repair is left to the ECO, because inside the incremental route it
  reran the router for every repeater (an hour on pass_v). The
  estimates use layer figures fitted to pass_o's extraction
  (flow/layer_rc.tcl, runs/eighth_pass.rst, Setup lost after routing).
- **Detailed route.** The stage renames each net that bears a cell's name,
  which made extracted parasitics unreadable (STA-1652), and fails on any
  router marker, antenna violation or unrouted net (runs/eighth_pass.rst,
  Detailed route).
- **ECO.** make eco times the route on parasitics extracted in a session of
  its own. It swaps cells of failing setup paths at SS to SLVT, up to an
  SLVT share of 20%, and of failing hold paths at FF one flavour slower,
  never in a clock network, and then the drivers of pins over the slew limit
  to SLVT where hold allows. These swaps keep every outline and pin. It then
  repairs slew, capacitance, setup and hold with new and resized cells, puts
  a delay cell at the pin of each hold endpoint that this leaves where setup
  allows, legalizes the new cells with every other cell locked, and routes
  again the nets whose pins or cells changed and every scan-enable net
  (flow/eco_repair.tcl). Each router session started on a routed database of
  pass_m to pass_zc stopped on a scan flop's SE pin without an access point
  (DRT-1231), on nets that the ECO had not touched. A net whose pin the
  router still names is routed again, at most three times. A trial on the
  kit's gcd design found that a second detailed route in the router's own
  session routes every net again, so the ECO keeps a session of its own. It
  runs without jemalloc, with which its swaps and its router's reading of the
  design crashed (runs/pass_z.rst, ECO; runs/pass_v.rst, ECO timing and
  slew). This version of the stage has not yet run on a routed database.
- **Functional ECOs.** make eco-credit-return (scripts/eco_credit_return.tcl)
  carries the credit check mend of f7c4da8 into a database of an older RTL:
  it rebuilds each client's credit_empty D logic and removes the old logic.
  pass_zc is pass_z's global route patched this way and routed whole
  (runs/pass_zc.rst). A layout of main's RTL from synthesis needs neither it
  nor scripts/eco_pi_reset.tcl, which carried the PI loop's reset tuning
  into pass_s's global route (runs/pass_s_pi_eco.rst). Both are outside the
  build and CI, and run at 370040d as make eco-credit-return and at bbaec99
  as make eco-pi-reset.
- **Finishing and views.** Finishing renames each net that bears a cell's
  name, which made extracted parasitics unreadable (STA-1652). make views
  runs the abstract and corner sessions side by side, then the two mode
  sessions (13 min 24 s on pass_r's database against about 64 min one after
  another). The views in views/ are those of pass_zc's final database,
  which sign-off's rebuilt check compares. make check-views on them passes
  its netlist and both mode parts and fails its model part on 6 of 9 arcs:
  the clock-to-output through the models is 6.3 to 14.0 ps later than the
  block's own timing (cfg_ack 458.9 against 444.9 ps at SS), against a
  tolerance of 2%.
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
| Setup at SS, core_clk | slack at least 0 | pass_zc after make eco's swaps: -56.3 ps, 5 of 57,949 endpoints (TNS -0.130 ns), output setup met; -197.2 ps before the swaps in the flow's own timing. pass_z (no ECO): -183.9 ps, 814 endpoints, output setup -26.0 ps | sign-off slack check on pass_zc (--only slack,electrical,ir,equiv from main's checkout at 88e7f53); finishing log of pass_zc; whole sign-off run on pass_z |
| Setup at SS, odu_clk and reg_clk | slack at least 0 | +79.4 ps and +450.0 ps after extraction (flow's own timing) | finishing log of pass_zc |
| Hold at SS and FF | slack at least 0 | pass_zc after make eco's swaps: func -1.0 / -7.5 / -18.8 ps at SS / TT / FF (1 / 6 / 31 endpoints), bank-pair read data into the next bank pair's scan inputs; shift -5.2 / -7.5 / -18.8 ps (2 / 10 / 34). pass_z (no ECO): func and shift -22.6 ps at FF | sign-off slack check on pass_zc (--only run, as above); whole sign-off run on pass_z |
| Pulse width | slack at least 0 | met on pass_z | sign-off slack check, whole sign-off run on pass_z from main's checkout at 4e591cd |
| Die outline | rectangle 1.59 to 1.61 | 357.264 x 223.290 um, 1.600 | final database of pass_i, 2de5ce1 |
| Utilization | 52% | 52.35% of the 76,053.5 um2 core (pass_zc, frozen die) | make measure on final.odb of pass_zc (main's RTL: pass_z's global route with the credit check ECO, routed, make eco's swaps) |
| Cells | about 146,000 at 24 clients, at most 292,000 | 151,842 synthesized at 24 clients for main's RTL (f7c4da8; pass_v's synthesis of b97eaa5 gave 151,364, and other checkouts of one RTL differ, runs/pass_z.rst), 177,206 placed and routed in pass_zc (make measure's Vt count, fillers and taps excluded) | synthesis of f7c4da8 that judges pass_zc (runs/pass_zc.rst); make measure on final.odb of pass_zc (main's RTL: pass_z's global route with the credit check ECO, routed, make eco's swaps) |
| SLVT share | at most 25% of cells | 5.73% of 177,206 cells (after make eco's swaps) | make measure on final.odb of pass_zc (main's RTL: pass_z's global route with the credit check ECO, routed, make eco's swaps) |
| Insertion delay, core_clk and odu_clk | at most 350 ps | core_clk 387.6 ps at SS, 310.2 ps at TT, 272.9 ps at FF; odu_clk 151.5 / 118.2 / 101.4 ps (routed and extracted) | make measure on final.odb of pass_zc (main's RTL: pass_z's global route with the credit check ECO, routed, make eco's swaps) |
| Skew among balanced sinks | at most 80 ps | over register clock pins: core_clk 100.1 / 82.5 / 76.5 ps, odu_clk 17.1 / 15.0 / 14.3 ps at SS / TT / FF | make measure on final.odb of pass_zc (main's RTL: pass_z's global route with the credit check ECO, routed, make eco's swaps) |
| Port registers near the mean arrival | within 25 ps | core_clk +27.7 ps at SS (ingress port data), +23.9 at TT, +22.2 at FF; odu_clk -10.1 ps, reg_clk +2.1 ps | make measure on final.odb of pass_zc (main's RTL: pass_z's global route with the credit check ECO, routed, make eco's swaps) |
| Hold buffers | under 10% of standard-cell area | 6,447 buffers, 470.0 um2, 1.78% of 26,356.4 um2: macro inputs 4.5, scan 387.0, ports 16.0, early offsets 0, other 62.5 um2 | make measure on final.odb of pass_zc (main's RTL: pass_z's global route with the credit check ECO, routed, make eco's swaps) |
| Static IR drop | at most 3% per rail | pass_z: 1.75% on VDD (12.2 mV) and 1.67% on VSS (11.7 mV), feed points under the pad: met; pass_zc (same grid and placement) not measured yet | sign-off ir check, whole sign-off run on pass_z (the RTL before the credit check mend, routed and finished without ECO, from main's checkout at 4e591cd) |
| Static IR drop, the block's share (design review D6) | at most 2.0% per rail | pass_z: 1.75% on VDD and 1.67% on VSS: met; pass_zc not measured yet. Estimate on pass_r's placement: 1.92% on VSS, 1.37% on VDD | sign-off ir check, whole sign-off run on pass_z (the RTL before the credit check mend, routed and finished without ECO, from main's checkout at 4e591cd); make ir-drop on pass_r's 5_place.odb (72d1036) |
| Layers | signal M1 to M7, power M8 and M9 | held by the flow settings and the floorplan check | CI, on its own placed database |
| Scan | 16 chains of at most 2,000 flops, one domain each, balanced within it | 16 chains, one domain each, core chains of 1,952 to 1,954 flops; all shift correctly | make scan-shift on final.v of pass_zc (146 s) |
| Routing | no open or short | pass_zc: no router marker or antenna violation after 7 iterations, every net routed (2,125,237 um, 2,760,397 vias); sign-off's routing check: not run on pass_zc, and on pass_z the whole run and a run of it alone were both stopped at landing before it ended | route log of pass_zc; whole sign-off run on pass_z from main's checkout at 4e591cd |
| DRC | the kit's deck clean | pass (3 of 3 items) on pass_z (166 of 828 windows drawn, 140,981 markers in 17 rules that stock blocks break too and are not judged); not run on pass_zc; post_l2 fails (2 of 9, see What is open) | whole sign-off run on pass_z from main's checkout at 4e591cd; whole run on post_l2 |
| LVS, antennas | clean | LVS trace passes (7 of 7 items) on pass_z, not run on pass_zc; the kit has no antenna rules (antenna check N/A) | lvs check run alone on pass_z's final database from the checkout at 4e591cd (469 s) |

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
- Sign-off's function checks on the RTL and benches of 7e192d9, where
  reset_reg reads CM_LIMITS with all 32 bits compared at reset and after a
  write that sets every unnamed bit (make ci-function, 14 threads):
  lock, design, bench 18 of 18, coverage 99.4% of lines and 97.9% of
  branches by the design.json runs alone, mutants 86.7% over all modules
  and 85.0% in control logic by them, with survivors 2, 29, 97 and 98 as
  before. That CM_LIMITS read fails on a copy of the RTL whose read value
  sets bit 9 (reads 0x01000200 at reset, expected 0x01000000).
- Sign-off's function checks on the RTL and benches of c66983e (make
  ci-function): lock, design, bench 18 of 18 items, coverage 99.49% of lines
  and 98.26% of branches with the extra bench (99.4% and 97.9% by the
  design.json runs alone), and mutants 28 of 30 over all modules and 18 of
  20 in control logic, with survivors 2 and 97 equivalent at the ports and
  29 and 98 (the reader's fetch order) argued (runs/mutant_survivors.rst).
  By the design.json runs alone the draw is 86.7% over all modules and
  85.0% in control logic, above their bars of 85% and 70%.
- In the whole sign-off run on pass_z (the RTL before the credit check
  mend, routed and finished without ECO, from main's checkout at 4e591cd): lock, rebuilt (6 of 6 on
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
- On pass_zc, sign-off's equiv check passes (6 of 6) against the synthesis
  of f7c4da8, and on zeco patched by the same ECO its rtl check passes
  against f7c4da8's RTL (7 of 7; runs/pass_zc.rst).
- Scan shift (make scan-shift) passes on all 16 chains of pass_zc's final.v
  (146 s), and the four-state reset run (make reset-x) passes on the RTL of
  2de5ce1.
- The flow from RTL to GDS (make finish), with scan replacement and
  stitching by location, timing-driven placement, the clock tree, global and
  detailed route and finishing, the views (make views) and the project's
  measurements (make measure): clock report with its table of scheduled
  sinks, hold-buffer shares, SLVT share and utilization. On pass_zc,
  utilization (52.35%), hold buffers (1.78% of the standard-cell area),
  SLVT share (5.73%), every scheduled macro clock pin, odu_clk's and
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
run that measured it. pass_zc is the layout of main's RTL (runs/pass_zc.rst),
and pass_z, the route of the RTL before the credit check mend, is the last
layout that a whole sign-off run judged (from main's checkout at 4e591cd,
stopped before its end; runs/pass_z.rst).

- No whole sign-off run has judged pass_zc. The run takes longer than the
  time left in a session after the layout (over 2 h 27 min on pass_z
  without ending, its routing check checking one of 16 tiles at a time), so
  sign-off on pass_zc has run only its equiv check (6 of 6) and the checks
  named below.
- pass_zc is pass_v's synthesis, placement and tree with the credit check
  ECO, its first global route without the repair on the routes (no
  overflow), and a detailed route with no marker. Without that repair the
  test nets were not rebuffered and the design was not repaired on the
  routes, so 1,506 pins were over the slew limit on pass_z's global routes.
  Its synthesized netlist for sign-off is a synthesis of f7c4da8, not the
  netlist that was placed (runs/pass_zc.rst).
- Synthesis does not repeat across checkouts: b97eaa5's RTL gave 151,364,
  151,956 and 152,021 cells in three checkouts, each repeating in its own
  (runs/pass_z.rst, Synthesis does not repeat across checkouts). CI and a
  clean checkout therefore place and stitch their own netlist, not pass_v's,
  and the cause is not found. CI's floorplan check failed on 519c01d on one
  scan chain that it could not trace on its own placement; the check now
  traces each scan input back to its driver at any depth, and the cause in
  CI's placement was not seen here.
- Timing after routing and make eco's swaps (pass_zc, sign-off's slack and
  electrical checks run alone): func setup at SS -56.3 ps (5 endpoints,
  cell reader store to record_ends), func hold -18.8 ps at FF (31
  endpoints) and shift hold -18.8 ps (34), the bank-pair read data scan
  hops; 1,557 pins over the slew limit at SS (worst 0.730 ns on a placement
  buffer's input) and 2 over the capacitance limit, since the global
  route's repair was left out. Before the swaps pass_zc read
  -197.2 ps and -26.4 ps. The last sign-off slack check, on pass_z without
  an ECO, gave func setup -183.9 ps, output setup -26.0 ps (3 of 311,
  ing_crd_client) and func and shift hold -22.6 ps at FF, bank-pair read
  data into the next bank pair's scan inputs; shift hold from the ports no
  longer failed. The remaining setup and hold need resizing and delay cells,
  and so an ECO detailed route (next item).
- Clock tree: routed on pass_zc, core_clk misses insertion at SS by 37.6 ps
  (387.6 ps), skew at SS by 20.1 ps (100.1 ps) and at TT by 2.5 ps
  (82.5 ps), and the ingress port registers at SS by 2.7 ps (+27.7 ps);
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
- A detailed route of ECO cells on a routed database read in a new
  session. On pass_s's route, after the swaps and 55 delay cells, the
  router crashed while reading the design (signal 11 in
  ``setAccessPoints``) with jemalloc, and without it stopped on DRT-1231 at
  ``u_grant_engine.u_shaper.older_tokens[16]_reg/SE`` (runs/pass_v.rst, ECO
  timing and slew). The credit check ECO on zeco's route stopped the same
  way on ``u_packet_buffer.u_cell_writer.slot_client[11][2]_reg/SE``, a pin
  3 um or more from any new cell, with the stored access points dropped
  too (runs/pass_zc.rst). No ECO database has been routed since pass_o. The
  flow of the kit's own scripts repairs antennas and routes again in the
  router's own session, which no pass here has tried.
- make check-views fails its model part on 6 of 9 clock-to-output arcs of
  pass_zc's views (6.3 to 14.0 ps later through the models than the block's
  own timing, cfg_ack 458.9 against 444.9 ps at SS) and passes its netlist
  and both mode parts.
- No database after make eco has been judged by drc and lvs since post_l2
  failed them on wires that the ECO's extraction had reordered
  (runs/fifth_pass.rst, Whole run on post_l2); the ECO extracts in a session
  of its own since (fd2fe63).
- The detailed router needs swap at every thread count tried (6, 8, 12),
  with a peak of 48.9 GB on pass_s and 49.0 GB on pass_zc. Synthesis to
  global route took 3 h 6 min on pass_v at 4 threads (its global-route
  stage alone 1 h 58 min, of which the first route is about 50 min) and
  pass_zc's route 2 h 45 min at 12, so a clean-checkout make signoff needs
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
the ECO at 14 (THREADS and ROUTE_THREADS); a run repeats exactly only at the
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
