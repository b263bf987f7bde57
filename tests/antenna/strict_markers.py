#!/usr/bin/env python3
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        print("usage: strict_markers.py REPORT.lyrdb")
        sys.exit(2)
    report = Path(sys.argv[1])
    if not report.is_file():
        print(f"FAIL no antenna report {report}")
        sys.exit(1)
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        print(f"FAIL unreadable antenna report {report}: {error}")
        sys.exit(1)
    if root.find("categories") is None:
        print(f"FAIL {report} lists no rule categories, so the deck did not run")
        sys.exit(1)

    # one entry per gate shape, with its worst cumulative ratio over the layers flagged
    gates = defaultdict(lambda: {"rules": [], "ratio": 0.0})
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if value.startswith("polygon:")), "")
        ratios = [float(value.split("float:")[1]) for value in values
                  if value.startswith("[#sum_") and "float:" in value]
        gate = gates[shape]
        gate["rules"].append(rule)
        gate["ratio"] = max([gate["ratio"], *ratios])

    for shape, gate in sorted(gates.items()):
        print(f"marker  cumulative ratio {gate['ratio']:.1f}  {shape}  ({', '.join(sorted(gate['rules']))})")
    verdict = "PASS" if not gates else "FAIL"
    print(f"{verdict} strict antenna deck: {len(gates)} gate shapes over the ratio")
    sys.exit(0 if not gates else 1)


if __name__ == "__main__":
    main()
