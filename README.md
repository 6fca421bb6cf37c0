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

The routed tile (run `r29`): spine edge west, element inputs east, the
history RAM in the north-east corner, the two weight RAMs west of the
transmit-bus band on the centre line, and the reorder and coefficient RAMs
east of it, each memory under its own dense M5 straps.

![Routed top](doc/images/dbf_top_routed.png)

The routed top (run `r29`): the west column (tiles 0 to 3, MY) and the east
column (tiles 4 to 7, R0) around the spine with the steering RAM, and the
column-end strips at both ends. `make pictures` draws both from the routed
databases.

## Status

The current RTL mends six defects found against the interface after release
1.0 (`57ba9da`, `9a87aa1` and `abab95f`; see RTL freeze below). Run `r30` is
`make signoff SIGNOFF_FLAGS=--release` in a clean worktree of `a7058f4` with
an empty build folder, in one go (10,220 s, `runs/r30_array_test.rst`).
`a7058f4` adds the top test `array` to the bench (see Closed below); RTL,
constraints and flow are those of run `r29` at `1c9fa19`
(`runs/r29_release_run.rst`), and every figure of `r30` below equals
`r29`'s:

- **Tile `r30`: SIGNOFF PASS dbf_tile** with `--release`, 29 checks, in
  `func` and `shift` at SS, TT and FF. Setup +5.72 ps at SS, hold +2.18 ps at
  FF, IR drop 0.443% against 0.5%, 61.60 mW, on the outline frozen at `r17`
  (utilization 0.525 at the floorplan).
- **Top `r30`: SIGNOFF PASS dbf_top** with `--release`, 30 checks, its
  bench and gate-level runs with `array` among them. Setup
  +6.75 ps at SS, hold +3.96 ps at FF, IR drop 2.06% / 1.88% against 2.5%,
  520.31 mW. The ECO stage left -5.93 ps on a multiplier register of the
  update engine in the west north strip; the hold stage's setup repair
  closed it, and the skew ECO stage found nothing to do.
- **Flat timing on `r30`**: 1,092 figures at SS, TT and FF in `func` and
  `shift`, none below 0 (worst +3.0 ps, a hold path inside each tile's
  correlator at FF). The scan shift of the top (12 chains, 60,795 flops),
  the tile's scan, four-state and floorplan checks and `check-targets`
  passed in the same run.
- The hand-off (`handoff/`) and the integration notes (`doc/handoff.rst`)
  are regenerated from `r30`. The layout pictures are drawn from `r29`.
- Release 1.0 (run `r26` on `8245209`, SIGNOFF PASS at both levels with
  `--release`, `runs/r26_release_1_0.rst`) stands for the RTL before the mend.

The first attempt at `abab95f` (`r29a`) stopped in the tile's ECO stage:
after 15 threshold swaps the route of 39 nets kept 139 spacing markers
between clock nets that carry the tree builder's double-spacing rule and the
supply rails. The stage now drops that rule from the routed clock nets before
its route, as the top's hold stage does since `r24` (`1c9fa19`), and the
release run started again from an empty build folder.

Runs `r27` and `r28` found further faults of the flow, each mended and
recorded in `runs/r27_rtl_change_first.rst` and `runs/r28_rtl_change.rst`:

- The tile floorplan sized the die from the synthesized area, so new cells
  grew it past the plan's 17,050 um2 and the top past its 181,300 um2
  (`r27`). The outline is now the frozen one, and the utilization moves
  instead.
- The top's tree stage could leave a strip's H-tree buffers beyond the die
  edge (`r27`), and now moves them onto the edge rows before legalization.
- The tile's ECO stage lost the wires of the nets of threshold-swapped cells
  when no cell changed its footprint, and now routes every net left without
  wires. The tile's grid ECO stage judged a removed via stack again in its
  second check, and now judges only the stacks it keeps.
- The top's setup miss on the update engine's multiplier registers (`r28`)
  is repaired in the hold stage ahead of hold repair, and a skew ECO stage
  (`5_6_skew_eco`) can take a capture clock leaf buffer one threshold
  slower; in `r29` it swapped none.

The rebudgeted constraint set of release 1.0 is unchanged: SI of a chain's
first flop is unobservable in `func` (SE is held at 0), but `SDFHx1`'s
Liberty keeps an unconditioned setup arc on it, so both `func` SDCs mark
setup on the scan joints as false there, with the proof in the SDC and the
budget record. `signoff/pending` is empty.

Figures come from the runs named in the table (records in `runs/`, commits
in `runs/runs.rst`); every `r30` figure is of `a7058f4`, every `r29` figure
of `1c9fa19`. The commits after `a7058f4` change only the hand-off, the
documents and the run records. CI (`.ci/run`) passed in a fresh clone of
`a7058f4` with an empty HOME (16 steps, 557 s). The record check passed at
both levels against `runs/signoff.csv` as it stood (the figures of `r28`),
so the file was not renewed.

| target (specification) | limit | measured | source |
|---|---|---|---|
| clk, tile, after placement, SS 0.63 V 100 C | WNS >= -47 ps (5% of 943 ps) | +2.0 ps | r13 |
| clk, top, after placement, SS | WNS >= -47 ps | +0.1 ps | r18, flow SDC |
| setup, tile, extracted, SS | >= 0 | +5.72 ps | sign-off, r30 |
| hold, tile, extracted, every corner | >= 0 | +2.18 ps (FF) | sign-off, r30 |
| slew, tile | 320 ps | met | sign-off, r30 |
| routing, tile | no overflow, no marker | 0 overflow, 0 markers | r30 |
| static IR drop, tile | 0.5% | 0.443% (worse net) | sign-off, r30 |
| setup, top, extracted, SS | >= 0 | +6.75 ps | sign-off, r30 |
| hold, top, extracted, every corner | >= 0 | +3.96 ps (FF) | sign-off, r30 |
| slew, top | 320 ps | met | sign-off, r30 (`electrical`) |
| routing, top | no overflow, no marker | 0 overflow, 0 markers; sign-off `routing` and `drc` met | r30; sign-off, r30 |
| static IR drop, top | 2.5% | 2.06% VDD, 1.88% VSS | sign-off, r30 |
| column-end and beam registers around the mean clock arrival | within 47 ps | strips 3.6 / 9.8 / 14.3 ps, beam 3.3 / 5.3 / 9.7 ps at SS / TT / FF (farthest register) | r30, `make top-arrivals` |
| tile partial sums, sustained | one every 4.0 cycles | 4.0 | tile bench `workload` |
| beam output, sustained | one every 4.0 cycles | 4.0 | top bench `workload` |
| transmit bus latency, both columns | at most 11, equal | 10 and 10 | top bench, sign-off run of r30 |
| partial-sum register to beam output | at most 7 cycles | 6 cycles for every tile, measured at the ports | top and tile benches, sign-off run of r30 |
| tile outline and start utilization | 1.6:1, 52%, at most 17,050 um2 | 165.19 x 103.14 um die (1.602), 52.5%, 17,037.3 um2 | outline frozen at r17; utilization of r30's floorplan; sign-off, r30 |
| channels between tiles | at most 10 um | 5.96 to 6.01 um | `check-targets`, r30 |
| bus pin alignment, MY and R0 | aligned | 104 of 104 bits, 0 um offset, six pairs | `check-targets`, r30 |
| SLVT share | at most 28% per level | tile 9.6%, top 10.6% of cells | `check-targets`, r30 |
| tile size | planned 46,000 cells (first estimate 27,000) | 46,581 synthesized (46,576 by sign-off's count) | r30 |
| spine size | planned 54,400 cells (first estimate 18,000) | 54,779 synthesized | r30 |
| RTL coverage, both levels | 90% lines and branches | pass | sign-off, r30 |
| mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off, r30 |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors 0, 90, 107, each proved in `tests/proofs`) | sign-off, r30 |
| sign-off, both levels | SIGNOFF PASS | tile PASS, top PASS, both with `--release` | r30 (release 1.0: r26) |
| `make signoff` from an empty build folder | within 5 h | 10,220 s (2.84 h), 12 steps passed, on `a7058f4` | r30 |
| flat timing, all placements, SS, TT and FF, `func` and `shift` | every figure >= 0 | 1,092 figures, worst +3.0 ps (hold inside each tile's correlator at FF) | `make flat-timing`, r30 |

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
- `57ba9da` and `9a87aa1`: five defects found against the interface after
  release 1.0, each with a bench test that fails on the earlier RTL. In the
  tile, a coefficient transfer on the edge before a flip is written before
  the filter reads the word, a weight transfer from the flip edge on goes to
  the new shadow bank (its second word of channel 15 waits until the weighting
  has left that bank), and the correlator rounds groups of 2^12 frames and
  more. In the spine, clearing LOOP_ENABLE stops a correction round, and the
  bridge's reply registers load only with the acknowledge. Both levels were
  laid out again (`r27`, `r28`).
- `abab95f`: a weight transfer accepted at a flip edge or the edge after
  holds its second word of channel 15 until the weighting leaves the bank; a
  newer transfer to the same word 4 cycles later wrote both its words first,
  and the held older word then overwrote the newer one. The held word is now
  dropped when the newer second word goes to the same address. Both levels
  were laid out again (`r29`).

## Closed and open

Closed:

- **The five defects against the interface** (`57ba9da`, `9a87aa1`), each
  with a bench test that fails on the earlier RTL and passes now: the tile
  case `flips` (coefficient and weight transfers on both sides of each flip
  edge), the tile case `corr_round` (one group of 4096 frames, run by `make
  check-corr-round` and CI, being too long for the sign-off bench list), and
  new parts of the top tests `loop` (LOOP_ENABLE cleared inside a round) and
  `resets` (`rst_n` around a K read's reply). The interface and the plan
  state the mended behaviour and the statements they lacked.
- **The held weight word** (`abab95f`): the tile case `flips` gains four
  flips with two transfers to one channel 15 word, 4 edges apart, from the
  flip edge and the three edges after it. On the earlier RTL it fails (tag
  62 of element 0's beam 2 with the older weights); on this RTL every tile
  case passes. The interface states that transfers to one word land in the
  order of acceptance.
- **The array sum with every row live**: the top test `array` weights one
  element of every tile on one tag of each channel, so all eight partial
  sums of those tags are live and every row of the carry-save chain adds a
  live pair. The steering tables of the other runs weight two elements of
  one row on a tag, so there the chain never adds two live rows, and an OR in
  place of the second XOR of `row1_sum_i` or `row1_sum_q` in
  `dbf_array_sum` passes all of them; it fails `array` at the first frame of
  the new table. The same OR on the row 2 and row 0 sums, and an XOR or OR
  in place of an AND of the row 1 and row 2 carries, fail `array` as well
  (scratch runs of each, not kept). `make cases` writes the test's program
  and beams and stops unless at least 95% of its tag words in frames 8 to
  159 have eight live partial sums (2,424 of 2,432).
- **`make signoff` in one go on the current RTL and bench**: run `r30` at
  `a7058f4` from an empty build folder, SIGNOFF PASS dbf_tile and SIGNOFF
  PASS dbf_top with `--release`, flat timing and every own check passed
  (10,220 s), with the figures of `r29` at `1c9fa19` (9,802 s).
- **Hand-off of the mended RTL**: `handoff/` and `doc/handoff.rst` from
  `r30` (`make handoff HANDOFF_TILE_RUN=r30 HANDOFF_TOP_RUN=r30
  HANDOFF_COMMIT=a7058f4`); `make handoff-check` at `0231d8b` on that run's
  build folder passed (14 files match).
- Mutant proofs on the mended RTL: `top_90` at its new line, `top_107` (the
  old `top_105`, now by a much shorter k-induction), and `tile_104` retired
  because the tile case `flips` catches the nearest mutation.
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
  figures of the locked limits, with the per-unit breakdown in the plan
  (46,581 and 54,779 synthesized in `r29`).
- **Top sign-off on the rebudgeted set**: `r25`, SIGNOFF PASS dbf_top.
  The misses of `r22` (hold -2.5 ps at FF on row 1's element inputs) came
  from the tree stage, which gave row 1's tile pins a delay buffer on the
  placement estimate; the eight pins now share one count of delay buffers
  (`runs/r25_top_tile_tree.rst`). The hold-repair stage's route that did
  not converge in `r23` came from the clock roots' routing rule, which the
  stage now takes off before its route (`r24`, 35 markers to 0).
- Hand-off views of release 1.0 from tile `r21` and top `r25` (now
  replaced by those of `r29`, see above).
- Plan targets on `r25` with `r21`: `check-targets` passed every target,
  with the top's IR-drop share from the sign-off of `r25`.
- `make signoff` runs the tile's layout beside the top's synthesis and the
  workload bench of the plan targets, then the tile's sign-off beside the
  top's layout, then the top's sign-off beside the own checks.
- CI in three lanes side by side (function checks, the tile's physical
  checks, the top's synthesis and the proofs), 13 steps in 972 s on
  `22a134b` in a fresh clone with an empty HOME, before the proofs joined.

Open:

- **Spine registers in the strip fences.** The tree stage groups sinks by
  fence, so spine registers that placement puts inside a strip's fence take
  the strip's tree, 80 ps ahead of the row trees (the north strips' groups
  hold 183 and 120 registers in `r29` against the 104 bus registers of a
  south strip). This makes the update engine's worst setup path after the
  ECO stage (-9.47 ps in `r28`, -5.93 ps in `r29`), which the hold stage's
  setup repair closes (+6.75 ps in `r29`). The fix to try next gives such
  registers the tree of their row band.
- **Small hold margins.** The tile signs off with +2.18 ps of hold at FF
  (`r29`, a correlator path), and flat timing reads +3.0 ps on it; the top
  with +3.96 ps.
- **Tile utilization.** On the frozen outline the tile starts at 52.5%
  utilization (0.525) against the 52% of the specification; the outline
  itself keeps to the plan's 17,050 um2 and the top's 181,300 um2.
- **APB request fields.** The `pclk` half resets its request registers on
  `presetn` while the `clk` half may be copying them. They are stable in
  practice because the `clk` half's synchronizer stops taking requests
  about 2 ns after `presetn` falls and the `pclk` half's resets them 10 to
  30 ns later, but no constraint or test holds that difference.
- **Proof limit.** `top_107` assumes that every reset reaches the spine
  for at least two edges. A two-cycle port pulse that the synchronizer
  samples as one edge is not covered.
- **Detailed routing of the top does not repeat exactly** (release run
  `r26` against `r25`, from detailed routing on). The cause is not traced.
  `r30` gave the figures of `r29` at every stage; their routes were not
  compared.
- **Row drives merged in synthesis.** The top's four row drives hold
  equal registers, and the flat synthesis keeps one set of them (417 flops
  fewer than with the units kept), so all eight tiles are driven from the
  same registers except `wr_valid`. The per-row copies that the RTL
  describes do not reach the layout.
- **Memory models.** The kit's SRAM libraries are typical-only, so every
  corner times the memories with the typical view (with a 10% derate), and
  every figure that depends on them (memory paths, power, IR drop at the
  3 mW per SRAM of the plan) is an estimate.
- **Memory of the top's routing.** The top's detailed routing takes about
  25 GB (24.6 GB in `r30`, 27.5 GB in its hold stage); beside the top's sign-off and two flat-timing
  sessions it was killed once (run `r23`). `make signoff` never runs them
  side by side.

## Release 1.0

The release commit is `8245209`. Its release run `r26` is `make signoff
SIGNOFF_FLAGS=--release` in a clean worktree of that commit with an empty
build folder, at the reference thread counts (layout at 12 threads), alone
on the 15-core, 48 GB machine (`runs/r26_release_1_0.rst`):

- **SIGNOFF PASS dbf_tile** (29 checks passed) and **SIGNOFF PASS dbf_top**
  (30 checks passed), both with `--release`.
- 9,610 s in one go, within the 5 hours asked: tile layout 2,616 s, top
  layout 4,298 s, top sign-off 2,678 s on the critical path; the tile's
  sign-off (996 s), the scan, four-state, floorplan and flat-timing checks
  and the plan targets beside them or after, all passed.
- Tile: setup +7.63 ps at SS, hold +3.01 ps at FF, IR drop 0.442%, 61.14 mW,
  views bit for bit those of `r21`.
- Top: setup +4.98 ps at SS, hold +1.99 ps at FF, IR drop 2.04% / 1.87%,
  516.56 mW, 0 routing markers, transmit-bus latency 10 and 10 cycles,
  partial sum to beam 6 cycles.
- Flat timing: 1,092 figures at SS, TT and FF in `func` and `shift`, none
  below 0 (worst +3.6 ps, `u_tile7`'s element inputs, hold at FF).

The record compares every figure of the table above with this run. What is
closed and open is listed above; the open items stand for release 1.0 as
well. The tools the release needs are those under Use.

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
