Post-route repair against sign-off: the port budgets' reference register
=========================================================================

Release 1.3's post-route repair read hold at the 900 MHz top's slow corner 2.3 ps below
sign-off (30.1 ps against 32.4 ps), the one corner where the two differed by more than 0.5 ps.
We timed the worst path in both on release 1.3's layout (commit 7a9d7d4, 900 MHz grade),
with sign-off's own extraction in each.

Both time the same path, ``eq_sc2_data[7]`` through ``rebuffer390`` to
``u_stream_input2.in_data[7]``, and differ only in the register that the port budgets take
as their reference when the constraints are read:

=================================  ===============================  ===============================
SS hold, ps                        Sign-off                         Repair
=================================  ===============================  ===============================
Reference register                 ``u_combine_multiplier.re_low``  ``g_offset_slot[0].slot_im[9]``
                                   ``[16]``
Reference early latency            305.3                            303.0
Data arrival                       384.3                            382.1
Capture clock                      350.7                            350.7
Uncertainty / library hold         +8 / -6.8                        +8 / -6.8
Slack                              32.4                             30.1
=================================  ===============================  ===============================

The constraints take the register whose latency midpoint is nearest the mean clock arrival.
At SS two registers lie 0.003 and 0.007 ps from the mean, but 2.2 ps apart in early latency,
since ``slot_im[9]`` sits behind its own slot clock gate. The repair took each corner's
constraints in a session of the place-and-route tool, whose clock arrivals are on average
0.02 ps below those of sign-off's timer (OpenROAD), so its mean came out 0.024 ps lower and it
took the other register. The same happened at all six corner picks of both levels, without
effect elsewhere. OpenROAD with the flow's libraries, DEF and extraction gives sign-off's mean
and pick exactly, so neither the libraries nor the database cause it.

A second fault came up on the way. The repair reads a corner's constraints again after each
round, and each read added its port delays to the earlier ones, each against its own
reference register, so hold counted from the earliest register that any read had taken. On the
release layout a fresh read of the repair's final TT constraints gives 27.8 ps against
sign-off's 26.0 ps. The repair had 26.0 ps there only because an earlier round's delays were
still loaded, so the agreement at TT in release 1.3 was luck, and on the optimistic side.

Fix
---

The corner sessions now run in sign-off's timer and read the stage's DEF, and a mode's port
delays are removed before its constraints are read again (commit 9f7b329). The constraint
reader now stops on an error in both timers, since OpenROAD's ``with_output_to_variable``
drops a script's errors and once read an SDC as nothing.

On a copy of release 1.3's 900 MHz top, repaired again from its routed database:

==============================  ======================  ==========================
Hold, ps                        Repair SS / TT / FF     Sign-off SS / TT / FF
==============================  ======================  ==========================
Release 1.3 scripts             30.1 / 26.0 / 20.6      32.4 / 26.0 / 20.6
Fixed scripts                   32.4 / 27.8 / 20.6      32.4 / 27.8 / 20.6
==============================  ======================  ==========================

The sign-off figures of the fixed run come from ``signoff run signoff/cpr_top_900.toml
--only slack`` on its final DEF; all six reference registers then match. The corner sessions
cost time: about 20 s each at the top and 34 s at the partition, against 1.4 s before, so the
top's repair stage went from 2 to 5 minutes.

The picks remain near-ties by the constraints' design. They agree now because both sides use
the same timer on the same layout and extraction; the flow keeps its extra 0.5 ps of hold
margin for what remains (Vt swaps after extraction change cell names in the SPEF only). The
release 1.3.1 run gives the figures of the new layouts (run record Release 1.3.1).
