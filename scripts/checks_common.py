"""Common parts of the project's own checks."""

import json
import os
import re
import shlex
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BANDS = 8
CHAINS = 8
VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# The platform's library set, as its configuration lists it
LIBRARY_GROUPS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
                  "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
SRAM = "fakeregfile_64x64"


class CheckError(Exception):
    """The check cannot run."""


class Report:
    """PASS and FAIL lines, on the terminal and in the check's report file."""

    def __init__(self, out_dir, title):
        self.out_dir = Path(out_dir)
        self.out_dir.mkdir(parents=True, exist_ok=True)
        self.file = open(self.out_dir / "report.txt", "w")
        self.failed = 0
        self.count = 0
        self.line(title)

    def line(self, text):
        print(text, flush=True)
        self.file.write(text + "\n")
        self.file.flush()

    def item(self, passed, text):
        self.count += 1
        self.failed += not passed
        self.line(f"{'PASS' if passed else 'FAIL'}  {text}")

    def finish(self, name, summary):
        passed = self.count > 0 and self.failed == 0
        self.line(f"{'PASS' if passed else 'FAIL'} {name}: {summary}")
        self.file.close()
        return 0 if passed else 1

    def cannot_run(self, name, error):
        self.line(f"FAIL {name}: did not run: {error}")
        self.file.close()
        return 2


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's files are not found")
    path = Path(flow_home) / "platforms" / "asap7"
    if not path.is_dir():
        raise CheckError(f"no ASAP7 platform in {path}")
    return path


def existing(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path.resolve()


def command_from(variable, placeholders=()):
    """A tool command from the environment, as make's include sets it."""
    text = os.environ.get(variable, "").strip()
    if not text:
        raise CheckError(f"{variable} is not set; it names the command for this step")
    for placeholder in placeholders:
        if "{" + placeholder + "}" not in text:
            raise CheckError(f"{variable} has no {{{placeholder}}} in '{text}'")
    return text


def run(command, log_path, cwd=None, timeout=1800, environment=None):
    """Runs a command with its output in a log; a time-out cannot pass."""
    words = shlex.split(command) if isinstance(command, str) else list(command)
    started = time.monotonic()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in words) + "\n")
        log.flush()
        try:
            result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout,
                                    env={**os.environ, **(environment or {})})
        except subprocess.TimeoutExpired:
            raise CheckError(f"{words[0]} ran past {timeout} s; see {log_path}")
        except OSError as error:
            raise CheckError(f"{words[0]} did not start: {error}")
    return result.returncode, time.monotonic() - started


def tcl_session(script, log_path, environment, timeout=1800):
    """A Tcl script in a session of the router (ROUTER holds the command that runs a script)."""
    command = shlex.split(command_from("ROUTER")) + [str(script)]
    code, seconds = run(command, log_path, timeout=timeout, environment=environment)
    if code != 0:
        raise CheckError(f"the session of {Path(script).name} ended with code {code}; see {log_path}")
    return seconds


def liberty_files(corner):
    """Every Vt of the platform's cells at one corner, and the SRAM's single view."""
    if corner not in CORNERS:
        raise CheckError(f"unknown corner {corner}")
    library = platform_dir() / "lib" / "NLDM"
    files = [library / ("asap7sc7p5t_" + group.format(vt=vt, corner=CORNERS[corner]))
             for vt in VTS.values() for group in LIBRARY_GROUPS]
    files.append(library / f"{SRAM}.lib")
    for path in files:
        existing(path, "Liberty file")
    return [str(path) for path in files]


def cell_models(out_dir):
    """The kit's cell models for every Vt, written outside the repository.

    The platform ships RVT models only, and the netlists mix LVT, RVT and
    SLVT, so each model is repeated under the other two suffixes. The UDPs
    are guarded by the models' own ifdefs, so repeating them is harmless.
    """
    sources = sorted((platform_dir() / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        raise CheckError(f"expected five RVT model files in the platform, found {len(sources)}")
    text = "".join(path.read_text() for path in sources)
    target = Path(out_dir) / "asap7_cells.v"
    with open(target, "w") as models:
        for suffix in VTS:
            models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
    return target


def file_list(path, files):
    for name in files:
        existing(name, "source")
    Path(path).write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    return path


def simulate(work_dir, files, top, log_name, timeout, plusargs=()):
    """Compiles and runs a bench in the simulator (SIMULATOR takes {files} and {top})."""
    template = command_from("SIMULATOR", ("files", "top"))
    listing = file_list(Path(work_dir) / f"{log_name}.f", files)
    command = template.replace("{files}", shlex.quote(str(listing))).replace("{top}", top)
    return run(shlex.split(command) + list(plusargs), Path(work_dir) / f"{log_name}.log", cwd=work_dir, timeout=timeout)


def design_files(design_json):
    description = json.loads(existing(design_json, "design description").read_text())
    return [ROOT / name for name in description["files"]]


# Flat checks of both levels
def flat_arguments(parser):
    parser.add_argument("--top-netlist", required=True, help="the top's netlist")
    parser.add_argument("--band-netlist", required=True, help="the partition's netlist")
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="the top's parasitics at a corner, or CORNER=none for ideal wires")
    parser.add_argument("--band-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="the partition's parasitics at a corner, read for every copy")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode (default constraints/brc_top.MODE.sdc)")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs and the report")


def by_key(pairs, option):
    found = {}
    for pair in pairs:
        key, separator, value = pair.partition("=")
        if not separator or not value:
            raise CheckError(f"{option} takes KEY=FILE, not '{pair}'")
        found[key] = value
    return found


def flat_session(script, arguments, corner, mode, clocks, tag):
    """One session of the flat design at one corner and mode; returns its report file."""
    top_spef = by_key(arguments.top_spef, "--top-spef")
    band_spef = by_key(arguments.band_spef, "--band-spef")
    if corner not in top_spef or corner not in band_spef:
        raise CheckError(f"no parasitics given for the {corner} corner (use --top-spef {corner}=FILE or {corner}=none)")
    if (top_spef[corner] == "none") != (band_spef[corner] == "none"):
        raise CheckError(f"parasitics at the {corner} corner are given for one level only")
    spefs = {name: path if path == "none" else str(existing(path, "SPEF")) for name, path in
             (("TOP_SPEF", top_spef[corner]), ("BAND_SPEF", band_spef[corner]))}
    sdc = by_key(arguments.sdc, "--sdc").get(mode, str(ROOT / "constraints" / f"brc_top.{mode}.sdc"))

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report_file = out / f"{tag}.txt"
    report_file.unlink(missing_ok=True)
    environment = {
        "LIB_FILES": " ".join(liberty_files(corner)),
        "TOP_NETLIST": str(existing(arguments.top_netlist, "netlist")),
        "BAND_NETLIST": str(existing(arguments.band_netlist, "netlist")),
        "SDC_FILE": str(existing(sdc, "SDC")),
        "CLOCKS": clocks,
        "REPORT_FILE": str(report_file),
        **spefs,
    }
    seconds = tcl_session(ROOT / "scripts" / script, out / f"{tag}.log", environment)
    return existing(report_file, "session report"), seconds
