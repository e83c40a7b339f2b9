Top clock tree over seeds and views
===================================

The top placement study of release 1.4 (run record Top placement against small changes of the
partition's view) found the top's ``dsp_clk`` tree between 249 and 387 buffers for placements
of the same design, worth up to 50 uW of the 800 MHz grade's shift power. We ran the top to its
tree over the placer's seeds 1 to 3 on five partition views, found which part of the tree moves,
changed the leaves, and then ran the whole study again on the integrated commit c41293d, which
adds the spare flops on ``fabric_clk``, the ``scan_en`` drivers at the partition pins and the
views' lower load bound on ``scan_en``. On that commit the tree does not hold still within the
bounds, and this record gives the figures and what moves.

Every run is a build folder of its own, made by ``python3 runs/top_clock_tree.py`` (default
``build/top_clock_tree``), which synthesizes the top against the view, places it with
``TOP_PLACE_SEED``, builds the tree and writes the table below. The views are those of releases
1.3, 1.3.1 and 1.2, 800 MHz views without the ``scan_en`` checks, taken as they are (each
release build's partition abstract folder, kept under ``build/earlier_views/rel13``, ``rel131``
and ``rel12``, or where ``--old-views`` names), and this
release's own views of both grades, rebuilt with ``make partition-views`` and
``make GRADE=900 partition-views``. Seed 1 is the placer's default, so the own views at seed 1
are the default builds (the same tree database, byte for byte). Figures after the tree come from
``flow/clock_tree_report.tcl`` (placement parasitics, SS, late rising arrival) and the shift power
from ``flow/stage_power.tcl`` (TT, every net at 0.5).

First pass
----------

The top's ``dsp_clk`` net has 3,223 sinks: the registers, the spare flops and the four partition
clock pins, with the memories held off the tree until it stands. About three quarters of the
registers sit behind the 36 clock gates. With the flow of release 1.4 the leaves were closed by
the builder's slew aim and span, so their number followed how the placement spread each gate's
registers, and 15 runs on c630a00 gave 264 to 434 buffers at 800 MHz and 299 to 424 at 900 MHz.
Holding the partition pins or the spare flops off the tree did not narrow that range. We bounded
the leaves by count (32 registers of one gate or of the free registers, within 80 um, BUFx12 at
50 ps) and set the builder's skew limit to 55 ps, the 900 MHz grade's 5% of the period
(specification, Clocking, Top clock tree). On c630a00 with that change the same 15 placements
gave 176 to 191 buffers (8.1% of the mean) and 176 to 181 (2.8%). The 900 MHz shift power still
spread by 25.6 uW against the 20 uW allowed.

Integrated commit
-----------------

On c41293d the top re-synthesizes, so every run places anew. The spread over a grade's runs is
taken as in the plan: the largest less the smallest, against 10% of the mean in buffers and
20 uW in the top's shift power.

============================  ==================  ==================  ==================  ==================
Runs of a grade               800 MHz,            800 MHz,            900 MHz,            900 MHz,
                              first pass          c41293d             first pass          c41293d
============================  ==================  ==================  ==================  ==================
runs (views x seeds)          4 x 3               4 x 3               1 x 3               1 x 3
``dsp_clk`` buffers           176 to 191          165 to 209          176 to 181          187 to 209
spread, of the mean           8.1%                23.6%               2.8%                11.1%
skew at SS, ps                34.2 to 54.4        28.4 to 62.6        41.3 to 47.9        27.3 to 37.0
``fabric_clk`` buffers        7 to 8              7 to 8              7                   7 to 8
top shift power, mW           1.9334 to 1.9524    1.9316 to 1.9586    1.9726 to 1.9982    1.9828 to 1.9890
spread, uW                    19.0                27.0                25.6                6.2
of which clock network, mW    0.2719 to 0.2839    0.2681 to 0.2888    0.2746 to 0.2823    0.2813 to 0.2876
SS setup after repair, ps     23.2 to 44.1        19.0 to 42.9        2.7 to 13.6         5.7 to 17.8
============================  ==================  ==================  ==================  ==================

The script's verdicts::

    800 MHz dsp_clk buffers 165 to 209, spread 44 (23.6% of 186.5): MISSED (10%)
    800 MHz fabric_clk buffers 7 to 8, spread 1 (14.0% of 7.2)
    800 MHz top shift power 1.9316 to 1.9586 mW, spread 27.0 uW: MISSED (20 uW)
    800 MHz dsp_clk skew at SS at most 62.6 ps: MISSED (62.5 ps)
    900 MHz dsp_clk buffers 187 to 209, spread 22 (11.1% of 198.0): MISSED (10%)
    900 MHz fabric_clk buffers 7 to 8, spread 1 (13.0% of 7.7)
    900 MHz top shift power 1.9828 to 1.9890 mW, spread 6.2 uW: met (20 uW)
    900 MHz dsp_clk skew at SS at most 37.0 ps: met (55.6 ps)

Both grades miss the buffer bound, and the 800 MHz grade misses the shift power bound. The
worst 800 MHz run (release 1.2's view, seed 3) also reads 62.6 ps of skew after the tree, 0.1 ps
over the clock tree check's 62.5 ps, on placement parasitics and before the repair and routing.
The 900 MHz runs keep their skew within 37.0 ps against 55.6 ps and their shift power within
6.2 uW.

Every run
---------

Insertion, skew and setup are in ps at SS, the shift power in mW at TT. Leaves are the buffers
that drive a register, a memory or a partition pin.

=====  ======  ====  =======  =======  =========  =======  ==========  ==========  ==========  ==========  ==========  ============  ======  =========
grade  view    seed  dsp_clk  dsp_clk  dsp_clk    dsp_clk  partitions  fabric_clk  fabric_clk  fabric_clk  setup WNS   setup WNS     shift   of which
                     buffers  leaves   insertion  skew     less top    buffers     insertion   skew        after tree  after repair  mW      clock, mW
=====  ======  ====  =======  =======  =========  =======  ==========  ==========  ==========  ==========  ==========  ============  ======  =========
800    rel13   1     209      154      330.7      32.9     +7.6        7           89.5        1.7         -1596.5     31.1          1.9586  0.2888
800    rel13   2     174      143      323.9      55.8     -12.1       7           92.8        1.9         -1110.7     42.9          1.9316  0.2681
800    rel13   3     203      150      338.1      28.4     -1.3        7           103.5       3.4         -1172.9     29.3          1.9437  0.2817
800    rel131  1     203      146      322.4      37.5     +14.0       7           103.2       2.1         -938.1      38.1          1.9516  0.2872
800    rel131  2     188      148      336.3      40.9     -6.9        7           94.8        2.5         -1664.3     32.4          1.9492  0.2799
800    rel131  3     188      146      333.8      37.3     +4.1        7           88.9        1.4         -837.2      19.0          1.9375  0.2789
800    rel12   1     168      137      309.3      37.3     +5.1        8           106.4       2.7         -1285.6     26.1          1.9455  0.2763
800    rel12   2     165      138      314.4      38.9     -0.3        7           89.1        2.3         -1244.9     27.1          1.9455  0.2775
800    rel12   3     171      138      317.3      62.6     +12.2       8           106.9       3.2         -677.5      26.7          1.9536  0.2800
800    own     1     182      149      328.9      40.4     -6.1        7           104.2       3.0         -967.5      42.0          1.9391  0.2749
800    own     2     202      149      324.2      33.2     +2.4        7           105.6       2.0         -1407.0     39.9          1.9580  0.2863
800    own     3     185      145      313.0      46.1     +0.2        7           88.8        1.8         -1156.8     36.2          1.9488  0.2768
900    own     1     187      144      339.3      37.0     -15.0       8           103.9       1.9         -1479.7     17.8          1.9828  0.2813
900    own     2     209      147      321.3      36.0     -1.6        8           102.9       2.4         -1024.8     5.7           1.9874  0.2861
900    own     3     198      145      314.6      27.3     -5.2        7           93.1        2.8         -2525.3     7.8           1.9890  0.2876
=====  ======  ====  =======  =======  =========  =======  ==========  ==========  ==========  ==========  ==========  ============  ======  =========

What moves
----------

We walked every tree from the port and sorted its buffers by what they drive. The leaves still
move, by 17 buffers at 800 MHz in both passes, and most of that follows the view (release 1.2's
runs have 129 or 130 leaves, the others 135 to 146). The larger and newer part is the balancing
above the leaves. The builder brings the free registers and the clock gates with short branches
to the insertion of the latest gated branch, with buffers that drive clock gates and no register
and with chains of single BUFx4 and BUFx6f cells above the free registers' leaves. In the first
pass these came to 29 to 50 buffers at 800 MHz and 33 to 39 at 900 MHz, and on c41293d to 27 to
57 and 43 to 62.

===================================  ==============  ==============  ==============  ==============
``dsp_clk`` buffers by what they     800 MHz,        800 MHz,        900 MHz,        900 MHz,
drive                                first pass      c41293d         first pass      c41293d
===================================  ==============  ==============  ==============  ==============
registers (leaves)                   130 to 147      129 to 146      135 to 138      137 to 140
clock gates, no register             10 to 17        8 to 25         10 to 15        15 to 19
other buffers (above the leaves)     19 to 36        13 to 33        18 to 26        28 to 44
memories, partition pins, spares     7 to 8          8               7               7
all                                  176 to 191      165 to 209      176 to 181      187 to 209
===================================  ==============  ==============  ==============  ==============

The balancing depends on where the placement puts the gates and their registers at large. In
release 1.3's view at seed 1 (209 buffers) 25 buffers drive clock gates and no register, and the
CORDIC's stage gates sit on nine of them, one or two gates each, three of them within 20 um of
each other. At seed 2 (174 buffers) the same stage gates share three buffers with other gates, up
to nine gates on one. A phase broadcast gate's 32 registers (16 anchor and 16 slope registers)
still take up to five leaves, as the placement puts the two halves some 30 um apart. Moving one
register by one site left the tree of release 1.3's view at seed 2 unchanged (174 buffers, two
registers, both directions), so the count does not jump with small moves but follows the placement
as a whole. The first pass's 15 placements came out narrower by the draw, and its 8.1% was not a
bound that a new draw keeps.

Builder inputs tried
--------------------

We rebuilt the tree on the 15 placements of c41293d with one input changed at a time, from the
placed databases of the runs above, and took the same reports.

==========================================  ==============  ==============  ===========  ===========
Change to the tree stage                    800 MHz         900 MHz         worst skew,  shift
                                            buffers         buffers         ps           spread, uW
==========================================  ==============  ==============  ===========  ===========
none                                        165 to 209,     187 to 209,     62.6 / 37.0  27.0 / 6.2
                                            23.6%           11.1%
skew limit 45 or 64 ps in place of 55       same counts     same counts     62.6 / 37.0  27.0 / 10.4
tree built without the data paths' timing   184 to 220,     192 to 227,     43.7 / 36.9  20.2 / 25.2
                                            18.0%           16.6%
leaves within 120 um                        181 to 203,     184 to 199,     47.1 / 58.5  17.3 / 8.0
                                            11.4%           7.9%
leaves aimed at 60 ps                       168 to 185,     172 to 184,     55.4 / 62.0  24.2 / 12.8
                                            9.7%            6.7%
leaves of 16 registers                      239 to 272,     254 to 274,     52.8 / 46.7  19.2 / 16.8
                                            12.9%           7.6%
leaves of 40 registers within 120 um        175 to 197,     176 to 191,     51.3 / 46.6  24.1 / 46.6
                                            11.8%           8.3%
BUFx16f leaves                              173 to 203,     188 to 194,     42.3 / 40.5  22.5 / 4.6
                                            15.8%           3.2%
BUFx2 added to the tree's cells             169 to 195,     182 to 197,     54.8 / 40.0  18.6 / 12.9
                                            14.1%           8.0%
BUFx4 taken from the tree's cells           170 to 197,     177 to 186,     54.8 / 51.5  30.8 / 61.0
                                            14.9%           4.9%
tree cells at most 60 um apart              240 to 290,     253 to 272,     45.4 / 30.0  28.5 / 20.9
                                            19.1%           7.3%
tree cells at most 150 um apart             166 to 209,     188 to 207,     58.8 / 37.1  32.3 / 89.4
                                            23.2%           9.6%
==========================================  ==============  ==============  ===========  ===========

The skew limit leaves the buffer counts and the skew as they are anywhere between 45 and 64 ps, so
the reserve that the first pass found is not what moves the tree now. A second pass that evens out
the standing tree changed no buffer count on the two placements we tried it on. No setting meets
every bound at both grades. The ones that come closest at 800 MHz widen the 900 MHz skew past 55.6
ps (span 120 um, slew 60 ps) or move the spread to the shift power, and we kept none of them,
since none removes the balancing that moves.

Shift power
-----------

At 800 MHz the two extremes are release 1.3's view at seeds 1 and 2, and the clock network makes
up 20.7 of their 27.0 uW. We split the top's shift power after the tree by cell group, on the
same estimate (TT, rate 0.5).

==================================  ==================  ==================  ==========
Top shift power after the tree, uW  rel13, seed 2       rel13, seed 1       difference
==================================  ==================  ==================  ==========
clock tree buffers                  244.5               262.1               +17.6
clock gates                         15.6                18.5                +2.9
registers (3,406)                   820.0               819.3               -0.7
other logic                         657.0               662.5               +5.6
repair buffers                      69.9                70.8                +0.9
hold buffers                        29.3 (925 cells)    30.2 (947 cells)    +0.9
``scan_en`` tree                    76.9                76.7                -0.2
tie cells                           2.7                 2.7                 0.0
==================================  ==================  ==================  ==========

The first pass's 900 MHz miss came from the repair of the data paths, which this rerun does not
repeat. Between its seeds 2 and 3 the registers differed by 9.7 uW with the same 3,403 registers,
because the setup repair after the tree had upsized 45 more of them to SDFHx4 (about 0.43 uW each
in shift against 0.23 uW for SDFHx1) and 29 more to SDFHx2. Registers of the same cell drew the
same power in both runs (0.232 uW for SDFHx1 RVT), so the leaves' slew at the clock pins plays no
part. The logic differed by 12.9 uW, with 27 more cells and about 480 more resized by the same
repair, and the 130 more hold buffers of seed 3 cost only 2.7 uW. The ``scan_en`` tree and the tie
cells are held constant in shift, yet take 77 and 2.7 uW in the estimate, which toggles every net
at 0.5. They are the same in every run, so they add to the level but not to the spread. On c41293d
the three 900 MHz runs upsize about as many registers (47 to 51 SDFHx4 on ``dsp_clk``) and spread
by 6.2 uW. None of this is a fault of the flow, so we changed neither the repair nor the estimate.

Routed runs
-----------

The default build of each grade, on this release's own views at seed 1, was routed by the flow
(``make top-routed``, ``make GRADE=900 top-routed``) and extracted as sign-off extracts it
(``flow/view_parasitics.tcl``), and the power window's shift session
(``flow/power/window_power.tcl``, TT, rate 0.5) gave the top's shift power.

=========================================  ================  ================  ================  ================
Routed top, own views, seed 1              800 MHz,          900 MHz,          800 MHz,          900 MHz,
                                           c41293d           c41293d           first pass        first pass
=========================================  ================  ================  ================  ================
``dsp_clk`` buffers after the tree         182               187               191               181
post-route repair cells                    156               221               126               95
shift power after the tree, estimate, mW   1.9391            1.9828            1.9524            1.9838
shift power routed, top cells, mW          1.9165            1.9535            1.9252            1.9500
of which clock network, mW                 0.2713            0.2786            0.2806            0.2710
sign-off setup / hold, ps                  +6.1 / +20.6      +6.0 / +20.6      +5.7 / +20.5      +5.7 / +20.6
sign-off clock latency, ps                 308.7             329.8             288.7             293.2
sign-off clock skew, ps                    33.4              35.1              44.4              40.8
sign-off clock slew, ps                    33.6              34.9              33.4              31.1
clock tree check at SS / TT / FF, ps       39.4 / 28.1 /     37.9 / 29.7 /     50.7 / n/a /      44.6 / n/a /
                                           21.6              26.0              24.9              26.6
clock tree check bound, ps                 62                55                62                55
=========================================  ================  ================  ================  ================

``signoff run signoff/cpr_top.toml --only clocks,slack -j 4 --out build/so_tree2``, and the same on
``signoff/cpr_top_900.toml`` into ``build/so_tree2_900``::

    PASS  slack        36 of 36 items passed, 98 s
    PASS  clocks       16 of 16 items passed, 228 s
    figures: period_ns=1.25 setup_slack_ns=0.006102 hold_slack_ns=0.02057
    PASS  slack        36 of 36 items passed, 108 s
    PASS  clocks       16 of 16 items passed, 273 s
    figures: period_ns=1.111 setup_slack_ns=0.00604 hold_slack_ns=0.020561

The clock tree check ran at SS, TT and FF on those runs' netlists and parasitics, with the
partition from each grade's sign-off extraction::

    clock_tree cpr_top SS: PASS: dsp_clk cpr_top skew 39.4 ps within 62, ...
    clock_tree cpr_top SS: PASS: dsp_clk cpr_top skew 37.9 ps within 55, ...

The flow's own routed report (``build/cpr_top/reports/routed_func.rpt``) reads -11.7 ps of setup
at SS at both grades. That report times the router's extraction and reads below sign-off, as it
did on release 1.4's layouts (-10.6 and -12.5 ps).

The estimate after the tree reads 22.6 uW (800 MHz) and 29.3 uW (900 MHz) over the routed figure.
With the partitions at release 1.4's 1,874.1 uW each, the routed 800 MHz block comes to 9.413 mW
in shift, 0.992 of release 1.1's 9.487 mW. The worst 800 MHz run after the tree (1.9586 mW)
comes to 9.455 mW even on the estimate, 0.997 of it, so every run leaves the block within its
bound.

The partition is not changed: its databases after global placement, detailed placement, the tree
and the final stage, and its final DEF, are byte for byte those of release 1.4 at both grades.
Only its views were rebuilt, with the lower load bound on ``scan_en``.

A trunk built by the flow
-------------------------

We then tried the structure that the paragraph above asks for, on the same 15 placements of
c41293d, in a working tree that was not kept. A script found the branches on each clock port's
net by query (every clock gate, the free registers, the four partition pins and each memory,
every group but the gates behind a buffer of its own), the builder built the leaves of each
branch on its own (``-clk_nets``, same leaf settings), and the script hung the latest branch (the
partition pins, with some 150 ps of the partitions' own insertion) on a BUFx12 root at the port
and gave every other branch a driver beside a line of BUFx4 stages at the centre of the gates, at
the stage and in the size that brought its sinks closest to the latest branch. Drivers on one
stage within 30 um of each other were merged. A first version that drove the gates from the line
itself gave 120 to 200 ps of skew, since each stage slowed by 40 to 60 ps with its loads.

::

    800 MHz dsp_clk buffers 213 to 232, spread 19 (8.4% of 225.3): met (10%)
    800 MHz top shift power 1.9707 to 1.9921 mW, spread 21.4 uW: MISSED (20 uW)
    800 MHz dsp_clk skew at SS at most 57.8 ps: met (62.5 ps)
    900 MHz dsp_clk buffers 223 to 252, spread 29 (12.4% of 234.7): MISSED (10%)
    900 MHz top shift power 2.0146 to 2.0824 mW, spread 67.8 uW: MISSED (20 uW)
    900 MHz dsp_clk skew at SS at most 40.0 ps: met (55.6 ps)

The trunk held the skew and the partitions' registers within 6 ps of the top's, and setup after
the tree's repair was met in every run. The buffers still spread, by the leaves (146 to 163 at
800 MHz) and the levels that the builder adds within a branch, which follow where the placement
spreads a branch's registers. It also cost clock power: on the default 800 MHz placement the
clock network drew 299.7 uW against 274.9 uW with the builder's tree (213 buffers against 182,
insertion 437 ps against 329 ps), and its worst 800 MHz run came to 9.4885 mW for the block on
the estimate, 1.5 uW over the bound. Routed, the default builds passed sign-off's clocks and slack
at both grades (setup +5.9 and +6.0 ps, hold +20.6 ps, skew 41.2 and 39.4 ps) and drew 1.9555 and
1.9897 mW in shift, 39 and 36 uW more than with the builder's tree. We kept the builder's tree,
since the trunk missed two of the bounds that the builder's tree misses and took most of the
800 MHz shift margin.

Leaves placed by the flow
-------------------------

Finally we let the flow place the leaves itself, in a working tree on d3c7f8d that was not kept.
In the top's tree stage, behind a setting of the level, a script walked each clock from its port
through the clock gates and split the registers of every net (the port's own and each gate's) by
recursive bisection on location, as the ``scan_en`` tree does, into ceil(n/32) groups for its n
registers. Each group got a BUFx12 at its centre. The spare flops stayed on the port's net, as
did the gates and the partition pins, and the builder was then left to build the levels above. ``dsp_clk`` got 112 such leaves in every run (87 behind the 36 gates and 25 over
780 free registers) and ``fabric_clk`` got 7. The memories were hung on afterwards as before.

The builder does not stop at our leaves. It takes their nets as clock nets of its own, and where a
group is wider than its span or misses the slew aim, it splits it, with copies of our leaf buffer
(by default) or with leaves of its own below ours (with gate copies turned off). With the span
lifted to 400 um and no copies it still put 48 to 73 buffers below our leaves to reach 50 ps, and
that number follows the placement as the leaves did before. The groups that a fixed count gives
are wider than those the builder closes by span, so the leaves drive more wire and the clock
network draws more. We ran all 15 placements of c41293d twice, with the leaf settings as they
stand (BUFx12, 50 ps) and with the leaves aimed at 70 ps.

============================  ==================  ==================  ==================  ==================
Runs of a grade               800 MHz,            800 MHz,            900 MHz,            900 MHz,
                              leaves at 50 ps     leaves at 70 ps     leaves at 50 ps     leaves at 70 ps
============================  ==================  ==================  ==================  ==================
``dsp_clk`` buffers           207 to 237          174 to 192          207 to 233          187 to 194
spread, of the mean           13.3%               9.8%                11.8%               3.7%
leaves (112 placed)           155 to 170          140 to 150          163 to 167          143 to 145
skew at SS, ps                29.0 to 47.3        33.6 to 51.6        36.1 to 55.4        47.8 to 51.2
``fabric_clk`` buffers        9 to 17             9                   9 to 16             9
top shift power, mW           1.9626 to 1.9838    1.9435 to 1.9610    1.9943 to 2.0374    1.9806 to 2.0631
spread, uW                    21.2                17.5                43.1                82.5
of which clock network, mW    0.2993 to 0.3137    0.2789 to 0.2883    0.3038 to 0.3136    0.2818 to 0.2903
SS setup after repair, ps     7.7 to 46.6         18.4 to 43.1        15.5 to 30.0        14.4 to 29.5
============================  ==================  ==================  ==================  ==================

The script's verdicts for the leaf settings as they stand::

    800 MHz dsp_clk buffers 207 to 237, spread 30 (13.3% of 225.4): MISSED (10%)
    800 MHz top shift power 1.9626 to 1.9838 mW, spread 21.2 uW: MISSED (20 uW)
    800 MHz dsp_clk skew at SS at most 47.3 ps: met (62.5 ps)
    900 MHz dsp_clk buffers 207 to 233, spread 26 (11.8% of 220.3): MISSED (10%)
    900 MHz top shift power 1.9943 to 2.0374 mW, spread 43.1 uW: MISSED (20 uW)
    900 MHz dsp_clk skew at SS at most 55.4 ps: met (55.6 ps)

and for the leaves aimed at 70 ps::

    800 MHz dsp_clk buffers 174 to 192, spread 18 (9.8% of 183.8): met (10%)
    800 MHz top shift power 1.9435 to 1.9610 mW, spread 17.5 uW: met (20 uW)
    800 MHz dsp_clk skew at SS at most 51.6 ps: met (62.5 ps)
    900 MHz dsp_clk buffers 187 to 194, spread 7 (3.7% of 189.7): met (10%)
    900 MHz top shift power 1.9806 to 2.0631 mW, spread 82.5 uW: MISSED (20 uW)
    900 MHz dsp_clk skew at SS at most 51.2 ps: met (55.6 ps)

At 50 ps the placed leaves miss the buffer bound at both grades and the shift power bound at
both, and the clock network on the default 800 MHz placement draws 304.8 uW against 274.9 uW
with the builder's own tree. At 70 ps the 800 MHz grade meets every bound, with 9.8% against 10%
by the draw of these placements, but the default placement's clock network still draws 284.5 uW,
9.6 uW over the builder's tree. The worst 800 MHz runs leave the block at 9.480 mW (50 ps) and
9.457 mW (70 ps) in shift on the estimate, within the 9.487 mW bound.

The 900 MHz shift spread does not come from the tree. Setup at 900 MHz is repaired after the tree
from some 1,000 to 2,500 ps of negative slack in func mode, and the repair ends in one of two
states: about 40 SDFHx4 registers on ``dsp_clk``, or about 210. The second costs 50 to 80 uW of
shift power, most of it in the registers. It turned up in one of the three 900 MHz runs with the
leaves at 60 ps (42, 39 and 218 SDFHx4) and at 70 ps (46 uW more in the registers alone), and in
two of the three with the trunk above (33, 203 and 213), while the builder's own tree on c41293d
happened to give 47 to 51 in all three. At 50 ps the runs fell between (80, 30 and 104). A tree that moves the 900 MHz arrivals at all can therefore flip the repair, and the
20 uW bound at 900 MHz rests on the repair as much as on the tree.

We also tried the smaller changes below on a few placements each. Each row changes the setup of
the full runs (no copies, span 400 um, spare flops on the port's net, 50 ps) as it names.

==========================================  ===============  ==============  ===========  ===========  ==============
Placed leaves, change                       runs             ``dsp_clk``     worst skew,  shift        clock network,
                                                             buffers         ps           spread, uW   mW
==========================================  ===============  ==============  ===========  ===========  ==============
copies allowed, span 80 um, spares in       800 rel13 x 3    206 to 210      39.3         9.4          0.2930 to
leaves                                                                                                 0.2951
no copies, span 80 um, spares in leaves     800 rel13 x 3    223 to 243      53.0         17.9         0.3031 to
                                                                                                       0.3104
no copies, span 80 um                       800 rel13 x 3    208 to 223      57.6         13.8         0.2996 to
                                                                                                       0.3096
BUFx16f leaves, 50 ps                       900 own x 3      213 to 240      40.6         33.3         0.3476 to
                                                                                                       0.3594
leaves aimed at 60 ps                       900 own x 3      202 to 204      56.7         60.5         0.2916 to
                                                                                                       0.3009
leaves aimed at 70 ps, copies allowed       800 own x 3      188 to 192      56.0         16.0         0.2800 to
                                                                                                       0.2852
                                            900 own x 3      194 to 206      61.1         22.5         0.2827 to
                                                                                                       0.2979
==========================================  ===============  ==============  ===========  ===========  ==============

The copies look steady on release 1.3's view alone and were not tried further, since its three
runs added 32 to 49 copies of our leaf buffers and so split the leaves by the placement in another
way. We kept none of it, and the flow is as it was. Placing the leaves fixes our own
count, but the builder takes the leaves apart again to its span and slew, and a fixed count
costs 10 to 30 uW of clock power at 800 MHz. Holding the leaves would need the builder to build
above them and leave their nets alone, which none of its options did, or the levels above built
by script too, which the trunk above showed to cost more than the margin allows.

These runs built the tree at 6 threads in place of the flow's 8, because the machine was shared,
so their figures set beside the earlier tables carry the builder's draw at another thread count
as well. Nothing was routed, and sign-off was not run.

A tree built whole by the flow
------------------------------

Last, we let the flow build the whole ``dsp_clk`` and ``fabric_clk`` trees of the top itself, so
that the builder only takes them as they stand (its option that keeps a standing tree, rules its
nets and propagates the clocks), in a working tree on 8c3e222 that was not kept. A script found
the sinks on each clock's net by query and built bottom up: the registers of each net (the
port's own and each gate's) in ceil(n/32) groups by recursive bisection on location with a BUFx12
leaf at each group's centre, the leaves behind a gate in levels of at most four up to the gate,
and a trunk of levels of at most four (BUFx24 and BUFx16f at the first two levels, BUFx12 below,
a BUFx24 root at the port). Each sink of the trunk (a gate, a free registers' leaf, a partition
pin) entered the trunk at the level that its delay below called for, estimated from the netlist
alone (35 ps a leaf, 40 ps a level, 45 ps a gate, and a partition pin's insertion from its view),
so the number of buffers follows the netlist and the views and not the placement. The clock
gates were sized up to ICGx5 of their own threshold, as an ICGx1 gave 230 to 260 ps of slew on
the long wires to its leaves. All runs are on one placement, the default 800 MHz build of
c41293d (own views, seed 1), whose builder tree is the first row of the study's own-view runs
above; figures after the tree as there (SS, placement parasitics; shift power at TT, rate 0.5).

==============================================  ===============  ===============  ===============  ===============
Tree on the default 800 MHz placement           builder (kept)   whole tree by    same, leaves     leaves and gate
                                                                 the flow, no     halved to 80 um  branches by the
                                                                 balancing        span, sinks      flow, trunk by
                                                                                  moved by timing  the builder
==============================================  ===============  ===============  ===============  ===============
``dsp_clk`` buffers (leaves)                    182 (149)        150 (117)        215 (150)        185 (119)
top registers at SS, ps                         mean 328.9       285.6 to 409.9   288.5 to 457.1   259.3 to 328.7
spread of the top's registers, ps               40.4             124.3            168.6            69.5
partitions' registers at SS, ps                 \-               302.6 to 315.3   364.3 to 398.3   315.9 to 339.0
clock network in shift, mW                      0.2749           0.2758           0.3393           0.3017
top shift power, mW                             1.9391           1.9440           2.0278           1.9595
SS setup after the tree's repair, ps            42.0             32.6             24.8             28.1
==============================================  ===============  ===============  ===============  ===============

The whole tree by the flow holds its count by construction: 147 ``dsp_clk`` buffers and the three
memory buffers, whatever the placement, with the clock network at the builder's power. It does
not hold the skew. Without balancing by the timer the top's registers spread over 124.3 ps against
the 62.5 ps of the clock tree check. The late ones are the free registers' leaves that bisection
by count gathers from far apart (31 registers over some 100 by 100 um, arriving at 380 to 410
ps), the gate of the anchor registers, which the placement put some 70 um from them, the south
strip at the far end of the longest trunk paths (366 to 378 ps), and the phase broadcast gates,
whose 32 registers each spread over 100 um; the early ones are the CORDIC's stage gates with short
branches (286 to 298 ps). We then halved any leaf group wider than 80 um in half its perimeter,
which adds leaves where the placement scatters registers (150 in place of 117), made each gate with
more than one leaf drive a single buffer at its registers' centre, and moved the trunk's sinks by
the timer, one level up where late against the median and one down where early, each move kept
only where it brought the sink's registers closer and left no buffer without loads. The moves did
not converge: over four rounds the median rose from 348 to 383 ps, since each sink moved down
loaded the deeper nets, and the registers spread further (168.6 ps). With the leaves and gate
branches built by the flow and the trunk left to the builder on the port's net alone, the skew
came to 69.5 ps and the clock network drew 27 uW more than the builder's own tree, with 45 trunk
buffers that the builder sets by the placement.

So a structure that the netlist fixes holds the count, and the skew then needs a balancing that
the builder does by adding buffers where the placement asks for them, which is what moves the
count. We kept the builder's tree. The working tree's script is not in the repository, and none of
these trees was routed or signed off.

What is open
------------

The tree misses the buffer bound at both grades (23.6% and 11.1% of the mean against 10%) and
the 800 MHz grade misses the shift power bound (27.0 against 20 uW), with one 800 MHz run 0.1 ps
over the skew bound after the tree. What moves is the builder's work above and within the
branches, which follows the placement, and neither the builder's inputs nor a trunk set by the
flow held it within every bound. Leaves placed by the flow held our count, but the builder split
them again by the placement and the clock network drew 10 to 30 uW more, and at 900 MHz the
setup repair after the tree moves the shift power by up to 60 uW on its own. A tree built whole by
the flow held its count by construction but spread the registers over 124 ps unbalanced, and
balancing it by moving sinks between levels did not converge. The old views are 800 MHz views and were run at 800 MHz only. Only the default build of each
grade was routed, sign-off ran its slack and clock checks alone, and the power window ran its
shift session alone, not its simulation.
