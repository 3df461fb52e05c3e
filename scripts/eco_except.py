#!/usr/bin/env python3
"""Prints the except list of the changed top's [frozen] table from the ECO's report, for signoff/brc_top_eco.toml."""

import argparse
import re
import sys
from pathlib import Path

# The ECO's new registers, by the RTL's names
NEW_REGISTERS = ['u_cfg_port.align_loss_count*', 'u_cfg_port.status_sticky[5]$_SDFF_PP0_']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="eco_patch.txt of the ECO stage")
    arguments = parser.parse_args()

    path = Path(arguments.report)
    if not path.is_file():
        print(f"eco_except: no report {path}", file=sys.stderr)
        return 2
    text = path.read_text()
    count = re.search(r"^cells removed as dead: (\d+)$", text, re.M)
    removed = re.findall(r"^  removed (\S+)$", text, re.M)
    if not count or int(count[1]) != len(removed) or not removed:
        print(f"eco_except: {path} lists {len(removed)} removed cells against its count line", file=sys.stderr)
        return 2
    names = NEW_REGISTERS + sorted(removed, key=lambda name: (not name.startswith("_"), name))
    quoted = [f'"{name}"' for name in names]
    lines = [", ".join(quoted[:2]) + ","]
    for start in range(2, len(quoted), 6):
        lines.append(", ".join(quoted[start:start + 6]) + ",")
    lines[-1] = lines[-1].rstrip(",")
    print("except = [")
    print("\n".join("  " + line for line in lines))
    print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
