#!/usr/bin/env python3
"""Short excerpts of a run's timing reports: worst slack, TNS and the worst paths per mode and corner."""
import argparse
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
FLAT_CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = (("setup", "max"), ("hold", "min"))
PATHS_SHOWN = 3
DATA_LINES_KEPT = 30
SRAM_MASTERS = ("fakeram_256x128", "fakeregfile_128x64")

NUMBER = r"-?\d+(?:\.\d+)?"
TABLE_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(?:([\^v])\s+)?(\S.*)$")
PIN = re.compile(r"^(\S+) \(([^()]+)\)$")
NAME = re.compile(r"^(\S+)(?: \((.+)\))?$")
COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]
EXTERNAL = ("input external delay", "output external delay")
STEPS = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
    r"|clock uncertainty|clock reconvergence pessimism|input external delay|output external delay"
    r"|data arrival time|data required time|library (setup|hold|recovery|removal) time|max_delay|min_delay"
    r"|time borrowed from endpoint|time given to startpoint)$"
)
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
FLAT_SUMMARY = re.compile(
    rf"^flat (\w+) (\w+) (?:PASS|FAIL): setup ({NUMBER}) ps \(TNS ({NUMBER}) ps, (\d+) of (\d+) endpoints\), "
    rf"hold ({NUMBER}) ps \(TNS ({NUMBER}) ps, (\d+) of (\d+) endpoints\)"
)


class ReportError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    text = path.read_text()
    if not text.strip():
        raise ReportError(f"empty {path}")
    return text.split("\n")


def parse_paths(path, scale):
    """Every path of an OpenSTA full_clock_expanded report, times scaled to ps."""
    paths = []
    current = None
    section = None
    for number, line in enumerate(read(path), 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if line.startswith("Startpoint: "):
            start = NAME.match(line[12:].strip())
            if not start:
                raise ReportError(f"cannot parse {where}: {stripped[:80]}")
            current = {"start": start.group(1), "start_note": start.group(2) or "", "end": None, "end_note": "",
                       "group": None, "type": None, "arrival": [], "required": None, "slack": None}
            paths.append(current)
            section = "head"
            continue
        if current is None:
            if stripped:
                raise ReportError(f"cannot parse {where}: text before the first path: {stripped[:80]}")
            continue
        if section == "head":
            if line.startswith("Endpoint: "):
                end = NAME.match(line[10:].strip())
                if not end:
                    raise ReportError(f"cannot parse {where}: {stripped[:80]}")
                current["end"], current["end_note"] = end.group(1), end.group(2) or ""
            elif line.startswith("Path Group: "):
                current["group"] = line[12:].strip()
            elif line.startswith("Path Type: "):
                current["type"] = line[11:].strip()
            elif stripped.startswith("(") and stripped.endswith(")"):
                current["end_note" if current["end"] else "start_note"] = stripped[1:-1]
            elif stripped.startswith("Fanout"):
                if stripped.split() != COLUMNS:
                    raise ReportError(f"cannot parse {where}: columns {stripped} in place of {' '.join(COLUMNS)}")
                section = "table"
            elif stripped:
                raise ReportError(f"cannot parse {where}: {stripped[:80]}")
            continue
        if not stripped or set(stripped) == {"-"}:
            continue
        match = SLACK.match(line)
        if match:
            current["slack"] = (float(match.group(1)) * scale, match.group(2))
            current = None
            continue
        match = TABLE_LINE.match(line)
        if not match:
            raise ReportError(f"cannot parse {where}: {stripped[:80]}")
        numbers = [float(value) * scale for value in match.group(1).split()]
        edge, description = match.group(2), match.group(3).strip()
        pin = None
        if edge and description not in EXTERNAL:
            pin = PIN.match(description)
        if not (pin and len(numbers) in (3, 5) or not pin and STEPS.match(description) and len(numbers) in (1, 2)):
            raise ReportError(f"cannot parse {where}: {stripped[:80]}")
        if section == "table":
            if description == "data arrival time":
                section = "required"
            elif pin:
                current["arrival"].append({"pin": pin.group(1), "cell": pin.group(2), "edge": edge,
                                           "numbers": numbers, "driver": len(numbers) >= 5})
        elif description == "data required time" and current["required"] is None:
            current["required"] = numbers[-1]
    if current is not None:
        raise ReportError(f"cannot parse {path}: the last path has no slack line")
    if not paths:
        raise ReportError(f"cannot parse {path}: no paths")
    for item in paths:
        if None in (item["end"], item["group"], item["type"], item["required"]) or not item["arrival"]:
            raise ReportError(f"cannot parse {path}: path from {item['start']} is incomplete")
    return paths


def check_type(paths, side, path):
    for item in paths:
        if item["type"] != side:
            raise ReportError(f"{path}: path type {item['type']} in a {side} report")


def endpoint_slacks(path, side):
    """Each endpoint's worst slack in ps, from the sign-off's slack table beside the reports."""
    worst = {}
    for number, line in enumerate(read(path), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ReportError(f"cannot parse {path}:{number}: slack row of {len(fields)} fields")
        if fields[1] != side:
            continue
        try:
            slack = float(fields[4]) * 1000
        except ValueError:
            raise ReportError(f"cannot parse {path}:{number}: slack {fields[4]!r}") from None
        endpoint = fields[5]
        worst[endpoint] = min(slack, worst.get(endpoint, math.inf))
    if not worst:
        raise ReportError(f"cannot parse {path}: no {side} slack rows")
    return worst


def signoff_figures(folder):
    figures = {}
    timing = folder / "timing"
    for mode in MODES:
        for corner in CORNERS:
            for check, side in CHECKS:
                report = timing / mode / corner / f"{check}.rpt"
                paths = parse_paths(report, 1000.0)
                check_type(paths, side, report)
                table = timing / mode / corner / "sta.tsv"
                slacks = endpoint_slacks(table, side)
                reported = min(item["slack"][0] for item in paths)
                tabled = min(slacks.values())
                if abs(reported - tabled) > 0.1:
                    raise ReportError(f"{report}: worst slack {reported:.1f} ps against {tabled:.1f} ps in {table}")
                violating = [value for value in slacks.values() if value < 0]
                figures[mode, corner, check] = {
                    "paths": paths, "source": report,
                    "tns": sum(violating), "violating": len(violating), "endpoints": len(slacks),
                }
    return figures


def flat_figures(folder):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            session = f"{mode}.{FLAT_CORNERS[corner]}"
            log = folder / f"{session}.log"
            lines = [line for line in read(log) if line.startswith(f"flat {mode} {FLAT_CORNERS[corner]} ")]
            if len(lines) != 1:
                raise ReportError(f"cannot parse {log}: {len(lines)} summary lines for {session}")
            match = FLAT_SUMMARY.match(lines[0])
            if not match:
                raise ReportError(f"cannot parse {log}: {lines[0][:120]}")
            values = match.groups()
            summary = {"setup": values[2:6], "hold": values[6:10]}
            for check, side in CHECKS:
                report = folder / session / f"{check}.rpt"
                paths = parse_paths(report, 1.0)
                check_type(paths, side, report)
                worst, tns, violating, endpoints = summary[check]
                reported = min(item["slack"][0] for item in paths)
                if abs(reported - float(worst)) > 0.11:
                    raise ReportError(f"{report}: worst slack {reported:.1f} ps against {worst} ps in {log}")
                figures[mode, corner, check] = {
                    "paths": paths, "source": report,
                    "tns": float(tns), "violating": int(violating), "endpoints": int(endpoints),
                }
    return figures


def through_sram(item):
    return sorted({master for step in item["arrival"] for master in SRAM_MASTERS if master in step["cell"]})


def data_path(item):
    """The launch pin and the data path after it: the startpoint's first line on, driver pins and the endpoint."""
    start = item["start"]
    steps = item["arrival"]
    first = next((index for index, step in enumerate(steps)
                  if step["pin"] == start or step["pin"].startswith(start + "/")), None)
    if first is None:
        raise ReportError(f"startpoint {start} not found in its path to {item['end']}")
    kept = [step for index, step in enumerate(steps[first:], first)
            if step["driver"] or index in (first, len(steps) - 1)]
    return kept


def format_path(rank, item):
    slack, state = item["slack"]
    lines = [f"  {rank}. slack {slack:+.1f} ps ({state}), group {item['group']}"]
    sram = through_sram(item)
    if sram:
        lines[0] += f", estimate: through {', '.join(sram)} (typical-only view)"
    start_note = f" ({item['start_note']})" if item["start_note"] else ""
    end_note = f" ({item['end_note']})" if item["end_note"] else ""
    lines.append(f"     startpoint {item['start']}{start_note}")
    lines.append(f"     endpoint   {item['end']}{end_note}")
    lines.append(f"     {'slew':>8} {'delay':>8} {'time':>8}")
    steps = data_path(item)
    if len(steps) > DATA_LINES_KEPT:
        half = DATA_LINES_KEPT // 2
        hidden = len(steps) - 2 * half
        steps = steps[:half] + [None] + steps[-half:]
    for step in steps:
        if step is None:
            lines.append(f"     {'':>8} {'':>8} {'':>8}   ... {hidden} cells ...")
            continue
        slew, delay, time = step["numbers"][-3:]
        lines.append(f"     {slew:8.1f} {delay:8.1f} {time:8.1f} {step['edge']} {step['pin']} ({step['cell']})")
    arrival = item["arrival"][-1]["numbers"][-1]
    lines.append(f"     arrival {arrival:.1f} ps, required {item['required']:.1f} ps")
    return lines


def excerpt(kind, folder, level, run, commit, figures):
    what = "sign-off timing" if kind == "signoff" else "flat timing"
    source = folder / "timing" if kind == "signoff" else folder
    lines = [f"# generated by scripts/timing_excerpts.py from {source} ({level} {what}, run {run}, commit {commit})"]
    if kind == "signoff":
        lines.append("# Worst slack and paths from setup.rpt and hold.rpt, TNS from the endpoint slacks in sta.tsv beside them.")
    else:
        lines.append("# Worst slack and paths from setup.rpt and hold.rpt, TNS from each session's summary line.")
    lines.append("# Times in ps. Paths through the typical-only SRAM views are estimates.")
    lines.append("")
    lines.append(f"{'mode':<6} {'corner':<6} {'check':<6} {'worst':>9} {'TNS':>10}  violating endpoints")
    for mode in MODES:
        for corner in CORNERS:
            for check, _ in CHECKS:
                entry = figures[mode, corner, check]
                worst = min(item["slack"][0] for item in entry["paths"])
                lines.append(f"{mode:<6} {corner:<6} {check:<6} {worst:+9.1f} {entry['tns']:10.1f}  "
                             f"{entry['violating']} of {entry['endpoints']}")
    for mode in MODES:
        for corner in CORNERS:
            for check, _ in CHECKS:
                entry = figures[mode, corner, check]
                ranked = sorted(entry["paths"], key=lambda item: item["slack"][0])[:PATHS_SHOWN]
                lines.append("")
                lines.append(f"{check}, {mode}, {corner}: {len(ranked)} worst paths of {entry['source'].name}")
                for rank, item in enumerate(ranked, 1):
                    lines.extend(format_path(rank, item))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("signoff", "flat"))
    parser.add_argument("folder", type=Path, help="the sign-off's output folder of one level, or the flat timing's")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        figures = signoff_figures(args.folder) if args.kind == "signoff" else flat_figures(args.folder)
        text = excerpt(args.kind, args.folder, args.level, args.run, args.commit, figures)
    except ReportError as error:
        print(f"timing_excerpts: FAIL {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"timing_excerpts: {args.out}, {len(text.splitlines())} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
