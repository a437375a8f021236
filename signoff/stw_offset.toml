include = "signoff/stw.limits.toml"
design = "build/eco/design/design.json"
patience = 3

# Release 1.1: release 1.0 with the dark-level offset, made as a functional ECO on the routed
# release database (Release 1.1 change plan).
[vars]
layout = "build/eco/flow"
release = "build/flow"

[files]
synth = "build/eco/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# FROZEN
# The ECO starts from the routed release database. Ports, pins and their order, the outline, the
# placement of every start cell and the clock tree stay as they are. The exceptions are the gates
# of the old logic cones that the patch sweeps, which are removed, and the new OFFSET flops, which
# join leaves of the pclk tree.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "swept gates: the old fan-in cones of the changed registers drive nothing after the patch and are removed; added flops: the OFFSET register is new and its flops hang on existing pclk leaf nets"
# FROZEN EXCEPTIONS (written by scripts/eco_frozen.py from the ECO patch)
# 535 swept gates and 48 added flops
except = [
  "_25207_",
  "_25212_",
  "_25262_",
  "_25848_",
  "_25849_",
  "_25850_",
  "_25852_",
  "_25853_",
  "_25854_",
  "_25869_",
  "_25870_",
  "_25872_",
  "_25873_",
  "_25874_",
  "_25875_",
  "_25876_",
  "_25877_",
  "_25878_",
  "_25879_",
  "_25907_",
  "_25911_",
  "_25915_",
  "_25916_",
  "_25917_",
  "_25918_",
  "_25919_",
  "_25920_",
  "_25940_",
  "_25941_",
  "_25942_",
  "_25943_",
  "_25944_",
  "_25945_",
  "_25946_",
  "_25947_",
  "_25954_",
  "_25955_",
  "_25971_",
  "_25972_",
  "_25973_",
  "_25974_",
  "_25975_",
  "_25979_",
  "_25980_",
  "_25981_",
  "_25982_",
  "_25983_",
  "_25984_",
  "_25985_",
  "_25986_",
  "_25999_",
  "_26000_",
  "_26003_",
  "_26004_",
  "_26015_",
  "_26016_",
  "_26017_",
  "_26018_",
  "_26019_",
  "_26020_",
  "_26023_",
  "_26024_",
  "_26025_",
  "_26026_",
  "_26035_",
  "_26036_",
  "_26037_",
  "_26038_",
  "_26043_",
  "_26056_",
  "_26058_",
  "_26059_",
  "_26060_",
  "_26061_",
  "_26067_",
  "_26070_",
  "_26071_",
  "_26072_",
  "_26073_",
  "_26074_",
  "_26085_",
  "_26092_",
  "_26095_",
  "_26097_",
  "_26098_",
  "_26099_",
  "_26112_",
  "_26114_",
  "_26115_",
  "_26126_",
  "_26129_",
  "_26130_",
  "_26131_",
  "_26132_",
  "_26134_",
  "_26135_",
  "_26137_",
  "_26138_",
  "_26139_",
  "_26140_",
  "_26153_",
  "_26157_",
  "_26158_",
  "_26159_",
  "_26170_",
  "_26172_",
  "_26174_",
  "_26175_",
  "_26176_",
  "_26177_",
  "_26265_",
  "_26266_",
  "_26269_",
  "_26270_",
  "_26271_",
  "_26272_",
  "_26274_",
  "_26275_",
  "_26276_",
  "_26277_",
  "_26288_",
  "_26290_",
  "_26291_",
  "_26293_",
  "_26294_",
  "_26295_",
  "_26296_",
  "_26307_",
  "_26309_",
  "_26310_",
  "_26312_",
  "_26313_",
  "_26314_",
  "_26315_",
  "_26326_",
  "_26328_",
  "_26329_",
  "_26330_",
  "_26331_",
  "_26332_",
  "_26343_",
  "_26344_",
  "_26345_",
  "_26346_",
  "_26357_",
  "_26358_",
  "_26359_",
  "_26360_",
  "_26365_",
  "_26366_",
  "_26367_",
  "_26378_",
  "_26379_",
  "_26381_",
  "_26382_",
  "_26384_",
  "_26385_",
  "_26386_",
  "_26397_",
  "_26399_",
  "_26401_",
  "_26402_",
  "_26413_",
  "_26415_",
  "_26416_",
  "_26417_",
  "_26428_",
  "_26430_",
  "_26431_",
  "_26432_",
  "_26443_",
  "_26445_",
  "_26446_",
  "_26447_",
  "_26459_",
  "_26460_",
  "_26461_",
  "_26516_",
  "_26570_",
  "_26574_",
  "_26575_",
  "_26578_",
  "_26585_",
  "_26586_",
  "_26587_",
  "_26588_",
  "_26589_",
  "_26591_",
  "_26592_",
  "_26593_",
  "_26594_",
  "_26597_",
  "_26598_",
  "_26599_",
  "_26600_",
  "_26601_",
  "_26602_",
  "_26603_",
  "_26604_",
  "_26605_",
  "_26606_",
  "_27255_",
  "_27257_",
  "_27258_",
  "_27259_",
  "_27263_",
  "_27264_",
  "_27265_",
  "_27266_",
  "_27267_",
  "_27268_",
  "_27269_",
  "_27270_",
  "_27271_",
  "_27272_",
  "_27275_",
  "_27277_",
  "_27278_",
  "_27279_",
  "_27280_",
  "_27281_",
  "_27282_",
  "_27283_",
  "_27284_",
  "_27285_",
  "_27286_",
  "_27287_",
  "_27288_",
  "_27289_",
  "_27290_",
  "_27291_",
  "_27292_",
  "_27294_",
  "_27295_",
  "_27296_",
  "_27297_",
  "_27298_",
  "_27299_",
  "_27300_",
  "_27301_",
  "_27304_",
  "_27306_",
  "_27307_",
  "_27308_",
  "_27309_",
  "_27312_",
  "_27314_",
  "_27318_",
  "_27319_",
  "_27320_",
  "_27321_",
  "_27322_",
  "_27325_",
  "_27328_",
  "_27331_",
  "_27334_",
  "_27335_",
  "_27338_",
  "_27339_",
  "_27340_",
  "_27343_",
  "_27344_",
  "_27345_",
  "_27346_",
  "_27347_",
  "_27350_",
  "_27351_",
  "_27352_",
  "_27353_",
  "_27354_",
  "_27355_",
  "_27356_",
  "_27357_",
  "_27358_",
  "_27359_",
  "_27360_",
  "_27361_",
  "_27363_",
  "_27364_",
  "_27365_",
  "_27366_",
  "_27367_",
  "_27368_",
  "_27369_",
  "_27370_",
  "_27371_",
  "_27372_",
  "_27373_",
  "_27374_",
  "_27375_",
  "_27376_",
  "_27377_",
  "_27378_",
  "_27379_",
  "_27380_",
  "_27381_",
  "_27382_",
  "_27383_",
  "_27384_",
  "_27385_",
  "_27386_",
  "_27387_",
  "_27388_",
  "_27389_",
  "_27390_",
  "_27391_",
  "_27392_",
  "_27393_",
  "_27398_",
  "_27399_",
  "_27400_",
  "_27401_",
  "_27402_",
  "_27403_",
  "_27404_",
  "_27405_",
  "_27406_",
  "_27407_",
  "_27408_",
  "_27409_",
  "_27410_",
  "_27412_",
  "_27413_",
  "_27414_",
  "_27415_",
  "_27416_",
  "_27417_",
  "_27418_",
  "_27419_",
  "_27420_",
  "_27421_",
  "_27422_",
  "_27423_",
  "_27424_",
  "_27425_",
  "_27427_",
  "_27428_",
  "_27429_",
  "_27430_",
  "_27431_",
  "_27432_",
  "_27433_",
  "_27434_",
  "_27435_",
  "_27436_",
  "_27437_",
  "_27438_",
  "_27439_",
  "_27440_",
  "_27441_",
  "_27442_",
  "_27443_",
  "_27444_",
  "_27445_",
  "_27446_",
  "_27447_",
  "_27448_",
  "_27510_",
  "_27511_",
  "_27512_",
  "_27513_",
  "_27514_",
  "_27515_",
  "_27516_",
  "_27518_",
  "_27519_",
  "_27520_",
  "_27521_",
  "_27522_",
  "_27523_",
  "_27525_",
  "_27526_",
  "_27527_",
  "_27528_",
  "_27529_",
  "_27530_",
  "_27531_",
  "_27532_",
  "_27533_",
  "_27534_",
  "_27535_",
  "_27536_",
  "_27537_",
  "_27539_",
  "_27540_",
  "_27541_",
  "_27543_",
  "_27544_",
  "_27545_",
  "_27546_",
  "_27557_",
  "_27558_",
  "_27559_",
  "_27560_",
  "_27561_",
  "_27566_",
  "_27567_",
  "fanout9128",
  "hold10484",
  "hold10485",
  "hold10487",
  "hold10488",
  "hold10489",
  "hold10490",
  "hold10491",
  "hold10493",
  "hold10494",
  "hold10496",
  "hold10497",
  "hold10498",
  "hold10500",
  "hold10501",
  "hold10502",
  "hold10506",
  "hold10507",
  "hold10508",
  "hold10509",
  "hold11096",
  "hold11097",
  "hold11098",
  "hold11099",
  "hold11101",
  "hold11102",
  "hold11103",
  "hold11104",
  "hold11105",
  "hold11106",
  "hold11107",
  "hold11108",
  "hold11109",
  "hold11110",
  "hold11111",
  "hold11112",
  "hold11113",
  "hold11114",
  "hold11115",
  "hold11116",
  "hold11117",
  "hold11118",
  "hold11119",
  "hold11120",
  "hold11128",
  "hold11129",
  "hold11135",
  "hold11136",
  "hold11140",
  "hold11141",
  "hold11143",
  "hold11146",
  "hold11147",
  "hold11148",
  "hold11149",
  "hold11150",
  "hold11152",
  "hold11153",
  "hold11154",
  "hold11156",
  "hold11158",
  "hold11159",
  "hold11160",
  "hold11161",
  "hold11162",
  "hold11163",
  "hold11166",
  "hold11167",
  "hold11169",
  "hold11171",
  "hold11173",
  "hold11174",
  "hold11175",
  "hold11177",
  "hold11178",
  "hold11180",
  "hold11181",
  "hold11182",
  "hold11183",
  "hold11184",
  "hold11186",
  "hold11187",
  "hold11188",
  "hold11189",
  "hold11190",
  "hold11191",
  "hold11196",
  "hold11201",
  "hold11202",
  "hold11203",
  "hold11206",
  "hold11211",
  "hold11212",
  "hold11217",
  "hold11219",
  "hold11220",
  "hold11223",
  "max_cap10600",
  "rebuffer3063",
  "rebuffer3067",
  "rebuffer3074",
  "rebuffer3109",
  "rebuffer5075",
  "rebuffer5088",
  "rebuffer5302",
  "rebuffer5363",
  "rebuffer5364",
  "rebuffer5403",
  "rebuffer5404",
  "rebuffer5409",
  "rebuffer5411",
  "rebuffer5412",
  "rebuffer5413",
  "rebuffer5431",
  "rebuffer5435",
  "rebuffer5437",
  "rebuffer5444",
  "rebuffer5445",
  "rebuffer5446",
  "rebuffer5447",
  "rebuffer5448",
  "rebuffer5450",
  "rebuffer5453",
  "rebuffer5457",
  "rebuffer5459",
  "rebuffer5460",
  "rebuffer5463",
  "rebuffer5465",
  "rebuffer5468",
  "rebuffer5470",
  "rebuffer5472",
  "rebuffer5474",
  "rebuffer6373",
  "rebuffer6427",
  "rebuffer6448",
  "rebuffer6738",
  "rebuffer6766",
  "rebuffer6796",
  "u_regs.offset\\[0\\]$_DFFE_PP0P_",
  "u_regs.offset\\[10\\]$_DFFE_PP0P_",
  "u_regs.offset\\[11\\]$_DFFE_PP0P_",
  "u_regs.offset\\[12\\]$_DFFE_PP0P_",
  "u_regs.offset\\[13\\]$_DFFE_PP0P_",
  "u_regs.offset\\[14\\]$_DFFE_PP0P_",
  "u_regs.offset\\[15\\]$_DFFE_PP0P_",
  "u_regs.offset\\[16\\]$_DFFE_PP0P_",
  "u_regs.offset\\[17\\]$_DFFE_PP0P_",
  "u_regs.offset\\[18\\]$_DFFE_PP0P_",
  "u_regs.offset\\[19\\]$_DFFE_PP0P_",
  "u_regs.offset\\[1\\]$_DFFE_PP0P_",
  "u_regs.offset\\[20\\]$_DFFE_PP0P_",
  "u_regs.offset\\[21\\]$_DFFE_PP0P_",
  "u_regs.offset\\[22\\]$_DFFE_PP0P_",
  "u_regs.offset\\[23\\]$_DFFE_PP0P_",
  "u_regs.offset\\[24\\]$_DFFE_PP0P_",
  "u_regs.offset\\[25\\]$_DFFE_PP0P_",
  "u_regs.offset\\[26\\]$_DFFE_PP0P_",
  "u_regs.offset\\[27\\]$_DFFE_PP0P_",
  "u_regs.offset\\[28\\]$_DFFE_PP0P_",
  "u_regs.offset\\[29\\]$_DFFE_PP0P_",
  "u_regs.offset\\[2\\]$_DFFE_PP0P_",
  "u_regs.offset\\[30\\]$_DFFE_PP0P_",
  "u_regs.offset\\[31\\]$_DFFE_PP0P_",
  "u_regs.offset\\[32\\]$_DFFE_PP0P_",
  "u_regs.offset\\[33\\]$_DFFE_PP0P_",
  "u_regs.offset\\[34\\]$_DFFE_PP0P_",
  "u_regs.offset\\[35\\]$_DFFE_PP0P_",
  "u_regs.offset\\[36\\]$_DFFE_PP0P_",
  "u_regs.offset\\[37\\]$_DFFE_PP0P_",
  "u_regs.offset\\[38\\]$_DFFE_PP0P_",
  "u_regs.offset\\[39\\]$_DFFE_PP0P_",
  "u_regs.offset\\[3\\]$_DFFE_PP0P_",
  "u_regs.offset\\[40\\]$_DFFE_PP0P_",
  "u_regs.offset\\[41\\]$_DFFE_PP0P_",
  "u_regs.offset\\[42\\]$_DFFE_PP0P_",
  "u_regs.offset\\[43\\]$_DFFE_PP0P_",
  "u_regs.offset\\[44\\]$_DFFE_PP0P_",
  "u_regs.offset\\[45\\]$_DFFE_PP0P_",
  "u_regs.offset\\[46\\]$_DFFE_PP0P_",
  "u_regs.offset\\[47\\]$_DFFE_PP0P_",
  "u_regs.offset\\[4\\]$_DFFE_PP0P_",
  "u_regs.offset\\[5\\]$_DFFE_PP0P_",
  "u_regs.offset\\[6\\]$_DFFE_PP0P_",
  "u_regs.offset\\[7\\]$_DFFE_PP0P_",
  "u_regs.offset\\[8\\]$_DFFE_PP0P_",
  "u_regs.offset\\[9\\]$_DFFE_PP0P_",
]
# END OF FROZEN EXCEPTIONS

# ECO TARGETS
# Bounds estimated from the patch (Release 1.1 change plan, Targets): 1,100 patch cells, plus 400
# buffers of the repairs on global-route wires before routing and on the extracted routes, plus 100
# of the ECO stage; 1,907 touched nets plus as many again for the neighbours that the router moves;
# the 535 swept gates plus 50 buffers that repair may remove. The first bound on added cells, 1,400,
# allowed 200 buffers for a repair on placement estimates, which left setup misses on the routes
# (Runs, Release 1.1 ECO).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "cells_removed"
max = 585

[[goal]]
figure = "nets_rerouted"
max = 3800

# DECKS
# Above 10,000 cells the kit's extra rules are left out, as at a release; they ran over 40 minutes
# on one core here.
[decks]
extra_rules = false
