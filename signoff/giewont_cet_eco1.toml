# ============================================================================
# giewont_cet_eco1.toml  Sign-off configuration of ECO 1's function
# ============================================================================

include = ["signoff/giewont_cet_eco1.limits.toml", "signoff/power_sources.toml"]
design  = "eco/design.json"

# The synthesis of the patched RTL and its layout
[files]
synth = "build/eco1/1_synth.v"
def   = "build/eco1/6_final.def"
gds   = "build/eco1/6_final.gds"

# ----------------------------------------------------------------------------
# Footprint of release 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the patched RTL is laid out anew, and the chip keeps the footprint of release 1.1: its ports, pin shapes and order, die and core"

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
# Committed views of ECO 1, written by make eco1-views-commit
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco1/giewont_cet.lef"
built     = "build/eco1/handoff/giewont_cet.lef"

[[rebuilt]]
committed = "views/eco1/giewont_cet_SS.lib"
built     = "build/eco1/handoff/giewont_cet_SS.lib"

[[rebuilt]]
committed = "views/eco1/giewont_cet_FF.lib"
built     = "build/eco1/handoff/giewont_cet_FF.lib"

# ----------------------------------------------------------------------------
# Targets of ECO 1's configuration, those of release 1.1
# ----------------------------------------------------------------------------

[[goal]]
figure = "setup_slack_ns"
min    = 0.0333

[[goal]]
figure = "hold_slack_ns"
min    = 0.0100

[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 21.3
