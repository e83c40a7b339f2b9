Scan capture through the clock gates on release 1.3.1
=====================================================

We ran the scan capture simulation (``make check-scan-capture``, both grades) on release
1.3.1's routed netlists (commit 7fbc926). Each run loads the level's own chains, gives one
capture cycle with ``scan_en`` low and unloads. These netlists still take every gate's test
enable from ``test_mode``, so the bench drives ``test_mode`` with ``scan_en``, high in shift
and low in capture. In the top's run the partitions are stubs, and the bench loads their
outputs with the pattern, because every partition output bit comes straight from a partition
flop.

The loads are 96 random patterns with skewed shares of ones, random data inputs and the
resets asserted in one pattern of four. For a gate and enable value that no random load
shows, the gate's enable and the D pins of its flops are written as logic over the loaded
flops and the inputs, and z3 gives a load (two copies go into a second simulation) or proves
that none exists. Every unloaded bit of a gated flop is compared with the value that the
enable and D nets, sampled before the capture edge, call for.

Results
-------

=============  =====  =======  =========  ==========  ==============  =====  ======
Level          Grade  Gates    Exercised  Patterns    Gated captures  Wrong  Time
                      present  both ways  (solved)    checked
=============  =====  =======  =========  ==========  ==============  =====  ======
cpr_partition  800    6        6          96 (0)      85,248          0      123 s
cpr_top        800    37       35         98 (2)      240,296         0      92 s
cpr_partition  900    6        6          96 (0)      85,248          0      122 s
cpr_top        900    37       35         100 (4)     245,200         0      85 s
=============  =====  =======  =========  ==========  ==============  =====  ======

The times include the Verilator build of the bench (two threads), which takes most of them.
The solved loads were needed for the joint estimator's ``u_accept_gate`` with its enable at 1
(the accept term needs the pilot spacing register at its minimum), at both grades, and for its
``u_clock_gate`` with its enable at 0 at 900 MHz.

Two gates of the top cannot be seen shut
----------------------------------------

The top fails at both grades on the configuration gates, ``u_control.u_ahb_slave.u_config_gate``
and ``u_control.u_config_crossing.u_config_gate``::

    gate u_control.u_ahb_slave.u_config_gate.u_icg: not exercised with enable 0 (no load exists)
    gate u_control.u_config_crossing.u_config_gate.u_icg: not exercised with enable 0 (no load exists)
    scan_capture cpr_top: FAIL: 35 of 37 clock gates exercised both ways (0 not with enable 1,
    2 not with enable 0), 0 wrong of 240296 gated captures in 98 patterns, 2 of them solved

Their registers keep their own load condition behind the gate (``else if (config_write)`` in
``cpr_ahb_slave``, ``else if (take)`` in ``cpr_config_crossing``), and each gate's enable is that
condition or the reset. With the enable at 0 every D equals its flop's own value, so no load
can show the gate shut, and a stuck-at-1 on either enable cannot be tested. The solver
answers unsat, while the enable alone at 0 is satisfiable. The fix belongs in the RTL: the
registers behind these gates should load on every gated clock edge, without the inner
condition. Until then ``check-scan-capture-cpr_top`` fails.

Faults and negative runs
------------------------

Each level's sign-off configuration has two faults, one gate's enable tied to 1 and one tied
to 0 on a copy of the routed netlist (``spoil.py clock-gate-pin``, the first gate of the
netlist). They were run with ``signoff run ... --only faults``:

=================  ===============================  ===============================  ======
Configuration      ``capture_gate_enable_high``     ``capture_gate_enable_low``      Time
=================  ===============================  ===============================  ======
cpr_partition      caught, "1 not with enable 0"    caught, "1 not with enable 1"    242 s
cpr_partition_900  caught, "1 not with enable 0"    caught, "1 not with enable 1"    334 s
cpr_top            error, fails without the fault   error, fails without the fault   75 s
cpr_top_900        error, fails without the fault   error, fails without the fault   72 s
=================  ===============================  ===============================  ======

The top's entries cannot pass until the top's own run passes, since sign-off first runs the
command on a clean copy. The first gate of the top's netlist is ``u_ahb_slave``'s
configuration gate, one of the two above. By hand on spoiled copies of the 800 MHz top, the
entry's low fault gave 35 of 37 gates with "1 not with enable 1, 1 not with enable 0", which
holds the line the entry looks for, and ``u_pilot_demod``'s gate with its enable tied to 1 gave
34 of 37 with 3 not with enable 0.

``make check-scan-capture-negative`` ties the first partition gate's SE to 1, which keeps it
open in capture, and the check reports 1026 wrong of 85,248 gated captures. With that gate's
enable tied to 0 it reports 5 of 6 gates exercised.

The same script ran unchanged on copies of the 800 MHz netlists in which every gate's SE takes
``scan_en`` and ``test_mode`` is gone (the partition's port removed, the top's two
``test_mode`` buffers fed from ``scan_en``). The partition gave 6 of 6 gates and the top 35 of
37, with the same two gates missing.

Not checked
-----------

The runs are zero-delay, so the edges of ``scan_en`` between shift and capture are left to
sign-off's timing in shift mode. Memory outputs are free in the solver and take whatever the
simulation gives. The partitions' outputs at the top are loaded freely, which holds only
because each of them comes from a flop, and the script checks that before it loads them.
