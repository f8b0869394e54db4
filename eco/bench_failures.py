#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LABEL_ELI = 7
LABEL_XL = 15

FAILURE = re.compile(r"^BENCH FAIL \S+ at ")
MISMATCH = re.compile(r"result mismatch(?: \(case (\d+): (.*?)\))? for header ([0-9a-fA-F]{64}) ")
ESPL_WRITE = "write to an ESPL bucket"


def meets_extension(header):
    """True when a label pass of the stack reads an XL, where the two rules part."""
    data = int(header, 16)
    after_eli = False
    for position in range(8):
        entry = (data >> (224 - 32 * position)) & 0xFFFFFFFF
        label = entry >> 12
        if label == LABEL_XL and not after_eli:
            return True
        after_eli = label == LABEL_ELI and not after_eli
        if (entry >> 8) & 1:
            return False
    return False


def passed(lines):
    verdict = [line for line in lines if not line.startswith("- ")]
    failed = any(word in line for line in lines for word in ("BENCH FAIL", "%Error", "Assertion failed"))
    return bool(verdict) and verdict[-1] == "BENCH PASS" and not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expect-failure", action="store_true",
                        help="the runs must fail, and on directed cases named XL")
    args = parser.parse_args()

    failed_runs = 0
    unexplained = 0
    named = {}
    unnamed = 0

    for log in args.logs:
        path = Path(log)
        if not path.is_file():
            print(f"FAIL  {log}: no log")
            unexplained += 1
            continue
        lines = path.read_text(errors="replace").splitlines()
        if passed(lines):
            print(f"pass  {path.name}")
            continue

        failed_runs += 1
        failures = [line for line in lines if FAILURE.match(line)]
        explained = 0
        for line in failures:
            mismatch = MISMATCH.search(line)
            if mismatch and meets_extension(mismatch.group(3)):
                explained += 1
                if mismatch.group(2):
                    named[int(mismatch.group(1))] = mismatch.group(2)
                else:
                    unnamed += 1
            elif ESPL_WRITE in line:
                explained += 1
            else:
                print(f"      not an XL stack: {line}")
        print(f"FAIL  {path.name}: {len(failures)} failures, {explained} on XL stacks")
        if not failures:
            print(f"      no failure line; last line: {lines[-1] if lines else '(empty log)'}")
        unexplained += len(failures) - explained + (0 if failures else 1)

    for number in sorted(named):
        print(f"      case {number}: {named[number]}")
    if unnamed:
        print(f"      {unnamed} mismatches on bench stacks with an XL")

    if unexplained:
        print(f"{unexplained} failures not on XL stacks")
        return 1
    if args.expect_failure:
        not_xl = [name for name in named.values() if "XL" not in name]
        if failed_runs == 0 or not named or not_xl:
            print("expected failures on directed XL cases, found none")
            return 1
        print(f"{failed_runs} runs fail, every failure on an XL stack, {len(named)} directed cases named")
    else:
        print(f"{failed_runs} runs fail, every failure on an XL stack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
