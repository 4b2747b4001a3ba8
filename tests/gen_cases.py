#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import copy
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from sdm_model import (ALIGN_MIN_DELAY, BEAT_VISIBLE, EGRESS_SEND, FIRST_ISSUE, NUM_SLOTS, NUM_STREAMS,
                       WORD_NIBBLES, WORDS_BEHIND, Block, ModelError, egress_overruns, egress_schedule, slot_counts,
                       spacing_ok, to_signed)

# script operations
OP_WAIT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_SYNC = 0x04
OP_RESET = 0x05
OP_IRQ = 0x06
OP_LATENCY = 0x07
OP_WINDOW = 0x08
OP_END = 0x09
OP_WRITE_FRAME = 0x0A
OP_IDLE = 0x0B
OP_RESET_DURING = 0x0C
OP_NOTE = 0x0D
OP_HOLD = 0x0E
OP_EXTRA = 0x0F
OP_STRAY = 0x10

# access flags
EXPECT_ERROR = 1 << 16
EITHER = 1 << 17

MAGIC = 0x5D30CA5E
MAX_EPOCHS = 64
HEADER_WORDS = 8

# register map
ID = 0x000
STATUS = 0x004
IRQ_ENABLE = 0x008
SWAP = 0x00C
FLIP_MASK = (0x010, 0x014)
FLIP = 0x018
RESTART_MASK = (0x01C, 0x020)
RESTART = 0x024
ACTIVE_SET = (0x028, 0x02C)
UNDERRUN = (0x030, 0x034)
OVERFLOW = (0x038, 0x03C)
OVERLOAD = (0x040, 0x044)
OVERRUN = (0x048, 0x04C)
ID_VALUE = 0x5D300001


def shadow_address(index):
    return 0x100 + 4 * index


def active_address(index):
    return 0x200 + 4 * index


def trim_address(stream):
    return 0x300 + 4 * stream


def slots_address(stream):
    return 0x400 + 4 * stream


def coefficient_address(stream, index):
    return 0x1000 + 64 * stream + 4 * index


# reset lengths, core cycles and hclk cycles
CORE_RESET_MIN = 32
BUS_RESET_MIN = 24

# hclk cycles after rst_n before core registers answer OKAY again
SETTLE_HCLK = 10

# core cycles from a beat's due edge to the clk_half edge that sends it, at most, under the ingress schedule
LATENESS_MAX = 64

# access time in core edges (earliest, latest), set from measured runs with margin
HCLK_EDGES = 5.32
BUS_ACCESS = (6, 18)
CORE_ACCESS = (12, 64)
SWAP_CHECK = (40, 150)
DRAIN = 640

# loop coefficients: resonators near fs/4, feedback into the b states, noise-transfer poles within radius 0.92
BASE_ROWS = [
    [27323, 9168, -9168, -27323, 16384, 19215, -18971, 31693, -33721, -41120, 26968, 31282, 16384, 131071],
    [34961, 11781, -11781, -34961, 16384, 16933, -75602, -23264, 32341, 27612, -57350, 38162, 16384, 131071],
    [27323, 9168, -9168, -27323, 13107, 19215, -18971, 31693, -33721, -41120, 26968, 31282, 24576, 131071],
]


def coefficient_row(stream, variant=0, limit=None):
    row = list(BASE_ROWS[(stream + variant) % len(BASE_ROWS)])
    for i in range(4):
        row[i] += ((stream * 37 + i * 11 + variant * 5) % 41 - 20) * 8
    if limit is not None:
        row[13] = limit
    return [value & 0x3FFFF for value in row]


def tone_source(amplitude=4000, noise=300, seed=1, burst=None):
    """Tone near fs/4 per stream and epoch, with a little noise; burst = (samples, amplitude)."""
    def source(stream, epoch, index):
        frequency = 0.25 + ((stream * 7 + seed) % 13 - 6) * 0.002
        phase = ((stream * 29 + epoch * 17 + seed) % 64) * (2 * math.pi / 64)
        level = amplitude
        if burst is not None and index < burst[0] and stream in burst[2]:
            level = burst[1]
        value = round(level * math.sin(2 * math.pi * frequency * index + phase))
        hashed = (stream * 1000003 + epoch * 7919 + index * 104729 + seed * 15485863) % 2147483647
        value += hashed % (2 * noise + 1) - noise
        return max(-32768, min(32767, value))
    return source


def wide_value(*keys):
    """Deterministic full-scale 16-bit value from integer keys."""
    value = 0x9E3779B97F4A7C15
    for key in keys:
        value = ((value ^ (key & 0xFFFFFFFF)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        value ^= value >> 29
    return to_signed(value & 0xFFFF, 16)


def wide_row(stream, seed):
    """Coefficients drawn over their full range, with a limit in the upper half."""
    row = [wide_value(seed, stream, index, 1) * 4 + (wide_value(seed, stream, index, 2) & 3) for index in range(13)]
    row.append(0x20000 | (wide_value(seed, stream, 13) & 0x1FFFF))

    # Give odd streams no dither, and every fourth stream the largest gain. The states stop at the overload
    # limit, so only a large dither can push q past the 4-bit range and reach the clamp.
    if stream % 2:
        row[12] = 0
    elif stream % 4 == 0:
        row[12] = 131071 if stream % 8 else -131072
    return [value & 0x3FFFF for value in row]


def table_of(entries):
    table = [None] * NUM_SLOTS
    for index, stream in entries.items():
        table[index] = stream
    return table


def regular_table(slots_by_offset):
    """Table from {first slot: (stream, slots)}, slots spaced evenly."""
    table = [None] * NUM_SLOTS
    for first, (stream, count) in slots_by_offset.items():
        for k in range(count):
            index = first + k * (NUM_SLOTS // count)
            if table[index] is not None:
                raise ValueError(f"slot {index} used twice")
            table[index] = stream
    return table


class PlanError(Exception):
    pass


class Plan:
    """Bench script and reference model kept in step."""

    align_delay = ALIGN_MIN_DELAY

    def __init__(self, name, source, seed=1, slots_first=False):
        self.name = name
        self.block = Block(align_delay=self.align_delay, source=source, slots_first=slots_first)
        self.entries = []
        self.early = 0
        self.late = 0
        self.random = random.Random(seed)
        self.base = 0
        self.stop = None

    # time
    def _spend(self, cost):
        self.early += cost[0]
        self.late += cost[1]

    def wait(self, edge):
        edge = int(edge)
        if edge < self.late:
            raise PlanError(f"{self.name}: wait for edge {edge} but the script may be at {self.late}")
        self.entries.append((OP_WAIT, 0, edge - self.base))
        self.early = self.late = edge
        self.block.run_until(edge)

    def wait_frame(self, frame, slot=0):
        """Wait for `slot` of the first frame from `frame` on that the script can still reach."""
        while self.frame_edge(frame, slot) < self.late:
            frame += 1
        self.wait(self.frame_edge(frame, slot))
        return frame

    def wait_after(self, margin=0):
        self.wait(self.late + margin)

    def frame_edge(self, frame, slot=0):
        return self.block.frame_start_edge(frame) + slot

    def frame_now(self):
        return self.block.frame_at(self.late)

    def note(self, text):
        data = text.encode("ascii")
        chunks = [data[i:i + 8] for i in range(0, len(data), 8)]
        self.entries.append((OP_NOTE, len(chunks), 0))
        for chunk in chunks:
            value = int.from_bytes(chunk.ljust(8, b" "), "big")
            self.entries.append((value >> 56, (value >> 32) & 0xFFFFFF, value & 0xFFFFFFFF))

    # bus accesses
    def _cost(self, address):
        return BUS_ACCESS if address == ID else CORE_ACCESS

    def write(self, address, data, error=False, size=2, either=False):
        flags = (EXPECT_ERROR if error else 0) | (EITHER if either else 0) | (size << 18)
        self.entries.append((OP_WRITE, flags | address, data & 0xFFFFFFFF))
        self._spend(self._cost(address))

    def read(self, address, expect=0, mask=0xFFFFFFFF, error=False, size=2, either=False):
        flags = (EXPECT_ERROR if error else 0) | (EITHER if either else 0) | (size << 18)
        self.entries.append((OP_READ, flags | address, expect & 0xFFFFFFFF))
        self.entries.append((OP_EXTRA, 0, mask & 0xFFFFFFFF))
        self._spend(self._cost(address))

    def write_frame(self, address, offset, error=True):
        """Write the bench's current frame plus an offset, for targets that are refused."""
        flags = (EXPECT_ERROR if error else 0) | (2 << 18)
        self.entries.append((OP_WRITE_FRAME, flags | address, offset & 0xFFFF))
        self._spend(SWAP_CHECK if address == SWAP else CORE_ACCESS)

    def idle(self, hclk_cycles):
        self.entries.append((OP_IDLE, 0, hclk_cycles))
        self._spend((int(hclk_cycles * HCLK_EDGES), int(hclk_cycles * HCLK_EDGES) + 6))

    def irq(self, level, timeout=40):
        self.entries.append((OP_IRQ, timeout, level))
        self._spend((0, int(timeout * HCLK_EDGES) + 6))

    # model-backed register writes
    def write_coefficients(self, stream, row, expect_error=False):
        for index, value in enumerate(row):
            self.write(coefficient_address(stream, index), value, error=expect_error)
            if not expect_error:
                self.block.write_coefficient(stream, index, value)

    def write_trim(self, stream, trim):
        self.write(trim_address(stream), trim)
        self.block.write_trim(stream, trim)

    def write_shadow(self, table, expect_error=False, everything=False):
        for index in range(NUM_SLOTS):
            if everything or table[index] != self.block.shadow[index]:
                entry = 0 if table[index] is None else 0x40 | table[index]
                self.write(shadow_address(index), entry, error=expect_error)
                if not expect_error:
                    self.block.write_shadow(index, table[index] is not None, table[index] or 0)

    def write_mask(self, kind, mask):
        addresses = FLIP_MASK if kind == "flip" else RESTART_MASK
        for half in range(2):
            value = (mask >> (32 * half)) & 0xFFFFFFFF
            self.write(addresses[half], value)
            self.block.write_mask(kind, half, value)

    def request(self, kind, target, expect=True):
        """Write a request; the model decides over the window in which its check can complete."""
        address = {"swap": SWAP, "flip": FLIP, "restart": RESTART}[kind]
        first = self.early + CORE_ACCESS[0]
        cost = SWAP_CHECK if kind == "swap" else CORE_ACCESS
        last = self.late + cost[1]
        try:
            accepted = self.block.request(kind, target, first, last)
        except ModelError as error:
            raise PlanError(f"{self.name}: {error}")
        if accepted != expect:
            raise PlanError(f"{self.name}: {kind} to frame {target} {'accepted' if accepted else 'refused'}")
        self.entries.append((OP_WRITE, (0 if accepted else EXPECT_ERROR) | (2 << 18) | address, target & 0xFFFF))
        self._spend(cost)
        if accepted and self.late > self.block.frame_start_edge_of(target & 0xFFFF) - 3:
            raise PlanError(f"{self.name}: {kind} to frame {target} may arrive late")
        return accepted

    # reads checked against the model
    def read_sticky(self, kind):
        addresses = OVERLOAD if kind == "overload" else UNDERRUN
        first = self.early + CORE_ACCESS[0]
        last = self.late + 2 * CORE_ACCESS[1]
        value, certain = self.block.sticky_register(kind, first, last)
        for half in range(2):
            self.read(addresses[half], value >> (32 * half), certain >> (32 * half))
        return value, certain

    def read_overload(self):
        return self.read_sticky("overload")

    def read_clean_errors(self):
        self.read_sticky("underrun")
        for addresses in (OVERFLOW, OVERRUN):
            for address in addresses:
                self.read(address, 0)

    def read_tables(self, indexes):
        for index in indexes:
            self.read(active_address(index), self.block.table_register(self.block.active, index))

    def read_slots(self, streams):
        counts = slot_counts(self.block.active)
        for stream in streams:
            self.read(slots_address(stream), counts[stream])

    def read_active_sets(self):
        for half in range(2):
            self.read(ACTIVE_SET[half], self.block.active_set_register(half))

    # events that need exact timing
    def traffic(self):
        return self.block.sync_edge is not None and any(x is not None for x in self.block.active)

    def sync(self):
        """Sync on the next edge; without traffic it may float, since later waits count from it."""
        floating = self.early != self.late
        if floating and self.traffic():
            raise PlanError(f"{self.name}: sync in traffic needs a wait before it")
        edge = self.late + 1
        for kind, armed in self.block.armed.items():
            if armed is None:
                continue
            if floating:
                raise PlanError(f"{self.name}: a floating sync with a {kind} armed")
            start = self.block.frame_start_edge_of(armed[0])
            if edge <= start <= edge + 3:
                raise PlanError(f"{self.name}: sync within three edges before the {kind} frame starts")
        self.entries.append((OP_SYNC, 1 if floating else 0, edge - self.base))
        self.block.sync(edge)
        self.base = edge
        self.early = self.late = edge

    def reset(self, core=0, bus=0):
        if self.early != self.late and core and self.traffic():
            raise PlanError(f"{self.name}: reset in traffic needs a wait before it")
        kinds = (1 if core else 0) | (2 if bus else 0)
        self.entries.append((OP_RESET, kinds, (bus << 16) | core))
        if core:
            self.block.reset_core(self.late + 1)
        length = max(core, int(bus * HCLK_EDGES) + 6)
        self.early = self.late + core
        self.late = self.late + length + 6

    def reset_core_exact(self, length):
        """Core reset alone; the bench raises rst_n on the falling edge after exactly `length` core edges."""
        if self.early != self.late:
            raise PlanError(f"{self.name}: an exact reset needs a wait before it")
        start = self.late
        self.reset(core=length)
        self.early = self.late = start + length
        return start + length

    def reset_assert(self, core=False, bus=False):
        if self.early != self.late and core and self.traffic():
            raise PlanError(f"{self.name}: reset in traffic needs a wait before it")
        kinds = (1 if core else 0) | (2 if bus else 0)
        self.entries.append((OP_RESET, kinds | 4, 0))
        if core:
            self.block.reset_core(self.late + 1)
        self._spend((1, 6))

    def reset_release(self, core=False, bus=False):
        kinds = (1 if core else 0) | (2 if bus else 0)
        self.entries.append((OP_RESET, kinds | 8, 0))
        self._spend((1, 6))

    def settle(self):
        """Let the bus side see the core out of reset; until then accesses may get ERROR."""
        self.idle(SETTLE_HCLK)

    def reset_during(self, address, data, kind, delay, length):
        """A write with a reset asserted `delay` hclk cycles into it; its response is not checked."""
        self.entries.append((OP_RESET_DURING, (2 << 18) | address, data))
        self.entries.append((OP_EXTRA, 0, (length << 16) | (kind << 8) | delay))
        if kind & 1:
            self.block.reset_core(self.late + int(delay * HCLK_EDGES) + 1)
            # the reset instant is known only within a few edges, so the model runs nothing after it
        self._spend((int(delay * HCLK_EDGES), int((delay + 4) * HCLK_EDGES) + length * 6 + CORE_ACCESS[1]))

    def hold_beats(self, stream, until):
        """Keep back the stream's beats until an edge, which breaks the ingress schedule on purpose."""
        if self.early != self.late:
            raise PlanError(f"{self.name}: a hold needs a wait before it")
        self.entries.append((OP_HOLD, stream, until - self.base))
        self.block.hold[stream] = until

    def stray_beats(self, stream, until):
        """Send beats of a stream without slots in every idle ingress cycle until an edge; returns their number."""
        if self.early != self.late:
            raise PlanError(f"{self.name}: stray beats need a wait before them")
        start = self.late
        if slot_counts(self.block.active)[stream] or self.block.armed["swap"] is not None:
            raise PlanError(f"{self.name}: stream {stream} may have slots during its stray beats")
        self.entries.append((OP_STRAY, stream, until - self.base))
        self.wait(until)

        # count the clk_half edges from frame 0 on that carry no beat of the schedule
        captured = {edge for epochs in self.block.epochs for epoch in epochs for edge in epoch.captures}
        first = max(start, self.block.sync_edge + FIRST_ISSUE)
        first += (first - self.block.sync_edge) % 2
        return sum(1 for edge in range(first, until, 2) if edge + 2 not in captured)

    def measure_latency(self, stream, sample, word, count):
        """Measure from the capture of a sample's beat to egr_tvalid of its word; the value is set at the end."""
        self.entries.append((OP_LATENCY, (count << 8) | stream, (word << 16) | sample))
        self.entries.append((OP_EXTRA, 0, 0))
        self.latency_entry = len(self.entries) - 1
        self.latency_point = (stream, sample, word)

    def expected_latency(self):
        """Latency that every restart must give, from the egress timing of the model."""
        stream, sample, word = self.latency_point
        grants, _ = egress_schedule(self.block, self.stop)
        values = set()
        for epoch in self.block.epochs[stream]:
            if (stream, epoch.number, word) in grants and len(epoch.captures) > sample // 2:
                values.add(grants[(stream, epoch.number, word)] + EGRESS_SEND - epoch.captures[sample // 2])
        if len(values) != 1:
            raise PlanError(f"{self.name}: the model gives latencies {sorted(values)}")
        value = values.pop()
        self.entries[self.latency_entry] = (OP_EXTRA, 0, value)
        return value

    def window(self, stop):
        self.entries.append((OP_WINDOW, 1 if stop else 0, 0))

    # common bring-up: coefficients into set 1 and the shadow table before sync, then flip and swap
    def bring_up(self, table, trims=None, rows=None, first_reset=True, flip=True, streams=None):
        if first_reset:
            self.note("reset")
            self.wait(max(2, self.late))
            self.reset(core=32, bus=8)
            self.wait_after(20)
        if streams is None:
            streams = sorted({s for s in table if s is not None})
        mask = 0
        if flip:
            self.note(f"coefficients for {len(streams)} streams")
            for stream in streams:
                self.write_coefficients(stream, rows[stream] if rows else coefficient_row(stream))
                mask |= 1 << stream
            self.write_mask("flip", mask)
        self.note("table")
        for stream, trim in (trims or {}).items():
            self.write_trim(stream, trim)
        self.write_shadow(table)
        self.note("sync")
        self.sync()
        if flip:
            self.request("flip", self.next_target(CORE_ACCESS))
        swap_frame = self.next_target(SWAP_CHECK)
        self.request("swap", swap_frame)
        return swap_frame

    def next_target(self, cost):
        """First frame that a request written now can still name."""
        return self.frame_after(self.late + cost[1] + 2) + 1

    def frame_after(self, edge):
        """Last frame that has begun by `edge`."""
        return self.block.frame_at(edge)

    def end(self, stop):
        self.wait(stop)
        self.entries.append((OP_END, 0, 0))
        self.stop = stop

    # output files
    def emit(self, path, generator_name):
        block = self.block
        block.run_until(self.stop)
        overruns = egress_overruns(block, self.stop)
        if overruns:
            raise PlanError(f"{self.name}: egress may overrun on streams {sorted(overruns)}")
        memory = [0] * HEADER_WORDS
        script_base = len(memory)
        for opcode, argument, data in self.entries:
            memory.append((opcode << 56) | ((argument & 0xFFFFFF) << 32) | (data & 0xFFFFFFFF))
        beat_index_base = len(memory)
        memory.extend([0] * (NUM_STREAMS * MAX_EPOCHS))
        word_index_base = len(memory)
        memory.extend([0] * (NUM_STREAMS * MAX_EPOCHS))
        words_total = 0
        beats_total = 0
        for stream in range(NUM_STREAMS):
            epochs = block.epochs[stream]
            if len(epochs) > MAX_EPOCHS:
                raise PlanError(f"{self.name}: stream {stream} has {len(epochs)} epochs")
            for epoch in epochs:
                slot = stream * MAX_EPOCHS + epoch.number
                beats = epoch.beats()
                memory[beat_index_base + slot] = (len(beats) << 32) | len(memory)
                memory.extend(beats)
                beats_total += len(beats)
                minimum = epoch.minimum_words(self.stop, DRAIN)
                maximum = epoch.maximum_words()
                memory[word_index_base + slot] = (minimum << 48) | (maximum << 32) | len(memory)
                memory.extend(epoch.words)
                words_total += len(epoch.words)
        memory[0] = (MAGIC << 32) | (1 << 16) | MAX_EPOCHS
        memory[1] = script_base
        memory[2] = beat_index_base
        memory[3] = word_index_base
        memory[4] = self.stop
        memory[5] = len(memory)
        with open(path, "w") as handle:
            handle.write(f"// generated by {generator_name}; do not edit\n")
            handle.write(f"// case {self.name}: {len(self.entries)} script entries, {beats_total} beats, "
                         f"{words_total} words, stop at core edge {self.stop}\n")
            for value in memory:
                handle.write(f"{value:016x}\n")
        return len(memory), words_total, len(block.events["overload"]), len(block.events["underrun"])


# cases
def read_status(plan):
    block = plan.block
    first = plan.early + CORE_ACCESS[0]
    last = plan.late + CORE_ACCESS[1]
    block.run_until(first)
    expect = block.status_dropped()
    mask = 0x0000FFFF
    for bit, kind in enumerate(("swap", "flip", "restart")):
        target, certain = block.armed_window(kind, first, last)
        if not certain:
            mask &= ~(1 << bit)
        elif target is not None:
            expect |= 1 << bit
    for kind, bit in (("underrun", 8), ("overload", 10)):
        value, certain = block.sticky_register(kind, first, last)
        if value & certain:
            expect |= 1 << bit
        elif certain != (1 << NUM_STREAMS) - 1:
            mask &= ~(1 << bit)
    plan.read(STATUS, expect, mask)


def read_request(plan, kind):
    """Read SWAP, FLIP or RESTART: the armed target, or 0 when nothing is armed."""
    block = plan.block
    first = plan.early + CORE_ACCESS[0]
    last = plan.late + CORE_ACCESS[1]
    block.run_until(first)
    target, certain = block.armed_window(kind, first, last)
    address = {"swap": SWAP, "flip": FLIP, "restart": RESTART}[kind]
    plan.read(address, target or 0, 0xFFFF if certain else 0)
    return target if certain else None


def write_refused(plan, kind, address, data):
    """Write a register that an armed request locks; the request must stay armed throughout."""
    target, certain = plan.block.armed_window(kind, plan.early + CORE_ACCESS[0], plan.late + CORE_ACCESS[1])
    if not certain or target is None:
        raise PlanError(f"{plan.name}: write to {address:04x} may come after the {kind} takes effect")
    plan.write(address, data, error=True)


def closing_checks(plan, streams):
    plan.note("closing checks")
    plan.read_clean_errors()
    plan.read_overload()
    read_status(plan)
    plan.read_slots(streams)
    plan.read_active_sets()


def case_workload():
    streams = [3 * i for i in range(20)]
    layout = {}
    for i, first in enumerate((0, 1, 2, 3)):
        layout[first] = (streams[i], 8)
    for i, first in enumerate((4, 12, 5, 13)):
        layout[first] = (streams[4 + i], 4)
    for i, first in enumerate((6, 14, 22, 30)):
        layout[first] = (streams[8 + i], 2)
    for i, first in enumerate(range(7, 64, 8)):
        layout[first] = (streams[12 + i], 1)
    table = regular_table(layout)
    plan = Plan("workload", tone_source(4000, seed=1))
    on = plan.bring_up(table)
    plan.note("traffic")
    start = plan.wait_frame(on + 20)
    plan.window(False)
    plan.wait_frame(start + 32)
    plan.window(True)
    closing_checks(plan, streams)
    plan.read_tables(range(0, 64, 9))
    plan.end(plan.late + DRAIN)
    return plan


def case_swaps():
    plan = Plan("swaps", tone_source(3000, seed=2))
    table_a = regular_table({0: (10, 8), 1: (11, 4), 2: (12, 2), 3: (3, 1), 4: (13, 1), 5: (14, 2)})
    table_b = regular_table({0: (10, 8), 1: (11, 4), 2: (12, 2), 3: (3, 8), 4: (15, 1), 5: (14, 2)})
    streams = [3, 10, 11, 12, 13, 14, 15]
    rows = {s: coefficient_row(s) for s in streams}
    on = plan.bring_up(table_a, rows=rows, streams=streams)
    plan.note("traffic on table A")

    # swap requested late in a frame, stream 3 from 1 to 8 slots
    plan.wait_frame(on + 4)
    plan.write_shadow(table_b)
    late_frame = plan.frame_after(plan.late) + 1
    plan.wait_frame(late_frame, 60)
    plan.note("late swap request")
    swap_frame = plan.next_target(SWAP_CHECK)
    plan.request("swap", swap_frame)
    read_request(plan, "swap")
    read_status(plan)

    # flip of streams 10 and 12 to new coefficients, writes beside it
    plan.note("flip request")
    for stream in (10, 12):
        plan.write_coefficients(stream, coefficient_row(stream, variant=1))
    plan.write_mask("flip", (1 << 10) | (1 << 12))
    flip_frame = max(swap_frame + 2, plan.next_target(CORE_ACCESS) + 1)
    plan.request("flip", flip_frame)
    plan.note("coefficient writes while armed")
    write_refused(plan, "flip", coefficient_address(10, 3), 1234)
    write_refused(plan, "flip", coefficient_address(12, 13), 1234)
    plan.write_coefficients(11, coefficient_row(11, variant=2))
    read_request(plan, "flip")
    plan.wait_frame(flip_frame, 20)
    read_status(plan)
    plan.read_slots([3, 13, 15])
    plan.read_active_sets()

    # refused table beside an accepted flip: stream 3 four entries apart across the boundary
    plan.note("refused swap beside a flip")
    plan.write_mask("flip", 1 << 11)
    flip_frame = plan.next_target(CORE_ACCESS) + 3
    plan.request("flip", flip_frame)
    if read_request(plan, "flip") != flip_frame:
        raise PlanError("swaps: the FLIP read does not see the armed target")
    bad = list(table_b)
    bad[0], bad[3] = 3, 10
    plan.write_shadow(bad)
    plan.request("swap", flip_frame + 1, expect=False)
    read_status(plan)
    plan.wait_frame(flip_frame + 2)
    plan.read_tables([0, 3, 59])
    plan.read_active_sets()

    # targets in the past, now, too far, and a second request of one kind
    plan.note("refused targets")
    plan.write_shadow(table_b)
    plan.write_frame(SWAP, 0xFFFF)
    plan.write_frame(SWAP, 0)
    plan.write_frame(SWAP, 32768 + 4)
    plan.write_frame(FLIP, 0xFFFF)
    plan.write_frame(RESTART, 32768 + 4)
    plan.write_mask("restart", 1 << 14)
    restart_frame = plan.next_target(CORE_ACCESS) + 2
    plan.request("restart", restart_frame)
    plan.request("restart", restart_frame + 1, expect=False)
    if read_request(plan, "restart") != restart_frame:
        raise PlanError("swaps: the RESTART read does not see the armed target")
    plan.request("swap", restart_frame + 6)
    plan.request("swap", restart_frame + 7, expect=False)
    if read_request(plan, "swap") != restart_frame + 6:
        raise PlanError("swaps: the SWAP read does not see the armed target")
    plan.note("shadow write while armed")
    write_refused(plan, "swap", shadow_address(0), 0x40 | 10)
    plan.wait_frame(restart_frame + 10)

    # beats of a stream that never has slots, enough for twice the write queue's 161 words
    plan.note("beats of stream 5, which has no slots")
    beats = plan.stray_beats(5, plan.frame_edge(restart_frame + 48))
    plan.note(f"{beats} beats of stream 5 sent, none may reach the alignment")
    if beats < 4 * 161:
        raise PlanError(f"swaps: only {beats} beats of stream 5 fit in the idle ingress cycles")
    closing_checks(plan, streams)
    plan.end(plan.late + DRAIN)
    return plan


def bank_run(block, first_edge, last_edge):
    """Longest run of reads on one bank among consecutive reads in the window."""
    best = run = 0
    previous = None
    for edge, bank, _ in block.reads:
        if not first_edge <= edge < last_edge:
            continue
        run = run + 1 if bank == previous else 1
        previous = bank
        best = max(best, run)
    return best


def longest_read_run(block, first_edge, last_edge):
    """First longest run of reads on one bank in the window, as (reads, first edge, last edge)."""
    best = (0, None, None)
    run = None
    previous = None
    for edge, bank, _ in block.reads:
        if not first_edge <= edge < last_edge:
            continue
        run = (run[0] + 1, run[1], edge) if bank == previous else (1, edge, edge)
        previous = bank
        if run[0] > best[0]:
            best = run
    return best


def queue_words(block, first_edge, last_edge):
    """Words that the model puts in the write queue over a read run: parked at its start, completed during it."""
    parked = completed = 0
    for stream in range(NUM_STREAMS):
        for epoch in block.epochs[stream]:
            if epoch.start_edge > first_edge or (epoch.end_edge is not None and epoch.end_edge <= last_edge):
                continue
            beats = epoch.captures
            for word in range(len(beats) // 2):
                complete = max(beats[2 * word], beats[2 * word + 1])
                freed = epoch.read_edges.get(word - 16)
                if word >= 16 and complete <= first_edge and (freed is None or freed >= first_edge):
                    parked += 1
                elif first_edge < complete <= last_edge:
                    completed += 1
    return parked, completed


def case_trim_edges(shift=None, survey=False):
    if shift is None:
        runs = {}
        for candidate in range(4):
            plan = case_trim_edges(candidate, survey=True)
            runs[candidate] = plan.bank_run
        shift = max(runs, key=lambda k: (runs[k], -k))
        return case_trim_edges(shift)
    plan = Plan("trim_edges", tone_source(3000, seed=3))
    wide = 63
    layout = {0: (wide, 8)}
    singles = list(range(56))
    free = [i for i in range(NUM_SLOTS) if i % 8]
    for stream, index in zip(singles, free):
        layout[index] = (stream, 1)
    table_a = regular_table(layout)

    # align the single-slot reads on one bank: trims equal mod 4, word phase set by stream
    trims = {wide: 63}
    for stream in singles:
        trims[stream] = 4 * ((stream + shift) % 4) + 43
    extra = list(range(56, 62))
    streams = singles + extra + [62, wide]
    rows = {s: coefficient_row(s) for s in streams}
    table_b = list(table_a)
    for k in range(8):
        table_b[8 * k] = None
    table_b[0] = table_b[32] = wide
    for stream, index in zip(extra, [8, 16, 24, 40, 48, 56]):
        table_b[index] = stream
    for stream, trim in zip(extra, (63, 0, 63, 0, 31, 62)):
        trims[stream] = trim

    on = plan.bring_up(table_a, trims=trims, rows=rows, streams=streams)
    plan.note("traffic, 8-slot stream at trim 63")
    plan.wait_frame(on + 84)
    run = bank_run(plan.block, plan.frame_edge(on), plan.late)
    plan.note(f"longest run of reads on one bank: {run}")
    if survey:
        plan.bank_run = run
        return plan

    # 8-slot stream restarted at trim 0
    plan.write_trim(wide, 0)
    plan.write_mask("restart", 1 << wide)
    restart_frame = plan.next_target(CORE_ACCESS)
    plan.request("restart", restart_frame)
    plan.wait_frame(restart_frame + 16)
    plan.note("8-slot stream at trim 0")

    # every stream single-slot at trim 63, the write queue at its depth
    table_c = list(table_b)
    table_c[32] = 62
    plan.queue_words = reads_on_one_bank(plan, table_c)

    # restarts beside parked words, first of one stream of each pair, then of every stream
    sent = parked_restarts(plan, list(range(NUM_STREAMS)))

    # 2-slot stream at trim 63 among single-slot streams, once the new copies of the parked words are sent
    plan.note("2-slot stream at trim 63")
    for stream in extra:
        plan.write_trim(stream, trims[stream])
    plan.write_shadow(table_b)
    plan.write_mask("restart", sum(1 << s for s in extra + [wide]))
    swap_frame = max(plan.next_target(SWAP_CHECK) + 2, sent)
    plan.request("swap", swap_frame)
    plan.request("restart", swap_frame)
    plan.wait_frame(swap_frame + 64)
    closing_checks(plan, [wide, 0, 56, 61, 62])
    plan.end(plan.late + DRAIN)
    plan.bank_run = run
    plan.summary = parked_hazards(plan)
    return plan


def reads_on_one_bank(plan, table):
    """Run 64 single-slot streams at trim 63 whose reads of a frame all fall on one bank."""
    plan.note("64 single-slot streams at trim 63, all reads of a frame on one bank")
    for stream in range(NUM_STREAMS):
        if plan.block.trim_register[stream] != 63:
            plan.write_trim(stream, 63)
    plan.write_shadow(table)

    # Restart the streams with s mod 4 = k on a frame 4k after the first group, modulo 16. In the frame
    # in which the first group reads word w, stream s then reads word w - (s mod 4), in bank w for every s.
    groups = [sum(1 << s for s in range(NUM_STREAMS) if s % 4 == k) for k in range(4)]
    plan.write_mask("restart", groups[0])
    first = plan.next_target(SWAP_CHECK) + 1
    plan.request("swap", first)
    plan.request("restart", first)
    frame = first
    for k in range(1, 4):
        plan.wait_frame(frame)
        plan.write_mask("restart", groups[k])
        frame = plan.next_target(CORE_ACCESS)
        frame += (first + 4 * k - frame) % 16
        plan.request("restart", frame)

    # The first run of 64 reads comes 75 passes after the last restart. The words completed during it are
    # read 72 passes later and leave in an egress word within 16 more, so run on for 176 frames.
    plan.wait_frame(frame + 176)
    run, start, stop = longest_read_run(plan.block, plan.frame_edge(frame), plan.late)
    parked, completed = queue_words(plan.block, start, stop)
    plan.note(f"run of {run} reads on one bank: {parked} words parked at its start and {completed} completed "
              f"during it, {parked + completed} of 161 entries")

    # The queue fills its lowest free entry, so entry 155 holds a word only with 156 words queued
    if run != NUM_STREAMS or parked + completed < 156:
        raise PlanError(f"{plan.name}: a run of {run} reads with {parked + completed} queued words leaves the last "
                        f"entries of the write queue unused")
    return parked + completed


PARKED_SEARCH = 128


def parked_words(epoch, edge, until):
    """Words of an epoch complete before `edge` whose ring entry is still unread on `until`."""
    words = []
    beats = epoch.captures
    for word in range(16, len(beats) // 2):
        complete = max(beats[2 * word], beats[2 * word + 1])
        freed = epoch.read_edges.get(word - 16)
        if complete + BEAT_VISIBLE <= edge and (freed is None or freed >= until):
            words.append(word)
    return words


def next_copy(word):
    """First word of a new numbering with the same 5-bit number as `word` that can park."""
    return word % 32 + (32 if word % 32 < 16 else 0)


def parked_frame(plan, restarted, partners, earliest):
    """Restart frame from `earliest` on, its parked words, and the frame by which the partners' words are sent."""
    trial = copy.deepcopy(plan.block)
    trial.run_until(plan.frame_edge(earliest + PARKED_SEARCH + 4))
    found = []
    for frame in range(earliest, earliest + PARKED_SEARCH):
        edge = plan.frame_edge(frame)

        # A partner word counts only if it stays parked until the sweep has passed every entry
        words = {s: parked_words(trial.current(s), edge, edge) for s in restarted}
        words.update({s: parked_words(trial.current(s), edge, edge + NUM_SLOTS) for s in partners})

        # take the most words within four frames of the first that finds some on every stream
        if all(words.values()):
            found.append((sum(len(w) for w in words.values()), -frame, words))
        if found and frame == 3 - found[0][1]:
            break
    else:
        raise PlanError(f"{plan.name}: no frame from {earliest} on finds parked words on every stream")
    _, frame, words = max(found, key=lambda item: item[:2])

    # A partner word lost to the sweep would show only in an egress word sent before the partner restarts
    sent = []
    for stream in partners:
        epoch = trial.current(stream)
        for word in words[stream]:
            index = (4 * word + 3 + epoch.trim + plan.align_delay) // WORD_NIBBLES
            if index >= len(epoch.word_edges):
                raise PlanError(f"{plan.name}: word {word} of stream {stream} is not sent within the search")
            sent.append(epoch.word_edges[index])
    return -frame, words, plan.frame_after(max(sent, default=0)) + 1


def parked_restarts(plan, streams):
    """Restart streams beside parked words; returns the frame by which the new copies of those words are sent."""
    # Give the new numberings noisy samples, so that a stale word of an old numbering changes the outputs
    plan.block.source = tone_source(3000, noise=2000, seed=23)

    # First one stream of each pair while the other keeps its words, then every stream
    rng = random.Random(23)
    single = sorted(rng.choice((s, s + 1)) for s in streams[::2])
    events = [(single, [s ^ 1 for s in single]), (streams, [])]
    counts = slot_counts(plan.block.active)
    if any(counts[s] != 1 for s in streams):
        raise PlanError(f"{plan.name}: a restarted stream does not have exactly one slot")
    print(f"{plan.name}: parked restarts of streams {single}, then of all {len(streams)} streams")

    plan.parked_events = []
    earliest = 0
    for event, (restarted, partners) in enumerate(events):
        plan.write_mask("restart", sum(1 << s for s in restarted))
        earliest = max(earliest, plan.next_target(CORE_ACCESS))
        frame, words, earliest = parked_frame(plan, restarted, partners, earliest)
        plan.request("restart", frame)
        own = sum(len(words[s]) for s in restarted)
        beside = sum(len(words[s]) for s in partners)
        plan.note(f"restart {len(restarted)} streams at frame {frame} with {own} parked words, "
                  f"{beside} more of their partners")
        print(f"{plan.name}: parked event {event} at frame {frame}: {own} parked words of {len(restarted)} "
              f"restarted streams, {beside} of their partners")
        plan.parked_events.append((plan.frame_edge(frame), {s: words[s] for s in restarted}))

        # Wait one edge past the restart, because the model applies it only when it runs that edge and a trim
        # written later must not reach it first
        plan.wait_frame(frame, 1)
        earliest = max(earliest, frame + 1)

    # The last restart names every stream, so a word that its sweep leaves behind meets its copy in the last
    # numbering. The copy is read 4 n + T + K passes after the restart, one pass a frame, and leaves with its
    # egress word.
    last = max(next_copy(w) for w in sum(words.values(), []))
    nibble = 4 * last + 3 + plan.block.trim_register[streams[0]] + plan.align_delay
    passes = (nibble // WORD_NIBBLES + 1) * WORD_NIBBLES
    return frame + passes + 1


def parked_hazards(plan):
    """Check that every word parked at the last restart has a new copy that parks and is sent."""
    # A stale word left in the queue is released with its copy by the same read, and it shows only if the
    # copy's egress word is checked
    block = plan.block
    block.run_until(plan.stop)
    edge, words = plan.parked_events[-1]
    met = 0
    for stream, old in words.items():
        epoch = next(e for e in block.epochs[stream] if e.start_edge == edge)
        for word in old:
            copy_word = next_copy(word)
            release = epoch.read_edges.get(copy_word - 16)
            beats = epoch.captures
            if release is None or len(beats) <= 2 * copy_word + 1:
                continue
            sent = (4 * copy_word + 3 + epoch.trim + plan.align_delay) // WORD_NIBBLES < \
                epoch.minimum_words(plan.stop, DRAIN)
            if max(beats[2 * copy_word:2 * copy_word + 2]) < release and sent:
                met += 1
    total = sum(len(w) for w in words.values())
    print(f"{plan.name}: {met} of {total} words parked at the last restart have a new copy that parks and is sent")
    if met < total:
        raise PlanError(f"{plan.name}: only {met} of {total} parked words meet a new copy before the end")
    return f"{sum(len(w) for _, e in plan.parked_events for w in e.values())} parked words swept at " \
           f"{len(plan.parked_events)} restarts"


def case_overload():
    quiet = [0] * 12 + [131071, 131071]
    plan_source = tone_source(3000, noise=0, seed=4, burst=(96, 30000, {30, 31, 33}))
    burst = {30: 96, 31: 48, 32: 1 << 30, 33: 12}

    wide_from = {}
    silent_from = {}

    def source(stream, epoch, index):
        if stream in silent_from and epoch >= silent_from[stream]:
            return 0
        if stream in wide_from and epoch >= wide_from[stream]:
            return wide_value(4, stream, epoch, index)
        if stream not in burst or index >= burst[stream]:
            return 0
        return plan_source(stream, epoch, index)

    plan = Plan("overload", source)
    rows = {
        30: coefficient_row(30, limit=262143),
        31: coefficient_row(31, limit=3000),
        32: [value & 0x3FFFF for value in quiet],
        33: coefficient_row(33, limit=131071),
    }
    for stream in (30, 31, 33):
        rows[stream][12] = 0
    table = regular_table({0: (30, 8), 1: (31, 4), 2: (32, 2), 3: (33, 1)})
    on = plan.bring_up(table, rows=rows)
    plan.write(IRQ_ENABLE, 1 << 10)
    plan.block.irq_enable = 1 << 10
    plan.note("input bursts")
    plan.block.run_until(plan.frame_edge(on + 40))
    first = min(edge for edge, _ in plan.block.events["overload"])
    plan.wait(max(plan.late, first + 200))
    plan.irq(1, timeout=40)

    # clear in a gap between overloads, long enough for the clear and the reads after it
    plan.block.run_until(plan.frame_edge(on + 200))
    events = sorted(edge for edge, _ in plan.block.events["overload"])
    start = max(plan.late, plan.frame_edge(on + 20))
    while any(start - 200 <= edge <= start + 1600 for edge in events):
        start += 64
    plan.note(f"overloads end in frame {(events[-1] - plan.frame_edge(0)) // 64}, clear in frame "
              f"{(start - plan.frame_edge(0)) // 64}")
    plan.wait(start)
    plan.note("overload bits")
    value, certain = plan.read_overload()
    read_status(plan)
    plan.write(OVERLOAD[1], 0xFFFFFFFF)
    plan.write(OVERLOAD[0], 0)
    plan.write(OVERLOAD[0], value & 0xFFFFFFFF)
    plan.block.clear_sticky("overload", value, plan.early, plan.late)
    plan.irq(0, timeout=100)
    plan.read_overload()
    read_status(plan)
    plan.wait_after(200)
    closing_checks(plan, [30, 31, 32, 33])
    every_stream_overloads(plan, wide_from, silent_from)
    clear_one_half(plan)
    plan.end(plan.late + DRAIN)
    return plan


def clear_one_half(plan):
    """Stop stream 0's overloads, then clear OVERLOAD1 and OVERLOAD0 apart: each write clears its own half only."""
    plan.note("stream 0 restarts on a zero row")
    plan.write_coefficients(0, [0] * 13 + [0x20000])
    plan.write_mask("flip", 1)
    plan.write_mask("restart", 1)
    frame = plan.next_target(CORE_ACCESS) + 2
    plan.request("flip", frame)
    plan.request("restart", frame)
    plan.wait_frame(frame + 4)
    plan.block.run_until(plan.late)
    if any(edge >= plan.frame_edge(frame) and stream == 0 for edge, stream in plan.block.events["overload"]):
        raise PlanError("overload: stream 0 still overloads on the zero row")

    # the bit of stream 0 must stay through a clear of OVERLOAD1 and go with a clear of its own bit
    plan.note("clear OVERLOAD1, then bit 0 of OVERLOAD0")
    for mask in ((0xFFFFFFFF << 32), 1):
        value, certain = plan.read_overload()
        if not value & certain & 1:
            raise PlanError(f"overload: stream 0's bit is not certainly set before the clear of {mask:016x}")
        plan.write(OVERLOAD[1 if mask >> 32 else 0], (mask >> 32 if mask >> 32 else mask) & 0xFFFFFFFF)
        plan.block.clear_sticky("overload", mask, plan.early, plan.late)
        plan.wait_after(64)
    value, certain = plan.read_overload()
    if value & 1 or not certain & 1:
        raise PlanError("overload: stream 0's bit is not certainly clear after the clear of its own bit")


def every_stream_overloads(plan, wide_from, silent_from):
    """Run all 64 streams on full-range coefficients and input, then restart them in groups."""
    everyone = (1 << NUM_STREAMS) - 1
    table = [(37 * slot + 5) % NUM_STREAMS for slot in range(NUM_SLOTS)]
    last = table[NUM_SLOTS - 1]

    # load full-range rows into every inactive set
    plan.note("full-range coefficients for 64 streams")
    for stream in range(NUM_STREAMS):
        plan.write_coefficients(stream, wide_row(stream, 4))
    plan.write_mask("flip", everyone)
    plan.write_mask("restart", everyone)
    plan.write_shadow(table)

    # swap in the full table and restart the old streams with it, leaving room for three requests
    frame = plan.next_target(SWAP_CHECK) + 3
    for stream in range(NUM_STREAMS):
        wide_from[stream] = len(plan.block.epochs[stream])
    plan.request("flip", frame)
    plan.request("swap", frame)
    plan.request("restart", frame)
    plan.wait_frame(frame + 120)
    plan.block.run_until(plan.late)
    quiet = [s for s in range(NUM_STREAMS) if not any(t >= plan.frame_edge(frame) and x == s
                                                       for t, x in plan.block.events["overload"])]
    if quiet:
        raise PlanError(f"overload: streams {quiet} never overload on full-range rows")

    plan.note("every overload bit")
    value, certain = plan.read_overload()
    if value != everyone or certain != everyone:
        raise PlanError(f"overload: the bits read as {value:016x} under {certain:016x}")
    plan.write(OVERLOAD[0], 0xFFFFFFFF)
    plan.write(OVERLOAD[1], 0xFFFFFFFF)
    plan.block.clear_sticky("overload", everyone, plan.early, plan.late)
    plan.wait_after(400)
    plan.read_overload()

    # restart all but the stream of slot 63, whose pass sits in stage 2 at the restart
    plan.note(f"restart every stream but {last}")
    plan.write_mask("restart", everyone & ~(1 << last))
    frame = plan.next_target(CORE_ACCESS) + 1
    plan.request("restart", frame)
    plan.wait_frame(frame + 12)

    # move that stream away from slot 63, then restart everything but the new one there
    moved = list(table)
    moved[31], moved[NUM_SLOTS - 1] = moved[NUM_SLOTS - 1], moved[31]
    plan.note(f"stream {moved[NUM_SLOTS - 1]} to slot 63, restart every other stream")
    plan.write_shadow(moved)
    plan.write_mask("restart", everyone & ~(1 << moved[NUM_SLOTS - 1]))
    frame = plan.next_target(SWAP_CHECK) + 1
    plan.request("swap", frame)
    plan.request("restart", frame + 8)
    plan.wait_frame(frame + 20)

    # restart all, the stream of slot 63 included, on silent input
    # Odd streams then carry all-zero operands in every multiplier, so any error that a multiplier
    # makes from zero grows in the unstable loops until it reaches the output.
    plan.note("restart every stream on silent input")
    plan.write_mask("restart", everyone)
    frame = plan.next_target(CORE_ACCESS) + 1
    for stream in range(NUM_STREAMS):
        silent_from[stream] = len(plan.block.epochs[stream])
    plan.request("restart", frame)
    plan.wait_frame(frame + 64)
    closing_checks(plan, range(NUM_STREAMS))


def case_resets():
    plan = Plan("resets", tone_source(3000, seed=5))
    table = regular_table({0: (5, 8), 3: (9, 4), 5: (20, 1)})
    streams = [5, 9, 20]
    rows = {s: coefficient_row(s) for s in streams}
    on = plan.bring_up(table, rows=rows)

    # set 0 gets the same rows, for the restarts after core resets
    plan.wait_frame(on)
    for stream in streams:
        plan.write_coefficients(stream, rows[stream])
    plan.write(IRQ_ENABLE, 0x8)

    def again(plan):
        plan.settle()
        plan.write_shadow(table)
        plan.sync()
        frame = plan.next_target(SWAP_CHECK)
        plan.request("swap", frame)
        return frame

    # bus reset alone in traffic, then an access in its first cycle
    plan.wait_frame(on + 6, 29)
    plan.note("bus reset alone")
    plan.reset(bus=BUS_RESET_MIN)
    plan.read(IRQ_ENABLE, 0x8)
    plan.read(ID, ID_VALUE)
    plan.wait_frame(on + 12, 3)

    # core reset alone in traffic, with accesses while it is held
    plan.note("core reset alone, held")
    plan.reset_assert(core=True)
    plan.read(IRQ_ENABLE, error=True)
    plan.write(TRIM_PROBE, 5, error=True)
    plan.read(ID, ID_VALUE)
    plan.reset_release(core=True)
    plan.read(IRQ_ENABLE, 0, either=True)
    on = again(plan)
    plan.read(TRIM_PROBE, 0)

    # core reset alone at its minimum length
    plan.wait_frame(on + 6, 41)
    plan.note("core reset alone, minimum length")
    plan.reset(core=CORE_RESET_MIN)
    plan.read(IRQ_ENABLE, 0, either=True)
    on = again(plan)
    plan.read(IRQ_ENABLE, 0)

    # both resets at their minimum lengths
    plan.wait_frame(on + 6, 18)
    plan.note("both resets")
    plan.reset(core=CORE_RESET_MIN, bus=BUS_RESET_MIN)
    plan.read(IRQ_ENABLE, 0, either=True)
    plan.read(ID, ID_VALUE)
    plan.settle()

    # resets in each cycle of a register access between clocks
    for kind, name in ((2, "bus"), (1, "core"), (3, "both")):
        for delay in range(8):
            plan.note(f"{name} reset {delay} hclk cycles into a write")
            plan.write(IRQ_ENABLE, 0x400)
            plan.reset_during(IRQ_ENABLE, 0x20, kind, delay, CORE_RESET_MIN if kind & 1 else BUS_RESET_MIN)
            if kind & 1:
                plan.settle()
            plan.read(IRQ_ENABLE, 0, mask=0)
            plan.write(IRQ_ENABLE, 0x100)
            plan.read(IRQ_ENABLE, 0x100)

    # bus reset while the core checks a swap that it will refuse, so the core side sees the request withdrawn
    plan.note("bus reset during a swap check")
    bad = [None] * NUM_SLOTS
    bad[0] = bad[1] = streams[0]
    plan.write_shadow(bad)
    plan.reset_during(SWAP, 100, 2, 6, BUS_RESET_MIN)
    plan.read(SWAP, 0)
    read_status(plan)
    plan.write(IRQ_ENABLE, 0)
    on = again(plan)
    plan.wait_frame(on + 24)
    closing_checks(plan, streams)
    plan.end(plan.late + DRAIN)
    return plan


TRIM_PROBE = trim_address(9)


def case_sync_traffic():
    plan = Plan("sync_traffic", tone_source(5000, seed=6))
    streams = list(range(40, 48))
    table = regular_table({k: (streams[k], 8) for k in range(8)})
    on = plan.bring_up(table)
    plan.write(IRQ_ENABLE, 0x38)
    plan.block.irq_enable = 0x38

    # an armed swap and restart that the sync drops
    plan.wait_frame(on + 6)
    plan.write_mask("restart", 1 << 41)
    plan.request("swap", plan.frame_now() + 40)
    plan.request("restart", plan.frame_now() + 50)
    plan.wait_frame(on + 10, 37)
    plan.note("sync in traffic")
    plan.sync()
    plan.irq(1)
    read_status(plan)
    plan.write(STATUS, 0x8)
    plan.block.dropped["swap"] = False
    read_status(plan)
    plan.irq(1)
    plan.write(STATUS, 0x30)
    plan.block.dropped["restart"] = False
    plan.irq(0)

    # second sync one edge off the quarter phase
    plan.wait_frame(10, 50)
    plan.note("second sync")
    plan.sync()
    plan.wait_frame(3, 22)
    plan.note("third sync")
    plan.sync()

    # fourth sync four edges after a word's last pass, so the pass is in flight and its word is discarded
    plan.wait_frame(12)
    trial = copy.deepcopy(plan.block)
    trial.run_until(plan.late + 256)
    last = min(edge for stream in streams for edge in trial.current(stream).word_edges if edge > plan.late + 8)
    plan.wait(last + 3)
    plan.note("sync with a word's last pass in flight")
    plan.sync()
    discarded = [s for s in streams if plan.block.epochs[s][-2].maximum_words() < len(plan.block.epochs[s][-2].words)]
    if not discarded:
        raise PlanError("sync_traffic: the fourth sync discards no word")
    plan.note(f"streams {discarded} lose the word in flight")
    plan.wait_frame(12)
    closing_checks(plan, streams)
    plan.end(plan.late + DRAIN)
    return plan


def case_egress_burst():
    plan = Plan("egress_burst", tone_source(3000, seed=7))
    layout = {0: (63, 8)}
    free = [i for i in range(NUM_SLOTS) if i % 8]
    for stream, index in zip(range(56), free):
        layout[index] = (stream, 1)
    table = regular_table(layout)
    on = plan.bring_up(table)
    plan.note("56 single-slot streams complete in frames on+15, on+31")
    plan.wait_frame(on + 36)
    closing_checks(plan, [63, 0, 55])
    plan.end(plan.late + DRAIN)
    if not egress_overruns(plan.block, plan.late, first_come=True):
        raise PlanError("egress_burst: first-come order would not overrun, so the case proves nothing")
    return plan


def case_latency():
    plan = Plan("latency", tone_source(3000, seed=8), seed=8)
    table = regular_table({0: (0, 8)})
    rows = {0: coefficient_row(0)}
    sample, word = 0, 0
    plan.measure_latency(0, sample, word, 21)
    on = plan.bring_up(table, rows=rows)
    plan.wait_frame(on)
    plan.write_coefficients(0, rows[0])
    for iteration in range(20):
        plan.wait(max(plan.late, plan.frame_edge(on + 3) + DRAIN // 2) + plan.random.randrange(64))
        plan.note(f"reset {iteration + 1}")
        plan.reset(core=CORE_RESET_MIN)
        plan.settle()
        plan.write_shadow(table)
        plan.idle(plan.random.randrange(24))
        plan.sync()
        on = plan.next_target(SWAP_CHECK)
        plan.request("swap", on)
    plan.wait(max(plan.late, plan.frame_edge(on + 3) + DRAIN // 2))
    closing_checks(plan, [0])
    plan.end(plan.late + DRAIN)
    plan.block.run_until(plan.stop)
    plan.latency = plan.expected_latency()
    return plan


def case_restart_trim():
    plan = Plan("restart_trim", tone_source(3000, seed=9))
    table_a = regular_table({1: (21, 8), 2: (22, 4), 3: (23, 2), 4: (24, 1), 5: (25, 1), 63: (62, 1)})
    table_b = list(table_a)
    for index in (3, 35):
        table_b[index] = None
    streams = [21, 22, 23, 24, 25, 62]
    on = plan.bring_up(table_a, trims={21: 10, 22: 3, 23: 0, 24: 63, 25: 17})
    plan.wait_frame(on + 6, 13)

    # new trims wait for the restart
    plan.note("restart with new trims")
    plan.write_trim(21, 40)
    plan.write_trim(22, 1)
    plan.write_trim(23, 62)
    plan.write_mask("restart", (1 << 21) | (1 << 22) | (1 << 25))
    plan.wait_frame(plan.frame_after(plan.late) + 1, 58)
    restart_frame = plan.next_target(CORE_ACCESS) + 1
    plan.request("restart", restart_frame)

    # an old beat of stream 21 captured on the restart edge must not count as new
    start = plan.frame_edge(restart_frame)
    plan.wait(start - 40)
    plan.hold_beats(21, start - 2)
    plan.block.run_until(start + 1)
    if plan.block.epochs[21][-2].captures[-1] != start:
        raise PlanError("restart_trim: no old beat of stream 21 is captured on the restart edge")
    plan.wait_frame(restart_frame + 12)

    # stream 23 off and on again by swaps
    plan.note("stream 23 disabled")
    plan.write_shadow(table_b)
    off = plan.next_target(SWAP_CHECK)
    plan.request("swap", off)
    plan.wait_frame(off + 5, 30)
    plan.write_trim(23, 7)
    plan.write_shadow(table_a)
    back = plan.next_target(SWAP_CHECK)
    plan.request("swap", back)
    plan.note("stream 23 enabled")
    plan.wait_frame(back + 24)

    # underrun in the last pass before a restart
    plan.note("stream 62 underruns on the edge before its restart")
    underrun_before_restart(plan, 62)
    closing_checks(plan, streams)

    # two restarts one frame apart
    restart_pairs(plan)
    return plan


def underrun_before_restart(plan, stream):
    """Restart a stream whose pass in slot 63, just before the restart frame, misses its word."""
    # The pass issued on I - 1 looks up its read pointer in the cycle in which the restart loads
    # it. It must still see the old pointer, so its UNDERRUN bit is read back.
    if plan.block.active[NUM_SLOTS - 1] != stream:
        raise PlanError(f"{plan.name}: stream {stream} is not in slot {NUM_SLOTS - 1}")
    plan.write_mask("restart", 1 << stream)

    # find a frame whose last pass of the stream reads the first sample of a word
    target = plan.next_target(CORE_ACCESS) + 8
    while True:
        trial = copy.deepcopy(plan.block)
        start = trial.frame_start_edge(target)
        trial.run_until(start)
        epoch = trial.current(stream)
        sample = epoch.passes - 1 - epoch.trim - plan.align_delay
        # leave the script time to write the request before the word's even beat falls due
        if sample >= 4 and sample % 4 == 0 and epoch.due_edges[sample // 2] - 1 >= plan.late + 4 * CORE_ACCESS[1]:
            break
        target += 1
    word = sample // 4
    plan.request("restart", target)

    # hold the word's beats from the due edge of its even beat until after the restart
    due = trial.current(stream).due_edges[2 * word]
    if trial.current(stream).captures[2 * word - 1] > due - 1:
        raise PlanError(f"{plan.name}: beat {2 * word - 1} of stream {stream} is still on its way")
    plan.wait(due - 1)
    plan.hold_beats(stream, start + 2)
    plan.block.run_until(start + 1)
    misses = [edge for edge, missed in plan.block.events["underrun"] if missed == stream]
    if misses != [start - 1]:
        raise PlanError(f"{plan.name}: stream {stream} underruns on edges {misses}, expected only {start - 1}")

    # read the flag once the pass has left the pipeline
    plan.wait(start + 128)
    value, certain = plan.read_sticky("underrun")
    if not (value & certain) >> stream & 1:
        raise PlanError(f"{plan.name}: UNDERRUN of stream {stream} is not certain when read")


def visibility_probe(plan, stream, distance):
    """Hold one odd beat so that it is captured `distance` edges before the pass that reads its word."""
    trial = copy.deepcopy(plan.block)
    trial.run_until(plan.late + 64 * 16)
    epoch = trial.current(stream)
    for word in sorted(epoch.read_edges):
        odd = 2 * word + 1
        if odd >= len(epoch.due_edges) or epoch.due_edges[odd] < max(plan.late, plan.block.edge) + 200:
            continue
        read = epoch.read_edges[word]
        start = epoch.due_edges[odd] - 1
        if epoch.captures[odd - 1] > start or (read - distance - 2 - plan.base) % 2:
            continue
        plan.wait(start)
        plan.hold_beats(stream, read - distance - 2)
        plan.block.run_until(read + 1)
        captured = plan.block.current(stream).captures[odd]
        if captured != read - distance:
            raise PlanError(f"{plan.name}: beat {odd} of stream {stream} captured {read - captured} edges before its read")
        return word
    raise PlanError(f"{plan.name}: no word of stream {stream} to probe")


def case_ahb_errors():
    plan = Plan("ahb_errors", tone_source(1000, seed=10))
    # Hold stream 0 beside stream 2, one address bit apart, so that a count read from the wrong row hides the underrun
    held, probed = 0, 2
    table = regular_table({0: (held, 2), 1: (probed, 2)})
    on = plan.bring_up(table)
    plan.wait_frame(on + 1)

    plan.note("identity and read-only registers")
    plan.read(ID, ID_VALUE)
    plan.write(ID, 0)
    plan.read(ID, ID_VALUE)
    plan.write(active_address(5), 0x47)
    plan.read(active_address(5), 0)
    plan.write(slots_address(held), 9)
    plan.read(slots_address(held), 2)
    plan.write(ACTIVE_SET[0], 0)
    plan.read_active_sets()

    plan.note("unmapped addresses")
    for address in (0x050, 0x0FC, 0x500, 0x0800, 0x2000, 0xFFFC):
        plan.read(address, error=True)
        plan.write(address, 0x1, error=True)

    plan.note("access sizes")
    plan.read(ID, error=True, size=0)
    plan.read(ID, error=True, size=1)
    plan.write(IRQ_ENABLE, 0x100, size=1, error=True)
    plan.read(IRQ_ENABLE, 0)

    plan.note("coefficient indexes")
    plan.write(coefficient_address(held, 14), 1, error=True)
    plan.write(coefficient_address(held, 15), 1, error=True)
    plan.read(coefficient_address(held, 14), error=True)
    plan.read(coefficient_address(held, 2), 0)

    plan.note("read-write registers")
    plan.write(IRQ_ENABLE, 0xFFFFFFFF)
    plan.read(IRQ_ENABLE, 0xF38, 0xF38)
    plan.write(IRQ_ENABLE, 0)
    plan.write_trim(40, 0x3F)
    plan.read(trim_address(40), 0x3F, 0x3F)
    plan.write(shadow_address(60), 0x7F)
    plan.block.write_shadow(60, True, 63)
    plan.read(shadow_address(60), 0x7F, 0x7F)
    plan.write_shadow(table)
    plan.write_mask("flip", 0x80000001 | (0x12345678 << 32))
    plan.read(FLIP_MASK[0], 0x80000001)
    plan.read(FLIP_MASK[1], 0x12345678)

    plan.note("underrun from held beats")
    plan.write(IRQ_ENABLE, 0x100)
    plan.block.irq_enable = 0x100
    hold_from = plan.wait_frame(plan.frame_after(plan.late) + 1)
    plan.hold_beats(held, plan.frame_edge(hold_from + 8))
    plan.block.run_until(plan.frame_edge(hold_from + 8))
    plan.wait(min(edge for edge, _ in plan.block.events["underrun"]) + 200)
    plan.irq(1, timeout=40)
    plan.wait_frame(hold_from + 12)
    value, _ = plan.read_sticky("underrun")
    if not value >> held & 1:
        raise PlanError("ahb_errors: the held beats made no underrun")
    read_status(plan)
    plan.write(UNDERRUN[0], 1 << held)
    plan.block.clear_sticky("underrun", 1 << held, plan.early, plan.late)
    plan.irq(0)
    plan.read_sticky("underrun")
    read_status(plan)

    plan.note("beat visible 4 edges after capture, not 3")
    plan.write(UNDERRUN[0], 0xFFFFFFFF)
    plan.block.clear_sticky("underrun", 0xFFFFFFFF, plan.early, plan.late)
    visibility_probe(plan, held, 4)
    visibility_probe(plan, probed, 3)
    plan.wait(max(plan.late, plan.block.edge) + 100)
    value, _ = plan.read_sticky("underrun")
    if value & 0xFFFFFFFF != 1 << probed:
        raise PlanError(f"ahb_errors: visibility probes give underrun bits {value:x}")

    plan.note("write-one-to-clear bits")
    plan.write(UNDERRUN[1], 0xFFFFFFFF)
    plan.block.clear_sticky("underrun", 0xFFFFFFFF << 32, plan.early, plan.late)
    for address in OVERFLOW + OVERRUN:
        plan.write(address, 0xFFFFFFFF)
    plan.write(IRQ_ENABLE, 0x38)
    plan.block.irq_enable = 0x38
    plan.write_mask("restart", 1 << held)
    plan.request("flip", plan.frame_now() + 100)
    plan.request("restart", plan.frame_now() + 120)
    plan.wait_after(10)
    plan.sync()
    plan.irq(1)
    read_status(plan)
    plan.write(STATUS, 0)
    read_status(plan)
    plan.write(STATUS, 0x10)
    plan.block.dropped["flip"] = False
    read_status(plan)
    plan.irq(1)
    plan.write(STATUS, 0xFFFFFFFF)
    plan.block.dropped["restart"] = False
    read_status(plan)
    plan.irq(0)
    plan.wait_after(64)
    closing_checks(plan, [held, probed])

    # streams far behind
    far_behind(plan)
    return plan


def first_word_offset(plan, stream, frame):
    """Edges from slot 0 of a frame to egr_tvalid of the stream's first word there, by the model's egress timing."""
    trial = copy.deepcopy(plan.block)
    start = trial.frame_start_edge(frame)
    trial.run_until(start + 1024)
    grants, _ = egress_schedule(trial, start + 1024)
    return grants[(stream, trial.current(stream).number, 0)] + EGRESS_SEND - start


def case_sync_phase():
    plan = Plan("sync_phase", tone_source(3000, seed=11), seed=11)
    wide, probed = 0, 1
    alone = regular_table({0: (wide, 8)})
    beside = regular_table({0: (wide, 8), 1: (probed, 4)})
    rows = {s: coefficient_row(s) for s in (wide, probed)}
    runs = [(offset, phase) for offset in range(1, 5) for phase in range(4)]
    plan.measure_latency(wide, 0, 0, len(runs) + 1)
    on = plan.bring_up(alone, rows=rows, streams=[wide, probed])

    # write set 0 as well, which both streams run after every core reset
    plan.wait_frame(on + 1)
    for stream in (wide, probed):
        plan.write_coefficients(stream, rows[stream])

    for number, (offset, phase) in enumerate(runs, 1):

        # end the core reset on R2 with clk_quarter last risen `phase` edges before it
        rise = plan.block.sync_edge + 8
        earliest = plan.late + 2 + CORE_RESET_MIN
        synchronized = earliest + (rise + phase - earliest) % 4
        plan.wait(synchronized - 2 - CORE_RESET_MIN)
        plan.note(f"case {number}: core reset ends {phase} edges after a clk_quarter rise, sync on R2+{offset}")
        release = plan.reset_core_exact(CORE_RESET_MIN)
        if release + 2 != synchronized:
            raise PlanError(f"sync_phase: core reset ends on edge {release + 2}, not {synchronized}")
        plan.wait(synchronized + offset - 1)
        plan.sync()

        # stream alone in the table, the latency case of the interface
        plan.settle()
        plan.write_shadow(alone)
        on = plan.next_target(SWAP_CHECK)
        plan.request("swap", on)
        start = plan.frame_edge(on)
        valid = first_word_offset(plan, wide, on)
        plan.note(f"stream {wide} restarts on I = E0+{start - plan.base}, its word 0 must be valid from I+{valid}")
        plan.wait_frame(on + 3)

        # A 4-slot stream on odd slots can have a beat captured 3 edges before its read, which must
        # underrun. The channelizer holds a beat for two core cycles, so a clk_half one core edge off
        # captures it an edge early and the read finds it.
        plan.write_shadow(beside)
        later = plan.next_target(SWAP_CHECK)
        plan.request("swap", later)
        plan.wait_frame(later + 1)
        plan.note(f"beat of stream {probed} captured 3 edges before its read must underrun")
        word = visibility_probe(plan, probed, 3)

        # The zero samples reach the output a few passes later, possibly in the next word
        changed = (4 * word + plan.align_delay) // 16
        trial = copy.deepcopy(plan.block)
        trial.run_until(plan.late + 64 * 16)
        plan.wait(max(plan.late + 200, trial.current(probed).word_edges[changed + 1] + 64))
        value, certain = plan.read_sticky("underrun")
        if not (value & certain) >> probed & 1:
            raise PlanError(f"sync_phase: UNDERRUN of stream {probed} is not certain when read")

        # Restart the stream before the next reset. Every word before a restart must arrive, so a
        # word that the underrun changes is reported in its own epoch and not taken for a later one.
        plan.write_mask("restart", 1 << probed)
        restart_frame = plan.next_target(CORE_ACCESS)
        plan.request("restart", restart_frame)
        plan.wait_frame(restart_frame + 1)

    closing_checks(plan, [wide, probed])
    plan.end(plan.late + DRAIN)
    plan.block.run_until(plan.stop)
    plan.latency = plan.expected_latency()
    return plan


# Two valid full tables, in which one stream has one slot fewer than many others
FULL_TABLE_A = [
    0, 50, 59, 31, 61, 51, 9, 46, 54, 0, 6, 47, 50, 39, 59, 31, 19, 40, 15, 0, 54, 50, 51, 59, 19, 61, 9, 39, 31, 15, 6, 46,
    47, 40, 0, 9, 39, 54, 19, 59, 15, 31, 6, 51, 46, 47, 40, 50, 61, 15, 39, 0, 31, 51, 54, 46, 59, 50, 40, 61, 47, 6, 9, 19,
]
FULL_TABLE_B = [
    37, 36, 54, 49, 46, 24, 38, 1, 37, 48, 54, 27, 49, 36, 0, 16, 38, 24, 1, 27, 37, 36, 54, 46, 16, 49, 48, 0, 1, 36, 27, 24,
    37, 54, 48, 38, 49, 16, 0, 46, 24, 36, 27, 1, 37, 54, 16, 46, 49, 0, 48, 38, 37, 36, 27, 24, 49, 0, 54, 46, 16, 38, 48, 1,
]
FULL_TABLE_FRAMES = 16


def no_errors(plan, label):
    """Read UNDERRUN, OVERFLOW and OVERRUN as 0, which the interface gives under the ingress schedule."""
    value, _ = plan.block.sticky_register("underrun", plan.early, plan.late)
    if value:
        streams = [s for s in range(NUM_STREAMS) if value >> s & 1]
        print(f"{plan.name}: the model at K = {plan.align_delay} underruns on streams {streams} ({label}), "
              f"so the reads of UNDERRUN fail on a block that matches it")
    plan.note(f"{label}: UNDERRUN, OVERFLOW and OVERRUN must read 0")
    for address in UNDERRUN + OVERFLOW + OVERRUN:
        plan.read(address, 0)

    # summary bits 8, 9 and 11
    plan.read(STATUS, 0, 0xB00)


def case_full_tables(slots_first=False):
    name = "full_tables, former order" if slots_first else "full_tables"
    plan = Plan(name, tone_source(3000, seed=12), slots_first=slots_first)
    for name, table in (("A", FULL_TABLE_A), ("B", FULL_TABLE_B)):
        counts = slot_counts(table)
        if not spacing_ok([None] * NUM_SLOTS, table) or not spacing_ok(table, table) or sum(counts) != NUM_SLOTS:
            raise PlanError(f"full_tables: table {name} is not a valid full table")
        lowest = max((-c, s) for s, c in enumerate(counts) if c)[1]

        # swap in from an empty table, with a flip of its streams
        if name == "A":
            on = plan.bring_up(table)
        else:
            plan.wait_after(0)
            plan.note("reset")
            plan.reset(core=CORE_RESET_MIN)
            plan.settle()
            on = plan.bring_up(table, first_reset=False)
        plan.note(f"table {name} by a swap, every trim 0, stream {lowest} last with {counts[lowest]} slots")
        plan.wait_frame(on + FULL_TABLE_FRAMES)
        no_errors(plan, f"table {name} after its swap")
        plan.read_slots([lowest])

        # every stream restarts by a sync that keeps the table
        plan.wait_after(0)
        plan.note(f"table {name} kept by a sync")
        plan.sync()
        plan.wait_after(100)
        for half in range(2):
            plan.write(UNDERRUN[half], 0xFFFFFFFF)
        plan.block.clear_sticky("underrun", (1 << NUM_STREAMS) - 1, plan.early, plan.late)
        plan.wait_frame(FULL_TABLE_FRAMES)
        no_errors(plan, f"table {name} after the sync")

    full_swap_pairs(plan, slots_first)
    plan.end(plan.late + DRAIN)
    if slots_first:
        return plan
    if not all(case_full_tables(slots_first=True).losses):
        raise PlanError("full_tables: the former order reads no certain underrun after a swap, so the swaps prove nothing")
    return plan


# Pairs of full tables, each swapped while many of its streams run on, some with a new slot count
FULL_SWAP_P0 = [
    4, 9, 51, 60, 47, 26, 32, 63, 53, 23, 22, 2, 25, 7, 21, 40, 34, 48, 55, 45, 11, 27, 19, 36, 57, 52, 18, 15, 14, 12, 39, 16,
    10, 56, 30, 13, 5, 17, 41, 61, 35, 0, 62, 1, 37, 59, 28, 3, 8, 49, 50, 58, 6, 24, 44, 42, 31, 33, 43, 38, 54, 20, 46, 29,
]
FULL_SWAP_Q0 = [
    37, 22, 1, 13, 43, 19, 38, 7, 2, 22, 50, 13, 25, 1, 38, 8, 61, 0, 50, 41, 25, 16, 49, 8, 33, 61, 23, 51, 40, 9, 49, 63,
    33, 48, 59, 14, 5, 55, 53, 11, 24, 56, 59, 36, 30, 57, 53, 11, 52, 34, 62, 31, 45, 28, 37, 2, 32, 43, 47, 31, 45, 19, 28, 7,
]
FULL_SWAP_P1 = [
    16, 0, 19, 58, 28, 30, 34, 37, 61, 53, 0, 19, 28, 47, 31, 62, 61, 53, 51, 60, 9, 57, 31, 63, 35, 48, 8, 56, 50, 11, 7, 41,
    42, 48, 8, 59, 50, 49, 43, 13, 4, 25, 29, 59, 15, 33, 55, 38, 46, 26, 22, 29, 15, 33, 18, 47, 16, 14, 22, 58, 30, 34, 18, 37,
]
FULL_SWAP_Q1 = [
    56, 42, 22, 53, 51, 38, 26, 15, 56, 42, 61, 62, 49, 0, 11, 59, 50, 41, 7, 62, 61, 18, 11, 46, 9, 48, 7, 33, 47, 18, 28, 46,
    58, 55, 25, 63, 33, 30, 35, 28, 4, 34, 25, 63, 60, 30, 35, 43, 19, 34, 29, 4, 60, 14, 57, 13, 19, 16, 22, 29, 51, 14, 57, 15,
]

# Swap offsets in frames, even, and long enough for the 64 shadow writes at the script's slowest access time.
# The former order (most slots first) underruns after each of these swaps, and the case checks that it does.
FULL_SWAPS = [(FULL_SWAP_P0, FULL_SWAP_Q0, 68), (FULL_SWAP_P1, FULL_SWAP_Q1, 68)]
FULL_SWAP_CLEAR = 12
FULL_SWAP_FRAMES = 40


def full_swap_pairs(plan, slots_first):
    losses = []
    for number, (first, second, offset) in enumerate(FULL_SWAPS):
        before = slot_counts(first)
        after = slot_counts(second)
        runs_on = [s for s in range(NUM_STREAMS) if before[s] and after[s]]
        changed = [s for s in runs_on if before[s] != after[s]]
        valid = (spacing_ok([None] * NUM_SLOTS, first) and spacing_ok(first, first) and spacing_ok(first, second)
                 and spacing_ok(second, second) and sum(before) == NUM_SLOTS and sum(after) == NUM_SLOTS)
        if not valid or not changed:
            raise PlanError(f"{plan.name}: tables of pair {number} are not two valid full tables with a change")

        # start every stream of the first table on one frame, by a swap from an empty table
        plan.wait_after(0)
        plan.note("reset")
        plan.reset(core=CORE_RESET_MIN)
        plan.settle()
        on = plan.bring_up(first, first_reset=False, streams=sorted(set(first + second)))
        plan.note(f"pair {number}: {len(set(first))} streams from frame {on}, every trim 0")

        # swap while the first table runs, so that the streams of both tables run on
        plan.wait_frame(on)
        plan.write_shadow(second)
        target = on + offset
        plan.request("swap", target)
        plan.note(f"pair {number}: swap at frame {target}, {len(runs_on)} streams run on, {len(changed)} of them "
                  f"with a new slot count")

        # clear UNDERRUN once the swap has settled, then run on
        plan.wait_frame(target + FULL_SWAP_CLEAR)
        for half in range(2):
            plan.write(UNDERRUN[half], 0xFFFFFFFF)
        plan.block.clear_sticky("underrun", (1 << NUM_STREAMS) - 1, plan.early, plan.late)
        plan.wait_frame(target + FULL_SWAP_CLEAR + FULL_SWAP_FRAMES)
        value, certain = plan.block.sticky_register("underrun", plan.early + CORE_ACCESS[0],
                                                    plan.late + 2 * CORE_ACCESS[1])
        no_errors(plan, f"pair {number}, {FULL_SWAP_CLEAR + FULL_SWAP_FRAMES} frames after the swap")
        plan.read_slots(changed[:1])

        # count the underrun passes from the first table on
        plan.block.run_until(plan.late)
        misses = [(edge, s) for edge, s in plan.block.events["underrun"] if edge >= plan.frame_edge(on)]
        if slots_first:
            print(f"{plan.name}: pair {number}: {len(misses)} underrun passes on streams "
                  f"{sorted({s for _, s in misses})}, and UNDERRUN reads {value & certain:016x} for certain")
            losses.append(value & certain)
        elif misses:
            raise PlanError(f"{plan.name}: pair {number}: the model underruns on streams "
                            f"{sorted({s for _, s in misses})} after the swap at frame {target}")

    plan.losses = losses


def block_slots(block):
    """Slots of a block (first slot, slot count), spread evenly over the frame."""
    first, count = block
    return [first + k * (NUM_SLOTS // count) for k in range(count)]


def early_blocks(table):
    """Free blocks whose stream completes word 0 early in its first frame: 8 slots, or 4 from slot 0 to 7."""
    blocks = [(column, 8) for column in range(8)] + [(column, 4) for column in range(8)]
    return [block for block in blocks if all(table[index] is None for index in block_slots(block))]


def fill_table(rng, table, streams, share):
    """Give free blocks of every column to new streams, each block taken whole, split in two, or left idle."""
    def fill(block):
        slots = block_slots(block)
        if all(table[index] is not None for index in slots):
            return
        free = all(table[index] is None for index in slots)
        choice = rng.random()
        if free and streams and choice < share:
            stream = streams.pop()
            for index in slots:
                table[index] = stream
        elif block[1] > 1 and (not free or choice < share + (1 - share) / 2):
            fill((block[0], block[1] // 2))
            fill((block[0] + NUM_SLOTS // block[1], block[1] // 2))

    for column in range(8):
        fill((column, 8))
    return table


def restart_pair_table(rng, active, staying, given, pool):
    """Next table: the staying streams and some others keep their slots, the given streams get early blocks."""
    running = sorted({s for s in active if s is not None})
    for attempt in range(100):
        kept = set(staying) | {s for s in running if rng.random() < 0.5 - attempt / 200}
        table = [stream if stream in kept else None for stream in active]
        candidates = early_blocks(table)
        rng.shuffle(candidates)
        for stream in given:
            block = next((b for b in candidates if all(table[i] is None for i in block_slots(b))), None)
            if block is None:
                break
            for index in block_slots(block):
                table[index] = stream
        else:
            fresh = [s for s in pool if s not in active and s not in given]
            rng.shuffle(fresh)
            fill_table(rng, table, fresh, 0.45)
            if spacing_ok(active, table) and spacing_ok(table, table):
                return table
    raise PlanError("restart pairs: no table gives every stream its early block")


def early_streams(table):
    """Streams whose slots form an early block."""
    counts = slot_counts(table)
    found = []
    for stream in sorted({s for s in table if s is not None}):
        first = table.index(stream)
        if counts[stream] == 8 or (counts[stream] == 4 and first < 8):
            found.append(stream)
    return found


RESTART_PAIR_POOL = list(range(8, 32))
RESTART_PAIR_PARKING = list(range(48, 56))
RESTART_PAIR_EVENTS = 4
RESTART_PAIR_FRAMES = 24


def restart_pairs(plan):
    """Restarts in consecutive frames from a reset of their own, at the end of a case."""
    # Draw samples and choices as a case of its own would, so that earlier parts do not move the events
    plan.block.source = tone_source(3000, noise=2000, seed=21)
    plan.random = random.Random(21)
    rng = plan.random

    # Single-slot streams at trims 56 to 63 keep parked words in the low entries of the write queue and free
    # them a few frames later, so that a word pushed after a restart can take an entry below an older one.
    table = [None] * NUM_SLOTS
    for number, stream in enumerate(RESTART_PAIR_PARKING):
        table[NUM_SLOTS - 1 - 8 * number] = stream
    fill_table(rng, table, list(reversed(RESTART_PAIR_POOL)), 0.45)
    trims = {s: rng.randrange(64) for s in RESTART_PAIR_POOL}
    trims.update({s: rng.randrange(56, 64) for s in RESTART_PAIR_PARKING})
    streams = RESTART_PAIR_POOL + RESTART_PAIR_PARKING
    on = plan.bring_up(table, trims=trims, streams=streams)
    first = plan.block.sync_edge
    plan.note(f"table of {sum(slot_counts(table))} slots from frame {on}")
    print(f"{plan.name}: restart pairs, first table {sum(slot_counts(table))} slots, "
          f"streams {sorted(set(table) - {None})}")
    plan.wait_frame(on + RESTART_PAIR_FRAMES)

    windows = []
    for event in range(RESTART_PAIR_EVENTS):
        active = list(plan.block.active)
        running = sorted({s for s in active if s is not None})
        restarted = rng.sample([s for s in early_streams(active) if s in RESTART_PAIR_POOL], 2)
        given = rng.sample([s for s in RESTART_PAIR_POOL if s not in running], 2)
        table = restart_pair_table(rng, active, restarted + RESTART_PAIR_PARKING, given, RESTART_PAIR_POOL)
        both = restarted + given

        # restarts at F by request and swap, all four again at F + 1
        for stream in both:
            plan.write_trim(stream, rng.randrange(64))
        plan.write_shadow(table)
        plan.write_mask("restart", sum(1 << s for s in restarted))
        frame = plan.frame_after(plan.late + SWAP_CHECK[1] + 3 * CORE_ACCESS[1] + CORE_ACCESS[0] + 4) + 1
        plan.note(f"event {event}: restart {restarted} and give slots to {given} at frame {frame}, "
                  f"restart all four at frame {frame + 1}")
        plan.request("swap", frame)
        plan.request("restart", frame)
        plan.write_mask("restart", sum(1 << s for s in both))

        # Write the second request so that its check falls on I - 1 or later, after the first took effect on I - 2
        start = plan.frame_edge(frame)
        plan.wait(start - CORE_ACCESS[0] - 1)
        plan.request("restart", frame + 1)
        plan.wait_frame(frame + RESTART_PAIR_FRAMES)
        plan.read_sticky("underrun")

        # Find word 0 between the restarts. Beats that become visible only after the second restart are
        # dropped with the first numbering.
        second = plan.frame_edge(frame + 1)
        shown = []
        for stream in both:
            middle, last = plan.block.epochs[stream][-2:]
            if (middle.start_edge, middle.end_edge, last.start_edge) != (start, second, second):
                raise PlanError(f"{plan.name}: stream {stream} did not restart on frames {frame} and {frame + 1}")
            if middle.sample(0) == last.sample(0):
                raise PlanError(f"{plan.name}: stream {stream} takes the same first sample in both numberings")
            if len(middle.captures) >= 2 and max(middle.captures[:2]) + BEAT_VISIBLE < second:
                shown.append(stream)
        by_request = [s for s in shown if s in restarted]
        by_swap = [s for s in shown if s in given]
        print(f"{plan.name}: event {event}, frames {frame} and {frame + 1}: word 0 between the restarts is "
              f"complete for {by_request} of {restarted} (request) and {by_swap} of {given} (swap)")
        if not by_request or not by_swap:
            raise PlanError(f"{plan.name}: event {event} has no stream whose word 0 completes between its restarts")
        windows.append(len(shown))

    closing_checks(plan, streams)
    plan.end(plan.late + DRAIN)
    plan.block.run_until(plan.stop)
    underruns = [(edge, s) for edge, s in plan.block.events["underrun"] if edge >= first]
    if underruns:
        raise PlanError(f"{plan.name}: the model underruns on edges {underruns[:4]}")

    # Check the schedule's bound here, since the generator skips it for a case that holds beats
    lateness = largest_lateness(plan.block, range(NUM_STREAMS), since=first)
    if lateness > LATENESS_MAX:
        raise PlanError(f"{plan.name}: a beat is sent {lateness} core cycles after its due edge, "
                        f"more than {LATENESS_MAX}")
    plan.summary = f"{sum(windows)} restarts with a word of the first numbering between them"


def hold_until_missing(plan, stream, missing):
    """Hold a stream's beats from a word's even beat until just after the read that finds `missing` words missing."""
    trial = copy.deepcopy(plan.block)
    trial.run_until(plan.late + NUM_SLOTS * 4 * (missing + 16) // slot_counts(trial.active)[stream])
    epoch = trial.current(stream)
    if epoch.number != plan.block.current(stream).number:
        raise PlanError(f"{plan.name}: stream {stream} restarts while its beats are held")
    for word in range(1, len(epoch.due_edges) // 2):
        due = epoch.due_edges[2 * word]
        if due - 1 < max(plan.late, plan.block.edge) + 200 or epoch.captures[2 * word - 1] > due - 1:
            continue
        read = epoch.read_edges.get(word + missing - 1)
        if read is None:
            break
        plan.wait(due - 1)
        plan.hold_beats(stream, read + 2)
        return word, read
    raise PlanError(f"{plan.name}: no word of stream {stream} to hold")


def clear_underruns(plan, settle_frames):
    """Clear UNDERRUN once only the streams behind still underrun, then read back exactly their bits."""
    block = plan.block
    plan.wait(max(plan.late, block.edge))
    behind = {s for s in range(NUM_STREAMS) if block.current(s).behind is not None}
    trial = copy.deepcopy(block)
    trial.run_until(max(plan.late, block.edge) + NUM_SLOTS * settle_frames)
    others = [edge for edge, s in trial.events["underrun"] if s not in behind]
    plan.wait(max(plan.late, max(others, default=0) + 200))
    for half in range(2):
        plan.write(UNDERRUN[half], 0xFFFFFFFF)
    block.clear_sticky("underrun", (1 << NUM_STREAMS) - 1, plan.early, plan.late)
    plan.wait_after(NUM_SLOTS * 8)
    value, certain = plan.read_sticky("underrun")
    expected = sum(1 << s for s in behind)
    if value != expected or certain != (1 << NUM_STREAMS) - 1:
        raise PlanError(f"{plan.name}: UNDERRUN reads {value:016x} under {certain:016x}, "
                        f"not only the streams behind ({expected:016x})")
    return behind


FAR_BEHIND_WORDS = 112


def far_behind(plan):
    """Streams held until 64, 112 and 65 words are missing, from a reset of their own at the end of a case."""
    # Draw samples and choices as a case of its own would, so that earlier parts do not move the holds
    plan.block.source = tone_source(3000, noise=2000, seed=14)
    plan.random = random.Random(14)
    rng = plan.random
    far, exact, under = 40, 41, 42
    table = [None] * NUM_SLOTS
    for column, stream in enumerate((far, exact, under)):
        for index in block_slots((column, 8)):
            table[index] = stream
    fill_table(rng, table, list(range(43, 63)), 0.6)
    streams = sorted(set(table) - {None})
    trims = {s: 0 if s in (far, exact, under) else rng.randrange(64) for s in streams}
    on = plan.bring_up(table, trims=trims, streams=streams)
    plan.note(f"table of {sum(slot_counts(table))} slots, 8-slot streams {far}, {exact} and {under} at trim 0")
    print(f"{plan.name}: far behind, table of {sum(slot_counts(table))} slots, {len(streams)} streams")
    plan.wait_frame(on + 20)

    # stream at the limit recovers
    plan.note(f"stream {under} held until a read finds 64 words missing")
    word, read = hold_until_missing(plan, under, WORDS_BEHIND)
    plan.block.run_until(read + NUM_SLOTS)
    epoch = plan.block.current(under)
    if epoch.words_missing != WORDS_BEHIND or epoch.behind is not None:
        raise PlanError(f"{plan.name}: stream {under} misses {epoch.words_missing} words, behind {epoch.behind}")
    print(f"{plan.name}: stream {under} held from word {word} to edge {read + 2}, {epoch.words_missing} words missing")
    clear_underruns(plan, 40)
    plan.note(f"stream {under} caught up, UNDERRUN reads 0")

    # Hold a stream past 96 missing words, where a 7-bit count of stored words would wrap into the window
    # of present words, and check that it stays behind once its beats come again.
    plan.note(f"stream {far} held until a read finds {FAR_BEHIND_WORDS} words missing")
    word, read = hold_until_missing(plan, far, FAR_BEHIND_WORDS)
    held_from = plan.late
    plan.block.run_until(read + NUM_SLOTS)
    epoch = plan.block.current(far)
    if epoch.words_missing != FAR_BEHIND_WORDS or epoch.behind is None:
        raise PlanError(f"{plan.name}: stream {far} misses {epoch.words_missing} words, behind {epoch.behind}")
    print(f"{plan.name}: stream {far} held {(read + 2 - held_from) / NUM_SLOTS:.1f} frames from word {word}, "
          f"behind from edge {epoch.behind}, {epoch.words_missing} words missing")
    if clear_underruns(plan, 60) != {far}:
        raise PlanError(f"{plan.name}: stream {far} is not the only stream behind")
    if len(epoch.captures) < 2 * (word + FAR_BEHIND_WORDS):
        raise PlanError(f"{plan.name}: the held beats of stream {far} have not come again when UNDERRUN is read")
    plan.note(f"stream {far} behind after its beats came again, UNDERRUN reads 1")

    # one word past the limit
    plan.note(f"stream {exact} held until a read finds 65 words missing")
    word, read = hold_until_missing(plan, exact, WORDS_BEHIND + 1)
    plan.block.run_until(read + NUM_SLOTS)
    epoch = plan.block.current(exact)
    if epoch.words_missing != WORDS_BEHIND + 1 or epoch.behind != read:
        raise PlanError(f"{plan.name}: stream {exact} misses {epoch.words_missing} words, behind {epoch.behind}")
    print(f"{plan.name}: stream {exact} held from word {word} to edge {read + 2}, behind from edge {read}")
    if clear_underruns(plan, 40) != {exact, far}:
        raise PlanError(f"{plan.name}: streams {exact} and {far} are not the only streams behind")
    if len(epoch.captures) < 2 * (word + WORDS_BEHIND + 1):
        raise PlanError(f"{plan.name}: the held beats of stream {exact} have not come again when UNDERRUN is read")
    plan.note(f"streams {far} and {exact} behind, UNDERRUN reads 1")

    # restart both
    plan.note(f"restart streams {exact} and {far}")
    plan.write_mask("restart", (1 << exact) | (1 << far))
    frame = plan.next_target(CORE_ACCESS)
    plan.request("restart", frame)
    plan.wait_frame(frame + 1)
    if clear_underruns(plan, 24):
        raise PlanError(f"{plan.name}: a stream is still behind after the restart")
    closing_checks(plan, streams)
    plan.end(plan.late + DRAIN)
    held = sum(1 for s in (far, exact, under) for epoch in plan.block.epochs[s] if epoch.behind is not None)
    plan.summary = f"{held} streams behind"


CASES = {
    "workload": case_workload,
    "swaps": case_swaps,
    "trim_edges": case_trim_edges,
    "overload": case_overload,
    "resets": case_resets,
    "sync_traffic": case_sync_traffic,
    "egress_burst": case_egress_burst,
    "latency": case_latency,
    "restart_trim": case_restart_trim,
    "ahb_errors": case_ahb_errors,
    "sync_phase": case_sync_phase,
    "full_tables": case_full_tables,
}


def largest_lateness(block, streams, since=0):
    """Largest time from a beat's due edge to the clk_half edge that sends it, two edges before its capture."""
    return max((capture - 2 - epoch.due_edges[number] for stream in streams for epoch in block.epochs[stream]
                if epoch.start_edge >= since for number, capture in enumerate(epoch.captures)), default=None)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--align-delay", type=int, default=ALIGN_MIN_DELAY,
                        help="minimum delay K in samples, for trying a design that differs")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    Plan.align_delay = arguments.align_delay
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.cases:
        plan = CASES[name]()

        # Beats held on purpose break the schedule, and their release can delay other streams too, so
        # the bound holds only in cases without a hold
        plan.block.run_until(plan.stop)
        held = sorted(plan.block.hold)
        lateness = largest_lateness(plan.block, [s for s in range(NUM_STREAMS) if s not in held])
        if not held and lateness is not None and lateness > LATENESS_MAX:
            raise PlanError(f"{name}: a beat is sent {lateness} core cycles after its due edge, "
                            f"more than {LATENESS_MAX}")
        figures = [] if lateness is None else [f"{lateness} core cycles"]
        if held:
            figures.append(f"{largest_lateness(plan.block, held)} on held streams {held}")

        path = os.path.join(arguments.out, f"{name}.hex")
        entries, words, overloads, underruns = plan.emit(path, "tests/gen_cases.py")
        extra = f", bank read run {plan.bank_run}" if hasattr(plan, "bank_run") else ""
        extra += f", {plan.queue_words} words queued at the longest read run" if hasattr(plan, "queue_words") else ""
        extra += f", latency {plan.latency} core cycles" if hasattr(plan, "latency") else ""
        extra += f", {plan.summary}" if hasattr(plan, "summary") else ""
        extra += ", lateness up to " + ", ".join(figures)
        print(f"{name}: {entries} entries, {words} words, {overloads} overloads, {underruns} underrun passes, "
              f"stop at edge {plan.stop}{extra}")


if __name__ == "__main__":
    main()
