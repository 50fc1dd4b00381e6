include = "signoff/vpu_checker.limits.toml"
design = "designs/vpu_checker.json"

[files]
synth = "build/vpu_checker/synth.v"
def = "build/vpu_checker/final.def"
gds = "build/vpu_checker/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vpu_checker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_checker_shift.sdc"]

# PORT BUDGETS
# 60% of the period is outside every port (specification, Port budgets of the partitions), except
# the shadow records, which go straight into the compare and have the slice's 40% and one
# channel outside (50%). The catch-all holds their figure and the named entry tightens the rest.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*", "m0_wr_*", "m1_wr_*", "sq_*"]
modes = ["func"]
input_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# MACROS ELSEWHERE IN THE BENCH
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains after the floorplan"
