==============================================================
Tile run t17: the release rebuilt from an empty build folder
==============================================================

The release run (tile run t16, top run r35) began from an empty build
folder at commit 628f3f6 and was resumed at later commits where a stage's
rules changed. Run t17 rebuilds it on a newly set-up machine, whose build
folder was empty: one ``make -j2 signoff`` at commit 0ac0e01 (tagged
``v1.0``), begun at 17:22 on 2026-12-25, at the pinned 8 threads for the
tile. The continuous integration run of the same commit ran beside it
until 17:38, during synthesis and placement.

========== ========= ==========================================================
Stage      Wall time Result (the same as run t16's at every stage)
========== ========= ==========================================================
synthesis  74 s      38,774 cells
floorplan  37 s      1239.36 x 665.28 um
placement  403 s     setup +0.407 ns, hold +0.119 ns (function mode)
clock tree 135 s     setup +0.090 ns, hold +0.150 ns
routing    2,216 s   0 antenna pins; the route picture is byte for byte run
                     t16's (``images/ire_tile_t16_route.png``)
ECO        4,849 s   draft +0.130 / +0.123 ns; first round -0.349 / +0.121 ns;
                     second round +0.234 / +0.129 ns (setup / hold, sign-off's
                     extraction)
finishing  152 s
views      71 s      slow, typical and fast Liberty, one corner a session
========== ========= ==========================================================

The stages took 7,937 s in all, against 12,824 s in run t16 (whose ECO
stage alone took 9,019 s for the same two rounds). The wall time follows the
machine and what runs beside it; the results did not change, since the
thread count was the same.

Sign-off
--------

``signoff run`` from ``make signoff`` (16 min, DRC 923 s): **SIGNOFF PASS**,
30 checks passed, record 15 of 15 against run t16's recorded figures.
``signoff run --release`` on the same layout, into a folder of its own
beside the top's stages (20:07 to 20:15): **SIGNOFF PASS**, 30 checks,
record 15 of 15.

================================ =====================================================
Figure                            Value (equal to run t16's)
================================ =====================================================
setup, func                      +0.235 ns at slow, +1.276 ns at typical, +1.445 ns at fast
hold, func                       +0.405 ns at slow, +0.109 ns at fast
hold, shift                      +0.179 ns at slow, +0.105 ns at fast
clock arrival (mean, slow)       1.761 ns; skew 0.413 ns; port-register skew 0.138 ns
DRC and LVS                      0 violations; LVS clean
IR drop                          0.066% on VDD, 0.068% on VSS, at 24.26 mW
coverage, mutants                100% of lines and branches; 30 of 30 mutants, 19 of 20
                                 control mutants
gate simulation                  22 of 22
cells                            38,774 at synthesis, 38,222 placed; 62.5% final
wire length                      1.518 m
================================ =====================================================

Run t17 thus shows that the committed files rebuild the release's tile
exactly on another machine at the pinned thread count.

.. figure:: images/ire_tile_t17_final.png
   :width: 600px

   The tile as signed off in run t17 (and run t16): cells, the Metal5 and
   TopMetal1 grid and the clock nets.
