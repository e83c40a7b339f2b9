"""Register side of cpr_top: ctrl.txt commands, the dsp-side events they cause, and read values."""

from dataclasses import dataclass

from cpr_model import PHASE_LATENCY, PILOT_WORDS, RESET_CONFIG, Config, Timeline

ID_VALUE = 0x43505232
CONFIG_RESET = RESET_CONFIG.register()
CONFIG_FIELDS = 0x003F3FF1

ADDR_ID = 0x000
ADDR_CONFIG = 0x004
ADDR_COMMIT = 0x008
ADDR_STATUS = 0x00C
ADDR_THETA = 0x010
ADDR_EPOCH = 0x014
ADDR_PILOT = 0x400
DSP_SIDE = (ADDR_STATUS, ADDR_THETA)

# Crossing delays, in dsp cycles from the start of the AHB access. The exact figures
# depend on the clock phases and are not part of the specification, so cases keep every
# frame start and every use of a rewritten pilot word at least GUARD cycles away.
COMMIT_LATENCY = 12
ACCESS_LATENCY = 12
RESEND_LATENCY = 40
SAMPLE_WINDOW = 80
# Phase valid changes at the estimator's theta step, which the specification places only
# before the message of the pilot, so bits 9 and 10 move up to PHASE_LATENCY after the model's
# pilot event.
PHASE_SPREAD = PHASE_LATENCY
GUARD = 200
# At the bench's nominal ratio, with fabric_clk exactly twice the dsp period and its edges 0.24
# of a dsp period after those of dsp_clk, the fabric side keeps one phase to the case cycles. A
# commit issued in an even case cycle C then loads the dsp side's snapshot register at edge
# C + 6, so the framers take it at frame starts from edge C + 8 on. A case that times a commit
# against a frame start issues it with timed_commit, clear of other accesses, and the guard
# leaves that snapshot alone.
TIMED_COMMIT_LATENCY = 8
TIMED_COMMIT_CLEARANCE = 100
RESET_SYNC = 2
RESET_VIEW = 16          # a dsp reset is seen by the fabric side within this many cycles


def is_pilot_address(address):
    return ADDR_PILOT <= address < ADDR_PILOT + 4 * PILOT_WORDS


@dataclass
class Command:
    cycle: object           # int, or "init"
    op: str
    address: int = 0
    data: object = None
    mask: object = None
    length: int = 0
    timed: bool = False

    def line(self):
        cycle = self.cycle if self.cycle == "init" else str(self.cycle)
        if self.op in ("wr", "wrerr"):
            return f"{cycle} {self.op} {self.address:03x} {self.data:08x}"
        if self.op == "rd":
            return f"{cycle} rd {self.address:03x} {self.data:08x} {self.mask:08x}"
        if self.op == "rderr":
            return f"{cycle} rderr {self.address:03x}"
        # lengths are counts of cycles and are written in decimal
        if self.op in ("dsp_reset", "fabric_reset", "nocompare"):
            return f"{cycle} {self.op} {self.length}"
        return f"{cycle} end"


class Control:
    def __init__(self):
        self.commands = []
        self.dsp_resets = []          # raw port windows, (first cycle, cycles)

    # command list

    def init_write(self, address, data):
        self.commands.append(Command("init", "wr", address, data))

    def write(self, cycle, address, data):
        self.commands.append(Command(cycle, "wr", address, data))

    def timed_commit(self, cycle):
        assert cycle % 2 == 0, f"timed commit in odd case cycle {cycle}"
        self.commands.append(Command(cycle, "wr", ADDR_COMMIT, 1, timed=True))

    def write_error(self, cycle, address, data):
        self.commands.append(Command(cycle, "wrerr", address, data))

    def read(self, cycle, address, data=None, mask=0xFFFFFFFF):
        self.commands.append(Command(cycle, "rd", address, data, mask))

    def read_error(self, cycle, address):
        self.commands.append(Command(cycle, "rderr", address))

    def dsp_reset(self, cycle, length):
        self.commands.append(Command(cycle, "dsp_reset", length=length))
        self.dsp_resets.append((cycle, length))

    def fabric_reset(self, cycle, length):
        self.commands.append(Command(cycle, "fabric_reset", length=length))

    def nocompare(self, cycle, length):
        self.commands.append(Command(cycle, "nocompare", length=length))

    def end(self, cycle):
        self.commands.append(Command(cycle, "end"))

    def ordered(self):
        init = [c for c in self.commands if c.cycle == "init"]
        timed = sorted((c for c in self.commands if c.cycle != "init"), key=lambda c: c.cycle)
        return init + timed

    def text(self):
        return "".join(command.line() + "\n" for command in self.ordered())

    # dsp reset as the fabric side sees it

    def dsp_in_reset(self, first, last):
        """True, False, or None when the window meets an edge of the fabric's view."""
        for start, length in self.dsp_resets:
            if start + RESET_VIEW <= first and last <= start + length:
                return True
            if not (last < start or first > start + length + RESET_VIEW + 8):
                return None
        return False

    # resend after a dsp reset, against the fabric resets

    @staticmethod
    def resend_fate(dsp_start, dsp_length, resend_edge, fabric_start, fabric_end):
        """Returns "sent", "cancelled", or None when the reset edges are too close to tell."""
        if fabric_end + RESET_VIEW <= dsp_start or fabric_start > resend_edge:
            return "sent"
        if min(dsp_start + dsp_length, fabric_end) - max(dsp_start, fabric_start) >= RESET_VIEW:
            return "cancelled"
        return None

    # dsp-side events

    def timeline(self):
        """Walks the commands through the fabric registers and returns the datapath's events."""
        config = CONFIG_RESET
        committed = [(-10 ** 9, CONFIG_RESET)]
        dsp_epoch = 0
        # EPOCH holds the epoch that the dsp side returned with the last acknowledge, of a
        # commit or a resend, and a fabric reset clears it. A fabric reset that overlaps a dsp
        # reset cancels the resend. Where a fabric reset edge comes too close to a dsp reset
        # to tell, the dsp side's count is unknown until the next dsp reset.
        epoch = 0
        epoch_known = True
        count_known = True
        # the length counts fabric cycles, two dsp cycles each
        fabric_resets = [(c.cycle, c.cycle + 2 * c.length)
                         for c in self.commands if c.op == "fabric_reset"]
        initial_memory = [0] * PILOT_WORDS
        memory = initial_memory
        snapshots = []
        exact_edges = []
        pilot_writes = []
        resends = []            # (edge, last cycle of the dsp reset, fate unknown)

        for command in self.ordered():
            cycle = -1000 if command.cycle == "init" else command.cycle

            # a dsp reset ends with the fabric's committed copy sent again, which is the
            # reset value after a fabric reset
            while resends and resends[0][0] <= cycle:
                edge, _, unknown = resends.pop(0)
                dsp_epoch = (dsp_epoch + 1) & 3
                copy = [value for when, value in committed if when <= edge][-1]
                snapshots.append((edge, Config.from_register(copy, dsp_epoch)))
                if unknown:
                    count_known = False
                epoch = dsp_epoch
                epoch_known = count_known

            if command.op == "wr":
                if command.address == ADDR_CONFIG:
                    config = command.data & CONFIG_FIELDS
                elif command.address == ADDR_COMMIT and command.data & 1:
                    assert self.dsp_in_reset(cycle, cycle + SAMPLE_WINDOW) is False, command.line()
                    committed.append((cycle, config))
                    dsp_epoch = (dsp_epoch + 1) & 3
                    epoch = dsp_epoch
                    epoch_known = count_known
                    if command.timed:
                        edge = cycle + TIMED_COMMIT_LATENCY
                        exact_edges.append(edge)
                        first = cycle - TIMED_COMMIT_CLEARANCE
                        earlier = [c.cycle for c in self.commands
                                   if c.op in ("wr", "rd", "wrerr", "rderr") and c is not command
                                   and c.cycle != "init" and first <= c.cycle <= cycle]
                        assert not earlier, f"{command.line()}: accesses at {earlier} may delay it"
                    else:
                        edge = -1 if command.cycle == "init" else cycle + COMMIT_LATENCY
                    snapshots.append((edge, Config.from_register(config, dsp_epoch)))
                elif command.address == ADDR_STATUS:
                    assert command.cycle != "init", command.line()
                    assert self.dsp_in_reset(cycle, cycle + SAMPLE_WINDOW) is False, command.line()
                elif is_pilot_address(command.address):
                    word = (command.address - ADDR_PILOT) >> 2
                    if command.cycle == "init":
                        initial_memory[word] = command.data
                    else:
                        assert self.dsp_in_reset(cycle, cycle + SAMPLE_WINDOW) is False, command.line()
                        pilot_writes.append((cycle + ACCESS_LATENCY, word, command.data))
                        if memory is initial_memory:
                            memory = list(initial_memory)
                        memory[word] = command.data

            elif command.op in ("wrerr", "rderr"):
                # a defined address only answers ERROR when the dsp domain behind it is in reset
                defined = command.address in (ADDR_ID, ADDR_CONFIG, ADDR_COMMIT, ADDR_EPOCH) \
                    or command.address in DSP_SIDE or is_pilot_address(command.address)
                dsp_access = command.address == ADDR_STATUS or is_pilot_address(command.address) \
                    or (command.op == "rderr" and command.address == ADDR_THETA) \
                    or (command.op == "wrerr" and command.address == ADDR_COMMIT)
                if defined:
                    assert dsp_access and self.dsp_in_reset(cycle, cycle + 8) is True, command.line()

            elif command.op == "rd":
                if command.address == ADDR_ID:
                    command.data = ID_VALUE
                elif command.address == ADDR_CONFIG:
                    command.data, command.mask = config, CONFIG_FIELDS
                elif command.address == ADDR_EPOCH:
                    # a read that may end after a dsp reset has ended can meet the resend
                    settling = any(cycle + SAMPLE_WINDOW >= last for _, _, last in resends)
                    known = epoch_known and not settling
                    command.data, command.mask = (epoch, 0x3) if known else (0, 0)
                elif command.address == ADDR_COMMIT:
                    state = self.dsp_in_reset(cycle, cycle + 8)
                    command.data, command.mask = int(bool(state)), (0 if state is None else 1)
                else:
                    assert self.dsp_in_reset(cycle, cycle + SAMPLE_WINDOW) is False, command.line()
                    if is_pilot_address(command.address):
                        command.data = memory[(command.address - ADDR_PILOT) >> 2]

            elif command.op == "dsp_reset":
                first = cycle + RESET_SYNC
                last = cycle + command.length + RESET_SYNC - 1
                snapshots.append((first, RESET_CONFIG))
                dsp_epoch = 0
                count_known = True
                edge = last + 1 + RESEND_LATENCY
                fates = {self.resend_fate(cycle, command.length, edge, begin, end)
                         for begin, end in fabric_resets}
                if "cancelled" not in fates:
                    resends.append((edge, last, None in fates))
                    resends.sort()

            elif command.op == "fabric_reset":
                config = CONFIG_RESET
                committed.append((cycle, CONFIG_RESET))
                epoch = 0
                epoch_known = True

        for edge, _, _ in resends:
            dsp_epoch = (dsp_epoch + 1) & 3
            copy = [value for when, value in committed if when <= edge][-1]
            snapshots.append((edge, Config.from_register(copy, dsp_epoch)))

        snapshots.sort(key=lambda item: item[0])
        resets = [(start + RESET_SYNC, start + length + RESET_SYNC - 1) for start, length in self.dsp_resets]
        return Timeline(snapshots=snapshots, resets=resets, pilot_memory=initial_memory,
                        pilot_writes=pilot_writes, exact_edges=exact_edges)

    # dsp-side reads and STATUS writes, once the datapath has run

    def resolve(self, result):
        """Fills in STATUS and THETA reads.

        A read clears nothing. A STATUS write clears the bits written 1 in a capture cycle
        somewhere in its window, so an event inside that window leaves the bit open.
        """
        events = result.status_events()
        resets = result.timeline.resets
        cleared = {bit: (-10 ** 9, -10 ** 9) for bit in events}
        for command in self.ordered():
            if command.cycle == "init" or command.op not in ("rd", "wr"):
                continue
            first, last = command.cycle - 4, command.cycle + SAMPLE_WINDOW + 4
            for _, reset_last in resets:
                if reset_last < first:
                    for bit, window in cleared.items():
                        if window[1] < reset_last:
                            cleared[bit] = (reset_last, reset_last)
            if command.op == "wr":
                if command.address == ADDR_STATUS:
                    for bit in cleared:
                        if (command.data >> bit) & 1:
                            cleared[bit] = (first, last)
            elif command.address == ADDR_STATUS:
                value = mask = 0
                for bit, edges in events.items():
                    low, high = cleared[bit]
                    spread = PHASE_SPREAD if bit == 10 else 0
                    definite = any(high < e and e + spread < first for e in edges)
                    maybe = any(low <= e + spread and e <= high or first <= e + spread and e <= last
                                for e in edges)
                    if definite:
                        value |= 1 << bit
                        mask |= 1 << bit
                    elif not maybe:
                        mask |= 1 << bit
                level = self._levels(result.top.phase_valid, first - PHASE_SPREAD, last)
                if len(level) == 1:
                    value |= level.pop() << 9
                    mask |= 1 << 9
                command.data, command.mask = value, mask
            elif command.address == ADDR_THETA:
                values = self._levels(result.top.theta, first, last)
                reference = min(values)
                mask = 0
                for bit in range(23, -1, -1):
                    if any(((v ^ reference) >> bit) & 1 for v in values):
                        break
                    mask |= 1 << bit
                command.data, command.mask = reference & mask, mask

    @staticmethod
    def _levels(timeline, first, last):
        values = set()
        current = timeline[0][1]
        for edge, level in timeline:
            if edge <= first:
                current = level
            elif edge <= last:
                values.add(level)
        values.add(current)
        return values
