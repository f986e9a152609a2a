import argparse
import hashlib
import itertools
import json
import math
import os
import re
import sys
import textwrap
import tomllib

CORNERS = ["SS", "TT", "FF"]
RAILS = ["VDD", "VSS"]
PAD_UM = 16.0
MARGIN = 1.25


def fail(message):
    sys.exit(f"integration: {message}")


def shown(path, root):
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# CLOCK TABLES
def read_corner(path):
    if not os.path.isfile(path):
        fail(f"no clock table at {path}; the corner's session did not finish")
    corner = {"tree": [], "port": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("tree", "port"):
                corner[fields[0]].append(fields[1:])
            else:
                corner[fields[0]] = fields[1]
    if not corner["tree"] or not corner["port"]:
        fail(f"{path} holds no latencies")
    return corner


def ps(value):
    return f"{float(value):.1f}"


# BUMPS
def bump_groups(points):
    groups = []
    for layer, x, y in points:
        near = [group for group in groups if any(math.dist((x, y), other) < PAD_UM for other in group)]
        merged = [(x, y)] + [point for group in near for point in group]
        groups = [group for group in groups if group not in near] + [merged]
    return [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group), len(group)) for group in groups]


def lines_of(values):
    found = []
    for value in sorted(values):
        if found and value - found[-1][-1] < PAD_UM:
            found[-1].append(value)
        else:
            found.append([value])
    return [sum(line) / len(line) for line in found]


def pitch(values):
    steps = {round(b - a, 3) for a, b in zip(values, values[1:])}
    return " and ".join(f"{step:g}" for step in sorted(steps)) if steps else "-"


# The steps between bumps of one rail that share a row (across 1, along 0)
# or a column (across 0, along 1)
def spacing(bumps, across, along):
    steps = set()
    for line in lines_of([bump[across] for bump in bumps]):
        values = sorted(bump[along] for bump in bumps if abs(bump[across] - line) < PAD_UM)
        steps |= {round(b - a, 3) for a, b in zip(values, values[1:])}
    return " and ".join(f"{step:g}" for step in sorted(steps)) if steps else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    signoff = os.path.abspath(arguments.signoff)

    corners = {name: read_corner(os.path.join(arguments.tables, f"{name}.tsv")) for name in CORNERS}
    databases = {corner["database"] for corner in corners.values()}
    if len(databases) != 1:
        fail(f"the corners were timed on different databases: {sorted(databases)}")
    database = databases.pop()
    for name, corner in corners.items():
        expected = os.path.join(signoff, "parasitics", f"{name}.spef")
        if os.path.abspath(corner["parasitics"]) != expected:
            fail(f"{name} was timed with {corner['parasitics']}, not with {expected}")

    # SIGN-OFF REPORT
    report_path = os.path.join(signoff, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no sign-off report at {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})

    read = {digest for path, digest in report.get("inputs", {}).items() if path.endswith(".odb")}
    if sha256(database) not in read:
        fail(f"{database} is not the database that the sign-off run in {signoff} read")

    def figure(check, key):
        try:
            return float(checks[check]["figures"][key]["value"])
        except (KeyError, TypeError, ValueError):
            fail(f"{report_path} has no figure {key} of check {check}")

    power_mw = figure("power", "power_mw")
    window_rate = figure("bench", "bench_power_events_per_kcycle")
    window_fills = figure("bench", "bench_power_fills")
    drop_pct = figure("ir", "ir_drop_pct")
    drop_mv = figure("ir", "ir_drop_mv")
    rail_drop = {}
    for item in checks.get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        numbers = re.match(r"([0-9.]+) %.*?([0-9.]+) mV", item.get("text", ""))
        if match and numbers:
            rail_drop[match.group(1)] = (float(numbers.group(1)), float(numbers.group(2)))
    for rail in RAILS:
        if rail not in rail_drop:
            fail(f"{report_path} gives no static drop for {rail} (item drop/{rail} of check ir)")

    # SIGN-OFF CONFIGURATION
    config_path = os.path.join(root, "signoff", "ccc.toml")
    with open(config_path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    power_corner = power.get("corner", "TT")
    if power_corner not in corners:
        fail(f"the power corner {power_corner} is not one of {CORNERS}")
    sources = power.get("sources", {})
    for rail in RAILS:
        if not sources.get(rail):
            fail(f"{config_path} gives no power.sources.{rail}")

    # The database's own feed points, as the grid script wrote them
    own_path = os.path.join(os.path.dirname(database), "ccc_bump_sources.toml")
    own_sources = None
    if os.path.isfile(own_path):
        with open(own_path, "rb") as handle:
            own_sources = tomllib.load(handle).get("sources", {})

    run = os.path.basename(signoff)
    lines = [
        f".. Generated by flow/integration.tcl and flow/integration.py from {shown(database, root)} "
        f"and the sign-off run {shown(signoff, root)}. Do not edit.",
        "",
        "Frigate-CCC integration figures",
        "===============================",
        "",
        f"These figures are measured on the routed database of sign-off run {run}, in func mode, with the "
        "sign-off parasitics and one corner loaded at a time. Figures marked as estimates rest on the fakeram "
        "SRAM models, which have a typical view only and whose power is the Liberty's with the configured "
        "addition.",
        "",
    ]

    # PORT REGISTERS
    lines += [
        "Port register clock latency",
        "---------------------------",
        "",
        "Each interface's port registers are those that its input ports' paths end at and its output ports' "
        "paths start from. A register's latency is the midpoint of its early and late clock arrival, as the "
        "constraints' mean arrival counts it, and the skew is the spread within the group. ``tdo`` is "
        "launched on the falling edge of ``tck``, and its latency counts from that edge. Times are in ps.",
        "",
    ]
    for name in CORNERS:
        rows = []
        for interface, direction, clock, count, low, mean, high, macros in corners[name]["port"]:
            label = interface + (" (estimate)" if int(macros) else "")
            rows.append([label, direction, f"``{clock}``", count, ps(low), ps(mean), ps(high), ps(float(high) - float(low))])
        lines += [f"{name} ({float(corners[name]['voltage']):g} V):", "",
                  table(["Interface", "Direction", "Clock", "Registers", "Min", "Mean", "Max", "Skew"], rows)]

    # INSERTION DELAY
    rows = []
    for name in CORNERS:
        for clock, kind, count, low, mean, high in corners[name]["tree"]:
            pins = "SRAM clock pins (estimate)" if kind == "sram" else "registers"
            rows.append([name, f"``{clock}``", pins, count, ps(low), ps(mean), ps(high)])
    lines += [
        "Clock insertion delay",
        "---------------------",
        "",
        "The insertion delay runs from each clock port to the clock pins of the flops and latches, and to "
        "the SRAM clock pins, which hang on the register tree. Times are in ps.",
        "",
        table(["Corner", "Clock", "Pins", "Count", "Min", "Mean", "Max"], rows),
    ]

    # SUPPLY
    volts = power.get("volts", {})
    rows = []
    for rail in RAILS:
        voltage = float(volts.get(rail, corners[power_corner]["voltage"]))
        current = power_mw / voltage
        pct, mv = rail_drop[rail]
        rows.append([rail, f"{voltage:g}", f"{current:.1f}", f"{MARGIN * current:.1f}",
                     f"{pct:.2f} ({mv:.2f} mV)", f"{MARGIN * pct:.2f}"])
    lines += [
        "Supply current and static drop",
        "------------------------------",
        "",
        f"The block draws {power_mw:.2f} mW on the power window of the workload "
        f"(``{power.get('workload', '-')}``), which accepts {window_rate:,.0f} events per kcycle with "
        f"{window_fills:,.0f} fills, at {power_corner}, and each rail carries that power over the "
        f"supply that the corner's cell Liberty gives. The static drop is sign-off's, judged at {power_corner} with the bumps as ideal "
        f"supplies, and its worst rail is {drop_pct:.2f}% ({drop_mv:.2f} mV). Drop is linear in current, "
        f"so the figures at {MARGIN:g} times the power are scaled. All of them are estimates.",
        "",
        table(["Rail", "Supply (V)", "Current (mA)", f"At {MARGIN:g} x (mA)", "Static drop (%)",
               f"At {MARGIN:g} x (%)"], rows),
    ]

    # BUMP FEED POINTS
    groups = {rail: bump_groups(sources[rail]) for rail in RAILS}
    every = [group for rail in RAILS for group in groups[rail]]
    columns = lines_of([x for x, _, _ in every])
    rows_y = lines_of([y for _, y, _ in every])
    rows = []
    for rail in RAILS:
        bumps = groups[rail]
        nearest = min((math.dist(a[:2], b[:2]) for a, b in itertools.combinations(bumps, 2)), default=0.0)
        along_rows = spacing(bumps, 1, 0)
        along_columns = spacing(bumps, 0, 1)
        per_bump = sorted({count for _, _, count in bumps})
        rows.append([rail, len(sources[rail]), len(bumps), " or ".join(map(str, per_bump)),
                     f"{nearest:.1f}", along_rows, along_columns])
    same = "the same as" if own_sources is None or all(own_sources.get(rail) == sources[rail] for rail in RAILS) \
        else "different from"
    own_note = ("The database's folder holds no feed points of its own." if own_sources is None else
                f"The feed points that the grid script wrote for this database are {same} the committed ones.")
    lines += [
        "Bump feed points",
        "----------------",
        "",
        f"Sign-off feeds each rail at the points of the committed configuration's power sources, on "
        f"{' and '.join(sorted({point[0] for rail in RAILS for point in sources[rail]}))}. "
        f"The points under one {PAD_UM:g} um pad are counted as one bump. The bumps form {len(columns)} "
        f"columns at {pitch(columns)} um and {len(rows_y)} rows at {pitch(rows_y)} um, and the first bump "
        f"centre is at ({columns[0]:.2f}, {rows_y[0]:.2f}) um from the die's south-west corner. {own_note} "
        "Distances are in um.",
        "",
        table(["Rail", "Feed points", "Bumps", "Points per bump", "Nearest bump", "Pitch in a row",
               "Pitch in a column"], rows),
    ]

    text = "\n".join(line if "\n" in line or line.startswith("..") else textwrap.fill(line, 100, break_on_hyphens=False)
                     for line in lines).rstrip("\n") + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"integration: wrote {arguments.output} from {shown(database, root)} and {shown(signoff, root)}")


if __name__ == "__main__":
    main()
