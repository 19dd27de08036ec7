#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+\((MET|VIOLATED)\)$")
HEADER = re.compile(r"^Pin\s+Limit\s+Slew\s+Slack$")
DESIGN_LIMIT = re.compile(r"^\s*set_max_transition\s+(\d+(?:\.\d+)?)\s+\[current_design\]\s*$")


class Unreadable(Exception):
    pass


def design_limit(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    values = [float(match.group(1)) for line in path.read_text().splitlines() if (match := DESIGN_LIMIT.match(line))]
    if len(values) != 1:
        raise Unreadable(f"{path} sets the design's max transition {len(values)} times, not once")
    return values[0]


def read_report(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    sections = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line == "max slew":
            sections.append(None)
        elif HEADER.match(line):
            if not sections or sections[-1] is not None:
                raise Unreadable(f"{path}:{number}: header outside a max slew section")
            sections[-1] = []
        elif not line or re.fullmatch(r"-+", line):
            continue
        elif (match := ROW.match(line)) and sections and sections[-1] is not None:
            pin, limit, slew, slack, _ = match.groups()
            sections[-1].append((pin, float(limit), float(slew), float(slack)))
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if not sections or any(rows is None for rows in sections):
        raise Unreadable(f"{path} has no max slew table")
    if len(sections[0]) != 1:
        raise Unreadable(f"{path}: the first table holds {len(sections[0])} rows, not the worst pin alone")
    return sections[0][0], [row for rows in sections[1:] for row in rows]


def main():
    parser = argparse.ArgumentParser(description="pins whose slew lies within a margin of its limit, from sign-off's max_slew reports")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off's output folder of one design, e.g. build/signoff/effingham_eq")
    parser.add_argument("--sdc", type=pathlib.Path, default=pathlib.Path("constraints/common.sdc"))
    parser.add_argument("--margin", type=float, default=5.0, help="percent below the limit")
    arguments = parser.parse_args()

    try:
        limit_now = design_limit(arguments.sdc)
        folders = sorted(path for path in (arguments.signoff / "timing").glob("*/*") if path.is_dir())
        if not folders:
            raise Unreadable(f"{arguments.signoff / 'timing'} holds no mode and corner folders")
        reports = []
        for folder in folders:
            reports.append((folder, design_limit(folder / "effective.sdc"), *read_report(folder / "max_slew.rpt")))
    except Unreadable as error:
        print(f"slew margin: {error}")
        print("SLEW MARGIN ERROR")
        return 2

    share = arguments.margin / 100.0
    floor = (1.0 - share) * limit_now
    print(f"data slew limit {limit_now:g} ns ({arguments.sdc}); within {arguments.margin:g}% from {floor:.4f} ns")
    near = set()
    incomplete = 0
    for folder, limit_run, worst, violators in reports:
        mode, corner = folder.parent.name, folder.name
        print(f"{mode} {corner}: run's limit {limit_run:g} ns, worst {worst[0]} {worst[2]:.4f} ns against {worst[1]:g}")
        listed = {}
        for pin, limit, slew, slack in [worst] + violators:
            judged = min(limit, limit_now)
            if slew >= (1.0 - share) * judged:
                listed[pin] = (slew, judged)
        for pin, (slew, judged) in sorted(listed.items(), key=lambda item: -item[1][0]):
            state = "over" if slew > judged else "within"
            print(f"  {pin:50s} {slew:.4f} ns  limit {judged:g}  {100.0 * slew / judged:.1f}%  {state}")
        near.update(listed)

        # Sign-off's report lists the worst pin and those over the run's limit only, so any other
        # pin has at least the worst pin's slack (or none over) and may still lie inside the band.
        slack = max(worst[3], 0.0)
        if slack <= max(share * min(limit_run, limit_now), limit_run - floor):
            incomplete += 1
            print(f"  incomplete: pins up to {limit_run - slack:.4f} ns other than those listed are not in the report")

    print(f"slew margin: {len(near)} pins within {arguments.margin:g}% of their limit or over, "
          f"{incomplete} of {len(reports)} reports incomplete")
    if near or incomplete:
        print("SLEW MARGIN FAIL")
        return 1
    print("SLEW MARGIN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
