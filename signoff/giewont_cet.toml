# ============================================================================
# giewont_cet.toml  Sign-off configuration of the giewont_cet level
# ============================================================================

include = ["signoff/giewont_cet.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/clock_1060.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clock_1060.sdc", "constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings between pclk and clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.acknowledge", "u_apb_regs.reset_seen", "u_apb_regs.u_apb_slave.request", "u_apb_regs.u_apb_slave.reset_echo"]
reason = "four-phase request and acknowledge, and the core reset-seen level with its echo, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.read_data"]
to     = ["u_apb_regs.u_apb_slave.apb_prdata"]
reason = "read data is held from before the acknowledge rises until the request falls, and is taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_apb_slave.request_write", "u_apb_regs.u_apb_slave.request_index", "u_apb_regs.u_apb_slave.request_data"]
to     = ["u_apb_regs.access_write", "u_apb_regs.access_index", "u_apb_regs.access_data"]
reason = "access fields are held while the request is high and are taken on the synchronized request"

# ----------------------------------------------------------------------------
# Committed views, written by make views-commit
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/giewont_cet.lef"
built     = "build/flow/handoff/giewont_cet.lef"

[[rebuilt]]
committed = "views/giewont_cet_SS.lib"
built     = "build/flow/handoff/giewont_cet_SS.lib"

[[rebuilt]]
committed = "views/giewont_cet_FF.lib"
built     = "build/flow/handoff/giewont_cet_FF.lib"
