# Cayenne-DBF

Cayenne-DBF is the receive digital beamformer and channelizer of a spot-beam
navigation payload, in ASAP7 at 1.06 GHz. It takes 32 antenna elements of
12-bit I/Q at 66.25 Msps, splits each into 16 channels with a polyphase
filter bank and a 16-point FFT, weights every channel into four steerable
beams, and sums the weighted channels over the array into one 40-bit complex
beam-channel sample every 4 cycles. Eight identical hardened element tiles
(`dbf_tile`) stand in two columns around a spine that holds the array sum,
the calibration loop, the SECDED steering-weight store and the APB4 port
(`dbf_top`).

![Placed tile](doc/images/dbf_tile_placed.png)

The placed tile (run `r02`): spine edge west, element inputs east, the
history RAM in the north-east corner, the two weight RAMs west of the
transmit-bus band on the centre line, and the reorder and coefficient RAMs
east of it. The placed top (run `r05`) is in
`doc/images/dbf_top_placed.png`.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size on the floorplan of the plan, with `TAPS = 6`. The tile is also
routed and streamed to GDS with its hand-off views (run r04), and misses
setup by 9.5 ps and hold by 17.1 ps after extraction. The top has a clock
tree with equal branches but is not routed. No full `signoff run` has been
made at either level, and the RTL is not frozen.

Figures come from the runs named in the last column (records in `runs/`),
at the commits given there. The testbench and check figures are from the
CI run of commit `56a3cba` (13 steps passed, 0 failed, 38 minutes).

| target (specification) | limit | measured | source |
|---|---|---|---|
| clk, tile, after placement, SS 0.63 V 100 C | WNS >= -47 ps (5% of 943 ps) | WNS -7.8 ps, TNS -31.3 ps | run r02 |
| clk, top, after placement, SS | WNS >= -47 ps | WNS -49.8 ps, TNS -303 ps (missed by 2.8 ps) | run r05 |
| clk after routing, tile, extracted | setup and hold met at every corner | setup -9.5 ps at SS, hold -17.1 ps at FF | run r04 |
| routing, tile | no overflow, no DRC marker | 0 overflow, 0 detailed-routing violations, M6 top | run r04 |
| clk after routing, top | 943 ps met | not routed | run r06 |
| column-end and beam registers around the mean clock arrival | within 47 ps | within 11 ps at SS, 7 ps at FF (on the r03 placement) | run r06 |
| tile partial sums, sustained | one every 4.0 cycles | 4.0 | tile bench `workload` |
| beam output, sustained | one every 4.0 cycles | 4.0 | top bench `workload` |
| transmit bus latency, both columns | at most 11, equal | 10 and 10 | top bench, every run |
| partial-sum register to beam output | at most 7 cycles | 6 by construction (plan, Latencies), no script measures it yet | |
| tile outline and start utilization | 1.6:1, 52% | 165.456 x 103.410 um (1.600), 52.0% | run r02, floorplan check |
| channels between tiles | at most 10 um | 5.98 to 6.03 um | run r03 |
| SLVT share, tile | at most 28% | 11.3% after placement | run r02 |
| SLVT share, top | at most 28% | not measured | |
| static IR drop | 0.5% tile, 2.5% top | not run | |
| tile size | planned 27,000 cells | 46,257 synthesized | run r02 |
| spine size | planned 18,000 cells | 54,468 synthesized | run r05 |
| RTL coverage, both levels | 90% lines and branches | pass at both levels | `signoff --only coverage` |
| mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff --only mutants` |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | `signoff --only mutants` |
| sign-off, both levels | SIGNOFF PASS | not run | |

## Closed and open

Closed:

- Specification, interface description, design-review table and budget
  record (`doc/`).
- Bit-accurate reference model with self-checks (`model/`).
- RTL of both levels at full size (`rtl/`).
- Testbenches of both levels (`tb/`): `signoff run --only
  lock,design,bench,coverage,mutants` passes at both levels.
- Own checks: four-state reset runs of both levels, the tile's scan shift
  through its four chains, and the floorplan check, each seen to fail on a
  bad input.
- CI (`make ci`): the function checks, the own checks, the tile flow through
  detailed placement, the top's synthesis and `signoff run --early` at both
  levels.

Open (also in `signoff/pending`):

- Top placement within 5% of the period: -49.8 ps against -47 ps, on the
  correction filter's multipliers (run r05).
- The tile's last 9.5 ps of setup, 17.1 ps of hold and 48 slew misses,
  for an ECO stage on the routed database.
- Routing and GDS of the top, the full sign-off run at both levels, flat
  timing in all eight placements and the rebudget.
- Both levels exceed their planned cell counts (tile 1.7 times, spine 3.0
  times). The locked limits state both planned counts at twice the
  specification's figures.
- CI takes about 38 minutes against an aim of 20, most of it the tile's
  global placement and the top's mutants.
- RTL freeze.

## Use

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and ORFS (`$FLOW_HOME`), Yosys
with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing (the test command) |
| `make model-test` | reference model self-checks |
| `make cases` | regenerates the testbench vectors in `tests/cases/` |
| `make sim-tile TEST=workload` | one tile testbench run in Verilator |
| `make sim-top TEST=workload` | one top testbench run in Verilator |
| `make tile-place` | tile from RTL through detailed placement |
| `make top-place` | top from RTL through detailed placement |

The build folder `build/` is made by the flow and is never committed.
