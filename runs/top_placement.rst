Top placement against small changes of the partition's view
=============================================================

Release 1.3.1's top came out of global placement with 183.5 mm of wire against release 1.3's
169.7 mm, needed 258 more setup buffers after the clock tree, and took the 800 MHz grade's scan
shift power 12 uW over its bound. Only the partition's routed timing view had changed. We
rebuilt both tops from their own views with this release's scripts, which gave both releases'
placements exactly (169,671.45 and 183,529.73 um), and took them apart.

What changed in the view
------------------------

The two routed views differ in two arcs out of 1,112. The partition's second post-route repair
round put hold buffers behind ``in_data[43]`` and ``in_data[45]``, which raised their setup
constraints by 28 to 30 ps. Every other arc moved by less than 0.1 ps.

The top's synthesis reads that view, and the 30 ps reached the mapping of the whole netlist.
All 3,443 named instances (registers, clock gates, memory wrappers) came back with the same
names, 49 of them in another size, but only 5,857 of 14,107 instances kept both name and cell,
so the logic between the registers was mapped anew. Cells went from 14,138 to 14,180 and area
by 0.02%. Synthesis' own worst slack estimate moved from -111.6 to -122.5 ps.

The placement reads the view too, but that part is small. Release 1.3's netlist placed against
release 1.3.1's view gave 170,181.88 um, 0.3% above its own. The new netlist carried the
change.

Where the wire went
-------------------

``flow/net_groups.tcl`` sums each net's half perimeter by group. Scan and clock nets come
first, then nets that reach a partition pin or a port, and every other net goes to the unit of
its driver. Synthesized
gates carry no unit in their names, so each takes the unit of most of its neighbours, out from
the named registers. The totals equal the placer's own figure.

====================  ===========  =============  =============  ===============
Global placement, mm  Release 1.3  Release 1.3.1  Fix, 1.3 view  Fix, 1.3.1 view
====================  ===========  =============  =============  ===============
joint estimator       42.5         52.5           40.8           41.0
pilot demodulation    18.8         20.5           19.1           19.2
phase broadcast       17.3         16.9           16.7           16.4
control (AHB slave)   9.0          7.8            8.2            8.4
stream input          24.8         24.7           25.4           25.6
stream output         17.9         17.1           17.3           17.7
memories              4.7          6.0            5.5            5.4
partition pins        9.4          9.5            10.1           9.8
ports                 8.1          9.1            8.3            8.3
scan                  8.8          9.4            7.9            8.4
clock                 2.8          4.0            2.7            2.7
other                 5.6          6.0            5.2            5.2
total                 169.7        183.5          167.1          168.0
====================  ===========  =============  =============  ===============

Ten of the 13.9 mm were the joint estimator's own nets. In release 1.3 the estimator sat as one
block in the arm east of ``u_partition0``, beside its memories, as the specification places
it. In release 1.3.1 it lay as a strip 12 um high along the spine, from the arm east over
``u_partition2`` and ``u_partition3``. The middle 80% of its cells spread over x from 114 to
144 um in release 1.3 and from 114 to 260 um in release 1.3.1. The setup repair buffers of
release 1.3.1 sit in that strip.

.. figure:: top_placement/release_1_3.png

   Release 1.3's top after the clock tree. Red is the joint estimator, amber the pilot
   demodulation, green the phase broadcast, purple the AHB slave, blue and cyan the stream
   inputs and outputs, pink the memory wrappers. Buffers of setup repair and placement
   (``rebuffer``) are drawn white, partitions and memories grey.

.. figure:: top_placement/release_1_3_1.png

   Release 1.3.1's top after the clock tree, with the estimator along the spine.

The strip did not come from the timing-driven pass alone. The first placement, by wire length
only, already gave 145.5 mm against 137.7 mm, and the timing-driven pass then added 38.0 mm
against 31.9 mm. The top's cells fill 13% of its core, so the
placer has room to put a unit of 1,700 um^2 in very different places, and the draw decides
which. Placing both netlists again with the placer's seed at 2, 3 and 4 gave 169.1, 167.2 and
174.2 mm for release 1.3's netlist and 172.9, 172.9 and 173.6 mm for release 1.3.1's. Release
1.3.1's netlist places about 2% longer on average, and its placement in the release was a bad
draw on top of that.

Fix
---

The first global placement now holds the joint estimator, the pilot demodulation and the AHB
slave (``arm_units`` in the top's settings) to a region over the arm east of ``u_partition0``,
from the lower partitions' halo up to the core's top edge and out to the memories' east edge
(111.3 to 164.4 um in x, 100.3 to 219.2 um in y at 800 MHz). ``flow/place_global.tcl`` finds
the members with the same neighbour rule as the net groups (about 11,900 of the top's 14,200
cells) and the box from the blocks' own outlines. It stops if no cell is found, as it did
once with a unit name that matched nothing. The region goes before the timing-driven pass.
Left in, it kept the placement's timing buffers and every later repair buffer out of the arm,
and the top came out of the tree with 229 mm of wire by the legalizer's count (182 mm in
release 1.3) and 573 setup buffers. Holding the estimator alone pushed the AHB slave and the
pilot demodulation out of the arm (185.3 mm).

With the arm region the placements follow the data flow, but the setup repair after the tree
still did not hold still. It sizes first and then buffers whenever an end is short of its own
aim, which is the margin plus an allowance for the wires to come. On release 1.3's netlist,
sizing left one end 1.4 ps short of that aim and 16 ps over the 5 ps margin, and the buffering
pass then took out about 150 buffers and put in 262 to 287 all over the estimator. Over the
placer's seeds 1 to 3 on both netlists, three of six placements got that pass (310 to 422
``rebuffer`` cells after the tree) and three did not (145 to 147). After the tree the top's
setup repair now sizes and swaps alone first, and runs the full repair only if an end is still
under the margin (``setup_sizing_first`` in the top's settings, ``repair_setup`` in
``flow/repair.tcl``). The partition keeps its repair as it was.

::

    region arm_logic: 11865 cells in (111.296 100.280) (164.366 219.240)
    setup after sizing: wns 45.4 ps

Three views
-----------

This release's top, with both changes, was synthesized and placed against three partition
views, one run each:

* release 1.3's routed view (67 repair cells in the partition),
* release 1.3.1's routed view, which differs from it in the two ``in_data`` setup arcs above,
* release 1.2's routed view, whose post-route repair added 39 cells. It differs from release
  1.3's in 88 output arcs by more than 5 ps (``pilot_x``, ``pilot_y``) and in the partition's
  clock insertion, 9 ps later at SS.

The figures after the tree come from ``make top-placement-report`` and the stage logs. The
shift power there is an estimate (``flow/stage_power.tcl``): placement parasitics, shift-mode
constraints, TT, every net toggling at the flow's rate of 0.5, the top's standard cells without
memories and partitions. Release 1.3's and 1.3.1's tops were estimated the same way from their
rebuilt tree stages. The SS figures after the tree come before the electrical repair, so they
count slew as well, and the repair start is the setup repair's first row.

=================================  ===============  ===============  ===============  ===============  ===============
                                   Release 1.3      Release 1.3.1    Fix, 1.3 view    Fix, 1.3.1 view  Fix, 1.2 view
=================================  ===============  ===============  ===============  ===============  ===============
top netlist, cells                 14,138           14,180           14,138           14,180           14,160
first placement HPWL, mm           137.7            145.5            145.3            145.8            145.7
global placement HPWL, mm          169.7            183.5            167.1            168.0            170.6
signal HPWL after the tree, mm     174.2            186.2            174.0            173.3            176.3
SS setup after the tree, WNS ps    -857.1           -1335.7          -945.3           -1141.0          -989.0
SS setup after the tree, TNS ns    -296             -383             -309             -418             -427
setup repair start, WNS ps         -96.4            -229.5           -163.9           -102.7           -148.0
setup repair start, endpoints      71               246              89               47               187
SS setup after the repair, ps      +44.5            +37.6            +24.2            +45.4            +31.4
setup buffers in / out             0 / 0            272 / 122        0 / 0            0 / 0            0 / 0
``rebuffer`` cells after the tree  147              405              144              145              144
clock tree buffers                 303              311              323              297              395
hold buffers                       951              990              945              962              986
shift power estimate, mW           1.9475           1.9982           1.9168           1.9156           1.9806
=================================  ===============  ===============  ===============  ===============  ===============

The first placements of the three runs lie within 0.35% of each other and the global
placements within 2.1% (167.1 to 170.6 mm). After the tree the signal wire lies within 1.8%.
No setup buffer was added in any of the three, and no setup end missed after the repair. The
timing-driven pass adds 21 to 25 mm to each placement and makes most of the remaining spread.
The release 1.2 view's run is 0.1 point outside the 2% asked of global placement. In all three
the middle 80% of the estimator's cells lie between x = 114 and 145 um.

.. figure:: top_placement/arm_region_1_3_1_view.png

   This release's top against release 1.3.1's view after the clock tree, colours as above.

The three tops were then routed and repaired by the flow as it stands (``make`` to
``cpr_top/final``). For the shift power of the routed tops we extracted each final layout as
sign-off extracts it (``flow/view_parasitics.tcl``) and ran the power window's shift session
(``flow/power/window_power.tcl``, rate 0.5, TT) on it. For release 1.3 and 1.3.1 this gives
sign-off's window figures exactly, 1.9284 and 1.9618 mW. The repair's figures are its own, on
sign-off's extraction. On the routed top against release 1.3.1's view, ``signoff run
signoff/cpr_top.toml --only slack`` and ``--only electrical`` both passed::

    PASS  slack        36 of 36 items passed, 100 s
    figures: period_ns=1.25 setup_slack_ns=0.00561 hold_slack_ns=0.020534
    PASS  electrical   13 of 13 items passed, 94 s

================================  ===========  =============  =============  ===============  =============
Routed top                        Release 1.3  Release 1.3.1  Fix, 1.3 view  Fix, 1.3.1 view  Fix, 1.2 view
================================  ===========  =============  =============  ===============  =============
post-route repair cells           140          124            121            165              172
SS setup after the repair, ps     +5.5         +5.6           +5.6           +5.6             +5.5
SS hold after the repair, ps      +32.7        +35.3          +31.0          +27.9            +28.8
TT hold after the repair, ps      +27.9        +28.8          +26.5          +25.9            +26.5
FF hold after the repair, ps      +20.6        +20.6          +20.5          +20.5            +20.6
``rebuffer`` cells                147          405            144            145              144
shift TT, top standard cells, mW  1.9284       1.9618         1.9032         1.8979           1.9608
of which clock tree, mW           0.2932       0.2973         0.2710         0.2673           0.3204
================================  ===========  =============  =============  ===============  =============

Against release 1.3.1's view, which is the partition on main, the top draws 1.8979 mW in
shift, 64 uW under release 1.3.1 and 31 uW under release 1.3. With the partitions at release
1.3.1's 1.8843 mW each, the block comes to 9.435 mW, 0.995 of release 1.1's 9.487 mW, which
leaves 52 uW for the spare cells and the test enables. Against release 1.3's view the top
draws 1.9032 mW.

Against release 1.2's view the top draws 1.9608 mW, 58 to 63 uW over the other two, and about
50 uW of that is the clock tree, with 387 dsp_clk buffers against 286 to 314. That tree
follows the partition's later clock insertion in this view, but not in proportion. Building the
tree of the 1.2 view's placement against the 1.3.1 view gave 309 buffers, and that of the 1.3.1
view's placement against the 1.2 view gave 276, so the tree builder answers the combination of
sinks and insertion delay with a scatter of its own. Over the six arm-region placements
against release 1.3's and 1.3.1's views (two runs here and four draws of the placer's seed)
the dsp_clk tree took 249 to 314 buffers. The builder reports that it keeps back about 47 ps for
what legalizing and routing add, which uses up the top's 30 ps skew limit, so it balances every
sink as closely as it can.

900 MHz grade
-------------

The 900 MHz top with both changes against release 1.3.1's 900 MHz view, one run to the clock
tree, against release 1.3.1's 900 MHz top estimated the same way:

=================================  ==============  ==============
                                   Release 1.3.1   Fix
=================================  ==============  ==============
top netlist, cells                 14,687          14,687
first placement HPWL, mm           138.6           146.9
global placement HPWL, mm          169.9           170.7
signal HPWL after the tree, mm     172.3           176.7
SS setup after the tree, WNS ps    -1535.2         -875.7
SS setup after the tree, TNS ns    -704            -308
setup repair start, WNS ps         -164.7          -178.9
setup repair start, endpoints      308             146
SS setup after the repair, ps      +27.0           +16.2
setup buffers in / out             347 / 174       0 / 0
``rebuffer`` cells after the tree  488             144
clock tree buffers                 334             276
hold buffers                       999             1016
shift power estimate, mW           1.9552          1.9442
=================================  ==============  ==============

Release 1.3.1's 900 MHz top had drawn a good placement, with its estimator in the arm, so the
region gains no wire there. It costs 2.6% of wire after the tree, and the repair saves 344
buffers and 11 uW. Setup after the repair keeps 16.2 ps at SS, above the 5 ps margin.

What was not run
----------------

Sign-off ran only its slack and electrical checks, and only on the top against release 1.3.1's
view. The power window's simulation was not run, so the routed shift figures are sign-off's
method on our own extraction. The 900 MHz top stops at the clock tree. The third view is
release 1.2's routed partition, a larger change than the one between releases 1.3 and 1.3.1,
and it was chosen before the runs. Its run misses the 2% on global placement by 0.1 point and
the shift power by the clock tree's scatter, which is open: about 100 tree buffers, worth 50 uW
in shift, move with small changes of the sinks and of the partition's insertion delay.

In the release
--------------

The first build of the integrated release showed one more way for the repair to run away. The
spare flops and the new pin order let the partition's chain 0 end on a flop 45 um from its
scan output pin, and that output's arc grew from 340 to 477 ps. The top's sizing then left
``scan_out[10]`` at -5.2 ps, and the full repair buffered the top again (399 buffers in, 154
out). Each chain now ends on its flop nearest the pin (374 ps), and the ends that sizing leaves
under the margin go first to the repair's steps that change a few cells at a time. In the
release run neither grade's top needed a setup buffer after the tree:

=========================  =============  =============
Release run                800 MHz        900 MHz
=========================  =============  =============
global placement HPWL      169.2 mm       172.4 mm
setup after sizing         +29.9 ps       +10.7 ps
top shift TT, routed       1.912 mW       n/a
block shift TT             9.408 mW       n/a
=========================  =============  =============
