==============================================================
Top run r37: release 1.0's top rebuilt for the release 1.1 ECO
==============================================================

The top of the same ``make -j2 signoff`` as tile run t18, at commit 5f7c86f
(stage inputs of ``v1.0``), from an empty build folder at the pinned 12
threads on run t18's views. Its stages ran beside the tile's sign-off and
the release 1.1 trials.

================= ========= =========================================================
Stage             Wall time Result (the same as runs r35 and r36 at every stage)
================= ========= =========================================================
synthesis         21 s      7,784 cells
floorplan         30 s      2897.28 x 1772.82 um
placement         437 s
clock tree        108 s
route (draft)     763 s
timing ECO        2,703 s   routed +0.128 / +0.054 ns (setup / hold, sign-off's
                            extraction)
finishing         149 s
late ECO (fix)    2,811 s   after the edits +0.105 / +0.090 ns; routed +0.073 /
                            +0.068 ns, port registers -0.271 to +0.288 ns
================= ========= =========================================================

The stages took 7,022 s. The final picture is byte for byte run r36's
(``images/ire_top_r36_final.png``), so release 1.1 starts from the
database that runs r35 and r36 signed off.

``signoff run`` from ``make signoff`` (10:08 to 11:02, DRC 3,116 s beside the
release 1.1 ECO and its sign-off): **SIGNOFF PASS**, 32 checks, record 16
of 16. Its figures are run r36's: setup +0.073 ns at slow and +2.062 ns at
fast, hold +0.278 ns at slow and +0.068 ns at fast in both modes,
port-register skew 0.364 ns, DRC 0, LVS clean, IR drop 0.08%, 144.86 mW.
``make checks`` within ``make signoff`` passed every own check on runs r37
and t18: fanout 19 at both levels, four-state, scan shift, clock latency
and floorplan at both levels, flat timing in both modes (setup +0.073 ns at
slow, hold +0.068 ns at fast) and the reset-arc timing.
