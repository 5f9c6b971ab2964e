#!/usr/bin/env python3
"""Parasitics with one macro's clock wire made more resistive"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--instance", required=True, help="hierarchical name of the macro")
    parser.add_argument("--pin", default="A_CLK")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = open(options.spef).read().split("\n")

    # Find the macro's name in the name map
    wanted = options.instance.replace("\\", "")
    ids = set()
    for line in lines:
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match and match.group(2).replace("\\", "") == wanted:
            ids.add(f"*{match.group(1)}")
        if line.startswith("*D_NET"):
            break
    names = ids | {options.instance}
    pins = {f"{name}:{options.pin}" for name in names}

    # Find the net that reaches the pin, then scale its resistances
    out = []
    net_start = None
    in_res = False
    found = None
    scaled = 0
    for line in lines:
        if line.startswith("*D_NET"):
            net_start = len(out)
            in_res = False
        fields = line.split()
        if net_start is not None and len(fields) >= 2 and fields[0] == "*I" and fields[1] in pins:
            found = out[net_start].split()[1]
        if line.startswith("*RES"):
            in_res = found is not None and out[net_start].split()[1] == found
        elif line.startswith("*END"):
            in_res = False
        elif in_res and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * options.factor:g}"
            line = " ".join(fields)
            scaled += 1
        out.append(line)

    if found is None or scaled == 0:
        sys.exit(f"resistive_clock: no wire to {options.instance}/{options.pin} in {options.spef}")
    open(options.out, "w").write("\n".join(out))
    print(f"resistive_clock: {scaled} resistances of net {found} to {options.instance}/{options.pin} "
          f"scaled by {options.factor:g}")


if __name__ == "__main__":
    main()
