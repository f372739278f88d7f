#!/usr/bin/env python3
"""Verdict of make signoff, from the logs and exit statuses of its steps.

    signoff_verdict.py STEPS_DIR

make signoff runs each step through a shell function that writes NAME.log
and NAME.rc (the exit status) into STEPS_DIR: the hand-off views, the
sign-off command on signoff/regent_sova.toml, and the project's scripts on
the final database. The script prints each step's outcome and then the
verdict. It exits 1 if the sign-off gives SIGNOFF FAIL or ERROR or no
verdict, or if any step fails or is missing; else 0. SIGNOFF OPEN is not a
failure, as for the sign-off command, but it is not signed off, and the
last line says so.
"""

import argparse
import re
import sys
from pathlib import Path

STEPS = ["views", "signoff", "clock_tree", "floorplan", "utilization", "four_state", "scan_shift"]
CONFIGURATION = "signoff/regent_sova.toml"
SIGNOFF_LINE = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)\b(.*)$")
CHECK_LINE = re.compile(r"^(OPEN|FAIL) +(\S+) +(.*)$")


def read_step(folder, name):
    """The step's log lines and exit status, or None where either is missing."""
    log = folder / f"{name}.log"
    status = folder / f"{name}.rc"
    if not log.is_file() or not status.is_file():
        return None, None
    text = status.read_text().strip()
    if not re.fullmatch(r"\d+", text):
        return log.read_text(errors="replace").splitlines(), None
    return log.read_text(errors="replace").splitlines(), int(text)


def signoff_outcome(lines, status):
    """pass, open or fail for the sign-off command step, with its verdict line."""
    verdicts = [SIGNOFF_LINE.match(line) for line in lines]
    verdicts = [match for match in verdicts if match]
    if not verdicts:
        return "fail", "no SIGNOFF verdict line"
    verdict = verdicts[-1]
    word = verdict.group(1)
    line = verdict.group(0)
    if word == "PASS" and status == 0:
        return "pass", line
    if word == "OPEN" and status == 0:
        return "open", line
    return "fail", f"{line} (exit {status})"


def judge(folder):
    """The outcomes of the steps: a list of (step, outcome, detail)."""
    results = []
    for step in STEPS:
        name = f"release.{step}"
        lines, status = read_step(folder, name)
        if lines is None or status is None:
            results.append((step, "fail", f"not run: no {name}.log or readable {name}.rc"))
            continue
        if step == "signoff":
            outcome, detail = signoff_outcome(lines, status)
            # list the checks that did not pass, each failing item once
            for line in lines:
                if CHECK_LINE.match(line):
                    detail += "\n      " + line.strip()
            for item in dict.fromkeys(line.strip() for line in lines if line.strip().startswith("fail ")):
                detail += "\n        " + (item if len(item) <= 400 else item[:400] + " ...")
        else:
            outcome = "pass" if status == 0 else "fail"
            detail = f"exit {status}"
        results.append((step, outcome, detail))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("steps_dir", type=Path)
    arguments = parser.parse_args()
    if not arguments.steps_dir.is_dir():
        print(f"signoff verdict: no steps folder {arguments.steps_dir}")
        return 1

    results = judge(arguments.steps_dir)
    print("== steps on the final database")
    for step, outcome, detail in results:
        print(f"  {outcome.upper():5s} {step:12s} {detail}")
    failures = [step for step, outcome, _ in results if outcome == "fail"]
    opens = [step for step, outcome, _ in results if outcome == "open"]
    verdict = next((detail.splitlines()[0] for step, outcome, detail in results if step == "signoff"), "")

    print("== make signoff verdict")
    if failures:
        print(f"FAIL: {', '.join(failures)} failed; sign-off of {CONFIGURATION}: {verdict}")
    elif opens:
        print(f"OPEN, not signed off: {', '.join(opens)} open; sign-off of {CONFIGURATION}: {verdict}")
    else:
        print(f"PASS, signed off: every step passed; sign-off of {CONFIGURATION}: {verdict}")
    status = 1 if failures else 0
    print(f"make signoff: exit {status}")
    return status


if __name__ == "__main__":
    sys.exit(main())
