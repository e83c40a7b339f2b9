Release 1.5
===========

Commit 8c3e222, cloned into an empty folder with an empty build folder, at the start of a
session with nothing else running on the machine. One run of ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` built both grades' layouts side by side and signed off
each grade in turn (4 flow threads, 8 routing threads, 8 sign-off jobs), 96 min 27 s. Then
``make integration-notes`` for each grade, one ``make handoff`` for both, and ``signoff run
signoff/NAME.toml --release -j 8`` on each of the four levels of that build, one at a time. No
file was changed between the steps. The sequence ran from one script; its log is summarized
below.

Verdicts
--------

::

    SIGNOFF PASS cpr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS cpr_partition_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cpr_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, record
    build/signoff_full/grade.status:0
    build/grade_900/signoff_full/grade.status:0

The faults of the configurations counted at every level (the capture check with one gate's
enable tied high and tied low, and at the tops the bench's planted clear-wins update and stuck
marker-error term). ``signoff/pending`` holds no row, and the lock compared equal in every run.

Own checks
----------

Every own check passed at both grades. The 800 MHz lines::

    flat_timing func SS: PASS: setup WNS 5.5 ps TNS 0.0 ps, hold WNS 36.3 ps TNS 0.0 ps, 4 partitions, 0 loaded nets without parasitics
    flat_timing func FF: PASS: setup WNS 377.3 ps TNS 0.0 ps, hold WNS 20.5 ps TNS 0.0 ps, 4 partitions, 0 loaded nets without parasitics
    flat_timing shift SS: PASS: setup WNS 855.2 ps TNS 0.0 ps, hold WNS 36.3 ps TNS 0.0 ps, 4 partitions, 0 loaded nets without parasitics
    view_timing: PASS: views at most +0.6 ps against flat timing (bound 3.0 ps), 9 groups and scan_en in shift, func SS, func TT, func FF, shift SS, shift TT, shift FF
    clock_tree cpr_partition SS: PASS: dsp_clk cpr_partition skew 16.9 ps within 62, dsp_clk cpr_partition with memories skew 22.4 ps within 62
    clock_tree cpr_top SS: PASS: dsp_clk cpr_top skew 39.4 ps within 62, dsp_clk cpr_top with memories skew 39.4 ps within 62, dsp_clk hierarchy skew 39.4 ps within 125, fabric_clk cpr_top skew 3.1 ps within 125
    settling: PASS: 10 synchronizers, worst u_control.u_config_crossing.u_request_sync 1053 ps = 0.843 of dsp_clk's 1250 ps, minimum 0.5 of the receiving clock's period, func SS (cpr_top 10, cpr_partition 0)
    scan_shift cpr_partition: PASS: 4 chains of 732, 732, 732, 731 flops as planned (dsp_clk 4), 2927 of 2927 scan flops chained
    scan_shift cpr_top: PASS: 6 chains of 644, 644, 644, 644, 643, 187 flops as planned (dsp_clk 5 fabric_clk 1), 16 block chains of at most 732 flops wired through, 3406 of 3406 scan flops chained
    scan_capture cpr_partition: PASS: 6 of 6 clock gates exercised both ways (0 not with enable 1, 0 not with enable 0), 0 wrong of 85248 gated captures in 96 patterns
    scan_capture cpr_top: PASS: 37 of 37 clock gates exercised both ways (0 not with enable 1, 0 not with enable 0), 0 wrong of 250104 gated captures in 102 patterns, 6 of them solved
    spare_cells: PASS: dsp_clk: 4 groups, 42 cells, 2 flops, 3.878 um2, 2925 registers within 40.7 um of a group and 70.4 um of a spare flop on dsp_clk (bound 45 um, to a group)
    spare_cells: PASS: dsp_clk: 12 groups, 124 cells, 4 flops, 10.906 um2, 3215 registers within 58.8 um of a group and 159.7 um of a spare flop on dsp_clk (bound 70 um, to a group); fabric_clk: 3 groups, 33 cells, 3 flops, 3.455 um2, 184 registers within 19.4 um of a group and 22.4 um of a spare flop on fabric_clk (bound 30 um, to a flop)
    four_state: PASS: 4903 dsp and 2451 fabric cycles after reset, 2512 output words, no unknown control output or read
    vt_mix: PASS: RVT 93.5% of 22253 cells (at least 25%), SLVT 0
    vt_mix: PASS: RVT 92.0% of 17558 cells (at least 25%), SLVT 0
    check_no_slvt: PASS: 294837 instances, 0 SLVT, 0 off the list, in build/cpr_top/final/cpr_top.gds
    partition_utilization: PASS: 52.2% (target 52% within 0.5 points), 22253 cells in 86.83 x 83.16 um
    channels: PASS: 3 channels between 4 partitions, 11.664 to 11.880 um (at most 12 um)
    instance_count: PASS: 106570 cells (4 x 22253 + 17558), 0.88 of the planned 121000, 15 macros of 15
    output_latency: PASS: 95 cycles on 4 of 4 subcarriers, from 12 logs
    power_groups: PASS: 12 sessions, every group within 0.1% of its report, block 40.186 mW of standard cells at func TT
    power_targets: PASS: 5 targets met

At 900 MHz: flat timing setup +5.5 ps and hold +20.6 ps at FF, the views at most +0.2 ps, the
top's skew at SS 37.9 ps within 55 (partition 10.5 ps), settling 891 ps (0.802), the same chains
and 6 of 6 and 37 of 37 gates (0 wrong of 87,024 and 250,104 gated captures), every register
within 59.8 um of a spare group and every fabric register within 22.2 um of a fabric spare flop,
RVT 90.1% and 88.6%, 52.2% in 87.80 x 83.16 um, channels 11.880 to 11.988 um, 108,257
instances (0.89 of 121,000), 95 cycles, and the power window's 12 sessions within 0.1% (block
46.234 mW at func TT). Each check's negative case was rejected in the same run (``rejected as it
must``).

The power targets of the 800 MHz grade against release 1.1::

    target                                release 1.1  this build   ratio   bound  verdict
    block standard cells, func TT              46.254      40.186   0.869    0.90  met
    partition standard cells, func TT           9.508       8.353   0.879    1.00  met
    top standard cells, func TT                 8.223       6.773   0.824    1.00  met
    block standard cells, shift TT              9.487       9.413   0.992    1.00  met
    block leakage, func SS                      0.313       0.237   0.755    1.00  met

Hand-off and release bars
-------------------------

``make integration-notes`` for each grade found every table of the integration notes equal to the
build's (the notes had been written from the rehearsal), and ``make handoff`` passed every
hand-off check of both grades::

    model_periods: PASS: build/handoff/cpr_top/cpr_top_ss.lib.periods
    model_against_layout: PASS: the model at most 3.0 ps better than the layout
    notch_placement cpr_top: PASS: 400 cells legal in the notch beside cpr_top, no obstruction over it
    spare_list: PASS: 199 spare cells listed in build/handoff/reports/spare_cells.tsv
    integration_tables: PASS: 10 tables in doc/integration.rst equal the build's
    build/handoff/MANIFEST.tsv: 63 files, 303.3 MB
    pin_moves: PASS: 88 of 663 pins moved, each on its edge and layer, in order
    build/grade_900/handoff/MANIFEST.tsv: 64 files, 307.0 MB

The hand-off Liberty of both levels carries ``setup_rising`` and ``hold_rising`` on ``scan_en``
at SS, TT and FF (against ``dsp_clk`` in the partition views, against ``dsp_clk`` and
``fabric_clk`` in the top's models), and the model comparison, which times shift mode and fails
on a model without those checks, passed at both grades.

``signoff run signoff/NAME.toml --release -j 8`` on the same build, one level at a time (9 to 17
minutes each, nothing else running)::

    SIGNOFF PASS cpr_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS cpr_partition_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cpr_top_900: 31 passed; not applicable: frozen, antenna, rebuilt

The runs took 549, 1,007, 555 and 1,013 s; the whole sequence ran from 03:18 to 05:49 UTC. The
pictures of both tops (``make pictures``, ``doc/images``) were drawn from this build after it.

Figures
-------

======================================  ===========================  ===========================
Target                                  800 MHz                      900 MHz
======================================  ===========================  ===========================
setup at SS, partition / top / flat     +5.6 / +6.1 / +5.5 ps        +5.6 / +6.0 / +5.5 ps
hold SS / TT / FF, partition            +46.0 / +31.3 / +20.5 ps     +50.0 / +31.7 / +20.5 ps
hold SS / TT / FF, top                  +36.3 / +29.2 / +20.6 ps     +29.7 / +27.2 / +20.6 ps
flat hold at FF                         +20.5 ps                     +20.6 ps
shift setup at SS, partition / top      +8.76 / +0.86 ns             +8.89 / +0.66 ns
static drop, partition / top            0.31% / 1.83%                0.35% / 2.05%
clock skew at SS, partition / top       13.5 / 33.4 ps               9.9 / 35.1 ps
``dsp_clk`` insertion at SS, top        308.7 ps                     329.8 ps
synchronizer settling                   1,053 ps (0.843)             891 ps (0.802)
RVT, partition / top                    93.5% / 92.0%                90.1% / 88.6%
instances                               106,570 plus 15 macros       108,257 plus 15 macros
scan chain 5                            187 flops, inverting         the same
block standard cells, func TT           40.186 mW                    46.234 mW
block standard cells, shift TT          9.413 mW                     9.596 mW
top standard cells, shift TT            1.917 mW                     1.954 mW
======================================  ===========================  ===========================

Skew and insertion in this table are sign-off's clock figures; the clock tree check above
measures the top's registers alone (39.4 and 37.9 ps).

Against release 1.4 and the rehearsal
-------------------------------------

``runs/compare_record.py`` set this run's ``runs/signoff.csv`` beside release 1.4's before it was
committed::

    compare_record: 0 figures beyond the tolerance or in one record only

The partitions' figures are release 1.4's exactly. At the tops, timed endpoints rose by 13 (the
three fabric spare flops and the four ``scan_en`` drivers' pins), wire fell by 1.7% (800 MHz,
195.2 to 191.8 mm) and 1.2% (900 MHz, 200.3 to 197.9 mm), cell area rose by 8.5 um2 and fell by
19.8 um2, and setup rose by 0.5 and 0.4 ps, all within the record's 2%.

The record is the rehearsal's to the last digit, and the final DEF of all four layouts is byte for
byte the rehearsal's: the flow rebuilt from an empty folder what the rehearsal had kept or
rebuilt by content. In the hand-off only the SPEF files' date lines differ.

Top clock tree
--------------

The top's ``dsp_clk`` tree of this release is the builder's, to fixed leaves, and it still moves
between placements beyond the bounds asked of it (run record Top clock tree over seeds and
views): over placer seeds 1 to 3 on five partition views, 165 to 209 buffers at 800 MHz (23.6% of
the mean, bound 10%) and 187 to 209 at 900 MHz (11.1%), and the 800 MHz top's shift power after
the tree by 27.0 uW (bound 20 uW); the 900 MHz shift spread (6.2 uW) and skew (at most 37.0 ps
against 55.6 ps) were met. Every run keeps the 800 MHz block within its shift bound. This
release's layouts are the default placement (seed 1), whose tree has 182 and 187 buffers.

Mutants and coverage
--------------------

After the sequence, mutants and coverage of the design's own bench alone ran on the release
checkout at all four levels (``signoff run`` with ``--only coverage,mutants -j 4`` on copies of
the configurations without their extra benches, two levels at a time, 13 min 47 s): 29 of 30 and
17 of 20 in the partition, 29 of 30 and 19 of 20 at the top, at both grades, with release 1.4's
survivors, and coverage of 100% of lines and branches (partition) and 99.83% of lines and 99.84%
of branches (top), as on c630a00.

Not run
-------

Gate-level runs at seeds other than sign-off's were not run.

Rehearsal
---------

Release 1.5 is to be signed off from one clean build with no fix between its steps. Before that
run we rehearsed the whole release sequence on the candidate commit c41293d in a kept build
folder, both grades: a clone of main whose build folder was a copy of a build of c630a00, so that
stages whose inputs had not changed were kept (the partitions' layouts among them, which came out
the same). This section is the rehearsal's record, written before the release run above.

The sequence was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` (4 flow threads, 8
routing threads, 6 sign-off jobs, 117 min 30 s beside other runs), then ``make
integration-notes`` for each grade, ``make handoff``, and ``signoff run signoff/NAME.toml
--release -j 8`` on each of the four levels, one at a time. Two earlier starts of the rehearsal
stopped in the top's placement at both grades::

    [ERROR RSZ-3006] insertBufferBeforeLoads: Failed to insert buffer before loads for net scan_en: scan_enable_block_23 is under dont_touch

The drivers that the top puts at the partitions' ``scan_en`` pins had been marked ``dont_touch``
before the scan-enable tree was built, which then could not buffer their inputs. Commit c41293d
marks them once the tree stands.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS cpr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS cpr_partition_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cpr_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, record
    build/signoff_full/grade.status:0
    build/grade_900/signoff_full/grade.status:0

Every own check passed at both grades: flat timing, the views against flat timing, clock trees,
synchronizer settling, scan shift, scan capture, spare cells, four-state simulation, Vt mix and
SLVT, utilization, channels, instance count, latency, the power window, and the 800 MHz power
targets.

Release bars and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release -j 8`` on the same build, one level at a time (10 to
19 minutes each, the first two beside a CI run)::

    SIGNOFF PASS cpr_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS cpr_partition_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cpr_top_900: 31 passed; not applicable: frozen, antenna, rebuilt

``make handoff`` failed at 900 MHz, on the comparison of the top's model with its layout::

    model_against_layout: FAIL: the model reads better than the layout by more than 3.0 ps: SS shift scan_en hold +4.6 ps, TT shift scan_en hold +4.9 ps, FF shift scan_en hold +3.9 ps

The top's ``scan_en`` port feeds the first level of its scan-enable tree across the die, a net of
9.6 fF of which 7.7 fF sits behind 1.4 kohm, and the model lumps it at the port, as the
partition's views had lumped their ``scan_en`` net. Commit 25c29ef gives the top's models the
same lower load bound on their ports as the views (at 900 MHz seven ports get one: ``scan_en``,
four ``scan_in`` and two ``eq_`` data pins). With that commit pulled into the rehearsal checkout, the
hand-off reran by content and passed at both grades, and ``make integration-notes`` for each
grade wrote the build's tables into the integration notes::

    model_against_layout: PASS: the model at most 3.0 ps better than the layout
    spare_list: PASS: 199 spare cells listed in build/grade_900/handoff/reports/spare_cells.tsv
    integration_tables: PASS: 10 tables in doc/integration.rst equal the build's
    build/handoff/MANIFEST.tsv: 63 files, 303.3 MB
    build/grade_900/handoff/MANIFEST.tsv: 64 files, 307.0 MB

The models of both levels now carry ``setup_rising`` and ``hold_rising`` on ``scan_en`` at SS, TT
and FF, against ``dsp_clk`` in the partition and against ``dsp_clk`` and ``fabric_clk`` at the
top. In shift the top's model reads ``scan_en``'s hold 7 to 15 ps (800 MHz) and 9 to 25 ps
(900 MHz) worse than the layout, the price of the lower bound, and setup within 5 ps.

=====  ======  ===========  =============  ============  ============  ===========
Grade  Corner  Ports        Setup, layout  Setup, model  Hold, layout  Hold, model
=====  ======  ===========  =============  ============  ============  ===========
800    SS      ``scan_en``  8628.8         8628.1        4.2           -11.1
800    FF      ``scan_en``  9083.3         9082.4        -30.4         -37.2
900    SS      ``scan_en``  8622.3         8617.8        -101.0        -125.6
900    FF      ``scan_en``  9105.6         9101.3        -95.9         -104.9
=====  ======  ===========  =============  ============  ============  ===========


Own checks
~~~~~~~~~~

::

    view_timing: PASS: views at most +0.6 ps against flat timing (bound 3.0 ps), 9 groups and scan_en in shift, func SS, func TT, func FF, shift SS, shift TT, shift FF
    scan_shift cpr_top: PASS: 6 chains of 644, 644, 644, 644, 643, 187 flops as planned (dsp_clk 5 fabric_clk 1), 16 block chains of at most 732 flops wired through, 3406 of 3406 scan flops chained
    scan_capture cpr_top: PASS: 37 of 37 clock gates exercised both ways (0 not with enable 1, 0 not with enable 0), 0 wrong of 250104 gated captures in 102 patterns, 6 of them solved
    spare_cells: PASS: ... fabric_clk: 3 groups, 33 cells, 3 flops, 3.455 um2, 184 registers within 19.4 um of a group and 22.4 um of a spare flop on fabric_clk (bound 30 um, to a group)
    clock_tree cpr_top SS: PASS: dsp_clk cpr_top skew 39.4 ps within 62, dsp_clk cpr_top with memories skew 39.4 ps within 62, dsp_clk hierarchy skew 39.4 ps within 125, fabric_clk cpr_top skew 3.1 ps within 125
    power_targets: PASS: 5 targets met

The lines are those of the 800 MHz grade. At 900 MHz the view check read at most +0.2 ps, the
fabric reach 22.2 um, and the top's skew at SS 37.9 ps within 55 ps.

==========================================  ===========================  ===========================
Figure                                      800 MHz                      900 MHz
==========================================  ===========================  ===========================
setup at SS, partition / top / flat         +5.6 / +6.1 / +5.5 ps        +5.6 / +6.0 / +5.5 ps
hold at FF, partition / top / flat          +20.5 / +20.6 / +20.5 ps     +20.5 / +20.6 / +20.6 ps
shift setup at SS, partition / top          +8.76 / +0.86 ns             +8.89 / +0.66 ns
static drop, partition / top                0.31% / 1.83%                0.35% / 2.05%
clock skew at SS, partition / top           13.5 / 33.4 ps               9.9 / 35.1 ps
``dsp_clk`` insertion at SS, top            308.7 ps                     329.8 ps
synchronizer settling                       1,053 ps (0.843)             891 ps (0.802)
RVT, partition / top                        93.5% / 92.0%                90.1% / 88.6%
instances                                   106,570 plus 15 macros       108,257 plus 15 macros
scan chain 5                                187 flops, inverting         the same
block standard cells, func TT               40.186 mW                    46.234 mW
block standard cells, shift TT              9.413 mW                     9.596 mW
top standard cells, shift TT                1.917 mW                     1.954 mW
==========================================  ===========================  ===========================

The power targets of the 800 MHz grade against release 1.1::

    target                                release 1.1  this build   ratio   bound  verdict
    block standard cells, func TT              46.254      40.186   0.869    0.90  met
    partition standard cells, func TT           9.508       8.353   0.879    1.00  met
    top standard cells, func TT                 8.223       6.773   0.824    1.00  met
    block standard cells, shift TT              9.487       9.413   0.992    1.00  met
    block leakage, func SS                      0.313       0.237   0.755    1.00  met

Against release 1.4
~~~~~~~~~~~~~~~~~~~

``runs/compare_record.py`` set the rehearsal's ``runs/signoff.csv`` beside release 1.4's::

    compare_record: 0 figures beyond the tolerance or in one record only

The partitions' figures are release 1.4's exactly. At the tops, timed endpoints rose by 13 (the
three fabric spare flops and the four ``scan_en`` drivers' pins), wire fell by 1.7% (800 MHz) and
1.2% (900 MHz) and setup rose by 0.5 and 0.4 ps, all within the record's 2%.

Not run
~~~~~~~

The rehearsal is not the release: its build folder held earlier stages, and the release must
come from an empty one. The top's clock tree does not yet hold still between placements (run
record Top clock tree over seeds and views), so that part of the release is open. Mutants and
coverage of the design's own bench alone were run on c630a00, whose RTL and benches are this
commit's: 29 of 30 and 17 of 20 in the partition, 29 of 30 and 19 of 20 at the top, at both
grades, with release 1.4's survivors, and coverage of 100% (partition) and 99.83% of lines and
99.84% of branches (top). The hand-off's comparison after 25c29ef ran on the rehearsal build, not
on a build of that commit from its floorplan.
