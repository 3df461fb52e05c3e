#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist and measures each chain's length."""

import argparse
import re
import sys
from pathlib import Path

from checks_common import CHAINS, BANDS, CheckError, Report, ROOT, cell_models, existing, simulate

BENCH = ROOT / "scripts" / "scan_shift_tb.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeregfile_64x64.sv"
WINDOW = 256
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s", re.M)


def chain_lengths(report_path):
    """Flops a chain as the stitching's report gives them."""
    text = existing(report_path, "scan chain report").read_text()
    found = {int(chain): int(flops) for chain, flops in re.findall(r"^chain (\d+): (\d+) flops", text, re.M)}
    if sorted(found) != list(range(CHAINS)):
        raise CheckError(f"{report_path} lists chains {sorted(found)}, not 0 to {CHAINS - 1}")
    return [found[chain] for chain in range(CHAINS)]


def scan_flops(netlist):
    return len(SCAN_FLOP.findall(existing(netlist, "netlist").read_text()))


def read_trace(path):
    inputs, outputs = [], []
    for number, line in enumerate(existing(path, "trace").read_text().splitlines()):
        words = line.split()
        if len(words) != 3 or words[0] != str(number) or len(words[1]) != CHAINS or len(words[2]) != CHAINS:
            raise CheckError(f"{path} line {number + 1} cannot be read: {line!r}")
        # Bit 0 is the last character.
        inputs.append(words[1][::-1])
        outputs.append(words[2][::-1])
    return inputs, outputs


def measure(inputs, outputs, chain):
    """The cycle from which the output is known, and whether it then follows the input, and how."""
    column_in = [word[chain] for word in inputs]
    column_out = [word[chain] for word in outputs]
    unknown = [cycle for cycle, bit in enumerate(column_out) if bit not in "01"]
    length = unknown[-1] + 1 if unknown else 0
    compared = column_out[length:]
    if len(compared) < WINDOW // 2:
        return length, None, f"output still unknown after {len(column_out)} cycles"
    for inverted in (False, True):
        expected = [bit if not inverted else "10"[int(bit)] for bit in column_in[: len(compared)]]
        if expected == compared:
            return length, inverted, None
    return length, None, f"output known from cycle {length} but does not follow the input"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["brc_band", "brc_top"])
    parser.add_argument("--netlist", required=True, help="the level's netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="the stitching's chain report of the level")
    parser.add_argument("--band-netlist", help="at the top: the partition's netlist")
    parser.add_argument("--band-chains", help="at the top: the partition's chain report")
    parser.add_argument("--out", required=True, help="folder for the bench, logs and report")
    arguments = parser.parse_args()

    name = f"scan shift {arguments.level}"
    report = Report(arguments.out, f"{name}: {arguments.netlist}")
    try:
        top = arguments.level == "brc_top"
        own = chain_lengths(arguments.chains)
        files = [arguments.netlist]
        expected = list(own)
        flops = scan_flops(arguments.netlist)
        report.item(flops == sum(own), f"{arguments.netlist}: {flops} scan flops, {sum(own)} on the reported chains")
        if top:
            if not arguments.band_netlist or not arguments.band_chains:
                raise CheckError("the top needs --band-netlist and --band-chains")
            band = chain_lengths(arguments.band_chains)
            band_flops = scan_flops(arguments.band_netlist)
            report.item(band_flops == sum(band), f"{arguments.band_netlist}: {band_flops} scan flops, {sum(band)} on the reported chains")
            expected = [own[chain] + BANDS * band[chain] for chain in range(CHAINS)]
            files += [arguments.band_netlist, SRAM_MODEL]

        # Bench settings go ahead of the netlists in one compilation unit.
        out = Path(arguments.out).resolve()
        cycles = max(expected) + WINDOW
        settings = out / "scan_shift_settings.sv"
        settings.write_text(f"`define SCAN_SHIFT_CYCLES {cycles}\n" + ("`define SCAN_SHIFT_TOP\n" if top else ""))
        (out / "scan_shift_trace.txt").unlink(missing_ok=True)
        code, seconds = simulate(out, [settings, cell_models(out), *files, BENCH], "scan_shift_tb", "simulation", timeout=3600)
        report.line(f"simulated {cycles} shift cycles in {seconds:.0f} s, exit code {code}")
        if code != 0:
            raise CheckError(f"the simulator ended with code {code}; see {out / 'simulation.log'}")
        inputs, outputs = read_trace(out / "scan_shift_trace.txt")
        if len(inputs) != cycles:
            raise CheckError(f"the trace holds {len(inputs)} of {cycles} cycles")

        # Every SDFH has only QN, so a chain inverts when it holds an odd number of flops.
        lengths = []
        for chain in range(CHAINS):
            length, inverted, fault = measure(inputs, outputs, chain)
            lengths.append(length)
            if fault:
                report.item(False, f"chain {chain}: {fault} (expected {expected[chain]} flops)")
                continue
            odd = expected[chain] % 2 == 1
            report.item(length == expected[chain] and inverted == odd,
                        f"chain {chain}: {length} cycles, {'inverted' if inverted else 'true'}"
                        f" (expected {expected[chain]}, {'inverted' if odd else 'true'})")
    except CheckError as error:
        return report.cannot_run(name, error)
    return report.finish(name, f"chain lengths {' '.join(map(str, lengths))}")


if __name__ == "__main__":
    sys.exit(main())
