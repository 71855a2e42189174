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
# CI's time is set by the flow and then sign-off's layout checks, on CI_THREADS. The function
# group, the early checks and the proof (4 threads) run beside them, and these counts keep
# the sum near the machine's 15 cores.
CI_THREADS := 8
CI_FUNCTION_JOBS := 4
CI_EARLY_JOBS := 4

# SCAN
# Ports that scan stitching drives and the RTL ties low, which the proof of a layout
# netlist leaves out; the chain that scan-shift-bad cuts.
SCAN_OUT_PORTS := scan_out
SCAN_ENABLE := $(shell sed -n 's/^set scan_enable \([a-z_]*\).*/\1/p' flow/outhaul_sync/setup.tcl)
SCAN_BENCH := tests/scan_shift/scan_shift_tb.sv
SCAN_BROKEN_CHAIN := 5

# SPARE CELLS
# The spare cells' names, which the proof of a layout netlist leaves out.
SPARE_CELLS := spare_*

# FOUR-STATE RESET CHECK
# The bad case leaves the lane FIFO's count without reset, so the readies stay unknown.
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
XCHECK_PATCH := tests/cases/xcheck_count_without_reset.patch

# LANE-1 PORTS WITH ONE LANE
# The bench takes the bench's AXI master with its package. The bad case builds lane 1 at
# LANES = 1 as well.
LANES1_BENCH := model/outhaul_model_pkg.sv tb/bench_pkg.sv tb/axi_master.sv tests/lanes1/lanes1_ports_tb.sv
LANES1_PATCH := tests/cases/mutant_lane1_generate.patch

# FLOORPLAN CHECK
# A floorplan that breaks every rule of the check, and how many of them it breaks.
BAD_FLOORPLAN := tests/cases/check_floorplan_bad.def
BAD_FLOORPLAN_FAILS := 8

# CONTINUOUS INTEGRATION
# The generated tables of the model and RTL must match their generator.
CI_PREPARE := python3 scripts/gen_tables.py --check

# The checks of the RTL's ports that CI runs beside the bench.
CI_PORT_CHECKS := lanes1-ports lanes1-ports-bad

# LAYOUT PICTURE
PICTURE := doc/layout.png

# EQUIVALENCE
# The bad case swaps one gate of the netlist.
EQ_BAD_GENERATOR := tests/cases/equivalence_swap_gate.py

# HAND-OFF VIEWS
# The models' tables are read at their worst over slews up to VIEWS_SLEW_NS at the pins,
# the condition that the integration notes give the chip. The AXI address bits 1 and 0
# are read by nothing, so the models give them no arc. The bad case moves one FFT pin to
# the south edge and drops one lane output's clock-to-output arcs at the slow corner.
VIEWS_SLEW_NS := 0.5
VIEWS_UNTIMED_PORTS := axi_araddr[0] axi_araddr[1] axi_awaddr[0] axi_awaddr[1]
VIEWS_BAD_GENERATOR := tests/cases/views_check_bad.py
VIEWS_BAD_PIN := fft_strip_valid
VIEWS_BAD_OUTPUT := sym0_valid
VIEWS_BAD_CORNER := slow_1p08V_125C

# VIEWS AGAINST FLAT TIMING
# The AXI ports are on axi_clk and every other port on clk, as in the functional SDC. The
# models are built on the same extraction as sign-off's, so the bound holds only the
# models' own error of 0.015 ns (Integration notes, Models against flat timing). The bad
# case moves the setup arcs of the stripped channel's ready.
VIEWS_TIMING_PORT_CLOCKS := axi_*=axi_clk *=clk
VIEWS_TIMING_GROUPS := chan0=chan0_* chan1=chan1_* sym0=sym0_* sym1=sym1_* fft_prs=fft_prs_* fft_strip=fft_strip_* \
    fft_cir=fft_cir_* axi=axi_* rst_scan=*
VIEWS_TIMING_BOUND_NS := 0.015
VIEWS_TIMING_BAD_GENERATOR := tests/cases/views_timing_bad.py
VIEWS_TIMING_BAD_PORT := fft_strip_ready
VIEWS_TIMING_BAD_NS := 0.2
VIEWS_TIMING_BAD_CORNER := slow_1p08V_125C

# BASE DIGEST
# The release's routed DEF, for a later change in metal only.
BASE_DIGEST := flow/outhaul_sync/base.def.sha256

# PROJECT CHECKS
# The checks that make signoff runs after sign-off, in this order. The bridge checks are
# the block's own, in checks.mk beside this file.
SIGNOFF_CHECKS := scan-shift scan-shift-bad xcheck xcheck-bad correlation correlation-signoff \
    bridge-paths bridge-paths-bad mutant-invariants mutant-invariants-bad mutant-readback-proof mutant-readback-proof-bad mutant-readback-top-proof mutant-readback-top-proof-bad mutant-reset-cluster-proof mutant-reset-cluster-proof-bad irq-lanes1 irq-lanes1-bad lanes1-ports lanes1-ports-bad detours check-base-digest check-base-digest-bad views views-check views-check-bad views-timing views-timing-bad
