==============================
Baikonur-CPR integration notes
==============================

The DSP instantiates ``cpr_top`` four times, one block for each group of four subcarriers,
beside the transmit pulse-shaping block, which sits in the notch of the block's L outline. Each
copy is a hardened macro with its own clock trees, supply mesh and scan chains, and holds four
copies of the hardened ``cpr_partition``. What the ports do is specified in the interface
specification.

Unless a table says otherwise, every figure here comes from the release run at commit 1c167b0:
its sign-off reports (SIGNOFF PASS at both levels), the project's own checks that ``make
signoff`` runs after them, and the hand-off views built from its layouts. ``make handoff``
stopped at the scan table in that run, so the notch check and the power report per corner were
not made. The few figures that still come from them are those of the earlier sign-off run
05cbf94 and are marked so. Figures that rest on the memories' typical-only views are estimates
(see Estimates).

Hand-off views
==============

``make handoff`` builds the views from the routed layouts and parasitics that ``make signoff``
left in ``build/signoff_full`` and writes them to ``build/handoff``, where ``MANIFEST.tsv``
lists every file with its size and SHA-256. The rules are in ``flow/handoff.mk`` and the scripts
in ``flow/handoff/``. None of it is committed.

========================  ================================================================  =========================================================
View                      File in ``build/handoff``                                         Made from
========================  ================================================================  =========================================================
GDS, partitions merged    ``cpr_top/cpr_top.gds``                                           the top's final GDS, as sign-off checked it
Abstract of the top       ``cpr_top/cpr_top.lef``                                           the sign-off layout, obstructions cut to the L
Timing models, func mode  ``cpr_top/cpr_top_<corner>.lib``                                  the routed netlist and the sign-off parasitics
Simulation netlists       ``<level>/<level>.v``                                             the layouts without fill, decap and tap cells
LVS netlists              ``<level>/<level>.lvs.v``                                         the layouts with every cell and the supply pins
Parasitics                ``<level>/<level>_<corner>.spef``                                 sign-off's extraction of each level
Constraints               ``<level>/<level>.<mode>.sdc``                                    ``constraints/<level>.sdc`` with the mode resolved
Partition views           ``cpr_partition/cpr_partition.gds``, ``.lef``, ``_<corner>.lib``  the views the top was built and signed off with
Technology set-up         ``tech/``                                                         the ``flow/tech`` scripts and the cell lists they derived
========================  ================================================================  =========================================================

The kit's extraction rules hold one RC corner, so the three SPEF files of a level are the same
extraction under three names, as in sign-off, and the corners differ only in their cell
libraries.

The constraints of each mode read exactly as sign-off reads the committed file with that mode
named, which ``make handoff`` checks by writing both out from the timer and comparing them. The
port delays count from the mean clock arrival at the block's port registers through the sign-off
command's ``at_mean_arrival``. A timer without that command can take the arrivals given under
Port budgets instead.

Placement in the chip
=====================

The outline is an L in a box of 330.912 by 220.320 um. The notch is the northeast quarter, above
y = 110.160 um and east of x = 165.456 um, and is left to the transmit pulse-shaping block, so
the block covers 54,680 um². No pin, row or supply shape of the block lies in the notch or on
its edges. Inside, the four partitions are placed without rotation, each 89.154 by 85.320 um
with a core of 86.994 by 83.160 um.

The abstract's ``SIZE`` is the box, and the L is an ``OBS`` on the ``OVERLAP`` layer, two
rectangles that OpenROAD's placers take as the block's outline. The kit's technology LEF has its
``LAYER OVERLAP`` commented out, so it must be enabled there, or added in OpenROAD before the
abstract is read::

    odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP

The block routes its signals on M1 to M7 (inside the partitions on M1 to M6) and its supply mesh
on M8 and M9. The abstract obstructs M1 to M9 over the whole L, so the chip may not route over
the block on any layer. The notch is free on every layer.

``flow/handoff/check_notch.tcl`` places the abstract in a chip with rows everywhere, drops 400
buffers at the centre of the notch and legalizes them in OpenROAD. The check did not run in the
release run. On the hand-off build of run 05cbf94, with the earlier 336.96 by 224.64 um box, it
gave::

    notch_placement cpr_top: PASS: 400 cells legal in the notch beside cpr_top, no obstruction over it

The same check rejects the abstract as written before its outline is cut, which obstructs the
whole box, and ``make handoff`` runs that case as well. The place-and-route tool of the flow
legalizes the buffers out of the notch even with the ``OVERLAP`` outline, so the chip should be
placed with OpenROAD or a tool that reads that layer.

Pins
----

Every signal pin sits on an outer edge of the box, on M4 at the west and east edges and on M5 at
the north and south edges. Spans are measured along the edge from the southwest corner, and the
pins of a group are listed from that corner on. The table is generated by
``flow/handoff/pin_table.py`` from the hand-off abstract
(``build/handoff/reports/cpr_top_pins.rst``, 664 signal pins), with the valid, frame and data
pins of each subcarrier joined in one row. The supply pins are the M9 straps of the mesh.

=====  =====  =======================================  ======  =====  ================
Edge   Layer  Pins                                     Dir     Count  Span (um)
=====  =====  =======================================  ======  =====  ================
west   M4     ``eq_sc3_*`` (valid, frame, data[63:0])  input      66  14.51 to 26.99
west   M4     ``eq_sc2_*`` (valid, frame, data[63:0])  input      66  27.18 to 39.66
west   M4     ``eq_sc1_*`` (valid, frame, data[63:0])  input      66  49.36 to 61.84
west   M4     ``dsp_rst_n``                            input       1  104.12
west   M4     ``dsp_clk``                              input       1  104.32
west   M4     ``eq_sc0_*`` (valid, frame, data[63:0])  input      66  146.56 to 159.04
north  M5     ``ahb_haddr[11:0]``                      input      12  132.40 to 134.51
north  M5     ``ahb_hrdata[31:0]``                     output     32  134.70 to 140.65
north  M5     ``ahb_hready``                           input       1  140.84
north  M5     ``ahb_hreadyout``                        output      1  141.04
north  M5     ``ahb_hresp``                            output      1  141.23
north  M5     ``ahb_hsel``                             input       1  141.42
north  M5     ``ahb_hsize[2:0]``                       input       3  141.61 to 142.00
north  M5     ``ahb_htrans[1:0]``                      input       2  142.19 to 142.38
north  M5     ``ahb_hwdata[31:0]``                     input      32  142.57 to 148.52
north  M5     ``ahb_hwrite``                           input       1  148.72
north  M5     ``fabric_clk``                           input       1  148.91
north  M5     ``fabric_rst_n``                         input       1  149.10
east   M4     ``test_mode``                            input       1  50.75
east   M4     ``scan_out[21:0]``                       output     22  50.94 to 54.97
east   M4     ``scan_in[21:0]``                        input      22  55.16 to 59.20
east   M4     ``scan_en``                              input       1  59.39
south  M5     ``dm_sc0_*`` (data[63:0], frame, valid)  output     66  35.10 to 47.63
south  M5     ``dm_sc1_*`` (data[63:0], frame, valid)  output     66  117.85 to 130.33
south  M5     ``dm_sc2_*`` (data[63:0], frame, valid)  output     66  200.56 to 213.04
south  M5     ``dm_sc3_*`` (data[63:0], frame, valid)  output     66  283.31 to 295.79
=====  =====  =======================================  ======  =====  ================

Timing
======

Port budgets
------------

The constraints give every port a budget against the clock of its interface. The chip's side of
each path must fit in the delay given, with the driver or load below. ``scan_en`` and
``test_mode`` are held constant in each mode and have no budget.

=================================================  ==============  ==============  ===========================
Ports                                              Clock           Max / min (ps)  Driver or load
=================================================  ==============  ==============  ===========================
``eq_sc*`` inputs                                  ``dsp_clk``     500 / 0         ``BUFx2_ASAP7_75t_R``
``dm_sc*`` outputs                                 ``dsp_clk``     625 / 0         5 fF
``ahb_`` inputs                                    ``fabric_clk``  1,250 / 0       ``BUFx2_ASAP7_75t_R``
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``   ``fabric_clk``  1,250 / 0       10 fF
``scan_in``, ``scan_out`` bits 0 to 4 and 6 to 21  ``dsp_clk``     500 / 0         ``BUFx2_ASAP7_75t_R``, 5 fF
``scan_in[5]``, ``scan_out[5]``                    ``fabric_clk``  500 / 0         ``BUFx2_ASAP7_75t_R``, 5 fF
``dsp_rst_n``, ``fabric_rst_n``                    none            1,250 / none    ``BUFx2_ASAP7_75t_R``
=================================================  ==============  ==============  ===========================

The reset ports are bounded by a ``set_max_delay`` of 1,250 ps to the first synchronizer stage
that ignores clock latency, and hold is not checked on them.

The other delays count from the mean clock arrival at the block's port registers, not from the
clock pins, so the chip's tree must deliver the neighbour's clock at about that arrival.
Sign-off measured the mean arrival at the port registers as follows (``clock_arrival`` figures
of the top's ``report.json``, in ps).

==============  =====  =====  =====
Clock              SS     TT     FF
==============  =====  =====  =====
``dsp_clk``     303.2  226.5  182.5
``fabric_clk``   99.2   70.0   53.7
==============  =====  =====  =====

Insertion delay
---------------

The clock-tree check (``flow/checks/clock_tree.tcl``) times the routed netlists with the
sign-off parasitics at SS and FF, with the four partition copies inside the top, and takes the
late arrival of the rising edge at every register clock pin, so the 5% late derate is in the
figures. The memories are clocked at the mean arrival of the registers they feed, so they fall
inside the spread of the flops. Of the release run only the check's skews are kept here. Its
minimum and maximum arrivals, which give the insertion delay, stand in
``build/checks/clock_tree/<level>-<corner>.rpt`` and were not carried into this note. The check
does not run at TT, where the mean arrival above is the best figure.

=====================================================  ============  ============
Clock pins                                             Skew SS (ps)  Skew FF (ps)
=====================================================  ============  ============
``dsp_clk``, the top's own flops                               20.8          14.2
``dsp_clk``, the top's own flops and memories                  29.0          20.7
``dsp_clk``, every flop of the top and the partitions          28.1          22.0
``dsp_clk``, a partition's flops from its pin                   9.8          10.6
``fabric_clk``, flops                                           4.1           4.2
=====================================================  ============  ============

Timing models
-------------

The Liberty models are written in func mode, one corner a session, from the constraints without
their ``set_driving_cell`` and ``set_load`` lines, since the model would otherwise fold the
assumed driver and load into every arc. The partitions enter through their own views. The
model's setup, hold and clock-to-output arcs count from the ``dsp_clk`` and ``fabric_clk`` pins
with the insertion delay inside, so a chip that times the block by its model sets its budgets
against the clock at the pins.

``make handoff`` compares each model with the layout it came from. Both are timed with the same
constraints, the model as the only cell of a wrapper, and with the port budgets counted from the
clock pins on both sides, which is how the model's arcs are written. The table gives the worst
slack of each port group in ps, as ``flow/handoff/compare_models.py`` writes it from the
hand-off views of the release run.

======  =========  =============  ============  ======  ============  ===========  ====
Corner  Ports      Setup, layout  Setup, model    Diff  Hold, layout  Hold, model  Diff
======  =========  =============  ============  ======  ============  ===========  ====
SS      ``eq_``            605.0         604.9    -0.1        -262.8       -262.8  +0.0
SS      ``dm_``           -202.8        -203.2    -0.4         414.5        414.6  +0.1
SS      ``ahb_``           635.8         634.8    -1.0         -47.2        -47.7  -0.5
SS      ``scan_``         -230.5        -231.2    -0.7        -228.9       -228.5  +0.4
SS      resets            1118.1        1219.6  +101.5             -            -     -
TT      ``eq_``            672.8         672.7    -0.1        -193.9       -193.9  +0.0
TT      ``dm_``             43.0          42.4    -0.6         297.2        297.1  -0.1
TT      ``ahb_``           807.1         806.3    -0.8         -36.2        -36.8  -0.6
TT      ``scan_``           53.6          52.9    -0.7        -182.0       -181.4  +0.6
TT      resets            1162.7        1237.0   +74.3             -            -     -
FF      ``eq_``            702.9         702.8    -0.1        -158.4       -158.1  +0.3
FF      ``dm_``            183.3         183.2    -0.1         227.9        227.9  +0.0
FF      ``ahb_``           903.8         902.9    -0.9         -32.3        -33.0  -0.7
FF      ``scan_``          214.8         214.4    -0.4        -155.5       -154.9  +0.6
FF      resets            1187.8        1244.8   +57.0             -            -     -
======  =========  =============  ============  ======  ============  ===========  ====

The model follows the layout within 1.0 ps on every data port. The negative figures are the
insertion delay seen from the pins. A word at the ``eq_`` pins that changes at the clock edge
reaches registers whose clock arrives about 300 ps later at SS, so the chip must launch it from
the balanced clock that the budgets assume.

The models read the reset ports 57 to 102 ps optimistic against the routed block (102 ps at SS,
74 ps at TT, 57 ps at FF). The resets have no port budget, only a ``set_max_delay`` that ignores
clock latency, and a check arc of a model always counts from the clock pin, so it cannot express
that bound. The layout's figure holds for the resets.

Power and supply
================

Power is computed on the routed netlists and sign-off parasitics by ``flow/handoff/power.tcl``,
and ``flow/handoff/power_table.py`` sums the block from the top's own logic and memories and
four partitions. The functional mode takes the switching activity of the sign-off run's workload
test, with both clocks at their functional periods. Scan shift has no such run, so there every
signal toggles in half the cycles at 10 ns, as random patterns do. Sign-off adds the
specification's memory loads for IR (1.2 mW for each 64x64, 0.8 mW for the 32x46 and 1.0 mW for
the 256x32, 16.2 mW for the block), and so does the column that the supply current is taken
from. At TT in func mode sign-off gives 120.7 mW for the block with these loads, of which each
partition takes 24.8 mW, so the supply carries 172 mA per rail at 0.70 V. The hand-off build of
the release run made no power report, so the figures per corner, the leakage and scan shift
below are those of run 05cbf94 on its earlier layout.

.. table:: Power of one block, hand-off build of run 05cbf94

   =====  ======  ==========  =============  ============  ===============  =====================
   Mode   Corner  Block (mW)  Memories (mW)  Leakage (mW)  With loads (mW)  Current per rail (mA)
   =====  ======  ==========  =============  ============  ===============  =====================
   func   SS           96.81          64.53         2.241           113.01  179.4 at 0.63 V
   func   TT          104.91          64.54         1.961           121.11  173.0 at 0.70 V
   func   FF          117.06          64.55         1.951           133.26  173.1 at 0.77 V
   shift  SS           17.69           9.79         2.188            33.89  53.8 at 0.63 V
   shift  TT           19.46           9.79         1.956            35.66  50.9 at 0.70 V
   shift  FF           22.38           9.80         1.948            38.58  50.1 at 0.77 V
   =====  ======  ==========  =============  ============  ===============  =====================

The memories' share (about 64.5 mW in func mode, the same at every corner) comes from their
typical view, so it, the scan shift figures and every total that contains them are estimates.

Supply enters through bumps on a 50 um grid for each rail, VDD from (25, 25) um and VSS from
(50, 50) um, each a 16 um pad on the M9 straps of its net. ``make power-sources``
(``flow/bump_points.py``) keeps the bumps whose pad lands on a strap inside the L, takes points
4 um apart along every strap under each pad from the final layout, and writes them into the
top's sign-off configuration. In the release run that gives 18 bumps and 150 feed points on each
rail. With the sign-off current at TT each VDD bump carries about 9.6 mA.

The static drop at sign-off was 2.04% on VDD and 2.36% on VSS at the top (limit 2.5%), and 0.31%
and 0.31% inside a partition (limit 0.5%), so at most 2.68% in all against the specification's
3%. The drop rests on the memories' stated loads and is an estimate in the same sense.

Clocks and resets
=================

``dsp_clk`` (800 MHz) and ``fabric_clk`` (400 MHz) are asynchronous to each other, and both run
at 100 MHz in scan shift. Both resets are asynchronous at their pins and are synchronized on
assertion and release inside, so they may be asserted and released at any time. Both clocks must
run while a reset is held, and each reset must stay low for at least the time below.

======================  ==================================================
Reset                   Minimum low time
======================  ==================================================
``dsp_rst_n`` alone     16 ``dsp_clk`` and 8 ``fabric_clk`` cycles (20 ns)
``fabric_rst_n`` alone  16 ``fabric_clk`` and 8 ``dsp_clk`` cycles (40 ns)
both together           16 cycles of each clock (40 ns)
======================  ==================================================

A dsp reset alone empties the datapath, drops the ``eq_`` words and holds the ``dm_`` outputs at
0. The fabric side then resends its committed configuration without software, and output resumes
at the first frame marker after the resend has arrived. A fabric reset alone returns the
registers to their reset values while the datapath keeps running on the configuration it last
took, until software commits again. The specification gives the details in section Resets, and
the interface specification the edges at which each reset takes effect.

The equalizer must deliver the frame markers of all enabled subcarriers in the same cycle and
with identical valids. A valid mismatch sets STATUS bit 8 and degrades the joint estimate, and a
missing or misaligned marker sets the subcarrier's marker error bit (STATUS bits 7:4).

Test
====

Scan flops are SDFH cells, which have only an inverting output, so a chain can invert the
pattern and then returns the complement of what was shifted in. Only the two modes below are
timed at sign-off, and ``test_mode`` opens every clock gate, so all flops shift.

=====  ===========  =============  ==================  =====================
Mode   ``scan_en``  ``test_mode``  ``dsp_clk`` period  ``fabric_clk`` period
=====  ===========  =============  ==================  =====================
func   0            0              1.25 ns             2.5 ns
shift  1            1              10 ns               10 ns
=====  ===========  =============  ==================  =====================

The top has 22 chains. Chains 0 to 5 hold the top's own flops, and chains 6 to 21 are the
partitions' chains brought out to the top's pins unchanged, four for each copy in turn, so chain
i of partition copy n (``u_partition0`` to ``u_partition3``) is on bit 6 + 4n + i. The table
comes from the scan shift check of each level (``flow/checks/scan_shift.py``,
``build/checks/<level>/scan_shift.txt``), which shifted every chain of the release run through
the routed netlists. The longest chain holds 728 flops. Inside the partition the same four
chains are ``scan_in[3:0]`` and ``scan_out[3:0]`` of ``cpr_partition``.

====================================  ==============  =========================  ======  =========
Bits of ``scan_in`` and ``scan_out``  Clock           Flops of                   Length  Inverting
====================================  ==============  =========================  ======  =========
0                                     ``dsp_clk``     the top's own flops           641  yes
1                                     ``dsp_clk``     the top's own flops           641  yes
2                                     ``dsp_clk``     the top's own flops           641  yes
3                                     ``dsp_clk``     the top's own flops           641  yes
4                                     ``dsp_clk``     the top's own flops           639  yes
5                                     ``fabric_clk``  the top's own flops           175  yes
6, 10, 14, 18                         ``dsp_clk``     chain 0 of each partition     728  no
7, 11, 15, 19                         ``dsp_clk``     chain 1 of each partition     728  no
8, 12, 16, 20                         ``dsp_clk``     chain 2 of each partition     728  no
9, 13, 17, 21                         ``dsp_clk``     chain 3 of each partition     725  yes
====================================  ==============  =========================  ======  =========

Estimates
=========

The fakeregfile and fakeram memories have typical-only timing views and no layout in the kit.
Timing through them carries a 10% derate, and their power comes from the typical view and the
stated memory loads. The power of the memories, the block power that contains it, the supply
current, the static drop and the scan shift power are therefore estimates. The memories are
empty black boxes in the GDS.
