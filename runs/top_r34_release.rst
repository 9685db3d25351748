======================================
Top run r34: the release run's top
======================================

The release run's top, built by the same ``make -j2 signoff`` as tile run
t16, on t16's views, at 12 threads. Synthesis, floorplan, placement and the
clock tree ran on 2026-12-25 from 11:05; the first routing attempt was
stopped with the session that started it, and the run resumed at commit
03384dd with the route stage. Each stage is stamped with a hash of its
inputs' content, and no commit since changes an input of any stage of
either level, so ``make`` finds both layouts up to date at the release
commit.

================= ========= ==========================================================
Stage             Wall time Result
================= ========= ==========================================================
synthesis         31 s      7,784 cells
floorplan         55 s      2897.28 x 1772.82 um, strips fixed (west 152.16, east 228.00)
placement         555 s
clock tree        230 s     setup +0.014 ns, hold +0.079 ns (flow's report)
route (draft)     1,398 s   global route 447 s with no overflow; detailed draft 911 s
timing ECO        4,580 s   edits, repair, whole route, three antenna rounds
finishing         222 s
late ECO (fix)    3,962 s   capacitance and fanout mended, whole route again
================= ========= ==========================================================

Timing ECO, with the draft extracted as sign-off does:

================================== ============ ========== ===================
ECO figures                         setup (ns)   hold (ns)  port registers
================================== ============ ========== ===================
draft route                         -0.577       -0.304     -0.291 to +0.486
after the clock edits               +0.079       -0.076     -0.272 to +0.286
after repair                        +0.300       +0.120     -0.272 to +0.286
routed (``5_eco_after``)            +0.128       +0.054     -0.300 to +0.383
================================== ============ ========== ===================

The clock edits sized the two SRAM branch buffers up to buf_16, added 3
stages to two tile gates' branches, fed 11 clock buffers from the net above
their driver, added one leaf buffer and moved 7 leaf buffers among their
registers; 18 weak drivers were buffered and 8 SRAM outputs buffered at
their pins. Routing reached 0 violations in 14 iterations (41 min), and
three antenna rounds followed (210, 61 and 4 violations before repair).

The late ECO found the routed top over two electrical limits of the flow
(``u_bank0/u_sram_b`` ``A_DOUT[30]`` at 0.07 pF against 0.06, and a repeater
``wire9039`` with 13 loads against the Liberty fanout limit of 8), so it did
not pass the top through: it fed 6 more clock buffers from the net above,
buffered 3 weak drivers, put 131 delay cells on hold paths for its 0.1 ns
margin, and routed the whole top again with three antenna rounds:

================================== ============ ========== ===================
Late ECO figures                    setup (ns)   hold (ns)  port registers
================================== ============ ========== ===================
finished top (``6_fix_before``)     +0.105       +0.054
after the edits                     +0.105       +0.120     -0.288 to +0.302
routed (``6_fix_after``)            +0.083       +0.039     -0.303 to +0.313
================================== ============ ========== ===================

Sign-off
--------

``make signoff-record-top`` wrote the top's figures to ``runs/signoff.csv``
(setup +0.119 ns at slow, hold +0.071 ns at fast, 144.9 mW, 4.7 min). The
release sign-off (``signoff run --release``) then took 45 minutes, DRC
being 2,637 s of it, and failed five checks; 27 passed, among them slack
at every corner in both modes, gate simulation (24 of 24), mutants (30 of
30, and 20 of 20 control mutants caught or set aside), coverage (99.86% of
lines, 99.68% of branches), DRC (0 violations), IR drop (0.08% on VDD,
0.07% on VSS) and the top's own LVS.

==================== ===========================================================================
Check                Why it failed
==================== ===========================================================================
electrical           the late ECO's hold delay cells in front of SRAM inputs stood at the SRAM's
                     origin and drove 115 to 320 um of wire: 7 pins over their 0.595 ns slew
                     limit at slow, the worst ``A_BIST_MEN`` of ``u_bank0/u_sram_b`` at
                     1.418 ns; and ``A_DOUT[30]`` of ``u_bank0/u_sram_b`` and ``A_DOUT[26]`` of
                     ``u_bank2/u_sram_b`` at 75.3 and 68.1 fF against 64
crossings            the shift-mode entry for the reset pins matched nothing once every flop
                     took its reset synchronously
lvs, levels, record  the tile's sign-off was started one minute before the top's, in parallel,
                     and had emptied its folder, so the top's run found no passing run of the
                     tile on its GDS: LVS could not take the tile as clean, levels failed, and
                     the top's power left out the four tiles (47.9 mW against the recorded
                     144.9)
==================== ===========================================================================

The last three come from the order of the runs, not from the layout: a
top's sign-off must start after its blocks' sign-off has passed, as
``make signoff`` orders it. The first two are fixed in the late ECO's rules
and in the configuration (commit 7fecd2d), and the late ECO is run again on
this run's finished top as run r35.

Own checks on this database with tile run t16: fanout 19 (FANOUT PASS);
four-state, scan shift, floorplan and clock latency pass (clock core up to
3.739 ns inside the tiles, top registers 2.697 to 3.422 ns, SRAMs 2.582 to
2.701 ns; ``clk_ctrl`` 3.125 to 3.491 ns); flat timing passes in both modes
at both corners (setup +0.119 ns at slow, hold +0.071 ns at fast in func);
and the reset-arc timing finds no path through a clear arc (the
synchronizers reach 6 and 2 endpoints and no clear pin).

.. figure:: images/ire_top_r34_final.png
   :width: 600px

   The top as signed off: the SRAM band, the four tiles and the two strips.
