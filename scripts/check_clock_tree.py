#!/usr/bin/env python3
"""Insertion delay and skew at SS with OCV of every functional clock over all its sinks, flat across both levels."""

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


class Tree:
    """Pins of the clock trees, each keyed by its name and transition, with the pin before it."""

    def __init__(self, lines):
        self.edges = {}
        self.parent = {}
        self.arrivals = {}
        self.sinks = defaultdict(list)
        self.detour = {}
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("unreached", "shared"):
                raise CheckError(f"sink or tree pin {words[1]} is {words[0]} ({' '.join(words[2:])})")
            if words[0] == "clock" and len(words) == 4:
                self.edges[words[1]] = {"rise": float(words[2]), "fall": float(words[3])}
            elif words[0] == "node" and len(words) == 7:
                key = (words[1], words[2])
                self.parent[key] = None if words[3] == "-" else (words[3], words[4])
                self.arrivals[key] = (float(words[5]), float(words[6]))
            elif words[0] == "sink" and len(words) == 5:
                self.sinks[words[1]].append((words[2], words[3]))
                if words[4] != "-":
                    self.detour[words[2], words[3]] = set(words[4].split(","))
            else:
                raise CheckError(f"unexpected line in the session's report: {line}")
        for key, parent in self.parent.items():
            if parent is not None and parent not in self.parent:
                raise CheckError(f"tree pin {key[0]} has no entry for the pin before it, {parent[0]}")
        self.roots = {}

    def root(self, key):
        path = []
        while key not in self.roots:
            path.append(key)
            parent = self.parent.get(key)
            if parent is None:
                if key not in self.parent:
                    raise CheckError(f"no arrivals for tree pin {key[0]}")
                self.roots[key] = key
                break
            key = parent
        for step in path:
            self.roots[step] = self.roots[key]
        return self.roots[key]

    def arrival(self, clock, key):
        """Late and early arrival in ps from the clock edge that starts the path."""
        root = self.root(key)
        edge = self.edges[clock][root[1]]
        late, early = self.arrivals[key]
        return late - edge, early - edge

    def chain(self, key):
        keys = []
        while key is not None:
            keys.append(key)
            key = self.parent[key]
        return keys

    def credit(self, clock, pin, one, other):
        """Common path pessimism at a shared pin, as the timer credits it: late
        minus early for the paths' transition there, or the smaller of the two
        where the paths pass the pin with opposite transitions."""
        spreads = [self.arrival(clock, (pin, transition)) for transition in {one, other}]
        return min(late - early for late, early in spreads)

    def common(self, clock, late_key, early_key):
        """The last pin that two sinks' paths share, and the credit there."""
        late_chain = {pin: transition for pin, transition in self.chain(late_key)}
        for pin, transition in self.chain(early_key):
            if pin in late_chain:
                self.early_path_holds(early_key, pin)
                return pin, self.credit(clock, pin, late_chain[pin], transition)
        raise CheckError(f"{late_key[0]} and {early_key[0]} share no pin")

    def early_path_holds(self, key, pin):
        """The timer meets the late path of one sink with the early path of the
        other, so the common pin must lie on that early path too."""
        if pin in self.detour.get(key, ()):
            raise CheckError(f"the early path of {key[0]} passes by the common pin {pin}")


def extremes(tree, clock, sinks):
    """The latest late arrival against the earliest early arrival, less the credit."""
    timed = [(key, *tree.arrival(clock, key)) for key in sinks]
    latest = max(timed, key=lambda entry: entry[1])
    earliest = min(timed, key=lambda entry: entry[2])
    earliest_late = min(timed, key=lambda entry: entry[1])
    pin, credit = tree.common(clock, latest[0], earliest[0]) if latest[0] != earliest[0] else (latest[0][0], latest[1] - latest[2])
    return {"latest": latest, "earliest": earliest, "earliest_late": earliest_late, "pin": pin, "credit": credit,
            "skew": latest[1] - earliest[2] - credit}


def worst_pair(tree, clock, sinks):
    """The largest late(A) - early(B) - credit(A, B) over every pair of sinks.

    Below each tree pin we keep the latest late and the earliest early
    arrival. At a pin where the tree branches, the worst pair that has it as
    common pin takes the latest sink below one branch against the earliest
    below another.
    """
    below = {}
    for key in sinks:
        late, early = tree.arrival(clock, key)
        below[key] = ((late, key), (early, key))
    nodes = {step for key in sinks for step in tree.chain(key)}
    depth = {key: len(tree.chain(key)) for key in nodes}

    # Bottom-up, each pin's figures into the pin before it
    branches = defaultdict(list)
    for key in sorted(nodes, key=lambda step: -depth[step]):
        parent = tree.parent[key]
        if parent is None:
            continue
        latest, earliest = below[key]
        branches[parent[0]].append((key[0], parent[1], latest, earliest))
        if parent in below:
            latest = max(latest, below[parent][0])
            earliest = min(earliest, below[parent][1])
        below[parent] = (latest, earliest)

    # Two candidates of each kind for each transition at the common pin
    worst = None
    for pin, entries in branches.items():
        lates, earlies = [], []
        for transition in ("rise", "fall"):
            own = [entry for entry in entries if entry[1] == transition]
            lates += sorted(own, key=lambda entry: entry[2], reverse=True)[:2]
            earlies += sorted(own, key=lambda entry: entry[3])[:2]
        for late_branch, late_transition, (late, late_sink), _ in lates:
            for early_branch, early_transition, _, (early, early_sink) in earlies:
                if late_branch == early_branch:
                    continue
                tree.early_path_holds(early_sink, pin)
                credit = tree.credit(clock, pin, late_transition, early_transition)
                skew = late - early - credit
                if worst is None or skew > worst["skew"]:
                    worst = {"skew": skew, "late": (late, late_sink), "early": (early, early_sink), "pin": pin, "credit": credit}
    return worst


def piece(pin):
    return pin.split("/")[0] if pin.startswith("u_band") else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_arguments(parser)
    arguments = parser.parse_args()

    name = "clock insertion and skew"
    report = Report(arguments.out, f"{name}: {arguments.top_netlist} with {arguments.band_netlist}, slow corner with OCV, func mode")
    try:
        lines, seconds = flat_session("clock_tree.tcl", arguments, "slow", "func", "propagated", "clocks_slow_func")
        report.line(f"timer session {seconds:.0f} s")
        tree = Tree(lines.read_text().splitlines())
        if len(tree.sinks) != EXPECTED_CLOCKS:
            raise CheckError(f"found sinks of {len(tree.sinks)} clocks, expected {EXPECTED_CLOCKS}: {' '.join(sorted(tree.sinks))}")

        # Insertion is the latest late arrival. Skew is the latest late
        # arrival less the earliest early one and the credit at their common
        # pin. The worst pair can read more where those two share a long
        # path, so it is held to the same limit.
        figures = {}
        for clock, sinks in sorted(tree.sinks.items()):
            insertion_limit, skew_limit = limits_of(clock)
            measure = extremes(tree, clock, sinks)
            latest, earliest, earliest_late = measure["latest"], measure["earliest"], measure["earliest_late"]
            if latest[1] > 0 and all(late == early for _, late, early in (latest, earliest)):
                raise CheckError(f"{clock}: early and late arrivals are equal, so the SDC sets no OCV derate")
            pair = worst_pair(tree, clock, sinks) if len(sinks) > 1 else None
            if pair is not None and pair["skew"] < measure["skew"] - 0.01:
                raise CheckError(f"{clock}: the worst pair reads {pair['skew']:.1f} ps, below the extreme sinks' {measure['skew']:.1f} ps")
            report.item(latest[1] <= insertion_limit,
                        f"{clock}: insertion {latest[1]:.1f} ps at {latest[0][0]} over {len(sinks)} sinks (at most {insertion_limit:g})")
            report.item(measure["skew"] <= skew_limit,
                        f"{clock}: skew {measure['skew']:.1f} ps, late {latest[1]:.1f} ps at {latest[0][0]} against early "
                        f"{earliest[2]:.1f} ps at {earliest[0][0]}, less {measure['credit']:.1f} ps at {measure['pin']} (at most {skew_limit:g})")
            if pair is not None:
                report.item(pair["skew"] <= skew_limit,
                            f"{clock}: worst pair {pair['skew']:.1f} ps, late {pair['late'][0]:.1f} ps at {pair['late'][1][0]} against early "
                            f"{pair['early'][0]:.1f} ps at {pair['early'][1][0]}, less {pair['credit']:.1f} ps at {pair['pin']} (at most {skew_limit:g})")
            report.line(f"      {clock}: late arrivals {earliest_late[1]:.1f} ps at {earliest_late[0][0]} ({piece(earliest_late[0][0])}) "
                        f"to {latest[1]:.1f} ps ({piece(latest[0][0])}), spread {latest[1] - earliest_late[1]:.1f} ps")
            figures[clock] = (latest[1], measure["skew"], pair["skew"] if pair else measure["skew"])
    except CheckError as error:
        return report.cannot_run(name, error)
    insertion, skew, worst = figures["core_clk"]
    return report.finish(name, f"core_clk insertion {insertion:.1f} ps, skew {skew:.1f} ps, worst pair {worst:.1f} ps")


if __name__ == "__main__":
    sys.exit(main())
