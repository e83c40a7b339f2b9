======================
Baikonur-CPR interface
======================

The block is seen from outside through ``cpr_top``: four equalizer input
streams, four demapper output streams, an AHB-Lite register port and the scan
ports. ``cpr_partition`` is hardened separately and its ports are given here
as well, because the top and the partition are verified and timed on their
own. The numerics behind the ports are in the specification, and references
to its sections are by title. This text describes release 1.6. Section Changes from release
1.5 lists what it adds to the STATUS register and the three faults it mends. Sections Changes
from release 1.4 and Changes from release 1.3.1 give the scan changes of releases 1.5 and 1.4,
and section Changes from release 1.0 what differs from the first release.

Stream word
===========

Both stream interfaces and the partition's ``in_data`` and ``out_data`` carry
one 64-bit word per cycle, four symbols of one subcarrier:

==========  ========================
Bits        Symbol
==========  ========================
15:0        X lane 0 (earlier)
31:16       X lane 1
47:32       Y lane 0 (earlier)
63:48       Y lane 1
==========  ========================

Each symbol is ``{I[7:0], Q[7:0]}`` in two's complement, I in the high byte.
The equalizer delivers 16QAM at levels ±16 and ±48, and 64QAM at ±8, ±24,
±40 and ±56. Pilots are QPSK at ±48 ± j48 in both modulations. A word with
``valid = 0`` carries no symbols. The frame marker is set on the valid word
whose X and Y lane 0 carry symbol 0 of a frame. It is set in the same cycle on
every enabled subcarrier, and the enabled subcarriers must have identical
valids.

The output word has the same layout. It carries every symbol slot, pilots
included, and repeats the input word's valid 95 cycles later. The output
frame marker is set on the first word of every frame as the framer counts it,
so a frame that the flywheel started (marker missing) is marked too. A frame
that runs disabled, and every word before the first marker after a reset,
leaves with valid, frame and data at 0.

Ports of cpr_top
================

``N`` is the subcarrier, 0 to 3. "In reset" gives what the port does while
the logic behind it is in reset (specification, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 38 22

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - In reset
   * - ``dsp_clk``
     - in
     - 1
     -
     - datapath clock, 1.25 ns, or 1.111 ns in the 900 MHz grade (10 ns in shift)
     - must run
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - dsp domain reset, active low, synchronized inside on assertion and
       release
     -
   * - ``fabric_clk``
     - in
     - 1
     -
     - register clock, 2.5 ns (10 ns in shift), asynchronous to ``dsp_clk``
     - must run
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric domain reset, active low, synchronized like ``dsp_rst_n``
     -
   * - ``eq_scN_valid``
     - in
     - 1
     - dsp
     - the word carries four symbols
     - ignored (dsp reset)
   * - ``eq_scN_frame``
     - in
     - 1
     - dsp
     - frame marker, only meaningful with valid
     - ignored (dsp reset)
   * - ``eq_scN_data``
     - in
     - 64
     - dsp
     - stream word
     - ignored (dsp reset)
   * - ``dm_scN_valid``
     - out
     - 1
     - dsp
     - output word valid
     - 0 (dsp reset)
   * - ``dm_scN_frame``
     - out
     - 1
     - dsp
     - output frame marker
     - 0 (dsp reset)
   * - ``dm_scN_data``
     - out
     - 64
     - dsp
     - corrected stream word
     - 0 (dsp reset)
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - slave select
     - ignored (fabric reset)
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - NONSEQ or SEQ starts a transfer, IDLE and BUSY are answered OKAY with
       no wait state
     - ignored (fabric reset)
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - write transfer
     - ignored (fabric reset)
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - must be 2 (word), otherwise ERROR
     - ignored (fabric reset)
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - byte address, bits 1:0 must be 0, otherwise ERROR
     - ignored (fabric reset)
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data, in the data phase
     - ignored (fabric reset)
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - HREADY of the bus. A transfer is taken when ``ahb_hsel``,
       ``ahb_htrans[1]`` and ``ahb_hready`` are 1
     - ignored (fabric reset)
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - low for wait states of dsp-side accesses and the first ERROR cycle
     - 0 (fabric reset), see the section on resets below
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 1 for ERROR
     - 0 (fabric reset)
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data, valid in the last cycle of a read's data phase
     - not defined (fabric reset)
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and test enable of every clock gate, 1 in shift,
       0 in scan capture and in func mode
     - no effect
   * - ``scan_in``
     - in
     - 22
     - both
     - chains 0 to 4 on ``dsp_clk``, chain 5 on ``fabric_clk``, chains 6 to 21
       the partitions' chains on ``dsp_clk`` (four per partition, in order)
     - no effect
   * - ``scan_out``
     - out
     - 22
     - both
     - chain outputs, same order; the integration notes (section Test) give
       each chain's length and whether it inverts
     - last flop of each chain

During a dsp reset alone the AHB port keeps working for the fabric-side
registers, and accesses to dsp-side resources end with ERROR (section
Registers).

A reset takes effect at the third rising edge of its clock after the port
falls and ends at the third rising edge after it rises, or one edge later when
the port moves inside the synchronizer's setup window. The first ``eq_`` word
taken after a dsp reset is the one sampled at that edge. The AHB slave holds
``ahb_hreadyout`` low while the fabric logic is in reset, so a transfer that
the master starts in the first cycle after ``fabric_rst_n`` rises is held in
its address phase until the synchronized reset has ended, and is then carried
out. This departs from the usual AHB convention of HREADYOUT high in reset,
because the release is synchronized and a transfer in those cycles would
otherwise be lost. ``ahb_hrdata`` is not defined during the reset, because
no read data phase can end while ``ahb_hreadyout`` is low.

Holding ``ahb_hreadyout`` low keeps a transfer in its address phase only while
the bus's ``ahb_hready`` follows this slave's ``ahb_hreadyout``. With HREADY
from another slave, or from a default slave after the bus reset, a transfer
can be taken while the fabric logic is in reset. The block must not be given a
transfer from the fall of ``fabric_rst_n`` until the synchronized reset has
ended unless ``ahb_hready`` follows ``ahb_hreadyout`` in those cycles. A
transfer taken otherwise is ignored, and its data phase ends with OKAY once the
reset has ended.

After a dsp reset the partitions have no lock and the reset configuration
(all disabled), so the ``dm_`` valids stay 0 until the fabric's resend of the
committed configuration has arrived and a frame marker has followed it, and
then for the 95 cycles of the pipeline.

After scan every register holds shift data. Both resets are asserted for at
least their minimum length, with ``scan_en`` at 0, before func traffic; from release 1.2 the
clock-gated delay lines keep scan data until a reset or their next input
change, so a block not reset after scan can send false frame starts.

Ports of cpr_partition
======================

Every port is on ``dsp_clk``. Outputs are registered. The reset is the top's
synchronized dsp reset, so "in reset" here means ``dsp_rst_n = 0`` at a clock
edge.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 44 24

   * - Port
     - Dir
     - Width
     - Meaning
     - In reset
   * - ``dsp_clk``
     - in
     - 1
     - clock
     - must run
   * - ``dsp_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset synchronizer
     -
   * - ``in_valid``, ``in_frame``
     - in
     - 1
     - input word valid and frame marker, as ``eq_scN_``
     - ignored
   * - ``in_data``
     - in
     - 64
     - input stream word
     - ignored
   * - ``out_valid``, ``out_frame``
     - out
     - 1
     - output word valid and frame marker, registered 92 cycles after the
       word was registered from ``in_``
     - 0
   * - ``out_data``
     - out
     - 64
     - corrected stream word
     - 0
   * - ``pilot_valid``
     - out
     - 1
     - one-cycle pulse per pilot of an enabled, locked frame
     - 0
   * - ``pilot_index``
     - out
     - 9
     - pilot index ``n`` (0 to 511), with ``pilot_valid``
     - 0
   * - ``pilot_x``, ``pilot_y``
     - out
     - 16
     - received X and Y pilot symbols, with ``pilot_valid``
     - 0
   * - ``pilot_epoch``
     - out
     - 2
     - epoch of the frame's configuration, with ``pilot_valid``
     - 0
   * - ``phase_valid``
     - in
     - 1
     - one-cycle pulse, phase message for one interval
     - ignored
   * - ``phase_index``
     - in
     - 9
     - interval index of the message
     - ignored
   * - ``phase_anchor_x``, ``phase_anchor_y``
     - in
     - 16
     - anchor phase A (2π = 2^16)
     - ignored
   * - ``phase_slope_x``, ``phase_slope_y``
     - in
     - 21
     - slope Δ, two's complement, 2^-5 phase LSB per symbol
     - ignored
   * - ``cfg_enable``
     - in
     - 1
     - global enable and this subcarrier's mask bit, sampled at frame start
     - ignored
   * - ``cfg_qam64``
     - in
     - 1
     - 1 for 64QAM, 0 for 16QAM, sampled at frame start
     - ignored
   * - ``cfg_window``
     - in
     - 2
     - W code (0: 8, 1: 16, 2 and 3: 32), sampled at frame start
     - ignored
   * - ``cfg_epoch``
     - in
     - 2
     - epoch of the snapshot, sampled at frame start
     - ignored
   * - ``stat_extrapolated``
     - out
     - 1
     - one-cycle pulse when an interval starts on the extrapolated phase
     - 0
   * - ``stat_marker_error``
     - out
     - 1
     - one-cycle pulse for a missing, early, misaligned or invalid marker
     - 0
   * - ``scan_en``
     - in
     - 1
     - as at the top
     - no effect
   * - ``scan_in``
     - in
     - 4
     - chain inputs
     - no effect
   * - ``scan_out``
     - out
     - 4
     - chain outputs
     - last flop of each chain

The ``cfg_`` inputs change only when a new snapshot arrives, all in the same
cycle. The ``phase_`` message is registered in the partition exactly 40
cycles after the pilot word that completes it was registered at the top's
input. ``pilot_`` reports of the four partitions for the same pilot appear in
the same cycle when the valids are identical.

Registers
=========

The registers are on AHB-Lite, 32 bits, on ``fabric_clk``. Only word
transfers are accepted. Fabric-side registers answer with no wait state.
Accesses to dsp-side resources (PILOT reads and writes, STATUS reads and
writes, THETA reads and COMMIT writes of 1) hold ``ahb_hreadyout`` low until
their handshake with ``dsp_clk`` completes, typically 6 to 9 fabric cycles
and never more than 12 (twice that for a COMMIT that waits for a resend), and
end with ERROR while the fabric sees the dsp domain in reset. A testbench must
not rely on an exact count. ERROR takes the two-cycle AHB-Lite response.
Reserved bits read 0 and ignore writes. A write to a read-only register (ID,
THETA, EPOCH) is ignored and answered OKAY with no wait state. Addresses not
listed answer ERROR.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Side
   * - 0x000
     - ID
     - RO
     - 0x43505232
     - fabric
   * - 0x004
     - CONFIG
     - RW
     - 0x000F2000
     - fabric
   * - 0x008
     - COMMIT
     - RW
     - 0x00000000
     - fabric for reads, dsp (handshake) for a write of 1 to bit 0
   * - 0x00C
     - STATUS
     - RW1C
     - 0x00000000
     - dsp (handshake) for reads and writes, a write of 1 clears that sticky
       bit
   * - 0x010
     - THETA
     - RO
     - 0x00000000
     - dsp (handshake)
   * - 0x014
     - EPOCH
     - RO
     - 0x00000000
     - fabric
   * - 0x400 to 0x7FC
     - PILOT[w]
     - RW
     - not reset
     - dsp (handshake), word ``w = (offset - 0x400) / 4``, 0 to 255

CONFIG
------

===========  ==============================================================
Bits         Field
===========  ==============================================================
0            global enable
7:4          subcarrier enable mask, bit 4 for subcarrier 0
11:8         64QAM per subcarrier (1: 64QAM, 0: 16QAM), bit 8 for
             subcarrier 0
13:12        W code: 0 for W = 8, 1 for 16, 2 and 3 for 32
21:16        W_o - 1 (W_o = 1 to 64)
===========  ==============================================================

The reset value 0x000F2000 gives W = 32, W_o = 16 and all subcarriers
disabled. CONFIG has no effect until it is committed.

COMMIT
------

Writing 1 to bit 0 copies CONFIG into the committed copy and sends it to the
dsp side as one snapshot. The write waits for the acknowledge. If the dsp
domain is in reset, or goes into reset before the acknowledge, the write ends
with ERROR and the previous committed copy is restored, so the resend after
the dsp reset sends the old configuration. Writing 0 to bit 0 does nothing and
answers OKAY after one wait state.

Reading COMMIT returns bit 0 = 1 while the fabric sees the dsp domain in
reset. It reads 0 no later than 3 ``dsp_clk`` plus 3 ``fabric_clk`` cycles
after ``dsp_rst_n`` rises, and dsp-side accesses are accepted from then on.

Each snapshot taken on the dsp side, resends included, increments a 2-bit
epoch there. The partitions take a snapshot at their next frame start and the
top applies the subcarrier mask and W_o at pilot 0 of that frame
(specification, section Configuration).

STATUS
------

===========  ==============================================================
Bits         Field
===========  ==============================================================
3:0          extrapolated, per subcarrier, sticky, write 1 to clear
7:4          marker error, per subcarrier, sticky, write 1 to clear
8            valid mismatch, sticky, write 1 to clear
9            phase valid: the estimator holds a valid θ (not sticky, ignores
             writes)
10           phase lost: phase valid has fallen, sticky, write 1 to clear
31:11        reserved, read 0, ignore writes
===========  ==============================================================

An event sets its sticky bit, and the bit stays set until software writes 1
to it or a dsp reset clears it. Reading STATUS clears nothing. Writing 0 to a
sticky bit leaves it as it is, and bit 9 and bits 31:11 ignore writes. Every
STATUS write is a dsp-side access, so a write with bits 10 and 8:0 all 0 also
waits for the handshake, and it clears nothing.

Bit 9 is a level, so a poll cannot tell that the estimator dropped θ and took
it up again between two reads. Bit 10 records each such loss. Its event is the
last ``dsp_clk`` cycle in which bit 9 is 1 before it falls, so bit 10 is set
at the same edge at which bit 9 falls, and no read sees bit 9 at 0 after a
fall with bit 10 still clear unless software has cleared it since. A read
whose capture cycle is the event cycle returns both bits at 1. The estimator
drops θ at the first pilot event after a new configuration (mask or W_o)
takes effect, because its window restarts and that event carries no θ, and
takes it up again at the next event (specification, section Joint estimator).
A dsp reset also takes bit 9 to 0, but it clears bit 10 as well, so a reset
alone never leaves bit 10 set.

The dsp side serves each STATUS or THETA access in a single ``dsp_clk``
cycle, the capture cycle, which falls inside the access's wait states. A
read returns each sticky bit as the OR of the bit held at the start of the
capture cycle and the event of that cycle, and bit 9 as it is in that cycle.
A write clears the bits written 1 at the end of its capture cycle, but an
event in that cycle keeps its bit set. The write ends only after the clear,
so the next access on the bus sees its result.

Software clears what it has seen by writing back the word it read. For
example, a read of 0x00000211 (phase valid, marker error and extrapolated on
subcarrier 0) followed by a write of 0x00000211 clears bits 4 and 0 and
leaves bit 9 alone. A bit that read 0 is written 0, so an event that sets it
after the read is kept for the next read.

The sticky bits, bit 10 included, are kept on the dsp side and survive a
fabric reset. A dsp reset clears them.

THETA
-----

Bits 23:0 hold the unwrapped θ, 8 bits of whole turns and 16 bits of phase
(2π = 2^16). The value is the one in the dsp domain in the cycle the read
request is taken. After an estimator restart THETA keeps its last value until
the first valid θ loads it. A dsp reset clears it.

EPOCH
-----

Bits 1:0 hold the epoch that the dsp side returned with the last acknowledge,
of a commit or a resend. A fabric reset clears it. After both resets EPOCH
reads 0 in either release order and 1 after the first commit, because a
fabric reset that overlaps a dsp reset cancels the resend (specification,
section Both resets).

PILOT
-----

Word ``w`` holds pilot indices ``2w`` (bits 15:0) and ``2w + 1`` (bits
31:16). Inside each half, subcarrier ``s`` and polarization ``p`` (0 for X,
1 for Y) take the bit pair at ``2*(2s + p)``, so bits 1:0 are subcarrier 0
X, bits 3:2 subcarrier 0 Y, and bits 15:14 subcarrier 3 Y. In general the
pair for index ``2w + j`` is at bit ``2*(8j + 2s + p)``. Bit 0 of a pair set
means the pilot's I is -1 and bit 1 set means its Q is -1.

Requests that meet
==================

``fabric_clk`` and ``dsp_clk`` are asynchronous, so a request that crosses
between them meets the other side's events at any phase. Every dsp-side access
(STATUS, THETA, PILOT and a COMMIT of 1) is served in one ``dsp_clk`` cycle,
its capture cycle. The request toggles at the ``fabric_clk`` edge that ends the
access's first data-phase cycle, and its synchronizer makes the capture cycle
start at the second or third ``dsp_clk`` rising edge after that edge, which is
1 to 3 ``dsp_clk`` periods later depending on the phase of the clocks and on
the synchronizer. A dsp-side event in that span may fall on either side of the
capture cycle, and neither the bus nor software can tell which. Outside it the
order is fixed. The same holds in the other direction for an acknowledge and
for the reset flags, whose synchronizers take 2 or 3 edges of the receiving
clock.

Requests across the crossing
----------------------------

The table gives each request that meets an event of the other side, the
outcome, and where the order of the two is free. Whichever order a free case
takes, the outcome is one of the two that the table allows, whole.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Case
     - Outcome
     - Where the order is free
   * - STATUS read while a sticky bit is being set
     - The read returns the bits set before its capture cycle together with
       the events of that cycle. It clears nothing, so every bit it returns
       stays set. An event after the capture cycle is not in the word
       returned, sets its bit and is returned by the next read.
     - An event in the span after the request toggles is returned by this read
       or by the next one. It is never lost.
   * - STATUS write while an event sets a bit written 1
     - Set wins. An event in the write's capture cycle leaves its bit set
       after the clear, and so does any later event. An event before the
       capture cycle is cleared with the bit.
     - An event in the span after the request toggles is cleared or kept.
       In a simulation without delays, a read and a write whose requests
       toggle at the same phase of the clocks capture in the same cycle
       counted from the toggle, so exactly one event time is both returned
       by the read and kept by the write.
   * - STATUS write of bit 10 while phase valid falls
     - Set wins. A write whose capture cycle is the event cycle of a fall
       (the last cycle with bit 9 at 1) leaves bit 10 set, and so does any
       later fall. A fall before the capture cycle is cleared with the bit.
     - A fall in the span after the request toggles is cleared or kept.
   * - STATUS read while phase valid falls
     - A read whose capture cycle is the event cycle returns bit 9 and bit 10
       at 1. A read one cycle later returns bit 9 at 0 and bit 10 at 1.
     - A fall in the span after the request toggles is seen by this read or
       by the next one, and bit 10 is never missed.
   * - Events between a STATUS read and the write of the word it returned
     - A bit that read 0 is written 0 and keeps an event that came after the
       read's capture cycle. A bit that read 1 is cleared, and events on it
       between the two capture cycles are cleared with it, as repeats of the
       event already reported.
     - As for each of the two accesses.
   * - THETA read while the estimate moves
     - The read returns θ as it is in the capture cycle.
     - The θ of any cycle in the span after the request toggles.
   * - PILOT write while the pilot reader uses the sequence
     - The dsp side takes the request in its capture cycle and holds it
       until the memory's arbiter serves it (section Requests on one side).
       Pilots read after that use the new word.
     - Which pilot is the first to use the new word. Sequences should be
       changed while the subcarriers concerned are disabled.
   * - Commits during traffic
     - Every partition takes the snapshot that is current at its next frame
       start, whole, with its epoch. The top runs each frame on the mask and
       W_o of the snapshot that the frame's pilot-0 reports name by their
       epoch, so a second commit that lands between a frame start and that
       frame's pilot 0 changes nothing in that frame, and the top applies it
       one frame later, with the partitions. More than three commits within
       one frame can alias the 2-bit epoch and must be avoided.
     - Whether a frame start in the span after the request toggles takes the
       new snapshot or the old one.
   * - COMMIT while the resend after a dsp reset is in flight
     - The COMMIT waits until the resend is acknowledged, then sends its own
       snapshot with the next epoch.
     - The order between the resend and a PILOT, STATUS or THETA access.
   * - EPOCH read while the resend after a dsp reset is in flight
     - EPOCH returns the epoch of the last acknowledge that the fabric has
       taken.
     - Whether the resend's acknowledge has arrived. A COMMIT of 1 waits for
       it, so a read after the COMMIT has ended returns the COMMIT's epoch.
   * - COMMIT or PILOT access when the dsp domain goes into reset
     - The access ends with ERROR. A commit restores the previous committed
       copy. A PILOT write leaves its word undefined until it is rewritten,
       and the other words keep their contents. A read returns undefined
       data.
     - An access whose acknowledge reaches the fabric before the reset flag
       does ends with OKAY and has taken effect.
   * - STATUS write while the fabric sees the dsp domain in reset
     - ERROR. No request is sent and the write clears nothing. The dsp reset
       itself clears every sticky bit.
     - Nowhere.
   * - dsp reset after a STATUS write's request toggled, before the dsp side
       applied the clear
     - The dsp side is in reset when the request reaches it and drops it.
       The request toggled before the fabric saw the reset, so it arrives
       within 4 cycles of each clock after the reset took effect, well inside
       the minimum dsp reset (specification, section Minimum reset lengths),
       and the clear is never applied after the reset ends. The write ends
       with ERROR, and the reset clears every sticky bit.
     - Nowhere.
   * - dsp reset after the dsp side applied a clear, before the fabric saw
       the acknowledge
     - The write ends with OKAY if the acknowledge reaches the fabric before
       the reset flag does, and with ERROR otherwise. The reset clears every
       sticky bit in either case.
     - OKAY or ERROR.
   * - STATUS write in the first cycle after the dsp reset ends
     - A write whose address phase is in the ``fabric_clk`` cycle in which
       ``dsp_rst_n`` rises ends with ERROR and clears nothing. Its data phase
       starts at the next ``fabric_clk`` edge, and the fabric sees the end of
       the reset no earlier than the second ``fabric_clk`` edge after the
       port rises. A write whose data phase starts once COMMIT reads 0 is
       carried out.
     - A write issued between those two ends with ERROR or is carried out.
   * - Fabric reset before a STATUS write's request toggled
     - The request toggles at the end of the write's first data-phase cycle.
       If that cycle ends at the edge at which the fabric reset takes effect
       or later, nothing is sent and nothing is cleared.
     - Nowhere.
   * - Fabric reset after a STATUS write's request toggled, before the dsp
       side applied the clear
     - The dsp side applies the clear if the request reaches it before the
       fabric reset flag does. The clear is applied whole or not at all.
     - A request that toggled at one of the two ``fabric_clk`` edges before
       the edge at which the reset takes effect may be applied or dropped.
       One that toggled three or more edges before it is applied, at both
       grades' nominal clocks and at the product's 9 to 4 ratio.
   * - Fabric reset after the dsp side applied a clear
     - The clear stands, because the sticky bits survive a fabric reset, and
       the acknowledge is absorbed.
     - Nowhere.
   * - STATUS access cut off by a fabric reset
     - A read loses nothing, because it clears nothing. The data phase of a
       cut-off access ends with OKAY once the reset has ended, and that
       response carries no STATUS value and does not tell whether a write's
       clear was applied. Software reads STATUS to find out.
     - Whether a cut-off write's clear was applied, as in the rows above.
   * - STATUS write in the first cycle after the fabric reset ends
     - The write is held in its address phase until the synchronized reset
       has ended (section Ports of cpr_top) and is then carried out. The dsp
       side sees the end of the fabric reset before the request reaches it,
       so the write clears its bits and ends with OKAY, or with ERROR while
       the fabric sees the dsp domain in reset.
     - Nowhere.
   * - STATUS write during both resets
     - The dsp reset clears every sticky bit, so whether the clear was
       applied cannot be seen.
     - Whether the clear was applied.
   * - Phase valid falls during a fabric reset
     - Bit 10 is set as in traffic, because the estimator and the sticky
       bits are on the dsp side, and the first read after the fabric reset
       returns it.
     - Nowhere.
   * - First fall of phase valid after a dsp reset
     - The reset clears bits 9 and 10. The first accepted pilot event after
       the reset restarts the window and carries no θ, so bit 9 first rises
       at the THETA step of the second event, and it can fall only at a
       later event that restarts the window. That fall sets bit 10 as any
       other does.
     - Nowhere.
   * - Fall of phase valid in the first cycle after a dsp reset ends
     - Cannot happen. Bit 9 is 0 through the reset and stays 0 until the
       second accepted pilot event after it, at least 16 cycles later, so
       bit 10 reads 0 to a STATUS access in the first cycles after the reset
       ends. The testbench covers the first fall after a dsp reset and a
       STATUS read and write in the first cycle after each reset ends
       instead.
     - Nowhere.

Requests on one side
--------------------

These meet inside one clock domain or on the bus, so their order is fixed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Pilot reader and an AHB access on ``u_pilot_ram`` in the same cycle
     - The reader goes first. The AHB access is served in the next cycle the
       reader does not use, which is at most one cycle later. When the reader
       reads a word that an AHB write is waiting to change, the reader gets
       the old word and the write follows. A write therefore affects only
       pilots read after it completes.
   * - COMMIT while a commit handshake is in flight
     - Cannot happen from the bus. ``ahb_hreadyout`` stays low until the
       acknowledge, and AHB-Lite has one transfer in its data phase, so a
       second commit starts only after the first has ended.
   * - A register written and then read back
     - Accesses take effect in bus order. A write is taken at the end of its
       data phase and read data comes from the register in the read's own data
       phase, so a read directly after a write to the same register returns
       the new value, and a read directly before it returns the old value.
       The same holds for PILOT words, whose wait states already separate the
       two.
   * - CONFIG written after a COMMIT
     - The snapshot holds CONFIG as it was in the COMMIT's data phase.
       Later writes wait for the next commit.
   * - STATUS write and a STATUS or THETA read
     - Cannot overlap on the bus. Each holds ``ahb_hreadyout`` low until its
       acknowledge, and AHB-Lite has one transfer in its data phase, so they
       take effect in bus order. A read that ends before the write returns
       the bits before the clear, and a read that starts after the write has
       ended returns them after it, with any event since the write's capture
       cycle.
   * - Valids of enabled subcarriers differ
     - STATUS[8] is set. Valids are compared over the subcarriers that the
       latest snapshot enables. The bit is also set at an accepted pilot event
       at which a subcarrier of the estimator's active mask has no report
       matching the reference's (same cycle, same index), and that subcarrier
       contributes zero phasors to the event. Every partition still processes
       its own stream, and each output repeats its own input's valids.
   * - Frame marker missing
     - The flywheel wraps after 8,192 valid cycles and starts a new frame
       there, taking the configuration, and the marker error bit is set.
       The output frame marker is still set on the frame's first word.
   * - Frame marker early or misaligned
     - The new marker wins and the count restarts from it, and the marker
       error bit is set. A pilot event less than 16 cycles after the previous
       report of the reference, whether that event was used or dropped, is
       dropped, and intervals without a message run on the extrapolated phase
       (extrapolated bit set).
   * - Frame marker on a word without valid
     - Ignored, and the marker error bit is set.
   * - 6 idle cycles in one pilot interval
     - The interval gets its interpolated phase, with no status.
   * - 7 idle cycles in one pilot interval
     - The interval runs on the last slope and the extrapolated bit is set.
       The next interval gets its interpolated phase again if it has at most
       6 idle cycles. The latency stays 95 cycles in both cases.

Changes from release 1.0
========================

Release 1.1 changes the STATUS register only. The ports, the other registers
and the partitions are as released. The nine new flops of the STATUS logic
join scan chain 5 on ``fabric_clk``, which grows from 175 to 184 flops and no
longer inverts, and the scan chain table of the integration notes (section
Test) gives the chains of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Release 1.0
     - Release 1.1
   * - STATUS read
     - Returns the sticky bits and clears those it returns, events of the
       capture cycle included
     - Returns the sticky bits and events of the capture cycle, clears
       nothing
   * - STATUS write
     - Ignored, answered OKAY with no wait state, also during a dsp reset
     - Clears the sticky bits written 1, holds ``ahb_hreadyout`` low until
       its acknowledge and ends with ERROR, clearing nothing, while the
       fabric sees the dsp domain in reset
   * - STATUS read cut off by a fabric reset
     - Could lose the bits the dsp side had taken
     - Loses nothing

Software written for release 1.0 that counts on the read to clear must write
the word it read back to STATUS.

Changes from release 1.3.1
==========================

Release 1.4 removes the ``test_mode`` input at both levels and drives the
test enable of every clock gate from ``scan_en``. The function at every other
port and the registers are those of release 1.3.1, cycle for cycle. The change
is in the chip's test connections and in what a scan capture loads.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Release 1.3.1
     - Release 1.4
   * - ``test_mode``
     - Input of ``cpr_top`` and of each ``cpr_partition``, test enable of
       every clock gate, 1 in shift and in capture
     - Removed, with its pin on the east edge of both levels
   * - ``scan_en``
     - Scan shift enable
     - Scan shift enable and test enable of every clock gate
   * - Gated register in scan capture
     - Loads in every capture cycle, because ``test_mode`` holds its gate
       open
     - Loads only when its gate's enable is 1, as in func mode

The chip no longer drives a ``test_mode`` net to the block, and ``scan_en``
is 1 while the chains shift and 0 in capture, as before. Test patterns must
model each clock gate with its enable in capture, so patterns made for release
1.3.1 do not apply to release 1.4. The scan pins on the top's east edge are
placed again without ``test_mode``, and the integration notes (section Pins)
give their positions.

Changes from release 1.4
========================

Release 1.5 adds three spare flops on ``fabric_clk`` at the top for metal-only register fixes in
the AHB-Lite domain (specification, section Spare cells). They are scan flops, so they join scan
chain 5. The function at every port in func mode and the registers are those of release 1.4,
cycle for cycle, and every other chain keeps its length and inversion. The change is in what
``scan_out[5]`` shows in shift.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Release 1.4
     - Release 1.5
   * - Length of chain 5 (``scan_in[5]`` to ``scan_out[5]``)
     - 184 flops
     - 187 flops
   * - ``scan_out[5]`` in shift
     - The bit shifted in at ``scan_in[5]`` 184 cycles before
     - The complement of the bit shifted in at ``scan_in[5]`` 187 cycles before
   * - Pattern length
     - 732 shift cycles, set by the partition chains
     - The same

Test patterns made for release 1.4 must be generated again for chain 5. The scan chain table of
the integration notes (section Test) gives every chain of release 1.5.

Changes from release 1.5
========================

Release 1.6 adds bit 10 of STATUS, phase lost, and mends three faults of release 1.5 that legal
input can reach: a phase message lost to a disabled frame, a frame without phase messages after a
second commit, and a COMMIT that took the place of the resend after a dsp reset. Both levels are
laid out anew, so the scan chains are those of the new layout (integration notes, section Scan
chains), and the partitions' chains keep their lengths. The ports, the other registers, the latency and every figure of the specification are
those of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Release 1.5
     - Release 1.6
   * - STATUS bit 10 on a read
     - Reserved, reads 0
     - Phase lost: set at each fall of bit 9 and held until written 1 or a
       dsp reset
   * - STATUS write with bit 10 set
     - Bit 10 ignored
     - Clears bit 10 at the write's capture cycle, except a fall in that
       cycle, which keeps it set
   * - Reserved bits
     - 31:10
     - 31:11
   * - Scan chains 0 to 4 (``dsp_clk``)
     - 644, 644, 644, 644 and 643 flops
     - 652 flops each, none inverting
   * - Scan chain 5 (``fabric_clk``)
     - 187 flops, inverting: ``scan_out[5]`` gives the complement of the bit
       shifted in 187 cycles before
     - 188 flops, not inverting: ``scan_out[5]`` gives the bit shifted in 188
       cycles before
   * - Phase message that arrives while the last words of a disabled frame
       pass the coarse derotator
     - Dropped, so interval 0 of the next frame is rotated by phase 0 where
       the estimator resumes without a restart
     - Kept, and interval 0 gets its interpolated phase
   * - Second commit between a frame start and that frame's pilot 0
     - The estimator keeps its old configuration for the frame. Where the
       old reference is disabled in the frame, no phase message is sent for
       the whole frame
     - The estimator runs the frame on the snapshot that its partitions run,
       and the later snapshot one frame later
   * - COMMIT whose data phase starts in the first fabric cycle that sees the
       dsp domain out of reset
     - The COMMIT's snapshot takes the place of the resend, and EPOCH reads 1
     - The resend goes first with epoch 1, then the COMMIT with epoch 2, and
       EPOCH reads 2 after the COMMIT

Software that polls bit 9 can read bit 10 to learn of a loss between two polls, and write back the
word it read to clear it, as for bits 8:0.
