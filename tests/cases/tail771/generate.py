#!/usr/bin/env python3
# Short last group case

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent.parent / "model"))

import gen_cases

GROUP_ROWS = 4
CASE = gen_cases.Case("tail771", 0x5eed0201, 257, 3, 2)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the tail771 case, whose last group holds three rows.")
    parser.add_argument("--output", type=Path, default=HERE.parent,
                        help="folder that receives the case folder tail771")
    parser.add_argument("--jobs", type=int, default=gen_cases.MAX_JOBS, help="worker processes, 1 to 4")
    arguments = parser.parse_args(argv)

    rows = CASE.n * CASE.levels
    last = rows - (gen_cases.model.group_count(rows, GROUP_ROWS) - 1) * GROUP_ROWS
    print(f"tail771: n {CASE.n}, l {CASE.levels}, {rows} rows, last group of {last} rows", flush=True)

    gen_cases.generate([CASE], GROUP_ROWS, arguments.output, arguments.jobs)


if __name__ == "__main__":
    main()
