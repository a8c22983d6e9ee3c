#!/usr/bin/env python3
"""File list of the testbench"""

import argparse
import json
import os
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json")
    parser.add_argument("config", help="sign-off configuration with the SRAM models ([[macro]] model)")
    parser.add_argument("--source", default=".", help="folder that the design's file names are relative to")
    parser.add_argument("--cells", nargs="*", default=[], help="kit cell models, placed after the RTL")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        config = tomllib.load(open(args.config, "rb"))
    except (OSError, ValueError) as error:
        print(f"bench_files: FAIL: {error}", file=sys.stderr)
        return 1

    # RTL, kit cells, SRAM models with their monitor, then the bench
    files = [os.path.join(args.source, name) for name in design["files"]]
    files += [os.path.expandvars(name) for name in args.cells]
    for macro in config.get("macro", []):
        for name in macro.get("model", []):
            name = os.path.expandvars(name)
            files.append(name if os.path.isabs(name) else os.path.join(args.source, name))
    files += [os.path.join(args.source, name) for name in design["bench"]["files"]]

    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        print(f"bench_files: FAIL: missing {', '.join(missing)}", file=sys.stderr)
        return 1
    print("\n".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
