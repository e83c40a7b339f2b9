==========================
Baikonur-CPR specification
==========================

Baikonur-CPR is the carrier phase recovery block of the point-to-multipoint
coherent DSP. It serves four digital subcarriers, each a dual-polarization
16QAM or 64QAM stream at 1.6 GBd with one QPSK pilot in every 32 symbols of
each polarization. The DSP instantiates four of these blocks for its 16
subcarriers. The block sits between the equalizer and the soft demapper on
``dsp_clk`` (800 MHz) and takes 16 symbols per cycle with no stalls.

The block has two levels. Four identical partitions (``cpr_partition``,
instances ``u_partition0`` to ``u_partition3``), one per subcarrier, do all
per-symbol work: they hold the payload until the phase of the next pilot is
known, rotate it by the interpolated pilot phase, track the residual phase
with a decision-directed loop and apply a centered window estimate. The top
(``cpr_top``) demodulates the pilots of all four subcarriers, estimates their
common laser phase jointly, unwraps it and sends each partition an anchor
phase and a slope for every pilot interval. Control registers sit on a 32-bit
AHB-Lite port on ``fabric_clk`` (400 MHz, asynchronous to ``dsp_clk``).

The target is ASAP7 at the SS corner (0.63 V, 100 C) with RVT and LVT cells
only. Ports, registers and the outcome of colliding requests are given in the
interface specification.

Symbols, lanes and frames
=========================

A symbol is 16 bits, ``{I[7:0], Q[7:0]}`` in two's complement. Each cycle
carries LANES symbols per polarization. A stream word holds the X lanes in
its low half and the Y lanes in its high half, and lane 0 carries the earlier
symbol. The exact bit layout and the QAM scaling that the equalizer must
deliver are in the interface specification, section Stream word.

LANES is a parameter of the RTL and 2 is the design point, which makes every
stream word and every 64-bit memory word exactly four symbols. We keep
LANES = 3 only as a trial synthesis setting, to count cells. It is not a
supported configuration, because 16,384 symbols are not a whole number of
3-symbol cycles (a frame would start in lane 1 or 2), the window mean would
divide by 6W, the streams would grow to 96 bits and every 64-bit buffer would
need a second macro. The requirements fix all of these at their LANES = 2
values, so moving to 3 lanes would be a redesign with its own review. The
rest of this document assumes LANES = 2.

Symbol ``s`` of a polarization is a pilot when ``s mod 32 = 0``. The frame
marker flags the word whose lane 0 carries symbol 0 of a frame, and a frame is
16,384 symbols per polarization, so 8,192 valid cycles. With ``c`` counting
valid cycles from the marker (0 to 8191), lane ``l`` carries symbol
``s = 2c + l``. The pilot is therefore lane 0 of both X and Y in every word
with ``c mod 16 = 0``. Its pilot index is ``n = c / 16`` (0 to 511), and
interval ``n`` is symbols ``32n`` to ``32n + 31``, with ``k = s mod 32`` the
position inside the interval.

A cycle without valid carries no symbols but still moves through every buffer,
so the latency is a fixed number of cycles. The valid, frame and
configuration-epoch tags travel in flops beside the 64-bit words. The output
carries every symbol slot, pilots included, with the valid and frame marker of
the input word.

Phase arithmetic
================

Phases are 16-bit unsigned numbers with 2π = 2^16. Slopes are 21-bit two's
complement numbers in units of 2^-5 phase LSB per symbol. The coarse
derotator accumulates phase in 21 bits with the same 2^-5 unit, modulo 2^21.

cos/sin table
-------------

Every rotation in the block (coarse derotator, fine tracker, final corrector)
uses one quarter-wave table and the same rounding. A phase ``phase`` selects
a 10-bit index::

   idx = ((phase + 32) >> 6) & 1023
   q   = idx >> 8
   r   = idx & 255
   C(r) = round(256 * cos(2*pi*r/1024)),  r = 0..256
   c0 = C(r),  s0 = C(256 - r)

``C`` rounds half away from zero, so ``C(0) = 256`` and ``C(256) = 0``. The
quadrant ``q`` then gives:

===  ========  ========
q    cos       sin
===  ========  ========
0    c0        s0
1    -s0       c0
2    -c0       -s0
3    s0        -c0
===  ========  ========

Both values are 10-bit signed (-256 to 256).

Derotation
----------

A symbol ``x = xI + j xQ`` is rotated by ``-phase`` (multiplied by
``e^{-j phase}``)::

   tI = xI*cos + xQ*sin
   tQ = xQ*cos - xI*sin
   yI = sat8((tI + 128) >> 8)
   yQ = sat8((tQ + 128) >> 8)

The shift is arithmetic (floor) and ``sat8`` clamps to -128..127. The
products are 8 by 10 bits, which takes two pipeline stages at 800 MHz, so
every derotator keeps the products in carry-save form in its first stage and
finishes the additions in its second.

Partition
=========

The partition takes one word per cycle from ``in_data`` and passes it through
five units in a fixed pipeline. It reports each pilot to the top and receives
one phase message per pilot interval.

============================  ================================================  ==================
Unit                          Function                                          Memory
============================  ================================================  ==================
Framer                        symbol index, pilot detection, flywheel, pilot    none
                              reports, frame configuration
Pilot-wait buffer             delays the raw stream by 62 cycles                ``u_pilot_wait_ram``
Coarse derotator              rotation by the interpolated pilot phase          none
Fine tracker                  6-cycle decision-directed loop with a sliding     ``u_history_ram``
                              window sum
Final corrector               rotation by the centered window estimate          ``u_coarse_ram``
============================  ================================================  ==================

Framer
------

The framer keeps a flag ``locked`` (a marker has been seen since reset) and a
13-bit count ``c``. On every word with ``in_valid = 1``:

* If ``in_frame`` is set, the word gets ``c = 0`` and ``locked`` is set. When
  the framer was already locked and its flywheel expected some other count,
  ``stat_marker_error`` pulses for one cycle and the new marker wins.
* Otherwise, if locked, ``c`` advances modulo 8192. A wrap to 0 means the
  marker went missing. The framer then pulses ``stat_marker_error`` and treats
  the word as a frame start.
* Otherwise (not locked) the word belongs to no frame. The frame
  configuration is then still the disabled reset value, so the word leaves
  the partition with valid 0.

``in_frame`` on a word without valid is ignored and also pulses
``stat_marker_error``. Words without valid do not advance ``c``.

At every frame start (marker or flywheel wrap) the framer samples
``cfg_enable``, ``cfg_qam64``, ``cfg_window`` and ``cfg_epoch`` into the frame
configuration. That configuration travels with the frame's words as a tag, so
each unit switches when the first symbol of the new frame reaches it, not when
the marker enters the partition. Until the first frame start after a reset the
frame configuration holds its reset value, which is disabled.

For every pilot of an enabled, locked frame, the framer sends a pilot report:
``pilot_valid``, ``pilot_index``, the X and Y lane 0 symbols (``pilot_x``,
``pilot_y``) and the frame's ``pilot_epoch``. A disabled frame sends no
reports and its words leave the partition with ``out_valid = 0``,
``out_frame = 0`` and ``out_data = 0``. Pilot flags in the tags do not depend
on the enable. They are set for lane 0 of X and Y in every locked word with
``c mod 16 = 0``. The output frame marker is set on the first word of every
frame start, so a frame that the flywheel started is marked too.

Pilot-wait buffer
-----------------

``u_pilot_wait_ram`` (64x64) is written and read in every cycle, with or
without valid. The word written at edge e is in the register that captures
the macro's read data at edge e + 62, so D_wait = 62 and 62 of the 64 entries
are in use. The tags of each word (valid, frame, pilot flag, ``k``, interval
index and frame configuration) travel in flops beside the memory.

Coarse derotator
----------------

Each polarization ``p`` has its own ``theta_cur`` (21 bits), ``delta_cur``
(21 bits) and ``have_phase``. When the pilot word of interval ``n`` reaches
the derotator:

* If the phase message for interval ``n`` is usable, ``theta_cur = A_n[p] << 5``,
  ``delta_cur = Δ_n[p]`` and ``have_phase = 1``.
* Otherwise, if ``have_phase`` is set, the derotator extrapolates with the last
  slope: ``theta_cur = theta_cur + (delta_cur << 5)`` modulo 2^21, the slope is
  kept, and ``stat_extrapolated`` pulses for one cycle.
* Otherwise there is no phase yet, and ``theta_cur = delta_cur = 0`` (the
  symbols pass unrotated).

A message is usable when its index equals the interval index in the word's
tag and it was registered in the partition at or before edge 62 counted from
the capture of pilot ``n`` in the top's input register. The partition keeps
only the last message it received. This is enough, because the next message
cannot arrive before that deadline has passed (see section Latency budget).
A message stays usable for an interval of its index until the next message or
a dsp reset replaces it, also in a later frame. ``have_phase`` is cleared by
reset and by a frame whose configuration is disabled, but a disabled frame
leaves the message register alone. The message for interval 0 of a frame that
follows a disabled one arrives while the derotator still handles the last
words of the disabled frame, since the pilot-wait buffer delays by 62 cycles.

Symbol ``k`` of the interval (lane 0 has even ``k``) is rotated by::

   phase = ((theta_cur + k*delta_cur + 16) >> 5) & 0xFFFF

computed in 21-bit two's complement modulo 2^21 before the shift, and then
derotated as in section Derotation. Words before lock, and words without valid,
are rotated by phase 0. Their data is not used, but the result is
deterministic.

The multiplier takes its symbol operand straight from the register that
captures the memory's read data, with no logic in between.

Fine tracker
------------

The fine tracker runs every cycle, valid or not, on the coarse-corrected word
in the coarse symbol register (CS). For each of its four lanes (X0, X1, Y0,
Y1) it rotates the symbol by the current fine estimate φ̂, slices it, and
measures the residual phase ``e`` against the decision. It sums
``ψ = φ̂ + e`` over the lanes and over a sliding window of W cycles. ψ
observes the symbol's own phase relative to the coarse phase, so the window
mean does not depend on φ̂ while the decisions are right.

φ̂(t), the estimate that rotates the word of cycle ``t``, is 14-bit signed in
phase units (-8192 to 8191, so ±π/4). The loop takes six cycles, from the CS
register that feeds the slicer path to the register that gives the slicer the
estimate containing that word's residual:

=====  ==========================================================================
Cycle  Operation (registered at the end of the cycle)
=====  ==========================================================================
C1     Derotation of the four lanes by ``φ̂(t) & 0xFFFF``, cos and sin from the C6
       register. Products are held in carry-save form.
C2     Final addition, rounding and saturation to 8 bits (``y``), then the slice
       of ``yI`` and ``yQ`` to ``d``.
C3     Residual numerator ``num = yQ*dI - yI*dQ`` (12-bit signed) by shift and
       add, and the scale ``R(|d|^2)`` from a table.
C4     ``e = clamp14((num * R + 128) >> 8)``, then ``ψ = wrap14(φ̂(t) + e)``.
       Lanes without a data symbol take ``ψ = φ̂(t)``.
C5     ``SUM(t)`` of the four ψ, window update of S, write of ``SUM(t)`` to the
       history memory.
C6     ``φ̂(t + 6) = (S(t) + 2^(sh-1)) >> sh`` and its cos and sin.
=====  ==========================================================================

The details of each step:

* Slice: ``d = 2*floor(y / (2a)) + 1``, clamped to ``[-(M-1), M-1]``, with
  ``a = 16, M = 4`` for 16QAM and ``a = 8, M = 8`` for 64QAM. ``d`` is odd and
  ``|d| <= 7``, so the products in C3 are a few shifted additions.
* Scale: ``R(m) = round(2^24 / (2π·a·m))`` for the modulation's ``a`` and
  ``m = dI^2 + dQ^2``. ``clamp14`` clamps to -8192..8191.
* ``wrap14(v) = ((v + 8192) mod 16384) - 8192`` reduces ψ modulo π/2 into
  [-π/4, π/4). Square QAM looks the same after a quarter turn, so without
  this reduction an estimate pushed past π/4 would lock a quarter turn away
  and stay there.
* A lane carries a data symbol when its word is valid in an enabled frame and
  the lane is not a pilot. Words before lock and words of a disabled frame
  carry none.
* ``SUM(t)`` is 16-bit signed and S is 21-bit signed:
  ``S(t) = S(t-1) + SUM(t) - H(t)``, where ``H(t) = SUM(t - W)`` read from the
  history memory once the window is full, and ``4·φ0`` while it fills (see
  below).
* ``sh = 2 + log2(W)``, where W is the window of word ``t``'s own frame
  configuration, the same W that produced ``S(t)``. The cfg code maps 0 to
  W = 8, 1 to 16, and 2 or 3 to 32.
* After a reset φ̂ is 0 until the first S exists.

C4 holds the widest arithmetic of the loop, a 12 by 18 bit product. To keep it
in one cycle, the partition may form it as ``yQ*(dI*R) - yI*(dQ*R)``, taking
``dI*R`` and ``dQ*R`` from the table and reducing the partial products in C3,
so that C4 only holds the final addition, the clamp and the addition of φ̂.
The result is the same bit for bit.

``SUM(t)`` goes to ``u_history_ram`` (32x46) at address ``t mod 32`` and is
read back W cycles later for the subtraction. Only bits 15:0 of the history
word are used. A read never meets the write of the same entry, because an
entry is reused only after 32 cycles.

**Window restart.** The history memory has no reset, so the window sum keeps
a fill count. The window restarts after a reset and whenever W or the enable
changes between frames. The restart cycle ``t0`` is the first fine cycle
after a reset, or the fine cycle of the first word of the new frame. At
``t0``, ``φ0 = φ̂(t0)`` is captured
(0 after reset), S(t0 - 1) is replaced by ``4·W·φ0`` and the fill count is
cleared. For the next W cycles ``H = 4·φ0`` with the constant φ0, and the
fill count counts up to W. After those W cycles S equals the sum of the last
W entries exactly, and the history read takes over. A moving φ̂ must not be
used here, because the preload and the amounts subtracted would then differ
and leave a lasting bias.

Example: W changes from 32 to 8 while φ̂ = 200. S is preloaded with
4·8·200 = 6,400, and the next eight updates subtract 800 each. After the
eighth, S is the sum of the eight ``SUM`` values of the new frame, and
nothing written under the old window is ever subtracted.

Final corrector
---------------

The centered estimate for fine cycle ``u`` uses the window sum completed
``W_u/2`` cycles later::

   v        = u + W_u/2
   phic(u)  = (S(v) + 2^(sh(v)-1)) >> sh(v)

``W_u`` is word ``u``'s own W, and ``sh(v) = 2 + log2(W_v)`` uses the W of the
update that produced ``S(v)``. Across a W change the centered estimate thus
uses S and W exactly as the fine tracker had them.

To keep the output latency the same for every W, S passes through a 12-stage
delay line behind the S register, carrying its shift with it. The tap after
``16 - W_u/2`` stages (0, 8 or 12 for W = 32, 16, 8) holds ``S(v)`` in the
same cycle for every W. The coarse symbol of cycle ``u`` is written into
``u_coarse_ram`` (64x64) and read back 22 cycles later, when ``phic(u)`` and
its cos and sin are ready, and is then derotated as in section Derotation.
The output word carries the four corrected symbols with the word's valid and
frame tags.

Top
===

Pilot demodulation
------------------

``u_pilot_ram`` (256x32 single port, on ``dsp_clk``) holds the pilot
sequence, 512 positions per subcarrier and polarization at 2 bits each. Word
``w`` holds pilot indices ``2w`` and ``2w + 1``. The field layout is in the
interface specification, section Registers. Each pair gives ``b = bI + j·bQ``
with ``bI, bQ = ±1``.

The pilot reader reads one word for every pilot event and has priority over
AHB. Each received pilot ``x`` is multiplied by ``conj(b)``, which needs only
additions and sign changes::

   zI = xI*bI + xQ*bQ
   zQ = xQ*bI - xI*bQ

``z`` is 10-bit signed. Every pilot instant gives eight phasors
``z[s,p]`` (subcarrier ``s`` = 0..3, polarization ``p`` = X, Y).

Joint estimator
---------------

The four subcarriers share one laser, so their phases differ only by slowly
drifting offsets. The estimator aligns every subcarrier to a reference and
weights it by its pilot quality.

The active configuration is the subcarrier enable mask (combined with the
global enable), W_o and the reference ``ref``, which is the lowest enabled
subcarrier. A pilot event is triggered by the reference partition's pilot
report. For every other enabled subcarrier, its report from the same cycle
with the same index is used. If there is none, its ``z`` are taken as 0 for
this event and the valid mismatch status is set. A pilot event that comes
less than 16 cycles after the previous report of the reference, whether that
event was used or dropped (possible after a marker resync), is dropped and
gives no anchors. So of three markers 10 words apart, the third event is
dropped too.

For each pilot event:

1. ``q[s,p] = z[s,p] * conj(z[ref,X])`` and ``q8 = sat8((q + 64) >> 7)`` per
   component. Disabled subcarriers give ``q8 = 0``.
2. The offset sums ``O[s,p]`` (14-bit signed per component) are updated with
   ``O += q8 - q8_old``, where ``q8_old`` is the product from W_o events ago
   once the fill count ``fill_o`` has reached W_o, and 0 before. The history
   sits in ``u_offset_x_ram`` (X) and ``u_offset_y_ram`` (Y), one word per
   event at address ``write pointer mod 64``, holding ``{q8[3], q8[2], q8[1],
   q8[0]}`` with 16 bits ``{I[7:0], Q[7:0]}`` each. ``fill_o`` counts up to
   W_o after the update.
3. The joint phasor ``C_n = Σ z_n[s,p] * conj(O_prev[s,p])`` over the enabled
   ``s`` and both ``p``, where ``O_prev`` is O after the previous event. Using
   the previous O keeps the update off the latency path. Components are 28-bit
   signed.
4. ``θ_n = atan2(C_n)`` by the CORDIC, valid only if ``O_prev`` held at least
   one product. The offsets ``φ[s,p] = atan2(O_prev[s,p] << 14)`` come from
   the same CORDIC in its idle slots.

The eight ``q`` products share one complex multiplier, and the eight ``C_n``
terms another, each used once per subcarrier and polarization per event. Eight
parallel multipliers would roughly double the top's cell count.

O keeps a fill count like the fine window. At reset, and whenever the active
(mask, ref, W_o) changes, O and ``fill_o`` are cleared, the unwrap restarts,
and no message is sent until two valid anchors exist. The angle of O needs no
normalization, so the offsets are valid from the first product.

CORDIC
------

The CORDIC is pipelined and bit exact. Its inputs X and Y are 28-bit signed,
and it works in 31 bits internally, with angles in 18-bit units
(2π = 2^18)::

   z = 0
   if X < 0:  X, Y, z = -X, -Y, 2^17
   for i in 0..15:
       if Y >= 0:  X, Y, z = X + (Y >> i), Y - (X >> i), z + T[i]
       else:       X, Y, z = X - (Y >> i), Y + (X >> i), z - T[i]
   result = ((z + 2) >> 2) & 0xFFFF

with ``T[i] = round(atan(2^-i) * 2^18 / (2π))``. The gain is not removed,
because only the angle is used.

Anchors, slopes and unwrap
--------------------------

Each subcarrier and polarization has its own anchor
``A_n[s,p] = (θ_n + φ[s,p]) & 0xFFFF``, which does not depend on the choice of
reference. Its slope comes from consecutive anchors::

   Δ_{n-1}[s,p] = sext21(signed16((A_n[s,p] - A_{n-1}[s,p]) & 0xFFFF))

In slope units this is the anchor difference divided by 32 symbols. A slope
built from θ alone would carry an offset difference as a ramp across the
interval whenever the reference changes.

The message for interval ``n - 1`` is sent once pilot ``n`` has anchors,
``A_{n-1}`` exists and pilot ``n``'s index is pilot ``n - 1``'s plus one,
modulo 512.

θ is unwrapped into a 24-bit count ``theta_u`` with 8 bits of whole turns.
Each valid θ_n adds ``sext24(wrap16(θ_n - θ_{n-1}))``. The first valid θ after
a restart loads ``theta_u`` with θ_n, zero-extended. ``theta_u`` can be read
on AHB.

Broadcast
---------

Each enabled partition receives ``phase_valid``, ``phase_index`` (``n - 1``),
both anchors and both slopes of the message. The message is in the
partition's phase register exactly 40 cycles after the pilot word of pilot
``n`` was captured in the top's input register, for every subcarrier however
far its partition sits from the top logic. Partitions outside the
estimator's active mask see ``phase_valid = 0``.

Configuration
-------------

Configuration is written on the fabric side and reaches ``dsp_clk`` as one
snapshot when software commits it (interface specification, section
Registers). Every new snapshot on the dsp side increments a 2-bit epoch. The
top drives each partition's ``cfg_enable`` (global enable and the
subcarrier's mask bit), ``cfg_qam64``, ``cfg_window`` and ``cfg_epoch`` from
the snapshot register, all changing in one cycle.

A partition takes the snapshot at its next frame start, so one frame has one
modulation and one W, and sends the frame's epoch with each pilot report. A
later commit can land before the frame's pilot 0 reaches the estimator, so the
frame may run on an older snapshot than the latest. The estimator therefore
keeps the mask and W_o of the last snapshot of each epoch value (four
entries, cleared by a dsp reset) and runs each frame on the snapshot that its
partitions run. At a pilot report with index 0, it looks up the entry named by
the report's epoch. If the reporting subcarrier is that snapshot's reference
(its lowest enabled subcarrier) and the snapshot's mask or W_o differs from
the active one, the top applies it (a restart) before the event is processed,
so pilot 0 of the frame is the first event under it. A partition that is
disabled by the new snapshot sends no reports, which is why the new reference
is used. Should the reports of one cycle carry different epochs, the lowest
subcarrier that is its snapshot's reference decides.

For example, with subcarriers 0 to 3 active, a commit of subcarriers 1 to 3
that the partitions take at frame start F, followed by a commit of W_o 17
that lands between F and pilot 0, gives frame F with subcarriers 1 to 3 and
the old W_o (reference 1), and frame F + 1 with W_o 17. Each change restarts
the estimator once.

Pipeline and latency
====================

All four subcarriers have the same pipeline. The table gives the edge at
which each register captures a word, counted from the edge that captures the
word from the ``eq_`` pins into the top's input register (edge 0).

=====  ===========================================================================
Edge   Register
=====  ===========================================================================
0      top input register (the same single stage for every subcarrier)
1      partition input register, with the framer's count and tags
2      pilot-wait memory write, pilot report register
62     latest edge at which the phase message for the word's interval may be
       registered (pilot words only)
63     coarse phase per lane (``theta_cur + k*delta_cur``)
64     pilot-wait read-data register, coarse cos and sin
65     coarse products (carry-save)
66     coarse sums
67     coarse symbol register CS (rounded and saturated)
68     fine C1, coarse memory write
69-73  fine C2 to C6 (S(t) at 72, φ̂(t + 6) and its cos and sin at 73)
88     centered sum S(v) at the delay-line tap
89     phic
90     final cos and sin, coarse memory read-data register
91     final products (carry-save)
92     final sums
93     partition output register (rounded and saturated)
94     top output register, driving the ``dm_`` pins
=====  ===========================================================================

Per unit this gives:

======================  =========================================================
Unit                    Latency (cycles)
======================  =========================================================
top input register      1
framer                  1 (partition input register)
pilot-wait buffer       62 (edge 2 to 64)
coarse derotator        3 (read-data register at 64 to CS at 67)
fine tracker            6-cycle loop (68 to 73), beside the main path
final corrector         26 (CS at 67 to the partition output register at 93), of
                        which 22 in ``u_coarse_ram``
top output register     1
pilot path (P)          40 (top input register to the partition phase register)
======================  =========================================================

A word on the ``eq_`` pins in cycle ``c`` is on the ``dm_`` pins in cycle
``c + 95``. The output latency is therefore exactly 95 cycles, for every
subcarrier, every W and both modulations.

The fine loop closes over the six registers at edges 68 to 73: φ̂ registered
at 73 for word ``t`` rotates word ``t + 6`` in its C1 at 74. The pilot path
runs from the pilot report register at edge 2 through the top's pilot
register, demodulation, the shared multipliers, the CORDIC, the anchor and
slope registers and the broadcast to the partition's phase register at edge
40. The arithmetic takes about 33 cycles, and the top fills the rest with
registers ahead of the broadcast so that P is exactly 40.

Latency budget
--------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path (``dsp_clk`` cycles)
     - Budget
   * - Pilot ``n`` at the top input register to its message registered in
       every partition
     - P = 40, exactly
   * - Idle cycles in one pilot interval that still get the interpolated
       phase
     - G = 6
   * - Pilot-wait delay
     - D_wait = 62
   * - Output latency, ``eq_`` pins to ``dm_`` pins
     - 95

The message for interval ``n - 1`` needs pilot ``n``. It is registered in the
partition at ``T(n) + 40``, where ``T(n)`` is the edge that captured pilot
``n`` at the top. The pilot word of interval ``n - 1`` needs it at edge
``T(n-1) + 62`` so that the phase register at 63 can load it. The message is
therefore usable when::

   T(n) + P <= T(n-1) + D_wait

Pilot ``n`` follows pilot ``n - 1`` by 16 valid cycles plus the idle cycles
of the interval, so the condition is ``16 + G + P <= D_wait``, and
16 + 6 + 40 = 62. With D_wait = 62 of the 64 entries, the pilot path must
not take more than 40 cycles, and we pad it to exactly 40 so that the rule
holds on every subcarrier. With 7 idle cycles in one interval, that interval
runs on the extrapolated phase and ``stat_extrapolated`` pulses.

The same figures show why the partition can keep a single message register:
the next message (interval ``n``) is registered at ``T(n+1) + 40``, which is
at least 56 cycles after ``T(n)`` and thus after the deadline for interval
``n - 1``.

Clocking
========

=================  ==========  =========  =============  =============
Clock              func        shift      setup          hold
                                          uncertainty    uncertainty
=================  ==========  =========  =============  =============
``dsp_clk``        1.25 ns     10 ns      35 ps          8 ps
``fabric_clk``     2.5 ns      10 ns      75 ps          8 ps
=================  ==========  =========  =============  =============

The 900 MHz grade runs ``dsp_clk`` at 1.111 ns and times ``fabric_clk`` at 2.222 ns, with the
same uncertainties; its bounds below are one ``dsp_clk`` period, 1.111 ns (section Speed grade).

The two clocks are asynchronous. They are not declared as clock groups, because each crossing is
bounded on its own (below).
Setup is checked at SS (0.63 V, 100 C), hold at SS and FF, with 5% on-chip
variation at sign-off. The fakeregfile views are typical-only, so every timing
arc through them carries an extra 10% derate, and figures that rest on them
are estimates.

Every crossing is a toggle handshake with two-flop ``cpr_sync`` synchronizers,
and the data it qualifies is held stable while the toggle is in flight. The library gives no
metastability figures, so the settling time is held instead: the path from each
synchronizer's first stage to its second must keep at least half the receiving
clock's period of setup slack at SS, which an own check (``check-settling``) reads
from sign-off's timing at both grades. Each
crossing is bounded by ``set_max_delay 1.25`` (ignoring clock latency) with
hold false paths. The bound keeps the qualified data well inside the two
synchronizer cycles of the receiving side.

Top ports are budgeted by the requirements: 500 ps input delay on ``eq_``
inputs (the neighbouring block abuts), 625 ps output delay to the demapper, and
1.25 ns in and out on AHB-Lite, relative to ``fabric_clk``.

``dsp_clk`` and ``dsp_rst_n`` enter on the west edge between subcarriers 0 and
1. The top's tree drives its own registers and the four partition clock pins,
and balances each partition pin against the partition's own insertion delay
taken from its abstract. Port registers on both sides of a partition boundary
then see the same edge, and sign-off checks the skew between them.
``fabric_clk`` enters on the north edge of the west arm and serves only the
AHB slave and the fabric side of the crossings, which sit below those pins.

Top clock tree
--------------

About three quarters of the top's ``dsp_clk`` registers sit behind its 36 clock gates (2,435 of
3,219 at 800 MHz), mostly in the arm east of ``u_partition0``, and the rest are free registers
along the spine, the south strip, the west margin and the channels. The tree is built by the
clock tree stage (``flow/cts.tcl``), which takes the memories' clock pins off the net first and
gives the builder the levels below. The builder finds every sink on the clock net itself, so the
structure follows the netlist and its spare flops without a list of names.

==============  ======================================  =======================================  =======================
Level           Sinks                                   Built to (SS)                            Cells
==============  ======================================  =======================================  =======================
root            the ``dsp_clk`` port on the west edge   the trunk below                          BUFx12
trunk           leaves, clock gates, partition pins     the registers' common insertion L        BUFx4 to BUFx12 by load
leaves          up to 32 registers of one clock gate,   L, about 305 to 345 ps, at a slew        BUFx12
                or of the free registers, within 80 um  of 50 ps
partition pins  the four ``dsp_clk`` pins               L less the view's clock tree arc         trunk cells
                                                        (about 145 ps), so that the partition's
                                                        registers meet the top's within 15 ps
memories        the three memories' clock pins          the mean arrival of the registers        BUFx8 of its own beside
                                                        that read and write each                 a tree buffer
==============  ======================================  =======================================  =======================

The leaves are bounded by their count and not by their span. Bounded by the span and the slew,
as the builder leaves them, their number followed how the placement spread each gate's registers
(a phase broadcast gate's 32 registers took two to five leaves), and the tree came out with 264
to 434 buffers over placer seeds and partition views. With the count binding, the tree holds
165 to 209 buffers (800 MHz) and 187 to 209 (900 MHz) over the same seeds and views, of which 137
to 154 are leaves. The rest balance the free registers and the clock gates with short branches
against the latest gated branch, and their number still follows the placement, so the tree
spreads by more than the 10% of the mean that it is meant to hold to (run record Top clock tree
over seeds and views).

The builder's skew limit is 55 ps, the 900 MHz grade's 5% of the period. The builder keeps back
about 49 ps of it for legalizing and routing, and under a limit below that reserve it balances
every sink as closely as it can, which cost 136 more buffers in one placement. The larger leaves
and the limit leave the routed top with 33 to 35 ps of skew at sign-off, within the clock tree
check's 62 ps (800 MHz) and 55 ps (900 MHz). ``fabric_clk`` is built to the same leaf rule (187
registers with its spare flops, seven or eight buffers). The run record Top clock tree over seeds
and views shows the tree over the placer's seed (``TOP_PLACE_SEED``, default 1) and five partition
views.

Partition port budget
---------------------

Every partition input comes from a top register and every partition output
goes to one, and all partition outputs are registered. We give 40% of the
1,250 ps period to the top's side of each boundary path (clock-to-output of
the top register and the top's wire and repeaters) and 60% to the partition
side.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Path
     - Partition side (60%, 750 ps)
     - Top side (40%, 500 ps)
   * - Input (``in_``, ``phase_``, ``cfg_``)
     - from the pin to the register, including the 35 ps uncertainty and
       setup
     - from the clock edge at the top register to the pin
   * - Output (``out_``, ``pilot_``, ``stat_``)
     - from the clock edge to the pin
     - from the pin to the top register, including setup and uncertainty

So the partition constraints use 500 ps input and output delays, and the
top's own paths to and from the partition pins must fit in 500 ps (445 ps in the
900 MHz grade, whose split is the same). The delays
refer to the clock edge as it arrives at the port registers. For hold, the
top side is taken as at least one register's clock-to-output and the partition
side closes against the 8 ps hold uncertainty on its own. The longest top
wires are the ``u_partition0`` output bus to the south strip and the pilot
and phase buses of ``u_partition3``, each about 250 um, which fits 500 ps
with repeaters.

Resets
======

Each reset port (``dsp_rst_n``, ``fabric_rst_n``, active low) is
asynchronous, and both its assertion and its release are synchronized by
``cpr_reset_sync``, a chain of two plain flops that takes the raw reset as
data. The result is used as an ordinary synchronous reset, and every flop in
the design resets synchronously. Both clocks must run while a reset is held.
The partitions take the synchronized ``dsp_rst_n`` from the top.

Synchronizing the assertion as well as the release keeps a reset edge from
reaching the synchronous-reset logic in the middle of a cycle, where it could
catch a memory write half done (for example in the pilot sequence memory).

Each domain tells the other that it is in reset through a synchronizer. While
a receiver sees the other side in reset, every last-seen flop of its
handshake receivers follows its synchronizer output, so no handshake edge can
be taken. The side going into reset sends its flag first and holds its
handshake toggles (and, on the fabric side, the committed copy) unchanged for
10 ns more, which is 4 ``fabric_clk`` cycles or 8 ``dsp_clk`` cycles, before
clearing them. The other side has then seen the flag before the toggles move.
In the 900 MHz grade the dsp side's 8 cycles last 8.9 ns. Worked at the product's ratio (1.111
ns against a 2.5 ns fabric), a dsp reset then needs 18.6 ns and a fabric reset 28.3 ns, inside the
stated minimums of 20 ns and 40 ns below.

dsp reset alone
---------------

A dsp reset empties the datapath. The ``eq_`` inputs are dropped and the
``dm_`` outputs are held at 0, every window fill restarts, the framers lose
lock, and the dsp copy of the configuration returns to its reset value (all
subcarriers disabled, epoch 0). The memories keep their contents. The pilot
sequence stays in use, buffer words read before they are rewritten travel
with valid at 0, and the window sums never subtract an entry written before
the reset.

On the fabric side, accesses to dsp-side resources (pilot sequence window,
STATUS, THETA, COMMIT writes) end with ERROR while the fabric sees the dsp
side in reset, and an access in flight when the reset came is ended the same
way. A commit ended with ERROR restores the previous committed copy. When
the dsp side leaves reset, the fabric side sends its committed copy again with
a new toggle, without software. The partitions take it at their first frame
marker after it arrives, so output resumes at the first frame that starts
after the resend.

fabric reset alone
------------------

A fabric reset returns the registers, the committed copy and the EPOCH
register to their reset values. The datapath keeps the configuration it last
took and keeps running. The dsp side keeps its sticky status bits. A commit
or a pilot-window access that the dsp side had already taken is completed
there and its acknowledge is absorbed. Nothing reaches the datapath until
software commits again.

Both resets
-----------

With both resets asserted, both domains return to their reset values and the
datapath holds the reset configuration (all disabled). A fabric reset that
overlaps a dsp reset cancels the resend, since the fabric side's committed
copy is then the reset value too. The fabric side resends only when it has
seen the dsp side enter reset while its own logic was out of reset, and its
own reset clears a resend that is still waiting. EPOCH therefore reads 0
after both resets in either release order, and the first commit afterwards
gets epoch 1. The datapath configuration is the same in both orders.

When the two resets overlap by only a few cycles, or the fabric reset begins
as the dsp reset ends and the resend is in flight, the synchronizers decide
whether the resend is made. Either outcome is allowed, and the dsp side's
epoch count, and with it EPOCH, is then not defined until the next dsp reset
restarts the count.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum low time
   * - ``dsp_rst_n`` alone
     - 16 ``dsp_clk`` cycles and 8 ``fabric_clk`` cycles (20 ns)
   * - ``fabric_rst_n`` alone
     - 16 ``fabric_clk`` cycles and 8 ``dsp_clk`` cycles (40 ns)
   * - both together
     - the longer of the two, so both ports low for 16 ``fabric_clk`` cycles
       and 16 ``dsp_clk`` cycles (40 ns)

Each minimum must cover the synchronizer that asserts the reset, the time the
flag holds the toggles, and the other side's synchronizer while it absorbs the
cleared toggles, so that the reset is still applied when the last effect of a
handshake in flight has settled. With the nominal clocks:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - dsp reset
     - fabric reset
   * - Own reset synchronizer (2 cycles)
     - 2.5 ns
     - 5 ns
   * - Toggles held after the flag
     - 10 ns
     - 10 ns
   * - Cleared toggles through the other side's synchronizer (3 cycles, one
       for a missed edge)
     - 7.5 ns
     - 3.75 ns
   * - A pilot-window access already taken on the dsp side finishes, and the
       fabric absorbs its acknowledge through its synchronizer
     - none
     - 10 ns
   * - Total
     - 20 ns
     - 28.75 ns
   * - Stated minimum
     - 20 ns
     - 40 ns

A request that the fabric launched before it saw a dsp reset must also reach
the dsp side while that reset is still held, since from release 1.1 a STATUS
write's request clears sticky bits. The fabric sees the reset at most 3
``fabric_clk`` cycles after ``dsp_rst_n`` falls, and the dsp side takes the
last request at most 4 ``dsp_clk`` cycles later, 12.5 ns at the nominal clocks.
That stays inside the dsp minimum of 16 ``dsp_clk`` and 8 ``fabric_clk``
cycles at any clock ratio, so the minimum does not change.

Both minimums are given in the cycles of both clocks, so that they still hold
when one clock runs slower (for example in a testbench). The dsp datapath
itself is cleared by one cycle of synchronous reset, so the pipelines add
nothing to the minimum.

The edges at which a reset takes effect and ends at the ports are given in
the interface specification, section Ports of cpr_top.

Clock gating
============

Clock gates are ICG cells (RVT or LVT, never SLVT) behind ``cpr_clock_gate``,
with the test enable driven by ``scan_en``. They gate registers that work
only now and then:

* In the partition, the pilot report registers, the phase message registers
  and the frame configuration registers.
* In the top, the pilot path registers and the joint estimator (enabled from
  a pilot report until its message has gone out), the dsp configuration
  snapshot, and the AHB register writes on the fabric side.

Release 1.2 adds gates to the partition's tag and estimate delay lines and to
the coarse derotator's interval registers, and at the top to the phase
broadcast's slots and the joint estimator's event and history registers
(section Power recovery). The derotators' and the fine tracker's datapaths run
every cycle and are not gated.

``scan_en`` is high only while the chains shift, so every gate is open in shift
and all flops shift. In scan capture ``scan_en`` is low and each gate's own
enable decides whether its registers load, just as in func mode. A stuck-at
fault on an enable term then shows in the captured values, so the tester
observes the gate enables as it observed the load enables that they replaced.
Up to release 1.3.1 the test enable came from a separate ``test_mode`` port,
which held every gate open in capture too and left those enables unobserved.
That port had no other load and is gone from both levels. Inside
``cpr_gated_line`` the port that carries the test enable is ``test_enable``,
as on ``cpr_clock_gate``.

There are 6 gates in each partition and 37 at the top (``cpr_clock_gate``
instances after elaboration).

Scan
====

Full scan with synchronous reset. Flops are swapped for SDFH scan flops after
the floorplan and stitched by placement order after a first global placement.
SDFL flops are not used, because they capture on the falling edge and would
move capture by half a cycle. No chain mixes clock domains or ends on the
first stage of a synchronizer. The flops of each clock are shared evenly over
its chains, so no chain holds more than the clock's flop count divided by its
chains, rounded up.

=============  ======  =================  =======================================
Level          Chains  Clock              Pins
=============  ======  =================  =======================================
partition      4       ``dsp_clk``        ``scan_in[3:0]``, ``scan_out[3:0]`` on
                                          the east edge
top            5       ``dsp_clk``        ``scan_in[4:0]``, ``scan_out[4:0]``,
                                          the top's own flops
top            1       ``fabric_clk``     ``scan_in[5]``, ``scan_out[5]``
top            16      ``dsp_clk``        ``scan_in[21:6]``, ``scan_out[21:6]``,
                                          the partitions' chains brought out
=============  ======  =================  =======================================

The top's scan ports carry 22 chains. Chains 0 to 5 are the top's own, and
chains 6 to 21 are the four chains of each partition in turn
(``u_partition0`` on chains 6 to 9, ``u_partition3`` on 18 to 21), wired
straight from the top's pins to the partition pins. Every chain therefore
keeps the length it has at its own level.

The longest chain at the top's pins sets the shift time on the tester, so no
chain of the top's own may be longer than a partition chain. The top has 3,260
flops on ``dsp_clk``, and with three chains each would hold about 1,090
against the partition's 732 (one of its chains has 731). Five chains bring
them to 652 in the routed layout. A pattern then takes 732 shift cycles in
place of 1,087, set by the partition chains.

Chain 5 holds the 185 ``fabric_clk`` registers (the clear bit of STATUS bit 10 among them from
release 1.6) and the three ``fabric_clk`` spare flops (section Spare cells), 188 flops in all.
An SDFH chain of odd length inverts, so chain 5 inverted at its 187 flops of release 1.5 and
does not at 188: ``scan_out[5]`` gives the bit that entered 188 shift cycles before.

In shift mode ``scan_en = 1`` and both clocks run at 10 ns. In func mode
``scan_en`` is held at 0 by case analysis. The synchronous resets need no
special handling in shift, because the scan mux bypasses the reset logic.

``scan_en`` also drives the test enable of every clock gate (section Clock
gating), so in capture the gates follow their own enables and those enables are
observed. Because capture depends on when ``scan_en`` falls and rises, the shift
mode does not hold it by case analysis. We time it as an input of the shift
clock, with the budget of a scan input (500 ps, 445 ps at the 900 MHz
partition), so its edges between shift and capture are timed to the SE pin of
every scan flop and to every gate's test enable. At the top the delay is given
on ``dsp_clk`` alone. Both clocks run at 10 ns in phase in shift, so the same
input also times chain 5 and the AHB-Lite slave's gate on ``fabric_clk``. A
second delay on ``fabric_clk`` would count from the fabric tree's mean arrival,
about 250 ps ahead of the dsp tree's at SS, and would fail hold at every dsp
register. The scan-enable tree, built after the stitch, takes the gates' test
enables as loads like the SE pins (2,931 loads in a partition: 2,925 scan flops
and 6 gates).

With ``scan_en`` no longer held in shift, the reset ports reach their
synchronizers in that mode too, so sign-off's crossing entries for the resets
apply in both modes.

Two own checks simulate each level's routed netlist in zero delay, in the
simulator of the tools table (Tools, section Versions and steps), with the
kit's cell models. The scan shift check traces every chain against the table
above and shifts a random pattern through it, once with the resets released and
once asserted. The scan capture check loads the chains, gives one capture cycle
with ``scan_en`` low and unloads them, and every clock gate must be seen
deciding its flops' capture with its enable at 1 and at 0. Random loads come
first, and a solver finds a load for each case they miss. At the top the
partitions stand as stubs, since their chains are checked at their own level.

Both checks run in four states, so every flop starts at X. The shift check
compares a chain's output only once the pattern has filled the chain, and the
capture check's first load fills every flop, so an X that reaches a compared
bit fails the check. The memories are the one state that no chain reaches. On a
tester they hold some definite value, so the checks simulate them with
two-state storage that starts at 0. Without it, the first two loads at the top
capture X from the read data of the offset memories, which nothing has written
yet.

The block is reset after scan before func mode (interface specification,
section Resets).

Spare cells
===========

Both levels carry spare cells that a fix can wire on the metal layers alone. They served once, for
STATUS bit 10 on the release 1.5 base layers (ECO plans, section Release 1.5.1 ECO). Release 1.6
carries bit 10 in its RTL and is laid out anew, so every spare cell is free again. Spare cells are ordinary placed cells:
they count in the utilization, the instance count and the Vt mix, and they pass through scan,
sign-off and the hand-off like every other cell.

Mix
---

The mix follows from the fixes that a block of this kind can expect after tape-in. The flops
have no reset pins and the resets are synchronous, so a changed reset value is a gate on D.

==============================  ============================================================
Fix                             Spare cells it takes
==============================  ============================================================
A register bit                  a flop, and an AO22 with an inverter as its load mux
A gate in a control path        a NAND2, NOR2, AOI21 or OAI21, with an inverter where the
                                polarity needs one
A mux on a datapath bit         an AO22 with an inverter on the select (the kit has no mux
                                cell)
A changed reset value           a NOR2 and an inverter: D OR reset for a 1, and NOT D NOR
                                reset for a 0
A long new wire                 a buffer
==============================  ============================================================

A group therefore holds two ``INVx1``, a ``BUFx2``, a ``NAND2x1``, a ``NOR2x1``, an
``AOI21x1``, an ``OAI21x1`` and an ``AO22x1``, with a ``TIELO`` and a ``TIEHI`` that hold their
inputs (the NAND2 and OAI21 on the TIEHI, the others on the TIELO). One group serves a mux bit,
a reset value and a control gate at once. Every gate output is left open. All are RVT, like
most of the logic around them, and the smallest size of each function that the flow's cell
lists allow.
The ties also give a fix its constants.

Some groups also hold a flop. It is the design's own flop master as synthesis leaves it
(``DFFHQNx1_ASAP7_75t_R``, 2,855 of the partition's 2,925 flops), placed before the scan swap, so
the swap turns it into an ``SDFHx1`` and the stitch puts it in a chain like every other flop, and
the block stays full scan. Its D is on the group's TIELO and its clock on the level's
``dsp_clk`` net, so the clock tree builder hangs it on the nearest leaf of its region's tree.
Only its QN drives anything, the next flop's SI. A fix that uses it moves D to its new logic
and keeps the scan wiring.

From release 1.5 the top also has spare groups of its own on ``fabric_clk``, with the same gate
mix and a flop in every group. The flop is again the design's own master before the swap, but its
clock is on the ``fabric_clk`` net, so it hangs on the fabric tree and the stitch puts it in the
fabric chain (chain 5). A register bit fix in the AHB-Lite domain then needs metal only.

Count and spread
----------------

The groups are placed and fixed in the scan stage, before the swap and before global placement,
by ``flow/spare_cells.tcl``. A group stands in one row with 1 um of rows all round it, so it
keeps clear of the macro halos and the partition halos (the rows are cut there), and it keeps
off the soft blockages beside the memory pins and off the taps. The positions are chosen over a grid of row points so that the farthest
point from its nearest group is as close as it can be, by Manhattan distance, since that is how
far a fix has to route. At the top the strips and channels hold groups of their own.

=====================  ======  =====  =====  ================  ========================  ========================
Level and clock        Groups  Flops  Cells  Area, after swap  Reach, 800 MHz            Reach, 900 MHz
=====================  ======  =====  =====  ================  ========================  ========================
partition, dsp_clk     4       2      42     3.88 um2          40.7 um (flops 70.4 um)   40.7 um (flops 70.1 um)
top, dsp_clk           12      4      124    10.91 um2         58.4 um (flops 160.4 um)  59.7 um (flops 125.8 um)
top, fabric_clk        3       3      33     3.46 um2          19.0 um (flops 21.9 um)   19.6 um (flops 22.5 um)
block                  31      15     325    29.87 um2
=====================  ======  =====  =====  ================  ========================  ========================

The reach is the Manhattan distance from a register's centre to the nearest group's box (in
parentheses, from a register of that clock to the nearest spare flop of the same clock), measured
on the routed levels of release 1.5. A ``dsp_clk`` register counts against the ``dsp_clk``
groups, and a ``fabric_clk`` register against every group. The check
``flow/checks/spare_cells.py`` (``make check-spare-cells``, and in CI on the placed partition)
holds the group reach to 45 um in the partition and 70 um at the top, and the reach from every
``fabric_clk`` register to a ``fabric_clk`` spare flop to 30 um. It traces the clock of every
spare flop back to its port and fails on a flop of the wrong tree, and it checks every group's
ties and open outputs.

Four groups keep every partition register within about half the core's width of a group, and
twelve at the top reach the south strip, the channels and the arm. The partition's 2 flops keep
its dsp chains at 732 flops, the even share of 2,927 and the length of release 1.3.1, and the
top's 4 bring its own dsp chains to 652 (release 1.6), still shorter than a partition chain, so
the shift time does not change. The spare flop count is kept
this small by their shift power (below).

The fabric groups follow from the registers of their domain. ``fabric_clk`` clocks 185 (184 before release 1.6)
registers, all in ``u_control``:

==================================  =========  ==============================================
Unit                                Registers  Of which
==================================  =========  ==============================================
``u_ahb_slave``                     67         CONFIG value (17), read data (31), address
                                               phase and response
``u_config_crossing``               46         snapshot (17), committed copy (17), handshake
``u_pilot_access_crossing``         47         write data (32), address (8), handshake
``u_status_crossing``               16         clear mask (9), handshake
resets                              8          fabric reset counter and both synchronizers
==================================  =========  ==============================================

The largest register bit fix in this domain is a new or changed CONFIG bit. It passes through
three fabric registers, the CONFIG value in the slave, the snapshot and the committed copy,
before it crosses to ``dsp_clk``, so it takes three flops, each with an AO22 and an inverter as
its load mux. Every fabric group therefore holds one flop, and there are three groups. A fix of
a single bit elsewhere (a read data bit, a handshake flag or a reset value) takes one group. The
domain has no macro and all its ports sit on the north edge of the arm, so the first placement
gathers its registers just below the AHB-Lite pins, within about 30 by 26 um at both grades of
release 1.4. The groups are spread, as above, over a box of 32 by 36 um hung centrally below
those pins (``spare_fabric_box``), which also covers the 900 MHz grade's slightly different pin
places. Every fabric register then lies within 23 um of a fabric spare flop. The three flops
make the fabric chain 188 flops long (187 in release 1.5), which is still far shorter than a
partition chain, so the shift time stays set by the partition chains. Because an SDFH chain of
odd length inverts, chain 5 inverted in release 1.5 and does not in release 1.6 (interface
specification, sections Changes from release 1.4 and Changes from release 1.5).

Area
----

The top's box and channels stay, so each partition keeps release 1.3.1's die and core, and its
spare area comes out of the utilization band of 52% within 0.5 points. The post-route repair
added 69 cells (4.0 um2) to the 800 MHz partition in release 1.3.1 against 67 in release 1.3,
and the room left below holds that whole repair several times over.

======================================  =============  =============
Partition                               800 MHz        900 MHz
======================================  =============  =============
Core                                    7,220.9 um2    7,301.8 um2
Release 1.3.1, routed                   3,771.8 um2    3,807.8 um2
                                        (52.23%)       (52.15%)
Band's top, 52.5%                       3,791.0 um2    3,833.4 um2
Room                                    19.2 um2       25.6 um2
Spare cells                             3.88 um2       3.88 um2
Room left for the repair's scatter      15.3 um2       21.8 um2
Release 1.4, routed                     52.2%          52.2%
======================================  =============  =============

The 900 MHz partition cannot use its 24 um2 of slot, because its die stays.

Scan shift power
----------------

Scan shift is costed as release 1.2 costs it, at TT with every net toggling in half the 100 MHz
shift cycles, on the routed netlists and their extraction. A spare flop costs what an average
flop of its level costs in shift, its clock pin, its data and state and its share of the clock
tree: 0.284 uW in the partition (the clock tree and both register groups, 831.6 uW of release
1.3.1's 1,884.3 uW, over its 2,925 flops) and 0.320 uW at the top (1,089.5 uW over 3,399
flops). The gates cost what the analysis charges for their tied inputs and the tie nets, which
it toggles like every other net.

=================  =======================  ===================  ===================  ========
Spare cells        Partition, four copies   Top, ``dsp_clk``     Top, ``fabric_clk``  Block
=================  =======================  ===================  ===================  ========
Flops              2 x 4 x 0.284 uW         4 x 0.320 uW         3 x 0.320 uW         4.51 uW
                   = 2.27 uW                = 1.28 uW            = 0.96 uW
Gates and ties     4 x 1.15 uW = 4.58 uW    3.40 uW              0.87 uW              8.85 uW
Total              6.86 uW                  4.68 uW              1.83 uW              13.37 uW
=================  =======================  ===================  ===================  ========

The gates' figures are the spare instances' own power in the shift session at TT on the routed
800 MHz levels with the spare cells in (0.29 uW a group, two thirds of it the switching of the
tie nets). The session reproduces release 1.3.1's partition figure exactly (1,884.3 uW) on that
release's layout. The fabric column is release 1.5's: its three groups draw 0.87 uW of their own
in the same session on the release 1.5 top, and its flops are charged at the top's average like
the ``dsp_clk`` ones. The fabric tree is a small share of that average (9.6 uW over 187 flops in
release 1.5), so the figure errs high.

The 800 MHz grade's shift target had no margin left in release 1.3.1 (9.499 mW against 9.487
mW). Bringing the top's wire back to release 1.3's leaves about 21 uW, and a 2% spread of the
top's HPWL between placements costs about 8 uW of it, so about 13 uW is left for the spare cells.
They take 11.5 uW of it, of which the flops are 3.6 uW, two a partition copy and four at the top.
The other 8.0 uW is charged to nets that tie cells hold constant, and an analysis that gave such
nets no toggles would leave the gates little more than leakage. The analysis was not
corrected, so release 1.1's baseline stands. In the release 1.4 run the block reads 9.408 mW in
shift at TT (partition 1,874.1 uW, top 1,911.5 uW), 0.992 of the bound, with the spare cells in.
The fabric spare cells of release 1.5 add 1.8 uW to that, and the fabric chain's three extra
shift cycles do not lengthen a pattern, which the partition chains set at 732 cycles.

Sign-off and hand-off
---------------------

The spare flops are timed like every other flop, so ``check_setup`` stays clean with no
exclusion. Sign-off's structure check finds no constant output in the spare cells, because
their gate outputs drive no net and the ties are not counted, so the configurations list none
(an ``[[allow]]`` that matches no finding fails the check). Equivalence runs with the spare
flops in, since they hold no state that an output or a functional register reads while
``scan_en`` is 0, and LVS passes with them in. Each grade's hand-off carries the list of every
spare cell with its master, location, tie connections and, for a flop, the clock port whose tree
drives it (``reports/spare_cells.tsv``, written by ``flow/handoff/spare_list.py``), and the
integration notes, section Spare cells, say where it is.

Floorplan
=========

The figures in this section are estimates derived from the requirements. The
trial placement replaces them with measured figures.

Partition
---------

The 52% utilization must hold on the routed partition, so the core is sized
from the area after scan swap, memory hold buffers and repair, not from the
synthesized netlist:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um^2)
   * - Standard cells after synthesis (about 27,000 instances)
     - about 3,630
   * - Macros: 2 x 64x64 (8.36 x 28.0 um) and 1 x 32x46 (6.08 x 16.8 um)
     - 570
   * - Synthesized total
     - about 4,200
   * - Scan swap
     - about 300
   * - Hold buffers on the memory inputs
     - about 100
   * - Repair growth, 8% of the standard cells
     - about 350
   * - Routed total
     - about 4,950
   * - Core at 52%
     - about 9,520
   * - Chosen core, 100 x 96 um
     - 9,600 (51.6%)

At RTL freeze the core was derived again from measured growth, because the
estimate above assumed more repair than the routed partition needed (it landed
at 50.1% in the run of commit 05cbf94). Once the router no longer pads hold
ends that meet their margin, the scan netlist's 3,005 um^2 grows by 94 um^2 in
placement (port buffers, rebuffering and the scan-enable tree) and by 55 um^2
from the clock tree to routing (clock buffers, hold buffers and repair). With
those growths, 3.1% and 1.8%, the sizing script gives:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um^2)
   * - Standard cells after synthesis (20,283 instances)
     - 2,793
   * - Scan swap of 2,909 flops
     - 212
   * - Placement buffers, 3.1%
     - 93
   * - Taps (estimate; the routed partition has 43)
     - 38
   * - Macros
     - 570
   * - Clock tree, hold buffers and repair, 1.8%
     - 54
   * - Routed total
     - 3,760
   * - Core at 52%: 308 rows (83.160 um) for the 0.96 aspect ratio, 86.994 um wide
     - 7,234 (52.0%)

The height is chosen in pairs of rows and the width then carries the area, so
the core can be set to within 5 um^2. The die adds the 1.08 um core margin on
every side, 89.154 x 85.320 um (7,607 um^2). The routed utilization is held to
52% within 0.5 points.

The outline is snapped to the row height (0.27 um) and the site width
(0.054 um). The four partitions are identical and placed without rotation, so
every copy has its pins on the same sides:

=======  ===============================================================
Edge     Pins
=======  ===============================================================
west     ``in_`` (66)
south    ``out_`` (66)
north    ``pilot_``, ``phase_``, ``cfg_``, ``stat_``, ``dsp_clk``,
         ``dsp_rst_n`` (138)
east     ``scan_en``, ``scan_in``, ``scan_out`` (9)
=======  ===============================================================

Macros are placed by data flow: ``u_pilot_wait_ram`` near the west edge next
to the framer, ``u_coarse_ram`` near the south edge with the final corrector
and the output registers, and ``u_history_ram`` beside the fine tracker in the
middle. The macros have their pins on one short edge (M4), so they are placed
R0 or MY with that edge facing the logic that uses them, never turned by 90
degrees. Each has a 2 um halo.

Top
---

The top outline is an L: a 3:2 bounding box with its northeast quarter
removed for the transmit pulse-shaping block. The box width is three
partitions, two 12 um channels and two 15 um side margins,
3 x 100 + 2 x 12 + 2 x 15 = 354 um, and the height is 354 / 1.5 = 236 um.
The notch lies above y = 118 and east of x = 177. The height holds a 12 um
south strip, a partition row, the 12 um channel with the spine, a second
partition and a 20 um north margin (12 + 96 + 12 + 96 + 20 = 236). Die and
core are drawn as polygons, and the notch has no rows, grid or pins.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Contents
   * - South strip, y below 12
     - output registers of every subcarrier, and the eastbound input buses
       of subcarriers 2 and 3
   * - Lower half, y from 12 to 108
     - ``u_partition1``, ``u_partition2`` and ``u_partition3`` from west to
       east, at x = 15, 127 and 239, 12 um apart
   * - Spine, y from 108 to 118
     - pilot, phase and configuration buses to subcarriers 2 and 3
   * - West arm
     - ``u_partition0`` at x = 15, y from 120 to 216, 12 um above
       ``u_partition1``
   * - Arm east of ``u_partition0`` (x from 115 to 177)
     - top logic, ``u_pilot_ram``, ``u_offset_x_ram``, ``u_offset_y_ram``
       and the AHB slave, below the AHB pins

The arm east of ``u_partition0`` is about 7,300 um^2. The top's own logic
(about 13,000 instances and three macros) comes to about 3,000 um^2 after
the same growth as the partition, so the region is about 40% used, with the
spine and the south strip taking the registers that sit near the partitions.

At RTL freeze the L was derived again from the resized partition (89.154 x
85.320 um) by the same rules. Three partitions, two channels and two 15 um
side margins need 321.5 um of width. The height must hold, in each half, the
south strip or the arm gap, a partition and the spine or the north strip, and
with the partition origins on their 2.16 um grid that takes 220.32 um. The
3:2 ratio then sets the width to 330.912 um (on the 0.864 um grid), so the box
is 330.912 x 220.320 um (72,907 um^2, the figure sign-off reports as the die
area), the notch lies above y = 110.160 um and east of x = 165.456 um, and the
L itself covers 54,680 um^2. The partitions stand 101.088 um apart, which leaves
channels of 11.934 um. ``u_partition0`` sits at (19.872, 110.160), one channel
above ``u_partition1``. The arm east of it is 43.4 um wide and 90.2 um tall
below the north strip, about 3,900 um^2, and holds the three memories against
the notch edge with the estimator logic between them and ``u_partition0``.
The first global placement keeps the joint estimator, the pilot demodulation
and the AHB slave in that arm, down to the spine, and lets the timing-driven
placement and the repairs go on from there without a region. Left free, the
estimator once spread along the spine over ``u_partition2`` and
``u_partition3`` after a change of two arcs in the partition's view, with 8%
more wire (run record Top placement against small changes of the partition's
view).

=============================  ===============================================
Edge                           Pins
=============================  ===============================================
west                           ``eq_sc0_`` to ``eq_sc3_`` in subcarrier order,
                               0 at the north, with ``dsp_clk`` and
                               ``dsp_rst_n`` between subcarriers 0 and 1
south                          ``dm_sc0_`` to ``dm_sc3_``, west to east
north, west arm only           ``ahb_``, ``fabric_clk``, ``fabric_rst_n``
east, lower half               ``scan_``
notch edges                    none
=============================  ===============================================

Subcarriers 2 and 3 reach their partitions' west pins through the south
strip and the 12 um channels. The ``u_partition0`` output bus runs east in the
channel above ``u_partition1`` and south through the channel between
``u_partition1`` and ``u_partition2`` to the south strip. Every subcarrier has
the same number of top registers on its stream, pilot and phase paths.

Power
=====

Partitions route signals and supply on M1 to M6, with M1 and M2 rails and
their supply pins on M6 straps. The top routes signals on M1 to M7 and places
its mesh on M8 (horizontal) and M9 (vertical) over the L only, with M7 straps
down to the partitions' M6 pins and to the top's own grid.

The supply is fed at fixed points on the M9 straps at a bump pitch of 50 um
per rail. VDD points sit at x = 25 + 50i, y = 25 + 50j and VSS points are
shifted 25 um in x, only inside the L, about 25 points per rail. The M9 straps
run through these points.

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 2.5% for the top, whose point-fed mesh carries the lateral
drop, and 0.5% inside a partition, which is fed along its M6 pins. At the
typical corner (0.7 V) that is 17.5 mV and 3.5 mV. The memory loads are
1.2 mW per 64x64, 0.8 mW per 32x46 and 1.0 mW for the 256x32.

Memories
========

The block uses 15 macros. Read data goes into a register with no logic in
between.

======================  ===================  =========  =====  ==============  ================================================  ========
Instance                Macro                Level      Count  Size (um)       Role                                              IR load
======================  ===================  =========  =====  ==============  ================================================  ========
``u_pilot_wait_ram``    fakeregfile_64x64    partition  4      8.36 x 28.0     raw payload awaiting the next pilot               1.2 mW
``u_coarse_ram``        fakeregfile_64x64    partition  4      8.36 x 28.0     coarse-corrected symbols awaiting the window      1.2 mW
``u_history_ram``       fakeregfile_32x46    partition  4      6.08 x 16.8     fine window-sum history                           0.8 mW
``u_offset_x_ram``      fakeregfile_64x64    top        1      8.36 x 28.0     pilot phasor products, X                          1.2 mW
``u_offset_y_ram``      fakeregfile_64x64    top        1      8.36 x 28.0     pilot phasor products, Y                          1.2 mW
``u_pilot_ram``         fakeram7_256x32      top        1      8.36 x 42.0     pilot sequence                                    1.0 mW
======================  ===================  =========  =====  ==============  ================================================  ========

The macros sit behind the wrappers ``cpr_ram_64x64``, ``cpr_ram_32x46`` and
``cpr_ram_256x32``. The fakeregfile timing views are typical-only (see
section Clocking).

Known limits
============

* The window mean of ψ is taken after the reduction into [-π/4, π/4). When
  the true residual sits near ±π/4, samples fall on both sides of the cut and
  the mean is pulled towards 0. The coarse correction keeps the residual well
  inside this range in normal operation.
* After a marker resync, a pilot event less than 16 cycles after the previous
  report of the reference, whether that event was used or dropped, is
  dropped, and the intervals around it run on the extrapolated phase.
* A message needs consecutive pilot indices, so a resync that skips indices
  costs at least one extrapolated interval.
* A snapshot that enables no subcarrier is never applied by the estimator,
  because no pilot report carries its epoch. If a later commit enables the
  same subcarriers with the same W_o, the estimator resumes with the offset
  sums from before, which refresh over W_o pilots.
* If the enabled subcarriers' valids differ, the estimation for a subcarrier
  whose report is missing uses zero phasors for that event. The equalizer must
  give identical valids to the enabled subcarriers.
* Timing through the fakeregfile macros rests on typical-only views.

Power recovery
==============

Release 1.2 is a new implementation of the release 1.1 function that spends less standard-cell
power, with every other target of this specification kept. The memories' power is fixed by
their stated figures (section Power), so the standard cells are where power is recovered.

Measure
-------

Power is measured in the workload's steady traffic window, between the testbench's
``steady_start_ns`` and ``steady_end_ns`` figures (5,982.5 to 26,958.75 ns: 16,781 ``dsp_clk``
cycles), because the run's first fifth is reset and register set-up with no traffic, which the
block never sees in service. The workload runs on the routed netlists of both levels together,
and the activity of the window alone is written for each level (the top, and the partition as
``u_partition0``, the copy that sign-off's partition run takes). The power of each level then
comes from that activity with sign-off's parasitics at each corner. The block is the top's own
standard cells and four partitions. Scan shift has no simulation: every net toggles at the
rate that the integration notes use. Sign-off's own figure averages the whole run and adds the
memories' views to their stated loads; its static drop is computed from that larger current.

Targets of release 1.2, against release 1.1 restated by the same method from its own build:

* the block's standard cells in func mode at TT, in the window: at most 90% of release 1.1;
* neither level's own standard cells (func, TT, window) above release 1.1;
* scan shift at TT and leakage at SS not above release 1.1;
* every other target of this specification at both levels, with power recovered only from
  slack beyond the flow's setup (5 ps) and hold (20 ps) margins.

These are the release's own targets, not limits of the specification. An own check holds the
figures to them; a missed target stands in the pending list with its figure.

Where the power goes
--------------------

Release 1.1 restated in the window at TT in func mode: a partition's standard cells take
9.51 mW (registers' clock pins 2.55, their data and state 1.34, the clock tree 1.24, logic
4.37), the top's own 8.22 mW, of which the joint estimator takes 4.80, and the block 46.25 mW
(run record Release 1.2 power recovery). Every flip-flop costs about 1.2 uW at TT in each
cycle its clock runs, whether its data moves or not, and its share of the leaf net about
0.4 uW more. The gating table, from the workload on the RTL in the window, counts for each
register group the share of cycles in which any of its bits changes against the share in which
its clock runs. Groups that run every cycle and change seldom are:

=============================================  ====  =======  ======  ==========================
Group                                          Bits  Changes  Clock   Reason
=============================================  ====  =======  ======  ==========================
pilot-wait tag line (``tag_line``)             354   1.1%     100%    gating table, row 1
final corrector tag line (``tag_line``)        100   0.5%     100%    gating table, row 3
final corrector estimate line (``cos_line``,   240   96%      100%    read only for W = 8 and
``sin_line``)                                                         16 (design review Q1)
coarse derotator ``theta``, ``delta``          74    6.2%     100%    gating table, rows 4 and 5
top phase broadcast anchors, slopes, index     292   6.2%     100%    gating table, rows 18 to
                                                     to 25%           21 and 24
joint estimator event and history registers    ~360  6.2%     99.6%   gating table, rows 6, 12
                                                                      and 13
joint estimator offsets and anchors            352   6.2%     99.6%   gating table, rows 8, 10
                                                     each             and 11, one slot a step
joint estimator CORDIC stages                  743   99.6%    99.6%   7 of 16 slots feed vectors
                                                                      whose angles nobody reads
=============================================  ====  =======  ======  ==========================

The first four are per partition. The estimate line's registers change in most cycles, but its
taps are read only when a word's window is 8 or 16, never at W = 32, the reset value and the
workload's. The slack table (cells on LVT or above the smallest drive whose paths keep slack
beyond the margins at SS) saves under 0.2 mW over the block at TT: every LVT cell's leakage is
about 4 uW a partition at TT, ten times that at SS, and swaps that keep timing touch mostly small
inverters. The clock trees are
lean already (30 sinks a leaf buffer in the partition, 25 at the top).

Measures
--------

=====  ==================================================  ===============  ========================
Item   Measure                                             Expected saving  Reason
=====  ==================================================  ===============  ========================
G1     Pilot-wait tag line behind one clock gate that       1.7 mW           gating table, row 1
       opens while a change is on its way through
       (``cpr_gated_line``)
G2     Final corrector estimate line clocked from a word    1.2 mW           design review Q1
       with W = 8 or 16 entering until 22 cycles after
       the last one
G3     Final corrector tag line, as G1                      0.5 mW           gating table, row 3
G4     Coarse derotator ``theta`` and ``delta`` behind a    0.3 mW           gating table, rows 4, 5
       gate on the interval start, in place of their
       load enable
G5     Phase broadcast: a gate for each slot's anchor and   0.3 mW           gating table, rows 18
       slope on its load, and one for the index on the                       to 21, 24
       valid, in place of their load enables
G6     Joint estimator: gates on the free clock for the     0.4 mW           gating table, rows 6,
       event registers (on an accepted event) and the                        12, 13; the event
       old offsets (on their history step), in place of                      gate is open in 99.6%
       their load enables                                                    of cycles
G7     Joint estimator: a gate for each offset slot on     0.3 mW           gating table, rows 8,
       its offset step, and one for the anchors on their                    10, 11
       shift, in place of their load enables
G8     CORDIC: each stage clocked only when a vector       0.4 mW           the angle is read at
       whose angle is read enters it (the joint vector                      the theta step and the
       and the eight offsets of an event)                                   eight anchor steps only
F1     Post-route hold repair on sign-off's extraction at   costs about      hold at FF +17.7 ps
       both levels, after which the constraints are read    0.1 mW           (partition) and +13.0 ps
       again                                                                 (top) in release 1.1
F2     Vt recovery at the end of the post-route repair:    leakage at SS,   the gated trial missed
       LVT cells off the clock network whose paths keep    shift power      the SS leakage target
       setup slack beyond the 5 ps margin take their RVT                    (1.047 of release 1.1)
       twin, in batches undone where setup, hold or slew                    and shift (1.004)
       would break a margin
=====  ==================================================  ===============  ========================

Expected figures count 1.2 uW a cycle for each gated flip-flop's clock pin at TT, scaled by the
share of cycles its gate stays shut, and leave out the leaf nets. Each measure is judged on
activity simulated on its own netlist, against the baseline measured the same way, and recorded
in the run records. The flow reaches a routed layout of both levels in three to four minutes,
so the measures were judged on routed layouts with sign-off's parasitics; the flow's own power
report after the clock tree stands beside them.

The savings of G1 and G3 rest on the workload, which has no idle words: each idle word toggles
the valid tag and keeps the tag lines clocked for their length (70% and 45% of the cycles in the
``qam16_noise`` run, with up to four idle cycles an interval). G2 saves nothing for W = 8 or 16.

F2 saves little in func mode (the slack table's estimate for the leakage and pin capacitance of
the swapped cells is under 0.2 mW at TT), but the gates, their counts and the hold buffers add
cells, and the targets for SS leakage and shift power allow no rise. Not taken: downsizing;
clock trees of RVT buffers
(tried: 0.02 mW less in the partition, with a longer insertion delay); gates inferred by
synthesis, which ties their test enable low and does not gate registers kept by name.

Rules for every gate
--------------------

* A gate is a ``cpr_clock_gate`` with ``test_enable`` on ``scan_en`` (``test_mode`` up to
  release 1.3.1), so scan shift opens every gate, and shift power does not rise.
* A gated register with a synchronous reset has ``!dsp_rst_n`` among its gate's enables, so it
  sees its reset; a gated delay line's count of stages in flight is cleared by the reset too.
* A delay line's gate opens when its input differs from its first stage and stays open until
  that value has reached the last stage. While it is shut, every stage equals the one before it,
  so holding equals shifting and the outputs are those of release 1.1 cycle for cycle. The
  estimate line and the CORDIC hold values that nobody reads; every tap and angle that is read
  equals release 1.1's.
* A register behind a new gate takes its next value at every edge of the gated clock, so in func
  mode and in scan capture the gate is its load enable; in shift it loads every cycle.
* No register of a crossing (``cpr_sync``, ``cpr_reset_sync``, the request, acknowledge and
  data registers of the three handshakes) is gated, so no crossing changes its structure or
  constraints.
* After scan, every register holds scan data, the gated lines and their counts too, and both
  resets are asserted for at least their minimum length before func traffic, as every other
  register needs (interface specification, section Ports of cpr_top). A gated line that scan leaves
  uneven with its count at zero would otherwise keep its contents until its input changes.
* In scan capture the gates follow their enables, which are therefore observed by scan as the
  load enables that they replace were (section Scan). Up to release 1.3.1 ``test_mode`` opened
  every gate in capture, and about 40 enable terms at the top and 5 in each partition were not
  observed.
* Each gate's enable is timed at SS to the gate's clock edge by sign-off; the partition's die
  stays within its outline goal (7,700 um2), so a gated line costs one comparison of its input,
  a count of 4 to 6 bits and one gate, not a comparison of every stage.

Speed grade
===========

A 900 MHz grade runs each subcarrier at 1.8 GBd with the same two lanes per polarization. It is
built from the same sources as the 800 MHz grade and keeps its function cycle for cycle at every
port, so the DSP's cycle alignment, the latency of 95 cycles and the estimate loop of 6 cycles do
not change. It fills the same slot in the DSP floorplan. Only timing, the top's supply grid, the
partition's outline and the post-route repair were changed for it; the RTL is shared and
unchanged.

Targets and budgets
-------------------

=======================================  ===============================  ==============================
Item                                     800 MHz grade                    900 MHz grade
=======================================  ===============================  ==============================
``dsp_clk``, func                        1.25 ns                          1.111 ns
``fabric_clk``, timed                    2.5 ns                           2.222 ns
Scan shift, both clocks                  10 ns                            10 ns
Setup and hold uncertainty               35 ps and 8 ps                   35 ps and 8 ps
Crossings, ``request_clear``, resets     1.25 ns                          1.111 ns
``eq_`` input delay                      500 ps                           500 ps
``dm_`` output delay                     625 ps                           625 ps
AHB-Lite in and out                      1.25 ns                          1.25 ns
Partition ports, outside / inside        500 / 750 ps                     445 / 666 ps
Static drop, partition / top             0.5% / 2.5%                      0.5% / 2.5%
Memory loads (64x64, 32x46, 256x32)      1.2, 0.8, 1.0 mW                 1.35, 0.9, 1.125 mW
Partition die / top box                  7,700 / 73,500 um2 at most       the same slot
=======================================  ===============================  ==============================

The product runs the fabric at 400 MHz beside a 900 MHz ``dsp_clk``, but the design's testbench
clocks the fabric at twice the ``dsp_clk`` period in the first case of every run. The grade
therefore times ``fabric_clk`` at 2.222 ns, which is stricter than 2.5 ns and covers the bench.
Five of the bench's runs then move ``fabric_clk`` to 2.5 ns for their second case, so the
crossings' tests also run at the product's ratio, 1.111 ns against 2.5 ns.

The top's port budgets belong to the abutting blocks, so they stay absolute: 500 ps into the
``eq_`` ports leaves the top 611 ps of the 1,111 ps cycle to its input registers, and 625 ps
after the ``dm_`` ports leaves 486 ps from the clock edge to the pin. The partition budget keeps
its split of 40% outside and 60% inside (section Partition port budget): 445 ps outside for the
top register's clock-to-output and the top's wire, 666 ps inside. At the tree, the partition's
inputs kept 179 ps of slack inside and the top's paths to the partition pins 246 ps, so the
split needs no change.

The top's static drop scales with its current. Release 1.2 read 2.24% on VSS over
``u_partition3``, which would give 2.52% at 900 MHz, so the M7 straps that carry the supply down
to the partitions' M6 pins were doubled to one pair every 5.4 um (section Power). That grid
serves both grades.

Building each grade
-------------------

``make GRADE=900 TARGET`` builds a target of the 900 MHz grade in ``build/grade_900`` with the
sign-off configurations ``signoff/cpr_partition_900.toml`` and ``signoff/cpr_top_900.toml``, which
include the grade's limits, and the design descriptions ``designs/*_900.json``, which
``make grade-designs`` writes from the 800 MHz ones. The constraints and the flow's settings take
the grade from ``CPR_GRADE``, which make exports and the sign-off configurations set for each mode.
Without ``GRADE`` make builds the 800 MHz grade in ``build``. ``make signoff`` builds both grades'
layouts side by side and signs off each grade in turn; ``make handoff`` writes each grade's views
into its own folder.

Where the grade stood
---------------------

Release 1.2's sources with the grade's constraints, without the Vt recovery, after the clock
tree, at SS with the tree's clocks and estimated wires (``make GRADE=900 path-groups``):

=====================  =========  =========  ==========================  =========  =========
Partition group        WNS (ps)   TNS (ps)   Top group                   WNS (ps)   TNS (ps)
=====================  =========  =========  ==========================  =========  =========
tracker loop           16.5       0          estimator                   24.7       0
coarse derotator       25.4       0          into the estimator          38.7       0
final corrector        39.7       0          broadcast                   794.2      0
other registers        22.1       0          into the broadcast          535.1      0
memory read            760.9      0          memory read                 738.9      0
memory write           416.3      0          memory write                520.9      0
clock gate enables     186.7      0          clock gate enables          89.2       0
partition inputs       179.4      0          control and crossings       252.0      0
partition outputs      370.1      0          top inputs                  -36.5      -36.5
                                             top outputs                 -27.6      -86.5
                                             partition pins, both ways   246.3      0
=====================  =========  =========  ==========================  =========  =========

The partition's worst paths are the fine tracker's error products (14 to 22 cells, 890 to 940 ps
of cell delay and under 15 ps of wire); the top's are the CORDIC and the estimator's multipliers.
The only misses are the partitions' scan chains that cross the top in func mode, in from a top
scan port with its 500 ps budget to a partition scan pin (-36.5 ps) and out from a partition scan
pin to a top scan port (-27.6 ps), which the repair after the tree closes. They carry no data in
func mode, but they stay timed, since an exception would need its own proof. LVT
cells were 30.3% of the partition's and 32.0% of the top's instances. The partition die grew by
one site and two rows to 89.046 by 85.860 um (7,645 um2, 55 um2 left in the slot) and the top's
box stayed at 330.912 by 220.320 um (594 um2 left), with channels of 11.610 um. Measure S-G4 then
returned the partition to release 1.2's height: 89.964 by 85.320 um (7,676 um2, 24 um2 left),
with channels of 11.988 um and no pin of the top's west edge moved.

Measures
--------

=====  ======================================================  =======================================
Item   Measure                                                 Reason (report line)
=====  ======================================================  =======================================
S-G1   Constraints by grade: 1.111 ns, the fabric at 2.222     the grade's limits
       ns, crossing and reset bounds of one period, partition
       budgets of 40% of the period outside
S-G2   M7 straps to the partitions every 5.4 um, at both       ``fail drop/VSS: 2.5269 % (at most
       grades                                                  2.5), 17.7 mV at u_partition3``
S-G3   Post-route repair: each corner's constraints taken in   release 1.2's top read FF hold +20.1 ps
       a session of that corner alone, the clock network left  in the repair and +16.6 ps at sign-off
       out of the Vt recovery, hold repaired to 20.5 ps        on ``eq_sc0_data[51]``
S-G4   Partition of 308 rows, its width from the area at the   ``Utilization 52.5%`` and 266 top pins
       grade's measured growth, sized for 52.2%                moved with the partition sized as at
                                                               800 MHz
S-G5   No RTL change                                           ``tracker_loop 962 16.5 0.0`` and
                                                               ``estimator 3821 24.7 0.0`` after the
                                                               tree
S-G6   Vt recovery kept at both grades                         ``Vt recovery: 4418 of 6265 LVT cells
                                                               with slack to RVT ... setup WNS 5.5
                                                               ps`` (partition, 900 MHz)
S-G7   Settling of every synchronizer held to half the         design review T7: 1,038 to 797 ps on
       receiving period at SS                                  the dsp side
=====  ======================================================  =======================================

With no RTL change the 800 MHz grade keeps its register count, its scan shift power and its
power targets; ``power-targets`` runs on it in every release run.

Status
======

The RTL is frozen as it stands since commit ce932cf, on which both levels were first routed
and passed sign-off. From then on an RTL change names its reason in the commit message: a
report, a review finding or a failing test. The only one so far widened the scan ports to 22
chains, so that no chain of the top's own is longer than a partition chain. Release 1.0
(commit 23f72c6) replaced the floorplan estimates above with the figures derived at RTL freeze
in Floorplan: the partition core is 86.994 by 83.160 um (52.1% utilization after routing), and
the top's bounding box is 330.912 by 220.320 um with the notch above y = 110.160 um and east of
x = 165.456 um. Release 1.1 changed STATUS to write-one-to-clear as an ECO on the routed top
(Release 1.1 ECO plan). After release 1.1 the change is part of the RTL, the reference model, the
testbench and the top's constraints, and both levels are built from them by the released flow. Release 1.3 adds
the 900 MHz grade (section Speed grade) without an RTL change.
The run records give the figures and the runs that made them.
