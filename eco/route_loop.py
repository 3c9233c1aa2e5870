# ============================================================================
# route_loop.py
# ECO routing rounds until the touched nets' region is clean
# ============================================================================

# The detailed router does not judge every rule against special wiring (an M3
# corner spacing to a held via was missed), so after each round the region of
# the touched nets is checked by the router's own checker with every net
# regular. A touched net that breaks a rule against another net there is
# routed again, with the marker's area blocked on its layer. The router keeps
# its own copy of the design between runs, so every round and every check is
# a session of its own.

import os
import re
import shutil
import subprocess
import sys

results = os.environ["RESULTS"]
eco = os.environ.get("ECO_NAME", "eco1")
tag = eco.upper()
reports = f"{results}/reports"
logs = f"{results}/logs"
rounds = 4
margin = 0.05

with open(f"{results}/{eco}_touched.txt") as handle:
    touched = set(line.strip() for line in handle if line.strip())


def session(command, log, **settings):
    with open(log, "w") as handle:
        status = subprocess.run(command, env=dict(os.environ, **settings), stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        for line in handle:
            if line.startswith(tag):
                print(line, end="")
    if status != 0:
        sys.exit(f"{tag} {' '.join(command)} failed, see {log}")


source = f"{results}/{eco}_edit.odb"
to_route = set(touched)
blocks = []
for number in range(1, rounds + 1):
    print(f"{tag} round {number}")
    with open(f"{results}/{eco}_nets.txt", "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(to_route)))
    with open(f"{results}/{eco}_blocks.txt", "w") as handle:
        handle.write("".join(f"{layer} {' '.join(str(value) for value in box)}\n" for layer, box in blocks))
    routed = f"{results}/{eco}_round_{number}.odb"
    session(["openroad", "-python", "-no_init", "eco/route_nets.py"], f"{logs}/{eco}_route_{number}.log",
            ROUTE_IN=source, ROUTE_OUT=routed, ROUTE_REPORT=f"{reports}/{eco}_route_{number}.rpt",
            ROUTE_NETS=f"{results}/{eco}_nets.txt", ROUTE_BLOCKS=f"{results}/{eco}_blocks.txt")
    source = routed

    check = f"{reports}/{eco}_check_{number}.rpt"
    session(["openroad", "-no_init", "-exit", "eco/check_region.tcl"], f"{logs}/{eco}_check_{number}.log",
            CHECK_DB=routed, CHECK_NETS=f"{results}/{eco}_touched.txt", CHECK_OUT=check)
    with open(check) as handle:
        text = handle.read()
    found = re.findall(r"violation type: *(.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                       r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
    if text.count("violation type") != len(found):
        sys.exit(f"{tag} unread lines in {check}")

    # Markers of one net alone, or between held nets alone, are the release's
    # and are left to sign-off
    to_route = set()
    for kind, sources, x1, y1, x2, y2, layer in found:
        nets = set(name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources))
        if len(nets) < 2 or not nets & touched:
            continue
        print(f"{tag} round {number}: {kind} on {layer} at {x1} {y1} between {' '.join(sorted(nets))}")
        box = [round((float(x1) - margin) * 1000), round((float(y1) - margin) * 1000),
               round((float(x2) + margin) * 1000), round((float(y2) + margin) * 1000)]
        blocks.append((layer, box))
        to_route |= nets & touched
    if not to_route:
        print(f"{tag} round {number}: no marker between a touched net and another net")
        break
else:
    sys.exit(f"{tag} the touched nets still break rules after {rounds} rounds")

shutil.copyfile(source, f"{results}/5_4_eco.odb")
