# ============================================================================
# fg_model.py
# Bit-exact reference model of the force gather
# ============================================================================

GRID_X = 32
GRID_Y = 32
GRID_Z = 16
POINTS = GRID_X * GRID_Y * GRID_Z
ROWS = POINTS // 4
PARTITIONS = 8

REG_ID = 0x00
REG_CONFIG = 0x01
REG_STATUS = 0x02
REG_ERR_COUNT = 0x03
REG_ERR_TAG = 0x04
REG_ERR_CLEAR = 0x05
ID_VALUE = 0x4B46

OP_READ = 0
OP_WRITE = 1


# ----------------------------------------------------------------------------
# Fixed-point arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def parity_bad(word):
    return bin(word).count("1") & 1


def with_parity(word63):
    word63 &= (1 << 63) - 1
    return word63 | (parity_bad(word63) << 63)


def make_word(ex, ey, ez):
    mask = (1 << 21) - 1
    return with_parity((ex & mask) | (ey & mask) << 21 | (ez & mask) << 42)


def field(word):
    return (signed(word, 21), signed(word >> 21, 21), signed(word >> 42, 21))


# ----------------------------------------------------------------------------
# Weights and base index
# ----------------------------------------------------------------------------

def weights(fraction):
    g = 2048 - fraction
    sq = (fraction * fraction) >> 10
    sqg = (g * g) >> 10
    cu = (sq * fraction) >> 11
    cug = (sqg * g) >> 11
    w3 = (cu * 683) >> 12
    w0 = (cug * 683) >> 12
    w1 = 2731 - sq + (cu >> 1)
    w2 = 4096 - w0 - w1 - w3
    return (w0, w1, w2, w3)


def split(coordinate):
    return (coordinate >> 11) & 0x1F, coordinate & 0x7FF


class Atom:
    def __init__(self, x, y, z, charge, tag):
        self.x = x & 0xFFFF
        self.y = y & 0xFFFF
        self.z = z & 0xFFFF
        self.charge = signed(charge, 16)
        self.tag = tag & 0xFFFF

    def pack(self):
        return (self.x | self.y << 16 | self.z << 32 | (self.charge & 0xFFFF) << 48 | self.tag << 64)

    @classmethod
    def unpack(cls, value):
        return cls(value, value >> 16, value >> 32, value >> 48, value >> 64)

    def base(self):
        ix, _ = split(self.x)
        iy, _ = split(self.y)
        iz, _ = split(self.z)
        return ((ix - 3) % GRID_X, (iy - 3) % GRID_Y, (iz - 3) % GRID_Z)

    def weight_sets(self):
        return tuple(weights(split(c)[1]) for c in (self.x, self.y, self.z))


def coordinate(integer, fraction):
    return (integer & 0x1F) << 11 | (fraction & 0x7FF)


def atom_at_base(x0, y0, z0, fractions, charge, tag, z_high=0):
    """An atom whose stencil starts at (x0, y0, z0). z_high sets the unused integer bit of z."""
    iz = ((z0 + 3) % GRID_Z) | (z_high & 1) << 4
    return Atom(coordinate(x0 + 3, fractions[0]), coordinate(y0 + 3, fractions[1]),
                coordinate(iz, fractions[2]), charge, tag)


def broadcast_word(atom):
    wx, wy, wz = atom.weight_sets()
    x0, y0, z0 = atom.base()
    word = 0
    for n, w in enumerate(wx + wy + wz):
        word |= w << (12 * n)
    return word | x0 << 144 | y0 << 149 | z0 << 154


# ----------------------------------------------------------------------------
# Bank map and grid rows
# ----------------------------------------------------------------------------

def point_index(x, y, z):
    return (z * GRID_Y + y) * GRID_X + x


def bank_place(x, y, z):
    """(partition, local bank, address) of a grid point."""
    partition = (z & 3) << 1 | (y >> 1) & 1
    bank = (y & 1) << 2 | (x & 3)
    address = (z >> 2) << 6 | (y >> 2) << 3 | (x >> 2)
    return partition, bank, address


def bank_coordinates(partition, bank):
    return bank & 3, (partition & 1) << 1 | bank >> 2, partition >> 1


def row_address(x, y, z):
    return z << 8 | y << 3 | x >> 2


def row_points(row):
    z, y, x4 = row >> 8, (row >> 3) & 0x1F, row & 7
    return [(4 * x4 + n, y, z) for n in range(4)]


def row_place(row):
    """(partition, banks, address) that a grid row is written to."""
    partition = ((row >> 8) & 3) << 1 | (row >> 4) & 1
    banks = [((row >> 3) & 1) << 2 | n for n in range(4)]
    address = (row >> 10) << 6 | ((row >> 5) & 7) << 3 | (row & 7)
    return partition, banks, address


class Grid:
    def __init__(self, words=None):
        self.words = list(words) if words else [0] * POINTS

    def copy(self):
        return Grid(self.words)

    def word(self, x, y, z):
        return self.words[point_index(x, y, z)]

    def set_word(self, x, y, z, word):
        self.words[point_index(x, y, z)] = word & ((1 << 64) - 1)

    def row_data(self, row):
        data = 0
        for n, (x, y, z) in enumerate(row_points(row)):
            data |= self.word(x, y, z) << (64 * n)
        return data

    def write_row(self, row, data):
        for n, (x, y, z) in enumerate(row_points(row)):
            self.set_word(x, y, z, data >> (64 * n))


# ----------------------------------------------------------------------------
# Gather: partial sums, reduction and charge scaling
# ----------------------------------------------------------------------------

class Gather:
    def __init__(self, atom, partials, sums, force, error):
        self.atom = atom
        self.partials = partials
        self.sums = sums
        self.force = force
        self.error = error

    def force_word(self):
        fx, fy, fz = (f & 0xFFFFFFFF for f in self.force)
        return fx | fy << 32 | fz << 64 | self.atom.tag << 96


def stencil(atom):
    """[(partition, bank, point, wprod)] of every point that the atom reads."""
    wx, wy, wz = atom.weight_sets()
    x0, y0, z0 = atom.base()
    reads = []
    for partition in range(PARTITIONS):
        for bank in range(8):
            bx, by, bz = bank_coordinates(partition, bank)
            i = (bx - x0) % 4
            j = (by - y0) % 4
            k = (bz - z0) % 4
            point = ((x0 + i) % GRID_X, (y0 + j) % GRID_Y, (z0 + k) % GRID_Z)
            xy = (wx[i] * wy[j]) >> 12
            wprod = (xy * wz[k]) >> 12
            reads.append((partition, bank, point, wprod))
    return reads


def partial_sums(grid, atom):
    partials = [[0, 0, 0, 0] for _ in range(PARTITIONS)]
    for partition, bank, point, wprod in stencil(atom):
        word = grid.word(*point)
        assert bank_place(*point)[:2] == (partition, bank)
        for c, e in enumerate(field(word)):
            partials[partition][c] += e * wprod
        partials[partition][3] |= parity_bad(word)
    for p in partials:
        assert all(fits_signed(v, 33) for v in p[:3])
    return partials


def scale(total, charge):
    return sat32((total * charge + 2048) >> 12)


def gather(grid, atom):
    partials = partial_sums(grid, atom)
    sums = tuple(sum(p[c] for p in partials) for c in range(3))
    assert all(fits_signed(s, 33) for s in sums)
    force = tuple(scale(s, atom.charge) for s in sums)
    error = any(p[3] for p in partials)
    return Gather(atom, partials, sums, force, error)


# ----------------------------------------------------------------------------
# Error count and tag
# ----------------------------------------------------------------------------

class ErrorLog:
    def __init__(self):
        self.reset()

    def reset(self):
        self.count = 0
        self.tag = 0
        self.valid = False

    # ERR_TAG keeps the last tag through a clear, as the RTL does.
    # Only STATUS[1] says whether it belongs to an error since the clear.
    def clear(self):
        self.count = 0
        self.valid = False

    def record(self, tag, error):
        if not error:
            return
        if not self.valid:
            self.tag = tag
            self.valid = True
        self.count = min(self.count + 1, 0xFFFF)

    def clear_then_record(self, tag, error):
        # A clear and an error at one edge: the clear acts first
        self.clear()
        self.record(tag, error)


def config_value(lanes):
    slots = (8 + lanes - 1) // lanes
    return (18 + slots) << 8 | lanes


def status_value(load_phase, tag_valid, gather_busy, load_busy):
    return int(load_phase) | int(tag_valid) << 1 | int(gather_busy) << 2 | int(load_busy) << 3


def register_value(address, lanes, log, load_phase=False, gather_busy=False, load_busy=False):
    values = {
        REG_ID: ID_VALUE,
        REG_CONFIG: config_value(lanes),
        REG_STATUS: status_value(load_phase, log.valid, gather_busy, load_busy),
        REG_ERR_COUNT: log.count,
        REG_ERR_TAG: log.tag,
    }
    return values.get(address, 0)


# ----------------------------------------------------------------------------
# Ring node byte transform
# ----------------------------------------------------------------------------

class RingNode:
    """One node's view of the byte stream, without its two-cycle latency."""

    def __init__(self, read, write):
        self.read = read
        self.write = write
        self.position = 0
        self.op = 0
        self.here = False
        self.address = 0
        self.high = 0
        self.value = 0

    def step(self, frame, byte):
        byte &= 0xFF
        if frame:
            self.op, hop = byte >> 6, byte & 0x3F
            self.position = 1
            self.here = self.op < 2 and hop == 0
            if self.here:
                return 1, (self.op | 2) << 6
            if self.op < 2:
                return 1, self.op << 6 | (hop - 1)
            return 1, byte
        if self.position == 1:
            self.address = byte
            self.position = 2
            if self.here and self.op == OP_READ:
                self.value = self.read(byte) & 0xFFFF
            return 0, byte
        if self.position == 2:
            self.high = byte
            self.position = 3
            if self.here and self.op == OP_READ:
                return 0, self.value >> 8
            return 0, byte
        if self.position == 3:
            self.position = 0
            if self.here and self.op == OP_WRITE:
                self.write(self.address, self.high << 8 | byte)
            if self.here and self.op == OP_READ:
                return 0, self.value & 0xFF
            return 0, byte
        return 0, byte


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def self_check():
    for fraction in range(2048):
        w = weights(fraction)
        assert all(0 <= v <= 4095 for v in w), (fraction, w)
        assert all(v <= 2731 for v in w), (fraction, w)
        assert sum(w) == 4096, (fraction, w)

    places = {bank_place(x, y, z) for z in range(GRID_Z) for y in range(GRID_Y) for x in range(GRID_X)}
    assert len(places) == POINTS
    for row in range(ROWS):
        partition, banks, address = row_place(row)
        assert [bank_place(*point) for point in row_points(row)] == [(partition, b, address) for b in banks]
        assert row_address(*row_points(row)[0]) == row

    for z0 in range(GRID_Z):
        for y0 in range(GRID_Y):
            for x0 in range(GRID_X):
                atom = atom_at_base(x0, y0, z0, (0, 0, 0), 1, 0)
                assert atom.base() == (x0, y0, z0)
                points = {point for _, _, point, _ in stencil(atom)}
                expected = {((x0 + i) % GRID_X, (y0 + j) % GRID_Y, (z0 + k) % GRID_Z)
                            for i in range(4) for j in range(4) for k in range(4)}
                assert points == expected

    atom = Atom(coordinate(10, 512), coordinate(0, 0), coordinate(0, 0), 1, 0)
    assert atom.base()[0] == 7
    assert weights(0) == (683, 2731, 682, 0)
    atom = atom_at_base(30, 5, 14, (1, 1024, 2047), -7, 0xBEEF, 1)
    assert Atom.unpack(atom.pack()).pack() == atom.pack()
    word = broadcast_word(atom)
    assert (word >> 144) & 0x1F == 30 and (word >> 149) & 0x1F == 5 and word >> 154 == 14
    assert [(word >> (12 * n)) & 0xFFF for n in range(12)] == list(sum(atom.weight_sets(), ()))

    assert scale(1, 2048) == 1 and scale(-1, 2048) == 0
    assert scale(1 << 32, 32767) == (1 << 31) - 1
    assert scale(-(1 << 32), 32767) == -(1 << 31)

    log = ErrorLog()
    log.record(5, True)
    log.record(6, True)
    log.clear_then_record(7, True)
    assert (log.count, log.tag, log.valid) == (1, 7, True)
    log.clear()
    assert (log.count, log.tag, log.valid) == (0, 7, False)
    log.record(8, False)
    assert (log.count, log.tag, log.valid) == (0, 7, False)
    log.record(9, True)
    assert (log.count, log.tag, log.valid) == (1, 9, True)
    log.reset()
    assert (log.count, log.tag, log.valid) == (0, 0, False)

    log = ErrorLog()
    log.record(0x1234, True)
    assert register_value(REG_CONFIG, 2, log) == 0x1602
    assert register_value(REG_STATUS, 2, log, load_phase=True) == 0x3
    assert register_value(REG_ERR_TAG, 2, log) == 0x1234
    assert register_value(REG_ERR_CLEAR, 2, log) == 0
    writes = []
    node = RingNode(lambda a: register_value(a, 2, log), lambda a, v: writes.append((a, v)))
    out = [node.step(f, b) for f, b in ((1, 0x00), (0, 0x00), (0, 0x12), (0, 0x34))]
    assert out == [(1, 0x80), (0, 0x00), (0, 0x4B), (0, 0x46)]
    out = [node.step(f, b) for f, b in ((1, 0x43), (0, 0x05), (0, 0x00), (0, 0x01))]
    assert out == [(1, 0x42), (0, 0x05), (0, 0x00), (0, 0x01)] and not writes
    out = [node.step(f, b) for f, b in ((1, 0x40), (0, 0x05), (0, 0xAB), (0, 0xCD))]
    assert out == [(1, 0xC0), (0, 0x05), (0, 0xAB), (0, 0xCD)] and writes == [(REG_ERR_CLEAR, 0xABCD)]


if __name__ == "__main__":
    self_check()
    print("model self-check passed")
