# ===========================================================================
# dbr_mo.toml : sign-off of release 1.4, metal-only change on release 1.3
# ===========================================================================
include = ["signoff/dbr.limits.toml", "signoff/dbr_power.toml", "signoff/dbr_mo_frozen.toml"]
design  = "build/mo/design.json"

[files]
synth = "build/mo/synth/results/ihp-sg13g2/dbr/base/1_2_yosys.v"
odb   = "build/mo/flow/results/ihp-sg13g2/dbr/base/6_final.odb"
gds   = "build/mo/flow/results/ihp-sg13g2/dbr/base/6_fill.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# As for the release, the kit's DRC runs without its density deck, and
# signoff/dbr_mo_density.toml runs it on the same GDS.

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
reason = "scan flip-flops and the ten chains are inserted by the flow after synthesis, and the spare flip-flop that holds NO_LANE is stitched into one of them"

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
# The metal-only change against release 1.3's final database
# ---------------------------------------------------------------------------
# signoff/dbr_mo_frozen.toml, written from the mapping script's lists, names
# the spare flip-flop as the clock tree's new sink and sets the goals: no
# cell added, removed, moved or resized, and exactly the touched nets
# rerouted. Every mask from Via4 up is held.
[frozen]
start  = "build/flow/results/ihp-sg13g2/dbr/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 adds STATUS bit 21 in metal only, on spare cells of release 1.3: the spare flip-flop that holds the flag joins a leaf net of STATUS's clock gate as a new sink, and only Metal1 to Metal4 and Via1 to Via3 are rerouted"

# ---------------------------------------------------------------------------
# Committed hand-off views of release 1.4, written by make mo-views-models
# ---------------------------------------------------------------------------
[[rebuilt]]
committed = "eco/views/dbr.lef"
built     = "build/mo/views/dbr.lef"

[[rebuilt]]
committed = "eco/views/dbr_slow.lib"
built     = "build/mo/views/dbr_slow.lib"

[[rebuilt]]
committed = "eco/views/dbr_fast.lib"
built     = "build/mo/views/dbr_fast.lib"

[[rebuilt]]
committed = "eco/views/dbr_shift_slow.lib"
built     = "build/mo/views/dbr_shift_slow.lib"

[[rebuilt]]
committed = "eco/views/dbr_shift_fast.lib"
built     = "build/mo/views/dbr_shift_fast.lib"
