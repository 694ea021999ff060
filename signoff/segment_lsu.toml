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
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are word-aligned 32-bit words, so the two low address bits are not read"

# SPARE CELLS
# The groups spare_segment_lsu_g* of flow/spares/segment_lsu.tsv need no entry. Their inputs, the flops' clock,
# scan input and scan enable included, are tied to each group's own tie-low cell and their outputs
# are open, which the structure check accepts; the equivalence checks leave cells without loads out,
# and no spare flop is on a clock or a chain. The project's spare check (make spare-check) judges them.

# FAULTS
[[fault]]
patch = "tests/cases/faults/counter_wraps.patch"
fails = "bench:run/test=counters,counter_writes,counter_edges"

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

[[fault]]
patch = "tests/cases/faults/fill_bound_from_first_line.patch"
fails = "bench:run/test=unaligned"

[[fault]]
patch = "tests/cases/faults/counters_on_axi_aclk.patch"
fails = "bench:run/test=counters,counter_writes,counter_edges"
