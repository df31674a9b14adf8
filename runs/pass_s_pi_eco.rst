Pass u: pass_s routed, with the PI reset tuning by metal ECO
==============================================================

pass_t, the placement of main's RTL (07596fb), lost its global route, so the
layout of the repaired RTL comes from pass_s instead. pass_s carries every
repair of runs/rtl_repairs.rst but the PI loop's reset tuning (d1a223a). It
was routed, and the tuning was then carried into its routed database by a
metal ECO (``make eco-pi-reset``, scripts/eco_pi_reset.tcl). The patched
database is pass_u. Flow, constraints and memories are the same at d1a223a
and on main.

pass_t's global route
---------------------

pass_t's tree stage ended at +0.2 ps of setup and -1.2 ps of hold, as
pass_s's did, but its first global route read::

  groute: core_clk setup ss  WNS   -378.8 ps  TNS  -215210.6 ps  endpoints 56629
  groute: core_clk hold  ff  WNS   -108.2 ps  TNS   -46966.0 ps  endpoints 56589

where pass_s read -71.0 and -9.3 ps. Its route had 6 overflowing edges (M4
and M6) after the fifteen congestion iterations and 2,570,558 um of wire,
against none and 2,459,596 um on pass_s. The stage was stopped in its
repair, and the route was repeated in a session of its own that wrote the
database and the worst paths:

- The worst setup path runs from the cell reader's ``store`` to its
  ``record_position`` through nets near y = 50 um. Two of them, each between
  cells on the same row (29 um and 49 um apart), were routed down to
  y = 7 um and back, carrying 21.2 fF and 38.5 fF of wire on an AO21x1 and a
  NOR2x1 (273 and 468 ps of slew).
- The worst hold path is captured through the gated-clock trunk. The net
  ``clock_gate_tree_0`` has 76.0 fF of wire on pass_t against 50.9 fF on
  pass_s, and the trunk buffer behind it and a gate's buffer take 92.9 and
  93.5 ps at FF, so the staging-slot flops are clocked about 150 ps after
  the bank-pair flops that launch into them.

Cell area per 10 um tile is alike on both placements (50 to 60 um2 in the
logic south of the banks), so the cause is where the router found no
horizontal room, which was not traced further. pass_t is not routed.

pass_s's detailed route
-----------------------

pass_s's global route of the last session (no overflow, setup -25.1 ps,
hold -10.5 ps after repair) was routed at 12 threads beside pass_t's
probes, the new bench runs and sign-off's function checks. The router took
6,785 s (1 h 53 min) with a peak of 48.9 GB and ended with no marker after
nine iterations::

  route: 0 DRC markers, 0 antenna violations, all nets routed: 1

======================== ========================================================
Figure                   pass_s
======================== ========================================================
violations by iteration  77,158 / 17,174 / 15,589 / 437 / 14 / 4 / 4 / 1 / 0
wire length              2,039,987 um (pass_r: 2,075,984 um)
======================== ========================================================

Finishing the route as the router left it, with no ECO (a copy of
7_route.odb standing in for 7_2_eco.odb, 562 s), extracted and timed it::

  finish: core_clk setup ss  WNS    -60.9 ps  TNS    -2358.0 ps  endpoints 56629
  finish: core_clk hold  ff  WNS     -9.8 ps  TNS     -351.7 ps  endpoints 56589
  finish: odu_clk  setup ss  WNS    108.1 ps  TNS        0.0 ps  endpoints 1526
  finish: reg_clk  setup ss  WNS    457.4 ps  TNS        0.0 ps  endpoints 228

with 314 pins over the slew limit (worst place46289/A, 395.8 ps against
320 ps). Routing cost 35.8 ps of setup against the global route's -25.1 ps,
about what it cost pass_r (32.5 ps).

The PI reset tuning by ECO
--------------------------

The tuning changes the reset value of eight register bits of the register
block (``PI_INTERVAL`` bits 8 and 6, ``KP_SHIFT`` bits 2 to 0, ``KI_SHIFT``
bits 3 to 1). The registers take their reset value in their D logic, so each
changed bit gets one gate in front of its D pin: an AND2 with the block's
core reset copy ``rst_n[13]`` where the value becomes 0, an OR2 with its
inverse where it becomes 1. Nine cells (four AND2, four OR2, one inverter)
are placed on their registers and legalized with every other cell locked,
and their 18 nets are routed again::

  eco_pi_reset: 8 register bits, reset net rst_n\[13\] with 7 pins
  eco_pi_reset: u_cfg_regs.pi_interval_value\[8\]_reg resets to 0 through AND2x2_ASAP7_75t_R eco_pi_reset_0
  eco_pi_reset: u_cfg_regs.pi_interval_value\[6\]_reg resets to 1 through OR2x2_ASAP7_75t_R eco_pi_reset_1
  eco_pi_reset: 9 cells added at 16 s
  max displacement            0.8 u
  eco_pi_reset: 18 nets to route again

On pass_s's routed database the detailed router stopped in each of three
attempts with DRT-1231 on the scan-enable pin of a flop whose net the ECO
had not touched, each time another one, as the wires of the last one's net
had been dropped:

======= ============================================= ====================
Attempt Pin without access point                      Ended
======= ============================================= ====================
0       ``u_shaper.older_tokens[16]_reg/SE``          566 s
1       ``u_cell_reader.queue_cell[2][3]_reg/SE``,    1,376 s
        ``u_gmp_mapper.client_cm[206]_reg/SE``
2       ``u_ingress.port_data[24]_reg/SE``            stopped at 90% of its
                                                      first iteration
======= ============================================= ====================

Each attempt ran the router's pin access over the whole die and its first
iteration over every region, at up to 46 GB. The script now takes the
global-route database instead and writes it with the new cells' global
routes, so that the route stage routes the whole design as it routes any
pass. pass_u's global-route database was written so from pass_s's (every
signal net has its guides), and is not routed yet.

Which netlist judges pass_u
---------------------------

The synthesized netlist of pass_u is pass_t's, the synthesis of main's RTL,
since pass_s's has the old reset values. Sign-off's equiv check then proves
the patched final netlist against it, and its rtl check against main's RTL.

Measurements on pass_s
----------------------

make measure on pass_s's final.odb (routed and extracted clocks)::

  report_clocks: FAIL core_clk ss insertion 358.2 ps (limit 350)
  report_clocks: FAIL core_clk ss skew among 27348 register clock pins 82.7 ps (limit 80)
  report_clocks: FAIL core_clk ss 294 port registers, worst +35.7 ps from the mean 303.0 ps
  report_clocks: ok   odu_clk ss insertion 149.0 ps (limit 350)
  report_clocks: ok   odu_clk ss skew among 601 register clock pins 11.1 ps (limit 80)
  report_hold_buffers: total 6521 475.38 1.80% of 26431.7 um2 of standard cells (limit 10%, 2643.2 um2)
  report_vt_share: SLVT 2.65% of 176770 cells (limit 25%)
  report_utilization: core 76053.5 um2, utilization 52.45% (target 52%, 45 to 53% allowed)

============================== ======================= =======================
Clock figure at SS             pass_r (afb4f22)        pass_s (d1a223a)
============================== ======================= =======================
core_clk insertion             393.0 ps                358.2 ps
core_clk skew                  114.9 ps                82.7 ps
ingress port registers         +65.3 ps                +35.7 ps
odu_clk insertion, skew        147.5 ps, 9.7 ps        149.0 ps, 11.1 ps
============================== ======================= =======================

Both passes have the same tree settings (c6), so the difference is their
placements, which was not traced. core_clk meets insertion and skew at TT
(285.4 ps, 64.2 ps) and FF (249.0 ps, 56.3 ps). Bank pair 2's macro clock
pins arrive 1.2 and 0.8 ps after the balanced mean at SS, where they must be
early.

make scan-shift passes on all 16 chains of pass_s's final.v in 109 s (core
chains of 1,952 to 1,954 flops, 78 and 600 on the other two clocks). make
views took 11 minutes with its sessions side by side, and make check-views
on the result passes its netlist, func and shift parts and fails its model
part on 7 of 9 arcs, which are 6.3 to 15.0 ps later through the models than
in the block's own timing (egr_valid 392.9 against 380.5 ps at SS).

Whole sign-off run on pass_s
----------------------------

``signoff run signoff/safranbolu_ofs.toml -j 12 --record`` ran from a
checkout of main at 727476c whose build folder held pass_s, so that its
function checks judge main's RTL and benches and its other checks pass_s's
netlists and layout. The views had been built from pass_s and copied into
the checkout first. It started at 10:34 UTC, and the timing audits at SS of
shift and then func ran one after the other for about 20 minutes each.

============ =============================================================
Check        Result
============ =============================================================
lock, size,  pass
structure,
design,
bench,
coverage,
mutants,
placement,
grid,
parasitics,
corners,
power, sdc,
constrained,
exceptions
rebuilt      pass, 6 of 6 (the views of pass_s)
equiv        pass, 6 of 6 (final netlist against pass_s's synthesis)
gatesim      pass, 24 of 24
macros       pass, 15 of 15
drc          pass, 3 of 3
lvs          pass, 7 of 7
antenna      N/A, the kit has no antenna rules
clocks       16 of 17: every item of its own passes, and the stale pending
             row of pass_i's clock figures fails, since nothing fails under
             it (the row is removed since)
rtl          fail, 5 of 6: 116 of 28,318 registers' next states differ
             from main's RTL (``u_cfg_regs.read_global_value`` and others),
             which is the PI reset tuning that pass_s lacks
crossings    fail, 10 of 11: the register port's reg_clk synchronizer of
             the core reset had no entry; with the entry, ``--only
             crossings`` alone on pass_s passes 12 of 12
electrical   open: 313 pins over the slew limit at SS, 89 at TT and 90 at
             FF, worst place46289/A at 0.396 ns against 0.32 ns
slack        open: func setup -60.9 ps at SS (230 endpoints, cell reader
             ``store`` to ``record_ends``), func hold -9.8 ps at FF (90),
             shift hold -54.3 ps at SS (36, ``egr_ramp_tick``)
ir           pass, 2 of 2: 1.70% on VDD (11.9 mV) and 1.72% on VSS
             (12.1 mV), within the block's 2.0% share
routing      no result: after 2 h 10 min it was checking tiles 17 and 21
             again in smaller pieces (tile 17's first pass found M2 spacing
             markers 8 by 18 nm at y = 54.99 and 97.96 um, on tile edges),
             and the run was stopped at landing
============ =============================================================

With routing unfinished the run has no verdict, and ``--record`` wrote no
row. The levels, goals and record checks had not reported either.
