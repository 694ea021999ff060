include = "signoff/lane_slice.limits.toml"
design = "designs/lane_slice.json"

[files]
synth = "build/lane_slice/synth/synth.v"
def = "build/lane_slice/final/lane_slice.def"
gds = "build/lane_slice/final/lane_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"

# SPARE CELLS
# The groups spare_lane_slice_g* of flow/spares/lane_slice.tsv need no entry. Their inputs, the flops' clock,
# scan input and scan enable included, are tied to each group's own tie-low cell and their outputs
# are open, which the structure check accepts; the equivalence checks leave cells without loads out,
# and no spare flop is on a clock or a chain. The project's spare check (make spare-check) judges them.

# BUDGETS
[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75467]
output_ns = [0.0, 0.83467]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.150]
output_ns = [0.0, 3.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# FAULTS
[[fault]]
patch = "tests/cases/faults/ready_late_in_reset.patch"
fails = "bench:run/test=reset_beats,reset_only"

[[fault]]
patch = "tests/cases/faults/store_data_kept_over_reset.patch"
fails = "bench:run/test=reset_core,reset_axi"
