Back-end stages rebuilt by content
==================================

Up to release 1.3.1 only synthesis and the power window's simulations and sessions were rebuilt
by the content of their inputs. The back-end stages went by file dates, so a fresh checkout,
whose files are all newer than any build, reran the whole back end over a kept build folder. On
a clone of 1c4d705 over a copy of the release 1.3.1 build, ``make -n partition-gds
partition-views top-gds handoff-grade`` listed all 23 layout sessions of both levels and all 29
hand-off sessions, and ``make -q`` on the partition's GDS gave exit 1.

Every back-end step now has a stamp, written as synthesis writes its own: ``inputs.sha1`` in a
stage's folder, ``NAME.inputs.sha1`` beside a report, view or GDS, and ``handoff_work/inputs/``
for the hand-off, because the manifest lists every file of the views' folder. A stamp's
prerequisites are what the session reads: its script and the scripts it sources, the kit set-up,
the level's settings and constraints, the database of the stage before it and, at the top, the
partition's LEF and three timing views. Its settings are the session's environment and tool
command. We keep the thread counts among them, because placement, the clock tree and routing
repeat exactly only at one count. A database routed at 8 threads is not the one that 4 threads
give, so it is rebuilt rather than taken for the other.

The hand-off's checks on spoiled inputs (notch, model against layout, integration tables, pin
moves) are now files that hold the log of the rejected run. They rerun with their inputs like
any other step, and the manifest no longer hangs on targets that run every time.

The stamp line is marked ``+``, so that ``make -n`` and ``make -q`` hash as well instead of
taking every stage for changed. A dry run therefore writes the stamps it finds changed. It keeps
the stamp it replaces, and a later run whose hash matches the kept stamp puts it back with its
date. Before we added that, one ``make -n`` at the default 8 routing threads over our 4-thread
partition build marked every stage from the clock tree on for a rerun.

Builds
------

Both levels of the 800 MHz grade were built once in a new build folder with 4 flow and 4
routing threads (``make ROUTE_THREADS=4 partition-routed partition``, then ``top-routed top``).
The partition started from release 1.3.1's technology set-up and synthesized netlist, whose
stamps matched, and the top was synthesized against the new partition views. All back-end
stamps come from the new rules. The route repair took 537 s at the partition and 278 s at the
top, and every other stage 14 s or less::

    route_repair: 69 cells added, 138 nets rerouted, hold WNS before/after ss 48.9/49.9, tt 29.3/31.2, ff 16.4/20.6 ps, slew violations 0/0, repair rounds 2
    route_repair: 124 cells added, 248 nets rerouted, hold WNS before/after ss 28.5/35.3, tt 23.2/28.8, ff 16.7/20.6 ps, slew violations 0/0, repair rounds 1
    gds: build/cpr_top/final/cpr_top.gds, 171 masters drawn, 1 left empty

The hand-off needs a sign-off run, which was not made on this build. It was shown on a copy of
the release 1.3.1 build instead, which predates the stamps (see Open points).

What make does
--------------

Each case starts from a fresh clone with the changed makefiles, so every source is newer than
the build. ``T`` stands for ``partition-routed partition top-routed top``, always with
``ROUTE_THREADS=4``.

.. list-table::
   :header-rows: 1
   :widths: 32 26 42

   * - Case
     - Command
     - Result
   * - Fresh clone over the build
     - ``make -q T``
     - exit 0, and ``make -n T`` lists nothing but the hash lines
   * - Fresh clone over the release 1.3.1 copy
     - ``make -q`` on the partition's GDS, ``partition-views``, the top's GDS and the hand-off
       manifest
     - exit 0 for each, and ``make -n`` lists nothing but the hash lines
   * - ``touch`` of the flow's scripts, the constraints and the RTL (on the copy, the hand-off's
       scripts too)
     - ``make -q T``, the synthesized netlists, and on the copy as above
     - exit 0
   * - ``ROUTE_THREADS=8`` over the partition
     - ``make -n partition-routed partition``
     - the tree, both routing stages, the route repair, final, both routed reports and the three
       views. ``make -q`` at 4 threads afterwards gave exit 0
   * - A comment added to ``flow/route_global.tcl``
     - ``make T``
     - global routing of both levels reran (19 s together) and wrote the same databases byte for
       byte, so no stage after it ran, and none before it
   * - The same comment, on the copy
     - ``make -n partition-gds partition-views top-gds handoff-grade``
     - global routing of both levels
   * - A comment added to ``flow/handoff/pin_table.py``, on the copy
     - ``make -n handoff-grade``
     - the pin table alone
   * - Layer adjustment of global routing 0.30 instead of 0.25, in ``flow/route_global.tcl``
     - ``make partition-routed partition``
     - global and detailed routing, the route repair (380 s), final, both routed reports, the GDS
       and the three views. The databases from global routing on, the GDS and the views changed,
       the LEF did not. Nothing from the floorplan to the tree ran, nor the placed reports and
       checks
   * - The setting put back
     - the same
     - the same steps (route repair 448 s). Every database, the GDS, the views and the LEF came
       out byte for byte as in the first build, and ``make -q`` then gave exit 0
   * - The same layer adjustment in the partition's settings (``route_layer_adjustment`` in
       ``flow/cpr_partition_settings.tcl``)
     - ``make T``
     - every stage of the partition, since every session reads the settings. The floorplan to the
       tree wrote the same databases, and from global routing on they changed, with the GDS and
       the views (the LEF did not). The new timing views reran the top's synthesis and every
       stage of the top, all of whose databases changed
   * - That setting put back
     - ``make T``
     - every stage of both levels and the top's synthesis again. All 26 databases, GDS files,
       views and the LEF came out byte for byte as in the first build, and ``make -q T`` then
       gave exit 0
   * - Clean build folder
     - ``make -n partition-gds partition-views top-gds``
     - synthesis of both levels, all 23 layout sessions, the floorplan and pin scripts, the
       extractions and both GDS streams

``make -n`` names the stages whose own inputs changed. A stage after them reruns only when the
rerun changes what it reads, which make can know only by running it, as the comment case shows.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Fresh clone over a kept build folder
     - Date rules (1c4d705)
     - Content rules
   * - Layout sessions that ``make -n`` lists, both levels
     - 23
     - 0
   * - Hand-off sessions that ``make -n`` lists
     - 29
     - 0
   * - ``make -q build/cpr_partition/final/cpr_partition.gds``
     - exit 1
     - exit 0

Open points
-----------

A build folder made before this change has no back-end stamps, so its first make reruns the
back end once. The release 1.3.1 copy was taken over instead with ``make -n`` (which writes every
stamp from the files present) and then ``make -t``. That proves nothing about the old files, and
it needs care, because ``make -t`` touches only one target of a group and creates missing files
empty. The final stage of both levels, a group of three files, therefore ran once more and wrote
the same databases (nothing after it reran). The three empty logs of the checks on spoiled
inputs were removed and the checks run for real, and each rejected its input as it must.

The tools' versions and the kit's files are not among the inputs, so a tool update needs an empty
build folder. The grade is not among the settings either, since each grade builds in a folder of
its own.

``.ci/run`` was not run on a clean clone, because its partition routing runs at 8 threads. Its
steps were checked with ``bash -n .ci/run`` and ``make -n ci`` on an empty build folder (8 of 8
steps listed as passed). The CI steps that read the back end, ``make ROUTE_THREADS=4
ci-partition-gpl equivalence-partition``, passed on the partition build: the floorplan check
rejected the spoiled layout as it must, and equivalence gave EQUIVALENT.

A miss found later
------------------

The release run found one rule whose recipe still read ``$<`` after its first prerequisite had
become the content stamp: the power window's rule read the stamp for the workload log and found
no steady window, so ``power-window`` and ``power-targets`` failed at both grades. A search of
every make file for recipes that read ``$<`` behind a stamp found no other. Commit 0ab0e09 reads
the log by name.
