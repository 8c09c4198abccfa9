#!/usr/bin/env python3
# Top testbench on one case

import argparse
import json
import re
from pathlib import Path

from common import CHECKS, PROJECT, Check, CheckError, sram_models

check = Check("bench_case")
parser = argparse.ArgumentParser(description="Run one case of tests/cases on the RTL top testbench, built as sign-off "
                                 "builds it, and fail on any DAC mismatch")
parser.add_argument("--test", default="boundary", help="the bench's +test name")
parser.add_argument("--design", default=PROJECT / "designs/utx_top.json", help="the top's design file")
parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()


def body():
    folder = check.folder()
    check.need(arguments.design, PROJECT / f"tests/cases/{arguments.test}.cmd.hex",
               PROJECT / f"tests/cases/{arguments.test}.dac.hex")

    # Read the sources and options of the design's bench
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    sources = [PROJECT / name for name in design["files"] + bench["files"]]
    check.need(*sources)
    includes = [f"-I{PROJECT / name}" for name in design["inc"] + bench["inc"]]
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    check.say(f"{len(sources)} sources of {design['top']} and its bench, clk {period} ns")

    # Translate with the kit's SRAM models and the clock gate's model
    models = sram_models() + [CHECKS / "cell_models.v"]
    check.need(*models)
    objects = folder / "obj"
    command = ["verilator", "--timing", "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--Mdir", str(objects), "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", bench["top"],
               "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
               "--output-split-cfuncs", "1000", f"-I{PROJECT / 'tb'}", f"-I{PROJECT / 'rtl'}", f"-I{PROJECT}",
               *includes, *map(str, models), *map(str, sources)]
    code, text = check.tool(command, folder / "build.log", arguments.timeout, cwd=PROJECT)
    if code != 0:
        raise CheckError(f"verilator failed (log {folder / 'build.log'})")

    # Compile
    command = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{arguments.jobs}", "OPT_FAST=-O1",
               "OPT_GLOBAL=-O1", "OBJCACHE="]
    code, text = check.tool(command, folder / "compile.log", arguments.timeout)
    binary = objects / "bench"
    if code != 0 or not binary.exists():
        raise CheckError(f"compile failed (log {folder / 'compile.log'})")

    # Run the case from the project's root, where the bench finds tests/cases
    log = folder / f"{arguments.test}.log"
    command = [str(binary), "+verilator+seed+1", f"+test={arguments.test}", f"+period_ns={period}"]
    code, text = check.tool(command, log, arguments.timeout, cwd=PROJECT)
    for line in text.splitlines():
        if re.search(rf"\] (ERROR )?{re.escape(arguments.test)}: ", line):
            print(f"  {line.strip()}", flush=True)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    if not verdicts:
        raise CheckError(f"the bench ended without a verdict, exit {code} (log {log})")

    # Judge the DAC window
    window = re.search(rf"{re.escape(arguments.test)}: (\d+) samples from global sample (\d+) at offset (-?\d+) "
                       r"from the nominal DAC latency, (\d+) mismatches", text)
    if window is None:
        fit = re.search(r"the closest fit lies (-?\d+) samples from the nominal position, with (\d+) of (\d+) "
                        r"samples wrong", text)
        figure = "not judged"
        if fit:
            figure = f"not aligned, {fit.group(2)} of {fit.group(3)} samples wrong at the closest fit"
        return False, f"{arguments.test}: DAC window {figure} (log {log})"
    count, first, mismatches = int(window.group(1)), int(window.group(2)), int(window.group(4))
    errors = len(re.findall(r"\bERROR\b", text))
    passed = verdicts[-1] == "PASS" and code == 0 and mismatches == 0
    return passed, (f"{arguments.test}: {mismatches} DAC mismatches in {count} samples from global sample {first}, "
                    f"bench {verdicts[-1]} with {errors} error lines")


check.run(body)
