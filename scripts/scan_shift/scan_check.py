#!/usr/bin/env python3
# Scan shift check of a netlist

import argparse
import os
import pathlib
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
STARTED = time.monotonic()


def say(text):
    print(f"scan-check: {text} [{time.monotonic() - STARTED:.0f} s]", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def run(command, log=None):
    """Run a step, show its lines and keep them in a log."""
    lines = []
    with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
        for line in process.stdout:
            lines.append(line)
            if log is None or line.startswith(("scan:", "chains:", "cells:")):
                print(line, end="", flush=True)
    if log:
        pathlib.Path(log).write_text("".join(lines))
    return process.returncode, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty")
    parser.add_argument("--models", nargs="+", required=True, help="the project's own models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    # Check the inputs and tools
    for path in [arguments.netlist, arguments.kit, arguments.liberty, *arguments.models]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")

    # Work on a copy, since the flow may write the netlist again meanwhile
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("netlist.v", "cells.v", "chains.svh", "chains.txt", "sim.log"):
        (out / stale).unlink(missing_ok=True)
    netlist = out / "netlist.v"
    shutil.copyfile(arguments.netlist, netlist)
    say(f"netlist {arguments.netlist}, {netlist.stat().st_size / 1e6:.1f} MB")

    # Write the cell models, with the flops from Liberty
    status, _ = run([sys.executable, HERE / "cell_models.py", "--netlist", netlist, "--kit", arguments.kit,
                     "--liberty", arguments.liberty, "--models", *arguments.models, "--out", out / "cells.v"])
    if status != 0:
        fail("cell models could not be written")

    # Trace the chains' lengths and polarities
    status, _ = run([sys.executable, HERE / "chains.py", "--netlist", netlist, "--kit", arguments.kit,
                     "--models", *arguments.models, "--header", out / "chains.svh",
                     "--list", out / "chains.txt"])
    structure_ok = status == 0
    if not (out / "chains.svh").exists():
        fail("the chains could not be traced")

    # Build the testbench. Compile the C++ without optimization, which more
    # than halves the build of a netlist this size and costs seconds of run time.
    say(f"building the testbench in Verilator with {arguments.jobs} jobs")
    binary = out / "verilator" / "Vscan_tb"
    if binary.exists():
        binary.unlink()
    status, lines = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_tb",
                         "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                         "--x-initial", "unique", "--x-assign", "unique",
                         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                         f"-I{out}", "-Mdir", out / "verilator", out / "cells.v", *arguments.models, netlist,
                         HERE / "scan_tb.sv"], log=out / "build.log")
    if status != 0 or not binary.exists():
        print("".join(line for line in lines if "%Error" in line)[:4000])
        fail(f"the testbench did not build (see {out / 'build.log'})")
    say("testbench built")

    # Shift with every flop starting at a random value
    status, lines = run([binary, "+verilator+rand+reset+2", "+verilator+seed+1"], log=out / "sim.log")
    verdicts = [line for line in lines if line.startswith("scan: PASS") or line.startswith("scan: FAIL")]
    if status != 0 or not verdicts or not verdicts[-1].startswith("scan: PASS"):
        fail(f"the shift simulation failed (exit {status}, see {out / 'sim.log'})")
    if not structure_ok:
        fail("the chains' structure is faulty")
    say(f"PASS {arguments.netlist}")


if __name__ == "__main__":
    main()
