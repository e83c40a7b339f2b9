Closure at RTL freeze
=====================

After the first sign-off (commit 05cbf94) we resized the partition to its 52% target, derived
the L again from it, fixed how the partition's timing views are written, balanced the memory
clocks, rebalanced the top's scan chains and took out the cells that no rule needed. The RTL
changed only in the width of the scan ports. One trial sign-off run on the working build at
commit da9d83b failed, and the release run at commit 23f72c6 passed. Both ran
``make signoff`` at 4 flow threads, 8 routing threads and 8 sign-off jobs.

Partition size
--------------

The first core had been sized for 8% repair growth and landed at 50.1%. On the routed
partition the scan netlist (3,005 um^2) grew by 94 um^2 in placement and 55 um^2 from the tree
to routing, once the router stopped padding hold ends that met their margin. The sizing script
now takes those growths (3.1% and 1.8%), picks the height in row pairs for the 0.96 aspect
ratio and lets the width carry the area. The own utilization check now holds 52% within 0.5
points, and rejects the old layout::

    partition_utilization: FAIL: 50.1% (target 52% within 0.5 points), 22500 cells in 88.67 x 83.32 um

=========================  ========================  ========================
Figure                     05cbf94                   23f72c6
=========================  ========================  ========================
Core                       88.668 x 85.320 um        86.994 x 83.160 um
Die (sign-off die_area)    7,945.6 um^2              7,607 um^2 (goal 7,700)
Routed utilization         50.1%                     52.1%
Placed cells               22,500                    22,254
=========================  ========================  ========================

The denser core raised the partition's worst drop in the trial run: a clock buffer and the
history memory's clock buffer stood side by side at a row end beside ``u_history_ram``, 2.5 um
from the nearest M5 strap::

    fail drop/VSS: 0.72671 % (at most 0.5), 5.09 mV at clkbuf_2_4__f_dsp_clk (52.434, 47.52)

The M5 straps now stand at 2.7 um, half the M6 pitch, and the partition reads 0.31% on both rails.

Top outline
-----------

The L follows from the new partition by the same rules: a 330.912 x 220.320 um box (72,907
um^2, which sign-off reports as die_area_um2, goal 73,500), the notch above y = 110.160 um and
east of x = 165.456 um, 54,680 um^2 of L, and channels of 11.934 um. Before detailed routing
the global routes left 5 tracks of overflow on 5 global-routing edges, which detailed routing cleared, and the routing demand map (``make congestion-maps``)
put the busiest 5 um tiles at about 70% of a layer's tracks, in the spine east of
``u_partition0``. The arm beside it, with the top's logic and memories, stayed under 60%.

The narrower box moved the top's memories against the M7 straps. ``u_offset_x_ram`` then sat
between two straps and read 3.16% of VDD drop (limit 2.5). The register files now get M7 straps
of their own, and the top reads 2.03% on VDD and 2.35% on VSS. The old feed points at x = 330.28 um fell off the mesh
(``power.sources ... lies on no wire of VDD``), so ``make signoff`` now writes them from the
final layout (``make power-sources``).

Timing views against flat timing
--------------------------------

At 05cbf94 flat timing read hold +3.6 ps at FF and the top with the partition's views +18.7 ps.
The two figures were on different paths. The +3.6 ps path ran from ``scan_in[0]`` into an
output register of the top, and it differed because the port budgets count from the mean clock
arrival: in the flat netlist the partitions' registers joined that mean and moved it 16.8 ps
earlier at FF (27 ps at SS). The flat check now takes the reference from the top's own
registers, as the top's sign-off does (218.9 ps at FF over 3,206 registers).

The views had a defect of their own. They were timed on the router's extraction, which reads
about 14% more wire capacitance than sign-off's, so the ``pilot_`` clock-to-output arcs were 5.6 ps
slow and hid that much hold. They are now timed on a SPEF extracted as sign-off extracts it. The
new view check times every partition pin group through the views and flat, on the same paths,
and allows the views 3 ps of optimism. Difference views minus flat in ps (positive is
optimistic), func mode, before on the views of 05cbf94 and after on the release run:

=============  ======  ============  ===========  ===========  ==========
Group          Corner  Setup before  Setup after  Hold before  Hold after
=============  ======  ============  ===========  ===========  ==========
``in_``        SS      -1.8          +0.3         -2.2         -0.5      
``out_``       SS      -2.3          -1.7         +2.3         +0.2      
``pilot_``     SS      -2.3          -0.6         +5.6         +0.5      
``phase_``     SS      -1.4          +0.4         +0.0         -0.5      
``cfg_``       SS      -1.2          +0.4         -0.4         -0.5      
``stat_``      SS      -4.8          -1.6         +1.6         +0.3      
``scan_``      SS      -3.6          -0.6         +2.7         -0.4      
dsp_rst_n      SS      -6.4          +0.3         +0.7         -0.5      
``in_``        TT      -1.0          +0.2         -1.4         -0.4      
``out_``       TT      -1.3          -1.1         +1.3         +0.2      
``pilot_``     TT      -1.7          -0.6         +3.6         +0.3      
``phase_``     TT      -1.0          +0.3         +0.3         -0.4      
``cfg_``       TT      -0.7          +0.3         -0.2         -0.4      
``stat_``      TT      -3.1          -0.6         +1.1         +0.2      
``scan_``      TT      -2.2          -0.6         +2.2         -0.4      
dsp_rst_n      TT      -4.2          +0.2         +0.5         -0.4      
``in_``        FF      -0.7          +0.2         -1.3         -0.4      
``out_``       FF      -0.8          -0.4         +0.8         +0.1      
``pilot_``     FF      -1.2          -0.4         +2.4         +0.2      
``phase_``     FF      -0.9          +0.2         +0.3         -0.4      
``cfg_``       FF      -0.5          +0.2         -0.2         -0.4      
``stat_``      FF      -2.1          -0.5         +0.7         +0.2      
``scan_``      FF      -1.6          -0.4         +1.8         -0.3      
dsp_rst_n      FF      -2.8          +0.2         +0.3         -0.4      
=============  ======  ============  ===========  ===========  ==========

Shift mode gives the same differences in the router's timer. Derates, the clock latency inside
the block and CRPR were ruled out: clock-to-output arcs are written nominal and derated once at
the top, and the check arcs carry the block's 5% and are not derated again. Flat hold at FF is
now +13.9 ps; the top repairs with a 20 ps margin, and the router reads about 5 ps more hold than sign-off on the ``eq_`` input registers (design review, weaknesses).

Memory clocks
-------------

The top's memories were clocked 168 ps apart at SS (``u_offset_x_ram`` 258.6 ps,
``u_pilot_ram`` 399.9 ps, ``u_offset_y_ram`` 424.9 ps, against 385 to 392 ps at the registers
that talk to them). It was no intended skew. The memory clock buffer tapped the nearest leaf by
distance, and which tree depth stood nearby was chance. No memory path needed it: setup into the
memories had 564 to 775 ps and out of them 845 to 987 ps, while the late memories took 290 hold
buffers on their inputs. Each memory buffer now taps whichever of the twenty nearest tree
buffers brings the memory closest to its registers' mean arrival, and the clock-tree check holds
memories to the flops' window of 5% of the period. It fails the old top (168.0 ps at SS) and
passes the new one (25.2 ps with the flops at SS, 22.4 ps at FF).

Scan chains
-----------

The top's own flops were on three dsp_clk chains of 1,068 flops and one fabric_clk chain of 175,
against 728 in a partition chain. They are now on five dsp_clk chains (641, 641, 641, 641, 639)
and one fabric_clk chain (175), so the longest chain at the pins is a partition chain of 728
flops. ``scan_in`` and ``scan_out`` widen to 22 bits, with the partition chains on bits 6 to 21.

Top growth
----------

At 05cbf94 the top's own logic grew from 15,565 synthesized cells to 23,629 placed cells after
routing. By stage and cause (``flow/growth_report.py`` on that run's stage DEFs; taps, fill and
decap not counted):

=============================================  ============  ============================
Cause                                          Cells         Stage
=============================================  ============  ============================
Timing buffers kept by global placement        +3,203        place_global, less 938 at cts
Scan-enable tree                               +272          place_global
Port buffers                                   +515          place_detail
Tie cells                                      +128          place_detail
Slew and long-wire repair                      +124          place_detail
Clock tree                                     +249          cts
Hold buffers                                   +1,227        cts and route_global
Slew and crosstalk buffers                     +3,166        route_global
Logic rebuilt by setup repair                  -3 to -818    cts, route_global
=============================================  ============  ============================

Three causes served no rule. The router buffered nets into and over the partitions against
crosstalk (3,166 cells), which sign-off does not check; it padded hold ends that already met
their margin (540 of the 557 hold buffers at global routing); and the buffers that timing-driven
placement left were not needed by setup after the tree. The crosstalk buffering and the padding
are now off, and the placement buffers are taken out before the tree except on port nets, where
the repair after the tree puts back what slew needs. Setup repair had also taken out the only
buffer between ``dsp_rst_n`` and its synchronizer, which sign-off's electrical check rejected in
the trial run::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: dsp_rst_n

so every input port is buffered again after setup repair. On the release run:

::

    Cause                                             floorplan          scan  place_global  place_detail           cts  route_global         final
    synthesized                                           15543         15543         15537         15537         15393         15393         15393
    clock tree                                                0             0             0             0           188           188           188
    hold buffers                                              0             0             0             0           800           931           931
    logic rebuilt by setup repair                             0             0             0             0           136           136           136
    long-wire buffers                                         0             0             0             4             4             4             4
    port buffers                                              0             0             0           524           525           525           525
    scan-enable tree                                          0             0           272           272           221           221           221
    slew and crosstalk buffers                                0             0             0           105           516           527           527
    tie cells                                                 0             0             0           128           128           128           128
    timing buffers (placement and setup repair)               0             0          3689          3689           347           347           347
    total                                                 15543         15543         19498         20259         18258         18400         18400
    
    Buffers of the final layout by what they drive or carry
    Cause                                          partition bus           port         memory      scan wire    scan enable          logic
    hold buffers                                               0            210            238            450              0             33
    long-wire buffers                                          0              0              0              3              0              1
    port buffers                                               4            521              0              0              0              0
    scan-enable tree                                           1              0              0              0            220              0
    slew and crosstalk buffers                                56            159              2             57             13            240
    timing buffers (placement and setup repair)               11            182              9             12              1             43

Trial run at da9d83b
--------------------

The trial run passed every own check and failed four sign-off items: the partition's drop (above),
the top's feed points, the port buffer, and the record of the old outline. Its figures, before
the fixes of commits 0f495b8 and 286bcc7: partition setup +32.0 ps and hold +18.0 ps, top setup
+42.2 ps and hold +6.8 ps at FF, flat hold at FF +6.8 ps on ``eq_sc0_data[2]``.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` ran on a clean clone of commit
23f72c6 with an empty build folder (24 minutes). Both levels gave SIGNOFF PASS and every own
check passed::

    SIGNOFF PASS cpr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat_timing func FF: PASS: setup WNS 393.8 ps TNS 0.0 ps, hold WNS 13.9 ps TNS 0.0 ps, 4 partitions
    view_timing: PASS: views at most +0.5 ps against flat timing (bound 3.0 ps), 8 groups
    partition_utilization: PASS: 52.1% (target 52% within 0.5 points), 22254 cells in 86.99 x 83.16 um
    instance_count: PASS: 107416 cells (4 x 22254 + 18400), 0.89 of the planned 121000, 15 macros of 15

=============================  ===================  ===================
Figure (ps unless given)       cpr_partition        cpr_top
=============================  ===================  ===================
Setup WNS func SS / TT / FF    +41.4 / +336.0 /     +36.0 / +309.7 /
                               +436.5               +400.5
fabric_clk setup SS / FF       n/a                  +596.6 / +884.9
Setup WNS shift SS             +8,791               +837 (crossing bound)
Hold WNS SS / TT / FF          +48.8 / +29.9 /      +30.5 / +20.0 /
                               +17.7                +13.9
fabric_clk hold SS / FF        n/a                  +57.0 / +19.7
TNS                            0                    0
Flat setup / hold at SS        +35.6 / +30.4
Flat setup / hold at FF        +393.8 / +13.9
Static drop VDD / VSS          0.308 / 0.314%       2.026 / 2.354%
Power (workload, TT)           24.8 mW              120.5 mW
Die (sign-off die_area)        7,606.6 um^2         72,906.5 um^2
Placed cells                   22,254               18,400
=============================  ===================  ===================

Two earlier attempts of this run, on commits 286bcc7 and 1c167b0, did not count. In the first
the top's sign-off stopped on the partition's TT view, which ``make signoff`` did not build. In
the second ``make handoff`` synthesized and laid out the top again, because a clean build had
synthesized it before the partition's timing view existed. Both causes are fixed in the
commits named. In the release run ``make handoff`` stopped (exit 2) at its scan-chain table,
whose script does not read the scan shift check's new report; the views it had written by then
are the partition's and the top's netlists, LEF, Liberty, SPEF and SDC. With the script fixed
it ran again on the release build, without rebuilding any layout, and completed (51 files,
310.1 MB)::

    notch_placement cpr_top: PASS: 400 cells legal in the notch beside cpr_top, no obstruction over it
    FF      eq_            747.7        747.5        -0.2       -167.5      -167.2        +0.3
    SS      resets        1123.3       1241.8      +118.5            -           -           -
