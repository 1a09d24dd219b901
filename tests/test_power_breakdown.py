#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "power_breakdown.py")
# absolute, since the broken copies link to the folder's large files from a temporary folder
SIGNOFF = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.environ.get("POWER_SIGNOFF_DIR", ""))
BUILD = os.path.abspath(sys.argv[2] if len(sys.argv) > 2 else os.environ.get("POWER_BUILD_DIR", ""))
# the released build of a revision changed on its released layout, or nothing
RELEASED = sys.argv[3] if len(sys.argv) > 3 else os.environ.get("POWER_RELEASED_DIR", "")
RELEASED_ARGS = ["--released", os.path.abspath(RELEASED)] if RELEASED else []


def breakdown(folder, facts=None):
    command = [sys.executable, SCRIPT, "--signoff", folder, "--build", BUILD] + RELEASED_ARGS
    if facts:
        command += ["--facts", facts]
    return subprocess.run(command, capture_output=True, text=True)


def copy_folder(target):
    # the report, the power step and the activity log, with the large views linked
    os.makedirs(os.path.join(target, "power"))
    os.makedirs(os.path.join(target, "activity"))
    shutil.copy(os.path.join(SIGNOFF, "report.json"), target)
    for name in os.listdir(os.path.join(SIGNOFF, "power")):
        shutil.copy(os.path.join(SIGNOFF, "power", name), os.path.join(target, "power"))
    shutil.copy(os.path.join(SIGNOFF, "activity", "run.log"), os.path.join(target, "activity"))
    for part in ["layout", "parasitics"]:
        os.symlink(os.path.join(SIGNOFF, part), os.path.join(target, part))
    os.symlink(os.path.join(SIGNOFF, "activity", "activity.tcl"), os.path.join(target, "activity", "activity.tcl"))


def expect_failure(label, result, words):
    if result.returncode == 0:
        print(f"FAIL {label}: the breakdown passed")
        return False
    if words not in result.stderr:
        print(f"FAIL {label}: exit {result.returncode} without '{words}':\n{result.stderr}")
        return False
    print(f"ok   {label}: {result.stderr.strip().splitlines()[-1]}")
    return True


def main():
    if len(sys.argv) < 3 and not (os.environ.get("POWER_SIGNOFF_DIR") and os.environ.get("POWER_BUILD_DIR")) \
            or not os.path.isdir(SIGNOFF) or not os.path.isdir(BUILD):
        print(f"FAIL: sign-off folder '{SIGNOFF}' or build folder '{BUILD}' is missing "
              "(arguments, or POWER_SIGNOFF_DIR and POWER_BUILD_DIR)")
        return 1
    passed = True
    with tempfile.TemporaryDirectory() as work:
        facts = os.path.join(work, "facts")
        good = subprocess.run([sys.executable, SCRIPT, "--signoff", SIGNOFF, "--build", BUILD, "--work", facts]
                              + RELEASED_ARGS,
                              capture_output=True, text=True)
        if good.returncode != 0 or "Power by class" not in good.stdout:
            print(f"FAIL unchanged folder: exit {good.returncode}\n{good.stderr}")
            return 1
        print("ok   unchanged folder: the breakdown reproduces report.json")

        changed = os.path.join(work, "changed")
        copy_folder(changed)
        report = json.load(open(os.path.join(changed, "report.json")))
        report["figures"]["power_mw"] += 1.0
        json.dump(report, open(os.path.join(changed, "report.json"), "w"))
        passed &= expect_failure("power_mw raised by 1 mW", breakdown(changed, facts), "more than 0.1% apart")

        truncated = os.path.join(work, "truncated")
        copy_folder(truncated)
        table = os.path.join(truncated, "power", "instances.tsv")
        lines = open(table).read().splitlines(keepends=True)
        with open(table, "w") as handle:
            handle.writelines(lines[:len(lines) // 2])
            handle.write(lines[len(lines) // 2][:20])
        passed &= expect_failure("instances.tsv cut in a line", breakdown(truncated, facts), "fields where")

        missing = os.path.join(work, "missing")
        copy_folder(missing)
        report = json.load(open(os.path.join(missing, "report.json")))
        del report["figures"]["clock_power_mw"]
        json.dump(report, open(os.path.join(missing, "report.json"), "w"))
        passed &= expect_failure("clock_power_mw left out", breakdown(missing, facts), "clock_power_mw is missing")

        if RELEASED:
            # a changed build has no stages of its own before the change: read alone, it must fail
            alone = subprocess.run([sys.executable, SCRIPT, "--signoff", SIGNOFF, "--build", BUILD, "--facts", facts],
                                   capture_output=True, text=True)
            passed &= expect_failure("changed build without its released build", alone, "missing input")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
