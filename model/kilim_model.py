"""Kilim-DPU reference model"""

import math
from dataclasses import dataclass, field

PIXEL_GROUPS = 512
PIXELS = 4 * PIXEL_GROUPS
BINS = 8
LATENCY = 11
TABLE_FILL_CYCLES = 1024
MASK32 = (1 << 32) - 1

QUARTER_WAVE = [math.floor(32767 * math.sin(math.pi * r / 2048) + 0.5) for r in range(1025)]


def sat16(value):
    return max(-32768, min(32767, value))


def wrap32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def sine_index(theta):
    return ((theta + (1 << 19)) >> 20) % 4096


def sine(index):
    quadrant, offset = index >> 10, index & 1023
    if quadrant == 0:
        return QUARTER_WAVE[offset]
    if quadrant == 1:
        return QUARTER_WAVE[1024 - offset]
    if quadrant == 2:
        return -QUARTER_WAVE[offset]
    return -QUARTER_WAVE[1024 - offset]


def cosine(index):
    return sine((index + 1024) % 4096)


@dataclass(frozen=True)
class Config:
    """The core's copy of the staging registers."""

    sweep_frames: int = 4096
    bin_first: int = 0
    bg_shift: int = 4
    out_shift: int = 8
    c0: int = 0
    c1: int = 0x00100000
    c2: int = 0
    c3: int = 0

    @staticmethod
    def from_registers(registers):
        frames = registers[0x02] & 0x1FFC
        if frames == 0 or frames > 4096:
            frames = 4096
        return Config(
            sweep_frames=frames,
            bin_first=registers[0x03] & 0xFFF,
            bg_shift=registers[0x04] & 0xF,
            out_shift=registers[0x05] & 0x1F,
            c0=registers[0x08] & MASK32,
            c1=registers[0x09] & MASK32,
            c2=registers[0x0A] & MASK32,
            c3=registers[0x0B] & MASK32,
        )

    @property
    def groups(self):
        return self.sweep_frames // 4


_twiddle_cache = {}


def twiddles(config):
    """Return twiddle[n][b] = (re, im) for every frame of the sweep."""
    key = config
    if key in _twiddle_cache:
        return _twiddle_cache[key]
    c2 = wrap32(config.c2)
    c3 = wrap32(config.c3)
    step = (1 << 32) // config.sweep_frames
    table = []
    for n in range(config.sweep_frames):
        phi = (config.c0 + config.c1 * n + ((c2 * n * n) >> 12) + ((c3 * n * n * n) >> 24)) & MASK32
        window = (32767 - cosine(sine_index((n * step) & MASK32))) >> 1
        row = []
        for b in range(BINS):
            theta = ((config.bin_first + b) * phi) & MASK32
            index = sine_index(theta)
            re = (window * cosine(index) + (1 << 14)) >> 15
            im = -((window * sine(index) + (1 << 14)) >> 15)
            row.append((re, im))
        table.append(row)
    _twiddle_cache[key] = table
    return table


@dataclass
class Inputs:
    valid: int = 0
    data: int = 0
    pixel: int = 0
    frame: int = 0
    start: int = 0
    sat: int = 0
    rst_n: int = 1

    def sample(self, lane):
        return (self.data >> (12 * lane)) & 0xFFF


@dataclass
class Emission:
    pixel: int
    data: int
    known: int = 0xF
    optional: bool = False


@dataclass
class Status:
    burst_error: int = 0
    table_miss: int = 0
    sweep_order: int = 0
    config_lost: int = 1

    def word(self, ready, armed, apply_pending=0):
        return (ready | self.config_lost << 1 | armed << 2 | apply_pending << 3
                | self.burst_error << 8 | self.table_miss << 9 | self.sweep_order << 10)


@dataclass
class Window:
    first: Inputs
    start_cycle: int
    passed: bool
    lanes: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    broken: bool = False
    uncertain: bool = False


class KilimModel:
    """Cycle model of kilim_dpu at its core ports.

    Call step() once per clk edge with the inputs sampled on that edge. It
    returns the east word that is sampled on the same edge, or None. Readiness
    and the register port are abstracted: apply() loads a configuration and
    makes the core ready at once, and the caller makes sure that the stimulus
    does not depend on the exact cycle at which that happens.
    """

    RESET_OPTIONAL_CYCLES = 7

    def __init__(self, revision=1):
        self.revision = revision
        self.cycle = 0
        self.config = Config()
        self.status = Status()
        self.ready = False
        self.armed = False
        self.prev_start = 0
        self.window = None
        self.current_group = 0
        self.next_filled_at = 0
        self.last_swap = None
        self.average = [0] * PIXELS
        self.bins = [None] * PIXELS
        self.pending = {}
        self.taint_from = 0
        self.taint_until = -1
        self.uncertain_until = -1
        self.in_reset = False
        self.refusals = []
        self.accepted_bursts = 0

    # core reset and apply

    def core_reset_edge(self):
        """First edge with rst_n low: cut the pipeline and clear the core."""
        for when in list(self.pending):
            if when - self.cycle < self.RESET_OPTIONAL_CYCLES:
                self.pending[when].optional = True
            else:
                del self.pending[when]
        self.in_reset = True
        self.ready = False
        self.armed = False
        self.prev_start = 0
        self.window = None
        self.status = Status()
        self.average = [0] * PIXELS
        self.bins = [None] * PIXELS

    def apply(self, config):
        """Configuration loaded and both tables filled; the core is ready."""
        self.config = config
        self.status.burst_error = 0
        self.status.table_miss = 0
        self.status.sweep_order = 0
        self.status.config_lost = 0
        self.ready = True
        self.armed = config.groups == 1
        self.prev_start = 0
        self.window = None
        self.current_group = 0
        self.next_filled_at = -(1 << 40)
        self.last_swap = None

    def apply_within(self, config, until_cycle):
        """The core loads a one-group configuration and turns ready at an
        unknown cycle from now to until_cycle, while bursts stream.

        A window that opens before until_cycle may be accepted or dropped, so
        its east word is optional and its pixels lose their known background.
        """
        if config.groups != 1:
            raise ValueError("only a one-group sweep turns ready in mid-stream")
        window = self.window
        self.apply(config)
        self.window = window
        self.uncertain_until = until_cycle

    def apply_request(self, from_cycle, until_cycle):
        """The core sees an apply request at an unknown cycle in a range.

        A window that is open in that range may be accepted or dropped, so the
        pixels that it touches lose their known background and bins, and its
        east word becomes optional. From until_cycle on the core is not ready.
        """
        self.taint_from = from_cycle
        self.taint_until = until_cycle

    def go_not_ready(self):
        self.ready = False
        self.armed = False
        if self.window is not None:
            self.window.passed = False
        self.taint_until = -1

    def skip(self, cycles):
        """Idle time of unknown length between two stream segments."""
        if self.ready and self.next_filled_at > self.cycle:
            raise ValueError("a table fill is pending across a gap of unknown length")
        if self.pending:
            raise ValueError("an east word is pending across a gap of unknown length")
        if self.window is not None:
            raise ValueError("a window is open across a gap of unknown length")
        self.cycle += cycles

    # one clk edge

    def step(self, inputs):
        if self.taint_until >= 0 and self.cycle >= self.taint_until:
            self.go_not_ready()
        if not inputs.rst_n:
            if not self.in_reset:
                self.core_reset_edge()
            out = self.pending.pop(self.cycle, None)
            self.cycle += 1
            return out
        self.in_reset = False

        if self.window is None:
            if inputs.valid and inputs.frame % 4 == 0:
                self.open_window(inputs)
            elif inputs.valid:
                self.stray_cycle()
        else:
            self.continue_window(inputs)

        out = self.pending.pop(self.cycle, None)
        self.cycle += 1
        return out

    def open_window(self, inputs):
        passed = self.first_cycle_checks(inputs)
        self.prev_start = inputs.start
        self.window = Window(first=inputs, start_cycle=self.cycle, passed=passed,
                             uncertain=self.cycle < self.uncertain_until)
        self.window.lanes.append(inputs)

    def stray_cycle(self):
        if self.cycle < self.uncertain_until:
            raise ValueError("a cycle outside any burst while readiness is uncertain")
        if self.ready and (self.config.groups == 1 or self.armed):
            self.status.burst_error = 1

    def first_cycle_checks(self, inputs):
        if not self.ready:
            return False

        # sweep arming
        # A one-group sweep has the start tag on every burst, so no window
        # opens a sweep and the core stays armed while it is ready.
        if self.config.groups == 1:
            self.armed = True
        elif inputs.start and not self.prev_start:
            self.armed = inputs.pixel == 0
            if not self.armed:
                self.status.sweep_order = 1
        if not self.armed:
            return False

        # first-cycle tags
        if inputs.start != int(inputs.frame < 4):
            self.status.burst_error = 1
            return False

        # twiddle tables
        groups = self.config.groups
        group = inputs.frame // 4
        following = (self.current_group + 1) % groups
        if group == self.current_group:
            return True
        if group == following:
            if self.last_swap is not None:
                since = self.cycle - self.last_swap
                if 5 <= since < TABLE_FILL_CYCLES and following != 0:
                    self.refusals.append((self.cycle, since))
            if self.cycle >= self.next_filled_at:
                self.current_group = following
                self.last_swap = self.cycle
                after = (following + 1) % groups
                self.next_filled_at = -(1 << 40) if after == 0 else self.cycle + TABLE_FILL_CYCLES
                return True
        self.status.table_miss = 1
        return False

    def continue_window(self, inputs):
        window = self.window
        position = len(window.lanes)
        first = window.first
        if (not inputs.valid or inputs.pixel != first.pixel or inputs.start != first.start
                or inputs.frame != first.frame + position):
            window.broken = True
        window.lanes.append(inputs)
        if position < 3:
            return
        self.window = None
        if not window.passed:
            return
        if window.broken:
            self.status.burst_error = 1
            return
        tainted = window.uncertain or (self.taint_until >= 0 and window.start_cycle + 3 >= self.taint_from)
        self.accept(window, tainted)

    # processing of an accepted burst

    def accept(self, window, tainted):
        config = self.config
        table = twiddles(config)
        first = window.first
        group = first.frame // 4
        emit = group == config.groups - 1
        word = 0
        known = 0
        for lane in range(4):
            pixel = 4 * first.pixel + lane
            average = self.average[pixel]
            if group == 0:
                sums = [(0, 0)] * BINS
            else:
                sums = self.bins[pixel]
            products_known = average is not None
            if products_known:
                start_average = average
                for k in range(4):
                    cycle = window.lanes[k]
                    sample = cycle.sample(lane)
                    flagged = self.revision >= 2 and (cycle.sat >> lane) & 1
                    if flagged:
                        x = 0
                    else:
                        x = (sample << 3) - (start_average >> 17)
                        average = average + (((sample << 20) - average) >> config.bg_shift)
                    if sums is not None:
                        row = table[first.frame + k]
                        sums = [(wrap32(re_sum + ((x * re + 1024) >> 11)),
                                 wrap32(im_sum + ((x * im + 1024) >> 11)))
                                for (re_sum, im_sum), (re, im) in zip(sums, row)]
            else:
                sums = None
            self.average[pixel] = average if products_known else None
            if emit:
                self.bins[pixel] = [(0, 0)] * BINS
            else:
                self.bins[pixel] = sums
            if tainted:
                self.average[pixel] = None
                self.bins[pixel] = None
            if emit:
                if sums is not None:
                    known |= 1 << lane
                    for b, (re_sum, im_sum) in enumerate(sums):
                        re = sat16(re_sum >> config.out_shift) & 0xFFFF
                        im = sat16(im_sum >> config.out_shift) & 0xFFFF
                        word |= (re | im << 16) << (256 * lane + 32 * b)
        self.accepted_bursts += 1
        if emit:
            self.pending[self.cycle + LATENCY] = Emission(
                pixel=first.pixel, data=word, known=known, optional=tainted)

    def status_word(self, apply_pending=0):
        return self.status.word(int(self.ready), int(self.armed), apply_pending)
