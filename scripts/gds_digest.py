#!/usr/bin/env python3
"""MD5 of a GDS stream with the dates of its library and structure headers cleared.

The stream writer stamps BGNLIB and BGNSTR with the time of writing, so two
writes of the same layout differ in those bytes only.
"""
import argparse
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    md5 = hashlib.md5()
    records = 0
    with open(path, 'rb') as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f'{path}: truncated record header at byte {offset}')
        length, kind = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {offset}')
        record = data[offset:offset + length]
        if kind in DATED:
            if length != 28:
                raise ValueError(f'{path}: date record of {length} bytes at byte {offset}')
            record = record[:4] + bytes(24)
        md5.update(record)
        records += 1
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise ValueError(f'{path}: no ENDLIB record')
    return md5.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds', nargs='+')
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f'gds_digest: {error}', file=sys.stderr)
            status = 1
            continue
        print(f'{value}  {path}  ({records} records, dates cleared)')
    return status


if __name__ == '__main__':
    sys.exit(main())
