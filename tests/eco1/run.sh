#!/usr/bin/env bash
# Stand-in bench of tsurugi_pss_eco1, on its RTL, on the design files given or on a netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/eco1
netlist=""
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$(mkdir -p "$2" && cd "$2" && pwd); shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) break ;;
  esac
done
mkdir -p "$build"
design=$root/designs/tsurugi_pss_eco1.json
build_seconds=3600
run_seconds=3600

# Design files and defines
defines=$(python3 -c "import json, sys; print(' '.join('+define+' + d for d in json.load(open(sys.argv[1])).get('defines', [])))" "$design")
build_options=(--build-jobs 2)
run_options=()
if [ -n "$netlist" ]; then
  if [ $# -gt 0 ]; then
    echo "FAIL design files given along with --netlist"
    exit 1
  fi
  if ! files=$(python3 "$root/tests/eco1/run_netlist.py" "$netlist" "$build" 2> "$build/models.log"); then
    cat "$build/models.log"
    echo "FAIL no models for $netlist"
    exit 1
  fi
  # Flops and memories start at random values, as on silicon, so a state that reset leaves alone shows.
  build_options=(-j 4 --x-initial unique --x-assign unique)
  run_options=(+verilator+rand+reset+2 "+verilator+seed+$seed")
elif [ $# -gt 0 ]; then
  files=""
  for file in "$@"; do
    files="$files $(cd "$(dirname "$file")" && pwd)/$(basename "$file")"
  done
else
  files="$(cd "$root" && echo rtl/macros/*.v) tb/models/ICGx2_ASAP7_75t_L.v"
  files="$files $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")"
fi

# Build
start=$SECONDS
if ! (cd "$root" && timeout "$build_seconds" verilator --binary --timing --assert -Wno-fatal "${build_options[@]}" --threads 1 \
  --timescale 1ns/1ps --top-module tb_eco1 $defines --Mdir "$build/obj" -o tb_eco1 \
  $files tests/eco1/tb_eco1.sv) > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL build"
  exit 1
fi
echo "build: $((SECONDS - start)) s"

# Cases
misses=0

run() {
  local name=$1 expected=$2
  shift 2
  local log=$build/$name.log
  local code=0
  timeout "$run_seconds" "$build/obj/tb_eco1" "${run_options[@]}" "$@" > "$log" 2>&1 || code=$?
  if [ $code -eq 124 ]; then
    echo "FAIL timed out after $run_seconds s" >> "$log"
  fi
  local verdict
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1 || true)
  local report
  report=$(grep -o 'finish at .*walltime [0-9.]* s' "$log" || true)
  local seen=FAIL
  if grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    seen=PASS
  fi

  # The altered results count as a failure only on a compared beat, not on a time-out or a missing file.
  if [ "$seen" = FAIL ] && ! { grep -q '^FAIL result beat ' "$log" && grep -q ' result beats differ$' "$log"; }; then
    seen="FAIL for another reason"
  fi
  echo "$name: ${verdict:-no verdict} (${report:-no simulation report}), expected $expected"
  if [ "$seen" != "$expected" ]; then
    misses=$((misses + 1))
  fi
}

cases=$root/tests/cases
run packets PASS +case="$cases/eco1/packets"
run levels PASS +case="$cases/eco1/levels"
run tie PASS +case="$cases/eco1/tie"
run levels_altered FAIL +case="$cases/eco1/levels" +results="$cases/eco1_bad/levels/results.hex"

if [ $misses -gt 0 ]; then
  echo "FAIL $misses of 4 runs went against their expected verdict"
  exit 1
fi
echo "PASS every run gave its expected verdict"
