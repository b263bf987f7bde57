#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

STAGES = ["floorplan", "scan", "pdn", "placed", "cts", "grouted", "routed", "eco", "hold", "final"]
TEXT_FILES = ["final.v", "final_slow.spef", "final_typ.spef", "final_fast.spef",
              "views/ssp.lef", "views/ssp_slow.lib", "views/ssp_fast.lib"]


def text_digest(path):
    # date lines are left out, since every writer stamps its own
    digest = hashlib.md5()
    with path.open("rb") as file:
        for line in file:
            if b"DATE" not in line:
                digest.update(line)
    return digest.hexdigest()


def gds_digest(path):
    # every record, with the dates of the library and cell headers left out
    digest = hashlib.md5()
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        record = data[offset:offset + length]
        if record[2] in (0x01, 0x05):
            record = record[:4]
        digest.update(record)
        offset += length
    return digest.hexdigest()


def write_def(database, out):
    script = out.with_suffix(".tcl")
    script.write_text(f"read_db {{{database}}}\nwrite_def {{{out}}}\n")
    if database.with_suffix(".odb").name == "grouted.odb":
        script.write_text(script.read_text() + f"write_guides {{{out.with_suffix('.guide')}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    return result.returncode == 0 and out.is_file()


def main():
    parser = argparse.ArgumentParser(description="compare the stage files of two builds")
    parser.add_argument("first", type=Path, help="stage folder of the first build (build/ssp/base)")
    parser.add_argument("second", type=Path, help="stage folder of the second build")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    # the patched layout's stage folder holds only the patch and final databases
    parser.add_argument("--stages", nargs="+", default=STAGES, help="stage databases to compare")
    args = parser.parse_args()

    results = []
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        jobs = []
        for stage in args.stages:
            for index, folder in enumerate((args.first, args.second)):
                jobs.append((stage, index, folder / f"{stage}.odb", scratch / f"{stage}_{index}.def"))
        with ThreadPoolExecutor(args.jobs) as pool:
            written = list(pool.map(lambda job: job[2].is_file() and write_def(job[2], job[3]), jobs))
        for stage in args.stages:
            outs = [job[3] for job, ok in zip(jobs, written) if job[0] == stage and ok]
            if len(outs) != 2:
                results.append((f"{stage}.odb", "missing or unreadable"))
                continue
            same = text_digest(outs[0]) == text_digest(outs[1])
            guides = [out.with_suffix(".guide") for out in outs]
            if all(guide.is_file() for guide in guides):
                same = same and text_digest(guides[0]) == text_digest(guides[1])
            results.append((f"{stage}.odb", "equal" if same else "DIFFERENT"))

    for name in TEXT_FILES:
        files = [args.first / name, args.second / name]
        if not all(file.is_file() for file in files):
            results.append((name, "missing"))
            continue
        results.append((name, "equal" if text_digest(files[0]) == text_digest(files[1]) else "DIFFERENT"))

    files = [args.first / "final.gds", args.second / "final.gds"]
    if all(file.is_file() for file in files):
        results.append(("final.gds", "equal" if gds_digest(files[0]) == gds_digest(files[1]) else "DIFFERENT"))
    else:
        results.append(("final.gds", "missing"))

    for name, verdict in results:
        print(f"{name:<22}{verdict}")
    failed = sum(verdict != "equal" for _, verdict in results)
    print(f"{'PASS' if not failed else 'FAIL'} builds compared: {len(results) - failed} equal, {failed} not")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
