=================================
Baikonur-CPR integration notes
=================================

The DSP instantiates ``cpr_top`` four times, one block for each group of four subcarriers.
Each block is delivered as a hardened macro with its own clock trees, power mesh and scan
chains. This note lists what the chip needs to know to place, connect, time and test it. The
ports, registers and their behaviour are in the interface specification.

Hand-off views
==============

``make signoff`` builds every view from a clean checkout. They are written under ``build/``
and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - File
   * - GDS of the block
     - ``build/cpr_top/final/cpr_top.gds`` (the partition layout is inside)
   * - Netlists
     - ``build/cpr_top/final/cpr_top.v`` and ``build/cpr_partition/final/cpr_partition.v``
   * - Parasitics
     - ``build/cpr_top/reports/routed_func.spef`` and
       ``build/cpr_partition/reports/routed_func.spef``
   * - Partition abstract
     - ``build/cpr_partition/abstract/cpr_partition.lef`` and one Liberty file per corner
       (``_ss``, ``_tt``, ``_ff``), each written with only its own corner loaded
   * - Constraints
     - ``constraints/cpr_top.sdc`` and ``constraints/cpr_partition.sdc``, with the mode chosen
       by ``SIGNOFF_MODE`` (``func`` or ``shift``)

The fakeregfile and fakeram memories are typical-only views and have no layout in the kit.
Timing through them carries a 10% derate, and figures that rest on them are estimates.

Placement in the chip
=====================

The outline is an L: a 3:2 bounding box of 336.96 by 224.64 um with its northeast quarter
(above y = 112.32 um and east of x = 168.48 um) left to the transmit pulse-shaping block. No
pin, row or supply shape lies on the notch edges. Equalizer inputs enter on the west edge in
subcarrier order with subcarrier 0 at the north, demapper outputs leave on the south edge
from subcarrier 0 in the west to 3 in the east, AHB-Lite sits on the north edge of the west
arm, and the scan ports are on the east edge of the lower half. The block routes signals on
M1 to M7. M8 and M9 carry its supply mesh, and chip-level signals must not cross it on those
layers.

Supply
======

The block is fed at the chip's bumps on its own M9 straps, one bump every 50 um for each rail.
``flow/bump_points.py`` derives the feed points from the final layout and the sign-off
configuration uses them for the static drop. The 3% drop per rail is shared as 2.5% for the
top and 0.5% inside each partition.

Clocks and resets
=================

``dsp_clk`` (800 MHz) and ``fabric_clk`` (400 MHz) are asynchronous to each other. Both
resets are asynchronous at their pins and are synchronized in both directions inside, so
they may be asserted and released at any time. Each must stay low for at least the
minimum length in the specification, section Resets. A dsp reset alone drops the stream
until the next frame marker after the fabric side has resent its configuration, and a
fabric reset alone leaves the datapath running on the configuration it last took.

The equalizer must deliver the frame markers of all enabled subcarriers in the same cycle and
with identical valids. A mismatch is flagged in STATUS bit 8 and degrades the joint estimate.

Test
====

The top carries 20 scan chains: chains 0 to 2 on ``dsp_clk`` and chain 3 on
``fabric_clk`` hold the top's own flops, and chains 4 to 19 are the four chains of each
partition in turn. In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. Scan flops are SDFH cells, which have only an inverting output, so a chain may invert
the pattern an odd number of times. The scan shift simulation of ``make checks`` records the
inversion of every chain.
