import argparse
import re
from collections import defaultdict
from pathlib import Path

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["SS", "FF"]
SETUP_MARGIN = 25.0  # ps
HOLD_MARGIN = 10.0  # ps
SLEW_LIMIT = 300.0  # ps, the repair target of the SDC

KINDS = [
    "tap", "tie", "scan flop", "flop", "clock gate", "lockup latch", "clock tree", "ECO",
    "hold buffer", "placement repair", "long-wire repair", "load and slew repair", "setup repair",
    "port buffer", "scan enable tree", "scan buffer", "skew delay", "repair upsized",
    "other buffer", "inverter",
]
FIXED = {"tap", "tie", "scan flop", "flop", "clock gate", "lockup latch"}
NOT_SIZED = FIXED | {"clock tree", "ECO", "hold buffer"}
REPAIR = {"placement repair", "long-wire repair", "load and slew repair"}


# SESSION FILES
def number(text):
    return None if text in ("unconstrained", "-") else float(text)


def read_session(path):
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 14:
            raise SystemExit(f"area_table: {path} has a line of {len(fields)} fields, not 14")
        name, master, kind, area, setup, hold, late, early, slew, target, target_area, driver, load_in, load_out = fields
        rows[name] = {
            "master": master, "kind": kind, "area": float(area),
            "setup": number(setup), "hold": number(hold),
            "late": number(late), "early": number(early), "slew": float(slew),
            "target": None if target == "-" else target, "target_area": number(target_area),
            "driver": None if driver == "-" else driver,
            "load_in": number(load_in), "load_out": number(load_out),
        }
    if not rows:
        raise SystemExit(f"area_table: {path} is empty")
    return rows


def kind_order(kind):
    if kind in KINDS:
        return (KINDS.index(kind), 0.0)
    drive = re.match(r"logic x(p?)(\d+)(?:p(\d+))?$", kind)
    if drive:
        value = float(f"{drive.group(2)}.{drive.group(3) or 0}")
        return (len(KINDS), value / 10 if drive.group(1) else value)
    return (len(KINDS) + 1, 0.0)


def drive(master):
    match = re.search(r"x(p?)(\d+)(?:p(\d+))?f?_ASAP7", master)
    value = float(f"{match.group(2)}.{match.group(3) or 0}")
    return value / 10 if match.group(1) else value


# CRITERIA
def setup_room(sessions, name, allowance):
    """Setup slack at SS in every mode leaves the margin plus the allowance."""
    for mode in MODES:
        slack = sessions[mode, "SS"][name]["setup"]
        if slack is not None and slack < SETUP_MARGIN + allowance:
            return False
    return True


def hold_room(sessions, name, taken=None):
    """Hold slack at SS and FF in every mode leaves the margin plus the early
    delay that removal takes off, and taken[corner] for cells removed before."""
    for mode in MODES:
        for corner in CORNERS:
            row = sessions[mode, corner][name]
            spent = taken[corner] if taken else 0.0
            if row["hold"] is not None and row["hold"] < HOLD_MARGIN + row["early"] + spent:
                return False
    return True


def driver_room(sessions, name):
    """The driver of a removed buffer takes its output load, so its slew and
    its late delay grow with the ratio of the added load to its present load."""
    row = sessions["func", "SS"][name]
    driver = row["driver"]
    if driver not in sessions["func", "SS"] or not row["load_in"] or row["load_out"] is None:
        return False
    ratio = row["load_out"] / row["load_in"]
    slew = max(sessions[mode, "SS"][driver]["slew"] for mode in MODES)
    if slew * (1 + ratio) > SLEW_LIMIT:
        return False
    return setup_room(sessions, driver, own_delay(sessions, driver, "late", "SS") * ratio)


def own_delay(sessions, name, field, corner):
    return max(sessions[mode, corner][name][field] for mode in MODES)


def hold_groups(base, names):
    """Hold buffers joined where one drives another; they share hold slack."""
    parent = {name: name for name in names}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in names:
        driver = base[name]["driver"]
        if driver in parent:
            parent[root(name)] = root(driver)
    groups = defaultdict(list)
    for name in names:
        groups[root(name)].append(name)
    return list(groups.values())


# TABLE
def rst_table(head, rows):
    widths = [max(len(str(row[i])) for row in rows + [head]) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).ljust(width) if i == 0 else str(cell).rjust(width) for i, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def census(path):
    rows = read_session(path)
    count, area = defaultdict(int), defaultdict(float)
    for row in rows.values():
        count[row["kind"]] += 1
        area[row["kind"]] += row["area"]
    table = [[kind, count[kind], f"{area[kind]:.2f}"] for kind in sorted(count, key=kind_order)]
    table.append(["total", sum(count.values()), f"{sum(area.values()):.2f}"])
    print(rst_table(["kind", "cells", "area (um2)"], table))


DEFINITIONS = f"""\
Removal. A buffer goes when its driver can take the buffer's output load and hold still closes
without it. The driver's slew at SS, scaled by its load after removal over its load now, must
stay within {SLEW_LIMIT:.0f} ps, and its setup slack at SS in every mode must be at least {SETUP_MARGIN:.0f} ps
plus its own late delay times the added load over its present load. The buffer's hold slack
at SS and at FF in every mode must be at least {HOLD_MARGIN:.0f} ps plus its own early delay at that
corner.

(b) Hold buffers. Those that drive one another form a group, and the early delays of the
buffers removed first are spent from the hold slack of the rest. Larger buffers go first.

(c) Placement, long-wire, load and slew and rebuffer repair buffers, larger first. A buffer
stays when its driver or a buffer it drives is removed already.

(a) Downsizing. A cell steps down to the next smaller master of the same function and
threshold voltage that synthesis may use. Its setup slack at SS in every mode must be at least
{SETUP_MARGIN:.0f} ps plus its own late delay at SS, and its output slew times the drive ratio must stay
within {SLEW_LIMIT:.0f} ps. Fixed cells, the clock tree, ECO cells, hold buffers, removed buffers and
their drivers keep their size.

Room is the sum of (a), (b) and (c). Setup is judged for each cell alone, so cells that share
a path may together need more slack than the path has.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--census", action="store_true", help="count the one file given by kind")
    args = parser.parse_args()
    if args.census:
        census(args.folder)
        return

    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            sessions[mode, corner] = read_session(args.folder / f"{mode}_{corner}.tsv")
    base = sessions["func", "SS"]
    for key, rows in sessions.items():
        if rows.keys() != base.keys():
            raise SystemExit(f"area_table: session {key[0]} {key[1]} holds other cells than func SS")

    # Worst slacks read
    worst = []
    for (mode, corner), rows in sessions.items():
        setups = [row["setup"] for row in rows.values() if row["setup"] is not None]
        holds = [row["hold"] for row in rows.values() if row["hold"] is not None]
        worst.append([mode, corner, f"{min(setups):.2f}", f"{min(holds):.2f}"])

    # Hold buffers by group, largest first
    removed = {}
    holds = [name for name, row in base.items() if row["kind"] == "hold buffer"]
    for group in hold_groups(base, holds):
        taken = {corner: 0.0 for corner in CORNERS}
        for name in sorted(group, key=lambda name: -base[name]["area"]):
            if driver_room(sessions, name) and hold_room(sessions, name, taken):
                removed[name] = base[name]["area"]
                for corner in CORNERS:
                    taken[corner] += own_delay(sessions, name, "early", corner)

    # Repair buffers, largest first, never next to another removed buffer
    loads = defaultdict(set)
    for name, row in base.items():
        if row["driver"]:
            loads[row["driver"]].add(name)
    repair = [name for name, row in base.items()
              if row["kind"] in REPAIR or (row["kind"] == "setup repair" and name.startswith("rebuffer"))]
    for name in sorted(repair, key=lambda name: -base[name]["area"]):
        if base[name]["driver"] in removed or loads[name] & removed.keys():
            continue
        if driver_room(sessions, name) and hold_room(sessions, name):
            removed[name] = base[name]["area"]

    # Downsizing, except removed buffers and their drivers
    drivers = {base[name]["driver"] for name in removed}
    resized = {}
    for name, row in base.items():
        if row["kind"] in NOT_SIZED or not row["target"] or row["master"].startswith("HB"):
            continue
        if name in removed or name in drivers:
            continue
        ratio = drive(row["master"]) / drive(row["target"])
        slew = max(sessions[mode, "SS"][name]["slew"] for mode in MODES)
        if setup_room(sessions, name, own_delay(sessions, name, "late", "SS")) and slew * ratio <= SLEW_LIMIT:
            resized[name] = row["area"] - row["target_area"]

    # By kind
    table = []
    totals = defaultdict(float)
    for kind in sorted({row["kind"] for row in base.values()}, key=kind_order):
        names = [name for name, row in base.items() if row["kind"] == kind]
        down = [name for name in names if name in resized]
        gone = [name for name in names if name in removed]
        values = {
            "cells": len(names), "area": sum(base[name]["area"] for name in names),
            "down": len(down), "saved": sum(resized[name] for name in down),
            "gone": len(gone), "freed": sum(removed[name] for name in gone),
        }
        for key, value in values.items():
            totals[key] += value
        room = values["saved"] + values["freed"]
        table.append([kind, values["cells"], f"{values['area']:.2f}",
                      values["down"] or "", f"{values['saved']:.2f}" if down else "",
                      values["gone"] or "", f"{values['freed']:.2f}" if gone else "",
                      f"{room:.2f}" if room else ""])
    table.append(["total", int(totals["cells"]), f"{totals['area']:.2f}", int(totals["down"]), f"{totals['saved']:.2f}",
                  int(totals["gone"]), f"{totals['freed']:.2f}", f"{totals['saved'] + totals['freed']:.2f}"])

    # Clock tree, for information only
    tree = [name for name, row in base.items() if row["kind"] == "clock tree" and row["target"]]
    tree_saved = sum(base[name]["area"] - base[name]["target_area"] for name in tree)

    print(rst_table(["mode", "corner", "worst setup (ps)", "worst hold (ps)"], worst))
    print()
    print(DEFINITIONS)
    print(rst_table(["kind", "cells", "area (um2)", "(a) cells", "(a) saved", "(b)(c) cells", "(b)(c) freed", "room (um2)"], table))
    print()
    print(f"The clock tree is not sized here, because its skew would move. Of its cells {len(tree)} have a smaller "
          f"master, {tree_saved:.2f} um2 if each stepped down once.")


if __name__ == "__main__":
    main()
