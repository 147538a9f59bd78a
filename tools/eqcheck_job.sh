#!/usr/bin/env bash
# Writes the job for one level and runs the equivalence checker in the real folder $1,
# whose subfolder in/ holds ref.v, ref.v.boxes and net.v.
set -euo pipefail
folder=$(readlink -f "$1")
tools=$(dirname "$(readlink -f "$0")")
cd "$folder"
: "${PHYSICAL:=}" "${HINTS:=}" "${NO_GUESS:=0}"

# A copy that can't be prepared exits 7, apart from the checker's own codes.
prepare() {
  python3 "$tools/eq_netlist.py" "$@" || { echo "equivalence: FAIL, the netlists could not be prepared ($TOP)"; exit 7; }
}

if ! command -v "$EQUIV" > /dev/null; then
  echo "equivalence: FAIL, no checker $EQUIV ($TOP)"
  exit 5
fi

# NETLIST COPIES
# Scan outputs differ by design once chains are stitched, so they leave the netlist as well.
if [ "$SCAN" = 1 ]; then
  prepare in/net.v --remove-output $SCAN_OUTS
  # At the top the chains run through the top's flops into the partitions. With scan_en held at 0
  # the partitions' scan inputs carry nothing, so they are tied low in both designs.
  if [ -n "$BOXES" ]; then
    prepare in/ref.v in/net.v --boxes in/ref.v.boxes --box-modules $BOXES --tie-low scan_in
  fi
fi
if [ -n "$PHYSICAL" ]; then
  prepare in/net.v --physical $PHYSICAL
fi

# JOB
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
  if [ -n "$HINTS" ]; then
    echo "hints: ['$HINTS']"
  fi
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
  if [ "$NO_GUESS" = 1 ]; then
    echo "no_guess: true"
  fi
} > job.yaml

# RUN
status=0
rm -f report.json
"$EQUIV" --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log

# An exit 0 still needs a report that says so, and under no_guess nothing dropped on either side.
if [ "$status" = 0 ]; then
  python3 - report.json "$NO_GUESS" <<'PY' || status=6
import json, sys
try:
    report = json.load(open(sys.argv[1]))
    verdict = report["verdict"]
    dropped = report["counted"]["instances_dropped"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"equivalence: the report can't be read: {error}")
if verdict != "EQUIVALENT":
    sys.exit(f"equivalence: exit 0 with verdict {verdict}")
if sys.argv[2] == "1" and dropped != [0, 0]:
    sys.exit(f"equivalence: instances dropped {dropped} under no_guess")
PY
fi
case $status in
  0) echo "equivalence: PASS ($TOP)" ;;
  1) echo "equivalence: FAIL, not equivalent ($TOP)" ;;
  2) echo "equivalence: FAIL, no answer ($TOP)" ;;
  6) echo "equivalence: FAIL, exit 0 without a passing report ($TOP)" ;;
  *) echo "equivalence: FAIL, exit $status ($TOP)" ;;
esac
exit $status
