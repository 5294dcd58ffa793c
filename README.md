# Lichen-FSB

Lichen-FSB is the coherent bus controller of a four-cluster industrial SoC. It
joins four CPU clusters (ACE, 64-bit data, 40-bit addresses, 64-byte lines)
and the I/O fabric (ACE-Lite) to one x32 DDR-266 channel behind a 1:1 DFI PHY.
One round-robin arbiter serializes coherent requests, the snoop unit combines
the other clusters' MOESI responses, and each line moves from its owner by
cache-to-cache burst or from DRAM through an in-order, open-page sequencer.
It is one flat level in IHP SG13G2 with six SRAM macros, timed at 137 MHz on
the bus clock and 133 MHz on the DRAM clock.

![routed layout of run AI, final GDS](runs/046_routed_setup_leaf.png)

The design is **not signed off**. The RTL is frozen at 8a06a80, with three
later changes: the arbiter's flattened grant loop of b10b562, the mends of
eleven defects seen at the ports, whose last RTL commit is 2e50a85
(`runs/040_rtl_mends.rst`), and the arbiter's table line written from the
grant register a cycle after the grant (03daf13, proved cycle-exact at the
arbiter's ports against 2e50a85 by `make -C formal/equiv_line`). Every
macro stands against a core edge with its pins facing the core
(`doc/floorplan.rst`, chosen over upright macro pairs in runs P and Q), the
die is sized on the netlist as it enters placement, the pins come from a
fixed order table, the power grid ties every rail to TopMetal1 at every
strap, and the shift mode is timed with its resets held by case analysis.
Global placement is timing- and routability-driven, the clock-tree stage
removes the chains of rebuffer cells that setup repair leaves, the
global-route repair works on the sign-off corner factors, after detailed
routing `flow/routed_loads.tcl` gives a stronger driver to every net that
its routed wire loads too heavily, and `flow/routed_setup.tcl` (48ba432)
gives other drives to the cells of the paths that still miss setup, timed
on the extracted wires. Since run AH that stage runs twice (`routed_setup`,
then `routed_setup_2` on its own result), sizes the leaf clock buffers
whose sinks see slow clock edges first, also tries smaller drives for the
cells on a failing path, and tries the
leaf clock buffers of the registers at either end of a failing path at
another drive (`flow/setup_moves.tcl`).

Run AI (`runs/046_routed_setup_leaf.rst`) is the last signed-off database
and what `make` builds now: the current RTL (03daf13), run AF's stages to
`routed_loads_2` (scripts of f420f07, `runs/042_table_line.rst`), run AG's
`routed_setup` stage (48ba432, `runs/044_routed_setup.rst`), and the
`routed_setup_2` stage, final database and GDS of e6307f6. Its sign-off run
(on 46801e0) passes 27 classes, among them routing, DRC (without metal
density, which sign-off does not check), LVS, antenna, electrical, IR drop
(0.26%), gate-level simulation, equivalence, the bench and the goals, and
the clock-pin slew, open on runs AD to AG, now passes: the clocks class
failed only on its stale pending row, and passes alone without it
(`--only clocks`, 9fbea2e). One class stays open: setup misses by
0.147 ns at the slow corner (TNS -1.66 ns, 31 of 24,157 endpoints, all in
the arbiter, `snoop.owed_q[0]` to `arb.line_equal_q[59]`), against run
AG's -0.177 ns over 17 endpoints. Hold is met (+0.010 ns at fast). The
project's checks (scan shift, shift timing, hold-buffer share, keep-out,
clock arrivals and outline) all pass on run AI. The open items are listed
in `signoff/pending`. Run AH (`runs/045_routed_setup_2.rst`, NAND4 splits
in the second pass) read -0.188 ns and was not signed off. CI on 9f8adef passes in 17 min 55 s (4 threads, with a
12-thread routing run beside it), with global placement's first pass only
(`GLOBAL_PLACE_TIMING=0`).

The kit-update ECO runs in four stages on the final database
(`eco/place.tcl`, `eco/route.tcl`, `eco/setup.tcl`, `eco/eco.tcl`); the
third, which gives other drives to the cells that the extraction of the
routed ECO finds too heavily loaded or on failing paths, and keeps `buf_1`
out of the ECO's `repair_design`, came after record 043. Its first run,
on run AG's final database (`runs/047_eco_ag.rst`), took the ECO's
extraction from -0.863 ns (TNS -65.4 ns, with 5% more slow wire) to
-0.763 ns (TNS -5.46 ns) before routing its 1,053 changed nets again, and
the ECO database reads -0.640 ns (TNS -5.11 ns) on its final extraction
with no capacitance or slew pin over its limit, against record 043's
-1.074 ns (TNS -61.4 ns); it changes 8,274 instances (8.30%) and routes
18,674 nets (18.45%) again. Its `dram_clk` registers reach 0.436 ns after
their mean at slow in that report, over the 0.300 ns of the arrival
check. That ECO database has not been signed off, and its kept-wire and
project checks have not been run; the ECO of run AI's database, which
`make` builds now, has not been run. It routes all 58 clock
trunk nets again and repairs the antennas in the routing stage's own
session, since every router that started in a new session on trunk nets
with wires cut some of them (records 031 and 032), and it gives stronger
drivers to the nets that the frozen wires load too heavily under the
updated rules, as `routed_loads.tcl` does for the frozen design. Its last
run (`runs/043_eco_af.rst`) is on run AF's final database, before the
`routed_setup` stage, so it is not yet the ECO of what `make` builds now.
It banned and split 1,750 `nand4_1`, changed 7,928 instances (7.95%) and
routed 17,933 nets (17.71%) again to zero violations. Its sign-off run
(on b14f672) passed 26 classes, the frozen items, LVS, routing and the
clock-pin slew among them, before the out-of-memory killer stopped it
during DRC, so it has no verdict and DRC is unchecked there; it stays
open on setup (-1.074 ns, TNS -61.5 ns over 263
endpoints), recovery (-0.096 ns on 5 reset pins) and electrical (4
capacitance pins, worst 352.9 fF), all behind `buf_1` fanout buffers that
its `repair_design` placed on the placement estimate and that no ECO step
sizes on the extracted wires. `make eco-kept-wires` flags one net that its
router shortened by 12%. The ECO database is not signed off.

## Targets and results

Figures are from run AI (run AF's database to `routed_loads_2`, built from
the RTL of 03daf13 with the scripts of f420f07, run AG's `routed_setup`
from 48ba432, then `routed_setup_2`, final and GDS from e6307f6; its
sign-off run of 2026-12-25 on 46801e0, record 046, and the project's checks
on its final database from a snapshot of e6307f6) unless the row names
another source. Run AG (record 044) is the same database before
`routed_setup_2`.

| target | specification | result | from |
|---|---|---|---|
| bus clock `clk` | 7.30 ns, setup at slow corner with OCV | WNS -0.147 ns (TNS -1.66 ns, 31 of 24,157 endpoints, all in the arbiter), `snoop.owed_q[0]` to `arb.line_equal_q[59]` (run AG -0.177 ns over 17 endpoints; run AF -0.374 ns over 81) | sign-off, run AI, open |
| DRAM clock `dram_clk` | 7.52 ns | met (+0.349 ns in the flow's extraction as sign-off extracts) | sign-off, run AI |
| hold, both clocks, slow and fast | met with 50 ps uncertainty | met, worst +0.010 ns (`clk` at fast); run AD's miss at an SRAM data pin is gone | sign-off, run AI |
| scan shift | both clocks at 40 ns | setup and hold met in `shift` at every routed stage (`routed_setup_2`: `clk` hold +0.025 ns, `dram_clk` +0.050 ns at fast) | sign-off and `make shift-timing`, runs AF, AG and AI |
| `dram_line_cycles` | at most 8.0 | 8.00 | signoff bench check |
| `c2c_line_cycles` | at most 8.0 | 8.00, measured with owners answering in turn; one owner alone sends a line every ten cycles, because `cdready` stays low for two cycles after each line | same |
| `grant_cycles` | at most 2.0 | 2.00 | same |
| `snoop_latency_cycles` | at most 4 | 0 | same |
| `c2c_first_beat_cycles` | at most 4 | 3 | same |
| outline | rectangle 1.2:1, 54% starting utilization, die area goal 3,490,000 to 3,710,000 um2 | 2,076.96 x 1,742.58 um die (3,619,269 um2), aspect 1.1919, 54.0% on the netlist as placed | `check_final.tcl` on run AI |
| eFuse keep-out | southeast, W/4 x H/5, no cells, nothing below Metal5 | no cell, and no shape on Metal1 to Metal4 or Via1 to Via4 in the final GDS | `check_final.tcl` on run AI |
| size | about 31,000 cells | 154,293 standard cells from ORFS on 03daf13, 72,377 without ABC's buffers (sign-off counts 72,375 with buffers and ties aside, against its bar of 93,000), 11,856 flip-flops; the estimate was low (below) | `synth/unit_size.rst` and sign-off size, run AF |
| hold buffers | under 8% of cell area | 0.66% (643 cells) | `check_final.tcl` on run AI |
| clock arrivals | flip-flops within 2% of the period or 300 ps of the mean, macros 3% or 500 ps | `clk` 0.210 ns from the mean at slow (spread 0.371 ns), 0.111 ns at fast; `dram_clk` 0.287 ns at slow, 0.208 ns at fast (run AF 0.301 ns on 2 flip-flops); macro pins pass | `check_final.tcl` on run AI |
| clock-pin slew and port skew | 150 ps at typical; port skew 0.5 ns | both pass (run AG had 153.39 ps on 4 of 11,856 pins; the second `routed_setup` pass sizes leaf clock buffers) | sign-off clocks check, run AI (`--only clocks` on 9fbea2e) |
| global-route overflow | none before detailed routing | 0 after the tree (gate: overflow 0, -0.304 ns against -0.365 ns) | `flow/route.tcl`, run AF |
| routing, DRC, LVS, antenna | clean | 0 router violations; sign-off routing, DRC (without metal density, which sign-off does not check), LVS and antenna pass | sign-off, run AI |
| electrical | Liberty limits | no slew, capacitance or fanout pin over its limit | sign-off, run AI |
| static IR drop | 3% per rail | 0.26% worst rail (3.13 mV) at 104.3 mW | sign-off, run AI |
| scan | eight chains, shift through each | all eight chains return their pattern on the final netlist | `scripts/scan_shift.sh` on run AI |
| coverage | 90% of lines and branches | 100% of lines (2,523), 99.78% of branches (906 of 908) | sign-off, run AI (RTL of 03daf13) |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 19 of 20 | same |
| sign-off | SIGNOFF PASS at every level | 27 classes pass and clocks passes alone; slack open under its pending row (the full run ended SIGNOFF FAIL only on the stale clocks row, since removed) | run AI, open |
| kit-update ECO | no banned instance; outline, pins and macros unmoved; changed instances as count and share; the same targets | on run AF's database: no banned instance, frozen items pass, 7,928 instances changed (7.95%), 17,933 nets routed again (17.71%), clock-pin slew passes; setup -1.074 ns, recovery -0.096 ns on 5 reset pins, 4 capacitance pins over (352.9 fF); on run AG's database with `eco/setup.tcl` (record 047, not signed off): setup -0.640 ns (TNS -5.11 ns) on the ECO's extraction, 8,274 instances changed (8.30%), no capacitance or slew pin over its limit there | ECO sign-off on b14f672 (stopped in DRC by the out-of-memory killer), record 043; `eco/eco.tcl` report, record 047; open |

The RTL of 03daf13 synthesizes to 11,856 flip-flops and 154,293 standard
cells beside the six macros, and 81,916 of those cells are buffers that ABC
adds for fanout, which leaves 72,377 cells (1,141,100 um2) before buffering.
The early estimate of about 31,000 cells and 7,000 to 7,600 flip-flops was
low, mostly because of the queues and register copies in the cluster
ports, the crossbar and the arbiter. The cells and flip-flops of each unit
are tabled in the Size section of `doc/specification.rst`, as generated by
`synth/unit_size.tcl`.

## RTL freeze

The RTL is frozen at commit 8a06a80. It holds the fixes for the plan's
second review (DR-19 to DR-21 in `doc/design_review.rst`): write-buffer
slots join the drain queue when their data is complete, each clock domain
clears its crossing ends on the other domain's synchronized reset, and a
line that a coherent request waits for is reserved for its first waiter.
From here on an RTL change needs a reason from a report, a review or a
failing test. Run 022 is the first flow run on the frozen RTL. The runs up
to record 021 used earlier RTL.

One change has followed, for the reason that run AB's sign-off gave: setup
missed by 0.983 ns through 27 logic cells of the arbiter's grant loop after
four attempts in the flow had taken out everything but the logic depth
(record 036). b10b562 decodes the request classes as the requests are
copied, keeps the table terms that the eligibility reads as registers
beside the entries, forms the round robin as a flat priority over a matrix
from the pointer, and prepares every value that a grant writes for each
request and channel, so that one select follows the grant. The arbiter's
ports and what it does in every cycle are unchanged. A miter against the
earlier form proves it at every output (`make -C formal/equiv`, bounded to
depth 20 and by k-induction), and the bench, coverage, mutants and the
arbiter's own proof pass on it. In the arbiter alone, mapped at the slow
corner with ideal wires, the worst path went from 4.49 to 3.50 ns, with 74
more flip-flops.

The second change mends eleven defects that legal stimulus at the ports
showed on the RTL of 10284fa, in the ports (a local R line released the
crossbar before its last handshake; W beats were taken for a write not yet
granted), the arbiter (writes without their data could hold every table
entry or write-buffer slot; a write followed a freed dirty-line slot; a
port lost its reservation turn after an unrelated grant), the crossbar and
write buffer (a second joined write-back dropped the first one's strobes;
owners' beats for R waited after their CD handshake), the DRAM sequencer
(reads starved above the watermark; latency changes left stray data
enables; a refresh came too soon after a single-bank precharge) and every
register that drives an SRAM pin (cleared asynchronously). Each has a bench
scenario and a fault case that fails on 10284fa. `runs/040_rtl_mends.rst`
lists them with their commits, and the commit messages give each cause.
`make -C formal/equiv` now takes both arbiters of the flattening step from
their commits, since the mended arbiter behaves differently by design.

## What is closed and what is open

Closed:
- specification (`doc/`), including the plan review with its later
  findings (`doc/design_review.rst`, DR-1 to DR-21)
- the protocol models: three model runs pass under rumur, and 14 broken
  variants fail (`doc/protocol_models.rst`, `make model`, about 10 minutes)
- the round-robin arbiter's proof, from any pointer state, with the line
  reservation, the table and write-buffer reserve and the held dirty-line
  slots (`make -C formal/arb`), the equivalence of the flattened
  arbiter of b10b562 with the one before it (`make -C formal/equiv`, by
  induction and to depth 20, about 20 minutes), and a bounded proof of the reset
  crossings with synchronizers that may take a change a cycle late
  (`make -C formal/cdc`, depth 38, about 7 minutes)
- the RTL of every unit, and the self-checking testbench with its reference
  model: twelve runs pass, all throughput and latency figures are met, and
  each directed case of the second review fails on the RTL before its fix
  (`tests/bench_cases.sh`)
- coverage and mutants in CI. On the RTL of 2e50a85 the survivors are 6,
  8, 11 and 30 over all modules and 96 in the control logic. Mutant 96
  holds `follows` of cluster 3's AR high. Only the write-back terms and the
  write buffer's prediction read it. A cluster's AR never carries a
  write-back, and the write buffer keeps a prediction only for a request
  that takes a slot and is not coherent, which no cluster read is. Mutant
  30 inverts one bit of the round-robin mask of the crossbar's W-beat pick,
  which changes the order in which ports' W beats are written and so when
  `wready` falls. No rule of the interface specification bounds that wait
  or orders the ports, so no test shows it. Mutants 6, 8 and 11 survived on
  earlier RTL too and have not been looked at again
- constraints for `func` and `shift`, with the resets held high in shift
  by case analysis; floorplan, power grid, pin order, scan chains,
  placement, clock tree, routing, GDS and hand-off scripts; the clock
  crossings listed under `[[crossing]]`
- the macro placement, judged against a second candidate on the full netlist
  and reviewed (`doc/design_review.rst`, FR-1 to FR-5); the floorplan checks
  pass on the placement of run S
- in the sign-off run of run AI (46801e0): lock, design, size, bench,
  coverage, mutants, gatesim, equiv, rtl, structure, crossings, sdc,
  constrained, exceptions, corners, parasitics, placement, macros, grid,
  power, routing, DRC (metal density not checked by sign-off), LVS,
  antenna, electrical, IR drop and goals pass, and clocks (the clock-pin
  slew at typical) passes in its own run on 9fbea2e
- hold at both corners in both modes (runs AF, AG and AI, +0.010 ns at fast)
- routing of the edge floorplan: global routes without overflow after the
  tree, detailed routing with no violation, antenna rounds to zero (runs Y,
  Z, AC, AD, AF, AG and AI); the stage gate before detailed routing passes on run
  AF (overflow 0, -0.304 ns against -0.365 ns)
- the clock structure: trees built from the sinks with a `buf_16` trunk on
  a wider rule, clock nets on Metal4 and Metal5; routed, `clk` registers lie
  within 0.21 ns of their mean at slow (run AF), and port skew is 0.212 ns
- SRAM macro edges: sign-off LVS passes on runs Y, Z, AC, AD, AF, AG and AI
  (run 022 had wires on the inner Metal2 at three macro edges)
- the project's own checks (below), each shown failing on a bad input, pass
  on run AI's final database (run AF missed the `dram_clk` arrivals by
  1 ps)
- CI passes in 17 min 55 s on 9f8adef (4 threads, empty HOME, with a
  12-thread routing run beside it), with global placement's first pass
  only (`GLOBAL_PLACE_TIMING=0`) and without the placement repair
  (`PLACE_REPAIR=0`)
- the proof that the table line written from the grant register leaves
  the arbiter's ports unchanged in every cycle (`make -C formal/equiv_line`,
  k-induction at depth 4 and BMC to depth 20, about 30 minutes; its two
  broken variants fail)

Open:
- setup: `clk` misses by 0.147 ns at sign-off on run AI (TNS -1.66 ns,
  31 of 24,157 endpoints, all in the arbiter), `snoop.owed_q[0]` to
  `arb.line_equal_q[59]`. The failing paths end at the table-line match
  registers `arb.line_equal_q`, which take `granted_equal` (the grant
  `select` ANDed with each copy's address compare) when their entry is
  written: the grant fans out to all 80 of them through chains of up to four
  repeaters (about 0.8 ns), and the same registers also start paths with
  0 to 0.3 ns of slack, so moving their clocks gains little. The second
  `routed_setup` pass reached -0.116 ns on the old wires, and routing its
  137 changed nets again (63 of them the clock trunk nets, which every
  rerouting stage routes again) cost 0.03 ns of worst slack and 1.5 ns of
  total; which nets cost it was not measured. Not yet tried: leaving the
  clock trunk nets alone in the frozen stages, and an RTL change that
  takes the grant's fanout off these registers (a new full run). Earlier
  attempts: the routed repair stage (`flow/routed_repair.tcl`) took run Y
  from -1.570 to -3.009 ns because its fanout buffers had no parasitics,
  run Z's sign-off corner factors in the global-route estimates gave
  -1.665 ns, the stronger drivers of run AB took run Z to -0.983 ns, the
  flattened grant loop of run AC -0.487 ns, the second pass of
  `routed_loads.tcl` (run AD) -0.347 ns on the RTL before the mends, the
  table line written from the grant register (run AF) -0.374 ns, its
  `routed_setup` pass (run AG) -0.177 ns, and NAND4 splits in the second
  pass (run AH) -0.188 ns, where the split cells were timed without their
  wires
- `flow/routed_setup.tcl` repeats the routing-layer setup of
  `flow/routed_repair.tcl` and `flow/routed_loads.tcl` (6 lines); the
  dropping of changed nets' wires is one proc (`drop_changed_wires` in
  `flow/loads.tcl`) for the four stages that route changed nets again.
  A proc in `flow/session.tcl` would serve the layer setup, but an edit
  there builds every stage again, so it waits for the next full build.
  `eco/setup.tcl`'s routing has the shape of `eco/route.tcl`'s
  (`duplicates` lists it by shape only)
- the tree stage's corner factors: `cts.tcl` calls `corner_layer_rc` once
  after loading, and its two later `constrain_design` calls set the
  nominal values again, so the tree stage of ab41824 repairs on nominal
  parasitics (its figures equal run Y's to the last digit); run AA called
  it after each of them and its tree came out 0.13 ns later on average
- `routed_loads.tcl` and `eco/place.tcl` compare `sta::worst_slack_cmd
  min`, which is in seconds, with 0.03 and 0.08 as if they were
  nanoseconds, so their hold repairs always run; each repair works to its
  own margin in nanoseconds, so this costs run time, not timing. Left as
  it is, since a change would build both stages again
- the kit-update ECO on run AF's final database (record 043, before the
  `routed_setup` stage, so not the database that `make` builds now): its
  sign-off on b14f672 passes the frozen items, routing, LVS, antenna,
  IR drop and the clock-pin slew, was stopped by the out-of-memory killer
  during DRC (no verdict, DRC unchecked), and stays open on setup (-1.074 ns, TNS
  -61.5 ns, 263 endpoints), recovery (-0.096 ns on 5 reset pins) and
  capacitance (4 pins, worst 352.9 fF), all behind `buf_1` fanout buffers
  that `eco/place.tcl`'s `repair_design` placed on the placement estimate
  (`fanout42260` 1.49 ns on 0.28 pF). The sizing stage on the ECO's
  extracted wires that followed (`eco/setup.tcl`) took the ECO of run AG's
  database to -0.640 ns with no capacitance or slew pin over (record 047,
  not signed off; its `dram_clk` registers reach 0.436 ns after their mean
  at slow, over the arrival check's 0.300 ns); the ECO of run AI's
  database and its sign-off are next.
  Its project checks: `check_final.tcl` passes but for the `dram_clk`
  arrivals (0.303 ns on 2 flip-flops at slow), scan shift passes, and
  `make eco-kept-wires` fails on one net that `eco/route.tcl`'s router
  shortened from 172.06 to 151.44 um (12%); sign-off routing and LVS pass
  on that database
- the ECO on earlier RTL: on run Z's final
  database (scripts of e9a3258, 8
  threads, record 034) it splits 1,937 `nand4_1`, swaps 943 `nor4_1`,
  repairs on placement estimates, adds 386 electrical and 356 hold buffers,
  routes 17,998 nets again (18.3%, the 58 clock trunk nets among them) to
  zero router violations and clears the antennas in three rounds (150
  diodes). It changes 8,363 instances, 8.65% of 96,690 (1,299 changed
  masters, 4,766 new, 1,937 removed, 361 moved). Sign-off passes routing,
  DRC (without metal density), LVS, antenna, IR drop (0.30%), hold and
  the frozen items, and fails on setup (-1.960 ns, 1,065 endpoints, the
  frozen grant loop on the updated rules, where the frozen database reads
  -2.194 ns), clock-pin slew at typical (9 pins, 160.6 ps, on leaf clock
  nets that no ECO repair step looks at) and electrical (10 capacitance
  pins, worst 332.4 fF, and one macro data pin 8 ps over its slew limit).
  The project's checks on the ECO database pass. Records 031 and 032 had
  clock trunk nets cut by the router (40 and 43 open at sign-off), which
  the kept-wire guard now also checks against the frozen trunk lengths
- the ECO's clock-pin slew: since a52a88d, `eco/place.tcl` sizes leaf
  clock buffers whose sinks read over 0.22 ns at slow on the placement
  estimate to drive 8 (7 buffers). Its run (record 035, sign-off of
  clocks, routing, slack and electrical only) passes clocks and routing,
  with setup -1.941 ns and 10 capacitance and 2 slew pins; its routing
  stage stopped at its cap of 14 rounds with 2 Metal5 violations beside
  the power straps (one short to VSS), and DRC and LVS were not run on it
- the ECO on run AB's final database (record 037, bde4eb3): 310 heavily
  loaded nets (219 drivers given the next drive, 91 buffered), 18,307
  nets routed to zero violations in 15 rounds, 8,607 instances changed
  (8.89%). Its partial sign-off passes the frozen items and reads setup
  -1.295 ns (739 endpoints, 450 in the arbiter, 190 at `io.wf_data_q`
  from the port `io_wvalid`, whose input buffer went from `buf_2` to
  `buf_16`) and electrical 2 capacitance pins (309.0 fF, on port buffers
  whose nets it did not touch) and 1 slew pin. DRC, LVS, IR drop and the
  project's checks were not run or not read on it, and its database went
  with the build folder when the machine was replaced
- hand-off: `make handoff` writes every view for the final and the ECO
  database, and `doc/integration.rst` holds the integration notes, whose
  figures are run AC's. `make handoff-views` built the frozen views from
  run AC's final database. The ECO's views were last built from record
  034's database (e9a3258), on the earlier RTL. Neither database is
  signed off
- the reference model leaves a line's data unchecked while two writes of it
  with overlapping bytes are outstanding together, since the specification
  leaves their order free
- the I/O port keeps a register read marked from its configuration response
  until that beat is loaded into the R output register. A register write
  accepted on AW in that window might have its response taken as the
  read's data. This was found by reading the RTL, and no test drives it yet
- the bench's CD stall check still excuses a beat that waits within three
  cycles of another owner's traffic or a W beat, which is looser than
  Snoop timing now states (W beats never delay a CD beat), and the bound
  of 64 cycles on any CD beat's wait is stated but not proved
- the bench's CD stall check counts another owner as sharing the write
  turns from the model's combine, about two cycles before the crossbar
  registers the owner's beat as ready, so it is slightly loose at the start
  of a line
- `owner_beats_to_r` reaches the cases of the crossbar's old fault with
  request offsets found on today's timing. It checks every round, but a
  change of arbitration timing may stop it from reaching those cases
- `fifth_write` can print a second, misleading failure after a write that
  timed out, and the SRAM pin check of `tb/fsb_tb_sram.sv` runs only while
  the bench takes the macros' models from `[[macro]]` in
  `signoff/lichen_fsb.toml`

## Checks of our own

`signoff` does not trace scan chains and does not measure a few targets of
the specification, so we check those with scripts of our own. Each prints
its figures, marks every result PASS or FAIL, and exits non-zero when any
result fails. A script that cannot read its input, crashes or meets a
report line it cannot parse fails too.

| script | what it measures | bar |
|---|---|---|
| `scripts/scan_shift.sh` | traces the eight chains in a gate-level netlist (`scripts/scan_shift_chains.py`), then shifts alternating bits and a marker through every chain in Verilator, with `test_mode` and `scan_en` high, chains 0 to 5 on `clk` and 6 and 7 on `dram_clk` | each chain runs from its own `scan_in` to its own `scan_out`, together they hold every scan flip-flop, and each returns its pattern after exactly its traced length |
| `scripts/check_final.tcl`, part `hold` | cells named `hold<N>` that are buffers or delay cells, as a share of the standard-cell area | under 8%, and at least one such cell once a clock tree exists |
| part `keepout` | cells in the southeast corner, read from the database, and every shape on Metal1 to Metal4 and Via1 to Via4 inside it, read exactly from the final GDS by `scripts/check_keepout.py` (KLayout) | no cell, no shape with area inside the corner |
| part `clocks` | arrival at every register and macro clock pin of both clocks, slow and fast, propagated clocks | flip-flops within 2% of the period or 300 ps of the mean, macro pins within 3% or 500 ps |
| part `outline` | the die and the starting utilization of the floorplan database, the netlist as it enters placement (scan flip-flops in, synthesis buffers out, macros in) | aspect 1.2 within 1%, 54% within 1 point, die area inside the `die_area_um2` goal |
| `scripts/xcheck` | four-state Icarus simulation of the RTL, written as plain Verilog by Yosys, with idle inputs and each reset released a little after its own clock's fourth rising edge. The 55 control outputs (47 on `clk`, 8 on `dram_clk` with `dfi_wrdata_en` and `dfi_rddata_en`) are sampled at every falling edge of their own clock, in reset and for 40 cycles after it. Data, address, ID, response, mask and scan-out buses are not checked. On the RTL of 2e50a85 all 55 are known throughout | no control output unknown in reset or in the 40 cycles after it |
| `make eco-kept-wires` (`eco/kept_wires.tcl`, `eco/kept_wires.py`) | detailed wire length of every net that an ECO stage kept (had a wire before it, and no new diode pin): `eco/route.tcl`'s database against `eco/place.tcl`'s, `eco/setup.tcl`'s against its own before routing, `eco/eco.tcl`'s against `eco/setup.tcl`'s, and the clock trunk nets (non-default rule), which the ECO routes again, in `eco/eco.tcl`'s database against the frozen one; a guard against wire lost by the router, not a connectivity check (on record 031's routing stage it flags 26 of the 40 clock trunk nets that sign-off found open) | no kept net without its wire, none shorter by more than 10% and 20 um |

`tests/cases/final_cases.sh`, `scan_cases.sh`, `keepout_cases.sh` (a GDS
with one Metal2 wire moved into the corner), `outline_cases.sh` (the die of
run 022, sized before scan replacement), `floorplan_cases.sh` and
`xcheck_cases.sh` (copies of `rtl/` in which `bvalid_q` of the cluster ports,
or the sequencer's read history behind `dfi_rddata_en`, has lost its reset)
make the bad inputs from good ones and expect each failure. `tests/cases/kept_wires_cases.sh`
(made-up wire lists, run by CI) expects `eco/kept_wires.py` to fail on a kept
net without its wire, a cut net, an unparsed line and an empty list.

## Building

The tools are the installed ones: the machine's `signoff` command (the
project's sign-off, `signoff help`), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
SymbiYosys, KLayout, and rumur for the protocol models (Debian package
`rumur`). The PDK is IHP SG13G2 under `$PDK_ROOT`.

| command | does |
|---|---|
| `signoff run signoff/lichen_fsb.toml --only lock,design,bench,coverage,mutants` | testbench, coverage and mutants on the RTL |
| `make synth floorplan pdn global-place place` | the flow through placement, each stage from the previous database in `build/flow` |
| `make cts route detail-route routed-loads routed-setup final gds handoff` | clock trees, routing, stronger drivers for the nets that the routed wires load too heavily (`flow/routed_loads.tcl`), other drives for the cells of the paths that miss setup on the extracted wires, in two passes (`flow/routed_setup.tcl`, `flow/setup_moves.tcl`), final views, GDS and hand-off views (Liberty and SPEF at slow, typical and fast, SDC of each mode, LEF, netlists and the pin order, for the final and the ECO database) |
| `make signoff` | everything to GDS, then `signoff run` and the project's checks, then the ECO's sign-off; the route stage stops unless its gate passes (`ROUTE_TRIAL=1` writes the database anyway, for a trial) |
| `make eco eco-gds` | the kit update (`eco/kit_update.py`), the list of heavily loaded nets of the final database under the updated rules (`eco/loads.tcl`), and the ECO on the final database in four stages, each with its database in `build/eco`: swaps, stronger drivers for the listed nets, repair, legalization and global routes (`eco/place.tcl`, `eco_placed.odb`), detailed routing, antenna rounds and extraction (`eco/route.tcl`, `eco_routed.odb`), other drives on that extraction and routing of the nets they touch (`eco/setup.tcl`, `eco_sized.odb`, `eco_setup.odb`), views, extraction and reports (`eco/eco.tcl`, `eco.odb`) |
| `make eco-signoff` | `signoff run signoff/lichen_fsb_eco.toml` on the ECO database |
| `make ci-flow` | through placement, then the flow and floorplan checks and the shift timing of the placement |
| `make shift-timing` | the `shift` mode timed on each stage's database (`flow/shift_timing.tcl`) |
| `make early` | `signoff run --early` on the placed database |
| `make routed-repair` | repair on the extracted wires of the routed database and rerouting of the nets it touches, a trial stage that the final database does not read (`flow/routed_repair.tcl`) |
| `flow/route_window.tcl` | detailed routing of one window of a globally routed database, a trial of a few minutes (usage in the file) |
| `make model` | the Murphi models (outside CI) |
| `make -C formal/arb`, `make -C formal/cdc` | the arbiter and reset-crossing proofs with their broken variants |
| `make -C formal/equiv` | equivalence of the flattened arbiter of b10b562 with its form at f607f02, at every output in every cycle, and a broken variant |
| `make -C formal/equiv_line` | equivalence of the arbiter of the working tree (table line written from the grant register) with the one of 2e50a85, at every output in every cycle, and two broken variants |
| `bash .ci/run` | what CI runs |

`build/` is not part of the repository. A stage runs again when the content
of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lichen_fsb` |
| `tb/`, `model/` | testbench and its transaction-level reference model |
| `model/murphi/` | protocol models |
| `formal/` | arbiter and reset-crossing proofs |
| `constraints/` | SDC by mode |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `scripts/` | the project's own checks |
| `eco/` | the kit update and the three ECO stages on the frozen database |
| `tests/` | bad inputs that each check must fail on |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, plan review, protocol models |
| `runs/` | run table, run records and layout pictures |
