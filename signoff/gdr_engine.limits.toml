# gdr_engine: the gated delta-rule state engine, top level with eight slices
kind = "block"
kit = "asap7"
cells = 36000                          # twice the planned 18,000 of the top's own logic

[limits]
ir_drop_pct = 2.5                      # the top's share of the 3% rail budget

[power]
macro_mw.fakeram_256x128 = 5.0         # Q and K tile SRAMs, every one taken as active
macro_mw.fakeram7_64x256 = 5.0         # Gram SRAMs

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                      # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0                        # APB at 200 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "chunk_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "swap_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "chunk_cycle_width"           # the chunk bound, 8,000 cycles at a width of 16, scales inversely
value = "bench_chunk_cycles * bench_dot_width"
max = 128000

[[goal]]
figure = "die_area_um2"                # eight slice outlines, spine and end regions (330.156 x 770.040 um)
max = 254234
