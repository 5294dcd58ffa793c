# Lichen-FSB

Lichen-FSB is the coherent bus controller of a four-cluster industrial SoC. It
joins four CPU clusters (ACE, 64-bit data, 40-bit addresses, 64-byte lines)
and the I/O fabric (ACE-Lite) to one x32 DDR-266 channel behind a 1:1 DFI PHY.
One round-robin arbiter serializes coherent requests, the snoop unit combines
the other clusters' MOESI responses, and each line moves from its owner by
cache-to-cache burst or from DRAM through an in-order, open-page sequencer.
It is one flat level in IHP SG13G2 with six SRAM macros, timed at 137 MHz on
the bus clock and 133 MHz on the DRAM clock.

![placed layout, run 008](runs/008_full_repair_c5a7e94.png)

The design is **not signed off**. It has been taken through placement, where
`dram_clk` meets timing and `clk` misses by 0.03 ns with ideal clocks. The clock tree, routing,
GDS, the sign-off run and the kit-update ECO are not done yet. Every figure
below names the commit and run that produced it. The open items are listed
in `signoff/pending`.

## Targets and results

| target | specification | result | from |
|---|---|---|---|
| bus clock `clk` | 7.30 ns, setup at slow corner with OCV | WNS -0.03 ns, TNS -0.1 ns after placement and repair, ideal clocks | run 008, RTL c5a7e94 |
| DRAM clock `dram_clk` | 7.52 ns | WNS +0.18 ns, same run | run 008, RTL c5a7e94 |
| `dram_line_cycles` | at most 8.0 | 8.00 | bench `test=workload`, signoff bench run on a64e89d |
| `c2c_line_cycles` | at most 8.0 | 8.00 | same |
| `grant_cycles` | at most 2.0 | 2.00 | same |
| `snoop_latency_cycles` | at most 4 | 0 | same |
| `c2c_first_beat_cycles` | at most 4 | 3 | same |
| outline | rectangle 1.2:1, 54% start utilization | 1,864.8 x 1,564.9 um die, 54.0% at the first synthesis, 57.3% at c5a7e94 | first synthesis, `doc/floorplan.rst` |
| eFuse keep-out | southeast, W/4 x H/5, no cells, nothing below Metal5 | placement and Metal1-Via4 blockages, checked | `scripts/check_floorplan.tcl` |
| size | about 31,000 cells | 59,039 cells without buffers, 10,957 flip-flops (`WB_LINES` = 16) | synthesis of c5a7e94, open |
| static IR drop | 3% per rail | not measured | open |
| hold buffers | under 8% of cell area | not measured (no clock tree yet) | open |
| global-route overflow | none before detailed routing | 64,557 (13,367 on the RTL of run 005) | run 007, open |
| mutants | 26 of 30, 14 of 20 in control logic | 21 of 30, 18 of 20 | bench of 7aec36d, open |
| sign-off | SIGNOFF PASS at every level | lock, design, bench pass; the rest not run | open |

## What is closed and what is open

Closed:
- specification (`doc/`), including the plan review with its later
  findings (`doc/design_review.rst`)
- the protocol models: two Murphi models pass under rumur, and ten broken
  variants fail (`doc/protocol_models.rst`, `make model`)
- the round-robin arbiter's proof, from any pointer state (`make -C formal/arb`)
- the RTL of every unit, and the self-checking testbench with its reference
  model: twelve runs pass, all throughput and latency figures are met
- constraints for `func` and `shift`, floorplan, power grid, scan chains and
  placement scripts, and the project's floorplan and flow checks

Open:
- placed timing: `clk` misses by 0.03 ns on a cluster `rready` input
  (`runs/008_full_repair_c5a7e94.rst`); nothing after placement is timed
- size: the RTL is about 90% over the planned cell count, see
  `doc/floorplan.rst`
- global-route overflow over the wb row and in the bus logic north of it
- mutants: four survivors need better tests, four more are reached by no
  legal input
- clock tree, routing, GDS, hand-off views, the scan shift simulation, the
  sign-off run and the kit-update ECO

## Building

The tools are the installed ones: the machine's `signoff` command (the
project's sign-off, `signoff help`), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
SymbiYosys, KLayout, and rumur for the protocol models (Debian package
`rumur`). The PDK is IHP SG13G2 under `$PDK_ROOT`.

| command | does |
|---|---|
| `signoff run signoff/lichen_fsb.toml --only lock,design,bench` | testbench on the RTL |
| `make synth floorplan pdn global-place place` | the flow, each stage from the previous database in `build/flow` |
| `make ci-flow` | through placement, then the flow and floorplan checks |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `make -C formal/arb` | the arbiter proof and its broken variant |
| `scripts/xcheck` | four-state simulation: no control output unknown after reset |
| `bash .ci/run` | what CI runs |

`build/` is not part of the repository. A stage runs again when the content
of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lichen_fsb` |
| `tb/`, `model/` | testbench and its transaction-level reference model |
| `model/murphi/` | protocol models |
| `formal/arb/` | arbiter proof |
| `constraints/` | SDC by mode |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, plan review, protocol models |
| `runs/` | run table, run records and layout pictures |
