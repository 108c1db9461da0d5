#!/usr/bin/env python3
# the bad reports are made from the stitching's report at test time, since the instance names follow the
# netlist; each case breaks one rule and keeps the others where it can
import os
import sys


def read(path):
    chains = {}
    for line in open(path):
        chain, position, name = line.split()
        chains.setdefault(int(chain), []).append((int(position), name))
    return {chain: [name for position, name in sorted(flops)] for chain, flops in chains.items()}


def write(path, chains):
    with open(path, "w") as out:
        for chain in sorted(chains):
            for position, name in enumerate(chains[chain]):
                out.write(f"{chain} {position} {name}\n")


def mixed_clocks(chains):
    # the first fab_clk flop and the first flop of chain 3 change places
    chains[0][0], chains[3][0] = chains[3][0], chains[0][0]
    return "chain clocks"


def first_stage_end(chains):
    # a synchronizer's first stage moves to the end of its chain
    for flops in chains.values():
        stages = [name for name in flops[:-1] if "first_stage" in name]
        if stages:
            flops.remove(stages[0])
            flops.append(stages[0])
            return "chain ends"
    raise SystemExit("no synchronizer first stage in the report")


def seven_chains(chains):
    chains[6] += chains.pop(7)
    return "chain numbering"


def unbalanced(chains):
    # the first flop of a chain goes to the head of the longest other one, so the chain ends stay
    longest = max(range(1, 8), key=lambda chain: len(chains[chain]))
    source = 1 if longest != 1 else 2
    chains[longest].insert(0, chains[source].pop(0))
    return "chain balance"


def dropped_flop(chains):
    del chains[5][len(chains[5]) // 2]
    return "chain membership"


def swapped_neighbours(chains):
    middle = len(chains[4]) // 2
    chains[4][middle], chains[4][middle + 1] = chains[4][middle + 1], chains[4][middle]
    return "chain order"


def extra_field(chains):
    chains[2][10] += " 0"
    return "chain report"


def main():
    good, folder = sys.argv[1:3]
    os.makedirs(folder, exist_ok=True)
    cases = [mixed_clocks, first_stage_end, seven_chains, unbalanced, dropped_flop, swapped_neighbours, extra_field]
    with open(os.path.join(folder, "cases"), "w") as listing:
        for case in cases:
            chains = read(good)
            item = case(chains)
            write(os.path.join(folder, f"{case.__name__}.txt"), chains)
            listing.write(f"{case.__name__} {item}\n")


if __name__ == "__main__":
    main()
