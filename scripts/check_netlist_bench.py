#!/usr/bin/env python3
"""Runs the top's testbench on both levels' layout netlists for alignment and the correction loop."""

import argparse
import re
import sys
from pathlib import Path

from checks_common import BANDS, CheckError, Report, ROOT, cell_models, existing, simulate

BENCH = ROOT / "tb" / "brc_top_tb.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeregfile_64x64.sv"
PROBE = ROOT / "scripts" / "loop_probe.sv"

# A window's tone_valid leaves a partition's pin 6 core cycles before its
# lo_valid must arrive there, by the specification's partition pin timing.
LOOP_PIN_CYCLES = 6

# Alignment at both skew extremes, and a phase step with the skews mirrored
RUNS = {
    "align_skew0": ["+test=align", "+skew=0"],
    "align_skew8": ["+test=align", "+skew=8", "+shift=3"],
    "phase_step": ["+test=phase_step", "+skew=8", "+reverse"],
}
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\s*$", re.M)
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)", re.M)
ERROR = re.compile(r"^ERROR.*$", re.M)
PROBE_LINE = re.compile(r"^loop probe \S*(u_band\d)\S*: (\d+) windows, tone_valid to lo_valid (\d+) to (\d+) core cycles", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--band-netlist", required=True, help="the partition's netlist, linked for all eight copies")
    parser.add_argument("--bench", help="the top's testbench (default tb/brc_top_tb.sv)")
    parser.add_argument("--run", action="append", choices=sorted(RUNS), help="only these runs (default all)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each run")
    parser.add_argument("--out", required=True, help="folder for the runs' logs and the report")
    arguments = parser.parse_args()

    name = "netlist bench"
    bench_name = arguments.bench or BENCH.relative_to(ROOT)
    report = Report(arguments.out, f"{name}: {bench_name} on {arguments.netlist} with {arguments.band_netlist}")
    runs = arguments.run or list(RUNS)
    total = 0.0
    try:
        out = Path(arguments.out).resolve()
        files = [cell_models(out), existing(arguments.band_netlist, "netlist"), existing(arguments.netlist, "netlist"), SRAM_MODEL]
        bench = existing(arguments.bench or BENCH, "testbench")

        # The cell models set 10 ps of precision, and the bench's clocks need 1 ps.
        timescale = out / "bench_timescale.sv"
        timescale.write_text("`timescale 1ns/1ps\n")

        for run in runs:
            work = out / run
            work.mkdir(parents=True, exist_ok=True)

            # The bench reads its cases from tests/cases below its working folder.
            cases = work / "tests"
            if not cases.is_symlink():
                cases.symlink_to(ROOT / "tests")
            code, seconds = simulate(work, [*files, timescale, bench, PROBE], "brc_top_tb", "simulation",
                                     timeout=arguments.timeout, plusargs=RUNS[run])
            total += seconds
            log = (work / "simulation.log").read_text(errors="replace")
            verdicts = VERDICT.findall(log)
            if not verdicts:
                raise CheckError(f"{run} ended with code {code} and no verdict; see {work / 'simulation.log'}")
            figures = " ".join(f"{key} {value}" for key, value in FIGURE.findall(log))
            errors = ERROR.findall(log)
            passed = verdicts[-1] == "PASS" and code == 0
            detail = figures if passed else (errors[0] if errors else f"exit code {code}")
            report.item(passed, f"{run} ({' '.join(RUNS[run])}): BENCH {verdicts[-1]} in {seconds:.0f} s, {detail}")
            for error in errors[1:6]:
                report.line(f"      {error}")

            # Every copy must see each window's lo_valid exactly LOOP_PIN_CYCLES after its tone_valid.
            probes = {band: (int(windows), int(shortest), int(longest)) for band, windows, shortest, longest in PROBE_LINE.findall(log)}
            if len(probes) != BANDS:
                raise CheckError(f"{run} gave loop probe lines for {len(probes)} partition copies, not {BANDS}")
            for band, (windows, shortest, longest) in sorted(probes.items()):
                report.item(windows > 0 and shortest == longest == LOOP_PIN_CYCLES,
                            f"{run} {band}: {windows} windows, tone_valid to lo_valid {shortest} to {longest} core cycles"
                            f" (exactly {LOOP_PIN_CYCLES})")
    except CheckError as error:
        return report.cannot_run(name, error)
    return report.finish(name, f"{len(runs)} runs, {report.failed} of {report.count} items fail, {total:.0f} s of simulation")


if __name__ == "__main__":
    sys.exit(main())
