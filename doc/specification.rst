SAFRANBOLU-OFS specification
============================

SAFRANBOLU-OFS is a flat ASAP7 block that buffers packets from the upstream
queue manager, shapes each client to its ODUflex rate and maps the shaped
stream into 256-bit words for the ODUC2 framer. It carries 200 Gb/s of client
load at a core clock of 1.0 GHz. The top module is ``safranbolu_ofs`` and it
is the only level. The chip carries four of these shapers, one per ODUC2 line.

This document is the specification that the RTL, the reference model and the
testbench are written from. The ports and registers are given in full in the
interface specification (doc/interface.rst), and the integration notes
(doc/integration.rst) list what the queue manager and the framer must do.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``N_CLIENTS``
     - 24 (legal 24, 32, 40)
     - clients served, in groups of eight
   * - ``CLIENT_BITS``
     - 6
     - width of every client number
   * - ``N_GROUPS``
     - ``N_CLIENTS / 8``
     - scheduler groups

The default of ``N_CLIENTS`` is 24, the legal value whose synthesized cell
count is nearest the 50,000 cells of the first plan. The testbench never
overrides it. Throughput does not depend on it.

Size
~~~~

At 24 clients the block has about 146,000 cells, about 27,000 of them scan
flops, and 17 macros. This is the planned size, and every budget of the
implementation document is derived from it. Trial synthesis of the full RTL
gave 138,196, 158,000 and 179,681 cells at 24, 32 and 40 clients, with
22,720 to 28,011 flops (run record Synthesis size at 24, 32 and 40 clients,
section Second run on the restructured RTL). About 4,800 cells a client
scale with ``N_CLIENTS``, and about 100,000 do not, most of them in the
packet buffer's write staging, per-client reader records and bank-pair
rotators. The synthesized netlist of run pass_j (commit 09df5be) has
145,995 cells, the macros included, and 27,232 flops that the scan stage
replaces with scan flops.

The size sets these rules:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Checked by
   * - cells
     - at most 292,000, twice the planned size
     - sign-off size check
   * - scan chains
     - 16, each inside one clock domain and balanced within it (lengths
       differ by at most one flop), at most 2,000 flops each
     - floorplan check (count, domain and length), scan shift run
   * - hold buffers
     - under 10% of the standard-cell area measured on the same database
     - hold-buffer report

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Contents
   * - ``core_clk``
     - 1.0000 ns
     - chip packet PLL, synchronous with the queue manager
     - everything but the egress read side and the register port front end
   * - ``odu_clk``
     - 1.2161 ns (822.3 MHz)
     - framer, asynchronous
     - egress FIFO read side, egress output stage, ramp tick input
   * - ``reg_clk``
     - 10.0 ns
     - management, asynchronous
     - register port front end
   * - ``scan_clk``
     - 10.0 ns
     - tester
     - every register in shift mode

In the functional mode (``func``) you hold ``dft_mode`` and ``dft_se`` at 0.
In the scan shift mode (``shift``) both are 1, and a test clock multiplexer at
the root of each functional tree selects ``scan_clk``. Capture with
``dft_se`` = 0 and ``dft_mode`` = 1 runs at ``scan_clk`` too, but it is not a
signed mode.

Data path
---------

Ingress
~~~~~~~

The queue manager sends at most one 256-bit word per ``core_clk`` cycle on
the west port. Byte ``i`` of a word is ``ing_data[8*i+7:8*i]``, and byte 0 is
the first byte of the stream. Words of different clients may interleave. The
words of one client arrive in order, from start to end of packet, and packets
are 64 to 9,600 bytes long. ``ing_empty`` counts the unused bytes at the top
of an end-of-packet word (0 to 31). It is ignored on other words.

Every accepted word is appended to its client's chain of cells, packet after
packet with no gap. The ingress checks each word in this order:

#. A client number of ``N_CLIENTS`` or more: the word is dropped and
   ``DROP_RANGE_COUNT`` is incremented.
#. The word would open a new cell and the client has no credit left: the word
   is dropped and ``DROP_CREDIT_COUNT`` is incremented. No credit was spent on
   it by a correct queue manager.
#. The packet order check. A word without ``ing_sop`` while the client is
   outside a packet (a missing start), or a word with ``ing_sop`` while the
   client is inside a packet (a missing end), is stored as a void word and
   ``VOID_WORD_COUNT`` is incremented. A void word leaves the client outside
   a packet, so the rest of a packet whose start was void is void too, up to
   and including its end word.

A void word fills its place in the cell, so the cell still completes and
returns its credit, but it carries no data bytes and the reader skips it.
Because a void word is always followed by a packet start or by nothing, the
fill bytes that a void word can cause (below) land between packets.

Credits
~~~~~~~

The queue manager spends one credit for every four words that it sends to a
client, counted across packets. The block spends the matching credit when a
client's word opens a new cell. The block keeps, for each client, the cells
that it holds (open, full or being read) and the credits that the queue
manager still holds. A client may claim ``QUOTA`` + 1 cells, held or
promised, because its last cell is freed only when its next cell opens (see
Cell buffer). The block therefore returns one credit to a client
(``ing_crd_valid`` high for one cycle with ``ing_crd_client``) while its
held cells plus outstanding credits are at most ``QUOTA`` and the queue
manager holds fewer than ``QUOTA`` of its credits. The block also counts the
cells held and the credits outstanding over all clients, and returns a
credit only while that count, the credit included, stays at or below the 256
cells of the buffer. The free cells therefore cover every outstanding credit,
whatever order you write the quotas in. At most one credit is returned per
cycle, and deficits are served round robin over the clients. A returned
credit counts for the words sampled after the edge at which the queue manager
takes it: a word sampled at that same edge spends a credit held before the
return, and is dropped as above when the queue manager held none.

The queue manager resets its credit counters for this block to zero with
``core_rst_n``. After a core reset the block therefore issues every client's
whole quota, and it does the same after you raise a ``QUOTA``, as far as the
buffer count allows. After you lower a ``QUOTA``, freed cells are not returned
until the client is within its new quota, so the credits of a raised client
can wait until the lowered clients have spent their credits and their cells
have been read. You must keep the sum over clients of (``QUOTA`` + 1) at or
below 256, so that every client can claim its quota and its last cell at
once.

Cell buffer
~~~~~~~~~~~

A cell is four words (128 bytes). The buffer holds 256 cells in four bank
pairs. Each pair is two 256 x 128 macros side by side, low and high halves of
the word, with the cell number as the row. Word ``k`` (0 to 3) of a cell
belonging to client ``c`` is stored in pair ``(k + c) mod 4``. Consecutive
words of a client's stream are therefore always in consecutive pairs, across
cell boundaries too, and clients that reach word 0 together use different
pairs.

Free cells are kept in a 256-bit map. A cell is taken when a client's word
opens it and freed when the reader has consumed its last data byte (or
passed its last void word) and the client's next cell is open. The last
cell of a client is therefore held until its next word arrives, so after a
drain a client that has sent anything holds one cell, and the queue manager
holds ``QUOTA`` credits for it. With ``QUOTA`` 1, the one credit opens the
next cell, which lets the last one go.

The writer holds one free cell on offer in a register, and a word that opens
a cell takes it. The next offer is searched in two cycles. The first cycle
finds the two lowest free cells of each group of 16, without the offered cell,
and the second picks the lowest group with a cell other than the one on offer.
A cell released in the cycle before is not yet in the groups, so it is
offered when no group has a cell.

A word that would open a cell is dropped as ``DROP_CREDIT`` when no cell is
free for it once the word ahead of it in the ingress check has taken its own.
Because the free cells cover every outstanding credit, a word sent with a
credit is never dropped this way.

The link memory (256 x 32) holds for each cell its next-cell pointer in bits
7:0 and, for word ``k``, an end-of-packet flag and a 5-bit empty count in bits
``8+6k+5`` and ``8+6k+4:8+6k``. A void word is coded as end-of-packet 0 with
an empty count of 31. The memory has no write mask, so a cell's row is
written once, when the client's next cell is opened. Until then the flags of
the open cell are held in the writer's registers for that client, and the
reader takes them from there. The row reaches the memory through a queue in
the reader, which shares the memory's one port with the reader's fetches
(see Reader and aligner).

Write staging
~~~~~~~~~~~~~

Accepted words wait in the write staging until their pair is free of reads.
The staging is one pool of 22 slots shared by the four pairs. Reads have
priority over writes. In every cycle each pair that no read uses writes its
oldest staged word. A pair may therefore write a later word of a client
before an earlier word that waits in another pair, and the words of one
client spread over the four pairs like the words of different clients. Every
staged word can be written, so the staging cannot deadlock.

Each pair's slot is picked a cycle ahead and registered. The pick is the
oldest slot of the pair that remains after the cycle's write, and the word
arriving in that cycle is picked only when its pair has no other slot, so a
word can be written in the cycle after it arrives. A pair that a read takes
writes nothing and keeps its pick. The free slot for the next word is found
in the ingress check cycle in the same way.

A word counts as queued for the reader, and its bytes count as fill, only
once it and every earlier word of its client have been written. Each slot
records where its word starts in the client's byte stream, taken from the
client's accepted-byte count. In the cycle after a pair writes a word, the
writer looks up the oldest word of that client still staged, the word in the
writer stage included, and moves the client's queued position to that word's
start, or to the client's accepted-byte count when none is staged. The bytes
between the queued position and the bytes already reported go to the reader
on four report lanes. Lane ``k`` serves the clients whose number is ``k``
modulo 4, round robin, and carries up to 63 bytes a cycle, so a client
catches up at almost two words a cycle after an earlier word was written
late. A word that is written in order is reported to the reader three cycles
after the cycle in which its pair writes it.

The west port has no ready signal, so the staging must never overflow. The
writer registers ``stage_hold`` when the words staged after this cycle's
writes, plus the word in the ingress check, reach the high-water mark of 20.
The scheduler makes no grant in the cycle that ``stage_hold`` is set. Each
cycle with ``stage_hold`` set is a lost grant cycle (bank contention), and the
capacity run of the testbench fails if one occurs.

The mark is two below the pool size for this reason. At most one word
arrives per cycle, so the count rises by at most one per cycle, and the
first cycle at the mark holds exactly 20. The two grants already decided
still read in the next two cycles, so at most 21 slots are occupied at the
start of any cycle, and an arriving word always finds a free slot. In the
third cycle no read is made, and the pair of the oldest word writes it, so
the count cannot rise further while the hold lasts. In the capacity run of
the testbench the staged words stay at or below 9. Runs of one client's
words sent back to back, as long as its credits allow, take them no higher,
so neither has a hold.

Scheduler and shaper
--------------------

Each client is a constant-rate ODUflex stream of 256-bit words, set by its
token bucket. Data in the queue is not a condition for a grant: a client with
an empty queue still gets its words, filled with stuff bytes.

A client is eligible when its bucket is not negative. The scheduler grants at
most one word per cycle, and none while any of these holds: the context sweep
after reset is running, ``stage_hold`` is set, or the egress FIFO lacks room
for every grant in flight. Level one is a weighted round robin over groups
that have an eligible client. A group keeps the grant for up to
``GROUP_WEIGHTS[g]`` consecutive grants while it has an eligible client, then
the next group with an eligible client takes it. Level two is a plain round
robin over the eligible clients inside the group.

``RATE`` is the client's word rate in units of 2\ :sup:`-16` words per core
cycle. ``BURST`` is the bucket depth in words. On every grant of client ``c``
the bucket is updated as

``tokens = min(tokens + RATE * cycles_since_last_grant, BURST) - 1``

in units of 2\ :sup:`-16` words. ``cycles_since_last_grant`` counts from the
client's previous grant, or from its row of the context sweep, and ``RATE`` is
the value at the grant (for the client under resize, the ramp rate plus the
trim). After a core reset every bucket holds -1 word, so a client is first
granted once it has earned a whole word, and a client with ``RATE`` 0 is never
granted. A client that has not been granted for more than 2\ :sup:`25` cycles
gets a full bucket on its next grant.

The credit term is formed by one shared multiplier over two pipeline stages,
so no multiplier is in the loop. The add, saturation compare and forwarding
take one cycle, so a client granted on consecutive cycles sees its own
previous result. Context macros 0 and 1 hold the bucket state, one client per
row, and bits that the table does not name are written as 0. The sweep writes
the current cycle count into macro 0 and -1 word into macro 1.

.. list-table::
   :header-rows: 1

   * - Instance
     - Bits
     - Field
     - Written
     - Read
   * - ``u_context_bucket_0``
     - 25:0
     - free-running cycle count at the client's last grant
     - cycle 2 of every grant
     - cycle 1 of every grant
   * - ``u_context_bucket_1``
     - 25:0
     - tokens after the last update, two's complement
     - cycle 8 of every grant
     - cycle 5 of every grant

Eligibility is kept in flops and is updated in cycle 9 of every grant. The
update judges the bucket at the first grant that it can still allow, ten
cycles after the grant, and counts every grant of the client made since as
already spent. When that value is negative, the client's recovery counter is
loaded with it and adds ``RATE`` every cycle until it is no longer negative.
For the client under resize the counter adds the ramp rate plus the trim
instead, taken one cycle late, so its count carries on from the bucket when
a resize starts and when it ends. The bucket itself is exact, so every client receives exactly its ``RATE`` in the
long run while its bucket stays below ``BURST``.

Note that the first grant of a client reaches the flags only in cycle 9, so
a client granted on consecutive cycles can take up to ten words before its
flag falls, even with less in its bucket. The bucket then goes negative by
the difference (at most 10 words) and the client waits to match. Every later
update counts the grants made since, so the excess does not build up.

Grant pipeline
--------------

Cycle ``k`` is the cycle that ends with the ``k``-th rising edge after the
grant decision.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - arbiter picks client ``c``, grant register loaded at its end
   * - 1
     - ``grant_valid`` and ``grant_client`` seen by the packet buffer; read
       address ``c`` on context macros 0, 2 and 3; rate and burst of the
       client; the mapper forms ``n``, the data bytes of this word, from
       per-client flops
   * - 2
     - last grant time captured from macro 0, and this grant's time written
       to it; the read request (``c``, ``n``) is registered at the start of
       this cycle, and the reader registers the bank-pair addresses at its end
   * - 3
     - bank-pair read; time since the client's last grant; Cm multiples for
       the data mask
   * - 4
     - read data captured in the pair's channel; credit multiply, first
       stage; data mask and stuff counts
   * - 5
     - window multiplexer and aligner, mapper input register at its end;
       credit multiply, second stage; read address ``c`` on macro 1;
       placement controls
   * - 6
     - byte placement, egress FIFO write register at its end; bucket terms
       and forwarding of older results
   * - 7
     - bucket add, saturation and forwarding; egress FIFO write
   * - 8
     - tokens written to macro 1
   * - 9
     - eligibility of the client updated

A grant reaches the mapper input register in six cycles. A grant of the same
client in the previous cycle is not yet in macro 0, and the elapsed time is
then one cycle. The results of the client's grants in the three previous
cycles are not yet in macro 1, and they are forwarded to the update instead.

Reader and aligner
~~~~~~~~~~~~~~~~~~

Each client has a read position: cell, word and byte offset in its stream.
The reader also keeps, for each client, the link rows of the cell at the
position and of the next three cells of its chain. A grant and the window
after it use only the first three rows, and the fourth is margin for the
times when cells pass faster than rows arrive. A row is copied when the
writer writes it, or fetched from the link memory, and a row is never
fetched for the client's open cell.

The link memory has one port for the writer's rows and the reader's
fetches. The reader queues the writer's rows, up to ``N_CLIENTS / 2`` of
them, and writes them oldest first. A row for a cell whose row from its previous
use is still queued replaces that row. A fetch of a cell whose row is still
queued takes the row from the queue. In each cycle the port serves the first
of these that waits:

#. the oldest queued row, when the queue is full
#. a fetch for a marked client
#. the oldest queued row
#. any other fetch

A client is marked while one of its grants is in cycle 2, 3 or 4 of the
grant pipeline, so a client granted on consecutive cycles stays marked
through the two cycles after its word 7.

The reader starts at most one fetch per cycle, and a client has at most one
fetch in flight. Each client asks for the first missing row of the four,
also while its record waits for the result of a grant. The pick takes a
marked client first, and otherwise goes round robin over the asking
clients, starting after the last client picked. The fetch is issued in the
cycle of the pick, and the row is in the client's record from the third
cycle after the pick. When the client still lacks its fourth row then and
the row names a closed cell, the row of that cell is fetched in that same
cycle without a new ask. A client therefore gains a row every three cycles
until it holds four.

This keeps the rows of a client granted in every cycle that the word-7 rule
allows ahead of its position, at every Cm and whatever the other clients
write. A word that opens a cell brings one row, and a client opens a cell
with every fourth of its words, so in any run of ``L`` cycles the writer
shows at most ``(L + 3 * N_CLIENTS) / 4`` rows, and at most ``N_CLIENTS`` in
consecutive cycles. The granted client's fetches take at most one cycle in
three, so at most ``N_CLIENTS / 3 + 1`` rows wait behind them. The rest of
the queue is room for the fetches of the clients granted in the two cycles
after its word 7. The client takes at most eight grants in ten cycles, and a
grant takes at most 32 bytes. Four words of packets of 64 bytes or more hold
at least 66 data bytes, so a cell lasts at least two grants, and on average
at least 2.7 grants (3.4 cycles), which is the case of 65-byte packets at
Cm 256. With full words a cell lasts four grants (five cycles). The client
therefore passes cells more slowly than it gains rows, and its fourth row
covers the frames in which cells pass faster.

The reader sees the writer's open cells, accepted words and rows one cycle
after the writer shows them. This is safe because a word's bytes reach
``client_fill`` no earlier than two cycles after the reader sees the word.
A read covers the word at the position and the next one. When the second
word ends a packet with fewer valid bytes than the grant still needs, the
read also covers the third word, which opens the next packet and is full
because packets are at least 64 bytes. The aligner takes ``n`` bytes from this window of up to 96
bytes. The valid bytes of an end-of-packet word are bytes 0 to
``31 - empty``, and a void word has none. The position then moves past the
``n`` bytes and past any void word in the window.

A grant needs at most ``n`` bytes, and the Cm rule below never asks for more
bytes than are queued. When the window still runs short (a void word, or an
illegal packet shorter than 64 bytes), the missing bytes are sent as the fill
byte 0x00 and counted in ``UNDERRUN_BYTE_COUNT``. ``client_fill`` drops by
``n`` at the end of cycle 2, and the bytes that the window could not supply
are added back three cycles later. Written bytes are added one cycle after
the bank write reports them. Additions may come late because a late addition
only understates the fill, while a removal is never delayed. A window whose
first word is not known yet leaves the position where it is.

When the position reaches the end of a cell whose next cell does not exist
yet, it stays at the end of word 3. The cell is freed by the first grant
after the next cell opens, and grants with ``n`` = 0 count.

The reader takes the granted client's record in cycle 1, from
``grant_valid`` and ``record_select`` (one-hot copies of the grant register),
so that cycle 2 only compares the reach of the grant with the word ends held
in the record and selects the new position. Every client's position is
brought up to date in every cycle for its own record, so the lookup is a
plain one-hot select of those positions. When the same client is granted in two
consecutive cycles, the second grant starts from the first one's result.
The new position is written to the client's record in cycle 3, so a grant
of the same client two cycles later takes it from the result register in
its cycle 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Reader
   * - 1
     - record of ``grant_client``: position, link rows, open cell of the
       writer, byte counts of the three words of the window
   * - 2
     - reach, word ends, new position and its window; bank-pair addresses,
       read enables and the window for the aligner registered
   * - 3
     - bank-pair read; each pair's rotation and byte range registered; new
       position written to the client's record
   * - 4
     - each pair rotates its word as it is captured
   * - 5
     - aligner merges the captured words under byte ranges into
       ``align_data``

GMP mapper
----------

A client's GMP frame is 8 words, so P = 256 byte positions, and the
sigma-delta arithmetic is modulo 256. Byte ``j`` (1 to 256) of the frame
carries data when ``(j * Cm) mod 256 < Cm`` and stuff otherwise. Word ``w``
(0 to 7) of the frame covers bytes ``32w + 1`` to ``32w + 32``, so it carries

``n = floor((w + 1) * Cm / 8) - floor(w * Cm / 8)``

data bytes. The data bytes are the client's queued bytes in order, without
the empty bytes of end-of-packet words and without void words. Stuff bytes
are 0x00. Byte ``i`` of the east word is frame byte ``32w + i + 1``, and the
data bytes take the data positions in ascending order.

Cm for the next frame is decided when word 7 of the current frame is
granted:

``Cm = min(clamp(accepted + fill - target, CM_MIN, CM_MAX), fill, 256)``

Here ``clamp(x, lo, hi)`` is ``min(max(x, lo), hi)``, so ``CM_MAX`` wins
when ``CM_MIN`` is above it.

``fill`` is the client's queued bytes not yet claimed by any grant, word
7's own bytes removed. ``accepted`` is half the count of the client's data
bytes accepted at the ingress over the current frame and the one before,
and the sum is rounded down before the clamp. A client is granted in bursts
of several words, so its frames last from 0.2 to 2 times their nominal
length. With a count over one frame, a single short frame would set a low Cm
and push fill far above its target in the next frame. ``target`` is the
client's ``TARGET_FILL``. For the client under resize it is the middle of
the PI loop's bounds instead, and for a client that has accepted
nothing for ``IDLE_FRAMES`` frames in a row, counting the frame that the
decision ends, it is zero, so that the last
bytes before a client goes quiet are sent. The cap at ``fill`` means that a
frame never promises bytes that have not arrived, so a fall in load never
puts fill bytes inside a packet. A client's first frame after reset has
Cm = 0.

The decision takes three cycles and the new Cm is stored at the end of
cycle 3 of the word 7 grant. The scheduler therefore does not grant that
client in the two cycles after its word 7. Other clients take those cycles,
so no grant cycle is lost while another client is eligible.

Context macros 2 and 3 hold the decision state, one client per row. Both are
read in cycle 1 of every grant, with the data used on word 7, and written at
the end of cycle 3 of word 7. Bits that the table does not name are written
as 0, and the sweep writes 0.

.. list-table::
   :header-rows: 1

   * - Instance
     - Bits
     - Field
   * - ``u_context_mapper_0``
     - 15:0
     - the client's accepted-byte count (``client_accepted``) at its last
       decision
   * - ``u_context_mapper_0``
     - 31:16
     - bytes accepted in the frame before the last decision, modulo 65,536
   * - ``u_context_mapper_1``
     - 3:0
     - decisions in a row with nothing accepted, held at 15

The data bytes arrive at bytes 0 to ``n - 1`` of the mapper input register
and move up to the data positions through five stages of byte multiplexers,
with shifts of 16, 8, 4, 2 and 1 bytes. Each byte moves up by the number of
stuff positions below its place, which never decreases from one data byte to
the next, so no two bytes meet in a stage. The stage controls depend only on
Cm and the word number, and they are formed in cycles 3 to 5.

The east port carries the client number as ``egr_tag``, ``egr_sof`` on word 0
of each frame, and the frame's Cm as ``egr_cm`` on every word.

Resize
------

You start a hitless resize by writing ``RESIZE_CONTROL`` with the client and
the start bit. The ramp controller takes the client's ``RATE`` as its start
and, on every synchronized ``egr_ramp_tick``, moves its rate one
``RESIZE_STEP`` towards ``RESIZE_NEW_RATE``, so the rate is linear in ticks.
Both registers are read at every tick.
Meanwhile the PI loop samples the client's fill every ``PI_INTERVAL`` cycles
and forms the error ``fill - (PI_FILL_LOW + PI_FILL_HIGH) / 2``. The trim is

``(64 * error) >>> KP_SHIFT + (64 * integral) >>> KI_SHIFT``

clamped to plus or minus ``PI_TRIM_LIMIT``, where ``integral`` is the sum of
the sampled errors. While the trim is held at a limit, a sample that pushes
toward that limit is not added to the integral.
With the reset settings the loop samples every 64 cycles and the trim is
8 rate units per byte of error plus a quarter of the integral. The factor
of 64 is there because the Cm rule cannot drain fill faster than the rate
allows. A client loaded at 92% of its rate
has 8% headroom, so a trim of a few percent (what the shifts alone gave)
leaves fill above ``PI_FILL_HIGH`` through a ramp. The shaper uses the ramp rate plus
the trim for that client, held between 0 and 65,535. When the ramp rate
reaches the new rate, the resize ends, ``RATE`` takes the new rate and the
trim returns to zero, so a resize whose new rate equals ``RATE`` ends at
once. Only one resize runs at a time, and a ``RESIZE_CONTROL`` write during
a resize is ignored whole. ``PI_FILL_MIN`` and ``PI_FILL_MAX`` record the
least and greatest fill sampled during the last resize.

Egress
------

The egress FIFO is 64 words of 256 bits in four 64 x 64 two-clock macros,
with the tag, start of frame and Cm in a flop sidecar. Write and read
pointers cross as Gray codes through two-stage synchronizers. The output
stage reads ahead of the framer and holds up to three words: the two
entries of a skid buffer and the read data held at the macro outputs. A word
crosses the east port when ``egr_valid`` and ``egr_ready`` are both high, and
``egr_ready`` drives only register enables of the output stage.

The core side counts free entries from its write pointer and the
synchronized read pointer, so ``fifo_free`` is never more than the true free
space. The scheduler counts its own grants from decision to FIFO write, and
grants only while ``fifo_free`` exceeds them.

The ramp tick crosses as a toggle in the odu domain, a two-stage
synchronizer and an edge detect in the core. Ticks that arrive while the
egress is flushed (``EGRESS_UP`` = 0) are dropped, so an odu reset never
produces a false tick.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. All other registers use a synchronous reset
from such a synchronizer. The core domain's synchronizer drives fourteen copies
of its second stage, one for each load group, which are plain registers and
follow it one edge later, so that the raw reset reaches the two synchronizer
stages alone. The core logic therefore enters and leaves reset one cycle
later than the odu and register domains do behind theirs. With ``dft_mode`` = 1 the synchronizer outputs are
bypassed by the reset pins.

The cell writer, the ingress checks and the accepted-byte counters take the
core reset through registers of their own, because the synchronizer output
reaches them late across the die. They enter and leave reset one cycle after
the rest of the core. The west port registers stay on the synchronizer
output, so the first word taken is the one sampled at the fourth rising
``core_clk`` edge after ``core_rst_n`` rises, and it is checked against the
reset state. The words sampled at the first three edges are neither stored
nor counted.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``core_rst_n``
     - Returns every core register, configuration included, to its reset
       value and discards every queued cell. The sweep then writes the reset
       value into rows 0 to ``N_CLIENTS - 1`` of the four context macros, one
       row a cycle, and the scheduler grants nothing until it ends. The block
       then issues every client's quota as credits, and ``INIT_DONE`` rises
       once every client's cells held plus credits returned have reached its
       quota. The egress FIFO is flushed by the handshake below. The words in
       the output stage and those that the odu side reads before the flush
       reaches it, at most ten in all, still leave in order. A register
       access whose ``cfg_ack`` has not risen when the core logic enters
       reset is performed again after the reset ends, so a read returns the
       register's value and a write takes effect on the reset configuration
       before ``cfg_ack`` rises.
   * - ``odu_rst_n``
     - Clears the odu side of the egress FIFO and the output stage, so
       ``egr_valid`` falls as soon as the reset is asserted. The core side flushes the FIFO through the
       handshake, and the scheduler grants nothing until both sides have left
       the flush. Words in the FIFO are lost, and no word is duplicated or
       reordered.
   * - ``reg_rst_n``
     - Clears the register port front end, so ``cfg_ack`` falls as soon as
       the reset is asserted. An access
       whose request the core side had already taken completes in the core;
       its acknowledge is not seen. You repeat any access that was in flight.

The egress flush is a handshake. When either side is reset, each side holds
its own pointers and its synchronized copy of the other side's pointer at
zero, and leaves the flush only when a second level synchronizer shows that
the other side has cleared its pointers too.

No port accepts a transfer while the logic behind it is in reset. The odu
and register logic leaves reset at the second rising edge of its clock after
its reset pin rises, when the synchronizer releases, and the core logic at
the third. The west port is covered by the credits, which the
queue manager holds at zero during a core reset, and a word that arrives
before the core leaves reset is neither stored nor counted. A credit return
is never presented while the core is in reset. Hold ``core_rst_n`` low across
at least one rising ``core_clk`` edge. A shorter pulse can leave the credit
presented before it on ``ing_crd_valid`` at the next edge, where a queue
manager that has already left its reset takes it, and the two credit counts
then differ by one.

The register port follows the core reset in ``reg_clk`` through a reset
synchronizer of its own, fed by the port's copy of the core reset. From the
moment that copy is asserted until two ``reg_clk`` edges after it releases,
the acknowledge synchronizer is held clear and no acknowledge is taken. The
request stays up, and the core performs the access again once it has left
reset. The core writes the read data on the edge on which it raises its
acknowledge and never clears it, so the data that ``cfg_ack`` presents had
settled before ``cfg_rdata`` sampled it. Note that the core logic enters
reset at the second ``core_clk`` edge after ``core_rst_n`` falls, so
``cfg_ack`` can still rise up to one ``core_clk`` cycle after the pin falls.
Such an access was completed before the reset and is not repeated, and a
write of it is cleared by the reset. With ``dft_mode`` = 1 this synchronizer
is not bypassed, and it releases two ``scan_clk`` edges after
``core_rst_n`` rises.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``safranbolu_ofs``
     - all
     - top: ports, clock and reset unit, units below
   * - ``ofs_clock_reset``
     - all
     - test clock multiplexers (``ofs_clock_mux``), reset synchronizers
       (``ofs_reset_sync``) and their scan bypass
   * - ``ofs_packet_buffer``
     - core
     - groups ``ofs_ingress``, ``ofs_cell_writer``, four ``ofs_bank_pair``,
       ``ofs_cell_reader`` and ``ofs_aligner``
   * - ``ofs_ingress``
     - core
     - input registers, client range, credit and order checks, drops and
       counters
   * - ``ofs_cell_writer``
     - core
     - open cell per client, free-cell map, write staging, link writes,
       credit return
   * - ``ofs_bank_pair``
     - core
     - two ``ofs_sram_256x128`` with their address, write-data and
       read-capture registers
   * - ``ofs_cell_reader``
     - core
     - read position per client, window read, void-word skip, cell release
   * - ``ofs_aligner``
     - core
     - ``n`` data bytes from the window at the client's byte offset
   * - ``ofs_grant_engine``
     - core
     - groups ``ofs_scheduler``, ``ofs_shaper``, ``ofs_ramp_pi``,
       ``ofs_gmp_mapper`` and the four context macros
   * - ``ofs_scheduler``
     - core
     - two-level arbiter, one grant per cycle
   * - ``ofs_shaper``
     - core
     - token buckets (context macros 0 and 1), eligibility
   * - ``ofs_ramp_pi``
     - core
     - ramp controller and PI fill loop for the client under resize
   * - ``ofs_gmp_mapper``
     - core
     - Cm per frame (context macros 2 and 3), data mask, byte placement
   * - ``ofs_egress_fifo``
     - core to odu
     - four ``ofs_regfile_64x64``, Gray pointers, tag sidecar, flush
       handshake, output skid buffer
   * - ``ofs_tick_sync``
     - odu to core
     - ramp tick toggle, synchronizer and edge detect
   * - ``ofs_cfg_port``
     - reg to core
     - four-phase handshake across the two domains
   * - ``ofs_cfg_regs``
     - core
     - configuration and status registers, counters
   * - ``ofs_first_one``, ``ofs_first_two``, ``ofs_first_value``
     - core
     - lowest set bits and their values, for the free-cell map and the
       staging and fetch picks
   * - ``ofs_prefix_adder``
     - core
     - parallel-prefix adder of the bucket loop
   * - ``ofs_sync``, ``ofs_reset_sync``, ``ofs_clock_gate``,
       ``ofs_clock_mux``
     - any
     - two-stage synchronizer, reset synchronizer, clock gate (ICGx1), test
       clock multiplexer
   * - ``ofs_sram_256x128``, ``ofs_sram_256x32``, ``ofs_regfile_64x64``
     - any
     - wrappers of ``fakeram_256x128``, ``fakeram7_256x32`` and
       ``fakeregfile_64x64``

Signals between the unit groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per-client values travel as flat vectors, client ``c`` in bits
``[W*c +: W]``. Every signal below leaves its unit from a flop unless the
table says otherwise.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Width
     - Meaning
   * - ``stage_hold``
     - packet buffer, grant engine
     - 1
     - make no grant in this cycle
   * - ``client_fill``
     - packet buffer, grant engine and registers
     - 16 per client
     - queued bytes not yet claimed by a read request
   * - ``client_accepted``
     - packet buffer, grant engine
     - 16 per client
     - data bytes accepted at the ingress, free running, wraps
   * - ``grant_valid``, ``grant_client``
     - grant engine, packet buffer
     - 1, 6
     - the grant register, valid in cycle 1, one cycle ahead of the read
       request of the same grant
   * - ``record_select``
     - grant engine, packet buffer
     - 4 x ``N_CLIENTS``
     - four equal one-hot copies of the pick in the grant register, valid
       with ``grant_valid``; each selects one part of the reader's records
   * - ``read_valid``, ``read_client``, ``read_bytes``
     - grant engine, packet buffer
     - 1, 6, 6
     - read request of cycle 2, ``read_bytes`` = ``n`` (0 to 32); one per
       grant, ``n`` = 0 included
   * - ``read_bytes_copies``
     - grant engine, packet buffer
     - 4 x 6
     - four equal copies of ``read_bytes`` for the reader's new position
   * - ``align_valid``, ``align_client``, ``align_bytes``, ``align_data``
     - packet buffer, grant engine
     - 1, 6, 6, 256
     - mapper input register, exactly four cycles after the request; bytes 0
       to ``n - 1`` hold the data in order, all other bytes are 0x00
   * - ``init_done``
     - grant engine, packet buffer and registers
     - 1
     - context sweep ended
   * - ``fifo_write``, ``fifo_data``, ``fifo_tag``, ``fifo_sof``,
       ``fifo_cm``
     - grant engine, egress FIFO
     - 1, 256, 6, 1, 9
     - one mapped word
   * - ``fifo_free``
     - egress FIFO, grant engine
     - 7
     - free entries seen from the core side (0 while the FIFO is flushed)
   * - ``egress_up``
     - egress FIFO, registers
     - 1
     - no flush in progress
   * - ``ramp_tick``
     - tick synchronizer, grant engine
     - 1
     - one core cycle per ramp tick

RTL freeze
----------

The RTL is frozen at commit 0f18f2f at 24 clients. Its routed layout has
26,166 um2 of standard cells and 13,460 um2 of macros, and the outline is
fixed at 357.696 x 223.560 um (1.600 to 1) at 52% utilization. After the
freeze, an RTL change needs a reason from a report, a review or a failing
test, which its commit names.
