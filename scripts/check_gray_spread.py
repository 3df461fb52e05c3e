#!/usr/bin/env python3
"""Bit-to-bit arrival spread of every Gray pointer bus, flat across both levels at the slow corner."""

import argparse
import re
import sys
from collections import defaultdict

from checks_common import BANDS, CheckError, Report, flat_arguments, flat_session

SPREAD_LIMIT_PS = 150.0
# Eight elastic buffers and the output FIFO, each with a pointer bus each way
BUSES = 2 * BANDS + 2
FIRST_STAGE = re.compile(r"^(?P<bus>\S*gray\S*)\.stage1\[(?P<bit>\d+)\]\S*/D$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_arguments(parser)
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated",
                        help="ideal only for layouts without clock trees")
    arguments = parser.parse_args()

    name = "gray pointer spread"
    report = Report(arguments.out, f"{name}: {arguments.top_netlist} with {arguments.band_netlist}, slow corner, func mode, {arguments.clocks} clocks")
    try:
        lines, seconds = flat_session("gray_spread.tcl", arguments, "slow", "func", arguments.clocks, "gray_slow_func")
        report.line(f"timer session {seconds:.0f} s")
        buses = defaultdict(dict)
        for line in lines.read_text().splitlines():
            words = line.split()
            if words[0] == "unreached":
                raise CheckError(f"no arrival reaches {words[1]}")
            if words[0] != "arrival":
                continue
            match = FIRST_STAGE.match(words[1])
            if not match:
                raise CheckError(f"cannot tell the bus and bit of {words[1]}")
            buses[match["bus"]][int(match["bit"])] = (words[2], float(words[3]))
        if len(buses) != BUSES:
            raise CheckError(f"found {len(buses)} Gray buses, expected {BUSES}: {' '.join(sorted(buses))}")

        spreads = []
        for bus, bits in sorted(buses.items()):
            clocks = {clock for clock, _ in bits.values()}
            if len(bits) < 2 or sorted(bits) != list(range(len(bits))) or len(clocks) != 1:
                raise CheckError(f"{bus} has bits {sorted(bits)} launched by {' '.join(sorted(clocks))}")
            arrivals = [arrival for _, arrival in bits.values()]
            spread = max(arrivals) - min(arrivals)
            spreads.append(spread)
            report.item(spread <= SPREAD_LIMIT_PS, f"{bus}: {len(bits)} bits from {clocks.pop()}, arrivals "
                        f"{min(arrivals):.1f} to {max(arrivals):.1f} ps, spread {spread:.1f} ps (at most {SPREAD_LIMIT_PS:g})")
    except CheckError as error:
        return report.cannot_run(name, error)
    return report.finish(name, f"worst spread {max(spreads):.1f} ps over {len(spreads)} buses")


if __name__ == "__main__":
    sys.exit(main())
