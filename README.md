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

Main holds the release 1.1 function in its sources: the STATUS write-one-to-clear change, which
release 1.1 added as an ECO, is folded into the RTL, the reference model, the testbench, the
test cases and the top's constraints (the `request_clear` bound and hold exception beside the
other handshake data, 14 exceptions at the top as in release 1.1, and `request_clear*` in the
qualified crossing of `signoff/cpr_top.toml`). The ECO's patches, constraints file, sign-off
configuration and make stages are gone; `make signoff` builds and signs off `cpr_partition` and
`cpr_top` from the sources by the released flow. Release 1.2, power recovery on this function,
is in progress; its targets are the power section of the specification.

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
| `make signoff` | every level from a clean checkout to GDS, the feed points of the top, the sign-off command on the partition and then the top, and the project's own checks on the layouts (flat timing, partition views against flat timing, clock trees, scan shift, four-state simulation, Vt mix, SLVT, utilization, channels, instance count, latency) |
| `make congestion-maps` | routing demand maps of both levels from their global routes, read before detailed routing |
| `make checks-negative` | each own check on a spoiled input, which it must reject |
| `make bench-simulator` | the twelve testbench runs in the simulator as well as in Verilator |
| `make handoff` | after `make signoff`: both levels' GDS, LEF, Liberty per corner, simulation and LVS netlists, SPEF per corner and SDC per mode, the technology set-up, the notch placement check, the model-against-layout table and the check that the integration notes hold the build's tables, with a SHA-256 manifest, in build/handoff |
| `make integration-notes` | after `make handoff`: writes the build's tables into the integration notes |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases from the reference model |

`build/` holds every result and is not committed; it may be a link to a cache folder. Stages
are rebuilt when the content of their inputs changes. The flow runs at a fixed thread count
(4 by default), so a rebuild repeats its results.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, memory and clock-gate wrappers, simulation models of the memories |
| tb/ | the top-level testbench and the fine-tracker unit testbench |
| model/, tests/cases/ | the bit-accurate reference model and the cases it generates |
| constraints/ | SDC of both levels, func and shift modes |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, GDS and check stages |
| flow/tech/ | cell lists without SLVT derived from the kit, and the SLVT and Vt-mix checks |
| tools/ | everything that names a particular tool |
| signoff/, designs/ | sign-off configuration, the locked limits and the design descriptions |
| doc/ | specification, interface, review table and integration notes |
| runs/ | the run table and the records of runs that decided something |
