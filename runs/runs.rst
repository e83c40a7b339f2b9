Runs
====

Every run that decided something, oldest first. Timing is at SS in func mode with 5% derates
and the specification's uncertainty; hold is the worst of SS and FF. A commit marked
"working tree" was run before its scripts were committed, in the commit named.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 16 9 8 9 8 7 17

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - trial synthesis
     - 39b6aba
     - both
     - synthesis
     - +7 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 20,286 and 15,514 cells
   * - trial placement
     - 1c8d436
     - partition
     - detailed placement
     - +18.2
     - 0
     - n/a
     - n/a
     - n/a
     - core 7,565 um2, 49.1%
   * - trial placement
     - 9fdd966
     - top
     - detailed placement
     - -139.4
     - -359.1
     - n/a
     - n/a
     - n/a
     - die 56,771 um2
   * - trial placement
     - 35d28e3
     - top
     - detailed placement
     - +37.3
     - 0
     - n/a
     - n/a
     - n/a
     - die 56,771 um2
   * - first sign-off
     - 86fc32e (working tree)
     - partition
     - GDS, sign-off FAIL (ir)
     - +28.3
     - 0
     - +17.2
     - 0
     - 0
     - 50.0%
   * - first sign-off
     - 86fc32e (working tree)
     - top
     - GDS, sign-off FAIL (ir 5.6%)
     - +100
     - 0
     - n/a
     - 0
     - 0
     - box 75,695 um2
   * - final sign-off
     - 05cbf94
     - partition
     - sign-off PASS
     - +28.3
     - 0
     - +17.2
     - 0
     - 0
     - 50.0%
   * - final sign-off
     - 05cbf94
     - top
     - sign-off PASS
     - +53.4
     - 0
     - +18.7
     - 0
     - 0
     - 48.2%, box 75,695 um2
   * - closure trial
     - da9d83b (working tree)
     - partition
     - sign-off FAIL (ir 0.73%)
     - +32.0
     - 0
     - +18.0
     - 0
     - 0
     - 52.1%, die 7,607 um2
   * - closure trial
     - da9d83b (working tree)
     - top
     - sign-off FAIL (ir, port buffer)
     - +42.2
     - 0
     - +6.8
     - 0
     - 0
     - box 72,907 um2
   * - release 1.0
     - 23f72c6
     - partition
     - sign-off PASS
     - +41.4
     - 0
     - +17.7
     - 0
     - 0
     - 52.1%, die 7,607 um2
   * - release 1.0
     - 23f72c6
     - top
     - sign-off PASS
     - +36.0
     - 0
     - +13.9
     - 0
     - 0
     - box 72,907 um2
   * - release 1.0.1
     - d9fe4a7
     - both
     - sign-off PASS, hand-off
     - +41.4 / +36.0
     - 0
     - +17.7 / +13.9
     - 0
     - 0
     - as release 1.0

   * - release 1.1 ECO, run 1
     - working tree
     - top ECO
     - partial sign-off FAIL
     - +35.7
     - 0
     - +12.7
     - 0
     - 0
     - 141 cells added
   * - release 1.1 ECO, run 2
     - working tree
     - top ECO
     - sign-off FAIL
     - +36.0
     - 0
     - +13.0
     - 0
     - 0
     - 131 cells added
   * - release 1.1 candidate
     - fe2fad0
     - both
     - sign-off PASS, own checks FAIL
     - +41.4 / +36.0
     - 0
     - +17.7 / +13.0
     - 0
     - 0
     - 131 cells added
   * - release 1.1
     - 20b9869
     - both
     - sign-off PASS, hand-off
     - +41.4 / +36.0
     - 0
     - +17.7 / +13.0
     - 0
     - 0
     - 131 added, 28 removed, 0 moved
   * - baseline 1.2 (release 1.1 folded)
     - b2b1608
     - both
     - sign-off PASS, own checks
     - +41.4 / +50.2
     - 0
     - +17.7 / +16.2
     - 0
     - 0
     - 46.39 mW block (window, func TT)
   * - power trial C (gates G1, G3 to G8)
     - working tree
     - both
     - routed, sign-off slack, power
     - n/a
     - 0
     - +20.0
     - 0
     - n/a
     - 42.30 mW block; shift 1.013 of 1.1
   * - power trial E (G2 on short windows, no load muxes)
     - working tree
     - both
     - routed, sign-off slack, power
     - +29.3 / +48.3
     - 0
     - +20.1 / +20.1
     - 0
     - n/a
     - 40.82 mW; SS leakage 1.047 of 1.1
   * - power trial F (E with Vt recovery)
     - working tree
     - both
     - routed, sign-off slack, power
     - +5.1 / +5.4
     - 0
     - +19.7 / +19.9
     - 0
     - n/a
     - 40.57 mW; all five targets met
   * - release 1.2
     - 3c3ca9d
     - both
     - sign-off PASS, own checks, hand-off
     - +5.6 / +6.2
     - 0
     - +20.1 / +16.6
     - 0
     - 0
     - 40.37 mW block (window, func TT), 0.873 of 1.1
   * - 900 MHz grade, where it stood
     - 2ac4d56
     - both, 900 MHz
     - clock tree
     - +16.5 / -36.5
     - 0 / -123.0
     - n/a
     - n/a
     - n/a
     - LVT 30.3% / 32.0%; die 7,645 um2, box 72,907 um2
   * - 900 MHz grade, trial sign-off
     - 2ac4d56
     - both, 900 MHz
     - sign-off
     - +5.6 / pass
     - 0
     - +20.1 / pass
     - 0
     - 0
     - top drop 2.53% (fail); gatesim seed 2 (bench)
   * - 900 MHz grade, M7 straps 5.4 um
     - 87673fa
     - top, 900 MHz
     - power, ir
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - drop 1.94% VDD, 1.28% VSS
   * - 900 MHz grade, outline of 308 rows
     - e6759f9
     - both, 900 MHz
     - routed
     - +5.6 / +5.5
     - 0
     - +20.6 / +20.6
     - 0
     - 0
     - partition 52.1%, die 7,676 um2
   * - release 1.3, 800 MHz
     - 7a9d7d4
     - both
     - sign-off PASS, own checks, hand-off
     - +5.7 / +5.7
     - 0
     - +20.4 / +20.5
     - 0
     - 0
     - 40.53 mW block (window, func TT), 0.876 of 1.1
   * - release 1.3, 900 MHz
     - 7a9d7d4
     - both
     - sign-off OPEN (gatesim, locked bench), own checks, hand-off
     - +5.8 / +5.8
     - 0
     - +20.5 / +20.6
     - 0
     - 0
     - 46.47 mW block (window, func TT)
   * - repair reference, trial
     - a9a6c93
     - both, both grades
     - layouts, sign-off slack
     - +5.7 / +5.8 (800), +5.8 / +5.8 (900)
     - 0
     - +20.6 / +20.6 both grades; repair within 0.1 ps of sign-off
     - 0
     - n/a
     - n/a
   * - release 1.3.1, 800 MHz
     - 7fbc926
     - both
     - sign-off PASS, release PASS, own checks but power target, hand-off
     - +5.7 / +5.8
     - 0
     - +20.6 / +20.6
     - 0
     - 0
     - 40.68 mW block (window, func TT), 0.879 of 1.1; shift 1.001 (missed)
   * - release 1.3.1, 900 MHz
     - 7fbc926
     - both
     - sign-off PASS, release PASS, own checks, hand-off
     - +5.8 / +5.8
     - 0
     - +20.6 / +20.6
     - 0
     - 0
     - 46.40 mW block (window, func TT)
   * - top placement, three partition views
     - working tree (1c4d705)
     - top, 800 MHz
     - routed and repaired; sign-off slack and electrical on the 1.3.1 view
     - +5.6 (sign-off, 1.3.1 view); +5.5 to +5.6 (repair)
     - 0
     - +20.5 (sign-off, 1.3.1 view); +20.5 / +20.6 (repair)
     - n/a
     - n/a
     - global placement 167.1 to 170.6 mm; top shift TT 1.898 mW on the 1.3.1 view
   * - build by content, 4 routing threads
     - working tree (1c4d705)
     - partition
     - GDS and views, no sign-off run
     - +5.7 (route repair's timing)
     - 0
     - +20.6 (FF)
     - 1 track
     - 0 (router)
     - 3772 um², 52%
   * - build by content, 4 routing threads
     - working tree (1c4d705)
     - top
     - GDS, no sign-off run
     - +5.6 (route repair's timing)
     - 0
     - +20.6 (FF)
     - 2 tracks
     - 0 (router)
     - 33999 um², 47%
   * - release 1.4 integration trial
     - 4470a7c
     - both, both grades
     - layouts; 800 MHz sign-off equiv, structure, crossings, slack, clocks, electrical, sdc,
       constrained, exceptions
     - +5.7 / +6.2 (800)
     - 0
     - +20.6 / +20.5 (800)
     - 0
     - n/a
     - top setup repair after the tree buffered 399 cells on one scan output (chain end fix)
   * - release 1.4, 800 MHz
     - d642623
     - both
     - sign-off PASS, own checks but view timing and the power window (both fixed after), hand-off
     - +5.6 / +5.6
     - 0
     - +20.5 / +20.5
     - 0
     - 0
     - 40.15 mW block (window, func TT, rule fix applied), 0.868 of 1.1; shift 0.992 (met)
   * - release 1.4, 900 MHz
     - d642623
     - both
     - sign-off PASS, own checks but view timing and the power window, hand-off
     - +5.6 / +5.6
     - 0
     - +20.5 / +20.6
     - 0
     - 0
     - 46.25 mW block (window, func TT, rule fix applied)
   * - fabric spare flops
     - working tree (c630a00)
     - top, both grades
     - GDS; sign-off structure, equiv, slack, clocks, constrained; spare, scan and clock tree
       checks
     - +5.7 / +5.7
     - 0
     - +20.6 / +20.6
     - 2 tracks / 1 track
     - 0 / 0
     - 3 fabric groups, 3 flops, 3.46 um2; chain 5 187 flops; top 17,891 cells (800)
   * - top clock tree over seeds 1 to 3 and five views
     - working tree on c630a00
     - top, both grades
     - clock tree (15 runs); routed, sign-off slack and clocks (2 runs)
     - +5.7 / +5.7
     - 0
     - +20.5 / +20.6
     - n/a
     - n/a
     - 176 to 191 and 176 to 181 ``dsp_clk`` buffers; routed shift 1.9252 / 1.9500 mW
   * - top clock tree over seeds 1 to 3 and five views, integrated
     - c41293d
     - top, both grades
     - clock tree (15 runs); routed, sign-off slack and clocks, clock tree check (2 runs)
     - +6.1 / +6.0
     - 0
     - +20.6 / +20.6
     - n/a
     - n/a
     - 165 to 209 and 187 to 209 ``dsp_clk`` buffers (10% missed at both grades, 800 MHz shift
       spread 27.0 uW missed); routed shift 1.9165 / 1.9535 mW
   * - top trunk built by the flow, tried and not kept
     - working tree on c41293d
     - top, both grades
     - clock tree (15 runs); routed, sign-off slack and clocks, clock tree check (2 runs)
     - +5.9 / +6.0
     - 0
     - +20.6 / +20.6
     - n/a
     - n/a
     - 213 to 232 and 223 to 252 ``dsp_clk`` buffers (900 MHz 12.4% missed, shift spread 21.4 /
       67.8 uW missed); clock network +25 uW; routed shift 1.9555 / 1.9897 mW
   * - top leaves placed by the flow, tried and not kept
     - working tree on d3c7f8d
     - top, both grades
     - clock tree (30 runs, leaves at 50 and 70 ps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 207 to 237 and 207 to 233 ``dsp_clk`` buffers at 50 ps (10% and 20 uW missed at both
       grades); at 70 ps 174 to 192 and 187 to 194, 900 MHz shift spread 82.5 uW missed; clock
       network +10 to +30 uW
   * - release 1.5 rehearsal
     - c41293d (hand-off 25c29ef), kept build
     - both levels, both grades
     - sign-off PASS at four levels, ``--release`` PASS at four levels, every own check, hand-off
     - +5.6 / +6.1 (800), +5.6 / +6.0 (900)
     - 0
     - +20.5 / +20.6
     - 0
     - 0
     - block shift 9.413 mW (0.992); 900 MHz hand-off failed once on ``scan_en`` hold (+4.9 ps), passed after 25c29ef
   * - top tree built whole by the flow, tried and not kept
     - working tree on 8c3e222
     - top, 800 MHz, default placement
     - clock tree (3 runs)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 147 ``dsp_clk`` buffers fixed by the netlist (builder 182), registers spread 124.3 ps
       unbalanced; balanced by moving sinks 168.6 ps; builder's trunk over the flow's branches
       69.5 ps, clock network +27 uW
   * - release 1.5
     - 8c3e222, empty build folder
     - both levels, both grades
     - sign-off PASS at four levels, every own check, hand-off, ``--release`` PASS at four levels
     - +5.6 / +6.1 (800), +5.6 / +6.0 (900)
     - 0
     - +20.5 / +20.6
     - 0
     - 0
     - record and layouts equal to the rehearsal's; block shift 9.413 mW (0.992); 106,570 / 108,257 instances
   * - release 1.5.1 ECO trial
     - working tree, on the release 1.5 build
     - top, both grades
     - metal-only ECO routed, equivalence proved, ``--only`` sign-off
     - +5.1 (800), +3.5 (900)
     - 0
     - +20.5 / +20.6
     - 0
     - 0
     - 0 cells added, removed, resized or moved; 39 / 38 nets rerouted
   * - release 1.5.1 rehearsal
     - 6a9d49a, kept build
     - both levels, both grades
     - sign-off PASS at four levels (ECO tops), every own check, hand-off, ``--release`` of the ECO tops
     - +5.6 / +5.1 (800), +5.6 / +3.5 (900)
     - 0
     - +20.5 / +20.6
     - 0
     - 0
     - ECO layouts byte for byte the trial's; block func 40.187 mW (0.869), shift 9.414 mW (0.992)
   * - release 1.6 layouts
     - working tree on 8a400c4 (RTL of da20668)
     - both levels, both grades
     - GDS and views, ``--only slack,electrical`` on the tops
     - +5.9 (800 top), +5.7 (900 top)
     - 0
     - +20.6 / +20.6
     - 0
     - 0
     - 15 and 16 min for both grades side by side; no closure step needed
   * - release 1.6 rehearsal, 800 MHz
     - f5d96e4, kept build
     - both levels, 800 MHz
     - sign-off PASS partition; top failed faults (no repair benches yet) and record; every own check
     - +5.8 / +5.9, flat +5.5
     - 0
     - +20.6 / +20.6
     - 0
     - 0
     - block func 40.330 mW (0.872), shift 9.458 mW (0.997): all five power targets met
   * - release 1.6
     - 03e6b22 and b804b9a, one clone, empty build folder
     - both levels, both grades
     - sign-off PASS at four levels (tops at b804b9a), every own check, hand-off
     - +5.8 / +5.9 (800), +5.8 / +5.7 (900)
     - 0
     - +20.6 / +20.6
     - 0
     - 0
     - first part's tops failed faults (repair faults named the coverage check); LEF views equal release 1.5's; block func 40.330 mW (0.872), shift 9.458 mW (0.997)

Records: `Trial netlist and placement <trial_netlist.rst>`_,
`Routing and sign-off <signoff.rst>`_ and `Closure at RTL freeze <closure.rst>`_ `Release 1.0.1 <release_1_0_1.rst>`_, `Release 1.1 ECO <eco_1_1.rst>`_ and
`Release 1.1 <release_1_1.rst>`_, `Release 1.2 power recovery <power_1_2.rst>`_ and
`Release 1.2 <release_1_2.rst>`_, `900 MHz grade <grade_900.rst>`_, `Release 1.3 <release_1_3.rst>`_,
`Top bench corrections for release 1.3.1 <bench_1_3_1.rst>`_, `Post-route repair against sign-off
<repair_reference.rst>`_, `Release 1.3.1 <release_1_3_1.rst>`_, `Scan capture through the clock gates on release
1.3.1 <scan_capture_1_3_1.rst>`_, `Top bench clocks off the exact ratio for release 1.4 <bench_1_4.rst>`_,
`Top placement against small changes of the partition's view <top_placement.rst>`_, `Back-end stages rebuilt by
content <build_by_content.rst>`_, `Release 1.4 <release_1_4.rst>`_, `Spare flops on fabric_clk for
release 1.5 <fabric_spares_1_5.rst>`_, `Top clock tree over seeds and views <top_clock_tree.rst>`_ and `Release 1.5
<release_1_5.rst>`_, with its rehearsal, `Release 1.5.1 sign-off trial <eco_1_5_1_signoff.rst>`_ and
`Release 1.5.1 <release_1_5_1.rst>`_, which holds the rehearsal, and `Release 1.6 <release_1_6.rst>`_.
``signoff.csv`` holds the figures of the last recorded
sign-off run, which the sign-off command's record check compares against.
