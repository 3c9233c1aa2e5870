# ============================================================================
# girasol_model.py
# Bit-exact reference model of Girasol-DET
# ============================================================================

import re
from dataclasses import dataclass, field
from pathlib import Path

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

READERS = 3
LANES = 2
L1_CHANNELS = 2
L1_TAPS = 3
OUT_TAPS = 2

SAMPLE_MIN = -32
SAMPLE_MAX = 31
ACT_MAX = 127
LLR_MIN = -32
LLR_MAX = 31

ZONES = 64
MACROS = 3
WORDS_PER_MACRO = 8
ZONE_WORD_BITS = 256

MAX_OFFSET = 1024
CATCH_UP_SAMPLES = 16
LATENCY_CYCLES = 13

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ZONE_MEMORY_END = 0x2000
ADDR_ID = 0x2000
ADDR_OFFSET = (0x2004, 0x2008, 0x200C)
ADDR_COMMIT = 0x2010
ADDR_STATUS = 0x2014
ADDR_DELAY = (0x2018, 0x201C, 0x2020)
ID_BASE = 0x47440100

OP_WRITE = 0x1
OP_READ = 0x2
OP_END = 0xF

# ----------------------------------------------------------------------------
# Copy points
# ----------------------------------------------------------------------------

# Edge, counted from the launching sector_start, at which a token copies each
# group. The same count is the stage offset at which a pair uses the group.
COPY_EDGES = {
    "w1": 1, "b1": 2, "s1": 3,
    "w2": 5, "b2": 6, "s2": 7,
    "w3": 8, "b3": 9, "s3": 10,
}
USE_EDGES = dict(COPY_EDGES)
LAST_COPY = 10
GROUPS = tuple(COPY_EDGES)


def read_fusion_width(package_path):
    text = Path(package_path).read_text()
    match = re.search(r"localparam\s+int\s+FUSION_WIDTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no FUSION_WIDTH in {package_path}")
    width = int(match.group(1))
    if width not in (3, 4, 5):
        raise ValueError(f"FUSION_WIDTH {width} is outside 3 to 5")
    return width


# ============================================================================
# Arithmetic
# ============================================================================

def round_shift(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def q8(value, shift):
    return min(max(round_shift(value, shift), 0), ACT_MAX)


def q6(value, shift):
    return min(max(round_shift(value, shift), LLR_MIN), LLR_MAX)


def is_tie(value, shift):
    return shift > 0 and abs(value) % (1 << shift) == 1 << (shift - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ============================================================================
# Zone record
# ============================================================================

def field_layout(fusion_width):
    """(group, index, macro, lsb, width, signed) for every field of a zone."""
    layout = []
    for r in range(READERS):
        for c in range(L1_CHANNELS):
            for k in range(L1_TAPS):
                layout.append(("w1", (r, c, k), 0, 8 * (6 * r + 3 * c + k), 8, True))
    for r in range(READERS):
        for c in range(L1_CHANNELS):
            layout.append(("b1", (r, c), 0, 144 + 16 * (2 * r + c), 16, True))
    for j in range(fusion_width):
        for r in range(READERS):
            for c in range(L1_CHANNELS):
                layout.append(("w2", (j, r, c), 1, 8 * (6 * j + 2 * r + c), 8, True))
    if fusion_width == 5:
        b2_macro, b2_lsb = 2, 112
    else:
        b2_macro, b2_lsb = 1, 48 * fusion_width
    for j in range(fusion_width):
        layout.append(("b2", (j,), b2_macro, b2_lsb + 16 * j, 16, True))
    for j in range(fusion_width):
        for k in range(OUT_TAPS):
            layout.append(("w3", (j, k), 2, 8 * (2 * j + k), 8, True))
    layout.append(("b3", (), 2, 80, 16, True))
    layout.append(("s1", (), 2, 96, 5, False))
    layout.append(("s2", (), 2, 101, 5, False))
    layout.append(("s3", (), 2, 106, 5, False))
    return layout


def used_masks(fusion_width):
    masks = [0] * MACROS
    for _, _, macro, lsb, width, _ in field_layout(fusion_width):
        masks[macro] |= ((1 << width) - 1) << lsb
    return masks


def _get(container, index):
    for i in index[:-1]:
        container = container[i]
    return container[index[-1]]


def _set(container, index, value):
    for i in index[:-1]:
        container = container[i]
    container[index[-1]] = value


@dataclass
class Zone:
    fusion_width: int
    w1: list
    b1: list
    s1: int
    w2: list
    b2: list
    s2: int
    w3: list
    b3: int
    s3: int

    @classmethod
    def zero(cls, fusion_width):
        f = fusion_width
        return cls(
            fusion_width=f,
            w1=[[[0] * L1_TAPS for _ in range(L1_CHANNELS)] for _ in range(READERS)],
            b1=[[0] * L1_CHANNELS for _ in range(READERS)],
            s1=0,
            w2=[[[0] * L1_CHANNELS for _ in range(READERS)] for _ in range(f)],
            b2=[0] * f,
            s2=0,
            w3=[[0] * OUT_TAPS for _ in range(f)],
            b3=0,
            s3=0,
        )

    def value(self, group, index):
        if index == ():
            return getattr(self, group)
        return _get(getattr(self, group), index)

    def set_value(self, group, index, value):
        if index == ():
            setattr(self, group, value)
        else:
            _set(getattr(self, group), index, value)

    def pack(self, spare=(0, 0, 0)):
        """Three 256-bit words; spare fills the bits that no field uses."""
        masks = used_masks(self.fusion_width)
        words = [spare[m] & ~masks[m] & ((1 << ZONE_WORD_BITS) - 1) for m in range(MACROS)]
        for group, index, macro, lsb, width, signed in field_layout(self.fusion_width):
            value = self.value(group, index)
            low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
            if not low <= value <= high:
                raise ValueError(f"{group}{list(index)} = {value} does not fit {width} bits")
            words[macro] |= (value & ((1 << width) - 1)) << lsb
        return words

    @classmethod
    def unpack(cls, words, fusion_width):
        zone = cls.zero(fusion_width)
        for group, index, macro, lsb, width, signed in field_layout(fusion_width):
            raw = (words[macro] >> lsb) & ((1 << width) - 1)
            zone.set_value(group, index, to_signed(raw, width) if signed else raw)
        return zone

    def group(self, name):
        return getattr(self, name)


# ============================================================================
# Stream records
# ============================================================================

@dataclass
class Cycle:
    """Inputs of one clk edge of the stream."""
    valid: int = 0
    sector_start: int = 0
    zone_load: int = 0
    zone_id: int = 0
    samples: tuple = (0, 0, 0, 0, 0, 0)     # r0 l0, r0 l1, r1 l0, r1 l1, r2 l0, r2 l1
    apb_start: int = 0


def encode_stim(cycle):
    word = cycle.valid & 1
    word |= (cycle.sector_start & 1) << 1
    word |= (cycle.zone_load & 1) << 2
    word |= (cycle.zone_id & 0x3F) << 3
    for i, sample in enumerate(cycle.samples):
        if not SAMPLE_MIN <= sample <= SAMPLE_MAX:
            raise ValueError(f"sample {sample} out of range")
        word |= (sample & 0x3F) << (9 + 6 * i)
    word |= (cycle.apb_start & 1) << 48
    return word


STIM_END = 1 << 63


def decode_stim(word):
    samples = tuple(to_signed(word >> (9 + 6 * i), 6) for i in range(6))
    return Cycle(
        valid=word & 1,
        sector_start=(word >> 1) & 1,
        zone_load=(word >> 2) & 1,
        zone_id=(word >> 3) & 0x3F,
        samples=samples,
        apb_start=(word >> 48) & 1,
    )


def encode_op(op, address=0, data=0):
    return (op << 60) | ((address & 0x3FFF) << 32) | (data & 0xFFFFFFFF)


def decode_op(word):
    return (word >> 60) & 0xF, (word >> 32) & 0x3FFF, word & 0xFFFFFFFF


def encode_llr(pair):
    return (pair[0] & 0x3F) | ((pair[1] & 0x3F) << 6)


LLR_END = 1 << 15


def decode_llr(word):
    return to_signed(word, 6), to_signed(word >> 6, 6)


class AmbiguousStream(Exception):
    """The stream depends on a case that the specification leaves open."""


# ============================================================================
# Detector
# ============================================================================

@dataclass
class _Pair:
    edge: int
    t: int
    params: dict = field(default_factory=dict)


class Detector:
    """Cycle-level control and sample-level datapath of girasol_det."""

    def __init__(self, fusion_width, copy_edges=None, tokens_block_loads=True, strict=True,
                 collect_stats=False):
        self.fusion_width = fusion_width
        self.collect_stats = collect_stats
        self.copy_edges = dict(COPY_EDGES if copy_edges is None else copy_edges)
        self.tokens_block_loads = tokens_block_loads
        self.strict = strict
        self.memory = [[0] * MACROS for _ in range(ZONES)]
        self.reset()

    # ------------------------------------------------------------------------
    # Main reset
    # ------------------------------------------------------------------------

    def reset(self):
        f = self.fusion_width
        self.edge = 0

        # Zone control
        self.loaded = False
        self.shadow = Zone.zero(f)
        self.shadow_zone = 0
        self.pending = None
        self.in_flight = None
        self.tokens = []
        self.active = {name: Zone.zero(f).group(name) for name in GROUPS}
        self.swapped = False
        self.last_load_zone = 0
        self.last_swap_zone = 0

        # Offsets and alignment
        self.staged = [0] * READERS
        self.armed = None
        self.armed_edge = None
        self.delays = [0] * READERS
        self.catch_up_end = [0] * READERS
        self.raw = [[] for _ in range(READERS)]
        self.aligned = [[] for _ in range(READERS)]

        # Datapath
        self.pairs_in = 0
        self.pipeline = []
        self.hidden = []
        self.llrs = []

        # Records for checks and statistics
        self.sectors = []
        self.loads = []
        self.delay_log = []
        self.stats = {}

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------

    def apb_write(self, address, data):
        """Perform a write at the coming edge. Returns False for an error."""
        address &= 0x3FFC
        data &= 0xFFFFFFFF
        if address < ZONE_MEMORY_END:
            zone, macro, word = address >> 7, (address >> 5) & 3, (address >> 2) & 7
            if macro == 3:
                return False
            mask = 0xFFFFFFFF << (32 * word)
            self.memory[zone][macro] = (self.memory[zone][macro] & ~mask) | (data << (32 * word))
            return True
        if address in ADDR_OFFSET:
            if data > MAX_OFFSET:
                return False
            self.staged[ADDR_OFFSET.index(address)] = data
            return True
        if address == ADDR_COMMIT:
            if data & 1:
                low = min(self.staged)
                self.armed = tuple(offset - low for offset in self.staged)
                self.armed_edge = self.edge
            return True
        return False

    def apb_read(self, address):
        """Read at the coming edge. Returns (data, ok)."""
        address &= 0x3FFC
        if address < ZONE_MEMORY_END:
            zone, macro, word = address >> 7, (address >> 5) & 3, (address >> 2) & 7
            if macro == 3:
                return 0, False
            return (self.memory[zone][macro] >> (32 * word)) & 0xFFFFFFFF, True
        if address == ADDR_ID:
            return ID_BASE + self.fusion_width, True
        if address in ADDR_OFFSET:
            return self.staged[ADDR_OFFSET.index(address)], True
        if address == ADDR_COMMIT:
            return int(self.armed is not None), True
        if address == ADDR_STATUS:
            return self.status(), True
        if address in ADDR_DELAY:
            return self.delays[ADDR_DELAY.index(address)], True
        return 0, False

    def status(self):
        swap_busy = any(self.edge <= launch + LAST_COPY for launch in self.tokens)
        value = int(self.armed is not None)
        value |= int(self.loaded) << 1
        value |= int(self.pending is not None or self.in_flight is not None) << 2
        value |= int(swap_busy) << 3
        value |= int(self.swapped) << 4
        value |= self.last_load_zone << 8
        value |= self.last_swap_zone << 16
        return value

    # ------------------------------------------------------------------------
    # One clk edge
    # ------------------------------------------------------------------------

    def clock(self, cycle):
        edge = self.edge

        # Token copies
        for launch in self.tokens:
            for name, offset in self.copy_edges.items():
                if edge == launch + offset:
                    self.active[name] = self.shadow.group(name)
        last = max(self.copy_edges.values())
        self.tokens = [launch for launch in self.tokens if edge <= launch + last]

        # Parameters seen by pairs in flight
        for pair in self.pipeline:
            for name, offset in USE_EDGES.items():
                if edge == pair.edge + offset:
                    pair.params[name] = self.active[name]
        while self.pipeline and edge >= self.pipeline[0].edge + LAST_COPY:
            self._compute(self.pipeline.pop(0))

        # Load completion
        if self.in_flight is not None and self.in_flight[2] == edge - 1:
            self.shadow_zone, self.shadow, _ = self.in_flight
            self.in_flight = None
            self.loaded = True

        # Load issue
        # A load that issues at the edge of a sector_start holds back its token
        # (z - s = -1 in the load and swap table), so issue is decided first.
        token_busy = any(edge <= launch + LAST_COPY for launch in self.tokens)
        if self.pending is not None and not (token_busy and self.tokens_block_loads):
            zone = self.pending
            self.pending = None
            self.in_flight = (zone, Zone.unpack(self.memory[zone], self.fusion_width), edge)
            self.loaded = False
            self.last_load_zone = zone
            self.loads.append((edge, zone))

        # Sector start
        if cycle.valid and cycle.sector_start:
            self._sector_start(edge)

        # Load request, replacing a kept one
        # Recorded after the launch, because a request sampled with a launching
        # sector_start does not stop it (z - s = 0).
        if cycle.zone_load:
            self.pending = cycle.zone_id

        if cycle.valid:
            self._enter(edge, cycle.samples)

        self.edge += 1

    def idle(self, count):
        for _ in range(count):
            self.clock(Cycle())

    def drain(self):
        self.idle(LAST_COPY + 2)
        assert not self.pipeline

    # ------------------------------------------------------------------------
    # Sector start, offsets and swap
    # ------------------------------------------------------------------------

    def _sector_start(self, edge):
        n0 = 2 * self.pairs_in
        if self.strict and any(n0 < end for end in self.catch_up_end):
            raise AmbiguousStream(f"sector_start at position {n0} inside a catch-up window")

        applied = None
        if self.armed is not None and edge >= self.armed_edge + 2:
            applied = self.armed
            for r in range(READERS):
                if applied[r] != self.delays[r]:
                    self.catch_up_end[r] = n0 + CATCH_UP_SAMPLES
            self.delays = list(applied)
            self.armed = None
            self.delay_log.append((n0, tuple(applied)))

        launched = None
        if self.loaded and self.in_flight is None and self.pending is None:
            self.tokens.append(edge)
            self.swapped = True
            self.last_swap_zone = self.shadow_zone
            launched = self.shadow_zone
        self.sectors.append({"edge": edge, "position": n0, "zone": launched, "delays": applied})

    # ------------------------------------------------------------------------
    # Alignment
    # ------------------------------------------------------------------------

    def _enter(self, edge, samples):
        t = self.pairs_in
        for r in range(READERS):
            self.raw[r].extend(samples[2 * r:2 * r + 2])
        for lane in range(LANES):
            n = 2 * t + lane
            for r in range(READERS):
                delay = self.delays[r]
                if n < delay or n < self.catch_up_end[r]:
                    x = 0
                else:
                    x = self.raw[r][n - delay]
                self.aligned[r].append(x)
        self.pipeline.append(_Pair(edge=edge, t=t))
        self.pairs_in += 1

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------

    def _count(self, key, amount=1):
        self.stats[key] = self.stats.get(key, 0) + amount

    def _observe(self, layer, value, shift):
        if not self.collect_stats:
            return
        if is_tie(value, shift):
            self._count(f"{layer}_ties_{'negative' if value < 0 else 'positive'}")
        self.stats[f"{layer}_sum_min"] = min(self.stats.get(f"{layer}_sum_min", 0), value)
        self.stats[f"{layer}_sum_max"] = max(self.stats.get(f"{layer}_sum_max", 0), value)

    def _compute(self, pair):
        p = pair.params
        f = self.fusion_width
        out = []
        for lane in range(LANES):
            n = 2 * pair.t + lane

            # Layer 1
            a1 = []
            for r in range(READERS):
                history = self.aligned[r]
                taps = [history[n - k] if n - k >= 0 else 0 for k in range(L1_TAPS)]
                channels = []
                for c in range(L1_CHANNELS):
                    v = sum(p["w1"][r][c][k] * taps[k] for k in range(L1_TAPS)) + p["b1"][r][c]
                    self._observe("a1", v, p["s1"])
                    channels.append(q8(v, p["s1"]))
                a1.append(channels)

            # Fusion layer
            h = []
            for j in range(f):
                v = p["b2"][j]
                for r in range(READERS):
                    for c in range(L1_CHANNELS):
                        v += p["w2"][j][r][c] * a1[r][c]
                self._observe("h", v, p["s2"])
                h.append(q8(v, p["s2"]))
            previous = self.hidden[n - 1] if n >= 1 else [0] * f
            self.hidden.append(h)

            # Output layer
            v = p["b3"]
            for j in range(f):
                v += p["w3"][j][0] * h[j] + p["w3"][j][1] * previous[j]
            self._observe("llr", v, p["s3"])
            llr = q6(v, p["s3"])
            out.append(llr)

            # Statistics
            if not self.collect_stats:
                continue
            flat = [value for channels in a1 for value in channels]
            self._count("a1_values", len(flat))
            self._count("a1_zero", flat.count(0))
            self._count("a1_saturated", flat.count(ACT_MAX))
            self._count("h_values", len(h))
            self._count("h_zero", h.count(0))
            self._count("h_saturated", h.count(ACT_MAX))
            self._count("llr_values")
            self._count("llr_zero", int(llr == 0))
            self._count("llr_saturated", int(llr in (LLR_MIN, LLR_MAX)))
        self.llrs.append(tuple(out))


# ============================================================================
# Stream run
# ============================================================================

SETUP_SETTLE_EDGES = 8


@dataclass
class Result:
    llrs: list
    setup_reads: list
    stream_reads: list
    setup_errors: list
    stream_errors: list
    stream_base: int
    detector: Detector


def run_stream(fusion_width, setup_ops, stim, stream_ops, landing=100, detector=None, **options):
    """Run setup operations, then the stream; stream_ops[i] lands landing edges
    after the i-th stim cycle with apb_start set."""
    det = detector if detector is not None else Detector(fusion_width, **options)

    setup_reads, setup_errors = [], []
    for op, address, data in setup_ops:
        if op == OP_WRITE:
            if not det.apb_write(address, data):
                setup_errors.append(address)
        elif op == OP_READ:
            value, ok = det.apb_read(address)
            setup_reads.append(value)
            if not ok:
                setup_errors.append(address)
        det.idle(1)
    det.idle(SETUP_SETTLE_EDGES)

    starts = [i for i, cycle in enumerate(stim) if cycle.apb_start]
    if len(starts) != len(stream_ops):
        raise ValueError(f"{len(starts)} APB starts for {len(stream_ops)} operations")
    landings = {start + landing: op for start, op in zip(starts, stream_ops)}
    base = det.edge

    stream_reads, stream_errors = [], []
    total = len(stim) + landing + 1
    for i in range(total):
        if i in landings:
            op, address, data = landings[i]
            if op == OP_WRITE:
                if not det.apb_write(address, data):
                    stream_errors.append(address)
            elif op == OP_READ:
                value, ok = det.apb_read(address)
                stream_reads.append(value)
                if not ok:
                    stream_errors.append(address)
        det.clock(stim[i] if i < len(stim) else Cycle())
    det.drain()
    return Result(det.llrs, setup_reads, stream_reads, setup_errors, stream_errors, base, det)
