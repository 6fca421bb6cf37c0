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

![Routed tile](doc/images/dbf_tile_routed.png)

The routed tile (run `r11`): spine edge west, element inputs east, the
history RAM in the north-east corner, the two weight RAMs west of the
transmit-bus band on the centre line, and the reorder and coefficient RAMs
east of it, each memory under its own dense M5 straps.

![Placed top](doc/images/dbf_top_placed.png)

The placed top (run `r12`): the west column (tiles 0 to 3, MY) and the east
column (tiles 4 to 7, R0) around the spine with the steering RAM, and the
column-end strips at both ends.

## Status

The design is **not signed off**, and the RTL is **not frozen**.

- **Tile.** It is routed to GDS with its hand-off views (run `r04`). The
  full `signoff run` on it, with `--record`, passes 25 checks, including
  gatesim, equiv, rtl, structure, crossings, drc and lvs. It fails `ir` and
  leaves `slack` and `electrical` open. The `ir` row was added to the pending
  list after that run began. Later work on those three:
  - `ir` passes on the rebuilt tile of run `r11`, at 0.49%.
  - Hold passes in `r11`.
  - Setup at SS still misses in the weighting products (-25.8 ps in `r11`).
  - 48 pins of one 100-load net are over the slew limit.
- **Top.** With the carry-save multipliers it meets its placement target
  (-14.3 ps, run `r12`). It has its clock tree, and global routing ends with
  no overflow. Detailed routing was still running when these figures were
  written, so the top has no GDS and no `signoff run`.

Figures come from the runs named in the table (records in `runs/`, commits
in `runs/runs.rst`). Testbench and check figures come from CI on commit
`f41103f`, run in a fresh clone with an empty HOME: 13 steps passed, 0 failed,
in 39.5 minutes.

| target (specification) | limit | measured | source |
|---|---|---|---|
| clk, tile, after placement, SS 0.63 V 100 C | WNS >= -47 ps (5% of 943 ps) | -7.8 ps, TNS -31.3 ps | r02 |
| clk, top, after placement, SS | WNS >= -47 ps | -14.3 ps, TNS -58.9 ps | r12 |
| setup, tile, extracted, SS | >= 0 | -25.8 ps on 8 endpoints (r11); -9.5 ps on 6 (r04) | sign-off |
| hold, tile, extracted, every corner | >= 0 | met, +5.4 ps at FF (r11); -17.1 ps at FF (r04) | sign-off |
| slew, tile | 320 ps | 48 pins over, worst 368 ps (r11) | sign-off |
| routing, tile | no overflow, no marker | 0 overflow, 0 violations | r04, r11 |
| static IR drop, tile | 0.5% | 0.49% on VSS, 0.42% on VDD (r11); 1.39% (r04) | sign-off |
| setup, top, SS | >= 0 | -21.7 ps at global route, flow SDC | r12 |
| hold, top, FF | >= 0 | -8.3 ps at global route | r12 |
| routing, top | no overflow, no marker | 0 overflow at global route; detailed routing not finished | r12 |
| static IR drop, top | 2.5% | not measured | |
| column-end and beam registers around the mean clock arrival | within 47 ps | within 13.2 ps at SS, 14.2 ps at FF | r12, global route |
| tile partial sums, sustained | one every 4.0 cycles | 4.0 | tile bench `workload` |
| beam output, sustained | one every 4.0 cycles | 4.0 | top bench `workload` |
| transmit bus latency, both columns | at most 11, equal | 10 and 10 | top bench |
| partial-sum register to beam output | at most 7 cycles | 6 register stages for every tile | `check-targets`, netlist |
| tile outline and start utilization | 1.6:1, 52% | 165.456 x 103.410 um (1.600), 52.0% | `check-targets` |
| channels between tiles | at most 10 um | 5.98 to 6.03 um | `check-targets` |
| bus pin alignment, MY and R0 | aligned | 104 of 104 bits, 0 um offset, six pairs | `check-targets` |
| SLVT share | at most 28% per level | tile 11.4%, top 9.4% of cells | `check-targets` |
| tile size | planned 27,000 cells | 46,257 synthesized | r02 |
| spine size | planned 18,000 cells | 53,666 synthesized | r09 |
| RTL coverage, both levels | 90% lines and branches | pass; top 100% | CI |
| mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | CI |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | r09 function run |
| sign-off, both levels | SIGNOFF PASS | tile: SIGNOFF FAIL, 25 checks passed, ir failed, slack and electrical open; top: not run | tile full run on r04, commit `f41103f` |

Most top figures after the tree use the flow SDC. That SDC differs from
`func` only in leaving `scan_en` and `test_mode` free.

## Closed and open

Closed:

- Specification, interface description, design-review table and budget
  record (`doc/`).
- Bit-accurate reference model with self-checks (`model/`).
- RTL of both levels at full size (`rtl/`). The spine's multipliers keep
  carry-save pairs, which met the top's placement target in the third attempt
  (r05, r07 and r09 are the three attempts).
- Testbenches of both levels (`tb/`). `signoff run --only
  lock,design,bench,coverage,mutants` passes at both levels, and coverage is
  in CI.
- The tile's back end: a clock tree with the memories on their own buffers,
  routing on M2 to M6, fill, GDS, views one corner a session, and an ECO
  stage (`5_4_eco`) that repairs only on a miss.
- The top's back end to global routing, on the routed tile's views:
  - port buffers beside their pins;
  - a clock tree with equal branches, balanced to the tile's insertion;
  - bump sources for the IR check.
  The detailed-routing, fill, final and GDS stages are written.
- Own checks, each seen to fail on a bad input:
  - a four-state reset run at each level;
  - the scan shift through the tile's four chains on its final database;
  - the scan shift through the top's twelve chains, 59,671 flops and 24
    lockup latches, on the placed top of run `r12`;
  - the floorplan check;
  - flat timing with `read_spef -path` for each tile;
  - the plan's targets that `signoff` does not measure (`check-targets`).
- `make signoff` runs every level to GDS, both sign-off runs and the own
  checks.

Open (also in `signoff/pending`):

- **Tile setup at SS.** The weighting products' low partial products miss
  by 9.5 to 25.8 ps after extraction. They need the carry-save form that the
  spine's multipliers now use. This is an RTL change, so the RTL is not
  frozen.
- **Tile slew.** `net4253` (100 loads on one BUFx10) breaks the slew limit
  after routing. A fanout limit in the flow SDC would split it.
- **ECO stage is too slow.** One round's detailed routing sweeps the whole
  tile and takes about two hours (run `r08`), so the ECO has not corrected a
  routed tile.
- **Top layout.**
  - Detailed routing, fill, GDS and the full `signoff run`.
  - Flat timing on the final netlists and the rebudget.
  - The top's IR drop.
  - The top scan shift on its final database.
- **Flat timing before the rebudget** (`doc/budget.rst`) was taken with the
  top's wires estimated from the global routes, not extracted.
- **Cell counts.** Both levels exceed their planned cell counts (tile 1.7
  times, spine 3.0 times). The locked limits state both planned counts at
  twice the specification's figures.
- **CI time.** About 40 minutes against an aim of 20.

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
| `make tile-gds tile-views` | tile to GDS, with its LEF and Liberty for the top |
| `make top-gds` | top to GDS, merged with the tile's |
| `make signoff` | every level to GDS, `signoff run` at each level, and the own checks |
| `make check-scan-tile`, `make check-scan-top` | scan shift through every chain |
| `make flat-timing` | both levels timed flat in OpenSTA at SS and FF |
| `make check-targets` | the plan's targets that `signoff` does not measure |

The build folder `build/` is made by the flow and is never committed.
