#!/usr/bin/env bash
# Four-state simulation hook
# usage: tools/four_state_sim.sh FILE_LIST TOP [+PLUSARG ...]
set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 FILE_LIST TOP [+PLUSARG ...]" >&2
  exit 2
fi
files=$1
top=$2
shift 2

# Map the random start options of the two-state runs onto a random start of
# the design under test. The bench itself always starts in four states.
plusargs=()
seed=1
random_start=0
for arg in "$@"; do
  case "$arg" in
    +verilator+rand+reset+2) random_start=1 ;;
    +verilator+seed+*) seed=${arg#+verilator+seed+} ;;
    +verilator+*) ;;
    *) plusargs+=("$arg") ;;
  esac
done

options=(--seed "$seed" --threads "${FOUR_STATE_THREADS:-4}")
if [[ $random_start == 1 ]]; then
  options+=(--two-state="random:$seed" --two-state-module "${FOUR_STATE_RANDOM_MODULE:-kilim_dpu}")
fi
if [[ -n ${FOUR_STATE_CACHE:-} ]]; then
  mkdir -p "$FOUR_STATE_CACHE"
  options+=(--cache "$FOUR_STATE_CACHE")
fi

# Compile and run at once
exec poppy sim -f "$files" --top "$top" "${options[@]}" "${plusargs[@]}"
