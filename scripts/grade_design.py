#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write a speed grade's design.json from the one of its sources, "
                    "with the core clock at the grade's period.")
    parser.add_argument("source", help="design.json of the sources that the grade builds")
    parser.add_argument("--clock", required=True, help="the port of the clock that the grade changes")
    parser.add_argument("--period", required=True, type=float, help="its period and target, in ns")
    parser.add_argument("--sdc", required=True, nargs="+", help="the grade's constraints for the flow")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"{args.source}: {len(clocks)} clocks on port {args.clock}, expected one")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    missing = [name for name in args.sdc if not os.path.exists(name)]
    if missing:
        sys.exit(f"missing constraints: {', '.join(missing)}")
    design.setdefault("flow", {})["sdc"] = args.sdc

    with open(args.out + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".new", args.out)
    print(f"{args.out}: {args.clock} at {args.period} ns, sources of {args.source}")


if __name__ == "__main__":
    main()
