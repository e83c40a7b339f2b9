Spare flops on fabric_clk for release 1.5
=========================================

Release 1.5 gives the top three spare groups of its own on ``fabric_clk`` (``spare_fabric_00``
to ``spare_fabric_02``), each with the release 1.4 gate mix and a flop, so that a register bit
fix in the AHB-Lite domain needs metal only (specification, section Spare cells). They are placed
in the scan stage in a box of 32 by 36 um hung below the AHB-Lite pins, the flop on the
``fabric_clk`` net, and the swap and the stitch make them part of scan chain 5. The spare cell
check now traces the clock of every spare flop to its port and holds the reach from every
``fabric_clk`` register to a ``fabric_clk`` spare flop to 30 um, and the hand-off's spare list
gives each flop's clock.

We ran this on the working tree over c630a00, in a build folder that held a build of c630a00 for
both grades. The partition's scan stage ran again (its script changed) and the top was laid out
again from its floorplan at both grades with ``make top-routed`` and ``make GRADE=900
top-routed`` (4 flow threads, 8 routing threads, on 4 cores). Then ``signoff run
signoff/cpr_top.toml --only structure,constrained,clocks,equiv,slack`` and the same on
``cpr_top_900.toml``, ``--only rtl,crossings`` on both, each into a folder of its own, the own
checks below, and the top's shift session of the power window at TT on the 800 MHz layout. A
second build of both tops from the final scripts gave the same databases, byte for byte.

The partition
-------------

The partition reads no fabric setting, and its scan stage wrote the same database as before
(sha1 442acfe at 800 MHz, bf72b2c at 900 MHz), so no later stage ran. The final database, DEF,
netlist, GDS and the abstracts of both grades are unchanged (41 files compared by sha1).

Results
-------

========================================  ========================  ========================
Figure                                    800 MHz                   900 MHz
========================================  ========================  ========================
``fabric_clk`` groups, cells, flops       3, 33, 3 (3.46 um2)       3, 33, 3 (3.46 um2)
``fabric_clk`` reach, group / flop        19.0 / 21.9 um            19.6 / 22.5 um
``dsp_clk`` reach, group / flop           58.4 / 160.4 um           59.7 / 125.8 um
Chain 5                                   187 flops, inverting      187 flops, inverting
Other chains                              as release 1.4            as release 1.4
Setup at SS, sign-off (func / shift)      +5.7 / +858.6 ps          +5.7 / +700.1 ps
Hold, sign-off (SS / FF)                  +30.8 / +20.6 ps          +29.3 / +20.6 ps
Setup at SS, flow's own routed report     -11.7 ps (c630a00 -10.6)  -13.2 ps (c630a00 -12.5)
``dsp_clk`` tree buffers at the top       391 (c630a00 315)         263 (c630a00 296)
``fabric_clk`` tree buffers               8                         9
Top skew at SS, ``dsp_clk`` / fabric      25.8 / 3.1 ps             21.9 / 2.2 ps
Top cells, RVT share, router DRC          17,891, 90.5%, 0          17,977, 88.2%, 0
========================================  ========================  ========================

The fabric registers sit where release 1.4 had them, in about 30 by 26 um below the AHB-Lite
pins. The farthest from a fabric spare flop is ``u_control.u_config_crossing.committed[0]`` at
the west edge of that area at both grades.

===============================================================  ==========  ==========
Check                                                            800 MHz     900 MHz
===============================================================  ==========  ==========
sign-off structure, equiv, slack, clocks, constrained            PASS        PASS
sign-off rtl, crossings                                          PASS        PASS
``check-spare-cells``, both levels                               PASS        PASS
``check-scan-shift-cpr_top``                                     PASS        PASS
``check-scan-capture-cpr_top``, 37 of 37 gates both ways         PASS        PASS
``check-clock-tree``, six runs                                   PASS        PASS
``check-scan-shift-cpr_partition``                               PASS        PASS
===============================================================  ==========  ==========

The clock tree check ran on the netlists and parasitics of the ``--only`` sign-off runs of the
new tops (``FLAT_TOP_NETLIST`` and ``FLAT_TOP_PARASITICS``) and on the partition's sign-off
run of c630a00, which is still the partition's layout. The scan capture check solved 6 of its
102 loads for the gates with rare enables.

Shift cost
----------

By release 1.2's method the three fabric flops cost 3 x 0.320 uW and the three groups' gates and
ties 0.87 uW, 1.83 uW in all. The shift session at TT on the new 800 MHz top gives the groups
1.54 uW of their own (flops 0.68 uW, gates 0.31 uW, ties 0.56 uW).

The whole top reads 1,961.6 uW in that session against 1,911.5 uW in the release 1.4 run. The
clock network takes 44 of the 50 uW: the tree builder made 391 ``dsp_clk`` buffers in this
placement against 315 in the build of c630a00, which is the scatter that release 1.5 fixes in
the top's tree, not the fabric tree, which has 8 buffers as in release 1.4 and draws 9.6 uW.
With the partition's release 1.4 figure the block would read about 9.458 mW, 0.997 of the
shift bound, so the target would still be met in this layout with 29 uW left.

Negative runs
-------------

``make checks-negative`` at 800 MHz rejected every spoiled input, 23 in 473 s, the new ones among
them:

::

    spoil: spare_fabric_01_flop clocked from the net of spare_11_flop
    problem: spare_fabric_01_flop is clocked from dsp_clk, not fabric_clk
    problem: u_control.u_config_crossing.committed[0]$_DFFE_PP_ lies 21.9 um from the nearest fabric_clk spare flop, over 10 um

The first is a spare flop of a fabric group on the ``dsp_clk`` tree, the second the top's
settings with a fabric reach of 10 um. The flat timing, view and clock tree cases of that run
read the sign-off run of c630a00's top, which this build did not repeat.

Not run
-------

The full sign-off of either level, the power window and the power targets (only the top's shift
session at TT), flat timing, the view check, the hand-off and ``make integration-notes``. The
scan table's new line against release 1.4 was written from the scan shift checks of this build,
outside ``make handoff``. These belong to the release run.
