#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist: tracing, simulation models and defect netlists"""

import argparse
import re
import sys

CHAINS = 8
MACRO_PREFIX = "RM_IHPSG13_"
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")

TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<name>[A-Za-z_][\w$]*(?:\[\d+\])?)"
    r"|(?P<number>\d+)"
    r"|(?P<punctuation>[().,;{}\[\]:=#])",
    re.S,
)


class ScanError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = []
        self.aliases = {}
        self.ports = set()
        self._parse()
        self.loads = {}
        for instance in self.instances:
            for pin, nets in instance.pins.items():
                for net in nets:
                    self.loads.setdefault(net, []).append((instance, pin))
        for target, source in self.aliases.items():
            self.loads.setdefault(source, []).append((None, target))

    def _tokens(self):
        position = 0
        tokens = []
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                raise ScanError(f"unparsed text at offset {position}: {self.text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                tokens.append((kind, match.group(kind), match.start(), match.end()))
        if position != len(self.text):
            raise ScanError(f"unparsed text at offset {position}")
        return tokens

    def _parse(self):
        tokens = self._tokens()
        index = 0
        modules = 0

        def expect(value):
            nonlocal index
            if tokens[index][1] != value:
                raise ScanError(f"expected {value!r} at offset {tokens[index][2]}, found {tokens[index][1]!r}")
            index += 1

        def skip_statement():
            nonlocal index
            while tokens[index][1] != ";":
                index += 1
            index += 1

        def net_list():
            nonlocal index
            kind, value = tokens[index][0], tokens[index][1]
            if value == ")":
                return []
            if value == "{":
                index += 1
                nets = []
                while True:
                    nets.extend(net_list())
                    if tokens[index][1] == ",":
                        index += 1
                        continue
                    expect("}")
                    return nets
            if kind in ("name", "escaped", "constant"):
                index += 1
                return [] if kind == "constant" else [value]
            raise ScanError(f"unexpected {value!r} in a connection at offset {tokens[index][2]}")

        while index < len(tokens):
            kind, value, start, _ = tokens[index]
            if value == "module":
                modules += 1
                if modules > 1:
                    raise ScanError("the netlist has more than one module, a flat netlist is expected")
                skip_statement()
            elif value in ("input", "output", "inout"):
                index += 1
                bits = [None]
                if tokens[index][1] == "[":
                    msb, lsb = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                    bits = range(min(msb, lsb), max(msb, lsb) + 1)
                    index += 5
                while tokens[index][1] != ";":
                    if tokens[index][0] in ("name", "escaped"):
                        name = tokens[index][1]
                        self.ports.update(name if bit is None else f"{name}[{bit}]" for bit in bits)
                    index += 1
                index += 1
            elif value in ("wire", "supply0", "supply1"):
                skip_statement()
            elif value == "assign":
                index += 1
                target = net_list()
                expect("=")
                source = net_list()
                expect(";")
                if len(target) != 1 or len(source) > 1:
                    raise ScanError(f"assign at offset {start} is not a single net")
                if source:
                    self.aliases[target[0]] = source[0]
            elif value == "endmodule":
                index += 1
            elif kind in ("name", "escaped"):
                instance = Instance(value, tokens[index + 1][1], start)
                index += 2
                expect("(")
                while tokens[index][1] != ")":
                    expect(".")
                    pin = tokens[index][1]
                    index += 1
                    expect("(")
                    span_start = tokens[index][2]
                    instance.pins[pin] = net_list()
                    instance.spans[pin] = (span_start, tokens[index][2])
                    expect(")")
                    if tokens[index][1] == ",":
                        index += 1
                expect(")")
                instance.end = tokens[index][3]
                expect(";")
                self.instances.append(instance)
            else:
                raise ScanError(f"unexpected {value!r} at offset {start}")
        if modules != 1:
            raise ScanError("the netlist has no module")

    def net(self, instance, pin):
        nets = instance.pins.get(pin, [])
        return nets[0] if len(nets) == 1 else None


# Next chain elements on a net, through buffers, assigns and the scan-out gates
def successors(netlist, net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = SCAN_OUT.match(current)
        if port and current in netlist.ports:
            found.append(("port", int(port.group(1))))
        for instance, pin in netlist.loads.get(current, []):
            if instance is None:
                pending.append(pin)
            elif (BUFFER.match(instance.cell) or instance.name.startswith("scan_out_gate_")) and pin == "A":
                output = netlist.net(instance, "X")
                if output:
                    pending.append(output)
            elif SCAN_FLOP.match(instance.cell) and pin == "SCD":
                found.append(("flop", instance))
            elif LATCH.match(instance.cell) and pin == "D":
                found.append(("latch", instance))
    return found


def describe(element):
    kind, item = element
    return f"scan_out[{item}]" if kind == "port" else f"{item.name} ({item.cell})"


def trace(netlist):
    chains = []
    errors = []
    visited = set()
    scan_flops = [instance for instance in netlist.instances if SCAN_FLOP.match(instance.cell)]
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            errors.append(f"chain {chain}: no port {port}")
            continue
        net = port
        members = []
        latches = 0
        last = port
        while True:
            found = successors(netlist, net)
            if not found:
                errors.append(f"chain {chain}: no path after {last}, {len(members)} flops in")
                break
            if len(found) > 1:
                errors.append(f"chain {chain}: forks after {last} into {', '.join(describe(item) for item in found)}")
                break
            kind, item = found[0]
            if kind == "port":
                if item != chain:
                    errors.append(f"chain {chain}: ends on scan_out[{item}] after {len(members)} flops")
                else:
                    chains.append((chain, members, latches))
                break
            if id(item) in visited:
                errors.append(f"chain {chain}: reaches {item.name} a second time")
                break
            visited.add(id(item))
            if kind == "flop":
                members.append(item)
            else:
                latches += 1
            last = item.name
            net = netlist.net(item, "Q")
            if net is None:
                errors.append(f"chain {chain}: {item.name} has no Q net")
                break
    off_chain = [flop for flop in scan_flops if id(flop) not in visited]
    if off_chain:
        names = ", ".join(flop.name for flop in off_chain[:5])
        errors.append(f"{len(off_chain)} scan flops are on no chain, among them {names}")
    return chains, errors, len(scan_flops)


def command_trace(arguments):
    netlist = Netlist(arguments.netlist)
    chains, errors, scan_flops = trace(netlist)
    with open(arguments.report, "w") as report:
        for chain, members, latches in chains:
            report.write(f"chain {chain} {len(members)} flops {latches} latches: "
                         + " ".join(flop.name for flop in members) + "\n")
    for chain, members, latches in chains:
        print(f"chain {chain}: {len(members)} flops, {latches} lockup latches, "
              f"{members[0].name if members else 'none'} to {members[-1].name if members else 'none'}")
    if errors:
        for error in errors:
            print(f"SCAN FAIL: {error}")
        return 1
    lengths = [len(members) for _, members, _ in sorted(chains)]
    if min(lengths) == 0:
        print("SCAN FAIL: a chain has no flop")
        return 1
    with open(arguments.header, "w") as header:
        header.write("localparam int CHAINS = %d;\n" % CHAINS)
        header.write("localparam int LONGEST = %d;\n" % max(lengths))
        header.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain, length in enumerate(lengths):
            header.write(f"    {chain}: return {length};\n")
        header.write("    default: return 0;\n  endcase\nendfunction\n")
    print(f"traced {sum(lengths)} of {scan_flops} scan flops, chain lengths {' '.join(map(str, lengths))}")
    return 0


# Kit models less the sequential cells that scan_cells.v replaces, and macro stubs
def command_models(arguments):
    with open(arguments.replacements) as handle:
        replaced = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    with open(arguments.kit) as handle:
        kit = handle.read()
    kept = []
    defined = set(replaced)
    for block in re.split(r"(?=^`timescale)", kit, flags=re.M):
        name = re.search(r"^module\s+(\w+)", block, re.M)
        if name and name.group(1) in replaced:
            continue
        if name:
            defined.add(name.group(1))
        kept.append(block)

    netlist = Netlist(arguments.netlist)
    macros = {}
    missing = set()
    for instance in netlist.instances:
        if instance.cell.startswith(MACRO_PREFIX):
            widths = macros.setdefault(instance.cell, {})
            for pin, nets in instance.pins.items():
                widths[pin] = max(widths.get(pin, 1), len(nets))
        elif instance.cell not in defined:
            missing.add(instance.cell)
    if missing:
        print(f"SCAN FAIL: no model for {', '.join(sorted(missing))}")
        return 1

    with open(arguments.out, "w") as out:
        out.write("".join(kept))
        out.write("\n// Macro stubs with every pin an input, so that the macro outputs float\n")
        for cell, widths in sorted(macros.items()):
            out.write(f"module {cell} ({', '.join(widths)});\n")
            for pin, width in widths.items():
                out.write(f"  input [{width - 1}:0] {pin};\n" if width > 1 else f"  input {pin};\n")
            out.write("endmodule\n")
    print(f"models: {len(replaced)} sequential cells replaced, {len(macros)} macros stubbed")
    return 0


# Netlists with one scan defect, on which the check must fail
def command_break(arguments):
    netlist = Netlist(arguments.netlist)
    chains, errors, _ = trace(netlist)
    if errors:
        print(f"cannot break a netlist whose chains do not trace: {errors[0]}")
        return 1
    members = {chain: flops for chain, flops, _ in chains}
    edits = []

    def connection(instance, pin):
        start, end = instance.spans[pin]
        return netlist.text[start:end]

    if arguments.defect == "enable":
        # One flop in the middle of chain 3 captures its D pin
        flop = members[3][len(members[3]) // 2]
        edits.append((*flop.spans["SCE"], "1'b0"))
        print(f"defect: SCE of {flop.name} tied low")
    elif arguments.defect == "clock":
        # One flop in chain 0 clocked by fab_clk without its scan mux
        flop = members[0][len(members[0]) // 3]
        edits.append((*flop.spans["CLK"], "fab_clk"))
        print(f"defect: CLK of {flop.name} taken from the fab_clk port")
    else:
        # Scan data of a flop in chain 1 and one in chain 6 exchanged
        first = members[1][len(members[1]) // 2]
        second = members[6][len(members[6]) // 4]
        edits.append((*first.spans["SCD"], connection(second, "SCD")))
        edits.append((*second.spans["SCD"], connection(first, "SCD")))
        print(f"defect: SCD of {first.name} and {second.name} exchanged")

    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as out:
        out.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace", help="trace the chains, write their lengths")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("--header", required=True)
    trace_parser.add_argument("--report", required=True)
    trace_parser.set_defaults(run=command_trace)

    models_parser = commands.add_parser("models", help="write the cell models for the netlist")
    models_parser.add_argument("netlist")
    models_parser.add_argument("--kit", required=True)
    models_parser.add_argument("--replacements", required=True)
    models_parser.add_argument("--out", required=True)
    models_parser.set_defaults(run=command_models)

    break_parser = commands.add_parser("break", help="write a netlist with one scan defect")
    break_parser.add_argument("netlist")
    break_parser.add_argument("--defect", choices=["enable", "clock", "swap"], required=True)
    break_parser.add_argument("--out", required=True)
    break_parser.set_defaults(run=command_break)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (ScanError, OSError, IndexError, KeyError) as error:
        print(f"SCAN FAIL: {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
