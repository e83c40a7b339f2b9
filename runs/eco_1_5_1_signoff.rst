Release 1.5.1 sign-off trial
============================

These are the sign-off side's runs on the first routed ECO tops of both grades (Release 1.5.1
ECO plan), before the whole ``make signoff`` of the release. The build folder was a copy of the
release 1.5 rehearsal build, whose layouts equal release 1.5's, with the ECO's layouts, map and
constraints copied in from the layout stage's trial (800 MHz: ``spare_fabric_00_flop`` holds the
clear bit and ``spare_11_flop`` the sticky bit, 16 spare gates; 900 MHz: ``spare_fabric_02_flop``
and ``spare_00_flop``, 14 gates). Every sign-off run was an ``--only`` run at ``-j 4``, one at a
time.

Release databases
-----------------

A second build of the release commit agrees with the release run's byte for byte in the final
DEF, database, netlists and GDS of both levels, the partition's LEF and Liberty views, the
synthesized netlists and the hand-off LEF of both levels. The SPEF files carry their date and
differ. Those 18 files of each grade are now the list ``runs/release_1_5_layouts.sha256``, and
the build under the ECO passed against it::

    release_layouts 800: PASS: 16 of 16 files in build equal release 1.5's (def, gds, lef, lib, odb, v)
    release_layouts 900: PASS: 16 of 16 files in build/grade_900 equal release 1.5's (def, gds, lef, lib, odb, v)

Sign-off of the ECO tops
------------------------

The first trial configuration (written in the build folder, with a loose bound on rerouted nets)
gave the frozen figures from which the goals were set. ``signoff/cpr_top_eco.toml`` and
``cpr_top_900_eco.toml`` then ran with ``--only lock,design,bench,structure,crossings,frozen,goals,timing,layout``::

    SIGNOFF PARTIAL cpr_top_eco (not signed off): 20 passed; not applicable: lock, antenna
    SIGNOFF PARTIAL cpr_top_900_eco (not signed off): 20 passed; not applicable: lock, antenna

Sign-off counted 39 and 38 rerouted nets, the figure that the layout stage's own comparison of
the DEFs gave (16 and 14 new gate outputs, the rest tie nets and nets that gained or lost a pin).
The goals allow 49 and 48. The crossings check took the clear-bit spare flop as qualified
handshake data, and the new bound shows as two more exceptions (15 against 13). The runs took
4 min 53 s and 6 min 5 s.

Own checks
----------

Every own check ran on the ECO tops with the ECO's constraints, the patched copy and its
synthesis, and passed at both grades. Flat timing first stopped because it rewrote the port
budgets only in the ECO's constraints file, which reads the release constraints by ``source``::

    flat_timing func SS: FAIL: build/eco/cpr_top_eco.sdc sets no port budget from the mean clock arrival

It now writes a sourced project file in place before the rewrite, and the hand-off's per-mode
SDC does the same, so the hand-off constraints stand alone. The 800 MHz lines that are new::

    scan_shift cpr_top: PASS: 6 chains of 644, 644, 644, 644, 643, 187 flops as planned (dsp_clk 5 fabric_clk 1), each as in the reference, ...
    spare_cells: PASS: ... dsp_clk ... 10 in use, the free ones within 59.4 um of a group and 204.0 um of a flop; fabric_clk ... 8 in use, the free ones within 19.4 um of a group and 34.6 um of a flop
    power_targets: PASS: 5 targets met

At 900 MHz the free ``dsp_clk`` spares lie within 92.9 um of every register (the placed groups
within 59.8 um, bound 70 um), because the change took most of the gates of group 00. The bound
holds the groups as placed, and the free reach is reported for the next change.

======================================  =====================  =====================
Figure, release 1.5 / ECO               800 MHz                900 MHz
======================================  =====================  =====================
setup at SS, top (sign-off)             +6.1 / +5.1 ps         +6.0 / +3.5 ps
hold at FF, top                         +20.6 / +20.5 ps       +20.6 / +20.6 ps
flat setup at SS / hold at FF           +5.5 / +5.2, +20.5     +5.5 / +3.5, +20.6
shift setup at SS, top                  +855 / +813 ps         +662 / +653 ps
wire, top                               191.8 / 192.6 mm       197.9 / 198.5 mm
cells added, removed, resized, moved    0                      0
nets rerouted                           39                     38
block standard cells, func TT           40.186 / 40.187 mW     46.234 / 46.235 mW
block standard cells, shift TT          9.413 / 9.414 mW       9.596 / 9.597 mW
======================================  =====================  =====================

Each new check was seen to reject a bad input (``make checks-eco-negative``): the ECO top's
spares with no map (18 and 16 in use but not in it), its chains against the other grade's
release top, the release list with one checksum changed, and a configuration that names
another fabric spare flop.

Hand-off
--------

``make handoff-grade`` at 800 MHz passed the model comparison, the notch placement, the spare
list (199 cells, 18 marked in use), the LEF of both levels against release 1.5's and the SDC
round trip of the ECO's constraints. The notes tables stopped, as they must, on the partial
sign-off report (``the sign-off verdict is PARTIAL, not PASS``), so ``make integration-notes``
waits for a whole run. The scan table says that every chain keeps its release 1.5 length and
inversion.

Not run
-------

CI's new step, the function sign-off of ``cpr_top_eco`` (``make bench-eco``), passed in
4 min 14 s with coverage and mutants (lock not applicable). No whole sign-off run of an ECO top was made, so
gatesim, equivalence, the RTL check, DRC, LVS, levels, faults and the record are open for the
ECO configurations, and the
static drop of the partial runs (1.72%) lacks the partitions' power that a whole run adds. The
900 MHz hand-off and CI on a clean clone were not run. The lock check found no locked folder
beside the worktree.
