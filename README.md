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

Release 1.4 run: a clean checkout of d642623 (sign-off inputs) with an empty build folder,
`make signoff SIGNOFF_ARGS=--record`; power and view figures as the state below says.

| Target | 800 MHz grade | 900 MHz grade |
|---|---|---|
| sign-off (`signoff run`) | SIGNOFF PASS `cpr_partition` (29 passed), `cpr_top` (30) | SIGNOFF PASS `cpr_partition_900` (29), `cpr_top_900` (30) |
| `dsp_clk` setup at SS, TNS 0 | 1.25 ns: +5.6 ps partition, +5.6 ps top, +5.5 ps flat | 1.111 ns: +5.6, +5.6, +5.5 ps |
| hold at FF (SS / TT as well at each level) | +20.5 ps partition, +20.5 ps top, +20.5 ps flat | +20.5 ps, +20.6 ps, +20.0 ps flat |
| scan shift 100 MHz, full scan | 22 chains shifted clean; setup +8.76 ns partition, +0.82 ns top | the same chains; +8.89 / +0.72 ns |
| scan capture: every clock gate's enable observed | 6 of 6 (partition), 37 of 37 (top) | the same |
| spare cells | 42 cells and 2 flops a partition, 124 cells and 4 flops at the top | the same |
| static IR drop, 0.5% partition / 2.5% top | 0.31% / 1.83% | 0.35% / 2.05% |
| partition utilization 52% within 0.5 | 52.2% in release 1.3.1's core | 52.2% |
| RVT at least 25%, no SLVT | 93.5% partition, 91.0% top; SLVT 0 | 90.1%, 90.0%; SLVT 0 |
| clock skew at SS (5% of the period per level) | 16.9 ps partition, 33.4 ps top | 10.5 ps, 35.1 ps |
| instances (about 121,000 planned) | 106,572 plus 15 macros | 108,736 plus 15 macros |
| output latency, throughput | 95 cycles on all subcarriers, 16 symbols per cycle | the same |
| power targets of release 1.2 (against release 1.1) | func block 0.868 (at most 0.90), partition 0.879, top 0.820, SS leakage 0.756, scan shift 0.992 (9.408 mW, at most 1.00): all met | func block 46.25 mW, no target |

## State of main

Main is release 1.4 and its records. The release run gave SIGNOFF PASS at all four levels, and
`signoff run --release` on its build gave SIGNOFF PASS at all four levels (30, 31, 30 and 31 passed). Two of the project's own checks
failed in that run at both grades and were fixed in the commits after it. The power window read
its input stamp in place of the workload log (fixed in 0ab0e09); with that fix alone the power
window of both grades ran on the release build and met every target. The view check found the
partition's timing views optimistic on `scan_en` in shift, since they carried no check on it
(fixed in b5b4285 and 14e2842); on both grades' release builds the fixed views pass it (+0.8 and
+0.3 ps at most), and the 800 MHz layouts built with them come out byte for byte the same. No release run has been made of the fixed commits, so the
release's hand-off views lack the `scan_en` checks. Every other own check passed at both grades.
The run record is [Release 1.4](runs/release_1_4.rst); `bash .ci/run` on a clean clone with an
empty home folder (63aca6b) passed 8 of 8 steps in 17 min 22 s, with the release bars running beside it.

## Building, testing and signing off

The tools are the sign-off command `signoff`, which is the project's sign-off (only its SIGNOFF
PASS counts), and a synthesis tool, a place-and-route tool, a simulator and an equivalence
checker, which [tools/README.rst](tools/README.rst) names with their versions and the step each
one runs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every
result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: function sign-off (lock, design, bench, coverage, mutants) of both levels and grades, synthesis checks, each grade's partition flow through global placement with its checks, equivalence of that netlist to the RTL, and the early sign-off of both levels |
| `make signoff` | both grades from a clean checkout: every level to GDS, then for each grade the sign-off command on the partition and the top and the project's own checks (flat timing, views against flat timing, clock trees, synchronizer settling, scan shift, scan capture, spare cells, four-state simulation, Vt mix, utilization, channels, instance count, latency, window power); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff` | after `make signoff`: each grade's GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, spare cell list and reports, with a manifest, in build/handoff and build/grade_900/handoff |
| `make integration-notes` | writes the build's tables into the integration notes (`GRADE=900` for the grade's section) |
| `make GRADE=900 TARGET` | any target for the 900 MHz grade, in build/grade_900 |
| `make checks-negative` | each own check on a spoiled input, which it must reject |
| `make power-window`, `make power-targets` | window power of both levels by group and unit, and the 800 MHz grade's power targets |
| `python3 runs/seed_sweep.py . DIR` | every testbench run on RTL at seeds 1 to 64 and sign-off's gate-level starts |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

Every stage, from synthesis through the layout, the partition views, the power window and the
hand-off, reruns when the content of its inputs changes, not their dates, so a fresh checkout
over a kept build folder rebuilds nothing. The flow runs at a fixed thread count (4 flow, 8
routing threads by default), so a rebuild repeats its results. Remove the build folder after a
tool update, since tool versions are not among the inputs.

## Open items

- A release run of the commits after d642623, with the fixed views and power window, has not
  been made; the 900 MHz top was not laid out again with the fixed views.
- The top's clock tree builder scatters between placements (249 to 387 `dsp_clk` buffers, up to
  50 uW of shift power); the shift target has 79 uW of margin in this build.
- No spare flop on `fabric_clk`; the shift analysis charges the spare gates' tied nets (8 uW).
- The scan capture and shift checks run in zero delay, in Verilator rather than the team's
  simulator.
- The memories have typical views only; one RC corner; instances 10 to 12% under 121,000.

Earlier releases, their commits and figures are in [doc/releases.rst](doc/releases.rst).
