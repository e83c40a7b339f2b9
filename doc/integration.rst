==============================
Baikonur-CPR integration notes
==============================

The DSP instantiates ``cpr_top`` four times, one block for each group of four subcarriers,
beside the transmit pulse-shaping block, which sits in the notch of the block's L outline. Each
copy is a hardened macro with its own clock trees, supply mesh and scan chains, and holds four
copies of the hardened ``cpr_partition``. What the ports do is specified in the interface
specification.

These notes describe release 1.6, which has two speed grades. Every figure here comes from the
release run of its sign-off inputs with an empty build folder (run record Release 1.6). The
sections before 900 MHz grade give the 800 MHz grade. The tables are written into this document
by ``make integration-notes`` from the build's sign-off reports, own checks and hand-off reports
(``flow/handoff/notes_tables.py`` and the table scripts beside it), and ``make handoff`` fails
when a table here differs from the build's. Figures that rest on the memories' typical-only
views are estimates (see Estimates).

Changes from release 1.5
========================

Release 1.6 adds STATUS bit 10, phase lost, and mends three faults that legal input reached: a
phase message lost to a disabled frame, a frame without phase messages after a second commit
just after its start, and a COMMIT that took the place of the resend after a dsp reset
(interface specification, section Changes from release 1.5). Both levels are laid out anew from
the release's RTL at both grades. The outline, the pin places, the supply mesh and the spare
cell population are those of release 1.5, and every spare cell is free. The scan chains of the
top are longer by the new registers (section Scan chains), so a chip's test patterns must be
regenerated. The top's constraints and the chip's functional constraints are unchanged.

Changes from release 1.4
========================

Release 1.5 keeps the function at every port in func mode, the registers, the outline and the
pin places of release 1.4. The top has three spare flops on ``fabric_clk`` (section Spare
cells), which make scan chain 5 187 flops long and inverting (section Test). The timing models
of both levels carry setup and hold checks on ``scan_en`` at every corner, and the chip's
functional constraints must hold ``scan_en`` at 0 (section Timing models). The top drives each
partition's ``scan_en`` pin from a buffer of its own, and its ``dsp_clk`` tree is built to fixed
leaves, which took its insertion at SS from 326.7 to 308.7 ps at 800 MHz (section Insertion
delay). The spare cell list gives the clock of each spare flop.

Changes from release 1.2
========================

Release 1.3 adds a 900 MHz grade (section 900 MHz grade) and keeps the 800 MHz grade's function,
ports, registers, outline and pin places. For the 800 MHz grade the top's M7 straps to the
partitions stand twice as close (static drop 1.83% against 2.24%), and the clock trees keep
their LVT buffers: the block's standard cells draw 40.53 mW in func mode at TT in the window
(40.37 mW in release 1.2), and the insertion delay and timing model tables below are the new
layouts'.

Changes from release 1.1
========================

Release 1.2 keeps the function, ports, registers and outline of release 1.1 and spends less
standard-cell power (specification, section Power recovery). Both levels are synthesized and
laid out anew from sources that hold the release 1.1 change:

* clock gates on registers that change seldom: the partitions' tag and estimate delay lines and
  interval registers, the top's phase broadcast, the joint estimator's event, history, offset
  and anchor registers and its CORDIC stages;
* a repair after detailed routing on sign-off's extraction at both levels (hold and slew), and
  a Vt recovery there that gives LVT cells with setup slack beyond the margin their RVT twin.

For the chip: the block's standard cells draw 40.37 mW in func mode at TT in the workload's
steady traffic window, against 46.25 mW for release 1.1 measured the same way (the budget table
under Power and supply). The partition's outline is 88.992 x 85.320 um (89.154 x 85.320 um in
release 1.1), inside the same top outline, so the channels are 11.664 to 11.880 um. The scan
chains are longer by the new count registers (tables under Test). Both resets must be asserted
after scan before func traffic (interface specification), since a gated delay line keeps scan
data until its input changes. The top's outline and pin edges are release 1.1's; the pin,
timing model and insertion delay tables below are the new layouts'.

Release 1.1 made the STATUS sticky bits write-one-to-clear as an ECO on the release 1.0.1 top;
the interface specification's section Changes from release 1.0 gives the rules.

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
Spare cell list           ``reports/spare_cells.tsv``                                       the sign-off layouts of both levels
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

The outline is an L. The notch is the northeast quarter of its bounding box and is left to the
transmit pulse-shaping block. No pin, row or supply shape of the block lies in the notch or on
its edges. Inside, the four partitions are placed without rotation.

.. generated table: block_figures

===============================  ==================================================
Figure                           Value
===============================  ==================================================
Bounding box of the top          330.912 x 220.320 um
Notch                            above y = 110.160 um and east of x = 165.456 um
Area of the L                    54,680 um²
Partition die                    88.992 x 85.320 um
Partition core                   86.832 x 83.160 um
Channels between partitions      11.664 to 11.880 um
Sign-off power, func mode at TT  115.0 mW for the block, 23.7 mW for each partition
Feed points per rail             150 (VDD), 150 (VSS)
Static drop, top                 1.83% VDD, 1.57% VSS
Static drop, partition           0.31% VDD, 0.31% VSS
Static drop, both levels         2.14% at most
===============================  ==================================================

.. end of generated table

The abstract's ``SIZE`` is the box, and the L is an ``OBS`` on the ``OVERLAP`` layer, two
rectangles that OpenROAD's placers take as the block's outline. The kit's technology LEF has its
``LAYER OVERLAP`` commented out, so it must be enabled there, or added in OpenROAD before the
abstract is read::

    odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP

The block routes its signals on M1 to M7 (inside the partitions on M1 to M6) and its supply mesh
on M8 and M9. The abstract obstructs M1 to M9 over the whole L, so the chip may not route over
the block on any layer. The notch is free on every layer.

``flow/handoff/check_notch.tcl`` places the abstract in a chip with rows everywhere, drops 400
buffers at the centre of the notch and legalizes them in OpenROAD. In the release build it gave:

.. generated table: notch

::

   notch_placement cpr_top: PASS: 400 cells legal in the notch beside cpr_top, no obstruction over it

.. end of generated table

The same check rejects the abstract as written before its outline is cut, which obstructs the
whole box, and ``make handoff`` runs that case as well. The place-and-route tool of the flow
legalizes the buffers out of the notch even with the ``OVERLAP`` outline, so the chip should be
placed with OpenROAD or a tool that reads that layer.

Pins
----

Every signal pin sits on an outer edge of the box, on M4 at the west and east edges and on M5 at
the north and south edges. Spans are measured along the edge from the southwest corner, and the
pins of a group are listed from that corner on. ``flow/handoff/pin_table.py`` writes the table
from the hand-off abstract, with the valid, frame and data pins of each subcarrier joined in one
row. The supply pins are the M9 straps of the mesh.

.. generated table: pins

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
     - 14.51
   * - west
     - M4
     - ``eq_sc3_frame``
     - input
     - 1
     - 14.70
   * - west
     - M4
     - ``eq_sc3_data[63:0]``
     - input
     - 64
     - 14.89 to 26.99
   * - west
     - M4
     - ``eq_sc2_valid``
     - input
     - 1
     - 27.18
   * - west
     - M4
     - ``eq_sc2_frame``
     - input
     - 1
     - 27.37
   * - west
     - M4
     - ``eq_sc2_data[63:0]``
     - input
     - 64
     - 27.56 to 39.66
   * - west
     - M4
     - ``eq_sc1_valid``
     - input
     - 1
     - 49.36
   * - west
     - M4
     - ``eq_sc1_frame``
     - input
     - 1
     - 49.55
   * - west
     - M4
     - ``eq_sc1_data[63:0]``
     - input
     - 64
     - 49.74 to 61.84
   * - west
     - M4
     - ``dsp_rst_n``
     - input
     - 1
     - 104.12
   * - west
     - M4
     - ``dsp_clk``
     - input
     - 1
     - 104.32
   * - west
     - M4
     - ``eq_sc0_valid``
     - input
     - 1
     - 146.56
   * - west
     - M4
     - ``eq_sc0_frame``
     - input
     - 1
     - 146.75
   * - west
     - M4
     - ``eq_sc0_data[63:0]``
     - input
     - 64
     - 146.94 to 159.04
   * - north
     - M5
     - ``ahb_haddr[11:0]``
     - input
     - 12
     - 132.54 to 134.65
   * - north
     - M5
     - ``ahb_hrdata[31:0]``
     - output
     - 32
     - 134.84 to 140.80
   * - north
     - M5
     - ``ahb_hready``
     - input
     - 1
     - 140.99
   * - north
     - M5
     - ``ahb_hreadyout``
     - output
     - 1
     - 141.18
   * - north
     - M5
     - ``ahb_hresp``
     - output
     - 1
     - 141.37
   * - north
     - M5
     - ``ahb_hsel``
     - input
     - 1
     - 141.56
   * - north
     - M5
     - ``ahb_hsize[2:0]``
     - input
     - 3
     - 141.76 to 142.14
   * - north
     - M5
     - ``ahb_htrans[1:0]``
     - input
     - 2
     - 142.33 to 142.52
   * - north
     - M5
     - ``ahb_hwdata[31:0]``
     - input
     - 32
     - 142.72 to 148.67
   * - north
     - M5
     - ``ahb_hwrite``
     - input
     - 1
     - 148.86
   * - north
     - M5
     - ``fabric_clk``
     - input
     - 1
     - 149.05
   * - north
     - M5
     - ``fabric_rst_n``
     - input
     - 1
     - 149.24
   * - east
     - M4
     - ``scan_out[21:0]``
     - output
     - 22
     - 50.84 to 54.88
   * - east
     - M4
     - ``scan_in[21:0]``
     - input
     - 22
     - 55.07 to 59.10
   * - east
     - M4
     - ``scan_en``
     - input
     - 1
     - 59.29
   * - south
     - M5
     - ``dm_sc0_data[63:0]``
     - output
     - 64
     - 35.10 to 47.24
   * - south
     - M5
     - ``dm_sc0_frame``
     - output
     - 1
     - 47.39
   * - south
     - M5
     - ``dm_sc0_valid``
     - output
     - 1
     - 47.63
   * - south
     - M5
     - ``dm_sc1_data[63:0]``
     - output
     - 64
     - 117.85 to 129.95
   * - south
     - M5
     - ``dm_sc1_frame``
     - output
     - 1
     - 130.14
   * - south
     - M5
     - ``dm_sc1_valid``
     - output
     - 1
     - 130.33
   * - south
     - M5
     - ``dm_sc2_data[63:0]``
     - output
     - 64
     - 200.56 to 212.65
   * - south
     - M5
     - ``dm_sc2_frame``
     - output
     - 1
     - 212.84
   * - south
     - M5
     - ``dm_sc2_valid``
     - output
     - 1
     - 213.04
   * - south
     - M5
     - ``dm_sc3_data[63:0]``
     - output
     - 64
     - 283.31 to 295.40
   * - south
     - M5
     - ``dm_sc3_frame``
     - output
     - 1
     - 295.60
   * - south
     - M5
     - ``dm_sc3_valid``
     - output
     - 1
     - 295.79

.. end of generated table

Timing
======

Port budgets
------------

The constraints give every port a budget against the clock of its interface. The chip's side of
each path must fit in the delay given, with the driver or load below. ``scan_en`` is held at 0
in func mode and has a budget in shift mode only. The timing models leave it free (see Timing
models), so the chip's functional constraints must apply that constant at the block's pin.

=================================================  ==============  ==============  ===========================
Ports                                              Clock           Max / min (ps)  Driver or load
=================================================  ==============  ==============  ===========================
``eq_sc*`` inputs                                  ``dsp_clk``     500 / 0         ``BUFx2_ASAP7_75t_R``
``dm_sc*`` outputs                                 ``dsp_clk``     625 / 0         5 fF
``ahb_`` inputs                                    ``fabric_clk``  1,250 / 0       ``BUFx2_ASAP7_75t_R``
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``   ``fabric_clk``  1,250 / 0       10 fF
``scan_in``, ``scan_out`` bits 0 to 4 and 6 to 21  ``dsp_clk``     500 / 0         ``BUFx2_ASAP7_75t_R``, 5 fF
``scan_in[5]``, ``scan_out[5]``                    ``fabric_clk``  500 / 0         ``BUFx2_ASAP7_75t_R``, 5 fF
``scan_en`` (shift mode)                           ``dsp_clk``     500 / 0         ``BUFx2_ASAP7_75t_R``
``dsp_rst_n``, ``fabric_rst_n``                    none            see Resets      ``BUFx2_ASAP7_75t_R``
=================================================  ==============  ==============  ===========================

The delays count from the mean clock arrival at the block's port registers, not from the
clock pins, so the chip's tree must deliver the neighbour's clock at about that arrival. Sign-off
measured the mean arrival at the port registers as follows (``clock_arrival`` figures of the
top's sign-off report).

.. generated table: port_arrivals

==============  =======  =======  =======
Clock           SS (ps)  TT (ps)  FF (ps)
==============  =======  =======  =======
``dsp_clk``       300.4    222.5    178.6
``fabric_clk``     99.5     70.4     54.2
==============  =======  =======  =======

.. end of generated table

Insertion delay
---------------

The clock-tree check (``flow/checks/clock_tree.tcl``) times the routed netlists with the
sign-off parasitics at SS, TT and FF, with the four partition copies inside the top, and takes
the late arrival of the rising edge at every register and memory clock pin, counted from the
block's ``dsp_clk`` and ``fabric_clk`` pins. The 5% late derate is in the figures, so the
insertion delay without it is about 5% lower. TT is not a sign-off corner, and the check runs
there for this table only. The memories are clocked at the mean arrival of the registers they
feed, so they fall inside the spread of the flops. The partitions' rows cover all four copies.

.. generated table: insertion_delays

==============  ========================  ======  =====  ========  ========  =========  ===========
Clock           Clock pins                Corner  Pins   Min (ps)  Max (ps)  Mean (ps)  Spread (ps)
==============  ========================  ======  =====  ========  ========  =========  ===========
``dsp_clk``     the top's own flops       SS       3260     302.5     335.0      323.0         32.5
``dsp_clk``     the top's own flops       TT       3260     226.3     250.6      238.8         24.3
``dsp_clk``     the top's own flops       FF       3260     178.0     204.4      191.5         26.4
``dsp_clk``     the top's memories        SS          3     303.8     351.4      327.7         47.6
``dsp_clk``     the top's memories        TT          3     230.6     265.1      246.2         34.5
``dsp_clk``     the top's memories        FF          3     190.0     217.3      200.5         27.3
``dsp_clk``     the partitions' flops     SS      11708     300.3     329.5      312.4         29.2
``dsp_clk``     the partitions' flops     TT      11708     222.8     247.1      234.0         24.3
``dsp_clk``     the partitions' flops     FF      11708     178.8     200.3      189.3         21.5
``dsp_clk``     the partitions' memories  SS         12     298.4     317.4      308.2         19.0
``dsp_clk``     the partitions' memories  TT         12     222.2     241.9      232.4         19.7
``dsp_clk``     the partitions' memories  FF         12     179.8     199.8      190.2         20.0
``fabric_clk``  the top's own flops       SS        188     105.9     108.4      107.4          2.5
``fabric_clk``  the top's own flops       TT        188      74.2      76.8       75.9          2.6
``fabric_clk``  the top's own flops       FF        188      56.5      59.2       58.3          2.7
==============  ========================  ======  =====  ========  ========  =========  ===========

.. end of generated table

Timing models
-------------

The Liberty models are written in func mode, one corner a session, from the constraints without
their ``set_driving_cell`` and ``set_load`` lines, since the model would otherwise fold the
assumed driver and load into every arc. The partitions enter through their own views. The
model's setup, hold and clock-to-output arcs count from the ``dsp_clk`` and ``fabric_clk`` pins
with the insertion delay inside, so a chip that times the block by its model sets its budgets
against the clock at the pins.

Func mode holds ``scan_en`` at 0, and a model written with that constant has no arc on the pin.
The models of both levels are therefore written with ``scan_en`` free, and carry its setup and
hold checks at every corner: against ``dsp_clk`` in the partition's views, and against both
clocks in the top's model, since chain 5 and the AHB-Lite slave's clock gate run on
``fabric_clk``. The chip's functional constraints apply the constant, and its shift constraints
time ``scan_en`` against these checks. The top's minimum clock periods come from a second model
written with ``scan_en`` at 0, because with ``scan_en`` free the timer lengthens some func-mode
paths (``dsp_clk`` at SS read 1,264.7 ps instead of 1,244.3 ps in the 800 MHz grade). Every
other arc of the two models is the same.

``make handoff`` compares each model with the layout it came from. Both are timed with the same
constraints, the model as the only cell of a wrapper, and with the port budgets counted from the
clock pins on both sides, which is how the model's arcs are written. Func mode covers every port
group, and shift mode the scan ports with ``scan_en``. The table gives the worst slack of each
port group in ps, as ``flow/handoff/compare_models.py`` writes it. The comparison fails where
the model reads more than 3 ps better than the layout, and where either level's model lacks a
setup or hold check on ``scan_en`` at any corner. The negative figures are the insertion delay
seen from the pins. A word at the ``eq_`` pins that changes at the clock edge reaches registers
whose clock arrives about 300 ps later at SS, so the chip must launch it from the balanced clock
that the budgets assume.

.. generated table: model_against_layout

======  =====  ===========  =============  ============  ====  ============  ===========  =====
Corner  Mode   Ports        Setup, layout  Setup, model  Diff  Hold, layout  Hold, model  Diff
======  =====  ===========  =============  ============  ====  ============  ===========  =====
SS      func   ``eq_``              646.3         646.2  -0.1        -251.8       -251.7   +0.1
SS      func   ``dm_``              -94.8         -95.5  -0.7         407.2        407.3   +0.1
SS      func   ``ahb_``             600.0         599.4  -0.6         -37.3        -37.8   -0.5
SS      func   ``scan_``           -284.3        -284.6  -0.3        -216.7       -216.6   +0.1
SS      func   resets              1155.3        no arc                   -       no arc
TT      func   ``eq_``              696.5         696.4  -0.1        -181.5       -181.5   +0.0
TT      func   ``dm_``              109.8         109.4  -0.4         291.7        291.5   -0.2
TT      func   ``ahb_``             787.0         786.2  -0.8         -31.3        -31.7   -0.4
TT      func   ``scan_``             30.1          29.4  -0.7        -166.7       -166.6   +0.1
TT      func   resets              1187.6        no arc                   -       no arc
FF      func   ``eq_``              722.3         722.2  -0.1        -145.0       -145.0   +0.0
FF      func   ``dm_``              223.7         223.4  -0.3         224.7        224.6   -0.1
FF      func   ``ahb_``             888.0         887.2  -0.8         -29.5        -30.1   -0.6
FF      func   ``scan_``            205.2         204.9  -0.3        -139.6       -139.6   +0.0
FF      func   resets              1203.6        no arc                   -       no arc
SS      shift  ``scan_``           8465.7        8465.4  -0.3        -216.7       -216.6   +0.1
SS      shift  ``scan_en``         8704.6        8701.0  -3.6         -33.5        -57.4  -23.9
TT      shift  ``scan_``           8780.1        8779.4  -0.7        -166.7       -166.6   +0.1
TT      shift  ``scan_en``         8974.9        8970.6  -4.3         -41.5        -55.6  -14.1
FF      shift  ``scan_``           8955.2        8954.9  -0.3        -139.6       -139.6   +0.0
FF      shift  ``scan_en``         9109.5        9105.4  -4.1         -52.2        -61.3   -9.1
======  =====  ===========  =============  ============  ====  ============  ===========  =====

.. end of generated table

Resets
------

``dsp_rst_n`` and ``fabric_rst_n`` are asynchronous inputs, and each reaches only the first
stage of its synchronizer. The hand-off constraints bound that path with a ``set_max_delay`` of
one ``dsp_clk`` period that ignores clock latency, so that a release lands in a known cycle, and
check no hold on it. A check arc in a Liberty model always counts from the clock pin with the
insertion delay inside, which read the resets 62 to 119 ps optimistic in release 1.0. The models
therefore carry no arc for the resets, and the comparison above checks that they carry none.
The chip must meet the bound in the table instead: its own reset tree plus the delay inside the
block, from the pin to pin D of the first stage, must stay within it. The delays come from the
routed layout with the sign-off parasitics (``flow/handoff/reset_paths.tcl``), and the slack is
the block's own, with the chip's share taken as zero.

.. generated table: reset_bounds

================  =======================================================  ==========  =============  =============  =============  ================
Port              First stage, pin D                                       Bound (ps)  Delay SS (ps)  Delay TT (ps)  Delay FF (ps)  Worst slack (ps)
================  =======================================================  ==========  =============  =============  =============  ================
``dsp_rst_n``     ``u_control.u_dsp_reset.u_reset_sync.first_stage/D``          1,250           54.1           36.6           26.6            1155.3
``fabric_rst_n``  ``u_control.u_fabric_reset.u_reset_sync.first_stage/D``       1,250           42.0           27.8           19.9            1171.0
================  =======================================================  ==========  =============  =============  =============  ================

.. end of generated table

Power and supply
================

Power is computed on the routed netlists and sign-off parasitics, and
``flow/handoff/power_table.py`` sums the block from the top's own logic and memories and four
partitions. The functional mode takes the activity of the workload's steady traffic window
(5,982.5 to 26,958.75 ns), simulated on the routed netlists of both levels (``make
power-window``, specification section Power recovery), with both clocks at their functional
periods; the run's first fifth, reset and set-up without traffic, is left out. Scan shift has no
such run, so there every signal toggles in half the cycles at 10 ns, as random patterns do
(``flow/handoff/power.tcl``).

The chip's budget is the standard cells' power plus the memories at the specification's figures
(1.2 mW for each 64x64, 0.8 mW for the 32x46 and 1.0 mW for the 256x32, 16.2 mW for the block),
in both modes. Sign-off instead adds those figures to the power that the memories' own views
give (the memory views column), so its figure counts the memories twice. The sign-off method
column repeats its sum at every corner. Sign-off itself ran it in func mode at TT only (see the
block figures above).

.. generated table: power

=====  ======  ===================  =====================  ===========  ============================  =================  ====================  ============
Mode   Corner  Standard cells (mW)  Memories, stated (mW)  Budget (mW)  Budget current per rail (mA)  Memory views (mW)  Sign-off method (mW)  Leakage (mW)
=====  ======  ===================  =====================  ===========  ============================  =================  ====================  ============
func   SS                    32.09                  16.20        48.29                76.7 at 0.63 V              64.66                112.96         2.173
func   TT                    40.33                  16.20        56.53                80.8 at 0.70 V              64.68                121.21         1.954
func   FF                    52.53                  16.20        68.73                89.3 at 0.77 V              64.71                133.44         1.947
shift  SS                     7.66                  16.20        23.86                37.9 at 0.63 V               9.80                 33.66         2.137
shift  TT                     9.46                  16.20        25.66                36.7 at 0.70 V               9.81                 35.47         1.951
shift  FF                    12.31                  16.20        28.51                37.0 at 0.77 V               9.81                 38.32         1.946
=====  ======  ===================  =====================  ===========  ============================  =================  ====================  ============

.. end of generated table

The static drop was computed by sign-off from its own figure, with each instance's power
averaged over the whole workload run at TT and the memories' stated loads added to their views'
power (the sign-off power in the block figures). The standard cells draw more in the window
than over the whole run, but that current is still about twice the window's budget in func mode
at TT (the budget column above), because it counts the memories twice, so the drop in the block
figures is an upper bound for a chip that stays within the budget. The memories' view power, and every total that contains it, is an
estimate.

Supply enters through bumps on a 50 um grid for each rail, VDD from (25, 25) um and VSS from
(50, 50) um, each a 16 um pad on the M9 straps of its net. ``make power-sources``
(``flow/bump_points.py``) keeps the bumps whose pad lands on a strap inside the L, takes points
4 um apart along every strap under each pad from the final layout, and writes them into the
top's sign-off configuration. The block figures give the feed points of each rail.

The static drop of the top and of a partition add up, and their sum stays within the
specification's 3% per rail (block figures above).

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

The block must not be given an AHB-Lite transfer from the fall of ``fabric_rst_n`` until the
synchronized reset has ended unless ``ahb_hready`` follows ``ahb_hreadyout`` in those cycles. A
transfer taken otherwise is ignored, and its data phase ends with OKAY once the reset has ended.

A chip-level constraint must keep the block's crossing bounds; declaring ``dsp_clk`` and
``fabric_clk`` as asynchronous clock groups would remove them.

The equalizer must deliver the frame markers of all enabled subcarriers in the same cycle and
with identical valids. A valid mismatch sets STATUS bit 8 and degrades the joint estimate, and a
missing or misaligned marker sets the subcarrier's marker error bit (STATUS bits 7:4).

Test
====

Scan flops are SDFH cells, which have only an inverting output, so a chain can invert the
pattern and then returns the complement of what was shifted in. Only the two modes below are
timed at sign-off. ``scan_en`` is also the test enable of every clock gate, so all flops shift,
and in capture (``scan_en`` at 0) each gate follows its own enable. In shift mode ``scan_en`` is
timed as an input of ``dsp_clk``, so the chip must bring its fall before capture and its
rise after it within the budget of section Port budgets. The block has no ``test_mode`` input
from release 1.4 on.

=====  ===========  ==================  =====================
Mode   ``scan_en``  ``dsp_clk`` period  ``fabric_clk`` period
=====  ===========  ==================  =====================
func   0            1.25 ns             2.5 ns
shift  timed        10 ns               10 ns
=====  ===========  ==================  =====================

The top has 22 chains. Chains 0 to 5 hold the top's own flops, and chains 6 to 21 are the
partitions' chains brought out to the top's pins unchanged, four for each copy in turn, so chain
i of partition copy n (``u_partition0`` to ``u_partition3``) is on bit 6 + 4n + i. Inside the
partition the same four chains are ``scan_in[3:0]`` and ``scan_out[3:0]`` of ``cpr_partition``.
``flow/handoff/scan_table.py`` writes the table from the scan shift check of each level
(``flow/checks/scan_shift.py``), which shifted every chain through the routed netlists.

.. generated table: scan_chains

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
     - 652
     - no
   * - top
     - ``scan_in[1]``, ``scan_out[1]``
     - ``dsp_clk``
     - the top's own flops
     - 652
     - no
   * - top
     - ``scan_in[2]``, ``scan_out[2]``
     - ``dsp_clk``
     - the top's own flops
     - 652
     - no
   * - top
     - ``scan_in[3]``, ``scan_out[3]``
     - ``dsp_clk``
     - the top's own flops
     - 652
     - no
   * - top
     - ``scan_in[4]``, ``scan_out[4]``
     - ``dsp_clk``
     - the top's own flops
     - 652
     - no
   * - top
     - ``scan_in[5]``, ``scan_out[5]``
     - ``fabric_clk``
     - the top's own flops
     - 188
     - no
   * - top
     - ``scan_in[6]``, ``scan_out[6]``
     - ``dsp_clk``
     - u_partition0 chain 0
     - 732
     - no
   * - top
     - ``scan_in[7]``, ``scan_out[7]``
     - ``dsp_clk``
     - u_partition0 chain 1
     - 732
     - no
   * - top
     - ``scan_in[8]``, ``scan_out[8]``
     - ``dsp_clk``
     - u_partition0 chain 2
     - 732
     - no
   * - top
     - ``scan_in[9]``, ``scan_out[9]``
     - ``dsp_clk``
     - u_partition0 chain 3
     - 731
     - yes
   * - top
     - ``scan_in[10]``, ``scan_out[10]``
     - ``dsp_clk``
     - u_partition1 chain 0
     - 732
     - no
   * - top
     - ``scan_in[11]``, ``scan_out[11]``
     - ``dsp_clk``
     - u_partition1 chain 1
     - 732
     - no
   * - top
     - ``scan_in[12]``, ``scan_out[12]``
     - ``dsp_clk``
     - u_partition1 chain 2
     - 732
     - no
   * - top
     - ``scan_in[13]``, ``scan_out[13]``
     - ``dsp_clk``
     - u_partition1 chain 3
     - 731
     - yes
   * - top
     - ``scan_in[14]``, ``scan_out[14]``
     - ``dsp_clk``
     - u_partition2 chain 0
     - 732
     - no
   * - top
     - ``scan_in[15]``, ``scan_out[15]``
     - ``dsp_clk``
     - u_partition2 chain 1
     - 732
     - no
   * - top
     - ``scan_in[16]``, ``scan_out[16]``
     - ``dsp_clk``
     - u_partition2 chain 2
     - 732
     - no
   * - top
     - ``scan_in[17]``, ``scan_out[17]``
     - ``dsp_clk``
     - u_partition2 chain 3
     - 731
     - yes
   * - top
     - ``scan_in[18]``, ``scan_out[18]``
     - ``dsp_clk``
     - u_partition3 chain 0
     - 732
     - no
   * - top
     - ``scan_in[19]``, ``scan_out[19]``
     - ``dsp_clk``
     - u_partition3 chain 1
     - 732
     - no
   * - top
     - ``scan_in[20]``, ``scan_out[20]``
     - ``dsp_clk``
     - u_partition3 chain 2
     - 732
     - no
   * - top
     - ``scan_in[21]``, ``scan_out[21]``
     - ``dsp_clk``
     - u_partition3 chain 3
     - 731
     - yes
   * - partition
     - ``scan_in[0]``, ``scan_out[0]``
     - ``dsp_clk``
     - the partition's flops
     - 732
     - no
   * - partition
     - ``scan_in[1]``, ``scan_out[1]``
     - ``dsp_clk``
     - the partition's flops
     - 732
     - no
   * - partition
     - ``scan_in[2]``, ``scan_out[2]``
     - ``dsp_clk``
     - the partition's flops
     - 732
     - no
   * - partition
     - ``scan_in[3]``, ``scan_out[3]``
     - ``dsp_clk``
     - the partition's flops
     - 731
     - yes

Chain 0 of the top (``scan_in[0]``, ``scan_out[0]``) has 652 flops and does not invert, where release 1.5 had 644 flops and did not invert. Chain 1 of the top (``scan_in[1]``, ``scan_out[1]``) has 652 flops and does not invert, where release 1.5 had 644 flops and did not invert. Chain 2 of the top (``scan_in[2]``, ``scan_out[2]``) has 652 flops and does not invert, where release 1.5 had 644 flops and did not invert. Chain 3 of the top (``scan_in[3]``, ``scan_out[3]``) has 652 flops and does not invert, where release 1.5 had 644 flops and did not invert. Chain 4 of the top (``scan_in[4]``, ``scan_out[4]``) has 652 flops and does not invert, where release 1.5 had 643 flops and inverted. Chain 5 of the top (``scan_in[5]``, ``scan_out[5]``) has 188 flops and does not invert, where release 1.5 had 187 flops and inverted. Every other chain keeps its length and inversion of release 1.5.

.. end of generated table

Spare cells
-----------

Both levels carry groups of spare cells for a metal-only change. A group stands in one row and
holds two inverters, a buffer, a NAND2, a NOR2, an AOI21, an OAI21 and an AO22, all RVT, with a
TIELO and a TIEHI that hold their inputs. The NAND2 and OAI21 inputs sit on the TIEHI and all
other inputs on the TIELO, and every gate output is open. Some groups also hold a spare flop,
the design's own flop swapped for an SDFH like every other, with its D on the group's TIELO. It
sits in a scan chain, so a change that uses it keeps its ``SI``, ``SE`` and ``QN`` wiring and
moves only ``D``. The kit has no mux cell, so a mux is an AO22 with one of the inverters on its
select.

Most groups serve ``dsp_clk``, and their flops hang on its tree. From release 1.5 the top also
has three groups below the AHB-Lite pins (``spare_fabric_00`` to ``spare_fabric_02``), each with
a flop on the ``fabric_clk`` tree in scan chain 5, for a register bit fix in the AHB-Lite
domain.

A change takes a gate's inputs off the tie net and onto its signals and wires the output. Inputs
that the new function does not need stay on the tie. Every spare cell is fixed in place, and the
list ``reports/spare_cells.tsv`` gives each one's instance, master, location (lower left corner,
um) and orientation, the clock of a flop, and the net and tie of every pin. Partition locations
are inside ``cpr_partition``, in its own coordinates, and hold for all four copies.

.. generated table: spare_cells

=================  ==============  ======  =====  =====  ======  ==========  ==========  ===============  ===============  ====================  ==============================================================================================================
Level              Clock           Groups  Cells  Flops  In use  Area (um2)  Reach (um)  Flop reach (um)  Free reach (um)  Free flop reach (um)  Cells by master
=================  ==============  ======  =====  =====  ======  ==========  ==========  ===============  ===============  ====================  ==============================================================================================================
``cpr_partition``  ``dsp_clk``     4       42     2      0       3.88        40.7        69.6             40.7             69.6                  4 AO22x1, 4 AOI21x1, 4 BUFx2, 8 INVx1, 4 NAND2x1, 4 NOR2x1, 4 OAI21x1, 2 SDFHx1, 4 TIEHIx1, 4 TIELOx1
``cpr_top``        ``dsp_clk``     12      124    4      0       10.91       58.8        160.7            58.8             160.7                 12 AO22x1, 12 AOI21x1, 12 BUFx2, 24 INVx1, 12 NAND2x1, 12 NOR2x1, 12 OAI21x1, 4 SDFHx1, 12 TIEHIx1, 12 TIELOx1
``cpr_top``        ``fabric_clk``  3       33     3      0       3.46        19.1        22.0             19.1             22.0                  3 AO22x1, 3 AOI21x1, 3 BUFx2, 6 INVx1, 3 NAND2x1, 3 NOR2x1, 3 OAI21x1, 3 SDFHx1, 3 TIEHIx1, 3 TIELOx1
=================  ==============  ======  =====  =====  ======  ==========  ==========  ===============  ===============  ====================  ==============================================================================================================

The list of every spare cell is ``reports/spare_cells.tsv`` in the hand-off folder, with the cells in use marked.

.. end of generated table

900 MHz grade
=============

The 900 MHz grade is built from the same sources and has the same function, ports, registers,
scan chains and outline; it differs in the figures of this section. Its views are in
``build/grade_900/handoff``, written by the same ``make handoff`` from the grade's own sign-off
run, and the tables below come from that build. ``dsp_clk`` runs at 1.111 ns. The product's
fabric runs at 2.5 ns, as in the 800 MHz grade, but the grade's constraints, and so the hand-off
SDC, time ``fabric_clk`` at 2.222 ns, because the design's testbench clocks the fabric at twice
the ``dsp_clk`` period. The chip can time its side of the AHB-Lite ports at 2.5 ns.

The port budgets are the 800 MHz grade's: 500 ps into the ``eq_`` ports, 625 ps after the ``dm_``
ports and 1,250 ps on AHB-Lite. The reset ports are bounded by one ``dsp_clk`` period, 1,111 ps.

The AHB-Lite and fabric pins on the north edge sit 0.384 um from the 800 MHz grade's places, because
the grade's partitions are 0.972 um wider and the memory region beside ``u_partition0`` moved
with them; every other pin is where the 800 MHz grade has it.

.. generated table: grade_900_block_figures

===============================  ==================================================
Figure                           Value
===============================  ==================================================
Bounding box of the top          330.912 x 220.320 um
Notch                            above y = 110.160 um and east of x = 165.456 um
Area of the L                    54,680 um²
Partition die                    89.964 x 85.320 um
Partition core                   87.804 x 83.160 um
Channels between partitions      11.880 to 11.988 um
Sign-off power, func mode at TT  129.7 mW for the block, 26.7 mW for each partition
Feed points per rail             150 (VDD), 150 (VSS)
Static drop, top                 2.05% VDD, 1.78% VSS
Static drop, partition           0.35% VDD, 0.35% VSS
Static drop, both levels         2.39% at most
===============================  ==================================================

.. end of generated table

Mean clock arrival at the port registers (``clock_arrival`` figures of the grade's top sign-off):

.. generated table: grade_900_port_arrivals

==============  =======  =======  =======
Clock           SS (ps)  TT (ps)  FF (ps)
==============  =======  =======  =======
``dsp_clk``       295.3    218.8    175.3
``fabric_clk``     85.0     61.3     47.9
==============  =======  =======  =======

.. end of generated table

Insertion delay, as in section Insertion delay:

.. generated table: grade_900_insertion_delays

==============  ========================  ======  =====  ========  ========  =========  ===========
Clock           Clock pins                Corner  Pins   Min (ps)  Max (ps)  Mean (ps)  Spread (ps)
==============  ========================  ======  =====  ========  ========  =========  ===========
``dsp_clk``     the top's own flops       SS       3260     292.5     334.3      316.7         41.8
``dsp_clk``     the top's own flops       TT       3260     218.5     248.1      234.3         29.6
``dsp_clk``     the top's own flops       FF       3260     176.8     199.5      187.5         22.7
``dsp_clk``     the top's memories        SS          3     305.0     333.8      316.5         28.8
``dsp_clk``     the top's memories        TT          3     226.8     248.1      236.7         21.3
``dsp_clk``     the top's memories        FF          3     183.0     199.7      192.0         16.7
``dsp_clk``     the partitions' flops     SS      11708     294.7     327.9      309.3         33.2
``dsp_clk``     the partitions' flops     TT      11708     219.1     246.5      231.4         27.4
``dsp_clk``     the partitions' flops     FF      11708     175.6     201.5      187.0         25.9
``dsp_clk``     the partitions' memories  SS         12     291.0     319.3      304.5         28.3
``dsp_clk``     the partitions' memories  TT         12     217.9     245.1      230.4         27.2
``dsp_clk``     the partitions' memories  FF         12     177.7     203.7      189.2         26.0
``fabric_clk``  the top's own flops       SS        188      91.4      93.4       92.3          2.0
``fabric_clk``  the top's own flops       TT        188      65.5      67.1       66.4          1.6
``fabric_clk``  the top's own flops       FF        188      50.3      52.5       51.7          2.2
==============  ========================  ======  =====  ========  ========  =========  ===========

.. end of generated table

Reset paths, as in section Resets, against the grade's bound:

.. generated table: grade_900_reset_bounds

================  =======================================================  ==========  =============  =============  =============  ================
Port              First stage, pin D                                       Bound (ps)  Delay SS (ps)  Delay TT (ps)  Delay FF (ps)  Worst slack (ps)
================  =======================================================  ==========  =============  =============  =============  ================
``dsp_rst_n``     ``u_control.u_dsp_reset.u_reset_sync.first_stage/D``          1,111           67.7           44.1           31.0             995.6
``fabric_rst_n``  ``u_control.u_fabric_reset.u_reset_sync.first_stage/D``       1,111           52.7           34.4           24.4            1015.8
================  =======================================================  ==========  =============  =============  =============  ================

.. end of generated table

Power of the grade's standard cells, as in section Power and supply. The memories' stated loads
are scaled by 900/800:

.. generated table: grade_900_power

=====  ======  ===================  =====================  ===========  ============================  =================  ====================  ============
Mode   Corner  Standard cells (mW)  Memories, stated (mW)  Budget (mW)  Budget current per rail (mA)  Memory views (mW)  Sign-off method (mW)  Leakage (mW)
=====  ======  ===================  =====================  ===========  ============================  =================  ====================  ============
func   SS                    36.80                  16.20        53.00                84.1 at 0.63 V              72.51                125.51         2.224
func   TT                    46.10                  16.20        62.30                89.0 at 0.70 V              72.53                134.83         1.960
func   FF                    60.13                  16.20        76.33                99.1 at 0.77 V              72.56                148.90         1.950
shift  SS                     7.83                  16.20        24.03                38.1 at 0.63 V               9.80                 33.83         2.186
shift  TT                     9.59                  16.20        25.79                36.8 at 0.70 V               9.81                 35.60         1.956
shift  FF                    12.49                  16.20        28.69                37.3 at 0.77 V               9.81                 38.51         1.949
=====  ======  ===================  =====================  ===========  ============================  =================  ====================  ============

.. end of generated table

Pins, as in section Pins:

.. generated table: grade_900_pins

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
     - 14.51
   * - west
     - M4
     - ``eq_sc3_frame``
     - input
     - 1
     - 14.70
   * - west
     - M4
     - ``eq_sc3_data[63:0]``
     - input
     - 64
     - 14.89 to 26.99
   * - west
     - M4
     - ``eq_sc2_valid``
     - input
     - 1
     - 27.18
   * - west
     - M4
     - ``eq_sc2_frame``
     - input
     - 1
     - 27.37
   * - west
     - M4
     - ``eq_sc2_data[63:0]``
     - input
     - 64
     - 27.56 to 39.66
   * - west
     - M4
     - ``eq_sc1_valid``
     - input
     - 1
     - 49.36
   * - west
     - M4
     - ``eq_sc1_frame``
     - input
     - 1
     - 49.55
   * - west
     - M4
     - ``eq_sc1_data[63:0]``
     - input
     - 64
     - 49.74 to 61.84
   * - west
     - M4
     - ``dsp_rst_n``
     - input
     - 1
     - 104.12
   * - west
     - M4
     - ``dsp_clk``
     - input
     - 1
     - 104.32
   * - west
     - M4
     - ``eq_sc0_valid``
     - input
     - 1
     - 146.56
   * - west
     - M4
     - ``eq_sc0_frame``
     - input
     - 1
     - 146.75
   * - west
     - M4
     - ``eq_sc0_data[63:0]``
     - input
     - 64
     - 146.94 to 159.04
   * - north
     - M5
     - ``ahb_haddr[11:0]``
     - input
     - 12
     - 132.16 to 134.27
   * - north
     - M5
     - ``ahb_hrdata[31:0]``
     - output
     - 32
     - 134.46 to 140.41
   * - north
     - M5
     - ``ahb_hready``
     - input
     - 1
     - 140.60
   * - north
     - M5
     - ``ahb_hreadyout``
     - output
     - 1
     - 140.80
   * - north
     - M5
     - ``ahb_hresp``
     - output
     - 1
     - 140.99
   * - north
     - M5
     - ``ahb_hsel``
     - input
     - 1
     - 141.18
   * - north
     - M5
     - ``ahb_hsize[2:0]``
     - input
     - 3
     - 141.37 to 141.76
   * - north
     - M5
     - ``ahb_htrans[1:0]``
     - input
     - 2
     - 141.95 to 142.14
   * - north
     - M5
     - ``ahb_hwdata[31:0]``
     - input
     - 32
     - 142.33 to 148.28
   * - north
     - M5
     - ``ahb_hwrite``
     - input
     - 1
     - 148.48
   * - north
     - M5
     - ``fabric_clk``
     - input
     - 1
     - 148.67
   * - north
     - M5
     - ``fabric_rst_n``
     - input
     - 1
     - 148.86
   * - east
     - M4
     - ``scan_out[21:0]``
     - output
     - 22
     - 50.84 to 54.88
   * - east
     - M4
     - ``scan_in[21:0]``
     - input
     - 22
     - 55.07 to 59.10
   * - east
     - M4
     - ``scan_en``
     - input
     - 1
     - 59.29
   * - south
     - M5
     - ``dm_sc0_data[63:0]``
     - output
     - 64
     - 35.10 to 47.24
   * - south
     - M5
     - ``dm_sc0_frame``
     - output
     - 1
     - 47.39
   * - south
     - M5
     - ``dm_sc0_valid``
     - output
     - 1
     - 47.63
   * - south
     - M5
     - ``dm_sc1_data[63:0]``
     - output
     - 64
     - 117.85 to 129.95
   * - south
     - M5
     - ``dm_sc1_frame``
     - output
     - 1
     - 130.14
   * - south
     - M5
     - ``dm_sc1_valid``
     - output
     - 1
     - 130.33
   * - south
     - M5
     - ``dm_sc2_data[63:0]``
     - output
     - 64
     - 200.56 to 212.65
   * - south
     - M5
     - ``dm_sc2_frame``
     - output
     - 1
     - 212.84
   * - south
     - M5
     - ``dm_sc2_valid``
     - output
     - 1
     - 213.04
   * - south
     - M5
     - ``dm_sc3_data[63:0]``
     - output
     - 64
     - 283.31 to 295.40
   * - south
     - M5
     - ``dm_sc3_frame``
     - output
     - 1
     - 295.60
   * - south
     - M5
     - ``dm_sc3_valid``
     - output
     - 1
     - 295.79

.. end of generated table

Spare cells of the grade, in its own hand-off folder:

.. generated table: grade_900_spare_cells

=================  ==============  ======  =====  =====  ======  ==========  ==========  ===============  ===============  ====================  ==============================================================================================================
Level              Clock           Groups  Cells  Flops  In use  Area (um2)  Reach (um)  Flop reach (um)  Free reach (um)  Free flop reach (um)  Cells by master
=================  ==============  ======  =====  =====  ======  ==========  ==========  ===============  ===============  ====================  ==============================================================================================================
``cpr_partition``  ``dsp_clk``     4       42     2      0       3.88        40.7        72.1             40.7             72.1                  4 AO22x1, 4 AOI21x1, 4 BUFx2, 8 INVx1, 4 NAND2x1, 4 NOR2x1, 4 OAI21x1, 2 SDFHx1, 4 TIEHIx1, 4 TIELOx1
``cpr_top``        ``dsp_clk``     12      124    4      0       10.91       59.8        125.9            59.8             125.9                 12 AO22x1, 12 AOI21x1, 12 BUFx2, 24 INVx1, 12 NAND2x1, 12 NOR2x1, 12 OAI21x1, 4 SDFHx1, 12 TIEHIx1, 12 TIELOx1
``cpr_top``        ``fabric_clk``  3       33     3      0       3.46        13.3        15.2             13.3             15.2                  3 AO22x1, 3 AOI21x1, 3 BUFx2, 6 INVx1, 3 NAND2x1, 3 NOR2x1, 3 OAI21x1, 3 SDFHx1, 3 TIEHIx1, 3 TIELOx1
=================  ==============  ======  =====  =====  ======  ==========  ==========  ===============  ===============  ====================  ==============================================================================================================

The list of every spare cell is ``reports/spare_cells.tsv`` in the hand-off folder, with the cells in use marked.

.. end of generated table

Pins that sit elsewhere than in the 800 MHz grade (``flow/handoff/pin_moves.py``, from both
grades' abstracts). Each keeps its edge, layer and order:

.. generated table: grade_900_pin_moves

=====  =================  =====  =====  =================
Edge   Pins               Count  Moved  Largest move (um)
=====  =================  =====  =====  =================
north  ``ahb_haddr``      12     12     0.384
north  ``ahb_hrdata``     32     32     0.384
north  ``ahb_hready``     1      1      0.384
north  ``ahb_hreadyout``  1      1      0.384
north  ``ahb_hresp``      1      1      0.384
north  ``ahb_hsel``       1      1      0.384
north  ``ahb_hsize``      3      3      0.384
north  ``ahb_htrans``     2      2      0.384
north  ``ahb_hwdata``     32     32     0.384
north  ``ahb_hwrite``     1      1      0.384
north  ``fabric_clk``     1      1      0.384
north  ``fabric_rst_n``   1      1      0.384
=====  =================  =====  =====  =================

88 of 663 pins moved, each on its edge and layer, in order.

.. end of generated table

Estimates
=========

The fakeregfile and fakeram memories have typical-only timing views and no layout in the kit.
Timing through them carries a 10% derate, and their power comes from the typical view and the
stated memory loads. The power of the memories, the block power that contains it, the supply
current, the static drop and the scan shift power are therefore estimates. The memories are
empty black boxes in the GDS.
