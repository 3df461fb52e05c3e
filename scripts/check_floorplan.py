#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the specification
UTILIZATION = {"brc_band": 0.58, "brc_top": 0.52}
TOP_LAYER = {"brc_band": "M5", "brc_top": "M7"}
SCAN_CHAINS = 8
CHANNEL_MAX_UM = 12.0
PARTITIONS = 8
SRAMS = 4

# Our own margins on those targets
# The outline is frozen, so the placed figure may move only by what a
# synthesis or placement run changes, one point either way.
UTILIZATION_BAND = 0.01
SOUTH_MARGIN_MIN_UM = 2.0
SRAM_NORTH_UM = 15.0
CHAIN_BALANCE = 0.10

PARTITION_MASTER = "brc_band"
SRAM_MASTER = "fakeregfile_64x64"
REPEATER = re.compile(r"(BUF|HB|INV)\w*_ASAP7")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7")
LOCKUP = re.compile(r"DLL\w*_ASAP7")
# Flops with an asynchronous set or reset have no scan twin in the kit, so
# the reset synchronizers stay plain.
PLAIN_FLOP = re.compile(r"DFF(?!ASR)\w*_ASAP7")


class InputError(Exception):
    pass


# LEF: sites and cell sizes
def read_lefs(paths):
    sites, cells = {}, {}
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        for kind, name, body in re.findall(r"^(SITE|MACRO)\s+(\S+)(.*?)^END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise InputError(f"{path}: {kind} {name} has no SIZE")
            dimensions = (float(size[1]), float(size[2]))
            if kind == "SITE":
                sites[name] = dimensions
            else:
                block = re.search(r"\bCLASS\s+BLOCK\b", body) is not None
                cells[name] = {"size": dimensions, "block": block}
    return sites, cells


# DEF: outline, rows, components, pins and nets
def read_def(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    text = text.replace("\\", "")

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units[1])
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    design = {
        "die": (min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners), max(y for _, y in corners)),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "layers": set(),
    }

    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x or 0) / scale, int(step_y or 0) / scale))

    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        design["components"][words[0]] = {
            "master": words[1],
            "place": (int(placed[2]) / scale, int(placed[3]) / scale) if placed else None,
            "orient": placed[4] if placed else None,
        }

    for statement in section(text, "PINS", path):
        name = statement.split()[0]
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        design["pins"][name] = {
            "net": net[1] if net else None,
            "layer": layer[1] if layer else None,
            "box": pin_box(layer, placed, scale) if layer and placed else None,
        }

    for statement in section(text, "NETS", path):
        name = statement.split()[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return design


def section(text, keyword, path):
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;(.*?)^\s*END\s+{keyword}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no {keyword} section")
    parts = [part.strip() for part in match[2].split(";") if part.strip()]
    statements = [part[1:].strip() for part in parts if part.startswith("-") and len(part[1:].split()) >= (2 if keyword == "COMPONENTS" else 1)]
    if len(statements) != len(parts) or len(statements) != int(match[1]):
        raise InputError(f"{path}: {keyword} declares {match[1]} entries, and {len(statements)} of {len(parts)} statements could be read")
    return statements


def pin_box(layer, placed, scale):
    x0, y0, x1, y1 = (int(layer[index]) / scale for index in range(2, 6))
    turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
    if placed[4] not in turns:
        raise InputError(f"unknown pin orientation {placed[4]}")
    turn = turns[placed[4]]
    points = [(turn[0] * x + turn[1] * y, turn[2] * x + turn[3] * y) for x in (x0, x1) for y in (y0, y1)]
    origin_x, origin_y = int(placed[2]) / scale, int(placed[3]) / scale
    return (origin_x + min(x for x, _ in points), origin_y + min(y for _, y in points),
            origin_x + max(x for x, _ in points), origin_y + max(y for _, y in points))


# Flow settings
def read_settings(config_path, strip_path):
    settings = {}
    for path, pattern in ((config_path, r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$"),
                          (strip_path, r"^\s*set\s+::(\w+)\s+(\S+)\s*$")):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read settings {path}: {error}")
        for name, value in re.findall(pattern, text, re.M):
            settings[name] = value
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise InputError(f"the flow's settings give no number for {name}")


# Geometry
def box_of(component, cells):
    cell = cells.get(component["master"])
    if cell is None:
        raise InputError(f"no LEF gives the size of {component['master']}")
    width, height = cell["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlaps(one, other):
    return one[0] < other[2] - 1e-6 and other[0] < one[2] - 1e-6 and one[1] < other[3] - 1e-6 and other[1] < one[3] - 1e-6


def side(box, die):
    tolerance = 0.001
    edges = {"south": abs(box[1] - die[1]) < tolerance, "north": abs(box[3] - die[3]) < tolerance,
             "west": abs(box[0] - die[0]) < tolerance, "east": abs(box[2] - die[2]) < tolerance}
    return next((edge for edge, touches in edges.items() if touches), "inside")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else 99


# Scan chains
class Netlist:
    def __init__(self, design):
        self.components = design["components"]
        self.nets = design["nets"]
        self.net_of = {}
        for net, connections in self.nets.items():
            for owner, pin in connections:
                self.net_of[owner, pin] = net

    def successors(self, net):
        """Chain elements that a net feeds, through repeaters."""
        found, waiting, seen = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.nets.get(current, []):
                master = "" if owner == "PIN" else self.components.get(owner, {}).get("master", "")
                if owner == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", pin))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", owner))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("lockup", owner))
                elif master == PARTITION_MASTER and pin.startswith("scan_in"):
                    found.append(("partition", f"{owner}/{pin}"))
                elif REPEATER.match(master) and pin == "A" and (owner, "Y") in self.net_of:
                    waiting.append(self.net_of[owner, "Y"])
        return found

    def walk(self, net):
        """The flops of one segment and where it ends: a port, a partition pin, or a fault."""
        flops, last = [], None
        while True:
            following = self.successors(net)
            if len(following) != 1:
                return flops, last, f"forks to {len(following)} places" if following else "ends nowhere"
            kind, name = following[0]
            if kind in ("port", "partition"):
                return flops, last, name
            if name in flops:
                return flops, last, "runs in a loop"
            output = "QN" if kind == "flop" else "Q"
            if kind == "flop":
                flops.append(name)
            last = kind
            net = self.net_of.get((name, output))
            if net is None:
                return flops, last, f"stops at {name}, whose {output} drives nothing"


# Checks
class Report:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def item(self, name, passed, detail):
        self.count += 1
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")


def check_settings(level, settings, report):
    layer = settings.get("MAX_ROUTING_LAYER")
    report.item("settings", layer == TOP_LAYER[level], f"MAX_ROUTING_LAYER is {layer} (target {TOP_LAYER[level]})")
    chains = number(settings, "SCAN_CHAINS")
    report.item("settings", chains == SCAN_CHAINS, f"SCAN_CHAINS is {chains:g} (target {SCAN_CHAINS})")
    for name, target in (("partition_utilization", UTILIZATION["brc_band"]), ("top_utilization", UTILIZATION["brc_top"])):
        value = number(settings, name)
        report.item("settings", abs(value - target) < 1e-9, f"{name} is {value:g} (target {target:g})")
    channel = number(settings, "channel")
    report.item("settings", 0 < channel <= CHANNEL_MAX_UM, f"channel is {channel:g} um (at most {CHANNEL_MAX_UM:g})")
    margin = number(settings, "south_margin")
    report.item("settings", margin >= SOUTH_MARGIN_MIN_UM, f"south_margin is {margin:g} um (at least {SOUTH_MARGIN_MIN_UM:g})")
    for name, target in (("PARTITION_UTILIZATION", UTILIZATION["brc_band"]), ("TOP_UTILIZATION", UTILIZATION["brc_top"])):
        if name in settings:
            value = number(settings, name)
            report.item("settings", abs(value - target) < 1e-9, f"{name} is {value:g} (target {target:g})")


def check_utilization(name, used, region, target, report):
    value = used / region
    low, high = target - UTILIZATION_BAND, target + UTILIZATION_BAND
    report.item("utilization", low <= value <= high,
                f"{name}: {used:.1f} of {region:.1f} um2 is {value:.3f} (target {target:.2f}, allowed {low:.2f} to {high:.2f})")


def check_layers(level, design, report):
    limit = layer_number(TOP_LAYER[level])
    high = sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"] and layer_number(pin["layer"]) > limit})
    high += sorted({layer for layer in design["layers"] if layer_number(layer) > limit})
    report.item("layers", not high, f"no pin or signal wire above {TOP_LAYER[level]}" if not high else f"above {TOP_LAYER[level]}: {', '.join(high)}")


def check_cells_placed(design, report):
    unplaced = [name for name, component in design["components"].items() if component["place"] is None]
    report.item("placed", not unplaced, f"{len(design['components'])} components placed" if not unplaced
                else f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
    if unplaced:
        raise InputError("the DEF is not placed")


def check_full_scan(netlist, chained, report):
    scan_flops = {name for name, component in netlist.components.items() if SCAN_FLOP.match(component["master"])}
    plain = sorted(name for name, component in netlist.components.items() if PLAIN_FLOP.match(component["master"]))
    report.item("scan", not plain, "every flop without asynchronous set or reset is a scan flop" if not plain
                else f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    missing = sorted(scan_flops - chained)
    report.item("scan", not missing, f"all {len(scan_flops)} scan flops are on a chain" if not missing
                else f"{len(missing)} scan flops are on no chain, such as {missing[0]}")


def check_balance(lengths, report):
    if not lengths:
        return
    mean = sum(lengths) / len(lengths)
    balanced = mean > 0 and all(abs(length - mean) <= CHAIN_BALANCE * mean for length in lengths)
    report.item("scan", balanced, f"segment lengths {min(lengths)} to {max(lengths)} flops (within {CHAIN_BALANCE:.0%} of the mean {mean:.0f})")


def check_partition(design, cells, report):
    die = design["die"]
    rows = [row_box(row, design) for row in design["rows"]]
    if not rows:
        raise InputError("the DEF has no rows")
    core = (min(box[0] for box in rows), min(box[1] for box in rows), max(box[2] for box in rows), max(box[3] for box in rows))

    boxes = {name: box_of(component, cells) for name, component in design["components"].items()}
    counted = [name for name, component in design["components"].items() if not re.match(r"(FILLER|DECAP)", component["master"])]
    check_utilization("partition core", sum(area(boxes[name]) for name in counted), area(core), UTILIZATION["brc_band"], report)

    outside = [name for name, box in boxes.items() if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report.item("keep-outs", not outside, "every cell lies in the core" if not outside else f"{len(outside)} cells leave the core, such as {outside[0]}")

    wrong = []
    for name, pin in sorted(design["pins"].items()):
        lane = re.match(r"(lane_|rx_)", name) is not None
        wanted = ("south", "M5") if lane else ("east", "M4")
        found = (side(pin["box"], die) if pin["box"] else "unplaced", pin["layer"])
        if found != wanted:
            wrong.append(f"{name} {found[0]} {found[1]}")
    report.item("pin sides", not wrong, "lane pins south on M5, the rest east on M4" if not wrong
                else f"{len(wrong)} pins off their side: {', '.join(wrong[:4])}")

    netlist = Netlist(design)
    chained, lengths = set(), []
    for chain in range(SCAN_CHAINS):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        flops, last, end = netlist.walk(net) if net else ([], None, f"nowhere, as scan_in[{chain}] has no net")
        good = end == f"scan_out[{chain}]" and last == "lockup" and flops
        report.item("scan", good, f"chain {chain}: {len(flops)} flops, ends at {end}" + ("" if last == "lockup" else ", with no lockup latch"))
        chained.update(flops)
        lengths.append(len(flops))
    check_balance(lengths, report)
    check_full_scan(netlist, chained, report)


def row_box(row, design):
    site, x, y, count_x, count_y, step_x, step_y = row
    if site not in design["sites"]:
        raise InputError(f"no LEF gives the size of site {site}")
    width, height = design["sites"][site]
    return (x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height)


def check_top(design, cells, report):
    die = design["die"]
    components = design["components"]
    boxes = {name: box_of(component, cells) for name, component in components.items()}

    partitions = sorted((name for name, component in components.items() if component["master"] == PARTITION_MASTER), key=lambda name: boxes[name][0])
    srams = sorted((name for name, component in components.items() if component["master"] == SRAM_MASTER), key=lambda name: boxes[name][0])
    report.item("macros", len(partitions) == PARTITIONS and len(srams) == SRAMS, f"{len(partitions)} partitions and {len(srams)} SRAMs")
    if len(partitions) != PARTITIONS:
        raise InputError(f"expected {PARTITIONS} instances of {PARTITION_MASTER}")

    # Partitions in band order, the west four R0 and the east four MY
    order = [f"u_band{index}" for index in range(PARTITIONS)]
    report.item("orientation", partitions == order, "partitions west to east: " + " ".join(partitions))
    wanted = ["N"] * (PARTITIONS // 2) + ["FN"] * (PARTITIONS // 2)
    found = [components[name]["orient"] for name in partitions]
    report.item("orientation", found == wanted, f"partitions {' '.join(found)} (west four N, that is R0, east four FN, that is MY)")

    # Channels, margins and the center region
    west, east = partitions[: PARTITIONS // 2], partitions[PARTITIONS // 2:]
    gaps = [boxes[right][0] - boxes[left][2] for side_list in (west, east) for left, right in zip(side_list, side_list[1:])]
    report.item("keep-outs", all(0 < gap <= CHANNEL_MAX_UM for gap in gaps), f"channels {min(gaps):.3f} to {max(gaps):.3f} um (above 0, at most {CHANNEL_MAX_UM:g})")
    channel = min(gaps)
    bottoms = {round(boxes[name][1], 3) for name in partitions}
    tops = {round(boxes[name][3], 3) for name in partitions}
    margin = min(bottoms) - die[1]
    report.item("keep-outs", len(bottoms) == 1 and margin >= SOUTH_MARGIN_MIN_UM,
                f"partitions in one row, {margin:.3f} um above the south edge (at least {SOUTH_MARGIN_MIN_UM:g} for the lane port buffers)")
    center = (boxes[west[-1]][2] + channel, min(bottoms), boxes[east[0]][0] - channel, max(tops))
    report.item("keep-outs", center[2] - center[0] > 0, f"center region {center[0]:.3f} to {center[2]:.3f} um, {center[2] - center[0]:.3f} um wide")

    macros = [name for name in components if cells[components[name]["master"]]["block"]]
    intruders = [name for name in components if name not in macros and any(overlaps(boxes[name], boxes[macro]) for macro in macros)]
    report.item("keep-outs", not intruders, "no cell on a partition or SRAM" if not intruders else f"{len(intruders)} cells on a macro, such as {intruders[0]}")

    # Utilization over the center region
    own = [name for name in components if name not in macros and not re.match(r"(FILLER|DECAP)", components[name]["master"])]
    used = sum(area(boxes[name]) for name in own) + sum(area(boxes[name]) for name in srams)
    check_utilization("center region", used, area(center), UTILIZATION["brc_top"], report)

    # SRAMs as two facing pairs near the north edge of the center region
    inside = all(center[0] <= boxes[name][0] and boxes[name][2] <= center[2] for name in srams)
    found = [components[name]["orient"] for name in srams]
    report.item("orientation", inside and found == ["FN", "N"] * (SRAMS // 2),
                f"SRAMs {' '.join(found)} west to east (pairs FN and N, that is MY and R0, in the center region)")
    below = [center[3] - boxes[name][3] for name in srams]
    report.item("orientation", bool(srams) and max(below) <= SRAM_NORTH_UM,
                f"SRAM north edges {min(below, default=0):.3f} to {max(below, default=0):.3f} um below the center region's north edge (at most {SRAM_NORTH_UM:g})")

    # Pins: lanes under their partitions, the rest at the north center
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        band = re.match(r"band(\d)_", name)
        box = pin["box"]
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        middle = (box[0] + box[2]) / 2
        if band:
            under = boxes[f"u_band{band[1]}"]
            if side(box, die) != "south" or not under[0] <= middle <= under[2]:
                wrong.append(f"{name} {side(box, die)} at {middle:.3f}")
        elif side(box, die) != "north" or not center[0] <= middle <= center[2]:
            wrong.append(f"{name} {side(box, die)} at {middle:.3f}")
    report.item("pin sides", not wrong, "lane ports under their partitions, the rest at the north center" if not wrong
                else f"{len(wrong)} ports off their place: {', '.join(wrong[:4])}")

    # Chains: the top's segment, then every partition in band order
    netlist = Netlist(design)
    chained, lengths = set(), []
    for chain in range(SCAN_CHAINS):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        flops, last, end = netlist.walk(net) if net else ([], None, f"nowhere, as scan_in[{chain}] has no net")
        hops = [end]
        for index in range(PARTITIONS):
            if hops[-1] != f"u_band{index}/scan_in[{chain}]":
                break
            out = netlist.net_of.get((f"u_band{index}", f"scan_out[{chain}]"))
            extra, _, following = netlist.walk(out) if out else ([], None, "nothing")
            flops += extra
            hops.append(following)
        good = hops[-1] == f"scan_out[{chain}]" and len(hops) == PARTITIONS + 1 and last == "lockup"
        report.item("scan", good, f"chain {chain}: {len(flops)} top flops, then {' '.join(hop.split('/')[0] for hop in hops)}"
                    + ("" if last == "lockup" else ", with no lockup latch after the top's segment"))
        chained.update(flops)
        lengths.append(len(flops))
    check_balance(lengths, report)
    check_full_scan(netlist, chained, report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(UTILIZATION))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--config", help="the level's flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--strip", default=str(ROOT / "flow" / "strip.tcl"), help="the strip's shared sizes")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's, and the partition's abstract at the top)")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            print("ERROR FLOW_HOME is not set, so the kit's LEF files are not found; give --lef", file=sys.stderr)
            return 2
        lefs = sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/*.lef"))
        if arguments.level == "brc_top":
            lefs.append(str(ROOT / "build" / "brc_band" / "final" / "brc_band.lef"))
    config = arguments.config or str(ROOT / "flow" / arguments.level / "config.mk")

    report = Report()
    try:
        sites, cells = read_lefs(lefs)
        design = read_def(arguments.def_file)
        design["sites"] = sites
        settings = read_settings(config, arguments.strip)
        check_settings(arguments.level, settings, report)
        check_cells_placed(design, report)
        check_layers(arguments.level, design, report)
        (check_partition if arguments.level == "brc_band" else check_top)(design, cells, report)
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    print(f"floorplan check of {arguments.level}: {report.count - report.failed} of {report.count} passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
