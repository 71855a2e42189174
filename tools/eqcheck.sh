#!/bin/sh
set -eu

if [ $# -lt 6 ]; then
    echo "arguments: NETLIST RTL_LIST STAGES_DIR TECH_DIR WORK_DIR TOP [PARAMETERS] [REMOVED_PORTS] [SYNTH_NETLIST]" >&2
    exit 2
fi

netlist=$1
rtl_list=$2
stages=$3
tech_dir=$4
top=${6:?name the top module}
parameters=${7:-}
removed_ports=${8:-}
synth_netlist=${9:-$netlist}

# Clocks, resets as PORT=LEVEL and constants as PORT=VALUE come from the block's settings.
: "${EQ_CLOCKS:?name the clock ports}" "${EQ_RESETS:?name the resets}" "${EQ_CONSTANTS:?name the held ports}"
yaml_list() { echo "$1" | sed 's/^ *//; s/ *$//; s/  */, /g'; }
yaml_map() { echo "$1" | sed 's/^ *//; s/ *$//; s/  */, /g; s/=/: /g'; }
clocks="[$(yaml_list "$EQ_CLOCKS")]"
resets="{$(yaml_map "$EQ_RESETS")}"
constants="{$(yaml_map "$EQ_CONSTANTS")}"

# A layout netlist is proved in two steps: the synthesized netlist it was built from
# against the RTL, then the layout netlist against that netlist, register by register.
# The clock tree copies each unit's clock gate beside every SRAM. Against the RTL the
# copies have no partner, and the search for a relation between the registers runs out
# of time. Paired by name, each copy is taken to power up like its original, which
# holds in the chip because the clocks run while a reset is held.
layout=no
if [ "$(realpath "$netlist")" != "$(realpath "$synth_netlist")" ]; then
    layout=yes
fi

# The checker refuses paths through a link and inputs in its own folder, so each proof
# runs in a real folder with its inputs one level below.
mkdir -p "$5"
work=$(realpath "$5")
rm -rf "$work/in" "$work/result" "$work/rtl" "$work/layout"

remove_ports() {
    for port in $removed_ports; do
        python3 scripts/remove_output_port.py "$1" "$top" "$port"
    done
}

# LIBRARIES
libs=$(printf 'source %s/tech.tcl\nputs [concat $stdcell_lib(slow) $macro_libs(slow)]\n' "$tech_dir" | tclsh)
lib_args=""
lib_list=""
for lib in $libs; do
    lib_args="$lib_args --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

# RTL AGAINST THE SYNTHESIZED NETLIST
mkdir -p "$work/rtl/in" "$work/rtl/result"
cp "$synth_netlist" "$work/rtl/in/net.v"
cp -r "$stages" "$work/rtl/in/stages"

# Outputs that scan stitching drives, and that the RTL ties low, leave both designs.
remove_args=""
if [ $layout = no ]; then
    for port in $removed_ports; do
        remove_args="$remove_args --remove-port $port"
    done
    remove_ports "$work/rtl/in/net.v"
fi

parameter_args=""
for parameter in $parameters; do
    parameter_args="$parameter_args -G $parameter"
done
gatesyn ref --top "$top" $parameter_args $lib_args $remove_args --all-boxes --threads 4 \
    --findings "$work/rtl/in/ref.findings" -o "$work/rtl/in/ref.v" -f "$rtl_list"

# Where the RTL leaves a value open (an x, or a case without a default), the netlist may
# hold any value, as the reference's notes ask.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/rtl/in/ref.findings"; then
    golden_x=dont_care
fi

# Two clocks need the control rule off, which leaves glitches and crossings to the timing checks.
# The scan enable is held low, so shift paths that scan stitching adds do not count. The resets
# are named, since registers that only a reset sets differ from some power-up. With two
# clocks the checker counts no ticks of the reset, so the proof holds for a reset alone.
cat > "$work/rtl/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
control_rule: off
constants: $constants
reset: $resets
reset_cycles: 8
hints: ['in/stages']
threads: 4
budget_wall_s: 600
report_json: 'result/report.json'
log_file: 'result/eqcheck.log'
EOF

(cd "$work/rtl" && eqcheck --config job.yaml)
[ $layout = yes ] || exit 0

# SYNTHESIZED AGAINST THE LAYOUT NETLIST
mkdir -p "$work/layout/in" "$work/layout/result"
cp "$synth_netlist" "$work/layout/in/synth.v"
cp "$netlist" "$work/layout/in/net.v"
remove_ports "$work/layout/in/synth.v"
remove_ports "$work/layout/in/net.v"

# Spare cells carry no function and their flops have no partner, so they leave the copy
# of the layout netlist. Their flops' outputs reach only scan inputs, which the held scan
# enable shuts off, and are held at 0 there, since the checker refuses an undriven net.
if [ -n "${EQ_REMOVED_CELLS:-}" ]; then
    liberty_args=""
    for lib in $libs; do
        liberty_args="$liberty_args --liberty $lib"
    done
    set -f
    python3 scripts/remove_cells.py "$work/layout/in/net.v" "$top" $EQ_REMOVED_CELLS $liberty_args
    set +f
fi

cat > "$work/layout/job.yaml" <<EOF
input_paths:
  - ['in/synth.v']
  - ['in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
registers: paired
cloned_gates: allow
clock: $clocks
control_rule: off
constants: $constants
threads: 4
budget_wall_s: 600
report_json: 'result/report.json'
log_file: 'result/eqcheck.log'
EOF

cd "$work/layout"
eqcheck --config job.yaml
