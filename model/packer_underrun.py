#!/usr/bin/env python3
"""Underruns of the 22.5 Gbaud packer's pop rule under PHY request patterns."""

import argparse
import itertools
import random
import sys

APPEND_BITS = (34, 32, 32, 52)
SETTLE_CYCLES = 200


def underruns(requests, threshold, cycles):
    """Underruns after the first SETTLE_CYCLES cycles, and the largest fill."""
    # The queue is taken as never empty, so each underrun comes from the pop rule
    bits = 0
    phase = 0
    count = 0
    largest = 0
    for cycle in range(cycles):
        pop = bits < threshold
        if requests(cycle):
            if bits >= 40:
                bits -= 40
            else:
                bits = 0
                if cycle >= SETTLE_CYCLES:
                    count += 1
        if pop:
            bits += APPEND_BITS[phase]
            phase = (phase + 1) % 4
        largest = max(largest, bits)
    return count, largest


def even_pattern(words, cycles_per, offset):
    """words requests in every cycles_per cycles, spread as evenly as possible."""
    return lambda cycle: ((cycle + offset) * words) // cycles_per != ((cycle + offset - 1) * words) // cycles_per


def periodic_patterns(longest):
    """Every repeating pattern up to longest cycles with no three requests in a row."""
    for length in range(1, longest + 1):
        for pattern in itertools.product((0, 1), repeat=length):
            repeated = pattern * 3
            if any(repeated[i] and repeated[i + 1] and repeated[i + 2] for i in range(len(repeated) - 2)):
                continue
            yield pattern


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--threshold", type=int, action="append", help="pop while fewer bits than this (default 64 and 80)")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    thresholds = arguments.threshold or [64, 80]

    # Even patterns near 22.5 Gbaud, 225 words in 440 cycles
    rates = [(225, 440), (45, 88), (51, 100), (23, 45), (52, 101), (113, 220), (1, 2)]
    print("pattern           " + "".join(f"  pop < {threshold:<3}" for threshold in thresholds))
    for words, cycles_per in rates:
        line = f"{words:>4} in {cycles_per:<4} even "
        for threshold in thresholds:
            results = [underruns(even_pattern(words, cycles_per, offset), threshold, arguments.cycles)[0]
                       for offset in range(cycles_per)]
            line += f"  {max(results):>9}"
        print(line)

    # Repeating and random patterns with no three requests in a row
    generator = random.Random(arguments.seed)
    line = "no three in a row "
    for threshold in thresholds:
        worst = 0
        largest = 0
        for pattern in periodic_patterns(12):
            count, fill = underruns(lambda cycle: pattern[cycle % len(pattern)], threshold, 3000)
            worst = max(worst, count)
            largest = max(largest, fill)
        for _ in range(2000):
            density = generator.random()
            sequence = []
            for _ in range(4000):
                request = generator.random() < density and not (len(sequence) >= 2 and sequence[-1] and sequence[-2])
                sequence.append(request)
            count, fill = underruns(lambda cycle: sequence[cycle], threshold, 4000)
            worst = max(worst, count)
            largest = max(largest, fill)
        line += f"  {worst:>9}"
        print(f"largest fill with pop < {threshold}: {largest} bits", file=sys.stderr)
    print(line)


if __name__ == "__main__":
    main()
