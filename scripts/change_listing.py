# Change listing of a metal-only change

import json
from pathlib import Path

SPARE_PREFIX = "spare_r"
ROLES = ("register", "clock_gate", "logic")


class ListingError(Exception):
    pass


def read_listing(path, design=None):
    """The listing's design, used spares, scan stitching and touched nets, checked for form."""
    try:
        listing = json.loads(Path(path).read_text())
    except OSError as error:
        raise ListingError(f"can't read the change listing {path}: {error.strerror}")
    except ValueError as error:
        raise ListingError(f"the change listing {path} is not JSON: {error}")

    def need(condition, text):
        if not condition:
            raise ListingError(f"change listing {path}: {text}")

    need(isinstance(listing, dict), "not an object")
    for key, kind in (("design", str), ("base", str), ("spares", list), ("scan", dict), ("nets", list)):
        need(isinstance(listing.get(key), kind), f"no {key} ({kind.__name__})")

    # Used spares, each with every signal pin and its net
    seen = set()
    for spare in listing["spares"]:
        need(isinstance(spare, dict), "a spare that is not an object")
        instance = spare.get("instance")
        need(isinstance(instance, str) and instance.startswith(SPARE_PREFIX),
             f"spare {instance!r} is not a {SPARE_PREFIX}* instance")
        need(instance not in seen, f"{instance} is listed twice")
        seen.add(instance)
        need(isinstance(spare.get("cell"), str) and spare["cell"], f"{instance} has no cell")
        need(spare.get("role") in ROLES, f"{instance} has the role {spare.get('role')!r}, not {' or '.join(ROLES)}")
        need(isinstance(spare.get("function"), str), f"{instance} has no function")
        need(spare["role"] != "register" or spare["function"], f"register {instance} names no function register")
        pins = spare.get("pins")
        need(isinstance(pins, dict) and pins, f"{instance} has no pins")
        for pin, net in pins.items():
            need(net is None or (isinstance(net, str) and net), f"{instance} {pin} has the net {net!r}")
    need(listing["spares"], "no spare")

    # Registers stitched into one chain: exactly the listed registers
    scan = listing["scan"]
    need(isinstance(scan.get("chain"), str) and scan["chain"], "scan names no chain")
    need(isinstance(scan.get("registers"), list) and all(isinstance(name, str) for name in scan["registers"]),
         "scan lists no registers")
    registers = [spare["instance"] for spare in listing["spares"] if spare["role"] == "register"]
    need(sorted(scan["registers"]) == sorted(registers),
         f"scan registers {scan['registers']} are not the listed registers {registers}")
    need(all(isinstance(net, str) and net for net in listing["nets"]), "a touched net that is not a name")
    if design is not None and listing["design"] != design:
        raise ListingError(f"the change listing {path} is of {listing['design']}, not {design}")
    return listing


def plain(name):
    """A net name without the DEF's escapes, as listings may give it."""
    return name.replace("\\", "") if name else name


def registers(listing):
    return [spare["instance"] for spare in listing["spares"] if spare["role"] == "register"]
