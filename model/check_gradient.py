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

LSB14 = 2.0 ** -14
LSB16 = 2.0 ** -16


def slopes(entries, frac, step, width=25):
    """Slopes of a table per unit of its argument."""
    return [tersoff.sat(tersoff.entry_slope(e), width) / (1 << frac) / step for e in entries]


def steepest(table, x, error, step):
    """Largest |slope| of the segments within error of the argument x."""
    low = max(int(math.floor((x - error) / step)), 0)
    high = min(int(math.floor((x + error) / step)), len(table) - 1)
    return max(abs(table[n]) for n in range(low, high + 1))


def kink(table, x, error, step):
    """Signed change of slope at the grid point nearest x, where that lies within error of x."""
    point = int(round(x / step))
    if 0 < point < len(table) and abs(x - point * step) <= error:
        return table[point] - table[point - 1]
    return 0.0


class Slopes:
    def __init__(self, tb):
        step = tables.S_STEP
        self.c = slopes(tb["T0"][:64], 16, step)
        self.r = slopes(tb["T1"][:64], 16, step)
        self.a = slopes(tb["T1"][64:], 16, step)
        self.p = slopes(tb["T2"], 16, tables.Z_STEP, 18)
        self.q = slopes(tb["T3"], 16, tables.Z_STEP)
        self.g = slopes(tb["G"], 16, tables.COS_STEP, 18)


class PairTerms:
    """A kept pair's values from the model with the errors of its arguments."""

    def __init__(self, xi, xj, p):
        d = [xj[a] - xi[a] for a in range(3)]
        self.p = p
        self.s = sum(x * (x >> 2) for x in d) / 2.0 ** 30
        self.s_error = 3 * LSB16 * sum(abs(x) for x in d) / F16 + 2.0 ** -18
        self.r = math.sqrt(sum(x * x for x in d)) / F16
        self.u = p.u / 2 ** 14
        self.du = abs(self.u * self.r - 1.0)
        self.de = self.du + LSB16
        self.fc = p.fc / F16
        self.w1 = p.w1 / 2 ** 12
        self.av = p.av / F16
        self.asr = p.asr / 2 ** 14
        self.rsr = p.rsr / 2 ** 14


def bounds(tb, coordinates, owned, lists):
    """Bound of |model - gradient| on each force component of each atom, term by term as the
    Accuracy section of the arithmetic plan states it."""
    ts = Slopes(tb)
    bound = [0.0] * len(coordinates)
    for i in range(owned):
        pairs = []
        for j in lists[i]:
            p = tersoff.pair_step(coordinates[i], coordinates[j], tb, j)
            if p is not None:
                pairs.append(PairTerms(coordinates[i], coordinates[j], p))
        zetas = tersoff.zeta_pass([q.p for q in pairs], tb)

        # TRIPLET ARGUMENTS
        cos = {}
        cos_error = {}
        g = {}
        gs = {}
        for j, qj in enumerate(pairs):
            for k, qk in enumerate(pairs):
                if k != j:
                    c = tersoff.cosine(qj.p, qk.p)
                    value, slope = tersoff.angular(tb, *tersoff.angular_index(c))
                    cos[j, k] = c / F16
                    cos_error[j, k] = qj.du + qk.du + 5 * LSB16
                    g[j, k] = value / F16
                    gs[j, k] = slope / 2.0 ** 12

        for j, qj in enumerate(pairs):
            others = [k for k in range(len(pairs)) if k != j]

            # ZETA, T AND B
            zeta_error = LSB16
            for k in others:
                qk = pairs[k]
                fc_error = LSB16 + steepest(ts.c, qk.s, qk.s_error, tables.S_STEP) * qk.s_error
                g_error = LSB16 + steepest(ts.g, cos[j, k] + 1.0, cos_error[j, k], tables.COS_STEP) * cos_error[j, k]
                zeta_error += abs(g[j, k]) * fc_error + qk.fc * g_error
            z = min(max(zetas[j], 0), (1 << 18) - 1) / F16
            t = tersoff.take(tersoff.interp(tb["T2"][int(z * 32)], int(z * F16) % 2048 << 5), 16, 25) / F16
            t = min(max(t, 0.0), ((1 << 18) - 1) / F16)
            t_error = steepest(ts.p, z, zeta_error, tables.Z_STEP) * zeta_error + LSB16
            b_error = steepest(ts.q, t, t_error, tables.Z_STEP) * t_error + LSB16
            b = tersoff.take(tersoff.interp(tb["T3"][int(t * 32)], int(t * F16) % 2048 << 5), 16, 18) / F16
            kappa, _ = tersoff.bond_order(qj.p, zetas[j], tb)
            kappa /= 2 ** 14
            rho = qj.rsr + qj.asr * b

            # RADIAL TERM
            radial = (abs(qj.asr) * b_error
                      + abs(rho) * (2 * qj.du + LSB16)
                      + qj.r * abs(kink(ts.r, qj.s, qj.s_error, tables.S_STEP)
                                   + b * kink(ts.a, qj.s, qj.s_error, tables.S_STEP))
                      + 3 * LSB14)
            bound[i] += radial
            bound[qj.p.atom] += radial

            # KAPPA
            slope_p = steepest(ts.p, z, zeta_error, tables.Z_STEP)
            slope_q = steepest(ts.q, t, t_error, tables.Z_STEP)
            bp_error = (2.0 ** -12
                        + abs(kink(ts.p, z, zeta_error, tables.Z_STEP)) * slope_q
                        + abs(kink(ts.q, t, t_error, tables.Z_STEP)) * slope_p)
            av_error = steepest(ts.a, qj.s, qj.s_error, tables.S_STEP) * qj.s_error + LSB16
            kappa_error = abs(qj.av) / 2 * bp_error + slope_p * slope_q / 2 * av_error + LSB14

            # TRIPLET TERMS
            for k in others:
                qk = pairs[k]
                angle = gs[j, k]
                kc = abs(kappa) * qk.fc
                kg = abs(kappa * g[j, k])
                u_sum = qj.u + qk.u
                t_error_j = qk.de + qj.de + cos_error[j, k] + LSB16
                t_error_k = qj.de + qk.de + cos_error[j, k] + LSB16
                au_j = abs(angle) * kc * qj.u
                au_k = abs(angle) * kc * qk.u
                beta = kg * abs(qk.w1)
                fc_error = LSB16 + steepest(ts.c, qk.s, qk.s_error, tables.S_STEP) * qk.s_error
                g_error = LSB16 + steepest(ts.g, cos[j, k] + 1.0, cos_error[j, k], tables.COS_STEP) * cos_error[j, k]
                term = (kappa_error * (qk.fc * abs(angle) * u_sum + abs(g[j, k] * qk.w1))
                        + abs(kink(ts.g, cos[j, k] + 1.0, cos_error[j, k], tables.COS_STEP)) * kc * u_sum
                        + 2 * qk.r * abs(kink(ts.c, qk.s, qk.s_error, tables.S_STEP)) * kg
                        + abs(kappa) * (abs(qk.w1) * g_error + abs(angle) * u_sum * fc_error)
                        + au_j * (qj.du + t_error_j) + au_k * (qk.du + t_error_k) + beta * (qk.de + qk.du)
                        + LSB14 * ((abs(angle) + 1) * u_sum + abs(qk.w1) + 3))
                bound[i] += term
                bound[qj.p.atom] += term
                bound[qk.p.atom] += term
    return bound


# RANGE OF THE FORCE TERMS

SHORTEST_S = 0.25           # A^2, bonds of 0.5 A and longer


def range_bounds(tb):
    """Largest magnitude of each force term for bonds of SHORTEST_S and longer and up to MAXN kept
    neighbors, from the table maxima, as {name: (bound, fraction bits, bits)}."""
    ts = Slopes(tb)
    first = int(SHORTEST_S / tables.S_STEP)
    last = int(CUTOFF_S / tables.S_STEP)
    top = [math.sqrt(tables.S_STEP * (n + 1)) for n in range(64)]

    def largest(entries, frac, low=0, high=None):
        high = len(entries) if high is None else high
        ends = [tersoff.entry_value(e) + x * tersoff.entry_slope(e) for e in entries[low:high] for x in (0, 1)]
        return max(abs(v) for v in ends) / (1 << frac)

    # Each derived value adds the floor of its own take() to the product of the bounds before it.
    u = largest(tb["T0"][64:], 14, first, last)
    samples = [SHORTEST_S + n / 1024 for n in range(int((CUTOFF_S - SHORTEST_S) * 1024))]
    du = max(abs(evaluate(tb["T0"][64:], x, tables.S_STEP, 14) * math.sqrt(x) - 1.0) for x in samples)
    av = largest(tb["T1"][64:], 16, first, last)
    rsr = max(abs(ts.r[n]) * top[n] for n in range(first, last)) * (1 + du) + LSB14
    asr = max(abs(ts.a[n]) * top[n] for n in range(first, last)) * (1 + du) + LSB14
    w1 = max(2 * abs(ts.c[n]) * top[n] for n in range(first, last)) * (1 + du) + 2.0 ** -12
    fc = largest(tb["T0"][:64], 16, first, last)
    g = largest(tb["G"], 16)
    gs = max(abs(x) for x in ts.g)
    b = largest(tb["T3"], 16)
    bp = max(abs(x) for x in ts.p) * max(abs(x) for x in ts.q) + 2.0 ** -12
    kappa = av * bp / 2 + LSB14
    kc = kappa * fc + LSB14
    kg = kappa * g + LSB14
    alpha = kc * gs + LSB14
    beta = kg * w1 + LSB14
    au = alpha * u + LSB14
    rho = rsr + asr * b + LSB14
    return {
        "av": (av, 16, 25),
        "rsr": (rsr, 14, 25),
        "asr": (asr, 14, 25),
        "w1": (w1, 12, 18),
        "u": (u, 14, 18),
        "g": (g, 16, 18),
        "zeta": ((tersoff.MAXN - 1) * fc * g, 16, 32),
        "bp": (bp, 12, tersoff.BP_W),
        "kappa": (kappa, 14, tersoff.KAPPA_W),
        "kc": (kc, 14, tersoff.KC_W),
        "kg": (kg, 14, tersoff.KG_W),
        "alpha": (alpha, 14, tersoff.ALPHA_W),
        "beta": (beta, 14, tersoff.BETA_W),
        "au": (au, 14, tersoff.AU_W),
        "au sum": (2 * au, 14, 25),
        "rho": (rho, 14, tersoff.RHO_W),
        "e": (1.0 + du, 16, 18),
        "cos": ((1.0 + du) ** 2, 16, 18),
        "t vector": (1.0 + du, 16, 18),
        "neighbor sum": (rho + beta + 2 * au, 30, 48),
    }


def worst_cases():
    """Centers with a bond of 0.5 A or longer and a second neighbor at every grid angle and at
    distances through the cutoff shell, and clusters of MAXN neighbors, where the force terms are
    largest. Each is (center, [(atom, position)])."""
    def at(length, cos, turn=0.0):
        sin = math.sqrt(max(0.0, 1.0 - cos * cos))
        return (length * cos, length * sin * math.cos(turn), length * sin * math.sin(turn))

    def fixed(p):
        return tuple(int(round(x * F16)) for x in p)

    centers = []
    # A neighbor off the axis is placed a little further out, so that its rounded position is not
    # nearer than 0.5 A.
    for bond in (0.5, 0.52, 0.6, 0.71, 1.0):
        centers.append([at(bond, 1.0)])
        for other in (0.5001, 0.71, 1.0, 2.0, 2.71, 2.75, 2.8, 2.85, 2.9, 2.95, 2.99):
            for step in range(-16, 17):
                for offset in (0.0, 0.03):
                    cos = max(-1.0, min(1.0, step / 16 + offset))
                    centers.append([at(bond, 1.0), at(other, cos)])
        for spread, cos in ((0.0, 1.0), (0.05, 0.999), (1.0, tables.H_ANG), (1.0, -1.0 / 3)):
            cluster = [at(bond, 1.0)] + [at(bond + 1e-4, cos, 2 * math.pi * n / 5 + spread) for n in range(5)]
            centers.append(cluster)
            centers.append([at(bond, 1.0)] + [at(2.9, cos, 2 * math.pi * n / 5 + spread) for n in range(5)])
    return [((0, 0, 0), [(n, fixed(p)) for n, p in enumerate(points)]) for points in centers]


def check_ranges(tb):
    """Fails when a derived bound passes its format's range or a take() saturates on the worst cases."""
    bound = range_bounds(tb)
    tersoff.SATURATED.clear()
    tersoff.PEAK.clear()
    for center, neighbors in worst_cases():
        tersoff.center_step(center, neighbors, tb)
    print(f"{'value':14s} {'bound':>10s} {'reached':>10s} {'format':>8s} {'range':>10s}")
    failed = False
    for name, (value, frac, width) in bound.items():
        limit = 2.0 ** (width - 1 - frac)
        reached = tersoff.PEAK[name] / (1 << frac) if name in tersoff.PEAK else None
        wrong = value >= limit or (reached is not None and reached > value)
        status = "FAIL" if wrong else "ok"
        failed |= wrong
        shown = f"{reached:10.4f}" if reached is not None else f"{'':10s}"
        print(f"{name:14s} {value:10.4f} {shown} {f'F{frac} {width}':>8s} {limit:10.1f}  {status}")
    centers = len(worst_cases())
    saturated = ", ".join(f"{name} {count}" for name, count in sorted(tersoff.SATURATED.items()))
    print(f"worst cases: {centers} centers, saturated: {saturated or 'none'}")
    return failed or bool(tersoff.SATURATED)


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


def bent_pair(bond, cos):
    """Center at (1, 2, 3) A with a neighbor along x at bond and one at 2.35 A and the given cosine."""
    sin = math.sqrt(1.0 - cos * cos)
    return [(1.0, 2.0, 3.0), (1.0 + bond, 2.0, 3.0), (1.0 + 2.35 * cos, 2.0 + 2.35 * sin, 3.0)]


def configurations():
    rng = random.Random(5)
    cases = []
    cases.append(("lone pair", [(0.0, 0.0, 0.0), (1.30, 1.42, 1.37)], 2))
    cases.append(("lone pair in cutoff", [(0.0, 0.0, 0.0), (1.62, -1.58, 1.66)], 2))
    chain = [(0.0, 0.0, 0.0), (2.35, 0.0, 0.0), (3.12, 2.21, 0.05), (2.25, 3.45, 2.50)]
    cases.append(("triplet chain", [tuple(x + rng.uniform(-0.05, 0.05) for x in p) for p in chain], 4))
    positions, owned = diamond_fragment(rng)
    cases.append(("diamond fragment", positions, owned))

    # A 2.00 A bond at a center whose zeta lies in the first entry of P, where kappa is largest. The
    # bond is on the grid point s = 4 A^2.
    cases.append(("short bond, low zeta", bent_pair(2.0, -1.0 / 3), 1))

    # The same center with a 2.05 A bond, where the model's argument and the exact one lie on either
    # side of a grid point: cos near -0.3125 of G, and t near 1/32 of Q.
    cases.append(("near a G grid point", bent_pair(2.05, -0.3125 + 1e-5), 1))
    cases.append(("near a Q grid point", bent_pair(2.05, -0.294105), 1))
    return cases


# CHECK

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drop-radial", action="store_true",
                        help="leave out the radial force (the check must then fail)")
    parser.add_argument("--narrow-kappa", action="store_true",
                        help="kappa in 18 bits (the check must then fail)")
    args = parser.parse_args()

    if args.narrow_kappa:
        tersoff.KAPPA_W = 18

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

    failed = check_ranges(tb)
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
