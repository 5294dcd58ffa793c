# Lichen-FSB

Lichen-FSB is the coherent bus controller of a four-cluster industrial SoC. It
joins four CPU clusters (ACE, 64-bit data, 40-bit addresses, 64-byte lines)
and the I/O fabric (ACE-Lite) to one x32 DDR-266 channel behind a 1:1 DFI PHY.
One round-robin arbiter serializes coherent requests, the snoop unit combines
the other clusters' MOESI responses, and each line moves from its owner by
cache-to-cache burst or from DRAM through an in-order, open-page sequencer.
It is one flat level in IHP SG13G2 with six SRAM macros, timed at 137 MHz on
the bus clock and 133 MHz on the DRAM clock.

![routed layout of run Z, final database](runs/029_routed.png)

The design is **not signed off**. The RTL is frozen at 8a06a80. Every macro
stands against a core edge with its pins facing the core
(`doc/floorplan.rst`, chosen over upright macro pairs in runs P and Q), the
die is sized on the netlist as it enters placement, the pins come from a
fixed order table, the power grid ties every rail to TopMetal1 at every
strap, and the shift mode is timed with its resets held by case analysis.
Since 3d2d2b6 global placement is timing- and routability-driven, and the
clock-tree stage removes the chains of rebuffer cells that setup repair
leaves. Run Y (`runs/028_routability_placement.rst`) is the first routed
database of the edge floorplan: global routes without overflow after the
tree, detailed routing with no violation after eight rounds, antenna rounds
to zero, and a sign-off run in which lock, design, size, bench, coverage,
mutants, gatesim, equiv, rtl, structure, crossings, sdc, constrained,
exceptions, corners, parasitics, placement, macros, grid, power, routing,
DRC (without metal density, which sign-off did not check), LVS, antenna,
IR drop and clocks pass. Setup misses by 1.57 ns in the grant loop, hold by
0.049 ns at three SRAM byte-mask pins, 3 pins miss the slew limit and 24
the capacitance limit. The repair on extracted wires crashed OpenROAD inside
run Y's routing stage; as a stage of its own (`flow/routed_repair.tcl`) it
made setup worse (-3.01 ns after rerouting), so it stays a trial outside
the chain and the final database is the routed one, as in run Y. The open
items
are listed in `signoff/pending`.

Run Z (`runs/029_corner_factors.rst`, commit ab41824) is the first final
database that `make` built in one pass from an empty build folder
(`ROUTE_TRIAL=1 make gds`). Its tree and global-routing estimates were to
take the sign-off corner factors on capacitance and the LEF's via
resistance; the global routes did, the tree stage did not (its own
`constrain_design` resets them). Routed and extracted as sign-off extracts,
it reads clk setup -1.665 ns (TNS -368.9 ns) and hold met at both corners
(+0.028 ns at fast). Its sign-off run had not ended at this commit, so the
table below is still run Y's.

## Targets and results

Figures are from run Y (commit 3d2d2b6, sign-off run of 2026-12-21 on its
final database) unless the row names run 022 (RTL 8a06a80, old floorplan)
or another source.

| target | specification | result | from |
|---|---|---|---|
| bus clock `clk` | 7.30 ns, setup at slow corner with OCV | WNS -1.57 ns (TNS -393.6 ns, 810 of 23,724 endpoints), `arb.kind_q` to `arb.grant_id`, the grant loop; -0.49 ns on global routes after repair | sign-off, run Y, open |
| DRAM clock `dram_clk` | 7.52 ns | met (+0.15 ns in the flow's extraction as sign-off extracts) | sign-off, run Y |
| hold, both clocks, slow and fast | met with 50 ps uncertainty | -0.049 ns at fast on 3 endpoints (`xbar.wr_strb` to `wbuf.wb1.macro/B_BM`), met at slow | sign-off, run Y, open |
| scan shift | both clocks at 40 ns | setup met in `shift`; hold as in `func` (the same 3 endpoints) | sign-off, run Y |
| `dram_line_cycles` | at most 8.0 | 8.00 | signoff bench check |
| `c2c_line_cycles` | at most 8.0 | 8.00 | same |
| `grant_cycles` | at most 2.0 | 2.00 | same |
| `snoop_latency_cycles` | at most 4 | 0 | same |
| `c2c_first_beat_cycles` | at most 4 | 3 | same |
| outline | rectangle 1.2:1, 54% starting utilization, die area goal 3,490,000 to 3,710,000 um2 | 2,067.84 x 1,735.02 um die (3,587,744 um2), 53.9% on the netlist as placed | `check_final.tcl` on run Y |
| eFuse keep-out | southeast, W/4 x H/5, no cells, nothing below Metal5 | no cell, and no shape on Metal1 to Metal4 or Via1 to Via4 in the final GDS | `check_final.tcl` on run Y |
| size | about 31,000 cells | 150,903 standard cells from ORFS, 70,796 without ABC's buffers, 11,642 flip-flops; the estimate was low (below) | `synth/unit_size.rst` |
| hold buffers | under 8% of cell area | 0.66% (639 cells) | `check_final.tcl` on run Y |
| clock arrivals | flip-flops within 2% of the period or 300 ps of the mean, macros 3% or 500 ps | `clk` 0.186 ns from the mean at slow (spread 0.331 ns), `dram_clk` 0.285 ns; macro pins at most 0.21 ns from it; sign-off clocks check passes | `check_final.tcl` and sign-off, run Y |
| global-route overflow | none before detailed routing | 0 after the tree (run V: 120) | run Y |
| routing, DRC, LVS, antenna | clean | 0 router violations, antenna 0 nets after three rounds; sign-off routing, DRC, LVS and antenna pass (metal density not checked by sign-off) | sign-off, run Y |
| electrical | Liberty limits | 3 macro data pins over the slew limit (0.651 ns at `wb1` `B_DIN[8]` against 0.595), 24 pins over 300 fF at slow | sign-off, run Y, open |
| static IR drop | 3% per rail | 0.27% VDD, 0.28% VSS at 102 mW | sign-off, run Y |
| scan | eight chains, shift through each | all eight chains return their pattern on the final netlist | `scripts/scan_shift.sh` on run Y |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | sign-off, run Y |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 18 of 20 | sign-off, run Y |
| sign-off | SIGNOFF PASS at every level | SIGNOFF FAIL: 21 checks pass, slack and electrical open; routing, antenna, ir, drc, lvs and clocks failed only because their pending rows were still listed, and the rows are now gone | run Y, open |

The frozen RTL synthesizes to 11,642 flip-flops and 150,903 standard cells
beside the six macros, and 80,107 of those cells are buffers that ABC adds
for fanout, which leaves 70,796 cells (1.13 mm2) before buffering. The early
estimate of about 31,000 cells and 7,000 to 7,600 flip-flops was low, mostly
because of the queues and register copies in the cluster ports, the crossbar
and the arbiter. The cells and flip-flops of each unit are tabled in the
Size section of `doc/specification.rst`, as generated by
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

## What is closed and what is open

Closed:
- specification (`doc/`), including the plan review with its later
  findings (`doc/design_review.rst`, DR-1 to DR-21)
- the protocol models: three model runs pass under rumur, and 14 broken
  variants fail (`doc/protocol_models.rst`, `make model`, about 10 minutes)
- the round-robin arbiter's proof, from any pointer state, with the line
  reservation (`make -C formal/arb`), and a bounded proof of the reset
  crossings with synchronizers that may take a change a cycle late
  (`make -C formal/cdc`, depth 38, about 7 minutes)
- the RTL of every unit, and the self-checking testbench with its reference
  model: twelve runs pass, all throughput and latency figures are met, and
  each directed case of the second review fails on the RTL before its fix
  (`tests/bench_cases.sh`)
- coverage and mutants in CI; none of the six surviving mutants (6, 8, 11
  and 13 over all modules, 96 and 102 in the control logic) changes the
  ports under legal stimulus, as the review of each against the RTL and a
  bench run of each on a mutated copy showed
- constraints for `func` and `shift`, with the resets held high in shift
  by case analysis; floorplan, power grid, pin order, scan chains,
  placement, clock tree, routing, GDS and hand-off scripts; the clock
  crossings listed under `[[crossing]]`
- the macro placement, judged against a second candidate on the full netlist
  and reviewed (`doc/design_review.rst`, FR-1 to FR-5); the floorplan checks
  pass on the placement of run S
- in the sign-off run of run Y (edge floorplan, commit 3d2d2b6): lock,
  design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure,
  crossings, sdc, constrained, exceptions, corners, parasitics, placement,
  macros, grid, power, routing, DRC, LVS, antenna, IR drop (0.27% and
  0.28% against 3%) and clocks pass
- routing of the edge floorplan: global routes without overflow after the
  tree, detailed routing with no violation, antenna rounds to zero (run Y)
- the clock structure: trees built from the sinks with a `buf_16` trunk on
  a wider rule, clock nets on Metal4 and Metal5; routed, `clk` registers lie
  within 0.19 ns of their mean at slow and `dram_clk` within 0.29 ns
- SRAM macro edges: sign-off LVS passes on run Y (run 022 had wires on the
  inner Metal2 at three macro edges)
- the project's own checks (below), each shown failing on a bad input, pass
  on run Y's final database

Open:
- setup: clk misses by 1.57 ns at sign-off (TNS -393.6 ns, 810 endpoints)
  in the grant loop, about 44 cells from `arb.kind_q` to `arb.grant_id` and
  `arb.entry_line`, where single-drive gates (`a221oi_1`, `nand4_1`) drive
  0.05 to 0.06 pF; the flow's repair saw -1.13 ns because it extracted with
  2 ohm a via cut and without the corner factors, and since 3d2d2b6 it extracts as sign-off
  does (-1.570 ns on the same database); repair after routing has missed
  twice: inside run Y's routing stage it crashed OpenROAD, and as the stage
  `flow/routed_repair.tcl` it estimated -1.14 ns but read -3.01 ns once
  rerouted and extracted (`signoff --only slack,electrical`), because
  `repair_design` buffered 84 fanout violations that sign-off does not
  report and left its new nets without parasitics; the next step is setup
  repair with buffering on the global routes against the sign-off
  capacitance factors
- hold: -0.049 ns at fast on three paths into `wb1`'s byte-mask pins
- electrical: 3 macro data pins over the slew limit and 24 pins over 300 fF
  (no repair after routing in the final database)
- the stage gate before detailed routing: run Y met zero overflow but read
  -0.466 ns against -0.365 ns, so it was routed with `ROUTE_TRIAL=1`
- the kit-update ECO: scripts, kit update and sign-off configuration exist
  (`eco/`, `signoff/lichen_fsb_eco.toml`); a trial on run Y's final database
  split its 1,937 `nand4_1`, swapped its 944 `nor4_1` and rerouted 14,861
  nets, and its first router round ended with 86,209 violations on 4
  threads (its incremental global routing lacks the layer adjustments of
  `route.tcl`); it had not finished at this commit, and no ECO database
  has been through sign-off
- hand-off: `make handoff` writes every view for the final and the ECO
  database, and `doc/integration.rst` holds the integration notes; the views
  of run Y's final database were built (`make handoff-views` with its
  database marked as made; the LEF read back with no shape below Metal5 in
  the keep-out), those of an ECO database not yet
- known weakness: a master that fills all 16 write-buffer slots with writes
  whose W data waits for its own coherent reads still deadlocks, because
  those reads need a dirty-line slot
- the reference model leaves a line's data unchecked while two writes of it
  with overlapping bytes are outstanding together, since the specification
  leaves their order free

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
| `scripts/xcheck` | four-state Icarus simulation of the RTL | no control output unknown after reset |

`tests/cases/final_cases.sh`, `scan_cases.sh`, `keepout_cases.sh` (a GDS
with one Metal2 wire moved into the corner), `outline_cases.sh` (the die of
run 022, sized before scan replacement) and `floorplan_cases.sh` make the bad
inputs from good ones and expect each failure.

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
| `make cts route detail-route final gds handoff` | clock trees, routing, final views, GDS and hand-off views (Liberty and SPEF at slow, typical and fast, SDC of each mode, LEF, netlists and the pin order, for the final and the ECO database) |
| `make signoff` | everything to GDS, then `signoff run` and the project's checks, then the ECO's sign-off; the route stage stops unless its gate passes (`ROUTE_TRIAL=1` writes the database anyway, for a trial) |
| `make eco eco-gds` | the kit update (`eco/kit_update.py`) and the ECO on the final database (`eco/eco.tcl`), in `build/eco` |
| `make eco-signoff` | `signoff run signoff/lichen_fsb_eco.toml` on the ECO database |
| `make ci-flow` | through placement, then the flow and floorplan checks and the shift timing of the placement |
| `make shift-timing` | the `shift` mode timed on each stage's database (`flow/shift_timing.tcl`) |
| `make early` | `signoff run --early` on the placed database |
| `make routed-repair` | repair on the extracted wires of the routed database and rerouting of the nets it touches, a trial stage that the final database does not read (`flow/routed_repair.tcl`) |
| `flow/route_window.tcl` | detailed routing of one window of a globally routed database, a trial of a few minutes (usage in the file) |
| `make model` | the Murphi models (outside CI) |
| `make -C formal/arb`, `make -C formal/cdc` | the arbiter and reset-crossing proofs with their broken variants |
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
| `eco/` | the kit update and the ECO script on the frozen database |
| `tests/` | bad inputs that each check must fail on |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, integration notes, plan review, protocol models |
| `runs/` | run table, run records and layout pictures |
