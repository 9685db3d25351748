=================================================================
Top run r36: the release's top rebuilt from an empty build folder
=================================================================

The top of the same ``make -j2 signoff`` as tile run t17: commit 0ac0e01
(tagged ``v1.0``), an empty build folder on a newly set-up machine, the
pinned 12 threads, on run t17's views. Its stages started once the tile's
views were written, and ran beside the tile's sign-off.

================= ========= =========================================================
Stage             Wall time Result (the same as runs r34 and r35 at every stage)
================= ========= =========================================================
synthesis         15 s      7,784 cells
floorplan         23 s      2897.28 x 1772.82 um
placement         258 s
clock tree        97 s
route (draft)     659 s
timing ECO        2,659 s   draft -0.577 / -0.304 ns; after repair +0.300 / +0.120 ns;
                            routed +0.128 / +0.054 ns (setup / hold, sign-off's
                            extraction)
finishing         149 s
late ECO (fix)    3,390 s   after the edits +0.105 / +0.090 ns; routed +0.073 /
                            +0.068 ns, port registers -0.271 to +0.288 ns
================= ========= =========================================================

The stages took 7,250 s in all. The late ECO ran with run r35's rules from
the start, so no stage ran twice; its picture below is byte for byte run
r35's.

Sign-off and own checks
-----------------------

- ``signoff run`` from ``make signoff`` (21:35 to 22:26, DRC 2,981 s beside
  the release run below): **SIGNOFF PASS**, 32 checks, record 16 of 16.
- ``signoff run --release`` into a folder of its own (21:45 to 21:54):
  **SIGNOFF PASS**, 32 checks, record 16 of 16.
- Figures, equal to run r35's: setup +0.073 ns at slow, hold +0.068 ns at
  fast, port-register skew 0.364 ns, DRC 0, LVS clean, IR drop 0.08%
  (0.918 mV worst), 144.86 mW (118.58 mW in the SRAMs), coverage 99.86% of
  lines and 99.68% of branches, mutants 30 of 30 and 20 of 20 control, gate
  simulation 24 of 24.
- ``make checks`` within ``make signoff``: fanout 19 at both levels, floorplan
  at both levels (tile 58.5% at placement), four-state at both levels, scan
  shift at both levels, clock latency (tile 1.610 to 2.044 ns, skew 0.434 ns;
  top up to 3.737 ns at ``u_tile2``, registers 2.666 to 3.366 ns, SRAMs
  2.579 to 2.687 ns, ``clk_ctrl`` 3.131 to 3.502 ns), flat timing in both
  modes (setup +0.073 ns at slow, hold +0.068 ns at fast in the function
  mode) and the reset-arc timing (no path runs through a clear arc): every
  one passed. The flat timing reads 965 drivers without parasitics: the
  trees' dummy clock loads, whose outputs drive nothing (171 in each tile,
  235 in the top), and 46 top inputs that the design does not read, as
  ``report_parasitic_annotation`` lists them on each level's netlist and
  SPEF.
- ``make handoff`` (3 min 14 s): HANDOFF PASS, 33 views; ``make
  handoff-check`` (24 s): HANDOFF CHECK PASS.

With run t17, run r36 shows that one ``make signoff`` from an empty build
folder at one commit signs off both levels, and that the committed files
rebuild the release's layouts exactly at the pinned thread counts.

.. figure:: images/ire_top_r36_final.png
   :width: 600px

   The top as signed off in run r36 (and run r35).
