# Hogfish-TDEC block targets, from the specification

kind = "block"
kit = "asap7"
cells = 90000                  # ceiling: twice the planned 45,000 placed cells

[limits]
ir_drop_pct = 2                # static drop per rail

[routing]
top_layer = "M7"               # signals and clock on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 2.5
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# CLOCK, functional at 900 MHz and scan shift at 100 MHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# COLUMN BUSES, abutted copies west and east

[[timing.port]]
name = "ib_w*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ob_w*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ib_e*"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ob_e*"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SOUTH EDGE, reset and straps

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SCAN SHIFT, tester strobes at 20% of the shift period

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# THROUGHPUT, steady-state cycles per frame at 12 iterations, from the workload's FIGURE frame_cycles

[[goal]]
figure = "bench_frame_cycles"
max = 33600

# OUTLINE, from RTL freeze: 53% starting utilization of the frozen netlist with scan flops, die 240.0 x 149.6 um

[[goal]]
figure = "die_area_um2"
max = 35904
