include = "signoff/segment_lsu.limits.toml"
design = "designs/segment_lsu.json"
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/segment_lsu/synth/synth.v"
def = "build/segment_lsu/final/segment_lsu.def"
gds = "build/segment_lsu/final/segment_lsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/segment_lsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/segment_lsu.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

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
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[7]",
  "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
  "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
  "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
  "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]",
  "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the registers are word-aligned 32-bit words, and only CTRL[1:0] and L2_READ_LIMIT[6:0] are writable, both in byte 0, so the two low address bits, write data above bit 6 and strobes 1 to 3 are not read"

# FAULTS
[[fault]]
patch = "tests/cases/faults/exchange_second_row.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/faults/seg2_two_contexts.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/faults/deadlock_no_reservation.patch"
fails = "bench:run/test=deadlock,mixed_order,row_reuse"

[[fault]]
patch = "tests/cases/faults/writeback_order.patch"
fails = "bench:run/test=partial"

[[fault]]
patch = "tests/cases/faults/partial_full_strobe.patch"
fails = "bench:run/test=partial"
