include = "signoff/wpq_1ghz_poison.limits.toml"
design = "design_1ghz_poison.json"

[files]
synth = "build/1ghz/mend/poison/synth/wpq.v"
def = "build/1ghz/mend/poison/flow/final.def"
gds = "build/1ghz/mend/poison/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1ghz.sdc", "constraints/func.sdc", "constraints/wpq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1ghz.sdc", "constraints/shift.sdc", "constraints/wpq.sdc"]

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

[power]
workload = "test=workload,poison,period_ns=1.0"

# the outline frozen with the rtl
[[goal]]
figure = "core_width_um"
min = 244.07
max = 244.09

[[goal]]
figure = "core_height_um"
min = 293.21
max = 293.23

# the revision is an ECO on the routed 1 GHz base, which holds the ports, pins and clock tree
[frozen]
start = "build/1ghz/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_walk.merge_poison*", "u_merge.result_poison*", "u_rsp_if.g_queue*stored*576*", "u_rsp_if.rsp_poison*"]
reason = "the revision's six new registers are new sinks of the clock tree, on leaves of their neighbours"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

