Tile runs t10 to t13: the timing ECO to sign-off
=================================================

Sign-off of the routed tile of run t9 failed on timing, slew and port
buffers. Runs t10 to t13 built ``make tile-eco``, a stage between routing
and finishing that repairs the routed database and routes it again. Each
run starts from the router's own result, ``5_3_fillcell.odb``.

What the tools said
-------------------

Sign-off of run t9::

    FAIL  slack  setup/func/slow: -0.34253 ns, u_residual/residual_low[2][22]$_DFF_P_/Q to
          u_median/chosen_high[2]$_DFF_P_/D; 33 of 5472 endpoints miss, by 2.511 ns in all
    FAIL  electrical  slew: 3 pins over; worst u_median/_4970_/A 2.556 ns (at most 2.507)
          port_buffers: 13 ports meet logic with no buffer or pad between: scan_in[0] ...
    FAIL  rtl  sync/rst_core_n: the design's JSON says "sync": true, but rst_core_n resets
          registers only asynchronously
    PASS  drc, lvs, routing, antenna, ir, power

The flow's own final report had given +0.126 ns. Sign-off reads the
extraction rules' capacitance times 1.12 for maximum RC, and the failing
paths ran through cells of drive 1 with large loads (a ``nor4_1`` on 54 fF,
1.25 ns). The scan ports were stitched after the port buffers went in.

Diagnosis and fix
-----------------

The ECO extracts with OpenRCX and scales coupling and ground capacitance by
1.12. On run t9's database it read -0.343 ns and -2.512 ns, exactly as
sign-off did, so the repair works on sign-off's own figures. It buffers the
scan ports, repairs slew, setup to 0.2 ns and hold to 0.05 ns, and routes
again.

======  ===============================================  ==========================
Run     What went wrong                                  Fix
======  ===============================================  ==========================
t10     ``DRT-1010`` non-orthogonal wire on              take wires off the port
        ``res_amp[11]``, read back from the first route  nets too
t11     only the changed nets rerouted: the router       route the whole tile
        began at 334,579 violations against the first   again from its guides
        route's 16,670 and did not come down
t12     the new port nets lost the ports' names, so the  rename the old net, write
        scan buffers' inputs were undriven in the        before extracting, antenna
        netlist; extraction after routing dropped the    margin 10%, setup margin
        router's patch wires (9,865 minimum-area         0.2 ns, slew margin 30%
        errors); an antenna ratio of 214; setup -0.028
t13     none                                             
======  ===============================================  ==========================

Run t13, the ECO of the committed scripts::

    Buffered 16 scan ports
    Found 21 slew violations. Inserted 23 buffers in 22 nets.
    Found 89 endpoints with setup violations.
    Number of violations = 0 (after two antenna rounds, 70 diodes)
    worst slack max 0.377, worst slack min 0.139, tns max 0.000   (at 1.12 times RC)

=============================  ==================  ==================
Figure                         t9                  t13
=============================  ==================  ==================
Setup WNS, sign-off, slow      -0.343 ns           +0.064 ns
Hold WNS, sign-off, fast       +0.121 ns           +0.125 ns
Slew over the limit            3 pins              0
Unbuffered ports               13                  0
Cells, final                   37,872              37,911
Router violations              0                   0
Sign-off verdict               FAIL                PASS
=============================  ==================  ==================

The ECO takes about 40 minutes on 8 threads, most of it in detailed routing
and two antenna rounds. The tile's design file now states its reset as
asynchronous at the registers.

The first sign-off run of t13 passed every check but ``record``, since
``runs/signoff.csv`` had no row yet. A run with ``--record`` wrote it, and
the run after that ended::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ire_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Not done: the project's fanout check on the final tile finds
``u_cordic/starting[0]`` and ``starting[1]`` at 21 loads through buffers,
one over the limit.
