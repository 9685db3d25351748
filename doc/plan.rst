=========================
lannion-ire specification
=========================

The design
==========

``ire_top`` is the multi-camera interference rejection engine of the robot
iToF depth processor. It takes 13-bit I and Q samples from a read DMA, turns
each 128-pixel strip into pixel order in eight SRAMs, and hands one pixel at
a time to each of four identical tiles, ``ire_tile``. A tile derotates the
eight subframes of one pixel at one frequency by the frame's phase code,
rejects the subframes that another robot's light has corrupted, refits the
phasor from the survivors and returns its phase, amplitude and survivor mask. Results leave
in pixel order on a 64-bit link to the dealiasing block.

The tile is one hardened partition, placed four times. The top holds the
SRAMs, the write and read sequencers, the coefficient feeder, the result
collector, the BIST port and the AXI4-Lite registers, and is hardened as
well. Both levels use the IHP SG13G2 PDK at 133.33 MHz (7.5 ns).

What is visible at the ports and registers, with every handshake and every
case where two requests meet, is given in the lannion-ire interface
specification. This document gives the structure, the arithmetic, the timing
and the physical plan.

Data flow
=========

Strips and passes
-----------------

A depth frame has two modulation frequencies of eight subframes each. The
DMA sends each strip as two passes, frequency 0 and then frequency 1. A pass
is 128 pixels of 8 subframes, 1,024 samples in 256 beats of four samples,
subframe-major. Beat *b* of a pass carries subframe *s* = *b* div 32 of the
pixel group *g* = *b* mod 32, and lane *t* carries strip pixel 4\ *g* + *t*.
The beat marked ``dma_sof`` is beat 0 of the frequency 0 pass that starts a
frame.

Banks
-----

Each tile owns a ping-pong pair of 256 x 32 single-port SRAMs (A and B), one
being written while the other is read. Lane *t* is written to tile *t*'s
write bank at word address 32\ *s* + *g*, so every beat writes one word into
each tile's bank and no SRAM sees more than one access in a cycle. The word
holds ``{6'b0, Q, I}``.

Tile *t* reads its other bank at addresses *j*, 32 + *j*, up to 224 + *j* for
local pixel *j* (strip pixel 4\ *j* + *t*), so a pixel's eight subframes
arrive in eight consecutive cycles. All four tiles read the same address in
the same cycle. One read sequencer and one feeder therefore serve every tile,
and the tiles run in lockstep.

The banks swap when the 256th write of the pass has reached the SRAM and the
read side has issued its 256 reads. The swap waits for the write to reach the
SRAM rather than for the 256th beat to be accepted, because the write path is
registered and the first read of the new pass would otherwise meet the last
write on the same edge. After reset both banks are empty and the read side
counts as done. Both sides take 256 cycles a pass, so a sustained stream
loses no cycle at the swap. A beat taken while the write bank is full waits in
the write register until the swap, so with ``res_ready`` held low the link
takes 513 beats, one more than the two banks hold.

Pass attributes
---------------

When beat 0 of a pass is accepted, the write side latches the pass's
attributes with its bank: the code word of its frequency, the frequency, the
frame-start bit, the stale-code bit and the two threshold multiples. They are
used when that bank is read. A threshold written in mid-pass therefore takes
effect at the next pass.

The tile samples the multiples with each pixel's subframe 0 and carries them
with the pixel's tag to the weight stage. This is needed because the last
pixels of a pass reach the weight stage up to 15 cycles after the next pass
has started reading.

Results and backpressure
------------------------

The four tiles finish pixels 4\ *j* to 4\ *j* + 3 in the same cycle. The
collector writes them into a FIFO of 50-bit results and sends them in that
order, so results leave in pixel order, four in every eight cycles. The read
sequencer starts a pixel only when the FIFO has room for every result then in
flight plus the four of the new pixel. A tile never stalls, and ``res_ready``
pushes back through the banks to ``dma_ready``.

The FIFO holds at least 24 results. A pixel group reaches the FIFO *L* + 1
cycles after its last read, where *L* is the tile latency, and one result can
leave every cycle. Under a sustained stream the credit rule then needs 20
entries at *L* = 28 and 24 at *L* = 31, so 24 entries cover every latency
within the budget.

Throughput
----------

The engine takes four samples a cycle, which is 533 M samples/s or
66.7 M results/s at 133.33 MHz. A 640 x 480 sensor at 60 frames/s with two
frequencies needs 36.9 M results/s. A sustained workload (``dma_valid`` and
``res_ready`` always high) must yield at least 500 results per 1,000 cycles.

Frame codes
-----------

The sequencer sends frame N+1's code (``code_valid`` with ``code_phase``)
while frame N is still streaming, because the DMA sends a frame only after
the sensor has captured it. A frame's code can therefore arrive before the
previous frame has started, when captures follow back to back or when the DMA
is held up by backpressure or BIST. A single pending register would then be
overwritten before its frame had used it.

The codes are held in a two-entry queue, in arrival order:

* ``code_valid`` pushes ``code_phase``. A push into a full queue is dropped
  and raises ``EVENTS.code_overflow``.
* Every accepted beat with ``dma_sof`` pops the oldest entry into the frame
  code register and clears the stale bit. When the queue is empty and
  ``code_valid`` comes in the same cycle, ``code_phase`` is taken directly.
* When the queue is empty and no code comes with the ``dma_sof`` beat, the
  frame code keeps its previous value, the frame is marked stale (result bit
  49) and ``EVENTS.code_missing`` is raised.
* A push in the same cycle as a pop from a non-empty queue lands behind the
  remaining entry.

Both passes of a frame use the frame code register. Subframe *s* of the
frequency *f* pass uses the 4-bit code *c* at bits 32\ *f* + 4\ *s* + 3 to
32\ *f* + 4\ *s* of ``code_phase``.

The queue never reorders or discards a code except on overflow, so the
pairing of codes and frames stays as the sequencer made it. When the pairing
is lost, it is restored as follows.

* After a missing code, a code that arrives late is queued and used by the
  next frame, one frame behind. Write ``CONTROL.flush`` once the late code
  has arrived and before the sequencer sends the next one.
* A core reset empties the queue and sets the frame code to 0 (every phase
  0). Codes sent during the reset are lost, so the sequencer must send the
  next frame's code after the core leaves reset.
* BIST entry and exit leave the queue as it is. If the DMA skips frames
  around BIST, their codes stay queued, and you must flush the queue before
  the sequencer sends the code of the first frame after BIST.
* ``CONTROL.flush`` empties the queue, except for a code pushed on the edge
  where the flush lands, which stays as the only entry.

``STATUS`` shows the number of pending codes. The outcome of every
combination of push, pop and flush is given in the lannion-ire interface
specification, section "Frame code queue".

Arithmetic
==========

The reference model and the RTL agree bit for bit. ``>>`` is an arithmetic
shift right (floor). For each subframe *k* of a pixel, with I and Q signed
13 bits and the coefficients C and S of its code:

============ ==================================================== ================
Step         Operation                                            Result
============ ==================================================== ================
derotate     zI = (I C + Q S + 512) >> 10,                        signed 14 bits,
             zQ = (Q C - I S + 512) >> 10                         \|z\| <= 5,792
mean         mI = (sum of zI + 4) >> 3, mQ likewise               signed 14 bits
difference   dI = zI - mI, dQ = zQ - mQ                           signed 15 bits
residual     r = dI\ :sup:`2` + dQ\ :sup:`2`                      unsigned 28 bits
median       med = fourth smallest of the eight r (lower median)  unsigned 28 bits
weight       w = 2 if 16 r <= Tfull med, else 1 if                0, 1 or 2
             16 r <= Tpart med, else 0
refit        PI = sum of w zI, PQ = sum of w zQ, W = sum of w     signed 18 bits,
                                                                  W 8 to 16
CORDIC       vectoring, 16 iterations                             phase 16 bits
amplitude    amp = (x RECIP[W - 8] + 2\ :sup:`21`) >> 22          unsigned 14 bits
============ ==================================================== ================

The compares are exact integer compares of 36-bit products, with the
multiples Tfull and Tpart in unsigned 4.4 format (16 = 1.0). The datapath
never sees a multiple below 1.0, so the four residuals at or below the lower
median always get weight 2 and W is 8 to 16, never 0. The RTL may form the
refit as the sum of w d plus W m, which gives the same integers and lets the
sample buffer hold differences instead of samples.

The survivor mask has bit *k* set when w is not 0. The partial flag is set
when some w is 1, and the rejected flag when some w is 0.

CORDIC
------

The CORDIC starts in the right half-plane. If PI < 0, then x = -4 PI,
y = -4 PQ and a = 32,768, otherwise x = 4 PI, y = 4 PQ and a = 0. For
*i* = 0 to 15, when y >= 0 the step is x + (y >> *i*), y - (x >> *i*),
a + ATAN[*i*], and otherwise x - (y >> *i*), y + (x >> *i*), a - ATAN[*i*].
Both updates use the old x and y. The angle a is kept modulo 65,536 and is
the phase over a full turn.

x and y fit 22 bits signed, because \|PI\| and \|PQ\| are at most
16 x 5,792 and the CORDIC gain K is 1.64676, which bounds x by 610,435. The
amplitude is then at most 5,792 and needs no saturation. The model asserts
amp < 16,384.

Constant tables
---------------

The coefficient table is indexed by the code *c*, with angle *c* x 22.5
degrees, C = round(1024 cos) and S = round(1024 sin), 12 bits signed.

=== ====== ====== === ====== ======
c   COS    SIN    c   COS    SIN
=== ====== ====== === ====== ======
0   1024   0      8   -1024  0
1   946    392    9   -946   -392
2   724    724    10  -724   -724
3   392    946    11  -392   -946
4   0      1024   12  0      -1024
5   -392   946    13  392    -946
6   -724   724    14  724    -724
7   -946   392    15  946    -392
=== ====== ====== === ====== ======

ATAN[*i*] = round(atan(2\ :sup:`-i`) x 65,536 / 2 pi):

=== ===== === ===== === ===== === =====
i   ATAN  i   ATAN  i   ATAN  i   ATAN
=== ===== === ===== === ===== === =====
0   8192  4   651   8   41    12  3
1   4836  5   326   9   20    13  1
2   2555  6   163   10  10    14  1
3   1297  7   81    11  5     15  0
=== ===== === ===== === ===== === =====

RECIP[W - 8] = round(2\ :sup:`22` / (4 K W)), 17 bits unsigned, with
K = product over *i* = 0 to 15 of sqrt(1 + 2\ :sup:`-2i`) = 1.6467602578654548:

== ======
W  RECIP
== ======
8  79594
9  70750
10 63675
11 57886
12 53063
13 48981
14 45482
15 42450
16 39797
== ======

Tile pipeline and latency
=========================

Edge 0 is the SRAM read of a pixel's subframe 7, which is the edge before that
subframe is on the tile port. The result's ``res_valid`` is the output of a
register clocked by edge *L*. *L* is fixed and equal for every pixel, and must
not exceed 31. The RTL has *L* = 29, which leaves two spare edges, and the
tile testbench measures it (``FIGURE latency_cycles 29``).

==================== ============== ===================================================
Unit                 Edges          Work
==================== ============== ===================================================
input registers      1              SRAM data of both banks, coefficients, controls
``ire_derotate``     2 to 3         bank select, four 13 x 12 products reduced to two
                                    rows, then the final adds
``ire_mean``         4              accumulate, divide by 8, hand z to the pixel buffer
``ire_residual``     5 to 8         magnitudes of z - m, squares, four lanes of two
                                    subframes
``ire_median``       8 to 9         compares of each group, one-hot choice of the
                                    fourth of eight
``ire_weight``       10 to 11       two products of the median as two rows, 16 compares
``ire_refit``        12             weighted sums, W, mask and flags
``ire_cordic``       13 to 28       quadrant fold and rotation 0, seven passes of two
                                    rotations (edges 14 to 20), phase at 21, amplitude
                                    multiply three reciprocal bits a cycle (22 to 27),
                                    final add at 28
output register      29             ``res_*`` at the tile port
==================== ============== ===================================================

The tag and the two multiples are taken with subframe 0 (six edges before
edge 0) and travel with the pixel. A pixel enters every 8 cycles, so a unit
that works once a pixel may stay busy for up to 8 cycles, which is what lets
one CORDIC serve every pixel at two rotations a cycle. A stage added to one
unit must come out of another.

Storage is the exception. A pixel's z values are written from edge -4 and
read by the refit at edge 12. The pixel buffer holds two pixels of z, which is
enough because the refit reads a pixel's z in the cycle before the next
pixel's hand-over. The tile testbench's sustained run of back-to-back pixels
that all differ covers it (finding R4).

Clocks
======

=========== ====== ============ ========= ===========================================
Clock       Port   func         shift     Logic
=========== ====== ============ ========= ===========================================
clk_core    south  7.5 ns       40 ns     datapath, SRAMs, tiles, counters, BIST port
clk_ctrl    south  15 ns        40 ns     AXI4-Lite port and its registers
=========== ====== ============ ========= ===========================================

``clk_ctrl`` is divided by two from ``clk_core`` outside the block, and each
of its rising edges coincides with a rising ``clk_core`` edge. It is timed
together with ``clk_core``, so a transfer between the two domains has one
``clk_core`` period. The ``clk_ctrl`` tree is balanced to the ``clk_core``
registers that it exchanges data with. There is no asynchronous clock, and
the only synchronizers are the two reset synchronizers.

Resets
======

``rst_core_n`` and ``rst_ctrl_n`` are active low. Each passes through its own
two-flop synchronizer, ``ire_reset_sync``, for assertion as well as release.
The synchronized reset is then spread over registered copies in two levels:
the top copies it once (``u_core_spread``, ``u_ctrl_spread``), and every unit
and every tile copies that again (``ire_reset_copies``) for groups of at most
16 loads. The logic takes its copy in the D input of its flops (a
synchronous reset), and every clear pin is tied inactive. A register
therefore enters and leaves reset only on a clock edge, every path from a
reset is an ordinary data path of one period, timed for setup and hold, and
no reset flop drives more than 20 loads. The other domain sees a reset only
through such paths, and never captures a half-cleared register or a
threshold that nobody wrote. A register behind a clock gate that a reset must
clear has its gate held open by the same copy. The tiles take the top's first
copy at their ``rst_core_n`` port, with the input budget of any other tile
input, and copy it once more inside.

An asynchronous clear would leave these paths untimed: the synchronizer's
output reached the far flops about 6 ns after its edge at the slow corner,
and a clear pin's arc to Q carried the change on into flops that the reset
does not clear and to the ports, up to 4.4 ns too late for the next edge
(top run r32, timed with those arcs enabled).

Counting rising edges of the domain's clock from the pin's change, the first
edge may sample the pin too late, so each count below can be one more:

======================================= ======================================
Edge after the pin changes              Event
======================================= ======================================
2                                       the synchronizer's output follows
3                                       the top's copies follow
4                                       the units' and tiles' copies follow
5                                       the registers take their reset values
                                        (entry edge) or run again (first
                                        edge out of reset)
======================================= ======================================

The minimum low time at each pin is 4 cycles of its own clock, 30 ns for
``rst_core_n`` and 60 ns for ``rst_ctrl_n``. The pin is then sampled low on
at least 3 edges, so the registers stay in reset for at least 3 edges:

* The core must stay in reset for a full ``clk_ctrl`` period, 2 core
  cycles, so that the control domain samples the core's reset state on an
  edge. That state, ``core_in_reset``, is taken from the synchronizer's
  output, two edges ahead of the core registers, and from the register
  file's own copy, so it is high from before the entry edge until the first
  edge out of reset. A ``CONTROL`` write answered while it was still low
  completes on a ``clk_ctrl`` edge at least one core edge before the entry
  edge, and its pulse acts there. The reset then clears what it did.
* The control domain must stay in reset for 2 of its own cycles, so that
  the AXI ready and valid outputs stay low for at least one full
  ``clk_ctrl`` cycle, which the master sees on an edge.

After ``test_mode`` falls, the synchronizers and copies hold scan data, so
both reset pins must be held low for their minimum length before the
design is used.

No pipeline needs to be clocked out. Every valid bit, handshake register and
counter is cleared on the entry edge, so the tile pipelines, the FIFO, the
credit count and ``dma_ready`` are empty or low from that edge on. A
DMA beat taken on the entry edge is lost, a result taken then counts as
delivered downstream, and an AXI write taken on the control domain's entry
edge has no effect and gets no response.

Around a reset every port that a domain drives changes only on its clock
edges. Up to the entry edge the ports show normal operation. From the entry
edge to the first edge out of reset they show these values:

================================================= ======== =========
Port                                              Domain   In reset
================================================= ======== =========
``dma_ready``                                     core     low
``res_valid``                                     core     low
``res_data``                                      core     0
``bist_ack``                                      core     low
``bist_dout``                                     core     0
``axi_awready``, ``axi_wready``, ``axi_arready``  control  low
``axi_bvalid``, ``axi_rvalid``                    control  low
``axi_bresp``, ``axi_rresp``, ``axi_rdata``       control  0
================================================= ======== =========

``res_data``, ``bist_dout`` and ``axi_rdata`` come from registers that the
reset clears, so they read 0 rather than stale data. ``res_valid`` falls on
the entry edge whether or not ``res_ready`` was high, so a result can be
withdrawn without a transfer. The first edge out of reset is the earliest at
which a port can change again.

A core reset alone clears all core state. The banks are empty, the write side
is unsynchronized, the code queue is empty, the frame code is 0, the FIFO and
the tiles are empty, the counters and ``EVENTS`` are 0 and BIST is idle.
``dma_ready``, ``res_valid`` and ``bist_ack`` are low. ``THRESH`` keeps its
value, the AXI port stays up and the core registers answer SLVERR. A
``bist_en`` that stays high through the reset starts a new BIST entry on the
first edge out of reset. A BIST command presented in the cycle before the
entry edge may still reach its SRAM in the cycle before ``A_BIST_EN`` falls,
so the SRAM contents are not kept (see "SRAM BIST").

A control reset alone sets ``THRESH`` back to 0x6030 and the AXI port to idle.
Responses in progress are lost. The core keeps running, and a pass whose
beat 0 is taken on or after the control domain's first edge out of reset
takes the reset thresholds. With both resets, the first pass takes them
only if ``rst_ctrl_n`` rises no later than ``rst_core_n``.

The port-level rules, including an access in the first cycle after each
reset, are in the interface specification, section "Resets at the ports".

Modes, scan and clock gating
============================

======= ========= =========== ========================================
Mode    scan_en   test_mode   Clocks
======= ========= =========== ========================================
func    0         0           clk_core 7.5 ns, clk_ctrl 15 ns
shift   1         1           both 25 MHz (40 ns) from the tester
======= ========= =========== ========================================

Every flop is a scan flop. There are 40 chains: 8 in each tile (scan bits
8\ *t* + 7 to 8\ *t* for tile *t*) and 8 in the top (bits 39 to 32). Each
chain stays in one clock domain and holds at most 400 flops.

Clock gates are ``sg13g2_slgcp_1`` behind ``ire_clock_gate``. They gate
register groups that load together on one enable (FIFO entries, per-pixel
stage registers, counters), and ``scan_en`` forces them open.

Outside shift mode a gated group holds its value until its work is due.
Two such rules in the tile are checked by assertions in the RTL:

* The sample register of subframe *k* in ``ire_mean`` loads only with a
  valid sample of subframe *k*.
* The CORDIC loop registers (the vector, the angle, the turn and their
  copies) load only in the eight cycles that a pixel spends in the loop, on
  edges 13 to 20.

With ``test_mode`` high, the reset pins bypass the synchronizers and drive
the top's copies directly, and ``A_MEN`` and ``A_BIST_MEN`` of every SRAM
are held low inside ``ire_sram``. A scan-loaded enable can then never access
a macro. A capture is one clock pulse with ``scan_en`` low and ``test_mode``
still high, at the shift clock's period, so the shift mode's constraints
time it; the reset pins are held inactive throughout.

SRAM BIST
=========

BIST takes the eight SRAMs from the functional path through the macros' own
BIST port. When ``bist_en`` rises, ``dma_ready`` falls at the next edge, the
read side starts no new pixel and the write path drains. When no SRAM read or
write is left, every enable is held low for one cycle, ``A_BIST_EN`` rises on
all eight SRAMs, the enables stay low one more cycle, and ``bist_ack`` rises.
The macro forbids any access in the cycle before and after ``A_BIST_EN``
changes, and these two idle cycles meet that rule.

Pixels read before BIST keep flowing through the tiles and out of the FIFO.
When ``bist_en`` falls, the same two idle cycles surround the fall of
``A_BIST_EN`` and ``bist_ack`` falls. Both banks then count as empty, the
write side is unsynchronized and ``dma_ready`` rises. Writing restarts at the
next ``dma_sof``. A ``bist_en`` seen high during the exit starts the next
entry as ``bist_ack`` falls, and ``dma_ready`` then stays low. The command timing is in the interface specification,
section "BIST port".

Floorplan
=========

Arrangement
-----------

::

                north: bist_* (west end)              axi_* (east end)
    +-------+--------------------------+--+--------------------------+-------+
    |       | tile 0 (R0)              |  | tile 1 (R0)              |       |
    |       |        pins on south edge|  |                          |       |
    | west  +--------------------------+  +--------------------------+ east  |
    | strip |  pin channel                                           | strip |
    |       |  [0A FS]     [0B FS]           [1A FS]     [1B FS]     |       |
  W | DMA,  |  [2A R0]     [2B R0]           [3A R0]     [3B R0]     | FIFO, | E
    | seqs, |  pin channel                                           | coll, |
    | feed, +--------------------------+  +--------------------------+ regs  |
    | BIST  | tile 2 (MX)              |  | tile 3 (MX)              |       |
    |       |        pins on north edge|  |                          |       |
    +-------+--------------------------+--+--------------------------+-------+
                south: clk_*, rst_*, scan_*, test_mode

The tiles form two rows with a band of SRAMs between them. The SRAM has all
its signal pins on one long edge (the south edge in R0, on Metal2). Each
tile's two SRAMs lie side by side next to it, with their pin edge facing the
tile's pin edge across a pin channel. The upper SRAMs are flipped (FS) so
their pins face up to tiles 0 and 1. The lower tiles are mirrored (MX) so
their pin edge faces up onto the band, where the lower SRAMs in R0 face them.
The tile's ``smp_a`` and ``smp_b`` pins sit directly over the ``A_DOUT[25:0]``
pins of its SRAMs, which lie at a 12.75 um pitch from 10.6 um to 405.9 um
along the macro. Data enters at the west, runs east along the two pin
channels and leaves at the east.

Tile outline
------------

The tile is 1239.36 x 665.28 um. Its core lies 4.8 um inside the west and
east edges and one row (3.78 um) inside the north and south edges, which
gives 1229.76 x 657.72 um, or 2,562 sites in each of 174 rows. The outline
is fixed in ``flow/common/geometry.tcl``. The tile's floorplan uses it
whatever the cell area, and the tile's pins and the top's floorplan stop on
a die or abstract of any other size. A change of the tile's logic therefore
moves only its utilization. The die, 824,521 um\ :sup:`2`, must stay within
the 825,000 um\ :sup:`2` that sign-off holds it to.

The outline was derived once, from the RTL of tile run t7. The tile's two
SRAMs lie side by side under it, 20.16 um apart and centred, on the 0.48 um
site grid, so the tile must be at least 2 x 416.64 + 20.16 um wide. Its
width was set instead by the top's aspect. The top's height is two tiles,
two pin channels and the SRAM band of two SRAM rows, and its width is two
tiles, the 28.8 um channel between the tile columns and the two strips. For
a 1.6:1 top with the pin channels and strips of that time, the tile's width
W and height H had to satisfy

  2 W + 28.8 + strips = 1.6 (2 H + 2 x 68 + 237.6)

with W x H fixed by the cell area at 58% utilization. At 468,531 um\ :sup:`2`
after scan replacement, with the width rounded up to the site grid and the
height to whole rows, this gave:

  tile = 1239.36 x 665.28 um, core 1229.76 x 657.72 um (174 rows), 57.9%

The planned 960 um width, with the same area, gave a tile 937 um tall and a
top of 0.95:1 (top run r2).

The floorplan check (``scripts/check_floorplan.py``) holds the placed tile
to 58% +- 3%, so it passes from 55% to 61%. The clock tree and hold repair
add about 4 points after placement (tile run t14: 58.2% placed, 62.1%
routed). Above 61% at placement, the finished tile would pass the placement
density of 0.66. Below 55%, the cells would fill about 9 of the 174 rows
fewer than planned, and the outline should be cut at the next freeze.

Top outline
-----------

==================================== ============ ==================================
Width, west to east                  um           Height, south to north
==================================== ============ ==================================
west strip                           152.2        tile 2: 665.3
tile 0 and tile 2                    1239.4       south pin channel 98.3
channel between tile columns         28.8         SRAM band (R0 and FS rows) 238.1
tile 1 and tile 3                    1239.4       north pin channel 98.3
east strip                           228.0        tile 0: 665.3
edge margins                         9.6          edge margins 7.6
total                                2897.3       total 1772.8
==================================== ============ ==================================

The top is 2897.28 x 1772.82 um, an aspect ratio of 1.63:1 (top runs r28 to
r32). The SRAM band is the two 118.8 um SRAM rows rounded up to 63 whole
rows. The channel between the tile columns is 28.8 um, under the
specification's 30 um for a plain channel, and carries only the clock trunk
and power. The top's floorplan reads the tile's size from its abstract. The
strip widths are fixed, as sized from the top's own cells on top run r28, so
a change of cell area at either level does not move the top's die.

Strips
------

The strips run the full core height. Each is sized from its cell area at a
share of the rows it spans, 22% in the west and 30% in the east, because the
clock tree, the repeaters of the long buses, the timing repair and the
routing through the strip still have to fit. The west strip carries the BIST
bus from the north pins down to both SRAM rows, the read-back up to the pins
and the DMA input's nets to both channels. At 45% its vertical tracks
overflowed over 600 um of its height, and at 30% global routing did not
converge where it meets the north channel (top run r24). The east strip's
collector fence leaves out the top 250 um, and at 45% the fence was 72% full
and held most of the draft route's violations (top run r27). Fences hold the collector in
the east strip and the DMA input, read sequencer and BIST in the west strip.
Without them the placer spread the FIFO over the SRAM band and the band's
routing overflowed (top runs r2 and r4). Each bank registers its SRAM pair's
BIST read data in its own channel, and the BIST read-back registers that
take the OR of the four banks stay free and are placed at the middle of the
band.

=========== ============================================== ============ ============ ===========
Strip       Contents                                       Width        Cell area    Share
=========== ============================================== ============ ============ ===========
west        input buffer, write and read sequencers,       152.16 um    58,926       22%
            BIST registers
east        collector, 24 x 50-bit FIFO, counters,         228.00 um    120,571      30%
            registers
=========== ============================================== ============ ============ ===========

Cell areas are in um\ :sup:`2` at the floorplan of top run r28, and the share
is the cell area over the strip's width times the core height (1765.26 um).
The feeder's per-tile register sets stay in the pin
channels at their tiles' pins.

Pin channels
------------

The pin channels are sized by their horizontal routing, and both are 26 rows
(98.28 um). Next to the west strip, the north channel carries about 300
east-west signals:

========================================================================== =====
Signals                                                                    Count
========================================================================== =====
write data, address and enables for tiles 0 and 1                          80
feeder set for tiles 0 and 1 (``coef_*``, ``thr_*``, ``smp_*`` controls)   112
BIST address, data, mask, enables and read-back                            110
========================================================================== =====

Metal3 and Metal5 give 234 tracks each in 98.28 um at their 0.42 um pitch. The
SRAMs block only Metal1 to Metal4, so Metal5 over the SRAM row adds
280 tracks for the longer buses, less the Metal5 supply stripes. Further east
the tile 0 results (51 signals) join the channel as the tile 0 inputs end.
The channel's cells are the feeder output registers and the bank steering,
placed at the pins they drive.

At 18 rows the north channel's west half overflowed by 166 tracks at global
route (top run r16). The BIST bus to the upper SRAMs and the read-back to the
BIST pins are the north channel's extra load. Once the BIST bus was split by
SRAM row and the banks kept to their channels, an 18-row south channel
overflowed too, by 254 tracks (top run r24). With 26 rows each, global route
ends without overflow.

The rows are cut 10.08 um beside every tile and SRAM and three rows
(11.34 um) above and below it. The SRAM and tile pins then have room on
Metal2 and Metal3 to leave their edge, and the 20 um gap between the two
SRAMs of a pair holds no cell. With one row and 4.8 um, the detailed router
stalled at about 2,300 shorts, most of them on Metal5 along the upper SRAMs'
pin edge (top run r19).

Pins
----

=========== ========== ==============================================================
Edge        Pins       Contents
=========== ========== ==============================================================
west        196        DMA link (131) and frame code (65), in the middle of the edge
east        66         result link
north       210        BIST port (112) at the west end, AXI4-Lite (98) at the east end
south       86         clocks, resets, ``scan_en``, ``test_mode``, 40 + 40 scan pins
=========== ========== ==============================================================

The tile has 177 pins, all on its south edge in R0 on Metal2. Its power
pins are its Metal5 straps.

Power grid
----------

The static IR drop limit of 3% per rail is shared out, 1.5% in the tile and
1.5% in the top (18 mV each at 1.2 V), because the drops of the two levels
add.

============ ========================= ==============================================
Level        Layer                     Use
============ ========================= ==============================================
tile         Metal1                    standard-cell rails, horizontal
tile         Metal4                    VDD and VSS strap pairs, vertical, 2 um wide,
                                       2 um apart, at a 60 um pitch
tile         Metal5                    straps, horizontal, 4 um wide at a 54 um pitch,
                                       the tile's power pins
top          Metal1                    standard-cell rails, horizontal, tied directly
                                       to TopMetal1
top          Metal5                    stripes over the SRAMs only, horizontal, 2 um
                                       wide, 2 um apart, at a 40 um pitch
top          TopMetal1                 VDD and VSS strap pairs, vertical, 4 um wide,
                                       4 um apart, at a 60 um pitch over the whole
                                       top, the top's power pins
============ ========================= ==============================================

Metal1 and Metal5 both run horizontally, so the tile needs the vertical
Metal4 pairs to join them. The pairs take 4 um in every 60 um, which is 6.7%
of the Metal4 tracks. The pitch can move between 50 and 75 um (5 to 8%) if
the IR check asks for it. The top reaches the tiles' Metal5 pins from
TopMetal1 through a macro grid. The SRAM supply pins are vertical Metal4 bars
(``VSS!`` over the full 118.8 um height, ``VDD!`` in the 38.8 um next to the
pin edge and ``VDDARRAY!`` in the 73.3 um beyond it). Each SRAM therefore
needs Metal5 stripes in both bands, which reach TopMetal1. The top has no
Metal4 or Metal5 straps of its own. The top is fed where the chip's
TopMetal2 crosses its TopMetal1 straps.

Clock distribution
------------------

``clk_core`` enters at the south edge below the channel between the tile
columns. The trunk runs north in that channel to the middle of the SRAM band
(about 780 um), then east and west along the band to the tiles' clock pins
and the SRAMs' ``A_CLK`` pins (up to about 700 um more). Every tile clock
pin faces the band.

================================================ ============ ============
Insertion delay at the slow corner               planned ns   measured ns
================================================ ============ ============
top trunk, south pin to tile clock pin           2.3          1.46 to 1.93
tile tree, clock pin to flop                     2.1          1.70 to 2.08
total to the tiles' registers                    4.4          up to 4.03
specification's limit                            4.6
================================================ ============ ============

The split first planned 1.5 ns inside the tile. The tile's tree came out at
1.70 to 2.08 ns (tile run t13): its 34 clock gates hang from leaves of the
tile's tree, five buffers below its pin, and the tree builder grows a
subtree of up to four more levels below each gate. The top's trunk
was then balanced to the tile's slow timing view instead, so the tile pins
are clocked earlier, and the total to the tiles' registers stays under the
limit (4.03 ns at ``u_tile1``, top run r32). The tile's skew of 0.37 ns
lies within its own sign-off, which passes setup and hold at every corner
with it, so the tree is kept.

The SRAM ``A_CLK`` pins are tapped from the trunk so that they arrive within
0.3 ns of the tile input flops that capture ``A_DOUT``.

As built, a root buffer at the channel's mouth drives one trunk net across
the band. The trunk feeds a buffer for each tile column's two clock pins, a
buffer for each column's SRAMs, and three roots in the middle of the band for
the top's registers, the BIST read-back registers and the clock gates. The
tree builder grows the trees below those roots and below each gate, with
buffers of drive 8 and 16 about 250 um apart. Chains of buffers ahead of each
gate and branch then set the arrivals at the slow corner:

========================================= =====================================
Branch                                    Target
========================================= =====================================
each gate's subtree, the register tree    mean arrival of the latest subtree
tile clock pins                           register mean less the tile's own
                                          insertion delay from its slow view
SRAM ``A_CLK`` and ``A_BIST_CLK``         0.25 ns before the register mean
BIST read-back registers                  mean arrival of the latest subtree
``clk_ctrl`` registers                    mean of the register file's
                                          ``clk_core`` registers
========================================= =====================================

The SRAMs lead by 0.25 ns to give the read path to the tile input flops
that much more time, inside the 0.3 ns window, and the bank registers that
capture the BIST read data beside each pair gain it too. In top run r12 the
registers' mean arrival was 3.49 ns and the tile pins' 1.83 ns, which with the
tile's own 1.69 to 2.07 ns stays under the 4.6 ns limit.

The chains are set on estimated wires. Once the top is routed, the timing
ECO (``flow/ire_top/eco.tcl``) extracts it as sign-off does and corrects them
on the extracted figures:

- each SRAM branch is set back to 0.25 ns before the register mean (routed,
  the east branch came 0.4 ns late in top run r24, which took that time
  from the read-back path and left the east SRAMs' write data short of
  hold);
- the read-back registers are moved to within 0.42 ns of the mean of the
  port registers, inside sign-off's 0.5 ns;
- a gated subtree whose registers miss setup is delayed by whole stages,
  as far as its registers' own paths keep 0.25 ns of setup;
- the core reset synchronizer's last stage is clocked from the first net of
  its tree that is at least 0.45 ns earlier, as its output crosses the die
  to every reset pin and its only input comes from the first stage;
- a leaf net whose wire makes the register pins' slew gets a buffer at its
  registers.

Timing ECOs
-----------

The route stage's detailed routing is a one-pass draft. The ECO stage
(``flow/ire_top/eco.tcl``) extracts it as sign-off does, makes the clock
corrections above, repairs timing on the extracted figures and routes the
whole top again. The late ECO (``flow/ire_top/fix.tcl``, ``make top-fix``)
extracts the finished top once more. When setup, hold, slew, capacitance
and the port registers meet sign-off's limits in those figures and the
routing report is clean, it copies the database through unchanged, so a
clean top costs one routing. Otherwise it edits a copy of the finished
database with every placed cell kept in place and routes the whole top a
second time, which took 95 minutes at 14 threads in top run r32. Sign-off
and the abstract stage read the late ECO's flow variant in both cases. Set
``IRE_ECO_EDIT_ONLY=1`` or ``IRE_FIX_EDIT_ONLY=1`` to stop either stage after
its edits, which takes about two minutes, and judge them before a routing
run is spent.

Both stages apply three rules, from one procedure file
(``flow/ire_top/eco_procs.tcl``):

- P: a leaf group of port registers later than the port limit is fed from
  one buffer stage higher up its tree, where the net above passes near it.
- S: a cell whose output slew passes 0.45 ns at slow on a path within the
  setup margin gets an ``sg13g2_buf_8`` beside it. The repair cannot add
  these on extracted parasitics (RSZ-0075), and most of them are the banks'
  ``o21ai_1`` read-back selects.
- H: a data pin within the hold margin gets a delay cell where its setup
  keeps 0.5 ns. The ECO stage first runs the repair to the same margins.

Each extraction equals sign-off's on every net, in both corners. Note that
OpenRCX's ``adjust_rc`` scales by the new factor over the last one given in
the session, so the scripts set it back to 1 after writing each extraction.
Without that, a second extraction read 1.12/0.88 times the capacitance at
slow (top run r32: setup -0.130 ns where sign-off read +0.119 ns).

The margins cover what one whole routing moves after the edits. The
movements below are taken per endpoint between the edits' own figures and
the routed top's extraction:

======================== ====================== ====================== =============
Movement                 ECO stage, r28 to r30  late ECO, r30 to r32   Margin
======================== ====================== ====================== =============
setup, worst endpoint    0.287 ns               0.229 ns               0.3 ns
hold, 1 in 1,000         0.116 ns               0.120 ns               0.12 ns
latest port register     0.123 ns               0.068 ns               see below
======================== ====================== ====================== =============

The hold margin leaves out the few endpoints that moved further (0.149 and
0.148 ns at most), since each of them stood over 0.3 ns from the limit, and
it covers the ECO's one hold miss of run r30 (0.115 ns). Sign-off times the
port registers without the late derate and from a mean 0.064 to 0.076 ns
lower, so its 0.5 ns limit stands at about 0.445 ns in the scripts' figures.
Less the movement of the latest register, that gives a port limit of
0.30 ns for the ECO stage and 0.37 ns for the late ECO, and the late ECO
passes a top through at up to 0.44 ns.

SRAM read path
--------------

``A_DOUT`` goes straight to a tile input flop with no logic. At the slow
corner (1.08 V, 125 C):

================================================ ==========
Item                                             ns
================================================ ==========
clock period                                     7.50
uncertainty                                      -0.25
clock to ``A_DOUT``, largest table entry, +5%    -5.71
70 um of wire and the tile pin                   -0.10
flop setup                                       -0.25
slack with balanced clocks                       1.19
SRAM clock late by the full 0.3 ns               -0.30
worst slack                                      0.89
================================================ ==========

At the fast corner the clock to ``A_DOUT`` is at least 1.84 ns, which covers
the hold requirement with any skew inside the 0.3 ns window.

Port and path timing
--------------------

The feeder keeps one output register set for each tile, placed at that
tile's ``coef_`` pins. The tile registers the coefficients at its edge and
copies that register for each pair of products, so that no data flop drives
more than 20 loads, counted through buffers and inverters. The threshold
multiples (each bit drives a 30-gate product row) and the bank select (26 mux
inputs) get two copies each. The count includes the next flop's scan input,
which the scan chains add after synthesis, so a register may drive at most
19 loads in the synthesized netlist. In the CORDIC the product's start flag
has thirteen copies and the sign of y eighteen, because synthesis can give
each multiplexed or inverted bit two gate inputs of its select. No copy
steers more than eight such bits. The copies are revised against placed
timing.

Long paths are fixed in the RTL whenever placed slow-corner timing, with scan
flops, clock gates, OCV and uncertainty, comes within 5% of the period. The
likely ones are the CORDIC's two iterations a cycle, the 36-bit compares and
the threshold products.

Sizing
======

``TILES`` = 4. The specification accepts 4 to 6 tiles, with the DMA link
32 x ``TILES`` bits wide, but only 4 divides the 128 samples of a subframe row
into whole beats. At 5 tiles, beat 25 carries pixels 125 to 127 of one
subframe and pixels 0 and 1 of the next, so tiles 0 and 1 need two writes in
one cycle. Six tiles fail the same way at beat 21. The tiles would also hold
unequal pixel counts and fall out of lockstep.

============ ========= ============ ============== ==============
Level        Count     Estimate     Synthesis      Placement
============ ========= ============ ============== ==============
tile         4         18,000       38,511         36,618
top          1         11,000       6,647          12,720
total                  83,000       160,691        159,192
============ ========= ============ ============== ==============

The counts come from tile run t7 and top run r5 and include buffers (the tile
has 35,731 cells without them at synthesis). At five or six tiles the total
would move further from the 83,000 of the estimate (``runs/cell_count.rst``),
so the design stays at four tiles. The tile's planned size is its measured
count in the release run: 35,332 cells without buffers and 37,969 with them
on the final tile (tile run t16), against the first estimate of 18,000. The
tile exceeds its estimate because every subframe is derotated and squared at
full rate (four 13 x 12 products and four residual lanes), the threshold
products and the CORDIC's carry trees are split for 7.5 ns at the slow corner,
and register copies hold every data flop at 20 loads or fewer. The design is
neither padded nor cut.

Verification
============

The reference model is written from this specification and is bit-exact. A
committed generator writes its vectors into ``tests/cases/``: 8 strips,
4 code words and 4 threshold pairs, with the expected result of every pixel.

The top testbench, ``ire_top_tb``, is written from the specification, not from the
RTL. Its twelve runs finish within 40 s together.

====================================== ==================================================================
Run                                    Checks
====================================== ==================================================================
``workload``                           sustained stream, every result bit for bit, prints
                                       ``FIGURE results_per_kcycle`` (at least 500)
``backpressure`` (seeds 1, 2)          random stalls on both links, no result lost, duplicated or
                                       reordered
``codes``                              codes with ``dma_sof``, in mid-frame, twice, never, back to back,
                                       overflow and flush
``thresholds`` (and seed 7)            threshold writes under sustained traffic, every pixel of the
                                       passes on either side bit for bit
``bist`` (and seed 8)                  BIST entered and left in mid-traffic, macro access rule,
                                       read-back back to back on all eight SRAMs
``reset_core``, ``_ctrl``, ``_both``   each reset alone and both together; see the reset record below
``registers``                          handshake orders, a read and a write of one register together,
                                       write strobes, unmapped addresses, clear against increment,
                                       SLVERR during a core reset
====================================== ==================================================================

The tile testbench, ``ire_tile_tb``, prints ``FIGURE latency_cycles``. Its
eleven runs:

=========================== ==================================================================
Run                         Checks
=========================== ==================================================================
``sustained``               back-to-back pixels that all differ, bit-exact, latency *L*
``thresholds``              multiples changing with every pixel
``gaps`` (and seed 2)       pixels with random gaps, *L* fixed
``reset`` (and seed 2)      reset of 3 to 8 edges in mid-traffic, no result for a pixel in
                            flight, outputs held on the first edge that samples
                            ``rst_core_n`` low and 0 from the next, a subframe 7 on the
                            release edge ignored and the next pixel taken from the edge
                            after it
``reset_sweep``             the same checks at the minimum length of 3 edges, with the first
                            reset edge at every cycle of a burst of six pixels and in the
                            cycle after it, including a result due on that edge
``corners``                 samples and coefficients at the extremes of the arithmetic
``ties``                    pixels with exact ties at the weights
``rounding``                amplitudes next to a rounding step, derotations on a rounding half
``banks``                   the bank select toggling with every pixel
=========================== ==================================================================

Reset record
------------

Each requirement on resets, the run that tests it and where it runs.
Sign-off's bench item runs every bench run on the RTL; its gate simulation
runs every one of them again on the synthesized netlist and on the final
netlist of the signed-off layout, from three random starts and from all
ones, at each level. So every run named here also runs on the final
netlists of both levels: in the release run's sign-off, 22 of 22 items at
the tile (runs t16 and t19) and 24 of 24 at the top (runs r35 and r40).

=========================================== ============================================================
Requirement                                 Run and what it checks
=========================================== ============================================================
each reset alone                            ``reset_core`` and ``reset_ctrl``: 48 reset cases each, the
                                            other domain running on; every port's value from the entry
                                            edge to the first edge out, and the stated outcome (banks
                                            empty and the write side unsynchronized, ``THRESH`` kept
                                            or back to 0x6030, SLVERR from the core registers)
both resets together                        ``reset_both``: the same 48 cases with both pins low
in mid-traffic                              every case above keeps a DMA stream and the result link
                                            running across the reset; ``reset_core`` counts entry
                                            edges with ``dma_ready`` high and with ``res_valid`` high
                                            and fails unless both occur; at the tile, ``reset`` cuts a
                                            pixel after 1 to 8 subframes
at the minimum length                       in 11 of each 16 cases, the pins are low for exactly
                                            4 cycles of their own clock (30 ns and 60 ns), the rest
                                            longer at random; the core reset in a frequency 1 pass and
                                            the BIST cases also at the minimum; at the tile,
                                            ``reset_sweep`` at 3 edges
from a random start state                   every reset run starts with 1,500 to 2,500 cycles of random
                                            traffic of every kind (codes, frames, partial passes,
                                            THRESH writes, counter reads, garbage beats); on the
                                            netlists the gate simulation adds three random power-up
                                            states and all ones, from which ``start_up`` applies the
                                            first reset
in each cycle of a transfer between clocks  the pins fall at 16 offsets (-10 to +5 ``clk_core``
                                            cycles) around each of a THRESH write, a counter read and a
                                            CONTROL write, so that each domain's entry edge falls in
                                            every cycle of the transfer and on both sides of it; the
                                            SLVERR window's two edges are hit and counted
an access in the first cycle after reset    after a core reset, beat 0, a frame code and a core register
                                            access are presented in the first cycle after it; after a
                                            control reset, an AXI access; ``bist_en`` raised in the
                                            first cycle after a core reset; at the tile, a pixel in the
                                            first cycle after release (``reset_sweep``)
a core reset in mid-pass                    ``reset_core``'s last case: reset after beat 109 of a
                                            frequency 1 pass, the DMA going on without ``dma_sof``; no
                                            result, ``EVENTS.dropped``, and the next ``dma_sof`` frame
                                            exact (review S2)
a core reset in BIST                        ``reset_core`` and ``reset_both``: ``bist_en`` held high
                                            through the reset with a write command in every cycle
paths through the reset's own logic         ``make check-reset-arcs``: every path from a synchronizer
                                            through a clear arc, timed flat on the final netlists with
                                            sign-off's parasitics (review S3); with the synchronous
                                            scheme, every reset path is an ordinary data path that
                                            sign-off's timing covers
=========================================== ============================================================

Three control mutants of the sign-off draw only open a clock gate where the
rules in "Modes, scan and clock gating" say that its registers hold. Two sit
in the arrival decode of ``ire_mean`` and one on the CORDIC loop gate, drawn
at the top in ``u_tile0``. The extra load writes a value that no later step
reads, so no run that keeps to the tile's port rules can see it at an output:

============================== ================================== ==================================
Mutant                         Extra loads                        Why no result changes
============================== ================================== ==================================
``z_sub == k`` at 1 for k = 6  subframe 6's register takes every  subframe 7 follows in the next
                               valid sample                       valid cycle, and the hand-over
                                                                  reads the register on that edge
``z_valid`` at 1 for k = 5     subframe 5's register takes the    the next pixel's own subframe 5
                               held derotator output after a      replaces it before that pixel's
                               reset has cleared the valid bit    hand-over
                               of a subframe 5 in flight
``u_gate_loop`` enable at 1    the loop registers load in every   each pixel's first rotation
                               cycle                              reloads them from the refit, and
                                                                  outside the loop only edge 21
                                                                  reads them
============================== ================================== ==================================

The arrival decode is one expression for all eight subframes. The hand-over
of subframe 7 needs both of its terms, and the registers of subframes 0 to 5
need the compare. For subframe 6 the compare only keeps the register from
being clocked by all eight samples of a pixel, and for subframes 0 to 6 the
valid term only keeps the registers unclocked after a reset until the next
sample arrives. The loop gate likewise keeps the loop registers unclocked
between pixels.

The RTL assertions catch all three in the tile bench, and sign-off's fault
check plants them from ``tests/faults/``. The mutant check reads the RTL
without assertions, and its proof takes free inputs at the tile and does
not finish at the top, so a drawn one stays a survivor. In the release
run's sign-off (tile run t16, top run r35) the tile's draw holds one of
them, the compare for subframe 6, and catches 19 of 20 control mutants; the
top's draw holds none of them and catches 20 of 20 (19 by a failing run,
one by a run that hangs, and one more set aside by sign-off's proof and
replaced).

The project's own scripts cover the rest: the scan shift simulation through
every chain (which also checks that no SRAM enable rises in shift mode), a
four-state Icarus run in which no control output is unknown after reset,
flat timing across the hierarchy, insertion delay and skew, the fanout
script on the signed-off netlists, the latency, and ``scripts/check_floorplan``
for utilization, keep-outs, pin sides, macro orientation, chains and routing
layers.

RTL freeze
==========

The RTL was first frozen at commit d62ec72. It was opened again for these
changes, each with the reason that its commit gives:

========================= ==========================================================
Commits                   Change and reason
========================= ==========================================================
1296810, 27a5dce, ef4448e copies of the CORDIC's start flag (the tile's fanout
                          target, run t13), then of the sign of y and the rotating
                          flag, kept apart through synthesis (21 loads on the
                          final tile)
14999e4                   a register for each bank's BIST read data beside its
                          SRAMs (the read-back path, the top's worst setup path
                          from run r2 to r32)
cc0e4ab                   synchronous resets through two levels of registered
                          copies (the paths through clear pins, 4.4 ns late on
                          run r32; review S3)
aabc9bd, 1b460f3          assertions only, for the three mutants that open a
                          clock gate
bc93d6a                   a core register reads 0 while the core is in reset (a
                          failing run of the top bench's reset model)
e8c273c                   three reset copies of the BIST read-back register of its
                          own (the trial top's global-route overflow in the north
                          pin channel, run r33)
69636bf                   the SLVERR answers of release 1.1, until then an ECO
                          patch; a code pushed on the edge where a flush lands
                          kept as the only entry, and a ``bist_en`` seen during a
                          BIST exit starting the next entry (interface rules that
                          the top bench's new cases showed broken)
========================= ==========================================================

The RTL is frozen again at commit 69636bf, the last commit that changed
``rtl/``, and release 1.2 is built from it. Its benches pass at both
levels; the coverage of the release's sign-off is in the README. From
here on a change to ``rtl/`` needs a reason from a report, a review finding
or a failing test, and its commit message gives it.
