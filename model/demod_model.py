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
SampleConfig = namedtuple("SampleConfig", "offset_shift gain_shift offset_en gain_en")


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

    @property
    def offset_en(self):
        return self.registers[CTRL] >> 1 & 0x7

    @property
    def gain_en(self):
        return self.registers[CTRL] >> 4 & 0x7

    @property
    def offset_shift(self):
        return self.registers[SHIFTS] & 0xF

    @property
    def gain_shift(self):
        return self.registers[SHIFTS] >> 8 & 0xF

    def sample_config(self, sensor):
        """OFFSET_SHIFT, GAIN_SHIFT, OFFSET_EN and GAIN_EN of the accepted sample in self.cycle, the enables with
        one bit per slice. A sample in the normalizer when a new image arrives may take the old or the new value of
        each field, which a subclass can choose here."""
        return SampleConfig(self.offset_shift, self.gain_shift, self.offset_en, self.gain_en)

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

        config = self.sample_config(sensor)
        normalized = []
        saturated = False
        for k, x in enumerate(samples):
            d, n, clipped = normalize(x, state.offset[k], state.gain[k])
            if config.offset_en >> k & 1:
                state.offset[k] = offset_update(state.offset[k], d, dither, config.offset_shift)
            if config.gain_en >> k & 1:
                state.gain[k] = gain_update(state.gain[k], n, dither, config.gain_shift)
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


# MEMORY SELF-TEST
MBIST_CTRL = 0x44
MBIST_STATUS = 0x48
MBIST_FIRST = 0x4C
MBIST_CTRL_MASK = 0x0000FF72

MEMORIES = ("u_mem_norm0", "u_mem_norm1", "u_mem_norm2", "u_mem_prev", "u_mem_run", "u_mem_integ1",
            "u_mem_integ2", "u_mem_comb")
MEMORY_WIDTHS = (32, 32, 32, 32, 32, 32, 32, 64)
WORDS = 256
BACKGROUNDS = 2
MBIST_OPERATION_CYCLES = 5120

# March C-, element by element: address order, then each operation with its
# polarity, False for the background word P and True for ~P.
MARCH = (
    ("up", (("write", False),)),
    ("up", (("read", False), ("write", True))),
    ("up", (("read", True), ("write", False))),
    ("down", (("read", False), ("write", True))),
    ("down", (("read", True), ("write", False))),
    ("up", (("read", False),)),
)

MbistResult = namedtuple("MbistResult", "status first fails reads operations failing_reads")


# The checkerboard follows address bits 0 and 2, the column and the lowest row bit of the macros, so that
# neighbouring words in a row and in a column hold opposite words.
def background_word(background, address, width):
    if background == 0:
        return 0
    pattern = 0xAAAAAAAAAAAAAAAA if (address ^ address >> 2) & 1 else 0x5555555555555555
    return pattern & ((1 << width) - 1)


def set_bit(word, bit, value):
    return word | 1 << bit if value else word & ~(1 << bit)


# Memory faults. Each acts on its cells whichever port reaches them, and a
# fault-free memory is one with the base class.
class Fault:
    def decode(self, address):
        return address

    def sense(self, cell, word):
        return word

    def store(self, cell, old, new):
        return new

    def couple(self, cells, cell, old, new):
        pass


class StuckAt(Fault):
    """Bit `bit` of word `address` always holds `value`."""

    def __init__(self, address, bit, value):
        self.address, self.bit, self.value = address, bit, value

    def sense(self, cell, word):
        return set_bit(word, self.bit, self.value) if cell == self.address else word

    def store(self, cell, old, new):
        return set_bit(new, self.bit, self.value) if cell == self.address else new


class Transition(Fault):
    """Bit `bit` of word `address` cannot change to `value`; it keeps the opposite value once it holds it."""

    def __init__(self, address, bit, value):
        self.address, self.bit, self.value = address, bit, value

    def store(self, cell, old, new):
        if cell == self.address and (old >> self.bit & 1) != self.value and (new >> self.bit & 1) == self.value:
            return set_bit(new, self.bit, 1 - self.value)
        return new


class AddressDecoder(Fault):
    """Address `address` selects the word of address `other`, and its own word is never reached."""

    def __init__(self, address, other):
        self.address, self.other = address, other

    def decode(self, address):
        return self.other if address == self.address else address


class Coupling(Fault):
    """A rise of bit `bit` in word `aggressor` sets the same bit of word `victim` to `value`."""

    def __init__(self, aggressor, victim, bit, value):
        self.aggressor, self.victim, self.bit, self.value = aggressor, victim, bit, value

    def couple(self, cells, cell, old, new):
        if cell == self.aggressor and not old >> self.bit & 1 and new >> self.bit & 1:
            cells[self.victim] = set_bit(cells[self.victim], self.bit, self.value)


class Memory:
    """The words of one macro. The two-port macros read through port A and write through port B, and a fault
    acts the same on either port."""

    def __init__(self, width, fault=None, contents=None):
        self.width = width
        self.fault = fault or Fault()
        self.cells = list(contents) if contents is not None else [0] * WORDS

    def read(self, address):
        cell = self.fault.decode(address)
        return self.fault.sense(cell, self.cells[cell])

    def write(self, address, data):
        cell = self.fault.decode(address)
        old = self.cells[cell]
        new = self.fault.store(cell, old, data & ((1 << self.width) - 1))
        self.cells[cell] = new
        self.fault.couple(self.cells, cell, old, new)


def mbist_first_word(memory, address, element, background):
    return 1 | memory << 1 | element << 4 | background << 7 | address << 8


def run_mbist(faults=None, check=None, contents=None, march=MARCH):
    """March C- over the eight memories in step, as the self-test runs it. `faults` maps a memory number to a
    Fault, `check` is (CHECK_MEM, CHECK_ADDR) or None, and `contents` maps a memory number to its words before
    the test. Returns the values of MBIST_STATUS and MBIST_FIRST at the end."""
    faults = faults or {}
    contents = contents or {}
    memories = [Memory(width, faults.get(number), contents.get(number))
                for number, width in enumerate(MEMORY_WIDTHS)]
    fails = 0
    first = 0
    reads = 0
    operations = 0
    failing_reads = 0
    for background in range(BACKGROUNDS):
        for element, (order, steps) in enumerate(march):
            addresses = range(WORDS) if order == "up" else range(WORDS - 1, -1, -1)
            for address in addresses:
                for operation, inverted in steps:
                    operations += 1
                    if operation == "write":
                        for memory in memories:
                            word = background_word(background, address, memory.width)
                            memory.write(address, ~word if inverted else word)
                        continue
                    reads += 1
                    for number, memory in enumerate(memories):
                        mask = (1 << memory.width) - 1
                        expected = background_word(background, address, memory.width) ^ (mask if inverted else 0)
                        if check == (number, address):
                            expected ^= mask
                        if memory.read(address) != expected:
                            failing_reads += 1
                            if not fails:
                                first = mbist_first_word(number, address, element, background)
                            fails |= 1 << number
    status = 0x2 | (0x4 if not fails else 0) | fails << 8
    return MbistResult(status, first, fails, reads, operations, failing_reads)


def mbist_check_result(memory, address):
    """MBIST_STATUS and MBIST_FIRST that a good part gives with CHECK set at one memory and address."""
    return 0x2 | 1 << (8 + memory), mbist_first_word(memory, address, 1, 0)


def mbist_first_text(first):
    """The testbench's line for the first fail that MBIST_FIRST names."""
    memory = first >> 1 & 0x7
    return "first fail in %s (memory %d) at address 0x%02x, element M%d, background %d" % (
        MEMORIES[memory], memory, first >> 8 & 0xFF, first >> 4 & 0x7, first >> 7 & 1)


FAULT_KINDS = {"stuck": StuckAt, "transition": Transition, "decoder": AddressDecoder, "coupling": Coupling}


def parse_fault(text):
    """KIND,MEMORY,ARGUMENTS..., with the arguments of the fault's class, for example stuck,u_mem_norm1,0x93,21,1.
    Returns the memory number and the fault."""
    fields = text.split(",")
    if len(fields) < 2 or fields[0] not in FAULT_KINDS or fields[1] not in MEMORIES:
        raise ValueError("fault '%s' is not KIND,MEMORY,... with KIND one of %s" % (text, ", ".join(FAULT_KINDS)))
    return MEMORIES.index(fields[1]), FAULT_KINDS[fields[0]](*(int(field, 0) for field in fields[2:]))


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
    parser.add_argument("stimulus", nargs="?", help="NAME.stim")
    parser.add_argument("--compare", metavar="EXP", help="compare with an expected-results file")
    parser.add_argument("--iterations", type=int, default=CORDIC_ITERATIONS)
    parser.add_argument("--mbist", metavar="FAULT", action="append", default=[],
                        help="print the self-test result with this memory fault, KIND,MEMORY,... (see parse_fault)")
    parser.add_argument("--check", metavar="MEMORY,ADDRESS", help="the self-test's compare-path check")
    arguments = parser.parse_args()

    if arguments.mbist or arguments.check:
        faults = dict(parse_fault(text) for text in arguments.mbist)
        check = None
        if arguments.check:
            name, address = arguments.check.split(",")
            check = (MEMORIES.index(name), int(address, 0))
        result = run_mbist(faults, check)
        print("MBIST_STATUS 0x%08x MBIST_FIRST 0x%08x" % (result.status, result.first))
        if result.first:
            print(mbist_first_text(result.first))
        return 0
    if not arguments.stimulus:
        parser.error("a stimulus file or --mbist is needed")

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
