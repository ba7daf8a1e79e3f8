#!/usr/bin/env python3
"""Run a flow stage again only when the content of its inputs or its command changes."""
import argparse
import glob
import hashlib
import os
import subprocess
import sys


def expand(paths):
    files = []
    for path in paths:
        if path.startswith("@"):
            listing = path[1:]
            files.append(listing)
            base = os.path.dirname(listing)
            with open(listing) as handle:
                for line in handle:
                    line = line.split("//")[0].split("#")[0].strip()
                    # an include folder brings its headers, which no other line names
                    if line.startswith("+incdir+"):
                        for folder in line[len("+incdir+"):].split("+"):
                            if not os.path.isdir(folder):
                                sys.exit(f"stage: include folder {folder} in {listing} is missing")
                            files += sorted(glob.glob(os.path.join(folder, "*.svh")))
                    elif line and not line.startswith(("-", "+")):
                        files.append(line if os.path.isabs(line) else os.path.normpath(line))
        else:
            files.append(path)
    return files


def digest(files, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for name in sorted(set(files)):
        total.update(name.encode())
        if not os.path.isfile(name):
            sys.exit(f"stage: input {name} is missing")
        with open(name, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command")

    key = digest(expand(args.inputs), command)
    current = open(args.stamp).read().strip() if os.path.exists(args.stamp) else ""
    if current == key and all(os.path.exists(out) for out in args.outputs):
        print(f"stage: {args.stamp} is up to date")
        return 0

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [out for out in args.outputs if not os.path.exists(out)]
    if missing:
        sys.exit(f"stage: command did not write {' '.join(missing)}")
    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
