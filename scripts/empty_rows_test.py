#!/usr/bin/env python3
"""Empty rows test"""

import argparse
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("empty_rows.py")
ROWS = 10


def small_def(cells, rows=ROWS, count=None):
    """Ten rows of 100 sites, a tap and a fill cell on each, and the given cells."""
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 7560 4860 ) ;"]
    for index in range(rows):
        orientation = "N" if index % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{index} asap7sc7p5t 1080 {1080 + 270 * index} {orientation} DO 100 BY 1 STEP 54 0 ;")
    components = []
    for index in range(rows):
        y = 1080 + 270 * index
        components.append(f"- TAP_{index} TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 {y} ) N ;")
        components.append(f"- FILLER_{index}_0 FILLER_ASAP7_75t_R + PLACED ( 2000 {y} ) N ;")
    components += cells
    lines.append(f"COMPONENTS {len(components) if count is None else count} ;")
    lines += ["    " + component for component in components]
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def cell(name, master, x, row, extra=""):
    return f"- {name} {master}{extra} + PLACED ( {x} {1080 + 270 * row} ) N ;"


GOOD_CELLS = [
    "- u_macro fakemacro + FIXED ( 1080 50 ) N ;",
    "- spare INVx1_ASAP7_75t_R ;",
    cell("input1", "BUFx2_ASAP7_75t_R", 6048, 2, " + SOURCE TIMING"),
    cell("output1", "BUFx2_ASAP7_75t_R", 6048, 8),
] + [cell(f"logic_{row}", "INVx1_ASAP7_75t_R", 3000, row) for row in range(3, 8)]


def run(def_file, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), str(def_file), *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    expected_good = ["south, fill and taps alone in 2 rows (0.54 um), no cell farther than 1.08 um from a row end "
                     "in 3 rows (0.81 um), 1 cells there",
                     "north, fill and taps alone in 1 rows (0.27 um), no cell farther than 1.08 um from a row end "
                     "in 2 rows (0.54 um), 1 cells there",
                     "EMPTY ROWS PASS: 2 south, 1 north, of 10"]
    off_grid = GOOD_CELLS + ["- stray INVx1_ASAP7_75t_R + PLACED ( 3000 1200 ) N ;"]
    halo = GOOD_CELLS + ["- blocked INVx1_ASAP7_75t_R + HALO 100 100 100 100 + PLACED ( 3000 1080 ) N ;"]
    cases = [
        ("good", small_def(GOOD_CELLS), ["--macro", "fakemacro"], expected_good),
        ("macro not named", small_def(GOOD_CELLS), [], ["stands on no row"]),
        ("cell off the row grid", small_def(off_grid), ["--macro", "fakemacro"], ["stands on no row"]),
        ("unparsed component", small_def(halo), ["--macro", "fakemacro"], ["unparsed component"]),
        ("component count wrong", small_def(GOOD_CELLS, count=5), ["--macro", "fakemacro"], ["COMPONENTS says 5"]),
        ("fill alone", small_def([]), [], ["no standard cell other than fill"]),
        ("one row", small_def(GOOD_CELLS[:1], rows=1), ["--macro", "fakemacro"], ["fewer than two rows"]),
        ("no components", small_def(GOOD_CELLS).split("COMPONENTS")[0], [], ["no COMPONENTS section"]),
        ("no units", small_def(GOOD_CELLS).replace("UNITS", "UNIT"), [], ["no UNITS line"]),
        ("missing DEF", None, [], ["not found"]),
    ]

    passed = failed = 0
    for number, (name, text, options, wanted) in enumerate(cases):
        def_file = work / f"case{number}.def"
        def_file.unlink(missing_ok=True)
        if text is not None:
            def_file.write_text(text)
        code, output = run(def_file, *options)
        should_pass = name == "good"
        missing = [text for text in wanted if text not in output]
        good = (code == 0) == should_pass and not missing and (should_pass or "empty rows: FAIL" in output)
        shown = wanted[-1] if good else f"exit {code}, missing {missing}"
        print(f"empty rows test: {'PASS' if good else 'FAIL'} {name}: {shown}")
        passed += good
        failed += not good
        if not good:
            print(output)
    print(f"empty rows test: {passed} passed, {failed} failed")
    print("EMPTY ROWS TEST PASS" if failed == 0 else "EMPTY ROWS TEST FAIL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
