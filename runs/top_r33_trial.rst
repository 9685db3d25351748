======================================================
Top run r33: a trial of the new RTL up to global route
======================================================

The top on the new RTL (bank read registers, synchronous reset with its
copies) was taken through placement, the clock tree and global routing on
4 threads, on the tile views of run t14, whose outline and pins are the
same.

========================== =============== ===============================
Figure                     top run r32     trial r33
========================== =============== ===============================
setup after placement      -0.737 ns       -0.429 ns
setup after the clock tree                 -0.027 ns
hold after the clock tree                  +0.080 ns
worst data-flop fanout     19              19 (``u_collector/pick``)
global route               0 overflow,     see below
                           5 extra rounds
========================== =============== ===============================

The worst setup paths at placement were no longer the BIST read-back: the
bank's SRAM-to-register path stood at -0.122 ns there, before the SRAMs'
0.25 ns clock lead, which the tree adds.

Global routing overflowed in the north pin channel's west half, above bank
0's SRAMs, and ran out of its 50 extra rounds twice (152 gcells over).
Horizontal guide length on Metal3 and Metal5 in that channel rose from
339,496 um to 380,159 um, 14,770 um of it on nets driven by ``u_bist``:
repair had put 62 buffers, one every 300 um, on the bank read registers'
outputs in the north channel and the band, so those nets had to follow
the channel's rows instead of crossing over the SRAMs on Metal5, and the
read-back register's OR gates and reset copies stood in the channel, the
copies fenced in the west strip. The fixes, in order:

- the whole read-back cone moves into the band with its flops: 4 gcells
  over at the end;
- each bank read register drives its long net through an sg13g2_buf_16
  beside it, the net kept from placement's repair, and the read-back
  register has reset copies of its own that move with it: global routing
  ended with no overflow;
- the repair after global routing is left to the ECO, since its 7 buffers,
  routed incrementally, left 5 gcells one track over at the SRAM row's edge;
- placement frees the read-back nets after its repair, since antenna
  repair must put diodes on them (it stopped with ODB-0373).

With all four, global routing ended with no overflow after 25 extra rounds
(run r28 needed 5), and antenna repair left no violation.

The route stage's draft took 2,532 s on 4 threads. The timing ECO was then
run to its edits only (``IRE_ECO_EDIT_ONLY=1``), on the draft's extraction:

================================= ============ ==========
ECO figures                        setup (ns)   hold (ns)
================================= ============ ==========
draft, extracted as sign-off does  -0.508       -0.320
after the clock edits              -0.240       -0.097
after repair                       +0.271       +0.120
================================= ============ ==========

The port registers stood from -0.368 to +0.299 ns about their mean, within
the script's 0.30 ns. Rule S buffered 19 weak drivers (107 on run r28's
draft, 97 of them read-back bank selects), and rule 1e left the reset
synchronizer on its net, 4.38 ns of setup from it. The ECO's routing, the
finish and the late ECO were not run in this trial.

.. figure:: images/ire_top_r33_place.png
   :width: 600px

   The placed trial top.
