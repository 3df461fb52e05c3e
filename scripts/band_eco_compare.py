#!/usr/bin/env python3
"""Compares the partition's metal-only ECO with its routed base, net by net in the DEF and layer by layer in the GDS."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SECTION = r"^{0} \d+ ;\n(.*?)^END {0}$"


def section(text, name):
    found = re.search(SECTION.format(name), text, re.M | re.S)
    if not found:
        raise ValueError(f"no {name} section")
    return found[1]


def entries(body):
    """Entries of a DEF section by name, each as its text without the leading dash"""
    result = {}
    for chunk in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        chunk = chunk.strip()
        if not chunk.endswith(";"):
            raise ValueError(f"unparsed entry: {chunk[:80]}")
        result[chunk.split()[0]] = chunk[:-1].strip()
    return result


def via_layers(def_text, lef_text):
    """Routing and cut layers of each via, from the technology LEF and the DEF's own VIAS"""
    layers = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef_text, re.M | re.S):
        layers[name] = sorted(set(re.findall(r"^\s*LAYER (\S+)", body, re.M)))
    if re.search(r"^VIAS \d+ ;", def_text, re.M):
        for name, body in entries(section(def_text, "VIAS")).items():
            found = re.findall(r"\+ RECT (\S+)|\+ LAYERS (\S+) (\S+) (\S+)", body)
            layers[name] = sorted({layer for group in found for layer in group if layer})
    return layers


def components(text):
    result = {}
    for name, body in entries(section(text, "COMPONENTS")).items():
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        master = body.split()[1]
        result[name] = (master, place.groups() if place else None)
    return result


def wire_statements(body):
    """Each routing statement of a net, with '*' written out, as a tuple of tokens"""
    routed = body.split("+ ROUTED", 1)
    if len(routed) == 1:
        return Counter()
    wiring = re.split(r"\s\+\s(?:SHIELD|USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b", routed[1])[0]
    statements = Counter()
    for statement in re.split(r"\bNEW\b", wiring):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        expanded = []
        last = None
        point = []
        inside = False
        for token in tokens:
            if token == "(":
                inside = True
                point = []
            elif token == ")":
                inside = False
                if last is not None and len(point) >= 2:
                    point = [last[i] if point[i] == "*" else point[i] for i in range(2)] + point[2:]
                if len(point) >= 2 and "*" not in point[:2]:
                    last = point[:2]
                expanded.append("(" + " ".join(point) + ")")
            elif inside:
                point.append(token)
            else:
                expanded.append(token)
        if expanded:
            statements[tuple(expanded)] += 1
    return statements


def statement_layers(statement, vias):
    layers = {statement[0]}
    for token in statement[1:]:
        if token in vias:
            layers.update(vias[token])
    return layers


def connections(body):
    header = body.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", header))


def compare_def(base_text, eco_text, vias):
    report = {}
    base_cells = components(base_text)
    eco_cells = components(eco_text)
    report["cells_added"] = sorted(set(eco_cells) - set(base_cells))
    report["cells_removed"] = sorted(set(base_cells) - set(eco_cells))
    common = set(base_cells) & set(eco_cells)
    report["cells_resized"] = sorted(name for name in common if base_cells[name][0] != eco_cells[name][0])
    report["cells_moved"] = sorted(name for name in common if base_cells[name][1] != eco_cells[name][1])

    base_pins = entries(section(base_text, "PINS"))
    eco_pins = entries(section(eco_text, "PINS"))
    report["pins_changed"] = sorted(name for name in set(base_pins) | set(eco_pins)
                                    if base_pins.get(name) != eco_pins.get(name))
    base_special = entries(section(base_text, "SPECIALNETS"))
    eco_special = entries(section(eco_text, "SPECIALNETS"))
    report["special_nets_changed"] = sorted(name for name in set(base_special) | set(eco_special)
                                            if base_special.get(name) != eco_special.get(name))
    for key in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
        pattern = rf"^{key} .*$"
        if re.findall(pattern, base_text, re.M) != re.findall(pattern, eco_text, re.M):
            report.setdefault("outline_changed", []).append(key)

    base_nets = entries(section(base_text, "NETS"))
    eco_nets = entries(section(eco_text, "NETS"))
    report["nets_added"] = sorted(set(eco_nets) - set(base_nets))
    report["nets_removed"] = sorted(set(base_nets) - set(eco_nets))
    reconnected = []
    rerouted = {}
    for name in sorted(set(base_nets) | set(eco_nets)):
        base = base_nets.get(name, "")
        eco = eco_nets.get(name, "")
        if connections(base) != connections(eco):
            reconnected.append(name)
        old = wire_statements(base)
        new = wire_statements(eco)
        if old != new:
            layers = set()
            for statement in (old - new) + (new - old):
                layers |= statement_layers(statement, vias)
            rerouted[name] = layers
    report["nets_reconnected"] = reconnected
    report["nets_rerouted"] = rerouted
    return report


def layer_names(lyp_path):
    names = {}
    if lyp_path:
        text = Path(lyp_path).read_text()
        for layer, datatype, label in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", text):
            names[(int(layer), int(datatype))] = " ".join(label.split())
    return names


def compare_gds(base_path, eco_path, names):
    """Area of the XOR of each layer, flattened from the top cell, in square microns"""
    import klayout.db as db

    layouts = []
    for path in (base_path, eco_path):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    result = {}
    for layer, datatype in sorted(pairs):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        dbu = layouts[0].dbu
        label = names.get((layer, datatype), "")
        result[(layer, datatype)] = (label, difference.count(), difference.area() * dbu * dbu,
                                     regions[0].count(), regions[1].count())
    return result


def layer_order(name):
    found = re.fullmatch(r"([MV])(\d+)", name)
    if not found:
        return (2, 0, name)
    number = int(found[2])
    return (0, 2 * number, name) if found[1] == "M" else (0, 2 * number + 1, name)


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--touched", required=True, help="nets that the edits touched, one a line")
    parser.add_argument("--edits", required=True, help="the edits as the ECO session applied them")
    parser.add_argument("--base-gds")
    parser.add_argument("--eco-gds")
    parser.add_argument("--layer-names", help="the platform's KLayout layer properties")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    base_text = Path(arguments.base_def).read_text()
    eco_text = Path(arguments.eco_def).read_text()
    vias = via_layers(eco_text, Path(arguments.tech_lef).read_text())
    vias.update({name: layers for name, layers in via_layers(base_text, "").items() if name not in vias})
    touched = set(read_list(arguments.touched))
    edits = read_list(arguments.edits)
    result = compare_def(base_text, eco_text, vias)

    faults = []
    lines = ["Metal-only ECO of brc_band against its routed base", ""]
    lines.append(f"base {arguments.base_def}")
    lines.append(f"eco  {arguments.eco_def}")
    lines += ["", f"edits: {len(edits)}"] + [f"  {edit}" for edit in edits]

    lines += ["", "cells and outline"]
    for key in ("cells_added", "cells_removed", "cells_moved", "cells_resized", "pins_changed",
                "special_nets_changed", "outline_changed", "nets_added", "nets_removed"):
        names = result.get(key, [])
        lines.append(f"  {key}: {len(names)}" + (f" ({', '.join(names[:20])})" if names else ""))
        if names and key != "nets_added":
            faults.append(f"{key}: {len(names)}")

    rerouted = result["nets_rerouted"]
    reconnected = set(result["nets_reconnected"])
    lines += ["", f"nets touched by the edits: {len(touched)}",
              f"nets whose pins changed: {len(reconnected)}",
              f"nets whose wires changed: {len(rerouted)}"]
    for name in sorted(rerouted):
        mark = "" if name in touched else "  NOT TOUCHED"
        lines.append(f"  {name}: {' '.join(sorted(rerouted[name]))}{mark}")
    stray = sorted(set(rerouted) - touched)
    if stray:
        faults.append(f"wires of {len(stray)} untouched nets changed")
    if reconnected - touched:
        faults.append(f"pins of {len(reconnected - touched)} nets changed outside the edits")
    unrouted = sorted(touched - set(rerouted))
    if unrouted:
        lines.append(f"touched nets whose wires came back unchanged: {' '.join(unrouted)}")

    by_layer = {}
    for name, names in rerouted.items():
        for layer in names:
            by_layer.setdefault(layer, []).append(name)
    lines += ["", "layers of the changed wires and vias in the DEF (a via counts on its cut and both metals)"]
    for layer in sorted(by_layer, key=layer_order):
        lines.append(f"  {layer}: {len(by_layer[layer])} nets")

    masks = []
    if arguments.base_gds and arguments.eco_gds:
        names = layer_names(arguments.layer_names)
        gds = compare_gds(arguments.base_gds, arguments.eco_gds, names)
        lines += ["", "layers of the GDS (layer/datatype, shapes that differ, area that differs in um2)"]
        for (layer, datatype), (label, count, area, base_count, eco_count) in gds.items():
            state = "changed" if count else "same"
            lines.append(f"  {layer}/{datatype} {label or '?'}: {state}, {count} shapes, {area:.4f} um2"
                         f" (base {base_count}, eco {eco_count})")
        for (layer, datatype), (label, count, area, base_count, eco_count) in gds.items():
            words = label.split()
            if datatype != 0 or not words or not re.fullmatch(r"[MV]\d+", words[0]):
                if count:
                    reason = "a base or pin layer, which the change must keep"
                    masks.append((label or f"{layer}/{datatype}", True, reason))
                    faults.append(f"GDS layer {layer}/{datatype} {label} changed")
                continue
            nets = sorted(by_layer.get(words[0], []))
            if count:
                reason = f"wires or vias of {len(nets)} rerouted nets" if nets else "no rerouted net has a shape here"
                if not nets:
                    faults.append(f"mask {words[0]} changed with no rerouted net on it")
            elif nets:
                reason = f"{len(nets)} rerouted nets have shapes here, all inside existing metal (via landings on pins)"
            else:
                reason = "no rerouted net has a shape here"
            masks.append((words[0], bool(count), reason))
        lines += ["", "masks of the metal stack"]
        for mask, changed, reason in sorted(masks, key=lambda row: layer_order(row[0])):
            lines.append(f"  {mask}: {'changed' if changed else 'same'}, {reason}")

    lines += ["", "faults: " + ("none" if not faults else str(len(faults)))] + [f"  {fault}" for fault in faults]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    changed_masks = [mask for mask, changed, reason in sorted(masks, key=lambda row: layer_order(row[0])) if changed]
    counts = ", ".join(str(len(result[key])) for key in ("cells_added", "cells_removed", "cells_moved", "cells_resized"))
    summary = [f"cells added, removed, moved, resized: {counts}",
               f"nets rerouted: {len(rerouted)} of {len(touched)} touched, {len(stray)} untouched",
               "masks changed: " + " ".join(changed_masks)]
    print("\n".join(summary + lines[-len(faults) - 1:]))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"band_eco_compare: {error}", file=sys.stderr)
        sys.exit(2)
