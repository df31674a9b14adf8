Clock tree trial on the first placement
=======================================

This run took the placed database of the first RTL (146,029 cells, 28,255 scan
flops, 16 macros, see the first placement record) through the clock tree stage
at 6 threads, with setup repair left out because the design was 2.8 ns from
the period. It was made to test the stage, not to close timing, and its
database stays out of the flow:

.. code-block:: sh

   BUILD_DIR=build/flow2/old REPAIR_TIMING=0 openroad -threads 6 flow/cts.tcl
   MEASURE_DB=build/flow2/old/6_cts.odb openroad scripts/report_clocks.tcl
   MEASURE_DB=build/flow2/old/6_cts.odb openroad scripts/report_hold_buffers.tcl

Macro clock pins
----------------

The stage detaches the ungated macro clock pins before the tree is built and
hangs each on the input of a nearby ungated leaf buffer afterwards. The first
attempt picked the nearest leaf buffer of the right domain and skipped only a
buffer driven straight from a clock gate. Leaf buffers deeper inside a gated
subtree passed that test, so bank and egress macros were put behind clock
gates of the write staging and the output stage::

   cts: u_packet_buffer.g_pair\[0\].u_bank_pair.u_low.u_macro/clk on
        clknet_1_0__leaf_u_packet_buffer.u_cell_writer.g_stage_pair\[0\].g_stage_entry\[3\].entry_clock

That would have gated the bank clocks with an unrelated enable. The stage now
walks each candidate net back through buffers and inverters and rejects it
when a clock gate is found. The second run put all 23 pins on ungated nets.

The tree builder then stopped with ``CTS-0118`` because the inverter it picks
for dummy loads has no layout in the LEF. The stage runs with
``-dont_use_dummy_load``.

Results
-------

Timing is estimated from placement with clock wires at the M5 figure, at SS for
setup and FF for hold. The clock figures come from the clock report, with the
5% late derate included.

.. list-table::
   :header-rows: 1

   * - Item
     - Before hold repair
     - After hold repair
   * - core_clk setup WNS at SS
     - -3,288 ps
     - -3,287 ps
   * - core_clk hold WNS and TNS at FF
     - -220.8 ps, -232.8 ns (14,382 endpoints)
     - -179.9 ps, -105.3 ns
   * - odu_clk hold WNS at FF
     - -29.0 ps
     - -14.7 ps
   * - hold buffers
     -
     - 15,755, 1,149 um2 (4.65% of standard-cell area)

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew among balanced sinks (ps)
   * - core_clk
     - SS
     - 801.5
     - 380.3
   * - core_clk
     - FF
     - 502.8
     - 253.0
   * - odu_clk
     - SS
     - 380.8
     - 162.6
   * - odu_clk
     - FF
     - 195.0
     - 90.8

Hold repair stopped at its buffer cap (``RSZ-0060``, then 10% of the
instances) with 14,382 endpoints still failing at the start. Of the buffers,
12,381 (903 um2) sit on scan paths, 631 on macro inputs and 164 behind input
ports, so the skew between the clusters that the chains cross is what costs
hold buffers. The cap counts instances, and 10% of them was only 4.65% of the
area, so it now stands at 20%, which is about 9% of the area at this mix of
cells.

The macro offsets came out between -194 ps and +82 ps at SS, and nine macros
were late rather than early. A leaf buffer's input is early only when that
leaf is as deep as the average, which the nearest one often is not. The stage
now measures each macro after the tree is built and moves any that is not at
least 70 ps early at SS one stage up the tree. That step and the pull of
port registers towards the mean arrival were written after this run and have
not been run yet.

Two other tree settings were tried on the same placement without the macro
step. Insertion at SS stayed at 800 ps with balanced levels added, and at
800 ps with automatic clustering, with the earliest register at 422 ps in
both.

Later runs
----------

The worst sink's clock path at SS showed two costs that do not depend on the
size of the RTL. The test clock multiplexer sat far from the ``core_clk`` pin,
on 20.5 fF of wire, and took 87 ps in the wire and 82 ps in the ``AO22x2``
before the first tree buffer. The tree builder also took the clock gates for
macros and clustered them over 168 um, which cost 171 ps in one leaf buffer,
and it then added nine delay buffers (about 150 ps) ahead of the ungated
register tree to balance it::

   1   20.50  164.72   87.25   87.25 ^ core_clk (in)
   2    7.72   67.04   82.46  169.71 ^ u_clock_reset.u_core_clock_mux.u_select/Y (AO22x2_ASAP7_75t_R)
   ...
   3    5.99   32.03  171.49  434.93 ^ clkbuf_leaf_15_clk/Y (BUFx8_ASAP7_75t_L)

The stage now moves each test clock multiplexer to its clock pin before the
tree is built, and clusters clock gates eight at a time within 60 um. In the
next run the mean arrival of core_clk at SS stayed at 642.9 ps, so the balance
against the gated branches, not the root, sets the insertion.

That run also stopped with a crash in ``insert_buffer`` (``makeNewInstName``)
while it delayed an early port register. The command needs ``-buffer_name``
and ``-net_name``, which it now gets. The following run moved 122 port
registers towards the mean arrival. The clock report counted the output ports as
one more sink, with the latency of their reference, which may have set the
minimum in the skew figures above. It now counts register and macro pins only,
and the figures were not measured again.

The last run, with all these changes, moved 18 of the 23 macro clock pins one
stage up the tree. Before hold repair it read core_clk hold -245.5 ps at FF
(13,373 endpoints) and setup -2,840 ps at SS. With the scan inputs at 100 ps in
the functional constraints, odu_clk setup went from -3,684 ps to +52.0 ps and
reg_clk setup from -3,800 ps to +109.2 ps. Its hold repair had not finished
when this record was written.

What was not checked
--------------------

The 380 ps of skew and the 800 ps insertion belong to this oversized RTL,
whose 28,255 flops are more than twice the planned 12,000, and they were not
diagnosed further. The tree must be judged again on the restructured RTL
before the clock report means anything. Setup repair was not run.
