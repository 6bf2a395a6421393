#!/usr/bin/env python3

import argparse
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)\s*\(([^)]*)\)", block)
        end = re.search(r"Endpoint: (\S+)\s*\(([^)]*)\)", block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = re.search(r"^\s*(-?[0-9.]+)\s+data arrival time", block, re.M)
        required = re.search(r"^\s*(-?[0-9.]+)\s+data required time", block, re.M)
        if not (start and end and slack and arrival and required):
            raise ValueError("unparsed path:\n" + block[:400])
        # Data stages only: from the startpoint's pin to the arrival.
        stages = []
        launch = None
        for line in block.split("data arrival time")[0].splitlines():
            stage = re.match(r"^\s+(?:\d+\s+[0-9.]+\s+)?[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+) \((\S+)\)", line)
            if not stage:
                continue
            if launch is None:
                if stage.group(3).split("/")[0] == start.group(1):
                    launch = float(stage.group(2))
                continue
            stages.append((float(stage.group(1)), stage.group(3), stage.group(4)))
        if launch is None:
            raise ValueError("no startpoint pin in path:\n" + block[:400])
        yield {
            "start": start.group(1), "start_clock": start.group(2),
            "end": end.group(1), "end_clock": end.group(2),
            "slack": float(slack.group(1)), "arrival": float(arrival.group(1)),
            "required": float(required.group(1)), "stages": stages, "launch": launch,
        }


def main():
    parser = argparse.ArgumentParser(description="Excerpt the worst paths of a full timing report.")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--stages", type=int, default=3, help="largest stage delays shown for each path")
    args = parser.parse_args()

    found = sorted(paths(open(args.report).read()), key=lambda path: path["slack"])
    if len(found) < args.count:
        sys.exit("%s holds %d paths, fewer than %d" % (args.report, len(found), args.count))
    for number, path in enumerate(found[:args.count], 1):
        print("%d. slack %+.1f ps, launch %.1f ps, arrival %.1f ps, required %.1f ps"
              % (number, 1000 * path["slack"], 1000 * path["launch"], 1000 * path["arrival"],
                 1000 * path["required"]))
        print("   from %s (%s)" % (path["start"], path["start_clock"]))
        print("   to   %s (%s)" % (path["end"], path["end_clock"]))
        for delay, pin, cell in sorted(path["stages"], reverse=True)[:args.stages]:
            print("   %6.1f ps  %s (%s)" % (1000 * delay, pin, cell))


if __name__ == "__main__":
    main()
