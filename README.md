# lannion-ire

lannion-ire is the multi-camera interference rejection engine of a robot iToF
depth processor. It takes 13-bit I/Q samples from a read DMA, turns each
128-pixel strip into pixel order in eight 256x32 SRAMs, and hands one pixel at
a time to each of four identical tiles. Each tile derotates the pixel's eight
subframes by the frame's phase code, weights them against two multiples of the
lower median of their residuals, refits the phasor and returns its phase,
amplitude and survivor mask. The block is built on IHP SG13G2 at 133 MHz as
four hardened tiles (`ire_tile`) under a hardened top (`ire_top`).

![routed tile, run t9](runs/images/ire_tile_t9_route.png)

The picture shows the tile routed in run t9, with the Metal5 grid straps
across it. Run t13 repaired and routed it again in place.

## Status

The design is not signed off. The tile is routed to GDS and reaches SIGNOFF
PASS in both modes at every corner, with its figures in `runs/signoff.csv`.
The top has its designed
clock trunk and is repaired after its clock tree, but its global route still
overflows along the north pin channel, so it has no detailed routing, GDS or
complete sign-off run yet. The RTL is frozen at commit d62ec72. The figures
below come from commit 5fff692 for the tile (run t13) and the top's global
route (run r16; run r15 on 2c0f6be), and from commit 11dd131 for the top's clock tree
and own checks (the rebuilt run r16), unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 7.5 ns | tile +0.064 ns at sign-off; top +0.065 ns after its clock tree (placement parasitics) | t13, r16 |
| Hold at fast | met | tile +0.125 ns at sign-off; top +0.078 ns after its clock tree | t13, r16 |
| Latency, SRAM read to result | at most 31 cycles | 29 cycles, equal for every pixel | `ire_tile_tb` |
| Throughput | 500 results per 1000 cycles | 500 | `ire_top_tb` workload |
| Insertion delay | at most 4.6 ns | tile 1.704 to 2.075 ns, skew 0.371 ns; top up to 3.692 ns with the tiles' own trees, skew 0.708 ns, on placement parasitics (`scripts/clock_latency.tcl`) | t13, r16 |
| Data-flop fanout | at most 20 loads | tile 21 on two CORDIC registers (open); top 19 on its clock-tree netlist | t13, r16 |
| Tile utilization | 58% | 57.9% at placement, 62% final | t7, t13 |
| Channel between tiles | at most 30 um | 28.8 um | r16 |
| Top aspect | about 1.6:1 | 2751.84 x 1712.34 um, 1.61:1 | r16 |
| Tile size | 36,000 cells planned | 35,022 final without buffers, 37,911 with them | t13 |
| Static IR drop | 1.5% each level | tile 0.08% on VDD and 0.07% on VSS at the workload's 24.2 mW; top not routed | t13 |
| Scan chains | at most 400 flops, one domain | tile 8 chains of 339 or 340, flushed on the final netlist; top 8 own chains of 62 to 356, flushed with the tiles' 32 on the clock-tree netlist with all 16 SRAM enables low | t13, r16 |
| Global-route overflow | none | tile 0; top 171 tracks in 128 cells, all in the north-west pin channel | t13, r15 |
| DRC and LVS | clean | tile 0 and 0 at sign-off; top not run | t13 |

Closed:

- The specification, the bit-exact model and its vectors, the full RTL and
  both testbenches. All runs pass. Mutants are caught 30 of 30 and 18 of 20 in
  control logic at the tile, and 30 of 30 and 19 of 20 at the top. Coverage is
  100% of lines and branches at the tile, and 99.8% of lines and 99.6% of
  branches at the top. Coverage and mutants run in CI.
- The tile, from RTL to GDS with a timing ECO at sign-off's parasitics, and
  its sign-off: SIGNOFF PASS, 29 checks passed (run t13).
- The tile's own checks on its final netlist: four-state, scan shift through
  all eight chains, and clock latency. The fanout check fails, below. Each
  own check fails on its broken input (`make check-faults`).
- The top's own checks on its clock-tree netlist (run r16): fanout,
  four-state, scan shift and clock latency.
- The top's clock trunk, balance and timing repair after the clock tree.
- CI, which passed on a clean clone with an empty HOME (10 steps, 8 minutes).

Open, each with its figure in `signoff/pending` or here:

- The top's global route leaves 171 tracks of overflow in the north pin
  channel beside the west SRAMs (`runs/top_r9_congestion.rst`). The top has
  no detailed routing, GDS, IR drop or complete sign-off run, so flat timing
  across the hierarchy and the top's own checks on a routed netlist were not
  run either.
- The fanout check finds `u_cordic/starting[0]` and `starting[1]` at 21
  loads through buffers on the final tile.
- Three mutants survive because no input that the interface allows can
  observe them: two on the tile's `ire_mean` arrival enable, and a CORDIC
  clock gate's enable stuck at 1 at the top, whose proof the tool could not
  finish on the whole top.
- The top's floorplan check still counts pin-channel cells inside the 40 um
  SRAM halos.
- The tile's own insertion delay, 1.70 to 2.08 ns, is over the plan's 1.5 ns.
  The top's trunk absorbs it.
- The flow's multicycle paths from `scan_en` (flow constraints only, not
  sign-off's modes) have no proof or bench assertion of their own.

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
`signoff run --early` on the placed tile and the synthesized top. It takes
about eight minutes.

| Command | Result |
|---|---|
| `make vectors` | writes `tests/cases/` from `model/gen_vectors.py` |
| `make tile-place`, `tile-cts`, `tile-route`, `tile-eco`, `tile-finish` | builds the tile up to that stage under `build/ire_tile` |
| `make tile-abstract` | writes the tile's LEF and Liberty views at slow, typical and fast |
| `make top-place`, `top-cts`, `top-route` | builds the top on the tile's views under `build/ire_top` |
| `make checks`, `make check-faults` | runs the project's own checks, and shows each failing on a broken input |
| `make signoff` | rebuilds both levels where their inputs changed, runs `signoff run` on each and the project's own checks |
| `make signoff-record-tile` | records the tile's main figures in `runs/signoff.csv` |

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
