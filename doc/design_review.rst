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
       pilot_ clock-to-output arcs hid 5.6 ps of hold at the top.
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
* The router's timer reads hold about 5.5 ps better than sign-off on the worst FF end of the top,
  even on parasitics identical to sign-off's, and its own extraction adds some more. The top's
  20 ps hold margin therefore leaves under 10 ps at sign-off on the eq_ input registers. The
  cause of the timer gap was not found; a post-route hold repair on sign-off's parasitics was
  tried on a working build and gained only 0.7 ps, so it is not part of the flow.
* The kit's extraction rules hold one RC corner, so SS, TT and FF time on the same parasitics.
  Minimum and maximum RC are not modelled.
* The top's timing models read its reset inputs 62 to 119 ps optimistic against the routed
  block, because their bound ignores clock latency, which a model's check arc cannot express.
* The partition's sizing script estimates its taps about 10% low, because it does not count the
  end caps of the row pieces beside the memories. The growth figures absorb the difference.
