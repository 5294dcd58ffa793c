Runs
====

One row for each run that decided something. Figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, from the
database named in the row, with ideal clocks until the clock tree exists.
Overflow is the global router's total on the placed design (``make
congestion``). Cell area is the placed standard cells without the macros.
Records of the runs are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk WNS / TNS (ns)
     - dram_clk WNS / TNS (ns)
     - hold (ns)
     - GR overflow
     - DRC
     - cell area (um2)
     - record
   * - committed flow
     - d133dab
     - placement
     - -3.76 / -5,171.9
     - +0.08 / 0
     - not run
     - 52,933
     - not routed
     - 1,251,299
     - 001_power_grid
   * - Metal5 straps over the rows
     - d133dab
     - power grid, on the committed placement
     - as above
     - as above
     - not run
     - 54,906
     - not routed
     - 1,251,299
     - 001_power_grid
   * - A: density limits, trees, repair_timing
     - d133dab
     - placement
     - -2.89 / -4,520.9
     - +0.36 / 0
     - not run
     - 32,536
     - not routed
     - 1,271,674
     - 002_placement_density, 003_reset_trees_and_repair
   * - B: trees in global placement, faster repair
     - d133dab
     - placement
     - -2.82 / -4,761.2
     - -1.27 / -66.3
     - not run
     - 29,150
     - not routed
     - 1,266,886
     - 003_reset_trees_and_repair
   * - C: channels at the ends of the wb row
     - d133dab
     - placement
     - -3.01 / -5,223.2
     - +0.20 / 0
     - not run
     - 28,014
     - not routed
     - 1,267,601
     - 004_wb_row_end_channels
   * - D: new RTL, clean checkout (CI)
     - 077ea7a
     - placement
     - -1.72 / -2,416.4
     - -0.24 / -0.8
     - not run
     - 13,367
     - not routed
     - 1,358,045
     - 005_clean_checkout_077ea7a
   * - E: routability-driven global placement (not kept)
     - 077ea7a
     - placement
     - -1.99 / -3,135.5
     - -0.49 / -6.9
     - not run
     - 11,364
     - not routed
     - 1,362,278
     - 006_routability_driven
   * - F: RTL of c5a7e94, flow of run D
     - c5a7e94
     - placement
     - -0.49 / -54.3
     - -0.11 / -0.1
     - not run
     - 64,557
     - not routed
     - 1,373,096
     - 007_placement_c5a7e94
   * - G: repair on every failing endpoint
     - c5a7e94
     - placement
     - -0.03 / -0.1
     - +0.18 / 0
     - not run
     - 64,557 (placement of run F)
     - not routed
     - 1,373,229
     - 008_full_repair_c5a7e94
   * - H: derived die, limits as before
     - RTL c5a7e94, flow bc02082
     - placement
     - -0.18 / -0.4
     - +0.09 / 0
     - not run
     - 56,087
     - not routed
     - see record
     - 009_derived_die_density_limits
   * - I: derived die, no channel or south-band limits
     - RTL c5a7e94, flow bc02082
     - placement
     - +0.01 / 0
     - +0.51 / 0
     - not run
     - 49,014
     - not routed
     - see record
     - 009_derived_die_density_limits
   * - J: routability-driven, 55% over the compares, density 0.62 (not kept)
     - RTL c5a7e94, flow bc02082
     - placement
     - -0.47 to -0.06
     - +0.04 to +0.15
     - not run
     - 42,704 to 56,873
     - not routed
     - see record
     - 010_compare_patch_trials
   * - K: as I, pins read in the first pass (kept)
     - RTL c5a7e94, flow bc02082
     - placement
     - +0.01 / 0
     - +0.26 / 0
     - not run
     - 37,047
     - not routed
     - 1,380,435
     - 009_derived_die_density_limits
   * - L: clock trees and global route on the placement of run G (trial)
     - RTL c5a7e94, flow 467c77c
     - global route, with overflow
     - -1.40 / -98.6 (after the tree: -0.19 / -1.6)
     - -0.11 / -0.2 (after the tree: +0.03 / 0)
     - -0.41 at global route, +0.01 after the tree
     - 82,116
     - not routed
     - 1,426,430
     - 020_clock_tree_global_route
   * - M: first pass from synthesis, RTL b06b3d6
     - b06b3d6 RTL, flow dc77c88
     - clock tree; global route kept with overflow; detailed routing started
     - -0.03 / -0.08 after the tree, -2.08 / -1,076.0 at global route
     - +0.11 / 0 after the tree, -0.23 / -2.0 at global route
     - +0.02 after the tree, -0.36 at global route
     - 3,977
     - see record
     - 1,560,163
     - 021_first_full_pass
   * - N: frozen RTL from synthesis, routed with overflow
     - RTL 8a06a80, flow 4537114
     - detailed routing (two rounds), final views, GDS, full sign-off run
     - -0.29 / -10.9 after the tree, -3.02 / -2,170.3 at global route, -6.06 / -3,396 in the sign-off run (worst of both clocks)
     - +0.12 / 0 after the tree, -0.27 / -0.8 at global route
     - +0.02 after the tree, -0.69 in the sign-off run
     - 4,214
     - 82,541 router violations
     - 1,562,917
     - 022_frozen_rtl_full_pass
   * - O: N with the rows over the keep-out cut and the channel east of the wb gap limited to 5%
     - RTL 8a06a80, flow of this record
     - global route, with overflow
     - -0.62 / -50.4 placed, -0.46 / -79.7 after the tree, -4.66 / -3,691.1 at global route
     - +0.10 / 0 after the tree, -0.87 / -23.4 at global route
     - +0.02 after the tree, -1.11 at global route
     - 1,641
     - not routed
     - 1,568,177
     - 022_frozen_rtl_full_pass
   * - P: upright macro pairs on the south edge (not kept)
     - 7d47b96 and the candidate's macro section
     - global route after the clock tree
     - -9.86 / -1,174.7 (+0.012 after the tree)
     - -6.39 / -604.4
     - -0.17 (fast)
     - 14,689
     - not routed
     - 1,490,714
     - 023_floorplan_candidates
   * - Q: macros against the core edges (kept)
     - 7d47b96 and the candidate's macro section
     - global route after the clock tree
     - -2.02 / -703.4 (-0.020 after the tree)
     - -0.45 / -1.6
     - -0.40 (slow)
     - 480
     - not routed
     - 1,484,230
     - 023_floorplan_candidates
   * - S: edge floorplan, fixed pins, new grid, repair and gate on global routes
     - 7569caf
     - global route after repair; detailed routing started as a trial
     - -2.00 / -419.8 (-0.288 after the tree)
     - +0.06 / 0
     - -0.16 (slow)
     - 611
     - not finished
     - 1,488,855 (placed)
     - 024_edge_floorplan_routed
   * - T: S's placement, clock trunk from the sinks, clocks on Metal4 and Metal5
     - 34b275c
     - global route, before its repair
     - -1.57 / -412.1 (-0.393 after the tree)
     - -0.21 / -0.8
     - -0.11 (slow)
     - 624
     - not routed
     - 1,488,855 (placed)
     - 025_clock_trunk
   * - U: placement at a target density of 0.60
     - b9bfe13
     - global route after repair; detailed routing started as a trial
     - -1.21 / -245.9 (-0.615 after the tree)
     - +0.10 / 0
     - +0.04 (fast)
     - 99
     - see record
     - 1,498,638 (placed)
     - 026_spread_placement
   * - V: U's placement, rebuffer chains removed, layers assigned by slack
     - d205ed5
     - global route after repair
     - -0.56 / -12.2 (-0.304 after the tree)
     - +0.10 / 0
     - +0.04 (fast)
     - 120
     - U's trial: 43,050 router violations after three rounds
     - 1,498,638 (placed)
     - 027_detail_route_trials
   * - W: routability-driven global placement (not kept)
     - 9abbb42 with ``-routability_driven``
     - placement, global routes without the tree
     - -1.11 / -161.5 (placement)
     - not read
     - not run
     - 0 (on the placement)
     - not routed
     - not read
     - 027_detail_route_trials
   * - X: V's tree, layer adjustments of 23cd8a1
     - 9abbb42
     - global route after repair
     - -0.66 / -44.6
     - +0.10 / 0
     - +0.07 (slow)
     - 83
     - not routed
     - 1,498,638 (placed)
     - 027_detail_route_trials
   * - Y: W's placement through the tree, global and detailed routing
     - 3d2d2b6 (placement of run W, same script)
     - final database and GDS; sign-off run (record 028)
     - -1.57 / -393.6 (sign-off); -0.49 / -84.8 on global routes after repair
     - +0.15 / 0 (flow's extraction as sign-off extracts)
     - -0.049 (fast, 3 endpoints at wb1 B_BM)
     - 0
     - 0 router violations; sign-off DRC, LVS and antenna pass
     - 1,585,771 (final)
     - 028_routability_placement
   * - Z: corner factors in the estimates, built by ``make``
     - ab41824
     - final database and GDS; sign-off run (record 029)
     - -1.665 / -368.7 (sign-off); -0.731 / -205.5 on global routes after repair
     - +0.333 / 0
     - +0.028 (fast, sign-off), +0.127 (slow)
     - 0
     - 0 router violations; sign-off DRC, LVS and antenna pass
     - 1,588,602 (final)
     - 029_corner_factors
   * - ECO on run Z: kit update, swaps, repair on placement estimates (stopped)
     - 52282bc on run Z's final database
     - detailed routing of 17,927 nets, first antenna round; no database written
     - -1.578 / -735.4 after the swaps, -1.609 / -584.9 after repair (placement estimates, updated RC; -238.6 was the start-point TNS, record 031)
     - -0.012 / -0.01 after the swaps (placement estimate)
     - +0.080 (fast, placement estimate, after repair)
     - not measured (incremental routes)
     - 2 after 14 router rounds (one Metal2 short), 21 in the antenna round when stopped
     - not written
     - 030_kit_update_eco
   * - ECO on run Z in three stages
     - d3b36c5 on run Z's final database
     - ECO database, GDS and hand-off views; sign-off run; the database's 31 clock trunk nets are cut
     - -2.166 / -622.7 (flow extraction, updated rules, trunks cut); frozen database on the same rules -2.194 / -765.4
     - +0.084 / 0
     - +0.025 (fast, flow extraction)
     - not measured (incremental routes)
     - 0 router violations; sign-off FAIL: 40 clock nets open (routing, LVS), 110 DRC stubs, 125 antenna nets
     - 1,629,458 (ECO)
     - 031_kit_update_eco_staged
   * - ECO with the clock trunks routed again
     - 284afcc (stages 1, 2) and ea0cc52 (stage 3) on run Z's final database
     - ECO database, GDS and hand-off views; trunks at their frozen lengths but 43 of them open; sign-off FAIL
     - -1.980 / -653.3 (flow extraction, updated rules); frozen database on the same rules -2.194 / -765.4
     - +0.073 / 0
     - +0.001 (fast, flow extraction)
     - not measured (incremental routes)
     - 0 router violations; sign-off FAIL: 43 clock nets open (routing, LVS), 86 DRC stubs, 1 antenna net
     - 1,630,253 (ECO)
     - 032_kit_update_eco_trunks
   * - Z rebuilt by ``make`` on a new machine
     - 408be60
     - final database and GDS (no sign-off run; the figures equal run Z's)
     - -1.665 / -368.9 (flow extraction); -0.731 / -205.5 on global routes after repair
     - +0.333 / 0
     - +0.028 (fast, flow extraction)
     - 0
     - 0 router violations, antenna 0 nets
     - 1,588,602 (final)
     - 033_rebuild_and_port_buffers
   * - AA: drive-2 port buffers, 20% margins on global routes, tree stage on corner factors (not kept)
     - 408be60 with the changes of record 033
     - final database and GDS; sign-off slack and electrical only
     - -1.798 / -446.1 (sign-off); -0.777 / -212.5 on global routes after repair
     - +0.260 / 0 (flow extraction)
     - +0.008 (fast, sign-off)
     - 0
     - 0 router violations, antenna 0 nets; sign-off electrical 8 capacitance and 6 slew pins
     - 1,591,243 (final)
     - 033_rebuild_and_port_buffers
   * - ECO with the antenna rounds in the routing stage
     - e9a3258 (8 threads) on run Z's final database as rebuilt in record 033
     - ECO database, GDS and hand-off views; sign-off run
     - -1.960 / -650 (sign-off, 1,065 endpoints); frozen database on the same rules -2.194 / -765.4
     - -0.024 / -0.02 (sign-off and flow extraction, ``seq.slot_line[10]``)
     - +0.052 (fast, sign-off)
     - not measured (incremental routes)
     - 0 router violations; sign-off routing, DRC, LVS and antenna pass; FAIL on slack, clocks (9 pins at 160.6 ps at typical) and electrical (10 capacitance pins, 1 slew pin)
     - 1,630,275 (ECO)
     - 034_eco_antenna_in_routing
   * - ECO with the leaf clock buffers sized (partial sign-off)
     - a52a88d (8 threads) on run Z's final database as rebuilt in record 033
     - ECO database; sign-off clocks, routing, slack and electrical only
     - -1.941 / -660.8 (sign-off, 1,040 endpoints)
     - +0.001 / 0 (flow extraction)
     - +0.052 (fast, sign-off)
     - not measured (incremental routes)
     - 2 router violations on Metal5 (one short to VSS) after 14 rounds; sign-off routing passes, clocks pass; DRC and LVS not run
     - 1,630,300 (ECO)
     - 035_eco_leaf_clock_buffers
   * - AB: stronger drivers for the heavily loaded routed nets (``routed_loads.tcl``)
     - bde4eb3 (stage run with 2ce7336, 8 threads) on run Z's routed database as rebuilt in record 033
     - final database and GDS; sign-off run
     - -0.983 / -290.9 (sign-off, 469 endpoints)
     - +0.338 / 0 (flow extraction)
     - +0.027 (fast, sign-off)
     - 0 (run Z's global routes)
     - 0 router violations; SIGNOFF FAIL only on the electrical row that had nothing left under it (no pin over a limit), slack open; routing, DRC, LVS, antenna pass
     - 1,590,587 (final)
     - 036_routed_loads
   * - ECO with the heavily loaded drivers strengthened (partial sign-off)
     - bde4eb3 (8 threads) on run AB's final database
     - ECO database and GDS; sign-off clocks, routing, slack, electrical and frozen only
     - -1.295 / -514.6 (sign-off, 739 endpoints)
     - +0.347 / 0 (flow extraction)
     - +0.051 (fast, flow extraction)
     - not measured (incremental routes)
     - 0 router violations after 15 rounds, antenna 0 nets; sign-off frozen passes, electrical 2 capacitance and 1 slew pin; clocks and routing results lost with the build folder; DRC and LVS not run
     - not read
     - 037_eco_routed_loads
   * - AC: the flattened grant loop (b10b562)
     - 83e9139 (RTL of b10b562, scripts of 214a744, 8 threads), from an empty build folder
     - final database and GDS; sign-off run
     - -0.487 / -21.95 (sign-off, 181 endpoints)
     - +0.368 / 0 (flow extraction)
     - -0.111 (slow), -0.087 (fast), sign-off, one SRAM data pin
     - 0 (after the tree)
     - 0 router violations; SIGNOFF FAIL on clocks (clock-pin slew 150.05 ps on 2 pins) and electrical (6 slew pins, 1 capacitance pin), slack open; routing, DRC, LVS, antenna, IR pass
     - 1,566,014 (final)
     - 038_flattened_grant_loop
   * - AD: a second pass of ``routed_loads.tcl``
     - c75371f (scripts of 50bc922, 8 threads), on run AC's detailed routes
     - final database and GDS; sign-off run
     - -0.347 / -17.72 (sign-off, 157 endpoints)
     - +0.387 / 0 (flow extraction)
     - -0.111 (slow), -0.087 (fast), sign-off, one SRAM data pin
     - 0 (after the tree)
     - 0 router violations; SIGNOFF OPEN: slack, clocks (150.16 ps on 3 pins) and electrical (4 slew pins) under their pending rows; routing, DRC, LVS, antenna, IR pass
     - 1,566,401 (final)
     - 038_flattened_grant_loop
   * - AE: the mended RTL (2e50a85)
     - f328809 (scripts of 50bc922, 8 threads to the clock tree, 14 from global routing), from an empty build folder
     - global routes; stopped before detailed routing
     - -0.756 / -58.6 (gate, global routes)
     - -0.574 / -0.574 (gate, global routes)
     - +0.054 (fast, gate)
     - 33
     - not routed in detail
     - 1,607,939 (global routes)
     - 041_mended_rtl
   * - AF: the table line written from the grant register (03daf13)
     - 03daf13 (scripts of f420f07, 4 threads to placement, 12 from the clock tree), from an empty build folder
     - final database and GDS, sign-off (ffd6d4c)
     - -0.374 / -8.29 (sign-off, 81 endpoints, all arb)
     - +0.348 / 0 (extraction, second pass of routed_loads)
     - +0.010 (fast, sign-off)
     - 0
     - 0 router violations; SIGNOFF FAIL: electrical only on its stale pending row (passes alone without it), slack and clocks (153.38 ps on 4 pins) open; routing, DRC, LVS, antenna, IR pass
     - 1,612,314 (second pass of routed_loads)
     - 042_table_line
   * - ECO of run AF's final database (kit update)
     - ffd6d4c (8 threads), sign-off on b14f672
     - ECO database and GDS; sign-off stopped in DRC by the out-of-memory killer, no verdict
     - -1.074 / -61.5 (ECO sign-off, 263 endpoints); recovery -0.096 on 5 reset pins
     - +0.099 / 0 (ECO extraction)
     - +0.029 (fast, ECO extraction)
     - not measured
     - 0 router violations; clocks and frozen pass; slack and electrical (4 capacitance pins) open; eco-kept-wires fails on one net
     - 1,653,196 (ECO)
     - 043_eco_af
   * - AG: routed_setup on run AF's routed database
     - 48ba432 (8 threads, run AF's stages to routed_loads_2), sign-off on 80544da
     - final database and GDS, sign-off (SIGNOFF OPEN, 27 passed)
     - -0.177 / -0.80 (sign-off, 17 endpoints, all arb)
     - +0.348 / 0 (extraction)
     - +0.010 (fast, extraction)
     - 0 (run AF's)
     - 0 router violations; SIGNOFF OPEN: slack and clocks (153.39 ps on 4 pins) under their pending rows; routing, DRC, LVS, antenna, electrical, IR pass; all project checks pass
     - 1,612,526 (routed_setup)
     - 044_routed_setup
   * - AH: second routed_setup pass with NAND4 splits on run AG's routed_setup database
     - snapshot of 8a2fa9b (8 threads, run AG's stages to routed_setup)
     - final database and GDS; not signed off
     - -0.188 / -1.764 (extraction, worse than run AG)
     - +0.349 / 0 (extraction)
     - +0.010 (fast, extraction)
     - 0 (run AF's)
     - 0 router violations; OpenSTA's quick worst slack read -3.509 ns after the splits, where no path had less than -0.177 ns
     - 1,612,619 (routed_setup_2)
     - 045_routed_setup_2
   * - AI: second routed_setup pass with leaf clock buffer moves on run AG's routed_setup database
     - e6307f6 (8 threads, run AG's stages to routed_setup), sign-off on 46801e0
     - final database and GDS, sign-off (27 passed; clocks failed only on its stale pending row and pass alone without it)
     - -0.147 / -1.655 (sign-off, 31 endpoints, all arb)
     - +0.349 / 0 (extraction)
     - +0.010 (fast, extraction)
     - 0 (run AF's)
     - 0 router violations; slack open; clock-pin slew passes; routing, DRC, LVS, antenna, electrical, IR pass; all project checks pass
     - 1,612,495 (routed_setup_2)
     - 046_routed_setup_leaf
   * - ECO of run AG's final database with eco/setup.tcl
     - 8a2fa9b with setup_moves.tcl of 2873234 (8 threads)
     - ECO database; not signed off
     - -0.640 / -5.110 (ECO extraction)
     - +0.184 / 0 (ECO extraction)
     - +0.027 (fast, ECO extraction)
     - not measured
     - 0 router violations; no capacitance or slew pin over its limit in the flow's report; dram_clk arrival 0.436 ns after the mean at slow; 8,274 instances changed (8.30%)
     - 1,656,917 (ECO)
     - 047_eco_ag
