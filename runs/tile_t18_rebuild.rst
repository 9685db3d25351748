===============================================================
Tile run t18: release 1.0 rebuilt again for the release 1.1 ECO
===============================================================

Release 1.1 is an ECO on release 1.0's top, so its run starts from release
1.0's databases as ``make signoff`` builds them. The machine had been set up
anew and the build folder was empty, so run t18 rebuilt the tile by one
``make -j2 signoff`` at commit 5f7c86f, whose stage inputs are those of
``v1.0``, begun at 05:54 on 2026-12-26 at the pinned 8 threads.

========== ========= ==========================================================
Stage      Wall time Result (the same as runs t16 and t17 at every stage)
========== ========= ==========================================================
synthesis  60 s      38,774 cells
floorplan  29 s      1239.36 x 665.28 um
placement  263 s
clock tree 119 s     setup +0.090 ns, hold +0.150 ns
routing    2,235 s   the route picture is byte for byte run t16's
                     (``images/ire_tile_t16_route.png``)
ECO        5,326 s   draft +0.130 / +0.123 ns; first round -0.349 / +0.121 ns;
                     second round +0.234 / +0.129 ns (setup / hold, sign-off's
                     extraction)
finishing  168 s
views      84 s      slow, typical and fast Liberty, one corner a session
========== ========= ==========================================================

The stages took 8,284 s, against 7,937 s in run t17, with the helpers of
the release 1.1 work running beside them.

``signoff run`` from ``make signoff`` (08:11 to 08:31, DRC 1,120 s):
**SIGNOFF PASS**, 30 checks, record 15 of 15. Its figures are run t17's:
setup +0.235 ns at slow and +1.445 ns at fast, hold +0.405 ns at slow and
+0.109 ns at fast (function mode), +0.105 ns at fast (shift mode), DRC 0,
LVS clean, IR drop 0.068%, 24.26 mW, 100% of lines and branches, 30 of 30
mutants and 19 of 20 control mutants.
