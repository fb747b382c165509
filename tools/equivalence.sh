#!/usr/bin/env bash
# Usage: tools/equivalence.sh OUT_DIR NETLIST STAGES_DIR
# Environment: TOP, RTL_FILES, LIBERTY, CLOCKS, THREADS, EQUIV_BUDGET_S, and optionally
# SYNTH_BLACKBOXES, SYNTH_PARAMETERS and REMOVE_PORTS (outputs that scan stitching gave a driver).
set -euo pipefail

out=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/in"

# The job runs in its own folder, so every library is given by its real path.
libraries_real=()
for lib in $LIBERTY; do libraries_real+=("$(realpath "$lib")"); done

options=()
for lib in "${libraries_real[@]}"; do options+=(--lib "$lib"); done
for box in ${SYNTH_BLACKBOXES:-}; do options+=(--blackbox "$box"); done
for parameter in ${SYNTH_PARAMETERS:-}; do options+=(-G "$parameter"); done
for port in ${REMOVE_PORTS:-}; do options+=(--remove-port "$port"); done
gatesyn ref --top "$TOP" "${options[@]}" -o "$out/in/ref.v" $RTL_FILES
touch "$out/in/ref.v.boxes"

# A stitched netlist drives the scan outputs, which the reference leaves out: they become wires.
python3 - "$netlist" "$out/in/net.v" ${REMOVE_PORTS:-} <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [n.strip() for n in header.group(1).split(",") if n.strip() != port]
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text)
    if count != 1:
        sys.exit("no output declaration of %s in the netlist" % port)
open(target, "w").write(text)
PY
cp -r "$stages" "$out/in/stages"

libraries=$(printf "'%s', " "${libraries_real[@]}")
clocks=$(printf "'%s', " $CLOCKS)
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $EQUIV_BUDGET_S
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
JOB

# Only exit 0 is a proof; 2 is no answer and fails like a difference.
cd "$out"
eqcheck --config job.yaml
