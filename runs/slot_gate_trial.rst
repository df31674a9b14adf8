Staging-slot clock gates in parts
=================================

Run ``gate_a``: commit 78f50bc (branch slot-gates, on 0f18f2f), the flow
from synthesis to global route at 4 threads in a build folder of its own::

   make groute THREADS=4

In ``pass_g`` (record: First routed pass) each of the writer's 22 staging
slots had one clock gate for its 256 flops. The flops spread along the bank
row, so the gated subtree of every slot started in the channel at x = 113 um
and crossed the bank row. Those root nets were routed at 3 to 4 times their
placement length, and the slots set the tree's insertion delay. In 78f50bc
each slot has eight gates, one for each 32-bit part, all on the slot's
enable, so a gate can be placed beside its flops. The bench passes (18 of
18, sign-off's bench check on 78f50bc).

The thread count differs from ``pass_g`` (4 against 8), so small
differences in the table are partly the placer's.

===================================== ============ ============
Figure                                pass_g       gate_a
===================================== ============ ============
clock gates                           152          306
core setup after placement            -2.1 ps      -47.2 ps
core setup after the tree, repaired   +0.1 ps      -37.2 ps
core hold after the tree, repaired    -73.5 ps     +2.0 ps
hold buffers                          12,931       12,425
core_clk insertion at SS (tree)       464.5 ps     458.6 ps
core_clk skew at SS (tree)            239.8 ps     224.7 ps
core_clk insertion at FF (tree)       331.5 ps     322.3 ps
global-route overflow                 169          0
global-route wire                     2,776,559 um 2,716,568 um
core setup at global route            -375.2 ps    -391.3 ps
core setup TNS at global route        -146.7 ns    -87.4 ns
core hold at global route             -323.5 ps    -250.9 ps
core hold TNS at global route         -872.1 ns    -144.3 ns
===================================== ============ ============

The tree figures are from make measure on 6_cts.odb with estimated
parasitics. Splitting the gates removes every overflowing edge and cuts
hold TNS at global route by a factor of six, but the worst paths at global
route are still 250 to 390 ps off, and the tree's insertion and skew stay
far outside 350 ps and 80 ps. The change is taken into the RTL. What still
stretches the clock nets at global route has to be found before the next
detailed route.
