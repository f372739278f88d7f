#!/usr/bin/env python3
"""Run record of make signoff

    run_record.py RUN COMMIT BUILD_DIR [--reference RUN]

Writes runs/RUN/checkpoints.md5, runs/RUN/signoff.txt and
runs/RUN/layout.png from a finished make signoff in BUILD_DIR (the
folder that build/ links to). The md5 list is compared line by line with
the reference run's, where one is given. signoff.txt begins with the
host that the script runs on, which must be the run's, and the thread
counts that flow/settings.tcl and the project's checks pin.
"""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

STAGES = ["floorplan", "power", "scan", "global_place", "stitch", "place", "cts", "clock_delay",
          "scan_clock", "groute", "route", "antenna", "eco", "final"]
SIGNOFF_PATTERN = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR|SKIP) +\S+ |^ +note: |^figures: |^SIGNOFF |^signoff \d")
CHECK_PATTERN = re.compile(r"^(ok|FAIL) +|^CLOCK-TREE |^clock-tree: |^== \d+ checks|^floorplan check|"
                           r"^FOUR-STATE |^SCAN-SHIFT |^moving |^clock-tree-fail: ")
UTILIZATION_PATTERN = re.compile(r"^(synthesized cell area|SRAM area|core area|keep-out in the core|utilization) ")


def host_lines():
    """The processor, cores, memory and pinned thread counts."""
    model = "unknown"
    for line in Path("/proc/cpuinfo").read_text().splitlines():
        if line.startswith("model name"):
            model = line.split(":", 1)[1].strip()
            break
    memory = "unknown"
    for line in Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemTotal:"):
            memory = f"{int(line.split()[1]) / 1024 / 1024:.1f} GiB"
    cores = subprocess.run(["nproc"], capture_output=True, text=True).stdout.strip() or "unknown"
    settings = Path("flow/settings.tcl").read_text()
    threads = dict(re.findall(r"^set (thread_count|route_thread_count) (\d+)", settings, re.M))
    if len(threads) != 2:
        sys.exit("run_record: flow/settings.tcl does not set thread_count and route_thread_count")
    return [f"host: {model}, {cores} cores, {memory} of memory",
            f"threads: {threads['thread_count']} in the placement and tree stages, "
            f"{threads['route_thread_count']} in routing, antenna and ECO rounds, 3 in the clock-tree check"]


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def step_lines(steps, name, pattern):
    log = steps / f"{name}.log"
    if not log.is_file():
        sys.exit(f"run_record: {log} is missing")
    lines = [line.rstrip("\n") for line in log.read_text(errors="replace").splitlines()]
    kept = [line for line in lines if pattern.search(line)]
    # the lock check names the folder of the locked limits, which the
    # records leave out
    kept = [re.sub(r"there is no \S*lock, so", "there are no locked limits beside the checkout (path left out), so",
                   line) for line in kept]
    if not kept:
        sys.exit(f"run_record: no report line in {log}")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("commit")
    parser.add_argument("build_dir", type=Path)
    parser.add_argument("--reference")
    parser.add_argument("--how", default=None,
                        help="how make signoff was run, where it was not from a clean checkout of COMMIT")
    args = parser.parse_args()
    design = args.build_dir / "regent_sova"
    steps = design / "signoff_steps"
    out = Path("runs") / args.run
    out.mkdir(parents=True, exist_ok=True)

    # checkpoints, each beside the reference run's
    print(f"run_record: checkpoints of {design}")
    reference = {}
    if args.reference:
        for line in (Path("runs") / args.reference / "checkpoints.md5").read_text().splitlines():
            fields = line.split()
            if line.startswith("#") or len(fields) < 2 or not re.fullmatch(r"[0-9a-f]{32}", fields[0]):
                continue
            reference[fields[1]] = fields[0]
    names = [f"{stage}/regent_sova.odb" for stage in STAGES] + ["final/regent_sova.gds"]
    header = (f"# run {args.run}: md5 of each stage's checkpoint and of the final GDS, commit "
              f"{args.commit} ({args.how or 'make signoff from a clean checkout'}), written by scripts/run_record.py")
    if args.reference:
        header += f"; the last column compares with {args.reference}'s record"
    rows = [header]
    for name in names:
        path = design / name
        if not path.is_file():
            sys.exit(f"run_record: {path} is missing")
        digest = md5(path)
        row = f"{digest}  {name}"
        if args.reference:
            if name not in reference:
                row += f"  not in {args.reference}'s record"
            elif reference[name] == digest:
                row += f"  as {args.reference}"
            else:
                row += f"  differs from {args.reference}"
        rows.append(row)
    (out / "checkpoints.md5").write_text("\n".join(rows) + "\n")

    # sign-off and project check lines of each part, then the verdicts
    print(f"run_record: report lines from {steps}")
    how = args.how or f"from a clean checkout of {args.commit}"
    text = [f"# run {args.run}: make signoff RUN_NAME={args.run} {how}; "
            f"the report lines of each step's log in build/regent_sova/signoff_steps, and the verdict "
            f"that scripts/signoff_verdict.py gives on them; written by scripts/run_record.py"]
    text.extend(host_lines())
    text.append("## final database: signoff run signoff/regent_sova.toml and the project's checks")
    for name, pattern in [("release.signoff", SIGNOFF_PATTERN), ("release.clock_tree", CHECK_PATTERN),
                          ("release.clock_tree_fail", CHECK_PATTERN), ("release.utilization", UTILIZATION_PATTERN),
                          ("release.floorplan", CHECK_PATTERN), ("release.four_state", CHECK_PATTERN),
                          ("release.scan_shift", CHECK_PATTERN)]:
        text.append(f"### {name}")
        text.extend(step_lines(steps, name, pattern))
    text.append("## verdict (scripts/signoff_verdict.py)")
    verdict = subprocess.run([sys.executable, "scripts/signoff_verdict.py", str(steps)],
                             capture_output=True, text=True)
    if not verdict.stdout.strip():
        sys.exit("run_record: the verdict script printed nothing")
    text.extend(verdict.stdout.rstrip("\n").splitlines())
    text.append(f"(exit {verdict.returncode})")
    (out / "signoff.txt").write_text("\n".join(text) + "\n")

    # picture of the final database
    picture = design / "final" / "regent_sova.png"
    if not picture.is_file():
        sys.exit(f"run_record: {picture} is missing")
    shutil.copyfile(picture, out / "layout.png")
    print(f"run_record: wrote {out}/checkpoints.md5, signoff.txt and layout.png")


if __name__ == "__main__":
    main()
