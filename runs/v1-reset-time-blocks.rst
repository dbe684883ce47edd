Run v1: the testbench's reset-time blocks on release 1.2
========================================================

The testbench keeps the time of the latest change of each reset, and two of its checks read it: the
CORE_RESET check of every STATUS read, and the wait that holds ``presetn`` at its minimum length in
``reset_min``'s trials of ``rst_n`` inside ``presetn``. In the locked testbench of release 1.2 (commit
657250d) the times come from two blocks that wait on the level, ``always @(rst_n)`` and ``always
@(presetn)``. Under Verilator neither block runs, so both times stay 0 (Groundsel integration, section
What sign-off did not judge). Revision 2's testbench made both blocks edge-sensitive, and revision 3's
testbench keeps them so. Run v1 measures what that change alone does on release 1.2's RTL.

What was run
------------

The sources of 657250d were taken with ``git archive`` into a folder outside the checkout, in two
copies. One has the locked testbench as committed. The other has the same testbench with only the two
blocks changed, as revision 2's testbench patch writes them::

    always @(posedge rst_n or negedge rst_n)
      rst_n_changed = $realtime;

    always @(posedge presetn or negedge presetn)
      presetn_changed = $realtime;

Both benches ran under Verilator 5.046 (``verilator --version`` gives ``Verilator 5.046 2026-02-28 rev
conda-forge build 0``) with the options of ``tb/tb.mk``, except that the model's C++ was compiled at
-O0 in place of -O1. The testbench's main process becomes a single C++ function in a 33 MB file, which
took 22 minutes to compile at -O1 and 2 minutes at -O0. The option changes only compile time and speed.
Each build ran the eleven runs of release 1.2 with ``+period_ns=0.709``, up to three side by side. On
657250d's RTL every run passed on both benches.

The faults are the patches in ``tests/faults/``, applied to 657250d's RTL with ``patch -p1``. The nine
port faults change ``rtl/groundsel.sv`` alone, one for each row of the testbench's table (Groundsel
top-level testbench, section Faults the bench was seen to catch). They apply with offsets of up to six
lines, and ``drain_beat_bit`` and ``pslverr_never_raised`` with a fuzz of one line. ``core_reset_late``
was ported by hand, because release 1.2's STATUS has no SATURATED bit.

For the measurements of ``presetn`` and CORE_RESET below, a further copy of each bench was given prints
of its own: the length of ``presetn`` in each trial of ``rst_n`` inside ``presetn``, and at every STATUS
read the time since the latest ``rst_n`` edge and whether each CORE_RESET check was armed. The prints
are not part of the testbench.

Faults
------

Both benches caught each of the nine port faults, in the same runs and with the same first message.
The only difference is the cycle of the failure in ``reset_min``, which comes later with the
edge-sensitive blocks because ``presetn`` is now held longer in two earlier trials (see below).
``core_reset_late`` passed both benches (see A late CORE_RESET).

======================== ===================================== ==========================================
fault (patch)            runs that failed, both benches        failing check in the table's run
======================== ===================================== ==========================================
``proj_out_word_bit``    every run but tr_pass                 fwd_brick: ``fwd_brick output 5: expected
                                                               000000000005ca59, got 000000000005ca58``
``brick_in_ready_gap``   every run but tr_pass                 fwd_brick: ``brick_in_ready is low after
                                                               512 of 1024 fill beats``
``proj_out_data_unheld`` views, backpressure, reset_min        backpressure: ``data changed while
                                                               waiting: 000000000001f054 then
                                                               000000000001f055``
``desc_ready_in_reset``  every run                             resets: ``ready is 1 while rst_n is low``
                                                               on ``desc`` at power-up (clk cycle 2)
``pslverr_never_raised`` backpressure, resets                  resets: ``write of 028 (data 00000001)
                                                               ended without the expected pslverr``
``dropped_never_set``    reset_min                             reset_min: ``rst_n in cycle 0 of a KERNEL
                                                               crossing: the KERNEL command was lost and
                                                               DROPPED is not set`` (clk cycle 20710
                                                               locked, 20766 edge-sensitive)
``drain_beat_bit``       every run but reset_min               tr_pass: ``tr_pass drain beat 5`` differs
                                                               in bit 0
``idle_stuck_high``      every run but fwd_brick and reset_min backpressure: ``OP 1, IDLE 1 while a drain
                                                               waits on brick_out_ready``
``conflicts_one_higher`` resets                                conflicts passes; resets: ``read of 034
                                                               with pslverr returned 00000001, not 0``
``core_reset_late``      none                                  none
======================== ===================================== ==========================================

Two rows behave otherwise than the table says. ``desc_ready`` forced high during the core reset already
shows at power-up, so every run fails in its first cycles. CONFLICTS read one higher at every read is
not seen by the conflicts run, whose check compares the counter before and after each case, so the
offset cancels. Only the read during ``rst_n`` in ``resets``, which must return 0 with ``pslverr``,
catches it.

Trials of ``rst_n`` inside ``presetn``
--------------------------------------

Of the eight random-start trials of ``reset_min``, the fourth and the eighth assert ``rst_n`` inside
``presetn``. The prints of the measuring copies give the pulse lengths::

    locked blocks
    PROBE rst_n inside presetn: presetn low from 8526.512 to 8542.039 ns (15.527 ns, minimum 30), rst_n low from 8539.912 ns for 2.127 ns, presetn_changed 0.000
    PROBE rst_n inside presetn: presetn low from 12857.985 to 12870.112 ns (12.127 ns, minimum 30), rst_n low from 12867.985 ns for 2.127 ns, presetn_changed 0.000

    edge-sensitive blocks
    PROBE rst_n inside presetn: presetn low from 8526.512 to 8556.512 ns (30.000 ns, minimum 30), rst_n low from 8539.912 ns for 2.127 ns, presetn_changed 8526.512
    PROBE rst_n inside presetn: presetn low from 12877.837 to 12907.837 ns (30.000 ns, minimum 30), rst_n low from 12887.837 ns for 2.127 ns, presetn_changed 12877.837

With the locked blocks ``presetn`` was released right after ``rst_n``, after 15.5 and 12.1 ns, about
half of the 30 ns minimum. With the edge-sensitive blocks it is held for exactly 30 ns in both trials.
The testbench's own log differs only in the run's length: ``FIGURE cycles 423733`` with the locked
blocks and ``FIGURE cycles 423789`` with the edge-sensitive ones.

CORE_RESET checks
-----------------

In release 1.2's testbench a STATUS read must return CORE_RESET = 1 once ``rst_n`` has been low for
three ``pclk`` cycles and 0 once it has been high for four, both counted at the end of the access. With
the time stuck at 0 the locked bench counts from the start of the simulation instead.

======================= ======================================= ======================================
check                   locked blocks                           edge-sensitive blocks
======================= ======================================= ======================================
CORE_RESET = 1 required every read that ends with ``rst_n``     a read that ends 30 ns or more after
                        low, from 30 ns of simulated time on    ``rst_n`` fell
CORE_RESET = 0 required every read that ends with ``rst_n``     a read that ends 40 ns or more after
                        high, from 40 ns on                     ``rst_n`` rose
STATUS reads, all runs  3,653                                   3,653
check of 1 armed        1 (resets, 75.07 ns after ``rst_n``     1 (the same read)
                        fell)
check of 0 armed        3,652                                   3,652
======================= ======================================= ======================================

So on release 1.2 the new window moved no check. The testbench makes no STATUS read during the short
``rst_n`` pulses of ``reset_min``, and its earliest read after a release ends 53.695 ns (locked) or
53.134 ns (edge-sensitive) after it, in ``reset_min``. Both rules agree at every read that it makes::

    PROBE STATUS read ending at 9623.267 ns: rst_n 1 for 53.695 ns, CORE_RESET 0, CORE_RESET=1 check off, CORE_RESET=0 check armed, rst_n_changed 0.000
    PROBE STATUS read ending at 9643.267 ns: rst_n 1 for 53.134 ns, CORE_RESET 0, CORE_RESET=1 check off, CORE_RESET=0 check armed, rst_n_changed 9590.133

The ``rst_n_changed 0.000`` of the locked copy confirms that its level-sensitive block never ran.

A late CORE_RESET
-----------------

``core_reset_late`` passes the STATUS bit through one more ``pclk`` flop, so CORE_RESET is set at the
first ``pclk`` edge after ``rst_n`` asserts and cleared at the third edge after the release. An access
whose setup phase starts while ``rst_n`` is low must read 1 (Groundsel interface, section Registers),
so the fault sets the bit one cycle later than the interface allows. On 657250d's RTL neither bench
caught it, and all eleven runs passed on both. The same held for a copy with two flops, which also
clears the bit one cycle later than allowed.

The testbench of release 1.2 makes no STATUS read in the cycles in which either fault shows. A read
registers its data at the end of its setup phase, one ``pclk`` cycle before it ends, so the earliest
read after a release took its data about 43 ns after it, past the fourth edge, and the only read during
a reset took it 65 ns after the assertion. The edge-sensitive blocks change the rule of the check but
not the reads, so by themselves they cannot catch a late CORE_RESET, and the fault stays a miss of
release 1.2's testbench.

Revision 3's testbench adds STATUS reads in the first ``pclk`` cycle of a minimum ``rst_n`` (commit
3236bdc). On revision 3's RTL at commit 9e8772d it caught ``core_reset_late`` in ``reset_min``, but only
in the trial that asserts ``rst_n`` 20 ps after the ``pclk`` edge that starts the read (``CORE_RESET
reads 0 in a read that started with rst_n low``). It caught the two-flop copy in ``reset_min`` and
``saturation``, in all five first-cycle trials and in the reads after minimum resets (``CORE_RESET reads
1 in a read that started three pclk edges or more after rst_n rose``).

Not checked
-----------

The benches ran in the two-state simulator only, with each run's default seed. The four-state
simulator, gate-level runs and sign-off's own bench check were not run on either copy. The timing
figures above come from the measuring copies and not from the testbench itself.
