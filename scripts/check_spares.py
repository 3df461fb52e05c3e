#!/usr/bin/env python3
"""Spare cells of a level: every planned spare present, placed and in its cluster, or every base spare where it was."""

import argparse
import math
import re
import sys
from collections import defaultdict

from checks_common import CheckError, Report
from check_floorplan import InputError, read_def

# A spare may sit this far from its cluster's center once legalized. The
# largest cluster is laid out in six rows of about 3 um, and no spare of
# our routed builds lay more than 3.7 um from its center.
CLUSTER_RADIUS_UM = 6.0
SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
OUTPUT_PINS = ("Y", "QN", "H", "L")


def read_plan(path):
    """Clusters and spares from the report of the spare step."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the spare report {path}: {error}")
    clusters, spares = {}, {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cluster" and len(words) == 6:
            clusters[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "spare" and len(words) == 6 and words[2] in clusters:
            spares[words[1]] = {"cluster": words[2], "master": words[3], "place": (float(words[4]), float(words[5])), "orient": None}
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if not spares:
        raise CheckError(f"{path} plans no spare cell")
    return clusters, spares


def base_spares(design, path):
    """Spares of a base layout, each with the place that it must keep."""
    spares = {}
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if name.startswith("spare_") and not match:
            raise CheckError(f"{path}: spare {name} has no cluster in its name")
        if match:
            spares[name] = {"cluster": match[1], "master": component["master"], "place": component["place"], "orient": component["orient"]}
    if not spares:
        raise CheckError(f"the base layout {path} has no spare cell")
    return spares


def tie_nets(design):
    ties = set()
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner != "PIN" and design["components"].get(owner, {}).get("master", "").startswith("TIE") and pin in ("H", "L"):
                ties.add(net)
    return ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="the level's name, for the report")
    parser.add_argument("def_file", metavar="DEF", help="the level's routed (or placed) DEF")
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--plan", help="the spare report of the level's global placement (spare_cells.txt)")
    reference.add_argument("--base", help="the routed DEF of the base layout, whose spares must keep their places")
    parser.add_argument("--out", required=True, help="folder for the report")
    arguments = parser.parse_args()

    name = f"spares of {arguments.level}"
    report = Report(arguments.out, f"{name}: {arguments.def_file} against {arguments.plan or arguments.base}")
    try:
        design = read_def(arguments.def_file)
        if arguments.plan:
            clusters, planned = read_plan(arguments.plan)
        else:
            clusters, planned = {}, base_spares(read_def(arguments.base), arguments.base)
        net_of = {(owner, pin): net for net, connections in design["nets"].items() for owner, pin in connections}
        ties = tie_nets(design)
    except (CheckError, InputError) as error:
        return report.cannot_run(name, error)

    by_cluster = defaultdict(list)
    for spare, plan in planned.items():
        by_cluster[plan["cluster"]].append(spare)

    totals = defaultdict(int)
    for cluster in sorted(by_cluster):
        faults, used, placed, tie_count = [], [], 0, 0
        for spare in sorted(by_cluster[cluster]):
            plan = planned[spare]
            component = design["components"].get(spare)
            if component is None:
                faults.append(f"{spare} missing")
                continue
            if component["master"] != plan["master"]:
                faults.append(f"{spare} is {component['master']}, not {plan['master']}")
            if component["place"] is None:
                faults.append(f"{spare} unplaced")
                continue
            x, y = component["place"]
            if arguments.plan:
                off = math.dist((x, y), clusters[cluster])
                if off > CLUSTER_RADIUS_UM:
                    faults.append(f"{spare} at ({x:.3f}, {y:.3f}), {off:.1f} um from its cluster")
            elif (x, y) != plan["place"] or component["orient"] != plan["orient"]:
                faults.append(f"{spare} at ({x:.3f}, {y:.3f}) {component['orient']}, not ({plan['place'][0]:.3f}, {plan['place'][1]:.3f}) {plan['orient']}")
            placed += 1

            # In use: a gate whose output has a load, a flop whose D left its tie
            if component["master"].startswith("TIE"):
                tie_count += 1
            elif component["master"].startswith("SDF"):
                data = net_of.get((spare, "D"))
                if data is None:
                    faults.append(f"{spare} has an open D")
                elif data not in ties:
                    used.append(spare)
            else:
                output = next((net_of[spare, pin] for pin in OUTPUT_PINS if (spare, pin) in net_of), None)
                if output and any(owner != spare for owner, _ in design["nets"][output]):
                    used.append(spare)

        spares = placed - tie_count
        left = spares - len(used)
        detail = f"cluster {cluster}: {placed} of {len(by_cluster[cluster])} placed ({tie_count} ties), {len(used)} used, {left} left"
        if arguments.plan:
            detail += f", center ({clusters[cluster][0]:.3f}, {clusters[cluster][1]:.3f})"
        if used:
            detail += "; used: " + " ".join(used)
        if faults:
            detail += "; " + "; ".join(faults[:6]) + (f"; and {len(faults) - 6} more" if len(faults) > 6 else "")
        report.item(not faults, detail)
        totals["planned"] += len(by_cluster[cluster])
        totals["placed"] += placed
        totals["used"] += len(used)
        totals["left"] += left

    extra = sorted(name for name in design["components"] if name.startswith("spare_") and name not in planned)
    if extra:
        report.line(f"note: {len(extra)} spare cells not in the reference, such as {extra[0]}")
    return report.finish(name, f"{totals['placed']} of {totals['planned']} spares placed in {len(by_cluster)} clusters, "
                               f"{totals['used']} used, {totals['left']} left")


if __name__ == "__main__":
    sys.exit(main())
