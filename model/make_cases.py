import argparse
import math
import os
import random

import ace_model as model

BANDS = 32


# MATERIAL SPECTRA

def wavelength(band):
    return 0.45 + 2.0 * band / (BANDS - 1)


def vegetation(band):
    w = wavelength(band)
    red_edge = 1.0 / (1.0 + math.exp(-(w - 0.72) * 40.0))
    water_dip = 0.35 * math.exp(-((w - 1.45) / 0.06) ** 2) + 0.45 * math.exp(-((w - 1.95) / 0.08) ** 2)
    return 600.0 + 4200.0 * red_edge * (1.0 - water_dip) * (1.0 - 0.25 * (w - 0.72))


def soil(band):
    w = wavelength(band)
    return 1500.0 + 1300.0 * (w - 0.45) - 500.0 * math.exp(-((w - 2.2) / 0.1) ** 2)


def water(band):
    w = wavelength(band)
    return 300.0 + 900.0 * math.exp(-(w - 0.45) * 6.0)


def asphalt(band):
    w = wavelength(band)
    return 900.0 + 250.0 * w


def paint(band):
    w = wavelength(band)
    return 2200.0 + 1800.0 * math.exp(-((w - 0.55) / 0.05) ** 2) - 900.0 * math.exp(-((w - 1.7) / 0.15) ** 2)


def metal(band):
    w = wavelength(band)
    return 3800.0 - 300.0 * w + 400.0 * math.sin(w * 9.0)


MATERIALS = {
    "vegetation": vegetation, "soil": soil, "water": water,
    "asphalt": asphalt, "paint": paint, "metal": metal,
}

SCENE_MEAN = [0.5 * vegetation(b) + 0.3 * soil(b) + 0.2 * water(b) for b in range(BANDS)]

TARGETS = [
    [("paint", 1.0)],
    [("metal", 0.6), ("soil", 0.4)],
    [("paint", 0.5), ("asphalt", 0.5)],
    [("metal", 1.0)],
    [("asphalt", 0.7), ("water", 0.3)],
    [("soil", 0.8), ("paint", 0.2)],
    [("metal", 0.3), ("vegetation", 0.7)],
    [("paint", 0.7), ("water", 0.3)],
]


def spectrum(name):
    return [MATERIALS[name](b) for b in range(BANDS)]


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


# PIXELS AND TARGETS

class Scene:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.shapes = [[math.sin((k + 1) * math.pi * (b + 0.5) / BANDS) for b in range(BANDS)]
                       for k in range(5)]

    def background(self, name, brightness=1.0, variation=0.08, noise=12.0):
        base = spectrum(name)
        gain = brightness * (1.0 + variation * self.random.gauss(0.0, 1.0))
        weights = [variation * 400.0 * brightness * self.random.gauss(0.0, 1.0) / (k + 1)
                   for k in range(len(self.shapes))]
        pixel = []
        for b in range(BANDS):
            value = gain * base[b] + sum(w * shape[b] for w, shape in zip(weights, self.shapes))
            value += noise * self.random.gauss(0.0, 1.0)
            pixel.append(clip16(value - SCENE_MEAN[b]))
        return pixel

    def implant(self, pixel, material, fraction):
        pure = spectrum(material)
        return [clip16(p + fraction * (m - SCENE_MEAN[b] - p)) for b, (p, m) in enumerate(zip(pixel, pure))]


def target_vector(components):
    vector = [0.0] * BANDS
    for name, weight in components:
        for b, value in enumerate(spectrum(name)):
            vector[b] += weight * value
    total = sum(weight for _, weight in components)
    return [clip16(v - total * SCENE_MEAN[b]) for b, v in enumerate(vector)]


# BEATS AND FILES

FIFO_DEPTH = 256
RESERVE = 5


def pixel_beats(spectrum, user_beat=None, last_beat=None, beats=range(8)):
    result = []
    for beat in beats:
        data = 0
        for k in range(4):
            data |= (spectrum[4 * beat + k] & 0xFFFF) << (16 * k)
        result.append((int(beat == user_beat), int(beat == last_beat), data))
    return result


def line_beats(spectra):
    result = []
    for t, spectrum in enumerate(spectra):
        result += pixel_beats(spectrum, 0 if t == 0 else None, 7 if t == len(spectra) - 1 else None)
    return result


def library_words(library):
    words = []
    for target in library:
        for w in range(16):
            words.append((target[2 * w] & 0xFFFF) | ((target[2 * w + 1] & 0xFFFF) << 16))
    return words


def register_words(window, guard, diag, theta, half=1, enables=0xF):
    return {
        "window": window | (guard << 8),
        "diag": diag,
        "thresh": theta,
        "control": 1 | (half << 1) | (enables << 4),
    }


def theta_word(value):
    return int(round(value * 65536))


def write_case(directory, name, registers, library, streams, segments):
    stem = os.path.join(directory, name)
    with open(stem + ".cfg.hex", "w") as handle:
        for key in ("window", "diag", "thresh", "control"):
            handle.write("%08x\n" % registers[key])
    with open(stem + ".tlib.hex", "w") as handle:
        for word in library_words(library):
            handle.write("%08x\n" % word)
    with open(stem + ".pix.hex", "w") as handle:
        for beats in streams:
            for user, last, data in beats:
                handle.write("%017x\n" % ((user << 65) | (last << 64) | data))
            handle.write("F" * 17 + "\n")
    with open(stem + ".rec.hex", "w") as handle:
        for records in segments:
            handle.write("%08x\n" % len(records))
            for record in records:
                handle.write("%08x\n" % record)


def standard_library():
    return [target_vector(components) for components in TARGETS]


def background_run(scene, length, name="vegetation", implants=(), brightness=1.0):
    spectra = []
    for t in range(length):
        pixel = scene.background(name, brightness)
        for position, material, fraction in implants:
            if position == t:
                pixel = scene.implant(pixel, material, fraction)
        spectra.append(pixel)
    return spectra


# CASES

def case_workload():
    scene = Scene(101)
    implants = [(t, "paint" if t % 2 else "metal", 0.2 + 0.05 * (t % 4)) for t in range(9, 100, 13)]
    spectra = background_run(scene, 100, "vegetation", implants)
    for t in range(30, 100, 17):
        spectra[t] = scene.background("soil", 0.9)
    registers = register_words(64, 8, 32, 0)
    return registers, standard_library(), [line_beats(spectra)], []


def case_idle():
    return register_words(64, 8, 32, theta_word(0.5)), standard_library(), [[]], []


def short_lines_before_stop(counts):
    stops = []
    for occupied in (0, 1):
        used = occupied
        for index, count in enumerate(counts):
            if used + RESERVE > FIFO_DEPTH:
                stops.append(index)
                break
            used += count
    return max(stops) + 1


def case_bursts():
    scene = Scene(103)
    registers = register_words(4, 1, 2048, theta_word(0.002))
    library = standard_library()
    pixels = []
    counts = []
    for index in range(70):
        pixel = scene.background(("vegetation", "soil", "water", "asphalt")[index % 4])
        if index % 5 == 2:
            pixel = scene.implant(pixel, "paint", 0.3)
        pixels.append(pixel)
        records, _ = model.run_stream(registers, library, line_beats([pixel]), reset_record=False)
        counts.append(len(records))
    beats = []
    for pixel in pixels[:short_lines_before_stop(counts)]:
        beats += line_beats([pixel])
    beats += line_beats(background_run(scene, 180, "vegetation",
                                       [(t, "metal", 0.3) for t in range(20, 180, 23)]))
    return registers, library, [beats], []


def case_lines():
    scene = Scene(104)
    pixels = background_run(scene, 20, "vegetation", [(3, "paint", 0.4), (12, "metal", 0.4)])
    beats = line_beats(pixels[0:5])
    beats += pixel_beats(pixels[5]) + pixel_beats(pixels[6])
    beats += pixel_beats(pixels[7], user_beat=0) + pixel_beats(pixels[8]) + pixel_beats(pixels[9])
    beats += pixel_beats(pixels[10], beats=range(3))
    beats += pixel_beats(pixels[11], user_beat=3, beats=range(3, 8))
    beats += pixel_beats(pixels[11], beats=range(3))
    beats += pixel_beats(pixels[12], last_beat=4) + pixel_beats(pixels[13]) + pixel_beats(pixels[14])
    beats += pixel_beats(pixels[15], user_beat=0) + pixel_beats(pixels[16])
    beats += pixel_beats(pixels[17], last_beat=7)
    beats += pixel_beats(pixels[18], last_beat=7)
    registers = register_words(64, 8, 32, theta_word(0.2))
    return registers, standard_library(), [beats], []


def case_swap():
    scene = Scene(105)
    lines = [
        background_run(scene, 8, "vegetation", [(3, "paint", 0.35)]),
        background_run(scene, 14, "vegetation", [(4, "paint", 0.35), (9, "metal", 0.35)]),
        background_run(scene, 12, "vegetation", [(4, "paint", 0.35), (7, "metal", 0.35)]),
    ]
    registers = register_words(6, 1, 512, theta_word(0.3), half=1)
    flipped = register_words(6, 1, 512, theta_word(0.3), half=0)["control"]
    beats = []
    for spectra in lines:
        beats += line_beats(spectra)
    events = [(8 * len(lines[0]) + 8, "control", flipped)]
    return registers, standard_library(), [beats], events


def case_zeros():
    scene = Scene(106)
    spectra = background_run(scene, 12, "soil", [(6, "paint", 0.3)])
    spectra[3] = [0] * BANDS
    library = standard_library()
    library[6] = [0] * BANDS
    registers = register_words(40, 0, 0, 0)
    return registers, library, [line_beats(spectra)], []


def case_step():
    registers = register_words(8, 1, 2048, theta_word(0.3))
    scene = Scene(107)
    rising = background_run(scene, 15, "water", [(6, "paint", 0.3)], brightness=0.6)
    rising += background_run(scene, 15, "vegetation", [(8, "metal", 0.3)])

    # Bright to dark, so a downdate clamps when the last bright spectrum leaves
    scene = Scene(108)
    falling = background_run(scene, 12, "vegetation", [(6, "paint", 0.3)], brightness=4.0)
    falling += background_run(scene, 18, "water", [(8, "metal", 0.3), (9, "paint", 0.3), (13, "metal", 0.3)],
                              brightness=0.6)
    ending = background_run(scene, 12, "vegetation", [(3, "metal", 0.3)], brightness=4.0)
    ending += background_run(scene, 10, "water", [(4, "paint", 0.3), (9, "metal", 0.3)], brightness=0.6)
    following = background_run(scene, 4, "soil", [(2, "paint", 0.4)])
    streams = [line_beats(rising), line_beats(falling) + line_beats(ending) + line_beats(following)]
    return registers, standard_library(), streams, []


def two_stream_case(seed):
    scene = Scene(seed)
    first = background_run(scene, 20, "vegetation", [(5, "paint", 0.4), (14, "metal", 0.3)])
    second = background_run(scene, 6, "soil", [(3, "paint", 0.4)])
    registers = register_words(3, 1, 2048, theta_word(0.25))
    return registers, standard_library(), [line_beats(first), line_beats(second)], []


def case_resets():
    return two_stream_case(109)


# One line of two pixels, scored with half 1 and then again with half 0, at the register defaults so that
# a fabric reset leaves its settings as they are
def case_library_race():
    scene = Scene(111)
    spectra = background_run(scene, 2, "vegetation", [(0, "paint", 0.5), (1, "asphalt", 0.8)])
    registers = register_words(64, 8, 32, theta_word(0.5), half=1)
    restored = register_words(64, 8, 32, theta_word(0.5), half=0)["control"]
    beats = line_beats(spectra)
    return registers, standard_library(), [beats + beats], [(len(beats), "control", restored)]


def case_mbist():
    return two_stream_case(110)


CASES = {
    "workload": case_workload,
    "idle": case_idle,
    "bursts": case_bursts,
    "lines": case_lines,
    "swap": case_swap,
    "zeros": case_zeros,
    "step": case_step,
    "resets": case_resets,
    "mbist": case_mbist,
    "library_race": case_library_race,
}


# CHECKS

def line_records(records):
    counts = []
    current = 0
    for record in records:
        current += 1
        if record >> 31:
            counts.append(current)
            current = 0
    return counts


def check_bursts(segments):
    counts = line_records(segments[0])[:-1]
    for occupied in (0, 1):
        used = occupied
        left = 0
        for index, count in enumerate(counts):
            if used + RESERVE > FIFO_DEPTH:
                left = len(counts) - index
                break
            used += count
        assert 1 <= left <= 2, "bursts: %d one-pixel lines left when the FIFO stops" % left


# Stream 0 never clamps. In stream 1 the first line rebuilds inside the line and the second at its last pixel.
def check_step(registers, library, streams):
    for index, beats in enumerate(streams):
        clamped = []
        rebuilt = []
        lengths = {}

        def note(line_number, t, line, result):
            lengths[line_number] = t + 1
            if result["clamp"]:
                clamped.append((line_number, t))
            if result["rebuilt"]:
                rebuilt.append((line_number, t))

        model.run_stream(registers, library, beats, on_pixel=note, reset_record=False)
        if index == 0:
            assert not clamped, "step: stream 0 clamps at %s" % clamped
            continue
        assert {line_number for line_number, _ in rebuilt} == {0, 1}, "step: stream 1 rebuilds at %s" % rebuilt
        assert min(t for line_number, t in rebuilt if line_number == 0) < lengths[0] - 1, \
            "step: no pixel follows the rebuild in line 0"
        assert (1, lengths[1] - 1) in rebuilt, "step: line 1 does not rebuild at its last pixel"


# The fabric reset run writes half 0 while half 1 is active. Each target of half 0 in the same slot of half 1
# must change the records of stream 1, and so must its beat 1 alone, which that run writes while refused.
def check_resets(registers, library, streams, segments):
    assert model.decode_control(registers["control"])["half"] == 1, "resets: the case must make half 1 active"
    for slot in range(model.SLOTS):
        for bands in (range(BANDS), range(4, 8)):
            changed = [list(target) for target in library]
            for band in bands:
                changed[4 + slot][band] = library[slot][band]
            records, _ = model.run_stream(registers, changed, streams[1], reset_record=False)
            assert records != segments[1], \
                "resets: bands %d to %d of target %d in slot %d of half 1 leave stream 1 unchanged" % (
                    bands[0], bands[-1], slot, slot)


# The race runs write these words to beat 0 of slot 0 while the line may read half 1. Written there,
# they must change the records of the line in half 1, so that a write into the half being read shows.
RACE_WORDS = (0x7FFF8001, 0x80017FFF)


def check_library_race(registers, library, streams, segments):
    line = streams[0][:len(streams[0]) // 2]
    changed = [list(target) for target in library]
    for index, word in enumerate(RACE_WORDS):
        for part in range(2):
            band = (word >> (16 * part)) & 0xFFFF
            changed[4][2 * index + part] = band - 0x10000 if band & 0x8000 else band
    records, _ = model.run_stream(registers, changed, line, reset_record=False)
    halves = [record >> 28 & 1 for record in segments[0] if record >> 31]
    assert halves == [1, 0], "library_race: the line ends report halves %s" % halves
    assert records != segments[0][:len(records)], "library_race: the race words leave the records of half 1 unchanged"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    failures = 0
    for name in arguments.names or CASES:
        registers, library, streams, events = CASES[name]()
        summary = []

        def note(line_number, t, line, result):
            if result["clamp"] or result["rebuilt"]:
                summary.append("line %d pixel %d clamp %d rebuilt %d" % (
                    line_number, t, result["clamp"], result["rebuilt"]))

        segments = model.run_case(registers, library, streams, events, on_pixel=note)
        if name == "bursts":
            check_bursts(segments)
        if name == "step":
            check_step(registers, library, streams)
        if name == "resets":
            check_resets(registers, library, streams, segments)
        if name == "library_race":
            check_library_race(registers, library, streams, segments)
        if arguments.check:
            stored = model.read_case(os.path.join(arguments.output, name))
            same = stored[2] == streams and stored[3] == segments
            failures += not same
            print("%-12s %s" % (name, "matches" if same else "differs"))
            continue
        write_case(arguments.output, name, registers, library, streams, segments)
        if arguments.summary:
            print("%-12s %5d beats %4d records %s" % (
                name, sum(map(len, streams)), sum(map(len, segments)), "; ".join(summary[:4])))
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
