# Baikonur-CPR

Baikonur-CPR is the carrier phase recovery block of a point-to-multipoint coherent optical
DSP. It takes four digital subcarriers from the equalizer, each dual-polarization 16QAM or
64QAM at 1.6 GBd with a QPSK pilot in every 32 symbols, and hands them to the soft demapper
with their carrier phase removed. Four identical partitions (`cpr_partition`, one per
subcarrier) rotate every symbol by the pilot-interpolated phase and track the residual with a
decision-directed loop of six cycles. The top (`cpr_top`) demodulates the pilots, estimates
the common laser phase of all four subcarriers jointly and broadcasts per-subcarrier anchors
and slopes. Registers sit on a 32-bit AHB-Lite port. The block runs at 800 MHz on ASAP7 with
RVT and LVT cells only, 16 symbols per cycle with no stalls, and has 15 SRAM macros; a 900 MHz
grade is built from the same sources.

![Routed top level](doc/images/cpr_top.png)

The documents are in doc/: the [specification](doc/plan.rst), the
[interface specification](doc/interface.rst) with every port and register, the
[design review](doc/design_review.rst) with the test that covers each finding, and the
[integration notes](doc/integration.rst).

## State of main

Main is release 1.3.1 and its records. Both speed grades, 800 MHz and 900 MHz, end SIGNOFF PASS
at both levels in one run from a clean checkout, and `signoff run --release` passes at all four
levels (section Release 1.3.1). Every own check passes at both grades but one: the 800 MHz
grade's scan shift power target, which the block misses by 0.1% (9.499 mW against 9.487 mW),
so that target of release 1.2 is not met in this build (Open items below).

## Release 1.3.1

Release 1.3.1 is commit 7fbc926 (sign-off inputs). It corrects the top testbench, whose STATUS
test had left the 900 MHz grade open in release 1.3, and closes that release's open items. No
RTL changed. The run records are [Top bench corrections](runs/bench_1_3_1.rst),
[Post-route repair against sign-off](runs/repair_reference.rst) and
[Release 1.3.1](runs/release_1_3_1.rst); the [design review](doc/design_review.rst), section
Release 1.3.1, has the findings V1 to V8.

What changed:

- The testbench's STATUS test follows each subcarrier's frame count from the words it sends and
  expects the extrapolated bits when its lone word lands on a pilot, as the specification
  (section Coarse derotator) requires; a directed case sends a lone word at a pilot (0x10E) and
  off it (0x100). Over every run at seeds 1 to 64 and sign-off's gate-level starts, at both
  periods, release 1.3's bench failed 7 of 1,656 runs and this one none (`runs/seed_sweep.py`).
- The testbench's clocks are exact at 1.111 ns (1111 ps as 556 + 555, the fabric at 2222 ps),
  and a clock check in every run fails on any drift of period or phase.
- The reference model's EPOCH register returns the epoch of the dsp side's last acknowledge, as
  the interface specification says. The specification's section Both resets now says what the
  RTL does: a fabric reset that overlaps a dsp reset cancels the resend, so EPOCH reads 0 in
  either release order.
- The testbench runs a second case in three of its twelve runs (window steps after
  `config_change`, EPOCH through fabric resets and resends after `reset_fabric`, early markers
  up to 2048 words apart after `marker`) and commits at a slow `dsp_clk` after `ahb_pilot`, so
  that the checks of the window, STATUS and power benches count at a release. The twelve runs
  take 5 to 7 s.
- The post-route repair takes each corner's constraints in sign-off's timer and clears a mode's
  port delays before reading them again. It had taken another near-tied reference register for
  the port budgets at the 900 MHz top (hold 30.1 ps against sign-off's 32.4 ps at SS); repair
  and sign-off now agree within 0.1 ps at every corner of both levels and grades.

From a clean checkout of 7fbc926 with an empty build folder, `make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=8` (4 flow threads, 8 routing threads, 95.3 minutes for both grades) gave
SIGNOFF PASS for `cpr_partition` (28 passed), `cpr_top` (29), `cpr_partition_900` (28) and
`cpr_top_900` (29). Every own check passed at the 900 MHz grade; at the 800 MHz grade every one
passed but `power-targets` (below). `make integration-notes` for each grade wrote this build's
tables into the integration notes, and one `make handoff` then wrote both grades' views, each in
its own folder, and passed every hand-off check (61 files, 306.0 MB, and 62 files, 302.3 MB).
`signoff run --release` on each level of that build then gave SIGNOFF PASS at all four (29, 30, 29
and 30 passed), with mutants counted by the design's own testbench alone. The figures below come from that run.
`bash .ci/run` on a clean clone of 93c471a (sign-off inputs of 7fbc926 and the first records), with
an empty home folder, passed 8 of 8 steps in 17 min 15 s on a loaded machine.

| Target | 800 MHz grade | 900 MHz grade |
|---|---|---|
| dsp_clk, setup at SS | 1.25 ns: WNS +5.7 ps partition, +5.8 ps top, +5.6 ps flat; TNS 0 | 1.111 ns: WNS +5.8 ps partition, +5.8 ps top, +5.6 ps flat; TNS 0 |
| setup at TT / FF | partition +330.1 / +433.7 ps, top +315.7 / +425.0 ps | partition +232.6 / +340.8 ps, top +209.3 / +318.5 ps |
| hold at SS / TT / FF | partition +49.9 / +31.2 / +20.6 ps, top +35.2 / +28.8 / +20.6 ps, flat +20.1 ps at FF | partition +46.4 / +31.1 / +20.6 ps, top +36.5 / +28.4 / +20.6 ps, flat +19.6 ps at FF |
| scan shift 100 MHz | setup WNS +8.76 ns partition, +0.78 ns top; 22 chains shifted clean | +8.89 ns partition, +0.67 ns top; 22 chains shifted clean |
| static drop, partition 0.5%, top 2.5% | 0.31% partition; top 1.83% VDD, 1.57% VSS | 0.35% partition; top 2.04% VDD, 1.79% VSS |
| partition utilization 52% within 0.5 | 52.2%, die 88.992 x 85.320 um (7,593 um2, slot 7,700) | 52.1%, die 89.964 x 85.320 um (7,676 um2) |
| top outline | box 330.912 x 220.320 um (72,907 um2, slot 73,500), channels 11.664 to 11.880 um | the same box, channels 11.880 to 11.988 um |
| RVT at least 25%, no SLVT | RVT 93.1% partition, 91.4% top; SLVT 0 | RVT 89.3% partition, 88.3% top; SLVT 0 |
| clock trees (skew at SS) | partition 11.9 ps, top 25.0 ps, hierarchy 29.6 ps (bounds 62 / 125) | partition 12.8 ps, top 31.4 ps, hierarchy 33.9 ps (bounds 55 / 111) |
| synchronizer settling, at least half a period | worst 1,056 ps (0.845) | worst 798 ps (0.718) |
| instances | 106,355 plus 15 macros | 108,302 plus 15 macros |
| output latency, throughput | 95 cycles on all four subcarriers; 16 symbols per cycle | the same |
| function | bench, gate-level runs, coverage, mutants, equivalence, crossings pass | the same |
| power, func TT, steady window | block 40.68 mW (0.879 of release 1.1; partition 0.885, top 0.856, SS leakage 0.767: met; scan shift 1.001, bound 1.00: missed) | block 46.40 mW (no target) |

Mutants and coverage of the design's own testbench alone, as a release counts them (copies of
the configurations without their extra benches, `signoff run --only coverage,mutants`):

| Level | Release 1.3 testbench | This testbench | Lines / branches |
|---|---|---|---|
| cpr_partition, cpr_partition_900 | 28 of 30, 15 of 20 control | 29 of 30, 17 of 20 | 100% / 100% |
| cpr_top | 27 of 30, 19 of 20 | 29 of 30, 19 of 20 | 99.8% / 99.7% |
| cpr_top_900 | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 | 99.8% / 99.7% |

With the extra benches, as the sign-off runs count them: partition 29 of 30 and 19 of 20, top
29 of 30 and 20 of 20, at both grades. The survivors are argued in the design review (V7).

Power in the steady window, func mode at TT, mW (`flow/power/compare_table.py` on both grades'
`power_window.json`, kept in runs/power):

| Level | Group (mW) | 800 MHz | 900 MHz |
|---|---|---|---|
| partition | clock tree buffers and inverters | 0.942 | 1.132 |
| partition | clock gates | 0.004 | 0.004 |
| partition | registers, clock pins | 1.842 | 2.082 |
| partition | registers, data and state | 1.336 | 1.481 |
| partition | combinational | 4.282 | 4.966 |
| partition | leakage | 0.004 | 0.005 |
| partition | **standard cells** | 8.410 | 9.669 |
| top own | clock tree buffers and inverters | 1.402 | 1.468 |
| top own | clock gates | 0.076 | 0.084 |
| top own | registers, clock pins | 1.805 | 2.023 |
| top own | registers, data and state | 1.104 | 1.178 |
| top own | combinational | 2.649 | 2.960 |
| top own | leakage | 0.005 | 0.005 |
| top own | **standard cells** | 7.041 | 7.719 |
| block | clock tree buffers and inverters | 5.168 | 5.995 |
| block | clock gates | 0.091 | 0.101 |
| block | registers, clock pins | 9.173 | 10.350 |
| block | registers, data and state | 6.449 | 7.101 |
| block | combinational | 19.777 | 22.825 |
| block | leakage | 0.021 | 0.025 |
| block | **standard cells** | 40.679 | 46.397 |

Layouts: [800 MHz top](doc/images/cpr_top.png), [partition](doc/images/cpr_partition.png);
[900 MHz top](doc/images/cpr_top_900.png), [partition](doc/images/cpr_partition_900.png).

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

## Release 1.3

Release 1.3 is commit 7a9d7d4 (sign-off inputs), with the hand-off fixes of 8e569d3 and e317dd2. It builds and signs off two speed grades from the same sources: the
800 MHz grade of release 1.2, and a 900 MHz grade (`dsp_clk` 1.111 ns) for a faster part of the
same DSP, with release 1.2's function cycle for cycle at every port and the same slot in the
DSP floorplan. No RTL changed. The [specification](doc/plan.rst), section Speed grade, gives the
grade's targets, budgets and measures; the [design review](doc/design_review.rst), section
Release 1.3, the findings S1 to S5, T1 to T8 and U1 to U4; the run records
[900 MHz grade](runs/grade_900.rst) each attempt and [Release 1.3](runs/release_1_3.rst) the
release run.

What changed:

- `make GRADE=900` builds the grade in build/grade_900 with its locked limits
  (`signoff/*_900.limits.toml`), its configurations and design descriptions. The constraints
  take the grade from `CPR_GRADE`: `dsp_clk` 1.111 ns, `fabric_clk` timed at 2.222 ns because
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
- New own checks: synchronizer settling (`check-settling`, at least half the receiving period
  at SS), the grade's pins against the 800 MHz grade's (`pin_moves`), and the path-group report
  (`make path-groups`).

From a clean checkout of 7a9d7d4 with an empty build folder, `make signoff SIGNOFF_ARGS=--record`
(4 flow threads, 8 routing threads, 8 sign-off jobs, 89.6 minutes for both grades) gave
SIGNOFF PASS for `cpr_partition` (28 passed) and `cpr_top` (29 passed), and SIGNOFF OPEN for
`cpr_partition_900` (27 passed, open: gatesim) and `cpr_top_900` (27 passed, open: gatesim and
levels, the partition's verdict); every own check passed at both grades, the 800 MHz grade's
power targets among them. The hand-off first stopped at a constraint that still held the grade's
period as a variable and then, for the 900 MHz grade, at the notes' refusal of an open run; with
those two fixes (8e569d3, e317dd2, hand-off scripts only) and `make integration-notes` for each
grade, `make handoff-grade` passed every hand-off check at both grades (61 files, 301.3 MB, and
62 files, 305.4 MB). The figures below come from that run ([Release 1.3](runs/release_1_3.rst)). `bash .ci/run` on a clean
clone of 24515cd, with an empty home folder, passed 8 of 8 steps in 10 min 12 s.

Layouts of the 900 MHz grade: [top](doc/images/cpr_top_900.png) and
[partition](doc/images/cpr_partition_900.png) (the 800 MHz ones are doc/images/cpr_top.png and
cpr_partition.png).

| Target | 800 MHz grade | 900 MHz grade |
|---|---|---|
| dsp_clk, setup at SS | 1.25 ns: WNS +5.7 ps partition, +5.7 ps top, +5.5 ps flat; TNS 0 | 1.111 ns: WNS +5.8 ps partition, +5.8 ps top, +5.5 ps flat; TNS 0 |
| setup at TT / FF | partition +330.0 / +433.7 ps, top +259.9 / +389.6 ps | partition +232.6 / +340.8 ps, top +190.4 / +265.8 ps |
| hold at SS / TT / FF | partition +49.9 / +31.2 / +20.4 ps, top +32.2 / +27.9 / +20.5 ps, flat +20.6 ps at FF | partition +46.4 / +31.1 / +20.5 ps, top +32.4 / +26.0 / +20.6 ps, flat +20.6 ps at FF |
| scan shift 100 MHz | setup WNS +8.76 ns partition, +0.82 ns top; 22 chains shifted clean | +8.90 ns partition, +0.73 ns top; 22 chains shifted clean |
| static drop, partition 0.5%, top 2.5% | 0.31% partition; top 1.83% VDD, 1.57% VSS | 0.35% partition; top 2.06% VDD, 1.78% VSS |
| partition utilization 52% within 0.5 | 52.2%, die 88.992 x 85.320 um (7,593 um2, slot 7,700) | 52.1%, die 89.964 x 85.320 um (7,676 um2) |
| top outline | box 330.912 x 220.320 um (72,907 um2, slot 73,500), channels 11.664 to 11.880 um | the same box, channels 11.880 to 11.988 um; no west pin moved |
| RVT at least 25%, no SLVT | RVT 93.1% partition, 91.0% top; SLVT 0 | RVT 89.3% partition, 89.4% top; SLVT 0 |
| clock trees (skew at SS) | partition 11.9 ps, top 24.7 ps, hierarchy 29.0 ps (bounds 62 / 125) | partition 12.7 ps, top 37.5 ps, hierarchy 37.5 ps (bounds 55 / 111) |
| synchronizer settling, at least half a period | worst 971 ps (0.777) | worst 819 ps (0.737) |
| instances | 106,092 plus 15 macros | 108,368 plus 15 macros |
| output latency, throughput | 95 cycles on all four subcarriers; 16 symbols per cycle | the same |
| function | bench, coverage, mutants, equivalence, crossings, gate-level runs pass | the same but the gate-level runs of `ahb_protocol` at seed 2 (open, below) |
| power, func TT, steady window | block 40.53 mW (0.876 of release 1.1; partition 0.884, top 0.838, shift 0.998, SS leakage 0.772: the release 1.2 targets met) | block 46.47 mW (no target) |

Power in the steady window, func mode at TT, mW (`flow/power/compare_table.py` on both grades'
`power_window.json`, kept in runs/power); the 900 MHz grade has no power target:

| Level | Group (mW) | 800 MHz | 900 MHz |
|---|---|---|---|
| partition | clock tree buffers and inverters | 0.942 | 1.132 |
| partition | clock gates | 0.004 | 0.004 |
| partition | registers, clock pins | 1.842 | 2.082 |
| partition | registers, data and state | 1.336 | 1.479 |
| partition | combinational | 4.282 | 4.962 |
| partition | leakage | 0.004 | 0.005 |
| partition | **standard cells** | 8.409 | 9.663 |
| top own | clock tree buffers and inverters | 1.406 | 1.483 |
| top own | clock gates | 0.090 | 0.082 |
| top own | registers, clock pins | 1.800 | 2.022 |
| top own | registers, data and state | 1.070 | 1.205 |
| top own | combinational | 2.519 | 3.021 |
| top own | leakage | 0.005 | 0.005 |
| top own | **standard cells** | 6.889 | 7.819 |
| block | clock tree buffers and inverters | 5.172 | 6.010 |
| block | clock gates | 0.105 | 0.100 |
| block | registers, clock pins | 9.168 | 10.349 |
| block | registers, data and state | 6.415 | 7.122 |
| block | combinational | 19.646 | 22.868 |
| block | leakage | 0.021 | 0.025 |
| block | **standard cells** | 40.526 | 46.473 |

Open items and limits:

- The 900 MHz grade's gate-level runs fail the locked bench's `ahb_protocol` at seed 2: its
  STATUS test sends one word on subcarriers 1 to 3 after its random traffic stops and expects no
  event, but at 1.111 ns the traffic stops on a pilot position, where the specification makes
  each partition extrapolate and set its STATUS bit (design review U1). Release 1.2's bench
  fails the same way at 1.25 ns with seed 4, which sign-off does not run. The design follows the
  specification and tb/status checks both cases; the locked bench cannot change, so the item
  stands in `signoff/pending` and both grade levels end SIGNOFF OPEN.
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

## Release 1.2

Release 1.2 is commit 3c3ca9d. It implements the release 1.1 function with 12.7% less
standard-cell power in service, every target of the specification kept. The release 1.1 change
is folded into the sources (RTL, reference model, testbench, cases, the top's `request_clear`
bound and crossing entry), so both levels are built from them by the flow; release 1.1's ECO
stages are gone. The [specification](doc/plan.rst), section Power recovery, gives the method,
the targets and the measures; the [design review](doc/design_review.rst) the findings P1 to P8
and Q1 to Q7; the run records [Release 1.2 power recovery](runs/power_1_2.rst) and
[Release 1.2](runs/release_1_2.rst) each attempt and the release run.

What changed:

- Clock gates on registers that change seldom (the gating table, `make gating-table`): the
  partitions' tag lines, the final corrector's estimate line (clocked only when W = 8 or 16
  reads it), the coarse derotator's interval registers; at the top the phase broadcast, the
  joint estimator's event, history, offset and anchor registers and its CORDIC stages. Every gate
  opens in reset and in test mode; no crossing register is gated; the outputs equal release 1.1
  cycle for cycle.
- A repair after detailed routing at both levels on sign-off's extraction, with the constraints
  read again on it: hold at the 20 ps margin and slew, then a Vt recovery that gives LVT cells
  with setup slack beyond the 5 ps margin their RVT twin (3,608 in the partition, 2,771 at the
  top).
- `make power-window` measures each level's power in the workload's steady traffic window from
  a simulation of the routed netlists with sign-off's parasitics; `power-targets` (an own check)
  holds the build to the release targets; the integration notes' power table uses the window.
- The scan shift check shifts with the resets released and asserted; a bench of its own
  (tb/power) checks every gated line against an independent model.

From a clean checkout with an empty build folder, `make signoff SIGNOFF_ARGS=--record` (4 flow
threads, 8 routing threads, 8 sign-off jobs, 45 minutes) gave SIGNOFF PASS for `cpr_partition`
(28 passed) and `cpr_top` (29 passed) and every own check passed, the power targets among them.
The first `make handoff` then stopped only at the check that the integration notes hold the
build's tables; `make integration-notes` wrote them and a second `make handoff` passed every
hand-off check (61 files, 300.2 MB).

Power in the steady window, func mode at TT, mW (`flow/power/compare_table.py` on the three
builds' `power_window.json`, kept in runs/power):

| Level | Group (mW) | release 1.1 (20b9869) | baseline (b2b1608) | release 1.2 (3c3ca9d) |
|---|---|---|---|---|
| partition | clock tree buffers and inverters | 1.241 | 1.241 | 0.940 |
| partition | clock gates | 0.002 | 0.002 | 0.004 |
| partition | registers, clock pins | 2.546 | 2.546 | 1.842 |
| partition | registers, data and state | 1.344 | 1.344 | 1.337 |
| partition | combinational | 4.369 | 4.369 | 4.280 |
| partition | leakage | 0.006 | 0.006 | 0.004 |
| partition | **standard cells** | 9.508 | 9.508 | 8.407 |
| top own | clock tree buffers and inverters | 1.626 | 1.636 | 1.210 |
| top own | clock gates | 0.004 | 0.003 | 0.083 |
| top own | registers, clock pins | 2.826 | 2.828 | 1.796 |
| top own | registers, data and state | 1.021 | 1.022 | 1.056 |
| top own | combinational | 2.741 | 2.862 | 2.599 |
| top own | leakage | 0.006 | 0.006 | 0.005 |
| top own | **standard cells** | 8.223 | 8.357 | 6.748 |
| block | clock tree buffers and inverters | 6.591 | 6.600 | 4.971 |
| block | clock gates | 0.011 | 0.010 | 0.098 |
| block | registers, clock pins | 13.011 | 13.014 | 9.163 |
| block | registers, data and state | 6.395 | 6.397 | 6.402 |
| block | combinational | 20.217 | 20.338 | 19.720 |
| block | leakage | 0.029 | 0.029 | 0.020 |
| block | **standard cells** | 46.254 | 46.388 | 40.374 |

| Target of release 1.2 (specification, section Power recovery) | Release 1.1 | Release 1.2 | Ratio |
|---|---|---|---|
| block standard cells, func TT, at most 90% | 46.254 | 40.374 | 0.873 |
| partition standard cells, func TT, not above | 9.508 | 8.407 | 0.884 |
| top standard cells, func TT, not above | 8.223 | 6.748 | 0.821 |
| block standard cells, scan shift TT, not above | 9.487 | 9.427 | 0.994 |
| block leakage, func SS, not above | 0.313 | 0.238 | 0.758 |

Over SS/TT/FF the block's standard cells draw 32.14/40.37/52.58 mW in func mode and
7.64/9.43/12.27 mW in scan shift.

| Target (requirements, section Targets) | Measured in the release 1.2 run |
|---|---|
| dsp_clk 800 MHz, setup at SS | WNS +5.6 ps partition, +6.2 ps top (release 1.1: +41.4 / +36.0), +5.5 ps flat; TNS 0. The Vt recovery spends setup slack down to the 5 ps flow margin |
| setup at TT / FF | partition +329.2 / +433.5 ps, top +267.6 / +367.8 ps |
| hold at SS / TT / FF | partition +46.3 / +30.9 / +20.1 ps, top +30.6 / +23.9 / +16.6 ps (release 1.1: +17.7 and +13.0 at FF), flat +15.9 ps at FF |
| scan shift 100 MHz | setup WNS +8.76 ns partition, +0.61 ns top; 22 chains shifted clean with the resets released and asserted (partition chains of 732, the top's own of 643) |
| partition utilization 52% | 52.2% after routing, die 88.992 x 85.320 um (7,593 um2, goal 7,700) |
| top outline | box 330.912 x 220.320 um (72,907 um2, goal 73,500), channels 11.664 to 11.880 um (at most 12) |
| RVT at least 25% of instances, no SLVT | RVT 93.1% partition, 91.0% top; SLVT 0 in both DEFs and GDS |
| static IR drop 0.5% partition, 2.5% top | 0.31% partition, 2.24% top (release 1.1: 2.35%), at sign-off's whole-run figure (top 115.0 mW) |
| clock trees | dsp_clk skew 21.5 ps partition, 48.8 ps top, 49.8 ps across the hierarchy at SS (limits 62 / 125 ps) |
| output latency, throughput | 95 cycles on all four subcarriers; 16 symbols per cycle |
| instances | 106,075 plus 15 macros (0.88 of 121,000) |
| function | bench, coverage and mutants pass at both levels; equivalence, crossings, gate-level runs pass |

Open items and limits:

- Top hold at FF is +16.6 ps at sign-off (+15.9 ps flat) on the input port path
  `eq_sc0_data[51]` to `u_stream_input0.in_data[51]`, under the flow's 20 ps margin, while the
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

## Release 1.1

Release 1.1 is commit 20b9869. It makes the STATUS sticky bits write-one-to-clear: a read
clears nothing, a write clears the bits written 1, and a STATUS write now takes the dsp-side
handshake and ends with ERROR during a dsp reset (interface specification, section Changes from
release 1.0). The change is an ECO on the routed top of release 1.0.1 ([ECO plan](doc/eco.rst)):
the released RTL, testbench, model, constraints and scripts stay as they are and `make` still
builds the 1.0.1 databases, while the patches in eco/ apply to a copy and a scripted stage edits
a copy of the routed top. Every released cell keeps its place and the clock tree, ports, pins,
outline and partitions are the release's.

From a clean checkout with an empty build folder, one run of `make signoff SIGNOFF_ARGS=--record`
followed by `make handoff` (4 flow threads, 8 routing threads, 8 sign-off jobs, 31 minutes)
gave SIGNOFF PASS for `cpr_partition` (28 passed) and `cpr_top_eco` (30 passed, the frozen check
among them), and every own check on the ECO's layout and every hand-off check passed. The run
records are [Release 1.1 ECO](runs/eco_1_1.rst) and [Release 1.1](runs/release_1_1.rst); the
figures below come from the release run. A first candidate at fe2fad0 signed off both levels
but its own checks stopped at a missing constraints file (fixed in the release commit).

| ECO figure | Plan, before layout | Goal | Release 1.1 |
|---|---|---|---|
| cells added | 114 logic cells and 9 scan flops, up to 40 repair buffers | at most 245 | 131 (8 by repair) |
| cells removed | 28 | at most 42 | 28 |
| nets rerouted | 228 | at most 462 | 279 |
| cells moved | 0 | 0 | 0 |

| Target (requirements, section Targets) | Measured in the release 1.1 run |
|---|---|
| dsp_clk 800 MHz, setup at SS 0.63 V 100 C | WNS +41.4 ps partition, +36.0 ps top (+36.0 before the ECO), +35.6 ps flat; TNS 0 |
| fabric_clk 400 MHz, asynchronous to dsp_clk | met at every corner; crossings bounded at 1.25 ns, the new `request_clear` paths with +900.8 ps at SS |
| scan shift 100 MHz | setup WNS +8.79 ns partition, +0.84 ns (the 1.25 ns crossing bound) top |
| hold at SS and FF | partition +48.8 / +17.7 ps, top +30.5 / +13.0 ps (+30.5 / +13.9 before the ECO), flat +30.4 / +13.0 ps |
| uncertainty 35 / 75 / 8 ps, port budgets 500 / 625 / 1,250 ps | as specified, in both sign-off runs |
| full scan, synchronous reset, clock gating | 22 chains at the top pins, at most 728 flops, all shifted clean; chain 5 now 184 flops, not inverting |
| partition utilization 52% | 52.1% after routing, core 86.994 x 83.160 um, die 89.154 x 85.320 um (7,607 um2, goal 7,700) |
| top outline: L in a 3:2 box | box 330.912 x 220.320 um (72,907 um2, goal 73,500), L 54,680 um2, notch above y = 110.160 and east of x = 165.456 |
| channels between partitions at most 12 um | 11.880 to 11.934 um |
| RVT at least 25% of instances | 78.5% partition, 80.4% top |
| no SLVT master | 0 in both routed databases and GDS |
| static IR drop at most 3% per rail (0.5% partition, 2.5% top) | 0.31% (VDD and VSS) partition, 2.03% VDD, 2.35% VSS top (as before the ECO) |
| slice-to-estimate loop at most 6 cycles | 6 cycles (unit testbench assertion) |
| output latency fixed and equal | 95 cycles on all four subcarriers |
| 16 symbols per cycle, no stalls | 16 (testbench workload run) |
| about 121,000 instances plus 15 macros | 107,519 plus 15 macros |
| clock trees (own check: 5% of the period per level, 10% across levels) | dsp_clk skew 9.8 ps partition, 23.3 ps top (25.2 ps with memories), 23.3 ps across the hierarchy at SS; fabric_clk 7.0 ps (2.9 before the ECO) |

The power at TT in func mode is 120.5 mW at sign-off before and after the ECO; the chip's
budget in the integration notes is 56.0 mW. At that commit, `make signoff-release-top` signs off
the released top of release 1.0.1 on its own.

Release 1.1 is rebuilt from its commit: `git checkout 20b9869`, an empty build folder, then
`make signoff` and `make handoff`. At that commit `make` builds the 1.0.1 databases and the ECO
stages apply eco/ to copies; later commits hold the change in the sources and no ECO stages.

The hand-off views (`make handoff`) are the GDS, LEF, Liberty per corner, SPEF, netlists and SDC
per mode of both levels, the top's from the ECO layout; the [integration notes](doc/integration.rst)
describe them, with every table from the release 1.1 build.

Open items and limits:

- The nine new flops share one `fabric_clk` leaf net, which widened that clock's spread from 2.9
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

## Release 1.0.1

Release 1.0.1 is commit d9fe4a7 (rebuilt by `make signoff` and `make handoff` at that commit). It changes no RTL and no layout, only the hand-off. From a
clean checkout with an empty build folder, one run of `make signoff SIGNOFF_ARGS=--record`
followed by `make handoff` (4 flow threads, 8 routing threads, 8 sign-off jobs, 29 minutes)
gave SIGNOFF PASS for `cpr_partition` (28 passed) and `cpr_top` (29 passed), every own check
and every hand-off check passed, and every figure equals release 1.0's. The run record is [Release 1.0.1](runs/release_1_0_1.rst).

- The [integration notes](doc/integration.rst) take every table from that build. `make
  integration-notes` writes them from the sign-off reports, own checks and hand-off reports, and
  `make handoff` fails when the notes differ from the build. New tables give the insertion delay
  per clock, corner and group of sinks (the clock-tree check now also runs at TT), the chip's
  power budget (standard cells plus the specification's memory figures: 56.0 mW in func mode at
  TT, beside sign-off's 120.5 mW, which counts the memories twice), and the notch check's result.
- The top's Liberty models carry no arc for `dsp_rst_n` and `fabric_rst_n`, which are
  asynchronous. Each reset's bound (1,250 ps, `set_max_delay` in the hand-off SDC) and its delay
  to its synchronizer's first stage (74.9 and 42.1 ps at SS) stand in the notes. The
  model-against-layout check fails on a model that gives a reset an arc, as the 1.0 models did.

## Release 1.0

Release 1.0 is commit 23f72c6, signed off from a clean build as the run record
[Closure at RTL freeze](runs/closure.rst) describes. Its layouts are those of release 1.0.1.

## Building and testing

The tools this project needs are the sign-off command `signoff` (the project's sign-off:
only its SIGNOFF PASS counts), a synthesis tool, a place-and-route tool, a simulator and an
equivalence checker; [tools/README.rst](tools/README.rst) names them, with their versions and
the step each one runs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: function sign-off (lock, design, bench, coverage, mutants) at both levels, synthesis checks, the partition flow through global placement with its checks, equivalence of that netlist to the RTL, the early sign-off of both levels, and for the 900 MHz grade its design descriptions, the bench of both levels at 1.111 ns and its partition through global placement; it ends with a passed and failed count |
| `make GRADE=900 TARGET` | any target below for the 900 MHz grade, in build/grade_900 (the 800 MHz grade, in build/, is the default) |
| `make partition-routed top-routed` | both levels from RTL to routed databases, GDS and partition views |
| `make signoff` | both grades from a clean checkout: every level to GDS (the grades side by side), the feed points of the top, then for each grade in turn the sign-off command on the partition and the top and the project's own checks on the layouts (flat timing, partition views against flat timing, clock trees, synchronizer settling, scan shift, scan capture, four-state simulation, Vt mix, SLVT, utilization, channels, instance count, latency, and the steady-window power: the release 1.2 targets at 800 MHz, the table at 900 MHz); `make signoff-grade` does one grade |
| `make path-groups` | setup slack at SS by path group with the 20 worst endpoints and the Vt shares, after the tree (`PATH_GROUP_STAGE` names another stage) |
| `make power-window` | after the sign-off runs: the workload on both routed netlists, the steady window's activity and each level's power per mode and corner by group and unit (build/power_window) |
| `make power-targets` | the release's power targets against release 1.1 restated (runs/power/release_1_1_window.json) |
| `make gating-table` | the register groups' change and clock shares in the steady window, from the RTL run |
| `make congestion-maps` | routing demand maps of both levels from their global routes, read before detailed routing |
| `make checks-negative` | each own check on a spoiled input, which it must reject |
| `make bench-simulator` | the twelve testbench runs in the simulator as well as in Verilator, at the grade's period |
| `make grade-designs` | writes the 900 MHz design descriptions from the 800 MHz ones (`check-grade-designs` compares them) |
| `make handoff` | after `make signoff`, for each grade: both levels' GDS, LEF, Liberty per corner, simulation and LVS netlists, SPEF per corner and SDC per mode, the technology set-up, the notch placement check, the model-against-layout table, for 900 MHz the pins against the 800 MHz grade's, and the check that the integration notes hold the build's tables, with a SHA-256 manifest, in build/handoff and build/grade_900/handoff |
| `make integration-notes` | after `make signoff` (it builds the hand-off views it needs): writes the build's tables into the integration notes (`GRADE=900` for the grade's section) |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases from the reference model |
| `python3 runs/seed_sweep.py . DIR` | every testbench run on RTL at seeds 1 to 64 and sign-off's gate-level starts, at 1.25 and 1.111 ns, in DIR outside the checkout; fails on any failing run (`--design designs/cpr_top_900.json --signoff signoff/cpr_top_900.toml --periods 1.111` for the 900 MHz grade's runs, whose second cases take the product's fabric period) |

`build/` holds every result and is not committed; it may be a link to a cache folder.
Every stage, from synthesis through the layout, the partition views, the power window and the
hand-off, is rebuilt when the content of its inputs changes, not their dates: its scripts,
settings and constraints, the results of the stages before it, and the settings variables with
the thread counts. A fresh checkout over a kept build folder rebuilds nothing, and
`make -q TARGET` tells whether anything would run. The tools' versions are not among the
inputs, so the build folder is removed after a tool update. The flow runs at a fixed thread
count (4 by default), so a rebuild repeats its results.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, memory and clock-gate wrappers, simulation models of the memories |
| tb/ | the top-level testbench and the fine-tracker unit testbench (locked); benches of our own: tb/power (gated lines), tb/window (the estimate line's window gate), tb/status (STATUS after a lone word) |
| model/, tests/cases/ | the bit-accurate reference model and the cases it generates |
| constraints/ | SDC of both levels, func and shift modes |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, GDS and check stages |
| flow/tech/ | cell lists without SLVT derived from the kit, and the SLVT and Vt-mix checks |
| flow/power/ | window power, gating and slack tables, power targets |
| tools/ | everything that names a particular tool |
| signoff/, designs/ | sign-off configurations of both grades, the locked limits and the design descriptions |
| flow/grade/ | the grade's design descriptions and the path-group report |
| doc/ | specification, interface, review table and integration notes |
| runs/ | the run table and the records of runs that decided something |
