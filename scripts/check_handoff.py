#!/usr/bin/env python3
"""usage: check_handoff.py PACKAGE VIEWS"""
import hashlib
import os
import sys

COLUMNS = ["file", "sha256", "bytes", "made by", "source", "commit", "read by sign-off"]


class CannotCheck(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_views(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotCheck(str(error))
    views = [line.split()[0] for line in lines
             if line.strip() and not line.startswith("#") and not line.startswith("note ")]
    if not views:
        raise CannotCheck(f"{path} lists no view")
    return views


def read_manifest(path):
    if not os.path.isfile(path):
        raise CannotCheck(f"{path} is missing")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotCheck(str(error))
    rows = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) != len(COLUMNS) or len(words[1]) != 64 or not words[2].isdigit():
            raise CannotCheck(f"{path}:{number} is no manifest row: {line!r}")
        rows[words[0]] = {"sha256": words[1], "bytes": int(words[2])}
    if not rows:
        raise CannotCheck(f"{path} lists no file")
    return rows


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    package, views_path = argv[1], argv[2]
    try:
        views = read_views(views_path)
        rows = read_manifest(os.path.join(package, "MANIFEST"))
    except CannotCheck as error:
        print(f"check_handoff: cannot check: {error}")
        return 2

    faults = []
    for view in views:
        if view not in rows:
            faults.append(f"{view} is a view of {views_path} but not in the manifest")
    for name, row in rows.items():
        path = os.path.join(package, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{name} is empty")
        else:
            digest = sha256(path)
            if digest != row["sha256"] or os.path.getsize(path) != row["bytes"]:
                faults.append(f"{name} has sha256 {digest[:16]} and {os.path.getsize(path)} bytes, "
                              f"the manifest {row['sha256'][:16]} and {row['bytes']}")
    for folder, _, files in os.walk(package):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), package)
            if name != "MANIFEST" and name not in rows:
                faults.append(f"{name} is in the package but not in the manifest")

    for fault in faults:
        print(f"check_handoff: FAIL: {fault}")
    print(f"check_handoff: {len(rows)} files in the manifest, {len(views)} views listed, {len(faults)} faults")
    print(f"check_handoff: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    # a crash is a check that could not run, never a pass or a plain failure
    try:
        code = main(sys.argv)
    except Exception as error:
        print(f"check_handoff: cannot check: {type(error).__name__}: {error}")
        code = 2
    sys.exit(code)
