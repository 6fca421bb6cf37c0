include = "signoff/dbf_top.limits.toml"
design = "designs/dbf_top.json"
patience = 4

[vars]
build = "build/dbf_top"
tile = "build/dbf_tile"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_top_shift.sdc"]

[[macro]]
name = "dbf_tile"
lef = "$build/tile/dbf_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$build/tile/dbf_tile_ss.lib", fast = "$build/tile/dbf_tile_ff.lib", typical = "$build/tile/dbf_tile_tt.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_toggle", "u_bridge_clk.ack_toggle"]
gated_by = ["u_bridge_clk.handshake_ready"]
reason = "the APB bridge's request and acknowledge toggles, each taken through a two-stage synchronizer; the request synchronizer is held in reset by handshake_ready, the clk-side reset that ends 64 cycles after presetn"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_wdata", "u_apb_slave.request_strobe_full", "u_apb_slave.request_address"]
reason = "request fields, held while the request toggle differs from the acknowledge; the clk half takes them only when its synchronized toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_clk.reply_rdata", "u_bridge_clk.reply_error"]
reason = "reply, held from the end of a command until the next request; the pclk half takes it only when its synchronized acknowledge equals its request toggle"

[[allow]]
what = "latch"
names = ["u_lockup_*"]
reason = "lockup latches at the joints of the column scan chains, where a chain passes from one tile's clock branch to the next"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "every register is 32 bits wide and word-addressed, so the byte-offset bits are ignored, and the block grants every protection type alike"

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


# BUMPS
# Written by scripts/gen_bumps.tcl from the top's grid: one bump per rail every 50 um on the
# M9 straps, each feeding its strap over a 16 um pad.
[power]
sources.VDD = [
  ["M9", 336.080, 17.000],
  ["M9", 336.080, 19.000],
  ["M9", 336.080, 21.000],
  ["M9", 336.080, 23.000],
  ["M9", 336.080, 25.000],
  ["M9", 336.080, 27.000],
  ["M9", 336.080, 29.000],
  ["M9", 336.080, 31.000],
  ["M9", 336.080, 33.000],
  ["M9", 336.080, 67.000],
  ["M9", 336.080, 69.000],
  ["M9", 336.080, 71.000],
  ["M9", 336.080, 73.000],
  ["M9", 336.080, 75.000],
  ["M9", 336.080, 77.000],
  ["M9", 336.080, 79.000],
  ["M9", 336.080, 81.000],
  ["M9", 336.080, 83.000],
  ["M9", 336.080, 117.000],
  ["M9", 336.080, 119.000],
  ["M9", 336.080, 121.000],
  ["M9", 336.080, 123.000],
  ["M9", 336.080, 125.000],
  ["M9", 336.080, 127.000],
  ["M9", 336.080, 129.000],
  ["M9", 336.080, 131.000],
  ["M9", 336.080, 133.000],
  ["M9", 336.080, 167.000],
  ["M9", 336.080, 169.000],
  ["M9", 336.080, 171.000],
  ["M9", 336.080, 173.000],
  ["M9", 336.080, 175.000],
  ["M9", 336.080, 177.000],
  ["M9", 336.080, 179.000],
  ["M9", 336.080, 181.000],
  ["M9", 336.080, 183.000],
  ["M9", 336.080, 217.000],
  ["M9", 336.080, 219.000],
  ["M9", 336.080, 221.000],
  ["M9", 336.080, 223.000],
  ["M9", 336.080, 225.000],
  ["M9", 336.080, 227.000],
  ["M9", 336.080, 229.000],
  ["M9", 336.080, 231.000],
  ["M9", 336.080, 233.000],
  ["M9", 336.080, 267.000],
  ["M9", 336.080, 269.000],
  ["M9", 336.080, 271.000],
  ["M9", 336.080, 273.000],
  ["M9", 336.080, 275.000],
  ["M9", 336.080, 277.000],
  ["M9", 336.080, 279.000],
  ["M9", 336.080, 281.000],
  ["M9", 336.080, 283.000],
  ["M9", 336.080, 317.000],
  ["M9", 336.080, 319.000],
  ["M9", 336.080, 321.000],
  ["M9", 336.080, 323.000],
  ["M9", 336.080, 325.000],
  ["M9", 336.080, 327.000],
  ["M9", 336.080, 329.000],
  ["M9", 336.080, 331.000],
  ["M9", 336.080, 333.000],
  ["M9", 336.080, 367.000],
  ["M9", 336.080, 369.000],
  ["M9", 336.080, 371.000],
  ["M9", 336.080, 373.000],
  ["M9", 336.080, 375.000],
  ["M9", 336.080, 377.000],
  ["M9", 336.080, 379.000],
  ["M9", 336.080, 381.000],
  ["M9", 336.080, 383.000],
  ["M9", 336.080, 417.000],
  ["M9", 336.080, 419.000],
  ["M9", 336.080, 421.000],
  ["M9", 336.080, 423.000],
  ["M9", 336.080, 425.000],
  ["M9", 336.080, 427.000],
  ["M9", 336.080, 429.000],
  ["M9", 336.080, 431.000],
  ["M9", 336.080, 433.000],
  ["M9", 286.080, 17.000],
  ["M9", 286.080, 19.000],
  ["M9", 286.080, 21.000],
  ["M9", 286.080, 23.000],
  ["M9", 286.080, 25.000],
  ["M9", 286.080, 27.000],
  ["M9", 286.080, 29.000],
  ["M9", 286.080, 31.000],
  ["M9", 286.080, 33.000],
  ["M9", 286.080, 67.000],
  ["M9", 286.080, 69.000],
  ["M9", 286.080, 71.000],
  ["M9", 286.080, 73.000],
  ["M9", 286.080, 75.000],
  ["M9", 286.080, 77.000],
  ["M9", 286.080, 79.000],
  ["M9", 286.080, 81.000],
  ["M9", 286.080, 83.000],
  ["M9", 286.080, 117.000],
  ["M9", 286.080, 119.000],
  ["M9", 286.080, 121.000],
  ["M9", 286.080, 123.000],
  ["M9", 286.080, 125.000],
  ["M9", 286.080, 127.000],
  ["M9", 286.080, 129.000],
  ["M9", 286.080, 131.000],
  ["M9", 286.080, 133.000],
  ["M9", 286.080, 167.000],
  ["M9", 286.080, 169.000],
  ["M9", 286.080, 171.000],
  ["M9", 286.080, 173.000],
  ["M9", 286.080, 175.000],
  ["M9", 286.080, 177.000],
  ["M9", 286.080, 179.000],
  ["M9", 286.080, 181.000],
  ["M9", 286.080, 183.000],
  ["M9", 286.080, 217.000],
  ["M9", 286.080, 219.000],
  ["M9", 286.080, 221.000],
  ["M9", 286.080, 223.000],
  ["M9", 286.080, 225.000],
  ["M9", 286.080, 227.000],
  ["M9", 286.080, 229.000],
  ["M9", 286.080, 231.000],
  ["M9", 286.080, 233.000],
  ["M9", 286.080, 267.000],
  ["M9", 286.080, 269.000],
  ["M9", 286.080, 271.000],
  ["M9", 286.080, 273.000],
  ["M9", 286.080, 275.000],
  ["M9", 286.080, 277.000],
  ["M9", 286.080, 279.000],
  ["M9", 286.080, 281.000],
  ["M9", 286.080, 283.000],
  ["M9", 286.080, 317.000],
  ["M9", 286.080, 319.000],
  ["M9", 286.080, 321.000],
  ["M9", 286.080, 323.000],
  ["M9", 286.080, 325.000],
  ["M9", 286.080, 327.000],
  ["M9", 286.080, 329.000],
  ["M9", 286.080, 331.000],
  ["M9", 286.080, 333.000],
  ["M9", 286.080, 367.000],
  ["M9", 286.080, 369.000],
  ["M9", 286.080, 371.000],
  ["M9", 286.080, 373.000],
  ["M9", 286.080, 375.000],
  ["M9", 286.080, 377.000],
  ["M9", 286.080, 379.000],
  ["M9", 286.080, 381.000],
  ["M9", 286.080, 383.000],
  ["M9", 286.080, 417.000],
  ["M9", 286.080, 419.000],
  ["M9", 286.080, 421.000],
  ["M9", 286.080, 423.000],
  ["M9", 286.080, 425.000],
  ["M9", 286.080, 427.000],
  ["M9", 286.080, 429.000],
  ["M9", 286.080, 431.000],
  ["M9", 286.080, 433.000],
  ["M9", 236.080, 17.000],
  ["M9", 236.080, 19.000],
  ["M9", 236.080, 21.000],
  ["M9", 236.080, 23.000],
  ["M9", 236.080, 25.000],
  ["M9", 236.080, 27.000],
  ["M9", 236.080, 29.000],
  ["M9", 236.080, 31.000],
  ["M9", 236.080, 33.000],
  ["M9", 236.080, 67.000],
  ["M9", 236.080, 69.000],
  ["M9", 236.080, 71.000],
  ["M9", 236.080, 73.000],
  ["M9", 236.080, 75.000],
  ["M9", 236.080, 77.000],
  ["M9", 236.080, 79.000],
  ["M9", 236.080, 81.000],
  ["M9", 236.080, 83.000],
  ["M9", 236.080, 117.000],
  ["M9", 236.080, 119.000],
  ["M9", 236.080, 121.000],
  ["M9", 236.080, 123.000],
  ["M9", 236.080, 125.000],
  ["M9", 236.080, 127.000],
  ["M9", 236.080, 129.000],
  ["M9", 236.080, 131.000],
  ["M9", 236.080, 133.000],
  ["M9", 236.080, 167.000],
  ["M9", 236.080, 169.000],
  ["M9", 236.080, 171.000],
  ["M9", 236.080, 173.000],
  ["M9", 236.080, 175.000],
  ["M9", 236.080, 177.000],
  ["M9", 236.080, 179.000],
  ["M9", 236.080, 181.000],
  ["M9", 236.080, 183.000],
  ["M9", 236.080, 217.000],
  ["M9", 236.080, 219.000],
  ["M9", 236.080, 221.000],
  ["M9", 236.080, 223.000],
  ["M9", 236.080, 225.000],
  ["M9", 236.080, 227.000],
  ["M9", 236.080, 229.000],
  ["M9", 236.080, 231.000],
  ["M9", 236.080, 233.000],
  ["M9", 236.080, 267.000],
  ["M9", 236.080, 269.000],
  ["M9", 236.080, 271.000],
  ["M9", 236.080, 273.000],
  ["M9", 236.080, 275.000],
  ["M9", 236.080, 277.000],
  ["M9", 236.080, 279.000],
  ["M9", 236.080, 281.000],
  ["M9", 236.080, 283.000],
  ["M9", 236.080, 317.000],
  ["M9", 236.080, 319.000],
  ["M9", 236.080, 321.000],
  ["M9", 236.080, 323.000],
  ["M9", 236.080, 325.000],
  ["M9", 236.080, 327.000],
  ["M9", 236.080, 329.000],
  ["M9", 236.080, 331.000],
  ["M9", 236.080, 333.000],
  ["M9", 236.080, 367.000],
  ["M9", 236.080, 369.000],
  ["M9", 236.080, 371.000],
  ["M9", 236.080, 373.000],
  ["M9", 236.080, 375.000],
  ["M9", 236.080, 377.000],
  ["M9", 236.080, 379.000],
  ["M9", 236.080, 381.000],
  ["M9", 236.080, 383.000],
  ["M9", 236.080, 417.000],
  ["M9", 236.080, 419.000],
  ["M9", 236.080, 421.000],
  ["M9", 236.080, 423.000],
  ["M9", 236.080, 425.000],
  ["M9", 236.080, 427.000],
  ["M9", 236.080, 429.000],
  ["M9", 236.080, 431.000],
  ["M9", 236.080, 433.000],
  ["M9", 186.080, 17.000],
  ["M9", 186.080, 19.000],
  ["M9", 186.080, 21.000],
  ["M9", 186.080, 23.000],
  ["M9", 186.080, 25.000],
  ["M9", 186.080, 27.000],
  ["M9", 186.080, 29.000],
  ["M9", 186.080, 31.000],
  ["M9", 186.080, 33.000],
  ["M9", 186.080, 67.000],
  ["M9", 186.080, 69.000],
  ["M9", 186.080, 71.000],
  ["M9", 186.080, 73.000],
  ["M9", 186.080, 75.000],
  ["M9", 186.080, 77.000],
  ["M9", 186.080, 79.000],
  ["M9", 186.080, 81.000],
  ["M9", 186.080, 83.000],
  ["M9", 186.080, 117.000],
  ["M9", 186.080, 119.000],
  ["M9", 186.080, 121.000],
  ["M9", 186.080, 123.000],
  ["M9", 186.080, 125.000],
  ["M9", 186.080, 127.000],
  ["M9", 186.080, 129.000],
  ["M9", 186.080, 131.000],
  ["M9", 186.080, 133.000],
  ["M9", 186.080, 167.000],
  ["M9", 186.080, 169.000],
  ["M9", 186.080, 171.000],
  ["M9", 186.080, 173.000],
  ["M9", 186.080, 175.000],
  ["M9", 186.080, 177.000],
  ["M9", 186.080, 179.000],
  ["M9", 186.080, 181.000],
  ["M9", 186.080, 183.000],
  ["M9", 186.080, 217.000],
  ["M9", 186.080, 219.000],
  ["M9", 186.080, 221.000],
  ["M9", 186.080, 223.000],
  ["M9", 186.080, 225.000],
  ["M9", 186.080, 227.000],
  ["M9", 186.080, 229.000],
  ["M9", 186.080, 231.000],
  ["M9", 186.080, 233.000],
  ["M9", 186.080, 267.000],
  ["M9", 186.080, 269.000],
  ["M9", 186.080, 271.000],
  ["M9", 186.080, 273.000],
  ["M9", 186.080, 275.000],
  ["M9", 186.080, 277.000],
  ["M9", 186.080, 279.000],
  ["M9", 186.080, 281.000],
  ["M9", 186.080, 283.000],
  ["M9", 186.080, 317.000],
  ["M9", 186.080, 319.000],
  ["M9", 186.080, 321.000],
  ["M9", 186.080, 323.000],
  ["M9", 186.080, 325.000],
  ["M9", 186.080, 327.000],
  ["M9", 186.080, 329.000],
  ["M9", 186.080, 331.000],
  ["M9", 186.080, 333.000],
  ["M9", 186.080, 367.000],
  ["M9", 186.080, 369.000],
  ["M9", 186.080, 371.000],
  ["M9", 186.080, 373.000],
  ["M9", 186.080, 375.000],
  ["M9", 186.080, 377.000],
  ["M9", 186.080, 379.000],
  ["M9", 186.080, 381.000],
  ["M9", 186.080, 383.000],
  ["M9", 186.080, 417.000],
  ["M9", 186.080, 419.000],
  ["M9", 186.080, 421.000],
  ["M9", 186.080, 423.000],
  ["M9", 186.080, 425.000],
  ["M9", 186.080, 427.000],
  ["M9", 186.080, 429.000],
  ["M9", 186.080, 431.000],
  ["M9", 186.080, 433.000],
  ["M9", 136.080, 17.000],
  ["M9", 136.080, 19.000],
  ["M9", 136.080, 21.000],
  ["M9", 136.080, 23.000],
  ["M9", 136.080, 25.000],
  ["M9", 136.080, 27.000],
  ["M9", 136.080, 29.000],
  ["M9", 136.080, 31.000],
  ["M9", 136.080, 33.000],
  ["M9", 136.080, 67.000],
  ["M9", 136.080, 69.000],
  ["M9", 136.080, 71.000],
  ["M9", 136.080, 73.000],
  ["M9", 136.080, 75.000],
  ["M9", 136.080, 77.000],
  ["M9", 136.080, 79.000],
  ["M9", 136.080, 81.000],
  ["M9", 136.080, 83.000],
  ["M9", 136.080, 117.000],
  ["M9", 136.080, 119.000],
  ["M9", 136.080, 121.000],
  ["M9", 136.080, 123.000],
  ["M9", 136.080, 125.000],
  ["M9", 136.080, 127.000],
  ["M9", 136.080, 129.000],
  ["M9", 136.080, 131.000],
  ["M9", 136.080, 133.000],
  ["M9", 136.080, 167.000],
  ["M9", 136.080, 169.000],
  ["M9", 136.080, 171.000],
  ["M9", 136.080, 173.000],
  ["M9", 136.080, 175.000],
  ["M9", 136.080, 177.000],
  ["M9", 136.080, 179.000],
  ["M9", 136.080, 181.000],
  ["M9", 136.080, 183.000],
  ["M9", 136.080, 217.000],
  ["M9", 136.080, 219.000],
  ["M9", 136.080, 221.000],
  ["M9", 136.080, 223.000],
  ["M9", 136.080, 225.000],
  ["M9", 136.080, 227.000],
  ["M9", 136.080, 229.000],
  ["M9", 136.080, 231.000],
  ["M9", 136.080, 233.000],
  ["M9", 136.080, 267.000],
  ["M9", 136.080, 269.000],
  ["M9", 136.080, 271.000],
  ["M9", 136.080, 273.000],
  ["M9", 136.080, 275.000],
  ["M9", 136.080, 277.000],
  ["M9", 136.080, 279.000],
  ["M9", 136.080, 281.000],
  ["M9", 136.080, 283.000],
  ["M9", 136.080, 317.000],
  ["M9", 136.080, 319.000],
  ["M9", 136.080, 321.000],
  ["M9", 136.080, 323.000],
  ["M9", 136.080, 325.000],
  ["M9", 136.080, 327.000],
  ["M9", 136.080, 329.000],
  ["M9", 136.080, 331.000],
  ["M9", 136.080, 333.000],
  ["M9", 136.080, 367.000],
  ["M9", 136.080, 369.000],
  ["M9", 136.080, 371.000],
  ["M9", 136.080, 373.000],
  ["M9", 136.080, 375.000],
  ["M9", 136.080, 377.000],
  ["M9", 136.080, 379.000],
  ["M9", 136.080, 381.000],
  ["M9", 136.080, 383.000],
  ["M9", 136.080, 417.000],
  ["M9", 136.080, 419.000],
  ["M9", 136.080, 421.000],
  ["M9", 136.080, 423.000],
  ["M9", 136.080, 425.000],
  ["M9", 136.080, 427.000],
  ["M9", 136.080, 429.000],
  ["M9", 136.080, 431.000],
  ["M9", 136.080, 433.000],
  ["M9", 86.080, 17.000],
  ["M9", 86.080, 19.000],
  ["M9", 86.080, 21.000],
  ["M9", 86.080, 23.000],
  ["M9", 86.080, 25.000],
  ["M9", 86.080, 27.000],
  ["M9", 86.080, 29.000],
  ["M9", 86.080, 31.000],
  ["M9", 86.080, 33.000],
  ["M9", 86.080, 67.000],
  ["M9", 86.080, 69.000],
  ["M9", 86.080, 71.000],
  ["M9", 86.080, 73.000],
  ["M9", 86.080, 75.000],
  ["M9", 86.080, 77.000],
  ["M9", 86.080, 79.000],
  ["M9", 86.080, 81.000],
  ["M9", 86.080, 83.000],
  ["M9", 86.080, 117.000],
  ["M9", 86.080, 119.000],
  ["M9", 86.080, 121.000],
  ["M9", 86.080, 123.000],
  ["M9", 86.080, 125.000],
  ["M9", 86.080, 127.000],
  ["M9", 86.080, 129.000],
  ["M9", 86.080, 131.000],
  ["M9", 86.080, 133.000],
  ["M9", 86.080, 167.000],
  ["M9", 86.080, 169.000],
  ["M9", 86.080, 171.000],
  ["M9", 86.080, 173.000],
  ["M9", 86.080, 175.000],
  ["M9", 86.080, 177.000],
  ["M9", 86.080, 179.000],
  ["M9", 86.080, 181.000],
  ["M9", 86.080, 183.000],
  ["M9", 86.080, 217.000],
  ["M9", 86.080, 219.000],
  ["M9", 86.080, 221.000],
  ["M9", 86.080, 223.000],
  ["M9", 86.080, 225.000],
  ["M9", 86.080, 227.000],
  ["M9", 86.080, 229.000],
  ["M9", 86.080, 231.000],
  ["M9", 86.080, 233.000],
  ["M9", 86.080, 267.000],
  ["M9", 86.080, 269.000],
  ["M9", 86.080, 271.000],
  ["M9", 86.080, 273.000],
  ["M9", 86.080, 275.000],
  ["M9", 86.080, 277.000],
  ["M9", 86.080, 279.000],
  ["M9", 86.080, 281.000],
  ["M9", 86.080, 283.000],
  ["M9", 86.080, 317.000],
  ["M9", 86.080, 319.000],
  ["M9", 86.080, 321.000],
  ["M9", 86.080, 323.000],
  ["M9", 86.080, 325.000],
  ["M9", 86.080, 327.000],
  ["M9", 86.080, 329.000],
  ["M9", 86.080, 331.000],
  ["M9", 86.080, 333.000],
  ["M9", 86.080, 367.000],
  ["M9", 86.080, 369.000],
  ["M9", 86.080, 371.000],
  ["M9", 86.080, 373.000],
  ["M9", 86.080, 375.000],
  ["M9", 86.080, 377.000],
  ["M9", 86.080, 379.000],
  ["M9", 86.080, 381.000],
  ["M9", 86.080, 383.000],
  ["M9", 86.080, 417.000],
  ["M9", 86.080, 419.000],
  ["M9", 86.080, 421.000],
  ["M9", 86.080, 423.000],
  ["M9", 86.080, 425.000],
  ["M9", 86.080, 427.000],
  ["M9", 86.080, 429.000],
  ["M9", 86.080, 431.000],
  ["M9", 86.080, 433.000],
  ["M9", 36.080, 17.000],
  ["M9", 36.080, 19.000],
  ["M9", 36.080, 21.000],
  ["M9", 36.080, 23.000],
  ["M9", 36.080, 25.000],
  ["M9", 36.080, 27.000],
  ["M9", 36.080, 29.000],
  ["M9", 36.080, 31.000],
  ["M9", 36.080, 33.000],
  ["M9", 36.080, 67.000],
  ["M9", 36.080, 69.000],
  ["M9", 36.080, 71.000],
  ["M9", 36.080, 73.000],
  ["M9", 36.080, 75.000],
  ["M9", 36.080, 77.000],
  ["M9", 36.080, 79.000],
  ["M9", 36.080, 81.000],
  ["M9", 36.080, 83.000],
  ["M9", 36.080, 117.000],
  ["M9", 36.080, 119.000],
  ["M9", 36.080, 121.000],
  ["M9", 36.080, 123.000],
  ["M9", 36.080, 125.000],
  ["M9", 36.080, 127.000],
  ["M9", 36.080, 129.000],
  ["M9", 36.080, 131.000],
  ["M9", 36.080, 133.000],
  ["M9", 36.080, 167.000],
  ["M9", 36.080, 169.000],
  ["M9", 36.080, 171.000],
  ["M9", 36.080, 173.000],
  ["M9", 36.080, 175.000],
  ["M9", 36.080, 177.000],
  ["M9", 36.080, 179.000],
  ["M9", 36.080, 181.000],
  ["M9", 36.080, 183.000],
  ["M9", 36.080, 217.000],
  ["M9", 36.080, 219.000],
  ["M9", 36.080, 221.000],
  ["M9", 36.080, 223.000],
  ["M9", 36.080, 225.000],
  ["M9", 36.080, 227.000],
  ["M9", 36.080, 229.000],
  ["M9", 36.080, 231.000],
  ["M9", 36.080, 233.000],
  ["M9", 36.080, 267.000],
  ["M9", 36.080, 269.000],
  ["M9", 36.080, 271.000],
  ["M9", 36.080, 273.000],
  ["M9", 36.080, 275.000],
  ["M9", 36.080, 277.000],
  ["M9", 36.080, 279.000],
  ["M9", 36.080, 281.000],
  ["M9", 36.080, 283.000],
  ["M9", 36.080, 317.000],
  ["M9", 36.080, 319.000],
  ["M9", 36.080, 321.000],
  ["M9", 36.080, 323.000],
  ["M9", 36.080, 325.000],
  ["M9", 36.080, 327.000],
  ["M9", 36.080, 329.000],
  ["M9", 36.080, 331.000],
  ["M9", 36.080, 333.000],
  ["M9", 36.080, 367.000],
  ["M9", 36.080, 369.000],
  ["M9", 36.080, 371.000],
  ["M9", 36.080, 373.000],
  ["M9", 36.080, 375.000],
  ["M9", 36.080, 377.000],
  ["M9", 36.080, 379.000],
  ["M9", 36.080, 381.000],
  ["M9", 36.080, 383.000],
  ["M9", 36.080, 417.000],
  ["M9", 36.080, 419.000],
  ["M9", 36.080, 421.000],
  ["M9", 36.080, 423.000],
  ["M9", 36.080, 425.000],
  ["M9", 36.080, 427.000],
  ["M9", 36.080, 429.000],
  ["M9", 36.080, 431.000],
  ["M9", 36.080, 433.000],
]
sources.VSS = [
  ["M9", 361.080, 42.000],
  ["M9", 361.080, 44.000],
  ["M9", 361.080, 46.000],
  ["M9", 361.080, 48.000],
  ["M9", 361.080, 50.000],
  ["M9", 361.080, 52.000],
  ["M9", 361.080, 54.000],
  ["M9", 361.080, 56.000],
  ["M9", 361.080, 58.000],
  ["M9", 361.080, 92.000],
  ["M9", 361.080, 94.000],
  ["M9", 361.080, 96.000],
  ["M9", 361.080, 98.000],
  ["M9", 361.080, 100.000],
  ["M9", 361.080, 102.000],
  ["M9", 361.080, 104.000],
  ["M9", 361.080, 106.000],
  ["M9", 361.080, 108.000],
  ["M9", 361.080, 142.000],
  ["M9", 361.080, 144.000],
  ["M9", 361.080, 146.000],
  ["M9", 361.080, 148.000],
  ["M9", 361.080, 150.000],
  ["M9", 361.080, 152.000],
  ["M9", 361.080, 154.000],
  ["M9", 361.080, 156.000],
  ["M9", 361.080, 158.000],
  ["M9", 361.080, 192.000],
  ["M9", 361.080, 194.000],
  ["M9", 361.080, 196.000],
  ["M9", 361.080, 198.000],
  ["M9", 361.080, 200.000],
  ["M9", 361.080, 202.000],
  ["M9", 361.080, 204.000],
  ["M9", 361.080, 206.000],
  ["M9", 361.080, 208.000],
  ["M9", 361.080, 242.000],
  ["M9", 361.080, 244.000],
  ["M9", 361.080, 246.000],
  ["M9", 361.080, 248.000],
  ["M9", 361.080, 250.000],
  ["M9", 361.080, 252.000],
  ["M9", 361.080, 254.000],
  ["M9", 361.080, 256.000],
  ["M9", 361.080, 258.000],
  ["M9", 361.080, 292.000],
  ["M9", 361.080, 294.000],
  ["M9", 361.080, 296.000],
  ["M9", 361.080, 298.000],
  ["M9", 361.080, 300.000],
  ["M9", 361.080, 302.000],
  ["M9", 361.080, 304.000],
  ["M9", 361.080, 306.000],
  ["M9", 361.080, 308.000],
  ["M9", 361.080, 342.000],
  ["M9", 361.080, 344.000],
  ["M9", 361.080, 346.000],
  ["M9", 361.080, 348.000],
  ["M9", 361.080, 350.000],
  ["M9", 361.080, 352.000],
  ["M9", 361.080, 354.000],
  ["M9", 361.080, 356.000],
  ["M9", 361.080, 358.000],
  ["M9", 361.080, 392.000],
  ["M9", 361.080, 394.000],
  ["M9", 361.080, 396.000],
  ["M9", 361.080, 398.000],
  ["M9", 361.080, 400.000],
  ["M9", 361.080, 402.000],
  ["M9", 361.080, 404.000],
  ["M9", 361.080, 406.000],
  ["M9", 361.080, 408.000],
  ["M9", 361.080, 442.000],
  ["M9", 361.080, 444.000],
  ["M9", 361.080, 446.000],
  ["M9", 361.080, 448.000],
  ["M9", 361.080, 450.000],
  ["M9", 361.080, 452.000],
  ["M9", 361.080, 454.000],
  ["M9", 361.080, 456.000],
  ["M9", 361.080, 458.000],
  ["M9", 311.080, 42.000],
  ["M9", 311.080, 44.000],
  ["M9", 311.080, 46.000],
  ["M9", 311.080, 48.000],
  ["M9", 311.080, 50.000],
  ["M9", 311.080, 52.000],
  ["M9", 311.080, 54.000],
  ["M9", 311.080, 56.000],
  ["M9", 311.080, 58.000],
  ["M9", 311.080, 92.000],
  ["M9", 311.080, 94.000],
  ["M9", 311.080, 96.000],
  ["M9", 311.080, 98.000],
  ["M9", 311.080, 100.000],
  ["M9", 311.080, 102.000],
  ["M9", 311.080, 104.000],
  ["M9", 311.080, 106.000],
  ["M9", 311.080, 108.000],
  ["M9", 311.080, 142.000],
  ["M9", 311.080, 144.000],
  ["M9", 311.080, 146.000],
  ["M9", 311.080, 148.000],
  ["M9", 311.080, 150.000],
  ["M9", 311.080, 152.000],
  ["M9", 311.080, 154.000],
  ["M9", 311.080, 156.000],
  ["M9", 311.080, 158.000],
  ["M9", 311.080, 192.000],
  ["M9", 311.080, 194.000],
  ["M9", 311.080, 196.000],
  ["M9", 311.080, 198.000],
  ["M9", 311.080, 200.000],
  ["M9", 311.080, 202.000],
  ["M9", 311.080, 204.000],
  ["M9", 311.080, 206.000],
  ["M9", 311.080, 208.000],
  ["M9", 311.080, 242.000],
  ["M9", 311.080, 244.000],
  ["M9", 311.080, 246.000],
  ["M9", 311.080, 248.000],
  ["M9", 311.080, 250.000],
  ["M9", 311.080, 252.000],
  ["M9", 311.080, 254.000],
  ["M9", 311.080, 256.000],
  ["M9", 311.080, 258.000],
  ["M9", 311.080, 292.000],
  ["M9", 311.080, 294.000],
  ["M9", 311.080, 296.000],
  ["M9", 311.080, 298.000],
  ["M9", 311.080, 300.000],
  ["M9", 311.080, 302.000],
  ["M9", 311.080, 304.000],
  ["M9", 311.080, 306.000],
  ["M9", 311.080, 308.000],
  ["M9", 311.080, 342.000],
  ["M9", 311.080, 344.000],
  ["M9", 311.080, 346.000],
  ["M9", 311.080, 348.000],
  ["M9", 311.080, 350.000],
  ["M9", 311.080, 352.000],
  ["M9", 311.080, 354.000],
  ["M9", 311.080, 356.000],
  ["M9", 311.080, 358.000],
  ["M9", 311.080, 392.000],
  ["M9", 311.080, 394.000],
  ["M9", 311.080, 396.000],
  ["M9", 311.080, 398.000],
  ["M9", 311.080, 400.000],
  ["M9", 311.080, 402.000],
  ["M9", 311.080, 404.000],
  ["M9", 311.080, 406.000],
  ["M9", 311.080, 408.000],
  ["M9", 311.080, 442.000],
  ["M9", 311.080, 444.000],
  ["M9", 311.080, 446.000],
  ["M9", 311.080, 448.000],
  ["M9", 311.080, 450.000],
  ["M9", 311.080, 452.000],
  ["M9", 311.080, 454.000],
  ["M9", 311.080, 456.000],
  ["M9", 311.080, 458.000],
  ["M9", 261.080, 42.000],
  ["M9", 261.080, 44.000],
  ["M9", 261.080, 46.000],
  ["M9", 261.080, 48.000],
  ["M9", 261.080, 50.000],
  ["M9", 261.080, 52.000],
  ["M9", 261.080, 54.000],
  ["M9", 261.080, 56.000],
  ["M9", 261.080, 58.000],
  ["M9", 261.080, 92.000],
  ["M9", 261.080, 94.000],
  ["M9", 261.080, 96.000],
  ["M9", 261.080, 98.000],
  ["M9", 261.080, 100.000],
  ["M9", 261.080, 102.000],
  ["M9", 261.080, 104.000],
  ["M9", 261.080, 106.000],
  ["M9", 261.080, 108.000],
  ["M9", 261.080, 142.000],
  ["M9", 261.080, 144.000],
  ["M9", 261.080, 146.000],
  ["M9", 261.080, 148.000],
  ["M9", 261.080, 150.000],
  ["M9", 261.080, 152.000],
  ["M9", 261.080, 154.000],
  ["M9", 261.080, 156.000],
  ["M9", 261.080, 158.000],
  ["M9", 261.080, 192.000],
  ["M9", 261.080, 194.000],
  ["M9", 261.080, 196.000],
  ["M9", 261.080, 198.000],
  ["M9", 261.080, 200.000],
  ["M9", 261.080, 202.000],
  ["M9", 261.080, 204.000],
  ["M9", 261.080, 206.000],
  ["M9", 261.080, 208.000],
  ["M9", 261.080, 242.000],
  ["M9", 261.080, 244.000],
  ["M9", 261.080, 246.000],
  ["M9", 261.080, 248.000],
  ["M9", 261.080, 250.000],
  ["M9", 261.080, 252.000],
  ["M9", 261.080, 254.000],
  ["M9", 261.080, 256.000],
  ["M9", 261.080, 258.000],
  ["M9", 261.080, 292.000],
  ["M9", 261.080, 294.000],
  ["M9", 261.080, 296.000],
  ["M9", 261.080, 298.000],
  ["M9", 261.080, 300.000],
  ["M9", 261.080, 302.000],
  ["M9", 261.080, 304.000],
  ["M9", 261.080, 306.000],
  ["M9", 261.080, 308.000],
  ["M9", 261.080, 342.000],
  ["M9", 261.080, 344.000],
  ["M9", 261.080, 346.000],
  ["M9", 261.080, 348.000],
  ["M9", 261.080, 350.000],
  ["M9", 261.080, 352.000],
  ["M9", 261.080, 354.000],
  ["M9", 261.080, 356.000],
  ["M9", 261.080, 358.000],
  ["M9", 261.080, 392.000],
  ["M9", 261.080, 394.000],
  ["M9", 261.080, 396.000],
  ["M9", 261.080, 398.000],
  ["M9", 261.080, 400.000],
  ["M9", 261.080, 402.000],
  ["M9", 261.080, 404.000],
  ["M9", 261.080, 406.000],
  ["M9", 261.080, 408.000],
  ["M9", 261.080, 442.000],
  ["M9", 261.080, 444.000],
  ["M9", 261.080, 446.000],
  ["M9", 261.080, 448.000],
  ["M9", 261.080, 450.000],
  ["M9", 261.080, 452.000],
  ["M9", 261.080, 454.000],
  ["M9", 261.080, 456.000],
  ["M9", 261.080, 458.000],
  ["M9", 211.080, 42.000],
  ["M9", 211.080, 44.000],
  ["M9", 211.080, 46.000],
  ["M9", 211.080, 48.000],
  ["M9", 211.080, 50.000],
  ["M9", 211.080, 52.000],
  ["M9", 211.080, 54.000],
  ["M9", 211.080, 56.000],
  ["M9", 211.080, 58.000],
  ["M9", 211.080, 92.000],
  ["M9", 211.080, 94.000],
  ["M9", 211.080, 96.000],
  ["M9", 211.080, 98.000],
  ["M9", 211.080, 100.000],
  ["M9", 211.080, 102.000],
  ["M9", 211.080, 104.000],
  ["M9", 211.080, 106.000],
  ["M9", 211.080, 108.000],
  ["M9", 211.080, 142.000],
  ["M9", 211.080, 144.000],
  ["M9", 211.080, 146.000],
  ["M9", 211.080, 148.000],
  ["M9", 211.080, 150.000],
  ["M9", 211.080, 152.000],
  ["M9", 211.080, 154.000],
  ["M9", 211.080, 156.000],
  ["M9", 211.080, 158.000],
  ["M9", 211.080, 192.000],
  ["M9", 211.080, 194.000],
  ["M9", 211.080, 196.000],
  ["M9", 211.080, 198.000],
  ["M9", 211.080, 200.000],
  ["M9", 211.080, 202.000],
  ["M9", 211.080, 204.000],
  ["M9", 211.080, 206.000],
  ["M9", 211.080, 208.000],
  ["M9", 211.080, 242.000],
  ["M9", 211.080, 244.000],
  ["M9", 211.080, 246.000],
  ["M9", 211.080, 248.000],
  ["M9", 211.080, 250.000],
  ["M9", 211.080, 252.000],
  ["M9", 211.080, 254.000],
  ["M9", 211.080, 256.000],
  ["M9", 211.080, 258.000],
  ["M9", 211.080, 292.000],
  ["M9", 211.080, 294.000],
  ["M9", 211.080, 296.000],
  ["M9", 211.080, 298.000],
  ["M9", 211.080, 300.000],
  ["M9", 211.080, 302.000],
  ["M9", 211.080, 304.000],
  ["M9", 211.080, 306.000],
  ["M9", 211.080, 308.000],
  ["M9", 211.080, 342.000],
  ["M9", 211.080, 344.000],
  ["M9", 211.080, 346.000],
  ["M9", 211.080, 348.000],
  ["M9", 211.080, 350.000],
  ["M9", 211.080, 352.000],
  ["M9", 211.080, 354.000],
  ["M9", 211.080, 356.000],
  ["M9", 211.080, 358.000],
  ["M9", 211.080, 392.000],
  ["M9", 211.080, 394.000],
  ["M9", 211.080, 396.000],
  ["M9", 211.080, 398.000],
  ["M9", 211.080, 400.000],
  ["M9", 211.080, 402.000],
  ["M9", 211.080, 404.000],
  ["M9", 211.080, 406.000],
  ["M9", 211.080, 408.000],
  ["M9", 211.080, 442.000],
  ["M9", 211.080, 444.000],
  ["M9", 211.080, 446.000],
  ["M9", 211.080, 448.000],
  ["M9", 211.080, 450.000],
  ["M9", 211.080, 452.000],
  ["M9", 211.080, 454.000],
  ["M9", 211.080, 456.000],
  ["M9", 211.080, 458.000],
  ["M9", 161.080, 42.000],
  ["M9", 161.080, 44.000],
  ["M9", 161.080, 46.000],
  ["M9", 161.080, 48.000],
  ["M9", 161.080, 50.000],
  ["M9", 161.080, 52.000],
  ["M9", 161.080, 54.000],
  ["M9", 161.080, 56.000],
  ["M9", 161.080, 58.000],
  ["M9", 161.080, 92.000],
  ["M9", 161.080, 94.000],
  ["M9", 161.080, 96.000],
  ["M9", 161.080, 98.000],
  ["M9", 161.080, 100.000],
  ["M9", 161.080, 102.000],
  ["M9", 161.080, 104.000],
  ["M9", 161.080, 106.000],
  ["M9", 161.080, 108.000],
  ["M9", 161.080, 142.000],
  ["M9", 161.080, 144.000],
  ["M9", 161.080, 146.000],
  ["M9", 161.080, 148.000],
  ["M9", 161.080, 150.000],
  ["M9", 161.080, 152.000],
  ["M9", 161.080, 154.000],
  ["M9", 161.080, 156.000],
  ["M9", 161.080, 158.000],
  ["M9", 161.080, 192.000],
  ["M9", 161.080, 194.000],
  ["M9", 161.080, 196.000],
  ["M9", 161.080, 198.000],
  ["M9", 161.080, 200.000],
  ["M9", 161.080, 202.000],
  ["M9", 161.080, 204.000],
  ["M9", 161.080, 206.000],
  ["M9", 161.080, 208.000],
  ["M9", 161.080, 242.000],
  ["M9", 161.080, 244.000],
  ["M9", 161.080, 246.000],
  ["M9", 161.080, 248.000],
  ["M9", 161.080, 250.000],
  ["M9", 161.080, 252.000],
  ["M9", 161.080, 254.000],
  ["M9", 161.080, 256.000],
  ["M9", 161.080, 258.000],
  ["M9", 161.080, 292.000],
  ["M9", 161.080, 294.000],
  ["M9", 161.080, 296.000],
  ["M9", 161.080, 298.000],
  ["M9", 161.080, 300.000],
  ["M9", 161.080, 302.000],
  ["M9", 161.080, 304.000],
  ["M9", 161.080, 306.000],
  ["M9", 161.080, 308.000],
  ["M9", 161.080, 342.000],
  ["M9", 161.080, 344.000],
  ["M9", 161.080, 346.000],
  ["M9", 161.080, 348.000],
  ["M9", 161.080, 350.000],
  ["M9", 161.080, 352.000],
  ["M9", 161.080, 354.000],
  ["M9", 161.080, 356.000],
  ["M9", 161.080, 358.000],
  ["M9", 161.080, 392.000],
  ["M9", 161.080, 394.000],
  ["M9", 161.080, 396.000],
  ["M9", 161.080, 398.000],
  ["M9", 161.080, 400.000],
  ["M9", 161.080, 402.000],
  ["M9", 161.080, 404.000],
  ["M9", 161.080, 406.000],
  ["M9", 161.080, 408.000],
  ["M9", 161.080, 442.000],
  ["M9", 161.080, 444.000],
  ["M9", 161.080, 446.000],
  ["M9", 161.080, 448.000],
  ["M9", 161.080, 450.000],
  ["M9", 161.080, 452.000],
  ["M9", 161.080, 454.000],
  ["M9", 161.080, 456.000],
  ["M9", 161.080, 458.000],
  ["M9", 111.080, 42.000],
  ["M9", 111.080, 44.000],
  ["M9", 111.080, 46.000],
  ["M9", 111.080, 48.000],
  ["M9", 111.080, 50.000],
  ["M9", 111.080, 52.000],
  ["M9", 111.080, 54.000],
  ["M9", 111.080, 56.000],
  ["M9", 111.080, 58.000],
  ["M9", 111.080, 92.000],
  ["M9", 111.080, 94.000],
  ["M9", 111.080, 96.000],
  ["M9", 111.080, 98.000],
  ["M9", 111.080, 100.000],
  ["M9", 111.080, 102.000],
  ["M9", 111.080, 104.000],
  ["M9", 111.080, 106.000],
  ["M9", 111.080, 108.000],
  ["M9", 111.080, 142.000],
  ["M9", 111.080, 144.000],
  ["M9", 111.080, 146.000],
  ["M9", 111.080, 148.000],
  ["M9", 111.080, 150.000],
  ["M9", 111.080, 152.000],
  ["M9", 111.080, 154.000],
  ["M9", 111.080, 156.000],
  ["M9", 111.080, 158.000],
  ["M9", 111.080, 192.000],
  ["M9", 111.080, 194.000],
  ["M9", 111.080, 196.000],
  ["M9", 111.080, 198.000],
  ["M9", 111.080, 200.000],
  ["M9", 111.080, 202.000],
  ["M9", 111.080, 204.000],
  ["M9", 111.080, 206.000],
  ["M9", 111.080, 208.000],
  ["M9", 111.080, 242.000],
  ["M9", 111.080, 244.000],
  ["M9", 111.080, 246.000],
  ["M9", 111.080, 248.000],
  ["M9", 111.080, 250.000],
  ["M9", 111.080, 252.000],
  ["M9", 111.080, 254.000],
  ["M9", 111.080, 256.000],
  ["M9", 111.080, 258.000],
  ["M9", 111.080, 292.000],
  ["M9", 111.080, 294.000],
  ["M9", 111.080, 296.000],
  ["M9", 111.080, 298.000],
  ["M9", 111.080, 300.000],
  ["M9", 111.080, 302.000],
  ["M9", 111.080, 304.000],
  ["M9", 111.080, 306.000],
  ["M9", 111.080, 308.000],
  ["M9", 111.080, 342.000],
  ["M9", 111.080, 344.000],
  ["M9", 111.080, 346.000],
  ["M9", 111.080, 348.000],
  ["M9", 111.080, 350.000],
  ["M9", 111.080, 352.000],
  ["M9", 111.080, 354.000],
  ["M9", 111.080, 356.000],
  ["M9", 111.080, 358.000],
  ["M9", 111.080, 392.000],
  ["M9", 111.080, 394.000],
  ["M9", 111.080, 396.000],
  ["M9", 111.080, 398.000],
  ["M9", 111.080, 400.000],
  ["M9", 111.080, 402.000],
  ["M9", 111.080, 404.000],
  ["M9", 111.080, 406.000],
  ["M9", 111.080, 408.000],
  ["M9", 111.080, 442.000],
  ["M9", 111.080, 444.000],
  ["M9", 111.080, 446.000],
  ["M9", 111.080, 448.000],
  ["M9", 111.080, 450.000],
  ["M9", 111.080, 452.000],
  ["M9", 111.080, 454.000],
  ["M9", 111.080, 456.000],
  ["M9", 111.080, 458.000],
  ["M9", 61.080, 42.000],
  ["M9", 61.080, 44.000],
  ["M9", 61.080, 46.000],
  ["M9", 61.080, 48.000],
  ["M9", 61.080, 50.000],
  ["M9", 61.080, 52.000],
  ["M9", 61.080, 54.000],
  ["M9", 61.080, 56.000],
  ["M9", 61.080, 58.000],
  ["M9", 61.080, 92.000],
  ["M9", 61.080, 94.000],
  ["M9", 61.080, 96.000],
  ["M9", 61.080, 98.000],
  ["M9", 61.080, 100.000],
  ["M9", 61.080, 102.000],
  ["M9", 61.080, 104.000],
  ["M9", 61.080, 106.000],
  ["M9", 61.080, 108.000],
  ["M9", 61.080, 142.000],
  ["M9", 61.080, 144.000],
  ["M9", 61.080, 146.000],
  ["M9", 61.080, 148.000],
  ["M9", 61.080, 150.000],
  ["M9", 61.080, 152.000],
  ["M9", 61.080, 154.000],
  ["M9", 61.080, 156.000],
  ["M9", 61.080, 158.000],
  ["M9", 61.080, 192.000],
  ["M9", 61.080, 194.000],
  ["M9", 61.080, 196.000],
  ["M9", 61.080, 198.000],
  ["M9", 61.080, 200.000],
  ["M9", 61.080, 202.000],
  ["M9", 61.080, 204.000],
  ["M9", 61.080, 206.000],
  ["M9", 61.080, 208.000],
  ["M9", 61.080, 242.000],
  ["M9", 61.080, 244.000],
  ["M9", 61.080, 246.000],
  ["M9", 61.080, 248.000],
  ["M9", 61.080, 250.000],
  ["M9", 61.080, 252.000],
  ["M9", 61.080, 254.000],
  ["M9", 61.080, 256.000],
  ["M9", 61.080, 258.000],
  ["M9", 61.080, 292.000],
  ["M9", 61.080, 294.000],
  ["M9", 61.080, 296.000],
  ["M9", 61.080, 298.000],
  ["M9", 61.080, 300.000],
  ["M9", 61.080, 302.000],
  ["M9", 61.080, 304.000],
  ["M9", 61.080, 306.000],
  ["M9", 61.080, 308.000],
  ["M9", 61.080, 342.000],
  ["M9", 61.080, 344.000],
  ["M9", 61.080, 346.000],
  ["M9", 61.080, 348.000],
  ["M9", 61.080, 350.000],
  ["M9", 61.080, 352.000],
  ["M9", 61.080, 354.000],
  ["M9", 61.080, 356.000],
  ["M9", 61.080, 358.000],
  ["M9", 61.080, 392.000],
  ["M9", 61.080, 394.000],
  ["M9", 61.080, 396.000],
  ["M9", 61.080, 398.000],
  ["M9", 61.080, 400.000],
  ["M9", 61.080, 402.000],
  ["M9", 61.080, 404.000],
  ["M9", 61.080, 406.000],
  ["M9", 61.080, 408.000],
  ["M9", 61.080, 442.000],
  ["M9", 61.080, 444.000],
  ["M9", 61.080, 446.000],
  ["M9", 61.080, 448.000],
  ["M9", 61.080, 450.000],
  ["M9", 61.080, 452.000],
  ["M9", 61.080, 454.000],
  ["M9", 61.080, 456.000],
  ["M9", 61.080, 458.000],
  ["M9", 11.080, 42.000],
  ["M9", 11.080, 44.000],
  ["M9", 11.080, 46.000],
  ["M9", 11.080, 48.000],
  ["M9", 11.080, 50.000],
  ["M9", 11.080, 52.000],
  ["M9", 11.080, 54.000],
  ["M9", 11.080, 56.000],
  ["M9", 11.080, 58.000],
  ["M9", 11.080, 92.000],
  ["M9", 11.080, 94.000],
  ["M9", 11.080, 96.000],
  ["M9", 11.080, 98.000],
  ["M9", 11.080, 100.000],
  ["M9", 11.080, 102.000],
  ["M9", 11.080, 104.000],
  ["M9", 11.080, 106.000],
  ["M9", 11.080, 108.000],
  ["M9", 11.080, 142.000],
  ["M9", 11.080, 144.000],
  ["M9", 11.080, 146.000],
  ["M9", 11.080, 148.000],
  ["M9", 11.080, 150.000],
  ["M9", 11.080, 152.000],
  ["M9", 11.080, 154.000],
  ["M9", 11.080, 156.000],
  ["M9", 11.080, 158.000],
  ["M9", 11.080, 192.000],
  ["M9", 11.080, 194.000],
  ["M9", 11.080, 196.000],
  ["M9", 11.080, 198.000],
  ["M9", 11.080, 200.000],
  ["M9", 11.080, 202.000],
  ["M9", 11.080, 204.000],
  ["M9", 11.080, 206.000],
  ["M9", 11.080, 208.000],
  ["M9", 11.080, 242.000],
  ["M9", 11.080, 244.000],
  ["M9", 11.080, 246.000],
  ["M9", 11.080, 248.000],
  ["M9", 11.080, 250.000],
  ["M9", 11.080, 252.000],
  ["M9", 11.080, 254.000],
  ["M9", 11.080, 256.000],
  ["M9", 11.080, 258.000],
  ["M9", 11.080, 292.000],
  ["M9", 11.080, 294.000],
  ["M9", 11.080, 296.000],
  ["M9", 11.080, 298.000],
  ["M9", 11.080, 300.000],
  ["M9", 11.080, 302.000],
  ["M9", 11.080, 304.000],
  ["M9", 11.080, 306.000],
  ["M9", 11.080, 308.000],
  ["M9", 11.080, 342.000],
  ["M9", 11.080, 344.000],
  ["M9", 11.080, 346.000],
  ["M9", 11.080, 348.000],
  ["M9", 11.080, 350.000],
  ["M9", 11.080, 352.000],
  ["M9", 11.080, 354.000],
  ["M9", 11.080, 356.000],
  ["M9", 11.080, 358.000],
  ["M9", 11.080, 392.000],
  ["M9", 11.080, 394.000],
  ["M9", 11.080, 396.000],
  ["M9", 11.080, 398.000],
  ["M9", 11.080, 400.000],
  ["M9", 11.080, 402.000],
  ["M9", 11.080, 404.000],
  ["M9", 11.080, 406.000],
  ["M9", 11.080, 408.000],
  ["M9", 11.080, 442.000],
  ["M9", 11.080, 444.000],
  ["M9", 11.080, 446.000],
  ["M9", 11.080, 448.000],
  ["M9", 11.080, 450.000],
  ["M9", 11.080, 452.000],
  ["M9", 11.080, 454.000],
  ["M9", 11.080, 456.000],
  ["M9", 11.080, 458.000],
]
