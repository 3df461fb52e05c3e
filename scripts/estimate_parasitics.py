#!/usr/bin/env python3
"""Writes the estimated parasitics of a placed level as SPEF, for the flat checks before routing."""

import argparse
import sys
from pathlib import Path

from checks_common import CheckError, ROOT, existing, liberty_files, platform_dir, tcl_session


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["brc_band", "brc_top"])
    parser.add_argument("--odb", required=True, help="the router's database of the placed level")
    parser.add_argument("--spef", required=True, help="the SPEF file to write")
    parser.add_argument("--band-lib", default=str(ROOT / "build" / "brc_band" / "final" / "brc_band_slow.lib"),
                        help="at the top: the partition's slow timing view")
    arguments = parser.parse_args()

    spef = Path(arguments.spef).resolve()
    try:
        libraries = liberty_files("slow")
        if arguments.level == "brc_top":
            libraries.append(str(existing(arguments.band_lib, "partition view")))
        spef.parent.mkdir(parents=True, exist_ok=True)
        spef.unlink(missing_ok=True)
        seconds = tcl_session(ROOT / "scripts" / "estimate_parasitics.tcl", spef.with_suffix(".log"), {
            "ODB_FILE": str(existing(arguments.odb, "database")),
            "LIB_FILES": " ".join(libraries),
            "PLATFORM_DIR": str(platform_dir()),
            "SPEF_FILE": str(spef),
        })
        existing(spef, "estimated SPEF")
    except CheckError as error:
        print(f"FAIL estimated parasitics of {arguments.level}: {error}")
        return 2
    print(f"estimated parasitics of {arguments.level} in {spef} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
