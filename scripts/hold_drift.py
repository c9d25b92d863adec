#!/usr/bin/env python3
"""Hold-slack drift from the global-route estimate to the sign-off extraction.

Reads two dumps of flow/scripts/hold_dump.tcl (corner, endpoint, startpoint, slack in ps per line), one of the
global-route database and one of the routed base with sign-off's parasitics, and prints for each corner and path
class (input port, scan link, other data) how much the hold slack of the endpoints in both dumps moved, and the
endpoints that end below the given margin. Exits 1 on an empty dump or a line it cannot read.
"""
import argparse
import statistics
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("slow", "fast"):
                sys.exit(f"hold_drift: {path}:{number}: not a dump line: {line!r}")
            corner, endpoint, start, slack = fields
            try:
                rows[(corner, endpoint)] = (start, float(slack))
            except ValueError:
                sys.exit(f"hold_drift: {path}:{number}: slack {slack!r} is not a number")
    if not rows:
        sys.exit(f"hold_drift: {path} has no endpoint")
    return rows


def path_class(start, endpoint):
    if "/" not in start:
        return "port"
    if endpoint.endswith("/SI"):
        return "scan link"
    return "data"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("grt")
    parser.add_argument("final")
    parser.add_argument("--margin", type=float, default=10.0, help="the flow's hold margin in ps")
    args = parser.parse_args()
    grt = load(args.grt)
    final = load(args.final)
    for corner in ("slow", "fast"):
        both = [key for key in final if key[0] == corner and key in grt]
        print(f"hold_drift: {corner}: {len(both)} endpoints within 40 ps in both dumps")
        drift = {}
        for key in both:
            drift.setdefault(path_class(*final[key][0:1], key[1]), []).append((final[key][1] - grt[key][1], key[1]))
        for name in ("port", "scan link", "data"):
            values = sorted(drift.get(name, []))
            if not values:
                print(f"hold_drift:   {name:9s} none")
                continue
            moves = [value for value, _ in values]
            print(f"hold_drift:   {name:9s} {len(moves):6d} endpoints, final minus global route: worst {moves[0]:+.2f} ps, "
                  f"1% {moves[len(moves) // 100]:+.2f}, median {moves[len(moves) // 2]:+.2f}, "
                  f"mean {statistics.mean(moves):+.2f}")
        below = sorted((final[key][1], key[1]) for key in final if key[0] == corner and final[key][1] < args.margin)
        print(f"hold_drift:   {len(below)} endpoints below {args.margin:g} ps with sign-off's parasitics")
        for slack, endpoint in below[:10]:
            before = grt.get((corner, endpoint))
            shown = f"{before[1]:+.2f}" if before else "not within 40 ps"
            print(f"hold_drift:     {slack:+7.2f} ps (global route {shown}) {endpoint} from {final[(corner, endpoint)][0]}")


if __name__ == "__main__":
    main()
