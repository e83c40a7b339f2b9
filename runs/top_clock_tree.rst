Top clock tree over seeds and views
===================================

The top placement study of release 1.4 (run record Top placement against small changes of the
partition's view) found the top's ``dsp_clk`` tree between 249 and 387 buffers for placements
of the same design, worth up to 50 uW of the 800 MHz grade's shift power. We ran the top to its
tree over the placer's seeds 1 to 3 on five partition views, found which part of the tree moves
and why, and changed the tree so that its size follows the netlist and not the draw.

Every run is a build folder of its own, made by ``python3 runs/top_clock_tree.py`` (default
``build/top_clock_tree``), which synthesizes the top against the view, places it with
``TOP_PLACE_SEED``, builds the tree and writes the table below. The views are those of releases
1.3, 1.3.1 and 1.2 (800 MHz views without the ``scan_en`` checks) and this release's own views of
both grades. Seed 1 is the placer's default, so the own views at seed 1 are the default builds.
Figures after the tree come from ``flow/clock_tree_report.tcl`` (placement parasitics, SS, late
rising arrival) and the shift power from ``flow/stage_power.tcl`` (TT, every net at 0.5).

Where the buffers went
----------------------

The top's ``dsp_clk`` net has 3,223 sinks: 3,215 registers, the four spare flops and the four
partition clock pins, with the memories held off the tree until it stands. 2,435 of the
registers sit behind the 36 clock gates, and the builder builds a subtree behind each gate and
balances it against the rest. With the flow of release 1.4 the 15 runs gave 264 to 434 buffers
at 800 MHz and 299 to 424 at 900 MHz (the memories' three buffers included).

We walked each tree from the port and counted buffers by level and by the sinks below them. Both
the leaves (201 to 315) and the levels above them (54 to 143) moved. A leaf could drive 64
registers, but the leaves held 10 to 15 on average, because the builder closes a cluster at its
slew aim (35.7 ps at SS) and at its span. How the placement spread a gate's registers
then set the number of leaves. A phase broadcast gate's 32 registers, laid along up to 100 um of
the spine, took two to five leaves, and in the 424-buffer run 182 of the arm's 191 leaves were
BUFx6f with at most 21 registers each, against 127 leaves of mixed sizes with up to 35
registers at seed 1. By sinks, the buffers that served only the arm's registers ranged from 112
to 214, the spine's from 45 to 92 and the south strip's from 10 to 37, while the partition pins
took 4 to 8 and the spare flops 1 to 4. Holding the partition pins off the tree left the range
at 243 to 444, and holding the spare flops off left it at 264 to 426, so neither the
partitions' insertion delays nor the spare flops cause the scatter.

The second input that responds is the skew limit. The builder keeps back 48 to 51 ps of its
limit for legalizing and routing, and its log said that this reserve took up the whole of the
30 ps limit and that about 58 ps would leave room (the lines are in tools/README.rst). It then balances every sink as closely as it can and pads the near ones. With a limit of 45 or
60 ps on the same placements, the two largest trees (431 and 421 buffers) came down to 295 and
322 and the rest stayed as they were. Bounding the leaves by count needs the span out of the
way: with 32 registers a leaf, the same 15 placements gave 192 to 226 buffers within 40 um and
173 to 188 within 80 um (trees alone, before the memories' buffers).

Fix
---

The top's settings now give the leaves their size: at most 32 registers of one gate, or of the
free registers, within 80 um, driven by BUFx12 and aimed at 50 ps of slew at SS, so that the
count binds before the span. The builder's skew limit is 55 ps, the 900 MHz grade's 5% of the
period, which is above its reserve. ``flow/cts.tcl`` passes these only where a level's settings
give them, so the partition's tree is built as before. The structure and the insertion each
branch is built to are in the specification (Clocking, Top clock tree). The placer's seed is a
make variable, ``TOP_PLACE_SEED``, whose default of 1 is the placer's own, and it gives the
top's placement of release 1.4 exactly (the same database, byte for byte). In the default
800 MHz build the builder now reports leaves of 32 registers at most aimed at 50 ps, 188
buffers of which 166 are leaves, and at most 49.2 ps of slew at a register.

===============================  ===================  ===================  ===================  ===================
Runs of a grade                  800 MHz, before      800 MHz, after       900 MHz, before      900 MHz, after
===============================  ===================  ===================  ===================  ===================
runs (views x seeds)             4 x 3                4 x 3                1 x 3                1 x 3
``dsp_clk`` buffers              264 to 434           176 to 191           299 to 424           176 to 181
spread, of the mean              54.0%                8.1%                 35.0%                2.8%
insertion at SS, ps              321.9 to 382.0       307.5 to 341.4       325.1 to 369.8       306.8 to 312.7
skew at SS, ps                   20.0 to 46.1         34.2 to 54.4         23.7 to 37.9         41.3 to 47.9
partitions less top, ps          -7.9 to +13.5        -14.8 to +7.1        -7.6 to +4.3         -11.2 to +0.6
``fabric_clk`` buffers           7 to 23              7 to 8               8 to 17              7
top shift power, mW              1.9212 to 2.0056     1.9334 to 1.9524     1.9835 to 2.0410     1.9726 to 1.9982
spread, uW                       84.4                 19.0                 57.5                 25.6
of which clock network, mW       0.2623 to 0.3399     0.2719 to 0.2839     0.2756 to 0.3364     0.2746 to 0.2823
SS setup after the repair, ps    19.7 to 41.3         23.2 to 44.1         10.7 to 21.9         2.7 to 13.6
===============================  ===================  ===================  ===================  ===================

Skew is the spread of the top's own registers and memories, as the clock tree check takes it,
and "partitions less top" is the mean arrival of the partition pins plus the view's clock tree
arc less that of the top's registers. The tree now holds still within 8.1% at 800 MHz and 2.8%
at 900 MHz, and its clock network within 12 and 8 uW. It costs skew, which the 55 ps limit
allows: up to 54.4 ps at 800 MHz against the check's 62.5 ps and up to 47.9 ps at 900 MHz against
55.6 ps. Its larger leaves are slower at the registers, so the tree after repair leaves setup
lower at 900 MHz, which the repair after routing makes up (below).

The 900 MHz grade's shift power still spreads by 25.6 uW, 5.6 uW over the 20 uW asked. The clock
network accounts for 7.7 uW of it. Between seeds 2 and 3 the clock network differs by 0.8 uW,
and the registers by 9.7 and the logic by 15.1 uW, from the placement and the repair of the
data paths, which this change does not touch.

Every run
---------

Insertion, skew and setup are in ps at SS, the shift power in mW at TT.

=====  ======  ====  =======  =========  =======  ==========  ==========  ==========  ==========  ==========  ============  ======  =========
grade  view    seed  dsp_clk  dsp_clk    dsp_clk  partitions  fabric_clk  fabric_clk  fabric_clk  setup WNS   setup WNS     shift   of which
                     buffers  insertion  skew     less top    buffers     insertion   skew        after tree  after repair  mW      clock, mW
=====  ======  ====  =======  =========  =======  ==========  ==========  ==========  ==========  ==========  ============  ======  =========
800    rel13   1     184      320.8      44.5     -1.1        7           88.9        1.9         -1535.7     35.2          1.9453  0.2781
800    rel13   2     176      311.7      52.3     +1.3        7           91.6        1.3         -1525.7     29.3          1.9475  0.2736
800    rel13   3     191      314.1      37.4     -3.2        7           103.7       3.2         -1446.9     35.6          1.9470  0.2773
800    rel131  1     188      326.3      34.2     +7.1        7           103.8       2.4         -839.7      39.2          1.9473  0.2806
800    rel131  2     179      324.0      43.0     -14.8       7           96.3        2.2         -1299.4     35.4          1.9338  0.2719
800    rel131  3     184      341.4      37.5     -14.2       7           87.7        1.9         -1292.0     32.7          1.9334  0.2742
800    rel12   1     191      327.1      35.5     -4.2        8           105.4       2.1         -1538.4     34.5          1.9438  0.2791
800    rel12   2     185      328.5      45.6     -14.1       7           90.2        2.0         -910.8      23.2          1.9493  0.2804
800    rel12   3     178      323.1      54.4     -10.6       8           105.8       4.4         -937.2      31.7          1.9447  0.2751
800    own     1     191      310.3      47.9     -2.1        7           103.3       1.7         -919.2      44.1          1.9524  0.2839
800    own     2     183      314.9      45.7     +6.2        7           103.3       2.4         -834.4      30.1          1.9399  0.2750
800    own     3     181      307.5      47.3     +2.2        7           87.6        1.7         -1499.1     33.9          1.9414  0.2780
900    own     1     181      306.8      41.3     +0.6        7           104.6       2.7         -2315.5     2.7           1.9838  0.2746
900    own     2     176      309.2      44.0     -5.5        7           105.3       2.7         -1035.0     3.4           1.9726  0.2815
900    own     3     178      312.7      47.9     -11.2       7           91.4        3.0         -2301.6     13.6          1.9982  0.2823
=====  ======  ====  =======  =========  =======  ==========  ==========  ==========  ==========  ==========  ============  ======  =========

Routed runs
-----------

The default build of each grade, on this release's own views at seed 1, was routed by the flow
and extracted as sign-off extracts it (``flow/view_parasitics.tcl``), and the power window's
shift session (``flow/power/window_power.tcl``, TT, rate 0.5) gave the top's shift power.

=========================================  ================  ================  ================  ================
Routed top, own views, seed 1              800 MHz           900 MHz           release 1.4,      release 1.4,
                                                                               800 MHz           900 MHz
=========================================  ================  ================  ================  ================
``dsp_clk`` buffers after the tree         191               181               318               n/a
post-route repair cells                    126               95                133               119
shift power after the tree, estimate, mW   1.9524            1.9838            1.9412            n/a
shift power routed, top cells, mW          1.9252            1.9500            1.9115            n/a
of which clock network, mW                 0.2806            0.2710            n/a               n/a
sign-off setup / hold, ps                  +5.7 / +20.5      +5.7 / +20.6      +5.6 / +20.5      +5.6 / +20.6
sign-off clock latency, ps                 288.7             293.2             326.7             317.9
sign-off clock skew, ps                    44.4              40.8              29.6              30.0
sign-off clock slew at TT, ps              33.4              31.1              25.9              24.6
clock tree check at SS / FF, ps            50.7 / 24.9       44.6 / 26.6       n/a               n/a
clock tree check bound, ps                 62                55                62                55
=========================================  ================  ================  ================  ================

``signoff run signoff/cpr_top.toml --only clocks,slack --out build/so_tree``, and the same on
``signoff/cpr_top_900.toml`` into ``build/so_tree_900``::

    PASS  slack        36 of 36 items passed, 96 s
    PASS  clocks       16 of 16 items passed, 238 s
    figures: period_ns=1.25 setup_slack_ns=0.005738 hold_slack_ns=0.020544
    PASS  slack        36 of 36 items passed, 98 s
    PASS  clocks       16 of 16 items passed, 261 s
    figures: period_ns=1.111 setup_slack_ns=0.005739 hold_slack_ns=0.020583

The clock tree check ran at SS and FF on those runs' netlists and parasitics, with the partition
from the release's sign-off extraction (800 MHz) and from the view's extraction, which equals it
but for its date line (900 MHz)::

    clock_tree cpr_top SS: PASS: dsp_clk cpr_top skew 50.7 ps within 62, ...
    clock_tree cpr_top SS: PASS: dsp_clk cpr_top skew 44.6 ps within 55, ...

The flow's own routed report (``build/cpr_top/reports/routed_func.rpt``) reads -13.9 ps of setup
at SS at 800 MHz and -11.4 ps at 900 MHz, against -10.6 and -12.5 ps on release 1.4's layouts.
That report times the router's extraction and reads below sign-off on both releases alike.

With the partitions at release 1.4's 1,874.1 uW each, the 800 MHz block comes to 9.422 mW in
shift, 0.993 of release 1.1's 9.487 mW. The estimate after the tree reads 27 uW (800 MHz) and
34 uW (900 MHz) over the routed figure. The worst 800 MHz run after the tree is the default
build itself, so every run leaves the block within its bound by this margin.

The partition is not changed: its databases after global placement, detailed placement, the
tree and the final stage, and its final DEF, come out byte for byte those of release 1.4 at both
grades after this change.

What was not run
----------------

The study stops at the tree, and only the default build of each grade was routed. The old views
carry no ``scan_en`` checks and are 800 MHz views, so they were run at 800 MHz only. Sign-off ran
its slack and clock checks alone, the clock tree check ran at SS and FF but not TT (the release's
partition extraction has no TT file), and the power window ran its shift session alone, not its
simulation. Spare flops on ``fabric_clk`` were not in these builds, so the study is to be run
again on the integrated commit.
