#!/usr/bin/env python3
"""Hold buffers by the cause of their hold miss"""

import argparse
import collections
import csv
import json
import re
import statistics
import sys

PS = 1e12
REPAIR_MARGIN = 5.0
EARLY_DERATE = 0.95
LATE_DERATE = 1.05
CLASSES = ["clock skew", "short path", "macro output", "input port"]
NUMBER = re.compile(r"-?[\d.]+$")


def unit(name):
    """Unit of a register, macro or port from its name (u_staging1, u_engine, port ing1)"""
    if "/" not in name and "." not in name:
        return "port " + name.split("_")[0]
    parts = name.split(".")
    generate = re.match(r"g_(\w+)\[(\d+)\]$", parts[0])
    if generate and len(parts) > 1:
        return parts[1] + generate.group(2)
    return parts[0]


def buffer_delay(points):
    """Delay of the hold buffers on a data path, wire into each included"""
    total = 0.0
    count = 0
    for before, point in zip(points, points[1:]):
        if point["instance"].startswith("hold"):
            total += point["arrival"] - before["arrival"]
            if point["pin"].endswith("/Y"):
                count += 1
    return total * PS, count


def tree_skew(launch_path, capture_path):
    """Capture minus launch clock delay from the point where the two clock
    paths part, with the early and late derates taken out"""
    common = 0
    while (common < min(len(launch_path), len(capture_path))
           and launch_path[common]["pin"] == capture_path[common]["pin"]):
        common += 1
    if common == 0:
        return float("nan")
    launch = launch_path[-1]["arrival"] - launch_path[common - 1]["arrival"]
    capture = capture_path[-1]["arrival"] - capture_path[common - 1]["arrival"]
    return (capture / LATE_DERATE - launch / EARLY_DERATE) * PS


def read_records(path):
    text = open(path).read()
    records = []
    for chunk in text.split("#buffer ")[1:]:
        head, rest = chunk.split("\n", 1)
        fields = head.split(" ")
        if len(fields) != 3 or "#hold\n" not in rest or "#setup\n" not in rest:
            sys.exit(f"hold_trace: record of {head} unparsed")
        hold_text, setup_text = rest.split("#hold\n", 1)[1].split("#setup\n", 1)
        setup_text, _, worst_text = setup_text.partition("#worst_setup ")
        worst_setup = worst_text.split()
        if worst_setup == ["none"]:
            worst_setup = [None, "", "", None]
        elif len(worst_setup) != 4 or not NUMBER.match(worst_setup[0]) or not NUMBER.match(worst_setup[3]):
            sys.exit(f"hold_trace: worst setup of {fields[0]} unparsed")
        else:
            worst_setup[0] = float(worst_setup[0])
            worst_setup[3] = float(worst_setup[3])
        try:
            hold = json.loads(hold_text)["checks"][0]
        except (ValueError, KeyError, IndexError):
            sys.exit(f"hold_trace: hold path of {fields[0]} unparsed")
        try:
            setup = json.loads(setup_text)["checks"][0]
        except (ValueError, KeyError, IndexError):
            setup = None
        records.append((fields, hold, setup, worst_setup))
    if not records:
        sys.exit(f"hold_trace: no records in {path}")
    return records


def trace(fields, hold, setup, worst_setup):
    buffer, launch_name, endpoint = fields
    points = hold["source_path"]
    launch_clock = hold["source_clock_path"][-1]["arrival"] * PS if hold["source_clock_path"] else 0.0
    capture_clock = hold["target_clock_path"][-1]["arrival"] * PS
    crpr = hold["crpr"] * PS
    hold_time = -hold["margin"] * PS
    uncertainty = hold["required_time"] * PS - capture_clock - crpr - hold_time
    data_delay = hold["data_arrival_time"] * PS - launch_clock
    delay, count = buffer_delay(points)
    bare_delay = data_delay - delay

    # Cause: a launch at a macro or a port, else whether the path would
    # miss the repair's margin with both clocks equal
    if points[0]["cell"].startswith("fake"):
        cause = "macro output"
    elif "/" not in points[0]["pin"]:
        cause = "input port"
    elif bare_delay - uncertainty - hold_time < REPAIR_MARGIN:
        cause = "short path"
    else:
        cause = "clock skew"

    row = {
        "buffer": buffer,
        "launch": launch_name,
        "endpoint": endpoint,
        "launch_unit": unit(launch_name),
        "capture_unit": unit(endpoint),
        "cause": cause,
        "launch_clock_ps": launch_clock,
        "capture_clock_ps": capture_clock,
        "clock_difference_ps": capture_clock + crpr - launch_clock,
        "tree_skew_ps": tree_skew(hold["source_clock_path"], hold["target_clock_path"]),
        "crpr_ps": -crpr,
        "hold_time_ps": hold_time,
        "uncertainty_ps": uncertainty,
        "data_delay_ps": data_delay,
        "buffers_on_path": count,
        "buffer_delay_ps": delay,
        "bare_delay_ps": bare_delay,
        "hold_slack_ps": hold["slack"] * PS,
        "bare_hold_slack_ps": hold["slack"] * PS - delay,
        "setup_slack_ps": None,
        "worst_setup_through_ps": worst_setup[0],
        "worst_setup_start": worst_setup[1],
        "worst_setup_end": worst_setup[2],
        "worst_setup_buffer_delay_ps": worst_setup[3],
        "setup_buffer_delay_ps": None,
    }
    if setup is not None:
        row["setup_slack_ps"] = setup["slack"] * PS
        row["setup_buffer_delay_ps"] = buffer_delay(setup["source_path"])[0]
    return row


def median(values):
    return statistics.median(values) if values else float("nan")


HEADER = "{:44s} {:>7s} {:>6s} {:>6s} {:>6s} {:>6s} {:>6s} {:>6s} {:>6s} {:>6s} {:>6s} {:>5s} {:>6s} {:>5s}"


def summary(name, members, tighten):
    """One table line: counts, medians over the paths of the buffers, and the setup they leave"""
    chains = {}
    for row in members:
        chains.setdefault((row["launch"], row["endpoint"]), row)
    chains = list(chains.values())
    values = lambda key: [row[key] for row in chains if row[key] is not None]
    setups = values("setup_slack_ps")
    worst_any = [row["worst_setup_through_ps"] for row in members if row["worst_setup_through_ps"] is not None]
    failing = sum(1 for row in members if row["setup_slack_ps"] is not None and row["setup_slack_ps"] < tighten)
    failing_any = sum(1 for value in worst_any if value < tighten)
    cells = [f"{median(values(key)):6.1f}" for key in
             ("clock_difference_ps", "tree_skew_ps", "bare_delay_ps", "hold_time_ps", "buffer_delay_ps",
              "hold_slack_ps", "setup_slack_ps")]
    return HEADER.format(name, str(len(members)), str(len(chains)), *cells,
                         f"{min(setups, default=float('nan')):6.1f}", str(failing),
                         f"{min(worst_any, default=float('nan')):6.1f}", str(failing_any))


def compare(rows, path):
    """Paths of this trace against another layout's, matched by launch and endpoint"""
    other = list(csv.DictReader(open(path)))
    if not other:
        sys.exit(f"hold_trace: no rows in {path}")
    here = collections.defaultdict(list)
    there = collections.defaultdict(list)
    for row in rows:
        here[(row["launch"], row["endpoint"])].append(row)
    for row in other:
        there[(row["launch"], row["endpoint"])].append(row)
    print()
    print(f"against {path}: buffers (paths) there, here")
    for cause in CLASSES:
        mine = {key for key, members in here.items() if members[0]["cause"] == cause}
        theirs = {key for key, members in there.items() if members[0]["cause"] == cause}
        if not mine and not theirs:
            continue
        common = mine & theirs
        count = lambda table, keys: sum(len(table[key]) for key in keys)
        print(f"  {cause}: all {count(there, theirs)} ({len(theirs)}), {count(here, mine)} ({len(mine)}); "
              f"common paths {count(there, common)} ({len(common)}), {count(here, common)}; "
              f"own paths {count(there, theirs - mine)} ({len(theirs - mine)}), {count(here, mine - theirs)} ({len(mine - theirs)})")
        for key in ("clock_difference_ps", "bare_delay_ps", "bare_hold_slack_ps", "buffer_delay_ps", "hold_slack_ps"):
            before = median([float(there[pair][0][key]) for pair in common])
            after = median([float(here[pair][0][key]) for pair in common])
            print(f"    common paths, median {key}: {before:.1f}, {after:.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="hold_paths.json of flow/hold_trace.tcl")
    parser.add_argument("--csv", help="file for one row per buffer")
    parser.add_argument("--stage", action="append", default=[], metavar="STAGE=FILE",
                        help="buffer names held at an earlier stage, oldest first; a buffer counts under the first that holds it")
    parser.add_argument("--compare", metavar="CSV", help="rows of another layout's trace, compared path by path")
    parser.add_argument("--tighten", type=float, default=88.0, help="ps that a shorter period takes off setup slack")
    args = parser.parse_args()

    rows = [trace(*record) for record in read_records(args.paths)]
    print(f"hold_trace: {len(rows)} buffers read from {args.paths}", file=sys.stderr)

    # Stage: the repair of the first stage that holds a buffer added it
    stages = []
    for item in args.stage:
        stage, _, path = item.partition("=")
        names = {line.split("\t")[0] for line in open(path) if line.strip()}
        if not names:
            sys.exit(f"hold_trace: no names in {path}")
        stages.append((stage, names))
    for row in rows:
        row["stage"] = next((stage for stage, names in stages if row["buffer"] in names), "later")
    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)

    # Paths: a launch and an endpoint, shared by the buffers of one chain
    paths = {}
    for row in rows:
        paths.setdefault((row["launch"], row["endpoint"]), row)
    no_setup = [row["buffer"] for row in rows if row["setup_slack_ps"] is None]

    # Table by cause, then by unit pair
    print(HEADER.format("cause", "buffers", "paths", "clock", "tree", "bare", "hold", "buffer", "hold", "setup",
                        "worst", "fail", "worst", "fail"))
    print(HEADER.format("", "", "", "diff", "skew", "delay", "time", "delay", "slack", "SS", "", "", "any", "any"))
    for cause in CLASSES + ["all"]:
        print(summary(cause, [row for row in rows if cause in ("all", row["cause"])], args.tighten))
    print(f"(medians in ps over the paths; clock diff is capture minus launch at FF after CRPR, tree skew the same "
          f"from where the two clock paths part and without the derates; bare delay is the data delay from the "
          f"launch clock pin without the hold buffers, buffer delay theirs; setup SS is the same path's slack at "
          f"888 ps with the buffers, worst its least; fail counts the buffers whose path has less than "
          f"{args.tighten:.0f} ps of it; worst any and fail any take every path through the buffer)")
    print()
    pairs = collections.defaultdict(list)
    for row in rows:
        pairs[f"{row['cause']}: {row['launch_unit']} > {row['capture_unit']}"].append(row)
    for key in sorted(pairs, key=lambda key: -len(pairs[key])):
        print(summary(key, pairs[key], args.tighten))
    units = collections.Counter(f"{row['launch_unit']} > {row['capture_unit']}" for row in rows)
    print("units of the paths: " + ", ".join(f"{pair} {count}" for pair, count in units.most_common()))

    # Endpoints whose worst setup path through a hold buffer a shorter period fails
    tight = collections.defaultdict(list)
    for row in rows:
        if row["worst_setup_through_ps"] is not None and row["worst_setup_through_ps"] < args.tighten:
            tight[row["worst_setup_end"]].append(row)
    print()
    print(f"{len(tight)} endpoints with a setup path through a hold buffer under {args.tighten:.0f} ps at SS "
          f"(slack, hold buffer delay on it, slack without them, hold slack of the buffer's path without them)")
    least = lambda members: min(row["worst_setup_through_ps"] for row in members)
    for endpoint, members in sorted(tight.items(), key=lambda item: least(item[1])):
        row = min(members, key=lambda row: row["worst_setup_through_ps"])
        print(f"  {endpoint:52s} {len(members):3d} buffers  {row['worst_setup_through_ps']:6.1f} "
              f"{row['worst_setup_buffer_delay_ps']:6.1f} "
              f"{row['worst_setup_through_ps'] + row['worst_setup_buffer_delay_ps']:6.1f} "
              f"{min(member['bare_hold_slack_ps'] for member in members):6.1f}  from {row['worst_setup_start']}")

    # Buffers that the routed wires no longer need, by the stage that added them
    spare = [row for row in paths.values() if row["bare_hold_slack_ps"] >= REPAIR_MARGIN]
    if stages:
        print()
        print(f"{'cause':14s} {'stage':8s} {'buffers':>7s}  on paths that meet {REPAIR_MARGIN:.0f} ps without buffers")
        for cause in CLASSES:
            for stage in [stage for stage, _ in stages] + ["later"]:
                members = [row for row in rows if row["cause"] == cause and row["stage"] == stage]
                if members:
                    met = sum(1 for row in members if row["bare_hold_slack_ps"] >= REPAIR_MARGIN)
                    print(f"{cause:14s} {stage:8s} {len(members):7d}  {met}")
    if args.compare:
        compare(rows, args.compare)

    print()
    print(f"hold_trace: {len(rows)} buffers on {len(paths)} paths; {len(spare)} paths meet the "
          f"{REPAIR_MARGIN:.0f} ps margin without their buffers on the extracted wires; "
          f"{len(no_setup)} buffers without a setup path ({' '.join(no_setup[:5])})")


if __name__ == "__main__":
    main()
