#!/usr/bin/env python3
"""Compare the port arcs of an idd_slice timing model with flat timing of the routed block."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

TAGS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
SHIFT_PORT = re.compile(r"scan_en|scan_in\[\d+\]|scan_out\[\d+\]")
TOLERANCE_PS = 0.1
SELFTEST_SHIFT_PS = 1.0
STA_TIMEOUT_S = 1800


class CheckError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\\\n|/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(text):
    """Nested groups as (name, args, attributes, groups)."""
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n" and not token.startswith("/*")]
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise CheckError(f"Liberty: unexpected {tokens[position]} after {name}")
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 1 : end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_groups = group_body()
                position += 1
                groups.append((name, args, inner_attributes, inner_groups))
            else:
                attributes.setdefault(name, []).append(args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return attributes, groups

    _, groups = group_body()
    return groups


def table_value(group, load_ff):
    """A scalar table, or a one-dimensional table in load, at the given load."""
    _, args, attributes, _ = group
    values = [float(value) for value in ",".join(attributes["values"][0]).split(",")]
    if args == ["scalar"]:
        return values[0]
    index = attributes.get("index_1")
    if not index or "index_2" in attributes:
        raise CheckError(f"Liberty: table {group[0]}({args[0]}) is not one-dimensional")
    points = [float(value) for value in ",".join(index[0]).split(",")]
    if load_ff is None:
        raise CheckError(f"Liberty: table {group[0]} needs a load")
    for i in range(len(points) - 1):
        if load_ff <= points[i + 1] or i == len(points) - 2:
            share = (load_ff - points[i]) / (points[i + 1] - points[i])
            return values[i] + share * (values[i + 1] - values[i])
    return values[0]


def model_arcs(path, cell):
    """{(port, related pin, kind, edge, transition): table}, {port: (direction, capacitance)} and clock pins."""
    libraries = parse_liberty(Path(path).read_text())
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise CheckError(f"{path}: not one Liberty library")
    time_unit = libraries[0][2].get("time_unit")
    if time_unit != "1ps":
        raise CheckError(f"{path}: time unit {time_unit}, 1ps expected")
    cells = [group for group in libraries[0][3] if group[0] == "cell" and group[1] == [cell]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {cell}")

    def pins(groups):
        for group in groups:
            if group[0] == "pin":
                yield group
            elif group[0] == "bus":
                yield from pins(group[3])

    arcs = {}
    ports = {}
    clock_ports = set()
    for name, args, attributes, groups in pins(cells[0][3]):
        port = args[0]
        ports[port] = (attributes.get("direction"), float(attributes.get("capacitance", 0.0)))
        if attributes.get("clock") == "true":
            clock_ports.add(port)
        for timing in (group for group in groups if group[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin")
            tables = {group[0]: group for group in timing[3]}
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if match:
                for transition in ("rise", "fall"):
                    if f"{transition}_constraint" in tables:
                        key = (port, related, match.group(1), match.group(2), transition)
                        arcs[key] = tables[f"{transition}_constraint"]
                continue
            if kind == "combinational":
                for transition in ("rise", "fall"):
                    if f"cell_{transition}" in tables:
                        key = (port, related, kind, "-", transition)
                        arcs[key] = tables[f"cell_{transition}"]
                continue
            match = re.fullmatch(r"(rising|falling)_edge", kind)
            if match:
                for transition in ("rise", "fall"):
                    if f"cell_{transition}" in tables:
                        key = (port, related, "clock_to_output", match.group(1), transition)
                        arcs[key] = tables[f"cell_{transition}"]
                continue
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            arcs[(port, related, kind, "-", "-")] = None
    return arcs, ports, clock_ports


# FLAT TIMING
# Each OpenSTA run takes a share of the ports. A query from one port costs
# about 1.7 s on the slice, so every port is asked only about the clocks that
# the model relates it to, and a port without arcs in the model about every
# clock, which must then find nothing.
FLAT_TCL = r"""
proc ps {seconds} { return [format %.4f [expr {$seconds * 1e12}]] }

foreach lib $libraries { read_liberty $lib }
read_verilog $netlist
link_design idd_slice
read_spef $spef
read_sdc $sdc

# Unloaded nets, such as the unread address bits, need no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
  if {![string match " *" $line]} { continue }
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "UNANNOTATED $name"
    continue
  }
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      puts "UNANNOTATED $name"
      break
    }
  }
  $connected finish
}

# The model carries no derate and no uncertainty, so the flat timing drops both.
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clocks [get_full_name $source] [get_name $clock]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {![dict exists $clocks [get_full_name $port]]} { lappend inputs $port }
}
set outputs [all_outputs]
foreach port $outputs { puts "LOAD [get_full_name $port] [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]" }

proc port {name} { return [get_ports $name] }

foreach task $tasks {
  lassign $task clock_port registered combinational clocked_outputs
  set clock [dict get $clocks $clock_port]
  set_input_delay 0 -clock $clock $inputs

  # Setup and hold, from the worst path to the clock's registers. Outputs get
  # their delays only afterwards, or a port-to-port path could be the worst.
  # presetn reaches a synchronizer in each clock under one exception, whose
  # paths share a group, so the search is held to one clock at a time.
  foreach name $registered {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_from [port $name] -to [get_clocks $clock] -path_delay min_max \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_output_delay] || [get_name [$end target_clk]] ne $clock} { continue }
        set role [$end check_role]
        if {$role ni {setup hold}} {
          puts "ARC $name $clock_port $role - $transition 0"
          continue
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set value [expr {$role eq "setup" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
        puts "ARC $name $clock_port $role $edge $transition [ps $value]"
      }
    }
  }

  set_output_delay 0 -clock $clock $outputs

  # Port to port, with the input launched at the clock edge.
  foreach name $combinational {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -from [port $name] -${transition}_to $outputs -path_delay max \
                     -group_path_count 1000 -endpoint_path_count 1] {
        puts "ARC [get_full_name [$end pin]] $name combinational - $transition [ps [$end data_arrival_time]]"
      }
    }
  }

  # Clock to output, less the launching edge's time. The inputs lose their
  # delays first, or a port-to-port path would count as launched by the clock.
  unset_input_delay -clock $clock $inputs
  foreach name $clocked_outputs {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_to [port $name] -from [get_clocks $clock] -path_delay max] {
        set start [[$end path] start_path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$start tag] -> launch mark]} {
          error "launch clock of $name not read from '[$start tag]'"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set value [expr {[$end data_arrival_time] - [[sta::find_clock $launch] time $edge]}]
        puts "ARC $name $clock_port clock_to_output [expr {$edge eq "rise" ? "rising" : "falling"}] $transition [ps $value]"
      }
    }
  }
  unset_output_delay -clock $clock $outputs
}

# A hand-off SDC read whole must find every object it names.
if {$readback ne ""} {
  read_sdc $readback
  puts "READ $readback"
}
puts "FLAT DONE"
"""


def stem(mode, corner):
    """The part of a model's and a table's file name after idd_slice_ or compare_."""
    return corner if mode == "func" else f"{mode}_{corner}"


def corner_libraries(platform, corner):
    tag = TAGS[corner]
    names = []
    for vt in ("LVT", "RVT"):
        names += [f"AO_{vt}_{tag}_nldm_211120.lib.gz", f"INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
                  f"OA_{vt}_{tag}_nldm_211120.lib.gz", f"SEQ_{vt}_{tag}_nldm_220123.lib",
                  f"SIMPLE_{vt}_{tag}_nldm_211120.lib.gz"]
    paths = [platform / "lib/NLDM" / f"asap7sc7p5t_{name}" for name in names]
    paths.append(platform / "lib/NLDM/fakeram_256x64.lib")
    return paths


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def flat_tasks(model, ports, clock_ports, held, jobs):
    """A task list for each OpenSTA run: (clock pin, registered inputs, port-to-port inputs, outputs)."""
    work = []
    related = {}
    for port, related_pin, kind, _, _ in model:
        if kind == "combinational":
            work.append((0, "comb", related_pin, port))
        else:
            related.setdefault(port, set()).add(related_pin)
    for port, (direction, _) in sorted(ports.items()):
        if port in clock_ports or port in held or direction not in ("input", "output"):
            continue
        for clock_port in sorted(related.get(port, clock_ports)):
            work.append((1 if direction == "input" else 2, clock_port, port))
    runs = [dict() for _ in range(jobs)]
    combinational_inputs = sorted({item[2] for item in work if item[0] == 0})
    first_clock = sorted(clock_ports)[0]
    items = [(first_clock, "comb", name) for name in combinational_inputs]
    items += [(item[1], "in" if item[0] == 1 else "out", item[2]) for item in work if item[0] != 0]
    for index, (clock_port, what, name) in enumerate(items):
        runs[index % jobs].setdefault(clock_port, {"in": [], "comb": [], "out": []})[what].append(name)
    tasks = []
    for run in runs:
        tasks.append("{" + " ".join(
            f"{{{clock_port} {tcl_list(lists['in'])} {tcl_list(lists['comb'])} {tcl_list(lists['out'])}}}"
            for clock_port, lists in sorted(run.items())) + "}")
    return tasks


def flat_arcs(views, mode, corner, platform, work, model, ports, clock_ports, held, jobs):
    """{(port, clock pin, kind, edge, transition): ps} and {output: load fF} from OpenSTA."""
    netlist = views / "idd_slice.v"
    spef = views / f"idd_slice_{corner}.spef"
    handoff_sdc = views / f"idd_slice_{mode}.sdc"
    libraries = corner_libraries(platform, corner)
    for path in [netlist, spef, views / "idd_slice_func.sdc", views / "idd_slice_shift.sdc", *libraries]:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    if shutil.which("sta") is None:
        raise CheckError("OpenSTA (sta) is not installed")

    # The flat run keeps the hand-off constraints except port delays, which it
    # sets itself, and driving cells, whose delay is no part of a port arc.
    kept = [line for line in handoff_sdc.read_text().splitlines()
            if not re.match(r"\s*(set_input_delay|set_output_delay|set_driving_cell)\b", line)]

    # scan_en stays free in the shift, in the model and in the flat run. Held at
    # 1, it would leave OpenSTA no rising edge through the clock gates.
    if mode == "shift":
        held_enable = [line for line in kept if re.match(r"\s*set_case_analysis\b.*\bscan_en\b", line)]
        if held_enable:
            raise CheckError(f"{handoff_sdc} holds scan_en by case analysis: {held_enable[0]}")
    name = stem(mode, corner)
    sdc = work / f"flat_{name}.sdc"
    sdc.write_text("\n".join(kept) + "\n")

    # Each run reads at most one hand-off SDC whole, after its queries, since
    # a second one would replace input delays that have a reference pin.
    readbacks = [views / "idd_slice_func.sdc", views / "idd_slice_shift.sdc"]
    if jobs < len(readbacks):
        raise CheckError(f"at least {len(readbacks)} OpenSTA runs are needed")
    processes = []
    for index, tasks in enumerate(flat_tasks(model, ports, clock_ports, held, jobs)):
        readback = readbacks[index] if index < len(readbacks) else ""
        script = work / f"flat_{name}_{index}.tcl"
        script.write_text(
            f"set libraries {{{' '.join(str(path) for path in libraries)}}}\n"
            f"set netlist {netlist}\nset spef {spef}\nset sdc {sdc}\nset tasks {tasks}\n"
            f"set readback {{{readback}}}\n" + FLAT_TCL)
        log = work / f"flat_{name}_{index}.log"
        processes.append((log, subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                                stdout=open(log, "w"), stderr=subprocess.STDOUT)))
    arcs = {}
    loads = {}
    for log, process in processes:
        try:
            status = process.wait(timeout=STA_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            for _, other in processes:
                other.kill()
            raise CheckError(f"OpenSTA took more than {STA_TIMEOUT_S} s, see {log}")
        text = log.read_text()
        if status != 0 or "FLAT DONE" not in text:
            raise CheckError(f"OpenSTA exit {status}, see {log}")
        for readback in re.findall(r"^READ (\S+)", text, re.M):
            print(f"read back whole: {readback}")
        unannotated = re.findall(r"^UNANNOTATED (\S+)", text, re.M)
        if unannotated:
            raise CheckError(f"the SPEF leaves {len(unannotated)} loaded nets unannotated, "
                             f"{unannotated[0]} first, see {log}")
        problems = [line for line in re.findall(r"^(?:Error|Warning).*$", text, re.M)
                    if "timing group from output port" not in line]
        if problems:
            raise CheckError(f"OpenSTA: {problems[0]} ({len(problems)} messages, see {log})")
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["ARC"]:
                key = tuple(words[1:6])
                value = float(words[6]) if words[3] in ("setup", "hold", "combinational", "clock_to_output") else None
                if key in arcs and value is not None:
                    value = max(value, arcs[key])
                arcs[key] = value
            elif words[:1] == ["LOAD"]:
                loads[words[1]] = float(words[2])
    return arcs, loads


# COMPARISON
def compare(model, flat, tolerance, table_path):
    rows = []
    for key in sorted(set(model) | set(flat)):
        rows.append((*key, model.get(key), flat.get(key)))
    lines = [f"{'port':<22} {'clock':<5} {'arc':<16} {'edge':<8} {'data':<5} {'model ps':>10} {'flat ps':>10} {'diff ps':>8}"]
    failures = []
    summary = {}
    for port, clock, kind, edge, transition, model_ps, flat_ps in rows:
        key = (port, clock, kind, edge, transition)
        label = f"{port} {kind} from {clock}" + ("" if edge == "-" else f" {edge}") + f", data {transition}"
        difference = None
        if key not in flat:
            failures.append(f"{label}: only in the model")
        elif key not in model:
            failures.append(f"{label}: not in the model")
        elif model_ps is None or flat_ps is None:
            failures.append(f"{label}: an arc of a kind that this check does not know")
        else:
            difference = model_ps - flat_ps
            if abs(difference) > tolerance:
                failures.append(f"{label}: model {model_ps:.3f} ps, flat {flat_ps:.3f} ps")
            count, worst, worst_port = summary.get(kind, (0, 0.0, ""))
            if abs(difference) >= abs(worst):
                worst, worst_port = difference, f"{port} {transition}"
            summary[kind] = (count + 1, worst, worst_port)
        lines.append(f"{port:<22} {clock:<5} {kind:<16} {edge:<8} {transition:<5} "
                     f"{'-' if model_ps is None else f'{model_ps:10.3f}':>10} "
                     f"{'-' if flat_ps is None else f'{flat_ps:10.3f}':>10} "
                     f"{'-' if difference is None else f'{difference:8.3f}':>8}")
    table_path.write_text("\n".join(lines) + "\n")
    return summary, failures


def run(model_path, views, mode, corner, platform, work, tolerance, jobs):
    """The failures, after printing the summary."""
    print(f"model {model_path}, mode {mode}, corner {corner}, tolerance {tolerance} ps")
    tables, ports, clock_ports = model_arcs(model_path, "idd_slice")
    if not tables or not clock_ports:
        raise CheckError(f"{model_path}: no arcs or no clock pin")

    # In the shift the functional ports and the resets hold still, so the
    # shift model must give them no arcs, and flat timing is not asked.
    held = set()
    held_failures = []
    if mode == "shift":
        held = {port for port in ports if port not in clock_ports and not SHIFT_PORT.fullmatch(port)}
        for port in sorted(held):
            count = sum(1 for key in tables if key[0] == port)
            if count:
                held_failures.append(f"{port}: held during the shift, but {count} arcs in the model")
        tables = {key: table for key, table in tables.items() if key[0] not in held}
        print(f"{len(held)} ports held during the shift")

    flat, loads = flat_arcs(views, mode, corner, platform, work, tables, ports, clock_ports, held, jobs)
    # A timing tool adds an output pin's capacitance to the load outside, and
    # the model holds the wire inside the slice there.
    model = {key: None if table is None else table_value(table, loads.get(key[0], 0.0) + ports[key[0]][1])
             for key, table in tables.items()}
    table = work / f"compare_{stem(mode, corner)}.txt"
    summary, failures = compare(model, flat, tolerance, table)
    failures = held_failures + failures
    print(f"{'arc':<16} {'arcs':>5} {'worst diff ps':>14}  port")
    for kind, (count, worst, port) in sorted(summary.items()):
        print(f"{kind:<16} {count:>5} {worst:14.3f}  {port}")
    print(f"full table: {table}")
    for failure in failures[:20]:
        print(f"  {failure}")
    if len(failures) > 20:
        print(f"  ... {len(failures) - 20} more")
    print(f"{len(set(model) | set(flat)) + len(held) - len(failures)} passed, {len(failures)} failed")
    return failures


def selftest(model_path, views, mode, corner, platform, work, tolerance, jobs):
    """The altered arc must be the one failure, and in the shift the functional model must fail."""
    text = model_path.read_text()
    match = re.search(r'related_pin : "(\w+)";\s*timing_type : setup_rising;\s*'
                      r'rise_constraint\(scalar\) \{\s*values\("([-\d.]+)', text)
    if not match:
        raise CheckError("no scalar setup arc to alter")
    port = re.findall(r'pin\("([^"]+)"\)', text[: match.start()])[-1]
    altered = f"{float(match.group(2)) + SELFTEST_SHIFT_PS:.5f}"
    path = work / model_path.name
    path.write_text(text[: match.start(2)] + altered + text[match.end(2) :])
    print(f"setup arc of {port} altered from {match.group(2)} to {altered} ps")
    failures = run(path, views, mode, corner, platform, work, tolerance, jobs)
    expected = f"{port} setup from {match.group(1)} rising, data rise: model {float(altered):.3f} ps"
    if len(failures) != 1 or not failures[0].startswith(expected):
        print(f"SELFTEST FAIL expected one failure, {expected.strip()}, found {len(failures)}")
        return False
    if mode == "func":
        print("SELFTEST PASS the altered arc fails and every other arc passes")
        return True

    # A functional model handed off as the shift model
    functional = views / f"idd_slice_{corner}.lib"
    if not functional.is_file():
        raise CheckError(f"missing {functional}")
    print(f"functional model {functional} in place of the shift model")
    (work / "functional").mkdir(exist_ok=True)
    failures = run(functional, views, mode, corner, platform, work / "functional", tolerance, jobs)
    held_arcs = [failure for failure in failures if "held during the shift" in failure]
    if not held_arcs:
        print(f"SELFTEST FAIL the functional model gives no arc on a held port ({len(failures)} failures)")
        return False
    print("SELFTEST PASS the altered arc fails alone, and the functional model fails "
          f"with arcs on {len(held_arcs)} held ports")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true",
                        help=f"raise one setup arc of the model by {SELFTEST_SHIFT_PS} ps, which alone must fail, "
                             "and in the shift mode check the functional model as well, which must fail")
    parser.add_argument("--corner", choices=sorted(TAGS), required=True)
    parser.add_argument("--mode", choices=MODES, default="func")
    parser.add_argument("--views", type=Path, default=Path("build/views"))
    parser.add_argument("--work", type=Path, default=Path("build/views-check"))
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    parser.add_argument("--jobs", type=int, default=3, help="OpenSTA runs side by side, one thread each")
    args = parser.parse_args()
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    tolerance = args.tolerance
    label = "SELFTEST" if args.selftest else "CHECK"
    work = args.work / ("selftest" if args.selftest else "check")
    work.mkdir(parents=True, exist_ok=True)
    model_path = args.views / f"idd_slice_{stem(args.mode, args.corner)}.lib"
    try:
        if not model_path.is_file():
            raise CheckError(f"missing {model_path}")
        if args.selftest:
            passed = selftest(model_path, args.views, args.mode, args.corner, platform, work, tolerance, args.jobs)
            return 0 if passed else 1
        ok = not run(model_path, args.views, args.mode, args.corner, platform, work, tolerance, args.jobs)
    except CheckError as error:
        print(f"{label} FAIL {error}")
        return 1
    print("CHECK PASS" if ok else "CHECK FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
