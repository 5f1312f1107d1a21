#!/usr/bin/env python3
"""Compares rebuilt layouts with release 1.1's recorded checksums."""
import argparse
import hashlib
import sys

from gds_digest import digest

LEVELS = ('quad', 'top')


def file_md5(path):
    md5 = hashlib.md5()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            md5.update(block)
    return md5.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--expect', required=True)
    for level in LEVELS:
        parser.add_argument(f'--{level}-def')
        parser.add_argument(f'--{level}-gds')
    args = parser.parse_args()

    levels = [level for level in LEVELS if getattr(args, f'{level}_def') or getattr(args, f'{level}_gds')]
    if not levels:
        parser.error('no level to compare')
    for level in levels:
        if not (getattr(args, f'{level}_def') and getattr(args, f'{level}_gds')):
            parser.error(f'{level} needs both --{level}-def and --{level}-gds')

    expected = {}
    with open(args.expect) as stream:
        for line in stream:
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            key, value = line.split()
            expected[key] = value

    failures = 0
    for level in levels:
        for kind in ('def', 'gds'):
            key = f'{level}_{kind}'
            path = getattr(args, key)
            if key not in expected:
                print(f'FAIL  {key}: no recorded checksum in {args.expect}')
                failures += 1
                continue
            try:
                value = file_md5(path) if kind == 'def' else digest(path)[0]
            except (OSError, ValueError) as error:
                print(f'FAIL  {key}: {error}')
                failures += 1
                continue
            verdict = 'pass' if value == expected[key] else 'FAIL'
            failures += verdict == 'FAIL'
            print(f'{verdict}  {key} {value} (release 1.1 {expected[key]})  {path}')
    total = 2 * len(levels)
    print(f'base-check: {total - failures} of {total} equal to release 1.1')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
