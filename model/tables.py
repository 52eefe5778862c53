#!/usr/bin/env python3
"""Function tables of the force slice, built from the Tersoff Si(C) parameters.

J. Tersoff, Phys. Rev. B 38, 9902 (1988), silicon parameters of the Si(C) set,
with the cutoff written as R +/- D. The energy of center i is
E_i = 1/2 sum_j fC(r)[fR(r) - b fA(r)], so the A table holds -fC fA.
"""

import math

# SI(C) PARAMETERS
A_REP = 1830.8          # eV
B_ATT = 471.18          # eV
LAMBDA1 = 2.4799        # 1/A
LAMBDA2 = 1.7322        # 1/A
BETA = 1.1e-6
N_EXP = 0.78734
C_ANG = 100390.0
D_ANG = 16.217
H_ANG = -0.59825
R_CUT = 2.85            # A
D_CUT = 0.15            # A

# TABLE GRIDS
S_STEP = 0.25           # A^2 per entry of T0 and T1
Z_STEP = 1.0 / 32.0     # per entry of T2 (zeta) and T3 (t)
COS_STEP = 1.0 / 16.0   # per entry of G
CUTOFF = 0x9000         # (R + D)^2 = 9 A^2 in F12

TABLE_G = 4
TABLE_PARAM = 5

SLOPE_MAX = (1 << 24) - 1


def f_cut(r):
    if r < R_CUT - D_CUT:
        return 1.0
    if r > R_CUT + D_CUT:
        return 0.0
    return 0.5 - 0.5 * math.sin(0.5 * math.pi * (r - R_CUT) / D_CUT)


def f_rep(r):
    return f_cut(r) * A_REP * math.exp(-LAMBDA1 * r)


def f_att(r):
    return -f_cut(r) * B_ATT * math.exp(-LAMBDA2 * r)


def inverse_distance(s):
    return math.inf if s == 0.0 else 1.0 / math.sqrt(s)


def angular(cos_theta):
    c2 = C_ANG * C_ANG
    d2 = D_ANG * D_ANG
    h = H_ANG - cos_theta
    return BETA * (1.0 + c2 / d2 - c2 / (d2 + h * h))


def power(zeta):
    return zeta ** N_EXP


def exponent(t):
    return (1.0 + t) ** (-0.5 / N_EXP)


def fixed(x, frac, width):
    """Round to nearest at the given scale and clamp to a signed width."""
    top = (1 << (width - 1)) - 1
    if x == math.inf:
        return top
    return max(-top - 1, min(top, int(math.floor(x * (1 << frac) + 0.5))))


def segment(function, start, step, count, frac, width):
    """Values at count grid points plus the point after the last one.

    The values are clamped to the width of the result that reads them. Working
    down from the top, each value is then pulled to within a 25-bit slope of the
    next one, so the piecewise-linear function stays continuous.
    """
    values = [fixed(function(start + i * step), frac, width) for i in range(count + 1)]
    for i in range(count - 1, -1, -1):
        values[i] = max(values[i + 1] - SLOPE_MAX, min(values[i + 1] + SLOPE_MAX, values[i]))
    return values


def entry(value, slope):
    return ((value & 0xFFFFFFFF) << 32) | (slope & 0x1FFFFFF)


def entries(values):
    return [entry(values[i], values[i + 1] - values[i]) for i in range(len(values) - 1)]


def build():
    """Table contents as 64-bit entries: {'T0'..'T3': 128, 'G': 32, 'CUTOFF': int}."""
    cut = segment(lambda s: f_cut(math.sqrt(s)), 0.0, S_STEP, 64, 16, 18)
    inv = segment(inverse_distance, 0.0, S_STEP, 64, 14, 18)
    rep = segment(lambda s: f_rep(math.sqrt(s)), 0.0, S_STEP, 64, 16, 32)
    att = segment(lambda s: f_att(math.sqrt(s)), 0.0, S_STEP, 64, 16, 25)
    pwr = segment(power, 0.0, Z_STEP, 128, 16, 25)
    exp = segment(exponent, 0.0, Z_STEP, 128, 16, 18)
    ang = segment(angular, -1.0, COS_STEP, 32, 16, 18)
    return {
        "T0": entries(cut) + entries(inv),
        "T1": entries(rep) + entries(att),
        "T2": entries(pwr),
        "T3": entries(exp),
        "G": entries(ang),
        "CUTOFF": CUTOFF,
    }


def writes(tables):
    """Table writes in load order as (table, entry, data)."""
    out = []
    for number, name in enumerate(("T0", "T1", "T2", "T3")):
        out += [(number, index, data) for index, data in enumerate(tables[name])]
    out += [(TABLE_G, index, data) for index, data in enumerate(tables["G"])]
    out.append((TABLE_PARAM, 0, tables["CUTOFF"]))
    return out


if __name__ == "__main__":
    built = build()
    for name in ("T0", "T1", "T2", "T3", "G"):
        for index, data in enumerate(built[name]):
            print(f"{name} {index:3d} {data:016x}")
    print(f"CUTOFF {built['CUTOFF']:04x}")
