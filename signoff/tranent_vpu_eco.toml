include = "signoff/tranent_vpu.limits.toml"
design = "designs/tranent_vpu.json"

[files]
synth = "build/tranent_vpu/synth.v"
def = "build/tranent_vpu_eco/final.def"
gds = "build/tranent_vpu_eco/final.gds"

# BASE
# The revision is made from the routed base by the ECO script. The result pins
# move south, and the pin check of the project holds them to the distance.
# Moved and added cells are counted against their limits by the project's
# own check, since the moved buffers' names follow the base build.
[frozen]
start = "build/tranent_vpu/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
except = ["res_valid", "res_data*"]
reason = "the I/O ECO moves the result pins south with their buffers and routes their nets again, and may size cells; the clock tree, the logic, every other pin, the order of the pins on each edge and the outline stay as in the base"

# ECO PORT BUDGETS
# The revision's west inputs and east outputs are budgeted 470 ps outside the
# block in functional mode, which tightens the locked 380 ps. The credit
# outputs keep 380 ps.
[[timing.port]]
name = ["op_valid", "op_data*", "din_valid", "din_data*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["res_valid", "res_data*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# MODES
[[mode]]
name = "func"
sdc = ["eco/tranent_vpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tranent_vpu_shift.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "vpu_slice"
lef = "build/vpu_slice/vpu_slice.lef"
gds = "build/vpu_slice/final.gds"
lib = { slow = "build/vpu_slice/vpu_slice_SS.lib", typical = "build/vpu_slice/vpu_slice_TT.lib", fast = "build/vpu_slice/vpu_slice_FF.lib" }

[[macro]]
name = "vpu_checker"
lef = "build/vpu_checker/vpu_checker.lef"
gds = "build/vpu_checker/final.gds"
lib = { slow = "build/vpu_checker/vpu_checker_SS.lib", typical = "build/vpu_checker/vpu_checker_TT.lib", fast = "build/vpu_checker/vpu_checker_FF.lib" }

# MACROS INSIDE THE PARTITIONS
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.acknowledge_toggle"]
reason = "request and acknowledge toggles of the APB handshake, one two-stage synchronizer each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2", "u_apb_reset_sync.stage2"]
to = ["u_regs.u_core_ready_sync.stage1", "u_regs.u_apb_ready_sync.stage1"]
reason = "each domain's synchronized reset is a level that the other domain reads through a two-stage synchronizer, to know that its side is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_index", "u_regs.hold_write", "u_regs.hold_data", "u_regs.hold_bit", "u_regs.hold_retry"]
reason = "the APB side holds the access in these registers from the request toggle until the acknowledge returns; the core side takes them only in the cycle after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot", "u_regs.response_error"]
reason = "the core side holds the read value and the error flag from its acknowledge toggle until the next request; the APB side takes them only after the synchronized acknowledge toggle changes"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains after the floorplan"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the APB registers are 32 bits wide and every byte address of a word selects that word, so the two byte-offset bits are not decoded"
