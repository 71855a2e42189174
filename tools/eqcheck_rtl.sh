#!/bin/sh
set -eu

if [ $# -lt 5 ]; then
    echo "arguments: GOLDEN_RTL_LIST CANDIDATE_RTL_LIST TECH_DIR WORK_DIR TOP [PARAMETERS]" >&2
    exit 2
fi

golden_list=$1
candidate_list=$2
tech_dir=$3
top=$5
parameters=${6:-}

# Clocks, resets as PORT=LEVEL and constants as PORT=VALUE come from the block's settings.
: "${EQ_CLOCKS:?name the clock ports}" "${EQ_RESETS:?name the resets}" "${EQ_CONSTANTS?name the held ports, if any}"
yaml_list() { echo "$1" | sed 's/^ *//; s/ *$//; s/  */, /g'; }
yaml_map() { echo "$1" | sed 's/^ *//; s/ *$//; s/  */, /g; s/=/: /g'; }
clocks="[$(yaml_list "$EQ_CLOCKS")]"
resets="{$(yaml_map "$EQ_RESETS")}"
constants="{$(yaml_map "$EQ_CONSTANTS")}"

# The checker refuses paths through a link and inputs in its own folder.
mkdir -p "$4"
work=$(realpath "$4")
rm -rf "$work/in" "$work/result"
mkdir -p "$work/in" "$work/result"

libs=$(printf 'source %s/tech.tcl\nputs [concat $stdcell_lib(slow) $macro_libs(slow)]\n' "$tech_dir" | tclsh)
lib_args=""
lib_list=""
for lib in $libs; do
    lib_args="$lib_args --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

parameter_args=""
for parameter in $parameters; do
    parameter_args="$parameter_args -G $parameter"
done

# EQ_BOXES names modules of the RTL that every design keeps as black boxes, compared at their
# pins alone like the macros.
box_args=""
for box in ${EQ_BOXES:-}; do
    box_args="$box_args --blackbox $box"
done

# REFERENCE AND CANDIDATE
# The checker reads word-level cells only in the golden, so the candidate's reference is
# mapped to single-bit gates by Yosys, with no optimisation. The macros and the kit cells
# stay cells of the libraries in both.
gatesyn ref --top "$top" $parameter_args $lib_args --all-boxes $box_args --threads "${EQ_THREADS:-4}" \
    --findings "$work/in/golden.findings" -o "$work/in/golden.v" -f "$golden_list"
gatesyn ref --top "$top" $parameter_args $lib_args --all-boxes $box_args --threads "${EQ_THREADS:-4}" \
    --findings "$work/in/candidate.findings" -o "$work/in/candidate_ref.v" -f "$candidate_list"
read_libs=""
for lib in $libs; do
    read_libs="$read_libs read_liberty -lib $lib;"
done
candidate_inputs="'in/candidate.v'"
if [ -n "$box_args" ]; then
    read_libs="$read_libs read_verilog -lib $work/in/candidate_ref.v.boxes;"
    candidate_inputs="$candidate_inputs, 'in/candidate_ref.v.boxes'"
fi
TMPDIR=/tmp yosys -q -l "$work/result/gates.log" -p "$read_libs read_verilog -icells $work/in/candidate_ref.v; \
    hierarchy -top $top; techmap; opt_clean; setundef -zero; write_verilog -noattr -noexpr $work/in/candidate.v"

# An x of the golden, where its findings name one, may be any value, as the mapping
# set the candidate's to zero.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/golden.findings"; then
    golden_x=dont_care
fi

# HINTS
# EQ_HINTS names a hint file, and EQ_MIDDLE=NAME:LIST an RTL list whose reference the hints
# name as the middle netlist NAME. The checker runs no chain of middle netlists under
# golden_x: dont_care, so hints take golden_x: free, which claims more.
hints_line=""
if [ -n "${EQ_HINTS:-}" ]; then
    mkdir -p "$work/in/hints"
    cp "$EQ_HINTS" "$work/in/hints/"
    if [ -n "${EQ_MIDDLE:-}" ]; then
        middle=${EQ_MIDDLE%%:*}
        gatesyn ref --top "$top" $parameter_args $lib_args --all-boxes $box_args --threads "${EQ_THREADS:-4}" \
            --findings "$work/in/$middle.findings" -o "$work/in/hints/$middle.v" -f "${EQ_MIDDLE#*:}"
        cp "$work/in/golden.v.boxes" "$work/in/hints/$middle.v.boxes"
        # The checker reads a middle netlist from its one file, so boxes of the RTL go into it.
        [ -z "$box_args" ] || cat "$work/in/golden.v.boxes" >> "$work/in/hints/$middle.v"
    fi
    hints_line="hints: ['in/hints']"
    golden_x=free
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - [$candidate_inputs]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: reset
golden_x: $golden_x
coarse_cells: true
fine_cells: both
clock: $clocks
control_rule: off
constants: $constants
reset: $resets
reset_cycles: 8
threads: ${EQ_THREADS:-4}
${EQ_UNSET:+unset_registers: $EQ_UNSET}
budget_wall_s: ${EQ_BUDGET_S:-600}
report_json: 'result/report.json'
log_file: 'result/eqcheck.log'
trace_vcd: 'result/difference.vcd'
$hints_line
EOF

cd "$work"
eqcheck --config job.yaml
