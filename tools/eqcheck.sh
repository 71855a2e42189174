#!/bin/sh
set -eu

if [ $# -lt 5 ]; then
    echo "arguments: NETLIST RTL_LIST STAGES_DIR TECH_DIR WORK_DIR [TOP] [PARAMETERS] [REMOVED_PORTS]" >&2
    exit 2
fi

netlist=$1
rtl_list=$2
stages=$3
tech_dir=$4
top=${6:-outhaul_sync}
parameters=${7:-LANES=2}
removed_ports=${8:-}

# The checker refuses paths through a link and inputs in its own folder, so it runs in
# the real folder with its inputs one level below.
mkdir -p "$5"
work=$(realpath "$5")
rm -rf "$work/in" "$work/result"
mkdir -p "$work/in" "$work/result"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Outputs that scan stitching drives, and that the RTL ties low, leave both designs.
remove_args=""
for port in $removed_ports; do
    remove_args="$remove_args --remove-port $port"
    python3 scripts/remove_output_port.py "$work/in/net.v" "$top" "$port"
done

# LIBRARIES
libs=$(printf 'source %s/tech.tcl\nputs [concat $stdcell_lib(slow) $macro_libs(slow)]\n' "$tech_dir" | tclsh)
lib_args=""
lib_list=""
for lib in $libs; do
    lib_args="$lib_args --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

# REFERENCE
parameter_args=""
for parameter in $parameters; do
    parameter_args="$parameter_args -G $parameter"
done
gatesyn ref --top "$top" $parameter_args $lib_args $remove_args --all-boxes --threads 4 \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f "$rtl_list"

# Where the RTL leaves a value open (an x, or a case without a default), the netlist may
# hold any value, as the reference's notes ask.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# JOB
# Two clocks need the control rule off, which leaves glitches and crossings to the timing checks.
# scan_en is held low, so shift paths that scan stitching adds do not count. Both resets
# are named, since registers that only a reset sets differ from some power-up.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, axi_clk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, axi_aresetn: 0}
reset_cycles: 8
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'result/report.json'
log_file: 'result/eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
