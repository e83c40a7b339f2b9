Top bench corrections for release 1.3.1
========================================

Release 1.3 left the 900 MHz grade open on the top bench's STATUS test, which failed whenever
its random traffic stopped on a pilot position. Release 1.3.1 corrects the bench, makes its
clocks exact at 1.111 ns, fixes the reference model's EPOCH register, and moves the checks of
the window and STATUS benches into the bench's own twelve runs, since extra benches do not
count at a release. The RTL did not change.

Draw independence
-----------------

``runs/seed_sweep.py`` builds the bench on RTL as sign-off does and runs every one of its twelve
runs at seeds 1 to 64 (``+verilator+seed+N +verilator+rand+reset+2``), at sign-off's own bench
start and at the four starts of its gate-level runs (seeds 1 to 3 and all ones), at 1.25 and
1.111 ns. A run passes only when its last line is ``BENCH PASS``; a crash or a time-out fails.
It took about 2 minutes on 8 jobs::

    python3 runs/seed_sweep.py . /var/cache/sweep --jobs 8

========================  ===========  ==========  ========================================
Bench                     Runs         Failures    Failing runs
========================  ===========  ==========  ========================================
Release 1.3 (087f036)     1,656        7           ``ahb_protocol``: seeds 4, 12, 26, 42 at
                                                   1.25 ns; seeds 2, 33 and gate start 2 at
                                                   1.111 ns
STATUS fix (ef2dc14)      1,656        0
Release 1.3.1 (1be2e38)   1,656        0
========================  ===========  ==========  ========================================

All seven failures had one cause, and no other turned up::

    ERROR at 28272.800 ns: STATUS after the write of bit 8: read 00c gave 0000020e, expected 00000000 (mask 000001ff)

The test sends one word on subcarriers 1 to 3 after its traffic stops and expected only the
valid mismatch bit. When the traffic stops one word short of a pilot (seed 4 at 1.25 ns: the
last word is number 47 of the frame), the lone word is a pilot. The reference subcarrier 0 then
sends no report, no phase message comes for that interval, and partitions 1 to 3 extrapolate and
set bits 3:1, as the specification requires (section Coarse derotator). Over all 138
``ahb_protocol`` runs, "the lone word is a pilot" predicted the verdict every time. The design
was right and the bench wrong.

Diff of the bench against release 1.3, by task
----------------------------------------------

``git diff 7a9d7d4 1be2e38 -- tb/cpr_top_tb.sv``: 327 lines added, 20 removed. No check was
removed or given a wider mask.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Task
     - Hunk
     - Reason
   * - Clocks
     - Clock generator (``@@ -70``)
     - Both clocks step on a grid of hundredths of the dsp period and each edge is rounded to a
       whole picosecond on its own. A half period of 0.5555 ns rounded at each edge made
       ``dsp_clk`` 1112 ps against a 2222 ps ``fabric_clk``, and the edges of the two clocks met.
   * - Clocks
     - Clock check (``@@ -70``) and its summary in ``report_verdict`` (``@@ -1888``)
     - Fails a run whose periods or phase move at the nominal period, or whose edges come
       within 0.04 of a dsp period of each other, and fails a run that checked no fabric
       period. Seen to fail on the old generator at 1.111 ns ("dsp_clk period 1112 ps,
       expected 1111").
   * - STATUS
     - Frame count of each subcarrier (``@@ -1110``)
     - The bench follows each framer's count from the words it sends, never from the design's
       outputs, so that it knows whether a lone word lands on a pilot.
   * - STATUS
     - ``status_valid_mismatch`` (``@@ -1136``, ``@@ -1159``)
     - Returns the bits that the specification gives for the lone word (0x100, or 0x10E on a
       pilot) and waits out the 95-cycle latency, since the extrapolation shows about 63 cycles
       after the word.
   * - STATUS
     - Random case and new ``status_lone_words`` (``@@ -1218``, ``@@ -1455``)
     - The random case expects and clears exactly those bits under the full sticky mask; a
       directed case sends a lone word off the pilot grid (0x100) and one at a pilot (0x10E),
       each cleared by a write of 1, in every ``ahb_protocol`` run.
   * - Second case
     - ``case_name``, ``load_case``, watchdog and cycles figure (``@@ -195`` to ``@@ -1024``)
     - A run can load a second case after its own, with its own watchdog budget and without a
       second cycles figure, since sign-off allows twelve runs and the bench has twelve.
   * - Second case
     - ``run_next_case`` (``@@ -1037``) and its call in ``main`` (``@@ -1926``)
     - ``config_change`` is followed by ``window_steps`` (the window steps of ``tb/window``),
       ``reset_fabric`` by ``epoch_resend`` and ``marker`` by ``marker_drain`` (the early
       markers of ``tb/power``, from the same generator).
   * - EPOCH
     - ``follow_epoch``, ``commits_at_slow_dsp`` (``@@ -852``, ``@@ -1037``), called after
       ``ahb_pilot``
     - Four commits with ``dsp_clk`` at 2.2 times its period, each with an EPOCH read one
       higher than the model's last value. At the exact 2:1 ratio the fabric samples the
       acknowledge toggle at one phase, which hid an inverted toggle.

The new cases are generated by the model (``python3 model/gen_cases.py --case NAME``):
``window_steps`` (W = 8, 16 and 32 in steps on every subcarrier), ``epoch_resend`` (commits, a
fabric reset, a dsp reset and its resend, and both resets in either release order, EPOCH read
after each) and ``marker_drain``.

The twelve runs took 4.6 to 6.7 s together at either period on a loaded machine (5.1 to 5.7 s
before); sign-off's ``rtl_simulation_s`` read 5.31 s at 1.25 ns and 5.17 s at 1.111 ns.
Each run now prints its clock measurement, for example in sign-off's ``ahb_protocol`` run of the
900 MHz top in the release 1.3.1 run::

    clocks: dsp_clk 1111 ps, fabric_clk 2222 ps, 50993 fabric periods of two dsp periods, 356624 edges, the closest 45 ps from the other clock (at least 43)

The closest edges, 267 ps apart at the nominal period, come to 45 ps only while ``dsp_clk`` is
stretched to 2.2 times.

EPOCH
-----

The interface specification (section Registers, EPOCH) gives the epoch that the dsp side
returned with its last acknowledge, of a commit or a resend, cleared by a fabric reset. The RTL
does that; the reference model counted commits since the fabric reset and ignored resends, so
it was the model that was fixed. Every locked case regenerates byte-identical, because no locked
case reads EPOCH after a fabric reset and a resend.

Writing the new case showed one more difference. The specification's section Both resets said
that the fabric side resends when ``fabric_rst_n`` is released first, so that EPOCH reads 1.
The RTL resends only when its fabric side saw the dsp side enter reset while itself out of
reset, and a fabric reset clears a waiting resend, so EPOCH reads 0 in either order. The resend
would carry the reset value that the datapath already holds, so the RTL was kept and the
section corrected (design review V4). An RTL built to the old text fails ``epoch_resend``
("cycle 3600: read 014 gave 00000001, expected 00000000"). The locked cases had in effect
checked the RTL's behaviour all along: at power-on the fabric leaves reset just before it sees
the dsp side leave, and an RTL built to the old text fails their EPOCH reads too.

Mutants and coverage of the bench alone
---------------------------------------

A release counts the design's own bench alone. Sign-off refuses ``--release`` with ``--only``,
so these figures come from copies of the four configurations without their ``[[extra_bench]]``
tables (checked equal otherwise), each run with ``signoff run COPY --only coverage,mutants``.

==================  =======================  =======================  ==========================
Level               Release 1.3 bench        Release 1.3.1 bench      Lines / branches, 1.3.1
                    (of 30 / of 20 control)  (of 30 / of 20 control)
==================  =======================  =======================  ==========================
cpr_partition       28 / 15                  29 / 17                  100% / 100%
cpr_partition_900   28 / 15                  29 / 17                  100% / 100%
cpr_top             27 / 19                  29 / 19                  99.8% / 99.7%
cpr_top_900         28 / 19                  29 / 19                  99.8% / 99.7%
==================  =======================  =======================  ==========================

The bars are 26 of 30 and 14 of 20, and 90% of lines and branches. Before, coverage stood at
642 of 644 lines and 410 of 411 branches at the partition, and 1,168 (1,166 at 900 MHz) of
1,172 lines at the top. The 900 MHz top's 28 before counted mutant 12 (the inverted acknowledge
toggle) as caught, but only through a STATUS check that also failed on the unmutated design
once the old clocks drifted; with exact clocks the slow-clock commits catch it at both grades.
The new tests killed the framer's count bit (27), the window gate's drain (106, 107 and 16 at
the top) and the acknowledge toggle (12). Left: 1, 95, 97 and 98 at the partition, 21 and 103
at the top (one more mutant at the top is proved equivalent).

The survivors and why they stand are in the design review (V7).
