Release 1.2
===========

Commit 3c3ca9d, cloned into an empty folder with an empty build folder. One run of
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` then ``make handoff``, 45 min 30 s in all
(4 flow threads, 8 routing threads, 8 sign-off jobs).

Verdicts
--------

::

    SIGNOFF PASS cpr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    build/signoff_full/checks.status:0
    power_targets: PASS: 5 targets met
    rejected as it must: power_targets: FAIL: block standard cells, func TT 46.254 mW, 1.000 of release 1.1 (bound 0.90)

The first ``make handoff`` stopped at ``integration_tables: FAIL: doc/integration.rst differs
from the build's tables``: the notes still held release 1.1's tables. ``make
integration-notes`` wrote this build's tables, and ``make handoff`` then passed every hand-off
check: ``build/handoff/MANIFEST.tsv: 61 files, 300.2 MB``.

Post-route repair
-----------------

::

    route_repair: Vt recovery: 3608 of 4856 LVT cells with slack to RVT (5134 LVT cells off the clock gates looked at), setup WNS 5.5 ps
    route_repair: 39 cells added, 78 nets rerouted, hold WNS before/after ss 48.9/46.3, tt 29.1/30.9, ff 16.4/20.1 ps, slew violations 0/0, repair rounds 1
    route_repair: Vt recovery: 2771 of 3921 LVT cells with slack to RVT (4294 LVT cells off the clock gates looked at), setup WNS 5.5 ps
    route_repair: 57 cells added, 133 nets rerouted, hold WNS before/after ss 36.1/36.6, tt 23.5/26.3, ff 14.1/20.1 ps, slew violations 0/0, repair rounds 2

The first line of each pair is the partition's and the top's Vt recovery, the second the
stage's summary.

Power targets
-------------

::

    target                                release 1.1  this build   ratio   bound  verdict
    block standard cells, func TT              46.254      40.374   0.873    0.90  met
    partition standard cells, func TT           9.508       8.407   0.884    1.00  met
    top standard cells, func TT                 8.223       6.748   0.821    1.00  met
    block standard cells, shift TT              9.487       9.427   0.994    1.00  met
    block leakage, func SS                      0.313       0.238   0.758    1.00  met

Against the baseline (46.39 mW), the block saves 6.01 mW at func TT: registers' clock pins
-3.85 mW, clock tree -1.63 mW, logic -0.62 mW, clock gates +0.09 mW, leakage -0.01 mW. The
tables by group and unit are in ``runs/power/release_1_2_window.txt``.

Own checks (excerpts)
---------------------

::

    flat_timing func SS: PASS: setup WNS 5.5 ps TNS 0.0 ps, hold WNS 30.6 ps TNS 0.0 ps, 4 partitions, 0 loaded nets without parasitics
    flat_timing func FF: PASS: setup WNS 351.7 ps TNS 0.0 ps, hold WNS 15.9 ps TNS 0.0 ps, 4 partitions, 0 loaded nets without parasitics
    view_timing: PASS: views at most +0.6 ps against flat timing (bound 3.0 ps), 8 groups, func SS, func TT, func FF, shift SS, shift TT, shift FF
    scan_shift cpr_partition: PASS: 4 chains of 732, 732, 732, 729 flops as planned (dsp_clk 4), 2925 of 2925 scan flops chained, 0 wrong of 2935 bits with the resets released and 0 wrong of 2935 bits with the resets asserted
    partition_utilization: PASS: 52.2% (target 52% within 0.5 points), 22193 cells in 86.83 x 83.16 um
    channels: PASS: 3 channels between 4 partitions, 11.664 to 11.880 um (at most 12 um)
    instance_count: PASS: 106075 cells (4 x 22193 + 17303), 0.88 of the planned 121000, 15 macros of 15
    output_latency: PASS: 95 cycles on 4 of 4 subcarriers, from 12 logs
    clock_tree cpr_top SS: PASS: dsp_clk cpr_top skew 48.8 ps within 62, dsp_clk cpr_top with memories skew 48.8 ps within 62, dsp_clk hierarchy skew 49.8 ps within 125, fabric_clk cpr_top skew 11.2 ps within 125
    vt_mix: PASS: RVT 93.1% of 22193 cells (at least 25%), SLVT 0

Mutants: partition 29 of 30 and 16 of 20 control mutants (survivors: the pilot-wait pointer's
reset value, known; the estimate line's window gate, its reset term and two bits of its count;
a bit of the tag line's count that only reorders the count), top 27 of 30 and 20 of 20
(survivors: two crossing toggles, known; the estimate line's window gate in partition 2).
Coverage: partition 99.7% lines / 99.8% branches, top 99.7% / 99.5%.

Diagnosis of what stays open
----------------------------

* Top hold at FF is +16.6 ps at sign-off on ``eq_sc0_data[51]`` to
  ``u_stream_input0.in_data[51]$_DFF_P_`` (input external delay 173.8 ps), +15.9 ps in the flat
  check, while the repair stage's session read +20.1 ps on the same extraction. Both sign-off
  and the flat check time one corner a session; the stage times SS, TT and FF together, and the
  input delay of a port budget follows a reference register's clock latency, which in a
  session of several corners is likely not the FF one. Not mended in this release.
* The estimate line's window gate has survivors that change outputs only for W = 8 or 16 on
  subcarriers the locked bench does not run at those windows: a test of each window on every
  subcarrier belongs in tb/power and is missing.
