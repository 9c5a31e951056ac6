"""Bit-exact model of the RE path: rotator bank, correlator lanes and the RE delay sequencer."""

from dataclasses import dataclass, field, replace

from .common import truncate
from . import sequences

SHIFTS = 12
GROUPS = 30
ROT_W = 18
ACC_W = 24

# cos 30 deg taken as 887/1024 (28384 / 2^15), so a product is four shifted terms
C30_NUM = 887
C30_SHIFT = 10
SIN30_NUM = 512


# ARITHMETIC

def _sample(value):
    return truncate(value, 16)


def rotate(i0, q0, i1, q1):
    """Rotated pairs of both antennas.

    x = I + Q and y = Q - I give (I + jQ)(1 - j). Rotation 0 is (x, y); rotation 1 turns by
    -30 deg and rotation 2 by -60 deg, each floor((a 887 + b 512) / 1024).
    Returns [[(r0i, r0q), (r1i, r1q), (r2i, r2q)] for antenna 0, then antenna 1].
    """
    result = []
    for i, q in ((i0, q0), (i1, q1)):
        i = _sample(i)
        q = _sample(q)
        x = i + q
        y = q - i
        r0 = (x, y)
        r1 = ((x * C30_NUM + y * SIN30_NUM) >> C30_SHIFT, (y * C30_NUM - x * SIN30_NUM) >> C30_SHIFT)
        r2 = ((x * SIN30_NUM + y * C30_NUM) >> C30_SHIFT, (y * SIN30_NUM - x * C30_NUM) >> C30_SHIFT)
        result.append([tuple(truncate(v, ROT_W) for v in r) for r in (r0, r1, r2)])
    return result


def lane_select(shift, n, quadrant):
    """(rotation, turns) that lane `shift` applies to RE n: t = shift n mod 12."""
    t = (shift * n) % SHIFTS
    return t % 3, (quadrant + t // 3) % 4


def turn(value, turns):
    """Multiply the pair (i, q) by (-j)^turns."""
    i, q = value
    return ((i, q), (q, -i), (-i, -q), (-q, i))[turns % 4]


def correlate_prb(res12, group, shift, rat):
    """One lane's four accumulators over one PRB.

    res12 is a list of 12 (i0, q0, i1, q1) tuples (RE 0 first), group 0..29, shift 0..11,
    rat 0/False for NR and 1/True for LTE (or the strings 'nr', 'lte'). The result equals
    sum_n y(n) conj(r(n)) (1 - j) with r(n) = exp(j (phi(n) pi / 4 + 2 pi shift n / 12)),
    computed with the bank's rotations, and wraps to 24 bits as the accumulators do.
    """
    sums = [0, 0, 0, 0]
    for n, beat in enumerate(res12):
        rotated = rotate(*beat)
        rotation, turns = lane_select(shift, n, sequences.quadrant(rat, group, n))
        for antenna in range(2):
            i, q = turn(rotated[antenna][rotation], turns)
            sums[2 * antenna] = truncate(sums[2 * antenna] + i, ACC_W)
            sums[2 * antenna + 1] = truncate(sums[2 * antenna + 1] + q, ACC_W)
    return tuple(sums)


def pack_re(i0, q0, i1, q1):
    """The 64-bit beat {ant1 Q, ant1 I, ant0 Q, ant0 I}."""
    word = 0
    for position, value in enumerate((i0, q0, i1, q1)):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def unpack_re(word):
    """(i0, q0, i1, q1) of a 64-bit beat."""
    return tuple(truncate((word >> (16 * position)) & 0xFFFF, 16) for position in range(4))


# RE DELAY

@dataclass
class Tag:
    """re_tag_t: slot 7 bits, symbol 4 bits, PRB 9 bits."""
    slot: int = 0
    symbol: int = 0
    prb: int = 0


@dataclass
class Job:
    """f2_job_t: first PRB of the run, run length 1..16, id."""
    tag: Tag
    prbs: int
    id: int
    second_symbol: int = 0


@dataclass
class Ctl:
    """re_ctl_t of one seq beat."""
    tag: Tag = field(default_factory=Tag)
    pass_: int = 0
    re: int = 0
    first: int = 0
    last: int = 0
    last_pass: int = 0
    replay: int = 0
    replay_id: int = 0
    replay_end: int = 0
    symbol_last: int = 0


@dataclass
class ReDelayOutputs:
    job_ready: int
    seq_valid: int
    seq_data: int
    seq_ctl: Ctl
    overflow_pulse: int
    overflow_count: int
    busy_count: int
    pair_count: int


def _bank_of(re):
    return re % 3 if re < 12 else 2


def _row_of(re):
    return re // 3 if re < 12 else 3


class ReDelay:
    """Register-level model of re_delay for `rows` correlator rows (PASSES = ceil(30 / rows)).

    step(re_valid, re_data, re_tag, re_last, detection_on, job_valid, job, reset) takes
    the inputs of one cycle and returns the ReDelayOutputs of that cycle, then advances one
    clock. re_tag is a Tag and job a Job (ignored while job_valid is 0); reset stands for
    rst_n low in that cycle. Cycle 0 is the first cycle after a reset. The lists `dropped`
    and `written` hold the cycles in which a beat on re_* was lost or written, and
    `short_drops` counts writes dropped from the buffer after PRBs cut short by tlast.
    """

    SLOTS = 64
    HOLD = 24
    ENTRIES = 8
    MOD = 1024

    def __init__(self, rows=4):
        self.passes = (GROUPS + rows - 1) // rows
        self.cycle = 0
        self.dropped = []
        self.written = []
        self.short_drops = 0
        self.mem = [[0] * 256 for _ in range(3)]
        self.reset()

    def reset(self):
        """Core reset: control state to its reset values; buffer contents are kept."""
        self.table_valid = [0] * self.ENTRIES
        self.table_key = [None] * self.ENTRIES
        self.table_base = [0] * self.ENTRIES
        self.table_head = 0
        self.table_next = 0
        self.newest_closed = 0
        self.pass_entry = 0
        self.write_prb = 0
        self.commit_prb = 0
        self.pass_prb = 0
        self.tail_prb = 0
        self.write_re = 0
        self.symbol_start = 1
        self.write_active = 0
        self.write_dropping = 0
        self.overflow_pulse = 0
        self.overflow_count = 0
        self.pair_count = 0
        self.busy_count = 0
        self.request = None
        self.buffer = []
        self.bank_enable = [0, 0, 0]
        self.bank_write = [0, 0, 0]
        self.bank_address = [0, 0, 0]
        self.bank_data = [0, 0, 0]
        self.bank_read_data = [0, 0, 0]
        self.read_data = [0, 0, 0]
        self.read_pipe = [None, None, None]
        self.seq = None
        self.seq_data = 0
        self.seq_ctl = Ctl()
        self.issue = None
        self.next_pass = 0
        self.replay_index = 0
        self.job_state = 0
        self.job = None
        self.job_start = 0
        self.lookup1 = None
        self.lookup2 = None
        self.lookup3 = None
        self.lookup_ok = 0
        self.lookup_start = 0

    def _reset_step(self):
        """A cycle with rst_n low: the outputs of the cycle, then the reset state."""
        out = ReDelayOutputs(
            job_ready=0,
            seq_valid=int(self.seq is not None), seq_data=self.seq_data, seq_ctl=self.seq_ctl,
            overflow_pulse=self.overflow_pulse, overflow_count=self.overflow_count,
            busy_count=self.busy_count, pair_count=self.pair_count)
        self.reset()
        self.cycle += 1
        return out

    # helpers

    def _newest(self):
        return (self.table_next - 1) % self.ENTRIES

    def _issue_ctl(self):
        issue = self.issue
        ctl = Ctl()
        ctl.re = issue["re"]
        ctl.first = int(issue["re"] == 0)
        ctl.last = int(issue["re"] == 11)
        if issue["replay"]:
            tag = self.job.tag
            ctl.tag = Tag(tag.slot, tag.symbol, (tag.prb + self.replay_index) % 512)
            ctl.replay = 1
            ctl.replay_id = self.job.id
            ctl.replay_end = int(issue["re"] == 11 and self.replay_index == self.job.prbs - 1)
        else:
            entry = self.pass_entry
            slot, symbol = self.table_key[entry]
            base = self.table_base[entry]
            ctl.tag = Tag(slot, symbol, (issue["prb"] - base) % 512)
            ctl.pass_ = issue["pass"]
            ctl.last_pass = int(issue["pass"] == self.passes - 1)
            if entry == self._newest():
                symbol_last = self.newest_closed and self.write_prb == (issue["prb"] + 1) % self.MOD
            else:
                following = self.table_base[(entry + 1) % self.ENTRIES]
                symbol_last = following == (issue["prb"] + 1) % self.MOD
            ctl.symbol_last = int(ctl.last_pass and symbol_last)
        return ctl

    def step(self, re_valid, re_data, re_tag, re_last, detection_on, job_valid=0, job=None, reset=False):
        MOD = self.MOD
        if reset:
            return self._reset_step()
        out = ReDelayOutputs(
            job_ready=int(self.lookup_ok and self.job_state == 0
                          and (self.pass_prb - self.tail_prb) % self.MOD <= self.HOLD),
            seq_valid=int(self.seq is not None),
            seq_data=self.seq_data,
            seq_ctl=self.seq_ctl,
            overflow_pulse=self.overflow_pulse,
            overflow_count=self.overflow_count,
            busy_count=self.busy_count,
            pair_count=self.pair_count,
        )
        job_accept = bool(job_valid and out.job_ready)

        # writer
        held = (self.write_prb - self.tail_prb) % MOD
        room = held < 64
        table_room = not self.table_valid[self.table_next]
        prb_start = self.write_re == 0
        prb_end = self.write_re == 11 or bool(re_last)
        write = drop = symbol_open = truncate_symbol = False
        if re_valid:
            if self.symbol_start:
                symbol_open = bool(detection_on) and room and table_room
                write = symbol_open
                drop = bool(detection_on) and not symbol_open
            elif prb_start and self.write_active:
                write = room
                drop = not room
                truncate_symbol = not room
            else:
                write = bool(self.write_active)
                drop = bool(self.write_dropping)
        if write:
            self.written.append(self.cycle)
        if drop:
            self.dropped.append(self.cycle)

        # sequencer combinational values
        issue = self.issue
        issue_valid = issue is not None
        read_bank = _bank_of(issue["re"]) if issue_valid else None
        issue_ctl = self._issue_ctl() if issue_valid else None

        # write buffer: the waiting entry is older than the request
        granted = []
        kept = []
        seen_banks = set()
        for entry in self.buffer + ([self.request] if self.request is not None else []):
            blocked = (issue_valid and read_bank == entry["bank"]) or entry["bank"] in seen_banks
            seen_banks.add(entry["bank"])
            (kept if blocked else granted).append(entry)
        commits = sum(1 for entry in granted if entry["end"])
        if len(kept) == 2:
            # only after a PRB cut short by tlast: its last write is dropped
            commits += int(kept[0]["end"])
            kept = kept[1:]
            self.short_drops += 1

        # bank inputs
        bank_access = [False, False, False]
        next_bank = [None, None, None]
        if issue_valid:
            bank_access[read_bank] = True
            next_bank[read_bank] = ("read", (issue["prb"] % 64) * 4 + _row_of(issue["re"]), None)
        for entry in granted:
            bank_access[entry["bank"]] = True
            next_bank[entry["bank"]] = ("write", entry["address"], entry["data"])

        # sequencer next state
        boundary = (not issue_valid) or issue["re"] == 11
        pass_done = issue_valid and not issue["replay"] and issue["re"] == 11 and issue["pass"] == self.passes - 1
        job_done = issue_valid and issue["replay"] and issue["re"] == 11 and self.replay_index == self.job.prbs - 1
        pass_prb_next = (self.pass_prb + int(pass_done)) % MOD
        next_pass_after = self.next_pass
        if issue_valid and not issue["replay"] and issue["re"] == 11:
            next_pass_after = 0 if pass_done else issue["pass"] + 1
        next_issue = issue
        next_replay_index = self.replay_index
        next_job_state = self.job_state
        if job_accept:
            next_job_state = 1
        elif job_done:
            next_job_state = 0
        if not boundary:
            next_issue = dict(issue, re=issue["re"] + 1)
        elif issue_valid and issue["replay"] and not job_done:
            next_issue = dict(issue, re=0, prb=(issue["prb"] + 1) % MOD)
            next_replay_index = self.replay_index + 1
        elif self.job_state == 1:
            next_issue = {"replay": 1, "re": 0, "prb": self.job_start, "pass": issue["pass"] if issue else 0}
            next_replay_index = 0
            next_job_state = 2
        elif next_pass_after != 0 or self.commit_prb != pass_prb_next:
            next_issue = {"replay": 0, "re": 0, "pass": next_pass_after, "prb": pass_prb_next}
        else:
            next_issue = None

        # tail
        passed_span = (self.pass_prb - self.tail_prb) % MOD
        tail_advance = ((passed_span > self.HOLD or (not table_room and passed_span > 0))
                        and self.job_state == 0 and not job_accept)

        # tag table
        newest = self._newest()
        head = self.table_head
        head_following = self.table_base[(head + 1) % self.ENTRIES]
        head_release = (self.table_valid[head] and head != newest
                        and (self.tail_prb - head_following) % MOD < 512)
        following_valid = self.table_valid[(self.pass_entry + 1) % self.ENTRIES] and self.pass_entry != newest
        check = (self.pass_prb + 1) % MOD if pass_done else self.pass_prb
        pass_entry_advance = following_valid and self.table_base[(self.pass_entry + 1) % self.ENTRIES] == check

        # job lookup
        lookup_continue = bool(job_valid) and not job_accept
        next_lookup1 = None
        if lookup_continue:
            key = (job.tag.slot, job.tag.symbol)
            match = [i for i in range(self.ENTRIES) if self.table_valid[i] and self.table_key[i] == key]
            assert len(match) <= 1, "two held symbols with one tag"
            next_lookup1 = {"match": match, "prb": job.tag.prb, "prbs": job.prbs}
        next_lookup2 = None
        if lookup_continue and self.lookup1 is not None and self.lookup1["match"] and 1 <= self.lookup1["prbs"] <= 16:
            base = self.table_base[self.lookup1["match"][0]]
            next_lookup2 = {"start": (base + self.lookup1["prb"]) % MOD, "prbs": self.lookup1["prbs"]}
        next_lookup3 = None
        if lookup_continue and self.lookup2 is not None:
            next_lookup3 = {"start": self.lookup2["start"], "end": (self.lookup2["start"] + self.lookup2["prbs"]) % MOD}
        next_lookup_ok = 0
        next_lookup_start = self.lookup_start
        if self.lookup3 is not None:
            next_lookup_start = self.lookup3["start"]
            start_distance = (self.lookup3["start"] - self.tail_prb) % MOD
            end_distance = (self.commit_prb - self.lookup3["end"]) % MOD
            next_lookup_ok = int(lookup_continue and start_distance < self.SLOTS
                                 and (start_distance != 0 or not tail_advance) and end_distance < 512)

        # ---- clock edge: every right-hand side below is a value of this cycle ----
        re_index = self.write_re
        old_write_prb = self.write_prb
        old_read_data = list(self.read_data)
        old_bank_out = list(self.bank_read_data)
        old_lookup_start = self.lookup_start

        self.overflow_pulse = int(drop and (self.symbol_start or not self.write_dropping))
        if re_valid:
            self.write_re = 0 if prb_end else self.write_re + 1
            self.symbol_start = int(bool(re_last))
            self.write_active = int(write)
            self.write_dropping = int(drop)
        if symbol_open:
            self.table_valid[self.table_next] = 1
            self.table_key[self.table_next] = (re_tag.slot, re_tag.symbol)
            self.table_base[self.table_next] = old_write_prb
            self.table_next = (self.table_next + 1) % self.ENTRIES
            self.newest_closed = int(bool(re_last))
        elif (write and re_last) or truncate_symbol:
            self.newest_closed = 1
        self.request = None
        if write:
            self.request = {"bank": _bank_of(re_index), "address": (old_write_prb % 64) * 4 + _row_of(re_index),
                            "data": re_data, "end": prb_end}
        if write and prb_end:
            self.write_prb = (old_write_prb + 1) % MOD
        if drop:
            self.overflow_count = (self.overflow_count + 1) % (1 << 32)
        if write:
            self.pair_count = (self.pair_count + 1) % (1 << 32)
        self.buffer = kept
        self.commit_prb = (self.commit_prb + commits) % MOD

        # read pipeline: registers sample this cycle's macro outputs, then the macros act
        read2 = self.read_pipe[1]
        read3 = self.read_pipe[2]
        if read2 is not None or read3 is not None:
            if read3 is not None:
                self.seq_data = old_read_data[read3[0]]
                self.seq_ctl = read3[1]
            self.read_data = old_bank_out
        self.seq = read3
        self.read_pipe = [(read_bank, issue_ctl) if issue_valid else None, self.read_pipe[0], self.read_pipe[1]]
        for b in range(3):
            if self.bank_enable[b]:
                if self.bank_write[b]:
                    self.mem[b][self.bank_address[b]] = self.bank_data[b]
                else:
                    self.bank_read_data[b] = self.mem[b][self.bank_address[b]]
        for b in range(3):
            self.bank_enable[b] = int(bank_access[b])
            if next_bank[b] is not None:
                kind, address, data = next_bank[b]
                self.bank_write[b] = int(kind == "write")
                self.bank_address[b] = address
                if kind == "write":
                    self.bank_data[b] = data

        # sequencer
        if issue_valid and not issue["replay"]:
            self.busy_count = (self.busy_count + 1) % (1 << 32)
        self.pass_prb = pass_prb_next
        self.next_pass = next_pass_after
        self.issue = next_issue
        self.replay_index = next_replay_index
        self.job_state = next_job_state
        if tail_advance:
            self.tail_prb = (self.tail_prb + 1) % MOD
        if head_release:
            self.table_valid[head] = 0
            self.table_head = (head + 1) % self.ENTRIES
        if pass_entry_advance:
            self.pass_entry = (self.pass_entry + 1) % self.ENTRIES
        self.lookup1 = next_lookup1
        self.lookup2 = next_lookup2
        self.lookup3 = next_lookup3
        self.lookup_ok = next_lookup_ok
        self.lookup_start = next_lookup_start
        if job_accept:
            self.job = Job(replace(job.tag), job.prbs, job.id, job.second_symbol)
            self.job_start = old_lookup_start
        self.cycle += 1
        return out


# CORRELATOR ARRAY

RESULT_LATENCY = 7                               # seq beat of RE 11 to shift 0 of its pass
RAW_LATENCY = 2                                  # seq beat to raw beat


@dataclass
class Result:
    """corr_result_t of one row in one cycle."""
    tag: Tag
    group: int
    shift: int
    group_last: int
    prb_last: int
    symbol_last: int
    ant0_i: int
    ant0_q: int
    ant1_i: int
    ant1_q: int


class CorrelatorArray:
    """Cycle model of correlator_array with `rows` rows of 12 lanes.

    step(seq_valid, seq_data, seq_ctl, lte) takes the seq bus of one cycle (seq_ctl a Ctl)
    and returns (results, raw) for that cycle: results maps a row to its Result where
    result_valid is high, raw is None or (data, Ctl). The 12 beats of a pass are
    consecutive, and the results of a pass whose RE 11 beat is on seq in cycle t leave in
    cycles t + 7 to t + 18, shift 0 first, on every row that has a group in that pass.
    """

    def __init__(self, rows=4):
        self.rows = rows
        self.passes = (GROUPS + rows - 1) // rows
        self.last_row = GROUPS - 1 - rows * (self.passes - 1)
        self.cycle = 0
        self.pending = {}
        self.beats = []
        self.raw = {}

    def step(self, seq_valid, seq_data, seq_ctl, lte, reset=False):
        if reset:
            results = self.pending.pop(self.cycle, {})
            raw = self.raw.pop(self.cycle, None)
            self.pending = {}
            self.raw = {}
            self.beats = []
            self.cycle += 1
            return results, raw
        if seq_valid:
            self.raw[self.cycle + RAW_LATENCY] = (seq_data, seq_ctl)
        if seq_valid and not seq_ctl.replay:
            if seq_ctl.re == 0:
                self.beats = []
            self.beats.append((self.cycle, seq_data, seq_ctl))
            if seq_ctl.re == 11:
                self._finish_pass(lte)
        results = self.pending.pop(self.cycle, {})
        raw = self.raw.pop(self.cycle, None)
        self.cycle += 1
        return results, raw

    def _finish_pass(self, lte):
        cycles = [beat[0] for beat in self.beats]
        assert len(self.beats) == 12 and cycles == list(range(cycles[0], cycles[0] + 12)), "pass not 12 consecutive beats"
        ctl = self.beats[-1][2]
        res12 = [unpack_re(beat[1]) for beat in self.beats]
        for row in range(self.rows):
            group = self.rows * ctl.pass_ + row
            if group >= GROUPS:
                continue
            prb_last = int(ctl.pass_ == self.passes - 1 and row == self.last_row)
            for shift in range(SHIFTS):
                sums = correlate_prb(res12, group, shift, lte)
                last = shift == SHIFTS - 1
                result = Result(ctl.tag, group, shift, int(last), int(last and prb_last),
                                int(last and prb_last and ctl.symbol_last), *sums)
                self.pending.setdefault(self.cycle + RESULT_LATENCY + shift, {})[row] = result


def run_re_path(arrivals, cycles, rows=4, lte=0, detection_on=1, jobs=(), reset_cycles=()):
    """Run ReDelay and CorrelatorArray together.

    arrivals maps a cycle to (data, Tag, last): the beat on re_* in that cycle (the
    ingress delivers it two cycles after the s_re handshake, and drops it if core_rst_n
    is low in between). Cycle 0 is the first cycle after a core reset. jobs is a list of
    (first_cycle, Job): each job is offered from first_cycle until accepted, in order.
    detection_on may be an int or a function of the cycle. reset_cycles are cycles with
    core_rst_n low. Returns a dict with the lists 'seq' (cycle, data, Ctl), 'results'
    (cycle, row, Result), 'raw' (cycle, data, Ctl), 'accepted' (cycle, Job) and 'pulses'
    (cycles of overflow_pulse), the final 'counts' (overflow, busy, pairs) and the
    ReDelay object as 'delay'.
    """
    reset_cycles = set(reset_cycles)
    delay = ReDelay(rows)
    array = CorrelatorArray(rows)
    trace = {"seq": [], "results": [], "raw": [], "accepted": [], "pulses": [], "delay": delay}
    queue = list(jobs)
    for cycle in range(cycles):
        beat = arrivals.get(cycle)
        detect = detection_on(cycle) if callable(detection_on) else detection_on
        job_valid = 0
        job = None
        if queue and queue[0][0] <= cycle:
            job_valid = 1
            job = queue[0][1]
        reset = cycle in reset_cycles
        if beat is None:
            out = delay.step(0, 0, Tag(), 0, detect, job_valid, job, reset)
        else:
            out = delay.step(1, beat[0], beat[1], beat[2], detect, job_valid, job, reset)
        if job_valid and out.job_ready:
            trace["accepted"].append((cycle, job))
            queue.pop(0)
        if out.overflow_pulse:
            trace["pulses"].append(cycle)
        if out.seq_valid:
            trace["seq"].append((cycle, out.seq_data, out.seq_ctl))
        results, raw = array.step(out.seq_valid, out.seq_data, out.seq_ctl, lte, reset)
        for row in sorted(results):
            trace["results"].append((cycle, row, results[row]))
        if raw is not None:
            trace["raw"].append((cycle, raw[0], raw[1]))
    trace["counts"] = (delay.overflow_count, delay.busy_count, delay.pair_count)
    return trace
