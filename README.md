# Baikonur-CPR

Baikonur-CPR is the carrier phase recovery block of a point-to-multipoint coherent optical
DSP. It takes four digital subcarriers from the equalizer, each dual-polarization 16QAM or
64QAM at 1.6 GBd with a QPSK pilot in every 32 symbols, and hands them to the soft demapper
with their carrier phase removed. Four identical partitions (`cpr_partition`, one per
subcarrier) rotate every symbol by the pilot-interpolated phase and track the residual with a
decision-directed loop of six cycles. The top (`cpr_top`) demodulates the pilots, estimates
the common laser phase of all four subcarriers jointly and broadcasts per-subcarrier anchors
and slopes. Registers sit on a 32-bit AHB-Lite port. The block runs at 800 MHz on ASAP7 with
RVT and LVT cells only, 16 symbols per cycle with no stalls, and has 15 SRAM macros.

![Routed top level](doc/images/cpr_top.png)

The documents are in doc/: the [specification](doc/plan.rst), the
[interface specification](doc/interface.rst) with every port and register, the
[design review](doc/design_review.rst) with the test that covers each finding, and the
[integration notes](doc/integration.rst).

## State of main

Main is release 1.2 and its records. Release 1.2 is signed off (SIGNOFF PASS at both levels,
every own check and hand-off check passing) and meets its power targets; what is open is listed
at the end of its section.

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
| `bash .ci/run` | the test command: function sign-off (lock, design, bench, coverage, mutants) at both levels, synthesis checks, the partition flow through global placement with its checks, equivalence of that netlist to the RTL, and the early sign-off of both levels; it ends with a passed and failed count |
| `make partition-routed top-routed` | both levels from RTL to routed databases, GDS and partition views |
| `make signoff` | every level from a clean checkout to GDS, the feed points of the top, the sign-off command on the partition and then the top, and the project's own checks on the layouts (flat timing, partition views against flat timing, clock trees, scan shift, four-state simulation, Vt mix, SLVT, utilization, channels, instance count, latency, and the release's power targets in the steady window) |
| `make power-window` | after the sign-off runs: the workload on both routed netlists, the steady window's activity and each level's power per mode and corner by group and unit (build/power_window) |
| `make power-targets` | the release's power targets against release 1.1 restated (runs/power/release_1_1_window.json) |
| `make gating-table` | the register groups' change and clock shares in the steady window, from the RTL run |
| `make congestion-maps` | routing demand maps of both levels from their global routes, read before detailed routing |
| `make checks-negative` | each own check on a spoiled input, which it must reject |
| `make bench-simulator` | the twelve testbench runs in the simulator as well as in Verilator |
| `make handoff` | after `make signoff`: both levels' GDS, LEF, Liberty per corner, simulation and LVS netlists, SPEF per corner and SDC per mode, the technology set-up, the notch placement check, the model-against-layout table and the check that the integration notes hold the build's tables, with a SHA-256 manifest, in build/handoff |
| `make integration-notes` | after `make handoff`: writes the build's tables into the integration notes |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases from the reference model |

`build/` holds every result and is not committed; it may be a link to a cache folder.
Synthesis, the power window and the checks are rebuilt when the content of their inputs
changes; the back-end stages follow make's file dates. The flow runs at a fixed thread count
(4 by default), so a rebuild repeats its results.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, memory and clock-gate wrappers, simulation models of the memories |
| tb/ | the top-level testbench and the fine-tracker unit testbench (locked), and tb/power, the gating bench |
| model/, tests/cases/ | the bit-accurate reference model and the cases it generates |
| constraints/ | SDC of both levels, func and shift modes |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, GDS and check stages |
| flow/tech/ | cell lists without SLVT derived from the kit, and the SLVT and Vt-mix checks |
| flow/power/ | window power, gating and slack tables, power targets |
| tools/ | everything that names a particular tool |
| signoff/, designs/ | sign-off configuration, the locked limits and the design descriptions |
| doc/ | specification, interface, review table and integration notes |
| runs/ | the run table and the records of runs that decided something |
