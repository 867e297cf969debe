#!/usr/bin/env python3
"""Release figures from sign-off reports."""

import argparse
import json
import math
import re
import sys

PARTITION = "l2re_part"
TOP = "l2re_top"
REVISIONS = {"": "A0", "_b0": "B0", "_c0": "C0"}
LEVELS = [f"{name}{end}" for end in REVISIONS for name in (PARTITION, TOP)]
PARTITION_COPIES = 4
PLANNED_CELLS = 90000
CLOCKS = ["clk", "ring_clk"]
RAILS = ["VDD", "VSS"]

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
SLACK_TEXT = re.compile(rf"({NUMBER}) ns \(at least ({NUMBER})\), (\S+) to (\S+)")
IR_TEXT = re.compile(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)")
SKEW_TEXT = re.compile(rf"({NUMBER}) ns \(at most ({NUMBER})\), (\S+) at ({NUMBER}), mean ({NUMBER}); "
                       r"(\d+) of (\d+) port registers over")
POWER_TEXT = re.compile(rf"({NUMBER}) mW on the run (\S+), mode (\S+), corner (\S+)")
PARTITION_POWER_NOTE = re.compile(rf"each (\S+) counts with the ({NUMBER}) mW of its own run")

# The report prints the register and the mean to four digits, so their difference is only this close.
SKEW_ROUNDING_NS = 2e-4


class ReportError(Exception):
    pass


def progress(message):
    print(f"release_figures: {message}", file=sys.stderr)


def suffix(level):
    return next((end for end in REVISIONS if end and level.endswith(end)), "")


def revision(level):
    return REVISIONS[suffix(level)]


def design(level):
    return level.removesuffix(suffix(level))


def short_name(level):
    return f"{design(level).removeprefix('l2re_')} {revision(level)}"


def parse_spec(text, option):
    level, separator, rest = text.partition("=")
    path, colon, run = rest.rpartition(":")
    if not separator or not colon or not path or not run:
        raise ReportError(f"{option} {text}: expected LEVEL=PATH:RUN")
    if level not in LEVELS:
        raise ReportError(f"{option} {text}: level must be one of {', '.join(LEVELS)}")
    return level, path, run


def collect_specs(texts, option):
    specs = {}
    for text in texts:
        level, path, run = parse_spec(text, option)
        if level in specs:
            raise ReportError(f"{option} names {level} twice")
        specs[level] = (path, run)
    missing = [level for level in LEVELS if level not in specs]
    if missing:
        raise ReportError(f"{option} is missing for {', '.join(missing)}")
    return specs


def load_report(level, path, run):
    where = f"{level} ({run}, {path})"
    progress(f"reading {where}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{where}: cannot read the report: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise ReportError(f"{where}: no checks in the report")
    if report.get("name") != level:
        raise ReportError(f"{where}: the report is of {report.get('name')!r}, not {level}")
    if report.get("top") != design(level):
        raise ReportError(f"{where}: the report's top is {report.get('top')!r}, not {design(level)}")
    if not isinstance(report.get("verdict"), str) or not report["verdict"]:
        raise ReportError(f"{where}: no verdict in the report")
    return report, where


def check_items(report, check, where):
    entry = report["checks"].get(check)
    if not isinstance(entry, dict) or not isinstance(entry.get("items"), list):
        raise ReportError(f"{where}: no check {check}")
    items = {}
    for item in entry["items"]:
        fields = [item.get(key) if isinstance(item, dict) else None for key in ("name", "status", "text")]
        if not all(isinstance(field, str) for field in fields):
            raise ReportError(f"{where}: check {check} holds an item without name, status and text")
        if item["name"] in items:
            raise ReportError(f"{where}: check {check} lists item {item['name']} twice")
        items[item["name"]] = item
    return items


def match_item(items, check, name, pattern, where):
    item = items.get(name)
    if item is None:
        raise ReportError(f"{where}: no item {check}:{name}")
    found = pattern.fullmatch(item["text"])
    if found is None:
        raise ReportError(f"{where}: cannot read {check}:{name}: {item['text']!r}")
    return found, item["status"]


def read_power(report, where):
    items = check_items(report, "power", where)
    found, status = match_item(items, "power", "total", POWER_TEXT, where)
    run = found.group(2)
    if "test=workload" not in run.split(","):
        raise ReportError(f"{where}: power:total is not of the workload run: {run}")
    if float(found.group(1)) <= 0.0:
        raise ReportError(f"{where}: power:total is {found.group(1)} mW")
    return {"mw": float(found.group(1)), "run": run, "mode": found.group(3), "corner": found.group(4),
            "status": status}


def read_leakage(report, total_mw, where):
    figures = report["checks"]["power"].get("figures")
    entry = figures.get("leakage_power_mw") if isinstance(figures, dict) else None
    value = entry.get("value") if isinstance(entry, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ReportError(f"{where}: power check has no figure leakage_power_mw")
    if not 0.0 < value < total_mw:
        raise ReportError(f"{where}: power figure leakage_power_mw is {value} mW against {total_mw} mW in all")
    return float(value)


def partition_power_note(report, where):
    notes = report["checks"]["power"].get("notes")
    if not isinstance(notes, list):
        raise ReportError(f"{where}: power check has no notes")
    values = []
    for note in notes:
        found = PARTITION_POWER_NOTE.fullmatch(str(note))
        if found:
            if found.group(1) != PARTITION:
                raise ReportError(f"{where}: power note names partition {found.group(1)}")
            values.append(float(found.group(2)))
    if len(values) != 1:
        raise ReportError(f"{where}: power check does not say which partition power it counts")
    return values[0]


def read_figures(level, path, run):
    report, where = load_report(level, path, run)
    figures = {"level": level, "run": run, "where": where, "verdict": report["verdict"]}

    # count placed cells
    figure_values = report.get("figures")
    if not isinstance(figure_values, dict) or "placed_cells" not in figure_values:
        raise ReportError(f"{where}: no figures.placed_cells")
    cells = figure_values["placed_cells"]
    if isinstance(cells, bool) or not isinstance(cells, (int, float)) or cells <= 0 or cells != int(cells):
        raise ReportError(f"{where}: figures.placed_cells is {cells!r}")
    figures["cells"] = int(cells)

    # read the worst setup path
    items = check_items(report, "slack", where)
    found, status = match_item(items, "slack", "setup/func/SS", SLACK_TEXT, where)
    figures["setup"] = {"ps": float(found.group(1)) * 1000.0, "start": found.group(3), "end": found.group(4),
                        "status": status}

    # read static IR drop per rail
    items = check_items(report, "ir", where)
    figures["ir"] = {}
    for rail in RAILS:
        found, status = match_item(items, "ir", f"drop/{rail}", IR_TEXT, where)
        figures["ir"][rail] = {"pct": float(found.group(1)), "limit": float(found.group(2)), "status": status}

    # find the widest port register per clock over modes and corners
    items = check_items(report, "clocks", where)
    figures["skew"] = {}
    for name in items:
        if not name.startswith("port_skew/"):
            continue
        parts = name.split("/")
        if len(parts) != 4 or parts[3] not in CLOCKS:
            raise ReportError(f"{where}: unexpected item clocks:{name}")
        found, status = match_item(items, "clocks", name, SKEW_TEXT, where)
        skew, limit, pin, arrival, mean = (found.group(index) for index in range(1, 6))
        if not math.isclose(float(skew), abs(float(arrival) - float(mean)), abs_tol=SKEW_ROUNDING_NS):
            raise ReportError(f"{where}: clocks:{name} gives {skew} ns, but the register is at {arrival} "
                              f"against a mean of {mean}")
        register = pin.rpartition("/")[0] or pin
        entry = {"ps": float(skew) * 1000.0, "limit": float(limit) * 1000.0, "register": register,
                 "corner": f"{parts[1]} {parts[2]}", "status": status}
        worst = figures["skew"].get(parts[3])
        if worst is None or entry["ps"] > worst["ps"]:
            figures["skew"][parts[3]] = entry
    for clock in CLOCKS:
        if f"port_skew/func/SS/{clock}" not in items:
            raise ReportError(f"{where}: no item clocks:port_skew/func/SS/{clock}")

    # read power at the workload
    figures["power"] = read_power(report, where)
    figures["power"]["leakage_mw"] = read_leakage(report, figures["power"]["mw"], where)
    if design(level) != PARTITION:
        figures["partition_mw"] = partition_power_note(report, where)

    figures["inputs"] = report.get("inputs")
    return figures


def check_same_build(top, partition):
    where = f"{top['where']} and {partition['where']}"
    if not isinstance(top["inputs"], dict) or not isinstance(partition["inputs"], dict):
        raise ReportError(f"{where}: the reports do not list their inputs")
    shared = [path for path in partition["inputs"]
              if path.startswith("build/") and not path.startswith("build/signoff/") and path in top["inputs"]]
    if not any(path.endswith(".gds") for path in shared):
        raise ReportError(f"{where}: the top did not read the partition's layout")
    for path in shared:
        if top["inputs"][path] != partition["inputs"][path]:
            raise ReportError(f"{where}: the two reports read different {path}")
    check_partition_power(top, partition)


def check_partition_power(top, partition):
    if not math.isclose(top["partition_mw"], partition["power"]["mw"], abs_tol=0.005):
        raise ReportError(f"{top['where']} counts {top['partition_mw']} mW per partition, "
                          f"but {partition['where']} gives {partition['power']['mw']} mW")


def marked(text, status):
    return text if status == "pass" else f"{text} {status.upper()}"


def rst_table(header, rows, numbers=True):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate([header] + rows):
        cells = [cell.rjust(width) if numbers and column > 0 and index > 0 else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def figures_table(levels):
    header = ["figure"] + [f"{short_name(figures['level'])}, {figures['run']}" for figures in levels]
    rows = [["sign-off verdict"] + [figures["verdict"] for figures in levels]]
    rows.append(["placed cells"] + [f"{figures['cells']:,}" for figures in levels])
    rows.append([f"top + {PARTITION_COPIES} partitions"] + [
        f"{figures['total_cells']:,}" if "total_cells" in figures else "n/a" for figures in levels])
    rows.append([f"ratio to {PLANNED_CELLS:,}"] + [
        f"{figures['total_cells'] / PLANNED_CELLS:.2f}" if "total_cells" in figures else "n/a"
        for figures in levels])
    rows.append(["setup slack, func SS (ps)"] + [
        marked(f"{figures['setup']['ps']:+.1f}", figures["setup"]["status"]) for figures in levels])
    for rail in RAILS:
        rows.append([f"IR drop {rail} (%, limit)"] + [
            marked(f"{figures['ir'][rail]['pct']:.2f} / {figures['ir'][rail]['limit']:g}",
                   figures["ir"][rail]["status"]) for figures in levels])
    for clock in CLOCKS:
        rows.append([f"{clock} port skew (ps, limit)"] + [
            marked(f"{figures['skew'][clock]['ps']:.1f} / {figures['skew'][clock]['limit']:.1f}",
                   figures["skew"][clock]["status"]) for figures in levels])
    rows.append(["workload power (mW)"] + [
        marked(f"{figures['power']['mw']:.2f}", figures["power"]["status"]) for figures in levels])
    rows.append(["leakage (mW, top's own)"] + [f"{figures['power']['leakage_mw']:.3f}" for figures in levels])
    return rst_table(header, rows)


def paths_table(levels):
    rows = []
    for figures in levels:
        label = f"{short_name(figures['level'])}, {figures['run']}"
        rows.append([label, "setup start", "func SS", figures["setup"]["start"]])
        rows.append([label, "setup end", "func SS", figures["setup"]["end"]])
        for clock in CLOCKS:
            skew = figures["skew"][clock]
            rows.append([label, f"{clock} port register", skew["corner"], skew["register"]])
        power = figures["power"]
        rows.append([label, "power run", f"{power['mode']} {power['corner']}", power["run"]])
    return rst_table(["run", "figure", "corner", "pin, register or run"], rows, numbers=False)


def power_line(base, new):
    changes = []
    for before, after in zip(base, new):
        old_mw, new_mw = before["power"]["mw"], after["power"]["mw"]
        changes.append(f"{short_name(after['level'])} {old_mw:.2f} ({before['run']}) -> "
                       f"{new_mw:.2f} ({after['run']}), {(new_mw - old_mw) / old_mw * 100.0:+.1f}%")
    return "Workload power, mW: " + "; ".join(changes)


def read_base(level, path, run):
    report, where = load_report(level, path, run)
    figures = {"level": level, "run": run, "where": where, "power": read_power(report, where)}
    if design(level) != PARTITION:
        figures["partition_mw"] = partition_power_note(report, where)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH:RUN",
                        help=f"report.json of each of {', '.join(LEVELS)} and its run name")
    parser.add_argument("--base", action="append", default=[], metavar="LEVEL=PATH:RUN",
                        help="report.json of an earlier build, for the power comparison")
    arguments = parser.parse_args()

    try:
        # read every level
        specs = collect_specs(arguments.report, "--report")
        levels = [read_figures(level, *specs[level]) for level in LEVELS]
        by_level = {figures["level"]: figures for figures in levels}

        # pair each top with its partition
        for end in REVISIONS:
            top, partition = by_level[f"{TOP}{end}"], by_level[f"{PARTITION}{end}"]
            check_same_build(top, partition)
            top["total_cells"] = top["cells"] + PARTITION_COPIES * partition["cells"]

        # read the earlier build's power
        base = None
        if arguments.base:
            base_specs = collect_specs(arguments.base, "--base")
            base = [read_base(level, *base_specs[level]) for level in LEVELS]
            base_by_level = {figures["level"]: figures for figures in base}
            for end in REVISIONS:
                check_partition_power(base_by_level[f"{TOP}{end}"], base_by_level[f"{PARTITION}{end}"])
    except ReportError as error:
        progress(f"FAIL: {error}")
        return 1

    # print the tables
    print(figures_table(levels))
    print()
    print(f"The top's power includes its {PARTITION_COPIES} partitions at the power of their own runs.")
    print()
    print(paths_table(levels))
    if base is not None:
        print()
        print(power_line(base, levels))
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
