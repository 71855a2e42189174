# OUTHAUL-SYNC: THE BLOCK'S MAKE SETTINGS
# The Makefile and the flow's make includes read this file for the block that DESIGN
# names, and name no object of the block themselves. The layout settings are in
# setup.tcl beside it, the constraints in constraints/ and sign-off's in signoff/.

TOP := outhaul_sync
PARAMETERS := LANES=2
DESIGN_JSON := design.json
MACROS := $(foreach size,256x64 1024x32 512x64 256x32,RM_IHPSG13_1P_$(size)_c2_bm_bist)

# THREADS
# Each stage's stamp holds the thread count, so a layout repeats only at the same count.
THREADS := 4
SIGNOFF_JOBS := 10
CI_THREADS := 8
CI_FUNCTION_JOBS := 6

# SCAN
# Ports that scan stitching drives and the RTL ties low, which the proof of a layout
# netlist leaves out; the chain that scan-shift-bad cuts.
SCAN_OUT_PORTS := scan_out
SCAN_ENABLE := $(shell sed -n 's/^set scan_enable \([a-z_]*\).*/\1/p' flow/outhaul_sync/setup.tcl)
SCAN_BENCH := tests/scan_shift/scan_shift_tb.sv
SCAN_BROKEN_CHAIN := 5

# FOUR-STATE RESET CHECK
# The bad case leaves the lane FIFO's count without reset, so the readies stay unknown.
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
XCHECK_PATCH := tests/cases/xcheck_count_without_reset.patch

# FLOORPLAN CHECK
# A floorplan that breaks every rule of the check, and how many of them it breaks.
BAD_FLOORPLAN := tests/cases/check_floorplan_bad.def
BAD_FLOORPLAN_FAILS := 8

# CONTINUOUS INTEGRATION
# The generated tables of the model and RTL must match their generator.
CI_PREPARE := python3 scripts/gen_tables.py --check

# LAYOUT PICTURE
PICTURE := doc/layout.png

# EQUIVALENCE
# The bad case swaps one gate of the netlist.
EQ_BAD_GENERATOR := tests/cases/equivalence_swap_gate.py

# PROJECT CHECKS
# The checks that make signoff runs after sign-off, in this order. The bridge checks are
# the block's own, in checks.mk beside this file.
SIGNOFF_CHECKS := scan-shift scan-shift-bad xcheck xcheck-bad correlation correlation-signoff \
    bridge-paths bridge-paths-bad views views-check views-check-bad
