Release 1.3.1
=============

Commit 7fbc926, cloned into an empty folder with an empty build folder. One run of
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` built both grades' layouts side by side
and signed off each grade in turn (4 flow threads, 8 routing threads, 8 sign-off jobs),
95 min 19 s. Then ``make integration-notes`` for each grade, one ``make handoff`` for both, and
``signoff run signoff/NAME.toml --release`` on each of the four levels on that build.

Verdicts
--------

::

    SIGNOFF PASS cpr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    build/signoff_full/checks.status:2
    SIGNOFF PASS cpr_partition_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpr_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    build/grade_900/signoff_full/checks.status:0
    power_groups: PASS: 12 sessions, every group within 0.1% of its report, block 46.397 mW of standard cells at func TT

Every own check of the 900 MHz grade passed. At the 800 MHz grade every own check passed but
one, the power targets of release 1.2::

    target                                release 1.1  this build   ratio   bound  verdict
    block standard cells, func TT              46.254      40.679   0.879    0.90  met
    partition standard cells, func TT           9.508       8.410   0.885    1.00  met
    top standard cells, func TT                 8.223       7.041   0.856    1.00  met
    block standard cells, shift TT              9.487       9.499   1.001    1.00  MISSED
    block leakage, func SS                      0.313       0.241   0.767    1.00  met

The partitions' shift power is unchanged (1.8843 mW each); the top's own cells rose from 1.9284
to 1.9618 mW, and that alone takes the block over. We compared the top's shift TT sessions of
release 1.3 and this build instance by instance:

==============================  ===========  ===========
Top, shift TT                   Change (mW)  Of which
==============================  ===========  ===========
switching (net capacitance)     +0.0324
internal                        +0.0010
leakage                         -0.0001
setup repair buffers            +0.0370      147 to 405 cells
clock tree                      +0.0075      306 to 314 cells
scan-enable tree                -0.0121      272 to 221 cells
standard cells                  +0.0334
==============================  ===========  ===========

Sign-off's extracted wire capacitance at the top rose from 26.84 to 28.83 pF (+7.4%), which at a
toggle rate of 0.5 is worth about +0.031 mW, nearly the whole rise. The top's synthesized
netlist is nearly the same (area +0.02%), but its synthesis reads the partition's routed timing
view, which changed with the repair fix (69 cells added against 67), and the top's global
placement came out at 183.5 mm of HPWL against 169.7 mm. After the clock tree the top then
missed setup by 1,336 ps at SS on 246 endpoints (857 ps on 71 before), and repair added 258
more buffers. A placement of release 1.3's top with this commit's scripts gave release 1.3's
HPWL exactly (169,671.45 um), so the scripts do not cause it; the top's placement moves that
much with its inputs, and the target had 0.2% of margin in release 1.3.

A trial on a copy of this build downsized cells with at least 25 ps of setup slack in the
post-route repair (1,264 cells, checked batch by batch against the setup, hold and slew
limits): the block came to 9.491 mW, still over, with sign-off's slack met (SS setup +6.1 ps,
FF hold +20.6 ps). Three passes reached about 9.486 mW on a quick session only, 1 uW under the
bound, which no later layout change would keep. The router's ``repair_timing -recover_power``
resized nothing. A fix has to bring the top's wire back; it was not tried in this release.

Release bars
------------

``signoff run signoff/NAME.toml --release -j 10`` on the same build, one level at a time
(7 to 12 minutes each)::

    SIGNOFF PASS cpr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cpr_partition_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release counts mutants with the design's own testbench alone; it gave 29 of 30 and 17 of 20
at the partition and 29 of 30 and 19 of 20 at the top at both grades, the figures that the
copies of the configurations without extra benches had given. The record check compared the
run's figures with the ``runs/signoff.csv`` just written (18 and 19 items, all passing).

Hand-off
--------

``make integration-notes`` for each grade wrote this build's tables into the integration notes,
since the layouts changed. One ``make handoff`` then passed every hand-off check of both grades,
each in its own folder::

    build/handoff/MANIFEST.tsv: 61 files, 306.0 MB
    build/grade_900/handoff/MANIFEST.tsv: 62 files, 302.3 MB
    pin_moves: PASS: 88 of 664 pins moved, each on its edge and layer, in order

The integration tables differ from release 1.3's because both levels were laid out again: the
partition's repair took two rounds and 69 cells (67 before), its routed timing view feeds the
top's synthesis, and the top came out of placement with another wire length. The clock
latencies moved by up to 13 ps (partitions' flops at SS 381.6 to 368.8 ps mean), the ``dm_``
ports' worst setup slack from the pins in the model comparison by 85 ps at SS (-193.9 to
-279.3 ps, with the model still within 0.5 ps of the layout), the ``dsp_rst_n`` path to its
synchronizer by 71 ps at SS (56.0 to 126.7 ps of a 1,250 ps bound), and the block's sign-off
power by 0.1 mW. Pins did not move.

Post-route repair against sign-off
----------------------------------

::

    route_repair: 69 cells added, 138 nets rerouted, hold WNS before/after ss 48.9/49.9, tt 29.3/31.2, ff 16.4/20.6 ps (800 partition)
    route_repair: 124 cells added, 248 nets rerouted, hold WNS before/after ss 28.5/35.3, tt 23.2/28.8, ff 16.7/20.6 ps (800 top)
    route_repair: 76 cells added, 152 nets rerouted, hold WNS before/after ss 46.9/46.4, tt 29.6/31.1, ff 17.8/20.6 ps (900 partition)
    route_repair: 122 cells added, 246 nets rerouted, hold WNS before/after ss 25.5/36.6, tt 16.3/28.3, ff 11.0/20.6 ps (900 top)

=============  ==================  ==================  ==================
Hold (ps)      SS repair / s-o     TT repair / s-o     FF repair / s-o
=============  ==================  ==================  ==================
800 partition  49.9 / 49.9         31.2 / 31.2         20.6 / 20.6
800 top        35.3 / 35.2         28.8 / 28.8         20.6 / 20.6
900 partition  46.4 / 46.4         31.1 / 31.1         20.6 / 20.6
900 top        36.6 / 36.5         28.3 / 28.4         20.6 / 20.6
=============  ==================  ==================  ==================

Release 1.3 had 30.1 / 32.4 ps at the 900 MHz top at SS (run record Post-route repair against
sign-off). A trial of the layouts at a9a6c93, whose flow is the same, gave these figures exactly.
Flat timing read FF hold of +20.1 ps (800 MHz) and +19.6 ps (900 MHz), 0.5 to 1 ps under each
level alone and under the flow's 20 ps margin, though above sign-off's bound.

Function
--------

Bench and gate-level runs passed at all four levels (24 of 24 gate-level items each, the
900 MHz ``ahb_protocol`` at seed 2 among them). With the extra benches, mutants were 29 of 30
and 19 of 20 at the partition, 29 of 30 and 20 of 20 at the top, at both grades; by the
design's own testbench alone 29 and 17 at the partition and 29 and 19 at the top (run record
Top bench corrections for release 1.3.1).

Not run: a gate-level run at seeds other than sign-off's; the testbench at the product's 9 to 4
clock ratio (``tb/ratio`` stands in for its crossing tests).
