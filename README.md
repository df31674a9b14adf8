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

*Run pass_r (main's flow and RTL of afb4f22) routed and finished without
its ECO, drawn by make layout-picture from final.odb: the bank pairs and the
link memory along the north edge, the context and egress register files
along the south edge, standard cells shaded by the unit that most of each
2 um tile belongs to, clock-tree buffers in red, the M8 and M9 straps faint,
port pins in black and the clock ports in red. Most cells have flat names
after synthesis, so their unit is traced through nets and the unit borders
are approximate. Routing wires are left out so that the floorplan stays
readable.*

**Status: not signed off.** The RTL repairs of runs/rtl_repairs.rst (fill
bytes inside packets, QUOTA 1, quota moves, register accesses across a core
reset, staging holds and the 40-client reset configuration) and the PI
loop's reset tuning are on main, each with a testbench run that fails
without it. Their layout has reached global route and is not routed:
pass_s carries every repair but the PI tuning (d1a223a) and ends its global
route at -25.1 ps of setup and -10.5 ps of hold with no overflow, and pass_t
(07596fb, main's RTL) had passed its tree and shift stages at landing. pass_r, main's flow of afb4f22 with the
RTL before the repairs, was routed with the fitted layer figures and
finished without its ECO so that sign-off could judge its DRC, LVS and IR
drop: drc (3 of 3 items), lvs (7 of 7) and routing (6 of 6) pass when run
alone on it. Its ir check could not read the parasitics of seven
bracket-named port buffers, which the flow has since renamed, and on a copy
of its final database with them renamed the drop is 1.83% on VDD and 1.76%
on VSS, within the block's 2.0% share (runs/pass_r_s_t.rst). The last whole sign-off run is still pass_l's
(runs/fifth_pass.rst, Sign-off), and no pass of main's current flow and RTL
has a sign-off run.

## Implementation

Each point below names the run record or commit that holds its evidence.

- **Synthesis** elaborates on one thread, because two four-thread runs of
  the same sources gave different netlists (runs/eighth_pass.rst, Synthesis
  does not repeat). Every register that is read keeps its RTL name for
  sign-off's rtl check (run record Register names and merges in synthesis).
- **Floorplan and power grid.** The die keeps the RTL freeze's outline of
  357.264 x 223.290 um (`frozen_die_size`), so later RTL repairs show as
  utilization, which the floorplan check accepts from 45 to 53%. The
  register files have their own 0.408 um M5 straps at 2.16 um, M8 alternates
  VDD and VSS every 3.125 um from a VSS strap on the south core edge, and
  seven 2 um M9 straps lie under each bump column (run record Static IR drop
  under the register files). The bump feed points lie on every M9 strap
  under a bump's pad, and with them make ir-drop on pass_r's placement
  (afb4f22) gives 1.92% on VSS and 1.37% on VDD (72d1036). Sign-off's ir
  check has not run on this grid.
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
  +49.6 ps, and odu_clk meets its targets (runs/ninth_pass.rst). No routed
  pass has this tree.
- **Global route and repair.** Slew and capacitance are repaired with 20%
  and 10% margins ahead of global routing. Every global-route call,
  incremental or not, assigns layers by resistance too
  (runs/eighth_pass.rst, Hold on the global routes). Setup is repaired on
  the global routes, and hold after the tree and in the ECO. The estimates
  use layer figures fitted to pass_o's extraction (flow/layer_rc.tcl,
  runs/eighth_pass.rst, Setup lost after routing). pass_q is the first pass
  with them and has no recorded result past synthesis.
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
  has not run on a routed database.
- **Finishing and views.** Finishing renames each net that bears a cell's
  name, which made extracted parasitics unreadable (STA-1652). The views in
  views/ are those of post_l2's final database, with the macro derate lines
  of both SDC files sorted. make check-views on them fails only its model
  part, because the clock-to-output of egr_valid and cfg_ack through the
  models is 12.8 ps later than the block's own timing at SS, against a
  tolerance of 2% (ing_crd_valid agrees within 2.4 ps).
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
| Line and branch coverage | at least 90% | 99.49% of lines (2,330 of 2,342), 98.14% of branches (737 of 751), no exclusion | sign-off coverage check on the RTL of 5816bd5 |
| Setup at SS, core_clk | slack at least 0 | -8.2 ps at SS, 4 of 56,541 endpoints, after make eco (post_l2); -85.4 ps, 755 endpoints, before it (post_l); pass_i: -476.9 ps | sign-off slack check: --only slack,electrical on post_l2 (pass_l's route after make eco of 9df9f16) and the whole run on post_l (pass_l's route of 838235c, finishing of 1d6ec73, no ECO) |
| Setup at SS, odu_clk and reg_clk | slack at least 0 | +136.0 ps and +488.7 ps after extraction (flow's own timing) | finishing log of post_l, and the same in the ECO log of post_l2 |
| Hold at SS and FF | slack at least 0 | after make eco: func -8.7 ps at FF (6 endpoints, ing_empty[1]), shift -20.9 ps at FF (19), shift output hold -67.7 ps at FF (279 of 327 outputs, egr_valid); before it: func -19.7 ps at FF (87, staging-slot scan hops); pass_i: -101.5 ps func, -177.8 ps shift | sign-off slack check: --only slack,electrical on post_l2 (after make eco), the whole run on post_l (before it) |
| Pulse width | slack at least 0 | met | sign-off slack check, whole run on post_l |
| Die outline | rectangle 1.59 to 1.61 | 357.264 x 223.290 um, 1.600 | final database of pass_i, 2de5ce1 |
| Utilization | 52% | 51.87% of the 76,430.7 um2 core (pass_r, die of its own synthesis); 50.7% at placement of pass_s on the frozen die | make measure on final.odb of pass_r (afb4f22, routed and finished without ECO); make check-floorplan on 5_place.odb of pass_s |
| Cells | about 146,000 at 24 clients, at most 292,000 | 145,978 synthesized (sign-off's count, macros excluded), 177,769 routed (fillers excluded), at 24 clients | synthesized netlist and final database of pass_i |
| SLVT share | at most 25% of cells | 2.37% of 175,595 cells (no ECO); 3.78% after the ECO of post_l2 | make measure on final.odb of pass_r (afb4f22, routed and finished without ECO); ECO log of post_l2, 9df9f16 |
| Insertion delay, core_clk and odu_clk | at most 350 ps | core_clk 393.0 ps at SS, 316.9 ps at TT, 284.1 ps at FF; odu_clk 147.5 / 114.8 / 98.5 ps (routed and extracted) | make measure on final.odb of pass_r (afb4f22, routed and finished without ECO) |
| Skew among balanced sinks | at most 80 ps | over register and macro clock pins: core_clk 114.9 / 96.8 / 93.9 ps, odu_clk 9.7 / 9.0 / 9.2 ps at SS / TT / FF | make measure on final.odb of pass_r (afb4f22, routed and finished without ECO) |
| Port registers near the mean arrival | within 25 ps | core_clk +65.3 ps at SS (ingress port data), odu_clk -6.1 ps, reg_clk +3.1 ps | make measure on final.odb of pass_r (afb4f22, routed and finished without ECO) |
| Hold buffers | under 10% of standard-cell area | 7,836 buffers, 571.2 um2, 2.18% of 26,181.4 um2: macro inputs 6.3, scan 443.9, ports 25.4, early offsets 0, other 95.6 um2 | make measure on final.odb of pass_r (afb4f22, routed and finished without ECO) |
| Static IR drop | at most 3% per rail | 1.83% on VDD (12.8 mV) and 1.76% on VSS (12.3 mV), feed points under the pad: met; post_l: 2.89% on VSS and 2.00% on VDD (grid of 60f2c87, centre-strap feed) | sign-off ir check run alone on pass_r (a copy of its final database with the bracket-named port buffers renamed, see runs/pass_r_s_t.rst); whole run on post_l |
| Static IR drop, the block's share (design review D6) | at most 2.0% per rail | 1.83% on VDD and 1.76% on VSS on pass_r: met; post_l 2.89% on VSS: missed. Estimate on pass_r's placement: 1.92% on VSS, 1.37% on VDD | sign-off ir check run alone on pass_r; whole run on post_l; make ir-drop on pass_r's 5_place.odb (72d1036) |
| Layers | signal M1 to M7, power M8 and M9 | held by the flow settings and the floorplan check | CI, on its own placed database |
| Scan | 16 chains of at most 2,000 flops, one domain each, balanced within it | 16 chains, one domain each, core chains of 1,901 to 1,904 flops; all shift correctly | make scan-shift on final.v of post_l (159 s, models of a9d55e1) |
| Routing | no open or short | no router marker or antenna violation after 19 iterations, every net routed; sign-off routing check passes (6 of 6 items, 2,075,984 um) | route log and sign-off routing check run alone on pass_r (afb4f22) |
| DRC | the kit's deck clean | pass (3 of 3 items) on pass_r, 166 of 828 windows drawn, 131,776 markers in 17 rules that stock blocks break too and are not judged; pass on post_l; post_l2 fails (2 of 9, see What is open) | sign-off drc check run alone on pass_r (2,705 s); whole runs on post_l and post_l2 |
| LVS, antennas | clean | LVS trace passes (7 of 7 items) on pass_r and on post_l; post_l2 fails (6 of 7, see What is open); the kit has no antenna rules (sign-off antenna check N/A on pass_r) | sign-off lvs and antenna checks run alone on pass_r; whole runs on post_l and post_l2 |

## What is closed

- The specification (doc/specification.rst), the interface specification with
  the register map (doc/interface.rst), the integration notes, the derived
  implementation budgets and the design review table (doc/).
- The reference model (model/) and the self-checking testbench (tb/). Its
  twelve runs in design.json (workload, capacity, each reset alone, resize,
  malformed and short packets, a load step, a client near empty, clients in
  phase and backpressure) pass at 24 clients in sign-off's bench check (18
  of 18 items on 5816bd5: 201,282 Mb/s delivered, 1,000 words granted per
  1,000 core cycles). Ten more runs stand in the extra bench, because the
  bench check takes at most twelve: fill_runs, quota_one, quota_move,
  reset_cfg_access, stage_runs, reset_config, stage_depth, ack_reset,
  report_catchup and client_rates. Sign-off's coverage and mutants checks
  run them and they pass on 5816bd5; the bench check does not run them.
  make bench-clients runs reset_config at 32 and 40 clients (201,070 and
  200,914 Mb/s on 5816bd5), in CI.
- The full RTL of every unit at full size, with all 17 macros behind
  wrappers and the project's own simulation models of the three macro types.
  The RTL is frozen at 0f18f2f, with the changes listed under RTL freeze.
- Coverage and mutants on 5816bd5 (sign-off, --only
  lock,design,bench,mutants,coverage): coverage passes (3 of 3 items, 99.49%
  of lines and 98.14% of branches with the extra bench, 99.4% and 97.9% by
  the design.json runs alone), and mutants
  pass both bars, 28 of 30 over all modules and 18 of 20 in control logic,
  with survivors 2 and 97 equivalent at the ports and 29 and 98 (the
  reader's fetch order) argued (runs/mutant_survivors.rst). By the
  design.json runs alone the draw over all modules is 83.3%, under its bar,
  because the killing runs stand in the extra bench, which a release does
  not count.
- In the whole sign-off run of pass_i (2de5ce1): the final netlist is
  proved equal to the synthesized one (equiv), the bench passes on both
  netlists from three random starts and from all ones (gatesim), the
  mutants pass both bars, and the size, structure, placement, grid,
  crossings, power, macros, corners, parasitics, sdc, constrained and
  exceptions checks pass. The deck's DRC and the LVS trace pass too.
- In the whole sign-off run on post_l (pass_l's route of 838235c, finishing
  of 1d6ec73, no ECO) lock, size, design, structure, bench, coverage, equiv,
  crossings, gatesim, mutants, rtl (7 of 7), drc (3 of 3), lvs (7 of 7),
  placement, power, grid, parasitics and corners pass, as does the ir drop
  (2.89% on VSS, 2.00% on VDD). Rebuilt, electrical and slack reported
  open. The run had no verdict, and no other check reported, so
  clocks, routing and macros have no result. The views built from post_l
  pass the rebuilt check run alone (6 of 6) (runs/fifth_pass.rst, Sign-off).
- Scan shift (make scan-shift) passes on all 16 chains of final.v of pass_l
  (models of a9d55e1), and earlier of pass_i
  (111 s), and the four-state reset run (make reset-x) passes on the RTL of
  2de5ce1.
- The flow from RTL to GDS (make finish), with scan replacement and
  stitching by location, timing-driven placement, the clock tree, global and
  detailed route and finishing, and the project's measurements (make
  measure): clock report with its table of scheduled sinks, hold-buffer
  shares, SLVT share and utilization.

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
  Resize).

## What is open

Every item below stands in signoff/pending or in the run records, with the
run that measured it. pass_l is the route of 838235c finished by the scripts
of 1d6ec73 (post_l), and post_l2 the same route after make eco of 9df9f16.

- The repaired RTL is not routed. pass_s (d1a223a) reached global route
  (runs/pass_r_s_t.rst). No whole sign-off run has judged the repaired RTL's
  netlist (gatesim, equiv, crossings, rtl), and the crossings check has not
  seen the register port's new reg_clk synchronizer of the core reset.
- The resize run's fill bound holds with about 36 bytes of margin, and seed
  7 fails it in a coverage build (``FILL 800 outside 256 to 768``). The cause
  is the shaper's handover to its resize counter at the start of a resize,
  which is not mended (runs/rtl_repairs.rst, Resize).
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
- Clock tree: core_clk insertion, skew and the ingress port registers miss
  their targets at every pass so far. At the tree stage of pass_r (tree c6)
  core_clk insertion is 402.7 ps at SS against 350 ps, skew 101.7 ps against
  80 ps and the ingress port registers +63.2 ps against 25 ps
  (report_clocks.tcl on its 6_cts.odb), and routed 393.0 ps, 114.9 ps and
  +65.3 ps (make measure on its final.odb). The buffer tree's eight stages cost 251 ps of cell
  delay, which no cluster or buffer size removed, and an inverter tree was
  slower (run records Clock tree insertion at the tree stage and Clock tree
  inverters at the tree stage). Six trials have missed, so these stand with
  their best figures.
- Timing after routing: pass_r's extracted route, with the fitted layer
  figures and before any ECO, ends at -54.3 ps of setup (TNS -3.3 ns) and
  -12.4 ps of hold at FF, with 307 pins over the slew or capacitance limit
  at SS. Routing cost it 32.5 ps of setup against its global route, where
  pass_o lost 149.1 ps (runs/pass_r_s_t.rst, Timing after routing). The
  rest is the ECO's work, which pass_r did not run.
- Electrical and slack at sign-off: see the pending rows, which carry the
  figures of the whole run named in them.
- post_l2 fails sign-off's drc (2 of 9 items) and lvs (6 of 7) in its whole
  run (runs/fifth_pass.rst, Whole run on post_l2). Its GDS lacks 26 M2 wires
  or vias of its database, and the deck also finds V1.M2.EN.2 at 56,285
  places, M3.S.6 at 6,313, M2.S.6 at 1,102, V1.S.3 at 61, M4.S.2 at 16 and
  M2.S.2 at 4. The cause is the ECO's extraction in the session that wrote
  the database, and the ECO now extracts in a session of its own (fd2fe63).
- The static drop's 2.0% share (design review D6) is met by sign-off's ir
  check on pass_r only on a copy of its final database with seven port
  buffers renamed; no whole run has measured it on an unmodified database.
- The port buffers of ports under case analysis are named without brackets
  since e2679e4, and the ECO places hold delay cells at their pins since
  583329c; no pass has finished with either.
- make check-views fails its model part on two of three clock-to-output
  arcs of post_l2's views.
- The detailed router needs swap at every thread count tried (6, 8, 12),
  with a peak of 47.4 GB and up to 13.8 GB in swap on pass_o. Synthesis to
  global route takes about 1 h 45 min at 4 threads and the route about 2 h
  on a free machine, so a clean-checkout make signoff needs about 4 hours
  before the ECO, finishing, views and the sign-off run, and has not been
  run.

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
