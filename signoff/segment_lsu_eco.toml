include = "signoff/segment_lsu.limits.toml"
design = "designs/segment_lsu_eco.json"
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/segment_lsu_eco/synth/synth.v"
def = "build/segment_lsu_eco/final/segment_lsu.def"
gds = "build/segment_lsu_eco/final/segment_lsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/segment_lsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/segment_lsu.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "lane_slice"
lef = "build/lane_slice/views/lane_slice.lef"
gds = "build/lane_slice/final/lane_slice.gds"
lib = { slow = "build/lane_slice/views/lane_slice_slow.lib", typical = "build/lane_slice/views/lane_slice_typical.lib", fast = "build/lane_slice/views/lane_slice_fast.lib" }

[[macro]]
name = "memory_port"
lef = "build/memory_port/views/memory_port.lef"
gds = "build/memory_port/final/memory_port.gds"
lib = { slow = "build/memory_port/views/memory_port_slow.lib", typical = "build/memory_port/views/memory_port_typical.lib", fast = "build/memory_port/views/memory_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are word-aligned 32-bit words, so the two low address bits are not read"

# ECO
# The start is release 1.0's routed top. The ECO keeps its pins, their order, the outline, the
# place of every cell and the clock tree, but for the cells listed. flow/eco_frozen.py writes the
# list from the start's and the final DEF.
[frozen]
start = "build/segment_lsu/final/segment_lsu.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the functional ECO of release 1.1 adds the flops of the widened write data and strobes and the counter write select, each on a leaf of the axi_aclk tree at u_config, and removes the gates of the old counter and write-data cones that the patched netlist leaves dead; it moves and resizes no cell of the start"
except = [
  # flops added by the patch, each on a leaf of the axi_aclk tree at u_config: 34
  "u_config.stall_write_q[0]$_DFF_P_",
  "u_config.stall_write_q[1]$_DFF_P_",
  "u_config.stall_write_q[2]$_DFF_P_",
  "u_config.stall_write_q[3]$_DFF_P_",
  "u_config.stall_write_q[4]$_DFF_P_",
  "u_config.stall_write_q[5]$_DFF_P_",
  "u_config.w_data_q[10]$_DFFE_PP_",
  "u_config.w_data_q[11]$_DFFE_PP_",
  "u_config.w_data_q[12]$_DFFE_PP_",
  "u_config.w_data_q[13]$_DFFE_PP_",
  "u_config.w_data_q[14]$_DFFE_PP_",
  "u_config.w_data_q[15]$_DFFE_PP_",
  "u_config.w_data_q[16]$_DFFE_PP_",
  "u_config.w_data_q[17]$_DFFE_PP_",
  "u_config.w_data_q[18]$_DFFE_PP_",
  "u_config.w_data_q[19]$_DFFE_PP_",
  "u_config.w_data_q[20]$_DFFE_PP_",
  "u_config.w_data_q[21]$_DFFE_PP_",
  "u_config.w_data_q[22]$_DFFE_PP_",
  "u_config.w_data_q[23]$_DFFE_PP_",
  "u_config.w_data_q[24]$_DFFE_PP_",
  "u_config.w_data_q[25]$_DFFE_PP_",
  "u_config.w_data_q[26]$_DFFE_PP_",
  "u_config.w_data_q[27]$_DFFE_PP_",
  "u_config.w_data_q[28]$_DFFE_PP_",
  "u_config.w_data_q[29]$_DFFE_PP_",
  "u_config.w_data_q[30]$_DFFE_PP_",
  "u_config.w_data_q[31]$_DFFE_PP_",
  "u_config.w_data_q[7]$_DFFE_PP_",
  "u_config.w_data_q[8]$_DFFE_PP_",
  "u_config.w_data_q[9]$_DFFE_PP_",
  "u_config.w_strb_q[1]$_DFFE_PP_",
  "u_config.w_strb_q[2]$_DFFE_PP_",
  "u_config.w_strb_q[3]$_DFFE_PP_",
  # gates of the old cones that the patched netlist leaves dead: 210
  "_21199_",
  "_21201_",
  "_21202_",
  "_21203_",
  "_22079_",
  "_22080_",
  "_22082_",
  "_22094_",
  "_22095_",
  "_22100_",
  "_22102_",
  "_22103_",
  "_22113_",
  "_22114_",
  "_22117_",
  "_22118_",
  "_22124_",
  "_22126_",
  "_22127_",
  "_22129_",
  "_22131_",
  "_22134_",
  "_22138_",
  "_22139_",
  "_22142_",
  "_22143_",
  "_22150_",
  "_22152_",
  "_22153_",
  "_22159_",
  "_22163_",
  "_22175_",
  "_22180_",
  "_22182_",
  "_22183_",
  "_22184_",
  "_22186_",
  "_22187_",
  "_22192_",
  "_22195_",
  "_22196_",
  "_22200_",
  "_22201_",
  "_22204_",
  "_22207_",
  "_22215_",
  "_22216_",
  "_22218_",
  "_22230_",
  "_22234_",
  "_22235_",
  "_22238_",
  "_22244_",
  "_22252_",
  "_22253_",
  "_22255_",
  "_22256_",
  "_22258_",
  "_22259_",
  "_22261_",
  "_22262_",
  "_22266_",
  "_22319_",
  "_22320_",
  "_22328_",
  "_22330_",
  "_22331_",
  "_22349_",
  "_22372_",
  "_22373_",
  "_22378_",
  "_22380_",
  "_22382_",
  "_22384_",
  "_22386_",
  "_22389_",
  "_22397_",
  "_22398_",
  "_22400_",
  "_22409_",
  "_22410_",
  "_22415_",
  "_22416_",
  "_22417_",
  "_22427_",
  "_22431_",
  "_22432_",
  "_22435_",
  "_22436_",
  "_22438_",
  "_22439_",
  "_22441_",
  "_22442_",
  "_22445_",
  "_22448_",
  "_22449_",
  "_22456_",
  "_22458_",
  "_22459_",
  "_22480_",
  "_22481_",
  "_22482_",
  "_22503_",
  "_22508_",
  "_22509_",
  "_22512_",
  "_22516_",
  "_22521_",
  "_22523_",
  "_22524_",
  "_22527_",
  "_22533_",
  "_22534_",
  "_22540_",
  "_22541_",
  "_22551_",
  "_22556_",
  "_22563_",
  "_22564_",
  "_22566_",
  "_22570_",
  "_22572_",
  "_22574_",
  "_22580_",
  "_22582_",
  "_22583_",
  "_22592_",
  "_22594_",
  "_22598_",
  "_22605_",
  "_22606_",
  "_22610_",
  "_22613_",
  "_22616_",
  "_22617_",
  "_22624_",
  "_22625_",
  "_22644_",
  "_22645_",
  "_22646_",
  "_22648_",
  "_22665_",
  "_22666_",
  "_22676_",
  "_22685_",
  "_22686_",
  "_22688_",
  "_22689_",
  "_22691_",
  "_22692_",
  "_22696_",
  "_22699_",
  "_22700_",
  "_22703_",
  "_22707_",
  "_22709_",
  "_22725_",
  "_22731_",
  "_22732_",
  "_22743_",
  "_22744_",
  "_22752_",
  "_22757_",
  "_22759_",
  "_22763_",
  "_22772_",
  "_22774_",
  "_22780_",
  "_22789_",
  "_22790_",
  "_22794_",
  "_22800_",
  "_22806_",
  "_22813_",
  "_22815_",
  "_22817_",
  "_22818_",
  "_22819_",
  "_22823_",
  "_22825_",
  "_22826_",
  "_22849_",
  "_22861_",
  "_22866_",
  "_22869_",
  "_22874_",
  "_22881_",
  "_27736_",
  "_27737_",
  "_27738_",
  "_27739_",
  "_27740_",
  "_27742_",
  "_27745_",
  "_27746_",
  "_27751_",
  "_27752_",
  "_27753_",
  "_27754_",
  "_27755_",
  "_27758_",
  "_27759_",
  "_27760_",
  "_27761_",
  "hold6274",
  "hold8495",
  "hold8610",
  "hold8801",
  "output3841",
  "rebuffer5017",
]

# The ECO's own targets, at most the figures of its plan (run record *Release 1.1*, section *Plan*).
[[goal]]
figure = "cells_added"
max = 1773

[[goal]]
figure = "nets_rerouted"
max = 3394

# FAULTS
# The wrapping counter put back into the patched copy, and release 1.0's faults of the top, planted
# in rtl/ and carried into the copy by make eco-sources.
[[fault]]
patch = "tests/cases/faults/counter_wraps.patch"
fails = "bench:run/test=counters,counter_writes"

[[fault]]
patch = "tests/cases/faults/exchange_second_row.patch"
build = "make eco-sources"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/faults/seg2_two_contexts.patch"
build = "make eco-sources"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/faults/deadlock_no_reservation.patch"
build = "make eco-sources"
fails = "bench:run/test=deadlock,mixed_order,row_reuse"

[[fault]]
patch = "tests/cases/faults/writeback_order.patch"
build = "make eco-sources"
fails = "bench:run/test=partial"

[[fault]]
patch = "tests/cases/faults/partial_full_strobe.patch"
build = "make eco-sources"
fails = "bench:run/test=partial"
