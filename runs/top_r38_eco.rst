==========================================================
Top run r38: release 1.1 as an ECO on release 1.0's top
==========================================================

Release 1.1 answers SLVERR to a write to a read-only register and to any
access to an unmapped address. Run r38 made it as an ECO on the signed-off
top of run r37 (byte for byte run r36's, see ``top_r37_rebuild.rst``), at
commit c786688, with ``make eco`` and then the ECO's own sign-off
(``signoff/ire_top_eco.toml``). The tile is release 1.0's (run t18).

Steps
-----

=================================== ========== ====================================================
Step                                Wall time  Result
=================================== ========== ====================================================
patched sources (``eco-sources``)   1 s        ``eco/ire_regs.patch``, ``eco/ire_top_tb.patch``
patched synthesis (``eco-synth``)   10 s       7,749 cells
cones (``eco/cone.tcl``)            2 s        2 registers, 36 gates, 19 leaves
edits, legalization, extraction     44 s       36 gates copied, 5 removed, 1 delay cell, 258 fill
                                               cells freed; 37 cells legalized in place; setup
                                               +0.073 ns and hold +0.068 ns after routing, as before
routing of the touched nets         297 s      63 touched nets and 10 released held nets, 3 rounds,
                                               0 violations, 4 antenna diodes, 0 antenna nets
final report, GDS, pictures         161 s
``make signoff-record-eco``         4 min      figures recorded in ``signoff.csv``
``signoff run --release``           14.5 min   **SIGNOFF PASS**, 33 checks (DRC 785 s, LVS 684 s)
``make checks-eco``                 13 min     every own check passes
=================================== ========== ====================================================

The ECO stage took 502 s in all, at the pinned 12 threads, against 2,703 s
and 2,811 s for release 1.0's two ECO stages of run r37.

What the ECO did
----------------

The patched RTL was synthesized by release 1.0's synthesis step, on the same
tile views. ``eco/cone.tcl`` walked back from the D pins of
``u_regs/axi_bresp[1]`` and ``u_regs/axi_rresp[1]`` to the registers and
ports that feed them::

    Cone: 2 registers, 36 gates, 19 leaves
      leaf inst {u_regs/axi_awready$_SDFF_PN0_} Q
      leaf inst {u_regs/core_in_reset$_DFF_P_} Q
      leaf port {axi_awaddr[2]} ... {axi_araddr[7]}
      leaf inst {u_regs/u_ctrl_copies/g_copy\[0\].copy_n$_DFF_P_} Q

``eco/axi_errors.tcl`` found the leaves in the signed-off top by name (a
port leaf takes its input buffer's output), copied the 36 gates, moved the
two D pins to the new cones and removed what no longer drove anything::

    ECO: 5 cells of the old cones removed
      removed u_regs/_711_ (sg13g2_nor2_1)
      removed u_regs/_726_ (sg13g2_a21oi_1) ...
    ECO: u_regs/axi_rresp\[1\]$_SDFF_PN0_/D hold 0.079 ns, setup 6.089 ns
    ECO: u_regs/axi_rresp\[1\]$_SDFF_PN0_/D hold 0.312 ns, setup 5.509 ns
    ECO: 37 cells legalized, 249103 kept in place

The rresp path's hold stood within the script's 0.10 ns margin on
estimated wires, so one ``sg13g2_dlygate4sd3_1`` went in front of its D
pin. Each cone's cells were put at its register, and the fill cells
nearest to it were taken out until they freed three times the cells' width;
the legalizer then placed the new cells with every other cell locked, and
none moved more than 20 um.

Routing only the touched nets
-----------------------------

Release 1.0's ECO stages route the whole top again, because routing only
the touched nets had met DRT-1010 on 2,217 nets. The cause is extraction:
``extract_parasitics`` rewrites every wire as paths from the driver to the
loads, with the pins in the encoding and without the router's patches. A
flush end at the die's or a macro's edge then becomes the last point of a
long path, which the router reads back as a diagonal (``Unsupported
non-orthogonal wire``), and the missing patches make spacing and area
markers everywhere. Release 1.0's ECO sessions extracted for their figures
and then routed the same database.

The ECO therefore reads the late ECO's own parasitics for its figures
before the edits, and routes before it extracts. ``eco/route.tcl`` writes
the edited database, and ``eco/route_scratch.tcl`` routes it in a session
of its own in which every net but the touched ones is special, its wire
turned into special shapes, so that both routers take it as fixed. Held
nets that the remaining markers name are released and routed with the
touched ones in the next round. The new wires, and the antenna diodes of
the last round, are then copied back into the ECO's database, which keeps
everything else as it was::

    ire_route_touched   73.5 s: round 0 done: 24 violations, 1 antenna nets, 10 held nets named by markers
    ire_route_touched  148.1 s: round 1 done: 0 violations, 1 antenna nets, 0 held nets named by markers
    ire_route_touched  271.6 s: round 2 done: 0 violations, 0 antenna nets, 0 held nets named by markers
    ire_route_touched  272.0 s: copied the wires of 73 nets (10 released) and 4 new cells

Round 2 repaired one antenna net (``u_regs/core_in_reset``, whose whole
route from its register in the east strip was laid again) with four diodes.
Two earlier runs of the stage at earlier commits failed here and were
fixed before this one:

- at b58b5cc the four diodes were not copied back, since their ids were
  those of removed cells; the wires then ended on bare Metal1 pads, and
  sign-off's routing check found 4 Min Area markers. New cells are now
  told by name.
- at d68296f the fill went over the copied diodes (check_placement:
  overlap check failed), because the legalizer kept the rows of its last
  run. It now runs once more with every cell locked before the fill.

Sign-off
--------

``signoff run signoff/ire_top_eco.toml --release`` (10:37 to 10:51, beside
release 1.0's top sign-off): **SIGNOFF PASS**, 33 checks, record 16 of 16
against the figures that ``make signoff-record-eco`` wrote first, goals 5 of
5 (cells_added 37 of at most 48, cells_moved 0 of 0, nets_rerouted 78 of
at most 110), frozen 7 of 7 (ports, pins, pin order, outline and clock tree
unchanged; placement with the five listed removals), equivalence of the
final netlist with the patched RTL's synthesis, DRC 0, LVS clean, IR drop
0.0765% (0.918 mV), 144.86 mW, port-register skew 0.363 ns, coverage 99.86%
of lines and 99.68% of branches, 30 of 30 and 20 of 20 control mutants, and
both planted faults caught. The four antenna diodes are not counted as
added cells.

=============================== ===================== =====================
Figure                          Release 1.0 (r37)     Release 1.1 (r38)
=============================== ===================== =====================
setup, func, slow / fast        +0.073 / +2.062 ns    +0.073 / +2.062 ns
hold, func, slow / fast         +0.278 / +0.068 ns    +0.278 / +0.068 ns
hold, shift, fast               +0.068 ns             +0.068 ns
placed cells                    19,480                19,516
power at the workload           144.86 mW             144.86 mW
=============================== ===================== =====================

The worst paths are release 1.0's, away from the changed cones, so the
slacks did not move.

Own checks
----------

``make checks-eco`` on the ECO's database, with sign-off's netlist and
parasitics of the ECO from ``make signoff-parasitics-eco`` and release
1.0's tile: fanout 19 (limit 20), four-state at both levels, scan shift
through every chain (141 unknown captured bits, all SRAM read data, as in
release 1.0), clock latency (insertion delay up to 3.737 ns, port-register
skew 0.368 ns), floorplan on the placed and on the ECO's database, flat
timing in both modes (setup +0.073 ns at slow, hold +0.068 ns at fast) and
the reset-arc timing (no path runs through a clear arc): every one passed.

.. figure:: images/ire_top_r38_eco_region.png
   :width: 600px

   The changed region at the north end of the east strip, with the 37 new
   cells highlighted, below the AXI pins.
