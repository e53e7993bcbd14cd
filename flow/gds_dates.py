#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import tempfile
import time

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06

RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
    0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
    0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE",
    0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW",
    0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING", 0x1A: "STRANS",
    0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x2B: "PROPATTR", 0x2C: "PROPVALUE",
    0x2D: "BOX", 0x2E: "BOXTYPE",
}

# BGNLIB and BGNSTR each hold two dates of six 2-byte words after their 4-byte header
DATE_BYTES = 24
DATED_LENGTH = 4 + DATE_BYTES


class StreamError(Exception):
    pass


def record_name(kind):
    return RECORD_NAMES.get(kind, f"type 0x{kind:02x}")


def date_offsets(data):
    size = len(data)
    if size < 6 or data[0:4] != b"\x00\x06\x00\x02":
        raise StreamError("not a GDSII stream (no HEADER record at the start)")

    offsets = []
    position = 0
    count = 0
    unpack = struct.unpack_from
    while position + 4 <= size:
        length, kind, datatype = unpack(">HBB", data, position)
        if length < 4 or length % 2:
            raise StreamError(f"bad record length {length} at byte {position}")
        if position + length > size:
            raise StreamError(f"truncated in the {record_name(kind)} record at byte {position}, "
                              f"which needs {length} bytes and has {size - position}")
        if count == 1 and kind != BGNLIB:
            raise StreamError(f"second record is {record_name(kind)}, not BGNLIB")
        if kind == BGNLIB or kind == BGNSTR:
            if length != DATED_LENGTH or datatype != 0x02:
                raise StreamError(f"{record_name(kind)} at byte {position} is {length} bytes of "
                                  f"data type {datatype}, not {DATED_LENGTH} bytes of 2-byte words")
            offsets.append(position + 4)
        count += 1
        position += length
        if kind == ENDLIB:
            # Streams are often padded with zeros to a whole block after ENDLIB.
            if any(data[position:]):
                raise StreamError(f"data after ENDLIB at byte {position}")
            return offsets, count
    raise StreamError(f"truncated after {count} records at byte {position}, no ENDLIB record")


def read_stream(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    try:
        offsets, count = date_offsets(data)
    except StreamError as error:
        raise StreamError(f"{path}: {error}") from None
    return data, offsets, count


def fixed_date():
    epoch = os.environ.get("SOURCE_DATE_EPOCH") or "0"
    if not epoch.isdigit():
        sys.exit(f"gds_dates: SOURCE_DATE_EPOCH is not a whole number of seconds: {epoch!r}")
    moment = time.gmtime(int(epoch))
    words = struct.pack(">6H", moment.tm_year, moment.tm_mon, moment.tm_mday,
                        moment.tm_hour, moment.tm_min, moment.tm_sec)
    return words * 2, time.strftime("%Y-%m-%d %H:%M:%S", moment)


def set_dates(paths):
    date, text = fixed_date()
    for path in paths:
        data, offsets, count = read_stream(path)
        changed = 0
        for offset in offsets:
            if data[offset:offset + DATE_BYTES] != date:
                data[offset:offset + DATE_BYTES] = date
                changed += 1

        # The stream is replaced in one rename, so that an interrupted run leaves the old file whole.
        if changed:
            folder = os.path.dirname(os.path.abspath(path))
            handle, temporary = tempfile.mkstemp(dir=folder, prefix=".gds_dates.")
            try:
                with os.fdopen(handle, "wb") as stream:
                    stream.write(data)
                os.chmod(temporary, os.stat(path).st_mode & 0o7777)
                os.replace(temporary, path)
            except BaseException:
                os.unlink(temporary)
                raise
        print(f"{path}: {len(offsets) - 1} structures and the library dated {text} UTC, "
              f"{changed} headers changed, {count} records")


def masked(path):
    data, offsets, count = read_stream(path)
    blank = bytes(DATE_BYTES)
    for offset in offsets:
        data[offset:offset + DATE_BYTES] = blank
    return data, count


def first_difference(first, second):
    size = min(len(first), len(second))
    block = 1 << 20
    for start in range(0, size, block):
        end = min(start + block, size)
        if first[start:end] != second[start:end]:
            return next(index for index in range(start, end) if first[index] != second[index])
    return size


def record_at(data, index):
    position = 0
    number = 0
    structure = ""
    while True:
        length, kind = struct.unpack_from(">HB", data, position)
        if kind == STRNAME:
            structure = data[position + 4:position + length].rstrip(b"\0").decode(errors="replace")
        number += 1
        if position + length > index or kind == ENDLIB:
            return number, record_name(kind), position, structure
        position += length


def compare(first_path, second_path):
    first, first_count = masked(first_path)
    second, second_count = masked(second_path)
    if first == second:
        print(f"equal: {first_path} and {second_path}, {first_count} records with the dates masked")
        return 0

    index = first_difference(first, second)
    number, kind, position, structure = record_at(first, min(index, len(first) - 1))
    where = f" in structure {structure}" if structure else ""
    print(f"differ: {first_path} ({first_count} records) and {second_path} ({second_count} records), "
          f"first at record {number} ({kind}){where}, byte {index}, with the dates masked")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Fixed BGNLIB and BGNSTR dates in GDSII streams.")
    commands = parser.add_subparsers(dest="command", required=True)
    setter = commands.add_parser("set", help="date every library and structure at SOURCE_DATE_EPOCH, else 1970-01-01")
    setter.add_argument("gds", nargs="+")
    comparer = commands.add_parser("compare", help="compare two streams with their dates masked")
    comparer.add_argument("gds", nargs=2)
    arguments = parser.parse_args()

    try:
        if arguments.command == "set":
            set_dates(arguments.gds)
            return 0
        return compare(*arguments.gds)
    except StreamError as error:
        print(f"gds_dates: {error.args[0]}", file=sys.stderr)
        return 2
    except OSError as error:
        print(f"gds_dates: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
