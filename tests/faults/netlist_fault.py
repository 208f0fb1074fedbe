#!/usr/bin/env python3
# Scan and reset faults in a copy of a layout netlist

import argparse
import glob
import os
import subprocess
import sys

PLANTERS = {
    "scan": ["scripts/scan_shift/break_chain.py", "--mode", "swap"],
    "reset": ["scripts/reset_check/drop_reset.py"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=PLANTERS, help="scan: two flops' scan inputs swapped across chains;"
                        " reset: an output flop without its reset term")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = sorted(glob.glob("rtl/models/*.sv"))
    damaged = arguments.netlist + ".fault"
    script, *options = PLANTERS[arguments.fault]
    print(f"fault: {arguments.fault} in {arguments.netlist}", flush=True)
    status = subprocess.run([sys.executable, script, *options, "--netlist", arguments.netlist, "--kit", kit,
                             "--models", *models, "--out", damaged]).returncode
    if status:
        sys.exit(f"fault: {script} failed (exit {status})")

    # Replace the file rather than write through it, since a copied build may
    # share the file with the real one
    os.replace(damaged, arguments.netlist)
    print(f"fault: wrote {arguments.netlist}")


if __name__ == "__main__":
    main()
