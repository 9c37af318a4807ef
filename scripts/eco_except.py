#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_except.py  Frozen placement exceptions from the ECO's diff and plan
# ------------------------------------------------------------------------------
"""Usage: eco_except.py DIFF PLAN [--check CONFIG]

Prints the except list of the [frozen] table: each gate that the diff
removes. The fill cells that the plan gives to the new gates stay out of it,
because sign-off's placement check does not count fill cells and fails on a
name that matches no change. With --check it fails unless the
configuration's list is exactly that.
"""

import argparse
import re
import sys
import tomllib


def records(path, kind):
    names = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == kind:
                names.append(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("diff")
    parser.add_argument("plan")
    parser.add_argument("--check")
    arguments = parser.parse_args()

    removed = sorted(records(arguments.diff, "remove"))
    unfilled = sorted(records(arguments.plan, "unfill"))
    if not records(arguments.plan, "place"):
        print("FAIL eco_except: the plan places no gate")
        sys.exit(1)

    if arguments.check:
        with open(arguments.check, "rb") as stream:
            frozen = tomllib.load(stream).get("frozen", {})
        listed = frozen.get("except", [])
        expected = removed
        if sorted(listed) != sorted(expected):
            missing = sorted(set(expected) - set(listed))
            extra = sorted(set(listed) - set(expected))
            print("FAIL eco_except: %s lists %d names, the diff and plan give %d; missing %s, extra %s"
                  % (arguments.check, len(listed), len(expected), missing[:3], extra[:3]))
            sys.exit(1)
        bad = [name for name in listed if re.search(r"\$_|_DFF|clknet|clkbuf|clkload|clk_gate|scan_lockup", name)]
        if bad:
            print("FAIL eco_except: flops or clock tree cells in the except list, such as %s" % bad[0])
            sys.exit(1)
        print("PASS eco_except: %d removed gates, and %d fill cells in the plan" % (len(removed), len(unfilled)))
        return

    print("except = [")
    print("    # gates of the diff that the new logic leaves without loads")
    for name in removed:
        print('    "%s",' % name)
    print("]")


if __name__ == "__main__":
    main()
