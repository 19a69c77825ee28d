#!/usr/bin/env python3
import contextlib
import math
import os
import random
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import demod_model as model  # noqa: E402
import shift_change  # noqa: E402

results = []

# originals for the broken copies, which may be patched into the model
dithered_offset_update = model.offset_update
dithered_gain_update = model.gain_update
signed_unwrap = model.unwrap


def record(name, ok, detail):
    results.append(ok)
    print("%s  %s: %s" % ("PASS" if ok else "FAIL", name, detail))


@contextlib.contextmanager
def patched(replacements):
    saved = {name: getattr(model, name) for name in replacements}
    for name, function in replacements.items():
        setattr(model, name, function)
    try:
        yield
    finally:
        for name, function in saved.items():
            setattr(model, name, function)


def expect(name, check, good, broken, broken_note, patches=None):
    """Runs a check on the model and on a broken copy, which it must reject."""
    try:
        ok, detail = check(good)
    except Exception as error:  # a crash is a failure, never a pass
        ok, detail = False, "raised %r" % error
    record(name, ok, detail)

    # A broken copy that crashes tells nothing of the check, so it fails too.
    try:
        with patched(patches or {}):
            broken_ok, broken_detail = check(broken)
        rejected = not broken_ok
    except Exception as error:
        rejected, broken_detail = False, "the broken copy raised %r" % error
    record("%s rejects %s" % (name, broken_note), rejected, broken_detail)


# BROKEN COPIES

def offset_update_truncated(offset, d, dither, shift):
    return dithered_offset_update(offset, d, 0, shift)


def gain_update_truncated(gain, n, dither, shift):
    return dithered_gain_update(gain, n, 0, shift)


def gain_update_abs16(gain, n, dither, shift):
    magnitude = model.to_signed(-n if n < 0 else n, 16)
    step = (model.A_REF - magnitude + (model.bit_reverse16(dither) & ((1 << shift) - 1))) >> shift
    return model.clamp(gain + step, 0, 65535)


def normalize_truncated(x, offset, gain):
    d = x - offset
    raw = (d * gain) >> 12
    n = model.clamp(raw, -32768, 32767)
    return d, n, n != raw


def lfsr_three_taps(state):
    feedback = (state >> 15 ^ state >> 14 ^ state >> 12) & 1
    return (state << 1 | feedback) & 0xFFFF


def unwrap_on_carry(previous, running, phase):
    delta = model.to_signed(phase - previous, 16)
    total = (running & 0x3FFFFFF) + (delta & 0x3FFFFFF)
    return model.to_signed(total, 26), bool(total >> 26)


def unwrap_without_flag(previous, running, phase):
    return signed_unwrap(previous, running, phase)[0], False


def cic_step_misrouted(state, value, fire):
    integ1, integ2, comb1, comb2 = state
    integ1 = (integ1 + value) & model.MASK32
    integ2 = (integ2 + integ1) & model.MASK32
    output = None
    if fire:
        difference = (integ2 - comb1) & model.MASK32
        output = (difference - comb2) & model.MASK32
        comb1, comb2 = integ2, integ2
    return (integ1, integ2, comb1, comb2), output


class GapOnLengthOnly(model.Demod):
    def _frame_gap(self, complete):
        return self.registers[model.FRAME_LEN] != self.length


class GapOnIncompleteOnly(model.Demod):
    def _frame_gap(self, complete):
        return not complete


class StampedGap(model.Demod):
    """The earlier plan: an 8-bit frame stamp per sensor instead of the frame gap bit."""

    def clear_memories(self, init=None):
        super().clear_memories(init)
        self.stamps = [None] * model.SENSORS

    def _process(self, sensor, samples):
        stamp = self.stamps[sensor]
        self.gap = stamp is None or stamp != (self.frame - 1) & 0xFF
        self.stamps[sensor] = self.frame
        super()._process(sensor, samples)


class ShortGuard(model.Demod):
    def _guarded(self, sensor):
        return self.cycle - self.accepted_at.get(sensor, -100) <= 4


class ClearResetsLfsr(model.Demod):
    def clear_memories(self, init=None):
        super().clear_memories(init)
        self.lfsr = model.LFSR_RESET


class ClearAtResetValues(model.Demod):
    """Release 1.0: the clear after a core reset writes the reset value of INIT."""

    def reset_core(self):
        super().reset_core()
        self.clear_memories(model.REGISTER_RESET[model.INIT])


# BROKEN SELF-TESTS

MARCH_WITHOUT_M5 = model.MARCH[:-1]
MARCH_ALL_UP = tuple(("up", steps) for _, steps in model.MARCH)


def run_mbist_highest_wins(faults=None, check=None, contents=None):
    """A self-test that names the highest memory number when several fail in one cycle."""
    mirror = {number: 7 - number for number in range(8)}
    faults = {mirror[number]: fault for number, fault in (faults or {}).items()}
    contents = {mirror[number]: words for number, words in (contents or {}).items()}
    check = (mirror[check[0]], check[1]) if check else None
    widths = model.MEMORY_WIDTHS
    model.MEMORY_WIDTHS = tuple(reversed(widths))
    try:
        result = model.run_mbist(faults, check, contents)
    finally:
        model.MEMORY_WIDTHS = widths
    fails = sum(1 << mirror[number] for number in range(8) if result.fails >> number & 1)
    first = result.first
    if first:
        first = first & ~0xE | mirror[first >> 1 & 7] << 1
    status = 0x2 | (0x4 if not fails else 0) | fails << 8
    return result._replace(status=status, first=first, fails=fails)


def checkerboard_even_odd(background, address, width):
    """The first plan's checkerboard, on address bit 0 alone."""
    if background == 0:
        return 0
    return (0xAAAAAAAAAAAAAAAA if address & 1 else 0x5555555555555555) & ((1 << width) - 1)


def run_mbist_check_solid_only(faults=None, check=None, contents=None):
    """A compare-path check that inverts the expected word in the solid background only."""
    result = model.run_mbist(faults, check, contents)
    return result._replace(failing_reads=result.failing_reads // 2)


# TRAFFIC

def coupler(phase):
    return tuple(int(round(32768 + 15000 * math.cos(phase + k * 2 * math.pi / 3))) for k in range(3))


def wandering(sensor):
    rate = 0.3 + 0.17 * sensor
    return lambda time: 0.7 * sensor + 2.0 * math.sin(rate * time / 6.0)


class Traffic:
    def __init__(self, cls=model.Demod, phases=None):
        self.model = cls()
        self.phases = phases or {}
        self.time = 0
        self.model.write(model.SHIFTS, 0x0705)
        self.model.write(model.FRAME_LEN, 6)
        self.model.write(model.CTRL, 0x7F)

    def phase(self, sensor):
        return self.phases.get(sensor, wandering(sensor))(self.time)

    def run(self, first, last, skip=()):
        for sensor in range(first, last):
            self.time += 1
            if sensor in skip:
                continue
            self.model.step(1, int(sensor == 0), sensor, coupler(self.phase(sensor)))

    def frames(self, length, count):
        self.model.write(model.FRAME_LEN, length)
        for _ in range(count):
            self.run(0, length)

    def mark(self):
        return self.model.cycle + 1


def flag_pattern(demod, sensor, events):
    """Settling flags of a sensor against the two words that follow each event."""
    outputs = [output for output in demod.outputs if output.sensor == sensor]
    wanted = set()
    for event in events:
        later = [index for index, output in enumerate(outputs) if output.cycle >= event]
        wanted.update(later[:2])
    got = [int(output.settling) for output in outputs]
    expected = [int(index in wanted) for index in range(len(outputs))]
    return got == expected, got, expected


def compare_flags(demod, sensors, events, minimum_outputs):
    for sensor in sensors:
        ok, got, expected = flag_pattern(demod, sensor, events)
        if not ok:
            return False, "sensor %d flags %s, expected %s" % (sensor, got, expected)
        if len(got) < minimum_outputs:
            return False, "sensor %d has only %d outputs" % (sensor, len(got))
    return True, "settling words exactly on the two outputs after each discontinuity"


# CHECKS

def lfsr_states():
    state = model.LFSR_RESET
    for _ in range(65535):
        yield state
        state = model.lfsr_next(state)


def check_offset_unbiased(update):
    states = list(lfsr_states())
    for d in (-3000, -1, 0, 1, 2047, 2048, 3000):
        mean = sum(update(32768, d, r, 12) - 32768 for r in states) / len(states)
        if abs(mean - d / 4096) > 0.001:
            return False, "d = %d: mean step %.5f over the LFSR period, expected %.5f" % (d, mean, d / 4096)
    return True, "mean offset step equals d / 4096 over the LFSR period"


def check_gain_unbiased(update):
    states = list(lfsr_states())
    for n in (0, 5000, 12288, -20000, -32768):
        mean = sum(update(8192, n, r, 15) - 8192 for r in states) / len(states)
        wanted = (model.A_REF - abs(n)) / 32768
        if abs(mean - wanted) > 0.001:
            return False, "n = %d: mean step %.5f over the LFSR period, expected %.5f" % (n, mean, wanted)
    return True, "mean gain step equals (A_REF - |n|) / 2^15 over the LFSR period"


def check_offset_dither(update):
    # The dither makes every update a random walk with about 23 codes of spread at a
    # shift of 12, so the mean is taken over eight runs from different LFSR states.
    lfsr = model.LFSR_RESET
    errors = []
    for run in range(8):
        rng = random.Random(100 + run)
        for _ in range(7919):
            lfsr = model.lfsr_next(lfsr)
        state = lfsr
        mean = 30000
        offset = 0x8000
        kept = []
        for time in range(50000):
            x = int(round(mean + 3000 * math.cos(0.9 * time + run) + rng.gauss(0, 10)))
            offset = update(offset, x - offset, state, 12)
            for _ in range(6):
                state = model.lfsr_next(state)
            if time >= 25000:
                kept.append(offset)
        errors.append(sum(kept) / len(kept) - mean)
    error = sum(errors) / len(errors)
    return abs(error) <= 10, "offset %.1f codes from the true mean (runs %s)" % (
        error, ", ".join("%.0f" % value for value in errors))


def check_gain_rise(update):
    lfsr = model.LFSR_RESET
    gain = 4096
    before = None
    for time in range(30000):
        amplitude = 19300 if time < 5000 else 9650
        if time == 5000:
            before = gain
        x = 32768 + int(round(amplitude * math.cos(0.77 * time)))
        _, n, _ = model.normalize(x, 32768, gain)
        gain = update(gain, n, lfsr, 15)
        for _ in range(6):
            lfsr = model.lfsr_next(lfsr)
    return gain >= before + 1000, "gain %d before the power drop, %d 25000 samples later" % (before, gain)


def check_gain_level(update):
    lfsr = model.LFSR_RESET
    gain = 4096
    peaks = []
    for time in range(40000):
        x = 32768 + int(round(10000 * math.cos(0.61 * time)))
        _, n, _ = model.normalize(x, 32768, gain)
        gain = update(gain, n, lfsr, 6)
        for _ in range(6):
            lfsr = model.lfsr_next(lfsr)
        if time >= 20000:
            peaks.append(gain * 10000 / 4096)
    amplitude = sum(peaks) / len(peaks)
    wanted = math.pi / 2 * 12288
    return abs(amplitude / wanted - 1) < 0.02, "normalized amplitude %.0f codes, pi/2 times A_REF is %.0f" % (
        amplitude, wanted)


def check_gain_clipping(update):
    _, n, saturated = model.normalize(0, 32768, 4096)
    if n != -32768 or saturated:
        return False, "d = -32768 at gain 1.0 gives n = %d, saturated %s" % (n, saturated)
    worst = max(update(4096, -32768, dither, shift) for dither in range(0, 65536, 7) for shift in range(16))
    return worst <= 4096, "largest gain after n = -32768 from 4096: %d" % worst


def check_normalizer(normalize):
    table = [
        ((32769, 32768, 2048), (1, 1, False)),      # +0.5 rounds up
        ((32767, 32768, 2048), (-1, 0, False)),     # -0.5 rounds up
        ((32767, 32768, 2049), (-1, -1, False)),
        ((65535, 32768, 4096), (32767, 32767, False)),
        ((65535, 32768, 4097), (32767, 32767, True)),
        ((0, 32768, 4096), (-32768, -32768, False)),
        ((0, 32768, 4097), (-32768, -32768, True)),
        ((0, 65535, 65535), (-65535, -32768, True)),
        ((12345, 10000, 6000), (2345, 3435, False)),
    ]
    for arguments, wanted in table:
        got = normalize(*arguments)
        if got != wanted:
            return False, "normalize%s = %s, expected %s" % (arguments, got, wanted)
    return True, "rounding half up and saturation on %d cases" % len(table)


def check_lfsr(step):
    state = step(model.LFSR_RESET)
    if state != 0x59C3:
        return False, "first step gives %04x, expected 59c3" % state
    period = 1
    while state != model.LFSR_RESET and period < 70000:
        state = step(state)
        period += 1
    return period == 65535, "period %d" % period


def check_cordic(iterations):
    table = model.atan_table(iterations)
    worst = 0.0
    for amplitude in (5000, 12000, 20000, 37000, 43000):
        for step in range(4096):
            angle = 2 * math.pi * step / 4096 + 0.0001
            i = int(round(amplitude * math.cos(angle)))
            q = int(round(amplitude * math.sin(angle)))
            reference = math.atan2(q, i) * 32768 / math.pi
            error = (model.cordic_phase(i, q, table) - reference + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
    return worst <= 4, "largest error %.2f LSB against atan2 for magnitudes 5000 to 43000" % worst


def check_cordic_range(scale):
    # Every edge of the cube of normalized outputs, where the combined vector
    # is longest, at a stride of 7 with both ends.
    table = model.atan_table(model.CORDIC_ITERATIONS)
    values = list(range(-32768, 32767, 7)) + [32767]
    for free in range(3):
        for first in (-32768, 32767):
            for second in (-32768, 32767):
                for value in values:
                    n = [first, second]
                    n.insert(free, value)
                    i, q = model.combine(*n)
                    i, q = int(i * scale), int(q * scale)
                    try:
                        model.cordic_phase(i, q, table)
                    except ArithmeticError as error:
                        return False, "n = %s, I = %d, Q = %d: %s" % (n, i, q, error)
    return True, "x and y stay within their registers for every combiner output on the cube's edges"


def check_cic_gain(step):
    for value in (0, 1, -1, 12345, -777777, (1 << 25) - 1, -(1 << 25)):
        state = (0, 0, 0, 0)
        outputs = []
        for index in range(200):
            state, output = step(state, value, index % 8 == 7)
            if output is not None:
                outputs.append(output)
        wrong = [output for output in outputs[2:] if output != (64 * value) & model.MASK32]
        if wrong:
            return False, "constant %d gives %08x, expected %08x" % (value, wrong[0], (64 * value) & model.MASK32)
    return True, "every output after the first two is 64 times the running phase"


def check_unwrap(unwrap):
    top = 1 << 25
    table = [
        # previous, running, phase, updated, overflow
        (0, top - 100, 200, -top + 100, True),
        (200, -top + 100, 0, top - 100, True),
        (0, top - 1, 0, top - 1, False),
        (10, 5, 0, -5, False),                   # zero crossed downward
        (0, -5, 10, 5, False),                   # upward, carry out of 26 bits
        (0, -100, 0xFF38, -300, False),          # negative step while negative, carry out
        (0x8000, 0, 0, -32768, False),
        (0, 0, 0x7FFF, 32767, False),
    ]
    for previous, running, phase, updated, overflow in table:
        got = unwrap(previous, running, phase)
        if got != (updated, overflow):
            return False, "unwrap(%d, %d, %d) = %s, expected %s" % (
                previous, running, phase, got, (updated, overflow))
    return True, "signed overflow only, %d cases" % len(table)


def ramp_run(cls):
    per_sample = 0.75 * math.pi
    phases = {0: lambda time: -per_sample * time / 6, 1: lambda time: 0.4 * math.sin(time / 40.0)}
    traffic = Traffic(cls, phases)
    traffic.model.sensors[0].running = (1 << 25) - 60 * 24576
    running = {}
    crossing = []
    for _ in range(160):
        traffic.run(0, 6)
        running[traffic.model.cycle - 5] = traffic.model.sensors[0].running
        crossing.append(traffic.model.sensors[1].running)
    cycles = sorted(running)
    crossings = sum(1 for a, b in zip(crossing, crossing[1:]) if (a < 0) != (b < 0))
    wrap = next(b for a, b in zip(cycles, cycles[1:]) if running[b] < running[a])
    return traffic.model, running, crossings, wrap


def check_ramp_flags(cls):
    demod, _, crossings, wrap = ramp_run(cls)
    for sensor, events in ((1, (0,)), (0, (0, wrap))):
        ok, detail = compare_flags(demod, (sensor,), events, 10)
        if not ok:
            return ok, detail
    return True, "wrap at cycle %d flagged on two words, %d zero crossings without flags" % (wrap, crossings)


def check_ramp_words(cls):
    demod, running, _, wrap = ramp_run(cls)
    checked = 0
    for output in demod.outputs:
        if output.sensor != 0 or output.settling:
            continue
        centre = running[output.cycle - 7 * 6]
        error = model.to_signed(output.phase - 64 * centre, 32)
        if abs(error) > 64 * 2000:
            return False, "unflagged word at cycle %d is %d from 64 times the running phase at the window centre" % (
                output.cycle, error)
        checked += 1
    return True, "%d unflagged ramp words within 2000 LSB of 64 times the running phase" % checked


def check_gap_stop(cls):
    traffic = Traffic(cls)
    traffic.frames(6, 40)
    traffic.run(0, 3)
    traffic.model.write(model.CTRL, 0x7E)
    traffic.run(3, 6)
    traffic.frames(6, 3)
    traffic.run(0, 2)
    traffic.model.write(model.CTRL, 0x7F)
    traffic.run(2, 6)
    restart = traffic.mark()
    traffic.frames(6, 40)
    return compare_flags(traffic.model, range(6), (0, restart), 8)


def check_gap_lost(cls):
    traffic = Traffic(cls)
    traffic.frames(12, 30)
    traffic.run(0, 12, skip=(5,))
    resume = traffic.mark()
    traffic.frames(12, 30)
    counters = traffic.model.counters
    if counters["frame_errors"] != 1 or counters["dropped"] != 6:
        return False, "frame errors %d, dropped %d" % (counters["frame_errors"], counters["dropped"])
    return compare_flags(traffic.model, range(12), (0, resume), 6)


def check_gap_length(cls):
    traffic = Traffic(cls)
    traffic.frames(12, 30)
    shorter = traffic.mark()
    traffic.frames(6, 40)
    longer = traffic.mark()
    traffic.frames(12, 30)
    return compare_flags(traffic.model, range(12), (0, shorter, longer), 6)


def check_gap_alias(cls):
    traffic = Traffic(cls)
    traffic.frames(12, 30)
    traffic.frames(6, 256)
    back = traffic.mark()
    traffic.frames(12, 30)
    demod = traffic.model
    for sensor in range(6, 12):
        after = [int(output.settling) for output in demod.outputs if output.sensor == sensor and output.cycle >= back]
        if after[:3] != [1, 1, 0]:
            return False, "sensor %d after 256 frames away: flags %s" % (sensor, after)
    return True, "sensors 6 to 11 flagged on two words after 256 frames away"


def check_checker(cls):
    demod = cls()
    demod.write(model.FRAME_LEN, 6)
    demod.write(model.CTRL, 1)
    data = (40000, 30000, 20000)

    def send(*sensors, start=0):
        for sensor in sensors:
            demod.step(1, int(sensor == 0 or sensor == start), sensor, data)

    send(0, 1, 2, 3, 4, 5)
    send(0, 1, 2, 3, 4, 5)
    send(0, 1, 2, 4, 5)                     # wrong index
    demod.step(0, 0, 0, data)
    send(0, 1, 2, 3, 4, 5)
    send(0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 5)   # frame start five cycles after the last
    send(0, 1, 2, 3, 4)
    demod.step(0, 0, 0, data)
    send(0, 1, 2, 3, 4, 5)                  # early frame start six cycles after the last
    send(3, start=3)                        # frame start with a nonzero index
    demod.step(1, 0, 1, data)
    demod.step(1, 0, 2, data)
    send(0, 1, 2, 3, 4, 5)
    demod.step(1, 0, 6, data)               # past the last index
    send(0, 1, 2, 3, 4, 5)
    demod.write(model.CTRL, 0)
    send(0, 1, 2, 3, 4, 5)                  # stopped at the frame start
    demod.write(model.CTRL, 1)
    send(0, 1, 2, 3, 4, 5)

    got = (demod.counters["accepted"], demod.counters["dropped"], demod.counters["frame_errors"], demod.frame)
    wanted = (55, 18, 5, 10)
    return got == wanted, "accepted, dropped, frame errors, frame number %s, expected %s" % (got, wanted)


def check_clear_and_resets(cls):
    traffic = Traffic(cls)
    traffic.frames(6, 20)
    demod = traffic.model
    lfsr, frame, counters = demod.lfsr, demod.frame, dict(demod.counters)
    demod.write(model.INIT, 0x0E007C00)
    demod.write(model.CMD, 1)
    state = demod.sensors[3]
    cleared = (state.offset, state.gain, state.previous, state.running, state.count, state.cic)
    if cleared != ([0x7C00] * 3, [0x0E00] * 3, 0, 0, 2, (0, 0, 0, 0)):
        return False, "state after a clear %s" % (cleared,)
    if (demod.lfsr, demod.frame, demod.counters, demod.synchronized) != (lfsr, frame, counters, False):
        return False, "a clear changed the LFSR, frame number, counters or kept synchronization"

    status = 0x14
    if demod.write(model.FRAME_LEN, 5) or demod.write(model.FRAME_LEN, 257) or demod.write(status, 1):
        return False, "an illegal write was taken"
    demod.write(model.SHIFTS, 0xFFFFFFFF)
    if demod.registers[model.SHIFTS] != 0x0F0F or demod.registers[model.FRAME_LEN] != 6:
        return False, "register image %s" % demod.registers

    demod.reset_apb()
    if demod.registers != model.REGISTER_RESET or demod.counters != counters:
        return False, "APB reset changed the counters or missed a register"
    demod.reset_core()
    if (demod.lfsr, demod.frame, demod.length, demod.synchronized) != (model.LFSR_RESET, 0, 256, False):
        return False, "core reset state"
    if any(demod.counters.values()) or demod.sensors[0].gain != [0x1000] * 3:
        return False, "core reset left counters or memories"
    return True, "clear values, reset values and register write rules"


def check_core_reset_clear(cls):
    traffic = Traffic(cls)
    traffic.frames(6, 20)
    demod = traffic.model
    demod.write(model.INIT, 0x0E007C00)
    demod.reset_core()
    state = demod.sensors[5]
    if (state.offset, state.gain) != ([0x7C00] * 3, [0x0E00] * 3):
        return False, "clear after rst_n alone wrote offset %s gain %s" % (state.offset, state.gain)
    demod.reset_apb()
    demod.reset_core()
    state = demod.sensors[5]
    if (state.offset, state.gain) != ([0x8000] * 3, [0x1000] * 3):
        return False, "clear after both resets wrote offset %s gain %s" % (state.offset, state.gain)
    return True, "programmed INIT after rst_n alone, defaults after both resets"


def check_stall_limit(outputs_wanted):
    demod = model.Demod()
    demod.write(model.FRAME_LEN, 6)
    demod.write(model.CTRL, 1)
    demod.execute(model.OP_READY << 60)
    data = (40000, 30000, 20000)
    try:
        while demod.counters["outputs"] < outputs_wanted:
            for sensor in range(6):
                demod.step(1, int(sensor == 0), sensor, data)
    except RuntimeError as error:
        return False, str(error)
    return True, "%d outputs with m_axis_tready low accepted" % demod.counters["outputs"]


# MEMORY SELF-TEST

# LIVE CONFIGURATION CHANGE
# A trace of the model itself, with the take in the middle of 24-sensor
# frames, goes through the check of the shift-change testbench.
LIVE_TAKE = 1000
SNAPSHOT_WRITE = 1300
SNAPSHOT_TAKE = 1304
SNAPSHOT_COPY = 1310
SNAPSHOT_READ = 1330


def in_flight(cycle):
    return LIVE_TAKE - shift_change.FLIGHT_FIRST <= cycle < LIVE_TAKE


class ChosenShifts(model.Demod):
    """Samples in flight of even sensors use the old configuration and those of odd sensors the new one."""

    ctrl = (0x7F, 0x7F)
    shifts = (0x040F, 0x0400)

    def configs(self):
        return (shift_change.split_config(self.ctrl[0], self.shifts[0]),
                shift_change.split_config(self.ctrl[1], self.shifts[1]))

    def sample_config(self, sensor):
        old, new = self.configs()
        if in_flight(self.cycle):
            return new if sensor % 2 else old
        return new if self.cycle >= LIVE_TAKE else old


class MixedShifts(ChosenShifts):
    """Samples in flight mask r_o with the old OFFSET_SHIFT and shift with the new one, as release 5.0 did."""

    def _process(self, sensor, samples):
        if not in_flight(self.cycle):
            return super()._process(sensor, samples)
        mask = (1 << (self.shifts[0] & 0xF)) - 1
        with patched({"offset_update": lambda offset, d, dither, shift:
                      model.clamp(offset + ((d + (dither & mask)) >> shift), 0, 65535)}):
            return super()._process(sensor, samples)


class ChosenEnables(ChosenShifts):
    ctrl = (0x01, 0x7F)
    shifts = (0x0806, 0x0806)


class SplitEnables(ChosenEnables):
    """Samples in flight take slice 2's GAIN_EN from before the take and the other slices' from after it."""

    def sample_config(self, sensor):
        if not in_flight(self.cycle):
            return super().sample_config(sensor)
        old, new = self.configs()
        return new._replace(gain_en=new.gain_en & 0b011 | old.gain_en & 0b100)


def live_trace(cls, snapshot_shift=0, snapshot_write=SNAPSHOT_WRITE, strobes=(0,)):
    """The model's trace of a live change with a snapshot, whose copy holds the counts of snapshot_shift edges
    after its take, and with its take strobes at the given edges from the take."""
    demod = cls()
    for address, data in ((model.CTRL, cls.ctrl[0]), (model.FRAME_LEN, 24), (model.SHIFTS, cls.shifts[0])):
        demod.write(address, data)
    samples = []
    for frame in range(84):
        for sensor in range(24):
            edge = 100 + 24 * frame + sensor
            values = coupler(wandering(sensor)(frame))
            samples.append(shift_change.Sample(edge, int(sensor == 0), sensor, values))
            demod.cycle = edge - 1
            demod.step(1, int(sensor == 0), sensor, values)
    words = [(output.cycle, output.word) for output in demod.outputs]

    # every sample accepted, none lost
    take = snapshot_write + SNAPSHOT_TAKE - SNAPSHOT_WRITE
    copied = take + snapshot_shift
    held = [sum(1 for sample in samples if sample.edge <= copied - shift_change.SAMPLE_COUNT_LAG), 0, 0,
            sum(1 for edge, _ in words if edge <= copied - shift_change.WORD_COUNT_LAG), 0, 0]
    snapshot = (snapshot_write, snapshot_write + SNAPSHOT_READ - SNAPSHOT_WRITE, held)

    return {"period": 7.5, "ctrl_before": cls.ctrl[0], "ctrl_after": cls.ctrl[1], "frame_len": 24,
            "before": cls.shifts[0], "after": cls.shifts[1], "stream": 99, "takes": [LIVE_TAKE], "samples": samples,
            "words": words, "counters": demod.counter_values(), "snapshot": snapshot,
            "snap_takes": [take + strobe for strobe in strobes],
            "snap_copies": [snapshot_write + SNAPSHOT_COPY - SNAPSHOT_WRITE]}


def check_live_change(cls):
    ok, lines = shift_change.judge(live_trace(cls), "model")
    return ok, lines[-1]


def check_live_snapshot(snapshot_shift):
    ok, lines = shift_change.judge(live_trace(ChosenShifts, snapshot_shift), "model")
    if not ok and not lines[-1].endswith("snapshot counters differ from the counts at its take"):
        raise AssertionError("the snapshot check fails on something else: %s" % lines[-1])
    return ok, lines[-1]


def check_snapshot_strobes(strobes):
    ok, lines = shift_change.judge(live_trace(ChosenShifts, strobes=strobes), "model")
    return ok, lines[-1]


def check_snapshot_moves(snapshot_write):
    ok, lines = shift_change.judge(live_trace(ChosenShifts, 0, snapshot_write), "model")
    if not ok and not lines[-1].endswith("so a late copy would pass"):
        raise AssertionError("the snapshot check fails on something else: %s" % lines[-1])
    return ok, lines[-1]


def random_contents(rng, number):
    return [rng.getrandbits(model.MEMORY_WIDTHS[number]) for _ in range(model.WORDS)]


def first_fields(first):
    return first & 1, first >> 1 & 7, first >> 8 & 0xFF, first >> 4 & 7, first >> 7 & 1


def check_checkerboard(word):
    for width in (32, 64):
        for address in range(model.WORDS):
            here = word(1, address, width)
            if here not in (0x5555555555555555 & ((1 << width) - 1), 0xAAAAAAAAAAAAAAAA & ((1 << width) - 1)):
                return False, "word 0x%x at address %d" % (here, address)
            for neighbour in (address ^ 1, address ^ 4):
                if word(1, neighbour, width) != ~here & ((1 << width) - 1):
                    return False, "addresses %d and %d hold 0x%x and 0x%x at %d bits" % (
                        address, neighbour, here, word(1, neighbour, width), width)
    return True, "neighbouring words in a row (a ^ 1) and in a column (a ^ 4) are opposite"


def check_march_length(march):
    rng = random.Random(44)
    contents = {number: random_contents(rng, number) for number in range(8)}
    result = model.run_mbist(contents=contents, march=march)
    if (result.operations, result.reads) != (model.MBIST_OPERATION_CYCLES, model.MBIST_OPERATION_CYCLES // 2):
        return False, "%d operations and %d reads" % (result.operations, result.reads)
    if (result.status, result.first) != (0x6, 0):
        return False, "good memories give MBIST_STATUS 0x%x MBIST_FIRST 0x%x" % (result.status, result.first)
    return True, "5120 operations, 2560 reads, a pass from random contents"


def expected_first(fault, contents):
    """Where March C- first meets each fault, worked out by hand from its elements."""
    if isinstance(fault, model.StuckAt):
        return fault.address, 1 if fault.value else 2
    if isinstance(fault, model.Transition):
        if fault.value:
            return fault.address, 2
        return fault.address, 1 if contents[fault.address] >> fault.bit & 1 else 3
    if isinstance(fault, model.AddressDecoder):
        return max(fault.address, fault.other), 1
    above = fault.aggressor > fault.victim
    if fault.value:
        return fault.victim, 3 if above else 1
    return fault.victim, 2 if above else 4


def random_fault(rng, kind, number):
    address = rng.randrange(model.WORDS)
    bit = rng.randrange(model.MEMORY_WIDTHS[number])
    if kind == "decoder":
        return model.AddressDecoder(address, rng.choice([other for other in range(model.WORDS) if other != address]))
    if kind == "coupling":
        victim = address + rng.choice([-1, 1]) if 0 < address < model.WORDS - 1 else (1 if address == 0 else 254)
        return model.Coupling(address, victim, bit, rng.randrange(2))
    return model.FAULT_KINDS[kind](address, bit, rng.randrange(2))


def check_fault_detection(march):
    rng = random.Random(4711)
    tried = 0
    for kind in model.FAULT_KINDS:
        for trial in range(16):
            number = trial % 8
            fault = random_fault(rng, kind, number)
            contents = random_contents(rng, number)
            result = model.run_mbist({number: fault}, contents={number: contents}, march=march)
            valid, memory, address, element, background = first_fields(result.first)
            want_address, want_element = expected_first(fault, contents)
            if result.status != (0x2 | 1 << (8 + number)) or (valid, memory, background) != (1, number, 0):
                return False, "%s in %s: MBIST_STATUS 0x%x MBIST_FIRST 0x%x" % (
                    kind, model.MEMORIES[number], result.status, result.first)
            if (address, element) != (want_address, want_element):
                return False, "%s %s in %s: first fail at 0x%02x in M%d, expected 0x%02x in M%d" % (
                    kind, vars(fault), model.MEMORIES[number], address, element, want_address, want_element)
            tried += 1
    return True, "%d faults of four kinds each found in its memory, at the address and element worked out" % tried


def check_compare_path(run):
    for number in range(8):
        for address in (0, 128, 255, (37 * number + 5) % model.WORDS):
            result = run(check=(number, address))
            if (result.status, result.first) != model.mbist_check_result(number, address):
                return False, "check at %s address %d: MBIST_STATUS 0x%x MBIST_FIRST 0x%x" % (
                    model.MEMORIES[number], address, result.status, result.first)
            if result.failing_reads != 10:
                return False, "check at %s address %d fails %d reads, not the 10 reads of that address" % (
                    model.MEMORIES[number], address, result.failing_reads)

    # A later fault adds its FAIL bit only, and a fail in the same cycle goes to the lower memory number.
    result = run({0: model.StuckAt(5, 3, 0)}, check=(7, 200))
    if (result.status, result.first) != (0x8102, model.mbist_first_word(7, 200, 1, 0)):
        return False, "check and a later fault: MBIST_STATUS 0x%x MBIST_FIRST 0x%x" % (result.status, result.first)
    for faulty, named in ((5, 3), (2, 2)):
        result = run({faulty: model.StuckAt(10, 0, 1)}, check=(3, 10))
        if result.first != model.mbist_first_word(named, 10, 1, 0):
            return False, "check at memory 3 and a fault at memory %d in the same read name memory %d" % (
                faulty, result.first >> 1 & 7)
    return True, "CHECK fails every read of its address, named in M1 of background 0; ties go to the lower memory"


FAULT_CLASSES = {"FAULT_STUCK": "stuck", "FAULT_TRANSITION": "transition", "FAULT_DECODER": "decoder",
                 "FAULT_COUPLING": "coupling"}


def verilog_number(text):
    text = text.strip()
    if "'" in text:
        base, digits = text.split("'")[1][0].lower(), text.split("'")[1][1:]
        return int(digits, {"h": 16, "d": 10, "b": 2}[base])
    return int(text)


def planted_fault(patch):
    settings = dict(re.findall(r"^\+\s*localparam \w+ (FAULT_\w+) = (.*);", open(patch).read(), re.M))
    memory = settings["FAULT_INSTANCE"].strip('"').split(".")[2]
    values = {name: verilog_number(settings.get(name, "0")) for name in
              ("FAULT_ADDRESS", "FAULT_OTHER", "FAULT_BIT", "FAULT_VALUE")}
    kind = FAULT_CLASSES[settings["FAULT_KIND"]]
    if kind == "decoder":
        fault = model.AddressDecoder(values["FAULT_ADDRESS"], values["FAULT_OTHER"])
    elif kind == "coupling":
        fault = model.Coupling(values["FAULT_ADDRESS"], values["FAULT_OTHER"], values["FAULT_BIT"], values["FAULT_VALUE"])
    else:
        fault = model.FAULT_KINDS[kind](values["FAULT_ADDRESS"], values["FAULT_BIT"], values["FAULT_VALUE"])
    return kind, model.MEMORIES.index(memory), fault


def check_planted_faults(march):
    with open(os.path.join(ROOT, "signoff", "demod.toml"), "rb") as handle:
        entries = [entry for entry in tomllib.load(handle).get("fault", []) if entry.get("command") == "make mbist-test"]
    kinds = set()
    for entry in entries:
        kind, number, fault = planted_fault(os.path.join(ROOT, entry["patch"]))
        result = model.run_mbist({number: fault}, march=march)
        line = "mbist_test: FAIL " + model.mbist_first_text(result.first)
        if line != entry["says"]:
            return False, "%s: the model gives '%s'" % (entry["patch"], line)
        kinds.add(kind)
    if kinds != set(model.FAULT_KINDS):
        return False, "planted faults of kinds %s" % sorted(kinds)
    return True, "%d planted faults, each line as the model gives it" % len(entries)


def main():
    expect("offset step unbiased", check_offset_unbiased,
           model.offset_update, offset_update_truncated, "an update without dither")
    expect("gain step unbiased", check_gain_unbiased,
           model.gain_update, gain_update_truncated, "an update without dither")
    expect("offset tracker at offset_shift 12", check_offset_dither,
           model.offset_update, offset_update_truncated, "an update without dither")
    expect("gain rises after a power drop at gain_shift 15", check_gain_rise,
           model.gain_update, gain_update_truncated, "an update without dither")
    expect("gain sets the normalized amplitude", check_gain_level, model.gain_update, model.gain_update,
           "A_REF of 0x2000", {"A_REF": 0x2000})
    expect("gain falls at d = -32768 and gain 1.0", check_gain_clipping,
           model.gain_update, gain_update_abs16, "a 16-bit magnitude")
    expect("normalizer rounding and saturation", check_normalizer,
           model.normalize, normalize_truncated, "truncation")
    expect("dither LFSR", check_lfsr, model.lfsr_next, lfsr_three_taps, "a missing tap")
    expect("CORDIC phase against atan2", check_cordic, model.CORDIC_ITERATIONS, 8, "8 iterations")
    expect("CORDIC register range", check_cordic_range, 1.0, 1.6, "vectors 1.6 times the combiner's longest")
    expect("CIC gain of 64", check_cic_gain, model.cic_step, cic_step_misrouted, "a misrouted second comb delay")
    expect("running phase overflow", check_unwrap, model.unwrap, unwrap_on_carry, "a flag on carry out")
    expect("settling flags on a ramp through +2^25", check_ramp_flags, model.Demod, model.Demod,
           "a flag on carry out", {"unwrap": unwrap_on_carry})
    expect("unflagged words on a ramp through +2^25", check_ramp_words, model.Demod, model.Demod,
           "an unwrapper without the overflow flag", {"unwrap": unwrap_without_flag})
    expect("gap bit after a stop", check_gap_stop, model.Demod, GapOnLengthOnly,
           "a gap bit from length changes only")
    expect("gap bit after a lost sample", check_gap_lost, model.Demod, GapOnLengthOnly,
           "a gap bit from length changes only")
    expect("gap bit after a frame length change", check_gap_length, model.Demod, GapOnIncompleteOnly,
           "a gap bit from incomplete frames only")
    expect("gap bit after 256 frames away", check_gap_alias, model.Demod, StampedGap,
           "an 8-bit frame stamp")
    expect("frame checker counters", check_checker, model.Demod, ShortGuard, "a four-cycle guard")
    expect("clear and reset values", check_clear_and_resets, model.Demod, ClearResetsLfsr,
           "a clear that reloads the LFSR")
    expect("clear after a core reset", check_core_reset_clear, model.Demod, ClearAtResetValues,
           "the clear at the reset value of INIT")
    expect("outputs during a stall", check_stall_limit, 3, 10, "ten outputs with m_axis_tready low")
    expect("checkerboard background", check_checkerboard, model.background_word, checkerboard_even_odd,
           "the checkerboard on address bit 0 alone")
    expect("self-test length", check_march_length, model.MARCH, MARCH_WITHOUT_M5, "a March without M5")
    expect("self-test finds each fault kind", check_fault_detection, model.MARCH, MARCH_ALL_UP,
           "a March with every element ascending")
    expect("compare-path check", check_compare_path, model.run_mbist, run_mbist_highest_wins,
           "the highest memory named in a tie")
    expect("compare-path check on every read", check_compare_path, model.run_mbist, run_mbist_check_solid_only,
           "a check in the solid background only")
    expect("planted memory faults", check_planted_faults, model.MARCH, MARCH_ALL_UP,
           "a March with every element ascending")
    expect("live SHIFTS change, old or new in flight", check_live_change, ChosenShifts, MixedShifts,
           "release 5.0's mask of the old and shift of the new value")
    expect("live CTRL change, old or new enables in flight", check_live_change, ChosenEnables, SplitEnables,
           "the old GAIN_EN in slice 2 and the new one in slices 0 and 1")
    expect("snapshot while samples stream holds the counts of its take", check_live_snapshot, 0, 6,
           "a copy of the counts six edges after the take")
    expect("snapshot taken by one strobe", check_snapshot_strobes, (0,), (0, 3),
           "a second strobe three edges after the take")
    expect("snapshot taken by a strobe", check_snapshot_strobes, (0,), (), "no strobe")
    expect("snapshot while samples stream sees the counters move", check_snapshot_moves, SNAPSHOT_WRITE, 2400,
           "a snapshot after the last sample")

    passed = results.count(True)
    failed = results.count(False)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
