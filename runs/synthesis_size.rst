Synthesis size at 24, 32 and 40 clients
=======================================

The default of ``N_CLIENTS`` is the legal value whose synthesized cell count is
nearest 50,000. This run synthesized the RTL at all three legal values with the
project's synthesis script (Yosys with read_slang, flat, ABC at a 1,000 ps delay
target, SS Liberty, LVT flops, LVT and RVT logic). The default size was built in
the default folder and the other two in folders of their own, so that the runs
did not share stamps:

.. code-block:: sh

   make synth
   make synth N_CLIENTS=24 BUILD_DIR=build/size_24
   make synth N_CLIENTS=40 BUILD_DIR=build/size_40

The cell count and area come from ``stat -liberty`` in
``reports/synth_stat.txt``. The area includes the macros.

Results
-------

.. list-table::
   :header-rows: 1

   * - N_CLIENTS
     - Cells
     - Area (um2)
     - Flops
     - Clock gates
     - Macros
     - Runtime
   * - 24
     - 84,206
     - 12,861
     - 12,498
     - 155
     - 7
     - 1 min 56 s
   * - 32
     - 144,848
     - 32,538
     - 27,292
     - 197
     - 15
     - 2 min 50 s
   * - 40
     - 129,147
     - 18,634
     - 18,229
     - 235
     - 7
     - 3 min 22 s

What failed
-----------

None of the three netlists is complete, so the default cannot be chosen from
this run. At 24 and 40 clients synthesis removes all eight ``fakeram_256x128``
bank macros, because nothing that reaches a port reads them, and the logic
around them goes too. At every size only two ``fakeregfile_64x64`` context
macros are instantiated, where the specification asks for four. The counts at
24 and 40 are therefore far too small, and the count at 32 is also missing two
macros. The RTL of the packet buffer and the grant engine was still being
written when this run was made.

Even so, 144,848 cells at 32 clients is almost three times the planned 50,000
and above the 100,000-cell ceiling of the limits. About 27,000 of them are
flops, where the plan assumed about 10,000.

Second run on the restructured RTL
----------------------------------

The run was repeated on the RTL of commit 367bca4 (restructured packet buffer
and grant engine, four context macros), each size in its own folder at two
threads. Every netlist now holds all 17 macros:

.. code-block:: sh

   make synth BUILD_DIR=build/size24 N_CLIENTS=24 THREADS=2
   make synth BUILD_DIR=build/size32 N_CLIENTS=32 THREADS=2
   make synth BUILD_DIR=build/size40 N_CLIENTS=40 THREADS=2

.. list-table::
   :header-rows: 1

   * - N_CLIENTS
     - Cells
     - Of which buffers (BUFx2)
     - Area with macros (um2)
     - Flops
     - Clock gates
     - Macros
   * - 24
     - 138,196
     - 9,944
     - 31,536
     - 22,720
     - 152
     - 17
   * - 32
     - 158,000
     - 11,913
     - 34,043
     - 25,313
     - 192
     - 17
   * - 40
     - 179,681
     - 13,563
     - 36,755
     - 28,011
     - 232
     - 17

Twenty-four clients is the legal value nearest 50,000 cells, so it is the
default from commit e61a55c on. Every size is still well above the planned
50,000 cells: about 4,800 cells a client scale with ``N_CLIENTS``, and some
100,000 do not. Most of the fixed part is the packet buffer (108,486 cells at
32 clients in its own synthesis), whose write staging pool, per-client reader
records and four bank-pair rotators are larger than the plan allowed for. At 40
clients the count is also above the 150,000 cells that sign-off's size check
accepts for the limits' 100,000. The cell count is an open item in the
README.
