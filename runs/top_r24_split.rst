Top run r24: nets split by SRAM row, rebuilt trees, wider west strip
====================================================================

Run r24 is the top built from synthesis to GDS with the scripts of commit
78a8c17, on the views of tile run t13, with 8 threads up to the clock tree
and 12 for routing. Detailed routing ran uncapped, as the flow sets it.

Diagnosis of run r23
--------------------

Run r23 left 930 router violations, most of them on Metal5 and TopMetal1
over the SRAM band, and missed sign-off's recovery, setup and hold. Its
placed database showed why:

- 245 nets crossed the SRAM band with two or more pins over the SRAMs'
  span. The BIST bus reaches all eight SRAMs; the upper row's pins face
  north and the lower row's south, and each net's repair buffers stood in
  one channel, so their wires crossed both SRAM rows where the SRAMs are
  stacked, on the only free layers there. A bank's address multiplexers
  and its address registers also stood on opposite sides of the band.
- The core reset reached the collector through 25 buffers, some of drive 1
  (6.5 ns), which the timing-driven placer had kept from a repair at an
  overflow of 0.62.
- ``test_mode`` had no port buffer, since the constraints hold it by case
  analysis, and its 20 loads across the die saw a slew of 3.7 ns.
- Sign-off takes the extraction rules' capacitance times 1.12 at slow and
  0.88 at fast; the flow's estimates took it at 1.0.

Changes
-------

- ``trees.tcl``: a net with loads on both sides of the band gets one
  buffer a side, where no SRAM stands (beside a driver in a strip, else in
  the nearest span between SRAM columns). The core and control resets and
  ``test_mode`` get bisection trees of at most 8 loads a leaf buffer.
- ``banks.tcl`` and ``ports.tcl``, after global placement: each bank's
  cells go into the channel that its SRAMs face, and each port buffer
  beside its pin, inside the strip's fence.
- ``rc.tcl``: estimates scale the wire capacitance as sign-off does.
- ``clock.tcl``: a clock driver over the fanout limit of 8 is split among
  new buffers; the BIST read-back lag is 0.1 ns in place of 0.35.
- ``place.tcl``: clock gates stand beside their enable drivers.
- ``config.mk``: no kept timing-driven repairs (``GPL_KEEP_OVERFLOW = 0``)
  and footprint changes allowed in repair (``MATCH_CELL_FOOTPRINT = 0``).
- ``floorplan.tcl``: the west strip is sized at 22% utilization and the
  south channel has 26 rows like the north one. The die is 2821.44 x
  1772.82 um, 1.59:1.

Attempts
--------

Each attempt was judged at placement or global route and stopped there:

1. Bank fences: global placement diverged (GPL-0307, then GPL-0305 with no
   kept repairs). The fences gave way to moves after global placement.
2. Clock gates left free: the DMA input's first gate stood 670 um from its
   enable driver and missed by 1.2 to 1.9 ns after the clock tree; moved
   beside the driver, that path met.
3. Port buffers where global placement put them: the BIST port buffers
   stood 800 um down the west strip, the strip's vertical tracks overflowed
   and global routing spilled over the north-west tile (10,000 congested
   cells after 30 rounds). Moving them to their pins did not hold until
   they joined the strip's fence.
4. West strip at 45% and then 30%: 753, then 40 to 70 global-route cells
   overflowed where the strip meets the north channel; at 30% global
   routing had not converged after 300 rounds.
5. South channel at 18 rows: 219 cells overflowed by 254 tracks once the
   BIST bus was split by row and the banks kept to their channels.

Placement at the slow corner, nets crossing the band over the SRAMs: 245
in run r23, 127 after the split.

What the tools said
-------------------

Global route, after 5 extra rounds::

    Metal2 34.2%, Metal3 47.0%, Metal4 20.5%, Metal5 20.1%, TopMetal1 6.1%
    overflow 0 on every layer (run r23: TopMetal1 18.6%)

Detailed routing, violations by iteration, then after each of the flow's
antenna rounds (52, 3 and fewer diodes' worth)::

    31717 14451 13266 3688 2069 1277 860 683 515 367 137 52 51 49 42 42
    13 13 6 6 6 0
    antenna rounds: 3221 ... 0; 482 ... 0; 49 ... 0; 104 ... 0

The flow's own final report, on unscaled extraction::

    6_final function mode: setup WNS -0.118 ns TNS -0.227 ns (slow),
    hold WNS -0.043 ns (fast)

Extracted as sign-off does (capacitance times 1.12 and 0.88, by the ECO
draft's extraction step), the routed top reads setup -0.368 ns and hold
-0.069 ns, one slew and one capacitance violation; the same step on run
r23 gave sign-off's -0.593 ns, -0.123 ns and 126 slew violations exactly.

Sign-off of run r24
-------------------

``signoff run signoff/ire_top.toml`` on run r24 (DRC took 42 minutes)::

    SIGNOFF FAIL ire_top (not signed off): 23 passed; failed: routing, ir,
    drc, lvs; open: slack, clocks, electrical, record
    setup_slack_ns=-0.36842 hold_slack_ns=-0.068807 power_mw=146.86

Routing, IR drop, DRC and LVS failed only on their pending rows, which
described run r23, and those rows were removed: the router's database is
clean, DRC finds 0 violations in 862 rules, LVS matches, and the static
drop is 0.137% on VSS and 0.099% on VDD at 846 feed points a rail (1.5%
allowed). Structure and crossings pass with the related clocks and the
listed constant outputs. Open:

- setup -0.368 ns at slow, 22 endpoints: a feeder path to a tile-3 sine
  register, then the BIST read-back registers;
- hold -0.069 ns at fast on 13 endpoints, worst at an SRAM's write data,
  and -0.016 ns in shift at a tile's threshold pins;
- port register skew 0.688 ns at the 32 read-back registers, and clock
  slew 172.7 ps at typ on 6 bank register clock pins;
- one SRAM address pin over its slew limit and one SRAM read-data pin over
  its capacitance limit.

The recovery miss of run r23 (-0.593 ns) is gone, as are its 126 slew
violations. These need the timing ECO after routing, whose draft (extract
as sign-off does, repair, route again) costs a whole new detailed route:
about 90 minutes here with the antenna rounds.

The project's own checks on run r24: fanout 19 at most (20 allowed),
four-state and scan shift through all chains with a capture pass; clock
latency up to 4.384 ns at a tile pin (4.6 allowed). Flat timing fails:
setup -0.460 ns (TNS -20.1 ns) at slow, hold -0.069 ns at fast.

The picture is ``images/ire_top_r24_route.png``.
