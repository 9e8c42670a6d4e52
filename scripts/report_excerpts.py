#!/usr/bin/env python3
"""Worst paths per mode and worst IR drop per rail from a sign-off run's reports, as RST."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
CHECKS = {"setup": ("setup.rpt", "max"), "hold": ("hold.rpt", "min")}
RAILS = ("VDD", "VSS")
SUPPLY = 0.7

# Lines of a report_checks path in the full_clock_expanded format
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
CONTINUATION = re.compile(r"^\s+\((.*)\)$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
NUMBER = r"-?\d+\.\d+"
PIN = re.compile(rf"^\s*(?:\d+\s+{NUMBER}\s+)?{NUMBER}\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\((.+)\)$")
STEP = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+([v^]\s+)?([a-z_][a-z_ ]*[a-z]|clock \S+ \((?:rise|fall) edge\))$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] ")

STEPS = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
         "input external delay", "output external delay", "clock uncertainty",
         "clock reconvergence pessimism", "library setup time", "library hold time",
         "clock gating setup time", "clock gating hold time", "recovery time", "removal time",
         "max_delay", "min_delay", "time borrowed from endpoint", "time given to startpoint"}


class ReportError(Exception):
    pass


def picoseconds(text):
    return float(text) * 1000.0


def read_paths(path):
    """Every path of one report_checks file, each as a dict with its header and points."""
    if not path.is_file():
        raise ReportError(f"no report {path}")
    paths = []
    current = None
    last_header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if not stripped or WARNING.match(line) or RULE.match(stripped) or COLUMNS.match(stripped):
            continue
        header = HEADER.match(line)
        if header:
            key, value = header.groups()
            if key == "Startpoint":
                if current is not None and "slack" not in current:
                    raise ReportError(f"{where}: path without a slack line before it")
                current = {"points": [], "section": "arrival"}
                paths.append(current)
            elif current is None:
                raise ReportError(f"{where}: {key} line before any Startpoint")
            current[key] = value.strip()
            last_header = key
            continue
        if current is None:
            raise ReportError(f"{where}: cannot read line outside a path: {stripped}")
        continuation = CONTINUATION.match(line)
        if continuation and last_header in ("Startpoint", "Endpoint") and not current["points"]:
            current[last_header] += f" ({continuation.group(1)})"
            continue
        last_header = None
        pin = PIN.match(line)
        step = STEP.match(line)
        total = TOTAL.match(line)
        slack = SLACK.match(line)
        if pin:
            delay, time, edge, name, cell = pin.groups()
            current["points"].append({"section": current["section"], "delay": picoseconds(delay),
                                      "time": picoseconds(time), "edge": edge, "pin": name, "cell": cell})
        elif step and (step.group(4) in STEPS or step.group(4).startswith("clock ")):
            delay, time, _, name = step.groups()
            current["points"].append({"section": current["section"], "delay": picoseconds(delay),
                                      "time": picoseconds(time), "edge": "", "pin": name, "cell": ""})
        elif total:
            time, name = total.groups()
            if name == "data arrival time" and current["section"] == "arrival":
                current["arrival"] = picoseconds(time)
                current["section"] = "required"
            elif name == "data required time" and current["section"] == "required":
                current["required"] = picoseconds(time)
                current["section"] = "summary"
            elif current["section"] != "summary":
                raise ReportError(f"{where}: {name} out of order")
        elif slack:
            if "arrival" not in current or "required" not in current:
                raise ReportError(f"{where}: slack before the arrival and required times")
            current["slack"] = picoseconds(slack.group(1))
        else:
            raise ReportError(f"{where}: cannot read line: {stripped}")
    if not paths:
        raise ReportError(f"no path in {path}")
    for item in paths:
        for key in ("Endpoint", "Path Group", "Path Type", "slack"):
            if key not in item:
                raise ReportError(f"{path}: path from {item['Startpoint']} has no {key}")
    return paths


def launch_index(path):
    """Index of the first point of the data path, after the launch clock's network."""
    start = path["Startpoint"].split(" (")[0]
    for index, point in enumerate(path["points"]):
        if point["section"] != "arrival":
            break
        if point["pin"] == "input external delay" or point["pin"].startswith(start + "/") \
                or point["pin"] == start:
            return index
    raise ReportError(f"cannot find the launch point {start} in its path")


def capture_index(path):
    """Index of the endpoint's clock pin in the required part, or None for a bound without a clock."""
    end = path["Endpoint"].split(" (")[0]
    for index, point in enumerate(path["points"]):
        if point["section"] == "required" and point["pin"].startswith(end + "/"):
            return index
    return None


def path_lines(path):
    """The path as short report lines: clock networks folded to one line each."""
    points = path["points"]
    first = launch_index(path)
    lines = [f"Startpoint: {path['Startpoint']}", f"Endpoint: {path['Endpoint']}",
             f"Path group: {path['Path Group']}, {path['Path Type']}", "",
             f"{'Delay':>8} {'Time':>8}   Point"]

    def row(delay, time, text):
        delay_text = f"{delay:8.1f}" if delay is not None else " " * 8
        lines.append(f"{delay_text} {time:8.1f}   {text}")

    launch = points[:first]
    if launch:
        row(None, launch[0]["time"], launch[0]["pin"])
        pins = [point for point in launch if point["edge"]]
        if pins:
            row(launch[-1]["time"] - launch[0]["time"], launch[-1]["time"],
                f"clock network, {len(pins)} pins, to {pins[-1]['pin']}")
    for point in points[first:]:
        if point["section"] != "arrival":
            break
        text = f"{point['edge']} {point['pin']}" + (f" ({point['cell']})" if point["cell"] else "")
        row(point["delay"], point["time"], text.strip())
    row(None, path["arrival"], "data arrival time")
    lines.append("")

    required = [point for point in points if point["section"] == "required"]
    clock_pin = capture_index(path)
    if clock_pin is not None:
        folded = [point for point in points[:clock_pin + 1] if point["section"] == "required"]
        pins = [point for point in folded if point["edge"]]
        row(None, folded[0]["time"], folded[0]["pin"])
        row(folded[-1]["time"] - folded[0]["time"], folded[-1]["time"],
            f"clock network, {len(pins)} pins, to {folded[-1]['pin']}")
        required = [point for point in points[clock_pin + 1:] if point["section"] == "required"]
    for point in required:
        row(point["delay"], point["time"], point["pin"])
    row(None, path["required"], "data required time")
    lines.append("")
    kind = "arrival - required" if path["Path Type"] == "min" else "required - arrival"
    row(None, path["slack"], f"slack ({kind})")
    return lines


def signoff_slack(report, check, mode, corner):
    """Sign-off's own worst slack of one check, ports included, in ps."""
    found = []
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    for name in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}"):
        for item in items:
            if item.get("name") == name:
                match = re.match(rf"^({NUMBER}) ns", item.get("text", ""))
                if not match:
                    raise ReportError(f"cannot read the slack item {name}: {item.get('text')}")
                found.append(picoseconds(match.group(1)))
    if not found:
        raise ReportError(f"report.json has no slack item {check}/{mode}/{corner}")
    return min(found)


def read_rail(folder, rail, count):
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise ReportError(f"no voltage map {path}")
    rows = []
    with path.open() as handle:
        reader = csv.DictReader(handle)
        wanted = {"Instance", "Layer", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            raise ReportError(f"{path}: columns {sorted(wanted)} expected, found {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise ReportError(f"{path}:{number}: cannot read voltage {row['Voltage']!r}")
            drop = SUPPLY - voltage if rail == "VDD" else voltage
            rows.append((drop * 1000.0, row["Instance"].replace("\\", ""), row["Layer"],
                         row["X location"], row["Y location"]))
    if not rows:
        raise ReportError(f"empty voltage map {path}")
    rows.sort(key=lambda item: item[0], reverse=True)
    return len(rows), rows[:count]


def signoff_drop(report, rail):
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name") == f"drop/{rail}":
            match = re.match(rf"^({NUMBER}) %", item.get("text", ""))
            if match:
                return float(match.group(1))
            raise ReportError(f"cannot read the IR item drop/{rail}: {item.get('text')}")
    raise ReportError(f"report.json has no IR item drop/{rail}")


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the sign-off command's output folder (report.json, timing/, ir/)")
    parser.add_argument("--run", required=True, help="the run that the excerpt names, e.g. 'run 17'")
    parser.add_argument("--output", required=True, help="the RST include to write")
    parser.add_argument("--ir-count", type=int, default=5, help="instances listed per rail")
    options = parser.parse_args()
    folder = Path(options.folder)

    try:
        report_path = folder / "report.json"
        if not report_path.is_file():
            raise ReportError(f"no sign-off report {report_path}")
        try:
            report = json.loads(report_path.read_text())
        except json.JSONDecodeError as error:
            raise ReportError(f"cannot read {report_path}: {error}")

        # Worst path of each mode and check over the corners
        worst = {}
        summary = []
        for mode in MODES:
            for check, (file_name, path_type) in CHECKS.items():
                by_corner = {}
                for corner in CORNERS:
                    paths = read_paths(folder / "timing" / mode / corner / file_name)
                    for path in paths:
                        if path["Path Type"] != path_type:
                            raise ReportError(f"{mode}/{corner}/{file_name}: path type {path['Path Type']}")
                    least = min(paths, key=lambda item: item["slack"])
                    expected = signoff_slack(report, check, mode, corner)
                    if abs(least["slack"] - expected) > 0.051:
                        raise ReportError(f"{mode}/{corner}/{file_name}: worst path {least['slack']:.1f} ps, "
                                          f"sign-off's figure {expected:.1f} ps")
                    by_corner[corner] = least
                corner = min(CORNERS, key=lambda name: by_corner[name]["slack"])
                worst[(mode, check)] = (corner, by_corner[corner])
                summary.append([mode, check] + [f"{by_corner[name]['slack']:+.1f}" for name in CORNERS] + [corner])
        excerpts = {key: path_lines(path) for key, (corner, path) in worst.items()}

        rails = {}
        for rail in RAILS:
            total, rows = read_rail(folder, rail, options.ir_count)
            percent = rows[0][0] / (SUPPLY * 1000.0) * 100.0
            expected = signoff_drop(report, rail)
            if abs(percent - expected) > 0.0006:
                raise ReportError(f"{rail}: worst drop {percent:.4f}% from the map, sign-off's figure {expected}%")
            rails[rail] = (total, percent, rows)
    except ReportError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    # Page
    source = f"the sign-off reports of {options.run} ({folder})"
    lines = [f".. Generated by scripts/report_excerpts.py from {source}. Do not edit.", "",
             f"Generated by ``scripts/report_excerpts.py`` from the sign-off command's timing reports and "
             f"voltage maps of {options.run}, whose verdict was {report.get('verdict', 'not recorded')}. "
             f"Slacks are in ps, at each corner with its own parasitics and 5% OCV.", ""]
    lines += table(["Mode", "Check"] + list(CORNERS) + ["Worst corner"], summary, [14, 10, 14, 14, 14, 14])

    lines += ["The worst path of each mode and check at its worst corner follows, with the",
              "clock networks folded to one line each (times in ps).", ""]
    for (mode, check), (corner, path) in worst.items():
        lines += [f"{mode}, {check} at {corner}, slack {path['slack']:+.1f} ps::", ""]
        lines += [f"   {text}".rstrip() for text in excerpts[(mode, check)]]
        lines.append("")

    lines += ["Static IR drop at TT from the bump feed points, worst instances per rail:", ""]
    rows = []
    for rail, (total, percent, worst_rows) in rails.items():
        for drop, instance, layer, x, y in worst_rows:
            rows.append([rail, f"{drop:.2f} mV ({drop / (SUPPLY * 1000.0) * 100.0:.2f}%)",
                         f"``{instance}``", f"{layer} ({float(x):.2f}, {float(y):.2f})"])
    lines += table(["Rail", "Drop", "Instance", "Pin layer and location (um)"], rows, [8, 20, 52, 20])
    lines += [f"The maps hold {rails['VDD'][0]:,} pins on VDD and {rails['VSS'][0]:,} on VSS. Figures at the",
              "SRAM macros rest on their assumed power and are estimates.", ""]

    Path(options.output).write_text("\n".join(lines))
    print(f"wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
