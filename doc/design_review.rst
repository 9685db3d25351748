=========================
lannion-ire design review
=========================

Before design work, the plan was checked against the requirements alone by
working concrete cases through it: the data flow cycle by cycle, area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Only faults shown by
a failing case are listed. Each fix is in the lannion-ire specification, and
each finding is covered by the testbench run or script named in the last
column. R13 was found on a second reading of the plan, after the fix of R2.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The threshold multiples followed the pass being read, but a pixel
       reaches the weight stage 13 to 15 cycles after its last read. Strip
       pixels 120 to 127 were weighted with the next pass's multiples after
       every threshold write under sustained traffic.
     - serious
     - The tile samples ``thr_full`` and ``thr_part`` with subframe 0 and
       carries them with the pixel's tag, in two register copies for fanout.
     - ``ire_top_tb +test=thresholds``, ``ire_tile_tb +test=thresholds``
   * - R2
     - The frame code was both attached at each write pass and taken at
       ``dma_sof``. Since frame N+1's code arrives while frame N streams,
       most of a frame was derotated with the next frame's code, and a code
       arriving with ``dma_sof`` was missed by the first pass.
     - serious
     - The ``dma_sof`` beat copies a pending code into the frame code
       register, or takes ``code_phase`` directly when both come in one
       cycle. The arrival window and the missing and doubled cases are
       specified. The pending register became a queue with R13.
     - ``ire_top_tb +test=codes``
   * - R3
     - ``TILES`` = 5 or 6 does not divide a 128-pixel strip. A beat carries the
       end of one subframe row and the start of the next, one tile needs two
       writes in a cycle, lockstep breaks, and the floorplan and FIFO credits
       no longer fit.
     - serious
     - The design is built for ``TILES`` = 4. If the first synthesis shows
       that 5 or 6 tiles would come nearer 83,000 cells, the planned size is
       corrected with this reason.
     - first synthesis record in ``runs/``, with the totals for 4, 5 and 6
       tiles
   * - R4
     - A pixel's z values live from edge -4 to the refit at edge 16 while the
       next two pixels arrive. A two-slot buffer lost z0 to z3 of every
       pixel.
     - serious
     - A three-pixel sample buffer, or two slots of differences with the
       refit as the sum of w d plus W m.
     - ``ire_tile_tb +test=sustained``
   * - R5
     - BIST entered or left in mid-traffic broke the macro's rule of no
       access in the cycle before and after ``A_BIST_EN`` changes, dropped
       accepted beats and turned BIST data into results. In shift mode a
       scan-loaded BIST enable could still drive the macro.
     - serious
     - ``bist_en`` first lowers ``dma_ready``, stops new reads and lets the
       writes drain. All enables are low around each change. On exit both
       banks are empty until the next ``dma_sof``. ``test_mode`` holds every
       SRAM enable low.
     - ``ire_top_tb +test=bist``, scan shift simulation
   * - R6
     - An asynchronous reset assertion changes one domain's registers at any
       point of the other clock's cycle. A control reset could hand the core
       a threshold that was never written, and a core reset could return a
       half-cleared counter or hang an AXI read. No timing check sees it.
     - serious
     - Each reset is asserted and released through its own domain's
       two-stage synchronizer. The minimum lengths (4 cycles of each clock)
       include the two synchronizer edges.
     - ``ire_top_tb +test=resets`` on RTL and netlists, ``ire_tile_tb
       +test=reset``
   * - R7
     - Metal1 and Metal5 both run horizontally in the PDK, so a tile grid of
       Metal1 rails and Metal5 straps joins only the rails under the straps.
       The power grid check would fail.
     - serious
     - Vertical Metal4 strap pairs between the Metal1 rails and the Metal5
       straps.
     - tile floorplan stage with its power grid check, grid and IR checks of
       the tile's sign-off
   * - R8
     - A 200 um east strip could not hold the collector, a 32 x 64-bit FIFO
       and the registers, about 216,000 um\ :sup:`2` of cells in
       271,000 um\ :sup:`2`, over 90% once the clock tree and repair are in.
     - serious
     - Strips sized from their contents (west 130 um, east 310 um), and a
       FIFO of 24 entries holding only the 50 used bits.
     - top floorplan and placement run with each region's utilization,
       ``scripts/check_floorplan``
   * - R9
     - With the full multiple at least 1.0, W is 8 to 16 and the amplitude
       never exceeds 5,792, so a saturation flag could never fire and would
       leave surviving mutants.
     - minor
     - A nine-entry 1/W table, with no saturation logic or flag.
     - mutants and coverage at both levels
   * - R10
     - The bank select drives 26 mux inputs, over the limit of 20 loads.
     - minor
     - Two copies of the select register.
     - the fanout script on the signed-off netlists
   * - R11
     - Swapping banks on the 256th beat taken, with a registered write path,
       let the first read of the new pass meet the last write on the same
       edge of a single-port SRAM.
     - minor
     - The banks swap when the 256th write has reached the SRAM.
     - ``ire_top_tb +test=workload``, checked bit for bit across every swap
   * - R12
     - The plan had the lower tiles' pin edge facing down. It faces up onto
       the SRAM band.
     - minor
     - Text corrected.
     - ``scripts/check_floorplan`` (pin sides and orientations)
   * - R13
     - With one pending code register, frame N+1's code could replace frame
       N's before frame N's ``dma_sof`` had taken it. This happens when
       captures follow back to back, or when the DMA is held up by
       backpressure or BIST.
     - serious
     - A two-entry frame code queue with overflow and missing-code events,
       a flush in ``CONTROL`` and a count in ``STATUS``, and stated rules for
       realigning after a missing code, a reset, BIST and a flush.
     - ``ire_top_tb +test=codes``

The following were recomputed and found sound: the lane-to-tile and address
map at four tiles, one access per SRAM a cycle, the read order, coefficient
alignment, lockstep and result order; throughput (66.7 M results/s against
36.9 M); latency (28 of 31 edges); the FIFO credits (24 entries); the widths
at full scale; the SRAM read path at the slow corner (about 1.2 ns left) and
its hold at the fast corner; insertion delay (3.8 ns planned against 4.6 ns);
the top outline and the pin counts; the port budgets; the transfers between
the clocks (7.5 ns); the CORDIC and threshold products at the slow corner
(about 5.6 and 4.9 ns); the IR-drop split; and the scan chain counts.

Second review
=============

A second reading of the plan against the requirements gave three cases.
The first, one pending code register for two frames, is R13 above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S2
     - The plan did not say what the write side does after a core reset.
       With the core reset at beat 110 of a frequency 1 pass and the DMA
       going on from beat 110 without ``dma_sof``, the next beats could be
       stored as beats 0 onward of a new pass and leave as results of a pass
       that mixes two strips.
     - serious
     - A core reset leaves the write side unsynchronized, as BIST exit does.
       Every beat without ``dma_sof`` is discarded and sets
       ``EVENTS.dropped`` until a ``dma_sof`` beat starts a frequency 0 pass
       at word 0.
     - ``ire_top_tb +test=reset_core`` (its last case) on RTL and netlists,
       sign-off fault ``tests/faults/reset_keeps_sync.patch``
   * - S3
     - The flops took the synchronized resets as asynchronous clears, and
       neither the flow nor sign-off times a path through a clear pin's arc
       to Q. Timed with those arcs enabled, top run r32 missed setup by
       4.4 ns: the core reset reached tile 0's flops 6.1 ns after the
       synchronizer's edge, and a cleared flop's change ran on into the
       collector's FIFO entries and to the ports.
     - serious
     - Every flop takes its reset in its D logic through two levels of
       registered copies, its clear pin tied off, and clock gates are held
       open by the same copy (plan, "Resets"). The scheme was reviewed
       again before the RTL changed (T1 to T15).
     - ``scripts/flat_timing.tcl -resets 1`` (``make check-reset-arcs``),
       fault ``tests/faults/reset_clear_pin.tcl``

Review of the reset scheme
==========================

The synchronous reset scheme was checked against the requirements and the
plan alone, by working each reset cycle by cycle, before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A two-flop synchronizer passes a pin change by the second edge only
       if the first edge caught it, so every edge count from a pin can be
       one more. The plan counted them exactly and did not name the first
       edge out of reset.
     - serious
     - The plan counts edges from the pin with "one more" allowed and names
       the entry edge and the first edge out of reset, to which the port
       rules refer.
     - ``ire_top_tb`` reset runs (first edge always samples in simulation)
   * - T2
     - At the minimum core reset length, a ``CONTROL`` write answered while
       ``core_in_reset`` still lagged made a pulse that the core could see
       on its first edge out of reset, and flush a code sent then.
     - serious
     - ``core_in_reset`` is taken from the synchronizer, two edges ahead of
       the core registers, and from the register file's own copy, so it
       covers the whole core reset.
     - ``ire_top_tb +test=reset_core``, ``+test=reset_both``
   * - T3
     - Taken in the D logic, the synchronizer's output becomes a data flop
       with several hundred loads, against the 20-load limit.
     - serious
     - Two levels of registered copies, at most 16 loads each.
     - ``scripts/fanout.tcl`` on both levels
   * - T4
     - The SLVERR window did not match the core reset at either end.
     - minor
     - As T2.
     - ``ire_top_tb +test=reset_core``
   * - T5
     - A handshake completing on the entry edge is taken and then lost;
       an AXI write taken on the control domain's entry edge gets no
       response.
     - minor
     - The plan states that such a handshake is void, and how.
     - ``ire_top_tb`` reset runs
   * - T6
     - A frame code sent in the first cycle after a core reset can be lost
       when the first edge sampled the pin late.
     - minor
     - The interface counts the first edge out of reset from the pin with
       one edge of allowance; codes are taken from that edge on.
     - ``ire_top_tb +test=reset_core``
   * - T7
     - The tiles' reset port had no stated budget or depth.
     - minor
     - The tiles copy their ``rst_core_n`` once, at the same depth as every
       unit of the top, and the port has the input budget of any tile input.
     - tile and top sign-off timing, flat timing
   * - T8
     - A core reset during BIST can break the macro's access rule, and a
       ``bist_en`` held high through a reset was not settled.
     - minor
     - The plan keeps the rule that SRAM contents are lost on a core reset
       in BIST, and a held ``bist_en`` starts a new entry after the reset.
     - ``ire_top_tb +test=bist``
   * - T9
     - ``res_data`` and ``bist_dout`` reading 0 in reset was not
       guaranteed by "valid bits and counters".
     - minor
     - Their registers are cleared and named in the plan.
     - ``ire_top_tb`` reset runs, ``scripts/xcheck.tcl``
   * - T10
     - The capture cycle and the state after ``test_mode`` falls were not
       defined.
     - minor
     - A capture runs with ``test_mode`` high at the shift period; both
       reset pins are held low for their minimum length after
       ``test_mode`` falls.
     - ``scripts/scan_shift.tcl``
   * - T11
     - With both resets, the first pass took the old ``THRESH`` when the
       core left reset well before the control domain.
     - note
     - The plan states the release order that gives the reset thresholds.
     - ``ire_top_tb +test=reset_both``
   * - T12
     - "Passes that start after the reset" was unclear at the boundary.
     - note
     - Stated as beat 0 taken on or after the first edge out of reset.
     - ``ire_top_tb +test=reset_ctrl``
   * - T13
     - ``res_valid`` can fall without a transfer.
     - note
     - Stated in the plan and the interface.
     - ``ire_top_tb`` reset runs
   * - T14
     - The timing ECO clocks the synchronizer's last stage early, for a
       reason that no longer holds.
     - note
     - The rule is judged on the routed top's figures and acts only where
       they call for it.
     - top sign-off hold
   * - T15
     - Figures measured before the change (RTL freeze, coverage, cell
       counts, the signed-off runs) describe the old RTL.
     - minor
     - The release run rebuilds every figure from the new RTL.
     - the release run's record

Review of the release 1.1 error responses
=========================================

The error responses of release 1.1 were checked against the requirements and
the interface specification alone, before the RTL patch was written, by
working register accesses edge by edge through the new table of answers.
Each fix is in the interface specification. The patched bench's run
``+test=errors`` reports each case by its id as it checks it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A SLVERR write response waits with ``axi_bready`` low while the
       master presents a THRESH write. The text held ``axi_bvalid`` until
       ``axi_bready`` but said nothing of ``axi_bresp``, so a response that
       followed the address on the port would turn into OKAY.
     - serious
     - ``axi_bresp`` holds with ``axi_bvalid``, as ``axi_rresp`` does with
       ``axi_rvalid``.
     - ``ire_top_tb +test=errors`` (E1)
   * - E2
     - A write to EVENTS or CONTROL completes on the ``clk_ctrl`` edge two
       ``clk_core`` edges before the core's entry edge. The window "from the
       last edge before the entry edge, or the entry edge itself" could be
       read as SLVERR there, where the answer is OKAY.
     - minor
     - The window is given in ``clk_core`` edges, from one before the entry
       edge through the first edge out of reset.
     - ``ire_top_tb +test=errors`` (E2), the reset runs
   * - E3
     - A write to STATUS inside the core reset window answered SLVERR in
       release 1.0 already, but the rule said that 1.0 answered every
       read-only write OKAY.
     - note
     - The rule names that exception.
     - ``ire_top_tb +test=errors`` (E3)
   * - E4
     - Writes to 0x23 and 0xFF. The table gave byte ranges that left out
       0x21 to 0x23 and 0xFD to 0xFF.
     - note
     - The table is keyed on word addresses, and the unmapped range is
       0x24 to 0xFF.
     - ``ire_top_tb +test=errors`` (E4)
   * - E5
     - A write of THRESH data to 0x44. If the decode ignored address bits
       7:6, the write would land in THRESH and the change to the response
       alone would not make it SLVERR.
     - minor
     - The text states that bits 7:2 are decoded in full, so every
       unmapped write was ignored in 1.0 already and only the response
       changes.
     - ``ire_top_tb +test=errors`` (E5)
   * - E6
     - An unmapped read is presented while an ID read response waits on
       ``axi_rready``. The text did not say whether the readies are
       registered, so the edge on which the second read completes was open.
     - minor
     - The readies are registered, and the earliest completing edges after
       the valids and after a response are given.
     - ``ire_top_tb +test=errors`` (E6)
   * - E7
     - An unmapped read and a THRESH write complete on one edge. The text
       was silent on two requests of which one is unmapped.
     - note
     - A read and a write on one edge are independent, and each is answered
       from its own address.
     - ``ire_top_tb +test=errors`` (E7)
   * - E8
     - A write completes on the control domain's entry edge. Its response is
       lost, and the text gave neither that nor the response outputs during
       the reset.
     - minor
     - The text states that such an access gets no response, that the
       response outputs are 0 from the entry edge, and that the AXI master
       is reset with ``rst_ctrl_n``.
     - ``ire_top_tb +test=errors`` (E8), ``+test=reset_ctrl``
   * - E9
     - Software reads ID to learn whether the part reports errors, but ID is
       the same in both releases.
     - minor
     - No change to ID, since the release changes only the two responses.
       The text tells you to probe with a write to an unmapped address,
       which both releases ignore.
     - none (documentation)
