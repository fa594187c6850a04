# gdr_engine: implementation settings of the top level
include = "signoff/gdr_engine.limits.toml"
design = "designs/gdr_engine.json"

# -----------------------------------------------------------------------------
# Top flow: files, modes and the slice's views follow the top's own flow
# -----------------------------------------------------------------------------
[files]
synth = "build/top/synth/gdr_engine.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gdr_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdr_engine_shift.sdc"]

[[macro]]
name = "gdr_slice"
lef = "build/slice/gdr_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/gdr_slice_slow.lib", typical = "build/slice/gdr_slice_typ.lib", fast = "build/slice/gdr_slice_fast.lib" }

# Port entries beyond the locked ones, as constraints/gdr_engine*.sdc give them.
# Shift mode keeps the functional budgets of the spine ends.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.222]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.222]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "chunk_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "swap_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]           # the kit ships an empty stub

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Long runs
# -----------------------------------------------------------------------------
# The 100-chunk accumulation takes about 45 s at a dot width of 8, more than
# the main bench's budget, so it runs as a bench of its own, which coverage and
# mutants count and gate-level simulation leaves out.
[[extra_bench]]
top = "gdr_engine_tb"
files = [
    "models/ICGx1_ASAP7_75t_L.sv",
    "models/fakeram7_64x256.sv",
    "models/fakeram_256x128.sv",
    "models/fakeram_256x64.sv",
    "tb/gdr_chunk_driver.sv",
    "tb/gdr_out_checker.sv",
    "tb/gdr_swap_partner.sv",
    "tb/gdr_apb_master.sv",
    "tb/gdr_port_monitor.sv",
    "tb/gdr_engine_tb.sv"
]
plusargs = ["+test=accum100"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Supply feeds
# -----------------------------------------------------------------------------
# The chip's M8 straps feed the engine where they cross its M7 straps, taken
# every 20 um along each strap. make top-power-sources writes the points from
# the routed DEF with flow/top/power_sources.py.
[power]
# power sources begin
# power sources end
