Top bench clocks off the exact ratio for release 1.4
=====================================================

Up to release 1.3.1 the top bench ran ``fabric_clk`` at exactly twice the ``dsp_clk`` period, so
every crossing saw one phase, and only the extra bench ``tb/ratio`` applied the product's 9 to 4
ratio of the 900 MHz grade. The set-wins check of STATUS relied on that fixed phase: a read and a
write sent from the same fabric edge capture in the same dsp cycle, and exactly one event delay
is both returned by the read and kept by the write. A check that accepted any outcome near the
capture cycle would pass a design whose clear wins, which from the ports looks like the capture
moving by one dsp cycle (design review B3).

For release 1.4 the bench takes a fabric period by plusarg and moves five of its runs to it for
their second case. The set-wins check stays exact at that period, ``tb/ratio`` is gone and its
tests run inside the bench's own twelve runs. The RTL did not change.

Clocks
------

``+fabric_period_ns`` gives the fabric period of a run's second case, in whole picoseconds. The
first case of every run keeps the exact ratio and its clock check. From the edge after the
switch, fabric edge n is placed n half periods on, rounded down to a picosecond, and 1 ps later
where it would meet a possible ``dsp_clk`` edge. Each reset then also waits for half its count
in rising edges of the other clock, because the specification's minimum dsp reset is 16
``dsp_clk`` and 8 ``fabric_clk`` cycles, and 16 cycles at 1.111 ns end after 7 fabric cycles
at 2.5 ns.

==================  ===============  ==================  ================================================
Grade               ``dsp_clk``      ``fabric_clk``      Fabric phase to ``dsp_clk``
==================  ===============  ==================  ================================================
800 MHz             1250 ps          2500, then 2513 ps  steps 13 ps per fabric cycle, every position in
                                                         1250 cycles (3.1 us)
900 MHz             1111 ps          2222, then 2500 ps  four positions 278 ps apart, which walk 1 ps in
                                                         four fabric cycles (all in 11 us)
==================  ===============  ==================  ================================================

The clock check after the switch fails a fabric period more than 1 ps off its own, a mean
period that is not exact, two edges at one time, and a run whose fabric rising edges did not
fall in every twentieth of the dsp period. It was seen to fail on a spoiled input, the exact
ratio given as the new period at 1.25 ns::

    ERROR at 32219.375 ns: clock check: fabric_clk rose in only 1 of 20 twentieths of the dsp period (00000100000000000000)

A period in fractions of a picosecond (2.5005 ns) and a plusarg on a run without a second case
fail as well. A passing run prints its measurement, here sign-off's ``ahb_protocol`` run at
1.111 ns::

    clocks: dsp_clk 1111 ps, fabric_clk 2222 ps, 52882 fabric periods of two dsp periods, then fabric_clk 2500 ps for 74630 periods, rising in 20 of 20 twentieths of the dsp period, 853093 edges, the closest 1 ps from the other clock

Second cases
------------

Sign-off allows twelve runs and the bench has twelve, so the tests of ``tb/ratio`` became second
cases. The 800 MHz grade runs them at 2.513 ns, the 900 MHz grade at the product's 2.5 ns
(``designs/cpr_top.json`` and ``designs/cpr_top_900.json``). The partitions' configurations run
the same bench without the plusarg.

=====================  ==================================  ===============================
Run                    Second case, at the new period      Was in ``tb/ratio``
=====================  ==================================  ===============================
``qam16_noise``        case ``config_change``              ``+case=config_change``
``qam64_noise``        case ``ahb_pilot``                  ``+case=ahb_pilot``
``idle_gap``           case ``reset_dsp``                  ``+case=reset_dsp``
``reset_min``          case ``reset_fabric``               ``+case=reset_fabric``
``ahb_protocol``       the crossings: the pilot window,    ``+test=status_clear``,
                       every dsp-side access in a dsp      ``+test=pilot_window``,
                       reset, each reset in each cycle of  ``+test=dsp_reset``,
                       a commit, a pilot access and a      ``+test=fabric_reset``
                       STATUS write, the STATUS register
                       tests and set wins
=====================  ==================================  ===============================

The second part of ``ahb_protocol`` reuses the tests of its first part, moved into tasks of
their own, and adds two from ``tb/ratio``: all 256 pilot words written and read back in traffic
with a read after the write of the same word, and the minimum fabric reset in each fabric cycle
of a pilot write, which must leave the old word or the new one. The other three second cases
(``window_steps``, ``epoch_resend``, ``marker_drain``) stay at the exact ratio.

Set wins at a measured phase
----------------------------

Off the exact ratio each access of a set-wins sweep is issued at a falling fabric edge whose next
four rising edges each lie at least a tenth of a dsp period from a ``dsp_clk`` rising edge. The
first such edge of a sweep sets the phase, measured from the last ``dsp_clk`` rising edge, and
every later access waits for an edge within a thirtieth of a period of it. The stimulus counts
from the dsp edge before the first of those rising edges, so the read and the write of one delay
meet the same dsp cycles. The bench fails an access that is not issued at the time it waited
for, or a sweep that finds no such edge within four periods' worth of fabric cycles. Across the
seed sweep the longest wait for the phase was 814 fabric cycles at 9 to 4 and 84 at 2.513 ns.

Over the seed sweep below every run found the same split at its grade, whatever phase it
measured, for example at 1.25 ns::

    note: markers on an idle word: read and write capture an event 1 cycles on, each issued 171 ps after a dsp_clk edge (within 41 ps, at most 34 fabric cycles of waiting)

================================  ======================  ==========================
Sweep of ``ahb_protocol``         Exact ratio (1st part)  New period (2nd part)
================================  ======================  ==========================
markers on an idle word (7:4)     2 cycles on             1 cycle on
valid mismatch (8)                3 cycles on             2 cycles on
extrapolated (3:0)                -60 cycles on           -61 cycles on
================================  ======================  ==========================

Faults
------

Two patches in ``tests/faults`` are ``[[fault]]`` entries of both top configurations with
``fails = "bench"``. ``status_clear_wins`` lets the capture's clear win over an event of the same
cycle. ``status_marker_term_stuck`` holds the marker error event of subcarrier 2 at 0 in the word
that a capture returns (the same-cycle path of the status word), so a read misses that event in
its own capture cycle while the sticky bit still takes it.

Both are killed by the set-wins sweeps of ``ahb_protocol``, in its exact part and in its part at
the new period, at both grades. The stuck term is killed by the sweep of markers on an idle word,
which sees part of bits 7:4 returned::

    ERROR at 38457.800 ns: markers on an idle word: part of 0f0 read 000002b0 or kept 000002f0 with an event 2 cycles on
    ERROR at 194106.409 ns: markers on an idle word: part of 0f0 read 000002bf or kept 000002ff with an event 1 cycles on

The clear that wins fails all three sweeps in both parts, at 2.513 ns for example::

    ERROR at 205249.051 ns: markers on an idle word: the read returned events up to 1 cycles on, the write kept them from 2 (read 111111111100000000000000000000000, write 000000000011111111111111111111111)

``signoff run signoff/cpr_top.toml --only faults`` passed with 2 of 2 faults caught (109 s), and
the same for ``cpr_top_900`` (113 s).

Seed sweep and run time
-----------------------

``runs/seed_sweep.py`` ran each grade's runs at its own period, on 2 jobs::

    python3 runs/seed_sweep.py . DIR_800 --periods 1.25 --jobs 2
    python3 runs/seed_sweep.py . DIR_900 --design designs/cpr_top_900.json --signoff signoff/cpr_top_900.toml --periods 1.111 --jobs 2

==========================  ======  ========  ==========  ======================================
Bench                       Grade   Runs      Failures    Sign-off's ``rtl_simulation_s``
==========================  ======  ========  ==========  ======================================
Release 1.3.1               both    1,656     0           5.31 s at 1.25 ns, 5.17 s at 1.111 ns
This bench                  800     828       0           7.83 s
This bench                  900     828       0           7.22 s
==========================  ======  ========  ==========  ======================================

The release 1.3.1 row is from its own record, where the sweep ran ``designs/cpr_top.json`` at
both periods. At sign-off's start in the sweeps the twelve runs took 8.8 s together at 800 MHz
and 7.5 s at 900 MHz, with ``ahb_protocol`` the longest at 3.2 and 2.8 s, on a machine shared
with other work. The partitions, whose runs did not change, read 5.37 and 5.55 s.

``signoff run CONFIG --only lock,design,bench`` passed ``design`` and ``bench`` at all four levels
(16 of 16 bench items at the tops, 15 of 15 at the partitions). The lock check had no lock to
compare beside this work tree and was N/A, so the locked files were compared by hand with the
lock: none differs.

The simulator runs the same twelve runs (``make bench-simulator``, and ``GRADE=900``): all pass,
in 11.5 and 12.0 s. Its make rule split each run's plusargs at the space, so that the fabric
period would have run as a run of its own, and it now keeps the words of one run together.

Mutants and coverage of the bench alone
---------------------------------------

As for release 1.3.1, the figures come from a copy of ``signoff/cpr_top.toml`` without its
``[[extra_bench]]`` tables (checked equal otherwise), run with ``signoff run COPY --only
coverage,mutants -j 2``, which took 12 minutes. The other three levels were not run.

==================  =======================  =======================  ==========================
Level               Release 1.3.1 bench      This bench               Lines / branches, this
                    (of 30 / of 20 control)  (of 30 / of 20 control)  bench
==================  =======================  =======================  ==========================
cpr_top             29 / 19                  29 / 19                  99.8% / 99.7%
==================  =======================  =======================  ==========================

The survivors are the same two as before: 21, the status crossing's request synchronizer with
its second stage inverted, and 103, the in-flight test of the final corrector's tag line stuck
at 0. The draw did not include a mutant of the status crossing's sticky update or of its
returned word, and the two faults above cover those.

Gate level, and what was not checked
------------------------------------

No whole sign-off was run. Sign-off's ``gatesim`` ran on release 1.3.1's netlists (the
synthesized netlist and the routed DEF of each top, copied from that release's build), since the
RTL is unchanged: 24 of 24 items passed at each grade, in 196 s at 800 MHz and 211 s at 900 MHz
on 2 cores. Two checks of the new code were not seen to fail: the issue at the time waited
for, and the limit on the wait for the phase. The seed sweep ran each grade's runs at its
own period only, and ``designs/cpr_top.json`` at 1.111 ns passed once, at sign-off's start.

Diff of the bench against release 1.3.1, by task
------------------------------------------------

``git diff 7fbc926 -- tb/cpr_top_tb.sv``: 427 lines added and 124 removed, 109 of which come
back among the added lines in the tasks they moved to. Every failure message of the release 1.3.1
bench is still in it, and no mask was widened. The removal of ``test_mode`` from the bench is a
change of its own and is not listed here.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Task
     - Hunk
     - Reason
   * - Clocks
     - Free fabric period (``@@ -84``, ``@@ -91``, ``@@ -126``)
     - The fabric generator keeps its grid until the switch, then places its edges from its own
       period and moves an edge 1 ps where it would meet a grid step of ``dsp_clk``, so the two
       clocks never share an edge.
   * - Clocks
     - Clock check after the switch (``@@ -153``, ``@@ -166``, ``@@ -198``) and its summary in
       ``report_verdict`` (``@@ -2187``)
     - The exact-ratio check stays as it was. After the switch the check holds the new period
       to 1 ps, the mean period exactly, and fails a run whose phase did not walk through every
       twentieth of the dsp period.
   * - Clocks
     - Reset lengths (``@@ -218``)
     - A reset also waits for half its count in edges of the other clock once the fabric runs
       at its own period, to keep the specification's minimum in both clocks.
   * - Clocks
     - ``check_waits`` (``@@ -441``)
     - The bound on dsp-side wait states scales with the ratio of the clocks, not only with a
       stretched dsp period. At the exact ratio it is the same bound.
   * - Second cases
     - ``free_fabric_clock``, ``run_next_case`` (``@@ -1130``, ``@@ -1191``) and the plusarg in
       ``main`` (``@@ -2223``)
     - Four runs take the case runs of ``tb/ratio`` as second cases at the new period, and a
       plusarg on a run without a second case fails.
   * - Set wins
     - ``wait_issue_phase`` and the issue in ``status_access_with_pulse`` (``@@ -1521``,
       ``@@ -1530``), the sweep's phase and its note (``@@ -1564``, ``@@ -1598``)
     - Off the exact ratio the read and the write of each delay are issued at one measured phase,
       so the check stays exact. At the exact ratio the issue is as before.
   * - Crossings
     - ``dsp_reset_accesses``, ``dsp_resets_in_commits``, ``dsp_resets_in_pilot_accesses`` and
       the module-level pilot words (``@@ -1815``, ``@@ -2047``)
     - Moved out of ``run_protocol`` unchanged, so that its second part can call them.
   * - Crossings
     - ``pilot_window_in_traffic``, ``fabric_resets_in_pilot_writes`` and ``run_crossings``
       (``@@ -2179``)
     - The tests of ``tb/ratio`` that the bench lacked, and the second part of ``ahb_protocol``
       at the new period. ``FIGURE cycles`` is still printed at the end of the first part, so
       the figure stays 117,830.
