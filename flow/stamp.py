#!/usr/bin/env python3
"""Runs a flow stage when the content of its inputs has changed since its last good run.

usage: stamp.py STAMP --in FILE... --out FILE... [--log FILE] -- COMMAND...
"""

import hashlib
import os
import resource
import subprocess
import sys
import time
from pathlib import Path


def digest(paths):
    total = hashlib.sha256()
    for path in sorted(set(paths)):
        total.update(path.encode())
        file_path = Path(path)
        if not file_path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        with open(file_path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments or not arguments:
        sys.exit(__doc__)
    split = arguments.index("--")
    options, command = arguments[:split], arguments[split + 1:]
    stamp = Path(options[0])
    groups = {"--in": [], "--out": [], "--log": []}
    current = None
    for word in options[1:]:
        if word in groups:
            current = groups[word]
        elif current is None:
            sys.exit(f"stamp: unexpected {word}")
        else:
            current.append(word)

    # the command line is an input too
    key = digest(groups["--in"]) + " " + hashlib.sha256(" ".join(command).encode()).hexdigest()
    outputs_present = all(Path(path).exists() for path in groups["--out"])
    if stamp.exists() and stamp.read_text().strip() == key and outputs_present:
        print(f"stamp: {stamp.name} is up to date")
        return

    stamp.parent.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    log_path = Path(groups["--log"][0]) if groups["--log"] else None
    start = time.time()
    if log_path:
        log_path.parent.mkdir(parents=True, exist_ok=True)
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                log.flush()
                sys.stdout.write(line)
            status = process.wait()
    else:
        status = subprocess.call(command)
    seconds = time.time() - start
    # peak resident size of the largest process the stage ran, in MB
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    if status != 0:
        sys.exit(f"stamp: {stamp.name} failed with status {status}")
    missing = [path for path in groups["--out"] if not Path(path).exists()]
    if missing:
        sys.exit(f"stamp: {stamp.name} did not write {' '.join(missing)}")

    record = stamp.parent / "runtime.tsv"
    lines = []
    if record.exists():
        lines = [line for line in record.read_text().splitlines() if not line.startswith(stamp.name + "\t")]
    lines.append(f"{stamp.name}\t{seconds:.0f}\t{peak:.0f}")
    record.write_text("\n".join(lines) + "\n")
    stamp.write_text(key + "\n")
    print(f"stamp: {stamp.name} done in {seconds:.0f} s, peak {peak:.0f} MB")


if __name__ == "__main__":
    os.environ.setdefault("PYTHONUNBUFFERED", "1")
    main()
