# ----------------------------------------------------------------------------
# Release 1.0 as the start
# ----------------------------------------------------------------------------
# The change order places its new cells around the held release 1.0 layout:
# pins, outline, every start cell's place and the clock tree stay. The
# exceptions are the cells of the old read multiplexer that the new one
# replaces, and the monitor's registers, which join existing clock leaves.
[frozen]
start  = "build/slioch_cpr/final.def"
keep   = ["pins", "outline", "placement", "clock_tree"]
except = [
  "u_regfile.u_monitor.*",
  "load_slew13898", "load_slew14245", "rebuffer610", "rebuffer5350", "rebuffer5351", "rebuffer5528",
  "_12175_", "_12176_", "_12177_", "_12178_", "_12181_", "_12184_",
  "_12185_", "_12187_", "_12188_", "_12217_", "_12218_", "_12220_",
  "_12221_", "_12222_", "_12223_", "_12224_", "_12225_", "_12226_",
  "_12227_", "_12228_", "_12229_", "_12230_", "_12231_", "_12232_",
  "_12233_", "_12234_", "_12235_", "_12236_", "_12237_", "_12238_",
  "_12240_", "_12241_", "_12243_", "_12244_", "_12245_", "_12246_",
  "_12247_", "_12248_", "_12249_", "_12250_", "_12251_", "_12257_",
  "_12258_", "_12259_", "_12260_", "_12261_", "_12262_", "_12263_",
  "_12293_", "_12294_", "_12295_", "_12296_", "_12297_", "_12299_",
  "_12302_", "_12303_", "_12304_", "_12306_", "_12307_", "_12309_",
  "_12312_", "_12313_", "_12315_", "_12317_", "_12318_", "_12320_",
  "_12322_", "_12324_", "_12327_", "_12328_", "_12331_", "_12332_",
  "_12335_", "_12336_", "_12339_", "_12340_", "_12343_", "_12344_",
  "_12347_", "_12348_", "_12351_", "_12352_", "_12355_", "_12356_",
  "_12359_", "_12360_", "_12363_", "_12364_", "_12367_", "_12368_",
  "_12371_", "_12372_", "_12375_", "_12376_", "_12379_", "_12380_",
  "_12383_", "_12384_", "_12385_", "_12386_"
]
reason = "the read multiplexer of u_regfile.hold_q is rebuilt from the new netlist, so its old gates and buffers are removed, and the 59 monitor registers are new sinks of the clk tree"

# ----------------------------------------------------------------------------
# Goals of the change order
# ----------------------------------------------------------------------------
# From the patch estimate of flow/eco/eco_patch.py (build/eco/slioch_cpr/
# patch_summary.txt): 435 cells added, 106 removed and 926 nets to route,
# with a fifth more for repair buffers. No start cell may move, and none is
# resized by the plan.
[[goal]]
figure = "cells_added"
max    = 520

[[goal]]
figure = "cells_removed"
max    = 128

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1110
