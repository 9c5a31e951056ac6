import argparse
import json
import os
import re
import sys

from scan_shift import PROJECT_MODELS, ROOT, cell_models, read_netlist, write_file_list

TESTBENCH = os.path.join(ROOT, "scripts", "four_state_tb.sv")


def prepare(arguments):
    folder = os.path.abspath(arguments.folder)
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        if stale.endswith((".log", ".status")):
            os.remove(os.path.join(folder, stale))
    if arguments.netlist == "rtl":
        with open(os.path.join(ROOT, "design.json")) as design:
            files = json.load(design)["files"]
        sources = [os.path.join(ROOT, path) for path in PROJECT_MODELS + files]
        print(f"RTL: {len(files)} files")
    else:
        cells, _ = read_netlist(arguments.netlist)
        masters = {master for master, _ in cells.values()}
        sources = cell_models(masters, folder) + [os.path.abspath(arguments.netlist)]
        print(f"netlist: {len(cells)} cells of {len(masters)} kinds")
    write_file_list(folder, sources + [TESTBENCH])


def report(arguments):
    failures = []
    for run in arguments.runs:
        log_path = os.path.join(arguments.folder, run + ".log")
        status_path = os.path.join(arguments.folder, run + ".status")
        log = open(log_path).read() if os.path.exists(log_path) else ""
        status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
        verdicts = re.findall(r"^(\w+): (PASS|FAIL), (.*)$", log, re.M)
        passed = status == "0" and re.search(r"^four-state: PASS", log, re.M) and len(verdicts) == 8
        print(f"{run}: {'PASS' if passed else 'FAIL'} (status {status})")
        for signal, verdict, detail in verdicts:
            if verdict != "PASS":
                print(f"  {signal}: {detail}")
        if not verdicts:
            print("  no checks in the log" + (": " + log.strip().splitlines()[-1] if log.strip() else ""))
        if not passed:
            failures.append(run)
    if failures:
        print(f"FAIL: four-state check, runs {', '.join(failures)}")
        sys.exit(1)
    print(f"PASS: four-state check, {len(arguments.runs)} runs")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("netlist", help="a netlist, or rtl for the design's own files")
    step.add_argument("folder")
    step.set_defaults(run=prepare)
    step = commands.add_parser("report")
    step.add_argument("folder")
    step.add_argument("runs", nargs="+")
    step.set_defaults(run=report)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
