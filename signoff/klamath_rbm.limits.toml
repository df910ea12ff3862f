# Klamath-RBM sign-off limits, from the requirements (ASAP7, SS 0.63 V 100 C)
kind = "block"
kit = "asap7"

# The first synthesis put the design at about 82,000 placed cells at the
# smallest accepted tracker depth (the requirements' 48,000 is an estimate);
# this is a ceiling at twice that
cells = 164000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Static drop is judged at SS, with 2.0 mW for each accessed SRAM macro
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_32x46 = 2.0

[timing]
# Longest bound on a clock-domain crossing or asynchronous input: one core period
max_delay_ns = 1.176

# Core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# AHB-Lite fabric clock, 400 MHz, asynchronous to the core clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# Scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Producer (AXI4 write slave) and consumer (AXI4 read slave)
[[timing.port]]
name = ["prod_*", "cons_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Memory port (AXI4 master)
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite register interface
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
optional = true

# Scan ports in functional mode, where they carry no traffic
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
optional = true

# Drive and load of every other port in functional mode (clocks and resets)
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload: beats per 1,000 cycles in and out, no spill
[[goal]]
figure = "bench_ingress_permille"
min = 980

[[goal]]
figure = "bench_egress_permille"
min = 980

# Refetch at a memory round trip of twice the tracker depth
[[goal]]
figure = "bench_refetch_permille"
min = 950

# Spill writes at a memory write round trip (AW handshake to B) of twice the
# tracker depth: the tracker holds full memory rate in both directions
[[goal]]
figure = "bench_spill_permille"
min = 950

# Uncontended consumer hit, AR handshake to first R beat
[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Outline at RTL freeze: die 283.392 x 178.200 um, from 52% starting
# utilization at 1.6 to 1
[[goal]]
figure = "die_area_um2"
max = 50501
