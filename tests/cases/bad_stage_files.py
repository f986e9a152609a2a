#!/usr/bin/env python3
"""Bad inputs for the stage digest (flow/stage_digest.py).

    bad_stage_files.py GDS ODB ROOT OUT

writes into OUT:
- redated.gds: GDS with other dates in its BGNLIB record (must digest as GDS),
- moved.gds:   GDS with one byte of its last XY record changed (must differ),
- cut.gds:     the first half of GDS (must be refused),
- badlen.odb:  ODB with the length in front of its first checkout path
               string one too large (must be refused).
"""
import os
import sys

gds, odb, root, out = sys.argv[1:5]
os.makedirs(out, exist_ok=True)
with open(gds, 'rb') as stream:
    data = stream.read()

header = int.from_bytes(data[0:2], 'big')
if data[header + 2] != 0x01:
    sys.exit(f'bad_stage_files: {gds} has no BGNLIB record after its header')
redated = bytearray(data)
redated[header + 4:header + 28] = bytes(range(1, 25))

# The last XY record (type 0x10, data type 0x03) before ENDLIB, found by
# walking the records, so that the changed byte is a coordinate.
position, last_xy = 0, None
while position < len(data):
    length = int.from_bytes(data[position:position + 2], 'big')
    if length < 4:
        break
    if data[position + 2] == 0x10 and data[position + 3] == 0x03:
        last_xy = position
    if data[position + 2] == 0x04:
        break
    position += length
if last_xy is None:
    sys.exit(f'bad_stage_files: {gds} has no XY record')
moved = bytearray(data)
moved[last_xy + 7] ^= 1

with open(odb, 'rb') as stream:
    database = bytearray(stream.read())
at = database.find(root.encode())
if at < 4:
    sys.exit(f'bad_stage_files: {odb} holds no string under {root}')
database[at - 4] += 1

for name, content in (('redated.gds', redated), ('moved.gds', moved),
                      ('cut.gds', data[:len(data) // 2]), ('badlen.odb', database)):
    with open(os.path.join(out, name), 'wb') as stream:
        stream.write(content)
