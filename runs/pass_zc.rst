Pass zc: the credit check mend carried into pass_z's global route
==================================================================

pass_zc is the layout of main's RTL with the credit check mend of f7c4da8
(a word that opens a cell at the edge at which the queue manager takes a
credit return, with no credit held before it, is dropped). The mend changes
one register's D logic per client, so it was carried into pass_z's
database by ECO (``make eco-credit-return``, scripts/eco_credit_return.tcl)
rather than by a new synthesis and placement. Synthesis, placement, the
tree, the shift stage and the first global route are pass_z's
(runs/pass_z.rst), with flow and constraints of 9a3ee3c.

The ECO
-------

Each client's ``credit_empty`` register took its D input from the adder of
its credit count. The ECO removes the logic that only that D pin read and
builds ``credits == opened`` from the registers' QN outputs, forced high in
reset through the net of the account reset copy that had fed the old logic:
two AND4 gates, an XNOR2 and an AO21 (or two NAND2 where the reset net has
the other polarity) per client, placed on the register and legalized with
every other cell locked::

  eco_credit_return: 24 clients at 1 s
  eco_credit_return: 87 cells removed at 5 s
  eco_credit_return: 105 cells added at 5 s
  eco_credit_return: 529 nets to route again

The synthesized netlist that judges pass_zc is a synthesis of f7c4da8's RTL
(151,842 cells; pass_v's gave 151,364 for b97eaa5, runs/pass_z.rst,
Synthesis does not repeat across checkouts). It has the same 28,331
registers as pass_v's. On zeco's routed database, patched the same way and
globally routed, sign-off's equiv check passes (6 of 6 items, 124 s) against
that synthesis and its rtl check passes against f7c4da8's RTL (7 of 7,
1,932 s; 23 of 87,018 compare points rest on 20,000 random cycles), with
``--only equiv,rtl``.

The routed database first
-------------------------

The ECO was run first on zeco's routed database (pass_z's route after make
eco's swaps), with the detailed router for the 529 nets. Its first
iteration stopped on a scan-enable pin that the ECO did not touch and that
no new cell is near (3 um or more away)::

  [ERROR DRT-1231] Pin u_packet_buffer.u_cell_writer.slot_client\[11\]\[2\]_reg/SE does not have access point

A second try with the database's stored access points dropped first, so
that the router computed every pin's access afresh (513 unique instances,
no pin without an access point in its pin access), stopped on the same pin
at 10% of the first iteration, so the stored points are not the cause.
``pin_access`` alone on the same patched database (a probe outside the
repository) gives that pin a preferred access point, so the router stops
after its pin access, in the routing of an iteration. The cause is not
found. As for the PI reset ECO of pass_u, the ECO then ran on
pass_z's global-route database instead, and make route routes the whole
design.

Detailed route
--------------

``make route`` at 12 threads on the patched global route: no router marker,
no antenna violation, every net routed, after seven iterations (violations
87,989, 24,541, 23,614, 1,122, 102, 6 and 0). 2,125,237 um of wire and
2,760,397 vias (pass_z: 2,121,211 um and 2,754,773), 9,888 s with a peak of
49.0 GB, sharing the machine for its first hour with sign-off's bench,
coverage and mutants checks on f7c4da8's RTL and benches (all pass).

ECO and finishing
-----------------

``make eco ECO_DELAY_CELLS=0`` (12 threads, 721 s, without jemalloc since
f89c934) swapped cells to SLVT on the failing setup paths at SS in twelve
rounds (4,124 in the first), 244 cells one flavour slower for hold, and 693
drivers of pins over the slew limit, leaving 4 setup paths under zero and
70 hold paths under the 10 ps target that no swap mends. ``make finish``
(8 threads, 753 s) then timed the extracted result:

================================= ================= =================
core_clk, flow's own timing        before the ECO    after the ECO
================================= ================= =================
setup at SS                        -197.2 ps         -56.3 ps
setup TNS at SS                    -41.909 ns        -0.127 ns
hold at FF                         -26.4 ps          -18.8 ps
hold TNS at FF                     -1.194 ns         -0.389 ns
pins over the slew limit at SS     2,226             1,562
SLVT share                         2.06%             5.73%
================================= ================= =================

odu_clk is at +79.4 / +7.1 ps and reg_clk at +450.0 / +9.7 ps, and two pins
stay over the capacitance limit. zeco, the
same ECO on pass_z's route, reached -40.5 ps and -18.6 ps.

Measurements
------------

``make measure`` on final.odb:

======================================== ================================
Item                                     pass_zc
======================================== ================================
core_clk insertion SS / TT / FF          387.6 / 310.2 / 272.9 ps
core_clk skew SS / TT / FF               100.1 / 82.5 / 76.5 ps
core_clk port registers SS / TT / FF     +27.7 / +23.9 / +22.2 ps
odu_clk insertion SS / TT / FF           151.5 / 118.2 / 101.4 ps
odu_clk skew SS / TT / FF                17.1 / 15.0 / 14.3 ps
scheduled macro clock pins at SS         all early, -14.5 to -50.9 ps
hold buffers                             6,447, 470.0 um2, 1.78%
SLVT share                               5.73% of 177,206 cells
utilization                              52.35% of 76,053.5 um2
======================================== ================================

The tree and placement are pass_z's, and the clock figures are within
1.9 ps (insertion) and 1.4 ps (skew) of pass_z's. ``make scan-shift`` on
final.v passes on all 16 chains (146 s): core chains of 1,952 to 1,954
flops, reg_clk 78 and odu_clk 600. ``make views`` wrote the abstract, the
three corner models, both netlists and both mode SDCs, which views/ now
holds. ``make check-views`` on them passes its netlist part and both mode
parts, and fails its model part on 6 of 9 arcs, as on pass_z::

  check_views: FAIL ss: egr_valid from odu_clk, model 306.6 ps, block 294.5 ps
  check_views: FAIL ss: cfg_ack from reg_clk, model 458.9 ps, block 444.9 ps
  check_views: FAIL ff: egr_valid from odu_clk, model 179.5 ps, block 173.2 ps

Sign-off
--------

``signoff run signoff/safranbolu_ofs.toml --only slack,electrical,ir,equiv
-j 6`` on pass_zc's build folder, from main's checkout with f7c4da8's RTL:
equiv passes (6 of 6 items, 138 s; the final netlist against the synthesis
of f7c4da8), and slack and electrical are open after 4,006 s (its timing
sessions ran one mode and corner at a time)::

  fail setup/func/SS: -0.056253 ns, u_packet_buffer.u_cell_reader.store[2474]_reg/QN to
       u_packet_buffer.u_cell_reader.record_ends[12]_reg/D; 5 of 57949 endpoints miss, by 0.1298 ns in all
  fail hold/func/FF: -0.018792 ns, u_packet_buffer.g_pair[3].u_bank_pair.read_data[241]_reg/QN to
       u_packet_buffer.g_pair[2].u_bank_pair.read_data[241]_reg/SI; 31 of 57942 endpoints miss
  fail slew/func/SS: 1557 pins over; worst place51465/A 0.7297 ns (at most 0.32)

============================ ============================== ==============================
slack item                   pass_z, no ECO (whole run)     pass_zc, after the swaps
============================ ============================== ==============================
func setup at SS             -183.9 ps, 814 endpoints       -56.3 ps, 5 endpoints
output setup at SS           -26.0 ps, 3 of 311             met
func hold SS / TT / FF       -19.7 / -17.9 / -22.6 ps       -1.0 / -7.5 / -18.8 ps
                             (9 / 26 / 161 endpoints)       (1 / 6 / 31 endpoints)
shift hold SS / TT / FF      -19.7 / -17.9 / -22.6 ps       -5.2 / -7.5 / -18.8 ps
                             (12 / 28 / 162 endpoints)      (2 / 10 / 34 endpoints)
slew pins SS / TT / FF       2,195 / 1,062 / 816            1,557 / 890 / 775
capacitance pins             2                              2
============================ ============================== ==============================

The hold misses are the bank-pair read data scan hops of pass_z, and one
shift hop at SS from ``dft_si[5]``. The run read the pending rows of pass_z,
which it printed as the reasons. ir had not reported when the run was
stopped at landing.

Not run
-------

A whole sign-off run on pass_zc. It takes longer than was left of the
session after the layout (pass_z's ran over 2 h 27 min without ending), and
it is the first step of the next.
