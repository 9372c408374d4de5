#!/bin/sh
# Equivalence of a layout netlist with the RTL: tools/equiv.sh TOP NETLIST STAGES WORK RTL..
# EQUIV_LIBS, EQUIV_MACRO_LIBS, EQUIV_CLOCKS, EQUIV_CONSTANTS and EQUIV_REMOVE_PORTS
# come from the Makefile.
set -eu

top=$1
netlist=$2
stages=$3
work=$4
shift 4

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

# reference without the ports the netlist leaves out of the comparison
lib_args=""
for lib in $EQUIV_LIBS $EQUIV_MACRO_LIBS; do
  lib_args="$lib_args --lib $lib"
done
remove_args=""
for port in $EQUIV_REMOVE_PORTS; do
  remove_args="$remove_args --remove-port $port"
done
gatesyn ref --top "$top" $lib_args $remove_args --threads "$THREADS" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# the same ports turned into inner wires of a copy of the netlist
python3 - "$netlist" "$work/in/net.v" $EQUIV_REMOVE_PORTS <<'EOF'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
text = open(source).read()
head, sep, body = text.partition(";")
names = [name.strip() for name in re.search(r"\((.*)\)", head, re.S).group(1).split(",")]
kept = [name for name in names if name not in ports]
head = head[: head.index("(")] + "(" + ",\n    ".join(kept) + ")"
for port in ports:
    body = re.sub(r"\boutput(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body)
open(target, "w").write(head + sep + body)
EOF

libs=$(for lib in $EQUIV_LIBS $EQUIV_MACRO_LIBS; do printf "'%s', " "$lib"; done)
clocks=$(for clock in $EQUIV_CLOCKS; do printf "'%s', " "$clock"; done)
constants=$(for pair in $EQUIV_CONSTANTS; do printf "%s, " "$(echo "$pair" | sed 's/=/: /')"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {${constants%, }}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
eqcheck --config job.yaml
