# lannion-ire

lannion-ire is the multi-camera interference rejection engine of a robot iToF
depth processor. It takes 13-bit I/Q samples from a read DMA, turns each
128-pixel strip into pixel order in eight 256x32 SRAMs, and hands one pixel at
a time to each of four identical tiles. Each tile derotates the pixel's eight
subframes by the frame's phase code, weights them against two multiples of the
lower median of their residuals, refits the phasor and returns its phase,
amplitude and survivor mask. The block is built on IHP SG13G2 at 133 MHz as
four hardened tiles (`ire_tile`) under a hardened top (`ire_top`).

<img src="runs/images/ire_top_r40_final.png" width="480" alt="signed-off top, run r40">

The top as signed off (run r40): the eight SRAMs in the middle band, the
four tiles under the Metal5 and TopMetal1 grid, and the west and east
strips of top logic.

## Release 1.2

Release 1.2 mends two interface rules that the RTL broke, and takes release
1.1's SLVERR answers into the RTL:

- A code pushed on the `clk_core` edge where a `CONTROL.flush` lands is kept
  as the only entry of the frame code queue. Before, it was lost, and the
  next frame was derotated with the previous code and marked stale.
- A `bist_en` seen high during a BIST exit starts a new entry as `bist_ack`
  falls, with `dma_ready` low from the exit into that entry. Before, a short
  request during the exit started nothing.
- A write to a read-only register and any access to 0x24 to 0xFF are
  answered SLVERR, as in release 1.1.

`doc/interface.rst` states these rules, and the top bench checks them:
`+test=codes` pushes a code on the flush's landing edge with 0, 1 and 2
entries queued, each with and without a `dma_sof` beat, and `+test=bist`
raises `bist_en` on each edge of an exit. On release 1.1's RTL those cases
fail by name. Planted faults in `signoff/ire_top.toml` show the bench
failing on each broken mend, on release 1.1's answers undone, and on
`dma_ready` falling a cycle late at a BIST entry.

The top is a new layout from the RTL (runs r39 and r40); the tile does not
change and was rebuilt equal to release 1.0's (run t19). Release 1.1's ECO scripts and
patches (`eco/`, `signoff/ire_top_eco.toml`, `designs/ire_top_eco.json`,
`tests/faults/eco_*.patch`) stay in the tree but out of the build and CI.
They run at commit cec35f3 (tag `v1.1`).

Run t19 rebuilt the tile from an empty build folder (`make -j2 signoff-tile
SIGNOFF_FLAGS=--release`, from 18:15 on 2026-12-26), and run r39 the top on
its views (`make -j2 top-fix` at 82e7560, from 20:33). Run r39's late ECO
passed the finished top through, and its sign-off failed an SRAM output at
64.65 fF against 64 and a register clock pin at 164 ps against 150 at the
typical corner, neither of which the late ECO judged. The late ECO now
judges both (86cd496, ad63bdb), and ran again as run r40
(`runs/tile_t19_rebuild.rst`, `runs/top_r39_release.rst`):

| Figure | Tile, run t19 | Top, run r40 |
|---|---|---|
| sign-off with `--release` | **SIGNOFF PASS** (30 checks, record 15 of 15) | **SIGNOFF PASS** (32 checks, record 16 of 16, faults 6 of 6) |
| setup, func, slow / fast | +0.235 / +1.445 ns | +0.016 / +2.167 ns |
| hold, func, slow / fast; shift at fast | +0.405 / +0.109 ns; +0.105 ns | +0.070 / +0.020 ns; +0.020 ns |
| DRC, LVS | 0, clean | 0, clean |
| IR drop; power | 0.068%; 24.26 mW | 0.075%; 145.05 mW for the whole block |
| port-register skew | 0.138 ns | 0.444 ns (0.5 allowed) |
| own checks (`make checks`) | pass | pass: flat timing +0.016 / +0.020 ns, fanout 19, clock latency up to 3.760 ns |
| hand-off (`make handoff`, `make handoff-check`) | | HANDOFF PASS (33 views), read-back passes |
| stage time | 8,220 s, every stage as in runs t16 to t18 | 4,107 s (r39), then 2,174 s for the late ECO again (r40) |

## Earlier releases

- Release 1.0 is commit 0ac0e01, tagged `v1.0` (tile run t16, top run r35,
  rebuilt equal by runs t17/r36 and t18/r37).
- Release 1.1 is commit cec35f3, tagged `v1.1`: release 1.0's tile, and its
  top changed by an ECO of 37 cells (run r38) that `make signoff` applies
  there. At that commit, `make eco` runs `eco/` on release 1.0's top, and
  `signoff/ire_top_eco.toml` signs it off with a `[frozen]` table.
  `runs/top_r38_eco.rst` records it.

Release 1.2's interface differs from 1.1's only in the two mended rules, and
from 1.0's also in the SLVERR answers (`doc/interface.rst` marks them 1.1).

## Status

Release 1.2 is signed off: both levels give SIGNOFF PASS with `--release`
(tile run t19, top run r40), every own check passes on them, and the
hand-off views pass their read-back. The figures in this file are those of
runs t19 and r40, at commits cec35f3 (tile stages, whose inputs no later
commit changes) and ad63bdb (the top's late ECO), unless a row names
another run; the later commits change only the tree's documents, run
records and one planted fault's patch.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 7.5 ns | tile +0.235 ns, top +0.016 ns at sign-off; flat +0.016 ns | t19, r40 |
| Hold at fast | met | tile +0.109 ns func, +0.105 ns shift; top +0.020 ns in both modes; flat +0.020 ns | t19, r40 |
| Latency, SRAM read to result | at most 31 cycles | 29 cycles, equal for every pixel | `ire_tile_tb` |
| Throughput | 500 results per 1000 cycles | 500 | `ire_top_tb` workload |
| Insertion delay | at most 4.6 ns | tile 1.610 to 2.044 ns, skew 0.434 ns; top up to 3.760 ns with the tiles' own trees, top registers 2.721 to 3.526 ns, SRAMs 2.790 to 2.833 ns, `clk_ctrl` 3.101 to 3.471 ns (`scripts/clock_latency.tcl`); port-register skew 0.444 ns at sign-off (0.5 allowed) | t19, r40 |
| Data-flop fanout | at most 20 loads | 19 at the tile (`stage[12]`) and at the top, on the final netlists | t19, r40 |
| Tile utilization | 58% | 58.5% at placement, 62.5% final | t19 |
| Channel between tiles | at most 30 um | 28.8 um | r40 |
| Top aspect | about 1.6:1 | 2897.28 x 1772.82 um, 1.63:1 | r40 |
| Tile size | planned as measured; locked ceiling 36,000 | 38,774 cells at synthesis, 35,332 final without buffers; sign-off's size check passes | t16, t19 |
| Power at the workload | | 145.1 mW for the whole block: four tiles 97.0 mW (24.3 mW each), eight SRAMs 21.5 mW, the top's own cells 26.5 mW | r40, t19 |
| Static IR drop | 1.5% each level | tile 0.07%; top 0.075% | t19, r40 |
| Scan chains | at most 400 flops, one domain | tile 8 chains of 342; top 8 own chains (68 on `clk_ctrl`, 379 or 380 on `clk_core`) with the tiles' 32, flushed on the final netlist | t19, r40 |
| Global-route overflow | none | tile 0; top 0 in every route of runs r39 and r40 | t19, r39, r40 |
| DRC and LVS | clean | tile 0 and clean; top 0 and clean | t19, r40 |

Closed:

- The specification, the bit-exact model and its vectors, the full RTL
  (frozen again at 69636bf for release 1.2, with each reopening listed in
  the plan) and both testbenches, written from the specification. In the
  sign-off runs the tile's bench covers 100% of lines and branches and
  catches 30 of 30 mutants and 19 of 20 control mutants (run t19); the
  top's covers 100% of lines (708) and branches (312) and catches 30 of 30
  and 20 of 20 (run r40).
- The two interface rules that release 1.2 mends, each with bench cases that
  fail on release 1.1's RTL, and planted faults for each mend and for
  release 1.1's SLVERR answers. The documents state the thirteen outcomes
  that the interface left open, the DMA link's three cases of `dma_ready`
  low, the skew limit between the two clock pins (0.05 ns either way), and
  the strips, pin channels and top grid as the scripts build them.
- Both cases of the second review (S2, S3 in `doc/design_review.rst`) and
  the synchronous reset scheme; sign-off's gate simulation runs every run on
  the final netlists of both levels (22 of 22 at the tile, 24 of 24 at the
  top).
- The tile's fanout, the fixed outlines, the BIST read-back class, pinned
  thread counts and the revised insertion split.
- The late ECO judges the SRAM outputs on heavier wires and the register
  clock pins' slew before it passes a finished top through (runs r39 and
  r40).
- The release sign-off itself: `make release` records both levels' figures
  and signs both off with `--release`; a top's sign-off must start after
  its tile's has passed, since the top's LVS and levels checks read the
  tile's passing run.
- The hand-off views and their read-back checks (`make handoff`,
  `make handoff-check`, `make handoff-check-faults`).

Open:

- The top bench's new cases do not combine the push on the flush's landing
  edge with a counter clear (CONTROL = 3), a core reset or BIST, and their
  named checks look only at the frequency 0 half of each code. The
  interface leaves open which edge sees `bist_en` low when a re-entered
  BIST's `bist_ack` rises with `bist_en` already low; the bench accepts a
  fall 2 or 3 edges after the rise.
- The ECO stage's own hold rule (`flow/ire_top/eco_procs.tcl`) places a
  delay cell at its load's origin; the late ECO's rules place them at the
  pin. The ECO stage's clock leaf rule (`flow/ire_top/eco.tcl`) and the late
  ECO's clock-slew rule (`flow/ire_top/fix.tcl`) do similar work in two
  places. Release 1.2 changes only what its two mends and its sign-off
  needed, so these are left for the next change of those files.
- The ECO stage routes the whole top again (2,746 s on run r39), and its
  detailed routing (`ire_route_all` in `flow/ire_top/eco_procs.tcl`) can run
  up to 64 iterations on a few violations that it does not clear, as it did
  on a rebuild of release 1.0 on another machine (10,942 s).
- `flow/ire_top/clock.tcl` opens with a 22-line summary of how the clock
  branches are delayed, whose derivation belongs in `doc/plan.rst`.
- 905 of the tile's 1,505 buf_1 repeaters drive 8 loads or more or span
  over 150 um, which is why a new routing moves the tile's paths by more
  than half a nanosecond; the tile's ECO needs two rounds (5,387 s on run
  t19).
- In the east strip, the collector's result flops share tie cells eight to
  a net in name order.
- One control mutant of the tile (`rtl/ire_mean.v:22`, the subframe compare
  stuck at 1) survives, since it only opens a clock gate where its register
  holds; an RTL assertion and a planted fault catch it in the bench, but the
  mutant check reads the RTL without assertions.
- The top's margins at sign-off are thin (setup +0.016 ns, hold +0.020 ns on
  run r40), and sign-off reads setup 0.146 ns and hold 0.062 ns below the
  late ECO's own figures on that top, so the late ECO's margins leave little
  room on a new layout.
- In the scan capture, 209 captured bits are unknown in simulation
  (SRAM read data that test mode never drives; run r40, against 141 on run
  r37, so the set changes with the layout): the integration notes list them
  and tell ATPG to mask them; they are reported, not judged.
- The clock latency check reads sign-off's SPEF onto the flow's database,
  whose names differ on 231 data nets of the tile; every clock net is
  annotated, and the check fails if one is not.
- Sign-off's DRC leaves out the kit's extra rules and density for a design
  of over 10,000 cells, as its notes say.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(`signoff help`), and OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK under
`$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile flow through
placement with its constraint and floorplan checks, the fanout check, and
`signoff run --early` on the placed tile and the synthesized top, and the
top's floorplan and placement with their check. It took 14 minutes at
1611588, beside a top sign-off (12 of 12 steps passed).

| Command | Result |
|---|---|
| `make vectors` | writes `tests/cases/` from `model/gen_vectors.py` |
| `make tile-place`, `tile-cts`, `tile-route`, `tile-eco`, `tile-finish` | builds the tile up to that stage under `build/ire_tile` |
| `make tile-abstract` | writes the tile's LEF and Liberty views at slow, typical and fast |
| `make top-place`, `top-cts`, `top-route`, `top-eco`, `top-finish` | builds the top on the tile's views under `build/ire_top`; `top-route` is a one-pass draft that the ECO extracts and routes again |
| `make top-fix` | the late ECO on a copy of the finished top, in the flow variant `fix`, which sign-off and the own checks read; a top that meets sign-off's limits is copied through unrouted |
| `make top-abstract` | writes the top's LEF and Liberty views from the late ECO's database, into the flow variant `fix` |
| `make checks`, `make check-faults` | runs the project's own checks (fanout, four-state, scan shift, clock latency, floorplan, flat timing, reset-arc timing), and shows each failing on a broken input |
| `make handoff`, `make handoff-check` | writes the integration views of both levels into `build/handoff`, and reads them back |
| `make signoff` | rebuilds both levels where their inputs changed, runs `signoff run` on each level, and the project's own checks |
| `make signoff-record-tile`, `make signoff-record-top` | records a level's main figures in `runs/signoff.csv`, from the checks that give them (sign-off takes `--record` only in a run of its own) |
| `make release` | records both levels' figures, then `make signoff SIGNOFF_FLAGS=--release`: sign-off with the release bars at both levels and the own checks |
| `make signoff-parasitics-ire_tile`, `-ire_top` | writes sign-off's netlist and SPEF of a level alone, for the own checks that read them |

The tools run on 8 threads for the tile and 12 for the top (`ire_tile_NUM_CORES`
and `ire_top_NUM_CORES` in the `Makefile`), and `NUM_CORES=N` on the command
line sets both. A stage runs again when the content of its inputs changes.
`make -n` lists the stages that would run again, since it computes their
hashes as well.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the review table, integration notes |
| `model/` | the bit-exact reference model, the vector generator and its self-check |
| `rtl/` | the Verilog, one module a file |
| `tb/`, `tests/` | the two testbenches, their vectors, and broken inputs for the own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | the flow library and each level's setup, floorplan, pins, grid, scan and clock scripts |
| `eco/` | release 1.1's ECO (patches, mutants and scripts), outside the build; it runs at commit cec35f3 (`v1.1`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and pictures |
