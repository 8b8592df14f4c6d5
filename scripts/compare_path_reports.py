#!/usr/bin/env python3
"""Compare two timing path reports"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((?:rise|fall) edge\)$")
CAPTURE_ENDS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
                "output external delay", "data required time")


def progress(text):
    print(f"compare paths: {text}", flush=True)


def stop(text):
    progress(f"FAIL: {text}")
    sys.exit(1)


def split_line(line):
    """Leading numbers of a report line, its pin if it names one, and the description without the transition"""
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    if words and words[0] in ("^", "v"):
        words.pop(0)
    description = " ".join(words)
    pin = description.split(" (")[0] if description.endswith(")") and " (" in description else None
    if pin is not None and (description.endswith("(net)") or CLOCK_EDGE.match(description)):
        pin = None
    return numbers, description, pin


class TimedPath:
    def __init__(self, name, header, launch, capture, summary):
        self.start = header.get("Startpoint", "")
        self.end = header.get("Endpoint", "")
        self.group = header.get("Path Group", "")
        self.kind = header.get("Path Type", "")
        self.key = (self.group, self.kind, self.start.split(" (")[0], self.end.split(" (")[0])

        # Launch side
        self.launch_clock = None
        self.data_arrival = None
        self.steps = []
        edge = None
        start_pin = self.key[2] + "/"
        previous_time = None
        in_data = False
        for numbers, description, pin in launch:
            if CLOCK_EDGE.match(description):
                edge = numbers[-1]
            elif description == "input external delay":
                if edge is not None and previous_time is not None:
                    self.launch_clock = previous_time - edge
                in_data = True
            elif description == "data arrival time":
                self.data_arrival = numbers[-1]
            if pin is not None:
                if not in_data and pin.startswith(start_pin):
                    if edge is not None:
                        self.launch_clock = numbers[-1] - edge
                    in_data = True
                elif in_data:
                    self.steps.append((pin, description.split(" (")[-1].rstrip(")"), numbers[-2], numbers[-1]))
            if numbers:
                previous_time = numbers[-1]

        # Capture side
        self.capture_clock = None
        self.capture_pin = None
        self.crpr = 0.0
        edge = None
        previous_time = None
        for numbers, description, pin in capture:
            if CLOCK_EDGE.match(description):
                edge = numbers[-1]
            if description in CAPTURE_ENDS and self.capture_clock is None and edge is not None:
                self.capture_clock = previous_time - edge
            if description == "clock reconvergence pessimism":
                self.crpr = numbers[0]
            if pin is not None:
                self.capture_pin = pin
            if numbers:
                previous_time = numbers[-1]

        self.slack = None
        for numbers, description, _ in summary:
            if description.startswith("slack"):
                self.slack = numbers[-1]
        if self.slack is None or self.data_arrival is None:
            stop(f"{name}: path {self.key[2]} to {self.key[3]} not parsed (no slack or data arrival)")


def read_paths(path):
    if not path.is_file():
        stop(f"{path} not found")
    blocks = re.split(r"\n(?=Startpoint: )", path.read_text())
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        header = {}
        launch, capture, summary = [], [], []
        section = None
        last_key = None
        for line in block.splitlines():
            match = HEADER.match(line)
            if match and section is None:
                header[match.group(1)] = match.group(2)
                last_key = match.group(1)
                continue
            if section is None:
                if line.startswith("-----"):
                    section = launch
                elif line.startswith(" ") and last_key in ("Startpoint", "Endpoint") and line.strip().startswith("("):
                    header[last_key] += " " + line.strip()
                continue
            if line.startswith("-----"):
                if section is capture:
                    section = summary
                continue
            numbers, description, pin = split_line(line)
            if not description and not numbers:
                continue
            section.append((numbers, description, pin))
            if section is launch and description == "data arrival time":
                section = capture
        if not launch or not capture or not summary:
            stop(f"{path}: path {header.get('Startpoint', '?')} not parsed")
        paths.append(TimedPath(path, header, launch, capture, summary))
    if not paths:
        stop(f"{path}: no paths found")
    progress(f"{path}: {len(paths)} paths")
    return paths


def text(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def delta(after, before):
    return "-" if after is None or before is None else f"{after - before:+.2f}"


def main():
    parser = argparse.ArgumentParser(description="Compare two timing path reports path by path")
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--count", type=int, default=10, help="paths to show, worst first")
    parser.add_argument("--group", help="show only this path group")
    parser.add_argument("--threshold", type=float, default=0.05, help="smallest step change to list, in ps")
    arguments = parser.parse_args()

    before = read_paths(arguments.before)
    after = {path.key: path for path in read_paths(arguments.after)}
    shown = [path for path in before if arguments.group in (None, path.group)]
    shown.sort(key=lambda path: path.slack)
    shown = shown[:arguments.count]

    # Table of the worst paths, before and after
    columns = ("Group", "Startpoint", "Endpoint", "Slack", "After", "Change", "Data arrival", "After",
               "Launch clock", "After", "Capture clock", "After", "CRPR", "After")
    print("| " + " | ".join(columns) + " |")
    print("|" + "---|" * len(columns))
    for path in shown:
        other = after.get(path.key)
        if other is None:
            print(f"| {path.group} | {path.key[2]} | {path.key[3]} | {text(path.slack)} | not in the second report |")
            continue
        print(f"| {path.group} | {path.key[2]} | {path.key[3]} | {text(path.slack)} | {text(other.slack)} |"
              f" {delta(other.slack, path.slack)} | {text(path.data_arrival)} | {text(other.data_arrival)} |"
              f" {text(path.launch_clock)} | {text(other.launch_clock)} | {text(path.capture_clock)} |"
              f" {text(other.capture_clock)} | {text(path.crpr)} | {text(other.crpr)} |")

    # What differs along each of them
    print()
    for path in shown:
        other = after.get(path.key)
        if other is None:
            continue
        notes = []
        if path.capture_pin != other.capture_pin:
            notes.append(f"capture clock taken at {path.capture_pin}, then at {other.capture_pin}")
        steps = {pin: (cell, step) for pin, cell, step, _ in path.steps}
        other_steps = {pin: (cell, step) for pin, cell, step, _ in other.steps}
        for pin in steps.keys() - other_steps.keys():
            notes.append(f"{pin} ({steps[pin][0]}) only in the first")
        for pin in other_steps.keys() - steps.keys():
            notes.append(f"{pin} ({other_steps[pin][0]}) only in the second")
        for pin, cell, step, _ in path.steps:
            if pin not in other_steps:
                continue
            other_cell, other_step = other_steps[pin]
            if other_cell != cell:
                notes.append(f"{pin} is {cell}, then {other_cell}")
            elif abs(other_step - step) >= arguments.threshold:
                notes.append(f"{pin} {step:.2f} -> {other_step:.2f} ps")
        print(f"{path.group} {path.key[2]} -> {path.key[3]}: " + ("; ".join(notes) if notes else "no step differs"))


if __name__ == "__main__":
    main()
