"""Load at which each output of a Liberty file reaches a transition, against
its capacitance limit.

    python3 flow/transition_loads.py LIBERTY [TRANSITION_NS] [INPUT_NS]

For every output pin with transition tables, the load at which the rise or
fall transition first reaches TRANSITION_NS (default 1.0), on the table row
nearest INPUT_NS of input transition (default 0.33), by linear interpolation,
and the pin's max_capacitance (the library's default where it has none).
Ends with the largest ratio of the two.
"""
import re
import sys


def blocks(text, keyword):
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        index = match.end()
        depth = 1
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"[-0-9.eE]+", text)]


def main(path, transition=1.0, input_slew=0.33):
    text = open(path).read()
    default = re.search(r"default_max_capacitance\s*:\s*([0-9.]+)", text)
    if not default:
        sys.exit("no default_max_capacitance")
    rows = []
    for cell, cell_body in blocks(text, r"\bcell"):
        for pin, pin_body in blocks(cell_body, r"\bpin"):
            if not re.search(r'direction\s*:\s*"?output', pin_body):
                continue
            limit = re.search(r"max_capacitance\s*:\s*([0-9.]+)", pin_body)
            limit = float(limit.group(1) if limit else default.group(1))
            load = None
            for kind in ("rise_transition", "fall_transition"):
                for _, table in blocks(pin_body, kind):
                    slews = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
                    loads = re.search(r'index_2\s*\(\s*"([^"]*)"', table)
                    values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                    if not (slews and loads and values):
                        sys.exit(f"{cell}/{pin}: {kind} table not read")
                    slews, loads, values = numbers(slews.group(1)), numbers(loads.group(1)), numbers(values.group(1))
                    row = min(range(len(slews)), key=lambda k: abs(slews[k] - input_slew))
                    line = values[row * len(loads):(row + 1) * len(loads)]
                    reach = float("inf")
                    for k in range(1, len(loads)):
                        if line[k] >= transition:
                            reach = loads[k - 1] + (transition - line[k - 1]) * (loads[k] - loads[k - 1]) / (line[k] - line[k - 1])
                            break
                    load = reach if load is None else min(load, reach)
            if load is not None:
                rows.append((cell, pin, load, limit))
    if not rows:
        sys.exit("no output pin with transition tables")
    for cell, pin, load, limit in rows:
        print(f"{cell:28s} {pin:6s} {load:8.3f} pF of {limit:6.3f} pF ({100 * load / limit:5.1f}%)")
    worst = max(rows, key=lambda row: row[2] / row[3])
    print(f"{len(rows)} outputs; the largest share is {worst[0]}/{worst[1]} at {100 * worst[2] / worst[3]:.1f}% "
          f"of its limit for {transition} ns")


if __name__ == "__main__":
    main(sys.argv[1], *[float(value) for value in sys.argv[2:]])
