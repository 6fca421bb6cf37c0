include = "signoff/dbf_tile.limits.toml"
design = "designs/dbf_tile.json"
patience = 3

[vars]
build = "build/dbf_tile"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_tile_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile takes test_mode with its scan ports so that both columns share one test interface; it has no reset synchronizer or clock mux to bypass, and its clock gates are forced open by scan_en"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
