Runs
====

Every run of the flow that decided something is listed here, with its record.
Timing is at SS for setup and FF for hold, estimated from placement unless the
stage is routed. A dash means that the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis at 24, 32 and 40 clients, first RTL
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 12,861 / 32,538 / 18,634 with macros
     - Synthesis size at 24, 32 and 40 clients
   * - first placement, 32 clients
     - placement
     - -2,814
     - -14,531
     - -13.0
     - -
     - -
     - 36,389 with macros
     - First placement of the full RTL
   * - clock tree trial on the first placement
     - clock tree, hold repair capped
     - -3,287
     - -15,091
     - -179.9
     - -
     - -
     - 24,711 standard cells
     - Clock tree trial on the first placement
   * - routing and finishing on a 5,013-cell window
     - GDS
     - -
     - -
     - -
     - 0
     - 0
     - -
     - Routing and finishing trial on a window
   * - crossings and early checks on the first placed netlist
     - sign-off crossings and early checks
     - -
     - -
     - -
     - -
     - -
     - -
     - Crossing names and early checks on the first netlist
   * - synthesis at 24, 32 and 40 clients, restructured RTL (367bca4)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 31,536 / 34,043 / 36,755 with macros
     - Synthesis size at 24, 32 and 40 clients
   * - placement at 24 clients (e61a55c)
     - placement
     - -744
     - -3,079
     - -13.0
     - -
     - -
     - 35,271 with macros
     - Placement of the restructured RTL at 24 clients
   * - placement at 24 clients (f842f75)
     - placement
     - -837
     - -4,404
     - -12.6
     - -
     - -
     - 36,543 with macros
     - Placement of the restructured RTL at 24 clients
   * - pass_a: clock tree and global route (df5c3fe)
     - global route; detailed route ran out of memory
     - -1,774
     - -7,176
     - -360.8
     - 44
     - -
     - -
     - First route of the full design
   * - pass_b: placement of the merged RTL (adaebe2)
     - placement
     - -833
     - -880
     - -15.1
     - -
     - -
     - -
     - Placement of the merged reader, grant and writer restructuring
   * - pass_c: placement with reset copies (123abbe)
     - placement
     - -823
     - -602
     - -15.2
     - -
     - -
     - 39,499 with macros
     - Reset copies and timing-driven placement
   * - pass_d: timing-driven placement and setup repair (439c514)
     - placement
     - -85
     - -23
     - -15.1
     - -
     - -
     - 37,405 with macros
     - Reset copies and timing-driven placement
   * - clock tree tuning on the timing-driven placement (439c514)
     - clock tree and hold repair, no setup repair
     - -138
     - -47
     - -71.1
     - -
     - -
     - 25,515 standard cells
     - Clock tree tuning on the timing-driven placement
   * - pass_e: clock tree, global and detailed route of pass_d (439c514)
     - first iteration of detailed route, then stopped
     - -1,083 at global route
     - -268 at global route
     - -1,043 at global route
     - 53
     - 76,717 after the first iteration
     - -
     - First full pass of the timing-driven placement
   * - placement after the packet buffer restructuring (1437244)
     - placement
     - -536
     - -333
     - -15.2
     - -
     - -
     - -
     - Placement after the packet buffer restructuring
   * - pass_f: timing-driven placement of the restructured packet buffer (df9ad7d)
     - placement
     - -2.1
     - -0.003
     - -15.3
     - -
     - -
     - 38,037 with macros
     - Placement of the packet buffer restructuring with timing-driven placement
   * - pass_g: tree, routes and finishing of the pass_f placement (0f18f2f), whole sign-off run (SIGNOFF FAIL, 18 checks passed, runs/signoff.csv)
     - GDS, three detailed-route iterations
     - -464.8 (sign-off, func)
     - -195.8 (sign-off, func)
     - -370.8 (sign-off, func)
     - 169
     - 12,912 router markers; sign-off routing 11,687 markers and 766 shorts; 17,035 V6 deck markers and 845 others
     - 26,166 standard cells, 13,460 macros
     - First routed pass
   * - gate_a: staging slots gated in eight parts (78f50bc), at 4 threads
     - global route
     - -391.3 at global route
     - -87.4 at global route
     - -250.9 at global route
     - 0
     - -
     - 26,341 standard cells after the tree
     - Staging-slot clock gates in parts
   * - pass_h: reset synchronizer, 78 nm grid cuts, routability-driven placement (75c4392), at 8 threads
     - routed database, four detailed-route iterations; no sign-off check run
     - -371.1 extracted (-272.9 at global route)
     - -124.3 extracted (-70.8 at global route)
     - -204.4 extracted (-197.2 at global route)
     - 11
     - 238 router markers
     - not measured
     - Second routed pass
   * - pass_i: tie cell for each load, seven-row grid stacks, M9 gap straps, dft_so hold (2de5ce1), at 12 threads, whole sign-off run
     - GDS, five detailed-route iterations
     - -476.9 (sign-off, func)
     - -218.8 (sign-off, func)
     - -101.5 (sign-off, func)
     - 19
     - 0 router markers; sign-off drc and lvs pass
     - 26,283.6 standard cells, 13,459.6 macros
     - Third routed pass
   * - clk_base: tree and global route of the 2de5ce1 placement, at 3 threads
     - global route
     - -399.4 at global route
     - -145.8 at global route
     - -97.3 at global route
     - 19
     - -
     - 26,284 standard cells after the tree
     - Clock tree at global route
   * - gr_upper: ICGx5 gates, resistance-aware global route, smaller M5 to M7 reserves (c856815)
     - global route
     - -38.8 at global route
     - -0.9 at global route
     - -11.8 at global route
     - 0
     - -
     - 26,133 standard cells after the tree
     - Clock tree at global route
   * - ir_grid: grids of 5913646 and 60f2c87 rebuilt on the placement of pass_j (09df5be), static drop estimate, at 1 thread a run
     - grid, no cell moved
     - -
     - -
     - -
     - -
     - -
     - -
     - Static IR drop under the register files
   * - ir_south: grids t1b to t5 rebuilt on the placement of pass_k (5b487af), the committed grid also on pass_l's (838235c), static drop estimate, at 1 thread a run
     - grid, no cell moved
     - -
     - -
     - -
     - -
     - -
     - -
     - Static IR drop under the register files (The south edge)
   * - clock-gate trials a, b, auto, c, d on the placement of pass_j (09df5be), tree stage before repair, at 3 threads
     - clock tree, stopped before repair
     - -37.0 (a), -41.0 (b), -367.6 (c)
     - -1.4 (a and b)
     - -98.7 (a), -99.7 (b)
     - -
     - -
     - -
     - Clock gates at the tree stage
   * - pass_k: register-file grid, test-net repair, gates at their flops, repair on the global routes (5b487af), at 12 threads
     - global route; stopped in its hold repair
     - +0.1 after the tree, -29.8 at global route, +0.1 after its setup repair
     - 0.0 after the tree, -1.0 at global route
     - +3.3 after the tree, -13.1 at global route
     - 0
     - -
     - 25,783.4 standard cells, 13,459.6 macros after the tree
     - Fourth pass to the clock tree
   * - shift_clock: scan clock delay and shift stage of 78df18f on copies of the tree-stage databases of pass_k (5b487af) and pass_l (838235c), at 2 threads
     - clock tree and shift stage, no global route
     - +0.1 (pass_k, func, unchanged)
     - 0.0 (pass_k)
     - +3.3 before and +5.6 after the shift stage (pass_k, func)
     - -
     - -
     - -
     - Test nets and shift timing
   * - tree_budget: tree stage trials t1 to t6 of ad36869 and 6d8a988 on the placement of pass_k (5b487af), at 1 to 3 threads
     - clock tree; t6 also with repair
     - -34.3 before repair (t6), -2.2 after repair (t6)
     - -
     - -75.0 before repair (t6), -38.5 after repair (t6)
     - -
     - -
     - -
     - Clock tree budget at the tree stage
   * - pass_l: synthesis keeping every read register, global route repairing setup only (838235c), at 12 threads, router at 8
     - routed and finished (finishing of 1d6ec73 with no ECO, whole sign-off run)
     - -48.0 after the tree, -17.5 at global route, -3.9 after its setup repair, -85.4 routed and extracted
     - -0.16 after the tree, -0.004 after the global-route repair, -18.6 routed
     - +4.6 after the tree, -17.6 at global route, -19.7 routed
     - 0
     - 0 router markers, 0 antenna violations
     - 26,017.4 standard cells, 13,459.6 macros after the tree
     - Fifth pass (pass_l)
   * - post_l2: make eco of 9df9f16 (flavour swaps only) and finishing on pass_l's routed database, ECO at 6 threads
     - finished
     - -8.2 routed and extracted
     - -0.031
     - -10.3
     - -
     - no wire changed
     - 4,048 cells to SLVT, 111 to RVT; SLVT 3.78% of cells
     - Fifth pass (pass_l), ECO and finishing
   * - pass_m: main with the tree budget, shift stage and south-edge grid (place at f794b93, tree at b52381b), at 12 threads
     - shift stage (global route running)
     - -1.8 after placement, -10.6 after the tree
     - -0.003 after placement, -0.011 after the tree
     - -15.0 after placement, -30.6 after the tree
     - -
     - -
     - 146,466 cells synthesized
     - Sixth pass (pass_m)
   * - pass_m, second run from placement at 1fcc0d7 (port buffers, slew margin on the global routes), at 12 threads, router at 6
     - global route (detailed route running at landing)
     - -1.8 after placement, -10.6 after the tree, -54.6 at global route, -31.3 after its repair
     - -0.003 after placement, -0.011 after the tree, -0.090 after the global-route repair
     - -15.0 after placement, -19.1 after the tree, -3.2 at global route
     - 0
     - -
     - 146,466 cells synthesized
     - Sixth pass (pass_m), second run
   * - tree_skew: tree stage trials t1 to t4 of the branch tree-skew on the placement of pass_m at 1fcc0d7, at 1 or 2 threads
     - clock tree, stopped before repair
     - -44.6 before repair (t1, core_clk), -66.0 (t4, all clocks)
     - -2.88 (t1, core_clk), -4.37 (t4)
     - -65.0 before repair (t1, core_clk), -85.0 (t4)
     - -
     - -
     - -
     - Clock tree skew at the tree stage
   * - tree_insertion: tree stage trials b1, c1, c2 and c3 of the branch tree-insertion on the placement of pass_m at 1fcc0d7, at 1 or 2 threads
     - clock tree, stopped before repair
     - -72.0 before repair (b1, core_clk), -44.7 (c2), -44.7 (c3)
     - -3.08 (b1), -2.76 (c2), -2.75 (c3)
     - -67.8 before repair (b1, core_clk), -58.1 (c2), -64.4 (c3)
     - -
     - -
     - -
     - Clock tree insertion at the tree stage
   * - tree_inverter: tree stage trials c3, c4, i1, c5, c6 and c7 of the branch tree-inverter on the placement of pass_o at a89955e, at 2 threads
     - clock tree, stopped before repair
     - -50.7 before repair (c3 to c6, core_clk), -64.5 (i1), -68.2 (c7)
     - -8.21 (c3, c4, c5), -11.47 (i1), -8.20 (c6), -7.50 (c7)
     - -90.1 before repair (c3), -85.3 (c4), -112.5 (i1), -68.9 (c5, c6), -96.6 (c7)
     - -
     - -
     - -
     - Clock tree inverters at the tree stage
   * - pass_m, detailed route of its second run (d04b195, 12 router threads)
     - detailed route
     - -172.5 routed and extracted (scratch probe)
     - -16.66
     - -16.7
     - -
     - 0 router markers, 0 antenna violations
     - 146,466 cells synthesized
     - Sixth pass (pass_m), detailed route
   * - pass_n: main at 4bc201f (egress load enables, tree of t1), at 4 threads
     - global route (detailed route not started)
     - -2.0 after placement, +0.2 after the tree, -22.2 at global route, 0.0 after its repair
     - -0.002 after placement, 0 after the tree, -0.656 at global route
     - -15.0 after placement, +2.9 after the tree, -7.4 at global route, -96.0 after its repair
     - 0
     - -
     - 147,190 cells synthesized
     - Seventh pass (pass_n)
   * - pass_o: main at a89955e (tree c3), global route and route at a67ba8f, at 4 threads, router at 12
     - detailed route
     - -33.8 after placement, 0.0 after the tree, -47.9 at global route, -3.4 after its repair
     - -0.410 after placement, 0 after the tree, -1.373 at global route, -0.003 after its repair
     - -15.0 after placement, +2.4 after the tree, -17.2 at global route and after its repair
     - 0
     - 0 router markers, 0 antenna violations
     - 146,960 cells synthesized
     - Eighth pass (pass_o)
   * - pass_o, routed and extracted, before and after make eco (a67ba8f, 12 threads)
     - finishing (GDS), no sign-off run
     - -152.5 before the ECO, -23.7 after it
     - -17.94 before, -0.065 after
     - -22.2 before, -0.9 after
     - -
     - 0 router markers after the ECO's route of 91 delay cells
     - 177,667 standard cells, SLVT 4.98%
     - Eighth pass (pass_o), ECO
   * - pass_p: main at 85fa76c up to placement (synthesis on one thread), tree c6 and later at fcf96fd, at 4 threads
     - global route (detailed route not started)
     - -1.4 after placement, 0.0 after the tree, -28.6 at global route, -1.3 after its repair
     - -0.004 after placement, 0 after the tree, -1.580 at global route, -0.001 after its repair
     - -14.6 after placement, -1.3 after the tree, -3.2 at global route and after its repair
     - 0
     - -
     - 147,074 cells synthesized
     - Ninth pass (pass_p)
   * - pass_r: main at afb4f22 (tree c6, fitted layer figures), 4 threads, router at 12, finished without ECO
     - finishing (GDS); sign-off drc, lvs, ir, antenna and routing run alone
     - -2.0 after placement, +0.5 after the tree, -67.9 at global route, -21.8 after its repair, -54.3 routed and extracted
     - -0.002 after placement, 0 after the tree, -12.187 at global route, -0.266 after its repair, -3.343 routed
     - -15.0 after placement, +2.9 after the tree, -7.7 at global route, -17.6 after its repair, -12.4 routed
     - 0
     - 0 router markers, 0 antenna violations
     - 147,020 cells synthesized
     - Passes r, s and t
   * - pass_s: the RTL repairs without the PI tuning (d1a223a), frozen die, 4 threads
     - global route
     - -25.8 after placement, -0.5 after the tree, -71.0 at global route, -25.1 after its repair
     - -0.101 after placement, -0.001 after the tree, -4.756 at global route, -0.077 after its repair
     - -15.4 after placement, +2.5 after the tree, -9.3 at global route, -10.5 after its repair
     - 0
     - -
     - 150,657 cells synthesized
     - Passes r, s and t
   * - pass_t: main at 07596fb (the PI tuning), frozen die, 4 threads
     - global route, stopped in its repair
     - -2.7 after placement, +0.2 after the tree, -378.8 at global route
     - -0.003 after placement, 0 after the tree, -215.211 at global route
     - -14.9 after placement, -1.2 after the tree, -108.2 at global route
     - 6
     - -
     - 150,730 cells synthesized
     - Pass u
   * - pass_s routed (d1a223a), router at 12, finished without ECO; whole sign-off run from main's checkout
     - finishing (GDS), views, whole sign-off run
     - -25.1 after the global-route repair, -60.9 routed and extracted
     - -0.077 after the global-route repair, -2.358 routed
     - -10.5 after the global-route repair, -9.8 routed
     - 0
     - 0 router markers, 0 antenna violations
     - 150,657 cells synthesized
     - Pass u
   * - pass_u: pass_s's global route with the PI reset tuning by metal ECO (9 cells)
     - global route (patched), not routed
     - -
     - -
     - -
     - -
     - -
     - pass_s's cells and 9 ECO cells
     - Pass u
   * - pass_v: main's RTL with the shaper mend (b97eaa5), flow of 9a3ee3c, 4 threads
     - global route, lost in its repair; route stage stopped at once
     - -3.1 after placement, +0.1 after the tree, -123.3 at global route, -265.8 after its repair
     - -0.020 after placement, 0 after the tree, -25.319 at global route, -21.304 after its repair
     - -15.1 after placement, -0.5 after the tree, -13.4 at global route, -53.1 after its repair
     - 0 at the first route, congestion (13 edges) after the repair
     - -
     - 151,364 cells synthesized
     - Pass v
   * - pass_v trial: M4 and M6 reserve 0.2 and 0.05, slew repair with a 20% margin (branch gr-relief)
     - global route, stopped before its repair
     - -396.3 at global route
     - -136.702 at global route
     - -94.4 at global route
     - 8
     - -
     - pass_v's
     - Pass v
   * - pass_x: pass_v's tree, setup repair alone on the global routes (branch gr-timing-only)
     - global route
     - -123.3 at global route, -437.5 after its repair
     - -25.319 at global route, -19.519 after its repair
     - -13.4 at global route, -41.2 after its repair
     - 0 at the first route, congestion after the repair
     - -
     - pass_v's
     - Pass v
   * - pass_z: pass_v's tree, global route without repair (REPAIR_TIMING=0)
     - global route
     - -123.3 at global route
     - -25.319 at global route
     - -13.4 at global route
     - 0
     - -
     - pass_v's
     - Pass v
   * - pass_z routed and finished without ECO (main's RTL)
     - final; whole sign-off run stopped before its end
     - -183.9 extracted (finishing)
     - -43.476 extracted (finishing)
     - -22.6 extracted (finishing)
     - -
     - no router marker; sign-off drc passes
     - 26,355 standard cells
     - Pass z
   * - pass_zc: pass_z's global route with the credit check ECO, routed, make eco's swaps, finished (main's RTL)
     - final; no whole sign-off run yet
     - -56.3 extracted after the swaps (finishing), -197.2 before
     - -0.127 extracted after the swaps (finishing), -41.909 before
     - -18.8 extracted after the swaps (finishing), -26.4 before
     - 0
     - no router marker
     - 26,356 standard cells
     - Pass zc
   * - pass_za: main's RTL from synthesis, flow of 7a8568a (placement diverged)
     - first global route, stopped
     - -704.4 at global route
     - -201.475 at global route
     - -142.1 at global route
     - 22
     - -
     - 25,259 standard cells
     - Pass za
   * - pass_za's first global route without congestion passes (diagnosis)
     - first global route
     - -85.8 at global route
     - -4.052 at global route
     - -13.6 at global route
     - 69,452
     - -
     - 25,259 standard cells
     - Pass za
   * - pass_za's first global route with M6 and M7 not reserved (diagnosis)
     - first global route
     - -397.6 at global route
     - -133.046 at global route
     - -68.4 at global route
     - 1
     - -
     - 25,259 standard cells
     - Pass za
   * - pass_zb: main's RTL from synthesis at density 0.55, flow of 139fa06
     - global route with its repair
     - -18.5 at global route (-113.1 before the repair)
     - -0.130 at global route (-32.757 before)
     - -13.3 at global route
     - 0
     - -
     - -
     - Pass zb
