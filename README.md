# lannion-ire

lannion-ire is the multi-camera interference rejection engine of a robot iToF
depth processor. It takes 13-bit I/Q samples from a read DMA, turns each
128-pixel strip into pixel order in eight 256x32 SRAMs, and hands one pixel at
a time to each of four identical tiles. Each tile derotates the pixel's eight
subframes by the frame's phase code, weights them against two multiples of the
lower median of their residuals, refits the phasor and returns its phase,
amplitude and survivor mask. The block is built on IHP SG13G2 at 133 MHz as
four hardened tiles (`ire_tile`) under a hardened top (`ire_top`).

![placed top, run r5](runs/images/ire_top_r5_place.png)

The picture shows the top placed in run r5: two rows of tiles around the SRAM
band, the west strip (DMA input, sequencers, BIST) and the east strip
(collector, FIFO, registers).

## Status

The design is not signed off. Both levels are placed at full size on their
designed floorplans, and the tile has been taken through its clock tree. The
figures below come from commit 393f69a (tile run t7, top run r5, benches run
on that commit) unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 7.5 ns | tile +0.300 ns after the clock tree; top -0.133 ns at placement (BIST read-back) | t7, r5 |
| Hold at fast | met | tile +0.150 ns; top not repaired (ideal clocks) | t7, r5 |
| Latency, SRAM read to result | at most 31 cycles | 29 cycles, equal for every pixel | `ire_tile_tb` |
| Throughput | 500 results per 1000 cycles | 500 | `ire_top_tb` workload |
| Insertion delay | at most 4.6 ns | tile 1.79 to 2.11 ns; top trunk not built | t7 |
| Data-flop fanout | at most 20 loads | 18 at synthesis, both levels | `scripts/fanout.tcl` |
| Tile utilization | 58% | 57.9% at placement | t7 |
| Channel between tiles | at most 30 um | 28.8 um | r5 |
| Top aspect | about 1.6:1 | 2751.36 x 1712.34 um, 1.61:1 | r5 |
| Tile size | 36,000 cells planned | 35,731 at synthesis without buffers, 36,618 placed | t7 |
| Static IR drop | 1.5% each level | tile 0.84% (default activity, earlier 960 um outline); top not measured | t5 |
| Scan chains | at most 400 flops, one domain | tile 8 chains of at most 343; top 8 own chains of at most 355 | t7, r5 |
| Global-route overflow | none | tile 0; top 3,139 | c1, r4 |

Closed: the specification, the bit-exact model and its vectors, the full RTL,
both testbenches (all runs pass; mutants caught 29 of 30 and 18 of 20 in
control logic at the tile, 28 of 30 and 19 of 20 at the top, in CI on
393f69a; coverage 100% of lines and branches at the tile and 99.8% of lines
and 99.6% of branches at the top), the constraints by mode, the tile through its clock tree, the top
through placement, and CI.

Open, each listed with its figure in `signoff/pending`, or here: the
surviving mutants, which need better tests (tile: the reciprocal's bit 7 in
the CORDIC's rotation-15 correction and two terms of the arrival enable in
`ire_mean`; top: a carry bit each in the residual and the amplitude rounding,
and a CORDIC clock-gate enable stuck at 1); the top's BIST
read-back paths at placement, the top's congestion, the top's clock tree,
hold repair and routing, routing of the tile on the current RTL, GDS, the
project's scan and flat-timing checks on routed netlists, IR drop at the
workload, and a complete `signoff run` at both levels.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(`signoff help`), and OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK under
`$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,mutants`
at both levels, the tile flow through placement with its constraint and
floorplan checks, the fanout check, and `signoff run --early` on the placed
tile and the synthesized top. It takes about six minutes.

| Command | Result |
|---|---|
| `make vectors` | writes `tests/cases/` from `model/gen_vectors.py` |
| `make tile-place`, `tile-cts`, `tile-route`, `tile-finish` | builds the tile up to that stage under `build/ire_tile` |
| `make tile-abstract` | writes the tile's LEF and Liberty views at slow, typical and fast |
| `make top-place` | builds the top on the tile's views under `build/ire_top` |
| `make checks`, `make check-faults` | runs the project's own checks, and shows each failing on a broken input |
| `signoff run signoff/ire_tile.toml` | judges the tile (then `signoff/ire_top.toml`) |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the review table, integration notes |
| `model/` | the bit-exact reference model, the vector generator and its self-check |
| `rtl/` | the Verilog, one module a file |
| `tb/`, `tests/` | the two testbenches, their vectors, and broken inputs for the own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | the flow library and each level's setup, floorplan, pins, grid, scan and clock scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and pictures |
