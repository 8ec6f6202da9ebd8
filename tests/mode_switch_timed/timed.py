"""Icarus inputs and verdict of the timed mode-switch runs."""

import argparse
import json
import re
import sys
from pathlib import Path

ESCAPED = re.compile(r"\\(\S+)")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

# Cells where a clock ends, clock gates, and cells with no delay
SEQUENTIAL_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_sdfbbp", "sg13g2_dfrbpq", "sg13g2_sdfrbpq",
                       "sg13g2_dlh", "sg13g2_dll", "sg13g2_dlhr", "sg13g2_dlhrq", "RM_IHPSG13")
CLOCK_GATE_PREFIXES = ("sg13g2_slgcp", "sg13g2_lgcp")
# A phase at a switch may be this much shorter than the shortest settled phase of its level (the time step is 1 ps)
CUT_TOLERANCE_NS = 0.002
NO_TIMING_PREFIXES = ("sg13g2_antennanp", "sg13g2_tiehi", "sg13g2_tielo", "sg13g2_fill", "sg13g2_decap")


def fail(message):
    print(f"timed.py: {message}", file=sys.stderr)
    sys.exit(1)


# Names


def plain_name(escaped, taken):
    name = re.sub(r"[^A-Za-z0-9_$]", "_", escaped)
    if not re.match(r"[A-Za-z_]", name):
        name = "n_" + name
    base = name
    count = 1
    while name in taken:
        name = f"{base}_x{count}"
        count += 1
    return name


def rename_netlist(text):
    """Icarus splits an SDF instance name at every dot, escaped or not, so escaped names become plain ones."""
    taken = set(PLAIN.findall(ESCAPED.sub(" ", text)))
    names = {}
    for escaped in dict.fromkeys(ESCAPED.findall(text)):
        names[escaped] = plain_name(escaped, taken)
        taken.add(names[escaped])
    renamed = ESCAPED.sub(lambda match: names[match.group(1)], text)
    return renamed, names


# Netlist structure


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+([A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ELEMENT = re.compile(r"[A-Za-z_][\w$]*(?:\[\d+\])?")


def split_module(text):
    """Header (module line to the port list's end), declarations, instances [(cell, name, [(pin, net)])]."""
    header_end = text.index(");") + 2
    header = text[:header_end]
    body = text[header_end:text.rindex("endmodule")]
    declarations = []
    instances = []
    position = 0
    for statement in re.finditer(r"[^;]*;", body, re.S):
        chunk = statement.group(0)
        position = statement.end()
        stripped = chunk.strip()
        if re.match(r"(input|output|inout|wire)\b", stripped):
            declarations.append(stripped)
            continue
        match = INSTANCE.match(chunk)
        if not match:
            fail(f"netlist statement not understood: {stripped[:200]}")
        cell, name, connections = match.groups()
        instances.append((cell, name, CONNECTION.findall(connections)))
    if body[position:].strip():
        fail(f"netlist text after the last statement: {body[position:].strip()[:200]}")
    return header, declarations, instances


def output_pins(cell):
    if cell.startswith("RM_IHPSG13"):
        return {"A_DOUT", "B_DOUT"}
    if cell.startswith(CLOCK_GATE_PREFIXES):
        return {"GCLK"}
    return {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


def elements(net):
    """The nets or net bits that one connection joins, in order."""
    found = ELEMENT.findall(net)
    if net and not found:
        fail(f"connection not understood: {net}")
    return found


def clock_paths(instances, clock_ports):
    """Instances that a clock passes through, from the clock ports to the clock pins where it ends."""
    loads = {}
    table = {name: (cell, dict(pins)) for cell, name, pins in instances}
    for cell, name, pins in instances:
        outputs = output_pins(cell)
        for pin, net in pins:
            if pin not in outputs:
                for element in elements(net):
                    loads.setdefault(element, []).append((name, pin))
    through = {}
    sinks = {}
    queue = list(clock_ports)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = table[name]
            if cell.startswith(NO_TIMING_PREFIXES):
                continue
            if cell.startswith(CLOCK_GATE_PREFIXES):
                if pin == "CLK":
                    through.setdefault(name, set()).add(("CLK", "GCLK"))
                    queue.extend(elements(pins.get("GCLK", "")))
                continue
            if cell.startswith(SEQUENTIAL_PREFIXES):
                sinks.setdefault(name, set()).add(pin)
                continue
            for output in output_pins(cell):
                if output in pins:
                    through.setdefault(name, set()).add((pin, output))
                    queue.extend(elements(pins[output]))
    return through, sinks


def partition(header, declarations, instances, size):
    """Icarus's SDF reader searches a scope's children one by one for every name, which took over 15 minutes
    among 48,000 instances, so we put them in groups of SIZE under the top. Every net that a group touches is a
    port of it, an output where one of its cells drives the net."""
    taken = set(PLAIN.findall(header + " ".join(declarations)))
    for cell, name, pins in instances:
        taken.add(name)
        for pin, net in pins:
            taken.update(ELEMENT.findall(net))
    groups = []
    for start in range(0, len(instances), size):
        groups.append(instances[start:start + size])
    prefix = "timed_group_"
    if any(name.startswith(prefix) for name in taken):
        fail(f"the netlist already uses names that start with {prefix}")
    modules = []
    top = [header]
    top.extend(f" {declaration}" for declaration in declarations)
    where = {}
    group_ports = {}
    for number, group in enumerate(groups):
        driven = set()
        used = []
        for cell, name, pins in group:
            where[name] = f"{prefix}{number}"
            outputs = output_pins(cell)
            for pin, net in pins:
                for element in elements(net):
                    used.append(element)
                    if pin in outputs:
                        driven.add(element)
        ports = {}
        for element in dict.fromkeys(used):
            if "[" in element:
                port = prefix + re.sub(r"\W", "_", element)
                if port in taken:
                    fail(f"port name {port} is taken")
            else:
                port = element
            ports[element] = port
        group_ports[f"{prefix}{number}"] = ports
        lines = [f"module {prefix}{number} ({', '.join(ports.values())});"]
        for element, port in ports.items():
            lines.append(f" {'output' if element in driven else 'input'} {port};")
        for cell, name, pins in group:
            connections = []
            for pin, net in pins:
                mapped = ELEMENT.sub(lambda match: ports[match.group(0)], net)
                connections.append(f".{pin}({mapped})")
            lines.append(f" {cell} {name} ({', '.join(connections)});")
        lines.append("endmodule")
        modules.append("\n".join(lines))
        connections = ", ".join(f".{port}({element})" for element, port in ports.items())
        top.append(f" {prefix}{number} {prefix}{number} ({connections});")
    top.append("endmodule")
    return "\n".join(top) + "\n\n" + "\n\n".join(modules) + "\n", where, group_ports


# SDF


def sdf_name(token):
    """Unescaped instance name and pin of an SDF port, divider '.'."""
    parts = re.split(r"(?<!\\)\.", token)
    pin = parts[-1] if len(parts) > 1 else None
    instance = ".".join(parts[:-1]) if len(parts) > 1 else parts[0]
    return instance.replace("\\", ""), pin


def convert_sdf(text, names, structure):
    """OpenSTA's SDF as Icarus can read it, with the timed arcs and what was left out.

    Icarus stops reading at the first COND entry, so those go, and every COND arc must also have a plain entry.
    Timing checks go too, as Icarus does not run them. An INTERCONNECT delay is placed only when its source is a
    port that the net reaches without crossing another, so a source in another group becomes the load group's port
    of that net. A wire to a top output port has no load pin and is left out, as are the antenna diodes that the
    netlist does not contain."""
    instances = structure["groups"]
    group_ports = structure["ports"]
    pins = structure["pins"]

    def load_element(name, pin):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
        if not match or match.group(1) not in pins[name]:
            fail(f"SDF load pin {name}.{pin} is not in the netlist")
        connected = pins[name][match.group(1)]
        if match.group(2) is None:
            if len(connected) != 1:
                fail(f"SDF load pin {name}.{pin} is a bus without an index")
            return connected[0]
        return connected[len(connected) - 1 - int(match.group(2))]

    first = text.index("\n (CELL\n")
    closing = text.rstrip().rindex(")")
    header = text[:first]
    blocks = text[first + 1:closing].split("\n (CELL\n")
    out = [header]
    arcs = {}
    dropped_cells = {}
    dropped_loads = 0
    interconnects = 0
    output_wires = []
    zero_wires = 0

    def mapped(token):
        name, pin = sdf_name(token)
        return names.get(name, name), pin

    for number, block in enumerate(blocks):
        lines = block.split("\n")
        if number > 0:
            lines.insert(0, " (CELL")
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', block).group(1)
        match = re.search(r"^\s*\(INSTANCE\s*(\S*?)\)\s*$", block, re.M)
        if not match:
            fail(f"SDF cell {celltype} without an INSTANCE line")
        instance = mapped(match.group(1))[0] if match.group(1) else ""
        if instance and instance not in instances:
            dropped_cells[celltype] = dropped_cells.get(celltype, 0) + 1
            continue
        conditional = set()
        unconditional = set()
        buses = {}
        skip_depth = 0
        index = 0
        while index < len(lines):
            line = lines[index]
            stripped = line.strip()
            if skip_depth:
                skip_depth += line.count("(") - line.count(")")
                index += 1
                continue
            if stripped.startswith("(TIMINGCHECK"):
                skip_depth = line.count("(") - line.count(")")
                index += 1
                continue
            if stripped.startswith("(COND"):
                depth = line.count("(") - line.count(")")
                entry = [stripped]
                while depth > 0:
                    index += 1
                    entry.append(lines[index].strip())
                    depth += lines[index].count("(") - lines[index].count(")")
                found = re.search(r"\(IOPATH (\S+) (\S+) ", " ".join(entry))
                if not found:
                    fail(f"COND entry of {instance} not understood: {' '.join(entry)}")
                conditional.add((found.group(1), found.group(2)))
                index += 1
                continue
            if re.match(r"\s*\(INSTANCE", line):
                out.append(f"  (INSTANCE {instances[instance]}.{instance})" if instance else "  (INSTANCE)")
                index += 1
                continue
            found = re.match(r"(\s*)\(IOPATH (\S+) (\S+) (.*)\)\s*$", line)
            if found:
                unconditional.add((found.group(2), found.group(3)))
                arcs.setdefault(instance, set()).add((found.group(2), found.group(3)))
                # Icarus reads no bit of a bus port in an IOPATH: one entry for the bus, the extremes of its bits
                if "[" in found.group(2) or "[" in found.group(3):
                    key = (re.sub(r"\[\d+\]", "", found.group(2)), re.sub(r"\[\d+\]", "", found.group(3)))
                    buses.setdefault(key, []).append(found.group(4))
                    index += 1
                    continue
            found = re.match(r"(\s*)\(INTERCONNECT (\S+) (\S+) (.*)$", line)
            if found:
                ends = [mapped(token) for token in (found.group(2), found.group(3))]
                if any(pin is not None and name not in instances for name, pin in ends):
                    dropped_loads += 1
                    index += 1
                    continue
                (source, source_pin), (load, load_pin) = ends
                # Under half a picosecond is no delay at the runs' 1 ps step: left out, one functor less per load
                if all(abs(float(value)) < 0.0005 for value in re.findall(r"[-\d.]+", found.group(4))):
                    zero_wires += 1
                    index += 1
                    continue
                if load_pin is None:
                    output_wires.append(f"{found.group(2)} {found.group(3)} {found.group(4).rstrip(')')}")
                    index += 1
                    continue
                group = instances[load]
                if source_pin is not None and instances[source] == group:
                    source_text = f"{group}.{source}.{source_pin}"
                else:
                    source_text = f"{group}.{group_ports[group][load_element(load, load_pin)]}"
                interconnects += 1
                line = f"{found.group(1)}(INTERCONNECT {source_text} {group}.{load}.{load_pin} {found.group(4)}"
            out.append(line)
            index += 1
        if buses:
            at = len(out)
            while not out[at - 1].strip().startswith("(ABSOLUTE"):
                at -= 1
            out[at:at] = [f"    (IOPATH {source} {target} {bus_delays(values)})"
                          for (source, target), values in buses.items()]
        for source, target in sorted(conditional - unconditional):
            fail(f"arc {source} -> {target} of {instance} has COND entries only, which Icarus does not read")
    out.append(")")
    left_out = {"cells": dropped_cells, "loads": dropped_loads, "interconnects": interconnects,
                "output_wires": output_wires, "zero_wires": zero_wires}
    return "\n".join(out) + "\n", arcs, left_out


def bus_delays(entries):
    """One delay list from those of a bus's bits: the least minimum and the greatest maximum of each transition."""
    merged = None
    for entry in entries:
        triples = [value.split(":") for value in re.findall(r"\(([^()]*)\)", entry)]
        if any(len(triple) != 3 for triple in triples):
            fail(f"bus IOPATH delays not understood: {entry}")
        if merged is None:
            merged = triples
            continue
        if len(triples) != len(merged):
            fail(f"bus IOPATH delays of different lengths: {entries}")
        for old, new in zip(merged, triples):
            old[0] = str(min(float(old[0]), float(new[0])))
            old[2] = str(max(float(old[2]), float(new[2])))
            old[1] = ""
    return " ".join(f"({':'.join(triple)})" for triple in merged)


# Bench


def bench_for_icarus(text):
    """Icarus needs module variables declared before use, takes no bit select of a function's result, and its
    $urandom(seed) steps its argument without seeding $urandom and $urandom_range, so +seed would change nothing.
    Nothing else of the bench changes."""
    lines = text.split("\n")
    declaration = re.compile(r"^  (typedef|bit|int|logic|real|realtime|string|stream_mode_t|ready_pattern_t)\b"
                             r"[^()]*;\s*(//.*)?$")
    first_routine = None
    moved = []
    kept = []
    for line in lines:
        if first_routine is None and re.match(r"^  (function|task)\b", line):
            first_routine = len(kept)
        if first_routine is not None and declaration.match(line):
            moved.append(line)
            continue
        kept.append(line)
    if first_routine is None:
        fail("no task or function in the bench")
    random = [
        "  // Random draws from one generator seeded by +seed, for Icarus Verilog",
        "  int unsigned icarus_random_state = 1;",
        "",
        "  function automatic int unsigned icarus_urandom();",
        "    return $urandom(icarus_random_state);",
        "  endfunction",
        "",
        "  function automatic int unsigned icarus_urandom_range(input int unsigned high, input int unsigned low);",
        "    if (low > high) return high + icarus_urandom() % (low - high + 1);",
        "    return low + icarus_urandom() % (high - low + 1);",
        "  endfunction",
        "",
    ]
    kept[first_routine:first_routine] = (["  // Module-level declarations, moved here for Icarus Verilog"] + moved + [""]
                                         + random)
    result = "\n".join(kept)
    seeding = "void'($urandom(seed));"
    if result.count(seeding) != 1:
        fail("the bench does not seed its random draws once with void'($urandom(seed))")
    result = result.replace(seeding, "icarus_random_state = seed;")
    result = result.replace("$urandom_range(", "icarus_urandom_range(")
    result = re.sub(r"\$urandom\b(?!\s*\()", "icarus_urandom()", result)
    if "$urandom" in result.replace("$urandom(icarus_random_state)", ""):
        fail("a $urandom call of the bench is not taken from the seeded generator")
    old = "expected_beat(stream_index)[64], expected_beat(stream_index)[63:0]"
    new = "1'(expected_beat(stream_index) >> 64), 64'(expected_beat(stream_index))"
    if result.count(old) == 1:
        result = result.replace(old, new)
    elif old in result:
        fail("the bit select of expected_beat() occurs more than once")
    return result, len(moved)


# Spoiled netlist


def spoil(text, names):
    """Bypass the enable chains: each clock gate's enable is driven by the mode request alone, so the mux select
    acts at once, at any phase of either clock."""
    def plain(name):
        return names.get(name, name)

    request = plain("u_clock_reset.lr_request")
    hr_gate = plain("u_clock_reset.u_hr_clock_gate.u_cell")
    lr_gate = plain("u_clock_reset.u_lr_clock_gate.u_cell")
    result = text
    for gate, level in ((hr_gate, "hr"), (lr_gate, "lr")):
        match = re.search(rf"(\b{re.escape(gate)}\s*\((?:[^;]*?))\.GATE\(\s*([^()]*?)\s*\)", result, re.S)
        if not match:
            fail(f"no GATE pin on {gate}")
        if level == "lr":
            replacement = f"{match.group(1)}.GATE({request})"
        else:
            replacement = f"{match.group(1)}.GATE(spoiled_hr_select)"
        result = result[:match.start()] + replacement + result[match.end():]
    # HR is selected while the request is low: one inverter from the kit, under a name the netlist does not use
    if "spoiled_hr_select" in text:
        fail("the netlist already uses the name spoiled_hr_select")
    endmodule = result.rindex("endmodule")
    addition = (f" wire spoiled_hr_select;\n"
                f" sg13g2_inv_1 spoiled_hr_inverter (.A({request}), .Y(spoiled_hr_select));\n")
    return result[:endmodule] + addition + result[endmodule:]


# Verdict


def verdict(log_path, annotation_path, clock_path, phase_min, expect_cut_phase):
    """A cut phase is one at a switch shorter than every settled phase of its level, since the rise and fall
    delays of the clock path already move each settled phase off the half-period."""
    log = Path(log_path).read_text(errors="replace")
    lines = log.splitlines()
    clock = json.loads(Path(clock_path).read_text())
    annotation = json.loads(Path(annotation_path).read_text())
    problems = []

    # SDF: Icarus names the instances and paths that it could not annotate in its warnings and errors
    warned = {}
    for line in lines:
        match = re.match(r"SDF (WARNING|ERROR): (?:[^:]*:\d+: )?(.*)", line)
        if match:
            key = f"{match.group(1)}: {match.group(2)}"
            warned[key] = warned.get(key, 0) + 1
    through = set(clock["through"])
    unannotated = {}
    for message in warned:
        for token in re.findall(r"[\w$.]+", message):
            for part in token.split("."):
                if part in through:
                    unannotated.setdefault(part, message)
    for instance, lost in annotation["missing"].items():
        unannotated.setdefault(instance, f"no IOPATH in the SDF for {', '.join(lost)}")
    if not any(line.startswith("TIMED annotated ") for line in lines):
        problems.append("the SDF was not annotated")
    if any(key.startswith("ERROR") for key in warned):
        problems.append("Icarus reported SDF errors")
    print(f"SDF: {sum(warned.values())} warnings and errors from Icarus ({len(warned)} distinct); "
          f"{len(through)} clock-path cells, {len(unannotated)} of them not annotated")
    for instance, message in sorted(unannotated.items()):
        print(f"  not annotated: {instance}: {message}")
    for message, count in sorted(warned.items())[:20]:
        print(f"  Icarus {message} ({count}x)")
    if unannotated:
        problems.append(f"{len(unannotated)} clock-path cells not annotated")

    # Phases and records, as the monitor and the bench printed them
    for line in lines:
        if line.startswith(("TIMED ", "NOTE")) and not line.startswith("TIMED progress"):
            print(line)
    results = dict(re.findall(r"^TIMED RESULT (\S+) (\S+)$", log, re.M))
    short = []
    cut = []
    for point in ("scan_clock_observe", "core_scan_mux"):
        for side in ("high", "low"):
            key = f"{point}_{side}"
            if key not in results:
                problems.append(f"no {side} phase measured at {point}")
                continue
            value = float(results[key])
            if value < phase_min - 0.0005:
                short.append(f"{side} phase of {value:.4f} ns at {point}, under {phase_min} ns")
            settled = results.get(f"{point}_settled_{side}")
            switch = results.get(f"{point}_switch_{side}")
            if settled is None or switch is None:
                problems.append(f"no settled {side} phase or none at a switch measured at {point}")
            elif float(switch) < float(settled) - CUT_TOLERANCE_NS:
                cut.append(f"{side} phase of {float(switch):.4f} ns at {point} at a switch, shorter than the "
                           f"shortest settled one ({float(settled):.4f} ns)")
    problems.extend(short)
    problems.extend(cut)
    if results.get("records") != "ok":
        problems.append(f"records: {results.get('records', 'the run did not finish')}")
    if results.get("unknown", "0") != "0":
        problems.append(f"{results['unknown']} unknown values on the observed clocks")
    if not re.search(r"^BENCH PASS$", log, re.M):
        bench = re.search(r"^BENCH FAIL.*$", log, re.M)
        problems.append(bench.group(0) if bench else "the bench did not finish")
    errors = [line for line in lines if line.startswith("ERROR") and not line.startswith("ERROR KIND")]
    for line in errors[:30]:
        print(line)
    # The bench's count of its errors by kind, each message without its figures
    kinds = [line for line in lines if line.startswith("ERROR KIND")]
    if not re.search(r"^BENCH PASS$", log, re.M) and not kinds:
        problems.append("the bench printed no count of its errors by kind")
    for line in kinds:
        print(line)

    for problem in problems:
        print(f"FAIL: {problem}")
    if expect_cut_phase:
        if cut:
            print("MODE SWITCH TIMED BAD NETLIST FAILS AS EXPECTED: a switch cut a phase")
            return 0
        print("MODE SWITCH TIMED BAD NETLIST NOT CAUGHT: no phase at a switch is shorter than the settled ones")
        return 1
    if problems:
        print("MODE SWITCH TIMED FAIL")
        return 1
    print("MODE SWITCH TIMED PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    command = sub.add_parser("netlist")
    command.add_argument("netlist")
    command.add_argument("--spoil", action="store_true", help="bypass the glitch-free mux's enable chains")
    command.add_argument("--group-size", type=int, default=256)
    command.add_argument("--out", required=True)
    command.add_argument("--names", required=True)
    command.add_argument("--clock", required=True)
    command.add_argument("--paths", required=True)
    command = sub.add_parser("sdf")
    command.add_argument("sdf")
    command.add_argument("--names", required=True)
    command.add_argument("--clock", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--annotation", required=True)
    command = sub.add_parser("cells")
    command.add_argument("models", nargs="+")
    command.add_argument("--out", required=True)
    command = sub.add_parser("bench")
    command.add_argument("bench")
    command.add_argument("--out", required=True)
    command = sub.add_parser("verdict")
    command.add_argument("log")
    command.add_argument("--annotation", required=True)
    command.add_argument("--clock", required=True)
    command.add_argument("--phase-min", type=float, default=3.571)
    command.add_argument("--expect-cut-phase", action="store_true",
                         help="pass only when a switch cut a phase: the test on a spoiled netlist")
    args = parser.parse_args()

    header = "// Generated by tests/mode_switch_timed/timed.py {}: {}\n"
    if args.command == "netlist":
        text = Path(args.netlist).read_text()
        renamed, names = rename_netlist(text)
        if args.spoil:
            renamed = spoil(renamed, names)
        module_header, declarations, instances = split_module(renamed)
        through, sinks = clock_paths(instances, ["adc_hr_clk", "adc_lr_clk", "fab_clk", "scan_clk"])
        grouped, where, group_ports = partition(module_header, declarations, instances, args.group_size)
        what = "netlist --spoil" if args.spoil else "netlist"
        Path(args.out).write_text(header.format(what, args.netlist) + grouped)
        Path(args.names).write_text(json.dumps(names, indent=0, sort_keys=True))
        mux = names.get("u_clock_reset.u_core_scan_mux.u_cell")
        clock_or = names.get("u_clock_reset.u_core_clock_or.u_cell")
        observe = names.get("u_clock_reset.u_observe_clock_gate.u_cell")
        fab_mux = names.get("u_clock_reset.u_fab_scan_mux.u_cell")
        for name, instance in (("core scan mux", mux), ("clock OR", clock_or), ("observation gate", observe),
                               ("fabric scan mux", fab_mux)):
            if instance not in through:
                fail(f"the {name} is not on a path from the clock ports")
        Path(args.clock).write_text(json.dumps({
            "through": {name: sorted(f"{a}->{b}" for a, b in arcs) for name, arcs in sorted(through.items())},
            "sinks": {name: sorted(pins) for name, pins in sorted(sinks.items())},
            "groups": where,
            "ports": group_ports,
            "pins": {name: {pin: elements(net) for pin, net in pins} for cell, name, pins in instances},
        }, indent=0))
        paths = {
            "CORE_MUX": f"{where[mux]}.{mux}",
            "CLOCK_OR": f"{where[clock_or]}.{clock_or}",
            "FAB_MUX": f"{where[fab_mux]}.{fab_mux}",
            "HR_ENABLE": names.get("u_clock_reset.hr_enable"),
            "LR_ENABLE": names.get("u_clock_reset.lr_enable"),
            "LR_REQUEST": names.get("u_clock_reset.lr_request"),
        }
        if None in paths.values():
            fail(f"netlist names not found: {paths}")
        Path(args.paths).write_text(
            header.format(what, args.netlist)
            + "".join(f"`define TIMED_{key} {value}\n" for key, value in paths.items()))
        print(f"{what}: {len(names)} escaped names renamed, {len(instances)} instances in {len(set(where.values()))} "
              f"groups, {len(through)} clock-path cells, {len(sinks)} clock sinks")
    elif args.command == "sdf":
        names = json.loads(Path(args.names).read_text())
        clock = json.loads(Path(args.clock).read_text())
        converted, arcs, left_out = convert_sdf(Path(args.sdf).read_text(), names, clock)
        Path(args.out).write_text(converted)
        physical = ("sg13g2_antennanp", "sg13g2_fill", "sg13g2_decap", "sg13g2_tap")
        strange = {cell: count for cell, count in left_out["cells"].items() if not cell.startswith(physical)}
        if strange:
            fail(f"SDF instances that the netlist does not have, of cells with a function: {strange}")
        missing = {}
        for instance, wanted in clock["through"].items():
            timed = arcs.get(instance, set())
            lost = [arc for arc in wanted if tuple(arc.split("->")) not in timed]
            if lost:
                missing[instance] = lost
        Path(args.annotation).write_text(json.dumps({"missing": missing, "left_out": left_out}, indent=0))
        print(f"sdf: {sum(len(value) for value in arcs.values())} IOPATH entries on {len(arcs)} instances, "
              f"{left_out['interconnects']} INTERCONNECT entries; left out {left_out['cells']} (not in the netlist), "
              f"{left_out['loads']} INTERCONNECT entries to them, {len(left_out['output_wires'])} to top output "
              f"ports and {left_out['zero_wires']} under 0.5 ps; {len(missing)} clock-path cells without an IOPATH "
              f"for their clock arc")
        for wire in left_out["output_wires"]:
            if "scan_clock_observe" in wire:
                print(f"  left out: {wire}")
        for instance, lost in sorted(missing.items()):
            print(f"  no IOPATH: {instance} {lost}")
    elif args.command == "cells":
        out = []
        for model in args.models:
            text = Path(model).read_text()
            # The kit's 10 ps precision would round every annotated delay
            out.append(re.sub(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", text))
        Path(args.out).write_text(header.format("cells", " ".join(args.models)) + "\n".join(out))
    elif args.command == "bench":
        result, moved = bench_for_icarus(Path(args.bench).read_text())
        Path(args.out).write_text(header.format("bench", args.bench) + result)
        print(f"bench: {moved} module-level declarations moved ahead of the first task")
    elif args.command == "verdict":
        sys.exit(verdict(args.log, args.annotation, args.clock, args.phase_min, args.expect_cut_phase))


if __name__ == "__main__":
    main()
