Release 1.1
===========

Release 1.1 is commit 20b9869: the STATUS change of the Release 1.1 ECO plan, applied by make as
an ECO on the routed top of release 1.0.1. The run record Release 1.1 ECO gives the ECO's runs
on a working build and how the layout stage got where it is.

The run
-------

From a clean clone of 20b9869 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=8`` and then ``make handoff`` ran in one go (4 flow threads, 8 routing threads).
Sign-off took 1,826 s and the hand-off 43 s more. The working tree stayed clean, so
``runs/signoff.csv`` and the ECO's configuration, which make rewrites from the plan and the
layout, came out as committed.

::

   eco_plan: 12 changed and 9 new registers; 28 cells removed, 114 logic cells and 9 flops added, 228 nets touched
   frozen_except: 37 cells excepted; goals {'cells_moved': 0, 'cells_added': 245, 'cells_removed': 42, 'nets_rerouted': 462}
   ECO: 123 cells added, 28 removed, 228 nets rerouted by the edit
   ECO: 131 cells added (8 by repair), 28 removed, 236 nets rerouted
   SIGNOFF PASS cpr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   scan_shift cpr_top: PASS: 6 chains of 641, 641, 641, 641, 639, 184 flops as planned (dsp_clk 5 fabric_clk 1), ...
   flat_timing func FF: PASS: setup WNS 382.3 ps TNS 0.0 ps, hold WNS 13.0 ps TNS 0.0 ps, 4 partitions, ...
   view_timing: PASS: views at most +0.9 ps against flat timing (bound 3.0 ps), 8 groups, ...
   instance_count: PASS: 107519 cells (4 x 22254 + 18503), 0.89 of the planned 121000, 15 macros of 15
   integration_tables: PASS: 9 tables in doc/integration.rst equal the build's
   build/handoff/MANIFEST.tsv: 61 files, 311.3 MB

The frozen check of ``cpr_top_eco`` passed all 7 items (ports, pins, pin order, outline, clock
tree with the 9 new sinks excepted, placement with the 28 removed cells excepted, and no except
name left unmatched), and its goals gave 131 cells added (at most 245), 28 removed (at most 42),
279 nets rerouted (at most 462) and 0 moved. The partition's GDS, LEF and Liberty views and the
released top's DEF of this build have the same SHA-256 as those of the release 1.0.1 build.

After the release run, ``make signoff-release-top`` on the same build signed off the released top
of release 1.0.1 on its own (``SIGNOFF PASS cpr_top: 30 passed``, 19.5 minutes), and every own
check on its layout passed.

Mutants and coverage ran on the patched RTL: 28 of 30 mutants caught and 20 of 20 in control
logic, 99.8% of lines and 99.7% of branches. The two survivors invert a toggle of the config
crossing and a synchronizer stage of the status crossing, as in release 1.0.

Before this run, a candidate at fe2fad0 signed off both levels the same way, but ``make
signoff`` failed in its own checks: nothing had made the ECO's combined constraints file, so
flat timing, the view check and the clock-tree check of the ECO layout could not read it. Every
other check passed. The release commit makes the file before the checks.

Timing before and after the ECO
-------------------------------

Worst slack of the top in ps, release 1.0.1 against release 1.1, both from clean builds.

=====  ======  ============  ==========  ===========  =========
Mode   Corner  Setup, 1.0.1  Setup, 1.1  Hold, 1.0.1  Hold, 1.1
=====  ======  ============  ==========  ===========  =========
func   SS              36.0        36.0         30.5       30.5
func   TT             309.7       309.5         20.0       20.1
func   FF             400.5       401.6         13.9       13.0
shift  SS             837.2       843.9         30.5       30.5
shift  TT             975.3       978.8         20.0       20.1
shift  FF           1,050.9     1,053.5         13.9       13.0
=====  ======  ============  ==========  ===========  =========

Static drop (2.03% VDD, 2.35% VSS at the top) and sign-off power (120.5 mW at TT) did not move.
The ``fabric_clk`` spread at the top's flops rose from 2.9 to 7.0 ps at SS.
