#!/usr/bin/env bash
# Equivalence of a layout netlist
# usage: tools/equiv.sh TOP NETLIST WORK_DIR
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 TOP NETLIST WORK_DIR" >&2
  exit 2
fi
top=$1
netlist=$2
threads=${CHECK_THREADS:-4}
wall=${EQUIV_WALL:-1800}
read -r -a rtl <<< "$EQUIV_RTL"
read -r -a libraries <<< "$EQUIV_LIBS"
read -r -a clocks <<< "$EQUIV_CLOCKS"

if [[ ! -s $netlist ]]; then
  echo "equiv: $netlist does not exist"
  echo "equiv: $top FAIL"
  exit 1
fi

# Start a clean work folder
# The checker refuses paths through a symbolic link, so the folder is
# resolved first, and its inputs lie one folder below it.
rm -rf "$3"
mkdir -p "$3/in/lib"
work=$(realpath "$3")

# Synthesize again with the stages kept
echo "equiv: $top synthesis with stages"
DESIGN=$top NETLIST=$work/1_synth.v REPORT_DIR=$work/synth STAGES_DIR=$work/stages \
  CHECK_THREADS=$threads SDC_FILE=${EQUIV_SDC:-constraints/$top.func.sdc} \
  RTL_FILES="${rtl[*]}" SYNTH_LIBS="${libraries[*]}" \
  $SYNTH_TOOL tools/equiv_stages.tcl > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; echo "equiv: $top FAIL"; exit 1; }
level_netlist=${EQUIV_SYNTH_NETLIST:-build/$top/1_synth.v}
if cmp -s "$work/1_synth.v" "$level_netlist"; then
  echo "equiv: $top synthesis repeats $level_netlist"
else
  echo "equiv: $top synthesis differs from $level_netlist, so the layout is older than the RTL"
fi

# Write the reference without the scan outputs
echo "equiv: $top reference"
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
$SYNTH_TOOL ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equiv: $top FAIL"; exit 1; }

# Let an x of the reference match anything only where the findings ask for it
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case|z) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: $top reference holds x, so golden_x is dont_care"
fi

# Copy the netlist without scan outputs and pinless cells (taps, fill, decap)
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header, body = text.split(");", 1)
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
body, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
if count != 1:
    sys.exit("equiv: no scan_out port in " + sys.argv[1])
body = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\);\n", "", body, flags=re.M)
open(sys.argv[2], "w").write(header + ");" + body)
EOF

# Copy the libraries, unpacked, with both threshold flavours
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

# Write the job
control_rule=on
if [[ ${#clocks[@]} -gt 1 ]]; then
  control_rule=off
fi
clock_list=$(printf "'%s', " "${clocks[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$(IFS=,; echo "${liberty[*]}")|" \
  -e "s|@CLOCKS@|${clock_list%, }|" -e "s|@CONTROL_RULE@|$control_rule|" \
  -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
  tools/eqcheck_job.yaml > "$work/job.yaml"

# Prove the netlist
echo "equiv: $top proof, at most $wall s"
status=0
(cd "$work" && $EQUIV_TOOL --config job.yaml > run.log 2>&1) || status=$?
grep -E 'Verdict|NOT VERIFIED|diagnosis' "$work/run.log" | sed -e 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /equiv: /' | head -8
if [[ $status -eq 0 ]]; then
  echo "equiv: $top PASS"
else
  echo "equiv: $top FAIL (exit $status, log $work/run.log)"
  exit 1
fi
