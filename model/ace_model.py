import argparse
import math
import sys

BANDS = 32
SLOTS = 4
SEED_BITS = 6
BIAS = 0
WORD_MIN = -(1 << 23)
WORD_MAX = (1 << 23) - 1
SHIFT_ZERO = 63
SCORE_WIDTH = 40


# ARITHMETIC PRIMITIVES

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value):
    return min(max(value, WORD_MIN), WORD_MAX)


def sign_bits(value):
    count = 0
    while count < 23 and WORD_MIN <= value << (count + 1) <= WORD_MAX:
        count += 1
    return count


# SEED TABLE

def seed_table(seed_bits=SEED_BITS):
    table = []
    for octave in (0, 1):
        for step in range(1 << seed_bits):
            low = (1 << octave) * (1 + step / (1 << seed_bits))
            high = (1 << octave) * (1 + (step + 1) / (1 << seed_bits))
            seed = round(2048 * 2 / (math.sqrt(low) + math.sqrt(high)))
            table.append((seed, seed * seed))
    return table


TABLE = seed_table()


# ROTATION UNIT

def line_floor(diag):
    return 1 << (2 * (diag.bit_length() - 1) - 2)


def rsqrt_core(x, table=TABLE, bias=BIAS, second_order=True):
    seed_bits = (len(table) // 2).bit_length() - 1
    shift = (48 - x.bit_length()) & ~1
    normal = x << shift
    exponent = 23 - shift // 2
    octave = normal >> 47
    if octave:
        index = (1 << seed_bits) | ((normal >> (47 - seed_bits)) & ((1 << seed_bits) - 1))
    else:
        index = (normal >> (46 - seed_bits)) & ((1 << seed_bits) - 1)
    x_top = min(round_shift(normal, 25), (1 << 23) - 1)
    seed, square = table[index]
    product = x_top * square
    delta = round_shift(product, 26) - (1 << 17)
    correction = 384 * delta * delta if second_order else 0
    step = round_shift(3 * (1 << 43) + bias - product + correction, 22)
    return seed, x_top, step, exponent


def rotate(a, v, sigma, floor, table=TABLE, bias=BIAS, second_order=True):
    x = a * a + sigma * v * v
    clamp = x < floor
    if clamp:
        x = floor
    seed, x_top, step, exponent = rsqrt_core(x, table, bias, second_order)
    shift = min(sign_bits(a), sign_bits(v), 32 - exponent)
    a_seed = round_shift((a << shift) * seed, 11)
    v_seed = round_shift((v << shift) * seed, 11)
    c = round_shift(a_seed * step, 23)
    s = round_shift(v_seed * step, 23)
    k = exponent + shift - 1
    root = round_shift(x_top * seed, 11) * step
    diag = min(round_shift(root, 43 - exponent), WORD_MAX)
    inverse = min(round_shift(seed * step, 11), 1 << 22)
    return {
        "c": c, "s": s, "k": k, "diag": diag, "clamp": clamp,
        "inverse": inverse, "exponent": exponent, "x": x,
    }


def solve_step(b, inverse, exponent):
    if b == 0:
        return 0, SHIFT_ZERO
    shift = sign_bits(b)
    return round_shift((b << shift) * inverse, 22), shift + exponent


# LANE OPERATIONS

def lane_rotate(element, vector, rotation, sigma):
    c, s, k = rotation
    new_element = saturate(round_shift(c * element + sigma * s * vector, k))
    new_vector = saturate(round_shift(c * vector - s * element, k))
    return new_element, new_vector


def lane_solve(b, element, y, shift):
    return saturate(b - round_shift(element * y, shift))


# SCORE UNIT

class Accumulator:
    def __init__(self):
        self.value = 0
        self.exponent = 127

    def add(self, product, exponent):
        term = round_shift(product, 16)
        if exponent >= self.exponent:
            self.value += term >> (exponent - self.exponent)
        else:
            self.value = (self.value >> (self.exponent - exponent)) + term
            self.exponent = exponent
        assert -(1 << (SCORE_WIDTH - 1)) <= self.value < (1 << (SCORE_WIDTH - 1))

    def mantissa(self):
        magnitude = abs(self.value)
        drop = max(0, magnitude.bit_length() - 23)
        return magnitude >> drop, drop

    def real(self):
        return self.value * 2.0 ** (16 - self.exponent)


def exact_at_least(left, left_exponent, right, right_exponent):
    if right == 0:
        return True
    if left == 0:
        return False
    left_top = left.bit_length() + left_exponent
    right_top = right.bit_length() + right_exponent
    if left_top != right_top:
        return left_top > right_top
    if left_exponent >= right_exponent:
        return left << (left_exponent - right_exponent) >= right
    return left >= right << (right_exponent - left_exponent)


class ScoreUnit:
    def __init__(self):
        self.yy = Accumulator()
        self.zy = [Accumulator() for _ in range(SLOTS)]
        self.zz = [Accumulator() for _ in range(SLOTS)]

    def add_column(self, pivots):
        y, ky = pivots[0]
        self.yy.add(y * y, 2 * ky)
        for slot in range(SLOTS):
            z, kz = pivots[slot + 1]
            self.zy[slot].add(z * y, kz + ky)
            self.zz[slot].add(z * z, 2 * kz)

    def compare(self, slot, theta):
        if self.yy.value == 0 or self.zz[slot].value == 0:
            return False
        m_zy, q_zy = self.zy[slot].mantissa()
        m_zz, q_zz = self.zz[slot].mantissa()
        m_yy, q_yy = self.yy.mantissa()
        left = m_zy * m_zy
        alpha = 2 * q_zy - 2 * self.zy[slot].exponent
        right = ((m_zz * m_yy) >> 23) * theta
        beta = q_zz + q_yy - self.zz[slot].exponent - self.yy.exponent + 7
        return exact_at_least(left, alpha, right, beta)

    def score(self, slot):
        yy = self.yy.real()
        zz = self.zz[slot].real()
        if yy == 0 or zz == 0:
            return 0.0
        return self.zy[slot].real() ** 2 / (yy * zz)


# FACTOR ENGINE

class Factor:
    def __init__(self, diag, trace=None, rotation=rotate):
        self.diag = diag
        self.floor = line_floor(diag)
        self.trace = trace
        self.rotation = rotation
        self.reset()

    def reset(self):
        self.rows = [[0] * (i + 1) for i in range(BANDS)]
        for i in range(BANDS):
            self.rows[i][i] = self.diag

    def emit(self, text):
        if self.trace is not None:
            self.trace(text)

    def pixel_pass(self, entering, leaving, vectors):
        rows = self.rows
        update = list(entering) if entering is not None else None
        downdate = list(leaving) if leaving is not None else None
        solve = [list(vector) for vector in vectors] if vectors is not None else None
        score = ScoreUnit() if vectors is not None else None
        clamp_update = False
        clamp_downdate = False
        for j in range(BANDS):
            a = rows[j][j]
            if update is not None:
                op = self.rotation(a, update[j], 1, self.floor)
                rotation_update = (op["c"], op["s"], op["k"])
                first = op["diag"]
                clamp_update |= op["clamp"]
                self.emit("U %2d a %8d v %8d c %8d s %8d k %2d diag %8d clamp %d" % (
                    j, a, update[j], op["c"], op["s"], op["k"], first, op["clamp"]))
                for i in range(j + 1, BANDS):
                    rows[i][j], update[i] = lane_rotate(rows[i][j], update[i], rotation_update, 1)
            else:
                first = a
                self.emit("U %2d identity diag %8d" % (j, first))
            if downdate is not None:
                op = self.rotation(first, downdate[j], -1, self.floor)
                rotation_downdate = (op["c"], op["s"], op["k"])
                last = op["diag"]
                clamp_downdate |= op["clamp"]
                self.emit("D %2d a %8d v %8d c %8d s %8d k %2d diag %8d clamp %d inverse %8d exponent %2d" % (
                    j, first, downdate[j], op["c"], op["s"], op["k"], last, op["clamp"],
                    op["inverse"], op["exponent"]))
                for i in range(j + 1, BANDS):
                    rows[i][j], downdate[i] = lane_rotate(rows[i][j], downdate[i], rotation_downdate, -1)
            else:
                op = self.rotation(first, 0, -1, self.floor)
                last = first
                self.emit("D %2d identity diag %8d inverse %8d exponent %2d" % (
                    j, last, op["inverse"], op["exponent"]))
            rows[j][j] = last
            if solve is not None:
                pivots = [solve_step(vector[j], op["inverse"], op["exponent"]) for vector in solve]
                self.emit("F %2d b %s y %s" % (
                    j, " ".join("%8d" % vector[j] for vector in solve),
                    " ".join("%8d/%2d" % pivot for pivot in pivots)))
                for vector, (y, shift) in zip(solve, pivots):
                    for i in range(j + 1, BANDS):
                        vector[i] = lane_solve(vector[i], rows[i][j], y, shift)
                score.add_column(pivots)
        return score, clamp_update, clamp_downdate


def band_vector(spectrum):
    return [band << 5 for band in spectrum]


class LineConfig:
    def __init__(self, window, guard, diag, theta, enables, half):
        self.window = window
        self.guard = guard
        self.diag = diag
        self.theta = theta
        self.enables = enables
        self.half = half


def process_line_pixel(factor, spectra, t, config, targets, trace=None, rebuild=True):
    factor.trace = trace
    enter = t - config.guard - 1
    leave = t - config.guard - config.window - 1
    vectors = [band_vector(spectra[t])] + [band_vector(target) for target in targets]
    entering = band_vector(spectra[enter]) if enter >= 0 else None
    leaving = band_vector(spectra[leave]) if leave >= 0 else None
    score, clamp_update, clamp_downdate = factor.pixel_pass(entering, leaving, vectors)
    clamped = clamp_update or clamp_downdate
    rebuilt = False
    if clamp_downdate and rebuild:
        rebuilt = True
        factor.reset()
        first = max(0, t - config.guard - config.window)
        for index in range(first, enter):
            _, clamp_update, _ = factor.pixel_pass(band_vector(spectra[index]), None, None)
            clamped |= clamp_update
        score, clamp_update, _ = factor.pixel_pass(band_vector(spectra[enter]), None, vectors)
        clamped |= clamp_update
    filled = max(0, min(config.window, t - config.guard))
    partial = filled < config.window
    detections = [slot for slot in range(SLOTS)
                  if (config.enables >> slot) & 1 and score.compare(slot, config.theta)]
    factor.emit("S yy %d/%d" % (score.yy.value, score.yy.exponent))
    for slot in range(SLOTS):
        factor.emit("S slot %d zy %d/%d zz %d/%d detect %d" % (
            slot, score.zy[slot].value, score.zy[slot].exponent, score.zz[slot].value,
            score.zz[slot].exponent, slot in detections))
    return {
        "detections": detections, "partial": partial, "clamp": clamped,
        "rebuilt": rebuilt, "clamp_downdate": clamp_downdate, "score": score,
    }


# REGISTERS AND RECORDS

def decode_window(word):
    window = word & 0x7F
    window = 1 if window == 0 else min(window, 64)
    guard = min((word >> 8) & 0xF, 8)
    return window, guard


def decode_diag(word):
    return max(word & 0x7FFFFF, 32)


def decode_control(word):
    return {"enable": word & 1, "half": (word >> 1) & 1, "enables": (word >> 4) & 0xF}


def registers_to_config(registers):
    window, guard = decode_window(registers["window"])
    control = decode_control(registers["control"])
    return LineConfig(window, guard, decode_diag(registers["diag"]),
                      registers["thresh"] & 0xFFFF, control["enables"], control["half"])


def detection_record(pixel, slot, partial, half):
    return (1 << 30) | (partial << 29) | (half << 28) | (slot << 26) | (pixel & 0xFFFF)


def line_end_record(count, clamp, half):
    return (2 << 30) | (clamp << 29) | (half << 28) | (count & 0xFFFF)


def aborted_record(count):
    return (3 << 30) | (count & 0xFFFF)


RESET_RECORD = aborted_record(0)


def library_targets(library, half):
    return [library[4 * half + slot] for slot in range(SLOTS)]


# STREAM

def beat_bands(data):
    bands = []
    for k in range(4):
        band = (data >> (16 * k)) & 0xFFFF
        bands.append(band - 0x10000 if band & 0x8000 else band)
    return bands


def run_stream(registers, library, beats, events=(), trace_pixel=None, trace=print,
               on_pixel=None, reset_record=True):
    """Beats are (tuser, tlast, data); events are (beat index, register name, word)."""
    registers = dict(registers)
    events = sorted(events)
    records = [RESET_RECORD] if reset_record else []
    state = {"proto": False, "clamp": False}
    position = 0
    pixel = []
    first_flag = False
    line = None
    line_number = -1
    event_index = 0
    for beat_index, (user, last, data) in enumerate(beats):
        while event_index < len(events) and events[event_index][0] <= beat_index:
            _, name, word = events[event_index]
            registers[name] = word
            event_index += 1
        if user and position != 0:
            state["proto"] = True
            pixel = []
            position = 0
        if last and position != 7:
            state["proto"] = True
            last = 0
        if position == 0:
            first_flag = bool(user)
        pixel.extend(beat_bands(data))
        position += 1
        if position < 8:
            continue
        position = 0
        spectrum = pixel
        pixel = []
        if first_flag:
            if line is not None:
                records.append(aborted_record(line["count"]))
                state["proto"] = True
            line_number += 1
            config = registers_to_config(registers)
            line = {
                "config": config, "spectra": [], "count": 0, "clamp": False,
                "factor": Factor(config.diag),
                "targets": library_targets(library, config.half),
            }
        elif line is None:
            state["proto"] = True
            continue
        config = line["config"]
        t = len(line["spectra"])
        line["spectra"].append(spectrum)
        tracer = trace if trace_pixel == (line_number, t) else None
        result = process_line_pixel(line["factor"], line["spectra"], t, config,
                                    line["targets"], tracer)
        line["count"] += 1
        line["clamp"] |= result["clamp"]
        state["clamp"] |= result["clamp"]
        for slot in result["detections"]:
            records.append(detection_record(t, slot, result["partial"], config.half))
        if on_pixel is not None:
            on_pixel(line_number, t, line, result)
        if last:
            records.append(line_end_record(line["count"], line["clamp"], config.half))
            line = None
    return records, state


# DOUBLE-PRECISION ACE

def cholesky(matrix):
    size = len(matrix)
    lower = [[0.0] * size for _ in range(size)]
    for i in range(size):
        for j in range(i + 1):
            total = matrix[i][j] - sum(lower[i][k] * lower[j][k] for k in range(j))
            if i == j:
                lower[i][i] = math.sqrt(total) if total > 0 else float("nan")
            else:
                lower[i][j] = total / lower[j][j]
    return lower


def forward(lower, vector):
    result = []
    for i in range(len(vector)):
        total = vector[i] - sum(lower[i][k] * result[k] for k in range(i))
        result.append(total / lower[i][i])
    return result


def window_matrix(spectra, diag):
    d = (diag / 32.0) ** 2
    matrix = [[d if i == j else 0.0 for j in range(BANDS)] for i in range(BANDS)]
    for spectrum in spectra:
        for i in range(BANDS):
            si = spectrum[i]
            if si == 0:
                continue
            row = matrix[i]
            for j in range(i + 1):
                row[j] += si * spectrum[j]
    for i in range(BANDS):
        for j in range(i + 1, BANDS):
            matrix[i][j] = matrix[j][i]
    return matrix


def ace_double(spectra, t, config, targets):
    first = max(0, t - config.guard - config.window)
    window = spectra[first:max(0, t - config.guard)]
    lower = cholesky(window_matrix(window, config.diag))
    y = forward(lower, [float(b) for b in spectra[t]])
    yy = sum(value * value for value in y)
    scores = []
    for target in targets:
        z = forward(lower, [float(b) for b in target])
        zz = sum(value * value for value in z)
        zy = sum(a * b for a, b in zip(z, y))
        scores.append(0.0 if yy == 0 or zz == 0 else zy * zy / (zz * yy))
    return scores


# CASE FILES

def read_words(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip()]


def read_case(stem):
    configuration = read_words(stem + ".cfg.hex")
    registers = {"window": configuration[0], "diag": configuration[1],
                 "thresh": configuration[2], "control": configuration[3]}
    words = read_words(stem + ".tlib.hex")
    library = []
    for target in range(8):
        bands = []
        for word in words[16 * target:16 * target + 16]:
            for half in (word & 0xFFFF, word >> 16):
                bands.append(half - 0x10000 if half & 0x8000 else half)
        library.append(bands)
    streams = []
    beats = []
    with open(stem + ".pix.hex") as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.upper() == "F" * 17:
                streams.append(beats)
                beats = []
                continue
            value = int(text, 16)
            beats.append(((value >> 65) & 1, (value >> 64) & 1, value & ((1 << 64) - 1)))
    words = read_words(stem + ".rec.hex")
    segments = []
    position = 0
    while position < len(words):
        count = words[position]
        segments.append(words[position + 1:position + 1 + count])
        position += 1 + count
    return registers, library, streams, segments


def run_case(registers, library, streams, events=(), **options):
    """Each stream starts from reset; events belong to stream 0."""
    segments = []
    for index, beats in enumerate(streams):
        records, _ = run_stream(registers, library, beats, events if index == 0 else (),
                                reset_record=False, **options)
        segments.append(records)
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case stem, for example tests/cases/workload")
    parser.add_argument("--trace", help="LINE:PIXEL of stream 0, both counted from 0")
    parser.add_argument("--scores", action="store_true", help="print score error against double precision")
    parser.add_argument("--event", action="append", default=[],
                        help="BEAT:REGISTER:WORD, a register write before that beat of stream 0 (hex word)")
    arguments = parser.parse_args()
    registers, library, streams, expected = read_case(arguments.case)
    events = []
    for text in arguments.event:
        beat, name, word = text.split(":")
        events.append((int(beat), name, int(word, 16)))
    trace_pixel = None
    if arguments.trace:
        line_text, pixel_text = arguments.trace.split(":")
        trace_pixel = (int(line_text), int(pixel_text))
    errors = []

    def check(line_number, t, line, result):
        if not arguments.scores:
            return
        reference = ace_double(line["spectra"], t, line["config"], line["targets"])
        for slot in range(SLOTS):
            errors.append(abs(result["score"].score(slot) - reference[slot]))

    segments = run_case(registers, library, streams, events, trace_pixel=trace_pixel, on_pixel=check)
    if errors:
        print("score error max %.3e mean %.3e over %d scores" % (
            max(errors), sum(errors) / len(errors), len(errors)))
    failures = 0
    for index, (records, want) in enumerate(zip(segments, expected)):
        if records == want:
            print("segment %d: %d records match" % (index, len(records)))
            continue
        failures += 1
        print("segment %d differs: model %d expected %d records" % (index, len(records), len(want)))
        for position, (got, wanted) in enumerate(zip(records, want)):
            if got != wanted:
                print("first difference at %d: model %08x expected %08x" % (position, got, wanted))
                break
    if len(segments) != len(expected):
        failures += 1
        print("model gives %d segments, the file %d" % (len(segments), len(expected)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
