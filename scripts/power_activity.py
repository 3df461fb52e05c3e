#!/usr/bin/env python3
"""Runs the partition's workload on a layout netlist and writes each net's toggle rate and duty for power."""

import argparse
import json
import re
import sys
from pathlib import Path

from checks_common import CheckError, ROOT, cell_models, existing, simulate

BENCH = ROOT / "tb" / "brc_band_tb.sv"
DUMP = ROOT / "scripts" / "power_dump.sv"
DESIGN = ROOT / "designs" / "brc_band.json"
SCOPE = ("brc_band_tb", "dut")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\s*$", re.M)
RANGE = re.compile(r"^\[(\d+):(\d+)\]$")


def workload_plusargs(design_json):
    runs = json.loads(existing(design_json, "design description").read_text())["bench"]["plusargs"]
    found = [run for run in runs if "+test=workload" in run.split()]
    if not found:
        raise CheckError(f"{design_json} lists no run with +test=workload")
    return found[0].split()


def read_header(lines):
    """{identifier: lists of net names, most significant bit first} of the DUT's own scope."""
    scope, nets, timescale = [], {}, None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(lines).strip()
            timescale = text.replace("$end", "").replace(" ", "")
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and tuple(scope) == SCOPE:
            width, code, name = int(words[2]), words[3], words[4]
            bits = RANGE.match(words[5]) if len(words) > 6 else None
            if width == 1 and not bits:
                names = [name]
            elif bits:
                high, low = int(bits[1]), int(bits[2])
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                raise CheckError(f"the dump gives {name} {width} bits and no range")
            if len(names) != width:
                raise CheckError(f"the dump gives {name} {width} bits and a range of {len(names)}")
            nets.setdefault(code, []).append(names)
        elif words[0] == "$enddefinitions":
            break
    if timescale is None:
        raise CheckError("the dump states no timescale")
    match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", timescale)
    if not match:
        raise CheckError(f"cannot read the dump's timescale '{timescale}'")
    unit_ns = int(match[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match[2]]
    return nets, unit_ns


def count(path):
    """Each net's 0-1 transitions and time spent at 1, from a VCD of the DUT.

    Values are settled at the end of each time step, so that a net that moves
    and returns within one step counts no transition, as in a run without
    cell delays. X and Z count neither as a transition nor as time at 1.
    """
    with open(path) as dump:
        lines = iter(dump)
        nets, unit_ns = read_header(lines)
        if not nets:
            raise CheckError(f"{path} holds no net of {'.'.join(SCOPE)}")
        settled = {code: ["x"] * len(names[0]) for code, names in nets.items()}
        toggles = {code: [0] * len(names[0]) for code, names in nets.items()}
        high = {code: [0] * len(names[0]) for code, names in nets.items()}
        since = {code: [0] * len(names[0]) for code, names in nets.items()}
        pending = {}
        now = 0

        def settle():
            for code, value in pending.items():
                old = settled[code]
                width = len(old)
                if len(value) < width:
                    value = value.rjust(width, "0" if value[0] == "1" else value[0])
                for bit in range(width):
                    new = value[bit]
                    if new == old[bit]:
                        continue
                    if old[bit] == "1":
                        high[code][bit] += now - since[code][bit]
                    if new in "01" and old[bit] in "01":
                        toggles[code][bit] += 1
                    since[code][bit] = now
                    old[bit] = new
            pending.clear()

        for line in lines:
            head = line[0] if line else ""
            if head == "#":
                settle()
                now = int(line[1:])
            elif head in "01xzXZ" and head:
                code = line[1:].strip()
                if code in settled:
                    pending[code] = head.lower()
            elif head in "bB":
                value, code = line[1:].split()
                if code in settled:
                    pending[code] = value.lower()
            elif head in "rR":
                raise CheckError(f"{path} holds a real value, which no net of a netlist has")
        settle()
    length = now
    if length <= 0:
        raise CheckError(f"{path} covers no time")
    rows = {}
    for code, aliases in nets.items():
        for names in aliases:
            for bit, name in enumerate(names):
                at_one = high[code][bit] + (length - since[code][bit] if settled[code][bit] == "1" else 0)
                rows[name] = (toggles[code][bit], at_one / length)
    return rows, length * unit_ns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the partition's layout netlist")
    parser.add_argument("--out", required=True, help="folder for the run and the activity table")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for the run")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    table = out / "activity.tsv"
    table.unlink(missing_ok=True)
    dump = out / "activity.vcd"
    dump.unlink(missing_ok=True)
    try:
        plusargs = workload_plusargs(DESIGN)
        timescale = out / "bench_timescale.sv"
        timescale.write_text("`timescale 1ns/1ps\n")
        cases = out / "tests"
        if not cases.is_symlink():
            cases.symlink_to(ROOT / "tests")
        files = [cell_models(out), existing(arguments.netlist, "netlist"), timescale, existing(BENCH, "testbench"), DUMP]
        code, seconds = simulate(out, files, "brc_band_tb", "simulation", timeout=arguments.timeout,
                                 plusargs=[*plusargs, f"+power_vcd={dump}"])
        log = (out / "simulation.log").read_text(errors="replace")
        verdicts = VERDICT.findall(log)
        if code != 0 or not verdicts or verdicts[-1] != "PASS":
            verdict = f"BENCH {verdicts[-1]}" if verdicts else "no verdict"
            raise CheckError(f"the workload ({' '.join(plusargs)}) ended with code {code} and {verdict}; "
                             f"see {out / 'simulation.log'}")
        existing(dump, "value change dump")
        rows, length_ns = count(dump)
        with open(table, "w") as file:
            file.write(f"# {length_ns:.4f} ns\n")
            file.write("net\tdensity_per_ns\tduty\n")
            for name, (toggles, duty) in sorted(rows.items()):
                file.write(f"{name}\t{toggles / length_ns:.6g}\t{duty:.6g}\n")
        dump.unlink()
    except CheckError as error:
        print(f"FAIL workload activity: {error}")
        return 2
    print(f"workload activity: {' '.join(plusargs)}, BENCH PASS in {seconds:.0f} s, "
          f"{len(rows)} nets over {length_ns:.1f} ns in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
