#!/usr/bin/env python3
import argparse
import math
import sys
from collections import namedtuple

CORDIC_ITERATIONS = 18
A_REF = 0x3000
LFSR_RESET = 0xACE1
SENSORS = 256
MASK32 = 0xFFFFFFFF

# REGISTERS
CTRL = 0x00
FRAME_LEN = 0x04
SHIFTS = 0x08
INIT = 0x0C
CMD = 0x10

REGISTER_RESET = {CTRL: 0x00000000, FRAME_LEN: 0x00000100, SHIFTS: 0x00000A08, INIT: 0x10008000}
REGISTER_MASK = {CTRL: 0x0000007F, FRAME_LEN: 0x000001FF, SHIFTS: 0x00000F0F, INIT: 0xFFFFFFFF}

COUNTERS = ("accepted", "dropped", "frame_errors", "outputs", "lost", "saturations")

# STIMULUS OPERATIONS
OP_SAMPLE = 0
OP_WRITE = 1
OP_IDLE = 2
OP_CORE_RESET = 3
OP_APB_RESET = 4
OP_READY = 5
OP_END = 15

# A write with its status poll takes at least four pclk cycles, about ten clk cycles.
# Only the five-cycle guard looks at the model's clock.
WRITE_CYCLES = 10
RESET_CYCLES = 1000
END_CYCLES = 400

# Outputs made while m_axis_tready is low must fit in the 8-entry FIFO with room to
# spare, because the model has no cycle timing for the stream and assumes no loss.
STALL_OUTPUTS = 6

Output = namedtuple("Output", "cycle sensor phase settling word")


# ARITHMETIC

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def lfsr_next(state):
    feedback = (state >> 15 ^ state >> 14 ^ state >> 12 ^ state >> 3) & 1
    return (state << 1 | feedback) & 0xFFFF


def bit_reverse16(value):
    return int(format(value & 0xFFFF, "016b")[::-1], 2)


def normalize(x, offset, gain):
    d = x - offset
    rounded = (d * gain + 2048) >> 12
    n = clamp(rounded, -32768, 32767)
    return d, n, n != rounded


def offset_update(offset, d, dither, shift):
    step = (d + (dither & ((1 << shift) - 1))) >> shift
    return clamp(offset + step, 0, 65535)


def gain_update(gain, n, dither, shift):
    magnitude = abs(n)
    step = (A_REF - magnitude + (bit_reverse16(dither) & ((1 << shift) - 1))) >> shift
    return clamp(gain + step, 0, 65535)


def combine(n0, n1, n2):
    si = 2 * n0 - n1 - n2
    sq = n1 - n2
    i = (si * 21845 + 32768) >> 16
    q = (sq * 37837 + 32768) >> 16
    return i, q


def atan_table(iterations):
    return [math.floor(math.atan(2.0 ** -k) * 2 ** 19 / math.pi + 0.5) for k in range(iterations)]


def cordic_phase(i, q, table):
    if not (abs(i) < (1 << 16) and abs(q) < (1 << 16)):
        raise ArithmeticError("CORDIC input leaves the quadrant fold's registers")
    if i < 0:
        x, y, z = -i * 4, -q * 4, 0x80000
    else:
        x, y, z = i * 4, q * 4, 0
    for k, angle in enumerate(table):
        if y < 0:
            x, y, z = x - (y >> k), y + (x >> k), z - angle
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + angle
        if not (0 <= x < (1 << 19) and -(1 << 18) <= y < (1 << 18)):
            raise ArithmeticError("CORDIC vector leaves its registers at iteration %d" % k)
    # The angle keeps four guard bits, rounded off half up at the end.
    return ((z + 8) >> 4) & 0xFFFF


def unwrap(previous, running, phase):
    delta = to_signed(phase - previous, 16)
    updated = to_signed(running + delta, 26)
    overflow = (running < 0) == (delta < 0) and (updated < 0) != (running < 0)
    return updated, overflow


def settle(count, force, overflow, fire):
    if force or overflow:
        count = 2
    flag = fire and count != 0
    if flag:
        count -= 1
    return count, flag


def cic_step(state, value, fire):
    integ1, integ2, comb1, comb2 = state
    integ1 = (integ1 + value) & MASK32
    integ2 = (integ2 + integ1) & MASK32
    output = None
    if fire:
        difference = (integ2 - comb1) & MASK32
        output = (difference - comb2) & MASK32
        comb1, comb2 = integ2, difference
    return (integ1, integ2, comb1, comb2), output


def output_word(phase, sensor, settling):
    return phase | sensor << 32 | int(settling) << 41


# BLOCK STATE

class SensorState:
    __slots__ = ("offset", "gain", "previous", "running", "count", "cic")

    def __init__(self, offset, gain):
        self.offset = [offset] * 3
        self.gain = [gain] * 3
        self.previous = 0
        self.running = 0
        self.count = 2
        self.cic = (0, 0, 0, 0)


class Demod:
    def __init__(self, cordic_iterations=CORDIC_ITERATIONS):
        self.atan = atan_table(cordic_iterations)
        self.registers = dict(REGISTER_RESET)
        self.outputs = []
        self.cycle = 0
        self.ready = True
        self.stall_outputs = 0
        self.reset_core()

    # configuration
    @property
    def run(self):
        return self.registers[CTRL] & 1

    def offset_enabled(self, slice_index):
        return self.registers[CTRL] >> (1 + slice_index) & 1

    def gain_enabled(self, slice_index):
        return self.registers[CTRL] >> (4 + slice_index) & 1

    @property
    def offset_shift(self):
        return self.registers[SHIFTS] & 0xF

    @property
    def gain_shift(self):
        return self.registers[SHIFTS] >> 8 & 0xF

    # resets and clear
    def reset_core(self):
        self.lfsr = LFSR_RESET
        self.frame = 0
        self.length = 256
        self.expected = 0
        self.gap = True
        self.accepted_at = {}
        self.counters = dict.fromkeys(COUNTERS, 0)
        # The clear after a core reset waits for the first image, which carries
        # the APB registers, so it writes the INIT that APB reads back.
        self.clear_memories()

    def reset_apb(self):
        self.registers = dict(REGISTER_RESET)

    def clear_memories(self, init=None):
        if init is None:
            init = self.registers[INIT]
        self.sensors = [SensorState(init & 0xFFFF, init >> 16) for _ in range(SENSORS)]
        self.synchronized = False

    def write(self, address, data):
        """Returns False where the block answers with apb_slverr."""
        address &= 0xFC
        data &= MASK32
        if address == FRAME_LEN and not 6 <= data <= 256:
            return False
        if address in REGISTER_MASK:
            self.registers[address] = data & REGISTER_MASK[address]
            return True
        if address == CMD:
            if data & 1:
                self.clear_memories()
            return True
        return False

    # frame checker
    def _guarded(self, sensor):
        return self.cycle - self.accepted_at.get(sensor, -100) <= 5

    def _frame_error(self):
        self.counters["frame_errors"] += 1
        self.synchronized = False

    def _frame_gap(self, complete):
        return not complete or self.registers[FRAME_LEN] != self.length

    def _check(self, frame_start, sensor):
        if frame_start:
            # index and guard come before RUN, so these count as frame errors when stopped
            if sensor != 0 or self._guarded(sensor):
                self._frame_error()
                return False
            if not self.run:
                self.synchronized = False
                return False
            complete = self.synchronized and self.expected == self.length
            if self.synchronized and not complete:
                self.counters["frame_errors"] += 1
            self.gap = self._frame_gap(complete)
            self.length = self.registers[FRAME_LEN]
            self.frame = (self.frame + 1) & 0xFF
            self.synchronized = True
            self.expected = 1
            self.accepted_at[sensor] = self.cycle
            return True

        if not self.synchronized:
            return False
        if sensor != self.expected or self.expected == self.length or self._guarded(sensor):
            self._frame_error()
            return False
        self.expected += 1
        self.accepted_at[sensor] = self.cycle
        return True

    # data path
    def _process(self, sensor, samples):
        state = self.sensors[sensor]
        dither = self.lfsr
        self.lfsr = lfsr_next(self.lfsr)

        normalized = []
        saturated = False
        for k, x in enumerate(samples):
            d, n, clipped = normalize(x, state.offset[k], state.gain[k])
            if self.offset_enabled(k):
                state.offset[k] = offset_update(state.offset[k], d, dither, self.offset_shift)
            if self.gain_enabled(k):
                state.gain[k] = gain_update(state.gain[k], n, dither, self.gain_shift)
            normalized.append(n)
            saturated |= clipped
        if saturated:
            self.counters["saturations"] += 1

        i, q = combine(*normalized)
        phase = cordic_phase(i, q, self.atan)

        state.running, overflow = unwrap(state.previous, state.running, phase)
        state.previous = phase

        fire = (self.frame + sensor) % 8 == 7
        state.count, settling = settle(state.count, self.gap, overflow, fire)
        state.cic, result = cic_step(state.cic, state.running, fire)

        if fire:
            word = output_word(result, sensor, settling)
            self.outputs.append(Output(self.cycle, sensor, result, settling, word))
            self.counters["outputs"] += 1
            if not self.ready:
                self.stall_outputs += 1
                if self.stall_outputs > STALL_OUTPUTS:
                    raise RuntimeError("%d outputs while m_axis_tready is low" % self.stall_outputs)

    def step(self, valid, frame_start, sensor, samples):
        """One clk cycle on the sample input. Returns True for an accepted sample."""
        self.cycle += 1
        if not valid:
            return False
        if not self._check(frame_start, sensor):
            self.counters["dropped"] += 1
            return False
        self.counters["accepted"] += 1
        self._process(sensor, samples)
        return True

    # stimulus operations
    def execute(self, word):
        op = word >> 60
        argument = word & MASK32
        if op == OP_SAMPLE:
            samples = (word & 0xFFFF, word >> 16 & 0xFFFF, word >> 32 & 0xFFFF)
            self.step(word >> 57 & 1, word >> 56 & 1, word >> 48 & 0xFF, samples)
        elif op == OP_WRITE:
            self.write(word >> 32 & 0xFF, argument)
            self.cycle += WRITE_CYCLES
        elif op == OP_IDLE:
            self.cycle += argument
        elif op == OP_CORE_RESET:
            self.reset_core()
            self.cycle += RESET_CYCLES
        elif op == OP_APB_RESET:
            self.reset_apb()
            self.cycle += RESET_CYCLES
        elif op == OP_READY:
            self.ready = bool(argument & 1)
            self.stall_outputs = 0
        elif op == OP_END:
            self.cycle += END_CYCLES
        else:
            raise ValueError("unknown operation %x in %016x" % (op, word))

    def counter_values(self):
        return [self.counters[name] & MASK32 for name in COUNTERS]


# CASE FILES

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def expected_lines(model):
    lines = ["%08x" % len(model.outputs)]
    lines += ["%08x" % value for value in model.counter_values()]
    lines += ["%012x" % output.word for output in model.outputs]
    return lines


def run_stimulus(words, cordic_iterations=CORDIC_ITERATIONS):
    model = Demod(cordic_iterations)
    for word in words:
        model.execute(word)
    return model


def main():
    parser = argparse.ArgumentParser(description="Run a stimulus file through the demod reference model.")
    parser.add_argument("stimulus", help="NAME.stim")
    parser.add_argument("--compare", metavar="EXP", help="compare with an expected-results file")
    parser.add_argument("--iterations", type=int, default=CORDIC_ITERATIONS)
    arguments = parser.parse_args()

    model = run_stimulus(read_hex(arguments.stimulus), arguments.iterations)
    lines = expected_lines(model)
    if not arguments.compare:
        print("\n".join(lines))
        return 0

    reference = ["%x" % word for word in read_hex(arguments.compare)]
    ours = ["%x" % int(line, 16) for line in lines]
    for number, (left, right) in enumerate(zip(ours, reference)):
        if left != right:
            print("line %d of the expected values differs: model %s, file %s" % (number + 1, left, right))
            return 1
    if len(ours) != len(reference):
        print("model gives %d lines, file has %d" % (len(ours), len(reference)))
        return 1
    print("%s matches %s" % (arguments.stimulus, arguments.compare))
    return 0


if __name__ == "__main__":
    sys.exit(main())
