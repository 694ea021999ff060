include = "signoff/memory_port.limits.toml"
design = "designs/memory_port.json"

[files]
synth = "build/memory_port/synth/synth.v"
def = "build/memory_port/final/memory_port.def"
gds = "build/memory_port/final/memory_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/memory_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/memory_port.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"

# SPARE CELLS
# The groups spare_memory_port_g* of flow/spares/memory_port.tsv need no entry. Their inputs, the flops' clock,
# scan input and scan enable included, are tied to each group's own tie-low cell and their outputs
# are open, which the structure check accepts; the equivalence checks leave cells without loads out,
# and no spare flop is on a clock or a chain. The project's spare check (make spare-check) judges them.

# BUDGETS
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.590]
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
name = "rst_n"
modes = ["func"]
input_ns = [0.020, 0.75467]
output_ns = [0.0, 0.83467]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.020, 0.75467]
output_ns = [0.0, 0.83467]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fill_pop"
modes = ["func"]
input_ns = [0.020, 0.75467]
output_ns = [0.0, 0.83467]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.020, 0.75467]
output_ns = [0.0, 0.83467]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_read_limit*"
modes = ["func"]
input_ns = [0.020, 0.75467]
output_ns = [0.0, 0.83467]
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
name = "rst_n"
modes = ["shift"]
input_ns = [0.020, 3.150]
output_ns = [0.0, 3.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.020, 3.150]
output_ns = [0.0, 3.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fill_pop"
modes = ["shift"]
input_ns = [0.020, 3.150]
output_ns = [0.0, 3.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.020, 3.150]
output_ns = [0.0, 3.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_read_limit*"
modes = ["shift"]
input_ns = [0.020, 3.150]
output_ns = [0.0, 3.150]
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
patch = "tests/cases/faults/l2_credit_before_reset_end.patch"
fails = "bench:run/test=reset_core,reset_axi"

[[fault]]
patch = "tests/cases/faults/load_passes_store.patch"
fails = "bench:run/test=ordering"
