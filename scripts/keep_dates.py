#!/usr/bin/env python3
# Source dates that follow content

import hashlib
import json
import os
import subprocess
import sys

RECORD = os.path.join("build", "source_dates.json")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def sources():
    listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             capture_output=True, check=True)
    return [name for name in listing.stdout.decode().split("\0") if name and os.path.isfile(name)]


def main():
    # Keep nothing outside a checkout, where make falls back to plain dates
    try:
        names = sources()
    except (OSError, subprocess.CalledProcessError):
        print("keep_dates: not a git checkout, make uses file dates")
        return 0

    record = {}
    if os.path.exists(RECORD):
        with open(RECORD) as handle:
            record = json.load(handle)

    # Give unchanged files back the date of their recorded content
    restored = 0
    for name in names:
        status = os.stat(name)
        entry = record.get(name)
        if entry and entry["mtime_ns"] == status.st_mtime_ns and entry["size"] == status.st_size:
            continue
        content = digest(name)
        if entry and entry["sha256"] == content:
            os.utime(name, ns=(status.st_atime_ns, entry["mtime_ns"]))
            restored += 1
            continue
        record[name] = {"sha256": content, "mtime_ns": status.st_mtime_ns, "size": status.st_size}

    # Write the record beside the build
    # Each run writes a file named after its process and renames it over the record, because sub-makes parse the
    # Makefile at the same time, and with one shared name a run could move or truncate another's unfinished file.
    os.makedirs(os.path.dirname(RECORD), exist_ok=True)
    written = f"{RECORD}.{os.getpid()}.new"
    try:
        with open(written, "w") as handle:
            json.dump(record, handle, indent=0, sort_keys=True)
        os.replace(written, RECORD)
    finally:
        if os.path.exists(written):
            os.unlink(written)
    if restored:
        print(f"keep_dates: {restored} unchanged sources took their recorded dates back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
