#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import demod_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

ALL_SLICES = 0b111
CLEAR_IDLE = 600   # drain, 256 clear cycles and the CLEARING synchronizer, with margin
RESET_IDLE = 120   # lets every word in flight leave before rst_n falls
INIT_RESET = 0x0C007400


# COUPLER SIGNALS

class Coupler:
    """Three outputs of one sensor's 3x3 coupler as unsigned ADC codes."""

    def __init__(self, rng, phase, power, visibility, noise=12.0, level=None):
        self.rng = rng
        self.phase = phase
        self.level = level or (lambda time: 1.0)
        self.noise = noise
        self.dc = [power * rng.uniform(0.92, 1.08) for _ in range(3)]
        self.swing = [visibility * dc * rng.uniform(0.9, 1.1) for dc in self.dc]

    def samples(self, time):
        phi = self.phase(time)
        level = self.level(time)
        values = []
        for k in range(3):
            x = level * (self.dc[k] + self.swing[k] * math.cos(phi + k * 2 * math.pi / 3))
            x += self.rng.gauss(0.0, self.noise)
            values.append(min(65535, max(0, int(round(x)))))
        return tuple(values)


def wandering(rng, interval, speed):
    """Phase with a drift and a tone whose peak rate is `speed` radians per sample."""
    start = rng.uniform(-math.pi, math.pi)
    drift = rng.uniform(-0.02, 0.02) / interval
    period = rng.uniform(30, 300) * interval
    depth = speed * period / interval / (2 * math.pi)
    tone = rng.uniform(0, 2 * math.pi)
    return lambda time: start + drift * time + depth * math.sin(2 * math.pi * time / period + tone)


def ramp(start, per_sample, interval):
    return lambda time: start + per_sample * time / interval


def mixed_couplers(rng, count, interval, fast_share=0.5):
    couplers = []
    for _ in range(count):
        speed = rng.uniform(0.5, 1.8) if rng.random() < fast_share else rng.uniform(0.01, 0.1)
        couplers.append(Coupler(rng, wandering(rng, interval, speed),
                                power=rng.uniform(20000, 34000), visibility=rng.uniform(0.45, 0.85),
                                noise=rng.uniform(4, 20)))
    return couplers


# STIMULUS

def sample_word(valid, frame_start, sensor, values):
    x0, x1, x2 = values
    return (model.OP_SAMPLE << 60 | valid << 57 | frame_start << 56 | sensor << 48
            | x2 << 32 | x1 << 16 | x0)


class Stimulus:
    def __init__(self, name, seed, title):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.words = []
        self.time = 0
        self.couplers = []

    def _add(self, word, cycles):
        self.words.append(word)
        self.time += cycles

    def sample(self, sensor, frame_start=None, values=None):
        if frame_start is None:
            frame_start = int(sensor == 0)
        if values is None:
            values = self.couplers[sensor].samples(self.time)
        self._add(sample_word(1, frame_start, sensor, values), 1)

    def junk(self, frame_start=1):
        values = tuple(self.rng.randrange(65536) for _ in range(3))
        self._add(sample_word(0, frame_start, self.rng.randrange(256), values), 1)

    def idle(self, cycles):
        if cycles:
            self._add(model.OP_IDLE << 60 | cycles, cycles)

    def write(self, address, data):
        self._add(model.OP_WRITE << 60 | address << 32 | data, model.WRITE_CYCLES)

    def core_reset(self, pclk_cycles):
        self._add(model.OP_CORE_RESET << 60 | pclk_cycles, model.RESET_CYCLES)

    def apb_reset(self, pclk_cycles):
        self._add(model.OP_APB_RESET << 60 | pclk_cycles, model.RESET_CYCLES)

    def ready(self, value):
        self._add(model.OP_READY << 60 | value, 0)

    def end(self):
        self._add(model.OP_END << 60, model.END_CYCLES)

    def run(self, first, last, gaps=0.0):
        for sensor in range(first, last):
            if gaps and self.rng.random() < gaps:
                self.idle(self.rng.randint(1, 3))
            self.sample(sensor)

    def frames(self, length, count, gaps=0.0):
        for _ in range(count):
            self.run(0, length, gaps)


def control(run=1, offset_enable=ALL_SLICES, gain_enable=ALL_SLICES):
    return run | offset_enable << 1 | gain_enable << 4


def configure(stim, length, offset_shift, gain_shift, **enables):
    stim.write(model.SHIFTS, gain_shift << 8 | offset_shift)
    stim.write(model.FRAME_LEN, length)
    stim.write(model.CTRL, control(**enables))


# CASES

def case_six():
    stim = Stimulus("six", 6001, "six sensors, tracking on, one sensor with an optical power dip")
    stim.couplers = mixed_couplers(stim.rng, 6, 6)
    dip = stim.couplers[4]
    dip.swing = [0.95 * dc for dc in dip.dc]
    dip.level = lambda time: 0.35 if 500 <= time < 1300 else 1.0
    configure(stim, 6, 5, 7)
    stim.frames(6, 150)
    stim.ready(0)
    stim.frames(6, 3)
    stim.ready(1)
    stim.frames(6, 80)
    stim.frames(6, 100, gaps=0.15)
    return stim


def case_length(length, seed, offset_shift, gain_shift, stall=False):
    stim = Stimulus("len%d" % length, seed, "%d sensors, tracking on" % length)
    stim.couplers = mixed_couplers(stim.rng, length, length)
    configure(stim, length, offset_shift, gain_shift)
    stim.frames(length, 120)
    if stall:
        stim.ready(0)
        stim.frames(length, 2)
        stim.ready(1)
    stim.frames(length, 65, gaps=0.15)
    return stim


def case_len11to6():
    stim = Stimulus("len11to6", 1106, "frame length 11 changed to 6 in mid-frame")
    stim.couplers = mixed_couplers(stim.rng, 11, 11)
    configure(stim, 11, 5, 7)
    stim.frames(11, 44)
    # frame 45 fires sensors 2 and 10, then frames 46 and 47 at six sensors fire 1 and 0
    stim.run(0, 2)
    stim.write(model.FRAME_LEN, 6)
    stim.run(2, 11)
    stim.frames(6, 60)
    return stim


def case_workload():
    stim = Stimulus("workload", 2560, "256 sensors, valid every cycle")
    stim.couplers = mixed_couplers(stim.rng, 256, 256, fast_share=0.3)
    configure(stim, 256, 6, 8)
    stim.frames(256, 41)
    return stim


def case_ramp():
    stim = Stimulus("ramp", 2525, "running phase through +2^25 and -2^25, and through zero")
    rng = stim.rng
    rates = [0.75 * math.pi, -0.75 * math.pi, 0.8 * math.pi]
    stim.couplers = [Coupler(rng, ramp(rng.uniform(-1, 1), rate, 6), 28000, 0.7, noise=6) for rate in rates]
    stim.couplers.append(Coupler(rng, ramp(0.35, -0.0015, 6), 30000, 0.7, noise=6))
    stim.couplers.append(Coupler(rng, ramp(-0.35, 0.0015, 6), 30000, 0.7, noise=6))
    stim.couplers.append(Coupler(rng, lambda time: math.pi + 0.5 * math.sin(time / 500), 26000, 0.6, noise=6))
    configure(stim, 6, 6, 8)
    stim.frames(6, 1420)
    return stim


def case_drop256():
    stim = Stimulus("drop256", 2561, "256 sensors, sensor 100 missing in frame 17")
    stim.couplers = mixed_couplers(stim.rng, 256, 256, fast_share=0.3)
    configure(stim, 256, 6, 8)
    stim.frames(256, 16)
    stim.run(0, 100)
    stim.run(101, 256)
    stim.frames(256, 25)
    return stim


def case_raise_len():
    stim = Stimulus("raise_len", 612, "frame length raised from 6 to 12 in mid-frame")
    stim.couplers = mixed_couplers(stim.rng, 12, 6)
    configure(stim, 6, 5, 7)
    stim.frames(6, 100)
    stim.run(0, 3)
    stim.write(model.FRAME_LEN, 12)
    stim.run(3, 6)
    stim.frames(12, 60)
    return stim


def case_stop_restart():
    stim = Stimulus("stop_restart", 1212, "stop in mid-frame and restart, then 256 frames at 6 between frames at 12")
    stim.couplers = mixed_couplers(stim.rng, 12, 12)
    configure(stim, 12, 5, 7)
    stim.frames(12, 30)

    stim.run(0, 6)
    stim.write(model.CTRL, control(run=0))
    stim.run(6, 12)
    stim.frames(12, 2)
    stim.idle(200)
    stim.run(0, 6)
    stim.write(model.CTRL, control())
    stim.run(6, 12)
    stim.frames(12, 30)

    # the frame number wraps exactly once while sensors 6 to 11 are away
    stim.run(0, 5)
    stim.write(model.FRAME_LEN, 6)
    stim.run(5, 12)
    stim.frames(6, 255)
    stim.run(0, 3)
    stim.write(model.FRAME_LEN, 12)
    stim.run(3, 6)
    stim.frames(12, 30)
    return stim


def case_clear_mid():
    stim = Stimulus("clear_mid", 6006, "memory clear in mid-frame at six sensors")
    stim.couplers = mixed_couplers(stim.rng, 6, 6)
    configure(stim, 6, 5, 7)
    stim.frames(6, 120)
    stim.run(0, 3)
    stim.write(model.INIT, 0x0E007C00)
    stim.write(model.CMD, 1)
    stim.idle(CLEAR_IDLE)
    stim.run(3, 6)
    stim.frames(6, 120)
    return stim


def case_negfull():
    stim = Stimulus("negfull", 32768, "full-scale negative input with gain tracking on")
    rng = stim.rng
    stim.couplers = [Coupler(rng, wandering(rng, 6, rng.uniform(0.2, 1.0)), 32768, 1.4, noise=20)
                     for _ in range(6)]
    configure(stim, 6, 5, 6, offset_enable=0b110)
    for _ in range(2):
        for sensor in range(6):
            stim.sample(sensor, values=(0, 65535, rng.randrange(65536)))
    stim.frames(6, 100)
    stim.run(0, 4)
    stim.write(model.INIT, 0x18009000)
    stim.write(model.CMD, 1)
    stim.idle(CLEAR_IDLE)
    for sensor in range(6):
        stim.sample(sensor, values=(0, 0, 65535))
    stim.frames(6, 100)
    return stim


def case_malformed():
    stim = Stimulus("malformed", 4040, "frame errors of every kind at six sensors")
    rng = stim.rng
    stim.couplers = mixed_couplers(rng, 8, 6)
    configure(stim, 6, 5, 7)
    stim.frames(6, 12)

    def wrong_index():
        stim.run(0, 3)
        stim.sample(4)
        stim.sample(5)

    def repeated():
        stim.run(0, 3)
        stim.sample(2)
        stim.run(3, 6)

    def early_start():
        stim.run(0, 5)
        stim.idle(1)

    def guard_at_five():
        stim.run(0, 5)
        stim.sample(0)
        stim.run(1, 6)

    def guard_at_two():
        stim.run(0, 2)
        stim.sample(0)
        stim.run(1, 6)

    def start_with_index():
        stim.run(0, 3)
        stim.sample(3, frame_start=1)
        stim.run(4, 6)

    def start_with_index_between():
        stim.run(0, 6)
        stim.sample(1, frame_start=1)
        stim.run(2, 6)

    def past_last():
        stim.run(0, 6)
        stim.sample(6)
        stim.sample(7)

    def zero_without_start():
        stim.run(0, 6)
        stim.sample(0, frame_start=0)
        stim.run(1, 6)

    def junk_cycles():
        stim.run(0, 3)
        stim.junk()
        stim.junk(frame_start=0)
        stim.run(3, 6)
        stim.junk()

    def illegal_length():
        stim.run(0, 6)
        stim.write(model.FRAME_LEN, 5)
        stim.write(model.FRAME_LEN, 257)
        stim.write(model.FRAME_LEN, 0)

    events = [wrong_index, repeated, early_start, guard_at_five, guard_at_two, start_with_index,
              start_with_index_between, past_last, zero_without_start, junk_cycles, illegal_length]
    for event in events:
        event()
        stim.frames(6, 10)
    for _ in range(50):
        if rng.random() < 0.25:
            rng.choice(events)()
        else:
            stim.run(0, 6, gaps=0.1)
    stim.frames(6, 20)
    return stim


def case_dither():
    stim = Stimulus("dither", 1215, "offset shift 12 and gain shift 15 with a swing of 3000 codes")
    rng = stim.rng
    stim.couplers = []
    for _ in range(6):
        coupler = Coupler(rng, wandering(rng, 6, rng.uniform(0.3, 1.5)), 32768, 0.0, noise=10)
        coupler.dc = [32768 + rng.uniform(-1500, 1500) for _ in range(3)]
        coupler.swing = [3000 * rng.uniform(0.95, 1.05) for _ in range(3)]
        stim.couplers.append(coupler)
    configure(stim, 6, 12, 15)
    stim.frames(6, 2000)
    return stim


def case_resets():
    stim = Stimulus("resets", 4004, "core reset and APB reset between frames")
    stim.couplers = mixed_couplers(stim.rng, 6, 6)
    configure(stim, 6, 5, 7)
    stim.frames(6, 40)
    stim.idle(RESET_IDLE)
    stim.core_reset(4)
    stim.frames(6, 40)
    stim.idle(RESET_IDLE)
    stim.apb_reset(4)
    stim.frames(6, 1)
    stim.write(model.SHIFTS, 7 << 8 | 5)
    stim.write(model.FRAME_LEN, 6)
    stim.write(model.CTRL, control())
    stim.frames(6, 40)
    return stim


def case_init(name, init):
    # Both cases draw the same samples at the same times, so they differ only in the values of the clear.
    stim = Stimulus(name, 2562, "256 sensors after a clear with INIT = 0x%08x" % init)
    stim.couplers = mixed_couplers(stim.rng, 256, 256, fast_share=0.3)
    stim.write(model.INIT, init)
    stim.write(model.CMD, 1)
    stim.idle(CLEAR_IDLE)
    configure(stim, 256, 6, 8)
    stim.frames(256, 9)
    return stim


CASES = [
    case_six,
    lambda: case_length(7, 7007, 6, 8),
    lambda: case_length(8, 8008, 3, 5),
    lambda: case_length(9, 9009, 8, 9, stall=True),
    case_len11to6,
    case_workload,
    case_ramp,
    case_drop256,
    case_raise_len,
    case_stop_restart,
    case_clear_mid,
    case_negfull,
    case_malformed,
    case_dither,
    case_resets,
    lambda: case_init("init_reset", INIT_RESET),
    lambda: case_init("init_default", model.REGISTER_RESET[model.INIT]),
]


# RUN AND CHECK

class Trace:
    """Model run of one case with what the case checks need."""

    def __init__(self, words, iterations):
        self.model = model.Demod(iterations)
        self.frame_starts = []
        self.samples = []       # (cycle, frame count, sensor, running phase)
        self.cycles = 0
        self.sample_cycles = {}  # model cycle to stimulus cycle, writes not counted
        for word in words:
            op = word >> 60
            accepted = self.model.counters["accepted"]
            frame = self.model.frame
            self.model.execute(word)
            if op in (model.OP_SAMPLE, model.OP_IDLE):
                self.cycles += 1 if op == model.OP_SAMPLE else word & model.MASK32
            if op == model.OP_END:
                self.cycles += model.END_CYCLES
            if op == model.OP_SAMPLE and self.model.counters["accepted"] != accepted:
                self.sample_cycles[self.model.cycle] = self.cycles
                sensor = word >> 48 & 0xFF
                if self.model.frame != frame:
                    self.frame_starts.append(self.model.cycle)
                self.samples.append((self.model.cycle, len(self.frame_starts), sensor,
                                     self.model.sensors[sensor].running))

    def outputs_of(self, sensor):
        return [output for output in self.model.outputs if output.sensor == sensor]

    def flags_of(self, sensor):
        return [int(output.settling) for output in self.outputs_of(sensor)]


def require(condition, message):
    if not condition:
        raise SystemExit("gen_cases: " + message)


def check_min_outputs(trace, sensors, minimum):
    fewest = min(len(trace.outputs_of(sensor)) for sensor in range(sensors))
    require(fewest >= minimum, "%d outputs for some sensor, %d needed" % (fewest, minimum))
    return "at least %d outputs per sensor" % fewest


def check_three_jobs(trace):
    cycles = [output.cycle for output in trace.model.outputs]
    for first in range(len(cycles) - 2):
        if cycles[first + 2] - cycles[first] < 8:
            start = max(c for c in trace.frame_starts if c <= cycles[first])
            jobs = [trace.sample_cycles[c] - trace.sample_cycles[start] for c in cycles[first:first + 3]]
            return "comb jobs at cycles %d, %d and %d after the frame start at stimulus cycle %d" % (
                jobs[0], jobs[1], jobs[2], trace.sample_cycles[start])
    require(False, "len11to6 never brings three comb jobs within eight cycles")


def check_ramp(trace):
    notes = []
    for sensor in range(6):
        history = [running for _, _, s, running in trace.samples if s == sensor]
        signs = sum(1 for a, b in zip(history, history[1:]) if (a < 0) != (b < 0))
        overflows = sum(1 for a, b in zip(history, history[1:]) if abs(b - a) > 1 << 24)
        carries = sum(1 for a, b in zip(history, history[1:]) if (a & 0x3FFFFFF) + ((b - a) & 0x3FFFFFF) >> 26)
        flags = sum(trace.flags_of(sensor))
        wanted = 4 if sensor < 3 else 2
        require(flags == wanted, "ramp sensor %d has %d settling words, %d expected" % (sensor, flags, wanted))
        if sensor < 3:
            require(overflows == 1, "ramp sensor %d overflows %d times" % (sensor, overflows))
        elif sensor < 5:
            require(overflows == 0 and carries > 0 and signs > 0,
                    "ramp sensor %d lacks a zero crossing with carries" % sensor)
        notes.append("s%d: %d overflow, %d sign changes, %d carries, %d settling" % (
            sensor, overflows, signs, carries, flags))
    return "; ".join(notes)


def check_drop(trace):
    counters = trace.model.counters
    require(counters["frame_errors"] == 1 and counters["dropped"] == 155, "drop256 counters are off")
    for sensor in range(256):
        flags = trace.flags_of(sensor)
        require(flags[:4] == [1, 1, 1, 1] or sum(flags) == 4 and flags[:2] == [1, 1],
                "sensor %d settling words %s" % (sensor, flags))
    return "4 settling words per sensor, 2 at the start and 2 after the lost sample"


def check_alias(trace):
    returns = []
    for sensor in range(6, 12):
        visits = [(frame, cycle) for cycle, frame, s, _ in trace.samples if s == sensor]
        away = [(b, cycle) for (a, _), (b, cycle) in zip(visits, visits[1:]) if b - a == 257]
        require(len(away) == 1, "sensor %d is never away for exactly 256 frames" % sensor)
        after = [output for output in trace.outputs_of(sensor) if output.cycle >= away[0][1]]
        require([output.settling for output in after[:3]] == [True, True, False],
                "sensor %d returns without two settling words" % sensor)
        returns.append(away[0][0])
    return "sensors 6 to 11 return in frame %d after 256 frames away, 2 settling words each" % returns[0]


def check_init(trace):
    fewest = min(len(trace.outputs_of(sensor)) for sensor in range(256))
    require(fewest >= 1, "a sensor gives no word after the clear")
    return "every sensor gives %d or more words" % fewest


def check_dither(trace):
    gains = [gain for state in trace.model.sensors[:6] for gain in state.gain]
    require(min(gains) >= 4096 + 300, "dither gains rose only to %d" % min(gains))
    return "gains rose from 4096 to %d..%d" % (min(gains), max(gains))


def summary(name, trace):
    outputs = trace.model.outputs
    counters = trace.model.counters
    return "%-13s %6d cycles %5d outputs %4d settling  acc %6d drop %4d ferr %3d sat %4d" % (
        name, trace.cycles, len(outputs), sum(output.settling for output in outputs),
        counters["accepted"], counters["dropped"], counters["frame_errors"], counters["saturations"])


CHECKS = {
    "six": lambda trace: check_min_outputs(trace, 6, 30),
    "len7": lambda trace: check_min_outputs(trace, 7, 20),
    "len8": lambda trace: check_min_outputs(trace, 8, 20),
    "len9": lambda trace: check_min_outputs(trace, 9, 20),
    "len11to6": check_three_jobs,
    "workload": lambda trace: check_min_outputs(trace, 256, 5),
    "dither": check_dither,
    "ramp": check_ramp,
    "drop256": check_drop,
    "stop_restart": check_alias,
    "init_reset": check_init,
    "init_default": check_init,
}


def file_text(name, title, iterations, lines):
    command = COMMAND
    if iterations != model.CORDIC_ITERATIONS:
        command += " --iterations %d" % iterations
    header = ["// %s: %s" % (name, title),
              "// Generated by '%s' from model/demod_model.py with CORDIC_ITERATIONS = %d. Do not edit." % (
                  command, iterations)]
    return "\n".join(header + lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the demod test cases into tests/cases.")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("--iterations", type=int, default=model.CORDIC_ITERATIONS, help="CORDIC iterations")
    arguments = parser.parse_args()

    stale = []
    total = 0
    for build in CASES:
        stim = build()
        if arguments.only and stim.name not in arguments.only:
            continue
        stim.end()
        trace = Trace(stim.words, arguments.iterations)
        total += trace.cycles
        note = CHECKS.get(stim.name, lambda trace: "")(trace)
        print(summary(stim.name, trace) + ("  " + note if note else ""))

        files = {
            stim.name + ".stim": file_text(stim.name, stim.title, arguments.iterations,
                                           ["%016x" % word for word in stim.words]),
            stim.name + ".exp": file_text(stim.name, stim.title, arguments.iterations,
                                          model.expected_lines(trace.model)),
        }
        for file_name, text in files.items():
            path = os.path.join(CASE_DIR, file_name)
            if arguments.check:
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(file_name)
            else:
                with open(path, "w") as handle:
                    handle.write(text)

    print("total %d cycles" % total)
    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
