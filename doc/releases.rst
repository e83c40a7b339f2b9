=====================
Baikonur-CPR releases
=====================

Each release is built and signed off from one commit with an empty build folder, as its
section says; the figures of a section come from that release's run. The newest release is
first.

Release 1.6
===========

Release 1.6 is commit b804b9a (sign-off inputs), signed off from one clone with an empty build
folder in two parts: the layouts, the partitions and the 800 MHz own checks at 03e6b22, and the
tops and the own checks of both grades at b804b9a, which changes only the tops' fault entries. It takes STATUS bit 10, phase lost, into the
RTL, mends three faults that legal input reached, and lays both levels out anew at both grades
(interface specification, section Changes from release 1.5). The run record is `Release 1.6
<../runs/release_1_6.rst>`__; the `design review <design_review.rst>`__, section Release 1.6, has
the findings F1 to F6.

What changed:

- STATUS bit 10 is set at each fall of bit 9 (phase valid) and cleared by a write of 1 or a dsp
  reset, by the rules of bits 8:0. A STATUS write carries bit 10 in its clear mask.
- The coarse derotator keeps its phase message through a disabled frame, so interval 0 of a
  frame resumed without an estimator restart gets its interpolated phase.
- The joint estimator keeps the mask and W_o of the last snapshot of each epoch and runs each
  frame on the snapshot that its partitions run, so a second commit just after a frame start no
  longer leaves the frame without phase messages.
- The resend after a dsp reset goes before a COMMIT that asks in the same fabric cycle.
- The top's own ``dsp_clk`` chains have 652 flops each, and chain 5 has 188 flops and no longer
  inverts. The outline, pins and obstructions are release 1.5's (both LEF views are byte for byte
  release 1.5's), and every spare cell is free.
- The locked top-level testbench cannot read bit 10, so the build runs a patched copy of it on the
  model's cases (``make bench-copy``). Two extra benches, ``tb/repair`` and ``tb/commit``, test the
  three repairs at the top's ports.

From one clone with an empty build folder, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8``
at 03e6b22 built both grades' layouts and signed off both partitions (29 passed each), but the
tops failed their fault check, whose repair faults named a check that errors instead of failing.
At b804b9a, which changes only those fault entries, the tops were signed off again in the same
build (30 passed each), every own check passed at both grades, and ``make integration-notes``
and ``make handoff`` passed every hand-off check (64 files, 306.1 MB, and 65 files, 307.6 MB).
``signoff run --release`` was not run.

Release 1.5.1 (rehearsed, not released)
=======================================

Release 1.5.1 adds STATUS bit 10, phase lost, as a change of the metal layers alone on both
grades' release 1.5 tops, with the spare cells of release 1.5 (interface specification, section
Changes from release 1.5; ECO plans, section Release 1.5.1 ECO). Main holds release 1.5's
sources with the change as patches in ``eco/``, so ``make`` still rebuilds the release 1.5
databases, and ``make signoff`` builds the ECO on them. The sequence was rehearsed in a kept
build folder (run record `Release 1.5.1 <../runs/release_1_5_1.rst>`__). Its release run was never
made: release 1.6 carries the same bit in its RTL on a new layout, and the ECO's patches and
scripts stay in the tree as its record, running at commit 8a400c4. The `design review <design_review.rst>`__, section Release 1.5.1,
has the findings E1 to E6.

What changes:

- STATUS bit 10 is set at each fall of bit 9 (phase valid) and cleared by a write of 1 or a dsp
  reset, by the rules of bits 8:0. A STATUS write carries bit 10 in its clear mask.
- The logic takes 2 spare flops and 16 spare gates at 800 MHz (14 at 900 MHz) of the top: the
  ``fabric_clk`` spare flop ``spare_fabric_00_flop`` (900 MHz: ``spare_fabric_02_flop``) holds
  the clear bit, and the ``dsp_clk`` spare flop ``spare_11_flop`` (``spare_00_flop``) the sticky
  bit. No cell is added, removed, moved or resized; 39 nets (38) are rerouted on M2 to M7.
- The top's constraints per grade (``constraints/eco``) read the release constraints and bound
  the clear-bit flop as handshake data, as the release bounds the other clear bits.
- The partitions, the base layers, the outline, the pins, the clock trees and the scan chains
  are release 1.5's; the hand-off LEF views are unchanged.

Release 1.5
===========

Release 1.5 is commit 8c3e222 (sign-off inputs). It is the tape-out base: the base layers of
both grades come from one clean build in which sign-off and every own check passed, and release
1.5.1 is to be a metal-only change on its database. The function at every port in func mode is
release 1.4's, cycle for cycle, and every limit stays; in shift, ``scan_out[5]`` now follows a
chain of 187 flops that inverts. The run records are `Spare flops on fabric_clk for release 1.5
<../runs/fabric_spares_1_5.rst>`__, `Top clock tree over seeds and views
<../runs/top_clock_tree.rst>`__ and `Release 1.5 <../runs/release_1_5.rst>`__, which holds the
rehearsal too; the `design review <design_review.rst>`__, section Release 1.5, has the findings
C1 to C4 and D1 to D6.

What changed:

- The top has spare flops on ``fabric_clk``: three spare groups of their own (``spare_fabric_00``
  to ``02``, 33 cells, 3 flops) below the AHB-Lite pins, among the AHB slave's and the
  crossings' fabric-side registers, clocked from the fabric tree and stitched into the fabric
  chain (specification, section Spare cells). Chain 5 grows from 184 flops, not inverting, to
  187, inverting (interface specification, Changes from release 1.4); every other chain keeps
  its length. The spare cell check bounds the reach from every ``fabric_clk`` register to a
  fabric spare flop (30 um) and fails on a spare flop clocked from the wrong tree; the hand-off
  spare list has a clock column. The partition's spare cells are release 1.4's.
- The scan shift and scan capture checks simulate in the simulator of the tools table, as the
  four-state and window power simulations do; the memories run as two-state copies, and an X on
  a compared bit fails.
- The top's ``dsp_clk`` tree is built to fixed leaves: at most 32 registers of one clock gate,
  or of the free registers, within 80 um, driven by BUFx12 at 50 ps, under a skew limit of
  55 ps (specification, section Clocking).
- The partition views and the top's hand-off models carry setup and hold checks on ``scan_en``
  at every corner: both are written with ``scan_en`` free, and the top's minimum periods come
  from a second model with ``scan_en`` held at 0. Each view and model port gets its net's near
  capacitance as the lower bound of its load, and the top drives each partition's ``scan_en``
  pin from a BUFx24 of its own. The view check times ``scan_en`` as a group of its own, and the
  hand-off's model comparison times shift mode too.

From a clean checkout of 8c3e222 with an empty build folder, at the start of a session with
nothing else running, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` (4 flow threads, 8
routing threads, 96.5 minutes for both grades) gave SIGNOFF PASS for ``cpr_partition`` (29
passed), ``cpr_top`` (30), ``cpr_partition_900`` (29) and ``cpr_top_900`` (30), and every own check
passed at both grades: flat timing, the views against flat timing (scan_en included), clock
trees, synchronizer settling, scan shift, scan capture, spare cells, four-state simulation, Vt
mix and SLVT, utilization, channels, instance count, latency, the power window and the 800 MHz
power targets. ``make integration-notes`` for each grade and one ``make handoff`` then passed
every hand-off check (63 files, 303.3 MB, and 64 files, 307.0 MB), the model comparison on
``scan_en`` among them. ``signoff run --release`` on each level of that build gave SIGNOFF PASS at all four levels (30, 31, 30 and 31 passed). No file changed between the steps, and ``signoff/pending`` holds
no row. The figures below come from that run (`Release 1.5 <../runs/release_1_5.rst>`__).

.. list-table::
   :header-rows: 1

   * - Target
     - 800 MHz grade
     - 900 MHz grade
   * - ``dsp_clk``, setup at SS
     - 1.25 ns: WNS +5.6 ps partition, +6.1 ps top, +5.5 ps flat; TNS 0
     - 1.111 ns: WNS +5.6 ps partition, +6.0 ps top, +5.5 ps flat; TNS 0
   * - hold at SS / TT / FF
     - partition +46.0 / +31.3 / +20.5 ps, top +36.3 / +29.2 / +20.6 ps, flat +20.5 ps at FF
     - partition +50.0 / +31.7 / +20.5 ps, top +29.7 / +27.2 / +20.6 ps, flat +20.6 ps at FF
   * - scan shift 100 MHz
     - setup +8.76 ns partition, +0.86 ns top; 22 chains shifted clean, chain 5 187 flops
       inverting
     - +8.89 ns partition, +0.66 ns top; the same chains
   * - scan capture
     - 6 of 6 gates in the partition, 37 of 37 at the top exercised both ways
     - the same
   * - spare cells
     - 4 groups (42 cells, 2 flops) a partition; 12 groups (124 cells, 4 flops) and 3 fabric
       groups (33 cells, 3 flops) at the top; every register within 40.7 um (partition) and
       58.8 um (top) of a group, every fabric register within 22.4 um of a fabric spare flop
     - the same cells; within 40.7 and 59.8 um, fabric 22.2 um
   * - static drop, partition 0.5%, top 2.5%
     - 0.31% partition; top 1.83%
     - 0.35% partition; top 2.05%
   * - partition utilization 52% within 0.5
     - 52.2%, core 86.83 x 83.16 um (release 1.3.1's)
     - 52.2%, core 87.80 x 83.16 um (release 1.3.1's)
   * - RVT at least 25%, no SLVT
     - RVT 93.5% partition, 92.0% top; SLVT 0
     - RVT 90.1% partition, 88.6% top; SLVT 0
   * - clock trees (skew at SS, clock tree check)
     - partition 16.9 ps, top 39.4 ps, hierarchy 39.4 ps (bounds 62 / 125)
     - partition 10.5 ps, top 37.9 ps, hierarchy 43.0 ps (bounds 55 / 111)
   * - synchronizer settling
     - worst 1,053 ps (0.843)
     - worst 891 ps (0.802)
   * - instances
     - 106,570 plus 15 macros
     - 108,257 plus 15 macros
   * - power, steady window, TT
     - block func 40.186 mW (0.869 of release 1.1), partition 0.879, top 0.824, SS leakage
       0.755, scan shift 9.413 mW (0.992): every release 1.2 target met
     - block func 46.234 mW, scan shift 9.596 mW (no target)

Against release 1.4's table no figure moved beyond the record's 2%: the partitions are release
1.4's exactly, and at the tops timed endpoints rose by 13 and wire fell by 1.7% and 1.2%. Mutants
and coverage of the design's own testbench alone, run on the release checkout after the sequence,
are release 1.4's at all four levels: 29 of 30 and 17 of 20 in the partition, 29 of 30 and 19 of
20 at the top, with the same survivors, and line coverage of 100% and 99.83%.

Open items and limits:

- The top's ``dsp_clk`` tree moves between placements beyond the bounds asked of it: 165 to 209
  buffers at 800 MHz and 187 to 209 at 900 MHz over seeds and views (bound 10% of the mean), and
  the 800 MHz top's shift power after the tree by 27.0 uW (bound 20 uW). Four approaches were
  tried; the builder's tree to fixed leaves is kept. This build's shift target has 74 uW of
  margin.
- The top's hand-off models read ``scan_en``'s hold 7 to 25 ps pessimistic in shift; the flow's
  own routed timing reads the top's setup 10 to 14 ps below sign-off.
- The shift analysis charges the spare gates' tied nets; the scan checks run in zero delay.
- The memories have typical views only; one RC corner; instances 11 to 12% under 121,000.

Release 1.4
===========

Release 1.4 is commit d642623 (sign-off inputs). It is the last base-layer release before
tape-out: both levels carry spare cells for metal-only changes, every clock gate's enable is
observed in scan capture, and the 800 MHz grade meets every power target of release 1.2 again.
The function at every port is release 1.3.1's, cycle for cycle, and every limit stays. The run
records are `Top placement against small changes of the partition's view
<../runs/top_placement.rst>`__, `Scan capture through the clock gates on release 1.3.1
<../runs/scan_capture_1_3_1.rst>`__, `Top bench clocks off the exact ratio for release 1.4
<../runs/bench_1_4.rst>`__, `Back-end stages rebuilt by content <../runs/build_by_content.rst>`__
and `Release 1.4 <../runs/release_1_4.rst>`__; the `design review <design_review.rst>`__,
section Release 1.4, has the findings B1 to B9 and W1 to W6.

What changed:

- Every ``cpr_clock_gate`` takes its test enable from ``scan_en``, which is high in shift only,
  so in capture the functional enable decides whether the gated registers load. ``test_mode``
  is gone from both levels (interface specification, Changes from release 1.3.1). The
  configuration registers behind two of the top's gates load on every gated edge, since they
  repeated the gate's condition and so hid its enable from capture.
- In shift mode ``scan_en`` is an input of ``dsp_clk`` with the scan inputs' budget, so its edges
  between shift and capture are timed to every scan flop and gate; func mode holds it at 0. The
  power sessions hold it at 1 in shift, as scan shift does.
- A scan capture simulation at each level (``check-scan-capture``) loads the chains, gives one
  capture cycle with ``scan_en`` low and unloads, and must see every clock gate decide its flops'
  capture with its enable at 1 and at 0. Two faults per level tie one gate's enable high and low.
- Spare cells: groups of inverters, a buffer, NAND2, NOR2, AOI21, OAI21 and AO22 with their tie
  cells, 4 per partition and 12 at the top, and 2 and 4 spare scan flops, placed before the scan
  swap (specification, section Spare cells). The partition's core is frozen at release 1.3.1's,
  and each grade's hand-off lists every spare cell for the ECO.
- The top's first placement keeps the joint estimator, pilot demodulation and AHB slave to the
  arm east of ``u_partition0``, setup after the clock tree is repaired by sizing and then a few
  cells at a time before any full repair, and each scan chain ends on its flop nearest the scan
  output pin. The top's placement no longer follows small changes of the partition's view.
- Every back-end stage, the partition views, the power sessions and the hand-off rerun on the
  content of their inputs, not their dates.
- The top bench takes the fabric period by plusarg; five runs add a second case at 2.513 ns
  (800 MHz) or at the product's 2.5 ns (900 MHz), and the STATUS set-wins check issues its read
  and write at one measured phase there. tb/ratio is folded in and gone. Two faults plant a
  clear-wins update and a stuck status term.

From a clean checkout of d642623 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=8`` (4 flow threads, 8 routing threads, 99.3 minutes for both grades) gave SIGNOFF
PASS for ``cpr_partition`` (29 passed), ``cpr_top`` (30), ``cpr_partition_900`` (29) and
``cpr_top_900`` (30), the faults of every configuration among them. Two own checks failed at
both grades and every other passed. ``view_timing`` found the partition views 218 ps (900 MHz:
281 ps) optimistic on ``scan_en`` in shift, because the views carried no check on it, and
``power-window`` stopped on a rule that read its input stamp for the workload log. Both are fixed
in later commits (b5b4285 and 14e2842 for the views, 0ab0e09 for the rule). With the rule fix
alone, the power window of both grades ran on the release build and met every target; with the
view fix, the views of both grades passed the view check (+0.8 and +0.3 ps at most) and the
800 MHz layouts came out byte for byte the same. ``make integration-notes`` for each grade and one ``make handoff`` then
passed every hand-off check (63 files, 304.5 MB, and 64 files, 309.5 MB), each grade's spare cell
list among them. ``signoff run --release`` on each level of that build gave SIGNOFF PASS at all four levels (30, 31, 30 and 31 passed).
The figures below come from that run (`Release 1.4 <../runs/release_1_4.rst>`__).

.. list-table::
   :header-rows: 1

   * - Target
     - 800 MHz grade
     - 900 MHz grade
   * - ``dsp_clk``, setup at SS
     - 1.25 ns: WNS +5.6 ps partition, +5.6 ps top, +5.5 ps flat; TNS 0
     - 1.111 ns: WNS +5.6 ps partition, +5.6 ps top, +5.5 ps flat; TNS 0
   * - hold at SS / TT / FF
     - partition +46.0 / +31.3 / +20.5 ps, top +34.7 / +27.3 / +20.5 ps, flat +20.5 ps at FF
     - partition +50.0 / +31.7 / +20.5 ps, top +27.3 / +27.2 / +20.6 ps, flat +20.0 ps at FF
   * - scan shift 100 MHz
     - setup +8.76 ns partition, +0.82 ns top; ``scan_en`` +8.23 ns flat; 22 chains shifted
       clean
     - +8.89 ns partition, +0.72 ns top; 22 chains shifted clean
   * - scan capture
     - 6 of 6 gates in the partition, 37 of 37 at the top exercised both ways
     - the same
   * - spare cells
     - 4 groups (42 cells, 2 flops, 3.9 um2) a partition, 12 groups (124 cells, 4 flops,
       10.9 um2) at the top; every register within 40.7 um (partition) and 58.2 um (top) of a
       group
     - the same cells; within 40.7 and 59.9 um
   * - static drop, partition 0.5%, top 2.5%
     - 0.31% partition; top 1.83% VDD, 1.57% VSS
     - 0.35% partition; top 2.05% VDD, 1.78% VSS
   * - partition utilization 52% within 0.5
     - 52.2%, core 86.83 x 83.16 um (release 1.3.1's)
     - 52.2%, core 87.80 x 83.16 um (release 1.3.1's)
   * - RVT at least 25%, no SLVT
     - RVT 93.5% partition, 91.0% top; SLVT 0
     - RVT 90.1% partition, 90.0% top; SLVT 0
   * - clock trees (skew at SS)
     - partition 16.9 ps, top 33.4 ps, hierarchy 35.8 ps (bounds 62 / 125)
     - partition 10.5 ps, top 35.1 ps, hierarchy 35.1 ps (bounds 55 / 111)
   * - synchronizer settling
     - worst 1,014 ps (0.811)
     - worst 891 ps (0.802)
   * - instances
     - 106,572 plus 15 macros
     - 108,736 plus 15 macros
   * - top placement
     - 169.2 mm HPWL, no setup buffers after the tree
     - 172.4 mm HPWL, no setup buffers after the tree
   * - power, steady window, TT
     - block func 40.15 mW (0.868 of release 1.1), partition 0.879, top 0.820, SS leakage
       0.756, scan shift 9.408 mW (0.992): every release 1.2 target met
     - block func 46.25 mW (no target)

Mutants and coverage of the design's own testbench alone (copies of the configurations without
their extra benches) are those of release 1.3.1 at every level: 29 of 30 and 17 of 20 in the
partition, 29 of 30 and 19 of 20 at the top, with the same survivors (design review V7). Coverage
is 100% in the partition; at the top lines rose from 99.8% to 99.83% and branches from 99.7% to
99.84%, since the configuration registers lost their hold arm.

Open items and limits:

- The release run's ``view_timing`` and ``power-window`` checks failed; both fixes came after
  it and were shown on its build, not in a run of their own. The hand-off views of this
  release carry no ``scan_en`` check.
- The top's clock tree builder scatters: 249 to 387 ``dsp_clk`` buffers over six placements,
  the largest 50 uW of shift power. The shift target has 79 uW of margin in this build.
- There is no spare flop on ``fabric_clk``; the shift analysis charges the spare gates' tied
  nets (8 uW); the capture check runs in zero delay.
- The memories have typical views only; one RC corner; instances 10 to 12% under 121,000.

Release 1.3.1
=============

Release 1.3.1 is commit 7fbc926 (sign-off inputs). It corrects the top testbench, whose STATUS
test had left the 900 MHz grade open in release 1.3, and closes that release's open items. No
RTL changed. The run records are `Top bench corrections <../runs/bench_1_3_1.rst>`__,
`Post-route repair against sign-off <../runs/repair_reference.rst>`__ and
`Release 1.3.1 <../runs/release_1_3_1.rst>`__; the `design review <design_review.rst>`__, section
Release 1.3.1, has the findings V1 to V8.

What changed:

- The testbench's STATUS test follows each subcarrier's frame count from the words it sends and
  expects the extrapolated bits when its lone word lands on a pilot, as the specification
  (section Coarse derotator) requires; a directed case sends a lone word at a pilot (0x10E) and
  off it (0x100). Over every run at seeds 1 to 64 and sign-off's gate-level starts, at both
  periods, release 1.3's bench failed 7 of 1,656 runs and this one none (``runs/seed_sweep.py``).
- The testbench's clocks are exact at 1.111 ns (1111 ps as 556 + 555, the fabric at 2222 ps),
  and a clock check in every run fails on any drift of period or phase.
- The reference model's EPOCH register returns the epoch of the dsp side's last acknowledge, as
  the interface specification says. The specification's section Both resets now says what the
  RTL does: a fabric reset that overlaps a dsp reset cancels the resend, so EPOCH reads 0 in
  either release order.
- The testbench runs a second case in three of its twelve runs (window steps after
  ``config_change``, EPOCH through fabric resets and resends after ``reset_fabric``, early markers
  up to 2048 words apart after ``marker``) and commits at a slow ``dsp_clk`` after ``ahb_pilot``, so
  that the checks of the window, STATUS and power benches count at a release. The twelve runs
  take 5 to 7 s.
- The post-route repair takes each corner's constraints in sign-off's timer and clears a mode's
  port delays before reading them again. It had taken another near-tied reference register for
  the port budgets at the 900 MHz top (hold 30.1 ps against sign-off's 32.4 ps at SS); repair
  and sign-off now agree within 0.1 ps at every corner of both levels and grades.

From a clean checkout of 7fbc926 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=8`` (4 flow threads, 8 routing threads, 95.3 minutes for both grades) gave
SIGNOFF PASS for ``cpr_partition`` (28 passed), ``cpr_top`` (29), ``cpr_partition_900`` (28) and
``cpr_top_900`` (29). Every own check passed at the 900 MHz grade; at the 800 MHz grade every one
passed but ``power-targets`` (below). ``make integration-notes`` for each grade wrote this build's
tables into the integration notes, and one ``make handoff`` then wrote both grades' views, each in
its own folder, and passed every hand-off check (61 files, 306.0 MB, and 62 files, 302.3 MB).
``signoff run --release`` on each level of that build then gave SIGNOFF PASS at all four (29, 30, 29
and 30 passed), with mutants counted by the design's own testbench alone. The figures below come from that run.
``bash .ci/run`` on a clean clone of 93c471a (sign-off inputs of 7fbc926 and the first records), with
an empty home folder, passed 8 of 8 steps in 17 min 15 s on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Target
     - 800 MHz grade
     - 900 MHz grade
   * - dsp_clk, setup at SS
     - 1.25 ns: WNS +5.7 ps partition, +5.8 ps top, +5.6 ps flat; TNS 0
     - 1.111 ns: WNS +5.8 ps partition, +5.8 ps top, +5.6 ps flat; TNS 0
   * - setup at TT / FF
     - partition +330.1 / +433.7 ps, top +315.7 / +425.0 ps
     - partition +232.6 / +340.8 ps, top +209.3 / +318.5 ps
   * - hold at SS / TT / FF
     - partition +49.9 / +31.2 / +20.6 ps, top +35.2 / +28.8 / +20.6 ps, flat +20.1 ps at FF
     - partition +46.4 / +31.1 / +20.6 ps, top +36.5 / +28.4 / +20.6 ps, flat +19.6 ps at FF
   * - scan shift 100 MHz
     - setup WNS +8.76 ns partition, +0.78 ns top; 22 chains shifted clean
     - +8.89 ns partition, +0.67 ns top; 22 chains shifted clean
   * - static drop, partition 0.5%, top 2.5%
     - 0.31% partition; top 1.83% VDD, 1.57% VSS
     - 0.35% partition; top 2.04% VDD, 1.79% VSS
   * - partition utilization 52% within 0.5
     - 52.2%, die 88.992 x 85.320 um (7,593 um2, slot 7,700)
     - 52.1%, die 89.964 x 85.320 um (7,676 um2)
   * - top outline
     - box 330.912 x 220.320 um (72,907 um2, slot 73,500), channels 11.664 to 11.880 um
     - the same box, channels 11.880 to 11.988 um
   * - RVT at least 25%, no SLVT
     - RVT 93.1% partition, 91.4% top; SLVT 0
     - RVT 89.3% partition, 88.3% top; SLVT 0
   * - clock trees (skew at SS)
     - partition 11.9 ps, top 25.0 ps, hierarchy 29.6 ps (bounds 62 / 125)
     - partition 12.8 ps, top 31.4 ps, hierarchy 33.9 ps (bounds 55 / 111)
   * - synchronizer settling, at least half a period
     - worst 1,056 ps (0.845)
     - worst 798 ps (0.718)
   * - instances
     - 106,355 plus 15 macros
     - 108,302 plus 15 macros
   * - output latency, throughput
     - 95 cycles on all four subcarriers; 16 symbols per cycle
     - the same
   * - function
     - bench, gate-level runs, coverage, mutants, equivalence, crossings pass
     - the same
   * - power, func TT, steady window
     - block 40.68 mW (0.879 of release 1.1; partition 0.885, top 0.856, SS leakage 0.767: met; scan shift 1.001, bound 1.00: missed)
     - block 46.40 mW (no target)


Mutants and coverage of the design's own testbench alone, as a release counts them (copies of
the configurations without their extra benches, ``signoff run --only coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.3 testbench
     - This testbench
     - Lines / branches
   * - cpr_partition, cpr_partition_900
     - 28 of 30, 15 of 20 control
     - 29 of 30, 17 of 20
     - 100% / 100%
   * - cpr_top
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 99.8% / 99.7%
   * - cpr_top_900
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 99.8% / 99.7%


With the extra benches, as the sign-off runs count them: partition 29 of 30 and 19 of 20, top
29 of 30 and 20 of 20, at both grades. The survivors are argued in the design review (V7).

Power in the steady window, func mode at TT, mW (``flow/power/compare_table.py`` on both grades'
``power_window.json``, kept in runs/power):

.. list-table::
   :header-rows: 1

   * - Level
     - Group (mW)
     - 800 MHz
     - 900 MHz
   * - partition
     - clock tree buffers and inverters
     - 0.942
     - 1.132
   * - partition
     - clock gates
     - 0.004
     - 0.004
   * - partition
     - registers, clock pins
     - 1.842
     - 2.082
   * - partition
     - registers, data and state
     - 1.336
     - 1.481
   * - partition
     - combinational
     - 4.282
     - 4.966
   * - partition
     - leakage
     - 0.004
     - 0.005
   * - partition
     - **standard cells**
     - 8.410
     - 9.669
   * - top own
     - clock tree buffers and inverters
     - 1.402
     - 1.468
   * - top own
     - clock gates
     - 0.076
     - 0.084
   * - top own
     - registers, clock pins
     - 1.805
     - 2.023
   * - top own
     - registers, data and state
     - 1.104
     - 1.178
   * - top own
     - combinational
     - 2.649
     - 2.960
   * - top own
     - leakage
     - 0.005
     - 0.005
   * - top own
     - **standard cells**
     - 7.041
     - 7.719
   * - block
     - clock tree buffers and inverters
     - 5.168
     - 5.995
   * - block
     - clock gates
     - 0.091
     - 0.101
   * - block
     - registers, clock pins
     - 9.173
     - 10.350
   * - block
     - registers, data and state
     - 6.449
     - 7.101
   * - block
     - combinational
     - 19.777
     - 22.825
   * - block
     - leakage
     - 0.021
     - 0.025
   * - block
     - **standard cells**
     - 40.679
     - 46.397


Layouts: `800 MHz top <images/cpr_top.png>`__, `partition <images/cpr_partition.png>`__;
`900 MHz top <images/cpr_top_900.png>`__, `partition <images/cpr_partition_900.png>`__.

Open items and limits:

- The 800 MHz grade's block power in scan shift at TT is 9.499 mW, 1.001 of release 1.1's
  9.487 mW against a bound of 1.00 (release 1.3: 0.998), so that power target is missed by
  12 uW. The partitions are unchanged; the top's own cells rose from 1.928 to 1.962 mW, almost
  all of it switching of 7.4% more wire (extracted 28.8 against 26.8 pF). The top's synthesis
  reads the partition's routed timing view, which changed with the repair fix, and the top's
  placement then came out with 8% more wire (HPWL 183.5 against 169.7 mm) and needed 258 more
  setup buffers after the clock tree. A trial downsizing of cells with setup slack in the
  post-route repair recovered 8 uW (9.491 mW), not enough; a fix has to bring the top's wire
  back (design review V8, run record Release 1.3.1).
- Flat timing reads FF hold of +20.1 ps (800 MHz) and +19.6 ps (900 MHz), under the flow's
  20 ps margin though above sign-off's bound; each level alone reads +20.6 ps.
- The testbench's STATUS set-wins table assumes the fixed clock phase of the grades' exact
  periods (design review, weaknesses of release 1.3.1).
- The memories have typical views only; one RC corner; instances 10 to 12% under 121,000; the
  new gates' enables of release 1.2 are not observed by scan capture; back-end make stages go by
  file dates.

Release 1.3
===========

Release 1.3 is commit 7a9d7d4 (sign-off inputs), with the hand-off fixes of 8e569d3 and e317dd2. It builds and signs off two speed grades from the same sources: the
800 MHz grade of release 1.2, and a 900 MHz grade (``dsp_clk`` 1.111 ns) for a faster part of the
same DSP, with release 1.2's function cycle for cycle at every port and the same slot in the
DSP floorplan. No RTL changed. The `specification <plan.rst>`__, section Speed grade, gives the
grade's targets, budgets and measures; the `design review <design_review.rst>`__, section
Release 1.3, the findings S1 to S5, T1 to T8 and U1 to U4; the run records
`900 MHz grade <../runs/grade_900.rst>`__ each attempt and `Release 1.3 <../runs/release_1_3.rst>`__ the
release run.

What changed:

- ``make GRADE=900`` builds the grade in build/grade_900 with its locked limits
  (``signoff/*_900.limits.toml``), its configurations and design descriptions. The constraints
  take the grade from ``CPR_GRADE``: ``dsp_clk`` 1.111 ns, ``fabric_clk`` timed at 2.222 ns because
  the locked bench clocks the fabric at twice the dsp period, crossing and reset bounds of one
  period, the top's port budgets unchanged, the partition's 40% outside (445 ps).
- The top's M7 straps to the partitions stand 5.4 um apart (were 10.8): the grade's top read
  2.53% of drop on VSS with the old grid against its 2.5% limit. Both grades use the new grid.
- The post-route repair reads each corner's constraints in a session of that corner alone and
  its Vt recovery leaves the clock network alone; the repair and sign-off now agree on hold
  within 0.5 ps (release 1.2's top read +20.1 ps in the repair and +16.6 ps at sign-off).
- The grade's partition keeps release 1.2's height (308 rows) and takes its width from the
  area, sized for 52.2% with its own measured growth, so no top pin on the west edge moved.
- New benches of our own: tb/window (W = 8 and 16 on every subcarrier; kills the estimate
  line's window-gate mutants), tb/status (STATUS after a lone word at a pilot and off it),
  tb/ratio (the crossings at the product's 9 to 4 clock ratio, for the grade).
- New own checks: synchronizer settling (``check-settling``, at least half the receiving period
  at SS), the grade's pins against the 800 MHz grade's (``pin_moves``), and the path-group report
  (``make path-groups``).

From a clean checkout of 7a9d7d4 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record``
(4 flow threads, 8 routing threads, 8 sign-off jobs, 89.6 minutes for both grades) gave
SIGNOFF PASS for ``cpr_partition`` (28 passed) and ``cpr_top`` (29 passed), and SIGNOFF OPEN for
``cpr_partition_900`` (27 passed, open: gatesim) and ``cpr_top_900`` (27 passed, open: gatesim and
levels, the partition's verdict); every own check passed at both grades, the 800 MHz grade's
power targets among them. The hand-off first stopped at a constraint that still held the grade's
period as a variable and then, for the 900 MHz grade, at the notes' refusal of an open run; with
those two fixes (8e569d3, e317dd2, hand-off scripts only) and ``make integration-notes`` for each
grade, ``make handoff-grade`` passed every hand-off check at both grades (61 files, 301.3 MB, and
62 files, 305.4 MB). The figures below come from that run (`Release 1.3 <../runs/release_1_3.rst>`__). ``bash .ci/run`` on a clean
clone of 24515cd, with an empty home folder, passed 8 of 8 steps in 10 min 12 s.

Layouts of the 900 MHz grade: `top <images/cpr_top_900.png>`__ and
`partition <images/cpr_partition_900.png>`__ (the 800 MHz ones are doc/images/cpr_top.png and
cpr_partition.png).

.. list-table::
   :header-rows: 1

   * - Target
     - 800 MHz grade
     - 900 MHz grade
   * - dsp_clk, setup at SS
     - 1.25 ns: WNS +5.7 ps partition, +5.7 ps top, +5.5 ps flat; TNS 0
     - 1.111 ns: WNS +5.8 ps partition, +5.8 ps top, +5.5 ps flat; TNS 0
   * - setup at TT / FF
     - partition +330.0 / +433.7 ps, top +259.9 / +389.6 ps
     - partition +232.6 / +340.8 ps, top +190.4 / +265.8 ps
   * - hold at SS / TT / FF
     - partition +49.9 / +31.2 / +20.4 ps, top +32.2 / +27.9 / +20.5 ps, flat +20.6 ps at FF
     - partition +46.4 / +31.1 / +20.5 ps, top +32.4 / +26.0 / +20.6 ps, flat +20.6 ps at FF
   * - scan shift 100 MHz
     - setup WNS +8.76 ns partition, +0.82 ns top; 22 chains shifted clean
     - +8.90 ns partition, +0.73 ns top; 22 chains shifted clean
   * - static drop, partition 0.5%, top 2.5%
     - 0.31% partition; top 1.83% VDD, 1.57% VSS
     - 0.35% partition; top 2.06% VDD, 1.78% VSS
   * - partition utilization 52% within 0.5
     - 52.2%, die 88.992 x 85.320 um (7,593 um2, slot 7,700)
     - 52.1%, die 89.964 x 85.320 um (7,676 um2)
   * - top outline
     - box 330.912 x 220.320 um (72,907 um2, slot 73,500), channels 11.664 to 11.880 um
     - the same box, channels 11.880 to 11.988 um; no west pin moved
   * - RVT at least 25%, no SLVT
     - RVT 93.1% partition, 91.0% top; SLVT 0
     - RVT 89.3% partition, 89.4% top; SLVT 0
   * - clock trees (skew at SS)
     - partition 11.9 ps, top 24.7 ps, hierarchy 29.0 ps (bounds 62 / 125)
     - partition 12.7 ps, top 37.5 ps, hierarchy 37.5 ps (bounds 55 / 111)
   * - synchronizer settling, at least half a period
     - worst 971 ps (0.777)
     - worst 819 ps (0.737)
   * - instances
     - 106,092 plus 15 macros
     - 108,368 plus 15 macros
   * - output latency, throughput
     - 95 cycles on all four subcarriers; 16 symbols per cycle
     - the same
   * - function
     - bench, coverage, mutants, equivalence, crossings, gate-level runs pass
     - the same but the gate-level runs of ``ahb_protocol`` at seed 2 (open, below)
   * - power, func TT, steady window
     - block 40.53 mW (0.876 of release 1.1; partition 0.884, top 0.838, shift 0.998, SS leakage 0.772: the release 1.2 targets met)
     - block 46.47 mW (no target)


Power in the steady window, func mode at TT, mW (``flow/power/compare_table.py`` on both grades'
``power_window.json``, kept in runs/power); the 900 MHz grade has no power target:

.. list-table::
   :header-rows: 1

   * - Level
     - Group (mW)
     - 800 MHz
     - 900 MHz
   * - partition
     - clock tree buffers and inverters
     - 0.942
     - 1.132
   * - partition
     - clock gates
     - 0.004
     - 0.004
   * - partition
     - registers, clock pins
     - 1.842
     - 2.082
   * - partition
     - registers, data and state
     - 1.336
     - 1.479
   * - partition
     - combinational
     - 4.282
     - 4.962
   * - partition
     - leakage
     - 0.004
     - 0.005
   * - partition
     - **standard cells**
     - 8.409
     - 9.663
   * - top own
     - clock tree buffers and inverters
     - 1.406
     - 1.483
   * - top own
     - clock gates
     - 0.090
     - 0.082
   * - top own
     - registers, clock pins
     - 1.800
     - 2.022
   * - top own
     - registers, data and state
     - 1.070
     - 1.205
   * - top own
     - combinational
     - 2.519
     - 3.021
   * - top own
     - leakage
     - 0.005
     - 0.005
   * - top own
     - **standard cells**
     - 6.889
     - 7.819
   * - block
     - clock tree buffers and inverters
     - 5.172
     - 6.010
   * - block
     - clock gates
     - 0.105
     - 0.100
   * - block
     - registers, clock pins
     - 9.168
     - 10.349
   * - block
     - registers, data and state
     - 6.415
     - 7.122
   * - block
     - combinational
     - 19.646
     - 22.868
   * - block
     - leakage
     - 0.021
     - 0.025
   * - block
     - **standard cells**
     - 40.526
     - 46.473


Open items and limits:

- The 900 MHz grade's gate-level runs fail the locked bench's ``ahb_protocol`` at seed 2: its
  STATUS test sends one word on subcarriers 1 to 3 after its random traffic stops and expects no
  event, but at 1.111 ns the traffic stops on a pilot position, where the specification makes
  each partition extrapolate and set its STATUS bit (design review U1). Release 1.2's bench
  fails the same way at 1.25 ns with seed 4, which sign-off does not run. The design follows the
  specification and tb/status checks both cases; the locked bench cannot change, so the item
  stands in ``signoff/pending`` and both grade levels end SIGNOFF OPEN.
- At 1.111 ns the locked bench's 1 ps time step rounds the dsp half period, so its clocks drift
  2 ps a fabric cycle and share an edge every 618 ns (design review T2); this played no part in
  the failure above.
- The post-route repair and sign-off agree on hold within 0.5 ps at every corner of both levels
  and grades but one: at the 900 MHz top at SS the repair reads 30.1 ps against sign-off's
  32.4 ps (the repair is the pessimistic side; hold at FF is 20.6 ps in both).
- The 900 MHz grade's AHB-Lite and fabric pins on the north edge sit 0.384 um from the 800 MHz
  grade's (its partitions are 0.972 um wider); every other pin is where the 800 MHz grade has it.
- Mutants that survive: the pilot-wait pointer's reset value (known), bit 2 of the tag lines'
  count, which only reorders the count (argued in the design review, U4), and at the 800 MHz top
  two crossing toggles that no zero-delay simulation can show (at the 900 MHz top tb/ratio kills
  one of them).
- The reference model counts the EPOCH register's commits since the last fabric reset and
  ignores resends, where the interface specification and the RTL return the dsp side's epoch; no
  locked case reads EPOCH there.
- The new gates' enables of release 1.2 are not observed by scan capture; the memories have
  typical views only; one RC corner; instances 10 to 12% under 121,000.

Release 1.2
===========

Release 1.2 is commit 3c3ca9d. It implements the release 1.1 function with 12.7% less
standard-cell power in service, every target of the specification kept. The release 1.1 change
is folded into the sources (RTL, reference model, testbench, cases, the top's ``request_clear``
bound and crossing entry), so both levels are built from them by the flow; release 1.1's ECO
stages are gone. The `specification <plan.rst>`__, section Power recovery, gives the method,
the targets and the measures; the `design review <design_review.rst>`__ the findings P1 to P8
and Q1 to Q7; the run records `Release 1.2 power recovery <../runs/power_1_2.rst>`__ and
`Release 1.2 <../runs/release_1_2.rst>`__ each attempt and the release run.

What changed:

- Clock gates on registers that change seldom (the gating table, ``make gating-table``): the
  partitions' tag lines, the final corrector's estimate line (clocked only when W = 8 or 16
  reads it), the coarse derotator's interval registers; at the top the phase broadcast, the
  joint estimator's event, history, offset and anchor registers and its CORDIC stages. Every gate
  opens in reset and in test mode; no crossing register is gated; the outputs equal release 1.1
  cycle for cycle.
- A repair after detailed routing at both levels on sign-off's extraction, with the constraints
  read again on it: hold at the 20 ps margin and slew, then a Vt recovery that gives LVT cells
  with setup slack beyond the 5 ps margin their RVT twin (3,608 in the partition, 2,771 at the
  top).
- ``make power-window`` measures each level's power in the workload's steady traffic window from
  a simulation of the routed netlists with sign-off's parasitics; ``power-targets`` (an own check)
  holds the build to the release targets; the integration notes' power table uses the window.
- The scan shift check shifts with the resets released and asserted; a bench of its own
  (tb/power) checks every gated line against an independent model.

From a clean checkout with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` (4 flow
threads, 8 routing threads, 8 sign-off jobs, 45 minutes) gave SIGNOFF PASS for ``cpr_partition``
(28 passed) and ``cpr_top`` (29 passed) and every own check passed, the power targets among them.
The first ``make handoff`` then stopped only at the check that the integration notes hold the
build's tables; ``make integration-notes`` wrote them and a second ``make handoff`` passed every
hand-off check (61 files, 300.2 MB).

Power in the steady window, func mode at TT, mW (``flow/power/compare_table.py`` on the three
builds' ``power_window.json``, kept in runs/power):

.. list-table::
   :header-rows: 1

   * - Level
     - Group (mW)
     - release 1.1 (20b9869)
     - baseline (b2b1608)
     - release 1.2 (3c3ca9d)
   * - partition
     - clock tree buffers and inverters
     - 1.241
     - 1.241
     - 0.940
   * - partition
     - clock gates
     - 0.002
     - 0.002
     - 0.004
   * - partition
     - registers, clock pins
     - 2.546
     - 2.546
     - 1.842
   * - partition
     - registers, data and state
     - 1.344
     - 1.344
     - 1.337
   * - partition
     - combinational
     - 4.369
     - 4.369
     - 4.280
   * - partition
     - leakage
     - 0.006
     - 0.006
     - 0.004
   * - partition
     - **standard cells**
     - 9.508
     - 9.508
     - 8.407
   * - top own
     - clock tree buffers and inverters
     - 1.626
     - 1.636
     - 1.210
   * - top own
     - clock gates
     - 0.004
     - 0.003
     - 0.083
   * - top own
     - registers, clock pins
     - 2.826
     - 2.828
     - 1.796
   * - top own
     - registers, data and state
     - 1.021
     - 1.022
     - 1.056
   * - top own
     - combinational
     - 2.741
     - 2.862
     - 2.599
   * - top own
     - leakage
     - 0.006
     - 0.006
     - 0.005
   * - top own
     - **standard cells**
     - 8.223
     - 8.357
     - 6.748
   * - block
     - clock tree buffers and inverters
     - 6.591
     - 6.600
     - 4.971
   * - block
     - clock gates
     - 0.011
     - 0.010
     - 0.098
   * - block
     - registers, clock pins
     - 13.011
     - 13.014
     - 9.163
   * - block
     - registers, data and state
     - 6.395
     - 6.397
     - 6.402
   * - block
     - combinational
     - 20.217
     - 20.338
     - 19.720
   * - block
     - leakage
     - 0.029
     - 0.029
     - 0.020
   * - block
     - **standard cells**
     - 46.254
     - 46.388
     - 40.374


.. list-table::
   :header-rows: 1

   * - Target of release 1.2 (specification, section Power recovery)
     - Release 1.1
     - Release 1.2
     - Ratio
   * - block standard cells, func TT, at most 90%
     - 46.254
     - 40.374
     - 0.873
   * - partition standard cells, func TT, not above
     - 9.508
     - 8.407
     - 0.884
   * - top standard cells, func TT, not above
     - 8.223
     - 6.748
     - 0.821
   * - block standard cells, scan shift TT, not above
     - 9.487
     - 9.427
     - 0.994
   * - block leakage, func SS, not above
     - 0.313
     - 0.238
     - 0.758


Over SS/TT/FF the block's standard cells draw 32.14/40.37/52.58 mW in func mode and
7.64/9.43/12.27 mW in scan shift.

.. list-table::
   :header-rows: 1

   * - Target (requirements, section Targets)
     - Measured in the release 1.2 run
   * - dsp_clk 800 MHz, setup at SS
     - WNS +5.6 ps partition, +6.2 ps top (release 1.1: +41.4 / +36.0), +5.5 ps flat; TNS 0. The Vt recovery spends setup slack down to the 5 ps flow margin
   * - setup at TT / FF
     - partition +329.2 / +433.5 ps, top +267.6 / +367.8 ps
   * - hold at SS / TT / FF
     - partition +46.3 / +30.9 / +20.1 ps, top +30.6 / +23.9 / +16.6 ps (release 1.1: +17.7 and +13.0 at FF), flat +15.9 ps at FF
   * - scan shift 100 MHz
     - setup WNS +8.76 ns partition, +0.61 ns top; 22 chains shifted clean with the resets released and asserted (partition chains of 732, the top's own of 643)
   * - partition utilization 52%
     - 52.2% after routing, die 88.992 x 85.320 um (7,593 um2, goal 7,700)
   * - top outline
     - box 330.912 x 220.320 um (72,907 um2, goal 73,500), channels 11.664 to 11.880 um (at most 12)
   * - RVT at least 25% of instances, no SLVT
     - RVT 93.1% partition, 91.0% top; SLVT 0 in both DEFs and GDS
   * - static IR drop 0.5% partition, 2.5% top
     - 0.31% partition, 2.24% top (release 1.1: 2.35%), at sign-off's whole-run figure (top 115.0 mW)
   * - clock trees
     - dsp_clk skew 21.5 ps partition, 48.8 ps top, 49.8 ps across the hierarchy at SS (limits 62 / 125 ps)
   * - output latency, throughput
     - 95 cycles on all four subcarriers; 16 symbols per cycle
   * - instances
     - 106,075 plus 15 macros (0.88 of 121,000)
   * - function
     - bench, coverage and mutants pass at both levels; equivalence, crossings, gate-level runs pass


Open items and limits:

- Top hold at FF is +16.6 ps at sign-off (+15.9 ps flat) on the input port path
  ``eq_sc0_data[51]`` to ``u_stream_input0.in_data[51]``, under the flow's 20 ps margin, while the
  post-route repair's own session read +20.1 ps on the same extraction. That session times three
  corners at once, and the port budgets' reference latency is likely taken across them; the flat
  check, one corner a session, agrees with sign-off. Better than release 1.1 (+13.0 ps), not
  mended.
- Setup at SS is at the 5 ps flow margin at both levels after the Vt recovery; the partition
  views against flat timing stay within +0.6 ps.
- The savings of the tag-line gates rest on the workload, which has no idle words; with idle
  words (qam16_noise) those gates stay open most of the time (design review Q4).
- Mutants: partition 29 of 30 and 16 of 20 control, top 27 of 30 and 20 of 20. The extra bench
  (tb/power) kills the gated lines' count mutants; four mutants of the estimate line's window
  gate survive, some of which would change outputs for W = 8 or 16 on subcarriers no bench runs
  at those windows (a missing test, listed in the design review), and one count bit that only
  reorders the count. The extra bench does not count at a release.
- The new gates' enables are not observed by scan capture (specification, section Scan).
- The flow's own power report after the clock tree was not added; every measure was judged on
  routed layouts, which the flow reaches in three to four minutes.
- The memories have typical views only; one RC corner; instances 12% under 121,000.

Release 1.1
===========

Release 1.1 is commit 20b9869. It makes the STATUS sticky bits write-one-to-clear: a read
clears nothing, a write clears the bits written 1, and a STATUS write now takes the dsp-side
handshake and ends with ERROR during a dsp reset (interface specification, section Changes from
release 1.0). The change is an ECO on the routed top of release 1.0.1 (`ECO plan <eco.rst>`__):
the released RTL, testbench, model, constraints and scripts stay as they are and ``make`` still
builds the 1.0.1 databases, while the patches in eco/ apply to a copy and a scripted stage edits
a copy of the routed top. Every released cell keeps its place and the clock tree, ports, pins,
outline and partitions are the release's.

From a clean checkout with an empty build folder, one run of ``make signoff SIGNOFF_ARGS=--record``
followed by ``make handoff`` (4 flow threads, 8 routing threads, 8 sign-off jobs, 31 minutes)
gave SIGNOFF PASS for ``cpr_partition`` (28 passed) and ``cpr_top_eco`` (30 passed, the frozen check
among them), and every own check on the ECO's layout and every hand-off check passed. The run
records are `Release 1.1 ECO <../runs/eco_1_1.rst>`__ and `Release 1.1 <../runs/release_1_1.rst>`__; the
figures below come from the release run. A first candidate at fe2fad0 signed off both levels
but its own checks stopped at a missing constraints file (fixed in the release commit).

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Plan, before layout
     - Goal
     - Release 1.1
   * - cells added
     - 114 logic cells and 9 scan flops, up to 40 repair buffers
     - at most 245
     - 131 (8 by repair)
   * - cells removed
     - 28
     - at most 42
     - 28
   * - nets rerouted
     - 228
     - at most 462
     - 279
   * - cells moved
     - 0
     - 0
     - 0


.. list-table::
   :header-rows: 1

   * - Target (requirements, section Targets)
     - Measured in the release 1.1 run
   * - dsp_clk 800 MHz, setup at SS 0.63 V 100 C
     - WNS +41.4 ps partition, +36.0 ps top (+36.0 before the ECO), +35.6 ps flat; TNS 0
   * - fabric_clk 400 MHz, asynchronous to dsp_clk
     - met at every corner; crossings bounded at 1.25 ns, the new ``request_clear`` paths with +900.8 ps at SS
   * - scan shift 100 MHz
     - setup WNS +8.79 ns partition, +0.84 ns (the 1.25 ns crossing bound) top
   * - hold at SS and FF
     - partition +48.8 / +17.7 ps, top +30.5 / +13.0 ps (+30.5 / +13.9 before the ECO), flat +30.4 / +13.0 ps
   * - uncertainty 35 / 75 / 8 ps, port budgets 500 / 625 / 1,250 ps
     - as specified, in both sign-off runs
   * - full scan, synchronous reset, clock gating
     - 22 chains at the top pins, at most 728 flops, all shifted clean; chain 5 now 184 flops, not inverting
   * - partition utilization 52%
     - 52.1% after routing, core 86.994 x 83.160 um, die 89.154 x 85.320 um (7,607 um2, goal 7,700)
   * - top outline: L in a 3:2 box
     - box 330.912 x 220.320 um (72,907 um2, goal 73,500), L 54,680 um2, notch above y = 110.160 and east of x = 165.456
   * - channels between partitions at most 12 um
     - 11.880 to 11.934 um
   * - RVT at least 25% of instances
     - 78.5% partition, 80.4% top
   * - no SLVT master
     - 0 in both routed databases and GDS
   * - static IR drop at most 3% per rail (0.5% partition, 2.5% top)
     - 0.31% (VDD and VSS) partition, 2.03% VDD, 2.35% VSS top (as before the ECO)
   * - slice-to-estimate loop at most 6 cycles
     - 6 cycles (unit testbench assertion)
   * - output latency fixed and equal
     - 95 cycles on all four subcarriers
   * - 16 symbols per cycle, no stalls
     - 16 (testbench workload run)
   * - about 121,000 instances plus 15 macros
     - 107,519 plus 15 macros
   * - clock trees (own check: 5% of the period per level, 10% across levels)
     - dsp_clk skew 9.8 ps partition, 23.3 ps top (25.2 ps with memories), 23.3 ps across the hierarchy at SS; fabric_clk 7.0 ps (2.9 before the ECO)


The power at TT in func mode is 120.5 mW at sign-off before and after the ECO; the chip's
budget in the integration notes is 56.0 mW. At that commit, ``make signoff-release-top`` signs off
the released top of release 1.0.1 on its own.

Release 1.1 is rebuilt from its commit: ``git checkout 20b9869``, an empty build folder, then
``make signoff`` and ``make handoff``. At that commit ``make`` builds the 1.0.1 databases and the ECO
stages apply eco/ to copies; later commits hold the change in the sources and no ECO stages.

The hand-off views (``make handoff``) are the GDS, LEF, Liberty per corner, SPEF, netlists and SDC
per mode of both levels, the top's from the ECO layout; the `integration notes <integration.rst>`__
describe them, with every table from the release 1.1 build.

Open items and limits:

- The nine new flops share one ``fabric_clk`` leaf net, which widened that clock's spread from 2.9
  to 7.0 ps; they were not spread over leaf nets.
- Top hold at FF is +13.0 ps at sign-off and flat, under the flow's 20 ps margin, on an input
  path the ECO did not touch: the port budgets' reference register moved by 1 ps. The flow's own
  routed timing reads hold 2 to 3 ps better than sign-off, because it times the router's own
  extraction; on the same parasitics both timers agree within 0.1 ps. The ECO's repair times
  sign-off's extraction, the released flow's reports keep their own.
- The STATUS tests set events only from the pins: set-wins is checked per group of bits at the
  nominal clocks, and a dsp reset inside a clear's handshake accepts OKAY or ERROR (design
  review, Weaknesses of the release 1.1 tests).
- The design has 107,519 instances, 11% under the planned 121,000, because the
  partition synthesizes to 20,300 cells against 27,000 planned and the top sheds the buffers
  that no rule needs. LANES stays at 2.
- The memories have typical views only; paths through them and their power are estimates.
- The kit has one RC corner, so the SPEF of every corner is the same extraction, and it has no
  antenna rules; its DRC deck is the flow's.
- Two mutants survive in the release 1.1 draw, both in the crossings' toggles, which no test can
  tell from the design; the design review lists them with other known weaknesses.

Release 1.0.1
=============

Release 1.0.1 is commit d9fe4a7 (rebuilt by ``make signoff`` and ``make handoff`` at that commit). It changes no RTL and no layout, only the hand-off. From a
clean checkout with an empty build folder, one run of ``make signoff SIGNOFF_ARGS=--record``
followed by ``make handoff`` (4 flow threads, 8 routing threads, 8 sign-off jobs, 29 minutes)
gave SIGNOFF PASS for ``cpr_partition`` (28 passed) and ``cpr_top`` (29 passed), every own check
and every hand-off check passed, and every figure equals release 1.0's. The run record is `Release 1.0.1 <../runs/release_1_0_1.rst>`__.

- The `integration notes <integration.rst>`__ take every table from that build. ``make
  integration-notes`` writes them from the sign-off reports, own checks and hand-off reports, and
  ``make handoff`` fails when the notes differ from the build. New tables give the insertion delay
  per clock, corner and group of sinks (the clock-tree check now also runs at TT), the chip's
  power budget (standard cells plus the specification's memory figures: 56.0 mW in func mode at
  TT, beside sign-off's 120.5 mW, which counts the memories twice), and the notch check's result.
- The top's Liberty models carry no arc for ``dsp_rst_n`` and ``fabric_rst_n``, which are
  asynchronous. Each reset's bound (1,250 ps, ``set_max_delay`` in the hand-off SDC) and its delay
  to its synchronizer's first stage (74.9 and 42.1 ps at SS) stand in the notes. The
  model-against-layout check fails on a model that gives a reset an arc, as the 1.0 models did.

Release 1.0
===========

Release 1.0 is commit 23f72c6, signed off from a clean build as the run record
`Closure at RTL freeze <../runs/closure.rst>`__ describes. Its layouts are those of release 1.0.1.

