#!/usr/bin/env python3
"""Scan chain file of the group threshold ECO."""

import argparse
import json
import sys


def layout_json(chains):
    """The chain file in the layout's own form, one chain a line."""
    lines = ["{", f'  "design": {json.dumps(chains["design"])},',
             f'  "scan_enable": {json.dumps(chains["scan_enable"])},', '  "chains": [']
    entries = []
    for chain in chains["chains"]:
        head = ", ".join(f"{json.dumps(key)}: {json.dumps(value)}" for key, value in chain.items()
                         if key != "registers")
        entries.append(f'    {{{head},\n     "registers": {json.dumps(chain["registers"])}}}')
    lines.append(",\n".join(entries))
    lines += ["  ]", "}"]
    return "\n".join(lines) + "\n"


def share_out(lengths, count):
    """Give each new register to the shortest chain, the lowest index on a tie."""
    lengths = list(lengths)
    taken = [0] * len(lengths)
    for _ in range(count):
        index = min(range(len(lengths)), key=lambda chain: (lengths[chain], chain))
        lengths[index] += 1
        taken[index] += 1
    return taken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="scan chain file of release 1.0")
    parser.add_argument("--new", type=int, help="number of new registers, with --order")
    parser.add_argument("--order", help="write every chain's registers and the share of the new ones here")
    parser.add_argument("--insert", help="file of the layout script: 'INDEX before NAME NEW...' a line")
    parser.add_argument("--out", help="scan chain file of the ECO, with --insert")
    args = parser.parse_args()

    with open(args.chains) as file:
        chains = json.load(file)

    # List the chains and the share of new registers for the layout script
    # The new registers go to the shortest chains, so that the lengths still
    # differ by one at most.
    if args.order:
        taken = share_out([chain["length"] for chain in chains["chains"]], args.new)
        with open(args.order, "w") as file:
            for chain, count in zip(chains["chains"], taken):
                file.write(f"take {chain['index']} {count}\n")
            for chain in chains["chains"]:
                for name, edge in zip(chain["registers"], chain["edges"]):
                    file.write(f"register {chain['index']} {edge} {name}\n")
        shares = ", ".join(f"{chain['index']}:{count}" for chain, count in zip(chains["chains"], taken) if count)
        print(f"scan chain: {args.new} new registers shared out as chain:count {shares}")

    # Insert each group of new registers ahead of the register that the layout script names
    if args.insert:
        by_index = {chain["index"]: chain for chain in chains["chains"]}
        added = 0
        with open(args.insert) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if len(words) < 4 or words[1] != "before":
                    sys.exit(f"scan chain: cannot read '{line.strip()}' in {args.insert}")
                chain = by_index[int(words[0])]
                ahead, names = words[2], words[3:]
                registers = chain["registers"]
                if ahead not in registers or registers.index(ahead) == 0:
                    sys.exit(f"scan chain: {ahead} is not inside chain {chain['index']}")
                position = registers.index(ahead)
                if chain["edges"][position] != "r":
                    sys.exit(f"scan chain: {ahead} is not a rising-edge register")
                chain["registers"] = registers[:position] + names + registers[position:]
                chain["edges"] = chain["edges"][:position] + "r" * len(names) + chain["edges"][position:]
                chain["length"] = len(chain["registers"])
                added += len(names)
        lengths = [chain["length"] for chain in chains["chains"]]
        with open(args.out, "w") as file:
            file.write(layout_json(chains))
        print(f"scan chain: {added} registers inserted, lengths {min(lengths)} to {max(lengths)}, "
              f"written to {args.out}")


if __name__ == "__main__":
    main()
