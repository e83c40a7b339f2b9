Release 1.2 power recovery
==========================

Every figure below is the standard cells' power in the workload's steady traffic window
(5,982.5 to 26,958.75 ns), from ``make power-window`` on the named build: the workload simulated
on the routed netlists of both levels, sign-off's parasitics, one session per level, mode and
corner. The block is the top's own cells and four partitions (``u_partition0``'s activity).
Scan shift has every net toggling in half the cycles. ``runs/power/release_1_1_window.json``
and ``.txt`` were written by ``make power-window`` on a clean build of commit 20b9869 (release
1.1, sources and ECO as released); the targets compare against it.

Release 1.1 restated
--------------------

Build of 20b9869 from an empty folder (``make signoff``: every check but ``lock`` passed; the
lock has since moved to the release 1.1 testbench, which that commit still held as patches).
Block 46.25 mW in func mode at TT in the window against 39.80 mW averaged over the whole run:
the first fifth of the run is reset and set-up with the clocks running and no traffic. The
netlist run printed the same window as the RTL run, and the sessions on sign-off's whole-run
activity gave sign-off's cell figures within 0.003% (8.248 mW partition, 6.812 mW top).

Baseline
--------

Commit b2b1608 (release 1.1 folded into the sources, released flow unchanged), clean build:
SIGNOFF PASS ``cpr_partition`` (28) and ``cpr_top`` (29), every own check passed (setup at SS
+41.4 / +50.2 ps, hold at FF +17.7 / +16.2 ps, partition / top). The partition's sources and
flow are release 1.1's and its power is equal (9.508 mW); the top is synthesized and routed
afresh in place of the ECO, and draws 0.13 mW more.

Where the power goes
--------------------

``make gating-table`` on the RTL run gave 15,856 register bits; the groups that run every cycle
and change seldom are the tag lines of the pilot-wait buffer (354 bits, 1.1%) and the final
corrector (100 bits, 0.5%), the coarse derotator's interval registers (74 bits, 6.2%), the phase
broadcast (292 bits, 6.2 to 25%) and the joint estimator's event, history, offset and anchor
registers. The estimator's own gate was open in 99.6% of cycles. The gating table's row for the
final corrector's estimate line (0.1%) was wrong: the review measured its registers changing
in 95.8% of cycles (design review Q1). ``flow/power/slack_cells.py`` found 2,198 LVT cells a
partition and 1,289 at the top that keep timing on RVT, worth about 9.5 uW of leakage at TT.

Attempts
--------

Each attempt was judged on its own routed netlists (the flow reaches both routed levels in
three to four minutes); block figures in mW, func at TT unless named.

=====  ========================================================  ======  ======  ======  ======  =======
Try    Change                                                    Part.   Top     Block   Shift   Leakage
                                                                                         TT      SS
=====  ========================================================  ======  ======  ======  ======  =======
base   baseline (released flow, folded sources)                  9.508   8.357   46.39   9.52    0.317
A      tag and estimate lines gated by a comparison of every     n/a     n/a     n/a     n/a     n/a
       stage, coarse interval gate, broadcast and estimator
       event gates, post-route hold repair
B      as A with one comparison of the line's input and a        n/a     n/a     n/a     n/a     n/a
       count
C      B with the estimator's offset-slot, anchor and CORDIC     8.848   6.912   42.30   9.61    0.306
       gates
D      C with clock trees of RVT buffers                         n/a     n/a     n/a     n/a     n/a
E      C with the estimate line clocked only for W = 8 and 16,   8.469   6.949   40.82   9.53    0.328
       no load multiplexers behind the new gates, slew repair
       in the post-route stage
F      E with Vt recovery at the end of the post-route stage     8.406   6.940   40.57   9.44    0.234
=====  ========================================================  ======  ======  ======  ======  =======

* A failed at the floorplan: its per-stage comparators grew the partition's cells by 143 um2 and
  its die to 90.774 x 86.94 um (7,892 um2), over the 7,700 um2 goal. Not measured.
* B kept the die at 89.262 x 85.32 um (7,616 um2). It was judged on sign-off's whole-run power,
  before the window measure existed: the cells fell from 8.25 to 7.53 mW a partition and from
  6.81 to 5.93 mW at the top; full sign-off of both levels passed but for ``record``.
* C: 0.915 of release 1.1, shift 1.013. The top's shift clock tree rose 0.07 mW with the new
  gates' subtrees. A trial top failed sign-off's slew limit on one hold buffer (326 ps against
  320 ps), which the post-route stage now repairs.
* D, judged on sign-off's whole-run power like B, saved 0.02 mW in the partition (7.51 against
  7.53 mW) with a longer insertion delay and more hold buffers at the
  top (1,674 against 1,515): dropped.
* E: func target met (0.883), shift 1.004 and SS leakage 1.047 missed: the gates, counts and
  hold buffers add cells. The partition die came out at 88.992 x 85.32 um (7,593 um2).
* F swapped 3,613 of 4,856 candidate LVT cells in the partition and 2,522 of 3,619 at the top,
  setup WNS at the margin: every target met (0.877, 0.995, 0.746). Sign-off read the
  partition's hold at FF 0.3 ps under the stage's own timer (19.7 ps), so the release keeps half
  a picosecond above each margin in the swaps.

The release run, on the commit after F's, is recorded in `Release 1.2 <release_1_2.rst>`_.
