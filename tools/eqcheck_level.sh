#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL
set -euo pipefail

# level, work folder, netlist, synthesis stages, libraries, clocks, black
# boxes and outputs that the netlist copy drops, then the RTL
level=$1
work=$2
netlist=$3
stages=$4
libraries=$5
clocks=$6
boxes=$7
dropped_ports=$8
shift 8
sources=("$@")
if [ -z "$libraries" ] || [ -z "$clocks" ] || [ ${#sources[@]} -eq 0 ]; then
  echo "eqcheck: $level has no libraries, clocks or sources"
  exit 1
fi

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# reference from the RTL
echo "eqcheck: writing the reference of $level"
options=()
for library in $libraries; do
  options+=(--lib "$library")
done
for box in $boxes; do
  options+=(--blackbox "$box")
done
for port in $dropped_ports; do
  options+=(--remove-port "$port")
done
gatesyn ref --top "$level" "${options[@]}" --ignore-assertions \
  --findings "$work/in/ref.findings" --threads 8 -o "$work/in/ref.v" "${sources[@]}"

# Take the scan outputs, which the layout's chains drive and the RTL ties
# low, off a copy of the netlist as well, and hold scan_en low in the check.
echo "eqcheck: copying the netlist${dropped_ports:+ without $dropped_ports}"
cp "$netlist" "$work/in/net.v"
for port in $dropped_ports; do
  perl -0pi -e "s/,\s*$port\s*\)/)/; s/,\s*$port\s*,/,/; s/output (\[\d+:\d+\] )?$port;/wire \$1$port;/" "$work/in/net.v"
  if grep -Eq "output.* $port;" "$work/in/net.v"; then
    echo "eqcheck: $port is still an output of the netlist copy"
    exit 1
  fi
done
cp -r "$stages" "$work/in/stages"

# job; several clocks need the control rule off
library_list=$(printf "'%s', " $libraries)
clock_list=$(printf "'%s', " $clocks)
control_rule=on
if [ $(echo $clocks | wc -w) -gt 1 ]; then
  control_rule=off
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${library_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clock_list%, }]
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof; 2 is no answer, and fails as well.
echo "eqcheck: proving $netlist equal to the RTL of $level"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck: exit $status"
exit $status
