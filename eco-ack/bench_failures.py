#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FAILING_RUN = "test_cfg_reset.log"
NEW_CASES = ("stale acknowledge", "one-period reset")

FAILURE = re.compile(r"^BENCH FAIL (\S+) at [0-9.]+ ns, cycle [0-9]+: (.*)$")
VERDICT_FAIL = re.compile(r"^BENCH FAIL: [0-9]+ errors in \S+$")
TOOL_ERROR = ("%Error", "Assertion failed")


def log_name(run):
    """The log that the bench loop writes for a run such as test=random,seed=1."""
    return run.replace(",", "-").replace("=", "_") + ".log"


def read_verdict(path):
    """Returns (passed, failure messages), or None when the log holds no verdict."""
    lines = path.read_text(errors="replace").splitlines()
    verdict = [line for line in lines if not line.startswith("- ")]
    tool_errors = any(word in line for line in lines for word in TOOL_ERROR)
    failures = [match.group(2) for match in map(FAILURE.match, lines) if match]
    if verdict and verdict[-1] == "BENCH PASS":
        if failures or tool_errors:
            return None
        return True, []
    if verdict and VERDICT_FAIL.match(verdict[-1]) and failures:
        return False, failures
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="log folder of the patched bench on release 1.2's RTL")
    parser.add_argument("--runs", default="", help="the runs that the folder must hold, as make lists them")
    args = parser.parse_args()

    folder = Path(args.folder)
    logs = sorted(folder.glob("*.log")) if folder.is_dir() else []
    if not logs:
        print(f"FAIL  no bench logs in {folder}")
        return 1

    problems = []
    names = {log.name for log in logs}
    for run in args.runs.split():
        if log_name(run) not in names:
            problems.append(f"no log for {run}")
    if FAILING_RUN not in names:
        problems.append(f"no log {FAILING_RUN}")

    # VERDICTS
    named = set()
    for log in logs:
        verdict = read_verdict(log)
        if verdict is None:
            problems.append(f"{log.name}: no verdict that can be read")
            continue
        passed, failures = verdict
        if log.name != FAILING_RUN:
            print(f"{'pass' if passed else 'FAIL'}  {log.name}")
            if not passed:
                problems.append(f"{log.name} fails: {failures[0]}")
            continue

        if passed:
            print(f"pass  {log.name}")
            problems.append(f"{log.name} passes, so the new cases do not see the stale acknowledge")
            continue
        print(f"FAIL  {log.name}: {len(failures)} failures")
        for message in failures:
            case = next((name for name in NEW_CASES if message.startswith(name + ":")), None)
            print(f"      {message}")
            if case is None:
                problems.append(f"{log.name}: failure outside the new cases: {message}")
            else:
                named.add(case)
        for case in NEW_CASES:
            if case not in named:
                problems.append(f"{log.name}: case \"{case}\" does not fail")

    # SUMMARY
    if problems:
        for problem in problems:
            print(f"      {problem}")
        print("release 1.2's RTL does not fail exactly the new cases")
        return 1
    print(f"release 1.2's RTL fails exactly the new cases ({', '.join(NEW_CASES)}), "
          f"and the other {len(logs) - 1} runs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
