Top runs r6 to r12: the clock trunk and its balance
=====================================================

Runs r6 to r12 built the top's clock tree on the placed top, on views of the
tile's clock-tree database (r6 to r10) and of its routed database (r11 and
r12). Each changed one thing that the run before showed.

Run r6, the stock tree
----------------------

With the tiles' insertion delay in their views, the stock tree balanced the
top's registers against the tiles' inner registers by adding 14 delay
buffers at its root::

    FLOPS n=2556 min 1.366 med 4.397 max 4.621
    TILES: u_tile0 2.132, u_tile1 1.912, u_tile2 2.136, u_tile3 2.162
    clkbuf_1_0_0 ... clkbuf_1_0_4 (sg13g2_buf_8), clkbuf_leaf_13 0.611 ns -> u_tile3/clk_core 2.162

The tiles' pins were reached through a chain of seven buffers, 2.1 ns in, so
the registers were pushed to 4.4 ns, at the 4.6 ns cap.

Runs r7 and r8, the trunk
------------------------

``trunk.tcl`` now builds a trunk from the south pin to the middle of the SRAM
band, with one buffer for each tile column's two clock pins, one for each
column's SRAMs, and roots for the registers, the BIST read-back and the clock
gates. The tree builder grows only the nets below those roots and below each
gate. ``clock.tcl`` then delays each branch with chains of buffers.

Handed the nets one by one, the tree builder balanced none of them against
another, and the register arrivals spread from 1.33 to 3.39 ns (run r7). The
script now balances every gate's subtree to the latest one. Three further
faults came to light and were fixed:

- Rebuilding a chain from scratch moved the trunk's estimated wires and the
  other branches by up to 0.3 ns, so the branches never settled. Stages are
  now added and taken at the pin's end.
- The read-back registers sat next to the register tree's root and were
  clocked 0.6 ns before the SRAMs whose data they take (-0.837 ns). They
  have a root of their own, balanced 0.35 ns after the others.
- The core reset synchronizer sat at the south-west corner beside its pin,
  and its recovery paths to the collector took 6.2 ns. It is now moved to
  the middle of the band after placement.

Run r8 also showed ``code_valid`` crossing the die into EVENTS within the
specification's 4.1 ns input delay (-0.289 ns). The DMA input's events now
leave through a register, so EVENTS is set one cycle later.

Runs r9 to r12
--------------

Run r9, a global route of r8, met 3,675 tracks of overflow after ten
iterations (see ``top_r9_congestion.rst``). With the double-spacing rule on
all 1,003 clock nets the router restarted 42 times, each time taking the
rule off one net, so now only the tree's upper nets keep it. The run also
found ``scan_en`` reaching 2,594 scan pins with no buffer, since the top's
flow held it at 0. The flow now leaves it free, as the tile's does. Its
multicycle paths were written for ``clk_core`` only and gave ``clk_ctrl`` a
hold check 30 ns late (-9.5 ns in run r10), so each capture clock now has
its own.

Run r12 spaced the tree's buffers 250 um apart instead of 100, with drives of
8 and 16::

    Clock branches, pass 2 round 2: registers 3.485 ns; clk_tile_west_buffer 1.830 for 1.839;
      clk_sram_west_buffer 3.225 for 3.235; clk_ctrl_root 3.586 for 3.619
    worst slack max 0.084
    worst slack min 0.079

=================================  =========  =========  =========  =========
Figure, slow corner                r7         r8         r11        r12
=================================  =========  =========  =========  =========
Register mean arrival (ns)         3.08       4.24       4.41       3.49
Register arrivals (ns)             1.33-3.39  2.56-4.66  2.80-4.84  not kept
Balance buffers                    0          416        472        not kept
Setup WNS after repair (ns)        -0.682     -0.289     -0.351     +0.084
Hold WNS after repair, fast (ns)   +0.148     +0.150     +0.079     +0.079
Hold buffers                       1,780      2,008      1,353      1,006
=================================  =========  =========  =========  =========

Open: run r12 was a stage run with the flow's tools outside ``make`` and its
report was not kept; the next run repeats it from the committed scripts.
