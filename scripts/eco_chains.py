"""Insert registers into the chain list, each after a given flop."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--link", required=True,
                        help="file with the previous flop, the new one and the next, for each new register")
    parser.add_argument("--rename", help="file with a flop's old name and its new one on each line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        chains = json.load(handle)
    if args.rename:
        with open(args.rename) as handle:
            renames = dict(line.split() for line in handle if line.strip())
        for chain in chains:
            chain["flops"] = [renames.get(name, name) for name in chain["flops"]]
    with open(args.link) as handle:
        names = handle.read().split()
    if not names or len(names) % 3:
        sys.exit(f"{args.link}: expected three names for each new register")

    for previous, added, following in zip(names[0::3], names[1::3], names[2::3]):
        places = [(chain, index) for chain in chains for index, name in enumerate(chain["flops"]) if name == previous]
        if len(places) != 1:
            sys.exit(f"{previous} is listed {len(places)} times in {args.chains}")
        chain, index = places[0]
        if index + 1 >= len(chain["flops"]) or chain["flops"][index + 1] != following:
            sys.exit(f"{following} does not follow {previous} in chain {chain['chain']}")
        if any(added in other["flops"] for other in chains):
            sys.exit(f"{added} is on a chain already")
        chain["flops"].insert(index + 1, added)
        chain["length"] = len(chain["flops"])

        lengths = [other["length"] for other in chains]
        spread = (max(lengths) - min(lengths)) / min(lengths)
        print(f"chain {chain['chain']}: {added} after {previous}, {chain['length']} flops; "
              f"lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.2f}%")
    if spread > 0.01:
        sys.exit("chains differ by more than 1%")

    with open(args.out, "w") as handle:
        handle.write("[\n" + ",\n".join("  " + json.dumps(other) for other in chains) + "\n]\n")


if __name__ == "__main__":
    main()
