#!/usr/bin/env python3
"""Net splice for a metal-only ECO"""

import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"splice: FAIL {text}")
    sys.exit(1)


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    return match


def net_entries(body, path):
    """Entries of a NETS section by name, each from its '- name' line to its closing ';'"""
    entries = {}
    order = []
    for match in re.finditer(r"^[ \t]*- (\S+)(.*?);[ \t]*$", body, re.S | re.M):
        name = match[1]
        if name in entries:
            fail(f"{path} holds net {name} twice")
        entries[name] = match[0]
        order.append(name)
    return entries, order


def connections(entry):
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", entry, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="the patched layout, the changed nets without wires")
    parser.add_argument("--routed", required=True, help="the routing session's layout")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched_text = Path(args.patched).read_text()
    routed_text = Path(args.routed).read_text()
    changed = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    if not changed:
        fail(f"{args.nets} names no net")

    patched_match = nets_section(patched_text, args.patched)
    patched, order = net_entries(patched_match[2], args.patched)
    if len(patched) != int(patched_match[1]):
        fail(f"{args.patched} declares {patched_match[1]} nets and holds {len(patched)}")
    if "".join(patched[name] + "\n" for name in order) != patched_match[2]:
        fail(f"the NETS section of {args.patched} does not read back entry by entry")
    routed, _ = net_entries(nets_section(routed_text, args.routed)[2], args.routed)

    # take each changed net's wiring from the routing session
    for name in changed:
        if name not in patched:
            fail(f"changed net {name} is not in {args.patched}")
        if name not in routed:
            fail(f"changed net {name} is not among the routed nets of {args.routed}")
        if connections(patched[name]) != connections(routed[name]):
            fail(f"net {name} connects other pins in {args.routed}")
        if re.search(r"\+ (ROUTED|FIXED|COVER)", patched[name]):
            fail(f"changed net {name} still has wires in {args.patched}")
        if len(connections(routed[name])) > 1 and not re.search(r"\+ ROUTED", routed[name]):
            fail(f"changed net {name} has no wires in {args.routed}")
        patched[name] = routed[name]

    body = "".join(patched[name] + "\n" for name in order)
    start, end = patched_match.span(2)
    text = patched_text[:start] + body + patched_text[end:]
    Path(args.out).write_text(text)
    print(f"splice: {len(changed)} changed nets from {args.routed} written into {args.out}, "
          f"{len(order) - len(changed)} nets as {args.patched} has them")


if __name__ == "__main__":
    main()
