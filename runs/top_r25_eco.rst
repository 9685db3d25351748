Top run r25: the timing ECO on the routed top of run r24
========================================================

Run r25 is ``make top-finish`` with 12 threads on commit f2c8d36, which adds
``flow/ire_top/eco.tcl``, starting from the routed database of run r24. It
ran the ECO's edits and their global routing, and stopped early in the
first detailed-routing iteration, when the machine that held the build
folder was replaced. The new machine started from an empty build folder, so
the top has not been routed with the ECO yet.

Diagnosis of run r24
--------------------

Sign-off of run r24 failed on three groups of paths, each set by the clock
tree as routed rather than by logic:

- ``u_feeder/code_select[11]`` to a tile-3 sine register, -0.368 ns. The
  tile-3 gated subtree ran early against the feeder, and the register's
  outgoing paths had 5.3 ns of slack.
- The BIST read-back registers, -0.244 ns. The east SRAM branch came in
  0.4 ns late after routing, and the read path (5.56 ns of SRAM access,
  then weak ``o21ai_1`` selects with 1.4 ns of slew on long wires) had no
  room left. The read-back registers stood 0.688 ns after the mean of the
  port registers, against 0.5 ns allowed.
- ``u_core_reset`` to the tile-0 ``rst_core_n`` pin, -0.144 ns of setup
  against the tile's view.

Hold missed by -0.069 ns at the east SRAMs' write data, the other side of
the same late branch.

Fix
---

The ECO extracts the routed top as sign-off does (the kit's rules, times
1.12 at slow and 0.88 at fast) and corrects the tree on those figures:

==========================================  ===============================
Edit on run r24's database                  Amount
==========================================  ===============================
SRAM branches back to 0.25 ns before the    west -1 stage, east -4 stages
register mean
tile-3 gate subtree delayed                 +4 stages
read-back subtree trimmed to the skew       -3 stages
limit
core reset synchronizer's last stage        3.437 ns for 3.996 ns
moved up its tree
clock leaf nets buffered at their loads     2
hold cells taken off read-back outputs      3
weak drivers given a ``buf_8`` beside them  72
repair_design, then sizing and hold repair  4 buffers, 51 hold buffers
==========================================  ===============================

Its edits alone (``IRE_ECO_EDIT_ONLY=1``), timed on run r24's extraction
before a new routing:

==========================  ==============  ====================
Figure                      r24 (routed)    r25 edits, estimate
==========================  ==============  ====================
Setup WNS, slow             -0.368 ns       +0.063 ns
Hold WNS, fast              -0.069 ns       +0.060 ns
Setup TNS                   -2.199 ns       0
Slew and capacitance        2 pins          0
==========================  ==============  ====================

These are estimates on the old wires; the new wires will move them.

What ran and what did not
-------------------------

The routing of run r25 reached::

    global route: 0 overflow after 6 extra iterations (TopMetal1 6.8%)
    antenna repair: 113 jumpers, 41 diodes
    detailed route: about 40% of the first iteration, 13,800 violations

No figure of the routed ECO exists, and sign-off has not run on it. The
top's sign-off figures in the README stay those of run r24.
