import argparse
import functools
import math
import multiprocessing
import random

import ace_model as model
import make_cases as cases

LENGTH = 2000
STEP = 1000
WINDOW = 64
GUARD = 8
DIAG = 32


# LINE

def study_line(length=LENGTH, step=STEP, seed=11):
    scene = cases.Scene(seed)
    spectra = []
    for t in range(length):
        if t < step:
            pixel = scene.background("vegetation", 1.0)
        else:
            pixel = scene.background("water", 0.6)
        if t % 37 == 5:
            pixel = scene.implant(pixel, "paint", 0.15 + 0.1 * (t % 3))
        spectra.append(pixel)
    targets = [cases.target_vector(components) for components in cases.TARGETS[:4]]
    return spectra, targets


# ROTATION VARIANTS

def exact_rotation(a, v, sigma, floor):
    x = a * a + sigma * v * v
    clamp = x < floor
    if clamp:
        x = floor
    root = math.sqrt(x)
    larger = max(abs(a), abs(v)) / root
    k = min(31, 22 - math.floor(math.log2(larger)) - 1) if larger > 0 else 22
    shift = (48 - x.bit_length()) & ~1
    exponent = 23 - shift // 2
    inverse = min(round(2.0 ** (22 + exponent) / root), 1 << 22)
    return {
        "c": round(a / root * 2 ** k), "s": round(v / root * 2 ** k), "k": k,
        "diag": min(round(root), model.WORD_MAX), "clamp": clamp,
        "inverse": inverse, "exponent": exponent, "x": x,
    }


def mean_error(table, bias, second_order, samples=40000):
    generator = random.Random(5)
    total = 0.0
    for _ in range(samples):
        x = int(2 ** generator.uniform(20, 46))
        seed, _, step, exponent = model.rsqrt_core(x, table, bias, second_order)
        total += seed * step * 2.0 ** (-33 - exponent) * math.sqrt(x) - 1
    return total / samples


def variants():
    table6 = model.seed_table(6)
    first_order_bias = round(-2 * mean_error(table6, 0, False) * 2 ** 43)
    table7 = model.seed_table(7)
    bias7 = round(-2 * mean_error(table7, 0, False) * 2 ** 43)
    return [
        ("exact rsqrt (format only)", exact_rotation, True),
        ("plain step, 128 entries, no b",
         functools.partial(model.rotate, table=table6, bias=0, second_order=False), True),
        ("plain step, 128 entries, b = %.2e" % (first_order_bias / 2 ** 43),
         functools.partial(model.rotate, table=table6, bias=first_order_bias, second_order=False), True),
        ("plain step, 256 entries, b = %.2e" % (bias7 / 2 ** 43),
         functools.partial(model.rotate, table=table7, bias=bias7, second_order=False), True),
        ("second order, 64 entries",
         functools.partial(model.rotate, table=model.seed_table(5)), True),
        ("second order, 128 entries (chosen)", model.rotate, True),
    ]


# MEASURES

def whitened_error(rows, spectra, config, t):
    window = spectra[max(0, t - config.guard - config.window):max(0, t - config.guard)]
    fresh = model.cholesky(model.window_matrix(window, config.diag))
    size = model.BANDS
    columns = []
    for j in range(size):
        column = [rows[i][j] / 32.0 if i >= j else 0.0 for i in range(size)]
        columns.append(model.forward(fresh, column))
    worst = 0.0
    for i in range(size):
        for k in range(size):
            value = sum(columns[j][i] * columns[j][k] for j in range(size)) - (1.0 if i == k else 0.0)
            worst = max(worst, abs(value))
    diag_error = max(abs(rows[j][j] / 32.0 - fresh[j][j]) / fresh[j][j] for j in range(size))
    diag_bias = sum(rows[j][j] / 32.0 / fresh[j][j] - 1.0 for j in range(size)) / size
    return worst, diag_error, diag_bias


def sample_pixels(length):
    return [t for t in range(length) if t % 10 == 0 or t >= length - 40]


def reference_scores(arguments):
    spectra, targets, config, t = arguments
    return t, model.ace_double(spectra, t, config, targets)


def run_variant(arguments):
    name, rotation, rebuild, spectra, targets, config, reference, step = arguments
    factor = model.Factor(config.diag, rotation=rotation)
    errors = {"before": [], "after": []}
    clamps = 0
    rebuilds = 0
    misses = 0
    failed_at = None
    rebuilt_at = []
    middle = (float("nan"), float("nan"), float("nan"))
    for t in range(len(spectra)):
        try:
            result = model.process_line_pixel(factor, spectra, t, config, targets, rebuild=rebuild)
        except (ValueError, OverflowError, AssertionError):
            failed_at = t
            break
        clamps += result["clamp"]
        rebuilds += result["rebuilt"]
        if result["rebuilt"]:
            rebuilt_at.append(t)
        if t == step - 1:
            middle = whitened_error(factor.rows, spectra, config, t)
        if t in reference:
            for slot in range(model.SLOTS):
                score = result["score"].score(slot)
                error = abs(score - reference[t][slot])
                errors["before" if t < step else "after"].append(error)
                if (score >= 0.25) != (reference[t][slot] >= 0.25):
                    misses += 1
    end = len(spectra) - 1
    whitened, diag_error, diag_bias = (float("nan"), float("nan"), float("nan"))
    if failed_at is None:
        whitened, diag_error, diag_bias = whitened_error(factor.rows, spectra, config, end)
    return {
        "name": name, "clamps": clamps, "rebuilds": rebuilds, "misses": misses,
        "whitened": whitened, "diag": diag_error, "bias": diag_bias,
        "middle": middle[0], "rebuilt_at": rebuilt_at, "failed": failed_at,
        "before": max(errors["before"] or [float("nan")]),
        "after": max(errors["after"] or [float("nan")]),
        "mean": sum(errors["before"] + errors["after"]) / max(1, len(errors["before"] + errors["after"])),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--length", type=int, default=LENGTH)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()
    step = arguments.length // 2
    spectra, targets = study_line(arguments.length, step, arguments.seed)
    config = model.LineConfig(WINDOW, GUARD, DIAG, 0, 15, 0)
    with multiprocessing.Pool(arguments.jobs) as pool:
        reference = dict(pool.map(reference_scores, [(spectra, targets, config, t)
                                                     for t in sample_pixels(len(spectra))]))
        jobs = [(name, rotation, rebuild, spectra, targets, config, reference, step)
                for name, rotation, rebuild in variants()]
        results = pool.map(run_variant, jobs)
    print("line of %d pixels, N=%d, G=%d, vegetation then water at 0.6 brightness from pixel %d"
          % (len(spectra), WINDOW, GUARD, step))
    print("factor error at the last pixel against a fresh double-precision Cholesky factor;")
    print("score error against double-precision ACE at %d sampled pixels, 4 targets" % len(reference))
    print()
    print("%-44s %9s %9s %9s %10s %7s %8s %10s %10s %9s %6s" % (
        "variant", "before", "whitened", "diag rel", "diag bias", "clamps", "rebuilds", "score max1", "score max2",
        "mean", "flips"))
    for result in results:
        if result["failed"] is not None:
            print("%-44s  failed at pixel %d (x below zero without a floor)" % (result["name"], result["failed"]))
            continue
        print("%-44s %9.2e %9.2e %9.2e %10.2e %7d %8d %10.4f %10.4f %9.5f %6d" % (
            result["name"], result["middle"], result["whitened"], result["diag"], result["bias"], result["clamps"], result["rebuilds"],
            result["before"], result["after"], result["mean"], result["misses"]))
    print()
    for result in results:
        if result["rebuilt_at"]:
            print("%-44s rebuilds at pixels %s" % (result["name"], " ".join(map(str, result["rebuilt_at"][:8]))))
    print()
    print("before: whitened error at the last pixel before the step;")
    print("whitened: max |entry| of F^-1 L L^T F^-T - I (F fresh factor); diag bias: mean of L_jj / F_jj - 1;")
    print("score max1/max2: largest score error before/after the step;")
    print("flips: sampled scores on the other side of 0.25 than double precision")


if __name__ == "__main__":
    main()
