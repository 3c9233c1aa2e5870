#!/usr/bin/env python3
# ============================================================================
# vt_count.py
# Vt counts of a netlist against the Vt mix
# ============================================================================

import argparse
import os
import re
import sys

# Vt mix at sign-off, from the specification, as shares of the cell count
SLVT_MAX_PCT = 25
RVT_MIN_PCT = 35

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR_ORDER = ["RVT", "LVT", "SLVT"]

# LEF classes of cells without a logic function: TAPCELL*, FILLER* and
# DECAP* in this kit. Tie cells drive a constant and are counted.
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0",
                "supply1", "assign", "parameter", "localparam", "defparam"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>R|L|SL)$")
BIT = re.compile(r"\[\d+\]$")


class CountError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------

def read_lef_cells(path):
    """Return {macro: class} and {macro: {pin: direction}} of one LEF."""
    if not os.path.isfile(path):
        raise CountError(f"cell LEF not found: {path}")
    classes = {}
    pins = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                classes[macro] = ""
                pins[macro] = {}
            elif macro and words[0] == "CLASS" and not classes[macro]:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = BIT.sub("", words[1])
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1].upper()
            elif words[0] == "END" and words[1] == pin:
                pin = None
    if not classes:
        raise CountError(f"no cell read from {path}")
    return classes, pins


def kit_cells(lef_dir):
    cells = {}
    pins = {}
    for tag in FLAVOURS:
        path = os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
        found_classes, found_pins = read_lef_cells(path)
        cells.update(found_classes)
        pins.update(found_pins)
    return cells, pins


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")


def closing_paren(statement, start):
    depth = 0
    for index in range(start, len(statement)):
        value = statement[index][1]
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def parse_connections(statement, start, end):
    """Return {pin: [net, ...]} of the named connections between two parentheses."""
    connections = {}
    position = start + 1
    while position < end:
        if statement[position][1] != ".":
            position += 1
            continue
        pin = statement[position + 1][1]
        close = closing_paren(statement, position + 2)
        nets = []
        index = position + 3
        while index < close:
            kind, value, _ = statement[index]
            if kind in ("name", "escaped"):
                name = value.lstrip("\\")
                if index + 3 < close and statement[index + 1][1] == "[" and statement[index + 3][1] == "]":
                    name += f"[{statement[index + 2][1]}]"
                    index += 3
                nets.append(name)
            index += 1
        connections[pin] = nets
        position = close + 1
    return connections


def parse_instance(statement):
    """Return (cell, instance, connections) of one instance statement, or None."""
    if len(statement) < 4 or statement[0][0] not in ("name", "escaped"):
        return None
    position = 1
    if statement[position][1] == "#":
        end = closing_paren(statement, position + 1)
        if end < 0:
            return None
        position = end + 1
    if position >= len(statement) or statement[position][0] not in ("name", "escaped"):
        return None
    instance = statement[position][1]
    position += 1
    if position < len(statement) and statement[position][1] == "[":
        while position < len(statement) and statement[position][1] != "]":
            position += 1
        position += 1
    if position >= len(statement) or statement[position][1] != "(":
        return None
    if closing_paren(statement, position) != len(statement) - 1:
        return None
    return statement[0][1], instance, parse_connections(statement, position, len(statement) - 1)


def read_netlist(path):
    if not os.path.isfile(path):
        raise CountError(f"netlist not found: {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()

    modules = {}
    ports = {}
    current = None
    statement = []
    for kind, value, line in tokens(text):
        if current is None:
            if value != "module":
                raise CountError(f"line {line}: '{value}' outside a module")
            current = ""
            continue
        if value == "endmodule" and not statement:
            current = None
            continue
        statement.append((kind, value, line))
        if value != ";":
            continue

        body = statement[:-1]
        first = body[0][1] if body else ""
        if current == "":
            current = first
            modules[current] = []
            ports[current] = {"input": set(), "output": set()}
        elif first in ("input", "output"):
            ports[current][first].update(declared_nets(body))
        elif first in DECLARATIONS:
            pass
        else:
            found = parse_instance(body)
            if found is None:
                raise CountError(f"line {statement[0][2]}: unparsed statement "
                                 f"'{' '.join(item[1] for item in statement[:8])} ...'")
            cell, instance, connections = found
            modules[current].append((cell, instance, statement[0][2], connections))
        statement = []

    if current is not None or statement:
        raise CountError("netlist ends inside a module")
    if not modules:
        raise CountError("no module in the netlist")
    return modules, ports


def declared_nets(body):
    """Nets of one input or output declaration, bit by bit."""
    position = 1
    bits = None
    if position < len(body) and body[position][1] == "[":
        msb, lsb = int(body[position + 1][1]), int(body[position + 3][1])
        bits = range(min(msb, lsb), max(msb, lsb) + 1)
        position += 5
    nets = []
    for kind, value, _ in body[position:]:
        if kind not in ("name", "escaped"):
            continue
        name = value.lstrip("\\")
        nets.extend([f"{name}[{bit}]" for bit in bits] if bits is not None else [name])
    return nets


def leaf_instances(modules, top):
    """Yield (cell, instance, line) of every leaf cell below top."""
    stack = [(top, "", 0)]
    while stack:
        module, prefix, depth = stack.pop()
        if depth > 64:
            raise CountError(f"module {module} instantiates itself")
        for cell, instance, line, _ in modules[module]:
            if cell in modules:
                stack.append((cell, f"{prefix}{instance}/", depth + 1))
            else:
                yield cell, prefix + instance, line


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise CountError(f"module {requested} is not in the netlist")
        return requested
    used = {cell for body in modules.values() for cell, _, _, _ in body}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CountError(f"no single top module ({', '.join(tops) or 'none'}): give --top")
    return tops[0]


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

def count(modules, top, cells, lef_dir):
    counts = dict.fromkeys(FLAVOUR_ORDER, 0)
    physical = {}
    macros = {}
    for cell, instance, line in leaf_instances(modules, top):
        if cell.startswith("fakeram"):
            if not os.path.isfile(os.path.join(lef_dir, cell + ".lef")):
                raise CountError(f"line {line}: macro {cell} of {instance} has no LEF in the kit")
            macros[cell] = macros.get(cell, 0) + 1
            continue
        match = CELL_NAME.match(cell)
        if match is None or cell not in cells:
            raise CountError(f"line {line}: unknown cell {cell} (instance {instance})")
        if cells[cell].split()[-1] in PHYSICAL_CLASSES:
            physical[cell] = physical.get(cell, 0) + 1
            continue
        counts[FLAVOURS[match.group("vt")]] += 1
    return counts, physical, macros


# ----------------------------------------------------------------------------
# Counts by unit
# ----------------------------------------------------------------------------

# The final netlist is flat and only registers keep RTL names. A register
# belongs to the unit whose instance path starts its name or, where synthesis
# named it after the top-level signal that it drives, to the unit driving
# that signal. Other cells belong to the clock tree, to the port buffers, or
# to the unit of the nearest register or memory that they feed.
UNIT_ORDER = ["reader_align", "conv_layer", "fusion_layer", "output_layer", "zone_ctrl",
              "reg_file", "apb_bridge", "reset_sync", "top level", "clock tree", "port buffers"]

INSTANCE_UNITS = {"u_align": "reader_align", "u_conv": "conv_layer", "u_fusion": "fusion_layer",
                  "u_output": "output_layer", "u_zone_ctrl": "zone_ctrl", "u_reg_file": "reg_file",
                  "u_apb_bridge": "apb_bridge", "u_rst_sync": "reset_sync", "u_prst_sync": "reset_sync"}

SIGNAL_UNITS = {
    "cur_l0": "reader_align", "cur_l1": "reader_align", "prev_l0": "reader_align",
    "prev_l1": "reader_align", "delay": "reader_align",
    "a1": "conv_layer",
    "h": "fusion_layer",
    "llr": "output_layer",
    "loaded": "zone_ctrl", "load_busy": "zone_ctrl", "swap_busy": "zone_ctrl", "swapped": "zone_ctrl",
    "load_zone": "zone_ctrl", "swap_zone": "zone_ctrl", "zone_done": "zone_ctrl", "zone_rdata": "zone_ctrl",
    "w1_shadow": "zone_ctrl", "b1_shadow": "zone_ctrl", "s1_shadow": "zone_ctrl",
    "w2_shadow": "zone_ctrl", "b2_shadow": "zone_ctrl", "s2_shadow": "zone_ctrl",
    "w3_shadow": "zone_ctrl", "b3_shadow": "zone_ctrl", "s3_shadow": "zone_ctrl",
    "copy_w1": "zone_ctrl", "copy_b1": "zone_ctrl", "copy_s1": "zone_ctrl",
    "copy_w2": "zone_ctrl", "copy_b2": "zone_ctrl", "copy_s2": "zone_ctrl",
    "copy_w3": "zone_ctrl", "copy_b3": "zone_ctrl", "copy_s3": "zone_ctrl",
    "access_done": "reg_file", "access_rdata": "reg_file", "access_error": "reg_file",
    "zone_request": "reg_file", "apply": "reg_file", "delay_next": "reg_file",
    "access": "apb_bridge", "access_write": "apb_bridge", "access_addr": "apb_bridge",
    "access_wdata": "apb_bridge", "apb_prdata": "apb_bridge", "apb_pready": "apb_bridge",
    "apb_pslverr": "apb_bridge",
    "rst": "reset_sync", "prst": "reset_sync",
    "valid0": "top level", "sector0": "top level", "load0": "top level", "zone_id0": "top level",
    "smp0_l0": "top level", "smp0_l1": "top level", "valid": "top level", "llr_l0": "top level",
    "llr_l1": "top level", "llr_valid": "top level", "rst_reader": "top level",
    "rst_fusion": "top level", "rst_output": "top level",
}

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
CLOCK_PINS = {"CLK", "clk"}
GENERATE = re.compile(r"^g_reader\[\d+\]$")


def register_unit(instance):
    parts = instance.lstrip("\\").split("$")[0].split(".")
    if GENERATE.match(parts[0]) and len(parts) > 1:
        parts = parts[1:]
    if parts[0] in INSTANCE_UNITS:
        return INSTANCE_UNITS[parts[0]]
    signal = re.sub(r"(\[\d+\])+$", "", parts[0])
    if signal in SIGNAL_UNITS:
        return SIGNAL_UNITS[signal]
    raise CountError(f"register {instance} names no unit")


def count_units(modules, ports, top, cells, pins, lef_dir):
    """Return {unit: {flavour: count}} of a flat netlist."""
    instances = modules[top]
    if any(cell in modules for cell, _, _, _ in instances):
        raise CountError("counts by unit need a flat netlist")

    # Pins of every counted cell, and the driver of every net
    drivers = {}
    inputs = {}
    flavours = {}
    labels = {}
    registers = []
    for index, (cell, instance, line, connections) in enumerate(instances):
        if cell.startswith("fakeram"):
            if cell not in pins:
                pins.update(read_lef_cells(os.path.join(lef_dir, cell + ".lef"))[1])
        elif cell not in cells:
            raise CountError(f"line {line}: unknown cell {cell} (instance {instance})")
        elif cells[cell].split()[-1] in PHYSICAL_CLASSES:
            continue
        inputs[index] = []
        for pin, nets in connections.items():
            direction = pins[cell].get(BIT.sub("", pin))
            if direction is None:
                raise CountError(f"line {line}: {cell} has no pin {pin}")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net] = index
                else:
                    inputs[index].append((pin, net))
        if cell.startswith("fakeram") or SEQUENTIAL.match(cell):
            labels[index] = register_unit(instance)
            registers.append(index)
        else:
            flavours[index] = FLAVOURS[CELL_NAME.match(cell).group("vt")]

    # Clock tree: back from every clock pin to a port or a clock gate, with
    # the tree builder's dummy loads on its nets
    nets = [net for index in registers for pin, net in inputs[index] if pin in CLOCK_PINS]
    clock_nets = set()
    while nets:
        net = nets.pop()
        clock_nets.add(net)
        driver = drivers.get(net)
        if driver is None or driver in labels:
            continue
        labels[driver] = "clock tree"
        nets.extend(net for _, net in inputs[driver])
    for index in flavours:
        if index not in labels and inputs[index] and all(net in clock_nets for _, net in inputs[index]):
            labels[index] = "clock tree"

    # Buffers on a port net
    for index, (cell, _, _, connections) in enumerate(instances):
        if index in flavours and index not in labels and cell.startswith("BUF"):
            pin_nets = [net for nets in connections.values() for net in nets]
            if any(net in ports[top]["input"] or net in ports[top]["output"] for net in pin_nets):
                labels[index] = "port buffers"

    # Logic: back from register and memory inputs, a level at a time. A cell
    # reached from several units in one level takes the unit of most loads.
    frontier = [(net, labels[index]) for index in registers
                for pin, net in inputs[index] if pin not in CLOCK_PINS]
    while frontier:
        votes = {}
        for net, unit in frontier:
            driver = drivers.get(net)
            if driver is not None and driver not in labels:
                votes.setdefault(driver, {}).setdefault(unit, 0)
                votes[driver][unit] += 1
        frontier = []
        for driver, tally in votes.items():
            unit = min(tally, key=lambda name: (-tally[name], UNIT_ORDER.index(name)))
            labels[driver] = unit
            frontier.extend((net, unit) for _, net in inputs[driver])

    # Cells that feed only ports take the unit of the cells that drive them
    changed = True
    while changed:
        changed = False
        for index in flavours:
            if index in labels:
                continue
            tally = {}
            for _, net in inputs[index]:
                unit = labels.get(drivers.get(net))
                if unit is not None and unit not in ("clock tree", "port buffers"):
                    tally[unit] = tally.get(unit, 0) + 1
            if tally:
                labels[index] = min(tally, key=lambda name: (-tally[name], UNIT_ORDER.index(name)))
                changed = True

    table = {unit: dict.fromkeys(FLAVOUR_ORDER, 0) for unit in UNIT_ORDER + ["not reached"]}
    for index, flavour in flavours.items():
        table[labels.get(index, "not reached")][flavour] += 1
    for index in registers:
        if not instances[index][0].startswith("fakeram"):
            cell = instances[index][0]
            table[labels[index]][FLAVOURS[CELL_NAME.match(cell).group("vt")]] += 1
    return table


def report_units(table):
    print("Vt count by unit")
    print()
    print(f"{'Unit':<14} {'Cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT share':>11}")
    total = dict.fromkeys(FLAVOUR_ORDER, 0)
    for unit, counts in table.items():
        cells = sum(counts.values())
        if unit == "not reached" and cells == 0:
            continue
        for flavour in FLAVOUR_ORDER:
            total[flavour] += counts[flavour]
        share = 100.0 * counts["SLVT"] / cells if cells else 0.0
        print(f"{unit:<14} {cells:>8} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>8} {share:>10.1f}%")
    cells = sum(total.values())
    print(f"{'Total':<14} {cells:>8} {total['RVT']:>8} {total['LVT']:>8} {total['SLVT']:>8} "
          f"{100.0 * total['SLVT'] / cells:>10.1f}%")
    print()
    return total


def summary(table):
    return ", ".join(f"{name} {table[name]}" for name in sorted(table)) or "none"


def report(path, top, counts, physical, macros):
    total = sum(counts.values())
    print(f"Vt count of {path} (module {top})")
    print()
    print(f"{'Flavour':<8} {'Cells':>8} {'Share':>8}")
    for flavour in FLAVOUR_ORDER:
        print(f"{flavour:<8} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>7.1f}%")
    print(f"{'Total':<8} {total:>8} {100.0:>7.1f}%")
    print()
    print(f"Not counted, physical only: {summary(physical)}")
    print(f"Not counted, macros:        {summary(macros)}")
    print()

    slvt_ok = counts["SLVT"] * 100 <= SLVT_MAX_PCT * total
    rvt_ok = counts["RVT"] * 100 >= RVT_MIN_PCT * total
    print(f"SLVT {100.0 * counts['SLVT'] / total:5.1f}% of cells, at most {SLVT_MAX_PCT}%   "
          f"{'pass' if slvt_ok else 'FAIL'}")
    print(f"RVT  {100.0 * counts['RVT'] / total:5.1f}% of cells, at least {RVT_MIN_PCT}%  "
          f"{'pass' if rvt_ok else 'FAIL'}")
    return slvt_ok and rvt_ok


def main():
    parser = argparse.ArgumentParser(description="Vt counts of a gate-level netlist against the Vt mix")
    parser.add_argument("netlist", nargs="?", default="build/girasol_det/6_final.v")
    parser.add_argument("--top", help="top module (default: the one module that no other instantiates)")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef"))
    parser.add_argument("--expect-fail", action="store_true",
                        help="exit 0 only if the netlist is read and misses the Vt mix")
    parser.add_argument("--units", action="store_true",
                        help="count by unit as well (flat netlists of girasol_det only)")
    arguments = parser.parse_args()

    try:
        cells, pins = kit_cells(arguments.lef_dir)
        modules, ports = read_netlist(arguments.netlist)
        top = find_top(modules, arguments.top)
        counts, physical, macros = count(modules, top, cells, arguments.lef_dir)
        if sum(counts.values()) == 0:
            raise CountError(f"no standard cell counted in module {top}")
        units = count_units(modules, ports, top, cells, pins, arguments.lef_dir) if arguments.units else None
        if units is not None:
            counted = {flavour: sum(row[flavour] for row in units.values()) for flavour in FLAVOUR_ORDER}
            if counted != counts:
                raise CountError(f"counts by unit {counted} differ from the totals {counts}")
    except (CountError, OSError) as error:
        print(f"ERROR {error}")
        print("VT FAIL")
        return 2

    passed = report(arguments.netlist, top, counts, physical, macros)
    if units is not None:
        print()
        report_units(units)
    print("VT PASS" if passed else "VT FAIL")
    if arguments.expect_fail:
        print("expected failure seen" if not passed else "expected a failure, but the Vt mix is met")
        return 1 if passed else 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
