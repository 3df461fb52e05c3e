#!/usr/bin/env python3
"""Replaces the kit's clock gates in a flattened design by clock enables.

Every register on a gate's output is clocked from the gate's input instead,
with the gate's enable (ENA or SE) as its own. The two are equal for a
design whose enables change only after the rising edge, and the result has
one clock, which the model checker needs. Reads and writes Yosys JSON.
"""
import json
import sys

GATE = "ICGx1_ASAP7_75t_L"


def main(source, target):
    design = json.load(open(source))
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"clock_enables: {len(tops)} top modules in {source}")
    module = design["modules"][tops[0]]
    cells = module["cells"]

    readers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    readers.setdefault(str(bit), []).append((name, port))

    # New nets take numbers above every one in use
    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if isinstance(bit, int))

    gates = [name for name, cell in cells.items() if cell["type"] == GATE]
    registers = 0
    for name in gates:
        gate = cells.pop(name)
        enable = next_bit
        next_bit += 1
        cells[name + "_enable"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gate["connections"]["ENA"], "B": gate["connections"]["SE"], "Y": [enable]},
        }
        for reader, port in readers.get(str(gate["connections"]["GCLK"][0]), []):
            cell = cells[reader]
            if cell["type"] != "$dff" or port != "CLK":
                sys.exit(f"clock_enables: {reader} ({cell['type']}) reads the output of {name} on {port}")
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = gate["connections"]["CLK"]
            cell["connections"]["EN"] = [enable]
            registers += 1

    if not gates:
        sys.exit(f"clock_enables: no {GATE} in {source}")
    print(f"clock_enables: {len(gates)} clock gates, {registers} registers", file=sys.stderr)
    json.dump(design, open(target, "w"))


if __name__ == "__main__":
    main(*sys.argv[1:])
