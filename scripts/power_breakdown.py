#!/usr/bin/env python3
"""Splits the partition's power by unit, by kind of cell and by both, from a table of instance power."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SPLIT_COLUMN = "clock_pin_w"
UNITS = ["u_lane_rx", "u_elastic_buf", "u_lane_align", "u_tone_disc.u_cordic", "u_tone_disc", "u_derotator", "u_band_cfg"]
TOP_LEVEL = "top level"
UNASSIGNED = "unassigned"
# A unit takes a generated cell when at least this share of its loads is in it.
MAJORITY = 2 / 3

KINDS = ["register clock pins", "register data", "registers", "clock buffers and gates", "logic", "hold buffers",
         "tie cells", "fill and tap", "other"]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload\d|clock_tap_|\w*clk_port_buffer\d+$)")
HOLD_NAME = re.compile(r"^hold\d+$")
# Names that the layout flow and synthesis make up, which say nothing of the unit
GENERATED = re.compile(r"^(_\d+_|clkbuf_\S+|clkload\d+|clock_tap_\d+|\w+_port_buffer\d+|(rebuffer|split|load_slew|wire|"
                       r"max_cap|max_length|hold|input|output|remap|place|rsz|fanout|gain|buffer|clone|delay)\d+)$")
PHYSICAL = re.compile(r"^(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)")


class BreakdownError(Exception):
    """The breakdown cannot be made."""


def read_table(path):
    rows = []
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:6] != COLUMNS or header[6:] not in ([], [SPLIT_COLUMN]):
            raise BreakdownError(f"{path} does not start with the columns {' '.join(COLUMNS)} [{SPLIT_COLUMN}]")
        split = header[6:] == [SPLIT_COLUMN]
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise BreakdownError(f"{path} line {number} has {len(row)} fields, not {len(header)}")
            try:
                watts = [float(value) for value in row[2:6]]
                clock = float(row[6]) if split and row[6] else None
            except ValueError:
                raise BreakdownError(f"{path} line {number} holds a power that is not a number")
            rows.append({"instance": row[0], "cell": row[1], "internal": watts[0], "switching": watts[1],
                         "leakage": watts[2], "total": watts[3], "clock": clock})
    if not rows:
        raise BreakdownError(f"{path} lists no instance")
    return rows, split


def read_directions(lef_files):
    """{cell: {pin: direction}} from the kit's cell LEF."""
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
    if not directions:
        raise BreakdownError("the LEF files give no pin directions")
    return directions


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_netlist(path, directions):
    """(loads of each instance, clock pins' instances, output port nets) from a flat netlist."""
    text = Path(path).read_text()
    ports = set()
    for declaration in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
        if declaration[1]:
            high, low = int(declaration[2]), int(declaration[3])
            ports |= {f"{declaration[4]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        else:
            ports.add(declaration[4])
    driver, sinks, cells = {}, defaultdict(list), {}
    for statement in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, instance, body = statement[1], plain(statement[2]), statement[3]
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if cell not in directions:
            raise BreakdownError(f"the netlist uses {cell}, which the LEF files do not hold")
        cells[instance] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            net = plain(net.strip())
            if directions[cell].get(pin) == "output":
                driver[net] = instance
            else:
                sinks[net].append((instance, pin))
    if not cells:
        raise BreakdownError(f"{path} holds no cell instance")
    loads = defaultdict(list)
    for net, source in driver.items():
        loads[source] += [instance for instance, _ in sinks.get(net, [])]
        if net in ports:
            loads[source].append(None)
    clock_fed = {instance for net in driver for instance, pin in sinks.get(net, []) if pin == "CLK"}
    clock_sinks = {driver[net]: [(instance, pin) for instance, pin in sinks.get(net, [])] for net in driver}
    return cells, loads, clock_fed, clock_sinks


def unit_by_name(name):
    if PHYSICAL.match(name):
        return TOP_LEVEL
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None if GENERATED.match(name) else TOP_LEVEL


def assign_units(rows, netlist):
    """Each instance's unit: by its name, else by the units of what it drives."""
    units = {row["instance"]: unit_by_name(row["instance"]) for row in rows}
    if netlist:
        loads = netlist[1]
        changed = True
        while changed:
            changed = False
            for name, unit in units.items():
                if unit is not None:
                    continue
                known = [TOP_LEVEL if load is None else units.get(load) for load in loads.get(name, [])]
                known = [unit for unit in known if unit is not None]
                if not known:
                    continue
                best = max(set(known), key=known.count)
                if known.count(best) >= MAJORITY * len(known):
                    units[name] = best
                    changed = True
    return {name: unit or UNASSIGNED for name, unit in units.items()}


def clock_network(rows, netlist):
    """Cells whose every load is a clock pin or another such cell: tree buffers, clock muxes and the like."""
    found = {row["instance"] for row in rows if CLOCK_NAME.match(row["instance"])}
    if not netlist:
        return found
    cells, _, _, sinks = netlist
    candidates = [name for name, cell in cells.items() if not REGISTER.match(cell) and not CLOCK_GATE.match(cell)]
    changed = True
    while changed:
        changed = False
        for name in candidates:
            if name in found or not sinks.get(name):
                continue
            if all(pin == "CLK" or instance in found for instance, pin in sinks[name]):
                found.add(name)
                changed = True
    return found


def kind_of(row, clocks):
    cell, name = row["cell"], row["instance"]
    if FILL.match(cell):
        return "fill and tap"
    if TIE.match(cell):
        return "tie cells"
    if CLOCK_GATE.match(cell) or name in clocks:
        return "clock buffers and gates"
    if REGISTER.match(cell):
        return "registers"
    if HOLD_NAME.match(name):
        return "hold buffers"
    return "logic"


def split_ratios(path):
    """Clock-pin share of register internal power, by cell and over all, from a table with the split."""
    rows, split = read_table(path)
    if not split:
        raise BreakdownError(f"{path} has no {SPLIT_COLUMN} column, so it gives no split")
    by_cell = defaultdict(lambda: [0.0, 0.0])
    for row in rows:
        if REGISTER.match(row["cell"]) and row["clock"] is not None:
            by_cell[row["cell"]][0] += row["clock"]
            by_cell[row["cell"]][1] += row["internal"]
    clock, internal = (sum(values[index] for values in by_cell.values()) for index in (0, 1))
    if internal <= 0:
        raise BreakdownError(f"{path} gives no register internal power to take a split from")
    return {cell: clock / internal for cell, (clock, internal) in by_cell.items() if internal > 0}, clock / internal


def parts(row, kind, clock_share):
    """The row's power as (kind, internal, switching, leakage) parts."""
    if kind != "registers" or clock_share is None:
        return [(kind, row["internal"], row["switching"], row["leakage"])]
    clock = clock_share(row)
    return [("register clock pins", clock, 0.0, 0.0),
            ("register data", row["internal"] - clock, row["switching"], row["leakage"])]


def table_text(title, heading, groups, total):
    """An RST simple table of groups, largest first."""
    lines = [title, "-" * len(title), ""]
    rows = [[name, *(f"{value * 1e3:.3f}" for value in values), f"{100 * values[3] / total:.1f}"]
            for name, values in groups]
    header = [heading, "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    form = lambda cells: "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                                   for index, (cell, width) in enumerate(zip(cells, widths)))
    lines += [rule, form(header), rule, *map(form, rows), rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instance power table (instance, cell, internal_w, switching_w, leakage_w, total_w)")
    parser.add_argument("--split", help="a table of the same design with the register clock-pin split, for its ratios")
    parser.add_argument("--netlist", help="the design's flat netlist, to place generated cells by their loads")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for pin directions (with --netlist)")
    parser.add_argument("--out", required=True, help="stem of the .rst and .tsv files to write")
    arguments = parser.parse_args()

    try:
        rows, split = read_table(arguments.table)
        notes = []
        if split:
            clock_share = lambda row: row["clock"] if row["clock"] is not None else 0.0
            notes.append("Register internal power is split by the table's own clock-pin figures.")
        elif arguments.split:
            ratios, overall = split_ratios(arguments.split)
            clock_share = lambda row: row["internal"] * ratios.get(row["cell"], overall)
            notes.append(f"The table has no register clock-pin split. Its register internal power is split with the "
                         f"ratios of {arguments.split}, {100 * overall:.1f}% clock pin over all registers.")
        else:
            clock_share = None
            notes.append("The table has no register clock-pin split, and no --split table was given, "
                         "so registers are one kind.")

        netlist = None
        if arguments.netlist:
            if not arguments.lef:
                raise BreakdownError("--netlist needs --lef for the cells' pin directions")
            netlist = read_netlist(arguments.netlist, read_directions(arguments.lef))
            logical = {row["instance"] for row in rows if not FILL.match(row["cell"])}
            if missing := sorted(logical - netlist[0].keys()):
                raise BreakdownError(f"{len(missing)} instances of the table are not in {arguments.netlist}, "
                                     f"such as {missing[0]}")
        else:
            notes.append("No netlist was given, so cells with generated names are not placed in units.")

        units = assign_units(rows, netlist)
        clocks = clock_network(rows, netlist)
        by_unit, by_kind, by_both = (defaultdict(lambda: [0.0] * 4) for _ in range(3))
        for row in rows:
            for kind, internal, switching, leakage in parts(row, kind_of(row, clocks), clock_share):
                values = (internal, switching, leakage, internal + switching + leakage)
                for groups, key in ((by_unit, units[row["instance"]]), (by_kind, kind),
                                    (by_both, f"{units[row['instance']]} / {kind}")):
                    groups[key] = [old + new for old, new in zip(groups[key], values)]
        total = sum(row["total"] for row in rows)
        if total <= 0:
            raise BreakdownError(f"{arguments.table} sums to no power")
        counted = sum(values[3] for values in by_unit.values())
        if abs(counted - total) > 1e-6 * total + 1e-12:
            raise BreakdownError(f"the parts sum to {counted:.6g} W, not the table's total of {total:.6g} W")
        unit_order = [*UNITS, TOP_LEVEL, UNASSIGNED]
        unit_groups = sorted(by_unit.items(), key=lambda item: unit_order.index(item[0]))
        kind_groups = sorted(by_kind.items(), key=lambda item: KINDS.index(item[0]))
        largest = sorted(by_both.items(), key=lambda item: -item[1][3])[:10]

        text = "\n".join([f"Total {total * 1e3:.3f} mW over {len(rows)} instances of {arguments.table}.", "",
                          " ".join(notes), "",
                          table_text("By unit", "unit", unit_groups, total),
                          table_text("By kind", "kind", kind_groups, total),
                          table_text("Largest groups", "unit / kind", largest, total)])
        print(text)
        out = Path(arguments.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.with_suffix(".rst").write_text(text)
        with open(out.with_suffix(".tsv"), "w") as file:
            file.write("table\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\n")
            for name, groups in (("unit", unit_groups), ("kind", kind_groups), ("largest", largest)):
                for group, values in groups:
                    file.write("\t".join([name, group, *(f"{value * 1e3:.4f}" for value in values),
                                          f"{100 * values[3] / total:.2f}"]) + "\n")
    except (BreakdownError, OSError) as error:
        print(f"FAIL power breakdown: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
