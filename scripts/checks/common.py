# Shared parts of the sign-off scripts

import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
CHECKS = Path(__file__).resolve().parent
SCRATCH = PROJECT / os.environ.get("CHECK_LOGS", "build/checks")
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
STDCELL = PDK / "libs.ref" / "sg13g2_stdcell"
SRAM = PDK / "libs.ref" / "sg13g2_sram"
# Timing views: the flow's platform copies of the kit's Liberty, which the flow and sign-off read
# The kit's own stdcell Liberty is a later revision (0.1.4 against the platform's 0.1.3) and reads
# top_route_9's paths 1 to 4% slower: flat timing on it read setup -0.208 ns where sign-off read
# +0.115 ns on the same path. The queue's SRAM has no platform copy and comes from the kit.
PLATFORM_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
CHAN_RESULTS = PROJECT / "build/utx_chan/results/ihp-sg13g2/utx_chan/base"
TOP_RESULTS = PROJECT / "build/utx_top/results/ihp-sg13g2/utx_top/base"
TOP_FINAL = PROJECT / "build/utx_top/results/ihp-sg13g2/utx_top/eco7"
SIGNOFF = PROJECT / "build/signoff"
THREADS = "2"

QUEUE_RAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
FRAME_RAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
COEFFICIENT_RAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
CHANNELS = [f"u_chan{number}" for number in range(4)]


class CheckError(Exception):
    """The check could not run, which counts as a failure."""


class Check:
    def __init__(self, name):
        self.name = name
        self.started = time.monotonic()

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def folder(self, *parts):
        path = SCRATCH.joinpath(self.name, *parts)
        path.mkdir(parents=True, exist_ok=True)
        return path

    def need(self, *paths):
        for path in paths:
            if not Path(path).exists():
                raise CheckError(f"missing input {path}")

    def tool(self, command, log, timeout, cwd=None, environment=None):
        program = shutil.which(command[0])
        if program is None:
            raise CheckError(f"{command[0]} is not installed")
        self.say(f"running {Path(command[0]).name}, log {log}")
        merged = dict(os.environ, **(environment or {}))
        with open(log, "w") as handle:
            try:
                done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                      env=merged, timeout=timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
        text = Path(log).read_text(errors="replace")
        return done.returncode, text

    def finish(self, passed, figure):
        seconds = time.monotonic() - self.started
        verdict = "PASS" if passed else "FAIL"
        print(f"{self.name} {verdict}: {figure} ({seconds:.0f} s)", flush=True)
        sys.exit(0 if passed else 1)

    def run(self, body):
        try:
            passed, figure = body()
        except CheckError as error:
            self.finish(False, f"could not run: {error}")
        self.finish(passed, figure)


def first_existing(*paths):
    for path in paths:
        if Path(path).exists():
            return Path(path)
    return Path(paths[0])


def sram_models():
    return [SRAM / "verilog" / f"{name}.v" for name in (QUEUE_RAM, FRAME_RAM, COEFFICIENT_RAM)] + [
        SRAM / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        SRAM / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]


def corner_libraries(corner, srams, extra=()):
    """Liberty files of the kit's cells and SRAMs at a corner, as the flow's platform holds them."""
    cells = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}[corner]
    memories = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C", "typ": "typ_1p20V_25C"}[corner]
    def sram(name):
        platform = PLATFORM_LIB / f"{name}_{memories}.lib"
        return platform if platform.exists() else SRAM / f"lib/{name}_{memories}.lib"
    return [PLATFORM_LIB / f"sg13g2_stdcell_{cells}.lib"] + [sram(name) for name in srams] + list(extra)


def export_placed(check, odb, libraries, netlist, spef=None, timeout=900):
    """Write a placed database's netlist, and its parasitics estimated from placement."""
    check.need(odb, *libraries)
    environment = {"CHECK_ODB": str(odb), "CHECK_LIBS": " ".join(map(str, libraries)),
                   "CHECK_NETLIST": str(netlist), "CHECK_SPEF": str(spef or "")}
    log = Path(netlist).with_suffix(".export.log")
    code, text = check.tool(["openroad", "-no_splash", "-threads", THREADS, "-exit", str(CHECKS / "export_placed.tcl")],
                            log, timeout, environment=environment)
    if code != 0 or "export: done" not in text or not Path(netlist).exists():
        raise CheckError(f"export of {odb} failed (log {log})")
    return Path(netlist)
