Groundsel design review
=======================

The architecture was reviewed before the specification was written, by reading it against the
requirements and working concrete cases through it. A second reading of the plan added R13 to R16. Each
row gives the failing case, its severity, what the specification now does, and the test or run that
shows it. Run names are the testbench's runs (``+test=NAME``) and the flow's stages.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With the first bank map, {x1^y1^w1, y0, x0, w0}, the lanes of one slice fix x0, y0 or w0, so a step
       reaches only 8 banks. Two groups two voxels apart with half a voxel of spread averaged 2.0 cycles a
       step, 1.0 channel-steps per cycle against 1.2.
     - The map {x2^y0^y1, x0^x2^y0, y1^w0, x1^y2^w1} with address {x[4:1], y[4:1]}, chosen by an
       exhaustive search: one-to-one, footprints and fill beats in distinct banks, every slice on all 16
       banks, conflict-free 8 x 2 windows in x and y slices and 3 x 3 and 4 x 2 in z slices.
     - ``make model-check`` (exhaustive map check); model statistics; ``workload`` figures
   * - R2
     - serious
     - A footprint crossing a brick face wrapped (y = 32 read y = 0). In transpose a ray at z = 7.4 added its
       z = 8 part into z = 0, and the two modes wrapped at different depths, so they were not adjoint.
     - Slots outside the resident brick are invalid: zero in forward mode, dropped in transpose mode.
       Window coordinates are plain integers, and the transpose half brick has a z base.
     - ``faces`` (faces_fwd, faces_tr0, faces_tr1)
   * - R3
     - serious
     - The next kernel was loaded at the next view's first dispatch while up to 513 outputs of the old view
       (its flush) were still owed, so they were blurred with the new kernel. In transpose the first pair
       needed its kernel before dispatch, so the block hung.
     - The view boundary travels with the samples. The blur holds a current and a next kernel, fetched at
       the queue head; it flushes the last row against zeros and switches after its own last output
       (forward) or last correction (transpose). A pair never spans two views.
     - ``views``
   * - R4
     - serious
     - A pair of rays that miss the brick ran for zero cycles and gave no samples, shifting the rest of the
       view by two columns. An odd last descriptor waited for a partner forever.
     - Every pair takes at least one slot with its lanes masked. A descriptor marked last goes alone with
       group 1 masked.
     - ``edges``
   * - R5
     - serious
     - ``proj_out_ready`` low reached the blur a cycle late, and a gated stage missed the fakeram read of
       that cycle. The fakeram output is unknown after a cycle with ce low, so the blur resumed on X.
     - Every SRAM read is captured at the next edge by a register whose clock follows the reads, never a
       stall, and stages stall only before issuing a read. Output stops act on whole blur steps through
       credits (see R13).
     - ``backpressure``; gate simulation from random starts
   * - R6
     - serious
     - A toggle handshake with one domain reset alone: after an odd number of APB writes, presetn alone
       made the core load reset values mid-view, and rst_n alone replayed the last command.
     - Four-phase handshakes with held data. Each reset is synchronized into the other domain and clears
       both ends. A command in flight is dropped and flagged; the core keeps its configuration through an
       APB reset.
     - ``resets``, ``reset_min``
   * - R7
     - moderate
     - Registers reset synchronously behind a clock gate enabled by their own valid bit got no edge during
       reset and left it with valid set. SDFH has no asynchronous pin, so the reset synchronizers cannot be
       scan flops.
     - The synchronized reset is ORed into every gate enable. The synchronizers are DFFASRHQNx1 and stay off
       the chains. The minimum reset length covers two edges after release.
     - ``reset_min``; the four-state check (``make xcheck``)
   * - R8
     - minor
     - The blur was said to take two samples a cycle, which two single-port 64-bit row buffers cannot feed.
     - The blur takes one sample a cycle, and the credits are sized from that rate.
     - ``edges`` (one-step pairs), ``backpressure``
   * - R9
     - minor
     - The brick port's inside budget left out the uncertainty (425 ps given, 404 ps true), and the G2 to
       G3 select was costed too small.
     - Budget table corrected in the specification.
     - placed timing at SS
   * - R10
     - serious
     - Transpose: four sub-rays under one voxel of spread hit one accumulator each step, so a merge width
       below 4 capped transpose at 0.50 with no margin, and a per-bank merge of up to 32 contributions
       costs about 61,000 cells.
     - The four lanes of a group sum their contributions per window voxel first, so each accumulator gets
       at most one sum from each group.
     - model statistics; ``workload`` transpose figure
   * - R11
     - serious
     - Lane-by-lane gather cost about 22,000 cells and a 32-request arbiter 11,000, about 117,000 in all.
     - Gather by group window (nine entries a group, 18 requests), units re-costed for AND-OR selects; a
       first synthesis over about 100,000 cells sends the outliers back for redesign.
     - first synthesis cell count by unit (runs/)
   * - R12
     - moderate
     - Arbitration and the 150 um trip to the bank address registers in one cycle came to about 725 ps
       against 688.
     - The grant is registered at the arbiter (A), and A to G0 is wire only.
     - placed timing at SS
   * - R13
     - serious
     - Forward, 512 channels a row: after the view's last sample the blur flushed the last row against a
       zero row without popping its FIFO, so stopping the pop did not stop it. With ``proj_out_ready`` low
       for 100 cycles the output queue of about ten entries overflowed and about 90 samples were lost.
     - Every blur step that can produce an output, flush steps included, issues only when the output queue
       has room for it and for every output already in the blur pipeline.
     - ``backpressure`` (long stop inside a flush); an assertion on the output queue's write
   * - R14
     - serious
     - Forward: three small views with output back-pressure. View 2's first descriptor reached the queue
       head while the blur was still on view 0, and its kernel overwrote view 1's, so view 1 was blurred
       with kernel 2. In transpose the blur switched kernel before the next view's fetch and used a stale
       kernel.
     - The next-kernel register has a valid bit. A fetch waits for it to be empty and holds that view's first
       pair; the blur starts a view only with a valid next kernel.
     - ``views`` (four views of 2 x 2 channels, forward and transpose, with a long output stop at the end
       of each view)
   * - R15
     - serious
     - Nothing ordered a brick fill, drain or clear against accepted descriptors, so fill writes met gather
       reads at single-port banks or replaced voxels that queued rays still needed, and a drain or clear
       after the last descriptor lost sums. Tests that wait for idle pass.
     - A fill starts only with the queue empty and nothing in flight; a clear or drain waits for the
       descriptors accepted before it, write-backs included, and holds the descriptor and fill ports from
       its arrival; dispatch is held while any of them runs. Stated at the ports in the interface document.
     - ``fwd_brick`` (first descriptor with the first fill beat), ``backpressure`` (DRAIN while descriptors
       are queued, a fill offered right behind queued descriptors), and a port check in every run
   * - R16
     - serious
     - Transpose, z-dominant view: the four footprints of a group cover all nine words of the 3 x 3 window,
       in nine banks, read in one slot, but the scatter network was sized for six word updates a group, so
       three words had no path for their sums.
     - The scatter network carries nine entries a group in every view.
     - ``tr_pass``, ``edges`` and ``faces``, whose transpose cases hold 30 z-dominant steps on which a
       group touches nine words

Revision 2
----------

Revision 2 (``STATUS.SATURATED`` and the new ID) was reviewed by working its cases cycle by cycle through
the patched RTL and by evaluating every spare-cell equation of the ECO against that RTL. The snapshot
crossing and its bound of 12 pclk cycles, each reset alone and both, a clear meeting a snapshot with and
without a saturation, and a saturation just after each reset behave as the specification (Groundsel
projector slice, Revision 2) and the interface document (Groundsel interface, Saturation flag) state, and
the ECO's logic equals the RTL's, so the rows below concern how the ECO is built and described.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - minor
     - The specification (Revision 2 cell table, and Clocks) puts bit 71 of the status held word on the
       held word's gated clock and counts about fifteen gates, with a tie cell for ID bit 0. The ECO takes
       a spare flop on the free-running clk tree instead and holds it with an AO22 on the gate's enable and
       two inverters, so the bit is clocked on every core edge. It uses 20 gates (7 INV, 4 NAND2, 4 NOR2,
       3 OAI21, one AOI21 and one AO22) and no tie cell. The logic is the same, but the layout breaks the
       rule that a crossing's held word is clocked only for the source's take, and the table does not
       describe it.
     - Describe the ECO as built in the Revision 2 table and in Clocks (a free-running flop with a hold
       multiplexer, 3 flops and 20 gates out of the 80 spare groups). Moving the spare flop's clock pin
       onto the held word's gated clock net would save three gates, but it changes a clock net after the
       tree was built.
     - the specification's Revision 2 section now gives the ECO as built; sign-off's equivalence check
       (run e1)
   * - V2
     - minor
     - The ECO keeps the spare names of the three new flops. The equivalence check of the revision 2 ECO
       netlist against the resynthesized patched RTL lists ``u_ctrl.saturation_pending``, bit 71 of
       ``u_status_cdc.src_word`` and ``u_apb.saturated`` as registers without partner, and the three spare
       flops that hold them as well. That check ended inconclusive, for other causes too, and the points
       that rest on these registers (STATUS bit 6 and the pending logic) were not compared in full. The
       specification expects the kept polarity to be enough for pairing.
     - Rename the three spare flops in the ECO script to the register names that synthesis gives the
       patched RTL, or give the equivalence check these three pairs.
     - sign-off's equivalence check (ECO netlist against the resynthesized patched RTL), which pairs
       them and passes (run e1); the equivalence checker of the flow stays inconclusive on them (Tools
       notes, Functional ECO)
   * - V3
     - minor
     - The ECO finds the STATUS decode by its synthesized net number (``_058924_``) and checks only that a
       NAND3 drives it and that its cone reaches ``apb_paddr[11:2]``. Two other nets of the base pass the
       same check, the decodes of WEIGHT01 (``_019077_``) and KDATA1 (``_019080_``). On a base whose nets
       are numbered differently, SATURATED could land at offset 0x0C and be cleared by writes to WEIGHT01
       without the ECO stopping, although it is meant to stop on a changed base.
     - Check the function of each tapped decode before connecting to it (evaluate its cone for offset
       0x2C, or 0x00 for the ID decode, against every other offset) and stop on any other result.
     - ``flow/groundsel/rev2_eco.tcl`` now evaluates both decodes at all 1,024 indices from the cells'
       Liberty functions; pointed at WEIGHT01's decode it stops ("does not decode index 0x0B"), and on
       the right nets it gives the same DEF byte for byte; sign-off's equivalence check (run e1)
