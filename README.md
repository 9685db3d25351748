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
levels and every own check passes. That release run is under way: it began
from an empty build folder at commit 628f3f6 and goes on at the later
commits below, redoing only the stages whose inputs changed. Its tile
(run t16) first came out of the timing ECO 0.38 ns short of setup, which
sign-off confirmed; with the ECO as it now stands (commit 7ea6292, two
rounds of repair and routing) the tile's sign-off passes slack at every
corner in both modes (setup +0.235 ns at slow, hold +0.105 ns at fast),
and that sign-off run, with its DRC and LVS, was still going when this
landed. The top of the release run had reached placement.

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

The table below still gives the figures of runs t13 (commit 5fff692, rebuilt
as t14 at 179d4cc) and r32 (commit 2577c91, signed off from 4c71776) until
the release run replaces them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 7.5 ns | tile +0.064 ns at sign-off; top +0.119 ns at sign-off (r32; r31 -0.051 ns); flat -0.026 ns on a scan input in func mode (r32; r31 -0.216 ns) | t13, r32, r31 |
| Hold at fast | met | tile +0.125 ns at sign-off; top +0.069 ns at sign-off in both modes (r32; r31 -0.0003 ns); flat -0.007 ns at fast on `res_data[6]` (r32; r31 -0.011 ns) | t13, r32, r31 |
| Latency, SRAM read to result | at most 31 cycles | 29 cycles, equal for every pixel | `ire_tile_tb` |
| Throughput | 500 results per 1000 cycles | 500 | `ire_top_tb` workload |
| Insertion delay | at most 4.6 ns | tile 1.704 to 2.075 ns, skew 0.371 ns; top up to 4.033 ns with the tiles' own trees, top registers 2.992 to 3.876 ns, SRAMs 2.982 to 3.068 ns, `clk_ctrl` 3.401 to 3.921 ns (`scripts/clock_latency.tcl` on the routed top); port-register skew within sign-off's 0.5 ns | t13, r32 |
| Data-flop fanout | at most 20 loads | tile 19 on its final netlist (`stage[12]`); top 19 on its routed netlist | t16, r32 |
| Tile utilization | 58% | 57.9% at placement, 62% final | t7, t13 |
| Channel between tiles | at most 30 um | 28.8 um | r28 |
| Top aspect | about 1.6:1 | 2897.28 x 1772.82 um, 1.63:1 | r28 |
| Tile size | planned as measured; locked ceiling 36,000 | 35,332 final without buffers, 37,969 with them; sign-off's size check passes | t16 |
| Static IR drop | 1.5% each level | tile 0.08% on VDD and 0.07% on VSS at 24.2 mW; top 0.07% on VDD and 0.09% on VSS | t13, r32 |
| Scan chains | at most 400 flops, one domain | tile 8 chains of 339 or 340; top 8 own chains with the tiles' 32, flushed through a capture on the routed netlist with all 16 SRAM enables low | t13, r32 |
| Global-route overflow | none | tile 0; top 0 | t13, r32 |
| DRC and LVS | clean | tile 0 and 0; top 0 markers of 862 rules and LVS clean | t13, r32 |

Closed:

- The specification, the bit-exact model and its vectors, the full RTL and
  both testbenches, written from the specification. On the current RTL the
  tile's bench passes its 11 runs with 100% of lines and branches covered,
  30 of 30 mutants and 19 of 20 control mutants caught, and 7 planted faults
  caught; the top's bench passes its 12 runs with 99.86% of lines and 99.67%
  of branches, 30 of 30 and 20 of 20 mutants, and its planted fault caught.
  Coverage and mutants run in CI.
- Both cases of the second review that were open, entered in
  `doc/design_review.rst`: a core reset in mid-pass (S2, the last case of
  the top bench's `reset_core` run, with a planted fault) and the paths
  through clear pins (S3), which the synchronous reset scheme removes. The
  scheme was reviewed against the requirements and the plan before the RTL
  changed, and its fifteen findings (T1 to T15) are settled in the plan.
- The reset-arc timing check (`make check-reset-arcs`,
  `scripts/flat_timing.tcl -resets 1`) and its planted fault; on run r32 it
  found the asynchronous clears 4.4 ns late, which led to the new scheme.
- Flat timing counts the port budgets from the top's own clock reference,
  the register that the top's sign-off uses. On run r32 with tile run t14
  it then passes in func mode (+0.062 ns setup, +0.051 ns hold).
- The BIST read-back class: each bank registers its SRAMs' read data beside
  them, and `bist_dout` follows one cycle later (read latency n + 3).
- The tile's fanout: copies of the CORDIC's start flag, sign and rotating
  flag keep every data flop at 18 loads on the synthesized and 19 on the
  placed tile (run t15), the reset copies at 16.
- Fixed outlines: the tile at 1239.36 x 665.28 um (58.5% at placement in
  the release run, inside the check's 55 to 61%), the top's strips at their
  run r28 widths, so the top stays 2897.28 x 1772.82 um under the locked
  die-area goals.
- The ECO scripts: one shared procedure file, every extraction of a session
  equal to sign-off's (`adjust_rc` set back to 1), the late ECO's rules in
  the ECO stage, a late ECO that passes a clean top through unrouted, and
  every view written from the database that sign-off reads. The views
  extract the routed block per corner as sign-off does.
- Thread counts are pinned by level: 8 for the tile, 12 for the top.
- The hand-off views and their read-back checks (`make handoff`,
  `make handoff-check`, `make handoff-check-faults`), shown on runs r32 and
  t14.
- The plan's insertion delay split is revised to the measured figures.

Open, each with its figure in `signoff/pending` or here:

- The release run: one `make signoff` from an empty build folder. It
  began at commit 628f3f6: the tile's synthesis (71 s), floorplan (30 s),
  placement (321 s), clock tree (138 s) and routing (2,792 s) are kept; its
  first ECO left setup at -0.382 ns (sign-off agreed, 46 endpoints), so the
  ECO now keeps 0.5 ns of margin and repairs and routes a second time when
  the routed tile misses (commit 7ea6292). The first round still came out
  at -0.349 ns on the same path, behind a buf_1 fanout buffer that the new
  routes leave with 1.06 ns of delay; the second, repairing on the routed
  figures, ended at +0.234 ns (9,019 s for the ECO). The tile's sign-off
  (DRC and LVS among it), the top, its sign-off and the own checks on both
  layouts are still to come (`runs/tile_t16_release.rst`).
- 905 of the tile's 1,505 buf_1 repeaters drive 8 loads or more or span
  over 150 um, which is why a new routing moves the tile's paths by more
  than half a nanosecond.
- The top on the new RTL has been taken through global routing only, as a
  trial on the tile views of run t14 (run r33): setup -0.063 ns and hold
  +0.077 ns after the clock tree, and, after four fixes for the BIST
  read-back wires in the north pin channel, global routing with no
  overflow and antenna repair with no violation
  (`runs/top_r33_trial.rst`). Its timing ECO and late ECO have not run on
  the new RTL.
- Flat timing and the reset-arc timing await the release run's top
  (`signoff/pending`). The tile's final fanout passes (19, run t16), and
  the plan now takes its final cell count as the planned size.
- Routing only the nets that an ECO touches does not work on the routed
  top (DRT-1010), so an ECO that edits routes the whole top again (about
  2 hours at 14 threads).
- In the east strip, the collector's result flops share tie cells eight to
  a net in name order, so the tie nets run along the strip's height.
- One control mutant of the tile (`rtl/ire_mean.v:22`, the subframe compare
  stuck at 1) survives, since it only opens a clock gate where its register
  holds; an RTL assertion and a planted fault catch it in the bench, but the
  mutant check reads the RTL without assertions.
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
| `make checks`, `make check-faults` | runs the project's own checks (fanout, four-state, scan shift, clock latency, flat timing, reset-arc timing), and shows each failing on a broken input |
| `make handoff`, `make handoff-check` | writes the integration views of both levels into `build/handoff`, and reads them back |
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
