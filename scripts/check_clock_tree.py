#!/usr/bin/env python3
"""Insertion delay and skew of every functional clock over all its sinks, flat across both levels."""

import argparse
import fnmatch
import sys
from collections import defaultdict

from checks_common import CheckError, Report, flat_arguments, flat_session

# Limits by clock, in ps: insertion and skew
LIMITS = {"core_clk": (595.0, 100.0), "acq_clk": (350.0, 80.0), "band?_rx_clk": (350.0, 80.0)}
EXPECTED_CLOCKS = 10


def limits_of(clock):
    for pattern, limits in LIMITS.items():
        if fnmatch.fnmatchcase(clock, pattern):
            return limits
    raise CheckError(f"no limit is set for clock {clock}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_arguments(parser)
    arguments = parser.parse_args()

    name = "clock insertion and skew"
    report = Report(arguments.out, f"{name}: {arguments.top_netlist} with {arguments.band_netlist}, slow corner, func mode")
    try:
        lines, seconds = flat_session("clock_tree.tcl", arguments, "slow", "func", "propagated", "clocks_slow_func")
        report.line(f"timer session {seconds:.0f} s")
        sinks = defaultdict(list)
        for line in lines.read_text().splitlines():
            words = line.split()
            if words[0] in ("unreached", "shared"):
                raise CheckError(f"sink {words[1]} is {words[0]} ({' '.join(words[2:])})")
            if words[0] == "sink":
                sinks[words[1]].append((float(words[3]), words[2]))
        if len(sinks) != EXPECTED_CLOCKS:
            raise CheckError(f"found sinks of {len(sinks)} clocks, expected {EXPECTED_CLOCKS}: {' '.join(sorted(sinks))}")

        # Both figures are on late arrivals at SS with the SDC's derates.
        for clock, arrivals in sorted(sinks.items()):
            insertion_limit, skew_limit = limits_of(clock)
            earliest, latest = min(arrivals), max(arrivals)
            skew = latest[0] - earliest[0]
            report.item(latest[0] <= insertion_limit, f"{clock}: insertion {latest[0]:.1f} ps at {latest[1]} over {len(arrivals)} sinks (at most {insertion_limit:g})")
            report.item(skew <= skew_limit, f"{clock}: skew {skew:.1f} ps, earliest {earliest[0]:.1f} ps at {earliest[1]} (at most {skew_limit:g})")
        core = [arrival for arrival, _ in sinks["core_clk"]]
    except CheckError as error:
        return report.cannot_run(name, error)
    return report.finish(name, f"core_clk insertion {max(core):.1f} ps, skew {max(core) - min(core):.1f} ps")


if __name__ == "__main__":
    sys.exit(main())
