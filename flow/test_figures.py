import argparse
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib

MODES = ["func", "capture", "shift"]
CHECKS = ["gatesim-scan", "gatesim-mbist", "gatesim-x"]

# Tester edges of the Test pins table, ns after the rising clock edge
TESTER = [
    ("``scan_in``", ["scan_in"], "input", "clk", "driven", 2.0),
    ("``scan_out``", ["scan_out"], "output", "clk", "strobed", 9.0),
    ("``tms``, ``tdi``", ["tms", "tdi"], "input", "tck", "driven", 4.0),
    ("``tdo``", ["tdo"], "output", "tck", "strobed", 18.0),
]

# The sign-off mode and port pattern that budget each port
BUDGET_MODES = {"scan_in": "shift", "scan_out": "shift", "tms": "func", "tdi": "func", "tdo": "func"}
BUDGET_NAMES = {"scan_in": "scan_*", "scan_out": "scan_*", "tms": "tms", "tdi": "tdi", "tdo": "tdo"}


def fail(message):
    sys.exit(f"test-figures: {message}")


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


def spans(numbers):
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][-1] + 1:
            runs[-1].append(number)
        else:
            runs.append([number])
    words = []
    for run in runs:
        if len(run) >= 3:
            words.append(f"{run[0]} to {run[-1]}")
        else:
            words += [str(number) for number in run]
    return ", ".join(words)


def names(items):
    quoted = [f"``{item}``" for item in items]
    return quoted[0] if len(quoted) == 1 else ", ".join(quoted[:-1]) + " and " + quoted[-1]


# SESSION TABLES
def read_session(path):
    if not os.path.isfile(path):
        fail(f"no table at {path}; its session did not finish")
    session = {"arrival": {}, "budget": {}, "chain": [], "gated_end": [], "unscanned": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "arrival":
                    clock, count, mean, period, reference, reference_ps = fields[1:]
                    session["arrival"][clock] = {"count": int(count), "mean": float(mean), "period": float(period),
                                                 "reference": reference, "reference_ps": float(reference_ps)}
                elif kind == "budget":
                    port, direction, clock, side, delay = fields[1:]
                    session["budget"].setdefault(port, {})[side] = (clock, float(delay))
                elif kind == "chain":
                    index, flops, lockups, inverted, ring = map(int, fields[1:])
                    session["chain"].append({"index": index, "flops": flops, "lockups": lockups,
                                             "inverted": bool(inverted), "ring": ring})
                elif kind == "gated_end":
                    index, end, cell, gate = fields[1:]
                    session["gated_end"].append((int(index), end, cell, gate))
                elif kind == "unscanned":
                    session["unscanned"][fields[1]] = (int(fields[2]), fields[3:])
                elif kind in ("chains_planned", "scan_cells", "lockups", "clock_gates"):
                    session[kind] = int(fields[1])
                elif kind in ("mode", "database", "parasitics"):
                    session[kind] = fields[1]
                else:
                    raise ValueError(kind)
            except ValueError:
                fail(f"{path}, line {number}: cannot read '{line.rstrip()}'")
    for clock in ("clk", "tck"):
        if clock not in session["arrival"]:
            fail(f"{path} gives no mean arrival for {clock}")
    for key in ("mode", "database", "parasitics"):
        if key not in session:
            fail(f"{path} gives no {key}")
    if session["mode"] == "func":
        for key in ("chains_planned", "scan_cells", "lockups", "clock_gates"):
            if key not in session:
                fail(f"{path} gives no {key}")
        for group in ("tap", "reset", "level"):
            if group not in session["unscanned"]:
                fail(f"{path} gives no count of the {group} flops off the chains")
    return session


# SIGN-OFF BUDGETS
# The configuration and the files it includes, read for the TAP and scan
# port budgets in percent of the period
def port_budgets(root):
    entries = []
    pending = [os.path.join(root, "signoff", "ccc.toml")]
    while pending:
        path = pending.pop()
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        includes = config.get("include", [])
        pending += [os.path.join(root, name) for name in ([includes] if isinstance(includes, str) else includes)]
        entries += config.get("timing", {}).get("port", [])
    budgets = {}
    for port, mode in BUDGET_MODES.items():
        found = [entry for entry in entries if entry.get("name") == BUDGET_NAMES[port] and mode in entry.get("modes", [])]
        key = "input_pct" if port in ("scan_in", "tms", "tdi") else "output_pct"
        values = [entry[key] for entry in found if key in entry]
        if len(values) != 1:
            fail(f"the sign-off configuration gives {len(values)} {key} budgets for {BUDGET_NAMES[port]} in {mode}")
        budgets[port] = values[0]
    return budgets


# GATE-LEVEL SIMULATIONS
def read_log(directory, check):
    path = os.path.join(directory, f"{check}.log")
    status_path = os.path.join(directory, f"{check}.status")
    for name in (path, status_path):
        if not os.path.isfile(name):
            fail(f"no {os.path.basename(name)} in {directory}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    with open(status_path) as handle:
        status = handle.read().strip()
    netlist = re.search(r'^test -s "([^"]+)"', text, re.M)
    if not netlist:
        fail(f"{path} does not name the netlist it simulated")
    return path, text, status, netlist.group(1)


def gatesim_rows(directory, root, database, chains):
    rows = []
    expected_netlist = os.path.join(os.path.dirname(database), "6_final.v")
    for check in CHECKS:
        path, text, status, netlist = read_log(directory, check)
        netlist_path = os.path.abspath(os.path.join(root, netlist))
        if os.path.realpath(netlist_path) != os.path.realpath(expected_netlist):
            fail(f"{path} simulated {netlist}, not the netlist of {shown(database, root)}")
        if os.path.getmtime(path) < os.path.getmtime(database):
            fail(f"{path} is older than {shown(database, root)}")

        if check == "gatesim-scan":
            lengths = {int(chain): int(length) for chain, length in re.findall(r"^chain\s+(\d+)\s+length\s+(\d+)", text, re.M)}
            summary = re.search(r"^(\d+) shifts into (\d+) chains of (\d+) to (\d+) flops$", text, re.M)
            verdict = re.findall(r"^GATESIM (PASS|FAIL.*)$", text, re.M)
            if not summary or len(verdict) != 1 or len(lengths) != len(chains):
                fail(f"{path} has no complete scan result")
            measured = {chain["index"]: chain["flops"] for chain in chains}
            if lengths != measured:
                fail(f"{path} shifted chains of other lengths than the database holds")
            result = (f"``{summary.group(0)}``, every chain returning its input (``GATESIM {verdict[0]}``)"
                      if verdict[0] == "PASS" else f"``GATESIM {verdict[0]}``")
        elif check == "gatesim-mbist":
            parts = re.split(r"^(?=stuck cell in macro)", text, flags=re.M)
            if len(parts) != 2:
                fail(f"{path} holds no run with a stuck cell")
            runs = []
            for part in parts:
                macros = re.findall(r"^macro\s+(\d+)\s+done (\d)\s+fail (\d)\s+first failing address (\d+)$", part, re.M)
                verdict = re.findall(r"^GATESIM (PASS|FAIL.*)$", part, re.M)
                if len(macros) != 13 or len(verdict) != 1:
                    fail(f"{path} has no complete memory-test result")
                runs.append((macros, verdict[0]))
            fault = re.search(r"^stuck cell in macro (\d+) \((\S+)\) at address (\d+)$", parts[1], re.M)
            if not fault:
                fail(f"{path} does not name its stuck cell")
            (passing, passing_verdict), (faulty, faulty_verdict) = runs
            done = sum(done == "1" for _, done, _, _ in passing)
            passing_failed = sum(bad == "1" for _, _, bad, _ in passing)
            failed = [(macro, address) for macro, _, bad, address in faulty if bad == "1"]
            result = (f"{done} of 13 macros done, {passing_failed or 'none'} failing (``GATESIM {passing_verdict}``). "
                      f"With a stuck cell in "
                      f"``{fault.group(2)}`` at address {fault.group(3)}, "
                      + ", ".join(f"macro {macro} fails at address {address}" for macro, address in failed)
                      + f" (``GATESIM {faulty_verdict}``)")
            verdict = [faulty_verdict if passing_verdict == "PASS" else passing_verdict]
        else:
            line = re.search(r"^(PASS|FAIL): .*$", text, re.M)
            if not line:
                fail(f"{path} has no four-state result")
            verdict = [line.group(1)]
            result = f"``{line.group(0).split(';')[0]}``"
        if status != "0" or verdict[0] != "PASS":
            fail(f"{check} failed on {netlist} (exit {status}): {result}")
        rows.append((check, shown(netlist_path, root), result))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff", default="")
    parser.add_argument("--gatesim", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)

    sessions = {mode: read_session(os.path.join(arguments.tables, f"{mode}.tsv")) for mode in MODES}
    databases = {session["database"] for session in sessions.values()}
    spefs = {session["parasitics"] for session in sessions.values()}
    if len(databases) != 1 or len(spefs) != 1:
        fail("the sessions read different databases or parasitics")
    database = os.path.abspath(databases.pop())
    spef = spefs.pop()
    func = sessions["func"]
    shift = sessions["shift"]
    capture = sessions["capture"]
    if not os.path.isfile(database):
        fail(f"no database at {database}")
    digest = sha256(database)
    variant = os.path.basename(os.path.dirname(database))
    stage = os.path.splitext(os.path.basename(database))[0]

    # PARASITICS
    if spef == "none":
        if arguments.signoff:
            fail("a sign-off run is named, but the sessions read no parasitics")
        parasitics = "no parasitics (a development reading, clock arrivals from the cells' pin loads alone)"
        source = f"{shown(database, root)} without parasitics"
    else:
        if not arguments.signoff:
            fail(f"the sessions read the parasitics {spef}, but no sign-off run is named")
        signoff = os.path.abspath(arguments.signoff)
        if os.path.abspath(spef) != os.path.join(signoff, "parasitics", "SS.spef"):
            fail(f"the sessions read {spef}, not the SS parasitics of {signoff}")
        report_path = os.path.join(signoff, "report.json")
        if not os.path.isfile(report_path):
            fail(f"no sign-off report at {report_path}")
        with open(report_path) as handle:
            report = json.load(handle)
        recorded = {value for path, value in report.get("inputs", {}).items() if path.endswith(".odb")}
        if digest not in recorded:
            fail(f"{database} is not the database that the sign-off run in {signoff} read")
        parasitics = f"the SS parasitics of sign-off run {os.path.basename(signoff)}"
        source = f"{shown(database, root)} with the parasitics {shown(spef, root)}"

    # SCAN CHAINS
    chains = sorted(func["chain"], key=lambda chain: chain["index"])
    if not chains:
        fail("the func session traced no chain")
    if len(chains) != func["chains_planned"]:
        fail(f"{len(chains)} chains traced, {func['chains_planned']} planned")
    lengths = [chain["flops"] for chain in chains]
    if max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one cell")
    for chain in chains:
        if chain["inverted"] != bool(chain["flops"] % 2):
            fail(f"chain {chain['index']} of {chain['flops']} cells returns its input "
                 f"{'inverted' if chain['inverted'] else 'in phase'}")
    if sum(lengths) != func["scan_cells"] or sum(chain["lockups"] for chain in chains) != func["lockups"]:
        fail("the chains do not hold every scan cell and lockup latch")

    groups = {}
    for chain in chains:
        key = (chain["flops"], chain["inverted"], chain["lockups"], chain["ring"])
        groups.setdefault(key, []).append(chain["index"])
    rows = []
    for (flops, inverted, lockups, ring), members in sorted(groups.items(), key=lambda item: item[1][0]):
        rows.append([spans(members), flops, "inverted" if inverted else "in phase", lockups, ring])

    period_ns = shift["arrival"]["clk"]["period"] / 1000.0
    longest = max(lengths)
    in_phase = [chain["index"] for chain in chains if not chain["inverted"]]
    inverted = [chain["index"] for chain in chains if chain["inverted"]]
    phases = []
    if in_phase:
        phases.append(f"chains {spans(in_phase)} return their input in phase")
    if inverted:
        phases.append(f"chains {spans(inverted)} inverted")

    gated = [f"chain {index} {'begins' if end == 'first' else 'ends'} on ``{cell}``, behind the clock gate ``{gate}``"
             for index, end, cell, gate in sorted(func["gated_end"])]
    if gated:
        ends = (f"In this run {' and '.join(gated)}. Every other chain begins and ends on a flop of the ungated "
                "tree.")
    else:
        ends = "Every chain begins and ends on a flop of the ungated tree."

    run = arguments.run
    lines = [
        f".. Generated by flow/test_figures.tcl and flow/test_figures.py from {source}. Do not edit.",
        "",
        "Frigate-CCC test figures",
        "========================",
        "",
        f"These figures are measured on the {stage} database of variant {variant} in run {run} "
        f"({shown(database, root)}, whose SHA-256 begins {digest[:16]}), with {parasitics}. "
        f"The clock arrivals are timed at SS with the func, capture and shift constraints, one session each. The rules "
        "that they follow are given in Frigate-CCC test.",
        "",
        "Scan chains",
        "-----------",
        "",
        f"Run {run} has {func['scan_cells']:,} scan cells and {func['lockups']:,} lockup latches in "
        f"{len(chains)} chains of {min(lengths)} to {max(lengths)} cells, traced in the database from each "
        f"``scan_in`` port to its ``scan_out`` port. The ring-domain cells of a chain are those that "
        f"``ring_clk`` clocks in func. In this run {' and '.join(phases)}.",
        "",
        table(["Chains", "Length", "``scan_out``", "Lockups", "Ring-domain cells"], rows),
        f"A load takes {longest} shifts, as many as the longest chain has cells, which is "
        f"{longest * period_ns / 1000.0:.2f} us at {1000.0 / period_ns:g} MHz. {ends}",
        "",
    ]

    # FLOPS OFF THE CHAINS
    unscanned = func["unscanned"]
    tap_count, tap_synchronizers = unscanned["tap"]
    if "u_tap.u_done_sync" not in tap_synchronizers:
        fail("the TAP's flops do not include its done synchronizer")
    reset_count, resets = unscanned["reset"]
    level_count, levels = unscanned["level"]
    if not resets or not levels:
        fail("no synchronizer named among the flops off the chains")
    rows = [
        ["TAP (``u_tap``) with its done synchronizer", tap_count],
        [f"Reset synchronizers {names(resets)}", reset_count],
        [f"Level synchronizers {names(levels)}", level_count],
    ]
    lines += [
        "Flops off the chains and clock gates",
        "------------------------------------",
        "",
        f"The flops off the chains are counted in the netlist of this database, and each of them matches the "
        f"scan exclusion list. The netlist has {func['clock_gates']} clock gates (ICG cells).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 80 20",
        "",
        "   * - Flops",
        "     - Count",
    ]
    for label, count in rows:
        lines += [f"   * - {label}", f"     - {count}"]
    lines += [""]

    # CLOCK ARRIVAL AND TESTER WINDOWS
    # clk counted ungated and gated together in capture, and as the shift
    # constraints count it, which leaves the gated registers out
    budgets = port_budgets(root)
    readings = [
        ("clk", capture, "capture", "ungated and gated, ring domain on ``clk``"),
        ("clk", shift, "shift", "as the shift constraints count them"),
        ("tck", func, "func", "every ``tck`` register"),
    ]
    rows = []
    for clock, session, mode, registers in readings:
        arrival = session["arrival"][clock]
        rows.append([f"``{clock}``", mode, registers, f"{arrival['count']:,}", f"{arrival['mean']:.1f}",
                     f"``{arrival['reference']}``", f"{arrival['reference_ps'] - arrival['mean']:+.1f}"])
    every = capture["arrival"]["clk"]
    counted = shift["arrival"]["clk"]
    if counted["count"] > every["count"]:
        fail("the shift constraints count more clk registers than capture")
    lines += [
        "Clock arrival and tester windows",
        "--------------------------------",
        "",
        f"The mean clock arrival is taken over the clock pins of the registers that the clock reaches, without "
        f"the clock gates and the SRAM clock pins, as the constraints' ``at_mean_arrival`` counts it, and each "
        f"budget refers to the register nearest the mean (given with its offset). ``clk`` is read in capture, "
        f"where scan mode clocks the ring domain from ``clk`` as in shift and the clock gates pass the clock, "
        f"so that its {every['count']:,} registers are counted ungated and gated together. The shift "
        f"constraints count {counted['count']:,} of them, because with ``scan_en`` held at 1 the timer takes "
        f"no rising edge through a clock gate, and their scan port budgets refer to that mean. ``tck`` is read "
        f"in func. Times are in ps, at SS in run {run}.",
        "",
        table(["Clock", "Mode", "Registers", "Count", "Mean arrival", "Reference register", "Offset"], rows),
    ]

    rows = []
    for signals, ports, direction, clock, action, edge in TESTER:
        means = [(signals, every["mean"] if clock == "clk" else func["arrival"]["tck"]["mean"])]
        if clock == "clk":
            means.append((f"{signals} (shift constraints)", counted["mean"]))
        for label, mean in means:
            windows = set()
            for group in ports:
                mode = BUDGET_MODES[group]
                session = sessions[mode]
                period = session["arrival"][clock]["period"]
                low_pct, high_pct = budgets[group]
                members = [port for port in session["budget"] if re.fullmatch(rf"{group}(\[\d+\])?", port)]
                expected = len(chains) if group.startswith("scan") else 1
                if len(members) != expected:
                    fail(f"the {mode} constraints budget {len(members)} {group} ports, not {expected}")
                for port in members:
                    delays = session["budget"][port]
                    if set(delays) != {"min", "max"} or {delays["min"][0], delays["max"][0]} != {clock}:
                        fail(f"the {mode} constraints do not give {port} a minimum and a maximum delay on {clock}")
                    low, high = delays["min"][1], delays["max"][1]
                    if abs(low - low_pct / 100.0 * period) > 0.5 or abs(high - high_pct / 100.0 * period) > 0.5:
                        fail(f"the {mode} constraints give {port} {low:g} to {high:g} ps, not {low_pct} to "
                             f"{high_pct}% of {period:g} ps as sign-off budgets it")
                if direction == "input":
                    opens, closes = mean + low, mean + high
                else:
                    opens, closes = period + mean - high, period + mean - low
                opens, closes = round(opens / 1000.0, 3), round(closes / 1000.0, 3)
                if not opens < edge < closes:
                    fail(f"{group} is {action} {edge:g} ns after {clock} rises, outside its window of "
                         f"{opens:.2f} to {closes:.2f} ns ({label})")
                windows.add((opens, closes))
            if len(windows) != 1:
                fail(f"{' and '.join(ports)} have different windows")
            meaning = "changes" if direction == "input" else "is valid"
            rows.append([label, f"{period / 1000.0:g} ns", f"{action} {edge:g} ns after ``{clock}`` rises",
                         f"{meaning} from {opens:.2f} to {closes:.2f} ns", f"{min(edge - opens, closes - edge):.2f} ns"])
    lines += [
        "An input changes after the rising edge at the pin, from the mean arrival plus the minimum delay of "
        "its budget to the mean arrival plus the maximum. An output is valid from one period plus the mean "
        "arrival less the maximum delay, and holds until the mean arrival less the minimum delay after the "
        "next edge. The scan rows are given for both ``clk`` means. Every tester edge of the Test pins table "
        "lies inside its windows, and the margin is its distance to the nearer end.",
        "",
        table(["Signals", "Period", "Tester edge", "Window after the edge", "Margin"], rows),
    ]

    # GATE-LEVEL SIMULATIONS
    lines += ["Gate-level simulations", "----------------------", ""]
    if arguments.gatesim:
        rows = gatesim_rows(os.path.abspath(arguments.gatesim), root, database, chains)
        lines += [
            f"The result lines of the netlist simulations, from the logs of {shown(arguments.gatesim, root)}. "
            "Each run is zero-delay.",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "   :widths: 20 30 50",
            "",
            "   * - Run",
            "     - Netlist",
            "     - Result",
        ]
        for check, netlist, result in rows:
            lines += [f"   * - ``make {check}``", f"     - {netlist}", f"     - {result}"]
        lines += [""]
    else:
        lines += [
            f"No logs of ``make gatesim-scan``, ``gatesim-mbist`` or ``gatesim-x`` were given with run {run}, so "
            "no netlist simulation result is reported for this database.",
            "",
        ]

    text = "\n".join(line if "\n" in line or line.startswith(("..", "   ")) else
                     textwrap.fill(line, 100, break_on_hyphens=False) for line in lines).rstrip("\n") + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"test-figures: wrote {arguments.output} from {source}")


if __name__ == "__main__":
    main()
