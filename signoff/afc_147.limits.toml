# Albiorix-AFC limits, speed grade 147 (147.456 MHz)
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 32,000 placed instances
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, functional mode: 1.2 times the standard grade
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.781
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 13.562
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_band0"
modes = ["func"]
period_ns = 6.781
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_band1"
modes = ["func"]
period_ns = 6.781
uncertainty_ns = [0.05, 0.25]

# Clocks, scan shift mode
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Converters, south edge, band clocks
[[timing.port]]
name = "band0_rx_*"
modes = ["func"]
input_ns = [0.5, 3.3]

[[timing.port]]
name = "band1_rx_*"
modes = ["func"]
input_ns = [0.5, 3.3]

[[timing.port]]
name = "band0_tx_*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "band1_tx_*"
modes = ["func"]
output_ns = [0.0, 3.3]

# Register port, north edge, register clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

# Core-clock outputs, north edge
[[timing.port]]
name = "fe_gain*"
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "fe_mute"
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "reg_phase"
modes = ["func"]
output_ns = [0.0, 4.4]

# Scan chains, shift mode
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Drivers and loads, every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Ten SRAM macros: 8 x 256x32 and 2 x 512x32 two-port
[[goal]]
figure = "macro_area_um2"
min = 1071000

# Throughput: band cycles per transmitted sample
[[goal]]
figure = "bench_sample_period_cycles"
max = 32

# Receive pin to transmit pin
[[goal]]
figure = "bench_max_rx_to_tx_cycles"
max = 7

# Restarted band: samples to first valid output
[[goal]]
figure = "bench_max_restart_samples"
max = 64

# Longest register access, register-clock cycles
[[goal]]
figure = "bench_max_register_wait_cycles"
max = 32

# Outline at 52% starting utilization of the design with the averaging
# correlator, about 2561 x 1601 um; the 2414.88 x 1512.00 um outline fixed at
# the RTL freeze gives 58.6% since the averaging was added
[[goal]]
figure = "die_area_um2"
max = 4130000
