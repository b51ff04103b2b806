import re
from collections import namedtuple
from dataclasses import dataclass
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "et_pkg.sv"


def read_taps(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise ValueError(f"no TAPS in {path}")
    return int(match.group(1))


# CONSTANTS
CORDIC_ROTATIONS = 10
HALFBAND_GAIN = 9949
CAPTURE_SLOTS = 4096
CAPTURE_WORDS = CAPTURE_SLOTS // 4
PAIRING_SAMPLES = 16                   # sense samples that fix n0, about one beat of the two rates
BURST_SPACING = 3                      # largest gap between accepted samples of one burst
SLOT_DELAY = 18                        # input register to shaping output (even sample)
COMMAND_DELAY = 27                     # input register to command output register (even sample)
BLOCK_ID = 0x4D455401
OKAY = 0
SLVERR = 2

# REGISTER MAP
ID = 0x0000
CTRL = 0x0004
COMMAND = 0x0008
STATUS = 0x000C
IRQ_STATUS = 0x0010
IRQ_ENABLE = 0x0014
SLEW_UP = 0x0018
SLEW_DOWN = 0x001C
LMS_DELAY = 0x0020
LMS_GAIN = 0x0024
LMS_MU_SHIFT = 0x0028
CAPTURE_COUNT = 0x002C
LMS_UPDATES = 0x0030
LMS_FIRST_SENSE = 0x0034
COEF_ACTIVE = 0x0100
COEF_SHADOW = 0x0180
TABLE = 0x0400
CAPTURE_ENV = 0x8000
CAPTURE_SENSE = 0xA000

FWD_ENABLE = 1 << 0
AUTO_SWAP = 1 << 1
CAPTURE_START = 1 << 0
LMS_START = 1 << 1
SWAP = 1 << 2
CAPTURE_DONE = 1 << 0
LMS_DONE = 1 << 1
SWAP_DONE = 1 << 2
SPACING_ERROR = 1 << 3

RESET_VALUES = {
    CTRL: 0,
    IRQ_ENABLE: 0,
    SLEW_UP: 0xFFFF,
    SLEW_DOWN: 0xFFFF,
    LMS_DELAY: 0,
    LMS_GAIN: 0x0800,
    LMS_MU_SHIFT: 12,
}
WRITE_MASKS = {
    CTRL: 0x3,
    IRQ_ENABLE: 0xF,
    SLEW_UP: 0xFFFF,
    SLEW_DOWN: 0xFFFF,
    LMS_DELAY: 0xFF,
    LMS_GAIN: 0xFFFF,
    LMS_MU_SHIFT: 0x1F,
}


# ROUNDING AND SATURATION
def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, low, high):
    return max(low, min(high, value))


def sat_u16(value):
    return saturate(value, 0, 0xFFFF)


def sat_s18(value):
    return saturate(value, -(1 << 17), (1 << 17) - 1)


def sat_s32(value):
    return saturate(value, -(1 << 31), (1 << 31) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# FORWARD PATH ARITHMETIC
def cordic_magnitude(i, q, rotations=CORDIC_ROTATIONS):
    x = abs(i) * 16
    y = abs(q) * 16
    if y > x:
        x, y = y, x
    for step in range(rotations):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
    return x


def halfband(m0, m1, m2, m3):
    even = sat_u16(round_shift(16 * HALFBAND_GAIN * m1, 22))
    odd = sat_u16(round_shift(HALFBAND_GAIN * (9 * (m1 + m2) - (m0 + m3)), 22))
    return even, odd


def shape(table, envelope):
    word = table[envelope >> 8]
    if word is None:
        raise ValueError(f"shaping table entry {envelope >> 8} read before it was written")
    value = word & 0xFFFF
    slope = signed(word >> 16, 16)
    return sat_u16(value + round_shift(slope * (envelope & 0xFF), 8))


def basis(x):
    p2 = sat_u16(round_shift(x * x, 15))
    p3 = sat_u16(round_shift(p2 * x, 15))
    return x, p2, p3


def polynomial(coefficients, history, taps):
    total = 0
    for order in range(3):
        for delay in range(taps):
            total += coefficients[order * taps + delay] * history[order][delay]
    return sat_u16(round_shift(total, 16))


def slew(previous, target, up, down):
    if target > previous + up:
        return previous + up, True
    if target < previous - down:
        return previous - down, True
    return target, False


def swap_value(shadow):
    return sat_s18(round_shift(shadow, 14))


def identity(taps):
    return [1 << 16] + [0] * (3 * taps - 1)


def shift_in(history, terms):
    for order in range(3):
        history[order].insert(0, terms[order])
        history[order].pop()


# LMS PASS
LmsUpdate = namedtuple("LmsUpdate", "slot sense_slot sense_index error")


def pair_by_count(sense_lanes):
    """n0 is the lowest (arrival slot - 4 k) over the first PAIRING_SAMPLES samples, None for fewer."""
    flagged = [slot for slot, lane in enumerate(sense_lanes) if (lane >> 12) & 1]
    values = [sense_lanes[slot] & 0xFFF for slot in flagged]
    if len(flagged) < PAIRING_SAMPLES:
        return None, values
    first = min(slot - 4 * index for index, slot in enumerate(flagged[:PAIRING_SAMPLES]))
    return first, values


def lms_pass(envelope, sense_lanes, shadow, taps, delay, gain, mu_shift):
    """Returns the new shadow bank, the updates made and n0 (None when too few sense samples were captured)."""
    shadow = list(shadow)
    count = len(envelope)
    first, values = pair_by_count(sense_lanes)
    history = [[0] * taps for _ in range(3)]
    updates = []

    for slot in range(count):
        shift_in(history, basis(envelope[slot]))
        sense_slot = slot + delay
        if first is None or sense_slot >= count or sense_slot < first:
            continue
        if (sense_slot - first) % 4:
            continue
        index = (sense_slot - first) // 4
        if index >= len(values) or slot < taps - 1 or (sense_lanes[slot] >> 13) & 1:
            continue

        error = sat_s18(envelope[slot] - round_shift(gain * values[index], 8))
        for order in range(3):
            for tap in range(taps):
                coefficient = order * taps + tap
                step = round_shift(error * history[order][tap], mu_shift)
                shadow[coefficient] = sat_s32(shadow[coefficient] + step)
        updates.append(LmsUpdate(slot, sense_slot, index, error))

    return shadow, updates, first


# STREAM RECORDS
PortCycle = namedtuple("PortCycle", "iq_valid iq_i iq_q sense_valid sense_data", defaults=(0, 0, 0, 0, 0))
Command = namedtuple("Command", "cycle value clamp")


@dataclass
class Slot:
    cycle: int                         # shaping output register holds it
    envelope: int
    first: bool
    last: bool
    shaped: int = 0
    target: int = 0
    command: int = 0
    clamp: bool = False
    sense: int = 0
    new: bool = False


@dataclass
class RunResult:
    accepted: list                     # port cycle of every accepted I/Q sample
    dropped: list                      # port cycle of every dropped I/Q sample
    slots: list
    commands: list


class EtModel:
    """Memmingen-ET at its ports and registers.

    Cycles count the lines of a stimulus. A value driven in cycle c is in its
    input register in cycle c + 1. The even slot of an I/Q sample driven in
    cycle c is at the shaping output in cycle c + 19, and its command is seen at
    the port in cycle c + 28. Register accesses happen between runs, when the
    forward pipeline is empty, and an LMS pass completes within the write that
    starts it.
    """

    def __init__(self, taps=None):
        self.taps = read_taps() if taps is None else taps
        self.ncoef = 3 * self.taps
        self.table = [None] * 256
        self.capture_env = [None] * CAPTURE_WORDS
        self.capture_sense = [None] * CAPTURE_WORDS
        self.sense_register = None
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.irq_status = 0
        self.active = identity(self.taps)
        self.shadow = [1 << 30] + [0] * (self.ncoef - 1)
        self.command_q = 0
        self.new_pending = False
        self.capture_busy = False
        self.capture_count = 0
        self.lms_updates = 0
        self.lms_first_sense = 0
        self.lms_records = []
        self.swap_pending = False

    # REGISTER ACCESS
    def coefficient_index(self, address, base):
        index = (address - base) // 4
        order, delay = index // 4, index % 4
        if order > 2 or delay >= self.taps:
            return None
        return order * self.taps + delay

    def write(self, address, data, strobe=0xF):
        data &= 0xFFFFFFFF
        if address % 4 or strobe != 0xF:
            return SLVERR
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]
            return OKAY
        if address == COMMAND:
            self.command(data)
            return OKAY
        if address == IRQ_STATUS:
            self.irq_status &= ~data & 0xF
            return OKAY
        if COEF_SHADOW <= address < COEF_SHADOW + 0x80:
            index = self.coefficient_index(address, COEF_SHADOW)
            if index is None:
                return SLVERR
            self.shadow[index] = signed(data, 32)
            return OKAY
        if TABLE <= address < TABLE + 0x400:
            if self.registers[CTRL] & FWD_ENABLE:
                return SLVERR
            self.table[(address - TABLE) // 4] = data
            return OKAY
        return SLVERR

    def read(self, address):
        """Returns (response, data); data is None for an SRAM word never written."""
        if address % 4:
            return SLVERR, 0
        if address in WRITE_MASKS:
            return OKAY, self.registers[address]
        if address == ID:
            return OKAY, BLOCK_ID
        if address == STATUS:
            status = int(self.capture_busy) | (int(self.swap_pending) << 2)
            return OKAY, status
        if address == IRQ_STATUS:
            return OKAY, self.irq_status
        if address == CAPTURE_COUNT:
            return OKAY, self.capture_count
        if address == LMS_UPDATES:
            return OKAY, self.lms_updates
        if address == LMS_FIRST_SENSE:
            return OKAY, self.lms_first_sense
        for base, bank, width in ((COEF_ACTIVE, self.active, 18), (COEF_SHADOW, self.shadow, 32)):
            if base <= address < base + 0x80:
                index = self.coefficient_index(address, base)
                if index is None:
                    return SLVERR, 0
                return OKAY, bank[index] & 0xFFFFFFFF
        if TABLE <= address < TABLE + 0x400:
            if self.registers[CTRL] & FWD_ENABLE:
                return SLVERR, 0
            return OKAY, self.table[(address - TABLE) // 4]
        for base, memory in ((CAPTURE_ENV, self.capture_env), (CAPTURE_SENSE, self.capture_sense)):
            if base <= address < base + 0x2000:
                if self.capture_busy:
                    return SLVERR, 0
                word = memory[(address - base) // 8]
                if word is None:
                    return OKAY, None
                return OKAY, (word >> (32 * ((address >> 2) & 1))) & 0xFFFFFFFF
        return SLVERR, 0

    def irq(self):
        return bool(self.irq_status & self.registers[IRQ_ENABLE])

    # COMMANDS
    def command(self, data):
        idle = not self.capture_busy
        if data & CAPTURE_START and idle:
            self.capture_busy = True
            self.new_pending = False
        elif data & LMS_START and not data & CAPTURE_START and idle:
            self.run_lms()
        if data & SWAP:
            self.swap_pending = True
        self.try_swap()

    def run_lms(self):
        count = self.capture_count
        envelope = [self.lane(self.capture_env, slot) for slot in range(count)]
        sense = [self.lane(self.capture_sense, slot) for slot in range(count)]
        self.shadow, self.lms_records, first = lms_pass(
            envelope, sense, self.shadow, self.taps,
            self.registers[LMS_DELAY], self.registers[LMS_GAIN], self.registers[LMS_MU_SHIFT])
        self.lms_updates = len(self.lms_records) & 0xFFF
        self.lms_first_sense = 0 if first is None else (1 << 16) | (first & 0xFFFF)
        self.irq_status |= LMS_DONE
        if self.registers[CTRL] & AUTO_SWAP:
            self.swap_pending = True

    def try_swap(self):
        if self.swap_pending:
            self.active = [swap_value(value) for value in self.shadow]
            self.swap_pending = False
            self.irq_status |= SWAP_DONE

    @staticmethod
    def lane(memory, slot):
        return (memory[slot // 4] >> (16 * (slot % 4))) & 0xFFFF

    # STREAM
    def run(self, stimulus):
        """Plays one stimulus that starts and ends with the forward pipeline empty."""
        enabled = bool(self.registers[CTRL] & FWD_ENABLE)

        # port rule
        accepted, dropped, samples = [], [], []
        previous = False
        for cycle, port in enumerate(stimulus):
            offered = bool(port.iq_valid) and enabled
            take = offered and not previous
            if take:
                accepted.append(cycle)
                samples.append(cordic_magnitude(signed(port.iq_i, 16), signed(port.iq_q, 16)))
            elif offered:
                dropped.append(cycle)
                self.irq_status |= SPACING_ERROR
            previous = take

        # bursts and interpolation
        slots = []
        start = 0
        for index in range(len(accepted) + 1):
            if index < len(accepted) and (index == start or accepted[index] - accepted[index - 1] <= BURST_SPACING):
                continue
            slots += self.interpolate(accepted[start:index], samples[start:index])
            start = index

        # shaping, polynomial and slew limiter
        up = self.registers[SLEW_UP]
        down = self.registers[SLEW_DOWN]
        history = [[0] * self.taps for _ in range(3)]
        for slot in slots:
            slot.shaped = shape(self.table, slot.envelope)
            if slot.first:
                history = [[0] * self.taps for _ in range(3)]
            shift_in(history, basis(slot.shaped))
            slot.target = polynomial(self.active, history, self.taps)
            slot.command, slot.clamp = slew(self.command_q, slot.target, up, down)
            self.command_q = slot.command

        self.sense_and_capture(stimulus, slots)

        commands = [Command(slot.cycle + COMMAND_DELAY - SLOT_DELAY, slot.command, slot.clamp) for slot in slots]
        return RunResult(accepted, dropped, slots, commands)

    def interpolate(self, cycles, magnitudes):
        slots = []
        padded = [0] + magnitudes + [0, 0]
        for index, cycle in enumerate(cycles):
            even, odd = halfband(*padded[index:index + 4])
            slot_cycle = cycle + 1 + SLOT_DELAY
            slots.append(Slot(slot_cycle, even, first=index == 0, last=False))
            slots.append(Slot(slot_cycle + 1, odd, first=False, last=index == len(cycles) - 1))
        return slots

    def sense_and_capture(self, stimulus, slots):
        loads = {cycle + 1: port.sense_data & 0xFFF for cycle, port in enumerate(stimulus) if port.sense_valid}
        slot_at = {slot.cycle: slot for slot in slots}
        end = max([len(stimulus) + 1] + [slot.cycle + 1 for slot in slots])
        taken = []

        for cycle in range(end):
            loaded = cycle in loads
            if loaded:
                self.sense_register = loads[cycle]
            slot = slot_at.get(cycle)
            if slot is None:
                self.new_pending |= loaded
                continue
            slot.new = self.new_pending or loaded
            self.new_pending = False
            slot.sense = self.sense_register
            if self.capture_busy:
                if slot.sense is None:
                    raise ValueError(f"slot in cycle {cycle} captures the sense register before any sense sample")
                taken.append(slot)
                if slot.last or len(taken) == CAPTURE_SLOTS:
                    self.finish_capture(taken)
                    taken = []

        if taken:
            raise AssertionError("a burst ended without its last slot")

    def finish_capture(self, taken):
        for word in range((len(taken) + 3) // 4):
            envelope = 0
            sense = 0
            for lane, slot in enumerate(taken[4 * word:4 * word + 4]):
                envelope |= slot.shaped << (16 * lane)
                sense |= (slot.sense | (slot.new << 12) | (slot.clamp << 13)) << (16 * lane)
            self.capture_env[word] = envelope
            self.capture_sense[word] = sense
        self.capture_busy = False
        self.capture_count = len(taken)
        self.irq_status |= CAPTURE_DONE
