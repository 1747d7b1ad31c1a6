#!/usr/bin/env bash
# Top-level testbench runs
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tests/run_bench.sh [--four-state] [--rev N] [RUN ...]" >&2
  echo "  RUN is a plusargs string such as '+test=random +seed=3'" >&2
  echo "  with no RUN, the bench plusargs of designs/kilim_dpu.json (or kilim_dpu_revN.json) are run" >&2
  exit 2
}

four_state=0
revision=1
while [[ $# -gt 0 ]]; do
  case "$1" in
    --four-state) four_state=1; shift ;;
    --rev) revision="$2"; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) break ;;
  esac
done

# Take the file list and the runs from the design description
design=designs/kilim_dpu.json
build=${BENCH_BUILD:-build/bench}
if [[ $revision != 1 ]]; then
  design=designs/kilim_dpu_rev$revision.json
  build=${BENCH_BUILD:-build/bench}/rev$revision
  [[ -f $design ]] || { echo "no design description $design for revision $revision"; exit 1; }

  # Patch the copy of the RTL that the later revision names
  echo "patching the revision-$revision RTL"
  make --no-print-directory eco-rtl > /dev/null || { echo "patching the RTL failed"; exit 1; }
fi
mkdir -p "$build"
files="$build/files.f"
python3 - "$design" > "$files" <<'PY'
import glob, json, sys
design = json.load(open(sys.argv[1]))
names = design["files"] + sorted(glob.glob("models/*.sv")) + sorted(glob.glob("tb/cells/*.sv"))
print("\n".join(names + design["bench"]["files"]))
PY
runs=("$@")
if [[ ${#runs[@]} -eq 0 ]]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
elif [[ $revision != 1 ]]; then
  runs=("${runs[@]/%/ +rev=$revision}")
fi

# Build the two-state bench with the checks inside the lanes and tables, the memory clock check, the twiddle fill
# check and the background clear check
# Sign-off builds the bench without them, because its netlist runs have no such hierarchy.
if [[ $four_state == 0 ]]; then
  echo "building the testbench with Verilator, the internal checks, the memory clock, twiddle fill and background clear checks"
  verilator --binary --timing -j 4 --top-module kilim_dpu_tb -Mdir "$build/verilator" -o Vkilim_dpu_tb \
    +define+KILIM_INTERNAL_CHECKS ${BENCH_DEFINES:-} \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -f "$files" tests/checks/memory_clock_check.sv \
    tests/checks/twiddle_fill_check.sv tests/checks/background_clear_check.sv tests/checks/multiplier_hold_check.sv \
    > "$build/verilator.log" 2>&1 \
    || { tail -20 "$build/verilator.log"; echo "build failed"; exit 1; }
else
  echo "running the testbench in the four-state simulator"
fi

# Run each plusargs entry
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [[ $four_state == 0 ]]; then
    log="$build/${name//[^A-Za-z0-9=,_.-]/_}.log"
  else
    log="$build/four_state.${name//[^A-Za-z0-9=,_.-]/_}.log"
  fi
  start=$(date +%s.%N)
  if [[ $four_state == 0 ]]; then
    # shellcheck disable=SC2086
    "$build/verilator/Vkilim_dpu_tb" $plusargs +period_ns=0.6666 > "$log" 2>&1 || true
  else
    # shellcheck disable=SC2086
    tools/four_state_sim.sh "$files" kilim_dpu_tb $plusargs +period_ns=0.6666 > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  last=$(grep -vE "^(- |%Warning|\s*$)" "$log" | tail -1 || true)
  if [[ $last == "BENCH PASS" ]] && ! grep -qE "BENCH FAIL|%Error|Assertion failed|\\\$error" "$log"; then
    printf "%-60s PASS  %6.2f s\n" "$name" "$seconds"
  else
    failed=1
    printf "%-60s FAIL  %6.2f s  %s\n" "$name" "$seconds" "${verdict:-no verdict}"
    grep -m1 "BENCH FAIL" "$log" | cut -c1-300 || true
  fi
done
printf "total %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
