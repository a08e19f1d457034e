include = "signoff/wpq_a1.limits.toml"
design = "design_a1.json"

[files]
synth = "build/mend/a1/synth/wpq.v"
def = "build/mend/a1/flow/final.def"
gds = "build/mend/a1/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/wpq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/wpq.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# test ports, which the specification gives no budget, are held to the host links' one
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# clocks, resets and power fail take no port delay
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "pwr_fail"]
driver = "BUFx2_ASAP7_75t_L"

# in shift every port budget stretches with its clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# each reset pin passes a two-flop synchronizer of its own clock in function
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "u_rst_sync and u_reg_rst_sync take each pin through two flops of its own clock"

# test_mode bypasses both synchronizers, so the tester drives the resets directly
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins act directly as synchronous resets, held steady by the tester around each clock"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_fail"]
reason = "an outside pin, sampled by the two flops of u_pfail_sync"

# register crossing, a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request", "u_reg_cdc.ack"]
reason = "request and acknowledge levels of the handshake, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.request_we", "u_reg_if.request_addr", "u_reg_if.request_wdata", "u_reg_cdc.rdata"]
reason = "the payload is held while the request is up, and the read data while the acknowledge is up"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_core", "scan_lockup_register"]
reason = "lockup latches where chain 11 passes into and out of the reg_clk flops"

[[allow]]
what = "constant_output"
names = ["rsp_poison"]
reason = "the base revision stores the poison bit and ties the response flag low"

[power]
workload = "test=workload"

# the outline frozen with the rtl
[[goal]]
figure = "core_width_um"
min = 244.07
max = 244.09

[[goal]]
figure = "core_height_um"
min = 293.21
max = 293.23

# a metal-only stepping of the routed base: every cell stays, with its master and place
[frozen]
start = "build/mend/base/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "stepping A1 reuses the A0 base-layer masks and changes metal and vias alone"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# an acknowledgement behind lookups is transferred by its stated bound under back-pressure
[[goal]]
figure = "bench_ack_wait_past_bound"
max = 0

[[goal]]
figure = "bench_ack_wait_third"
max = 14
