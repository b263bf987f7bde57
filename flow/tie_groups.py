"""Group the pins that tie cells hold, for flow/ties.tcl.

Reads lines "level class name x y" (class is "cell" or "ram", x and y in um)
and writes one line for each group: "level x y name name ...", where x and y
are the median of the group's pins, the tie cell's place.

A group is at most 8 cell pins (the library's fanout limit), or 7 RAM pins,
which leaves room for the one antenna diode that the global route stage puts
beside them. Its pins all lie within REACH um (Manhattan) of its first pin,
the westmost unassigned one, so within 2 * REACH of each other. Groups are
formed greedily from the west, nearest pins first, ties broken by name, so
the result depends only on the input.
"""
import bisect
import sys

LIMITS = {"cell": (8, 80.0), "ram": (7, 25.0)}


def groups_of(pins, size, reach):
    pins = sorted(pins, key=lambda p: (p[1], p[2], p[0]))
    xs = [p[1] for p in pins]
    free = [True] * len(pins)
    out = []
    for i, (name, x, y) in enumerate(pins):
        if not free[i]:
            continue
        lo = bisect.bisect_left(xs, x - reach)
        hi = bisect.bisect_right(xs, x + reach)
        near = []
        for j in range(lo, hi):
            if j != i and free[j]:
                d = abs(xs[j] - x) + abs(pins[j][2] - y)
                if d <= reach:
                    near.append((d, pins[j][0], j))
        near.sort()
        members = [i] + [j for _, _, j in near[: size - 1]]
        for j in members:
            free[j] = False
        group = [pins[j] for j in members]
        gx = sorted(p[1] for p in group)[len(group) // 2]
        gy = sorted(p[2] for p in group)[len(group) // 2]
        out.append((gx, gy, [p[0] for p in group]))
    return out


def main(src, dst):
    sets = {}
    with open(src) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 5 or fields[1] not in LIMITS:
                sys.exit(f"tie_groups: line {number} not read: {line.rstrip()}")
            level, cls, name, x, y = fields
            sets.setdefault((level, cls), []).append((name, float(x), float(y)))
    with open(dst, "w") as f:
        for (level, cls) in sorted(sets):
            size, reach = LIMITS[cls]
            for gx, gy, names in groups_of(sets[(level, cls)], size, reach):
                f.write(f"{level} {gx:.3f} {gy:.3f} {' '.join(names)}\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
