kind = "block"
kit = "asap7"

# the b0 power stepping of the 900 MHz block, twice the planned 48,000 instances
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power is taken on the bench's workload run with the revision's reference model, as for wpq_poison_a1
[power]
workload = "test=workload,poison"

# each active macro, for static drop
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.2

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# register clock, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# scan shift, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# host write, lookup and response links, west edge
[[timing.port]]
name = ["hw_*", "lk_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# dram write and read ports, east edge
[[timing.port]]
name = ["dw_*", "dr_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# register port, south edge
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained rate, cycles between accepted appends and lookups
[[goal]]
figure = "bench_append_interval"
max = 3.0

[[goal]]
figure = "bench_lookup_interval"
max = 3.0

# append rate through dram write stalls of three times the mirror depth
[[goal]]
figure = "bench_stall_append_interval"
max = 3.0

# walk latency in cycles
[[goal]]
figure = "bench_max_first_probe_latency"
max = 6

[[goal]]
figure = "bench_max_lookup_latency"
max = 13

# outline fixed at rtl freeze, 1.2 tall by 1 wide at 53% starting utilization
# (die 246.24 by 295.38 um)
[[goal]]
figure = "die_area_um2"
min = 72700.0
max = 72770.0

[[goal]]
figure = "die_width_um"
min = 246.23
max = 246.25

[[goal]]
figure = "die_height_um"
min = 295.37
max = 295.39

# power on the workload, against 141.1 mW (est.) at stepping a0
[[goal]]
figure = "power_mw"
max = 115.0

# an acknowledgement behind lookup responses is transferred by its stated bound under back-pressure
[[goal]]
figure = "bench_max_ack_wait_past_bound"
max = 0

[[goal]]
figure = "bench_max_ack_wait_third"
max = 14
