#!/usr/bin/env python3
"""Runs a level from reset in four states and finds control outputs that are unknown after reset."""

import argparse
import re
import sys
from pathlib import Path

from checks_common import CheckError, Report, ROOT, cell_models, design_files, simulate

BENCH = ROOT / "scripts" / "reset_x_tb.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeregfile_64x64.sv"
OUTPUTS = {
    "brc_band": ["algn_ready", "tone_valid", "cfg_rvalid", "stat_error", "tone_commit", "smp_marker"],
    "brc_top": ["comp_valid", "cfg_in_ready", "cfg_out_valid"],
}
SUMMARY = re.compile(r"^reset x: output (\w+) unknown (\d+) high (\d+) of (\d+) samples", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(OUTPUTS))
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("--netlist", help="the level's netlist, for the netlist view")
    parser.add_argument("--band-netlist", help="at the top: the partition's netlist")
    parser.add_argument("--out", required=True, help="folder for the bench, logs and report")
    arguments = parser.parse_args()

    source = Path(arguments.netlist) if arguments.view == "netlist" and arguments.netlist else None
    name = f"reset x {arguments.level} " + (f"netlist {source.parent.name}/{source.name}" if source else arguments.view)
    report = Report(arguments.out, f"{name}: {arguments.netlist or 'RTL of designs/' + arguments.level + '.json'}")
    try:
        top = arguments.level == "brc_top"
        if arguments.view == "rtl":
            files = design_files(ROOT / "designs" / f"{arguments.level}.json")
        elif not arguments.netlist or (top and not arguments.band_netlist):
            raise CheckError("the netlist view needs --netlist, and at the top --band-netlist too")
        else:
            files = [arguments.netlist] + ([arguments.band_netlist] if top else [])
        if top:
            files.append(SRAM_MODEL)

        out = Path(arguments.out).resolve()
        settings = out / "reset_x_settings.sv"
        settings.write_text("`define RESET_X_TOP\n" if top else "\n")
        code, seconds = simulate(out, [settings, cell_models(out), *files, BENCH], "reset_x_tb", "simulation", timeout=3600)
        log = (out / "simulation.log").read_text(errors="replace")
        report.line(f"simulated in {seconds:.0f} s, exit code {code}")
        if code != 0:
            raise CheckError(f"the simulator ended with code {code}; see {out / 'simulation.log'}")

        found = {output: (int(unknown), int(high), int(seen)) for output, unknown, high, seen in SUMMARY.findall(log)}
        for output in OUTPUTS[arguments.level]:
            if output not in found or found[output][2] == 0:
                raise CheckError(f"the bench gave no samples of {output}")
            unknown, high, seen = found[output]
            report.item(unknown == 0, f"{output}: {unknown} unknown of {seen} samples after reset ({high} high)")
        unknown_total = sum(found[output][0] for output in OUTPUTS[arguments.level])
    except CheckError as error:
        return report.cannot_run(name, error)
    return report.finish(name, f"{unknown_total} unknown samples on {len(OUTPUTS[arguments.level])} control outputs")


if __name__ == "__main__":
    sys.exit(main())
