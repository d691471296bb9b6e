U = 0
D = 1
F = 2

# SCORE STATES
IDLE = 0
FETCH_YY = 1
NORMAL_YY = 2
FETCH_ZY = 3
NORMAL_ZY = 4
NORMAL_ZZ = 5
MULTIPLY = 6
DECIDE = 7

NEXT_STATE = {
    FETCH_YY: NORMAL_YY,
    NORMAL_YY: NORMAL_ZY,
    FETCH_ZY: NORMAL_ZY,
    NORMAL_ZY: NORMAL_ZZ,
    NORMAL_ZZ: MULTIPLY,
}


class ProtocolError(Exception):
    pass


class RotationUnit:
    def __init__(self):
        self.cycle = 0

        # pass flags
        self.pending_valid = False
        self.pending_update = False
        self.pending_solve = False
        self.chain_update = False
        self.chain_solve = False
        self.down_solve = False

        # request registers
        self.u_wait = False
        self.u_busy = False
        self.u_col = 0
        self.u_identity = False
        self.u_entry = 0
        self.u_next_entry = 0
        self.d_wait = False
        self.d_busy = False
        self.d_col = 0
        self.d_solve = False
        self.d_entry = 0
        self.d_next_entry = 0
        self.d_g_entry = 0
        self.d_next_g_entry = 0

        # column stores
        self.r1_valid = (False, False, False)
        self.g_valid = (False, False, False)

        # R pipeline and result register
        self.r_stage = (False,) * 11
        self.r_down = False
        self.r_tail_down = False
        self.rr_valid = False
        self.rr_down = False

        # broadcast
        self.bc_valid = False
        self.bc_kind = U
        self.bc_select = (False, False)
        self.diag_valid = False
        self.diag_row = 0

        # F slots and score terms
        self.f_count = 0
        self.f_col = 0
        self.f_full = (False,) * 5
        self.f_done = (False,) * 5
        self.f_pointer = 0
        self.f_issued = False
        self.f_posted = False
        self.f_entry = 0
        self.term_count = 0
        self.t_col = 0
        self.f_issue = False
        self.f_issue_slot = 0
        self.f_return = False
        self.f_return_slot = 0
        self.s_issue_term = False
        self.s_issue_compare = False
        self.s_issue_first = False
        self.s_issue_last = False
        self.s_return_term = False
        self.s_return_compare = False
        self.s_return_first = False
        self.s_return_last = False
        self.term_valid = False
        self.term_first = False
        self.term_last = False
        self.mul_valid = False

        # score unit
        self.queue = ()
        self.term_index = 0
        self.add_valid = False
        self.add_last = False
        self.state = IDLE
        self.slot = 0
        self.request_step = 0
        self.return_step = 0
        self.middle_ready = False
        self.result_valid = False

    def outputs(self):
        """Registered outputs in the current cycle: bc is None or (kind, col), diag None or the row."""
        if self.bc_select[0]:
            col = self.d_col if self.rr_down else self.u_col
        else:
            col = self.f_col
        return dict(bc=(self.bc_kind, col) if self.bc_valid else None,
                    diag=self.diag_row if self.diag_valid else None,
                    result=self.result_valid)

    def check(self, condition, message):
        if not condition:
            raise ProtocolError("cycle %d: %s" % (self.cycle, message))

    def update(self, go, pivots, bc_ready):
        """One clock edge. go is None or the pass flags, pivots maps kind to column,
        bc_ready is (U, D, F)."""
        o = self
        n = dict()
        arrive_u = U in pivots
        arrive_d = D in pivots
        arrive_f = F in pivots
        adopt_u = arrive_u and pivots[U] == 0
        adopt_d = arrive_d and pivots[D] == 0
        stage = o.r_stage

        # SCORE HANDSHAKE
        term_ready = o.state == IDLE and not o.add_valid
        mul_req = o.state == MULTIPLY and (o.request_step < 2 or (o.request_step == 2 and o.middle_ready))

        # ARRIVAL FLAGS
        # The U chain takes the pass flags with U_0, and the D chain takes them from
        # the U chain with D_0, so the next pass may start once U_0 has arrived. The
        # downdate flag changes only values, not timing.
        arrive_u_identity = not (o.pending_update if adopt_u else o.chain_update)
        arrive_d_solve = o.chain_solve if adopt_d else o.down_solve

        # R ISSUE
        # An op starts only when the result register is free (empty, or its
        # bc_valid is high in this cycle), no op is in R stages 0 to 9, so starts are
        # at least 11 cycles apart, and no F broadcast still has score terms to issue.
        # A waiting U goes first, then a waiting D whose r1 exists, then a new U, then
        # a new D. A D op starts no sooner than 12 cycles after the start of the U op
        # of its column, because r1 is written in R stage 10.
        result_free = not o.rr_valid or (o.bc_valid and o.bc_select[0])
        r_open = result_free and not any(stage[:10]) and not o.f_posted
        r1_ready = o.r1_valid[min(o.d_entry, 2)]
        r1_next_ready = o.r1_valid[min(o.d_next_entry, 2)]
        wait_u = o.u_wait
        wait_d = o.d_wait and r1_ready
        go_wait_u = r_open and wait_u
        go_wait_d = r_open and not wait_u and wait_d
        r_wait_go = (go_wait_u and not o.u_identity) or go_wait_d

        # MULTIPLIER SLOTS
        # R takes both multipliers in a waiting start and in R stages 3, 4 and 7, and
        # in stage 8 M1 alone for a U op or both for a D op.
        m1_free = not (r_wait_go or stage[3] or stage[4] or stage[7] or stage[8])
        m2_free = not (r_wait_go or stage[3] or stage[4] or stage[7] or (stage[8] and o.r_down))

        # F ISSUE
        # Beat k issues no sooner than the cycle after it arrives, in order and one a
        # cycle, once G of D_j exists and a multiplier is free, M1 first. Its y is in
        # the slot 3 cycles after the issue.
        f_ready = o.f_full[o.f_pointer]
        g_ready = o.g_valid[min(o.f_entry, 2)]
        f_go = f_ready and not o.f_issued and not o.f_posted and g_ready and (m1_free or m2_free)
        f_on_m2 = not m1_free
        m1_left = m1_free and not (f_go and not f_on_m2)
        m2_left = m2_free and not (f_go and f_on_m2)
        s_free = m1_left or m2_left
        g_consume = f_go and o.f_pointer == 4

        # SCORE TERMS
        # Term n (yy, zy0, zz0, zy1 and so on) issues once y of slot (n + 1) / 2 is
        # back, on a multiplier that F left free, and ahead of a compare product.
        # Column 0's first term waits until the score unit is idle with no term in
        # flight. A term reaches the score unit 3 cycles after its issue.
        t_index_a = (o.term_count + 1) >> 1
        t_done_a = o.f_done[min(t_index_a, 4)]
        t_open = (o.t_col != 0 or o.term_count != 0
                  or (term_ready and not o.s_issue_term and not o.s_return_term and not o.term_valid))
        t_want = (o.f_posted or t_done_a) and o.term_count != 9 and t_open
        t_go = t_want and s_free
        c_go = (not t_want) and mul_req and s_free
        shared_go = f_go or t_go or c_go

        # A new pivot starts in its arrival cycle only if no F, term or compare
        # product took a multiplier in that cycle. Otherwise it waits and goes first
        # at the next open cycle.
        go_new = r_open and not wait_u and not wait_d and not shared_go
        go_new_u = go_new and arrive_u
        go_new_d = go_new and not arrive_u and arrive_d and r1_next_ready
        r_go_u = go_wait_u or go_new_u
        r_go_d = go_wait_d or go_new_d

        # An identity U skips the R pipeline and fills the result register and r1 in
        # its start cycle, so its broadcast can come 1 cycle after the start and the
        # D op of its column can start 1 cycle after it. An identity D runs the whole
        # R pipeline with v = 0, with the timing of any other D op.
        identity_go = (go_wait_u and o.u_identity) or (go_new_u and arrive_u_identity)
        r_go = r_wait_go or (go_new_u and not arrive_u_identity) or go_new_d

        # BROADCAST
        # An R result is offered from R stage 9 and then from the result register, so
        # a U or D broadcast comes no sooner than 11 cycles after its start. An F
        # result is offered once all five y are back and at least five terms have
        # issued, which is no sooner than 6 cycles after the last beat. An offer wins
        # when its chain's bc_ready is set, R ahead of F, and bc_valid follows 1 cycle
        # later.
        r_offer = (o.rr_valid and not (o.bc_valid and o.bc_select[0])) or identity_go or stage[9]
        r_offer_down = False if identity_go else (o.r_down if stage[9] else o.rr_down)
        f_sent = o.bc_valid and o.bc_select[1]
        f_offer = all(o.f_done) and o.term_count > 4 and not o.f_posted and not f_sent
        bc_go_r = r_offer and bool(bc_ready[D if r_offer_down else U])
        bc_go_f = f_offer and bool(bc_ready[F]) and not bc_go_r

        # COLUMN STORE WRITES
        # R stage 10 (11 cycles after the start) writes r1 for a U op, or the diagonal
        # and, in a solved pass, G for a D op. Both can be used 12 cycles after the start.
        root_write = stage[10] and not o.r_tail_down
        reciprocal_write = stage[10] and o.r_tail_down
        r_entry = o.d_g_entry if o.r_tail_down else o.u_entry
        identity_entry = o.u_entry if o.u_wait else o.u_next_entry
        terms_end = o.term_count == 9 or (t_go and o.term_count == 8)
        f_done_terms = terms_end and (o.f_posted or f_sent)

        # PROTOCOL CHECKS
        self.check(not (arrive_u and o.u_busy), "U pivot while the U chain is busy")
        self.check(not (arrive_d and o.d_busy), "D pivot while the D chain is busy")
        self.check(not (arrive_f and o.f_count == 0 and any(o.f_full)), "F pivot before the F broadcast")
        self.check(not (arrive_f and o.f_return and o.f_count == o.f_return_slot), "F beat meets a returning y")
        self.check(not (arrive_f and o.f_posted and o.f_count == 3
                        and (o.term_count < 6 or (o.term_count == 6 and not t_go))), "F beat 3 before its slot was read")
        self.check(not (arrive_f and o.f_posted and o.f_count == 4 and not (o.term_count == 8 and t_go)),
                   "F beat 4 before its slot was read")
        self.check(not (adopt_u and not o.pending_valid), "U_0 without a pending pass")
        self.check(not (go is not None and o.pending_valid and not adopt_u), "pass start while one is pending")
        self.check(not (identity_go and o.r1_valid[identity_entry]), "r1 overwritten by an identity U")
        self.check(not (root_write and o.r1_valid[r_entry]), "r1 overwritten")
        self.check(not (reciprocal_write and o.d_solve and o.g_valid[r_entry]), "G overwritten")

        # PASS FLAG REGISTERS
        if go is not None:
            n.update(pending_valid=True, pending_update=bool(go["update"]), pending_solve=bool(go["solve"]))
        elif adopt_u:
            n.update(pending_valid=False)
        if adopt_u:
            n.update(chain_update=o.pending_update, chain_solve=o.pending_solve)
        if adopt_d:
            n.update(down_solve=o.chain_solve)

        # REQUEST REGISTERS
        if arrive_u:
            n.update(u_col=pivots[U], u_identity=arrive_u_identity, u_entry=o.u_next_entry,
                     u_next_entry=(o.u_next_entry + 1) % 3)
        if arrive_d:
            n.update(d_col=pivots[D], d_solve=arrive_d_solve,
                     d_entry=o.d_next_entry, d_g_entry=o.d_next_g_entry, d_next_entry=(o.d_next_entry + 1) % 3)
            if arrive_d_solve:
                n.update(d_next_g_entry=(o.d_next_g_entry + 1) % 3)
        n.update(u_wait=(o.u_wait or arrive_u) and not r_go_u,
                 u_busy=(o.u_busy or arrive_u) and not (o.bc_valid and o.bc_kind == U),
                 d_wait=(o.d_wait or arrive_d) and not r_go_d,
                 d_busy=(o.d_busy or arrive_d) and not (o.bc_valid and o.bc_kind == D))

        # COLUMN STORES
        d_clear_entry = o.d_entry if o.d_wait else o.d_next_entry
        r1 = list(o.r1_valid)
        g = list(o.g_valid)
        for entry in range(3):
            if identity_go and identity_entry == entry:
                r1[entry] = True
            elif root_write and r_entry == entry:
                r1[entry] = True
            elif r_go_d and d_clear_entry == entry:
                r1[entry] = False
            if reciprocal_write and o.d_solve and r_entry == entry:
                g[entry] = True
            elif g_consume and o.f_entry == entry:
                g[entry] = False
        n.update(r1_valid=tuple(r1), g_valid=tuple(g))

        # R PIPELINE AND RESULT REGISTER
        n.update(r_stage=(r_go,) + stage[:10])
        if r_go:
            n.update(r_down=r_go_d)
        if stage[9]:
            n.update(r_tail_down=o.r_down)
        if identity_go:
            n.update(rr_down=False)
        elif stage[9]:
            n.update(rr_down=o.r_down)
        n.update(rr_valid=(o.rr_valid and not (o.bc_valid and o.bc_select[0])) or identity_go or stage[9])

        # BROADCAST REGISTERS
        n.update(bc_valid=bc_go_r or bc_go_f, bc_select=(bc_go_r, bc_go_f),
                 bc_kind=F if bc_go_f else (D if r_offer_down else U),
                 diag_valid=reciprocal_write)
        if reciprocal_write:
            n.update(diag_row=o.d_col if o.r_tail_down else o.u_col)

        # F SLOTS
        full = list(o.f_full)
        done = list(o.f_done)
        for slot in range(5):
            if f_sent:
                full[slot] = False
                done[slot] = False
            else:
                if arrive_f and o.f_count == slot:
                    full[slot] = True
                if o.f_return and o.f_return_slot == slot:
                    done[slot] = True
        n.update(f_full=tuple(full), f_done=tuple(done))
        if arrive_f:
            n.update(f_count=(o.f_count + 1) % 5, f_col=pivots[F])
        if f_go:
            n.update(f_pointer=(o.f_pointer + 1) % 5, f_issue_slot=o.f_pointer)
            if o.f_pointer == 0:
                n.update(t_col=o.f_col)
        if f_sent:
            n.update(f_issued=False)
        elif g_consume:
            n.update(f_issued=True)
        if g_consume:
            n.update(f_entry=(o.f_entry + 1) % 3)
        if f_done_terms:
            n.update(term_count=0, f_posted=False)
        else:
            if t_go:
                n.update(term_count=o.term_count + 1)
            if f_sent:
                n.update(f_posted=True)
        if o.f_issue:
            n.update(f_return_slot=o.f_issue_slot)
        n.update(f_issue=f_go, f_return=o.f_issue)

        # SCORE PRODUCT PIPELINE
        if t_go:
            n.update(s_issue_first=o.t_col == 0, s_issue_last=o.t_col == 31 and o.term_count == 8)
        if o.s_issue_term:
            n.update(s_return_first=o.s_issue_first, s_return_last=o.s_issue_last)
        if o.s_return_term:
            n.update(term_first=o.s_return_first, term_last=o.s_return_last)
        n.update(s_issue_term=t_go, s_issue_compare=c_go, s_return_term=o.s_issue_term,
                 s_return_compare=o.s_issue_compare, term_valid=o.s_return_term, mul_valid=o.s_return_compare)

        # SCORE CONFIGURATION QUEUE
        # One entry per solved pass, taken with the pass's first term.
        take_config = o.term_valid and o.term_first and o.term_index == 0
        push_config = go is not None and bool(go["solve"])
        self.check(not (push_config and len(o.queue) == 2 and not take_config), "score queue overflow")
        self.check(not (take_config and not o.queue), "score queue empty")
        queue = o.queue
        if take_config:
            queue = queue[1:]
        if push_config:
            queue = queue + (go.get("targets", 15),)
        n.update(queue=queue)
        if o.term_valid:
            n.update(term_index=0 if o.term_index == 8 else o.term_index + 1)

        # SCORE SEQUENCE
        # The last term of column 31 is summed 1 cycle after it arrives. Each slot
        # then takes FETCH_ZY (FETCH_YY and NORMAL_YY for slot 0), NORMAL_ZY,
        # NORMAL_ZZ, MULTIPLY and DECIDE. In MULTIPLY the left and middle products are
        # asked for in consecutive cycles and the right one after the middle has
        # returned, each back 3 cycles after its grant. A slot takes 13 cycles and a
        # pass 55 from its last term to result_valid, plus 1 cycle for each compare
        # request refused while R holds both multipliers. Enables do not change the
        # timing.
        self.check(not ((o.term_valid or o.add_valid) and o.state != IDLE), "term while the score unit is busy")
        n.update(add_valid=o.term_valid, add_last=o.term_valid and o.term_last, result_valid=False)
        if o.state == IDLE:
            n.update(slot=0)
            if o.add_last:
                n.update(state=FETCH_YY)
        elif o.state in NEXT_STATE:
            n.update(state=NEXT_STATE[o.state])
            if o.state == NORMAL_ZZ:
                n.update(request_step=0, return_step=0, middle_ready=False)
        elif o.state == MULTIPLY:
            if c_go:
                n.update(request_step=o.request_step + 1)
            if o.mul_valid:
                n.update(return_step=o.return_step + 1)
                if o.return_step == 1:
                    n.update(middle_ready=True)
                if o.return_step == 2:
                    n.update(state=DECIDE)
        elif o.state == DECIDE:
            n.update(slot=(o.slot + 1) % 4)
            if o.slot == 3:
                n.update(state=IDLE, result_valid=True)
            else:
                n.update(state=FETCH_ZY)

        self.__dict__.update(n)
        self.cycle += 1
