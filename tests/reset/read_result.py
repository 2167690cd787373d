#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Judge a reset simulation from its log and exit status.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--gates", action="store_true", help="the gate monitor was bound in and must give a verdict")
    arguments = parser.parse_args()

    status_path = re.sub(r"\.log$", ".status", arguments.log)
    faults = []
    if not os.path.isfile(arguments.log) or not os.path.isfile(status_path):
        print(f"{arguments.name}: FAIL, the simulation left no log or status ({arguments.log})")
        return 1
    status = open(status_path).read().strip()
    lines = [line.rstrip() for line in open(arguments.log) if line.strip()]

    if status == "124":
        faults.append("the simulation timed out")
    elif status != "0":
        faults.append(f"the simulation exited with {status or 'no status'}")
    failures = [line for line in lines if "RESET FAIL" in line or "RESET CHECK FAIL" in line
                or "RESET GATES FAIL" in line]
    passes = [line for line in lines if re.match(r"^RESET CHECK PASS \d+ checks$", line)]
    gate_passes = [line for line in lines if re.match(r"^RESET GATES PASS \d+ gates, .*$", line)]
    if not passes and not failures:
        faults.append("no verdict line in the log")
    if passes and failures:
        faults.append("both a verdict of pass and failures in the log")
    if arguments.gates and not gate_passes and not any("RESET GATES FAIL" in line for line in failures):
        faults.append("no verdict of the gate monitor in the log")
    if gate_passes and failures:
        faults.append("both a gate verdict of pass and failures in the log")

    for line in failures[:6]:
        print(f"  {line}")
    if len(failures) > 6:
        print(f"  ... {len(failures) - 6} more")
    if faults or failures or not passes or (arguments.gates and not gate_passes):
        if not failures:
            for line in lines[-10:]:
                print(f"  {line}")
        print(f"{arguments.name}: FAIL {'; '.join(faults)}".rstrip())
        return 1
    verdict = passes[0].split("PASS ")[1]
    if arguments.gates:
        verdict += f"; {gate_passes[0].split('PASS ')[1]}"
    print(f"{arguments.name}: PASS, {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
