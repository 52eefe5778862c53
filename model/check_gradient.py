#!/usr/bin/env python3
import argparse
import math
import random
import sys

import tables
import tersoff

F16 = 1 << 16
F30 = 1 << 30
STEP = 2.0 ** -20           # A, finite-difference step
LIST_RADIUS = 3.2           # A
CUTOFF_S = 9.0              # A^2


# TABULATED ENERGY

def evaluate(entries, x, step, frac):
    """Piecewise-linear table in floating point, with the model's index and clamp."""
    index = min(int(math.floor(x / step)), len(entries) - 1)
    part = x / step - index
    value = tersoff.entry_value(entries[index])
    slope = tersoff.entry_slope(entries[index])
    return (value + slope * part) / (1 << frac)


def cut(tb, s):
    return evaluate(tb["T0"][:64], s, tables.S_STEP, 16)


def repulsive(tb, s):
    return evaluate(tb["T1"][:64], s, tables.S_STEP, 16)


def attractive(tb, s):
    return evaluate(tb["T1"][64:], s, tables.S_STEP, 16)


def angular(tb, cos):
    shifted = min(max(cos + 1.0, 0.0), 2.0 - 2.0 ** -16)
    return evaluate(tb["G"], shifted, tables.COS_STEP, 16)


def bond(tb, zeta):
    z = min(max(zeta, 0.0), 4.0 - 2.0 ** -16)
    t = evaluate(tb["T2"], z, tables.Z_STEP, 16)
    t = min(max(t, 0.0), 4.0 - 2.0 ** -16)
    return evaluate(tb["T3"], t, tables.Z_STEP, 16)


def kept_pairs(positions, center, neighbors):
    out = []
    for j in neighbors:
        d = [positions[j][a] - positions[center][a] for a in range(3)]
        s = sum(x * x for x in d)
        if s < CUTOFF_S:
            out.append((s, d))
    return out


def energy(tb, positions, owned, lists):
    total = 0.0
    for i in range(owned):
        pairs = kept_pairs(positions, i, lists[i])
        for j, (sj, dj) in enumerate(pairs):
            zeta = 0.0
            for k, (sk, dk) in enumerate(pairs):
                if k != j:
                    cos = sum(dj[a] * dk[a] for a in range(3)) / math.sqrt(sj * sk)
                    zeta += cut(tb, sk) * angular(tb, cos)
            total += 0.5 * (repulsive(tb, sj) + bond(tb, zeta) * attractive(tb, sj))
    return total


def numerical_forces(tb, positions, owned, lists):
    forces = []
    for atom in range(len(positions)):
        vector = []
        for a in range(3):
            moved = [list(p) for p in positions]
            moved[atom][a] += STEP
            upper = energy(tb, moved, owned, lists)
            moved[atom][a] -= 2 * STEP
            lower = energy(tb, moved, owned, lists)
            vector.append(-(upper - lower) / (2 * STEP))
        forces.append(vector)
    return forces


# ROUNDING BOUND

def bounds(tb, coordinates, owned, lists):
    """Bound of |model - gradient| on each force component of each atom.

    The F10 angular value is the coarsest rounding. It lowers each zeta by up to
    2^-10 per triplet, which moves b and so the radial term, and it enters the
    fC' term of the force pass directly. The U table stands in for 1/r, so each
    unit vector and distance carries that table's interpolation error. Every
    other step floors to F14 or F16 and is counted as a few units there.
    """
    lsb14 = 2.0 ** -14
    lsb16 = 2.0 ** -16
    bound = [0.0] * len(coordinates)
    for i in range(owned):
        pairs = []
        unit_errors = []
        for j in lists[i]:
            p = tersoff.pair_step(coordinates[i], coordinates[j], tb, j)
            if p is not None:
                d = [(coordinates[j][a] - coordinates[i][a]) / F16 for a in range(3)]
                r = math.sqrt(sum(x * x for x in d))
                unit_errors.append(abs(p.u / 2 ** 14 * r - 1.0) + lsb14 / r)
                pairs.append(p)
        m = len(pairs)
        zetas = tersoff.zeta_pass(pairs, tb)
        for j, pj in enumerate(pairs):
            kappa, _ = tersoff.bond_order(pj, zetas[j], tb)
            slope_b = 2.0 * abs(kappa / 2 ** 14) / max(abs(pj.av / F16), lsb16)
            zeta_error = (m - 1) * 2.0 ** -16 + lsb16
            b_error = slope_b * zeta_error + 2 * lsb16
            rho = abs(pj.rsr) / 2 ** 14 + abs(pj.asr) / 2 ** 14
            term = abs(pj.asr) / 2 ** 14 * b_error + rho * 2 * unit_errors[j] + 3 * lsb14
            bound[i] += term
            bound[pj.atom] += term
            kappa_error = abs(pj.av) / F16 * 2.0 ** -13 + lsb14
            for k, pk in enumerate(pairs):
                if k == j:
                    continue
                fj, fk = tersoff.force_triplet(pj, pk, kappa, tb)
                size = max(abs(x) for x in fj + fk) / F30
                relative = 3 * (unit_errors[j] + unit_errors[k]) + kappa_error / max(abs(kappa) / 2 ** 14, lsb14)
                term = (abs(pk.w1) / 2 ** 12 * abs(kappa) / 2 ** 14 * 2.0 ** -16
                        + size * relative + 8 * lsb14)
                bound[i] += term
                bound[pj.atom] += term
                bound[pk.atom] += term
    return bound


# CONFIGURATIONS

def neighbor_lists(positions, owned):
    lists = []
    for i in range(owned):
        near = []
        for j in range(len(positions)):
            if j != i and math.dist(positions[i], positions[j]) < LIST_RADIUS:
                near.append(j)
        lists.append(near)
    return lists


def diamond_fragment(rng):
    a = 5.431
    basis = [(0, 0, 0), (0, 2, 2), (2, 0, 2), (2, 2, 0), (1, 1, 1), (1, 3, 3), (3, 1, 3), (3, 3, 1)]
    sites = []
    for cx in range(2):
        for cy in range(2):
            for cz in range(2):
                for bx, by, bz in basis:
                    p = ((4 * cx + bx) * a / 4, (4 * cy + by) * a / 4, (4 * cz + bz) * a / 4)
                    if math.dist(p, (a, a, a)) < 4.0:
                        sites.append(p)
    sites.sort(key=lambda p: math.dist(p, (a, a, a)))
    positions = [tuple(x + rng.uniform(-0.12, 0.12) for x in p) for p in sites]

    # One bond stretched into the cutoff shell so that fC' enters the force pass.
    center = positions[0]
    scale = 2.85 / math.dist(positions[1], center)
    positions[1] = tuple(c + (x - c) * scale for x, c in zip(positions[1], center))
    return positions, 5


def configurations():
    rng = random.Random(5)
    cases = []
    cases.append(("lone pair", [(0.0, 0.0, 0.0), (1.30, 1.42, 1.37)], 2))
    cases.append(("lone pair in cutoff", [(0.0, 0.0, 0.0), (1.62, -1.58, 1.66)], 2))
    chain = [(0.0, 0.0, 0.0), (2.35, 0.0, 0.0), (3.12, 2.21, 0.05), (2.25, 3.45, 2.50)]
    cases.append(("triplet chain", [tuple(x + rng.uniform(-0.05, 0.05) for x in p) for p in chain], 4))
    positions, owned = diamond_fragment(rng)
    cases.append(("diamond fragment", positions, owned))
    return cases


# CHECK

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drop-radial", action="store_true",
                        help="leave out the radial force (the check must then fail)")
    args = parser.parse_args()

    if args.drop_radial:
        full = tersoff.bond_order

        def no_radial(p, zeta, tb):
            kappa, _ = full(p, zeta, tb)
            return kappa, [0, 0, 0]

        tersoff.bond_order = no_radial

    tb = tables.build()
    tile = tersoff.Tile()
    for write in tables.writes(tb):
        tile.table_write(*write)

    failed = False
    worst_error = 0.0
    worst_ratio = 0.0
    for name, positions, owned in configurations():
        coordinates = [tuple(int(round(x * F16)) for x in p) for p in positions]
        exact = [tuple(c / F16 for c in p) for p in coordinates]
        lists = neighbor_lists(exact, owned)
        records = [tersoff.atom_record(*c) for c in coordinates]
        beats = tile.frame(records, owned, tersoff.list_words(lists))
        model = [[x / F30 for x in tersoff.force_vector(b)] for b in beats]
        numeric = numerical_forces(tb, exact, owned, lists)
        bound = bounds(tb, coordinates, owned, lists)

        case_error = 0.0
        case_ratio = 0.0
        largest = 0.0
        for atom in range(len(positions)):
            for a in range(3):
                error = abs(model[atom][a] - numeric[atom][a])
                ratio = error / bound[atom]
                case_error = max(case_error, error)
                case_ratio = max(case_ratio, ratio)
                largest = max(largest, abs(numeric[atom][a]))
        status = "ok" if case_ratio <= 1.0 else "FAIL"
        failed |= case_ratio > 1.0
        worst_error = max(worst_error, case_error)
        worst_ratio = max(worst_ratio, case_ratio)
        print(f"{name:22s} atoms {len(positions):3d}  largest force {largest:8.4f} eV/A  "
              f"worst error {case_error:.2e} eV/A  error/bound {case_ratio:.3f}  {status}")

    print(f"worst error {worst_error:.2e} eV/A, worst error/bound {worst_ratio:.3f}")
    if failed:
        print("gradient check FAILED")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
