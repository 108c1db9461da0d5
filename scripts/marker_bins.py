"""Router markers of a detailed-routing report in square bins, beside the placement density."""
import argparse
import collections
import re
import sys

BBOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                continue
            found = BBOX.search(line)
            if found:
                if kind is None:
                    raise ValueError("bbox before any violation type: %s" % line.strip())
                x0, y0, x1, y1 = (float(value) for value in found.groups()[:4])
                markers.append((kind, found.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=40.0)
    parser.add_argument("--density")
    parser.add_argument("--top", type=int, default=15)
    arguments = parser.parse_args()

    markers = read_markers(arguments.report)
    if not markers:
        sys.exit("no markers read from %s" % arguments.report)
    by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    print("%d markers" % len(markers))
    for (kind, layer), count in by_kind.most_common(8):
        print("  %-16s %-6s %7d" % (kind, layer, count))

    # bins line up with the density file's, which start at the core's corner
    rows = []
    if arguments.density:
        with open(arguments.density) as bins_file:
            rows = [line.split() for line in bins_file if line.strip()]
    origin_x = min((float(row[0]) for row in rows), default=0.0)
    origin_y = min((float(row[1]) for row in rows), default=0.0)

    def key(x, y):
        return (int((x - origin_x) // arguments.bin), int((y - origin_y) // arguments.bin))

    bins = collections.Counter()
    for _, _, x, y in markers:
        bins[key(x, y)] += 1
    density = {key(float(x) + 1, float(y) + 1): (float(value), module) for x, y, value, module in rows}

    print("densest marker bins (%g um):" % arguments.bin)
    for (i, j), count in bins.most_common(arguments.top):
        value, module = density.get((i, j), (float("nan"), "-"))
        print("  (%7.1f, %7.1f) %6d markers  density %5.1f%%  %s" % (
            origin_x + i * arguments.bin, origin_y + j * arguments.bin, count, value, module))

    if density:
        groups = collections.defaultdict(list)
        for key, (value, _) in density.items():
            band = min(int(value // 10) * 10, 80)
            groups[band].append(bins.get(key, 0))
        print("markers per bin by placement density:")
        for band in sorted(groups):
            counts = groups[band]
            print("  %2d-%2d%%  %5d bins  %8.1f markers a bin" % (
                band, band + 10, len(counts), sum(counts) / len(counts)))


if __name__ == "__main__":
    main()
