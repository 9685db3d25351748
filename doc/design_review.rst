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

The plan was reviewed again in the same way after each bank began to
register its pair's BIST read data. The findings are listed below.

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
