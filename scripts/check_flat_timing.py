#!/usr/bin/env python3
"""Setup and hold of both levels as one flat design, at the slow and fast corners in every mode."""

import argparse
import sys
from collections import defaultdict

from checks_common import CheckError, Report, flat_arguments, flat_session

CORNERS = ("slow", "fast")
MODES = ("func", "shift")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_arguments(parser)
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated",
                        help="ideal only for layouts without clock trees")
    arguments = parser.parse_args()

    name = "flat timing"
    report = Report(arguments.out, f"{name}: {arguments.top_netlist} with {arguments.band_netlist}, {arguments.clocks} clocks")
    worst = {"setup": float("inf"), "hold": float("inf")}
    try:
        for corner in CORNERS:
            for mode in MODES:
                lines, seconds = flat_session("flat_timing.tcl", arguments, corner, mode, arguments.clocks, f"timing_{corner}_{mode}")
                report.line(f"{corner} {mode}: timer session {seconds:.0f} s")
                groups = defaultdict(lambda: defaultdict(list))
                for line in lines.read_text().splitlines():
                    words = line.split()
                    if words[0] in worst:
                        groups[words[0]][words[1]].append((float(words[2]), words[3], words[4]))
                for check in worst:
                    if not groups[check]:
                        raise CheckError(f"the {corner} {mode} session reported no {check} paths; see its log")
                    for clock, paths in sorted(groups[check].items()):
                        slack, start, end = min(paths)
                        worst[check] = min(worst[check], slack)
                        report.item(slack >= 0, f"{corner} {mode} {check} {clock}: WNS {slack:.1f} ps, {start} to {end}")
    except CheckError as error:
        return report.cannot_run(name, error)
    return report.finish(name, f"worst setup slack {worst['setup']:.1f} ps, worst hold slack {worst['hold']:.1f} ps")


if __name__ == "__main__":
    sys.exit(main())
