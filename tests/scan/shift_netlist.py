#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[^\s\w\\]")
CONSTANT = re.compile(r"\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.S | re.M)
DIRECTIONS = ("input", "output", "inout")

# Scan enable is held at 1, so a scan flop never takes D and a clock gate stays
# open whatever ENA is. These pins are not followed back.
IDLE_PINS = {"SDFH": {"D"}, "ICG": {"ENA"}}


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)


# MODELS AND STUBS
def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for name, ports in MODULE.findall(text):
            pins = {}
            direction = None
            for port in ports.split(","):
                words = port.split()
                if words and words[0] in DIRECTIONS:
                    direction = words[0]
                if not words or direction is None:
                    fail(f"{path}: module {name} does not give a direction for '{port.strip()}'")
                pins[words[-1]] = direction
            models[name] = pins
    return models


def read_stubs(path):
    stubs = set()
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                stubs.add(text)
    return stubs


# NETLIST
def statements(text):
    tokens = []
    start = None
    for match in TOKEN.finditer(text):
        token = match.group()
        if start is None:
            start = match.start()
        if token == "endmodule":
            return
        tokens.append(token)
        if token == ";":
            yield start, match.end(), tokens
            tokens = []
            start = None
    fail("the netlist ends without endmodule")


def net_names(tokens):
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if CONSTANT.match(token):
            names.append(token)
        elif token[0] == "\\" or token[0].isalpha() or token[0] == "_":
            if tokens[index + 1:index + 2] == ["["] and tokens[index + 3:index + 4] == ["]"]:
                names.append(f"{token}[{tokens[index + 2]}]")
                index += 3
            else:
                names.append(token)
        index += 1
    return names


def declared_bits(tokens):
    words = tokens[1:-1]
    if words and words[0] == "[":
        high, low = int(words[1]), int(words[3])
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for name in words[5:] if name != ","
                for bit in range(low, high + step, step)]
    return [name for name in words if name != ","]


def instance_pins(tokens):
    pins = {}
    index = tokens.index("(", 2) + 1
    while tokens[index] == ".":
        pin = tokens[index + 1]
        close = tokens.index(")", index + 3)
        pins[pin] = net_names(tokens[index + 3:close])
        index = close + 1
        if tokens[index] == ",":
            index += 1
    return pins


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    design = {"inputs": set(), "outputs": [], "assigns": {}, "instances": [], "kept": []}
    for start, end, tokens in statements(text):
        keyword = tokens[0]
        if keyword in ("module", "wire") or keyword in DIRECTIONS:
            if keyword == "input":
                design["inputs"].update(declared_bits(tokens))
            elif keyword == "output":
                design["outputs"].extend(declared_bits(tokens))
            design["kept"].append((start, end))
        elif keyword == "assign":
            target, source = net_names(tokens[1:-1])
            design["assigns"][target] = source
            design["kept"].append((start, end))
        else:
            design["instances"].append((keyword, tokens[1], instance_pins(tokens), start, end))
    return text, design


class ShiftPathError(Exception):
    pass


def shift_paths(design, models):
    drivers = {}
    loads = collections.defaultdict(list)
    for master, name, pins, _, _ in design["instances"]:
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((name, master, pin))
            if master in models and models[master].get(pin) == "output" and nets:
                if nets[0] in drivers:
                    raise ShiftPathError(f"net {nets[0]} has two drivers, {drivers[nets[0]][0]} and {name}")
                drivers[nets[0]] = (name, master, pins)

    idle = {}
    for master in models:
        idle[master] = IDLE_PINS.get(re.match(r"[A-Z]*", master).group(), set())

    def shift_inputs(name, master, pins):
        nets = []
        for pin, direction in models[master].items():
            if direction == "input" and pin not in idle[master]:
                if not pins.get(pin):
                    raise ShiftPathError(f"{name} ({master}) is on a shift path with {pin} unconnected")
                nets.append(pins[pin][0])
        return nets

    # Every net that a scan flop's CLK, SE or SI, or a scan_out bit, depends on
    # must come from a model, a top-level input or a constant.
    on_path = {}
    pending = [net for net in design["outputs"] if net.startswith("scan_out[")]
    for master, name, pins, _, _ in design["instances"]:
        if master.startswith("SDFH"):
            if master not in models:
                raise ShiftPathError(f"scan flop {name} is a {master}, which is on the stub list")
            on_path[name] = master
            pending.extend(shift_inputs(name, master, pins))
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in design["inputs"] or CONSTANT.match(net):
            continue
        if net in design["assigns"]:
            pending.append(design["assigns"][net])
            continue
        if net not in drivers:
            joined = ", ".join(f"{name} ({master}) {pin}" for name, master, pin in loads[net][:4])
            raise ShiftPathError(f"net {net} is on a shift path but has no modelled driver, "
                                 f"it joins {joined or 'no cell'}")
        name, master, pins = drivers[net]
        if name not in on_path:
            on_path[name] = master
            pending.extend(shift_inputs(name, master, pins))
    return on_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models")
    parser.add_argument("stubs")
    parser.add_argument("shift_netlist")
    parser.add_argument("master_list")
    arguments = parser.parse_args()

    models = read_models([arguments.models])
    stubs = read_stubs(arguments.stubs)
    both = sorted(stubs & models.keys())
    if both:
        fail(f"{both[0]} has a model and is also on the stub list")
    text, design = read_netlist(arguments.netlist)

    # MASTERS
    counts = collections.Counter(master for master, _, _, _, _ in design["instances"])
    unknown = sorted(master for master in counts if master not in models and master not in stubs)
    error = None
    on_path = {}
    if unknown:
        error = f"no model and no stub for {len(unknown)} masters of the netlist: {', '.join(unknown)}"
    else:
        try:
            on_path = shift_paths(design, models)
        except ShiftPathError as problem:
            error = str(problem)

    path_counts = collections.Counter(on_path.values())
    with open(arguments.master_list, "w") as handle:
        handle.write("# master instances on_shift_paths kind\n")
        for master in sorted(counts):
            kind = "model" if master in models else "stub" if master in stubs else "none"
            handle.write(f"{master} {counts[master]} {path_counts[master] if not error else '-'} {kind}\n")
    if error:
        fail(error)

    # SHIFT NETLIST
    kept = list(design["kept"])
    kept.extend((start, end) for master, _, _, start, end in design["instances"] if master in models)
    kept.sort()
    with open(arguments.shift_netlist, "w") as handle:
        handle.write(f"// Shift netlist written by tests/scan/shift_netlist.py from {arguments.netlist}.\n")
        handle.write("// Instances of stub masters are left out, so the nets they drive float.\n")
        for start, end in kept:
            handle.write(text[start:end] + "\n")
        handle.write("endmodule\n")

    modelled = sum(count for master, count in counts.items() if master in models)
    stubbed = sum(count for master, count in counts.items() if master in stubs)
    print(f"masters: {len(counts)} in the netlist, {len(counts.keys() & models.keys())} with a model, "
          f"{modelled} instances simulated and {stubbed} left out as stubs, "
          f"{len(on_path)} cells on shift paths, list in {arguments.master_list}")

if __name__ == "__main__":
    main()
