#!/usr/bin/env python3
"""The partition's abstract against the pin list that the top was built with."""

import argparse
import re
import sys
from pathlib import Path

from checks_common import CheckError, Report, ROOT

REFERENCE = ROOT / "tests" / "cases" / "abstract" / "brc_band.pins"


def read_lef(path):
    """Size and pins of the one MACRO in a LEF, as lines that compare exactly."""
    text = Path(path).read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise CheckError(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise CheckError(f"{path} has no SIZE")
    lines = [f"MACRO {macros[0]}", f"SIZE {float(size[1]):.4f} {float(size[2]):.4f}"]
    pins = list(re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S))
    if not pins:
        raise CheckError(f"{path} has no PIN")
    for pin in pins:
        body = pin[2]
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        lines.append(f"PIN {pin[1]} {direction[1] if direction else '-'} {use[1] if use else 'SIGNAL'}")
        # Supply pins carry the grid's straps, which the routed view may draw
        # in more pieces. Their layers are compared, the signal pins' shapes.
        layer = None
        shapes = []
        for line in body.splitlines():
            word = line.split()
            if not word:
                continue
            if word[0] == "LAYER":
                layer = word[1]
            elif word[0] == "RECT":
                if layer is None:
                    raise CheckError(f"{path}: a RECT of pin {pin[1]} has no LAYER")
                numbers = [float(value) for value in word[1:5]]
                shapes.append(f"  {layer} " + " ".join(f"{value:.4f}" for value in numbers))
            elif word[0] in ("POLYGON", "VIA"):
                raise CheckError(f"{path}: pin {pin[1]} has a {word[0]}, which this check does not read")
        if not shapes:
            raise CheckError(f"{path}: pin {pin[1]} has no shape")
        if use and use[1] in ("POWER", "GROUND"):
            lines.extend(sorted({f"  {shape.split()[0]}" for shape in shapes}))
        else:
            lines.extend(sorted(shapes))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the partition's abstract")
    parser.add_argument("--reference", default=str(REFERENCE), help="the pin list to compare with")
    parser.add_argument("--write", action="store_true", help="write the reference from the LEF instead")
    parser.add_argument("--out", required=True, help="folder for the report")
    arguments = parser.parse_args()

    report = Report(arguments.out, f"Partition abstract against {arguments.reference}")
    try:
        found = read_lef(arguments.lef)
        if arguments.write:
            header = ("# Outline and pins of the partition's abstract, written by\n"
                      "# scripts/check_abstract.py --write from the LEF of release 1.4.\n")
            Path(arguments.reference).write_text(header + "\n".join(found) + "\n")
            report.item(True, f"wrote {len(found)} lines to {arguments.reference}")
            return report.finish("abstract", "reference written")
        reference = [line for line in Path(arguments.reference).read_text().splitlines() if line and not line.startswith("#")]
    except (CheckError, OSError) as error:
        return report.cannot_run("abstract", error)

    pins = sum(line.startswith("PIN ") for line in reference)
    report.item(found[:2] == reference[:2], f"outline: {' '.join(found[:2])} (was {' '.join(reference[:2])})")
    missing = [line for line in reference if line not in found]
    added = [line for line in found if line not in reference]
    report.item(not missing and not added, f"{pins} pins in order, with their directions and shapes: "
                f"{len(missing)} lines missing, {len(added)} new")
    for line in missing[:10]:
        report.line(f"  missing  {line}")
    for line in added[:10]:
        report.line(f"  new      {line}")
    report.item(found == reference, "same order of pins and shapes")
    return report.finish("abstract", f"{pins} pins of {arguments.lef}")


if __name__ == "__main__":
    sys.exit(main())
