include = ["signoff/outhaul_sync_eco1.limits.toml", "signoff/outhaul_sync.feed_points.toml"]
design = "build/outhaul_sync_eco1/design.json"
related_clocks = [["clk", "axi_clk"]]

# The design is the copy of the sources with the patches of eco/eco1 applied, and the
# layout the ECO stage's change of the release 1.1 layout, both built by make.
[vars]
synth = "build/outhaul_sync_eco1/synth"
stage = "build/outhaul_sync_eco1"
base = "build/outhaul_sync"

[files]
synth = "$synth/outhaul_sync.synth.v"
def = "$stage/finish/outhaul_sync.def"
gds = "$stage/finish/outhaul_sync.gds"

# METAL ONLY
# The start is the release 1.1 layout of the same run, which make checks against its
# digest before the change is made.
[frozen]
start = "$base/finish/outhaul_sync.def"
keep = ["ports", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/outhaul_sync.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/outhaul_sync.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after global placement, and the RTL ties scan_out low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, released through reset_sync in the clk and axi_clk domains"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
modes = ["func"]
reason = "AXI reset pin, released through reset_sync in the axi_clk and clk domains"

# DECKS
# The kit's extra rules are not run. A release of a block over 10,000 cells leaves them
# out as well, and on this die they would take over an hour.
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "AXI4-Lite accesses are word aligned; the interface ignores address bits 1 and 0"

# HAND-OFF VIEWS
# make eco-views-models builds these from the changed database before sign-off runs.
[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/outhaul_sync_eco1/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/outhaul_sync_eco1/views/*.lib"
