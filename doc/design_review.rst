==========================
Baikonur-CPR design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults they could show, each with a failing case (R1 to R11).
The revised plan was reviewed again, which gave S1 to S6. Every fix below is
in the specification. The last column gives the result of the covering test or run
on the design as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - After an odd number of commits, a fabric reset alone drops the request
       toggle to 0, and the dsp side takes that edge as a commit of the reset
       values. A dsp reset during a pilot-window write clears the receiver,
       which then carries out a write that the bus saw answered with ERROR.
     - serious
     - Each side sees the other's reset through a synchronizer. While it does,
       every last-seen flop follows its synchronizer output, so a reset never
       makes a handshake edge. After a dsp reset the fabric side resends its
       committed copy.
     - bench runs reset_fabric, reset_dsp, reset_min and ahb_pilot
     - passes: runs reset_fabric, reset_dsp, reset_min (also with a random start), ahb_pilot, ahb_protocol
   * - R2
     - The memories have no reset. After a dsp reset O and the fine window sum
       subtract products from before the reset, O settles near zero and the
       phase is lost. A change of W from 32 to 8 leaves 24 cycles of sums that
       are never subtracted, a lasting bias of 3 times the old residual
       (0.3 rad for 0.1 rad).
     - serious
     - Every sliding sum keeps a fill count, restarted by reset and by any
       change of W, W_o, the enable mask or the reference. The fine window is
       preloaded with 4·W·φ0 and subtracts 4·φ0 while it refills. O subtracts
       nothing until W_o new products are in.
     - bench run reset_dsp (phase error checked 200 pilots after the reset),
       bench run config_change (W and W_o changed both ways)
     - passes: runs reset_dsp and config_change equal the model bit for bit
   * - R3
     - Square QAM repeats after a quarter turn, so an estimate pushed past π/4
       locks at the wrong quadrant and stays there. After a reset C_0 = 0 and
       atan2(0, 0) gives an arbitrary first phase.
     - serious
     - Each ψ is reduced modulo π/2 into [-π/4, π/4) before it is summed. No
       phase is sent until O holds one pilot.
     - unit bench fine_tracker_tb (quarter-turn offset forced at its input),
       bench run reset_dsp (first phases after the reset)
     - passes: fine_tracker_tb quarter-turn steps, run reset_dsp
   * - R4
     - With 3 lanes a frame of 16,384 symbols starts in lane 1 or 2, the
       window mean divides by 6W, the streams become 96 bits and every 64-bit
       buffer needs a second macro.
     - serious
     - LANES = 2 is the design point. LANES = 3 is counted at trial synthesis
       only, because the requirements fix widths, macros and frame at 2 lanes.
     - trial synthesis report (cell counts at both settings)
     - done: run record Trial netlist and placement
   * - R5
     - Enabling subcarrier 0 while subcarrier 1 is the reference makes θ jump
       by the offset difference, and a slope built from θ ramps every
       subcarrier by up to π/4 across the interval.
     - serious
     - Each subcarrier and polarization has its own anchor θ_n + φ_n[s,p] and
       its own slope from consecutive anchors.
     - bench run config_change (subcarrier 0 enabled and disabled in traffic,
       offsets of about 1 rad)
     - passes: runs config_change and frame_restart
   * - R6
     - With D_wait = 56 there is one cycle to spare, so two idle cycles in one
       interval, which the valid-only stream allows, put it on the
       extrapolated phase.
     - serious
     - D_wait = 62 and a pilot path of exactly 40 cycles, so up to 6 idle
       cycles per interval keep the interpolated phase.
     - bench run idle_gap (6 idle cycles, and 7 with the status bit expected)
     - passes: run idle_gap
   * - R7
     - The partition was sized from synthesized area. Scan swap, memory hold
       buffers and repair add 8 to 24%, so the routed partition would reach 58
       to 65% against 52%, and the L is derived from it.
     - serious
     - The core is sized from the area after scan, hold buffers and repair.
       The first sizing assumed 8% repair and landed at 50.1%; at RTL freeze
       the growth was measured on the routed partition (3.1% in placement,
       1.8% after) and the core set to 86.994 x 83.160 um.
     - own utilization check on the routed partition (52% within 0.5 points)
     - done: 52.1% routed (release run)
   * - R8
     - A configuration taken when the marker enters the partition reaches the
       slicer about 60 cycles before the first symbol of its frame.
     - minor
     - The configuration travels with the frame as an epoch tag, and each unit
       switches when the frame's first symbol reaches it.
     - bench run config_change (modulation changed in traffic, last symbols
       of the old frame checked)
     - passes: run config_change
   * - R9
     - Building the eight products of each set in parallel, twice per pilot,
       brings the top to about 28,000 cells.
     - minor
     - Each set of eight products shares one complex multiplier over the
       pilot interval.
     - trial synthesis report (cell count of the top)
     - done: 15,514 top cells, 19% over the plan (run record)
   * - R10
     - SDFL scan flops capture on the falling edge, so swapping a rising-edge
       flop for one moves its capture by half a cycle.
     - minor
     - Scan uses SDFH flops only.
     - sign-off checks (scan target script and scan shift simulation)
     - passes: floorplan check and scan shift simulation at both levels
   * - R11
     - A 1.0% share of the IR drop for the partition was five times a typical
       block's own drop, while the top's point-fed mesh carries most of it.
     - minor
     - 2.5% for the top and 0.5% for a partition.
     - sign-off checks (static IR at both levels)
     - passes: sign-off ir at both levels
   * - S1
     - While the window refills after a restart, subtracting the moving
       estimate instead of the value used for the preload leaves the sum off
       by the difference for good.
     - serious
     - Fixed. The preload and every subtraction during the fill use the
       constant φ0 captured at the restart.
     - unit bench fine_tracker_tb, and a model check that S equals the sum of
       the last W entries after the fill
     - passes: fine_tracker_tb, about 3,800 window checks
   * - S2
     - In a fabric reset alone, the toggle and the reset flag cross through
       separate synchronizers. The cleared toggle can arrive first, and the
       dsp side then loads reset values into the running datapath.
     - serious
     - Fixed. The flag goes first, and the toggles and the committed copy are
       held for 4 more fabric cycles before they are cleared.
     - bench runs reset_fabric and reset_min
     - passes: runs reset_fabric and reset_min
   * - S3
     - If the four equalizer valids differ, the pilot reports of the
       subcarriers no longer line up and the joint estimate is formed from
       mismatched pilots.
     - minor
     - Fixed. Identical valids are part of the equalizer interface, a
       mismatch sets STATUS[8], and a missing report contributes zero
       phasors.
     - bench run marker, or a dedicated case
     - passes: run marker (STATUS bit 8 read back)
   * - S4
     - The top and the partitions can apply a new enable mask up to a frame
       apart, so the estimator mixes subcarriers under two configurations.
     - serious
     - Fixed. Pilot reports carry the frame's epoch and the top applies the
       new configuration at pilot 0 of the frame that took it.
     - bench run config_change
     - passes: runs config_change and frame_restart
   * - S5
     - A commit answered with ERROR because of a dsp reset is still carried
       out, because the resend after the reset sends the copy it had already
       written.
     - serious
     - Fixed. The previous committed copy is restored when the commit ends
       with ERROR.
     - bench run reset_dsp
     - passes: run ahb_protocol (dsp reset at 8 offsets into a commit)
   * - S6
     - A reset asserted asynchronously into synchronous-reset logic can land
       in the middle of a cycle and leave a pilot memory write half done.
     - serious
     - Fixed. Assertion is synchronized as well as release, and each minimum
       reset length includes the synchronizer.
     - bench runs reset_dsp, reset_fabric and reset_min
     - partly: sign-off crossings passes; the race itself is not simulated

Changes after RTL freeze
========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - F1
     - The top's own flops were on three dsp_clk chains of 1,068 flops,
       against 728 in a partition chain, so every pattern took 1,068 shift
       cycles on the tester.
     - minor
     - Five dsp_clk chains and one fabric_clk chain for the top's own flops;
       scan_in and scan_out widen to 22 bits, partition chains on 6 to 21.
     - own scan shift check, which fails on an own chain longer than the
       longest partition chain
     - passes: 641 flops at most (release run)
   * - F2
     - The top's memories were clocked 168 ps apart at SS, each by the leaf
       buffer nearest to it. No path needed the skew, and the late memories
       took 290 hold buffers on their inputs.
     - minor
     - Each memory's clock buffer taps the tree buffer that brings it closest
       to the mean arrival of the registers it talks to.
     - own clock-tree check, memories held to the flops' window
     - passes (release run)
   * - F3
     - The partition's timing views were timed on the router's extraction,
       which reads about 14% more wire capacitance than sign-off's; the
       ``pilot_`` clock-to-output arcs hid 5.6 ps of hold at the top.
     - serious
     - The views are timed on a SPEF extracted as sign-off extracts it.
     - own view check against flat timing, 3 ps bound
     - passes (release run)

Weaknesses found later
======================

These came up while building and testing the design. None of them breaks a requirement, but
each is a limit of what the tests show.

* The fabric side holds its toggles for 4 fabric cycles after raising its reset flag, so the
  dsp side sees the flag first. Zero-delay simulation gives the flag and the toggle the same
  synchronizer delay, so a hold of 2 cycles would pass the testbench too. The margin rests on
  the synchronizer depth, not on a test.
* Three mutants survive. Two invert a toggle or a synchronizer stage in the crossings (edge
  detection sees the same edges either way), and one moves the reset value of the pilot-wait
  write pointer (the read pointer follows it at a fixed distance). No test can tell them from
  the design.
* A slow drift of the coarse-corrected residual across ±π/4 pulls the fine estimate towards
  0 for about 100 cycles before it recovers, because ψ is averaged after its reduction modulo
  π/2. The coarse derotator keeps the residual well inside ±π/4, so no case drives it there.
* The estimator's phase-valid flag (STATUS bit 9) and THETA change about 30 cycles later in the
  RTL than in the reference model. The cases read them at least 60 cycles away from a change.
* The AHB slave holds HREADYOUT low during a fabric reset, against the usual convention, so that
  a transfer in the first cycle after the reset is held and not lost.
* The flow's routed timing reads the top's hold at FF 2 to 3 ps better than sign-off at the
  worst ends, and up to 9 ps at an ``eq_`` input register, so the top's 20 ps hold margin leaves
  about 14 ps at sign-off. Release 1.0 put this down to the router's timer on identical
  parasitics. Measured for release 1.1, both timers agree within 0.1 ps on the same SPEF: the
  gap is the router's own extraction, which the flow's routed timing uses where sign-off
  extracts in OpenROAD, and the port budgets' reference register, which the flow picks before
  any parasitics are loaded (Release 1.1 ECO plan, section The hold gap). The ECO's repair
  times sign-off's extraction; the released flow still reports on its own.
* The kit's extraction rules hold one RC corner, so SS, TT and FF time on the same parasitics.
  Minimum and maximum RC are not modelled.
* The top's timing models read its reset inputs 62 to 119 ps optimistic against the routed
  block, because their bound ignores clock latency, which a model's check arc cannot express.
* The partition's sizing script estimates its taps about 10% low, because it does not count the
  end caps of the row pieces beside the memories. The growth figures absorb the difference.

Release 1.1: STATUS write-one-to-clear
======================================

Release 1.1 makes the STATUS sticky bits write-one-to-clear as an ECO on the released top
(interface specification, sections STATUS, Requests that meet and Changes from release 1.0, and
the Release 1.1 ECO plan). The change was reviewed against the released cpr_control,
cpr_status_crossing, cpr_ahb_slave and reset modules, the top constraints, the sign-off
configuration and the testbench. The handshake cases were also simulated on cpr_control with the
plan's equations, at the bench's nominal clocks and with the dsp period at 2.2 times: a STATUS
write with a dsp reset or a fabric reset started in each cycle of its handshake, a write in the
first cycle after each reset, an event in the capture cycle and reads with HWDATA at all ones.
Every outcome was one that the interface specification allows. The planned logic keeps the rule
that no port accepts a transfer while the logic behind it is in reset, and it changes no
released register beyond those that the plan lists. The findings are about what the plan
leaves out. The IDs count within this section.

Findings E1 to E5 come from the review of the ECO plan before it was written down here, and
R1 to R9 from the review of the change and the plan. The results name the ECO's sign-off and
own checks of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 28 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - The bench, the model and the cases still describe release 1.0, and the plan names
       patches for the RTL, the testbench and the model only. On the patched RTL the
       ``ahb_protocol`` run fails at its STATUS write, which it expects answered OKAY with no
       wait state. Case ``marker`` reads STATUS at cycle 1200 expecting 0x300 and at cycle 2000
       expecting 0x280 under mask 0x3FF, so bit 8 must have been cleared by the first read.
       Case ``idle_gap`` expects 0x20F at cycle 3619 and 0x200 at 4119. Both fail once a read
       clears nothing. The model's register side opens a new clearing window after every STATUS
       read, so the STATUS masks of every other case were also computed for clear-on-read.
     - serious
     - The ECO's patches also cover the model's register side (a read clears nothing, and a
       STATUS write clears the bits written 1 whose events all lie before its access window and
       masks a bit with an event inside it), the case generator and every case file regenerated
       from it. The plan lists them beside the RTL patch.
     - ``ahb_protocol`` with the STATUS write expected OKAY after 1 to 12 wait states.
       Regenerated ``marker`` and ``idle_gap`` cases that hold two reads with no write between
       them, where a bit set before the first read must still read 1 in the second, and one
       write of a single bit out of several set. Each regenerated case must fail on the
       released RTL and pass on the patched RTL.
     - passes: the regenerated ``marker``, ``idle_gap``, ``reset_dsp``, ``reset_fabric``, ``reset_min`` and ``frame_restart`` cases and ``ahb_protocol`` fail on the released RTL and pass on the patched RTL (bench, ECO sign-off)
   * - R2
     - The requirements ask for each reset alone and both together at the minimum length, in
       each cycle of a transfer between clocks, from a random start, and for an access in the
       first cycle after each reset ends. The STATUS write is a new transfer of that kind, and
       the interface specification gives its outcome in nine rows on resets. The bench sweeps
       a dsp reset over COMMIT (8 offsets) and PILOT (16) and a fabric reset over COMMIT only,
       and its access in the first cycle after a dsp reset is a STATUS read that may answer OKAY
       or ERROR. A clear applied after the dsp reset has ended, or applied in part after a
       fabric reset, would pass.
     - serious
     - None in the design. The cases in the next column go into the ECO's bench patch.
     - ``ahb_protocol``, with all nine sticky bits set before each write by forcing the status
       inputs of ``u_control`` for one dsp cycle. (a) A dsp reset of ``DSP_RESET_MIN`` started
       0 to 15 dsp cycles after the address phase of a write of 0x0F0, at the nominal clocks and
       at 2.2 times the dsp period: OKAY or ERROR, bits 8:0 read 0 once COMMIT reads 0, and
       events forced after that read 1 forty dsp cycles later. (b) A fabric reset of
       ``FABRIC_RESET_MIN`` started 0 to 9 fabric cycles after the address phase of a write of
       0x0F0: bits 8 and 3:0 still read 1, bits 7:4 read all 0 or all 1, all 0 when the first
       data-phase cycle ended three or more edges before the edge at which the reset takes
       effect (found from ``fabric_rst_seen``), and all 1 when it ended at that edge or later.
       (c) Both resets at their shared minimum at the same offsets: OKAY, ERROR or an abort, and
       bits 8:0 read 0 afterwards. (d) A write of 0x1FF issued with ``issue_now`` in the fabric
       cycle in which ``dsp_rst_n`` rises: ERROR. (e) A write of 0x100 issued with
       ``issue_now`` as a fabric reset alone is released: the address phase held as in
       ``fabric_resets_in_commits``, then OKAY, bit 8 reads 0 and bits 7:0 read 1. (f) Cases
       (a) to (c) again after ``random_start`` with a seed.
     - partly: the sweeps of (a) to (f) are in ``ahb_protocol`` and pass, but the bench cannot see the capture cycle, so a dsp reset between the request and the clear accepts OKAY or ERROR at every offset, and a clear that lands in the first cycles after a dsp reset is hidden by the reset (weaknesses below)
   * - R3
     - The bench drives HWDATA to 0 in every read data phase and cannot place an event in a
       given dsp cycle. A patch that leaves out ``{9{phase_write}}``, so that a STATUS or THETA
       read clears whatever HWDATA holds, passes every test. AHB-Lite lets a master leave the
       last write data on HWDATA during a read, so after a CONFIG write of 0x000F20F1 such a
       read would clear bits 7:4 and 0. A mask bit wired to the wrong sticky bit, and an event
       moved inside the clear term so that the clear wins, also pass. Each survives as a mutant.
     - minor
     - None in the logic, which masks reads correctly. The bench gets the cases in the next
       column.
     - (a) Every STATUS and THETA read in ``ahb_protocol`` with HWDATA at 0xFFFFFFFF in its data
       phase, after all sticky bits are set, and all of them still read 1. (b) For each bit i,
       all bits set, a write of 1 << i, and a read that gives 0x1FF without bit i. (c) For each
       bit i, a write of 1 << i with the event of bit i forced in the dsp cycle in which
       ``u_control.u_status_crossing.capture`` is 1: bit i reads 1. With the event one cycle
       earlier it reads 0, and one cycle later 1.
     - passes: (a) and (b) in ``ahb_protocol``; (c) as a sweep of the event one dsp cycle at a time against a read and a write, per group of bits (7:4, 8, 3:0) and not per bit; mutants of the ECO sign-off
   * - R4
     - The interface specification (section Changes from release 1.0) says the ports are as
       released, but chain 5 grows from 175 to 184 flops and stops inverting. A tester program
       built from the integration notes (section Test, chain 5 with 175 flops, inverting)
       expects ``scan_out[5]`` complemented and 9 cycles early, and fails every pattern on the
       chain. The plan's rule that a chain inverts exactly when its length is odd holds only if
       the new scan connections get no inverter, because the scan shift check counts inverters.
     - minor
     - Add chain 5 (184 flops, not inverting) to the Changes section and to the integration
       notes' chain table, from the scan shift check of the ECO run. The plan gives where the
       nine flops enter the chain, and the stitch and its repair use non-inverting cells only.
     - Scan shift check on the ECO netlist reporting chain 5 with 184 flops, not inverting, and
       the hand-off's scan-chain table equal to the integration notes' table.
     - passes: scan shift check of the ECO layout, chain 5 with 184 flops, not inverting; chain table of the integration notes
   * - R5
     - The plan puts the ``request_clear`` bound into "the ECO's copy of the top constraints"
       in one section and into a constraints file of its own in another. The hand-off builds
       each mode's top SDC from one constraints file. With a separate file, the 1.1 hand-off SDC
       has no bound and no hold exception from ``request_clear`` to ``dsp_clk``, so timing at
       integration takes the nine paths into ``sticky`` as ordinary paths between the two
       clocks with a hold check. The top's timing views and the written-SDC comparison are
       built from the same file.
     - minor
     - The plan settles on one form. The ECO's hand-off and its sign-off configuration (both
       modes) read every constraints file of the ECO, and the top's views are rebuilt from the
       ECO database.
     - The hand-off of the ECO build: both mode SDCs hold the ``request_clear`` bound and its
       hold exception, the written-SDC comparison passes, and timing of the ECO netlist with the
       hand-off func SDC reports the nine paths under the 1.25 ns bound with no hold check.
     - passes: the ECO's constraints stay a file of their own, and the hand-off and the own checks read both files as one; the written-SDC comparison of the 1.1 hand-off passes
   * - R6
     - Detailed routing fills every row before it routes, so the routed top has no free site.
       With every released cell locked, the new cells can only use the sites of removed cells,
       and the patch removes fewer cells than it adds, because ``request_clear`` and its logic
       are new. The new scan flops also need their scan enable on the ``scan_en`` tree, the
       chain is cut at one released flop's scan input or at ``scan_out[5]``, and the clock pins
       join released leaf nets. The ``[frozen]`` exceptions name only the removed cells and the
       new flops, so the frozen check fails on the other changed connections.
     - minor
     - Remove the filler cells before legalization and fill again after it. The exceptions also
       name the fillers if the check counts them, the re-stitched flop or port, and the scan
       enable and clock nets that gain pins, each with its reason.
     - The ECO's sign-off frozen and placement checks pass with ``cells_moved`` at 0 and
       ``cells_added`` within the goal.
     - passes: fillers are removed and placed again and the frozen check does not count them; ``cells_moved`` 0, ``cells_added`` 131 within 245 (ECO sign-off)
   * - R7
     - Step 4 of the plan's definition copies the logic into the database "under new names".
       If the nine flops take new names too, the constraints pattern ``request_clear*``, the
       qualified crossing entry and the equivalence checker's register matching find nothing,
       and sign-off fails on a name that matches nothing.
     - minor
     - New gates and nets get new names. The new flops keep the register names of the patched
       synthesis under ``u_control.u_status_crossing``.
     - The crossings check of the ECO sign-off lists the nine ``request_clear`` flops under the
       qualified entry, and the equivalence check matches them by name.
     - passes: crossings check lists ``request_clear*`` under the qualified entry, equivalence matches the nine flops by name
   * - R8
     - The new flops are placed at the mean position of their connections, all near the status
       crossing, so "the leaf net of the nearest fabric_clk flop" is likely one net for all
       nine. The released fabric tree has 175 sinks within 1.4 ps at SS. Nine more sinks on one
       leaf delay every released flop on it, which can include AHB port registers with a 0 ns
       minimum input delay, while the plan repairs only paths through ECO cells. The new flops
       are port registers themselves, fed from ``ahb_hwdata[8:0]``, and fall under the
       port-register window.
     - note
     - Spread the new sinks over leaf nets by their remaining load, and time every path to and
       from flops on a leaf net that gains sinks, with hold repair allowed there.
     - ECO sign-off timing (clocks and slack), with the ``fabric_clk`` skew and the hold of the
       AHB port registers compared with the release run.
     - partly: the nine sinks share one leaf net, and the ``fabric_clk`` spread at the top's flops rose from 2.9 to 7.0 ps at SS (bound 125 ps); sign-off slack passes at every corner, and the sinks were not spread
   * - R9
     - The interface specification's row on a dsp reset after a write's request toggled rests
       on the minimum dsp reset (specification, section Minimum reset lengths), whose
       derivation has no step for a request that the fabric launches before it sees the reset.
       In 1.1 such a request clears bits, so it must arrive while the reset is held. It does.
       The fabric sees the reset at most 3 fabric cycles after ``dsp_reset_n`` falls, and the
       last request is taken at most 4 dsp cycles later, 12.5 ns at the nominal clocks against
       20 ns. 3 fabric plus 4 dsp cycles stays below the longer of 16 dsp and 8 fabric cycles
       at any clock ratio.
     - note
     - Add the step to the derivation. The minimum stays.
     - Case (a) of R2, whose later offsets launch the write after ``dsp_rst_n`` falls and
       before COMMIT reads 1, with its check that events forced after the reset stay set.
     - done: the step is in the specification, section Minimum reset lengths; case (a) of R2 passes
   * - E1
     - Keeping the clock tree fails on the ECO's own new flops, which are new sinks of the
       tree.
     - serious
     - The ``except`` list of the ECO's frozen check names the nine new flops, which join an
       existing ``fabric_clk`` leaf net as new sinks, and the cells the change removes.
     - frozen check of the ECO sign-off, which also fails on a name that matches no change
     - passes: ``clock_tree`` and ``placement`` with 9 and 28 changes allowed, 0 unmatched
   * - E2
     - A diff by module or cell name cannot define the change in a flat, repaired top.
     - serious
     - The change is defined by registers: both syntheses compared register by register, with
       the new registers cut out, and the input logic of the changed ones traced in the routed
       netlist.
     - equivalence check of the ECO sign-off against the patched synthesis
     - passes: 12 changed and 9 new registers; equiv and rtl checks of the ECO sign-off
   * - E3
     - New flops change chain lengths and, with SDFH, a chain's inversion, and the even-share
       rule limits where they can go.
     - minor
     - The nine flops go on the single ``fabric_clk`` chain, right behind ``request_theta``.
     - scan shift check on the ECO layout and the chain table of the integration notes
     - passes: chain 5 with 184 flops, not inverting
   * - E4
     - An ECO configuration whose files point at the released layout would compare the release
       with itself.
     - minor
     - The ECO configuration's ``files`` name the ECO's outputs under ``build/cpr_top/eco`` and
       ``build/eco``, and its frozen start is the released layout.
     - frozen check reporting the cells added
     - passes: 131 cells added, 28 removed, 279 nets rerouted
   * - E5
     - A STATUS write changes from OKAY without wait to a handshake with ERROR in a dsp reset.
     - minor
     - Listed under Changes from release 1.0 in the interface specification and in the
       integration notes.
     - ``ahb_protocol`` (STATUS write waits and ends OKAY; ERROR during a dsp reset) and
       ``reset_dsp``
     - passes on the patched RTL, fails on the released RTL

Weaknesses of the release 1.1 tests
-----------------------------------

* The bench sets STATUS events only from the pins, so a clear and an event meet in one dsp
  cycle only where the sweep happens to place them. Set-wins is checked per group of bits, at
  the nominal clocks only.
* The bench cannot see the dsp side's capture cycle. A dsp reset between a write's request and
  its clear is accepted with OKAY or ERROR, and a clear that lands in the first cycles after a
  dsp reset cannot be seen, because the reset has already cleared every bit.
* The fabric-reset sweep runs at the nominal clocks only; the sweep at 2.2 times the dsp period
  covers the dsp reset alone.
* A STATUS access cut off by a fabric reset is dropped by the bench master, so its response
  once the reset ends is not checked, as in release 1.0.

Release 1.2: power recovery
===========================

Release 1.2 recovers standard-cell power on the release 1.1 function (specification, section
Power recovery). Findings P1 to P8 come from the review of the release plan before it was
written down; Q1 to Q7 from a review of the Power recovery section and its RTL by an engineer
outside the change, who worked each reset, scan shift and capture, the change between func and
shift, the crossings and the gated lines cycle by cycle. That review ran the locked bench on the
release 1.1 and 1.2 RTL with probes on every gated register group (all twelve runs equal cycle
for cycle), formal proofs of the gated line against a free-running line (20x12, 4x25 and 1x59
words by stages, each first seen failing on a wrong count; 6x59 did not finish in 25 minutes),
four-state runs from X, unit benches of the phase broadcast (100,000 cycles) and the joint
estimator (400,000 cycles, 7,067 messages) against release 1.1, and nine mutants. It found no
functional difference. The results name the release 1.2 run (run record Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 28 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - P1
     - Removing the ECO's files drops the ``request_clear`` bound and its crossing entry.
     - serious
     - The bound and hold exception move into the top's SDC beside the other handshake data,
       and ``request_clear*`` joins the qualified crossing of the top's configuration.
     - Sign-off's crossings, timing and exceptions on the baseline and the release
     - passes (baseline: SIGNOFF PASS at both levels, 14 exceptions at the top)
   * - P2
     - Sign-off's activity hides every gating saving on a new netlist: a new gate has no entry
       in another netlist's activity file.
     - serious
     - Each measure is judged on activity simulated on its own netlist (``make power-window``).
     - Run records of each attempt
     - done: every attempt measured on its own netlists
   * - P3
     - The hold margin needs a post-route repair on sign-off's extraction.
     - serious
     - Stage ``route_repair`` at both levels: sign-off's extraction, constraints read again on
       it, hold and slew repair, incremental routing, again until clean (at most 3 rounds).
     - FF hold at both levels in the release run
     - partition +20.1 ps; top +16.6 ps at sign-off (stage read +20.1): open, see Weaknesses
   * - P4
     - Whole-run power counts set-up time without traffic.
     - serious
     - The project measures the steady window itself, release 1.1 restated in it.
     - ``make power-window`` on the 1.1 build and on the release
     - release 1.1: 46.25 mW in the window against 39.80 mW over the whole run
   * - P5
     - Area changes break 52% utilization and move the top.
     - serious
     - The floorplan sizes the partition core from the netlist; gated lines use one comparison
       of the input and a count, not a comparison of every stage (a first cut with per-stage
       comparators grew the partition die to 7,892 um2, over the 7,700 um2 goal).
     - Utilization, channel, outline and IR checks in the release run
     - passes: 52.2%, die 7,593 um2, channels 11.664 to 11.880 um, IR 0.31% / 2.24%
   * - P6
     - The power table cannot fail.
     - minor
     - ``power-targets`` holds the figures to the release's targets and is one of the own
       checks.
     - ``check-power-targets-negative`` (release 1.1 measured against itself must fail)
     - rejects as it must
   * - P7
     - The locked bench is full.
     - minor
     - New tests in a bench file of their own (tb/power).
     - ``[[extra_bench]]`` of both configurations
     - see Q5
   * - P8
     - Group change shares need a simulation, not a per-pin activity file.
     - minor
     - ``make gating-table`` counts them with a monitor on the RTL run.
     - Gating table
     - done; its estimate-line row was wrong (Q1)
   * - Q1
     - G2 gated the final corrector's estimate line on changes, but its 240 registers change in
       95.8% of the window's cycles (the gating table gave 0.1%), so the gate saved about
       0.05 mW.
     - serious
     - The taps are read only for W = 8 and 16. The line is clocked from a word with such a
       window entering until 22 cycles after the last one; at W = 32 it holds still. Every tap
       that is read equals release 1.1's.
     - Bench runs ``qam16_noise`` (W = 16) and ``config_change``; window power
     - passes; the gate stays shut in the workload window
   * - Q2
     - The planned measures did not reach 10%: 4.2 mW by the plan's figures, about 3.3 mW by
       the measured shares, against 4.63 mW needed. The offset-slot, anchor and CORDIC gates had
       no plan row.
     - serious
     - Q1's fix; G7 and G8 in the plan with their reasons; the enable multiplexers behind every
       new gate removed (fewer cells, less shift power).
     - ``power-targets`` in the release run
     - passes: 0.873 of release 1.1, all five targets met
   * - Q3
     - The scan shift check held the resets asserted, and every new gate opens in reset, so a
       gate with its test enable tied low passed.
     - serious
     - The check shifts with the resets released and asserted, both must pass; a netlist with
       every ICG's SE tied low must be rejected.
     - ``check-scan-shift``, ``checks-negative``
     - passes; with one partition gate spoiled the check now fails (736 wrong bits)
   * - Q4
     - Tag-line savings vanish on legal traffic with idle words: in ``qam16_noise`` the
       pilot-wait tag gate is open 70.7% of the window.
     - minor
     - None: the release targets are measured on the workload, which has none. The dependence
       is stated in the specification; a separate ungated valid line would keep the saving.
     - Specification, section Power recovery
     - stated
   * - Q5
     - The locked bench cannot show the gate rules (it ties ``test_mode`` low), and mutants that
       only keep a gate open longer survive.
     - minor
     - A bench of its own (tb/power) checks each gated line's gate against an independent model
       of when it must be open or shut, and adds a marker case.
     - ``[[extra_bench]]`` runs and mutants in the release run
     - passes for the gated lines; the estimate line's window gate keeps survivors (Weaknesses)
   * - Q6
     - The new gates' enables are not observed by scan: ``test_mode`` opens every gate in
       capture, where the load enables they replace were observed.
     - minor
     - None in release 1.2; the loss (about 40 enable terms at the top, 5 in each partition)
       stood in the specification, section Scan. Release 1.4 takes the gates' test enable
       from ``scan_en`` (section Release 1.4, B4 and W4).
     - Specification; from release 1.4 the scan capture check
     - closed in release 1.4
   * - Q7
     - Nothing told the integrator to reset after scan; a gated line that scan leaves uneven
       keeps its contents in func mode until its input changes.
     - minor
     - The interface specification requires both resets after scan before func traffic.
     - Interface specification, section Ports of cpr_top
     - stated

Weaknesses of the release 1.2 tests
-----------------------------------

* Mutants of the estimate line's window gate survive in the release run (its reset term, the
  count's nonzero term in partition 2, two bits of its count). Some only keep the gate open; the
  others would change outputs only for W = 8 or 16 on a subcarrier that the benches do not run at
  that window. A run of each short window on every subcarrier is missing from tb/power.
* A bit of the tag lines' count (``in_flight - 1``, bit 2) survives because it only reorders the
  count; the gate opens and shuts in the same cycles.
* The top's FF hold on the stream input ports reads 3.5 ps better in the post-route repair's
  session of three corners than at sign-off, so that repair left +16.6 ps there against its 20 ps
  margin.
* The gating table misread the estimate line's change share (0.1% against 95.8%); its other rows
  agree with the review's probes.

Release 1.3: 900 MHz speed grade
================================

Release 1.3 adds a 900 MHz grade built from the same sources (specification, section Speed
grade) and closes two open items of release 1.2. The plan was reviewed once before it was written
down, which gave S1 to S5 (numbered within this release). The Speed grade section was then
reviewed by an engineer outside it, who worked FF hold with more LVT cells, scan shift, the
change between func and shift, the crossings at the new period, the static drop and the slot on
the grade's first build and trial sign-off; that review gave T1 to T8. The results name the
release 1.3 run (run record Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 28 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - The locked bench runs ``fabric_clk`` at twice the dsp period, so a grade that describes
       the fabric at 2.5 ns fails its bench and power checks.
     - serious
     - The grade's design description and SDC time ``fabric_clk`` at 2.222 ns, with the reason
       beside the constraint; a bench of its own runs the crossings at the product's ratio.
     - ``tb/ratio`` as an extra bench of the grade's top; the locked bench at 1.111 ns
     - passes: the locked bench 16 of 16 at 1.111 ns; tb/ratio 8 of 8
   * - S2
     - The grade's targets in unlocked files fail the lock check, and scaled port budgets give
       away the neighbours' margins.
     - serious
     - The grade's limits are locked; the top's port budgets stay absolute (500, 625 and
       1,250 ps).
     - ``lock`` and ``sdc`` at both grade levels
     - passes
   * - S3
     - The floorplan scripts redraw the outline, and release 1.2's exact outline leaves about
       21.6 um2 per partition.
     - serious
     - The slot of the locked goals; the area left is measured at every attempt (run record
       900 MHz grade). The partition keeps release 1.2's height and takes its width from the
       area (T3).
     - ``goals`` at both grade levels; utilization and channel checks
     - passes: partition die 7,676 um2 (24 left), top box 72,907 um2 (594 left)
   * - S4
     - A shared RTL change can break the 800 MHz grade's scan shift target (60 uW of margin).
     - serious
     - No RTL change was needed: the grade met 1.111 ns after the tree on release 1.2's RTL.
     - ``power-targets`` on the 800 MHz grade in the release run
     - passes: 5 of 5 targets, block 0.876 of release 1.1
   * - S5
     - The clock tree check leaves the top about 7 ps of skew room at 1.111 ns.
     - minor
     - No useful skew was used at either level; the trees are built as at 800 MHz.
     - ``clocks`` at sign-off; ``check-clock-tree`` at both grades
     - passes: top skew 37.5 ps at SS (bound 55)
   * - T1
     - The ratio bench the plan named did not exist, so the product's 9 to 4 ratio was never
       simulated; the locked bench cannot stand in for it, since its resets count only their
       own clock (16 dsp edges are 17.8 ns at 1.111 ns against the 20 ns minimum).
     - serious
     - ``tb/ratio``: both periods free (1.111 and 2.5 ns by default), edges never shared, each
       reset held for its minimum in both clocks, the locked cases and directed crossing tests.
     - Extra bench of ``cpr_top_900``, in its coverage and mutant runs
     - passes: 8 of 8 runs; kills the config crossing toggle mutant at the grade's top
   * - T2
     - At 1.111 ns the bench's dsp half period (0.5555 ns) rounds to 0.556 ns under its 1 ps
       precision while the fabric's 1.111 ns is exact, so the clocks drift 2 ps a fabric cycle
       and share an edge every 618 ns.
     - serious
     - None in the design: the bench is locked. The drift was shown not to cause the gate-level
       failure of ``ahb_protocol`` at seed 2 (see U1), which also fails at exact ratios.
       ``tb/ratio`` places its edges on whole picoseconds.
     - Weaknesses below
     - listed
   * - T3
     - The grade's partition grew two rows (85.86 um), which moved 266 of the top's west-edge
       pins by 0.144 to 0.288 um, and it routed at 52.43% to 52.5% against the 52% +/- 0.5 band.
     - serious
     - The partition keeps release 1.2's 308 rows and takes its width from the area, with the
       grade's measured growth, sized for 52.2% to stay in the slot.
     - ``pin_moves`` in the grade's hand-off; ``check-utilization``, ``check-channels``
     - passes: 52.1%, channels 11.880 to 11.988 um, no west pin moved
   * - T4
     - The grid with M7 straps 5.4 um apart had been tried only under an existing route, with no
       record, and release 1.2's records no longer describe what the sources build.
     - serious
     - Both grades are rebuilt and signed off with the new grid in the release run, and the
       drop is recorded.
     - ``ir``, ``routing``, ``drc``, ``slack`` at all four levels
     - passes: drop 2.06% (VDD) and 1.78% (VSS) at 900 MHz, 1.83% and 1.57% at 800 MHz
   * - T5
     - The post-route repair and sign-off disagreed on port hold: 30.0/24.8/20.0 ps in the
       repair against 21.1/19.5/17.4 ps at sign-off on ``eq_sc2_data[3]`` (SS/TT/FF).
     - minor
     - The Vt recovery leaves the clock network alone, each corner's constraints are taken in
       a session of that corner alone, and hold is repaired to 20.5 ps.
     - The release run's repair log against sign-off at every corner
     - passes at FF (top 20.6 / 20.6 ps at 900 MHz, 20.6 / 20.5 ps at 800 MHz) and within 0.5 ps elsewhere, but the 900 MHz top at SS, where the repair reads 2.3 ps less than sign-off
   * - T6
     - The partitions' scan chains cross the top and are timed in func mode at 1.111 ns with
       the 500 ps port budget; in and out they were the grade's only misses after the tree
       (-36.5 and -27.6 ps).
     - minor
     - None: the repair closes them and sign-off times them; an exception would need its own
       proof. The specification states both directions.
     - ``slack`` at the grade's top
     - passes
   * - T7
     - The synchronizers' settling slack has no stated minimum, and it fell from 1,038 ps to
       797 ps on the dsp side, more than the period did.
     - minor
     - A minimum of half the receiving clock's period at SS, held by an own check at both grades.
     - ``check-settling``
     - passes: worst 819 ps (0.737) at 900 MHz, 971 ps (0.777) at 800 MHz
   * - T8
     - The grade's figures were missing outside section Speed grade (clocking, budgets, resets,
       the interface, the integration notes), and the hand-off SDC times the fabric at 2.222 ns.
     - minor
     - Each section names the grade's figures; the integration notes have a section of the
       grade with its generated tables and a note on the fabric clock.
     - ``integration_tables`` in the grade's hand-off
     - passes after ``make integration-notes``
   * - U1
     - Sign-off's gate-level run of the grade fails ``ahb_protocol`` at seed 2: the locked
       STATUS test sends one word on subcarriers 1 to 3 after its random traffic stops and
       expects no event, but when the traffic stops on a pilot position (one stop in 16) that
       word is a pilot, and the specification makes each partition extrapolate and set its
       STATUS bit. Release 1.2's bench fails the same way at 1.25 ns with seed 4, which
       sign-off does not run.
     - serious
     - None in the design, which follows the specification. The bench is locked, so the item
       stands in the pending list; a directed test checks both cases.
     - ``tb/status``; ``signoff/pending``
     - open (pending); tb/status passes
   * - U2
     - Release 1.2's top read FF hold +20.1 ps on ``eq_sc0_data[51]`` in the post-route repair
       and +16.6 ps at sign-off. The Vt recovery had swapped 83 clock-tree buffers of the top to
       RVT after the constraints took their reference register, and a session of three corners
       takes one reference register for all of them.
     - serious
     - As T5.
     - The release run's repair log against sign-off
     - passes, as T5
   * - U3
     - Mutants of the estimate line's window gate survived release 1.2 (its reset term, two bits
       of its count, its count's nonzero term in partition 2).
     - minor
     - ``tb/window`` runs W = 8, 16 and 32 in steps on every subcarrier and holds each gate to
       the model's open and shut edges.
     - Mutants in the release run
     - passes: partition 29 of 30 and 19 of 20 control at both grades
   * - U4
     - Bit 2 of the tag lines' ``in_flight - 1`` survives as a mutant.
     - minor
     - None: the count is loaded with 24 or 58 and read only as nonzero. With the bit inverted a
       count of 8q + r steps r through 3, 6, 1, 4, 7, 2, 5, 0 within its block of eight and
       still reaches zero after exactly as many cycles from any even r; both loads are even, so
       the gate opens and shuts in the same cycles and no output can change.
     - Argument, stepped for both loads
     - cannot be killed

Weaknesses of the release 1.3 tests
-----------------------------------

* The locked bench's STATUS test fails whenever its random traffic stops on a pilot position
  (U1). Sign-off runs seeds 1 to 3, so the 800 MHz grade passes by its draw and the 900 MHz
  grade fails at seed 2.
* At 1.111 ns the locked bench's clocks drift against each other (T2), so its 2:1 runs of the
  crossings see changing phases; tb/ratio covers the product's ratio on whole picoseconds.
* The reference model's EPOCH register counts commits since the last fabric reset and ignores
  resends, where the interface specification returns the dsp side's epoch; tb/ratio expects the
  specification's value and no locked case reads EPOCH after a fabric reset and a resend.
* Extra benches count for mutants in these runs but not at a release, where the design's own
  bench binds: 93.3% and 75% (partition), 90.0% or 93.3% and 95% (top).
* Two crossing toggles survive at the 800 MHz top; no zero-delay simulation can show them, and
  the crossings check covers their structure.

Release 1.3.1: the bench corrected, the 900 MHz grade signed off
================================================================

Release 1.3.1 corrects the top bench, whose STATUS test left the 900 MHz grade open in release
1.3, and closes the open items of that release. The RTL did not change. The findings below come
from the release's own work (run records Top bench corrections for release 1.3.1 and Post-route
repair against sign-off); the results name the release 1.3.1 run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 28 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - V1
     - The bench's STATUS test expected only the valid mismatch bit after its lone word on
       subcarriers 1 to 3 (U1). One traffic stop in 16 puts that word on a pilot, where the
       partitions extrapolate; 7 of 1,656 runs of a seed sweep failed so.
     - serious
     - The bench follows each subcarrier's frame count from the words it sends and expects
       0x10E on a pilot and 0x100 off it; a directed case sends both in every ``ahb_protocol``
       run.
     - ``ahb_protocol`` at every start of ``bench`` and ``gatesim``; ``runs/seed_sweep.py``
     - passes: bench and gate-level runs (24 of 24) at all four levels in the release run;
       1,656 runs of the sweep, none failing
   * - V2
     - At 1.111 ns the bench's dsp half period rounded to 556 ps, so ``dsp_clk`` ran at
       1112 ps against a 2222 ps ``fabric_clk`` and their edges met (T2).
     - serious
     - Both clocks step on a grid of hundredths of the dsp period, each edge rounded on its own
       (1111 ps as 556 + 555); a clock check in the bench fails any run whose periods or phase
       move or whose edges come closer than 0.04 of a dsp period.
     - The clock check in every run, at both grades
     - passes: 1111 and 2222 ps exact over 50,993 fabric periods of ``ahb_protocol``
   * - V3
     - The reference model's EPOCH counted commits since the fabric reset and ignored resends,
       where the interface specification returns the epoch of the dsp side's last acknowledge.
     - minor
     - The model follows the specification and the RTL; every locked case regenerates
       byte-identical. A new case reads EPOCH after commits, a fabric reset and a resend.
     - ``epoch_resend`` after ``reset_fabric``; ``check_model.py`` (its EPOCH check fails on the
       old model)
     - passes at all four levels in the release run
   * - V4
     - The specification's section Both resets said the fabric resends when ``fabric_rst_n``
       is released first (EPOCH 1). The RTL cancels the resend whenever a fabric reset overlaps
       a dsp reset, so EPOCH reads 0 in either order.
     - minor
     - The specification follows the RTL: the resend would carry the reset value that the
       datapath already holds, and the locked cases had checked the RTL's behaviour at
       power-on all along. An RTL built to the old text fails the new case.
     - ``epoch_resend``: both resets in either release order, EPOCH read before and after a
       commit
     - passes at all four levels in the release run
   * - V5
     - Extra benches do not count at a release, and the window steps, the STATUS cases at a
       pilot, the early markers 512 words apart and commits off the 2:1 phase ran only in them.
       The bench alone left 28 and 15 of 30 and 20 at the partition, 27 and 19 at the top.
     - serious
     - A run may load a second case after its own (the bench has the twelve runs sign-off
       allows): ``window_steps`` after ``config_change``, ``epoch_resend`` after
       ``reset_fabric``, ``marker_drain`` after ``marker``; commits at a 2.2 times dsp period
       after ``ahb_pilot``; the STATUS cases in ``ahb_protocol``. The twelve runs take 5 to 7 s.
     - Coverage and mutants of the bench alone at all four levels; ``--release`` on the build
     - passes: the bench alone catches 29 of 30 and 17 of 20 at the partition, 29 and 19 at the
       top, at both grades
   * - V6
     - The post-route repair took its corner constraints in the place-and-route tool, whose clock
       arrivals differ from sign-off's timer by hundredths of a picosecond, and took another
       near-tied reference register for the port budgets at the 900 MHz top (hold 30.1 against
       32.4 ps at SS). Re-reading a corner's constraints also kept the earlier port delays, which
       hid a 1.9 ps optimistic TT figure (T5, U2).
     - minor
     - The corner sessions run in sign-off's timer, and a mode's port delays are removed before
       its constraints are read again.
     - The release run's repair log against sign-off at every corner of both grades
     - passes: hold repair / sign-off at SS, TT and FF within 0.1 ps at every level and grade
       (900 MHz top 36.6 / 36.5, 28.3 / 28.4, 20.6 / 20.6 ps)
   * - V7
     - Survivors of the bench alone: the pilot-wait buffer's write pointer reset to 4 (1), the
       estimate gate's reset term (95), the tag lines' nonzero term (97, 103), a count bit of the
       tag lines (98, U4), the status request's second synchronizer stage inverted (21).
     - minor
     - None. The read pointer is the write pointer plus 3, so any start gives the same delay,
       and rows not yet written travel with invalid tags (1). The estimate line is shifted at
       least 12 times before a tap is read, so a gate shut in reset changes no output (95);
       ``tb/window`` holds the gate to the model's edges. A gate held open reloads equal values
       and costs only power (97, 103); ``tb/power``'s drain check sees it. U4 stands for 98.
       The request is detected as a difference between the synchronizer and its delayed copy,
       which an inversion of both leaves alone once reset has acted (21).
     - Arguments; the extra benches named
     - cannot be killed by a bench that watches only the ports
   * - V8
     - The 800 MHz grade's block power in scan shift at TT came out at 9.499 mW, 1.001 of release
       1.1 against the bound of 1.00 (release 1.3: 0.998). The top's placement, fed by a
       partition view that changed with V6, has 7.4% more wire and 258 more setup buffers.
     - serious
     - None in this release. Downsizing by slack in the post-route repair recovered 8 of the
       33 uW; a fix has to bring the top's wire back, and any change that moves the partition
       view can move the top's placement by this much.
     - ``power-targets`` on the 800 MHz grade
     - fails: 9.499 mW (bound 9.487 mW); the other four targets met

Weaknesses of the release 1.3.1 tests
-------------------------------------

* The STATUS set-wins table in ``ahb_protocol`` assumes a fixed phase between the clocks. At a
  period that is not a grade's (1.2505 ns) the unmutated design fails it ("the read returned
  events up to -59 cycles on, the write kept them from -60"). Sign-off runs only the grades'
  exact periods, where the phase is fixed.
* At the bench's exact 2:1 ratio crossing faults can hide; only the commits at 2.2 times the
  dsp period and ``tb/ratio`` (the product's 9 to 4 ratio, an extra bench) move the phase.
* The simulator takes ``$realtime`` as whole nanoseconds inside a product; the clock generator
  copies it into a variable first, and any new product with ``$realtime`` in the benches would
  be wrong.
* ``epoch_resend`` does not place resets in the synchronizers' window, where the specification
  leaves the resend to them and the model masks EPOCH.
* Two branches of the top stay uncovered by the bench alone: the AHB slave's ``default`` state
  (reached only by unused state codes) and the hold arm of the configuration snapshot (behind a
  clock gate). Coverage passes at 99.8% of lines and 99.7% of branches.

Release 1.4: spare cells, gate enables under scan, the shift target
===================================================================

Release 1.4 is the last base-layer release before tape-out. It adds spare cells for
metal-only changes, takes every clock gate's test enable from ``scan_en`` so that the gates'
enables are observed in scan capture, brings the top's placement back so that the 800 MHz
grade's shift power target is met again, rebuilds the back end by content, and lets the top
bench's fabric clock walk through every phase. The function at every port is release 1.3.1's.
B1 to B9 are the findings of the plan review, the others come from the release's own work (run
records Top placement against small changes of the partition's view, Scan capture through the
clock gates, Top bench clocks off the exact ratio, Back-end stages rebuilt by content and
Release 1.4); the results name the release 1.4 run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 28 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - B1
     - The 800 MHz shift target had no room for spare cells: 9.499 mW against 9.487 mW, and a
       clocked spare flop costs about 0.3 uW in shift, four times over in the partitions.
     - serious
     - The top's wire is brought back (W1, W2), the spare flops are kept to 2 a partition and
       4 at the top, and the specification, section Spare cells, gives their cost by the
       release 1.2 method (11.5 uW, of which the flops are 3.6 uW). The analysis was not
       corrected for constant nets, so release 1.1's baseline stands.
     - ``power-targets`` on the 800 MHz grade
     - met: 9.408 mW (0.992 of 9.487); func block 0.868, partition 0.879, top 0.820, SS leakage 0.756
   * - B2
     - Spare flops with tied clocks break the scan swap and stitch, a scan flop added later
       fails the shift check, a plain flop leaves the block short of full scan, and a CI-only
       exclusion of ``constrained`` would pass CI while the levels fail.
     - serious
     - Spare flops are the design's own flop master, placed before the swap with their clock
       on ``dsp_clk``, so they are swapped, stitched and clocked from their region's tree. No
       exclusion; a changed reset value is a gate on D.
     - Sign-off's constrained, structure, equiv and lvs; ``check-scan-shift``,
       ``check-spare-cells``; CI's early runs
     - passes at all four levels; chains 732, 732, 732, 731 in the partition and 644 at most at the top, every scan flop chained; CI's early runs pass
   * - B3
     - The set-wins check catches a clear-wins update only at a fixed phase, and a stuck-0 on
       one event term slips through a check that accepts any outcome in a free window.
     - serious
     - Off the exact ratio the bench issues the read and the write at one measured phase, so
       the check stays exact. Two faults: a clear-wins patch and a stuck marker-error term.
     - ``[[fault]]`` entries of both tops; ``ahb_protocol``'s set-wins sweeps
     - both faults caught at both tops (``ahb_protocol`` at 2.513 and 2.5 ns)
   * - B4
     - Moving the gates' test enable to ``scan_en`` leaves ``test_mode`` unread, its case
       analysis matching nothing, and the locked power bench binding it.
     - serious
     - ``test_mode`` is removed at both levels (interface specification, Changes from release
       1.3.1); the power bench's check and bind call the wrapper port ``test_enable``, their
       only change.
     - Sign-off's lock, structure and exceptions
     - passes at all four levels; LOCK PASS with the power bench released
   * - B5
     - The frozen partition die leaves only the utilization band for spare cells: about 19 um2
       at 800 MHz and 26 um2 at 900 MHz.
     - serious
     - The core is frozen at release 1.3.1's in the partition's settings, and the spare cells
       take 3.9 um2 of the band, which leaves room for the repair's scatter.
     - ``check-utilization`` of the release run
     - 52.2% at both grades (band 51.5 to 52.5%)
   * - B6
     - With ``scan_en`` held in both modes no path from it is timed, so the shift-to-capture
       edges at the scan-enable pins are timed nowhere.
     - minor
     - In shift ``scan_en`` is an input of ``dsp_clk`` with the scan inputs' budget and no
       case analysis; the power sessions hold it at 1, as scan shift does.
     - Sign-off's slack in shift mode; the routed shift report's ``scan_en`` section
     - passes: shift setup at SS +8.76 ns partition, +0.82 ns top; flat ``scan_en`` to a partition gate +8.23 ns
   * - B7
     - One pair of placements within 2% shows no stability: a 0.02% change of the top's
       netlist had moved HPWL by 8.1%.
     - minor
     - Three placements of this release's top against the routed views of releases 1.3, 1.3.1
       and 1.2, judged by HPWL, setup after the tree, repair buffers and shift power.
     - Run record Top placement against small changes of the partition's view
     - 167.1, 168.0 and 170.6 mm (2.1% apart, the release 1.2 view 0.1 point over); no setup
       buffers after the tree in any; shift power of the release 1.2 view's top 58 to 63 uW
       above the others, from its clock tree (W3)
   * - B8
     - A recording run does not compare, and ``--release`` compares against the table just
       written, so the 900 MHz grade's figures were never held to release 1.3.1's.
     - minor
     - The release run's figures of both grades are compared with release 1.3.1's run table
       before the table is committed, and each difference beyond its 2% is explained.
     - Run record Release 1.4
     - ten figures beyond 2%, each explained in the run record (exceptions, endpoints, top wire); every slack, area and power figure within
   * - B9
     - The kit has no mux cell.
     - minor
     - A spare group holds an AO22 and inverters, which make a 2:1 mux with its select.
     - Specification, section Spare cells
     - stated
   * - W1
     - The top's placement followed small changes of the partition view: the first placement
       put the joint estimator beside its memories in one build and spread it over the lower
       partitions in the next.
     - serious
     - The first placement keeps the joint estimator, pilot demodulation and AHB slave to the
       arm east of ``u_partition0``; the region goes before the timing-driven pass.
     - Run record Top placement; the release run's HPWL
     - global placement 169.2 mm (800 MHz) and 172.4 mm (900 MHz)
   * - W2
     - After the tree the setup repair buffered the whole top (about 280 buffers in, 150 out)
       when sizing left one end short of its own aim, 16 ps over the margin, in 3 of 6 runs.
       In the first integrated build one scan output 5 ps under the margin did the same
       (399 buffers).
     - serious
     - The top sizes first, mends what is left a few cells at a time, and runs the full repair
       only for what that leaves. Each chain ends on its flop nearest the scan output pin,
       which took the partition's worst scan output arc from 477 to 374 ps.
     - The release run's clock-tree log
     - no setup buffers after the tree at either grade (sizing left +29.9 and +10.7 ps)
   * - W3
     - The clock tree builder's own scatter: the top's tree took 249 to 387 ``dsp_clk``
       buffers over six placements, and the largest cost 50 uW of shift power.
     - minor
     - None in this release. A skew bound that let the builder use fewer buffers would clash
       with the 5% skew check at 900 MHz.
     - Run record Top placement
     - open
   * - W4
     - Two gates of the top could not be seen shut in capture: their registers repeated the
       gate's condition (``else if (config_write)``, ``else if (take)``), so with the enable at
       0 every D equalled its flop, and a stuck-at-1 enable was untestable.
     - serious
     - The configuration registers behind those gates load on every gated edge; the outputs are
       unchanged cycle for cycle, and the coverage exclusion of the hold arm went with it.
     - ``check-scan-capture`` at the top; bench
     - 37 of 37 gates at the top and 6 of 6 in the partition exercised both ways, at both grades; bench passes
   * - W5
     - With ``scan_en`` free in shift, a second input delay on ``fabric_clk`` counts from the
       fabric tree's arrival, about 250 ps ahead of ``dsp_clk``'s, and failed shift hold by
       126 ps; the reset crossings, entered for func mode only, failed in shift.
     - minor
     - One delay on ``dsp_clk``, since both clocks run at 10 ns in phase in shift. The reset
       crossing entries hold in every mode.
     - Sign-off's slack and crossings in shift mode
     - passes at all four levels
   * - W6
     - Sign-off's structure check reads no constant output in the spare cells, because their
       gate outputs drive no net, and an ``[[allow]]`` that matches no finding fails.
     - minor
     - No ``[[allow]]`` entry; ``check-spare-cells`` checks every group's ties and open
       outputs.
     - Sign-off's structure; ``check-spare-cells``
     - passes at all four levels; ``check-spare-cells`` passes and rejects an untied input
   * - W7
     - The partition's views were written with ``scan_en`` held at 0 and carried no check on it,
       so the top's shift timing through them stopped at the partition pin; the view check read
       them 218 ps optimistic at SS on the scan pins (281 ps at 900 MHz).
     - serious
     - The views are written with ``scan_en`` free; the top's func mode holds it at 0 at its port.
       Fixed after the release run (b5b4285, 14e2842).
     - ``check-view-timing``
     - fails in the release run at both grades; passes with the fixed views on both grades'
       release layouts (+0.8 and +0.3 ps at most), which leave the 800 MHz layouts byte for
       byte the same; closed by the release 1.5 run on 8c3e222, which passes at both grades
       (+0.6 and +0.2 ps, ``scan_en`` timed as a group of its own)
   * - W8
     - The content rule of the power window left its recipe reading ``$<``, now the input stamp,
       so ``power-window`` found no steady window and the power targets did not run.
     - serious
     - The recipe reads the workload log by name (0ab0e09).
     - ``power-targets``, ``power-window``
     - failed in the release run; with the fix alone on the release build, both grades' power
       window passes and the five targets are met; closed by the release 1.5 run on 8c3e222, in
       which the power window passes at both grades and the five targets are met

Q6 of release 1.2 (the gates' enables not observed by scan) is closed by W4 and the scan
capture check: at both levels of both grades every clock gate is seen deciding its flops'
capture with its enable at 1 and at 0.

Weaknesses of the release 1.4 tests
-----------------------------------

* The scan capture and shift checks run the netlists in zero delay, so the edges of ``scan_en``
  between shift and capture rest on sign-off's timing in shift mode. They run in Verilator with
  the kit's cells, as the shift check always has, not in the simulator of the Tools table.
* Memory outputs are free in the capture check's solver and take what the simulation gives;
  the partitions' outputs at the top are loaded freely, which holds because each comes from a
  flop (the script checks it).
* The partition configurations run the bench at the exact ratio only; the phase walks only in
  the top configurations' second cases.
* Two checks of the bench's new code were not seen to fail: the issue at the measured phase
  and the bound on the wait for it.
* The shift analysis charges the spare gates' tied nets at the shift rate (8.0 uW of the spare
  cells' 11.5 uW), which a tester's patterns would not toggle.
* There is no spare flop on ``fabric_clk``: a register bit in the AHB-Lite domain needs new base
  layers.

Release 1.5: the tape-out base
==============================

Release 1.5 is the base that tape-out takes its base layers from. It adds spare flops on
``fabric_clk``, moves the scan shift and capture checks into the simulator of the tools table,
builds the top's ``dsp_clk`` tree to a fixed leaf structure so that it holds still between
placements, and gives the top's hand-off models the ``scan_en`` checks that the partition's
views gained after release 1.4. The function at every port in func mode is release 1.4's. C1 to
C4 are the findings of the plan review, the others come from the release's own work (run records
Spare flops on fabric_clk for release 1.5, Top clock tree over seeds and views, and Release 1.5,
which holds the rehearsal); the results name the release run on 8c3e222 where they say so, and
the rehearsal on c41293d otherwise. The release run's layouts and record are the rehearsal's,
byte for byte and digit for digit.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 28 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - C1
     - One pass of the release sequence takes 2.6 to 3.2 hours, so a plan that repeats it after
       any failure needs more than the six hours in which work must land, and a first pass
       fails more often than not.
     - serious
     - Sections 1 to 3 land first with their records. The sequence is rehearsed on the
       candidate commit in a kept build folder until every check passes, and the clean recorded
       run starts a session with nothing else running.
     - Run record Release 1.5: the rehearsal and the clean run
     - release run on 8c3e222 from an empty build folder at the start of a session: SIGNOFF PASS at all four levels, every own check passed at both grades, ``make handoff`` passed, ``--release`` PASS at all four levels (30, 31, 30 and 31 passed); the rehearsal on c41293d had passed before it
   * - C2
     - One placement per view passes the tree test with nothing fixed: the builder gave 323,
       297 and 309 buffers on three views, but 249 to 314 over seeds on two of them, and the
       900 MHz top was not tested although its skew bound is 55.6 ps.
     - serious
     - The top's leaves hold at most 32 registers of one gate within 80 um, driven by BUFx12
       at 50 ps slew, under a skew limit of 55 ps (specification, section Clocking). Placer
       seeds 1 to 3 on five views, both grades, with bounds on the spread of buffers and of
       shift power.
     - Run record Top clock tree over seeds and views
     - missed: 165 to 209 ``dsp_clk`` buffers at 800 MHz (23.6% of the mean) and 187 to 209 at 900 MHz (11.1%), 800 MHz shift spread 27.0 uW; skew and 900 MHz shift spread met; a trunk set by the flow, leaves placed by the flow and a tree built whole by the flow were tried and not kept; the release keeps the builder's tree to fixed leaves
   * - C3
     - The fabric chain grows with the fabric spare flops, and an odd count makes it invert, so
       ``scan_out[5]`` changes in shift.
     - minor
     - Chain 5's length (187 flops) and inversion are listed in the interface specification,
       section Changes from release 1.4, and under the integration notes' scan table; the other
       21 chains keep their lengths.
     - ``check-scan-shift``; interface specification
     - ``check-scan-shift`` passes at both grades in the rehearsal with chain 5 at 187 flops, inverting, and every other chain at its release 1.4 length
   * - C4
     - The top's hand-off models were written from func-mode constraints that hold ``scan_en``
       at 0, so chip integration saw no check on it at the top.
     - minor
     - The top's models are written with ``scan_en`` free; the integration notes say that the
       chip's functional constraints apply the constant. The hand-off's model comparison times
       shift mode and fails on a model without the checks.
     - Hand-off model comparison; ``make handoff``
     - both levels carry ``scan_en`` setup and hold at SS, TT and FF; the comparison passes (model at most 3.0 ps better) and rejects a model without the checks
   * - D1
     - The view check put ``scan_in``, ``scan_out`` and ``scan_en`` in one group, so a
       ``scan_in`` path hid ``scan_en``'s: split out, the partition views read ``scan_en``'s
       hold in shift 6.4 to 9.2 ps optimistic against flat timing, over the 3 ps bound. The
       pin's net runs across the partition behind about 1.3 kohm, and the view lumps its 21.4
       fF at the pin, so the top's driver read about 9 ps late.
     - serious
     - The view check times ``scan_en`` as a group of its own. Each view gives the pin its
       net's near capacitance as the lower bound of its load, so early delays cannot read
       late, and the top drives each partition's ``scan_en`` from a BUFx24 of its own at the
       pin. The partition's layout is unchanged.
     - ``check-view-timing``; ``make checks-negative`` (a view without the ``scan_en`` arcs)
     - passes in the rehearsal: views at most +0.6 ps (800 MHz) and +0.2 ps (900 MHz) against flat timing
   * - D2
     - With ``scan_en`` free, the timer lengthened some func-mode paths of the top's model
       (inputs that switch together), and ``dsp_clk``'s minimum period at SS read 1,264.7 ps
       against 1,250 ps at 800 MHz.
     - serious
     - Each corner gets a second model written with ``scan_en`` at 0, which gives the minimum
       periods; every other arc of the two models must agree, or the hand-off stops.
     - ``make handoff`` (model periods)
     - passes at every corner of both grades in the rehearsal
   * - D3
     - In four states the capture check's first two loads at the top captured X from the read
       data of the offset memories, which no chain reaches.
     - minor
     - The scan checks simulate the memories with two-state storage that starts at 0, as a
       tester finds them holding some value; any X or Z on a compared bit fails the check.
     - ``check-scan-capture``
     - passes at both levels and grades in the rehearsal (37 of 37 and 6 of 6 gates)
   * - D4
     - The scan-enable drivers at the partition pins were marked ``dont_touch`` before the
       scan-enable tree was built, and the tree could not buffer their inputs (RSZ-3006): the
       top's placement stopped in the first rehearsal.
     - minor
     - The drivers are marked once the tree stands.
     - The rehearsal's layouts
     - both grades' tops laid out
   * - D5
     - The top's hand-off model lumps the ``scan_en`` port's net, which reaches the first level of
       its tree across the die behind 1.4 kohm, and in the rehearsal the 900 MHz model read its
       hold in shift 3.9 to 4.9 ps better than the layout, over the comparison's 3 ps.
     - serious
     - The top's models get the same lower load bound on their ports as the partition's views
       (25c29ef); a port that drives nothing is left as written.
     - Hand-off model comparison
     - failed in the rehearsal at 900 MHz (+3.9 to +4.9 ps); passes at both grades after 25c29ef, the model's ``scan_en`` hold now 7 to 25 ps pessimistic
   * - D6
     - The fabric spare groups are placed before global placement, in a box sized from where
       release 1.4's placement put the fabric registers; a placement that moved them would
       leave the groups behind.
     - minor
     - None beyond the check: the spare cell check bounds the fabric reach at 30 um.
     - ``check-spare-cells``
     - passes in the rehearsal: 22.4 um (800 MHz) and 22.2 um (900 MHz)

Release 1.4's W3 (the tree's scatter) stays open, since C2 is missed. Its W7 and W8 are closed
by the release 1.5 run on 8c3e222, in which the view check and the power window passed at both
grades, as they had in the rehearsal. Of the weaknesses of the release 1.4 tests, the scan checks now run in the simulator of
the tools table, and the top has spare flops on ``fabric_clk``.

Weaknesses of the release 1.5 tests
-----------------------------------

* The scan checks simulate in zero delay with the kit's flop models, which update without
  delay, so a race between flops at different depths of the tree would not show. Every report
  matched Verilator's on the release 1.4 layouts.
* The memories' two-state copies come from a text swap of ``reg`` to ``bit``; a memory model
  written with ``logic`` would stay four-state, and the capture check would then fail on X.
* The flow's own routed timing reads the top's setup at SS 10 to 14 ps short, where sign-off's
  extraction reads +5.6 ps. The router's extraction differs from sign-off's, and only sign-off's
  figures count.
* Hold through ``scan_en`` in the partition views now reads 5 to 8 ps pessimistic against flat
  timing, in place of the 6 to 9 ps of optimism before, and the top's models read it 7 to 25 ps
  pessimistic against the layout, so a chip may see hold misses on ``scan_en`` that the layout
  does not have.
* The 900 MHz shift power after the tree rests on the setup repair as much as on the tree: the
  repair ends with about 40 or about 210 registers upsized to SDFHx4, 50 to 80 uW apart, and a
  tree that moves the arrivals can flip it.
* The shift analysis still charges the spare gates' tied nets at the shift rate.

Release 1.5.1: STATUS bit 10 on metal only
==========================================

Release 1.5.1 adds STATUS bit 10, phase lost, to both grades' release 1.5 tops as a change of
the metal layers alone, with the spare cells that releases 1.4 and 1.5 placed (ECO plans,
section Release 1.5.1 ECO). E1 to E6 are the findings of the plan review. The results name the
rehearsal in a kept build (run record Release 1.5.1) unless they say otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 28 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - E1
     - The new clear bit sits in a ``fabric_clk`` spare flop that keeps its own name, while the
       top's constraints bound the clear mask by name only (``request_clear*``) and declare no
       clock groups. The path from that flop to the ``dsp_clk`` sticky logic would be timed as
       synchronous and fail hold by about 250 ps, at both grades and in both modes.
     - serious
     - The mapping script writes for each grade a constraints file that sources the release
       constraints and bounds the chosen flop as ``request_clear`` is bounded. A copy is
       committed, and the sign-off modes, flat timing, the view check and the hand-off
       constraints read it. The crossing entry of the sign-off configuration names the same
       flop, and a check fails when either disagrees with the map.
     - Sign-off's slack, crossings and exceptions checks on both ECO tops; flat timing;
       ``check-eco-config``
     - both ECO tops SIGNOFF PASS with slack, crossings and exceptions passing (15 exceptions against the release's 13, the two bounds of the clear-bit flop); the clear-bit flop's ``D`` at +948 ps setup and +108 ps hold (800 MHz, func SS, eco-timing); flat timing passes at both grades; ``check-eco-config`` passes and rejects a configuration that names another flop and a spoiled copy of the constraints
   * - E2
     - A goal of ``nets_rerouted`` at the plan's count fails, because sign-off counts every net
       whose wiring changed, the tie nets and the neighbours that the router moves included
       (release 1.1 traced 228 nets and sign-off counted 279).
     - serious
     - The plan counts the new output nets, the nets that gain or lose a pin and the tie nets.
       A trial ECO was routed in a kept build first, and the goal is its figure with a quarter
       more.
     - Frozen check and goals of both ECO tops
     - 0 cells added, removed, resized and moved; 39 nets rerouted at 800 MHz (goal at most 49) and 38 at 900 MHz (at most 48), against the plan's 39 and 37 touched nets; the one more net at 900 MHz is a neighbour that the router moved
   * - E3
     - The spare gates and ties are ``dont_touch``, so connecting their pins stops the
       rewiring.
     - minor
     - The edit releases ``dont_touch`` on the chosen spares alone, reconnects them and sets it
       again.
     - The edit stage's log
     - the edit logs release and set ``dont_touch`` again on the 16 spare gates used at 800 MHz and the 14 at 900 MHz, and on no other cell (the spare flops carry none, since the scan swap and stitch rebuild them); 0 cells added, removed, moved or resized
   * - E4
     - The plan routed the touched nets on M1 to M7, but the flow's signal layers are M2 to M7.
     - minor
     - The routing stage uses the flow's signal layers, M2 to M7.
     - Sign-off's routing check
     - sign-off's routing check passes at both grades; the router reported 0 violations, and no wire on M1
   * - E5
     - A fall of phase valid in the first cycle after a dsp reset ends cannot happen, so a bench
       row for it tests nothing.
     - minor
     - The interface specification says that the case cannot happen and why. The bench tests
       the first fall after a dsp reset and a STATUS read and write in the first cycle after
       each reset ends.
     - The ECO's bench
     - the interface specification's row says the case cannot happen; the bench's first-fall case (bit 9 still 0 after the first event, bit 10 set only at a later restart) and the first-cycle accesses after each reset pass at both grades, and three faults of bit 10 (clear wins, stuck at 0, set on a rise) fail the bench
   * - E6
     - CI adds only lock, design and bench of the patched copy, and both grades' mutants and
       coverage could take it past 20 minutes.
     - minor
     - CI runs the function sign-off of the ECO configuration at one grade with mutants and
       coverage, since the patched RTL and bench are the same at both. The ECO's constraints
       are committed, so this needs no layout.
     - CI's time in the README
     - CI runs the ECO's lock, design, bench, coverage and mutants at 800 MHz beside its other steps: 9 of 9 steps passed on a clean clone of f114033 with an empty home folder in 18 min 19 s with nothing else running (19 min 9 s and 21 min 9 s on earlier commits while sign-off runs used 8 of the 15 cores); the ECO's function sign-off alone took 10 min 20 s at ``-j 4``

Weaknesses of the release 1.5.1 tests
-------------------------------------

* No mutant of the sign-off's draw falls in the logic of bit 10, since the draw is release 1.5's.
  The bit is tested by the directed cases and the bench's tracker, and three faults (clear wins,
  stuck at 0, set on a rise) show that they fail on a wrong bit.
* The model leaves bits 9 and 10 undecided on reads captured up to 40 cycles after a pilot
  event, because the specification does not fix the cycle in which θ changes after it. This
  loosens the checks of bit 9 as well.
* When the spacing rule drops the event that applies a new configuration, the model drops θ at
  that event and the RTL at the next accepted one. The specification does not say which, and no
  case depends on it.
* The equivalence proof before routing needs the patched synthesis's stages as hints: without
  them the 900 MHz proof ended undecided after 200 s.
* The spare check bounds the reach of the spares as placed. After the change the free
  ``fabric_clk`` spare flops at 800 MHz lie up to 34.6 um from a fabric register, beyond that
  bound, and it is only reported.

Release 1.6: STATUS bit 10 in the RTL and three repairs
=======================================================

Release 1.6 takes STATUS bit 10 into the RTL and mends three faults that simulation of the
release 1.5.1 sources showed with legal input (interface specification, section Changes from
release 1.5). Both levels are laid out anew at both grades. F1 to F3 are those faults, F4 to F6
what the change itself brought up. The results name the release 1.6 run (run record Release 1.6)
unless they say otherwise. The rows of the earlier sections keep the result of the run they name;
the release 1.6 run passed every check and bench that they cite.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 28 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - F1
     - A frame resumes after a disabled one with the same mask and W_o, so the estimator does
       not restart. The message for interval 0 is registered at T(0) + 56, while the last six
       words of the disabled frame still pass the coarse derotator, and each of them cleared
       the message register. Interval 0 of every resumed subcarrier was rotated by phase 0.
     - serious
     - A disabled frame clears ``have_phase`` alone. The message register keeps its message
       until the next one or a dsp reset, and the specification says how long a message stays
       usable.
     - ``tb/repair`` case ``disabled_resume`` (global enable 0, and mask 0), with checkers on
       the gate edges; fault ``message_cleared_by_disabled_frame``, which runs the bench in the
       simulator (``make bench-repair``)
     - passes: ``disabled_resume`` passes at both grades (the tops' coverage and mutant runs, and ``make bench-repair``); the fault fails it with ``MISMATCH`` (fault check 10 of 10 at both tops); the RTL before the repair gave 379 mismatches
   * - F2
     - A second commit captured 0 to 5 cycles after a frame marker, after the partitions took
       the first. The estimator applied a configuration only when the pilot-0 report carried
       the latest epoch, so it kept the old one for the frame. Where the old reference was
       disabled in that frame, no event and no phase message came for all 512 intervals.
     - serious
     - The estimator keeps the mask and W_o of the last snapshot of each epoch and runs each
       frame on the snapshot that its reference's pilot-0 report names.
     - ``tb/repair`` case ``late_commit`` (c different from b, and c equal to b); fault
       ``estimator_latest_epoch_only`` (``make bench-repair``)
     - passes: ``late_commit`` passes at both grades; the fault fails it; the RTL before the repair gave 7,042 mismatches and STATUS 0x20E where 0x200 was due
   * - F3
     - A COMMIT whose data phase starts in the first fabric cycle that sees the dsp domain out
       of reset took the resend's launch. The resend was lost and EPOCH read 1.
     - serious
     - The resend launches first, and the COMMIT stays pending until its acknowledge.
     - ``tb/commit``: a COMMIT in every fabric cycle from 4 before to 9 after the end of a dsp
       reset, at two release phases and two fabric periods; fault ``commit_over_resend``
       (``make bench-commit``)
     - passes: 28 of 28 starts at both fabric periods and both grades; the fault and the RTL before the repair miss two starts (EPOCH 1 after the COMMIT)
   * - F4
     - The locked top-level testbench and its cases predate bit 10. Run unchanged on the new
       RTL, its ``ahb_protocol`` run fails (``STATUS expected 000003ff``, read ``000007ff``).
     - serious
     - The locked files stay as they are. make copies the testbench into the build, applies
       ``tb/cpr_top_tb_status.patch`` (bit 10 in its STICKY mask and a tracker of bit 10 on
       every read) and has the model write the cases beside it. The designs' bench and every
       extra bench run that copy.
     - Sign-off's lock, bench and gate-level checks at all four levels
     - passes: lock 3 of 3 at all four levels (the locked files unchanged); the copy's 12 runs pass bench and gate level (24 of 24) at both tops
   * - F5
     - The estimator's epoch table adds 40 flops on the free clock, and the 800 MHz block's
       shift power had 0.8% of margin in release 1.5 (S4).
     - minor
     - None in the design. The table is written in every cycle; a gate would cost a clock gate
       that the capture check must exercise, and shift toggles every flop whether gated or not.
     - ``power-targets``
     - met: block shift 9.458 mW, 0.997 of release 1.1 (at most 1.00); func block 0.872 (at most 0.90)
   * - F6
     - The mutant draw leaves a survivor in the new logic: the active W_o update with its
       condition inverted. It shows only when subcarrier 3 falls silent with an older epoch.
     - minor
     - A third repair case, ``sc3_off``, with subcarrier 3 off across W_o changes of 16, 8 and 1.
     - Mutants of the top
     - passes: mutants at both tops 29 of 30 (one proved equivalent) and control 20 of 20 with the extra benches; mutant 91 is caught by ``sc3_off``; the design's bench alone catches 90% of the control draw

Weaknesses of the release 1.6 tests
-----------------------------------

* The repair and COMMIT benches are extra benches, so sign-off's bench and gate-level checks do
  not run them and a release does not count them, and the design's bench is at its limit of 12
  runs. Their faults are shown by own targets that run them in the simulator (``make
  bench-repair``, ``make bench-commit``), and mutant 91 is caught only by ``sc3_off``.
* The model does not follow the crossing repair to the cycle: its cases keep commits away from
  the resend, and ``tb/commit`` checks that case against the specification alone.
* The timed commits of the repair cases rest on the bench's nominal clock phase (a commit in an
  even case cycle C loads the snapshot register at edge C + 6). Checkers on the gate edges stop
  the cases when the timing moves, but the cases then need regenerating.
* A kept message now serves an interval of its index in a later frame when no fresh message
  comes (very short frames, or dropped events). The specification says so, and no case checks
  it beyond ``disabled_resume``.
* The survivor of the status request's second synchronizer stage stays (V7).
