# Bushtit-SBR sign-off limits, from the block specification (Targets, Floorplan, Function)
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the estimate of 50,000 instances

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power.macro_mw]                    # IR analysis estimates per macro
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeregfile_128x64 = 2.0

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111                   # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                    # 100 MHz shift
uncertainty_ns = [0.008, 0.033]

# PORTS
[[timing.port]]
name = ["ev_*"]                     # event bus from the decoder, west edge
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["upd_*"]                    # update bus to the trigger engine, east edge
modes = ["func", "shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["rst_n", "scan_*"]          # reset and scan, south edge
modes = ["func", "shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY, from the workload run of the testbench
[[goal]]
figure = "bench_event_rate"         # events accepted per cycle, no bank contention
min = 1.0

[[goal]]
figure = "fill_rate_per_lane"       # fills applied per cycle per fill lane
value = "bench_fill_rate / bench_fill_lanes"
min = 0.5

[[goal]]
figure = "bench_latency_cycles"     # longest event-to-update latency, no bank contention
max = 11

# OUTLINE, fixed at RTL freeze from the 46% starting utilization
[[goal]]
figure = "die_area_um2"             # die 527.796 x 136.080 um, core 523.476 x 131.760 um
max = 71823
