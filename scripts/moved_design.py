#!/usr/bin/env python3
"""Design description with its sources moved"""

import argparse
import json
import sys


def move(value, source, target):
    if isinstance(value, str):
        return value.replace(source, target, 1) if value.startswith(source) or f"={source}" in value else value
    if isinstance(value, list):
        return [move(item, source, target) for item in value]
    if isinstance(value, dict):
        return {key: move(item, source, target) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="folder of the sources in the description")
    parser.add_argument("--target", required=True, help="folder of the moved copy")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    design = json.load(open(options.design))
    moved = move(design, options.source, options.target)
    count = sum(1 for path in moved["files"] + moved["bench"]["files"] if path.startswith(options.target))
    if count == 0:
        sys.exit(f"moved_design: no file of {options.design} lies under {options.source}")
    json.dump(moved, open(options.out, "w"), indent=2)
    print(f"moved_design: {count} files of {options.design} now under {options.target}")


if __name__ == "__main__":
    main()
