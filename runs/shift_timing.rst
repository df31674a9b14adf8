Test nets and shift timing
==========================

This record covers the electrical repair of the ``dft_mode`` and ``dft_se``
trees and the hold of the ``shift`` mode. Unless it names ``pass_i``
(2de5ce1), every figure comes from a copy of a database of ``pass_j``
(commit 09df5be), read in a session of its own at 3 threads or fewer, with
parasitics estimated from placement. The sign-off view is
``constraints/func.sdc`` as written, with ``dft_mode`` and ``dft_se`` held at
0, and the corners that sign-off checks.

Test mode and scan enable nets
------------------------------

The flow reads the functional constraints with ``dft_se`` freed, and it
buffers that net. On ``5_1_gpl.odb`` the timing-driven placer had already
built a tree of 623 nets from a ``BUFx12f`` at the port, and placement repair
brought its 124 scan-enable pins over the limit at SS (worst 354 ps against
320 ps) within it. On ``5_place.odb`` no pin of the tree is over the limit.
The tree is a chain at least 30 buffers deep, each buffer driving about 40
flops and the next buffer, so one stage that routing overloads passes its
slew on to every stage below it. That would explain the 1.74 ns at the slot
gates' SE pins on the routed ``pass_i``, but no routed database was read to
confirm it. It is the reason for the margin below.

What placement left is ``dft_mode`` and the gates that it drives. The flow
holds ``dft_mode`` at 0, and ``repair_design`` passes over every net whose
driver is constant, so this net was never buffered. Its slew carried into
the reset bypass gates that it feeds, and one of them (a ``NAND2x1`` whose
output ``dft_mode`` holds constant) was skipped in the same way. Sign-off
checks their slew all the same. Of the 85 pins, 33 are on ``dft_mode`` and
the rest on the outputs of that gate and four ``OAI21x1``::

    max slew (5_place.odb, func, SS)
    Pin                                    Limit    Slew   Slack
    _212445_/A                            320.00 1161.00 -841.00 (VIOLATED)
    u_clock_reset.u_reg_clock_mux.u_select/B2  320.00 1152.59 -832.59 (VIOLATED)
    _212592_/B                            320.00  877.75 -557.75 (VIOLATED)

The new step ``repair_test_nets`` (``flow/test_nets.tcl``, moved there from the settings on main so that a change reruns the flow from placement only) repairs each net of
the ``dft_mode`` and ``dft_se`` trees and the output nets of the gates that
they feed, one net at a time with the resizer's net repair and a margin of 20%
on slew and capacitance. It skips the test clock multiplexers, whose outputs
are the clock trunks, and every register and clock gate. The placement stage
runs it after legalization and legalizes again. The tree stage runs
``repair_design`` and the same step once the tree is built, ahead of setup and
hold repair, because it swaps and moves the clock gates that the scan enable
tree was built for.

.. list-table::
   :header-rows: 1

   * - Pins over the limit (``report_check_types -max_slew -max_capacitance``)
     - SS
     - TT
     - FF
   * - ``5_place.odb`` of ``pass_j``
     - 85 slew, 0 capacitance
     - 54 slew
     - 54 slew
   * - the same with ``repair_test_nets`` (657 nets, 25 buffers)
     - 0
     - 0
     - 0

After the tree the stage's own repair finds a little more. On a copy of
``5_place.odb`` with the placement step applied, the tree stage (``flow/cts.tcl``
of ceae0c3 at 2 threads) logged::

    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 31 buffers in 17 nets.
    repair_test_nets: 673 nets, 12 buffers added

The stage ended in 45 min at a peak of 3.7 GB, with func setup at SS
-0.9 ps and hold at FF +4.2 ps on ``core_clk``. Its ``6_cts.odb`` in the
sign-off view has no pin over the slew or capacitance limit at SS, TT or FF
(``report_check_types -max_slew -max_capacitance -violators``), and no scan
enable pin among them. The scan enable tree is still a chain about 30
buffers deep.

Shift hold into D pins
----------------------

In ``shift`` the test mode and scan enable are held at 1, so every scan flop
loads SI. The kit's ``SDFHx1`` gives the next state as
``IQN = (!D * !SE) + (!D * !SI) + (SE * !SI)``, which is ``!SI`` with SE at 1,
so a D pin is never captured while shifting. The scan shift simulation
(``make scan-shift``) relies on the same fact, because it keeps only the SI,
SE and clock cones of each flop and leaves every D pin unknown, and it passes
on all 16 chains of ``final.v`` of ``pass_i``.

The Liberty gives D three hold arcs. Two carry a ``when`` condition
(``!SE * SI`` and ``!SE * !SI``) and are disabled by the case analysis on
``dft_se``. The third has no condition, so the timer keeps checking D. On a
small test netlist with SE held at 1 (``report_edges -from f2/CLK -to f2/D``)::

    CLK -> D hold
      ^ -> ^ -14.12:-14.20:-6.15:-6.24:...
    CLK -> D hold
      Disabled by constant
      Condition: !SE*!SI

Sign-off therefore timed, in shift, the crossings that end on D pins and that
the functional constraints bound with ``set_max_delay`` and no hold check. The
worst shift hold of ``pass_i`` (-177.8 ps at SS on 376 endpoints, configuration
write data into ``access_wdata``) is of this kind. ``constraints/shift.sdc``
now drops the hold check from registers to scan-flop D pins, with that reason
above it. Paths from the ports keep their hold check, because sign-off asks
that a clocked port keep one, and capture mode (``dft_se`` at 0 on
``scan_clk``) is not a signed mode. In capture these crossings are timed on
one clock and would need their hold met, which stays open.

Sign-off's early run (``signoff run signoff/safranbolu_ofs.toml --early`` on
the repaired copy of ``5_place.odb``, ``-j 1``, 1,132 s) passes ``sdc``,
``constrained`` and ``exceptions`` with the new exception, which covers
27,185 endpoints. It notes the exception as a false path inside one clock
that needs the project's proof, which is the Liberty function and the scan
shift simulation above.

Scan hops and shift ports
-------------------------

The chains are stitched inside one clock domain, so every hop from QN to SI
is timed in func on its own clock with ``dft_se`` free, through the same tree
below the test multiplexer as in shift, and the tree stage's hold repair
covers it. On ``pass_i`` the func hop misses appeared after the tree stage
(hold at FF +1.3 ps after the tree, -97.3 ps at global route and -101.5 ps
routed on 2,375 endpoints), so they follow the routed tree, and a repair in
the tree stage would not have reached them. The shift misses at FF
(-122.4 ps on 2,442 endpoints) were not classified on that run. Their count
and size suggest the same hops, which belong to the tree work and the ECO
stage.

What only shift times are the scan ports of the odu and reg chains and the
functional outputs against ``scan_clk``. Func times ``dft_si`` and ``dft_so``
against ``core_clk``, and at the odu and reg chain ends those paths are
crossings with no hold check. The functional outputs count in shift from
``scan_clk``'s mean arrival, which the core registers set (26,554 of the
27,232 scan flops of ``pass_j``). In the tree stage above, the mean arrival
at SS was 387.6 ps on ``core_clk`` and 221.4 ps on ``odu_clk``, so in shift
an odu output
launches about 166 ps before its reference, and any output whose path is
shorter than that gap less its clock to output misses hold. That matches
the shift output hold of ``pass_i`` (-67.7 ps at SS on 287 of 327 outputs).
At least 232 of those are ``egr_*`` outputs, since the timed outputs of the
other groups number 55.

The flow should delay ``scan_clk`` at the inputs of the odu and reg test
multiplexers by that gap. Those inputs are selected only in test mode, so
func does not see the delay, and in shift every domain then arrives near
``scan_clk``'s mean, where the output hold is the same check that func
already repairs against each clock's own mean. Buffers on the output paths
would fix shift instead at the cost of func setup on the east port. This is
not done yet.

A hold repair with the shift constraints needs them in the same session as
the tree. OpenROAD's multi-mode commands crashed on the placed database
(``read_sdc -mode shift`` and ``set_mode shift`` followed by ``read_sdc``,
both ``Signal 11`` in ``sta::Sdc::makeClkPinMappings`` at ``create_clock``).
Deleting the functional clocks and reading ``shift.sdc`` into the same mode
ran on the placement copy, where the functional constraints had been read
with ideal clocks. A hold repair built that way (SE held at 1 on the scan
flops only, so that the registers behind the clock gates stay timed, and the
functional outputs left out) ran end to end there with a buffer cap of
0.5%. On the built tree the same switch aborted at the first arrival search
(``ORD-2018`` in ``ArrivalVisitor::enqueueRefPinInputDelays``), because the
functional input delays keep their reference pins after ``delete_clock``.
The pass was therefore taken out of the tree stage again, and the shift
hold of the scan ports is not repaired by the flow. The misses of the shift
mode on the built tree were not classified for the same reason. A shift
repair needs either its own session on the saved database or the
functional port delays removed before the switch.

Scan clock delay at the odu and reg multiplexers
------------------------------------------------

The tree stage now delays ``scan_clk`` at the scan input (``B1``) of the odu
and reg test clock multiplexers (``flow/shift_clock.tcl``, commits 1fa1961
and fe90bbb). It runs once the trees are built and the macro clock pins are
joined, before the functional constraints are read again with the built
tree and before any repair. At that point the port delays of the session
still have no reference pins, so the step can set ``dft_mode`` to 1, define
``scan_clk`` and time it in the same session without the ``ORD-2018`` abort
described above. It measures each domain's mean ``scan_clk`` arrival over
its register clock pins (the definition of ``at_mean_arrival``), adds
``HB*xp67`` cells at the multiplexer's scan input until the domain is no
more than 10 ps before the core registers at its earliest corner, marks
the chain don't-touch and returns to func.

Unless it names ``pass_l``, every figure below comes from a copy of
``6_cts.odb`` of ``pass_k``
(5b487af) with the step applied by itself in a session at 2 threads, read
again in sessions of its own with parasitics estimated from placement
(``estimate_parasitics -placement``, clock wires as M5). The tree stage as
a whole was not rerun with the step.

Sign-off's slack check cannot judge such a database. Run on the copy with
its own output folder (``signoff run signoff/safranbolu_ofs.toml --only
slack -D build=... --out ...``), it stopped after 16 s with ``extraction
found no routed net``. The shift figures are therefore OpenSTA's, in
``constraints/shift.sdc`` with ``dft_se`` freed (its case analysis removed
and a false path from the port), as the flow does in func. With
``dft_se`` held at 1 OpenSTA passes no clock edge through the ``ICGx5``
gates, so 8,899 of the 26,533 core registers and 542 of the 602 odu
registers, the egress output registers among them, have no clock, and the
outputs that those registers drive are not timed for hold at all.

What the first measurement showed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``pass_k`` the gap in shift was not the 166 ps of the functional means,
and it depends on how placement buffered ``scan_clk`` (``pass_l`` below
differs by 90 ps). ``scan_clk`` reaches the odu multiplexer at the east
edge about 115 ps later than the core multiplexer next to the south-centre
pin (220 ps against 104 ps at SS), because it crosses the die on buffered
wire. At SS the odu registers were 32.8 ps before the core registers, and
the reg registers 2.6 ps after them. The gaps were larger at FF (51.3 ps
and 27.0 ps), and the shift output hold failed at FF, not at SS.

Sized at SS alone, one ``HB2xp67`` left the odu domain 33 ps early at FF
and 177 outputs below zero (worst -16.7 ps). Sized at the earliest corner
with LVT cells, an ``HB4xp67`` and an ``HB3xp67`` brought FF within 9 ps,
but left the odu domain 73.0 ps and the reg domain 54.3 ps late at SS,
which moves the shift input hold at SS by as much. The two buffers that
placement had put on ``scan_clk`` ahead of these multiplexers are RVT and
LVT (``BUFx12f_ASAP7_75t_R``, ``BUFx6f_ASAP7_75t_L``), and in the kit's
Liberty those slow from FF to SS by a larger factor than the SLVT tree
buffers (an FF/SS delay ratio of 0.56 and 0.57 against 0.62 for
``BUFx16f_ASAP7_75t_SL``). The step therefore swaps them to SLVT before it measures, and uses SLVT delay cells.
The gaps were then 78.1 ps at SS and 64.6 ps at FF for odu, and 35.2 ps and
37.7 ps for reg, so one chain serves both corners::

    shift_clock: 2 scan_clk buffers swapped to SLVT
    shift_clock: odu_clk registers 78.1 ps before the core registers at ss
    shift_clock: odu_clk registers 64.6 ps before the core registers at ff
    shift_clock: shift_delay_odu_clk62477 HB4xp67_ASAP7_75t_SL, odu_clk 34.9 ps early at its earliest corner
    shift_clock: shift_delay_odu_clk62478 HB4xp67_ASAP7_75t_SL, odu_clk 5.6 ps early at its earliest corner
    shift_clock: reg_clk registers 35.2 ps before the core registers at ss
    shift_clock: reg_clk registers 37.7 ps before the core registers at ff
    shift_clock: shift_delay_reg_clk62479 HB4xp67_ASAP7_75t_SL, reg_clk 7.0 ps early at its earliest corner

Results
~~~~~~~

Mean ``scan_clk`` arrival in shift (ps), over the register clock pins of
each domain:

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - SS before
     - SS after
     - FF before
     - FF after
   * - core
     - 26,533
     - 472.7
     - 473.5
     - 301.6
     - 302.0
   * - odu
     - 602
     - 439.9
     - 493.5
     - 250.3
     - 297.2
   * - reg
     - 80
     - 475.3
     - 483.7
     - 274.5
     - 295.0

Shift hold (ps), OpenSTA as above:

.. list-table::
   :header-rows: 1

   * - Check
     - SS before
     - SS after
     - FF before
     - FF after
   * - output hold, worst of 327 outputs
     - +36.4
     - +70.0
     - -33.8 (264 below 0)
     - +2.7 (none below 0)
   * - ``dft_so`` hold
     - met
     - met
     - -24.2 (1)
     - met
   * - hold into SI pins
     - -38.0 (2)
     - -84.1 (1)
     - met
     - -26.2 (1)

The worst SI miss, before and after, is ``dft_si[14]`` into the odu chain
head ``u_egress_fifo.skid_data[1]_reg``. That register sits behind the
skid-buffer gate and is clocked at 537.4 ps at SS after the step, against
the reference register's 466.7 ps, and the path from the port is 3.5 ps
long. A chain head that is clocked after the reference misses hold whatever
the tree, so this is left to the scan-port repair below. The step moved it
by 46 ps at SS, in step with its domain.

Func in the sign-off view (``constraints/func.sdc`` as written, setup at
SS and hold at FF) before and after the step:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - core_clk
     - +0.1
     - +0.1
     - +3.3
     - +3.3
   * - odu_clk
     - +118.2
     - +118.1
     - +10.1
     - +10.1
   * - reg_clk
     - +395.6
     - +395.6
     - +14.1
     - +14.1

No endpoint is below zero in either mode's setup or hold at SS or FF in
this view, before or after. The 0.1 ps on odu_clk comes from the
legalization of the three delay cells beside the east and north
multiplexers. The tree stage's own summary, read again after the step in
the same session as ``flow/cts.tcl`` does, gives the same figures as
``pass_k``'s log within 1.5 ps (reg_clk setup 423.0 against 424.5 ps),
which shows that the functional constraints read back without the abort
once ``scan_clk`` is deleted.

Scan clock delay on pass_l
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same step was applied to a copy of ``6_cts.odb`` of ``pass_l``
(838235c), built by main's flow without it. Placement buffered ``scan_clk``
differently there (a ``wire*`` buffer ahead of each multiplexer), and the
gaps were far larger, which is why the step measures them rather
than taking a constant::

    shift_clock: 3 scan_clk buffers swapped to SLVT
    shift_clock: odu_clk registers 168.4 ps before the core registers at ss
    shift_clock: odu_clk registers 122.1 ps before the core registers at ff
    shift_clock: reg_clk registers 145.4 ps before the core registers at ss
    shift_clock: reg_clk registers 98.4 ps before the core registers at ff
    shift_clock: 7 delay cells on scan_clk

Four ``HB4xp67_ASAP7_75t_SL`` went to odu_clk and three to reg_clk. Here SS
is the earliest corner, so FF ends slightly early and SS slightly late.

.. list-table::
   :header-rows: 1

   * - pass_l, OpenSTA as above
     - SS before
     - SS after
     - FF before
     - FF after
   * - odu mean arrival against core (ps)
     - -147.1
     - +31.6
     - -115.6
     - -2.1
   * - reg mean arrival against core (ps)
     - -93.6
     - +3.9
     - -80.1
     - -7.7
   * - output hold, worst of 327 outputs (ps)
     - -64.0 (261 below 0)
     - +71.8
     - -89.5 (273 below 0)
     - -4.8 (1 below 0)
   * - ``dft_so`` hold (ps)
     - -37.9
     - met
     - -65.5
     - met
   * - hold into SI pins (ps)
     - met
     - -92.9 (1)
     - met
     - -32.8 (1)

The "before" means are read without the SLVT swap, which the step makes
before it measures. The before figures match the symptom of ``pass_i``
(-67.7 ps at SS on 287 outputs). The one output left is ``egr_valid`` at FF,
4.8 ps below zero. Its register sits behind the odu output gate, which
arrives well before its domain's mean (92.1 ps at SS on ``pass_k`` in func),
so it is the odu tree's port-register fault and not the gap between the
domains. The SI miss is again ``dft_si`` into an odu chain head. The flow
view of func read back after the step equals ``pass_l``'s own tree-stage
summary for core_clk and odu_clk (setup -48.0 ps, hold +4.6 and +10.0 ps),
and reg_clk setup reads 423.2 against 427.6 ps. The func sign-off view was
not read on ``pass_l``.

Shift hold repair stage
-----------------------

The scan ports and chain hops are now repaired in shift by a stage of its
own between the tree and global route (``make shift``,
``flow/shift_hold.tcl``, ``6_1_shift.odb``). It reads the tree stage's
database in a fresh session with the shift constraints alone, so no mode is
switched. It frees ``dft_se`` as above, so that the registers behind the
clock gates are clocked, and adds a hold false path from the functional
inputs and to the functional outputs for its own session only. Those paths
are timed in func too, where a hold buffer would cost the port budgets, and
the scan clock delay already brings their registers to the reference. The
signed constraints are not changed. It then runs ``repair_timing -hold``
at SS and FF with the tree stage's 10 ps margin and a cap of 1% of the
cells.

On the copy of ``pass_k``'s tree with the scan clock delay, at 2 threads
in 441 s and 3.7 GB::

    shift_hold: before hold at ss, 2 endpoints below 0, worst -111.7 ps
    shift_hold: before hold at ff, 2 endpoints below 0, worst -57.6 ps
    [INFO RSZ-0046] Found 54 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 58 hold buffers.
    shift_hold: after hold at ss, 0 endpoints below 0, worst 0.0 ps
    shift_hold: after hold at ff, 0 endpoints below 0, worst 0.0 ps

The stage's worst figures are lower than the probe's (-111.7 against
-84.1 ps at SS), because the signed ``shift.sdc`` picks its reference
register while ``dft_se`` is still held at 1, among the ungated registers,
whose mean is later. Read again in a session of its own as above, the
result has no hold endpoint below zero in shift at SS or FF, and the output
hold is unchanged (+70.0 ps at SS, +2.7 ps at FF). On ``pass_l``'s copy
the stage found 32 endpoints within its margin, inserted 37 buffers in
530 s, and left only ``egr_valid`` at FF (-4.8 ps), which it does not
repair by design. The func sign-off view was not read after the stage on
``pass_l``. In the func sign-off view
the 58 buffers leave core_clk setup at +0.1 ps and raise its hold at FF from
+3.3 to +5.6 ps. odu_clk is unchanged, and reg_clk setup at SS falls from
+395.6 to +338.5 ps, which is still far from binding.

What was not run or not checked
-------------------------------

- No routed database was checked. The 1.74 ns slew at the staging-slot
  gates' SE pins and the 20 buffers at up to 116.6 fF of ``pass_i`` were
  seen only on its routed database, and the scan enable tree was within its
  limits at placement on ``pass_j``, so whether the 20% margin and the
  repair after the tree cover them shows only in the next routed pass. No
  repair runs after routing yet.
- Capture mode is not timed, and the crossings into D pins that shift now
  leaves out would be timed there on one clock.
- No figure of the scan clock delay or the shift hold stage is routed or
  from sign-off. Sign-off's slack check cannot run before routing, and the
  figures above are OpenSTA's with ``dft_se`` freed and placement
  parasitics. With ``dft_se`` at 1, as sign-off reads ``shift.sdc``, the
  registers behind clock gates get no edge in OpenSTA, so how sign-off
  times them in shift was not seen here.
- The tree stage and the shift stage were not run through ``make``. The
  step was applied by itself to a copy of ``6_cts.odb`` (with the functional
  constraints read back after it, as ``flow/cts.tcl`` does), and the shift
  stage ran on that copy, so the tree stage's repairs after the step and
  global route after the shift stage have not seen the new cells.
- The delay chains stand between placement's scan_clk buffers and the
  multiplexers, on nets that are don't-touch afterwards. Routing can move
  the gap by a few picoseconds, and no routed check of it exists.
- The scan clock delay makes the odu domain 20.0 ps and the reg domain
  10.2 ps late at SS, because the chain is sized at the corner where each
  domain is earliest (FF). Shift input hold at SS loses as much, and for
  the scan inputs the shift stage repairs it.
- The last edit of ``flow/shift_clock.tcl`` (292fbac, an unused variable
  and a repeated estimate removed) was not run again. The figures come from
  fe90bbb, whose logic is otherwise the same.
- The scan clock step calls ``est::estimate_parasitic_net`` and
  ``sta::worst_slack_cmd``, which OpenROAD does not document as user
  commands.
- The clock gates' enable checks stay timed in shift. With SE at 1 the gate
  is held open whatever its enable, so misses there would have the same
  standing as those into D pins, but none was classified.
- ``repair_test_nets`` calls ``rsz::repair_net_cmd``, the resizer's repair of
  one net, which OpenROAD does not document as a user command.
