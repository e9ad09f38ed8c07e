#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from scan_flush import CheckError, model_files, simulation_netlist

LABEL = "Events run"
TOP = "gme_tb"


def bench_copy(source, target, watchdog):
    # Only the watchdog line inside run_events changes.
    text = open(source).read()
    task = re.search(r"^  task automatic run_events\(\);\n.*?^  endtask\n", text, re.M | re.S)
    if not task:
        raise CheckError(f"{source} has no run_events task")
    body, count = re.subn(r"^    watchdog_limit = 150000;$", f"    watchdog_limit = {watchdog};",
                          task.group(0), flags=re.M)
    if count != 1:
        raise CheckError(f"run_events of {source} sets its watchdog {count} times, expected once")
    with open(target, "w") as handle:
        handle.write(text[:task.start()] + body + text[task.end():])


def write_list(path, files):
    with open(path, "w") as handle:
        for name in files:
            if not os.path.isfile(name):
                raise CheckError(f"{name} is missing")
            handle.write(os.path.abspath(name) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--rtl-models", nargs="*", default=[])
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--kit-models")
    parser.add_argument("--netlist-models", nargs="*", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--watchdog", type=int, required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    failed = []
    runs = []
    try:
        os.makedirs(args.work, exist_ok=True)
        bench = os.path.join(args.work, "gme_tb.sv")
        bench_copy(args.testbench, bench, args.watchdog)
        rtl_list = os.path.join(args.work, "rtl.f")
        write_list(rtl_list, args.rtl_models + args.rtl + [bench])
        runs.append(("rtl", rtl_list, "rtl"))
        for index, netlist in enumerate(args.netlist):
            if not os.path.isfile(netlist):
                raise CheckError(f"netlist {netlist} is missing")
            name = f"netlist{index}"
            copy = os.path.join(args.work, f"{name}.v")
            simulation_netlist(netlist, copy)
            netlist_list = os.path.join(args.work, f"{name}.f")
            write_list(netlist_list, model_files(args.kit_models, args.netlist_models) + [copy, bench])
            runs.append((name, netlist_list, "netlist"))
    except CheckError as error:
        failed.append(str(error))

    for name, files, kind in runs:
        log = os.path.join(args.work, f"{name}.log")
        status = subprocess.run(["bash", args.simulator, files, TOP, log, kind, "+test=events", "+seed=9",
                                 f"+period_ns={args.period_ns}"]).returncode
        lines = open(log).read().splitlines() if os.path.isfile(log) else []
        errors = [line for line in lines if "ERROR" in line]
        cycles = [line.split()[-1] for line in lines if line.startswith("FIGURE cycles")]
        passed = status == 0 and "BENCH PASS" in lines and not errors
        source = "the RTL" if kind == "rtl" else args.netlist[int(name[len("netlist"):])]
        print(f"{LABEL}: {name} ({source}): {'pass' if passed else 'FAIL'}, "
              f"{cycles[-1] if cycles else 'no'} cycles")
        for line in errors[:10]:
            print(f"{LABEL}: {name}: {line}")
        if not passed:
            failed.append(f"{name} run, see {log}")

    if failed:
        for problem in failed:
            print(f"{LABEL}: {problem}")
        print(f"{LABEL}: FAIL, {len(failed)} problems")
        return 1
    print(f"{LABEL}: PASS at {args.period_ns} ns with a watchdog of {args.watchdog} cycles, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
