# Baikonur-CPR

Baikonur-CPR is the carrier phase recovery block of a point-to-multipoint coherent optical
DSP. It takes four digital subcarriers from the equalizer, each dual-polarization 16QAM or
64QAM at 1.6 GBd with a QPSK pilot in every 32 symbols, and hands them to the soft demapper
with their carrier phase removed. Four identical partitions (`cpr_partition`, one per
subcarrier) rotate every symbol by the pilot-interpolated phase and track the residual with a
decision-directed loop of six cycles. The top (`cpr_top`) demodulates the pilots, estimates
the common laser phase of all four subcarriers jointly and broadcasts per-subcarrier anchors
and slopes; its registers sit on a 32-bit AHB-Lite port. The block is built on ASAP7 with RVT
and LVT cells only, 16 symbols per cycle with no stalls, 15 SRAM macros, in two speed grades
from the same sources: `dsp_clk` at 800 MHz and at 900 MHz.

<img src="doc/images/cpr_top.png" alt="Routed top level, 800 MHz grade" width="480">

The documents are in doc/: the [specification](doc/plan.rst), the
[interface specification](doc/interface.rst), the [design review](doc/design_review.rst), the
[integration notes](doc/integration.rst) and the [releases](doc/releases.rst) with each
release's commit, changes and tables. runs/ holds the run table and the run records.

## Targets and results

Release 1.6: commit b804b9a in one clone with an empty build folder, whose layouts and partition
sign-off came from `make signoff SIGNOFF_ARGS=--record` at 03e6b22 and whose tops were signed off
again at b804b9a (it changes only their fault entries), then the own checks of both grades, `make
integration-notes` and `make handoff` ([Release 1.6](runs/release_1_6.rst)).

| Target | 800 MHz grade | 900 MHz grade |
|---|---|---|
| sign-off (`signoff run`) | SIGNOFF PASS `cpr_partition` (29 passed), `cpr_top` (30) | SIGNOFF PASS `cpr_partition_900` (29), `cpr_top_900` (30) |
| `dsp_clk` setup at SS, TNS 0 | 1.25 ns: +5.8 ps partition, +5.9 ps top, +5.5 ps flat | 1.111 ns: +5.8, +5.7, +5.6 ps |
| hold at FF (SS / TT as well at each level) | +20.6 ps partition, +20.6 ps top, +20.6 ps flat | +20.6 ps, +20.6 ps, +20.6 ps flat |
| scan shift 100 MHz, full scan | 22 chains shifted clean (top's own 652 flops each, chain 5 188); setup +8.76 ns partition, +0.87 ns top | the same chains; +8.78 / +0.71 ns |
| scan capture: every clock gate's enable observed | 6 of 6 (partition), 37 of 37 (top) | the same |
| static IR drop, 0.5% partition / 2.5% top | 0.31% / 1.83% | 0.35% / 2.05% |
| partition utilization 52% within 0.5 | 52.3% in release 1.3.1's core | 52.3% |
| RVT at least 25%, no SLVT | 93.4% partition, 91.2% top; SLVT 0 | 89.8%, 89.9%; SLVT 0 |
| clock skew at SS (5% of the period per level) | 15.7 ps partition, 32.5 ps top (48.9 ps with the memories; clock tree check) | 14.7 ps, 41.8 ps |
| instances (about 121,000 planned) | 107,325 plus 15 macros | 108,579 plus 15 macros |
| output latency, throughput | 95 cycles on all subcarriers, 16 symbols per cycle | the same |
| power targets of release 1.2 (against release 1.1) | func block 0.872 (40.33 mW, at most 0.90), partition 0.881, top 0.828, SS leakage 0.762, scan shift 0.997 (9.458 mW, at most 1.00): all met | func block 46.10 mW, shift 9.59 mW, no target |

## State of main

Main holds release 1.6: STATUS bit 10 (phase lost) in the RTL, the three repairs of release 1.6
(a phase message kept through a disabled frame, each frame run on the snapshot its partitions
take, and the resend after a dsp reset ahead of a COMMIT), and both levels laid out anew from
these sources at both grades. The release run passed sign-off at the four levels that ship,
every own check and the hand-off; `signoff run --release` was not run for this release. The
locked top-level testbench cannot read bit 10, so the build runs a patched copy of it on cases
that the model writes (`make bench-copy`). Release 1.5.1, the same bit as a metal-only ECO on
release 1.5, was rehearsed but not released; its patches (`eco/`) and scripts (`flow/eco.mk`,
`flow/eco/`, `flow/eco_config.py`) stay in the tree as its record and run at commit 8a400c4,
outside the build and CI. `bash .ci/run` on a clean clone of 6f801cc with an empty home folder
passed 8 of 8 steps in 15 min 42 s with nothing else running (18 min on b804b9a beside the release
run's sign-off).

## Building, testing and signing off

The tools are the sign-off command `signoff`, which is the project's sign-off (only its SIGNOFF
PASS counts), and a synthesis tool, a place-and-route tool, a simulator and an equivalence
checker, which [tools/README.rst](tools/README.rst) names with their versions and the step each
one runs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every
result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: function sign-off (lock, design, bench, coverage and mutants with the extra benches) of both levels at 800 MHz and lock, design and bench at 900 MHz, synthesis checks, each grade's partition flow through global placement with its checks, equivalence of that netlist to the RTL, and the early sign-off of both levels |
| `make signoff` | both grades from a clean checkout: both levels to GDS side by side, then for each grade the sign-off command on the partition and the top, and the project's own checks on both (flat timing, views against flat timing, clock trees, synchronizer settling, scan shift, scan capture, spare cells, four-state simulation, Vt mix, utilization, channels, instance count, latency, window power and the 800 MHz power targets); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff` | after `make signoff`: each grade's GDS, LEF (held to release 1.5's checksums), Liberty per corner, netlists, SPEF, SDC per mode, spare cell list and reports, with a manifest, in build/handoff and build/grade_900/handoff |
| `make bench-copy` | the locked top-level testbench with the STATUS bit 10 patch, and the model's cases, in build/bench, which every bench names |
| `make integration-notes` | writes the build's tables into the integration notes (`GRADE=900` for the grade's section) |
| `make GRADE=900 TARGET` | any target for the 900 MHz grade, in build/grade_900 |
| `make checks-negative` | each own check on a spoiled input, which it must reject |
| `make power-window`, `make power-targets` | window power of both levels by group and unit, and the 800 MHz grade's power targets |
| `python3 runs/seed_sweep.py . DIR` | every testbench run on RTL at seeds 1 to 64 and sign-off's gate-level starts |
| `python3 runs/top_clock_tree.py` | the top to its clock tree over placer seeds 1 to 3 on this release's partition views and those of releases 1.3, 1.3.1 and 1.2 (kept in build/earlier_views), with the spread of buffers and shift power against their bounds |
| `python3 model/gen_cases.py --out DIR` | writes the test cases from the reference model (tests/cases holds the locked cases of release 1.5) |

Every stage, from synthesis through the layout, the partition views, the power window and the
hand-off, reruns when the content of its inputs changes, not their dates, so a fresh checkout
over a kept build folder rebuilds nothing. The flow runs at a fixed thread count (4 flow, 8
routing threads by default), so a rebuild repeats its results. Remove the build folder after a
tool update, since tool versions are not among the inputs.

## Open items

- The top's `dsp_clk` tree moves between placements: over placer seeds 1 to 3 on five partition
  views, 165 to 209 buffers at 800 MHz and 187 to 209 at 900 MHz (bound 10% of the mean), and
  the 800 MHz top's shift power after the tree by 27.0 uW (bound 20 uW), measured on release
  1.5's views. Every run keeps the 800 MHz block within its shift bound. A trunk, leaves and a
  whole tree built by the flow were tried and not kept.
- The top's hand-off models read `scan_en`'s hold 7 to 25 ps pessimistic in shift; the flow's own
  routed timing reads the top's setup 10 to 14 ps below sign-off (both measured on release 1.5).
- The shift analysis charges the spare gates' tied nets (8 uW); the scan checks simulate in zero
  delay.
- The memories have typical views only; one RC corner; instances 10 to 11% under 121,000.
- The repair and COMMIT benches are extra benches: sign-off's bench and gate-level checks and a
  `--release` run do not include them, and their faults are shown by own targets (`make
  bench-repair`, `make bench-commit`) that the fault entries run.
- Release 1.6 was not run through `signoff run --release`, and its tops were signed off in a
  second part of the release run, at b804b9a, after the first part's fault entries could not see
  the repairs (run record Release 1.6).
- A kept phase message serves an interval of its index in a later frame when no fresh message
  comes, as the specification now says; no case checks that beyond a resumed frame.

Earlier releases, their commits and figures are in [doc/releases.rst](doc/releases.rst).
