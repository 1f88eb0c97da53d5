import math

BEAMS = 256
PORTS = 16
ANTENNAS = 4
MAX_SUBBANDS = 19

SNAPSHOT_CYCLES = 20
SELECT_CYCLES = 300
DECISION_CYCLES = 200


def rnd(x, n):
    if n == 0:
        return x
    if x >= 0:
        return (x + (1 << (n - 1))) >> n
    return -((-x + (1 << (n - 1))) >> n)


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, x))


def bitlen(x):
    return x.bit_length()


def to_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def float_rnd(x):
    return int(math.floor(x + 0.5)) if x >= 0 else -int(math.floor(-x + 0.5))


# tables

def phasor_table():
    cos_table = [float_rnd(511 * math.cos(2 * math.pi * k / 32)) for k in range(32)]
    sin_table = [cos_table[(k - 8) % 32] for k in range(32)]
    return cos_table, sin_table


def magnitude_table():
    return [float_rnd(1024 * 2 ** (-m / 2)) for m in range(9)]


def log_table():
    return [float_rnd(256 * math.log2(1 + f / 64)) for f in range(64)]


COS, SIN = phasor_table()
A = magnitude_table()
T = log_table()


def phase_index(beam, q):
    m1, m2 = beam // 8, beam % 8
    n1, n2 = q // 2, q % 2
    return (m1 * n1 + 4 * m2 * n2) % 32


def beam_phasors(beam):
    return [(COS[phase_index(beam, q)], SIN[phase_index(beam, q)]) for q in range(PORTS)]


# projection

def projection(ports, phasors):
    acc_i = 0
    acc_q = 0
    for (h_i, h_q), (c, s) in zip(ports, phasors):
        acc_i += h_i * c + h_q * s
        acc_q += h_q * c - h_i * s
    return sat(rnd(acc_i, 12), 16), sat(rnd(acc_q, 12), 16)


def item_power(p):
    return rnd(p[0] * p[0] + p[1] * p[1], 8)


# channel SRAM words to estimates

def unpack_ports(word):
    ports = []
    for j in range(4):
        ports.append((to_signed(word >> (32 * j), 16), to_signed(word >> (32 * j + 16), 16)))
    return ports


def estimates(ce_ram, subbands):
    """h[s][r][pol] is the list of 16 (I, Q) ports of one polarization."""
    h = []
    for s in range(subbands):
        per_antenna = []
        for r in range(ANTENNAS):
            per_pol = []
            for pol in range(2):
                ports = []
                for g in range(4):
                    word = ce_ram[r][8 * s + 4 * pol + g]
                    if word is None:
                        raise ValueError("channel SRAM %d word %d read before any write" % (r, 8 * s + 4 * pol + g))
                    ports += unpack_ports(word)
                per_pol.append(ports)
            per_antenna.append(per_pol)
        h.append(per_antenna)
    return h


# wideband pass

def wideband_pass(h):
    pw = []
    for b in range(BEAMS):
        phasors = beam_phasors(b)
        total = 0
        for per_antenna in h:
            for per_pol in per_antenna:
                for ports in per_pol:
                    total += item_power(projection(ports, phasors))
        assert total < 1 << 32
        pw.append(total)
    return pw


# beam selection

def group_of(beam):
    m1, m2 = beam // 8, beam % 8
    return 4 * (m1 % 4) + (m2 % 4)


def position_of(beam):
    m1, m2 = beam // 8, beam % 8
    return 2 * (m1 // 4) + (m2 // 4)


def group_beam(group, n):
    q1, q2 = group // 4, group % 4
    m1 = 4 * (n // 2) + q1
    m2 = 4 * (n % 2) + q2
    return 8 * m1 + m2


def beam_selection(pw, beams_l):
    # every group is a full orthogonal basis, so only its strongest L beams tell groups apart
    orders = [sorted(range(16), key=lambda n: (-pw[group_beam(g, n)], n)) for g in range(16)]
    sums = [sum(pw[group_beam(g, n)] for n in orders[g][:beams_l]) for g in range(16)]
    group = max(range(16), key=lambda g: (sums[g], -g))
    positions = orders[group][:beams_l]
    return {
        "q1": group // 4,
        "q2": group % 4,
        "group_sums": sums,
        "positions": positions,
        "beams": [group_beam(group, n) for n in positions],
    }


# second pass

def second_pass(h, beams):
    beams_l = len(beams)
    subbands = len(h)
    proj = []
    energy = []
    for c in range(2 * beams_l):
        pol, i = c // beams_l, c % beams_l
        phasors = beam_phasors(beams[i])
        per_subband = [[projection(h[s][r][pol], phasors) for r in range(ANTENNAS)] for s in range(subbands)]
        proj.append(per_subband)
        energy.append(sum(item_power(p) for per_s in per_subband for p in per_s))
    shifts = []
    for s in range(subbands):
        largest = max(max(abs(p[0]), abs(p[1])) for c in range(2 * beams_l) for p in proj[c][s])
        shifts.append(max(0, bitlen(largest) - 7))
    return proj, energy, shifts


# layer solutions

def strongest_coefficients(energy):
    coefficients = range(len(energy))
    cs1 = max(coefficients, key=lambda c: (energy[c], -c))
    cs2 = max((c for c in coefficients if c != cs1), key=lambda c: (energy[c], -c))
    return [cs1, cs1, cs2]


def search_orders(strongest, count):
    return [[c for c in range(count) if c != strongest[j]] for j in range(3)]


def step_list(orders):
    steps = [(0, c) for c in orders[0]]
    for k in range(len(orders[1])):
        steps.append((1, orders[1][k]))
        steps.append((2, orders[2][k]))
    return steps


# coefficient terms

def amplitude_square(m):
    return 128 >> m


def term(p4, m, f, shift):
    d = 6 + shift
    result = []
    for p_i, p_q in p4:
        if f % 2 == 0:
            x = rnd(A[m] * p_i, d)
            y = rnd(A[m] * p_q, d)
        else:
            x = rnd(A[m + 1] * (p_i - p_q), d)
            y = rnd(A[m + 1] * (p_i + p_q), d)
        for _ in range(f // 2):
            x, y = -y, x
        result.append((x, y))
    return result


def coefficient_term(p4, k1, k2, f, shift):
    if k1 == 7:
        return ZERO
    return term(p4, k1 + k2, f, shift)


def coefficient_a2(k1, k2):
    if k1 == 7:
        return 0
    return amplitude_square(k1 + k2)


ZERO = [(0, 0)] * ANTENNAS


def add(a, b):
    return [(x[0] + y[0], x[1] + y[1]) for x, y in zip(a, b)]


def sub(a, b):
    return [(x[0] - y[0], x[1] - y[1]) for x, y in zip(a, b)]


def check_width(g):
    for x, y in g:
        assert -32768 <= x <= 32767 and -32768 <= y <= 32767, "effective channel over 16 bits"


# scorer

def l2(x):
    assert x >= 1
    e = bitlen(x) - 1
    if e >= 6:
        m = rnd(x, e - 6)
    else:
        m = x << (6 - e)
    if m == 128:
        e, m = e + 1, 64
    return 256 * e + T[m - 64]


def scorer(g1, g2, v, w1, w2):
    check_width(g1)
    check_width(g2)
    a = [(rnd(x, 4), rnd(y, 4)) for x, y in g1]
    b = [(rnd(x, 4), rnd(y, 4)) for x, y in g2]
    for x, y in a + b:
        assert -2048 <= x <= 2047 and -2048 <= y <= 2047
    n1 = min((1 << 30) - 1, rnd(v * w1, 7))
    n2 = min((1 << 30) - 1, rnd(v * w2, 7))
    g11 = sum(x * x + y * y for x, y in a)
    g22 = sum(x * x + y * y for x, y in b)
    g12r = sum(p[0] * q[0] + p[1] * q[1] for p, q in zip(a, b))
    g12i = sum(p[0] * q[1] - p[1] * q[0] for p, q in zip(a, b))
    assert g11 < 1 << 24 and g22 < 1 << 24
    assert -(1 << 24) <= g12r < 1 << 24 and -(1 << 24) <= g12i < 1 << 24
    x = g12r * g12r + g12i * g12i
    assert x < 1 << 48
    a1 = g11 + n1
    a2 = g22 + n2
    d = a1 * a2 - x
    assert 1 <= d < 1 << 62
    c1 = l2(d) - l2(n1) - l2(a2)
    c2 = l2(d) - l2(n2) - l2(a1)
    assert -32768 <= c1 <= 32767 and -32768 <= c2 <= 32767
    return c1, c2


def subband_noise(noise, shift):
    return max(1, rnd(noise, 2 * shift))


# sweeps

def candidate(j, g, n, extra, a2):
    if j == 0:
        return add(g[0], extra), ZERO, n[0] + a2, 128
    if j == 1:
        return add(g[1], extra), g[2], 2 * (n[1] + a2), 2 * n[2]
    return g[1], add(g[2], extra), 2 * n[1], 2 * (n[2] + a2)


def phase_sweep(proj, shifts, noise_v, strongest, steps):
    phases = []
    kept = []
    for s in range(len(shifts)):
        g = [term(proj[strongest[j]][s], 0, 0, shifts[s]) for j in range(3)]
        n = [128, 128, 128]
        phase = [dict() for _ in range(3)]
        for j, c in steps:
            best = None
            for f in range(8):
                t = term(proj[c][s], 0, f, shifts[s])
                g1, g2, w1, w2 = candidate(j, g, n, t, 128)
                c1, c2 = scorer(g1, g2, noise_v[s], w1, w2)
                if best is None or c1 + c2 > best[0]:
                    best = (c1 + c2, f, t)
            phase[j][c] = best[1]
            g[j] = add(g[j], best[2])
            n[j] += 128
        phases.append(phase)
        kept.append(g)
    return phases, kept


def wideband_amplitude_sweep(proj, shifts, noise_v, steps, phases, kept, beams_l):
    levels = [dict() for _ in range(3)]
    sums = {}
    for j, c in steps:
        totals = []
        for k1 in range(8):
            total = 0
            nf = 128 * (2 * beams_l - 1) + coefficient_a2(k1, 0)
            for s in range(len(shifts)):
                f = phases[s][j][c]
                g = kept[s]
                h = add(sub(g[j], term(proj[c][s], 0, f, shifts[s])),
                        coefficient_term(proj[c][s], k1, 0, f, shifts[s]))
                if j == 0:
                    c1, c2 = scorer(h, ZERO, noise_v[s], nf, 128)
                elif j == 1:
                    c1, c2 = scorer(h, g[2], noise_v[s], 2 * nf, 512 * beams_l)
                else:
                    c1, c2 = scorer(g[1], h, noise_v[s], 512 * beams_l, 2 * nf)
                total += c1 + c2
            assert -(1 << 23) <= total < 1 << 23
            totals.append(total)
        best = 0
        for k1 in range(1, 8):
            if totals[k1] > totals[best]:
                best = k1
        levels[j][c] = best
        sums[(j, c)] = totals
    return levels, sums


def subband_amplitude_sweep(proj, shifts, noise_v, strongest, steps, phases, levels):
    flags = []
    rank1 = []
    rank2 = []
    last0 = max(k for k, step in enumerate(steps) if step[0] == 0)
    last2 = max(k for k, step in enumerate(steps) if step[0] == 2)
    for s in range(len(shifts)):
        g = [term(proj[strongest[j]][s], 0, 0, shifts[s]) for j in range(3)]
        n = [128, 128, 128]
        flag = [dict() for _ in range(3)]
        for k, (j, c) in enumerate(steps):
            f = phases[s][j][c]
            k1 = levels[j][c]
            best = None
            for k2 in range(2):
                t = coefficient_term(proj[c][s], k1, k2, f, shifts[s])
                a2 = coefficient_a2(k1, k2)
                g1, g2, w1, w2 = candidate(j, g, n, t, a2)
                c1, c2 = scorer(g1, g2, noise_v[s], w1, w2)
                if best is None or c1 + c2 > best[0]:
                    best = (c1 + c2, k2, t, a2, c1, c2)
            flag[j][c] = best[1]
            g[j] = add(g[j], best[2])
            n[j] += best[3]
            if k == last0:
                rank1.append(best[0])
            if k == last2:
                rank2.append((best[4], best[5]))
        flags.append(flag)
    return flags, rank1, rank2


# decision and report

def decision(rank1, rank2):
    cap1 = sum(rank1)
    cap_a = sum(c1 for c1, _ in rank2)
    cap_b = sum(c2 for _, c2 in rank2)
    cap2 = cap_a + cap_b
    for value in (cap1, cap_a, cap_b, cap2):
        assert -(1 << 23) <= value < 1 << 23
    rank = 2 if cap2 > cap1 else 1
    if rank == 1:
        layers = [0]
    elif cap_b > cap_a:
        layers = [2, 1]
    else:
        layers = [1, 2]
    return {"cap1": cap1, "cap2": cap2, "cap_a": cap_a, "cap_b": cap_b, "rank": rank, "layers": layers}


def i2_field(j, s, strongest, phases, flags, count):
    field = 0
    for c in range(count):
        if c == strongest[j]:
            continue
        field |= (phases[s][j][c] | flags[s][j][c] << 3) << (4 * c)
    return field


def pack_antennas(g):
    word = 0
    for r, (x, y) in enumerate(g):
        word |= (x & 0xFFFF) << (32 * r) | (y & 0xFFFF) << (32 * r + 16)
    return word


def report_words(result, sequence, error):
    beams_l = result["L"]
    subbands = result["S"]
    count = 2 * beams_l
    strongest = result["strongest"]
    layers = result["decision"]["layers"]
    positions = result["positions"] + [0] * (4 - beams_l)

    header = 0
    for i in range(4):
        header |= positions[i] << (4 * i)
    header |= result["q1"] << 16 | result["q2"] << 18
    header |= strongest[layers[0]] << 20
    if len(layers) == 2:
        header |= strongest[layers[1]] << 23
    header |= (len(layers) - 1) << 26
    header |= (beams_l - 2) << 27
    header |= subbands << 29
    header |= int(error) << 34
    header |= (sequence % 256) << 35

    amplitudes = 0
    for layer, j in enumerate(layers):
        for c in range(count):
            k1 = 0 if c == strongest[j] else result["levels"][j][c]
            amplitudes |= k1 << (24 * layer + 3 * c)

    capacities = (result["decision"]["cap1"] & 0xFFFFFF) | (result["decision"]["cap2"] & 0xFFFFFF) << 24

    words = [header, amplitudes, capacities]
    for s in range(subbands):
        word = 0
        for layer, j in enumerate(layers):
            word |= result["i2"][s][j] << (32 * layer)
        words.append(word)
    return words


def compute_report(h, beams_l, noise):
    subbands = len(h)
    count = 2 * beams_l
    pw = wideband_pass(h)
    selection = beam_selection(pw, beams_l)
    proj, energy, shifts = second_pass(h, selection["beams"])
    strongest = strongest_coefficients(energy)
    orders = search_orders(strongest, count)
    steps = step_list(orders)
    noise_v = [subband_noise(noise, shifts[s]) for s in range(subbands)]
    phases, kept = phase_sweep(proj, shifts, noise_v, strongest, steps)
    levels, level_sums = wideband_amplitude_sweep(proj, shifts, noise_v, steps, phases, kept, beams_l)
    flags, rank1, rank2 = subband_amplitude_sweep(proj, shifts, noise_v, strongest, steps, phases, levels)
    decided = decision(rank1, rank2)
    i2 = [[i2_field(j, s, strongest, phases, flags, count) for j in range(3)] for s in range(subbands)]

    proj_ram = {}
    for s in range(subbands):
        for c in range(count):
            proj_ram[8 * s + c] = pack_antennas(proj[c][s])
        for j in range(3):
            proj_ram[152 + 3 * s + j] = pack_antennas(kept[s][j])
        proj_ram[224 + s] = i2[s][0] | i2[s][1] << 32 | i2[s][2] << 64

    return {
        "S": subbands, "L": beams_l, "NOISE": noise,
        "pw": pw, "q1": selection["q1"], "q2": selection["q2"],
        "group_sums": selection["group_sums"],
        "positions": selection["positions"], "beams": selection["beams"],
        "proj": proj, "energy": energy, "shifts": shifts, "noise_v": noise_v,
        "strongest": strongest, "steps": steps,
        "phases": phases, "kept": kept, "levels": levels, "level_sums": level_sums,
        "flags": flags, "rank1": rank1, "rank2": rank2,
        "decision": decided, "i2": i2, "proj_ram": proj_ram,
    }


# stream level

def new_channel_ram():
    return [[None] * 256 for _ in range(ANTENNAS)]


def load(beats, start, subbands, ce_ram):
    """Apply one report's load from beats[start:]; return (next index, error, beats written)."""
    last = 32 * subbands - 1
    k = 0
    index = start
    while True:
        if index >= len(beats):
            raise ValueError("stream ends inside the load of a report")
        tdata, tlast = beats[index]
        index += 1
        if k <= last:
            s, r, w = k // 32, (k // 8) % 4, k % 8
            ce_ram[r][8 * s + w] = tdata
        if tlast:
            return index, k != last, min(k, last) + 1
        k += 1


def run_stream(beats, configs, ce_ram=None):
    """beats: list of (tdata, tlast); configs: one (S, L, NOISE) per report."""
    if ce_ram is None:
        ce_ram = new_channel_ram()
    index = 0
    reports = []
    for sequence, (subbands, beams_l, noise) in enumerate(configs):
        index, error, written = load(beats, index, subbands, ce_ram)
        result = compute_report(estimates(ce_ram, subbands), beams_l, noise)
        result["error"] = error
        result["sequence"] = sequence
        result["beats"] = index
        result["written"] = written
        result["words"] = report_words(result, sequence, error)
        result["cycles"] = cycles(subbands, beams_l)
        reports.append(result)
    if index != len(beats):
        raise ValueError("beats left after the last report")
    return reports


def report_beats(words):
    return [(word, k == len(words) - 1) for k, word in enumerate(words)]


# processing time

def cycles(subbands, beams_l, load_beats=None):
    pairs = (subbands + 1) // 2
    if load_beats is None:
        load_beats = 32 * subbands
    return (SNAPSHOT_CYCLES
            + load_beats
            + 512 * subbands * 16
            + SELECT_CYCLES
            + 32 * beams_l * subbands
            + 3 * 72 * (2 * beams_l - 1) * pairs
            + DECISION_CYCLES)


# case files

def read_hex(path):
    with open(path) as source:
        return [line.strip() for line in source if line.strip() and not line.startswith("//")]


def read_case(folder):
    meta = [int(x, 16) for x in read_hex(folder + "/meta.hex")]
    beats = [(int(x[1:], 16), x[0] == "1") for x in read_hex(folder + "/ce.hex")]
    return meta, beats


def dump(folder):
    """print the intermediate memories of every report of a case"""
    meta, beats = read_case(folder)
    reports = run_stream(beats, [(meta[1], meta[2], meta[3])] * meta[0])
    for r in reports:
        print("report %d" % r["sequence"])
        for b in range(BEAMS):
            print("pw %3d %08x" % (b, r["pw"][b]))
        for address in sorted(r["proj_ram"]):
            print("proj %3d %032x" % (address, r["proj_ram"][address]))


if __name__ == "__main__":
    import sys
    dump(sys.argv[1])
