Release 1.4
===========

Commit d642623, cloned into an empty folder with an empty build folder. One run of
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` built both grades' layouts side by side
and signed off each grade in turn (4 flow threads, 8 routing threads, 8 sign-off jobs),
99 min 17 s. Then the power window of both grades again with the rule fix below, ``make
integration-notes`` for each grade, one ``make handoff`` for both, and ``signoff run
signoff/NAME.toml --release`` on each of the four levels on that build.

Verdicts
--------

::

    SIGNOFF PASS cpr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS cpr_partition_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cpr_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, record
    build/signoff_full/checks.status:2
    build/grade_900/signoff_full/checks.status:2

The faults of the configurations counted at every level: the scan capture check with one gate's
enable tied high and tied low, and at the tops the bench with a clear-wins status update and
with a stuck marker-error term (caught by ``ahb_protocol`` at 2.513 ns and at 2.5 ns).

Two own checks failed at both grades, every other passed.

``power-window`` stopped before its first session (``window.inputs.sha1 gives no steady
window``). The rule that reads the steady window from the RTL workload log had been moved to a
content stamp, and its recipe still read ``$<``, which became the stamp. Commit 0ab0e09 reads the
log by name. With only that change applied to the release checkout, the power window of both
grades ran on the release build unchanged:

::

    target                                release 1.1  this build   ratio   bound  verdict
    block standard cells, func TT              46.254      40.154   0.868    0.90  met
    partition standard cells, func TT           9.508       8.353   0.879    1.00  met
    top standard cells, func TT                 8.223       6.740   0.820    1.00  met
    block standard cells, shift TT              9.487       9.408   0.992    1.00  met
    block leakage, func SS                      0.313       0.237   0.756    1.00  met
    power_targets: PASS: 5 targets met

``view_timing`` failed on the scan pins in shift mode::

    view_timing: FAIL: views optimistic: scan_ setup shift SS +218.4 ps; views optimistic: scan_ setup shift TT +97.8 ps; views optimistic: scan_ setup shift FF +51.2 ps (bound 3.0 ps)

Flat timing's worst scan path in shift is ``scan_en`` to a partition clock gate's SE pin
(+8,226 ps at SS), which the views do not carry: they were written from the func-mode constraints,
where ``scan_en`` is held at 0, so they hold no check on it, and the top's shift timing through
the views stops at the partition pin. Before this release the constant ``test_mode`` and
``scan_en`` of both modes hid the same gap. Commit b5b4285 writes the views with ``scan_en`` free
(the top's func mode holds it at 0 at its port), and 14e2842 lets the constraint reader pass the
resulting note on the partitions' constant ``scan_en`` pins (STA-3793). On a copy of the 800 MHz
release build with those commits, the views gained ``setup_rising`` and ``hold_rising`` arcs on
``scan_en``, the top was synthesized and laid out again, and its final DEF came out byte for byte
the release's, as did the partition's. The checks on that copy::

    view_timing: PASS: views at most +0.8 ps against flat timing (bound 3.0 ps), 8 groups, func SS, func TT, func FF, shift SS, shift TT, shift FF

On a copy of the 900 MHz build the fixed views gave the same: the partition came out byte for
byte the release's, and ``view_timing: PASS: views at most +0.3 ps against flat timing``. The
900 MHz top was not laid out again with them. The release's own views, hand-off Liberty
included, are the ones without ``scan_en`` checks.

Release bars and hand-off
-------------------------

``make integration-notes`` for each grade wrote this build's tables into the integration notes,
the spare cell lists among them, and one ``make handoff`` passed every hand-off check of both
grades::

    build/handoff/MANIFEST.tsv: 63 files, 304.5 MB
    spare_list: PASS: 166 spare cells listed in build/grade_900/handoff/reports/spare_cells.tsv
    pin_moves: PASS: 88 of 663 pins moved, each on its edge and layer, in order
    build/grade_900/handoff/MANIFEST.tsv: 64 files, 309.5 MB

``signoff run signoff/NAME.toml --release -j 8`` on the same build, one level at a time
(12 to 19 minutes each)::

    SIGNOFF PASS cpr_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS cpr_partition_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cpr_top_900: 31 passed; not applicable: frozen, antenna, rebuilt

A release counts mutants with the design's own testbench alone: 29 of 30 and 17 of 20 in the
partition, 29 of 30 and 19 of 20 at the top, as release 1.3.1, with the same survivors.

Placement and repair
--------------------

=========================================  ================  ================
Top                                        800 MHz           900 MHz
=========================================  ================  ================
global placement HPWL                      169.2 mm          172.4 mm
release 1.3.1                              183.5 mm          169.9 mm
setup after the tree, after sizing         +29.9 ps          +10.7 ps
setup repair buffers after the tree        0                 0
post-route repair, cells added             133               119
partition post-route repair, cells added   50                74
=========================================  ================  ================

The first integrated build had ended the top's sizing at -5.2 ps on ``scan_out[10]`` and then
buffered the whole top (399 buffers in, 154 out). The partition's chain 0 ended on a flop 45 um
from its scan output pin, which took that output's arc from 340 to 477 ps. Each chain now ends
on its flop nearest the pin (374 ps), and ends left under the margin after sizing go to the
repair's few-cell steps first.

Spare cells and scan
--------------------

::

    spare_cells: PASS: 4 groups, 42 cells, 2 flops, 3.878 um2; every one of 2925 registers within 40.7 um of a group (bound 45 um) and 70.4 um of a spare flop
    spare_cells: PASS: 12 groups, 124 cells, 4 flops, 10.906 um2; every one of 3399 registers within 58.2 um of a group (bound 70 um) and 159.5 um of a spare flop
    scan_capture cpr_partition: PASS: 6 of 6 clock gates exercised both ways (0 not with enable 1, 0 not with enable 0), 0 wrong of 85248 gated captures in 96 patterns
    scan_capture cpr_top: PASS: 37 of 37 clock gates exercised both ways (0 not with enable 1, 0 not with enable 0), 0 wrong of 245200 gated captures in 100 patterns, 4 of them solved
    scan_shift cpr_partition: PASS: 4 chains of 732, 732, 732, 731 flops as planned (dsp_clk 4), 2927 of 2927 scan flops chained
    scan_shift cpr_top: PASS: 6 chains of 644, 644, 644, 644, 643, 184 flops as planned (dsp_clk 5 fabric_clk 1), 3403 of 3403 scan flops chained
    partition_utilization: PASS: 52.2% (target 52% within 0.5 points), 22253 cells in 86.83 x 83.16 um

The 900 MHz grade gave the same counts, reach 40.7 and 59.9 um, 6 of 6 and 37 of 37 gates, and
52.2% in 87.80 x 83.16 um. The block holds 292 spare cells and 12 spare flops, 26.4 um2 at each
grade. In shift ``scan_en`` is timed as a ``dsp_clk`` input: sign-off's shift setup at SS is
+8.76 ns in the partition and +0.82 ns at the top (a reset synchronizer, as before), and flat
timing's worst ``scan_en`` path is +8.23 ns. The power sessions hold ``scan_en`` at 1 in shift,
so its tree costs no shift power in the analysis, as before.

Against release 1.3.1
---------------------

``runs/compare_record.py`` set this run's ``runs/signoff.csv`` beside release 1.3.1's before it
was committed. Ten figures lie beyond the record's 2%, the same five at each grade:

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz
     - 900 MHz
     - Cause
   * - exceptions, partition and top
     - 2 to 1, 14 to 13
     - 2 to 1, 14 to 13
     - ``test_mode``'s case analysis removed
   * - timed endpoints, partition and top
     - 12,300 to 15,237, 15,990 to 19,438
     - the same
     - ``scan_en`` timed in shift: the scan flops' and gates' SE pins
   * - top wire length
     - 205.9 to 195.2 mm
     - 190.6 to 200.3 mm
     - the arm region; release 1.3.1's 900 MHz top had drawn a short placement, its 800 MHz
       top a long one

Every slack, area and power figure lies within the tolerance, the 900 MHz grade's among them
(setup +5.6 ps at both levels, hold 20.5 and 20.6 ps, partition cell area 3,195 to 3,199 um2,
top 2,671 to 2,723 um2).

Figures
-------

======================================  ===========================  ===========================
Target                                  800 MHz                      900 MHz
======================================  ===========================  ===========================
setup at SS, partition / top / flat     +5.6 / +5.6 / +5.5 ps        +5.6 / +5.6 / +5.5 ps
hold SS / TT / FF, partition            +46.0 / +31.3 / +20.5 ps     +50.0 / +31.7 / +20.5 ps
hold SS / TT / FF, top                  +34.7 / +27.3 / +20.5 ps     +27.3 / +27.2 / +20.6 ps
flat hold at FF                         +20.5 ps                     +20.0 ps
static drop, partition                  0.31% / 0.31%                0.35% / 0.35%
static drop, top VDD / VSS              1.83% / 1.57%                2.05% / 1.78%
skew at SS, partition / top / levels    16.9 / 33.4 / 35.8 ps        10.5 / 35.1 / 35.1 ps
synchronizer settling                   1,014 ps (0.811)             891 ps (0.802)
RVT, partition / top                    93.5% / 91.0%                90.1% / 90.0%
instances                               106,572 plus 15 macros       108,736 plus 15 macros
======================================  ===========================  ===========================

Not run: the 900 MHz top laid out with the fixed views, a release run of the commits after d642623, and
gate-level runs at seeds other than sign-off's.
