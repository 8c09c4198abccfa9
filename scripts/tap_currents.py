#!/usr/bin/env python3
"""Current at each supply tap of the top, from sign-off's static IR analysis.

For each point of [power] sources in the sign-off configuration, sums the current of the grid
segments that leave a square of the given size centred on the point (one node inside, one
outside), read from sign-off's ir/NET.current.csv (amperes). Prints one line a tap in mA.

Usage: tap_currents.py CONFIG.toml SIGNOFF_FOLDER [--square 10]
A missing file, a source point with no segment leaving it, or an unreadable line fails.
"""
import argparse
import csv
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("signoff")
    parser.add_argument("--square", type=float, default=10.0, help="tap square side, um")
    arguments = parser.parse_args()
    sources = tomllib.load(open(arguments.config, "rb")).get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"tap_currents.py: no [power] sources in {arguments.config}")
    half = arguments.square / 2
    for net, points in sources.items():
        path = Path(arguments.signoff) / "ir" / f"{net}.current.csv"
        if not path.is_file():
            sys.exit(f"tap_currents.py: no {path}")
        totals = [0.0] * len(points)
        counts = [0] * len(points)
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if not header or header[-1].strip() != "Current":
                sys.exit(f"tap_currents.py: {path} has no Current column")
            for number, row in enumerate(reader, start=2):
                try:
                    layer0, x0, y0, layer1, x1, y1, current = row
                    x0, y0, x1, y1, current = map(float, (x0, y0, x1, y1, current))
                except ValueError:
                    sys.exit(f"tap_currents.py: {path}:{number}: unreadable line {row!r}")
                for index, (layer, x, y) in enumerate(points):
                    inside0 = layer0 == layer and abs(x0 - x) <= half and abs(y0 - y) <= half
                    inside1 = layer1 == layer and abs(x1 - x) <= half and abs(y1 - y) <= half
                    if inside0 != inside1:
                        totals[index] += abs(current)
                        counts[index] += 1
        for index, (layer, x, y) in enumerate(points):
            if counts[index] == 0:
                sys.exit(f"tap_currents.py: no {net} segment leaves the tap at {x}, {y}")
            print(f"{net} {x:.2f} {y:.2f}: {totals[index] * 1000:.1f} mA over {counts[index]} segments")


if __name__ == "__main__":
    main()
