Top run r30: the ECO's clock rules taken as sign-off takes its port registers
=============================================================================

Run r30 is the timing ECO of commit 565eca3 run again on run r28's draft
route (same placement, clock tree and draft wires, views of tile run t14,
14 threads), then the finishing stage and a whole sign-off run
(``signoff run -j 11``, beside a CI run on four cores and the project's own
checks). The ECO and the finish took 134 minutes (14:50 to 17:04), against
78 for run r28: its routing needed 29 iterations and four antenna rounds.

What changed (commit 565eca3)
-----------------------------

Every change answers a miss of run r29 (``top_r29_eco_rules.rst``).

1. The ECO finds its port registers with ``scan_en`` held at 0, as in the
   functional mode: 650 registers, the count that sign-off's port-register
   skew reports, where r29 took 2,486 (every scan register, since the
   flow's SDC leaves ``scan_en`` free). Their mean on the draft is
   3.387 ns, not 3.294.
2. A leaf group of port registers past the margin (0.39 ns after the
   mean in the ECO's figures) no longer moves register by register. Its
   leaf buffer takes its input from a higher net of the tree, within the
   kit's fanout of 8: two groups on the draft, each 0.142 to 0.148 ns
   earlier.
3. A leaf buffer over 250 um from its registers moves among them (a new
   buffer of its size, fed from its input, and the old one and the long
   wire's antenna diodes and dummy load taken out) instead of a new
   buffer in front of the registers: 24 leaves, 262 to 1,126 um from
   their drivers.
4. The two SRAM branch buffers become ``sg13g2_buf_16``: on r29 the SRAM
   clock pins saw 0.26 ns of slew at slow, which costs the read path about
   0.07 ns in the SRAM's clock-to-output table.
5. Nets that the ECO makes get a wire load for their pins' bounding box
   before the repair, ``sg13g2_buf_1`` and ``buf_2`` are kept out of it,
   and its margins are 0.3 ns for setup and 0.1 ns for hold.

Figures
-------

The ECO's extraction of the draft is run r28's (setup -0.527 ns, hold
-0.104 ns)::

    after_clock_edits:  setup -0.094 ns, hold -0.074 ns
    after_repair:       setup +0.123 ns, hold +0.100 ns, TNS 0
    port registers:     650 at 3.356 ns, -0.218 to +0.337 ns about the mean
    (62 weak-driver buffers, 7 repair buffers; 225 new cells joined fences;
     largest legalization move 199.9 um, a clk_ctrl leaf buffer; next 83.6 um)

Global route: overflow 0; its antenna repair found 147 violations and
left them to 152 jumpers and 25 diodes. Detailed routing::

    27000 9417 8543 1470 925 661 505 377 327 225 54 19 10 7 7 7 1 4 1 ... 1 0

(29 iterations), then three antenna rounds (79 violations and 93 diodes,
5 and 8, 1 and 1), routed to 0 in 12, 5 and 3 iterations, and no antenna
violation after them. The first round stalled at 57 shorts on Metal4 and Metal5 for three iterations
at the lower-left corner of ``u_tile0`` before it cleared them. After
routing, the ECO's extraction read setup -0.248 ns (``u_dma_in/write_full``,
clocked 0.42 ns after the mean, to ``u_bank3/addr_b[3]``), hold +0.028 ns,
TNS -2.647 ns, and no slew, capacitance or fanout miss; port registers
-0.245 to +0.435 ns about their mean of 3.481 ns.

Sign-off
--------

``signoff run -j 11 signoff/ire_top.toml`` on run r30, against run r29:

============  ===============================  ===============================
Section       r29                              r30
============  ===============================  ===============================
slack         setup -0.158 ns, 2 endpoints     setup -0.023 ns, 1 endpoint
              (SRAM read to the BIST           (``u_bank2`` SRAM read to
              read-back); hold -0.052 ns at    ``bist_dout[17]``); hold
              fast, -0.001 ns at typ           -0.008 ns at fast on 1 scan
                                               path (``pick_high[9]`` to
                                               ``res_valid``'s scan input)
clocks        port skew 0.509 ns (5            port skew 0.514 ns (7
              registers); clock slew           registers, worst the core
              242.4 ps at typ on 80 pins       reset synchronizer's first
                                               stage at 3.662 ns, mean
                                               3.148); clock slew met
electrical    fanout 9 to 26 at six            pass
              register-tree buffers
============  ===============================  ===============================

IR drop passes at 0.07% on VDD and 0.09% on VSS; LVS, routing, antenna,
grid, power and the rest pass as on run r28. DRC was still running after
45 minutes when this record first landed.

Own checks on run r30 (``make checks-top check-flat-timing``, and the
fast-corner flat run by hand after the slow one failed): fanout 19 PASS,
four-state PASS, scan shift PASS, clock latency PASS (clk_core up to
4.042 ns at ``u_tile3``, top registers 2.978 to 3.858 ns, SRAMs 2.992 to
3.070 ns; clk_ctrl 3.376 to 3.901 ns). Flat timing FAIL: setup -0.193 ns
at slow (TNS -0.393 ns), ``scan_in[12]`` to ``u_tile1/u_mean/sum_i[10]``'s
scan input in func mode, whose input budget counts from a tile 0
register; hold -0.023 ns at fast (TNS -0.142 ns), ``u_collector/result[6]``
to ``res_data[6]``, as on run r29 (-0.021 ns).

Diagnosis
---------

- The clock slew and fanout misses of r29 are gone: no register moved
  onto a higher net, and the far leaves now have their buffer beside them.
- The read-back setup miss fell from -0.158 to -0.023 ns. The SRAM clock
  pins now see 0.169 ns of slew. What is left is a weak driver: the bank's
  ``o21ai_1`` that selects the SRAM word drives 67 fF at 1.03 ns of slew.
  The ECO's weak-driver rule buffers a driver only on a path within
  0.1 ns of failing and at over 0.45 ns of slew in its own figures, and
  left this one alone; which of the two kept it out was not traced.
- Port skew is 0.014 ns over on 7 registers. Moving 24 leaf buffers to
  their registers put the long wire ahead of each one; the registers
  behind it, ``u_dma_in/write_full`` among them (behind a leaf buffer
  moved 487 um), came later than the ECO's figures showed: +0.337 ns
  about the mean after the edits, +0.435 ns once routed. The likely
  reason, not traced, is that a moved buffer's input pin has no place in
  the parent net's extracted wire until the top is routed again.
- The hold miss is a scan shift path inside the collector (-0.008 ns at
  fast), which the ECO's figures had at +0.028 ns.

``images/ire_top_r30_route.png`` is the finished top of run r30.
