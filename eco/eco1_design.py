#!/usr/bin/env python3
"""Design description of the patched copy"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("out", type=pathlib.Path)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    copy = arguments.copy.rstrip("/")

    # point every source, bench file, case folder and the model at the copy
    def moved(path):
        if not (pathlib.Path(copy) / path).exists():
            sys.exit(f"eco1: {path} is not in the patched copy")
        return f"{copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    design["model"] = moved(design["model"])

    arguments.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco1: {arguments.out} names {len(design['files'])} sources and "
          f"{len(bench['plusargs'])} bench runs in {copy}")


if __name__ == "__main__":
    main()
