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

# Registers that the bench reads at the top, from address 0x10 on
READ_REGISTERS = {"brc_top": ["STATUS", "OVERFLOW_COUNT", "LO_PHASE", "ALIGN_LOSS_COUNT"]}
READ_ADDRESS = 0x10
READ_HEADER = re.compile(r"^reset x: read header ([0-9a-f]{8})$", re.M)
ANSWER_WORD = re.compile(r"^reset x: answer word (\d+) unknown (\d+) bits ([01xz]{32})$", re.M | re.I)


def hex_word(bits):
    """A word as hex, with x for every digit that holds an unknown bit."""
    digits = [bits[index:index + 4] for index in range(0, 32, 4)]
    return "".join(format(int(digit, 2), "x") if set(digit) <= {"0", "1"} else "x" for digit in digits)


def check_answer(report, log, registers):
    """The read's answer: its header back, then one word per register, none with an unknown bit."""
    header = READ_HEADER.findall(log)
    if len(header) != 1:
        raise CheckError(f"the bench sent {len(header)} reads, not 1")
    header = header[0]
    if int(header, 16) & 0xff != len(registers):
        raise CheckError(f"the bench reads {int(header, 16) & 0xff} registers, not {len(registers)}")
    words = [(int(index), int(unknown), bits.lower()) for index, unknown, bits in ANSWER_WORD.findall(log)]
    if [index for index, _, _ in words] != list(range(len(words))):
        raise CheckError("the bench's answer words are out of order")

    echoed = hex_word(words[0][2]) if words else "none"
    report.item(len(words) == 1 + len(registers) and echoed == header,
                f"answer: header {echoed} for read {header}, {len(words) - 1 if words else 0} data words"
                f" of {len(registers)}")
    unknown_total = 0
    for offset, register in enumerate(registers):
        label = f"0x{READ_ADDRESS + offset:02x} {register}"
        if offset + 1 >= len(words):
            report.item(False, f"{label}: no answer word")
            continue
        _, unknown, bits = words[offset + 1]
        unknown_total += unknown
        report.item(unknown == 0, f"{label}: {hex_word(bits)}, {unknown} unknown bits")
    return unknown_total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(OUTPUTS))
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("--netlist", help="the level's netlist, for the netlist view")
    parser.add_argument("--band-netlist", help="at the top: the partition's netlist")
    parser.add_argument("--design", help="for the RTL view: the design description (default designs/LEVEL.json)")
    parser.add_argument("--out", required=True, help="folder for the bench, logs and report")
    arguments = parser.parse_args()

    source = Path(arguments.netlist) if arguments.view == "netlist" and arguments.netlist else None
    design = Path(arguments.design or f"designs/{arguments.level}.json")
    rtl_name = arguments.view if design.stem == arguments.level else f"{arguments.view} {design.stem}"
    name = f"reset x {arguments.level} " + (f"netlist {source.parent.name}/{source.name}" if source else rtl_name)
    report = Report(arguments.out, f"{name}: {arguments.netlist if source else f'RTL of {design}'}")
    try:
        top = arguments.level == "brc_top"
        if arguments.view == "rtl":
            files = design_files(ROOT / design)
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
        summary = f"{unknown_total} unknown samples on {len(OUTPUTS[arguments.level])} control outputs"

        registers = READ_REGISTERS.get(arguments.level)
        if registers:
            unknown_bits = check_answer(report, log, registers)
            summary += f", {unknown_bits} unknown bits in the {len(registers)} words read"
    except CheckError as error:
        return report.cannot_run(name, error)
    return report.finish(name, summary)


if __name__ == "__main__":
    sys.exit(main())
