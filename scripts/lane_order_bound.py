#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_order_bound.py: lane rate under a random lane order, by buffer depth
# ----------------------------------------------------------------------------
"""Queue model of the ingress under a uniform random choice of lane.

Each lane takes one beat every PERIOD cycles from a buffer of DEPTH beats.
Two ports each hold a beat for a lane chosen uniformly at random until it is
accepted. The ports open together, either where every lane has room for two
beats (common) or, while they are closed, where the beats that wait fit
(waiting). The model prints the rate of the lowest lane and the mean rate.
"""

import argparse
import random


def run(lanes, depth, period, cycles, rule, seed):
    rng = random.Random(seed)
    held = [depth] * lanes
    left = [0] * lanes
    busy = [0] * lanes
    port = [None, None]
    ready = False

    for _ in range(cycles):
        # lanes take their beats
        for lane in range(lanes):
            if left[lane] == 0 and held[lane] > 0:
                held[lane] -= 1
                left[lane] = period
            if left[lane] > 0:
                left[lane] -= 1
                busy[lane] += 1

        # ports offer and transfer
        for p in range(2):
            if port[p] is None:
                port[p] = rng.randrange(lanes)
        taken = False
        if ready:
            for p in range(2):
                held[port[p]] += 1
                port[p] = None
            taken = True

        # ready for the next cycle
        free = [depth - held[lane] for lane in range(lanes)]
        if rule == "common" or taken:
            ready = all(room >= 2 for room in free)
        else:
            need = [0] * lanes
            for p in range(2):
                need[port[p]] += 1
            ready = all(free[lane] >= need[lane] for lane in range(lanes))

    return min(busy) / cycles, sum(busy) / cycles / lanes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--period", type=int, default=5)
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depths", default="5,8,12,20,40,80,160")
    args = parser.parse_args()

    print(f"lanes {args.lanes}, one beat every {args.period} cycles, {args.cycles} cycles, seed {args.seed}")
    print(f"{'depth':>6}  {'rule':<8}  {'lowest':>7}  {'mean':>7}")
    for depth in (int(d) for d in args.depths.split(",")):
        for rule in ("common", "waiting"):
            lowest, mean = run(args.lanes, depth, args.period, args.cycles, rule, args.seed)
            print(f"{depth:>6}  {rule:<8}  {lowest:7.4f}  {mean:7.4f}")


if __name__ == "__main__":
    main()
