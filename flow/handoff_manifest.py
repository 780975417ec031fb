#!/usr/bin/env python3
"""Manifest of the hand-off views: each view's make target, commit and sha256.

Usage: handoff_manifest.py --folder DIR [--run LEVEL=REPORT=DATABASE ...] VIEW=TARGET[=SOURCE] ...

VIEW is the file's name in DIR, and SOURCE the file that it was copied from.
Every view gets the checkout's commit, since make handoff stops when make
would rebuild any of them. A sign-off run's report lists the sha256 of every
file that it read. A view whose source the run read must be that same file,
and the level's database must be the one that the run extracted its
parasitics from.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    checkout = os.path.dirname(os.path.abspath(__file__))
    return subprocess.run(["git", "-C", checkout, *arguments], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--output", default="MANIFEST")
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    problems = []
    views = []
    for entry in arguments.views:
        name, target, *source = entry.split("=")
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing from {arguments.folder}")
            continue
        source = os.path.realpath(source[0]) if source else None
        views.append({"name": name, "source": source, "target": target, "sha256": sha256(path)})

    # Sign-off runs
    checked = {}
    for entry in arguments.run:
        level, report_path, database = entry.split("=")
        if not os.path.isfile(report_path):
            problems.append(f"the sign-off run of {level} has no report {report_path}")
            continue
        with open(report_path) as stream:
            inputs = {os.path.realpath(path): digest for path, digest in json.load(stream).get("inputs", {}).items()}
        database = os.path.realpath(database)
        if database not in inputs:
            problems.append(f"the sign-off run of {level} did not read {database}")
        elif not os.path.isfile(database) or sha256(database) != inputs[database]:
            problems.append(f"{database} has changed since the sign-off run of {level}, so its parasitics are stale")
        for view in views:
            if view["source"] in inputs:
                if inputs[view["source"]] != view["sha256"]:
                    problems.append(f"{view['name']} is not the {view['source']} that the sign-off run of {level} read")
                else:
                    checked.setdefault(view["name"], []).append(level)

    if problems:
        for problem in problems:
            print(f"handoff: {problem}", file=sys.stderr)
        return 1

    # Manifest
    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain"):
        commit += "-modified"
    rows = [["view", "target", "commit", "read by sign-off", "sha256"]]
    for view in views:
        rows.append([view["name"], view["target"], commit, ",".join(checked.get(view["name"], [])) or "-", view["sha256"]])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    lines = ["# Valbonne-CDE hand-off views", f"# commit {commit}", ""]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)) + " " + row[-1] for row in rows]
    with open(os.path.join(arguments.folder, arguments.output), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{len(views)} views in {os.path.join(arguments.folder, arguments.output)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
