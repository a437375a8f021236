include = "signoff/stw.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# RELEASE GOALS
# Release 1.1 placed 38,398 cells of 672,337 um2 and drew 55.96 mW. Of its setup-repair buffers,
# 4,470 (32,052 um2, 1.09 mW) drive only ends with a sign-off setup slack of 0.25 ns or more and
# were added at global placement on estimated wires (run record Cells and power of release 1.1).
# Without them the release would place 33,928 cells of 640,285 um2 and draw 54.87 mW; the goals
# leave about 1,000 cells and 10,000 um2 for repair that a new layout needs again.
# From release 2.3 the layout also holds 420 spare cells (30 groups of 11 gates and flops and 3 tie
# cells, specification, Spare cells), which carry no function and are counted apart. The functional
# cells keep the goal of 35,000, which the project's cell breakdown checks, so the placed count may
# reach 35,000 + 420.
[[goal]]
figure = "placed_cells"
max = 35420

[[goal]]
figure = "cell_area_um2"
max = 650000

[[goal]]
figure = "power_mw"
max = 55.0

# FAULTS
# The mutant draws placed nothing in the offset subtraction and clamp, and the reset bypass kept
# survivors.
[[fault]]
patch = "tests/faults/clamp_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/offset_crossed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/subtract_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/offset_write_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_bypass_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_bypass_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/idle_in_line.patch"
fails = "bench"
