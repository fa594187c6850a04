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
model = ["models/gdr_sram_access.sv", "models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/gdr_sram_access.sv", "models/fakeram7_64x256.sv"]           # the kit ships an empty stub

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

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The replay of slice 0's beats in the whole of the engine's workload. The
# window starts at the first chunk's first A row (testbench cycle 4,746 at
# 1.111 ns) and ends when the twelfth chunk's last C step has landed (cycle
# 164,722), so the swap-in and the preparation before the first chunk and the
# last head's swap-out are left out.
[power]
workload = "case=slice_workload,timing=replay"
from_ns  = 5272
to_ns    = 183007

# Revision B's share of the engine's 550 mW, on the kit's typical-only SRAM
# views, so an estimate
[[goal]]
figure = "power_mw"
max = 60

# Revision C's outline, within the locked ceiling of 21,232 um2
[[goal]]
figure = "die_area_um2"
max = 19500

# -----------------------------------------------------------------------------
# Engine bench
# -----------------------------------------------------------------------------
# The slice also runs inside the engine under the schedule of the top's
# sequencer, with all eight copies in lockstep. Coverage and mutants count
# these runs beside the slice's own bench.
[[extra_bench]]
top = "gdr_engine_tb"
files = [
    "rtl/gdr_apb_bridge.sv",
    "rtl/gdr_chunk_monitor.sv",
    "rtl/gdr_apb_registers.sv",
    "rtl/gdr_reset_sync.sv",
    "rtl/gdr_sync.sv",
    "rtl/gdr_apb.sv",
    "rtl/gdr_egress.sv",
    "rtl/gdr_ingress.sv",
    "rtl/gdr_exp_table.sv",
    "rtl/gdr_exp.sv",
    "rtl/gdr_decay.sv",
    "rtl/gdr_gram_solve.sv",
    "rtl/gdr_prep.sv",
    "rtl/gdr_row_scaler.sv",
    "rtl/gdr_sequencer_sets.sv",
    "rtl/gdr_sequencer.sv",
    "rtl/gdr_spine_station.sv",
    "rtl/gdr_sram_256x128.sv",
    "rtl/gdr_swap_engine.sv",
    "rtl/gdr_engine.sv",
    "models/gdr_sram_access.sv",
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
plusargs = [
    "+test=workload",
    "+test=backpressure +seed=3",
    "+test=onechunk",
    "+test=heads",
    "+test=core_reset",
    "+test=apb_reset",
    "+test=apb_traffic",
    "+test=carry",
    "+test=clamp"
]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Long runs
# -----------------------------------------------------------------------------
# The 100-chunk accumulation takes about 45 s at a dot width of 8, more than
# the main bench's budget, so it runs as a bench of its own, which coverage and
# mutants count and gate-level simulation leaves out.
[[extra_bench]]
top = "gdr_engine_tb"
files = [
    "rtl/gdr_apb_bridge.sv",
    "rtl/gdr_chunk_monitor.sv",
    "rtl/gdr_apb_registers.sv",
    "rtl/gdr_reset_sync.sv",
    "rtl/gdr_sync.sv",
    "rtl/gdr_apb.sv",
    "rtl/gdr_egress.sv",
    "rtl/gdr_ingress.sv",
    "rtl/gdr_exp_table.sv",
    "rtl/gdr_exp.sv",
    "rtl/gdr_decay.sv",
    "rtl/gdr_gram_solve.sv",
    "rtl/gdr_prep.sv",
    "rtl/gdr_row_scaler.sv",
    "rtl/gdr_sequencer_sets.sv",
    "rtl/gdr_sequencer.sv",
    "rtl/gdr_spine_station.sv",
    "rtl/gdr_sram_256x128.sv",
    "rtl/gdr_swap_engine.sv",
    "rtl/gdr_engine.sv",
    "models/gdr_sram_access.sv",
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
# Faults
# -----------------------------------------------------------------------------
# serializer valid held high after a word's fourth piece
[[fault]]
patch = "tests/faults/slice_valid_held.patch"
fails = "bench:run/case=slice_follow,timing=tight"

# 25,000 idle cycles between beats, past the watchdog
[[fault]]
patch = "tests/faults/slice_beat_stall.patch"
fails = "bench:run/case=slice_clamp,timing=gap,gap=25000"

# partial tile word never held, so every MQ_ROW reads again
[[fault]]
patch = "tests/faults/slice_partial_tag.patch"
fails = "bench:run/case=slice_follow,timing=tight"

# swap-out pieces 1 to 3 taken from state SRAM read data held past its cycle
[[fault]]
name = "sram_read_late"
patch = "tests/faults/sram_read_late.patch"
command = "make bench-run BENCH_DESIGN=gdr_slice BENCH_ARGS='+case=slice_follow +timing=tight'"
says = "swap piece 1 is xxxxxxxxxxxxxxxx"
