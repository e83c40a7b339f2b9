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

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Status

FIGURES_SOURCE

| Target (requirements, section Targets) | Measured | Where |
|---|---|---|
TARGET_ROWS

OPEN_ITEMS

## Building and testing

The tools this project needs are the sign-off command `signoff` (the project's sign-off:
only its SIGNOFF PASS counts), a synthesis tool, a place-and-route tool, a simulator and an
equivalence checker; [tools/README.rst](tools/README.rst) names them, with their versions and
the step each one runs. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: function sign-off (lock, design, bench, coverage, mutants) at both levels, synthesis checks, the partition flow through global placement with its checks, equivalence of that netlist to the RTL, and the early sign-off of both levels; it ends with a passed and failed count |
| `make partition-routed top-routed` | both levels from RTL to routed databases, GDS and partition views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the partition and then the top, and the project's own checks (flat timing, scan shift, four-state simulation, Vt mix, SLVT, utilization, channels, instance count, latency) |
| `make checks-negative` | each own check on a spoiled input, which it must reject |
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
