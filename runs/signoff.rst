Routing and sign-off
====================

Both levels were taken from the trial placement through clock trees, routing, GDS and the
whole sign-off run, first on the working tree and then on commit 05cbf94 with
``make signoff SIGNOFF_ARGS=--record`` (4 flow threads, 8 sign-off jobs, 25 minutes). The
second run gave SIGNOFF PASS at both levels.

First pass
----------

The first whole runs failed on the static drop at both levels and on bookkeeping at the top::

    fail drop/VDD: 0.50143 % (at most 0.5), 3.51 mV at u_fine_tracker.u_history_ram.u_macro
    fail drop/VSS: 0.59329 % (at most 0.5), 4.15 mV at clkbuf_memory_u_fine_tracker_u_history_ram_u_macro1379
    fail ir_drop_pct: 5.61 % at the top, fed at 20 VDD and 18 VSS points
    fail unread_input: ahb_htrans[0]
    fail input_delay/func: scan_in[10], scan_in[11], scan_in[12] and 13 more: [0, 0.1] ns

The partition drop sat at the history memory, whose supply pins only met the M6 straps at
their ends, so M5 straps now cross every memory at 0.54 um pitch. The top's mesh was too
sparse for point feeds: each 50 um bump is now a 16 um pad on the M9 straps under it
(``flow/bump_points.py``), and the M8/M9 mesh runs at 10.8 um pitch and 1.96 um width.
HTRANS[0] is listed under ``[[allow]]`` with its reason, the partition chains got the 500 ps
scan budget back once routing repair buffered their wires, and the reset crossing entry for
shift mode, which matched nothing, was removed. u_partition0 was moved down by 2.16 um to sit
one channel above u_partition1, since the project's channel check read 14.04 um there.

Final run, commit 05cbf94
-------------------------

=============================  ===================  ===================
Figure                         cpr_partition        cpr_top
=============================  ===================  ===================
Verdict                        SIGNOFF PASS         SIGNOFF PASS
Setup WNS func SS / TT / FF    +28.3 / +337.9 /     +53.4 / +297.6 /
                               +430.4 ps            +402.9 ps
Setup WNS shift SS             +8,778 ps            +771 ps
Hold WNS SS / FF               +49.8 / +17.2 ps     +50.6 / +18.7 ps
TNS                            0                    0
Router and deck DRC            0 and 0              0 and 0
Static drop VDD / VSS          0.316 / 0.317%       2.361 / 2.304%
Power (workload, TT)           24.7 mW              121.1 mW (with the
                                                    four partitions)
Utilization                    50.1%                48.2%
Core                           88.668 x 85.320 um   L in 336.96 x
                                                    224.64 um
Placed cells                   22,500               23,629
Clock skew / port skew         10.8 / 6.5 ps        16.4 / 11.9 ps
Coverage lines / branches      100 / 100%           99.8 / 99.7%
Mutants all / control          29 of 30, 20 of 20   28 of 30, 20 of 20
=============================  ===================  ===================

The project's own checks ran in the same command on the same layouts::

    flat_timing func SS: PASS: setup WNS 28.2 ps TNS 0.0 ps, hold WNS 32.8 ps TNS 0.0 ps, 4 partitions
    flat_timing func FF: PASS: setup WNS 363.4 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps, 4 partitions
    scan_shift cpr_top: PASS: 4 chains of 1068, 1068, 1067, 175 flops, 3378 of 3378 scan flops chained
    four_state: PASS: 4903 dsp and 2451 fabric cycles after reset, no unknown control output or read
    vt_mix: PASS: RVT 82.1% of 22500 cells (at least 25%), SLVT 0
    vt_mix: PASS: RVT 81.1% of 23629 cells (at least 25%), SLVT 0
    check_no_slvt: PASS: 310299 instances, 0 SLVT, 0 off the list, in build/cpr_top/final/cpr_top.gds
    channels: PASS: 3 channels between 4 partitions, 11.880 to 11.988 um (at most 12 um)
    instance_count: PASS: 113629 cells (4 x 22500 + 23629), 0.94 of the planned 121000, 15 macros of 15
    output_latency: PASS: 95 cycles on 4 of 4 subcarriers, from 12 logs

The clock-tree check was added afterwards and run on the netlists and parasitics of the same
sign-off runs (late rising arrivals at flip-flop clock pins, func mode)::

    partition SS dsp_clk  153.9 / 165.7 / 158.4 ps min / max / mean, skew 11.9 ps (bound 62)
    top SS dsp_clk, own 3203 flops       379.2 / 398.6 ps, skew 19.3 ps (bound 62)
    top SS dsp_clk, all 14839 flops      346.6 / 398.6 ps, skew 52.0 ps (bound 125)
    top FF dsp_clk, all flops            202.9 / 238.9 ps, skew 36.0 ps (bound 125)
    top SS fabric_clk, 175 flops         102.1 / 103.5 ps, skew 1.4 ps

The top's three memories are clocked 168 ps apart at SS, which the check reports without a
bound. A later ``make handoff`` rebuilt both layouts from the same commit, and their DEF and
GDS came out byte for byte equal to the inputs that the sign-off runs judged (equal sha256).
All twelve testbench runs also pass in the simulator (``make bench-simulator``, 4.3 s).

What these figures rest on, and what was not checked:

* The fakeregfile and fakeram memories have typical views only. Paths through them carry a
  10% derate and are estimates, and their power is the specification's fixed load.
* Hold across the hierarchy is only +3.6 ps at FF in the flat run, against +18.7 ps at the top
  with the partition views. The run record Closure at RTL freeze traces this to the flat
  check's reference for the port budgets (16.8 ps) and to the views' parasitics (5.6 ps on the
  ``pilot_`` pins), and gives the fixes.
* The kit has no antenna rules and no sign-off DRC deck beyond the flow's, which the sign-off
  command runs on a share of the die.
* The instance count is 6% under the planned 121,000, because the partition synthesizes to
  20,300 cells against 27,000 planned.
