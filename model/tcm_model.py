#!/usr/bin/env python3
"""Reference model of tcm_bank at the level of tap words and host accesses."""

import argparse
import collections
import sys

FRAME_BYTES = 15296
ROW_BYTES = 3824
WORD_BYTES = 32
WORDS_PER_FRAME = 478
COUNTER_MAX = (1 << 18) - 1
QUEUE_DEPTH = 144
LEVELS = 7
M32 = 0xFFFFFFFF

BLOCK_ID = 0x54434D42
SLICE_BASE = 0x20000
SLICE_SPAN = 0x8000
SNAP_BASE = 0x40000
SNAP_SPAN = 0x2000
OKAY = 0
SLVERR = 2

IRQ_SECOND = 1 << 12
IRQ_MISSED = 1 << 13
IRQ_BITS = (1 << 14) - 1

# overhead columns (1-based) of each level: row, TTI, BIP-8, third byte
LEVEL_COLUMNS = {
    0: (3, 10, 11, 12),
    1: (3, 7, 8, 9),
    2: (3, 4, 5, 6),
    3: (3, 1, 2, 3),
    4: (2, 11, 12, 13),
    5: (2, 8, 9, 10),
    6: (2, 5, 6, 7),
}
PM_TCM_COLUMN = 4
MFAS_COLUMN = 7


def _byte_roles():
    roles = {}
    for level, (row, tti, bip, third) in LEVEL_COLUMNS.items():
        roles[(row - 1, tti - 1)] = (level, "tti")
        roles[(row - 1, bip - 1)] = (level, "bip")
        roles[(row - 1, third - 1)] = (level, "third")
    roles[(1, PM_TCM_COLUMN - 1)] = (None, "dm")
    return roles


BYTE_ROLES = _byte_roles()


def crc16_byte(signature, value):
    signature ^= value << 8
    for _ in range(8):
        if signature & 0x8000:
            signature = ((signature << 1) ^ 0x1021) & 0xFFFF
        else:
            signature = (signature << 1) & 0xFFFF
    return signature


def crc16(data, signature=0xFFFF):
    for value in data:
        signature = crc16_byte(signature, value)
    return signature


def fold_xor(data):
    """Byte-wise XOR of a bytes object."""
    value = int.from_bytes(data, "little")
    width = len(data) * 8
    while width > 8:
        width = (width + 15) // 16 * 8
        value = (value ^ (value >> width)) & ((1 << width) - 1)
    return value & 0xFF


def dm_bit(value, level):
    """DM bit of a level in the PM&TCM byte: TCM1 at [7] down to TCM6 at [2], PM at [1]."""
    if level == 0:
        return (value >> 1) & 1
    return (value >> (8 - level)) & 1


def saturate(count):
    return min(count + 1, COUNTER_MAX)


class Filter:
    """Persistency filter: last value, repeat count and accepted value."""

    def __init__(self, needed, width):
        self.needed = needed
        self.top = (1 << width) - 1
        self.last = 0
        self.count = 0
        self.accepted = 0
        self.known = 0

    def receive(self, value):
        if value == self.last:
            self.count = min(self.count + 1, self.needed - 1)
        else:
            self.last = value
            self.count = 0
        if self.count == self.needed - 1:
            self.accepted = value
            self.known = 1


class LevelHalf:
    def __init__(self):
        self.near = 0
        self.far = 0
        self.stat = Filter(3, 2)
        self.bdi = Filter(5, 3)
        self.biae = Filter(3, 2)

    def pack(self):
        value = self.near | (self.far << 18)
        value |= self.stat.last << 36 | self.stat.count << 39
        value |= self.stat.accepted << 41 | self.stat.known << 44
        value |= self.bdi.last << 45 | self.bdi.count << 46 | self.bdi.accepted << 49
        value |= self.biae.last << 50 | self.biae.count << 51 | self.biae.accepted << 53
        return value


class DmHalf:
    def __init__(self):
        self.previous = 0
        self.seen = 0
        self.mask = 0
        self.overrun = 0
        self.valid = 0
        self.stamp = None
        self.primed = 0

    def pack(self, stamp_value=0):
        """64-bit value with the time field set to stamp_value."""
        value = self.previous | self.seen << 7 | self.mask << 14
        value |= self.overrun << 21 | self.valid << 22
        value |= (stamp_value & ((1 << 40) - 1)) << 23
        value |= self.primed << 63
        return value


class Context:
    def __init__(self):
        self.started = False
        self.position = 0
        self.frame = 0
        self.bip_running = 0
        self.bip_previous = 0
        self.bip_two_back = 0
        self.mfas = 0

    def frame_boundary(self):
        self.bip_two_back = self.bip_previous
        self.bip_previous = self.bip_running
        self.bip_running = 0
        self.frame += 1
        self.position = 0


class Event:
    __slots__ = ("channel", "row", "time", "bip", "third", "tti", "dm", "mfas", "frame")

    def __init__(self, channel, row, time, frame, mfas):
        self.channel = channel
        self.row = row
        self.time = time
        self.frame = frame
        self.mfas = mfas
        self.bip = {}
        self.third = {}
        self.tti = {}
        self.dm = None


class Slice:
    def __init__(self, index):
        self.index = index
        self.clear()

    def clear(self):
        self.contexts = [Context() for _ in range(256)]
        self.levels = [[LevelHalf() for _ in range(LEVELS)] for _ in range(256)]
        self.dm = [DmHalf() for _ in range(256)]
        self.expected = [0] * 256
        self.signature = [[0] * LEVELS for _ in range(256)]
        self.tim_state = [[0] * LEVELS for _ in range(256)]
        self.drop_flag = [0] * 256
        self.drop_count = 0
        self.dm_holding = (0, None)
        self.queue = collections.deque()
        self.took_previous = False
        self.ready = True
        self.alarms = 0
        self.drops = []
        self.applied = []
        self.defect_changes = []
        self.dm_stores = []
        self.toggles = []

    # configuration bits
    def monitored(self, channel, level):
        return (self.expected[channel] >> (112 + level)) & 1

    def tim_enabled(self, channel, level):
        return (self.expected[channel] >> (119 + level)) & 1

    # tap side
    def extract(self, time, channel, data, sof, lane):
        """Advance the channel's position over one word; return its row event or None."""
        context = self.contexts[channel]
        first = 0
        if not context.started:
            if not sof:
                return None
            context.started = True
            context.frame = 1
            context.position = 0
            context.bip_running = 0
            context.bip_previous = 0
            context.bip_two_back = 0
            context.mfas = 0
            first = lane
            sof = False
        position = context.position
        column = position % ROW_BYTES
        if not sof and column >= 14 and column + WORD_BYTES <= ROW_BYTES:
            context.bip_running ^= fold_xor(data)
            context.position = position + WORD_BYTES
            if context.position == FRAME_BYTES:
                context.frame_boundary()
            return None
        event = None
        for index in range(first, WORD_BYTES):
            if sof and index == lane and context.position != 0:
                context.frame_boundary()
            position = context.position
            row, column = divmod(position, ROW_BYTES)
            value = data[index]
            if column >= 14:
                context.bip_running ^= value
            elif row == 0 and column == MFAS_COLUMN - 1:
                context.mfas = value
            else:
                role = BYTE_ROLES.get((row, column))
                if role is not None:
                    if event is None:
                        event = Event(channel, row + 1, time, context.frame, context.mfas)
                    level, kind = role
                    if kind == "bip":
                        event.bip[level] = context.frame >= 3 and value != context.bip_two_back
                    elif kind == "third":
                        event.third[level] = value
                    elif kind == "tti":
                        event.tti[level] = value
                    else:
                        event.dm = value
            context.position = position + 1
            if context.position == FRAME_BYTES:
                context.frame_boundary()
        return event

    def cycle(self, time, word=None):
        """One core cycle at the slice's tap pins; word is (channel, data, sof, lane) or None."""
        depth = len(self.queue)
        take = depth > 0 and not self.took_previous
        event = None
        if word is not None and self.ready:
            event = self.extract(time, *word)
        if take:
            self.apply(self.queue.popleft(), time)
        if event is not None:
            if depth == QUEUE_DEPTH and not take:
                self.drop(event, time)
            else:
                self.queue.append(event)
        self.took_previous = take
        return event

    def idle(self):
        return not self.queue

    def drop(self, event, time):
        self.drop_count = min(self.drop_count + 1, M32)
        self.drop_flag[event.channel] = 1
        self.alarms |= 1 << self.index
        self.drops.append((time, event.channel, event.row))

    # level engine
    def defects(self, channel):
        vector = 0
        for level in range(LEVELS):
            if not self.monitored(channel, level):
                continue
            half = self.levels[channel][level]
            bits = 0
            if half.stat.known:
                bits |= (half.stat.accepted == 7) << 0
                bits |= (half.stat.accepted == 6) << 1
                bits |= (half.stat.accepted == 5) << 2
                if level > 0:
                    bits |= (half.stat.accepted == 0) << 3
            bits |= half.bdi.accepted << 4
            if level > 0:
                bits |= half.biae.accepted << 5
            bits |= (self.tim_state[channel][level] == 3) << 6
            vector |= bits << (8 * level)
        return vector

    def apply(self, event, time):
        channel = event.channel
        before = self.defects(channel)
        for level in range(LEVELS):
            if not self.monitored(channel, level):
                continue
            half = self.levels[channel][level]
            if event.bip.get(level):
                half.near = saturate(half.near)
            if level in event.third:
                value = event.third[level]
                bei = value >> 4
                if 1 <= bei <= 8:
                    half.far = saturate(half.far)
                half.stat.receive(value & 7)
                half.bdi.receive((value >> 3) & 1)
                if level > 0:
                    half.biae.receive(int(bei == 0b1011))
            if level in event.tti:
                k = event.mfas & 63
                if k < 32:
                    if k == 0:
                        self.signature[channel][level] = 0xFFFF
                    self.signature[channel][level] = crc16_byte(
                        self.signature[channel][level], event.tti[level])
                    if k == 31:
                        if self.tim_enabled(channel, level):
                            expected = (self.expected[channel] >> (16 * level)) & 0xFFFF
                            if self.signature[channel][level] != expected:
                                self.tim_state[channel][level] = min(
                                    self.tim_state[channel][level] + 1, 3)
                            else:
                                self.tim_state[channel][level] = 0
                        else:
                            self.tim_state[channel][level] = 0
        if event.dm is not None:
            self.apply_dm(channel, event.dm, event.time)
        after = self.defects(channel)
        if after != before:
            self.alarms |= 1 << (4 + self.index)
            self.defect_changes.append((time, channel))
        self.applied.append((time, event))

    def apply_dm(self, channel, value, time):
        half = self.dm[channel]
        bits = 0
        for level in range(LEVELS):
            bits |= dm_bit(value, level) << level
        if not half.primed:
            half.primed = 1
            half.previous = bits
            return
        toggled = 0
        for level in range(LEVELS):
            if self.monitored(channel, level):
                toggled |= ((bits ^ half.previous) >> level & 1) << level
        half.previous = bits
        if toggled:
            self.toggles.append((time, channel, toggled))
            half.seen |= toggled
            if not half.valid:
                half.valid = 1
                half.mask = toggled
                half.stamp = time
                self.alarms |= 1 << (8 + self.index)
                self.dm_stores.append((time, channel))
            else:
                half.overrun = 1

    # snapshot port
    def snapshot_take(self, channel):
        """Read-and-clear of one channel; returns the entry with bit 252 clear."""
        entry = 0
        saturated = 0
        for level in range(LEVELS):
            half = self.levels[channel][level]
            entry |= half.near << (36 * level)
            entry |= half.far << (36 * level + 18)
            if half.near == COUNTER_MAX or half.far == COUNTER_MAX:
                saturated = 1
            half.near = 0
            half.far = 0
        entry |= self.drop_flag[channel] << 253
        entry |= saturated << 254
        self.drop_flag[channel] = 0
        return entry

    # host side: offsets within the 32 KiB window
    def host_read(self, offset):
        """Returns (data, resp, check_mask, stamp) for one word read."""
        offset &= ~3
        full = M32
        if offset < 0x1000:
            channel, word = offset >> 4, (offset >> 2) & 3
            return (self.expected[channel] >> (32 * word)) & M32, OKAY, full, None
        if offset < 0x2000:
            channel, word = (offset - 0x1000) >> 4, (offset >> 2) & 3
            return (self.running_entry(channel) >> (32 * word)) & M32, OKAY, full, None
        if offset < 0x2800:
            channel, word = (offset - 0x2000) >> 3, (offset >> 2) & 1
            return (self.defects(channel) >> (32 * word)) & M32, OKAY, full, None
        if offset < 0x3000:
            channel, word = (offset - 0x2800) >> 3, (offset >> 2) & 1
            half = self.dm[channel]
            if word == 1:
                if self.dm_holding is None:
                    raise RuntimeError("DM holding word unknown after free-running captures")
                value, stamp = self.dm_holding
                return value, OKAY, full, stamp
            value = half.pack()
            stamp = half.stamp
            self.dm_holding = ((value >> 32) & M32, stamp)
            half.seen = 0
            half.mask = 0
            half.overrun = 0
            half.valid = 0
            return value & M32, OKAY, full, stamp
        if offset == 0x3000:
            return self.drop_count, OKAY, full, None
        if 0x4000 <= offset < 0x8000:
            channel = (offset - 0x4000) >> 6
            entry_index = (offset >> 4) & 3
            word = (offset >> 2) & 3
            value, mask = self.level_entry(channel, entry_index)
            return (value >> (32 * word)) & M32, OKAY, (mask >> (32 * word)) & M32, None
        return 0, SLVERR, full, None

    def host_write(self, offset, data, strobe):
        offset &= ~3
        if offset >= 0x1000:
            return SLVERR
        channel, word = offset >> 4, (offset >> 2) & 3
        entry = self.expected[channel]
        for lane in range(4):
            if strobe >> lane & 1:
                shift = 32 * word + 8 * lane
                entry &= ~(0xFF << shift)
                entry |= ((data >> (8 * lane)) & 0xFF) << shift
        self.expected[channel] = entry & ((1 << 126) - 1)
        return OKAY

    def running_entry(self, channel):
        value = 0
        for level in range(LEVELS):
            value |= self.signature[channel][level] << (16 * level)
            value |= self.tim_state[channel][level] << (112 + 2 * level)
        return value

    def level_entry(self, channel, entry_index):
        """128-bit level-state word and its check mask; the DM half has its time masked."""
        halves = []
        for half_index in (2 * entry_index, 2 * entry_index + 1):
            if half_index < LEVELS:
                half = self.levels[channel][half_index]
                halves.append((half.pack(), (1 << 64) - 1))
            else:
                halves.append((self.dm[channel].pack(), ((1 << 64) - 1) & ~(((1 << 40) - 1) << 23)))
        value = halves[0][0] | halves[1][0] << 64
        mask = halves[0][1] | halves[1][1] << 64
        return value, mask


class Block:
    def __init__(self):
        self.slices = [Slice(index) for index in range(4)]
        self.irq_status = 0
        self.irq_mask = 0
        self.second_count = 0
        self.core_clear()

    def core_clear(self):
        for one in self.slices:
            one.clear()
        self.core_ready = True
        self.snapshots = [[0] * 256 for _ in range(4)]
        self.snapshot_valid = 0
        self.snap_holding = 0

    def cfg_clear(self):
        self.collect_alarms()
        self.irq_status = 0
        self.irq_mask = 0
        self.second_count = 0

    def collect_alarms(self):
        for one in self.slices:
            self.irq_status |= one.alarms
            one.alarms = 0

    def raise_cause(self, bits):
        self.irq_status |= bits

    def second(self):
        """A completed move of every channel of every slice."""
        for index, one in enumerate(self.slices):
            for channel in range(256):
                self.snapshots[index][channel] = one.snapshot_take(channel) | 1 << 252
        self.snapshot_valid = 1
        self.second_count = (self.second_count + 1) & M32
        self.irq_status |= IRQ_SECOND

    def irq(self):
        return int(bool(self.irq_status & self.irq_mask))

    def status(self, core_ready=1, busy=0):
        return core_ready | busy << 1 | self.snapshot_valid << 2

    def read(self, address):
        """Returns (data, resp, check_mask, stamp) for an AXI read."""
        address &= 0x7FFFC
        full = M32
        if address < 0x100:
            registers = {
                0x000: BLOCK_ID,
                0x004: self.status(),
                0x010: self.irq_status,
                0x014: self.irq_mask,
                0x018: self.second_count,
            }
            if address in registers:
                return registers[address], OKAY, full, None
            return 0, SLVERR, full, None
        if SLICE_BASE <= address < SLICE_BASE + 4 * SLICE_SPAN:
            index = (address - SLICE_BASE) // SLICE_SPAN
            data, resp, mask, stamp = self.slices[index].host_read(address % SLICE_SPAN)
            return (data if resp == OKAY else 0), resp, mask, stamp
        if SNAP_BASE <= address < SNAP_BASE + 4 * SNAP_SPAN:
            index = (address - SNAP_BASE) // SNAP_SPAN
            offset = address % SNAP_SPAN
            channel, word = offset >> 5, (offset >> 2) & 7
            if word == 0:
                self.snap_holding = self.snapshots[index][channel]
            return (self.snap_holding >> (32 * word)) & M32, OKAY, full, None
        return 0, SLVERR, full, None

    def write(self, address, data, strobe=0xF):
        address &= 0x7FFFC
        if address < 0x100:
            if address == 0x010:
                self.collect_alarms()
                clear = 0
                for lane in range(4):
                    if strobe >> lane & 1:
                        clear |= data & (0xFF << (8 * lane))
                self.irq_status &= ~clear & IRQ_BITS
                return OKAY
            if address == 0x014:
                value = self.irq_mask
                for lane in range(4):
                    if strobe >> lane & 1:
                        value &= ~(0xFF << (8 * lane))
                        value |= data & (0xFF << (8 * lane))
                self.irq_mask = value & IRQ_BITS
                return OKAY
            return SLVERR
        if SLICE_BASE <= address < SLICE_BASE + 4 * SLICE_SPAN:
            index = (address - SLICE_BASE) // SLICE_SPAN
            return self.slices[index].host_write(address % SLICE_SPAN, data, strobe)
        return SLVERR


def queue_drops(arrivals, cycles):
    """Drops of a slice queue for event arrival cycles (a set) over a number of cycles."""
    depth = 0
    took = False
    drops = []
    peak = 0
    for time in range(cycles):
        take = depth > 0 and not took
        if time in arrivals:
            if depth == QUEUE_DEPTH and not take:
                drops.append(time)
            else:
                depth += 1
        depth -= int(take)
        took = take
        peak = max(peak, depth)
    return drops, peak


# self-test
def _frame_bytes(seed):
    state = seed
    data = bytearray(FRAME_BYTES)
    for index in range(FRAME_BYTES):
        state = (state * 1103515245 + 12345) & M32
        data[index] = state >> 16 & 0xFF
    return data


def _bip_direct(frame):
    value = 0
    for row in range(4):
        for column in range(14, ROW_BYTES):
            value ^= frame[row * ROW_BYTES + column]
    return value


def _run_frames(frames, lane):
    """Feed whole frames through a fresh slice starting at a lane; return the context."""
    one = Slice(0)
    stream = bytes(lane) + b"".join(frames)
    stream += bytes(-len(stream) % WORD_BYTES)
    for word in range(len(stream) // WORD_BYTES):
        data = stream[word * WORD_BYTES:(word + 1) * WORD_BYTES]
        sof = word % WORDS_PER_FRAME == 0 and word < len(frames) * WORDS_PER_FRAME
        one.cycle(word, (0, data, sof, lane))
    return one.contexts[0]


def selftest():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got!r}, expected {expected!r}")

    check("crc16 of 123456789", crc16(b"123456789"), 0x29B1)
    check("crc16 of empty", crc16(b""), 0xFFFF)
    check("fold_xor", fold_xor(bytes([1, 2, 4, 8, 16])), 31)

    frames = [_frame_bytes(seed) for seed in (1, 2, 3)]
    for lane in (0, 19, 31):
        context = _run_frames(frames, lane)
        check(f"frames counted from lane {lane}", context.frame, 4)
        check(f"BIP-8 frame 3 from lane {lane}", context.bip_previous, _bip_direct(frames[2]))
        check(f"BIP-8 frame 2 from lane {lane}", context.bip_two_back, _bip_direct(frames[1]))

    # row events: lane 24 straddles row 3, lane 8 straddles row 2, lane 0 neither
    for lane, expected in ((0, [(2, 119), (3, 239)]), (24, [(2, 120), (3, 239), (3, 240)]),
                           (8, [(2, 119), (2, 120), (3, 239)])):
        one = Slice(0)
        seen = []
        for word in range(260):
            event = one.cycle(word, (5, bytes(32), word == 0, lane))
            if event is not None:
                seen.append((event.row, word))
        check(f"row events from lane {lane}", seen, expected)

    # queue: one event a cycle from empty fills 144 entries after 288 arrivals
    drops, peak = queue_drops(set(range(288)), 400)
    check("queue, 288 arrivals", (len(drops), peak), (0, 144))
    drops, _ = queue_drops(set(range(300)), 400)
    check("queue, 300 arrivals", drops, [288, 290, 292, 294, 296, 298])

    # rated envelope: 160 straddled rows on a 206-cycle calendar peak at 137
    arrivals = set(range(160)) | set(range(206, 366))
    drops, peak = queue_drops(arrivals, 600)
    check("queue, rated aligned burst", (len(drops), peak), (0, 137))
    arrivals = set(range(160)) | set(range(170, 330))
    drops, peak = queue_drops(arrivals, 600)
    check("queue, 170-cycle calendar", (len(drops), peak), (11, 144))

    # the slice's own queue agrees with the plain one
    one = Slice(0)
    for channel in range(160):
        one.contexts[channel].started = True
        one.contexts[channel].frame = 1
        one.contexts[channel].position = 2 * ROW_BYTES - 24
    for time in range(340):
        word = None
        if time < 160:
            word = (time, bytes(32), False, 0)
        elif 170 <= time < 330:
            word = (time - 170, bytes(32), False, 0)
        one.cycle(time, word)
    check("slice queue, 170-cycle calendar", len(one.drops), 11)
    check("slice drop flags", sum(one.drop_flag), 11)

    # repeat counts stay at the acceptance threshold
    held = Filter(3, 2)
    for _ in range(6):
        held.receive(5)
    check("STAT repeat count held", (held.count, held.last, held.accepted), (2, 5, 5))
    held = Filter(5, 3)
    for _ in range(8):
        held.receive(1)
    check("BDI repeat count held", (held.count, held.last, held.accepted), (4, 1, 1))

    # persistency and DM rules on one channel
    one = Slice(1)
    one.expected[0] = 0x7F << 112
    event = Event(0, 3, 10, 1, 0)
    for value in (0x01, 0x01, 0x01, 0x07, 0x07):
        event.third = {1: value}
        one.apply(event, 10)
    half = one.levels[0][1]
    check("STAT 001 accepted", (half.stat.accepted, half.stat.known, half.stat.count), (1, 1, 1))
    event.third = {1: 0x07}
    one.apply(event, 11)
    check("AIS accepted", one.defects(0) >> 8 & 0xFF, 0x01)
    check("defect alarm", one.alarms >> 5 & 1, 1)
    dm_event = Event(0, 2, 100, 1, 0)
    for time, value in ((100, 0x00), (200, 0x80), (300, 0x82)):
        dm_event.dm = value
        dm_event.time = time
        one.apply(dm_event, time)
    dm = one.dm[0]
    check("DM stamp", (dm.stamp, dm.mask, dm.seen, dm.overrun, dm.primed), (200, 0x02, 0x03, 1, 1))
    value, resp, _, stamp = one.host_read(0x2800)
    check("DM capture", (value & 0x7FFFFF, resp, stamp), (0x8183 | 1 << 21 | 1 << 22, 0, 200))
    check("DM cleared", (dm.seen, dm.mask, dm.overrun, dm.valid), (0, 0, 0, 0))

    for line in failures:
        print("SELFTEST FAIL", line)
    print("SELFTEST", "FAIL" if failures else "PASS")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
