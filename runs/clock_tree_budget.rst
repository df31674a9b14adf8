Clock tree budget at the tree stage
===================================

The core_clk tree of pass_k (5b487af) put its latest register at 410.9 ps
at SS at the tree stage, with 143.1 ps of skew over the register and macro
clock pins and a clock slew of up to 207.4 ps at TT on the staging-slot part
words. These trials built the tree to a stage-by-stage budget instead of
tuning the builder's settings. Every trial took a copy of ``5_place.odb`` of
pass_k through the tree stage alone, with the settings of the trial read
after ``flow/clock_tree.tcl``, and stopped after
``cts_timing_before_repair.txt``:

.. code-block:: sh

   BUILD_DIR=... THREADS=1 KIT_DIR=... REPAIR_TIMING=0 PYTHON_EXE=python3 \
     openroad -no_init -no_splash -exit -threads 1 cts_stop.tcl
   MEASURE_DB=.../6_cts.odb openroad -no_init -no_splash -exit -threads 2 scripts/report_clocks.tcl

``cts_stop.tcl`` is ``flow/cts.tcl`` cut after the timing before repair, with
one ``source`` line added for the trial's settings. t1 ran the steps that
ad36869 committed, and t4 to t6 those of 6d8a988. t2 and t3 ran a form of
the balancing rounds between the two commits, which also moved late gates
up. Their first form used ``insert_buffer`` after direct netlist changes and
stopped on ``[ERROR EST-0104] inconsistent parasitics state``, so the rounds
now change the netlist directly and estimate the parasitics once a round. The baseline is the tree
that the clock trunk trial built with main's tree stage on the same
placement (a2fdeb3, the tree-stage code of 838235c), measured again here. Its
figures equal those of pass_k at the tree stage, since pass_k's hold buffers
do not touch the clock. Clock slew is the worst slew at a register clock pin
at TT with placement parasitics, from a scratch query, against sign-off's
limit of 60 ps.

The latest register
-------------------

The expanded clock path of the latest register of the baseline, an ingress
port register, at SS with the late derate::

     1    2.4   31.2   39.7   43.8 ^ u_clock_reset.u_core_clock_mux.u_select/Y (AO22x2_ASAP7_75t_R)
     2   26.1   18.0   25.1   68.9 ^ clkbuf_root_core_clk/Y (BUFx16f_ASAP7_75t_SL)
     1    2.6   14.7   57.8  126.7 ^ clkbuf_regs_0_/Y (BUFx16f_ASAP7_75t_SL)
     2   16.7   19.7   22.2  148.9 ^ clkbuf_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     1   10.4   14.0   26.6  175.5 ^ clkbuf_1_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     2   14.6   18.6   28.2  203.7 ^ clkbuf_1_0_1_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     2   15.8   19.8   28.3  232.0 ^ clkbuf_2_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     2   13.9   18.3   30.2  262.2 ^ clkbuf_3_3_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     7   42.6   33.7   32.3  294.5 ^ clkbuf_4_7_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
    12   45.7   42.9   51.2  345.7 ^ clkbuf_6_31_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
    20   14.7   22.5   63.5  409.2 ^ clkbuf_leaf_243_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                22.9    1.7  410.9 ^ u_packet_buffer.u_ingress.port_data[247]_reg/CLK (SDFHx1_ASAP7_75t_L)

Three stages do no work of their own. ``clkbuf_regs_0_`` is the root that the
builder gives the register tree when it separates the clock gates from the
registers, and it drives one buffer beside it at the tree centre. The
builder also puts a buffer halfway along each 86 um segment of the first
level (``clkbuf_1_0_0``), which costs 26.6 ps, about 13 ps more than the
segment takes without it. The RVT test multiplexer takes 39.7 ps
into a 2.4 fF load, where the SLVT cell of the same size takes about 25 ps.
The last two stages carry most of the rest. The region buffer drives twelve
leaves over a long, thin column of ingress registers, and about 36 ps of the
leaf's 63.5 ps is the wire in front of it.

On the gated side the gate tree's leaves drove up to 28 clock gates
(``clkbuf_leaf_10_clk``, 93.6 ps), and each staging-slot part gate drove its
32 flops over up to 157 um with no buffer, which set the slew.

Budget
------

The budget was written from this path after trial t1 and before the trials
that change the register tree, at SS with the constraints' 5% late derate,
for the latest ungated register. It is the
budget now given in the implementation document (section Core clock tree).

.. list-table::
   :header-rows: 1

   * - Stage
     - Baseline path (ps)
     - Budget (ps)
     - Change
   * - pin and test multiplexer
     - 43.8
     - 30
     - SLVT ``AO22x2``
   * - root buffer beside the multiplexer
     - 25.1
     - 25
     -
   * - spine to the tree centre and trunk level 1
     - 57.8 + 22.2 + 26.6 + 28.2
     - 90
     - no single-fanout buffers
   * - trunk levels 2 to 4
     - 28.3 + 30.2 + 32.3
     - 90
     -
   * - branch (region buffer)
     - 51.2
     - 35
     - region buffers split in two
   * - leaf
     - 63.5 + 1.7
     - 45
     - shorter region wire
   * - ungated register
     - 410.9
     - 315
     -

A gated flop must arrive with the ungated ones. Its path is the gate tree
(root at the tree centre, two levels and a leaf of at most eight gates), the
``ICGx5`` and one ``BUFx16f`` for at most 12 flops within 40 um. That path is
shorter than the register tree, so a gate whose flops are early gets delay
buffers (``BUFx2``, about 25 ps each at SS) in front of its clock pin.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion SS / TT / FF (ps)
     - Skew SS (ps)
     - Slew worst TT (ps, pins over 60)
     - Macro offsets SS (ps)
     - Port registers worst SS (ps)
   * - base
     - main's tree stage
     - 410.9 / 336.2 / 299.4
     - 143.1
     - 207.4 (5,632)
     - -92.9 to +25.6
     - +50.0
   * - t1
     - SLVT test multiplexers, gate-tree leaves of at most 8 gates, a gate
       buffer for every 40 um stretch or 16 flops of a directly driven gate
     - 394.7 / 326.6 / 293.8
     - 120.2
     - 63.3 (5)
     - -61.6 to +22.4
     - +46.8
   * - t2, t3
     - t1, the three single-fanout buffers removed, then each gate's flops
       moved to the ungated mean in two timings (late gates moved one stage
       up, early ones delayed), late port registers' leaves moved up, macro
       buffers ``BUFx16f`` aimed 25 ps early; t3 also splits region buffers
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - t4
     - t2 with early gates delayed only, 12 flops a gate buffer
     - 426.1 / 365.5 / 343.8
     - 119.2
     - 63.3 (5)
     - -61.6 to +9.4
     - +77.4
   * - t6
     - t4 with region buffers of 10 or more leaves split in two and no port
       register leaf moved
     - 391.6 / 325.4 / 292.7
     - 87.0
     - 63.3 (5)
     - -58.7 to -12.1
     - +55.0

The tree-stage log gives the timing before repair (setup at SS, hold at FF,
core_clk):

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup WNS, TNS
     - Hold WNS, TNS
     - Last mean arrival at SS that the stage printed (all sinks)
   * - base
     - -47.2 ps, -0.92 ns
     - -87.0 ps, -56.1 ns
     - 358.6 ps
   * - t1
     - -47.2 ps, -0.92 ns
     - -81.5 ps, -55.0 ns
     - 345.8 ps
   * - t2
     - -255.8 ps, -15.3 ns
     - -329.9 ps, -1,483 ns
     - 352.1 ps
   * - t3
     - -301.9 ps, -22.7 ns
     - -390.9 ps, -2,648 ns
     - 375.6 ps
   * - t4
     - -39.0 ps, -0.44 ns
     - -103.3 ps, -112.8 ns
     - 334.8 ps
   * - t6
     - -34.3 ps, -0.34 ns
     - -75.0 ps, -71.6 ns
     - 331.6 ps

Cause and fix
-------------

The SLVT multiplexer took 15 ps off every sink (24.6 ps in place of 39.7 ps).
The gate buffers, one ``BUFx16f`` for each stretch of at most 40 um or 12
flops, brought the worst clock slew at TT from 207.4 to 63.3 ps, and the
pins over 60 ps from 5,632 to 5. With gate-tree leaves of eight gates the
gated branches are shorter than the register tree, and the builder inserts
no delay buffers on either (``CTS-0036``).

Removing ``clkbuf_regs_0_`` and the two level-one repeaters took about 25 ps
off the ungated registers (ungated mean 355.2 ps in t1, 326.8 ps in t4 and
323.5 ps in t6 before balancing). The gated flops then sat on both sides of
the ungated mean (276.8 to 387.4 ps in t1). In t2 and t3 the late gates were
moved one stage up, 90 of them in one round and 214 to 257 in the next. They
landed on the few shared nets of the gate tree and on the root net, loaded
them, and made every gate later, so the runs were stopped after the tree and
not measured. The flow now only delays early gates, and moves a late gate up
only when a limit per net is set (``clock_gate_raise_limit``, 0 by default).
t5, t4 with a limit of two gates a net, moved no gate and was stopped.

Moving the leaves of late port registers one stage up failed the same way in
t4. The second round moved 38 leaves onto the level-three and level-four nets
(``clkbuf_3_3_0`` then drove 18 loads, 89.3 fF), and the latest register
arrived at 426.1 ps. That step is off by default.

Splitting the region buffers in t6 took only 3 ps off the ungated mean, but
with the gate delays and without the leaf moves it gave the lowest insertion
and skew of the trials. The macro clock pins, now driven by ``BUFx16f`` and
moved up while later than 25 ps before the mean, all land early (-58.7 to
-12.1 ps at SS), where the baseline had nine of them 5.6 to 25.6 ps late.

t6 beats the baseline on insertion, skew and slew at the tree stage, so its
settings are the flow's defaults (179deea). The latest register of t6::

     1    2.4   27.0   24.6   28.9 ^ u_clock_reset.u_core_clock_mux.u_select/Y (AO22x2_ASAP7_75t_SL)
     2   25.9   17.6   24.3   53.3 ^ clkbuf_root_core_clk/Y (BUFx16f_ASAP7_75t_SL)
     2   31.3   33.2   63.2  116.5 ^ clkbuf_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     2   14.6   20.6   43.9  160.3 ^ clkbuf_1_0_1_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     2   15.8   19.9   28.8  189.1 ^ clkbuf_2_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     5   44.6   20.5   31.6  220.7 ^ clkbuf_3_3_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     6   46.5   43.1   62.7  283.4 ^ clkbuf_4_7_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     8   39.6   39.4   52.3  335.7 ^ clkbuf_6_28_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
    20   20.4   22.3   42.6  378.3 ^ clkbuf_leaf_263_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                45.8   13.3  391.6 ^ u_packet_buffer.u_cell_writer.g_data_select[4].select_copy[29]_reg/CLK (SDFHx1_ASAP7_75t_L)

Against the budget the multiplexer, the root and the upper trunk are met.
Level four and the region buffer still take 115 ps where the budget has 90,
because the wire in front of each buffer is long, and the leaf's pin wire
adds 13.3 ps.

What is still open
------------------

- The mean register arrival is 336.5 ps at SS, not the 320 ps that the goal
  asks for, and the latest register is 41.6 ps over the insertion limit at
  SS before routing. TT and FF are within it.
- Skew is 87.0 ps at SS and 81.2 ps at TT, still over 80 ps. At FF it is
  79.4 ps.
- The ingress port registers arrive up to 55.0 ps after the mean at SS
  (t1: 46.8 ps), against 25 ps. They stand in one column along the west
  edge, and moving their leaves up loaded the nets above them. Their own
  small subtree from a higher level is the next fix to try.
- Five staging-slot part flops keep a clock slew of 62.4 to 63.3 ps at TT.
- The balancing rounds also act on odu_clk. Its skew rose from 104.4 to
  124.2 ps at SS and its insertion from 252.6 to 256.9 ps, and its output
  gate stays 90.6 ps before the mean. Restricting the rounds to core_clk
  should be tried first.
- Hold at FF before repair is worse in TNS (-71.6 ns against -56.1 ns),
  probably from the delayed gates and the early macros, which was not
  checked. Setup and
  hold after repair are worse than pass_k's +0.1 / +3.3 ps. The whole tree
  stage with the defaults of 179deea (``REPAIR_TIMING=1``, 3 threads,
  2,339 s to the end of hold repair) ends at setup -2.2 ps at SS and hold
  -38.5 ps at FF (TNS -4.34 ns, RSZ-0064) with 11,178 hold buffers. The
  cause was not read. Until it is fixed, the defaults cost hold that the ECO
  must recover. Only the settings of t1 went through the whole tree stage with repair
  (``REPAIR_TIMING=1``, 1 thread, 2,935 s, peak 3.45 GB): setup +0.1 ps at
  SS and hold -2.1 ps at FF on one endpoint (RSZ-0064), with 12,704 hold
  buffers, where pass_k reached +0.1 / +3.3 ps with 10,725 at 12 threads.
- No trial was routed. All figures use placement parasitics with the M5
  wire figure, on pass_k's placement (synthesis of 5b487af), not on the
  placement of main's synthesis.

On pass_l's placement
---------------------

The merged tree stage of f6c62f6 (these defaults plus the shift clock step)
was run on a copy of ``5_place.odb`` of pass_l (838235c, main's synthesis) at
3 threads with repair, as a check that the merged stage runs end to end. Up
to the timing before repair it did, and against pass_l's own tree stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - pass_l's tree (838235c)
     - merged stage (f6c62f6)
   * - core_clk mean arrival at SS after balancing
     - 358.3 ps (make measure)
     - 331.3 ps (stage log, round 1)
   * - core_clk setup at SS before repair
     - -73.9 ps, TNS -5.03 ns
     - -56.7 ps, TNS -3.38 ns
   * - core_clk hold at FF before repair
     - -117.6 ps, TNS -73.2 ns
     - -85.6 ps, TNS -45.0 ns
   * - odu_clk hold at FF before repair
     - -56.1 ps
     - -66.9 ps

The shift clock step put two HB4 cells on the odu multiplexer's scan input
and one HB2 on the reg multiplexer's, for gaps of 99.7 and 48.0 ps at SS.
The stage did not reach its repair: the log read after these results were
first committed shows ``repair_design`` stopping the stage with RSZ-3006,
since it tried to buffer ``scan_clk`` in front of the dont-touch delay cell
``shift_delay_reg_clk51474``. The earlier record here said that the repair
was still running; it had already failed. The same error stopped the tree
stage of pass_m (fc1b9d8), and 545ce95 makes the nets that feed the delay
cells and the scan buffers dont-touch too. The insertion, skew and hold
after repair of the merged stage on this placement are not known.
