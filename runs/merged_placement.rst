Placement of the merged reader, grant and writer restructuring
==============================================================

Run ``pass_b``: commit adaebe2 (merge of the reader, grant-engine and writer
restructuring on top of df5c3fe), 24 clients, ``make place THREADS=7
REPAIR_TIMING=0`` (design repair only). Setup at SS, hold at FF with ideal
clocks, placement parasitics.

================ ============= ============= ======================
Clock            Setup WNS     Setup TNS     Hold WNS
================ ============= ============= ======================
core_clk         -832.7 ps     -879.7 ns     -15.1 ps
odu_clk          +231.3 ps     0             +15.4 ps
reg_clk          +793.7 ps     0             +15.9 ps
================ ============= ============= ======================

Against the run on df5c3fe (record: First route of the full design), core
setup went from -1,557.6 to -832.7 ps and its TNS from -6,152 to -880 ns.

- Synthesis: 144,798 cells, 33,483 um2 (Yosys). After placement: 166,176
  cells, of them 160,729 LVT (96.7%), 4,650 RVT and 797 SLVT (0.5%).
- Failing core endpoints: 2,816. By endpoint: cell writer 884, cell reader
  593, shaper 447, client fill 147, client Cm 137, mapper 84, ramp and PI
  74, client configuration copies about 200, the rest under 50 each.
- By startpoint: 1,337 start at the core reset synchronizer's output, 647 at
  the read byte counts, 478 in the cell writer, 153 at the grant client, 136
  in the cell reader.
- Worst path (-833 ps): the released core reset, through two gates, then 25
  repair buffers in series (about 650 ps) that design repair strung along
  the reset net to meet slew, then seven BUFx16 stages to the clients'
  eligibility flags. The reset net reaches about 20,000 synchronous-reset
  flops across the die.

Decision
--------

The next RTL change gives each unit its own copy of the last stage of the
core reset synchronizer, all released on the same edge, so that no single
net spans the die. It changes no reset timing. It was not made in this
session.
