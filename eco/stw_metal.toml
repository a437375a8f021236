include = "signoff/stw150.limits.toml"
design = "$metal/design/design150.json"
patience = 3

# A metal-only change on the routed release database at the 150 MHz grade. make passes the stage's
# folder and the release build folder as metal and release.
[vars]
metal = "build/metal"
release = "build/flow"

[files]
synth = "$metal/synth/synth.v"
def = "$metal/final.def"
gds = "$metal/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "150" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { SPEED_GRADE = "150" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "150" }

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
# Every cell and fill cell keeps its master and place, and the pins, ports and outline stay as they
# are. The layers listed are held as well: the contacts under Metal1, and the supply grid's layers
# from TopVia1 up. Wires and vias of Metal1 to Metal5, the router's layers, may change.
[frozen]
start = "$release/final.def"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change joins spare cells by wires on the router's layers, Metal1 to Metal5"
