#!/bin/bash
# Each tests/cases/bench_*.patch must make the bench fail with its expected message.
#   tests/bench_cases.sh [case ...]      (default: every bench case)
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_CASES_OUT:-build/tb/cases}
threads=${THREADS:-3}
mkdir -p $out

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# the bench's own macro models, as signoff/lichen_fsb.toml names them
models=$(python3 -c 'import tomllib; print(" ".join(sorted({f for m in tomllib.load(open("signoff/lichen_fsb.toml", "rb"))["macro"] for f in m.get("model", [])})))')
[ -n "$models" ] || { echo "no macro models in signoff/lichen_fsb.toml"; exit 1; }

# The kit's clock gate is a UDP with timing checks, so the bench takes a plain latch instead.
cat > $out/clock_gate.sv <<'GATE'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
GATE

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=($(ls tests/cases/bench_*.patch | xargs -n1 basename | sed 's/\.patch$//'))
fi

status=0
for name in "${cases[@]}"; do
  file=tests/cases/$name.patch
  base=$(sed -n 's/^# base: //p' $file)
  run=$(sed -n 's/^# run: //p' $file)
  expect=$(sed -n 's/^# expect: //p' $file)
  dir=$out/$name
  rm -rf $dir
  mkdir -p $dir
  git archive $base rtl | tar -x -C $dir
  if grep -q '^--- ' $file; then
    patch -s -p1 -d $dir < $file
  fi

  # cases on the same RTL share a build
  src=""
  for f in $rtl_files; do src="$src $dir/$f"; done
  key=$(cat $src $bench_files $models | md5sum | cut -c1-12)
  obj=$out/obj_$key
  if [ ! -x $obj/bench ]; then
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -DFUNCTIONAL -j $threads --top-module lichen_fsb_tb -Mdir $obj -o bench \
      $models $out/clock_gate.sv $src $bench_files > $dir/build.log 2>&1 || { echo "$name: build failed, see $dir/build.log"; status=1; continue; }
  fi

  # later checks must still report, so the run does not stop at the first failure
  $obj/bench $run +max_errors=100 +period_ns=7.3 > $dir/run.log 2>&1 || true
  # One pass over the log: a grep -q behind a pipe stops reading early, and pipefail then counts
  # the broken pipe of the first grep as a miss once a run reports many failures.
  matched=$(awk -v expect="$expect" '/BENCH FAIL/ && (expect == "" || index($0, expect)) { print; exit }' $dir/run.log)
  if [ -n "$matched" ]; then
    echo "$name: fails as expected"
    echo "$matched"
  else
    echo "$name: did not fail with \"$expect\""
    grep -m3 "BENCH" $dir/run.log || tail -3 $dir/run.log
    status=1
  fi
done
exit $status
