Run r1: DRC windows of the release layout
=========================================

.. generated-by: the tables below are the output of
   python3 scripts/drc_windows.py --def R1/groundsel/9_final.def --lef fakeram_256x64.lef
   --lef fakeram_256x128.lef r1=R1/signoff/groundsel 1=wt-misc-drc-1 ... 8=wt-misc-drc-8
   (R1 is the build folder of run r1, the LEF files are the platform's, the run folders are
   under /var/cache/groundsel)

Sign-off's drc check cuts the die into 19 x 28 windows of about 9.7 x 9.8 um and runs the deck on a
fifth of them, 107 of 532. ``--seed`` draws another set. The release run r1 (commit 30b165c) checked
107 windows. To see more of the layout we ran the drc check alone on r1's layout with seeds 1 to 8,
one run at a time::

    signoff run build/drc.toml --only drc --seed N --out /var/cache/groundsel/wt-misc-drc-N -j 4

``build/drc.toml`` is a copy of ``signoff/groundsel.toml`` whose ``[files]`` name r1's ``1_synth.v``,
``9_final.def`` and ``9_final.gds`` (SHA-256 6bb70ccb...c415ff, as in r1's report). Sign-off was
version 1.6d, and each run took 15 to 19 minutes on 4 threads. We stopped after the eighth seed, as
planned, before the windows covered the die.

``scripts/drc_windows.py`` reads each run's folder. A window's GDS spans the whole die but holds only
the shapes that touch the window, so the script places each file by the extent of its routing vias
and stops if those reach more than 1.5 um beyond one grid cell (seen to stop on a file that held two
windows' shapes).

Results
-------

Every run passed, with no marker in a rule beyond the stock ones. The nine draws together checked
325 of the 532 windows (61.1%). The draw favours windows over standard cells. Of the 136 windows that
lie mostly over an SRAM macro, 31 were drawn, and 105 of the 207 windows never drawn lie over the
macros (the bank rows in rows 2 to 6 and 23 to 27, the blur's three macros in columns 15 to 17). Of
the other 102, about 40 lie in rows 0 to 2 south of the southern banks, and most of the rest lie beside
a macro (about 45 partly over one) or along the east edge.

Die 184.896 x 275.130 um in 19 x 28 = 532 windows of 9.731 x 9.826 um

===  =======  ===  =====  ==========  ====  ==============  =============
run  windows  new  union  of the die  drc   markers judged  stock markers
===  =======  ===  =====  ==========  ====  ==============  =============
r1   107      107  107    20.1%       pass  0               68425
1    107      64   171    32.1%       pass  0               69480
2    107      49   220    41.4%       pass  0               68924
3    107      35   255    47.9%       pass  0               67210
4    107      25   280    52.6%       pass  0               69242
5    107      15   295    55.5%       pass  0               69379
6    107      11   306    57.5%       pass  0               68039
7    107      8    314    59.0%       pass  0               68484
8    107      11   325    61.1%       pass  0               68902
===  =======  ===  =====  ==========  ====  ==============  =============

Windows checked (#) and never drawn (.), row 27 north, column 0 west::

    27  ...........#...#...
    26  ..........#........
    25  ..#...#......#.....
    24  ......#.....##...#.
    23  ..##...###.#.##.#..
    22  ..#.############...
    21  .###############...
    20  ################...
    19  ###########.#####..
    18  ############.####..
    17  ###########..##.#..
    16  ##############.#...
    15  ############.####..
    14  .###########.###...
    13  ########.###.###.##
    12  ############.######
    11  ############.##..##
    10  ###########.#######
     9  ###################
     8  ###################
     7  .##################
     6  ..#...#...##...#..#
     5  .##..###.##....#..#
     4  ###...##...#.#.#..#
     3  ...#..##..#.#..#...
     2  #.....#...##..#....
     1  ......###.##.......
     0  ......######...#...

325 of 532 windows checked, 207 never drawn.

Windows more than half over a macro (19 macros):

===========  ===  ============  =========
windows      all  over a macro  elsewhere
===========  ===  ============  =========
drawn        325  31            294
never drawn  207  105           102
===========  ===  ============  =========

===============  =====  =====  =====  =====  =====  =====  =====  =====  =====
rule             r1     1      2      3      4      5      6      7      8
===============  =====  =====  =====  =====  =====  =====  =====  =====  =====
GATE.ACTIVE.S.4  5      3      3      2      5      5      5      6      5
GATE.S.1         22     11     22     22     33     22     33     22     11
LIG.LISD.S.7     4      94     116    42     24     158    118    68     96
LIG.S.4-5        4690   4052   5163   4642   4759   4604   4683   4634   4107
LIG.SDT.S.8      0      2      3      0      1      1      0      0      2
M1.S.2           4885   4259   5384   4943   4969   4794   4782   4868   4393
M4.S.3           47     56     45     42     36     51     48     38     37
M4.S.4           31     34     21     22     20     27     32     24     17
M4.S.5           4323   4172   3830   3897   4004   4070   3989   3956   4095
M5.S.5           1091   1027   863    966    963    954    1033   976    958
V0.S.1           62     83     113    67     77     118    82     72     71
V1.S.4           0      4      7      0      3      3      0      0      4
V2.M3.AUX.2      6586   6343   6600   6352   6316   6450   6543   6312   6192
V4.M5.AUX.2      13510  13462  13644  13636  13234  13540  13748  13304  13464
V5.M6.AUX.2      18417  18096  15942  16331  17118  17554  17532  17013  17008
V6.M7.AUX.2      2313   2788   2564   2538   2841   2608   2418   2566   2804
V7.M8.AUX.2      12439  14994  14604  13708  14839  14420  12993  14625  15638
===============  =====  =====  =====  =====  =====  =====  =====  =====  =====

No marker beyond the stock rules in any run.

The markers lie in 17 of the stock rules. r1's lay in 15 of them, and LIG.SDT.S.8 (up to 3 markers)
and V1.S.4 (up to 7) appear only in other draws, so the 15 rules that r1's record names are those in
which its markers lie, not the whole stock set.

Not checked
-----------

- 207 windows (38.9% of the die) were never drawn, 105 of them mostly over SRAM macros, which have no
  layout and are checked as their LEF pins.
- Markers in the stock rules were counted, not judged, as in sign-off.
