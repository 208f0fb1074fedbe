#!/usr/bin/env python3
# Four-state reset check of a netlist

import argparse
import os
import pathlib
import shlex
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
CELLS = HERE.parent / "scan_shift" / "cell_models.py"
STARTED = time.monotonic()


def say(text):
    print(f"reset-check: {text} [{time.monotonic() - STARTED:.0f} s]", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--models", nargs="+", required=True, help="the project's own models")
    parser.add_argument("--simulator", required=True, help="command that runs FILES.f TOP CACHE_DIR in four states")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Check the inputs and the simulator
    simulator = shlex.split(arguments.simulator)
    for path in [arguments.netlist, arguments.kit, *arguments.models]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    if not simulator or shutil.which(simulator[0]) is None:
        fail(f"the simulator command {arguments.simulator!r} cannot be run")

    # Work on a copy, since the flow may write the netlist again meanwhile
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("netlist.v", "cells.v", "files.f", "sim.log"):
        (out / stale).unlink(missing_ok=True)
    netlist = out / "netlist.v"
    shutil.copyfile(arguments.netlist, netlist)
    say(f"netlist {arguments.netlist}, {netlist.stat().st_size / 1e6:.1f} MB")

    # Write the kit's cell models, user primitives and all
    status = subprocess.run([sys.executable, CELLS, "--netlist", netlist, "--kit", arguments.kit,
                             "--models", *arguments.models, "--out", out / "cells.v"]).returncode
    if status != 0:
        fail("cell models could not be written")
    files = [out / "cells.v", *arguments.models, netlist, HERE / "reset_tb.sv"]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    # Run from X through reset and initialization
    say("running the testbench in four states")
    lines = []
    with subprocess.Popen([*simulator, out / "files.f", "reset_tb", out / "cache"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
        for line in process.stdout:
            lines.append(line)
            print(line, end="", flush=True)
    (out / "sim.log").write_text("".join(lines))
    verdicts = [line for line in lines if line.startswith(("reset: PASS", "reset: FAIL"))]
    if process.returncode != 0 or not verdicts or not verdicts[-1].startswith("reset: PASS"):
        fail(f"the reset run failed (exit {process.returncode}, see {out / 'sim.log'})")
    say(f"PASS {arguments.netlist}")


if __name__ == "__main__":
    main()
