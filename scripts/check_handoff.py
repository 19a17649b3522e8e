#!/usr/bin/env python3
import re
import sys


def table_files(notes):
    text = open(notes).read()
    start = text.find("\nViews\n-----\n")
    if start < 0:
        sys.exit(f"check_handoff: no Views section in {notes}")
    section = text[start + 1:]
    following = re.search(r"\n\S[^\n]*\n-{3,}\n", section[len("Views\n-----\n"):])
    if following:
        section = section[:len("Views\n-----\n") + following.start()]
    rows = [line for line in section.splitlines() if line.startswith("|")]
    if not rows:
        sys.exit(f"check_handoff: no table under Views in {notes}")
    files = []
    for row in rows:
        cells = [cell.strip() for cell in row.strip("|").split("|")]
        if cells[0] and cells[0] != "file":
            files.append(cells[0])
    return files


def manifest_files(manifest):
    lines = open(manifest).read().splitlines()
    if not lines or not lines[0].startswith("commit "):
        sys.exit(f"check_handoff: {manifest} does not begin with its commit")
    files = ["manifest.txt"]
    for line in lines[1:]:
        match = re.fullmatch(r"[0-9a-f]{32}  (\S+)", line)
        if not match:
            sys.exit(f"check_handoff: cannot read '{line}' in {manifest}")
        files.append(match.group(1))
    return files


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_handoff.py NOTES.rst MANIFEST")
    try:
        table = table_files(sys.argv[1])
        listed = manifest_files(sys.argv[2])
    except OSError as error:
        sys.exit(f"check_handoff: {error}")
    failed = False
    for name in sorted(set(table) - set(listed)):
        print(f"check_handoff: {name} is in the notes' table but not in the manifest")
        failed = True
    for name in sorted(set(listed) - set(table)):
        print(f"check_handoff: {name} is in the manifest but not in the notes' table")
        failed = True
    for name in sorted({name for name in table if table.count(name) > 1}):
        print(f"check_handoff: {name} stands more than once in the notes' table")
        failed = True
    if failed:
        sys.exit(1)
    print(f"check_handoff: the notes' table and the manifest name the same {len(table)} files")


main()
