# Lichen-FSB

Lichen-FSB is the coherent bus controller of a four-cluster industrial SoC. It
joins four CPU clusters (ACE, 64-bit data, 40-bit addresses, 64-byte lines)
and the I/O fabric (ACE-Lite) to one x32 DDR-266 channel behind a 1:1 DFI PHY.
One round-robin arbiter serializes coherent requests, the snoop unit combines
the other clusters' MOESI responses, and each line moves from its owner by
cache-to-cache burst or from DRAM through an in-order, open-page sequencer.
It is one flat level in IHP SG13G2 with six SRAM macros, timed at 137 MHz on
the bus clock and 133 MHz on the DRAM clock.

![placed cells of run 022, fill left out](runs/022_frozen_rtl_full_pass.png)

The design is **not signed off**. The RTL is frozen at 8a06a80 (see below).
Run 022 took the frozen RTL with the flow of 4537114 from synthesis through
detailed routing to GDS, and ran the whole `signoff run --record` on it
(`runs/022_frozen_rtl_full_pass.rst`, `runs/signoff.csv`). The routing is not
clean: global routing left 4,214 overflow, and detailed routing was stopped
after two rounds with 82,541 violations, so the routed timing, DRC, LVS,
antenna and IR figures below describe a dirty database and are the next
work. Since dc67e97 the committed flow also carries the floorplan change of
run O, which lowers the overflow to 1,641 and has not been routed in
detail. The kit-update ECO scripts exist and were started on the database of
run 022; no ECO sign-off run exists. The open items are listed in
`signoff/pending`.

## Targets and results

Figures are from run 022 (RTL 8a06a80, flow 4537114) unless the row says
otherwise. "Sign-off" means the `signoff run` of that run.

| target | specification | result | from |
|---|---|---|---|
| bus clock `clk` | 7.30 ns, setup at slow corner with OCV | WNS -0.29 ns after the clock tree; -3.02 ns at global route; -6.06 ns (3,335 endpoints) at sign-off | run 022, open |
| DRAM clock `dram_clk` | 7.52 ns | WNS +0.12 ns after the clock tree; -0.27 ns at global route | run 022, open |
| hold, both clocks, slow and fast | met with 50 ps uncertainty | met after the clock tree (+0.02 ns); -0.69 ns (302 endpoints) at sign-off | run 022, open |
| scan shift | both clocks at 40 ns | setup -11.56 ns and recovery -7.21 ns from `dram_rst_n` at sign-off; the flow's stages time `func` only | run 022, open |
| `dram_line_cycles` | at most 8.0 | 8.00 | signoff bench check, run 022 |
| `c2c_line_cycles` | at most 8.0 | 8.00 | same |
| `grant_cycles` | at most 2.0 | 2.00 | same |
| `snoop_latency_cycles` | at most 4 | 0 | same |
| `c2c_first_beat_cycles` | at most 4 | 3 | same |
| outline | rectangle 1.2:1, 54% starting utilization | 1,972.80 x 1,655.64 um die, 53.9% | floorplan of run 022, `scripts/check_final.tcl` |
| eFuse keep-out | southeast, W/4 x H/5, no cells, nothing below Metal5 | no cell inside it | `scripts/check_final.tcl` on the final database of run 022 |
| size | about 31,000 cells | 150,909 cells from ORFS, 71,002 without ABC's buffers, 11,642 flip-flops (`WB_LINES` = 16); within the sign-off ceiling | run 022, open |
| hold buffers | under 8% of cell area | 0.89% | run 022, `scripts/check_final.tcl` |
| clock arrivals | registers near their mean arrival | `clk` spreads 0.84 ns after the tree and 1.64 ns routed; port registers 0.73 ns from the mean at sign-off (bar 0.5) | run 022, open |
| global-route overflow | none before detailed routing | 4,214 (1,641 with the floorplan change of run O) | run 022, open |
| routing and DRC | no violation | 82,541 router violations; 14,541 DRC markers in 10 rules (12,068 of them Metal2 spacing) | run 022, open |
| LVS | clean | 3,061 shorts, 3 macro-edge faults | run 022, open |
| static IR drop | 3% per rail | VDD 5.45%, VSS 4.37% | run 022 sign-off, open |
| scan | eight chains, shift through each | all eight chains return their pattern on the final netlist | run 022, `scripts/scan_shift.sh` |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off, run 022 |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 18 of 20 | sign-off, run 022 |
| sign-off | SIGNOFF PASS at every level | SIGNOFF FAIL: every check ran; slack, clocks, electrical, antenna, routing, DRC, LVS and IR drop are open, and the other failures were pending rows of run 021 for checks that now pass | run 022, open |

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
- constraints for `func` and `shift`; floorplan, power grid, scan chains,
  placement, clock tree, routing, GDS and hand-off scripts; the clock
  crossings listed under `[[crossing]]`
- in the sign-off run of run 022: lock, design, size, bench, coverage,
  mutants, gatesim, equiv, rtl, crossings, sdc, constrained, exceptions,
  corners, parasitics, placement, macros, grid and power pass, and
  structure passes with the constant and unread ports listed (aeb8a1c,
  `--only structure` on the same database)
- the project's own checks (below), each shown failing on a bad input; on the
  final database of run 022 the scan shift and the hold-buffer share pass

Open:
- routing: the placer joins cells across the macro rows, whose global routes
  then cross the macros where they leave no track, and the arbiter's compare
  patch and the east end of the channel overflow (4,214 in run 022). The
  clock nets detour around the overflow, so the `clk` arrivals spread from
  0.84 ns after the tree to 1.64 ns routed. Detailed routing stopped after two
  rounds with 82,541 violations, and the sign-off run fails slack (setup
  -6.06 ns, hold -0.69 ns), clocks, electrical, antenna (397 nets), routing,
  DRC, LVS and IR drop on that database. The floorplan change of run O
  (rows over the keep-out cut, channel east of the wb gap held to 5%) takes
  the overflow to 1,641 but costs 0.2 ns of setup after the tree.
- the `shift` mode: setup and recovery from `dram_rst_n` fail by up to
  11.56 ns at sign-off, and the flow's stages time only `func`
- IR drop: 5.45% on VDD and 4.37% on VSS against 3%, worst at the core's
  west and east edges beside the wb row
- size: the RTL is more than twice the planned cell count, see
  `doc/floorplan.rst`
- the kit-update ECO: scripts, kit update and sign-off configuration exist
  (`eco/`, `signoff/lichen_fsb_eco.toml`); on the clock-tree database they
  swapped 1,937 `nand4_1` and 948 `nor4_1` (6,954 of 93,017 instances
  changed, 7.5%); no ECO database of a routed design has been signed off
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
| part `keepout` | cells, wires, vias, pins and fill in the southeast corner; a router patch counts as 1 um around its point, since its offsets can't be read from Tcl | no cell, nothing on Metal1 to Metal4 or Via1 to Via4 |
| part `clocks` | arrival at every register and macro clock pin of both clocks, slow and fast, propagated clocks | flip-flops within 2% of the period or 300 ps of the mean, macro pins within 3% or 500 ps |
| part `outline` | the die and the starting utilization of the floorplan database | aspect 1.2 within 1%, 54% within 1 point |
| `scripts/xcheck` | four-state Icarus simulation of the RTL | no control output unknown after reset |

`tests/cases/final_cases.sh` and `tests/cases/scan_cases.sh` make the bad
inputs from a good database and expect each failure.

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
| `make cts route detail-route final gds handoff` | clock trees, routing, final views, GDS and hand-off views |
| `make signoff` | everything to GDS, then `signoff run` and the project's checks, then the ECO's sign-off |
| `make eco eco-gds` | the kit update (`eco/kit_update.py`) and the ECO on the final database (`eco/eco.tcl`), in `build/eco` |
| `make eco-signoff` | `signoff run signoff/lichen_fsb_eco.toml` on the ECO database |
| `make ci-flow` | through placement, then the flow and floorplan checks |
| `make early` | `signoff run --early` on the placed database |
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
| `doc/` | specification, interface, floorplan, plan review, protocol models |
| `runs/` | run table, run records and layout pictures |
