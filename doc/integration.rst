=============================
lannion-ire integration notes
=============================

You integrate ``ire_top`` as one hard macro. It contains four placed
instances of the hardened tile ``ire_tile`` and eight
RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs, and it routes up to TopMetal1.
TopMetal2 is left to the chip. The ports, their edges and the register map
are given in the lannion-ire interface specification, and the floorplan in the
lannion-ire specification, section "Floorplan".

Views
=====

Each level is built by ``make`` from its own checkout into
``build/<level>/results/ihp-sg13g2/<level>/base/``. The top's last stage is
a late ECO in a flow variant of its own, so its views are in
``build/ire_top/results/ihp-sg13g2/ire_top/fix/``. The tile's views are
delivered as well, for hierarchical timing and for checks that descend into
the tile.

==================== ======================================== ==============================
View                 File                                     Written by
==================== ======================================== ==============================
layout               ``6_final.gds``                          the finish stage, late ECO
abstract             ``<level>.lef``                          the abstract stage
timing, slow         ``<level>_slow.lib`` (1.08 V, 125 C)     the abstract stage
timing, typical      ``<level>_typ.lib`` (1.20 V, 25 C)       the abstract stage
timing, fast         ``<level>_fast.lib`` (1.32 V, -55 C)     the abstract stage
netlist              ``6_final.v``                            the finish stage, late ECO
parasitics           ``6_final.spef``                         the finish stage, late ECO
constraints          ``6_final.sdc``                          the finish stage, late ECO
==================== ======================================== ==============================

``make tile-abstract`` builds the tile up to its views, and the top has the
same targets with the prefix ``top``. The abstract stage reads the database
that sign-off reads: the tile's finished layout, and the top's late ECO
(``make top-abstract`` runs ``top-fix`` first). The Liberty views are written one corner
at a time and without a driving cell on the inputs, so that every arc holds
only the block's own delay. The SRAM's timing at the typical corner comes from
its own Liberty file, and figures at that corner are estimates.

Clocks
======

``clk_core`` (7.5 ns) and ``clk_ctrl`` (15 ns) must come from one source.
``clk_ctrl`` is ``clk_core`` divided by two, and each rising edge of
``clk_ctrl`` must coincide at the block pins with a rising edge of
``clk_core``. The block times every transfer between the two clocks in one
``clk_core`` period, so the chip's skew between the two pins comes out of the
0.25 ns setup uncertainty. In scan shift both pins take the tester clock at
25 MHz.

The insertion delay from the ``clk_core`` pin to any flop or SRAM, tiles
included, is at most 4.6 ns at the slow corner, to match the DMA and
dealiasing blocks. The plan is 3.8 ns. The port budgets are counted from the
mean clock arrival inside the block, so the neighbors see the block as if its
registers were clocked at the same insertion as theirs.

Resets
======

``rst_core_n`` and ``rst_ctrl_n`` are active low and may be asserted and
released at any time, since each is synchronized inside its own domain. Hold
each low for at least its minimum length (30 ns and 60 ns). You can reset
either domain alone. A core reset leaves the thresholds and the AXI port
alone, and a control reset leaves the data path running. In shift mode
``test_mode`` bypasses the synchronizers and the reset pins act directly.

Test
====

Scan uses ``scan_en``, ``test_mode`` and 40 chains on ``scan_in`` and
``scan_out``, at most 400 flops each. Tie ``scan_en`` and ``test_mode`` low in
function. The SRAMs are tested through the BIST port on the north edge, which
runs at ``clk_core``.

Power
=====

The supplies are VDD and VSS. The top's grid ends in vertical TopMetal1
straps over the whole block. The chip must feed the block with horizontal
TopMetal2 stripes crossing those straps, with vias at the crossings,
because the block has no other supply pins. Keep TopMetal2 signal routes off
the crossings that you use for supply.

The specification's static IR-drop limit of 3% per rail is shared out
between the levels, 1.5% inside the tile and 1.5% in the top, measured from
the TopMetal2 crossings. The drop in the chip's own grid up to those
crossings is not part of the block's 3%.

Port timing
===========

The external delays that the block assumes are the specification's, listed
in the lannion-ire interface specification, section "Port timing". The DMA
link, the result link and the BIST port use ``clk_core``, and the AXI4-Lite
port uses ``clk_ctrl``. Every output of the block is registered. Ports are
modelled with an ``sg13g2_buf_4`` driver and a 20 fF load.

Status
======

Both levels are signed off: the tile in its run t13 (rebuilt as t14) and
the top in its run r32, each SIGNOFF PASS in both modes at every corner.
The sizes, delays and margins in the lannion-ire specification are planned
figures; the measured values (cell counts, outlines, latency, insertion
delay, slack, IR drop and fanout) stand in the README with the run of each,
and the misses of the project's own checks (flat timing across the
hierarchy, the tile's fanout) in ``signoff/pending``. The tile's views come
from its signed-off database. The top's layout, netlist, parasitics and
constraints are the late ECO's, in ``build/ire_top/results/ihp-sg13g2/ire_top/fix/``,
and its abstract and Liberty views are written there from the same
database.
