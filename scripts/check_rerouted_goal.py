#!/usr/bin/env python3
# Rerouted-net goal against the change listing

import argparse
import json
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--change", required=True)
    options = parser.parse_args()

    try:
        config = tomllib.loads(Path(options.config).read_text())
        touched = json.loads(Path(options.change).read_text())["nets"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_rerouted_goal: FAIL  can't read the inputs: {error}")
        sys.exit(1)
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
    if len(goals) != 1 or goals[0].get("min") != goals[0].get("max") or goals[0].get("max") is None:
        print(f"check_rerouted_goal: FAIL  {options.config} needs one nets_rerouted goal with min equal to max")
        sys.exit(1)
    goal = goals[0]["max"]
    if goal != len(touched):
        print(f"check_rerouted_goal: FAIL  nets_rerouted goal {goal}, change listing {len(touched)} touched nets")
        sys.exit(1)
    print(f"check_rerouted_goal: PASS  nets_rerouted goal {goal} equals the change listing's touched nets")


if __name__ == "__main__":
    main()
