#!/usr/bin/env python3
# Release 1.0's layout under a metal-only fix
"""Compares the partition and the top's round 6 in the build with release 1.0's, file by file.

GDS files are hashed with the time stamps of their BGNLIB and BGNSTR records cleared, and SPEF
files without their *DATE line, because both change with every run. --write makes the list."""
import argparse
import hashlib
import struct
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
LIST = PROJECT / "runs/release_1_0_base.sha256"
CHAN = "build/utx_chan/results/ihp-sg13g2/utx_chan/base"
VIEWS = "build/utx_chan/views"
TOP = "build/utx_top/results/ihp-sg13g2/utx_top/eco6"
FILES = [
    f"{CHAN}/6_final.odb", f"{CHAN}/6_final.gds",
    f"{VIEWS}/utx_chan.lef", f"{VIEWS}/utx_chan.v",
    f"{VIEWS}/utx_chan_slow.lib", f"{VIEWS}/utx_chan_typ.lib", f"{VIEWS}/utx_chan_fast.lib",
    f"{VIEWS}/utx_chan.spef", f"{VIEWS}/utx_chan_slow.spef", f"{VIEWS}/utx_chan_typ.spef",
    f"{VIEWS}/utx_chan_fast.spef",
    f"{TOP}/6_final.odb", f"{TOP}/6_final.gds",
]
STAMPED = {0x0102, 0x0502}


def gds_digest(data):
    """SHA-256 of a GDS stream with its BGNLIB and BGNSTR time stamps cleared."""
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in STAMPED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError("no ENDLIB record")
    return digest.hexdigest()


def digest(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        return gds_digest(data)
    if path.suffix == ".spef":
        lines = data.split(b"\n")
        kept = [line for line in lines if not line.startswith(b"*DATE ")]
        if len(kept) != len(lines) - 1:
            raise ValueError("expected one *DATE line")
        return hashlib.sha256(b"\n".join(kept)).hexdigest()
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=PROJECT, type=Path, help="the folder that holds build/")
    parser.add_argument("--list", default=LIST, type=Path)
    parser.add_argument("--write", action="store_true", help="write the list from this build")
    arguments = parser.parse_args()

    found = {}
    for name in FILES:
        path = arguments.build / name
        if not path.is_file():
            print(f"check_base: FAIL, {name} is missing")
            return 1
        try:
            found[name] = digest(path)
        except ValueError as error:
            print(f"check_base: FAIL, {name} could not be read: {error}")
            return 1
        print(f"check_base: {name} {found[name][:16]}")

    if arguments.write:
        lines = ["# written by scripts/check_base.py --write from release 1.0's build (make release at ea9a85b)"]
        lines += [f"{found[name]}  {name}" for name in FILES]
        arguments.list.write_text("\n".join(lines) + "\n")
        print(f"check_base: wrote {arguments.list}")
        return 0

    expected = {}
    for line in arguments.list.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        value, name = line.split(maxsplit=1)
        expected[name] = value
    if set(expected) != set(FILES):
        print(f"check_base: FAIL, {arguments.list} does not list the files that this script compares")
        return 1
    differ = [name for name in FILES if found[name] != expected[name]]
    for name in differ:
        print(f"check_base: {name} differs from release 1.0's")
    if differ:
        print(f"check_base: FAIL, {len(differ)} of {len(FILES)} files differ from release 1.0's")
        return 1
    print(f"check_base: PASS, {len(FILES)} files equal release 1.0's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
