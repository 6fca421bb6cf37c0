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

The routed tile (run `r21`): spine edge west, element inputs east, the
history RAM in the north-east corner, the two weight RAMs west of the
transmit-bus band on the centre line, and the reorder and coefficient RAMs
east of it, each memory under its own dense M5 straps.

![Routed top](doc/images/dbf_top_routed.png)

The routed top (run `r20`; the picture is the same as that of `r19`): the west column (tiles 0 to 3, MY) and the east
column (tiles 4 to 7, R0) around the spine with the steering RAM, and the
column-end strips at both ends. `make pictures` draws both from the routed
databases.

## Status

The port budgets were set once more from flat timing, and both levels were
built again on the one rebudgeted constraint set (`04c152a`), at 12 threads,
by `make signoff`:

- **Tile `r21`: SIGNOFF PASS dbf_tile**, 28 checks, in `func` and `shift` at
  SS, TT and FF. Setup +7.63 ps at SS, hold +3.01 ps at FF, IR drop 0.442%
  against 0.5%, 61.14 mW (`runs/r21_tile_rebudget.rst`).
- **Top `r22`: not signed off.** Built to GDS on the tile's views; its sign-off
  failed only on hold, by 2.5 ps at FF on two element inputs of row 1
  (`u_tile5/elem_valid[2]`) and by 1.7 ps at SS on one scan input
  (`scan_in[8]` to `west_south[103]`), and was stopped after 25 of its
  checks (`runs/r22_top_rebudget.rst`). Setup met at every corner. The
  routed tree reaches row 1 about 20 ps late, which uses the element inputs'
  tile-side hold.
- **Top `r23`:** the new hold-repair stage (`5_5_hold_eco`) on `r22`'s
  routed database inserted 35 delay cells, but its detailed routing did not
  converge (64 spacing markers) and the run was stopped (see Open). The top
  is therefore not signed off on the rebudgeted set. Its last sign-off, **SIGNOFF PASS
  dbf_top** on run `r20` (first budget), is kept in its record.

The rebudget removed every flat miss in the reset-and-scan group: SI of a
chain's first flop is unobservable in `func` (SE is held at 0), but
`SDFHx1`'s Liberty keeps an unconditioned setup arc on it, so both `func`
SDCs now mark setup on the scan joints as false there, with the proof in
the SDC and the budget record. The element inputs' hold moved into the
tile (minimum input delay -20 ps). Flat timing now runs at SS, TT and FF
in `func` and `shift`; on `r22` with `r21` every figure is at least 0 but
row 1's element-input hold (-7.3 ps in `u_tile5`, -5.6 ps in `u_tile1`),
the same cause as the top's own miss. The earlier sign-offs of the first budget,
tile `r17` and top `r20` with their release runs on `39232ce`, are kept in
their run records. `signoff/pending` is empty.

Figures come from the runs named in the table (records in `runs/`, commits
in `runs/runs.rst`). The flow and constraints of `r21` and `r22` are those
of `43727fa`; the sign-off runs were made in a clean checkout of that
commit. CI (`.ci/run`) last passed in full on `22a134b` (13 steps, 972 s).
The proofs joined its top lane on `17f6dff`; `make proofs proofs-fault`
passed in a fresh clone of `a636422` with an empty HOME (all six
equivalent, the fault not equivalent), but the full CI has not run since.

| target (specification) | limit | measured | source |
|---|---|---|---|
| clk, tile, after placement, SS 0.63 V 100 C | WNS >= -47 ps (5% of 943 ps) | +2.0 ps | r13 |
| clk, top, after placement, SS | WNS >= -47 ps | +0.1 ps | r18, flow SDC |
| setup, tile, extracted, SS | >= 0 | +7.6 ps | sign-off, r21 |
| hold, tile, extracted, every corner | >= 0 | +3.0 ps at FF | sign-off, r21 |
| slew, tile | 320 ps | met | sign-off, r21 |
| routing, tile | no overflow, no marker | 0 overflow, 0 markers | r21 |
| static IR drop, tile | 0.5% | 0.442% (worse net) | sign-off, r21 |
| setup, top, extracted, SS | >= 0 | met at every corner (+5.65 ps at the final stage, flow SDC) | sign-off, r22 |
| hold, top, extracted, every corner | >= 0 | **-2.5 ps at FF, -1.7 ps at SS** (open; +0.03 ps at FF on r20) | sign-off, r22 |
| slew, top | 320 ps | met | sign-off, r22 (`electrical`); 316.4 ps worst on r20 |
| routing, top | no overflow, no marker | 0 overflow, 0 markers; sign-off `routing` and `drc` met | r18; sign-off, r20 |
| static IR drop, top | 2.5% | met (`ir`); 2.04% VDD, 1.87% VSS on r20 | sign-off, r22; r20 |
| column-end and beam registers around the mean clock arrival | within 47 ps | strips 6.9 / 9.0 / 12.2 ps, beam 1.0 / 10.0 / 15.6 ps at SS / TT / FF (farthest register) | r20, `make top-arrivals` |
| tile partial sums, sustained | one every 4.0 cycles | 4.0 | tile bench `workload` |
| beam output, sustained | one every 4.0 cycles | 4.0 | top bench `workload` |
| transmit bus latency, both columns | at most 11, equal | 10 and 10 | top bench, sign-off run of r22 |
| partial-sum register to beam output | at most 7 cycles | 6 cycles for every tile, measured at the ports | top and tile benches, sign-off run of r22 |
| tile outline and start utilization | 1.6:1, 52%, at most 17,050 um2 | 165.19 x 103.14 um die (1.602), 52.0%, 17,037.3 um2 | `check-targets`, r17; sign-off, r21 |
| channels between tiles | at most 10 um | 5.96 to 6.01 um | `check-targets`, r20 |
| bus pin alignment, MY and R0 | aligned | 104 of 104 bits, 0 um offset, six pairs | `check-targets`, r20 |
| SLVT share | at most 28% per level | tile 10.6%, top 7.3% of cells | `check-targets`, r17 and r20 |
| tile size | planned 46,000 cells (first estimate 27,000) | 45,906 synthesized | r17 |
| spine size | planned 54,400 cells (first estimate 18,000) | 54,377 synthesized (54,368 by sign-off's count) | r18 |
| RTL coverage, both levels | 90% lines and branches | pass | sign-off, r17 and r20 |
| mutants, tile | 26 of 30, 14 of 20 | 100%, control 90% | sign-off, r21 |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off, r20 |
| sign-off, both levels | SIGNOFF PASS | tile PASS; top FAIL on hold (PASS on the first budget, r20) | r21, r22 (r20) |
| flat timing, all placements, SS, TT and FF, `func` and `shift` | every figure >= 0 | all but row 1's element-input hold, -7.3 ps (`u_tile5`) | `make flat-timing`, r22 with r21 |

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

- Specification, interface description, design-review table, budget record
  with the rebudget's before and after columns, and the integration notes
  (`doc/`).
- Bit-accurate reference model with self-checks (`model/`).
- RTL of both levels at full size (`rtl/`), frozen, one change after freeze.
- Testbenches of both levels (`tb/`), coverage in CI. The partial-sum to
  beam latency is measured at the ports (6 cycles for every tile), from the
  tile bench's element-to-psum constant (225 edges) and the top bench's
  element-to-beam time. The tile bench checks what `corr_*` hold between
  bursts.
- Proofs of the six mutants that survive sign-off's mutant runs (tile 104
  and 110, top 0, 90, 105 and 109), kept in `tests/proofs/` and run by
  `make proofs` (about 9 minutes; top 105 by k-induction on a written
  invariant), each seen to fail on a weakened limit or a real fault.
- The rebudget (`doc/budget.rst`): the reset-and-scan misses traced to the
  unconditioned SI arc and closed by a proved `func`-only exception, the
  element inputs' hold moved into the tile. One set serves `func`, `shift`
  and all eight placements.
- The tile on that set, **SIGNOFF PASS dbf_tile** on run `r21`, its back
  end to GDS and views, one corner a session, with an ECO stage and a grid
  ECO stage. The flow repeats its figures at a fixed thread count (`r17`
  against `r13` and `r16`).
- The top's flow to GDS on the tile's views: port buffers, a clock tree
  balanced to the tile's insertion, a grid above M7 on the tiles' pins and
  the bump grid, routing with no marker, an ECO stage that balances the
  tree on extracted wires and repairs setup, hold and slew by threshold
  swaps, a hold-repair stage that inserts delay cells and routes them
  (`5_5_hold_eco`, new), fill with every threshold voltage, the GDS merged
  with the tile's, and the clock arrivals of the column-end and beam
  registers at SS, TT and FF (`make top-arrivals`, sharing its table code
  with the stages). The ECO log's -1,640.9 ps was a worst-slack read at an
  SE pin whose path has +8,295 ps; the stages now take the worst slack from
  the paths.
- Own checks, each seen to fail on a bad input: a four-state reset run at
  each level; the scan shift through the tile's four chains (`r21`) and the
  top's twelve chains; the floorplan check; flat timing at SS, TT and FF in
  `func` and `shift`, setup and hold, in all eight placements with the
  top's own ports and the column ends; the plan's targets that `signoff`
  does not measure (`check-targets`); the per-unit size breakdown
  (`make size-breakdown`); the hand-off check (`make handoff-check`).
- Planned sizes: 46,000 cells a tile and 54,400 for the top, the corrected
  figures of the locked limits, with the per-unit breakdown in the plan.
- `make signoff` runs the tile's layout, then the tile's sign-off beside the
  top's layout, then the top's sign-off beside the own checks.
- CI in three lanes side by side (function checks, the tile's physical
  checks, the top's synthesis and the proofs), 13 steps in 972 s on
  `22a134b` in a fresh clone with an empty HOME, before the proofs joined.

Open:

- **Top sign-off on the rebudgeted set.** The top `r22` fails hold by 2.5 ps at
  FF (row 1's element inputs) and 1.7 ps at SS (one scan input), and flat
  timing shows the same row-1 miss (-7.3 ps). Run `r23` tried to repair both with
  delay cells on the routed database (35 cells on 70 nets). Its detailed
  routing stopped once on a pin without an access point (DRT-1231 on
  `u_bridge_clk.command_address[9]`), took that net's wires off, started
  again and then stayed at 64 markers through 13 of its last iterations,
  so it was stopped. The markers are all M1 and M2 spacing to the supply
  rails, spread over the strips and the spine far from the new cells, so
  the stage's incremental route disturbs wires it should keep; this is not
  traced yet. The top is not signed off on the rebudgeted set. Until they pass, the rebudget's last step, both levels signed
  off on one set, is open.
- **`make signoff` in one go, within 5 hours.** The run of `43727fa`
  started from the built tile, so it is not from an empty build folder, and
  its top sign-off step was stopped once the top's hold was known to fail
  (`runs/r22_top_rebudget.rst`). Its step times give the critical path from
  empty at the reference thread counts: tile synthesis 0.1 h, tile layout
  to views 1.9 h (the ECO stage's routing of 38 nets took 30 minutes of
  it), top layout 2.2 h (detailed routing 1 h even at 12 threads), the
  hold-repair stage about 0.5 h, top sign-off about 1.5 h and the plan
  targets 0.25 h, about 6.4 hours, over the 5 hours asked. The tile's
  sign-off (43 minutes at 3 threads) and the own checks already run beside
  the top's steps.
- **Row-1 clock after routing.** The routed tree of `r22` delivered the clock
  to row 1 41 ps after the register mean at SS (20 ps in `r20`), with the
  branch buffers already at SLVT; the hold-repair stage now covers the
  element inputs that this leaves short, but the cause, the branch's routed
  wires, is not traced.
- **Row drives merged in synthesis.** The top's four row drives hold
  equal registers, and the flat synthesis keeps one set of them (417 flops
  fewer than with the units kept), so all eight tiles are driven from the
  same registers except `wr_valid`. The routed top meets timing with it,
  but the per-row copies that the RTL describes do not reach the layout.
- **Hand-off views.** `handoff/` was generated from tile `r17` and top `r20`;
  it is regenerated once the top signs off on the rebudgeted set.
- **Memory kill.** The hold-repair stage's detailed routing takes about
  24 GB; beside the top's sign-off and two flat-timing sessions it was
  killed by the kernel (run `r23`, first try). It ran again once the top's
  sign-off of `r22` had been stopped.
- **Plan targets on `r22`.** `check-targets` passed every target on `r22`,
  but took the top's IR-drop share from the last top sign-off that
  finished (the release run of `r20`), since that of `r22` was stopped.

## Use

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and ORFS (`$FLOW_HOME`), Yosys
with `read_slang`, SymbiYosys with ABC and Yices (the proofs), OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3.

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
| `make flat-timing` | both levels timed flat in OpenSTA at SS, TT and FF, `func` and `shift` |
| `make check-targets` | the plan's targets that `signoff` does not measure |
| `make pictures` | the layout pictures in `doc/images/` from the routed databases |
| `make proofs` | equivalence proofs of the mutants that survive sign-off |
| `make size-breakdown` | cells, area and flops by unit at both levels |
| `make handoff`, `make handoff-check` | the hand-off views in `handoff/` and their check |

The build folder `build/` is made by the flow and is never committed.
