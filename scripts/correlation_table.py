#!/usr/bin/env python3
"""Layout timing against sign-off's at the same late endpoints, from correlation.tcl's table."""
import argparse
import csv
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="endpoint, check, sign-off slack, layout slack (ns)")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--margin", type=float, required=True,
                        help="largest optimism of the layout allowed at sign-off's worst endpoints (ns)")
    args = parser.parse_args()

    with open(args.table) as table:
        rows = [row for row in csv.DictReader(table, delimiter="\t")]
    if not rows:
        sys.exit(f"{args.table} holds no endpoint")
    for row in rows:
        row["signoff"] = float(row["signoff"])
        row["layout"] = float(row["layout"])

    # Sign-off lists a register's path-delay checks apart from its setup check, and the layout's
    # figure is the worse of the two, so those endpoints are compared on the path-delay figure only.
    compared = [row for row in rows if row["check"] in ("setup", "output setup", "recovery")]
    by_signoff = sorted(compared, key=lambda row: row["signoff"])[:args.worst]
    by_layout = sorted(compared, key=lambda row: row["layout"])[:args.worst]

    print(f"{args.worst} worst sign-off endpoints")
    print(f"{'endpoint':72s} {'check':13s} {'sign-off':>8s} {'layout':>8s} {'diff':>7s}")
    for row in by_signoff:
        print(f"{row['endpoint'][:72]:72s} {row['check']:13s} {row['signoff']:8.3f} {row['layout']:8.3f} "
              f"{row['layout'] - row['signoff']:+7.3f}")
    print(f"\n{args.worst} worst layout endpoints")
    for row in by_layout:
        print(f"{row['endpoint'][:72]:72s} {row['check']:13s} {row['signoff']:8.3f} {row['layout']:8.3f} "
              f"{row['layout'] - row['signoff']:+7.3f}")

    near = [row["layout"] - row["signoff"] for row in compared if row["signoff"] < 2.0]
    optimism = max(row["layout"] - row["signoff"] for row in by_signoff)
    print(f"\nlayout minus sign-off over {len(near)} endpoints below 2 ns: mean {statistics.mean(near):+.3f}, "
          f"most optimistic {max(near):+.3f}, most pessimistic {min(near):+.3f} ns")
    verdict = "PASS" if optimism <= args.margin else "FAIL"
    print(f"{verdict} correlation: the layout reads sign-off's {args.worst} worst endpoints at most "
          f"{optimism:+.3f} ns optimistic (margin {args.margin:.3f} ns)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
