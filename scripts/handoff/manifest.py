#!/usr/bin/env python3
"""Writes a hand-off folder's manifest.tsv from NAME=SOURCE=RUN words."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    # Read only: without optional locks, git status leaves the index as it is
    return subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--level", required=True, help="the design level, as in build/LEVEL/")
    parser.add_argument("--report", action="append", default=[], help="a sign-off report.json to hold files against")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest's head")
    parser.add_argument("files", nargs="+", metavar="NAME=SOURCE=RUN")
    args = parser.parse_args()

    # Sign-off's inputs under build/, by path. A built file that sign-off read must be the very
    # one, because the folder's parasitics come from that run. An ECO's run also reads the layout
    # that it started from, under another path, which is not held against the files here. The
    # mode constraints are written flat and are held against sign-off's own by their session.
    signed = {}
    for report in args.report:
        with open(report) as file:
            data = json.load(file)
        for path, digest in data.get("inputs", {}).items():
            path = os.path.normpath(path)
            if path.startswith("build/"):
                signed.setdefault(path, []).append((data.get("name", report), data.get("verdict", "?"), digest))

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    state = "clean" if not changed else f"not clean, {len(changed)} tracked files changed"

    failures = []
    rows = []
    for entry in args.files:
        name, source, run = entry.split("=", 2)
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{path} is missing or empty")
            continue
        digest = sha256(path)
        for design, verdict, theirs in signed.get(os.path.normpath(source), []):
            if theirs != digest:
                failures.append(f"{name} differs from the {os.path.basename(source)} that the {design} sign-off read")
            else:
                run += f"; read by the {design} sign-off ({verdict})"
        rows.append((name, str(os.path.getsize(path)), digest, source, run))

    with open(os.path.join(args.folder, "manifest.tsv"), "w") as file:
        print(f"# level\t{args.level}", file=file)
        print(f"# commit\t{commit} ({state})", file=file)
        print(f"# written\t{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC", file=file)
        for note in args.note:
            print(f"# note\t{note}", file=file)
        print("file\tbytes\tsha256\tsource\trun", file=file)
        for row in rows:
            print("\t".join(row), file=file)

    for failure in failures:
        print(f"manifest: {failure}", file=sys.stderr)
    print(f"manifest: {args.folder}/manifest.tsv, {len(rows)} files, commit {commit[:12]} ({state})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
