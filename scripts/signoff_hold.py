#!/usr/bin/env python3
import json
import re
import sys


def fail(message):
    print(f"FAULT {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: signoff_hold.py REPORT_JSON")
path = sys.argv[1]
try:
    with open(path) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    fail(f"no sign-off report at {path}: {error}")

# Hold at FF, each mode with its worst path
figures = report.get("figures", {})
modes = [match.group(1) for key in figures if (match := re.fullmatch(r"hold_slack_(\w+)_FF_ns", key))]
if not modes:
    fail(f"{path} holds no hold slack at FF (sign-off ran without timing)")
paths = {item["name"]: item for item in report.get("checks", {}).get("slack", {}).get("items", [])}

print(f"hold slack at FF from sign-off {report.get('name', '?')}, verdict {report.get('verdict', '?')}")
for mode in modes:
    slack_ps = 1000 * figures[f"hold_slack_{mode}_FF_ns"]
    item = paths.get(f"hold/{mode}/FF")
    if item is None:
        fail(f"{path} gives hold slack in mode {mode} at FF but no path")
    worst = item["text"].split(", ", 1)[-1]
    link = "a scan link" if worst.endswith("/SI") else "no scan link"
    print(f"  {mode:<6} {slack_ps:+7.1f} ps  {worst} ({link})")
