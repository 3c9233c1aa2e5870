#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self checks of the reference model and its vectors
# ============================================================================

import argparse
import filecmp
import random
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from girasol_model import (  # noqa: E402
    ADDR_COMMIT, ADDR_DELAY, ADDR_ID, ADDR_OFFSET, ADDR_STATUS, COPY_EDGES, ID_BASE, LLR_END, OP_END, OP_READ, OP_WRITE,
    STIM_END, Cycle, Detector, Zone, decode_llr, decode_op, decode_stim, encode_llr, encode_op, encode_stim,
    field_layout, q6, q8, read_fusion_width, round_shift, run_stream,
)

from gen_vectors import aligned_fit_set, random_zone as fitted_zone  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FIT = aligned_fit_set()
CASE_NAMES = ("workload", "gaps", "offsets_a", "offsets_b", "offsets_c", "offsets_d", "offsets_e",
              "offset_phases", "zone_sweep", "mixed_commit", "reset_base")


# ============================================================================
# Helpers
# ============================================================================

def store(detector, zone_id, zone):
    for macro, word in enumerate(zone.pack()):
        detector.memory[zone_id][macro] = word


def marked_zone(fusion_width, mark):
    """Zone whose LLR is the constant mark, to tell zones apart."""
    zone = Zone.zero(fusion_width)
    zone.b3 = mark
    return zone


def stream(count, gap_every=0, seed=0):
    rng = random.Random(seed)
    cycles = []
    for t in range(count):
        if gap_every and t % gap_every == 0:
            cycles.append(Cycle())
        samples = tuple(rng.randint(-32, 31) for _ in range(6))
        cycles.append(Cycle(valid=1, samples=samples))
    return cycles


def full_range_zone(rng, fusion_width):
    """Zone with every field set, for the record layout."""
    ranges = {
        "w1": (-64, 63), "b1": (-200, 600), "s1": (5, 7),
        "w2": (-64, 63), "b2": (-500, 2000), "s2": (6, 8),
        "w3": (-64, 63), "b3": (-2000, 2000), "s3": (8, 10),
    }
    zone = Zone.zero(fusion_width)
    for group, index, *_ in field_layout(fusion_width):
        zone.set_value(group, index, rng.randint(*ranges[group]))
    return zone


# ============================================================================
# Arithmetic
# ============================================================================

def check_rounding():
    cases = [
        # value, shift, rounded
        (5, 1, 3), (-5, 1, -3), (3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1),
        (-1, 2, 0), (-2, 2, -1), (2, 2, 1), (6, 2, 2), (-6, 2, -2), (-7, 2, -2),
        (7, 0, 7), (-7, 0, -7), (1 << 30, 31, 1), (-(1 << 30), 31, -1), ((1 << 30) - 1, 31, 0),
    ]
    for value, shift, rounded in cases:
        assert round_shift(value, shift) == rounded, (value, shift, round_shift(value, shift))

    # Q8: ReLU and 0..127, Q6: -32..31
    assert q8(-5, 1) == 0 and q8(5, 1) == 3 and q8(255, 1) == 127 and q8(253, 1) == 127 and q8(252, 1) == 126
    assert q8(128, 0) == 127 and q8(-1, 0) == 0
    assert q6(-3, 1) == -2 and q6(32, 0) == 31 and q6(-33, 0) == -32 and q6(-65, 1) == -32 and q6(-63, 1) == -32
    assert q6(-61, 1) == -31 and q6(62, 1) == 31 and q6(63, 1) == 31


# ============================================================================
# Zone record
# ============================================================================

def check_zone_record():
    for f in (3, 4, 5):
        layout = field_layout(f)
        used = [0, 0, 0]
        for _, _, macro, lsb, width, _ in layout:
            mask = ((1 << width) - 1) << lsb
            assert not used[macro] & mask, f"overlap at F = {f}"
            assert lsb + width <= 256
            used[macro] |= mask
        positions = {(g, i): (m, lsb) for g, i, m, lsb, _, _ in layout}
        assert positions[("b1", (0, 0))] == (0, 144) and positions[("b1", (2, 1))] == (0, 224)
        assert positions[("w1", (2, 1, 2))] == (0, 8 * 17)
        assert positions[("w2", (1, 2, 1))] == (1, 8 * 11)
        assert positions[("w3", (f - 1, 1))] == (2, 8 * (2 * f - 1))
        assert positions[("b3", ())] == (2, 80)
        assert positions[("s1", ())] == (2, 96)
        assert positions[("s2", ())] == (2, 101)
        assert positions[("s3", ())] == (2, 106)
        assert positions[("b2", (0,))] == {3: (1, 144), 4: (1, 192), 5: (2, 112)}[f]

        rng = random.Random(f)
        zone = full_range_zone(rng, f)
        spare = tuple(rng.getrandbits(256) for _ in range(3))
        words = zone.pack(spare)
        assert Zone.unpack(words, f) == zone
        for macro in range(3):
            assert words[macro] & ~used[macro] == spare[macro] & ~used[macro]

    zone = Zone.zero(4)
    zone.b3 = -2
    zone.s2 = 31
    words = zone.pack()
    assert (words[2] >> 80) & 0xFFFF == 0xFFFE and (words[2] >> 101) & 0x1F == 31


def check_encoding():
    cycle = Cycle(valid=1, sector_start=1, zone_load=1, zone_id=45, samples=(-32, 31, -1, 0, 5, -6), apb_start=1)
    word = encode_stim(cycle)
    assert decode_stim(word) == cycle
    assert word & 0x7 == 0x7 and (word >> 3) & 0x3F == 45 and (word >> 9) & 0x3F == 0x20
    assert (word >> 15) & 0x3F == 31 and (word >> 39) & 0x3F == 0x3A and (word >> 48) & 1 == 1
    assert encode_op(OP_WRITE, 0x2010, 1) == 0x1000201000000001
    assert decode_op(0x2000201800000258) == (OP_READ, 0x2018, 600)
    assert encode_llr((-32, 31)) == 0x7E0 and decode_llr(0x7E0) == (-32, 31)


# ============================================================================
# Registers
# ============================================================================

def check_registers():
    det = Detector(4)
    assert det.apb_read(ADDR_ID) == (ID_BASE + 4, True)
    assert not det.apb_write(ADDR_ID, 1)
    assert not det.apb_write(ADDR_OFFSET[0], 1025)
    assert det.apb_read(ADDR_OFFSET[0]) == (0, True)
    assert det.apb_write(ADDR_OFFSET[0], 1024)
    assert det.apb_read(ADDR_OFFSET[0]) == (1024, True)
    assert not det.apb_write(0x0060, 1) and not det.apb_read(0x1FFC)[1]
    assert not det.apb_write(0x2024, 1) and not det.apb_read(0x3FFC)[1]
    assert not det.apb_write(ADDR_STATUS, 1) and not det.apb_write(ADDR_DELAY[2], 1)

    # Zone word w of macro m
    assert det.apb_write(5 * 0x80 + 2 * 0x20 + 3 * 4, 0xDEADBEEF)
    assert det.memory[5][2] == 0xDEADBEEF << 96
    assert det.apb_read(5 * 0x80 + 2 * 0x20 + 3 * 4 + 2) == (0xDEADBEEF, True)

    # Commit normalizes, and COMMIT reads the armed flag
    for r, offset in enumerate((10, 47, 610)):
        det.apb_write(ADDR_OFFSET[r], offset)
    assert det.apb_read(ADDR_COMMIT) == (0, True)
    det.apb_write(ADDR_COMMIT, 1)
    assert det.armed == (0, 37, 600) and det.apb_read(ADDR_COMMIT) == (1, True)
    assert det.apb_read(ADDR_STATUS)[0] & 1


# ============================================================================
# Load and swap rules
# ============================================================================

def check_load_swap_table():
    """Interface table: zone A loaded, B requested at z, sector_start at s."""
    f = 4
    zone_c, zone_a, zone_b = 3, 1, 2
    for offset in range(-2, 13):
        det = Detector(f)
        for zone_id in (zone_a, zone_b, zone_c):
            store(det, zone_id, marked_zone(f, zone_id))
        cycles = stream(90)
        s = 40
        cycles[0].zone_load, cycles[0].zone_id = 1, zone_c
        cycles[4].sector_start = 1
        cycles[20].zone_load, cycles[20].zone_id = 1, zone_a
        cycles[s].sector_start = 1
        cycles[s + offset].zone_load, cycles[s + offset].zone_id = 1, zone_b
        if offset == -1:
            ready = s + 1
        elif offset <= 10:
            ready = s + 12
        else:
            ready = s + offset + 2
        if offset >= -1:
            cycles[ready - 1].sector_start = 1
            cycles[ready].sector_start = 1
        for cycle in cycles:
            det.clock(cycle)
        det.drain()
        swapped = {sector["edge"]: sector["zone"] for sector in det.sectors}
        expected_at_s = zone_b if offset <= -2 else (None if offset == -1 else zone_a)
        assert swapped[s] == expected_at_s, (offset, swapped)
        if offset >= -1:
            assert swapped[ready] == zone_b, (offset, swapped)
            if ready - 1 != s:
                assert swapped[ready - 1] is None, (offset, swapped)

        # Each pair carries the marked zone's LLR from its sector on
        llrs = [pair[0] for pair in det.llrs]
        assert llrs[:4] == [0] * 4 and llrs[4] == zone_c
        first_b = s if offset <= -2 else ready
        assert llrs[first_b - 1] != zone_b and llrs[first_b] == zone_b


def check_reset_state():
    det = Detector(4)
    store(det, 7, fitted_zone(random.Random(1), 4, FIT))
    cycles = stream(40)
    cycles[0].zone_load, cycles[0].zone_id = 1, 7
    for cycle in cycles:
        det.clock(cycle)
    det.drain()
    assert all(pair == (0, 0) for pair in det.llrs), "LLRs before the first swap"


def check_r4():
    """New output layer with h[n0-1] from the old zone."""
    for f in (3, 4, 5):
        check_r4_width(f)


def check_r4_width(f):
    zone_b = Zone.zero(f)
    zone_b.b2[0] = 64
    zone_b.w3[0][1] = 16
    zone_b.s3 = 4
    det = Detector(f)
    store(det, 0, Zone.zero(f))
    store(det, 1, zone_b)
    cycles = stream(40)
    cycles[0].zone_load, cycles[0].zone_id = 1, 0
    cycles[3].sector_start = 1
    cycles[15].zone_load, cycles[15].zone_id = 1, 1
    cycles[25].sector_start = 1
    for cycle in cycles:
        det.clock(cycle)
    det.drain()
    assert det.llrs[24] == (0, 0) and det.llrs[25] == (0, 31) and det.llrs[26] == (31, 31), det.llrs[23:27]


def check_copy_points():
    """Each group switches exactly at the sector's first pair."""
    f = 4
    rng = random.Random(5)
    zone_a = fitted_zone(rng, f, FIT)
    zone_b = fitted_zone(rng, f, FIT, [zone_a])

    def run(b_everywhere=False, copy_edges=None):
        det = Detector(f, copy_edges=copy_edges)
        store(det, 1, zone_a)
        store(det, 2, zone_b)
        cycles = [Cycle(), Cycle(), Cycle()] + stream(80)
        valid = [i for i, c in enumerate(cycles) if c.valid]
        cycles[0].zone_load, cycles[0].zone_id = 1, 2 if b_everywhere else 1
        cycles[valid[0]].sector_start = 1
        if not b_everywhere:
            cycles[valid[10]].zone_load, cycles[valid[10]].zone_id = 1, 2
            cycles[valid[40]].sector_start = 1
        for cycle in cycles:
            det.clock(cycle)
        det.drain()
        return det.llrs

    mixed, only_b = run(), run(b_everywhere=True)
    assert mixed[41:] == only_b[41:], "sector B after its first pair"
    assert mixed[40][1] == only_b[40][1]
    for name in ("w1", "b1", "s1", "w2", "b2", "s2", "w3", "b3", "s3"):
        for step in (-1, 1):
            edges = dict(COPY_EDGES)
            edges[name] += step
            assert run(copy_edges=edges) != mixed, f"{name} {step:+d}"


# ============================================================================
# Alignment and offsets
# ============================================================================

def offsets_run(offsets, count=700, commit_gap=None):
    det = Detector(4, collect_stats=False)
    rng = random.Random(11)
    store(det, 1, fitted_zone(rng, 4, FIT))
    setup = [(OP_WRITE, ADDR_OFFSET[r], o) for r, o in enumerate(offsets)] + [(OP_WRITE, ADDR_COMMIT, 1)]
    cycles = [Cycle(zone_load=1, zone_id=1), Cycle(), Cycle()]
    for t in range(count):
        samples = tuple(rng.randint(-32, 31) for _ in range(6))
        cycles.append(Cycle(valid=1, samples=samples, sector_start=int(t == 0)))
    return run_stream(4, setup, cycles, [], detector=det)


def check_offsets():
    assert offsets_run((10, 47, 610)).llrs == offsets_run((0, 37, 600)).llrs
    assert offsets_run((1024, 1024, 1024)).llrs == offsets_run((0, 0, 0)).llrs
    assert offsets_run((4, 6, 8)).llrs != offsets_run((0, 0, 0)).llrs

    # Delays, rule 1 and the catch-up window
    result = offsets_run((0, 1024, 5), count=600)
    det = result.detector
    assert det.delays == [0, 1024, 5]
    x0, x1, x2 = det.aligned
    assert x0 == det.raw[0][:len(x0)], "latest reader bypasses"
    assert all(v == 0 for v in x1[:1024]) and x1[1024:] == det.raw[1][:len(x1) - 1024]
    assert all(v == 0 for v in x2[:16]) and x2[16:] == det.raw[2][11:len(x2) - 5]


def check_commit_timing():
    """A commit performed at least 2 edges before a sector_start is applied by it."""
    for lead, applied in ((1, False), (2, True), (3, True)):
        det = Detector(4)
        for r, offset in enumerate((0, 3, 9)):
            det.apb_write(ADDR_OFFSET[r], offset)
        for cycle in stream(20):
            det.clock(cycle)
        det.apb_write(ADDR_COMMIT, 1)
        det.idle(lead)
        det.clock(Cycle(valid=1, sector_start=1))
        assert (det.delays == [0, 3, 9]) == applied, (lead, det.delays)

    # Staged values alone never reach the delays
    det = Detector(4)
    det.apb_write(ADDR_OFFSET[0], 800)
    for cycle in stream(10):
        cycle.sector_start = 1
        det.clock(cycle)
    assert det.delays == [0, 0, 0]


def check_gap_invariance():
    f = 4
    zone = fitted_zone(random.Random(3), f, FIT)

    def run(gap_every):
        det = Detector(f)
        store(det, 4, zone)
        cycles = [Cycle(zone_load=1, zone_id=4), Cycle(), Cycle()] + stream(300, gap_every)
        next(c for c in cycles if c.valid).sector_start = 1
        for cycle in cycles:
            det.clock(cycle)
        det.drain()
        return det.llrs

    assert run(0) == run(2) == run(7)


# ============================================================================
# Committed vectors
# ============================================================================

def read_hex(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def check_vectors(cases):
    """Replay the committed files through the model."""
    fusion_width = read_fusion_width(ROOT / "rtl" / "girasol_det_pkg.sv")
    for name in CASE_NAMES:
        files = {kind: cases / f"{name}.{kind}.hex" for kind in ("setup", "stim", "apb", "llr")}
        for path in files.values():
            assert path.is_file(), f"missing {path}"
        setup = [decode_op(w) for w in read_hex(files["setup"])]
        stim = read_hex(files["stim"])
        ops = [decode_op(w) for w in read_hex(files["apb"])]
        llr = read_hex(files["llr"])
        assert setup[-1][0] == OP_END and ops[-1][0] == OP_END, f"{name}: end of list"
        assert stim[-1] == STIM_END and llr[-1] == LLR_END, f"{name}: end marker"
        setup, ops, stim, llr = setup[:-1], ops[:-1], stim[:-1], llr[:-1]
        assert all(op in (OP_WRITE, OP_READ) for op, _, _ in setup + ops), f"{name}: operation code"
        assert all(w >> 49 == 0 and (w >> 45) & 7 == 0 for w in stim), f"{name}: stray stim bits"
        assert all(w >> 12 == 0 for w in llr), f"{name}: stray LLR bits"

        cycles = [decode_stim(w) for w in stim]
        result = run_stream(fusion_width, setup, cycles, ops)
        assert result.llrs == [decode_llr(w) for w in llr], f"{name}: LLRs differ from the model"
        assert len(llr) == sum(c.valid for c in cycles), f"{name}: pair count"
        assert result.setup_reads == [d for op, _, d in setup if op == OP_READ], f"{name}: setup read data"
        assert result.stream_reads == [d for op, _, d in ops if op == OP_READ], f"{name}: stream read data"
        assert not result.setup_errors and not result.stream_errors, f"{name}: APB error"


def check_regenerated(cases):
    """The committed files are what the generator writes now."""
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--out", folder, "--quiet"],
                       check=True)
        names = sorted(p.name for p in Path(folder).glob("*.hex"))
        assert names == sorted(p.name for p in cases.glob("*.hex")), "case files differ in number or name"
        match, mismatch, errors = filecmp.cmpfiles(folder, cases, names, shallow=False)
        assert not mismatch and not errors, f"stale vectors: {mismatch + errors}"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Self checks of the reference model.")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    checks = [
        ("rounding", check_rounding),
        ("zone record", check_zone_record),
        ("encoding", check_encoding),
        ("registers", check_registers),
        ("load and swap table", check_load_swap_table),
        ("reset state", check_reset_state),
        ("R4 first LLR of a sector", check_r4),
        ("copy points", check_copy_points),
        ("offsets and alignment", check_offsets),
        ("commit timing", check_commit_timing),
        ("gap invariance", check_gap_invariance),
        ("vectors replay", lambda: check_vectors(args.cases)),
        ("vectors regenerate", lambda: check_regenerated(args.cases)),
    ]

    failed = 0
    for label, check in checks:
        try:
            check()
        except Exception as error:  # every failure, including a crash, is a failed check
            failed += 1
            print(f"FAIL  {label}: {type(error).__name__}: {error}")
        else:
            print(f"PASS  {label}")
    print(f"{len(checks) - failed} of {len(checks)} checks passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
