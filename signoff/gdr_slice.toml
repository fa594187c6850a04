# gdr_slice: implementation settings of the hardened slice
include = "signoff/gdr_slice.limits.toml"
design = "designs/gdr_slice.json"

[files]
synth = "build/slice/synth/gdr_slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gdr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdr_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]           # the kit ships an empty stub

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes its reset synchronously from the broadcast and has no synchronizer for test_mode to bypass; the port keeps the boundary of the interface"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets against the top's pair stations, derived in constraints/gdr_slice.sdc.
# Functional ports keep their budgets in shift mode too.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.04, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "bcast_*"
input_ns = [-0.04, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [-0.04, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "slice_id*"
input_ns = [-0.04, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "result_*"
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "swap_*"
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
