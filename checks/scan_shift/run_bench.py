"""Runs a generated testbench and passes only on a clean exit with the testbench's own pass line"""

import argparse
import os
import pathlib
import signal
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--word", required=True, help="first word of the verdict line, such as SCAN")
    parser.add_argument("--log", required=True, type=pathlib.Path)
    parser.add_argument("--time-limit", type=float, default=300.0, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulator's command line")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    args.log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    reason = None
    with args.log.open("w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            reason = f"could not start {command[0]}: {error}"
        else:
            try:
                status = process.wait(timeout=args.time_limit)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                reason = f"time-out after {args.time_limit:.0f} s"
            else:
                if status != 0:
                    reason = f"the simulator exited with status {status}"
    seconds = time.monotonic() - start

    # The testbench's own lines, then one verdict
    lines = args.log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith(f"{args.word} ")]
    for line in lines:
        if line.startswith(("FAIL ", "ok ", "NOTE ")):
            print(line)
    if reason is None and verdicts != [f"{args.word} PASS"]:
        reason = "the testbench gave no pass line"
    if reason is None and any(line.startswith("FAIL ") for line in lines):
        reason = "the testbench reported faults"
    if reason is not None:
        if not any(line.startswith("FAIL ") for line in lines):
            print(f"FAIL run: {reason}" + (f"; last lines of {args.log}:" if lines else ""))
            for line in lines[-8:]:
                print(f"  {line}")
        print(f"{args.word} FAIL ({reason}, {seconds:.1f} s)")
        sys.exit(1)
    print(f"{args.word} PASS ({seconds:.1f} s)")


if __name__ == "__main__":
    main()
