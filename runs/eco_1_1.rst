Release 1.1 ECO
===============

Release 1.1 makes the STATUS sticky bits write-one-to-clear as an ECO on the routed top of
release 1.0.1 (Release 1.1 ECO plan). These are the runs of the ECO's layout stage and of its
sign-off configuration ``cpr_top_eco``, on a copy of the release build, in the order they ran.

Plan
----

The register comparison of the two syntheses found 12 changed registers
(``u_control.u_status_crossing.sticky[8:0]``, ``u_control.u_ahb_slave.state[0]``, ``state[2]`` and
``ahb_hreadyout``) and 9 new ones (``request_clear[8:0]``). Traced in the routed netlist, the
change removes 28 cells and adds 114 logic cells and 9 scan flops, and touches 228 nets. With up
to 40 repair buffers and 50% margin, the goals were set before the first layout run at 245 cells
added, 42 removed and 462 nets rerouted, and 0 cells moved.

Before the real patch existed, the scripts were tried on a scratch change with one new register
(52 cells added, 11 removed, 114 nets rerouted, frozen check passed). That layout is not part of
the release.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 8 8 8 14

   * - Run
     - Outcome
     - Added
     - Removed
     - Rerouted
     - Moved
     - Hold FF (ps)
   * - 1, partial
     - FAIL: slew at 3 pins (0.342 ns against 0.32, a partition output net that gained ECO
       loads), 26 AHB ports meeting logic with no buffer, and an exception without its reason
     - 141
     - 28
     - 292
     - 0
     - +12.7
   * - 2, full
     - FAIL: 21 nets without parasitics (the new flops' names lacked the escaped brackets of
       the released cells, so the extraction did not match them), and power and IR with them
     - 131
     - 28
     - 279
     - 0
     - +13.0
   * - 3, full
     - FAIL on the record check only: ``runs/signoff.csv`` had no rows for ``cpr_top_eco``
     - 131
     - 28
     - 279
     - 0
     - +13.0

The fixes between runs 1 and 2: the plan took the AHB ports' input buffers for ports (they are
HB1xp67 cells, which it had not taken for buffers), the repair keeps 20 ps of margin to the slew
limit on the nets the edit loaded, and the constraints give their reason right above the bound.
Between runs 2 and 3 the new flops get escaped names.

Frozen check of run 3::

   PASS  frozen       7 of 7 items passed
        note: clock_tree: frozen.except allows 9 changes
        note: placement: frozen.except allows 28 changes
   goals: cells_moved 0 (at most 0), cells_added 131 (at most 245), cells_removed 28 (at most 42),
          nets_rerouted 279 (at most 462)

Timing before and after
-----------------------

Worst slack of the top in ps, release 1.0.1 against the ECO (run 3).

=====  ======  ============  ==========  ===========  =========
Mode   Corner  Setup, 1.0.1  Setup, ECO  Hold, 1.0.1  Hold, ECO
=====  ======  ============  ==========  ===========  =========
func   SS              36.0        36.0         30.5       30.5
func   TT             309.7       309.5         20.0       20.1
func   FF             400.5       401.6         13.9       13.0
shift  SS             837.2       843.9         30.5       30.5
shift  TT             975.3       978.8         20.0       20.1
shift  FF           1,050.9     1,053.5         13.9       13.0
=====  ======  ============  ==========  ===========  =========

The worst hold at FF is on the same untouched path, ``eq_sc3_data[12]`` to
``u_stream_input3.in_data[12]``, with the same data and capture clock arrivals. It lost 0.9 ps
because the port budgets count from the register whose clock arrives nearest to the mean, and
that register changed (180.4 against 181.4 ps). The ECO's own paths had +4.1 ps of hold at FF on
sign-off's extraction before repair and met the 20 ps margin after it, with 8 buffers. The
``fabric_clk`` spread at the top's flops rose from 2.9 to 7.0 ps at SS, since the nine new flops
share one leaf net (clock-tree check, bound 125 ps).
