Seventh pass (pass_n)
=====================

pass_n is main at 4bc201f, run from synthesis through global route at
4 threads, beside the detailed route of pass_m at 12. It is the first pass
in which the egress output stage loads by enable rather than behind two
clock gates (994bd61), and the first with the gate-tree split and the
odu_clk chain of the tree-skew trials (record Clock tree skew at the tree
stage, trial t1).

Synthesis gave 147,190 cells and 34,023.5 um2 of cells (pass_m: 146,466 and
33,922.9 um2). The difference is the load multiplexers of the 544 output
and skid flops.

Stages
------

.. code-block:: text

   placement:            core_clk setup ss WNS  -2.0 ps  TNS   -2.0 ps; hold ff WNS -15.0 ps TNS -4,228.6 ps
                         0 ports meet logic with no buffer; LVT 99.0%, RVT 0.5%, SLVT 0.5% of cells
   tree, before repair:  core_clk setup ss WNS -36.4 ps  TNS -511.8 ps; hold ff WNS -86.2 ps TNS -58,077.4 ps
   tree, after repair:   core_clk setup ss WNS  +0.2 ps; hold ff WNS +2.9 ps
                         odu_clk +179.0 / +10.1 ps; reg_clk +365.6 / +11.7 ps
   shift stage:          1 endpoint below 0 at SS (-72.7 ps) and 1 at FF (-38.9 ps); none after 51 hold buffers
   global route:         core_clk setup ss WNS -22.2 ps  TNS -656.0 ps; hold ff WNS -7.4 ps TNS -126.1 ps
                         odu_clk +154.6 / +7.8 ps; reg_clk +437.9 / +12.1 ps
                         no overflow on any layer, 2,510,942 um of wire, 58 minutes of routing
   after its repair:     core_clk setup ss WNS   0.0 ps  TNS    0.0 ps; hold ff WNS -96.0 ps TNS -42,997.1 ps
                         478 buffers on 294 nets over the slew limit, 149 cells resized (134 by flavour)

The global-route stage took 6,199 s. Its repair met setup but left hold at
-96.0 ps at FF over many endpoints, where the routes themselves gave
-7.4 ps and pass_m's same stage ended at -3.2 ps. Scratch probes on the
stage's database (not in the repository) narrow it down:

- No repair buffer sits in a clock network. A walk from the four clock
  ports finds only the tree's own cells (1,262 ``clkbuf``, 738 gate
  buffers, 98 gate delay cells, 304 clock gates, 25 macro buffers and the
  scan clock cells).
- With placement parasitics and the flow's clock wire figure
  (``set_wire_rc -clock -layer M5``), the same database has its worst hold
  at -2.8 ps (staging-slot scan hops and ingress port data).

So the miss comes from the global-route parasitics after the incremental
routing that follows the repair. The likely cause is that the incremental
routing rerouted clock nets whose cells the repair's detailed placement
moved, without the resistance-aware layer assignment of the first routing,
which keeps clock wire off M2 and M3. This was not confirmed, and the route
waits for it.

The cause was found in the router's own command: ``global_route`` sets every
option from the flags of the call, so the flagless ``-end_incremental``
turned the resistance-aware assignment off for the nets that it rerouted.
With the first call's options on both incremental calls (0990ad5), pass_o's
repair left hold at -17.2 ps, where its routes had put it (Eighth pass,
Hold on the global routes). pass_n was not routed.

The tree stage's repair ended with setup and hold met for the first time
(pass_m: -10.6 and -19.1 ps after the same repair, RSZ-0064), and the shift
stage needed 51 hold buffers where pass_m's needed 231.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synthesis
     - 760
     - 3.1
   * - power grid
     - 413
     - 2.6
   * - global placement
     - 2,538
     - 3.7
   * - placement
     - 1,031
     - 2.4
   * - clock tree
     - 3,574
     - 3.6
   * - shift stage
     - 619
     - -

Clocks at the tree stage
------------------------

``scripts/report_clocks.tcl`` on a copy of the tree stage's database
(placement parasitics, clock wires at the M5 figure, 1 thread):

.. code-block:: text

   report_clocks: FAIL core_clk ss insertion 411.8 ps (limit 350)
   report_clocks: FAIL core_clk ss skew among 26638 register clock pins 111.4 ps (limit 80)
   report_clocks: FAIL core_clk ss 294 port registers, worst +75.8 ps from the mean 334.5 ps (u_packet_buffer.u_ingress.port_data[182]_reg, window 25)
   report_clocks: ok   odu_clk ss insertion 157.0 ps (limit 350)
   report_clocks: ok   odu_clk ss skew among 601 register clock pins 11.5 ps (limit 80)
   report_clocks: ok   odu_clk ss 560 port registers, worst -7.5 ps from the mean 152.9 ps (u_egress_fifo.skid_data[166]_reg, window 25)

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - core_clk insertion (ps)
     - 411.8
     - 348.6
     - 318.6
   * - core_clk skew (ps)
     - 111.4
     - 105.9
     - 105.4
   * - core_clk port registers, worst from the mean (ps)
     - +75.8
     - +75.1
     - +76.6
   * - odu_clk insertion (ps)
     - 157.0
     - 121.6
     - 103.3
   * - odu_clk skew (ps)
     - 11.5
     - 9.9
     - 9.1
   * - odu_clk port registers, worst from the mean (ps)
     - -7.5
     - -6.6
     - -6.2
   * - reg_clk port registers, worst from the mean (ps)
     - -1.0
     - -1.1
     - -1.2

odu_clk meets every clock target at the tree stage. With the output stage's
gates gone its 560 port registers are ordinary balanced sinks, the tree has
no gated branch to wait for, and insertion fell from 212.9 ps (t1 on pass_m's
placement) to 157.0 ps at SS.

core_clk does not. Every macro clock pin lands early, by 11.1 to 66.4 ps at
SS, but bank pair 1's low macro is 0.6 ps late at TT. The ingress port
registers are 75.8 ps after the mean where t1 had them 42.0 ps after it on
pass_m's placement, and skew is 111.4 ps against t1's 83.5 ps. Part of the
difference is the stage's repair, which t1's figures were taken before, and
part the new placement. The paths were not read.

Early sign-off checks
---------------------

``signoff run --early`` on the global placement of pass_n (2 jobs, 22 min)
passes lock, placement, exceptions, constrained and sdc, as CI's early run
does. The function checks on the changed RTL pass too: lock, design and
bench (2 min 40 s), coverage (1,138 s) and mutants (4,763 s, 1 job).
