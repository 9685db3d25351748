Tile run t14: the tile rebuilt from a clean build folder
========================================================

Run t14 is ``make tile-abstract`` on commit 27a5dce, whose ``rtl/`` is the
frozen RTL of d62ec72, from an empty build folder on a new machine, with 8
threads as in run t13. Every stage ran from committed files. The ECO's log
gives exactly the figures of run t13::

    Buffered 16 scan ports
    [INFO RSZ-0034] Found 21 slew violations.
    [INFO RSZ-0038] Inserted 23 buffers in 22 nets.
    [INFO RSZ-0094] Found 89 endpoints with setup violations.
    worst slack max 0.377
    worst slack min 0.139
    tns max 0.000

and the final report::

    6_final function mode: setup WNS 0.377 ns TNS 0.000 ns (slow), hold WNS 0.139 ns (fast)
    6_final clock arrival at 2719 registers (slow): 1.704 to 2.075 ns

Sign-off of run t14 ends as that of run t13 did::

    PASS  record       15 of 15 items passed, 0 s
    figures: ... setup_slack_ns=0.063665 hold_slack_ns=0.12491 timed_endpoints=11226 ...
    SIGNOFF PASS ire_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The top was then rebuilt on run t14's views through its clock tree (run
r26, 8 threads), in 10 minutes::

    4_cts function mode: setup WNS -0.439 ns TNS -6.526 ns (slow), hold WNS 0.079 ns (fast)
    4_cts clock arrival at 2560 registers (slow): 2.694 to 4.663 ns

Its routing was stopped in global routing after 5 minutes, for lack of
time, with no figure. The flow's report after the clock tree was not kept
for run r24, so the two are not compared here.

The build took about 3.5 hours. Routing and the ECO took about twice the
57 and 40 minutes of runs t9 and t13 on the earlier machine:

==========================  ===========
Stage                       Seconds
==========================  ===========
synthesis                   74
floorplan                   34
placement                   454
clock tree                  206
routing                     7,368
ECO                         4,017
finishing                   250
views, three corners        90
==========================  ===========

Twelve copies of the CORDIC start flag
--------------------------------------

The project's fanout check finds ``u_cordic/starting[0]`` and
``starting[1]`` at 21 loads on the final tile. Commit 1296810 split the
flag into twelve copies, six of them for a sixth of the multiplicand each.
Benches, coverage and mutants passed at both levels, but CI on a clean
clone of that commit failed three steps::

    22     1       2       u_cordic/down\[0\]$_DFF_P_/Q      u_cordic/add_carry\[0\]
    21     1       2       u_cordic/down\[1\]$_DFF_P_/Q      u_cordic/down\[1\]
    21     1       3       u_cordic/down\[2\]$_DFF_P_/Q      u_cordic/down\[2\]
    FANOUT FAIL

    [WARNING PDN-0178] Remaining channel (1409.7600, 3.5600) - (1418.4000, 684.4000) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Synthesis had restructured the rotation direction's logic, and the three
extra flops took the tile's cell area over a step of its area-derived
outline, which grew from 1239.36 x 665.28 um to 1243.68 x 669.06 um. The
top's die followed, and its power grid left a Metal1 channel between the
tile columns. Commit 27a5dce returned the RTL to its frozen state and the
tile was built again from that. A fix of the fanout needs a tile floorplan
that holds its outline as well, and stays open in ``signoff/pending``.

The new mutant sample of that RTL left ``u_cordic.chunk_carry[3]`` stuck at
0 alive. The bit is 1 in about a quarter of the results, but it only
changes the amplitude where the product lands within 8 of a rounding step,
and no vector did. The vector generator now adds, for each weight sum, the
x nearest above and below a step with both signs of the last rotation
(commit fdf1c99), and that mutant is caught by the corners test.
