First placement of the full RTL
===============================

This run took the RTL at ``N_CLIENTS`` = 32 through synthesis, scan replacement,
floorplan, power grid and placement with ``make place`` at 6 threads. The RTL was
still being written, so the grant engine held three of its four context macros.
The picture is ``runs/place.png``.

Global placement
----------------

The timing-driven mode of global placement stopped making progress in its
first timing iteration. Its rebuffering pass had worked through 27,000 of
135,214 driver pins after about ten minutes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
      Iter   |    Area   | Removed | Inserted |   Pins
       27000 |     +0.7% |    2608 |     4779 |    108214

The run was stopped. Placement now runs wirelength-driven
(``place_timing_driven`` = 0 in the flow settings), followed by repair_design.
Timing-driven placement should be tried again when the design is near its
planned 50,000 cells.

Timing repair
-------------

repair_timing started at a WNS of -2,809 ps with 11,642 violating endpoints and
printed no progress line in nine minutes, in two attempts::

   [INFO RSZ-0094] Found 11642 endpoints with setup violations.
          0* | ... | -2808.906 | -5041788.5 | -14516631.0 |  11642 | u_packet_buffer.u_cell_reader.row\[0\]\[63\]_reg/D

Both attempts were stopped, and the figures below come from a run with
``REPAIR_TIMING=0``. The worst path runs from ``read_client[1]_reg`` to
``u_packet_buffer.u_cell_reader.row[0][63]_reg`` through about 40 cells, 25 of them
buffers that repair_design put on the high-fanout client select. The logic
between the read request and the cell reader's row registers must be pipelined
in the RTL, because placement cannot recover 2.8 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Cells after synthesis
     - 141,628
   * - Die, core
     - 351.648 x 219.780 um (1.6000:1), 345.168 x 213.300 um
   * - Utilization after placement
     - 49.4% (limit 52%)
   * - core_clk setup at SS
     - WNS -2,814 ps, TNS -14,531 ns, 56,998 endpoints
   * - odu_clk setup at SS
     - WNS +131 ps
   * - reg_clk setup at SS
     - WNS +721 ps
   * - core_clk hold at FF (before the clock tree)
     - WNS -13.0 ps, TNS -3.0 ns
   * - odu_clk and reg_clk hold at FF
     - +14.4 ps and +15.9 ps
   * - Cells by Vt
     - LVT 39.2%, RVT 60.8%, SLVT 0.0%
   * - Runtime at 6 threads
     - synthesis 150 to 224 s, scan 11 to 17 s, floorplan 2 to 4 s, power grid 3 to 4 s,
       placement 376 s without timing repair

What failed or went unchecked
-----------------------------

The project's floorplan check fails on this database. The RTL has 16 macros
instead of 17, and the 26,747 core-domain scan flops need 27 chains of at most
1,000 flops where the block has 16 scan ports, so the core chains hold about
1,911 flops each. The setup figures are far from the period, so no hold repair,
clock tree or routing was attempted. The layout picture shows the power mesh,
pins and blockages but not the macros.
