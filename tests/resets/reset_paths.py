#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

RESET_PORTS = ("rst_core_n", "rst_fab_n")
COMBINATIONAL = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
}
RAM_KINDS = {
    "RM_IHPSG13_1P_256x48_c2_bm_bist": "coefficient RAM",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "level RAM",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "crossing buffer RAM",
}
CLOCK_GATE = "sg13g2_slgcp_1"
# asynchronous set or reset of the fine-grained flop cells
ASYNC_FLOP = re.compile(r"^\$_(DFF|DFFE)_[NP][NP][01][NP]?_$")
FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE)_[NP01]*_$")


def synthesize(rtl, work):
    work.mkdir(parents=True, exist_ok=True)
    libs = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    script = [f"read_liberty -lib {libs}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    for ram in sorted(RAM_KINDS):
        script.append(f"read_liberty -lib {libs}/sg13g2_sram/lib/{ram}_slow_1p08V_125C.lib")
    sources = sorted(str(path) for path in Path(rtl).glob("*.sv"))
    here = Path(__file__).resolve().parent
    script += [
        f"read_slang --top ssp_func {' '.join(sources)} {here / 'ssp_func.sv'}",
        "hierarchy -top ssp_func",
        "proc",
        "delete t:$check t:$print t:$assert t:$assume t:$cover",
        "flatten",
        "memory",
        "opt",
        "techmap",
        "opt -fast",
        "opt_clean",
        f"write_json {work / 'netlist.json'}",
    ]
    (work / "netlist.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(work / "netlist.ys")])
    if result.returncode != 0:
        sys.exit(f"RESET PATHS FAIL: yosys exited with {result.returncode}, see {work / 'yosys.log'}")
    return work / "netlist.json"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    netlist = json.loads(synthesize(args.rtl, Path(args.work)).read_text())
    module = netlist["modules"]["ssp_func"]

    # bit names, the deepest in the hierarchy, so a register keeps its own name
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$") or net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if isinstance(bit, int) and (bit not in names or label.count(".") > names[bit].count(".")):
                names[bit] = label

    sinks = defaultdict(list)
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        known = (kind in COMBINATIONAL or FLOP.match(kind) or kind in RAM_KINDS or kind == CLOCK_GATE)
        if not known:
            sys.exit(f"RESET PATHS FAIL: cell {cell_name} of unknown type {kind}")
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    sinks[bit].append((cell_name, port))

    ports = module["ports"]
    for port in RESET_PORTS:
        if port not in ports:
            sys.exit(f"RESET PATHS FAIL: no port {port}")

    # propagation
    # a bit carries the reset inputs that can change it between clock edges:
    # through logic ("direct") or through a flop that a reset clears ("cleared")
    reach = defaultdict(lambda: {"direct": set(), "cleared": set()})
    cleared_by = defaultdict(set)
    work = []
    for port in RESET_PORTS:
        for bit in ports[port]["bits"]:
            reach[bit]["direct"].add(port)
            work.append(bit)
    data_hits = defaultdict(lambda: {"direct": set(), "cleared": set()})
    ram_hits = defaultdict(set)
    gate_hits = defaultdict(set)
    clock_hits = []

    def add(bit, kind, sources):
        if not sources <= reach[bit][kind]:
            reach[bit][kind] |= sources
            work.append(bit)

    while work:
        bit = work.pop()
        direct = reach[bit]["direct"]
        cleared = reach[bit]["cleared"]
        for cell_name, port in sinks.get(bit, []):
            cell = module["cells"][cell_name]
            kind = cell["type"]
            if kind in COMBINATIONAL:
                output = cell["connections"]["Y"][0]
                add(output, "direct", set(direct))
                add(output, "cleared", set(cleared))
            elif FLOP.match(kind):
                is_async = ASYNC_FLOP.match(kind) and port == "R"
                if port == "C":
                    clock_hits.append((cell_name, direct | cleared))
                elif is_async:
                    cleared_by[cell_name] |= direct | cleared
                    add(cell["connections"]["Q"][0], "cleared", direct | cleared)
                else:
                    data_hits[cell_name]["direct"] |= direct
                    data_hits[cell_name]["cleared"] |= cleared
            elif kind in RAM_KINDS:
                if port.endswith("_CLK"):
                    clock_hits.append((cell_name, direct | cleared))
                else:
                    ram_hits[(cell_name, port)] |= direct | cleared
            elif kind == CLOCK_GATE:
                if port == "CLK":
                    clock_hits.append((cell_name, direct | cleared))
                else:
                    gate_hits[cell_name] |= direct | cleared

    # flops behind each clock gate
    gated = defaultdict(list)
    for cell_name, cell in module["cells"].items():
        if cell["type"] == CLOCK_GATE:
            for bit in cell["connections"]["GCLK"]:
                for sink, port in sinks.get(bit, []):
                    if port == "C":
                        gated[cell_name].append(sink)

    # RAM pins come from flops that no reset clears, since the clear-to-output
    # arcs of a flop are not timed and the macro has setup and hold on every pin
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = cell_name
    cleared_sources = defaultdict(set)
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in RAM_KINDS:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port.endswith("_CLK"):
                continue
            seen = set()
            stack = [bit for bit in bits if isinstance(bit, int)]
            while stack:
                bit = stack.pop()
                if bit in seen or bit not in drivers:
                    continue
                seen.add(bit)
                source = module["cells"][drivers[bit]]
                if source["type"] in COMBINATIONAL:
                    for input_port, input_bits in source["connections"].items():
                        if source["port_directions"].get(input_port) == "input":
                            stack += [b for b in input_bits if isinstance(b, int)]
                elif ASYNC_FLOP.match(source["type"]):
                    cleared_sources[(cell_name, port)].add(drivers[bit])

    def flop_name(cell_name):
        return names.get(module["cells"][cell_name]["connections"]["Q"][0], cell_name)

    def group(cell_name):
        return "host output register" if ".u_host_if." in flop_name(cell_name) else "register"

    findings = []
    # a flop may sample a reset input through logic (a synchronizer's first
    # stage), but a value that a reset clears between edges may reach only
    # flops that the same reset clears
    for cell_name, hit in sorted(data_hits.items()):
        missing = hit["cleared"] - cleared_by[cell_name]
        if missing:
            findings.append((group(cell_name), f"{flop_name(cell_name)} takes data cleared by {', '.join(sorted(missing))}"
                             f" and is cleared by {', '.join(sorted(cleared_by[cell_name])) or 'no reset'}"))
    for (cell_name, port), sources in sorted(ram_hits.items()):
        kind = RAM_KINDS[module["cells"][cell_name]["type"]]
        findings.append((kind, f"{cell_name} {port} changes with {', '.join(sorted(sources))} between clock edges"))
    for (cell_name, port), flops in sorted(cleared_sources.items()):
        kind = RAM_KINDS[module["cells"][cell_name]["type"]]
        names_list = sorted(flop_name(flop) for flop in flops)
        findings.append((kind, f"{cell_name} {port} comes from {len(flops)} flops that a reset clears,"
                         f" {names_list[0]} first"))
    for cell_name, sources in sorted(gate_hits.items()):
        uncovered = [flop for flop in gated[cell_name] if not sources <= cleared_by[flop]]
        if uncovered or not gated[cell_name]:
            where = "host output register" if ".u_host_if." in cell_name else "clock gate"
            findings.append((where, f"{cell_name} enable changes with {', '.join(sorted(sources))} between clock edges,"
                             f" {len(uncovered)} of {len(gated[cell_name])} gated flops not cleared by it"))
    for cell_name, sources in clock_hits:
        findings.append(("clock", f"{cell_name} clock depends on {', '.join(sorted(sources))}"))

    samplers = sorted(flop_name(cell) for cell, hit in data_hits.items() if hit["direct"])
    print(f"flops: {sum(1 for cell in module['cells'].values() if FLOP.match(cell['type']))},"
          f" cleared by a reset between edges: {sum(1 for sources in cleared_by.values() if sources)}, clock gates: {len(gated)},"
          f" RAMs: {sum(1 for cell in module['cells'].values() if cell['type'] in RAM_KINDS)}")
    print(f"flops that sample a reset input: {len(samplers)}")
    for name in samplers:
        print(f"  {name}")
    for where, text in findings:
        print(f"{where}: {text}")
    counts = defaultdict(int)
    for where, _ in findings:
        counts[where] += 1
    for where in sorted(counts):
        print(f"summary {where}: {counts[where]}")
    print("RESET PATHS FAIL" if findings else "RESET PATHS PASS")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
