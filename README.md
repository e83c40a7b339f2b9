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

Release 1.5.1 rehearsal: 6a9d49a in a kept build folder whose release 1.5 layouts are the release
run's, `make signoff SIGNOFF_ARGS=--record`, `make handoff` and `signoff run --release` on the
levels that ship ([Release 1.5.1](runs/release_1_5_1.rst)). The release run from a clean checkout
is still to be made; release 1.5's own run is in [doc/releases.rst](doc/releases.rst).

| Target | 800 MHz grade | 900 MHz grade |
|---|---|---|
| sign-off (`signoff run`) | SIGNOFF PASS `cpr_partition` (29 passed), `cpr_top_eco` (31); `--release` PASS (30, 32) | SIGNOFF PASS `cpr_partition_900` (29), `cpr_top_900_eco` (31); `--release` PASS (30, 32) |
| metal-only change on release 1.5 | 0 cells added, removed, resized or moved; 39 nets rerouted (goal at most 49); 18 spare cells used | 0; 38 nets (at most 48); 16 spare cells |
| `dsp_clk` setup at SS, TNS 0 | 1.25 ns: +5.6 ps partition, +5.1 ps top, +5.2 ps flat | 1.111 ns: +5.6, +3.5, +3.5 ps |
| hold at FF (SS / TT as well at each level) | +20.5 ps partition, +20.5 ps top, +20.5 ps flat | +20.5 ps, +20.6 ps, +20.6 ps flat |
| scan shift 100 MHz, full scan | 22 chains shifted clean, each as in release 1.5 (chain 5 187 flops, inverting); setup +8.76 ns partition, +0.81 ns top | the same chains; +8.89 / +0.65 ns |
| scan capture: every clock gate's enable observed | 6 of 6 (partition), 37 of 37 (top) | the same |
| static IR drop, 0.5% partition / 2.5% top | 0.31% / 1.83% | 0.35% / 2.05% |
| partition utilization 52% within 0.5 | 52.2% in release 1.3.1's core | 52.2% |
| RVT at least 25%, no SLVT | 93.5% partition, 92.0% top; SLVT 0 | 90.1%, 88.6%; SLVT 0 |
| clock skew at SS (5% of the period per level) | 16.9 ps partition, 39.4 ps top (clock tree check) | 10.5 ps, 37.9 ps |
| instances (about 121,000 planned) | 106,570 plus 15 macros | 108,257 plus 15 macros |
| output latency, throughput | 95 cycles on all subcarriers, 16 symbols per cycle | the same |
| power targets of release 1.2 (against release 1.1) | func block 0.869 (at most 0.90), partition 0.879, top 0.824, SS leakage 0.755, scan shift 0.992 (9.414 mW, at most 1.00): all met | func block 46.24 mW, shift 9.60 mW, no target |

## State of main

Main holds release 1.5's sources (8c3e222), which `make` still builds into the release 1.5
databases, with release 1.5.1, STATUS bit 10 (phase lost), as patches in `eco/` that the build
applies to a copy and lays onto each grade's routed release 1.5 top with spare cells alone
([ECO plans](doc/eco.rst)). The rehearsal of the release sequence passed: SIGNOFF PASS at the
four levels that ship, every own check at both grades, `make handoff`, and `--release` at all four (30 and 32 passed at each grade).
Its record lies within 2% of release 1.5's but for the two new exceptions of the clear-bit
flop. The release run from a clean checkout with an empty build folder has not been made, so
release 1.5 remains the last release. `bash .ci/run` on a clean clone of f114033 with an empty
home folder passed 9 of 9 steps in 18 min 19 s, with nothing else running.

## Building, testing and signing off

The tools are the sign-off command `signoff`, which is the project's sign-off (only its SIGNOFF
PASS counts), and a synthesis tool, a place-and-route tool, a simulator and an equivalence
checker, which [tools/README.rst](tools/README.rst) names with their versions and the step each
one runs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every
result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: function sign-off (lock, design, bench, coverage, mutants) of both levels and grades and of the release 1.5.1 top on its patched copy at 800 MHz, synthesis checks, each grade's partition flow through global placement with its checks, equivalence of that netlist to the RTL, and the early sign-off of both levels |
| `make signoff` | both grades from a clean checkout: the release 1.5 databases of both levels and the release 1.5.1 ECO on each routed top, then for each grade the release databases against their checksums (runs/release_1_5_layouts.sha256), the ECO configuration against its map, the sign-off command on the partition and the ECO top, and the project's own checks on the partition and the ECO top (flat timing, views against flat timing, clock trees, synchronizer settling, scan shift with every chain as in release 1.5, scan capture, spare cells in use against the map, four-state simulation, Vt mix, utilization, channels, instance count, latency, window power); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff` | after `make signoff`: each grade's GDS, LEF (held to release 1.5's), Liberty per corner, netlists, SPEF, SDC per mode, spare cell list with the cells in use and reports, with a manifest, in build/handoff and build/grade_900/handoff |
| `make eco-config` | writes the clear-bit spare flop of the grade's ECO map into its sign-off configuration (`GRADE=900` for the grade), which is then committed |
| `make integration-notes` | writes the build's tables into the integration notes (`GRADE=900` for the grade's section) |
| `make GRADE=900 TARGET` | any target for the 900 MHz grade, in build/grade_900 |
| `make checks-negative` | each own check on a spoiled input, which it must reject, the ECO's checks among them |
| `make power-window`, `make power-targets` | window power of both levels by group and unit, and the 800 MHz grade's power targets |
| `python3 runs/seed_sweep.py . DIR` | every testbench run on RTL at seeds 1 to 64 and sign-off's gate-level starts |
| `python3 runs/top_clock_tree.py` | the top to its clock tree over placer seeds 1 to 3 on this release's partition views and those of releases 1.3, 1.3.1 and 1.2 (kept in build/earlier_views), with the spread of buffers and shift power against their bounds |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

Every stage, from synthesis through the layout, the partition views, the power window and the
hand-off, reruns when the content of its inputs changes, not their dates, so a fresh checkout
over a kept build folder rebuilds nothing. The flow runs at a fixed thread count (4 flow, 8
routing threads by default), so a rebuild repeats its results. Remove the build folder after a
tool update, since tool versions are not among the inputs.

## Open items

- The top's `dsp_clk` tree moves between placements: over placer seeds 1 to 3 on five partition
  views, 165 to 209 buffers at 800 MHz and 187 to 209 at 900 MHz (bound 10% of the mean), and
  the 800 MHz top's shift power after the tree by 27.0 uW (bound 20 uW). Every run keeps the
  800 MHz block within its shift bound. A trunk, leaves and a whole tree built by the flow were
  tried and not kept.
- The top's hand-off models read `scan_en`'s hold 7 to 25 ps pessimistic in shift; the flow's own
  routed timing reads the top's setup 10 to 14 ps below sign-off.
- The shift analysis charges the spare gates' tied nets (8 uW); the scan checks simulate in zero
  delay.
- The memories have typical views only; one RC corner; instances 11 to 12% under 121,000.
- Release 1.5.1: the release run from a clean checkout is not made yet. The 900 MHz top's setup
  margin is +3.5 ps after the change (coupling on ends that it does not reach), below the flow's
  5 ps. The free spares reach farther after the change: the free `fabric_clk` spare flops lie up
  to 34.6 um from a fabric register at 800 MHz (30 um bound on the placed population), and the
  top has three free `dsp_clk` spare flops left.

Earlier releases, their commits and figures are in [doc/releases.rst](doc/releases.rst).
