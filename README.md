# Lichen-FSB

Lichen-FSB is the coherent bus controller of a four-cluster industrial SoC. It
joins four CPU clusters (ACE, 64-bit data, 40-bit addresses, 64-byte lines)
and the I/O fabric (ACE-Lite) to one x32 DDR-266 channel behind a 1:1 DFI PHY.
One round-robin arbiter serializes coherent requests, the snoop unit combines
the other clusters' MOESI responses, and each line moves from its owner by
cache-to-cache burst or from DRAM through an in-order, open-page sequencer.
It is one flat level in IHP SG13G2 with six SRAM macros, timed at 137 MHz on
the bus clock and 133 MHz on the DRAM clock.

![placed cells of run U, the edge floorplan at a target density of 0.60](runs/026_spread_placement.png)

The design is **not signed off**. The RTL is frozen at 8a06a80. Since commit
27de415 every macro stands against a core edge with its pins facing the core
(`doc/floorplan.rst`), chosen over upright macro pairs on the full netlist
(runs P and Q, `runs/023_floorplan_candidates.rst`). The die is sized on the
netlist as it enters placement, the pins come from a fixed order table, the
power grid ties every rail to TopMetal1 at every strap, and the shift mode is
timed with its resets held by case analysis. Since b9bfe13 placement
spreads the cells over the whole core (target density 0.60), and since
d205ed5 the clock-tree stage removes rebuffer chains and global routing
assigns layers by slack. Since 23cd8a1 global routing holds back more of
Metal2 and less of Metal4 and Metal5: on run V's tree (run X) overflow fell
to 83 and clk setup after repair ended at -0.66 ns, and no run has taken it
into detailed routing yet. Run V (d205ed5, `runs/027_detail_route_trials.rst`)
reaches global routing with 120 overflow and clk setup -0.56 ns after
repair, so the stage gate before detailed routing (zero overflow, -0.365
ns) still stops it. Detailed routing has run only as trials past the gate:
on run U's routes it stalled at 43,050 violations after three rounds, three
quarters of them on Metal2. No routed database and no sign-off run exist on
the edge floorplan yet. The last whole sign-off run is run 022 on the old
floorplan (`runs/022_frozen_rtl_full_pass.rst`). The open items are listed
in `signoff/pending`.

## Targets and results

Figures are from run V (commit d205ed5, placement of run U at b9bfe13)
unless the row names run 022 (RTL 8a06a80, flow 4537114, old floorplan) or
another source.

| target | specification | result | from |
|---|---|---|---|
| bus clock `clk` | 7.30 ns, setup at slow corner with OCV | WNS -0.10 ns after placement (run U), -0.30 ns after the clock tree, -0.56 ns on global routes after repair (grant loop, logic depth) | run V, open |
| DRAM clock `dram_clk` | 7.52 ns | +0.07 ns after the clock tree, +0.10 ns on global routes after repair | run V |
| hold, both clocks, slow and fast | met with 50 ps uncertainty | met after the clock tree and on global routes after repair (+0.04 ns at fast) | run V; not yet routed in detail |
| scan shift | both clocks at 40 ns | setup +1.18 ns at sign-off on run 022's routed database, with the resets held high in shift; `make shift-timing` times every stage | `signoff --only slack` on run 022, hold open with func |
| `dram_line_cycles` | at most 8.0 | 8.00 | signoff bench check, run 022 |
| `c2c_line_cycles` | at most 8.0 | 8.00 | same |
| `grant_cycles` | at most 2.0 | 2.00 | same |
| `snoop_latency_cycles` | at most 4 | 0 | same |
| `c2c_first_beat_cycles` | at most 4 | 3 | same |
| outline | rectangle 1.2:1, 54% starting utilization, die area goal 3,490,000 to 3,710,000 um2 | 2,067.84 x 1,735.02 um die (3,587,744 um2), 53.9% on the netlist as placed | floorplan of run U (same as run S), `check_floorplan.tcl` on run S |
| eFuse keep-out | southeast, W/4 x H/5, no cells, nothing below Metal5 | no cell in it after placement; the exact GDS check has not run on the edge floorplan | open |
| size | about 31,000 cells | 150,903 standard cells from ORFS, 70,796 without ABC's buffers, 11,642 flip-flops; the estimate was low (below) | `synth/unit_size.rst` |
| hold buffers | under 8% of cell area | 0.92% on global routes | run V |
| clock arrivals | registers near their mean arrival | `clk` registers spread 0.33 ns at slow and 0.16 ns at fast on global routes, insertion 1.43 to 1.76 ns, macro pins 0.12 ns (stock tree of run S: 0.59 ns; run 022: 1.93 ns); not yet routed in detail | run V, open |
| global-route overflow | none before detailed routing | 120; 83 with the layer adjustments of 23cd8a1 (run X, 9abbb42, clk -0.66 ns after repair); run S at density 0.70: 611 | run V, open |
| routing, DRC, LVS, antenna | clean | detailed routing of run U as a trial: 74,481, 45,002 and 43,050 router violations after three rounds, three quarters on Metal2, stopped; run 022: 14,541 DRC markers, 3,061 LVS shorts | open |
| static IR drop | 3% per rail | 0.27% VDD, 0.21% VSS estimated by `analyze_power_grid` on the placement of run Q with the new grid; run 022 sign-off: 5.45% and 4.37% | estimate, open |
| scan | eight chains, shift through each | all eight chains return their pattern on the final netlist | run 022, `scripts/scan_shift.sh` |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off, run 022 |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 18 of 20 | sign-off, run 022 |
| sign-off | SIGNOFF PASS at every level | no sign-off run on the edge floorplan yet | open |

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
- in the sign-off run of run 022 (old floorplan): lock, design, size, bench,
  coverage, mutants, gatesim, equiv, rtl, crossings, sdc, constrained,
  exceptions, corners, parasitics, placement, macros, grid and power pass,
  and structure passes with the constant and unread ports listed
- the project's own checks (below), each shown failing on a bad input

Open:
- timing on the edge floorplan: clk misses setup by 0.56 ns on the global
  routes of run V after repair, in about 30 gates of the grant loop from
  `arb.kind_q` to `arb.entry_line`; the detours of the loop's select nets,
  which cost run S 2.0 ns, are now taken by the spread placement, the layer
  assignment by slack and the removal of rebuffer chains
  (`runs/026_spread_placement.rst`)
- routing: run V overflows 120 times after the tree, in single GCells at the
  west end of wb1 and the arbiter core, so the stage gate stops it before
  detailed routing; detailed routing of run U as a trial stalled at 43,050
  violations after three rounds, 33,287 of them on Metal2, while windows of
  the same routes clear in two or three rounds, and run V's trial places
  the residue in the buses of the arbiter's address compare
  (`runs/027_detail_route_trials.rst`);
  routing, DRC, LVS, antenna, electrical, clocks and IR drop have no sign-off
  figure on the edge floorplan
- the clock structure: the trees are built from the sinks, with a `buf_16`
  trunk on a wider rule and the clock nets held to Metal4 and Metal5 (runs
  T and V: spread 0.31 to 0.33 ns on global routes); they have not been
  routed in detail, and routing the clock nets before the signals was tried
  and not kept (`doc/floorplan.rst`)
- SRAM pin hold and macro edges (run 022: -0.69 ns at `wb1` `A_REN`, LVS
  wires on the inner Metal2 at three macro edges) are not yet judged on the
  edge floorplan
- the kit-update ECO: scripts, kit update and sign-off configuration exist
  (`eco/`, `signoff/lichen_fsb_eco.toml`); on the clock-tree database of run
  022 they changed 6,954 of 93,017 instances (7.5%); no ECO database of a
  routed design exists
- hand-off: `make handoff` writes every view for the final and the ECO
  database, and `doc/integration.rst` holds the integration notes; the views
  were built only from copies of run 022's final database, with a copy of it
  standing in for the ECO database, so none exists for the edge floorplan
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
