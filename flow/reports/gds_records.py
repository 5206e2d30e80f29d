#!/usr/bin/env python3
# Two GDS streams compared record by record, with the time stamps apart

import argparse
import hashlib
import struct
import sys

# Record types that carry two time stamps of six 16-bit fields each
STAMPED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        print(f"gds_records: cannot judge, {error}")
        sys.exit(2)
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            print(f"gds_records: cannot judge, {path} ends inside a record header")
            sys.exit(2)
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            print(f"gds_records: cannot judge, {path} has a record of length {length} at byte {position}")
            sys.exit(2)
        yield kind, data[position:position + length]
        position += length
        if kind == 0x04:
            break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--exact", action="store_true",
                        help="fail unless the files are equal byte for byte")
    args = parser.parse_args()

    first = list(records(args.first))
    second = list(records(args.second))
    stamps = {"BGNLIB": 0, "BGNSTR": 0}
    stamped_first = sum(1 for kind, record in first if kind in STAMPED and any(record[4:28]))
    other = 0
    for (kind_a, record_a), (kind_b, record_b) in zip(first, second):
        if record_a == record_b:
            continue
        if kind_a == kind_b and kind_a in STAMPED and record_a[:4] + record_a[28:] == record_b[:4] + record_b[28:]:
            stamps[STAMPED[kind_a]] += 1
        else:
            other += 1
    other += abs(len(first) - len(second))

    digest = [hashlib.sha256(b"".join(record for _, record in stream)).hexdigest()[:16] for stream in (first, second)]
    print(f"{args.first}: {len(first)} records, {stamped_first} with time stamps set, sha256 {digest[0]}")
    print(f"{args.second}: {len(second)} records, sha256 {digest[1]}")
    if digest[0] == digest[1]:
        print("gds_records: PASS, equal byte for byte")
        return 0
    print(f"records that differ in their time stamps alone: BGNLIB {stamps['BGNLIB']}, BGNSTR {stamps['BGNSTR']}; "
          f"other records that differ: {other}")
    if other == 0 and not args.exact:
        print("gds_records: PASS, equal apart from the time stamps")
        return 0
    print("gds_records: FAIL, the streams differ" + ("" if other else " in their time stamps"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
