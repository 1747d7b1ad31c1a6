#!/usr/bin/env bash
# Apply handshake against core reset, by reg_clk period
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/apply_reset_sweep.sh [--simulator CMD] [--work DIR] [--rtl DIR] [--seed N] [--limit S] PERIOD_NS ..." >&2
  echo "  CMD runs FILE_LIST TOP, and defaults to \$CHECK_SIM" >&2
  echo "  DIR holds the register_block.sv and core_control.sv to check (rtl/top by default)" >&2
  echo "  S is the time limit of one period's run in seconds (600 by default)" >&2
  exit 2
}

simulator=${CHECK_SIM:-}
work=build/checks/apply_reset
rtl=rtl/top
seed=1
limit=600
while [[ $# -gt 0 ]]; do
  case "$1" in
    --simulator) simulator="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --limit) limit="$2"; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) break ;;
  esac
done
[[ $# -gt 0 ]] || usage

fail() {
  echo "apply-reset-sweep: $1"
  echo "apply-reset-sweep: FAIL"
  exit 1
}

# Check the inputs before any run
[[ -n $simulator ]] || fail "no simulator command, give --simulator or CHECK_SIM"
read -r -a simulator_words <<< "$simulator"
sources=(rtl/kilim_pkg.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv "$rtl/register_block.sv" "$rtl/core_control.sv"
  tests/apply_reset/apply_reset_tb.sv)
for source in "${sources[@]}"; do
  [[ -f $source ]] || fail "missing source $source"
done
for period in "$@"; do
  [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "reg_clk period '$period' is not a number of ns"
done
mkdir -p "$work" || fail "cannot make $work"
echo "apply-reset-sweep: $rtl/register_block.sv and $rtl/core_control.sv, seed $seed"

# Run the bench once a period
failed=0
for period in "$@"; do
  run="$work/reg_clk_$period"
  mkdir -p "$run" || fail "cannot make $run"
  list="$run/files.f"
  log="$run/sim.log"
  {
    for source in "${sources[@]}"; do realpath "$source"; done
    echo "+reg_period_ns=$period"
    echo "+seed=$seed"
  } > "$list"

  start=$(date +%s.%N)
  timeout --kill-after=10 "$limit" "${simulator_words[@]}" "$list" apply_reset_tb > "$log" 2>&1
  status=$?
  seconds=$(printf "%.1f" "$(echo "$(date +%s.%N) - $start" | bc)")

  # Take the verdict from the bench's own lines, never from the exit status alone
  summary=$(grep -E "^apply_reset: reg_clk [0-9.e+]+ ns: [0-9]+ trials, " "$log" | tail -1 | sed 's/^apply_reset: reg_clk [^:]*: //')
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -1)
  trials=$(echo "$summary" | sed -n 's/^\([0-9]*\) trials.*/\1/p')
  faults=$(echo "$summary" | sed -n 's/.* \([0-9]*\) failures$/\1/p')
  if [[ $status -eq 124 || $status -eq 137 ]]; then
    reason="timed out after $limit s"
  elif [[ -z $verdict ]]; then
    reason="no verdict line, simulator exit $status"
  elif [[ $verdict != "BENCH PASS" ]] || grep -q "^BENCH FAIL" "$log"; then
    reason="bench failed"
  elif [[ $status -ne 0 ]]; then
    reason="simulator exit $status"
  elif [[ -z $trials || $trials -eq 0 || $faults != 0 ]]; then
    reason="totals missing or with failures"
  else
    reason=""
  fi

  if [[ -z $reason ]]; then
    echo "apply-reset-sweep: reg_clk $period ns PASS in $seconds s: $summary"
  else
    failed=1
    echo "apply-reset-sweep: reg_clk $period ns FAIL in $seconds s (${reason}): ${summary:-no totals}, see $log"
  fi
done

if [[ $failed -eq 0 ]]; then
  echo "apply-reset-sweep: PASS"
else
  echo "apply-reset-sweep: FAIL"
  exit 1
fi
