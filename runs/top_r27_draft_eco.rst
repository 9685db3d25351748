Top run r27: a one-pass draft route, then the timing ECO
========================================================

Run r27 is the top built on commit c154ca3, on the views of tile run t14,
with 8 threads up to the clock tree (its figures equal run r26's) and 14
for routing and the ECO. Commit c154ca3 makes the route stage's detailed
routing a single pass of the router (``DETAILED_ROUTE_END_ITERATION = 1``,
no antenna rounds), since the ECO destroys every wire and routes the whole
top again; the ECO now keeps a routed top only if the route stage's
violation report is empty.

Why
---

On run r24 the route stage took 22 iterations and four antenna rounds,
and the ECO then threw those wires away. On this machine one pass took 20
minutes (global routing 6 minutes, the first two router iterations 20),
where a full route with antenna rounds runs for hours.

Figures
-------

Draft route (route stage)::

    global route: overflow 0 (Metal2 34.2%, Metal3 47.0%, Metal4 20.5%)
    detailed route: 31717 violations after iteration 0, 14451 after iteration 1

The ECO extracted the draft as sign-off does (the kit's rules, capacitance
times 1.12 at slow and 0.88 at fast)::

    ECO figures, 5_eco_before:   setup -0.492 ns, hold -0.075 ns,
                                 TNS -2.219 ns, 1 slew and 1 capacitance pin

Run r24's routed top read -0.368 ns and -0.069 ns the same way, so the
draft's wires are a little longer than routed ones. The ECO's clock edits
came out as on run r24 (run r25), which shows that the draft serves its
decisions:

==========================================  ===========================
Edit                                        r27 (draft)
==========================================  ===========================
SRAM branches back to their 0.25 ns lead    west -1 stage, east -4
tile-3 gate subtree delayed                 +4 stages
read-back subtree trimmed                   -3 stages (4.363 ns for 3.635)
core reset synchronizer's last stage        3.440 ns for 3.994 ns
clock leaf nets buffered at their loads     3
hold cells taken off read-back outputs      3
weak drivers given a ``buf_8``              67
repair_design, sizing, hold repair          4 buffers, 7 resized, 46 hold buffers
==========================================  ===========================

::

    ECO figures, after_clock_edits: setup -0.084 ns, hold -0.018 ns
    ECO figures, after_repair:      setup +0.072 ns, hold +0.060 ns, TNS 0

Legalization moved 117 new or resized cells and kept 18,059 in place.
The ECO's global route ended with overflow 0 after 6 extra rounds.

Its detailed routing, violations by iteration (the run was stopped in
iteration 26, four hours after the ECO began, to land the records)::

    31135 14606 13343 3652 2199 1320 822 671 576 486 138 75 41 41 21
    21 12 12 10 10 10 9 9 9 9 37

From iteration 4 on, each iteration took 2 to 25 minutes, most of it in a
few workers on one or two threads. From iteration 16 the router circled
over the same spot: Metal2 to Metal4 spacing at x 2766 to 2777 um, y 381
to 471 um in the east strip, among the clock nets of the collector's gated
entries (``clknet_*_u_collector/g_entry[6]``, ``[7]`` and ``[16]``) and
their data. No routed figure of the ECO exists, and sign-off has not run
on it.

Cause of the slow routing
-------------------------

Of the draft's 14,451 violations, 9,270 lie in the east strip, which is
152.16 um wide and holds the collector, the register file and the control
reset at 45% of its rows (120,571 um2 of cells): 7,614 on Metal2, 1,068
on Metal3 and 588 on Metal4. The rest of the die, 18 times the strip's
area, has 5,181. By height, the strip's violations lie from y 200 to
1200 um, most between 600 and 1100 um, across its whole width.

Attempt: the east strip at 30%
------------------------------

Judged at the draft route, in a separate build folder on the same views
and commit, with only the east strip's width changed (sized at 30% of its
rows in place of 45%; not committed):

==================================  ===============  ===============
Figure                              r27 (45%)        east at 30%
==================================  ===============  ===============
east strip, die                     152.16 um,       228.00 um,
                                    2821.44 x        2897.28 x
                                    1772.82 um       1772.82 um (1.63:1)
clock tree setup WNS, TNS (slow)    -0.439, -6.526   -0.418, -6.393
clock tree hold WNS (fast)          +0.079           +0.078
global route overflow               0                0
Metal2, Metal3, Metal4 usage        34.2, 47.0,      31.9, 43.5,
                                    20.5%            16.1%
draft violations, iteration 0, 1    31717, 14451     27787, 10836
of them in the east strip           9,270            6,326
==================================  ===============  ===============

The wider strip took a third of its violations away, but they still
gather from y 600 to 1200 um, where the collector's cells crowd towards
the tiles' result lanes, so width alone does not clear the spot where the
ECO's routing circled. A next run should spread the collector's cells
(padding or a density limit inside the strip) as well as widen it, and be
judged the same way at the draft. A wider die also moves the supply feed
points, which ``make top-sources`` writes again.

Pictures
--------

``images/ire_top_r27_draft.png`` is the draft route: the east strip is the
dense column at the right edge.
