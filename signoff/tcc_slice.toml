include = "signoff/tcc_slice.limits.toml"
design = "designs/tcc_slice.json"
patience = 3

[files]
synth = "build/flow/tcc_slice/results/asap7/tcc_slice/base/1_2_yosys.v"
odb = "build/flow/tcc_slice/results/asap7/tcc_slice/base/6_final.odb"
gds = "build/flow/tcc_slice/results/asap7/tcc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The bench tests the slice in place, inside the top, which holds the buffer macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets: a quarter of the period inside the partition, from one
# top-level budget (see the plan's budget section)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6666]
output_ns = [0.0, 0.6666]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
