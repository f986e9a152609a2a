"""Table of the ECO round's timing view by mode and corner (mode_view.tcl),
beside a sign-off run's worst slacks when its folder is given. Every view
file must be there and parse; a missing or short one stops the table."""
import sys
from pathlib import Path

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["SS", "TT", "FF"]


def view(folder, mode, corner):
    path = Path(folder) / f"{mode}_{corner}.tsv"
    fields = path.read_text().split("\t")
    if len(fields) != 8 or fields[:2] != [mode, corner]:
        raise SystemExit(f"mode_view: {path} does not hold one line of 8 fields for {mode} {corner}")
    return float(fields[2]), int(fields[4]), float(fields[5]), int(fields[7])


def signoff(folder, mode, corner):
    """Worst setup and hold (ps) and failing endpoints, from the run's facts."""
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    worst, ends = {}, {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2]) * 1000
        elif fields[0] == "slack":
            side = ends[fields[1]]
            side[fields[5]] = min(float(fields[4]), side.get(fields[5], float("inf")))
    if set(worst) != {"max", "min"}:
        raise SystemExit(f"mode_view: {path} has no worst setup and hold lines")
    failing = {side: sum(1 for slack in ends[side].values() if slack < 0) for side in ends}
    return worst["max"], failing["max"], worst["min"], failing["min"]


def main():
    folder = sys.argv[1]
    run = sys.argv[2] if len(sys.argv) > 2 and sys.argv[2] else None
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup, setup_n, hold, hold_n = view(folder, mode, corner)
            row = [mode, corner, f"{setup:.2f}", str(setup_n), f"{hold:.2f}", str(hold_n)]
            if run:
                s_setup, s_setup_n, s_hold, s_hold_n = signoff(run, mode, corner)
                row += [f"{s_setup:.2f}", str(s_setup_n), f"{s_hold:.2f}", str(s_hold_n),
                        f"{setup - s_setup:+.2f}", f"{hold - s_hold:+.2f}"]
            rows.append(row)
    head = ["mode", "corner", "setup", "n", "hold", "n"]
    if run:
        head += ["s/o setup", "n", "s/o hold", "n", "setup diff", "hold diff"]
    widths = [max(len(r[i]) for r in rows + [head]) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)))
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
