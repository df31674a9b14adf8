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

*Run pass_l (route of 838235c, finishing of 1d6ec73) routed and finished,
drawn by make layout-picture from final.odb: the bank pairs and the link
memory along the north edge, the context and egress register files along the
south edge, standard cells shaded by the unit that most of each 2 um tile
belongs to, clock-tree buffers in red, the M8 and M9 straps faint, port pins
in black and the clock ports in red. Most cells have flat names after
synthesis, so their unit is traced through nets and the unit borders are
approximate. Routing wires are left out so that the floorplan stays
readable.*

**Status: not signed off.** The fifth pass (pass_l, flow of 838235c up to
the detailed route) is the latest pass with a whole sign-off run that
reached its checks (runs/fifth_pass.rst, Sign-off). The eighth pass (pass_o,
main's flow of a89955e with the global route of a67ba8f) is routed with no
marker in 1 h 53 min, and its ECO routed 91 delay cells with no marker and
ended at -23.7 ps of setup and -0.9 ps of hold, and it is finished to GDS
(runs/eighth_pass.rst); its sign-off has not run. The ninth pass (pass_p, synthesis of
85fa76c and tree to global route of fcf96fd) has reached global route with
no overflow, no slew or capacitance miss, setup -1.3 ps and hold -3.2 ps
(runs/ninth_pass.rst); its detailed route has not run. A tenth pass
(pass_q, 877d39e, with the fitted layer figures) was started at landing.
No pass of main's current flow has a sign-off run.

The changes since pass_i:

- Clock tree: each clock gate is placed at the centre of its flops, and a
  gate with up to 40 flops drives them with no subtree
  (runs/clock_gate_trials.rst). At the tree stage of pass_k, core_clk
  insertion is 410.9 / 336.2 / 299.4 ps at SS / TT / FF and skew over the
  register clock pins 143.1 ps at SS (make measure on pass_k's 6_cts.odb).
  Global route of pass_k ends with no overflow and, before its own repair,
  -29.8 ps of setup and -13.1 ps of hold (pass_i: 19 overflowing edges,
  -399.4 ps and -97.3 ps; runs/fourth_pass_tree_stage.rst). pass_l's tree
  (838235c) gave 428.0 / 352.9 / 316.0 ps and 142.4 ps (make measure on its
  6_cts.odb).
- Tree budget: SLVT test multiplexers, a gate buffer for every 12 flops or
  40 um, single-fanout buffers removed from the top of the register tree and
  two balancing rounds. On pass_k's placement at the tree stage, core_clk
  insertion fell from 410.9 to 391.6 ps at SS, skew from 143.1 to 87.0 ps and
  clock slew from 207.4 to 63.3 ps at TT, and every macro clock pin now lands
  12 to 59 ps early. With the stage's repair, hold ended at -38.5 ps where the
  old tree reached +3.3 ps, and odu_clk skew rose from 104.4 to 124.2 ps, so
  both need work in the next pass (runs/clock_tree_budget.rst).
- Skew is now measured over the clock pins of registers and macros, with
  clock gates taken as nodes of the tree (runs/clock_skew_definition.rst).
- Clock tree skew: each bottom buffer of the core_clk gate tree drives at most
  four leaves, and the ungated odu_clk registers are delayed to the gated
  ones. On pass_m's placement (1fcc0d7) at the tree stage, core_clk insertion
  falls from 416.1 to 394.4 ps at SS and skew from 103.0 to 83.5 ps, and
  odu_clk skew from 103.7 to 15.5 ps (run record Clock tree skew at the tree
  stage, trial t1). No routed pass has this tree yet. The clock report no
  longer takes an output port's check as a capture at its reference
  register, which had put that register 30 ps early and pass_m's core_clk
  skew at 123.5 ps.
- Clock tree insertion: the core_clk gate tree is built again above its
  leaves at fanout 4, gates with a subtree take their clock one stage up,
  gate buffers serve at most 12 flops within 40 um on both sides, early
  macro pins are delayed, tree buffers under 18 fF are BUFx12f, and late
  gates move one stage up in the rounds. On pass_m's placement at the tree
  stage, core_clk insertion falls from 394.4 / 327.1 / 294.6 to 388.0 /
  314.5 / 278.6 ps at SS / TT / FF, the mean from 340.5 to 331.8 ps and the
  worst clock slew from 69.8 to 47.0 ps, while skew at SS rises from 83.5 to
  101.8 ps (run record Clock tree insertion at the tree stage, trial c3). No
  routed pass has this tree yet.
- Clock tree on pass_o's placement: late gates move up only in a round that
  another round follows, a gate that the builder hangs on a gate-tree buffer
  gets a leaf buffer of its own so that the gate-tree rebuild runs, and every
  region buffer stands at the centre of its leaves. At the tree stage of
  pass_o's placement, core_clk insertion falls from 426.3 / 354.5 / 321.2 ps
  (main's stage) to 400.3 / 321.7 / 284.1 ps at SS / TT / FF, skew at SS
  from 141.2 to 96.1 ps (TT and FF within 80 ps) and the ingress port
  registers from +54.4 to +37.9 ps. An inverter tree was tried and was
  slower. The stage and the clock report now stop on a clock pin behind an
  odd count of inverters (run record Clock tree inverters at the tree stage,
  trials c3 to c7). No routed pass has this tree yet.
- The incremental global-route calls carry the first call's options
  (0990ad5). OpenROAD's ``global_route`` sets every router option from the
  flags of each call, so the flagless ``-end_incremental`` had rerouted the
  nets touched by the global-route repair without resistance-aware layers,
  which took pass_n's hold at FF from -7.4 to -96.0 ps. On pass_o the same
  repair left hold at -17.2 ps, as the routes had put it, and took setup
  from -47.9 to -3.4 ps (runs/eighth_pass.rst).
- Synthesis elaborates on one thread (85fa76c). At four, two syntheses of
  the same sources on one machine gave 146,960 and 146,851 cells; at one,
  two runs gave the same netlist of 147,074 cells (runs/eighth_pass.rst).
- The tree stage buffers the scan_clk port net ahead of the shift delay
  chains, and the global-route repair rebuffers the dft_mode and dft_se
  trees on the global routes (dc79277). On pass_o's global routes the port
  net had 564 to 619 ps of slew at SS and the staging-slot gates' SE pins
  392 to 395 ps, against 320 ps.
- The estimates use layer resistance and capacitance fitted to pass_o's
  extraction (flow/layer_rc.tcl, 877d39e). scripts/routed_wire_lengths.tcl
  writes each routed net's length by layer and scripts/fit_layer_rc.py fits
  them to a SPEF file, so that the figures can be fitted again on a later
  route. No pass has used them yet.
- The ECO's detailed route reads its own log for pins without an access
  point (DRT-1231), drops the wires of their nets and routes again, at most
  three times (a67ba8f). It has not yet run on a routed database.
- Setup is repaired on the global routes, and a scripted ECO stage
  (make eco) repairs setup and hold on the routed database before finishing.
  Hold is no longer repaired on the global routes, where pass_k's repair did
  not finish one iteration in 30 minutes. The ECO only swaps cells between
  the kit's LVT, RVT and SLVT flavours, which share outline and pins, so no
  cell moves and no net is routed again; the clock networks are never
  touched. On pass_l's route it swapped 4,048 cells to SLVT and 111 to RVT
  in 1,368 s (runs/fifth_pass.rst). A buffering ECO had the router rework the
  whole die and was dropped.
- Each stage logs its wall time and peak memory (logs/peak_memory.txt). The
  detailed router holds a whole batch of workers' results until the batch
  ends, so its memory follows the design rather than its threads: its
  resident memory at the same points of the first iteration was within
  2 GB at 6 threads (pass_m, first try) and at 8 (pass_l), and at 12 threads
  pass_m's router held 41 GB resident and 15 GB in swap. No thread count
  brings it under the 40 GB aim, so the router runs at 12 threads with swap,
  and the stages before it at 4, so that one pass can reach global route
  beside another's detailed route.
- The egress output stage's registers load by enable instead of behind two
  clock gates (994bd61). A gate that captures ``egr_ready`` is a port
  register, and its clock pin leads its own flops by the gate and its
  subtree, which had put it 91.3 to 99.1 ps before the odu_clk mean. At the
  tree stage of pass_n, odu_clk meets every clock target: insertion 157.0 /
  121.6 / 103.3 ps at SS / TT / FF, skew 11.5 ps and its 560 port registers
  within 7.5 ps of the mean (runs/seventh_pass.rst). Synthesis grew by 724
  cells and 100.6 um2. Bench, coverage and mutants pass on the changed RTL.
- Finishing renames a net that bears a cell's name, which had made the
  extracted parasitics of eleven port-register clock nets unreadable
  (STA-1652), and the tree stage names such nets apart from the start.
- The dft_mode and dft_se trees are rebuffered with a margin after placement
  and after the tree, and shift mode no longer checks hold into a scan
  flop's D pin, which SE=1 never captures (runs/shift_timing.rst).
- The power grid gives the register files their own M5 straps at 2.16 um and
  runs M8 at 6.25 um. The project's own drop estimate on pass_j's placement
  fell from 13.78% to 3.97% on VSS and from 8.36% to 2.19% on VDD
  (runs/ir_drop_grid.rst); sign-off's ir check has not run on it.
- The register-file straps are now 0.408 um wide, M9 has seven 2 um straps
  under each bump column (the kit allows no wider M9) and M8 starts with VSS
  on the south core edge. On pass_k's placement the estimate falls from 3.27%
  to 2.15% on VSS and from 2.20% to 1.58% on VDD (runs/ir_drop_grid.rst, The
  south edge). No pass has used this grid yet.
- Synthesis keeps every read register under its RTL name, and sign-off's rtl
  check passes on the synthesized netlist of 57be2b8
  (runs/rtl_registers.rst). That synthesis came after pass_k, so no pass has
  used it yet.
- Every signal port now has a buffer from placement on (buffer_ports, and
  insert_buffer for the ports under case analysis), where sign-off found 62
  ports meeting logic directly on pass_l. pass_m's placement has none left
  (reports/place_port_buffers.txt). Slew and capacitance are repaired with
  20% and 10% margins ahead of global routing, since 224 pins of pass_l went
  over the slew limit only after extraction.
- The ECO gives the hold endpoints that no swap mends a delay cell and
  routes their nets again. Its first trial placed 11 cells on post_l2 and
  routed them globally in 40 s, but the detailed router visited the whole
  die and passed 30 GB in its first iteration, so the trial was stopped and
  no delay cell has been routed yet (runs/eco_hold_cells.rst).
- The views in views/ are now those of post_l2's final database (make views,
  models with the ECO's timing). The macro derate lines of both SDC files
  are sorted, since write_sdc changed their order between two runs on the
  same route and sign-off's rebuilt check failed on the order alone. make
  check-views on them passes the netlist and both SDC parts and fails the
  model part: the clock-to-output of egr_valid and cfg_ack through the
  models is 12.8 ps later than the block's own timing at SS (6.3 ps at FF),
  against a tolerance of 2%, while ing_crd_valid agrees within 2.4 ps. Both
  outputs were driven by logic gates with no port buffer on pass_l.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Client data delivered (workload run) | at least 200,000 Mb/s | 201,270 Mb/s | sign-off bench check on the RTL of 1edec31 |
| Words granted per 1,000 core cycles (capacity run) | at least 1,000 | 1,000 | sign-off bench check on the RTL of 1edec31 |
| Line and branch coverage | at least 90% | 99.37% of lines (2,212 of 2,226), 98.14% of branches (685 of 698), no exclusion | sign-off coverage check on the RTL of 860698c |
| Setup at SS, core_clk | slack at least 0 | -8.2 ps at SS, 4 of 56,541 endpoints, after make eco (post_l2); -85.4 ps, 755 endpoints, before it (post_l); pass_i: -476.9 ps | sign-off slack check: --only slack,electrical on post_l2 (pass_l's route after make eco of 9df9f16) and the whole run on post_l (pass_l's route of 838235c, finishing of 1d6ec73, no ECO) |
| Setup at SS, odu_clk and reg_clk | slack at least 0 | +136.0 ps and +488.7 ps after extraction (flow's own timing) | finishing log of post_l, and the same in the ECO log of post_l2 |
| Hold at SS and FF | slack at least 0 | after make eco: func -8.7 ps at FF (6 endpoints, ing_empty[1]), shift -20.9 ps at FF (19), shift output hold -67.7 ps at FF (279 of 327 outputs, egr_valid); before it: func -19.7 ps at FF (87, staging-slot scan hops); pass_i: -101.5 ps func, -177.8 ps shift | sign-off slack check: --only slack,electrical on post_l2 (after make eco), the whole run on post_l (before it) |
| Pulse width | slack at least 0 | met | sign-off slack check, whole run on post_l |
| Die outline | rectangle 1.59 to 1.61 | 357.264 x 223.290 um, 1.600 | final database of pass_i, 2de5ce1 |
| Utilization | 52% | 51.83% of the 76,242.0 um2 core | make measure on final.odb of post_l |
| Cells | about 146,000 at 24 clients, at most 292,000 | 145,978 synthesized (sign-off's count, macros excluded), 177,769 routed (fillers excluded), at 24 clients | synthesized netlist and final database of pass_i |
| SLVT share | at most 25% of cells | 1.51% before the ECO, 3.78% after it | make measure on final.odb of post_l; ECO log of post_l2, 9df9f16 |
| Insertion delay, core_clk and odu_clk | at most 350 ps | core_clk 392.2 ps at SS, 317.3 ps at TT, 280.1 ps at FF; odu_clk 245.5 / 187.7 / 157.6 ps (routed and extracted). pass_i: core_clk 569.9 ps at SS | make measure on final.odb of post_l (the ECO swaps no clock cell, so post_l2 has the same tree); pass_i, 2de5ce1 |
| Skew among balanced sinks | at most 80 ps | over register and macro clock pins: core_clk 132.1 / 116.5 / 109.1 ps, odu_clk 106.0 / 82.9 / 71.1 ps at SS / TT / FF | make measure on final.odb of post_l |
| Port registers near the mean arrival | within 25 ps | core_clk +52.4 ps at SS (ingress port data), odu_clk output gate -91.3 ps at SS; reg_clk -2.2 ps. At the tree stage of pass_n (output stage loading by enable): odu_clk -7.5 ps, core_clk +75.8 ps | make measure on final.odb of post_l; report_clocks.tcl on 6_cts.odb of pass_n, 4bc201f |
| Hold buffers | under 10% of standard-cell area | 13,581 buffers, 990.1 um2, 3.80% of 26,054.9 um2: macro inputs 31.4, scan 644.6, ports 50.2, early offsets 0, other 263.9 um2 | make measure on final.odb of post_l |
| Static IR drop | at most 3% per rail | 2.89% on VSS (20.2 mV) and 2.00% on VDD (14.0 mV), grid of 60f2c87; pass_i: 12.28% and 8.32% | sign-off ir check, whole run on post_l |
| Layers | signal M1 to M7, power M8 and M9 | held by the flow settings and the floorplan check | CI, on its own placed database |
| Scan | 16 chains of at most 2,000 flops, one domain each, balanced within it | 16 chains, one domain each, core chains of 1,901 to 1,904 flops; all shift correctly | make scan-shift on final.v of post_l (159 s, models of a9d55e1) |
| Routing | no open or short | no router marker or antenna violation after eight iterations; every net routed | route log of pass_l (838235c), the routed database under post_l and post_l2 |
| DRC | the kit's deck clean | pass (3 of 3 items) on post_l; post_l2 fails (2 of 9, see What is open) | sign-off drc check, whole runs on post_l and post_l2 |
| LVS, antennas | clean | LVS trace passes (7 of 7 items) on post_l; post_l2 fails (6 of 7, see What is open); antennas not recorded in either run | sign-off lvs check, whole runs on post_l and post_l2 |

## What is closed

- The specification (doc/specification.rst), the interface specification with
  the register map (doc/interface.rst), the integration notes, the derived
  implementation budgets and the design review table (doc/).
- The reference model (model/) and the self-checking testbench (tb/) with
  twelve runs: workload, capacity, each reset alone, resize, malformed and
  short packets, a load step, a client near empty, clients in phase and
  backpressure. All pass at 24 clients (sign-off bench check, 18 of 18
  items, in the whole run of pass_g on 0f18f2f and on 78f50bc).
- The full RTL of every unit at full size, with all 17 macros behind
  wrappers and the project's own simulation models of the three macro types.
  The RTL is frozen at 0f18f2f (below).
- Coverage: 99.37% of lines and 98.14% of branches with no exclusion
  (sign-off coverage check, 860698c). CI runs it from the freeze on.
- Mutants: the whole run of pass_g passes both bars on 0f18f2f, and runs
  on 78f50bc, 75c4392 and 060b458 too. Of the seven survivors of 75c4392,
  the bench now catches the reset term of the egress output gate and the
  reset of the reader's fill update. The PI_INTERVAL decode and the tick
  synchronizer's reset value are equivalent at the ports. The writer's
  successor and slot-order picks and the reader's fetch order still survive,
  because they change only the order of staged writes and link fetches
  (runs/mutant_survivors.rst). The all-modules draw stays at its bar of 26
  of 30, and the control draw reaches 19 of 20.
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
holds the die area within 1% of that. The floorplan sizes the die from the
synthesized area, and pass_i's die of 357.264 x 223.290 um (79,773 um2)
is inside the goal (doc/implementation.rst, Measured area at RTL freeze).
An RTL change after the freeze names its reason from a report, a review or
a failing test. The
first is the staging-slot clock gating of 44cb02a, for the clock report of
pass_g (runs/slot_gate_trial.rst). The second is the egress output stage's
load enables of 994bd61, for the clock report of pass_l (make measure) and
of pass_m's tree stage, where the output stage's gate stood 91.3 and
99.1 ps before the odu_clk mean.

## What is open

Every item below stands in signoff/pending or in the run records. Sign-off
figures name their run; pass_l is the route of 838235c finished by the
scripts of 1d6ec73 (post_l), and post_l2 the same route after make eco of
9df9f16.

- Clock tree (pass_l, routed): core_clk insertion 392.2 ps at SS against
  350 ps (TT and FF within it), skew over register and macro pins 132.1 ps at
  SS, ingress port registers +52.4 ps from the mean, eight bank-pair and link
  macro pins 9.0 to 26.2 ps late where they must be early. At the tree stage
  of pass_n (t1's tree) core_clk insertion is 411.8 / 348.6 / 318.6 ps, skew
  111.4 ps and the ingress port registers +75.8 ps at SS; odu_clk meets its
  targets there. The tree-insertion trials (c3, now main's default) show
  that the buffer tree's eight stages cost 251 ps of cell delay, which no
  cluster size or buffer size removes (run record Clock tree insertion at
  the tree stage). An inverter tree did not shorten them: on pass_o's
  placement each INVx11 took within 2 ps of the buffer that it replaced,
  because of its larger input pin and slower edge (run record Clock tree
  inverters at the tree stage, trial i1).
- pass_n's global-route hold miss (-96.0 ps after its repair) came from the
  flagless incremental global-route call and is fixed (above). pass_n was
  not routed.
- Timing after routing: pass_o's extracted route gives -152.5 ps of setup
  (TNS -17.9 ns) and -22.2 ps of hold before its ECO, where its global-route
  repair ended at -3.4 ps; pass_m lost 141 ps the same way. On the worst
  path the global router itself sent a 35.8 um net round over 139.9 um
  (103.9 um on M7), and a fit of the extraction shows the platform's layer
  figures 25 and 32% light on M6 and M7 (runs/eighth_pass.rst, Setup lost
  after routing). The flow now uses the fitted figures (877d39e); no pass
  has used them yet, and the detour is not traced. pass_o's ECO swapped the
  failing setup paths from 650 to 3, routed 91 delay cells with no marker
  and ended at -23.7 ps of setup and -0.9 ps of hold, with 616 pins over
  the slew or capacitance limit at SS, two of them at its own delay cells.
- Electrical and slack at sign-off: see the pending rows, which carry the
  figures of the whole run named in them. pass_m's routed database has 589
  pins over the slew or capacitance limit at SS in the flow's own timing,
  worst the scan_clk net into the reg_clk test multiplexer (479.2 ps).
- post_l2 fails sign-off's drc (2 of 9 items) and lvs (6 of 7) in its whole
  run (runs/fifth_pass.rst, Whole run on post_l2). Its GDS lacks 26 M2 wires
  or vias of its database, and the deck also finds V1.M2.EN.2 at 56,285
  places, M3.S.6 at 6,313, M2.S.6 at 1,102, V1.S.3 at 61, M4.S.2 at 16 and
  M2.S.2 at 4. The cause is the ECO's extraction in the session that wrote
  the database. The ECO now extracts in a session of its own (fd2fe63), and
  no sign-off run has checked a GDS written since.
- pass_o's final.spef names the buffers of seven ports under case analysis
  with their bus index inside the name (``port_buffer_egr_cm[9]53507``),
  and reading it back gives 88 STA-1648 and STA-1650 warnings; not fixed.
- make check-views fails its model part on two of three clock-to-output
  arcs (above).
- The detailed router needs swap at every thread count tried (6, 8, 12).
  Alone on the machine at 12 threads, pass_o's route took 1 h 53 min with a
  peak of 47.4 GB and up to 13.8 GB in swap (runs/eighth_pass.rst), where
  pass_m's took 4 h 16 min beside another pass. Synthesis to global route
  took pass_p 1 h 45 min at 4 threads, so a clean-checkout make signoff
  needs about 4 hours to the route before the ECO, finishing, views and the
  sign-off run, and has not been run.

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
