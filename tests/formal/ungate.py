#!/usr/bin/env python3
import re
import sys


def main():
    source, target, clock = sys.argv[1], sys.argv[2], sys.argv[3]
    lines = open(source).read().split("\n")

    # CELLS
    cells = []
    current = None
    for number, line in enumerate(lines):
        match = re.match(r"\s*cell (\S+) (\S+)$", line)
        if match:
            current = {"type": match.group(1), "start": number, "connect": {}}
            cells.append(current)
            continue
        if current is not None:
            match = re.match(r"\s*connect \\(\S+) (.+)$", line)
            if match:
                current["connect"][match.group(1)] = (match.group(2).strip(), number)
            elif line.strip() == "end":
                current["end"] = number
                current = None

    clock_net = "\\" + clock

    # GATES
    latch_input = {}
    for cell in cells:
        if cell["type"] == "$dlatch":
            if cell["connect"]["EN"][0] != clock_net:
                sys.exit(f"latch {lines[cell['start']].split()[2]} is not opened by {clock}")
            latch_input[cell["connect"]["Q"][0]] = cell["connect"]["D"][0]

    enable_of = {}
    for cell in cells:
        if cell["type"] != "$and":
            continue
        a, b = cell["connect"]["A"][0], cell["connect"]["B"][0]
        if a == clock_net and b in latch_input:
            enable_of[cell["connect"]["Y"][0]] = latch_input[b]
        elif b == clock_net and a in latch_input:
            enable_of[cell["connect"]["Y"][0]] = latch_input[a]
    if len(enable_of) != len(latch_input):
        sys.exit(f"{len(latch_input)} latches but {len(enable_of)} gated clocks")

    # FLIP-FLOPS
    # A flip-flop behind a gate becomes a $dffe on the clock, enabled by the gate's
    # latch input. The latch passes the enable as it stands at the end of the low
    # phase, which is the value the $dffe samples at the edge, so for a synchronous
    # design the two are the same.
    converted = 0
    for cell in cells:
        ports = cell["connect"]
        if cell["type"] == "$dff" and ports["CLK"][0] in enable_of:
            gated = ports["CLK"][0]
            lines[cell["start"]] = lines[cell["start"]].replace("cell $dff ", "cell $dffe ", 1)
            indent = re.match(r"(\s*)", lines[ports["CLK"][1]]).group(1)
            lines[ports["CLK"][1]] = f"{indent}connect \\CLK {clock_net}"
            lines[ports["CLK"][1]] += f"\n{indent}connect \\EN {enable_of[gated]}"
            lines[cell["start"]] += f"\n{indent}parameter \\EN_POLARITY 1'1"
            converted += 1
            continue
        if cell["type"] in ("$and", "$dlatch"):
            continue
        for port, (signal, _) in ports.items():
            if signal in enable_of:
                sys.exit(f"{cell['type']} cell {lines[cell['start']].split()[2]} uses gated clock {signal} on {port}")
        if "CLK" in ports and ports["CLK"][0] != clock_net and cell["type"] != "$dff":
            sys.exit(f"{cell['type']} cell {lines[cell['start']].split()[2]} is clocked by {ports['CLK'][0]}")

    for cell in cells:
        if cell["type"] == "$dff" and cell["connect"]["CLK"][0] not in enable_of | {clock_net: None}:
            sys.exit(f"flip-flop {lines[cell['start']].split()[2]} is clocked by {cell['connect']['CLK'][0]}")

    open(target, "w").write("\n".join(lines))
    print(f"{converted} flip-flops moved from {len(enable_of)} clock gates onto {clock}")


if __name__ == "__main__":
    main()
