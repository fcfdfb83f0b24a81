# -----------------------------------------------------------------------------
# tau_model.py : bit-exact function model of Auburn-TAU
# -----------------------------------------------------------------------------
"""Bit-exact function model of Auburn-TAU.

    python3 model/tau_model.py          run the hand-computed checks

From a script: sample_taps(settings, x, y), block_footprint(settings, bxi, byi),
pass_bursts(settings, pass_index), run_case(records) -> expected output beats,
parse_case(text) -> records.
"""

import sys
import zlib
from dataclasses import dataclass, field

import numpy as np

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

BLOCK          = 24
WINDOW         = 32
GROUPS         = 4
GROUP_CHANNELS = 16
CHANNELS       = GROUPS * GROUP_CHANNELS
CELL_BYTES     = 16
BEAT_BYTES     = 32
ROW_BEATS      = BLOCK // 2
PASS_BEATS     = BLOCK * ROW_BEATS
BANKS          = 8
POS_FRAC       = 16
FRAC_W         = 6
WEIGHT_ONE     = 1 << (2 * FRAC_W)
ACCUMULATOR_W  = 28
PAGE_BYTES     = 4096
MAX_BLOCKS     = 8


class CaseError(Exception):
    """A case that the design cannot run deterministically, or a broken rule."""


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


# -----------------------------------------------------------------------------
# Settings and configuration packet
# -----------------------------------------------------------------------------

# beat, field, low bit, width, signed
PACKET_FIELDS = (
    (0, "a_xx",           0, 18, True),
    (0, "a_xy",          18, 18, True),
    (0, "a_yx",          36, 18, True),
    (0, "a_yy",          54, 18, True),
    (0, "t_x",           72, 26, True),
    (0, "t_y",           98, 26, True),
    (0, "beta",         124,  8, False),
    (0, "width_blocks", 132,  4, False),
    (0, "height_blocks", 136, 4, False),
    (0, "bypass",       140,  1, False),
    (1, "base0",          0, 40, False),
    (1, "base1",         40, 40, False),
    (1, "base2",         80, 40, False),
    (1, "base3",        120, 40, False),
    (1, "pitch",        160, 24, False),
)


@dataclass(frozen=True)
class Settings:
    a_xx: int
    a_xy: int
    a_yx: int
    a_yy: int
    t_x: int
    t_y: int
    beta: int
    width_blocks: int
    height_blocks: int
    bypass: int
    base0: int
    base1: int
    base2: int
    base3: int
    pitch: int

    @property
    def width(self):
        return BLOCK * self.width_blocks

    @property
    def height(self):
        return BLOCK * self.height_blocks

    @property
    def grid(self):
        return (self.width_blocks, self.height_blocks)

    @property
    def bases(self):
        return (self.base0, self.base1, self.base2, self.base3)

    @property
    def passes(self):
        return self.width_blocks * self.height_blocks * GROUPS

    def check(self):
        for _, name, _, width, signed in PACKET_FIELDS:
            value = getattr(self, name)
            low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
            if not low <= value <= high:
                raise CaseError(f"{name} = {value} outside its {width}-bit field")
        if not (1 <= self.width_blocks <= MAX_BLOCKS and 1 <= self.height_blocks <= MAX_BLOCKS):
            raise CaseError("grid outside 1 to 8 blocks")
        if any(base % BEAT_BYTES for base in self.bases) or self.pitch % BEAT_BYTES:
            raise CaseError("bases and pitch must be multiples of 32 bytes")
        if not self.bypass and self.pitch < CELL_BYTES * self.width:
            raise CaseError("pitch shorter than a grid row")
        return self


def encode_packet(settings):
    """The two 256-bit beats of a configuration packet, as integers."""
    beats = [0, 0]
    for beat, name, low, width, _ in PACKET_FIELDS:
        beats[beat] |= to_field(getattr(settings, name), width) << low
    return tuple(beats)


def decode_packet(beat0, beat1):
    beats = (beat0, beat1)
    values = {}
    for beat, name, low, width, signed in PACKET_FIELDS:
        raw = (beats[beat] >> low) & ((1 << width) - 1)
        values[name] = to_signed(raw, width) if signed else raw
    return Settings(**values)


# -----------------------------------------------------------------------------
# Input features
# -----------------------------------------------------------------------------

def input_byte(seed, x, y, channel):
    h = (x * 40503 + y * 34283 + channel * 49842 + seed * 10196) & 0xFFFF
    h = h ^ (h >> 7)
    h = (h * 9541) & 0xFFFF
    return to_signed((h >> 5) & 0xFF, 8)


def input_features(seed, width, height):
    """Every input byte of a frame as int8 [height, width, 64]."""
    y, x, channel = np.meshgrid(np.arange(height, dtype=np.int64),
                                np.arange(width, dtype=np.int64),
                                np.arange(CHANNELS, dtype=np.int64), indexing="ij")
    h = (x * 40503 + y * 34283 + channel * 49842 + seed * 10196) & 0xFFFF
    h = h ^ (h >> 7)
    h = (h * 9541) & 0xFFFF
    return ((h >> 5) & 0xFF).astype(np.uint8).view(np.int8)


# -----------------------------------------------------------------------------
# Frame walk
# -----------------------------------------------------------------------------

def pass_origin(settings, pass_index):
    """Block column, block row and group of a pass."""
    block, group = divmod(pass_index, GROUPS)
    block_y, block_x = divmod(block, settings.width_blocks)
    return block_x, block_y, group


def pass_pairs(settings, pass_index):
    """Left cell (x, y) of every beat of a pass, in stream order."""
    block_x, block_y, _ = pass_origin(settings, pass_index)
    for row in range(BLOCK):
        for beat in range(ROW_BEATS):
            yield BLOCK * block_x + 2 * beat, BLOCK * block_y + row


# -----------------------------------------------------------------------------
# Transform and taps
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Sample:
    x: int
    y: int
    px: int
    py: int
    ix: int
    iy: int
    fx: int
    fy: int
    weights: tuple
    taps: tuple
    on_map: bool


def prior_position(settings, x, y):
    px = settings.a_xx * x + settings.a_xy * y + settings.t_x
    py = settings.a_yx * x + settings.a_yy * y + settings.t_y
    limit = 1 << (ACCUMULATOR_W - 1)
    if not (-limit <= px < limit and -limit <= py < limit):
        raise CaseError(f"prior position of ({x}, {y}) overflows a {ACCUMULATOR_W}-bit accumulator")
    return px, py


def sample_taps(settings, x, y):
    """Floor, fraction, weights, on-map flag and the four tap cells of one sample."""
    px, py = prior_position(settings, x, y)
    ix = px >> POS_FRAC
    iy = py >> POS_FRAC
    fx = (px >> (POS_FRAC - FRAC_W)) & ((1 << FRAC_W) - 1)
    fy = (py >> (POS_FRAC - FRAC_W)) & ((1 << FRAC_W) - 1)
    one = 1 << FRAC_W
    weights = ((one - fx) * (one - fy), fx * (one - fy), (one - fx) * fy, fx * fy)

    last_x = settings.width - 1
    last_y = settings.height - 1
    on_map = (0 <= ix <= last_x and 0 <= iy <= last_y
              and (ix + 1 <= last_x or fx == 0)
              and (iy + 1 <= last_y or fy == 0))

    # zero-weight taps off the map move onto it
    x1 = ix if ix + 1 > last_x else ix + 1
    y1 = iy if iy + 1 > last_y else iy + 1
    taps = ((ix, iy), (x1, iy), (ix, y1), (x1, y1))
    return Sample(x, y, px, py, ix, iy, fx, fy, weights, taps, on_map)


def window_address(u, v, buffer):
    """Bank and word of window-local cell (u, v) in a buffer."""
    bank = ((v & 1) << 2) | (u & 3)
    word = (buffer << 7) | ((v >> 1) << 3) | (u >> 2)
    return bank, word


def interpolate(weights, priors):
    """Bilinear sum of four int8 vectors, rounded to int8."""
    total = sum(int(weight) * prior.astype(np.int64) for weight, prior in zip(weights, priors))
    return (total + (WEIGHT_ONE >> 1)) >> (2 * FRAC_W)


def blend(current, interp, beta):
    current = np.asarray(current, dtype=np.int64)
    interp = np.asarray(interp, dtype=np.int64)
    return (current * (256 - beta) + interp * beta + 128) >> 8


# -----------------------------------------------------------------------------
# Footprint and fills
# -----------------------------------------------------------------------------

@dataclass
class Footprint:
    wx: int
    wy: int
    ex: int
    ey: int
    fits: bool
    spans: list = field(default_factory=list)


def clamp(value, low, high):
    return max(low, min(high, value))


def tap_box(settings, points):
    """Clamped cell box [x_lo, x_hi] x [y_lo, y_hi] that bilinear taps around points can reach."""
    positions = [prior_position(settings, x, y) for x, y in points]
    xs = [px for px, _ in positions]
    ys = [py for _, py in positions]
    last_x = settings.width - 1
    last_y = settings.height - 1
    return (clamp(min(xs) >> POS_FRAC, 0, last_x), clamp((max(xs) >> POS_FRAC) + 1, 0, last_x),
            clamp(min(ys) >> POS_FRAC, 0, last_y), clamp((max(ys) >> POS_FRAC) + 1, 0, last_y))


def block_footprint(settings, block_x, block_y):
    """Window origin, fit and the span of every window row of a block."""
    x0 = BLOCK * block_x
    y0 = BLOCK * block_y
    last = BLOCK - 1
    wx, ex, wy, ey = tap_box(settings, ((x0, y0), (x0 + last, y0), (x0, y0 + last), (x0 + last, y0 + last)))
    fits = ex - wx <= WINDOW - 1 and ey - wy <= WINDOW - 1
    footprint = Footprint(wx, wy, ex, ey, fits, [None] * WINDOW)
    if not fits:
        return footprint

    # row spans by segment
    for y in range(y0, y0 + BLOCK):
        x_lo, x_hi, y_lo, y_hi = tap_box(settings, ((x0, y), (x0 + last, y)))
        for v in range(y_lo - wy, y_hi - wy + 1):
            span = footprint.spans[v]
            low = x_lo - wx
            high = x_hi - wx
            footprint.spans[v] = (low, high) if span is None else (min(span[0], low), max(span[1], high))
    return footprint


@dataclass(frozen=True)
class Burst:
    pass_index: int
    row: int
    address: int
    beats: int
    first_column: int


def pass_bursts(settings, pass_index):
    """AXI bursts of one pass's fill, in issue order (empty when the footprint does not fit)."""
    block_x, block_y, group = pass_origin(settings, pass_index)
    footprint = block_footprint(settings, block_x, block_y)
    if not footprint.fits:
        return []
    bursts = []
    for v, span in enumerate(footprint.spans):
        if span is None:
            continue
        start = (footprint.wx + span[0]) & ~1
        end = (footprint.wx + span[1]) | 1
        beats = (end - start + 1) // 2
        address = settings.bases[group] + (footprint.wy + v) * settings.pitch + CELL_BYTES * start

        # split at the 4 KB boundary
        first = min(beats, (PAGE_BYTES - address % PAGE_BYTES) // BEAT_BYTES)
        bursts.append(Burst(pass_index, v, address, first, start))
        if first < beats:
            bursts.append(Burst(pass_index, v, address + first * BEAT_BYTES, beats - first, start + 2 * first))
    return bursts


def burst_cells(burst, footprint):
    """Window cells (beat, j, u, v, column) that one burst writes; cells outside the window drop."""
    cells = []
    for beat in range(burst.beats):
        for j in range(2):
            column = burst.first_column + 2 * beat + j
            u = column - footprint.wx
            if 0 <= u < WINDOW:
                cells.append((beat, j, u, burst.row, column))
    return cells


# -----------------------------------------------------------------------------
# Memory of the testbench
# -----------------------------------------------------------------------------

class Memory:
    """Sparse byte memory in 16-byte cells, zero where never written."""

    def __init__(self):
        self.cells = {}

    def read_cell(self, address):
        return self.cells.get(address, ZERO_CELL)

    def write_cell(self, address, data):
        self.cells[address] = np.array(data, dtype=np.int8)


ZERO_CELL = np.zeros(CELL_BYTES, dtype=np.int8)


# -----------------------------------------------------------------------------
# Case records
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Packet:
    settings: Settings


@dataclass(frozen=True)
class Release:
    pass


@dataclass(frozen=True)
class Frame:
    seed: int
    mode: str
    store_bases: tuple
    store_pitch: int


@dataclass(frozen=True)
class AxiError:
    burst: int


GENERATED_LINE = "G generated by model/gen_cases.py, do not edit"


def format_case(records):
    lines = [GENERATED_LINE]
    for record in records:
        if isinstance(record, Packet):
            tokens = [f"{to_field(getattr(record.settings, name), width):x}"
                      for _, name, _, width, _ in PACKET_FIELDS]
            lines.append("P " + " ".join(tokens))
        elif isinstance(record, Release):
            lines.append("U")
        elif isinstance(record, Frame):
            tokens = [f"{record.seed:x}", record.mode] + [f"{base:x}" for base in record.store_bases]
            lines.append("F " + " ".join(tokens + [f"{record.store_pitch:x}"]))
        elif isinstance(record, AxiError):
            lines.append(f"E {record.burst:x}")
    lines.append("END")
    return "\n".join(lines) + "\n"


def parse_case(text):
    records = []
    for line in text.splitlines():
        tokens = line.split()
        if not tokens or tokens[0] == "G":
            continue
        kind = tokens[0]
        if kind == "P":
            values = {}
            for token, (_, name, _, width, signed) in zip(tokens[1:], PACKET_FIELDS):
                raw = int(token, 16)
                values[name] = to_signed(raw, width) if signed else raw
            records.append(Packet(Settings(**values)))
        elif kind == "U":
            records.append(Release())
        elif kind == "F":
            records.append(Frame(int(tokens[1], 16), tokens[2],
                                 tuple(int(token, 16) for token in tokens[3:7]), int(tokens[7], 16)))
        elif kind == "E":
            records.append(AxiError(int(tokens[1], 16)))
        elif kind == "T":
            continue
        elif kind == "END":
            break
        else:
            raise CaseError(f"unknown record {line!r}")
    return records


# -----------------------------------------------------------------------------
# Frame results
# -----------------------------------------------------------------------------

@dataclass
class OutputBeat:
    data: bytes
    tuser: int
    tlast: int

    @property
    def crc(self):
        return zlib.crc32(self.data)


@dataclass
class PassResult:
    index: int
    group: int
    footprint: Footprint
    filled: bool
    bursts: list
    first_burst: int
    errored_rows: set
    reads: list


@dataclass
class FrameResult:
    settings: Settings
    seed: int
    mode: str
    aligned: bool
    history: bool
    passes: list = field(default_factory=list)
    beats: list = field(default_factory=list)


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

class Model:
    """Block and testbench state across the records of a case."""

    def __init__(self):
        self.memory = Memory()
        self.released = False
        self.frames = []
        self.reset()

    def reset(self):
        self.settings = None
        self.previous_aligned = False
        self.previous_grid = None
        self.bypass_committed = False
        self.bursts_issued = 0
        self.error_bursts = set()

    def run(self, records):
        output = []
        for record in records:
            if isinstance(record, Packet):
                self.settings = record.settings.check()
                self.bypass_committed |= bool(record.settings.bypass)
            elif isinstance(record, Release):
                self.released = True
            elif isinstance(record, AxiError):
                self.error_bursts.add(record.burst)
            elif isinstance(record, Frame):
                output.extend(self.frame(record).beats)
        return output

    # ---------------------------------------------------------------- frame mode
    def frame_mode(self, record):
        settings = self.settings
        if settings is None:
            raise CaseError("a frame before the first packet is dropped at the input")
        if record.mode not in ("A", "N"):
            raise CaseError(f"frame mode {record.mode!r}")
        if settings.bypass:
            return False
        if record.mode == "A":
            if not self.released:
                raise CaseError("mode A before the first U waits for a supply held off")
            if self.previous_aligned and self.bypass_committed:
                raise CaseError("a bypass packet between aligned frames with no frame to drain")
            return True
        if not self.released:
            return False
        if self.previous_aligned and not self.bypass_committed:
            return True
        raise CaseError("mode N align frame whose alignment depends on the power sequence timing")

    # ---------------------------------------------------------------- frame
    def frame(self, record):
        settings = self.settings
        aligned = self.frame_mode(record)
        history = aligned and self.previous_aligned and self.previous_grid == settings.grid
        result = FrameResult(settings, record.seed, record.mode, aligned, history)
        width, height = settings.width, settings.height
        current = input_features(record.seed, width, height)
        self.check_regions(settings, record, history)

        blended = np.zeros((GROUPS, height, width), dtype=bool)
        output = np.array(current)
        for pass_index in range(settings.passes):
            outcome = self.run_pass(settings, pass_index, history, current, output, blended)
            result.passes.append(outcome)

        # output beats in stream order
        first = True
        for outcome in result.passes:
            group = outcome.group
            channels = slice(GROUP_CHANNELS * group, GROUP_CHANNELS * (group + 1))
            miss = history and not outcome.footprint.fits
            for x, y in pass_pairs(settings, outcome.index):
                data = output[y, x:x + 2, channels].tobytes()
                tuser = (int(first) | int(blended[group, y, x]) << 1 | int(blended[group, y, x + 1]) << 2
                         | int(miss) << 3)
                result.beats.append(OutputBeat(data, tuser, 0))
                first = False
        result.beats[-1].tlast = 1

        # the testbench stores the output where the SoC would
        for y in range(height):
            for group in range(GROUPS):
                row = record.store_bases[group] + y * record.store_pitch
                for x in range(width):
                    self.memory.write_cell(row + CELL_BYTES * x,
                                           output[y, x, GROUP_CHANNELS * group:GROUP_CHANNELS * (group + 1)])

        self.previous_aligned = aligned
        self.previous_grid = settings.grid if aligned else None
        self.bypass_committed = False
        self.frames.append(result)
        return result

    def check_regions(self, settings, record, history):
        width, height = settings.width, settings.height
        if any(base % BEAT_BYTES for base in record.store_bases) or record.store_pitch % BEAT_BYTES:
            raise CaseError("store bases and pitch must be multiples of 32 bytes")
        if record.store_pitch < CELL_BYTES * width:
            raise CaseError("store pitch shorter than a grid row")
        stores = [(base, base + record.store_pitch * height) for base in record.store_bases]
        regions = list(stores)
        if history:
            regions += [(base, base + settings.pitch * height) for base in settings.bases]
        for i, (low, high) in enumerate(regions):
            for other_low, other_high in regions[i + 1:]:
                if low < other_high and other_low < high:
                    raise CaseError("a frame's store planes overlap each other or the planes it reads")

    # ---------------------------------------------------------------- pass
    def run_pass(self, settings, pass_index, history, current, output, blended):
        block_x, block_y, group = pass_origin(settings, pass_index)
        footprint = block_footprint(settings, block_x, block_y)
        filled = history and footprint.fits
        bursts = pass_bursts(settings, pass_index) if filled else []
        first_burst = self.bursts_issued
        self.bursts_issued += len(bursts)
        outcome = PassResult(pass_index, group, footprint, filled, bursts, first_burst, set(), [])
        if not filled:
            outcome.reads = [(None, None)] * PASS_BEATS
            return outcome

        # window fill
        buffer = pass_index & 1
        window = np.zeros((WINDOW, WINDOW, GROUP_CHANNELS), dtype=np.int8)
        written = np.zeros((WINDOW, WINDOW), dtype=bool)
        for number, burst in enumerate(bursts, start=first_burst):
            if number in self.error_bursts:
                outcome.errored_rows.add(burst.row)
            row_address = settings.bases[group] + (footprint.wy + burst.row) * settings.pitch
            for _, _, u, v, column in burst_cells(burst, footprint):
                window[v, u] = self.memory.read_cell(row_address + CELL_BYTES * column)
                written[v, u] = True

        # samples
        channels = slice(GROUP_CHANNELS * group, GROUP_CHANNELS * (group + 1))
        for x, y in pass_pairs(settings, pass_index):
            reads = []
            for cell_x in (x, x + 1):
                sample = sample_taps(settings, cell_x, y)
                cell_reads = self.sample_reads(sample, footprint, outcome.errored_rows, written, buffer)
                reads.append(cell_reads)
                if cell_reads is None:
                    continue
                priors = [window[v, u] for _, _, u, v in cell_reads]
                interp = interpolate(sample.weights, priors)
                output[y, cell_x, channels] = blend(current[y, cell_x, channels], interp, settings.beta)
                blended[group, y, cell_x] = True
            outcome.reads.append(tuple(reads))
        return outcome

    @staticmethod
    def sample_reads(sample, footprint, errored_rows, written, buffer):
        """Bank, word, u and v of each tap, or None when the sample is masked."""
        if not sample.on_map:
            return None
        reads = []
        for weight, (tap_x, tap_y) in zip(sample.weights, sample.taps):
            u = tap_x - footprint.wx
            v = tap_y - footprint.wy
            if weight and v in errored_rows:
                return None
            span = footprint.spans[v] if 0 <= v < WINDOW else None
            if span is None or not span[0] <= u <= span[1] or not written[v, u]:
                raise CaseError(f"tap ({tap_x}, {tap_y}) of sample ({sample.x}, {sample.y}) "
                                f"lies outside the filled span of its window row")
            bank, word = window_address(u, v, buffer)
            reads.append((bank, word, u, v))
        return tuple(reads)


def run_case(records, model=None):
    """Expected output beats of a case; pass a Model to keep its memory and state."""
    model = model or Model()
    return model.run(records)


# -----------------------------------------------------------------------------
# Hand-computed checks
# -----------------------------------------------------------------------------

def settings_for(a=(65536, 0, 0, 65536), t=(0, 0), beta=128, grid=(4, 4), bases=(0, 0x100000, 0x200000, 0x300000),
                 pitch=1536, bypass=0):
    return Settings(a[0], a[1], a[2], a[3], t[0], t[1], beta, grid[0], grid[1], bypass,
                    bases[0], bases[1], bases[2], bases[3], pitch).check()


def self_check():
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: got {seen}, expected {wanted}")

    # input formula, one byte worked by hand
    expect("input byte (1, 2, 3, 4)", input_byte(4, 1, 2, 3), -42)
    expect("input array agrees", int(input_features(4, 24, 24)[2, 1, 3]), -42)

    # packet fields
    settings = settings_for(a=(-1, 2, -3, 65536), t=(-65536, 0x1FFFFFF), beta=0xAB, grid=(8, 2), bypass=1,
                            bases=(0xFF_FFFF_FFE0, 0x20, 0x40, 0x60), pitch=0xFFFFE0)
    beat0, beat1 = encode_packet(settings)
    expect("a_xx of -1", beat0 & 0x3FFFF, 0x3FFFF)
    expect("bypass bit 140", (beat0 >> 140) & 1, 1)
    expect("height blocks", (beat0 >> 136) & 0xF, 2)
    expect("t_x of -1.0", (beat0 >> 72) & 0x3FFFFFF, 0x3FF0000)
    expect("pitch", beat1 >> 160, 0xFFFFE0)
    expect("packet round trip", decode_packet(beat0, beat1), settings)

    # identity reads exactly the prior cell
    identity = settings_for()
    sample = sample_taps(identity, 95, 95)
    expect("identity corner taps", sample.taps, ((95, 95), (95, 95), (95, 95), (95, 95)))
    expect("identity corner on map", sample.on_map, True)
    expect("identity weights", sample.weights, (4096, 0, 0, 0))
    prior = np.array([-128, -1, 0, 1, 127] + [5] * 11, dtype=np.int8)
    expect("identity interp", interpolate(sample.weights, [prior] * 4).tolist(), prior.tolist())

    # half-cell shift in x averages two cells, half rounds up
    half = settings_for(t=(32768, 0))
    sample = sample_taps(half, 10, 7)
    expect("half shift taps", sample.taps, ((10, 7), (11, 7), (10, 8), (11, 8)))
    expect("half shift weights", sample.weights, (2048, 2048, 0, 0))
    left = np.array([3, -3, 127, -128, 0, 1], dtype=np.int8)
    right = np.array([4, -4, 127, -128, -1, -2], dtype=np.int8)
    zero = np.zeros(6, dtype=np.int8)
    expect("half shift interp", interpolate(sample.weights, [left, right, zero, zero]).tolist(),
           [4, -3, 127, -128, 0, 0])

    # sample at x = 95.5 is off the map, at 95.0 not
    expect("half shift last column", sample_taps(half, 95, 0).on_map, False)
    expect("half shift column 94", sample_taps(half, 94, 0).on_map, True)

    # blend at the ends of beta
    current = np.array([100, -128, 7, -7], dtype=np.int64)
    interp = np.array([-50, 127, -7, 7], dtype=np.int64)
    expect("beta 0 returns cur", blend(current, interp, 0).tolist(), [100, -128, 7, -7])
    expect("beta 255", blend(current, interp, 255).tolist(), [-49, 126, -7, 7])
    expect("beta 128", blend(current, interp, 128).tolist(), [25, 0, 0, 0])

    # footprint and fills of the identity pose
    footprint = block_footprint(identity, 0, 0)
    expect("identity window", (footprint.wx, footprint.wy, footprint.ex, footprint.ey, footprint.fits),
           (0, 0, 24, 24, True))
    expect("identity spans", footprint.spans[:26], [(0, 24)] * 25 + [None])
    bursts = pass_bursts(identity, 15 * 4 + 3)
    expect("last block bursts", (len(bursts), bursts[0].address, bursts[0].beats),
           (24, 0x300000 + 72 * 1536 + 72 * 16, 12))

    # a 13-beat row that starts 64 bytes short of a page splits 2 + 11
    paged = settings_for(bases=(4096 - 64, 0, 0, 0), pitch=1536)
    bursts = pass_bursts(paged, 0)
    expect("page split", [(burst.address, burst.beats) for burst in bursts[:3]],
           [(4096 - 64, 2), (4096, 11), (4096 - 64 + 1536, 13)])

    # bank and word
    expect("bank of (5, 3) buffer 1", window_address(5, 3, 1), (5, 128 + 8 + 1))

    # footprint at 30 degrees does not fit
    yaw = 30.0 * np.pi / 180.0
    rotated = settings_for(a=(round(65536 * np.cos(yaw)), round(-65536 * np.sin(yaw)),
                              round(65536 * np.sin(yaw)), round(65536 * np.cos(yaw))), t=(40 << 16, 10 << 16))
    expect("30 degrees misses", block_footprint(rotated, 1, 1).fits, False)
    return failures


if __name__ == "__main__":
    problems = self_check()
    for problem in problems:
        print("FAIL", problem)
    print("model checks:", "FAIL" if problems else "PASS")
    sys.exit(1 if problems else 0)
