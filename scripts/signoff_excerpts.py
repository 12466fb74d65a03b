#!/usr/bin/env python3
"""Sign-off report excerpts: verdict, failing items by class, worst setup and hold per mode and corner.

Reads the report.json that a whole `signoff run` leaves in its output folder and writes a short
reStructuredText excerpt for runs/. It judges nothing: every status and figure is sign-off's.
A report without a verdict, without checks or with an item it cannot read is an error (exit 1).

usage: signoff_excerpts.py REPORT_JSON COMMIT > runs/signoff-excerpts.rst
"""
import json
import re
import sys

# Classes of the sign-off checks, as `signoff help checks` groups them.
CLASSES = {
    "project": ["lock", "rebuilt", "levels", "goals", "faults", "record"],
    "function": ["design", "bench", "coverage", "mutants", "gatesim"],
    "logic": ["size", "equiv", "rtl", "structure", "crossings", "frozen"],
    "layout": ["placement", "macros", "grid", "routing", "antenna", "power", "ir"],
    "decks": ["drc", "lvs"],
    "timing": ["corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions"],
}

# Slack item names: KIND/MODE/CORNER, with the worst slack in ns in the item's text.
SLACK_ITEM = re.compile(r"^(setup|hold)/([a-z]+)/([A-Za-z0-9_]+)$")
SLACK_VALUE = re.compile(r"(-?\d+\.\d+) ns")


def fail(message):
    sys.stderr.write(f"signoff_excerpts: {message}\n")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: signoff_excerpts.py REPORT_JSON COMMIT")
    path, commit = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    checks = report.get("checks")
    if not verdict or not checks:
        fail(f"{path} has no verdict or no checks")

    out = []
    title = f"Sign-off excerpts, commit {commit}"
    out += [title, "=" * len(title), ""]
    out += [f"- Verdict: SIGNOFF {verdict}.", f"- Report: {path} (signoff {report.get('version', '?')})."]
    if report.get("not_run"):
        out.append(f"- Not run: {', '.join(report['not_run'])}.")
    out.append("")

    # status of every check, by class
    listed = {name for names in CLASSES.values() for name in names}
    unknown = sorted(set(checks) - listed)
    if unknown:
        fail(f"checks outside the known classes: {', '.join(unknown)}")
    out += ["Checks by class", "---------------", ""]
    for group, names in CLASSES.items():
        states = [f"{name} {checks[name]['status'].upper()}" for name in names if name in checks]
        if states:
            out.append(f"- {group}: {', '.join(states)}.")
    out.append("")

    # failing items, one line each
    out += ["Failing items", "-------------", ""]
    failing = 0
    for group, names in CLASSES.items():
        for name in names:
            check = checks.get(name)
            if not check:
                continue
            for item in check.get("items", []):
                if item.get("status") in ("pass", "n/a", "na"):
                    continue
                if "name" not in item or "text" not in item:
                    fail(f"unreadable item in check {name}")
                # Backquotes would start reStructuredText markup.
                text = " ".join(item["text"].split()).replace("`", "'")
                if len(text) > 240:
                    text = text[:237] + "..."
                out.append(f"- {group}/{name}/{item['name']} ({item['status']}): {text}")
                failing += 1
    if not failing:
        out.append("- none")
    out.append("")

    # worst setup and hold per mode and corner, from the slack check's items
    slack = checks.get("slack")
    if not slack:
        fail("no slack check in the report")
    rows = []
    for item in slack.get("items", []):
        match = SLACK_ITEM.match(item.get("name", ""))
        if not match:
            continue
        value = SLACK_VALUE.search(item.get("text", ""))
        if not value:
            fail(f"slack item {item['name']} gives no slack in ns: {item.get('text')}")
        rows.append((match.group(2), match.group(3), match.group(1), value.group(1), item["status"]))
    if not rows:
        fail("the slack check has no setup or hold items")
    out += ["Worst setup and hold", "--------------------", ""]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - mode", "     - corner", "     - check",
            "     - worst slack (ns)", "     - status"]
    for mode, corner, kind, value, status in sorted(rows):
        out += [f"   * - {mode}", f"     - {corner}", f"     - {kind}", f"     - {value}", f"     - {status}"]
    out.append("")
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
