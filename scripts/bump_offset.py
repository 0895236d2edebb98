#!/usr/bin/env python3
# ==============================================================================
# bump_offset.py : block offset on the chip's bump grid
# ==============================================================================

import argparse
import csv
import sys


def read_straps(path):
    straps = {"VDD": [], "VSS": []}
    with open(path) as file:
        for row in csv.DictReader(file):
            if row["net"] not in straps:
                sys.exit(f"{path}: unknown net {row['net']}")
            straps[row["net"]].append(tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
    for net, boxes in straps.items():
        if not boxes:
            sys.exit(f"{path}: no M9 straps of {net}")
    return straps


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def bumps(x0, y0, even_rail, args):
    odd_rail = "VSS" if even_rail == "VDD" else "VDD"
    i = 0
    while x0 + i * args.pitch < args.die[0]:
        j = 0
        while y0 + j * args.pitch < args.die[1]:
            yield x0 + i * args.pitch, y0 + j * args.pitch, even_rail if (i + j) % 2 == 0 else odd_rail
            j += 1
        i += 1


def pad_area(x, y, net, straps, args):
    """Area of the pad on its rail's straps, within the die."""
    half = args.pad / 2
    left, right = max(0.0, x - half), min(args.die[0], x + half)
    bottom, top = max(0.0, y - half), min(args.die[1], y + half)
    return sum(overlap(left, right, s[0], s[2]) * overlap(bottom, top, s[1], s[3]) for s in straps[net])


def score(x0, y0, even_rail, straps, args):
    area = {"VDD": 0.0, "VSS": 0.0}
    count = {"VDD": 0, "VSS": 0}
    for x, y, net in bumps(x0, y0, even_rail, args):
        landed = pad_area(x, y, net, straps, args)
        if landed > 0:
            area[net] += landed
            count[net] += 1
    return area, count


def sources(x0, y0, even_rail, straps, args):
    """Points on each strap under each pad, 4 um apart along it."""
    half = args.pad / 2
    points = {"VDD": [], "VSS": []}
    for x, y, net in bumps(x0, y0, even_rail, args):
        for s in straps[net]:
            centre = (s[0] + s[2]) / 2
            if not (x - half <= centre <= x + half):
                continue
            along = y - half + 2.0
            while along <= y + half - 2.0 + 1e-6:
                if s[1] <= along <= s[3] and 0.0 <= along <= args.die[1]:
                    points[net].append((centre, along))
                along += 4.0
    return points


def runs(values, step):
    spans = []
    for value in values:
        if spans and abs(value - spans[-1][1] - step) < 1e-9:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ", ".join(f"{a:.1f}" if a == b else f"{a:.1f} to {b:.1f}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser(description="Bump area on the M9 straps for each offset of the bump grid")
    parser.add_argument("--straps", required=True, help="M9 straps (net,x0,y0,x1,y1) written by the drop estimate")
    parser.add_argument("--die", type=float, nargs=2, required=True, help="die width and height (um)")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=0.5, help="offsets tried, in um")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--origin", type=float, nargs=2, help="print the sign-off sources of this offset")
    parser.add_argument("--even-rail", default="VDD", choices=["VDD", "VSS"])
    args = parser.parse_args()

    straps = read_straps(args.straps)

    results = []
    steps = int(round(args.pitch / args.step))
    for a in range(steps):
        for b in range(steps):
            x0, y0 = a * args.step, b * args.step
            for even_rail in ("VDD", "VSS"):
                area, count = score(x0, y0, even_rail, straps, args)
                results.append((min(area.values()), sum(area.values()), x0, y0, even_rail, area, count))
    if not results:
        sys.exit("no offset tried")
    results.sort(key=lambda r: (-r[0], -r[1], r[2], r[3], r[4]))

    print(f"die {args.die[0]:.3f} x {args.die[1]:.3f} um, bumps {args.pad:.0f} um on a {args.pitch:.0f} um grid, "
          f"{len(results)} offsets and phases tried")
    print("first bump   rail at it  VDD bumps  VDD um2  VSS bumps  VSS um2  least rail um2")
    for least, total, x0, y0, even_rail, area, count in results[:args.top]:
        print(f"({x0:5.1f}, {y0:5.1f})  {even_rail:10s}  {count['VDD']:9d}  {area['VDD']:7.0f}  "
              f"{count['VSS']:9d}  {area['VSS']:7.0f}  {least:14.0f}")

    # Offsets that land as much as the best, by phase, as runs of x and y
    for rail in ("VDD", "VSS"):
        best = [r for r in results if r[0] == results[0][0] and r[1] == results[0][1] and r[4] == rail]
        xs = sorted({r[2] for r in best})
        ys = sorted({r[3] for r in best})
        if best:
            print(f"{rail} at the first bump: {len(best)} offsets as good as the best, x {runs(xs, args.step)}, "
                  f"y {runs(ys, args.step)}")

    if args.origin:
        x0, y0 = args.origin
        area, count = score(x0, y0, args.even_rail, straps, args)
        best = results[0][0]
        print(f"offset ({x0:.1f}, {y0:.1f}), {args.even_rail} at it: VDD {count['VDD']} bumps {area['VDD']:.0f} um2, "
              f"VSS {count['VSS']} bumps {area['VSS']:.0f} um2, least rail {min(area.values()):.0f} um2 "
              f"against {best:.0f} at the best offset")
        for net, points in sources(x0, y0, args.even_rail, straps, args).items():
            lines = [f'["M9", {x:.3f}, {y:.1f}]' for x, y in points]
            print(f"sources.{net} = [")
            for k in range(0, len(lines), 4):
                print("  " + ", ".join(lines[k:k + 4]) + ("," if k + 4 < len(lines) else ""))
            print("]")


if __name__ == "__main__":
    main()
