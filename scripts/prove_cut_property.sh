#!/bin/sh
set -eu

if [ $# -lt 7 ]; then
    echo "arguments: RTL_DIR WORK_DIR START(zero|one|any) HARNESS TOP PROBES UNIT..." >&2
    exit 2
fi

rtl=$1
work=$2
start=$3
harness=$4
cut_top=$5
probes=$6
shift 6
units=$*
mkdir -p "$work"

# The named units are cut out: what the top drives into them is left unread, and what they
# drive is free in every step. Each probe wire becomes an output of its own name for the
# harness to read.
files=$(sed "s#^rtl/#$rtl/#" build/outhaul_sync/synth/rtl.f | tr '\n' ' ')
selection=""
for unit in $units; do
    selection="$selection $cut_top/t:*$unit*"
done
top=$(sed -n 's/^module \([a-z_]*\).*/\1/p' "$harness" | head -1)
{
    echo "read_verilog -sv $files tests/formal/kit_cells.v"
    echo "blackbox $units"
    echo "hierarchy -top $cut_top -chparam LANES 2"
    echo "proc; memory; flatten; opt_clean"
    echo "expose -evert$selection $cut_top/t:sg13g2_slgcp_1"
    for probe in $probes; do
        echo "expose $cut_top/w:$probe"
    done
    echo "opt_clean; rename $cut_top cut"
    echo "read_verilog -sv -formal $harness"
    echo "hierarchy -top $top; proc; flatten; opt_clean"
    # A register with no start value of its own takes any value at the start.
    [ "$start" = any ] || echo "setundef -init -$start"
    # A harness of one clock takes a step for each of its edges (PROOF_STEPS=edges), which
    # halves the depth of a trace. One of two clocks makes its edges from the global clock.
    if [ "${PROOF_STEPS:-global}" = edges ]; then
        echo "async2sync; opt_clean; setundef -undriven -anyseq; opt -fast; techmap; opt -fast; dffunmap; setundef -anyseq; aigmap; opt_clean"
    else
        echo "clk2fflogic; opt_clean; setundef -undriven -anyseq; opt -fast; techmap; opt -fast; dffunmap; aigmap; opt_clean"
    fi
    echo "stat"
    echo "write_aiger -zinit -miter -map $work/property.aim $work/property.aig"
} > "$work/property.ys"

TMPDIR=/tmp yosys -q -l "$work/property.log" -s "$work/property.ys" > /dev/null 2>&1 \
    || { echo "$top: the model was not built, see $work/property.log"; exit 2; }

# Property directed reachability proves that the output never rises, or finds a trace. A
# bad case that needs a long trace may take bounded model checking instead (PROOF_ENGINE).
TMPDIR=/tmp timeout "${PROOF_SECONDS:-600}" yosys-abc -c "read_aiger $work/property.aig; strash; ${PROOF_ENGINE:-pdr -v}; write_cex -a $work/property.cex" \
    > "$work/pdr.log" 2>&1 || true
if grep -q 'Property proved' "$work/pdr.log"; then
    echo "$top on $rtl from $start: PROVED"
elif grep -q 'was asserted in frame' "$work/pdr.log"; then
    echo "$top on $rtl from $start: FAILS, $(grep -o 'asserted in frame [0-9]*' "$work/pdr.log")"
    exit 1
else
    echo "$top on $rtl from $start: UNDECIDED, see $work/pdr.log"
    exit 2
fi
