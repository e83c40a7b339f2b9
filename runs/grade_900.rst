900 MHz grade
=============

The grade's attempts, each on its own build in ``build/grade_900`` (``make GRADE=900``), at
4 flow threads and 8 routing threads. Timing is at SS in func mode with the grade's constraints
(``dsp_clk`` 1.111 ns); the area left is against the slot of the locked goals (partition die
7,700 um2, top box 73,500 um2).

Where the grade stood
---------------------

Commit 2ac4d56: release 1.2's sources with the grade's constraints, through the tree, without
the Vt recovery (which runs after detailed routing). ``make GRADE=900 path-groups`` after the
tree, with the tree's clocks and estimated wires; the tables and the 20 worst endpoints of each
level are in ``runs/grade_900/baseline_*_path_groups.txt`` (the ``clock_gate_enable`` and memory
groups from a rerun with the groups reordered, commit 20b0666, on the same databases).

====================  =====================  =====================
Figure                Partition              Top
====================  =====================  =====================
Setup WNS / TNS       +16.5 ps / 0           -36.5 ps / -123.0 ps
Worst group           tracker loop (+16.5)   partition scan chains
                                             crossing the top
Worst logic depth     14 to 22 cells,        27 to 29 cells (CORDIC,
                      890 to 940 ps          estimator)
LVT share             30.3%                  32.0%
Die / box             89.046 x 85.860 um     330.912 x 220.320 um
Left in the slot      55 um2                 594 um2
====================  =====================  =====================

Synthesis met 1,111 ps by its own estimate with 3 ps to spare (20,326 cells in the partition
against 20,286 at 800 MHz). The flow's own session after the tree read +29.4 ps at the top. The
grade's only misses were the partitions' scan chains that pass through the top in func mode
(``scan_in[10]`` to ``u_partition1/scan_in[0]``, -36.5 ps; ``u_partition1/scan_out[0]`` to
``scan_out[10]``, -27.6 ps), which the repair after the tree closes. No RTL change was needed.

Trial sign-off
--------------

Commit 2ac4d56, both levels routed (4 minutes) and signed off one after the other.

===================  ======================================  ===================================================================
Check                ``cpr_partition_900``                   ``cpr_top_900``
===================  ======================================  ===================================================================
slack, clocks, sdc   pass (SS setup +5.6, FF hold +20.1 ps)  pass
ir                   pass, 0.35%                             fail: ``drop/VSS: 2.5269 % (at most 2.5), 17.7 mV at u_partition3``
gatesim              fail: ``ahb_protocol`` seed 2           the same
mutants, bench, drc  pass                                    pass
utilization          52.43% (band 51.5 to 52.5)
===================  ======================================  ===================================================================

The drop is release 1.2's 2.24% scaled by the grade's current, as the plan expected.

The gate-level failure reads ``STATUS after the write of bit 8: read 00c gave 0000020e, expected
00000000``. It fails the same way in RTL simulation with seed 2 at 1.111 ns, so it is not the
netlist. The trace showed the locked bench's STATUS test stopping its random traffic with
``traffic_count`` at 14,928 (16 modulo 64), so the lone word it then sends on subcarriers 1 to
3 is a pilot; each partition extrapolates at cycle 19,046 as the specification requires, and the
bench, which expects no event, fails. Seeds 1 to 20 at 1.111 ns fail only at seed 2; at 1.25 ns
seeds 4 and 12 fail the same way, in release 1.2's own bench build and its signed-off netlist.
Sign-off runs seeds 1 to 3. The drift of the bench's clocks at 1.111 ns (its 1 ps precision
rounds the dsp half period) plays no part: the failure follows the traffic's stop alone. The
item stands in ``signoff/pending`` for both grade levels; ``tb/status`` checks the behaviour.

Top grid
--------

Commit 87673fa: the M7 straps to the partitions 5.4 um apart in place of 10.8 um, the
register files' own M7 straps at 2.7 um. Judged with ``--only power,ir`` on the grade's top
rebuilt with it (worktree, before commit):

=====  ==============================  ==============================
Rail   M7 straps 10.8 um apart         5.4 um apart
=====  ==============================  ==============================
VDD    2.166%, at ``u_offset_x_ram``   1.936%, at ``u_offset_x_ram``
VSS    2.527%, at ``u_partition3``     1.279%, at ``u_offset_x_ram``
=====  ==============================  ==============================

The top still routed with 2 tracks of overflow on one global-route edge before detailed routing
(as before) and no detailed-routing violation.

Post-route repair against sign-off
----------------------------------

Commit 0a7b623, on release 1.2's routed layouts. Hold in the repair's session against sign-off
(ps):

=========  ======  ===========================  ===========================
Level      Corner  release 1.2 flow             repair reads each corner's
                                                constraints alone
=========  ======  ===========================  ===========================
top        SS      36.60 / 30.56                40.41 / 40.26
top        TT      26.30 / 23.94                29.46 / 29.40
top        FF      20.07 / 16.63                20.07 / 19.71
partition  SS      46.30 / 46.26                49.78 / 49.78
partition  TT      30.88 / 30.88                30.79 / 30.79
partition  FF      20.13 / 20.13                20.06 / 19.87
=========  ======  ===========================  ===========================

The Vt recovery had swapped 83 clock-tree buffers of the top and 13 of a partition to RVT
(``is_clock`` on a pin marks only library clock pins), which moved the port budgets' reference
register after the constraints had taken it; a session of three corners also takes one
reference register for all of them. The remaining difference (under 0.5 ps) comes from near-tied
reference registers that the two timers pick apart, so hold is now repaired to 20.5 ps
(commit e73c6b7).

Partition outline
-----------------

Commit e6759f9. With the hold fix the grade's partition, sized like the 800 MHz one, routed at
52.5% (``flow/utilization.py``), the edge of the band, and its two extra rows had moved 266 of
the top's west pins. Sized with the grade's measured growth, release 1.2's 308 rows and its width
from the area at 52.2%:

=====================  =====================  =====================
Figure                 sized as at 800 MHz    308 rows, 52.2%
=====================  =====================  =====================
Die                    89.046 x 85.860 um     89.964 x 85.320 um
Die area (slot 7,700)  7,645 um2              7,676 um2
Routed utilization     52.5%                  52.1%
Top channels           11.610 um              11.988 um
Top's west pins moved  266                    0
=====================  =====================  =====================
