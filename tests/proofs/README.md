# Equivalence proofs of the surviving mutants

Six mutants survive the sign-off mutant run because they change nothing at the
ports that the benches observe. Each has a proof here that the mutated module
behaves like the original under the limits that the design guarantees. All six
pass.

`make proofs` runs all of them and fails if any proof is not decided as
equivalent. `make proofs-fault` runs the same flow on a mutant that the tile
bench catches (`psum_i[15]` stuck at 1) and passes only if the engine finds a
counterexample. The work folders go to `build/proofs/NAME` (`PROOF_DIR`).

## Method

Each proof has a configuration `NAME.toml` and a harness `NAME.sv`. The runner
`run_proof.py` does the following:

- It reads the module from `rtl/` with `read_slang` and runs `proc`, `memory`
  and `opt_expr -mux_undef -mux_bool`, as the sign-off mutant flow does.
- It copies the module and applies the mutation to the copy with Yosys
  `mutate`. The RTL files are never changed.
- It reads the harness, which holds both copies, drives them from the same
  inputs, states the input limits as assumptions and asserts equality of the
  observed outputs.
- Both copies start from one arbitrary power-up state, since the mutant is the
  same netlist with one gate changed. Flops of the mutant outside the forward
  cone of the change are replaced by their twins in the original. This is
  exact, because such a flop has the same next-state function over equal
  signals, and it leaves the engine one copy of the logic upstream of the
  change.
- `sby` proves the miter with `abc pdr`, or with the engine and induction
  depth that the configuration names (`engine`, `depth`). Anything but PASS is
  a failure, including a time-out.

A proof can end the cone at a cut (`cut` in the configuration). The cut flops
are then asserted equal to their twins, and the original drives everything
past them. Top 90 uses this, because `weak_tone` is read by `hold_weak` alone.

Top 105 needs two more features of the runner:

- Probes (`probes`) let a harness state invariants on internal state. Each
  probe is an input of the harness that the runner ties to nets of the
  flattened copies. A `*` in the net name matches any part of one name level,
  and the matches are concatenated with the first in natural order in the low
  bits.
- A guard (`guard`) makes the listed flops of the mutant load the next value of
  their twins while a harness signal is high. This is exact only if the harness
  asserts, in the same cycles, that the inputs of both next values are equal.
  A run that meets every assertion is then unchanged, and a run that breaks one
  fails that assertion first.

The clock gate cell is modelled by `icg_model.sv` (a latch open while the
clock is low, and an AND) and turned into clock enables with
`formalff -declockgate`.

## Proofs

| proof | mutant | observed outputs | limits |
|---|---|---|---|
| `tile_104` | `second_word` stuck at 1 in the logic of `weight_write_address` | write port outputs, addresses and data only with their write enable | none |
| `tile_110` | `write_active` inverted | reorder RAM ports, addresses only with their enable | reset in the first cycle |
| `top_0` | bit 30 of the `sum_i` adder stuck at 1 | every output of the weighting | none |
| `top_90` | `track[0]` inverted in the logic of `weak_tone` | `hold_weak` (cut), then every output of the correction block | reset in the first cycle, group ends 256 cycles apart |
| `top_105` | `rst_n` stuck at 1 in the logic of `round_active` | every output of the correction block | reset in the first cycle, no beat within 256 cycles of reset |
| `top_109` | `beat_active` stuck at 1 in the logic of `corr_i` | `corr_valid`, `corr_elem`, and `corr_i`, `corr_q` with `corr_valid` | none |

## Limits

Each limit is stated in its harness with the place in the design that
guarantees it.

- Operation starts in reset, and the benches hold `rst_n` low from the first
  edge. At the top the port's reset reaches the tiles and the spine through
  the synchronizer and one register, so after power-up they can run up to
  three edges before they see it. The proofs do not cover those edges.
- Tile 0 ends a correlator group at most once in 256 cycles, because a send
  starts only at the grab of element 3, once per frame. Without this limit
  `top_90` fails: a group that ends in the cycle after a round lets the next
  round issue two cycles after the last one.
- No tile sends a beat while `rst_n` is low or within 256 cycles after, since
  the tiles leave reset with the spine, clear for 128 cycles and start a frame
  only after a full frame.

## Results

Run on one core of the build machine, one proof at a time, with `abc pdr`
except for top 105.

| proof | result | flops in both copies | flops shared | time |
|---|---|---|---|---|
| `tile_104` | equivalent | 1 | 17 | 0.9 s |
| `tile_110` | equivalent | 4 | 4 | 1.6 s |
| `top_0` | equivalent | 2 | 39 | 3.1 s |
| `top_90` | equivalent | 2 | 190 | 82 to 320 s |
| `top_105` | equivalent (k-induction) | 120 | 72 | 407 to 434 s |
| `top_109` | equivalent | 1 | 64 | 3.0 s |
| `fault_psum` | not equivalent, as required | 1 | 40 | 1.7 s |

Top 105 is proved by k-induction (`smtbmc yices`, depth 2) on an invariant
that its harness states. The same miter with `abc pdr` gave no decision in
3600 s. After a reset the mutant can keep `round_active` set and issue all 32
elements at `since_reset` 0 to 124, on results that the reset has cleared. The
harness asserts the following:

- Until `since_reset` reaches 256 the original is idle, `capture_valid` and the
  results are zero, and the slot, index and `track` of the mutant follow
  `since_reset`.
- Every element of that round has a weak tone at each stage of `hold_weak`, so
  it writes no gain and does not set `k_saturated`.
- From `since_reset` 256 on, the control state of both copies is equal. The loop
  pipelines may still differ, so the harness keeps an agree flag for each group
  of pipeline registers. A flag is set when its registers load from registers
  that agree, and cleared by a reset. Registers agree while their flag is set,
  and each stage that `track` marks as in use has its flag set.

The gains are a cut, because they agree in every cycle. The partial products of
the multipliers are guarded by `operands_agree`, the cycles in which the
operand registers are asserted equal. Without the guard the engine has to show
that two copies of each multiplier agree, and the induction step was not
decided within 1800 s. Depth 2 is needed because Yosys adds read address
registers to the gain and result arrays that load the same value as
`issue_index`, and the engine sees them equal only from the second step. The
invariant fails, as it should, when beats may arrive 64 cycles after reset.

Top 0 needs no range argument. The low 30 bits of a sum depend only on the
low 30 bits of the operands, `sum_i[30]` feeds only its own adder bit, and
`psum_i` takes `sum_i[29:10]`.

Top 109 is now also caught by the tile bench, which checks that `corr_i`,
`corr_q` and `corr_elem` hold between bursts.
