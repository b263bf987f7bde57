#!/usr/bin/env python3
import argparse
import sys

# The block bounds its reset inputs with set_max_delay -ignore_clock_latency,
# which the model turns into recovery checks against its own clock pins, so
# the two figures measure different paths. They are printed, not judged.
NOT_COMPARED = {
    "rst_core_n": "reset bound ignores clock latency, model has recovery arcs",
    "rst_fab_n": "reset bound ignores clock latency, model has recovery arcs",
}


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "port":
                continue
            if len(fields) != 3:
                raise ValueError(f"{path}: unreadable line: {line.rstrip()}")
            slacks[fields[0]] = {
                check: None if value == "-" else float(value)
                for check, value in zip(("setup", "hold"), fields[1:])
            }
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "BLOCK", "TOP"), required=True)
    # both sides are timed without OCV, so what is left is the clock port's
    # drive at the top, which sees the model's pin load and no wire
    parser.add_argument("--tolerance", type=float, default=0.025, help="ns")
    args = parser.parse_args()

    failures = 0
    compared = 0
    print(f"{'corner':6} {'port':18} {'check':5} {'block':>8} {'top':>8} {'diff':>8}  result")
    for name, block_path, top_path in args.corner:
        try:
            block = read_slacks(block_path)
            top = read_slacks(top_path)
        except (OSError, ValueError) as error:
            print(f"{name:6} MISSING {error}")
            failures += 1
            continue
        for port in sorted(set(block) | set(top)):
            for check in ("setup", "hold"):
                block_slack = block.get(port, {}).get(check)
                top_slack = top.get(port, {}).get(check)
                shown = [f"{value:8.3f}" if value is not None else f"{'-':>8}" for value in (block_slack, top_slack)]
                if port not in block or port not in top:
                    result, difference = "MISSING", f"{'':8}"
                    failures += 1
                elif block_slack is None and top_slack is None:
                    result, difference = "no path", f"{'':8}"
                elif block_slack is None or top_slack is None:
                    result, difference = "MISSING", f"{'':8}"
                    failures += 1
                else:
                    delta = top_slack - block_slack
                    difference = f"{delta:8.3f}"
                    if port in NOT_COMPARED:
                        result = f"not compared: {NOT_COMPARED[port]}"
                    elif abs(delta) <= args.tolerance:
                        result = "PASS"
                        compared += 1
                    else:
                        result = "FAIL"
                        failures += 1
                print(f"{name:6} {port:18} {check:5} {shown[0]} {shown[1]} {difference}  {result}")

    if failures or not compared:
        print(f"VIEW CHECK FAIL: {failures} figures outside {args.tolerance:.3f} ns or missing, {compared} passed")
        return 1
    print(f"VIEW CHECK PASS: {compared} figures within {args.tolerance:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
