#!/usr/bin/env python3
# Four-state reset simulation with Icarus Verilog
import argparse
import json
import os
import pathlib
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests" / "scan"))

from cell_models import ModelError, write_cell_models  # noqa: E402

SRAM_MODEL = ROOT / "sim" / "fakeram_256x64.v"
KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]


class CheckError(Exception):
    pass


def say(message):
    print(f"four-state: {message}", flush=True)


# Take the netlist of the latest stage that exists: routed, clock tree, placed and stitched
def default_netlist(level_dir):
    for name in ("6_final.v", "4_cts.v", "3_scan.v"):
        if (level_dir / name).is_file():
            return level_dir / name
    return level_dir / "3_scan.v"


# RTL files and include folders of a level, as its design description lists them
def design_sources(level):
    description = ROOT / "designs" / f"{level}.json"
    if not description.is_file():
        raise CheckError(f"missing design description {description}")
    design = json.loads(description.read_text())
    files = [ROOT / name for name in design.get("files", [])]
    if not files:
        raise CheckError(f"{description} lists no files")
    includes = [ROOT / name for name in design.get("inc", [])]
    return files, includes


# Run a tool in its own process group, copying its output to a log and, if asked, to the console.
# Returns the exit code, or None after the time limit, when the whole group is killed.
def run_limited(command, handle, limit, echo=False):
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        raise CheckError(f"{command[0]} did not start: {error}")
    expired = threading.Event()

    def expire():
        expired.set()
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    timer = threading.Timer(limit, expire)
    timer.start()
    for line in process.stdout:
        handle.write(line)
        if echo:
            print(line.rstrip(), flush=True)
    process.wait()
    timer.cancel()
    return None if expired.is_set() else process.returncode


def main():
    parser = argparse.ArgumentParser(description="Reset a level from an unknown state and check its control outputs.")
    parser.add_argument("level", choices=["pnc_chain", "pnc_top"])
    parser.add_argument("--build", default="build", help="build area with the level folders")
    parser.add_argument("--netlist", nargs="?", const="default",
                        help="simulate a netlist instead of the RTL "
                             "(default the latest of 6_final.v, 4_cts.v, 3_scan.v)")
    parser.add_argument("--partition-netlist", help="partition netlist for a top netlist")
    parser.add_argument("--rtl", help="folder that replaces rtl/ for every RTL file")
    parser.add_argument("--out", help="work folder (default BUILD/four_state/LEVEL)")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=3600)
    args = parser.parse_args()

    build = ROOT / args.build
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    stdcell = flow_home / "platforms" / "asap7" / "verilog" / "stdcell"
    bench = ROOT / "tests" / "four_state" / f"four_state_{args.level.split('_')[1]}_tb.sv"
    mode = "netlist" if args.netlist else "rtl"
    out = pathlib.Path(args.out) if args.out else build / "four_state" / f"{args.level}_{mode}"
    out.mkdir(parents=True, exist_ok=True)

    try:
        # Collect the sources of the level
        includes = []
        if args.netlist:
            netlist = default_netlist(build / args.level) if args.netlist == "default" else pathlib.Path(args.netlist)
            design = [netlist]
            if args.level == "pnc_top":
                design.append(pathlib.Path(args.partition_netlist) if args.partition_netlist
                              else default_netlist(build / "pnc_chain"))
            models, _, summary = write_cell_models(stdcell, out)
            say(f"cell models: {summary}")
            cells = [models]
        else:
            design, includes = design_sources(args.level)
            if args.rtl:
                replacement = pathlib.Path(args.rtl)
                design = [replacement / path.name if path.parent == ROOT / "rtl" else path for path in design]
            cells = [stdcell / name for name in KIT_MODELS]
        sources = [bench, *design, SRAM_MODEL, *cells]
        for path in sources:
            if not path.is_file():
                raise CheckError(f"missing file {path}")
        say(f"{args.level} {mode}: {len(design)} design files, bench {bench.relative_to(ROOT)}")

        # Compile, dropping the kit's 'sorry' notes about timing paths that this run does not use
        image = out / "four_state.vvp"
        compile_log = out / "compile.log"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", bench.stem,
                   *[f"-I{path}" for path in includes], *[str(path) for path in sources]]
        say("compiling with Icarus Verilog")
        start = time.monotonic()
        with compile_log.open("w") as handle:
            returncode = run_limited(command, handle, args.build_timeout)
        if returncode is None:
            raise CheckError(f"compile timed out after {args.build_timeout} s")
        messages = [line for line in compile_log.read_text().splitlines() if "sorry: ifnone" not in line]
        if returncode != 0 or not image.is_file():
            raise CheckError(f"compile failed with exit code {returncode}:\n" + "\n".join(messages[-20:]))
        for line in messages:
            say(f"compile: {line}")
        say(f"compiled in {time.monotonic() - start:.0f} s")

        # Run, passing the bench's progress through as it comes
        run_log = out / "run.log"
        say(f"running (log {run_log})")
        start = time.monotonic()
        verdict = None
        with run_log.open("w") as handle:
            line_buffered = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []
            returncode = run_limited([*line_buffered, "vvp", "-n", str(image)], handle, args.run_timeout, echo=True)
        for line in run_log.read_text().splitlines():
            if line.startswith("FOUR STATE "):
                verdict = line.strip()
        if returncode is None:
            raise CheckError(f"simulation timed out after {args.run_timeout} s")
        say(f"ran in {time.monotonic() - start:.0f} s")
        if returncode != 0:
            raise CheckError(f"vvp failed with exit code {returncode}")
        if verdict is None:
            raise CheckError("the bench gave no verdict")
        if not verdict.startswith("FOUR STATE PASS"):
            raise CheckError(verdict)
    except (CheckError, ModelError) as error:
        say(f"FAIL {error}")
        print(f"FOUR STATE FAIL {args.level} {mode}", flush=True)
        return 1

    print(f"FOUR STATE PASS {args.level} {mode}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
