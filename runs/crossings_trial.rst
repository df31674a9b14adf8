Crossing names and early checks on the first netlist
====================================================

The register names that sign-off's crossings check matches come from the
synthesized netlist. The egress FIFO, tick synchronizer, register port and
clock and reset unit are final, so their names were taken from a crossings run
on the first placed netlist, with a scratch configuration whose database was
the placed one. Each run took about 155 s at 2 threads.

.. code-block:: sh

   signoff run crossings.toml -j 2 --only crossings

First run
---------

With the names guessed from the RTL, 1,009 crossings were unlisted and three
entries matched nothing::

   fail unlisted/func: 1009 crossings with no [[crossing]] entry: access_rdata[9]_reg (core_clk)
        to cfg_rdata[9]_reg (reg_clk), egr_data[136]_reg (odu_clk) to dft_so[15] (core_clk),
        u_cfg_port.write_input_reg (reg_clk) to access_write_reg (core_clk) and 5 more.
   fail synchroniser/u_egress_fifo.write_gray*: u_egress_fifo.write_gray*: matches no crossing
   fail synchroniser/u_cfg_port.request_level*: u_cfg_port.request_level_reg reaches dft_so[3],
        which is no flip-flop

Synthesis names a register after one of the wires on its output, and for the
write pointer and the flush level it picked the synchronizer's input port, so
``write_gray`` is ``u_egress_fifo.u_write_pointer_sync.d[*]_reg`` and
``write_flush`` is ``u_egress_fifo.u_write_state_sync.d_reg``. The
configuration now lists those names, the missing ``write_input`` register, the
FIFO tag sidecar (``side_entry``), the core-to-reg read data
(``access_rdata``, qualified by the synchronized acknowledge) and the scan
outputs, which are read only in shift mode. The reset entry for shift mode was
removed, because sign-off searches shift mode only along the chains.

Second run
----------

Nine of eleven items passed. The two failures were both the stitching's::

   fail unlisted/func: 6 crossings with no [[crossing]] entry:
        u_packet_buffer.u_cell_reader.row[28][73]_reg (core_clk) to egr_tag[5] (odu_clk)
   fail synchroniser/u_cfg_port.request_level_reg: u_cfg_port.request_level_reg reaches dft_so[3]

The first is a short in the written netlist. Synthesis ties the unused scan
outputs and the constant bits of ``egr_cm`` and ``egr_tag`` to one net named
``dft_so[0]``. The stitching moved the port to the last flop of chain 0 but
left the tie net with its name, so the written Verilog joined the tie to the
port and to that flop. The stitching now renames such a net (``dft_so[0]_tie``).
The second is a chain that ended on the register that launches the request.
The stitching now keeps every synchronizer's second stage right behind its
first stage, and ends no chain on a first stage or on a register that launches
into another domain. The floorplan check tests both, and on the old stitching
it reported::

   check_floorplan: FAIL 3 of 21 synchronizer first stages followed by their second stage
   check_floorplan: FAIL 1 chains end on a flop of a crossing {chain 3 ends on u_cfg_port.request_level_reg}

With the new stitching of the same netlist all 21 pairs were adjacent and no
chain ended on a crossing. One of the 21 is a qualified data register
(``access_wdata[31]``) whose only load within four gates is a single register,
and it is kept beside that register, which does no harm.

Early checks
------------

``signoff run --early`` on the first placement then failed twice while the
constraints were changed:

* ``exceptions``: two ``set_false_path -hold`` lines stood four lines below the
  comment of their block and counted as having no reason. Each crossing
  direction now has its own comment.
* ``constrained``: in the functional mode the scan inputs carried the 4.0 ns
  shift budget against core_clk, so the heads of the odu and reg chains broke
  the 1.0 ns crossing bound (-3,650 ps on ``egr_data[7]_reg/SI``). A false
  path removed the bound, which sign-off does not accept, and a zero delay is
  not accepted either. The scan inputs now have 100 ps in the functional mode.

The crossings check has not been run on the stitching of the new RTL, and it
must be run once that netlist exists.
