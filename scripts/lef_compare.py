"""Compare two abstract LEFs of one block, pin by pin, ignoring their order."""
import argparse
import re
import sys


def blocks(path):
    """The macro's header lines and its PIN and OBS blocks, each as a sorted list of lines."""
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    macros = [index for index, line in enumerate(lines) if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise SystemExit(f"{path}: {len(macros)} macros, expected one")
    found = {"header": []}
    name = None
    for line in lines[macros[0]:]:
        pin = re.match(r"PIN (\S+)$", line)
        if pin:
            name = f"PIN {pin.group(1)}"
            found[name] = []
        elif line == "OBS":
            name = "OBS"
            found[name] = []
        elif name and (line == f"END {name.split()[-1]}" or (name == "OBS" and line == "END")):
            name = None
        elif name:
            found[name].append(line)
        elif line.startswith("END "):
            break
        else:
            found["header"].append(line)
    return {key: sorted(value) for key, value in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first, second = blocks(args.first), blocks(args.second)
    misses = []
    for key in sorted(set(first) | set(second)):
        if key not in first or key not in second:
            misses.append(f"{key}: only in {args.first if key in first else args.second}")
        elif first[key] != second[key]:
            changed = len(set(first[key]) ^ set(second[key]))
            misses.append(f"{key}: {changed} lines differ")
    pins = sum(key.startswith("PIN ") for key in first)
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{pins} pins, {'OBS' in first and 'an obstruction block' or 'no obstruction block'}; "
          f"result: {'MISS' if misses else 'SAME'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
