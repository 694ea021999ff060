#!/usr/bin/env python3
"""Checks each level's GDS, as make builds it now, against the checksums recorded for a release."""

import argparse
import hashlib
import pathlib
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--release", required=True)
    parser.add_argument("--record", required=True, help="lines of release, level, GDS under the build folder, SHA-256")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)

    rows = []
    for line in pathlib.Path(arguments.record).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            print(f"FAIL release_gds: unreadable line '{line}'")
            return 1
        if fields[0] == arguments.release:
            rows.append(fields)
    if not rows:
        print(f"FAIL release_gds: no checksum of release {arguments.release}")
        return 1

    failed = False
    for release, level, path, recorded in rows:
        gds = build / path
        if not gds.is_file():
            print(f"FAIL release_gds {release} {level}: {gds} is missing")
            failed = True
            continue
        built = sha256(gds)
        passed = built == recorded
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} release_gds {release} {level}: {gds} {built}"
              + ("" if passed else f", recorded {recorded}"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
