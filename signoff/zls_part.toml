include = "signoff/zls_part.limits.toml"
design = "designs/zls_part.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[files]
synth = "build/flow/results/asap7/zls_part/base/1_2_yosys.v"
# the routed partition after its setup ECO (make part-eco)
odb = "build/flow/results/asap7/zls_part/eco/6_final.odb"
gds = "build/flow/results/asap7/zls_part/eco/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement and ordered again by leaf clock net after the clock tree, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes to a leaf clocked more than 15 ps later goes through a lockup latch, open while clk is low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer for test mode to bypass, so the pin only keeps the port list common with the top"

[[mode]]
name = "func"
sdc = ["constraints/zls_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zls_part.shift.sdc"]

# Budgets of one register-to-register hop through a channel between partitions, derived in the plan
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.711]
output_ns = [0.0, 0.711]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# A scan output feeds the top's lockup latch, open while clk is low, so its functional hop has half a period
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.861]
