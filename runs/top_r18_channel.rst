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
