"""Ialomita-DMX reference model"""

import argparse
import sys
from pathlib import Path

from model import mbist

LANES = 8
BRANCHES = 8
SUBBANDS = 3
SAMPLE_BITS = 12
STATE_BITS = 14
COEF_BITS = 10
OUT_BITS = 16
MAX_SECTIONS = 4
REVISIONS = ("A", "B")
FRAME = 256
RING = 512
TWIDDLE = 181

# A sample written at edge W is on the ports after edge W + READ_DELAY + d.
READ_DELAY = 258

# The valid rule looks at the clean counter two edges before the port edge.
VALID_LOOKBACK = 2
VALID_COUNT = 257

# The self-test hold is high after edges S + 1 to S + 5126, so each frame
# buffer holds its clean count at zero at edges S + 2 to S + 5127, and the
# writes at those edges are lost.
HOLD_FIRST = mbist.HOLD_FROM + 1
HOLD_LAST = mbist.END + 1


def latency(sections):
    return 2 * sections + 4


def port_distance(sections, delay):
    return latency(sections) + READ_DELAY + delay


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def section_step(coef, x, x_prev, y_prev):
    total = coef * (x - y_prev) + 512 * x_prev + 256
    return saturate(total >> 9, STATE_BITS)


def round_output(total):
    return saturate((total + 128) >> 8, OUT_BITS)


def transform(y):
    d = [y[n] - y[n + 4] for n in range(4)]
    s = [y[n] + y[n + 4] for n in range(4)]
    sums = [
        (256 * d[0] + TWIDDLE * (d[1] - d[3]), 256 * d[2] + TWIDDLE * (d[1] + d[3])),
        (256 * (s[0] - s[2]), 256 * (s[1] - s[3])),
        (256 * d[0] - TWIDDLE * (d[1] - d[3]), -256 * d[2] + TWIDDLE * (d[1] + d[3])),
    ]
    bins = []
    clamps = []
    for real, imag in sums:
        i, clamp_i = round_output(real)
        q, clamp_q = round_output(imag)
        bins.append((i, q))
        clamps.append(clamp_i + clamp_q)
    return bins, clamps


class FrameTiming:
    def __init__(self):
        self.position = 0
        self.locked = False
        self.sync_error = False
        self.sync_missed = False
        self.events = []

    def capture(self, edge, frame_sync):
        advanced = (self.position + 1) % FRAME
        if frame_sync:
            if self.locked and advanced != 0:
                self.sync_error = True
                self.events.append((edge, "SYNC_ERROR"))
            self.locked = True
            self.position = 0
        else:
            self.position = advanced
            if self.locked and advanced == 0:
                self.sync_missed = True
                self.events.append((edge, "SYNC_MISSED"))
        return self.position == 0


class CoefCommit:
    def __init__(self, sections, revision, take=None, drop=None):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not one of {', '.join(REVISIONS)}")
        self.sections = sections
        self.revision = revision
        self.take = take
        self.drop = drop
        self.pending = False
        self.trace = []
        self.load = None
        self.acknowledge = None

    def request(self, cycle):
        # the synchronized request, high from the take until the drop
        if self.take is None or cycle < self.take:
            return False
        return self.drop is None or cycle < self.drop

    def step(self, cycle, frame_next):
        # Return the switch sample when coef_load is high in this cycle.
        self.trace.append(self.pending)
        load = False
        if self.revision == "A":
            load = self.take is not None and cycle == self.take + 1
        elif self.pending and self.request(cycle):
            load = frame_next
            self.pending = not frame_next
        else:
            self.pending = False
        if cycle == self.take:
            self.pending = self.revision == "B"
        if not load:
            return None
        self.load = cycle

        # The acknowledge follows the last flop of the load line. Revision B
        # holds it clear once the request has dropped.
        line_end = cycle + 2 * self.sections - 1
        if self.revision == "A" or self.request(line_end):
            self.acknowledge = line_end + 1
        return cycle + 1


class FilterBank:
    def __init__(self, sections, coef, coef2=None, switch=None):
        self.sections = sections
        self.coef = coef
        self.coef2 = coef2
        self.switch = switch
        self.x_prev = [[0] * sections for _ in range(BRANCHES)]
        self.y_prev = [[0] * sections for _ in range(BRANCHES)]
        self.branch0 = [0] * sections
        self.section_clamps = 0

    def active_set(self, sample):
        if self.coef2 is not None and self.switch is not None and sample >= self.switch:
            return self.coef2
        return self.coef

    def step(self, sample, word, previous_word):
        coef = self.active_set(sample)
        clamps = 0

        # delay branch 0
        self.branch0.append(2 * word[0])
        outputs = [self.branch0.pop(0)]

        # filter branches 1 to 7
        for n in range(1, BRANCHES):
            x = 2 * previous_word[LANES - n]
            for s in range(self.sections):
                y, clamp = section_step(coef[n][s], x, self.x_prev[n][s], self.y_prev[n][s])
                clamps += clamp
                self.x_prev[n][s] = x
                self.y_prev[n][s] = y
                x = y
            outputs.append(x)

        self.section_clamps += clamps
        return outputs, clamps


class FrameBuffer:
    def __init__(self, enabled, delay):
        self.enabled = enabled
        self.delay = delay
        self.address = RING - 1
        self.count = 0
        self.values = {}
        self.addresses = {}
        self.counts = {}
        self.realignments = []

    def write(self, edge, value, marker, clean, hold=False):
        advanced = (self.address + 1) % RING
        if marker:
            address = ((self.address >> 8) ^ 1) << 8
        else:
            address = advanced
        realigned = address != advanced
        if realigned:
            self.realignments.append(edge)
        self.address = address

        if not self.enabled or not clean or realigned or hold:
            self.count = 0
        else:
            self.count += 1

        self.values[edge] = None if hold else value
        self.addresses[edge] = address
        self.counts[edge] = self.count

    def port(self, edge):
        written = edge - READ_DELAY - self.delay
        valid = self.enabled and self.counts.get(edge - VALID_LOOKBACK, 0) >= VALID_COUNT + self.delay
        if not valid:
            return 0, 0, False, False
        if self.values[written] is None:
            raise AssertionError(f"the write at edge {written}, which the self-test took, reached the ports")
        i, q = self.values[written]
        start = self.addresses[written] % FRAME == 0
        return i, q, True, start


class Sample:
    __slots__ = ("index", "bins", "marker", "clean", "section_clamps", "output_clamps")

    def __init__(self, index, bins, marker, clean, section_clamps=0, output_clamps=(0, 0, 0)):
        self.index = index
        self.bins = bins
        self.marker = marker
        self.clean = clean
        self.section_clamps = section_clamps
        self.output_clamps = output_clamps


class Model:
    def __init__(self, sections, coef, enables=0b111, delays=(0, 0, 0), coef2=None, switch=None,
                 revision="A", take=None, drop=None, self_tests=()):
        if not 2 <= sections <= MAX_SECTIONS:
            raise ValueError(f"SECTIONS {sections} outside 2 to {MAX_SECTIONS}")
        if switch is not None and take is not None:
            raise ValueError("give either the switch sample or the take cycle, not both")
        if revision == "B" and switch is not None:
            raise ValueError("revision B finds the switch sample from the take cycle")
        self.sections = sections
        self.depth = latency(sections)
        self.timing = FrameTiming()
        self.commit = CoefCommit(sections, revision, take, drop)
        self.bank = FilterBank(sections, coef, coef2, switch)
        self.buffers = [FrameBuffer(bool(enables >> k & 1), delays[k]) for k in range(SUBBANDS)]
        self.self_tests = tuple(self_tests)
        self.edge = 0
        self.previous_word = [0] * LANES
        self.valid_history = []
        self.pipeline = []
        self.samples = []
        self.written = {}

    def clean(self, sample):
        first = sample - 1 - self.sections
        if first < 0:
            return False
        return all(self.valid_history[first:sample])

    def step(self, frame_sync, adc_valid, lanes):
        edge = self.edge

        # capture the word, zeroed when not valid
        word = list(lanes) if adc_valid else [0] * LANES
        marker = self.timing.capture(edge, frame_sync)
        self.valid_history.append(bool(adc_valid))

        # decide the coefficient load of this cycle
        switch = self.commit.step(edge, self.timing.position == FRAME - 1)
        if switch is not None:
            self.bank.switch = switch

        # filter and transform sample k = edge
        branches, section_clamps = self.bank.step(edge, word, self.previous_word)
        self.previous_word = word
        bins, output_clamps = transform(branches)
        sample = Sample(edge, bins, marker, self.clean(edge), section_clamps, output_clamps)
        self.samples.append(sample)
        self.pipeline.append(sample)

        # write sample edge - latency to the frame buffers
        if len(self.pipeline) > self.depth:
            written = self.pipeline.pop(0)
        else:
            written = Sample(edge - self.depth, [(0, 0)] * SUBBANDS, False, False)
        self.written[edge] = written.index
        hold = self.held(edge)
        for k, buffer in enumerate(self.buffers):
            buffer.write(edge, written.bins[k], written.marker, written.clean, hold)

        ports = [buffer.port(edge) for buffer in self.buffers]
        self.edge += 1
        return ports

    def held(self, edge):
        # the self-test owns the frame-buffer macros at this edge
        return any(take + HOLD_FIRST <= edge <= take + HOLD_LAST for take in self.self_tests)

    def port_sample(self, edge, subband):
        # find the sample on sub-band k's ports after this edge
        write_edge = edge - READ_DELAY - self.buffers[subband].delay
        return self.written.get(write_edge)


def run(sections, coef, lines, enables=0b111, delays=(0, 0, 0), coef2=None, switch=None,
        revision="A", take=None, drop=None, self_tests=()):
    model = Model(sections, coef, enables, delays, coef2, switch, revision, take, drop, self_tests)
    ports = [model.step(*line) for line in lines]
    return model, ports


# hex files shared with the testbench

def coef_lines(coef, sections):
    lines = []
    for n in range(1, BRANCHES):
        for s in range(MAX_SECTIONS):
            value = coef[n][s] if s < sections else 0
            lines.append(f"{value & 0x3FF:03x}")
    return lines


def read_coef(path, sections):
    values = [int(line, 16) for line in Path(path).read_text().split()]
    if len(values) != (BRANCHES - 1) * MAX_SECTIONS:
        raise ValueError(f"{path}: {len(values)} lines, expected 28")
    coef = [[0] * sections]
    for n in range(1, BRANCHES):
        row = values[MAX_SECTIONS * (n - 1):MAX_SECTIONS * n]
        if any(row[sections:]):
            raise ValueError(f"{path}: branch {n} has a coefficient beyond section {sections}")
        coef.append([to_signed(value, COEF_BITS) for value in row[:sections]])
    return coef


def input_line(frame_sync, adc_valid, lanes):
    data = 0
    for j, lane in enumerate(lanes):
        data |= (lane & 0xFFF) << (SAMPLE_BITS * j)
    return f"{(int(frame_sync) << 97) | (int(adc_valid) << 96) | data:025x}"


def parse_input(text):
    value = int(text, 16)
    lanes = [to_signed(value >> (SAMPLE_BITS * j), SAMPLE_BITS) for j in range(LANES)]
    return bool(value >> 97 & 1), bool(value >> 96 & 1), lanes


def output_line(ports):
    value = 0
    flags = 0
    for k, (i, q, valid, start) in enumerate(ports):
        value |= (i & 0xFFFF) << (32 * k)
        value |= (q & 0xFFFF) << (32 * k + 16)
        flags |= (int(valid) | int(start) << 1) << (2 * k)
    return f"{flags << 96 | value:026x}"


def read_case(directory, name, sections):
    directory = Path(directory)
    setting = [int(line, 16) for line in (directory / f"{name}.set.hex").read_text().split()]
    coef = read_coef(directory / f"{name}.coef.hex", sections)
    lines = [parse_input(line) for line in (directory / f"{name}.in.hex").read_text().split()]
    coef2_path = directory / f"{name}.coef2.hex"
    coef2 = read_coef(coef2_path, sections) if coef2_path.exists() else None
    return coef, coef2, setting[0], tuple(setting[1:4]), lines


def check_case(directory, name, sections, revision="A"):
    coef, coef2, enables, delays, lines = read_case(directory, name, sections)
    directory = Path(directory)
    if coef2 is None:
        expected = {None: directory / f"{name}.out.hex"}
    else:
        start = int((directory / f"{name}.sw.hex").read_text().split()[0], 16)
        expected = {start + d: directory / f"{name}.out_{d:02d}.hex" for d in range(1, 17)}

    # The vectors place revision A's switch, two cycles after the take. Revision B
    # moves it to a frame start, which they do not cover.
    if coef2 is not None and revision == "B":
        switches = set()
        for switch in expected:
            model, _ = run(sections, coef, lines, enables, delays, coef2, revision="B", take=switch - 2)
            switches.add(model.bank.switch)
        print(f"{name}: revision B switches at sample {', '.join(map(str, sorted(switches)))}; "
              "no committed vector covers it")
        return 1

    failures = 0
    for switch, path in expected.items():
        _, ports = run(sections, coef, lines, enables, delays, coef2, switch)
        want = path.read_text().split()
        got = [output_line(p) for p in ports]
        if len(want) != len(got):
            print(f"{path.name}: {len(want)} lines, model gives {len(got)}")
            failures += 1
            continue
        bad = [t for t in range(len(got)) if got[t] != want[t]]
        if bad:
            print(f"{path.name}: {len(bad)} lines differ, first at line {bad[0]}")
            failures += 1
        else:
            print(f"{path.name}: {len(got)} lines match")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the model on the vectors of a case and compare.")
    parser.add_argument("cases", nargs="+", help="case names in the vector folder")
    parser.add_argument("--dir", default="tests/cases")
    parser.add_argument("--sections", type=int)
    parser.add_argument("--revision", choices=REVISIONS, default="A")
    args = parser.parse_args(argv)

    sections = args.sections
    if sections is None:
        sections = int((Path(args.dir) / "sections.hex").read_text().split()[0], 16)
    failures = sum(check_case(args.dir, name, sections, args.revision) for name in args.cases)
    print("model check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
