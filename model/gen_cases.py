#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the testbench vectors into tests/cases
# ============================================================================

import copy
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fg_model as m  # noqa: E402

OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"
SEED = 0x4B46
FIELD_MAX = (1 << 20) - 1
FIELD_MIN = -(1 << 20)
SENTINEL_GROUP = 0xF
COVERED_WPROD = 8


# ----------------------------------------------------------------------------
# Tags and atoms
# ----------------------------------------------------------------------------

class Tags:
    """Tags unique over every file, so that a run may load several."""

    SPECIAL = (0xA5A5, 0x5AC3, 0xF00F)

    def __init__(self, rng):
        pool = [t for t in range(1, 1 << 16) if t not in self.SPECIAL]
        rng.shuffle(pool)
        self.pool = pool

    def take(self):
        return self.pool.pop()


def random_fractions(rng):
    return tuple(rng.randrange(2048) for _ in range(3))


def random_charge(rng, least=0):
    while True:
        q = rng.randrange(-32768, 32768)
        if abs(q) >= least:
            return q


def random_atom(rng, tags, z_bases=range(16), charge_least=0):
    return m.atom_at_base(rng.randrange(32), rng.randrange(32), rng.choice(list(z_bases)),
                          random_fractions(rng), random_charge(rng, charge_least), tags.take(),
                          rng.randrange(2))


def distinct_stream(rng, count, make):
    """Atoms of which no two in a row share a fraction in any dimension."""
    atoms = []
    while len(atoms) < count:
        atom = make()
        if atoms:
            last = [m.split(c)[1] for c in (atoms[-1].x, atoms[-1].y, atoms[-1].z)]
            now = [m.split(c)[1] for c in (atom.x, atom.y, atom.z)]
            if any(a == b for a, b in zip(last, now)):
                continue
        atoms.append(atom)
    return atoms


def stencil_points(atom):
    return {point for _, _, point, _ in m.stencil(atom)}


def strong_points(atom):
    return {point for _, _, point, wprod in m.stencil(atom) if wprod >= COVERED_WPROD}


def atom_over_row(rng, tags, row):
    """An atom that reads all four points of a row with a non-zero weight product."""
    x, y, z = m.row_points(row)[0]
    return m.atom_at_base(x, (y - 1) % 32, (z - 1) % 16, (1024, 1024, 1024), random_charge(rng, 16384), tags.take())


def coverage_atoms(rng, tags, z_bases):
    atoms = []
    for z0 in z_bases:
        for y0 in range(0, 32, 3):
            for x0 in range(0, 32, 3):
                fractions = tuple(rng.randrange(150) for _ in range(3))
                atoms.append(m.atom_at_base(x0, y0, z0, fractions, random_charge(rng, 12000), tags.take(), rng.randrange(2)))
    rng.shuffle(atoms)
    return atoms


def wrap_atoms(rng, tags, count):
    atoms = []
    while len(atoms) < count:
        x0 = rng.choice((29, 30, 31, rng.randrange(32)))
        y0 = rng.choice((29, 30, 31, rng.randrange(32)))
        z0 = rng.choice((13, 14, 15, rng.randrange(16)))
        if x0 > 28 or y0 > 28 or z0 > 12:
            atoms.append(m.atom_at_base(x0, y0, z0, random_fractions(rng), random_charge(rng, 4096), tags.take(), rng.randrange(2)))
    return atoms


# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------

def random_word(rng):
    return m.make_word(*(rng.randrange(FIELD_MIN, FIELD_MAX + 1) for _ in range(3)))


def random_grid(rng):
    return m.Grid([random_word(rng) for _ in range(m.POINTS)])


def extreme_grid(rng):
    grid = m.Grid()
    choices = (FIELD_MAX, FIELD_MIN, 0, 1, -1)
    for z in range(m.GRID_Z):
        for y in range(m.GRID_Y):
            for x in range(m.GRID_X):
                if z < 4:
                    fields = (FIELD_MAX,) * 3
                elif z < 8:
                    fields = (FIELD_MIN,) * 3
                elif z < 12:
                    high = (x + y + z) & 1
                    fields = (FIELD_MAX if high else FIELD_MIN, FIELD_MIN if high else FIELD_MAX, rng.choice(choices))
                else:
                    fields = tuple(rng.choice(choices + (rng.randrange(FIELD_MIN, FIELD_MAX + 1),)) for _ in range(3))
                grid.set_word(x, y, z, m.make_word(*fields))
    return grid


PARITY_ROWS = range(0, 8 << 8)   # Z 0 to 7
PARITY_Z_BASES = range(0, 5)


def parity_grid(rng, bad_count=48):
    grid = random_grid(rng)
    bad = set()
    while len(bad) < bad_count:
        point = (rng.randrange(32), rng.randrange(32), rng.randrange(8))
        if point not in bad:
            bad.add(point)
            grid.set_word(*point, grid.word(*point) ^ (1 << rng.randrange(64)))
    assert all(m.parity_bad(grid.word(*p)) for p in bad)
    return grid


def parity_atom(rng, tags, grid, want_error):
    while True:
        atom = random_atom(rng, tags, PARITY_Z_BASES, 4096)
        if m.gather(grid, atom).error == want_error:
            return atom
        tags.pool.append(atom.tag)


def parity_mix(rng, tags, grid, bad, good):
    atoms = [parity_atom(rng, tags, grid, True) for _ in range(bad)] + [parity_atom(rng, tags, grid, False) for _ in range(good)]
    rng.shuffle(atoms)
    return atoms


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def header(fields):
    return ["// generated by model/gen_cases.py from the reference model, do not edit",
            f"// fields: {fields}"]


def write_rows(name, rows):
    """rows: [(group, row address, data)]"""
    lines = header("group[271:268] row[267:256] data[255:0]")
    for group, row, data in rows:
        lines.append(f"{group << 268 | row << 256 | data:068x}")
    lines.append(f"{SENTINEL_GROUP << 268:068x}")
    (OUT / name).write_text("\n".join(lines) + "\n")


SATURATED = {}


def write_atoms(name, entries):
    """entries: [(group, Gather)]"""
    SATURATED[name] = saturated_share(entries)
    lines = header("group[183:180] flags[179:176] force[175:80] atom[79:0]")
    tags = set()
    for group, result in entries:
        assert result.atom.tag not in tags
        tags.add(result.atom.tag)
        force = result.force_word() & ((1 << 96) - 1)
        lines.append(f"{group << 180 | int(result.error) << 176 | force << 80 | result.atom.pack():046x}")
    lines.append(f"{SENTINEL_GROUP << 180:046x}")
    (OUT / name).write_text("\n".join(lines) + "\n")
    return entries


def write_registers(name, checks):
    """checks: [ErrorLog], one line each, read in order by the testbench"""
    lines = header("check[51:48] status[47:32] count[31:16] tag[15:0]")
    for check, log in enumerate(checks):
        status = m.register_value(m.REG_STATUS, 2, log)
        count = m.register_value(m.REG_ERR_COUNT, 2, log)
        tag = m.register_value(m.REG_ERR_TAG, 2, log)
        lines.append(f"{check << 48 | status << 32 | count << 16 | tag:013x}")
    lines.append(f"{SENTINEL_GROUP << 48:013x}")
    (OUT / name).write_text("\n".join(lines) + "\n")


def full_rows(rng, grid, group=0):
    order = list(range(m.ROWS))
    rng.shuffle(order)
    return [(group, row, grid.row_data(row)) for row in order]


def fit_charge(rng, grid, atom, least):
    """A charge of random sign and log-uniform size that keeps every component unsaturated."""
    top = max(abs(total) for total in m.gather(grid, atom).sums) or 1
    most = min(32767, (((1 << 31) - 1) * 4096 - 2048) // top)
    if most <= least:
        atom.charge = most
        return
    size = int(math.exp(rng.uniform(math.log(least), math.log(most))))
    atom.charge = rng.choice((1, -1)) * max(least, min(most, size))


def gathered(grid, group, atoms, rng=None, least=1, share=1.0):
    """Gathers on grid. With rng, a share of the atoms get a charge that does not saturate."""
    for atom in atoms:
        if rng is not None and rng.random() < share:
            fit_charge(rng, grid, atom, least)
    return [(group, m.gather(grid, atom)) for atom in atoms]


def saturated_share(results):
    values = [f for _, r in results for f in r.force]
    return sum(f in ((1 << 31) - 1, -(1 << 31)) for f in values) / max(1, len(values))


def assert_covered(grid_points, atoms):
    covered = set()
    for atom in atoms:
        covered |= strong_points(atom)
    missing = set(grid_points) - covered
    assert not missing, f"{len(missing)} points not covered, e.g. {sorted(missing)[:4]}"


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def workload(rng, tags, grid):
    atoms = distinct_stream(rng, 1024, lambda: random_atom(rng, tags))
    write_atoms("atoms_workload.hex", gathered(grid, 0, atoms, rng, 1, 0.9))


def grid_rows(rng, tags, base):
    grid = base.copy()
    rows = []
    addresses = rng.sample(range(m.ROWS), 24)
    first = {a: random_rows_data(rng) for a in addresses}
    second = {a: random_rows_data(rng) for a in addresses}
    for a in addresses[:12]:
        rows += [(0, a, first[a]), (0, a, second[a])]
    rows += [(0, a, first[a]) for a in addresses[12:]]
    rows += [(0, a, second[a]) for a in addresses[12:]]
    for _, a, data in rows:
        grid.write_row(a, data)
    for a in addresses:
        assert grid.row_data(a) == second[a] != base.row_data(a)
    write_rows("rows_grid_rows.hex", rows)

    atoms = coverage_atoms(rng, tags, range(0, 16, 3)) + wrap_atoms(rng, tags, 40)
    assert_covered([(x, y, z) for z in range(16) for y in range(32) for x in range(32)], atoms)
    write_atoms("atoms_grid_rows.hex", gathered(grid, 0, atoms, rng, 512))


def random_rows_data(rng):
    data = 0
    for n in range(4):
        data |= random_word(rng) << (64 * n)
    return data


def extremes(rng, tags):
    grid = extreme_grid(rng)
    atoms = []

    def add(x0, y0, z0, fractions, charge):
        atoms.append(m.atom_at_base(x0, y0, z0, fractions, charge, tags.take(), rng.randrange(2)))

    edge_fractions = (0, 1, 1023, 1024, 2046, 2047)
    for z0 in (0, 4, 8, 12, 2, 6, 10, 14):
        for charge in (32767, -32768, 32767, -32768, 1, -1, 2048, -2048, 1024, 0):
            fractions = tuple(rng.choice(edge_fractions + (rng.randrange(2048),)) for _ in range(3))
            add(rng.randrange(32), rng.randrange(32), z0, fractions, charge)
    for _ in range(60):
        add(rng.randrange(32), rng.randrange(32), rng.randrange(16), random_fractions(rng),
            rng.choice((32767, -32768, 2048, -2048, 4096, -4096, rng.randrange(-32768, 32768))))

    # Sums built to sit on the saturation bounds, scaled by a charge of 4096
    slots = [(x0, y0) for y0 in (16, 20, 24, 28) for x0 in range(0, 32, 4)]
    targets = ((1 << 31) - 1, 1 << 31, -(1 << 31), -(1 << 31) - 1)
    for n, (x0, y0) in enumerate(slots[:12]):
        wanted = [targets[(n + c) % 4] for c in range(3)]
        atoms.append(bound_atom(rng, tags, grid, x0, y0, wanted, 4096 if n % 2 else -4096))

    write_rows("rows_extreme.hex", full_rows(rng, grid))
    results = gathered(grid, 0, atoms)

    counts = {"saturate_high": 0, "saturate_low": 0, "tie_up": 0, "tie_down": 0, "bound": 0}
    for _, result in results:
        for total in result.sums:
            raw = (total * result.atom.charge + 2048) >> 12
            counts["saturate_high"] += raw > (1 << 31) - 1
            counts["saturate_low"] += raw < -(1 << 31)
            counts["bound"] += raw in ((1 << 31) - 1, 1 << 31, -(1 << 31), -(1 << 31) - 1)
            if (total * result.atom.charge) % 4096 == 2048:
                counts["tie_up" if raw > 0 else "tie_down"] += 1
    assert all(v >= 8 for v in counts.values()), counts
    write_atoms("atoms_extremes.hex", results)
    return counts


def bound_atom(rng, tags, grid, x0, y0, wanted, charge):
    """An atom at z0 = 12 whose three sums times charge / 4096 equal wanted, by setting its stencil's words."""
    while True:
        atom = m.atom_at_base(x0, y0, 12, random_fractions(rng), charge, 0)
        reads = sorted(m.stencil(atom), key=lambda read: -read[3])
        fields = {point: [0, 0, 0] for _, _, point, _ in reads}
        solved = True
        for c, target in enumerate(wanted):
            remaining = target * 4096 // charge
            for _, _, point, wprod in reads:
                if wprod:
                    e = max(FIELD_MIN, min(FIELD_MAX, remaining // wprod))
                    fields[point][c] = e
                    remaining -= e * wprod
            solved &= remaining == 0
        if solved:
            break
    for point, value in fields.items():
        grid.set_word(*point, m.make_word(*value))
    atom.tag = tags.take()
    return atom


def parity(rng, tags, grid):
    groups = [
        [parity_atom(rng, tags, grid, False) for _ in range(24)],
        parity_mix(rng, tags, grid, 20, 20),
        [parity_atom(rng, tags, grid, True) for _ in range(240)],
        [parity_atom(rng, tags, grid, False) for _ in range(16)],
    ]
    write_atoms("atoms_parity.hex", [e for g, atoms in enumerate(groups) for e in gathered(grid, g, atoms, rng)])


def reset_gather(rng, tags, grid):
    atoms = distinct_stream(rng, 700, lambda: random_atom(rng, tags))
    write_atoms("atoms_reset_gather.hex", gathered(grid, 0, atoms, rng))


def reset_load(rng, tags, base):
    grid = base.copy()
    rows = [row for row in range(m.ROWS) if (row >> 8) in (6, 7)]
    rng.shuffle(rows)
    entries = []
    for row in rows:
        data = random_rows_data(rng)
        grid.write_row(row, data)
        entries.append((0, row, data))
    write_rows("rows_reset_load.hex", entries)

    atoms = coverage_atoms(rng, tags, range(0, 16, 3)) + [random_atom(rng, tags) for _ in range(40)]
    assert_covered([(x, y, z) for z in range(16) for y in range(32) for x in range(32)], atoms)
    write_atoms("atoms_reset_load.hex", gathered(grid, 0, atoms, rng, 512))


def ring_reset(rng, tags, grid):
    write_atoms("atoms_ring_reset.hex", gathered(grid, 0, parity_mix(rng, tags, grid, 120, 280), rng))


def reset_ring_read(rng, tags, grid):
    entries = []
    for group, (special, count) in enumerate(zip(Tags.SPECIAL, (45, 38, 51))):
        atoms = [parity_atom(rng, tags, grid, True) for _ in range(count)]
        tags.pool.append(atoms[0].tag)
        atoms[0].tag = special
        entries += gathered(grid, group, atoms, rng)
    entries += gathered(grid, 3, [parity_atom(rng, tags, grid, False) for _ in range(20)], rng)
    entries += gathered(grid, 4, [parity_atom(rng, tags, grid, True) for _ in range(12)], rng)
    write_atoms("atoms_reset_ring_read.hex", entries)


def phases(rng, tags, base):
    grids = [base.copy()]
    rows = []
    chosen = rng.sample(range(m.ROWS), 10)
    step_rows = {1: chosen[:1], 2: chosen[1:2], 3: chosen[2:10]}
    for group in (1, 2, 3):
        grid = grids[-1].copy()
        for row in step_rows[group]:
            data = random_rows_data(rng)
            grid.write_row(row, data)
            rows.append((group, row, data))
        grids.append(grid)
    # Rewrites with unchanged data, for the reset with both requests waiting
    for row in rng.sample(range(m.ROWS), 16):
        rows.append((4, row, grids[3].row_data(row)))
    write_rows("rows_phases.hex", rows)

    avoid = {p for row in step_rows[3] for p in m.row_points(row)}
    stream = []
    while len(stream) < 30:
        atom = random_atom(rng, tags)
        if stencil_points(atom) & avoid:
            tags.pool.append(atom.tag)
        else:
            stream.append(atom)
    entries = gathered(grids[0], 0, [random_atom(rng, tags) for _ in range(10)], rng, 512)
    entries += gathered(grids[1], 1, [atom_over_row(rng, tags, step_rows[1][0])], rng, 512)
    entries += gathered(grids[1], 2, [atom_over_row(rng, tags, step_rows[2][0])], rng, 512)
    entries += gathered(grids[2], 3, stream, rng, 512)
    entries += gathered(grids[3], 4, [atom_over_row(rng, tags, row) for row in step_rows[3]], rng, 512)
    entries += gathered(grids[3], 5, [random_atom(rng, tags)], rng, 512)
    entries += gathered(grids[3], 6, [random_atom(rng, tags)], rng, 512)
    entries += gathered(grids[3], 7, [random_atom(rng, tags)], rng, 512)
    entries += gathered(grids[3], 8, [random_atom(rng, tags) for _ in range(20)], rng, 512)

    # The atoms over a new row must see it
    for group, grid_before, row in ((1, grids[0], step_rows[1][0]), (2, grids[2], step_rows[2][0])):
        atom = next(e[1].atom for e in entries if e[0] == group)
        assert m.gather(grid_before, atom).force != next(e[1].force for e in entries if e[0] == group)
    for row in step_rows[3]:
        atom = next(e[1].atom for e in entries if e[0] == 4 and m.row_points(row)[0] in stencil_points(e[1].atom))
        assert m.gather(grids[2], atom).force != m.gather(grids[3], atom).force
    write_atoms("atoms_phases.hex", entries)


def record_group(log, entries, group):
    for entry_group, result in entries:
        if entry_group == group:
            log.record(result.atom.tag, result.error)


def ring_regs(rng, tags, grid):
    entries = gathered(grid, 0, parity_mix(rng, tags, grid, 7, 13), rng)
    entries += gathered(grid, 1, [parity_atom(rng, tags, grid, False) for _ in range(200)], rng)
    entries += gathered(grid, 2, [parity_atom(rng, tags, grid, True) for _ in range(10)], rng)
    write_atoms("atoms_ring_regs.hex", entries)

    # Error registers at each check of the run, with its clears
    log = m.ErrorLog()
    checks = [copy.copy(log)]
    record_group(log, entries, 0)
    checks.append(copy.copy(log))
    record_group(log, entries, 1)
    log.clear()
    checks.append(copy.copy(log))
    record_group(log, entries, 2)
    checks.append(copy.copy(log))
    log.clear()
    checks.append(copy.copy(log))
    write_registers("regs_ring_regs.hex", checks)


def main():
    m.self_check()
    OUT.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)
    tags = Tags(rng)

    base = random_grid(rng)
    write_rows("rows_random.hex", full_rows(rng, base))
    noisy = parity_grid(rng)
    write_rows("rows_parity.hex", [(0, row, noisy.row_data(row)) for row in rng.sample(list(PARITY_ROWS), len(PARITY_ROWS))])

    workload(rng, tags, base)
    grid_rows(rng, tags, base)
    counts = extremes(rng, tags)
    parity(rng, tags, noisy)
    reset_gather(rng, tags, base)
    reset_load(rng, tags, base)
    ring_reset(rng, tags, noisy)
    reset_ring_read(rng, tags, noisy)
    phases(rng, tags, base)
    ring_regs(rng, tags, noisy)

    for name, share in SATURATED.items():
        assert share < 0.15 or name == "atoms_extremes.hex", (name, share)
    total = sum(path.stat().st_size for path in OUT.glob("*.hex"))
    print(f"wrote {len(list(OUT.glob('*.hex')))} files, {total / 1e6:.2f} MB; extremes {counts}")
    print("saturated components: " + ", ".join(f"{name[6:-4]} {share:.0%}" for name, share in SATURATED.items()))


if __name__ == "__main__":
    main()
