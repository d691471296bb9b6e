import argparse

ROWS = 32
U = 0
D = 1
F = 2


def fold(row, lanes):
    m = row % (2 * lanes)
    if m < lanes:
        return m
    return 2 * lanes - 1 - m


def beat_words(beat, lane, lanes):
    return sum(1 for k in range(4) if fold(4 * beat + k, lanes) == lane)


# LANE WALKER
# Steps 0 to 34, each with the phases U, F, D; a position that holds no sweep of the
# lane costs one cycle.
class Walker:
    def __init__(self, lane, lanes, skip_solve):
        self.lane = lane
        self.rows = [r for r in range(ROWS) if fold(r, lanes) == lane]
        self.last_row = self.rows[-1]
        self.last_local = len(self.rows) - 1
        self.skip_solve = skip_solve
        self.running = False
        self.step = 0
        self.phase = 0
        self.row = 0

    def comb(self, skip_solve=None):
        if skip_solve is None:
            skip_solve = self.skip_solve
        offset = (0, 2, 1)[self.phase]
        in_range = self.step >= offset and self.step - offset <= 32
        shifted = self.step - offset
        kind = (U, F, D)[self.phase]
        pseudo = shifted == 0
        populated = (self.lane == 0) if pseudo else shifted <= self.last_row
        skipped = skip_solve and kind == F
        here = self.running and in_range and populated and not skipped
        self.valid = here
        self.kind = kind
        self.column = shifted
        self.sweep_end = pseudo or self.row == self.last_local
        self.last_sweep = self.step == 34 and self.phase == 2

    def clock(self, start, advance):
        move = self.running and (not self.valid or (advance and self.sweep_end))
        finished = move and self.last_sweep
        if start and not self.running:
            self.running = True
            self.step = 0
            self.phase = 0
            self.row = 0
        elif finished:
            self.running = False
        elif move:
            if self.phase == 2:
                self.step += 1
                self.phase = 0
            else:
                self.phase += 1
            offset = (0, 2, 1)[self.phase]
            shifted = self.step - offset
            self.row = sum(1 for r in self.rows if r + 1 <= shifted)
        elif advance:
            self.row += 1
        return finished


class Stage:
    def __init__(self):
        self.valid = False
        self.final = False
        self.write = False
        self.solve = False
        self.address = None
        self.regfile = False
        self.row = 0
        self.pivot = False
        self.kind = 0
        self.column = 0

    def copy(self):
        s = Stage()
        s.__dict__.update(self.__dict__)
        return s


# LANE CONTROL
class Lane:
    def __init__(self, index, lanes):
        self.index = index
        self.lanes = lanes
        self.rows = [r for r in range(ROWS) if fold(r, lanes) == index]
        self.last_row = self.rows[-1]
        self.last_local = len(self.rows) - 1
        self.depth = max(beat_words(b, index, lanes) for b in range(8))
        self.issue_walker = Walker(index, lanes, False)
        self.fetch_walker = Walker(index, lanes, True)
        self.queued = False
        self.queued_pixel = None
        self.queued_set = 0
        self.queued_fresh = False
        self.queued_solve = True
        self.fetch_claimed = False
        self.issue_pixel = None
        self.issue_set = 0
        self.issue_fresh = False
        self.issue_solve = True
        self.v_done = self.l_done = self.d_done = False
        self.v_capture = [False, False]
        self.d_capture = [False, False]
        self.v_ready = self.d_ready = False
        self.in_element = False
        self.product = 0
        self.current = None
        self.pending = [False, False, False]
        self.rotation_open = False
        self.open_solve = True
        self.stages = [Stage() for _ in range(4)]
        self.diag_pending = False
        self.diag_address = None
        self.vector_count = 0
        self.vec_taken = False
        self.drain = 0
        self.pixel_done = False
        self.issues = []

    def populated(self, column):
        return column < self.last_row

    def vector_word(self, set_, vector, q):
        return ("V", set_, vector, q)

    def factor_word(self, q, column):
        return ("L", q, column)

    def diag_word(self, q):
        return ("Ld", q)

    def in_flight(self, address):
        for s in self.stages:
            if s.valid and s.write and s.address == address:
                return True
        return False

    # Registered outputs
    def outputs(self):
        s4 = self.stages[3]
        pivot = None
        if s4.valid and s4.pivot:
            pivot = (s4.kind, s4.column)
        return dict(pivot=pivot, chain_free=[not p for p in self.pending], vec_taken=self.vec_taken,
                    pixel_done=self.pixel_done)

    def cycle(self, cycle, seq, diag_row):
        # seq: registered outputs of the sequencer in this cycle
        iw = self.issue_walker
        fw = self.fetch_walker
        fetch_active = fw.running
        issue_active = iw.running
        fetch_start = self.queued and not self.fetch_claimed and not fetch_active
        issue_start = self.queued and (self.fetch_claimed or fetch_start) and not issue_active
        iw.comb(skip_solve=not self.issue_solve)
        fw.comb()

        # ISSUE
        issue_kind = iw.kind
        issue_column = iw.column
        issue_row = iw.row
        issue_pseudo = issue_column == 0
        issue_pivot = issue_row < len(self.rows) and self.rows[issue_row] == issue_column
        issue_needs_diag = issue_kind == U and issue_pivot and not issue_pseudo
        hold_valid = seq["hold_valid"][issue_kind]
        hold_col = seq["hold_col"][issue_kind]
        hold_match = hold_valid and hold_col + 1 == issue_column
        if issue_pseudo:
            coefficients_ready = not (issue_kind == U and self.rotation_open)
        else:
            coefficients_ready = hold_match
        operands_ready = self.v_ready and self.l_done and (not issue_needs_diag or self.d_ready)
        regfile_busy = any(s.valid and s.regfile and s.row == issue_row for s in self.stages[:3])
        kind_ready = (not regfile_busy) if issue_kind == F else operands_ready
        element_start = (not self.in_element) and iw.valid and coefficients_ready and kind_ready
        issuing = self.in_element or element_start
        if self.in_element:
            kind, column, row, pivot = self.current
            product = self.product
        else:
            kind, column, row, pivot = issue_kind, issue_column, issue_row, issue_pivot
            product = 0
        pseudo = column == 0
        solve = kind == F
        last_product = (product == 4) if solve else (product == 3)
        if element_start:
            self.issues.append((cycle, issue_kind, issue_column, issue_row))
        current_last = issue_pseudo or issue_row == self.last_local
        if self.in_element:
            sweep_last = self.current_last
        else:
            sweep_last = current_last
        release_chain = issuing and last_product and sweep_last and not pseudo
        fetch_advance = element_start and issue_kind != F

        # FETCH
        fetch_set = self.queued_set if self.fetch_claimed else self.issue_set
        f_kind = fw.kind
        f_column = fw.column
        f_row = fw.row
        f_pseudo = f_column == 0
        f_pivot = f_row < len(self.rows) and self.rows[f_row] == f_column
        f_needs_diag = f_kind == U and f_pivot and not f_pseudo
        v_address = self.vector_word(fetch_set, 1 if f_kind == U else 2, f_row)
        l_address = self.diag_word(0) if f_pseudo else self.factor_word(f_row, f_column - 1)
        d_address = self.diag_word(f_row)
        s1, s2, s3, s4 = self.stages
        a_busy = s4.valid and s4.write
        b_busy = s1.valid and s1.solve
        v_blocked = self.in_flight(v_address)
        if f_pseudo:
            l_blocked = self.diag_pending and self.diag_address == l_address
        else:
            l_blocked = self.in_flight(l_address)
        d_blocked = self.diag_pending and self.diag_address == d_address
        fetch_v = fw.valid and not self.v_done and not b_busy and not v_blocked
        fetch_l = fw.valid and not self.l_done and not a_busy and not l_blocked
        fetch_d = fw.valid and f_needs_diag and not self.d_done and not b_busy and not fetch_v and not d_blocked

        # BACKGROUND WRITES ON PORT B
        b_free = not b_busy and not fetch_v and not fetch_d
        write_diag = b_free and self.diag_pending
        write_vector = b_free and not self.diag_pending and self.vector_count != 0
        take_diag = diag_row is not None and diag_row in self.rows
        vector_arrive = seq["vec_load"]
        arrive_count = beat_words(seq["vec_beat"], self.index, self.lanes) if vector_arrive else 0

        # CLOCK EDGE
        take = seq["hold_load"]
        # pixel queue
        if seq["pixel_go"]:
            self.queued = True
            self.queued_pixel = seq["pixel"]
            self.queued_set = seq["pixel_set"]
            self.queued_fresh = seq["pixel_fresh"]
            self.queued_solve = seq["pixel_solve"]
        elif issue_start:
            self.queued = False
        if issue_start:
            self.fetch_claimed = False
            self.issue_pixel = self.queued_pixel
            self.issue_set = self.queued_set
            self.issue_fresh = self.queued_fresh
            self.issue_solve = self.queued_solve
        elif fetch_start:
            self.fetch_claimed = True

        # fetch state
        v_capture_1 = self.v_capture[1]
        d_capture_1 = self.d_capture[1]
        self.v_capture = [fetch_v, self.v_capture[0]]
        self.d_capture = [fetch_d, self.d_capture[0]]
        if fetch_advance:
            self.v_done = self.l_done = self.d_done = False
            self.v_ready = self.d_ready = False
        else:
            if fetch_v:
                self.v_done = True
            if fetch_l:
                self.l_done = True
            if fetch_d:
                self.d_done = True
            if v_capture_1:
                self.v_ready = True
            if d_capture_1:
                self.d_ready = True

        # issue state
        if issuing:
            self.in_element = not last_product
            self.product = product + 1
        if element_start:
            self.current = (issue_kind, issue_column, issue_row, issue_pivot)
            self.current_last = current_last
        if self.open_solve:
            closing = take[F] and seq["hold_col"][F] == 31
        else:
            closing = take[D] and seq["hold_col"][D] == 31
        if closing:
            self.rotation_open = False
        elif element_start and issue_pseudo and issue_kind == U:
            self.rotation_open = True
            self.open_solve = self.issue_solve
        for k in range(3):
            if take[k]:
                self.pending[k] = self.populated(seq["hold_col"][k])
            elif release_chain and kind == k:
                self.pending[k] = False

        # pipeline
        new1 = s1.copy()
        new1.valid = issuing
        if issuing:
            final = solve or (product & 1) == 1
            factor_write = (not solve) and product == 3
            if solve:
                vector = 0 if product == 0 else product + 2
            else:
                vector = 1 if kind == U else 2
            new1.final = final
            new1.write = final and not pseudo
            new1.solve = solve
            new1.address = self.factor_word(row, column - 1) if factor_write else self.vector_word(
                self.issue_set, vector, row)
            new1.regfile = kind == D and product == 3 and not pseudo
            new1.row = row
            new1.pivot = pivot and (solve or product == 1)
            new1.kind = kind
            new1.column = column
        new2 = s2.copy() if not s1.valid else s1.copy()
        new2.valid = s1.valid
        new3 = s3.copy() if not s2.valid else s2.copy()
        new3.valid = s2.valid
        new4 = s4.copy() if not (s3.valid and s3.final) else s3.copy()
        new4.valid = s3.valid and s3.final
        self.stages = [new1, new2, new3, new4]

        # background writes
        if take_diag:
            self.diag_pending = True
            self.diag_address = self.diag_word(self.rows.index(diag_row))
        elif write_diag:
            self.diag_pending = False
        self.vector_count = self.vector_count - (1 if write_vector else 0) + arrive_count
        self.vec_taken = write_vector

        # walkers
        finished = iw.clock(issue_start, element_start)
        fw.clock(fetch_start, fetch_advance)
        self.pixel_done = self.drain == 1
        if finished:
            self.drain = 9
        elif self.drain:
            self.drain -= 1
        return dict(fetch_v=fetch_v, fetch_l=fetch_l, fetch_d=fetch_d)


# SEQUENCER
IDLE, LOAD, DRAIN, GO, PREPARE = 0, 1, 2, 3, 5


class Sequencer:
    def __init__(self, lanes, window, guard, line_fresh_wait=True):
        self.lanes = lanes
        self.window = window
        self.guard = guard
        self.line_fresh_wait = line_fresh_wait
        self.depth = [max(beat_words(b, l, lanes) for b in range(8)) for l in range(lanes)]
        self.state = IDLE
        self.line_open = False
        self.line_count = 0
        self.load_vector = 0
        self.load_beat = 0
        self.load_set = 0
        self.last_go_fresh = False
        self.pixel_go = False
        self.rd_req = False
        self.rd_bank = None
        self.desc_pop = False
        self.load_pixel = None
        self.load_index = 0
        self.load_fresh = False
        self.load_last = False
        self.load_update = False
        self.load_downdate = False
        self.in_flight = [0] * lanes
        self.outstanding = [0] * lanes
        self.d_outstanding = 0
        self.tags = [None] * 4
        self.vec = None
        self.hold_valid = [False] * 3
        self.hold_load = [False] * 3
        self.hold_col = [0] * 3
        self.go_pixel = None
        self.go_flags = None
        self.entries = []
        self.writing = False
        self.write_step = 0
        self.write_detect = 0
        self.write_entry = None
        self.fifo_wr = None
        self.reserved = 0
        self.fifo_room_pixel = False
        self.events = []

    def outputs(self):
        pixel_set, pixel_fresh, update, downdate = self.go_flags if self.go_flags else (0, False, False, False)
        return dict(pixel_go=self.pixel_go, pixel=self.go_pixel, pixel_set=pixel_set, pixel_fresh=pixel_fresh,
                    pixel_solve=True, update=update, downdate=downdate,
                    hold_valid=list(self.hold_valid), hold_load=list(self.hold_load), hold_col=list(self.hold_col),
                    vec_load=self.vec is not None, vec_beat=self.vec[1] if self.vec else 0,
                    rd_bank=self.rd_bank if self.rd_req else None, fifo_wr=self.fifo_wr, desc_pop=self.desc_pop)

    def bc_ready(self, lane_outputs):
        free = [all(o["chain_free"][k] for o in lane_outputs) for k in range(3)]
        return tuple(free[k] and not self.hold_load[k] for k in range(3))

    def cycle(self, cycle, desc, lane_outputs, rot_outputs, fifo_used, detect_of):
        # ADMISSION
        lanes_ready = all(n <= 1 for n in self.in_flight)
        lanes_idle = all(n == 0 for n in self.in_flight)
        words = [beat_words(self.load_beat, l, self.lanes) for l in range(self.lanes)]
        credits_ready = all(self.outstanding[l] + words[l] <= self.depth[l] for l in range(self.lanes))
        credits_empty = all(n == 0 for n in self.outstanding)
        idle = self.state == IDLE and not self.desc_pop
        desc_valid = desc is not None
        starts_line = desc_valid and desc["first"]
        fresh_blocked = self.last_go_fresh and not lanes_idle
        rebuild_quiet = self.d_outstanding == 0
        accept_first = idle and desc_valid and starts_line and not self.line_open and lanes_ready \
            and not fresh_blocked and rebuild_quiet
        accept_next = idle and desc_valid and not starts_line and self.line_open and lanes_ready
        accept = accept_first or accept_next
        load_issue = self.state == LOAD and credits_ready
        beat_last = self.load_beat == 7
        vector_last = self.load_vector == 6
        go_now = self.state == GO and self.fifo_room_pixel and self.d_outstanding == 0
        bc = rot_outputs["bc"]
        d_finished = bc is not None and bc[0] == D and bc[1] == 31
        result = rot_outputs["result"]

        # RECORD WRITER
        head = self.entries[0] if self.entries else None
        record_done = self.writing and self.write_step == 5
        fifo_wr = None
        start_writing = False
        if not self.writing and result:
            start_writing = True
        elif self.writing:
            step = self.write_step
            if step <= 3:
                used = bool(self.write_detect >> step & 1)
            elif step == 4:
                used = head["last"]
            else:
                used = False
            if used:
                fifo_wr = (head["pixel"], step)

        # CLOCK EDGE
        tag = (self.load_vector, self.load_beat)
        self.fifo_room_pixel = fifo_used + self.reserved + 5 <= 256
        self.pixel_go = False
        self.rd_req = False
        self.desc_pop = accept
        if accept:
            self.events.append(("accept", cycle, desc["pixel"]))
        if self.state == IDLE:
            if accept:
                self.load_index = 0 if accept_first else self.line_count
                self.line_count = 1 if accept_first else self.line_count + 1
                self.line_open = not desc["last"]
                self.load_pixel = desc["pixel"]
                self.load_test = desc["slot"]
                self.load_fresh = accept_first
                self.load_last = desc["last"]
                self.state = PREPARE
                self.load_vector = 0
                self.load_beat = 0
        elif self.state == PREPARE:
            self.load_update = self.load_index >= self.guard + 1
            self.load_downdate = self.load_index >= self.window + self.guard + 1
            self.state = LOAD
        elif self.state == LOAD:
            if load_issue:
                if self.load_vector <= 2:
                    self.rd_req = True
                    slot = self.load_test
                    if self.load_vector == 1 and self.load_update:
                        slot = (slot - self.guard - 1) % 160
                    if self.load_vector == 2 and self.load_downdate:
                        slot = (slot - self.window - self.guard - 1) % 160
                    self.rd_bank = slot % 5
                self.events.append(("load", cycle, self.load_pixel, self.load_vector, self.load_beat))
                self.load_beat = 0 if beat_last else self.load_beat + 1
                if beat_last:
                    self.load_vector += 1
                    if vector_last:
                        self.state = DRAIN
        elif self.state == DRAIN:
            if credits_empty:
                self.state = GO
        elif self.state == GO:
            if go_now:
                self.pixel_go = True
                self.last_go_fresh = self.load_fresh if self.line_fresh_wait else True
                self.go_pixel = self.load_pixel
                self.go_flags = (self.load_set, self.load_fresh, self.load_update, self.load_downdate)
                self.load_set ^= 1
                self.state = IDLE
                self.events.append(("go", cycle, self.load_pixel))
        self.d_outstanding += (1 if go_now else 0) - (1 if d_finished else 0)

        # vector bus tags, four cycles from the request register to the lanes
        self.vec = self.tags[3]
        self.tags = [tag if load_issue else None] + self.tags[:3]

        for l in range(self.lanes):
            self.in_flight[l] += (1 if go_now else 0) - (1 if lane_outputs[l]["pixel_done"] else 0)
            self.outstanding[l] += (words[l] if load_issue else 0) - (1 if lane_outputs[l]["vec_taken"] else 0)

        take = [bc is not None and bc[0] == k for k in range(3)]
        self.hold_load = take
        for k in range(3):
            if take[k]:
                self.hold_valid[k] = True
                self.hold_col[k] = bc[1]

        if go_now:
            self.entries.append(dict(pixel=self.load_pixel, last=self.load_last))
        self.reserved += (5 if go_now else 0) - (5 if record_done else 0)
        self.fifo_wr = fifo_wr
        if start_writing:
            self.writing = True
            self.write_step = 0
            self.write_detect = detect_of(head["pixel"])
            self.events.append(("result", cycle, head["pixel"]))
        elif self.writing:
            if self.write_step == 5:
                self.writing = False
                self.entries.pop(0)
            self.write_step += 1


# WINDOW RING INPUT
# A beat goes into a two-entry buffer and drains into its bank in the next free cycle;
# a read request of the same bank takes the cycle. The descriptor of a pixel is valid
# two cycles after its last beat drained.
class Ring:
    def __init__(self, pixels):
        # pixels: list of dicts with arrival (last beat handshake cycle), first, last, slot
        self.pixels = pixels
        self.buffer = []
        self.pending = []
        self.desc = None
        self.request_bank = None
        self.next_pixel = 0
        self.beats = []
        for p in pixels:
            for b in range(8):
                self.beats.append((p["beats"][b], p["slot"] % 5, b == 7, p))
        self.beats.sort(key=lambda x: x[0])
        self.beat_index = 0

    def outputs(self):
        return self.desc

    def cycle(self, cycle, seq):
        head = self.buffer[0] if self.buffer else None
        conflict = head is not None and self.request_bank is not None and self.request_bank == head[1]
        drain = head is not None and not conflict
        complete = drain and head[2]
        load_desc = (self.desc is None or seq["desc_pop"]) and len(self.pending) > 0
        # edge
        if drain:
            self.buffer.pop(0)
        while self.beat_index < len(self.beats) and self.beats[self.beat_index][0] == cycle:
            self.buffer.append(self.beats[self.beat_index])
            self.beat_index += 1
        if load_desc:
            self.desc = self.pending.pop(0)
        elif seq["desc_pop"]:
            self.desc = None
        if complete:
            self.pending.append(head[3])
        self.request_bank = seq["rd_bank"]


# RESULT FIFO OUTPUT
# Writes take the single port first, a read issues in a cycle with no write while fewer
# than two records are in the read pipeline, and a read record reaches the port three
# cycles after its read. The sink is always ready.
def record_cycles(used):
    writes = {2 + k: k for k in sorted(used)}
    stored = []
    access = output = head = spare = None
    out = []
    for c in range(64):
        write = writes.get(c)
        pop = head is not None
        waiting = sum(x is not None for x in (access, output, head, spare))
        read = write is None and stored and waiting < 2
        if pop:
            out.append((head, c))
        new_access = stored.pop(0) if read else None
        if write is not None:
            stored.append(write)
        head_free = head is None or pop
        arrive_head = output is not None and head_free and not (spare is not None and pop)
        if pop and spare is not None:
            new_head = spare
        elif arrive_head:
            new_head = output
        elif pop:
            new_head = None
        else:
            new_head = head
        if pop and spare is not None:
            new_spare = output
        elif spare is not None and not pop:
            new_spare = spare
        elif output is not None and not arrive_head:
            new_spare = output
        else:
            new_spare = None
        head, spare, output, access = new_head, new_spare, access, new_access
    return out


def record_table():
    table = []
    for pattern in range(32):
        used = {k for k in range(5) if pattern >> k & 1}
        table.append(dict(record_cycles(used)))
    return table


# WHOLE PIPELINE
class Pipeline:
    def __init__(self, pixels, window, guard, detect, lanes=4, line_fresh_wait=True):
        from rotation import RotationUnit
        self.pixels = pixels
        self.ring = Ring(pixels)
        self.seq = Sequencer(lanes, window, guard, line_fresh_wait)
        self.lanes = [Lane(i, lanes) for i in range(lanes)]
        self.rot = RotationUnit()
        self.detect = detect
        self.targets = 15
        self.results = {}
        self.cycle = 0

    def detect_of(self, pixel):
        return self.detect(pixel)

    def run(self, limit):
        pixels_done = 0
        while self.cycle < limit:
            c = self.cycle
            so = self.seq.outputs()
            lo = [l.outputs() for l in self.lanes]
            ro = self.rot.outputs()
            desc = self.ring.outputs()
            ready = self.seq.bc_ready(lo)
            pivots = {}
            for o in lo:
                if o["pivot"]:
                    pivots[o["pivot"][0]] = o["pivot"][1]
            go = None
            if so["pixel_go"]:
                go = dict(update=so["update"], downdate=so["downdate"], solve=so["pixel_solve"], targets=self.targets)
            n0 = len(self.seq.events)
            self.seq.cycle(c, desc, lo, ro, 0, self.detect_of)
            for e in self.seq.events[n0:]:
                if e[0] == "result":
                    self.results[e[2]] = c
            for l in self.lanes:
                l.cycle(c, so, ro["diag"])
            self.rot.update(go, pivots, ready)
            self.ring.cycle(c, so)
            self.cycle += 1
            if len(self.results) == len(self.pixels) and not self.seq.writing:
                break
        return self.results


# SCENARIOS
def stream(lines, start, spacing=None):
    # lines: list of (pixel count, first handshake cycle or None to follow on); one beat a cycle
    pixels = []
    cycle = start
    slot = 0
    for count, begin in lines:
        if begin is not None:
            cycle = max(cycle, begin)
        for i in range(count):
            beats = list(range(cycle, cycle + 8))
            cycle += 8
            pixels.append(dict(pixel=len(pixels), slot=slot % 160, beats=beats, first=i == 0, last=i == count - 1,
                               line_index=i))
            slot += 1
    return pixels


def run_lines(window, guard, lines, line_fresh_wait=True, gap=None):
    # The line after the last queued one arrives `gap` cycles after the end record of the line ahead.
    pixels = stream(lines, 100)
    pipe = Pipeline(pixels, window, guard, lambda p: 15, line_fresh_wait=line_fresh_wait)
    results = pipe.run(4000 * len(pixels) + 10000)
    return pipe, pixels, results


def accept_cycles(pipe):
    return {e[2]: e[1] for e in pipe.seq.events if e[0] == "accept"}


def figures(window, guard, line_fresh_wait=True):
    # Line A runs into full-window pixels, line B of two pixels queues behind it, line C of
    # one pixel follows B, and line D, alone, arrives at the idle block after C's end record.
    first = window + guard + 1
    count = first + 6
    end_offset = record_table()[0x1f][4]
    lines = [(count, None), (2, None), (1, None)]
    pipe, pixels, results = run_lines(window, guard, lines, line_fresh_wait)
    accepts = accept_cycles(pipe)
    b = count
    c = count + 2
    idle_lines = lines + [(1, results[c] + end_offset)]
    idle_pipe, idle_pixels, idle_results = run_lines(window, guard, idle_lines, line_fresh_wait)
    d = c + 1
    steady = [results[p] - results[p - 1] for p in range(first + 1, count)]
    handshake = [p["beats"][7] for p in pixels]
    return dict(
        idle=results[0] - handshake[0],
        steady=steady[:-1],
        steady_last=steady[-1],
        line_start=results[b] - results[b - 1],
        line_lead=results[b - 1] - accepts[b] + 3,
        steady_lead=[results[p - 2] - accepts[p] + 3 for p in range(first + 1, count)],
        idle_alone=idle_results[d] - idle_pixels[d]["beats"][7],
        idle_next_lag=accepts[1] - 3 - handshake[0],
        line_next_lag=accepts[b + 1] - 3 - results[b - 1],
        line_start_alone=results[c] - results[c - 1],
    )


FIGURES = (
    ("idle", "idle block: result of a line's pixel 0 after the handshake of its last beat, pixel 1 in time"),
    ("steady", "steady state: result interval of two full-window pixels, the next pixel in time"),
    ("steady_last", "steady state: the same where the later pixel ends its line"),
    ("line_start", "line start: result of pixel 0 after the result of the last pixel of the line ahead, pixel 1 in time"),
    ("line_lead", "line start: pixel 0's last beat taken at least this many cycles before the result ahead"),
    ("steady_lead", "steady state: a pixel's last beat taken at least this many cycles before the result two ahead"),
    ("idle_alone", "idle block: result of a line's pixel 0 after its last beat, no pixel taken before that result"),
    ("idle_next_lag", "idle block: pixel 1 in time when its last beat is taken at most this many cycles after pixel 0's"),
    ("line_next_lag", "line start: pixel 1 in time when its last beat is taken at most this many cycles after the result ahead"),
    ("line_start_alone", "line start of a one-pixel line: result after the result of the last pixel ahead"),
)


def single(values, name):
    if isinstance(values, list):
        if len(set(values)) != 1:
            raise SystemExit("%s differs between pixels: %s" % (name, sorted(set(values))))
        return values[0]
    return values


def write_timing(path, settings, found):
    with open(path, "w") as handle:
        handle.write("// written by python3 model/pipeline.py --timing (four lanes, %s)\n" % settings)
        for name, text in FIGURES:
            handle.write("%08x  // %d, %s\n" % (found[name], found[name], text))


def write_records(path):
    table = record_table()
    with open(path, "w") as handle:
        handle.write("// written by python3 model/pipeline.py --records: cycles from a pixel's result to each\n")
        handle.write("// record at the port, steps 0 to 3 the detections of slots 0 to 3 and step 4 the line end,\n")
        handle.write("// one line for each pattern of written steps (bit k for step k), ffffffff for no record\n")
        for pattern, offsets in enumerate(table):
            words = " ".join("%08x" % offsets.get(k, 0xFFFFFFFF) for k in range(5))
            handle.write("%s  // pattern %02x\n" % (words, pattern))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", metavar="FILE", help="write the record timing figures for the bench")
    parser.add_argument("--records", metavar="FILE", help="write the record offsets for the bench")
    parser.add_argument("--no-fresh-wait", action="store_true",
                        help="let a line's first pixel wait for idle lanes after any line start")
    args = parser.parse_args()
    # The workload's window and the swap run's give the same figures; the first is written.
    found = None
    for window, guard in ((64, 8), (6, 1)):
        values = figures(window, guard, not args.no_fresh_wait)
        values = {name: single(values[name], name) for name, _ in FIGURES}
        for name, _ in FIGURES:
            print("N %2d G %d  %-16s %6d" % (window, guard, name, values[name]))
        if found is None:
            found = values
    if args.timing:
        write_timing(args.timing, "N 64, G 8", found)
    if args.records:
        write_records(args.records)


if __name__ == "__main__":
    main()
