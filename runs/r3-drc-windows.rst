Run r3: DRC windows of the release 1.1 layout
=============================================

.. generated-by: the tables below are the output of
   python3 scripts/drc_windows.py --def R3/groundsel/9_final.def --lef fakeram_256x64.lef
   --lef fakeram_256x128.lef r3=R3/signoff/groundsel 1=drc-1 ... 14=drc-14
   (R3 is the build folder of run r3, the LEF files are the platform's, the run folders are
   under /var/cache/groundsel)

Sign-off's drc check cuts the die into 19 x 28 windows of about 9.7 x 9.8 um and runs the deck on a
fifth of them, 107 of 532. ``--seed`` draws another set. The release run r3 (commit c054cef, the
layout of f9) checked 107 windows. To see more of the release layout, the drc check ran by itself on r3's
layout with seeds 1 to 14, up to four runs side by side::

    signoff run signoff/groundsel.toml --only drc --seed N --out /var/cache/groundsel/drc-N -j 4

in a clone of c054cef whose build folder held r3's ``1_synth.v``, ``9_final.def`` and
``9_final.gds`` (SHA-256 fe7526d7...600cf, the hand-off GDS of r3). Sign-off was version 1.6d. Each
run took 34 to 53 minutes on 4 threads, with two to four runs sharing the 15 cores, and 4.5 GB. The seeds
stopped at 14, when each of the last eight draws added 4 to 8 windows, before the windows covered the die.

Results
-------

Every run passed, with no marker in a rule beyond the stock ones. The draws together checked
333 of the 532 windows (62.6%). As on release 1.0's layout (``r1-drc-windows.rst``), the draw favours
windows over standard cells: of the windows that lie mostly over an SRAM macro, 40 were drawn, and
96 of the 199 windows never drawn lie over the macros.

Die 184.896 x 275.130 um in 19 x 28 = 532 windows of 9.731 x 9.826 um

===  =======  ===  =====  ==========  ====  ==============  =============
run  windows  new  union  of the die  drc   markers judged  stock markers
===  =======  ===  =====  ==========  ====  ==============  =============
r3   107      107  107    20.1%       pass  0               76850
1    107      61   168    31.6%       pass  0               77171
2    107      42   210    39.5%       pass  0               73543
3    107      32   242    45.5%       pass  0               71720
4    107      20   262    49.2%       pass  0               79247
5    107      11   273    51.3%       pass  0               76633
6    107      10   283    53.2%       pass  0               77809
7    107      5    288    54.1%       pass  0               76433
8    107      8    296    55.6%       pass  0               78146
9    107      7    303    57.0%       pass  0               75618
10   107      7    310    58.3%       pass  0               76332
11   107      5    315    59.2%       pass  0               75479
12   107      4    319    60.0%       pass  0               78635
13   107      8    327    61.5%       pass  0               74158
14   107      6    333    62.6%       pass  0               75380
===  =======  ===  =====  ==========  ====  ==============  =============

Windows checked (#) and never drawn (.), row 27 north, column 0 west::

    27  ..#........##..#...
    26  .#..#.....##......#
    25  ..#...##.....#.....
    24  ..#...#....###..##.
    23  #.##..###.#####.#..
    22  ..#############....
    21  ..############.....
    20  ..###########..#.#.
    19  ################.#.
    18  ############.####..
    17  ###############.#.#
    16  ################..#
    15  #.##########.####..
    14  .###########.###...
    13  ################...
    12  #.##########.####..
    11  .###########.###.##
    10  ###################
     9  .##################
     8  ###################
     7  .##########.#######
     6  ..#...#...##.#.#...
     5  .......#.##........
     4  ###...###..##......
     3  ...#..##..######...
     2  #..#...##.#..##....
     1  ......######.......
     0  .....#######...#...

333 of 532 windows checked, 199 never drawn.

Windows more than half over a macro (19 macros):

===========  ===  ============  =========
windows      all  over a macro  elsewhere
===========  ===  ============  =========
drawn        333  40            293
never drawn  199  96            103
===========  ===  ============  =========

===============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
rule             r3     1      2      3      4      5      6      7      8      9      10     11     12     13     14
===============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
GATE.ACTIVE.S.4  1      1      2      2      1      1      1      0      0      1      0      0      2      1      0
GATE.S.1         22     11     11     11     0      22     33     33     33     22     11     11     22     22     11
LIG.LISD.S.7     36     48     60     92     36     28     52     24     32     32     72     48     72     68     28
LIG.S.4-5        5260   4655   5446   4698   5658   5548   4789   4983   4949   5196   5238   5417   5541   4905   5186
LIG.SDT.S.8      2      0      6      0      0      0      0      0      0      0      0      2      2      6      0
M1.S.2           6023   5445   6275   5502   6258   6375   5450   5798   5753   5970   5948   6266   6370   5793   5873
M4.S.3           55     59     45     52     44     57     59     55     55     59     52     49     49     48     39
M4.S.4           31     31     27     26     30     37     33     31     29     31     32     31     33     34     27
M4.S.5           5387   5260   4648   4686   5166   5106   5582   4814   5094   5134   5269   5000   5074   4909   5270
M5.S.5           1589   1637   1357   1416   1519   1545   1686   1593   1558   1611   1559   1550   1530   1431   1605
V0.S.1           93     73     101    109    91     111    72     80     80     86     98     96     95     85     96
V1.S.4           4      0      12     0      0      0      0      0      0      0      0      4      4      12     0
V2.M3.AUX.2      6573   6452   6546   6297   6500   6372   6604   6363   6211   6416   6604   6545   6631   6652   6539
V4.M5.AUX.2      13494  13548  13548  13580  13530  13334  13916  13250  13402  13312  13986  13564  13776  13912  13372
V5.M6.AUX.2      23089  23117  19726  20313  22360  22135  23832  22091  22088  22814  22168  21832  21883  21126  22778
V6.M7.AUX.2      2377   2554   2388   2340   2725   2498   2406   2580   2818   2398   2365   2213   2744   2269   2247
V7.M8.AUX.2      12814  14280  13345  12596  15329  13464  13294  14738  16044  12536  12930  12851  14807  12885  12309
===============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

No marker beyond the stock rules in any run.

Not checked
-----------

- 199 windows (37.4% of the die) were never drawn, 96 of them mostly over SRAM macros, which have
  no layout and are checked as their LEF pins. The rest lie mostly beside a macro or along the die's
  edges (the map above).
- Markers in the stock rules were counted, not judged, as in sign-off.
