#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
import threading
import time


def run_chain(steps, args, results, lock):
    failed = None
    for step in steps:
        target, _, level = step.partition(":")
        log = os.path.join(args.logs, step.replace(":", "_") + ".log")
        if failed:
            with lock:
                results[step] = ("FAIL", 0.0, f"not run, {failed} failed before it")
                print(f"FAIL  {step:<28} not run, {failed} failed before it", flush=True)
            continue
        command = ["make", "--no-print-directory", target]
        if level:
            command.append(f"LEVEL={level}")
        start = time.time()
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with lock:
            if status == 0:
                results[step] = ("PASS", seconds, log)
                print(f"PASS  {step:<28} {seconds:6.0f} s", flush=True)
            else:
                results[step] = ("FAIL", seconds, log)
                print(f"FAIL  {step:<28} {seconds:6.0f} s, log in {log}", flush=True)
                with open(log) as handle:
                    tail = handle.readlines()[-args.tail:]
                for line in tail:
                    print(f"      {line.rstrip()}", flush=True)
        if status != 0 and target in args.gates:
            failed = step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", nargs="+",
                        help="steps that run in order, as TARGET or TARGET:LEVEL, joined by commas")
    parser.add_argument("--jobs", type=int, default=1, help="chains that run side by side")
    parser.add_argument("--gates", default="synth,place",
                        help="targets whose failure skips the rest of their chain")
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("--tail", type=int, default=15)
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    summary_file = os.path.join(args.logs, "summary.txt")
    if os.path.exists(summary_file):
        os.remove(summary_file)
    args.gates = args.gates.split(",")
    chains = [chain.split(",") for chain in args.chains]
    results = {}
    lock = threading.Lock()
    pending = list(chains)
    running = []
    while pending or running:
        running = [thread for thread in running if thread.is_alive()]
        while pending and len(running) < args.jobs:
            thread = threading.Thread(target=run_chain, args=(pending.pop(0), args, results, lock))
            thread.start()
            running.append(thread)
        time.sleep(0.5)

    steps = [step for chain in chains for step in chain]
    passed = sum(1 for step in steps if results.get(step, ("FAIL",))[0] == "PASS")
    failed = len(steps) - passed
    summary = f"{passed} passed, {failed} failed"
    with open(os.path.join(args.logs, "summary.txt"), "w") as handle:
        for step in steps:
            verdict, seconds, _ = results.get(step, ("FAIL", 0.0, ""))
            handle.write(f"{verdict} {step} {seconds:.0f}\n")
        handle.write(summary + "\n")
    print(summary)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
