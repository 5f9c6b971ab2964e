#!/usr/bin/env python3
# Damaged copies of a change listing

import argparse
import copy
import json
import re
import sys
from pathlib import Path

from change_listing import ListingError, read_listing


def say(text):
    print(f"change_bad_inputs: {text}", flush=True)


def write(listing, path, text):
    path.write_text(json.dumps(listing, indent=2) + "\n")
    say(f"{path}: {text}")


def registers(listing):
    return [spare for spare in listing["spares"] if spare["role"] == "register"]


def omitted_spare(listing, path):
    # Drop a used logic cell, else the clock gate, as if the change had not listed it
    damaged = copy.deepcopy(listing)
    spare = next((spare for spare in damaged["spares"] if spare["role"] == "logic"),
                 next((spare for spare in damaged["spares"] if spare["role"] == "clock_gate"), None))
    if spare is None:
        raise ListingError("the listing uses no logic cell or clock gate")
    damaged["spares"].remove(spare)
    write(damaged, path, f"{spare['instance']} left out")


def moved_pin(listing, path):
    damaged = copy.deepcopy(listing)
    register = registers(damaged)[0]
    old, new = register["pins"].get("D"), register["pins"].get("Q")
    if not old or not new or old == new:
        raise ListingError(f"{register['instance']} has no connected D and Q on different nets")
    register["pins"]["D"] = new
    write(damaged, path, f"{register['instance']} D given as {new}, not {old}")


def omitted_register(listing, path):
    damaged = copy.deepcopy(listing)
    register = registers(damaged)[-1]
    damaged["spares"].remove(register)
    damaged["scan"]["registers"].remove(register["instance"])
    write(damaged, path, f"register {register['instance']} left out of the spares and the chain")


def wrong_chain(listing, path):
    # Name the neighbouring chain of the same port
    damaged = copy.deepcopy(listing)
    match = re.match(r"^(.*)\[(\d+)\]$", damaged["scan"]["chain"])
    if not match:
        raise ListingError(f"chain {damaged['scan']['chain']} is not a bit of a scan port")
    bit = int(match.group(2))
    damaged["scan"]["chain"] = f"{match.group(1)}[{bit - 1 if bit > 0 else bit + 1}]"
    write(damaged, path, f"chain {damaged['scan']['chain']}, not {listing['scan']['chain']}")


def unclocked_registers(listing, path):
    # Name the registers of another cluster, whose clock gate stays closed
    damaged = copy.deepcopy(listing)
    used = {re.sub(r"_reg_\d+$", "", spare["instance"]) for spare in registers(damaged)}
    other = next(f"spare_r{row:02d}_c00" for row in range(100) if f"spare_r{row:02d}_c00" not in used)
    renamed = {}
    for spare in registers(damaged):
        index = spare["instance"].rsplit("_reg_", 1)[1]
        renamed[spare["instance"]] = f"{other}_reg_{index}"
        spare["instance"] = renamed[spare["instance"]]
    damaged["scan"]["registers"] = [renamed[name] for name in damaged["scan"]["registers"]]
    write(damaged, path, f"registers {', '.join(renamed.values())} in place of {', '.join(renamed)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    try:
        say(f"reading {options.change}")
        listing = read_listing(options.change)
        if not registers(listing):
            raise ListingError(f"{options.change} uses no register")
        options.out.mkdir(parents=True, exist_ok=True)
        omitted_spare(listing, options.out / "omitted_spare.json")
        moved_pin(listing, options.out / "moved_pin.json")
        omitted_register(listing, options.out / "omitted_register.json")
        wrong_chain(listing, options.out / "wrong_chain.json")
        unclocked_registers(listing, options.out / "unclocked_registers.json")
    except (OSError, ListingError) as error:
        say(f"FAIL  {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
