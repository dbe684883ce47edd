Run r1: power and cells of release 1.0
======================================

Release 1.0 (commit 30b165c, signed off by run r1) draws 127.9 mW at TT on the workload. That is an
estimate, because 104.5 mW of it is the 19 SRAMs, of which 75.0 mW comes from the fakeram views' power
tables and 29.5 mW is what the sign-off configuration adds as the specification's assumed 1.5 mW a
256x64 macro and 2.5 mW for the 256x128. The 23.4 mW outside the macros is the part the layout and the
RTL decide, and more than half of it goes into clocking. The tree, the SRAM clock buffers and the 178
clock gates take 6.49 mW, and the clock pins of the 14,991 registers take another 6.27 mW (estimate), so
12.8 mW of 23.4 is clock. Logic from synthesis takes 6.10 mW, setup and slew repair 2.64 mW, and the
register data and outputs 1.68 mW. The 6,503 hold buffers are 6.3% of the cells but only 0.25 mW.

The largest single item is a register group that is clocked on every edge and rarely loaded. The
bank read registers ``u_buffer.g_bank[*].u_bank.read_word`` (1,024 bits, G2 in the bank) take the SRAM
word on every edge of ``clk`` without a gate, while their bank reads on 7.4% of edges (the macro's
``ce_in`` duty less its ``we_in`` duty, averaged over the 16 banks). Their clock pins take 1.81 mW, which
is 28.8% of all register clock-pin power and 7.7% of the power outside the macros. The blur's SRAM
read registers (``kernel_read``, ``row0_read``, ``row1_read``, 236 bits) behave the same way and take
another 0.42 mW, so the registers behind the 19 SRAM outputs take 35.5% of the register clock-pin
power. Leakage is 2.83 mW, and 2.45 mW of it is in the fakeram views. Of the 0.38 mW in standard
cells, the 27,721 SLVT cells (27.0% of cells) leak 0.27 mW, 6.6 times an LVT cell on average.

How the figures were made
-------------------------

``make power-breakdown`` (``scripts/power_breakdown.py``) reads a sign-off run's folder: the power of
each instance at TT on the workload, the workload's toggle rate and duty of every pin, the final DEF
and the sign-off figures. It runs the census (``make census``) on the placed and final DEF of the same
layout for the cause of each cell added after placement. For r1 it ran on r1's own folders, with
``R1`` standing for r1's build folder::

    make power-breakdown SIGNOFF_DIR=R1/signoff/groundsel \
        CENSUS_PLACED_DEF=R1/groundsel/5_place.def CENSUS_FINAL_DEF=R1/groundsel/8_vt.def

No layout or sign-off was run for this record. The script checks that the power table, the final DEF
and the census hold exactly the same instances, and it stops on a missing file or section or a line it
cannot read. ``make power-breakdown-fails`` shows it stopping on a copy of r1's folder::

    power_breakdown: missing file build/groundsel/power/damaged/activity/activity.tcl
    power_breakdown: build/groundsel/power/damaged/power/instances.tsv:1000: expected 6 fields, found 5

The clock network is found from the nets, not the names. Starting at each clock port's net (``USE
CLOCK`` in the DEF), every cell whose output drives a clock net is followed: with one input it is a
tree buffer, with more it is a clock gate. Every other cell on a clock net is a register or a macro.
This reached all 1,795 clock nets and found 1,615 buffers, 178 gates, 14,991 registers and 19 macros,
the same buffer count as the census names. Nineteen buffers clock SRAMs alone, and 16 of them are the
SRAM arrival buffers that the census names. The other three are ordinary leaves (the kernel store and
banks 8 and 9), so they stay in the tree row.

The clock-pin share of a register is estimated from the registers whose data never moves. For each
master we take the quiet registers, whose other pins toggle on at most 1% of their clock toggles, and
use the median of their internal power over their clock toggle rate as the energy of one clock toggle
(0.627 fJ for SDFHx1 from 1,995 registers). That energy times each register's own clock toggle rate
is its clock-pin power. A least-squares fit of internal power against clock and output toggles over all
14,321 SDFHx1 gives 0.611 fJ, 2.5% lower, so the 6.27 mW may be about 0.15 mW high.

Power outside the macros by class
---------------------------------

Powers are in mW at TT on the workload.

::

    class                              cells   internal  switching    leakage      total
    ------------------------------  --------  ---------  ---------  ---------  ---------
    clock tree buffers                 1,599      2.729      3.174      0.006      5.910
    SRAM clock buffers                    16      0.131      0.279      0.000      0.410
    clock gates                          178      0.132      0.035      0.001      0.168
    registers                         14,991      7.311      0.594      0.043      7.948
      clock pin (estimate)                        6.274                            6.274
      data and output (rest)                      1.038      0.594      0.043      1.675
    hold buffers                       6,503      0.190      0.054      0.008      0.252
    setup and slew repair             12,918      0.579      1.987      0.075      2.641
    port buffers                         821      0.005      0.007      0.002      0.013
    ties                                  64      0.000      0.000      0.000      0.000
    logic from synthesis              65,584      2.647      3.213      0.243      6.103
    outside the macros               102,674     13.725      9.343      0.378     23.446
    macros, Liberty tables                19     72.160      0.360      2.449     74.969
    macros, configured per macro                                                  29.500
    total                                                                        127.914

    Register clock pin: the median internal energy per clock toggle of the quiet registers of
    each master (every other pin toggling on at most 1% of its clock toggles), times
    each register's own clock toggle rate, at most its internal power:
      DFFASRHQNx1_ASAP7_75t_L     0.640 fJ a toggle, from     8 of     8 registers
      DFFASRHQNx1_ASAP7_75t_SL    0.731 fJ a toggle, from     2 of     2 registers
      SDFHx1_ASAP7_75t_L          0.627 fJ a toggle, from  1995 of 14321 registers
      SDFHx2_ASAP7_75t_L          0.594 fJ a toggle, from    81 of   642 registers
      SDFHx3_ASAP7_75t_L          0.579 fJ a toggle, from     1 of    18 registers

    Class sums against the sign-off figures

    figure                    our classes                              ours   sign-off     diff
    ------------------------  ----------------------------------  ---------  ---------  -------
    clock_power_mw            clock tree, SRAM buffers, gates         6.488      6.488   +0.000
    sequential_power_mw       registers                               7.948      7.948   +0.000
    combinational_power_mw    hold, repair, ports, ties, logic        9.009      9.009   +0.000
    macro_power_mw            macros, tables and configured         104.469    104.469   +0.000
    power_mw                  all classes                           127.914    127.914   +0.000
    internal_power_mw         all cells, no configured macro power     85.885     85.885   +0.000
    switching_power_mw        all cells, no configured macro power      9.703      9.703   +0.000
    leakage_power_mw          all cells, no configured macro power      2.827      2.827   +0.000

Sign-off's three figures outside the macros map onto these classes exactly. Its clock figure is every
cell with a clock on an output pin, which is the tree, the SRAM buffers and the gates (1,793 cells).
Its sequential figure is the registers, and its combinational figure is everything else outside the
macros. Its internal, switching and leakage figures leave out the 29.5 mW configured per macro, which
is why they add up to 98.4 mW and not 127.9 mW.

Leakage by threshold voltage
----------------------------

::

    Vt           cells   area um2    leakage   share    nW a cell
    --------  --------  ---------  ---------  ------  -----------
    LVT         74,953    11629.5      0.110    3.9%         1.46
    SLVT        27,721     3371.8      0.268    9.5%         9.68
    macros          19    14044.8      2.449   86.6%   128,899.99
    total      102,693    29046.0      2.827  100.0%

    Fill and tap cells (635,982) are left out; their Liberty leakage is 0.

Clock gating on the workload
----------------------------

A gate's enable rate is its GCLK toggle rate over its CLK toggle rate. Generate copies of a gate are
shown as one row with the mean over their registers and the spread over the gates. The output of
``make power-breakdown`` also lists each of the 178 gates alone.

::

    gate (generate copies as [*])                         clock  gates    regs  enable     min     max
    ----------------------------------------------------  -----  -----  ------  ------  ------  ------
    u_buffer.g_bank[*].u_bank.u_delta_gate.u_icg          clk       16   1,152   0.017   0.016   0.017
    u_buffer.g_bank[*].u_bank.u_g0_addr_gate.u_icg        clk       16     128   0.099   0.098   0.100
    u_buffer.g_bank[*].u_bank.u_g0_data_gate.u_icg        clk       16   1,024   0.040   0.040   0.040
    u_buffer.g_bank[*].u_bank.u_sum_gate.u_icg            clk       16   1,152   0.017   0.016   0.017
    u_buffer.u_gather.g_entry_stage[*].u_gate.u_icg       clk        3     162   0.216   0.216   0.216
    u_buffer.u_gather.g_lane_stage[*].u_gate.u_icg        clk        4     172   0.217   0.217   0.217
    u_buffer.u_gather.g_window[*].u_gate.u_icg            clk        9     144   0.217   0.217   0.217
    u_buffer.u_gather.u_g4_gate.u_icg                     clk        1     291   0.217   0.217   0.217
    u_buffer.u_scatter.u_a_gate.u_icg                     clk        1   1,024   0.217   0.217   0.217
    u_buffer.u_scatter.u_h_gate.u_icg                     clk        1     288   0.346   0.346   0.346
    u_buffer.u_arbiter.u_a_addr_gate.u_icg                clk        1     128   0.433   0.433   0.433
    u_buffer.u_arbiter.u_a_entry_gate.u_icg               clk        1      54   0.217   0.217   0.217
    u_buffer.u_arbiter.u_a_lane_gate.u_icg                clk        1      43   0.217   0.217   0.217
    u_buffer.u_arbiter.u_h_gate.u_icg                     clk        1     188   0.784   0.784   0.784
    u_buffer.u_arbiter.u_w1_gate.u_icg                    clk        1     179   0.784   0.784   0.784
    u_buffer.u_arbiter.u_w2_gate.u_icg                    clk        1     260   0.784   0.784   0.784
    u_proj.g_lane[*].u_lane.u_corner_gate.u_icg           clk        4     384   0.217   0.217   0.217
    u_proj.g_lane[*].u_lane.u_front_gate.u_icg            clk        4     336   0.217   0.217   0.217
    u_proj.g_lane[*].u_lane.u_integral_gate.u_icg         clk        4     128   0.217   0.217   0.217
    u_proj.g_lane[*].u_lane.u_middle_gate.u_icg           clk        4     324   0.433   0.433   0.433
    u_proj.g_lane[*].u_lane.u_sample_gate.u_icg           clk        4     128   0.433   0.433   0.433
    u_proj.g_lane[*].u_lane.u_scaled_gate.u_icg           clk        4      96   0.226   0.226   0.226
    u_proj.g_stepper[*].u_stepper.u_pos_gate.u_icg        clk        1      48   0.433   0.433   0.433
    u_proj.g_stepper[*].u_stepper.u_s0_gate.u_icg         clk        1      91   0.018   0.018   0.018
    u_proj.g_stepper[*].u_stepper.u_s1_gate.u_icg         clk        1      61   0.433   0.433   0.433
    u_proj.u_queue.g_entry[*].u_gate.u_icg                clk        8     976   0.003   0.003   0.003
    u_proj.u_bundle.u_b1_gate.u_icg                       clk        1      34   0.010   0.010   0.010
    u_proj.u_bundle.u_b2_gate.u_icg                       clk        1      67   0.010   0.010   0.010
    u_proj.u_tq_gate.u_icg                                clk        1      72   0.018   0.018   0.018
    u_blur.u_access_gate.u_icg                            clk        1      48   0.028   0.028   0.028
    u_blur.u_column_gate.u_icg                            clk        1      38   0.028   0.028   0.028
    u_blur.u_current_gate.u_icg                           clk        1     108   0.001   0.001   0.001
    u_blur.u_held_gate.u_icg                              clk        1      64   0.015   0.015   0.015
    u_blur.u_input.g_entry[*].u_gate.u_icg                clk       16     528   0.002   0.002   0.002
    u_blur.u_mac.u_product_gate.u_icg                     clk        1     405   0.018   0.018   0.018
    u_blur.u_mac.u_total_gate.u_icg                       clk        1      29   0.018   0.018   0.018
    u_blur.u_mac.u_window_gate.u_icg                      clk        1     288   0.028   0.028   0.028
    u_blur.u_next_gate.u_icg                              clk        1     108   0.001   0.001   0.001
    u_blur.u_pending_gate.u_icg                           clk        1      38   0.028   0.028   0.028
    u_blur.u_previous_gate.u_icg                          clk        1      32   0.015   0.015   0.015
    u_blur.u_queue.g_body[*].u_gate.u_icg                 clk        7     175   0.003   0.003   0.003
    u_blur.u_queue.u_head_gate.u_icg                      clk        1      25   0.608   0.608   0.608
    u_io.g_out[*].u_cg_entry.u_icg                        clk        4   1,024   0.013   0.013   0.013
    u_io.u_cg_words.u_icg                                 clk        1     266   0.048   0.048   0.048
    u_ctrl.u_cg_active.u_icg                              clk        1      60   0.001   0.001   0.001
    u_ctrl.u_cg_kernel.u_icg                              clk        1     136   0.001   0.001   0.001
    u_ctrl.u_cg_staged.u_icg                              clk        1      60   0.001   0.001   0.001
    u_apb.g_kdata[*].u_cg_kdata.u_icg                     pclk       4     128   0.010   0.010   0.010
    u_apb.u_cg_det_cols.u_icg                             pclk       1      10   0.006   0.006   0.006
    u_apb.u_cg_kaddr.u_icg                                pclk       1       8   0.010   0.010   0.010
    u_apb.u_cg_snap.u_icg                                 pclk       1      71   0.171   0.171   0.171
    u_apb.u_cg_weight01.u_icg                             pclk       1      24   0.006   0.006   0.006
    u_apb.u_cg_weight23.u_icg                             pclk       1      24   0.006   0.006   0.006

    By unit: gates, registers behind them and their mean enable rate, registers on the ungated
    clock, and the register clock-pin power (estimate) behind gates and on the ungated clock

    unit                gates    gated  enable  ungated     regs  pin gated  pin ungated
    ------------------  -----  -------  ------  -------  -------  ---------  -----------
    u_buffer banks         64    3,456   0.027    1,136    4,592      0.163        2.005
    u_buffer gather        17      769   0.217       59      828      0.293        0.102
    u_buffer scatter        2    1,312   0.245        0    1,312      0.559        0.000
    u_buffer arbiter        6      852   0.667       51      903      0.989        0.089
    u_proj lanes           24    1,396   0.287        8    1,404      0.694        0.013
    u_proj steppers         3      200   0.244        0      200      0.085        0.000
    u_proj queue            8      976   0.003       20      996      0.005        0.034
    u_proj bundle           2      101   0.010        2      103      0.002        0.004
    u_proj control          1       72   0.018       54      126      0.002        0.091
    u_blur                 34    1,886   0.020      344    2,230      0.066        0.599
    u_io                    5    1,290   0.020       70    1,360      0.045        0.123
    u_ctrl                  3      256   0.001       76      332      0.001        0.132
    u_apb                   9      265   0.052       48      313      0.002        0.006
    crossings               0        0       -      292      292      0.000        0.170
    total                 178   12,831   0.131    2,160   14,991      2.905        3.369

The gates cover 12,831 of the 14,991 registers (85.6%), at a mean enable rate of 0.131. The 2,160
registers on the ungated clock take 3.37 mW, 54% of the register clock-pin power, and 1,136 of them
are in the banks (the 1,024 read registers and the G0 and read-modify-write controls).

Register groups clocked more often than they change
---------------------------------------------------

The table is ranked by idle edges a second, which puts the 100 MHz APB registers below the core's.
The first 25 groups are shown.

::

    Register groups (bit and generate indices dropped) by idle clock edges: clocked is the
    share of the clock's edges that reach a bit, changed the share on which its output changes,
    idle the bits times their difference, per edge of the clock; pin is the clock-pin power
    (estimate) and its share of all registers'

    group                                           clock    bits  clocked  changed      idle        pin   share
    ----------------------------------------------  -----  ------  -------  -------  --------  ---------  ------
    u_buffer.g_bank[*].u_bank.read_word             clk     1,024    1.000    0.100     921.5      1.809   28.8%
    u_buffer.u_scatter.grant_delta                  clk     1,024    0.217    0.008     214.2      0.392    6.3%
    u_blur.kernel_read                              clk       108    1.000    0.001     107.9      0.191    3.0%
    u_buffer.u_scatter.h_sum                        clk       288    0.346    0.046      86.2      0.167    2.7%
    u_status_cdc.src_word                           clk        71    1.000    0.001      71.0      0.123    2.0%
    u_blur.row1_read                                clk        64    1.000    0.011      63.3      0.113    1.8%
    u_blur.row0_read                                clk        64    1.000    0.014      63.1      0.113    1.8%
    u_proj.g_lane[*].u_lane.corner_rest             clk       384    0.217    0.060      60.2      0.146    2.3%
    u_buffer.u_arbiter.h_addr                       clk        72    0.784    0.073      51.2      0.098    1.6%
    u_buffer.u_arbiter.w1_addr                      clk        72    0.784    0.073      51.2      0.098    1.6%
    u_buffer.u_arbiter.w2_addr                      clk        72    0.784    0.073      51.2      0.098    1.6%
    u_buffer.u_arbiter.grant_addr                   clk       128    0.433    0.058      48.0      0.098    1.6%
    u_proj.g_lane[*].u_lane.corner_sample           clk       128    0.433    0.117      40.4      0.096    1.5%
    u_proj.g_lane[*].u_lane.along_u                 clk       128    0.433    0.118      40.3      0.093    1.5%
    u_buffer.u_gather.g4_vox                        clk       256    0.217    0.062      39.7      0.097    1.6%
    u_buffer.g_bank[*].u_bank.g0_data               clk     1,024    0.040    0.006      34.5      0.072    1.2%
    u_proj.g_lane[*].u_lane.along_v                 clk       128    0.433    0.167      34.0      0.094    1.5%
    u_blur.u_input.correction                       clk        33    1.000    0.004      32.9      0.054    0.9%
    u_ctrl.conflict_count                           clk        32    1.000    0.000      32.0      0.057    0.9%
    u_ctrl.step_count                               clk        32    1.000    0.027      31.1      0.055    0.9%
    u_buffer.u_arbiter.w2_entry_ov                  clk        36    0.784    0.003      28.1      0.048    0.8%
    u_buffer.u_gather.g_lane_stage[*].lane_q        clk       172    0.217    0.060      27.1      0.065    1.0%
    u_buffer.u_gather.stage_load                    clk        27    1.000    0.028      26.2      0.047    0.7%
    u_buffer.u_gather.stage_zero                    clk        27    1.000    0.029      26.2      0.047    0.8%
    u_buffer.u_gather.window                        clk       144    0.217    0.041      25.3      0.055    0.9%
    these 25 groups                                         5,538                      2206.5      4.328   69.0%
    all registers                                          14,991                      3416.4      6.274  100.0%

The bank read registers lead by far. Their output changes on 10.0% of edges, more than the 7.4% of
edges that read, because the SRAM model gives an unknown word after an edge without a read, which the
workload simulation appears to settle to a fixed word (bit 0 of bank 0 is low 97% of the time, bit 1
high 92%). A read whose word differs from that one then changes a bit twice. Counted per clock toggle
rather than per edge, the same change rate reads 5.0%. Either way the register is idle on at least 90%
of its edges. ``u_blur.kernel_read`` and the two row buffer read registers are also clocked on every
edge, and they change on 0.1% (kernel) and about 1% (rows) of them. The status word of the crossing
(``u_status_cdc.src_word``, 71 bits) is clocked on every edge and changes on 0.1%.

Cells of the final netlist by kind
----------------------------------

Cells that synthesis made are sorted by master and connectivity, and cells added later keep the cause
that the census names. The inverters driven straight from a flop's QN (7,862) give a Q to registers
whose only output is QN. The 10 flops without scan are the reset synchronizers.

::

    kind                                made by             cells    area um2
    ----------------------------------  ---------------  --------  ----------
    scan flops                          synthesis          14,981      5470.5
    flops without scan                  synthesis              10         3.8
    clock gates                         synthesis             178        46.7
    inverters, from a flop QN           synthesis           7,862       360.5
    inverters, other                    synthesis           8,899       416.6
    buffers                             synthesis              48         3.5
    other logic                         synthesis          48,775      6669.5
    ties                                synthesis              64         2.8
    ports                               placement             821        61.2
    setup                               placement           6,858       556.5
    slew, length                        placement              43         3.9
    clock tree                          clock tree          1,599       290.2
    clock tree: SRAM buffers            clock tree             16         4.2
    hold: SRAM address                  after placement        23         2.0
    hold: SRAM enables (ce, we)         after placement         1         0.1
    hold: SRAM write data               after placement       381        30.7
    hold: other (combinational load)    after placement     1,006        83.5
    hold: output ports                  after placement         2         0.1
    hold: port registers (input to D)   after placement       774        56.8
    hold: register D pins               after placement     2,970       246.1
    hold: scan shift (SI)               after placement     1,346       107.9
    setup                               after placement     6,017       584.0
    macros                                                     19     14044.8
    total                                                 102,693     29046.0

    Clock tree by connectivity: 1,615 buffers, 178 gates, 14,991 registers and 19 macros
    on 1,795 clock nets; 19 buffers clock SRAMs alone, 16 of them the SRAM arrival buffers.

What the method leaves out
--------------------------

- The tree's own power (6.32 mW with the SRAM buffers) is not shared out over the registers it feeds,
  so the saving from gating a group would be larger than its clock-pin figure by part of its leaf
  buffers' power. The tree's switching power includes the clock pins' capacitance.
- The clock-pin energy is one median a master. It ignores the clock slew at each pin, and the fit over
  all registers puts it 2.5% lower.
- Idle edges count output changes, not loads. A register loaded with the value it holds counts as
  idle, so the ranking overstates what an enable could gate. For the bank read registers the SRAM
  model's unknown output has the opposite effect (see above).
- The activity comes from one zero-delay workload simulation, so glitches are not counted, and the
  power is at TT alone. SRAM power is the fakeram views' and the specification's assumed figures, so
  every total that holds the macros is an estimate.
- Hold buffers are named by the endpoint class that most of their loads belong to, and cells from
  placement and later by their instance names, as in the census.
- Fill and tap cells have no leakage in the Liberty tables and are left out.
