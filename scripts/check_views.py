#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off views against the final layout and timing
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

# Tolerances of a model figure against the flat block, in ps, from the
# Integration Notes, section 5.3
TOLERANCE_PS = {"setup": 1.0, "hold": 1.0, "clock_to_output": 1.0}

# Space left free of obstruction around a pin, at most, in um
CLEARANCE_UM = 0.1

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = [f"M{level}" for level in range(1, 10)]
CLOCKS = ("clk", "pclk")


class ViewError(Exception):
    pass


class Result:
    def __init__(self, title):
        self.title = title
        self.failures = 0

    def passed(self, item, text):
        print(f"PASS {item:<16} {text}")

    def failed(self, item, text):
        self.failures += 1
        print(f"FAIL {item:<16} {text}")

    def finish(self):
        verdict = "PASS" if self.failures == 0 else f"FAIL ({self.failures} items)"
        print(f"CHECK VIEWS {self.title} {verdict}")
        return 0 if self.failures == 0 else 1


def read(path):
    if not os.path.isfile(path):
        raise ViewError(f"file not found: {path}")
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------------

def area(rects, minus=()):
    """Area of the union of rects less the union of minus, on a compressed grid."""
    xs = sorted({value for rect in list(rects) + list(minus) for value in (rect[0], rect[2])})
    ys = sorted({value for rect in list(rects) + list(minus) for value in (rect[1], rect[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        xm = (x0 + x1) / 2
        for y0, y1 in zip(ys, ys[1:]):
            ym = (y0 + y1) / 2
            inside = any(r[0] <= xm <= r[2] and r[1] <= ym <= r[3] for r in rects)
            if inside and not any(r[0] <= xm <= r[2] and r[1] <= ym <= r[3] for r in minus):
                total += (x1 - x0) * (y1 - y0)
    return total


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def side(rect, width, height):
    sides = []
    if rect[0] <= 0.0:
        sides.append("west")
    if rect[1] <= 0.0:
        sides.append("south")
    if rect[2] >= width:
        sides.append("east")
    if rect[3] >= height:
        sides.append("north")
    return sides


# ----------------------------------------------------------------------------
# LEF, DEF and the interface
# ----------------------------------------------------------------------------

def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
            pin = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                raise ViewError(f"{path} line {number}: RECT outside a pin or obstruction")
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
    if "size" not in macro or not macro["pins"]:
        raise ViewError(f"{path}: no macro size or pins")
    return macro


def read_def(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not (units and die and section):
        raise ViewError(f"{path}: no units, die area or pin section")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place or place.group(3) != "N":
            raise ViewError(f"{path}: pin {name.group(1)} is not placed in orientation N")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, ((x + int(x0)) / scale, (y + int(y0)) / scale,
                                   (x + int(x1)) / scale, (y + int(y1)) / scale)))
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name.group(1)] = {"direction": direction.group(1) if direction else None,
                               "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return die, pins


def bus_bits(text):
    """Bits named by '``a[0]`` to ``a[5]``' or '``a``'."""
    names = re.findall(r"``([^`]+)``", text)
    if len(names) == 2 and " to " in text:
        first = re.match(r"(.+)\[(\d+)\]$", names[0])
        last = re.match(r"(.+)\[(\d+)\]$", names[1])
        if not (first and last and first.group(1) == last.group(1)):
            raise ViewError(f"unreadable pin range: {text}")
        return [f"{first.group(1)}[{bit}]" for bit in range(int(first.group(2)), int(last.group(2)) + 1)]
    return names


def read_interface(path):
    """Port bits with direction and edge, and the south pins from west to east."""
    text = read(path)
    ports = {}
    for line in text.splitlines():
        match = re.match(r"^``(\w+)``\s+(in|out)\s+(\d+)\s+(\w+)\s", line)
        if match:
            name, direction, width, edge = match.group(1), match.group(2), int(match.group(3)), match.group(4)
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            for bit in bits:
                ports[bit] = {"direction": "INPUT" if direction == "in" else "OUTPUT", "edge": edge}
    order = []
    table = re.search(r"={5,}\s+=+\nPositions.*?\n={5,}\s+=+\n(.*?)\n={5,}", text, re.S)
    if not table:
        raise ViewError(f"{path}: no south-edge pin order table")
    for line in table.group(1).splitlines():
        order.extend(bus_bits(line))
    if not ports or not order:
        raise ViewError(f"{path}: no port table or pin order")
    return ports, order


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def check_lef(arguments):
    result = Result("LEF")
    lef = read_lef(arguments.lef)
    die, def_pins = read_def(arguments.def_file)
    ports, order = read_interface(arguments.interface)
    width, height = lef["size"]

    # Outline
    if die[0] == 0 and die[1] == 0 and abs(die[2] - width) < 1e-3 and abs(die[3] - height) < 1e-3:
        result.passed("size", f"{width} x {height} um, equal to the DEF die")
    else:
        result.failed("size", f"LEF {width} x {height} um, DEF die {die}")

    # Names and directions
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for label, names in (("DEF", def_signals), ("interface", set(ports))):
        missing = sorted(names - lef_signals)
        extra = sorted(lef_signals - names)
        if missing or extra:
            result.failed("pins", f"against the {label}: missing {missing[:5]}, extra {extra[:5]}")
        else:
            result.passed("pins", f"{len(lef_signals)} signal pins, as in the {label}")
    wrong = [name for name in sorted(lef_signals & set(ports))
             if lef["pins"][name]["direction"] != ports[name]["direction"]
             or def_pins.get(name, {}).get("direction") != ports[name]["direction"]]
    if wrong:
        result.failed("direction", f"{len(wrong)} pins, first {wrong[:5]}")
    else:
        result.passed("direction", "every signal pin as in the interface and the DEF")

    # Shapes, layers and sides
    moved = []
    layers = []
    sides = []
    for name in sorted(lef_signals & def_signals):
        lef_shapes = sorted(lef["pins"][name]["shapes"])
        def_shapes = sorted(def_pins[name]["shapes"])
        if len(lef_shapes) != len(def_shapes) or any(
                a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1], b[1])) > 1e-3
                for a, b in zip(lef_shapes, def_shapes)):
            moved.append(f"{name} LEF {lef_shapes} DEF {def_shapes}")
        if not lef_shapes or any(layer not in SIGNAL_LAYERS for layer, _ in lef_shapes):
            layers.append(f"{name} {[layer for layer, _ in lef_shapes]}")
        found = {edge for _, rect in lef_shapes for edge in side(rect, width, height)}
        if name in ports and found != {ports[name]["edge"]}:
            sides.append(f"{name} on {sorted(found) or 'no edge'}, interface {ports[name]['edge']}")
    for item, problems, text in (("place", moved, "every pin shape where the DEF has it"),
                                 ("layer", layers, "every signal pin on M1 to M7"),
                                 ("side", sides, "every pin on its interface edge")):
        if problems:
            result.failed(item, f"{len(problems)} pins, first {problems[0]}")
        else:
            result.passed(item, text)

    # South pin order
    south = sorted((pin["shapes"][0][1][0], name) for name, pin in lef["pins"].items()
                   if pin["shapes"] and "south" in side(pin["shapes"][0][1], width, height))
    placed = [name for _, name in south]
    if placed == order:
        result.passed("order", f"{len(order)} south pins west to east as in the interface")
    else:
        first = next((index for index, (a, b) in enumerate(zip(placed, order)) if a != b), min(len(placed), len(order)))
        result.failed("order", f"south position {first + 1}: LEF "
                      f"{placed[first] if first < len(placed) else 'none'}, interface "
                      f"{order[first] if first < len(order) else 'none'}")

    # Supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        straps = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER] if pin else []
        if pin and pin["use"] == use and straps and len(straps) == len(pin["shapes"]) \
                and sorted(pin["shapes"]) == sorted(def_pins.get(net, {}).get("shapes", [])):
            result.passed("supply", f"{net}: {len(straps)} straps on {SUPPLY_LAYER}, as in the DEF")
        else:
            result.failed("supply", f"{net}: not as {len(straps)} {SUPPLY_LAYER} straps matching the DEF")

    # Obstructions: the die on every layer, less a clearance at the pins
    outline = [(0.0, 0.0, width, height)]
    for layer in BLOCKED_LAYERS:
        blocked = lef["obs"].get(layer, [])
        pins_here = [rect for pin in lef["pins"].values() for shape_layer, rect in pin["shapes"]
                     if shape_layer == layer]
        free = area(outline, blocked)
        beyond = area(outline, blocked + [grow(rect, CLEARANCE_UM) for rect in pins_here])
        covering = [rect for rect in pins_here if any(overlap(rect, block) for block in blocked)]
        if not blocked or beyond > 1e-6 or covering:
            result.failed("obstruction", f"{layer}: {beyond:.3f} um2 open away from pins, "
                          f"{len(covering)} pins under obstruction")
        else:
            result.passed("obstruction", f"{layer}: die blocked, {free:.3f} um2 open at "
                          f"{len(pins_here)} pins")
    return result.finish()


# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------

def read_model_ports(path):
    """Bits of the model's cell in order, with direction and related clock."""
    bits = []
    current = None
    for line in read(path).splitlines():
        if re.match(r'\s*bus\(', line):
            current = None
            continue
        pin = re.match(r'\s*pin\("([^"]+)"\)', line)
        if pin:
            current = {"name": pin.group(1), "direction": None, "clock": None}
            bits.append(current)
            continue
        if current is None:
            continue
        direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
        related = re.match(r'\s*related_pin\s*:\s*"(\w+)"', line)
        if direction:
            current["direction"] = direction.group(1)
        elif related and current["clock"] is None:
            current["clock"] = related.group(1)
    if not bits:
        raise ViewError(f"{path}: no pin")
    return bits


def write_wrapper(bits, path, capture):
    buses = {}
    for bit in bits:
        match = re.match(r"(\w+)\[(\d+)\]$", bit["name"])
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    lines = ["// Generated by scripts/check_views.py: every port of the model on a register",
             "module views_top (clk, pclk);", "  input clk;", "  input pclk;"]
    for name, indices in sorted(buses.items()):
        lines.append(f"  wire [{max(indices)}:{min(indices)}] {name};")
    bits = [bit for bit in bits if bit["direction"] in ("input", "output")]
    for bit in bits:
        if "[" not in bit["name"] and bit["name"] not in CLOCKS:
            lines.append(f"  wire {bit['name']};")
    for index, bit in enumerate(bits):
        name = bit["name"]
        if name in CLOCKS or bit["direction"] not in ("input", "output"):
            continue
        clock = bit["clock"] or "clk"
        if bit["direction"] == "input":
            lines.append(f"  {capture} launch_{index} (.CLK({clock}), .D({name}), .QN({name}));")
        else:
            lines.append(f"  {capture} capture_{index} (.CLK({clock}), .D({name}), .QN());")
    connections = [f".{name}({name})" for name in sorted(set(buses) | {bit["name"] for bit in bits
                                                                   if "[" not in bit["name"]})]
    lines.append(f"  girasol_det u_block ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_figures(path):
    figures = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ViewError(f"{path} line {number}: unparsed '{line}'")
        port, kind, clock, value = fields
        figures[(port, kind)] = (clock, float(value))
    return figures


def check_model(arguments):
    result = Result(f"MODEL {arguments.corner}")
    os.makedirs(arguments.work, exist_ok=True)
    wrapper = os.path.join(arguments.work, f"wrapper_{arguments.corner}.v")
    figures_path = os.path.join(arguments.work, f"model_{arguments.corner}.tsv")
    log = os.path.join(arguments.work, f"model_{arguments.corner}.log")
    write_wrapper(read_model_ports(arguments.liberty), wrapper, "DFFHQNx1_ASAP7_75t_R")
    if os.path.exists(figures_path):
        os.remove(figures_path)

    environment = dict(os.environ, CHECK_ROLE="model", CHECK_CORNER=arguments.corner,
                       CHECK_MODEL=arguments.liberty, CHECK_WRAPPER=wrapper, CHECK_OUT=figures_path)
    with open(log, "w") as handle:
        run = subprocess.run([arguments.sta, "-no_init", "-exit", "scripts/check_views.tcl"],
                             env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    if run.returncode != 0 or not os.path.exists(figures_path):
        raise ViewError(f"the model session failed (exit {run.returncode}), see {log}")

    flat = read_figures(arguments.flat)
    model = read_figures(figures_path)
    result.passed("wrapper", f"{wrapper}, {len(model)} figures read from the model")
    for kind, tolerance in TOLERANCE_PS.items():
        keys = sorted({key for key in list(flat) + list(model) if key[1] == kind})
        missing = [key[0] for key in keys if key not in flat or key not in model]
        clocks = [key[0] for key in keys if key in flat and key in model and flat[key][0] != model[key][0]]
        deltas = [(abs(model[key][1] - flat[key][1]), key[0], flat[key][1], model[key][1])
                  for key in keys if key in flat and key in model]
        worst = max(deltas) if deltas else (0.0, "none", 0.0, 0.0)
        if missing:
            result.failed(kind, f"{len(missing)} ports in only one of flat and model, first {missing[:5]}")
        if clocks:
            result.failed(kind, f"{len(clocks)} ports on another clock, first {clocks[:5]}")
        over = [delta for delta in deltas if delta[0] > tolerance]
        if over or not deltas:
            result.failed(kind, f"{len(over)} of {len(deltas)} ports over {tolerance} ps, worst {worst[1]}: "
                          f"flat {worst[2]:.1f} ps, model {worst[3]:.1f} ps")
        else:
            result.passed(kind, f"{len(deltas)} ports within {tolerance} ps, worst {worst[0]:.2f} ps "
                          f"at {worst[1]} (flat {worst[2]:.1f} ps)")
    return result.finish()


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the final layout and timing")
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="LEF abstract against the final DEF and the interface")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--interface", default="doc/interface.rst")
    model = commands.add_parser("model", help="Liberty model against the flat block at one corner")
    model.add_argument("--corner", required=True)
    model.add_argument("--liberty", required=True)
    model.add_argument("--flat", required=True, help="figures of the flat block at that corner")
    model.add_argument("--work", required=True)
    model.add_argument("--sta", default=os.environ.get("STA", "sta"))
    arguments = parser.parse_args()
    try:
        return check_lef(arguments) if arguments.command == "lef" else check_model(arguments)
    except (ViewError, OSError, subprocess.SubprocessError, ValueError) as error:
        print(f"ERROR {error}")
        print(f"CHECK VIEWS {arguments.command.upper()} FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
