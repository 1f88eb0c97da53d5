# Nyala-PMI limits, from the requirements: a flat ASAP7 block at 1.0 GHz, SS 0.63 V 100 C, hold also at FF.
kind = "block"
kit = "asap7"
cells = 104000                      # planned size: the frozen RTL synthesizes to 103,937 cells (requirements estimate: about 50,000)

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7; M8 and M9 carry the grid

[power]
macro_mw.fakeram_256x128 = 4.0      # each 256x128 SRAM, for IR analysis
macro_mw.fakeram7_256x32 = 1.0      # the 256x32 SRAM

# clocks: the functional mode first, then scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports: channel estimates from the abutting estimator
[[timing.port]]
name = "ce_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# report stream to the UCI encoder across the modem
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, at the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# any other port in the functional mode (scan outputs, clocks, resets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: five-subband reports with L = 4 at four lanes
[[goal]]
figure = "bench_report_cycles"
max = 48000

# outline fixed at RTL freeze: 52% over the L gives a 318.60 x 159.84 um die (bounding box 50,925 um2)
[[goal]]
figure = "die_area_um2"
min = 50924
max = 50926
