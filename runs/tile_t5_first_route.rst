Tile runs t4 and t5: scan chains, first route and a full rebuild
================================================================

Run t4 stitched the scan chains and routed the tile for the first time. Run
t5 rebuilt every stage from the committed files with ``make tile-finish``
(RTL of commit 2df9ed1) on eight threads, from synthesis to the final
database, in 36 minutes.

What the tools said
-------------------

Run t4, after the chains were stitched::

    Stitched 3110 scan flops into chains of at most 389
    3_place flow constraints: setup WNS -1.948 ns TNS -216.207 ns (slow)
    3_place function mode:    setup WNS  0.817 ns TNS    0.000 ns (slow)

Run t5::

    synthesis 49 s, floorplan 19 s, placement 203 s, clock tree 93 s,
    routing 1246 s, finishing 99 s
    3_place function mode: setup WNS 1.085 ns TNS 0; hold 0.107 ns
    4_cts   function mode: setup WNS 0.792 ns; flow constraints 0.042 ns, hold 0.085 ns
    Global route: 0 overflow; Metal2 71.25 %, Metal3 41.32 %, Metal4 27.91 %
    34 antenna violations -> 55 diodes -> 0
    Detailed route: 0 violations; antenna check 0 nets, 0 pins
    6_final function mode: setup WNS 0.760 ns; hold WNS 0.041 ns (fast)
    6_final clock arrival at 3110 registers (slow): 1.700 to 2.009 ns

Diagnosis
---------

The negative figure under the flow's constraints comes only from paths that
start at ``scan_en``. The flow leaves ``scan_en`` free so that hold repair
also covers the shift paths, and then times it at 7.5 ns into 2,900 scan
enables through a buffer tree of 6.4 ns. Scan shift runs at 40 ns, and
sign-off's function mode holds ``scan_en`` at 0, so these are not paths of
either mode. Function-mode timing, with ``scan_en`` held at 0, is the figure
that counts.

Hold lost about 40 ps of its 80 ps margin between the clock tree and the
extracted layout.

Fix
---

The hold margin of the flow went from 0.08 to 0.15 ns. The flow's
constraints get a multicycle from ``scan_en`` in their flow-only branch
(run t7).

===============================  =========  =========
Figure (slow, function mode)     t4         t5
===============================  =========  =========
Placement setup WNS              +0.817 ns  +1.085 ns
Clock tree setup WNS             n/a        +0.792 ns
Final setup WNS                  n/a        +0.760 ns
Final hold WNS (fast)            n/a        +0.041 ns
Router violations                0          0
Static IR drop, default activity n/a        VDD 0.84 %, VSS 0.48 %
===============================  =========  =========

The clock reaches the registers 1.70 to 2.01 ns after the tile's pin, above
the 1.5 ns of the plan, because the tile is 937 um tall with its clock pin in
the middle of the south edge. Not run here: ``signoff`` on the routed tile,
KLayout DRC and LVS, hold at the fast corner with minimum RC, and the IR drop
at the workload's activity.
