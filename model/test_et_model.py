import copy
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import et_model as et
import gen_cases as cases

TAPS = et.read_taps()


# HELPERS
def linear_table():
    return [(256 << 16) | (address * 256) for address in range(256)]


def forward_model(table=None, slew=(0xFFFF, 0xFFFF)):
    model = et.EtModel(TAPS)
    writes = cases.table_writes(table or linear_table())
    writes += [(et.SLEW_UP, slew[0]), (et.SLEW_DOWN, slew[1]), (et.CTRL, et.FWD_ENABLE)]
    cases.apply_writes(model, writes)
    return model


def iq_stream(cycles, values, sense=()):
    return cases.stimulus(max(cycles) + 40, [(cycle, i, q) for cycle, (i, q) in zip(cycles, values)], sense)


def sense_lane(value, new=False, clamp=False):
    return value | (new << 12) | (clamp << 13)


# FORWARD PATH
def test_cordic_magnitude_error_bound():
    gain = math.prod(math.sqrt(1 + 4.0 ** -step) for step in range(et.CORDIC_ROTATIONS))
    generator = random.Random(5)
    points = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(40000)]
    points += [(-32768, -32768), (32767, 32767), (-32768, 0), (0, 32767), (0, 0), (1, 0), (0, -1), (3, 3)]
    # ten truncating shifts add at most 0.3 input LSB on top of the angle error
    for i, q in points:
        exact = math.hypot(i, q)
        magnitude = et.cordic_magnitude(i, q)
        assert magnitude < 1 << 21
        assert abs(magnitude / (16 * gain) - exact) <= 2.0 ** (1 - 2 * et.CORDIC_ROTATIONS) * exact + 0.3, (i, q)


def test_halfband_interpolates_slow_ramp():
    model = forward_model()
    count = 40
    cycles = cases.spaced_cycles([2, 3] * ((count - 1) // 2) + [2] * ((count - 1) % 2), 0)
    values = [(1000 + 40 * index, 0) for index in range(count)]
    slots = model.run(iq_stream(cycles, values)).slots

    even = [slot.envelope for slot in slots[0::2]]
    odd = [slot.envelope for slot in slots[1::2]]
    for index, (i, _) in enumerate(values):
        assert abs(even[index] - i) <= 1
    for index in range(1, count - 2):
        assert abs(odd[index] - (even[index] + even[index + 1]) / 2) <= 1

    # burst edges see zeros
    assert abs(odd[-1] - (9 * values[-1][0] - values[-2][0]) / 16) <= 1
    assert abs(odd[0] - (9 * (values[0][0] + values[1][0]) - values[2][0]) / 16) <= 1
    assert [slot.first for slot in slots].count(True) == 1 and slots[0].first
    assert [slot.last for slot in slots].count(True) == 1 and slots[-1].last


def test_identity_coefficients_give_y_equal_x():
    generator = random.Random(3)
    active = et.identity(TAPS)
    for _ in range(2000):
        history = [[generator.randint(0, 0xFFFF) for _ in range(TAPS)] for _ in range(3)]
        assert et.polynomial(active, history, TAPS) == history[0][0]

    model = forward_model()
    cycles = cases.iq_cycles(300)
    result = model.run(iq_stream(cycles, cases.ofdm_iq(300, seed=9, rms=0.4)))
    assert [slot.command for slot in result.slots] == [slot.envelope for slot in result.slots]
    assert not any(slot.clamp for slot in result.slots)


def test_slew_limiter_clamps():
    model = forward_model(slew=(1000, 700))
    cycles = cases.spaced_cycles([2] * 29, 0)
    result = model.run(iq_stream(cycles, [(20000, 0)] * 30))
    commands = [slot.command for slot in result.slots]
    assert commands[:20] == [1000 * (step + 1) for step in range(20)]
    assert all(slot.clamp for slot in result.slots[:19])
    assert commands[19:50] == [20000] * 31
    assert not any(slot.clamp for slot in result.slots[19:50])

    # command_q carries over into the next burst, and the fall is limited too
    result = model.run(iq_stream([0, 2], [(0, 0), (0, 0)]))
    assert result.slots[0].command == commands[-1] - 700 and result.slots[0].clamp
    assert et.slew(100, 0xFFFF, 0xFFFF, 0xFFFF) == (0xFFFF, False)
    assert et.slew(0xFFFF, 0, 0xFFFF, 0xFFFF) == (0, False)


def test_port_rule_drops_and_latency():
    model = forward_model()
    valid = [0, 1, 2, 3, 10, 12, 13, 15, 20]
    result = model.run(iq_stream(valid, [(5000, 3000)] * len(valid)))
    assert result.accepted == [0, 2, 10, 12, 15, 20]
    assert result.dropped == [1, 3, 13]
    assert model.irq_status & et.SPACING_ERROR

    assert [command.cycle for command in result.commands[0::2]] == [cycle + 28 for cycle in result.accepted]
    assert [command.cycle for command in result.commands[1::2]] == [cycle + 29 for cycle in result.accepted]
    assert [index for index, slot in enumerate(result.slots) if slot.first] == [0, 4, 10]
    assert [index for index, slot in enumerate(result.slots) if slot.last] == [3, 9, 11]


# CAPTURE
def test_capture_words_flags_and_stop():
    model = forward_model(slew=(9000, 0xFFFF))
    model.write(et.COMMAND, et.CAPTURE_START)
    cycles = cases.spaced_cycles([3] * 10, 0)
    sense = [(0, 7), (20, 8), (23, 9), (24, 10), (40, 11)]
    result = model.run(iq_stream(cycles, [(10000 + 500 * index, 0) for index in range(11)], sense))

    assert model.capture_count == 22 and not model.capture_busy
    assert model.irq_status & et.CAPTURE_DONE
    # slots sit in cycles 19, 20, 22, 23, 25, 26, ...; a load seen in cycle 21 or 24 waits for the next slot
    new = [index for index, slot in enumerate(result.slots) if slot.new]
    assert new == [0, 2, 4, 15]
    assert [slot.sense for slot in result.slots[:5]] == [7, 7, 8, 8, 10]
    assert result.slots[0].clamp and not result.slots[1].clamp

    for slot, record in enumerate(result.slots):
        assert et.EtModel.lane(model.capture_env, slot) == record.shaped
        assert et.EtModel.lane(model.capture_sense, slot) == sense_lane(record.sense, record.new, record.clamp)
    assert model.capture_env[5] >> 32 == 0 and model.capture_sense[5] >> 32 == 0
    assert model.capture_env[6] is None
    assert model.read(et.CAPTURE_ENV + 8 * 5 + 4) == (et.OKAY, 0)

    # a long burst stops the capture at 4,096 slots
    model.write(et.COMMAND, et.CAPTURE_START)
    cycles = cases.iq_cycles(2100)
    model.run(iq_stream(cycles, [(9000, 9000)] * 2100, [(0, 1)]))
    assert model.capture_count == 4096


# PAIRING AND LMS
def training_capture(first_sense_cycle, samples=1200, source_offset=2):
    """Capture whose sense sample k carries, as its value, the slot it measures (4k + source_offset)."""
    model = forward_model()
    model.sense_register = 0
    model.write(et.COMMAND, et.CAPTURE_START)
    cycles = cases.iq_cycles(samples)
    sense = cases.sense_cycles(samples // 2 - 8, start=first_sense_cycle)
    tags = [4 * index + source_offset for index in range(len(sense))]
    result = model.run(iq_stream(cycles, cases.ofdm_iq(samples, seed=6), zip(sense, tags)))
    return model, result


def test_pairing_by_count_gives_one_delay():
    model, result = training_capture(first_sense_cycle=23)
    slots = result.slots[:model.capture_count]
    lanes = [et.EtModel.lane(model.capture_sense, slot) for slot in range(model.capture_count)]
    first, values = et.pair_by_count(lanes)
    assert first is not None

    by_count = {first + 4 * index - tag for index, tag in enumerate(values)}
    assert len(by_count) == 1
    arrivals = [index for index, slot in enumerate(slots) if slot.new]
    by_arrival = [slot - tag for slot, tag in zip(arrivals, values)]
    assert len(set(by_arrival)) == 2 and min(by_arrival.count(delay) for delay in set(by_arrival)) > 100

    # with that delay every update compares a slot with the sense sample that measured it
    model.write(et.LMS_DELAY, by_count.pop())
    model.write(et.COMMAND, et.LMS_START)
    assert model.lms_records
    assert all(update.slot == values[update.sense_index] for update in model.lms_records)
    assert model.read(et.LMS_FIRST_SENSE) == (et.OKAY, (1 << 16) | (first & 0xFFFF))


def test_pairing_does_not_depend_on_capture_start():
    model, _ = training_capture(first_sense_cycle=23)
    lanes = [et.EtModel.lane(model.capture_sense, slot) for slot in range(model.capture_count)]
    arrivals = [slot for slot, lane in enumerate(lanes) if (lane >> 12) & 1]
    tags = [lanes[slot] & 0xFFF for slot in arrivals]
    assert len({slot - tag for slot, tag in zip(arrivals, tags)}) == 2

    # a capture that starts later in the same stream pairs on the same grid
    delays = {}
    for start in range(240):
        first, values = et.pair_by_count(lanes[start:])
        delays.setdefault(start + first - values[0], []).append(start)
    assert len(delays) == 1, {delay: starts[:4] for delay, starts in delays.items()}


def test_short_capture_does_not_train():
    envelope = [1000] * 80
    for samples, found in ((et.PAIRING_SAMPLES - 1, False), (et.PAIRING_SAMPLES, True)):
        lanes = [sense_lane(50, new=slot % 4 == 2 and slot // 4 < samples) for slot in range(80)]
        _, updates, first = et.lms_pass(envelope, lanes, [0] * (3 * TAPS), TAPS, 0, 256, 4)
        assert (first is not None) == found
        assert bool(updates) == found


def test_shadow_keeps_small_updates():
    count = 4096
    envelope = [20000] * count
    lanes = [sense_lane(1249, new=slot % 4 == 0) for slot in range(count)]
    shadow = et.identity(TAPS)
    shadow = [value << 14 for value in shadow]
    gain, mu_shift = 4096, 12

    trained, updates, _ = et.lms_pass(envelope, lanes, shadow, TAPS, 0, gain, mu_shift)
    step = et.round_shift(16 * 20000, mu_shift)
    assert updates and 0 < step < 1 << 13
    assert et.swap_value(trained[0]) - et.swap_value(shadow[0]) >= 4

    # the same updates rounded into an 18-bit bank vanish
    narrow = et.swap_value(shadow[0])
    for update in updates:
        narrow = et.sat_s18(narrow + et.round_shift(update.error * 20000, mu_shift + 14))
    assert narrow == et.swap_value(shadow[0])


def modulator_loop(passes, samples=1300):
    model = et.EtModel(TAPS)
    cases.apply_writes(model, cases.table_writes(cases.shaping_table()) + [
        (et.SLEW_UP, cases.TRAINING["slew_up"]), (et.SLEW_DOWN, cases.TRAINING["slew_down"]),
        (et.LMS_GAIN, cases.TRAINING["gain"]), (et.LMS_MU_SHIFT, cases.TRAINING["mu_shift"]),
        (et.CTRL, et.FWD_ENABLE)])
    cycles = cases.iq_cycles(samples)
    length = cycles[-1] + 40
    iq = [(cycle, i, q) for cycle, (i, q) in zip(cycles, cases.ofdm_iq(samples, seed=2, rms=0.3))]
    sense = [cycle for cycle in cases.sense_cycles(length // 4) if cycle < length - 8]

    errors = []
    for _ in range(passes):
        model.command_q = 0
        commands = copy.deepcopy(model).run(cases.stimulus(length, iq)).commands
        ports = cases.stimulus(length, iq, zip(sense, cases.locked_sense(commands, sense, 0)))
        model.write(et.LMS_DELAY, cases.pairing_delay(model, ports, sense))
        model.write(et.COMMAND, et.CAPTURE_START)
        model.run(ports)
        model.write(et.COMMAND, et.LMS_START | et.SWAP)
        errors.append(math.sqrt(sum(update.error ** 2 for update in model.lms_records) / len(model.lms_records)))
    return errors


def test_lms_converges_on_known_modulator():
    errors = modulator_loop(4)
    assert errors[0] > 80
    assert errors[-1] < 0.6 * errors[0]
    assert all(later < earlier for earlier, later in zip(errors, errors[1:]))


def test_clamped_slots_do_not_train():
    generator = random.Random(8)
    count = 600
    envelope = [generator.randint(5000, 40000) for _ in range(count)]
    clamped = {slot for slot in range(count) if generator.random() < 0.2}
    lanes = [sense_lane(generator.randint(0, 4095), new=slot % 4 == 1, clamp=slot in clamped) for slot in range(count)]
    shadow = [1 << 30] + [0] * (3 * TAPS - 1)

    _, updates, _ = et.lms_pass(envelope, lanes, shadow, TAPS, 3, 4096, 12)
    eligible = [slot for slot in range(TAPS - 1, count - 3) if (slot + 3) % 4 == 1]
    assert [update.slot for update in updates] == [slot for slot in eligible if slot not in clamped]


def test_first_slots_fill_tap_line_without_wrap():
    count, delay, first = 64, 5, 1
    envelope = [1000] * (count - 8) + [65535] * 8
    lanes = [sense_lane(100, new=slot >= first and (slot - first) % 4 == 0) for slot in range(count)]
    shadow = [0] * (3 * TAPS)

    trained, updates, found = et.lms_pass(envelope, lanes, shadow, TAPS, delay, 256, 6)
    assert found == first
    assert min(update.sense_slot for update in updates) >= delay + TAPS - 1
    assert all(update.slot >= TAPS - 1 and update.sense_slot < count for update in updates)

    # only slots 0 .. 55 are ever used, so nothing from the loud end of the capture comes in
    expected = [0] * (3 * TAPS)
    for update in updates:
        for order in range(3):
            for tap in range(TAPS):
                term = et.basis(envelope[update.slot - tap])[order]
                expected[order * TAPS + tap] += et.round_shift(update.error * term, 6)
    assert trained == expected


# REGISTERS
def test_registers_and_swap_rounding():
    model = et.EtModel(TAPS)
    assert model.read(et.ID) == (et.OKAY, et.BLOCK_ID)
    assert model.read(et.LMS_GAIN) == (et.OKAY, 0x0800)
    assert model.read(et.COEF_ACTIVE) == (et.OKAY, 1 << 16)
    assert model.write(et.CTRL + 1, 1) == et.SLVERR
    assert model.write(et.CTRL, 1, strobe=0x3) == et.SLVERR
    assert model.write(et.STATUS, 0) == et.SLVERR
    assert model.read(et.COMMAND)[0] == et.SLVERR
    assert model.read(et.COEF_SHADOW + 4 * TAPS)[0] == (et.SLVERR if TAPS < 4 else et.OKAY)
    assert model.write(et.CTRL, et.FWD_ENABLE) == et.OKAY
    assert model.write(et.TABLE, 5) == et.SLVERR

    corner = {0: 0x7FFFFFFF, 1: -(1 << 31), 4: 3 * (1 << 14) + (1 << 13), 5: -3 * (1 << 14) + (1 << 13)}
    for address_index, value in corner.items():
        assert model.write(et.COEF_SHADOW + 4 * address_index, value & 0xFFFFFFFF) == et.OKAY
    model.write(et.COMMAND, et.SWAP)
    assert model.irq_status & et.SWAP_DONE
    assert model.read(et.COEF_ACTIVE)[1] == 131071
    assert model.read(et.COEF_ACTIVE + 4)[1] == (-131072) & 0xFFFFFFFF
    assert model.read(et.COEF_ACTIVE + 16)[1] == 4
    assert model.read(et.COEF_ACTIVE + 20)[1] == (-2) & 0xFFFFFFFF

    model.write(et.IRQ_ENABLE, et.SWAP_DONE)
    assert model.irq()
    model.write(et.IRQ_STATUS, et.SWAP_DONE)
    assert model.irq_status == 0 and not model.irq()


# VECTORS
def test_generated_cases_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr(cases, "CASES", tmp_path)
    cases.main()
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    stored = sorted(path.relative_to(et.PACKAGE.parent.parent / "tests" / "cases")
                    for path in (et.PACKAGE.parent.parent / "tests" / "cases").rglob("*.hex"))
    assert generated == stored
    for path in generated:
        assert (tmp_path / path).read_text() == (et.PACKAGE.parent.parent / "tests" / "cases" / path).read_text(), path
