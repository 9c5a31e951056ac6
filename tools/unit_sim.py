#!/usr/bin/env python3
"""Build of a unit bench into one executable, with the simulator's Verilator-compatible build.

The unit tests under tests/unit call build() (or this file from a shell script), so that the
simulator's command and options stand here only. The build's log goes to LOG; a failed build
prints its tail and ends the test with an error.

    python3 tools/unit_sim.py --top TOP --dir DIR [--param NAME=VALUE] [--assert] FILE...
"""
import argparse
import os
import subprocess
import sys

COMMAND = ["poppy", "verilate", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style"]


def build(top, sources, folder, params=None, assertions=False):
    """Build TOP from SOURCES in FOLDER and return the executable's path."""
    os.makedirs(folder, exist_ok=True)
    name = "V" + top
    command = list(COMMAND)
    if assertions:
        command.append("--assert")
    for key, value in (params or {}).items():
        command.append("-G%s=%s" % (key, value))
    command += ["--top-module", top, "-Mdir", folder, "-o", name] + list(sources)
    log = os.path.join(folder, "build.log")
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, name)
    if result.returncode != 0 or not os.path.isfile(binary):
        with open(log) as text:
            sys.stderr.write("".join(text.readlines()[-20:]))
        raise SystemExit("unit bench %s: build failed (exit %d), log in %s" % (top, result.returncode, log))
    return binary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--param", action="append", default=[])
    parser.add_argument("--assert", dest="assertions", action="store_true")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    params = dict(item.split("=", 1) for item in args.param)
    print(build(args.top, args.sources, args.dir, params, args.assertions))


if __name__ == "__main__":
    main()
