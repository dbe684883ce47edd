Groundsel interface
===================

This document gives what is seen at Groundsel's ports and registers. The formats, the descriptor layout,
the bank map and the arithmetic are in the specification (Groundsel projector slice).

It covers revisions 1 to 3 of the block. Revision 2 adds one STATUS bit, SATURATED, and reads a new ID
value. Its ports and everything else are those of revision 1, and the text marks what revision 2 adds.
Revision 3 has revision 2's function and its own ID value, and sets DROPPED only for a command whose
acknowledge has not yet reached the APB side (see STATUS).

Ports
-----

Every port but ``pclk``, ``presetn`` and the APB ports belongs to ``clk``. Every valid/ready port
transfers in a cycle in which both are high. A valid output stays high with its data unchanged until the
transfer. An input's data is read only in a transfer cycle.

========================= ===== ====== =================================================================
port                      dir   width  use
========================= ===== ====== =================================================================
``clk``                   in    1      core clock, 709 ps (1.41 GHz grade) or 666 ps (1.5 GHz)
``rst_n``                 in    1      core reset, active low, asynchronous assertion
``pclk``                  in    1      APB clock, 10 ns, asynchronous to clk
``presetn``               in    1      APB reset, active low, asynchronous assertion
``brick_in_valid``        in    1      fill beat valid
``brick_in_ready``        out   1      fill beat taken
``brick_in_data``         in    256    fill beat (one x, y column)
``brick_out_valid``       out   1      drain beat valid
``brick_out_ready``       in    1      drain beat taken
``brick_out_data``        out   256    drain beat
``desc_valid``            in    1      descriptor valid
``desc_ready``            out   1      descriptor taken
``desc_data``             in    128    descriptor
``proj_out_valid``        out   1      blurred projection sample valid (forward mode)
``proj_out_ready``        in    1      sample taken
``proj_out_data``         out   64     bits 31:0 sample, sign-extended from 24 bits; bit 32 last of view;
                                       other bits 0
``proj_in_valid``         in    1      correction sample valid (transpose mode)
``proj_in_ready``         out   1      correction taken
``proj_in_data``          in    64     bits 31:0 correction, signed; bit 32 last of view; others ignored
``apb_psel``              in    1      APB select
``apb_penable``           in    1      APB enable
``apb_pwrite``            in    1      APB write
``apb_paddr``             in    12     byte address; bits 1:0 are ignored
``apb_pwdata``            in    32     write data
``apb_prdata``            out   32     read data
``apb_pready``            out   1      low while the APB domain is in reset (see Responses), otherwise
                                       high, so an access takes two pclk cycles
``apb_pslverr``           out   1      error response (see Registers)
``scan_en``               in    1      scan shift enable; 0 in functional mode
``scan_in``               in    16     scan chain inputs (0 to 14 clk, 15 pclk)
``scan_out``              out   16     scan chain outputs; 0 until the chains are stitched in the layout
========================= ===== ====== =================================================================

Brick port
~~~~~~~~~~

A fill is exactly 1,024 beats, beat b being column ``x = b[4:0]``, ``y = b[9:5]``. The block counts the
beats, so the fill's first beat is the first beat after reset or after the previous fill's last.
``brick_in_ready`` is high when a fill is running, and otherwise when the descriptor queue is empty, no
step is in flight and no command is pending or running. A fill may pause between beats
(``brick_in_valid`` low) for any time; the fill is running until its last beat has been written.

A drain starts on the DRAIN command and sends exactly 1,024 beats in the same order, at up to four beats
in five cycles. It holds its data while ``brick_out_ready`` is low, for any time.

Descriptor port
~~~~~~~~~~~~~~~

``desc_ready`` is high when the queue (8 entries) has room, the core is out of reset, and the port is not
held for a command. A command (kernel writes included) holds the port from the cycle after the core takes
it if the latest accepted descriptor was marked ``last`` (or none has been accepted since reset), and
otherwise from the cycle after the transfer of the next descriptor marked ``last``. So a view that has
begun is always accepted in full, and a CLEAR, DRAIN or APPLY runs after it. A KERNEL is written within
a few cycles of its take, so a view whose kernel has not been fetched yet gets the new word. The hold ends in the second cycle after
the command has ended (the configuration applied, the kernel word written, or the clear or drain
finished), which after a drain is the fourth cycle after the cycle of its last beat.
Descriptors may arrive during a fill; they wait in the queue until the fill ends.

Projection port
~~~~~~~~~~~~~~~

In forward mode each view gives ``R * DET_COLS`` samples in raster order, R being the number of rows that
the view's channel values fill (a short last row is padded with zero channel values). ``proj_out_valid``
may stay low for long stretches, because each channel takes its steps first. ``proj_out_ready`` may be
low for any time, in mid-view and in the flush, with no loss. ``proj_in_ready`` is low in forward mode.
From release 1.4 a sample passes a two-entry output stage at the port, which holds up to two samples
while ``proj_out_ready`` is low. A sample is offered in the same cycle as in release 1.3. The rate of
samples and the order are unchanged.

In transpose mode the corrections of each view arrive on ``proj_in`` in raster order, and the last one
carries the last flag. A pair waits until the blurred corrections of its descriptors are ready, which takes the view's
corrections one detector row and one sample ahead of it. At most as many corrections of a view as the
blur's input FIFO holds (19 with 4 lanes, 21 with 8) are taken before the view's first descriptor
reaches the head of the descriptor queue, so descriptors must be
offered without waiting for corrections to be taken. Offered that way, in the same view order, the two
streams never deadlock. Commands never hold ``proj_in``. ``proj_out_valid`` stays
low in transpose mode. A correction is accepted when the blur's input FIFO has room.

Registers
---------

The registers sit on pclk. Offsets are byte addresses. Unmapped offsets read 0, ignore writes and give no
error.

====== =============== ====== ============= ==============================================================
offset name            access reset         fields
====== =============== ====== ============= ==============================================================
0x00   ID              RO     0x4753_000N   block identifier, N the revision: 0x4753_0001 in revision
                                            1, 0x4753_0002 in revision 2, 0x4753_0003 in revision 3
0x04   CTRL            RW     0             bit 0 MODE (0 forward, 1 transpose); bit 1 ZBASE (transpose
                                            zbase 0 or 8)
0x08   DET_COLS        RW     512           bits 9:0 detector window width; 0 and values over 512 act as
                                            512
0x0C   WEIGHT01        RW     0x0400_0400   bits 11:0 W0, bits 27:16 W1 (sub-ray weights)
0x10   WEIGHT23        RW     0x0400_0400   bits 11:0 W2, bits 27:16 W3
0x14   KADDR           RW     0             bits 7:0 kernel store address (view)
0x18   KDATA0          RW     0             kernel word bits 31:0
0x1C   KDATA1          RW     0             kernel word bits 63:32
0x20   KDATA2          RW     0             kernel word bits 95:64
0x24   KDATA3          RW     0             kernel word bits 127:96 (bits 107:96 are used)
0x28   CMD             WO     -             bits 2:0 command: 1 APPLY, 2 KERNEL, 3 CLEAR, 4 DRAIN; other
                                            codes do nothing; reads 0
0x2C   STATUS          RO/W1C -             bit 0 CORE_RESET, bit 1 BUSY, bit 2 DROPPED (write 1 to
                                            clear), bit 3 IDLE, bit 4 MODE (active), bit 5 OP; in
                                            revisions 2 and 3 also bit 6 SATURATED (write 1 to clear)
0x30   STEPS           RO     0             steps issued since the core's reset, modulo 2^32
0x34   CONFLICTS       RO     0             extra arbiter slots since the core's reset, modulo 2^32
====== =============== ====== ============= ==============================================================

Bits outside the listed fields read 0 and ignore writes. KDATA0 to KDATA3 keep all 32 bits.

The configuration registers (CTRL, DET_COLS, WEIGHT01, WEIGHT23) are held on the APB side. APPLY sends
all of them to the core, which uses them once the views before the command have finished (see Where
requests meet). KERNEL sends KDATA0 to
KDATA3 and KADDR to the kernel store. CLEAR and DRAIN start those operations.

STATUS bits:

============ ============================================================================================
bit          meaning
============ ============================================================================================
CORE_RESET   the core domain is in reset (seen through its synchronizer)
BUSY         a command is crossing to the core; it stays set until the crossing's handshake is idle
             again, a few pclk cycles after the core took the command
DROPPED      a command was dropped because the core was reset while it crossed (sticky); see below
IDLE         the core was idle at its latest status snapshot, and that snapshot reflects every command
             taken so far
MODE         the mode that the core is using
OP           a fill, drain or clear is running or a command is pending in the core
SATURATED    revisions 2 and 3, see Saturation flag
============ ============================================================================================

CORE_RESET is set as soon as ``rst_n`` is asserted, so an access whose setup phase starts while
``rst_n`` is low reads it as 1, even in the first pclk cycle of a reset of minimum length. It clears at
the second pclk edge after ``rst_n`` rises, or at the third if the synchronizer resolves late, so an
access that starts at the third edge or later reads 0. CMD, STEPS and CONFLICTS answer with ``pslverr``
in the same window.

DROPPED is set when the core reset meets a command between the CMD write and the second pclk edge after
the core takes the command, when the acknowledge has crossed back to the APB side. Up to that edge the
APB side cannot know whether the core took the command, so a command that the core took in the last two
pclk cycles before ``rst_n`` was asserted has taken effect although DROPPED is set. A core reset later in
the handshake leaves DROPPED clear. A KERNEL has then been written, and a CLEAR or DRAIN that has not
finished is dropped with the core traffic (a clear cut short leaves part of the brick zeroed).

IDLE, MODE, OP, STEPS and CONFLICTS come from the latest status snapshot, which trails the core by at
most 12 pclk cycles. So IDLE reflects a descriptor or fill beat only when it is read 12 pclk cycles or
more after that transfer; it reflects a command as soon as BUSY has fallen. Corrections accepted for a
view that has not started keep IDLE at 0 until that view runs, so a host must not wait for IDLE between
offering a view's corrections and its descriptors.

Saturation flag (revision 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reconstruction software needs to know when the blur clipped a value, so revision 2 keeps a sticky
flag in STATUS.
Revision 3 has the same flag, and what this document says of revision 2 here and in the table of where
requests meet holds for revision 3 as well.

=== =========== ====== ===== =====================================================================
bit name        access reset meaning
=== =========== ====== ===== =====================================================================
6   SATURATED   RO/W1C 0     the blur has saturated an output to 24 bits since the bit was last
                             cleared
=== =========== ====== ===== =====================================================================

Every blur output that the saturation clips sets the bit, at either end of the range: a blurred sample
in forward mode and a blurred correction in transpose mode. In transpose mode this includes the outputs
in the padding of a short last row, which the dispatcher drops, so a model of the bit blurs all
``R * DET_COLS`` positions of a view in both modes. A write with bit 6 set clears the bit, and a write
with bit 6 clear leaves it. Each write-1-to-clear bit clears on its own, so a write of 0x4 clears DROPPED
alone and a write of 0x44 clears both.

The event reaches pclk with the status snapshot. The core holds a saturation until the next load of the
status word, and the APB side takes the word three pclk edges after the load, once the request has
passed its two-flop synchronizer. While the crossing runs, the core loads a word every six pclk cycles
(three edges until the take and three until the acknowledge is seen falling, with a few clk cycles in
between that fit within one pclk cycle at either grade's period and 10 ns), so a saturation waits at most six pclk
cycles for a load and three more for the take. After a reset of either domain the first round trip can
start two pclk cycles late, because the APB end of the crossing leaves reset two pclk edges after the
core end, and a synchronizer that resolves late adds one more. That gives the worst case of 12 pclk
cycles.

Count pclk edges from the clk edge at which the blur writes the output into its output queue. In forward
mode that edge comes no later than the first edge at which the sample is offered on ``proj_out``, so a
testbench may count from there. Then:

- a STATUS read whose setup phase starts at the 12th pclk edge or later returns SATURATED = 1, unless
  the bit was cleared since;
- a read that starts earlier may return 0 or 1, and one that starts before the third edge returns the
  bit as it was before the output.

Blurred corrections are not seen at any port. SATURATED and IDLE come from one snapshot, and the blur
has no output in flight while the core is idle, so a read that returns IDLE = 1 after traffic also
shows every saturation of that traffic, provided that bit 6 was not written with 1 since the traffic
began. At the end of a case the flag can therefore be checked in both modes.

Each reset alone acts on the flag as follows.

- ``presetn`` alone clears the bit, and a read in the first pclk cycle after the reset returns 0. The core
  keeps running, and the core end of the crossing loads no word during the reset. A saturation that the
  core still holds when ``presetn`` asserts, or that comes while it is asserted, is therefore reported
  after the reset: a read whose setup phase starts at the sixth pclk edge after ``presetn`` rises, or
  later, returns 1, and one that starts before the fifth returns 0. A saturation whose word was already
  loaded when ``presetn`` asserted is cleared or dropped with the bit. Saturations in the 12 pclk cycles
  before ``presetn`` asserts may or may not be reported after the reset, earlier ones are cleared, and
  every later one is reported.
- ``rst_n`` alone, in mid-traffic or not, leaves the bit as it is, and the bit can be read and cleared
  while the core is in reset. The saturation held in the core and a word still crossing are dropped, so
  a saturation in the 12 pclk cycles before ``rst_n`` asserts may be lost, while an earlier one has set
  the bit. The blur gives no output during the reset, and outputs still inside it are dropped with the
  rest of the core traffic, uncounted. Every saturation from the end of the reset on is reported.
- Both resets together clear the bit, and every saturation before them is lost.

Responses
~~~~~~~~~

- A write to CMD while BUSY is set, or while CORE_RESET is set, ends with ``pslverr`` and is ignored.
- A CMD write that ``rst_n`` meets only in its access phase ends without error, and its command is
  dropped and sets DROPPED.
- A read of STEPS or CONFLICTS while CORE_RESET is set ends with ``pslverr`` and reads 0.
- ``apb_pready`` is low from the assertion of ``presetn`` until the APB domain leaves reset, at the second
  pclk edge after the release (the third if the synchronizer resolves late). An access whose access
  phase meets that reset waits and completes at the next pclk edge after it. A write then takes effect,
  and a read returns the register's value at the edge that ends the reset. The read data and ``pslverr``
  are decided at that edge, as they are at the end of the setup phase of an access that does not wait.
- Every other access ends without error. APB registers are accessible while the core is in reset, and the
  APB reset does not change the core.

Where requests meet
-------------------

==================================================== ============================================================
case                                                 outcome
==================================================== ============================================================
fill beat and descriptor in the same cycle, core     the fill starts; the descriptor is queued and runs after the
idle                                                 fill's last beat
fill requested while descriptors are queued or in    ``brick_in_ready`` stays low until they have finished,
flight                                               write-backs included
descriptors during a fill                            accepted while the queue has room, dispatched after the fill
CLEAR or DRAIN with descriptors queued               the descriptors finish first; ``brick_in_ready`` is low
                                                     from the cycle after the core takes the command,
                                                     ``desc_ready`` as given under Descriptor port
CLEAR, DRAIN or APPLY while a view is open (its      ``desc_ready`` is held only from the cycle after the view's
latest accepted descriptor not marked ``last``)      descriptor marked ``last`` is accepted; the command runs
                                                     after the view
CLEAR or DRAIN during a fill                         waits for the fill's last beat
APPLY (mode change) during traffic                   taken by the core, applied when the core is next idle
                                                     after the views that have begun, corrections of a later
                                                     view aside
APPLY with corrections of a later view accepted      the APPLY does not wait for them; they are blurred with
(transpose)                                          their view under the new configuration, which therefore
                                                     must not be forward mode
KERNEL while the blur fetches a kernel               the fetch goes first, the write in the next free cycle
KERNEL to a view whose kernel is in use              the copy in the blur is unchanged; later fetches see the write
CLEAR, DRAIN or APPLY written while another is       stays in the crossing with BUSY set until the first
pending or a clear or drain runs                     has been applied or has ended, then is taken
second command while the first is crossing           ``pslverr``, ignored (poll STATUS.BUSY)
APB access to a core register while the core is in   ``pslverr`` (CMD, STEPS, CONFLICTS); other registers as normal
reset
two entries of one step on one word                  one read; in transpose both groups' sums are added in one
                                                     write-back
two steps in a row on one word (transpose)           the second read takes the first's sum (forwarding)
``proj_out_ready`` low, any length, any point        no sample lost or repeated; the blur and then dispatch stop
``proj_in_valid`` low, any length (transpose)        pairs wait for their corrections
``brick_out_ready`` low, any length                  the drain pauses with no loss
rst_n during traffic                                 all core traffic is dropped; SRAM contents are kept; ports
                                                     are quiet until the reset ends; the first transfer may come
                                                     in the first cycle after it
presetn during traffic                               core traffic goes on; a command still crossing is dropped
write of 1 to SATURATED meeting a new saturation     revision 2: the snapshot that reports a saturation at the
                                                     edge ending the write's access phase wins, and SATURATED
                                                     stays 1
write of 1 to SATURATED, no new saturation           revision 2: SATURATED reads 0 from the next access; a
                                                     saturation that the core still holds or that is crossing
                                                     sets it again within the bound of Saturation flag
saturation in the first cycle after rst_n ends       revision 2: cannot occur, because the blur is empty after
                                                     the reset and an output takes at least six cycles from its
                                                     first step; every later saturation is reported
saturation while rst_n is asserted                   revision 2: cannot occur; outputs still inside the blur are
                                                     dropped with the core traffic, and SATURATED keeps its value
saturation while presetn is asserted                 revision 2: the core holds it; SATURATED reads 0 after the
                                                     reset and 1 from a read that starts at the sixth pclk edge
                                                     after ``presetn`` rises
==================================================== ============================================================
