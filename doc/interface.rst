===================================
lannion-ire interface specification
===================================

This is what you see at the ports and registers of ``ire_top`` and
``ire_tile``, written so that a testbench can check it. The structure behind
the ports is described in the lannion-ire specification.

Conventions
===========

A transfer on a valid/ready link takes place on a rising clock edge at which
valid and ready are both high. An "edge" is a rising edge of the port's
clock. Every output marked registered comes straight from a flop. A value
"before an edge" is the value a flop samples at that edge.

Each domain enters reset on the fifth edge of its clock after its reset pin
falls (the entry edge) and runs again from the fifth edge after the pin rises
(the first edge out of reset). Either can be one edge later, since the first
edge after a change of the pin may sample it too late. The first cycle after
a reset is the cycle that ends on the first edge out of reset.

Top ports
=========

West edge
---------

============== ===== ====== ========== =====================================================
Port           Dir   Width  Clock      Meaning
============== ===== ====== ========== =====================================================
dma_valid      in    1      clk_core   beat present
dma_ready      out   1      clk_core   registered, beat can be taken
dma_sof        in    1      clk_core   beat starts a frame (beat 0 of a frequency 0 pass)
dma_data       in    128    clk_core   lane *t* in bits 32\ *t* + 31 to 32\ *t*
code_valid     in    1      clk_core   one-cycle strobe, no ready
code_phase     in    64     clk_core   frame code, 4 bits a subframe
============== ===== ====== ========== =====================================================

In lane *t*, I is in bits 12:0 and Q in bits 25:13, both signed. Bits 31:26
are ignored. The code of frequency *f*, subframe *s* is in bits
32\ *f* + 4\ *s* + 3 to 32\ *f* + 4\ *s* of ``code_phase``.

East edge
---------

============== ===== ====== ========== =====================================================
Port           Dir   Width  Clock      Meaning
============== ===== ====== ========== =====================================================
res_valid      out   1      clk_core   registered, result present
res_ready      in    1      clk_core   result can be taken
res_data       out   64     clk_core   registered, result word
============== ===== ====== ========== =====================================================

North edge
----------

The BIST port is at the west end and the AXI4-Lite port at the east end.

============================ === ===== ======== =============================================
Port                         Dir Width Clock    Meaning
============================ === ===== ======== =============================================
bist_en                      in  1     clk_core level request for SRAM BIST
bist_ack                     out 1     clk_core registered, high while BIST owns the SRAMs
bist_sel                     in  3     clk_core SRAM 2\ *t* is tile *t*'s A, 2\ *t* + 1 its B
bist_men, bist_wen, bist_ren in  1     clk_core memory, write and read enables
bist_addr                    in  8     clk_core word address
bist_din                     in  32    clk_core write data
bist_bm                      in  32    clk_core bit write mask
bist_dout                    out 32    clk_core registered read data
axi_awvalid                  in  1     clk_ctrl write address valid
axi_awready                  out 1     clk_ctrl write address ready
axi_awaddr                   in  8     clk_ctrl byte address
axi_wvalid                   in  1     clk_ctrl write data valid
axi_wready                   out 1     clk_ctrl write data ready
axi_wdata                    in  32    clk_ctrl write data
axi_wstrb                    in  4     clk_ctrl byte strobes
axi_bvalid                   out 1     clk_ctrl write response valid
axi_bready                   in  1     clk_ctrl write response ready
axi_bresp                    out 2     clk_ctrl OKAY (00) or SLVERR (10)
axi_arvalid                  in  1     clk_ctrl read address valid
axi_arready                  out 1     clk_ctrl read address ready
axi_araddr                   in  8     clk_ctrl byte address
axi_rvalid                   out 1     clk_ctrl read data valid
axi_rready                   in  1     clk_ctrl read data ready
axi_rdata                    out 32    clk_ctrl read data
axi_rresp                    out 2     clk_ctrl OKAY (00) or SLVERR (10)
============================ === ===== ======== =============================================

There are no protection signals.

South edge
----------

============== ===== ====== =========================================================
Port           Dir   Width  Meaning
============== ===== ====== =========================================================
clk_core       in    1      core clock, 7.5 ns
clk_ctrl       in    1      control clock, 15 ns, rising with every other clk_core edge
rst_core_n     in    1      core reset, active low, asynchronous
rst_ctrl_n     in    1      control reset, active low, asynchronous
scan_en        in    1      scan shift enable, 0 in func
test_mode      in    1      test mode, 0 in func
scan_in        in    40     tile *t* chains in bits 8\ *t* + 7 to 8\ *t*, top chains in 39:32
scan_out       out   40     same split as ``scan_in``
============== ===== ====== =========================================================

Port timing
-----------

The external delays below are the specification's and hold in func mode.
You get the remainder of the period, less 0.25 ns of uncertainty, inside the
block.

=================== ============ =========== ==============
Ports               Input delay  Output      Internal budget
=================== ============ =========== ==============
``dma_*``           3.0 ns       2.7 ns      4.25 / 4.55 ns
``code_*``          4.1 ns                   3.15 ns
``res_*``           3.0 ns       2.7 ns      4.25 / 4.55 ns
``bist_*``          3.0 ns       2.7 ns      4.25 / 4.55 ns
``axi_*``           6.75 ns      6.75 ns     8.0 / 8.0 ns
=================== ============ =========== ==============

The internal budget is given as input / output. In shift mode every port has
10 ns each way in the 40 ns period.

DMA link
========

A beat is taken on an edge with ``dma_valid`` and ``dma_ready`` high.
``dma_valid`` may fall before its beat is taken. ``dma_ready`` is low

* during a core reset,
* from the cycle after ``bist_en`` is first seen high until BIST exit
  completes, and on through an entry that a ``bist_en`` seen during the exit
  starts,
* from the cycle after a beat is taken while the write bank is full and the
  read side has not finished its bank, until the banks swap.

Otherwise it is high. The beat taken while the write bank is full waits in
the write register and is written after the swap, with the attributes of the
edge that took it. A beat waiting there when BIST begins is discarded.

Each pass is 256 beats. Beat *b* carries subframe *b* div 32 of pixels
4 (*b* mod 32) to 4 (*b* mod 32) + 3, one pixel a lane. The write side counts
passes and alternates their frequency, starting at 0 with every ``dma_sof``.

================================================ ====================================================================
Beat taken                                       Outcome
================================================ ====================================================================
write side unsynchronized, ``dma_sof`` low       discarded, ``EVENTS.dropped`` set
write side unsynchronized, ``dma_sof`` high      synchronizes the write side, beat 0 of a frequency 0 pass
synchronized, beat 0 with ``dma_sof``            beat 0 of a frequency 0 pass, frame start
synchronized, beat 0 without ``dma_sof``         beat 0 of a pass of the other frequency, same frame code
synchronized, other beat with ``dma_sof``        partial pass abandoned, this beat is beat 0 of a frequency 0 pass
                                                 in the same bank, ``EVENTS.sof_restart`` set
================================================ ====================================================================

The write side is unsynchronized after a core reset and after BIST exit.
Every beat taken with ``dma_sof`` pops the frame code queue, including a
restart. A pass latches its code word, frequency, frame-start bit, stale bit
and both threshold multiples on the edge that takes its beat 0.

Result link
===========

A result is taken on an edge with ``res_valid`` and ``res_ready`` high.
``res_data`` holds while ``res_valid`` is high and ``res_ready`` low, and
holds the last result while ``res_valid`` is low (0 after a core reset).
Results leave in strip pixel order, 0 to 127, one pass after the other.
Under a sustained stream (``dma_valid`` and ``res_ready`` always high),
``dma_ready`` stays high after the first pass and results leave at exactly
four in every eight cycles.

Result word
-----------

========= ============ ==============================================================
Bits      Field        Meaning
========= ============ ==============================================================
15:0      phase        unsigned, a full turn is 65,536
29:16     amplitude    unsigned
37:30     mask         bit *k* set when subframe *k* has weight 1 or 2
38        partial      some subframe has weight 1
39        rejected     some subframe has weight 0
46:40     pixel        index in the strip, 0 to 127
47        frequency    frequency of the pass
48        frame start  1 for pixel 0 of a pass begun by ``dma_sof``
49        stale        the frame's code was missing at its ``dma_sof`` (every pixel
                       of both passes of that frame)
63:50     zero
========= ============ ==============================================================

Phase, amplitude, mask and flags are bit-exact as defined in the lannion-ire
specification, section "Arithmetic".

Frame code queue
================

The queue holds up to two codes. In each ``clk_core`` cycle, a push is a
``code_valid``, a pop is a beat taken with ``dma_sof``, and a flush is the
core-side pulse of a ``CONTROL`` write with bit 1 set.

=========== ============ ======== ================================ ============= ===================== ======================
Queue       code_valid   Pop      Frame code                       Stale bit     Queue after           Event
=========== ============ ======== ================================ ============= ===================== ======================
empty       0            yes      unchanged                        1             empty                 ``code_missing``
empty       1            yes      ``code_phase`` (bypass)          0             empty
one (A)     0            yes      A                                0             empty
one (A)     1            yes      A                                0             new code
two (A, B)  0            yes      A                                0             B
two (A, B)  1            yes      A                                0             B, new code
empty       1            no       unchanged                        unchanged     new code
one (A)     1            no       unchanged                        unchanged     A, new code
two (A, B)  1            no       unchanged                        unchanged     A, B (new code lost)  ``code_overflow``
=========== ============ ======== ================================ ============= ===================== ======================

A flush in a cycle acts after that cycle's pop. The pop is served as in the
table, the entries left from before the cycle are discarded, and a code pushed
in the same cycle is kept as the only entry, unless the pop took it directly
(bypass). A push that a flush keeps raises no ``code_overflow``.

``code_valid`` during a core reset is ignored. A core reset empties the queue,
sets the frame code to 0 and the stale bit to 0. BIST entry and exit leave the
queue as it is, and ``code_valid`` is still taken during BIST.
``STATUS[3:2]`` shows the number of entries.

Registers
=========

The registers are 32 bits wide at byte addresses. Address bits 1:0 are
ignored, and bits 7:2 are decoded in full, so every address from 0x24 to 0xFF
is unmapped.

======= =================== ======== ======= ============= ==========================================
Address Name                Access   Domain  Reset         Fields
======= =================== ======== ======= ============= ==========================================
0x00    ID                  RO       ctrl    0x4952_4501   identification
0x04    THRESH              RW       ctrl    0x0000_6030   7:0 full multiple, 15:8 partial multiple
0x08    CONTROL             WO       core    0             0 clear counters, 1 flush code queue
0x0C    STATUS              RO       core    0             see below
0x10    EVENTS              RW1C     core    0             see below
0x14    RESULTS             RO       core    0             results delivered
0x18    REJECTED_SUBFRAMES  RO       core    0             subframes with weight 0
0x1C    REJECT_PIXELS       RO       core    0             results with the rejected flag
0x20    PARTIAL_PIXELS      RO       core    0             results with the partial flag
0x24+   (unmapped)          none                           reads 0, writes ignored, SLVERR
======= =================== ======== ======= ============= ==========================================

THRESH
------

The multiples are unsigned 4.4 numbers (0x10 is 1.0). The reset values are
3.0 for the full multiple and 6.0 for the partial multiple. A byte written
below 0x10 is stored as 0x10 and reads back as 0x10, so the datapath never
sees a multiple below 1.0. The two multiples are not checked against each
other. With the partial multiple below the full one, no subframe gets
weight 1. Bits 31:16 read 0.

CONTROL
-------

Writing 1 to bit 0 clears the four counters, and writing 1 to bit 1 flushes
the frame code queue. Both can be written at once. Writing 0 does nothing.
CONTROL reads 0.

STATUS
------

====== ==========================================================================
Bits   Field
====== ==========================================================================
0      ``bist_ack``
1      write side synchronized, kept during BIST, cleared when ``bist_ack`` falls
3:2    pending frame codes, 0 to 2
12:8   results held, including the one on ``res_data``
====== ==========================================================================

Other bits read 0.

EVENTS
------

Each bit is set by its event and cleared by writing 1 to it. A bit is set one
``clk_core`` cycle after the beat or ``code_valid`` that raised it.

====== ================= ===================================================
Bit    Name              Set when
====== ================= ===================================================
0      code_missing      a ``dma_sof`` beat found the queue empty
1      code_overflow     a code was pushed into a full queue
2      sof_restart       ``dma_sof`` came on a beat other than beat 0
3      dropped           a beat was discarded while unsynchronized
====== ================= ===================================================

Counters
--------

The four counters are 32 bits and wrap around. They count on each result
transfer (``res_valid`` and ``res_ready``): RESULTS by 1,
REJECTED_SUBFRAMES by the number of zero bits in the mask, REJECT_PIXELS by 1
for a rejected result and PARTIAL_PIXELS by 1 for a partial one. A counter
changes on the edge of the transfer.

AXI4-Lite rules
---------------

* A write completes on the edge at which ``axi_awvalid``, ``axi_wvalid``,
  ``axi_awready`` and ``axi_wready`` are all high. The slave waits for both
  valids, whichever comes first, and then raises both readies together for
  one cycle. ``axi_bvalid`` rises in the cycle after the write completes and
  holds, with ``axi_bresp``, until ``axi_bready``. The slave takes no new
  write while ``axi_bvalid`` is high.
* A read completes on the edge at which ``axi_arvalid`` and ``axi_arready``
  are high. ``axi_arready`` is high for one cycle when ``axi_arvalid`` is
  high and no read response is pending. ``axi_rvalid`` rises in the next
  cycle and holds, with ``axi_rdata`` and ``axi_rresp``, until ``axi_rready``.
* A read returns the register's value before the edge on which it completes.
* ``axi_wstrb`` gates each byte of THRESH, CONTROL and EVENTS.
* A write to a read-only register or an unmapped address is ignored and
  answered SLVERR. Release 1.0 answered it OKAY, except for a core register
  written while the core was in reset.
* The readies are registered. With the valids high before edge *n* and no
  response pending, the readies are high after edge *n*, and the transfer
  completes on edge *n* + 1. After a response transfers on edge *m*, the next
  transfer of that direction completes on edge *m* + 2 at the earliest.
* A read and a write that complete on the same edge are independent, and each
  is answered from its own address as the table below gives.
* A write's effect in the core domain lands on the ``clk_core`` edge that
  follows the ``clk_ctrl`` edge on which it completed. CONTROL is carried as a
  one-cycle ``clk_ctrl`` pulse and acts in exactly one ``clk_core`` cycle.
* ID and THRESH answer OKAY to a read in every case. The core registers
  (0x08 to 0x20) answer SLVERR while the control domain sees the core in
  reset. A read then returns 0, and a write is ignored.
* The response depends on the address and the core reset state alone, never
  on ``axi_wstrb`` or the data. A write with ``axi_wstrb`` of 0 gets the same
  response as any other write to its address and changes nothing.

The table gives the answer to each access. "Running" and "in reset" are the
core reset state that the control domain sees on the completing edge, as
defined below. Entries marked 1.1 changed in release 1.1 and answered OKAY
before. Addresses are word addresses (bits 7:2).

============ ================== ================= ================= ====================== ======================
Address      Register           Read, running     Read, in reset    Write, running         Write, in reset
============ ================== ================= ================= ====================== ======================
0x00         ID                 ID, OKAY          ID, OKAY          ignored, SLVERR (1.1)  ignored, SLVERR (1.1)
0x04         THRESH             value, OKAY       value, OKAY       written, OKAY          written, OKAY
0x08         CONTROL            0, OKAY           0, SLVERR         acts, OKAY             ignored, SLVERR
0x0C         STATUS             value, OKAY       0, SLVERR         ignored, SLVERR (1.1)  ignored, SLVERR
0x10         EVENTS             value, OKAY       0, SLVERR         bits cleared, OKAY     ignored, SLVERR
0x14 to 0x20 counters           value, OKAY       0, SLVERR         ignored, SLVERR (1.1)  ignored, SLVERR
0x24 to 0xFF unmapped           0, SLVERR (1.1)   0, SLVERR (1.1)   ignored, SLVERR (1.1)  ignored, SLVERR (1.1)
============ ================== ================= ================= ====================== ======================

Handshakes, their timing and the read data of every address are the same in
both releases, and so is every register's content after any access. ID is
the same too, so you tell the releases apart by a write to an unmapped
address (0xFC, say), which is ignored in both and answered SLVERR from
release 1.1 on.

The control domain sees the core's reset through a ``clk_core`` register,
``core_in_reset``. It is set on the ``clk_core`` edge two before the core's
entry edge and cleared on the core's first edge out of reset. Every
``clk_ctrl`` edge falls on a ``clk_core`` edge, so the core registers answer
SLVERR to an access that completes on a ``clk_ctrl`` edge from one
``clk_core`` edge before the entry edge through the first edge out of reset,
and OKAY on every other edge. A write that is answered OKAY acts while the
core runs.

A control reset ends any access in flight. A read or a write that completes
on the control domain's entry edge gets no response, and ``axi_bresp``,
``axi_rresp`` and ``axi_rdata`` are 0 from that edge. Reset the AXI master
with ``rst_ctrl_n``, so that it does not wait for such a response.

BIST port
=========

======================================== ====================================================================
Step                                     Behaviour
======================================== ====================================================================
``bist_en`` seen high                    ``dma_ready`` low from the next cycle, no new pixel read, the
                                         write path drains
no SRAM read or write left               one cycle with every SRAM enable low, ``A_BIST_EN`` rises on all
                                         eight SRAMs, one more cycle with every enable low, ``bist_ack``
                                         rises
``bist_ack`` high, ``bist_en`` seen high a command is taken on each such edge (below)
``bist_en`` seen low                     no command taken, one cycle with every enable low, ``A_BIST_EN``
                                         falls, one more cycle low, ``bist_ack`` falls
after ``bist_ack`` falls                 both banks empty, write side unsynchronized, ``dma_ready`` high,
                                         unless ``bist_en`` was seen high during the exit (below)
======================================== ====================================================================

``bist_ack`` rises 3 to 10 edges after the edge that first sees ``bist_en``
high and falls on the second edge after the one that sees it low.

A command is taken on each edge that sees ``bist_en`` high, from the edge
after ``bist_ack`` rises. The edge that sees it low and the edges of the exit
take none. A command is ``bist_sel``, ``bist_men``, ``bist_wen``,
``bist_ren``, ``bist_addr``, ``bist_din`` and ``bist_bm``, registered once to
drive the BIST pins of the selected SRAM. The other SRAMs get ``A_BIST_MEN``
low. The macro operation follows the enables (read, write, or write-through
with both). A read presented before edge *n* is on ``bist_dout`` after edge
*n* + 3. ``bist_dout`` is free on every other edge.

An entry that has begun completes, and ``bist_ack`` is then high for at least
one cycle, even if ``bist_en`` fell meanwhile. From the edge after
``bist_ack`` rises, BIST stays active while ``bist_en`` is seen high. A fall
during the entry alone does not end it. An exit that has begun also
completes. A ``bist_en`` seen high during an exit starts a new entry as
``bist_ack`` falls, and ``dma_ready`` stays low from the exit into that entry.

Results of pixels read before ``bist_en`` was seen keep flowing through the
tiles and out of the FIFO during BIST. Data written to the banks but not yet
read is lost.

Resets at the ports
===================

No port takes a transfer while the logic behind it is in reset. The minimum
low time of each reset pin is 4 cycles of its own clock (``rst_core_n``
30 ns, ``rst_ctrl_n`` 60 ns). A domain enters reset on the fifth rising edge
of its clock after its pin falls and leaves it on the fifth after the pin
rises, the first edge at which it runs again. Each of these edges can be
one later, since the first edge after a change of the pin may sample it too
late. The reasons are given in the lannion-ire specification, section
"Resets".

Core reset
----------

On the edge at which the core enters reset, ``dma_ready``, ``res_valid`` and
``bist_ack`` fall, and all core state is cleared. ``res_data`` goes to 0.

* A beat taken on the edge at which the core enters reset is lost, as is
  every beat of an unfinished pass.
* A result taken on that edge counts as delivered downstream. Every other
  result in the FIFO or the tiles is lost, and ``res_valid`` falls without a
  transfer.
* During BIST, a command presented in the last cycle before reset may still
  reach the macro in the cycle before ``A_BIST_EN`` falls, so the SRAM
  contents are not kept. Restart BIST after a core reset.
* ``THRESH`` keeps its value, and the AXI port stays up with the core
  registers answering as given in "AXI4-Lite rules".

In the first cycle after a core reset, ``dma_ready``, ``res_valid`` and
``bist_ack`` are still low. ``dma_ready`` rises on the first edge out of
reset, unless ``bist_en`` is seen on that edge, and the first beat that
carries ``dma_sof`` synchronizes the write side. ``code_valid`` and ``bist_en`` in that first cycle are taken on the
next edge.

Control reset
-------------

On the edge at which the control domain enters reset, every AXI ready and
valid output falls, ``THRESH`` returns to 0x0000_6030 and any response in
progress is lost. A write that completes on that edge has no effect. The core
keeps running. A pass whose beat 0 is taken on that edge uses the old
thresholds, and every later pass takes the reset values.

In the first cycle after a control reset the AXI ready outputs are still low.
An access presented then is taken on a later edge and completes normally.

Both resets
-----------

When both resets are asserted, each domain follows its own rules above, and
the two can be released in either order.

Requests that meet
==================

============================================================ ===================================================================
Requests in one cycle                                        Outcome
============================================================ ===================================================================
AXI read and write of one register on one ``clk_ctrl`` edge  the read returns the value before the write
AXI reads and writes of different registers                  independent, order free
counter increment and CONTROL clear on one ``clk_core`` edge the counter takes that edge's increment (the clear acts on the
                                                             old value)
EVENTS bit set by its event and cleared by a write           the bit stays set
THRESH write and the beat 0 of a pass                        a write that completes on the ``clk_ctrl`` edge coinciding with
                                                             the edge that takes beat 0 goes to the next pass, and one that
                                                             completes earlier goes to this pass
write of a multiple below 1.0                                stored as 0x10, each byte by its own strobe
``code_valid`` and ``dma_sof`` beat                          see "Frame code queue"
flush, ``code_valid`` and ``dma_sof`` beat                   pop first, then flush the old entries, the pushed code stays
``bist_en`` and DMA beat                                     the beat taken on the edge that sees ``bist_en`` is written,
                                                             ``dma_ready`` is low from the next cycle
``bist_en`` and pixel reads                                  a pixel group whose first read starts on or before the edge that
                                                             sees ``bist_en`` is read to the end, and no later one starts
``bist_en`` and results                                      results keep flowing, ``res_ready`` applies as usual
reset and a transfer in progress                             see "Resets at the ports"
============================================================ ===================================================================

Scan test
=========

A scan load is a run of shift cycles with ``scan_en`` high, and a capture is
one clock pulse with ``scan_en`` low. ``test_mode`` stays high throughout, so
every SRAM enable is held low during the capture as well.

The tester must change ``scan_en`` only while both clocks are quiet, at least
five core periods (37.5 ns) before the next rising clock edge and at least one
core period (7.5 ns) after the previous one. The rising edges on either side
of a change are therefore at least 45 ns apart, and the shift clock must
pause around each capture. The func-mode constraints time the paths from
``scan_en`` as multicycle paths on this rule.

Tile ports
==========

All tile ports lie on the south edge of ``ire_tile`` in R0. All inputs
except ``smp_a`` and ``smp_b`` come from registers in the top, and all
outputs are registered.

============ ===== ====== ============================================================
Port         Dir   Width  Meaning
============ ===== ====== ============================================================
clk_core     in    1      core clock
rst_core_n   in    1      the top's copy of its synchronized core reset, a timed input
scan_en      in    1      scan shift enable, opens the clock gates
scan_in      in    8      scan chains
scan_out     out   8      scan chains
smp_a        in    26     ``A_DOUT[25:0]`` of SRAM A, straight from the macro ({Q, I})
smp_b        in    26     ``A_DOUT[25:0]`` of SRAM B
smp_valid    in    1      a sample is present
smp_sel      in    1      0 takes ``smp_a``, 1 takes ``smp_b``
smp_sub      in    3      subframe, 0 to 7
smp_tag      in    10     {stale, sof, freq, pixel[6:0]}, taken with subframe 0
coef_cos     in    12     signed cosine coefficient of this sample
coef_sin     in    12     signed sine coefficient of this sample
thr_full     in    8      full multiple (u4.4, at least 0x10), taken with subframe 0
thr_part     in    8      partial multiple (u4.4, at least 0x10), taken with subframe 0
res_valid    out   1      high for one cycle a pixel
res_phase    out   16     result word bits 15:0
res_amp      out   14     result word bits 29:16
res_mask     out   8      result word bits 37:30
res_flags    out   2      [0] partial, [1] rejected
res_tag      out   10     ``smp_tag`` of the pixel, unchanged
============ ===== ====== ============================================================

The tile has no ``test_mode`` port, because it holds no SRAM and no
synchronizer.

The tile registers ``rst_core_n`` once more before its logic uses it. When
``rst_core_n`` is low before edge *k*, the tile's registers take their reset
values on edge *k* + 1: ``res_valid`` is low and every other output is 0
after it, and a pixel in flight is lost. When ``rst_core_n`` is high before
edge *k*, edge *k* + 1 is the first at which the tile takes its inputs, and
a sample presented for edge *k* is ignored.

The top reads the SRAM on edge *k*. In the cycle after edge *k*, ``A_DOUT`` is
on ``smp_a`` and ``smp_b``, and ``smp_valid``, ``smp_sel``, ``smp_sub``,
``smp_tag``, ``coef_*`` and ``thr_*`` are aligned with it. The tile captures
them on edge *k* + 1. A pixel's eight subframes arrive in eight consecutive
valid cycles, subframes 0 to 7 in order. Pixels follow back to back or with
any gap, and ``smp_valid`` is low between them.

Edge 0 is the read of a pixel's subframe 7. Its ``res_valid`` comes from a
register clocked by edge *L*, where *L* is fixed, the same for every pixel
and at most 31. ``res_phase``, ``res_amp``, ``res_mask``, ``res_flags`` and
``res_tag`` change only in a cycle in which ``res_valid`` is high, hold
between results and are 0 after reset. A core reset drops every pixel in
flight, with no ``res_valid`` for it.
