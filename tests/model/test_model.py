"""Reference model self-test"""

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import dmx_model, make_cases, mbist  # noqa: E402
from model.coefficients import default_set  # noqa: E402


def quiet_lines(count, sync_every=256):
    return [(t % sync_every == 0, True, [0] * 8) for t in range(count)]


def zero_coef(sections):
    return [[0] * sections for _ in range(8)]


def test_section_by_hand():
    # (300 (1000 - 500) - 512 * 200 + 256) / 512 = 47856 / 512 = 93.47
    assert dmx_model.section_step(300, 1000, -200, 500) == (93, False)

    # (100 (-3000 - 7000) + 512 * 50 + 256) / 512 = -974144 / 512 = -1902.6
    assert dmx_model.section_step(100, -3000, 50, 7000) == (-1903, False)

    # 511 * 16383 + 512 * 8191 + 256 is far above the 14-bit range
    assert dmx_model.section_step(511, 8191, 8191, -8192) == (8191, True)
    assert dmx_model.section_step(-512, 8191, -8192, -8192) == (-8192, True)


def test_commit_needs_one_set_per_sample():
    # Steady 1000 through a = 0 switching to a = 256 stays 1000 when the
    # whole sample uses one set. Taking the feed-forward term with the old a
    # and the loop term with the new a gives 500.
    old, new, x = 0, 256, 1000
    assert dmx_model.section_step(old, x, x, x)[0] == x
    assert dmx_model.section_step(new, x, x, x)[0] == x
    mixed = (old * x + 512 * x + 256 - new * x) >> 9
    assert mixed == 500


def test_transform_by_hand():
    y = [100, 200, -300, 50, 0, -100, 400, 25]
    bins, clamps = dmx_model.transform(y)

    # d = 100, 300, -700, 25 and s = 100, 100, 100, 75
    # bin 1: (256 * 100 + 181 * 275 + 128) / 256 = 294.9, (-179200 + 181 * 325 + 128) / 256 = -469.7
    # bin 2: 0 and 256 * 25 / 256 = 25
    # bin 3: (25600 - 49775 + 128) / 256 = -93.9, (179200 + 58825 + 128) / 256 = 930.3
    assert bins == [(294, -470), (0, 25), (-94, 930)]
    assert clamps == [0, 0, 0]

    for l, (i, q) in enumerate(bins, start=1):
        exact = sum(y[n] * cmath.exp(2j * math.pi * n * l / 8) for n in range(8))
        assert abs(i - exact.real) <= 1 and abs(q - exact.imag) <= 1, (l, exact)


def test_transform_clamp():
    rails = [8191, 8191, 0, -8192, -8192, -8192, 0, 8191]
    bins, clamps = dmx_model.transform(rails)
    assert bins[0][0] == 32767 and clamps[0] == 1


def test_latency():
    for sections in (2, 3, 4):
        assert dmx_model.latency(sections) == 2 * sections + 4
        assert dmx_model.latency(sections) <= 9 + sections


def test_impulse_by_hand():
    # An impulse of 1000 on lane 7 of word 300 is branch 1's sample 301 (2000).
    # Section 1 at a = 300 gives (600000 + 256) / 512 = 1172.4,
    # (-351600 + 1024000 + 256) / 512 = 1313.8 and (-393900 + 256) / 512 = -768.8,
    # and later sections at a = 0 each delay it by one branch sample.
    for sections in (2, 3, 4):
        coef = zero_coef(sections)
        coef[1][0] = 300
        lines = quiet_lines(1000)
        lines[300] = (False, True, [0] * 7 + [1000])
        delays = (0, 17, 255)
        model, ports = dmx_model.run(sections, coef, lines, 0b111, delays)

        branch = {301 + sections - 1 + m: value for m, value in enumerate((1172, 1313, -769))}
        for sample, y1 in branch.items():
            expected = [((181 * y1 + 128) >> 8, (181 * y1 + 128) >> 8),
                        (0, y1),
                        ((-181 * y1 + 128) >> 8, (181 * y1 + 128) >> 8)]
            for k in range(3):
                line = sample + 2 * sections + 4 + 258 + delays[k]
                i, q, valid, start = ports[line][k]
                assert valid and (i, q) == expected[k], (sections, sample, k, ports[line][k], expected[k])
        first = 301 + sections - 1 + 2 * sections + 4 + 258
        assert [ports[first + delays[k]][k][:2] for k in range(3)] == [(829, 829), (0, 1172), (-829, 829)]


def test_port_delay():
    # With every branch a pure delay, lane 0 of word t0 leaves every sub-band
    # as (2v, 0) on line t0 + SECTIONS + latency + 258 + d and nowhere else.
    for sections in (2, 3, 4):
        for delays in ((0, 1, 2), (255, 254, 128)):
            lines = quiet_lines(1200)
            t0 = 300
            lines[t0] = (False, True, [-37] + [0] * 7)
            model, ports = dmx_model.run(sections, zero_coef(sections), lines, 0b111, delays)
            for k in range(3):
                line = t0 + sections + 2 * sections + 4 + 258 + delays[k]
                hits = [t for t in range(len(ports)) if ports[t][k][:2] != (0, 0)]
                assert hits == [line], (sections, delays, k, hits, line)
                assert ports[line][k] == (-74, 0, True, False)


def test_valid_and_start():
    # Sample SECTIONS + 1 is the first clean one. It is written on edge
    # 3 SECTIONS + 5, so valid rises on line 3 SECTIONS + 263 + d, and
    # sbk_start follows every frame_sync by 2 SECTIONS + 262 + d.
    for sections in (2, 3, 4):
        distances = []
        for delay in (0, 255):
            lines = quiet_lines(1400)
            model, ports = dmx_model.run(sections, zero_coef(sections), lines, 0b111, (delay,) * 3)
            column = [p[0] for p in ports]
            first = next(t for t, p in enumerate(column) if p[2])
            assert first == 3 * sections + 263 + delay, (sections, delay, first)
            assert all(p[2] for p in column[first:])
            starts = [t for t, p in enumerate(column) if p[3]]
            assert starts and all((t - (2 * sections + 262 + delay)) % 256 == 0 for t in starts), starts
            distances.append(starts[0] - 256 * ((starts[0] - 2 * sections - 262 - delay) // 256))
        assert distances[1] - distances[0] == 255


def test_disabled_subband():
    lines = quiet_lines(900)
    model, ports = dmx_model.run(3, default_set(3), lines, 0b101, (0, 0, 0))
    assert not any(p[1][2] or p[1][3] for p in ports)
    assert any(p[0][2] for p in ports) and any(p[2][2] for p in ports)


def test_invalid_words_enter_as_zero():
    rng = random.Random(11)
    lines = [(t % 256 == 0, True, [rng.randint(-2048, 2047) for _ in range(8)]) for t in range(800)]
    noisy = list(lines)
    for t in (400, 401, 650):
        noisy[t] = (lines[t][0], False, [rng.randint(-2048, 2047) for _ in range(8)])
        lines[t] = (lines[t][0], False, [0] * 8)
    _, clean_ports = dmx_model.run(3, default_set(3), lines)
    _, noisy_ports = dmx_model.run(3, default_set(3), noisy)
    assert clean_ports == noisy_ports


def test_sync_events():
    syncs = {0, 256, 700, 956, 1220}
    lines = [(t in syncs, True, [0] * 8) for t in range(1300)]
    model, _ = dmx_model.run(3, default_set(3), lines)
    assert model.timing.events == [(512, "SYNC_MISSED"), (700, "SYNC_ERROR"),
                                   (1212, "SYNC_MISSED"), (1220, "SYNC_ERROR")]
    latency = dmx_model.latency(3)
    assert model.buffers[0].realignments == [latency, 700 + latency, 1220 + latency]


def commit_run(take, drop=None, syncs=None, revision="B"):
    sections = 3
    lines = quiet_lines(1400) if syncs is None else [(t in syncs, True, [0] * 8) for t in range(1400)]
    coef2 = [[1] * sections for _ in range(8)]
    model, _ = dmx_model.run(sections, zero_coef(sections), lines, coef2=coef2, revision=revision,
                             take=take, drop=drop)
    return model


def test_revision_a_switches_after_take():
    model = commit_run(600, revision="A")
    assert model.bank.switch == 602
    assert model.commit.acknowledge == 601 + 5 + 1


def test_revision_b_loads_at_frame_start():
    # word 768 is the next position 0 after the take at position 88
    model = commit_run(600)
    assert model.bank.switch == 768
    assert model.commit.load == 767
    assert model.commit.trace[601:768] == [True] * 167
    assert model.commit.acknowledge == 767 + 5 + 1


def test_revision_b_take_at_frame_start_waits():
    model = commit_run(767)
    assert model.bank.switch == 1024


def test_revision_b_drop_cancels():
    model = commit_run(600, drop=700)
    assert model.bank.switch is None
    assert model.commit.acknowledge is None
    assert not any(model.commit.trace[701:])


def test_revision_b_drop_inside_window_loads_whole():
    # the request is still seen high in the load cycle, so the load runs
    model = commit_run(600, drop=768)
    assert model.bank.switch == 768
    assert model.commit.acknowledge is None


def test_revision_b_realignment_restarts_wait():
    # a sync at word 700 moves the frame start from 768 to 956
    model = commit_run(600, syncs={0, 256, 512, 700, 956, 1212})
    assert model.bank.switch == 956


def self_test_lines(count):
    rng = random.Random(13)
    return [(t % 256 == 0, True, [rng.randint(-2048, 2047) for _ in range(8)]) for t in range(count)]


def test_self_test_outputs():
    # Taken at S, the test holds the clean count at zero from S + 2 to
    # S + 5127, so the ports are low after edges S + 4 to S + 5385 + d and
    # equal to the run without the test before and after.
    lines = self_test_lines(7000)
    take = 700
    delays = (0, 37, 255)
    _, plain = dmx_model.run(3, default_set(3), lines, 0b111, delays)
    model, tested = dmx_model.run(3, default_set(3), lines, 0b111, delays, self_tests=(take,))
    for k, delay in enumerate(delays):
        differ = [t for t in range(len(lines)) if plain[t][k] != tested[t][k]]
        assert differ[0] == take + 4 and differ[-1] == take + 5385 + delay, (k, differ[0], differ[-1])
        assert all(tested[t][k] == (0, 0, False, False) for t in range(take + 4, take + 5386 + delay))
        assert all(plain[t][k][2] for t in range(take, take + 5386 + delay + 1))
        assert make_cases.self_test_window(take, delay) == (take + 4, take + 5386 + delay)

        # the first start after the return marks the first frame start written at or after S + 5128
        first = next(t for t in range(take + 5386 + delay, len(lines)) if tested[t][k][3])
        written = first - dmx_model.READ_DELAY - delay
        frame_writes = [model.written[e] for e in range(take + 5128, written + 1) if lines[model.written[e]][0]]
        assert written >= take + 5128 and frame_writes == [model.written[written]], (k, written, frame_writes)


def test_self_test_with_disabled_and_late_enable():
    # A sub-band enabled during the test counts from the end of the hold like any other.
    lines = self_test_lines(6200)
    _, tested = dmx_model.run(3, default_set(3), lines, 0b101, (0, 0, 9), self_tests=(300,))
    assert not any(row[1][2] for row in tested)
    assert next(t for t in range(304, 6200) if tested[t][2][2]) == 300 + 5386 + 9


def test_march_sequence():
    steps = list(mbist.operations())
    assert len(steps) == mbist.OPERATIONS == 5120
    assert [step[0] for step in steps] == list(range(5120))
    firsts = {}
    for n, background, element, address, write, value in steps:
        firsts.setdefault((background, element), (n % 2560, address, write, value))
    assert firsts[(0, 0)] == (0, 0, True, 0)
    assert firsts[(0, 1)] == (256, 0, False, 0)
    assert firsts[(0, 2)] == (768, 0, False, 1)
    assert firsts[(0, 3)] == (1280, 255, False, 0)
    assert firsts[(0, 4)] == (1792, 255, False, 1)
    assert firsts[(1, 5)] == (2304, 0, False, 0)
    assert steps[257][2:] == (1, 0, True, 1)
    assert mbist.END == mbist.OPERATIONS + mbist.RESULT_EDGE


def test_march_patterns():
    assert mbist.pattern(32, 0, 7, 1) == 0xFFFF_FFFF
    assert mbist.pattern(48, 0, 7, 0) == 0
    assert mbist.pattern(32, 1, 0, 1) == 0x5555_5555
    assert mbist.pattern(32, 1, 1, 1) == 0xAAAA_AAAA
    assert mbist.pattern(48, 1, 0, 0) == 0xAAAA_AAAA_AAAA


def test_march_clean_memories():
    result = mbist.run()
    assert result.flags == 0 and result.first is None and result.first_register() == 0


def test_march_stuck_bits_by_hand():
    # A bit stuck at 1 fails the first read of element 1, one stuck at 0 the
    # read of element 2 after element 1 has written 1.
    result = mbist.run({4: [mbist.StuckBit(9, 31, 1)]})
    assert result.flags == 1 << 4 and result.first == (4, 9, 1, 0)
    result = mbist.run({8: [mbist.StuckBit(9, 47, 0)]})
    assert result.flags == 1 << 8 and result.first == (8, 9, 2, 0)
    assert result.first_register() == 0x1_8209


def test_march_alias_by_hand():
    # Element 1 writes 1 to the lower address, which the higher one then reads.
    result = mbist.run({1: [mbist.Alias(200, 20)]})
    assert result.first == (1, 200, 1, 0)


def test_march_coupling_by_hand():
    # A rise in word 100 that forces word 50 to 0 is read by element 2. A rise
    # of bit 4 that forces bit 5 of the same word to 1 is masked by the solid
    # background and found in the checkerboard.
    result = mbist.run({0: [mbist.Coupling(100, 3, 1, 50, 3, 0)]})
    assert result.first == (0, 50, 2, 0)
    result = mbist.run({6: [mbist.Coupling(77, 4, 1, 77, 5, 1)]})
    assert result.first is not None and result.first[3] == 1, result.first


def test_march_lowest_macro_first():
    result = mbist.run({7: [mbist.StuckBit(3, 0, 1)], 2: [mbist.StuckBit(3, 1, 1)]})
    assert result.flags == 1 << 7 | 1 << 2 and result.first == (2, 3, 1, 0)
    result = mbist.run({1: [mbist.StuckBit(9, 3, 0)], 9: [mbist.StuckBit(250, 3, 1)]})
    assert result.first == (9, 250, 1, 0)


def test_fault_cases_detected():
    for name, faults in mbist.FAULT_CASES.items():
        result = mbist.run(faults)
        assert result.flags == sum(1 << m for m in faults), name
        assert result.first is not None and result.first[0] in faults, name


def test_tone_check_rejects_conjugate():
    case = make_cases.tones(3)
    _, ports = dmx_model.run(3, case.coef, case.lines, case.enables, case.delays)
    assert make_cases.check_tones(ports) == 0
    conjugate = [[(i, -q, v, s) for i, q, v, s in row] for row in ports]
    assert make_cases.check_tones(conjugate) == 3


def test_saturation_check_rejects_quiet_case():
    case = make_cases.saturation(3)
    model, ports = dmx_model.run(3, case.coef, case.lines, case.enables, case.delays)
    assert make_cases.check_saturation(model, ports) == 0
    model, ports = dmx_model.run(3, default_set(3), case.lines[:600], case.enables, case.delays)
    assert make_cases.check_saturation(model, ports) == 1


def test_committed_vectors():
    directory = ROOT / "tests" / "cases"
    sections = int((directory / "sections.hex").read_text().split()[0], 16)
    for name in make_cases.CASES:
        assert dmx_model.check_case(directory, name, sections) == 0, name


# deliberate errors

def round_down_section(coef, x, x_prev, y_prev):
    total = coef * (x - y_prev) + 512 * x_prev
    return dmx_model.saturate(total >> 9, dmx_model.STATE_BITS)


def forward_transform(y):
    bins, clamps = ORIGINAL[(dmx_model, "transform")](y)
    return [(i, -q) for i, q in bins], clamps


def short_latency(sections):
    return 2 * sections + 3


def short_hold(self, edge):
    return any(take + dmx_model.HOLD_FIRST <= edge < take + dmx_model.HOLD_LAST for take in self.self_tests)


def solid_checkerboard(width, background, address, value):
    return ORIGINAL[(mbist, "pattern")](width, background, 0, value)


PLACES = ((dmx_model, "section_step"), (dmx_model, "transform"), (dmx_model, "latency"),
          (dmx_model.Model, "held"), (mbist, "pattern"))
ORIGINAL = {place: getattr(*place) for place in PLACES}
MUTANTS = {
    "rounding": ((dmx_model, "section_step"), round_down_section),
    "forward-dft": ((dmx_model, "transform"), forward_transform),
    "latency": ((dmx_model, "latency"), short_latency),
    "short-hold": ((dmx_model.Model, "held"), short_hold),
    "checkerboard": ((mbist, "pattern"), solid_checkerboard),
}


def inject(name):
    (owner, attribute), replacement = MUTANTS[name]
    setattr(owner, attribute, replacement)


def restore(saved=None):
    for (owner, attribute), function in (saved or ORIGINAL).items():
        setattr(owner, attribute, function)


def test_mutants_are_caught():
    checks = {
        "rounding": [test_section_by_hand, test_impulse_by_hand],
        "forward-dft": [test_transform_by_hand, test_tone_check_rejects_conjugate],
        "latency": [test_latency, test_port_delay],
        "short-hold": [test_self_test_outputs],
        "checkerboard": [test_march_patterns],
    }
    saved = {place: getattr(*place) for place in ORIGINAL}
    try:
        for name, tests in checks.items():
            restore()
            inject(name)
            for test in tests:
                try:
                    test()
                except AssertionError:
                    continue
                raise AssertionError(f"{test.__name__} passed with the {name} error injected")
    finally:
        restore(saved)


TESTS = [value for key, value in sorted(globals().items()) if key.startswith("test_")]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--inject", choices=sorted(MUTANTS), help="run with a deliberate error in the model")
    args = parser.parse_args(argv)
    if args.inject:
        print(f"injecting the {args.inject} error")
        inject(args.inject)

    passed = failed = 0
    for test in TESTS:
        print(f"{test.__name__} ...", end=" ", flush=True)
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {error}")
        else:
            passed += 1
            print("ok")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
