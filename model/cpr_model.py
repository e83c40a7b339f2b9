"""Bit-accurate cycle model of cpr_top with its four partitions."""

import bisect
import math
import os
from dataclasses import dataclass, field

import numpy as np

SUBCARRIERS = 4
FRAME_CYCLES = 8192
PILOT_CYCLES = 16
PILOT_COUNT = 512
PILOT_WORDS = 256

# register stages in dsp edges after the top input register (edge 0)
STAGE_FRAMER = 1
STAGE_REPORT = 2
STAGE_DECISION = 4
STAGE_COARSE = 63
STAGE_FINE = 67
STAGE_WINDOW_SUM = 72
STAGE_OUTPUT = 94
OUTPUT_LATENCY = STAGE_OUTPUT + 1
PHASE_LATENCY = 40
ESTIMATOR_SPACING = 16

WINDOW_FROM_CODE = (8, 16, 32, 32)
MASK16 = 0xFFFF
MASK21 = (1 << 21) - 1
MASK24 = (1 << 24) - 1


# Fixed-point helpers

def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def sat8(value):
    return -128 if value < -128 else (127 if value > 127 else value)


def clamp(value, low, high):
    return low if value < low else (high if value > high else value)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap14(value):
    return ((value + 8192) % 16384) - 8192


# Cos/sin table

COS_TABLE = [round_half_away(256 * math.cos(2 * math.pi * r / 1024)) for r in range(257)]


def _table_entry(index):
    quadrant, r = index >> 8, index & 255
    c0, s0 = COS_TABLE[r], COS_TABLE[256 - r]
    return ((c0, s0), (-s0, c0), (-c0, -s0), (s0, -c0))[quadrant]


COS_LIST = [_table_entry(i)[0] for i in range(1024)]
SIN_LIST = [_table_entry(i)[1] for i in range(1024)]
COS_ARRAY = np.array(COS_LIST, dtype=np.int64)
SIN_ARRAY = np.array(SIN_LIST, dtype=np.int64)


def table_index(phase):
    return ((phase + 32) >> 6) & 1023


def cos_sin(phase):
    index = table_index(phase)
    return COS_LIST[index], SIN_LIST[index]


def derotate(x_i, x_q, phase):
    c, s = cos_sin(phase)
    t_i = x_i * c + x_q * s
    t_q = x_q * c - x_i * s
    return sat8((t_i + 128) >> 8), sat8((t_q + 128) >> 8)


def derotate_array(x_i, x_q, phase):
    index = table_index(np.asarray(phase, dtype=np.int64))
    c = COS_ARRAY[index]
    s = SIN_ARRAY[index]
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    t_i = x_i * c + x_q * s
    t_q = x_q * c - x_i * s
    return np.clip((t_i + 128) >> 8, -128, 127), np.clip((t_q + 128) >> 8, -128, 127)


# Slicer and residual phase error

# qam64 bit -> (a, M): level spacing 2a, M levels per axis
MODULATION = {0: (16, 4), 1: (8, 8)}


def _scale_table(a, levels):
    odd = range(1, levels, 2)
    return {i * i + q * q: round_half_away(2 ** 24 / (2 * math.pi * a * (i * i + q * q)))
            for i in odd for q in odd}


RESIDUAL_SCALE = {qam: _scale_table(*MODULATION[qam]) for qam in (0, 1)}


def slice_level(y, a, levels):
    return clamp(2 * (y // (2 * a)) + 1, -(levels - 1), levels - 1)


def phase_error(y_i, y_q, qam64):
    a, levels = MODULATION[qam64]
    d_i = slice_level(y_i, a, levels)
    d_q = slice_level(y_q, a, levels)
    numerator = y_q * d_i - y_i * d_q
    scale = RESIDUAL_SCALE[qam64][d_i * d_i + d_q * d_q]
    return clamp((numerator * scale + 128) >> 8, -8192, 8191)


def estimate_from_sum(window_sum, window):
    shift = 2 + window.bit_length() - 1
    return (window_sum + (1 << (shift - 1))) >> shift


# CORDIC

CORDIC_ANGLES = [round_half_away(math.atan(2.0 ** -i) * 2 ** 18 / (2 * math.pi)) for i in range(16)]


def cordic_atan2(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 17
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return ((z + 2) >> 2) & MASK16


# Configuration

@dataclass(frozen=True)
class Config:
    enable: int = 0
    mask: int = 0
    qam64: int = 0
    window_code: int = 2
    wo: int = 16
    epoch: int = 0

    @classmethod
    def from_register(cls, value, epoch=0):
        return cls(enable=value & 1, mask=(value >> 4) & 15, qam64=(value >> 8) & 15,
                   window_code=(value >> 12) & 3, wo=((value >> 16) & 63) + 1, epoch=epoch & 3)

    def register(self):
        return (self.enable | (self.mask << 4) | (self.qam64 << 8) | (self.window_code << 12)
                | ((self.wo - 1) << 16))

    @property
    def effective_mask(self):
        return self.mask if self.enable else 0

    @property
    def reference(self):
        mask = self.effective_mask
        return (mask & -mask).bit_length() - 1 if mask else None

    def partition(self, subcarrier):
        return PartitionConfig(enable=(self.effective_mask >> subcarrier) & 1,
                               qam64=(self.qam64 >> subcarrier) & 1,
                               window=WINDOW_FROM_CODE[self.window_code], epoch=self.epoch)


@dataclass(frozen=True)
class PartitionConfig:
    enable: int = 0
    qam64: int = 0
    window: int = 32
    epoch: int = 0


RESET_CONFIG = Config()
RESET_PARTITION = RESET_CONFIG.partition(0)


# Stimulus and dsp-side events

@dataclass
class Stimulus:
    valid: np.ndarray      # (slots, subcarrier)
    frame: np.ndarray      # (slots, subcarrier)
    sym_i: np.ndarray      # (slots, subcarrier, lane)
    sym_q: np.ndarray

    @property
    def slots(self):
        return self.valid.shape[0]


@dataclass
class Timeline:
    """What the control block hands the datapath, in dsp edges.

    A snapshot's edge is the first at which a framer takes it at a frame start.
    """
    snapshots: list                 # (edge, Config), sorted, the first one before edge 0
    resets: list                    # (first_edge, last_edge) of the synchronized dsp reset
    pilot_memory: list              # 256 words before edge 0
    pilot_writes: list = field(default_factory=list)   # (edge, word, value)
    exact_edges: list = field(default_factory=list)    # snapshots timed to the cycle

    def __post_init__(self):
        self._snapshot_edges = [edge for edge, _ in self.snapshots]

    def snapshot(self, edge):
        return self.snapshots[bisect.bisect_right(self._snapshot_edges, edge) - 1][1]

    def epoch_table(self, edge):
        """The last snapshot of each epoch up to `edge`, none from before a dsp reset."""
        start = max((first for first, _ in self.resets if first <= edge), default=None)
        table = {}
        for when, config in self.snapshots:
            if when > edge:
                break
            if start is None or when >= start:
                table[config.epoch] = config
        return table


class ResetMap:
    def __init__(self, windows, edges):
        self.asserted_at = np.zeros(edges + 1, dtype=bool)
        for first, last in windows:
            self.asserted_at[max(first, 0):min(last, edges) + 1] = True
        self.next_reset = np.full(edges + 2, edges + 10**6, dtype=np.int64)
        for edge in range(edges, -1, -1):
            self.next_reset[edge] = edge if self.asserted_at[edge] else self.next_reset[edge + 1]
        self.edges = edges

    def asserted(self, edge):
        return 0 <= edge <= self.edges and bool(self.asserted_at[edge])

    def alive(self, slot, stage):
        # a word survives to a stage when no reset edge falls between its capture and that stage
        return self.next_reset[min(slot, self.edges + 1)] > slot + stage

    def any_between(self, first, last):
        return self.next_reset[min(max(first, 0), self.edges + 1)] <= last


# Framer

@dataclass
class PilotReport:
    edge: int
    subcarrier: int
    index: int
    x: tuple
    y: tuple
    epoch: int


@dataclass
class FramerTrace:
    valid: list
    start: list
    count: list
    pilot: list
    config: list
    reports: list
    marker_errors: list


def run_framer(subcarrier, stimulus, timeline, resets):
    slots = stimulus.slots
    valid_tags, starts, counts, pilots, configs = [], [], [], [], []
    reports, marker_errors = [], []
    locked = False
    count = 0
    config = RESET_PARTITION

    for slot in range(slots):
        edge = slot + STAGE_FRAMER
        if resets.asserted(edge):
            locked = False
            count = 0
            config = RESET_PARTITION
            valid_tags.append(0)
            starts.append(0)
            counts.append(0)
            pilots.append(0)
            configs.append(RESET_PARTITION)
            continue

        captured = resets.alive(slot, 0)
        valid = captured and bool(stimulus.valid[slot, subcarrier])
        marker = captured and bool(stimulus.frame[slot, subcarrier])
        start = False
        error = False
        if valid:
            if marker:
                error = locked and (count + 1) % FRAME_CYCLES != 0
                count = 0
                locked = True
                start = True
            elif locked:
                count = (count + 1) % FRAME_CYCLES
                if count == 0:
                    error = True
                    start = True
        elif marker:
            error = True

        if start:
            config = timeline.snapshot(edge).partition(subcarrier)
        if error:
            marker_errors.append(edge + 1)

        # A disabled frame drops its words here, so the rest of the partition sees
        # invalid words and the fine window holds its estimate. The frame configuration
        # before the first marker is the reset one, so nothing is passed before lock.
        word_valid = int(valid and config.enable == 1)
        pilot = int(word_valid and count % PILOT_CYCLES == 0)
        valid_tags.append(word_valid)
        starts.append(int(start and word_valid))
        counts.append(count)
        pilots.append(pilot)
        configs.append(config)

        if pilot and resets.alive(slot, STAGE_REPORT):
            x = (int(stimulus.sym_i[slot, subcarrier, 0]), int(stimulus.sym_q[slot, subcarrier, 0]))
            y = (int(stimulus.sym_i[slot, subcarrier, 2]), int(stimulus.sym_q[slot, subcarrier, 2]))
            reports.append(PilotReport(slot + STAGE_REPORT, subcarrier, count >> 4, x, y, config.epoch))

    return FramerTrace(valid_tags, starts, counts, pilots, configs, reports, marker_errors)


# Pilot demodulation and joint estimator

def pilot_bits(word, index, subcarrier, polarization):
    code = (word >> (2 * (8 * (index & 1) + 2 * subcarrier + polarization))) & 3
    return (-1 if code & 1 else 1), (-1 if code & 2 else 1)


def demodulate(symbol, bits):
    (x_i, x_q), (b_i, b_q) = symbol, bits
    return x_i * b_i + x_q * b_q, x_q * b_i - x_i * b_q


def pilot_product(z, reference):
    q_i = z[0] * reference[0] + z[1] * reference[1]
    q_q = z[1] * reference[0] - z[0] * reference[1]
    return sat8((q_i + 64) >> 7), sat8((q_q + 64) >> 7)


@dataclass
class PhaseMessage:
    edge: int
    index: int
    anchors: tuple
    slopes: tuple


@dataclass
class EstimatorEvent:
    edge: int
    index: int
    dropped: bool = False
    restarted: bool = False
    z: dict = field(default_factory=dict)
    q8: dict = field(default_factory=dict)
    offsets_before: dict = field(default_factory=dict)
    combined: tuple = (0, 0)
    theta: object = None
    anchors: dict = field(default_factory=dict)
    theta_unwrapped: int = 0
    message_index: object = None


class JointEstimator:
    def __init__(self):
        self.reset()

    def reset(self):
        self.active = (0, None, RESET_CONFIG.wo)
        self.last_edge = None
        self.theta_unwrapped = 0
        self.restart()

    def restart(self):
        self.offsets = {(s, p): (0, 0) for s in range(SUBCARRIERS) for p in range(2)}
        self.history = []
        self.fill = 0
        self.previous = None
        self.theta_previous = None
        self.phase_valid = False

    def apply(self, config):
        active = (config.effective_mask, config.reference, config.wo)
        if active == self.active:
            return False
        self.active = active
        self.restart()
        return True

    def event(self, edge, reports, memory):
        mask, reference, window = self.active
        index = reports[reference].index
        word = memory[index >> 1]
        record = EstimatorEvent(edge, index)
        mismatch = False
        enabled = [s for s in range(SUBCARRIERS) if (mask >> s) & 1]

        for s in enabled:
            report = reports.get(s)
            for p in range(2):
                if report is not None and report.index == index:
                    symbol = report.x if p == 0 else report.y
                    record.z[s, p] = demodulate(symbol, pilot_bits(word, index, s, p))
                else:
                    record.z[s, p] = (0, 0)
                    mismatch = True

        # combine with the offsets of the previous pilot
        fill_before = self.fill
        record.offsets_before = dict(self.offsets)
        c_i = c_q = 0
        for s in enabled:
            for p in range(2):
                z_i, z_q = record.z[s, p]
                o_i, o_q = self.offsets[s, p]
                c_i += z_i * o_i + z_q * o_q
                c_q += z_q * o_i - z_i * o_q
        record.combined = (c_i, c_q)

        if fill_before >= 1:
            theta = cordic_atan2(c_i, c_q)
            record.theta = theta
            for s in enabled:
                for p in range(2):
                    o_i, o_q = self.offsets[s, p]
                    record.anchors[s, p] = (theta + cordic_atan2(o_i << 14, o_q << 14)) & MASK16

        # offset window update
        reference_phasor = record.z[reference, 0]
        q8 = {}
        for s in range(SUBCARRIERS):
            for p in range(2):
                q8[s, p] = pilot_product(record.z[s, p], reference_phasor) if s in enabled else (0, 0)
        record.q8 = q8
        oldest = self.history[-window] if self.fill >= window else None
        for key, (q_i, q_q) in q8.items():
            o_i, o_q = self.offsets[key]
            if oldest is not None:
                o_i -= oldest[key][0]
                o_q -= oldest[key][1]
            self.offsets[key] = (o_i + q_i, o_q + q_q)
        self.history.append(q8)
        if len(self.history) > 64:
            del self.history[0]
        self.fill = min(self.fill + 1, window)

        # phase message for the previous interval
        messages = []
        if record.theta is not None and self.previous is not None:
            previous_index, previous_anchors = self.previous
            if previous_anchors is not None and index == (previous_index + 1) % PILOT_COUNT:
                record.message_index = previous_index
                for s in enabled:
                    anchors = (previous_anchors[s, 0], previous_anchors[s, 1])
                    slopes = tuple(signed(record.anchors[s, p] - previous_anchors[s, p], 16)
                                   for p in range(2))
                    messages.append((s, previous_index, anchors, slopes))
        self.previous = (index, record.anchors if record.theta is not None else None)

        # Unwrapped theta keeps its value through a restart until the next valid theta.
        # STATUS phase valid is set by a valid theta and cleared by a restart.
        if record.theta is not None:
            if self.theta_previous is None:
                self.theta_unwrapped = record.theta
            else:
                step = signed(record.theta - self.theta_previous, 16)
                self.theta_unwrapped = (self.theta_unwrapped + step) & MASK24
            self.theta_previous = record.theta
            self.phase_valid = True
        record.theta_unwrapped = self.theta_unwrapped
        return record, messages, mismatch


@dataclass
class TopTrace:
    events: list
    messages: list                  # per subcarrier: list of PhaseMessage
    valid_mismatch: list            # edges
    phase_valid: list               # (edge, level)
    theta: list                     # (edge, unwrapped theta)
    phase_lost: list                # edges, the last cycle of phase valid before a fall


def run_top(framers, stimulus, timeline, resets):
    slots = stimulus.slots
    mismatch_edges = []

    # input valid comparator, over the subcarriers enabled in the latest snapshot
    for slot in range(slots):
        if resets.asserted(slot):
            continue
        mask = timeline.snapshot(slot).effective_mask
        seen = {int(stimulus.valid[slot, s]) for s in range(SUBCARRIERS) if (mask >> s) & 1}
        if len(seen) > 1:
            mismatch_edges.append(slot + 1)

    by_edge = {}
    for framer in framers:
        for report in framer.reports:
            by_edge.setdefault(report.edge, {})[report.subcarrier] = report

    writes = sorted(timeline.pilot_writes)
    memory = list(timeline.pilot_memory)
    write_position = 0
    estimator = JointEstimator()
    events = []
    messages = [[] for _ in range(SUBCARRIERS)]
    phase_valid = [(-1, 0)]
    theta = [(-1, 0)]
    phase_lost = []
    last_edge = -1

    # A fall that no reset causes is a phase lost event, in the last cycle that still reads 1
    def set_phase_valid(edge, level):
        if phase_valid[-1][1] and not level:
            phase_lost.append(edge - 1)
        phase_valid.append((edge, level))

    for edge in sorted(by_edge):
        if resets.any_between(last_edge + 1, edge):
            estimator.reset()
            first_reset = int(resets.next_reset[max(last_edge + 1, 0)])
            phase_valid.append((first_reset, 0))
            theta.append((first_reset, 0))
        last_edge = edge
        while write_position < len(writes) and writes[write_position][0] <= edge:
            _, word, value = writes[write_position]
            memory[word] = value
            write_position += 1

        reports = by_edge[edge]
        restarted = False

        # A frame runs on the snapshot that its partitions took at its start, which may be older
        # than the latest, and its reports carry that snapshot's epoch. The estimator applies the
        # last snapshot of that epoch at pilot 0 of the snapshot's own reference, since the old
        # reference may be disabled in the new frame and never report, and the lowest such
        # report wins. Its table takes a snapshot one edge before the framers can, and the
        # decision at edge 4 reads it as it stood after edge 3.
        table = timeline.epoch_table(edge - STAGE_REPORT + STAGE_DECISION)
        for s in sorted(reports):
            report = reports[s]
            frame_config = table.get(report.epoch)
            if report.index == 0 and frame_config is not None and frame_config.reference == s:
                restarted = estimator.apply(frame_config)
                break

        # the spacing rule drops the estimate only, so a configuration still applies at a
        # pilot 0 that comes too early
        reference = estimator.active[1]
        if reference is None or reference not in reports:
            if restarted:
                set_phase_valid(edge, 0)
            continue
        if estimator.last_edge is not None and edge - estimator.last_edge < ESTIMATOR_SPACING:
            events.append(EstimatorEvent(edge, reports[reference].index, dropped=True,
                                         restarted=restarted))
            if restarted:
                set_phase_valid(edge, 0)
            continue
        estimator.last_edge = edge

        record, sent, mismatch = estimator.event(edge, reports, memory)
        record.restarted = restarted
        events.append(record)
        if mismatch:
            mismatch_edges.append(edge + 1)
        set_phase_valid(edge + 1, int(estimator.phase_valid))
        if record.theta is not None:
            theta.append((edge + 1, estimator.theta_unwrapped))

        message_edge = edge + PHASE_LATENCY - STAGE_REPORT
        if resets.any_between(edge, message_edge):
            continue
        for s, index, anchors, slopes in sent:
            messages[s].append(PhaseMessage(message_edge, index, anchors, slopes))

    return TopTrace(events, messages, sorted(mismatch_edges), phase_valid, theta, phase_lost)


# Partition datapath

@dataclass
class FineTrace:
    phihat: list
    restart: list
    psi: list
    lane_sum: list
    subtracted: list
    fill: list
    window_sum: list
    window: list


@dataclass
class PartitionTrace:
    subcarrier: int
    coarse_phase: np.ndarray        # (slots, lane)
    coarse_i: np.ndarray
    coarse_q: np.ndarray
    fine: FineTrace
    centered: np.ndarray
    out_valid: np.ndarray
    out_frame: np.ndarray
    out_i: np.ndarray
    out_q: np.ndarray
    extrapolated: list              # edges


def run_coarse(framer, stimulus, subcarrier, messages, resets):
    slots = stimulus.slots
    phases = np.zeros((slots, 4), dtype=np.int64)
    extrapolated = []
    theta = [0, 0]
    delta = [0, 0]
    have_phase = False
    message = None
    position = 0

    for slot in range(slots):
        edge = slot + STAGE_COARSE
        if resets.asserted(edge):
            theta, delta, have_phase, message = [0, 0], [0, 0], False, None
            while position < len(messages) and messages[position].edge <= edge:
                position += 1
            continue
        while position < len(messages) and messages[position].edge < edge:
            message = messages[position]
            position += 1

        # The message register keeps the last message until a newer one or a reset, and is
        # used only when its index is the interval that starts. A disabled frame clears the
        # phase alone, so a message that comes in while its last words leave serves the next
        # frame.
        alive = resets.alive(slot, STAGE_COARSE)
        config = framer.config[slot] if alive else RESET_PARTITION
        if not config.enable:
            have_phase = False
            continue
        if not (alive and framer.valid[slot]):
            continue

        count = framer.count[slot]
        if framer.pilot[slot]:
            interval = count >> 4
            if message is not None and message.index == interval:
                theta = [anchor << 5 for anchor in message.anchors]
                delta = list(message.slopes)
                have_phase = True
            elif have_phase:
                theta = [(t + (d << 5)) & MASK21 for t, d in zip(theta, delta)]
                extrapolated.append(edge + 1)
            else:
                theta, delta = [0, 0], [0, 0]

        base = 2 * (count & 15)
        for lane in range(4):
            p = lane >> 1
            k = base + (lane & 1)
            phases[slot, lane] = ((theta[p] + k * delta[p] + 16) & MASK21) >> 5

    return phases, extrapolated


def run_fine(framer, coarse_i, coarse_q, resets):
    slots = len(framer.valid)
    phihat_list, restart_list, psi_list = [], [], []
    sum_list, sub_list, fill_list, s_list, w_list = [], [], [], [], []
    window_sum = [0] * slots
    windows = [32] * slots
    lane_sums = [0] * slots
    fill = 0
    preload = 0
    restart_pending = True
    previous = (RESET_PARTITION.window, RESET_PARTITION.enable)
    ci = coarse_i.tolist()
    cq = coarse_q.tolist()

    for t in range(slots):
        if t >= 6:
            phihat = estimate_from_sum(window_sum[t - 6], windows[t - 6])
        else:
            phihat = 0

        if resets.asserted(t + STAGE_WINDOW_SUM):
            window_sum[t] = 0
            windows[t] = RESET_PARTITION.window
            lane_sums[t] = 0
            fill = 0
            restart_pending = True
            previous = (RESET_PARTITION.window, RESET_PARTITION.enable)
            phihat_list.append(phihat)
            restart_list.append(0)
            psi_list.append((phihat,) * 4)
            sum_list.append(0)
            sub_list.append(0)
            fill_list.append(0)
            s_list.append(0)
            w_list.append(RESET_PARTITION.window)
            continue

        alive = resets.alive(t, STAGE_FINE)
        config = framer.config[t] if alive else RESET_PARTITION
        valid = alive and framer.valid[t]
        window = config.window
        windows[t] = window

        restart = restart_pending or (window, config.enable) != previous
        previous = (window, config.enable)
        restart_pending = False
        if restart:
            # the preload takes the estimate that rotates this cycle's symbol, and that
            # same constant is subtracted for the whole fill
            preload = phihat
            fill = 0
            base = 4 * window * preload
        else:
            base = window_sum[t - 1]

        psi = []
        for lane in range(4):
            data = valid and not (framer.pilot[t] and (lane & 1) == 0)
            if data:
                y_i, y_q = derotate(ci[t][lane], cq[t][lane], phihat & MASK16)
                psi.append(wrap14(phihat + phase_error(y_i, y_q, config.qam64)))
            else:
                psi.append(phihat)
        lane_sum = sum(psi)
        if fill < window:
            subtracted = 4 * preload
        else:
            subtracted = lane_sums[t - window]
        total = signed(base + lane_sum - subtracted, 21)
        fill = min(fill + 1, window)
        window_sum[t] = total
        lane_sums[t] = lane_sum

        phihat_list.append(phihat)
        restart_list.append(int(restart))
        psi_list.append(tuple(psi))
        sum_list.append(lane_sum)
        sub_list.append(subtracted)
        fill_list.append(fill)
        s_list.append(total)
        w_list.append(window)

    return FineTrace(phihat_list, restart_list, psi_list, sum_list, sub_list, fill_list,
                     s_list, w_list)


def centered_estimates(fine):
    slots = len(fine.window_sum)
    centered = np.zeros(slots, dtype=np.int64)
    for u in range(slots):
        v = min(u + fine.window[u] // 2, slots - 1)
        centered[u] = estimate_from_sum(fine.window_sum[v], fine.window[v])
    return centered


def run_partition(subcarrier, framer, stimulus, messages, resets):
    slots = stimulus.slots
    phases, extrapolated = run_coarse(framer, stimulus, subcarrier, messages, resets)

    raw_i = stimulus.sym_i[:, subcarrier, :].astype(np.int64)
    raw_q = stimulus.sym_q[:, subcarrier, :].astype(np.int64)
    coarse_i, coarse_q = derotate_array(raw_i, raw_q, phases)

    fine = run_fine(framer, coarse_i, coarse_q, resets)
    centered = centered_estimates(fine)
    out_i, out_q = derotate_array(coarse_i, coarse_q, (centered & MASK16)[:, None])

    # out_frame marks the framer's frame start, so a flywheel start is marked too
    out_valid = np.zeros(slots, dtype=np.int64)
    out_frame = np.zeros(slots, dtype=np.int64)
    for slot in range(slots):
        if framer.valid[slot] and resets.alive(slot, STAGE_OUTPUT):
            out_valid[slot] = 1
            out_frame[slot] = framer.start[slot]
    out_i = np.where(out_valid[:, None] == 1, out_i, 0)
    out_q = np.where(out_valid[:, None] == 1, out_q, 0)

    return PartitionTrace(subcarrier, phases, coarse_i, coarse_q, fine, centered,
                          out_valid, out_frame, out_i, out_q, extrapolated)


# Whole block

@dataclass
class Result:
    stimulus: Stimulus
    timeline: Timeline
    framers: list
    top: TopTrace
    partitions: list

    def dm_word(self, cycle, subcarrier):
        """(valid, frame, i[4], q[4]) on the dm pins in a case cycle."""
        slot = cycle - OUTPUT_LATENCY
        if slot < 0 or slot >= self.stimulus.slots:
            return 0, 0, (0,) * 4, (0,) * 4
        part = self.partitions[subcarrier]
        return (int(part.out_valid[slot]), int(part.out_frame[slot]),
                tuple(int(v) for v in part.out_i[slot]), tuple(int(v) for v in part.out_q[slot]))

    def status_events(self):
        events = {}
        for s in range(SUBCARRIERS):
            events[s] = self.partitions[s].extrapolated
            events[4 + s] = self.framers[s].marker_errors
        events[8] = self.top.valid_mismatch
        events[10] = self.top.phase_lost
        return events


def simulate(stimulus, timeline):
    resets = ResetMap(timeline.resets, stimulus.slots + STAGE_OUTPUT + 64)
    framers = [run_framer(s, stimulus, timeline, resets) for s in range(SUBCARRIERS)]
    top = run_top(framers, stimulus, timeline, resets)
    partitions = [run_partition(s, framers[s], stimulus, top.messages[s], resets)
                  for s in range(SUBCARRIERS)]
    return Result(stimulus, timeline, framers, top, partitions)


# Dumps for comparing against the RTL

def fine_tracker_trace(result, subcarrier):
    """Per-cycle fine-tracker internals of one partition, one dict per word slot."""
    fine = result.partitions[subcarrier].fine
    rows = []
    for t in range(len(fine.window_sum)):
        rows.append({
            "slot": t,
            "edge_s": t + STAGE_WINDOW_SUM,
            "valid": result.framers[subcarrier].valid[t],
            "window": fine.window[t],
            "restart": fine.restart[t],
            "phihat": fine.phihat[t],
            "psi": fine.psi[t],
            "sum": fine.lane_sum[t],
            "subtracted": fine.subtracted[t],
            "fill": fine.fill[t],
            "window_sum": fine.window_sum[t],
        })
    return rows


def dump(result, directory):
    os.makedirs(directory, exist_ok=True)

    for s in range(SUBCARRIERS):
        framer = result.framers[s]
        part = result.partitions[s]
        with open(os.path.join(directory, f"fine_sc{s}.txt"), "w") as handle:
            handle.write("# slot edge_S valid W restart phihat psi_X0 psi_X1 psi_Y0 psi_Y1 "
                         "SUM H fill S\n")
            for row in fine_tracker_trace(result, s):
                handle.write(f"{row['slot']} {row['edge_s']} {row['valid']} {row['window']} "
                             f"{row['restart']} {row['phihat']} {' '.join(map(str, row['psi']))} "
                             f"{row['sum']} {row['subtracted']} {row['fill']} {row['window_sum']}\n")
        with open(os.path.join(directory, f"partition_sc{s}.txt"), "w") as handle:
            handle.write("# slot valid start count pilot enable qam64 W epoch "
                         "coarse_phase[4] coarse_i[4] coarse_q[4] phic out_i[4] out_q[4]\n")
            for t in range(result.stimulus.slots):
                c = framer.config[t]
                handle.write(
                    f"{t} {framer.valid[t]} {framer.start[t]} {framer.count[t]} {framer.pilot[t]} "
                    f"{c.enable} {c.qam64} {c.window} {c.epoch} "
                    f"{' '.join(str(int(v)) for v in part.coarse_phase[t])} "
                    f"{' '.join(str(int(v)) for v in part.coarse_i[t])} "
                    f"{' '.join(str(int(v)) for v in part.coarse_q[t])} {int(part.centered[t])} "
                    f"{' '.join(str(int(v)) for v in part.out_i[t])} "
                    f"{' '.join(str(int(v)) for v in part.out_q[t])}\n")
        with open(os.path.join(directory, f"messages_sc{s}.txt"), "w") as handle:
            handle.write("# edge index anchor_x anchor_y slope_x slope_y\n")
            for m in result.top.messages[s]:
                handle.write(f"{m.edge} {m.index} {m.anchors[0]} {m.anchors[1]} "
                             f"{m.slopes[0]} {m.slopes[1]}\n")
        with open(os.path.join(directory, f"reports_sc{s}.txt"), "w") as handle:
            handle.write("# edge index x_i x_q y_i y_q epoch\n")
            for r in framer.reports:
                handle.write(f"{r.edge} {r.index} {r.x[0]} {r.x[1]} {r.y[0]} {r.y[1]} {r.epoch}\n")

    with open(os.path.join(directory, "estimator.txt"), "w") as handle:
        handle.write("# edge index dropped restarted C_i C_q theta theta_u message | "
                     "per (s,p): z q8 O_prev anchor\n")
        for e in result.top.events:
            line = (f"{e.edge} {e.index} {int(e.dropped)} {int(e.restarted)} "
                    f"{e.combined[0]} {e.combined[1]} "
                    f"{'-' if e.theta is None else e.theta} {e.theta_unwrapped} "
                    f"{'-' if e.message_index is None else e.message_index}")
            for key in sorted(e.z):
                anchor = e.anchors.get(key, "-")
                line += (f" | {key[0]}{'XY'[key[1]]} z={e.z[key][0]},{e.z[key][1]} "
                         f"q8={e.q8[key][0]},{e.q8[key][1]} "
                         f"O={e.offsets_before[key][0]},{e.offsets_before[key][1]} A={anchor}")
            handle.write(line + "\n")
