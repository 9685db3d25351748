# lannion-ire

lannion-ire is the multi-camera interference rejection engine of a robot iToF
depth processor. It takes 13-bit I/Q samples from a read DMA, turns each
128-pixel strip into pixel order in eight 256x32 SRAMs, and hands one pixel at
a time to each of four identical tiles. Each tile derotates the pixel's eight
subframes by the frame's phase code, weights them against two multiples of the
lower median of their residuals, refits the phasor and returns its phase,
amplitude and survivor mask. The block is built on IHP SG13G2 at 133 MHz as
four hardened tiles (`ire_tile`) under a hardened top (`ire_top`).

<img src="runs/images/ire_top_r35_final.png" width="480" alt="signed-off top, run r35">

The top as signed off (run r35): the eight SRAMs in the middle band, the
four tiles under the Metal5 and TopMetal1 grid, and the west and east
strips of top logic.

## Release 1.0

Release 1.0 is commit 0ac0e01, tagged `v1.0`, whose figures are those of
the release run below (tile run t16, top run r35), reproduced exactly from
an empty build folder at that commit by runs t17 and r36 on one machine,
and within a few tens of picoseconds on another (below). It delivers:

- the specification (`doc/plan.rst`), the interface specification, the
  review table, and the integration notes (`doc/integration.rst`) with the
  release run's figures;
- the bit-exact model and its vectors, the RTL, and both testbenches;
- both hardened levels, built by `make signoff` and signed off by
  `signoff run --release` at both levels with nothing open, and every own
  check passing on them;
- the hand-off views (`make handoff`: GDS with the tiles' and SRAMs' merged
  in, LEF, Liberty at each corner, netlists, SPEF, standalone SDC and the
  clock reference) and their read-back checks (`make handoff-check`).

To rebuild it from an empty build folder: `make -j2 signoff` builds both
levels, signs them off and runs the own checks (5 h 8 min in runs t17 and
r36: 2.2 hours for the tile's stages, most of it its routing and two-round
ECO, 2 hours for the top's, most of it its two ECO stages, and the top's
sign-off); `make release` then records both levels'
figures and signs both off with the release bars (about 45 minutes); and
`make handoff` and `make handoff-check` write and read back the views
(about 3.5 minutes). What stays open is listed under Status.

## Release 1.1

Release 1.1 is tagged `v1.1`; its top comes from run r38 at commit c786688
and its tile is release 1.0's. It answers SLVERR to a write to a read-only register and to any
access to an unmapped address (0x24 to 0xFF), which release 1.0 answered
OKAY. `doc/interface.rst` gives the answer of every address in each case in
one table, with the changes marked, and `doc/design_review.rst` lists the
review of the change (E1 to E9) with the test that covers each case.

It is made as an ECO on release 1.0's signed-off top, whose sources stay
frozen: `rtl/`, `tb/`, `flow/` and `constraints/` are release 1.0's, and
`make signoff` still rebuilds its two levels with no stage input changed.
The tile does not change.

- `eco/ire_regs.patch` and `eco/ire_top_tb.patch` change the RTL and the
  bench, applied by `make eco-sources` to a copy in `build/eco/src`. The RTL
  change is the next state of `axi_bresp[1]` and `axi_rresp[1]`. The bench
  predicts the new answers and adds `+test=errors`, which covers every row
  of the table and each review case, reads the registers back and checks
  the core reset's SLVERR window edge by edge; `eco/mutants.sh` shows the
  run catching 10 mutants of the new decode.
- `make eco` synthesizes the patched RTL as release 1.0's flow does
  (`eco-synth`), writes the two registers' fan-in cones from that netlist
  (`eco/cone.tcl`), and copies them into a copy of the signed-off top
  (`eco/axi_errors.tcl`, flow variant `axi_errors`). The script finds the
  registers, ports and leaf registers by name, removes the old cones' cells
  that drive nothing, places the new cells in free sites next to their pins
  with every other cell locked, and routes only the nets whose pins changed
  (`eco/route.tcl`), before the stock flow's final report and GDS.
  The router takes every other net as fixed special shapes in scratch
  sessions and releases only the held nets that its markers name. It
  routes a database written before any extraction, since extraction
  reorders the wires in a way that the router cannot read back (DRT-1010),
  which is why release 1.0's ECO stages routed the whole top.
- `signoff/ire_top_eco.toml` signs the ECO off with the locked `ire_top`
  limits, the patched bench, the patched RTL's synthesis as `files.synth`,
  and a `[frozen]` table that holds ports, pins, pin order, outline,
  placement and the clock tree to release 1.0's database, with goals on the
  cells added and moved and the nets rerouted.

Run r38 made release 1.1 at commit c786688 from the release 1.0 databases
of runs t18 and r37, which `make -j2 signoff` rebuilt at 5f7c86f equal to
runs t16/t17 and r35/r36 (`runs/top_r38_eco.rst`, `runs/tile_t18_rebuild.rst`,
`runs/top_r37_rebuild.rst`):

| Figure | Release 1.0 (r37, as r35 and r36) | Release 1.1 (r38) |
|---|---|---|
| `ire_top` sign-off | SIGNOFF PASS (32 checks) | **SIGNOFF PASS with `--release`** (33 checks, record 16 of 16, goals 5 of 5) |
| setup, func, slow / fast | +0.073 / +2.062 ns | +0.073 / +2.062 ns |
| hold, func, slow / fast; shift at fast | +0.278 / +0.068 ns; +0.068 ns | +0.278 / +0.068 ns; +0.068 ns |
| cells added, removed, moved, resized | | 37, 5, 0, 0 (and 4 antenna diodes) |
| nets rerouted | the whole top | 78 by sign-off's count; the router routed the 63 touched nets and 10 held nets that it released |
| DRC, LVS | 0, clean | 0, clean |
| IR drop; power | 0.08%; 144.86 mW | 0.08% (0.918 mV); 144.86 mW |
| port-register skew | 0.364 ns | 0.363 ns |
| own checks (`make checks-eco`) | pass | pass: fanout 19, four-state, scan shift, clock latency up to 3.737 ns, floorplan, flat timing +0.073 / +0.068 ns, reset arcs |
| time | ECO stages 2,703 s and 2,811 s | ECO 502 s (routing 297 s), sign-off 14.5 min, own checks 13 min |

The ECO stage ran three times at three commits. At b58b5cc its router's
four antenna diodes were not copied back, and sign-off's routing check
found four Min Area markers; at d68296f the fill went over the copied
diodes; run r38 at c786688 is the one signed off, with no stage run twice
after it. The release 1.1 views (`make handoff`, run r38) passed their
read-back (`make handoff-check`); the integration notes say which views
changed and by how much the top's Liberty moved.

To rebuild release 1.1: `make -j2 signoff` now builds release 1.0, the
ECO, and signs off all three configurations, then runs the own checks on
release 1.0 and on the ECO (`make checks-eco`); `make release` records and
signs them off with the release bars. `make handoff` writes the release 1.1
views (`HANDOFF_RELEASE=1.0` gives release 1.0's).

## Status

Release 1.1 is signed off: the ECO's configuration gives SIGNOFF PASS with
`--release` on run r38, every own check passes on its database, and its
hand-off views pass their read-back. Release 1.0's two levels, below, are
signed off with the release bars, and every own check passes on them.
The figures in this file are those of commit c786688 (runs t18, r37 and
r38) and of release 1.0's runs that they name.

For release 1.0, both levels are signed off with the release bars, and
every own check passes. The layouts come from the release run, one `make -j2 signoff` begun
from an empty build folder at commit 628f3f6 and resumed at later commits,
redoing only the stages whose inputs' content changed: tile run t16 and top
run r34, whose late ECO stage alone ran again at commit 7fecd2d as run r35.
No later commit changes an input of any stage.

Runs t17 and r36 then rebuilt both levels on a newly set-up machine with
one `make -j2 signoff` from an empty build folder at commit 0ac0e01 (tagged
`v1.0`), with no stage run twice: 2 h 12 min for the tile's stages and 2 h 1
min for the top's, which began once the tile's views were written, to the
end of the own checks at 22:30 from a start at 17:22. Every stage's figures,
both sign-offs (SIGNOFF PASS, plain and with `--release`, record 15 of 15
and 16 of 16) and every own check came out equal to runs t16 and r35's,
`make handoff` and `make handoff-check` passed again, and the tile's route picture and the top's final picture are
byte for byte the same (`runs/tile_t17_rebuild.rst`, `runs/top_r36_rebuild.rst`).
The figures below are those of both pairs of runs.

Runs t18 and r37, the release 1.0 databases of release 1.1, were built
once more from an empty build folder on another newly set-up machine, by
`make -j2 signoff` at 5f7c86f: every stage's figures equal runs t17 and
r36's again, and the tile's route picture and the top's final picture are
byte for byte theirs (`runs/tile_t18_rebuild.rst`, `runs/top_r37_rebuild.rst`).

So the committed files rebuild the layouts exactly on one machine at the
pinned thread counts, and did so on two machines of this kind, but not on
every one. A rebuild on another
machine of the same kind, by `make -j2 signoff` from a clean checkout of
5f7c86f, whose logs were not kept, gave the same synthesis, floorplan,
placement and clock tree (tile placement +0.407 / +0.119 ns and clock tree
+0.090 / +0.150 ns, setup / hold), but the tile's routing was the first
stage to differ, and from there every figure moved by a few tens of
picoseconds. Both levels gave SIGNOFF PASS and every own check passed, in
6 h 30 min in all.

| Figure (setup / hold, ns) | That rebuild | Runs t17 and r36 |
|---|---|---|
| tile ECO: draft; first round; second round | +0.115 / +0.132; -0.430; +0.218 / +0.131 | +0.130 / +0.123; -0.349 / +0.121; +0.234 / +0.129 |
| tile sign-off | +0.218 at slow; +0.108 func and +0.105 shift at fast | +0.235; +0.109 and +0.105 |
| top ECO: draft; after repair; routed | -0.645 / -0.411; +0.170 / +0.120; +0.085 / +0.043, in 10,942 s | -0.577 / -0.304; +0.300 / +0.120; +0.128 / +0.054, in 2,659 s |
| top late ECO, routed | +0.051 / +0.084, in 3,323 s | +0.073 / +0.068, in 3,390 s |
| top sign-off | +0.126 / +0.084, 144.81 mW | +0.073 / +0.068, 144.86 mW |
| flat timing | +0.093 at slow / +0.084 at fast | +0.073 / +0.068 |
| insertion delay; fanout | up to 3.730 ns; 19 | up to 3.737 ns; 19 |

That top ECO stage took four times as long because its detailed routing
ran all 64 iterations with two Metal2 spacing violations left and then went
through antenna rounds.

- `ire_tile`, run t16: **SIGNOFF PASS with `--release`** (30 checks,
  record 15 of 15), after `make signoff-record-tile`. Its first sign-off in
  the run failed only the record check, which held it to run t14's figures.
- `ire_top`, run r35: **SIGNOFF PASS with `--release`** (32 checks, record
  16 of 16, 19 min), after `make signoff-record-top`. Run r34's sign-off had
  failed electrical limits that the late ECO made or left (hold delay cells
  at an SRAM's origin driving up to 320 um, two SRAM outputs at 75 and
  68 fF against 64) and a crossing entry that matched nothing; the late
  ECO's rules and the configuration were fixed (commit 7fecd2d) and that
  stage alone ran again (`runs/top_r35_late_eco.rst`).
- Own checks on r35 with t16 (`make checks`): fanout 19 at both levels,
  four-state, scan shift, clock latency and floorplan at both levels, flat
  timing in both modes at both corners (setup +0.073 ns at slow, hold
  +0.068 ns at fast, func), and the reset-arc timing (no path runs through
  a clear arc: the synchronizers reach 6 and 2 endpoints and no clear pin).
  `make check-faults` shows each of them failing on a broken input (the
  floorplan check in CI's `check-floorplan-altered` and `-shrunk`). The flat
  timing reads 965 drivers without parasitics; on run r36 these were the
  tree's dummy clock loads, whose outputs drive nothing (171 in each tile,
  235 in the top), and 46 top inputs that the design does not read
  (`dma_data` bits 26 to 31 of each word, `axi_wdata[31:16]`,
  `axi_wstrb[3:2]`, the byte offsets of `axi_araddr` and `axi_awaddr`).
- `signoff/pending` is empty.

The table gives release 1.0's figures. Release 1.1 (run r38) measures the
same in every row, since its 37 cells sit off the worst paths (port-register
skew 0.363 ns).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 7.5 ns | tile +0.235 ns, top +0.073 ns at sign-off; flat +0.073 ns | t16, r35 |
| Hold at fast | met | tile +0.109 ns func, +0.105 ns shift; top +0.068 ns in both modes; flat +0.068 ns | t16, r35 |
| Latency, SRAM read to result | at most 31 cycles | 29 cycles, equal for every pixel | `ire_tile_tb` |
| Throughput | 500 results per 1000 cycles | 500 | `ire_top_tb` workload |
| Insertion delay | at most 4.6 ns | tile 1.610 to 2.044 ns, skew 0.434 ns; top up to 3.737 ns with the tiles' own trees, top registers 2.666 to 3.366 ns, SRAMs 2.579 to 2.687 ns, `clk_ctrl` 3.131 to 3.502 ns (`scripts/clock_latency.tcl`); port-register skew 0.364 ns at sign-off (0.5 allowed) | t16, r35 |
| Data-flop fanout | at most 20 loads | 19 at the tile (`stage[12]`) and at the top, on the final netlists | t16, r35 |
| Tile utilization | 58% | 58.5% at placement, 62.5% final | t16 |
| Channel between tiles | at most 30 um | 28.8 um | r35 |
| Top aspect | about 1.6:1 | 2897.28 x 1772.82 um, 1.63:1 | r35 |
| Tile size | planned as measured; locked ceiling 36,000 | 38,774 cells at synthesis, 35,332 final without buffers; sign-off's size check passes | t16 |
| Power at the workload | | 144.9 mW for the whole block: four tiles 97.0 mW (24.3 mW each), eight SRAMs 21.5 mW, the top's own cells 26.3 mW | r35, t16 |
| Static IR drop | 1.5% each level | tile 0.07% on VDD and VSS; top 0.08% on VDD, 0.07% on VSS | t16, r35 |
| Scan chains | at most 400 flops, one domain | tile 8 chains of 342; top 8 own chains (68 on `clk_ctrl`, 379 or 380 on `clk_core`) with the tiles' 32, flushed on the final netlist | t16, r35 |
| Global-route overflow | none | tile 0; top 0 | t16, r34 |
| DRC and LVS | clean | tile 0 and clean; top 0 and clean | t16, r35 |

Closed:

- The specification, the bit-exact model and its vectors, the full RTL
  (frozen again at e8c273c, with each reopening listed in the plan) and
  both testbenches, written from the specification. In the release run's
  sign-off the tile's bench covers 100% of lines and branches and catches
  30 of 30 mutants and 19 of 20 control mutants; the top's covers 99.86% of
  lines and 99.68% of branches and catches 30 of 30 and 20 of 20.
- Both cases of the second review (S2, S3 in `doc/design_review.rst`) and
  the synchronous reset scheme; the plan's reset record maps each
  requirement on resets to its run, and sign-off's gate simulation runs
  every run on the final netlists of both levels (22 of 22 at the tile, 24
  of 24 at the top, runs t16 and r35).
- The tile's fanout, the fixed outlines, the BIST read-back class, the ECO
  scripts' rework, pinned thread counts and the revised insertion split.
- The floorplan check now runs in `make checks` on both levels' placed
  databases, and the clock latency check fails on a clock net that the
  SPEF leaves unannotated (782 clock nets of the tile, all annotated).
- The release sign-off itself: `make release` records both levels' figures
  and signs both off with `--release`; a top's sign-off must start after its
  tile's has passed, since the top's LVS and levels checks read the tile's
  passing run (run r34's sign-off, started beside the tile's, failed those
  and its power for that reason alone).
- The hand-off views and their read-back checks (`make handoff`,
  `make handoff-check`, `make handoff-check-faults`): on runs r35 and t16 `make handoff` wrote every view in about 2 min 40 s and every read-back check passed (layout at both levels, the top's Liberty against sign-off's port slacks at slow and fast, and the standalone SDC of each level, mode and corner).

- Release 1.1: the interface change, its review (E1 to E9), the patched
  RTL and bench (`+test=errors`, 10 of 10 mutants of the new decode caught),
  the ECO with touched-net routing, its sign-off with the release bars, its
  own checks and its hand-off views (run r38).

Open:

- The release 1.1 bench runs 11 of release 1.0's 12 runs and
  `+test=errors`: `+test=bist +seed=8` gave way, because sign-off's design
  check allows 12 runs. Coverage and mutants are as high as release 1.0's
  (99.86% of lines, 99.68% of branches, 30 of 30 and 20 of 20).
- The ECO's hold rule works on estimated wires before routing (margin
  0.10 ns) and the new paths are not reported apart after routing; the
  worst paths at sign-off are release 1.0's.
- Sign-off's `cells_added` does not count the four antenna diodes that the
  ECO's routing added.

- The ECO stage's own hold rule (`flow/ire_top/eco_procs.tcl`) still places
  a delay cell at its load's origin; it added none in run r34, and changing
  the file reruns the ECO stage, so it is left for the next change of that
  stage. The late ECO's rules (`flow/ire_top/fix.tcl`) place them at the
  pin, and buffer the SRAM outputs there, as their own procedures.
- 905 of the tile's 1,505 buf_1 repeaters drive 8 loads or more or span
  over 150 um, which is why a new routing moves the tile's paths by more
  than half a nanosecond; the tile's ECO needed two rounds (9,019 s).
- Release 1.0's ECO stages route the whole top again (77 and 78 minutes at
  12 threads in runs r34 and r35), and the ECO stage's detailed routing
  (`ire_route_all` in `flow/ire_top/eco_procs.tcl`) runs up to 64
  iterations on a few violations that it does not clear, then antenna
  rounds: on the rebuild on another machine it took 10,942 s. Changing the
  file rebuilds release 1.0's top, so this is left for the next release
  that rebuilds the top, which should stop the iterations once the count no
  longer falls and route only the touched nets, as release 1.1's ECO does.
- `flow/ire_top/clock.tcl` opens with a 22-line summary of how the clock
  branches are delayed. Its derivation belongs in `doc/plan.rst`, and is to
  move there the next time the file changes for another reason, since
  changing it now would rebuild release 1.0's top.
- In the east strip, the collector's result flops share tie cells eight to
  a net in name order.
- One control mutant of the tile (`rtl/ire_mean.v:22`, the subframe compare
  stuck at 1) survives, since it only opens a clock gate where its register
  holds; an RTL assertion and a planted fault catch it in the bench, but the
  mutant check reads the RTL without assertions.
- In the scan capture, 141 captured bits are unknown in simulation (SRAM
  read data that test mode never drives; runs r37 and r38): the tiles'
  sample registers in tiles 0 and 2 and the banks' BIST read registers.
  The scan check now names each of them, and the integration notes list
  them and tell ATPG to mask them; they are reported, not judged. The
  count of 84 given before came from a top run older than the banks' BIST
  read registers.
- The clock latency check reads sign-off's SPEF onto the flow's database,
  whose names differ on 231 data nets of the tile (RTL paths in their
  names); every clock net is annotated, and the check fails if one is not.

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
top's floorplan and placement with their check. It took @@CITIME@@.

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
