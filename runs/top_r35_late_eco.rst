=====================================================
Top run r35: the release top's late ECO, run again
=====================================================

Run r34's sign-off failed on electrical limits that its late ECO had made
or left (see ``top_r34_release.rst``). With the late ECO's rules corrected
(commit 7fecd2d), ``make top-fix`` ran that stage alone again on r34's
finished top, at 12 threads, in 4,694 s; every earlier stage of both levels
was kept, their inputs unchanged.

=============================== ============ ========== ===================
Late ECO figures (sign-off's     setup (ns)   hold (ns)  port registers
extraction)
=============================== ============ ========== ===================
finished top (``6_fix_before``)  +0.105       +0.054     -0.300 to +0.383
after the edits                  +0.105       +0.090     -0.288 to +0.302
routed (``6_fix_after``)         +0.073       +0.068     -0.271 to +0.288
=============================== ============ ========== ===================

The edits: 15 SRAM outputs over their capacitance limit on wires made 20%
heavier buffered at their pins (``A_DOUT[30]`` and ``A_DOUT[26]`` among
them), 6 clock buffers fed from the net above their driver, 5 weak drivers
buffered, and 131 delay cells on hold paths, of which the 8 in front of
SRAM inputs now stand at the pins that they drive. Routing reached 0
violations and three antenna rounds followed (40, 2 and 0 nets).

``make signoff-record-top`` then wrote the top's figures (setup +0.073 ns
at slow, hold +0.068 ns at fast, 144.86 mW, 4.6 min), and the top was
signed off with ``--release`` after the tile's passing run.
