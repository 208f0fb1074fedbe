#!/usr/bin/env python3
"""Path groups of the faster grade's plan from a setup report by endpoint."""

import argparse
import re
import sys

# Group of a path by its startpoint and endpoint, first match wins
GROUPS = [
    ("bank read into D", r"u_engine\.banks\[\d\]\.u_bank\.u_rf\.", r"u_engine\.banks\[\d\]\.u_bank\."),
    ("merge loop", r"u_engine\.banks\[\d\]\.u_bank\.result_", r"u_engine\.banks\[\d\]\.u_bank\.result_"),
    ("D into result", r"u_engine\.banks\[\d\]\.u_bank\.", r"u_engine\.banks\[\d\]\.u_bank\.result_"),
    ("response", r".", r"^rsp"),
    ("context read", r"g_context\[\d\]\.u_context\.u_macro", r"."),
    ("staging recheck", r"g_staging\[\d\]\.u_staging\..*u_macro", r"."),
    ("status multiplexer", r".", r"u_config\.value_q"),
    ("ingress check bits", r".", r"u_ingress\d\.(beat_check|d_corrected|d_uncorrectable|d_syndrome)"),
    ("ingress queue and arbitration", r".", r"u_ingress\d\.(head_q|tail_q|count_q|queue_|pending_q)"),
    ("accumulator", r".", r"u_engine\.u_accumulator\."),
    ("credit engine, other", r".", r"u_engine\."),
    ("credit return pins", r"^crd", r"."),
    ("ingress pins", r"^ing", r"."),
    ("push pins", r".", r"^push"),
    ("ingress, other", r".", r"u_ingress\d\."),
    ("staging, other", r".", r"g_staging\[\d\]\."),
    ("push and crossbar", r".", r"(u_push|u_crossbar)"),
    ("configuration, other", r".", r"u_config\."),
]

LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?\d+(?:\.\d+)?)\s*$")


def group_of(start, end):
    for name, start_pattern, end_pattern in GROUPS:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--margin", type=float, default=100.0)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    groups = {}
    lines = 0
    with open(args.report) as report:
        for line in report:
            match = LINE.match(line.rstrip("\n"))
            if not match:
                if line.startswith(("Startpoint", "---")) or not line.strip():
                    continue
                sys.exit(f"path_groups: FAIL unparsed line: {line.rstrip()}")
            start, _, end, _, slack = match.groups()
            slack = float(slack)
            name = group_of(start, end)
            worst = groups.setdefault(name, [slack, 0, 0, start, end, 0.0])
            if slack < worst[0]:
                worst[0], worst[3], worst[4] = slack, start, end
            worst[1] += 1
            if slack < 0:
                worst[2] += 1
                worst[5] += slack
            lines += 1
    if not lines:
        sys.exit("path_groups: FAIL no endpoint in the report")

    if args.title:
        print(args.title)
    print(f"{'group':32} {'worst ps':>9} {'TNS ps':>10} {'< margin':>9} {'failing':>8}  worst path")
    for name, (slack, count, failing, start, end, total) in sorted(groups.items(), key=lambda item: item[1][0]):
        print(f"{name:32} {slack:9.1f} {total:10.1f} {count:9d} {failing:8d}  {start} -> {end}")
    print(f"path_groups: {lines} endpoints within {args.margin:g} ps")


if __name__ == "__main__":
    main()
