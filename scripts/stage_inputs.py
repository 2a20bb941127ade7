#!/usr/bin/env python3
# ============================================================================
# stage_inputs.py   Content record of a build stage's inputs
# ============================================================================
"""Writes the hashes of the given files and the given settings to a record
file, and leaves the file untouched when they have not changed, so that make
judges the stage by content. Prints what changed."""

import argparse
import hashlib
import os
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHUNK = 1 << 20


def shown(path):
    # Paths inside the checkout are kept relative, so that a record does not
    # change with the folder the checkout lies in.
    full = os.path.abspath(path)
    relative = os.path.relpath(full, ROOT)
    return full if relative.startswith("..") else relative


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        while block := stream.read(CHUNK):
            hasher.update(block)
    return hasher.hexdigest()


def members(path):
    if not os.path.isdir(path):
        return [path]
    found = []
    for folder, folders, names in os.walk(path):
        # compiled Python changes with every run of the scripts beside it
        folders[:] = sorted(name for name in folders if name != "__pycache__")
        found += [os.path.join(folder, name) for name in sorted(names)]
    return found


def file_lines(paths):
    lines, seen = [], set()
    for path in paths:
        for member in members(path):
            name = shown(member)
            if name in seen:
                continue
            seen.add(name)
            # A product that a dry run (make -n) did not build is missing
            # here. Make itself stops on a missing prerequisite.
            if os.path.isfile(member):
                lines.append(f"file     {digest(member)}  {name}")
            else:
                lines.append(f"missing  {name}")
    return lines


def changes(old, new):
    def key(line):
        if line.startswith("file "):
            return line.split(None, 2)[2]
        if line.startswith("missing "):
            return line.split(None, 1)[1]
        return line.split("=", 1)[0].split(None, 1)[1].strip()

    before = {key(line): line for line in old}
    after = {key(line): line for line in new}
    names = [name for name in after if before.get(name) != after[name]]
    names += [name for name in before if name not in after]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="record file of the stage")
    parser.add_argument("paths", nargs="*", help="input files and folders")
    parser.add_argument("--setting", action="append", default=[], help="NAME = value")
    arguments = parser.parse_args()

    lines = file_lines(arguments.paths)
    lines += [f"setting  {' '.join(setting.split())}" for setting in arguments.setting]
    text = "\n".join(lines) + "\n"

    record = Path(arguments.record)
    try:
        old = record.read_text()
    except FileNotFoundError:
        old = None
    if old == text:
        return

    if old is None:
        print(f"{shown(record)}: new")
    else:
        names = changes(old.splitlines(), lines)
        print(f"{shown(record)}: {', '.join(names) or 'order'} changed")

    record.parent.mkdir(parents=True, exist_ok=True)
    part = record.with_name(record.name + ".part")
    part.write_text(text)
    os.replace(part, record)


if __name__ == "__main__":
    main()
