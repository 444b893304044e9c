#!/usr/bin/env python3
"""Writes the stimulus and expected results of the model-driven testbench runs."""

import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tcm_model import (  # noqa: E402
    COUNTER_MAX, FRAME_BYTES, IRQ_MISSED, IRQ_SECOND, LEVEL_COLUMNS, LEVELS,
    M32, MFAS_COLUMN, OKAY, PM_TCM_COLUMN, ROW_BYTES, SLICE_BASE, SLICE_SPAN,
    SLVERR, SNAP_BASE, SNAP_SPAN, WORD_BYTES, WORDS_PER_FRAME, Block, crc16, fold_xor)

GENERATOR = "model/make_vectors.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases")

# sections of the bench's vector memory, in 32-bit words
PROG_BASE = 0x00000
PHASE_BASE = 0x10000
CAL_BASE = 0x11000
CHAN_BASE = 0x14000
OH_BASE = 0x15000
LIST_BASE = 0x25000
VEC_WORDS = 0x40000

# program operations, as decoded by the bench
OP_WRITE = 0x01
OP_READ = 0x02
OP_TSTART = 0x03
OP_TWAIT = 0x04
OP_WAIT = 0x05
OP_POLL = 0x06
OP_DM = 0x07
OP_HOLD = 0x08
OP_TICK = 0x09
OP_MARK = 0x0A
OP_SNAPACC = 0x0B
OP_SUMCHK = 0x0C
OP_SNAPEITHER = 0x0D
OP_WAITRST = 0x0E
OP_END = 0x0F
OP_FIGURE = 0x10
OP_IRQPIN = 0x11
OP_DMLOOP = 0x12
OP_LIMIT = 0x13
OP_MOVETIME = 0x14
OP_SNAPTIMED = 0x15
OP_TIMEDDONE = 0x16
OP_BLOCK = 0x17

# phase flags
MEASURE = 1 << 0
CORE_RESET = 1 << 1
CFG_RESET = 1 << 2
FABRIC_RESET = 1 << 3
TICK = 1 << 4

IDLE_SLOT = 0x100
REG_STATUS = 0x004
REG_IRQ_STATUS = 0x010
REG_IRQ_MASK = 0x014
REG_SECOND_COUNT = 0x018

# A core reset drops tap words until the clearing walk has ended.  The model
# drops them for WALK_MODEL cycles after release; no frame start may fall in
# the band around that point, where the exact end of the walk would matter.
WALK_MODEL = 300
WALK_BAND = (150, 450)
# ticks closer than this after a move are certainly missed, ticks further
# apart certainly find the engine idle
TICK_BUSY = 200
TICK_IDLE = 6000
SEGMENT_GAP = 1 << 24


def payload32(key, group):
    value = (group * 0x9E3779B1 + key * 0x85EBCA77) & M32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & M32
    value ^= value >> 12
    return value


def payload_bytes(key, start, count):
    """Payload bytes [start, start+count) of a stream."""
    first = start >> 2
    last = (start + count + 3) >> 2
    data = b"".join(payload32(key, group).to_bytes(4, "little") for group in range(first, last))
    offset = start - (first << 2)
    return data[offset:offset + count]


def slice_address(index, offset):
    return SLICE_BASE + SLICE_SPAN * index + offset


def snap_address(index, channel, word=0):
    return SNAP_BASE + SNAP_SPAN * index + 32 * channel + 4 * word


class FramePlan:
    """Overhead content of one frame."""

    def __init__(self):
        self.mfas = 0
        self.dm = 0
        self.third = [0x01] * LEVELS
        self.tti = [0] * LEVELS
        self.bip_error = [0] * LEVELS


class Stream:
    """Word source of one channel on one tap, built exactly as the bench builds it."""

    def __init__(self, tap, channel, lane, lead, plans, rng):
        self.tap = tap
        self.channel = channel
        self.key = tap * 256 + channel
        self.lane = lane
        self.lead = lead
        self.start = WORD_BYTES * lead + lane
        self.plans = plans
        self.words = 0
        self.overhead = []
        for index, plan in enumerate(plans):
            self.overhead.append(self.frame_overhead(index, plan, rng))

    def frame_bip(self, index):
        start = self.start + index * FRAME_BYTES
        data = payload_bytes(self.key, start, FRAME_BYTES)
        value = 0
        for row in range(4):
            value ^= fold_xor(data[row * ROW_BYTES + 14:(row + 1) * ROW_BYTES])
        return value

    def frame_overhead(self, index, plan, rng):
        table = bytearray(rng.randrange(256) for _ in range(56))
        table[0:6] = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
        table[MFAS_COLUMN - 1] = plan.mfas
        table[14 + PM_TCM_COLUMN - 1] = plan.dm
        bip = self.frame_bip(index - 2) if index >= 2 else None
        for level, (row, tti, bip_column, third) in LEVEL_COLUMNS.items():
            base = (row - 1) * 14
            table[base + tti - 1] = plan.tti[level]
            table[base + third - 1] = plan.third[level]
            if bip is not None:
                table[base + bip_column - 1] = bip ^ plan.bip_error[level]
        return table

    def word(self, index):
        base = WORD_BYTES * index
        data = bytearray(payload_bytes(self.key, base, WORD_BYTES))
        offset = base - self.start
        fast = False
        if offset >= 0:
            column = (offset % FRAME_BYTES) % ROW_BYTES
            fast = column >= 14 and column + 31 < ROW_BYTES
        if not fast:
            for lane in range(WORD_BYTES):
                distance = base + lane - self.start
                if distance < 0:
                    continue
                frame, position = divmod(distance, FRAME_BYTES)
                row, column = divmod(position, ROW_BYTES)
                if column < 14:
                    if frame >= len(self.plans):
                        raise RuntimeError(f"stream {self.tap}/{self.channel} ran past frame {frame}")
                    data[lane] = self.overhead[frame][row * 14 + column]
        sof = index >= self.lead and (index - self.lead) % WORDS_PER_FRAME == 0
        return bytes(data), sof

    def next_word(self):
        data, sof = self.word(self.words)
        self.words += 1
        return data, sof


class Phase:
    def __init__(self, cycles, calendars=None, flags=0, marker=0):
        self.cycles = cycles
        self.calendars = calendars or [None] * 4
        self.flags = flags
        self.marker = marker


class Program:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.block = Block()
        self.ops = []
        self.phases = []
        self.calendar = []
        self.calendar_index = {}
        self.streams = {}
        self.overhead = bytearray()
        self.lists = []
        self.now = 0
        self.segments = []
        self.pending = []
        self.core_ready_at = 0
        self.resets = []
        self.last_move = None

    # file output
    def emit(self, opcode, arg1=0, arg2=0, a=0, b=0, c=0, d=0):
        self.ops.append((opcode << 24 | arg1 << 16 | arg2, a & M32, b & M32, c & M32, d & M32))

    def save(self):
        for (tap, channel), stream in self.streams.items():
            needed = stream.lead + len(stream.plans) * WORDS_PER_FRAME
            if stream.words > needed:
                raise RuntimeError(f"{self.name}: stream {tap}/{channel} overran its plans")
        sections = []
        words = [value for op in self.ops for value in op]
        sections.append((PROG_BASE, words, PHASE_BASE - PROG_BASE))
        words = []
        for phase in self.phases:
            words += [phase.cycles, phase.flags | phase.marker << 8]
            for calendar in phase.calendars:
                if calendar is None:
                    words += [0, 0]
                else:
                    words += [self.calendar_base(calendar), len(calendar)]
        sections.append((PHASE_BASE, words, CAL_BASE - PHASE_BASE))
        sections.append((CAL_BASE, self.calendar, CHAN_BASE - CAL_BASE))
        words = [0] * 4096
        for (tap, channel), stream in self.streams.items():
            index = 4 * (tap * 256 + channel)
            words[index:index + 4] = [stream.lane, stream.lead, stream.overhead_base, len(stream.plans)]
        sections.append((CHAN_BASE, words, OH_BASE - CHAN_BASE))
        padded = self.overhead + bytes(-len(self.overhead) % 4)
        words = [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]
        sections.append((OH_BASE, words, LIST_BASE - OH_BASE))
        sections.append((LIST_BASE, self.lists, VEC_WORDS - LIST_BASE))
        path = os.path.join(OUTPUT, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write(f"// generated by {GENERATOR}: run {self.name}\n")
            for base, values, room in sections:
                if len(values) > room:
                    raise RuntimeError(f"{self.name}: section at {base:#x} holds {len(values)} > {room}")
                if not values:
                    continue
                handle.write(f"@{base:05x}\n")
                for start in range(0, len(values), 8):
                    handle.write(" ".join(f"{v:08x}" for v in values[start:start + 8]) + "\n")
        return path

    def calendar_base(self, calendar):
        key = tuple(calendar)
        if key not in self.calendar_index:
            self.calendar_index[key] = len(self.calendar)
            self.calendar.extend(calendar)
        return self.calendar_index[key]

    # streams
    def add_stream(self, tap, channel, lane, lead, plans):
        stream = Stream(tap, channel, lane, lead, plans, self.rng)
        stream.overhead_base = len(self.overhead)
        for table in stream.overhead:
            self.overhead += table
        self.streams[(tap, channel)] = stream
        return stream

    # host operations
    def write(self, address, data, strobe=0xF, expect=None):
        resp = self.block.write(address, data, strobe) if expect is None else expect
        self.emit(OP_WRITE, a=address, b=data, c=strobe, d=resp)

    def read(self, address, expect=None, mask=M32, resp=None):
        if expect is None:
            self.block.collect_alarms()
            data, model_resp, model_mask, stamp = self.block.read(address)
            if stamp is not None:
                raise RuntimeError("use dm_read for a stamped word")
            expect, mask, resp = data, model_mask & mask, model_resp
        self.emit(OP_READ, a=address, b=expect, c=mask, d=resp if resp is not None else OKAY)

    def read_block(self, address, count, stride=4):
        """Reads of count words from address on, with the expected words in the list."""
        self.block.collect_alarms()
        base = len(self.lists)
        for index in range(count):
            data, resp, mask, stamp = self.block.read(address + stride * index)
            if resp != OKAY or stamp is not None:
                raise RuntimeError(f"{self.name}: block read of {address + stride * index:#x} is not a plain word")
            self.lists += [data, mask]
        self.emit(OP_BLOCK, 0, stride, address, base, count)

    def poll(self, address, value, mask, timeout):
        self.emit(OP_POLL, a=address, b=value, c=mask, d=timeout)

    def wait(self, cycles):
        self.emit(OP_WAIT, a=cycles)
        self.idle(cycles)

    def mark(self, value):
        self.emit(OP_MARK, a=value)

    def limit(self, cycles):
        self.emit(OP_LIMIT, a=cycles)

    def stamp_fields(self, stamp):
        """(segment, relative cycle) of a model time."""
        for index in range(len(self.segments) - 1, -1, -1):
            if stamp >= self.segments[index]:
                return index, stamp - self.segments[index]
        raise RuntimeError("stamp before the first segment")

    def dm_read(self, index, channel):
        one = self.block.slices[index]
        half = one.dm[channel]
        value = half.pack()
        stamp = half.stamp
        address = slice_address(index, 0x2800 + 8 * channel)
        data, resp, _, _ = self.block.read(address)
        assert data == value & M32 and resp == OKAY
        segment, relative = (0, 0) if stamp is None else self.stamp_fields(stamp)
        self.emit(OP_DM, segment, int(stamp is not None), address,
                  value & M32, value >> 32, relative)

    def hold_read(self, index, channel):
        one = self.block.slices[index]
        value, stamp = one.dm_holding
        address = slice_address(index, 0x2800 + 8 * channel + 4)
        segment, relative = (0, 0) if stamp is None else self.stamp_fields(stamp)
        self.emit(OP_HOLD, segment, int(stamp is not None), address, 0, value, relative)

    def snapshot_entry(self, index, channel):
        """All eight words of a snapshot entry."""
        for word in range(8):
            self.read(snap_address(index, channel, word))

    def level_state(self, index, channel):
        for entry in range(4):
            for word in range(4):
                self.read(slice_address(index, 0x4000 + 64 * channel + 16 * entry + 4 * word))

    def running(self, index, channel):
        for word in range(4):
            self.read(slice_address(index, 0x1000 + 16 * channel + 4 * word))

    def defects(self, index, channel):
        for word in range(2):
            self.read(slice_address(index, 0x2000 + 8 * channel + 4 * word))

    def configure(self, index, channel, monitored, tim, signatures):
        entry = 0
        for level in range(LEVELS):
            entry |= (signatures[level] & 0xFFFF) << (16 * level)
        entry |= (monitored & 0x7F) << 112 | (tim & 0x7F) << 119
        for word in range(4):
            self.write(slice_address(index, 16 * channel + 4 * word), (entry >> (32 * word)) & M32)

    def check_irq(self, clear=True):
        self.block.collect_alarms()
        self.read(REG_IRQ_STATUS)
        self.emit(OP_IRQPIN, a=self.block.irq())
        if clear:
            self.write(REG_IRQ_STATUS, M32)

    def tick(self, timeout=20000):
        """A tick at a quiet moment; waits for the move to finish."""
        self.block.collect_alarms()
        self.write(REG_IRQ_STATUS, IRQ_SECOND)
        self.emit(OP_TICK)
        self.poll(REG_IRQ_STATUS, IRQ_SECOND, IRQ_SECOND, timeout)
        self.block.second()
        self.last_move = None

    def start(self, mask=0):
        self.poll(REG_STATUS, 1, 1, 3000)
        self.read(0x000)
        self.read(REG_STATUS)
        if mask:
            self.write(REG_IRQ_MASK, mask)

    def end(self):
        self.emit(OP_END)

    # traffic
    def idle(self, cycles):
        for _ in range(cycles):
            for one in self.block.slices:
                one.cycle(self.now)
            self.now += 1

    def traffic_start(self, phases):
        first = len(self.phases)
        self.phases += phases
        self.now += SEGMENT_GAP
        self.segments.append(self.now)
        self.emit(OP_TSTART, len(self.segments) - 1, 0, first, len(phases))
        self.pending = list(phases)

    def advance(self, count=None):
        """Simulate the next count pending phases (all by default)."""
        count = len(self.pending) if count is None else count
        for phase in self.pending[:count]:
            self.run_phase(phase)
        self.pending = self.pending[count:]

    def traffic_wait(self):
        self.advance()
        self.emit(OP_TWAIT)

    def traffic(self, phases):
        self.traffic_start(phases)
        self.traffic_wait()

    def run_phase(self, phase):
        positions = [0] * 4
        if phase.flags & CORE_RESET:
            self.block.core_clear()
            for one in self.block.slices:
                one.ready = False
            self.core_ready_at = self.now + phase.cycles + WALK_MODEL
            self.resets.append(self.now + phase.cycles)
            self.last_move = None
        for cycle in range(phase.cycles):
            if cycle == 0 and phase.flags & TICK:
                self.phase_tick(phase.marker != 0)
            ready = self.now >= self.core_ready_at and not phase.flags & CORE_RESET
            for tap in range(4):
                one = self.block.slices[tap]
                one.ready = ready
                calendar = phase.calendars[tap]
                word = None
                if calendar is not None:
                    slot = calendar[positions[tap]]
                    positions[tap] = (positions[tap] + 1) % len(calendar)
                    if slot != IDLE_SLOT:
                        stream = self.streams[(tap, slot)]
                        data, sof = stream.next_word()
                        if sof and self.resets:
                            since = self.now - self.resets[-1]
                            if WALK_BAND[0] <= since <= WALK_BAND[1]:
                                raise RuntimeError(
                                    f"{self.name}: frame start of {tap}/{slot} {since} cycles after a core reset")
                        word = (slot, data, sof, stream.lane)
                one.cycle(self.now, word)
            self.now += 1

    def phase_tick(self, settled):
        """A tick from the traffic thread; settled means the host saw the last move end."""
        ready = self.now >= self.core_ready_at
        if settled:
            self.last_move = None
        if self.last_move is not None and self.now - self.last_move < TICK_IDLE:
            if self.now - self.last_move >= TICK_BUSY:
                raise RuntimeError(f"{self.name}: tick {self.now - self.last_move} cycles after a move")
            self.block.raise_cause(IRQ_MISSED)
            return
        if not ready:
            self.block.raise_cause(IRQ_MISSED)
            return
        self.block.second()
        self.last_move = self.now

    def figure_line(self):
        self.emit(OP_FIGURE)


# frame plans
def steady_plans(count, mfas_start=0, stat=0x01):
    plans = []
    for index in range(count):
        plan = FramePlan()
        plan.mfas = (mfas_start + index) & 0xFF
        plan.third = [stat] * LEVELS
        plans.append(plan)
    return plans


def random_plans(rng, count, mfas_start):
    plans = []
    stat = [0x01] * LEVELS
    bdi = [0] * LEVELS
    dm = rng.randrange(256) & 0xFE
    for index in range(count):
        plan = FramePlan()
        plan.mfas = (mfas_start + index) & 0xFF
        if rng.random() < 0.35:
            dm ^= 1 << rng.randrange(1, 8)
        plan.dm = dm
        for level in range(LEVELS):
            if rng.random() < 0.2:
                stat[level] = rng.randrange(8)
            if rng.random() < 0.15:
                bdi[level] ^= 1
            roll = rng.random()
            if roll < 0.55:
                bei = 0
            elif roll < 0.88:
                bei = rng.randrange(1, 9)
            elif roll < 0.94:
                bei = 0b1011
            else:
                bei = rng.randrange(9, 16)
            plan.third[level] = bei << 4 | bdi[level] << 3 | stat[level]
            plan.tti[level] = rng.randrange(256)
            if rng.random() < 0.5:
                plan.bip_error[level] = rng.randrange(1, 256)
        plans.append(plan)
    return plans


def frames_for(words, lead):
    return (lead + words) // WORDS_PER_FRAME + 2



def set_monitoring(program, tap, channel, monitored):
    """Rewrite the monitored bits of one channel with a single strobed byte."""
    entry = program.block.slices[tap].expected[channel]
    lane = (monitored & 0x7F) | ((entry >> 119) & 1) << 7
    program.write(slice_address(tap, 16 * channel + 12), lane << 16, 0x4)


def snap_accumulate(program, sums, index, tap, channel):
    entry = program.block.snapshots[tap][channel]
    program.emit(OP_SNAPACC, a=snap_address(tap, channel), b=index)
    for counter in range(14):
        sums[index][counter] += (entry >> (18 * counter)) & COUNTER_MAX
    sums[index][14] |= (entry >> 252) & 7


def sum_checks(program, sums):
    for index, values in sums.items():
        for counter, value in enumerate(values):
            program.emit(OP_SUMCHK, b=index, c=counter, d=value)


def alarm_times(program):
    times = []
    for one in program.block.slices:
        times += [time for time, _, _ in one.drops]
        times += [time for time, _ in one.defect_changes]
        times += [time for time, _ in one.dm_stores]
    return times


def require_quiet(program, start, end, what):
    for time in alarm_times(program):
        if start <= time <= end:
            raise RuntimeError(f"{program.name}: interrupt cause {time - start} cycles into the quiet band of {what}")


# runs
def run_workload():
    program = Program("workload", 11)
    rng = program.rng
    program.limit(200000)
    program.start(mask=0x3FFF)
    # about 250 row events per slice, well beyond the queue's 144 entries
    window = 48000
    shares = [4, 3, 2, 2, 2] + [1] * 11
    calendars = []
    chosen = []
    for tap in range(4):
        channels = rng.sample(range(256), len(shares))
        slots = [channel for channel, share in zip(channels, shares) for _ in range(share)]
        rng.shuffle(slots)
        calendars.append(slots)
        # Rows 2 and 4 start 16 lanes after rows 1 and 3, so sixteen start
        # lanes that differ modulo 16 put a row start in every lane.
        lanes = [lane + 16 * rng.randrange(2) for lane in rng.sample(range(16), 16)]
        for channel, share, lane in zip(channels, shares, lanes):
            lead = rng.choice([0, 0, 0, 5, 37, 300])
            count = frames_for(window * share // len(slots) + 1, lead)
            mfas = rng.choice([0, 20, 26, 28, rng.randrange(256)])
            program.add_stream(tap, channel, lane, lead, random_plans(rng, count, mfas))
            monitored = 0x7F if rng.random() < 0.6 else rng.randrange(128)
            tim = rng.randrange(128)
            program.configure(tap, channel, monitored, tim, [rng.randrange(65536) for _ in range(LEVELS)])
            chosen.append((tap, channel))
    program.read(REG_IRQ_STATUS)
    program.traffic([Phase(window, calendars, MEASURE)])
    program.figure_line()
    program.wait(600)
    program.check_irq()
    for tap in range(4):
        program.read(slice_address(tap, 0x3000))
    for tap, channel in chosen:
        program.defects(tap, channel)
        program.dm_read(tap, channel)
    for tap, channel in chosen[::4]:
        program.hold_read(tap, channel)
        program.running(tap, channel)
    for tap, channel in chosen[1::8]:
        program.level_state(tap, channel)
    program.tick()
    program.read(REG_SECOND_COUNT)
    program.read(REG_STATUS)
    for tap, channel in chosen:
        program.snapshot_entry(tap, channel)
    program.check_irq()
    program.end()
    return program


def burst_plans(rng):
    """One frame whose overhead differs from level to level."""
    plan = FramePlan()
    plan.mfas = rng.choice([rng.randrange(32), 31, rng.randrange(256)])
    plan.dm = rng.randrange(256)
    for level in range(LEVELS):
        roll = rng.random()
        if roll < 0.25:
            bei = 0
        elif roll < 0.6:
            bei = rng.randrange(1, 9)
        elif roll < 0.8:
            bei = 0b1011
        else:
            bei = rng.choice([9, 10, 12, 13, 14, 15])
        plan.third[level] = bei << 4 | rng.randrange(2) << 3 | rng.randrange(8)
        plan.tti[level] = rng.randrange(256)
    return [plan]


def run_envelope():
    """160 aligned ODU0 channels per slice with row 2 straddled, then pairs beyond the envelope."""
    program = Program("envelope", 12)
    rng = program.rng
    program.limit(400000)
    program.start(mask=0x000F)
    # Row 2 starts 16 lanes on, at lane 24, 21, 27 or 28 of word 119, so
    # word 119 holds at least column 4 and word 120 the rest.
    lanes = [8, 5, 11, 12]
    # 206 is the rated calendar and 170 loses eleven events.  190 loses one,
    # and slice 3 runs one cycle behind slice 2, so the two lone drops fall
    # on opposite core edges within a cfg_clk cycle.
    periods = [206, 170, 190, 190]
    delays = [0, 0, 0, 1]
    # Channels beyond the envelope send words 119 and 120 back to back right
    # after the second round, while the queue is full, so each of them loses
    # one of its two events.  Slice 2 keeps its lone drop.
    extra = [16, 16, 0, 16]
    members = []
    extras = []
    for tap in range(4):
        channels = rng.sample(range(256), 160 + extra[tap])
        members.append(channels[:160])
        extras.append(channels[160:])
        for channel in channels:
            program.add_stream(tap, channel, lanes[tap], 0, burst_plans(rng))
            monitored = 0x7F if rng.random() < 0.85 else rng.randrange(128)
            word = rng.randrange(1 << 16) | monitored << 16 | rng.randrange(128) << 23
            program.write(slice_address(tap, 16 * channel + 12), word)
    longest = max(len(members[tap]) + len(extras[tap]) for tap in range(4))
    prefill = []
    burst = []
    for tap in range(4):
        order = members[tap] + extras[tap]
        rng.shuffle(order)
        prefill.append(order + [IDLE_SLOT] * (longest - len(order)))
        order = list(members[tap])
        rng.shuffle(order)
        first = [IDLE_SLOT] * delays[tap] + order
        first += [IDLE_SLOT] * (periods[tap] - len(first))
        second = [IDLE_SLOT] * delays[tap] + order
        for channel in extras[tap]:
            second += [channel, channel]
        slots = first + second
        if len(slots) > 2 * max(periods):
            raise RuntimeError(f"envelope: burst calendar of slice {tap} is too long")
        burst.append(slots + [IDLE_SLOT] * (2 * max(periods) - len(slots)))
    program.traffic([Phase(longest * 119, prefill), Phase(2 * max(periods), burst), Phase(400)])

    drops = [program.block.slices[tap].drops for tap in range(4)]
    counts = [len(one) for one in drops]
    if counts[1:3] != [11 + extra[1], 1] or counts[0] == 0 or counts[3] < 2:
        raise RuntimeError(f"envelope: drops {counts} are not as planned")
    if {channel for _, channel, _ in drops[0]} & set(members[0]):
        raise RuntimeError("envelope: the rated calendar of slice 0 loses an event")
    for tap in range(4):
        if len({channel for _, channel, _ in drops[tap]}) != counts[tap]:
            raise RuntimeError(f"envelope: a channel of slice {tap} loses two events")
    lone = [drops[tap][0][0] for tap in (2, 3)]
    if (lone[1] - lone[0]) % 2 != 1:
        raise RuntimeError("envelope: the lone drops fall on the same core edge")
    program.wait(200)
    program.check_irq()
    for tap in range(4):
        program.read(slice_address(tap, 0x3000))

    # TCM4 to TCM6, the lower DM word and the running signatures of every channel
    for tap in range(4):
        for channel in sorted(members[tap] + extras[tap]):
            program.read_block(slice_address(tap, 0x4000 + 64 * channel + 32), 7)
            program.read_block(slice_address(tap, 0x1000 + 16 * channel + 8), 2)

    # dropped flags over two seconds, on every channel
    for _ in range(2):
        program.tick()
        for tap in range(4):
            for channel in range(256):
                program.read_block(snap_address(tap, channel), 2, stride=28)
    for tap in range(4):
        program.read(slice_address(tap, 0x3000))
    program.check_irq()
    program.end()
    return program


def defect_plans(count, offset, tim_bytes):
    """Frames that raise every defect by frame 5 and clear them all by frame 11.

    STAT takes a defect code in frames 2 to 5 and 001 from frame 6, BDI is 1
    in frames 1 to 5 on PM, TCM4 and TCM6, and BEI is 1011 in frames 2 to 5 on
    PM, TCM3 and TCM5.  MFAS makes three TTI windows of one byte (frames 1 to
    3), then a window of frames 4 and 5, then one of frames 6 to 11 that
    skips k = 3 to 16 and passes k = 40.
    """
    codes = [0x7, 0x6, 0x5, 0x0]
    mfas_sequence = [31, 31, 31, 0, 31, 0, 1, 2, 40, 17, 31, 33, 34]
    plans = []
    for index in range(count):
        plan = FramePlan()
        number = index + 1
        plan.mfas = mfas_sequence[index % len(mfas_sequence)]
        for level in range(LEVELS):
            stat = 0x01
            if 2 <= number <= 5:
                stat = codes[(offset + level) % 4]
                if level == 0 and stat == 0x0:
                    stat = 0x7
            bdi = 1 if number <= 5 and level in (0, 4, 6) else 0
            bei = 0
            if 2 <= number <= 5 and level in (0, 3, 5):
                bei = 0b1011
            elif number >= 3 and (number + level) % 3 == 0:
                bei = (number + level) % 8 + 1
            plan.third[level] = bei << 4 | bdi << 3 | stat
            plan.tti[level] = tim_bytes[index][level]
            if number >= 3 and (number * 7 + level) % 4 == 0:
                plan.bip_error[level] = 1 << ((number + level) % 8)
        plans.append(plan)
    return plans


def run_levels():
    """Defects raised and cleared, straddled rows, BEI 1011, TTI and DM rules."""
    program = Program("levels", 13)
    rng = program.rng
    program.limit(200000)
    program.start(mask=0x0FF0)
    lanes = [[0, 5], [8, 12], [16, 21], [24, 31]]
    channels = [[3, 200], [64, 65], [17, 130], [255, 254]]
    frames = 13
    signatures = {}
    for tap in range(4):
        for slot in range(2):
            channel = channels[tap][slot]
            tim = [[rng.randrange(256) for _ in range(LEVELS)] for _ in range(frames)]
            plans = defect_plans(frames, tap + slot, tim)
            # DM: TCM3 toggles in frame 3 and PM in frame 4 (overrun), TCM5 in
            # frames 7 and 9; bit 8 of the byte is unused and held at 1
            bits = 0
            for index, plan in enumerate(plans):
                number = index + 1
                if number == 3:
                    bits ^= 0x20
                if number == 4:
                    bits ^= 0x02
                if number in (7, 9):
                    bits ^= 0x08
                plan.dm = bits | 0x01
            program.add_stream(tap, channel, lanes[tap][slot], 0, plans)
            # the window of frames 6 to 11 (k = 0, 1, 2, 17, 31) matches
            signatures[(tap, channel)] = [
                crc16(bytes(tim[index][level] for index in (5, 6, 7, 9, 10))) for level in range(LEVELS)]
    unmonitored = {(0, 200): 0x7F & ~0x05, (2, 130): 0x7F & ~0x40}
    for tap in range(4):
        for channel in channels[tap]:
            monitored = unmonitored.get((tap, channel), 0x7F)
            program.configure(tap, channel, monitored, 0x7F, signatures[(tap, channel)])
    word3 = program.block.slices[0].expected[3] >> 96
    program.write(slice_address(0, 16 * 3 + 12), word3 | 0xC000_0000, 0x8)
    program.read(slice_address(0, 16 * 3 + 12))
    program.write(slice_address(0, 16 * 3 + 4), 0xA5A5_5A5A, 0x6)
    program.read(slice_address(0, 16 * 3 + 4))
    program.configure(0, 3, 0x7F, 0x7F, signatures[(0, 3)])

    calendars = [[channels[tap][0], channels[tap][1]] for tap in range(4)]
    first = 2 * (5 * WORDS_PER_FRAME + 60)
    program.traffic([Phase(first, calendars)])
    program.wait(300)
    program.check_irq()
    for tap in range(4):
        for channel in channels[tap]:
            program.defects(tap, channel)
            program.running(tap, channel)
            program.level_state(tap, channel)
    program.dm_read(0, 3)
    program.hold_read(0, 3)
    program.dm_read(1, 64)
    program.hold_read(1, 65)
    program.hold_read(1, 200)
    program.dm_read(0, 200)

    # TCM1 of one channel leaves monitoring, PM of another joins
    set_monitoring(program, 1, 65, 0x7F & ~0x02)
    set_monitoring(program, 0, 200, 0x7F & ~0x04)

    second = 2 * (11 * WORDS_PER_FRAME + 260) - first
    program.traffic([Phase(second, calendars)])
    program.wait(300)
    program.check_irq()
    for tap in range(4):
        for channel in channels[tap]:
            program.defects(tap, channel)
            program.running(tap, channel)
            program.level_state(tap, channel)
            program.dm_read(tap, channel)
    program.hold_read(3, 0)
    program.write(slice_address(0, 0x1000 + 16 * 3), 0, expect=SLVERR)
    program.write(slice_address(0, 0x2000), 0, expect=SLVERR)
    program.write(slice_address(0, 0x2800), 0, expect=SLVERR)
    program.write(slice_address(0, 0x3000), 0, expect=SLVERR)
    program.write(slice_address(0, 0x4000), 0, expect=SLVERR)
    program.write(snap_address(0, 3), 0, expect=SLVERR)
    program.read(slice_address(0, 0x3004), expect=0, resp=SLVERR)
    program.read(slice_address(3, 0x3FFC), expect=0, resp=SLVERR)
    program.read(0x00008, expect=0, resp=SLVERR)
    program.read(0x000FC, expect=0, resp=SLVERR)
    program.read(0x00100, expect=0, resp=SLVERR)
    program.read(0x48000, expect=0, resp=SLVERR)
    program.read(0x7FFFC, expect=0, resp=SLVERR)
    program.write(0x00000, 0, expect=SLVERR)
    program.write(REG_STATUS, 0, expect=SLVERR)
    program.write(REG_SECOND_COUNT, 0, expect=SLVERR)
    program.write(REG_IRQ_MASK, 0xFFFF_FFFF, 0x2)
    program.read(REG_IRQ_MASK)
    program.write(REG_IRQ_MASK, 0x0000_0FF0)
    program.read(0x00003 | REG_IRQ_MASK)
    program.read(slice_address(0, 0x4000 + 64 * 3 + 2))
    program.tick()
    for tap in range(4):
        for channel in channels[tap]:
            program.snapshot_entry(tap, channel)
    program.read(snap_address(2, 9, 3))
    program.block.collect_alarms()
    program.block.raise_cause(0)
    program.read(REG_IRQ_STATUS)
    program.write(REG_IRQ_STATUS, M32, 0x2)
    program.read(REG_IRQ_STATUS)
    program.write(REG_IRQ_STATUS, M32, 0x1)
    program.read(REG_IRQ_STATUS)
    program.end()
    return program


def error_plans(rng, count, mfas_start=0):
    """Steady STAT and BDI, no DM toggles, errors in BIP-8 and BEI."""
    plans = []
    for index in range(count):
        plan = FramePlan()
        plan.mfas = (mfas_start + index) & 0xFF
        for level in range(LEVELS):
            bei = rng.randrange(0, 9)
            plan.third[level] = bei << 4 | 0x01
            plan.tti[level] = rng.randrange(256)
            if index >= 2:
                plan.bip_error[level] = rng.choice([0, 0, 1, 0x80, rng.randrange(256)])
        plans.append(plan)
    return plans


def run_snapshot():
    """Seconds moved against traffic, reads against the move, DM captures against the engine."""
    program = Program("snapshot", 14)
    rng = program.rng
    program.limit(300000)
    program.start(mask=0x3000)
    groups = {0: [10, 11, 12, 200], 1: [0, 255], 2: [7, 8, 9], 3: [100, 101, 102, 103]}
    tracked = []
    calendars = []
    busy_cycles = 12000
    quiet_cycles = 2500
    timed_cycles = 17 * 480
    for tap, channels in groups.items():
        slots = list(channels) + [IDLE_SLOT]
        calendars.append(slots)
        for channel in channels:
            words = (busy_cycles + quiet_cycles) // len(slots) + 2
            if (tap, channel) == (0, 200):
                words += timed_cycles
            program.add_stream(tap, channel, rng.randrange(32), rng.choice([0, 9]),
                               error_plans(rng, frames_for(words, 9)))
            program.configure(tap, channel, 0x7F, 0, [0] * LEVELS)
            tracked.append((tap, channel))
    dm_tap, dm_channel = 2, 50
    plans = steady_plans(12)
    bits = 0x40
    for index, plan in enumerate(plans):
        if index + 1 in (3, 5, 7, 9):
            bits ^= 0x80 if index + 1 != 7 else 0x90
        plan.dm = bits
    program.add_stream(dm_tap, dm_channel, 9, 0, plans)
    program.configure(dm_tap, dm_channel, 0x7F, 0, [0] * LEVELS)

    # ticks while errors arrive: the move of channel c and its events meet
    # in any order, so only the sum over the seconds is exact
    sums = {index: [0] * 15 for index in range(len(tracked))}
    program.traffic_start([Phase(2500, calendars), Phase(10, calendars, TICK),
                           Phase(5490, calendars, TICK), Phase(4000, calendars, TICK, marker=1)])
    program.advance(3)
    program.poll(REG_SECOND_COUNT, 1, M32, 20000)
    for tap, channels in groups.items():
        program.read(slice_address(tap, 16 * channels[0] + 12))
        program.read(slice_address(tap, 0x2000 + 8 * channels[-1]))
    for index, (tap, channel) in enumerate(tracked):
        snap_accumulate(program, sums, index, tap, channel)
    program.mark(1)
    program.traffic_wait()
    program.poll(REG_SECOND_COUNT, 2, M32, 20000)
    for index, (tap, channel) in enumerate(tracked):
        snap_accumulate(program, sums, index, tap, channel)
    program.wait(400)
    program.tick()
    for index, (tap, channel) in enumerate(tracked):
        snap_accumulate(program, sums, index, tap, channel)
    sum_checks(program, sums)
    program.read(REG_SECOND_COUNT)
    program.check_irq()

    # a move while the host reads: each entry is wholly old or wholly new
    old = {key: program.block.snapshots[key[0]][key[1]] for key in tracked}
    program.traffic([Phase(quiet_cycles, calendars)])
    program.wait(400)
    program.block.collect_alarms()
    program.write(REG_IRQ_STATUS, IRQ_SECOND)
    program.block.second()
    program.emit(OP_TICK)
    for tap, channel in sorted(tracked, key=lambda key: key[1]):
        base = len(program.lists)
        for value in (old[(tap, channel)], program.block.snapshots[tap][channel]):
            program.lists += [(value >> (32 * word)) & M32 for word in range(8)]
        program.emit(OP_SNAPEITHER, a=snap_address(tap, channel), b=base, c=base + 8)
    program.poll(REG_IRQ_STATUS, IRQ_SECOND, IRQ_SECOND, 20000)
    for tap, channel in tracked[::3]:
        program.snapshot_entry(tap, channel)
    program.read(REG_SECOND_COUNT)

    # word-0 reads aimed at the engine's move of one channel, swept across it;
    # the bench times one move first and assumes an even walk
    program.write(REG_IRQ_STATUS, IRQ_SECOND)
    program.block.second()
    program.emit(OP_TICK)
    program.emit(OP_MOVETIME)
    program.poll(REG_IRQ_STATUS, IRQ_SECOND, IRQ_SECOND, 20000)
    target_tap, target_channel = 0, 200
    target_calendar = [[target_channel], None, None, None]
    for offset in range(-28, 5, 2):
        before = program.block.snapshots[target_tap][target_channel]
        program.traffic([Phase(480, target_calendar)])
        program.wait(300)
        program.block.collect_alarms()
        program.write(REG_IRQ_STATUS, IRQ_SECOND)
        program.block.second()
        after = program.block.snapshots[target_tap][target_channel]
        if after == before:
            raise RuntimeError("snapshot: a timed read would not tell the entries apart")
        base = len(program.lists)
        for value in (before, after):
            program.lists += [(value >> (32 * word)) & M32 for word in range(8)]
        program.emit(OP_TICK)
        program.emit(OP_SNAPTIMED, a=snap_address(target_tap, target_channel), b=base, c=base + 8, d=offset)
        program.poll(REG_IRQ_STATUS, IRQ_SECOND, IRQ_SECOND, 20000)
    program.emit(OP_TIMEDDONE)

    # DM captures in a loop while the engine stores toggles
    dm_calendar = [None, None, [dm_channel], None]
    start = len(program.block.slices[dm_tap].toggles)
    program.traffic_start([Phase(10 * WORDS_PER_FRAME, dm_calendar)])
    program.advance()
    toggles = [entry for entry in program.block.slices[dm_tap].toggles[start:] if entry[1] == dm_channel]
    base = len(program.lists)
    for time, _, mask in toggles:
        segment, relative = program.stamp_fields(time)
        program.lists += [relative, mask]
    program.emit(OP_DMLOOP, len(program.segments) - 1, 0,
                 slice_address(dm_tap, 0x2800 + 8 * dm_channel), base, len(toggles))
    program.emit(OP_TWAIT)
    half = program.block.slices[dm_tap].dm[dm_channel]
    half.seen = half.mask = half.overrun = half.valid = 0
    half.stamp = toggles[-1][0]
    program.block.slices[dm_tap].dm_holding = None
    program.wait(300)
    program.dm_read(dm_tap, dm_channel)
    program.check_irq()
    program.end()
    return program


def run_reset_alone():
    """Each reset alone in mid-traffic, with an access or a word in the first cycle after it."""
    program = Program("reset_alone", 15)
    rng = program.rng
    program.limit(200000)
    program.start(mask=0x3FFF)
    groups = {0: [1, 2, 3], 1: [40, 41], 2: [90, 91, 92], 3: [180, 181]}
    # probes: frame starts during the core reset, in its first cycle after
    # release, in the clearing walk and after it; a probe that starts one
    # frame early or late shows in its far-end counts and DM toggles
    probes = {"reset": (1, 60), "first": (1, 61), "walk": (0, 70), "late": (0, 71)}
    calendars = []
    before = []
    steady = []
    for tap, channels in groups.items():
        members = list(channels) + [channel for probe_tap, channel in probes.values() if probe_tap == tap]
        calendars.append(members + [IDLE_SLOT])
        before.append(list(channels) + [IDLE_SLOT])
        for channel in channels:
            program.add_stream(tap, channel, rng.randrange(32), rng.choice([0, 3]),
                               error_plans(rng, frames_for(20000 // len(calendars[-1]), 3)))
            program.configure(tap, channel, 0x7F, 0, [0] * LEVELS)
            steady.append((tap, channel))
    for tap, channel in probes.values():
        plans = steady_plans(10)
        for plan in plans:
            plan.third = [0x21] * LEVELS
        plans[1].dm = 0x80
        program.add_stream(tap, channel, 19, 0, plans)

    reset_cycles = 20
    walk_calendar = [IDLE_SLOT] * 1350
    walk_calendar[50] = probes["walk"][1]
    walk_calendar[550] = probes["late"][1]
    first_calendar = [IDLE_SLOT] * 50
    first_calendar[0] = probes["first"][1]
    reset_calendar = [IDLE_SLOT] * reset_cycles
    reset_calendar[7] = probes["reset"][1]
    phases = [
        Phase(10, before),
        Phase(4000, before, TICK),
        Phase(reset_cycles, [None, reset_calendar, None, None], CORE_RESET),
        Phase(50, [None, first_calendar, None, None]),
        Phase(1350, [walk_calendar, None, None, None], TICK),
        Phase(6000, calendars, marker=1),
    ]
    program.traffic_start(phases)
    program.advance(2)
    program.block.collect_alarms()
    program.advance(3)
    for one in program.block.slices:
        if one.applied:
            raise RuntimeError("reset_alone: an event before the host had configured again")
    program.emit(OP_WAITRST, 0)
    program.read(slice_address(2, 16 * 90), expect=0, resp=SLVERR)
    program.read(snap_address(0, 1), expect=0, resp=SLVERR)
    program.read(REG_STATUS, expect=0)
    program.read(slice_address(3, 0x3000), expect=0, resp=SLVERR)
    program.poll(REG_STATUS, 1, 1, 3000)
    program.read(REG_STATUS)
    program.block.collect_alarms()
    program.read(REG_IRQ_STATUS)
    program.read(REG_IRQ_MASK)
    program.read(REG_SECOND_COUNT)
    for tap in range(4):
        program.read(slice_address(tap, 0x3000))
    program.read(slice_address(0, 16 * 1 + 12))
    program.read(slice_address(2, 0x4000 + 64 * 91))
    program.read(snap_address(3, 180, 7))
    for tap, channel in steady:
        program.configure(tap, channel, 0x7F, 0, [0] * LEVELS)
    for tap, channel in probes.values():
        program.configure(tap, channel, 0x7F, 0, [0] * LEVELS)
    program.mark(1)
    program.advance(1)
    program.emit(OP_TWAIT)
    program.write(REG_IRQ_STATUS, M32)

    # cfg reset alone: the slave and the cfg_clk registers clear, monitoring goes on
    phases = [
        Phase(3000, calendars),
        Phase(24, calendars, CFG_RESET),
        Phase(3000, calendars),
        Phase(6, calendars, FABRIC_RESET, marker=2),
        Phase(3000, calendars),
    ]
    program.traffic_start(phases)
    start = program.now
    program.advance(2)
    reset_end = program.now
    program.block.cfg_clear()
    program.emit(OP_WAITRST, 1)
    program.read(0x000)
    program.read(REG_IRQ_STATUS)
    program.read(REG_IRQ_MASK)
    program.read(REG_SECOND_COUNT)
    program.read(slice_address(1, 16 * 40 + 12))
    program.write(REG_IRQ_MASK, 0x3FFF)
    program.mark(2)
    program.advance(1)
    require_quiet(program, start + 2700, reset_end + 300, "the cfg reset")

    # fabric reset alone: only the through bus clears
    program.advance(1)
    program.emit(OP_WAITRST, 2)
    program.read(REG_STATUS)
    program.traffic_wait()
    program.wait(400)
    program.check_irq()
    program.tick()
    program.read(REG_SECOND_COUNT)
    for tap, channel in steady:
        program.snapshot_entry(tap, channel)
        program.defects(tap, channel)
    for tap, channel in probes.values():
        program.read(snap_address(tap, channel, 0))
        program.read(snap_address(tap, channel, 1))
        program.dm_read(tap, channel)
        program.read(slice_address(tap, 0x4000 + 64 * channel + 48 + 8))
        program.read(slice_address(tap, 0x4000 + 64 * channel + 48 + 12))
    program.check_irq()
    program.end()
    return program


RUNS = {
    "workload": run_workload,
    "reset_alone": run_reset_alone,
    "envelope": run_envelope,
    "levels": run_levels,
    "snapshot": run_snapshot,
}


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    names = sys.argv[1:] or list(RUNS)
    for name in names:
        program = RUNS[name]()
        path = program.save()
        print(f"{os.path.relpath(path, ROOT)}: {len(program.ops)} operations, "
              f"{len(program.phases)} phases, {sum(p.cycles for p in program.phases)} traffic cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
