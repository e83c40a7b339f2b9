Release 1.6
===========

Release 1.6 puts STATUS bit 10 into the RTL, mends three faults that legal input reached (a
phase message lost to a disabled frame, a frame without messages after a second commit just
after its start, and a COMMIT that took the place of the resend after a dsp reset) and lays both
levels out anew at both grades. The run below is the release's sign-off: one clean clone with an
empty build folder, in two parts, because the first part showed that the tops' fault check could
not see the repair faults.

Layouts before the release run
------------------------------

The repaired RTL was laid out once in a kept build, before the benches of the repairs were
written, to judge timing early. Both grades reached GDS in 15 and 16 minutes side by side (4 flow
threads, 8 routing threads), and ``signoff run --only slack,electrical`` on the tops gave::

    cpr_top      setup_slack_ns=0.005948 hold_slack_ns=0.020563   (1.25 ns)
    cpr_top_900  setup_slack_ns=0.00572  hold_slack_ns=0.020553   (1.111 ns)

The flow's own routed timing after its Vt recovery read +5.5 to +5.6 ps at SS at every level.
The epoch table of the estimator (40 flops) and the bit-10 logic moved the top's setup margin by
no more than the flow's usual spread, so no closure step was needed. A whole sign-off of the 800
MHz grade on that build (``make GRADE=800 signoff-parts``) then passed every level and own check
but the top's fault check, whose three repair faults had no bench yet, and the record, which
still held release 1.5.1's figures.

Release run, first part (03e6b22)
---------------------------------

Commit 03e6b22 was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` started at 21:11 UTC. Both grades' layouts were built side
by side in 15 minutes, and their final DEF files were byte for byte those of the kept build.
Then::

    SIGNOFF PASS cpr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL cpr_top (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS cpr_partition_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The three repair faults of the top named the coverage check, since the repair and COMMIT benches
were extra benches. A failing extra-bench run ends that check in an error, which the fault check
does not count as an item that went from pass to fail::

    fail message_cleared_by_disabled_frame: no item of coverage went from pass to fail (error run:
      run test=disabled_resume,cases=cases of cpr_repair_tb does not pass: BENCH FAIL 379 mismatches ...)

The faulted designs did fail the repair benches (379 and 7,042 mismatches, and missed COMMIT
starts), so the tests were right and the fault entries wrong. A first mend, 67ec72a, ran the three
repair cases in the design's bench as well, but its design check allows at most 12 runs there
(``fail bench/runs: 15 runs (at most 12)``, seen in CI and in the top's run, which was stopped).
Commit b804b9a keeps the design's bench as it was and adds ``make bench-repair`` and ``make
bench-commit``, which run the two benches in the simulator at the grade's period; the three
faults run them and look for ``MISMATCH`` and ``MISS``. ``signoff run signoff/cpr_top.toml --only
design,faults`` on the kept build then passed (14 of 14, 10 of 10). The 800 MHz own checks of the
first part passed, and the sequence was stopped once the 900 MHz partition had passed.

Release run, second part (b804b9a)
----------------------------------

b804b9a changes only the tops' fault entries and adds the two make targets, so the clone was
moved to it in place and every layout, the partitions' runs and the power window's simulations
were kept by content. The tops were signed off again with ``--record``, the own checks ran again
at both grades, and ``make integration-notes`` for each grade, ``make handoff`` and ``make
pictures`` followed, with no file changed between the steps::

    SIGNOFF PASS cpr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record      (03e6b22)
    SIGNOFF PASS cpr_partition_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record  (03e6b22)
    SIGNOFF PASS cpr_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, record                (b804b9a)
    SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record                    (b804b9a)

The tops' runs took 1,323 and 1,354 s at ``-j 8``. At both tops the fault check passed 10 of 10
(the two clock-gate capture faults, five of STATUS and three of the repairs), the mutants 29 of
30 (one proved equivalent) and 20 of 20 in control logic with the extra benches, and coverage
reached 99.83% of lines and 99.84% of branches (99.7% by the design's bench alone). The one
survivor is the status request's second synchronizer stage (design review V7).

``make integration-notes`` for each grade rewrote the integration notes' tables from this build,
and ``make handoff`` then passed every hand-off check of both grades::

    model_periods: PASS: build/handoff/cpr_top/cpr_top_ss.lib.periods
    model_against_layout: PASS: the model at most 3.0 ps better than the layout
    notch_placement cpr_top: PASS: 400 cells legal in the notch beside cpr_top, no obstruction over it
    spare_list: PASS: 199 spare cells listed in build/handoff/reports/spare_cells.tsv
    integration_tables: PASS: 10 tables in doc/integration.rst equal the build's
    release_layouts 800: PASS: 2 of 2 files in build equal release 1.5's (lef)
    build/handoff/MANIFEST.tsv: 64 files, 306.1 MB
    pin_moves: PASS: 88 of 663 pins moved, each on its edge and layer, in order
    release_layouts 900: PASS: 2 of 2 files in build/grade_900 equal release 1.5's (lef)
    build/grade_900/handoff/MANIFEST.tsv: 65 files, 307.6 MB

Each check's spoiled input was rejected in the same run, the abstract comparison's among them. The
LEF views of both levels are byte for byte release 1.5's at both grades, so the chip's floorplan
needs no change. The second part ran from 22:52 to 23:42 UTC, and the pictures in ``doc/images``
were drawn from this build after it.

Own checks
----------

Every own check passed at both grades (``make -k checks`` after each top's run). The 800 MHz
lines::

    flat_timing func SS: PASS: setup WNS 5.5 ps TNS 0.0 ps, hold WNS 27.3 ps TNS 0.0 ps, 4 partitions, 0 loaded nets without parasitics
    flat_timing func FF: PASS: setup WNS 378.4 ps TNS 0.0 ps, hold WNS 20.6 ps TNS 0.0 ps, 4 partitions, 0 loaded nets without parasitics
    view_timing: PASS: views at most +0.3 ps against flat timing (bound 3.0 ps), 9 groups and scan_en in shift, func SS, func TT, func FF, shift SS, shift TT, shift FF
    clock_tree cpr_top SS: PASS: dsp_clk cpr_top skew 32.5 ps within 62, dsp_clk cpr_top with memories skew 48.9 ps within 62, dsp_clk hierarchy skew 34.7 ps within 125, fabric_clk cpr_top skew 2.5 ps within 125
    settling: PASS: 10 synchronizers, worst u_control.u_dsp_reset.u_reset_sync 967 ps = 0.773 of dsp_clk's 1250 ps, minimum 0.5 of the receiving clock's period, func SS (cpr_top 10, cpr_partition 0)
    scan_shift cpr_partition: PASS: 4 chains of 732, 732, 732, 731 flops as planned (dsp_clk 4), 2927 of 2927 scan flops chained
    scan_shift cpr_top: PASS: 6 chains of 652, 652, 652, 652, 652, 188 flops as planned (dsp_clk 5 fabric_clk 1), 16 block chains of at most 732 flops wired through, 3448 of 3448 scan flops chained
    scan_capture cpr_top: PASS: 37 of 37 clock gates exercised both ways (0 not with enable 1, 0 not with enable 0), 0 wrong of 245200 gated captures in 100 patterns, 4 of them solved
    spare_cells: PASS: dsp_clk: 12 groups, 124 cells, 4 flops, 10.906 um2, 3256 registers within 58.8 um of a group and 160.7 um of a spare flop on dsp_clk (bound 70 um, to a group); fabric_clk: 3 groups, 33 cells, 3 flops, 3.455 um2, 185 registers ...
    four_state: PASS: 4903 dsp and 2451 fabric cycles after reset, 2512 output words, no unknown control output or read
    vt_mix: PASS: RVT 91.2% of 17709 cells (at least 25%), SLVT 0
    partition_utilization: PASS: 52.3% (target 52% within 0.5 points), 22404 cells in 86.83 x 83.16 um
    instance_count: PASS: 107325 cells (4 x 22404 + 17709), 0.89 of the planned 121000, 15 macros of 15
    output_latency: PASS: 95 cycles on 4 of 4 subcarriers, from 12 logs
    power_groups: PASS: 12 sessions, every group within 0.1% of its report, block 40.330 mW of standard cells at func TT
    power_targets: PASS: 5 targets met

At 900 MHz: flat timing setup +5.6 ps at SS and hold +20.6 ps at FF, the views at most +0.4 ps,
the top's skew at SS 41.8 ps within 55 (partition 14.7 ps), settling 760 ps (0.684), the same
chains and 6 of 6 and 37 of 37 gates, RVT 89.8% and 89.9%, 52.3% in 87.80 x 83.16 um, channels
11.880 to 11.988 um, 108,579 instances (0.90 of 121,000), 95 cycles, and the power window's 12
sessions within 0.1% (block 46.102 mW at func TT).

The power targets of the 800 MHz grade against release 1.1::

    target                                release 1.1  this build   ratio   bound  verdict
    block standard cells, func TT              46.254      40.330   0.872    0.90  met
    partition standard cells, func TT           9.508       8.381   0.881    1.00  met
    top standard cells, func TT                 8.223       6.807   0.828    1.00  met
    block standard cells, shift TT              9.487       9.458   0.997    1.00  met
    block leakage, func SS                      0.313       0.239   0.762    1.00  met

The block's shift power rose by 45 uW against release 1.5 (9.413 mW), while the top gained 42
flops (the estimator's epoch table and bit 10), and 29 uW of the 1.00 bound are left.

Figures
-------

======================================  ===========================  ===========================
Target                                  800 MHz                      900 MHz
======================================  ===========================  ===========================
setup at SS, partition / top / flat     +5.8 / +5.9 / +5.5 ps        +5.8 / +5.7 / +5.6 ps
hold SS / TT / FF, partition            +49.3 / +32.5 / +20.6 ps     +49.9 / +31.2 / +20.6 ps
hold SS / TT / FF, top                  +26.4 / +24.7 / +20.6 ps     +29.8 / +28.0 / +20.6 ps
shift setup at SS, partition / top      +8.76 / +0.87 ns             +8.78 / +0.71 ns
static drop, partition / top            0.31% / 1.83%                0.35% / 2.05%
clock skew at SS, partition / top       14.0 / 28.8 ps               13.9 / 36.3 ps
``dsp_clk`` insertion at SS, top        300.4 ps                     295.3 ps
synchronizer settling                   967 ps (0.773)               760 ps (0.684)
RVT, partition / top                    93.4% / 91.2%                89.8% / 89.9%
instances                               107,325 plus 15 macros       108,579 plus 15 macros
scan chains of the top's own            5 of 652, chain 5 of 188     the same
block standard cells, func TT           40.330 mW                    46.102 mW
block standard cells, shift TT          9.458 mW                     9.592 mW
======================================  ===========================  ===========================

Skew and insertion in this table are sign-off's clock figures; the clock tree check above
measures the top's registers alone (32.5 and 41.8 ps).

Against release 1.5
-------------------

``runs/compare_record.py`` set this run's ``runs/signoff.csv`` beside release 1.5's::

    compare_record: 1 figures beyond the tolerance or in one record only
    cpr_top_900        cell_area_um2                  2702.8      2757.24       +54.44  beyond

The 900 MHz top's cell area grew by 2.0%, just past the record's tolerance, with its new
registers and their logic. At the tops, timed endpoints rose by 210 and excepted endpoints by 4
(the crossing bounds by name now also cover the new clear bit of STATUS), setup fell by 0.2 and
0.3 ps, and wire rose by 1.6% (800 MHz) and fell by 1.2% (900 MHz). The partitions moved by at
most 1.3% (the 900 MHz partition's wire).

Not run
-------

``signoff run --release`` was not run for this release, and neither were gate-level runs at
seeds other than sign-off's, the seed sweep of the testbench, or the top clock tree over placer
seeds on this release's views. The tops' runs of the first part were not kept as results.
