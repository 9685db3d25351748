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
holds the 967 antenna diodes that the flow's ``6_final.v`` leaves out. Read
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

======== ====== ======== ========= ======== ============================================= ====== ======
Level    Corner Clock    Registers Mean, ns Reference register                            Early  Late
======== ====== ======== ========= ======== ============================================= ====== ======
ire_top  slow   clk_core      2486   3.1428 ``u_collector/g_entry[6].stored[47]$_DFF_P_`` 2.9857 3.3000
ire_top  slow   clk_ctrl        62   3.6210 ``u_regs/thresh_part[0]$_DFFE_PN0P_``         3.5018 3.8704
ire_top  fast   clk_core      2486   1.3476 ``u_collector/g_entry[3].stored[9]$_DFF_P_``  1.2802 1.4150
ire_top  fast   clk_ctrl        62   1.5637 ``u_regs/thresh_part[0]$_DFFE_PN0P_``         1.5049 1.6633
ire_tile slow   clk_core      2719   1.8385 ``u_cordic/x_far[10]$_DFF_P_``                1.7470 1.9308
ire_tile fast   clk_core      2719   0.7830 ``u_cordic/y_far[6]$_DFF_P_``                 0.7438 0.8221
======== ====== ======== ========= ======== ============================================= ====== ======

The figures are those of top run r32 and tile run t14. The top's figures at
the typical corner, in ``clock_reference.txt``, rest on the SRAM's typical
view and are estimates. For example, the DMA link's 3.00 ns input budget becomes
``set_input_delay -clock clk_core -max 6.3000`` at slow, and the result
link's 2.70 ns output budget becomes ``set_output_delay -clock clk_core
-max -0.6000``. Timed with the top's netlist and slow SPEF on run r32,
``ire_top_func_slow.sdc`` gave sign-off's slack within 1 ps at every port
that sign-off records.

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

The tile's Liberty views come from its abstract stage, which reads the
flow's own extraction rather than sign-off's. At slow, its outputs come out
0.10 to 0.23 ns more optimistic in setup than the tile's sign-off, and
0.09 to 0.20 ns more pessimistic in hold. The top's sign-off times the tiles
through these views. A slow view written from sign-off's parasitics agrees
within 0.04 ns.

Rebuilding and checking
-----------------------

::

    make signoff
    make -j2 handoff HANDOFF_THREADS=2
    make handoff-check

``HANDOFF_FROM`` names another build folder to take the views from, and
``build/handoff_work/`` keeps each step's log. On run r32, the commands above
took 3 min 31 s for ``make handoff`` and 1 min 4 s for ``make handoff-check``. ``make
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
all. This happened to 4 inputs at slow and 5 at fast on run r32 (``dma_sof``,
``axi_wvalid``, ``axi_wstrb[0]``, ``axi_araddr[3]``). The reset inputs are
skipped, because their ``set_max_delay -ignore_clock_latency`` has no
counterpart in the view. On run r32 the outputs agreed within 0.041 ns at
slow and 0.036 ns at fast.

The views are of the function mode only. Scan shift runs from the tester at
25 MHz, so you time it with the netlist and the shift SDC.
