#!/usr/bin/env python3
import argparse
import os
import re
import sys

ITEM = re.compile(r"^(PASS|FAIL)  ")
DETAIL = re.compile(r"^      \S")
VERDICT = re.compile(r"^[A-Z][A-Z-]* (PASS|FAIL) \((\d+) failed\)$")
STATUS = re.compile(r"^exit status (\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Collects the items of the project's own checks from their logs. "
                                     "Each log ends with the check's verdict line and a line 'exit status N'.")
    parser.add_argument("--title", default="OWN CHECKS")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    items = 0
    failed = 0
    unfinished = []
    for log in args.logs:
        name = os.path.splitext(os.path.basename(log))[0]
        print(f"== {name}")
        if not os.path.isfile(log):
            print(f"FAIL  {name}: no log {log}")
            items += 1
            failed += 1
            unfinished.append(name)
            continue
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
        for line in lines:
            if ITEM.match(line):
                print(line)
                items += 1
                failed += line.startswith("FAIL")
            elif DETAIL.match(line):
                print(line)

        # A check counts only if it printed its verdict and its exit status agrees
        verdicts = [VERDICT.match(line) for line in lines if VERDICT.match(line)]
        statuses = [STATUS.match(line) for line in lines if STATUS.match(line)]
        verdict = verdicts[-1].group(1) if verdicts else None
        status = int(statuses[-1].group(1)) if statuses else None
        if verdict is None or status is None or (verdict == "PASS") != (status == 0):
            print(f"FAIL  {name}: did not finish, verdict {verdict or 'missing'}, "
                  f"exit status {'missing' if status is None else status}")
            items += 1
            failed += 1
            unfinished.append(name)

    summary = f"{items - failed} of {items} items passed"
    if unfinished:
        summary += f", {len(unfinished)} checks did not finish ({' '.join(unfinished)})"
    print(f"{args.title} {'FAIL' if failed else 'PASS'}: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
