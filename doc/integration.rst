=================================
Baikonur-CPR integration notes
=================================

The DSP instantiates ``cpr_top`` four times, one block for each group of four subcarriers,
beside the transmit pulse-shaping block, which sits in the notch of the block's L outline.
Each copy is a hardened macro with its own clock trees, supply mesh and scan chains, and holds
four copies of the hardened ``cpr_partition``. This note gives what the chip needs to place,
connect, time, power and test it. What the ports do is specified in the interface
specification.

Every figure here comes from the sign-off run at commit 05cbf94 (run record Routing and
sign-off) or from the hand-off build made from that run's layouts, and the table or sentence
that gives it says which. Figures that rest on the memories' typical-only views are marked as
estimates.

Hand-off views
==============

``make handoff`` builds the views from the routed layouts and parasitics that ``make signoff``
left in ``build/signoff_full``, in under a minute, and writes them to ``build/handoff``. The
rules are in ``flow/handoff.mk`` and the scripts in ``flow/handoff/``. Nothing of it is
committed. ``MANIFEST.tsv`` in the same folder lists every file with its size and SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - View
     - File in ``build/handoff``
     - Made from
   * - GDS, partitions merged
     - ``cpr_top/cpr_top.gds``
     - the top's final GDS, as sign-off checked it
   * - Abstract of the top
     - ``cpr_top/cpr_top.lef``
     - the sign-off layout, with the obstructions cut to the L (see below)
   * - Timing models, func mode
     - ``cpr_top/cpr_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the routed netlist and the sign-off parasitics, one corner a session
   * - Simulation netlist
     - ``cpr_top/cpr_top.v``, ``cpr_partition/cpr_partition.v``
     - the sign-off layouts, without fill, decap and tap cells (tie cells kept)
   * - LVS netlist
     - ``cpr_top/cpr_top.lvs.v``, ``cpr_partition/cpr_partition.lvs.v``
     - the sign-off layouts, every cell, with the supply pins
   * - Parasitics
     - ``<level>/<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the sign-off run's extraction of each level
   * - Constraints
     - ``<level>/<level>.func.sdc``, ``<level>.shift.sdc``
     - ``constraints/<level>.sdc`` with the mode resolved
   * - Partition views
     - ``cpr_partition/cpr_partition.gds``, ``.lef`` and one Liberty file per corner
     - the views that the top was built and signed off with
   * - Technology set-up
     - ``tech/``
     - the cell-list scripts of ``flow/tech`` and the lists they derived from the kit

The parasitics of SS, TT and FF are the same file under three names, as in sign-off. The
kit's extraction rules hold a single RC corner, so OpenROAD's extraction has no maximum or
minimum RC to give, and the corners differ only in their cell libraries.

The constraints of each mode read exactly as sign-off reads the committed file with that mode
named. ``make handoff`` checks this by writing both out from the timer and comparing them. The
port delays count from the mean clock arrival at the block's registers through the sign-off
command's ``at_mean_arrival``. A timer without that command can take the arrivals given under
Timing instead.

Placement in the chip
=====================

The outline is an L in a box of 336.96 by 224.64 um. The notch is the northeast quarter,
above y = 112.32 um and east of x = 168.48 um, and is left to the transmit pulse-shaping
block. No pin, row or supply shape of the block lies in the notch or on its edges.

The abstract's ``SIZE`` is the box, and its outline is given by an ``OBS`` on the ``OVERLAP``
layer, two rectangles that make up the L. OpenROAD's placers take a block's outline from these
shapes. The kit's technology LEF has its ``LAYER OVERLAP`` (``TYPE OVERLAP``) commented out,
so it must be enabled there, or added in OpenROAD before the abstract is read::

    odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP

The abstract obstructs M1 to M9 over the L and nothing over the notch. The chip may not route
over the block on any layer. The block routes its signals on M1 to M7 and its supply mesh on
M8 and M9.

``flow/handoff/check_notch.tcl`` is run by ``make handoff`` in OpenROAD. It places the
abstract in a chip with rows everywhere, drops 400 buffers at the centre of the notch and
legalizes them. On the hand-off build of run 05cbf94 it gave::

    notch_placement cpr_top: PASS: 400 cells legal in the notch beside cpr_top, no obstruction over it

The same check must reject the abstract as written before its outline is cut, which obstructs
the whole box, and it does: the 400 cells are pushed out of the notch. The place-and-route
tool of the flow legalizes them out of the notch even with the ``OVERLAP`` outline, so the
chip should be placed with OpenROAD or a tool that reads that layer.

Pins
----

The table lists the signal pins by edge and layer. It is generated from the hand-off abstract
by ``flow/handoff/pin_table.py`` (``build/handoff/reports/cpr_top_pins.rst``), and spans are
measured from the southwest corner of the box. The supply pins are the M9 straps of the mesh.

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 8 8 32

   * - Edge
     - Layer
     - Pins
     - Dir
     - Count
     - Span along the edge (um)
   * - west
     - M4
     - ``eq_sc3_valid``
     - input
     - 1
     - 15.04
   * - west
     - M4
     - ``eq_sc3_frame``
     - input
     - 1
     - 15.23
   * - west
     - M4
     - ``eq_sc3_data[63:0]``
     - input
     - 64
     - 15.42 to 27.52
   * - west
     - M4
     - ``eq_sc2_valid``
     - input
     - 1
     - 27.71
   * - west
     - M4
     - ``eq_sc2_frame``
     - input
     - 1
     - 27.90
   * - west
     - M4
     - ``eq_sc2_data[63:0]``
     - input
     - 64
     - 28.09 to 40.19
   * - west
     - M4
     - ``eq_sc1_valid``
     - input
     - 1
     - 50.46
   * - west
     - M4
     - ``eq_sc1_frame``
     - input
     - 1
     - 50.65
   * - west
     - M4
     - ``eq_sc1_data[63:0]``
     - input
     - 64
     - 50.84 to 62.94
   * - west
     - M4
     - ``dsp_rst_n``
     - input
     - 1
     - 106.28
   * - west
     - M4
     - ``dsp_clk``
     - input
     - 1
     - 106.48
   * - west
     - M4
     - ``eq_sc0_valid``
     - input
     - 1
     - 149.82
   * - west
     - M4
     - ``eq_sc0_frame``
     - input
     - 1
     - 150.01
   * - west
     - M4
     - ``eq_sc0_data[63:0]``
     - input
     - 64
     - 150.20 to 162.30
   * - north
     - M5
     - ``ahb_haddr[11:0]``
     - input
     - 12
     - 134.94 to 137.05
   * - north
     - M5
     - ``ahb_hrdata[31:0]``
     - output
     - 32
     - 137.24 to 143.20
   * - north
     - M5
     - ``ahb_hready``
     - input
     - 1
     - 143.39
   * - north
     - M5
     - ``ahb_hreadyout``
     - output
     - 1
     - 143.58
   * - north
     - M5
     - ``ahb_hresp``
     - output
     - 1
     - 143.77
   * - north
     - M5
     - ``ahb_hsel``
     - input
     - 1
     - 143.96
   * - north
     - M5
     - ``ahb_hsize[2:0]``
     - input
     - 3
     - 144.16 to 144.54
   * - north
     - M5
     - ``ahb_htrans[1:0]``
     - input
     - 2
     - 144.73 to 144.92
   * - north
     - M5
     - ``ahb_hwdata[31:0]``
     - input
     - 32
     - 145.12 to 151.07
   * - north
     - M5
     - ``ahb_hwrite``
     - input
     - 1
     - 151.26
   * - north
     - M5
     - ``fabric_clk``
     - input
     - 1
     - 151.45
   * - north
     - M5
     - ``fabric_rst_n``
     - input
     - 1
     - 151.64
   * - east
     - M4
     - ``test_mode``
     - input
     - 1
     - 52.24
   * - east
     - M4
     - ``scan_out[19:0]``
     - output
     - 20
     - 52.43 to 56.08
   * - east
     - M4
     - ``scan_in[19:0]``
     - input
     - 20
     - 56.27 to 59.92
   * - east
     - M4
     - ``scan_en``
     - input
     - 1
     - 60.11
   * - south
     - M5
     - ``dm_sc0_data[63:0]``
     - output
     - 64
     - 35.87 to 47.96
   * - south
     - M5
     - ``dm_sc0_frame``
     - output
     - 1
     - 48.16
   * - south
     - M5
     - ``dm_sc0_valid``
     - output
     - 1
     - 48.35
   * - south
     - M5
     - ``dm_sc1_data[63:0]``
     - output
     - 64
     - 120.11 to 132.20
   * - south
     - M5
     - ``dm_sc1_frame``
     - output
     - 1
     - 132.40
   * - south
     - M5
     - ``dm_sc1_valid``
     - output
     - 1
     - 132.59
   * - south
     - M5
     - ``dm_sc2_data[63:0]``
     - output
     - 64
     - 204.35 to 216.44
   * - south
     - M5
     - ``dm_sc2_frame``
     - output
     - 1
     - 216.64
   * - south
     - M5
     - ``dm_sc2_valid``
     - output
     - 1
     - 216.83
   * - south
     - M5
     - ``dm_sc3_data[63:0]``
     - output
     - 64
     - 288.59 to 300.68
   * - south
     - M5
     - ``dm_sc3_frame``
     - output
     - 1
     - 300.88
   * - south
     - M5
     - ``dm_sc3_valid``
     - output
     - 1
     - 301.07

Timing
======

Port budgets
------------

The constraints give every port a budget against the clock of its interface. The chip's side
of each path must fit in the delay given, with the driver and load below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - Ports
     - Clock
     - Delay, max and min (ps)
     - Driver and load
   * - ``eq_sc*`` inputs
     - ``dsp_clk``
     - input 500 and 0
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``dm_sc*`` outputs
     - ``dsp_clk``
     - output 625 and 0
     - 5 fF
   * - ``ahb_`` inputs
     - ``fabric_clk``
     - input 1,250 and 0
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``fabric_clk``
     - output 1,250 and 0
     - 10 fF
   * - ``scan_in[2:0]``, ``scan_in[19:4]``, and the same ``scan_out``
     - ``dsp_clk``
     - input and output 500 and 0
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``fabric_clk``
     - input and output 500 and 0
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``dsp_rst_n``, ``fabric_rst_n``
     - none
     - at most 1,250 to the first synchronizer stage, clock latency ignored, no hold check
     - driven by ``BUFx2_ASAP7_75t_R``

The delays count from the mean clock arrival at the block's port registers, not from the clock
pins. The chip's tree must therefore deliver the neighbour's clock at about that arrival. Sign-off
measured it as follows.

.. list-table:: Mean clock arrival at the port registers, sign-off run 05cbf94 (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - SS
     - TT
     - FF
   * - ``dsp_clk``
     - 368.3
     - 273.1
     - 218.9
   * - ``fabric_clk``
     - 95.2
     - 67.1
     - 51.6

Insertion delay
---------------

The clock-tree check (``flow/checks/clock_tree.tcl``) times the routed netlists and
sign-off parasitics of run 05cbf94 with the four partition copies inside the top. It takes
the late arrival of the rising edge at every register clock pin, so the 5% late derate is in
the figures.

.. list-table:: Insertion delay at the register clock pins, clock-tree check on run 05cbf94 (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock pins
     - SS
     - TT
     - FF
   * - ``dsp_clk`` flops, top and partitions
     - 346.6 to 398.6
     - 256.6 to 296.6
     - 202.9 to 238.9
   * - ``dsp_clk`` flops of the top alone
     - 379.2 to 398.6
     - 280.4 to 296.6
     - 220.8 to 238.9
   * - ``dsp_clk`` memories of the top
     - 262.6 to 430.5
     - 197.1 to 317.0
     - 160.7 to 252.9
   * - ``fabric_clk`` flops
     - 102.1 to 103.5
     - 71.5 to 73.1
     - 54.5 to 56.2

Timing models
-------------

The Liberty models are written in func mode, one corner a session, from the constraints
without their ``set_driving_cell`` and ``set_load`` lines, since the model would otherwise fold
the assumed driver and load into every arc. The partitions enter through their own views. The
model's setup, hold and clock-to-output arcs count from the ``dsp_clk`` and ``fabric_clk``
pins, with the insertion delay inside. A chip timing the block by its model therefore sets its
budgets against the clock at the pins.

``make handoff`` compares each model with the layout it came from. Both are timed with the same
constraints, the model as the only cell of a wrapper, and with the port budgets counted from
the clock pins on both sides, which is how the model's arcs are written. The table gives the
worst slack of each port group (hand-off build of run 05cbf94,
``build/handoff/reports/model_against_layout.txt``).

.. list-table:: Worst slack per port group, func mode, budgets from the clock pins (ps)
   :header-rows: 1
   :widths: 10 10 14 14 12 14 14 12

   * - Corner
     - Group
     - Setup, layout
     - Setup, model
     - Difference
     - Hold, layout
     - Hold, model
     - Difference
   * - SS
     - ``eq_``
     - 577.4
     - 577.3
     - -0.1
     - -285.0
     - -285.2
     - -0.2
   * - SS
     - ``dm_``
     - -223.7
     - -224.5
     - -0.8
     - 445.0
     - 444.8
     - -0.2
   * - SS
     - ``ahb_``
     - 637.1
     - 636.2
     - -0.9
     - -33.9
     - -34.3
     - -0.4
   * - SS
     - ``scan_``
     - -271.0
     - -271.7
     - -0.7
     - -277.8
     - -277.4
     - +0.4
   * - SS
     - resets
     - 1162.6
     - 1233.0
     - +70.4
     - -
     - -
     - -
   * - TT
     - ``eq_``
     - 652.2
     - 652.0
     - -0.2
     - -217.0
     - -217.1
     - -0.1
   * - TT
     - ``dm_``
     - 27.8
     - 27.0
     - -0.8
     - 321.9
     - 321.8
     - -0.1
   * - TT
     - ``ahb_``
     - 813.6
     - 812.8
     - -0.8
     - -29.9
     - -30.4
     - -0.5
   * - TT
     - ``scan_``
     - 31.6
     - 30.9
     - -0.7
     - -218.5
     - -218.1
     - +0.4
   * - TT
     - resets
     - 1193.6
     - 1244.6
     - +51.0
     - -
     - -
     - -
   * - FF
     - ``eq_``
     - 689.7
     - 689.6
     - -0.1
     - -177.5
     - -177.6
     - -0.1
   * - FF
     - ``dm_``
     - 169.8
     - 169.3
     - -0.5
     - 250.7
     - 250.8
     - +0.1
   * - FF
     - ``ahb_``
     - 911.2
     - 910.3
     - -0.9
     - -27.3
     - -27.9
     - -0.6
   * - FF
     - ``scan_``
     - 203.8
     - 203.4
     - -0.4
     - -184.7
     - -184.4
     - +0.3
   * - FF
     - resets
     - 1208.4
     - 1248.7
     - +40.3
     - -
     - -
     - -

The model follows the layout within 1 ps on every data port. The negative figures are the
insertion delay seen from the pins: a word at the ``eq_`` pins that changes at the clock edge
reaches registers whose clock is about 350 ps later at SS, so the chip must launch it from the
balanced clock that the budgets assume. On the resets the model reads 40 to 70 ps more slack
than the layout. Their bound ignores clock latency, which a check arc of the model can't leave
out, so the layout's figure holds there.

Power and supply
================

Power is computed on the routed netlists and sign-off parasitics by
``flow/handoff/power.tcl`` (``build/handoff/reports/power.txt``). The functional mode takes
the switching activity of the sign-off run's workload test, with both clocks at their
functional periods. Scan shift has no such run, so there every signal toggles in half the
cycles at 10 ns, as random patterns do. The block total is the top's own logic and memories
plus four partitions. The memories have typical-only views, so their share (about 64.5 mW in
func mode, the same at every corner) is an estimate. Sign-off adds the requirements' memory
loads for IR (1.2 mW for each 64x64, 0.8 mW for the 32x46, 1.0 mW for the 256x32, 16.2 mW for
the block), and so does the column that the supply current is taken from. At TT in func mode
that gives sign-off's own 121.1 mW.

.. list-table:: Power of one block, hand-off build of run 05cbf94
   :header-rows: 1
   :widths: 9 9 13 13 14 14 14 14

   * - Mode
     - Corner
     - Block (mW)
     - Of it, memories (mW)
     - Of it, leakage (mW)
     - With the memory loads (mW)
     - Supply (V)
     - Current per rail (mA)
   * - func
     - SS
     - 96.81
     - 64.53
     - 2.241
     - 113.01
     - 0.63
     - 179.4
   * - func
     - TT
     - 104.91
     - 64.54
     - 1.961
     - 121.11
     - 0.70
     - 173.0
   * - func
     - FF
     - 117.06
     - 64.55
     - 1.951
     - 133.26
     - 0.77
     - 173.1
   * - shift
     - SS
     - 17.69
     - 9.79
     - 2.188
     - 33.89
     - 0.63
     - 53.8
   * - shift
     - TT
     - 19.46
     - 9.79
     - 1.956
     - 35.66
     - 0.70
     - 50.9
   * - shift
     - FF
     - 22.38
     - 9.80
     - 1.948
     - 38.58
     - 0.77
     - 50.1

The shift figures are estimates. In func mode a partition takes 19.9, 21.6 and 24.0 mW at SS,
TT and FF, and the top's own logic and memories 17.2, 18.7 and 20.9 mW.

The block is fed through bumps 50 um apart on each rail, each a 16 um pad over an M9 strap of
its net. The sign-off configuration feeds each pad at five points 4 um apart along the strap
under it, 170 points for VDD (34 bumps) and 150 for VSS (30 bumps), all inside the L.
``flow/bump_points.py`` derives them from the final layout. With the func current at TT each
VDD bump carries about 5.1 mA. The static drop at sign-off was 2.361% on VDD and 2.304% on
VSS at the top (limit 2.5%), and 0.316% and 0.317% inside a partition (limit 0.5%). The drop
rests on the memories' stated loads and is an estimate in the same sense.

Clocks and resets
=================

``dsp_clk`` (800 MHz) and ``fabric_clk`` (400 MHz) are asynchronous to each other, and both
run at 100 MHz in scan shift. Both resets are asynchronous at their pins and are synchronized
on assertion and release inside, so they may be asserted and released at any time. Both clocks
must run while a reset is held, and each reset must stay low for at least:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum low time
   * - ``dsp_rst_n`` alone
     - 16 ``dsp_clk`` cycles and 8 ``fabric_clk`` cycles (20 ns)
   * - ``fabric_rst_n`` alone
     - 16 ``fabric_clk`` cycles and 8 ``dsp_clk`` cycles (40 ns)
   * - both together
     - 16 cycles of each clock (40 ns)

A dsp reset alone empties the datapath, drops the ``eq_`` words and holds the ``dm_`` outputs
at 0. The fabric side then resends its committed configuration without software, and output
resumes at the first frame marker after the resend has arrived. A fabric reset alone returns
the registers to their reset values while the datapath keeps running on the configuration it
last took. The specification gives the details in section Resets, and the interface
specification the edges at which each reset takes effect.

The equalizer must deliver the frame markers of all enabled subcarriers in the same cycle and
with identical valids. A mismatch is flagged in STATUS bit 8 and degrades the joint estimate.

Test
====

Scan flops are SDFH cells, which have only an inverting output, so a chain can invert the
pattern. Only the two modes below are timed at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``dsp_clk`` period
     - ``fabric_clk`` period
   * - func
     - 0
     - 0
     - 1.25 ns
     - 2.5 ns
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns

``test_mode`` opens every clock gate, so all flops shift. The chains of each partition are
brought out to the top's pins unchanged, four for each copy. The table is generated by
``flow/handoff/scan_table.py`` from the scan shift check of each level
(``build/handoff/reports/scan_chains.rst``), which shifted every chain of run 05cbf94, and
from the wiring of the partition chains in the top's netlist. A chain that inverts returns the
complement of what was shifted in.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 30 10 14

   * - Level
     - Ports
     - Clock
     - Flops of
     - Length
     - Inverting
   * - top
     - ``scan_in[0]``, ``scan_out[0]``
     - ``dsp_clk``
     - the top's own flops
     - 1068
     - no
   * - top
     - ``scan_in[1]``, ``scan_out[1]``
     - ``dsp_clk``
     - the top's own flops
     - 1068
     - no
   * - top
     - ``scan_in[2]``, ``scan_out[2]``
     - ``dsp_clk``
     - the top's own flops
     - 1067
     - yes
   * - top
     - ``scan_in[3]``, ``scan_out[3]``
     - ``fabric_clk``
     - the top's own flops
     - 175
     - yes
   * - top
     - ``scan_in[4]``, ``scan_out[4]``
     - ``dsp_clk``
     - u_partition0 chain 0
     - 728
     - no
   * - top
     - ``scan_in[5]``, ``scan_out[5]``
     - ``dsp_clk``
     - u_partition0 chain 1
     - 728
     - no
   * - top
     - ``scan_in[6]``, ``scan_out[6]``
     - ``dsp_clk``
     - u_partition0 chain 2
     - 728
     - no
   * - top
     - ``scan_in[7]``, ``scan_out[7]``
     - ``dsp_clk``
     - u_partition0 chain 3
     - 725
     - yes
   * - top
     - ``scan_in[8]``, ``scan_out[8]``
     - ``dsp_clk``
     - u_partition1 chain 0
     - 728
     - no
   * - top
     - ``scan_in[9]``, ``scan_out[9]``
     - ``dsp_clk``
     - u_partition1 chain 1
     - 728
     - no
   * - top
     - ``scan_in[10]``, ``scan_out[10]``
     - ``dsp_clk``
     - u_partition1 chain 2
     - 728
     - no
   * - top
     - ``scan_in[11]``, ``scan_out[11]``
     - ``dsp_clk``
     - u_partition1 chain 3
     - 725
     - yes
   * - top
     - ``scan_in[12]``, ``scan_out[12]``
     - ``dsp_clk``
     - u_partition2 chain 0
     - 728
     - no
   * - top
     - ``scan_in[13]``, ``scan_out[13]``
     - ``dsp_clk``
     - u_partition2 chain 1
     - 728
     - no
   * - top
     - ``scan_in[14]``, ``scan_out[14]``
     - ``dsp_clk``
     - u_partition2 chain 2
     - 728
     - no
   * - top
     - ``scan_in[15]``, ``scan_out[15]``
     - ``dsp_clk``
     - u_partition2 chain 3
     - 725
     - yes
   * - top
     - ``scan_in[16]``, ``scan_out[16]``
     - ``dsp_clk``
     - u_partition3 chain 0
     - 728
     - no
   * - top
     - ``scan_in[17]``, ``scan_out[17]``
     - ``dsp_clk``
     - u_partition3 chain 1
     - 728
     - no
   * - top
     - ``scan_in[18]``, ``scan_out[18]``
     - ``dsp_clk``
     - u_partition3 chain 2
     - 728
     - no
   * - top
     - ``scan_in[19]``, ``scan_out[19]``
     - ``dsp_clk``
     - u_partition3 chain 3
     - 725
     - yes
   * - partition
     - ``scan_in[0]``, ``scan_out[0]``
     - ``dsp_clk``
     - the partition's flops
     - 728
     - no
   * - partition
     - ``scan_in[1]``, ``scan_out[1]``
     - ``dsp_clk``
     - the partition's flops
     - 728
     - no
   * - partition
     - ``scan_in[2]``, ``scan_out[2]``
     - ``dsp_clk``
     - the partition's flops
     - 728
     - no
   * - partition
     - ``scan_in[3]``, ``scan_out[3]``
     - ``dsp_clk``
     - the partition's flops
     - 725
     - yes

Estimates
=========

The fakeregfile and fakeram memories have typical-only timing views and no layout in the kit.
Timing through them carries a 10% derate, and their power comes from the typical view and the
stated memory loads. The power of the memories, the block power that contains it, the supply
current, the static drop and the scan shift power are therefore estimates. The memories are
empty black boxes in the GDS.
