#!/usr/bin/env python3
"""Write the generated tables of the integration notes from one run's build folder.

Usage: notes_tables.py --build BUILD --run NAME --commit SHA [--doc doc/integration.rst] [--check]

The integration notes hold each generated table between two comment lines,

    .. generated: NAME
    ...
    .. end generated: NAME

and this script rewrites what lies between them. It reads, all from BUILD:

* signoff/idd_slice/report.json, the sign-off command's report,
* views/idd_slice.lef and views/idd_slice.v, the hand-off abstract and netlist,
* views-check/check/compare_slow.txt and compare_fast.txt, the models' check,
* notes/ports_slow.tsv and ports_fast.tsv, written by doc/figures/port_figures.tcl,
* flow/results/asap7/idd_slice/base/scan_chains.txt, the chain order.

A missing file, figure or table marker stops it with an error. --check writes
nothing and fails if the notes differ from what it would write.
"""
import argparse
import json
import re
import sys
from pathlib import Path


class NotesError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise NotesError(f"missing input {path}")
    return path


def table(header, rows, widths):
    """An RST list-table."""
    out = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        if len(row) != len(header):
            raise NotesError(f"row {row} has {len(row)} cells, the header {len(header)}")
        for i, cell in enumerate(row):
            out.append(("   * - " if i == 0 else "     - ") + str(cell) if str(cell) else ("   * -" if i == 0 else "     -"))
    return out


def ps(value_ns):
    return f"{value_ns * 1000:.1f}"


def num(value, digits=1):
    return f"{value:,.{digits}f}"


class Report:
    def __init__(self, path):
        self.data = json.loads(need(path).read_text())

    def figure(self, name):
        figures = self.data.get("figures", {})
        if name not in figures:
            raise NotesError(f"report.json has no figure {name}")
        return figures[name]

    def item(self, check, name):
        for item in self.data["checks"].get(check, {}).get("items", []):
            if item["name"] == name:
                return item
        raise NotesError(f"report.json has no item {check}:{name}")


def read_ports(path):
    """The TSV of port_figures.tcl as lists of fields by kind."""
    rows = {}
    for line in need(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        rows.setdefault(fields[0], []).append(fields[1:])
    for kind in ("arrival", "group_registers", "port_registers", "port_register", "slack"):
        if kind not in rows:
            raise NotesError(f"{path} has no {kind} line")
    return rows


def read_lef(path):
    """Die size and each pin's layer and rectangles (µm)."""
    text = need(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise NotesError("the LEF has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        layer, rects = None, []
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                x0, y0, x1, y1 = (float(v) for v in line.split()[1:5])
                rects.append((layer, x0, y0, x1, y1))
        pins[name] = rects
    if not pins:
        raise NotesError("the LEF has no pin")
    return float(size.group(1)), float(size.group(2)), pins


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


GROUP_TITLES = [
    ("sample_in", "sample_out", "Sample port"),
    ("decoded_in", "decoded_out", "Decoded port"),
    ("apb_in", "apb_out", "APB"),
    ("scan_in_clk", "scan_out_clk", "``scan_in[0..6]``, ``scan_out[0..6]``"),
    ("scan_in_pclk", "scan_out_pclk", "``scan_in[7]``, ``scan_out[7]``"),
]


def port_group(port):
    base = port.split("[")[0]
    if base == "smp_ready":
        return "sample_out"
    if base.startswith("smp_"):
        return "sample_in"
    if base == "dec_ready":
        return "decoded_in"
    if base.startswith("dec_"):
        return "decoded_out"
    if base in ("apb_prdata", "apb_pready", "apb_pslverr", "apb_irq"):
        return "apb_out"
    if base.startswith("apb_"):
        return "apb_in"
    if base in ("scan_in", "scan_out"):
        index = int(port.split("[")[1].rstrip("]"))
        return f"{base}_{'pclk' if index == 7 else 'clk'}"
    if base in ("rst_n", "presetn", "scan_en", "clk", "pclk"):
        return None
    raise NotesError(f"port {port} belongs to no group")


def read_compare(path):
    rows = []
    lines = need(path).read_text().splitlines()
    if not lines or not lines[0].startswith("port"):
        raise NotesError(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 8:
            raise NotesError(f"{path}: unparsed line {line!r}")
        port, clock, arc, edge, data = fields[:5]
        model, flat, diff = (float(v) for v in fields[5:])
        rows.append((port, clock, arc, edge, data, model, flat, diff))
    if not rows:
        raise NotesError(f"{path} has no arc")
    return rows


def build_tables(build, run, commit):
    report = Report(build / "signoff/idd_slice/report.json")
    die_w, die_h, pins = read_lef(build / "views/idd_slice.lef")
    ports = {corner: read_ports(build / f"notes/ports_{corner}.tsv") for corner in ("slow", "fast")}
    compare = {corner: read_compare(build / f"views-check/check/compare_{corner}.txt") for corner in ("slow", "fast")}
    chains_path = need(build / "flow/results/asap7/idd_slice/base/scan_chains.txt")
    netlist = need(build / "views/idd_slice.v").read_text()
    source = f"run {run}, commit {commit}"
    tables = {}

    # SUMMARY
    f = report.figure
    slack = lambda mode, corner, kind: f(f"{kind}_slack_{mode}_{corner}_ns")
    verdict = report.data.get("verdict")
    states = [c.get("status") for c in report.data["checks"].values()]
    rows = [
        ["Sign-off verdict", f"SIGNOFF {verdict}" + (" with the release bars" if report.data.get("release") else "")
         + f": {states.count('pass')} checks passed, {states.count('n/a')} not applicable, "
           f"{len(states) - states.count('pass') - states.count('n/a')} other"],
        ["Die", f"{die_w:.2f} x {die_h:.2f} µm ({num(f('die_area_um2'), 0)} µm²)"],
        ["Setup WNS, SS (func, shift)", f"+{ps(slack('func', 'SS', 'setup'))}, +{ps(slack('shift', 'SS', 'setup'))} ps"],
        ["Hold WNS, SS and FF (func; shift)", f"+{ps(slack('func', 'SS', 'hold'))}, +{ps(slack('func', 'FF', 'hold'))} ps; "
                                           f"+{ps(slack('shift', 'SS', 'hold'))}, +{ps(slack('shift', 'FF', 'hold'))} ps"],
        ["clk insertion delay, SS and FF", f"{ps(f('clock_arrival_clk_func_SS_ns'))}, {ps(f('clock_arrival_clk_func_FF_ns'))} ps"],
        ["pclk insertion delay, SS and FF", f"{ps(f('clock_arrival_pclk_func_SS_ns'))}, {ps(f('clock_arrival_pclk_func_FF_ns'))} ps"],
        ["Port skew, clk, SS", f"{ps(f('port_skew_ns'))} ps (at most 62.5)"],
        ["Worst clock pin slew, TT", f"{f('clock_slew_ps'):.1f} ps (at most 60)"],
        ["Power on the workload at TT, of it SRAMs", f"{f('power_mw'):.2f} mW, {f('macro_power_mw'):.2f} mW"],
        ["Static IR drop, VDD and VSS", f"{float(report.item('ir', 'drop/VDD')['text'].split()[0]):.2f}%, "
                                       f"{float(report.item('ir', 'drop/VSS')['text'].split()[0]):.2f}%"],
        ["Cells placed and routed, cell area", f"{f('placed_cells'):,}, {num(f('cell_area_um2'), 0)} µm²"],
    ]
    tables["summary"] = [f"Sign-off figures of {source}:", ""] + table(["Figure", "Value"], rows, [50, 50])

    # SOUTH AND WEST PINS
    south = sorted(((r[1] + r[3]) / 2, name, r[0]) for name, rects in pins.items()
                   for r in rects if name not in ("VDD", "VSS") and r[2] == 0.0)
    west = sorted(((-(r[2] + r[4]) / 2, name, r[0]) for name, rects in pins.items()
                   for r in rects if name not in ("VDD", "VSS") and r[1] == 0.0), key=lambda t: t[0])
    if not south or not west:
        raise NotesError("no south or west pin in the LEF")
    runs = []
    for index, (x, name, layer) in enumerate(south):
        base = name.split("[")[0]
        if runs and runs[-1][0] == base and "[" in name:
            runs[-1][2] = index
            runs[-1][4] = x
        else:
            runs.append([base, index, index, x, x, name, layer])
    rows = []
    for base, first, last, x0, x1, first_name, layer in runs:
        label = f"``{first_name}``" if first == last else f"``{first_name}`` .. ``{south[last][1]}``"
        rows.append([label, str(first) if first == last else f"{first} to {last}", f"{x0:.3f}",
                     "" if first == last else f"{x1:.3f}", layer])
    pitch = (south[-1][0] - south[0][0]) / (len(south) - 1)
    tables["south_pins"] = [
        f"{len(south)} pins, centred {south[0][0]:.3f} + {pitch:.3f} n µm from the die's west edge "
        f"({source}, abstract):", ""] + table(
        ["Pins, west to east", "n", "First centre (µm)", "Last centre (µm)", "Layer"], rows, [40, 12, 18, 18, 12])
    west_layers = sorted({w[2] for w in west})
    west_pitch = (west[-1][0] - west[0][0]) / (len(west) - 1)
    tables["west_pins"] = [
        f"The west edge carries {len(west)} pins on {', '.join(west_layers)} at a pitch of {west_pitch:.3f} µm "
        f"({source}, abstract). The first, ``{west[0][1]}``, is centred at y = {-west[0][0]:.3f} µm, and the last, "
        f"``{west[-1][1]}``, at y = {-west[-1][0]:.3f} µm."]

    # SUPPLY STRAPS
    rows = []
    for net in ("VSS", "VDD"):
        rects = sorted(r for r in pins.get(net, []) if r[0] == "M9")
        if len(rects) < 2:
            raise NotesError(f"{net} has no M9 straps in the LEF")
        xs = [r[1] for r in rects]
        width = rects[0][3] - rects[0][1]
        strap_pitch = (xs[-1] - xs[0]) / (len(xs) - 1)
        rows.append([net, str(len(rects)), f"{xs[0]:.3f} + {strap_pitch:.1f} k to {xs[0] + width:.3f} + {strap_pitch:.1f} k µm",
                     f"{width:.3f} µm", f"{rects[0][2]:.3f} to {rects[0][4]:.3f} µm"])
    tables["straps"] = [f"M9 supply pins ({source}, abstract):", ""] + table(
        ["Net", "Straps", "Strap k, x from the die's west edge", "Width", "y"], rows, [10, 10, 44, 14, 22])

    # STATIC DROP
    rows = []
    for net in ("VDD", "VSS"):
        text = report.item("ir", f"drop/{net}")["text"]
        match = re.match(r"([\d.]+) % .*?, ([\d.]+) mV", text)
        if not match:
            raise NotesError(f"unparsed drop item {text!r}")
        pct, mv = float(match.group(1)), float(match.group(2))
        left = 3.0 - pct
        rows.append([net, f"{pct:.2f}% ({mv:.2f} mV)", f"{left:.2f}% ({left * 7.0:.1f} mV)"])
    tables["drop"] = [f"Static drop at 0.7 V ({source}, sign-off ``ir``):", ""] + table(
        ["Rail", "Slice's own drop", "Left to the top"], rows, [20, 40, 40])

    # CLOCKS
    rows = []
    for clock in ("clk", "pclk"):
        for corner, tag in (("slow", "SS"), ("fast", "FF")):
            arrival = next(r for r in ports[corner]["arrival"] if r[0] == clock)
            _, _, n, mean, lo, hi = arrival
            regs = next(r for r in ports[corner]["port_registers"] if r[0] == clock)
            _, _, count, rlo, rhi, spread = regs[:6]
            signoff_mean = f(f"clock_arrival_{clock}_func_{tag}_ns") * 1000
            rows.append([clock, tag, f"{float(mean):.1f} ps ({signoff_mean:.1f})", f"{lo} to {hi} ps ({n})",
                         f"{float(rlo):+.1f} to {float(rhi):+.1f} ps ({spread}; {count})"])
    tables["clocks"] = [f"Clock arrivals ({source}; own OpenSTA reading, sign-off's mean in parentheses):", ""] + table(
        ["Clock", "Corner", "Insertion delay", "All registers (count)", "Port registers from the mean (spread; count)"],
        rows, [10, 8, 24, 28, 30])

    # PORT SKEW
    rows = []
    for clock in ("clk", "pclk"):
        for tag in ("SS", "TT", "FF"):
            text = report.item("clocks", f"port_skew/func/{tag}/{clock}")["text"]
            match = re.match(r"([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+)", text)
            if not match:
                raise NotesError(f"unparsed port skew item {text!r}")
            rows.append([clock, tag, f"{float(match.group(1)) * 1000:.1f} ps", f"{float(match.group(2)) * 1000:.1f} ps",
                         f"``{match.group(3)}``", match.group(7)])
    tables["port_skew"] = [f"Sign-off's port skew, func mode ({source}):", ""] + table(
        ["Clock", "Corner", "Skew", "Limit", "Register that sets it", "Port registers"], rows, [8, 8, 12, 12, 48, 12])
    extremes = [r for r in ports["slow"]["port_register"] if r[0] == "clk"]
    rows = [[f"{float(r[2]):+.1f} ps", f"``{r[3]}``", r[4].replace("_", " ")] for r in extremes]
    tables["port_registers"] = [f"The five earliest and five latest port registers of clk at SS, from the mean "
                                f"({source}, own OpenSTA reading; a clock gate's enable is not a port register):", ""] + table(
        ["Arrival", "Register", "Port groups"], rows, [14, 60, 26])

    # PORT SLACKS
    rows = []
    slacks = {c: {r[0]: r[2:] for r in ports[c]["slack"]} for c in ("slow", "fast")}
    for group_in, group_out, title in GROUP_TITLES:
        rows.append([title, f"{slacks['slow'][group_in][0]} ps", f"{slacks['slow'][group_out][0]} ps",
                     f"{slacks['fast'][group_in][1]} ps", f"{slacks['fast'][group_out][1]} ps"])
    rows.append(["``rst_n``, ``presetn`` to their first stage",
                 f"{slacks['slow']['rst_n'][0]} ps, {slacks['slow']['presetn'][0]} ps", "", "", ""])
    tables["port_slack"] = [f"Worst port slacks in the functional mode with the budgets above ({source}, own OpenSTA "
                            f"reading of the hand-off netlist, SPEF and constraints, 8 ps hold uncertainty included):",
                            ""] + table(
        ["Ports", "Setup SS, inputs", "Setup SS, outputs", "Hold FF, inputs", "Hold FF, outputs"],
        rows, [36, 16, 16, 16, 16])

    # SCAN CHAINS
    chains = {}
    for line in chains_path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        chain, _, _, clock = line.split()
        chains.setdefault(int(chain), [0, clock])[0] += 1
    if sorted(chains) != list(range(8)):
        raise NotesError(f"scan_chains.txt has chains {sorted(chains)}")
    rows = [[str(c), chains[c][1], f"``scan_in[{c}]``, ``scan_out[{c}]``", f"{chains[c][0]:,}"] for c in range(8)]
    total = sum(v[0] for v in chains.values())
    longest = max(v[0] for v in chains.values())
    tables["scan"] = [f"Scan chains ({source}, ``scan_chains.txt``, {total:,} flops; the longest takes "
                      f"{longest:,} shift cycles, {longest * 10 / 1000:.2f} µs at 100 MHz):", ""] + table(
        ["Chain", "Clock", "Ports", "Flops"], rows, [14, 14, 44, 28])

    # POWER
    parts = [("Total", "power_mw"), ("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
             ("Leakage", "leakage_power_mw"), ("Clock network", "clock_power_mw"),
             ("Sequential", "sequential_power_mw"), ("Combinational", "combinational_power_mw"),
             ("SRAM macros, estimate", "macro_power_mw")]
    rows = [[label, f"{f(key):.2f} mW", f"{8 * f(key):.1f} mW"] for label, key in parts]
    added = f("power_mw") - f("internal_power_mw") - f("switching_power_mw") - f("leakage_power_mw")
    rows.insert(4, ["Added SRAM power, 1.5 mW per macro", f"{added:.2f} mW", f"{8 * added:.1f} mW"])
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(", netlist, re.M)
    if not cells:
        raise NotesError("no standard cell in idd_slice.v")
    slvt = sum(1 for _, vt in cells if vt == "SL")
    lvt = sum(1 for _, vt in cells if vt == "L")
    tables["power"] = [f"Power at TT on the workload ({source}, sign-off ``power``; the workload took "
                       f"{f('workload_ns') / 1000:.1f} µs and {f('workload_energy_nj'):,.0f} nJ):", ""] + table(
        ["Part", "One slice", "Eight slices"], rows, [50, 25, 25]) + [
        "", f"Of the {len(cells):,} standard cells in the final netlist, {slvt} are SLVT ({100 * slvt / len(cells):.1f}%), "
            f"{lvt:,} LVT and {len(cells) - slvt - lvt:,} RVT ({source}, ``idd_slice.v``)."]

    # FIVE CODEWORDS BACK TO BACK
    def latencies(path):
        found = {}
        for line in need(path).read_text().splitlines():
            match = re.search(r"\b(cw\d+) latency (\d+) cycles", line)
            if match:
                found[match.group(1)] = int(match.group(2))
        if not found:
            raise NotesError(f"{path} gives no codeword latency")
        return found
    signoff = build / "signoff/idd_slice"
    rtl = latencies(signoff / "bench/run.test=workload.log")
    starts = ("seed1", "seed2", "seed3", "ones")
    nets = {net: [latencies(signoff / f"gatesim/{net}/run.test=workload.{start}.log") for start in starts]
            for net in ("synth", "final")}
    rows = []
    for cw in sorted(rtl, key=natural):
        row = [cw, f"{rtl[cw]:,}"]
        for net in ("synth", "final"):
            values = [found.get(cw) for found in nets[net]]
            if None in values:
                raise NotesError(f"a {net} run gives no latency for {cw}")
            row.append(f"{min(values):,}" if min(values) == max(values) else f"{min(values):,} to {max(values):,}")
        rows.append(row)
    tables["latency"] = [f"Latency of each codeword in cycles, workload run ({source}, sign-off ``bench`` on the RTL "
                         f"and ``gatesim`` on the netlists, each netlist from seeds 1 to 3 and from all ones):", ""] + table(
        ["Codeword", "RTL", "Synthesized netlist", "Final netlist"], rows, [22, 26, 26, 26])

    # MODELS AGAINST FLAT TIMING
    rows = []
    for arc, label in (("setup", "Setup"), ("hold", "Hold"), ("clock_to_output", "Clock to output"),
                       ("combinational", "Port to port")):
        counts = [sum(1 for r in compare[c] if r[2] == arc) for c in ("slow", "fast")]
        worst = [max((abs(r[7]) for r in compare[c] if r[2] == arc), default=None) for c in ("slow", "fast")]
        if None in worst:
            raise NotesError(f"no {arc} arc in the comparison")
        rows.append([label, f"{counts[0]} / {counts[1]}", f"{worst[0]:.3f}", f"{worst[1]:.3f}"])
    tables["model_check"] = [f"Largest difference between model and flat timing, in ps ({source}, "
                             f"``make views-check``):", ""] + table(
        ["Arc", "Arcs, SS / FF", "SS", "FF"], rows, [34, 22, 22, 22])
    rows = []
    for group_in, group_out, title in GROUP_TITLES:
        cells_row = [title]
        for corner in ("slow", "fast"):
            setup = [r[5] for r in compare[corner] if r[2] == "setup" and port_group(r[0]) == group_in]
            hold = [r[5] for r in compare[corner] if r[2] == "hold" and port_group(r[0]) == group_in]
            c2q = [r[5] for r in compare[corner] if r[2] == "clock_to_output" and port_group(r[0]) == group_out]
            if not (setup and hold and c2q):
                raise NotesError(f"the {corner} model lacks arcs of {title}")
            cells_row.append(f"{max(setup):.1f} / {max(hold):.1f} / {min(c2q):.1f} to {max(c2q):.1f}")
        rows.append(cells_row)
    tables["model_arcs"] = [f"Model arcs by port group in ps: largest setup / largest hold / clock to output, "
                            f"from the clock pin ({source}, ``idd_slice_slow.lib`` and ``idd_slice_fast.lib``):",
                            ""] + table(["Ports", "SS", "FF"], rows, [32, 34, 34])
    return tables


def rewrite(text, tables):
    out, lines, i, done = [], text.splitlines(), 0, set()
    while i < len(lines):
        line = lines[i]
        out.append(line)
        match = re.match(r"^\.\. generated: (\w+)$", line)
        i += 1
        if not match:
            continue
        name = match.group(1)
        if name not in tables:
            raise NotesError(f"the notes ask for an unknown table {name}")
        end = f".. end generated: {name}"
        while i < len(lines) and lines[i] != end:
            i += 1
        if i == len(lines):
            raise NotesError(f"table {name} has no end marker")
        out += [""] + tables[name] + [""]
        done.add(name)
    missing = set(tables) - done
    if missing:
        raise NotesError(f"the notes have no marker for {sorted(missing)}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--doc", type=Path, default=Path("doc/integration.rst"))
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    if not args.run.strip() or not args.commit.strip():
        print("notes_tables: name the run and its commit", file=sys.stderr)
        return 1
    try:
        tables = build_tables(args.build, args.run, args.commit)
        text = need(args.doc).read_text()
        new = rewrite(text, tables)
    except NotesError as error:
        print(f"notes_tables: {error}", file=sys.stderr)
        return 1
    if args.check:
        if new != text:
            print("notes_tables: the notes differ from the build's figures", file=sys.stderr)
            return 1
        print("notes_tables: the notes agree with the build's figures")
        return 0
    args.doc.write_text(new)
    print(f"notes_tables: wrote {len(tables)} tables into {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
