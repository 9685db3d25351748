Top run r32: the late ECO with wider margins
============================================

Run r32 is the late ECO stage of commit 2577c91 (``flow/ire_top/fix.tcl``)
on a copy of run r30's finished database, as run r31 was, then its final
report and GDS, and whole sign-off runs (``signoff run -j 14``, once with
``--record`` and once without).
The stage ran by the recipe of ``make top-fix NUM_CORES=14`` in the flow
variant ``fix2``, beside r31's ``fix``, so that r31's files stayed for its
sign-off: the ECO and its routing from 23:05 to 00:40 (95 minutes, 14
threads), then the final report and GDS (``do-6_report do-gds``) and the
project's timing report from 01:01 to 01:06 (the session that started the
stage had ended in between). Its folders
were then renamed to ``fix`` (r31's to ``fix_r31``) and the stage's stamp
set to the hash of its inputs, which differ from r31's only in
``fix.tcl``. The logs inside still name ``fix2``.

Why
---

Run r31 (``top_r31_late_eco.rst``) missed sign-off by 0.051 ns of setup
on two read-back endpoints behind ``o21ai_1`` bank selects, which the
weak-driver rule had left out at its margin of 0.05 ns, and by 0.0003 ns
of hold at ``res_valid``'s scan input, which read +0.031 ns before the
routing and so got no delay cell at a margin of 0.03 ns. Routing the whole
top again moved the read-back paths by up to 0.3 ns in the ECO's figures.

What changed (commit 2577c91)
-----------------------------

- S: weak drivers (output slew over 0.45 ns at slow) are buffered on every
  path within 0.3 ns of setup, the ECO stage's repair margin, in place of
  0.05 ns.
- H: data pins within 0.06 ns of hold get a delay cell where setup keeps
  0.5 ns, in place of 0.03 ns; the rule reads its paths before the first
  edit (the paths it read while editing were freed, which crashed OpenSTA).
- P is unchanged: the same eight register-tree buffers are fed from the
  net above their driver (gains 0.080 to 0.248 ns).

Edits: 8 clock buffers re-fed, 41 ``sg13g2_buf_8`` after weak drivers
(37 read-back bank selects, ``o21ai_1``, of the four banks, three
``nand2_2`` of the banks and one ``a21oi_2`` of the collector), 5
``sg13g2_dlygate4sd1_1`` (four collector entries' scan inputs and
``res_valid``'s). The 46 new cells alone were legalized, 2.4 to 22.5 um
from where they were put. The log prints each weak driver's slew after
its buffer is in (0.115 to 0.213 ns), not the slew that chose it.

Figures of the ECO's own extraction (sign-off's rules and scaling)::

    before:        setup -0.023 ns, hold -0.008 ns, port registers +0.460 ns after the mean
    after edits:   setup +0.201 ns (TNS 0), hold +0.068 ns, port registers +0.346 ns
    after routing: setup -0.130 ns (TNS -0.182 ns), hold +0.068 ns, port registers +0.402 ns

The project's final timing report on the same database reads setup
+0.249 ns at slow and hold +0.067 ns at fast.

Routing
-------

Global route: overflow 0 on every layer (Metal3 at 45.9%), 104 antenna
violations, 115 jumpers on 101 nets and 10 diodes. Detailed routing::

    26991 9162 8412 1613 763 385 283 204 180 136 33 12 12 0

then one antenna round (52 nets, 78 diodes) routed to 0 in eight
iterations (3332 457 363 61 34 31 31 0), after which no antenna violation
was left. Run r31 needed 20 iterations and three antenna rounds, and its
first antenna round stalled for seven iterations at the north SRAM row;
this one did not.

Sign-off (build/signoff/ire_top, run r32)
-----------------------------------------

The first start of the run was stopped after its timing and clock checks:
slack then failed only because the pending row ``ire_top:slack`` covered
nothing. The row was removed, and so was ``ire_top:record`` (this run
records the top's first row), and the run started again::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed

Worst slack by mode and corner (the reports' own figures)::

    func  slow  setup +0.1185 ns   hold +0.2416 ns
    func  fast  setup +2.0045 ns   hold +0.0692 ns
    shift slow  setup +20.989 ns   hold +0.2417 ns
    shift fast  setup +26.372 ns   hold +0.0692 ns

The worst setup path is again a read-back, ``u_bank1/u_sram_b`` A_DOUT[7]
to ``u_bist/bist_dout[7]``, behind a bank select (``u_bank1/_204_``, an
``o21ai_1``) at 0.87 ns of slew that the rule did not take, since its path
stood more than 0.3 ns from the limit on r30's layout::

    u_bank1/u_sram_b/u_macro/A_DOUT[7]   5.565   8.633
    u_bank1/_202_/Y  (sg13g2_inv_8)      0.113   8.746
    u_bank1/_204_/Y  (sg13g2_o21ai_1)    0.776   9.522   56 fF at 0.871 ns of slew
    u_bist/wire9803/X (sg13g2_buf_4)     0.482  10.004
    u_bist/_121_/X   (sg13g2_or4_1)      0.166  10.170
    slack                                        +0.1185

DRC passes: 862 KLayout rules with 0 markers, the GDS holding every shape
of the database (107 minutes; density not checked, as the tool notes).
The recorded run then ended::

    FAIL  record       0 of 1 items passed
      fail pending/*: nothing fails under the pending row ire_top:record: remove the row
      note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ire_top (not signed off): 30 passed; failed: record;
      not applicable: frozen, rebuilt, faults

The tool reads the pending list when it starts, so the row, removed while
the run went on, still counted. Its 14 figures went into
``runs/signoff.csv`` (commit 4c71776), and a whole run without
``--record`` started again from that commit (log
build/signoff/ire_top_r32_pass.log)::

    PASS  drc          3 of 3 items passed, 5638 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ire_top: 31 passed; not applicable: frozen, rebuilt, faults

with the same figures: setup +0.11855 ns, hold +0.069213 ns, 13,458 timed
endpoints, 144.31 mW, wire length 2.869 m.

Diagnosis
---------

- The ECO's extraction right after routing reads setup 0.25 ns worse than
  sign-off (-0.130 ns against +0.119 ns), as on r31 (-0.243 against
  -0.051) and r30 (-0.248 against -0.023). Timing r32's database in one
  session with the slow corner alone and the flow's SDC gave -0.130 ns
  with the ECO's SPEF and +0.119 ns with sign-off's, so the gap is in the
  parasitics. Sign-off writes one extraction under three capacitance units
  (1.12, 1 and 0.88 pF); the ECO's slow file holds 1.2727 times those
  numbers (1.12/0.88) and its fast file exactly sign-off's nominal ones. A
  session on r32's database that extracted, scaled by 1.12 and by 0.88,
  extracted again and then scaled by 1 showed why: the second extraction
  is raw, but ``adjust_rc`` scales by the new factor over the last one
  given, so 1 after 0.88 gave 1.136 times the raw figures. The ECO's
  second extraction (``ire_extract 6_fix_after``, and ``5_eco_after`` in
  the ECO stage) therefore reads 13.6% more capacitance at both corners.
  Its first extraction equals sign-off's (r30: -0.023 ns and -0.008 ns in
  both), and every edit rests on that one. The cure, ``adjust_rc`` back to
  1 before extracting again, is left for the next change of the ECO
  scripts, which are kept as they made this layout.
- Routing the whole top again still moves untouched paths; the margin of
  0.3 ns was enough this time.

Own checks on r32
-----------------

``make checks-top check-flat-timing`` on the final database, with
sign-off's SPEF (build/checks_r32): fanout 19 (PASS), four-state PASS,
scan shift PASS (420 cycles before and after the capture, 16 SRAM enables
watched, none rose), clock latency PASS: clk_core up to 4.033 ns
(``u_tile1``), top registers 2.992 to 3.876 ns, SRAMs 2.982 to 3.068 ns;
clk_ctrl 3.401 to 3.921 ns, skew 0.521 ns. Flat timing stopped that
target at its first failing run, so the other three ran by hand; the
target now runs all four before it fails, and gave the same figures::

    func  slow  setup -0.026 ns (TNS -0.030 ns)  FAIL
    func  fast  hold  -0.007 ns (TNS -0.019 ns)  FAIL
    shift slow  setup met (+20.415 ns)            PASS
    shift fast  hold  -0.007 ns (TNS -0.019 ns)  FAIL

The setup miss: ``scan_in[9]`` (budget 3.0 ns after the mean clock
arrival, which the flat netlist puts at a tile 1 register at 3.553 ns)
through nine top buffers (6.566 to 9.118 ns) and the tile's own
``dlygate4sd3_1`` hold cell (1.046 ns) into
``u_tile1/u_residual/g_lane[3].steer_i[5]`` SCD in the functional mode.
The hold miss: ``u_collector/result[6]`` to ``res_data[6]``, as on r31.
