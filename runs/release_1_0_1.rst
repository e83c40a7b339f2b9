Release 1.0.1
=============

Release 1.0.1 is commit d9fe4a7. It changes no RTL and no layout. It corrects two parts of the
hand-off: the integration notes now take every table from the build, and the top's timing
models no longer carry an arc for the reset ports.

The run
-------

From a clean clone of d9fe4a7 with an empty build folder, ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` and then ``make handoff`` ran in one go (4 flow
threads, 8 routing threads). Sign-off took 1,723 s and the hand-off 41 s more. The working tree
stayed clean and ``runs/signoff.csv`` did not move.

::

   SIGNOFF PASS cpr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clock_tree cpr_top TT: PASS: dsp_clk cpr_top skew 14.9 ps within 62, dsp_clk cpr_top with memories skew 22.1 ps within 62, ...
   view_timing: PASS: views at most +0.5 ps against flat timing (bound 3.0 ps), 8 groups, ...
   integration_tables: PASS: 9 tables in doc/integration.rst equal the build's
   rejected as it must: model_against_layout: FAIL: SS resets: the model gives dsp_rst_n 1 timing arcs, ...
   rejected as it must: integration_tables: FAIL: build/handoff_work/negative/integration.rst differs from the build's tables ...
   build/handoff/MANIFEST.tsv: 61 files, 310.1 MB

Every figure of release 1.0 came out the same: setup +41.4 ps partition and +36.0 ps top, hold
+17.7 ps and +13.9 ps at FF, 52.1% partition utilization, 107,416 instances, static drop 2.03%
and 2.35% at the top.

Reset ports
-----------

The 1.0 models gave each reset a ``setup_rising`` arc against ``dsp_clk`` and read the bound 62 to
119 ps optimistic, because the constraint ignores clock latency and a model's arc counts from the
clock pin. The models are now written with the resets false, and the bound stands in a table of
the notes, from the layout at each corner:

================  ==========  =============  =============  =============
Port              Bound (ps)  Delay SS (ps)  Delay TT (ps)  Delay FF (ps)
================  ==========  =============  =============  =============
``dsp_rst_n``          1,250           74.9           50.9           37.5
``fabric_rst_n``       1,250           42.1           27.9           19.9
================  ==========  =============  =============  =============

The comparison of model and layout now prints ``no arc`` for the resets at every corner and fails
on a model written the 1.0 way, as the run shows.

Power for the chip
------------------

Sign-off's 120.5 mW (func, TT) adds the specification's memory figures (16.2 mW) to the power of
the memory views (64.6 mW), so it counts the memories twice. The budget the notes now give is the
standard cells plus the stated memory figures: 56.0 mW in func mode at TT (48.1 at SS, 68.0 at
FF) and 25.7 mW in scan shift at TT. The static drop was computed from sign-off's larger current,
so it is an upper bound.

What is still open
------------------

Top hold at FF stays at +13.9 ps. The memories' views are typical only, and the kit has one RC
corner.
