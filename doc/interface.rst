SAFRANBOLU-OFS interface
========================

This document gives every port and register of ``safranbolu_ofs`` as the
queue manager, the framer, the management processor and the tester see them.
The behaviour behind them is in the specification (doc/specification.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz, enters on the south edge below the die centre
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, west edge
   * - ``ing_valid``
     - in
     - 1
     - core_clk
     - a word is on the bus
   * - ``ing_sop``, ``ing_eop``
     - in
     - 1 each
     - core_clk
     - start and end of packet
   * - ``ing_empty``
     - in
     - 5
     - core_clk
     - unused top bytes of an end-of-packet word
   * - ``ing_client``
     - in
     - 6
     - core_clk
     - client number
   * - ``ing_data``
     - in
     - 256
     - core_clk
     - data, byte 0 in bits 7:0
   * - ``ing_crd_valid``
     - out
     - 1
     - core_clk
     - one credit (one cell) returned
   * - ``ing_crd_client``
     - out
     - 6
     - core_clk
     - client of the returned credit
   * - ``odu_clk``
     - in
     - 1
     - 
     - framer clock, 822.3 MHz, east edge
   * - ``odu_rst_n``
     - in
     - 1
     - async
     - odu reset, active low, east edge
   * - ``egr_valid``
     - out
     - 1
     - odu_clk
     - a word is on the bus
   * - ``egr_ready``
     - in
     - 1
     - odu_clk
     - the framer takes the word
   * - ``egr_data``
     - out
     - 256
     - odu_clk
     - mapped word, byte 0 in bits 7:0
   * - ``egr_tag``
     - out
     - 6
     - odu_clk
     - slot tag, the client of the word
   * - ``egr_sof``
     - out
     - 1
     - odu_clk
     - word 0 of the client's GMP frame
   * - ``egr_cm``
     - out
     - 14
     - odu_clk
     - Cm of the word's frame (0 to 256), bits 13:9 always 0
   * - ``egr_ramp_tick``
     - in
     - 1
     - odu_clk
     - ramp tick, one cycle high per tick
   * - ``reg_clk``
     - in
     - 1
     - 
     - management clock, 100 MHz, north edge
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, north edge
   * - ``cfg_req``
     - in
     - 1
     - reg_clk
     - access request, held until ``cfg_ack`` rises
   * - ``cfg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - reg_clk
     - byte address, bits 1:0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - reg_clk
     - access done
   * - ``cfg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan clock, 100 MHz, south edge
   * - ``dft_mode``
     - in
     - 1
     - static
     - test mode: clock multiplexers select ``scan_clk``, reset
       synchronizers bypassed
   * - ``dft_se``
     - in
     - 1
     - static
     - scan enable
   * - ``dft_si``
     - in
     - 16
     - scan_clk
     - scan chain inputs
   * - ``dft_so``
     - out
     - 16
     - scan_clk
     - scan chain outputs

West port
~~~~~~~~~

A word is taken on every rising ``core_clk`` edge with ``ing_valid`` high.
The queue manager may send a word to a client only while it holds a credit
for the cell that the word opens (every fourth word of the client, counted
from the first word after reset). Words sent without a credit are dropped and
counted. A word dropped for want of a credit does not count, so the client's
next word opens the cell. ``ing_crd_valid`` is high for one cycle per credit.
Several credits for one client may come on consecutive cycles.

East port
~~~~~~~~~

A word crosses when ``egr_valid`` and ``egr_ready`` are both high on a rising
``odu_clk`` edge. ``egr_valid`` stays high, with the word unchanged, until it
is taken. The framer may hold ``egr_ready`` low for any time. The words of one
client leave in grant order, and words of different clients interleave in
grant order. The odu reset clears the output stage, so ``egr_tag``,
``egr_sof`` and ``egr_cm`` read 0 from the first ``odu_clk`` edge of the reset
until the next word is presented. ``egr_data`` is not cleared.

``egr_ramp_tick`` is sampled on every rising ``odu_clk`` edge. Two ticks must
be at least four ``odu_clk`` cycles apart, so that each reaches the core.
Ticks are ignored while ``EGRESS_UP`` is 0.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. You raise
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and hold them
until ``cfg_ack`` rises. For a read, ``cfg_rdata`` is valid while ``cfg_ack``
is high. You then drop ``cfg_req``, and ``cfg_ack`` falls. The next request
may be raised once ``cfg_ack`` is low. Accesses are performed in the core
domain, one at a time, in the order of the requests. A write takes effect
before its ``cfg_ack`` rises, so a read that follows returns the new value.

Registers
---------

Every register is 32 bits at a word address. Bits that the table does not
name read 0 and ignore writes. An address that no register has reads 0 and
ignores writes, and is acknowledged like any other. Counters count up by one
per event, wrap at 2\ :sup:`32` and are not cleared by reads. Every register,
counter and configuration field returns to its reset value on ``core_rst_n``.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ``ID``
     - RO
     - 31:8 0x5AF0A0, 7:0 ``N_CLIENTS``
     - 0x5AF0A000 + ``N_CLIENTS`` (0x5AF0A018 at 24 clients)
   * - 0x0004
     - ``STATUS``
     - RO
     - 0 ``INIT_DONE`` (context sweep and quota issue ended), 1
       ``RESIZE_ACTIVE``, 2 ``EGRESS_UP`` (no flush in progress)
     - 
   * - 0x0008
     - ``GROUP_WEIGHTS``
     - RW
     - 4g+3:4g weight of group g (0 counts as 1). Fields of groups at or
       above ``N_CLIENTS / 8`` keep the written value and have no effect.
     - 0x11111
   * - 0x000C
     - ``IDLE_FRAMES``
     - RW
     - 3:0 frames with nothing accepted before the target fill counts as
       zero (0 counts as 1)
     - 2
   * - 0x0010
     - ``RESIZE_CONTROL``
     - RW
     - 5:0 client, which must be below ``N_CLIENTS``, 31 start (writing 1
       starts a resize; reads 1 while one runs)
     - 0
   * - 0x0014
     - ``RESIZE_NEW_RATE``
     - RW
     - 15:0 rate at the end of the ramp
     - 0
   * - 0x0018
     - ``RESIZE_STEP``
     - RW
     - 15:0 rate change per tick (0 counts as 1)
     - 1
   * - 0x001C
     - ``PI_FILL_LOW``
     - RW
     - 15:0 lower fill bound, bytes
     - 256
   * - 0x0020
     - ``PI_FILL_HIGH``
     - RW
     - 15:0 upper fill bound, bytes
     - 768
   * - 0x0024
     - ``PI_INTERVAL``
     - RW
     - 15:0 core cycles between fill samples (0 counts as 1)
     - 64
   * - 0x0028
     - ``PI_GAINS``
     - RW
     - 3:0 ``KP_SHIFT``, 11:8 ``KI_SHIFT`` (right shifts of 64 times the
       error and of 64 times its integral)
     - 0x0803
   * - 0x002C
     - ``PI_TRIM_LIMIT``
     - RW
     - 15:0 largest trim magnitude, rate units
     - 0x0400
   * - 0x0030
     - ``RESIZE_RATE``
     - RO
     - 15:0 ramp rate now, held at the last ramp rate after a resize
     - 0
   * - 0x0034
     - ``PI_TRIM``
     - RO
     - 31:0 trim now, two's complement
     - 0
   * - 0x0038
     - ``PI_FILL_MIN``
     - RO
     - 15:0 least fill sampled in the last resize
     - 0xFFFF
   * - 0x003C
     - ``PI_FILL_MAX``
     - RO
     - 15:0 greatest fill sampled in the last resize
     - 0
   * - 0x0040
     - ``DROP_RANGE_COUNT``
     - RO
     - words dropped for a client number out of range
     - 0
   * - 0x0044
     - ``DROP_CREDIT_COUNT``
     - RO
     - words dropped for want of a credit
     - 0
   * - 0x0048
     - ``VOID_WORD_COUNT``
     - RO
     - words stored as void
     - 0
   * - 0x004C
     - ``UNDERRUN_BYTE_COUNT``
     - RO
     - fill bytes sent in data positions
     - 0
   * - 0x0050
     - ``WORDS_ACCEPTED``
     - RO
     - words stored, void words included
     - 0
   * - 0x0054
     - ``WORDS_GRANTED``
     - RO
     - grants
     - 0
   * - 0x0058
     - ``CREDITS_RETURNED``
     - RO
     - credits returned on ``ing_crd_valid``
     - 0

Client registers
~~~~~~~~~~~~~~~~

Client ``c`` (0 to ``N_CLIENTS - 1``) has its registers at
``0x1000 + 0x20 * c``. Addresses of clients at or above ``N_CLIENTS`` read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``RATE``
     - RW
     - 15:0 words per core cycle, units of 2\ :sup:`-16`
     - 0
   * - 0x04
     - ``BURST``
     - RW
     - 7:0 bucket depth, words (0 counts as 1)
     - 4
   * - 0x08
     - ``QUOTA``
     - RW
     - 7:0 cells
     - 256 / ``N_CLIENTS`` - 1
   * - 0x0C
     - ``CM_LIMITS``
     - RW
     - 8:0 ``CM_MIN``, 24:16 ``CM_MAX`` (values above 256 count as 256)
     - 0x0100_0000
   * - 0x10
     - ``TARGET_FILL``
     - RW
     - 15:0 bytes
     - 256
   * - 0x14
     - ``FILL``
     - RO
     - 15:0 queued bytes not yet claimed by a grant
     - 0
   * - 0x18
     - ``CM``
     - RO
     - 8:0 Cm of the client's current frame
     - 0
   * - 0x1C
     - ``CREDITS``
     - RO
     - 7:0 cells held, 15:8 credits held by the queue manager
     - 0

Keep ``TARGET_FILL`` at or below (``QUOTA`` - 3) x 128 bytes, or the client
falls below its rate.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a register write and the block's own update of the same field (a
       resize ending writes ``RATE``)
     - the register write wins in that cycle
   * - a ``RATE`` write to the client under resize
     - takes effect after the resize ends, when ``RATE`` is replaced by the
       new rate; the write is then lost. ``RATE`` reads back the written
       value until the resize ends.
   * - a ``QUOTA`` write and a credit return of the same client in one cycle
     - the return uses the old quota, later returns the new one
   * - an ingress word and a credit return of the same client in one cycle
     - both take effect; the word spends a credit that the queue manager
       held before the return
   * - a word of a client and a read of the same pair
     - the read goes first; the word waits in the staging
   * - two credits owed to different clients
     - returned one per cycle, round robin from the client after the last
       one returned
   * - a ramp tick and a PI sample in one cycle
     - both apply; the shaper uses their sum from the next cycle
