#!/usr/bin/env python3
"""usage: gds_same.py A.gds B.gds [C.gds D.gds ...]"""
import sys

# the writer stamps the library and each structure with the time, so those two records
# are compared by their header alone
DATED = (0x01, 0x05)


def records(path):
    with open(path, 'rb') as stream:
        data = stream.read()
    index = 0
    while index < len(data):
        length = int.from_bytes(data[index:index + 2], 'big')
        if length < 4 or index + length > len(data):
            raise ValueError(f'{path}: bad record at byte {index}')
        kind = data[index + 2]
        yield kind, data[index:index + 4] if kind in DATED else data[index:index + length]
        index += length
        if kind == 0x04:
            return
    raise ValueError(f'{path}: no ENDLIB record')


def main(paths):
    if len(paths) < 2 or len(paths) % 2:
        print('gds_same: give the files in pairs')
        return 1
    failed = 0
    for first, second in zip(paths[0::2], paths[1::2]):
        try:
            left = list(records(first))
            right = list(records(second))
        except (OSError, ValueError) as error:
            print(f'gds_same: {error}')
            failed = 1
            continue
        dated = sum(1 for kind, _ in left if kind in DATED)
        if left == right:
            print(f'gds_same: same apart from {dated} dates, {len(left)} records: {first} {second}')
        else:
            print(f'gds_same: DIFFERENT: {first} {second}')
            failed = 1
    return failed


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
