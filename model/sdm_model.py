"""agadez-sdm reference model"""

from bisect import bisect_right

NUM_STREAMS = 64
NUM_SLOTS = 64
NUM_SECTIONS = 4
COEFFICIENTS = 14
ALIGN_MIN_DELAY = 12
FIRST_ISSUE = 16
SLOT_SPACING = 8
WORD_NIBBLES = 16
BEAT_VISIBLE = 4
WORDS_BEHIND = 64
DROPPABLE_AT_SYNC = 2

# scheduler timing around the edge I that issues slot 0 of a frame
FRAME_STEP_LEAD = 2
SWAP_CHECK_EDGES = 80
FLIP_HOLD = 30
SYNC_SEEN = 2
SYNC_DROP_LEAD = 4

# egress timing after the issue edge of a word's last pass
EGRESS_JOIN = 16
EGRESS_SEND = 8
EGRESS_OVERRUN = 14
EGRESS_SEEN = 5

STATE_MAX = (1 << 23) - 1
STATE_MIN = -(1 << 23)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lfsr_step(value):
    return ((value << 1) & 0x7FFFFF) | (((value >> 22) ^ (value >> 17)) & 1)


class Dither:
    """Dither of the pass issued `offset` core cycles after frame 0 slot 0."""

    def __init__(self):
        self.values = []
        self.register = 1

    def __call__(self, offset):
        while len(self.values) <= offset:
            self.values.append(to_signed(self.register, 16))
            self.register = lfsr_step(self.register)
        return self.values[offset]


DITHER = Dither()


def loop_pass(coefficients, state, sample, dither):
    """One pass of the loop. Returns (output, new state, overload)."""
    fields = [to_signed(value, 18) for value in coefficients[:13]]
    resonance = fields[0:4]
    input_gain = fields[4]
    coupling = [0] + fields[5:8]
    feedback = fields[8:12]
    dither_gain = fields[12]
    limit = coefficients[13] & 0x3FFFF

    if state is None:
        a = [0] * NUM_SECTIONS
        b = [0] * NUM_SECTIONS
    else:
        a = list(state[0])
        b = list(state[1])

    # quantize the last section with dither
    q = a[NUM_SECTIONS - 1] + ((dither_gain * dither) >> 14)
    v = max(-8, min(7, q >> 20))

    # update every section, with the output fed back into the b states
    u = []
    w = []
    for i in range(NUM_SECTIONS):
        m1 = (resonance[i] * a[i]) >> 16
        if i == 0:
            m2 = (input_gain * (sample * 256)) >> 16
        else:
            m2 = (coupling[i] * a[i - 1]) >> 16
        fb = (feedback[i] * v) * 16
        u.append(m1 - b[i] + m2)
        w.append(a[i] - fb)

    # reset on overload
    overload = any(x > STATE_MAX or x < STATE_MIN or abs(x) > limit * 64 for x in u + w)
    if overload:
        new_state = ([0] * NUM_SECTIONS, [0] * NUM_SECTIONS)
    else:
        new_state = (u, w)
    return v, new_state, overload


def spacing_ok(active, shadow):
    """Swap check: no valid stream twice within 8 consecutive entries."""
    sequence = list(active[NUM_SLOTS - SLOT_SPACING + 1:]) + list(shadow) + list(shadow[:SLOT_SPACING - 1])
    for start in range(len(sequence) - 1):
        window = [x for x in sequence[start:start + SLOT_SPACING] if x is not None]
        if len(window) != len(set(window)):
            return False
    return True


def slot_counts(table):
    counts = [0] * NUM_STREAMS
    for entry in table:
        if entry is not None:
            counts[entry] += 1
    return counts


def pack_word(nibbles):
    word = 0
    for index, value in enumerate(nibbles):
        word |= (value & 0xF) << (4 * index)
    return word


class Epoch:
    """Passes of one stream between two restarts."""

    def __init__(self, stream, number, start_edge, trim, source, sync_edge=None):
        self.stream = stream
        self.sync_edge = sync_edge
        self.number = number
        self.start_edge = start_edge
        self.trim = trim
        self.source = source
        self.samples = []
        self.passes = 0
        self.nibbles = []
        self.words = []
        self.word_edges = []
        self.end = "open"
        self.end_edge = None
        self.state = None
        self.overloads = []
        self.due = 0
        self.due_edges = []
        self.read_edges = {}
        self.captures = []
        self.zero_passes = 0
        self.underruns = []
        self.words_missing = 0
        self.behind = None

    def sample(self, index):
        while len(self.samples) <= index:
            self.samples.append(self.source(self.stream, self.number, len(self.samples)) if self.source else 0)
        return self.samples[index]

    def beats(self):
        """Beats the channelizer sends: every beat due by the last pass."""
        count = (self.passes + 1) // 2
        for index in range(2 * count):
            self.sample(index)
        return [(self.samples[2 * j] & 0xFFFF) | ((self.samples[2 * j + 1] & 0xFFFF) << 16) for j in range(count)]

    def minimum_words(self, stop_edge, drain):
        if self.end == "restart":
            return len(self.words)
        if self.end in ("sync", "reset"):
            return max(0, self.maximum_words() - DROPPABLE_AT_SYNC)
        return sum(1 for edge in self.word_edges if edge <= stop_edge - drain)

    def maximum_words(self):
        """Words that can reach the egress. A sync discards every word not granted by E0+2, and no word
        is granted before it joins the arbitration, so a word that joins after E0+2 is never sent. The
        bound lets a word join one edge early: in RTL simulation the divided clocks rise a delta after
        clk_core, so the packer's clk_quarter register takes a pending flag on the edge that sets it."""
        if self.end != "sync":
            return len(self.words)
        return sum(1 for edge in self.word_edges
                   if quarter_edge_from(edge + EGRESS_JOIN - 1, self.sync_edge) <= self.end_edge + SYNC_SEEN)


class ModelError(Exception):
    pass


class Block:
    """Pass-level model of the block, driven by core edge numbers."""

    def __init__(self, align_delay=ALIGN_MIN_DELAY, source=None, slots_first=False):
        self.align_delay = align_delay
        self.slots_first = slots_first
        self.source = source
        self.coefficients = [[None, None] for _ in range(NUM_STREAMS)]
        self.epochs = [[] for _ in range(NUM_STREAMS)]
        self.edge = 0
        self.reads = []
        self.hold = {}
        self.events = {"overload": [], "underrun": []}
        self.clears = {"overload": [], "underrun": []}
        self.reset_core(0)
        for stream in range(NUM_STREAMS):
            self.epochs[stream].clear()

    # registers and state cleared by the core reset
    def reset_core(self, edge):
        self.run_until(edge)
        self.active = [None] * NUM_SLOTS
        self.shadow = [None] * NUM_SLOTS
        self.trim_register = [0] * NUM_STREAMS
        self.active_set = [0] * NUM_STREAMS
        self.flip_mask = 0
        self.restart_mask = 0
        self.irq_enable = 0
        self.armed = {"swap": None, "flip": None, "restart": None}
        self.dropped = {"swap": False, "flip": False, "restart": False}
        self.requests = []
        for kind in self.clears:
            self.clears[kind].append((edge, edge, (1 << NUM_STREAMS) - 1))
        self.sync_edge = None
        for stream in range(NUM_STREAMS):
            self._close(stream, "reset", edge)

    def _close(self, stream, reason, edge):
        if self.epochs[stream] and self.epochs[stream][-1].end == "open":
            self.epochs[stream][-1].end = reason
            self.epochs[stream][-1].end_edge = edge

    def _open(self, stream, edge):
        self.epochs[stream].append(Epoch(stream, len(self.epochs[stream]), edge,
                                         self.trim_register[stream], self.source, self.sync_edge))

    def current(self, stream):
        return self.epochs[stream][-1] if self.epochs[stream] else None

    # time base
    def frame_start_edge(self, frame):
        return self.sync_edge + FIRST_ISSUE + NUM_SLOTS * frame

    def frame_at(self, edge):
        if self.sync_edge is None or edge < self.sync_edge + FIRST_ISSUE:
            return 0
        return ((edge - self.sync_edge - FIRST_ISSUE) // NUM_SLOTS) & 0xFFFF

    def sync(self, edge):
        """Sync captured on core edge `edge` (E0)."""
        self.run_until(edge)
        if self.sync_edge is not None:
            frame = self.frame_at(edge + SYNC_DROP_LEAD - 1)
            if self.frame_start_edge(frame) >= edge:
                self._frame_start(frame, self.frame_start_edge(frame), restarts=False)
        for kind in self.armed:
            if self.armed[kind] is not None:
                self.dropped[kind] = True
                self.armed[kind] = None
                self._end_request(kind, edge + SYNC_SEEN + 1)
        for stream in range(NUM_STREAMS):
            self._close(stream, "sync", edge)
        self.sync_edge = edge
        for stream in range(NUM_STREAMS):
            self._open(stream, edge)

    # register writes that act at once
    def write_shadow(self, index, valid, stream):
        self.shadow[index] = stream if valid else None

    def write_trim(self, stream, trim):
        self.trim_register[stream] = trim & 0x3F

    def write_coefficient(self, stream, index, value):
        inactive = 1 - self.active_set[stream]
        row = self.coefficients[stream][inactive]
        if row is None:
            row = [None] * COEFFICIENTS
            self.coefficients[stream][inactive] = row
        row[index] = value & 0x3FFFF

    def write_mask(self, kind, half, value):
        value &= 0xFFFFFFFF
        mask = self.flip_mask if kind == "flip" else self.restart_mask
        mask = (mask & ~(0xFFFFFFFF << (32 * half))) | (value << (32 * half))
        if kind == "flip":
            self.flip_mask = mask
        else:
            self.restart_mask = mask

    def flip_blocked(self, stream, edge):
        record = self._request_at("flip", edge)
        return record is not None and (record["payload"] >> stream) & 1

    # requests with a target frame
    def request(self, kind, target, edge_first, edge_last=None):
        """Check a request whose check completes between two edges; both must agree."""
        if edge_last is None:
            edge_last = edge_first
        self.run_until(edge_first)
        outcomes = {self._accepts(kind, target, edge) for edge in (edge_first, edge_last)}
        if len(outcomes) != 1:
            raise ModelError(f"{kind} request to frame {target} depends on when its check completes")
        accepted = outcomes.pop()
        if accepted:
            # The model applies a frame's requests at slot 0, so let a request of this kind that took effect
            # on I - 2 act there before this one replaces it.
            if self.armed[kind] is not None:
                self.run_until(self.frame_start_edge_of(self.armed[kind][0]) + 1)
            payload = None
            if kind == "swap":
                payload = list(self.shadow)
            elif kind == "flip":
                payload = self.flip_mask
            else:
                payload = self.restart_mask
            self.armed[kind] = (target & 0xFFFF, payload)
            # every later access of the script comes after the answer, so it finds the request armed
            self.requests.append({"kind": kind, "target": target & 0xFFFF, "payload": payload,
                                  "first": edge_first, "end": None})
        return accepted

    def _frame_counter(self, edge):
        """Frame counter just after `edge`; it steps FRAME_STEP_LEAD edges before slot 0."""
        return self.frame_at(edge + FRAME_STEP_LEAD)

    def _accepts(self, kind, target, edge):
        check_start = edge - SWAP_CHECK_EDGES if kind == "swap" else edge
        if self._request_at(kind, check_start) is not None or self._request_at(kind, edge) is not None:
            return False
        distance = (target - self._frame_counter(edge)) & 0xFFFF
        if not 1 <= distance <= 32767:
            return False
        if kind == "swap" and not spacing_ok(self.active, self.shadow):
            return False
        return True

    def _request_at(self, kind, edge):
        """The request of a kind that an access performed on `edge` finds armed."""
        for record in self.requests:
            if record["kind"] == kind and record["first"] <= edge < self._request_end(record):
                return record
        return None

    def _request_end(self, record):
        """First edge on which an access no longer finds the request armed."""
        if record["end"] is not None:
            return record["end"]
        start = self.frame_start_edge_of(record["target"])
        return start + FLIP_HOLD + 1 if record["kind"] == "flip" else start - FRAME_STEP_LEAD + 1

    def _end_request(self, kind, edge):
        for record in self.requests:
            if record["kind"] == kind and record["end"] is None:
                record["end"] = edge

    def armed_window(self, kind, edge_first, edge_last):
        """Armed target seen by an access performed between two edges, and whether it is certain."""
        seen = set()
        for record in self.requests:
            if record["kind"] != kind:
                continue
            end = self._request_end(record)
            if record["first"] <= edge_first and edge_last < end:
                return record["target"], True
            if record["first"] <= edge_last and edge_first < end:
                seen.add(record["target"])
        return (None, False) if seen else (None, True)

    def frame_start_edge_of(self, frame16):
        now = self.frame_at(self.edge)
        return self.frame_start_edge(now + ((frame16 - now) & 0xFFFF))

    # frame boundary
    def _frame_start(self, frame, edge, restarts=True):
        restart = set()
        swap = self.armed["swap"]
        if swap is not None and swap[0] == frame & 0xFFFF:
            before = slot_counts(self.active)
            self.active = list(swap[1])
            after = slot_counts(self.active)
            restart |= {s for s in range(NUM_STREAMS) if before[s] == 0 and after[s] > 0}
            self.armed["swap"] = None
            self._end_request("swap", edge - FRAME_STEP_LEAD + 1)
        flip = self.armed["flip"]
        if flip is not None and flip[0] == frame & 0xFFFF:
            for stream in range(NUM_STREAMS):
                if (flip[1] >> stream) & 1:
                    self.active_set[stream] ^= 1
            self.armed["flip"] = None
            self._end_request("flip", edge + FLIP_HOLD + 1)
        request = self.armed["restart"]
        if request is not None and request[0] == frame & 0xFFFF:
            restart |= {s for s in range(NUM_STREAMS) if (request[1] >> s) & 1}
            self.armed["restart"] = None
            self._end_request("restart", edge - FRAME_STEP_LEAD + 1)
        for stream in sorted(restart) if restarts else []:
            self._close(stream, "restart", edge)
            self._open(stream, edge)

    # pass issue
    def run_until(self, edge):
        """Issue every slot on edges before `edge`."""
        while self.edge < edge:
            if self.sync_edge is not None and self.edge >= self.sync_edge + FIRST_ISSUE:
                offset = self.edge - self.sync_edge - FIRST_ISSUE
                frame, slot = divmod(offset, NUM_SLOTS)
                if slot == 0:
                    self._frame_start(frame, self.edge)
                stream = self.active[slot]
                if stream is not None:
                    self._issue(stream, offset, self.edge)
            if self.sync_edge is not None and self.edge >= self.sync_edge + 8 and (self.edge - self.sync_edge) % 2 == 0:
                self._send_beat(self.edge)
            self.edge += 1

    def _send_beat(self, edge):
        """Ingress schedule: on a clk_half edge send the waiting beat that fell due first."""
        counts = slot_counts(self.active)
        waiting = []
        for stream in range(NUM_STREAMS):
            epoch = self.current(stream)
            if epoch is not None and epoch.due > len(epoch.captures) and edge >= self.hold.get(stream, 0):
                waiting.append(stream)
        if self.slots_first:
            # The former order (most slots first, then the lowest stream) is kept so that a case can show it fails
            chosen = min(waiting, key=lambda s: (-counts[s], s), default=None)
        else:
            waiting = [s for s in waiting if counts[s]]
            chosen = min(waiting, key=lambda s: self.current(s).due_edges[len(self.current(s).captures)], default=None)
        if chosen is not None:
            self.current(chosen).captures.append(edge + 2)

    def _word_visible(self, epoch, word, edge):
        beats = epoch.captures
        return len(beats) > 2 * word + 1 and max(beats[2 * word], beats[2 * word + 1]) + BEAT_VISIBLE <= edge

    def _words_visible(self, epoch, edge):
        """Words whose beats are both visible on `edge`; a stream's beats arrive in order."""
        return bisect_right(epoch.captures, edge - BEAT_VISIBLE) // 2

    def _issue(self, stream, offset, edge):
        epoch = self.current(stream)
        index = epoch.passes - epoch.trim - self.align_delay
        sample = epoch.sample(index) if index >= 0 else 0
        if index >= 0 and index % 4 == 0:
            word = index // 4
            self.reads.append((edge, (word + stream) % 4, stream))
            epoch.read_edges[word] = edge
            if not self._word_visible(epoch, word, edge):
                epoch.zero_passes = 4

            # A read that finds neither its word nor the 64 before it leaves the stream behind until its restart
            missing = word + 1 - self._words_visible(epoch, edge)
            epoch.words_missing = max(epoch.words_missing, missing)
            if missing > WORDS_BEHIND and epoch.behind is None:
                epoch.behind = edge
        if epoch.zero_passes or epoch.behind is not None:
            epoch.zero_passes = max(0, epoch.zero_passes - 1)
            sample = 0
            epoch.underruns.append(edge)
            self.events["underrun"].append((edge, stream))
        if epoch.passes % 2 == 1:
            epoch.due += 1
            epoch.due_edges.append(edge)
        row = self.coefficients[stream][self.active_set[stream]]
        if row is None or None in row:
            raise ModelError(f"stream {stream} runs on unwritten coefficients at edge {edge}")
        v, epoch.state, overload = loop_pass(row, epoch.state, sample, DITHER(offset))
        if overload:
            epoch.overloads.append(edge)
            self.events["overload"].append((edge, stream))
        epoch.passes += 1
        epoch.nibbles.append(v)
        if len(epoch.nibbles) == WORD_NIBBLES:
            epoch.words.append(pack_word(epoch.nibbles))
            epoch.word_edges.append(edge)
            epoch.nibbles = []

    # sticky per-stream bits
    def clear_sticky(self, kind, mask, edge_first, edge_last):
        self.clears[kind].append((edge_first, edge_last, mask))

    def sticky_register(self, kind, edge_first, edge_last, latency=40):
        """Sticky bits read between two edges, and the mask of bits that are certain."""
        self.run_until(edge_last)
        value = 0
        certain = 0
        for stream in range(NUM_STREAMS):
            clears = [c for c in self.clears[kind] if (c[2] >> stream) & 1 and c[0] <= edge_last]
            clear_first, clear_last = (clears[-1][0], clears[-1][1]) if clears else (-1, -1)
            events = [t for t, s in self.events[kind] if s == stream]
            sure = any(clear_last < t and t + latency <= edge_first for t in events)
            maybe = any(clear_first - latency <= t <= edge_last for t in events)
            if sure:
                value |= 1 << stream
                certain |= 1 << stream
            elif not maybe:
                certain |= 1 << stream
        return value, certain

    # read-back values
    def slots_register(self, stream):
        return slot_counts(self.active)[stream]

    def table_register(self, table, index):
        entry = table[index]
        return 0 if entry is None else 0x40 | entry

    def active_set_register(self, half):
        return sum(self.active_set[32 * half + i] << i for i in range(32))

    def status_dropped(self):
        return sum(1 << (3 + i) for i, kind in enumerate(("swap", "flip", "restart")) if self.dropped[kind])


def quarter_edge_from(edge, sync_edge):
    """First clk_quarter edge at or after `edge`; after a sync they fall on E0 + 8 + 4k."""
    return edge + (sync_edge - edge) % 4


def egress_schedule(block, stop_edge, first_come=False):
    """Grant edge of every word that the egress sends, and the streams that overrun."""
    eras = {}
    for stream in range(NUM_STREAMS):
        for epoch in block.epochs[stream]:
            if epoch.sync_edge is None:
                continue
            for number, edge in enumerate(epoch.word_edges):
                join = quarter_edge_from(edge + EGRESS_JOIN, epoch.sync_edge)
                if join < stop_edge:
                    eras.setdefault(epoch.sync_edge, []).append((join, edge, stream, epoch.number, number))
    slots = slot_counts(block.active)
    grants = {}
    overruns = set()
    for sync_edge in sorted(eras):
        words = sorted(eras[sync_edge])
        last_grant = {}
        pending = []
        index = 0
        edge = quarter_edge_from(words[0][0], sync_edge) if words else 0
        while index < len(words) or pending:
            if not pending and words[index][0] > edge:
                edge = words[index][0]
            while index < len(words) and words[index][0] <= edge:
                join, last, stream, number, word = words[index]
                previous = last_grant.get(stream)
                if previous is None or previous + EGRESS_SEEN <= last + EGRESS_OVERRUN:
                    if any(item[2] == stream for item in pending):
                        overruns.add(stream)
                    else:
                        pending.append(words[index])
                else:
                    overruns.add(stream)
                index += 1
            if pending:
                if first_come:
                    chosen = min(pending, key=lambda item: item[0])
                else:
                    chosen = min(pending, key=lambda item: (-slots[item[2]], item[2], item[0]))
                pending.remove(chosen)
                grants[(chosen[2], chosen[3], chosen[4])] = edge
                last_grant[chosen[2]] = edge
            edge += 4
    return grants, overruns


def egress_overruns(block, stop_edge, first_come=False):
    """Streams that would overrun under the rate-first order, or under first-come order."""
    return egress_schedule(block, stop_edge, first_come)[1]
