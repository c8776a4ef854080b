#!/usr/bin/env python3
"""Content key of one flow stage, for make.

    stage_key.py KEYFILE -- ITEM ...

Each ITEM is one of
  a path             a file, or a directory taken file by file (sorted);
                     its content is hashed, never its date (a GDS file
                     without the dates of writing that it holds)
  section:FILE:NAME  the lines of FILE from '# stage NAME' to '# end NAME',
                     which is how the Makefile gives a stage's own recipe
  command:TEXT       the standard output of a shell command (a tool version)
  NAME=VALUE         a setting, taken as text

KEYFILE gets one line per item, its SHA-256 and the item, and is rewritten
only when a line changes. A stage's stamp depends on KEYFILE by date, so a
stage is redone when the content of its inputs changes, not their dates.
The script prints which items changed. An item that cannot be read (a
missing path, an empty or missing section, a command that fails) stops it
with exit status 1, and KEYFILE is left as it was.
"""
import hashlib
import os
import subprocess
import sys

SKIP_DIRS = {"__pycache__", ".git"}


def fail(message):
    print(f"stage_key: {message}", file=sys.stderr)
    sys.exit(1)


def file_digest(path, digest):
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def gds_digest(path, digest):
    # BGNLIB and BGNSTR carry the dates of writing, which are left out
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            fail(f"{path}: unreadable GDS record at byte {position}")
        record = data[position:position + length]
        if record[2] in (0x01, 0x05) and length == 28:
            record = record[:4] + bytes(24)
        digest.update(record)
        position += length
        if record[2] == 0x04:
            return
    fail(f"{path}: GDS without its ENDLIB record")


def path_digest(path):
    digest = hashlib.sha256()
    if os.path.isfile(path):
        if path.endswith(".gds"):
            gds_digest(path, digest)
        else:
            file_digest(path, digest)
        return digest.hexdigest()
    if not os.path.isdir(path):
        fail(f"input {path} does not exist")
    files = []
    for root, dirs, names in os.walk(path, followlinks=True):
        dirs[:] = sorted(d for d in dirs if d not in SKIP_DIRS)
        for name in sorted(names):
            if name.endswith(".pyc"):
                continue
            files.append(os.path.join(root, name))
    if not files:
        fail(f"input directory {path} holds no file")
    for name in sorted(files):
        digest.update(os.path.relpath(name, path).encode() + b"\0")
        file_digest(name, digest)
        digest.update(b"\0")
    return digest.hexdigest()


def section_digest(spec):
    _, file_name, name = spec.split(":", 2)
    try:
        lines = open(file_name, encoding="utf-8").read().splitlines()
    except OSError as error:
        fail(f"section {name}: {error}")
    start = f"# stage {name}"
    end = f"# end {name}"
    if lines.count(start) != 1 or lines.count(end) != 1:
        fail(f"{file_name} must hold '{start}' and '{end}' once each")
    first = lines.index(start)
    last = lines.index(end)
    if last <= first + 1:
        fail(f"section {name} of {file_name} is empty")
    text = "\n".join(lines[first:last + 1]) + "\n"
    return hashlib.sha256(text.encode()).hexdigest()


def command_digest(spec):
    command = spec.split(":", 1)[1]
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"'{command}' failed or printed nothing (status {result.returncode})")
    return hashlib.sha256(result.stdout.encode()).hexdigest()


def item_digest(item):
    if item.startswith("section:"):
        return section_digest(item)
    if item.startswith("command:"):
        return command_digest(item)
    if "=" in item and not os.path.exists(item):
        return hashlib.sha256(item.split("=", 1)[1].encode()).hexdigest()
    return path_digest(item)


def shown(item):
    """An item as the key file lists it: paths inside the checkout relative
    to it, so that another checkout of the same files gives the same key."""
    if os.path.isabs(item) and os.path.exists(item):
        relative = os.path.relpath(item)
        if not relative.startswith(".."):
            return relative
    return item


def main(argv):
    if len(argv) < 4 or argv[2] != "--":
        fail("usage: stage_key.py KEYFILE -- ITEM ...")
    key_file = argv[1]
    items = argv[3:]
    lines = [f"{item_digest(item)}  {shown(item)}" for item in items]
    text = "\n".join(lines) + "\n"
    stage = os.path.basename(key_file).rsplit(".", 1)[0]
    old = None
    if os.path.exists(key_file):
        old = open(key_file, encoding="utf-8").read()
    if old == text:
        print(f"stage_key: {stage}: inputs unchanged")
        return
    if old is None:
        print(f"stage_key: {stage}: no earlier key, the stage runs")
    else:
        before = set(old.splitlines())
        changed = [line.split("  ", 1)[1] for line in lines if line not in before]
        print(f"stage_key: {stage}: changed: {' '.join(changed) or 'the list of inputs'}")
    os.makedirs(os.path.dirname(os.path.abspath(key_file)), exist_ok=True)
    temporary = key_file + ".new"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(temporary, key_file)


if __name__ == "__main__":
    main(sys.argv)
