include = ["signoff/outhaul_sync.limits.toml", "signoff/outhaul_sync.feed_points.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

# A trial layout in another folder is judged with -D stage=FOLDER.
[vars]
synth = "build/outhaul_sync/synth"
stage = "build/outhaul_sync"

[files]
synth = "$synth/outhaul_sync.synth.v"
def = "$stage/finish/outhaul_sync.def"
gds = "$stage/finish/outhaul_sync.gds"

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
# make views-models builds these from the routed database before sign-off runs.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"
