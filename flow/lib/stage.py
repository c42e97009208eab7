#!/usr/bin/env python3
# ============================================================================
# stage.py  Runs a flow stage when its inputs changed by content
# ============================================================================
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, values):
    hasher = hashlib.sha256()
    for name in inputs:
        hasher.update(f"file {name}\n".encode())
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    for pair in values:
        hasher.update(f"value {pair}\n".encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()

    options.inputs.append(options.platform)
    missing = [name for name in options.inputs if not os.path.isfile(name)]
    if missing:
        sys.exit(f"{options.name}: missing inputs: {' '.join(missing)}")
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        sys.exit(f"{options.name}: no command")

    # The stamp holds the hash of every input file and setting, so a stage
    # runs again only when one of them changed in content.
    wanted = digest(options.inputs, options.env + [" ".join(command)])
    done = open(options.stamp).read().strip() if os.path.isfile(options.stamp) else ""
    if done == wanted and all(os.path.isfile(name) for name in options.outputs):
        print(f"{options.name}: up to date")
        return

    # Old outputs go first, so a stage that fails leaves nothing for the next.
    for name in [options.stamp] + options.outputs:
        if os.path.exists(name):
            os.remove(name)
    os.makedirs(os.path.dirname(options.log) or ".", exist_ok=True)
    environment = dict(os.environ)
    environment.update(pair.split("=", 1) for pair in options.env)
    environment.setdefault("TMPDIR", "/tmp")

    print(f"{options.name}: running, log {options.log}", flush=True)
    start = time.time()
    with open(options.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    seconds = time.time() - start
    if result.returncode != 0:
        with open(options.log) as log:
            tail = log.readlines()[-25:]
        sys.stderr.write("".join(tail))
        sys.exit(f"{options.name}: failed after {seconds:.0f} s (exit {result.returncode}), see {options.log}")
    absent = [name for name in options.outputs if not os.path.isfile(name)]
    if absent:
        sys.exit(f"{options.name}: finished without writing {' '.join(absent)}")
    with open(options.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{options.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
