Arithmetic and number formats
=============================

Every value in the force datapath is a two's complement integer with a fixed
binary point, and every multiply is one DSP operation. The reference model
(``model/tersoff.py``) performs the same operations in the same order, so its
forces match the RTL's bit for bit.

DSP operation and helpers
-------------------------

The one arithmetic primitive is

    P = C + (D ± A) × B, or P = P_prev + (D ± A) × B

with D and A 25-bit signed (the pre-adder result wraps to 25 bits), B 18-bit
signed, and C and P 48-bit signed. All sums wrap modulo 2^48. Fraction fields are
unsigned and are zero-extended into B.

Three helpers are used throughout:

- ``take(x, sh, w)`` shifts x right arithmetically (floor) by sh and saturates
  the result to w bits signed.
- ``sat(x, w)`` is ``take(x, 0, w)``.
- ``interp(E, f)`` interpolates a table entry E with a 16-bit fraction f as
  ``(E.v << 16) + E.s × f`` (C = E.v << 16, A = E.s, B = {2'b00, f}).

A table entry is 64 bits. E.v = E[63:32] is the signed value, E.s = E[24:0] is
the signed slope, and E[31:25] is ignored. The slope is the next entry's value
minus this entry's value, so it is the change per entry and the derivative of the
piecewise-linear table is exactly E.s divided by the entry step.

Number formats
--------------

A format Fn means value = integer × 2^-n.

================  =====  ======  ======  =========================================
quantity          bits   format  unit    note
================  =====  ======  ======  =========================================
x, y, z           24     F16     A       atom coordinates, ±128 A
d                 25     F16     A       displacement X_j - X_i
dq                18     F14     A       d / 4, saturates at ±8 A
s                 48     F30     A^2     squared distance
fc                18     F16             cutoff function
u                 18     F14     1/A     1/r
e                 18     F16             unit vector
r                 18     F14     A       distance
w1                18     F12     1/A     dfC/dr
av                25     F16     eV      fC fA term (negative)
rsr, asr          25     F14     eV/A    half of dR/dr and dA/dr
cos               18     F16             cosine of the bond angle
g                 18     F16             beta g(cos)
zeta              32     F16             sum of fc g, stored per pair
t                 25     F16             zeta^n
b                 18     F16             bond order
gs                18     F16             G slope, per 1/16 of cos
bp                18     F12             db/dzeta
kappa             25     F14     eV      (1/2) A db/dzeta
kc, kg            25     F14     eV      kappa fC and kappa beta g
alpha             25     F14     eV      kappa fC d(beta g)/dcos
beta              25     F14     eV/A    kappa beta g dfC/dr
au                24     F14     eV/A    alpha / r
rho               25     F14     eV/A    radial force factor
forces            48     F30     eV/A    per axis, wrap modulo 2^48
================  =====  ======  ======  =========================================

Records and beats
-----------------

Atom record (128 bits, in the atom stream and the position cache):

==========  ========  ==================================================
bits        field     note
==========  ========  ==================================================
[23:0]      x         F16, bits [31:24] ignored
[55:32]     y         F16, bits [63:56] ignored
[87:64]     z         F16, bits [95:88] ignored
[99:96]     species   carried, not used by the computation
[111:104]   flags     carried, not used
other                 ignored
==========  ========  ==================================================

Neighbor-list word (39 bits, in the neighbor-list SRAMs):

==========  ========  ==================================================
bits        field     note
==========  ========  ==================================================
[11:0]      n0        atom index, bits [11:10] zero
[23:12]     n1        atom index
[35:24]     n2        atom index
[37:36]     count     valid entries n0 to n(count-1), 0 to 3
[38]        last      last word of this atom's list
==========  ========  ==================================================

Every owned atom has a list of at least one word, in atom order. An atom without
neighbors has one word with count 0 and last set. Words with count 0 may also
appear inside a list. Words after the last owned atom's list are ignored, so a
frame with owned_count 0 still carries at least one list word, which is
ignored. An entry whose index is at least atom_count is dropped by the
distributor and sets the frame error.

Atom stream frame (256-bit beats on ``fabric_clk``):

=======================  ==================================================================
beats                    contents
=======================  ==================================================================
0 (header)               [10:0] atom_count (1 to 1024), [26:16] owned_count (0 to
                         atom_count), [44:32] list_words (1 to 4096), other bits ignored
1 to ceil(atom_count/2)  atom 2b in [127:0], atom 2b+1 in [255:128], the unused half of
                         an odd last beat ignored
next ceil(list_words/6)  word 6b+w in [40w+38:40w] for w = 0 to 5, bit 40w+39, words
                         past list_words and bits [255:240] ignored
=======================  ==================================================================

Atom a is stored in position SRAM a[1], word a[9:2], half a[0]. List word n is
stored in neighbor SRAM n[0] at address n[12:1].

Feed record (128 bits, tile to slice):

==============  ================================================================
kind [127:126]  fields
==============  ================================================================
0 center        [23:0] x, [47:24] y, [71:48] z, [81:72] atom index, [82] last
                (set when the atom has no neighbors)
1 neighbor      same fields, [82] set on the last neighbor of the list
2 table         [6:0] entry, [9:7] table, [73:10] data
3 frame end     [10:0] atom_count
==============  ================================================================

Owned atom a goes to slice a mod 4 (0 sw, 1 nw, 2 se, 3 ne). The records of one
atom are contiguous on one feed, center first and then the neighbors in list
order. Table writes go to all four feeds. Table numbers 0 to 3 are T0 to T3, 4 is
G (entries 0 to 31), and 5 is the parameter register (entry 0 is CUTOFF in
data[15:0]).

Partial record (160 bits, slice to tile) and force-stream beat (256 bits):

===========  ==================================  ==================================
bits         partial record                      force beat
===========  ==================================  ==================================
[47:0]       fx of this slice's centers          fx, sum of the four partials
[95:48]      fy                                  fy
[143:96]     fz                                  fz
[153:144]    atom index                          atom index
[154]        0                                   last beat of the frame
[155]        0                                   frame error
[158:156]    0                                   0
[159]        frame error of this slice           0
[255:160]                                        0
===========  ==================================  ==================================

The force stream carries one beat per atom, atoms 0 to atom_count-1 in order,
halo atoms included. The sums wrap modulo 2^48. The frame error of a beat is the
OR of the four slices' flags and the distributor's flag. A slice's flag is sticky
for the frame and the distributor has read every list before the frame end, so
the error is set on every beat of a frame that has one and clear on every beat of
the next clean frame.

Function tables
---------------

The tables are built by ``model/tables.py`` from the Tersoff Si(C) parameters
(J. Tersoff, Phys. Rev. B 38, 9902 (1988)): A = 1830.8 eV, B = 471.18 eV,
lambda1 = 2.4799 /A, lambda2 = 1.7322 /A, beta = 1.1e-6, n = 0.78734,
c = 100390, d = 16.217, h = -0.59825 and lambda3 = 0. The cutoff is written as
R ± D with R = 2.85 A and D = 0.15 A. The energy of center i is

    E_i = 1/2 Σ_j [ R(s_ij) + b(zeta_ij) A(s_ij) ]

with R = fC A exp(-lambda1 r) and A = -fC B exp(-lambda2 r), so the A table holds
the negative attractive term.

======  ========  =================  =============  ======  =======================
table   entries   function           grid           value   note
======  ========  =================  =============  ======  =======================
T0      0-63      C(s) = fC          s = 0.25 i     F16     zero from s = 9 A^2
T0      64-127    U(s) = 1/r         s = 0.25 i     F14     entry 0 clamped to 131071
T1      0-63      R(s) = fC fR       s = 0.25 i     F16     entry 0 limited, see below
T1      64-127    A(s) = -fC fA      s = 0.25 i     F16     entry 0 limited to -256 eV
T2      0-127     P(zeta) = zeta^n   zeta = i/32    F16
T3      0-127     Q(t)               t = i/32       F16     Q = (1+t)^(-1/(2n))
G       0-31      beta g(cos)        cos = -1+i/16  F16     in registers, slope 18 bits
CUTOFF  1         (R+D)^2 = 9 A^2                   F12     0x9000
======  ========  =================  =============  ======  =======================

Each value is the function at the entry's grid point, rounded to nearest and
clamped to the width of the result that reads it (18 bits for C, U, Q and G, 25
bits for A and P, 32 bits for R). The slope of the last entry uses the function
at the next grid point (s = 16, zeta = 4, t = 4, cos = 1). Then, working down
from the top entry, each value is pulled to within 2^24-1 of the next one, so
every slope fits its 25-bit field and the table stays continuous. This changes
only R at s = 0 (1830.8 eV becomes 785.8 eV). All these clamps sit below
r = 0.5 A, which no Si configuration reaches.

The slope of a G entry is saturated to 18 bits when it is written, because it
enters the B port in step F4. The Si table's largest is 2019.

Folding beta into G makes zeta already scaled, so b = Q(P(zeta)) needs no further
multiply. P needs no clamp near zeta = 0 even though its derivative is unbounded
there, because a slope is a difference over one entry. The largest, entry 0, is
4280 in F16 and passes the 18-bit saturation of step B5 unchanged.

Pair step
---------

The pair unit runs these steps for each neighbor record j of center i, with a
standing for each of the axes x, y and z.

=====  ==================================================  ============================
step   operation                                           DSP operands
=====  ==================================================  ============================
P1     d[a] = X_j[a] - X_i[a]                              pre-adder, 25 bits
P2     dq[a] = take(d[a], 2, 18), far if any saturates
P3     s = Σ d[a] dq[a]                                    A = d, B = dq, accumulate
P4     kept = !far and s < 2^34 and s[33:18] < CUTOFF
P5     ti = s[33:28], tf = s[27:12]
P6     C = T0[ti], U = T0[64+ti], Rt = T1[ti],             two reads of each SRAM
       At = T1[64+ti]
P7     fc = take(interp(C, tf), 16, 18)
P8     u = take(interp(U, tf), 16, 18)
P9     av = take(interp(At, tf), 16, 25)
P10    e[a] = take(d[a] u, 14, 18)                         A = d, B = u
P11    sa = take(s, 12, 25)
P12    r = take(sa u, 18, 18)                              A = sa, B = u
P13    w1 = take(C.s r, 15, 18)                            A = C.s, B = r
P14    rsr = take(Rt.s r, 14, 25)                          A = Rt.s, B = r
P15    asr = take(At.s r, 14, 25)                          A = At.s, B = r
=====  ==================================================  ============================

A dropped pair leaves no trace. Kept pairs are numbered j = 0 to m-1 in arrival
order. A kept pair beyond MAXN = 6 is dropped and sets the frame error. The pair
vector {w1, fc, u, ez, ey, ex} (six 18-bit fields, ex in [17:0] to w1 in
[107:90]) is stored with av, rsr and asr.

Note that far is implied by the s test for any pair of 24-bit coordinates, so it
never decides alone. Because dq is floored, s of the pair i-j can exceed s of j-i
by up to Σ|d[a]| in F30, and within about 2^-11 A^2 of the cutoff a pair can be
kept from one side only.

The C slope carries dC/ds per 0.25 A^2. Since dC/dr = 2r dC/ds, the product
C.s × r shifted by 15 is dfC/dr in F12. The shift of 14 in P14 and P15 gives
half of dR/dr and dA/dr, which is the factor 1/2 of the energy.

Zeta pass
---------

For each ordered pair (j, k) of kept neighbors with j ≠ k:

=====  ==================================================  ============================
step   operation                                           DSP operands
=====  ==================================================  ============================
Z1     cos = take(Σ e_j[a] e_k[a], 16, 18)                 A = e_j, B = e_k, accumulate
Z2     c' = clamp(cos + 65536, 0, 131071),
       gi = c'[16:12], gf = {c'[11:0], 4'b0000}
Z3     g = take(interp(G[gi], gf), 16, 18)
Z4     zacc_j += fc_k g                                    A = fc_k, B = g, exact 48 bits
=====  ==================================================  ============================

zeta_j = take(zacc_j, 16, 32) is stored in F16. A center with one kept neighbor
has zeta_0 = 0.

Bond order and radial term
--------------------------

For each kept pair j:

=====  ==================================================  ============================
step   operation                                           DSP operands
=====  ==================================================  ============================
B1     z = clamp(zeta_j, 0, 2^18-1), zi = z[17:11],
       zf = {z[10:0], 5'b0}
B2     t = take(interp(T2[zi], zf), 16, 25)
B3     tc = clamp(t, 0, 2^18-1), ti3 = tc[17:11],
       tf3 = {tc[10:0], 5'b0}
B4     b = take(interp(T3[ti3], tf3), 16, 18)
B5     bp = take(T3[ti3].s × sat(T2[zi].s, 18), 10, 18)    A = T3.s, B = sat18(T2.s)
B6     kappa = take(av bp, 15, 25)                         A = av, B = bp
B7     rho = take((rsr << 16) + asr b, 16, 25)             C = rsr << 16, A = asr, B = b
B8     rad[a] = rho e_j[a]                                 A = rho, B = e_j, full F30
=====  ==================================================  ============================

The radial force is applied as F_j -= rad and F_i += rad. This is the two-body
part of the Tersoff force, rho = (1/2)(dR/dr + b dA/dr) along the bond, and it is
computed for every kept pair whether or not the center has triplets. A pair of
atoms with no other neighbors (m = 1, so b = Q(P(0)) = 1) therefore gets equal
and opposite forces from this step alone. It costs one bond-order evaluation per
pair, which the bond-order unit performs anyway for kappa, and one force-bank
contribution per pair. The pair_only test case and the lone-pair configurations
of the gradient check cover it.

Force pass
----------

For each ordered pair (j, k) of kept neighbors with j ≠ k:

=====  ==================================================  ============================
step   operation                                           DSP operands
=====  ==================================================  ============================
F1     cos, gi, gf as in Z1 and Z2
F2     g and gs = G[gi].s as in Z3
F3     kc = take(kappa_j fc_k, 16, 25)                     A = kappa_j, B = fc_k
F4     alpha = take(kc gs, 12, 25)                         A = kc, B = gs
F5     kg = take(kappa_j g, 16, 25)                        A = kappa_j, B = g
       beta = take(kg w1_k, 12, 25)                        A = kg, B = w1_k
F6     au_j = take(alpha u_j, 14, 24),                     A = alpha, B = u
       au_k = take(alpha u_k, 14, 24)
F7     tj[a] = take((e_k[a] << 16) - cos e_j[a], 16, 18)   C = e_k << 16, A = cos,
                                                           B = e_j, subtract
F8     tk[a] = take((e_j[a] << 16) - cos e_k[a], 16, 18)   likewise
F9     fj[a] = au_j tj[a]                                  A = au_j, B = tj, full F30
F10    fk[a] = beta e_k[a] + au_k tk[a]                    two products, 48-bit sum
=====  ==================================================  ============================

The forces are F_j -= fj, F_k -= fk and F_i += fj + fk. Per center the slice adds
the final vector of the center and of each kept neighbor into the force banks
(48-bit wrap). The center's vector equals the negated sum of its neighbors'
vectors exactly, and every sum wraps, so the order of the additions is free.

Ranges
------

No step of the force datapath saturates for bonds of 0.5 A and longer (s from
0.25 A^2, entry 1 onward of the s tables), where the tables place every clamp.
The bound of each value below is the product of the bounds that feed it, plus
the floor of its own step, for up to MAXN kept neighbors and any zeta up to its
clamp. It takes every factor at its largest at once, so it is safe, and for the
triplet terms well above what a configuration reaches. Kappa is largest on a
short bond at a center whose zeta lies in the first entry of P, such as an atom
with two or three neighbors at a surface or a defect. There ``|av|`` reaches
198.2 eV (A at s = 0.25 A^2) and ``|db/dzeta|`` reaches 1.294 (the first slopes
of P and Q). The r in rsr, asr and w1 is the top of its s entry, raised by the
largest relative error of the U table (4.5 %).

The reached column is the largest magnitude on the worst cases of the range
check below.

==============  ========  ========  ========  ========  ====================
value           bound     reached   format    range     unit
==============  ========  ========  ========  ========  ====================
av              198.17    198.17    F16, 25   256       eV
rsr             629.3     534.0     F14, 25   1024      eV/A
asr             176.7     149.9     F14, 25   1024      eV/A
w1              5.47      5.19      F12, 18   32        1/A
u               2.000     2.000     F14, 18   8         1/A
e               1.046     1.045     F16, 18   2
cos             1.093     1.093     F16, 18   2
g               0.405     0.405     F16, 18   2
zeta            2.027     2.027     F16, 32   32768
bp              1.294     1.294     F12, 18   32
kappa           128.23    128.21    F14, 25   1024      eV
kc              128.23    128.21    F14, 25   1024      eV
kg              52.00     51.98     F14, 25   1024      eV
alpha           63.21     17.33     F14, 25   1024      eV
beta            284.3     158.7     F14, 25   1024      eV/A
au              126.4     34.7      F14, 24   512       eV/A
au_1 + au_2     252.8               F14, 25   1024      eV/A, pre-adder
rho             806.0     455.0     F14, 25   1024      eV/A
tj, tk          1.046     1.045     F16, 18   2
neighbor sum    1343                F30, 48   131072    eV/A
==============  ========  ========  ========  ========  ====================

au has 24 bits so that the sum of two au values, which the slice forms in the
pre-adder for the two ordered triplets of a pair of neighbors, cannot wrap even
when both saturate. The neighbor sum is the largest contribution of one
triplet and the radial step to one neighbor, rho + beta + 2 au. Below 0.5 A the
steps saturate where their bound is passed, the cosine and the t vectors first
because the U table is clamped there.

``model/check_gradient.py`` derives these bounds from the tables it loads and
fails when a bound reaches its format's range or a reached value passes its
bound. It also fails when a take() saturates or a DSP sum wraps on its 3,675
worst-case centers: a bond of 0.5 to 1.0 A alone, with a second neighbor at
every grid angle of G and 0.03 past it, at distances from 0.5 A through the
cutoff shell, and in clusters of MAXN neighbors along the bond, at -1/3 and at
h. With ``--narrow-kappa`` kappa has its former 18 bits, and the check fails
(kappa saturates 4,867 times on the worst cases, and the short-bond case below
is off by 29 times its bound).

Accuracy
--------

The forces are the gradient of the tabulated energy, in which fC, R and A are the
piecewise-linear tables in s, beta g is the table in cos, and b is the composition
of the Q and P tables. ``model/check_gradient.py`` evaluates that energy in
floating point and compares the integer forces with central differences (step
2^-20 A) on a lone pair at 2.35 A, a lone pair in the cutoff shell, a four-atom
chain with one bond in the cutoff shell, a 17-atom jittered diamond fragment
with five centers and one stretched bond, and three centers with two neighbors.
The first of these has a 2.00 A bond, on the grid point s = 4 A^2, and a 2.35 A
bond at cos = -1/3, so its zeta (0.011) lies in the first entry of P. The other
two have a 2.05 A bond and place cos just past the G grid point -0.3125 and t
just past the Q grid point 1/32, where the model's rounded argument lies on the
other side.

Each table is read at the model's rounded argument. Within a segment the slope
is the same, but where the exact argument lies within the rounding of a grid
point, the model can use the slope of the other segment. At a grid point itself
the central difference gives the mean of the two slopes. The bound therefore has
a term for every grid point of s, G, P and Q in reach.

The bound is summed per atom and force component from the terms of every pair
and triplet that touch it. Every quantity in it is a value of the model for that
atom's centers, or follows from the coordinates and the tables. For pair j of
center i:

- r_j is the exact distance, ``du_j = |u_j r_j - 1|`` the U table's relative
  error, and ``de_j = du_j + 2^-16`` the error of a unit vector component.
- ``ds_j = 3 × 2^-16 Σ|d[a]| + 2^-18`` is the error of s, from the floor of dq
  and the bits below tf. ``dc_jk = du_j + du_k + 5 × 2^-16`` is the error of cos.
- For a table T read at x with error dx, T'(x, dx) is the largest slope
  magnitude of the segments within dx of x, and ΔT(x, dx) is the change of slope
  at the grid point nearest x when that lies within dx of x, and 0 otherwise.
  Slopes are per unit of the argument, and the G slope is written gs_jk.
- The errors of zeta, t and b, with z and t the clamped arguments of steps B1
  and B3, and of kappa::

    dzeta_j = 2^-16 + Σ_k [|g_jk| (2^-16 + C'(s_k, ds_k) ds_k)
                           + fc_k (2^-16 + G'(cos_jk, dc_jk) dc_jk)]
    dt_j = P'(z_j, dzeta_j) dzeta_j + 2^-16
    db_j = Q'(t_j, dt_j) dt_j + 2^-16
    dkappa_j = |av_j| / 2 × (2^-12 + |ΔP(z_j, dzeta_j)| Q' + |ΔQ(t_j, dt_j)| P')
               + P' Q' / 2 × (A'(s_j, ds_j) ds_j + 2^-16) + 2^-14

The radial term of pair j, added to atoms i and j::

    |asr_j| db_j + |rho_j| (2 du_j + 2^-16) + r_j |ΔR(s_j, ds_j) + b_j ΔA(s_j, ds_j)| + 3 × 2^-14

The triplet term of (j, k), added to atoms i, j and k, with ``κ = |kappa_j|``
and ``U = u_j + u_k``::

    dkappa_j (fc_k |gs_jk| U + |g_jk w1_k|)
    + |ΔG(cos_jk, dc_jk)| κ fc_k U
    + 2 r_k |ΔC(s_k, ds_k)| κ |g_jk|
    + κ |w1_k| (2^-16 + G'(cos_jk, dc_jk) dc_jk)
    + κ |gs_jk| U (2^-16 + C'(s_k, ds_k) ds_k)
    + κ fc_k |gs_jk| (u_j (du_j + dt_jk) + u_k (du_k + dt_jk))
    + κ |g_jk w1_k| (de_k + du_k)
    + 2^-14 ((|gs_jk| + 1) U + |w1_k| + 3)

with ``dt_jk = de_j + de_k + dc_jk + 2^-16`` the error of a t vector component. The
lines are, in order: kappa, with the slope change of P or Q at a grid point; the
slope change of G in alpha; the slope change of C in w1; g in kg; fc in kc; u
and the t vectors; e_k and r in beta; and the floors of kc, alpha, au, kg and
beta.

The check runs in about a second. A run on the present model and tables gives:

======================  ============  ==========  ===========
case                    worst error   largest     error/bound
                        eV/A          force eV/A
======================  ============  ==========  ===========
lone pair               2.1e-5        0.44        0.019
lone pair in cutoff     1.4e-4        6.10        0.077
triplet chain           2.2e-4        8.64        0.054
diamond fragment        2.0e-3        5.71        0.080
short bond, low zeta    0.610         3.40        0.499
near a G grid point     0.163         2.89        0.636
near a Q grid point     0.040         2.92        0.602
======================  ============  ==========  ===========

The error of the short-bond case is the s grid point, where the model takes the
upper segment and the central difference the mean (half of 1.22 eV/A). Without
the grid-point terms the last three cases fail by 295, 54 and 12 times the
bound. With ``--drop-radial`` the radial step is left out and the check must
fail. It does, by 11 to 3,300 times the bound.

Both bond-order tables cover [0, 4) in steps of 1/32, and G is held in F16. With
beta folded into G, beta g is at most 0.405, so zeta stays below 2.03 with five
other neighbors, and a tetrahedral atom's zeta (about 0.034) spans its first two
entries. A coarser grid over [0, 64) with g in F10 put the whole Si range of zeta
into the first four entries and made the F10 floor of g the largest rounding of
the datapath. With the present grid the remaining differences from the analytic
potential come from the s grid (0.25 A^2), the cos grid (1/16) and the chord of
zeta^n over its first entry. They limit how closely the tabulated energy follows
the analytic potential, not how exactly the hardware follows the tabulated energy.

Test vectors
------------

``model/make_cases.py`` writes the testbench vectors into ``tests/cases/``, and
``tests/cases/README.rst`` lists the cases and the file formats. Table writes in
``tables.hex`` are 74-bit words {table[2:0], entry[6:0], data[63:0]}.
``python3 model/make_cases.py --check`` regenerates every case into a temporary
folder and fails on any difference from the committed files.
