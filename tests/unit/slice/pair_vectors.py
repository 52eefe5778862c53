#!/usr/bin/env python3
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tables      # noqa: E402
import tersoff     # noqa: E402

F16 = 1 << 16


def position(rng, center, radius):
    direction = [rng.gauss(0, 1) for _ in range(3)]
    norm = math.sqrt(sum(x * x for x in direction)) or 1.0
    return tuple(int(c + radius * F16 * x / norm) for c, x in zip(center, direction))


def clamp24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def main():
    folder = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    built = tables.build()
    os.makedirs(folder, exist_ok=True)
    for name in ("T0", "T1"):
        with open(os.path.join(folder, f"{name.lower()}.hex"), "w") as handle:
            handle.writelines(f"{e:016x}\n" for e in built[name])

    records = []
    expected = []
    atoms = []
    for atom in range(60):
        center = tuple(clamp24(rng.randint(-100 * F16, 100 * F16)) for _ in range(3))
        count = rng.choice([1, 2, 3, 4, 4, 4, 5, 6, 7, 8])
        neighbors = []
        for n in range(count):
            kind = rng.random()
            if kind < 0.7:
                xj = position(rng, center, rng.uniform(1.5, 3.1))
            elif kind < 0.85:
                xj = position(rng, center, rng.uniform(3.0, 9.0))
            else:
                xj = tuple(clamp24(c + rng.choice([-1, 1]) * rng.randint(8 * F16, 200 * F16)) for c in center)
            xj = tuple(clamp24(x) for x in xj)
            neighbors.append((rng.randrange(1024), xj))
        records.append(tersoff.feed_atom(tersoff.KIND_CENTER, center, atom, False))
        for n, (index, xj) in enumerate(neighbors):
            records.append(tersoff.feed_atom(tersoff.KIND_NEIGHBOR, xj, index, n == count - 1))

        kept = 0
        for index, xj in neighbors:
            pair = tersoff.pair_step(center, xj, built, index)
            if pair is None:
                continue
            if kept < tersoff.MAXN:
                e = [v & 0x3FFFF for v in pair.e]
                word = (e[0] | e[1] << 18 | e[2] << 36 | (pair.u & 0x3FFFF) << 54
                        | (pair.fc & 0x3FFFF) << 72 | (pair.w1 & 0x3FFFF) << 90 | index << 108)
                expected.append(kept << 203 | word << 75 | (pair.av & 0x1FFFFFF) << 50
                                | (pair.rsr & 0x1FFFFFF) << 25 | (pair.asr & 0x1FFFFFF))
            kept += 1
        atoms.append(min(kept, tersoff.MAXN) | int(kept > tersoff.MAXN) << 3)

    with open(os.path.join(folder, "records.hex"), "w") as handle:
        handle.writelines(f"{r:032x}\n" for r in records)
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.writelines(f"{r:052x}\n" for r in expected)
    with open(os.path.join(folder, "atoms.hex"), "w") as handle:
        handle.writelines(f"{a:x}\n" for a in atoms)
    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        handle.write(f"{len(records):x}\n{len(expected):x}\n{len(atoms):x}\n{built['CUTOFF']:x}\n")


if __name__ == "__main__":
    main()
