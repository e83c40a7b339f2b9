"""Test signal for the CPR block: four subcarriers on one laser, as the equalizer delivers them."""

from dataclasses import dataclass, field

import numpy as np

from cpr_model import FRAME_CYCLES, PILOT_COUNT, PILOT_WORDS, SUBCARRIERS, Stimulus

LEVELS = {
    "16qam": np.array([-48, -16, 16, 48]),
    "64qam": np.array([-56, -40, -24, -8, 8, 24, 40, 56]),
}
PILOT_LEVEL = 48


def mean_energy(modulation):
    levels = LEVELS[modulation]
    return 2 * float(np.mean(levels.astype(float) ** 2))


def random_pilot_codes(rng):
    """2-bit QPSK codes per subcarrier, polarization and pilot index."""
    return rng.integers(0, 4, size=(SUBCARRIERS, 2, PILOT_COUNT))


def pilot_memory_words(codes):
    words = []
    for w in range(PILOT_WORDS):
        value = 0
        for j in range(2):
            for s in range(SUBCARRIERS):
                for p in range(2):
                    value |= int(codes[s, p, 2 * w + j]) << (2 * (8 * j + 2 * s + p))
        words.append(value)
    return words


def pilot_symbol(code):
    return complex(-PILOT_LEVEL if code & 1 else PILOT_LEVEL, -PILOT_LEVEL if code & 2 else PILOT_LEVEL)


@dataclass
class Traffic:
    """Per-cycle valid flags and the transmitter's own framing.

    The transmitter starts a frame at every cycle in `restart` and by itself after 8,192
    valid cycles. The marker pin follows those starts, except where a case drops a
    marker or raises one elsewhere (also on an idle cycle).
    """
    valid: np.ndarray                 # (cycles, subcarrier)
    restart: np.ndarray
    dropped_markers: set = field(default_factory=set)    # (cycle, subcarrier)
    extra_markers: set = field(default_factory=set)
    modulation: dict = field(default_factory=dict)       # (subcarrier, frame) -> name
    pilot_codes: dict = field(default_factory=dict)      # frame -> codes

    @classmethod
    def idle(cls, cycles):
        shape = (cycles, SUBCARRIERS)
        return cls(np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64))

    @property
    def cycles(self):
        return self.valid.shape[0]

    def run(self, first, last, subcarriers=range(SUBCARRIERS)):
        for s in subcarriers:
            self.valid[first:last, s] = 1

    def start_frame(self, cycle, subcarriers=range(SUBCARRIERS)):
        for s in subcarriers:
            self.restart[cycle, s] = 1

    def framing(self, subcarrier):
        """Frame number and position of every valid cycle (-1 before the first frame)."""
        frame_of = np.full(self.cycles, -1, dtype=np.int64)
        position = np.full(self.cycles, -1, dtype=np.int64)
        count = -1
        frame = -1
        for cycle in np.nonzero(self.valid[:, subcarrier])[0]:
            if self.restart[cycle, subcarrier] or (count >= 0 and count + 1 == FRAME_CYCLES):
                count = 0
                frame += 1
            elif count >= 0:
                count += 1
            frame_of[cycle] = frame
            position[cycle] = count
        return frame_of, position

    def frame_starts(self, subcarrier):
        _, position = self.framing(subcarrier)
        return [int(c) for c in np.nonzero(position == 0)[0]]


@dataclass
class Channel:
    seed: int
    snr_db: float = 24.0
    linewidth_symbol: float = 2e-5       # linewidth times symbol period
    frequency_offset: float = 5e-5       # cycles per symbol
    offset_range: float = 1.0            # static phase offsets in [-range, range] rad
    offsets: np.ndarray = None

    def __post_init__(self):
        self.rng = np.random.default_rng(self.seed)
        if self.offsets is None:
            self.offsets = self.rng.uniform(-self.offset_range, self.offset_range, (SUBCARRIERS, 2))

    def laser(self, symbols):
        steps = self.rng.normal(0.0, np.sqrt(2 * np.pi * self.linewidth_symbol), symbols)
        return np.cumsum(steps) + 2 * np.pi * self.frequency_offset * np.arange(symbols)

    def transmit(self, traffic, pilot_codes):
        """Returns the stimulus, the transmitted symbols, their pilot flags and the frame starts."""
        cycles = traffic.valid.shape[0]
        phase = self.laser(2 * cycles + 2)
        tx = np.zeros((cycles, SUBCARRIERS, 4), dtype=complex)
        is_pilot = np.zeros((cycles, SUBCARRIERS, 4), dtype=bool)
        sym_i = np.zeros((cycles, SUBCARRIERS, 4), dtype=np.int64)
        sym_q = np.zeros((cycles, SUBCARRIERS, 4), dtype=np.int64)
        marker = np.zeros((cycles, SUBCARRIERS), dtype=np.int64)
        starts = []
        for cycle, s in traffic.extra_markers:
            marker[cycle, s] = 1

        for s in range(SUBCARRIERS):
            frame_of, position = traffic.framing(s)
            laser_time = np.zeros(cycles, dtype=np.int64)
            valid_cycles = np.nonzero(traffic.valid[:, s])[0]
            laser_time[valid_cycles] = 2 * np.arange(len(valid_cycles))
            for cycle in np.nonzero(position == 0)[0]:
                starts.append((int(cycle), s))
                marker[cycle, s] = (int(cycle), s) not in traffic.dropped_markers

            # data symbols
            is_64 = np.array([traffic.modulation.get((s, int(f)), traffic.modulation.get((s, None), "16qam"))
                              == "64qam" for f in frame_of])
            pick_i = self.rng.integers(0, 8, (cycles, 4))
            pick_q = self.rng.integers(0, 8, (cycles, 4))
            level_i = np.where(is_64[:, None], LEVELS["64qam"][pick_i], LEVELS["16qam"][pick_i % 4])
            level_q = np.where(is_64[:, None], LEVELS["64qam"][pick_q], LEVELS["16qam"][pick_q % 4])
            tx[:, s, :] = level_i + 1j * level_q

            # pilots on lane 0 of both polarizations
            for cycle in np.nonzero((position >= 0) & (position % 16 == 0))[0]:
                codes = traffic.pilot_codes.get(int(frame_of[cycle]), pilot_codes)
                for pol in range(2):
                    tx[cycle, s, 2 * pol] = pilot_symbol(int(codes[s, pol, position[cycle] // 16]))
                    is_pilot[cycle, s, 2 * pol] = True

            # one laser for every subcarrier, a static offset per polarization, then noise
            energy = np.where(is_64, mean_energy("64qam"), mean_energy("16qam"))
            sigma = np.sqrt(energy / 2 / 10 ** (self.snr_db / 10))
            valid = traffic.valid[:, s] == 1
            for slot in range(4):
                pol = slot >> 1
                rotation = np.exp(1j * (phase[laser_time + (slot & 1)] + self.offsets[s, pol]))
                noise = sigma * (self.rng.normal(0, 1, cycles) + 1j * self.rng.normal(0, 1, cycles))
                rx = tx[:, s, slot] * rotation + noise
                sym_i[:, s, slot] = np.where(valid, np.clip(np.round(rx.real), -128, 127), 0)
                sym_q[:, s, slot] = np.where(valid, np.clip(np.round(rx.imag), -128, 127), 0)
            tx[~valid, s, :] = 0

        stimulus = Stimulus(valid=traffic.valid.copy(), frame=marker, sym_i=sym_i, sym_q=sym_q)
        return stimulus, tx, is_pilot, sorted(starts)
