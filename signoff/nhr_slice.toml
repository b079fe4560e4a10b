include = "signoff/nhr_slice.limits.toml"
design = "designs/nhr_slice.json"

[vars]
layout = "build/nhr_slice"

[files]
synth = "$layout/synth/nhr_slice.v"
def = "$layout/final/nhr_slice.def"
gds = "$layout/final/nhr_slice.gds"

# slice port budgets: about 60% of the period outside, the transport and result port registers sit
# beside the slice, and every input comes from a register of the top, a transport register or a scan
# stage (at least 20 ps after the edge in either mode)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.020, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/nhr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nhr_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
# the full-load frames only; the run first loads the tables, which takes most of its time
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
