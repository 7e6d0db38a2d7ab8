"""Bit-exact reference model of the Greiz-PSE slab Poisson solve.

We model the engine at the level of datapath issues: every phase of every partition is the list of
operations that the partition's address generator issues, applied to the 2,048 slots in issue order.
The result does not depend on stalls, because the RTL only reads a slot after the write that feeds it.
A second, cycle-level pass counts bank conflicts and stalls per phase for the cycle budget.
"""

import math

MASK32 = (1 << 32) - 1
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

SLOTS = 2048
PARTITIONS = 8
NX = 32
NY = 32
NZ = 16

COSINE = 0
SINE = 1

# op c-modes
C_ZERO, C_PLUS, C_MINUS, C_PLUS_J, C_MINUS_J = range(5)

# phase codes (seq_phase)
PH_IDLE, PH_LOAD, PH_XFWD, PH_YFWD, PH_SPLIT, PH_EXFWD, PH_ZFWD, PH_ZMUL, PH_ZINV, PH_EXBWD, \
    PH_REPACK, PH_YINV, PH_XINV, PH_UNLOAD = range(14)

PHASE_NAMES = {
    PH_LOAD: "load", PH_XFWD: "x forward", PH_YFWD: "y forward", PH_SPLIT: "split",
    PH_EXFWD: "forward exchange", PH_ZFWD: "z forward", PH_ZMUL: "z multiply", PH_ZINV: "z inverse",
    PH_EXBWD: "backward exchange", PH_REPACK: "re-pack", PH_YINV: "y inverse", PH_XINV: "x inverse",
    PH_UNLOAD: "unload",
}

# Bank hash: the bank vector that each address bit a0..a10 adds
BANK_HASH = (1, 2, 4, 4, 2, 2, 4, 2, 1, 4, 2)
DEST_BITS = (7, 8, 9)          # address bits of the owning partition (pos[9:7])
BANK_SELECT_BITS = (0, 1, 2)   # bits whose hash vectors are the unit vectors

BUTTERFLY_LATENCY = 5
WRITE_LATENCY = 3 + BUTTERFLY_LATENCY    # read cycle to write request, through D1, D2 and the butterfly
EXCHANGE_LATENCY = 6


# ---------------------------------------------------------------- fixed point

def sat32(value):
    return INT32_MAX if value > INT32_MAX else INT32_MIN if value < INT32_MIN else value


def rnd(value, shift):
    """Arithmetic right shift, rounding half to even (no bias, which the unscaled inverse would amplify)."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def pack(re, im):
    return ((im & MASK32) << 32) | (re & MASK32)


def unpack(word):
    return to_signed32(word), to_signed32(word >> 32)


def twiddle(m):
    """ROM entry m of exp(-2*pi*j*m/64), signed Q2.14."""
    angle = 2.0 * math.pi * m / 64.0
    return (math.floor(16384.0 * math.cos(angle) + 0.5), math.floor(-16384.0 * math.sin(angle) + 0.5))


TWIDDLE_ROM = [twiddle(m) for m in range(32)]


def rom(m, conj=False):
    re, im = TWIDDLE_ROM[m]
    return (re, -im) if conj else (re, im)


def datapath(a, b, conj_b, cmode, sh1, w, sh2):
    """One butterfly issue: returns (out0, out1) as (re, im) pairs."""
    ar, ai = a
    br, bi = b
    if conj_b:
        bi = -bi
    if cmode == C_ZERO:
        cr, ci = 0, 0
    elif cmode == C_PLUS:
        cr, ci = br, bi
    elif cmode == C_MINUS:
        cr, ci = -br, -bi
    elif cmode == C_PLUS_J:
        cr, ci = -bi, br
    else:
        cr, ci = bi, -br
    s0 = (sat32(rnd(ar + cr, sh1)), sat32(rnd(ai + ci, sh1)))
    s1 = (sat32(rnd(ar - cr, sh1)), sat32(rnd(ai - ci, sh1)))
    wr, wi = w
    pr = s1[0] * wr - s1[1] * wi
    pi = s1[0] * wi + s1[1] * wr
    p = (sat32(rnd(pr, sh2)), sat32(rnd(pi, sh2)))
    return s0, p


# ---------------------------------------------------------------- addresses

def bitrev(value, width):
    result = 0
    for bit in range(width):
        if value >> bit & 1:
            result |= 1 << (width - 1 - bit)
    return result


def bank_of(addr):
    bank = 0
    for bit in range(11):
        if addr >> bit & 1:
            bank ^= BANK_HASH[bit]
    return bank


def row_of(addr):
    return addr >> 3


def pos(kx, ky):
    return bitrev(kx % NX, 5) | (bitrev(ky % NY, 5) << 5)


def k_of_pos(position):
    return bitrev(position & 31, 5), bitrev(position >> 5, 5)


def mirror_z(m):
    return 2 * m if m < 8 else 31 - 2 * m


def zaddr(pencil, z):
    """Slot of pencil r, plane z, after the forward exchange."""
    return ((z & 1) << 10) | ((z >> 1) << 7) | pencil


def exchange_address(t, part_id):
    """Read address of exchange cycle t: rounds of 256 in Gray order, destination XOR part_id.

    The bank is i[2:0] with bit 1 mixed into bit 0, XOR a per-round constant. The plain i[2:0] would put
    the read at t and the write of t - 6 in one bank after the round boundaries that flip bit 7.
    """
    round_index = t >> 8
    i = t & 255
    gray = round_index ^ (round_index >> 1)
    dest = gray ^ part_id
    addr = (i >> 7 & 1) << 10 | (dest << 7) | (i >> 6 & 1) << 6 | (i >> 3 & 7) << 3
    mixed = (i & 7) ^ (i >> 1 & 1)
    fix = bank_of(addr) ^ mixed ^ bank_of(dest << 7)
    return addr | fix


# ---------------------------------------------------------------- issue lists
#
# An issue is a tuple (reads, op, writes):
#   reads  = (addr_a, addr_b) where addr_b is None (B = 0) or equal to addr_a (self-paired)
#   op     = (conj_b, cmode, sh1, w, sh2) with w either ('tw', m, conj) or ('green', k, j)
#   writes = (addr0 or None, addr1 or None)
# A list of issue groups is returned; the pipeline drains between groups (FFT stages, sub-passes).

def fft_axis_groups(axis, inverse):
    groups = []
    for stage in range(5):
        issues = []
        half = 16 >> stage
        for line in range(32):
            for fly in range(16):
                j = fly % half
                g = fly // half
                i0 = g * 2 * half + j
                i1 = i0 + half
                p0, p1 = (bitrev(i0, 5), bitrev(i1, 5)) if inverse else (i0, i1)
                if axis == 'x':
                    a0, a1 = line * 32 + p0, line * 32 + p1
                else:
                    a0, a1 = p0 * 32 + line, p1 * 32 + line
                op = (False, C_PLUS, 0 if inverse else 1, ('tw', 2 * (j << stage), inverse), 14)
                issues.append(((a0, a1), op, (a0, a1)))
        groups.append(issues)
    return groups


def split_groups(wall):
    issues = []
    w = ('tw', 16, wall == SINE)   # -j for cosine, +j for sine
    op = (True, C_PLUS, 1, w, 14)
    for p in range(1024):
        kx, ky = k_of_pos(p)
        partner = pos(-kx, -ky)
        if partner == p:
            issues.append(((p, p), op, (p, 1024 | p)))
        elif p < partner:
            issues.append(((p, partner), op, (p, 1024 | p)))
            issues.append(((partner, p), op, (partner, 1024 | partner)))
    return [issues]


def z_fft_groups(inverse):
    groups = []
    for stage in range(4):
        issues = []
        half = 8 >> stage
        for pencil in range(128):
            for fly in range(8):
                j = fly % half
                g = fly // half
                m0 = g * 2 * half + j
                m1 = m0 + half
                if inverse:
                    a0 = zaddr(pencil, mirror_z(bitrev(m0, 4)))
                    a1 = zaddr(pencil, mirror_z(bitrev(m1, 4)))
                else:
                    a0 = zaddr(pencil, mirror_z(m0))
                    a1 = zaddr(pencil, mirror_z(m1))
                op = (False, C_PLUS, 0 if inverse else 1, ('tw', 4 * (j << stage), inverse), 14)
                issues.append(((a0, a1), op, (a0, a1)))
        groups.append(issues)
    return groups


def zbin_addr(pencil, k):
    """Slot of bin k of pencil r after the forward z transform (bit-reversed position)."""
    return zaddr(pencil, mirror_z(bitrev(k, 4)))


def zmul_groups():
    sub_a, sub_b, sub_c = [], [], []
    for pencil in range(128):
        for k in (0, 8):
            a = zbin_addr(pencil, k)
            sub_a.append(((a, None), (False, C_ZERO, 0, ('green', pencil, k, False), 11), (None, a)))
        for k in range(1, 8):
            ak = zbin_addr(pencil, k)
            am = zbin_addr(pencil, 16 - k)
            sub_a.append(((ak, None), (False, C_ZERO, 0, ('tw', k, False), 14), (None, ak)))
            sub_a.append(((am, None), (False, C_ZERO, 0, ('tw', k, True), 14), (None, am)))
        for k in range(1, 8):
            ak = zbin_addr(pencil, k)
            am = zbin_addr(pencil, 16 - k)
            sub_b.append(((ak, am), (False, C_MINUS, 1, ('green', pencil, k, False), 11), (None, ak)))
            sub_b.append(((ak, am), (False, C_PLUS, 1, ('green', pencil, 16 - k, True), 11), (None, am)))
        for k in range(1, 8):
            ak = zbin_addr(pencil, k)
            am = zbin_addr(pencil, 16 - k)
            sub_c.append(((ak, am), (False, C_PLUS_J, 0, ('tw', k, True), 14), (None, ak)))
            sub_c.append(((ak, am), (False, C_MINUS_J, 0, ('tw', k, False), 14), (None, am)))
    return [sub_a, sub_b, sub_c]


def repack_groups(wall):
    cmode = C_MINUS_J if wall == SINE else C_PLUS_J
    issues = []
    for p in range(1024):
        issues.append(((p, 1024 | p), (False, cmode, 0, ('tw', 0, False), 14), (p, None)))
    return [issues]


def phase_groups(phase, wall):
    if phase == PH_XFWD:
        return fft_axis_groups('x', False)
    if phase == PH_YFWD:
        return fft_axis_groups('y', False)
    if phase == PH_SPLIT:
        return split_groups(wall)
    if phase == PH_ZFWD:
        return z_fft_groups(False)
    if phase == PH_ZMUL:
        return zmul_groups()
    if phase == PH_ZINV:
        return z_fft_groups(True)
    if phase == PH_REPACK:
        return repack_groups(wall)
    if phase == PH_YINV:
        return fft_axis_groups('y', True)
    if phase == PH_XINV:
        return fft_axis_groups('x', True)
    raise ValueError(phase)


_GROUP_CACHE = {}


def cached_groups(phase, wall):
    key = (phase, wall if phase in (PH_SPLIT, PH_REPACK) else None)
    if key not in _GROUP_CACHE:
        _GROUP_CACHE[key] = phase_groups(phase, wall)
    return _GROUP_CACHE[key]


# ---------------------------------------------------------------- Green factors

def eigen_xy(k):
    """Periodic eigenvalue 2 - 2 cos(2 pi k / 32) in Q3.13."""
    return math.floor(8192.0 * (2.0 - 2.0 * math.cos(2.0 * math.pi * k / 32.0)) + 0.5)


def eigen_z(k, wall):
    """Eigenvalue of bin k of the 16-point transform, Q3.13 (sine bins are reversed)."""
    sign = 1.0 if wall == SINE else -1.0
    return math.floor(8192.0 * (2.0 + sign * 2.0 * math.cos(math.pi * k / 16.0)) + 0.5)


def default_tables(wall):
    return ([eigen_xy(k) for k in range(NX)], [eigen_xy(k) for k in range(NY)],
            [eigen_z(k, wall) for k in range(NZ)])


def reciprocal(total):
    if total == 0:
        return 0
    return min(65535, ((1 << 24) + (total >> 1)) // total)


def green_factors(tables):
    """Factors per partition: green[p][pencil][kz]."""
    table_x, table_y, table_z = tables
    green = []
    for part in range(PARTITIONS):
        per_part = []
        for pencil in range(128):
            kx, ky = k_of_pos((part << 7) | pencil)
            base = table_x[kx] + table_y[ky]
            per_part.append([reciprocal(base + table_z[kz]) for kz in range(NZ)])
        green.append(per_part)
    return green


def refill_sequence(tables):
    """Refill order of the top: (partition, index = {pencil, kz}, factor) one a cycle."""
    table_x, table_y, table_z = tables
    for position in range(1024):
        kx, ky = k_of_pos(position)
        part = position >> 7
        pencil = position & 127
        for kz in range(NZ):
            yield part, (pencil << 4) | kz, reciprocal(table_x[kx] + table_y[ky] + table_z[kz])


# ---------------------------------------------------------------- execution

class SaturationError(Exception):
    pass


def run_groups(memory, groups, green, check=False):
    """Apply issue groups in order.

    Every issue's writes land after the next issue's reads (the pipeline is at least two cycles deep),
    which the split and the z multiply rely on when two issues read the same pair of slots. Within a
    group, no slot is read again after its write has landed.
    """
    for issues in groups:
        delayed = []
        written = set()
        for reads, op, writes in issues:
            addr_a, addr_b = reads
            if addr_a in written or addr_b in written:
                raise AssertionError('slot read after its write within one group')
            a = memory[addr_a]
            b = (0, 0) if addr_b is None else memory[addr_b]
            for addr, value in delayed:
                memory[addr] = value
                written.add(addr)
            delayed = []
            conj_b, cmode, sh1, wsel, sh2 = op
            if wsel[0] == 'tw':
                w = rom(wsel[1], wsel[2])
            else:
                factor = green[wsel[1]][wsel[2]]
                w = (0, factor) if wsel[3] else (factor, 0)
            out0, out1 = datapath(a, b, conj_b, cmode, sh1, w, sh2)
            if check:
                for value in out0 + out1:
                    if value in (INT32_MAX, INT32_MIN):
                        raise SaturationError(op)
            if writes[0] is not None:
                delayed.append((writes[0], out0))
            if writes[1] is not None:
                delayed.append((writes[1], out1))
        for addr, value in delayed:
            memory[addr] = value


def run_exchange(memories):
    new = [list(m) for m in memories]
    for t in range(SLOTS):
        for part in range(PARTITIONS):
            addr = exchange_address(t, part)
            dest = addr >> 7 & 7
            landing = exchange_address(t, dest)
            new[dest][landing] = memories[part][addr]
    return new


def beats_to_memories(beats):
    memories = [[(0, 0)] * SLOTS for _ in range(PARTITIONS)]
    for index, beat in enumerate(beats):
        column = index >> 1
        upper = index & 1
        for lane in range(4):
            word = beat >> (64 * lane) & ((1 << 64) - 1)
            memories[lane + 4 * upper][column] = unpack(word)
    return memories


def memories_to_beats(memories):
    beats = []
    for column in range(1024):
        for upper in range(2):
            beat = 0
            for lane in range(4):
                re, im = memories[lane + 4 * upper][column]
                beat |= pack(re, im) << (64 * lane)
            beats.append(beat)
    return beats


def grid_to_beats(grid):
    """grid[z][y][x] of signed 32-bit charges -> 2,048 beats."""
    beats = []
    for column in range(1024):
        x, y = column & 31, column >> 5
        for upper in range(2):
            beat = 0
            for slot in range(8):
                z = 8 * upper + slot
                beat |= (grid[z][y][x] & MASK32) << (32 * slot)
            beats.append(beat)
    return beats


def beats_to_grid(beats):
    grid = [[[0] * NX for _ in range(NY)] for _ in range(NZ)]
    for index, beat in enumerate(beats):
        column = index >> 1
        upper = index & 1
        x, y = column & 31, column >> 5
        for slot in range(8):
            grid[8 * upper + slot][y][x] = to_signed32(beat >> (32 * slot))
    return grid


LOCAL_FORWARD = (PH_XFWD, PH_YFWD, PH_SPLIT)
LOCAL_Z = (PH_ZFWD, PH_ZMUL, PH_ZINV)
LOCAL_BACKWARD = (PH_REPACK, PH_YINV, PH_XINV)


def solve_beats(beats, tables, wall, trace=None, check=False):
    """Whole solve: charge beats -> potential beats. trace(phase, memories) is called after each phase."""
    green = green_factors(tables)
    memories = beats_to_memories(beats)
    if trace:
        trace(PH_LOAD, memories)
    for phase in LOCAL_FORWARD:
        for part in range(PARTITIONS):
            run_groups(memories[part], cached_groups(phase, wall), green[part], check)
        if trace:
            trace(phase, memories)
    memories = run_exchange(memories)
    if trace:
        trace(PH_EXFWD, memories)
    for phase in LOCAL_Z:
        for part in range(PARTITIONS):
            run_groups(memories[part], cached_groups(phase, wall), green[part], check)
        if trace:
            trace(phase, memories)
    memories = run_exchange(memories)
    if trace:
        trace(PH_EXBWD, memories)
    for phase in LOCAL_BACKWARD:
        for part in range(PARTITIONS):
            run_groups(memories[part], cached_groups(phase, wall), green[part], check)
        if trace:
            trace(phase, memories)
    return memories_to_beats(memories)


def solve_grid(grid, wall, tables=None, check=False):
    if tables is None:
        tables = default_tables(wall)
    return beats_to_grid(solve_beats(grid_to_beats(grid), tables, wall, check=check))


def run_partition_phase(memory, phase, wall, green_part):
    """One local phase on one partition's slots (a list of 2,048 (re, im) pairs), in place."""
    run_groups(memory, cached_groups(phase, wall), green_part)


# ---------------------------------------------------------------- double-precision reference

def reference_potential(grid, wall, tables=None):
    """Potential in double precision with the quantized Green factors (returns nested lists)."""
    import numpy as np
    if tables is None:
        tables = default_tables(wall)
    table_x, table_y, table_z = tables
    rho = np.array(grid, dtype=float)                      # [z][y][x]
    n = np.arange(NZ)
    k = np.arange(NZ)
    basis = np.cos(np.pi * np.outer(k, 2 * n + 1) / (2 * NZ))   # DCT-II [k][n]
    if wall == SINE:
        # bin k of the sign-alternated cosine transform holds sine index 15 - k
        rho = rho * ((-1.0) ** n)[:, None, None]
    spectrum = np.fft.fft2(rho, axes=(1, 2))
    spectrum = np.tensordot(basis, spectrum, axes=(1, 0))   # [kz][ky][kx]
    factors = np.zeros((NZ, NY, NX))
    for kz in range(NZ):
        for ky in range(NY):
            for kx in range(NX):
                factors[kz, ky, kx] = reciprocal(table_x[kx] + table_y[ky] + table_z[kz]) / 2048.0
    spectrum = spectrum * factors
    # inverse DCT-II: x[n] = (1/N) (X[0] + 2 sum_k X[k] cos(...))
    weights = np.full(NZ, 2.0)
    weights[0] = 1.0
    inverse = (basis * weights[:, None]).T / NZ               # [n][k]
    spectrum = np.tensordot(inverse, spectrum, axes=(1, 0))
    potential = np.real(np.fft.ifft2(spectrum, axes=(1, 2)))
    if wall == SINE:
        potential = potential * ((-1.0) ** n)[:, None, None]
    return potential


def exact_potential(grid, wall):
    """Potential with unquantized factors 1/lambda (k = 0 with cosine walls gives 0)."""
    import numpy as np
    rho = np.array(grid, dtype=float)
    n = np.arange(NZ)
    k = np.arange(NZ)
    basis = np.cos(np.pi * np.outer(k, 2 * n + 1) / (2 * NZ))
    if wall == SINE:
        rho = rho * ((-1.0) ** n)[:, None, None]
    spectrum = np.tensordot(basis, np.fft.fft2(rho, axes=(1, 2)), axes=(1, 0))
    lam_x = 2 - 2 * np.cos(2 * np.pi * np.arange(NX) / NX)
    lam_y = 2 - 2 * np.cos(2 * np.pi * np.arange(NY) / NY)
    sign = 1.0 if wall == SINE else -1.0
    lam_z = 2 + sign * 2 * np.cos(np.pi * k / NZ)
    lam = lam_z[:, None, None] + lam_y[None, :, None] + lam_x[None, None, :]
    with np.errstate(divide='ignore'):
        factors = np.where(lam > 1e-12, 1.0 / lam, 0.0)
    spectrum = spectrum * factors
    weights = np.full(NZ, 2.0)
    weights[0] = 1.0
    inverse = (basis * weights[:, None]).T / NZ
    potential = np.real(np.fft.ifft2(np.tensordot(inverse, spectrum, axes=(1, 0)), axes=(1, 2)))
    if wall == SINE:
        potential = potential * ((-1.0) ** n)[:, None, None]
    return potential


# ---------------------------------------------------------------- cycle-level conflict count

def count_cycles(issues_groups, depth=16, write_latency=WRITE_LATENCY, drain_buffer_at_end=True):
    """Cycle-level estimate of one local phase with the conflict buffer, following the RTL cycle by cycle.

    Cycle 0 is the first read. The issue unit decides one cycle ahead of the read, from the held count
    at the start of the deciding cycle, and waits while that count is above depth - 4. Each cycle the
    buffer stages the entries in its lowest and highest slots for the next cycle (the high one only if
    its bank differs), leaving out the entries staged or replaced now. A staged entry drains only if no
    read or write request of its cycle uses its bank.

    Stages follow each other without a pipeline drain (see hazard_distance); the phase ends when the
    pipeline and the buffer are empty.

    Returns a dict with cycles, conflicts (writes that entered the buffer), bypass reads, split reads,
    full stalls and the largest occupancy.
    """
    issues = [issue for group in issues_groups for issue in group]
    held_limit = depth - 4
    entries = [None] * depth        # (addr, bank) of each buffer slot
    staged = []                     # slots staged for this cycle's drains
    pending = {}                    # cycle -> (wr0 addr, wr1 addr)
    scheduled = None                # next cycle's reads: (addrs, writes, second read of a split)
    next_issue = 0
    last_write_cycle = -1
    stats = dict(cycles=0, conflicts=0, bypass=0, split_reads=0, full_stalls=0, max_held=0)
    cycle = -1

    while True:
        held = depth - entries.count(None)
        if scheduled is None and next_issue == len(issues) and cycle > last_write_cycle \
                and (held == 0 or not drain_buffer_at_end):
            break
        current, scheduled = scheduled, None

        # issue decision
        if current is not None and current[2] is not None:
            scheduled = current[2]
        elif next_issue < len(issues):
            if held > held_limit:
                stats['full_stalls'] += 1
            else:
                (addr_a, addr_b), _, writes = issues[next_issue]
                next_issue += 1
                if addr_b is None or addr_b == addr_a:
                    scheduled = ((addr_a,), writes, None)
                elif bank_of(addr_a) == bank_of(addr_b):
                    stats['split_reads'] += 1
                    scheduled = ((addr_a,), None, ((addr_b,), writes, None))
                else:
                    scheduled = ((addr_a, addr_b), writes, None)

        # reads
        read_banks = set()
        if current is not None:
            addrs, writes, _ = current
            read_banks = {bank_of(addr) for addr in addrs}
            held_addrs = {entry[0] for entry in entries if entry is not None}
            stats['bypass'] += sum(addr in held_addrs for addr in addrs)
            if writes is not None:
                last_write_cycle = cycle + write_latency
                pending[last_write_cycle] = writes

        # write requests
        inserts = []
        replaced = set()
        write_banks = set()
        for port, addr in enumerate(pending.pop(cycle, (None, None))):
            if addr is None:
                continue
            bank = bank_of(addr)
            write_banks.add(bank)
            hits = {i for i, entry in enumerate(entries) if entry is not None and entry[0] == addr}
            if hits:
                replaced |= hits
            elif bank in read_banks:
                inserts.append((port, addr, bank))
        stats['conflicts'] += len(inserts)

        # staged drains
        busy = read_banks | write_banks
        drained = [i for i in staged if entries[i][1] not in busy]

        # staging for the next cycle
        # An entry staged now stays out of the next pick even when its drain is blocked, so it waits
        # two more cycles before it can drain.
        ready = [i for i, entry in enumerate(entries)
                 if entry is not None and i not in staged and i not in replaced]
        staged = []
        if ready:
            low, high = ready[0], ready[-1]
            staged.append(low)
            if entries[high][1] != entries[low][1]:
                staged.append(high)

        # new entries, wr0 from the low end and wr1 from the high end
        free = [i for i, entry in enumerate(entries) if entry is None]
        if len(inserts) > len(free):
            raise OverflowError('conflict buffer overflow')
        for port, addr, bank in inserts:
            entries[free.pop(0) if port == 0 else free.pop()] = (addr, bank)
        for i in drained:
            entries[i] = None
        stats['max_held'] = max(stats['max_held'], depth - entries.count(None))
        cycle += 1

    stats['cycles'] = cycle
    return stats


def hazard_distance(groups):
    """Smallest number of issues between a slot's write and its next read, across the whole phase.

    The issue unit never waits between stages, so this must exceed the write latency. Reads by the
    issue right after the writer (split and z multiply pairs) want the old value and are skipped.
    """
    last_write = {}
    smallest = None
    index = 0
    for issues in groups:
        for reads, op, writes in issues:
            for addr in reads:
                if addr is None or addr not in last_write:
                    continue
                distance = index - last_write[addr]
                if distance > 1 and (smallest is None or distance < smallest):
                    smallest = distance
            for addr in writes:
                if addr is not None:
                    last_write[addr] = index
            index += 1
    return smallest


def cycle_budget(depth=16, wall=COSINE):
    """Estimated cycles of every phase of one solve."""
    rows = []
    rows.append((PH_LOAD, dict(cycles=2 * 1024 + 8)))
    for phase in LOCAL_FORWARD:
        rows.append((phase, count_cycles(cached_groups(phase, wall), depth)))
    rows.append((PH_EXFWD, dict(cycles=SLOTS + EXCHANGE_LATENCY + 1)))
    for phase in LOCAL_Z:
        rows.append((phase, count_cycles(cached_groups(phase, wall), depth)))
    rows.append((PH_EXBWD, dict(cycles=SLOTS + EXCHANGE_LATENCY + 1)))
    for phase in LOCAL_BACKWARD:
        rows.append((phase, count_cycles(cached_groups(phase, wall), depth)))
    rows.append((PH_UNLOAD, dict(cycles=2 * 1024 + 8)))
    return rows
