"""Insert a register into the chain list after a given flop."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--link", required=True, help="file with the previous flop, the new one and the next")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        chains = json.load(handle)
    with open(args.link) as handle:
        previous, added, following = handle.read().split()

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
