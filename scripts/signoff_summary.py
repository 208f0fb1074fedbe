#!/usr/bin/env python3
"""Summary of a whole sign-off run and the project's own checks.

Reads the sign-off command's report.json and the results file that
`make signoff` writes for the own checks (one "NAME: PASS|FAIL text" line
each). Prints the verdict, slack by mode and corner, the figures of the
layout checks and every failing item, as reStructuredText for runs/.
Exits 1 unless the verdict is PASS and every own check passed, and 2 when
an input is missing or a line cannot be read.
"""

import argparse
import json
import re
import sys

# Statuses of the command's checks that are no miss: passed, or not applicable
PASSING = ("pass", "n/a", "na")

OWN_LINE = re.compile(r"^([a-z][a-z0-9_-]*): (PASS|FAIL)\b ?(.*)$")


def read_own(path):
    results = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            match = OWN_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unreadable line: {line}")
            results.append(match.groups())
    if not results:
        raise ValueError(f"{path}: no check results")
    return results


def figure(figures, name, scale=1.0, digits=1):
    value = figures.get(name)
    if value is None:
        return "not measured"
    return f"{value * scale:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("own", help="results of the project's own checks")
    parser.add_argument("--title", default="Sign-off summary")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        figures = report["figures"]
        checks = report["checks"]
        own = read_own(args.own)
    except (OSError, KeyError, ValueError) as error:
        print(f"signoff-summary: FAIL cannot read the results: {error}")
        return 2

    lines = [args.title, "=" * len(args.title), ""]
    lines.append(f"Sign-off verdict: {verdict} (signoff {report.get('version', '?')})")
    if report.get("not_run"):
        lines.append(f"Not run: {', '.join(report['not_run'])}")
    lines.append("")

    lines.append("Slack in ps, worst path of each mode and corner:")
    lines.append("")
    lines.append("======  ======  =======  =======")
    lines.append("mode    corner  setup    hold")
    lines.append("======  ======  =======  =======")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            setup = figure(figures, f"setup_slack_{mode}_{corner}_ns", 1000)
            hold = figure(figures, f"hold_slack_{mode}_{corner}_ns", 1000)
            lines.append(f"{mode:<6}  {corner:<6}  {setup:<7}  {hold:<7}")
    lines.append("======  ======  =======  =======")
    lines.append("")

    lines.append("Other figures:")
    lines.append("")
    for name in sorted(figures):
        if name.startswith(("setup_slack_", "hold_slack_")):
            continue
        lines.append(f"- {name}: {figures[name]}")
    lines.append("")

    lines.append("Checks:")
    lines.append("")
    failed = 0
    for name, check in checks.items():
        status = check.get("status", "?")
        lines.append(f"- {name}: {status}")
        if str(status).lower() not in PASSING:
            for item in check.get("items", []):
                if str(item.get("status")).lower() not in PASSING:
                    text = item.get("text", "")
                    if len(text) > 300:
                        text = text[:300] + " ..."
                    lines.append(f"    - {item.get('name')}: {item.get('status')}: {text}")
    lines.append("")

    lines.append("Own checks:")
    lines.append("")
    for name, status, text in own:
        lines.append(f"- {name}: {status} {text}".rstrip())
        if status != "PASS":
            failed += 1
    print("\n".join(lines))

    if verdict != "PASS" or failed:
        print(f"\nsignoff-summary: FAIL verdict {verdict}, {failed} own checks failed")
        return 1
    print("\nsignoff-summary: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
