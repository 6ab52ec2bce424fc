#!/usr/bin/env python3
# Hand-off manifest
import argparse
import csv
import hashlib
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
LEVELS = ["pnc_chain", "pnc_top"]
MEMORY_MAP = "memory_map.csv"
COLUMNS = ["file", "bytes", "sha256", "run", "commit", "dirty", "note"]


class ManifestError(Exception):
    pass


def git(*words):
    try:
        result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ManifestError(f"git {' '.join(words)} failed: {error}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_notes(path):
    notes = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ManifestError(f"{path}:{number}: unparsed line")
            notes[fields[0]] = fields[1]
    return notes


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest: every view with its size and SHA-256.")
    parser.add_argument("--run", default="", help="run name, such as r13")
    parser.add_argument("handoff", type=pathlib.Path, nargs="?", default=ROOT / "build" / "handoff")
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"[A-Za-z0-9._-]+", args.run):
            raise ManifestError(f"run name '{args.run}' is empty or unusable; give one, as in make handoff RUN=r13")
        if not args.handoff.is_dir():
            raise ManifestError(f"missing folder {args.handoff}")

        # Identify the source tree
        commit = git("rev-parse", "HEAD").strip()
        changes = git("status", "--porcelain")
        dirty = "yes" if changes.strip() else "no"
        print(f"manifest: run {args.run}, commit {commit}, "
              + (f"{len(changes.splitlines())} files changed or added since" if dirty == "yes" else "clean tree"))

        # Collect the views with their notes
        entries = []
        levels = [level for level in LEVELS if (args.handoff / level).is_dir()]
        if not levels:
            raise ManifestError(f"no level in {args.handoff}; run make handoff-chain or handoff-top first")
        for level in LEVELS:
            if level not in levels:
                print(f"manifest: {level} has no hand-off in {args.handoff}")
                continue
            notes_path = args.handoff / "logs" / level / "notes.tsv"
            if not notes_path.is_file():
                raise ManifestError(f"missing file {notes_path}")
            notes = read_notes(notes_path)
            files = sorted(path for path in (args.handoff / level).iterdir() if path.is_file())
            names = {f"{level}/{path.name}" for path in files}
            for name in sorted(set(notes) - names):
                raise ManifestError(f"{name} has a note but no file")
            for path in files:
                name = f"{level}/{path.name}"
                if name not in notes:
                    raise ManifestError(f"{name} has no note in {notes_path}")
                entries.append((name, path, notes[name]))
            print(f"manifest: {level}, {len(files)} files")
        memory_map = args.handoff / MEMORY_MAP
        if not memory_map.is_file():
            raise ManifestError(f"missing file {memory_map}")
        entries.append((MEMORY_MAP, memory_map, "sideband memory map from the RTL parameters, checked against the specification"))

        # Size and checksum of each file
        rows = []
        for name, path, note in entries:
            rows.append({"file": name, "bytes": path.stat().st_size, "sha256": digest(path), "run": args.run,
                         "commit": commit, "dirty": dirty, "note": note})
            print(f"manifest: {name} {rows[-1]['bytes']} bytes")
    except (ManifestError, OSError) as error:
        print(f"MANIFEST FAIL: {error}")
        return 1

    out = args.handoff / "manifest.tsv"
    staging = out.with_suffix(".new")
    with open(staging, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    staging.replace(out)
    print(f"MANIFEST PASS: {len(rows)} files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
