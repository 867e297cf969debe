#!/usr/bin/env python3
"""Difference of two cell-area tables."""

import argparse
import sys

HEADER = ["instance", "master", "unit", "kind", "x0", "y0", "x1", "y1", "area_um2"]
UNITS = [
    "store_input", "coalescing_buffer", "victim_buffer", "first_pass", "summary_update", "set_vector",
    "walker", "record_fifo", "sram_arbiter", "registers", "ring_node", "reset_sync", "glue", "physical",
]
KINDS = {
    "register": "regs", "lockup": "lock-up", "clock_gate": "ICG", "logic": "logic", "clock_tree": "tree",
    "repair_global_place": "rep gpl", "repair_detail_place": "rep dpl", "repair_clock_tree": "rep cts",
    "repair_global_route": "rep grt", "port_buffer": "ports", "hold_scan": "hold scan",
    "hold_function": "hold func", "tap": "taps",
}


def read_table(path):
    sums = {}
    count = 0
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"area: cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"area: {path} does not start with the instance header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                sys.exit(f"area: {path}:{number} has {len(fields)} fields")
            unit, kind = fields[2], fields[3]
            if kind not in KINDS or (unit not in UNITS and unit != "unattributed"):
                sys.exit(f"area: {path}:{number} has unit {unit} and kind {kind}")
            try:
                area = float(fields[8])
            except ValueError:
                sys.exit(f"area: {path}:{number} has area {fields[8]}")
            sums[(unit, kind)] = sums.get((unit, kind), 0.0) + area
            count += 1
    if not count:
        sys.exit(f"area: {path} lists no cells")
    return sums


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate([header] + rows):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def figure(value, signed):
    if abs(value) < 0.05:
        return ""
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def signed(value):
    return "0.0" if abs(value) < 0.05 else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="instances.tsv of the earlier layout")
    parser.add_argument("new", help="instances.tsv of the later layout")
    parser.add_argument("--names", nargs=2, default=["base", "new"], metavar=("BASE", "NEW"))
    arguments = parser.parse_args()
    base = read_table(arguments.base)
    new = read_table(arguments.new)
    base_name, new_name = arguments.names

    # Tabulate units against kinds
    units = UNITS + (["unattributed"] if any(key[0] == "unattributed" for key in list(base) + list(new)) else [])
    change = {key: new.get(key, 0.0) - base.get(key, 0.0) for key in set(base) | set(new)}
    rows = []
    for unit in units:
        row = [unit] + [figure(change.get((unit, kind), 0.0), True) for kind in KINDS]
        row.append(signed(sum(change.get((unit, kind), 0.0) for kind in KINDS)))
        rows.append(row)
    rows.append(["total"] + [signed(sum(change.get((unit, kind), 0.0) for unit in units)) for kind in KINDS]
                + [signed(sum(change.values()))])
    print(f"Cell area {new_name} - {base_name} by unit and kind (um2)")
    print()
    print(rst_table(["unit"] + list(KINDS.values()) + ["total"], rows))
    print()

    # Compare the totals of each kind and unit
    for title, keys, pick in (("kind", list(KINDS), 1), ("unit", units, 0)):
        rows = []
        for key in keys:
            old = sum(value for pair, value in base.items() if pair[pick] == key)
            now = sum(value for pair, value in new.items() if pair[pick] == key)
            label = KINDS[key] if pick else key
            rows.append([label, f"{old:.1f}", f"{now:.1f}", signed(now - old)])
        rows.append(["total", f"{sum(base.values()):.1f}", f"{sum(new.values()):.1f}",
                     signed(sum(new.values()) - sum(base.values()))])
        print(f"Cell area by {title} (um2)")
        print()
        print(rst_table([title, base_name, new_name, "change"], rows))
        print()


if __name__ == "__main__":
    main()
