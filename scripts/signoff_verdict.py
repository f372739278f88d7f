#!/usr/bin/env python3
"""Verdict of make signoff, from the logs and exit statuses of its steps.

    signoff_verdict.py STEPS_DIR [--parts PART,PART,...]

make signoff runs each step through a shell function that writes NAME.log
and NAME.rc (the exit status) into STEPS_DIR. A step's part is its name
before the first dot:

- released: the released design, release 1.1.1's reset synchronizer ECO
  database, with the ECO configuration's sign-off, the project's scripts
  on that database and the ECO check's run on a broken copy of it;
- release_1_0_1: release 1.0.1's final database, from which the ECO
  starts, with the base configuration's sign-off and the same scripts.

The script prints each step's outcome and then the verdicts, the released
design's last. The exit status follows the released design: 1 if its
sign-off gives SIGNOFF FAIL or ERROR or no verdict, or if any step of its
part fails or is missing; 1 also if a step of release 1.0.1's part fails
other than by its listed misses, since the ECO starts from its database;
else 0. SIGNOFF OPEN is not a failure, as for the sign-off command, but it
is not signed off, and the last line says so.
"""

import argparse
import re
import sys
from pathlib import Path

PARTS = {
    "released": ["reset_eco", "structure_fail", "views", "signoff", "clock_tree", "floorplan",
                 "utilization", "four_state", "scan_shift"],
    "release_1_0_1": ["views", "signoff", "clock_tree", "floorplan", "utilization",
                      "four_state", "scan_shift"],
}
TITLES = {
    "released": "released design, release 1.1.1 (reset synchronizer ECO database)",
    "release_1_0_1": "release 1.0.1 (final database, the ECO's start)",
}
CONFIGURATIONS = {
    "released": "signoff/regent_sova_reset_eco.toml",
    "release_1_0_1": "signoff/regent_sova.toml",
}

# Release 1.0.1's listed misses: the project's clock-tree check fails on
# the removal of the three rst_n second stages at each corner, and on
# nothing else (pending rows rst_n-removal and clock-tree).
RST_N_SECOND_STAGES = ("u_ch0.u_base_reset_sync.sync_stage2$_DFF_PN0_/RESET_B, "
                       "u_ch1.u_base_reset_sync.sync_stage2$_DFF_PN0_/RESET_B, "
                       "u_core_reset_sync.sync_stage2$_DFF_PN0_/RESET_B")
LISTED_CLOCK_TREE_LINE = re.compile(
    r"^FAIL  (ss|ff) removal: every reset endpoint is checked \(3 are not: "
    + re.escape(RST_N_SECOND_STAGES) + r"\)$")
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
    """pass, open or fail for a sign-off command step, with its verdict line."""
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


def listed_clock_tree_miss(lines, status):
    """Whether a failing clock-tree check of release 1.0.1 failed on its
    listed misses alone."""
    if status == 0 or not any(line.strip() == "CLOCK-TREE FAIL" for line in lines):
        return False
    failures = [line for line in lines if line.startswith("FAIL ")]
    corners = {match.group(1) for match in map(LISTED_CLOCK_TREE_LINE.match, failures) if match}
    return bool(failures) and all(LISTED_CLOCK_TREE_LINE.match(line) for line in failures) \
        and corners == {"ss", "ff"}


def judge(folder, part):
    """The outcomes of a part's steps: a list of (step, outcome, detail)."""
    results = []
    for step in PARTS[part]:
        name = f"{part}.{step}"
        lines, status = read_step(folder, name)
        if lines is None or status is None:
            results.append((step, "fail", f"not run: no {name}.log or readable {name}.rc"))
            continue
        if step == "signoff":
            outcome, detail = signoff_outcome(lines, status)
            # the checks that are not passed, each failing item once
            for line in lines:
                if CHECK_LINE.match(line):
                    detail += "\n      " + line.strip()
            for item in dict.fromkeys(line.strip() for line in lines if line.strip().startswith("fail ")):
                detail += "\n        " + (item if len(item) <= 400 else item[:400] + " ...")
        elif part == "release_1_0_1" and step == "clock_tree" and status != 0:
            if listed_clock_tree_miss(lines, status):
                outcome, detail = "open", ("listed misses: removal unchecked on the three rst_n second stages "
                                           "at ss and ff (pending rows rst_n-removal, clock-tree)")
            else:
                outcome, detail = "fail", f"exit {status}, with failures other than the listed misses"
        else:
            outcome = "pass" if status == 0 else "fail"
            detail = f"exit {status}"
        results.append((step, outcome, detail))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("steps_dir", type=Path)
    parser.add_argument("--parts", default="release_1_0_1,released",
                        help="the parts to judge, the released design last")
    arguments = parser.parse_args()
    parts = arguments.parts.split(",")
    for part in parts:
        if part not in PARTS:
            raise SystemExit(f"unknown part {part}")
    if not arguments.steps_dir.is_dir():
        print(f"signoff verdict: no steps folder {arguments.steps_dir}")
        return 1

    failed = False
    summaries = {}
    for part in parts:
        results = judge(arguments.steps_dir, part)
        print(f"== {TITLES[part]}")
        for step, outcome, detail in results:
            print(f"  {outcome.upper():5s} {step:12s} {detail}")
        failures = [step for step, outcome, _ in results if outcome == "fail"]
        opens = [step for step, outcome, _ in results if outcome == "open"]
        verdict = next((detail.splitlines()[0] for step, outcome, detail in results if step == "signoff"), "")
        if failures:
            failed = True
            summaries[part] = f"FAIL: {', '.join(failures)} failed; sign-off of {CONFIGURATIONS[part]}: {verdict}"
        elif opens:
            summaries[part] = (f"OPEN, not signed off: {', '.join(opens)} open; sign-off of "
                               f"{CONFIGURATIONS[part]}: {verdict}")
        else:
            summaries[part] = f"PASS, signed off: every step passed; sign-off of {CONFIGURATIONS[part]}: {verdict}"

    print("== make signoff verdict")
    for part in parts:
        print(f"{TITLES[part]}: {summaries[part]}")
    status = 1 if failed else 0
    print(f"make signoff: exit {status}, following the released design's verdict"
          + (" and release 1.0.1's unlisted failures" if "release_1_0_1" in parts else ""))
    return status


if __name__ == "__main__":
    sys.exit(main())
