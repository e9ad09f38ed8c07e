#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

LIMIT_PS = 1000


class SearchError(Exception):
    pass


# ONE STACK CHECK
# A failed slack is an answer; a session that stopped or printed nothing is not.
def stack_check(arguments, skew):
    command = [os.environ.get("MAKE", "make"), "--no-print-directory", "check-stack",
               f"STACK_SKEW={skew}"] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("Stack check")]
    if not lines or any("session stopped" in line for line in lines):
        raise SearchError(f"the stack check at {skew} ps did not run: {' '.join(lines) or result.stderr[-300:]}")
    verdicts = [line for line in lines if line.endswith(("PASS", "FAIL"))]
    if len(verdicts) < 2:
        raise SearchError(f"the stack check at {skew} ps gave {len(verdicts)} verdicts")
    failures = [line for line in lines if " FAIL " in line]
    passed = result.returncode == 0 and not failures
    if not passed and not failures:
        raise SearchError(f"the stack check at {skew} ps failed without a failing slack")
    return passed, failures


# BISECTION
# The joint passes at no skew. The search starts from LIMIT_PS, which must fail, and narrows to the
# last whole picosecond that passes.
def search(arguments, sign):
    passing, failing = 0, sign * LIMIT_PS
    passed, failures = stack_check(arguments, failing)
    if passed:
        return None, []
    first_failures = failures
    while abs(failing - passing) > 1:
        middle = int((passing + failing) / 2)
        passed, failures = stack_check(arguments, middle)
        if passed:
            passing = middle
        else:
            failing, first_failures = middle, failures
    return passing, first_failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("make_arguments", nargs="*", help="passed to make check-stack")
    args = parser.parse_args()
    try:
        passed, failures = stack_check(args.make_arguments, 0)
        if not passed:
            raise SearchError(f"the joint fails with no skew: {failures[0]}")
        for sign, word in ((1, "lag"), (-1, "lead")):
            bound, failures = search(args.make_arguments, sign)
            if bound is None:
                print(f"Stack tolerance: the southern clock may {word} by {LIMIT_PS} ps or more")
                continue
            print(f"Stack tolerance: the southern clock may {word} by {abs(bound)} ps "
                  f"(STACK_SKEW {bound:+d} passes, {bound + sign:+d} fails)")
            for line in failures:
                print(f"  at {bound + sign:+d} ps: {line}")
    except SearchError as error:
        print(f"Stack tolerance: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
