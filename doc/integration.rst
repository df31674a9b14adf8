SAFRANBOLU-OFS integration notes
================================

SAFRANBOLU-OFS is a flat hard block of 357.264 x 223.290 um (run pass_i,
commit 2de5ce1) that sits between a queue manager on its west edge and an
ODUC2 framer on its east edge. The management port enters on the north edge
and the scan port on the south edge. The chip carries four copies, one per
ODUC2 line, and each copy is placed with its west edge toward its own queue
manager. These notes give what the chip and the neighbouring blocks must
provide, and how you use the hand-off views. The ports and registers are
defined in the SAFRANBOLU-OFS interface specification.

Every measured figure below names the run that made it. The block is not
signed off, and the figures of the last routed pass (pass_zc, the layout of
main's RTL) miss several targets, which are listed under Open items. The macros have a typical
Liberty view only, so every figure that depends on a macro's timing is an
estimate and is marked as one.

Pin map
-------

Pins are placed on the side of their interface, on M4 on the west and east
edges and on M5 on the north and south edges. The flow places them again
after global placement, next to the logic that they serve, so the positions
move from run to run and you must take them from the LEF abstract of the
release. The table gives the pins of pass_zc (pass_v's global placement,
which pass_z and pass_zc share), measured from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Clock and reset pins (um)
   * - west
     - ``ing_*``, ``core_rst_n``
     - 278
     - y 3.6 to 220.4, ``ing_data`` from y 113.3
     - ``core_rst_n`` at y 44.4
   * - east
     - ``egr_*``, ``odu_clk``, ``odu_rst_n``
     - 282
     - y 2.1 to 63.3
     - ``odu_clk`` at y 43.6, ``odu_rst_n`` at y 63.3
   * - north
     - ``cfg_*``, ``reg_clk``, ``reg_rst_n``
     - 85
     - x 255.9 to 355.2
     - ``reg_clk`` at x 279.7, ``reg_rst_n`` at x 288.3
   * - south
     - ``dft_*``, ``scan_clk``, ``core_clk``
     - 36
     - x 4.1 to 342.6
     - ``core_clk`` at x 183.6, ``scan_clk`` at x 279.9

The north pins stay east of the bank row, which covers most of that edge.
Note that ``core_clk`` enters within 5 um of the middle of the south edge,
not on the west edge next to the queue manager, so the chip must route it
there. A west pin would put the farthest sinks beyond the insertion limit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source
   * - ``core_clk``
     - south, at the die centre
     - 1.0 GHz
     - chip packet PLL, synchronous with the queue manager
   * - ``odu_clk``
     - east
     - 822.3 MHz
     - framer, asynchronous
   * - ``reg_clk``
     - north
     - 100 MHz
     - management, asynchronous
   * - ``scan_clk``
     - south
     - 100 MHz
     - tester

Every register in the block is clocked on the rising edge, and no clock
leaves the block. The queue manager's and the framer's trees are built to
the same insertion limit as the block, 350 ps at every corner on
``core_clk`` and ``odu_clk``. The figure that the neighbour's tree must
match is the block's mean clock arrival over its registers, because the
port budgets count from it. The clock report of ``make measure`` gives it at
each corner, beside the insertion.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS
     - at TT
     - at FF
     - Run
   * - ``core_clk``
     - 387.6 ps
     - 310.2 ps
     - 272.9 ps
     - pass_zc, make measure on final.odb, extracted
   * - ``odu_clk``
     - 151.5 ps
     - 118.2 ps
     - 101.4 ps
     - same
   * - mean arrival over the registers, ``core_clk`` / ``odu_clk``
     - 315.7 / 144.5 ps
     - 252.2 / 112.0 ps
     - 219.2 / 95.5 ps
     - same

``core_clk`` is within 350 ps at TT and FF and 37.6 ps over it at SS, so a
neighbour built to 350 ps cannot yet match it at SS (see Open items). The
final release will give these figures again from its own database.

Port budgets
------------

Every budget counts from the rising edge of the port's clock as it arrives
at the block's port registers, taken as the mean arrival over all registers
of that clock at each corner. The input delay is the neighbour's share of
the cycle, from that edge to the block's pin. The output delay is the
neighbour's share from the block's pin to its capturing register, setup
included, before the next rising edge. The minimum delays are 0, so the
neighbour's data must not change before that edge. Every input is driven by
a ``BUFx2_ASAP7_75t_R`` and every output sees 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ing_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - ``egr_*``
     - ``odu_clk``
     - 550 ps
     - 610 ps
   * - ``cfg_*``
     - ``reg_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``dft_si``, ``dft_so``
     - ``scan_clk``, shift only
     - 4.0 ns
     - 4.0 ns
   * - ``ing_*``, ``egr_*``, ``cfg_*`` in shift
     - ``scan_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``dft_mode``, ``dft_se``
     - static
     - held by case analysis
     -
   * - ``core_rst_n``, ``odu_rst_n``, ``reg_rst_n``
     - asynchronous
     - at most 1.0 ns to the synchronizer
     -

In the delivered SDC each port delay names the register clock pin whose
arrival is nearest the mean at every corner (``-reference_pin``), so the
delay is counted from that pin's clock arrival.

Queue manager
-------------

The queue manager sends packet words on ``core_clk`` and receives credits in
return. It must keep these rules:

#. Reset its credit counters for this block to zero with the same
   ``core_rst_n`` that resets the block, and keep them at zero while the
   reset is asserted. After the reset ends, the block clears its context
   macros and then issues each client's whole ``QUOTA`` as credits, one
   credit a cycle. No credit may be preloaded.
#. Spend one credit for every cell of four words, on the word that opens the
   cell. That is the first, fifth, ninth word and so on sent to the client
   since reset, counted across packets. An end of packet does not restart
   the count. A word dropped for want of a credit does not count, so the
   client's next word opens the cell.
#. Send no word that opens a cell for a client without holding a credit for
   it. Such a word is dropped and counted in ``DROP_CREDIT_COUNT``.
#. Send at most one word a cycle. The words of one client go in order from
   the start to the end of each packet. Words of different clients may
   interleave word by word.
#. Send packets of 64 to 9,600 bytes, with ``ing_empty`` giving the unused
   top bytes of each end-of-packet word (0 to 31).
#. Take a credit on every cycle with ``ing_crd_valid`` high. The port has no
   back-pressure, and several credits for one client can come on
   consecutive cycles.

For example, at 24 clients a client with the reset ``QUOTA`` of 9 receives 9
credits after reset and may then send 36 words before it needs the next
credit. A word and a credit return for the same client in one cycle both
take effect.

Management must keep the sum over clients of (``QUOTA`` + 1) at or below
256, so that every client can claim its quota and its last cell at once. The
reset values give 24 x 10 = 240.

Framer
------

The framer receives one mapped 256-bit word at a time on ``odu_clk``.

* A word crosses when ``egr_valid`` and ``egr_ready`` are both high on a
  rising edge. ``egr_valid`` holds the word unchanged until it is taken,
  and the framer may hold ``egr_ready`` low for any time. ``egr_ready``
  drives only the register enables of a two-entry output buffer, so you can
  drive it from the framer's own logic within its input budget.
* ``egr_tag`` is the slot tag, the client number of the word.
* ``egr_sof`` marks word 0 of a client's GMP frame of 8 words.
* ``egr_cm`` carries the Cm of the word's frame (0 to 256) on every word,
  not only on word 0. Bits 13:9 are always 0, and at 24 clients so is
  ``egr_tag[5]``.
* ``egr_ramp_tick`` is high for one ``odu_clk`` cycle per ramp tick, and two
  ticks must be at least four ``odu_clk`` cycles apart.

At 822.3 MHz the port can move 822.3 words a microsecond, and 200 Gb/s of
client load needs 781.25. If the framer holds ``egr_ready`` low for more
than about 5% of cycles on average, the egress FIFO fills, grants wait, and
the clients fall behind their rates until the queue manager runs out of
credits.

Management
----------

The register port is a four-phase handshake on ``reg_clk``. You raise
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and hold them
until ``cfg_ack`` rises. Read data is valid while ``cfg_ack`` is high. You
then drop ``cfg_req``, and may raise the next request once ``cfg_ack`` has
fallen. ``STATUS.INIT_DONE`` shows when the context sweep and the quota
issue after a core reset have ended.

Resets
------

Each reset is active low, asserted asynchronously and released inside the
block through a two-stage synchronizer, so the neighbour need not align its
release to a clock edge. The odu and register logic leaves reset at the
second rising edge of its own clock after its pin rises, and the core logic
at the third. No port accepts a transfer while the logic behind it is in
reset. The west port takes the word sampled at the fourth rising
``core_clk`` edge after ``core_rst_n`` rises, and the words sampled at the
first three are neither stored nor counted. Hold ``core_rst_n`` low across
at least one rising ``core_clk`` edge. A shorter pulse can leave a credit on
``ing_crd_valid`` at the next edge, where a queue manager that has already
left its reset takes it, and the two credit counts then differ by one.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Pin
     - What the neighbours see
   * - ``core_rst_n``
     - west
     - Every core register and configuration field returns to its reset
       value and every queued cell is lost. Credits stop. After the reset
       ends the context sweep runs, the quotas are issued again one credit a
       cycle, and ``INIT_DONE`` rises. The egress FIFO is flushed. The words
       in the output stage and those that the odu side reads before the
       flush reaches it, at most ten in all, still leave in order. A
       register access whose ``cfg_ack`` has not risen when the core logic
       enters reset is performed again after the reset, on the reset
       configuration, so management must write the configuration again.
   * - ``odu_rst_n``
     - east
     - ``egr_valid`` falls as soon as the reset is asserted, and ``egr_tag``,
       ``egr_sof`` and ``egr_cm`` read 0 until the next word. The words in
       the egress FIFO are lost, with no word duplicated or reordered. The
       scheduler grants nothing until both sides have left the flush, and
       ramp ticks are ignored until then.
   * - ``reg_rst_n``
     - north
     - ``cfg_ack`` falls as soon as the reset is asserted. An access that the
       core had already taken completes there, but its acknowledge is not
       seen, so you repeat any access that was in flight.

The queue manager's credit rule after a core reset is the first rule under
Queue manager: its counters go to zero with ``core_rst_n`` and the block
issues every quota again. A queue manager that keeps its counters through a
core reset loses the credits of every cell that the block held, and the
client then deadlocks.

Scan
----

The block has 16 scan chains, from ``dft_si[i]`` to ``dft_so[i]``, each
inside one clock domain, so no lockup latch is needed. The chain lengths of
run pass_zc, traced by ``make scan-shift`` on its final netlist, are:

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Flops a chain
   * - ``core_clk``
     - 0 to 10, 12, 14 and 15
     - 1,952 to 1,954
   * - ``odu_clk``
     - 13
     - 600
   * - ``reg_clk``
     - 11
     - 78

Stitching is by placement, so the numbering of the chains and their exact
lengths can change from one layout to the next. A shift takes 1,954
``scan_clk`` cycles on pass_zc, 19.5 us at 100 MHz.
The chip's test controller must hold ``dft_mode`` and ``dft_se`` and drive
``scan_clk`` as follows:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``dft_mode``
     - ``dft_se``
     - Clocks
     - Signed
   * - functional (``func``)
     - 0
     - 0
     - functional clocks
     - yes
   * - scan shift (``shift``)
     - 1
     - 1
     - ``scan_clk`` drives every domain through the test clock multiplexers
     - yes
   * - capture
     - 1
     - 0
     - ``scan_clk``
     - no

With ``dft_mode`` = 1 the reset synchronizers are bypassed, so the tester
drives the three reset pins directly and must hold them high while
shifting, or a reset clears the chains. ``scan_clk`` runs at up to 100 MHz.
``dft_se`` also drives the SE pin of every clock gate, so the gated clocks
run while shifting.

Power
-----

The block has two rails, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.70 V at TT
and 0.77 V at FF. The package feeds them through bumps on a 50 um pitch for
each rail, the ``VSS`` array offset by 25 um in both axes. Each bump lands
on the block's M9 straps, which run north to south, and feeds them
across the bump's 16 um width. Bump centres, measured from the die's
lower-left corner, are:

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Bumps
   * - ``VDD``
     - 25, 75, 125 ... 325
     - 25, 75, 125, 175
     - 28
   * - ``VSS``
     - 50, 100, 150 ... 350
     - 50, 100, 150, 200
     - 28

Each bump column has seven M9 straps of its net under it, 2 um wide at a
3.2 um pitch, and a bump covers the middle five. Place each copy so that the
chip's bump columns fall on the middle straps, which leaves the placement
free in steps of 50 um east to west and in any step north to south.

The static drop is limited to 3% of the supply on each rail, and the drops
of the chip level and the block level add. Study of Inter and Intra Chip
Variations (section Mitigate Voltage Variations) treats the worst-case drop
from the supply to the cells' supply pins as one budget that can be shared
out. The block takes 2.0% (14 mV at 0.7 V), measured from its bump landings
to every cell and macro pin. The chip keeps 1.0% for the bumps, the pad
layer, the package and any current that a neighbouring block draws through
shared bumps. Note that the block's own sign-off holds it to the full 3%,
so a block that passes there can still exceed its share. The block's drop
assumes the macro powers of the specification:

.. list-table::
   :header-rows: 1

   * - Load
     - Power
   * - 8 x ``fakeram_256x128`` at 3.0 mW
     - 24.0 mW
   * - ``fakeram7_256x32``
     - 1.0 mW
   * - 8 x ``fakeregfile_64x64`` (context and egress) at 1.2 mW
     - 9.6 mW
   * - the whole block in the workload run
     - 169.4 mW (sign-off power check, pass_i), an estimate because the
       macros' share rests on their typical-only views

Sign-off's ``ir`` check in the last whole run, on pass_z (the route of the
RTL before the credit check mend), with each bump feeding the M9 straps
under its pad, measures 1.75% (12.2 mV) on ``VDD`` and 1.67% (11.7 mV) on
``VSS``, within the block's share. pass_zc has the same grid and placement
and has not been measured yet.

Hand-off views
--------------

``make views`` builds the views from the final database (``final.odb`` and
the GDS of ``make finish``) into ``build/safranbolu_ofs/views/``. The small
text views are committed in ``views/``, each with a first line that names
the make target, and sign-off compares them with the ones just built, so a
committed view that is older than the layout fails sign-off. ``make
check-views`` reads them as the chip will: the LEF and the three models in
an OpenROAD session with the kit's technology alone, one port's arc of each
clock through each model against the block's own timing, both netlists
against the database, and each SDC read back on the final database with no
warning.

``make measure`` writes the two reports that go with the views, the clock
report and the hold-buffer report, into ``build/safranbolu_ofs/reports/``.
In pass_zc the hold buffers take 470.0 um2, 1.78% of the standard-cell area
against a limit of 10% (``make measure`` on its final database), of which
the 4.5 um2 on macro inputs is an estimate because the macros' hold checks
come from their typical-only view.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - ``build/safranbolu_ofs/final.gds``
     - The layout. The 17 macros are empty cells named after the kit's
       macros, because the kit has no layout for them, so the chip's GDS
       must supply theirs.
   * - LEF abstract
     - ``views/safranbolu_ofs.lef``
     - Read it after the kit's technology LEF. Signal pins are on M4 (west
       and east) and M5 (north and south), and ``VDD`` and ``VSS`` are pins on
       their M9 straps. Every layer that the block uses, M1 to M9, is
       blocked over the whole outline apart from the pins.
   * - timing models
     - ``views/safranbolu_ofs_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - One model a corner of the ``func`` mode, each written in a session
       with that corner alone. Read each with ``read_liberty -corner`` and
       propagate the clocks, because each clock pin carries the block's
       insertion as clock tree path arcs. The models carry no on-chip
       variation derate, since ``write_timing_model`` sets the derates
       aside, and they were written from constraints without
       ``set_driving_cell``, so your own driver on each input is counted
       once. No port path passes through a macro.
   * - netlist
     - ``build/safranbolu_ofs/views/safranbolu_ofs.v``
     - The routed gate-level netlist, for flat timing with the SPEF.
   * - power-aware netlist
     - ``build/safranbolu_ofs/views/safranbolu_ofs_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` on every cell and macro,
       for the chip's LVS.
   * - SPEF
     - ``build/safranbolu_ofs/views/safranbolu_ofs_ss.spef``, ``_tt.spef``,
       ``_ff.spef``
     - Parasitics extracted from the final database at each corner. ASAP7
       has one set of RC rules (``rcx_patterns.rules``) for every corner,
       so the three files carry the same RC. In a flat run read each with
       ``read_spef -corner CORNER -path INSTANCE`` for every copy.
   * - constraints
     - ``views/safranbolu_ofs_func.sdc``, ``_shift.sdc``
     - The constraints of each mode as the tool holds them after the tree,
       with every value resolved, so they source no file. They name the
       block's own pins and ports, so they serve a flat run on the block's
       netlist, and they carry the port budgets above.

Open items
----------

These items are open in the runs named, and the chip must plan for them.
pass_zc is the layout of main's RTL: pass_z's global route with the credit
check mend carried in by ECO, routed, then make eco's cell swaps
(runs/pass_zc.rst).

* The block is not signed off. After the swaps, setup at SS in ``func`` is
  -56.3 ps at 5 endpoints and hold at FF -18.8 ps at 31 endpoints (34 in
  ``shift``), and 1,557 pins are over the slew limit at SS (sign-off's
  slack and electrical checks on pass_zc, run alone). The figures include macro paths and are estimates
  there.
* The ``core_clk`` insertion of pass_zc is 387.6 ps at SS against 350 ps
  (310.2 ps at TT, 272.9 ps at FF), and its skew over register clock pins
  100.1 ps at SS and 82.5 ps at TT against 80 ps (``make measure`` on
  pass_zc). The queue manager's tree must match the insertion at each
  corner that the delivered models carry.
* The ingress port registers of pass_zc sit up to +27.7 ps from the mean
  ``core_clk`` arrival at SS against 25 ps (+23.9 ps at TT, +22.2 ps at
  FF), so the ingress budget does not yet hold at every port at SS. The
  ``odu_clk`` and ``reg_clk`` port registers are within 10.1 ps of their
  means.
* The macros have a typical Liberty view only and no layout in the kit.
  Every timing figure through a macro and the macro powers above are
  estimates, and the GDS holds the macros as empty cells.
* The delivered SDC counts port delays from one of the block's register
  clock pins, which a top level that reads only the Liberty model does not
  have. Such a top must set the budgets above in its own constraints.
* Capture (``dft_mode`` = 1, ``dft_se`` = 0) is not a signed mode, and no
  timing of it is delivered.
* The committed views come from pass_zc's final database, not from a
  signed-off one, and ``make check-views`` fails its model part on them:
  6 of 9 clock-to-output arcs are 6.3 to 14.0 ps later through the models
  than in the block's own timing (``cfg_ack`` 458.9 against 444.9 ps at
  SS).
