"""Calorimeter-track matcher reference model"""

import bisect

FRAME_MOD = 4096
EMPTY_CANDIDATE = (1 << 48) - 1
TRACK_CREDIT = 32
WRITE_LATENCY = 20
GROUP_TIMEOUT = 64
SYNC_LOSS_FRAMES = 3840

# ring timing in core cycles, for a 12.5 ns core clock and a 100 ns ring clock
RING_CYCLE = 8
REPLY_LIMIT = 16
RING_FIRST_BYTE = (4, 12)
RING_EXEC_EARLIEST = 4 + 5 * RING_CYCLE + 2
RING_EXEC_LATEST = 12 + 5 * RING_CYCLE + REPLY_LIMIT * RING_CYCLE
RING_REQUEST_HIGH = 12 + 5 * RING_CYCLE + 2 * RING_CYCLE + 3
RING_SLOT = 240
RING_ASAP_MIN = 96

# credit bounds for the transfer windows of held tracks
OPTIMISTIC_CREDIT = 96
WINDOW_SLACK = 16

REGISTERS = {
    0x00: ("CONTROL", "rw"),
    0x01: ("STATUS", "ro"),
    0x02: ("SEED_THRESHOLD", "rw"),
    0x03: ("GROW_THRESHOLD", "rw"),
    0x04: ("LEVER_ARM", "rw*"),
    0x05: ("CHI2_CUT", "rw*"),
    0x06: ("FRAME_COUNT", "ro"),
    0x07: ("NSLOT", "ro"),
    0x08: ("TABLE_ADDR", "rw"),
    0x09: ("TABLE_DATA", "rw*"),
    0x10: ("SLOT_OVERFLOWS", "ro"),
    0x11: ("FRAME_ERRORS", "ro"),
    0x12: ("STALE_TRACKS", "ro"),
    0x13: ("CLOSE_EVENTS", "ro"),
    0x14: ("EXTRA_TRACKS", "ro"),
    0x15: ("REFUSALS", "ro"),
    0x16: ("SYNC_LOSSES", "ro"),
    0x1F: ("COUNTER_CLEAR", "wo"),
}
COUNTERS = {0x10: "overflow", 0x11: "frame_error", 0x12: "stale", 0x13: "close",
            0x14: "extra", 0x15: "refusal", 0x16: "sync_loss"}
REG_DEFAULTS = {"run": 0, "seed": 0x20, "grow": 0x08, "lever": 0x10, "cut": 0x0400, "table_addr": 0}

STATUS_OK, STATUS_RESET, STATUS_REFUSED, STATUS_UNKNOWN = 0, 1, 2, 3

NOT_RUNNING, UNSYNCHRONIZED, EXTRA, NOT_WRITTEN, STALE = 3, 4, 7, 5, 6
NO_MATCH, LOST, MATCHED = 1, 2, 0


class Ambiguous(Exception):
    """Raised when an expected value depends on timing the model cannot know"""


class Uncertain(Exception):
    def __init__(self, cls):
        super().__init__("uncertain class %d" % cls)
        self.cls = cls


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sgn(value):
    return (value > 0) - (value < 0)


# cluster finder

def cell_grid(rows):
    return [[(rows[r] >> (8 * c)) & 0xFF for c in range(16)] for r in range(8)]


def find_clusters(rows, seed_threshold, grow_threshold):
    grid = cell_grid(rows)

    def amp(r, c):
        return grid[r][c] if 0 <= r < 8 and 0 <= c < 16 else 0

    clusters = []
    for r in range(8):
        for c in range(16):
            e = grid[r][c]
            if e <= seed_threshold:
                continue
            seed = True
            for dr in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    if dr == 0 and dc == 0:
                        continue
                    n = amp(r + dr, c + dc)
                    earlier = dr < 0 or (dr == 0 and dc < 0)
                    if (earlier and not e > n) or (not earlier and not e >= n):
                        seed = False
            if not seed:
                continue
            s = sx = sy = ncells = 0
            for dr in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    rr, cc = r + dr, c + dc
                    if not (0 <= rr < 8 and 0 <= cc < 16):
                        continue
                    n = grid[rr][cc]
                    if (dr, dc) != (0, 0) and not n > grow_threshold:
                        continue
                    s += n
                    sx += n * dc
                    sy += n * dr
                    ncells += 1
            x = 16 * c + sgn(sx) * ((16 * abs(sx)) // s)
            y = 16 * r + sgn(sy) * ((16 * abs(sy)) // s)
            clusters.append({"energy": s, "x": x, "y": y, "ncells": ncells, "row": r, "col": c})
    return clusters


def cluster_word(cluster):
    if cluster is None:
        return 0
    return (1 << 31) | (cluster["energy"] << 19) | (cluster["x"] << 11) | (cluster["y"] << 4) | cluster["ncells"]


# track word

def encode_track(frame, last, charge, momentum, x0, y0, tx, ty):
    return ((frame & 0xFFF) << 52) | ((last & 1) << 51) | ((charge & 1) << 50) | ((momentum & 0xFFF) << 38) \
        | ((x0 & 0x3FF) << 28) | ((y0 & 0x1FF) << 19) | ((tx & 0x1FF) << 10) | ((ty & 0x1FF) << 1)


def decode_track(word):
    return {
        "frame": (word >> 52) & 0xFFF,
        "last": (word >> 51) & 1,
        "charge": (word >> 50) & 1,
        "momentum": (word >> 38) & 0xFFF,
        "x0": signed(word >> 28, 10),
        "y0": signed(word >> 19, 9),
        "tx": signed(word >> 10, 9),
        "ty": signed(word >> 1, 9),
    }


def encode_ext(bend, wx, wy, spare=0):
    return ((spare & 0xF) << 28) | ((bend & 0xFFF) << 16) | ((wx & 0xFF) << 8) | (wy & 0xFF)


def extrapolate(track, lever, ext_word):
    bend = signed(ext_word >> 16, 12)
    wx = (ext_word >> 8) & 0xFF
    wy = ext_word & 0xFF
    xt = track["x0"] + ((lever * track["tx"]) >> 4) + (bend if track["charge"] == 0 else -bend)
    yt = track["y0"] + ((lever * track["ty"]) >> 4)
    return xt, yt, wx, wy


def chi2_of(cluster, xt, yt, wx, wy):
    ax = min(abs(cluster["x"] - xt), 255)
    ay = min(abs(cluster["y"] - yt), 255)
    return min((ax * ax * wx + ay * ay * wy) >> 8, 65535)


def claim_of(track, slots, lever, ext_word, cut):
    xt, yt, wx, wy = extrapolate(track, lever, ext_word)
    best = None
    for slot, cluster in enumerate(slots):
        if cluster is None:
            continue
        chi2 = chi2_of(cluster, xt, yt, wx, wy)
        if chi2 < cut and (best is None or chi2 < best[1]):
            best = (slot, chi2)
    return best


def gain_index(momentum, energy):
    return (((momentum >> 7) & 0x1F) << 5) | ((energy >> 7) & 0x1F)


def combined_energy(gain, energy, momentum):
    return (gain * energy + (256 - gain) * momentum) >> 8


def candidate(frame, index, reason, slot, close, charge, combined, chi2):
    return ((frame & 0xFFF) << 36) | ((index & 7) << 33) | ((reason & 7) << 30) | ((slot & 7) << 27) \
        | ((close & 1) << 26) | ((charge & 1) << 25) | ((combined & 0x1FFF) << 12) | (chi2 & 0xFFF)


def pack_words(candidates):
    words = []
    for i in range(0, len(candidates), 2):
        lane0 = candidates[i]
        lane1 = candidates[i + 1] if i + 1 < len(candidates) else EMPTY_CANDIDATE
        words.append((lane0 << 48) | lane1)
    return words


# stimulus

class FrameEntry:
    def __init__(self, start, pattern, valid_mask=0xFF, first_mask=0x01, sync=False, repeat=1, period=8, cycle=1):
        self.start = start
        self.pattern = pattern
        self.cycle = cycle
        self.valid_mask = valid_mask
        self.first_mask = first_mask
        self.sync = sync
        self.repeat = repeat
        self.period = period


class TrackEntry:
    def __init__(self, offer, word, note=""):
        self.offer = offer
        self.word = word
        self.note = note


class RingOp:
    def __init__(self, start, addr, data=0, write=False, kind="req", hops=0, reply=False, status=0,
                 ring_reset=None, sent_bytes=6, meets_reset=False, note=""):
        self.start = start
        self.addr = addr
        self.data = data
        self.write = write
        self.kind = kind
        self.hops = hops
        self.reply = reply
        self.status = status
        self.ring_reset = ring_reset
        self.sent_bytes = sent_bytes
        self.meets_reset = meets_reset
        self.note = note

    def header(self):
        return (int(self.reply) << 7) | (int(self.write) << 6) | ((self.status & 3) << 4) | (self.hops & 0xF)


class CoreReset:
    def __init__(self, edge, duration, fraction=0.5):
        self.low = edge
        self.high = edge + duration
        self.fraction = fraction


class Scenario:
    def __init__(self, name, end, ready_seed=0x2545F491):
        self.name = name
        self.end = end
        self.patterns = []
        self.frames = []
        self.tracks = []
        self.ready = [(0, 1)]
        self.resets = []
        self.ring = []
        self.ready_seed = ready_seed
        self.measure_latency = False
        self.ready_never_low = False

    def pattern(self, rows):
        rows = tuple(rows)
        if rows in self.patterns:
            return self.patterns.index(rows)
        self.patterns.append(rows)
        return len(self.patterns) - 1


def xorshift(x):
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x & 0xFFFFFFFF


def cand_ready_levels(sc):
    levels = []
    x = sc.ready_seed
    modes = sorted(sc.ready)
    mi = 0
    mode = 1
    for t in range(sc.end + 1):
        x = xorshift(x)
        while mi < len(modes) and modes[mi][0] <= t:
            mode = modes[mi][1]
            mi += 1
        if mode == 0:
            levels.append(False)
        elif mode == 1:
            levels.append(True)
        elif mode == 2:
            levels.append(t % 2 == 0)
        elif mode == 3:
            levels.append(((x >> 7) & 3) != 0)
        else:
            levels.append(((x >> 11) & 1) == 1)
    return levels


# track and candidate timing under the most and least restrictive legal credit

def timing_sim(sc, pessimistic, ready_levels):
    credit = TRACK_CREDIT if pessimistic else OPTIMISTIC_CREDIT
    lag = 2 if pessimistic else 0
    decoded = [decode_track(t.word) for t in sc.tracks]
    n = len(sc.tracks)
    transfer = [None] * n
    lost = [False] * n
    groups = []
    words = []
    queue = []
    queue_head = 0
    cur = None
    extra_frame = None
    outstanding = 0
    departed_at = {}
    ti = 0
    resets = sorted(sc.resets, key=lambda r: r.low)
    ready_low_runs = []
    low_start = None

    def close(group, kind, edge):
        nonlocal cur, extra_frame
        group["close_kind"] = kind
        group["close_edge"] = edge
        nw = (len(group["tracks"]) + 1) // 2
        group["words"] = []
        for j in range(nw):
            if pessimistic:
                if kind in ("last", "eighth"):
                    avail = max(group["first_edge"] + 32, edge + 25) - (nw - 1 - j)
                else:
                    avail = edge + 32 - (nw - 1 - j)
                avail = max(avail, edge + 1 + j)
            else:
                avail = edge + 1 + j
            word = {"group": group["id"], "index": j, "avail": avail, "depart": None,
                    "tracks": group["tracks"][2 * j:2 * j + 2]}
            group["words"].append(len(words))
            words.append(word)
            queue.append(len(words) - 1)
        if kind in ("last", "eighth"):
            extra_frame = group["frame"]
        cur = None

    for t in range(sc.end + 1):
        in_reset = None
        for r in resets:
            first_blocked = r.low if pessimistic else r.low + 3
            last_blocked = r.high + (11 if pessimistic else 2)
            if first_blocked <= t <= last_blocked:
                in_reset = r
        for r in resets:
            if t == r.low + 3:
                # pipeline, queues and groups empty at the reset
                for k in range(queue_head, len(queue)):
                    words[queue[k]]["lost"] = True
                queue_head = len(queue)
                if cur is not None:
                    for k in cur["tracks"]:
                        lost[k] = True
                    cur["lost"] = True
                    cur = None
                for w in words:
                    if w["depart"] is None:
                        for k in w["tracks"]:
                            lost[k] = True
                extra_frame = None
                outstanding = 0
                departed_at.clear()

        if cur is not None and t == cur["last_edge"] + GROUP_TIMEOUT:
            close(cur, "timeout", t)

        word_window_open = True
        for r in resets:
            if (r.low if pessimistic else r.low + 3) <= t <= r.high + 2:
                word_window_open = False
        if word_window_open and queue_head < len(queue) and ready_levels[t]:
            w = words[queue[queue_head]]
            if w["avail"] <= t:
                w["depart"] = t
                queue_head += 1
                departed_at[t] = departed_at.get(t, 0) + len(w["tracks"])

        released = departed_at.pop(t - 1 - lag, 0) if t - 1 - lag >= 0 else 0
        outstanding -= released
        ready = in_reset is None and outstanding < credit
        if ready:
            if low_start is not None:
                ready_low_runs.append((low_start, t - 1))
                low_start = None
        elif low_start is None:
            low_start = t

        if ti < n and sc.tracks[ti].offer <= t and (ti == 0 or transfer[ti - 1] is not None and transfer[ti - 1] < t):
            if ready:
                transfer[ti] = t
                tr = decoded[ti]
                if cur is not None and tr["frame"] != cur["frame"]:
                    close(cur, "frame", t)
                if extra_frame is not None and tr["frame"] != extra_frame:
                    extra_frame = None
                if cur is None:
                    cur = {"id": len(groups), "frame": tr["frame"], "tracks": [], "first_edge": t,
                           "extra": tr["frame"] == extra_frame, "lost": False}
                    groups.append(cur)
                cur["tracks"].append(ti)
                cur["last_edge"] = t
                outstanding += 1
                if tr["last"]:
                    close(cur, "last", t)
                elif len(cur["tracks"]) == 8:
                    close(cur, "eighth", t)
                ti += 1
    if low_start is not None:
        ready_low_runs.append((low_start, sc.end))
    return {"transfer": transfer, "lost": lost, "groups": groups, "words": words, "open": cur,
            "ready_low_runs": ready_low_runs}


class Timeline:
    """A value that changes somewhere inside known windows [lo, hi] of edges"""

    def __init__(self, initial):
        self.initial = initial
        self.changes = []

    def change(self, lo, hi, value, cls=None):
        self.changes.append((lo, hi, value, cls))
        self.changes.sort(key=lambda c: c[0])

    def at(self, t, world=None):
        value = self.initial
        for lo, hi, new, cls in self.changes:
            if t > hi:
                value = new
            elif t >= lo and new != value:
                if cls is not None and world is not None and world[1] == cls:
                    value = new if world[0] == "a" else value
                elif cls is not None and world is None:
                    raise Uncertain(cls)
                else:
                    raise Ambiguous("value changes at edge %d within [%d, %d]" % (t, lo, hi))
            elif t >= lo:
                value = new
        return value

    def steady(self, lo, hi):
        first = self.at(lo)
        for clo, chi, new, cls in self.changes:
            if clo <= hi and chi >= lo and new != first:
                raise Ambiguous("value changes within [%d, %d]" % (lo, hi))
        return first


class Model:
    def __init__(self, sc, nslot):
        self.sc = sc
        self.nslot = nslot
        self.ready_levels = cand_ready_levels(sc)
        self.pess = timing_sim(sc, True, self.ready_levels)
        self.opt = timing_sim(sc, False, self.ready_levels)
        self.resets = sorted(sc.resets, key=lambda r: r.low)
        self.events = []
        self.clears = []

    def run(self):
        self.check_grouping()
        self.windows = self.track_windows()
        self.ring_win = self.ring_windows()
        self.decoded = [decode_track(t.word) for t in self.sc.tracks]
        self.control_pass()
        self.frames_pass()
        self.sync_pass()
        self.ops_pass()
        self.tracks_pass()
        self.counter_reads_pass()
        return self

    # transfer windows and grouping

    def check_grouping(self):
        # a track that the design may take before a core reset or hold until after it must be alone in its group
        self.conditional = {}
        for k in range(len(self.sc.tracks)):
            o, p = self.opt["transfer"][k], self.pess["transfer"][k]
            if o is None or p is None:
                continue
            for i, r in enumerate(self.resets):
                if o <= r.low + 2 < p:
                    self.conditional[k] = i
        gp, go = self.pess["groups"], self.opt["groups"]
        if len(gp) != len(go):
            raise Ambiguous("grouping depends on transfer timing (%d vs %d groups)" % (len(gp), len(go)))
        for a, b in zip(gp, go):
            if any(k in self.conditional for k in a["tracks"]):
                if len(a["tracks"]) != 1 or a.get("close_kind") != "last" or b["tracks"] != a["tracks"]:
                    raise Ambiguous("track %s may be lost at a reset but is not alone in its group" % a["tracks"])
                continue
            if a["tracks"] != b["tracks"] or a.get("close_kind") != b.get("close_kind") \
                    or a["extra"] != b["extra"] or a.get("lost") != b.get("lost"):
                raise Ambiguous("group %d (tracks %s) depends on transfer timing" % (a["id"], a["tracks"]))

    def track_windows(self):
        sc = self.sc
        windows = []
        exact_prev = True
        for i in range(len(sc.tracks)):
            p = self.pess["transfer"][i]
            o = self.opt["transfer"][i]
            if p is None or o is None:
                if p is not None or o is not None:
                    raise Ambiguous("track %d transferred in one credit bound only" % i)
                windows.append(None)
                exact_prev = False
                continue
            if o > p:
                raise Ambiguous("track %d: optimistic transfer %d after pessimistic %d" % (i, o, p))
            soonest = sc.tracks[i].offer if i == 0 else max(sc.tracks[i].offer, self.pess["transfer"][i - 1] + 1)
            previous_hi = max((w[1] for w in windows[-1:] if w is not None), default=-1)
            if o == p and ((exact_prev and p == soonest) or (p == sc.tracks[i].offer and p > previous_hi)):
                windows.append((p, p))
            else:
                windows.append((o, p + WINDOW_SLACK))
                exact_prev = False
            if windows[-1][0] == windows[-1][1]:
                exact_prev = True
        return windows

    # ring access windows

    def ring_windows(self):
        prev = None
        out = []
        for k, op in enumerate(self.sc.ring):
            if op.start is None:
                if prev is None:
                    start_lo = start_hi = 0
                else:
                    start_lo = prev[0] + RING_ASAP_MIN
                    start_hi = prev[1] + prev[2]
            else:
                if prev is not None and op.start < prev[1] + prev[2]:
                    raise Ambiguous("ring op %d (%s) starts at %d before the previous one ends (%d)" %
                                    (k, op.note, op.start, prev[1] + prev[2]))
                start_lo = start_hi = op.start
            span = RING_SLOT
            if op.kind == "ringreset":
                span = RING_SLOT + (op.ring_reset[2] + 8) * RING_CYCLE
            elif op.kind == "broken":
                span = RING_SLOT + 8 * RING_CYCLE
            prev = (start_lo, start_hi, span)
            out.append({"start_lo": start_lo, "start_hi": start_hi, "end_hi": start_hi + span,
                        "lo": start_lo + RING_EXEC_EARLIEST, "hi": start_hi + RING_EXEC_LATEST,
                        "req_high": start_hi + RING_REQUEST_HIGH})
        self.ring_end = prev[1] + prev[2] if prev else 0
        return out

    def core_reset_effect(self, w, op):
        for r in self.resets:
            core_lo, core_hi = r.low + 2, r.high + 2
            if w["hi"] < r.low - 1 or w["lo"] > core_hi + 1:
                continue
            if core_lo <= w["lo"] and core_hi >= w["req_high"]:
                return r
            # a read without side effects may be answered OK or RESET, but never late
            if op.meets_reset:
                if op.write or op.addr != 0x07:
                    raise Ambiguous("ring op %s meets a core reset but is not a read of NSLOT" % op.note)
                return "either"
            raise Ambiguous("ring access [%d, %d] meets the core reset [%d, %d]" % (w["lo"], w["hi"], r.low, r.high))
        return None

    def executes(self, op):
        if op.kind == "req":
            return True
        if op.kind == "ringreset":
            return op.ring_reset[0] in ("B", "C")
        return False

    # RUN and thresholds

    def control_pass(self):
        sc = self.sc
        self.run_tl = Timeline(0)
        self.seed_tl = Timeline(REG_DEFAULTS["seed"])
        self.grow_tl = Timeline(REG_DEFAULTS["grow"])
        for r in self.resets:
            self.run_tl.change(r.low, r.low + 3, 0)
            self.seed_tl.change(r.low, r.low + 3, REG_DEFAULTS["seed"])
            self.grow_tl.change(r.low, r.low + 3, REG_DEFAULTS["grow"])
        self.op_reset = {}
        for k, op in enumerate(sc.ring):
            w = self.ring_win[k]
            if not self.executes(op):
                continue
            self.op_reset[k] = self.core_reset_effect(w, op)
            if self.op_reset[k] is not None or not op.write:
                continue
            if op.addr == 0x00:
                self.run_tl.change(w["lo"] + 2, w["hi"] + 2, op.data & 1, cls=k)
            elif op.addr == 0x02:
                self.seed_tl.change(w["lo"] + 1, w["hi"] + 1, op.data & 0xFF, cls=k)
            elif op.addr == 0x03:
                self.grow_tl.change(w["lo"] + 1, w["hi"] + 1, op.data & 0xFF, cls=k)

    # frames

    def frames_pass(self):
        sc = self.sc
        rows = {}
        for fe in sc.frames:
            for rep in range(fe.repeat):
                s0 = fe.start + rep * fe.period
                for r in range(8):
                    if (fe.valid_mask >> r) & 1:
                        edge = s0 + r
                        if edge in rows:
                            raise Ambiguous("two rows at edge %d" % edge)
                        rows[edge] = ((fe.first_mask >> r) & 1, fe.sync and r == 0, fe.pattern + rep % fe.cycle, r)
        self.rows = rows
        self.frames = []
        self.writes = []
        self.frame_starts = []
        self.epoch_starts = []
        count = 0
        epoch = 0
        cur = None
        broken_until = -1
        ri = 0
        resets = self.resets

        def finish(frame, broken_row):
            frame["broken"] = broken_row is not None
            frame["write_edge"] = frame["start"] + 7 + WRITE_LATENCY
            if broken_row is not None:
                self.events.append(("frame_error", frame["start"] + broken_row, frame["write_edge"] + 8, 1, None))
            for r in resets:
                if frame["start"] < r.low:
                    if frame["write_edge"] < r.low - 1:
                        break
                    if frame["write_edge"] <= r.low + 3:
                        raise Ambiguous("frame write at %d meets a core reset at %d" % (frame["write_edge"], r.low))
                    frame["cut"] = True
                    return
            self.writes.append(frame)

        for t in sorted(rows):
            first, sync, pattern, prow = rows[t]
            while ri < len(resets) and resets[ri].low <= t:
                r = resets[ri]
                if cur is not None:
                    if cur["start"] + 7 >= r.low:
                        cur["cut"] = True
                    cur = None
                count = 0
                epoch += 1
                self.epoch_starts.append((r.low + 2, epoch))
                ri += 1
            if cur is not None and cur["start"] + cur["next"] < t:
                finish(cur, cur["next"])
                broken_until = cur["start"] + 7
                cur = None
            in_reset = None
            for r in resets:
                if r.low <= t <= r.high + 1:
                    in_reset = r
                    if t <= r.low + 1:
                        raise Ambiguous("cell row at edge %d meets the core reset at %d" % (t, r.low))
            if in_reset is not None:
                continue
            if cur is not None and cur["start"] + cur["next"] == t and not first:
                cur["rows"][cur["next"]] = sc.patterns[pattern][prow]
                cur["next"] += 1
                if cur["next"] == 8:
                    finish(cur, None)
                    cur = None
                continue
            if cur is not None:
                finish(cur, t - cur["start"])
                broken_until = cur["start"] + 7
                cur = None
            if not first:
                if t <= broken_until:
                    raise Ambiguous("row at edge %d inside the rows of a broken frame" % t)
                self.events.append(("frame_error", t, t + 8, 1, None))
                continue
            if sync:
                count = 0
                epoch += 1
                self.epoch_starts.append((t, epoch))
            else:
                count = (count + 1) % FRAME_MOD
            cur = {"start": t, "number": count, "epoch": epoch, "rows": [0] * 8, "next": 1,
                   "seed": self._threshold(self.seed_tl, t), "grow": self._threshold(self.grow_tl, t),
                   "pattern": pattern, "sync": sync}
            cur["rows"][0] = sc.patterns[pattern][prow]
            self.frames.append(cur)
            self.frame_starts.append((t, count))
        if cur is not None:
            finish(cur, None if cur["next"] == 8 else cur["next"])
        for f in self.frames:
            if "write_edge" in f:
                self._cluster(f)
        self.writes.sort(key=lambda f: f["write_edge"])
        self.write_edges = [f["write_edge"] for f in self.writes]
        self.frame_start_edges = [s for s, _ in self.frame_starts]
        self.sync_edges = [f["start"] for f in self.frames if f["sync"]]

    def _threshold(self, tl, t):
        try:
            return (tl.at(t), None, None)
        except Uncertain as u:
            return (tl.at(t, ("p", u.cls)), tl.at(t, ("a", u.cls)), u.cls)

    def _cluster(self, f):
        seed_p, seed_a, cls1 = f["seed"]
        grow_p, grow_a, cls2 = f["grow"]
        if cls1 is not None and cls2 is not None and cls1 != cls2:
            raise Ambiguous("frame at %d meets two threshold writes" % f["start"])
        cls = cls1 if cls1 is not None else cls2
        variants = {}
        for world in ("p", "a") if cls is not None else ("p",):
            seed = seed_a if (world == "a" and cls1 is not None) else seed_p
            grow = grow_a if (world == "a" and cls2 is not None) else grow_p
            clusters = find_clusters(f["rows"], seed, grow)
            if f["broken"]:
                variants[world] = [None] * self.nslot
                if len(clusters) > 6:
                    self.events.append(("overflow", f["start"], f["write_edge"] + 8, 0, "uncertain"))
                continue
            slots = clusters[:self.nslot] + [None] * max(0, self.nslot - len(clusters))
            variants[world] = slots
            over = max(0, len(clusters) - self.nslot)
            if world == "p" and over:
                self.events.append(("overflow", f["start"], f["write_edge"] + 8, over, None))
            f.setdefault("overflow", {})[world] = over
        f["slots"] = variants
        f["cls"] = cls
        if cls is not None:
            if variants["p"] == variants["a"]:
                f["cls"] = None
            elif f.get("overflow", {}).get("p") != f.get("overflow", {}).get("a"):
                self.events.append(("overflow", f["start"], f["write_edge"] + 8, 0, "uncertain"))

    # synchronization

    def sync_pass(self):
        self.synced_tl = Timeline(False)
        for s in self.sync_edges:
            self.synced_tl.change(s - 1, s + 2, True)
        for r in self.resets:
            self.synced_tl.change(r.low, r.low + 3, False)
        losses = []
        for variant in (self.pess, self.opt):
            found = []
            for a, b in variant["ready_low_runs"]:
                i0 = bisect.bisect_left(self.frame_start_edges, a)
                i1 = bisect.bisect_right(self.frame_start_edges, b)
                if i1 - i0 >= SYNC_LOSS_FRAMES:
                    found.append(self.frame_start_edges[i0 + SYNC_LOSS_FRAMES - 1])
            losses.append(found)
        if len(losses[0]) != len(losses[1]):
            raise Ambiguous("sync loss in one credit bound only: %s %s" % (losses[0], losses[1]))
        self.sync_losses = []
        for lp, lo in zip(losses[0], losses[1]):
            a, b = min(lp, lo) - 16, max(lp, lo) + 16
            if not self.synced_tl.at(a - 1):
                raise Ambiguous("sync loss at %d while not synchronized" % a)
            self.sync_losses.append((a, b))
            self.synced_tl.change(a, b, False)
            self.events.append(("sync_loss", a, b + 4, 1, None))

    def w_d_at(self, t):
        for r in self.resets:
            if r.low - 1 <= t <= r.low + 3:
                raise Ambiguous("track at %d meets a core reset" % t)
        for s in self.sync_edges:
            if s - 2 <= t <= s + 2:
                raise Ambiguous("track at %d meets a cell_sync row at %d" % (t, s))
        epoch = 0
        epoch_edge = None
        for edge, e in self.epoch_starts:
            if edge <= t:
                epoch, epoch_edge = e, edge
        i = bisect.bisect_right(self.write_edges, t)
        w = None
        if i > 0:
            f = self.writes[i - 1]
            reset_between = any(f["write_edge"] < r.low + 2 <= t for r in self.resets)
            if not reset_between:
                w = f["number"]
        dcount = 0
        if epoch_edge is not None:
            for f in reversed(self.writes[:i]):
                if f["epoch"] == epoch:
                    dcount += 1
                    if dcount >= 256:
                        break
        return w, min(dcount, 256)

    def buffer_at(self, entry, t):
        i = bisect.bisect_right(self.write_edges, t)
        for f in reversed(self.writes[:i]):
            if f["number"] % 256 == entry:
                return f
        return None

    # ring accesses

    def ops_pass(self):
        sc = self.sc
        state = {"lever": REG_DEFAULTS["lever"], "cut": REG_DEFAULTS["cut"], "table_addr": 0,
                 "ext": {}, "gain": {}, "run": 0, "seed": REG_DEFAULTS["seed"], "grow": REG_DEFAULTS["grow"]}
        self.snapshots = [(-10 ** 9, dict(state, ext=dict(state["ext"]), gain=dict(state["gain"])))]
        self.results = [None] * len(sc.ring)
        self.deferred = []
        self.running_flags = {}
        for k in range(len(sc.tracks)):
            t = self.pess["transfer"][k]
            if t is None:
                continue
            try:
                self.running_flags[k] = self.run_tl.at(t) == 1
            except Uncertain:
                self.running_flags[k] = True
        timeline = [(self.ring_win[k]["hi"], 1, k) for k in range(len(sc.ring))]
        timeline += [(r.low + 2, 0, r) for r in self.resets]
        timeline.sort(key=lambda e: (e[0], e[1]))
        for when, kind, item in timeline:
            if kind == 0:
                state.update(lever=REG_DEFAULTS["lever"], cut=REG_DEFAULTS["cut"], table_addr=0, run=0,
                             seed=REG_DEFAULTS["seed"], grow=REG_DEFAULTS["grow"])
                self.snapshots.append((item.low + 2, dict(state, ext=dict(state["ext"]), gain=dict(state["gain"]))))
                self.clears.append((item.low, item.low + 3, None))
                continue
            self.results[item] = self._execute(item, state)

    def _in_flight(self, w):
        if not hasattr(self, "_group_by_track"):
            self._group_by_track = {k: gg for gg in self.pess["groups"] for k in gg["tracks"]}
        possible = False
        for k, running in self.running_flags.items():
            if not running or self.windows[k] is None:
                continue
            start = self.windows[k][0]
            g = self._group_by_track.get(k)
            end = start + 64
            if g is not None and "words" in g and not g.get("lost"):
                for wi in g["words"]:
                    d = self.pess["words"][wi]["depart"]
                    if d is not None:
                        end = max(end, d + 2)
            if start <= w["hi"] and end >= w["lo"]:
                possible = True
        return possible

    def _execute(self, k, state):
        sc = self.sc
        op = sc.ring[k]
        w = self.ring_win[k]
        res = {"reply": op.kind == "req", "header": None, "data": 0, "mask": 0}
        if op.kind == "fwd":
            hdr = op.header()
            if not op.reply:
                hdr = (hdr & 0xF0) | ((op.hops - 1) & 0xF)
            res["forward"] = [hdr, op.addr] + [(op.data >> s) & 0xFF for s in (24, 16, 8, 0)]
            return res
        if not self.executes(op):
            return res
        write = 1 if op.write else 0

        def reply(status, data=0, mask=0):
            res["header"] = 0x80 | (write << 6) | (status << 4)
            res["status"] = status
            if op.write:
                res["data"], res["mask"] = op.data & 0xFFFFFFFF, 0xFFFFFFFF
            else:
                res["data"], res["mask"] = data, mask
            return res

        if self.op_reset.get(k) == "either":
            reply(STATUS_RESET)
            res["header_mask"] = STATUS_RESET << 4
            return res
        if self.op_reset.get(k) is not None:
            return reply(STATUS_RESET)
        addr = op.addr
        if addr not in REGISTERS:
            return reply(STATUS_UNKNOWN)
        name, access = REGISTERS[addr]
        if op.write and access == "ro":
            return reply(STATUS_UNKNOWN)
        if not op.write and access == "wo":
            raise Ambiguous("read of a write-only register")
        if access == "rw*":
            if state["run"] or self._in_flight(w):
                if not state["run"]:
                    raise Ambiguous("ring op %d (%s): tracks may be in flight" % (k, op.note))
                self.events.append(("refusal", w["lo"], w["hi"] + 4, 1, None, k))
                return reply(STATUS_REFUSED)
        data = op.data & 0xFFFFFFFF
        changed = False
        if op.write:
            if addr == 0x00:
                state["run"] = data & 1
            elif addr == 0x02:
                state["seed"] = data & 0xFF
            elif addr == 0x03:
                state["grow"] = data & 0xFF
            elif addr == 0x04:
                state["lever"] = data & 0xFF
                changed = True
            elif addr == 0x05:
                state["cut"] = data & 0xFFFF
                changed = True
            elif addr == 0x08:
                state["table_addr"] = data & 0x7FF
            elif addr == 0x09:
                table, entry = state["table_addr"] >> 10, state["table_addr"] & 0x3FF
                if table == 0:
                    if entry >= 512:
                        raise Ambiguous("extrapolation entry beyond 511")
                    state["ext"][entry] = data
                    entry = (entry + 1) % 512
                else:
                    state["gain"][entry] = data & 0xFF
                    entry = (entry + 1) % 1024
                state["table_addr"] = (table << 10) | entry
                changed = True
            elif addr == 0x1F:
                self.clears.append((w["lo"], w["hi"], k))
            if changed:
                self.snapshots.append((w["lo"], dict(state, ext=dict(state["ext"]), gain=dict(state["gain"]))))
            return reply(STATUS_OK)
        # reads
        if addr == 0x00:
            return reply(STATUS_OK, state["run"], 0xFFFFFFFF)
        if addr == 0x01:
            synced = self.synced_tl.steady(w["lo"], w["hi"])
            if self._in_flight(w):
                raise Ambiguous("STATUS read while running tracks may be in flight")
            return reply(STATUS_OK, 1 if synced else 0, 0xFFFFFFFF)
        if addr == 0x02:
            return reply(STATUS_OK, state["seed"], 0xFFFFFFFF)
        if addr == 0x03:
            return reply(STATUS_OK, state["grow"], 0xFFFFFFFF)
        if addr == 0x04:
            return reply(STATUS_OK, state["lever"], 0xFFFFFFFF)
        if addr == 0x05:
            return reply(STATUS_OK, state["cut"], 0xFFFFFFFF)
        if addr == 0x06:
            i0 = bisect.bisect_right(self.frame_start_edges, w["lo"] - 2)
            i1 = bisect.bisect_right(self.frame_start_edges, w["hi"] + 2)
            if i0 != i1:
                raise Ambiguous("FRAME_COUNT read while frames start")
            for r in self.resets:
                if w["lo"] - 2 <= r.low <= w["hi"] + 2:
                    raise Ambiguous("FRAME_COUNT read at a core reset")
            value = 0
            if i0 > 0:
                s, number = self.frame_starts[i0 - 1]
                if not any(s < r.low <= w["lo"] for r in self.resets):
                    value = number
            return reply(STATUS_OK, value, 0xFFFFFFFF)
        if addr == 0x07:
            return reply(STATUS_OK, self.nslot, 0xFFFFFFFF)
        if addr == 0x08:
            return reply(STATUS_OK, state["table_addr"], 0xFFFFFFFF)
        if addr == 0x09:
            table, entry = state["table_addr"] >> 10, state["table_addr"] & 0x3FF
            if table == 0:
                if entry >= 512:
                    raise Ambiguous("extrapolation entry beyond 511")
                value = state["ext"].get(entry)
                entry = (entry + 1) % 512
            else:
                value = state["gain"].get(entry)
                entry = (entry + 1) % 1024
            state["table_addr"] = (table << 10) | entry
            if value is None:
                raise Ambiguous("read of a table entry that was never loaded")
            return reply(STATUS_OK, value, 0xFFFFFFFF)
        if addr in COUNTERS:
            res.update(reply(STATUS_OK, 0, 0xFFFFFFFF))
            self.deferred.append((k, COUNTERS[addr], w))
            return res
        raise Ambiguous("unhandled register %02x" % addr)

    def regs_at(self, t):
        best = self.snapshots[0][1]
        for edge, snap in self.snapshots:
            if edge < t:
                best = snap
        return best

    # tracks

    def reason_at(self, k, t, world):
        tr = self.decoded[k]
        if not self.run_tl.at(t, world):
            return (NOT_RUNNING, None, None, None)
        if not self.synced_tl.at(t):
            return (UNSYNCHRONIZED, None, None, None)
        if self.group_of[k]["extra"]:
            return (EXTRA, None, None, None)
        w, dcount = self.w_d_at(t)
        if w is None:
            raise Ambiguous("track %d at %d: no frame written since the core reset" % (k, t))
        d = (w - tr["frame"]) % FRAME_MOD
        if d >= 2048 or (d < 256 and d >= dcount):
            return (NOT_WRITTEN, None, None, None)
        if 256 <= d < 2048:
            return (STALE, None, None, None)
        f = self.buffer_at(tr["frame"] % 256, t)
        if f is None or f["number"] != tr["frame"]:
            raise Ambiguous("track %d: buffer entry holds another frame" % k)
        slots = f["slots"]["p"]
        if f["cls"] is not None:
            if world is None:
                raise Uncertain(f["cls"])
            if world[1] == f["cls"]:
                slots = f["slots"][world[0]]
            else:
                raise Ambiguous("track %d meets two uncertain settings" % k)
        regs = self.regs_at(t)
        index = (tr["momentum"] >> 3) & 0x1FF
        if index not in regs["ext"]:
            raise Ambiguous("track %d reads extrapolation entry %d before it was loaded" % (k, index))
        c = claim_of(tr, slots, regs["lever"], regs["ext"][index], regs["cut"])
        if c is None:
            return (NO_MATCH, None, f, slots)
        return ("claim", c, f, slots)

    def tracks_pass(self):
        self.group_of = {}
        for g in self.pess["groups"]:
            for k in g["tracks"]:
                self.group_of[k] = g
        for g in self.pess["groups"]:
            if "close_kind" in g and not g.get("lost"):
                self._group_words(g)
        self._check_windows()
        self._order_words()

    def _group_words(self, g):
        times = [self.pess["transfer"][k] for k in g["tracks"]]
        try:
            outs = {None: [self.reason_at(k, t, None) for k, t in zip(g["tracks"], times)]}
            cls = None
        except Uncertain as u:
            cls = u.cls
            outs = {wname: [self.reason_at(k, t, (wname, cls)) for k, t in zip(g["tracks"], times)]
                    for wname in ("p", "a")}
            if len(g["tracks"]) > 1:
                for t in times:
                    try:
                        self.run_tl.at(t)
                    except Uncertain:
                        raise Ambiguous("group %d with several tracks meets an uncertain RUN" % g["id"])
        words = {wname: self._arbitrate(g, o) for wname, o in outs.items()}
        base = outs[None] if cls is None else outs["p"]
        for i, k in enumerate(g["tracks"]):
            kind = base[i][0]
            uncertain = None
            if cls is not None and outs["a"][i][0] != kind:
                uncertain = "uncertain"
            t = times[i]
            if kind in (UNSYNCHRONIZED, NOT_WRITTEN, STALE) or \
                    (uncertain and outs["a"][i][0] in (UNSYNCHRONIZED, NOT_WRITTEN, STALE)):
                self.events.append(("stale", t, t + 48, 1, uncertain))
            if g["extra"]:
                self.events.append(("extra", t, t + 48, 1, None if kind == EXTRA and not uncertain else "uncertain"))
        if g["close_kind"] in ("timeout", "frame", "eighth"):
            self.events.append(("close", g["close_edge"], g["close_edge"] + 48, 1, None))
        if cls is None or words["p"] == words["a"]:
            g["cls"] = None
            g["word_values"] = [(wd, None) for wd in words[cls if cls is None else "p"]]
        else:
            g["cls"] = cls
            g["word_values"] = list(zip(words["p"], words["a"]))
            g["key"] = g["tracks"][0]
            for k in g["tracks"]:
                f = self.buffer_at(self.decoded[k]["frame"] % 256, self.pess["transfer"][k])
                if f is not None and f["cls"] == cls:
                    g["key"] = f["start"]

    def _arbitrate(self, g, outcomes):
        close_flag = 1 if g["close_kind"] in ("timeout", "frame", "eighth") else 0
        winners = {}
        for i, (kind, c, f, slots) in enumerate(outcomes):
            if kind == "claim":
                slot, chi2 = c
                if slot not in winners or chi2 < winners[slot][1]:
                    winners[slot] = (i, chi2)
        cands = []
        for i, (kind, c, f, slots) in enumerate(outcomes):
            k = g["tracks"][i]
            tr = self.decoded[k]
            if kind == "claim":
                slot, chi2 = c
                if winners[slot][0] == i:
                    energy = slots[slot]["energy"]
                    gi = gain_index(tr["momentum"], energy)
                    regs = self.regs_at(self.pess["transfer"][k])
                    if gi not in regs["gain"]:
                        raise Ambiguous("track %d reads gain entry %d before it was loaded" % (k, gi))
                    comb = combined_energy(regs["gain"][gi], energy, tr["momentum"])
                    cands.append(candidate(tr["frame"], i, MATCHED, slot, close_flag, tr["charge"], comb,
                                           min(chi2, 4095)))
                else:
                    cands.append(candidate(tr["frame"], i, LOST, 0, close_flag, tr["charge"], tr["momentum"], 4095))
            else:
                cands.append(candidate(tr["frame"], i, kind, 0, close_flag, tr["charge"], tr["momentum"], 4095))
        return pack_words(cands)

    def _check_windows(self):
        for k, w in enumerate(self.windows):
            if w is None or w[0] == w[1]:
                continue
            g = self.group_of.get(k)
            if g is None or g.get("lost") or "close_kind" not in g:
                continue
            ref = self._signature(k, self.pess["transfer"][k])
            first = self.pess["transfer"][k] if k in self.conditional else w[0]
            for t in range(first, w[1] + 1):
                if self._signature(k, t) != ref:
                    raise Ambiguous("track %d outcome changes within its transfer window [%d, %d] at %d" %
                                    (k, w[0], w[1], t))

    def _signature(self, k, t):
        try:
            kind, c, f, slots = self.reason_at(k, t, None)
        except Uncertain:
            raise Ambiguous("track %d with a transfer window meets an uncertain setting" % k)
        return (kind, c, f["start"] if f is not None else None)

    def _order_words(self):
        entries = []
        for g in self.pess["groups"]:
            if "close_kind" not in g or g.get("lost"):
                continue
            go = self.opt["groups"][g["id"]]
            for j, (value, alt) in enumerate(g["word_values"]):
                wp = self.pess["words"][g["words"][j]]
                wo = self.opt["words"][go["words"][j]]
                optional = None
                conditional = self.conditional.get(g["tracks"][0])
                for ri, r in enumerate(self.resets if conditional is None else []):
                    if r.low + 3 <= g["close_edge"]:
                        continue
                    if wp["depart"] is not None and wp["depart"] <= r.low - 1:
                        break
                    if wo["depart"] is not None and wo["depart"] <= r.low + 2:
                        optional = ri
                    else:
                        optional = "lost"
                    break
                if optional == "lost":
                    continue
                if wp["depart"] is None and optional is None:
                    raise Ambiguous("word %d of group %d never leaves" % (j, g["id"]))
                entries.append({"value": value, "alt": alt, "cls": g["cls"], "key": g.get("key", 0),
                                "optional": optional, "group": g["id"], "close_edge": g["close_edge"],
                                "last_word": j == len(g["word_values"]) - 1, "first_track": g["tracks"][0],
                                "close_kind": g["close_kind"], "conditional": conditional})
        out = []
        ri = 0
        for e in entries:
            while ri < len(self.resets) and e["close_edge"] > self.resets[ri].low + 2:
                out.append({"marker": ri})
                ri += 1
            out.append(e)
        while ri < len(self.resets):
            out.append({"marker": ri})
            ri += 1
        self.expected = out

    # counters

    def counter_reads_pass(self):
        for k, name, w in self.deferred:
            value = 0
            last_clear = None
            last_clear_op = -1
            for clo, chi, ck in self.clears:
                if ck is not None and ck < k:
                    last_clear_op = max(last_clear_op, ck)
                if ck is not None:
                    # ring accesses execute in order
                    if ck > k:
                        continue
                    if last_clear is None or chi > last_clear[1]:
                        last_clear = (clo, chi)
                    continue
                if clo <= w["hi"] + 1 and chi >= w["lo"] - 1:
                    raise Ambiguous("counter read meets a clear")
                if chi < w["lo"] and (last_clear is None or chi > last_clear[1]):
                    last_clear = (clo, chi)
            for event in self.events:
                ename, elo, ehi, amount, flag = event[:5]
                if ename != name:
                    continue
                if len(event) > 5:
                    if last_clear_op < event[5] < k:
                        value += amount
                    continue
                if elo <= w["hi"] + 1 and ehi >= w["lo"] - 1:
                    raise Ambiguous("%s read at [%d, %d] meets a counter event at [%d, %d]" %
                                    (name, w["lo"], w["hi"], elo, ehi))
                if ehi >= w["lo"]:
                    continue
                if last_clear is not None:
                    if elo <= last_clear[1] and ehi >= last_clear[0]:
                        raise Ambiguous("counter event meets a clear")
                    if ehi < last_clear[0]:
                        continue
                if flag == "uncertain":
                    raise Ambiguous("%s read after an event that depends on timing" % name)
                value += amount
            self.results[k]["data"] = min(value, 65535)
