=========
ECO plans
=========

A change after tape-in goes onto a released routed database as an ECO. Release 1.5.1 was made
on the metal layers alone with the spare cells of release 1.5. Release 1.6 carries its change,
STATUS bit 10, in the RTL and is laid out anew, so the ECO's patches in ``eco/`` and its scripts
in ``flow/eco/`` (with ``flow/eco.mk`` and ``flow/eco_config.py``) are kept as the record of that
change and run at commit 8a400c4, outside the build and CI. Release 1.1 was a gate-level patch
on release 1.0.1, and its plan is kept below as its record.

Release 1.5.1 ECO
=================

Release 1.5.1 adds STATUS bit 10, phase lost (interface specification, section Changes from
release 1.5), to both grades' release 1.5 tops. Their base layers are frozen, so every cell of
the change is a spare cell that release 1.5 placed (specification, section Spare cells), and only
wires change. The partitions are not touched.

The released RTL, testbench, model, constraints and scripts stay as they are, so ``make`` still
rebuilds the release 1.5 databases. ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``
hold the change, and make applies them to a copy of the sources in the build folder. The copy is
the ECO's design and bench in sign-off.

Changed lines
-------------

The patch touches three places:

- The joint estimator gives the event ``stat_phase_lost = step[25] & theta_have &
  ~late_theta_valid``. Step 25 is the THETA step, at which ``theta_have`` takes
  ``late_theta_valid``, so the event is the last cycle in which phase valid reads 1 before it
  falls.
- The status crossing widens ``sticky``, ``request_clear`` and the clear mask by one bit (index 9,
  STATUS bit 10). ``sticky[9]`` follows the rule of bits 8:0 with the new event, and a STATUS
  capture returns ``stat_phase_lost | sticky[9]`` in bit 10 of ``return_data``.
- The AHB slave sends ``ahb_hwdata[10]`` in the clear mask of a STATUS write.

Registers and flops
-------------------

The change adds two registers and changes the next state of one.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Register
     - Clock
     - Next state
   * - ``sticky[9]``, new
     - ``dsp_clk``
     - ``dsp_reset_n & (lost | (sticky[9] & ~(capture & request_clear[9])))``
   * - ``request_clear[9]``, new
     - ``fabric_clk``
     - ``fabric_clear_n & (load ? phase_write & ahb_hwdata[10] : request_clear[9])``
   * - ``return_data[10]``, changed
     - ``dsp_clk``
     - in a STATUS capture ``lost | sticky[9]`` in place of 0, otherwise as released

Each new register takes a free spare flop of its clock: a ``dsp_clk`` flop of the top's spare
groups for ``sticky[9]`` and a ``fabric_clk`` flop of the groups below the AHB-Lite pins for
``request_clear[9]``. A spare flop keeps its name, its clock pin on the tree leaf it hangs on, its
scan input and enable and the scan net on its ``QN``, and only its ``D`` leaves the tie, so the
clock tree and the chains keep their sinks, lengths, order and inversion. The flops have no reset
pin, and the synchronous resets of the RTL become gates on ``D``, as the Spare cells section
plans. An SDFH has only ``QN``, so each flop holds the register's true value and the gates take
the complement from ``QN``.

Logic as spare cells
--------------------

The signals that the new logic reads are nets of the release 1.5 netlist. We name them by their
function over registers and ports, because the routed netlist of each grade has its own cells and
net names:

- ``capture``, the status crossing's capture condition, and ``load``, the load or clear condition
  of ``request_clear[8]``, which the new bit shares;
- ``~fabric_clear_n``, ``dsp_reset_n``, ``phase_write`` and the buffered ``ahb_hwdata[10]``;
- ``step[25]``, ``theta_have`` and ``late_theta_valid`` of the estimator, and
  ``request_theta``;
- the net that drives ``return_data[10]``'s ``D`` in the release, called ``d10`` below.

Neither grade's netlist has a net for the load of a STATUS word into ``return_data``
(``capture & ~request_theta``), because synthesis merged it into the cells of each bit, so a
spare NOR2 of ``~capture`` and ``request_theta`` makes it.

With ``r`` for ``request_clear[9]``, ``s`` for ``sticky[9]`` and ``lost`` for the event, the
gates are:

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - Gate
     - Spare cell
     - Inputs
     - Output
   * - f1
     - NAND2
     - ``phase_write``, ``ahb_hwdata[10]``
     - ``~(phase_write & ahb_hwdata[10])``
   * - f2
     - AO22
     - ``load`` and f1, ``~load`` and ``~r`` (the flop's ``QN``)
     - ``load ? f1 : ~r``
   * - f3
     - NOR2
     - ``~fabric_clear_n``, f2
     - ``D`` of the ``fabric_clk`` flop
   * - f4
     - INV
     - ``~r``
     - ``r``, to the dsp side
   * - e1
     - NAND2
     - ``step[25]``, ``theta_have``
     - ``~(step[25] & theta_have)``
   * - e2
     - NOR2
     - e1, ``late_theta_valid``
     - ``lost``
   * - e3
     - OAI21
     - e1 or ``late_theta_valid``, and ``~s``
     - ``lost | s``
   * - e4
     - AOI21
     - ``capture`` and ``r``, or ``~s``
     - ``s & ~(capture & r)``
   * - e5
     - AO22
     - ``dsp_reset_n`` and e2, ``dsp_reset_n`` and e4
     - ``D`` of the ``dsp_clk`` flop
   * - e6
     - AO22
     - ``capture & ~request_theta`` and e3, ``d10`` and the group's TIEHI
     - ``D`` of ``return_data[10]``
   * - e7
     - NOR2
     - ``~capture``, ``request_theta``
     - ``capture & ~request_theta``, to e6

e6 keeps the released function of ``return_data[10]`` in every cycle but a STATUS capture, where
``d10`` is 0 and e3 gives bit 10. A capture implies ``dsp_reset_n``, and so the dsp clear too, so
the reset of ``return_data`` needs no gate of its own. Where a grade's netlist has a signal only
in the other polarity, a spare inverter of the nearest group makes it: at both grades
``late_theta_valid`` exists only as its flop's ``QN``. A new wire longer than 60 um goes
through a spare BUFx2, so that an x1 spare gate does not drive it alone. Unused inputs of the
chosen gates stay on their ties.

The change takes 2 flops, 2 NAND2, 3 NOR2, 1 OAI21, 1 AOI21, 3 AO22 and 2 INV, and 2 to 4 BUFx2
by grade, out of the top's 7 spare flops and 150 other spare cells. Spare gates serve
either clock, since only a flop has one. No base-layer cell is needed, because every function
is one of the groups' gates and every other signal already exists as a net. The change touches
39 nets at 800 MHz and 37 at 900 MHz: the new gate outputs, the nets of the release that gain or
lose a pin, and the tie nets that the chosen gates leave. The run record gives each grade's
spares, distances and slack.

The mapping script
------------------

``flow/eco/eco_map.py`` maps the plan onto each grade's routed release 1.5 top. It finds the
free spare cells by query (a spare whose pins are all on its group's ties and whose output is
open, and for a flop the port its clock traces to), and it finds each signal as a net whose
function over registers and ports equals the plan's, checked on the cell functions of the
Liberty. It then picks for each gate and flop the free spare of its kind that keeps the new
wires shortest, releases ``dont_touch`` on the chosen spares alone, reconnects their pins, sets
``dont_touch`` again and writes the ECO netlist. The same script serves both grades, and each
grade gets its own choice from its own layout.

Before routing, the equivalence checker proves the ECO netlist equal to the patched RTL in func
mode with ``scan_en`` held at 0, and a failed or undecided proof stops the stage. The routing
stage then routes only the touched nets on the flow's signal layers, M2 to M7, with their old
wires removed, by incremental global routing and detailed routing.

Constraints
-----------

The top's constraints bound the clear mask by instance name (``request_clear*``: one
``dsp_clk`` period without clock latency, and no hold check). The new clear bit lives in a spare
flop with its own name, so the mapping script writes a constraints file for each grade that reads
the release constraints and bounds the chosen flop in the same way. Without it the path from
that flop to the sticky logic would be timed as synchronous and fail hold by the 250 ps or so by
which the ``dsp_clk`` tree arrives after the ``fabric_clk`` tree. The ECO's sign-off modes, flat
timing, the views check and the hand-off constraints read it, and the release constraints stay
unchanged. A copy of each grade's file is committed (``constraints/eco``, written by ``make
eco-config``), because the sign-off configuration and the design description name it and the
function sign-off in CI has no layout. ``make signoff`` fails when the copy differs from the file
that the mapping script wrote, or when the configuration's crossing names another flop.

Sign-off
--------

``signoff/cpr_top_eco.toml`` and ``signoff/cpr_top_900_eco.toml`` include their grade's limits,
take the patched copy as design and bench, and keep the base layers, ports, pins, pin order,
outline and clock tree of the grade's routed release 1.5 top in their ``[frozen]`` table. Their
goals hold ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0, and
``nets_rerouted`` at the figure of a trial routing with a margin, since sign-off counts every net
whose wiring changed, the tie nets and the neighbours that the router moves included.

Release 1.1 ECO plan
====================

This plan is the record of release 1.1 (commit 20b9869), whose scripts, patches and
configuration it names. Later commits hold the change in the sources and build both levels from
them; the ECO's files are in the history at that commit.

Release 1.1 makes the STATUS sticky bits write-one-to-clear. A read returns
them and clears nothing, and a write clears the bits written 1 through the
same handshake as a read (interface specification, sections STATUS, Requests
that meet and Changes from release 1.0). The change goes onto the routed 1.0
top as a gate-level patch, so we define it by registers. A register is
changed when its next-state function, written over registers and ports,
differs between the released RTL and the patched RTL, and new when the
released design has no such register. Every other register keeps its name and
its function, and the partitions are not touched.

Functional part
---------------

Requests of the status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_control.u_status_crossing`` already carries two kinds of request over one
request and acknowledge toggle pair, a STATUS read and a THETA read, told
apart by ``request_theta``. A clear becomes the third kind. It needs one new
field, ``request_clear[8:0]``, a ``fabric_clk`` register that is loaded with
the request toggle exactly as ``request_theta`` is. The fabric side loads it
with bits 8:0 of the write data for a STATUS write and with 0 for every read:

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 44

   * - Request
     - ``request_theta``
     - ``request_clear``
     - Capture on the dsp side
   * - STATUS read
     - 0
     - 0
     - returns STATUS, clears nothing
   * - STATUS write
     - 0
     - write data bits 8:0
     - clears the sticky bits set in ``request_clear``, returns STATUS (not
       used by the bus)
   * - THETA read
     - 1
     - 0
     - returns THETA, clears nothing

A STATUS write with bits 8:0 all 0 is then the same request as a STATUS read
on the dsp side, which is what the interface specification asks of it. So no
separate kind flag is needed. The dsp side uses ``request_clear`` only in the
capture cycle, after the toggle has passed its synchronizer, and the register
does not move again until the next launch or the fabric clear, which comes 4
``fabric_clk`` cycles into a fabric reset, after the dsp side sees the reset
flag. It is handshake data of the same kind as ``request_theta``.

Dsp side
~~~~~~~~

The capture condition and the event inputs are the released ones::

    capture = (request_sync != request_seen) & dsp_reset_n & ~fabric_in_reset
    event   = {stat_valid_mismatch, stat_marker_error, stat_extrapolated}

Only the sticky next state changes. For each bit ``i`` of 0 to 8::

    1.0:  sticky[i] <= dsp_reset_n & ~(capture & ~request_theta)
                       & (event[i] | sticky[i])
    1.1:  sticky[i] <= dsp_reset_n
                       & (event[i] | (sticky[i] & ~(capture & request_clear[i])))

Because ``event[i]`` stays outside the clear term, an event in the capture
cycle sets the bit even when the same cycle clears it. ``return_data`` and
``ack_toggle`` keep their function. A capture still loads ``return_data``
with ``{stat_phase_valid, event | sticky}``, or with θ for a THETA read, and
flips ``ack_toggle``.

Fabric side of the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing gets a new input, ``clear_mask[8:0]``. The new register follows
``request_theta`` line for line::

    request_clear <= ~fabric_clear_n          ? 9'd0
                   : fabric_reset_n & launch  ? clear_mask
                   :                            request_clear

with the released ``launch = read_start & ~dsp_in_reset``. ``request_toggle``,
``request_theta``, ``waiting`` and ``read_error`` are unchanged.

AHB slave
~~~~~~~~~

The address phase decides whether an access goes to the dsp side before the
write data exist, so every STATUS write must take the handshake. In the
decode of ``address_dsp`` the STATUS entry becomes 1 in place of
``~ahb_hwrite``. From there the released logic carries the write:
``status_start`` fires in ``STATE_DSP_START``, ``status_theta`` is 0, and the
write waits in ``STATE_DSP_WAIT`` until ``status_done`` (OKAY) or
``status_error`` (ERROR while the fabric sees the dsp domain in reset). The
slave gets one new output, which ``cpr_control`` wires to ``clear_mask``::

    status_clear = {9{phase_write}} & ahb_hwdata[8:0]

``phase_write`` is 0 for every read that reaches ``STATE_DSP_START``, so reads
send an empty mask, and bit 9 and the reserved bits of the write data are
never used. We add no early exit for a write of 0, as COMMIT has for a
write of 0 to bit 0, because it would put the write data into the state
decode for no gain. ``dsp_read_data`` is now also loaded at the end of a
STATUS write, with the word the capture returned. Its next-state function is
unchanged, and a write's data phase never drives it onto the bus.

Registers
~~~~~~~~~

Changed registers:

.. list-table::
   :header-rows: 1
   :widths: 42 14 44

   * - Register
     - Clock
     - New next-state function
   * - ``u_control.u_status_crossing.sticky[8:0]``
     - ``dsp_clk``
     - cleared by the request's mask with set winning, no longer by a read
   * - ``u_control.u_ahb_slave.state[0]``, ``state[2]``
     - ``fabric_clk``
     - a STATUS write goes to ``STATE_DSP_START`` (100) in place of
       ``STATE_READY`` (001)
   * - ``u_control.u_ahb_slave.ahb_hreadyout``
     - ``fabric_clk``
     - low in the wait states of a STATUS write

``state[1]`` and ``ahb_hresp`` keep their next-state functions, and the
register comparison of the two syntheses finds them unchanged. Both
``STATE_READY`` and ``STATE_DSP_START`` have bit 1 at 0 and answer OKAY, and
the ERROR of a STATUS write during a dsp reset comes from ``STATE_DSP_WAIT``,
whose next state is the released one.

New registers:

.. list-table::
   :header-rows: 1
   :widths: 42 14 10 34

   * - Register
     - Clock
     - Flops
     - Reset
   * - ``u_control.u_status_crossing.request_clear[8:0]``
     - ``fabric_clk``
     - 9
     - synchronous clear to 0 by ``fabric_clear_n``, as ``request_theta``

The change adds 9 flops, all on ``fabric_clk``, and no ``dsp_clk`` flop. They
become scan flops on the top's ``fabric_clk`` chain (chain 5), which grows
from 175 to 184 flops. None of them is on a gated clock.

``request_clear`` joins the fabric-side handshake data in the ECO's copy of
the top constraints (at most 1.25 ns to ``dsp_clk``, no hold check) and in the
qualified crossings of the ECO's sign-off configuration, beside
``request_theta``. The only new crossing path ends at the ``sticky`` flops.

Logic estimate
~~~~~~~~~~~~~~

The counts below rebuild each changed or new register's input logic from
registers and ports, as the patch will. A two-input cell (AND, OR, NAND, NOR,
XOR) counts 1, a 2:1 mux or an AND-OR cell counts 2, and inverters and
buffers count 1 each. All cells are ASAP7 RVT or LVT.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Registers
     - Logic
     - Two-input gates
   * - ``sticky[8:0]``
     - ``capture`` (5 with its buffer), 4 per bit, the OR of the two
       mismatch sources for bit 8
     - 42
   * - ``request_clear[8:0]``
     - load enable from ``state``, ``phase_kind``, ``dsp_in_reset`` and
       ``fabric_reset_n`` (14 with buffers), 4 per bit for the mask AND, the
       mux and the clear
     - 50
   * - ``state[0]``, ``state[2]``, ``ahb_hreadyout``
     - address decode and ``address_dsp`` (29), ``address_phase`` (2), done
       and error of the three crossings (16), COMMIT of 0 (3), state decode,
       next state bits 0 and 2 and ``ahb_hreadyout`` (29)
     - 79
   * - Total
     -
     - 171

We plan for 250, a 50% margin for the router's restructuring, buffering and
hold repair around the patched cones. Cells of these cones that also drive
unchanged registers (``capture`` for ``return_data`` and ``ack_toggle``, the
address decode for the ``phase_`` registers) stay in place, so the patch adds
whole cones and removes only cells that fed changed registers alone. If the
patch may tap the existing ``capture``, load-enable and ``address_dsp`` nets
instead, it shrinks to about 80.

Synthesis of the patched RTL builds these cones from 114 cells besides the 9
flops (28 cells for ``sticky``, 34 for ``request_clear`` and 60 for the slave's
three registers, 8 of them shared), and the trace in the routed top finds 28
cells that feed the changed registers alone.

Physical ECO
------------

The released RTL, testbench, model, constraints and scripts stay as they are, and ``make`` still
rebuilds the release 1.0.1 databases. The RTL, testbench and model changes are patches in
``eco/`` that make applies to a copy of the sources in the build folder. The partitions are not
touched: their GDS, LEF and Liberty views are the release's.

Definition of the change
~~~~~~~~~~~~~~~~~~~~~~~~

The top is synthesized flat, and the routed netlist is not the synthesized one, since setup
repair rebuilt logic and hold and port buffers were added. A diff by module or by cell name is
therefore not possible. Synthesis keeps register names, so we define the change by registers:

1. The released and the patched RTL are synthesized with the same script.
2. The equivalence checker compares the two netlists register by register. The registers whose
   next state differs are the changed ones, and registers of the patched netlist with no
   counterpart are the new ones.
3. In the routed top's own netlist, the input logic of each changed register is traced back to
   registers, ports and macro pins. Cells of that logic that feed nothing but changed registers
   are removed. Cells that also feed unchanged registers stay.
4. The input logic of the changed and new registers is copied from the patched netlist into the
   routed database under new names, with its inputs joined to the nets of the same registers,
   ports and macro pins there. Scan flops have only an inverting output, so a register's output
   net in the routed database is its ``QN`` net, as in the synthesized netlist.

The trace of step 3 and the copy of step 4 run once before the layout run, without changing the
database, and give the estimate below. The estimate is written into the ECO's sign-off
configuration as goals before the layout run.

Layout
~~~~~~

The ECO is a scripted stage on the routed top database of the release build:

- Every released cell is locked. New cells are placed at the mean position of their
  connections and legalized into free sites, including the sites of the removed cells, without
  moving a released cell.
- New flops are ``SDFHx1`` scan flops on ``fabric_clk``. Their clock pins join the existing leaf
  net of the nearest ``fabric_clk`` flop as new sinks, and the tree is not rebuilt. They are
  stitched into the top's ``fabric_clk`` chain (chain 5), which then holds 184 flops. An SDFH
  chain inverts exactly when its length is odd, so chain 5 stops inverting. The scan shift check's
  even-share rule has one chain on ``fabric_clk``, so it is met at any length.
- Only the nets whose pins changed are rerouted, by incremental global routing and detailed
  routing of those nets. Setup and hold are repaired only on paths through the ECO's cells, with
  new buffers, never by resizing or moving released cells.
- The flow then fills, extracts and writes the DEF, GDS and netlists of ``cpr_top`` under new
  names. The start database is never written over.

Constraints and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

``request_clear`` is handshake data of the status crossing, so its paths to ``dsp_clk`` get the
same 1.25 ns bound and no hold check as ``request_theta``, and the sign-off configuration lists it
with the crossing's request data. Since the released constraints name ``request_theta*`` only,
the ECO adds its own constraints file for ``request_clear*``.

``signoff/cpr_top_eco.toml`` includes the locked limits of the top and signs off the patched RTL
and testbench, with the patched synthesis as its reference netlist. Its ``[frozen]`` table starts
from the released routed top and keeps the ports, pin shapes and order, outline, clock tree and
placement of every released cell. Its ``except`` list names the removed cells and the new flops,
which join existing leaf nets of the tree as new sinks. Its goals bound ``cells_moved`` at 0 and
``cells_added``, ``cells_removed`` and ``nets_rerouted`` at the estimate with its margin.

Estimate and outcome
~~~~~~~~~~~~~~~~~~~~

``make eco-frozen`` writes the plan's estimate into the ECO's sign-off configuration as goals,
before the layout runs: the cells that the trace adds and removes, up to 40 repair buffers, and
the nets whose pins change, each with 50% margin. The margin covers the router, which rewires
some neighbours of a touched net, and the repair, which adds buffers and splits nets.

=============  =============================  =================  ====================
Figure         Plan, traced before layout     Goal, with margin  ECO layout, sign-off
=============  =============================  =================  ====================
cells added    114 logic, 9 flops, 40 repair  at most 245        131 (8 by repair)
cells removed  28                             at most 42         28
nets rerouted  228, and 2 per repair buffer   at most 462        279
cells moved    0                              0                  0
=============  =============================  =================  ====================

The run record of release 1.1 gives the timing before and after the ECO.

The hold gap
~~~~~~~~~~~~

The release's run record says the router's timer reads hold at FF about 5 ps better than sign-off
on the same parasitics. Before the ECO's repair we compared the two on the release's top at its
20 worst FF hold ends, one setting at a time. On sign-off's own SPEF the router's timer agrees
with sign-off within 0.1 ps, and with the flow's settings it reads 0.6 ps worse, not better. The
clock path derates (5% on cells and nets, 10% on the memories), clock reconvergence pessimism
removal (on, same-pin, equal at every end), the libraries, propagated clocks and the driving cell
were ruled out: each moved the worst hold by 0.0 ps.

The gap comes from the parasitics. The flow times its routed layouts on the router's own
extraction, which gives the clock trunks less delay and the data nets more load than sign-off's
extraction in OpenROAD. Across the 20 ends that is worth +3.8 ps on average and up to +8 ps, of
which the launch and capture clocks take most. A smaller part, -0.6 to +1.9 ps, comes from the
port budgets' reference register, which the flow picks when it reads the constraints, before any
parasitics exist.

The ECO's repair therefore runs on sign-off's extraction of the edited layout
(``flow/view_parasitics.tcl``, the extractor of the partition views), read for each corner, and
reads its constraints again once the parasitics are loaded, so that the port budgets count from
the wired clock. The flow's own routed timing reports of the released levels keep the router's
extraction, since the released scripts stay as they are.
