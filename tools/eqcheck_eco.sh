#!/usr/bin/env bash
# ECO netlist against the patched RTL
# usage: tools/eqcheck_eco.sh TOP NETLIST STAGES WORK_DIR
set -euo pipefail

if [[ $# -ne 4 ]]; then
  echo "usage: $0 TOP NETLIST STAGES WORK_DIR" >&2
  exit 2
fi
top=$1
netlist=$2
stages=$3
threads=${ECO_THREADS:-4}
wall=${ECO_EQUIV_WALL:-1800}
read -r -a rtl <<< "$ECO_RTL"
read -r -a libraries <<< "$ECO_LIBS"

for file in "$netlist" "${rtl[@]}"; do
  if [[ ! -s $file ]]; then
    echo "equiv: $file does not exist"
    echo "equiv: $top FAIL"
    exit 1
  fi
done

# Start a clean work folder
# The checker refuses a path through a symbolic link and inputs in its own folder.
rm -rf "$4"
mkdir -p "$4/in/lib"
work=$(realpath "$4")
cp -r "$stages" "$work/stages"

# Write the reference from the patched RTL
echo "equiv: $top reference from the patched RTL"
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equiv: $top FAIL"; exit 1; }
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case|z) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: $top reference holds x, so golden_x is dont_care"
fi

# Copy the netlist without its scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header, body = text.split(");", 1)
header, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
body, outputs = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
if ports != 1 or outputs != 1:
    sys.exit("equiv: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(header + ");" + body)
PY

# Unpack both threshold flavours of the libraries
liberty=()
for library in "${libraries[@]}"; do
  for flavour in "$library" "${library/_LVT_/_SLVT_}"; do
    name=$(basename "${flavour%.gz}")
    [[ -e $work/in/lib/$name ]] && continue
    case $flavour in
      *.gz) gunzip -c "$flavour" > "$work/in/lib/$name" ;;
      *) cp "$flavour" "$work/in/lib/$name" ;;
    esac
    liberty+=("'in/lib/$name'")
  done
done

# Write the job and prove the netlist
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$(IFS=,; echo "${liberty[*]}")|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" tools/eqcheck_eco.yaml > "$work/job.yaml"
echo "equiv: $top proof with $threads threads, at most $wall s"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -E 'Verdict|NOT VERIFIED|diagnosis|PASS|FAIL' "$work/run.log" | head -8 | sed -e 's/^/equiv: /'
if [[ $status -eq 0 ]]; then
  echo "equiv: $top PASS"
else
  echo "equiv: $top FAIL (exit $status, log $work/run.log)"
  exit 1
fi
