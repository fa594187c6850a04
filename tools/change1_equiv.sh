#!/bin/bash
# =============================================================================
# change1_equiv.sh : eqcheck jobs of the change 1 logic ECO
# =============================================================================
set -euo pipefail

# proof (the default) takes the RTL as golden. paired and points take a
# netlist and compare register by register, points listing what differs.
job=${EQUIV_JOB:-proof}

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with every input one level below.
dir=$(realpath -m "$EQUIV_DIR")
rm -rf "$dir"
mkdir -p "$dir/in"
EQUIV_LIBS=$(for lib in $EQUIV_LIBS; do realpath "$lib"; done)
libs=$(for lib in $EQUIV_LIBS; do echo "--lib $lib"; done)
boxes=$(for box in ${EQUIV_BLACKBOX:-}; do echo "--blackbox $box"; done)

strip_scan() {
    python3 - "$1" "$2" "$EQUIV_SCAN_OUT" <<'PY'
import re, sys
source, target, port = sys.argv[1:4]
text = open(source).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*\\?%s\b" % re.escape(port), "", head)
body, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), r"wire \1%s;" % port, body, count=1)
if count != 1:
    sys.exit(f"change1_equiv: no output {port} in {source}")
open(target, "w").write(head + ");" + body)
PY
}

# -----------------------------------------------------------------------------
# Designs, both without the scan outputs
# -----------------------------------------------------------------------------
strip_scan "$EQUIV_NETLIST" "$dir/in/net.v"

case $job in
    paired|points)
        # Both netlists hold flops that keep the QN value, so registers pair
        # by name with the same polarity, and no hints are taken.
        strip_scan "$EQUIV_GOLDEN" "$dir/in/gold.v"
        designs="input_paths: ['in/gold.v', 'in/net.v']"
        reading="coarse_cells: false
registers: paired"
        if [ "$job" = points ]; then
            reading="$reading
search: points
max_reported_differences: 1000"
        fi
        ;;
    proof)
        rtl=$(for file in $EQUIV_RTL; do realpath "$file"; done)
        gatesyn ref --top "$EQUIV_TOP" $libs $boxes --remove-port "$EQUIV_SCAN_OUT" \
            -o "$dir/in/ref.v" --findings "$dir/in/ref.findings" $rtl
        designs="input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']"
        reading="golden_x: free
coarse_cells: true"
        if [ -n "${EQUIV_HINTS:-}" ] && [ -d "$EQUIV_HINTS" ]; then
            cp -r "$EQUIV_HINTS" "$dir/in/stages"
            reading="$reading
hints: ['in/stages']"
        fi
        ;;
    *)
        echo "EQUIV FAIL $EQUIV_TOP: no job $job"
        exit 1
        ;;
esac

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
# Both clocks are listed, so the guards against pulses are off and the
# crossings between them stay unchecked here.
liberty=$(printf "'%s', " $EQUIV_LIBS)
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
constants=$(printf "%s: 0, " $EQUIV_HELD)
cat > "$dir/job.yaml" <<YAML
$designs
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${liberty%, }]
mode: replace
$reading
clock: [${clocks%, }]
control_rule: off
constants: {${constants%, }}
threads: $EQUIV_THREADS
budget_wall_s: ${EQUIV_WALL:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$dir"
status=0
eqcheck --config job.yaml || status=$?
verdict=$(grep -o '"verdict": *"[A-Z-]*"' report.json 2>/dev/null | sed 's/.*"\([A-Z-]*\)"$/\1/' || true)

# -----------------------------------------------------------------------------
# Points that differ
# -----------------------------------------------------------------------------
# A points search ends without a proof whenever registers were added, so
# exits 1 and 2 are taken here, and its report is turned into a plain list.
if [ "$job" = points ]; then
    case $status in
        0|1|2) ;;
        *) echo "EQUIV FAIL $EQUIV_TOP: the points search could not run (exit $status, ${verdict:-no report})"; exit 1 ;;
    esac
    python3 - report.json "$dir/points.json" "$status" <<'PY'
import json, re, sys
source, target, status = sys.argv[1:4]

def fail(message):
    print(f"EQUIV FAIL points search: {message}")
    sys.exit(1)

try:
    report = json.load(open(source))
except (OSError, ValueError) as error:
    fail(f"cannot read {source}: {error}")
diagnosis = report.get("diagnosis")
if diagnosis is None:
    if report.get("verdict") != "EQUIVALENT":
        fail(f"no diagnosis, verdict {report.get('verdict')}")
    diagnosis = {}
codes = {reason.get("code") for reason in report.get("reasons", [])}
if not codes <= {"unmatched-registers"}:
    fail(f"the search stopped early: {report.get('verdict')} {sorted(codes)}")

def point(name):
    if name.endswith(":data"):
        return {"register": name[:-len(":data")], "pin": "D"}
    return {"other": name}

failing = diagnosis.get("failing", [])
if diagnosis.get("failing_found", 0) != len(failing):
    fail(f"{diagnosis.get('failing_found')} points differ and {len(failing)} are listed")
undecided = [entry if isinstance(entry, str) else entry.get("golden") for entry in diagnosis.get("open", [])]
if diagnosis.get("undecided", 0) != len(undecided) or None in undecided:
    fail(f"{diagnosis.get('undecided')} points are undecided and {len(undecided)} are listed")
reading = 0
for note in diagnosis.get("notes", []):
    match = re.match(r"(\d+) points rest on registers without partner", note)
    if match:
        reading = int(match.group(1))
unmatched = diagnosis.get("unmatched", [])
points = {
    "verdict": report.get("verdict"),
    "differ": [point(entry["golden"]) for entry in failing],
    "undecided": [point(name) for name in undecided],
    "new_registers": [entry["register"] for entry in unmatched if entry["design"] == "golden"],
    "lost_registers": [entry["register"] for entry in unmatched if entry["design"] == "candidate"],
    "reading_new_registers": reading,
}
json.dump(points, open(target, "w"), indent=1)
print(f"EQUIV POINTS {len(points['differ'])} differ, {len(points['undecided'])} undecided, "
      f"{len(points['new_registers'])} new registers, {reading} points read them "
      f"({points['verdict']}, exit {status}), points in {target}")
PY
    exit
fi

# -----------------------------------------------------------------------------
# Verdict: only a full proof passes
# -----------------------------------------------------------------------------
golden=$([ "$job" = proof ] && echo "the RTL" || echo "$EQUIV_GOLDEN")
case $status in
    0) echo "EQUIV PASS $EQUIV_TOP: equivalent to $golden, log in $dir/eqcheck.log" ;;
    1) echo "EQUIV FAIL $EQUIV_TOP: not equivalent to $golden (exit 1), log in $dir/eqcheck.log" ;;
    2) echo "EQUIV FAIL $EQUIV_TOP: no answer (exit 2, ${verdict:-no report}), log in $dir/eqcheck.log" ;;
    *) echo "EQUIV FAIL $EQUIV_TOP: the check could not run (exit $status, ${verdict:-no report})" ;;
esac
exit $(( status == 0 ? 0 : 1 ))
