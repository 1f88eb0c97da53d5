import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pmi_model as pm

SPEC_COS = [511, 501, 472, 425, 361, 284, 196, 100]
SPEC_A = [1024, 724, 512, 362, 256, 181, 128, 91, 64]
SPEC_T = [
    0, 6, 11, 17, 22, 28, 33, 38, 44, 49, 54, 59, 63, 68, 73, 78,
    82, 87, 92, 96, 100, 105, 109, 113, 118, 122, 126, 130, 134, 138, 142, 146,
    150, 154, 157, 161, 165, 169, 172, 176, 179, 183, 186, 190, 193, 197, 200, 203,
    207, 210, 213, 216, 220, 223, 226, 229, 232, 235, 238, 241, 244, 247, 250, 253,
]

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)


# tables

def check_tables():
    expect(pm.COS[:8] == SPEC_COS, "phasor table differs from the specification: %s" % pm.COS[:8])
    expect(pm.A == SPEC_A, "magnitude table differs from the specification: %s" % pm.A)
    expect(pm.T == SPEC_T, "log2 table differs from the specification")
    for k in range(32):
        expect(abs(pm.COS[k] - 511 * math.cos(2 * math.pi * k / 32)) <= 0.5, "C[%d] off" % k)
        expect(abs(pm.SIN[k] - 511 * math.sin(2 * math.pi * k / 32)) <= 0.5, "S[%d] off" % k)
    for m in range(9):
        expect(abs(pm.A[m] - 1024 * 2 ** (-m / 2)) <= 0.5, "A[%d] off" % m)
    for f in range(64):
        expect(abs(pm.T[f] - 256 * math.log2(1 + f / 64)) <= 0.5, "T[%d] off" % f)


def check_log(rng):
    worst = (0.0, 0.0)
    for _ in range(20000):
        x = rng.randrange(1, 1 << rng.randint(1, 62))
        error = pm.l2(x) - 256 * math.log2(x)
        worst = (min(worst[0], error), max(worst[1], error))
        expect(abs(error) <= 256 * math.log2(1 + 1 / 128) + 0.5, "L2(%d) off by %.2f" % (x, error))
    return "L2 against 256 log2: error %.2f to %.2f" % worst


# projection, power and terms

def float_projection(ports, beam):
    total = 0j
    for q, (h_i, h_q) in enumerate(ports):
        total += complex(h_i, h_q) * cmath.exp(-2j * math.pi * pm.phase_index(beam, q) / 32) * 511 / 4096
    return total


def table_projection(ports, beam):
    """exact projection with the specification's rounded phasors, before the final rounding"""
    total_i = 0
    total_q = 0
    for q, (h_i, h_q) in enumerate(ports):
        k = pm.phase_index(beam, q)
        c = math.floor(511 * math.cos(2 * math.pi * k / 32) + 0.5) if math.cos(2 * math.pi * k / 32) >= 0 \
            else -math.floor(-511 * math.cos(2 * math.pi * k / 32) + 0.5)
        s = math.floor(511 * math.sin(2 * math.pi * k / 32) + 0.5) if math.sin(2 * math.pi * k / 32) >= 0 \
            else -math.floor(-511 * math.sin(2 * math.pi * k / 32) + 0.5)
        total_i += h_i * c + h_q * s
        total_q += h_q * c - h_i * s
    return total_i / 4096, total_q / 4096


def random_ports(rng, bits):
    return [(rng.randint(-(1 << bits), (1 << bits) - 1), rng.randint(-(1 << bits), (1 << bits) - 1))
            for _ in range(pm.PORTS)]


def check_projection(rng):
    worst = 0.0
    for _ in range(3000):
        ports = random_ports(rng, rng.randint(4, 13))
        beam = rng.randrange(pm.BEAMS)
        p = pm.projection(ports, pm.beam_phasors(beam))
        exact = float_projection(ports, beam)
        bound = sum(abs(complex(*h)) for h in ports) * 0.5 * math.sqrt(2) / 4096 + 0.5
        error = max(abs(p[0] - exact.real), abs(p[1] - exact.imag))
        worst = max(worst, error / bound)
        expect(error <= bound, "projection beam %d off by %.2f, bound %.2f" % (beam, error, bound))
        table_i, table_q = table_projection(ports, beam)
        if max(abs(table_i), abs(table_q)) < 32767:
            expect(max(abs(p[0] - table_i), abs(p[1] - table_q)) <= 0.5,
                   "projection beam %d differs from the rounded-phasor sum by more than its rounding" % beam)
        e = pm.item_power(p)
        expect(abs(e - (p[0] ** 2 + p[1] ** 2) / 256) <= 0.5, "item power off")
    return "projection against float DFT: worst error %.2f of its rounding bound" % worst


def check_terms(rng):
    worst = 0.0
    for _ in range(3000):
        shift = rng.randint(0, 9)
        limit = (1 << (7 + shift)) - 1
        p4 = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(4)]
        m = rng.randint(0, 7)
        f = rng.randint(0, 7)
        t = pm.term(p4, m, f, shift)
        for (p_i, p_q), (x, y) in zip(p4, t):
            exact = complex(p_i, p_q) * 1024 * 2 ** (-m / 2) * cmath.exp(1j * math.pi * f / 4) / 2 ** (6 + shift)
            bound = 0.5 * (abs(p_i) + abs(p_q)) / 2 ** (6 + shift) + 0.5
            error = max(abs(x - exact.real), abs(y - exact.imag))
            worst = max(worst, error / bound)
            expect(error <= bound, "term m %d f %d off by %.2f" % (m, f, error))
            expect(max(abs(x), abs(y)) < 2 ** 11.5, "term over 2^11.5")
    return "terms against float rotation: worst error %.2f of its rounding bound" % worst


# scorer against the MMSE receiver

def solve(matrix, vector):
    n = len(vector)
    a = [row[:] + [vector[k]] for k, row in enumerate(matrix)]
    for col in range(n):
        pivot = max(range(col, n), key=lambda k: abs(a[k][col]))
        a[col], a[pivot] = a[pivot], a[col]
        for k in range(n):
            if k != col:
                ratio = a[k][col] / a[col][col]
                a[k] = [x - ratio * y for x, y in zip(a[k], a[col])]
    return [a[k][n] / a[k][k] for k in range(n)]


def mmse_capacity(h1, h2, noise):
    """256 log2(1 + SINR) of each layer of the MMSE receiver."""
    result = []
    for wanted, other in ((h1, h2), (h2, h1)):
        cov = [[other[a] * other[b].conjugate() + (noise if a == b else 0) for b in range(4)] for a in range(4)]
        z = solve(cov, wanted)
        sinr = sum(w.conjugate() * x for w, x in zip(wanted, z)).real
        result.append(256 * math.log2(1 + sinr))
    return result


def check_scorer(rng, low_noise=False, tolerance=16):
    worst = 0.0
    for _ in range(1500):
        size = rng.choice([2 ** 9, 2 ** 12, 2 ** 14])
        g1 = [(rng.randint(-size, size), rng.randint(-size, size)) for _ in range(4)]
        g2 = [(rng.randint(-size, size), rng.randint(-size, size)) for _ in range(4)] if rng.random() < 0.7 else pm.ZERO
        v = rng.randint(1, 63) if low_noise else rng.randint(64, 1 << rng.randint(6, 20))
        w1 = rng.choice([128, 256, 512, 1024]) + rng.randrange(0, 1024, 16)
        w2 = 128 if g2 is pm.ZERO else rng.choice([256, 512, 1024]) + rng.randrange(0, 1024, 32)
        c1, c2 = pm.scorer(g1, g2, v, w1, w2)
        h1 = [complex(pm.rnd(x, 4), pm.rnd(y, 4)) * math.sqrt(128 / w1) for x, y in g1]
        h2 = [complex(pm.rnd(x, 4), pm.rnd(y, 4)) * math.sqrt(128 / w2) for x, y in g2]
        f1, f2 = mmse_capacity(h1, h2, float(v))
        error = max(abs(c1 - f1), abs(c2 - f2))
        worst = max(worst, error)
        expect(low_noise or error <= tolerance, "scorer off by %.1f (C1 %d/%.1f, C2 %d/%.1f)" % (error, c1, f1, c2, f2))
    if low_noise:
        return "scorer with v below 64, not checked: worst error %.1f, from rounding v w / 2^7" % worst
    return "scorer against float MMSE with normalization, v of 64 or more: worst error %.1f (limit %d)" % (worst, tolerance)


def check_scorer_low_noise(rng):
    return check_scorer(rng, low_noise=True)


# whole report against float math

def check_report(rng, tolerance=12):
    subbands, beams_l = 3, 3
    h = []
    paths = [(rng.uniform(0, 32), rng.uniform(0, 8), complex(rng.gauss(0, 1), rng.gauss(0, 1))) for _ in range(3)]
    for s in range(subbands):
        per_antenna = []
        for r in range(pm.ANTENNAS):
            per_pol = []
            for pol in range(2):
                ports = []
                gains = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in paths]
                for q in range(pm.PORTS):
                    n1, n2 = q // 2, q % 2
                    x = sum(gain * 700 * cmath.exp(2j * math.pi * (u1 * n1 / 32 + u2 * n2 / 8))
                            for (u1, u2, _), gain in zip(paths, gains))
                    x += complex(rng.gauss(0, 40), rng.gauss(0, 40))
                    ports.append((pm.sat(pm.float_rnd(x.real), 16), pm.sat(pm.float_rnd(x.imag), 16)))
                per_pol.append(ports)
            per_antenna.append(per_pol)
        h.append(per_antenna)
    noise = 1 << 19
    result = pm.compute_report(h, beams_l, noise)

    worst = 0.0
    for b in range(0, pm.BEAMS, 7):
        exact = sum(abs(float_projection(ports, b)) ** 2 / 256 for a in h for per_pol in a for ports in per_pol)
        error = abs(result["pw"][b] - exact)
        expect(error <= 0.02 * exact + 200, "pw[%d] off by %.0f" % (b, error))

    def precoded(s, j, with_flags):
        weight = 0.0
        out = [0j] * 4
        for c in range(2 * beams_l):
            if c == result["strongest"][j]:
                amplitude, phase = 1.0, 0
            else:
                k1 = result["levels"][j][c]
                k2 = result["flags"][s][j][c] if with_flags else 0
                amplitude = 0.0 if k1 == 7 else 2 ** (-(k1 + k2) / 2)
                phase = result["phases"][s][j][c]
            pol, i = c // beams_l, c % beams_l
            beam = result["beams"][i]
            weight += amplitude ** 2
            for r in range(4):
                p = float_projection(h[s][r][pol], beam)
                out[r] += amplitude * cmath.exp(1j * math.pi * phase / 4) * p / 2 ** result["shifts"][s]
        return out, weight

    for s in range(subbands):
        noise_v = noise / 4 ** result["shifts"][s]
        g0, n0 = precoded(s, 0, True)
        rank1 = mmse_capacity([x / math.sqrt(n0) for x in g0], [0j] * 4, noise_v)
        error = abs(result["rank1"][s] - sum(rank1))
        worst = max(worst, error)
        expect(error <= tolerance, "subband %d rank-1 capacity %d, float %.1f" % (s, result["rank1"][s], sum(rank1)))
        g1, n1 = precoded(s, 1, True)
        g2, n2 = precoded(s, 2, True)
        rank2 = mmse_capacity([x / math.sqrt(2 * n1) for x in g1], [x / math.sqrt(2 * n2) for x in g2], noise_v)
        for k in range(2):
            error = abs(result["rank2"][s][k] - rank2[k])
            worst = max(worst, error)
            expect(error <= tolerance, "subband %d rank-2 layer %d capacity %d, float %.1f"
                   % (s, k, result["rank2"][s][k], rank2[k]))
    return "report capacities against float MMSE of the chosen precoder: worst error %.1f (limit %d)" % (worst, tolerance)


def check_cycles():
    expect(pm.cycles(5, 4) == 46816, "sustained cycle count %d, the specification gives 46,816" % pm.cycles(5, 4))
    return "cycles: S=5 L=4 %d, S=19 L=4 %d" % (pm.cycles(5, 4), pm.cycles(19, 4))


def corrupt(name):
    if name == "log":
        pm.T[40] += 3
    elif name == "phasor":
        pm.COS[3] += 2
        pm.SIN[(3 + 8) % 32] += 2
    elif name == "magnitude":
        pm.A[1] += 6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", choices=["log", "phasor", "magnitude"],
                        help="damage one model table to see the check fail")
    args = parser.parse_args()
    if args.corrupt:
        corrupt(args.corrupt)

    rng = random.Random(7)
    check_tables()
    for step in (check_log, check_projection, check_terms, check_scorer, check_scorer_low_noise, check_report):
        print(step(rng))
    print(check_cycles())

    for message in failures[:20]:
        print("FAIL " + message)
    if failures:
        print("%d mismatches" % len(failures))
        sys.exit(1)
    print("model self-check passed")


if __name__ == "__main__":
    main()
