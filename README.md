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

## Status

Both levels pass the sign-off command (SIGNOFF PASS for `cpr_partition` and `cpr_top`)
and every own check of that run, in one run of `make signoff SIGNOFF_ARGS=--record` on
commit 05cbf94, recorded in the run record [Routing and sign-off](runs/signoff.rst). The
clock-tree check was added afterwards and passed on the netlists and parasitics of the same
sign-off runs. The RTL is frozen as it
stands since commit ce932cf. The figures below come from that run unless the last column says
otherwise; figures that rest on the typical-only memory views are estimates.

| Target (requirements, section Targets) | Measured | Where |
|---|---|---|
| dsp_clk 800 MHz, setup at SS 0.63 V 100 C | WNS +28.3 ps partition, +53.4 ps top, +28.2 ps flat | sign-off slack, own flat timing |
| fabric_clk 400 MHz, asynchronous | met (inside the top's WNS above); crossings bounded at 1.25 ns | sign-off slack, crossings |
| scan shift 100 MHz | WNS +8.78 ns partition, +0.77 ns top | sign-off slack (shift) |
| hold at SS and FF | +17.2 ps partition, +18.7 ps top, +3.6 ps flat at FF | sign-off slack, own flat timing |
| uncertainty 35 / 75 / 8 ps, port budgets 500 / 625 / 1,250 ps | as specified | sign-off sdc |
| clock trees (own check, bound 5% of the period per level, 10% across levels) | dsp_clk skew 11.9 ps partition, 19.3 ps top, 52.0 ps over all 14,839 flops at SS | own clock-tree check, on the sign-off netlists and parasitics |
| full scan, synchronous reset, clock gating | 4 chains per partition, 20 at the top pins, all shifted clean | own scan shift simulation |
| partition utilization 52% | 50.1% after routing | sign-off placement, own utilization check |
| channels between partitions at most 12 um | 11.88 to 11.99 um | own channel check |
| RVT at least 25% of instances | 82.1% partition, 81.1% top | own Vt-mix check |
| no SLVT master | 0 in both routed databases and GDS | own SLVT check |
| static IR drop at most 3% per rail (0.5% partition, 2.5% top) | 0.32% partition, 2.36% top | sign-off ir |
| slice-to-estimate loop at most 6 cycles | 6 cycles | unit testbench assertion (fine tracker) |
| output latency fixed and equal | 95 cycles on all four subcarriers | testbench, own latency check |
| 16 symbols per cycle, no stalls | 16.00 | testbench workload run |
| about 121,000 instances plus 15 macros | 113,629 cells plus 15 macros | own instance count |
| partition about 27,000 cells, top about 13,000 | 20,286 and 15,514 at synthesis | run record Trial netlist and placement |

Open items and limits:

- Flat hold at FF across the hierarchy is only +3.6 ps. It passes, but the partition views
  read about 15 ps more hold than flat timing does.
- The top's static drop is 2.36% against its 2.5% share, with the memories' power taken as
  the specification's fixed loads.
- The partition is 25% under its planned size and the top 19% over; LANES stays at 2
  (the LANES = 3 count is in the trial run record).
- Three mutants survive (two in the crossings, one in a pointer reset), which no test can
  tell from the design; the design review lists them with other known weaknesses.
- The routed partition sits at 50.1% utilization, 1.9 points under the 52% target, because
  repair grew the cells less than the 8% the core was sized for.
- The kit has no antenna rules, and its DRC deck is the flow's.

## Building and testing

The tools this project needs are the sign-off command `signoff` (the project's sign-off:
only its SIGNOFF PASS counts), a synthesis tool, a place-and-route tool, a simulator and an
equivalence checker; [tools/README.rst](tools/README.rst) names them, with their versions and
the step each one runs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: function sign-off (lock, design, bench, coverage, mutants) at both levels, synthesis checks, the partition flow through global placement with its checks, equivalence of that netlist to the RTL, and the early sign-off of both levels; it ends with a passed and failed count |
| `make partition-routed top-routed` | both levels from RTL to routed databases, GDS and partition views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the partition and then the top, and the project's own checks (flat timing, clock trees, scan shift, four-state simulation, Vt mix, SLVT, utilization, channels, instance count, latency) |
| `make checks-negative` | each own check on a spoiled input, which it must reject |
| `make bench-simulator` | the twelve testbench runs in the simulator as well as in Verilator |
| `make handoff` | after `make signoff`: both levels' GDS, LEF, Liberty per corner, simulation and LVS netlists, SPEF per corner and SDC per mode, the technology set-up, the notch placement check and the model-against-layout table, with a SHA-256 manifest, in build/handoff |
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
