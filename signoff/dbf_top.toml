include = "signoff/dbf_top.limits.toml"
design = "designs/dbf_top.json"
patience = 4

[files]
synth = "build/dbf_top/1_synth.v"
odb = "build/dbf_top/6_final.odb"
gds = "build/dbf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_top_shift.sdc"]

[[macro]]
name = "dbf_tile"
lef = "build/dbf_tile/abstract/dbf_tile.lef"
gds = "build/dbf_tile/6_final.gds"
lib = { slow = "build/dbf_tile/abstract/dbf_tile_ss.lib", fast = "build/dbf_tile/abstract/dbf_tile_ff.lib", typical = "build/dbf_tile/abstract/dbf_tile_tt.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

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
reason = "the spine's scan flops are swapped in and its chains stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
reason = "outside reset pins, each synchronized into the domain it resets"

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

[[coverage.exclude]]
module = "dbf_array_sum"
text = ["if (capture_valid[tile] != capture_valid[0]) begin", "if (capture_valid[0] && (capture_tag[tile] != capture_tag[0])) begin"]
reason = "the eight tiles take one synchronized reset and leave it on the same edge, so no port stimulus can make their psum_valid or psum_tag disagree"

[[coverage.exclude]]
module = "dbf_tile_filter"
text = ["end else if (branch_scaled[17]) begin"]
reason = "with TAPS = 6 a branch sum stays within 6 * 8192 * 2048 / 4096 = 24576 in magnitude, so neither clamp of the 16-bit branch output can act"
