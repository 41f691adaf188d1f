#!/usr/bin/env python3
# ----------------------------------------------------------------------
# b0_share.py: instances failing B0 limits against one percent
# ----------------------------------------------------------------------

"""Instances failing B0 limits at any corner, against a share of all."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--share", type=float, default=0.01)
    parser.add_argument("lists", nargs="+")
    arguments = parser.parse_args()

    instances = None
    hold = set()
    slew = set()
    for path in arguments.lists:
        if not os.path.exists(path):
            print(f"FAIL b0_share: no list {path}")
            return 1
        with open(path) as stream:
            for line in stream:
                kind, _, name = line.rstrip("\n").partition(" ")
                if kind == "instances":
                    count = int(name)
                    if instances is not None and count != instances:
                        print(f"FAIL b0_share: instance counts differ ({instances} and {count})")
                        return 1
                    instances = count
                elif kind == "hold":
                    hold.add(name)
                elif kind == "slew":
                    slew.add(name)
    if not instances:
        print("FAIL b0_share: no instance count in the lists")
        return 1

    # An instance counts once, for hold or slew, at one corner or both
    touched = hold | slew
    limit = arguments.share * instances
    print(f"b0 share: {len(hold)} instances on failing hold endpoints, {len(slew)} drivers of nets over the "
          f"slew limit, {len(hold & slew)} in both")
    verdict = "PASS" if len(touched) <= limit else "FAIL"
    print(f"{verdict} b0_share: {len(touched)} instances fail under B0 limits, "
          f"{100 * arguments.share:.0f}% of {instances} instances is {limit:.0f}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
