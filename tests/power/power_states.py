#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
STATES = ["workload", "idle", "lower", "even"]
IDLE_CELL_LIMIT = 0.15
PARTIAL_LIMIT = 0.65

# release 1.1 targets at the typical corner, in mW
FULL_LIMIT_MW = 47.5
IDLE_LIMIT_MW = 3.4
CLOCK_LIMIT_MW = 11.0


def database_of(config):
    # files.odb of the configuration, relative to the project's root, with its
    # [vars] entries filled in
    settings = tomllib.loads(config.read_text())
    odb = settings.get("files", {}).get("odb")
    if not odb:
        return None
    for name, value in settings.get("vars", {}).items():
        odb = odb.replace(f"${name}", str(value))
    return ROOT / odb


def breakdown(instances):
    # power of one state by kind of cell, in mW, from the check's instance table
    kinds = {"flip-flops": 0.0, "clock tree": 0.0, "clock gates": 0.0, "other logic": 0.0, "macros": 0.0}
    with instances.open() as table:
        next(table)
        for line in table:
            name, cell, *_, total = line.rstrip("\n").split("\t")
            if cell.startswith("RM_IHPSG13_"):
                kind = "macros"
            elif cell == "sg13g2_slgcp_1":
                kind = "clock gates"
            elif any(part.startswith(("clkbuf_", "clkload", "delaybuf_")) for part in name.split("/")):
                kind = "clock tree"
            elif cell.startswith(("sg13g2_sdfr", "sg13g2_dfr", "sg13g2_dllr")):
                kind = "flip-flops"
            else:
                kind = "other logic"
            kinds[kind] += 1000.0 * float(total)
    return kinds


def run_state(config, state, folder, jobs):
    command = ["signoff", "run", str(config), "--only", "power", "-D", f"load={state}",
               "--out", str(folder), "-j", str(jobs)]
    print(" ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    folder.mkdir(parents=True, exist_ok=True)
    (folder.parent / f"{state}.log").write_text(result.stdout + result.stderr)
    for line in (result.stdout + result.stderr).strip().splitlines()[1:]:
        print(f"  {line.strip()}")
    print(f"  exit {result.returncode}", flush=True)
    return result.returncode


def power_figures(report):
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("power", {})
    figures = dict(data.get("figures", {}))
    for name, value in check.get("figures", {}).items():
        # the check lists each figure with its value and bounds
        figures[name] = value.get("value") if isinstance(value, dict) else value
    return check.get("status"), figures


def selects_state(config):
    # the state reaches the bench only through the load entry of [vars]
    settings = tomllib.loads(config.read_text())
    workload = settings.get("power", {}).get("workload", "")
    return "load" in settings.get("vars", {}) and "$load" in workload


def main():
    parser = argparse.ArgumentParser(description="power of the idle, partial and full-load states")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff/ssp.toml")
    parser.add_argument("--database", type=Path,
                        help="final database or netlist; reports older than it are run again "
                             "(default: files.odb of the configuration)")
    parser.add_argument("--out", type=Path, default=ROOT / "build/power")
    parser.add_argument("--reports-only", action="store_true",
                        help="judge the reports as they are and run nothing")
    parser.add_argument("--ratios-only", action="store_true",
                        help="judge only the specification's idle and partial-load ratios, as at the "
                             "150 MHz grade; the release 1.1 targets are figures of the 125 MHz grade")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()

    config = args.config if args.config.is_absolute() else ROOT / args.config
    database = args.database or (database_of(config) if config.is_file() else None)
    if not args.reports_only:
        if not config.is_file() or not selects_state(config):
            print(f"FAIL {args.config} does not select the workload through [vars] load")
            print("power: 0 passed, 2 failed")
            sys.exit(2)
        if database is None or not database.is_file():
            print(f"FAIL missing final database {database}")
            print("power: 0 passed, 2 failed")
            sys.exit(2)

    # one sign-off power run per state
    power = {}
    macro = {}
    clock = {}
    leakage = {}
    problems = []
    for state in STATES:
        folder = args.out / state
        report = folder / "report.json"
        # a report is reused only after a passing run on the same database
        fresh = report.is_file() and (args.reports_only or (
            report.stat().st_mtime > database.stat().st_mtime and power_figures(report)[0] == "pass"))
        if not fresh:
            if args.reports_only:
                problems.append(f"{state}: no report {report}")
                continue
            run_state(config, state, folder, args.jobs)
        if not report.is_file():
            problems.append(f"{state}: the sign-off run left no report.json")
            continue
        status, figures = power_figures(report)
        if status != "pass":
            problems.append(f"{state}: power check {status or 'absent'} in {report}")
            continue
        for name, table in (("power_mw", power), ("macro_power_mw", macro), ("clock_power_mw", clock),
                            ("leakage_power_mw", leakage)):
            value = figures.get(name)
            if isinstance(value, (int, float)):
                table[state] = float(value)
            else:
                problems.append(f"{state}: {name} missing from {report}")

    # table
    full = power.get("workload")
    full_cell = full - macro["workload"] if full is not None and "workload" in macro else None
    print(f"{'state':<10}{'total mW':>10}{'macro mW':>10}{'cells mW':>10}{'clock mW':>10}{'leak uW':>10}"
          f"{'total %':>9}{'cells %':>9}")
    for state in STATES:
        if state not in power or state not in macro or state not in clock or state not in leakage:
            print(f"{state:<10}{'-':>10}{'-':>10}{'-':>10}{'-':>10}{'-':>10}{'-':>9}{'-':>9}")
            continue
        cell = power[state] - macro[state]
        total_share = f"{100 * power[state] / full:.1f}" if full else "-"
        cell_share = f"{100 * cell / full_cell:.1f}" if full_cell else "-"
        print(f"{state:<10}{power[state]:>10.3f}{macro[state]:>10.3f}{cell:>10.3f}{clock[state]:>10.3f}"
              f"{1000 * leakage[state]:>10.2f}{total_share:>9}{cell_share:>9}")

    # breakdown
    # flip-flops are the scan flops, the clock tree is the tree's buffers
    # wherever they sit in the hierarchy, and other logic includes repair
    # buffers, ties and antenna diodes
    tables = {state: args.out / state / "power" / "instances.tsv" for state in STATES}
    if all(table.is_file() for table in tables.values()):
        kinds = {state: breakdown(table) for state, table in tables.items()}
        print(f"{'mW':<12}" + "".join(f"{state:>10}" for state in STATES))
        for kind in kinds["workload"]:
            print(f"{kind:<12}" + "".join(f"{kinds[state][kind]:>10.3f}" for state in STATES))
    else:
        print("breakdown: no instance table for every state, so none is given")

    # targets
    passed = 0
    failed = 0
    if full_cell is None or full_cell <= 0 or full is None or full <= 0:
        problems.append("no usable full-load figure")
    else:
        if "idle" in power and "idle" in macro:
            idle_cell = power["idle"] - macro["idle"]
            limit = IDLE_CELL_LIMIT * full_cell
            verdict = "PASS" if idle_cell <= limit else "FAIL"
            print(f"{verdict} idle standard-cell power {idle_cell:.3f} mW, "
                  f"{100 * idle_cell / full_cell:.1f}% of full load (limit {100 * IDLE_CELL_LIMIT:.0f}%)")
            passed += verdict == "PASS"
            failed += verdict == "FAIL"
        if "lower" in power and "even" in power:
            worst = max(("lower", "even"), key=lambda state: power[state])
            limit = PARTIAL_LIMIT * full
            verdict = "PASS" if power[worst] <= limit else "FAIL"
            print(f"{verdict} partial-load power {power[worst]:.3f} mW ({worst}), "
                  f"{100 * power[worst] / full:.1f}% of full load (limit {100 * PARTIAL_LIMIT:.0f}%)")
            passed += verdict == "PASS"
            failed += verdict == "FAIL"

    # release 1.1 targets
    # the command's clock power is its figure for the clock network: tree
    # buffers, clock gates and the nets they drive
    targets = (("full-load power", power, "workload", FULL_LIMIT_MW),
               ("idle power", power, "idle", IDLE_LIMIT_MW),
               ("full-load clock power", clock, "workload", CLOCK_LIMIT_MW))
    if args.ratios_only:
        print("release 1.1 targets not judged (--ratios-only): they hold at 125 MHz")
        targets = ()
    for label, table, state, limit in targets:
        if state not in table:
            problems.append(f"no {label} figure")
            continue
        verdict = "PASS" if table[state] <= limit else "FAIL"
        print(f"{verdict} {label} {table[state]:.3f} mW (limit {limit} mW)")
        passed += verdict == "PASS"
        failed += verdict == "FAIL"
    for problem in problems:
        print(f"FAIL {problem}")
    failed += len(problems)
    expected = 2 + len(targets)
    if passed + failed < expected:
        failed += expected - passed - failed

    print(f"power: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
