import argparse
import random
import sys

from bbf_model import (
    ADDR_BROADCAST, BUNCHES, GAIN_STRIDES, LANE_BUNCHES, LANE_COEF_A, LANE_COEF_B, LANE_KPARAM,
    LANE_PROCESS_NOISE, LANE_WIDE_HI, LANES, WORDS_PER_TURN, Chip,
)

REFRESH_PERIODS = {2: 9, 3: 6, 4: 5}


def refresh_turns(gain_mults, stride, turns, seed):
    rng = random.Random(seed)
    chip = Chip(gain_mults, stride)
    chip.write(ADDR_BROADCAST + LANE_COEF_A, 13945)
    chip.write(ADDR_BROADCAST + LANE_COEF_B, -16368 & 0xFFFF)
    chip.write(ADDR_BROADCAST + LANE_PROCESS_NOISE, 6)
    chip.write(ADDR_BROADCAST + LANE_WIDE_HI, 2000)
    for n in range(LANE_BUNCHES):
        chip.write(ADDR_BROADCAST + LANE_KPARAM + 2 * n, 4096)

    turn = 0
    refreshed = {bunch: [] for bunch in range(BUNCHES)}
    for lane_number, lane in enumerate(chip.lanes):
        lane.on_refresh = lambda n, p=lane_number: refreshed[LANES * n + p].append(turn)

    for turn in range(turns):
        for word in range(WORDS_PER_TURN):
            chip.push(int(word == 0), rng.getrandbits(48))
    return refreshed


def intervals(points, turns):
    # Count the run's edges as refreshes so a late first or early last refresh also shows.
    edges = [-1] + points + [turns]
    return [later - earlier for earlier, later in zip(edges, edges[1:])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--turns", type=int, default=30)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stride", type=int, help="force this stride for every GAIN_MULTS")
    args = parser.parse_args()

    print(f"{'GAIN_MULTS':>10} {'stride':>6} {'required':>8} {'longest':>7} {'shortest':>8} "
          f"{'taps/turn':>9}  result")
    failed = False
    for gain_mults, period in REFRESH_PERIODS.items():
        stride = args.stride or GAIN_STRIDES[gain_mults]
        refreshed = refresh_turns(gain_mults, stride, args.turns, args.seed)
        gaps = [gap for points in refreshed.values() for gap in intervals(points, args.turns)]
        repeats = [later - earlier for points in refreshed.values()
                   for earlier, later in zip(points, points[1:])]
        per_turn = max(sum(1 for bunch in refreshed if turn in refreshed[bunch] and bunch % LANES == 0)
                       for turn in range(args.turns))
        miss = max(gaps) > period
        failed |= miss
        print(f"{gain_mults:>10} {stride:>6} {period:>8} {max(gaps):>7} {min(repeats, default=0):>8} "
              f"{per_turn:>9}  {'MISS' if miss else 'ok'}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
