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

The routed tile (run `r13`): spine edge west, element inputs east, the
history RAM in the north-east corner, the two weight RAMs west of the
transmit-bus band on the centre line, and the reorder and coefficient RAMs
east of it, each memory under its own dense M5 straps.

![Routed top](doc/images/dbf_top_routed.png)

The routed top (run `r12`): the west column (tiles 0 to 3, MY) and the east
column (tiles 4 to 7, R0) around the spine with the steering RAM, and the
column-end strips at both ends. `make pictures` draws both from the routed
databases.

## Status

The design is **not signed off**. The RTL is **frozen** at commit `c19fbe8`.

- **Tile.** Run `r13` is routed to GDS with its hand-off views, and meets
  setup, hold and slew at every corner after extraction. Its full
  `signoff run`, with `--record`, is OPEN: every check passes but `ir`, at
  0.559% on VDD against 0.5%, on one row along the east edge above the
  coefficient RAM.
- **Top.** Run `r12` is routed to GDS without a marker, on the views of the
  older tile of `r04`. Its full `signoff run` passed 23 checks, drc included
  (on 375 of the die's 1,872 windows), and failed:
  - `slack`: setup -44.4 ps at SS, hold -5.9 ps at FF;
  - `electrical`: six pins over the slew limit;
  - `ir`: 9.82% on VDD and 10.93% on VSS, against 2.5%;
  - `structure` and `crossings`: entries that the configuration lacked, added
    since and passing in partial runs on the same layout;
  - `levels`: the top holds the tile of `r04`, whose sign-off report is
    older than the RTL change of `c19fbe8`;
  - `record`: no row for the top, written since by a partial run with
    `--record`.

  After extraction the clock arrivals spread from 568 to 683 ps at SS, while
  the tree was balanced on estimates, and the grid above M7 is too thin for
  the die's 0.51 W.

Figures come from the runs named in the table (records in `runs/`, commits
in `runs/runs.rst`). Sign-off figures come from the full runs on the RTL and
flow of commit `6309685`, the tile's with the pending list of this README's
commit and the top's with the configuration of `6309685`. CI on commit
`ee685a5` passed in a fresh clone (see Open for its time).

| target (specification) | limit | measured | source |
|---|---|---|---|
| clk, tile, after placement, SS 0.63 V 100 C | WNS >= -47 ps (5% of 943 ps) | +2.0 ps (r13) | flow |
| clk, top, after placement, SS | WNS >= -47 ps | -14.3 ps, TNS -58.9 ps | r12 |
| setup, tile, extracted, SS | >= 0 | +4.6 ps | sign-off, r13 |
| hold, tile, extracted, every corner | >= 0 | +2.3 ps at FF | sign-off, r13 |
| slew, tile | 320 ps | met | sign-off, r13 |
| routing, tile | no overflow, no marker | 0 overflow, 0 markers | r13 |
| static IR drop, tile | 0.5% | 0.559% on VDD, VSS met | sign-off, r13 |
| setup, top, extracted, SS | >= 0 | -44.4 ps, 290 endpoints | sign-off, r12 |
| hold, top, extracted, FF | >= 0 | -5.9 ps, 13 endpoints | sign-off, r12 |
| slew, top | 320 ps | 6 pins over, worst 349 ps | sign-off, r12 |
| routing, top | no overflow, no marker | 0 overflow, 0 markers | r12 |
| static IR drop, top | 2.5% | 9.82% VDD, 10.93% VSS | sign-off, r12 |
| column-end and beam registers around the mean clock arrival | within 47 ps | strips up to 38.4 ps off at SS, beam 11.6 ps | r12, extracted |
| tile partial sums, sustained | one every 4.0 cycles | 4.0 | tile bench `workload` |
| beam output, sustained | one every 4.0 cycles | 4.0 | top bench `workload` |
| transmit bus latency, both columns | at most 11, equal | 10 and 10 | top bench, and the r12 netlist |
| partial-sum register to beam output | at most 7 cycles | 6 register stages for every tile | `check-targets`, r12 and r13 netlists |
| tile outline and start utilization | 1.6:1, 52% | 165.19 x 103.14 um core (1.602), 52.0% | `check-targets`, r13 |
| channels between tiles | at most 10 um | 5.98 to 6.03 um | `check-targets`, r12 |
| bus pin alignment, MY and R0 | aligned | 104 of 104 bits, 0 um offset, six pairs | `check-targets`, r12 |
| SLVT share | at most 28% per level | tile 10.6%, top 13.9% of cells | `check-targets`, r13 and r12 |
| tile size | planned 27,000 cells | 45,909 synthesized | r13 |
| spine size | planned 18,000 cells | 53,666 synthesized | r09 |
| RTL coverage, both levels | 90% lines and branches | pass; top 100% | sign-off, r12 and r13 |
| mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off, r13 |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off, r12 |
| sign-off, both levels | SIGNOFF PASS | tile OPEN (ir); top FAIL | full runs, r13 and r12 |

Most top figures after the tree use the flow SDC. That SDC differs from
`func` only in leaving `scan_en` and `test_mode` free.

## RTL freeze

The RTL was frozen at `c19fbe8`, after the first full pass through both
levels. The last change gave each weighting partial product a copy of its
own of the weight register (run `r13`). From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit and
its run record.

## Closed and open

Closed:

- Specification, interface description, design-review table and budget
  record (`doc/`).
- Bit-accurate reference model with self-checks (`model/`).
- RTL of both levels at full size (`rtl/`), frozen.
- Testbenches of both levels (`tb/`). `signoff run --only
  lock,design,bench,coverage,mutants` passes at both levels, and coverage is
  in CI. The surviving mutants are listed below.
- The tile's back end to GDS and views, one corner a session, with an ECO
  stage (`5_4_eco`) that repairs only the kind of miss it finds and keeps
  every wire when threshold swaps suffice. Run `r13` meets timing and slew
  without it.
- The top's back end to GDS on the tile's views: port buffers, a clock tree
  balanced to the tile's insertion, bump sources, routing with no marker,
  fill with every threshold voltage, and the GDS merged with the tile's.
- Full `signoff run` at both levels in `func` and `shift`, every miss in
  `signoff/pending` with its figure.
- Own checks, each seen to fail on a bad input:
  - a four-state reset run at each level;
  - the scan shift through the tile's four chains on its final database;
  - the scan shift through the top's twelve chains, 59,671 flops and 24
    lockup latches, on the routed top of run `r12`;
  - the floorplan check;
  - flat timing with `read_spef -path` for each tile, on the final netlists
    of `r12` and `r04` in all eight placements (`doc/budget.rst`);
  - the plan's targets that `signoff` does not measure (`check-targets`); on
    `r13` and `r12` it passes every target but the two IR-drop shares,
    which fail as in sign-off.
- `make signoff` runs every level to GDS, both sign-off runs and the own
  checks.

Open (also in `signoff/pending`):

- **Top clock balance.** The tree's delay chains were set with placement
  estimates and checked at global route, where every group stood within
  14 ps of the mean. After extraction the strips are up to 38 ps off and the
  registers spread over 115 ps, which gives the -44.4 ps setup miss. The
  chains need a second balance on extracted wires.
- **Top IR drop.** Spine cells far from the tiles drop 6.5% on VDD, so the
  grid above M7 needs wider or denser M8 and M9 straps, or more bumps.
- **Top on the final tile.** The top of `r12` uses the views of `r04`. The
  tile of `r13` has a clock insertion 19 ps shorter at SS, so the top must be
  rebuilt and balanced on its views. A first rebuild on them (run `r14`)
  stopped at detailed placement. There the port-buffer check found that
  `repair_design` had split the `scan_en` port net over four buffers
  (`wire1283` and three `fanout` buffers), leaving no buffer of its own.
- **Tile IR drop.** 0.559% on one row along the east edge above the
  coefficient RAM, where the hold buffers of the element inputs sit.
- **Flat timing** on the tile of `r13`, and the rebudget. Before it, setup
  misses only on the tiles' scan inputs in `func` and hold by at most
  10.7 ps on element inputs.
- **Surviving mutants.** Tile 104 and 110 and top 0, 90, 105 and 109 change
  nothing at the ports that the benches can see. Each was shown equivalent
  in a scratch proof (a miter of the original and mutated module, proved
  with ABC's `pdr` or `dprove` under the input limits that the design
  guarantees; top 0 by arithmetic alone). The proofs are not kept in the
  repository. Top 109 could be killed at the tile level if the interface
  description said what `corr_i` holds between bursts.
- **Cell counts.** Both levels exceed their planned cell counts (tile 1.7
  times, spine 3.0 times). The locked limits state both planned counts at
  twice the specification's figures.
- **CI time.** CI runs in three lanes side by side (function checks, the
  tile's physical checks, the top's synthesis). On commit `ee685a5`, in a
  fresh clone with an empty HOME, it passed 13 steps with none failed in
  23.5 minutes, against an aim of 20. The tile lane sets the time: its
  synthesis and placement took 16.4 minutes beside the other lanes.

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
| `make pictures` | the layout pictures in `doc/images/` from the routed databases |

The build folder `build/` is made by the flow and is never committed.
