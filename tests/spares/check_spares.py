"""Spare cell reach and share on a placed layout.

    python3 tests/spares/check_spares.py LAYOUT.def CELLS.lef [MACRO.lef ...]

Every placed standard cell but fill must lie within 200 um of a free spare
cell (centre to centre), and the free spares must be 1% to 2% of the
standard-cell area without fill. Spares are the components named
spare_NN_..., NN being the cluster; one that sits on any net other than a
tie-low cell's has been taken by a metal-only change and no longer counts.
Exits 1 on a miss, and on any line of the COMPONENTS or NETS section that it
cannot read.
"""
import math
import re
import sys

REACH = 200.0
SHARE = (0.01, 0.02)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def components(path):
    units = None
    found = []
    inside = False
    entry = ""
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS"):
                inside = True
            elif text.startswith("END COMPONENTS"):
                inside = False
            elif inside and text:
                entry += " " + text
                if not text.endswith(";"):
                    continue
                match = re.match(r"^ *- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
                if not match:
                    if "UNPLACED" in entry:
                        sys.exit(f"FAIL unplaced component: {entry.strip()}")
                    sys.exit(f"FAIL line {number} not read: {entry.strip()}")
                name, master, _, x, y, orient = match.groups()
                found.append((name.replace("\\", ""), master, int(x), int(y), orient))
                entry = ""
    if units is None:
        sys.exit("FAIL no UNITS DISTANCE MICRONS line")
    if not found:
        sys.exit("FAIL no components")
    return units, found


def connected(path, masters):
    # instances on each net, and the nets a tie-low cell drives
    nets = {}
    inside = False
    entry = ""
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            if text.startswith("NETS"):
                inside = True
            elif text.startswith("END NETS"):
                inside = False
            elif inside and text:
                entry += " " + text
                if not text.endswith(";"):
                    continue
                match = re.match(r"^ *- (\S+)", entry)
                if not match:
                    sys.exit(f"FAIL line {number} not read: {entry.strip()[:120]}")
                head = entry.split("+")[0]
                nets[match.group(1)] = [name.replace("\\", "") for name, _ in re.findall(r"\( (\S+) (\S+) \)", head)
                                        if name != "PIN"]
                entry = ""
    used = set()
    for members in nets.values():
        if any(masters.get(name) == "sg13g2_tielo" for name in members):
            continue
        used.update(name for name in members if name.startswith("spare_"))
    return used


def main(argv):
    if len(argv) < 3:
        sys.exit("usage: check_spares.py LAYOUT.def CELLS.lef [MACRO.lef ...]")
    sizes = lef_sizes(argv[2:])
    units, found = components(argv[1])
    used = connected(argv[1], {name: master for name, master, _, _, _ in found})
    cells = []
    spares = []
    for name, master, x, y, orient in found:
        if master not in sizes:
            sys.exit(f"FAIL no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)
        if master.startswith("RM_") or re.search(r"fill|decap", master):
            continue
        cluster = re.match(r"spare_(\d+)_", name)
        if cluster and name not in used:
            spares.append((int(cluster.group(1)), centre, width * height))
        cells.append((name, centre, width * height))
    if not spares:
        sys.exit("FAIL no spare cells")

    clusters = sorted({index for index, _, _ in spares})
    spare_area = sum(area for _, _, area in spares)
    cell_area = sum(area for _, _, area in cells)
    share = spare_area / cell_area
    print(f"spares in use: {len(used)}")
    print(f"free spares: {len(spares)} cells in {len(clusters)} clusters, {spare_area:.1f} um2, "
          f"{100 * share:.2f}% of {cell_area:.1f} um2 of standard cells without fill")

    points = sorted(centre for _, centre, _ in spares)
    xs = [p[0] for p in points]
    worst = (0.0, "")
    beyond = 0
    import bisect
    for name, (cx, cy), _ in cells:
        if name.startswith("spare_"):
            continue
        nearest = math.inf
        radius = REACH
        while nearest == math.inf:
            lo = bisect.bisect_left(xs, cx - radius)
            hi = bisect.bisect_right(xs, cx + radius)
            for px, py in points[lo:hi]:
                nearest = min(nearest, math.hypot(px - cx, py - cy))
            if nearest > radius:
                nearest = math.inf
            radius *= 2
        if nearest > worst[0]:
            worst = (nearest, name)
        if nearest > REACH:
            beyond += 1
    print(f"farthest cell from a spare: {worst[1]} at {worst[0]:.1f} um; {beyond} cells beyond {REACH:.0f} um")

    failed = False
    if beyond:
        print(f"FAIL {beyond} cells lie more than {REACH:.0f} um from every spare cell")
        failed = True
    if not SHARE[0] <= share <= SHARE[1]:
        print(f"FAIL spares are {100 * share:.2f}% of the standard-cell area, outside 1% to 2%")
        failed = True
    if failed:
        return 1
    print("PASS spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
