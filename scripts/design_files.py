#!/usr/bin/env python3
# Design file lists
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def find_modules(location):
    modules = {}
    paths = [location] if location.is_file() else sorted(location.glob("*.v"))
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
            modules[name] = (path, text)
    return modules


def used_modules(top, modules, blocks=()):
    seen = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.append(name)
        if name not in modules or (name in blocks and name != top):
            continue
        text = modules[name][1]
        for other in modules:
            if other != name and re.search(r"\b%s\s*(#|\w+\s*\()" % re.escape(other), text):
                pending.append(other)
    return seen


def main():
    parser = argparse.ArgumentParser(description="Print or refresh the RTL file list of a design description.")
    parser.add_argument("design", help="designs/NAME.json")
    parser.add_argument("--update", action="store_true", help="rewrite the list from the module hierarchy under rtl/")
    parser.add_argument("--without", nargs="*", default=[], metavar="BLOCK",
                        help="print only the files needed with these modules as black boxes")
    args = parser.parse_args()

    design_path = pathlib.Path(args.design)
    design = json.loads(design_path.read_text())

    # Print the stored list
    if not args.update and not args.without:
        print(" ".join(design["files"]))
        return 0

    # Leave out what only the black boxes use
    if args.without:
        modules = {}
        for name in design["files"]:
            modules.update(find_modules(ROOT / name))
        names = used_modules(design["top"], modules, args.without)
        kept = {str(modules[name][0].relative_to(ROOT)) for name in names
                if name in modules and name not in args.without}
        print(" ".join(name for name in design["files"] if name in kept))
        return 0

    # Walk the hierarchy from the top
    modules = find_modules(ROOT / "rtl")
    if design["top"] not in modules:
        print(f"design_files: no module {design['top']} under rtl/", file=sys.stderr)
        return 1
    names = used_modules(design["top"], modules)
    missing = [name for name in names if name not in modules]
    if missing:
        print(f"design_files: no file under rtl/ defines {', '.join(missing)}", file=sys.stderr)
    files = sorted({str(modules[name][0].relative_to(ROOT)) for name in names
                    if name in modules and name != design["top"]})
    files.append(str(modules[design["top"]][0].relative_to(ROOT)))

    if files != design["files"]:
        design["files"] = files
        design_path.write_text(json.dumps(design, indent=2) + "\n")
        print(f"design_files: {design_path} now lists {len(files)} files")
    else:
        print(f"design_files: {design_path} unchanged, {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
