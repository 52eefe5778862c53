import collections

MAXN = 6
SLICES = 4
MASK48 = (1 << 48) - 1

# WIDTHS OF THE FORCE TERMS
BP_W = 18
KAPPA_W = 25
KC_W = 25
ALPHA_W = 25
KG_W = 25
BETA_W = 25
AU_W = 24
RHO_W = 25

# Saturations of take() and wraps of mac() by step name, and the largest magnitude before each
# take() saturates, for the range check.
SATURATED = collections.Counter()
PEAK = collections.Counter()

KIND_CENTER = 0
KIND_NEIGHBOR = 1
KIND_TABLE = 2
KIND_END = 3


# FIELD HELPERS

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


# ARITHMETIC

def take(x, sh, w, name="take"):
    y = x >> sh
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    PEAK[name] = max(PEAK[name], abs(y))
    if not low <= y <= high:
        SATURATED[name] += 1
    return low if y < low else high if y > high else y


def sat(x, w, name="sat"):
    return take(x, 0, w, name)


def mac(a, b, c=0, d=0, subtract=False):
    """P = C + (D +/- A) * B with the DSP operation's widths."""
    assert fits(a, 25) and fits(d, 25) and fits(b, 18) and fits(c, 48)
    pre = d - a if subtract else d + a
    if not fits(pre, 25) or not fits(c + signed(pre, 25) * b, 48):
        SATURATED["mac wrap"] += 1
    pre = signed(pre, 25)
    return signed(c + pre * b, 48)


def entry_value(e):
    return signed(e >> 32, 32)


def entry_slope(e):
    return signed(e, 25)


def interp(e, f):
    return mac(entry_slope(e), f, c=entry_value(e) << 16)


def clamp(x, low, high):
    return low if x < low else high if x > high else x


# PAIR STEP

class Pair:
    __slots__ = ("atom", "e", "fc", "u", "w1", "av", "rsr", "asr")


def pair_step(xi, xj, tables, atom=None):
    """Returns the kept pair, or None when the pair is dropped."""
    d = [signed(xj[a] - xi[a], 25) for a in range(3)]
    dq = [take(d[a], 2, 18, "dq") for a in range(3)]
    far = any(dq[a] != d[a] >> 2 for a in range(3))
    s = 0
    for a in range(3):
        s = mac(d[a], dq[a], c=s)
    if far or s >= 1 << 34 or field(s, 18, 16) >= tables["CUTOFF"]:
        return None

    ti = field(s, 28, 6)
    tf = field(s, 12, 16)
    c_entry = tables["T0"][ti]
    u_entry = tables["T0"][64 + ti]
    r_entry = tables["T1"][ti]
    a_entry = tables["T1"][64 + ti]
    p = Pair()
    p.atom = atom
    p.fc = take(interp(c_entry, tf), 16, 18, "fc")
    p.u = take(interp(u_entry, tf), 16, 18, "u")
    p.av = take(interp(a_entry, tf), 16, 25, "av")
    p.e = [take(mac(d[a], p.u), 14, 18, "e") for a in range(3)]
    sa = take(s, 12, 25, "sa")
    r = take(mac(sa, p.u), 18, 18, "r")
    p.w1 = take(mac(entry_slope(c_entry), r), 15, 18, "w1")
    p.rsr = take(mac(entry_slope(r_entry), r), 14, 25, "rsr")
    p.asr = take(mac(entry_slope(a_entry), r), 14, 25, "asr")
    return p


# TRIPLET STEPS

def cosine(pj, pk):
    acc = 0
    for a in range(3):
        acc = mac(pj.e[a], pk.e[a], c=acc)
    return take(acc, 16, 18, "cos")


def angular_index(cos):
    shifted = clamp(cos + 65536, 0, 131071)
    return field(shifted, 12, 5), field(shifted, 0, 12) << 4


def angular(tables, gi, gf):
    """Value and slope of the angular table, whose slopes are held in 18 bits."""
    entry = tables["G"][gi]
    gs = sat(entry_slope(entry), 18, "gs")
    return take(mac(gs, gf, c=entry_value(entry) << 16), 16, 18, "g"), gs


def zeta_pass(pairs, tables):
    zetas = []
    for j, pj in enumerate(pairs):
        acc = 0
        for k, pk in enumerate(pairs):
            if k == j:
                continue
            g, _ = angular(tables, *angular_index(cosine(pj, pk)))
            acc = mac(pk.fc, g, c=acc)
        zetas.append(take(acc, 16, 32, "zeta"))
    return zetas


def bond_order(p, zeta, tables):
    """Returns (kappa, radial vector) of one kept pair."""
    z = clamp(zeta, 0, (1 << 18) - 1)
    zi = field(z, 11, 7)
    zf = field(z, 0, 11) << 5
    t = take(interp(tables["T2"][zi], zf), 16, 25, "t")
    tc = clamp(t, 0, (1 << 18) - 1)
    ti3 = field(tc, 11, 7)
    tf3 = field(tc, 0, 11) << 5
    b = take(interp(tables["T3"][ti3], tf3), 16, 18, "b")
    ps = sat(entry_slope(tables["T2"][zi]), 18, "P slope")
    bp = take(mac(entry_slope(tables["T3"][ti3]), ps), 10, BP_W, "bp")
    kappa = take(mac(p.av, bp), 15, KAPPA_W, "kappa")
    rho = take(mac(p.asr, b, c=p.rsr << 16), 16, RHO_W, "rho")
    rad = [mac(rho, p.e[a]) for a in range(3)]
    return kappa, rad


def force_triplet(pj, pk, kappa, tables):
    """Returns (fj, fk) of the ordered pair (j, k)."""
    cos = cosine(pj, pk)
    g, gs = angular(tables, *angular_index(cos))
    kc = take(mac(kappa, pk.fc), 16, KC_W, "kc")
    alpha = take(mac(kc, gs), 12, ALPHA_W, "alpha")
    kg = take(mac(kappa, g), 16, KG_W, "kg")
    beta = take(mac(kg, pk.w1), 12, BETA_W, "beta")
    au_j = take(mac(alpha, pj.u), 14, AU_W, "au")
    au_k = take(mac(alpha, pk.u), 14, AU_W, "au")
    fj = []
    fk = []
    for a in range(3):
        tj = take(mac(cos, pj.e[a], c=pk.e[a] << 16, subtract=True), 16, 18, "t vector")
        tk = take(mac(cos, pk.e[a], c=pj.e[a] << 16, subtract=True), 16, 18, "t vector")
        fj.append(mac(au_j, tj))
        fk.append(mac(au_k, tk, c=mac(beta, pk.e[a])))
    return fj, fk


def add(vector, other, sign=1):
    for a in range(3):
        vector[a] = signed(vector[a] + sign * other[a], 48)


def center_step(xi, neighbors, tables):
    """One center. neighbors: [(atom, (x, y, z))] in list order.

    Returns (vectors, error): the force vectors [fx, fy, fz] of the center
    (first) and of each kept neighbor, as (atom, vector), and the MAXN error.
    """
    pairs = []
    error = False
    for atom, xj in neighbors:
        p = pair_step(xi, xj, tables, atom)
        if p is None:
            continue
        if len(pairs) == MAXN:
            error = True
            continue
        pairs.append(p)

    zetas = zeta_pass(pairs, tables)
    kappas = []
    center = [0, 0, 0]
    forces = [[0, 0, 0] for _ in pairs]
    for j, p in enumerate(pairs):
        kappa, rad = bond_order(p, zetas[j], tables)
        kappas.append(kappa)
        add(forces[j], rad, -1)
        add(center, rad)

    for j, pj in enumerate(pairs):
        for k, pk in enumerate(pairs):
            if k == j:
                continue
            fj, fk = force_triplet(pj, pk, kappas[j], tables)
            add(forces[j], fj, -1)
            add(forces[k], fk, -1)
            add(center, fj)
            add(center, fk)

    return [(p.atom, forces[j]) for j, p in enumerate(pairs)], center, error


# RECORD FORMATS

def atom_record(x, y, z, species=0, flags=0):
    return ((x & 0xFFFFFF) | (y & 0xFFFFFF) << 32 | (z & 0xFFFFFF) << 64
            | (species & 0xF) << 96 | (flags & 0xFF) << 104)


def atom_position(record):
    return tuple(signed(field(record, 32 * a, 24), 24) for a in range(3))


def list_words(lists):
    """Neighbor-list words of the owned atoms' lists, in atom order."""
    words = []
    for entries in lists:
        chunks = [entries[i:i + 3] for i in range(0, len(entries), 3)] or [[]]
        for n, chunk in enumerate(chunks):
            word = len(chunk) << 36 | int(n == len(chunks) - 1) << 38
            for w, index in enumerate(chunk):
                assert 0 <= index < 1024
                word |= index << (12 * w)
            words.append(word)
    return words


def list_entries(word):
    return [field(word, 12 * w, 12) for w in range(field(word, 36, 2))]


def atom_stream(records, owned_count, words):
    """Beats of one frame: header, atom records, list words."""
    atom_count = len(records)
    assert 1 <= atom_count <= 1024 and 0 <= owned_count <= atom_count and 1 <= len(words) <= 4096
    beats = [atom_count | owned_count << 16 | len(words) << 32]
    for b in range(0, atom_count, 2):
        pair = records[b:b + 2]
        beats.append(pair[0] | (pair[1] << 128 if len(pair) > 1 else 0))
    for b in range(0, len(words), 6):
        beat = 0
        for w, word in enumerate(words[b:b + 6]):
            beat |= word << (40 * w)
        beats.append(beat)
    return beats


def parse_stream(beats):
    """Splits a stream into frames of (atom records, owned_count, list words)."""
    frames = []
    position = 0
    while position < len(beats):
        header = beats[position]
        atom_count = field(header, 0, 11)
        owned_count = field(header, 16, 11)
        word_count = field(header, 32, 13)
        position += 1
        records = []
        for b in range((atom_count + 1) // 2):
            records.append(field(beats[position + b], 0, 128))
            records.append(field(beats[position + b], 128, 128))
        position += (atom_count + 1) // 2
        words = []
        for b in range((word_count + 5) // 6):
            words += [field(beats[position + b], 40 * w, 39) for w in range(6)]
        position += (word_count + 5) // 6
        frames.append((records[:atom_count], owned_count, words[:word_count]))
    return frames


def feed_atom(kind, position, index, last):
    x, y, z = position
    return (kind << 126 | (x & 0xFFFFFF) | (y & 0xFFFFFF) << 24 | (z & 0xFFFFFF) << 48
            | index << 72 | int(last) << 82)


def feed_table(table, entry, data):
    return KIND_TABLE << 126 | entry | table << 7 | data << 10


def feed_end(atom_count):
    return KIND_END << 126 | atom_count


def partial_record(atom, vector, error):
    return (vector[0] & MASK48 | (vector[1] & MASK48) << 48 | (vector[2] & MASK48) << 96
            | atom << 144 | int(error) << 159)


def force_beat(atom, vector, last, error):
    return (vector[0] & MASK48 | (vector[1] & MASK48) << 48 | (vector[2] & MASK48) << 96
            | atom << 144 | int(last) << 154 | int(error) << 155)


# DISTRIBUTOR

def distribute(records, owned_count, words):
    """Feed records of one frame for each slice, and the distributor's error flag."""
    atom_count = len(records)
    feeds = [[] for _ in range(SLICES)]
    error = False
    position = 0
    for atom in range(owned_count):
        neighbors = []
        while True:
            word = words[position]
            position += 1
            for index in list_entries(word):
                if index >= atom_count:
                    error = True
                else:
                    neighbors.append(index)
            if field(word, 38, 1):
                break
        feed = feeds[atom % SLICES]
        feed.append(feed_atom(KIND_CENTER, atom_position(records[atom]), atom, not neighbors))
        for n, index in enumerate(neighbors):
            feed.append(feed_atom(KIND_NEIGHBOR, atom_position(records[index]), index,
                                  n == len(neighbors) - 1))
    for feed in feeds:
        feed.append(feed_end(atom_count))
    return feeds, error


# SLICE

class ForceSlice:
    def __init__(self):
        self.tables = {"T0": [0] * 128, "T1": [0] * 128, "T2": [0] * 128, "T3": [0] * 128,
                       "G": [0] * 32, "CUTOFF": 0}
        self.banks = [[0, 0, 0] for _ in range(1024)]
        self.error = False
        self.center = None
        self.neighbors = []

    def feed(self, record):
        """Takes one feed record, returns the partial records it releases."""
        kind = field(record, 126, 2)
        if kind == KIND_TABLE:
            entry = field(record, 0, 7)
            table = field(record, 7, 3)
            data = field(record, 10, 64)
            if table < 4:
                self.tables[f"T{table}"][entry] = data
            elif table == 4:
                self.tables["G"][entry & 31] = data
            elif table == 5 and entry == 0:
                self.tables["CUTOFF"] = data & 0xFFFF
            return []
        if kind == KIND_END:
            atom_count = field(record, 0, 11)
            partials = [partial_record(atom, self.banks[atom], self.error) for atom in range(atom_count)]
            for atom in range(atom_count):
                self.banks[atom] = [0, 0, 0]
            self.error = False
            return partials

        position = tuple(signed(field(record, 24 * a, 24), 24) for a in range(3))
        index = field(record, 72, 10)
        last = field(record, 82, 1)
        if kind == KIND_CENTER:
            self.center = (index, position)
            self.neighbors = []
        else:
            self.neighbors.append((index, position))
        if last:
            self.compute()
        return []

    def compute(self):
        atom, position = self.center
        vectors, center, error = center_step(position, self.neighbors, self.tables)
        self.error |= error
        add(self.banks[atom], center)
        for neighbor, vector in vectors:
            add(self.banks[neighbor], vector)


# TILE

def reduce_partials(partials, error):
    """Force beats from the four slices' partial records of one frame."""
    beats = []
    atom_count = len(partials[0])
    for atom in range(atom_count):
        vector = [0, 0, 0]
        flag = error
        for s in range(SLICES):
            record = partials[s][atom]
            assert field(record, 144, 10) == atom
            add(vector, [signed(field(record, 48 * a, 48), 48) for a in range(3)])
            flag |= bool(field(record, 159, 1))
        beats.append(force_beat(atom, vector, atom == atom_count - 1, flag))
    return beats


class Tile:
    def __init__(self):
        self.slices = [ForceSlice() for _ in range(SLICES)]
        self.feeds = [[] for _ in range(SLICES)]
        self.partials = [[] for _ in range(SLICES)]

    def table_write(self, table, entry, data):
        record = feed_table(table, entry, data)
        for s in range(SLICES):
            self.feeds[s].append(record)
            self.slices[s].feed(record)

    def frame(self, records, owned_count, words):
        feeds, error = distribute(records, owned_count, words)
        partials = []
        for s in range(SLICES):
            self.feeds[s] += feeds[s]
            out = []
            for record in feeds[s]:
                out += self.slices[s].feed(record)
            self.partials[s] += out
            partials.append(out)
        return reduce_partials(partials, error)

    def stream(self, beats):
        out = []
        for records, owned_count, words in parse_stream(beats):
            out += self.frame(records, owned_count, words)
        return out


def force_vector(beat):
    return [signed(field(beat, 48 * a, 48), 48) for a in range(3)]
