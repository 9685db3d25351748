=============================
lannion-ire integration notes
=============================

You integrate ``ire_top`` as one hard macro. It contains four placed
instances of the hardened tile ``ire_tile`` and eight
RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs, and it routes up to TopMetal1.
TopMetal2 is left to the chip. The ports and the register map are given in
the lannion-ire interface specification, and the floorplan in the
lannion-ire specification, section "Floorplan". Figures below name the run
that measured them.

Hand-off views
==============

The views for chip integration are written into ``build/handoff/`` by
``make handoff``. They come from the databases that sign-off reads after the
last ECO, which are the tile's finished layout (``base``) and the top's late
ECO (``fix``). The target builds nothing, so you run ``make signoff`` first.
Before it writes a view, it checks in each level's sign-off report that
sign-off read the very databases, GDS and tile views that are in the build,
and it stops otherwise.

=================== =============================== ========================================= ===========================
View                File                            ``ire_top``                               ``ire_tile``
=================== =============================== ========================================= ===========================
layout              ``<level>.gds``                 final GDS, with the tile's and the SRAM's final GDS
                                                    own GDS merged in
abstract            ``<level>.lef``                 final database                            abstract stage
timing              ``<level>_<corner>.lib``        final database with sign-off's            abstract stage
                                                    parasitics, one corner per session
netlist             ``<level>.v``                   sign-off's export of the final database   the same
power-aware netlist ``<level>.pg.v``                the netlist that sign-off's LVS compares  the same
parasitics          ``<level>_<corner>.spef``       sign-off's extraction                     the same
constraints         ``<level>_<mode>_<corner>.sdc`` the mode's constraints, resolved at the   the same
                                                    corner
clock reference     ``clock_reference.txt``         measured on the final database            the same
=================== =============================== ========================================= ===========================

The corners are ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) and ``fast``
(1.32 V, -40 C, with the SRAM's view at -55 C), and the modes are ``func`` and
``shift``. ``contents.txt`` lists every file with its size and SHA-256. The
target fails on a view that is missing or empty.

The GDS of the top holds every cell that it references. Four cells of the
SRAM (``RM_IHPSG13_1P_BITKIT_16x2_*``) are empty in the kit's own GDS and stay
so. The LEF of the top has its signal pins on Metal2 to Metal4 at the die
edges, VDD and VSS on the TopMetal1 straps, and obstructions over the whole
die on Metal1 to TopMetal1. Neither view uses TopMetal2.

The netlist is sign-off's export, which names nets as its parasitics do and
holds the 1,010 antenna diodes that the flow's ``6_final.v`` leaves out
(run r40). Read
the SPEF with the Verilog netlist as it is. Every loaded net is then
annotated.

Constraints
-----------

Each SDC is standalone. It sources nothing and holds plain numbers. The
port budgets of ``constraints/`` count from the clock arrival at the
register nearest the mean arrival of the level's own registers, with the
tiles and SRAMs left out. OpenSTA takes the late arrival at that register for
a ``-max`` delay and the early one for a ``-min`` delay. The hand-off SDC
therefore adds the late arrival to every ``-max`` input delay and the early
one to every ``-min`` input delay, and subtracts them from the output delays.
Since these arrivals differ by corner, there is one SDC per mode and corner.
They are the same in both modes. ``scripts/clock_reference.tcl`` measures the
reference, and ``make handoff`` stops if its register is not the one that
sign-off used.

======== ====== ======== ========= ======== ================================================ ====== ======
Level    Corner Clock    Registers Mean, ns Reference register                               Early  Late
======== ====== ======== ========= ======== ================================================ ====== ======
ire_top  slow   clk_core      2658 2.9140   ``u_bank2/din[2]$_DFF_P_``                       2.7599 3.0504
ire_top  slow   clk_ctrl        68 3.2052   ``u_regs/axi_rdata[13]$_SDFF_PP0_``              3.1134 3.4412
ire_top  fast   clk_core      2658 1.2374   ``u_dma_in/write_thr_full[4]$_DFF_P_``           1.1755 1.2993
ire_top  fast   clk_ctrl        68 1.3789   ``u_regs/axi_rdata[13]$_SDFF_PP0_``              1.3383 1.4792
ire_tile slow   clk_core      2736 1.7609   ``u_refit/stored_carry_i[9]$_DFF_P_``            1.6728 1.8489
ire_tile fast   clk_core      2736 0.7471   ``u_cordic/product_carry[25]$_DFF_P_``           0.7098 0.7845
======== ====== ======== ========= ======== ================================================ ====== ======

The figures are those of top run r40 and tile run t16 (rebuilt identically
as run t19). The top's figures at
the typical corner, in ``clock_reference.txt``, rest on the SRAM's typical
view and are estimates. For example, the DMA link's 3.00 ns input budget becomes
``set_input_delay -clock clk_core -max 6.0504`` at slow, and the result
link's 2.70 ns output budget becomes ``set_output_delay -clock clk_core
-max -0.3504`` (run r40). The hand-off SDC has not been timed with the top's
netlist and SPEF against sign-off on the release runs. Its read-back is the
Liberty comparison below.

Timing views
------------

The Liberty views are written in the function mode without a driving cell on
the inputs, since the cell would be counted into every arc. You apply the
SDC's ``sg13g2_buf_4`` drivers, 20 fF loads and 5% derates at the chip. Note
that OpenSTA's timing model holds nominal arcs. The derates scale a
clock-to-output arc as sign-off does, but not the setup and hold arcs of an
input, so the view leaves out 5% of the path from the input to its register
and of that register's insertion delay. At the top's inputs the view is
0.10 to 0.31 ns more optimistic than sign-off at slow, and up to 0.14 ns at
fast. Keep that margin, or time the block with its netlist and SPEF.

The tile's Liberty views come from its abstract stage, which extracts the
routed tile with the kit's rules and scales the capacitance for the one
corner loaded, as sign-off does. Written from the flow's nominal extraction
instead, the slow view's outputs came out 0.10 to 0.23 ns optimistic against
the tile's sign-off (tile run t14). Each corner's view is written in a
session of its own, so that the fast view does not take the slow corner's
delays.

Rebuilding and checking
-----------------------

::

    make signoff
    make -j2 handoff HANDOFF_THREADS=2
    make handoff-check

``HANDOFF_FROM`` names another build folder to take the views from, and
``build/handoff_work/`` keeps each step's log. On runs r40 and t19, the
commands above took about 3 min for ``make handoff`` and 35 s for
``make handoff-check``, and every read-back check passed. ``make
handoff-check-faults`` shows each check and each guard of ``make handoff``
failing on a broken view.

=================== ============================================================================
Check               Passes when
=================== ============================================================================
layout              each level's LEF and GDS agree on the die, on every pin's name, layer, edge
                    and place, and on the supplies' layer. The GDS holds every cell that it
                    references, its tile and SRAM cells match their own GDS, and neither view
                    uses TopMetal2.
timing              the top's Liberty in a shell, timed with the hand-off SDC in function mode,
                    gives sign-off's port slacks at slow and fast within the tolerance below.
constraints         every hand-off SDC reads into the level's netlist without a warning, and
                    ``check_setup`` reports nothing, so no endpoint is unconstrained.
=================== ============================================================================

An output's slack must agree within 0.12 ns. The view's arcs start from an
ideal edge at the clock pin, where sign-off's driver gives 0.155 ns of slew
at slow, and the clock root buffer moves by at most 0.57 ns per ns of input
slew, so by 0.09 ns. The clock pin's drive and the interpolation of the load
tables add at most 0.01 ns each. An input's slack may be higher than
sign-off's by 0.12 ns plus 5% of *P* - *D* + 2\ *C*, where *P* is its
clock's period, *D* its ``-max`` input delay and *C* the latest arrival at
the level's registers. The insertion delay is at most *C*, and because
sign-off met setup, the path inside the block is shorter than *P* - *D* +
*C*. An input may come out lower without limit, because sign-off records only
the worst path of each endpoint. An input whose worst path ends where
another path is worse is therefore listed with a better slack, or not at
all. On run r40 the inputs'
``-max`` slack in the view lay from 0.986 ns below to 0.355 ns above
sign-off's at slow and from 0.380 ns below to 0.121 ns above at fast, each
within its bound. The reset inputs are
skipped, because their ``set_max_delay -ignore_clock_latency`` has no
counterpart in the view. On run r40 the outputs agreed within 0.052 ns at
slow and 0.034 ns at fast.

The views are of the function mode only. Scan shift runs from the tester at
25 MHz, so you time it with the netlist and the shift SDC.

Pins and layers
===============

The top is 2897.28 x 1772.82 um and the tile 1239.36 x 665.28 um, both in
R0. The top's signal pins lie on the die edges:

====== ============================= ======= ==========================================
Edge   Layers                        Pins    Ports
====== ============================= ======= ==========================================
west   Metal3                        196     DMA link and frame code
east   Metal3                        66      result link
north  Metal2 and Metal4, alternate  210     SRAM BIST (west end), AXI4-Lite (east end)
south  Metal2 and Metal4, alternate  86      clocks, resets, ``scan_en``, ``test_mode``, scan
====== ============================= ======= ==========================================

VDD and VSS are the vertical TopMetal1 straps over the whole die. The
abstract obstructs Metal1 to TopMetal1 over the whole die, so the chip routes
over the block only on TopMetal2, and leaves the crossings that feed the
straps (below) free of signals.

Clocks
======

``clk_core`` (7.5 ns) and ``clk_ctrl`` (15 ns) must come from one source.
``clk_ctrl`` is ``clk_core`` divided by two, and each rising edge of
``clk_ctrl`` must coincide at the block pins with a rising edge of
``clk_core``. The block times every transfer between the two clocks in one
``clk_core`` period, so the chip's skew between the two pins comes out of the
0.25 ns setup uncertainty. The transfers are timed for hold with 0.05 ns of
uncertainty and the two pins at zero skew, and some of them run directly from
register to register, such as the CONTROL and EVENTS command pulse into the
core and the core reset state into the AXI responses. The skew between the
two pins must therefore stay within 0.05 ns with either clock early. A larger
skew can make the core capture a command pulse on the wrong edge, which loses
the clear, flush or EVENTS clear without an error. The hand-off Liberty view
does not show these paths. In scan shift both pins take the tester clock at
25 MHz.

The port budgets count from the clock reference: the arrival at the
register nearest the mean clock arrival of the top's own registers (the
table under "Constraints" above). Clock the neighbors' registers that talk
to the block at that insertion delay, measured from the block's clock pin,
and the budgets hold as written. On run r40 the reference was 2.905 ns at
slow and 1.237 ns at fast for ``clk_core``, and 3.277 ns and 1.409 ns for
``clk_ctrl`` (the register's own arrival; the means were 3.205 and
1.379 ns).

At the slow corner the insertion delay from the ``clk_core`` pin is at most
4.6 ns to any flop or SRAM, tiles included. On run r40 with tile run t19 it
was 2.72 to 3.53 ns at the top's registers, 2.79 to 2.83 ns at the SRAMs
and up to 3.76 ns inside the tiles, their own trees included, and 3.10 to
3.47 ns for ``clk_ctrl``
(``scripts/clock_latency.tcl``). Inside the tile it is 1.61 to 2.04 ns from
its own clock pin, with 0.43 ns of skew. The skew of the top's port
registers is 0.444 ns at sign-off, within its 0.5 ns.

Resets
======

``rst_core_n`` and ``rst_ctrl_n`` are active low and may be asserted and
released at any time, since each is synchronized inside its own domain. Hold
each low for at least 4 cycles of its own clock (30 ns and 60 ns). You can
reset either domain alone. A core reset leaves the thresholds and the AXI
port alone, and a control reset leaves the data path running.

A domain enters reset on the fifth rising edge of its clock after its pin
falls, and runs again from the fifth after the pin rises; either can be one
edge later when the first edge samples the pin too late. Every register
takes its reset synchronously, so every port changes only on its clock's
edges around a reset. From the entry edge to the first edge out of reset,
``dma_ready``, ``res_valid``, ``bist_ack`` and every AXI ready and valid are
low, and ``res_data``, ``bist_dout``, ``axi_rdata`` and the responses are 0.
The interface specification, section "Resets at the ports", gives the
transfers at the boundaries. After ``test_mode`` falls, hold both reset pins
low for their minimum length.

Port budgets
============

The external delays that the block assumes are the specification's, listed
in the lannion-ire interface specification, section "Port timing". The DMA
link, the result link and the BIST port use ``clk_core``, and the AXI4-Lite
port uses ``clk_ctrl``. Every output of the block is registered. Ports are
modelled with an ``sg13g2_buf_4`` driver and a 20 fF load.

Throughput, latency and fanout
==============================

The block delivers one result every two ``clk_core`` cycles under a
sustained stream (500 results per 1,000 cycles in the top testbench's
workload). A pixel's result leaves its tile 29 cycles after the SRAM read of
its last subframe, equal for every pixel. No data flop drives more than 20
loads: the project's fanout check counts loads through buffers and
inverters, scan inputs included, on each level's final netlist. The largest
is 19 at both levels (``stage[12]`` in the tile, run t16; the top, run r40).

Power
=====

The supplies are VDD and VSS. The top's grid ends in vertical TopMetal1
straps over the whole block. The chip must feed the block with horizontal
TopMetal2 stripes crossing those straps, with vias at the crossings,
because the block has no other supply pins. ``flow/ire_top/power_sources.toml``
lists the crossings that sign-off's IR-drop analysis feeds. Keep TopMetal2
signal routes off the crossings that you use for supply.

The specification's static IR-drop limit of 3% per rail is shared out
between the levels, 1.5% inside the tile and 1.5% in the top, measured from
the TopMetal2 crossings. The drop in the chip's own grid up to those
crossings is not part of the block's 3%. On run r40 the top dropped 0.075%
(0.90 mV) at 145.1 mW in the workload, and the tile (run t16) 0.07% on each
rail at 24.3 mW.

Budget the block at 145.1 mW at the workload (runs r40 and t19). That
figure is the whole block. Sign-off
times the top's power on the top's workload and adds each tile at the
24.26 mW of the tile's own sign-off, whose workload streams a pixel every
eight cycles into the tile, as the top's workload does into each of its
four. Of the total, the four tiles take 97.0 mW, the eight SRAMs 21.5 mW
(2.69 mW each) and the top's own cells 26.5 mW.

Test
====

Scan uses ``scan_en``, ``test_mode`` and 40 chains on ``scan_in`` and
``scan_out``: 8 in each tile (bits 8\ *t* + 7 to 8\ *t* for tile *t*) and 8
in the top (bits 39 to 32), at most 400 flops each, each within one clock
domain. Tie ``scan_en`` and ``test_mode`` low in function. A load is a run of
shift cycles with ``scan_en`` high, and a capture is one pulse with
``scan_en`` low; ``test_mode`` stays high throughout, which holds every SRAM
enable low and lets the reset pins drive the resets directly. Change
``scan_en`` only while both clocks are quiet, as the interface specification
says.

In the capture, ``test_mode`` holds every SRAM enable low, so the SRAMs'
read data is never driven and 209 captured bits come out unknown in the
scan check's simulation (``scripts/scan_shift.tcl`` on run r40, which lists
them in ``unknown_captures.txt``). They are flops that take SRAM read data
in one cycle, and which of them come out unknown differs from one layout to
the next:

.. list-table::
   :header-rows: 1
   :widths: 40 30 10

   * - Flops
     - Chains
     - Bits
   * - ``sample_a[25:0]`` and ``sample_b[25:0]`` of ``u_tile0``,
       ``u_tile2`` and ``u_tile3``
     - each tile's chain 7 (``scan_out[7]``, ``scan_out[23]``,
       ``scan_out[31]``)
     - 156
   * - ``bist_dout[31:22]`` of ``u_bank0``, ``[10:0]`` of ``u_bank1``,
       ``[31:11]`` of ``u_bank2``, ``[10:0]`` of ``u_bank3``
     - top chains ``scan_out[34]`` and ``scan_out[35]``
     - 53

Give your ATPG tool the SRAMs as black boxes whose outputs are X in the
capture (or as RAM models that are never enabled), so that it masks these
bits, or constrain ``test_mode`` as above and let it find them itself. Do
not compare them on the tester. The other captured bits are known, and the
shift itself is checked on every chain.

The SRAMs are tested through the BIST port on the north edge, which runs at
``clk_core``. A read presented before edge *n* is on ``bist_dout`` after
edge *n* + 3.

Status
======

Release 1.2 is the current release. Its top is run r39, built from the RTL
that carries the two mended interface rules and release 1.1's SLVERR
answers, and its tile is release 1.0's (run t16, rebuilt identically as run
t19). Both levels are signed off with the release bars, and every own check
passes on them, flat timing across the levels included. Figures named above
come from the runs given with them; those of run t14 describe the tile
before the CORDIC copies and are given where no newer measurement exists.
Figures at the typical corner rest on the SRAM's typical-only view and are
estimates.

Release 1.2 changes every hand-off view of the top, since its top is a new
layout. The tile's views are release 1.0's.
