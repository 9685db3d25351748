Top ECO trials: extraction, shared rules and margins
====================================================

These trials judged the changes to the top's two ECO stages on the
databases of runs r28, r30 and r32, copied into a build folder of their
own. Each ran at 4 threads, and none routed: the ECO stages were stopped
after their edits (``IRE_ECO_EDIT_ONLY=1``, ``IRE_FIX_EDIT_ONLY=1``), and the
late ECO was run whole only where it passes the top through.

Extraction
----------

Run r32's records found that every second extraction of an ECO session
read 1.12/0.88 times the capacitance at slow, since ``adjust_rc`` scales by
the new factor over the last one given. On run r32's final database, two
extractions in one session, each compared with sign-off's SPEF net by net
(18,191 nets, sign-off's capacitance unit taken into account)::

    as it was, first:   ratio of totals 1.00000, largest difference 1.0e-06 pF
    as it was, second:  ratio of totals 1.13636 at slow and at fast
    with adjust_rc set back to 1, first and second: 1.00000, files identical

With the cure, both extractions read setup +0.119 ns, hold +0.069 ns and
port registers -0.246 to +0.414 ns about their mean, which are sign-off's
slack figures. An extraction took about 40 s.

Shared procedures
-----------------

With ``eco.tcl`` and ``fix.tcl`` sourcing ``eco_procs.tcl`` and the
weak-driver rule merged, the ECO stage on run r28's draft
(``5_3_fillcell.odb``) printed every edit and figure of run r30's log, and
the late ECO on run r30's finished top printed every edit and figure of
run r32's log (8 clock buffers, 41 weak drivers, 5 delay cells; setup
+0.201 ns, hold +0.068 ns after the edits). Each took under 2 minutes.

Margins
-------

Each endpoint's slack after the edits (the edited database on the first
extraction, with the ECO's wire loads on new nets) was compared with its
slack on the routed top, extracted correctly, over the endpoints within
1.5 ns of setup (428 and 432) and 0.5 ns of hold (4,119 and 4,123)::

    ECO stage, r28 edits to r30:    setup worst -0.287 ns, 1% -0.231 ns
                                    hold  worst -0.149 ns, 0.1% -0.116 ns
                                    latest port register +0.337 to +0.460 ns
    late ECO, r30 edits to r32:     setup worst -0.229 ns, 1% -0.189 ns
                                    hold  worst -0.148 ns, 0.1% -0.120 ns
                                    latest port register +0.346 to +0.414 ns

The one setup miss of run r30 (``bist_dout[17]``) moved from +0.175 to
-0.022 ns, and its one hold miss (``res_valid``'s scan input) from +0.106
to -0.008 ns. The margins that follow are derived in the plan: 0.3 ns of
setup, 0.12 ns of hold, and port limits of 0.30 ns (ECO stage) and 0.37 ns
(late ECO).

The ECO stage with the late ECO's rules
---------------------------------------

Edit only, on run r28's draft, against run r30's log:

============================== ================= =================
Figure after the edits         run r30           with P, S and H
============================== ================= =================
setup, worst slack at slow     +0.123 ns         +0.153 ns
hold, worst slack at fast      +0.100 ns         +0.120 ns
TNS                            0                 0
latest port register           +0.337 ns         +0.322 ns
clock buffers re-fed (P)       2 (rule 1f)       2 and 1
weak drivers buffered (S)      62                107
hold buffers, delay cells (H)  256, none         446, none
cells legalized                439               659
============================== ================= =================

Of the 41 weak drivers that run r32's late ECO buffered, 32 are among the
107. The other nine stood more than 0.3 ns from failing on the draft.
Every figure above rests on the draft's extraction, which does not see the
new wire to a buffer that an edit moves or feeds from another net. That
wire is what made run r30's port registers 0.12 ns later once routed.

The late ECO
------------

On run r32's final database, ``make top-fix`` extracted the top, found
every figure within sign-off's limits and copied the database through::

    worst slack max 0.119
    worst slack min 0.069
    port registers: 650 at 3.367 ns, from -0.246 to +0.414 about it
    ECO: the finished top meets setup, hold, slew, capacitance and
    port-register skew, and its routing is clean: written through unchanged

The stage took 353 s with its final report and GDS, and its
``6_final.odb`` is run r32's byte for byte. On run r30's finished top
(edit only), it found setup, hold and the port registers missing, and with
the new margins re-fed 8 clock buffers, buffered 41 weak drivers and put
205 delay cells on data pins within 0.12 ns of hold: setup +0.201 ns, hold
+0.112 ns and port registers up to +0.346 ns after the edits.

Views and make
--------------

``make top-abstract`` then wrote the top's LEF and its slow, typical and
fast Liberty views from the late ECO's ``6_final.odb`` into the flow
variant ``fix`` (101 s). Against run r32's stamps, ``make -n top-fix``
lists the ECO stage, the finish and the late ECO, and no stage of the tile
or before the top's ECO. The flow part of CI (tile and top through
placement on the tile's placed views, and both floorplan checks) passed
from an empty build folder with the changed make files in 17 minutes at
4 threads.

Not run
-------

No top was routed with the changed ECO stage, so its sign-off figures are
not known, and the margins rest on two routings of each kind. The read-back
selects and late port registers that the late ECO mended on run r30 came
from that run's routing. Clock slew at the typical corner, which sign-off
checks, is not among the late ECO's figures.
