#!/usr/bin/env python3
# Source date record under parallel writers

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "keep_dates.py"


def progress(text):
    print(f"keep_dates_test: {text}", flush=True)


# A record that parses and names every source, with no temporary file left beside it
def record_faults(checkout, names):
    record_path = checkout / "build" / "source_dates.json"
    try:
        record = json.loads(record_path.read_text())
    except (OSError, ValueError) as error:
        return [f"{record_path} does not parse: {error}"]
    faults = [f"{name} is not in the record" for name in names if name not in record]
    faults += [f"{path.name} was left behind" for path in record_path.parent.glob("source_dates.json.*")]
    return faults


def main():
    parser = argparse.ArgumentParser(prog="keep_dates_test.py")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--writers", type=int, default=8)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--files", type=int, default=4000)
    arguments = parser.parse_args()

    # Build a checkout large enough that the writers overlap
    checkout = arguments.work / "checkout"
    shutil.rmtree(arguments.work, ignore_errors=True)
    (checkout / "sources").mkdir(parents=True)
    names = [f"sources/file_{number:05d}.txt" for number in range(arguments.files)]
    for number, name in enumerate(names):
        (checkout / name).write_text(f"{number}\n")
    (checkout / ".gitignore").write_text("build/\n")
    subprocess.run(["git", "init", "-q", str(checkout)], check=True)
    progress(f"{arguments.files} sources in {checkout}")

    # Start every writer of a round at once, with the sources redated so that each one rewrites the record
    failures = []
    for round_number in range(1, arguments.rounds + 1):
        for name in names:
            os.utime(checkout / name, ns=(0, round_number * 1_000_000_000))
        writers = [subprocess.Popen([sys.executable, str(SCRIPT)], cwd=checkout, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True) for _ in range(arguments.writers)]
        codes = [writer.wait() for writer in writers]
        for writer, code in zip(writers, codes):
            if code:
                failures.append(f"round {round_number}: a writer exited {code}: {writer.stdout.read().strip()[-300:]}")
        faults = record_faults(checkout, names)
        failures += [f"round {round_number}: {fault}" for fault in faults]
        progress(f"round {round_number}: {arguments.writers} writers at once, exits {sorted(set(codes))}, "
                 f"{len(faults)} faults in the record")

    # Expect the record check itself to catch a record cut short and a temporary file left behind
    record_path = checkout / "build" / "source_dates.json"
    text = record_path.read_text()
    record_path.write_text(text[:len(text) // 2])
    cut = record_faults(checkout, names)
    progress(f"record cut short: {cut[0] if cut else 'no fault found'}")
    record_path.write_text(text)
    (record_path.parent / "source_dates.json.123.new").write_text(text)
    left = record_faults(checkout, names)
    progress(f"temporary file left: {left[0] if left else 'no fault found'}")
    if not cut or not left:
        failures.append("the record check passed a bad record")

    for failure in failures:
        progress(f"FAIL: {failure}")
    print("KEEP DATES TEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
