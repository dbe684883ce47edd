Run c1: DRC windows of revision 3's layout
==========================================

.. generated-by: the tables below are the output of
   python3 scripts/drc_windows.py --def BUILD/groundsel/9_final.def --lef fakeram_256x64.lef
   --lef fakeram_256x128.lef c1=BUILD/signoff/groundsel 1=BUILD/signoff/drc-1 ... 6=BUILD/signoff/drc-6
   (BUILD is the build folder of run c1, the LEF files are the platform's)

Sign-off's drc check cuts the die into 19 x 28 windows of about 9.7 x 9.8 um and runs the deck on 107
of the 532; ``--seed`` draws another set. Besides the draw of c1's own sign-off, the drc check ran by
itself on c1's layout with seeds 1 to 6, two runs side by side, beside the other work of the day::

    signoff run signoff/groundsel.toml --only drc --seed N --out build/signoff/drc-N -j 3

in the checkout from commit f7d5eb3 on, whose build folder held c1's ``1_synth.v``, ``9_final.def``
and ``9_final.gds`` (the check reads only those and the configuration). Sign-off was
version 1.6d. Each run took 46 to 58 minutes on 3 threads.

Results
-------

Every run passed, with no marker in a rule beyond the stock ones. The seven draws together checked 287
of the 532 windows (53.9%). As on the earlier layouts (``r1-drc-windows.rst``, ``r3-drc-windows.rst``),
the draw favours windows over standard cells: 22 of the drawn windows lie mostly over an SRAM macro,
and 114 of the 245 windows never drawn lie over the macros. The last two seeds added 10 windows each,
and the runs stopped there, with 131 windows away from the macros never drawn.

Die 184.896 x 275.130 um in 19 x 28 = 532 windows of 9.731 x 9.826 um

===  =======  ===  =====  ==========  ====  ==============  =============
run  windows  new  union  of the die  drc   markers judged  stock markers
===  =======  ===  =====  ==========  ====  ==============  =============
c1   107      107  107    20.1%       pass  0               71365
1    107      63   170    32.0%       pass  0               72094
2    107      46   216    40.6%       pass  0               69218
3    107      27   243    45.7%       pass  0               69208
4    107      24   267    50.2%       pass  0               71656
5    107      10   277    52.1%       pass  0               73553
6    107      10   287    53.9%       pass  0               72160
===  =======  ===  =====  ==========  ====  ==============  =============

Windows checked (#) and never drawn (.), row 27 north, column 0 west::

    27  ...........#...#...
    26  ..........#........
    25  ......#......#.....
    24  ......#.....#......
    23  ..##..###..#..#....
    22  ..#..##########....
    21  ..############.....
    20  .####.#######..#...
    19  ###########.###....
    18  ############.###...
    17  ###########..##.#..
    16  ################...
    15  ############.####..
    14  .#########.#.#.#...
    13  #########.######.#.
    12  ############.###.##
    11  ############.###.##
    10  ###################
     9  .##################
     8  ###################
     7  ..#####.#.#.#######
     6  ..#.......#....#..#
     5  .......#.##........
     4  ..#....#...#.......
     3  ...#..##..#....#...
     2  ......#...##..#....
     1  ......######.......
     0  ......#####....#...

287 of 532 windows checked, 245 never drawn.

Windows more than half over a macro (19 macros):

===========  ===  ============  =========
windows      all  over a macro  elsewhere
===========  ===  ============  =========
drawn        287  22            265
never drawn  245  114           131
===========  ===  ============  =========

===============  =====  =====  =====  =====  =====  =====  =====
rule             c1     1      2      3      4      5      6
===============  =====  =====  =====  =====  =====  =====  =====
GATE.ACTIVE.S.4  3      3      3      2      3      2      1
GATE.S.1         11     11     0      55     55     11     0
LIG.LISD.S.7     130    152    168    202    162    180    230
LIG.S.4-5        4994   4580   5284   5073   5282   5342   4780
LIG.SDT.S.8      5      0      1      2      0      5      6
M1.S.2           5635   5307   5992   5602   5894   6121   5406
M4.S.3           34     23     31     35     31     44     36
M4.S.4           20     11     17     19     21     26     16
M4.S.5           4226   4142   3496   3912   3856   4136   4011
M5.S.5           1265   1224   913    1117   1125   1073   1206
V0.S.1           111    108    109    131    130    150    133
V1.S.4           10     0      2      4      0      10     12
V2.M3.AUX.2      6511   6419   6568   6456   6418   6373   6668
V4.M5.AUX.2      13462  13482  13556  13618  13422  13340  14044
V5.M6.AUX.2      19867  19284  16583  18003  18023  19557  19241
V6.M7.AUX.2      2372   2657   2472   2355   2640   2695   2489
V7.M8.AUX.2      12709  14691  14023  12622  14594  14488  13881
===============  =====  =====  =====  =====  =====  =====  =====

No marker beyond the stock rules in any run.
