#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py
# Testbench vectors from the reference model
# ============================================================================

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from girasol_model import (  # noqa: E402
    ADDR_COMMIT, ADDR_DELAY, ADDR_ID, ADDR_OFFSET, ADDR_STATUS, LANES, LLR_END, LLR_MAX, LLR_MIN, MACROS,
    OP_END, OP_READ, OP_WRITE, READERS, SAMPLE_MAX, SAMPLE_MIN, STIM_END, WORDS_PER_MACRO, COPY_EDGES,
    Cycle, Detector, Zone, encode_llr, field_layout, encode_op, encode_stim, q6, q8, read_fusion_width, run_stream,
    to_signed,
)

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "girasol_det_pkg.sv"
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_vectors.py"

# An in-stream APB operation lands somewhere in this many cycles after its
# start, and operations are started at least APB_SPACING cycles apart.
APB_WINDOW = 300
APB_SPACING = 150
LANDINGS = (2, APB_SPACING, APB_WINDOW)

STREAM_CYCLE_BUDGET = 60000


# ============================================================================
# Read-back samples
# ============================================================================

PULSE = (0.35, 0.8, 0.35)
INTER_TRACK = 0.3
NOISE = 0.22
SCALE = 11.0


def readback(rng, count, delays=(0, 0, 0)):
    """Raw samples of the three readers, count positions each, such that
    raw[r][n - delays[r]] lines up with the other readers at position n."""
    length = count + max(delays) + len(PULSE)
    tracks = [[rng.choice((-1, 1)) for _ in range(length)] for _ in range(READERS + 2)]
    raw = []
    for r in range(READERS):
        samples = []
        for n in range(count):
            p = n + delays[r] + len(PULSE) - 1
            v = 0.0
            for k, tap in enumerate(PULSE):
                v += tap * (tracks[r + 1][p - k] + INTER_TRACK * (tracks[r][p - k] + tracks[r + 2][p - k]))
            v += rng.gauss(0.0, NOISE)
            samples.append(min(max(round(v * SCALE), SAMPLE_MIN), SAMPLE_MAX))
        raw.append(samples)
    return raw


def aligned_fit_set(seed=99, count=1500):
    raw = readback(random.Random(seed), count)
    return [[raw[r][n] for r in range(READERS)] for n in range(count)]


# ============================================================================
# Zone parameters
# ============================================================================

def _different(rng, low, high, avoid):
    while True:
        value = rng.randint(low, high)
        if value not in avoid:
            return value


def _fit_shift(values, requantize, edges, limit, avoid):
    """Smallest shift whose share of results at the range edges is at most limit."""
    for shift in range(32):
        share = sum(1 for v in values if requantize(v, shift) in edges) / len(values)
        if share <= limit:
            break
    candidates = [s for s in range(shift, 32) if s not in avoid] + [s for s in range(shift, -1, -1) if s not in avoid]
    return candidates[0]


def random_zone(rng, fusion_width, fit, differ_from=()):
    """Random zone with shifts fitted to the data, differing from every zone in
    differ_from in each weight, bias and shift."""
    f = fusion_width
    zone = Zone.zero(f)

    def avoid(group, index):
        return {other.value(group, index) for other in differ_from}

    # Layer 1
    for r in range(READERS):
        for c in range(2):
            for k in range(3):
                zone.w1[r][c][k] = _different(rng, -128, 127, avoid("w1", (r, c, k)))
    pre1 = [[[sum(zone.w1[r][c][k] * (fit[n - k][r] if n >= k else 0) for k in range(3)) for c in range(2)]
             for r in range(READERS)] for n in range(len(fit))]
    for r in range(READERS):
        for c in range(2):
            spread = math.sqrt(sum(p[r][c] ** 2 for p in pre1) / len(pre1))
            low = max(-32768, round(-0.3 * spread))
            high = min(32767, round(0.8 * spread))
            zone.b1[r][c] = _different(rng, low, high, avoid("b1", (r, c)))
    sums1 = [p[r][c] + zone.b1[r][c] for p in pre1 for r in range(READERS) for c in range(2)]
    zone.s1 = _fit_shift(sums1, q8, (127,), 0.02, avoid("s1", ()))
    a1 = [[[q8(p[r][c] + zone.b1[r][c], zone.s1) for c in range(2)] for r in range(READERS)] for p in pre1]

    # Fusion layer
    for j in range(f):
        for r in range(READERS):
            for c in range(2):
                zone.w2[j][r][c] = _different(rng, -128, 127, avoid("w2", (j, r, c)))
    pre2 = [[sum(zone.w2[j][r][c] * a[r][c] for r in range(READERS) for c in range(2)) for j in range(f)]
            for a in a1]
    for j in range(f):
        spread = math.sqrt(sum(p[j] ** 2 for p in pre2) / len(pre2)) or 1.0
        low = max(-32768, round(-0.2 * spread))
        high = min(32767, round(0.9 * spread))
        zone.b2[j] = _different(rng, low, high, avoid("b2", (j,)))
    sums2 = [p[j] + zone.b2[j] for p in pre2 for j in range(f)]
    zone.s2 = _fit_shift(sums2, q8, (127,), 0.02, avoid("s2", ()))
    h = [[q8(p[j] + zone.b2[j], zone.s2) for j in range(f)] for p in pre2]

    # Output layer
    for j in range(f):
        for k in range(2):
            zone.w3[j][k] = _different(rng, -128, 127, avoid("w3", (j, k)))
    pre3 = [sum(zone.w3[j][0] * h[n][j] + zone.w3[j][1] * (h[n - 1][j] if n else 0) for j in range(f))
            for n in range(len(h))]
    spread = math.sqrt(sum(v * v for v in pre3) / len(pre3)) or 1.0
    mean = sum(pre3) / len(pre3)
    low = max(-32768, round(-mean - 0.3 * spread))
    high = min(32767, round(-mean + 0.3 * spread))
    zone.b3 = _different(rng, min(low, high), max(low, high), avoid("b3", ()))
    zone.s3 = _fit_shift([v + zone.b3 for v in pre3], q6, (LLR_MIN, LLR_MAX), 0.08, avoid("s3", ()))
    return zone


def wide_zone(rng, fusion_width):
    """Zone whose sums reach far into their widths while the outputs still vary."""
    f = fusion_width
    zone = Zone.zero(f)

    # Layer 1 sums of 21,000 to 45,000
    for r in range(READERS):
        zone.w1[r][0] = [127, 127, 127]
        zone.w1[r][1] = [127, -128, 127]
        zone.b1[r] = [32767, 32767]
    zone.s1 = 9

    # Channel 0 from 64,000 to 98,000, channel 1 from -98,000 to -64,000
    for r in range(READERS):
        for c in range(2):
            zone.w2[0][r][c] = 127
            zone.w2[1][r][c] = -128
            for j in range(2, f):
                zone.w2[j][r][c] = rng.randint(-128, 127)
    zone.b2[0] = 32767
    zone.b2[1] = -32768
    for j in range(2, f):
        zone.b2[j] = rng.randint(0, 8000)
    zone.s2 = 10

    # Output sums near -50,000
    for j in range(f):
        for k in range(2):
            zone.w3[j][k] = -128 if j == 0 else rng.randint(-128, 127)
    zone.b3 = -32768
    zone.s3 = 11
    return zone


def differs_everywhere(one, other):
    return all(one.value(g, i) != other.value(g, i) for g, i, *_ in field_layout(one.fusion_width))


# ============================================================================
# Case builder
# ============================================================================

class Case:
    def __init__(self, name, fusion_width, seed, title):
        self.name = name
        self.fusion_width = fusion_width
        self.rng = random.Random(seed)
        self.title = title
        self.setup = []
        self.cycles = []
        self.stream_ops = []
        self.zones = {}
        self.checks = []

    # Setup operations

    def write_zone(self, zone_id, zone, spare=True):
        words = zone.pack(tuple(self.rng.getrandbits(256) for _ in range(MACROS)) if spare else (0, 0, 0))
        self.zones[zone_id] = zone
        for macro in range(MACROS):
            for word in range(WORDS_PER_MACRO):
                address = zone_id * 0x80 + macro * 0x20 + word * 4
                self.setup.append((OP_WRITE, address, (words[macro] >> (32 * word)) & 0xFFFFFFFF))

    def read_back_zone(self, zone_id, macro):
        for word in range(WORDS_PER_MACRO):
            self.setup.append((OP_READ, zone_id * 0x80 + macro * 0x20 + word * 4, 0))

    def write_offsets(self, offsets, commit=True):
        for r, offset in enumerate(offsets):
            self.setup.append((OP_WRITE, ADDR_OFFSET[r], offset))
        if commit:
            self.setup.append((OP_WRITE, ADDR_COMMIT, 1))

    # Stream cycles

    def idle(self, count, garbage=False):
        first = len(self.cycles)
        for _ in range(count):
            self.cycles.append(self._gap_cycle(garbage))
        return first

    def pairs(self, count, gap=0.0, garbage=False):
        """Append count valid pairs with idle cycles at rate gap; returns their cycle indices."""
        indices = []
        while len(indices) < count:
            if gap and self.rng.random() < gap:
                self.cycles.append(self._gap_cycle(garbage))
                continue
            indices.append(len(self.cycles))
            self.cycles.append(Cycle(valid=1))
        return indices

    def _gap_cycle(self, garbage):
        if not garbage:
            return Cycle()
        rng = self.rng
        return Cycle(
            sector_start=int(rng.random() < 0.05),
            zone_id=rng.randrange(64),
            samples=tuple(rng.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(6)),
        )

    def sector(self, index):
        assert self.cycles[index].valid, "sector_start needs smp_valid"
        self.cycles[index].sector_start = 1

    def load(self, index, zone_id):
        assert zone_id in self.zones, f"zone {zone_id} is not written in setup"
        self.cycles[index].zone_load = 1
        self.cycles[index].zone_id = zone_id

    def apb(self, index, op, address, data=0):
        self.stream_ops.append((index, op, address, data))

    def fill_samples(self, raw):
        t = 0
        for cycle in self.cycles:
            if cycle.valid:
                cycle.samples = tuple(raw[r][2 * t + lane] for r in range(READERS) for lane in range(2))
                t += 1

    def pair_count(self):
        return sum(cycle.valid for cycle in self.cycles)

    # Model runs

    def _ordered_ops(self):
        ops = sorted(self.stream_ops)
        for cycle in self.cycles:
            cycle.apb_start = 0
        for index, *_ in ops:
            self.cycles[index].apb_start = 1
        return ops

    def simulate(self, landing=APB_SPACING, **options):
        ops = self._ordered_ops()
        return run_stream(self.fusion_width, self.setup, self.cycles, [op[1:] for op in ops],
                          landing=landing, **options)

    def finish(self):
        """Run the model at every landing, check that the outcome does not depend
        on it, and fill in the expected read data."""
        ops = self._ordered_ops()
        starts = [op[0] for op in ops]
        for first, second in zip(starts, starts[1:]):
            assert second - first >= APB_SPACING, f"{self.name}: APB starts {first} and {second} too close"
        if starts:
            assert starts[-1] + APB_WINDOW < len(self.cycles), f"{self.name}: APB operation too near the end"

        results = [self.simulate(landing, collect_stats=landing == LANDINGS[0]) for landing in LANDINGS]
        reference = results[0]
        for result in results[1:]:
            assert result.llrs == reference.llrs, f"{self.name}: LLRs depend on APB landing"
            assert result.stream_reads == reference.stream_reads, f"{self.name}: reads depend on APB landing"
        assert not reference.setup_errors and not reference.stream_errors, f"{self.name}: APB error expected"

        # Zone accesses must be clear of every load issue, which the model lets pass
        for start, op, address, _ in ops:
            if address < 0x2000:
                for edge, _zone in reference.detector.loads:
                    offset = edge - reference.stream_base
                    assert not start <= offset <= start + APB_WINDOW, \
                        f"{self.name}: load at {offset} near zone access at {start}"

        setup_reads = iter(reference.setup_reads)
        self.setup = [(op, a, next(setup_reads) if op == OP_READ else d) for op, a, d in self.setup]
        stream_reads = iter(reference.stream_reads)
        self.stream_ops = [(i, op, a, next(stream_reads) if op == OP_READ else d) for i, op, a, d in ops]
        self.result = reference
        return reference

    # Files

    def write(self, directory):
        header = [
            f"// Generated by model/gen_vectors.py ({COMMAND}), do not edit",
            f"// Case {self.name}, FUSION_WIDTH {self.fusion_width}: {self.title}",
        ]

        def emit(suffix, words, digits):
            lines = header + [f"{word:0{digits}x}" for word in words]
            (directory / f"{self.name}.{suffix}.hex").write_text("\n".join(lines) + "\n")

        emit("setup", [encode_op(*op) for op in self.setup] + [encode_op(OP_END)], 16)
        emit("stim", [encode_stim(cycle) for cycle in self.cycles] + [STIM_END], 16)
        emit("apb", [encode_op(op, a, d) for _, op, a, d in self.stream_ops] + [encode_op(OP_END)], 16)
        emit("llr", [encode_llr(pair) for pair in self.result.llrs] + [LLR_END], 4)


# ============================================================================
# Checks on the outcome
# ============================================================================

def statistics(result):
    stats = result.detector.stats
    llrs = [value for pair in result.llrs for value in pair]
    return {
        "pairs": len(result.llrs),
        "llr_saturated": sum(v in (LLR_MIN, LLR_MAX) for v in llrs) / len(llrs),
        "llr_zero": sum(v == 0 for v in llrs) / len(llrs),
        "llr_distinct": len(set(llrs)),
        "a1_zero": stats["a1_zero"] / stats["a1_values"],
        "a1_saturated": stats["a1_saturated"] / stats["a1_values"],
        "h_zero": stats["h_zero"] / stats["h_values"],
        "h_saturated": stats["h_saturated"] / stats["h_values"],
        "ties": {key: value for key, value in sorted(stats.items()) if "_ties_" in key},
    }


def first_difference(one, other):
    for t, (a, b) in enumerate(zip(one, other)):
        if a != b:
            return t
    return None if len(one) == len(other) else min(len(one), len(other))


def copy_mutants(loads=False):
    """Copy-point faults that a swap case must expose."""
    mutants = {}
    for name in COPY_EDGES:
        for step in (-1, 1):
            edges = dict(COPY_EDGES)
            edges[name] += step
            mutants[f"{name} copied {'early' if step < 0 else 'late'}"] = {"copy_edges": edges}
    for layer, names in (("layer 1", ("w1", "b1", "s1")), ("fusion", ("w2", "b2", "s2")),
                         ("output", ("w3", "b3", "s3"))):
        edges = dict(COPY_EDGES)
        for name in names:
            edges[name] = COPY_EDGES[names[0]]
        mutants[f"{layer} copied on one edge"] = {"copy_edges": edges}
    if loads:
        mutants["load issued during a token"] = {"tokens_block_loads": False}
    return mutants


def expect_mutants_caught(case, mutants):
    missed = []
    for label, options in mutants.items():
        result = case.simulate(**options)
        if first_difference(result.llrs, case.result.llrs) is None:
            missed.append(label)
    assert not missed, f"{case.name}: mutants not caught: {missed}"
    return len(mutants)


# ============================================================================
# Cases
# ============================================================================

FIT = aligned_fit_set()


def zone_chain(rng, fusion_width, count, cyclic=False):
    zones = []
    for i in range(count):
        differ = zones[-1:]
        if cyclic and i == count - 1:
            differ = [zones[-1], zones[0]]
        zones.append(random_zone(rng, fusion_width, FIT, differ))
    return zones


def case_workload(f):
    case = Case("workload", f, 101, "sustained stream, six sectors, a zone switch at each")
    rng = case.rng
    ids = [0x05, 0x2A, 0x3F, 0x11, 0x00]
    zones = zone_chain(rng, f, len(ids), cyclic=True)
    for zone_id, zone in zip(ids, zones):
        case.write_zone(zone_id, zone)
    case.read_back_zone(ids[0], 2)
    case.write_offsets((10, 47, 610))
    case.setup.append((OP_READ, ADDR_ID, 0))
    case.setup.append((OP_READ, ADDR_COMMIT, 0))

    # Sectors
    order = ids + [ids[0]]
    lengths = [rng.randint(1000, 1300) for _ in order]
    case.idle(4)
    starts = []
    for length in lengths:
        starts.append(case.pairs(length)[0])
    case.idle(2)
    case.load(0, order[0])
    for k, start in enumerate(starts):
        case.sector(start)
        if k + 1 < len(order):
            case.load(start + lengths[k] // 2, order[k + 1])

    # Register reads between the events
    for r in range(READERS):
        case.apb(starts[0] + 100 + APB_SPACING * r, OP_READ, ADDR_DELAY[r])
    case.apb(starts[2] + 120, OP_READ, ADDR_STATUS)
    case.apb(starts[3] + lengths[3] // 2 + 80, OP_READ, ADDR_STATUS)

    case.fill_samples(readback(rng, 2 * case.pair_count(), (0, 37, 600)))
    result = case.finish()
    assert all(differs_everywhere(a, b) for a, b in zip(zones, zones[1:] + zones[:1]))
    assert [s["zone"] for s in result.detector.sectors] == order
    assert case.stream_ops[0][3] == 0 and case.stream_ops[1][3] == 37 and case.stream_ops[2][3] == 600
    whole_layer = {label: options for label, options in copy_mutants().items() if "one edge" in label}
    case.checks.append(f"{expect_mutants_caught(case, whole_layer)} whole-layer copy mutants caught")
    return case


def case_gaps(f):
    case = Case("gaps", f, 202, "valid gaps, offsets committed mid-stream, zone rewritten mid-stream")
    rng = case.rng
    ids = [0x01, 0x3E, 0x20, 0x0B]
    zones = zone_chain(rng, f, len(ids))
    for zone_id, zone in zip(ids, zones):
        case.write_zone(zone_id, zone)
    wide_id = 0x33
    case.write_zone(wide_id, wide_zone(rng, f))
    case.write_offsets((1, 1023, 0))
    case.setup.append((OP_READ, ADDR_OFFSET[1], 0))

    # Sectors, with long gaps before some of them
    order = [ids[0], ids[1], wide_id, ids[2], ids[3], ids[1]]
    lengths = [rng.randint(550, 700) for _ in order]
    long_gaps = {1: 40, 3: 400, 4: 150}
    case.idle(3, garbage=True)
    starts = []
    for k, length in enumerate(lengths):
        if k in long_gaps:
            case.idle(long_gaps[k], garbage=True)
        indices = case.pairs(length, gap=0.2, garbage=True)
        starts.append(indices)
    case.idle(4, garbage=True)

    # Every stray strobe is either in a gap or removed
    for cycle in case.cycles:
        cycle.zone_load = 0
    case.load(0, order[0])
    for k, indices in enumerate(starts):
        case.sector(indices[0])
        if k + 1 < len(order):
            case.load(indices[len(indices) // 3], order[k + 1])

    # Offsets (1024, 0, 513), committed in sector 1 and applied by sector 2
    base = starts[1][len(starts[1]) // 2] - 4 * APB_SPACING
    for r, offset in enumerate((1024, 0, 513)):
        case.apb(base + APB_SPACING * r, OP_WRITE, ADDR_OFFSET[r], offset)
    case.apb(base + 3 * APB_SPACING, OP_WRITE, ADDR_COMMIT, 1)
    assert base + 4 * APB_SPACING <= starts[2][0] - APB_WINDOW
    case.apb(starts[2][0] + 40, OP_READ, ADDR_DELAY[0])

    # Rewrite part of the zone loaded for sector 4, after the load in sector 2
    target = ids[3]
    changed = Zone.unpack(case.zones[target].pack(), f)
    for index in ((0, 0, 0), (0, 0, 1), (0, 0, 2), (0, 1, 0)):
        changed.set_value("w1", index, rng.randint(-128, 127))
    for index in ((0, 2, 0), (0, 2, 1), (1, 0, 0), (1, 0, 1)):
        changed.set_value("w2", index, rng.randint(-128, 127))
    for index in ((0, 0), (0, 1), (1, 0), (1, 1)):
        changed.set_value("w3", index, rng.randint(-128, 127))
    new_words = changed.pack()
    old_words = case.zones[target].pack()
    rewrite_at = starts[2][len(starts[2]) // 3] + 10
    rewrites = []
    for macro in range(MACROS):
        for word in range(WORDS_PER_MACRO):
            new = (new_words[macro] >> (32 * word)) & 0xFFFFFFFF
            if new != (old_words[macro] >> (32 * word)) & 0xFFFFFFFF:
                rewrites.append((target * 0x80 + macro * 0x20 + word * 4, new))
    assert len(rewrites) == 3
    for address, data in rewrites:
        case.apb(rewrite_at, OP_WRITE, address, data)
        rewrite_at += APB_SPACING
    case.apb(rewrite_at, OP_READ, rewrites[1][0])
    assert rewrite_at + APB_WINDOW < starts[3][len(starts[3]) // 3]

    case.fill_samples(readback(rng, 2 * case.pair_count(), (1, 1023, 0)))
    result = case.finish()
    assert [s["zone"] for s in result.detector.sectors] == order
    assert result.detector.delay_log[1][1] == (1024, 0, 513)
    assert case.stream_ops[4][3] == 1024
    stray = sum(1 for c in case.cycles if c.sector_start and not c.valid)
    case.checks.append(f"{stray} sector_start strobes in gaps ignored")

    # The rewrite must change the zone
    kept = list(case.stream_ops)
    case.stream_ops = [(i, op, a, (old_words[(a >> 5) & 3] >> (32 * ((a >> 2) & 7))) & 0xFFFFFFFF)
                       if op == OP_WRITE and a < 0x2000 else (i, op, a, d) for i, op, a, d in kept]
    unchanged = case.simulate().llrs
    case.stream_ops = kept
    assert first_difference(unchanged, result.llrs) is not None
    case.checks.append("the zone rewrite during the stream changes LLRs")
    return case


def case_offsets(f):
    """offsets_a to offsets_e share one stream and differ in their setup offsets."""
    rng = random.Random(303)
    ids = [0x07, 0x38]
    zones = zone_chain(rng, f, len(ids))
    samples_rng = random.Random(304)
    cases = []
    variants = {
        "offsets_a": (10, 47, 610),
        "offsets_b": (0, 37, 600),
        "offsets_c": (4, 6, 8),
        "offsets_d": (1024, 1024, 1024),
        "offsets_e": (0, 1024, 1024),
    }
    raw = None
    for name, offsets in variants.items():
        case = Case(name, f, 305, f"offsets {offsets} committed in setup")
        for zone_id, zone in zip(ids, zones):
            case.write_zone(zone_id, zone)
        case.write_offsets(offsets)
        case.setup.append((OP_READ, ADDR_OFFSET[2], 0))
        case.idle(3)
        order = [ids[0], ids[1], ids[0]]
        starts = [case.pairs(400)[0] for _ in order]
        case.idle(2)
        case.load(0, order[0])
        for k, start in enumerate(starts):
            case.sector(start)
            if k + 1 < len(order):
                case.load(start + 200, order[k + 1])
        for r in range(READERS):
            case.apb(starts[1] + 50 + APB_SPACING * r, OP_READ, ADDR_DELAY[r])
        if raw is None:
            raw = readback(samples_rng, 2 * case.pair_count(), (0, 37, 600))
        case.fill_samples(raw)
        result = case.finish()
        low = min(offsets)
        assert [op[3] for op in case.stream_ops] == [o - low for o in offsets]
        assert [s["zone"] for s in result.detector.sectors] == order
        cases.append(case)

    by_name = {case.name: case for case in cases}
    assert by_name["offsets_a"].result.llrs == by_name["offsets_b"].result.llrs
    assert by_name["offsets_a"].result.llrs != by_name["offsets_c"].result.llrs
    by_name["offsets_a"].checks.append("same LLR stream as offsets_b")
    return cases


class StuckBufferBit(Detector):
    """A faulty alignment unit that loses one bit of the samples that it reads
    back from a line buffer. Each window (first pair, end pair, reader, parity,
    lane) names the reader, and the lane in pairs of one parity, that lose it."""

    def __init__(self, fusion_width, windows, bit=3):
        super().__init__(fusion_width)
        self.windows = windows
        self.bit = bit

    def _enter(self, edge, samples):
        super()._enter(edge, samples)
        t = self.pairs_in - 1
        for first, end, reader, parity, lane in self.windows:
            if first <= t < end and t % 2 == parity and self.delays[reader] >= PHASE_MIN_DELAY:
                n = 2 * t + lane
                x = self.aligned[reader][n]
                self.aligned[reader][n] = to_signed((x & 0x3F) & ~(1 << self.bit), 6)


# Delays below 8 come from the register tail and not from the line buffer
PHASE_MIN_DELAY = 8

# Each set leaves one reader at 0 and gives the other two buffered delays, so
# that the six sets put every reader at every phase of a four-sample word
PHASE_SETS = (
    (0, 13, 602),
    (9, 0, 1023),
    (514, 263, 0),
    (19, 0, 8),
    (0, 1022, 17),
    (1024, 600, 0),
)
PHASE_WINDOW = 100
PHASE_SPACING = 110


def case_offset_phases(f):
    case = Case("offset_phases", f, 707, "every reader at every delay phase of a line buffer word")
    rng = case.rng
    zone_id = 0x27
    case.write_zone(zone_id, random_zone(rng, f, FIT))
    case.write_offsets(PHASE_SETS[0])

    # One sector for each set; the next set is written and committed during it
    case.idle(3)
    length = 20 + 4 * APB_SPACING + APB_WINDOW
    first_pairs = []
    starts = []
    for _ in PHASE_SETS:
        first_pairs.append(case.pair_count())
        starts.append(case.pairs(length)[0])
    case.idle(2)
    case.load(0, zone_id)
    for k, start in enumerate(starts):
        case.sector(start)
        if k + 1 == len(PHASE_SETS):
            break
        operations = [(ADDR_OFFSET[r], offset) for r, offset in enumerate(PHASE_SETS[k + 1])]
        operations.append((ADDR_COMMIT, 1))
        for i, (address, data) in enumerate(operations):
            case.apb(start + 20 + APB_SPACING * i, OP_WRITE, address, data)
    case.apb(starts[-1] + 20, OP_READ, ADDR_DELAY[0])

    case.fill_samples(readback(rng, 2 * case.pair_count()))
    result = case.finish()
    assert [entry[1] for entry in result.detector.delay_log] == list(PHASE_SETS)
    assert case.stream_ops[-1][3] == PHASE_SETS[-1][0]
    for r in range(READERS):
        phases = {offsets[r] % 4 for offsets in PHASE_SETS if offsets[r] >= PHASE_MIN_DELAY}
        assert phases == {0, 1, 2, 3}, f"reader {r} phases {phases}"

    # A lost bit in each buffered reader, lane and pair parity of every sector,
    # one at a time in windows that are far enough apart to be told apart
    windows = []
    for first, offsets in zip(first_pairs, PHASE_SETS):
        combinations = [(r, parity, lane) for r in range(READERS) if offsets[r] >= PHASE_MIN_DELAY
                        for parity in range(2) for lane in range(LANES)]
        for j, combination in enumerate(combinations):
            begin = first + 40 + PHASE_SPACING * j
            assert begin + PHASE_WINDOW <= first + length
            windows.append((begin, begin + PHASE_WINDOW, *combination))
    faulty = case.simulate(detector=StuckBufferBit(f, windows)).llrs
    for begin, end, r, parity, lane in windows:
        assert faulty[begin:end + 2] != result.llrs[begin:end + 2], \
            f"lost bit of reader {r}, lane {lane}, pair parity {parity} at pairs {begin} to {end} not seen"
    case.checks.append(f"{len(windows)} lost bits of buffered samples, by reader, delay phase, lane and pair "
                       f"parity, caught")
    return case


def case_zone_sweep(f):
    case = Case("zone_sweep", f, 404, "zone_load from -2 to +12 cycles around a sector_start, R1 and R4 switches")
    rng = case.rng
    case.write_offsets((2, 0, 7))
    zone_events = []

    # R4 zones
    r4_a, r4_b = 0x00, 0x3F
    zone_b = Zone.zero(f)
    zone_b.b2[0] = 64
    zone_b.w3[0][1] = 16
    zone_b.s3 = 4
    case.write_zone(r4_a, Zone.zero(f), spare=False)
    case.write_zone(r4_b, zone_b, spare=False)

    # Sweep zones, each different from the others everywhere
    sweep_ids = [0x12, 0x24, 0x36]
    sweep_zones = []
    for _ in sweep_ids:
        sweep_zones.append(random_zone(rng, f, FIT, sweep_zones))
    for zone_id, zone in zip(sweep_ids, sweep_zones):
        case.write_zone(zone_id, zone)

    # R1 zones, differing from the base only in b1, s2 or b3
    base_id, b1_id, s2_id, b3_id = 0x08, 0x09, 0x0A, 0x0B
    base = random_zone(rng, f, FIT)
    variants = {}
    changed = Zone.unpack(base.pack(), f)
    for r in range(READERS):
        for c in range(2):
            changed.b1[r][c] += rng.choice((-1, 1)) * (1 << base.s1) * rng.randint(8, 20)
            changed.b1[r][c] = min(max(changed.b1[r][c], -32768), 32767)
    variants[b1_id] = changed
    changed = Zone.unpack(base.pack(), f)
    changed.s2 = base.s2 + 1 if base.s2 < 31 else base.s2 - 1
    variants[s2_id] = changed
    changed = Zone.unpack(base.pack(), f)
    changed.b3 = min(max(base.b3 + rng.choice((-1, 1)) * (1 << base.s3) * 12, -32768), 32767)
    variants[b3_id] = changed
    case.write_zone(base_id, base)
    for zone_id, zone in variants.items():
        case.write_zone(zone_id, zone)

    # R4: all-zero zone, then zone B at n0
    case.idle(3)
    valid = case.pairs(40)
    case.load(0, r4_a)
    case.sector(valid[0])
    case.load(valid[10], r4_b)
    case.sector(valid[20])
    r4_pair = 20

    # Sweep sub-sequences, with continuous valid and then with gaps
    expected = []
    for gap in (0.0, 0.25):
        for n, offset in enumerate(range(-2, 13)):
            roles = [sweep_ids[(n + i) % 3] for i in range(3)]
            zone_c, zone_a, zone_b = roles if gap == 0.0 else roles[::-1]
            first = len(case.cycles)
            case.pairs(60, gap=gap)
            length = len(case.cycles) - first

            def at(cycle):
                index = first + cycle
                case.cycles[index].valid = 1
                return index

            launch = 32
            case.load(first, zone_c)
            case.sector(at(4))
            case.load(first + 20, zone_a)
            case.sector(at(launch))
            case.load(first + launch + offset, zone_b)
            if offset == -2:
                probes, outcome = [], [(zone_c, 4), (zone_b, launch)]
            elif offset == -1:
                probes = [launch + 1]
                outcome = [(zone_c, 4), (None, launch), (zone_b, launch + 1)]
            elif offset <= 10:
                probes = [launch + 11, launch + 12]
                outcome = [(zone_c, 4), (zone_a, launch), (None, launch + 11), (zone_b, launch + 12)]
            else:
                probes = [launch + offset + 1, launch + offset + 2]
                outcome = [(zone_c, 4), (zone_a, launch), (None, probes[0]), (zone_b, probes[1])]
            for probe in probes:
                case.sector(at(probe))
            assert length > max([launch] + probes) + 12
            expected += [(zone, first + cycle) for zone, cycle in outcome]
            zone_events.append((offset, gap))

    # R1 switches
    r1_pairs = {}
    for variant_id in (b1_id, s2_id, b3_id):
        valid = case.pairs(60)
        case.load(valid[0], base_id)
        case.sector(valid[6])
        case.load(valid[20], variant_id)
        case.sector(valid[30])
        r1_pairs[variant_id] = case.pair_count() - 60 + 30
    case.idle(2)

    case.fill_samples(readback(rng, 2 * case.pair_count(), (2, 0, 7)))
    result = case.finish()

    # R4 outcome
    llrs = result.llrs
    assert llrs[r4_pair] == (0, 31), f"R4: {llrs[r4_pair]}"
    assert llrs[r4_pair - 1] == (0, 0)
    case.checks.append(f"R4: llr[n0] = {llrs[r4_pair][0]}, llr[n0+1] = {llrs[r4_pair][1]}")

    # Load and swap outcomes against the interface table
    base_edge = result.stream_base
    seen = {s["edge"] - base_edge: s["zone"] for s in result.detector.sectors}
    for zone, cycle in expected:
        assert seen[cycle] == zone, f"sweep: cycle {cycle} swapped {seen[cycle]}, table says {zone}"
    case.checks.append(f"{len(expected)} swap outcomes match the load and swap table")

    # R1: a copy one edge early or late changes LLRs within 8 positions of n0
    for variant_id, group in ((b1_id, "b1"), (s2_id, "s2"), (b3_id, "b3")):
        t0 = r1_pairs[variant_id]
        for step in (-1, 1):
            edges = dict(COPY_EDGES)
            edges[group] += step
            mutant = case.simulate(copy_edges=edges).llrs
            window = range(t0 - 4, t0 + 5)
            assert any(mutant[t] != llrs[t] for t in window), f"R1 {group} {step:+d} not seen"
    case.checks.append("R1: b1, s2 and b3 copied one edge early or late change LLRs n0-8 to n0+8")
    case.checks.append(f"{expect_mutants_caught(case, copy_mutants(loads=True))} copy and load mutants caught")
    return case


class ImmediateOffsets(Detector):
    """A faulty register file that applies each OFFSETn write as a set."""

    def apb_write(self, address, data):
        ok = super().apb_write(address, data)
        if ok and address in ADDR_OFFSET:
            super().apb_write(ADDR_COMMIT, 1)
        return ok


def case_mixed_commit(f):
    case = Case("mixed_commit", f, 505, "staged offsets, commit, two commits, a repeated commit")
    rng = case.rng
    ids = [0x15, 0x2B, 0x3C]
    zones = zone_chain(rng, f, len(ids), cyclic=True)
    for zone_id, zone in zip(ids, zones):
        case.write_zone(zone_id, zone)
    case.write_offsets((0, 400, 800))

    case.idle(4)
    order = [ids[0], ids[1], ids[2], ids[0], ids[1], ids[2]]
    lengths = [650, 800, 800, 1400, 800, 500]
    starts = [case.pairs(length)[0] for length in lengths]
    case.idle(2)
    case.load(0, order[0])
    for k, start in enumerate(starts):
        case.sector(start)
        if k + 1 < len(order):
            case.load(start + 100, order[k + 1])

    def spaced(first, operations):
        for k, (op, address, data) in enumerate(operations):
            case.apb(first + 120 + APB_SPACING * k, op, address, data)
        return first + 120 + APB_SPACING * (len(operations) - 1) + APB_WINDOW

    # Sector 0: (0, 400, 800) in use; OFFSET0 = 800 staged
    end = spaced(starts[0], [(OP_READ, ADDR_DELAY[1], 0), (OP_WRITE, ADDR_OFFSET[0], 800)])
    assert end < starts[1]

    # Sector 1 starts between the staging writes
    end = spaced(starts[1], [(OP_WRITE, ADDR_OFFSET[1], 400), (OP_WRITE, ADDR_OFFSET[2], 0),
                             (OP_READ, ADDR_DELAY[0], 0)])
    assert end < starts[2]

    # Sector 2 still (0, 400, 800); commit
    end = spaced(starts[2], [(OP_READ, ADDR_DELAY[2], 0), (OP_WRITE, ADDR_COMMIT, 1),
                             (OP_READ, ADDR_COMMIT, 0)])
    assert end < starts[3]

    # Sector 3 applies (800, 400, 0); two commits before sector 4
    end = spaced(starts[3], [(OP_READ, ADDR_DELAY[0], 0), (OP_WRITE, ADDR_OFFSET[0], 20),
                             (OP_WRITE, ADDR_OFFSET[1], 0), (OP_WRITE, ADDR_OFFSET[2], 1000),
                             (OP_WRITE, ADDR_COMMIT, 1)])
    assert end < starts[4]
    end = spaced(starts[4] - 600, [(OP_WRITE, ADDR_OFFSET[2], 9), (OP_WRITE, ADDR_COMMIT, 1)])
    assert end < starts[4]

    # Sector 4 applies (20, 0, 9); the same set committed again before sector 5
    end = spaced(starts[4], [(OP_READ, ADDR_DELAY[2], 0), (OP_WRITE, ADDR_COMMIT, 1)])
    assert end < starts[5]

    case.fill_samples(readback(rng, 2 * case.pair_count(), (0, 400, 800)))
    result = case.finish()

    det = result.detector
    applied = [(s["position"] // 2, s["delays"]) for s in det.sectors]
    assert [a[1] for a in applied] == [(0, 400, 800), None, None, (800, 400, 0), (20, 0, 9), (20, 0, 9)], applied
    reads = [op[3] for op in case.stream_ops if op[1] == OP_READ]
    assert reads == [400, 0, 800, 1, 800, 9], reads

    mixed = case.simulate(detector=ImmediateOffsets(f)).llrs
    assert first_difference(mixed, result.llrs) is not None
    case.checks.append("a register file that applies single OFFSETn writes gives other LLRs")
    return case


def case_reset_base(f):
    case = Case("reset_base", f, 606, "short stream from reset with two zones")
    rng = case.rng
    ids = [0x02, 0x3D]
    zones = zone_chain(rng, f, len(ids))
    for zone_id, zone in zip(ids, zones):
        case.write_zone(zone_id, zone)
    case.write_offsets((2, 0, 5))
    case.setup.append((OP_READ, ADDR_ID, 0))
    case.idle(3)
    valid = case.pairs(200)
    case.idle(2)
    case.load(0, ids[0])
    case.sector(valid[0])
    case.load(valid[50], ids[1])
    case.sector(valid[100])
    case.fill_samples(readback(rng, 2 * case.pair_count(), (2, 0, 5)))
    result = case.finish()
    assert [s["zone"] for s in result.detector.sectors] == ids
    return case


# ============================================================================
# Main
# ============================================================================

def build_cases(fusion_width):
    cases = [case_workload(fusion_width), case_gaps(fusion_width)]
    cases += case_offsets(fusion_width) + [case_offset_phases(fusion_width)]
    cases += [case_zone_sweep(fusion_width), case_mixed_commit(fusion_width), case_reset_base(fusion_width)]
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES, help="output folder (default tests/cases)")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    fusion_width = read_fusion_width(PACKAGE)
    cases = build_cases(fusion_width)
    total = sum(len(case.cycles) for case in cases)
    assert total <= STREAM_CYCLE_BUDGET, f"{total} stream cycles"

    args.out.mkdir(parents=True, exist_ok=True)
    for case in cases:
        case.write(args.out)

    if args.quiet:
        return
    print(f"FUSION_WIDTH {fusion_width}, {len(cases)} cases, {total} stream cycles")
    print(f"{'case':<14}{'cycles':>8}{'pairs':>8}{'setup':>7}{'apb':>5}  llr sat  llr zero  a1 zero  h zero")
    for case in cases:
        s = statistics(case.result)
        print(f"{case.name:<14}{len(case.cycles):>8}{s['pairs']:>8}{len(case.setup):>7}{len(case.stream_ops):>5}"
              f"  {s['llr_saturated']:7.1%}  {s['llr_zero']:8.1%}  {s['a1_zero']:7.1%}  {s['h_zero']:6.1%}")
    for case in cases:
        for line in case.checks:
            print(f"{case.name}: {line}")
    s = statistics(cases[0].result)
    print(f"workload: a1 saturated {s['a1_saturated']:.1%}, h saturated {s['h_saturated']:.1%}, "
          f"{s['llr_distinct']} distinct LLR values")
    print(f"workload: rounding ties {s['ties']}")
    stats = cases[1].result.detector.stats
    ranges = ", ".join(f"{layer} {stats[layer + '_sum_min']} to {stats[layer + '_sum_max']}" for layer in ("a1", "h", "llr"))
    print(f"gaps: exact sums reach {ranges}")


if __name__ == "__main__":
    main()
