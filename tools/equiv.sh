#!/bin/bash
# =============================================================================
# equiv.sh : eqcheck of a flow netlist against the RTL
# =============================================================================
set -euo pipefail

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with every input one level below.
dir=$(realpath -m "$EQUIV_DIR")
rm -rf "$dir"
mkdir -p "$dir/in"
rtl=$(for file in $EQUIV_RTL; do realpath "$file"; done)
libs=$(for lib in $EQUIV_LIBS; do echo "--lib $lib"; done)

# -----------------------------------------------------------------------------
# Reference and netlist, both without the scan outputs
# -----------------------------------------------------------------------------
gatesyn ref --top "$EQUIV_TOP" $libs --remove-port "$EQUIV_SCAN_OUT" \
    -o "$dir/in/ref.v" --findings "$dir/in/ref.findings" $rtl

python3 - "$EQUIV_NETLIST" "$dir/in/net.v" "$EQUIV_SCAN_OUT" <<'PY'
import re, sys
source, target, port = sys.argv[1:4]
text = open(source).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*\\?%s\b" % re.escape(port), "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), r"wire \1%s;" % port, body, count=1)
open(target, "w").write(head + ");" + body)
PY

if [ -d "$EQUIV_HINTS" ]; then
    cp -r "$EQUIV_HINTS" "$dir/in/stages"
fi

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
liberty=$(printf "'%s', " $EQUIV_LIBS)
cat > "$dir/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$dir"
eqcheck --config job.yaml
