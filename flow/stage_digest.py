#!/usr/bin/env python3
"""SHA-256 of the flow's stage results, without the run's date and checkout path.

Two builds of the same commit from different checkouts, or at different times,
write the same layout into files whose bytes still differ in two places:

- GDS: each BGNLIB and BGNSTR record carries the time of writing (12 two-byte
  fields). The digest reads the stream record by record and sums every byte
  but those fields.
- OpenDB: the database keeps the names of the RTL source files as synthesis
  read them, each a string with a four-byte length in front, so they hold the
  checkout's path. Each such string that starts with the given checkout path
  is summed as '<checkout>/' and the rest of its name, with its length
  adjusted. The count of strings so taken out is printed.
- Everything else (DEF, Verilog, ...) is summed as it is. The synthesized
  netlist's src attributes hold the path too: give it with --text to have
  the path replaced in it.

    stage_digest.py --root PATH FILE [FILE ...]
        prints 'DIGEST  FILE  (note)' for each file, FILE as given

A GDS stream without ENDLIB, a record that runs past the end of the file, a
date record of another length, or a database string whose length does not
match its prefix is an error (exit 1), never a digest.
"""
import argparse
import hashlib
import re
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 24


def gds_digest(data, path):
    sha = hashlib.sha256()
    position = 0
    dated = 0
    while position < len(data):
        if len(data) - position < 4:
            raise ValueError(f'{path}: record header cut short at byte {position}')
        length = int.from_bytes(data[position:position + 2], 'big')
        kind = data[position + 2]
        if length < 4:
            raise ValueError(f'{path}: record of length {length} at byte {position}')
        if position + length > len(data):
            raise ValueError(f'{path}: record at byte {position} runs past the end')
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f'{path}: date record of length {length} at byte {position}')
            record = record[:4] + bytes(DATES)
            dated += 1
        sha.update(record)
        position += length
        if kind == ENDLIB:
            if any(data[position:]):
                raise ValueError(f'{path}: bytes other than padding after ENDLIB')
            return sha.hexdigest(), f'{dated} date records left out'
    raise ValueError(f'{path}: no ENDLIB record')


def odb_digest(data, path, root):
    count = 0

    def strip(match):
        nonlocal count
        length = struct.unpack('<I', match.group(1))[0]
        name = match.group(2)
        if length != len(name) + 1:
            raise ValueError(f'{path}: string {name[:60]!r} has length prefix {length}')
        count += 1
        text = b'<checkout>/' + name[len(root):]
        return struct.pack('<I', len(text) + 1) + text + b'\x00'

    pattern = rb'(.{4})(' + re.escape(root) + rb'[^\x00]*)\x00'
    data = re.sub(pattern, strip, data, flags=re.S)
    return hashlib.sha256(data).hexdigest(), f'{count} checkout paths left out'


def text_digest(data, root):
    count = data.count(root)
    data = data.replace(root, b'<checkout>/')
    return hashlib.sha256(data).hexdigest(), f'{count} checkout paths left out'


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--root', required=True, help='the checkout path, with a trailing slash')
    parser.add_argument('--text', action='append', default=[],
                        help='a text file whose checkout paths are left out')
    parser.add_argument('files', nargs='+')
    arguments = parser.parse_args()
    root = arguments.root.encode()
    if not root.endswith(b'/'):
        raise ValueError('--root must end with a slash')
    for path in arguments.files:
        with open(path, 'rb') as stream:
            data = stream.read()
        if path.endswith('.gds'):
            value, note = gds_digest(data, path)
        elif path.endswith('.odb'):
            value, note = odb_digest(data, path, root)
        elif path in arguments.text:
            value, note = text_digest(data, root)
        else:
            value, note = hashlib.sha256(data).hexdigest(), 'as it is'
        print(f'{value}  {path}  ({note})')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f'stage_digest: {error}', file=sys.stderr)
        sys.exit(1)
