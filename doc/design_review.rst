SAFRANBOLU-OFS design review
============================

The plan of the block was reviewed before any design work by working
concrete cases through it and recomputing its budgets. Every row below is a
fault shown by a failing case, with its fix and the testbench run or flow
run that will show the fix at work. Rows R1 to R12 come from the first
review of the plan, S1 to S5 from a second review, D1 to D9 from the
derivation of the floorplan, clock, power and timing budgets in the
implementation document, and D10 from a testbench run that failed on the
RTL. The fixes are already in the specification, the implementation document
and the RTL.

A row stays open until its run has passed. The testbench runs named below
all pass on the RTL of commit f842f75 at 24 clients (sign-off's bench check,
18 of 18 items). The rows that need a clock tree, routing or a whole sign-off
run stay open.

.. list-table::
   :header-rows: 1

   * - Severity
     - Meaning
   * - high
     - data is lost or corrupted, the block deadlocks, a locked target is
       missed, or a check cannot run
   * - medium
     - a margin or budget is lost and must be won back by repair or rework
   * - low
     - a budget is misstated but the design can absorb it

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 33 13 7

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - 75-byte packets (words of 32, 32 and 11 bytes) with Cm near 0.95 P,
       so a grant needs 30 or 31 bytes. A two-word read of words 1 and 2
       finds only 15 bytes, and the rest sits in the next packet's first
       word outside the window. About 17% of the data positions go out as
       fill although data is queued.
     - high
     - The read also covers a third word when the second one ends a packet
       short of the bytes needed. That word is full because packets are at
       least 64 bytes, and the aligner selects from 96 bytes.
     - short_packets
     - passed (bench, commit f842f75)
   * - R2
     - 32 clients at 6.25 Gb/s with a quota of 7 cells (896 bytes), Cm taken
       from the bytes accepted in the last frame. An idle client starts at
       Cm 0, fills its quota, and from then on accepts only what it sends,
       so Cm stays far below its load. The block carries about 23 Gb/s.
     - high
     - Cm adds the fill at the frame decision and subtracts a configured
       target fill. For the client under resize the target is the middle of
       the PI loop's bounds.
     - load_step, workload, resize
     - passed (bench, commit f842f75)
   * - R3
     - A client's queue is empty when its next word enters the write
       staging, and another client's read holds the word's pair. The
       client's own grant then reads that pair with read priority and sends
       the bytes of the cell's previous owner. The link memory has no write
       mask, and the open cell's end flags cannot be written into its row
       either.
     - medium
     - A word counts as queued only after its bank write. The open cell's
       flags are held in the writer's registers for the client, and a link
       row is written once, when the next cell opens.
     - near_empty
     - passed (bench, commit f842f75)
   * - R4
     - A 1,000-byte packet whose first word lacks ``ing_sop`` is dropped.
       The queue manager spent a credit for every four of its words, no
       cell fills and no credit returns. After 28 dropped words the client
       has no credit and the block holds nothing to free.
     - high
     - A word that fails the order check is stored as a void word, so its
       cell fills and returns its credit, and the reader skips it. Only a
       word with an out-of-range client or no credit is discarded.
     - malformed
     - passed (bench, commit f842f75)
   * - R5
     - Client 9 holds 5 cells when ``core_rst_n`` pulses. The block forgets
       them and nothing returns their credits. The client runs on a
       quota of 2 and then deadlocks as in R4.
     - high
     - The queue manager reset its credits to the quotas with the same
       ``core_rst_n``. This fix is replaced by the one in S4.
     - reset_core
     - replaced by S4
   * - R6
     - A 0.3 ns pulse on ``odu_rst_n`` with 45 words in the egress FIFO.
       The odu side restarts before the core's cleared write pointer has
       crossed, sees 45 words, reads one, and then sees
       (0 - 1) mod 128 = 127 words. About 127 stale words leave with
       ``egr_valid`` high, and the core grants nothing for about 155 ns.
     - high
     - The flush is a handshake. Each side holds its pointers and its copy
       of the other side's pointer at zero until a second level
       synchronizer shows that the other side has cleared too.
     - reset_odu, reset_core
     - passed (bench, commit f842f75)
   * - R7
     - The first grant after a core reset reads a context row that was
       never written. In four-state simulation the tokens, Cm and byte
       offset are unknown and ``ing_crd_valid`` and ``egr_sof`` go unknown.
       From random memory contents the buckets start negative or full.
     - medium
     - After a core reset a sweep writes rows 0 to ``N_CLIENTS - 1`` of the
       four context macros, and no grant is made until it ends.
     - reset_core, the four-state reset run, gate-level
       simulation from random memory contents
     - open: reset_core passes (commit f842f75); the four-state run and
       gate-level simulation have not been run
   * - R8
     - ``core_clk`` entering at a west pin needs about 320 um of clock wire
       to the east sinks. At SS the stages add to about 353 ps, and 371 ps
       with the 5% derate, before any offset, against a cap of 350 ps.
     - high
     - ``core_clk`` enters at the south edge below the die centre. Trunk
       buffers may be SLVT, clock gates sit at the leaf level, offsets are
       early only, and the insertion is budgeted stage by stage.
     - clock report after clock tree synthesis and after routing,
       insertion at every corner
     - open: routed and extracted, core_clk insertion is 392.2 ps at SS,
       317.3 ps at TT and 280.1 ps at FF on run pass_l (route of 838235c,
       finishing of 1d6ec73; make measure on final.odb), against 569.9,
       463.7 and 421.3 ps on pass_i (2de5ce1); TT and FF are within the cap,
       SS is 42.2 ps over it
   * - R9
     - Each of about 1,770 switching macro inputs has a 50 ps hold check.
       Launched from an ``SDFH`` flop at FF (31 to 36 ps) it misses by 22
       to 27 ps. Three to five hold buffers an input take 387 to 645 um2,
       and scan adds about 200 um2, against a cap of about 830 um2.
     - high
     - Every macro clock pin is scheduled early (D2 sets the amount), which
       also helps the macro read paths. The hold-buffer budget is split
       into shares.
     - hold-buffer report after hold repair, with each share
     - open: on run pass_l (route of 838235c, finishing of 1d6ec73, make
       measure on final.odb) hold repair used 13,581 buffers, 990.1 um2 or
       3.80% of standard-cell area: 430 on macro inputs (31.4 um2), 8,842
       on scan (644.6 um2), 689 on ports (50.2 um2), none on early offsets
       and 3,620 others (263.9 um2); routed hold at FF is -19.7 ps in the
       flow's own timing before the ECO and -10.3 ps after it (9df9f16)
   * - R10
     - With ``egr_ready`` high the east port moves at most 822 words per
       1,000 core cycles, and one word per core cycle cannot be shown at the
       specified clocks. 200 Gb/s is 781 words per 1,000 core cycles.
     - high
     - Two runs with two goals. The workload run at the specified clocks
       gives ``client_mbps``, and the capacity run, with ``odu_clk`` at
       0.9 ns, gives ``core_words_per_kcycle``.
     - workload, capacity
     - passed (bench, commit f842f75)
   * - R11
     - The outline goal divided ``width_um`` by ``height_um``, which
       sign-off does not report. The goal could not be evaluated and
       failed.
     - high
     - The locked goal is ``die_width_um / die_height_um`` between 1.59 and
       1.61, and the die is sized at 1.6 to 1.
     - the first whole sign-off run
     - passed (goals check, 4 of 4, die_aspect_ratio 1.6, in the whole
       run of pass_g on the RTL and scripts of 0f18f2f)
   * - R12
     - Sign-off holds port registers within 5% of the period of their
       clock's mean arrival (50 ps on ``core_clk``). With 80 ps of balanced
       skew and 1,500 sinks lent 100 ps late, the west port registers sit
       55 ps early.
     - medium
     - Port registers are never scheduled and stay within 25 ps of the
       mean arrival at every corner, with the scheduled sinks counted in
       the mean.
     - sign-off clocks check and the project's skew script at every corner
     - open: on run pass_l (route of 838235c, finishing of 1d6ec73, make
       measure on final.odb) the core_clk port registers sit up to +52.4 ps
       from the mean arrival at SS, +48.7 ps at TT and +47.8 ps at FF, and
       the odu_clk output gate -91.3 ps at SS, against 25 ps (pass_i:
       +103.3 ps and -103.3 ps)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 33 13 7

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - A client's load falls during a frame. Cm for the next frame was set
       from bytes that had not yet arrived. Words later in that frame
       found the queue empty and 0x00 fill bytes landed inside packets.
     - high
     - The GMP frame is 8 words (P = 256), and Cm is capped at the bytes
       queued and not yet claimed when it is decided.
     - load_step
     - passed (bench, commit f842f75)
   * - S2
     - A client's later staged word is written to a free pair while an
       earlier word of the same client still waits for its pair. The later
       word counts as queued, and the reader sends the stale contents of
       the earlier word's place.
     - high
     - A staged word is written only after every earlier word of its
       client. The oldest staged word always qualifies, so the staging
       cannot deadlock.
     - near_empty, in_phase
     - passed (bench, commit f842f75)
   * - S3
     - A client's last packet leaves a fill below its target fill (256 bytes
       by default). Cm = accepted + fill - target then stays at 0, and those
       bytes wait until more traffic arrives, however long that is.
     - medium
     - The target counts as zero once the client has accepted nothing for
       ``IDLE_FRAMES`` frames in a row.
     - load_step, near_empty
     - passed (bench, commit f842f75)
   * - S4
     - With the R5 fix the queue manager leaves reset with full credits and
       sends a word while the block's ingress is still held by its reset
       synchronizer. The word is lost, and so is its credit.
     - high
     - The queue manager resets its credits to zero, and the block issues
       each client's quota as credits after its own reset ends. This
       replaces the R5 fix.
     - reset_core, with an ingress word in the first cycle after
       the reset ends
     - passed (bench, commit f842f75)
   * - S5
     - Clients that reach word 0 of a cell together all read bank pairs 0
       and 1 in the same cycles. Their staged writes wait behind the reads,
       the staging fills, and grants stall.
     - high
     - Word k of client c's cell is placed in pair (k + c) mod 4. A grant is
       withheld (``stage_hold``) when the staging of any pair reaches its
       high-water mark, which keeps it from overflowing.
     - in_phase, capacity
     - passed (bench, commit f842f75)

Implementation budgets
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 33 13 7

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - D1
     - The plan sizes a 259 x 162 um core at 1.6 to 1. With core margins of
       2.16 um the die is 263.3 x 166.3 um, a ratio of 1.583, outside the
       locked 1.59 to 1.61.
     - high
     - The die is sized first at exactly 1.6 to 1 (268.8 x 168.0 um) and
       the core is taken from it with 3.24 um margins.
     - sign-off goal ``die_aspect_ratio``, the floorplan check in CI
     - passed in the floorplan check (die 343.440 x 214.650 um, 1.600);
       the sign-off goal waits for a whole run
   * - D2
     - Macro clock offsets of 40 ps set at SS and built from buffers shrink
       to about 22 ps at FF, where buffers run at 0.56 of their SS delay.
       Each of the 1,770 macro inputs then misses hold at FF by about
       11 ps and needs one or two hold buffers (130 to 260 um2).
     - medium
     - The offsets are set from FF, at least 40 ps there and about 70 ps at
       SS, inside the 100 ps limit, and are built from position and the
       omitted clock gate.
     - clock report at SS and FF, hold-buffer report
     - open
   * - D3
     - In the drawn orientations the macro clock pins are at the north
       edge. The link macro's pin is about 285 um of wire from the root,
       against 292 um for the farthest balanced sink, so its offset comes
       only from the omitted clock gate (about 24 ps at FF). Making up the
       missing 16 ps delays every balanced sink and takes the estimated
       insertion from 327 to about 355 ps with an LVT trunk.
     - medium
     - The bank macros are flipped (R180 and MX) and the link macro sits
       low in the row, which brings every bank and link clock pin about
       83 um nearer the root. The pins are then early enough without
       delaying any balanced sink.
     - clock report after clock tree synthesis, insertion at every corner
     - open
   * - D4
     - The row draws the link macro against P0a with no channel. Its 75
       signal pins are on one edge, which faces either the core edge or
       P0a's pinless back, and neither leaves room for rows or routes.
     - medium
     - The link macro is placed in R180 with its pins facing a 6 um channel
       between it and P0a.
     - the floorplan check in CI, global routing
     - open
   * - D5
     - The plan leaves about 880 ps for logic in a flop-to-flop path at SS.
       With the derated clock to Q (79 ps), setup (25 ps), uncertainty
       (30 ps) and 12 ps of derate on the divergent clock, only 813 ps
       remain at the Liberty's values. A stage built to 880 ps fails by
       about 65 ps after placement.
     - low
     - Synthesis and the pipeline plan use 815 ps a stage at SS.
     - synthesis timing at SS, placed timing
     - open
   * - D6
     - The plan gives the block the whole 3% static drop from its bump
       landings. The chip's own drop between the package and those
       landings adds to it, and the chip exceeds 3% as soon as its share is
       above zero.
     - medium
     - The block takes 2.0% of each rail and leaves 1.0% to the chip. The
       project's drop estimate (``make ir-drop``) fails a rail over 2.0% as
       well as over 3%. The sign-off ``ir`` check holds the 3% alone,
       because the sign-off command takes no tighter drop limit beside the
       specification's.
     - ``make ir-drop`` on the placement for the share, sign-off ``ir``
       check for the 3%
     - open: the last whole sign-off run, on pass_z (the route of the RTL
       before the credit check mend, judged from main's checkout at
       4e591cd), gives 1.75% on ``VDD`` (12.2 mV) and 1.67% on ``VSS``
       (11.7 mV) with the feed points under each bump's pad, within the
       share. pass_zc, the layout of main's RTL, has the same grid and
       placement and has not been measured by it yet.
   * - D7
     - With M9 straps 50 um apart for each net, the 0.018 um followpin
       rails (27.8 ohm/um for M1 and M2 together) carry 1.7 uA/um over
       50 um spans at the planning power. They drop 15 mV, 2.1% of 0.7 V,
       before the mesh and bumps add anything.
     - high
     - The rails join the mesh through M5 straps 10.8 um apart for each
       net, with a via stack at every crossing of an M5 and an M8 strap
       of its net. The rails then drop about 0.7 mV.
     - sign-off ``ir`` check
     - open
   * - D8
     - In shift, ``dft_se`` is held at 1 by case analysis, and the timer
       then passes no clock edge through the ``ICGx1`` gates. The flow's
       hold repair leaves the scan hops behind every clock gate untimed,
       while sign-off times them at FF.
     - medium
     - The flow's shift-mode constraints leave ``dft_se`` free. The signed
       constraints keep the case analysis.
     - sign-off hold in shift at FF, the scan shift simulation
     - open
   * - D9
     - Input ports have a minimum delay of 0 and their registers may sit
       25 ps after the mean arrival. About 340 inputs need about 43 ps
       between pin and register at FF. The hold-buffer budget had no share
       for them.
     - low
     - A 60 um2 share for input ports, taken from the reserve.
     - hold-buffer report
     - open
   * - D10
     - When every staging slot is full, the cell writer gives the next
       word the slot that a pair writes in this cycle. The fallback took
       the pick of the lowest pair not being read, even when that pair had
       nothing to write, so with 21 words staged and only pair 1 writing
       the next word found no slot and was lost, and stale bytes reached
       the east port.
     - high
     - The fallback takes only the pick of a pair that has a write request
       and is not being read.
     - bench run ``near_empty`` at seed 1, whose line-rate burst fills the
       staging
     - passed (bench, commit 1edec31)
