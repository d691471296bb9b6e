import argparse
import sys

ROWS = 32
U = 0
D = 1
F = 2
KIND = "UDF"

# LANE PIPELINE OFFSETS FROM ISSUE
# Issue cycle t is the cycle in which the first product's operands are selected into
# the multiplier's input register. A product then takes multiplier stage 1, stage 2
# with the accumulator, shift and saturation, and the output register (t+4).
PRODUCTS = (4, 4, 5)
UD_WRITE_V = 5
UD_WRITE_L = 7
UD_REGFILE_READY = 7
F_READ = 1
F_WRITE = 4
PIVOT_UD = 5
PIVOT_F_FIRST = 4
FETCH_V_LEAD = 3
FETCH_L_LEAD = 1

# ROT PIVOT SPACING
# The D_j pivot starts in rot at least 14 cycles after the U_j pivot (r1 squared must
# exist) and F_j at least 10 cycles after D_j (the reciprocal G must exist).
U_TO_D = 14
D_TO_F = 10

# VECTOR SLICES
# Slices start at a fixed word, above the largest factor of any lane count from 4 to 6.
VECTOR_BASE = 144
TEST = 0
ENTERING = 1
LEAVING = 2
TARGETS = (3, 4, 5, 6)
F_VECTORS = (TEST,) + TARGETS
VECTORS = 7


def lane_of(row, lanes):
    m = row % (2 * lanes)
    if m < lanes:
        return m
    return 2 * lanes - 1 - m


def lane_rows(lane, lanes):
    return [r for r in range(ROWS) if lane_of(r, lanes) == lane]


def memory_map(lane, lanes):
    # Factor words of local row q: columns 0..r-1, then the diagonal at column r.
    address = {}
    base = 0
    for r in lane_rows(lane, lanes):
        for j in range(r):
            address[("L", r, j)] = base + j
        address[("Ld", r)] = base + r
        base += r + 1
    factor_words = base
    rows = lane_rows(lane, lanes)
    for s in range(2):
        for v in range(VECTORS):
            for q, r in enumerate(rows):
                address[("V", s, v, r)] = VECTOR_BASE + s * VECTORS * 8 + v * 8 + q
    assert factor_words <= VECTOR_BASE
    return address, factor_words


def sweep_order(pixels, order):
    sweeps = []
    if order == "pixel":
        for p in range(pixels):
            for k in range(-1, ROWS + 2):
                for kind, col in ((U, k), (F, k - 2), (D, k - 1)):
                    if -1 <= col < ROWS:
                        sweeps.append((kind, p, col))
    else:
        span = ROWS + 1
        for s in range(span * pixels + 2):
            for kind, g in ((U, s), (F, s - 2), (D, s - 1)):
                if 0 <= g < span * pixels:
                    sweeps.append((kind, g // span, g % span - 1))
    return sweeps


class Element:
    def __init__(self, kind, pixel, col, row, q):
        self.kind = kind
        self.pixel = pixel
        self.col = col
        self.row = row
        self.q = q
        self.pseudo = col < 0
        self.pivot = row == col + 1
        self.issue = None
        self.fetch_v = None
        self.fetch_l = None
        self.fetch_diag = None
        self.reads = []
        self.expect = {}

    def key(self):
        return (self.kind, self.pixel, self.col)

    def tag(self):
        return ("op", self.kind, self.pixel, self.col, self.row)

    def vector(self):
        return ENTERING if self.kind == U else LEAVING

    def set(self):
        return self.pixel % 2


class Lane:
    def __init__(self, index, lanes, sweeps):
        self.index = index
        self.rows = lane_rows(index, lanes)
        self.local = {r: q for q, r in enumerate(self.rows)}
        self.program = []
        self.sweep_elements = {}
        for kind, p, col in sweeps:
            if col < 0:
                rows = [0] if 0 in self.rows else []
            else:
                rows = [r for r in self.rows if r > col]
            elements = [Element(kind, p, col, r, self.local[r]) for r in rows]
            self.sweep_elements[(kind, p, col)] = elements
            self.program.extend(elements)
        self.expected_versions()
        self.next_issue = 0
        self.next_fetch = 0
        self.ud_program = [i for i, e in enumerate(self.program) if e.kind != F]
        self.ud_pointer = 0
        self.multiplier_free = 0
        self.last_ud_issue = -100
        self.reserve_a = {}
        self.reserve_b = {}
        self.hold = [None, None, None]
        self.regfile = {}
        self.diag_buffer = []
        self.vector_buffer = []
        self.stall = {"broadcast": 0, "operand": 0, "port": 0, "other": 0}
        self.pixel_last_write = {}
        self.pixel_first_issue = {}
        self.pixel_remaining = {}
        for e in self.program:
            self.pixel_remaining[e.pixel] = self.pixel_remaining.get(e.pixel, 0) + 1

    def expected_versions(self):
        last = {}
        seen = set()
        for e in self.program:
            p = e.pixel
            s = e.set()
            if p not in seen:
                seen.add(p)
                for v in range(VECTORS):
                    for r in self.rows:
                        last[("V", s, v, r)] = ("load", p)
            reads = []
            if e.kind in (U, D):
                reads.append(("V", s, e.vector(), e.row))
                if e.pseudo:
                    reads.append(("Ld", 0))
                else:
                    reads.append(("L", e.row, e.col))
                if e.kind == U and e.pivot and not e.pseudo:
                    reads.append(("Ld", e.row))
            else:
                for v in F_VECTORS:
                    reads.append(("V", s, v, e.row))
            for w in reads:
                if w[0] == "Ld":
                    e.expect[w] = ("diag", w[1], p - 1) if p > 0 else ("init",)
                else:
                    e.expect[w] = last.get(w, ("init",))
            for w, _ in self.writes(e, 0):
                last[w] = e.tag()

    def writes(self, e, t):
        if e.pseudo:
            return []
        s = e.set()
        if e.kind in (U, D):
            return [(("V", s, e.vector(), e.row), t + UD_WRITE_V), (("L", e.row, e.col), t + UD_WRITE_L)]
        return [(("V", s, v, e.row), t + F_WRITE + i) for i, v in enumerate(F_VECTORS)]


class Schedule:
    def __init__(self, lanes, pixels, order, rot_ud, rot_f, ready_delay, depth, interlock=True):
        self.interlock = interlock
        self.lanes_count = lanes
        self.pixels = pixels
        self.rot_ud = rot_ud
        self.rot_f = rot_f
        self.ready_delay = ready_delay
        self.vector_depth = depth
        sweeps = sweep_order(pixels, order)
        self.sweeps = sweeps
        self.lanes = [Lane(i, lanes, sweeps) for i in range(lanes)]
        self.maps = [memory_map(i, lanes)[0] for i in range(lanes)]
        self.log = [dict() for _ in range(lanes)]
        self.port_use = [dict() for _ in range(lanes)]
        self.errors = []
        self.broadcast = {}
        self.result_ready = {}
        self.arrival = {}
        self.rotation_starts = []
        self.pixel_gate = U
        self.rot_spacing = 1
        self.pending = {U: [], D: [], F: []}
        self.rot_products = 0
        self.rot_window = []
        self.bus_busy = {}
        self.load_next = 0
        self.load_beat = 0
        self.load_words = {}
        self.load_done = {}
        self.outstanding = [0] * lanes
        self.credit_return = 0
        self.credits_back = []
        self.line_starts = {0}

    # WORD VERSIONS
    def record_write(self, lane, word, cycle, tag, port):
        self.log[lane].setdefault(word, []).append((cycle, tag))
        self.use_port(lane, cycle, port, word, "w")

    def use_port(self, lane, cycle, port, word, how):
        slot = self.port_use[lane].setdefault(cycle, {})
        if port in slot:
            self.errors.append("lane %d cycle %d port %s used twice" % (lane, cycle, port))
        slot[port] = (word, how)
        other = slot.get("B" if port == "A" else "A")
        if other is not None and other[0] == word:
            self.errors.append("lane %d cycle %d ports A and B meet on %s" % (lane, cycle, word))

    def version(self, lane, word, cycle):
        best = None
        for c, tag in self.log[lane].get(word, []):
            if c < cycle and (best is None or c > best[0]):
                best = (c, tag)
        if best is None:
            return ("init",)
        return best[1]

    def pending_write(self, lane, word, cycle):
        return any(c >= cycle for c, _ in self.log[lane].get(word, []))

    def readable(self, lane, e, word, cycle):
        if not self.interlock:
            return True
        if self.pending_write(lane, word, cycle):
            return False
        return self.version(lane, word, cycle) == e.expect[word]

    def record_read(self, lane, e, word, cycle, port):
        found = self.version(lane, word, cycle)
        if found != e.expect[word]:
            self.errors.append("lane %d cycle %d read %s found %s expected %s" % (lane, cycle, word, found, e.expect[word]))
        self.use_port(lane, cycle, port, word, "r")

    # ROT
    def rot_request(self, e, cycle):
        key = (e.kind, e.pixel, e.col + 1)
        if e.kind == F:
            arrival = cycle + PIVOT_F_FIRST + len(F_VECTORS) - 1
            start = max(arrival, self.arrival.get((D, e.pixel, e.col + 1), arrival) + D_TO_F)
            ready = start + self.rot_f
            self.rot_products += 5 + 9
        else:
            arrival = cycle + PIVOT_UD
            start = arrival
            if e.kind == D:
                start = max(arrival, self.arrival.get((U, e.pixel, e.col + 1), arrival) + U_TO_D)
            while any(abs(start - other) < self.rot_spacing for other in self.rotation_starts):
                start += 1
            self.rotation_starts.append(start)
            ready = start + self.rot_ud
            self.rot_products += 9
        self.arrival[key] = arrival
        self.result_ready[key] = ready
        self.pending[e.kind].append(key)

    def chain_free(self, kind, cycle):
        for lane in self.lanes:
            held = lane.hold[kind]
            if held is None:
                continue
            elements = lane.sweep_elements.get(held[0], [])
            for e in elements:
                if e.issue is None or e.issue + PRODUCTS[kind] - 1 > cycle - self.ready_delay:
                    return False
        return True

    def rot_step(self, cycle):
        candidates = []
        for kind in (U, D, F):
            if not self.pending[kind]:
                continue
            key = self.pending[kind][0]
            ready = self.result_ready[key]
            if kind == D:
                earlier = self.broadcast.get((U, key[1], key[2]))
                if earlier is None:
                    continue
                ready = max(ready, earlier + 1)
            if kind == F:
                earlier = self.broadcast.get((D, key[1], key[2]))
                if earlier is None:
                    continue
                ready = max(ready, earlier + 1)
            if ready <= cycle and self.chain_free(kind, cycle):
                candidates.append((ready, kind, key))
        if not candidates:
            return
        candidates.sort()
        _, kind, key = candidates[0]
        self.pending[kind].pop(0)
        self.broadcast[key] = cycle
        for lane in self.lanes:
            lane.hold[kind] = (key, cycle + 1)
        if kind == D:
            holder = lane_of(key[2], self.lanes_count)
            self.lanes[holder].diag_buffer.append((("Ld", key[2]), cycle + 1, ("diag", key[2], key[1])))
            if len(self.lanes[holder].diag_buffer) > 1:
                self.errors.append("cycle %d diagonal buffer overflow in lane %d" % (cycle, holder))

    # VECTOR LOADS
    def set_free(self, pixel, cycle):
        if pixel < 2:
            return True
        for lane in self.lanes:
            if lane.pixel_remaining.get(pixel - 2, 0) > 0:
                return False
            done = lane.pixel_last_write.get(pixel - 2, -1)
            if done >= cycle:
                return False
        return True

    # A line's first pixel loads only after the D_31 broadcast of the pixel before it,
    # because that pixel can still call for a rebuild of the old line until then.
    def line_free(self, pixel, cycle):
        if pixel == 0 or pixel not in self.line_starts:
            return True
        done = self.broadcast.get((D, pixel - 1, ROWS - 1))
        return done is not None and done < cycle

    def load_step(self, cycle):
        while self.credits_back and self.credits_back[0][0] <= cycle:
            self.outstanding[self.credits_back.pop(0)[1]] -= 1
        p = self.load_next
        if p >= self.pixels or not self.set_free(p, cycle) or not self.line_free(p, cycle):
            return
        vector = self.load_beat // 8
        beat = self.load_beat % 8
        words = [[] for _ in self.lanes]
        for k in range(4):
            r = 4 * beat + k
            words[lane_of(r, self.lanes_count)].append(("V", p % 2, vector, r))
        for i, w in enumerate(words):
            if self.outstanding[i] + len(w) > self.vector_depth:
                return
        for i, w in enumerate(words):
            self.outstanding[i] += len(w)
            for word in w:
                self.lanes[i].vector_buffer.append((word, cycle + 5, ("load", p)))
        self.load_words[p] = self.load_words.get(p, 0) + sum(len(w) for w in words)
        self.load_beat += 1
        if self.load_beat == VECTORS * 8:
            self.load_beat = 0
            self.load_next += 1

    # LANE CYCLE
    def lane_step(self, li, cycle):
        lane = self.lanes[li]
        used_a = cycle in lane.reserve_a
        used_b = cycle in lane.reserve_b

        # Issue
        issued = False
        if lane.next_issue < len(lane.program) and cycle >= lane.multiplier_free:
            e = lane.program[lane.next_issue]
            reason = self.issue_block(li, e, cycle)
            if reason is None:
                self.issue(li, e, cycle)
                issued = True
                used_b = cycle in lane.reserve_b
            else:
                lane.stall[reason] += 1

        # Operand fetch
        used_a, used_b = self.fetch_step(li, cycle, used_a, used_b)

        # Background writes
        for port in ("B",):
            if (port == "A" and used_a) or (port == "B" and used_b):
                continue
            queue = None
            if lane.diag_buffer and lane.diag_buffer[0][1] <= cycle:
                queue = lane.diag_buffer
            elif lane.vector_buffer and lane.vector_buffer[0][1] <= cycle:
                queue = lane.vector_buffer
            if queue is None:
                continue
            word, _, tag = queue.pop(0)
            if queue is lane.vector_buffer:
                self.credits_back.append((cycle + self.credit_return, li))
                p = tag[1]
                self.load_done[(li, p)] = self.load_done.get((li, p), 0) + 1
            self.record_write(li, word, cycle, tag, port)

    def issue_block(self, li, e, cycle):
        lane = self.lanes[li]
        if not e.pseudo:
            held = lane.hold[e.kind]
            if held is None or held[0] != e.key() or held[1] > cycle:
                return "broadcast"
        else:
            previous = self.broadcast.get((self.pixel_gate if e.kind == U else e.kind, e.pixel - 1, ROWS - 1)) if e.pixel > 0 else -1
            if previous is None or previous >= cycle:
                return "broadcast"
        if e.kind in (U, D):
            if e.fetch_v is None or e.fetch_v + FETCH_V_LEAD > cycle:
                return "operand"
            if e.fetch_l is None or e.fetch_l + FETCH_L_LEAD > cycle:
                return "operand"
            if e.kind == U and e.pivot and not e.pseudo and e.fetch_diag is None:
                return "operand"
            for w, c in lane.writes(e, cycle):
                if c in lane.reserve_a:
                    return "port"
            return None
        written = lane.regfile.get((e.pixel, e.col, e.row))
        if written is None or written > cycle:
            return "operand"
        for i, v in enumerate(F_VECTORS):
            c = cycle + F_READ + i
            if c in lane.reserve_b:
                return "port"
            if not self.readable(li, e, ("V", e.set(), v, e.row), c):
                return "operand"
        for w, c in lane.writes(e, cycle):
            if c in lane.reserve_a:
                return "port"
        return None

    def issue(self, li, e, cycle):
        lane = self.lanes[li]
        e.issue = cycle
        lane.next_issue += 1
        lane.multiplier_free = cycle + PRODUCTS[e.kind]
        lane.pixel_first_issue.setdefault(e.pixel, cycle)
        lane.pixel_remaining[e.pixel] -= 1
        if e.kind in (U, D):
            lane.last_ud_issue = cycle
            lane.ud_pointer += 1
        if e.kind == D:
            lane.regfile[(e.pixel, e.col, e.row)] = cycle + UD_REGFILE_READY
        if e.kind == F:
            for i, v in enumerate(F_VECTORS):
                word = ("V", e.set(), v, e.row)
                lane.reserve_b[cycle + F_READ + i] = word
                self.record_read(li, e, word, cycle + F_READ + i, "B")
        for w, c in lane.writes(e, cycle):
            lane.reserve_a[c] = w
            self.record_write(li, w, c, e.tag(), "A")
        last = max([c for _, c in lane.writes(e, cycle)] + [cycle + PRODUCTS[e.kind] + 3])
        lane.pixel_last_write[e.pixel] = max(lane.pixel_last_write.get(e.pixel, 0), last)
        if e.pivot:
            self.rot_request(e, cycle)

    def fetch_step(self, li, cycle, used_a, used_b):
        lane = self.lanes[li]
        if lane.ud_pointer >= len(lane.ud_program):
            return used_a, used_b
        e = lane.program[lane.ud_program[lane.ud_pointer]]
        if cycle < lane.last_ud_issue + 1:
            return used_a, used_b
        s = e.set()
        vword = ("V", s, e.vector(), e.row)
        lword = ("Ld", 0) if e.pseudo else ("L", e.row, e.col)
        if e.fetch_v is None and not used_b and self.readable(li, e, vword, cycle):
            e.fetch_v = cycle
            self.record_read(li, e, vword, cycle, "B")
            used_b = True
        if e.fetch_l is None and not used_a and self.readable(li, e, lword, cycle):
            e.fetch_l = cycle
            self.record_read(li, e, lword, cycle, "A")
            used_a = True
        needs_diag = e.kind == U and e.pivot and not e.pseudo
        if needs_diag and e.fetch_diag is None and e.fetch_v is not None and not used_b:
            dword = ("Ld", e.row)
            if self.readable(li, e, dword, cycle):
                e.fetch_diag = cycle
                self.record_read(li, e, dword, cycle, "B")
                used_b = True
        return used_a, used_b

    def run(self, limit):
        cycle = 0
        while cycle < limit:
            self.rot_step(cycle)
            self.load_step(cycle)
            for li in range(self.lanes_count):
                self.lane_step(li, cycle)
            cycle += 1
            if all(l.next_issue >= len(l.program) for l in self.lanes) and cycle > max(
                    l.multiplier_free for l in self.lanes) + 12:
                break
        for li, lane in enumerate(self.lanes):
            if lane.next_issue < len(lane.program):
                self.errors.append("lane %d stopped at element %d of %d" % (li, lane.next_issue, len(lane.program)))
        return cycle


def pixel_starts(schedule):
    starts = []
    for p in range(schedule.pixels):
        times = [l.pixel_first_issue.get(p) for l in schedule.lanes if p in l.pixel_first_issue]
        starts.append(min(times))
    return starts


def run_case(lanes, pixels, order, rot_ud, rot_f, ready_delay, depth, interlock=True, spacing=1, gate=U):
    schedule = Schedule(lanes, pixels, order, rot_ud, rot_f, ready_delay, depth, interlock)
    schedule.rot_spacing = spacing
    schedule.pixel_gate = gate
    total = schedule.run(pixels * 4000)
    starts = pixel_starts(schedule)
    first = 2
    last = pixels - 2
    period = (starts[last] - starts[first]) / (last - first)
    return schedule, total, period


def lane_elements(lane, lanes):
    return sum(r for r in lane_rows(lane, lanes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[4, 5, 6])
    parser.add_argument("--pixels", type=int, default=8)
    parser.add_argument("--order", choices=("pixel", "merged"), default="pixel")
    parser.add_argument("--rot-ud", type=int, default=11)
    parser.add_argument("--rot-f", type=int, default=4)
    parser.add_argument("--ready-delay", type=int, default=2)
    parser.add_argument("--vector-depth", type=int, default=2)
    parser.add_argument("--map", action="store_true")
    parser.add_argument("--no-interlock", action="store_true")
    parser.add_argument("--rot-spacing", type=int, default=10)
    parser.add_argument("--pixel-gate", choices=("U", "D", "F"), default="F")
    args = parser.parse_args()

    failed = False
    print("| lanes | heaviest lane elements | products | cycles per pixel | stalls (broadcast, operand, port) | rot multiplier use | words | errors |")
    print("|---|---|---|---|---|---|---|---|")
    for lanes in args.lanes:
        schedule, total, period = run_case(lanes, args.pixels, args.order, args.rot_ud, args.rot_f,
                                           args.ready_delay, args.vector_depth, not args.no_interlock,
                                           args.rot_spacing, KIND.index(args.pixel_gate))
        heaviest = max(range(lanes), key=lambda l: lane_elements(l, lanes))
        lane = schedule.lanes[heaviest]
        elements = lane_elements(heaviest, lanes)
        products = elements * 13
        stalls = lane.stall
        per_pixel = {k: round(v / args.pixels) for k, v in stalls.items()}
        rot_use = schedule.rot_products / (2.0 * total)
        words = max(memory_map(l, lanes)[1] + 2 * VECTORS * 8 for l in range(lanes))
        print("| %d | %d | %d | %.1f | %d, %d, %d | %.0f%% | %d | %d |" % (
            lanes, elements, products, period, per_pixel["broadcast"], per_pixel["operand"],
            per_pixel["port"], 100 * rot_use, words, len(schedule.errors)))
        for message in schedule.errors[:10]:
            print("  ERROR", message)
        if schedule.errors:
            failed = True
        if args.map:
            address, factor_words = memory_map(heaviest, lanes)
            print("  lane %d rows %s factor words %d" % (heaviest, lane_rows(heaviest, lanes), factor_words))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
