# ===========================================================================
# dbr_eco.toml : sign-off of release 1.2, the ECO on release 1.1.1
# ===========================================================================
include = ["signoff/dbr.limits.toml", "signoff/dbr_power.toml", "signoff/dbr_eco_frozen.toml"]
design  = "eco/design.json"

[files]
synth = "build/eco/synth/results/ihp-sg13g2/dbr/base/1_2_yosys.v"
odb   = "build/eco/flow/results/ihp-sg13g2/dbr/base/6_final.odb"
gds   = "build/eco/flow/results/ihp-sg13g2/dbr/base/6_fill.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# As for the release, the kit's DRC runs without its density deck, and
# signoff/dbr_eco_density.toml runs it on the same GDS.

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
reason = "scan flip-flops and the ten chains are inserted by the flow after synthesis, and the ECO's new flip-flops are stitched into them"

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
reason = "read word held by the core until the acknowledge falls; the configuration side takes it on the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = 45000
to_ns    = 78000

# ---------------------------------------------------------------------------
# The ECO against release 1.1.1's routed database
# ---------------------------------------------------------------------------
# signoff/dbr_eco_frozen.toml, written from the ECO's own report, names the
# new flip-flops (new clock sinks) and the start cells swept because they were
# left with no load, and sets the goals of cells added and removed to the
# ECO's counts. Only the layers above Metal5 are held: the ECO routes on
# Metal2 to Metal5 by design, and the detailed router also moves wires of
# neighbouring nets that the ECO did not route again (run 19), so the wiring
# of Metal1 to Metal5 is recorded as nets_rerouted instead.
[frozen]
start  = "build/flow/results/ihp-sg13g2/dbr/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 adds STATUS bit 20 as an all-layer ECO on release 1.1.1, which has no spare cells: the new flip-flops are new clock sinks, and start cells left with no load by the new cones are swept; TopMetal1 and the grid on it stay as released"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ---------------------------------------------------------------------------
# Committed hand-off views of the ECO, written by make eco-views-commit
# ---------------------------------------------------------------------------
[[rebuilt]]
committed = "eco/views/dbr.lef"
built     = "build/eco/views/dbr.lef"

[[rebuilt]]
committed = "eco/views/dbr_slow.lib"
built     = "build/eco/views/dbr_slow.lib"

[[rebuilt]]
committed = "eco/views/dbr_fast.lib"
built     = "build/eco/views/dbr_fast.lib"

[[rebuilt]]
committed = "eco/views/dbr_shift_slow.lib"
built     = "build/eco/views/dbr_shift_slow.lib"

[[rebuilt]]
committed = "eco/views/dbr_shift_fast.lib"
built     = "build/eco/views/dbr_shift_fast.lib"
