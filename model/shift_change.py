#!/usr/bin/env python3
import argparse
import itertools
import os
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import demod_model as model  # noqa: E402

# A sample taken at the pin register at edge E enters the normalizer after the checker register at E + 1 and
# leaves the tracker loop's cycle 8 at E + 9, so samples from E = T - 8 to T - 2 are in flight at a take at edge T.
# The window is one edge wider on each side, so a miscount here can only widen the choice. Every sample after it
# uses the new value. The enables are read later in the same window, OFFSET_EN in cycle 4 and GAIN_EN in cycle 7.
FLIGHT_FIRST = 10
FLIGHT_LAST = 1
FIELDS = ("OFFSET_SHIFT", "GAIN_SHIFT", "OFFSET_EN", "GAIN_EN")
MAX_PRINTED = 12

# A sample taken at the pin register at edge E reaches the event register at E + 2 and its counter at E + 3, so a
# snapshot taken at edge T holds the samples up to T - 4. A word that leaves the stream at edge W entered the FIFO at
# W - 1, since m_axis_tready stays high, and is counted at W + 1, so the take holds the words up to T - 2.
SAMPLE_COUNT_LAG = 4
WORD_COUNT_LAG = 2
SNAPSHOT_COUNTERS = ("accepted", "dropped", "frame_errors", "outputs", "lost")

Sample = namedtuple("Sample", "edge frame_start sensor values")


class TraceError(Exception):
    pass


def split_config(ctrl, shifts):
    return model.SampleConfig(shifts & 0xF, shifts >> 8 & 0xF, ctrl >> 1 & 0x7, ctrl >> 4 & 0x7)


def field_value(field, value):
    return format(value, "03b") if FIELDS[field].endswith("_EN") else str(value)


# TRACE

def read_trace(path):
    trace = {"samples": [], "takes": [], "words": [], "stream": None, "counters": None, "end": None,
             "snap_takes": [], "snap_copies": [], "snapshot": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                key = fields[0]
                if key == "period":
                    trace["period"] = float(fields[1])
                elif key == "ctrl":
                    trace["ctrl_before"], trace["ctrl_after"] = int(fields[1], 16), int(fields[2], 16)
                elif key == "frame_len":
                    trace["frame_len"] = int(fields[1])
                elif key == "shifts":
                    trace["before"], trace["after"] = int(fields[1], 16), int(fields[2], 16)
                elif key == "stream":
                    trace["stream"] = int(fields[1])
                elif key == "take":
                    trace["takes"].append(int(fields[1]))
                elif key == "sample":
                    values = tuple(int(field, 16) for field in fields[4:7])
                    trace["samples"].append(Sample(int(fields[1]), int(fields[2]), int(fields[3]), values))
                elif key == "word":
                    trace["words"].append((int(fields[1]), int(fields[2], 16)))
                elif key == "write":
                    trace["write"] = (float(fields[1]), float(fields[2]))
                elif key == "counters":
                    trace["counters"] = [int(field) for field in fields[1:7]]
                elif key == "snap_take":
                    trace["snap_takes"].append(int(fields[1]))
                elif key == "snap_copy":
                    trace["snap_copies"].append(int(fields[1]))
                elif key == "snapshot":
                    trace["snapshot"] = (int(fields[1]), int(fields[2]), [int(field) for field in fields[3:9]])
                    if len(trace["snapshot"][2]) != 6:
                        raise ValueError("six counters")
                elif key == "end":
                    trace["end"] = int(fields[1])
                else:
                    raise ValueError("unknown line")
            except (ValueError, IndexError):
                raise TraceError("line %d of %s is not understood: %s" % (number, path, line.strip()))
    for key in ("period", "ctrl_before", "frame_len", "before", "stream", "snapshot", "counters", "end"):
        if trace.get(key) is None:
            raise TraceError("%s has no %s line, so the run did not finish" % (path, key))
    return trace


# MODEL WITH A CHOICE FOR THE SAMPLES IN FLIGHT

class ChoiceDemod(model.Demod):
    """The model with every sample in flight at the take using the old or the new value of each field, as `new`
    says, and the saturations counted per sensor. An enable field is taken whole, all three slices old or all
    three new."""

    def __init__(self, take, before, after, new):
        super().__init__()
        self.take = take
        self.before = before
        self.after = after
        self.new = new
        self.flight = []
        self.sensor_saturations = [0] * model.SENSORS
        self.sample_counts = []

    def sample_config(self, sensor):
        if self.cycle >= self.take:
            return self.after
        if self.cycle < self.take - FLIGHT_FIRST:
            return self.before
        self.flight.append((self.cycle, sensor))
        return model.SampleConfig(*(after if new else before
                                    for before, after, new in zip(self.before, self.after, self.new)))

    def _process(self, sensor, samples):
        saturations = self.counters["saturations"]
        super()._process(sensor, samples)
        self.sensor_saturations[sensor] += self.counters["saturations"] - saturations


def run_model(trace, take, new):
    before = split_config(trace["ctrl_before"], trace["before"])
    after = split_config(trace["ctrl_after"], trace["after"])
    demod = ChoiceDemod(take, before, after, new)
    demod.write(model.CTRL, trace["ctrl_before"])
    demod.write(model.FRAME_LEN, trace["frame_len"])
    demod.write(model.SHIFTS, trace["before"])
    for sample in trace["samples"]:
        demod.cycle = sample.edge - 1
        demod.step(1, sample.frame_start, sample.sensor, sample.values)
        demod.sample_counts.append((sample.edge, demod.counters["accepted"], demod.counters["dropped"],
                                    demod.counters["frame_errors"]))
    return demod


def counts_at(reference, words, edge):
    """The counters that a snapshot taken at the edge holds, from the model's count of the samples and the words
    that left the stream."""
    accepted = dropped = frame_errors = 0
    for sample_edge, *counts in reference.sample_counts:
        if sample_edge > edge - SAMPLE_COUNT_LAG:
            break
        accepted, dropped, frame_errors = counts
    outputs = sum(1 for word_edge, _ in words if word_edge <= edge - WORD_COUNT_LAG)
    return {"accepted": accepted, "dropped": dropped, "frame_errors": frame_errors, "outputs": outputs, "lost": 0}


def judge_snapshot(trace, reference):
    """A summary of the snapshot taken while samples stream, the counters that differ from the counts at its take,
    and the reason why it cannot be judged or proves nothing, if any."""
    write_edge, read_edge, got = trace["snapshot"]
    strobes = [edge for edge in trace["snap_takes"] if write_edge < edge <= read_edge]
    if not strobes:
        return None, [], "no take of the snapshot between its write at edge %d and the read at edge %d that " \
            "finds SNAP_BUSY low" % (write_edge, read_edge)
    take = strobes[0]
    copies = [edge for edge in trace["snap_copies"] if take <= edge <= read_edge]
    if not copies:
        return None, [], "no copy of the snapshot between its take at edge %d and the read at edge %d" % (
            take, read_edge)
    copy = copies[0]

    # SATURATIONS is left out, since its event comes late in the normalizer from samples that may use either image.
    at_take = counts_at(reference, trace["words"], take)
    at_copy = counts_at(reference, trace["words"], copy)
    summary = "ACCEPTED %d at the snapshot's take (edge %d) and %d at its copy (edge %d)" % (
        at_take["accepted"], take, at_copy["accepted"], copy)
    differ = []
    for counter in SNAPSHOT_COUNTERS:
        value = got[model.COUNTERS.index(counter)]
        if value != at_take[counter]:
            differ.append("snapshot %s reads %d, the count is %d at the take (edge %d) and %d at the copy (edge %d)"
                          % (counter.upper(), value, at_take[counter], take, at_copy[counter], copy))
    if differ:
        return summary, differ, None
    if at_copy["accepted"] == at_take["accepted"]:
        return summary, [], "ACCEPTED is %d at both the snapshot's take and its copy, so a late copy would pass" % (
            at_take["accepted"])
    if len(strobes) != 1:
        return summary, [], "%d strobes of the snapshot's take, not one" % len(strobes)
    return summary, [], None


def choice_name(changed, new):
    """old or new for one field, and old/new and the like for two, in the order of FIELDS."""
    return "/".join("new" if new[field] else "old" for field in changed)


def reachable_sums(options):
    """Every total of one value from each set."""
    totals = {0}
    for values in options:
        totals = {total + value for total in totals for value in values}
    return totals


# JUDGEMENT

def judge(trace, name):
    before = split_config(trace["ctrl_before"], trace["before"])
    after = split_config(trace["ctrl_after"], trace["after"])
    if (trace["ctrl_before"] ^ trace["ctrl_after"]) & 1:
        return False, ["RUN changes with the write, which this check does not cover"]
    changed = [field for field in range(len(FIELDS)) if before[field] != after[field]]
    if not changed:
        return False, ["CTRL 0x%08x and SHIFTS 0x%08x are written again unchanged, so nothing is tested" % (
            trace["ctrl_before"], trace["before"])]

    takes = [edge for edge in trace["takes"] if edge > trace["stream"]]
    if len(takes) != 1:
        return False, ["%d takes of an image while samples stream, not one" % len(takes)]
    take = takes[0]

    # one model run for each choice, every sample in flight taking it
    choices = []
    for flags in itertools.product((False, True), repeat=len(changed)):
        new = [False] * len(FIELDS)
        for field, flag in zip(changed, flags):
            new[field] = flag
        choices.append(tuple(new))
    runs = {new: run_model(trace, take, new) for new in choices}
    reference = runs[choices[0]]
    order = [(output.cycle, output.sensor) for output in reference.outputs]
    for new, demod in runs.items():
        if [(output.cycle, output.sensor) for output in demod.outputs] != order:
            return False, ["the model's word order depends on the choice %s" % choice_name(changed, new)]

    flight = reference.flight
    flight_sensors = [sensor for _, sensor in flight]
    if len(set(flight_sensors)) != len(flight_sensors):
        return False, ["a sensor has two samples in flight, which this check does not cover"]

    # each sensor keeps the choices that every one of its words so far agrees with
    alive = {sensor: set(choices) for sensor in range(model.SENSORS)}
    failed = set()
    lines = []
    mismatches = 0
    received = trace["words"]
    for index, (edge, word) in enumerate(received):
        if index >= len(order):
            mismatches += 1
            if mismatches <= MAX_PRINTED:
                lines.append("word %d at edge %d: got 0x%012x beyond the model's %d words" % (index, edge, word, len(order)))
            continue
        sensor = order[index][1]
        candidates = {new: runs[new].outputs[index].word for new in alive[sensor]}
        matching = {new for new, expected in candidates.items() if expected == word}
        if matching:
            alive[sensor] = matching
            continue
        mismatches += 1
        failed.add(sensor)
        if mismatches <= MAX_PRINTED:
            expected = {}
            for new in choices:
                expected.setdefault(runs[new].outputs[index].word, []).append(choice_name(changed, new))
            described = " or ".join("0x%012x (%s)" % (value, ", ".join(names)) for value, names in expected.items())
            lines.append("sensor %d, word %d at edge %d: got 0x%012x, model %s" % (sensor, index, edge, word, described))
    if len(received) < len(order):
        mismatches += len(order) - len(received)
        lines.append("%d of the model's %d words never left the stream" % (len(order) - len(received), len(order)))
    if mismatches > MAX_PRINTED:
        lines.append("%d further mismatches not printed" % (mismatches - MAX_PRINTED))

    # counters, with the saturations of the choices that each sensor kept
    problems = []
    got = trace["counters"]
    want = reference.counter_values()
    for position, counter in enumerate(model.COUNTERS[:5]):
        if got[position] != want[position]:
            problems.append("%s reads %d, the model gives %d" % (counter.upper(), got[position], want[position]))
    saturations = reachable_sums({runs[new].sensor_saturations[sensor] for new in alive[sensor]}
                                 for sensor in range(model.SENSORS))
    if got[5] not in saturations:
        problems.append("SATURATIONS reads %d, the model gives %s" % (got[5], sorted(saturations)))

    # what the samples in flight chose
    shown = 0
    summary = []
    for edge, sensor in flight:
        words = {new: [output.word for output in runs[new].outputs if output.sensor == sensor] for new in choices}
        if len(set(map(tuple, words.values()))) > 1:
            shown += 1
        kept = alive[sensor]
        if sensor in failed:
            taken = "neither"
        elif len(kept) == 1:
            taken = choice_name(changed, next(iter(kept)))
        else:
            taken = "either"
        summary.append("%d:%s" % (sensor, taken))
    after_take = sum(1 for edge, _ in received if edge > take)

    field_text = ", ".join("%s %s -> %s" % (FIELDS[field], field_value(field, before[field]),
                                            field_value(field, after[field])) for field in changed)
    if len(changed) > 1:
        field_text += " (choices %s)" % "/".join(FIELDS[field] for field in changed)
    head = "%s at %0.3f ns, %s, take at edge %d" % (name, trace["period"], field_text, take)
    lines.append("%s: %d samples in flight (sensor:choice %s), the choice shows in the words of %d" % (
        head, len(flight), " ".join(summary) or "none", shown))
    for problem in problems:
        lines.append(problem)
    snapshot, snapshot_differ, snapshot_failure = judge_snapshot(trace, reference)
    if snapshot:
        lines.append("%s: %s" % (head, snapshot))
    lines.extend(snapshot_differ)

    if mismatches:
        lines.append("FAIL %s: %d of %d words differ from the model" % (head, mismatches, max(len(order), len(received))))
        return False, lines
    if not received:
        lines.append("FAIL %s: no word judged" % head)
        return False, lines
    if problems:
        lines.append("FAIL %s: counters differ from the model" % head)
        return False, lines
    if snapshot_differ:
        lines.append("FAIL %s: %d of %d snapshot counters differ from the counts at its take" % (
            head, len(snapshot_differ), len(SNAPSHOT_COUNTERS)))
        return False, lines
    if snapshot_failure:
        lines.append("FAIL %s: %s" % (head, snapshot_failure))
        return False, lines
    if not after_take:
        lines.append("FAIL %s: no word after the take" % head)
        return False, lines
    if not shown:
        lines.append("FAIL %s: no choice of a sample in flight shows in a word" % head)
        return False, lines
    lines.append("PASS %s: %d words judged, %d after the take, %s" % (head, len(received), after_take, snapshot))
    return True, lines


def main():
    parser = argparse.ArgumentParser(
        description="Judge the trace of a live SHIFTS or CTRL change against the reference model.")
    parser.add_argument("trace")
    parser.add_argument("--name", default="shift_change")
    arguments = parser.parse_args()
    try:
        ok, lines = judge(read_trace(arguments.trace), arguments.name)
    except (OSError, TraceError, ArithmeticError, RuntimeError) as error:
        ok, lines = False, ["FAIL %s: %s" % (arguments.name, error)]
    for line in lines:
        print("shift_change: %s" % line)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
