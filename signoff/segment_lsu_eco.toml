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

# SPARE CELLS
# The used spares are listed under [frozen]. The others keep their inputs on their group's tie net and
# their outputs open, as in release 2.0, which the structure check accepts. The project's spare check
# (make eco-spare-check) holds them to eco/serial_issue.plan.tsv.

# ECO
# The start is release 2.0's routed top. The ECO reconnects ten of its spares in metal and vias alone,
# so the base layers, pins, pin order, outline and clock tree are kept. The serial bit's flop is the one
# change that a kept kind shows: it is a new sink of the axi_aclk tree. The other nine used spares keep
# their cell and place, so none of the kept kinds counts them, and the check fails an exception that
# matches no change. They are, with what each does:
#   g02, beside uop_issue_ready: inv_x2 (busy, the complement of the next STATUS idle bit), oai22 (hold,
#     the serial bit with busy or a micro-op taken), inv_x4 (hold, inverted), or2 (reset or hold, into
#     the clear pins of the ready logic)
#   g03, below u_config: inv_x4 (the serial bit from the flop's inverted output), aoi22 (write select
#     between the written bit and the kept one), and2 (reset of the serial bit by axi_aresetn)
#   g04, above u_config: and2 (read address CTRL with the serial bit), or2 (joined with release 2.0's
#     read data bit 2)
# The nets that change are those of eco/serial_issue.plan.tsv: 15 of release 2.0 and 10 new.
[frozen]
start = "build/segment_lsu/final/segment_lsu.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the metal-only ECO of release 2.1 builds CTRL bit 2 and the serial hold of uop_issue_ready from ten spares of the top's groups g02 to g04, with no cell added, removed, moved or resized"
except = [
  "spare_segment_lsu_g03_dff_0",    # the serial bit's flop, a new sink on clknet_leaf_4_axi_aclk and a link of scan_in[11]
]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The plan's bound: the nets that its connections touch, and no other.
[[goal]]
figure = "nets_rerouted"
max = 25

# FAULTS
# The faults of the serial mode act on the patched copy. Release 2.0's faults of the top are planted in
# rtl/ and carried into the copy by make eco-sources.
[[fault]]
patch = "tests/cases/faults/serial_bit_ignored.patch"
fails = "bench:run/test=serial_basic,serial_toggle,serial_resets,serial_register,serial_workload"

[[fault]]
patch = "tests/cases/faults/serial_ready_early.patch"
fails = "bench:run/test=serial_basic,serial_toggle,serial_resets,serial_register,serial_workload"

[[fault]]
patch = "tests/cases/faults/serial_axi_reset_kept.patch"
fails = "bench:run/test=serial_basic,serial_toggle,serial_resets,serial_register,serial_workload"

[[fault]]
patch = "tests/cases/faults/serial_core_reset_clears.patch"
fails = "bench:run/test=serial_basic,serial_toggle,serial_resets,serial_register,serial_workload"

[[fault]]
patch = "tests/cases/faults/counter_wraps.patch"
build = "make eco-sources"
fails = "bench:run/test=counters,counter_writes,counter_edges"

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

[[fault]]
patch = "tests/cases/faults/fill_bound_from_first_line.patch"
build = "make eco-sources"
fails = "bench:run/test=unaligned"

[[fault]]
patch = "tests/cases/faults/counters_on_axi_aclk.patch"
build = "make eco-sources"
fails = "bench:run/test=counters,counter_writes,counter_edges"
