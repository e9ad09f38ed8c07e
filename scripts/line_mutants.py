#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

LABEL = "Version 3 mutants"
MUTATED = "apb_regs.sv"
TOP = "gme_tb"
UNIT_TOP = "apb_regs_tb"
UNIT_RUN = "apb-unit"
UNIT_RTL = ("sync_2ff.sv", "reset_sync.sv", "apb_regs.sv")
HEADER = ["name", "line", "next", "mutant", "note"]
NAME = re.compile(r"^[a-z0-9_]+$")
UNIT_COUNT = re.compile(r"^(\d+) passed, (\d+) failed$")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# MUTANT LIST
def read_mutants(path):
    rows = [row for row in csv.reader(line for line in read_text(path).splitlines() if not line.startswith("#"))
            if row]
    if not rows or rows[0] != HEADER:
        raise CheckError(f"{path} does not start with the header {','.join(HEADER)}")
    mutants = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(HEADER):
            raise CheckError(f"row {number} of {path} has {len(row)} fields, expected {len(HEADER)}")
        mutant = dict(zip(HEADER, (field.strip() for field in row)))
        name = mutant["name"]
        if not NAME.match(name) or name == "reference":
            raise CheckError(f"row {number} of {path}: {name!r} is not a mutant name")
        if not mutant["line"] or not mutant["mutant"] or not mutant["note"]:
            raise CheckError(f"{name}: the line, the mutant and the note must all be given")
        if mutant["mutant"] == mutant["line"]:
            raise CheckError(f"{name}: the mutant equals the line")
        mutants.append(mutant)
    names = [mutant["name"] for mutant in mutants]
    duplicates = sorted({name for name in names if names.count(name) > 1})
    if duplicates:
        raise CheckError(f"{path} names {', '.join(duplicates)} more than once")
    if not mutants:
        raise CheckError(f"{path} lists no mutant")
    return mutants


# The line and, where given, the line below it must be found together exactly once.
def apply_mutant(text, mutant):
    lines = text.split("\n")
    found = [index for index, line in enumerate(lines)
             if line.strip() == mutant["line"]
             and (not mutant["next"] or (index + 1 < len(lines) and lines[index + 1].strip() == mutant["next"]))]
    if len(found) != 1:
        where = f" above {mutant['next']!r}" if mutant["next"] else ""
        raise CheckError(f"{mutant['name']}: {mutant['line']!r}{where} found {len(found)} times in {MUTATED}, "
                         "expected once")
    index = found[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + mutant["mutant"]
    return "\n".join(lines)


# WORK FOLDERS
def write_list(path, files):
    with open(path, "w") as handle:
        for name in files:
            if not os.path.isfile(name):
                raise CheckError(f"{name} is missing")
            handle.write(os.path.abspath(name) + "\n")


def prepare(folder, args, rtl_files, mutant):
    # A fresh copy of the RTL, the one file changed, and both file lists
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    source_rtl = os.path.join(args.source, "rtl")
    work_rtl = os.path.join(folder, "rtl")
    shutil.copytree(source_rtl, work_rtl)
    target = os.path.join(work_rtl, MUTATED)
    if mutant:
        text = apply_mutant(read_text(target), mutant)
        with open(target, "w") as handle:
            handle.write(text)

    files = []
    for name in rtl_files:
        relative = os.path.relpath(os.path.abspath(name), os.path.abspath(source_rtl))
        files.append(name if relative.startswith("..") else os.path.join(work_rtl, relative))
    if target not in files:
        raise CheckError(f"the design description of {args.source} does not list rtl/{MUTATED}")
    unit_files = [name for unit in UNIT_RTL for name in files if os.path.basename(name) == unit]
    if len(unit_files) != len(UNIT_RTL):
        raise CheckError(f"the design description of {args.source} lacks one of {', '.join(UNIT_RTL)}")

    top_list = os.path.join(folder, "top.f")
    unit_list = os.path.join(folder, "unit.f")
    write_list(top_list, args.models + files + [args.testbench])
    write_list(unit_list, unit_files + [args.unit_testbench])
    return top_list, unit_list


# RUNS
def simulate(args, command):
    # The simulator runs in a session of its own, so that a run past the time-out is ended whole.
    environment = dict(os.environ, SIM_THREADS=str(args.sim_threads))
    process = subprocess.Popen(command, env=environment, start_new_session=True,
                               stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    try:
        return process.wait(timeout=args.timeout), False
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None, True


def log_lines(log):
    return read_text(log).splitlines() if os.path.isfile(log) else []


# A run that never reached the bench's first line is not judged, since the copy did not compile or
# load. A run past the time-out counts as failed.
def judge_top(status, timed_out, lines, timeout):
    if timed_out:
        return "fail", f"time-out after {timeout:g} s"
    if not any(line.startswith("NOTE test ") for line in lines):
        return "unjudged", "the bench did not start"
    last = lines[-1] if lines else ""
    if last != "BENCH PASS":
        return "fail", last if last.startswith("BENCH FAIL") else "no BENCH PASS at the end"
    if status != 0:
        return "fail", f"exit {status}"
    return "pass", last


def judge_unit(status, timed_out, lines, timeout):
    counts = [UNIT_COUNT.match(line) for line in lines]
    counts = [match for match in counts if match]
    if timed_out:
        return "fail", f"time-out after {timeout:g} s"
    if not counts:
        if any(line.startswith("pclk ") and " ps, clk " in line for line in lines):
            return "fail", "no count at the end"
        return "unjudged", "the bench did not start"
    failed = int(counts[-1].group(2))
    if failed:
        return "fail", f"{failed} of {int(counts[-1].group(1)) + failed} checks failed"
    if status != 0:
        return "fail", f"exit {status}"
    return "pass", f"{counts[-1].group(1)} passed"


def run_one(args, folder, lists, run):
    top_list, unit_list = lists
    if run == UNIT_RUN:
        log = os.path.join(folder, f"{UNIT_RUN}.log")
        status, timed_out = simulate(args, ["bash", args.simulator, unit_list, UNIT_TOP, log, "rtl"])
        return judge_unit(status, timed_out, log_lines(log), args.timeout)
    log = os.path.join(folder, f"{run}.log")
    plusargs = ["+" + item for item in run.split(",")] + [f"+period_ns={args.period_ns}"]
    status, timed_out = simulate(args, ["bash", args.simulator, top_list, TOP, log, "rtl"] + plusargs)
    return judge_top(status, timed_out, log_lines(log), args.timeout)


# The runs of a mutant go in order and stop at the first that fails.
def judge_mutant(args, rtl_files, runs, mutant):
    folder = os.path.join(args.work, mutant["name"])
    try:
        lists = prepare(folder, args, rtl_files, mutant)
    except (CheckError, OSError) as error:
        return "unjudged", None, str(error)
    for run in runs:
        verdict, detail = run_one(args, folder, lists, run)
        if verdict == "fail":
            return "caught", run, detail
        if verdict == "unjudged":
            return "unjudged", run, f"{detail}, see {os.path.join(folder, run + '.log')}"
    return "survived", None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the folder with design.json and rtl/")
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--unit-testbench", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="top-level bench runs as test=NAME,seed=N")
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sim-threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=300, help="seconds a run may take")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    start = time.monotonic()

    try:
        mutants = read_mutants(args.mutants)
        design = json.loads(read_text(os.path.join(args.source, "design.json")))
        rtl_files = design["files"]
        # Every edit is tried on the file before any run.
        original = read_text(os.path.join(args.source, "rtl", MUTATED))
        for mutant in mutants:
            apply_mutant(original, mutant)
        os.makedirs(args.work, exist_ok=True)
    except (CheckError, KeyError, ValueError, OSError) as error:
        print(f"{LABEL}: {error}")
        print(f"{LABEL}: FAIL")
        return 1
    runs = args.runs + [UNIT_RUN]

    # Reference: the RTL as it stands must pass every run.
    try:
        lists = prepare(os.path.join(args.work, "reference"), args, rtl_files, None)
    except (CheckError, OSError) as error:
        print(f"{LABEL}: {error}")
        print(f"{LABEL}: FAIL")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = list(pool.map(lambda run: run_one(args, os.path.join(args.work, "reference"), lists, run), runs))
    failed = [(run, detail) for run, (verdict, detail) in zip(runs, verdicts) if verdict != "pass"]
    for run, detail in failed:
        print(f"{LABEL}: reference fails {run} ({detail}), see {os.path.join(args.work, 'reference', run + '.log')}")
    if failed:
        print(f"{LABEL}: FAIL, the RTL without a mutant does not pass")
        return 1
    print(f"{LABEL}: reference passes {', '.join(runs)}")

    # Mutants, in the list's order
    caught = 0
    unjudged = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda mutant: judge_mutant(args, rtl_files, runs, mutant), mutants)
        for mutant, (verdict, run, detail) in zip(mutants, results):
            if verdict == "caught":
                caught += 1
                print(f"{LABEL}: {mutant['name']} caught by {run} ({detail})", flush=True)
            elif verdict == "survived":
                print(f"{LABEL}: {mutant['name']} SURVIVED ({mutant['note']})", flush=True)
            else:
                unjudged += 1
                where = f" in {run}" if run else ""
                print(f"{LABEL}: {mutant['name']} NOT JUDGED{where}: {detail}", flush=True)

    print(f"{LABEL}: {caught} of {len(mutants)} caught")
    if unjudged:
        print(f"{LABEL}: {unjudged} could not be judged")
    print(f"{LABEL}: {round(time.monotonic() - start)} s with {args.jobs} at a time")
    return 0 if caught == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
