#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

LABEL = "Events periods"
TOP = "gme_tb"


class CheckError(Exception):
    pass


# A bench from before the steady-edge search ends on its watchdog, so it is measured with the
# watchdog raised in a copy. The bench in use always runs as it stands.
def bench_copy(source, target, watchdog):
    # Only the watchdog line inside run_events changes.
    text = open(source).read()
    task = re.search(r"^  task automatic run_events\(\);\n.*?^  endtask\n", text, re.M | re.S)
    if not task:
        raise CheckError(f"{source} has no run_events task")
    body, count = re.subn(r"^    watchdog_limit = \d+;$", f"    watchdog_limit = {watchdog};",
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


def watchdog_of(bench):
    text = open(bench).read()
    task = re.search(r"^  task automatic run_events\(\);\n.*?^  endtask\n", text, re.M | re.S)
    found = re.findall(r"^    watchdog_limit = (\d+);$", task.group(0), re.M) if task else []
    if len(found) != 1:
        raise CheckError(f"run_events of {bench} sets its watchdog {len(found)} times, expected once")
    return int(found[0])


def read_run(log):
    lines = open(log).read().splitlines() if os.path.isfile(log) else []
    figure = {"cycles": None, "accesses": None, "wait": None, "slips": None, "crossing": None, "probe": None}
    for line in lines:
        if line.startswith("FIGURE cycles "):
            figure["cycles"] = int(line.split()[-1])
        steady = re.match(r"NOTE (\d+) timed accesses began at steady pclk edges, after at most (\d+) pclk "
                          r"cycles of waiting, with (\d+) slips of pclk", line)
        if steady:
            figure["accesses"], figure["wait"], figure["slips"] = (int(value) for value in steady.groups())
        probe = re.match(r"NOTE edge probe, clk \d+ ps: (\d+) reset, closest (\d+) ps; (\d+) APB drive, closest "
                         r"(\d+) ps; (\d+) aimed placement, closest (\d+) ps", line)
        if probe:
            figure["probe"] = tuple(int(value) for value in probe.groups())
        crossing = re.match(r"NOTE a drop at offset (\d+) or later lands", line)
        if crossing:
            figure["crossing"] = int(crossing.group(1))
    problems = [line for line in lines if "ERROR" in line or "BENCH FAIL" in line]
    return lines, figure, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--rtl-models", nargs="*", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--periods", nargs="+", required=True, help="clk periods in ns")
    parser.add_argument("--seeds", nargs="+", required=True, type=int)
    parser.add_argument("--extra", nargs="*", default=[], help="more runs as PERIOD_NS:SEED")
    parser.add_argument("--watchdog", type=int, help="raise the run's watchdog in a copy of the bench")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--edge-probe", action="store_true",
                        help="time every reset and APB drive against the pclk edges in each run")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    closest = None

    runs = [(period, seed) for period in args.periods for seed in args.seeds]
    for item in args.extra:
        period, _, seed = item.partition(":")
        if not seed:
            print(f"{LABEL}: FAIL, --extra {item} is not PERIOD_NS:SEED")
            return 1
        runs.append((period, int(seed)))

    try:
        os.makedirs(args.work, exist_ok=True)
        bench = args.testbench
        if args.watchdog:
            bench = os.path.join(args.work, "gme_tb.sv")
            bench_copy(args.testbench, bench, args.watchdog)
        watchdog = watchdog_of(bench)
        files = os.path.join(args.work, "rtl.f")
        write_list(files, args.rtl_models + args.rtl + [bench])
    except CheckError as error:
        print(f"{LABEL}: {error}")
        print(f"{LABEL}: FAIL")
        return 1

    failed = []
    for period, seed in runs:
        name = f"events_{period}_{seed}"
        log = os.path.join(args.work, f"{name}.log")
        status = subprocess.run(["bash", args.simulator, files, TOP, log, "rtl", "+test=events", f"+seed={seed}",
                                 f"+period_ns={period}"] + (["+edge_probe"] if args.edge_probe else [])).returncode
        lines, figure, problems = read_run(log)
        passed = status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not problems
        cycles = figure["cycles"]
        # A bench measured with --watchdog may be one from before the steady-edge note.
        if passed and (cycles is None or figure["crossing"] is None or (figure["wait"] is None and not args.watchdog)):
            passed = False
            problems.append("the log lacks the cycle count, the steady-edge note or the crossing")
        if passed and args.edge_probe:
            if figure["probe"] is None or 0 in figure["probe"][0::2]:
                passed = False
                problems.append("the log lacks the edge probe's counts, or a class had no placement")
            else:
                nearest = min(figure["probe"][1::2])
                closest = nearest if closest is None else min(closest, nearest)
        shown = "no" if cycles is None else f"{cycles}"
        steady = ("" if figure["wait"] is None else
                  f", {figure['accesses']} timed accesses, longest wait {figure['wait']} pclk cycles, "
                  f"{figure['slips']} slips")
        crossing = "" if figure["crossing"] is None else f", crossing at offset {figure['crossing']}"
        probe = ("" if figure["probe"] is None else
                 ", edge probe {} resets, {} APB drives, {} aimed placements, closest {} ps".format(
                     figure["probe"][0], figure["probe"][2], figure["probe"][4], min(figure["probe"][1::2])))
        print(f"{LABEL}: {period} ns seed {seed}: {'pass' if passed else 'FAIL'}, {shown} cycles of "
              f"{watchdog}{steady}{crossing}{probe}")
        for line in problems[:5]:
            print(f"{LABEL}: {period} ns seed {seed}: {line}")
        if not passed:
            failed.append(f"{period} ns seed {seed}, see {log}")

    if failed:
        for problem in failed:
            print(f"{LABEL}: failed: {problem}")
        print(f"{LABEL}: FAIL, {len(failed)} of {len(runs)} runs")
        return 1
    probed = "" if closest is None else f", no reset or APB drive nearer a pclk edge than {closest} ps"
    print(f"{LABEL}: PASS, {len(runs)} runs with a watchdog of {watchdog} cycles{probed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
