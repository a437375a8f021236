include = "signoff/stw.limits.toml"
design = "$eco/design/design.json"
patience = 3

# A functional ECO on the routed release database. make passes the ECO's build folder and the
# release build folder as eco and release.
[vars]
eco = "build/eco"
release = "build/flow"

[files]
synth = "$eco/synth.v"
def = "$eco/flow/final.def"
gds = "$eco/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "133" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { SPEED_GRADE = "133" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "133" }

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SUPPLY TAPS
# The five TopMetal2 pins of each rail, as scripts/supply_sources.py prints them from the final DEF.
# They move with the outline, and make signoff stops while they differ from the DEF.
[power]
sources.VDD = [["TopMetal2", 319.82, 1403.64], ["TopMetal2", 852.87, 1403.64], ["TopMetal2", 1385.90, 1403.64], ["TopMetal2", 639.65, 23.64], ["TopMetal2", 1492.51, 23.64]]
sources.VSS = [["TopMetal2", 319.82, 1393.64], ["TopMetal2", 852.87, 1393.64], ["TopMetal2", 1385.90, 1393.64], ["TopMetal2", 639.65, 13.64], ["TopMetal2", 1492.51, 13.64]]

# The default platform LEF lacks the kit's TopMetal via rules that the grid uses.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_regs.acknowledge", "pclk_reset_level"]
reason = "four-phase ring handshake levels and the pclk reset level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_data", "u_regs.response_status", "u_regs.word_data"]
reason = "request and response words, held stable while the handshake that qualifies them is busy"

[[crossing]]
scheme = "reset"
from = ["prst_n", "rrst_n"]
modes = ["func", "mbist"]
reason = "resets are asserted asynchronously and released through a reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["prst_n", "rrst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the reset ports drive the flops directly"

# DECKS
# Above 10,000 cells the kit's extra rules are left out, as at a release; they ran over 40 minutes
# on one core here.
[decks]
extra_rules = false

# FROZEN
# The ECO starts from the routed release database. Ports, pins and their order, the outline, the
# placement of every start cell and the clock tree stay as they are. The exceptions are the gates
# that the patch sweeps and the flops that it adds to pclk leaf nets. make eco-frozen writes them
# from the patch, and the reason names the change.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "swept gates: the old fan-in cones of the changed registers drive nothing after the patch and are removed; added flops: new registers of the change, on existing pclk leaf nets"
# FROZEN EXCEPTIONS (written by scripts/eco_frozen.py from the ECO patch)
# 0 swept gates and 0 added flops
except = [
]
# END OF FROZEN EXCEPTIONS

# ECO TARGETS
# Bounds on cells_moved, cells_added, cells_removed and nets_rerouted, estimated from the patch
# before the first attempt, go here as [[goal]] tables.
