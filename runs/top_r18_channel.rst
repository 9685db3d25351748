Top runs r18 and r19: north pin channel and macro keep-outs
============================================================

Run r18 gave the north pin channel 26 rows (98.28 um) in place of 18, and
run r19 added real keep-outs around the macros. Both were global-routed on
their clock-tree databases in a session of their own, without the clock
nets' double-spacing rule and with 40 congestion iterations, as in runs r12
to r17.

Diagnosis
---------

In run r16 the overflow lay in the north channel's west half and over the
upper edge of the west SRAMs (y 950 to 1,050 um), 111 of its 166 tracks on
the horizontal layers::

    Metal2 2, Metal3 34, Metal4 28, Metal5 77, TopMetal1 25, total 166

The south channel, built the same way, had none. The north channel carries
the lanes that both channels carry and, besides them, the BIST port's bus
to the four upper SRAMs and the read-back to the BIST pins at the north-west
corner. Moving the BIST pins or registers only moved the overflow (runs r13,
r14 and r17), so the channel was made taller. The top grows by 30.24 um to
2747.52 x 1742.58 um, 1.58:1, and both strips are sized again from their
cell area over the taller core.

The floorplan check also failed its keep-out rule on every placed top. The
flow set each macro's halo with set_macro_halo, which only the macro placer
reads, so the database held no halo and cells stood against the SRAM and
tile pin edges. The rows are now cut 4.8 um beside every macro and one row
above and below it. Hard blockages in the same places stopped global
placement, because they counted against the collector's fence (GPL-0301,
utilization 134%).

What the tools said
-------------------

Run r19, after 40 iterations::

    Metal2 0, Metal3 0, Metal4 0, Metal5 0, TopMetal1 0, total 0
    Total wirelength: 2,776,514 um (r18)
    GRT took 13 s

==============================  ==========  ==========  ==========
Figure                          r16         r18         r19
==============================  ==========  ==========  ==========
north pin channel               18 rows     26 rows     26 rows
keep-outs                       none        none        rows cut
overflow (tracks)               166         0           0
setup WNS after the tree (ns)   +0.065      +0.049      -0.001
hold WNS after the tree (ns)    +0.078      +0.080      +0.081
insertion delay, slow (ns)      up to 3.69  3.82        3.63
floorplan check                 keep-outs   keep-outs   all passed
==============================  ==========  ==========  ==========

The setup figures are the flow's own, on placement parasitics, with its
0.05 ns margin. The flow's route stage then took run r19 on to detailed
routing.

Detailed routing, runs r19 to r21
---------------------------------

The flow took run r19 on to detailed routing. After nine iterations it still
had 2,263 violations and lost about 8% an iteration, so it was stopped. The
report after iteration five placed most of them along the upper SRAMs' pin
edge (y 960 to 980 um), on every column of SRAMs::

    Short Metal5 1,579   Short Metal4 595   Metal Spacing Metal2 403
    Short Metal2 291     Metal Spacing Metal5 148   Short Metal3 146
    srcs: net:net8051 net:u_bank3/net8864   (844.96, 968.00) on Metal5

The Metal5 shorts are wrong-way jogs of nets whose buffers stood in the
row next to the SRAM pins or in the 20 um gap between the two SRAMs of a
pair. Run r20 cut the rows 10.08 um beside every macro and three rows above
and below it. Run r21 did the same and raised the global router's reserves
from 5% on Metal2 and Metal3 and none above to 20% and 10%, which still left
no overflow on the r20 placement and on its own.

==================================  ==========  ==========  ==========
Detailed-route violations           r19         r20         r21
==================================  ==========  ==========  ==========
keep-outs (side, pin edge)          4.8, 1 row  10.1, 3     10.1, 3
reserves Metal2-3 / Metal4 up       0.05 / 0    0.05 / 0    0.20 / 0.10
after iteration 0                   39,948      38,179      25,893
after iteration 1                   20,421      17,836      10,814
after iteration 7                   2,698       1,089       663
global-route wirelength (um)        2,776,514   --          2,870,798
hold buffers at global route        375         101         179
==================================  ==========  ==========  ==========

Run r20 was stopped once r21 led it, and run r21 went on.

Runs r21 and r22 went on side by side. Run r22 added a Metal4 obstruction
over each SRAM, because run r21's last violations, after iteration 20, lay
over the east SRAM pair on Metal4 and Metal5, against the SRAMs' upright
Metal4 supply pins::

    Short Metal4 98   Short Metal5 50   Metal Spacing Metal5 31   Cut Spacing Via4 19
    srcs: net:u_bank3/u_sram_b/net4864 net:VSS
    u_bank3/u_sram_b/net4864: place4865 (2186.9, 1003.5) -> A_BIST_ADDR[0] (2187.8, 737.2)

The SRAM abstract's Metal4 obstruction leaves gaps between those pins, and
the global router already kept out of them (its Metal4 capacity did not
change with the obstruction), so only the detailed router used them. The
nets are the BIST bus to the lower SRAMs, whose placement repair buffers
stood in the north channel, so that each crossed both SRAM rows.

==================================  ==========  ==========
Detailed-route violations           r21         r22
==================================  ==========  ==========
after iteration 8                   485         615
after iteration 12                  361         --
after iteration 23                  157         --
minutes per iteration, late         3 to 5      4 to 5
==================================  ==========  ==========

Neither would have ended within the session at that rate, and both were
stopped. Run r23 routes the committed scripts with detailed routing capped
at 12 iterations (``ire_top_ORFS_ARGS=DETAILED_ROUTE_END_ITERATION=12``), so
that the top reaches GDS and a whole sign-off run with its remaining
violations. The next step is to keep the BIST bus of each SRAM row on its
own side of the band, so that no net has to cross it.

Run r23
-------

Run r23 ended its first detailed routing at 284 violations after iteration
12. The flow's antenna repair then found 44 antenna violations, added
diodes and routed again three times, each time capped at 12 iterations, and
left 930 violations, most of them on TopMetal1 and Metal5, where the diodes'
nets and the band-crossing BIST nets meet::

    Metal Spacing TopMetal1 344   Short Metal5 216   Short TopMetal1 149
    Metal Spacing Metal5 89       Metal Spacing Metal2 62   Short Metal4 33
    6_final flow constraints: setup WNS -0.227 ns TNS -2.746 ns (slow), hold WNS -0.049 ns (fast)
    6_final clock arrival at 2560 registers (slow): 1.280 to 3.623 ns

The top has a GDS (``6_final.gds``), on which the sign-off run was started.
The flow's own final timing reads the extraction rules unscaled and is not
repaired after routing, because the top has no ECO stage yet. The picture is
``images/ire_top_r23_route.png``.

Sign-off of run r23
-------------------

The first whole sign-off run of the top (``signoff run
signoff/ire_top.toml``) ended::

    SIGNOFF FAIL ire_top (not signed off): 10 passed; failed: gatesim, equiv, rtl,
    placement, macros, grid, antenna, power, corners, parasitics, levels; open:
    structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, record
    setup_slack_ns=-0.59307 hold_slack_ns=-0.12298 power_mw=142.37

Every check listed as failed failed only on its pending row, which said that
the top had no final netlist or layout. Those checks pass on run r23, and
their rows were removed. The open checks and their figures are in the
pending list. DRC (27 minutes) found the router's remaining violations,
among them M5.b 11, TM1.b 51, M2.b 6, and LVS 7 shorts. The IR-drop check
did not run, because the feed points in ``flow/ire_top/power_sources.toml``
were written from the placement of run r19 and lie on no strap of the final
top.

The project's own checks pass on the routed netlist: fanout 19 at most,
four-state, scan shift through all 40 chains with a capture and all 16 SRAM
enables low, and clock latency up to 3.672 ns with the tiles' own trees.
Flat timing on sign-off's netlists and SPEF fails: setup -0.605 ns (TNS
-27.7 ns) at slow, worst on the core reset's recovery into the collector,
and hold -0.051 ns (TNS -1.69 ns) at fast.
