#!/usr/bin/env python3
"""Netlist patch of a functional ECO, from two syntheses of one top.

We compare the released synthesis with that of the patched RTL. Registers,
clock gates, macros and ports keep their names in both, so they are the
common ground. A sink (an input pin of one of them, or an output port)
whose next-state function differs is found by simulating both netlists on
the same random values of every such output. Its new fan-in cone is copied
from the patched synthesis down to nets whose structure the released
synthesis has as well, and those nets are taken from the released layout
by the name of their driver. The patch is written as JSON for the layout
script and as a patched copy of the released netlist, which the
equivalence checker compares with the patched RTL before any layout step.
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TRANSPARENT = re.compile(r"^(BUF|HB\d)")


def fail(message):
    sys.exit(f"eco_patch: {message}")


# Liberty
def read_library(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = cells.setdefault(name, {"dir": {}, "func": {}})
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                pin_name = pin.group(2).split("[")[0]
                pins["dir"].setdefault(pin_name, direction.group(1) if direction else "input")
                block = rest[:rest.find("timing")] if "timing" in rest else rest[:400]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if function and pin.group(1) == "pin" and pin_name not in pins["func"]:
                    pins["func"][pin_name] = function.group(1)
    return cells


def python_function(expression):
    """A Liberty function as a Python expression on bit vectors."""
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        fail(f"cannot read the function '{expression}'")
    return expression


# Netlists
class Netlist:
    """One flat structural Verilog module, bit-blasted."""

    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.widths = {}
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if not module:
            fail(f"no module in {path}")
        self.name = module.group(1)
        self.port_order = [name.strip() for name in module.group(2).split(",")]
        body = module.group(3)
        for match in re.finditer(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                self.widths[name] = (int(high), int(low)) if high else None
                if kind != "wire":
                    bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
                    for bit in bits:
                        self.ports[bit] = kind
        self.declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", body, re.M)
        body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
        for match in re.finditer(r"(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S):
            cell, name, pins = match.groups()
            name = name.lstrip("\\")
            if cell not in library:
                fail(f"no Liberty for cell {cell} ({name})")
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                pin_name, value = pin.groups()
                for bit_pin, net in self.blast(pin_name, value):
                    connections[bit_pin] = net
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if net is None or net.startswith("1'b"):
                    continue
                direction = library[cell]["dir"].get(pin.split("[")[0])
                if direction is None:
                    fail(f"cell {cell} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def bits(self, value):
        value = value.strip()
        if value == "":
            return []
        if value.startswith("{"):
            out = []
            for part in value[1:-1].split(","):
                out.extend(self.bits(part))
            return out
        constant = re.fullmatch(r"(\d+)'b([01xz]+)", value)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(2)]
        value = value.lstrip("\\").strip()
        if re.search(r"\[\d+\]$", value) or self.widths.get(value) is None:
            return [value]
        high, low = self.widths[value]
        return [f"{value}[{i}]" for i in range(high, low - 1, -1)]

    def blast(self, pin, value):
        nets = self.bits(value)
        if len(nets) == 1 and not value.strip().startswith("{") and self.widths.get(value.strip()) is None:
            return [(pin, nets[0])]
        count = len(nets)
        return [(f"{pin}[{count - 1 - index}]", net) for index, net in enumerate(nets)]

    def is_leaf(self, name):
        cell = self.cells[name][0]
        return bool(REGISTER.match(cell) or CLOCK_GATE.match(cell) or not STANDARD_CELL.search(cell))

    def direction(self, name, pin):
        return self.library[self.cells[name][0]]["dir"][pin.split("[")[0]]

    def inputs(self, name):
        return sorted((pin, net) for pin, net in self.cells[name][1].items() if self.direction(name, pin) != "output")

    def outputs(self, name):
        return sorted((pin, net) for pin, net in self.cells[name][1].items() if self.direction(name, pin) == "output")

    def sinks(self):
        """Every input pin of a register, clock gate or macro, and every output port."""
        out = {}
        for name in self.cells:
            if self.is_leaf(name):
                for pin, net in self.inputs(name):
                    out[(name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                out[("", port)] = port
        return out

    def order(self, nets):
        """Gates in the fan-in of nets, inputs first, leaves excluded."""
        done = set()
        order = []
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net is None or net not in self.driver:
                    continue
                name = self.driver[net][0]
                if name in done or self.is_leaf(name):
                    continue
                if expanded:
                    done.add(name)
                    order.append(name)
                    continue
                stack.append((net, True))
                for _, input_net in self.inputs(name):
                    if input_net in self.driver and self.driver[input_net][0] not in done:
                        stack.append((input_net, False))
        return order


# Simulation
def simulate(netlist, leaf_values, width):
    """Every net's value under the leaves' values, as bit vectors."""
    mask = (1 << width) - 1
    values = {"1'b0": 0, "1'b1": mask, "1'bx": 0, "1'bz": 0}
    for net in netlist.driver:
        name, pin = netlist.driver[net]
        if netlist.is_leaf(name):
            values[net] = leaf_values(("pin", name, pin))
    for port, kind in netlist.ports.items():
        if kind == "input":
            values[port] = leaf_values(("port", port))
    compiled = {}
    for name in netlist.order(list(netlist.driver)):
        cell, connections = netlist.cells[name]
        scope = {pin: values.get(net, 0) for pin, net in netlist.inputs(name)}
        for pin, net in netlist.outputs(name):
            key = (cell, pin)
            if key not in compiled:
                function = netlist.library[cell]["func"].get(pin)
                if function is None:
                    fail(f"cell {cell} pin {pin} has no function")
                compiled[key] = compile(python_function(function), key[0], "eval")
            values[net] = eval(compiled[key], {}, scope) & mask
    return values


def changed_sinks(old, new, rounds, width, seed):
    """Sinks of the new netlist that differ from the old one in some round,
    and a signature of every net of both over all rounds."""
    generator = random.Random(seed)
    new_sinks = new.sinks()
    old_sinks = old.sinks()
    signatures = ({}, {})
    changed = {}
    for key in new_sinks:
        if key not in old_sinks:
            changed[key] = "new"
    # Each round draws every leaf with a bias of its own (1/8 to 7/8), so that
    # wide decodes (an address and a state together) are met too.
    for _ in range(rounds):
        table = {}

        def leaf_values(key):
            if key not in table:
                mode = generator.randrange(5)
                words = [generator.getrandbits(width) for _ in range(3)]
                table[key] = [words[0], words[0] & words[1], words[0] | words[1],
                              words[0] & words[1] & words[2], words[0] | words[1] | words[2]][mode]
            return table[key]

        old_values = simulate(old, leaf_values, width)
        new_values = simulate(new, leaf_values, width)
        for values, table_of in zip((old_values, new_values), signatures):
            for net, value in values.items():
                digest = hashlib.sha1(table_of.get(net, b"") + value.to_bytes(width // 8, "little")).digest()
                table_of[net] = digest
        for key, net in new_sinks.items():
            if key in changed or key not in old_sinks:
                continue
            if new_values.get(net, 0) != old_values.get(old_sinks[key], 0):
                changed[key] = "differs"
    return changed, signatures


# Structure
def structural_hashes(netlist):
    """A hash of each net's cone down to leaves; buffers are transparent."""
    memo = {}
    for name in netlist.order(list(netlist.driver)):
        cell = netlist.cells[name][0]
        inputs = netlist.inputs(name)
        for pin, net in netlist.outputs(name):
            if TRANSPARENT.match(cell):
                memo[net] = memo_of(netlist, memo, inputs[0][1])
                continue
            base = re.sub(r"x[\dp]+(f?)_ASAP7_75t_\w+$", "", cell)
            parts = [base, pin] + [f"{p}={memo_of(netlist, memo, n)}" for p, n in inputs]
            memo[net] = hashlib.sha1("|".join(parts).encode()).hexdigest()
    return memo


def memo_of(netlist, memo, net):
    if net in memo:
        return memo[net]
    if net is None or net.startswith("1'b"):
        return f"const:{net}"
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        return f"leaf:{name}/{pin}"
    return f"port:{net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="the patch as JSON")
    parser.add_argument("--tcl", required=True, help="the patch as commands for the layout script")
    parser.add_argument("--netlist", required=True, help="patched copy of the released netlist")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--drop-ports", nargs="*", default=[], help="ports left out of the patched netlist")
    parser.add_argument("--rounds", type=int, default=32)
    parser.add_argument("--width", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_library(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    changed, signatures = changed_sinks(old, new, args.rounds, args.width, args.seed)
    if not changed:
        fail("no sink differs between the two netlists")

    # Nets of the released netlist by their values in every round. A new
    # cone stops at a net that the released netlist has too, driven by a
    # logic cell that the layout keeps. A false match would make the patched
    # netlist differ from the patched RTL, which the equivalence checker
    # then finds before the layout is touched.
    new_memo = signatures[1]
    placed = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", Path(args.layout).read_text(), re.M))
    known = {}
    for net, digest in signatures[0].items():
        if net not in old.driver:
            continue
        name = old.driver[net][0]
        preferred = not TRANSPARENT.match(old.cells[name][0]) and not old.is_leaf(name) and name in placed
        if digest not in known or (preferred and not known[digest][1]):
            known[digest] = (net, preferred)

    new_sinks = new.sinks()
    copied = []
    missing = [name for name in old.cells if old.is_leaf(name) and name not in placed]
    if missing:
        fail(f"{len(missing)} registers or macros of the released synthesis are not in its layout, {missing[0]} first")
    reference = {}

    def net_reference(net):
        """Where the layout finds a net of the patched netlist."""
        if net in reference:
            return reference[net]
        if net is None or net.startswith("1'b"):
            result = {"const": 0 if net in (None, "1'b0", "1'bx", "1'bz") else 1}
        elif net not in new.driver:
            if net not in old.ports:
                fail(f"net {net} has no driver and is no port")
            result = {"port": net}
        else:
            name, pin = new.driver[net]
            if new.is_leaf(name):
                if name not in old.cells and name not in new_registers:
                    fail(f"leaf {name} is in neither netlist's registers")
                result = {"pin": [name, pin]}
            elif new_memo.get(net) in known and known[new_memo[net]][1]:
                old_net = known[new_memo[net]][0]
                result = {"pin": list(old.driver[old_net])}
            else:
                result = {"net": f"eco_{len(reference)}"}
                copied.append(name)
        reference[net] = result
        return result

    new_registers = sorted({name for (name, _), why in changed.items() if why == "new" and name and name not in old.cells})
    for name in new_registers:
        if not REGISTER.match(new.cells[name][0]):
            fail(f"new leaf {name} is no register")

    # Cones, leaves first
    starts = [net for key, net in new_sinks.items() if key in changed]
    for name in new_registers:
        starts.extend(net for _, net in new.inputs(name))
    for name in new.order(starts):
        for _, net in new.outputs(name):
            net_reference(net)
    for net in starts:
        net_reference(net)
    gates = []
    for name in [n for n in new.order(starts) if n in copied]:
        cell, _ = new.cells[name]
        pins = {pin: net_reference(net) for pin, net in new.inputs(name)}
        pins.update({pin: net_reference(net) for pin, net in new.outputs(name)})
        gates.append({"name": f"eco_{name.lstrip('_').rstrip('_')}", "cell": cell, "pins": pins})

    registers = []
    for name in new_registers:
        cell, connections = new.cells[name]
        clock = connections.get("CLK")
        siblings = sorted(other for other, (other_cell, other_pins) in new.cells.items()
                          if REGISTER.match(other_cell) and other_pins.get("CLK") == clock
                          and other in old.cells and other.split(".")[0] == name.split(".")[0])
        if not siblings:
            fail(f"no released register shares the clock of {name}")
        pins = {pin: net_reference(net) for pin, net in new.inputs(name) if pin != "CLK"}
        registers.append({"name": name, "cell": cell, "pins": pins, "siblings": siblings})

    rewired = []
    for (name, pin), why in sorted(changed.items()):
        if why == "new":
            continue
        rewired.append({"inst": name, "pin": pin, "net": net_reference(new_sinks[(name, pin)])})

    patch = {"registers": registers, "gates": gates, "rewired": rewired}
    Path(args.patch).write_text(json.dumps(patch, indent=1) + "\n")
    write_tcl(patch, args.tcl)
    write_netlist(old, patch, args.netlist, args.drop_ports)
    with open(args.report, "w") as handle:
        handle.write(f"sinks changed {len(rewired)}, registers added {len(registers)}, gates copied {len(gates)}\n")
        for (name, pin), why in sorted(changed.items()):
            handle.write(f"{why} {name or 'port'} {pin}\n")
    print(f"sinks changed {len(rewired)}, registers added {len(registers)}, gates copied {len(gates)}")


def tcl_reference(reference):
    if "const" in reference:
        return f"const {reference['const']}"
    if "port" in reference:
        return f"port {{{reference['port']}}}"
    if "net" in reference:
        return f"net {reference['net']}"
    return f"pin {{{reference['pin'][0]}}} {reference['pin'][1]}"


def write_tcl(patch, path):
    """The patch as calls of the layout script's procedures: cells first, then their pins."""
    lines = ["# Generated by scripts/eco_patch.py from the two syntheses. Do not edit."]
    for register in patch["registers"]:
        siblings = " ".join(f"{{{name}}}" for name in register["siblings"])
        lines.append(f"eco_register {{{register['name']}}} {register['cell']} {{{siblings}}}")
    for gate in patch["gates"]:
        lines.append(f"eco_gate {gate['name']} {gate['cell']}")
    for register in patch["registers"]:
        for pin, reference in sorted(register["pins"].items()):
            lines.append(f"eco_connect {{{register['name']}}} {pin} {tcl_reference(reference)}")
    for gate in patch["gates"]:
        for pin, reference in sorted(gate["pins"].items()):
            lines.append(f"eco_connect {gate['name']} {pin} {tcl_reference(reference)}")
    for change in patch["rewired"]:
        lines.append(f"eco_rewire {{{change['inst']}}} {change['pin']} {tcl_reference(change['net'])}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_netlist(old, patch, path, dropped):
    """The released synthesis with the patch applied, for the equivalence checker."""
    cells = {name: (cell, dict(pins)) for name, (cell, pins) in old.cells.items()}
    wires = set()

    def net_of(reference):
        if "const" in reference:
            return f"1'b{reference['const']}"
        if "port" in reference:
            return reference["port"]
        if "net" in reference:
            wires.add(reference["net"])
            return reference["net"]
        name, pin = reference["pin"]
        if name in old.cells:
            net = old.cells[name][1].get(pin)
            if net is None:
                fail(f"{name}/{pin} has no net in the released netlist")
            return net
        wire = f"eco_{name}_{pin}".replace(".", "_").replace("[", "_").replace("]", "_").replace("$", "_")
        wires.add(wire)
        return wire

    for register in patch["registers"]:
        pins = {pin: net_of(reference) for pin, reference in register["pins"].items()}
        pins["CLK"] = old.cells[register["siblings"][0]][1]["CLK"]
        pins["QN"] = net_of({"pin": [register["name"], "QN"]})
        cells[register["name"]] = (register["cell"], pins)
    for gate in patch["gates"]:
        cells[gate["name"]] = (gate["cell"], {pin: net_of(reference) for pin, reference in gate["pins"].items()})
    for change in patch["rewired"]:
        cells[change["inst"]][1][change["pin"]] = net_of(change["net"])

    def escape(name):
        return name if re.fullmatch(r"[A-Za-z_][\w]*", name) else f"\\{name} "

    ports = [port for port in old.port_order if port not in dropped]
    lines = [f"module {old.name}({', '.join(ports)});"]
    for declaration in old.declarations:
        name = declaration.rstrip(";").split()[-1].lstrip("\\")
        if name in dropped:
            declaration = re.sub(r"^\s*output", "wire", declaration)
        lines.append(f"  {declaration.strip()}")
    nets = set(wires)
    for cell, pins in cells.values():
        for net in pins.values():
            if net and not net.startswith("1'b") and net not in old.ports:
                nets.add(net)
    for net in sorted(nets):
        if "[" in net and net.split("[")[0] in old.widths:
            continue
        lines.append(f"  wire {escape(net)};")
    buses = {}
    for net in nets:
        base = net.split("[")[0]
        if "[" in net and base in old.widths and base not in old.ports and old.widths[base]:
            buses[base] = old.widths[base]
    for base, (high, low) in sorted(buses.items()):
        lines.append(f"  wire [{high}:{low}] {escape(base)};")
    for name, (cell, pins) in cells.items():
        connections = ", ".join(f".{pin}({net_text(net)})" for pin, net in sorted(pins.items())
                                if "[" not in pin)
        grouped = {}
        for pin, net in pins.items():
            if "[" in pin:
                base, index = re.match(r"(\w+)\[(\d+)\]", pin).groups()
                grouped.setdefault(base, {})[int(index)] = net
        for base, bits in sorted(grouped.items()):
            members = ", ".join(net_text(bits[index]) for index in sorted(bits, reverse=True))
            connections += (", " if connections else "") + f".{base}({{{members}}})"
        lines.append(f"  {cell} {escape(name)} ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def net_text(net):
    if net is None:
        return ""
    if net.startswith("1'b"):
        return net
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and re.fullmatch(r"[A-Za-z_]\w*", match.group(1)):
        return net
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "


if __name__ == "__main__":
    main()
