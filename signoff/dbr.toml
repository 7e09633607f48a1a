# ===========================================================================
# dbr.toml : sign-off configuration of the dbr hard macro
# ===========================================================================
include = ["signoff/dbr.limits.toml", "signoff/dbr_power.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/dbr/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/dbr/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/dbr/base/6_fill.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The kit's DRC runs without its density deck, as for a block. The density
# rules are global rules of a finished chip, and TopMetal2 is the chip's layer.
# Fill stays in the GDS that is checked, so every fill shape meets the main
# rules. signoff/dbr_density.toml runs the density deck on the same GDS.

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Scan, added by the flow
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and the ten chains are inserted by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches inserted by the flow on each shift step between clock branches; transparent while the launching branch's clock is low, they hold the shifted bit for half a period whatever the skew between the two trees"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer on the reset's own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.u_request_sync.d_reg", "u_cfg_port.u_ack_sync.d_reg", "u_cfg_port.u_cfg_ready_sync.d_reg", "u_cfg_port.u_core_ready_sync.d_reg"]
reason = "four-phase request and acknowledge, and each domain's out-of-reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.hold_write_reg", "u_cfg_port.hold_addr[*]_reg", "u_cfg_port.hold_wdata[*]_reg"]
reason = "request words held on cfg_clk while the request is up; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["access_rdata[*]_reg"]
reason = "read word loaded when the core performs a read and held until the acknowledge falls, since the core starts the next access only after that; the configuration side takes it on the synchronized acknowledge. A core reset clears the word, so a read that the reset overtakes returns 0 (release 1.5, signoff/dbr_mo2.toml, removes that reset)"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
workload = "test=workload,cases=cases"
from_ns  = 45000
to_ns    = 78000

# ---------------------------------------------------------------------------
# Committed hand-off views, written by make views
# ---------------------------------------------------------------------------
[[rebuilt]]
committed = "views/dbr.lef"
built     = "build/views/dbr.lef"

[[rebuilt]]
committed = "views/dbr_slow.lib"
built     = "build/views/dbr_slow.lib"

[[rebuilt]]
committed = "views/dbr_fast.lib"
built     = "build/views/dbr_fast.lib"

[[rebuilt]]
committed = "views/dbr_shift_slow.lib"
built     = "build/views/dbr_shift_slow.lib"

[[rebuilt]]
committed = "views/dbr_shift_fast.lib"
built     = "build/views/dbr_shift_fast.lib"
