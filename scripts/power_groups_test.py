#!/usr/bin/env python3
"""Power groups test"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("power_groups.py")

LEF = """MACRO BUF
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUF
MACRO DFF
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFF
MACRO RAM
  PIN wdata
    DIRECTION INPUT ;
  END wdata
  PIN rdata
    DIRECTION OUTPUT ;
  END rdata
END RAM
MACRO FILL
END FILL
"""

MAP = """group clock clock tree
group expanders expanders
group banks banks
group control accumulator control
group rest rest
rule clock clkbuf_\\w+
rule expanders g_coeff\\[\\d+\\]\\.u_expander\\..+
rule banks g_bank\\[\\d+\\]\\.u_bank\\..+
rule control u_ctrl\\..+
rule rest output\\d+
rule loads _\\d+_|hold\\d+
rule physical FILLER_\\w+
"""

NETLIST = """module part (clk,
    d,
    q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 BUF clkbuf_0_clk (.A(clk),
    .Y(n6));
 BUF _1_ (.A(d),
    .Y(n1));
 DFF \\u_ctrl.state$_DFF_P_  (.CLK(n6),
    .D(n1),
    .QN(n2));
 BUF hold1 (.A(n2),
    .Y(n3));
 DFF \\g_coeff[0].u_expander.state[0]$_DFF_P_  (.CLK(n6),
    .D(n3),
    .QN(n4));
 DFF \\g_bank[0].u_bank.word$_DFF_P_  (.CLK(n6),
    .D(n3),
    .QN(n5));
 RAM \\g_bank[0].u_bank.u_macro  (.wdata({n4,
    n5,
    1'b0}),
    .rdata(q));
endmodule
"""

# instance, cell, internal, switching, leakage in microwatts
ROWS = [
    ("FILLER_0_0", "FILL", 0, 0, 0),
    ("clkbuf_0_clk", "BUF", 30, 10, 0),
    ("_1_", "BUF", 6, 4, 0),
    ("u_ctrl.state$_DFF_P_", "DFF", 15, 5, 0),
    ("hold1", "BUF", 8, 2, 0),
    ("g_coeff[0].u_expander.state[0]$_DFF_P_", "DFF", 40, 10, 0),
    ("g_bank[0].u_bank.word$_DFF_P_", "DFF", 20, 0, 0),
    ("g_bank[0].u_bank.u_macro", "RAM", 700, 100, 50),
]
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
FIXED_MW = 1.0

LOG = """[      0.0 ns, clk 0] case sustained in slot 0: n 256, l 4, K 5, 256 groups, 256 body beats
[  100.0 ns, clk 100] key switch 1 started its result 1000 cycles after the one before
BENCH PASS
"""


def table(rows):
    lines = [HEADER]
    for name, cell, *values in rows:
        watts = [value * 1e-6 for value in values]
        lines.append("\t".join([name, cell] + [repr(value) for value in watts + [sum(watts)]]))
    return "\n".join(lines) + "\n"


def edit(lines, index, change):
    """The table with one line's fields changed."""
    fields = lines[index].rstrip("\n").split("\t")
    return "".join(lines[:index] + ["\t".join(change(fields)) + "\n"] + lines[index + 1:])


def build(folder, tsv=None, netlist=NETLIST, power_mw=None):
    """A run folder as sign-off leaves it: report.json, the activity log, the netlist and the table."""
    shutil.rmtree(folder, ignore_errors=True)
    for part in ("power", "layout", "activity"):
        (folder / part).mkdir(parents=True)
    text = table(ROWS) if tsv is None else tsv
    if power_mw is None:
        power_mw = sum(sum(values) for _, _, *values in ROWS) / 1000 + FIXED_MW
    report = {"figures": {"power_mw": power_mw, "period_clk_ns": 1.0, "workload_ns": 1000.0},
              "checks": {"power": {"status": "pass"}}}
    (folder / "report.json").write_text(json.dumps(report))
    (folder / "activity" / "run.log").write_text(LOG)
    (folder / "layout" / "final.v").write_text(netlist)
    if text is not False:
        (folder / "power" / "instances.tsv").write_text(text)
    return folder / "power" / "instances.tsv"


def run(work, tsv):
    command = [sys.executable, str(SCRIPT), "--map", str(work / "groups.map"), "--lef", str(work / "cells.lef"),
               "--run", "case", str(tsv), str(work / "limits.toml")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "cells.lef").write_text(LEF)
    (work / "groups.map").write_text(MAP)
    (work / "limits.toml").write_text(f"[power]\nmacro_mw.RAM = {FIXED_MW}\n")

    good = table(ROWS)
    lines = good.splitlines(keepends=True)
    renamed = [("mystery_1" if row[0] == "_1_" else row[0], *row[1:]) for row in ROWS]
    cases = [
        ("cut inside a line", dict(tsv=good[:-12]), "ends inside a line"),
        ("last row dropped", dict(tsv="".join(lines[:-1])), "not in the table"),
        ("bad number", dict(tsv=edit(lines, 3, lambda fields: fields[:3] + ["1.5e-05x"] + fields[4:])),
         "unparsed number"),
        ("missing column", dict(tsv=edit(lines, 3, lambda fields: fields[:3] + fields[4:])), "5 columns, not 6"),
        ("missing header column", dict(tsv=edit(lines, 0, lambda fields: fields[:4] + fields[5:])),
         "the header is not"),
        ("missing table", dict(tsv=False), "instances.tsv is missing"),
        ("unplaced instance", dict(tsv=table(renamed), netlist=NETLIST.replace(" _1_ ", " mystery_1 ")),
         "match no rule"),
        ("total unlike sign-off's", dict(power_mw=5.0), "sign-off reports 5.000 mW"),
    ]

    failures = 0
    tsv = build(work / "good")
    code, output = run(work, tsv)
    # The hold buffer feeds one expander and one bank register, so its 10 uW go half to each
    expected = ["expanders                         0.055", "banks                             1.875",
                "POWER GROUPS PASS: case 2.00 mW"]
    missing = [line for line in expected if line not in output]
    if code != 0 or missing:
        print(output)
        print(f"POWER GROUPS TEST FAIL: the good case gave exit {code}, lacking {missing}")
        failures += 1
    else:
        print("power groups test: good case passes with the expected table")

    for title, options, message in cases:
        tsv = build(work / title.replace(" ", "_"), **options)
        code, output = run(work, tsv)
        if code == 0 or "POWER GROUPS FAIL" not in output or message not in output:
            print(output)
            print(f"POWER GROUPS TEST FAIL: {title}: exit {code}, expected a failure naming '{message}'")
            failures += 1
        else:
            print(f"power groups test: {title} fails: {output.strip().splitlines()[-1]}")

    if failures:
        sys.exit(1)
    print(f"POWER GROUPS TEST PASS: the good case and {len(cases)} bad ones")


if __name__ == "__main__":
    main()
