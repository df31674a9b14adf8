SAFRANBOLU-OFS implementation
=============================

The block is a landscape rectangle, 1.6 wide to 1 tall, with the data
flowing from the west edge to the east edge. The eight cell-bank macros and
the link memory form one row along the north edge, the logic fills the
southern half, and the context and egress macros sit in two small 2 x 2
blocks on its south edge. The sizes and margins below are derived from the
specification and the statement of work, at the planned size of about
146,000 cells and 27,000 scan flops (specification, Size). A figure is
planned unless a run is named with it, and the figures that rest on the
macros' typical-only Liberty are marked as estimates.

The worked numbers use the kit's Liberty at SS (0.63 V, 100 C) and FF, the
flow's wire figures for ASAP7 and these cell values:

.. list-table::
   :header-rows: 1

   * - Cell or macro
     - Area (um2)
     - Figure used
   * - ``SDFHx1`` (LVT)
     - 0.3645
     - clock to Q 75 ps at SS and 39 ps at FF, setup 25 ps at SS
   * - ``BUFx12f`` (LVT)
     - 0.2624
     - 31 ps a trunk stage at SS
   * - ``ICGx1`` (RVT)
     - 0.2624
     - 53 ps at SS and 24 ps at FF into a leaf buffer
   * - ``BUFx2`` (hold buffer)
     - 0.0729
     - 12 to 16 ps at FF
   * - ``TAPCELL``
     - 0.0292
     - one every 25 um of row
   * - macros, typical view only
     - LEF size
     - clock to output 218 ps, setup and hold 50 ps, all derated by 10%

Area and outline
----------------

The macro areas come from the LEF sizes and the standard-cell area from the
synthesized netlist of run pass_j (commit 09df5be) after scan replacement,
22,672 um2. The floorplan script adds 15% to it for the clock tree, timing
repair, hold buffers and taps.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Each
     - Area (um2)
   * - ``fakeram_256x128``, 16.72 x 84.0 um
     - 8
     - 1,404.5
     - 11,235.8
   * - ``fakeram7_256x32``, 8.36 x 42.0 um
     - 1
     - 351.1
     - 351.1
   * - ``fakeregfile_64x64``, 8.36 x 28.0 um
     - 8
     - 234.1
     - 1,872.6
   * - scan flops (``SDFHx1``)
     - 27,232
     - 0.3645
     - 9,926.1
   * - other synthesized cells, about 0.107 um2 on average
     - 118,746
     - 0.107
     - 12,745.9
   * - clock tree, timing repair, hold buffers and taps, 15% of the
       synthesized cells
     -
     -
     - 3,400.8
   * - total counted by utilization
     -
     -
     - 39,532.3

Utilization counts standard cells (taps, clock and repair buffers
included, fill and decap excluded) and macros over the core area. At 52% the
core needs 39,532.3 / 0.52 = 76,024 um2.

Because the locked goal is on the die, you size the die first and take the core
from it. With a core margin of 3.24 um on every side (12 rows, 60 sites),
the die height H solves (1.6 H - 6.48)(H - 6.48) = 76,024, which gives
H = 223.25 um. The core height is rounded up to whole rows and the width is
taken to the nearest site at 1.6 times the die height.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 357.264
     - 223.290
     - 79,773
   * - core, 6,496 sites by 803 rows
     - 350.784
     - 216.810
     - 76,053
   * - utilization (estimate)
     -
     -
     - 52.0%

Note that a core drawn at 1.6 to 1 with equal margins does not give a
1.6 to 1 die. A 349.2 x 218.2 um core with 3.24 um margins gives a die of
355.7 x 224.7 um (1.583), outside the goal's 1.59 to 1.61.

The first outline was sized for 50,000 cells with about 10,000 scan flops
(8,300 um2 of standard cells and a die of 268.8 x 168.0 um). That estimate
is replaced by the table above.

Measured area at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 0f18f2f. Its routed layout (run pass_g, make
measure on final.odb) has these areas at 24 clients:

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Area (um2)
   * - macros
     - 17
     - 13,459.6
   * - flops, scan flops included
     - 27,389
     - 9,968.1
   * - other logic
     - 118,877
     - 12,748.6
   * - clock, repair and hold buffers
     - 31,398
     - 3,155.6
   * - tap cells
     - 10,075
     - 293.8
   * - total counted by utilization
     - 177,756
     - 39,625.7

At 52% the core needs 39,625.7 / 0.52 = 76,203 um2. On the row and site
grid this gives a die of 357.696 x 223.560 um (1.600 to 1, 79,967 um2). The
locked goal holds the die area between 79,100 and 80,700 um2, about 1%
either side of this figure. The floorplan script sizes the die from the
synthesized area of each run, so the outline follows the netlist. Runs
pass_i (2de5ce1) and pass_j (09df5be) have the die of the table above,
79,773 um2, inside the goal, and the routed database of pass_i measured
26,283.6 um2 of standard cells and 52.26% utilization. The 15% allowance
has matched the routed area to within 1%.

Floorplan
---------

Macro placement
~~~~~~~~~~~~~~~

Every fakeram and fakeregfile pin is on the macro's left edge on M4, and
the supply pins are horizontal M4 stripes across the whole macro. The clock,
address and enable pins are at the top end of that edge (``clk`` of the
256 x 128 macro is 0.4 um from its top), and the read outputs at the bottom.
The placement rules follow from this.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Orientation
     - Placement
   * - cell banks
     - 8 x ``fakeram_256x128``, pairs P0 to P3, macros ``a`` (west) and
       ``b`` (east)
     - ``a`` MY, ``b`` R0
     - one row against the north core edge, east of the link macro. The
       two macros of a pair face each other across an 18 um channel, and
       pairs stand back to back with no gap.
   * - link memory
     - ``fakeram7_256x32``
     - MY
     - at the west end of the row against the north core edge, with an
       18 um channel between it and P0a
   * - context
     - 4 x ``fakeregfile_64x64``
     - west column MY, east column R0
     - a 2 x 2 block around an 18 um channel, flush with the south core
       edge, centred at 0.58 of the core width next to the shaper
   * - egress FIFO
     - 4 x ``fakeregfile_64x64``
     - as the context block
     - a 2 x 2 block flush with the south core edge, with 24 um between it
       and the east core edge for the odu output stage

The mirrored orientation turns the pin edge of every west macro towards
its channel, so that each channel holds the pins of two macros. Mirroring
about the vertical axis keeps the clock, address and enable pins at the
north end of each bank and link macro, next to the north core edge and
about 220 um of wire from the ``core_clk`` pin, and the read outputs at the
south end next to the logic. The link macro's pins face east because P0a
shows it a pinless back, and its channel holds its 75 signal pins and their
registers. In the 2 x 2 blocks the clock pins of the two columns face each
other across the channel, and the read data leaves through the channel's
north mouth. The floorplan script finds each macro by query and places it
from these rules, with no coordinate typed in.

With these widths the bank row runs from x = 0 to 232.1 um of the core and
from y = 132.7 um to the top. The remaining 118.7 um at the east end of the
row holds the register port and the configuration registers. The logic area
below the row is 350.8 x 132.7 um less the two 2 x 2 blocks, which leave
76.8 um between their tops and the bank row (floorplan of run pass_j).

Soft blockages 8 um deep keep logic out of each channel mouth, so that the
channel's nets can leave it. The macro halo is 1 um.

Channel widths
~~~~~~~~~~~~~~

A channel must hold its registers and give each of its nets a vertical
track out of the mouth. Vertical tracks on M3, M5 and M7 (pitches 0.036,
0.048 and 0.064 um) give 64.2 tracks per micrometre. Half of them are
counted as usable, because M3 also serves the cells and M5 carries supply
straps.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets
     - Width needed
     - Width used
     - Registers
   * - bank pair
     - 2 x 267 = 534, one mouth
     - 534 / 32.1 = 16.6 um
     - 18 um
     - 532 flops, 194 um2 in 84 um of height, 13% of the channel
   * - link
     - 75, one mouth
     - 2.3 um
     - 18 um
     - 74 flops
   * - context and egress
     - 4 x 144 = 576 live pins (write masks tied), one mouth
     - 576 / 32.1 = 17.9 um
     - 18 um
     - 568 flops, 207 um2 in 56 um of height, 21% of the channel

Pins
~~~~

Pins are placed by script on the side of their interface, on M4 on the west
and east edges and on M5 on the north and south edges. The pin placer
chooses the places within each side after global placement, and the spans
below are those of run pass_j.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Span
     - Average pitch
   * - west
     - ``ing_*``, ``core_rst_n``
     - 278
     - the whole edge, 217 um
     - 0.78 um
   * - east
     - ``egr_*``, ``odu_clk``, ``odu_rst_n``
     - 282
     - the 69 um at the south end, beside the egress block
     - 0.24 um (5 M4 tracks)
   * - north
     - ``cfg_*``, ``reg_clk``, ``reg_rst_n``
     - 85
     - 91 um east of the bank row
     - 1.07 um
   * - south
     - ``dft_*``, ``scan_clk``, ``core_clk``
     - 36
     - ``core_clk`` within 5 um of the die centre (x = 183.6 um), the rest
       along the edge near their chain ends
     -

The north edge is covered by the bank row for its first 235 um, so the
register port pins must stay east of it.

Clock trees
-----------

Core clock tree
~~~~~~~~~~~~~~~

``core_clk`` enters at the south edge below the die centre and passes the
test clock multiplexer (``ofs_clock_mux``, an ``AO22x2``) placed next to the
pin. The tree stage swaps the multiplexer and every clock gate to SLVT and
puts a ``BUFx16f`` root buffer beside the multiplexer. The root buffer drives
about 110 um of wire to the centre of the logic area, where two trees start:
an H-tree of the ungated registers and a smaller one of the clock gates.
Both are built by the tree builder, and the tree stage then changes them as
follows.

* The single-fanout buffers within three stages of the root are removed. The
  builder puts one at the root of the register tree and one halfway along
  each 86 um segment of the first level.
* Every region buffer at the bottom of the H-tree that drives ten or more
  leaf buffers is split in two along its longer side, and each half is
  placed at the centre of its leaves. A region buffer with fewer leaves is
  moved to the centre of its leaves. The builder places it at its node of
  the H-tree, and leaves in a bank-pair channel then hang on a wire of
  about 120 um.
* A gate-tree leaf serves at most eight gates. A gate that the builder
  hangs on a gate-tree buffer beside other buffers gets a leaf buffer of
  its own. Above the leaves the gate tree is built again from its centre
  buffer. Each level halves the leaves
  across their longer side into at most four groups, with a ``BUFx16f`` at
  the centre of each group, which gives two levels for the 43 leaves. The
  builder's own two levels hung up to six bottom buffers on one net over
  240 um.
* A gate with a subtree of its own takes its clock from the input of its
  gate-tree leaf, one stage ahead of the other gates, because its subtree
  adds two or three stages behind it.
* A gate that drives 12 to 40 flops directly drives them through one
  ``BUFx16f`` for every group of at most 12 flops within 40 um on either
  side, found by halving the flops across their longer side. A gate with
  more flops gets a subtree of its own.
* Tree buffers with less than 18 fF of estimated load (the leaves, the gate
  buffers and the fanout-2 levels) are swapped to ``BUFx12f``. It has the
  same input pin as ``BUFx16f`` and is faster below about 20 fF.
* In two rounds at SS, a gate whose flops arrive more than 12 ps before the
  mean of the ungated registers gets ``BUFx2`` delay cells on its clock pin
  (about 25 ps each), and a gate later than 20 ps is moved one stage up, at
  most two onto one net in a round. Gates move up only in a round that
  another round follows, because a gate moved up can land early and only a
  later round delays it. An early port register that is not a
  clock gate gets one delay cell. A macro clock buffer is moved one stage up
  while its pin is later than 25 ps before the mean, and delayed towards the
  middle of the window while its pin is more than 60 ps early.

Estimate clock wires with the M5 figure (19 ohm/um) rather than the
platform's default of 51 ohm/um, or the tree is over-buffered.

The stage can also turn tree buffers into inverters (``clock_inverter``),
but this is off. On pass_o's placement ``INVx11`` was no faster in the tree
than the buffer that it replaced, because its input pin is almost three
times larger and its edge is slower (run record Clock tree inverters at the
tree stage, trial i1). Whatever the tree holds, every path from the clock
port to a register, macro or clock-gate clock pin must pass an even number
of inverters. The stage stops on a clock pin that does not. The clock report
checks the same rule twice, by walking the network up to the port and by
the timer's capture edge at every corner, and
``tests/cases/clock_inverted_sink.tcl`` shows both checks failing on one
extra inverter.

The insertion budget for the latest ungated register at SS, with the 5%
late derate, is given below with the delays measured on pass_k's placement
before and after these changes (run record Clock tree budget at the tree
stage, the baseline and trial t6). Each stage's delay includes the wire in
front of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load
     - Budget (ps)
     - Before (ps)
     - Built (ps)
   * - pin and test multiplexer
     - ``AO22x2``, SLVT
     - root buffer beside it
     - 30
     - 43.8
     - 28.9
   * - root
     - ``BUFx16f``
     - 110 um to the two tree roots
     - 25
     - 25.1
     - 24.3
   * - trunk, tree root and level one
     - ``BUFx16f``
     - fanout 2, 86 um segments
     - 90
     - 134.8
     - 107.1
   * - trunk, levels two to four
     - ``BUFx16f``
     - fanout 2 to 7, 51 to 27 um
     - 90
     - 90.8
     - 123.1
   * - branch
     - ``BUFx16f`` region buffer
     - at most nine leaf buffers
     - 35
     - 51.2
     - 52.3
   * - leaf
     - ``BUFx16f``
     - 20 flops within 40 um
     - 45
     - 65.2
     - 55.9
   * - latest register
     -
     -
     - 315
     - 410.9
     - 391.6

A gated flop is budgeted to arrive with the ungated ones. Its path is the
gate tree (its root at the tree centre, two levels and a leaf of at most
eight gates), the ``ICGx5`` and the gate buffer. That path is about as
long as the register tree's on average. Early gates are delayed, and only a
few late gates a net are moved up, because a gate moved up lands on a shared
net of the gate tree and makes every other gate on it later.

The budget leaves 35 ps to the routes and the 5% derate on the routed wire.
Routing added 10 to 30 ps to the mean arrival in earlier passes. The built
tree still misses the budget in the lower trunk and the branch, where long
wires in front of the buffers cost more than the buffers, so the latest
register is 41.6 ps over the limit at SS at the tree stage, and the mean
register arrival is 336.5 ps. At TT and FF the insertion is within the
limit (325.4 and 292.7 ps). On pass_m's placement (1fcc0d7) the tree stage
with the gate-tree split puts the latest register at 394.4 ps and the mean
at 340.5 ps at SS, with 83.5 ps of skew (run record Clock tree skew at the
tree stage, trial t1). The mean, not the spread, now keeps the insertion
over the limit.

In that tree an ungated register passes the multiplexer and eight buffers
and arrives at 336 ps on average at SS. The wire takes 85 ps of it
and the cells 251 ps, 23 to 34 ps for each ``BUFx16f``. Leaving the buffers
off the short levels of the H-tree gains at most 10 ps in a model with the
kit's tables, and the kit's ``BUFx24`` is slower than ``BUFx16f`` at every
load, so the budget of 315 ps needs faster stages rather than fewer. With
the light buffers, the rebuilt gate tree and the late gates moved up, the
tree stage puts the latest register at 388.0 ps and the mean at 331.8 ps at
SS (314.5 and 278.6 ps of insertion at TT and FF), with 101.8 ps of skew
(run record Clock tree insertion at the tree stage, trial c3). Two gates that
the second round moves up land 40 to 50 ps early and set that skew.

On pass_o's placement that tree puts the latest register at 426.3 ps at SS
with 141.2 ps of skew, because the builder hung a few gates on gate-tree
buffers there and the gate-tree rebuild was skipped. With a leaf buffer for
each such gate, gates moved up only in the first round and every region
buffer at the centre of its leaves, the latest register arrives at 400.3 ps
at SS (321.7 and 284.1 ps at TT and FF), skew is 96.1 ps at SS and within
80 ps at TT and FF, and the mean is 333.7 ps (run record Clock tree inverters
at the tree stage, trial c6).

Keeping the tree short also serves on-chip variation, since the derate on
the uncommon part of a clock path grows with its length (Study of Inter and
Intra Chip Variations, section Strategies: Reduce Clock Tree OCV).

Skew and scheduled offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Skew among balanced sinks must stay within 80 ps. The sinks of a clock are
the clock pins of its registers and macros. A clock gate's clock pin is a
node of the tree, like a buffer's input, so it is not a sink, and the
gate's enable is held by the gate's own setup and hold checks in the timing
run. Scheduled sinks are only ever early, at most 100 ps from the mean of
the balanced sinks. They lower insertion instead of raising it. Port
registers are never scheduled and stay within 25 ps of their clock's mean
arrival at every corner, with the scheduled sinks counted in the mean.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Offset at SS
     - Offset at FF
     - Purpose
   * - macro clock pins on ``core_clk`` (banks, link, context write and
       read, egress write)
     - 21
     - about -70 ps
     - -40 ps or more
     - macro input hold, and time for the macro read paths
   * - egress read clock pins on ``odu_clk``
     - 4
     - about -70 ps
     - -40 ps or more
     - macro input hold
   * - bank-pair read-capture flops
     - 1,024
     - -40 ps
     - about -22 ps
     - window multiplexer path
   * - context read-capture flops
     - 256
     - -40 ps
     - about -22 ps
     - arbiter path
   * - credit loop, port registers and all other sinks
     - the rest
     - 0
     - 0
     - balanced

The macro offsets are set from the fast corner, where hold binds. Buffer
delay at FF is about 0.56 of its SS value, and an offset built from cells
shrinks by almost half between the corners. A 40 ps offset at SS leaves
only about 22 ps at FF, and then each of the 1,770 switching macro inputs
misses hold by about 11 ps.

You build the offsets from the stages of the tree, not from added delay.
The macro clock pins are detached before clock tree synthesis. After it,
each pin gets a ``BUFx16f`` of its own, fed from the input net of the
nearest ungated leaf buffer of its domain, so that it arrives about with
the flops but without a clock gate in its path. A ``BUFx4f`` took about
40 ps at SS into the 25 fF of a macro clock pin. Where a pin is then less
than 25 ps (``macro_clock_offset_ps``) ahead of the other sinks' mean at SS,
its buffer is moved to the input of the tree buffer one stage further up,
once in each of the two balancing rounds. On pass_k's placement every
``core_clk`` macro pin then lands 12.1 to 58.7 ps early at SS.
Position alone does not make the pins early, because the bank and link
clock pins are 236 to 392 um of wire from the root, about as far as the
farthest balanced sinks.

Every scheduled sink is listed in the clock report with its offset and the
slack that it recovered, at SS, TT and FF. The report gives the pin's
worst setup and hold slack over the paths that it launches and captures,
and the same slacks with the pin put back at the mean of the registers. For
the second, the slacks of the launched paths and of the captured paths are
shifted by the offset in opposite directions, which keeps the common-path
credit that a latency set on the pin would drop. The difference between the
two is the slack that the offset recovered, and it is negative where the
offset costs slack.

Other clocks
~~~~~~~~~~~~

``odu_clk`` enters on the east edge beside the egress block and its tree
serves only the east strip (egress read side, output stage, ramp tick
toggle). It needs two trunk stages and has an estimated insertion of
200 ps at SS. Its registers have no clock gate. The output stage's registers
load by enable, because a gate that captured ``egr_ready`` would itself be a
port register, and its clock pin would lead its own flops by the gate and
its subtree. On pass_m the two gates of the output stage stood 99.1 ps
before the mean at the tree stage (91.3 ps on pass_l after routing), since
their 542 flops made up nine tenths of the mean, and no tree can bring such
a pin within the 25 ps window.

The tree stage still delays an ungated register tree with a chain of
``BUFx2`` cells in front of its root, one cell for every 25 ps by which the
gated flops of the same clock arrive later. With the gates gone, odu_clk
gets no chain.

``reg_clk`` enters on the north edge above the register port
and serves about 100 flops. ``scan_clk`` enters on the south edge and is
routed to the three test clock multiplexers. In shift it drives each
functional tree from that tree's own root. The chip team balances each
block's mean port-register arrival against the neighbour's tree, as the
integration notes describe.

In shift the port delays count from the mean arrival of ``scan_clk`` over
all registers, which the core registers set. The odu and reg trees are
shallower than the core tree, so their registers would arrive early and
their outputs and chain ends would launch before the reference. The tree
stage therefore measures each domain's mean ``scan_clk`` arrival at SS and
FF once the trees are built, and delays the scan input of the odu and reg
multiplexers with SLVT delay cells (``HB1xp67`` to ``HB4xp67``) until the
domain is no more than 10 ps early at either corner. The scan input is
selected only in test mode, so the functional clocks do not pass the delay
cells. The buffers that placement put on ``scan_clk`` ahead of these
multiplexers are swapped to SLVT first, because RVT and LVT buffers slow
down more at SS than the SLVT tree does, and the gap would then differ by
up to 30 ps between the corners.

Timing budgets
--------------

Setup at SS
~~~~~~~~~~~

A path sees the 5% late derate on its data cells and wires, 10% on the
macros, and 5% on each side of the clock tree below the point where launch
and capture part. That divergent part is about 120 ps (leaf gate, leaf
buffer and one trunk stage), which costs 2 x 0.05 x 120 = 12 ps.

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - Flop to flop
     - Macro read to capture flop
     - Flop to macro input
   * - period
     - 1,000
     - 1,000
     - 1,000
   * - scheduled offsets (capture minus launch)
     - 0
     - +70 - 40 = +30
     - -70
   * - setup uncertainty
     - -30
     - -30
     - -30
   * - clock to output, derated
     - -79
     - -240
     - -79
   * - setup at the capture pin
     - -25
     - -25
     - -55
   * - divergent clock derate
     - -12
     - -12
     - -12
   * - left for logic and wire, after the derate
     - 854
     - 723
     - 754
   * - left at the Liberty's SS values (divided by 1.05)
     - 813
     - 689
     - 718

Synthesis and the pipeline plan must hold a flop-to-flop stage under about
815 ps of logic and wire at SS. The macro paths have large margins because
every macro input comes straight from a flop and every output is captured in
the channel, and the macro figures rest on the typical-only Liberty.

Port budgets
~~~~~~~~~~~~

The external budgets are given in the integration notes. Inside the block
the port register can sit up to 25 ps on either side of the mean arrival,
which the figures below allow for.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period (ps)
     - External delay (ps)
     - Left inside the block at SS (ps)
   * - ``ing_*`` inputs
     - 1,000
     - 450
     - 448 from pin to input register
   * - ``ing_crd_*`` outputs
     - 1,000
     - 450
     - 396 from clock to Q to pin
   * - ``egr_*`` outputs
     - 1,216.1
     - 610
     - 444
   * - ``egr_ready``, ``egr_ramp_tick``
     - 1,216.1
     - 550
     - 552, of which the ``egr_ready`` fan-out to about 560 enables takes
       about 140
   * - ``cfg_*`` inputs and outputs
     - 10,000
     - 4,000
     - 5,381 and 5,330
   * - ``dft_si``, ``dft_so`` (shift)
     - 10,000
     - 4,000
     - as the register port

Hold at FF
~~~~~~~~~~

A macro input needs 50 ps of hold, 55 ps after the 10% derate, plus 8 ps of
uncertainty. A channel register launches it 37 ps after its clock (39 ps,
early derate 0.95). The divergent clock paths at FF cost about 7 ps. The
macro clock must therefore arrive at least 63 - 37 + 7 = 33 ps before the
register's, which the 40 ps offset at FF covers with 7 ps to spare.

Input ports have a minimum delay of 0 and their registers may be 25 ps late,
so each of the about 340 input pins needs about 43 ps between pin and
register at FF, which is two hold buffers on a short path.

The hold-buffer limit is 10% of the standard-cell area measured on the
same database. On the routed database of run pass_i (2de5ce1) that was
2,628 um2 of 26,283.6 um2, against 830 um2 of the 8,300 um2 estimated for
50,000 cells. It is shared out as follows, and the hold-buffer report shows
each share under the name in parentheses.

.. list-table::
   :header-rows: 1

   * - Share
     - Endpoints
     - Expected
     - pass_i (um2)
     - Budget (um2)
   * - macro inputs (``macro``)
     - 1,770 switching inputs
     - near zero with the FF offsets, 130 to 260 um2 without them
     - 21.7
     - 300
   * - scan chains, stitched by location (``scan``)
     - about 27,000 hops
     - one ``BUFx2`` on about a fifth of them, 390 um2
     - 634.7
     - 1,300
   * - paths launched by the early macro clocks (``offset``)
     - 1,568 macro outputs
     - short paths only
     - 0
     - 130
   * - input ports (``port``)
     - about 340
     - two ``BUFx2`` each, 50 um2
     - 51.8
     - 100
   * - other short paths (``other``)
     - the rest
     - not estimated
     - 174.0
     - 450
   * - reserve
     -
     -
     -
     - 348
   * - total
     -
     -
     - 882.2
     - 2,628

The scan share scales with the flop count and takes half of the budget.
On pass_i it needed one ``BUFx2`` on about a third of the hops (8,706
buffers), more than the fifth that the first estimate assumed, with the
``core_clk`` skew still at 319.3 ps at SS.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT, with LVT flops. SLVT is used only by timing
repair and by the clock root, trunk and gate cells, and must stay at or
below 25% of cells (taps, fill and decap not counted), about 36,500 of the
146,000 synthesized cells. Run pass_i used 1.95%.

Timing ECO
~~~~~~~~~~

The last setup and hold misses are repaired on the routed database by a
scripted stage (``make eco``, ``flow/eco.tcl``) that only swaps cells
between flavours. The kit's LVT, RVT and SLVT cells of one function and
size have the same outline and pin shapes (the stage compares them and uses
no pair that differs), so a swapped cell keeps its place, its routes and its
extracted parasitics, and the routed database needs no new route:

- setup: the cells that drive the data part of each failing path at SS
  (the clock tree before the launch point is left alone) go to SLVT, while
  the SLVT share stays under 20% of standard cells;
- hold: the cells of each path under the 10 ps hold margin at FF go one
  flavour slower (SLVT to LVT to RVT);
- a swap that takes the other check through the same cell below its target,
  when it was not already there, is undone in the same round.

Each swap is listed in ``reports/eco_swaps.txt``. A buffering ECO, with
placement of the new buffers and the router on the changed nets, was tried
on pass_l's routed database: the router reworked the whole die (3.6 million
violations at 30% of its first iteration, 46.8 GB) and was stopped, so
buffers, resizing and moves are left to the stages before routing.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Direction
     - Width and pitch
   * - M1, M2
     - followpin rails
     - horizontal
     - 0.018 um, one pair a row
   * - M5
     - straps from the rails to the mesh, and over the macros to their M4
       supply stripes
     - vertical
     - 0.12 um, 5.4 um pitch for each net over the rows and over the banks
       and the link memory; 0.408 um, 2.16 um pitch over the register files
   * - M8
     - mesh
     - horizontal
     - 1.6 um, 6.25 um pitch for each net, VSS on the south core edge and
       VDD 3.125 um above it
   * - M9
     - mesh and bump landing
     - vertical
     - 2 um, seven straps of one net at a 3.2 um pitch under every bump
       column

The bumps sit on a 50 um pitch for each rail, the VSS array offset from the
VDD array by 25 um in both axes. Seven M9 straps of one net run under every
column of its bumps, so VDD and VSS take turns every 25 um across the die and
each 16 um bump covers the middle five straps of its column. Sign-off is
given feed points on the middle strap only, as before, which errs on the safe
side. The deck allows M9 at most 2 um wide, so the straps are 2 um at a
3.2 um pitch, 14 um of each net in every 50 um. The south rows draw their VSS
current up to 47 um along M9 to the first VSS bump row, which is why M9
carries as much metal as pdngen will place (it drops a strap within about
3 um of a strap from an earlier call). M8 starts with a VSS strap on the
south core edge for the same rows. The M5 to M8 via stacks take their cuts
at a 78 nm pitch and at most seven cut rows, for the deck's V6 spacing and
its widest M6. The M5 straps over the rows take about 7.1% of the M5 tracks.

A stack on a 0.12 um strap therefore has seven cuts on each via layer, and
the current of a macro reaches M8 only through as many stacks as its M5
straps cross M8 straps of the same net. A register file draws up to as much
as a bank in sign-off's count (its two clock pins toggle every cycle) on a
sixth of the area. Its M5 straps are placed at 2.16 um for each net, four of
each net over its 8.36 um width, and M8 runs at 6.25 um for each net, so four
straps of each net cross every 28 um register file and a bottom register file
has 16 stacks of each net. These straps are 0.408 um wide, the widest value
of the M5 width grid under the deck's 0.48 um limit, so each stack has 35
cuts from M5 to M6 and each crossing of a supply pin up to seven V4 cuts.
They take about 44% of the M5 tracks over a register file, where 0.12 um
straps took 18%. The core straps run at 5.4 um for each net, so that every
18 um channel between two register files holds at least two straps of each
net (runs/ir_drop_grid.rst).

The rails reach the mesh through the M5 straps, so the strap pitch sets
the rail drop. A VDD rail serves 0.54 um
of row height, and at the planning power below it carries 2.3 uA per
micrometre. Fed from straps L apart, its drop is r i L^2 / 8 with r = 27.8
ohm/um for M1 and M2 together.

.. list-table::
   :header-rows: 1

   * - Strap pitch for each net
     - Rail drop
     - Share of 0.7 V
   * - 50 um
     - 20.3 mV
     - 2.90%
   * - 25 um
     - 5.1 mV
     - 0.73%
   * - 10 um
     - 0.8 mV
     - 0.12%

The power figures for the drop are the statement of work's macro powers and
a planning allowance for the standard cells. The allowance was 65 mW for
50,000 cells and is scaled here with the cell count. It will be replaced by
the workload run's figure (169.4 mW in all in the whole sign-off run of
pass_i, below the total of the table). Note that the ``ir`` check adds each
macro power to the power that the macro's own Liberty gives it at TT, which
is up to 2.4 mW more for an egress register file.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
   * - 8 x ``fakeram_256x128`` at 3.0 mW
     - 24.0
   * - ``fakeram7_256x32`` at 1.0 mW
     - 1.0
   * - 8 x ``fakeregfile_64x64`` at 1.2 mW
     - 9.6
   * - standard cells, planning allowance for 146,000 cells
     - 190
   * - total
     - about 225, 321 mA at 0.7 V, about 11.5 mA on each of the 28 bumps
       of a rail

The block's share of the 3% static drop is 2.0% of each rail (14 mV at
0.7 V). Sign-off's notes give 1.3% for an ASAP7 mesh fed the same way at
1.6 W/mm2. Scaled to this block's planning density of 2.8 W/mm2 over the
die, that is about 2.3% for the mesh and bumps, plus 0.1% for the rails,
which is 0.4% over the share. At 50,000 cells the same estimate left 0.1%
in hand. The standard-cell power of the workload run decides the real
margin, and the drop must be measured by the ``ir`` check.

Throughput
----------

In one microsecond there are 1,000 core cycles and 822.3 odu cycles, and
200 Gb/s of client load is 200,000 / 256 = 781.25 full words. At the
specified clocks the egress therefore limits grants to 822.3 words a
microsecond, 5.3% above the load. The capacity run clocks ``odu_clk`` at
0.9 ns (1,111 words a microsecond) so that the core's one word per cycle is
the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Goal
   * - ``client_mbps``
     - workload
     - at least 200,000
   * - ``core_words_per_kcycle``
     - capacity
     - at least 1,000

Scan
----

Every flop except the reset synchronizer flops is replaced by an ``SDFH``
cell and stitched by location into 16 chains of at most 2,000 flops. Each
chain stays inside one clock domain, so no lockup latch is needed even
though the trees are driven from different roots in shift. No chain ends
on a synchronizer's first stage. Every domain starts with one chain, and
each further chain goes to the domain whose chains are longest, so the
odu and reg domains keep one chain each and the core domain takes 14. The
chains of a domain are balanced to within one flop.

.. list-table::
   :header-rows: 1

   * - Domain
     - Scan flops
     - Chains
     - Longest chain
   * - core
     - 26,554
     - 14
     - 1,897
   * - odu
     - 600
     - 1
     - 600
   * - reg
     - 78
     - 1
     - 78

The counts are those of the stitching in run pass_j (commit 09df5be). The
limit of 2,000 flops leaves 5% above the longest chain, and it would be
exceeded only if the core domain grew past 28,000 flops. At 50,000 cells
the plan had about 10,000 flops and chains of at most 1,000. A shift of the
longest chain takes 1,897 cycles, 19.0 us at 100 MHz.

``dft_se`` and ``dft_mode`` are held by case analysis in the signed
constraints. The flow's shift-mode constraints leave ``dft_se`` free,
because with the clock gates' SE pin held at 1 the timer passes no clock
edge through them and the registers behind them would get no hold repair.

The shift stage (``make shift``) runs between the tree and global route in
a session of its own with the shift constraints, and repairs the hold of
the scan ports and chain hops at SS and FF. It leaves out the paths from
the ``core_clk`` inputs and to every functional output, which func also
times, where a hold buffer would cost the port budgets. The ``core_clk``
registers set the mean arrival of ``scan_clk``. The ``odu_clk`` and
``reg_clk`` inputs are repaired, because their registers take ``scan_clk``
through delay chains and can sit tens of picoseconds after that mean. The tree stage buffers the scan_clk port net before
it sizes the delay chains, because the net runs from the south edge to the
reg test multiplexer on the north edge.

What is planned and what is measured
------------------------------------

The areas, the outline, the chain lengths and the hold-buffer shares are
measured on the runs named with them. The insertion, offsets, setup
margins, power and drop are estimates from the kit's Liberty and LEF and
the flow's wire figures, and the macro timing rests on a typical-only view.
The wire figures are the platform's, with the resistance and capacitance of
M2 to M7 fitted to the extraction of pass_o's route (run record Eighth pass,
Setup lost after routing). The run records give the measured figures of
each stage.
