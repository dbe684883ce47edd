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
       descriptors accepted before it, write-backs included, and holds the fill port from its arrival and
       the descriptor port from the next view boundary; dispatch is held while any of them runs. Stated at
       the ports in the interface document.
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

1.5 GHz speed grade
-------------------

The plan's section 1.5 GHz speed grade (the projection output stage, the correction register's gate,
the port branches of the tree, the tree plan and the budgets at 666 ps) was reviewed before its RTL
was committed, by working cases through it. The output stage was run in a harness of its own against a
FIFO model (eight seeds of 200,000 cycles in two-state simulation and 20,000 in four-state, with long
stalls, ready while not valid and resets), the queue and stage under the blur's credit rule (nine runs),
and the two reset synchronizers with pulses shorter than a cycle and releases one cycle apart (368
resets). None of these found a fault: no sample was lost, repeated or reordered, data held in every
stalled cycle, ``in_ready`` changes only at an edge, and ``proj_out_valid`` was never high at an edge
with ``rst_n`` low. A broken copy of the stage was caught at cycle 15. The locked testbench passed eight
of its runs at 0.666 ns in four-state simulation. The rows below are what the review found.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - The window table added the 10 ps by which the port registers were to be clocked ahead to the
       setup side of the input paths. A register clocked earlier gets less time, so the setup side
       from ``proj_out_ready`` to entry 0 was about 114 ps, not 134, against a path of 60 to 110 ps.
     - The table now gives both sides at SS and FF with the right sign. Only the registers whose port
       paths are short (the valids, ``room``, ``correction_valid`` and the correction register) are
       clocked 10 ps ahead, for hold. Entry 0, which takes ``proj_out_ready`` and drives
       ``proj_out_data``, stays at the mean, and it holds the complement so that its QN drives the
       port without an inverter.
     - runs k3 (all at -10 ps: -1.7 ps of setup into entry 0) and k7 (entry 0 at the mean: +2.6 ps)
   * - S2
     - serious
     - No run had built the port branch, the first script read a property that the timer does not
       have, and it took the free flops and the registers behind the correction gate into one mean.
       The tolerance was checked on each group's mean only.
     - The registers behind a gate form a group of their own with its own buffer. The clock stage
       now checks every register of each group, late at SS and early at FF, and stops if one lies more
       than 6 ps beyond the group's tolerance from its offset or more than 30 ps from the mean.
     - the clock stage's ``Port clock`` lines in runs k7 and later
   * - S3
     - minor
     - The plan, the flow and the sign-off rule gave the port-register bound as 35, 33.3 and "5% or
       30" ps, and the branch tolerance as 5 or 8 ps with one buffer or two.
     - One figure each: port registers within 30 ps of the mean at every corner (the stricter reading
       of sign-off's rule), a group's mean within 8 ps of its offset, one buffer a group.
     - the plan (Clock tree, scan and Vt, and 1.5 GHz speed grade); the clock stage's check (S2)
   * - S4
     - minor
     - Hold was argued at SS only, but the FF corner binds, and the ECO stage pads every end under 7 ps
       at FF, so hold cells could land on the stage's setup-critical paths.
     - The window table gives FF, and the run records give hold at FF from each projection input.
     - the final run's record (port paths at SS and FF); the census's hold cells at port registers
   * - S5
     - minor
     - ``proj_out_valid`` is still masked with the port's reset copy, and ``proj_in_ready`` comes from
       ``cfg_mode``, two registers that sit about 70 um from the east edge and are not on the branch.
     - Their paths are reported with the other port paths. No east-edge copy of the reset was added,
       since both paths meet with room in the runs below.
     - runs k3 and k7: ``proj_out_valid`` +10.7 ps and ``proj_in_ready`` +6.1 ps at SS in k3, on the
       flow's extracted figures; the final run's record
   * - S6
     - minor
     - Nothing places the stage at the east edge. In c1 the port registers sat 47 to 63 um inside it,
       and in run k7 entry 0 sits 58 to 63 um inside.
     - Not changed: wire is 4 to 10 ps of each projection port path in these runs, and the paths meet.
       A placement region stays the next step if they do not.
     - open; the final run's record gives the port paths
   * - S7
     - minor
     - The Clocks table still said that the correction register loads only on a take. Entry 0 and
       entry 1 and the correction register are clocked on most edges, with no power figure, and the
       stage needs more than the 30 gates the plan counted.
     - The Clocks table gives the new gates. The stage's cells are counted from the final netlist, and
       the grade's power is read from its sign-off run.
     - the plan (Clocks); the final run's record (power, cells)
   * - S8
     - minor
     - The baseline was named g0, a name already used, and had no record.
     - The baseline is run k0, with its record.
     - runs, k0 speed grade baseline
   * - S9
     - minor
     - The bench's cycle count grows from 22,111 to 22,456 with the period alone, with release 1.3's RTL
       too, so the stage does not cause it.
     - The plan says so.
     - the bench's workload run at both periods
   * - S10
     - minor
     - Every bench run of the project used 0.709 ns, so nothing simulated the speed grade's ratio of clk
       to pclk, and the stage has no check of its own beyond one assertion.
     - ``make bench-grade`` runs the twelve runs at the speed grade's period, in CI, and the speed
       grade's sign-off configuration runs the bench at 666 ps. The block-level harness was not taken
       into the project: the top-level bench exercises the stage in every forward run.
     - ``make bench-grade``; sign-off's bench under ``signoff/groundsel-1500.toml``

Revision 3 mends
----------------

The mends of release 1.4 (the command hold at view boundaries, the forward credit loop, ``apb_pready``
in the APB reset, a command's fate at a core reset and the port masks) were reviewed from the plan and
the interface document alone, by working cases through them by hand, cycle by cycle where it matters.
Nothing was simulated for the review. Where a finding did not hold against the RTL, the row says why
and which run shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - A minimum ``rst_n`` (2.2 ns) between two pclk edges. The command crossing's request flop clears
       from the APB side's registered copy of the core reset, one pclk edge after the synchronized copy
       asserts, and the synchronized copy can release at that same edge. ``req`` could then pulse for
       the two flops' difference in clock-to-output, and the core end, already out of reset, take the
       command a second time.
     - ``req`` is also gated by the registered copy, so it stays low until the flop has cleared
       (``cdc_handshake``).
     - reasoning only, since a zero-delay simulation cannot show the pulse; ``reset_min`` (resets in
       each cycle of a crossing) and ``cmd_reset`` still pass
   * - D2
     - serious
     - The ports' reset copy releases an edge before the core's. The review asked whether a unit's
       ready could then be high while the unit is still in reset.
     - None needed. Every unit ready that reaches a port is low while its unit is in reset (brick_io
       and the descriptor queue gate it with their reset, and ``proj_in_ready`` follows the mode, which
       the reset sets to forward). The units' input valids and output readies are gated with the ports'
       copy, so a take equals a pin transfer whichever copy releases first.
     - ``port_reset`` (each copy forced an edge late, descriptor and fill beat)
   * - D3
     - serious
     - A command taken in the same cycle as a descriptor transfer that opens a view, or as the one that
       closes it. If the hold read the view flag before that transfer, the port would close inside the
       view (a hang at 8 lanes) or one view late.
     - None needed. The queue registers the hold from the view flag's next value, which counts the
       transfer of the same cycle. The interface document says so under Descriptor port.
     - ``commands`` (APPLY at a view boundary right after the next view's first descriptor)
   * - D4
     - serious
     - The plan's workload figures, 0.987 and 0.496, read as if they were at 8 lanes.
     - None needed. They are measured at 4 lanes, where the bars scale to 0.6 and 0.25 (1.974 and 0.992
       scaled to 8 lanes). The 8-lane build measures 1.841 and 0.949.
     - ``workload``; the 8-lane build's ``workload`` run
   * - D5
     - serious
     - A CMD write whose setup phase starts as the core reset is released. If the refusal and the
       command state saw the reset at different edges, the write could end OKAY with no command and
       DROPPED clear.
     - None needed. Both are registered at the setup edge from the same sample of the synchronized
       core reset, so a write either ends with ``pslverr`` or is taken.
     - ``cmd_reset`` (88 reset times a command), ``reset_min``
   * - D6
     - serious
     - At 8 lanes one-step pairs give one result a cycle, the blur's rate, which is 1.0 channel-step a
       cycle and not LANES/4.
     - None. The blur takes one sample a cycle, so one-step pairs cannot go faster. The workload bars
       of the requirements are met (D4).
     - ``dispatch`` (the blur's rate), ``workload``
   * - D7
     - moderate
     - The corrections-ahead rule said 16 corrections, the input FIFO's old depth.
     - The rule gives the FIFO's depth, 19 entries with 4 lanes and 21 with 8.
     - the interface document (Projection port)
   * - D8
     - moderate
     - A KERNEL taken while a view is open, before the view's kernel is fetched. The Descriptor port
       section said the command runs after the view, but the word is written at once and the view gets
       it.
     - The interface document states that a KERNEL is written within a few cycles of its take and that
       a view whose kernel has not been fetched gets the new word.
     - the interface document (Descriptor port, Where requests meet)
   * - D9
     - moderate
     - The DROPPED window after the registered copy of the core reset. The review asked whether a reset
       between the two pclk edges of the acknowledge now leaves DROPPED clear for a dropped command.
     - None needed. The acknowledge's synchronizer is cleared by the synchronized copy, which asserts
       at once, and the window is unchanged.
     - ``cmd_reset`` (sweep over the access phase and after it), ``reset_min``
   * - D10
     - moderate
     - The masks on ``proj_out_ready`` and ``brick_out_ready`` add a gate to the projection port's path,
       and no budget was given for it.
     - Kept, so that an output is never taken at a unit while its pin is masked. The layout meets the
       port budget with it (run d2).
     - run d2's sign-off (slack)
   * - D11
     - moderate
     - Corrections accepted for a view that has not started keep STATUS.IDLE at 0. A host that waits
       for IDLE after an APPLY before offering that view's descriptors waits for good.
     - The interface document tells the host not to wait for IDLE between a view's corrections and its
       descriptors.
     - the interface document (STATUS)
   * - D12
     - minor
     - An APPLY of forward mode with corrections of a later transpose view in the input FIFO leaves
       them to be taken as forward results, and the credits no longer match the free entries.
     - None in the RTL. The interface document forbids that order, which no transpose pass needs.
     - listed as a rule of use; no test
   * - D13
     - minor
     - The credit derivation read as if 20 credits failed without conflicts at 8 lanes.
     - The plan's Pair dispatch says that the 21st credit covers a pair held back by an extra arbiter
       slot.
     - ``dispatch`` (8-lane build, two steps a descriptor)
   * - D14
     - minor
     - ``presetn`` asserted just before the edge that completes an access, within the master's setup
       time, makes ``apb_pready`` fall at that edge.
     - None. The reset is asynchronous and the master sees either an ended or a waiting access, as with
       any asynchronous reset of an APB slave.
     - ``apb_reset`` (accesses at several offsets of the reset)
   * - D15
     - minor
     - Where requests meet listed a command written while a clear or drain runs, but not one written
       while another command is still pending.
     - The row covers both.
     - the interface document (Where requests meet)
