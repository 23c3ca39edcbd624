#!/usr/bin/env python3
"""Wall time, peak memory and threads of a command"""

import argparse
import os
import resource
import signal
import subprocess
import sys
import time
from pathlib import Path


def tree(root):
    # Processes under root, read from /proc
    children = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry.name))
    found = [root]
    for pid in found:
        found.extend(children.get(pid, []))
    return found


def sample(root):
    # Threads and resident memory (kB) of the whole tree
    threads = 0
    resident = 0
    for pid in tree(root):
        try:
            for line in Path(f"/proc/{pid}/status").read_text().splitlines():
                if line.startswith("Threads:"):
                    threads += int(line.split()[1])
                elif line.startswith("VmRSS:"):
                    resident += int(line.split()[1])
        except OSError:
            continue
    return threads, resident


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="file for the measures, one 'key value' a line")
    parser.add_argument("--output", help="file for the command's output")
    parser.add_argument("--limit", type=float, help="seconds after which the command is stopped")
    parser.add_argument("--every", type=float, default=0.5, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("job_measure: FAIL no command")

    # Run the command in a group of its own, sampling its tree until it ends
    output = open(args.output, "w") if args.output else None
    start = time.monotonic()
    process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT if output else None,
                               start_new_session=True)
    peak_threads = 0
    peak_resident = 0
    stopped = False
    while process.poll() is None:
        threads, resident = sample(process.pid)
        peak_threads = max(peak_threads, threads)
        peak_resident = max(peak_resident, resident)
        if args.limit and time.monotonic() - start > args.limit and not stopped:
            print(f"job_measure: stopping the command after {args.limit:.0f} s")
            os.killpg(process.pid, signal.SIGTERM)
            stopped = True
        time.sleep(args.every)
    seconds = time.monotonic() - start
    if output:
        output.close()

    # The largest single process, as the kernel counted it, may top the samples
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    peak_resident = max(peak_resident, usage.ru_maxrss)
    processor = usage.ru_utime + usage.ru_stime
    code = "stopped" if stopped else process.returncode
    Path(args.record).write_text(f"exit {code}\nseconds {seconds:.0f}\nprocessor_seconds {processor:.0f}\n"
                                 f"rss_mb {peak_resident // 1024}\nthreads {peak_threads}\n")
    print(f"job_measure: exit {code}, {seconds:.0f} s, {processor:.0f} s of processor time, "
          f"peak {peak_resident // 1024} MB, {peak_threads} threads")
    return 124 if stopped else process.returncode


if __name__ == "__main__":
    sys.exit(main())
