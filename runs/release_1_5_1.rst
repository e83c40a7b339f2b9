Release 1.5.1
=============

Release 1.5.1 adds STATUS bit 10 to both grades' release 1.5 tops on the metal layers alone
(ECO plans, section Release 1.5.1 ECO). This record holds the rehearsal of the release sequence
in a kept build folder. The release run from a clean checkout with an empty build folder has not
been made yet.

Rehearsal
---------

The rehearsal ran on 6a9d49a in a kept build folder whose release 1.5 layouts were those of the
release 1.5 run, with nothing else of the project running beside it but CI on clean clones
(for the time in the README). Its sequence was that of a release: ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=8``, ``make integration-notes`` for each grade, ``make
handoff``, then ``signoff run --release -j 8`` on the ECO tops and on the partitions, with no
fix between.

::

    make signoff:           101 min 9 s, grade.status 0 at both grades
    SIGNOFF PASS cpr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cpr_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS cpr_partition_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cpr_top_900_eco: 31 passed; not applicable: antenna, rebuilt, record
    integration-notes:      800 and 900 written (52 s and 51 s)
    make handoff:           passed, 34 s after the sign-off
    --release cpr_top_eco:       SIGNOFF PASS, 32 passed (1,269 s)
    --release cpr_top_900_eco:   SIGNOFF PASS, 32 passed (1,321 s)
    --release cpr_partition:     SIGNOFF PASS, 30 passed (662 s)
    --release cpr_partition_900: SIGNOFF PASS, 30 passed (843 s)


``make handoff`` wrote 64 files (303.5 MB) at 800 MHz and 65 (307.2 MB) at 900 MHz. At both grades
the model comparison passed (the model at most 3.0 ps better than the layout, ``scan_en``
checks included), the minimum periods, the notch placement, the spare list (199 cells, those in
use marked), the integration tables and the LEF views of both levels against release 1.5's.

Every part of ``make signoff`` kept exit status 0 at both grades: the layouts, the release
databases against their checksums (16 of 16 files equal release 1.5's at each grade), the ECO
configuration against its map, both sign-off runs and the own checks. The ECO layouts of the
rehearsal are byte for byte those of the layout stage's trial in another build folder, DEF and
GDS, at both grades.

Four commits followed the rehearsal before this record: a committed copy of each grade's ECO
constraints, equal to the file that the mapping script wrote, which the sign-off modes and the
design description now name (so that CI's function sign-off needs no layout); CI running that
sign-off beside its other steps; the record comparison's renamed levels; and a stamp on the
copy's design description. None changes a layout or a figure, and the release run is to be made
on the commit that holds this record.

The change
----------

The mapping script found every signal of the plan by its function at both grades, but none for
the load of a STATUS word (``capture & ~request_theta``), which a spare NOR2 makes, and
``late_theta_valid`` only as its flop's ``QN``, which a spare inverter turns. It proved the three
new next states against the RTL before writing the edit, and the equivalence checker proved the
edited netlist against the patched RTL before routing (9 s at 800 MHz, 13 s at 900 MHz, on 4
threads). The spares taken, with the farthest pin of each new or changed net from the spare:

=======================  ==========================  ==========  ==========================  ==========
Function                 800 MHz spare               Reach (um)  900 MHz spare               Reach (um)
=======================  ==========================  ==========  ==========================  ==========
clear bit flop           ``spare_fabric_00_flop``    2.2         ``spare_fabric_02_flop``    20.4
sticky bit flop          ``spare_11_flop``           62.0        ``spare_00_flop``           90.1
f1 NAND2                 ``spare_fabric_00_gate_3``  27.3        ``spare_fabric_00_gate_3``  23.0
f2 AO22                  ``spare_fabric_00_gate_7``  22.4        ``spare_fabric_00_gate_7``  23.3
f3 NOR2                  ``spare_fabric_00_gate_4``  11.1        ``spare_fabric_00_gate_4``  20.4
f4 INV                   ``spare_05_gate_0``         41.0        ``spare_06_gate_1``         39.6
e1 NAND2                 ``spare_00_gate_3``         110.9       ``spare_06_gate_3``         91.6
e2 NOR2                  ``spare_00_gate_4``         1.3         ``spare_06_gate_4``         1.3
e3 OAI21                 ``spare_00_gate_6``         61.6        ``spare_06_gate_6``         94.4
e4 AOI21                 ``spare_00_gate_5``         105.4       ``spare_06_gate_5``         93.9
e5 AO22                  ``spare_00_gate_7``         62.0        ``spare_06_gate_7``         50.1
e6 AO22                  ``spare_fabric_01_gate_7``  108.3       ``spare_fabric_01_gate_7``  20.8
e7 NOR2                  ``spare_fabric_01_gate_4``  25.4        ``spare_fabric_01_gate_4``  15.0
INV of late_theta_valid  ``spare_00_gate_1``         32.1        ``spare_06_gate_0``         48.0
BUFx2 on long nets       ``spare_00_gate_2``         108.3       ``spare_06_gate_2``         90.1
                         ``spare_05_gate_2``         93.9        ``spare_00_gate_2``         94.4
                         ``spare_fabric_01_gate_2``  105.4
                         ``spare_fabric_00_gate_2``  110.9
=======================  ==========================  ==========  ==========================  ==========

The sticky flop is the farthest cell: the nearest free ``dsp_clk`` spare flop lies 62 um (800
MHz) and 90 um (900 MHz) from the gates that feed it, and each long net goes through a spare
BUFx2. New wire comes to 726 um at 800 MHz and 498 um at 900 MHz by half-perimeter.

Frozen figures
--------------

=================  ===========  ===========  ===========
Figure             Goal         800 MHz      900 MHz
=================  ===========  ===========  ===========
cells added        0            0            0
cells removed      0            0            0
cells resized      0            0            0
cells moved        0            0            0
nets rerouted      49 / 48      39           38
=================  ===========  ===========  ===========

The plan counted 39 and 37 touched nets (16 and 14 new gate outputs, the nets that gain or
lose a pin and the tie nets that lose one). At 900 MHz the router moved one neighbour
(``net5606``) as well. The frozen check keeps the base layers, ports, pins, pin order, outline
and clock tree of each grade's routed release 1.5 top, and passed at both grades.

Slack
-----

``make eco-timing`` times both layouts of each grade on sign-off's extraction at every end that
the change reaches (146 at 800 MHz, 154 at 900 MHz, in each mode and corner). The whole tables
are ``release_1_5_1/slack_800.txt`` and ``slack_900.txt``. The new and changed ends, in ps:

==============================  =====  =========================  =========================
End                             Grade  Setup SS, before / after   Hold FF, before / after
==============================  =====  =========================  =========================
clear bit flop ``D``            800    - / +948.2                 - / +44.4
sticky bit flop ``D``           800    - / +409.3                 - / +84.2
``return_data[10]`` ``D``       800    +428.4 / +303.8            +48.5 / +86.1
clear bit flop ``D``            900    - / +661.8                 - / +51.9
sticky bit flop ``D``           900    - / +475.6                 - / +113.2
``return_data[10]`` ``D``       900    +349.7 / +179.0            +49.1 / +81.4
==============================  =====  =========================  =========================

Over all the ends reached, the worst setup at SS is +8.1 ps (800 MHz) and +7.2 ps (900 MHz),
and the worst hold at FF +22.2 and +21.1 ps. The ends that share the capture nets lose 30 to
40 ps of setup and keep more than 370 ps. The design's worst setup at SS moved from +6.1 to
+5.1 ps at 800 MHz and from +6.0 to +3.5 ps at 900 MHz, on ends that the change does not reach:
the new wires add coupling to their neighbours, and at 900 MHz the worst end is now
``event_x[0][13]`` of the estimator. Both stay positive in sign-off, and no metal fix was needed.

Against release 1.5
-------------------

``runs/compare_record.py`` compares the record with release 1.5's (``--renamed cpr_top=cpr_top_eco``
and ``cpr_top_900=cpr_top_900_eco``, 2% tolerance, slack against 2% of the period). The
partitions are identical. Of the tops' figures only the count of exceptions lies beyond the
tolerance at both grades (13 to 15), the two bounds of the clear-bit flop that the ECO's
constraints add. Within it, setup moved by -1.0 ps (800 MHz) and -2.6 ps (900 MHz), wire by
+741 and +544 um, timed and excepted ends by +4, and the reference synthesis by -43 and +32
cells, since it is the patched RTL's.

============================================  ============  ============
Own check                                     800 MHz       900 MHz
============================================  ============  ============
flat timing, setup SS / hold FF (ps)          +5.2 / +20.5  +3.5 / +20.6
views against flat timing (bound 3 ps)        +0.6          +0.2
top skew at SS, clock tree check (ps)         39.4 (62)     37.9 (55)
settling, worst synchronizer                  0.843         0.802
scan shift: chains as in release 1.5          6 of 6        6 of 6
scan capture: gates observed both ways        37 of 37      37 of 37
spares in use / free fabric flop reach        18 / 34.6 um  16 / 22.2 um
four-state, Vt mix, SLVT, utilization         pass          pass
channels, instances, latency                  pass          pass
power window, func TT block                   40.187 mW     46.235 mW
power targets                                 5 of 5 met    none set
============================================  ============  ============

The 800 MHz power targets against release 1.1: block func 0.869 (40.187 mW, bound 0.90),
partition 0.879, top 0.824, block shift 0.992 (9.414 mW, bound 1.00), SS leakage 0.755, all met.

Weak points
-----------

- Each use of a spare lengthens the reach of the free ones. At 800 MHz the free ``fabric_clk``
  spare flops now lie up to 34.6 um from a fabric register, beyond the 30 um to which the spare
  check holds the placed population, and the free ``dsp_clk`` groups up to 59.4 um (800 MHz)
  and 92.9 um (900 MHz) from a register. The check bounds the groups as placed and reports the
  free reach.
- The sticky flop of both grades sits 60 to 90 um from the logic around it, because the top has
  only four ``dsp_clk`` spare flops; the next ``dsp_clk`` register fix has three left.
- The 900 MHz top's setup margin fell to +3.5 ps, below the flow's own 5 ps margin, by coupling
  on ends that the change does not reach.
