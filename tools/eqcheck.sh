#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail

# The checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$EQ_DIR")
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: working in $work"

# Reference from the RTL, without the scan outputs that only the layout drives
libs=()
for lib in $EQ_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top cps_top -G CREDIT_BANKS="$EQ_CREDIT_BANKS" "${libs[@]}" \
  --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" $EQ_RTL_FILES \
  > "$work/ref.log" 2>&1
echo "eqcheck: reference written, $(wc -l < "$work/in/ref.found") findings"

# The same ports on the netlist: scan_out becomes an inner wire
python3 - "$EQ_NETLIST" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s+\[(\d+):0\]\s+scan_out;", r"wire [\1:0] scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PYTHON

cp -r "$EQ_STAGES" "$work/in/stages"

# An x or an undriven net of the RTL may take any value that serves
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
  golden_x=dont_care
  echo "eqcheck: the RTL leaves values open, which may take any value:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found" | sed 's/^/  /'
fi
lib_list=$(printf "'%s', " $EQ_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cps_top'
verilog_design2_top: 'cps_top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_BUDGET
report_json: report.json
log_file: eqcheck.log
JOB

# Only an exit code of 0 is a proof
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 3 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck: FAIL, exit $status (see $work/run.log)"
  exit 1
fi
echo "eqcheck: netlist equals the RTL"
