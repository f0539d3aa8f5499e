# Zurna-OFE targets from the block specification
kind = "block"
kit = "asap7"

# Twice the planned 50,000 standard cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

# Fabric clock, 400 MHz
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift, 250 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.075]

# Symbol memory ports, the controller abuts the north edge
[[timing.port]]
name = ["mem_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Descriptor and status
[[timing.port]]
name = ["desc_*", "stat_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan access from the tester
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clocks and asynchronous resets
[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# Sustained 4K symbols, descriptor to last carrier
[[goal]]
figure = "bench_symbol_cycles_4k"
max = 32000

# Outline frozen with the RTL: 54% starting utilization over the core less the keep-out, at 1.7:1
[[goal]]
figure = "die_area_um2"
max = 61340
