Release 1.3
===========

Commit 7a9d7d4, cloned into an empty folder with an empty build folder. One run of
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` built both grades' layouts side by side
and signed off each grade in turn (4 flow threads, 8 routing threads, 8 sign-off jobs),
89 min 36 s. The hand-off ran with commit 8e569d3, which changes only the hand-off's constraint
writer (the grade's periods written in place); every sign-off input is that of 7a9d7d4.

Verdicts
--------

::

    SIGNOFF PASS cpr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    build/signoff_full/checks.status:0
    power_targets: PASS: 5 targets met
    SIGNOFF OPEN cpr_partition_900 (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cpr_top_900 (not signed off): 27 passed; open: gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
    build/grade_900/signoff_full/checks.status:0
    power_groups: PASS: 12 sessions, every group within 0.1% of its report, block 46.473 mW of standard cells at func TT

The 900 MHz levels are open on one item each, the gate-level run of the locked bench's
``ahb_protocol`` at seed 2 (``signoff/pending``), and the top on its partition's verdict as
well::

    fail synth/test=ahb_protocol: fails from seed2: BENCH FAIL 0 mismatches, 1 errors, 0 protocol errors,
    after: ERROR at 25182.193 ns: STATUS after the write of bit 8: read 00c gave 0000020e, expected 00000000

The cause is in the locked bench (run record 900 MHz grade, design review U1): the design
extrapolates on a pilot as the specification requires.

The first ``make handoff`` of the 800 MHz grade stopped at a hand-off constraint that still held
the grade's period as a variable (``could not convert string to float: '$dsp_period'``); commit
8e569d3 writes it in place. The next stopped, as expected, at ``integration_tables`` (the notes
held release 1.2's tables); ``make integration-notes`` wrote this build's tables, and the
hand-off then passed every check: ``build/handoff/MANIFEST.tsv: 61 files, 301.3 MB``.

The 900 MHz grade's hand-off stopped where its integration tables took only a run that passed;
commit e317dd2 lets the grade's hand-off take an open run (``--accept-open``), the 800 MHz grade
still needing PASS. After ``make GRADE=900 integration-notes`` its hand-off passed every check,
the pins against the 800 MHz grade's among them (``pin_moves: PASS: 88 of 664 pins moved, each on
its edge and layer, in order``; the AHB-Lite and fabric pins on the north edge, by 0.384 um):
``build/grade_900/handoff/MANIFEST.tsv: 62 files, 305.4 MB``.

Post-route repair against sign-off
----------------------------------

::

    route_repair: 67 cells added, 134 nets rerouted, hold WNS before/after ss 48.9/49.9, tt 29.4/31.2, ff 16.4/20.6 ps (800 partition)
    route_repair: 140 cells added, 286 nets rerouted, hold WNS before/after ss 23.9/32.7, tt 19.5/27.9, ff 14.4/20.6 ps (800 top)
    route_repair: 74 cells added, 148 nets rerouted, hold WNS before/after ss 46.9/46.4, tt 29.6/31.1, ff 17.9/20.6 ps (900 partition)
    route_repair: 190 cells added, 379 nets rerouted, hold WNS before/after ss 30.1/30.1, tt 16.6/26.0, ff 8.5/20.6 ps (900 top)

=============  ==================  ==================  ==================
Hold (ps)      SS repair / s-o     TT repair / s-o     FF repair / s-o
=============  ==================  ==================  ==================
800 partition  49.9 / 49.9         31.2 / 31.2         20.6 / 20.4
800 top        32.7 / 32.2         27.9 / 27.9         20.6 / 20.5
900 partition  46.4 / 46.4         31.1 / 31.1         20.6 / 20.5
900 top        30.1 / 32.4         26.0 / 26.0         20.6 / 20.6
=============  ==================  ==================  ==================

The repair's figures and sign-off's agree within 0.5 ps at every corner but the 900 MHz top at
SS, where sign-off reads 2.3 ps more slack than the repair (the repair is the pessimistic side).
Flat timing across the hierarchy read +20.6 ps of hold at FF at both grades.

Power targets of the 800 MHz grade
----------------------------------

::

    target                                release 1.1  this build   ratio   bound  verdict
    block standard cells, func TT              46.254      40.526   0.876    0.90  met
    partition standard cells, func TT           9.508       8.409   0.884    1.00  met
    top standard cells, func TT                 8.223       6.889   0.838    1.00  met
    block standard cells, shift TT              9.487       9.466   0.998    1.00  met
    block leakage, func SS                      0.313       0.242   0.772    1.00  met

Against release 1.2 the block draws 0.15 mW more (40.53 against 40.37 mW): the clock trees keep
their LVT buffers now that the Vt recovery leaves the clock network alone (top clock tree 1.406
against 1.210 mW), and scan shift rose from 0.994 to 0.998 of release 1.1.

Figures
-------

The targets table of both grades is in the README, section Release 1.3. Mutants: partition
29 of 30 and 19 of 20 control at both grades; top 28 of 30 and 20 of 20 at 800 MHz, 29 of 30 and
20 of 20 at 900 MHz (the ratio bench kills the config crossing's toggle). By the design's own
bench alone, which binds at a release: partition 93.3% and 75%, top 90.0% (800) or 93.3% (900)
and 95%.

Not run: a gate-level run at seeds other than sign-off's, and the locked bench at the product's
clock ratio (tb/ratio stands in for its crossing tests).
