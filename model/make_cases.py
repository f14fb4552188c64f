"""Test vector generator"""

import argparse
import cmath
import math
import random
import re
import sys
from pathlib import Path

from model import dmx_model, mbist
from model.coefficients import default_set

LINES = 2000
FULL_SCALE = 2047
SUBBAND_RATE_MHZ = 140.0
ADC_RATE_MHZ = 1120.0
COMMIT_CANDIDATES = range(1, 17)


class Case:
    def __init__(self, name, lines, coef, enables=0b111, delays=(0, 0, 0), coef2=None, commit_line=None,
                 start_line=None):
        self.name = name
        self.lines = lines
        self.coef = coef
        self.enables = enables
        self.delays = delays
        self.coef2 = coef2
        self.commit_line = commit_line
        self.start_line = start_line


def sections_from_package(path):
    text = Path(path).read_text()
    match = re.search(r"\bSECTIONS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"{path}: no SECTIONS parameter found")
    return int(match.group(1))


def regular_sync(t):
    return t % dmx_model.FRAME == 0


def clip(value):
    return max(-FULL_SCALE - 1, min(FULL_SCALE, int(round(value))))


def zero_coef(sections):
    return [[0] * sections for _ in range(dmx_model.BRANCHES)]


def random_coef(rng, sections):
    return [[0] * sections] + [[rng.randint(-512, 511) for _ in range(sections)] for _ in range(7)]


def tone_lines(tones, noise, rng, count=LINES):
    lines = []
    for t in range(count):
        lanes = []
        for j in range(dmx_model.LANES):
            n = 8 * t + j
            value = sum(amplitude * math.cos(2 * math.pi * frequency * n / ADC_RATE_MHZ + phase)
                        for frequency, amplitude, phase in tones)
            lanes.append(clip(value + rng.gauss(0, noise)))
        lines.append((regular_sync(t), True, lanes))
    return lines


# cases

def workload(sections):
    rng = random.Random(1)
    tones = [(rng.uniform(5, 555), rng.uniform(0.3, 1.0), rng.uniform(0, 2 * math.pi)) for _ in range(9)]
    scale = 0.45 * FULL_SCALE / math.sqrt(sum(a * a / 2 for _, a, _ in tones))
    tones = [(f, a * scale, p) for f, a, p in tones]
    return Case("workload", tone_lines(tones, 40, rng), default_set(sections), 0b111, (3, 128, 255))


TONE_FREQUENCIES = (150.0, 290.0, 430.0)

# Three tones at these phases peak at 2.094 times their amplitude, so 975 is
# the largest amplitude whose sum stays inside the 12-bit range.
TONE_PHASES = (0.0, 1.1868, 5.5152)
TONE_AMPLITUDE = 975


def tones(sections):
    rng = random.Random(2)
    spec = [(f, TONE_AMPLITUDE, p) for f, p in zip(TONE_FREQUENCIES, TONE_PHASES)]
    return Case("tones", tone_lines(spec, 0, rng), default_set(sections), 0b111, (0, 0, 0))


GAP_WORDS = [560, 700, 703, 1260, 1261, 1262, 1263, 1264, 1265, 1536]


def gaps(sections):
    rng = random.Random(3)
    spec = [(rng.uniform(5, 555), 500, rng.uniform(0, 2 * math.pi)) for _ in range(3)]
    lines = tone_lines(spec, 30, rng)
    for t in GAP_WORDS:
        sync, _, _ = lines[t]
        lines[t] = (sync, False, [rng.randint(-2048, 2047) for _ in range(dmx_model.LANES)])
    return Case("gaps", lines, default_set(sections), 0b111, (0, 255, 1))


# Lanes alternate between the full-scale codes, and the alternation breaks on
# the common lines for every lane and every few words for lanes 2 and 6.
SATURATION_BREAKS = (520, 1080, 1640)
SATURATION_RUNS = {2: 53, 6: 37}
SATURATION_FLIPS = (0, 1, 0, 0, 1, 0, 0, 1)


def saturation(sections):
    # A long alternation into section 1 at 511/512 leaves a state that turns
    # the next break into a peak of more than twice full scale. Branches 2 and
    # 6 use 448/512, which rings faster, so that they clamp at every break.
    coef = [[0] * sections]
    for n in range(1, dmx_model.BRANCHES):
        row = [448, -512, -512, 0x1FF] if n in (2, 6) else [0x1FF, -512, 0, 0]
        coef.append(row[:sections])
    lines = []
    for t in range(LINES):
        lanes = []
        for j in range(dmx_model.LANES):
            breaks = sum(t >= b for b in SATURATION_BREAKS)
            if j in SATURATION_RUNS:
                breaks += t // SATURATION_RUNS[j]
            high = (t + SATURATION_FLIPS[j] + breaks) % 2 == 0
            lanes.append(FULL_SCALE if high else -FULL_SCALE - 1)
        lines.append((regular_sync(t), True, lanes))
    return Case("saturation", lines, coef, 0b111, (0, 64, 9))


SYNC_LINES = [0, 256, 768, 900, 1156, 1420, 1676, 1932]


def syncs(sections):
    rng = random.Random(5)
    spec = [(rng.uniform(5, 555), 600, rng.uniform(0, 2 * math.pi)) for _ in range(3)]
    lines = [(t in SYNC_LINES, True, lanes) for t, (_, _, lanes) in enumerate(tone_lines(spec, 30, rng))]
    return Case("syncs", lines, default_set(sections), 0b111, (0, 37, 200))


def commit_dc(sections):
    coef2 = zero_coef(sections)
    for n in range(1, dmx_model.BRANCHES):
        coef2[n][0] = 256
    lines = [(regular_sync(t), True, [500] * dmx_model.LANES) for t in range(LINES)]
    return Case("commit_dc", lines, zero_coef(sections), 0b111, (0, 128, 255), coef2, 600)


def commit_random(sections):
    rng = random.Random(7)
    lines = [(regular_sync(t), True, [rng.randint(-1500, 1500) for _ in range(dmx_model.LANES)])
             for t in range(LINES)]
    return Case("commit_random", lines, default_set(sections), 0b111, (5, 77, 160),
                random_coef(rng, sections), 700)


# The self-test starts on line 1000, when every sub-band has been valid for
# some 500 lines, and the case ends 560 lines after valid returns at the
# largest delay. The take S is the third or the fourth clk edge after the
# fab_clk edge that ends the write, which the testbench finds from the ports.
SELF_TEST_LINE = 1000
SELF_TEST_LINES = SELF_TEST_LINE + 5 + mbist.FIRST_FUNCTIONAL + dmx_model.READ_DELAY + 255 + 560
SELF_TEST_DELAYS = (0, 37, 255)


def self_test(sections):
    rng = random.Random(9)
    spec = [(rng.uniform(5, 555), 450, rng.uniform(0, 2 * math.pi)) for _ in range(4)]
    return Case("mbist", tone_lines(spec, 60, rng, SELF_TEST_LINES), default_set(sections), 0b111,
                SELF_TEST_DELAYS, start_line=SELF_TEST_LINE)


CASES = {
    "workload": workload,
    "tones": tones,
    "gaps": gaps,
    "saturation": saturation,
    "syncs": syncs,
    "commit_dc": commit_dc,
    "commit_random": commit_random,
    "mbist": self_test,
}


# checks on the results

def rotation(ports, subband):
    values = [complex(p[subband][0], p[subband][1]) for p in ports if p[subband][2]]
    step = 2 * math.pi * (TONE_FREQUENCIES[subband] - SUBBAND_RATE_MHZ * (subband + 1)) / SUBBAND_RATE_MHZ
    positive = abs(sum(z * cmath.exp(-1j * step * t) for t, z in enumerate(values)))
    negative = abs(sum(z * cmath.exp(1j * step * t) for t, z in enumerate(values)))
    turn = sum(values[t + 1] * values[t].conjugate() for t in range(len(values) - 1))
    return len(values), positive, negative, turn


def check_tones(ports):
    failures = 0
    for k in range(dmx_model.SUBBANDS):
        count, positive, negative, turn = rotation(ports, k)
        if count < 1000:
            print(f"  tones: sub-band {k} has {count} valid samples, expected at least 1000")
            failures += 1
            continue
        expected = 2 * math.pi * 10.0 / SUBBAND_RATE_MHZ
        angle = cmath.phase(turn)
        suppression = 20 * math.log10(positive / max(negative, 1e-9))
        amplitude = positive / count
        ok = abs(angle - expected) < 0.02 and suppression > 30
        print(f"  tones: sub-band {k} turns {math.degrees(angle):+.2f} deg per sample "
              f"(expected {math.degrees(expected):+.2f}), -10 MHz image {suppression:.1f} dB down, "
              f"amplitude {amplitude:.0f} {'ok' if ok else 'FAIL'}")
        failures += not ok
    return failures


def visible(model, ports, clamped):
    # count samples that reach sub-band k's ports while valid and pass the test
    hits = [set() for _ in range(dmx_model.SUBBANDS)]
    for edge, row in enumerate(ports):
        for k, (_, _, valid, _) in enumerate(row):
            if valid:
                sample = model.samples[model.port_sample(edge, k)]
                if clamped(sample, k):
                    hits[k].add(sample.index)
    return [len(h) for h in hits]


def check_saturation(model, ports):
    sections = visible(model, ports, lambda sample, k: sample.section_clamps > 0)
    outputs = visible(model, ports, lambda sample, k: sample.output_clamps[k] > 0)
    ok = sum(sections) > 0 and sum(outputs) > 0
    print(f"  saturation: samples on the ports with a sat14 clamp {sections}, "
          f"with a sat16 clamp in their own sub-band {outputs} {'ok' if ok else 'FAIL'}")
    return 0 if ok else 1


def self_test_window(take, delay):
    """Edges after which a sub-band's ports are low because of a self-test taken at edge take."""
    return take + 4, take + mbist.FIRST_FUNCTIONAL + dmx_model.READ_DELAY + delay


def check_self_test(case, ports, sections):
    # With the test taken two cycles after the write line, the ports must
    # equal the run without it, except low from S + 4 until valid returns.
    failures = 0
    take = case.start_line + 3
    model, tested = dmx_model.run(sections, case.coef, case.lines, case.enables, case.delays, self_tests=(take,))
    for k in range(dmx_model.SUBBANDS):
        low_from, back_at = self_test_window(take, case.delays[k])
        differ = [t for t in range(len(ports)) if tested[t][k] != ports[t][k]]
        blank = all(tested[t][k] == (0, 0, False, False) for t in range(low_from, back_at))
        ok = blank and differ and differ[0] == low_from and differ[-1] == back_at - 1 and ports[back_at][k][2]
        starts = [t for t in range(back_at, len(ports)) if tested[t][k][3]]
        first_start = model.port_sample(starts[0], k) if starts else None
        print(f"  self-test taken at {take}: sb{k} low on lines {low_from} to {back_at - 1} "
              f"({back_at - low_from} cycles), first start after it shows sample {first_start} "
              f"{'ok' if ok else 'FAIL'}")
        failures += not ok
    return failures


# files and summary

def valid_intervals(ports, subband):
    intervals = []
    start = None
    for t, row in enumerate(ports):
        if row[subband][2] and start is None:
            start = t
        if not row[subband][2] and start is not None:
            intervals.append((start, t - 1))
            start = None
    if start is not None:
        intervals.append((start, len(ports) - 1))
    return intervals


def summarize(case, model, ports, sections):
    for k in range(dmx_model.SUBBANDS):
        intervals = valid_intervals(ports, k)
        shown = ", ".join(f"{a}-{b}" for a, b in intervals) or "never"
        print(f"  sb{k} (d = {case.delays[k]}): valid lines {shown}")

        latencies, distances = set(), set()
        for edge, row in enumerate(ports):
            if row[k][3]:
                write_edge = edge - dmx_model.READ_DELAY - case.delays[k]
                sample = model.written[write_edge]
                if case.lines[sample][0]:
                    latencies.add(write_edge - sample)
                    distances.add(edge - sample)
        if latencies:
            print(f"      write latency {sorted(latencies)}, frame_sync to sb{k}_start {sorted(distances)} edges")
    for edge, event in model.timing.events:
        print(f"  {event} at line {edge}")
    realigned = model.buffers[0].realignments
    print(f"  realignments at write edges {realigned}")


def remove_case_files(directory, name):
    for path in directory.glob(f"{name}.*.hex"):
        path.unlink()


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def generate(case, directory, sections):
    remove_case_files(directory, case.name)
    coef_lines = dmx_model.coef_lines(case.coef, sections)
    write_lines(directory / f"{case.name}.coef.hex", coef_lines)
    write_lines(directory / f"{case.name}.set.hex",
                [f"{case.enables:x}"] + [f"{d:02x}" for d in case.delays])
    write_lines(directory / f"{case.name}.in.hex", [dmx_model.input_line(*line) for line in case.lines])

    if case.coef2 is None:
        model, ports = dmx_model.run(sections, case.coef, case.lines, case.enables, case.delays)
        write_lines(directory / f"{case.name}.out.hex", [dmx_model.output_line(p) for p in ports])
        if case.start_line is not None:
            write_lines(directory / f"{case.name}.start.hex", [f"{case.start_line:04x}"])
        return model, ports

    write_lines(directory / f"{case.name}.coef2.hex", dmx_model.coef_lines(case.coef2, sections))
    write_lines(directory / f"{case.name}.sw.hex", [f"{case.commit_line:04x}"])
    first = None
    distinct = set()
    for d in COMMIT_CANDIDATES:
        switch = case.commit_line + d
        model, ports = dmx_model.run(sections, case.coef, case.lines, case.enables, case.delays,
                                     case.coef2, switch)
        lines = [dmx_model.output_line(p) for p in ports]
        distinct.add(hash(tuple(lines)))
        write_lines(directory / f"{case.name}.out_{d:02d}.hex", lines)
        if first is None:
            first = (model, ports)
    print(f"  {len(COMMIT_CANDIDATES)} commit candidates, {len(distinct)} distinct")
    return first


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vectors to tests/cases.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--sections", type=int, help="default: read from rtl/dmx_pkg.sv")
    parser.add_argument("--package", default="rtl/dmx_pkg.sv")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args(argv)

    sections = args.sections if args.sections is not None else sections_from_package(args.package)
    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {unknown}")

    directory = Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "sections.hex", [f"{sections:x}"])
    print(f"SECTIONS = {sections}, latency {dmx_model.latency(sections)} edges, writing {directory}")

    failures = 0
    for name in names:
        case = CASES[name](sections)
        print(f"{name}: {len(case.lines)} lines")
        model, ports = generate(case, directory, sections)
        summarize(case, model, ports, sections)
        if name == "tones":
            failures += check_tones(ports)
        if name == "saturation":
            failures += check_saturation(model, ports)
        if case.start_line is not None:
            failures += check_self_test(case, ports, sections)

    print("generator checks:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
