#!/bin/bash
# Scan shift simulation through every chain of a gate-level netlist
# scripts/scan_shift.sh NETLIST.v|DATABASE.odb   (SCAN_BUILD names the work folder, SCAN_JOBS the build threads)
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[[ $# -eq 1 ]] || fail "usage: scripts/scan_shift.sh NETLIST.v|DATABASE.odb"
input=$1
work=${SCAN_BUILD:-build/scan_shift}
[[ -f $input ]] || fail "$input not found"
mkdir -p "$work"
start=$SECONDS

# netlist
if [[ $input == *.odb ]]; then
  netlist=$work/netlist.v
  echo "read_db $input" > "$work/write_netlist.tcl"
  echo "write_verilog $netlist" >> "$work/write_netlist.tcl"
  openroad -threads 4 -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist of $input ($work/write_netlist.log)"
else
  netlist=$input
fi

# cell models
# Verilator takes the kit's Verilog models in, but leaves the delayed inputs
# of their timing checks undriven, so no flip-flop ever loads. Icarus runs
# them with -gno-specify, but at zero delay a flip-flop behind a deeper
# branch of the clock tree loads its neighbour's new value, and chains lost
# up to 82 bits after the tree. The models are therefore made from the kit's
# typical Liberty, and the bench adds the clock gate, which read_liberty
# skips.
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > /dev/null || fail "yosys could not read $liberty"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=()
for master in $(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | sort -u); do
  [[ -f $sram/$master.v ]] || fail "no model for $master in $sram"
  macros+=("$sram/$master.v")
done
if [[ ${#macros[@]} -gt 0 ]]; then
  macros+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi

# chains
if ! python3 scripts/scan_shift_chains.py "$netlist" "$work/lengths.txt" | tee "$work/chains.log"; then
  grep -q '^FAIL' "$work/chains.log" || fail "the chain trace stopped ($work/chains.log)"
  exit 1
fi

# bench
# The flow names some buffers after the nets they drive, which Verilog does
# not allow in one scope, so every instance gets a prefix for simulation.
sed -E 's/^(\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+)(\\?)/\1\3cell_/' "$netlist" > "$work/simulated.v"
verilator --binary --timing --build-jobs "${SCAN_JOBS:-4}" --verilate-jobs "${SCAN_JOBS:-4}" --output-split 20000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --x-assign fast --x-initial fast \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
  scripts/scan_shift_tb.sv "$work/cells.v" "${macros[@]}" "$work/simulated.v" \
  > "$work/verilator.log" 2>&1 || fail "verilator could not build the bench ($work/verilator.log)"
built=$SECONDS

# shift
status=0
"$work/obj/scan_shift_tb" $(cat "$work/lengths.txt") > "$work/shift.log" 2>&1 || status=$?
grep -v '^- ' "$work/shift.log" || true
echo "netlist $netlist: build $((built - start)) s, shift $((SECONDS - built)) s"
if ! grep -q '^PASS scan shift' "$work/shift.log"; then
  grep -q '^FAIL' "$work/shift.log" && exit 1
  fail "the bench stopped without a verdict (exit $status, $work/shift.log)"
fi
[[ $status -eq 0 ]] || fail "the bench exited with $status after passing"
