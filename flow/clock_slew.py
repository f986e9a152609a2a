#!/usr/bin/env python3
# Worst clock slew per clock-pin master, from a sign-off timing run's facts
# (timing/MODE/CORNER/sta.tsv, its 'register' rows) and the final netlist.
# Usage: clock_slew.py STA.tsv NETLIST.v [LIMIT_PS]
# Prints: master, clock pins, worst slew (ps), pins over the limit, worst pin.
import collections
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: clock_slew.py STA.tsv NETLIST.v [LIMIT_PS]")
facts, netlist = sys.argv[1], sys.argv[2]
limit = float(sys.argv[3]) if len(sys.argv) == 4 else 60.0

masters = {}
with open(netlist) as handle:
    for match in re.finditer(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\(', handle.read(), re.M):
        masters[match.group(2).lstrip('\\')] = match.group(1)

worst = {}
pins = collections.Counter()
over = collections.Counter()
rows = 0
with open(facts) as handle:
    for line in handle:
        fields = line.rstrip('\n').split('\t')
        if fields[0] != 'register':
            continue
        if len(fields) < 8:
            sys.exit(f"{facts}: register row without slews: {line.strip()}")
        pin = fields[1]
        instance = pin.rsplit('/', 1)[0]
        if instance not in masters:
            sys.exit(f"{netlist}: no instance {instance}")
        master = masters[instance]
        slew = max(float(fields[6]), float(fields[7])) * 1000.0
        rows += 1
        pins[master] += 1
        if slew > limit:
            over[master] += 1
        if master not in worst or slew > worst[master][0]:
            worst[master] = (slew, pin)
if not rows:
    sys.exit(f"{facts}: no register rows")
for master in sorted(worst, key=lambda name: -worst[name][0]):
    print(f"{master:28s} {pins[master]:6d} {worst[master][0]:7.1f} {over[master]:4d}  {worst[master][1]}")
