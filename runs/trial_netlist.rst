Trial netlist and placement
===========================

The first synthesis and placement of both levels, at the requirements' clocks, decided the
lane count, the partition core size and the top outline.

Synthesis
---------

Synthesis at the SS corner with RVT and LVT cells, units kept as modules, at commit 39b6aba
(``make synth-partition synth-top synth-lanes3``):

==========================  ===========  ===========
Level or unit               LANES = 2    LANES = 3
==========================  ===========  ===========
framer                      388          454
pilot-wait buffer           963          1,031
coarse derotator            7,075        10,493
fine tracker                7,458        11,160
final corrector             4,395        6,117
partition                   20,286       29,262
top, own logic              15,514       16,110
top and four partitions     96,658       133,158
==========================  ===========  ===========

The partition comes in 24.9% under the planned 27,000 and the top 19% over its 13,000. The
partition miss stays inside a quarter, so LANES = 2 stays the design point and no three-lane
redesign is opened. The two largest units are the coarse derotator and the fine tracker, each
with four lanes of 8 by 10 bit complex products and their cos/sin tables. At the top, the
CORDIC (4,238 cells) and the joint estimator (4,215) carry most of the excess over the plan.
The top's LANES = 3 figure was taken while the top still passed LANES to the partitions; the
partitions are now instantiated without a parameter override, so ``make synth-lanes3`` at the
top connects 64-bit partition pins and counts 15,603.

Placement
---------

Placed timing at SS with scan flops, clock gates, 5% derates and uncertainty, ideal clocks:

==============  ======  ============  ============  =========================
Level           Mode    dsp_clk WNS   fabric WNS    Notes
==============  ======  ============  ============  =========================
cpr_partition   func    +18.2 ps      n/a           TNS 0
cpr_partition   shift   +8768 ps      n/a
cpr_top         func    -139.4 ps     +658.4 ps     first run, commit 9fdd966
cpr_top         func    +37.3 ps      +627.6 ps     commit 35d28e3
cpr_top         shift   +8778 ps      +8128 ps      commit 35d28e3
==============  ======  ============  ============  =========================

The first top placement missed by 139 ps on the partition scan outputs: the chains of the
partitions are wired from each partition's east edge to the top's east pins, up to 230 um,
and placement does not buffer them. A 100 ps tester budget on those ports met timing at
placement. After routing the repair step buffers those wires, so the budget went back to the
500 ps of every other scan port, which the sign-off configuration asks for.

The worst partition paths run inside the fine tracker from the slicer register to the
residual register (``u_fine_tracker.c2_symbol_q[0][2]`` to ``c3_error[0][18]``), the third
cycle of the slice-to-estimate loop.

Floorplan figures from this run (``flow/utilization.py`` on the placed DEF):

========================  ================================
Partition core            88.668 x 85.320 um (7,565 um2)
Partition utilization     49.1% placed (21,521 cells)
Top bounding box          336.96 x 224.64 um, 3:2
Top die area              56,771 um2 (the L)
Notch                     above y = 112.32 um, east of x = 168.48 um
========================  ================================

The core was sized from the synthesized area plus scan swap, taps, hold buffers at the 184
memory inputs and 8% repair growth, for 52% after routing. The plan's estimate of 9,600 um2
rested on 27,000 cells; the measured netlist gives 7,565 um2.
