Groundsel projector slice
=========================

Groundsel is one slice of a CT reconstruction accelerator. It holds one brick of the volume in sixteen
single-port SRAM banks and traces detector rays through it. In forward mode each detector channel is the
weighted sum of four focal-spot sub-rays, each sub-ray's line integral is built from bilinearly
interpolated voxels, and the detector image is blurred by the view's 3x3 crosstalk kernel before it leaves
on the projection port. Transpose mode is the exact adjoint: correction samples come in on the same port,
are blurred with the flipped kernel, and are scatter-added along the same sub-rays into 32-bit voxel
accumulators.

The block is hardened flat in ASAP7 at 709 ps (1.41 GHz) at the slow corner, with about 85,000 placed
cells and 19 SRAM macros. This document is the specification: formats, the descriptor, the bank map, both
pipelines cycle by cycle, the blur, ordering, clocks and resets, and the floorplan. The ports and registers
are in the interface document (Groundsel interface).

Size
----

``LANES`` is the number of sub-ray lanes, in groups of four. We build 8 lanes, that is two channel groups
and two detector channels per step. The RTL also accepts 4 (one group, every descriptor then goes alone).
Peak forward throughput is LANES/4 channel-steps per cycle, and peak transpose throughput is half that,
because each bank alternates read and write cycles.

Number formats
--------------

============================== ================================================================
quantity                       format
============================== ================================================================
voxel                          16-bit unsigned
sub-ray position               24-bit two's complement, 8 integer and 16 fraction bits
slope (position change a step) 18-bit two's complement, 2 integer and 16 fraction bits
interpolation fraction         8 bits (bits 15:8 of the position)
bilinear corner weight         17 bits, product of two 9-bit factors
sub-ray weight                 12-bit unsigned, from the weight registers
kernel coefficient             12-bit signed
line integral, channel value   32 bits, modulo 2^32
voxel accumulator              32 bits, modulo 2^32, never saturated
blurred sample                 24-bit signed, rounded half up and saturated
============================== ================================================================

Descriptor
----------

A descriptor describes one detector channel crossing the resident brick: the four sub-rays of its channel
group. All four have the same slopes. Sub-rays 1 and 3 are offset by ``spread_u`` in u, sub-rays 2 and 3
by ``spread_v`` in v. A spread is below one voxel, so the four footprints always lie in one 3x3 window.

======== ============ ============================================================================
bits     field        meaning
======== ============ ============================================================================
23:0     ``u0``       u of sub-ray 0 at the first slice, 8.16 signed
47:24    ``v0``       v of sub-ray 0 at the first slice, 8.16 signed
65:48    ``du``       change of u per slice, 2.16 signed
83:66    ``dv``       change of v per slice, 2.16 signed
91:84    ``spread_u`` u offset of sub-rays 1 and 3, 0.8 unsigned
99:92    ``spread_v`` v offset of sub-rays 2 and 3, 0.8 unsigned
104:100  ``s0``       first slice along the dominant axis, 0 to 31
110:105  ``n``        step count, 0 to 63
112:111  ``axis``     dominant axis: 0 x, 1 y, 2 z; 3 acts as 2
120:113  ``view``     view number, which is also the kernel store address
121      ``last``     last descriptor of its view
127:122  reserved     ignored
======== ============ ============================================================================

The secondary axes (u, v) are (y, z) for an x-dominant view, (x, z) for y and (x, y) for z. At step i
(0 to n-1) the slice is ``d = s0 + i`` and sub-ray k (0 to 3) is at::

    U_k = u0 + i*du + (k & 1 ? spread_u << 8 : 0)
    V_k = v0 + i*dv + (k & 2 ? spread_v << 8 : 0)

in 24-bit arithmetic that wraps. The stepper forms ``u0 + i*du`` by adding ``du`` once a step. The
footprint corner of sub-ray k is ``(U_k >>> 16, V_k >>> 16)`` (8-bit signed, rounded down) and its
fractions are ``fu_k = U_k[15:8]`` and ``fv_k = V_k[15:8]``.

Brick buffer and bank map
-------------------------

A forward brick is 32 x 32 x 16 voxels (x, y, z). A word is 64 bits and holds four voxels along z, so
``w = z >> 2`` and voxel ``z & 3`` sits at bits ``16*(z&3) +: 16``. Bank and address are::

    bank    = { x[2] ^ y[0] ^ y[1], x[0] ^ x[2] ^ y[0], y[1] ^ w[0], x[1] ^ y[2] ^ w[1] }
    address = { x[4:1], y[4:1] }

with bank bit 3 first. The map is one-to-one. Any 2x2 footprint in any plane lands in distinct banks,
every fill beat (four words of one column) touches four distinct banks, and every slice reaches all
sixteen banks. In an x or y slice any window of 8 rows by 2 words is free of conflicts, and in a z slice
any window of 3 x 3 or 4 x 2 words. The model repeats this check exhaustively (``make model-check``).

A transpose brick is 32 x 32 x 8 accumulators of 32 bits, two per word: ``w = z' >> 1`` and accumulator
``z' & 1`` at bits ``32*(z'&1) +: 32``, with the same bank and address. It covers ``z = zbase + z'`` with
``zbase`` 0 or 8 (register bit ``CTRL.ZBASE``), so two transpose passes cover a forward brick.

A voxel or accumulator outside the resident brick is invalid: x or y outside 0 to 31, z outside 0 to 15
in forward mode, or z outside zbase to zbase+7 in transpose mode. An invalid slot reads as zero in
forward mode and is dropped in transpose mode. The neighbouring brick supplies the rest of such a
footprint, so the sum over bricks is the whole interpolation in both modes.

Channel groups and windows
--------------------------

Sub-ray k of group g runs in lane ``4*g + k``. At each step the group's window is the 3x3 set of voxels
``(pa + a, qa + b)``, a and b from 0 to 2, in slice d, anchored at sub-ray 0's corner
``(pa, qa) = (U_0 >>> 16, V_0 >>> 16)``. Lane k's offset in the window is
``(ou_k, ov_k) = ((U_k >>> 16) - pa, (V_k >>> 16) - qa)`` taken modulo 2, which is 0 or 1. The window
coordinates are plain integers (pa + 2 may be 128), and they map to (x, y, z) as follows.

====== ========== ========== ==========
axis   x          y          z
====== ========== ========== ==========
x      d          pa + a     qa + b
y      pa + a     d          qa + b
z      pa + a     qa + b     d
====== ========== ========== ==========

Entry ``e = 3*a + b`` of group g is *needed* when the group is active at this step and some lane k has
``ou_k <= a <= ou_k + 1`` and ``ov_k <= b <= ov_k + 1``. A needed entry whose voxel is valid is
*requested*: it asks for its word (bank, address). In an x or y view a group's nine entries fall in at
most six words, and in a z view in nine. Entries of both groups form a list of 18, group 0 first.

Arbitration
-----------

A conflict is two different addresses asked of one bank at one step. The arbiter serves a step in one or
more slots, and a slot reads at most one address in each bank.

- The *leader* of a requested entry is the first requested entry in the list with the same bank and
  address. Entries with one leader share one read.
- The *rank* of a leader is the number of leaders before it in the list with the same bank.
- Slot s serves every requested entry whose leader has rank s. A step takes ``k = 1 + max(rank)`` slots,
  and at least one slot when nothing is requested.

A forward slot takes one cycle and a transpose slot two. Slots, ranks and the slot count are computed
before the step reaches the arbiter's grant register, so the stall to the front of the pipeline is a
registered signal that is known when the step arrives (see Forward pipeline).

Lane arithmetic, forward
------------------------

For active lane k of group g at one step, with ``A = 256 - fu``, ``B = fu``, ``C = 256 - fv``,
``D = fv`` and the window voxels ``v_ab`` at ``(ou_k + a, ov_k + b)`` (zero when not requested)::

    w00 = A*C, w10 = B*C, w01 = A*D, w11 = B*D
    s      = v00*w00 + v10*w10 + v01*w01 + v11*w11        (exact, below 2^32)
    sample = s >> 8                                       (24 bits)
    part   = (sample * W_k) >> 12                         (W_k from SUBRAY_WEIGHT, below 2^24)
    LI_k   = LI_k + part   modulo 2^32                    (cleared at the pair's first step)

At the pair's end, the channel value of group g is ``LI_0 + LI_1 + LI_2 + LI_3`` of its lanes, modulo
2^32. A group that is masked for all steps (zero steps) gives a channel value of 0.

Lane arithmetic, transpose
--------------------------

Group g's channel value ``t_g`` is a blurred correction (24-bit signed, see Detector blur). For active
lane k at one step::

    g_k  = (t_g * W_k) >>> 12                              (24-bit signed, formed once a pair)
    c_ab = ((g_k * w_ab) >>> 8)   modulo 2^32              (w_ab as above)
    X_g(a, b) = sum of c over the lanes of group g whose footprint covers window entry (a, b),
                taking lane k's corner (a - ou_k, b - ov_k), modulo 2^32

Each requested entry then adds ``X_g(a, b)`` into its accumulator, modulo 2^32. Entries that are not
requested are dropped. When entries of both groups hit one accumulator, both sums are added; because
accumulators wrap, the order of merges is free and the result is exact.

Pair dispatch
-------------

The descriptor queue holds 8 descriptors. The head goes alone when it is marked ``last`` (group 1 is
then masked for the whole pair); otherwise it goes with the next descriptor as a pair, so a pair never
spans two views. Both groups start together and run for ``L = max(n0, n1, 1)`` steps, and a group is
masked from its own step count on. So a pair of rays that miss the brick still takes one slot and
delivers two zero channel values. Pairs follow back to back with no bubble, and results leave in
descriptor order, which is the detector raster that the blur expects.

A pair is dispatched when all of these hold:

- in forward mode, the blur's input FIFO has room for the pair's one or two results (credits; nothing
  between the stepper and the blur ever waits for ``proj_out_ready``);
- in transpose mode, the blurred channel values for its one or two descriptors are available;
- when the head is the first descriptor of a view, that view's kernel has been fetched into the blur's
  next-kernel register (see Kernel handling);
- no fill, drain or clear is running (see Ordering).

A credit is taken at dispatch and returned when the blur takes the result from its input FIFO. With no
stall, a pair dispatched in cycle 0 passes the 17 stages from S0 to B1 in cycles 1 to 17, its result is
written into the FIFO at the end of cycle 17, and the blur takes it in cycle 18 at the earliest. The take
returns the credit unregistered to the counter at the end of that cycle, so the credit can serve another
dispatch in cycle 19. The loop is therefore 19 cycles, and one result a cycle needs 19 credits, which is
the count with 4 lanes. With 8 lanes a pair needs both of its credits at hand, its two results arrive
together and leave one a cycle, and a pair held back by an extra arbiter slot must still find results
queued for the blur. So the count is one pair above the loop (21). With 20, 300 one-step descriptors
took 307 to 310 cycles instead of 300. Each credit is an entry of the blur's input FIFO.

Forward pipeline
----------------

============ ================================================================================
stage        work
============ ================================================================================
S0           stepper registers: pair state and sub-ray 0's position at step i
S1           sub-ray positions, footprint corners, fractions, anchors and lane offsets
W1           window entries: coordinates, validity, need, bank and address
W2           leaders, ranks and slot count
H            the held step, whose slots are issued one a cycle
A            grant register at the arbiter: per bank address and enable, per entry load control
G0           bank address register in the bank channel, after up to 150 um of wire
G1           SRAM read (218 ps clock to output, 240 ps with the 10% typical-view derate)
G2           bank read register at the channel mouth, loaded on the edge after each read
G3           window register: each group's nine voxels, each loaded in its slot from its bank's word
G4           lane operand register: each lane's four voxels from its group's window
L1 to L5     corner weights, products, sample, sub-ray weight, line-integral accumulation
B1           bundle sum of each group, pushed from its register into the blur's input FIFO
Q            head of the blur's output queue, after the blur's own stages (Detector blur)
P            projection output stage: entry 0 is the port register, entry 1 takes a sample that
             comes while entry 0 is stalled (1.5 GHz speed grade)
============ ================================================================================

The gather, from the bank address register (G0) to the lane operand register (G4), takes four cycles.

A step of k slots holds H for k cycles. The slot count is known in W2, so the arbiter loads a counter
when the step enters H and raises a registered, replicated ``stall`` for the k - 1 cycles in which H
must not take a new step. The stall stops S0, S1, W1, W2 and H through their clock-gate enables. Every
stage after H runs every cycle and carries a valid bit, so each slot travels with its controls: the G3
entries that it serves load in its cycle, entries that are not requested load zero in the step's first
slot, and the step's last slot carries the lane information (fractions, active lanes, pair flags) to G4.
A fakeram read is valid for one cycle only (its output is unknown after a cycle with ``ce`` low), so a
stage stalls only before it issues a read, and G2 follows the reads rather than any stall. Each bank
has one flop that is set after an edge at which its SRAM read (``ce`` high, ``we`` low), and that flop
opens the G2 clock gate for the next edge. Between reads G2 keeps the last word read. No reader sees
it, because G3, the sum register S and the drain buffer load from G2 only in the cycle after it captured
their own read. In the workload activity of run r1 (release 1.0, commit 30b165c) a bank reads on about
8% of edges, so G2 is now clocked on about 8% of edges instead of all of them.

Transpose pipeline
------------------

============ ================================================================================
stage        work
============ ================================================================================
S0, S1       as in forward mode; ``g_k`` is formed from ``t_g`` at the pair's first step
W1           window entries as in forward mode; corner weights ``w_ab`` of each lane
W2           leaders, ranks, slot count; contributions ``c_ab`` of each lane
H            the held step with its window sums ``X_g``; one slot every two cycles
A            grant register: per bank address, enable and 64-bit delta (both halves, both groups)
G0           bank address and delta register in the channel
G1           SRAM read; the delta moves to a second register
G2           bank read register
S            sum register: read word (or the forwarded sum) plus delta
(write)      the SRAM writes the sum at the next edge
============ ================================================================================

The read-modify-write of one bank runs as follows, counting clock edges from the edge that loads G0.
Slots issue on every second edge, so a bank reads only on odd edges and writes only on even ones.

====== ===========================================================================
edge   event
====== ===========================================================================
0      G0 loads address a, the read enable and delta δ
1      the SRAM reads a; the delta register loads δ
2      G2 captures the read word; G0 may load the next slot
3      S loads ``base + δ`` for each 32-bit half; the write address register loads a
4      the SRAM writes S at a
====== ===========================================================================

``base`` is the read word, unless the same bank's previous slot, two edges earlier, wrote address a: that
write happens at edge 2, after this slot's read, so the read word is stale and ``base`` is that slot's sum,
still in S (forwarding). Only the one previous slot can be in flight at a read, so one comparison per bank
suffices. The delta of a bank in one slot is, for each half, the window sum of the group 0 entry served
there plus that of the group 1 entry (at most one of each, because one group's entries are distinct
voxels). A word of an x or y view receives both halves from one group when its two entries are
``b`` and ``b + 1`` of one column, and a z view's nine words need nine updates, so the scatter network
carries nine entries per group in every view.

Detector blur
-------------

The blur takes one sample a cycle, in raster order over a detector window ``DET_COLS`` channels wide (1
to 512). A view ends with the sample that carries the view's last flag. If that sample does not end a
row, the rest of the row is zero. With R rows, the blur's output for ``r`` from 0 to R-1 and ``c`` from
0 to ``DET_COLS - 1`` is::

    acc = sum over a, b in {-1, 0, 1} of K(a, b) * x(r + a, c + b)
    y   = sat24((acc + 2^18) >>> 19)

where x is zero outside the view (negative or too large row or column), ``sat24`` clamps to
``[-2^23, 2^23 - 1]``, and ``acc`` is exact (48 bits are enough). In forward mode x is the 32-bit channel
value taken as unsigned and ``K(a, b) = k(a, b)``. In transpose mode x is the 32-bit correction taken as
signed and ``K(a, b) = k(-a, -b)``, the flipped kernel. The kernel word holds ``k(a, b)`` at bits
``12*(3*(a+1) + (b+1)) +: 12``, where a is the row offset and b the column offset.

Outputs leave in raster order, and the last output of the view carries the last flag. Output (r - 1,
c - 1) is formed when input (r, c) arrives, so at the end of each row the blur runs one extra step with a
zero column, and at the end of the view one extra row of zeros (the flush). A view therefore takes
``(R + 1) * (DET_COLS + 1)`` blur steps.

The two row buffers (256 x 64 SRAMs) hold the two previous rows, two 32-bit samples a word. For each
pair of columns the buffer that holds row r - 2 is read and then written with row r, and the other buffer
(row r - 1) is read once, so each buffer sees at most two accesses in two cycles. The roles swap at each
row. Reads fall only on even steps, so the two row read registers are clocked on the edge after each
even step's access (``pending_valid`` and ``pending_even``). That captures every read, whatever the
output queue does. The column stage uses them only in the next cycle, with ``column_valid`` and
``column_even``, and takes an odd column from its own held copy.

Every blur step that can produce an output, flush steps included, issues only when the output queue has
room for every output already in the blur pipeline plus this one. So a long ``proj_out_ready`` low stops
the blur without loss, in mid-view and during the flush alike. The output queue sits at the east edge and
is as deep as the blur pipeline plus two. From release 1.4 the queue's head leaves into a two-entry
output stage at the port whenever the stage's second entry is free, and the stage's first entry is the
port register (see 1.5 GHz speed grade). In transpose mode the blur's outputs go to the dispatcher
instead, under the same rule.

In transpose mode the j-th descriptor of a view uses the view's j-th blurred sample. When the view's last
descriptor has been dispatched, the rest of that view's blurred samples (the padding of a short last row)
are dropped up to the one with the last flag. If a view has more descriptors than blurred samples, the
extra descriptors use a channel value of 0.

Kernel handling
---------------

The blur holds a current and a next kernel (108 bits each), each with a valid bit. When the head of the
descriptor queue is the first descriptor of a view (the first since reset or after a descriptor marked
last), the dispatcher reads that view's word from the kernel store into the next-kernel register, but only
when the register is empty; until then it holds the view's first pair. The blur starts a view by moving
the next kernel to the current one, and waits if the next kernel is not valid. In forward mode the blur
ends a view after its own last output (the flush), and in transpose mode after the view's last correction
has been blurred; the current kernel is then invalid. So a view is never blurred with another view's
kernel, and at most one view's kernel waits ahead of the view in use.

A kernel write from APB goes to the kernel store in the first cycle that the fetch does not use it. A
kernel word written before its view's first descriptor is accepted is the one used.

Ordering of brick operations and descriptors
--------------------------------------------

A fill, a drain or a clear never overlaps a projection, so the arbiter never sees them.

- The core is *idle* when the descriptor queue is empty, no step is in flight (through the bundle sum in
  forward mode, through the last write-back in transpose mode), the blur holds no sample, its output
  queue is empty, and no fill, drain or clear is running.
- A fill starts with its first beat, which is accepted only when the descriptor queue is empty, no step
  is in flight, and no command is pending or running. It is 1,024 beats, always in full. Descriptors that
  arrive during the fill are accepted into the queue (while it has room) and wait until the last beat has
  been written.
- A clear, a drain and a configuration update (APPLY) are commands from APB. From the cycle after the core
  takes the command, ``brick_in_ready`` is low unless a fill is running (a running fill completes first).
  ``desc_ready`` falls in the cycle after the take if the latest accepted descriptor was marked ``last``
  (or none has been accepted since reset), and otherwise in the cycle after the transfer of the next
  descriptor marked ``last``. A view that has begun is therefore taken in full. The command waits for that
  hold, an empty descriptor queue, no step in flight and no running fill, and then runs to its end. So the
  descriptors accepted before ``desc_ready`` fell finish first, write-backs included, and a command never
  falls inside a view. For example, with 8 lanes and a CLEAR taken after d0 to d2 of a four-descriptor
  view, d2 waits at the head for its partner, so d3 is still accepted, the pair d2 and d3 runs, and then
  the clear.
- An APPLY also waits until the blur has finished every view whose kernel it has fetched and its output
  queue is empty. It does not wait for corrections already accepted for a later view, because that view
  cannot start while ``desc_ready`` is held. They stay in the blur's input FIFO and are blurred with their
  view under the new configuration, so an APPLY of forward mode must not follow them.
- A pending kernel write holds both ports by the same rules until the word is in the kernel store, so that
  a view whose first descriptor is accepted after the take is fetched with the new word.
- The ports return once the command has ended, ``desc_ready`` one cycle after ``brick_in_ready``. After a
  drain that is the third and fourth cycle after the cycle of its last beat's transfer.
- Pair dispatch is held from an operation's start to its last bank access.

A clear writes zero to every word of every bank in 256 cycles. A drain reads the brick in beat order
and sends 1,024 beats on ``brick_out``, and waits for ``brick_out_ready`` with no loss: it issues a beat's
reads only when its output buffer has room for every beat already read. The credit that a taken beat
returns is registered, to keep ``brick_out_ready`` off the path to the bank enables, so with four buffer
entries a drain runs at four beats in five cycles (about 1,280 cycles a brick). The mode and zbase change only by
APPLY, so they change only between views.

Beat b of a fill or drain is the column ``x = b[4:0]``, ``y = b[9:5]``; its word w (0 to 3) is bits
``64*w +: 64`` of the beat, at bank ``bank(x, y, w)`` and address ``{x[4:1], y[4:1]}``. In a forward brick
voxel z is therefore at bits ``16*z +: 16``, and in a transpose brick accumulator z' at ``32*z' +: 32``.

Clocks
------

============ =========== ================================== ========================================
clock        port        period                             use
============ =========== ================================== ========================================
``clk``      clk         709 or 666 ps in func (by          core
                         grade), 10 ns in shift
``pclk``     pclk        10 ns                              APB registers, asynchronous to clk
============ =========== ================================== ========================================

================ =============== =====================================================
mode             case analysis   clocks
================ =============== =====================================================
``func``         scan_en = 0     clk 709 or 666 ps, pclk 10 ns
``shift``        scan_en = 1     clk and pclk 10 ns from the tester
================ =============== =====================================================

Every pipeline stage with an enable is clocked through a clock gate (an ICG behind the ``clock_gate``
wrapper, test enable tied to ``scan_en``). The synchronized reset of the domain is ORed into every gate
enable, so gated stages are clocked during reset. The held word of each crossing is the exception.
Its gate opens only on the source's take, because the destination can still take the word in the two
cycles before it sees ``req`` fall after a source reset.

Registers that are read only after a known event are clocked only for that event:

================================ ==================================================================
register                         its gate opens for
================================ ==================================================================
bank read word G2                the edge after a read of its bank's SRAM
row read words                   the edge after an even blur step's access, which covers every read
kernel read word                 the edge after a kernel fetch read
correction port register         every edge of transpose mode with room in the input FIFO
                                 (``room & cfg_mode``), from release 1.4
output stage, entry 1            every edge at which entry 1 is free
STEPS and CONFLICTS counters     the edge at which each counts
crossing held words              the edge of the source's take
================================ ==================================================================

The readers of the first four take them only in the cycle after the load, so the word that such a
register keeps between loads never reaches an output.

In revision 2 the held word of the status crossing is one bit wider, and the new bit is clocked with the
rest of the word. The two other flops of revision 2, ``saturation_pending`` in core_ctrl and
``saturated`` in apb_regs, are clocked on every edge like the control flops beside them.

Crossings
---------

All traffic between the domains goes through two handshakes with held data. Commands (APPLY with the
configuration, KERNEL with a kernel word, CLEAR and DRAIN) cross from pclk to clk, and a status snapshot
crosses back continuously. Each handshake is four-phase: the source holds its data and raises ``req``, the
destination synchronizes ``req`` in two flops, captures the data when it sees ``req`` and raises ``ack``,
and the source drops ``req`` when it sees ``ack``. Both ends and both level signals are cleared by either
domain's reset, so after any reset both are idle; a command in flight is dropped, never replayed or half
applied, and ``STATUS.DROPPED`` records it when the core reset alone dropped it. The core takes a command
only when it has room for it (one pending command and one pending kernel write), and acknowledges it in
the cycle in which it takes it. A running clear or drain keeps the place, so a CLEAR, DRAIN or APPLY
written during it stays in the crossing, with BUSY set, until it ends. A crossing path is bounded by one core period (709 or 666 ps) in the
constraints, which is far below the synchronizer's margin.

From revision 2 on, the status snapshot also carries the blur's saturation event, as bit 71 of a 72-bit
word. The core end loads its held word in exactly the cycles in which its ``src_ready`` is high, because
its ``st_valid`` is the core reset, and an event that comes between two loads waits in
``saturation_pending`` for the next one. While the crossing runs, the core loads a word every six pclk
cycles and the APB end takes it three pclk edges later. So the event needs no crossing or synchronizer of
its own, and no event is lost outside a reset. The interface document (Groundsel interface, Saturation
flag) gives the resulting bounds.

Resets
------

Each domain has an active-low reset: ``rst_n`` for clk and ``presetn`` for pclk. Each is asserted
asynchronously at a two-flop synchronizer (DFFASRHQNx1, the only registers without scan) and released
through it. Each reset also has a synchronizer in the other domain, which clears that domain's end of the
handshakes. Every other register uses a synchronized reset synchronously or has none.

========================= =============================================================================
reset                     effect
========================= =============================================================================
``rst_n`` alone           the core, the blur, the queues and the core's configuration return to their
                          reset values (forward mode, zbase 0, DET_COLS 512, weights 1,024); SRAM
                          contents (brick, kernels) are kept; APB registers keep their values; a
                          command in flight is dropped and ``STATUS.DROPPED`` is set
``presetn`` alone         APB registers return to their reset values; the core keeps its configuration
                          and its traffic; a command not yet taken by the core is dropped
both                      everything above
========================= =============================================================================

While a domain is in reset none of its ports accepts a transfer. Its ready and valid outputs are low, and
so is ``apb_pready``, which holds an APB access until the APB domain leaves reset. An APB access to a
core register (CMD, STEPS, CONFLICTS) while the core is in reset ends with ``pslverr``.

The core's ports are masked with a copy of the core reset of their own (``port_rst_n``), so that the
handshake outputs fall with the pin without loading the core's reset tree onto the port paths. The
units' side of each handshake (``desc_valid``, ``brick_in_valid``, ``proj_in_valid``,
``brick_out_ready`` and ``proj_out_ready``) gets the same mask. The two copies resolve an asynchronous
release each on its own and can leave reset one clk edge apart, and with the mask a unit takes exactly
the transfers seen at the pins whichever copy is first. On ``proj_out_ready`` the mask is one gate
ahead of the output stage.

On the APB side the command state (pending, crossing, acknowledged, DROPPED and the count of commands
sent) and the command crossing's request take the core reset from one flop behind the pclk copy of
``rst_n``. The copy asserts between pclk edges, and the flop makes all of them see it at the same edge,
so a command that the reset meets is either sent or dropped with DROPPED set. The copy stays asserted
over at least two pclk edges, so even a minimum core reset reaches the command state, one pclk edge
after the copy. The refusal of a CMD write and its ``pslverr`` come from one flop, as do the refusal of
a STEPS or CONFLICTS read and its zero data.

The minimum assertion is three cycles of the domain's clock (2.2 ns for ``rst_n``, 30 ns for
``presetn``). It is derived as follows. The asynchronous assertion clears both synchronizers of the
reset at once, so the other domain needs no cycle inside the pulse. After release each synchronizer holds
its domain in reset for two more edges. Every valid bit and FIFO pointer is reset, and every clock gate
but those of the crossings' held words is open during reset, so one edge clears the pipelines; a gate's
latch may hold a random enable at the first edge, so two edges are needed, and the third cycle of the
pulse is margin for a pulse that starts just before an edge.

In revision 2, ``rst_n`` alone also clears ``saturation_pending`` and drops a status word in flight, so
a saturation that the APB side has not yet taken is lost, while ``STATUS.SATURATED`` keeps its value.
``presetn`` alone clears ``STATUS.SATURATED`` and leaves ``saturation_pending`` alone. The core end of
the status crossing is held in reset with the APB end, so it loads no word until the reset ends, and the
first snapshot after the reset reports every saturation that the core held or saw in the meantime. Both
new flops with a reset clear at the first edge, so the minimum assertion stays at three cycles.

Floorplan
---------

The outline is a 3:2 rectangle with the long edges west and east, sized from 56% utilization of cells
and macros. The plan's estimate of 12,400 um2 of cells and 14,045 um2 of macros (18 x 702.2 and 1 x
1,404.5) gives a core of about 177 by 266 um; the first synthesis fixes the figure, and the outline is
frozen at RTL freeze. Frozen outline: core 180.576 x 270.81 um, die 184.896 x 275.13 um (50,870 um2),
from 13,344 um2 of cells at their scan size and 14,045 um2 of macros.

The brick banks stand in two rows of eight: one flush with the north core edge, one above a south strip.
Each row is four mirrored pairs whose pin edges face a shared channel of 8 to 10 um, with the two banks'
address and read registers in the channel. The band between the rows carries the network, and the G2
registers sit at the channel mouths. The window registers sit with their group's lanes in the middle of
the band, group 0 west of centre and group 1 east, with the steppers and the arbiter beside them. Brick
fill and drain occupy a strip along the west edge of the band, where the brick pins are. The blur and its
three SRAMs occupy the east end of the band, SRAM pin edges facing the blur logic, and a strip along the
east edge is kept for the projection port registers. The south strip holds the descriptor queue, the APB
registers and the crossings, under the descriptor and APB pins.

Signals route on M2 to M7; M1 stays inside the cells, since the router's M1 stubs on cell pins got
patches wider than the V0 cut below them. The power grid has rails on M1 and M2, straps on M5 to M7, and
straps on M8 every 10.8 um and on M9 every 21.6 um, which carry no signals; it reaches the macros' M4
pins from M5. The block's supply pins are the M9 straps. The IR budget is 3% per rail with 1.5 mW per
256x64 macro and 2.5 mW for the 256x128. Those macro figures are assumed, not taken from a
characterized view, so every static drop reported for the block is an estimate that rests on them.

Spare cells
~~~~~~~~~~~

From release 1.2 the layout carries spare cells, so that a fix found after the base layers are
committed costs only metal masks. A stage after the clock tree places 80 groups of them, about 1% of
the routed standard-cell area (130.7 um2 and 1,200 cells in all). The mix follows the fixes that this
block would need:

=================== ======= ==================================================================
cell                 count   use in a fix
=================== ======= ==================================================================
INVx1                2       polarity, since every register has only QN; a mux select
BUFx2, BUFx4         1 + 1   a tap on a far or heavily loaded net
HB2xp67              1       hold on a new short path
NAND2x1, NOR2x1      2 + 2   any small function
AOI21x1, OAI21x1     1 + 1   an and-or in one stage, such as a set that wins over a clear
XOR2x1               1       a compare or a parity bit
AO22x1               1       a load enable in front of a spare flop (the kit has no MUX2)
SDFHx1               1       new state, on the clock of the logic around the group
TIELOx1              1       ties every input of the group
=================== ======= ==================================================================

The spacing comes from the wire that a fix can afford at 709 ps. An x1 spare drives about 5.1 kOhm at
SS, and a signal wire takes 0.17 fF and 32 Ohm per um, so 40 um of wire costs it about 40 ps. The core
is cut into bins of 40 um, and every bin with logic gets one group, so that a fix of two hops (fan-in to
spare, spare to fan-out) costs under about 80 ps of wire, a ninth of the period. The other groups go to
the bins by the registers of the blur, the APB and command control, the arbiter, the port registers and
the queues, where late fixes are most likely, and each group is aimed at the centroid of a slice of
those registers. A group's flop takes the clock of most registers in its slice (75 flops on clk and 5 on
pclk in run c1's layout).

In release 1.2 the groups went in after global placement, so the legalizer pushed logic aside around
them and the tree grew by their flops, which cost 7.7 ps of setup at SS (run b1). Since revision 3 the
stage runs after the tree and its repair. Every cell of the design is locked while the legalizer moves
the spares into the nearest row gaps, within 5.55 um of their targets in run g1, and the stage stops if
any other cell moved. Each spare flop is a scan flop with D tied, put into a chain after the nearest flop
whose QN drives the next SI directly, and clocked from that flop's leaf with its scan enable. So the tree
gets no new branch, only one more load on 80 of its leaves. The flops carry no dont_touch, and the logic
spares and ties are dont_touch, so that repair and Vt recovery leave them alone; their outputs are open.

Clock tree, scan and Vt
-----------------------

The clk tree is built from the south edge toward the centre of the band and balanced at the registers.
Port registers lie within 30 ps of the mean arrival at every corner, the stricter reading of
sign-off's limit for ASAP7 (5% of the period or 30 ps). The projection port's registers have
branches of their own (1.5 GHz speed grade). The SRAMs are clocked ahead of the registers, as derived
below.

Every register but the reset synchronizers is a muxed-D scan flop (SDFH, whose only output is QN, so
chains invert). There are 16 chains: 0 to 14 on clk and 15 on pclk, balanced within each domain and
stitched by location after global placement. Once the tree is built, each chain is put in a new order
in which the flops of one leaf net follow each other, with the same members and the same first and last
flop. A shift path between two flops of one leaf has no skew and no derated clock path, so it meets
hold without a buffer, and only the changes from leaf to leaf (about 1,840 over the 16 chains) still
need one. No chain crosses a domain or ends on a synchronizer's first stage.

LVT is the base flavour; SLVT is used only where the slow corner needs it, at most 32% of cells.
Repair picks SLVT wherever it buys slack, so after routing a Vt recovery step swaps SLVT cells with
setup slack to spare back to their LVT twins, which share footprint and pins.

Synthesis may use the fractional drives (xp33, xp5, xp67), because most inverting gates of the
library exist only at those sizes, and a reader can then take a register's QN without an inverter.
Repair may size those drives and the LVT scan flops too, so a slow net gets a larger driver before it
gets a buffer tree. Global placement leaves the netlist alone, and the repair of detailed placement
buffers on its better wire estimates. Hold repair may also use the LVT delay cells (HB1xp67 to
HB4xp67), and one of them replaces a chain of two to five BUFx2. Hold misses between registers come
mostly from the 5% derate on clock paths that part near the root, since the gated branches arrive
within about 16 ps of each other at SS.

Hold repair at global route pads only the ends under a 3 ps margin, and only up
to it (up to release 1.3 it ran after the tree as well). The ECO stage then pads the ends under 5 ps on the extracted design, again only up to the
margin. Between registers the flow's extracted hold at FF is within 0.1 ps of sign-off's, but
sign-off times the port budgets from a reference pin of its own choice, and a ``scan_in`` path with
2.3 ps in the flow missed by 0.5 ps there. The layout of run f8 padded every end to a 5 ps margin and
beyond and took 4,023 hold cells, against 1,840 in f9. After routing, a recovery stage gives a cell with 50 ps of setup slack
the next smaller drive of its family, if 35 ps of slack remain and no output slews past 45 ps.

Register polarity
~~~~~~~~~~~~~~~~~

Synthesis keeps every register in its RTL polarity, so that equivalence checking and scan can pair
them, and the flops give only QN. A register that merely copies another one would then need an
inverter in front of its D pin. Such copies are written to hold the complement of what they copy,
with a name ending in ``_n`` and an assignment that turns the value back. The flop then takes the
QN of the register before it as it comes, and its own QN gives its readers the true value. The bank
delta and read-modify-write address, the arbiter's W2 fields and grant outputs, the odd gather
stages, the kernel write word and the next kernel are written so. In a chain the polarity alternates,
since a complement copied once more needs an inverter again. The scan chains shift the stored bits,
so a pattern sees those registers complemented.

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

The fakeram views ask for 50 ps of setup and 50 ps of hold at every input, at every corner, since they
have one typical view. With the SRAM clock pins at the registers' mean arrival, a register that drives
an SRAM input directly gives about 20 ps of clock to output at FF, so the path misses hold by the rest
of 50 ps, the 8 ps hold uncertainty and the 5 ps margin that repair keeps. On the first tree of the
re-closed layout 16 of the 19 macros missed hold before repair, by up to 38 ps, and in run f5 the tree
at the mean cost 2,732 hold buffers on SRAM inputs, up to six in series at one pin.

Clocking a macro earlier by a at FF removes a of that miss. The same move takes about 2a from the
setup slack of every path into the macro at SS, because the tree's delay at FF is about half its delay
at SS (a leaf at 303 ps late at SS is at 165 ps early at FF), and it gives the read paths out of the
macro the same 2a. The read paths start with 218 ps of clock to output, so their hold is never at risk.
Each macro therefore gets the advance::

    a_FF = 5 ps - (worst hold slack into the macro at FF), and
    a_SS <= min(65 ps, S - 25 ps),

where S is the worst setup slack into the macro at SS, both taken on the built tree before repair.
The 65 ps bound is the FF advance that covers the largest miss, taken to SS, and 25 ps of setup slack
is kept for routing and extraction. A macro whose hold already passes, or whose S leaves less than
5 ps, stays on the register tree.

The advance is built with one BUFx12f beside each macro's clock pin, fed from the ungated tree net that
comes nearest a_FF within the a_SS bound, chosen by timing each nearby net. The buffer keeps the tree's
trunks at their load, and the macro's clock slew stays under 40 ps at SS. The kernel store is the one
macro that stays on its leaf with a miss, since its S of 57 ps allows no useful advance.

Arrivals that the tree reached, on the routed layout of run f7 (``make sram-arrivals``), against the
registers' mean of 295.7 ps at SS (late) and 155.3 ps at FF (early):

============================== ================ ================
macro                          SS               FF
============================== ================ ================
row buffers 0, 1               -43.7, -42.2 ps  -22.4, -20.1 ps
banks 0 to 7                   -43.2 to -51.4   -16.2 to -21.3
banks 8, 9                     -1.4, -0.9       +0.7, +0.9
banks 10 to 14                 -48.6 to -49.9   -22.0 to -26.2
bank 15                        -22.5            -8.1
kernel store                   -5.9             +1.5
============================== ================ ================

Banks 8 and 9 met hold on the first tree and stay at the mean. Hold buffers on SRAM inputs fell from
2,732 to 405, and 1,136 of the 1,470 connected SRAM inputs have none.

Timing budget at the slow corner
--------------------------------

=========================== =====================================================================
path                        budget
=========================== =====================================================================
G1, SRAM to bank read reg   240 ps clock to output plus 50 um of wire, in 688 ps (709 less 21)
W1, W2                      coordinate decode and 153 address compares, then ranks and slot count
A to G0                     up to 150 um of buffered wire, no logic
G2 to G3                    up to 140 um of wire and a 16:1 word select with a 4:1 voxel select
G3 to G4                    a 4:1 select and the lane's local wire
bundle sum to blur          one register stage across about 80 um
projection port             709 - 461 - 21 = 227 ps inside, so the port registers sit at the east edge
brick port                  709 - 284 - 21 = 404 ps inside, two pipeline stages to the farthest bank
descriptor port             709 - 320 - 21 = 368 ps inside
=========================== =====================================================================

Setup and hold margins
----------------------

The block aims at +12 ps of setup at SS and +2.8 ps of hold at FF in sign-off, the margins of release
1.1. They come after the goals for cells, area and power, so no cell beyond the placed-cell goal is spent
on them.

Setup is targeted by a margin in repair. Every setup repair (after the tree, at global route and in the
timing ECO stage) aims at 8 ps, and hold repair keeps that setup margin. Sign-off has read setup 1.5 to
4.5 ps above the flow's last figure (runs f9, b1, g1 and m1), so 8 ps in the flow lands near 12 ps
there.

Hold is targeted by the timing ECO stage on the extracted design, which pads the ends under 7 ps at FF up
to 7 ps. Sign-off times the port budgets one corner at a time from a reference pin of its own choice,
and read the worst port path's hold at FF 3.4 ps under the flow's figure in run g1. Between registers the
two agree within 0.1 ps (run f8), so the ports set this margin.

The projection port binds both. ``proj_out_ready`` has 461 ps of the 709 outside the block, and inside it
reaches the blur output queue's head clock gate, which sits high in the tree and is clocked about 90 ps
ahead of the port's reference, and the queue's read pointer, whose short branch needs hold cells that the
long one then carries too.

At 666 ps (release 1.4's flow) the repairs before the ECO stage stop at -10 ps instead, since a
margin of 8 ps there bought no slack at the end, which the projection port sets, and cost about 2,200
cells against the placed-cell bar (runs k7 and k30). The ECO stage then closes setup to 2 ps on the
extracted design, where few ends are left (two in run k30), after it has sized the projection port's
branch buffers (section Port branches of the tree).

Hold at 666 ps is padded by class of end, since a single margin of 7 ps for the port paths' sake took
512 hold cells in run k30. Sign-off read hold at FF under the ECO stage's figure by up to 4.19 ps at
SRAM inputs, 3.44 ps at scan inputs, 3.12 ps at register D pins and 2.40 ps on port paths, end by end
on the layouts of runs k30 and k47, and a single margin of 2 ps left an SRAM input at -0.16 ps there
(k47). The ECO stage therefore pads SRAM inputs to 5 ps, register inputs to 4 ps and output ports to
3 ps in the flow's figures (a margin of 3 ps, and the hold uncertainty at the register and SRAM clock
pins 1 and 2 ps harder for the repair alone), which keeps sign-off's bar of 0 with about 0.6 ps to
spare and not the aim of 2.8 ps. Hold repair at global route pads to 0 ps only, and the ECO stage mends
what extraction moves.

The aims of +10 ps of setup at SS and +2.8 ps of hold at FF in sign-off yield to the goals.

Sizes and margins
-----------------

======================== ======= =========================================================================
item                     value   reason
======================== ======= =========================================================================
descriptor queue         8       covers the dispatch loop and a kernel fetch with no bubble
blur input FIFO          19, 21  one entry per credit, for the 19-cycle credit loop at one result a cycle
                                 (4 lanes) and one pair more (8 lanes), as derived in Pair dispatch
blur output queue        depth   blur pipeline plus two, so a one-cycle-late stop loses nothing
                         + 2
projection output stage  2       entry 0 holds while stalled, entry 1 takes the sample in flight
transpose slot           2       a bank reads on odd and writes on even edges
drain output buffer      4       the three-cycle bank read latency plus one registered credit
window                   3 x 3   a spread below one voxel keeps four footprints in it
======================== ======= =========================================================================

Revision 2
----------

Revision 2 adds ``STATUS.SATURATED``, a sticky flag that tells the reconstruction software that the blur
clipped an output to 24 bits, and ID reads 0x4753_0002. Release 1.1 was frozen when it came, so in release
1.2 the RTL change was a patch that ``make rev2-src`` applied to a copy of the sources, and the layout
took it as a metal-only ECO on spare cells, three flops and 20 gates (run e1). The patches, the ECO script
and its make targets stay at commit 657250d, which still builds release 1.2. Revision 3 carries the same
change in the RTL (see Revision 3).

The event comes from blur_mac, which already forms ``overflow`` to pick the clamped value and now also
gives it out as ``sample_saturated``, valid with ``sample_valid``. Every ``sample_valid`` of the MAC
writes the blur's output queue, so detector_blur passes ``blur_saturated = sample_valid &
sample_saturated`` up as a one-cycle event without further qualification. In transpose mode that counts
the padding outputs of a short last row, which the dispatcher drops at the head of the queue. Leaving
them out would take a saturation bit through every queue entry to the point of the drop, which is far
beyond the spares.

core_ctrl holds the event in ``saturation_pending`` (clk, synchronous reset like its neighbours) until
the status crossing loads its held word::

    saturation_event   = saturation_pending | blur_saturated
    saturation_pending <= rst_n & ~st_ready & saturation_event
    st_data[71]        = saturation_event

``st_ready`` is the crossing's ``src_ready``, which the top level already wired to core_ctrl in revision
1. An event in a load cycle goes into the word at once, and any other sets the flop, which the next load
copies into the word and clears. ``StatusWidth`` goes from 71 to 72, and the held word gains one flop
with no reset on the word's gated clock.

apb_regs holds ``saturated`` (pclk, cleared by the APB domain's synchronized reset alone). It is set
when the APB end takes a snapshot with bit 71 set and cleared by a write to STATUS with bit 6 set. A set
wins over a clear in the same cycle, as it does for DROPPED, so a clear never hides an event that
arrives with it. STATUS reads the flop as bit 6.

The event needs no new crossing, because the snapshot already crosses continuously with held data and a
four-phase handshake. The new bit is held in the word with the other 71 while ``req`` is high, like
them. A crossing of its own for a one-cycle pulse would need a toggle flop, a synchronizer and an edge
detector in the other domain, that is more spare flops than the change has, and one more crossing to
constrain and check.

The ECO of release 1.2 (``flow/groundsel/rev2_eco.tcl`` at 657250d) mapped the change onto spares as
follows. Each spare is the
nearest unused one of its kind to the drivers of its inputs.

=================================== ======================================================================
item                                spare cells
=================================== ======================================================================
``u_ctrl.saturation_pending``       one scan flop on clk
bit 71 of the status held word      one scan flop on clk, loaded through an AO22 whose select is the
                                    held word's clock-gate enable, with two inverters (select and QN)
``u_apb.saturated``                 one scan flop on pclk
event and pending logic             OAI21, NAND2 and NOR2
set and clear of ``saturated``      NOR2, NAND2, NOR2, NAND2, INV, NAND2 and AOI21
STATUS bit 6 read path              OAI21 and INV, in front of the existing NOR2 of ``read_data[6]``
ID 0x4753_0002                      INV and NOR2 on ``read_data[0]``, two INV and OAI21 on
                                    ``read_data[1]``
total                               3 flops and 20 gates (7 INV, 4 NAND2, 4 NOR2, 3 OAI21, AOI21, AO22)
=================================== ======================================================================

The spare flops are on the free-running tree, and the ECO re-clocks nothing. So bit 71 is not on the
held word's gated clock as in the RTL: its flop is clocked on every core edge and holds its value
through the AO22 while the enable is low. The value is the same in every cycle, so the word is still
held while ``req`` is high, and sign-off's equivalence check proves the ECO's netlist equal to the
resynthesized RTL, where the gated clock stands as an enable. It costs three gates and a little clock
power.

The synthesized netlist already has the inverse of ``overflow`` as the select of the clamp multiplexers,
and the flops give QN. So one OAI21 forms ``saturation_event`` from the inverses of ``sample_valid``,
``overflow`` and ``saturation_pending``, and ``NOR2(st_ready, NAND2(saturation_event, rst_n))`` is the
next ``saturation_pending``, with ``rst_n`` taken from a leaf of the core reset's tree. The spare flops
keep the RTL registers' polarity, but not their names.

The event path runs in one core cycle from the blur's total register to the pending flop and the held
word's flop, which the ECO found beside the blur's sample-valid register, 20 to 30 um from both. It has
the clamp select and three gates of logic, and 274.2 ps of setup slack at SS in run e1's layout (``make
rev2-paths`` at 657250d). The new paths' least hold slack at FF is 54.4 ps, from ``apb_pwdata[6]`` to
``saturated``.

Revision 3
----------

Revision 3 is a full-layer revision that takes revision 2's RTL change into ``rtl/`` as it was reviewed
(Groundsel design review, section Revision 2), with ID 0x4753_0003. Its one other change is a fix that
a new check of the testbench asked for: a core reset no longer sets DROPPED for a command whose
acknowledge the APB side has already seen (``cmd_taken`` in apb_regs, fed by the command crossing's new
``src_acked``), since that command has taken effect (Groundsel interface, STATUS).
Because the change is now in the RTL, the register names are those of the RTL (``u_ctrl.saturation_pending``,
``u_apb.saturated`` and bit 71 of the status held word on the word's gated clock), and the flow's own
equivalence checker proves the netlists against the RTL as it did before revision 2.

The layout is built again from synthesis, with release 1.2's frozen outline, macro placement, power grid
and clock structure. The footprint stays release 1.2's: every signal pin is placed at its shape in the
release 1.2 abstract, from a pin table generated from that LEF (``flow/groundsel/pins.tsv``), and ``make
check`` compares the placed pins with it. The spares are placed after the clock tree, in row gaps, so
they move no cell of the design and leave the tree as built (see Spare cells).

A later metal-only fix on revision 3 goes as revision 2's did in run e1. The RTL change is a patch
applied to a copy of the sources, which is synthesized, and the changed registers' fan-in cones are
mapped onto the nearest unused spares of each kind, found by query on the final database. Only the
touched nets are routed again, and a sign-off configuration with a ``[frozen]`` table names the final
database as its start and the layers that must not change (M8, M9, V7 and V8, with the ports, pins,
outline and base layers). The scripts of that ECO are at commit 657250d.

1.5 GHz speed grade
-------------------

Release 1.4 adds a speed grade with ``clk`` at 666 ps (1.5 GHz) at SS, 0.63 V and 100 C, on the same
layout as the 1.41 GHz grade at 709 ps. Function, register map, ID, outline, macros, pins and every other
target stay as they are, so one layout was to be closed at 666 ps and signed off under both grades'
configurations. The core period comes from one variable, ``CORE_PERIOD_PS``, which each configuration
sets for the functional mode and which the flow takes from the configuration it closes to
(``FLOW_CONFIG``). The layout at 666 ps stayed over the placed-cell bar (Cells at 666 ps), so release
1.4 closes the layout at 709 ps and signs off the 1.41 GHz grade alone.

The outside delays of the ports stay those of the base grade in picoseconds, because the wires and
registers outside the block do not get faster. The inside shares therefore shrink by the whole 43 ps:

=========================== ============ ============ =================================================
path                        709 ps       666 ps       what sits there
=========================== ============ ============ =================================================
register to register        688 ps       645 ps       the period less 21 ps of setup uncertainty
brick port                  404 ps       361 ps       two pipeline stages to the farthest bank
descriptor port             368 ps       325 ps       the descriptor queue's input register
projection port             227 ps       184 ps       the output stage and the correction register
APB                         unchanged    unchanged    pclk stays at 10 ns
=========================== ============ ============ =================================================

A port path is timed from a reference register near the tree's mean arrival to the port register, and
the 5% derate applies to both whole clock paths, since they share no credited part. For setup the
reference is taken late and the port register early, for hold the other way round. With both near
300 ps at SS that takes about 30 ps from each side of the projection port's window, and the arrival of
the port register against the reference moves the window as a whole.

Baseline
~~~~~~~~

Run k0 is release 1.3's RTL and flow with only the core period set to 666 ps (its record is in the
runs). At global route, before the route stage's repair, setup at SS is -48.7 ps. By class:

=================================== =========== ======== =====================================================
class of path                       worst (ps)  failing  cause
=================================== =========== ======== =====================================================
projection inputs                   -48.7       15       ``proj_out_ready`` through two gates to the enable of
                                                         the queue head's clock gate, which is clocked 60 ps
                                                         ahead of the queue's flops; ``proj_in_valid`` through
                                                         three gates to the correction register's gate
projection outputs                  -15.7       7        ``proj_out_valid`` masked with the core reset, whose
                                                         synchronizer sits far from the east edge
brick outputs                       -15.6       1        repaired at global route
lanes (u_proj)                      -34.6       345      repaired at global route
brick buffer (u_buffer)             -37.9       66       repaired at global route
blur (u_blur)                       -26.1       170      repaired at global route
=================================== =========== ======== =====================================================

After the route stage's repair only three ends fail, all from the projection port: the head gate
(-44.1 ps), the correction gate (-29.1 ps) and the queue's ``transpose_valid`` (-14.5 ps), the last from
``proj_out_ready``. After the ECO and Vt stages the flow reads -19.5 ps at SS and +4.2 ps of hold at FF.
On global-route estimates the clock reaches 14,579 register pins at a mean of 319 ps, and 40 of 1,381
hold cells sit on paths within 30 ps of setup. Read on c1's extracted layout at 666 ps, the same two
port classes bind (-33.8 ps and -15.6 ps), and 57 of c1's 1,507 hold cells sit on paths within 30 ps of
setup.

Projection output stage
~~~~~~~~~~~~~~~~~~~~~~~~

``proj_out_ready`` now drives only a two-entry output stage at the port (``proj_out_stage``), whose
state is flops. Entry 0 is the port register and drives ``proj_out_data`` and ``proj_out_valid``;
entry 1 takes the sample that comes while entry 0 is stalled::

    in_ready  = ~valid1                                   (a flop, to the queue)
    valid0   <= ready ? valid1 | in_valid : valid0 | valid1 | in_valid
    valid1   <= ready ? 0 : valid0 & (valid1 | in_valid)
    entry0_n <= ~(ready ? fill0 : hold0),  fill0 = valid1 ? entry1 : in_data,  hold0 = valid0 ? entry0 : fill0
    entry1   <= in_data while ~valid1, through a clock gate enabled by ~valid1

So the port's ready selects between two values formed from flops, through the reset mask (section
Resets), one gate and its fan-out buffers. No clock gate is on the path, because a gate's enable is timed at the gate's own clock, which
comes ahead of its registers by the gate and its subtree. Run k4 tried one on entry 0 and lost 41 ps
there: the gate took 43 ps of setup and was clocked about 100 ps ahead of its flops. Entry 0 holds the
complement of the sample (``entry0_n``), so the flop's QN drives the port's buffer with no inverter
between, as the copies in Register polarity do.

The queue's head leaves into the stage when entry 1 is free, so the blur's credit returns as before,
and the stage adds two places behind the queue. The queue's ``empty`` includes the stage, so IDLE waits
for a sample still at the port. Entry 0 holds while ``proj_out_ready`` is low, and with entry 1 both
hold, so a sample that arrives in the cycle the port stops is kept. The stage adds a cycle after the
queue head, and the bundle sum's push register, removed for the credit loop (Pair dispatch), took one
away, so a forward sample reaches ``proj_out`` in the same cycle as in release 1.3. Throughput is
unchanged: the workload run gives 0.987 forward and 0.496 transpose channel steps a cycle, as before.
The bench's cycle count grows from 22,111 at 709 ps to 22,456 at 666 ps with the period alone, with
release 1.3's RTL as well, and the view's last forward output leaves in the same cycle with either RTL
(cycle 8,019 of the workload run at 709 ps, 8,160 at 666 ps).

``proj_out_valid`` is no longer masked with the core's synchronized reset inside the queue. The top
masks it with the port's own copy of the reset, which asserts at the same moment from the same pin,
and the stage's valids are cleared at the first edge of the reset.

The correction register at the input port keeps its clock gate, whose enable is now ``room &
cfg_mode``, two flops, instead of the take. The register then loads in every cycle that could be a
take, and the FIFO reads it only in the cycle after a take, as before, so ``proj_in_valid`` reaches
only ``correction_valid`` and ``room``, one or two gates from the port.

The stage has 52 flops (25 data bits in each entry and two valids), one clock gate, and for each of
the 25 bits of entry 0 a fill select and a load select, since the kit has no 2:1 multiplexer, so about
60 gates with fan-out buffers. Entry 0 is clocked on every edge, entry 1 whenever it is free, and the
correction register on most edges of transpose mode; their power is read from the grade's sign-off
run.

Port branches of the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree is built, the projection port's registers are moved to branches of their own, one
buffer (BUFx16f) a group, fed from the ungated tree net that brings the group's mean arrival nearest
its offset from the register mean at SS, within 8 ps. The registers behind the correction register's
gate arrive one gate and its subtree after the gate, so the gate is a group of its own. The clock stage
stops if no net fits, or if any register of a group lies more than 14 ps from its offset at SS or more
than 30 ps from the register mean at SS or FF.

=========================== ========= ====================================================================
group                       offset    why
=========================== ========= ====================================================================
``valid0``, ``valid1``,     -10 ps    short paths from ``proj_out_ready`` and ``proj_in_valid``, one or
``room``,                             two gates, so hold is the side at risk
``correction_valid``
entry 0                     0         takes ``proj_out_ready`` through its fan-out and select, and drives
                                      ``proj_out_data``, so both its input and its output need setup
correction register (gate)  -10 ps    ``proj_in_data`` reaches it through the input buffer alone
=========================== ========= ====================================================================

The window of a port path, with both clock paths near 300 ps at SS and 155 ps at FF, 21 ps of setup
and 8 ps of hold uncertainty, and a register clocked d ahead of the mean:

============ ============================================================================================
check        window for the data path from the port to the register
============ ============================================================================================
setup, SS    184 ps, less about 30 ps of derate, less the setup time (15 to 30 ps), less d: about 124 to
             139 ps for entry 0 (d = 0), 114 to 129 ps for the valids (d = 10 ps)
hold, SS     at least 30 ps of derate, 8 ps and the hold time (5 to 10 ps), less d: about 48 ps for
             entry 0 and 38 ps for the valids
hold, FF     at least 15.5 ps of derate, 8 ps and the hold time, less d at FF (about half): about 30 ps
             for entry 0 and 25 ps for the valids
============ ============================================================================================

The path from ``proj_out_ready`` to entry 0 takes about 60 to 120 ps at SS and 30 to 60 ps at FF, and
the valids' paths are shorter, so both sides keep room, narrowly for entry 0's setup. For an output,
a register clocked ahead gains what an input loses: d comes on top of the setup side of
``proj_out_valid``, and entry 0's outputs have the time that its QN saves.

On the extracted layouts entry 0's paths in and out share about 8 ps of setup slack, and the offset set
on placement estimates can leave the input side short (run k40: -3.9 ps in, +12.1 ps out). The ECO
stage therefore sizes each branch buffer whose registers end a setup path under its margin, from
BUFx16f down to BUFx6f, and keeps the drive that gives the most of the least of setup in and out over
the margin and hold in and out over 4 ps at FF, with the slew at the registers under 40 ps at SS. In
run k48 entry 0's branch took a BUFx8 (+3.9 ps in, +2.7 ps out, hold +3.8 ps at FF) and the valids'
branch a BUFx10.

Clock tree
~~~~~~~~~~

The tree keeps release 1.3's structure, and the aims below are read at SS on global-route estimates and
on the extracted layout:

==================================== ===================================================================
item                                 plan at 666 ps
==================================== ===================================================================
levels                               the clk port, five buffer levels (BUFx12f at the root and trunks,
                                     BUFx6f to BUFx12f below), leaves at level 9 for free registers
clock gates                          on leaf nets of the fifth level, each with a subtree of two or three
                                     levels of its own, so gated and free registers end at equal depth
latency                              mean at most 320 ps at SS (c1: 314.0 ps on its extracted layout)
skew                                 builder's bound 25 ps; 1st to 99th percentile of arrivals within
                                     25 ps (c1: 306.0 to 325.5 ps)
port registers                       within 30 ps of the mean at every corner; the projection port's on
                                     their branches, at the offsets above within 8 ps, at SS
SRAM clock pins                      ahead of the registers as in SRAM clock arrival
clock-pin slew                       at most 60 ps at TT
==================================== ===================================================================

A shorter tree was considered and not built. The derate costs each side of a port path about 5% of the
two clock paths, so one level less (about 35 ps) would give about 3.5 ps a side. Between registers the
paths part at the fourth or fifth level (c1's worst blur path gets 25.2 ps of reconvergence credit),
so the derate there is on the last 120 to 150 ps alone. Neither is worth rebuilding the gates'
balance, which sets the hold cell count.

The builder's tree is not the same from one placement to the next. On the placements of runs k0 to
k7 it took 1,046 to 1,684 buffers for clk with the same settings. Capping its
leaves at 20 registers (run k8) gave more of them, not fewer. A limit on skew on purpose (run k14) left
the tree as it was, since the 25 ps bound was already taken up by the builder's reserve for routing.

The blur multiply, whose capture register was clocked 42 ps ahead of its launch in run f7, no longer is:
in c1 the window registers arrive at 307.6 ps on average and the products at 310.1 ps, both gates
hanging from the same leaf, so neither the cut nor the gate moves.

Hold cells
~~~~~~~~~~

Of c1's 1,507 hold cells, 57 sit on paths within 30 ps of setup at 666 ps. In release 1.3 the queue's
``forward_valid`` and read pointer were clocked 15 ps after the mean (329 ps against 314 ps), so the
paths from ``proj_out_ready`` into them needed hold cells that the long path through the head gate then
carried too. The output stage and its branches take that cause away: in run k7 the census counts 1,599
hold cells, 842 at register D pins, 383 on scan shift, 182 at port registers, 165 at SRAM write data and
27 elsewhere. Leaving hold to the route stage alone (run k28) left the cell count after routing where it was
(99,565 cells against 99,550 in run k18, the same but for that). With the margins by class of end
(section Setup and hold margins) run k48 has 1,440 hold cells: 664 at register D pins, 310 at SRAM
write data, 240 on scan shift, 165 at port registers and 61 elsewhere. The port registers' share is the
descriptor queue's 128 data bits and the brick and correction inputs: with a minimum input delay of 0,
the 5% derate on the whole of both clock paths and 8 ps of uncertainty, each needs one delay cell, and
its registers could come forward by no more than the 30 ps that the clocks check allows. In run k47,
by the registers at each end, most of the register D pins' share was in the brick buffer's arbiter
(about 215, where one stage copies the last from register to register; the path read from ``w1_addr``
to ``w2_fields_n`` runs through two gates that part at the root, so the derate covers almost all of
both clock paths) and in the banks' read-modify-write registers (about 100).

Cells at 666 ps
~~~~~~~~~~~~~~~

Both grades share the placed-cell bar of 98,700, set as release 1.3's 96,587 plus room. The flow as
committed in 681a3f8 meets 666 ps in its own timing (run k48: +2.7 ps of setup at SS, +4.1 ps of hold
at FF) with 98,861 placed cells, 161 over the bar; run k30, the flow before it, had 99,342. The runs at
666 ps ended between 98,692 and 102,813 cells (runs k0 to k48); the one under the bar, k47 (98,692),
padded hold to 2 ps inside the block and failed sign-off's hold at an SRAM input by 0.16 ps. The same
flow closed to 709 ps (run k54) ends at 98,106 cells, 594 under the bar, against release 1.3's 96,587:
the 666 ps grade costs about 750 cells on this RTL, and the bar holds the 1.41 GHz grade alone. So the
1.5 GHz grade is not closed within the bar, and release 1.3's layout stays the one signed off.

Two things move the count by more than most settings. Synthesis finds 666 ps out of reach by its
estimate and then builds for what it can reach, so the netlist moves by up to 1,800 cells with the seed
or any small change (seed 1 gave the fewest cells after layout, runs k13 and k30). The tree builder,
whose 25 ps skew bound is taken up by its own reserve for routing, made 979 to 1,684 clock buffers on
different placements, and any change at the clock stage moves the route stage's repair by several
hundred cells (runs k39 and k43 against k40). Margins of 8 ps against -10 ps in the repairs before the
ECO stage moved the count by about 2,200 cells, and hold margins by class of end instead of 7 ps
everywhere by about 480 (k48 against k30). Repair that gives slack to area, a price on speed, synthesis
at 709 ps or with SLVT, a looser skew bound, skew on purpose, capped or wider leaves, farther SRAM clock
feeds and scan chains ordered by arrival did not help (the runs' record). The cells that the 666 ps
repair adds go to the lanes, the brick buffer's scatter and gather networks and the blur (1,428
endpoints within 30 ps of setup at global route in run k0; 4,427 setup cells in k48), which is where a
cut in the logic would have to come from.

Release 1.4 therefore closes to 709 ps (``FLOW_CONFIG`` is ``groundsel``). On the RTL with the mends of
revision 3, run d2 (RTL and flow of commit 7d588bc) has 96,657 placed cells with +8.5 ps of setup at
SS and +4.1 ps of hold at FF in the flow's own timing. The mends themselves cost few cells: removing the bundle sum's
push register takes out one of the blur input FIFO's write ports with 4 lanes, and synthesis moves the
units around them by more than they add.

Vt
~~

SLVT stays at most 32% of the final netlist's cells (``make vt-mix-final``), and the Vt recovery stage
aims at 27%.
