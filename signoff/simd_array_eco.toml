# simd_array release 1.1: the bank-wait count as an ECO on release 1.0.3's
# routed top, held to the same limits (doc/eco.rst)
include = ["signoff/simd_array.limits.toml", "signoff/simd_array_common.toml"]
name = "simd_array-eco"
design = "build/simd_array_eco/src/design.json"

[vars]
lane_pair_views = "build/lane_pair"

[files]
synth = "build/simd_array_eco/1_synth.v"
def = "build/simd_array_eco/6_final.def"
gds = "build/simd_array_eco/6_final.gds"

# The release's final top as make rebuilds it. Fill is not compared; the ECO
# puts the hub's fill back by name wherever no new cell stands.
[frozen]
start = "build/simd_array/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the count's 32 flops, its clock gate and that gate's clock buffer, and 38 bits of the held reply and answer, to the clock tree; and it removes the gates of the changed registers' old cones that no longer drive anything (build/simd_array_eco/5_eco_changes.txt)"
# except: written by scripts/eco_frozen.py
except = [
  # flops, clock gate and clock buffer that the ECO adds to the clock tree (72)
  "eco_clkbuf26602",
  "u_cross.answer_status_held[0]$_DFF_P_",
  "u_cross.answer_status_held[14]$_DFF_P_",
  "u_cross.answer_status_held[15]$_DFF_P_",
  "u_cross.answer_status_held[16]$_DFF_P_",
  "u_cross.answer_status_held[17]$_DFF_P_",
  "u_cross.answer_status_held[18]$_DFF_P_",
  "u_cross.answer_status_held[19]$_DFF_P_",
  "u_cross.answer_status_held[20]$_DFF_P_",
  "u_cross.answer_status_held[21]$_DFF_P_",
  "u_cross.answer_status_held[22]$_DFF_P_",
  "u_cross.answer_status_held[23]$_DFF_P_",
  "u_cross.answer_status_held[24]$_DFF_P_",
  "u_cross.answer_status_held[25]$_DFF_P_",
  "u_cross.answer_status_held[26]$_DFF_P_",
  "u_cross.answer_status_held[27]$_DFF_P_",
  "u_cross.answer_status_held[28]$_DFF_P_",
  "u_cross.answer_status_held[29]$_DFF_P_",
  "u_cross.answer_status_held[30]$_DFF_P_",
  "u_cross.answer_status_held[31]$_DFF_P_",
  "u_cross.reply_status_held[0]$_DFF_P_",
  "u_cross.reply_status_held[14]$_DFF_P_",
  "u_cross.reply_status_held[15]$_DFF_P_",
  "u_cross.reply_status_held[16]$_DFF_P_",
  "u_cross.reply_status_held[17]$_DFF_P_",
  "u_cross.reply_status_held[18]$_DFF_P_",
  "u_cross.reply_status_held[19]$_DFF_P_",
  "u_cross.reply_status_held[20]$_DFF_P_",
  "u_cross.reply_status_held[21]$_DFF_P_",
  "u_cross.reply_status_held[22]$_DFF_P_",
  "u_cross.reply_status_held[23]$_DFF_P_",
  "u_cross.reply_status_held[24]$_DFF_P_",
  "u_cross.reply_status_held[25]$_DFF_P_",
  "u_cross.reply_status_held[26]$_DFF_P_",
  "u_cross.reply_status_held[27]$_DFF_P_",
  "u_cross.reply_status_held[28]$_DFF_P_",
  "u_cross.reply_status_held[29]$_DFF_P_",
  "u_cross.reply_status_held[30]$_DFF_P_",
  "u_cross.reply_status_held[31]$_DFF_P_",
  "u_ctrl.u_gate_count.u_icg",
  "u_ctrl.wait_count[0]$_SDFF_PP0_",
  "u_ctrl.wait_count[10]$_SDFF_PP0_",
  "u_ctrl.wait_count[11]$_SDFF_PP0_",
  "u_ctrl.wait_count[12]$_SDFF_PP0_",
  "u_ctrl.wait_count[13]$_SDFF_PP0_",
  "u_ctrl.wait_count[14]$_SDFF_PP0_",
  "u_ctrl.wait_count[15]$_SDFF_PP0_",
  "u_ctrl.wait_count[16]$_SDFF_PP0_",
  "u_ctrl.wait_count[17]$_SDFF_PP0_",
  "u_ctrl.wait_count[18]$_SDFF_PP0_",
  "u_ctrl.wait_count[19]$_SDFF_PP0_",
  "u_ctrl.wait_count[1]$_SDFF_PP0_",
  "u_ctrl.wait_count[20]$_SDFF_PP0_",
  "u_ctrl.wait_count[21]$_SDFF_PP0_",
  "u_ctrl.wait_count[22]$_SDFF_PP0_",
  "u_ctrl.wait_count[23]$_SDFF_PP0_",
  "u_ctrl.wait_count[24]$_SDFF_PP0_",
  "u_ctrl.wait_count[25]$_SDFF_PP0_",
  "u_ctrl.wait_count[26]$_SDFF_PP0_",
  "u_ctrl.wait_count[27]$_SDFF_PP0_",
  "u_ctrl.wait_count[28]$_SDFF_PP0_",
  "u_ctrl.wait_count[29]$_SDFF_PP0_",
  "u_ctrl.wait_count[2]$_SDFF_PP0_",
  "u_ctrl.wait_count[30]$_SDFF_PP0_",
  "u_ctrl.wait_count[31]$_SDFF_PP0_",
  "u_ctrl.wait_count[3]$_SDFF_PP0_",
  "u_ctrl.wait_count[4]$_SDFF_PP0_",
  "u_ctrl.wait_count[5]$_SDFF_PP0_",
  "u_ctrl.wait_count[6]$_SDFF_PP0_",
  "u_ctrl.wait_count[7]$_SDFF_PP0_",
  "u_ctrl.wait_count[8]$_SDFF_PP0_",
  "u_ctrl.wait_count[9]$_SDFF_PP0_",
  # gates left without a load once the changed registers took their new cones (170)
  "_25387_",
  "_25389_",
  "_25390_",
  "_25393_",
  "_25394_",
  "_25395_",
  "_25396_",
  "_25398_",
  "_25399_",
  "_25404_",
  "_25407_",
  "_25408_",
  "_25409_",
  "_25410_",
  "_25413_",
  "_25414_",
  "_25415_",
  "_25416_",
  "_25417_",
  "_25418_",
  "_25419_",
  "_25420_",
  "_25421_",
  "_25422_",
  "_25423_",
  "_25424_",
  "_25425_",
  "_25426_",
  "_25427_",
  "_25429_",
  "_25431_",
  "_25432_",
  "_25433_",
  "_25434_",
  "_25435_",
  "_25436_",
  "_25437_",
  "_25438_",
  "_25439_",
  "_25440_",
  "_25441_",
  "_25442_",
  "_25443_",
  "_25444_",
  "_25445_",
  "_25446_",
  "_25447_",
  "_25448_",
  "_25449_",
  "_25450_",
  "_25451_",
  "_25452_",
  "_25453_",
  "_25454_",
  "_25455_",
  "_25456_",
  "_25457_",
  "_25458_",
  "_25459_",
  "_25460_",
  "_25461_",
  "_25462_",
  "_25463_",
  "_25464_",
  "_25465_",
  "_25466_",
  "_25467_",
  "_25468_",
  "_25469_",
  "_25470_",
  "_25471_",
  "_25473_",
  "_25474_",
  "_25475_",
  "_25476_",
  "_25477_",
  "_25478_",
  "_25479_",
  "_25480_",
  "_25481_",
  "_25482_",
  "_25484_",
  "_25485_",
  "_25486_",
  "_25487_",
  "_25488_",
  "_25490_",
  "_25491_",
  "_25493_",
  "_25494_",
  "_25496_",
  "_25497_",
  "_25499_",
  "_25500_",
  "_25502_",
  "_25503_",
  "_25505_",
  "_25506_",
  "_25508_",
  "_25509_",
  "_25511_",
  "_25512_",
  "_25514_",
  "_25515_",
  "_25517_",
  "_25518_",
  "_25520_",
  "_25521_",
  "_25522_",
  "_25523_",
  "_25524_",
  "_25525_",
  "_25526_",
  "_25527_",
  "_25528_",
  "_25529_",
  "_25530_",
  "_25531_",
  "_25550_",
  "_25551_",
  "_25552_",
  "_27387_",
  "_27388_",
  "_27389_",
  "_27390_",
  "_27391_",
  "_27392_",
  "_27395_",
  "_27396_",
  "_27398_",
  "_27399_",
  "_27400_",
  "_27401_",
  "_27402_",
  "_27576_",
  "_27577_",
  "_27578_",
  "_27579_",
  "_27580_",
  "_28250_",
  "_28252_",
  "hold10068",
  "hold10070",
  "hold10096",
  "hold10115",
  "hold10117",
  "hold10569",
  "hold9815",
  "hold9846",
  "hold9850",
  "hold9852",
  "rebuffer5393",
  "rebuffer5428",
  "rebuffer5453",
  "rebuffer5454",
  "rebuffer5455",
  "rebuffer5456",
  "rebuffer5469",
  "rebuffer5470",
  "rebuffer5471",
  "rebuffer5472",
  "rebuffer5485",
  "rebuffer5497",
  "rebuffer6413",
  "rebuffer6414",
  "rebuffer6415",
  "rebuffer6416",
  "remap8820",
  "remap8821",
  "remap8822",
]
# except: end

# Goals of the ECO: no start cell moves, and the cells added stay within
# twice the ECO's own estimate of 441 cells from the patched synthesis
# (build/simd_array_eco/cones.log). The die area goal is the limits file's.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 882

# modes, on the 900 MHz constraints
[[mode]]
name = "func"
sdc = ["constraints/simd_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/simd_array_shift.sdc"]
