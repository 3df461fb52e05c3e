#!/usr/bin/env python3
"""Share of SLVT cells and utilization of the whole strip, from both levels' DEFs."""

import argparse
import glob
import re
import sys

from checks_common import BANDS, CheckError, Report, ROOT, platform_dir
from check_floorplan import (InputError, PARTITION_MASTER, SRAM_MASTER, UTILIZATION,
                             area, box_of, read_def, read_lefs, row_box)

SLVT_LIMIT = 0.35
# The strip is read after routing too, where the clock trees and repair
# have added their cells, so it gets a wider band than the placed levels.
STRIP_BAND = 0.05
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def standard_cells(design):
    """Logic cells, without taps, fill and decap."""
    return [component["master"] for component in design["components"].values()
            if STANDARD_CELL.search(component["master"]) and not PHYSICAL.match(component["master"])]


def partition_figures(design, cells):
    rows = [row_box(row, design) for row in design["rows"]]
    if not rows:
        raise CheckError("the partition's DEF has no rows")
    core = (min(box[0] for box in rows), min(box[1] for box in rows), max(box[2] for box in rows), max(box[3] for box in rows))
    # Taps count as check_floorplan.py counts them, fill and decap do not.
    used = sum(area(box_of(component, cells)) for component in design["components"].values()
               if not re.match(r"(FILLER|DECAP)", component["master"]))
    return used, area(core)


def top_figures(design, cells):
    components = design["components"]
    boxes = {name: box_of(component, cells) for name, component in components.items()}
    partitions = sorted((name for name, component in components.items() if component["master"] == PARTITION_MASTER), key=lambda name: boxes[name][0])
    if len(partitions) != BANDS:
        raise CheckError(f"the top's DEF has {len(partitions)} instances of {PARTITION_MASTER}, not {BANDS}")

    # The center region lies between the fourth and fifth partition, less a channel on each side.
    west, east = partitions[: BANDS // 2], partitions[BANDS // 2:]
    channel = min(boxes[right][0] - boxes[left][2] for side in (west, east) for left, right in zip(side, side[1:]))
    center = (boxes[west[-1]][2] + channel, min(boxes[name][1] for name in partitions),
              boxes[east[0]][0] - channel, max(boxes[name][3] for name in partitions))
    macros = {name for name, component in components.items() if cells[component["master"]]["block"]}
    used = sum(area(boxes[name]) for name, component in components.items()
               if (name not in macros and not re.match(r"(FILLER|DECAP)", component["master"])) or component["master"] == SRAM_MASTER)
    return used, area(center)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--band-def", required=True, help="the partition's placed or routed DEF")
    parser.add_argument("--top-def", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--band-lef", default=str(ROOT / "build" / "brc_band" / "final" / "brc_band.lef"), help="the partition's abstract")
    parser.add_argument("--out", required=True, help="folder for the report")
    arguments = parser.parse_args()

    name = "slvt and utilization"
    report = Report(arguments.out, f"{name}: {arguments.band_def} and {arguments.top_def}")
    try:
        lefs = sorted(glob.glob(str(platform_dir() / "lef" / "*.lef"))) + [arguments.band_lef]
        sites, cells = read_lefs(lefs)
        band = read_def(arguments.band_def)
        top = read_def(arguments.top_def)
        band["sites"] = top["sites"] = sites

        # SLVT share, with every partition copy counted
        band_cells, top_cells = standard_cells(band), standard_cells(top)
        band_slvt = sum(master.endswith("_SL") for master in band_cells)
        top_slvt = sum(master.endswith("_SL") for master in top_cells)
        total = BANDS * len(band_cells) + len(top_cells)
        slvt = BANDS * band_slvt + top_slvt
        if total == 0:
            raise CheckError("the DEFs hold no standard cells")
        report.line(f"partition: {band_slvt} SLVT of {len(band_cells)} cells ({band_slvt / max(len(band_cells), 1):.1%}), "
                    f"top: {top_slvt} of {len(top_cells)} ({top_slvt / max(len(top_cells), 1):.1%})")
        report.item(slvt / total <= SLVT_LIMIT, f"SLVT share {slvt / total:.1%}: {slvt} of {total} cells over all nine pieces (at most {SLVT_LIMIT:.0%})")

        # Utilization of the strip: every partition's core and the top's center region
        band_used, band_core = partition_figures(band, cells)
        top_used, center = top_figures(top, cells)
        used, region = BANDS * band_used + top_used, BANDS * band_core + center
        target = (BANDS * band_core * UTILIZATION["brc_band"] + center * UTILIZATION["brc_top"]) / region
        report.line(f"partition {band_used:.1f} of {band_core:.1f} um2 ({band_used / band_core:.3f}), "
                    f"top {top_used:.1f} of {center:.1f} um2 ({top_used / center:.3f}) with its SRAMs")
        report.item(abs(used / region - target) <= STRIP_BAND,
                    f"strip utilization {used / region:.3f}: {used:.1f} of {region:.1f} um2 "
                    f"(target {target:.3f} by area, allowed {target - STRIP_BAND:.3f} to {target + STRIP_BAND:.3f})")
    except (CheckError, InputError) as error:
        return report.cannot_run(name, error)
    return report.finish(name, f"SLVT {slvt / total:.1%} of cells, strip utilization {used / region:.3f}")


if __name__ == "__main__":
    sys.exit(main())
