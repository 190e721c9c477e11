#!/usr/bin/env python3
"""Point a patched copy's design file at the copy's own sources."""
import argparse
import json
import os
import sys


def moved(path, copy):
    # Sources that the copy holds move with it; others stay where they are
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    args = parser.parse_args()

    # read the copy's design file
    path = os.path.join(args.copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    # move the sources, the bench and its data
    design["files"] = [moved(name, args.copy) for name in design["files"]]
    design["bench"]["files"] = [moved(name, args.copy) for name in design["bench"]["files"]]
    design["bench"]["data"] = [moved(name, args.copy) for name in design["bench"]["data"]]
    design["model"] = moved(design["model"], args.copy)

    # every source must be in the copy
    missing = [name for name in design["files"] + design["bench"]["files"] if not name.startswith(args.copy)]
    if missing:
        print(f"eco-copy: FAIL: {', '.join(missing)} not in {args.copy}")
        return 1

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco-copy: {path} names the copy's sources ({len(design['files'])} RTL files)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
