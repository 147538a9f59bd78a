#!/usr/bin/env bash
# Writes the job for one level and runs the equivalence checker in the real folder $1,
# whose subfolder in/ holds ref.v, ref.v.boxes, net.v and the synthesis stages.
set -euo pipefail
folder=$(readlink -f "$1")
cd "$folder"

# Scan outputs differ by design once chains are stitched, so they leave the netlist as well.
if [ "$SCAN" = 1 ]; then
  python3 - in/net.v $SCAN_OUTS <<'PY'
import re, sys
path, ports = sys.argv[1], sys.argv[2:]
text = open(path).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s[^;]*?\b" + port + r"\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output {port} in {path}")
open(path, "w").write(text)
PY
  # At the top the chains run through the top's flops into the partitions, so the partitions'
  # scan inputs are left open in both designs rather than compared.
  if [ -n "$BOXES" ]; then
    python3 - "$BOXES" in/ref.v in/net.v <<'PY'
import re, sys
boxes, paths = sys.argv[1].split(), sys.argv[2:]
for path in paths:
    text = open(path).read()
    found = 0
    def open_scan_in(match):
        global found
        found += 1
        return re.sub(r"\.scan_in\s*\((\{[^}]*\}|[^()]*)\)\s*,?", "", match.group(0))
    pattern = r"^\s*(" + "|".join(boxes) + r")\s+\S+\s*\(.*?\);"
    text = re.sub(pattern, open_scan_in, text, flags=re.M | re.S)
    if found == 0:
        sys.exit(f"no instance of {boxes} in {path}")
    open(path, "w").write(text)
PY
  fi
fi

libs=""
for lib in $LIBS; do
  libs="$libs'$(readlink -f "$OLDPWD/$lib")', "
done
clocks=""
for clock in $CLOCKS; do
  clocks="$clocks'$clock', "
done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [${libs%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${clocks%, }]"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $WALL"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  # With two clocks the pulse rule is off, so glitches and crossings stay unchecked here.
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ "$SCAN" = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
} > job.yaml

status=0
"$EQUIV" --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equivalence: PASS ($TOP)" ;;
  1) echo "equivalence: FAIL, not equivalent ($TOP)" ;;
  2) echo "equivalence: FAIL, no answer ($TOP)" ;;
  *) echo "equivalence: FAIL, exit $status ($TOP)" ;;
esac
exit $status
