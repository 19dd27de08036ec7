#!/usr/bin/env python3
"""Reads the verdict of one `signoff run` from its report.json, and from the run's log when
given, and exits 0 only for SIGNOFF PASS.

usage: scripts/signoff_verdict.py NAME REPORT [LOG]
"""
import json
import re
import sys

VERDICTS = ("PASS", "OPEN", "FAIL", "PARTIAL", "ERROR")
PASSED = ("pass", "n/a")
STATUSES = PASSED + ("open", "fail")


def unreadable(name, reason):
    print(f"{name}: verdict unreadable: {reason}")
    sys.exit(1)


def read_report(name, path):
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except FileNotFoundError:
        unreadable(name, f"{path} is missing")
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        unreadable(name, f"{path} cannot be parsed ({error})")

    if not isinstance(report, dict):
        unreadable(name, f"{path} holds no report object")
    for key, kind in (("name", str), ("verdict", str), ("not_run", list), ("checks", dict)):
        if not isinstance(report.get(key), kind):
            unreadable(name, f"{path} has no '{key}' of the expected form")
    if report["name"] != name:
        unreadable(name, f"{path} is the report of {report['name']}")
    if report["verdict"] not in VERDICTS:
        unreadable(name, f"{path} gives an unknown verdict '{report['verdict']}'")
    if not report["checks"]:
        unreadable(name, f"{path} lists no checks")
    for check, body in report["checks"].items():
        if not isinstance(body, dict) or body.get("status") not in STATUSES:
            unreadable(name, f"{path}: check {check} has no known status")
        items = body.get("items", [])
        if not isinstance(items, list):
            unreadable(name, f"{path}: check {check} has no item list")
        for item in items:
            if not isinstance(item, dict) or not isinstance(item.get("name"), str) \
                    or item.get("status") not in STATUSES:
                unreadable(name, f"{path}: an item of check {check} has no name or known status")
    return report


# The log's last verdict line must agree with the report, so that a report left behind by an
# earlier run is never read as this run's.
def check_log(name, path, verdict):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = [line for line in handle if line.startswith("SIGNOFF ")]
    except OSError as error:
        unreadable(name, f"the run's log {path} cannot be read ({error})")
    if not lines:
        unreadable(name, f"the run's log {path} has no verdict line")
    match = re.match(r"SIGNOFF ([A-Z]+) ([\w.-]+)", lines[-1])
    if not match or match.group(2) != name:
        unreadable(name, f"the last verdict line of {path} is not {name}'s: {lines[-1].strip()}")
    if match.group(1) != verdict:
        unreadable(name, f"{path} ends in SIGNOFF {match.group(1)}, the report in SIGNOFF {verdict}")


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip().splitlines()[-1])
        sys.exit(2)
    name, path = sys.argv[1:3]
    report = read_report(name, path)
    verdict = report["verdict"]
    if len(sys.argv) == 4:
        check_log(name, sys.argv[3], verdict)

    # keys as signoff/pending writes them: NAME:CHECK, or NAME:CHECK:ITEM
    counts = {}
    keys = []
    for check, body in report["checks"].items():
        status = body["status"]
        counts[status] = counts.get(status, 0) + 1
        if status in PASSED:
            continue
        failed = [item for item in body.get("items", []) if item["status"] not in PASSED]
        for item in failed:
            keys.append((status, f"{name}:{check}:{item['name']}", item.get("text", "")))
        if not failed:
            keys.append((status, f"{name}:{check}", ""))

    summary = ", ".join(f"{counts[status]} {status}" for status in STATUSES if status in counts)
    print(f"{name}: SIGNOFF {verdict} ({summary})")
    for status, key, text in keys:
        print(f"  {status} {key}" + (f": {text}" if text else ""))
    for check in report["not_run"]:
        print(f"  not run {name}:{check}")

    if verdict == "PASS" and (keys or report["not_run"]):
        unreadable(name, f"{path} says PASS, but lists checks that did not pass or run")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
