=========================================================
Tile run t19: the tile rebuilt unchanged for release 1.2
=========================================================

Release 1.2 changes only top modules (``ire_dma_in``, ``ire_bist`` and
``ire_regs``), so no input of any tile stage changed since release 1.0. The
machine had been set up anew and the build folder was empty, so run t19
rebuilt the tile from an empty build folder at the pinned 8 threads: one
``make -j2 signoff`` begun at 18:15 on 2026-12-26 at commit cec35f3 (later
commits of the run change no tile input), stopped during placement and
resumed at once as ``make -j2 signoff-tile
SIGNOFF_FLAGS=--release``, which redid the placement and went on. The top's
run r39 began when the tile's views were written, at 20:33.

========== ========= ==========================================================
Stage      Wall time Result (the same as runs t16, t17 and t18 at every stage)
========== ========= ==========================================================
synthesis  56 s
floorplan  26 s      1239.36 x 665.28 um
placement  248 s
clock tree 100 s     setup +0.090 ns, hold +0.150 ns
routing    2,168 s   the route picture is byte for byte run t16's
                     (``images/ire_tile_t16_route.png``)
ECO        5,387 s   draft +0.130 / +0.123 ns; first round -0.349 / +0.121 ns;
                     second round +0.234 / +0.129 ns (setup / hold, sign-off's
                     extraction)
finishing  157 s
views      78 s      slow, typical and fast Liberty, one corner a session
========== ========= ==========================================================

The stages took 8,220 s, against 8,284 s in run t18.

``signoff run --release`` from that target (20:32 to 20:48, DRC 460 s,
beside the top's first stages): **SIGNOFF PASS**, 30 checks, record 15 of
15 against the recorded figures of run t16, faults 7 of 7. Its figures are
run t16's: setup +0.235 ns at slow and +1.445 ns at fast, hold +0.405 ns at
slow and +0.109 ns at fast (function mode), +0.105 ns at fast (shift mode),
DRC 0, LVS clean, IR drop 0.068% (0.814 mV), 24.26 mW, clock skew 0.413 ns,
100% of lines and branches, 30 of 30 mutants and 19 of 20 control mutants.

