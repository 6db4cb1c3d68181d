#!/usr/bin/env python3
"""Two hand-off files equal but for the time stamps of GDS libraries and structures and SPEF headers."""
import struct
import sys

DATE_RECORDS = {0x01, 0x05}


def gds_records(path):
    data = open(path, 'rb').read()
    records = []
    offset = 0
    while offset < len(data):
        size, kind = struct.unpack('>HH', data[offset:offset + 4])
        if size < 4:
            break
        record = kind >> 8
        records.append((record, b'' if record in DATE_RECORDS else data[offset + 4:offset + size]))
        offset += size
    if offset < len(data) and any(data[offset:]):
        raise ValueError(f'{path}: unparsed bytes at {offset}')
    return records


def spef_lines(path):
    with open(path, 'rb') as handle:
        return [line for line in handle if not line.startswith(b'*DATE')]


def content(path):
    if path.endswith('.gds'):
        return gds_records(path)
    if path.endswith('.spef'):
        return spef_lines(path)
    return open(path, 'rb').read()


def main():
    if len(sys.argv) != 3:
        print('usage: same_content.py FILE FILE')
        return 2
    first, second = sys.argv[1:]
    try:
        equal = content(first) == content(second)
    except (OSError, ValueError, struct.error) as error:
        print(f'same_content: FAIL, {error}')
        return 2
    print(f"same_content: {'PASS' if equal else 'FAIL'}, {first} {'equals' if equal else 'differs from'} {second}")
    return 0 if equal else 1


if __name__ == '__main__':
    sys.exit(main())
