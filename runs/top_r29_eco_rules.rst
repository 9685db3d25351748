Top run r29: the ECO's new placement and clock rules on run r28's draft
=======================================================================

Run r29 is the timing ECO of commit f360d45 run again on run r28's draft
route (same placement, clock tree and draft wires, views of tile run t14,
14 threads), then the finishing stage and a whole sign-off run. Sign-off
ran beside nothing else with ``-j 15``; the ECO shared the machine with run
r28's sign-off and a CI run, so its time (110 minutes with the finish) is
not comparable with run r28's 78.

What changed (commit f360d45)
-----------------------------

1. New and resized cells go on the row and site grid, inside their fence's
   box, before legalization. On run r28 the legalizer moved three clock
   leaf buffers 345 to 374 um and two hold cells by the ``code_valid``
   port 433 and 435 um. Here the largest move was 76.8 um.
2. A leaf clock net whose driver stands over 250 um from its registers'
   centre gets a buffer among them (7 nets, 262 to 762 um away).
3. Port registers later than the port registers' mean plus 0.42 ns move
   their clock pin up the tree, through buffers, to the first net within
   the margin: 113 registers, and 11 leaf buffers left without loads were
   taken out.

Figures
-------

The ECO's extraction of the draft is run r28's (setup -0.527 ns, hold
-0.104 ns)::

    after_clock_edits:  setup -0.142 ns, hold -0.032 ns
    after_repair:       setup +0.058 ns, hold +0.060 ns, TNS 0
    (79 weak-driver buffers, 7 repair buffers, 4 resized, 80 hold buffers)

Global route: overflow 0, 131 jumpers, 29 diodes. Detailed routing::

    27087 9353 8128 1454 774 436 267 212 188 112 30 12 12 2 2 2 0

then two antenna rounds (82 nets, 100 diodes; 9 nets, 12 diodes), each
routed to 0, and no antenna violation after them. After routing, the
ECO's extraction read setup -0.348 ns, hold -0.055 ns, TNS -3.344 ns, one
SRAM input over its slew limit, and six level-3 register-tree buffers
over a fanout of 8 (9 to 26 loads). The finished layout's flow report
reads setup -0.011 ns, hold -0.054 ns.

Sign-off
--------

``signoff run -j 15 signoff/ire_top.toml`` on run r29, against run r28:

============  ===========================  ===============================
Section       r28                          r29
============  ===========================  ===============================
slack         setup -0.702 ns, 9           setup -0.158 ns, 2 endpoints
              endpoints (code_valid to     (SRAM read to the BIST
              three clock gates); hold     read-back); hold -0.052 ns at
              met                          fast, -0.001 ns at typ
                                           (res_ready to the collector's
                                           res_valid)
clocks        port skew 0.757 ns (18       port skew 0.509 ns (5
              registers); clock slew       registers); clock slew
              156.7 ps at typ on 6 pins    242.4 ps at typ on 80 pins
electrical    pass                         fanout 9 to 26 at six
                                           register-tree buffers (8
                                           allowed)
============  ===========================  ===============================

IR drop passes at 0.07% on VDD and 0.09% on VSS (144 mW), and LVS
passes. The other sections pass as on run r28, except DRC, which was still
running after an hour when this record landed: no DRC figure exists for
run r29.

Flat timing (``scripts/flat_timing.tcl``, func mode, on sign-off's
netlists and SPEF of r29 and tile run t14): setup -0.161 ns at slow (TNS
-0.304 ns), SRAM read to the BIST read-back; hold -0.021 ns at fast (TNS
-0.132 ns), ``u_collector/result[6]`` to ``res_data[6]``. Both fail.

Pictures
--------

``images/ire_top_r29_route.png`` is the finished top of run r29.

What the new rules did
----------------------

Rule 1 worked: no cell moved far, and the ``code_valid`` path, -0.702 ns
on run r28, no longer appears among the misses.

Rule 3 overshot. It judged lateness against the ECO's own set of port
registers (2,486 registers that any port path reaches), where sign-off
holds 650 to its port-register skew, so it moved 113 registers where
sign-off found 18 late. Each moved register hangs straight off a
register-tree net two or three levels up, so six of those nets now carry
9 to 26 loads over long wires: the fanout miss, and the clock slew of
242 ps at typ on 80 register pins. The collector's ``res_valid``, now
clocked earlier, misses hold from the ``res_ready`` port by 0.052 ns at
fast. The five registers still over the port skew are BIST port
registers, 0.009 ns over.

A better rule 3 gives the late registers of one leaf a new buffer on the
higher net instead of the higher net itself, so that each net keeps its
fanout and the registers' wires stay short, and takes its set of port
registers as sign-off does. It has not been run.
