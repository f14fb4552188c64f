"""Default all-pass coefficients"""

import argparse
import os
import sys
from pathlib import Path

# Pin the BLAS pool before numpy starts it, because the machine is shared.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np  # noqa: E402

from model.dmx_model import coef_lines  # noqa: E402

BRANCHES = 8
SPACING_MHZ = 140.0
RATE_MHZ = 1120.0
SCALE = 512

# Passband edge as a fraction of the sub-band spacing (42 MHz of 140 MHz).
# This leaves a 56 MHz guard band between sub-bands, 40 % of the spacing, and
# keeps the passband phase error under one degree at every SECTIONS value.
PASSBAND = 0.3

# Designed values, a(n, s) in units of 1/512, row n - 1 for branch n.
# Produced by "python3 -m model.coefficients design".
DEFAULT = {
    2: [
        [105, -52],
        [173, -64],
        [223, -57],
        [283, -55],
        [332, -41],
        [388, -29],
        [450, -17],
    ],
    3: [
        [119, -32, -32],
        [183, -35, -35],
        [235, -34, -34],
        [288, -29, -29],
        [340, -23, -23],
        [394, -16, -16],
        [451, -8, -8],
    ],
    4: [
        [120, -22, -22, -22],
        [180, -24, -24, -24],
        [238, -23, -23, -23],
        [289, -20, -20, -20],
        [340, -16, -16, -16],
        [394, -11, -11, -11],
        [451, -6, -6, -6],
    ],
}


def default_set(sections):
    return [[0] * sections] + [list(row) for row in DEFAULT[sections]]


# frequency responses

def allpass(coefs, theta):
    z = np.exp(-1j * theta)
    response = np.ones_like(z)
    for a in coefs:
        response = response * (a + z) / (1 + a * z)
    return response


def prototype(rows, sections, omega):
    total = np.exp(-1j * BRANCHES * omega * sections)
    for n, row in enumerate(rows, start=1):
        total = total + np.exp(-1j * omega * n) * allpass(row, BRANCHES * omega)
    return total / BRANCHES


def band_edges():
    passband = 2 * np.pi * PASSBAND / BRANCHES
    return passband, 2 * np.pi / BRANCHES - passband


def stopband_grid(points=2000):
    passband, _ = band_edges()
    pieces = []
    for m in range(1, BRANCHES // 2 + 1):
        centre = 2 * np.pi * m / BRANCHES
        pieces.append(np.linspace(centre - passband, min(centre + passband, np.pi), points))
    return np.concatenate(pieces)


def figures(rows, sections):
    passband, _ = band_edges()
    omega = np.linspace(0, passband, 4000)
    response = prototype(rows, sections, omega)
    gain = 20 * np.log10(np.abs(response))
    phase = np.angle(response * np.exp(1j * omega * BRANCHES * sections))
    stop = np.abs(prototype(rows, sections, stopband_grid()))

    # guard bands between the occupied bands, for the spikes
    _, stop_edge = band_edges()
    everywhere = np.linspace(stop_edge, np.pi, 20000)
    centre = 2 * np.pi / BRANCHES
    offset = np.abs(everywhere - centre * np.round(everywhere / centre))
    guard = np.abs(prototype(rows, sections, everywhere[offset > passband]))
    return {
        "stopband_db": float(-20 * np.log10(stop.max())),
        "ripple_db": float(gain.max() - gain.min()),
        "phase_deg": float(np.degrees(np.abs(phase).max())),
        "guard_db": float(-20 * np.log10(guard.max())),
    }


# continuous design, one branch at a time

def branch_phase(coefs, theta):
    return sum(2 * np.arctan2(a * np.sin(theta), 1 + a * np.cos(theta)) for a in coefs)


def branch_slope(coefs, theta):
    return np.stack([2 * np.sin(theta) / (1 + 2 * a * np.cos(theta) + a * a) for a in coefs], axis=1)


def fit_branch(n, sections, starts=8, iterations=150):
    # The cascade's phase beyond -SECTIONS theta must equal n theta / 8 over
    # the passband, so that the branch is a delay of SECTIONS - n/8 samples.
    theta = np.linspace(0, 2 * np.pi * PASSBAND, 400)
    target = theta * n / BRANCHES
    best_error, best = None, None
    for start in range(starts):
        rng = np.random.default_rng(start)
        coefs = np.sort(rng.uniform(-0.2, 0.95, sections))
        weight = np.ones_like(theta)
        damping = 1e-3

        for iteration in range(iterations):
            error = branch_phase(coefs, theta) - target
            root = np.sqrt(weight)
            jacobian = branch_slope(coefs, theta) * root[:, None]
            normal = jacobian.T @ jacobian + damping * np.eye(sections)
            trial = np.clip(coefs + np.linalg.solve(normal, -jacobian.T @ (error * root)), -0.999, 0.999)
            trial_error = branch_phase(trial, theta) - target
            if np.sum(weight * trial_error ** 2) < np.sum(weight * error ** 2):
                coefs = trial
                damping *= 0.5
            else:
                damping *= 4

            # reweight toward minimax (Lawson) after the least-squares start
            if iteration >= 50:
                weight = weight * np.abs(branch_phase(coefs, theta) - target)
                weight = weight / weight.mean()

        peak = np.abs(branch_phase(coefs, theta) - target).max()
        if best_error is None or peak < best_error:
            best_error, best = peak, coefs.copy()
    return best


def refine(rows, sections):
    # Step single integer coefficients by one or two units while the peak
    # stopband gain of the prototype falls.
    grid = stopband_grid(500)
    low, high = -SCALE, SCALE - 1

    def peak(candidate):
        return np.abs(prototype(np.array(candidate) / SCALE, sections, grid)).max()

    current = peak(rows)
    improved = True
    while improved:
        improved = False
        for n in range(len(rows)):
            for s in range(sections):
                for step in (-2, -1, 1, 2):
                    value = rows[n][s] + step
                    if not low <= value <= high:
                        continue
                    candidate = [list(row) for row in rows]
                    candidate[n][s] = value
                    score = peak(candidate)
                    if score < current - 1e-12:
                        rows, current, improved = candidate, score, True
    return rows


def design(sections):
    continuous = [fit_branch(n, sections) for n in range(1, BRANCHES)]
    rounded = [sorted((int(round(a * SCALE)) for a in row), reverse=True) for row in continuous]
    return continuous, rounded, refine(rounded, sections)


# output

def print_figures(label, result):
    print(f"  {label:<22} stopband {result['stopband_db']:6.2f} dB   "
          f"ripple {result['ripple_db']:.2e} dB   phase {result['phase_deg']:.3f} deg   "
          f"guard band peak {result['guard_db']:.1f} dB down")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Figures and files of the default coefficient set.")
    parser.add_argument("command", nargs="?", default="figures", choices=("figures", "design"))
    parser.add_argument("--sections", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--out", default="build/model")
    args = parser.parse_args(argv)

    passband = PASSBAND * SPACING_MHZ
    print(f"passband edge {passband:.1f} MHz, stopband edge {SPACING_MHZ - passband:.1f} MHz "
          f"(sub-band spacing {SPACING_MHZ:.0f} MHz, {RATE_MHZ:.0f} MS/s)")
    mismatches = 0
    for sections in args.sections:
        print(f"SECTIONS = {sections}")
        if args.command == "design":
            continuous, rounded, refined = design(sections)
            print_figures("continuous", figures(continuous, sections))
            print_figures("rounded to 1/512", figures(np.array(rounded) / SCALE, sections))
            print_figures("refined", figures(np.array(refined) / SCALE, sections))
            print(f"  table: {refined}")
            if refined != DEFAULT[sections]:
                print("  differs from the committed table")
                mismatches += 1
            else:
                print("  matches the committed table")
        else:
            print_figures("committed set", figures(np.array(DEFAULT[sections]) / SCALE, sections))

        out = Path(args.out) / f"default_coef_s{sections}.hex"
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(coef_lines(default_set(sections), sections)) + "\n")
        print(f"  wrote {out}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
