Placement of the restructured RTL at 24 clients
===============================================

This run took the RTL of commit e61a55c (``N_CLIENTS`` = 24, 17 macros)
through synthesis, scan replacement, floorplan, power grid and placement at 8
threads, with timing repair at SS:

.. code-block:: sh

   make place BUILD_DIR=build/p24 N_CLIENTS=24 THREADS=8

Synthesis gave 138,196 cells (9,944 of them buffers) and 22,720 flops. The die
is 343.440 x 214.650 um (1.600 to 1), the core 336.960 x 208.170 um. Global
placement ran wirelength-driven in 267 s, and placement with repair took 653 s.

Timing
------

repair_timing took the core clock from -1,463 ps to -744 ps and then stopped::

       0* | ... | -1462.726 | -1158483.2 | -5339855.0 |   9246 | u_packet_buffer.u_cell_reader.record_window\[2\]_reg/D
    final | ... |  -745.284 |  -741429.8 | -3076148.0 |   7941 | u_packet_buffer.u_cell_reader.record_window
   [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ns)
     - Hold WNS at FF (ps), ideal clocks
   * - core_clk
     - -744.2
     - -3,078.7
     - -13.0
   * - odu_clk
     - +90.3
     - 0
     - +15.1
   * - reg_clk
     - +755.7
     - 0
     - +16.7

Of 7,944 failing endpoints, 5,520 are in the packet buffer and 937 in the
grant engine. The rest are the flat per-client vectors between them
(``client_fill``, ``client_accepted``, ``client_cm``) and the register block's
read data. The worst groups, by start and end unit:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst slack (ps)
     - Endpoints
   * - cell writer (staging pool)
     - bank pairs (write data)
     - -744
     - 1,043
   * - packet buffer top (grant and read request registers)
     - cell reader
     - -743
     - 2,274
   * - cell reader
     - ``client_fill``
     - -727
     - 24 bits each
   * - grant register
     - grant engine (shaper deficit, stamp address)
     - -632
     - 937

Cause and next step
-------------------

The paths are deep in the RTL, not long in the layout. The staging pool's
oldest-eligible pick feeds a 22-way multiplexer of 256-bit words into each
pair's write-data register, the reader's cycle-2 loop is about 23 levels, and
the grant and read-request registers fan out to every client's record, so
placement buffers them into trees. The RTL must (a) register the staging pick
a cycle ahead of the data multiplexer, (b) hold the reader's word ends as
running sums so the loop is compare and select, (c) duplicate the grant and
read-request registers per client group, and (d) move the per-client fill and
accepted counters to a shared adder with write-back. Placement cannot recover
740 ps, so no later stage was run on this database.

Utilization after placement is 50% (placer's figure, cells and macros over
the core). SLVT is 3.2% of cells after repair. The odu and reg domains meet
their periods.

Repeat on the final RTL of this step
------------------------------------

The same flow ran on commit f842f75, which adds a fourth link row per client
in the reader and averages the accepted bytes over two frames in the mapper:

.. code-block:: sh

   make place BUILD_DIR=build/p24b THREADS=6

.. list-table::
   :header-rows: 1

   * - Figure
     - e61a55c
     - f842f75
   * - Cells after synthesis
     - 138,196
     - 148,244
   * - Flops
     - 22,720
     - 23,739
   * - Die (um)
     - 343.440 x 214.650
     - 349.920 x 218.700
   * - core_clk setup WNS at SS, before and after repair (ps)
     - -1,463 / -744
     - -1,379 / -837
   * - core_clk setup TNS at SS (ns)
     - -3,079
     - -4,404
   * - odu_clk and reg_clk setup WNS (ps)
     - +90 / +756
     - +179 / +720
   * - Hold WNS at FF, ideal clocks (ps)
     - -13.0
     - -12.6
   * - SLVT share
     - 3.2%
     - 3.8%

The worst endpoints are now in the reader's per-client store
(``u_cell_reader.store``, the fourth row's ``beyond_open`` flags), which the
fourth row lengthened. The causes and the RTL work named above stand.
