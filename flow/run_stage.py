#!/usr/bin/env python3
"""Flow stage runner."""

import argparse
import hashlib
import os
import signal
import subprocess
import sys
import time


def digest(inputs, values):
    hasher = hashlib.sha256()
    for path in sorted(set(inputs)):
        hasher.update(path.encode())
        if not os.path.isfile(path):
            sys.exit(f"run_stage: missing input {path}")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    for value in values:
        hasher.update(value.encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("run_stage: no command")

    # Skip the stage when its inputs are unchanged
    key = digest(args.input, args.value + [" ".join(command)])
    outputs_present = all(os.path.exists(path) for path in args.output)
    if outputs_present and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.readline().strip() == key:
                print(f"{args.name}: up to date")
                return 0

    # Run the stage and keep its log
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"{args.name}: running, log in {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)

        # Stop the whole stage when the runner is stopped
        def stop(signum, frame):
            os.killpg(process.pid, signal.SIGTERM)
            sys.exit(f"{args.name}: stopped")
        signal.signal(signal.SIGTERM, stop)
        signal.signal(signal.SIGINT, stop)
        # Write each line as it comes, so that the log shows a stage's progress
        for line in process.stdout:
            log.write(line)
            log.flush()
            if os.environ.get("STAGE_VERBOSE") == "1":
                sys.stdout.write(line)
        status = process.wait()
    seconds = time.time() - start

    if status != 0:
        print(f"{args.name}: FAILED after {seconds:.0f} s (exit {status})")
        with open(args.log) as log:
            tail = log.readlines()[-25:]
        sys.stdout.write("".join(tail))
        return 1
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: FAILED, no output {' '.join(missing)}")
        return 1

    # Record the key and the run time
    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")
        handle.write(f"{seconds:.1f}\n")
    times = os.path.join(os.path.dirname(args.stamp), "stage_times.txt")
    with open(times, "a") as handle:
        handle.write(f"{args.name} {seconds:.1f} s\n")
    print(f"{args.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
