#!/usr/bin/env python3
# Cycle model of the grant stage, used to size the staging queues and recirculation slots

import argparse
import random


def simulate(banks, staging_depth, recirc_slots, cycles, seed, sweep_share, credit_delay, grants=2, lanes=8):
    rng = random.Random(seed)
    staging = [0] * banks
    credits = [staging_depth] * banks
    returning = [[0] * banks for _ in range(credit_delay)]
    recirc = []
    refused = 0
    deltas = 0

    for _ in range(cycles):
        row = [rng.randrange(2048) % banks for _ in range(lanes)]

        # grant in age order: slots first, then the new row
        def grant(candidates):
            used = [0] * banks
            granted = []
            left = []
            for bank in candidates:
                if used[bank] < grants and used[bank] < credits[bank]:
                    used[bank] += 1
                    granted.append(bank)
                else:
                    left.append(bank)
            return granted, left

        granted, left = grant(recirc + row)
        if len(left) <= recirc_slots:
            deltas += lanes
        else:
            refused += 1
            granted, left = grant(recirc)
        recirc = left

        # credits leave on grant and come back credit_delay cycles after an issue
        for bank in granted:
            credits[bank] -= 1
        back = returning.pop(0)
        for bank in range(banks):
            credits[bank] += back[bank]

        issued = [0] * banks
        for bank in range(banks):
            stolen = sweep_share > 0 and rng.random() < sweep_share
            if staging[bank] > 0 and not stolen:
                staging[bank] -= 1
                issued[bank] = 1
        returning.append(issued)
        for bank in granted:
            staging[bank] += 1
        assert max(staging) <= staging_depth

    return refused / cycles, deltas / cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banks", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=1000000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sweep-share", type=float, default=1 / 32)
    parser.add_argument("--credit-delay", type=int, default=2)
    parser.add_argument("--sizes", default="5:8,6:6,6:8,8:8")
    args = parser.parse_args()

    print("banks staging_depth recirc_slots refused_per_cycle deltas_per_cycle")
    for size in args.sizes.split(","):
        depth, slots = (int(x) for x in size.split(":"))
        refused, rate = simulate(args.banks, depth, slots, args.cycles, args.seed, args.sweep_share, args.credit_delay)
        print(f"{args.banks} {depth} {slots} {refused:.1e} {rate:.5f}")


if __name__ == "__main__":
    main()
