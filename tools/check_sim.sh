#!/usr/bin/env bash
# Four-state simulation of a check bench
# usage: tools/check_sim.sh FILE_LIST TOP
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 FILE_LIST TOP" >&2
  exit 2
fi

# Cell models carry timing checks that the checks don't use
exec poppy sim -f "$1" --top "$2" -nospecify --threads "${CHECK_THREADS:-4}"
