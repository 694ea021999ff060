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
# The budgets of constraints/lane_slice.func.sdc and lane_slice.shift.sdc (Partition port budgets),
# the first matching entry binding. Register-file and scan data may change 20 ps before the slice's
# mean clock arrival; the band inputs leave 270 ps from the pin to a register; the top loads the band
# outputs with up to 20 fF.
[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [-0.020, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.020, 0.730]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.76467]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.76467]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.76467]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [0.0, 0.83467]
load_ff = 20.0

[[timing.port]]
name = "wb_pop"
modes = ["func"]
output_ns = [0.0, 0.83467]
load_ff = 20.0

[[timing.port]]
name = "sq_push"
modes = ["func"]
output_ns = [0.0, 0.83467]
load_ff = 20.0

[[timing.port]]
name = "ev_rf_stall"
modes = ["func"]
output_ns = [0.0, 0.83467]
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75467]
output_ns = [0.0, 0.83467]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rf_*"
modes = ["shift"]
input_ns = [-0.020, 3.150]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.020, 3.150]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "out_data*"
modes = ["shift"]
output_ns = [0.0, 3.150]
load_ff = 20.0

[[timing.port]]
name = "wb_pop"
modes = ["shift"]
output_ns = [0.0, 3.150]
load_ff = 20.0

[[timing.port]]
name = "sq_push"
modes = ["shift"]
output_ns = [0.0, 3.150]
load_ff = 20.0

[[timing.port]]
name = "ev_rf_stall"
modes = ["shift"]
output_ns = [0.0, 3.150]
load_ff = 20.0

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
