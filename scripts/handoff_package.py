#!/usr/bin/env python3
"""usage: handoff_package.py VIEWS OUT [--path NAME=DIR].. [--report REPORT_JSON].. [--built flow|found]"""
import argparse
import hashlib
import json
import os
import shutil
import string
import subprocess
import sys
import textwrap

GENERATED = ("README", "MANIFEST")


class PackageError(Exception):
    pass


def read_views(path):
    """Rows of (file in the package, source, maker, contents), and the README's notes."""
    views, notes = [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PackageError(str(error))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("note "):
            notes.append(line[5:].strip())
            continue
        words = line.split(None, 3)
        if len(words) < 4:
            raise PackageError(f"{path}:{number}: not a view line (file, source, made by, contents): {line!r}")
        if any(view[0] == words[0] for view in views):
            raise PackageError(f"{path}:{number}: {words[0]} is listed twice")
        views.append(tuple(words))
    if not views:
        raise PackageError(f"{path} lists no view")
    return views, notes


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise PackageError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


# SIGN-OFF REPORTS
# The sign-off records the sha256 of every file that it read, so each view can be matched to it.
def read_reports(paths):
    reports = []
    for path in paths:
        try:
            report = json.load(open(path))
            reports.append((report["name"], report["verdict"], report["inputs"], path))
        except (OSError, ValueError, KeyError) as error:
            raise PackageError(f"sign-off report {path}: {error}")
    return reports


def signoff_column(source, digest, reports):
    read = []
    for name, _, inputs, _ in reports:
        if source in inputs:
            read.append(name if inputs[source] == digest else f"{name} read another version")
    return ", ".join(read) or "-"


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("views")
    parser.add_argument("out")
    parser.add_argument("--path", action="append", default=[])
    parser.add_argument("--report", action="append", default=[])
    parser.add_argument("--built", choices=["flow", "found"], default="found")
    arguments = parser.parse_args(argv[1:])
    try:
        return package(arguments)
    except PackageError as error:
        print(f"handoff_package: {error}", file=sys.stderr)
        shutil.rmtree(arguments.out.rstrip("/") + ".part", ignore_errors=True)
        return 1


def package(arguments):
    views, notes = read_views(arguments.views)
    paths = dict(item.split("=", 1) for item in arguments.path)
    reports = read_reports(arguments.report)

    # commit
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    tree = f"{commit[:12]}-dirty" if changed else commit[:12]

    # copy
    work = arguments.out.rstrip("/") + ".part"
    shutil.rmtree(work, ignore_errors=True)
    rows = []
    for view, source, maker, contents in views:
        if view in GENERATED:
            continue
        try:
            source = string.Template(source).substitute(paths)
        except (KeyError, ValueError) as error:
            raise PackageError(f"{view}: no --path for {error} in its source {source}")
        if not os.path.isfile(source):
            raise PackageError(f"{view}: its source {source} is missing")
        if os.path.getsize(source) == 0:
            raise PackageError(f"{view}: its source {source} is empty")
        target = os.path.join(work, view)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        if maker == "committed":
            modified = git("status", "--porcelain", "--", source).strip()
            origin = f"{commit[:12]}, modified" if modified else commit[:12]
        elif maker.startswith("scripts/"):
            origin = tree
        else:
            origin = tree if arguments.built == "flow" else "unknown, taken as found"
        digest = sha256(target)
        rows.append([view, digest, str(os.path.getsize(target)), maker, source, origin,
                     signoff_column(source, digest, reports)])

    # readme
    if "README" in [view[0] for view in views]:
        text = readme(views, notes, rows)
        with open(os.path.join(work, "README"), "w") as handle:
            handle.write(text)
        maker = next(view[2] for view in views if view[0] == "README")
        rows.insert(0, ["README", sha256(os.path.join(work, "README")), str(len(text.encode())), maker, "-", tree, "-"])

    # manifest
    header = [f"# commit {commit}" + (f", tree dirty in {len(changed)} files: {' '.join(changed[:10])}"
                                      + (" ..." if len(changed) > 10 else "") if changed else ", tree clean")]
    if arguments.built == "flow":
        header.append("# built results: brought up to date by make handoff at this commit")
    else:
        header.append("# built results: taken as found in the build folder; the flow was not run for this package")
    for name, verdict, _, path in reports:
        header.append(f"# sign-off {name}: verdict {verdict} in {path}")
    header.append("# " + "\t".join(["file", "sha256", "bytes", "made by", "source", "commit", "read by sign-off"]))
    with open(os.path.join(work, "MANIFEST"), "w") as handle:
        handle.write("\n".join(header + ["\t".join(row) for row in rows]) + "\n")

    shutil.rmtree(arguments.out, ignore_errors=True)
    os.replace(work, arguments.out)
    print(f"handoff_package: {len(rows)} files in {arguments.out}, commit {tree}")
    for row in rows:
        if "another version" in row[6]:
            print(f"handoff_package: note: {row[0]}: {row[6]}")
    return 0


def readme(views, notes, rows):
    width = max(len(view[0]) for view in views)
    lines = ["Schwabach-RF hand-off", "", "Files", ""]
    lines += [f"  {view:<{width}}  {contents}" for view, _, _, contents in views]
    lines += ["  " + "MANIFEST".ljust(width) + "  each file with its sha256, what made it and the commit"]
    same = {}
    for row in rows:
        same.setdefault(row[1], []).append(row[0])
    groups = [names for names in same.values() if len(names) > 1]
    if notes or groups:
        lines += ["", "Notes", ""]
        for note in notes + [f"These files are identical: {', '.join(names)}." for names in groups]:
            lines += textwrap.wrap(note, 100, initial_indent="- ", subsequent_indent="  ")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main(sys.argv))
