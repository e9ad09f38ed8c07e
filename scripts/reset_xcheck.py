#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

from scan_flush import CheckError, model_files, simulation_netlist

TOP = "reset_x_tb"
VERDICT = "RESET X CHECK"


def write_list(path, files):
    with open(path, "w") as handle:
        for name in files:
            if not os.path.isfile(name):
                raise CheckError(f"{name} is missing")
            handle.write(os.path.abspath(name) + "\n")


def run(hook, files, log, kind, parameters):
    status = subprocess.run(["bash", hook, files, TOP, log, kind] + parameters).returncode
    lines = open(log).read().splitlines() if os.path.isfile(log) else []
    findings = [line for line in lines if " ns: " in line and "released" not in line]
    verdict = [line for line in lines if VERDICT in line]
    passed = status == 0 and bool(verdict) and "PASS" in verdict[-1]
    return passed, findings, verdict[-1] if verdict else f"no verdict (exit {status})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--rtl-models", nargs="*", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--kit-models")
    parser.add_argument("--netlist-models", nargs="*", default=[])
    parser.add_argument("--lanes", default="5")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    start = time.time()
    failed = []
    runs = []
    try:
        os.makedirs(args.work, exist_ok=True)
        rtl_list = os.path.join(args.work, "rtl.f")
        write_list(rtl_list, args.rtl_models + args.rtl + [args.testbench])
        runs.append(("rtl", rtl_list, "rtl", [f"LANES={args.lanes}"]))

        if args.netlist:
            if not os.path.isfile(args.netlist):
                raise CheckError(f"netlist {args.netlist} is missing")
            netlist_copy = os.path.join(args.work, "netlist.v")
            simulation_netlist(args.netlist, netlist_copy)
            netlist_list = os.path.join(args.work, "netlist.f")
            models = model_files(args.kit_models, args.netlist_models)
            write_list(netlist_list, models + [netlist_copy, args.testbench])
            runs.append(("netlist", netlist_list, "netlist", []))
    except CheckError as error:
        failed.append(str(error))

    for name, files, kind, parameters in runs:
        log = os.path.join(args.work, f"{name}.log")
        passed, findings, verdict = run(args.simulator, files, log, kind, parameters)
        print(f"{name}: {verdict}")
        if not passed:
            for line in findings[:12]:
                print(f"  {line}")
            failed.append(f"{name} run, see {log}")

    seconds = time.time() - start
    names = ", ".join(name for name, *_ in runs)
    if failed:
        for problem in failed:
            print(f"  {problem}")
        print(f"{VERDICT} FAIL: {len(failed)} problems ({seconds:.0f} s)")
        return 1
    print(f"{VERDICT} PASS: {names} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
