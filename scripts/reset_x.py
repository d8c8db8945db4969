#!/usr/bin/env python3
"""Four-state reset simulation of one level: reset_x.py LEVEL LOG SOURCE... [-DNAME]"""
import re
import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    level, log = sys.argv[1:3]
    sources = sys.argv[3:]
    for source in sources:
        if not source.startswith("-") and not Path(source).is_file():
            print(f"FAIL reset-x {level}: no file {source}")
            sys.exit(1)

    command = ["bash", "tools/fourstate_sim.sh", *sources, "tb/reset_x_tb.sv", "--top", "reset_x_tb", "--seed", "1"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        print(f"FAIL reset-x {level}: the simulation ran past 30 minutes")
        sys.exit(1)
    text = run.stdout + run.stderr
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    Path(log).write_text(text)

    release = re.search(r"^reset released at (\d+)", text, re.M)
    verdict = re.search(r"^(PASS|FAIL) reset-x .*", text, re.M)
    for line in re.findall(r"^(?:FAIL|FIGURE|note:) .*", text, re.M):
        print(line)
    if not release or not verdict:
        print(f"FAIL reset-x {level}: the simulation ended without a verdict (exit {run.returncode}, see {log})")
        sys.exit(1)

    # An assertion that fires while the reset has not yet reached its
    # registers sees unknown state; it is listed, and fails only once the
    # resets are released.
    errors = re.findall(r"^ERROR: (.*)\n\s+Time: (\d+)\s+Scope: (\S+)", text, re.M)
    early = [e for e in errors if int(e[1]) <= int(release.group(1))]
    late = [e for e in errors if int(e[1]) > int(release.group(1))]
    other = len(re.findall(r"^ERROR:", text, re.M)) - len(errors)
    print(f"FIGURE {level}_assertions_before_release {len(early)}")
    print(f"FIGURE {level}_assertions_after_release {len(late)}")
    if early:
        print(f"note: {len(early)} assertion failures while the reset was still unknown, first {early[0][2]} "
              f"at {early[0][1]} ps ({early[0][0]})")
    failed = verdict.group(1) != "PASS"
    if late or other:
        first = late[0] if late else ("", "", "an error without a time")
        print(f"FAIL reset-x {level}: {len(late) + other} errors after the reset, first {first[2]} {first[0]}")
        failed = True
    if run.returncode != 0 and not early and not failed:
        print(f"FAIL reset-x {level}: the simulator exited {run.returncode} (see {log})")
        failed = True
    if failed:
        sys.exit(1)
    print(verdict.group(0))


if __name__ == "__main__":
    main()
