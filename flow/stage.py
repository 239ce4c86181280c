#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update(" ".join(command).encode())
    for path in sorted(paths):
        h.update(path.encode())
        if os.path.isdir(path):
            for root, _, files in sorted(os.walk(path)):
                for name in sorted(files):
                    with open(os.path.join(root, name), "rb") as f:
                        h.update(f.read())
        else:
            with open(path, "rb") as f:
                h.update(f.read())
    return h.hexdigest()


# the commit that the stage ran at, and whether the work tree differed from it
def commit():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "-C", root, "status", "--porcelain"], capture_output=True, text=True,
                                check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return f"{head.stdout.strip()} {'modified' if status.stdout.strip() else 'clean'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True, help="file that records the inputs' digest")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    missing = [p for p in args.inputs if not os.path.exists(p)]
    if missing:
        sys.exit(f"stage: missing inputs {missing}")
    key = digest(args.inputs, command)
    outputs_there = all(os.path.exists(p) for p in args.outputs)
    if outputs_there and os.path.exists(args.key) and open(args.key).read().strip() == key:
        print(f"stage: {args.key} is up to date")
        return
    for stale in (args.key, args.key + ".commit"):
        if os.path.exists(stale):
            os.remove(stale)
    built = commit()
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [p for p in args.outputs if not os.path.exists(p)]
    if missing:
        sys.exit(f"stage: command left no {missing}")
    os.makedirs(os.path.dirname(args.key) or ".", exist_ok=True)
    with open(args.key, "w") as f:
        f.write(key + "\n")
    with open(args.key + ".commit", "w") as f:
        f.write(built + "\n")


if __name__ == "__main__":
    main()
