"""Spare cells of a placed level: counts, share of the cells and reach of the clusters"""

import argparse
import collections
import math
import re
import sys

import numpy as np

PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode)_")
SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+?)(?:_(core|axi))?_(\d+)$")


def read_def(path):
    """Components, rows and scale of a DEF"""
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x) / scale, int(y) / scale, int(n) * int(step) / scale)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, flags=re.M)]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, flags=re.M):
        cells.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale))
    if not cells or not rows:
        sys.exit(f"spare report: no cells or rows in {path}")
    return cells, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--unit", action="append", default=[], help="a glob of cell names to count the spares beside")
    arguments = parser.parse_args()
    cells, rows = read_def(arguments.def_file)

    # Count the spares by kind and cluster
    logic = [cell for cell in cells if "sky130_fd_sc_hd__" in cell[1] and not PHYSICAL.search(cell[1])]
    spares = []
    for name, master, x, y in cells:
        match = SPARE.match(name)
        if match:
            spares.append((int(match.group(1)), match.group(2) + (f"_{match.group(3)}" if match.group(3) else ""), x, y))
    if not spares:
        sys.exit(f"spare report: no spare cells in {arguments.def_file}")
    kinds = collections.Counter(kind for _, kind, _, _ in spares)
    ties = kinds.pop("tie", 0)
    counted = sum(kinds.values())
    clusters = collections.defaultdict(list)
    for cluster, _, x, y in spares:
        clusters[cluster].append((x, y))
    print(f"spares: {counted} spare cells and {ties} tie cells in {len(clusters)} clusters, "
          f"{100.0 * counted / len(logic):.2f}% of {len(logic)} cells other than tap, fill and decap "
          f"({100.0 * (counted + ties) / len(logic):.2f}% with the tie cells)")
    print("spares: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    sizes = collections.Counter(len(members) for members in clusters.values())
    print("spares: cells a cluster (with its ties): " + ", ".join(f"{size}: {count}" for size, count in sorted(sizes.items())))

    # Measure the farthest row point from its nearest cluster, and how far a cluster's cells spread
    centres = np.array([np.mean(members, axis=0) for members in clusters.values()])
    spread = max(max(math.hypot(x - cx, y - cy) for x, y in members)
                 for members, (cx, cy) in zip(clusters.values(), centres))
    points = []
    for x, y, width in rows:
        points.extend((px, y) for px in np.arange(x + 1.0, x + width, 5.0))
    points = np.array(points)
    farthest = 0.0
    worst = None
    for start in range(0, len(points), 20000):
        block = points[start:start + 20000]
        distance = np.sqrt(((block[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        if distance.max() > farthest:
            farthest = float(distance.max())
            worst = block[int(distance.argmax())]
    print(f"spares: every row point within {farthest:.1f} um of a cluster's centre (farthest at "
          f"({worst[0]:.0f}, {worst[1]:.0f}), limit {arguments.reach:.0f}); cells at most {spread:.0f} um from their centre")

    # Count the spares beside each named unit
    for pattern in arguments.unit:
        regex = re.compile(pattern.replace(".", r"\.").replace("*", ".*").replace("[", r"\[").replace("]", r"\]") + "$")
        members = np.array([(x, y) for name, _, x, y in cells if regex.match(name)])
        if not len(members):
            sys.exit(f"spare report: no cell matches {pattern}")
        centre = np.median(members, axis=0)
        near = collections.Counter(kind for _, kind, x, y in spares
                                   if kind != "tie" and math.hypot(x - centre[0], y - centre[1]) <= arguments.reach)
        print(f"spares: within {arguments.reach:.0f} um of the median ({centre[0]:.0f}, {centre[1]:.0f}) of "
              f"{len(members)} cells {pattern}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(near.items())))
    if farthest > arguments.reach:
        print(f"spares: FAIL, a row point lies {farthest:.0f} um from the nearest cluster")
        sys.exit(1)


if __name__ == "__main__":
    main()
