# gdr_slice: one value-column slice of the gated delta-rule engine, hardened
kind = "block"
kit = "asap7"
cells = 48000                          # twice the planned 24,000 at DOT_WIDTH 16

[limits]
ir_drop_pct = 0.5                      # the slice's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                      # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[power]
macro_mw.fakeram_256x64 = 3.0          # state SRAM, every one taken as active
macro_mw.fakeram7_64x256 = 5.0         # value and partial tile SRAMs

[[goal]]
figure = "die_area_um2"                # outline at 53% starting utilization, aspect 1:1.2 (133.056 x 159.570 um)
max = 21232
