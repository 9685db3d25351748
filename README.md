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
The top is routed to GDS through its timing ECO and a late ECO
(`make top-fix`, flow variant `fix`) with no router violation. Its last
run, r31 (commit ceb17d5, the late ECO on run r30's final layout), ends
SIGNOFF FAIL on timing alone: setup -0.051 ns on 2 endpoints (SRAM reads
of `u_bank1` to the BIST read-back) and hold -0.0003 ns at fast on one
scan shift path; its clocks section failed only because the pending row
for the port-register skew, which now passes, was still listed (removed
since). Port-register skew, clock slew, the electrical limits, LVS, IR
drop and routing pass (`runs/top_r31_late_eco.rst`). Run r30 (commit
565eca3) ended with setup -0.023 ns, hold -0.008 ns and port skew
0.514 ns (`runs/top_r30_leaf_rules.rst`); run r29 (commit f360d45) with
setup -0.158 ns, hold -0.052 ns, port skew 0.509 ns, clock slew 242.4 ps
and fanouts of 9 to 26 (`runs/top_r29_eco_rules.rst`). DRC passes on run
r28; run r30's DRC did not finish before its session ended, and run
r31's was still running when these figures landed. Commit 2577c91 widens the late ECO's margins after r31's misses;
its run (r32) had not finished at landing, so no figure here comes from
it. The RTL is frozen at commit
d62ec72. The tile's figures come from commit 5fff692 (run t13), and a
rebuild of commit 179d4cc from an empty build folder gave the same
sign-off figures and SIGNOFF PASS (run t14, `runs/tile_t14_rebuild.rst`).
The top's figures come from the run that each row names. The routed top is
pictured in `runs/images/ire_top_r31_route.png`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with OCV | 7.5 ns | tile +0.064 ns at sign-off; top -0.051 ns at sign-off on 2 endpoints (r31), -0.023 ns (r30); flat -0.216 ns (r31), -0.193 ns (r30) | t13, r31, r30 |
| Hold at fast | met | tile +0.125 ns at sign-off; top -0.0003 ns at fast on one scan shift path (r31), -0.008 ns (r30); flat -0.011 ns at fast (r31), -0.023 ns (r30) | t13, r31, r30 |
| Latency, SRAM read to result | at most 31 cycles | 29 cycles, equal for every pixel | `ire_tile_tb` |
| Throughput | 500 results per 1000 cycles | 500 | `ire_top_tb` workload |
| Insertion delay | at most 4.6 ns | tile 1.704 to 2.075 ns, skew 0.371 ns; top up to 4.047 ns with the tiles' own trees, top registers 3.015 to 3.890 ns, SRAMs 2.981 to 3.083 ns (`scripts/clock_latency.tcl` on the routed top); port-register skew within sign-off's 0.5 ns | t13, r31 |
| Data-flop fanout | at most 20 loads | tile 21 on two CORDIC registers (open); top 19 on its routed netlist | t13, r31 |
| Tile utilization | 58% | 57.9% at placement, 62% final | t7, t13 |
| Channel between tiles | at most 30 um | 28.8 um | r28 |
| Top aspect | about 1.6:1 | 2897.28 x 1772.82 um, 1.63:1 | r28 |
| Tile size | 36,000 cells planned | 35,022 final without buffers, 37,911 with them | t13 |
| Static IR drop | 1.5% each level | tile 0.08% on VDD and 0.07% on VSS at 24.2 mW; top 0.07% on VDD and 0.09% on VSS | t13, r31 |
| Scan chains | at most 400 flops, one domain | tile 8 chains of 339 or 340; top 8 own chains with the tiles' 32, flushed through a capture on the routed netlist with all 16 SRAM enables low | t13, r28 |
| Global-route overflow | none | tile 0; top 0 | t13, r31 |
| DRC and LVS | clean | tile 0 and 0; top DRC 0 at sign-off (r28), LVS clean (r31) | t13, r28, r31 |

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
- CI on a clean clone with an empty HOME: 12 steps passed in 16 minutes
  on 7 cores, the top's placement and floorplan check among them (commit
  9d69428, while the top's ECO routed beside it).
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
- The top's clocks at sign-off: port-register skew and clock slew pass on
  run r31, after the late ECO fed eight register-tree buffers of the west
  strip, the reset synchronizer and the collector from the net above their
  driver (0.08 to 0.25 ns earlier).
- The top's crossings and structure: the two clocks are declared related,
  as the specification times them together, and the 16 outputs that it
  fixes at zero are listed.

Open, each with its figure in `signoff/pending` or here:

- The top's timing at sign-off. Run r31: setup -0.051 ns and -0.024 ns
  on two read-back endpoints of `u_bank1`, the worst behind a bank select
  (an `o21ai_1`) that drives 63 fF at 0.96 ns of slew; hold -0.0003 ns at
  fast on the collector's `res_valid` scan input. The late ECO's weak-driver
  rule took only paths within 0.05 ns of setup, and routing the whole top
  again moved the read-back paths by up to 0.3 ns in its own figures;
  commit 2577c91 takes every path within 0.3 ns (41 buffers on r30's
  layout) and keeps 0.06 ns of hold (5 delay cells), but had not been run
  to sign-off at landing. The late ECO's extraction right after routing
  reads setup about 0.2 ns worse than sign-off (r31: -0.243 ns against
  -0.051 ns; r30: -0.248 ns against -0.023 ns); why is not traced.
  Flat timing on r31 fails at -0.216 ns setup (`scan_in[12]` into tile
  1's scan input in the functional mode, whose input budget counts from a
  tile 0 register) and -0.011 ns hold at fast (`u_collector/result[6]` to
  `res_data[6]`). Earlier runs: r30 -0.023 ns, -0.008 ns and
  port skew 0.514 ns; r29 -0.158 ns, -0.052 ns, 0.509 ns, 242.4 ps of
  clock slew and fanouts up to 26.
- Routing only the nets that an ECO touches does not work on the routed
  top: the router cannot read back 2,217 of its wires (DRT-1010, paths
  that start with an extended point), and with those taken off it routed
  every net again and began at 388,998 violations (run r31's first
  attempt). Every ECO therefore routes the whole top again (about 2 hours
  at 14 threads), which also moves the paths that it did not touch.
- The late ECO copies the weak-driver rule of the ECO stage (its step 2b)
  rather than sharing it, since a change of `eco.tcl` would run that stage
  again; they should become one procedure when the ECO stage next changes.
- The ECO's routing took 29 iterations and three antenna rounds on run
  r30, 134 minutes for the ECO and the finish against 78 on run r28; its
  first antenna round stalled at 57 shorts for three iterations at the
  lower-left corner of `u_tile0`. The late ECO's routing on r31 (151
  minutes in all) stalled in its first antenna round for seven iterations
  of four to ten minutes on Metal5 at the north SRAM row's pin edge.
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
| `make top-fix` | the late ECO on a copy of the finished top, in the flow variant `fix`, which sign-off and the own checks read |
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
