Top run r31: a late ECO on the finished top
===========================================

Run r31 is the late ECO stage of commit ceb17d5 (``make top-fix
NUM_CORES=14``, ``flow/ire_top/fix.tcl``) on a copy of run r30's finished
database, then its final report and GDS in the flow variant ``fix``, and a
whole sign-off run (``signoff run -j 14 --record``). The stage took 151
minutes (20:20 to 22:51), of which the routing took most; a CI run on
four cores shared the machine for its first 23 minutes.

Why
---

Run r30 (``top_r30_leaf_rules.rst``) missed sign-off by 0.023 ns of setup
on one read-back endpoint, 0.008 ns of hold on one scan input and 0.014 ns
of port-register skew on 7 registers. A probe of r30's database with
sign-off's SPEF found the 7 late registers and some 30 more within 0.01 ns
of the limit in five leaf groups of the west strip and two of the
collector. Their level-3 buffers (``clkbuf_3_2_1``, ``clkbuf_3_3_1``) stand
at x = 674 and 872 um and take their input from level-3 buffers at
y = 745 um, 270 um below them, while the net above those passes 11 to
106 um from the west leaves::

    u_dma_in/next_index[0]  3.662 ns (sign-off), leaf clknet_5_15_0 at (87, 1157)
      <- clknet_3_3_1 @3.671 (ECO figures)  clkbuf_3_3_1 at (872, 1017)
      <- clknet_3_3_0 @3.444               clkbuf_3_3_0 at (775, 748)
      <- clknet_2_1_0 @3.274               clkbuf_2_1_0 at (773, 1051)

What the stage does (commit ceb17d5)
------------------------------------

1. P: a leaf group whose latest port register stands over 0.41 ns after
   the mean (in the ECO's figures, about 0.47 ns at sign-off) climbs its
   tree, and the first buffer whose input can be taken from the net above
   its driver, with the gain (input arrival less the arrival at that net's
   nearest pin, less 0.0002 ns a micron of new wire) bringing the group
   under the limit, is fed from there, within the fanout of 8, no port
   register below it more than 0.39 ns before the mean, and 0.1 ns of
   setup kept on the registers below. Eight buffers: six west leaves, and
   ``clkbuf_3_5_1`` and ``clkbuf_3_7_1`` for the reset synchronizer's and
   the collector's groups (gains 0.080 to 0.248 ns).
2. S: weak drivers (output slew over 0.45 ns) on paths within 0.05 ns of
   setup get an ``sg13g2_buf_8``: two, the r30 read-back select and the
   NAND before it.
3. H: data pins within 0.03 ns of hold get a delay cell where setup keeps
   0.5 ns: none (the res_valid scan input read +0.031 ns after the edits).
4. The two new cells alone were legalized (2.9 and 7.6 um), and the top
   routed again on the same placement.

Figures of the ECO's own extraction (sign-off's rules and scaling)::

    before:       setup -0.023 ns, hold -0.008 ns, port registers +0.460 ns after the mean
    after edits:  setup +0.055 ns, hold +0.031 ns, port registers +0.346 ns
    after routing: setup -0.243 ns (TNS -1.119 ns), hold +0.018 ns, +0.419 ns

Routing
-------

The first attempt routed only the touched nets: the router could not read
back 2,217 of r30's wires (``DRT-1010 Unsupported non-orthogonal wire``,
paths that start with an extended point, at the SRAMs' pin edges and the
die's edge). With those wires taken off as well, its first iteration routed
every net again over the remaining wires and ended at 388,998 violations
(210,028 shorts on Metal3); it was stopped. The stage now routes the whole
top again as the ECO stage does. Global route: overflow 0 on every layer
(Metal3 at 45.9%), 102 antenna violations, 21 diodes. Detailed routing::

    26618 9133 8003 1252 816 556 388 293 241 169 35 3 3 1 1 1 1 1 1 0

then three antenna rounds (37 nets and 42 diodes, 5 and 7, 3 and 5), each
routed to 0 (19, 3 and 5 iterations), and no antenna violation after them.
The first antenna round stayed at 76 to 43 violations for seven iterations
of four to ten minutes each, on Metal5 at the north SRAM row's pin edge
(y = 1000 to 1008 um).

Sign-off (build/signoff/ire_top, run r31)
-----------------------------------------

::

    OPEN  slack        39 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.050848 ns, u_bank1/u_sram_b/u_macro/A_DOUT[6]
           to u_bist/bist_dout[6]; 2 of 6484 endpoints miss (the other bist_dout[24], -0.0236 ns)
      fail hold/func/fast_1p32V_m40C:  -0.000322 ns, u_collector/pick_high[9] to res_valid/SCD
      fail hold/shift/fast_1p32V_m40C: -0.000327 ns, the same path
    FAIL  clocks       16 of 17 items passed
      fail pending/*: nothing fails under the pending row ire_top:clocks: remove the row

The port-register skew and the clock slew now pass; the row was removed
after the run. Electrical, routing, antenna, grid, power, IR, LVS and the
rest pass as on r30: IR drop 0.07% on VDD and 0.09% on VSS, LVS clean
(11 of 11). DRC was still running when this record was written.
The failing read-back path::

    u_bank1/u_sram_b/u_macro/A_DOUT[6]   5.558   8.640
    u_bank1/_205_/Y  (sg13g2_inv_8)      0.120   8.760   131 fF
    u_bank1/_207_/Y  (sg13g2_o21ai_1)    0.874   9.635    63 fF at 0.963 ns of slew
    u_bist/wire9802/X (sg13g2_buf_4)     0.509  10.144
    slack                                        -0.051

Diagnosis
---------

- Routing the whole top again moves the long read-back wires: the ECO's
  own figures went from +0.055 ns before routing to -0.243 ns after it,
  and 13 endpoints failed in them, all but three behind ``o21ai_1`` bank
  selects at 0.6 to 1.1 ns of slew that the 0.05 ns margin had left out.
  Sign-off read -0.051 ns on that database, 0.19 ns better than the ECO's
  extraction right after routing, as on r30 (-0.248 ns there against
  sign-off's -0.023 ns); that gap is not traced.
- The hold path at res_valid's scan input moved from +0.031 ns to
  -0.0003 ns with the new routing.

Change for the next run (commit 2577c91)
----------------------------------------

Weak drivers are buffered on every path within 0.3 ns of setup (the ECO
stage's repair margin) and hold is kept to 0.06 ns. On r30's database the
edits then read setup +0.201 ns and hold +0.068 ns before routing, with 41
weak-driver buffers and 5 delay cells (one at res_valid's scan input). The
hold rule also read its paths while it edited, which crashed OpenSTA at the
second edit; it reads them first now. That run (r32) had started but not
finished when this record was written.

Own checks on r31
-----------------

Fanout 19 (PASS), four-state PASS, scan shift PASS with 16 SRAM enables
watched, clock latency PASS: clk_core up to 4.047 ns (``u_tile3``), top
registers 3.015 to 3.890 ns, SRAMs 2.981 to 3.083 ns; clk_ctrl 3.392 to
3.922 ns. Flat timing FAIL: setup -0.216 ns at slow in func
(``scan_in[12]`` to ``u_tile1/u_mean/sum_i[10]``, as on r30), hold
-0.011 ns at fast in func (``u_collector/result[6]`` to ``res_data[6]``);
setup in shift at slow passes.
