Run s1: first synthesis at 8 and 4 lanes
========================================

The whole RTL of commit 96749ad was synthesized at the slow corner with the project's synthesis
settings and the hierarchy kept, once at 8 lanes and once at 4 (``make unit-cells LANES=8`` and
``LANES=4``), to count cells by unit against the plan's table. The hierarchy was kept only for this count; the flat
estimate of the same runs gave 125,263 and 84,650 cells.

==================== ====== ========== ==========
unit                 plan   8 lanes    4 lanes
==================== ====== ========== ==========
lane                 20k    41,904     22,647
scatter_network      14k    21,914     11,264
brick_bank (16)      8k     16,405     16,952
gather_network       12k    13,464     6,783
blur (all parts)     6k     12,228     13,863
bank_arbiter         5k     7,496      2,742
brick_io             4k     4,180      4,264
desc_queue           2k     2,024      1,554
ray_stepper          6k     1,102      568
apb_regs             3k     1,027      943
core_ctrl, cdc       1k     1,790      1,774
bundle_sum           1k     708        453
glue and resets             777        637
total                82k    125,019    84,444
==================== ====== ========== ==========

Registers: 18,107 at 8 lanes and 14,543 at 4. The synthesis estimate of the clock was a miss of 285 ps
at 8 lanes and 161 ps at 4, before any layout.

Diagnosis
---------

Every large unit is 1.5 to 2 times its plan figure. Three causes are common to all of them.

- The kit's flip-flops have only a QN output, and synthesis keeps every register in the RTL's polarity
  so that equivalence and scan can pair them. Nearly every register therefore costs an inverter as well,
  about 18,000 cells at 8 lanes, which the plan's table does not count.
- The plan costed the arithmetic as selects. The lanes hold a 25x12 multiplier, a 33x8 and two 24x9
  multipliers each (shared between the modes), and the blur nine 33x12 products. These are most of the
  lane and blur figures.
- The scatter network's per-bank select is 32 outputs by 18 inputs by 32 bits, and the brick banks
  carry three 64-bit delta and sum registers each for the transpose read-modify-write.

Decision
--------

The total at 8 lanes is over the 100,000 that sends outliers back for redesign. The lane payload that
the brick buffer carries from S1 to G4 was cut from 160 to 72 bits, its used width, which saves about
1,500 cells at 8 lanes. No unit was otherwise redesigned in this pass: the remaining excess is spread
over every unit and follows from the arithmetic and the flop polarity above, and the outlier
redesign stays open. LANES is set to 4, the accepted value nearest 85,000 placed cells: about 85,000
synthesized cells at 4 lanes give about 90,000 placed, against about 135,000 at 8 lanes, which would
also pass the 110,000 synthesized cells that a single level fits on this machine's sign-off. At 4 lanes
the core sized from 56% utilization is about 175 by 262 um, close to the plan's 177 by 266 um.
