#!/usr/bin/env python3
import argparse
import json
import os
import sys

# Keys of design.json that name files of the copied sources. The others (spec,
# flow settings, constraints) stay with the project.
FILE_LISTS = [("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data")]
FILE_NAMES = [("model",)]


def entry(design, keys):
    for key in keys[:-1]:
        design = design.get(key) or {}
    return design.get(keys[-1])


def store(design, keys, value):
    for key in keys[:-1]:
        design = design[key]
    design[keys[-1]] = value


def main():
    parser = argparse.ArgumentParser(
        description="Point the design.json of a patched copy of the sources at the copy's own files.")
    parser.add_argument("copy", help="the copy, relative to the project's root (build/eco1/src)")
    args = parser.parse_args()

    prefix = os.path.normpath(args.copy) + "/"
    path = os.path.join(prefix, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    missing = []
    for keys in FILE_LISTS + FILE_NAMES:
        value = entry(design, keys)
        if not value:
            continue
        names = value if isinstance(value, list) else [value]
        moved = [prefix + name for name in names]
        missing += [name for name in moved if not os.path.exists(name)]
        store(design, keys, moved if isinstance(value, list) else moved[0])
    if missing:
        sys.exit(f"{path}: not in the copy: {', '.join(missing)}")

    # BENCH DATA
    # The bench runs from the project's root and opens its data by a path from
    # there, so its references to each data folder are moved into the copy.
    bench = design.get("bench") or {}
    rewritten = 0
    for name in bench.get("files") or []:
        with open(name) as handle:
            text = handle.read()
        count = 0
        for folder in bench.get("data") or []:
            original = '"' + folder[len(prefix):].rstrip("/") + "/"
            count += text.count(original)
            text = text.replace(original, '"' + folder.rstrip("/") + "/")
        if count:
            with open(name, "w") as handle:
                handle.write(text)
            print(f"{name}: {count} paths into {', '.join(bench['data'])}")
        rewritten += count
    if bench.get("data") and not rewritten:
        sys.exit(f"no bench file of {path} opens {', '.join(bench['data'])} by a quoted path, "
                 "so the bench would read the project's own data")

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{path}: sources under {prefix}")


if __name__ == "__main__":
    main()
