===========================================================
Top runs r39 and r40: release 1.2's top, built from the RTL
===========================================================

Release 1.2's RTL carries the two mended interface rules and release 1.1's
SLVERR answers, so its top is a new layout. Run r39 built it with
``make -j2 top-fix`` at commit 82e7560 on tile run t19's views, at the
pinned 12 threads, from 20:33 on 2026-12-26, once the tile's views were
written. Its late ECO passed the finished top through, and sign-off then
failed two limits that the late ECO did not judge. The late ECO's rules were
mended (commits 86cd496 and ad63bdb), and that stage alone ran again as run
r40.

================= ========= ==========================================================
Stage (run r39)   Wall time Result
================= ========= ==========================================================
synthesis         16 s      7,741 cells (sign-off's count)
floorplan         25 s      2897.28 x 1772.82 um, strips fixed (west 152.16, east 228.00)
placement         301 s     setup -0.420 ns, hold -0.327 ns (flow's report)
clock tree        99 s      setup -0.037 ns, hold +0.078 ns (flow's report)
route (draft)     600 s     global route with no overflow
timing ECO        2,746 s   edits, repair, whole route, antenna rounds
finishing         149 s
late ECO (fix)    171 s     passed through unchanged
================= ========= ==========================================================

After the clock tree the worst setup path is new. The flush pulse of a
CONTROL write now selects the head of the frame code queue and opens its
clock gate, so it runs from ``u_regs/command_pulse[1]`` in the east strip
across the die to the 64 ``u_dma_in/queue_first`` registers in the west
strip (14 endpoints under 0.5 ns of slack, worst -0.037 ns)::

    Startpoint: u_regs/command_pulse[1]$_SDFF_PN0_ (clocked by clk_ctrl)
    Endpoint: u_dma_in/queue_first[15]$_DFF_P_ (clocked by clk_core)
      3.471   clock network delay (propagated)
      ...     ten repeaters across the die to 7.329, nand3 at 7.830
      ...     five sg13g2_buf_1 fanout stages to 10.150
     10.390   data arrival time

The ECO stage's clock rule delayed the queue's clock gate by two stages
(``u_dma_in/u_gate_first``, setup in -0.050 ns) and its weak-driver rule
buffered the ``nand3`` that drives the fanout tree. Its figures, with the
draft extracted as sign-off does:

================================== ============ ========== ===================
ECO figures                         setup (ns)   hold (ns)  port registers
================================== ============ ========== ===================
draft route                         -0.377       -0.456
after the clock edits               -0.129       -0.215     -0.356 to +0.305
after repair                        +0.301       +0.120     -0.356 to +0.305
routed (``5_eco_after``)            +0.209       +0.044     -0.363 to +0.299
================================== ============ ========== ===================

Routing reached 0 violations, and antenna rounds followed (169, 29, 75 and
4 violations before repair).

The late ECO found the finished top within every limit that it judged, and
wrote it through unchanged. ``make signoff-record-top`` recorded its
figures (setup +0.041 ns at slow, hold +0.044 ns at fast, 145.03 mW), and
``signoff run --release`` (21:43 to 21:56, DRC 535 s) failed three checks,
with 29 passing, DRC and LVS among them::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
            u_bank3/u_sram_b/u_macro/A_DOUT[8] 64.65 fF (at most 64)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 164.42 ps (at most 150),
            u_collector/u_reset_copies/g_copy[0].copy_n$_DFF_P_/CLK; 1 of 2726 pins over
    ERROR faults       5 of 6 items passed
            error bist_ready_late: patch: there is no file tests/faults/bist_ready_late.patch

* The SRAM output passed the flow's own capacitance check, whose extraction
  reads a little lighter than sign-off's. The late ECO already judged SRAM
  outputs on wires 20% heavier, but only once it had decided to mend the
  top. That judgement now comes first and counts as a miss (86cd496): on
  run r39's top it flags 8 outputs, ``A_DOUT[8]`` among them.
* The register hangs on the tree net ``clknet_4_14_0_clk_registers``, 950 um
  from its ``sg13g2_buf_16``, beside two leaf buffers. The ECO stage's leaf
  rule judges the draft route and skips nets that feed buffers, and the late
  ECO did not judge clock slew. The late ECO now buffers every register
  clock pin at 0.15 ns or more at slow, among its registers, and counts it
  as a miss (ad63bdb): on run r39's top, two registers of that net.
* The planted fault's patch had not been committed (1611588).

Run r40: the late ECO again
---------------------------

``make -j2 top-fix`` at commit ad63bdb redid only the late ECO, whose
script had changed, from run r39's finished top (21:54 to 22:30, 2,174 s).
It found the top missing the two new rules and mended it::

    ECO: the finished top misses SRAM outputs, clock slew: mended and routed again
    ECO: 8 SRAM outputs buffered at their pins
    ECO: 2 registers of clknet_4_14_0_clk_registers buffered for their clock slew
    ECO: 7 weak drivers buffered
    ECO: 122 delay cells on hold paths
    ECO: 138 cells legalized, 19231 kept in place

It then routed the whole top again, to 0 violations, with antenna rounds of
127, 20, 42 and 1 violations before repair.

================================== ============ ========== ===================
Late ECO figures                    setup (ns)   hold (ns)  port registers
================================== ============ ========== ===================
finished top (``6_fix_before``)     +0.209       +0.044     -0.364 to +0.298
after the edits                     +0.209       +0.116     -0.364 to +0.298
routed (``6_fix_after``)            +0.162       +0.082     -0.391 to +0.313
================================== ============ ========== ===================

Sign-off
--------

``make signoff-record-top`` recorded run r40's figures in
``runs/signoff.csv`` (2 min), and ``signoff run --release`` then took 13
minutes (22:37 to 22:50, DRC 655 s): **SIGNOFF PASS**, 32 checks, record 16
of 16, faults 6 of 6.

=============================== ==================== ====================
Figure                          run r39 (failed)     run r40
=============================== ==================== ====================
setup, func, slow / fast        +0.041 ns            +0.016 / +2.167 ns
hold, func, slow / fast         +0.044 ns at fast    +0.070 / +0.020 ns
hold, shift, fast                                    +0.020 ns
SRAM output capacitance         64.65 fF (64)        within 64 fF
register clock slew at typ      164.42 ps (150)      within 150 ps
port-register skew                                   0.444 ns (0.5)
DRC, LVS                        0, clean             0, clean
IR drop; power                                       0.075% (0.90 mV); 145.05 mW
coverage; mutants                                    100% of lines and branches; 30 of 30, 20 of 20
=============================== ==================== ====================

The worst setup path at sign-off is function mode's ``u_regs/events[0]``
to the ``scan_out[38]`` port (+0.016 ns at slow), and the worst hold path
is ``dma_data[99]`` into ``u_dma_in/held_data[81]`` (+0.020 ns at fast).
Sign-off reads setup 0.146 ns and hold 0.062 ns below the late ECO's own
figures on this top.

``make checks`` on runs r40 and t19 passed every own check: fanout 19 at
both levels, four-state at both levels, scan shift at both levels (209
unknown captured bits at the top, listed), clock latency (top insertion up
to 3.760 ns with the tiles' trees, ``clk_ctrl`` skew 0.370 ns), floorplan
at both levels, flat timing in both modes (setup +0.016 ns at slow, hold
+0.020 ns at fast) and the reset-arc timing. ``make handoff`` wrote the 33
views in about 3 minutes (HANDOFF PASS), and ``make handoff-check`` passed
(35 s).

The final picture is ``images/ire_top_r40_final.png``. Run r39's final
picture was not kept, since run r40 rewrote its folder.
