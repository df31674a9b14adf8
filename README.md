# SAFRANBOLU-OFS

SAFRANBOLU-OFS is a 200 Gb/s ODUflex packet shaper and GMP mapper for one
ODUC2 line of a packet-optical transport chip. It takes 256-bit packet words
from the upstream queue manager into a 256-cell buffer in eight 256 x 128
SRAMs, shapes each client to its ODUflex rate with a two-level scheduler and
token buckets, maps the shaped stream into 256-bit words by sigma-delta, and
hands them to the framer through a two-clock FIFO. It is a flat ASAP7 block at
1.0 GHz with 17 SRAM macros, written in SystemVerilog and implemented with the
project's own Yosys and OpenROAD scripts driven by make.

![Routed layout at 24 clients](runs/layout.png)

*M4 to M7 of the routed GDS of run pass_g (commit 0f18f2f, 24 clients): the bank
pairs and the link memory along the north edge, the context and egress register
files along the south edge. The placement picture of pass_f is runs/place.png.*

**Status: not signed off.** The whole design has been taken once through the
flow to a routed database and GDS, and one whole sign-off run has judged it in
both modes (run pass_g, 0f18f2f; sign-off verdict SIGNOFF_VERDICT). The RTL
passes its bench, coverage and mutants checks, and the final netlist is
proved equal to the synthesized one. The layout is far from closed: the
routed clock tree has 897 ps of insertion and 672 ps of skew on core_clk at
SS, setup misses by 465 ps and hold by 371 ps, detailed routing stopped after
three iterations with 12,912 markers, and the grid's M6 to M7 vias break the
deck's spacing rule. Each failing item stands in signoff/pending with its
figure. The RTL is frozen at FREEZE_COMMIT (see below).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Client data delivered (workload run) | at least 200,000 Mb/s | 201,270 Mb/s | sign-off bench check, 1edec31 |
| Words granted per 1,000 core cycles (capacity run) | at least 1,000 | 1,000 | sign-off bench check, 1edec31 |
| Line and branch coverage | at least 90% | 99.37% of lines (2,212 of 2,226), 98.14% of branches (685 of 698), no exclusion | sign-off coverage check, 860698c |
| Setup at SS, core_clk | slack at least 0 (placement within -50 ps) | -2.1 ps after placement (df9ad7d); on the placement of 439c514, -97.7 ps after the tree and -1,083 ps at global route | runs/merged_timing_placement.rst (pass_f); runs/first_full_pass.rst (pass_e) |
| Setup at SS, odu_clk | slack at least 0 | +303.9 ps after placement | runs/merged_timing_placement.rst (pass_f), df9ad7d |
| Setup at SS, reg_clk | slack at least 0 | +794.4 ps after placement | same |
| Hold at SS and FF | slack at least 0 | -15.3 ps at FF with ideal clocks (df9ad7d); -71.1 ps after the tuned tree and hold repair; -1,043 ps at global route on the untuned tree (439c514) | same; runs/clock_tree_tuning.rst; runs/first_full_pass.rst (pass_e) |
| Die outline | rectangle 1.59 to 1.61 | 357.696 x 223.560 um, 1.600 | runs/merged_timing_placement.rst (pass_f), df9ad7d |
| Utilization | 52% | 50% after placement | same |
| Cells | about 50,000 | 146,305 synthesized, 162,688 after placement, at 24 clients | same |
| SLVT share | at most 25% of cells | 0.1% after placement | same |
| Insertion delay, core_clk and odu_clk | at most 350 ps | core_clk 490.2 ps at SS, 410.0 ps at TT, 370.2 ps at FF; odu_clk 266.0 ps at SS (estimated parasitics) | runs/clock_tree_tuning.rst, f7534cb on the placement of 439c514 |
| Skew among balanced sinks | at most 80 ps | 261.2 ps at SS counting clock-gate pins, 147 ps among registers only | same |
| Hold buffers | under 10% of standard-cell area | 12,857 buffers, 937 um2, 3.67% | same |
| Static IR drop | at most 3% per rail | not measured | |
| Layers | signal M1 to M7, power M8 and M9 | held by the flow settings and the floorplan check | CI |
| Scan | 16 chains of at most 1,000 flops, one domain each | 16 chains, one domain each, core chains of 1,895 to 1,896 flops; all shift correctly | make scan-shift on the placed netlist of df9ad7d (pass_f) |
| DRC, LVS, antennas, routing | clean | global route: 53 overflowing edges, no antenna violation; detailed route stopped after its first iteration with 76,717 violations | runs/first_full_pass.rst (pass_e), 439c514 |

## What is closed

- The specification (doc/specification.rst), the interface specification with
  the register map (doc/interface.rst), the integration notes, the derived
  implementation budgets and the design review table (doc/).
- The reference model (model/) and the self-checking testbench (tb/) with
  twelve runs: workload, capacity, each reset alone, resize, malformed and
  short packets, a load step, a client near empty, clients in phase and
  backpressure. All twelve pass at 24 clients on commit 1edec31 (sign-off bench
  check, 18 of 18 items). The near_empty run at seed 1 found a staging
  overflow in the cell writer, fixed in 1edec31 (review row D10).
- The full RTL of every unit at full size, with all 17 macros behind wrappers
  and the project's own simulation models of the three macro types.
- Mutants: the bench catches 26 of 30 over all modules (86.7%, bar 85%) and
  17 of 20 in control logic (85%, bar 70%) on commits fc8b967 and 1edec31. CI runs the
  check on every landing. Of the four survivors, the PI_INTERVAL decode only
  changes a written 0, which samples every cycle just as 1 does. Two change
  only the order of writes inside one pair or of link fetches by one place.
  The last lets a staged word be written before its predecessor when the
  predecessor sits in slot 11, which the east port shows only if the
  client's read reaches the predecessor in those few cycles.
- Scan shift (make scan-shift) passes on all 16 chains of the netlist
  written from the placed database of df9ad7d (run pass_f, 72 s), and the
  four-state reset run (make reset-x) passes on the RTL of df9ad7d.
- Constraints for the func and shift modes, and the flow through placement
  with scan replacement and stitching by location, timing-driven global
  placement and setup repair. The clock tree and global route have run on
  the placement of 439c514 (pass_e); finishing and views have not run on
  this RTL.

## What is open

- Core setup after placement is -2.1 ps on df9ad7d, with four failing
  endpoints in the writer's data-select copies and the reader's record
  (runs/merged_timing_placement.rst). It still has to hold through the
  clock tree and routing, which have not run on this RTL.
- Clock tree: core_clk insertion 490 ps at SS against 350 ps and skew 261 ps
  against 80 ps. The writer's 22 staging-slot branches, each one gate for
  256 flops spread along a bank row, set the insertion, and the tree builder
  pads every other branch to them. Port registers sit up to 62 ps from the
  mean arrival against 25 ps (runs/clock_tree_tuning.rst). The clock
  report script crashes after its pass and fail lines, so its table of
  scheduled sinks is never written and the report counts as failed.
- Routing: at global route the gated clock nets of the staging slots are
  estimated at about four times their placement length, and hold reads
  -1,043 ps. Detailed routing ran out of the machine's 48 GB with the C
  library's allocator. With jemalloc and a swap file its first iteration
  took 68 minutes at 6 threads, peaked at 46.1 GB and left 76,717
  violations, and the run was stopped there (runs/first_full_pass.rst). So there is no
  routed database, GDS, whole sign-off run in either mode, IR drop, DRC or
  LVS yet, and the RTL freeze is not declared.
- Size: 146,305 cells at 24 clients against the planned 50,000 (df9ad7d).
  Twenty-four clients is the legal value nearest 50,000. The flop count also
  makes the core scan chains 1,895 to 1,896 flops long against 1,000, as
  traced on the placed netlist of df9ad7d (signoff/pending).

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, GNU make and
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs, is:

```sh
make ci
```

It runs sign-off's lock, design, bench, mutants and coverage checks, the flow through global
placement, sign-off's early checks on the placed database and the
floorplan and scan check. Open items stand in `signoff/pending`.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make finish` (GDS), `make views`, `make measure` and `make signoff`. Results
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
