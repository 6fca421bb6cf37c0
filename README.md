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

The routed tile (run `r13`, rebuilt as `r17`): spine edge west, element inputs east, the
history RAM in the north-east corner, the two weight RAMs west of the
transmit-bus band on the centre line, and the reorder and coefficient RAMs
east of it, each memory under its own dense M5 straps.

![Routed top](doc/images/dbf_top_routed.png)

The routed top (run `r20`; the picture is the same as that of `r19`): the west column (tiles 0 to 3, MY) and the east
column (tiles 4 to 7, R0) around the spine with the steering RAM, and the
column-end strips at both ends. `make pictures` draws both from the routed
databases.

## Status

Both levels pass their sign-off: `signoff run` gives **SIGNOFF PASS
dbf_tile** (runs `r16` and `r17`) and **SIGNOFF PASS dbf_top** (run `r20`),
each in `func` and `shift` at SS, TT and FF. Both also pass the release
bars (`signoff run --release`, commit `39232ce`). `signoff/pending` still
is empty: the planned sizes are now those of the locked limits. The top's hold margin at FF is +0.03 ps, on element inputs
that the rebudget has yet to move (see Open). The RTL was frozen at
`c19fbe8` and changed once after freeze, at `3c13377`, for a reason from a
sign-off report (see RTL freeze).

- **Tile.** Run `r17` rebuilt the tile from an empty build folder at the
  thread counts of `r13` and `r16` and repeated their figures at every stage.
  Its full `signoff run` with `--record` passed all 28 checks and left
  `runs/signoff.csv` unchanged. Setup +4.60 ps at SS and hold +2.28 ps at FF
  after extraction, IR drop 0.422% on VDD and 0.442% on VSS against 0.5%.
- **Top.** Run `r20` (RTL of `3c13377`, tile of `r17`) is the routed top of
  `r18` with the ECO stage of `2ef86bc` run again: its hold walk now reaches
  the launching register, and slowed the one miss of `r19` (the steering
  RAM's `ce_in`, -1.4 ps) to a pass. Its full `signoff run` with `--record`
  passed all 29 checks: setup +5.1 ps at SS, hold +0.03 ps at FF, IR drop
  2.04% on VDD and 1.87% on VSS against 2.5%, 0 routing violations, 0 judged
  DRC markers on 375 of 1,872 windows, `lvs`, `equiv`, `gatesim` and `power`
  (516.08 mW) met (`runs/r20_top_hold_walk.rst`). The full run on `r19`
  before it gave SIGNOFF OPEN with only that hold miss open.

Figures come from the runs named in the table (records in `runs/`, commits
in `runs/runs.rst`): the tile's from `r17` on commit `9ef7fdc`, the top's
from `r20`, whose database comes from the flow of `2ef86bc` and whose
sign-off ran on `445f800` with the hold row taken off the pending list (the
commit that records the run). CI (`.ci/run`) passed in full on `22a134b`,
in a fresh clone with an empty HOME: 13 steps, none failed, 972 s beside a
flat-timing run.

| target (specification) | limit | measured | source |
|---|---|---|---|
| clk, tile, after placement, SS 0.63 V 100 C | WNS >= -47 ps (5% of 943 ps) | +2.0 ps | r13 |
| clk, top, after placement, SS | WNS >= -47 ps | +0.1 ps | r18, flow SDC |
| setup, tile, extracted, SS | >= 0 | +4.6 ps | sign-off, r17 |
| hold, tile, extracted, every corner | >= 0 | +2.3 ps at FF | sign-off, r17 |
| slew, tile | 320 ps | met | sign-off, r17 |
| routing, tile | no overflow, no marker | 0 overflow, 0 markers | r17 |
| static IR drop, tile | 0.5% | 0.422% VDD, 0.442% VSS | sign-off, r17 |
| setup, top, extracted, SS | >= 0 | +5.1 ps | sign-off, r20 |
| hold, top, extracted, every corner | >= 0 | +0.03 ps at FF, +8.5 ps at TT | sign-off, r20 |
| slew, top | 320 ps | 316.4 ps worst, at SS | sign-off, r20 |
| routing, top | no overflow, no marker | 0 overflow, 0 markers; sign-off `routing` and `drc` met | r18; sign-off, r20 |
| static IR drop, top | 2.5% | 2.04% VDD, 1.87% VSS | sign-off, r20 |
| column-end and beam registers around the mean clock arrival | within 47 ps | strips 6.9 / 9.0 / 12.2 ps, beam 1.0 / 10.0 / 15.6 ps at SS / TT / FF (farthest register) | r20, `make top-arrivals` |
| tile partial sums, sustained | one every 4.0 cycles | 4.0 | tile bench `workload` |
| beam output, sustained | one every 4.0 cycles | 4.0 | top bench `workload` |
| transmit bus latency, both columns | at most 11, equal | 10 and 10 | top bench on `3c13377`, and the r20 netlist |
| partial-sum register to beam output | at most 7 cycles | 6 register stages for every tile | `check-targets`, r17 and r20 netlists |
| tile outline and start utilization | 1.6:1, 52% | 165.19 x 103.14 um core (1.602), 52.0% | `check-targets`, r17 |
| channels between tiles | at most 10 um | 5.96 to 6.01 um | `check-targets`, r20 |
| bus pin alignment, MY and R0 | aligned | 104 of 104 bits, 0 um offset, six pairs | `check-targets`, r20 |
| SLVT share | at most 28% per level | tile 10.6%, top 7.3% of cells | `check-targets`, r17 and r20 |
| tile size | planned 46,000 cells (first estimate 27,000) | 45,906 synthesized | r17 |
| spine size | planned 54,400 cells (first estimate 18,000) | 54,377 synthesized (54,368 by sign-off's count) | r18 |
| RTL coverage, both levels | 90% lines and branches | pass | sign-off, r17 and r20 |
| mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off, r17 |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off, r20 |
| sign-off, both levels | SIGNOFF PASS | tile PASS, top PASS | r17, r20 |

Most top figures after the tree use the flow SDC. That SDC differs from
`func` only in leaving `scan_en` and `test_mode` free.

## RTL freeze

The RTL was frozen at `c19fbe8`, after the first full pass through both
levels. From there on an RTL change needs a reason from a report, a review
or a failing test, written in its commit and its run record.

Changes after freeze:

- `3c13377`: the read port of `K` and `R` in the correction block is
  registered, and a read of either waits one more `clk` cycle in the register
  file. Reason: the worst setup path of `r12` at sign-off (-44.4 ps at SS)
  ran from a gain register through the 32-to-1 read mux to the register
  file's read data at the north end of the spine, and the ECO stage left it
  at -35.6 ps. Run `r18` records the effect: the path has left the list,
  and setup after placement went from -11.2 ps (`r15`) to +0.1 ps. The tile
  RTL is unchanged.

## Closed and open

Closed:

- Specification, interface description, design-review table and budget
  record (`doc/`).
- Bit-accurate reference model with self-checks (`model/`).
- RTL of both levels at full size (`rtl/`), frozen, one change after freeze.
- Testbenches of both levels (`tb/`). `signoff run --only
  lock,design,bench,coverage,mutants` passes at both levels, as do the full
  runs of `r17` and `r20`, and coverage is in CI. The surviving mutants are listed below.
- The tile, signed off: **SIGNOFF PASS dbf_tile** on run `r17`, its back
  end to GDS and views, one corner a session, with an ECO stage (`5_4_eco`)
  and a grid ECO stage (`5_5_grid_eco`). The flow repeats its figures from
  an empty build folder at fixed thread counts.
- The top, signed off: **SIGNOFF PASS dbf_top** on run `r20`, its back end
  to GDS on the tile's views: port buffers, a clock tree balanced to the
  tile's insertion, a grid above M7 on the tiles' pins and the bump grid,
  routing with no marker, an ECO stage that balances the tree on extracted
  wires and repairs setup, hold and slew by threshold swaps alone, fill with
  every threshold voltage, the GDS merged with the tile's, and the clock
  arrivals of the column-end and beam registers at SS, TT and FF
  (`make top-arrivals`).
- Own checks, each seen to fail on a bad input:
  - a four-state reset run at each level (top on `3c13377`);
  - the scan shift through the tile's four chains on its final database
    (`r17`: 4 chains, 6,602 flops);
  - the scan shift through the top's twelve chains, 60,339 flops and 24
    lockup latches, on the final database of run `r20`;
  - the floorplan check;
  - flat timing with `read_spef -path` for each tile, on the final netlists
    of `r19` and of `r20` with the tile of `r17`, in all eight placements
    (`doc/budget.rst`);
  - the plan's targets that `signoff` does not measure (`check-targets`); on
    `r17` and `r20` it passes every target, the top's IR-drop share taken
    from the sign-off run of `r20`.
- `make signoff` runs every level to GDS, both sign-off runs and the own
  checks (not yet in one go; see Open).
- The release bars, on commit `39232ce`: `signoff run --release` gives
  **SIGNOFF PASS dbf_tile** (29 checks, its `record` check matching all 15
  recorded figures; `runs/r17_tile_rebuild.rst`) and **SIGNOFF PASS
  dbf_top** (30 checks, 22 of 22 figures; `runs/r20_top_hold_walk.rst`).
- CI in three lanes side by side (function checks, the tile's physical
  checks, the top's synthesis), under the aim of 20 minutes: 13 steps in
  972 s on `22a134b` in a fresh clone with an empty HOME (23.5 minutes on
  `ee685a5`, 943 s on the landing of `a8fd819`).

Open (the cell counts also in `signoff/pending`):

- **Top hold margin.** Hold at FF passes by +0.03 ps, on the element input
  `elem_q[225]` of `u_tile4`. In the ECO stage's second pass, 162 element
  inputs of six tiles (most of them of `u_tile0` and `u_tile4`) were under
  2 ps with no cell left that the stage could slow, and flat timing puts
  the same group at -3.1 ps inside the tiles. The fix belongs to the
  rebudget.
- **Rebudget.** Flat timing on `r19` with the tile of `r17` (the budget
  record's "before" column) misses setup only in the tiles' reset and scan
  group, worst -42.0 ps in `u_tile5` on a chain's first SI in `func`, and
  hold by at most 3.1 ps on element inputs of `u_tile0` and `u_tile4`. The
  rebudget itself is not done. Flat timing on `r20` gives the same tile
  figures; only the spine's hold moved, from -1.4 to +2.2 ps.
- **`make signoff` in one go.** Its steps have each run, on the runs named
  above, but never as one command from an empty build folder. At the
  pinned thread counts the steps add up to about seven hours (tile to views
  2.2 h, tile sign-off 0.4 h, top to GDS 2 h, top sign-off 1.4 h, own checks
  about 1 h), more than fits between two stops of the build machine.
- **Surviving mutants.** Tile 104 and 110 and top 0, 90, 105 and 109 change
  nothing at the ports that the benches can see. Each was shown equivalent
  in a scratch proof (a miter of the original and mutated module, proved
  with ABC's `pdr` or `dprove` under the input limits that the design
  guarantees; top 0 by arithmetic alone). The proofs are not kept in the
  repository. Top 109 could be killed at the tile level if the interface
  description said what `corr_i` holds between bursts.
- **Row drives merged in synthesis.** The top's four row drives hold
  equal registers, and the flat synthesis keeps one set of them (417 flops
  fewer than with the units kept), so all eight tiles are driven from the
  same registers except `wr_valid`. The routed top meets timing with it,
  but the per-row copies that the RTL describes do not reach the layout.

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
| `make top-arrivals` | clock arrivals of the final top at SS, TT and FF |
| `make signoff` | every level to GDS, `signoff run` at each level, and the own checks |
| `make check-scan-tile`, `make check-scan-top` | scan shift through every chain |
| `make flat-timing` | both levels timed flat in OpenSTA at SS and FF |
| `make check-targets` | the plan's targets that `signoff` does not measure |
| `make pictures` | the layout pictures in `doc/images/` from the routed databases |

The build folder `build/` is made by the flow and is never committed.
