include = ["signoff/zls_top.limits.toml", "signoff/zls_top.power.toml"]
design = "designs/zls_top.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[files]
synth = "build/flow/results/asap7/zls_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/zls_top/base/3_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/zls_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zls_top.shift.sdc"]

# Budgets of the test ports and of shift mode, which the specification leaves to the project
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.111]
output_ns = [0.0, 0.111]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n", "presetn"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The hardened partition, placed four times
[[macro]]
name = "zls_part"
