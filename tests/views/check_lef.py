#!/usr/bin/env python3
"""Compare the LEF abstract of idd_slice with the layout and the pin order of the interface document."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


# LAYOUT
def read_def(path):
    """Die, units and pin shapes {name: [(layer, x0, y0, x1, y1)]} in DEF units."""
    units = None
    die = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as def_in:
        for line in def_in:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}: the die is not a rectangle")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            for word in words:
                if word == ";":
                    name, shapes = parse_def_pin(statement)
                    pins.setdefault(name, []).extend(shapes)
                    statement = []
                else:
                    statement.append(word)
    if units is None or die is None or not pins:
        raise CheckError(f"{path}: units, die area or pins not found")
    return units, die, pins


def parse_def_pin(words):
    if words[0] != "-":
        raise CheckError(f"DEF pin statement starts with {words[0]}")
    name = words[1].replace("\\", "")
    shapes = []
    local = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            start = words.index("(", index)
            numbers = [int(value) for value in words[start : start + 8] if value not in ("(", ")")]
            local.append((words[index + 1], *numbers))
            index = start + 8
        elif word == "POLYGON":
            raise CheckError(f"pin {name} has a polygon, which this check does not read")
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            for layer, x0, y0, x1, y1 in local:
                corners = [ORIENTATIONS[orientation](*point) for point in ((x0, y0), (x1, y1))]
                xs = sorted(corner[0] + x for corner in corners)
                ys = sorted(corner[1] + y for corner in corners)
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
            local = []
            index += 6
        else:
            index += 1
    if local:
        raise CheckError(f"pin {name} has a shape without a placement")
    return name, shapes


# ABSTRACT
def read_lef(path, units):
    """Macro name, size and pins {name: {use, shapes}}, obstruction layers, in DEF units."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO")
    body = macro.group(2)

    def to_units(value):
        return round(float(value) * units)

    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin.group(2))
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[to_units(value) for value in words[1:5]]))
            elif words[:1] == ["POLYGON"]:
                raise CheckError(f"{path}: pin {pin.group(1)} has a polygon")
        pins[pin.group(1).replace("\\", "")] = {"use": use.group(1) if use else None, "shapes": shapes}
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                obstructions.setdefault(layer, []).append([to_units(value) for value in words[1:5]])
    return macro.group(1), (to_units(size.group(1)), to_units(size.group(2))), pins, obstructions


# SPECIFICATION
def read_pin_order(path):
    """[(side, layer, direction, names, offset, pitch)] from the section Pin order."""
    text = Path(path).read_text()
    section = re.search(r"^Pin order\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no section Pin order")
    parts = re.split(r"^\.\. list-table::.*$", section.group(1), flags=re.M)
    if len(parts) != 3:
        raise CheckError(f"{path}: section Pin order does not hold two tables")
    edges = []
    for lead, table in zip(parts[:-1], parts[1:]):
        lead = " ".join(lead.split())
        side = re.search(r"the (north|south|east|west) edge on (M\d)", lead)
        direction = re.search(r"From (north|south|east|west) to (north|south|east|west)", lead)
        pitch = re.search(r"the pitch is ([\d.]+) µm", lead)
        if not (side and direction and pitch):
            raise CheckError(f"{path}: edge, layer, direction or pitch not found before a pin table")
        offset = re.search(r"centred ([\d.]+) µm from the die's (\w+) edge", lead)
        names = []
        rows = re.findall(r"^   \* - (\d+)\n     - (.*?)\n     - ([\d,]+)$", table, re.M)
        for order, pins, count in rows:
            bus = re.fullmatch(r"``(\w+)\[(\d+)\]`` \.\. ``\1\[(\d+)\]``", pins)
            single = re.fullmatch(r"``(\w+)``", pins)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                group = [f"{bus.group(1)}[{bit}]" for bit in range(first, last + 1)]
            elif single:
                group = [single.group(1)]
            else:
                raise CheckError(f"{path}: pin order row {order} reads \"{pins}\"")
            if len(group) != int(count.replace(",", "")):
                raise CheckError(f"{path}: pin order row {order} counts {count}, names {len(group)}")
            names.extend(group)
        if not names:
            raise CheckError(f"{path}: a pin order table has no rows")
        edges.append({
            "side": side.group(1),
            "layer": side.group(2),
            "from": direction.group(1),
            "names": names,
            "offset": (float(offset.group(1)), offset.group(2)) if offset else None,
            "pitch": float(pitch.group(1)),
        })
    return edges


# CHECKS
def side_of(shape, die):
    _, x0, y0, x1, y1 = shape
    sides = []
    if y0 == die[1]:
        sides.append("south")
    if y1 == die[3]:
        sides.append("north")
    if x0 == die[0]:
        sides.append("west")
    if x1 == die[2]:
        sides.append("east")
    return sides


def centre(shape):
    return ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)


def edge_order(pins, side, start, die):
    """Names on one side, sorted from the start direction."""
    names = [name for name, shapes in pins.items() if len(shapes) == 1 and side_of(shapes[0], die) == [side]]
    along = 0 if side in ("south", "north") else 1
    sign = 1 if start in ("west", "south") else -1
    return sorted(names, key=lambda name: sign * centre(pins[name][0])[along])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(lef_path, def_path, spec_path, show=print):
    results = []

    def item(ok, text):
        results.append(ok)
        show(f"{'pass' if ok else 'FAIL'}  {text}")

    units, die, layout = read_def(def_path)
    macro, size, pins, obstructions = read_lef(lef_path, units)
    edges = read_pin_order(spec_path)
    supplies = {"VDD": "POWER", "VSS": "GROUND"}

    item(macro == "idd_slice", f"macro name {macro}")
    item(die[:2] == (0, 0) and size == (die[2], die[3]),
         f"size {size[0] / units:g} by {size[1] / units:g} um, die {die[2] / units:g} by {die[3] / units:g} um")

    # Every pin of the layout, shape for shape.
    signal_layout = {name: shapes for name, shapes in layout.items() if name not in supplies}
    signal_lef = {name: pin["shapes"] for name, pin in pins.items() if name not in supplies}
    missing = sorted(set(signal_layout) - set(signal_lef))
    extra = sorted(set(signal_lef) - set(signal_layout))
    item(not missing and not extra,
         f"{len(signal_lef)} signal pins in the LEF, {len(signal_layout)} in the layout"
         + (f", missing {' '.join(missing[:5])}" if missing else "")
         + (f", extra {' '.join(extra[:5])}" if extra else ""))
    moved = [name for name in sorted(set(signal_layout) & set(signal_lef))
             if sorted(signal_layout[name]) != sorted(signal_lef[name])]
    item(not moved, "every signal pin has the layout's layer and rectangle"
         + (f", differ: {' '.join(moved[:5])}" if moved else ""))
    for supply, use in supplies.items():
        lef_shapes = pins.get(supply, {}).get("shapes", [])
        layers = sorted({shape[0] for shape in lef_shapes})
        item(bool(lef_shapes) and layers == ["M9"] and pins[supply]["use"] == use
             and sorted(lef_shapes) == sorted(layout.get(supply, [])),
             f"{supply}: {len(lef_shapes)} shapes on {' '.join(layers) or 'no layer'}, use {pins.get(supply, {}).get('use')}, "
             f"{len(layout.get(supply, []))} shapes in the layout")

    # Sides and order against the specification.
    for edge in edges:
        side = edge["side"]
        for source, shapes_of in (("LEF", signal_lef), ("layout", signal_layout)):
            order = edge_order(shapes_of, side, edge["from"], die)
            first = next((index for index, (a, b) in enumerate(zip(order, edge["names"])) if a != b), None)
            if first is None and len(order) != len(edge["names"]):
                first = min(len(order), len(edge["names"]))
            item(first is None, f"{source} {side} edge: {len(order)} pins, specification {len(edge['names'])}"
                 + ("" if first is None else f", first difference at position {first + 1}: "
                    f"{order[first] if first < len(order) else '-'} against "
                    f"{edge['names'][first] if first < len(edge['names']) else '-'}"))
        wrong_layer = [name for name in edge["names"]
                       if name in signal_lef and {shape[0] for shape in signal_lef[name]} != {edge["layer"]}]
        item(not wrong_layer, f"{side} edge pins on {edge['layer']}"
             + (f", not: {' '.join(wrong_layer[:5])}" if wrong_layer else ""))
        placed = [name for name in edge["names"] if name in signal_lef and len(signal_lef[name]) == 1]
        if len(placed) == len(edge["names"]):
            along = 0 if side in ("south", "north") else 1
            positions = [centre(signal_lef[name][0])[along] / units for name in placed]
            steps = [abs(b - a) for a, b in zip(positions, positions[1:])]
            item(all(abs(step - edge["pitch"]) < 0.5 / units for step in steps),
                 f"{side} edge pitch {min(steps):.3f} to {max(steps):.3f} um, specification {edge['pitch']:.3f} um")
            if edge["offset"]:
                offset, origin = edge["offset"]
                start = positions[0] - (die[0] if origin == "west" else die[1]) / units
                item(abs(start - offset) < 0.5 / units,
                     f"{side} edge first pin at {start:.3f} um from the {origin} edge, specification {offset:.3f} um")

    # Obstructions on every metal layer, clear of the pins.
    layers = [f"M{number}" for number in range(1, 10)]
    item(sorted(obstructions) == sorted(layers),
         f"obstructions on {' '.join(sorted(obstructions))}")
    covered = []
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            if any(overlaps(shape[1:], rect) for rect in obstructions.get(shape[0], [])):
                covered.append(name)
                break
    item(not covered, "no obstruction covers a pin" + (f", covered: {' '.join(covered[:5])}" if covered else ""))
    # Each pin may keep up to 0.1 um of free metal around it, more than the
    # largest pitch (M9, 0.08 um), and the rest of the die must be covered.
    margin = round(0.1 * units)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for layer in layers:
        rects = obstructions.get(layer, [])
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        free = 0
        for pin in pins.values():
            for shape in pin["shapes"]:
                if shape[0] == layer:
                    free += ((min(shape[3] + margin, die[2]) - max(shape[1] - margin, die[0]))
                             * (min(shape[4] + margin, die[3]) - max(shape[2] - margin, die[1])))
        inside = all(die[0] <= x0 and die[1] <= y0 and x1 <= die[2] and y1 <= die[3] for x0, y0, x1, y1 in rects)
        item(inside and die_area - free <= area <= die_area,
             f"{layer} obstruction covers {100.0 * area / die_area:.2f}% of the die, "
             f"{100.0 * (die_area - free) / die_area:.2f}% at least")

    failed = results.count(False)
    show(f"{len(results) - failed} passed, {failed} failed")
    return failed == 0


# SELF-TEST
def mutants(lef_text):
    """(description, text) pairs, each of which the check must fail."""
    found = []
    pins = re.findall(r"^  PIN (\S+)\n.*?RECT +([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", lef_text, re.M | re.S)
    south = [pin for pin in pins if float(pin[2]) == 0.0 and pin[0] not in ("VDD", "VSS")]
    if len(south) < 2:
        raise CheckError("self-test: fewer than two south pins in the LEF")
    a, b = sorted(south, key=lambda pin: float(pin[1]))[:2]

    def rect_of(pin):
        return f"RECT  {pin[1]} {pin[2]} {pin[3]} {pin[4]} ;"

    def pin_block(name):
        return re.compile(rf"^(  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n)", re.M | re.S)

    def edit_pin(text, name, old, new):
        return pin_block(name).sub(lambda match: match.group(1).replace(old, new, 1), text, count=1)

    swapped = edit_pin(lef_text, a[0], rect_of(a), "SWAP_A")
    swapped = edit_pin(swapped, b[0], rect_of(b), rect_of(a))
    swapped = swapped.replace("SWAP_A", rect_of(b), 1)
    found.append((f"{a[0]} and {b[0]} swapped", swapped))
    found.append((f"{a[0]} on M4", edit_pin(lef_text, a[0], "LAYER M5 ;", "LAYER M4 ;")))
    found.append((f"{a[0]} left out", pin_block(a[0]).sub("", lef_text, count=1)))
    found.append(("size one track short", re.sub(r"SIZE ([\d.]+) BY",
                                                 lambda m: f"SIZE {float(m.group(1)) - 0.048:.3f} BY", lef_text, count=1)))
    found.append(("M9 obstruction dropped", re.sub(r"^    LAYER M9 ;\n(      RECT .*\n)+", "", lef_text, count=1, flags=re.M)))
    return found


def spec_mutant(spec_text):
    """The interface document with the second and third single-pin rows of the first pin table swapped."""
    section = spec_text.index("\nPin order\n")
    rows = list(re.finditer(r"^   \* - \d+\n     - (``\w+``)\n     - 1$", spec_text[section:], re.M))
    if len(rows) < 3:
        raise CheckError("self-test: fewer than three single-pin rows in section Pin order")
    second, third = rows[1], rows[2]
    names = (second.group(1), third.group(1))
    text = (spec_text[: section + second.start(1)] + names[1] + spec_text[section + second.end(1) : section + third.start(1)]
            + names[0] + spec_text[section + third.end(1) :])
    return f"specification with {names[0]} and {names[1]} swapped", text


def selftest(lef_path, def_path, spec_path):
    text = Path(lef_path).read_text()
    if not check(lef_path, def_path, spec_path, show=lambda line: None):
        print("SELFTEST FAIL the unaltered abstract fails, so a failing mutant shows nothing")
        return False
    missed = []
    mutations = [(description, mutant, None) for description, mutant in mutants(text)]
    spec_text = Path(spec_path).read_text()
    description, spec = spec_mutant(spec_text)
    mutations.append((description, None, spec))
    with tempfile.TemporaryDirectory() as folder:
        for description, mutant, spec in mutations:
            if mutant == text or spec == spec_text:
                print(f"SELFTEST FAIL the mutation \"{description}\" did not apply")
                return False
            lef = Path(lef_path)
            if mutant is not None:
                lef = Path(folder) / "mutant.lef"
                lef.write_text(mutant)
            document = Path(spec_path)
            if spec is not None:
                document = Path(folder) / "interface.rst"
                document.write_text(spec)
            lines = []
            if check(lef, def_path, document, show=lines.append):
                missed.append(description)
            print(f"{description}: " + "; ".join(line[6:] for line in lines if line.startswith("FAIL")))
    if missed:
        print(f"SELFTEST FAIL the check passed on: {'; '.join(missed)}")
        return False
    print(f"SELFTEST PASS the unaltered inputs pass and each of {len(mutations)} altered ones fails")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="alter the LEF in several ways, each of which must fail")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("spec", help="the interface document, for its section Pin order")
    args = parser.parse_args()
    try:
        for path in (args.lef, args.def_file, args.spec):
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        if args.selftest:
            return 0 if selftest(args.lef, args.def_file, args.spec) else 1
        ok = check(args.lef, args.def_file, args.spec)
    except CheckError as error:
        print(f"{'SELFTEST' if args.selftest else 'CHECK'} FAIL {error}")
        return 1
    print("CHECK PASS" if ok else "CHECK FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
