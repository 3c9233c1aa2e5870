#!/usr/bin/env python3
# ============================================================================
# views_lef_pin_moved.py
# Copy of the LEF abstract with one south pin moved
# ============================================================================

# smp_r1_l0[2] goes 1.536 um east, 32 M5 tracks and short of its neighbour,
# so it stays on the south edge, on M5 and in the run's order. The check must
# fail on its place (and on the obstruction that it now lies under).

import re
import sys

PIN = "smp_r1_l0[2]"
SHIFT_UM = 1.536

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

block = re.search(rf"  PIN {re.escape(PIN)}\n.*?  END {re.escape(PIN)}\n", text, re.S)
if block is None:
    sys.exit(f"pin {PIN} not found in {source}")


def move(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT  {x0 + SHIFT_UM:.3f} {y0:.3f} {x1 + SHIFT_UM:.3f} {y1:.3f} ;"


moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, block.group(0))
with open(target, "w") as handle:
    handle.write(text[:block.start()] + moved + text[block.end():])
print(f"{PIN} moved {SHIFT_UM} um east in {target}")
