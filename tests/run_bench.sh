#!/usr/bin/env bash
# Top-level testbench runs
set -euo pipefail
cd "$(dirname "$0")/.."

# The four-state simulator is reached through a hook that takes a file list,
# a top module and plusargs, so that this script names no simulator of its own.
usage() {
  echo "usage: tests/run_bench.sh [--four-state HOOK] [--rev N] [RUN ...]" >&2
  echo "  RUN is a plusargs string such as '+test=random +seed=3'" >&2
  exit 2
}

four_state=""
revision=1
while [[ $# -gt 0 ]]; do
  case "$1" in
    --four-state) four_state="$2"; shift 2 ;;
    --rev) revision="$2"; shift 2 ;;
    -h|--help) usage ;;
    *) break ;;
  esac
done

runs=("$@")
if [[ ${#runs[@]} -eq 0 ]]; then
  runs=("+test=workload" "+test=order" "+test=apply"
        "+test=reset +verilator+rand+reset+2 +verilator+seed+7" "+test=handshake"
        "+test=sat" "+test=random +seed=1" "+test=random +seed=2")
fi
if [[ $revision != 1 ]]; then
  runs=("${runs[@]/%/ +rev=$revision}")
fi

build=build/bench
mkdir -p "$build"
files="$build/files.f"
ls rtl/kilim_pkg.sv rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv models/*.sv tb/cells/*.sv \
  tb/kilim_dpu_tb.sv > "$files"

# Build
if [[ -z $four_state ]]; then
  echo "building the testbench with Verilator"
  verilator --binary --timing -j 4 --top-module kilim_dpu_tb -Mdir "$build/verilator" -o Vkilim_dpu_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -f "$files" > "$build/verilator.log" 2>&1 \
    || { tail -20 "$build/verilator.log"; echo "build failed"; exit 1; }
fi

# Run
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,_.-]/_}.log"
  start=$(date +%s.%N)
  if [[ -z $four_state ]]; then
    # shellcheck disable=SC2086
    "$build/verilator/Vkilim_dpu_tb" $plusargs +period_ns=0.7407 > "$log" 2>&1 || true
  else
    # shellcheck disable=SC2086
    "$four_state" "$files" kilim_dpu_tb $plusargs +period_ns=0.7407 > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  last=$(grep -vE "^(- |%Warning|\s*$)" "$log" | tail -1 || true)
  if [[ $last == "BENCH PASS" ]] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    printf "%-60s PASS  %6.2f s\n" "$name" "$seconds"
  else
    failed=1
    printf "%-60s FAIL  %6.2f s  %s\n" "$name" "$seconds" "${verdict:-no verdict}"
    grep -m1 "BENCH FAIL" "$log" | cut -c1-300 || true
  fi
done
printf "total %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
