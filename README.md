# Lichen-FSB

Lichen-FSB is the coherent bus controller of a four-cluster industrial SoC. It
joins four CPU clusters (ACE, 64-bit data, 40-bit addresses, 64-byte lines)
and the I/O fabric (ACE-Lite) to one x32 DDR-266 channel behind a 1:1 DFI PHY.
One round-robin arbiter serializes coherent requests, the snoop unit combines
the other clusters' MOESI responses, and each line moves from its owner by
cache-to-cache burst or from DRAM through an in-order, open-page sequencer.
It is one flat level in IHP SG13G2 with six SRAM macros, timed at 137 MHz on
the bus clock and 133 MHz on the DRAM clock.

![placed layout, RTL of b06b3d6](runs/021_first_full_pass.png)

The design is **not signed off**. The RTL is frozen at 8a06a80 (see below).
The flow runs from synthesis through the clock trees to global routing on
the RTL of b06b3d6, where both clocks are within 0.05 ns of closure after
the tree. Global routing leaves 3,977 overflow, and the first round of
detailed routing ended with about 100,000 violations, so no routed database
exists yet (`runs/021_first_full_pass.rst`). No `signoff run` of a routed
design exists, and the kit-update ECO is not started. Every figure below
names the commit and run that produced it. The open items are listed in
`signoff/pending`.

## Targets and results

| target | specification | result | from |
|---|---|---|---|
| bus clock `clk` | 7.30 ns, setup at slow corner with OCV | WNS -0.03 ns, TNS -0.08 ns after the clock tree and repair; -2.08 ns at global route before repair | run 021, RTL b06b3d6 |
| DRAM clock `dram_clk` | 7.52 ns | WNS +0.11 ns after the clock tree; -0.23 ns at global route before repair | run 021 |
| hold, both clocks, slow and fast | met with 50 ps uncertainty | met after the clock tree (worst +0.02 ns); -0.36 ns at global route before repair | run 021 |
| `dram_line_cycles` | at most 8.0 | 8.00 | signoff bench check on 8a06a80 |
| `c2c_line_cycles` | at most 8.0 | 8.00 | same |
| `grant_cycles` | at most 2.0 | 2.00 | same |
| `snoop_latency_cycles` | at most 4 | 0 | same |
| `c2c_first_beat_cycles` | at most 4 | 3 | same |
| outline | rectangle 1.2:1, 54% starting utilization | 1,972.80 x 1,655.64 um die, 53.9% | floorplan of run 021, `scripts/check_final.tcl` |
| eFuse keep-out | southeast, W/4 x H/5, no cells, nothing below Metal5 | no cell, wire or via on Metal1-Metal4 inside it | `scripts/check_final.tcl` on the clock-tree database of run 021 |
| size | about 31,000 cells | 71,002 cells without buffers, 11,642 flip-flops (`WB_LINES` = 16) | ORFS synthesis of b06b3d6, open |
| hold buffers | under 8% of cell area | 0.88% after the clock tree | run 021 |
| clock arrivals | registers within 300 ps of the mean (own bar) | `clk` 0.40 ns at slow, `dram_clk` 0.16 ns | run 021 clock tree, open |
| global-route overflow | none before detailed routing | 3,977 | run 021, open |
| static IR drop | 3% per rail | not measured | open |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | signoff coverage check on 8a06a80 |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | signoff mutants check, bench of e5303f0 |
| sign-off | SIGNOFF PASS at every level | lock, design, bench, coverage, mutants pass; crossings pass on the placed database | open |

## RTL freeze

The RTL is frozen at commit 8a06a80. It holds the fixes for the plan's
second review (DR-19 to DR-21 in `doc/design_review.rst`): write-buffer
slots join the drain queue when their data is complete, each clock domain
clears its crossing ends on the other domain's synchronized reset, and a
line that a coherent request waits for is reserved for its first waiter.
From here on an RTL change needs a reason from a report, a review or a
failing test. The flow runs of record 021 used the RTL of b06b3d6, which
differs from the frozen RTL in two fixes of the DRAM side (the sequencer's
timing capture and the I/O read queue's wrap), so the next flow run starts
again from synthesis.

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
- coverage and mutants in CI (survivors 6, 8, 11 and 13 are reached by no
  legal input, and 96 and 102 of the control logic by none found so far)
- constraints for `func` and `shift`; floorplan, power grid, scan chains,
  placement, clock tree, routing, GDS and hand-off scripts; the clock
  crossings listed under `[[crossing]]`
- the project's own checks (below), each shown failing on a bad input

Open:
- routing: global route leaves 3,977 overflow, most of it over the
  arbiter's address compares, the first detailed-routing round leaves about
  100,000 violations, and the clock nets detour at global route (the `clk`
  arrivals spread 1.20 ns against 0.65 ns after the tree), which takes
  `clk` to -2.08 ns there
- size: the RTL is more than twice the planned cell count, see
  `doc/floorplan.rst`
- the `clk` tree spreads 0.40 ns from the mean at the slow corner
- a full `signoff run` of a routed design, `runs/signoff.csv`, and the
  kit-update ECO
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
| part `keepout` | cells, wires, vias, pins and fill in the southeast corner | no cell, nothing on Metal1 to Metal4 or Via1 to Via4 |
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
| `make signoff` | everything to GDS, then `signoff run` and the project's checks |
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
| `tests/` | bad inputs that each check must fail on |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, plan review, protocol models |
| `runs/` | run table, run records and layout pictures |
