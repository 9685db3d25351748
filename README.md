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

![routed top, run r32](runs/images/ire_top_r32_route.png)

The top as signed off in run r32: the eight SRAMs in the middle band, the
four tiles as black boxes under the Metal5 and TopMetal1 grid, and the
west and east strips of top logic.

## Status

The design is not yet signed off. It is signed off when one `make signoff`
from an empty build folder, at one commit, gives SIGNOFF PASS at both
levels and every own check passes; that release run has not been made.

Earlier runs reached SIGNOFF PASS, but not in that way. The tile reached it
in both modes at every corner (run t13, rebuilt from an empty build folder
as run t14 at 8 threads). The top's signed-off layout, run r32, was stitched
from three commits, the draft route of run r28 (commit 9d69428), the timing
ECO of run r30 (commit 565eca3) and the late ECO of run r32 (commit
2577c91), finished and renamed into the flow variant by hand, at 14 threads
where the Makefile pinned 8. Its sign-off passed (setup +0.119 ns at slow,
hold +0.069 ns at fast, DRC and LVS clean, IR drop 0.07% on VDD and 0.09% on
VSS). On those runs the project's flat timing missed (-0.026 ns setup,
-0.007 ns hold), and the tile's fanout reached 21 against 20.

Since then the RTL has changed, so none of those figures describes the
current design:

- every flop takes its reset synchronously, through two levels of
  registered copies, after the paths through the clear pins were timed and
  found 4.4 ns late (run r32);
- each SRAM bank registers its BIST read data, so the read-back path that
  was the top's worst from run r2 to r32 ends beside the SRAMs;
- the CORDIC's start flag, sign and rotating flag have more copies, which
  take the tile's worst data-flop fanout to 19 at placement (run t15);
- the tile's outline and the top's strips are fixed at their run t15 and
  r28 sizes.

The table below still gives the figures of runs t13, t14 and r32 until the
release run replaces them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 7.5 ns | tile +0.064 ns at sign-off; top +0.119 ns at sign-off (r32; r31 -0.051 ns); flat -0.026 ns on a scan input in func mode (r32; r31 -0.216 ns) | t13, r32, r31 |
| Hold at fast | met | tile +0.125 ns at sign-off; top +0.069 ns at sign-off in both modes (r32; r31 -0.0003 ns); flat -0.007 ns at fast on `res_data[6]` (r32; r31 -0.011 ns) | t13, r32, r31 |
| Latency, SRAM read to result | at most 31 cycles | 29 cycles, equal for every pixel | `ire_tile_tb` |
| Throughput | 500 results per 1000 cycles | 500 | `ire_top_tb` workload |
| Insertion delay | at most 4.6 ns | tile 1.704 to 2.075 ns, skew 0.371 ns; top up to 4.033 ns with the tiles' own trees, top registers 2.992 to 3.876 ns, SRAMs 2.982 to 3.068 ns, `clk_ctrl` 3.401 to 3.921 ns (`scripts/clock_latency.tcl` on the routed top); port-register skew within sign-off's 0.5 ns | t13, r32 |
| Data-flop fanout | at most 20 loads | tile 21 on two CORDIC registers (open); top 19 on its routed netlist | t13, r32 |
| Tile utilization | 58% | 57.9% at placement, 62% final | t7, t13 |
| Channel between tiles | at most 30 um | 28.8 um | r28 |
| Top aspect | about 1.6:1 | 2897.28 x 1772.82 um, 1.63:1 | r28 |
| Tile size | 36,000 cells planned | 35,022 final without buffers, 37,911 with them | t13 |
| Static IR drop | 1.5% each level | tile 0.08% on VDD and 0.07% on VSS at 24.2 mW; top 0.07% on VDD and 0.09% on VSS | t13, r32 |
| Scan chains | at most 400 flops, one domain | tile 8 chains of 339 or 340; top 8 own chains with the tiles' 32, flushed through a capture on the routed netlist with all 16 SRAM enables low | t13, r32 |
| Global-route overflow | none | tile 0; top 0 | t13, r32 |
| DRC and LVS | clean | tile 0 and 0; top 0 markers of 862 rules and LVS clean | t13, r32 |

Closed:

- The specification, the bit-exact model and its vectors, the full RTL and
  both testbenches. Mutants are caught 30 of 30 and 18 of 20 in control
  logic at the tile, and 30 of 30 and 19 of 20 at the top. Coverage is 100%
  of lines and branches at the tile, and 99.8% of lines and 99.6% of
  branches at the top. Coverage and mutants run in CI.
- The tile, from RTL to GDS with a timing ECO at sign-off's parasitics, and
  its sign-off: SIGNOFF PASS, 29 checks passed (run t13).
- The tile's own checks on its final netlist: four-state, scan shift with a
  capture, and clock latency. Each own check fails on its broken input
  (`make check-faults`), flat timing and the scan_en protocol included.
- The top floorplan: pin channels of 26 rows on both sides of the SRAM
  band, a west strip sized for its vertical routing, and keep-outs cut into
  the rows around every macro.
  The floorplan check passes on the placed top, and CI now runs it.
- The multicycle paths from `scan_en` rest on the test protocol in
  `doc/interface.rst`, which the scan shift bench asserts.
- CI on a clean clone with an empty HOME: 12 steps passed in 22 minutes
  on 4 cores, the top's placement and floorplan check among them (commit
  4c71776, beside the top's sign-off run).
- The top's routing: nets that crossed the SRAM band over the SRAMs are
  split by row, the resets and `test_mode` have their own trees, the banks
  keep to their channels, both strips are sized for their routing, and
  estimates scale wire capacitance as sign-off does. The route stage's
  detailed routing is a one-pass draft; the timing ECO extracts it as
  sign-off does, corrects the clock branches, repairs and routes the whole
  top again. On run r28 the ECO's routing ended with no violation in 14
  iterations and two antenna rounds, 78 minutes for the ECO and the
  finish, and sign-off finds DRC, LVS, IR drop and routing within their
  limits.
- The top's sign-off: SIGNOFF PASS on run r32, after the late ECO
  (commit 2577c91) fed eight register-tree buffers of the west strip, the
  reset synchronizer and the collector from the net above their driver
  (0.08 to 0.25 ns earlier), buffered 41 weak drivers on paths within
  0.3 ns of setup (37 of them read-back bank selects) and put delay cells
  on 5 scan inputs within 0.06 ns of hold, then routed the top again
  (14 iterations and one antenna round, 95 minutes).
- The top's own checks on run r32: fanout 19, four-state, scan shift with
  all 16 SRAM enables low, and clock latency pass.
- The ECOs' extraction: every extraction of a session now equals
  sign-off's on all 18,191 nets of run r32 at both corners. OpenRCX's
  `adjust_rc` scales by the new factor over the last one given, so a second
  extraction had read 1.12/0.88 times the capacitance at slow (r32: setup
  -0.130 ns against sign-off's +0.119 ns); the scripts now set it back to 1.
- The late ECO passes a top that meets sign-off's limits through without
  routing. On run r32's final database it wrote the database through
  unchanged in 6 minutes at 4 threads, and its final database is r32's byte
  for byte. Both ECO stages share one procedure file, and the top's views
  are written from the late ECO's database.
- The top's crossings and structure: the two clocks are declared related,
  as the specification times them together, and the 16 outputs that it
  fixes at zero are listed.

Open, each with its figure in `signoff/pending` or here:

- Flat timing across the hierarchy, the project's own check, fails on run
  r32 at -0.026 ns setup at slow (`scan_in[9]` into a scan input of tile
  1's `u_residual` in the functional mode, behind the tile's own 1.05 ns
  hold delay cell on that input; the input budget counts from the mean
  clock arrival, which the flat netlist puts at a tile 1 register) and
  -0.007 ns hold at fast (`u_collector/result[6]` to `res_data[6]`). The
  shift mode's setup passes. Run r31 had -0.216 ns and -0.011 ns.
- The ECO stage now applies the late ECO's rules (P, S and H) before its
  one routing, with margins taken from the slack that one routing moved at
  each endpoint (`doc/plan.rst`, section "Timing ECOs"). Its edits were
  judged on run r28's draft only: setup +0.153 ns and hold +0.120 ns
  before routing, against +0.123 and +0.100 ns in run r30
  (`runs/top_eco_trials.rst`). No top has been routed with it, so whether
  the late ECO then passes the top through unrouted is not shown. The
  signed-off layout of run r32 comes from the scripts before this change
  (commit 2577c91), and a rebuild routes a new top.
- Routing only the nets that an ECO touches does not work on the routed
  top: the router cannot read back 2,217 of its wires (DRT-1010, paths
  that start with an extended point), and with those taken off it routed
  every net again and began at 388,998 violations (run r31's first
  attempt). An ECO that edits therefore routes the whole top again (about
  2 hours at 14 threads), which also moves the paths that it did not touch.
- The ECO's routing took 29 iterations and three antenna rounds on run
  r30, 134 minutes for the ECO and the finish against 78 on run r28; its
  first antenna round stalled at 57 shorts for three iterations at the
  lower-left corner of `u_tile0`. The late ECO's routing on r31 (151
  minutes in all) stalled in its first antenna round for seven iterations
  of four to ten minutes on Metal5 at the north SRAM row's pin edge.
  On r32 it needed 14 iterations and one antenna round (95 minutes).
- In the east strip, the collector's result flops share tie cells eight to
  a net in name order, so the tie nets run along the strip's height: they
  carried 544 of the strip's 5,172 draft violations on run r28. The ECO's
  routing cleared them, but sharing ties by place would free the strip.
- The fanout check finds `u_cordic/starting[0]` and `starting[1]` at 21
  loads on the final tile: 20 gate inputs of their 12 selects and a scan
  input. Twelve copies of the flag (commit 1296810, reverted) moved the
  worst fanout to `u_cordic/down[0]` at 22 and grew the tile's
  area-derived outline, at which the top's power grid failed, so a fix
  needs a floorplan that holds the outline as well.
- Three mutants survive because no input that the interface allows can
  observe them: two on the tile's `ire_mean` arrival enable, and a CORDIC
  clock gate's enable stuck at 1 at the top.
- The tile's own insertion delay, 1.70 to 2.08 ns, is over the plan's
  1.5 ns. The top's trunk absorbs it.
- In the scan capture, 84 captured bits are unknown in simulation (SRAM
  read data that test mode never drives); they are reported, not judged.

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
top's floorplan and placement with their check. It took 10 minutes on an
earlier machine, and 16 to 23 minutes on this one with other runs beside
it.

| Command | Result |
|---|---|
| `make vectors` | writes `tests/cases/` from `model/gen_vectors.py` |
| `make tile-place`, `tile-cts`, `tile-route`, `tile-eco`, `tile-finish` | builds the tile up to that stage under `build/ire_tile` |
| `make tile-abstract` | writes the tile's LEF and Liberty views at slow, typical and fast |
| `make top-place`, `top-cts`, `top-route`, `top-eco`, `top-finish` | builds the top on the tile's views under `build/ire_top`; `top-route` is a one-pass draft that the ECO extracts and routes again |
| `make top-fix` | the late ECO on a copy of the finished top, in the flow variant `fix`, which sign-off and the own checks read; a top that meets sign-off's limits is copied through unrouted |
| `make top-abstract` | writes the top's LEF and Liberty views from the late ECO's database, into the flow variant `fix` |
| `make checks`, `make check-faults` | runs the project's own checks, and shows each failing on a broken input |
| `make signoff` | rebuilds both levels where their inputs changed, runs `signoff run` on each and the project's own checks |
| `make signoff-record-tile` | records the tile's main figures in `runs/signoff.csv` |
| `make signoff-record-top` | records the top's main figures in `runs/signoff.csv` |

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and pictures |
