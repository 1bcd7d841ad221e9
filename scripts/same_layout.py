#!/usr/bin/env python3
# Same layout: compare one level's final results in two build folders
#
# Two builds give the same layout when their final DEF (placement and every
# route), netlist, parasitics, GDS, LEF and Liberty views are equal. Only
# what a writer stamps with the time is left out: the SPEF's *DATE line and
# the GDS's library and structure dates. Any other difference, a missing file
# or an unreadable GDS fails.

import argparse
import hashlib
import os
import struct
import sys

TOOL = "same-layout"

# GDS records whose payload is a date: BGNLIB and BGNSTR
GDS_DATED = (0x01, 0x05)


class CheckError(Exception):
    pass


def say(text):
    print(f"{TOOL}: {text}", flush=True)


def level_files(level):
    """The results compared, as (path under the build folder, kind)."""
    return [
        (f"{level}/6_final.def", "text"),
        (f"{level}/6_final.v", "text"),
        (f"{level}/6_final.spef", "spef"),
        (f"{level}/6_final.gds", "gds"),
        (f"{level}/{level}.lef", "text"),
        (f"{level}/{level}_fast.lib", "text"),
        (f"{level}/{level}_typ.lib", "text"),
        (f"{level}/{level}_slow.lib", "text"),
    ]


def text_lines(path, kind):
    """The file's lines, each with its number in the file; a SPEF's *DATE line left out."""
    with open(path, "rb") as handle:
        lines = list(enumerate(handle.read().split(b"\n"), start=1))
    if kind == "spef":
        dated = [i for i, (_, line) in enumerate(lines[:20]) if line.startswith(b"*DATE ")]
        if len(dated) != 1:
            raise CheckError(f"{path}: no single *DATE line in the SPEF header")
        del lines[dated[0]]
    return lines


def first_difference(a_lines, b_lines):
    """Line number in the first file, and both lines, of the first difference."""
    for (number, a), (_, b) in zip(a_lines, b_lines):
        if a != b:
            return number, a, b
    if len(a_lines) != len(b_lines):
        shorter = min(len(a_lines), len(b_lines))
        longer = a_lines if len(a_lines) > shorter else b_lines
        number = longer[shorter][0]
        a = a_lines[shorter][1] if len(a_lines) > shorter else b"<end of file>"
        b = b_lines[shorter][1] if len(b_lines) > shorter else b"<end of file>"
        return number, a, b
    return None


def gds_digest(path):
    """Hash of a GDS stream with the dates of BGNLIB and BGNSTR zeroed, and its record count."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    records = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise CheckError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise CheckError(f"{path}: record of length {length} at byte {offset} is not readable")
        if kind in GDS_DATED:
            digest.update(data[offset:offset + 4])
            digest.update(bytes(length - 4))
        else:
            digest.update(data[offset:offset + length])
        records += 1
        offset += length
        if kind == 0x04:  # ENDLIB: the rest is padding
            ended = True
            break
    if not ended:
        raise CheckError(f"{path}: no ENDLIB record")
    return digest.hexdigest(), records


def compare(a_root, b_root, relative, kind):
    a_path = os.path.join(a_root, relative)
    b_path = os.path.join(b_root, relative)
    for path in (a_path, b_path):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    if kind == "gds":
        a_hash, a_records = gds_digest(a_path)
        b_hash, b_records = gds_digest(b_path)
        if a_hash != b_hash:
            return f"GDS differs ({a_records} against {b_records} records)"
        return None
    found = first_difference(text_lines(a_path, kind), text_lines(b_path, kind))
    if found is None:
        return None
    number, a, b = found
    return f"line {number} differs: {a[:120].decode(errors='replace')!r} against {b[:120].decode(errors='replace')!r}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="level to compare; repeat for more")
    parser.add_argument("--a", required=True, help="first build folder (holds LEVEL/6_final.def)")
    parser.add_argument("--b", required=True, help="second build folder")
    args = parser.parse_args()

    failed = 0
    try:
        for level in args.level:
            for relative, kind in level_files(level):
                difference = compare(args.a, args.b, relative, kind)
                if difference is None:
                    say(f"{relative}: equal")
                else:
                    say(f"{relative}: {difference}")
                    failed += 1
    except (CheckError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    if failed:
        say(f"FAIL: {failed} of the results differ")
        return 1
    say(f"PASS: {', '.join(args.level)} equal in {args.a} and {args.b}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
