#!/usr/bin/env python3
"""Test of scripts/signoff_verdict.py on made-up step folders.

One folder holds the outcome of a make signoff with the sign-off OPEN on
crossings and every other step passing. It must exit 0, give the OPEN
verdict on the line before the last and print the open crossings item
once. Each bad folder changes one thing, and the script must exit 1 on
it: the sign-off FAIL, a project script failing, a missing step, a
sign-off log with no verdict line, and an exit status file that can't be
read.

    test_signoff_verdict.py WORK_FOLDER
"""

import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent.parent
SCRIPT = PROJECT / "scripts/signoff_verdict.py"


def good_steps():
    """The steps of a make signoff, as name: (log, status)."""
    steps = {}
    for name in ("views", "clock_tree", "floorplan", "utilization", "four_state", "scan_shift"):
        steps[f"release.{name}"] = ("done", 0)
    steps["release.signoff"] = ("PASS  slack        48 of 48 items passed, 183 s\n"
                                "OPEN  crossings    9 of 11 items passed, 198 s\n"
                                "        fail reset/rst_n: rst_n to u_core_reset_sync.sync_stage1: stage 1 of 2\n"
                                "        fail reset/rst_n: rst_n to u_core_reset_sync.sync_stage1: stage 1 of 2\n"
                                "SIGNOFF OPEN regent_sova (not signed off): 30 passed; "
                                "open: crossings", 0)
    return steps


def write(folder, steps, unreadable=()):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name, (log, status) in steps.items():
        (folder / f"{name}.log").write_text(log + "\n")
        (folder / f"{name}.rc").write_text("x\n" if name in unreadable else f"{status}\n")


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    work = Path(sys.argv[1])
    failures = []

    write(work / "good", good_steps())
    status, output = run(work / "good")
    lines = output.strip().splitlines()
    if status != 0:
        failures.append(f"good: exit {status}\n{output}")
    elif not lines[-2].startswith("OPEN, not signed off"):
        failures.append(f"good: the OPEN verdict is not the line before the last\n{output}")
    elif output.count("fail reset/rst_n") != 1:
        failures.append(f"good: the open crossings item is not printed exactly once\n{output}")
    else:
        print("good: exit 0, OPEN verdict before the last line, crossings item once")

    bad = {}
    steps = good_steps()
    steps["release.signoff"] = ("SIGNOFF FAIL regent_sova: 29 passed; failed: slack", 1)
    bad["sign-off FAIL"] = (steps, ())
    steps = good_steps()
    steps["release.clock_tree"] = ("CLOCK-TREE FAIL", 1)
    bad["project script failing"] = (steps, ())
    steps = good_steps()
    del steps["release.scan_shift"]
    bad["step missing"] = (steps, ())
    steps = good_steps()
    steps["release.signoff"] = ("crashed", 0)
    bad["sign-off without a verdict line"] = (steps, ())
    bad["unreadable exit status"] = (good_steps(), ("release.views",))
    for index, (name, (steps, unreadable)) in enumerate(bad.items()):
        write(work / f"bad{index}", steps, unreadable)
        status, output = run(work / f"bad{index}")
        if status != 1:
            failures.append(f"{name}: exit {status}, not 1\n{output}")
        else:
            print(f"{name}: exit 1 as it must")

    if failures:
        print("\n".join(failures))
        print("SIGNOFF-VERDICT TEST FAIL")
        return 1
    print("SIGNOFF-VERDICT TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
