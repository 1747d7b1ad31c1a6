#!/usr/bin/env python3
"""Bench case generator"""

import argparse
import itertools
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from kilim_model import Config, Inputs, KilimModel, LATENCY  # noqa: E402

CASES = ROOT / "tests" / "cases"

# register map
STATUS, CONTROL, SWEEP_FRAMES, BIN_FIRST, BG_SHIFT, OUT_SHIFT = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
PHASE_C0, PHASE_C1, PHASE_C2, PHASE_C3 = 0x08, 0x09, 0x0A, 0x0B
RESET_VALUES = {SWEEP_FRAMES: 4096, BIN_FIRST: 0, BG_SHIFT: 4, OUT_SHIFT: 8,
                PHASE_C0: 0, PHASE_C1: 0x00100000, PHASE_C2: 0, PHASE_C3: 0}
READ_MASKS = {SWEEP_FRAMES: 0x1FFC, BIN_FIRST: 0xFFF, BG_SHIFT: 0xF, OUT_SHIFT: 0x1F,
              PHASE_C0: 0xFFFFFFFF, PHASE_C1: 0xFFFFFFFF, PHASE_C2: 0xFFFFFFFF, PHASE_C3: 0xFFFFFFFF}

READY, CONFIG_LOST, ARMED, APPLY_PENDING = 0x1, 0x2, 0x4, 0x8
BURST_ERROR, TABLE_MISS, SWEEP_ORDER = 0x100, 0x200, 0x400
STATUS_BITS = 0x70F

# program operations
OP_END, OP_PRINT, OP_STREAM, OP_WAIT_STREAM, OP_WAIT_LINE = 0x00, 0x01, 0x02, 0x03, 0x04
OP_WRITE, OP_READ, OP_POLL, OP_REG_RESET, OP_REG_IDLE = 0x05, 0x06, 0x07, 0x08, 0x09
OP_CORE_IDLE, OP_CHECK, OP_RECOVER, OP_FIGURES, OP_WATCHDOG = 0x0A, 0x0B, 0x0C, 0x0D, 0x0E
HEADER = 0xA5

# line check modes
JUDGE_NONE, JUDGE_ZERO, JUDGE_STRICT = 0, 1, 2

# the core sees an apply request at most this many clk cycles after the
# line at which the write starts (one reg_clk cycle and a half, the
# synchronizer and a few cycles of logic)
APPLY_SEEN_CYCLES = 64

# apply after a core reset, in clk cycles
RESET_ANSWER_CYCLES = 260
LOAD_CYCLES = 16
READY_CYCLES = 2048

POLL_LIMIT = 400
UNKNOWN_GAP = 1 << 20


class Segment:
    """Lines of stimulus, played at consecutive clk edges."""

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.hooks = {}
        self.marks = {}

    def garbage(self):
        rng = self.rng
        return dict(data=rng.getrandbits(48), pixel=rng.getrandbits(9), frame=rng.getrandbits(12),
                    start=rng.getrandbits(1), sat=rng.getrandbits(4))

    def idle(self, count=1, rst_n=1, mode=JUDGE_STRICT):
        for _ in range(count):
            self.lines.append(dict(self.garbage(), valid=0, rst_n=rst_n, mode=mode))
        return self

    def cycle(self, **fields):
        line = dict(data=0, pixel=0, frame=0, start=0, sat=0, valid=1, rst_n=1, mode=JUDGE_STRICT)
        line.update(fields)
        self.lines.append(line)
        return self

    def burst(self, pixel, group, samples=None, sat=(0, 0, 0, 0), start=None, frames=None):
        """One burst of frame group `group`; samples[k] is the 48-bit word of frame k."""
        if samples is None:
            samples = [self.rng.getrandbits(48) for _ in range(4)]
        frame = 4 * group
        if start is None:
            start = int(frame < 4)
        for k in range(4):
            self.cycle(data=samples[k], pixel=pixel, frame=frame + k if frames is None else frames[k],
                       start=start, sat=sat[k])
        return self

    def reset(self, count):
        return self.idle(count, rst_n=0)

    def mark(self, name):
        self.marks[name] = len(self.lines)
        return self

    def hook(self, action):
        self.hooks.setdefault(len(self.lines), []).append(action)
        return self

    def __len__(self):
        return len(self.lines)


class Run:
    """One bench run: a program, its stimulus and the expected east words."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.program = []
        self.lines = []
        self.events = {1: [], 2: []}
        self.models = {1: KilimModel(1), 2: KilimModel(2)}
        self.staging = dict(RESET_VALUES)
        self.pending = None
        self.watchdog_ns = 0
        self.sat_used = False
        self.segment_starts = set()
        print(f"{name}: building")

    # program words

    def op(self, code, a=0, b=0, c=0, d=0):
        self.program.append((code, a, b, c, d))

    def say(self, text):
        print(f"  {text}")
        data = text.encode("ascii")
        words = [data[i:i + 16].ljust(16, b" ") for i in range(0, len(data), 16)]
        self.op(OP_PRINT, len(words))
        for word in words:
            self.program.append(("text", int.from_bytes(word, "big")))

    def check(self, east=JUDGE_STRICT, reg=1):
        self.op(OP_CHECK, east, reg)

    # register port

    def write(self, address, value):
        self.op(OP_WRITE, address, value & 0xFFFFFFFF)
        if self.pending is not None:
            return
        if address == CONTROL and value & 1:
            self.pending = Config.from_registers(self.staging)
        elif address in RESET_VALUES:
            self.staging[address] = value & READ_MASKS[address]

    def read(self, address, expect=None, mask=0xFFFFFFFF):
        if expect is None:
            expect = self.staging.get(address, 0)
        self.op(OP_READ, address, expect & mask, mask)

    def configure(self, **values):
        names = dict(sweep_frames=SWEEP_FRAMES, bin_first=BIN_FIRST, bg_shift=BG_SHIFT, out_shift=OUT_SHIFT,
                     c0=PHASE_C0, c1=PHASE_C1, c2=PHASE_C2, c3=PHASE_C3)
        for key, value in values.items():
            self.write(names[key], value)

    def random_config(self, frames):
        rng = self.rng
        self.configure(sweep_frames=frames, bin_first=rng.getrandbits(12), bg_shift=rng.randint(0, 15),
                       out_shift=rng.randint(3, 12), c0=rng.getrandbits(32), c1=rng.getrandbits(32),
                       c2=rng.getrandbits(32), c3=rng.getrandbits(32))

    def apply(self):
        self.write(CONTROL, 1)

    def wait_ready(self):
        """Poll until the apply has ended and the core is ready."""
        self.op(OP_POLL, STATUS, READY, READY | APPLY_PENDING, POLL_LIMIT)
        self.loaded()

    def recover(self):
        """Finish an apply that a core reset may have cut, then wait for READY."""
        self.op(OP_RECOVER, POLL_LIMIT)
        self.loaded()

    def loaded(self):
        for model in self.models.values():
            model.skip(UNKNOWN_GAP)
            model.apply(self.pending)
        self.pending = None

    def apply_and_wait(self):
        self.apply()
        self.wait_ready()

    def status(self, mask=STATUS_BITS, settle=4):
        """Read STATUS once the flags have crossed to reg_clk."""
        if settle:
            self.op(OP_REG_IDLE, settle)
        words = {model.status_word() for model in self.models.values()}
        assert len(words) == 1
        expect = words.pop()
        self.op(OP_READ, STATUS, expect & mask, mask)
        return expect

    def reg_reset(self, cycles=4, core_in_reset=False):
        self.op(OP_REG_RESET, cycles)

        # A register-port reset during a core reset cancels a pending apply.
        if core_in_reset:
            self.pending = None
        if self.pending is None:
            self.staging = dict(RESET_VALUES)

    # stream

    def segment(self):
        return Segment(self.rng)

    def play(self, segment, during=(), tail=LATENCY + 4, gap=True):
        """Append a segment to the stimulus and run the models over it."""
        if tail:
            segment.idle(tail)
        first = len(self.lines)
        for model in self.models.values():
            if gap:
                model.skip(UNKNOWN_GAP)
        for offset, line in enumerate(segment.lines):
            index = first + offset
            for action in segment.hooks.get(offset, []):
                for model in self.models.values():
                    action(model, index)
            inputs = Inputs(valid=line["valid"], data=line["data"], pixel=line["pixel"], frame=line["frame"],
                            start=line["start"], sat=line["sat"], rst_n=line["rst_n"])
            if line["valid"] and line["sat"]:
                self.sat_used = True
            accepted_before = self.models[1].accepted_bursts
            for revision, model in self.models.items():
                out = model.step(inputs)

                # The bench never compares an optional word on a line that it
                # does not judge strictly, so such a word is left out.
                if out is not None and (line["mode"] == JUDGE_STRICT or not out.optional):
                    self.events[revision].append((index, out))
            line = dict(line)
            if self.models[1].accepted_bursts != accepted_before:
                line["accepted"] = 1
                for back in range(1, 4):
                    self.lines[-back]["accepted"] = 1
            self.lines.append(line)
        for model in self.models.values():
            if model.refusals:
                raise ValueError(f"{self.name}: next-group burst inside the table fill time {model.refusals}")
            if model.pending:
                raise ValueError(f"{self.name}: an east word is still pending at the end of a segment")
        self.op(OP_STREAM, first, len(segment.lines))
        self.segment_starts.add(first)
        for operation in during:
            if callable(operation):
                operation(self)
                continue
            kind, *args = operation
            if kind == "wait_line":
                self.op(OP_WAIT_LINE, first + segment.marks[args[0]])
            elif kind == "write":
                self.write(*args)
            elif kind == "read":
                self.read(*args)
            elif kind == "reg_reset":
                self.reg_reset(*args)
            elif kind == "reg_idle":
                self.op(OP_REG_IDLE, *args)
            else:
                raise ValueError(kind)
        self.op(OP_WAIT_STREAM)
        return first

    def sweep(self, segment, groups, pixel_order=None, gaps=None, sat=None, samples=None):
        """A legal sweep of `groups` frame groups, padded to the table bound."""
        rng = self.rng
        for group in range(groups):
            order = list(pixel_order(group)) if pixel_order else list(range(512))
            if group == 0:
                assert order[0] == 0
            begin = len(segment)
            for pixel in order:
                flags = sat(pixel, group) if sat else (0, 0, 0, 0)
                words = samples(pixel, group) if samples else None
                segment.burst(pixel, group, samples=words, sat=flags)
                if gaps:
                    segment.idle(gaps(pixel, group))
            if group < groups - 1 or groups == 1:
                used = len(segment) - begin
                if used < 1024:
                    segment.idle(1024 - used)
        return segment

    # output files

    def write_files(self, watchdog_us):
        CASES.mkdir(parents=True, exist_ok=True)
        has_rev2 = self.events[1] != self.events[2] or self.sat_used
        self.op(OP_END)
        header = (HEADER, len(self.program) + 2, len(self.lines), len(self.events[1]), int(has_rev2))
        program = [header, (OP_WATCHDOG, watchdog_us)] + self.program
        title = f"// Generated by tests/gen_cases.py for the run {self.name}; do not edit.\n"
        # pack idle runs into one word each
        words, position = [], {}
        index = 0
        while index < len(self.lines):
            position[index] = len(words)
            line = self.lines[index]
            length = 1
            if not line["valid"]:
                while (index + length < len(self.lines) and index + length not in self.segment_starts
                       and not self.lines[index + length]["valid"]
                       and self.lines[index + length]["rst_n"] == line["rst_n"]
                       and self.lines[index + length]["mode"] == line["mode"]):
                    length += 1
            if length >= 4:
                words.append(length | line["rst_n"] << 75 | line["mode"] << 76 | 1 << 79)
            else:
                length = 1
                words.append(line["data"] | line["pixel"] << 48 | line["frame"] << 57 | line["start"] << 69
                             | line["sat"] << 70 | line["valid"] << 74 | line["rst_n"] << 75
                             | line["mode"] << 76 | line.get("accepted", 0) << 78)
            index += length

        with open(CASES / f"{self.name}.prog", "w") as handle:
            handle.write(title)
            for word in program:
                if word[0] == "text":
                    handle.write(f"{word[1]:032x}\n")
                    continue
                code, a, b, c, d = (list(word) + [0] * 5)[:5]
                if code == OP_STREAM:
                    a, b, c = position[a], b, a
                handle.write(f"{code:02x}{a:06x}{b:08x}{c:08x}{d:08x}\n")
        with open(CASES / f"{self.name}.stim", "w") as handle:
            handle.write(title)
            for word in words:
                handle.write(f"{word:020x}\n")
        for revision in (1, 2) if has_rev2 else (1,):
            with open(CASES / f"{self.name}.r{revision}.exp", "w") as handle:
                handle.write(title)
                for index, emission in self.events[revision]:
                    word = (emission.data | emission.pixel << 1024 | emission.known << 1033
                            | int(emission.optional) << 1037 | index << 1040)
                    handle.write(f"{word:0268x}\n")
        if not has_rev2:
            (CASES / f"{self.name}.r2.exp").unlink(missing_ok=True)
        optional = sum(1 for _, e in self.events[1] if e.optional)
        print(f"{self.name}: {len(self.program)} operations, {len(self.lines)} lines, "
              f"{len(self.events[1])} east words ({optional} optional), revision 2 {'own' if has_rev2 else 'same'}")


# common steps

def start(run, core_cycles=16, reg_cycles=4):
    """Reset both domains at their minimum length and check the idle state."""
    run.say("reset both domains")
    segment = run.segment()
    segment.idle(8, rst_n=0, mode=JUDGE_NONE)
    segment.reset(core_cycles - 8)
    segment.idle(8)
    run.play(segment, during=[("reg_reset", reg_cycles)], tail=0)
    run.check()

    # A random start state can hold an apply request that the register-port
    # reset keeps. Let it finish, then reset both domains again.
    run.op(OP_POLL, STATUS, 0, APPLY_PENDING, POLL_LIMIT)
    run.status(mask=STATUS_BITS & ~(READY | CONFIG_LOST))
    segment = run.segment()
    segment.reset(core_cycles)
    segment.idle(8)
    run.play(segment, during=[("reg_reset", reg_cycles)], tail=0)
    run.status()


def subset(rng, count):
    """Pixel order of a sweep over `count` random pixel groups and group 0."""
    pixels = rng.sample(range(1, 512), count)

    def order(group):
        if group == 0:
            return [0] + pixels
        return rng.sample([0] + pixels, count + 1)
    return order


def short_check(run, groups=3):
    """A few bursts of a one-group sweep, each emitted at once."""
    segment = run.segment()
    pixels = [0] + run.rng.sample(range(1, 512), groups - 1)
    for pixel in pixels:
        segment.burst(pixel, 0)
    run.play(segment)


def padded_group(segment, group, pixels, gaps=None, sat=None):
    """Bursts of one frame group, padded to the table bound."""
    begin = len(segment)
    for index, pixel in enumerate(pixels):
        segment.burst(pixel, group, sat=sat(pixel, index) if sat else (0, 0, 0, 0))
        if gaps:
            segment.idle(gaps[index % len(gaps)])
    if len(segment) - begin < 1024:
        segment.idle(1024 - (len(segment) - begin))


def serpentine_group(segment, group, pixels, gap=0):
    """Bursts of one frame group, padded to the table bound ahead of the last one."""
    begin = len(segment)
    for pixel in pixels[:-1]:
        segment.burst(pixel, group)
        segment.idle(1)
    segment.idle(max(0, 1020 - (len(segment) - begin)))
    segment.burst(pixels[-1], group)
    segment.idle(gap)


# runs

def workload(run):
    start(run)
    run.say("configure a 16-frame sweep")
    run.configure(sweep_frames=16, bin_first=3, bg_shift=3, out_shift=8, c0=0x1234_5678, c1=0x0A3D_70A4,
                  c2=0xFFF0_0000, c3=0x0000_4000)
    run.apply_and_wait()
    run.status()
    run.say("two sweeps at four samples per cycle")
    segment = run.segment()
    for _ in range(2):
        run.sweep(segment, 4, pixel_order=lambda group: [0] + run.rng.sample(range(1, 512), 511)
                  if group == 0 else run.rng.sample(range(512), 512))
    run.play(segment)
    run.op(OP_FIGURES)
    run.status()


def order(run):
    start(run)
    rng = run.rng
    run.configure(sweep_frames=8, bin_first=17, bg_shift=2, out_shift=7, c0=rng.getrandbits(32),
                  c1=0x0123_4567, c2=0x0000_8000, c3=0xFFFF_F000)
    run.apply_and_wait()

    run.say("gaps of 0 to 4 cycles in one column, short bursts")
    column = list(range(0, 64, 2))
    segment = run.segment()
    padded_group(segment, 0, column, gaps=[0, 1, 2, 3, 4])
    for pixel in column[:12]:
        segment.burst(pixel, 1)
        segment.idle(pixel % 5)
    for valid in (1, 2, 3):
        pixel = column[12 + valid]
        segment.burst(pixel, 1)
        segment.lines[-4 + valid:] = []
        segment.idle(4 - valid)
        segment.burst(pixel + 2, 1)
    segment.burst(column[19], 1)
    segment.lines[-2:] = []
    segment.burst(column[20], 1)
    segment.idle(3)
    for pixel in column[21:]:
        segment.burst(pixel, 1)
        segment.idle((pixel // 2) % 5)
    for pixel in column[13:21]:
        segment.burst(pixel, 1)
    run.play(segment)
    run.status()

    run.say("malformed bursts resent at once")
    segment = run.segment()
    # Cover both bin memories of every partition, because a dropped burst
    # must leave the stored sums of its pixel as they were.
    pixels = [0, 5, 6, 7, 9, 10, 12, 300, 301, 386, 387, 510, 511]
    padded_group(segment, 0, pixels)
    breaks = [(3, dict(pixel=1)), (1, dict(start=1)), (2, dict(frame=0)), (3, dict(valid=0)),
              (3, dict(pixel=8)), (1, dict(frame=7))]
    for index, pixel in enumerate(pixels[1:]):
        position, change = breaks[index % len(breaks)]
        segment.burst(pixel, 1)
        line = segment.lines[-4 + position]
        for key, value in change.items():
            line[key] = value if key != "pixel" else pixel ^ value
        segment.burst(pixel, 1)
    segment.burst(0, 1)
    run.play(segment)
    run.status()

    run.say("serpentine frame-group boundaries")
    run.configure(sweep_frames=12)
    run.apply_and_wait()
    segment = run.segment()
    low = list(range(1, 40))

    # Send 511 in the last group too, because its second burst takes the first one's sums in flight.
    groups = [[0] + low + [300, 511], [511] + low[::-1] + [300], [300] + low + [511, 0]]
    for group, pixels in enumerate(groups):
        serpentine_group(segment, group, pixels, gap=2 * group)
    run.play(segment)
    run.status()

    run.say("bursts dropped between serpentine neighbours")
    segment = run.segment()
    groups = [[0] + low + [511], [511] + low[::-1] + [300], [300] + low + [511, 0]]
    for group, pixels in enumerate(groups):
        # Break the group's first burst in its fourth cycle and resend it after 0 or 1 idle cycles.
        # The resent burst must take the stored sums and not the dropped burst's sums in flight.
        if group:
            segment.burst(pixels[0], group)
            if group == 1:
                segment.lines[-1]["valid"] = 0
            else:
                segment.lines[-1]["pixel"] ^= 1
            segment.idle(group - 1)
        serpentine_group(segment, group, pixels)

    # Open the next sweep at once with the pixel group just emitted
    for group, pixels in enumerate([[0] + low[:8], low[:8] + [0], [0] + low[:8]]):
        serpentine_group(segment, group, pixels)
    run.play(segment)
    run.status()

    run.say("next frame group sent at once")
    segment = run.segment()
    padded_group(segment, 0, range(16))
    segment.burst(0, 1)
    segment.burst(0, 2)
    padded_group(segment, 1, range(1, 16))
    padded_group(segment, 2, range(16))
    run.play(segment)
    run.status()
    run.apply_and_wait()
    run.status()

    run.say("skipped frame group")
    segment = run.segment()
    padded_group(segment, 0, range(16))
    segment.burst(3, 2)
    padded_group(segment, 1, range(16))
    segment.burst(4, 2)
    padded_group(segment, 2, range(16))
    run.play(segment)
    run.status()
    run.apply_and_wait()

    run.say("frame groups out of sequence")
    segment = run.segment()
    padded_group(segment, 0, range(16))
    padded_group(segment, 1, [0, 1, 2])
    segment.burst(0, 0)
    segment.burst(6, 3)
    segment.burst(7, 1023)
    padded_group(segment, 1, range(3, 16))
    padded_group(segment, 2, range(16))
    run.play(segment)
    run.status()
    run.apply_and_wait()

    run.say("sweep that opens with pixel group 5")
    segment = run.segment()
    padded_group(segment, 0, [5, 0, 1, 2])
    padded_group(segment, 1, [5, 0, 1, 2])
    padded_group(segment, 2, [5, 0, 1, 2])
    run.play(segment)
    run.status()
    segment = run.segment()
    padded_group(segment, 0, [0, 1, 2, 5])
    padded_group(segment, 1, [5, 0, 1, 2])
    padded_group(segment, 2, [5, 0, 1, 2])
    run.play(segment)
    run.status()
    run.apply_and_wait()

    run.say("bad first-cycle tags")
    segment = run.segment()
    padded_group(segment, 0, range(8))
    segment.burst(9, 1, frames=[5, 6, 7, 8])
    segment.burst(10, 1, start=1, frames=[4, 5, 6, 7])
    padded_group(segment, 1, range(8))
    run.play(segment)
    run.status()
    segment = run.segment()
    padded_group(segment, 0, range(8))
    segment.burst(3, 0, start=0)
    padded_group(segment, 1, range(8))
    padded_group(segment, 2, range(8))
    run.play(segment)
    run.status()


    run.say("serpentine sweep whose frame group 0 runs down from pixel group 511")
    # A readout that turns at every frame group opens every second sweep with
    # pixel group 511. Such a sweep is dropped whole and sets SWEEP_ORDER, and
    # the next sweep that opens with pixel group 0 is taken in full.
    run.configure(sweep_frames=12)
    run.apply_and_wait()
    up, down = list(range(512)), list(range(511, -1, -1))
    segment = run.segment()
    for group, pixels in enumerate([down, up, down]):
        for pixel in pixels:
            segment.burst(pixel, group)
    run.play(segment)
    run.status()
    segment = run.segment()
    for group, pixels in enumerate([up, down, up]):
        for pixel in pixels:
            segment.burst(pixel, group)
    run.play(segment)
    run.status()


def apply_cases(run):
    start(run)
    rng = run.rng

    run.say("register map after reset")
    for address in (STATUS, CONTROL, SWEEP_FRAMES, BIN_FIRST, BG_SHIFT, OUT_SHIFT, 0x06, 0x07,
                    PHASE_C0, PHASE_C1, PHASE_C2, PHASE_C3, 0x0C, 0x10, 0x80, 0xFF):
        if address == STATUS:
            run.status(settle=0)
        else:
            run.read(address)
    for address in READ_MASKS:
        run.write(address, 0xFFFFFFFF)
        run.read(address)
    run.write(SWEEP_FRAMES, 0x12345)
    run.read(SWEEP_FRAMES)
    for address in (STATUS, 0x06, 0x0C, 0xFF):
        run.write(address, 0xFFFFFFFF)
        if address == STATUS:
            run.status(settle=0)
        else:
            run.read(address, 0)
    run.status()

    run.say("staging write right after an apply request")
    run.random_config(8)
    run.apply()
    run.write(BIN_FIRST, ~run.staging[BIN_FIRST])
    run.wait_ready()
    run.read(BIN_FIRST)
    run.status()
    segment = run.segment()
    run.sweep(segment, 2, pixel_order=subset(rng, 40))
    run.play(segment)
    run.status()
    run.status()

    # Hold the core in reset so that the apply stays pending for as long as
    # the register accesses take.
    run.say("staging writes and a second apply while an apply waits for a core reset")
    run.random_config(4)
    frozen = dict(run.staging)

    def pending_accesses(run):
        run.apply()
        run.read(STATUS, APPLY_PENDING, APPLY_PENDING)
        run.random_config(12)
        run.apply()
        for address in READ_MASKS:
            run.read(address, frozen[address])
        run.read(STATUS, APPLY_PENDING, APPLY_PENDING)

    segment = run.segment()
    segment.reset(3000)
    run.play(segment, during=[pending_accesses])
    run.wait_ready()
    run.status()
    short_check(run, 6)
    for address in READ_MASKS:
        run.read(address, frozen[address])

    run.say("register-port reset during a core reset cancels a pending apply")
    run.random_config(4)
    frozen = dict(run.staging)

    def cancelled_apply(run):
        run.apply()
        run.random_config(12)
        for address in READ_MASKS:
            run.read(address, frozen[address])
        run.read(STATUS, APPLY_PENDING, APPLY_PENDING)
        run.reg_reset(core_in_reset=True)
        run.read(STATUS, 0, APPLY_PENDING)
        for address in READ_MASKS:
            run.read(address)

    segment = run.segment()
    segment.reset(3000)
    run.play(segment, during=[cancelled_apply])

    # Wait longer than an apply takes, so that a request that survived the
    # reset would show as READY or a cleared CONFIG_LOST.
    run.status(settle=300)
    segment = run.segment()
    for pixel in [0] + run.rng.sample(range(1, 512), 5):
        segment.burst(pixel, 0)
    run.play(segment)
    run.status()
    for address in READ_MASKS:
        run.read(address)

    run.say("register-port reset while the core runs keeps a pending apply")
    run.random_config(4)
    frozen = dict(run.staging)
    run.apply()
    run.reg_reset()
    for address in READ_MASKS:
        run.read(address, frozen[address])
    run.wait_ready()
    run.status()
    short_check(run, 6)
    for address in READ_MASKS:
        run.read(address, frozen[address])

    run.say("one-group sweep armed after an apply, first burst of pixel group 7")
    run.apply_and_wait()
    run.status()
    segment = run.segment()
    for pixel in [7, 0] + run.rng.sample(range(8, 512), 4):
        segment.burst(pixel, 0)
    run.play(segment)
    run.status()

    run.say("register-port reset alone")
    run.reg_reset()
    for address in READ_MASKS:
        run.read(address)
    short_check(run, 4)
    run.status()

    run.say("sweep lengths of 0 and above 4,096 taken as 4,096")
    for frames in (0, 0x1FFC):
        run.random_config(4)
        run.write(SWEEP_FRAMES, frames)
        run.read(SWEEP_FRAMES)
        run.apply_and_wait()
        segment = run.segment()
        padded_group(segment, 0, [0, 1, 2])
        padded_group(segment, 1, [0, 1, 2])
        segment.burst(3, 1023)
        segment.idle(1024)
        run.play(segment)
        run.status()

    run.say("apply in mid-sweep with traffic")
    run.random_config(16)
    run.apply_and_wait()
    run.random_config(12)
    segment = run.segment()
    pixels = lambda group: [0] + rng.sample(range(1, 512), 511) if group == 0 else rng.sample(range(512), 512)
    for group in range(4):
        if group == 1:
            order_ = pixels(1)
            for pixel in order_[:200]:
                segment.burst(pixel, 1)
            segment.mark("apply")
            segment.hook(lambda model, line: model.apply_request(model.cycle, model.cycle + APPLY_SEEN_CYCLES))
            for pixel in order_[200:]:
                segment.burst(pixel, 1)
        else:
            for pixel in pixels(group):
                segment.burst(pixel, group)
    run.play(segment, during=[("wait_line", "apply"), ("write", CONTROL, 1)])
    run.wait_ready()
    run.status()
    run.say("first sweep after the apply")
    segment = run.segment()
    run.sweep(segment, 3, pixel_order=lambda group: [0] + rng.sample(range(1, 512), 511)
              if group == 0 else rng.sample(range(512), 512))
    run.play(segment)
    run.status()

    sweep_after_apply(run)
    apply_across_core_reset(run)


def resets(run):
    start(run)
    rng = run.rng
    run.random_config(8)
    run.apply_and_wait()
    everything = lambda group: [0] + rng.sample(range(1, 512), 511) if group == 0 else rng.sample(range(512), 512)

    run.say("core reset alone in mid-sweep")
    segment = run.segment()
    run.sweep(segment, 2, pixel_order=everything)
    for pixel in [0] + rng.sample(range(1, 512), 199):
        segment.burst(pixel, 0)
    segment.reset(16)
    segment.mark("released")
    segment.burst(0, 0)
    for pixel in rng.sample(range(512), 100):
        segment.burst(pixel, 0)
    run.play(segment)
    run.status()
    run.say("apply and a full sweep after the core reset")
    run.apply_and_wait()
    run.status()
    segment = run.segment()
    run.sweep(segment, 2, pixel_order=everything)
    run.play(segment)
    run.status()

    run.say("core reset, then an apply at once")
    segment = run.segment()
    for pixel in [0] + rng.sample(range(1, 512), 30):
        segment.burst(pixel, 0)
    segment.reset(16)
    segment.mark("released")
    segment.burst(0, 0)
    segment.idle(300)
    run.play(segment, during=[("wait_line", "released"), ("write", CONTROL, 1)])
    run.wait_ready()
    run.status()
    segment = run.segment()
    run.sweep(segment, 2, pixel_order=subset(rng, 60))
    run.play(segment)

    run.say("register-port reset alone in mid-traffic")
    segment = run.segment()
    for group in range(2):
        for index, pixel in enumerate(everything(group)):
            if group == 0 and index == 100:
                segment.mark("reset")
            segment.burst(pixel, group)
    run.play(segment, during=[("wait_line", "reset"), ("reg_reset", 4), ("read", SWEEP_FRAMES, 4096)])
    run.staging = dict(RESET_VALUES)
    run.status()

    run.say("both resets together in mid-traffic")
    run.random_config(8)
    staging = dict(run.staging)
    segment = run.segment()
    for pixel in everything(0)[:300]:
        segment.burst(pixel, 0)
    segment.mark("reset")
    segment.reset(16)
    segment.burst(0, 0)
    segment.idle(100)
    run.play(segment, during=[("wait_line", "reset"), ("reg_reset", 4), ("read", BIN_FIRST, 0)])
    run.staging = dict(RESET_VALUES)
    run.status()
    for address, value in staging.items():
        run.write(address, value)
    run.apply_and_wait()
    run.status()
    segment = run.segment()
    run.sweep(segment, 2, pixel_order=everything)
    run.play(segment)
    run.status()

    # Cut the table fill at three places. A cut inside a multiply leaves the
    # engine's shared multiplier with a part-shifted operand, and the next
    # fill must not depend on it.
    run.say("core reset while the engine fills the tables")
    run.random_config(8)
    for cut in (300, 433, 566):
        run.apply()
        segment = run.segment()
        segment.idle(cut)
        segment.reset(16)
        segment.idle(8)
        run.play(segment, tail=0)
        run.recover()
        run.status()
        segment = run.segment()
        run.sweep(segment, 2, pixel_order=subset(rng, 20))
        run.play(segment)
    run.status()


def handshake(run):
    start(run)
    rng = run.rng

    run.random_config(4)
    run.say("core reset swept over an apply transfer, one clk cycle a step")
    for delay in range(0, 200):
        run.configure(bin_first=rng.getrandbits(12), c0=rng.getrandbits(32))
        segment = run.segment()
        segment.mark("write")
        segment.idle(delay)
        segment.reset(16)
        segment.burst(0, 0)
        segment.idle(16)
        run.play(segment, during=[("wait_line", "write"), ("write", CONTROL, 1)], tail=0)
        run.recover()
        run.status()
        short_check(run, 2)

    run.say("register-port reset swept over an apply transfer, one reg_clk cycle a step")
    for delay in range(0, 12):
        run.random_config(4)
        run.apply()
        run.op(OP_REG_IDLE, delay)
        run.op(OP_REG_RESET, 4)
        certain = delay <= 1
        for address in (SWEEP_FRAMES, BIN_FIRST, PHASE_C1):
            run.read(address, mask=0xFFFFFFFF if certain else 0)
        run.wait_ready()
        run.status()
        short_check(run, 2)

    run.say("both resets swept over an apply transfer")
    for delay in range(0, 64, 4):
        run.random_config(4)
        segment = run.segment()
        segment.mark("write")
        segment.idle(delay)
        segment.mark("reset")
        segment.reset(16)
        segment.idle(16)
        run.play(segment, during=[("wait_line", "write"), ("write", CONTROL, 1), ("wait_line", "reset"),
                                  ("reg_reset", 4), ("read", STATUS, 0, 0)], tail=0)

        # The register-port reset may come after the transfer has ended and
        # return the staging registers to their reset values, so load a known
        # configuration again before the check.
        run.recover()
        run.random_config(4)
        run.apply_and_wait()
        run.status()
        short_check(run, 2)


    run.say("register-port reset in the last cycles of a core reset, with an apply waiting")
    # reg_rst_n falls 23 to 37 ns before rst_n rises, one clk cycle a step, so
    # that the port's reset starts while the port still sees the core in reset
    # and cancels the apply. The core must stay not ready with CONFIG_LOST, and
    # must not load the staging registers while the cancel returns them to
    # their reset values.
    for lead in range(31, 51):
        run.random_config(4)
        segment = run.segment()
        segment.reset(8)
        segment.mark("apply")
        segment.reset(232 - lead)
        segment.mark("late")
        segment.reset(lead)
        segment.idle(16)
        run.play(segment, during=[("wait_line", "apply"), ("write", CONTROL, 1), ("wait_line", "late"),
                                  ("reg_reset", 4, True)], tail=0)
        run.status(settle=600)
        for address in READ_MASKS:
            run.read(address)
        run.random_config(4)
        run.apply_and_wait()
        short_check(run, 2)

    run.say("register-port reset soon after a core reset ends, with an apply waiting")
    # The port reset starts once the port has seen the core's reset end, and
    # before the core answers the request, so the apply completes with the
    # values that were frozen when it was requested.
    for delay in (8, 27, 54, 108, 162):
        run.random_config(4)
        frozen = dict(run.staging)
        segment = run.segment()
        segment.reset(8)
        segment.mark("apply")
        segment.reset(232)
        segment.idle(delay)
        segment.mark("late")
        segment.idle(16)
        run.play(segment, during=[("wait_line", "apply"), ("write", CONTROL, 1), ("wait_line", "late"),
                                  ("reg_reset", 4)], tail=0)
        for address in READ_MASKS:
            run.read(address, frozen[address])
        run.wait_ready()
        run.status()
        short_check(run, 2)
        for address in READ_MASKS:
            run.read(address, frozen[address])


def saturation(run):
    start(run)
    rng = run.rng
    run.configure(sweep_frames=8, bin_first=40, bg_shift=1, out_shift=6, c0=rng.getrandbits(32),
                  c1=0x0400_0000, c2=0x0001_0000, c3=0)
    run.apply_and_wait()
    run.say("saturation flags on first, middle, last and all frames")
    patterns = [(0, 0, 0, 0), (0xF, 0, 0, 0), (0, 0x3, 0, 0), (0, 0, 0x5, 0), (0, 0, 0, 0xF),
                (0xF, 0xF, 0xF, 0xF), (1, 2, 4, 8), (0, 0, 0, 0x8), (0, 0, 0, 0x1)]
    for sweep in range(2):
        segment = run.segment()
        for group in range(2):
            pixels = [0] + list(range(1, 24))
            if group == 1:
                pixels = pixels[::-1]
            begin = len(segment)
            for pixel in pixels:
                flags = patterns[(pixel + group + sweep) % len(patterns)]
                segment.burst(pixel, group, sat=flags)
            segment.idle(max(0, 1024 - (len(segment) - begin)))
        run.play(segment)
    run.say("sweep's last frame flagged in a serpentine sweep")
    segment = run.segment()
    segment.burst(0, 0, sat=(0, 0, 0, 0xF))
    segment.idle(1020)
    segment.burst(0, 1, sat=(0, 0, 0, 0xF))
    segment.burst(1, 1, sat=(0, 0, 0, 0x2))
    run.play(segment)
    run.status()


def random_stream(run, seed):
    start(run)
    rng = run.rng
    for config in range(2):
        groups = rng.choice([1, 2, 3, 4, 5])
        run.say(f"random legal stream, {groups} frame group{'s' if groups > 1 else ''} a sweep")
        run.random_config(4 * groups)
        run.apply_and_wait()
        segment = run.segment()
        last = None
        for sweep in range(3):
            chosen = [0] + rng.sample(range(1, 512), rng.randint(8, 120))
            for group in range(groups):
                if group == 0:
                    pixels = list(chosen)
                else:
                    pixels = rng.sample(chosen, max(1, int(len(chosen) * rng.uniform(0.7, 1.0))))
                    if last in chosen and rng.random() < 0.5:
                        pixels = [last] + [p for p in pixels if p != last]
                begin = len(segment)
                for index, pixel in enumerate(pixels):
                    flags = tuple(rng.getrandbits(4) if rng.random() < 0.3 else 0 for _ in range(4))

                    # Send a burst that breaks in a later cycle first now and then.
                    if (group or index) and rng.random() < 0.1:
                        segment.burst(pixel, group)
                        segment.lines[-rng.randint(1, 3)]["valid"] = 0
                    segment.burst(pixel, group, sat=flags)
                    if rng.random() < 0.4:
                        segment.idle(rng.randint(1, 6))
                last = pixels[-1]
                used = len(segment) - begin
                if group < groups - 1 and used < 1024:
                    segment.idle(1024 - used)
        run.play(segment)
        run.status()


def sweep_after_apply(run):
    rng = run.rng
    everything = lambda group: [0] + rng.sample(range(1, 512), 511) if group == 0 else rng.sample(range(512), 512)

    run.say("one-group sweeps, then an apply of a four-group sweep")
    run.random_config(4)
    run.apply_and_wait()
    segment = run.segment()
    for _ in range(32):
        segment.burst(rng.randrange(512), 0)
    run.play(segment)
    run.status()
    run.write(SWEEP_FRAMES, 16)
    run.apply_and_wait()
    run.status()

    run.say("first sweep after the apply")
    segment = run.segment()
    for group in range(4):
        for pixel in range(8):
            segment.burst(pixel, group)
        if group < 3:
            segment.idle(1030 - 32)
    run.play(segment)
    run.status()

    run.say("readout stopped in frame group 0, then an apply")
    segment = run.segment()
    padded_group(segment, 0, [0] + rng.sample(range(1, 512), 40))
    run.play(segment)
    run.status()
    run.random_config(12)
    run.apply_and_wait()
    run.status()
    segment = run.segment()
    run.sweep(segment, 3, pixel_order=subset(rng, 40))
    run.play(segment)
    run.status()

    # The core loads in the last frame group and turns ready inside the next
    # frame group 0, about 1,000 cycles into it. The windows before READY
    # have set prev_start again, so the rest of the group must be dropped
    # without SWEEP_ORDER. Frame group 1 follows so that the stream ends on a
    # low start tag, because the model's apply clears prev_start.
    run.say("apply late in a sweep, READY inside the next frame group 0")
    segment = run.segment()
    for group in range(3):
        for index, pixel in enumerate(everything(group)):
            if group == 2 and index == 384:
                segment.mark("apply")
                segment.hook(lambda model, line: model.apply_request(model.cycle, model.cycle + APPLY_SEEN_CYCLES))
            segment.burst(pixel, group)
    for group in range(2):
        for pixel in everything(group):
            segment.burst(pixel, group)
    run.play(segment, during=[("wait_line", "apply"), ("write", CONTROL, 1)])
    run.wait_ready()
    run.status()

    run.say("full sweep after the apply")
    segment = run.segment()
    run.sweep(segment, 3, pixel_order=everything)
    run.play(segment)
    run.status()


def apply_across_core_reset(run):
    rng = run.rng
    run.random_config(4)
    run.apply_and_wait()
    run.status()

    # With seed 1 the write takes effect about 22 lines after the mark, the
    # core loads at line 39, the port takes the acknowledge at line 67 and
    # lowers the request at line 82. A reset that falls by line 76 therefore
    # always starts before the core can end the handshake. Poll for READY
    # instead of recover(), which would apply again and hide a lost apply.
    run.say("core reset swept over the apply handshake")
    for delay in list(range(0, 44, 2)) + list(range(44, 77)):
        run.random_config(4)
        frozen = dict(run.staging)
        segment = run.segment()
        segment.mark("write")
        segment.idle(delay)
        segment.reset(16)
        segment.idle(8)
        run.play(segment, during=[("wait_line", "write"), ("write", CONTROL, 1)], tail=0)
        run.read(STATUS, APPLY_PENDING, APPLY_PENDING)
        run.wait_ready()
        run.status()
        for address in READ_MASKS:
            run.read(address, frozen[address])

        # Send pixel group 0 twice so that the words depend on BG_SHIFT too
        segment = run.segment()
        for pixel in (0, rng.randrange(1, 512), 0):
            segment.burst(pixel, 0)
        run.play(segment)


def reframe(run):
    start(run)
    run.random_config(4)
    run.apply_and_wait()
    run.status()
    pixels = itertools.cycle(range(512))

    def readout(segment, count):
        for _ in range(count):
            segment.burst(next(pixels), 0)

    # Every burst of a one-group sweep emits a word, and the bench holds at
    # most 4,096 of them. Until the core is surely ready the lines are
    # therefore judged for zeros only, and the optional words there are left
    # out. READY comes about 1,060 cycles after the release, and the
    # readout runs on for 5,600 cycles.
    bound = max(RESET_ANSWER_CYCLES, APPLY_SEEN_CYCLES) + LOAD_CYCLES + READY_CYCLES + 64
    for phase in range(4):
        run.say(f"core reset released in cycle {phase} of a burst, readout at full rate")
        config = Config.from_registers(run.staging)
        segment = run.segment()
        readout(segment, 32)
        begin = len(segment) + phase
        readout(segment, 5 if phase else 4)
        for line in segment.lines[begin:begin + 16]:
            line["rst_n"] = 0
        segment.mark("apply")
        segment.hook(lambda model, line: model.apply_within(config, model.cycle + bound))
        readout(segment, 1400)
        for line in segment.lines[segment.marks["apply"]:][:bound]:
            line["mode"] = JUDGE_ZERO
        run.play(segment, during=[("wait_line", "apply"), ("write", CONTROL, 1),
                                  lambda run: run.op(OP_POLL, STATUS, READY, READY | APPLY_PENDING, POLL_LIMIT),
                                  lambda run: run.say("READY seen")])
        run.pending = None
        run.status()

    # The window that opens on a short burst takes the first cycle of the
    # next burst, so both are lost, and the rest of the next burst are stray
    # cycles.
    run.say("short bursts in a full-rate readout")
    segment = run.segment()
    for length in (3, 2, 1):
        readout(segment, 100)
        readout(segment, 1)
        del segment.lines[length - 4:]
    readout(segment, 100)
    run.play(segment)
    run.status()


RUNS = {
    "workload": (workload, 40),
    "order": (order, 80),
    "apply": (apply_cases, 200),
    "reset": (resets, 60),
    "handshake": (handshake, 600),
    "sat": (saturation, 20),
    "reframe": (reframe, 40),
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's case files from the reference model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--random-seeds", default="1,2,3,4", help="seeds of the random run")
    args = parser.parse_args()
    seeds = [int(seed) for seed in args.random_seeds.split(",") if seed]
    names = args.runs or list(RUNS) + [f"random_s{seed}" for seed in seeds]
    for name in names:
        if name.startswith("random_s"):
            seed = int(name[len("random_s"):])
            run = Run(name, 1000 + seed)
            random_stream(run, seed)
            run.write_files(100)
        else:
            builder, watchdog = RUNS[name]
            run = Run(name, sum(name.encode()))
            builder(run)
            run.write_files(watchdog)


if __name__ == "__main__":
    main()
