#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
root = here.parent.parent


def make_mutant(recipe, source):
    """Write MODULE_mutant.sv from rtl/MODULE.sv as the recipe says.

    from MODULE
    replace TEXT
    with TEXT
    append
    lines pasted before endmodule
    """
    lines = recipe.read_text().splitlines()
    if not lines or not lines[0].startswith("from "):
        sys.exit(f"{recipe.name}: first line must be 'from MODULE'")
    module = lines[0][5:].strip()
    text = (root / "rtl" / f"{module}.sv").read_text()
    if not text.startswith(f"module {module} "):
        sys.exit(f"rtl/{module}.sv does not begin with module {module}")
    text = f"module {module}_mutant " + text[len(f"module {module} "):]

    index = 1
    while index < len(lines) and lines[index] != "append":
        if not lines[index].startswith("replace ") or not lines[index + 1].startswith("with "):
            sys.exit(f"{recipe.name}:{index + 1}: expected replace and with")
        old = lines[index][8:]
        new = lines[index + 1][5:]
        if old not in text:
            sys.exit(f"{recipe.name}: '{old}' not found in rtl/{module}.sv")
        text = text.replace(old, new)
        index += 2

    appended = "\n".join(lines[index + 1:])
    cut = text.rfind("endmodule")
    (source / f"{module}_mutant.sv").write_text(text[:cut] + appended + "\n\n" + text[cut:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    sby = here / f"{args.proof}.sby"
    if not sby.is_file():
        sys.exit(f"no proof {args.proof} in {here}")

    if args.out.exists():
        shutil.rmtree(args.out)
    source = args.out / "src"
    source.mkdir(parents=True)
    for path in sorted((root / "rtl").glob("*.sv")):
        shutil.copy(path, source / path.name)
    shutil.copy(root / "sim" / "sg13g2_slgcp_1.v", source)

    # every snippet PROOF_MODULE.sv goes into rtl/MODULE.sv just before endmodule
    snippets = sorted(here.glob(f"{args.proof}_ssp*.sv"))
    recipe = here / f"{args.proof}.mutant"
    if recipe.is_file():
        make_mutant(recipe, source)
    for snippet in snippets:
        module = snippet.stem[len(args.proof) + 1:]
        target = source / f"{module}.sv"
        if not target.is_file():
            sys.exit(f"{snippet.name}: no rtl/{module}.sv")
        text = target.read_text()
        cut = text.rfind("endmodule")
        if cut < 0:
            sys.exit(f"rtl/{module}.sv has no endmodule")
        target.write_text(text[:cut] + "\n" + snippet.read_text() + "\n" + text[cut:])

    shutil.copy(sby, args.out)
    shutil.copy(here / "macros.v", args.out)
    for extra in here.glob(f"{args.proof}_top.sv"):
        shutil.copy(extra, args.out)


if __name__ == "__main__":
    main()
