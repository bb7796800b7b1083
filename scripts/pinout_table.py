#!/usr/bin/env python3
import argparse
import re
import sys

BEGIN = ".. pinout tables begin"
END = ".. pinout tables end"

PAD_CELLS = {
    "sg13g2_IOPadIn": "in",
    "sg13g2_IOPadOut16mA": "out",
    "sg13g2_IOPadVdd": "core supply",
    "sg13g2_IOPadVss": "core supply",
    "sg13g2_IOPadIOVdd": "I/O supply",
    "sg13g2_IOPadIOVss": "I/O supply",
}
SUPPLY_NAMES = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
PIN_DIRECTIONS = {"INPUT": "in", "OUTPUT": "out"}
PIN_LAYER = "TopMetal2"
EDGES = [
    ("north", "North edge, from west to east", 0),
    ("east", "East edge, from south to north", 1),
    ("south", "South edge, from west to east", 0),
    ("west", "West edge, from south to north", 1),
]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
BOND_CELL = re.compile(r"^bondpad_(\d+)x(\d+)$")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []


def fail(message):
    sys.exit(f"pinout_table: {message}")


def transform(orient, x, y):
    # DEF orientation applied to a shape offset about the pin's location
    table = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orient not in table:
        fail(f"unknown orientation {orient}")
    return table[orient]


def read_def(path):
    units = None
    die = None
    components = {}
    pins = {}
    section = None
    pin = None
    port = None
    for line in open(path):
        words = line.split()
        if not words:
            continue

        # header
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = POINT.findall(line)
            die = [int(value) for point in points for value in point]

        # sections
        if words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                name, cell, x, y, orient = match.groups()
                components[name] = (cell, int(x), int(y), orient)

        elif section == "PINS":
            if words[0] == "-":
                pin = Pin(words[1])
                pins[pin.name] = pin
                port = None
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin.direction = words[index + 1]
                elif word == "USE":
                    pin.use = words[index + 1]
                elif word == "PORT":
                    port = {"shapes": [], "location": None}
                    pin.ports.append(port)
                elif word == "LAYER":
                    if port is None:
                        port = {"shapes": [], "location": None}
                        pin.ports.append(port)
                    corners = [int(value) for point in POINT.findall(line) for value in point]
                    port["shapes"].append((words[index + 1], corners))
                elif word in ("FIXED", "PLACED", "COVER"):
                    x, y = POINT.search(line).groups()
                    orient = line.split(")")[-1].split()[0]
                    port["location"] = (int(x), int(y), orient)

    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not components or not pins:
        fail(f"{path} has no COMPONENTS or PINS section")
    return units, die, components, pins


def pin_centre(pin):
    centres = []
    for port in pin.ports:
        if port["location"] is None:
            fail(f"pin {pin.name} has a port without a location")
        x, y, orient = port["location"]
        for layer, corners in port["shapes"]:
            if layer != PIN_LAYER:
                fail(f"pin {pin.name} has a shape on {layer}, not on {PIN_LAYER}")
            x0, y0 = transform(orient, corners[0], corners[1])
            x1, y1 = transform(orient, corners[2], corners[3])
            centres.append((x + (x0 + x1) / 2, y + (y0 + y1) / 2))
    return centres


def edge_of(x, y, die):
    distances = {
        "west": x - die[0],
        "south": y - die[1],
        "east": die[2] - x,
        "north": die[3] - y,
    }
    return min(distances, key=distances.get)


def microns(value, units):
    value = value / units
    if value == int(value):
        return str(int(value))
    return f"{value:.2f}"


def table(rows):
    header = ["Order", "Pad", "Instance", "Pad cell", "Direction", "Bond pad (um)"]
    rows = [header] + rows
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def build(path, run):
    units, die, components, pins = read_def(path)

    # pad cells and their bond pad cells
    pads = {}
    for name, (cell, x, y, orient) in components.items():
        if cell not in PAD_CELLS:
            continue
        bond = components.get(f"IO_BOND_{name}")
        if bond is None:
            fail(f"pad {name} has no bond pad cell IO_BOND_{name}")
        size = BOND_CELL.match(bond[0])
        if not size:
            fail(f"IO_BOND_{name} is a {bond[0]}, not a bond pad cell")
        width, height = (int(value) * units for value in size.groups())
        if bond[3] in ("W", "E", "FW", "FE"):
            width, height = height, width
        centre = (bond[1] + width / 2, bond[2] + height / 2)
        pads[name] = {"cell": cell, "centre": centre, "port": None}

    # signal pins: one port, on the bond pad of exactly one pad
    by_centre = {pad["centre"]: name for name, pad in pads.items()}
    supply_ports = 0
    for pin in pins.values():
        centres = pin_centre(pin)
        if pin.use in ("POWER", "GROUND"):
            for centre in centres:
                owner = by_centre.get(centre)
                if owner is None or pads[owner]["cell"] not in SUPPLY_NAMES:
                    fail(f"supply pin {pin.name} has a shape off every supply bond pad at {centre}")
                if SUPPLY_NAMES[pads[owner]["cell"]] != pin.name:
                    fail(f"supply pin {pin.name} sits on the bond pad of {owner}")
            supply_ports += len(centres)
            continue
        if len(pin.ports) != 1:
            fail(f"pin {pin.name} has {len(pin.ports)} ports, one is expected")
        if len(set(centres)) != 1:
            fail(f"pin {pin.name} has shapes with different centres {sorted(set(centres))}")
        owner = by_centre.get(centres[0])
        if owner is None:
            fail(f"pin {pin.name} at {centres[0]} is on no bond pad")
        if pads[owner]["port"] is not None:
            fail(f"pins {pads[owner]['port']} and {pin.name} share the bond pad of {owner}")
        if PIN_DIRECTIONS.get(pin.direction) != PAD_CELLS[pads[owner]["cell"]]:
            fail(f"pin {pin.name} is {pin.direction} on the {pads[owner]['cell']} pad {owner}")
        pads[owner]["port"] = pin.name

    for name, pad in pads.items():
        if pad["cell"] in SUPPLY_NAMES:
            pad["port"] = SUPPLY_NAMES[pad["cell"]]
        elif pad["port"] is None:
            fail(f"signal pad {name} has no port pin on its bond pad")

    # tables by edge
    if supply_ports:
        reason = "since a supply pin's shapes do not name their pads"
    else:
        reason = "since the supplies have no port pins"
    lines = [
        "The tables below are generated by ``scripts/pinout_table.py`` from the final",
        f"DEF of the run ``{run}``. A signal pad's centre is that of its port pin, and",
        "a supply pad's centre is that of its bond pad cell (``IO_BOND_`` instance),",
        f"{reason}.",
    ]
    by_edge = {edge: [] for edge, _, _ in EDGES}
    for name, pad in pads.items():
        by_edge[edge_of(*pad["centre"], die)].append(name)
    for edge, title, axis in EDGES:
        names = sorted(by_edge[edge], key=lambda name: pads[name]["centre"][axis])
        rows = []
        for order, name in enumerate(names, 1):
            pad = pads[name]
            port = pad["port"] if pad["cell"] in SUPPLY_NAMES else f"``{pad['port']}``"
            x, y = pad["centre"]
            rows.append([
                str(order), port, f"``{name}``", f"``{pad['cell']}``",
                PAD_CELLS[pad["cell"]], f"{microns(x, units)}, {microns(y, units)}",
            ])
        lines += ["", title, "~" * len(title), ""] + table(rows)

    counts = {}
    for pad in pads.values():
        kind = PAD_CELLS[pad["cell"]]
        counts[kind] = counts.get(kind, 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"{len(pads)} pads ({summary}), {supply_ports} supply pin shapes checked, from {path}", file=sys.stderr)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pinout tables of the pad ring from a final DEF")
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="run name that made the DEF")
    parser.add_argument("--update", help="reStructuredText file whose pinout block is replaced")
    args = parser.parse_args()

    lines = build(args.def_file, args.run)
    if not args.update:
        print("\n".join(lines))
        return

    text = open(args.update).read()
    start = text.find(BEGIN + "\n")
    stop = text.find(END + "\n")
    if start < 0 or stop < start:
        fail(f"{args.update} has no block between '{BEGIN}' and '{END}'")
    block = BEGIN + "\n\n" + "\n".join(lines) + "\n\n"
    open(args.update, "w").write(text[:start] + block + text[stop:])


if __name__ == "__main__":
    main()
