#!/usr/bin/env python3
# =============================================================================
# turbo.py: bit-exact LTE turbo reference model
# =============================================================================

import argparse
import math
import sys

import numpy as np

if __package__:
    from .crc import CRC_LENGTH, crc24a_attach, crc24a_check
else:
    from crc import CRC_LENGTH, crc24a_attach, crc24a_check

WINDOWS = 4
SUB_WINDOW = 32
STATES = 8
LLR_MAX = 127
METRIC_BITS = 12
METRIC_SPREAD = 1 << (METRIC_BITS - 1)
KNOWN_STATE_OFFSET = -512
MAX_ITERATIONS = 8
LLR_SCALE = 8.0

# Cycle schedule of the RTL, counted from the first cycle of a half-iteration.
# The last sub-window waits until the stored-metric RAM has taken the final
# forward metrics and the previous boundary and has read its start metrics.
FORWARD_START = 10
LAST_SUB_WINDOW_GAP = 3
SHORT_BLOCK_GAP = 2
NEXT_HALF_MARGIN = 3
SETUP_CYCLES = 4
WRITE_LATENCY = 5
DONE_LATENCY = 1


# =============================================================================
# QPP interleaver
# =============================================================================

# (f1, f2) of the LTE turbo interleaver, 3GPP TS 36.212 table 5.1.3-3, for
# every K up to 2,048
QPP_TABLE = {
    40: (3, 10), 48: (7, 12), 56: (19, 42), 64: (7, 16), 72: (7, 18),
    80: (11, 20), 88: (5, 22), 96: (11, 24), 104: (7, 26), 112: (41, 84),
    120: (103, 90), 128: (15, 32), 136: (9, 34), 144: (17, 108), 152: (9, 38),
    160: (21, 120), 168: (101, 84), 176: (21, 44), 184: (57, 46), 192: (23, 48),
    200: (13, 50), 208: (27, 52), 216: (11, 36), 224: (27, 56), 232: (85, 58),
    240: (29, 60), 248: (33, 62), 256: (15, 32), 264: (17, 198), 272: (33, 68),
    280: (103, 210), 288: (19, 36), 296: (19, 74), 304: (37, 76), 312: (19, 78),
    320: (21, 120), 328: (21, 82), 336: (115, 84), 344: (193, 86), 352: (21, 44),
    360: (133, 90), 368: (81, 46), 376: (45, 94), 384: (23, 48), 392: (243, 98),
    400: (151, 40), 408: (155, 102), 416: (25, 52), 424: (51, 106), 432: (47, 72),
    440: (91, 110), 448: (29, 168), 456: (29, 114), 464: (247, 58), 472: (29, 118),
    480: (89, 180), 488: (91, 122), 496: (157, 62), 504: (55, 84), 512: (31, 64),
    528: (17, 66), 544: (35, 68), 560: (227, 420), 576: (65, 96), 592: (19, 74),
    608: (37, 76), 624: (41, 234), 640: (39, 80), 656: (185, 82), 672: (43, 252),
    688: (21, 86), 704: (155, 44), 720: (79, 120), 736: (139, 92), 752: (23, 94),
    768: (217, 48), 784: (25, 98), 800: (17, 80), 816: (127, 102), 832: (25, 52),
    848: (239, 106), 864: (17, 48), 880: (137, 110), 896: (215, 112), 912: (29, 114),
    928: (15, 58), 944: (147, 118), 960: (29, 60), 976: (59, 122), 992: (65, 124),
    1008: (55, 84), 1024: (31, 64), 1056: (17, 66), 1088: (171, 204), 1120: (67, 140),
    1152: (35, 72), 1184: (19, 74), 1216: (39, 76), 1248: (19, 78), 1280: (199, 240),
    1312: (21, 82), 1344: (211, 252), 1376: (21, 86), 1408: (43, 88), 1440: (149, 60),
    1472: (45, 92), 1504: (49, 846), 1536: (71, 48), 1568: (13, 28), 1600: (17, 80),
    1632: (25, 102), 1664: (183, 104), 1696: (55, 954), 1728: (127, 96), 1760: (27, 110),
    1792: (29, 112), 1824: (29, 114), 1856: (57, 116), 1888: (45, 354), 1920: (31, 120),
    1952: (59, 610), 1984: (185, 124), 2016: (113, 420), 2048: (31, 64),
}

BLOCK_SIZES = sorted(QPP_TABLE)


def interleaver(k):
    f1, f2 = QPP_TABLE[k]
    return [(f1 * i + f2 * i * i) % k for i in range(k)]


def interleaver_recursive(k):
    """pi(x + 1) = pi(x) + g(x), g(x + 1) = g(x) + 2 f2, all mod K."""
    f1, f2 = QPP_TABLE[k]
    position = 0
    step = (f1 + f2) % k
    increment = (2 * f2) % k
    result = []
    for _ in range(k):
        result.append(position)
        position = (position + step) % k
        step = (step + increment) % k
    return result


def lane_offset(k, window):
    """Window of pi(jW + x) minus window of pi(x), mod 4: j f1 mod 4 (f2 is even)."""
    return (window * QPP_TABLE[k][0]) % WINDOWS


def check_table():
    """Permutation, contention-free mapping of four windows and the lane rule."""
    for k in BLOCK_SIZES:
        f1, f2 = QPP_TABLE[k]
        pi = interleaver(k)
        assert sorted(pi) == list(range(k)), f'K {k}: not a permutation'
        assert pi == interleaver_recursive(k), f'K {k}: recursion differs'
        assert f2 % 2 == 0, f'K {k}: f2 odd'
        width = k // WINDOWS
        for x in range(width):
            offsets = {pi[j * width + x] % width for j in range(WINDOWS)}
            lanes = [pi[j * width + x] // width for j in range(WINDOWS)]
            assert offsets == {pi[x] % width}, f'K {k}: offsets differ at {x}'
            assert sorted(lanes) == list(range(WINDOWS)), f'K {k}: windows collide at {x}'
            for j in range(WINDOWS):
                assert lanes[j] == (lanes[0] + lane_offset(k, j)) % WINDOWS, f'K {k}: lane rule at {x}'
    return len(BLOCK_SIZES)


# =============================================================================
# Trellis
# =============================================================================

# State s = 4 D1 + 2 D2 + D3, D1 the newest register. g0 = 13 (feedback
# 1 + D^2 + D^3), g1 = 15 (parity 1 + D + D^3).
def transition(state, bit):
    d1, d2, d3 = state >> 2 & 1, state >> 1 & 1, state & 1
    feedback = bit ^ d2 ^ d3
    parity = feedback ^ d1 ^ d3
    return (feedback << 2) | (state >> 1), parity


def tail_transition(state):
    """Termination step: the input equals the feedback, so zero is shifted in."""
    d1, d2, d3 = state >> 2 & 1, state >> 1 & 1, state & 1
    return state >> 1, d2 ^ d3, d1 ^ d3


NEXT = [[transition(s, u)[0] for u in (0, 1)] for s in range(STATES)]
PARITY = [[transition(s, u)[1] for u in (0, 1)] for s in range(STATES)]
PREVIOUS = [[(s, u, PARITY[s][u]) for s in range(STATES) for u in (0, 1) if NEXT[s][u] == n]
            for n in range(STATES)]


def rsc_encode(bits):
    state = 0
    parity = []
    for bit in bits:
        state, z = transition(state, bit)
        parity.append(z)
    tail = []
    for _ in range(3):
        next_state, x, z = tail_transition(state)
        tail.append((x, z))
        state = next_state
    assert state == 0
    return parity, tail


def encode(k, bits):
    """Turbo-encode K bits into d0, d1, d2 of K + 4 bits each (tail order of 36.212 5.1.3.2.2)."""
    if k not in QPP_TABLE or len(bits) != k:
        raise ValueError(f'no turbo code for K {k} with {len(bits)} bits')
    bits = [int(b) & 1 for b in bits]
    pi = interleaver(k)
    z, tail1 = rsc_encode(bits)
    zp, tail2 = rsc_encode([bits[pi[i]] for i in range(k)])
    (x0, z0), (x1, z1), (x2, z2) = tail1
    (y0, w0), (y1, w1), (y2, w2) = tail2
    d0 = bits + [x0, z1, y0, w1]
    d1 = z + [z0, x2, w0, y2]
    d2 = zp + [x1, z2, y1, w2]
    return d0, d1, d2


# =============================================================================
# Fixed-point rules
# =============================================================================

def sat127(value):
    return max(-LLR_MAX, min(LLR_MAX, value))


def branch_set(systematic, parity):
    """Branch metrics indexed by 2x + z: (0,0) 2 floor((Lu + Lp) / 2), (0,1) Lu, (1,0) Lp, (1,1) 0."""
    return (2 * ((systematic + parity) >> 1), systematic, parity, 0)


def scale_extrinsic(value):
    return (3 * value) >> 2


def check_compare(first, second):
    assert abs(first - second) < METRIC_SPREAD, 'metric spread reaches 2048'


def acs(first, second):
    check_compare(first, second)
    return first if first >= second else second


def forward_step(alpha, branch):
    result = []
    for n in range(STATES):
        (s0, u0, z0), (s1, u1, z1) = PREVIOUS[n]
        result.append(acs(alpha[s0] + branch[2 * u0 + z0], alpha[s1] + branch[2 * u1 + z1]))
    return result


def backward_step(beta, branch):
    return [acs(beta[NEXT[s][0]] + branch[PARITY[s][0]], beta[NEXT[s][1]] + branch[2 + PARITY[s][1]])
            for s in range(STATES)]


def extrinsic(alpha, beta, parity):
    """Le = max over u = 0 minus max over u = 1 of alpha + beta + (z == 0 ? Lp : 0)."""
    best = []
    for u in (0, 1):
        terms = [alpha[s] + beta[NEXT[s][u]] + (0 if PARITY[s][u] else parity) for s in range(STATES)]
        assert max(terms) - min(terms) < METRIC_SPREAD, 'extrinsic spread reaches 2048'
        best.append(max(terms))
    value = best[0] - best[1]
    assert -METRIC_SPREAD <= value < METRIC_SPREAD, 'extrinsic exceeds 12 bits'
    return value


def tail_metrics(tail_llrs):
    """beta_K from the three termination steps, starting from zero at K + 3."""
    beta = [0] * STATES
    for systematic, parity in reversed(tail_llrs):
        branch = branch_set(systematic, parity)
        updated = []
        for s in range(STATES):
            next_state, x, z = tail_transition(s)
            updated.append(beta[next_state] + branch[2 * x + z])
        beta = updated
    return beta


def clamp_llrs(values):
    return [max(-LLR_MAX, min(LLR_MAX, int(v))) for v in values]


# =============================================================================
# Schedule
# =============================================================================

def sub_windows(width):
    """Sub-windows of a window: (first step, length); only the last can be short."""
    count = -(-width // SUB_WINDOW)
    return [(m * SUB_WINDOW, min(SUB_WINDOW, width - m * SUB_WINDOW)) for m in range(count)]


def half_timing(k):
    """Cycle of the last sub-window start and the half-iteration period."""
    width = k // WINDOWS
    count = len(sub_windows(width))
    last = width - (count - 1) * SUB_WINDOW
    if count > 1:
        last_start = FORWARD_START + count * SUB_WINDOW + LAST_SUB_WINDOW_GAP
    else:
        last_start = FORWARD_START + width + SHORT_BLOCK_GAP
    period = last_start + max(0, last - NEXT_HALF_MARGIN)
    return last_start, last, period


def conversion_slots(k):
    """Decision RF writes of the reordering pass: one per window and 16-offset chunk, two if it straddles."""
    width = k // WINDOWS
    slots = 0
    for chunk in range(0, width, 16):
        length = min(16, width - chunk)
        for window in range(WINDOWS):
            start = (window * width + chunk) % 64
            slots += 1 + (start + length > 64)
    return slots


def decode_cycles(k, iterations):
    """Cycles from turbo_start to turbo_done."""
    last_start, last, period = half_timing(k)
    last_half_end = last_start + last + WRITE_LATENCY
    return SETUP_CYCLES + (2 * iterations - 1) * period + last_half_end + conversion_slots(k) + DONE_LATENCY


def block_cycles(k, iterations, output_overhead=4):
    """Decode cycles of the budget, with the payload and status beats and the output hand-over."""
    beats = -(-(k - CRC_LENGTH) // 32) + 1
    return decode_cycles(k, iterations) + beats + output_overhead


# =============================================================================
# Decoder
# =============================================================================

def decode(k, d0, d1, d2, iterations, trace=None):
    """Max-log-MAP turbo decoding as the RTL computes it: (decisions, crc_ok, cycles)."""
    if k not in QPP_TABLE:
        raise ValueError(f'K {k} is not a QPP size')
    if not 1 <= iterations <= MAX_ITERATIONS:
        raise ValueError(f'iterations {iterations} out of range')
    d0, d1, d2 = clamp_llrs(d0), clamp_llrs(d1), clamp_llrs(d2)
    if min(len(d0), len(d1), len(d2)) != k + 4:
        raise ValueError('each stream carries K + 4 LLRs')

    width = k // WINDOWS
    pi = interleaver(k)
    windows = sub_windows(width)
    count = len(windows)
    tails = [tail_metrics([(d0[k], d1[k]), (d2[k], d0[k + 1]), (d1[k + 1], d2[k + 1])]),
             tail_metrics([(d0[k + 2], d1[k + 2]), (d2[k + 2], d0[k + 3]), (d1[k + 3], d2[k + 3])])]
    known = [0] + [KNOWN_STATE_OFFSET] * (STATES - 1)
    zero = [0] * STATES

    exchanged = [0] * k
    window_alpha = [[None] * WINDOWS, [None] * WINDOWS]
    boundary_beta = [[[None] * count for _ in range(WINDOWS)] for _ in range(2)]
    decisions = [0] * k

    for half in range(2 * iterations):
        decoder = half & 1
        last_half = half == 2 * iterations - 1
        previous = exchanged
        exchanged = list(previous)

        # Branch inputs in decoder order: A (written back with decoder 1), Lu, Lp
        if decoder == 0:
            field_a = d0[:k]
            prior = previous if half >= 2 else [0] * k
            systematic = [sat127(field_a[i] + prior[i]) for i in range(k)]
            parity = d1[:k]
        else:
            field_a = [previous[pi[i]] for i in range(k)]
            systematic = field_a
            parity = d2[:k]
        branches = [branch_set(systematic[i], parity[i]) for i in range(k)]

        # Forward recursions, all windows from the initial metrics of this half-iteration
        starts = [known] + [window_alpha[decoder][j] or zero for j in range(1, WINDOWS)]
        alphas = []
        for j in range(WINDOWS):
            alpha = list(starts[j])
            stored = []
            for step in range(width):
                stored.append(alpha)
                alpha = forward_step(alpha, branches[j * width + step])
            alphas.append(stored)
            if j + 1 < WINDOWS:
                window_alpha[decoder][j + 1] = alpha

        # Backward recursions, sub-window by sub-window in lockstep
        for m, (first, length) in enumerate(windows):
            if m + 1 < count:
                inits = [boundary_beta[decoder][j][m + 1] or zero for j in range(WINDOWS)]
            else:
                inits = [boundary_beta[decoder][j + 1][0] or zero for j in range(WINDOWS - 1)]
                inits.append(tails[decoder])
            ends = []
            for j in range(WINDOWS):
                beta = list(inits[j])
                for step in range(first + length - 1, first - 1, -1):
                    i = j * width + step
                    value = extrinsic(alphas[j][step], beta, parity[i])
                    beta = backward_step(beta, branches[i])
                    if decoder == 0:
                        exchanged[i] = sat127(scale_extrinsic(value) + field_a[i])
                    else:
                        exchanged[pi[i]] = sat127(scale_extrinsic(value))
                        if last_half:
                            decisions[pi[i]] = int(systematic[i] + value < 0)
                    if trace is not None:
                        trace.append((half, i, value))
                ends.append(beta)
            for j in range(WINDOWS):
                boundary_beta[decoder][j][m] = ends[j]

    return decisions, crc24a_check(decisions), decode_cycles(k, iterations)


# =============================================================================
# Vector helpers
# =============================================================================

def channel_llrs(bits, ebn0_db, rate, scale=LLR_SCALE, seed=0):
    """8-bit LLRs of BPSK (bit 0 is +1) over AWGN, or +-127 without noise."""
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=float)
    if ebn0_db is None:
        return [int(v) for v in LLR_MAX * symbols]
    sigma = math.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))
    received = symbols + sigma * np.random.RandomState(seed).standard_normal(len(symbols))
    values = np.clip(np.rint(scale * 2.0 * received / sigma ** 2), -LLR_MAX, LLR_MAX)
    return [int(v) for v in values]


def make_turbo_case(k, iterations, payload, ebn0_db=None, seed=0, corrupt_bit=None, scale=LLR_SCALE):
    """Encode a payload of K - 24 bits with CRC24A, make the three LLR streams and decode them."""
    block = crc24a_attach(payload)
    if corrupt_bit is not None:
        block[corrupt_bit] ^= 1
    streams = encode(k, block)
    rate = (k - CRC_LENGTH) / (3 * k + 12)
    llrs = channel_llrs(streams[0] + streams[1] + streams[2], ebn0_db, rate, scale, seed)
    d0, d1, d2 = llrs[:k + 4], llrs[k + 4:2 * k + 8], llrs[2 * k + 8:]
    result = decode_streams(k, iterations, d0, d1, d2)
    result.update(block=block, streams=(d0, d1, d2))
    return result


def decode_streams(k, iterations, d0, d1, d2):
    decisions, crc_ok, cycles = decode(k, d0, d1, d2, iterations)
    return {'decisions': decisions, 'crc_ok': crc_ok, 'cycles': cycles, 'iterations': iterations}


def tail_word(k, d0, d1, d2):
    """The 96-bit tail_llr value: byte i is d0[K+i], d1[K+i-4], d2[K+i-8]."""
    values = clamp_llrs(d0[k:k + 4] + d1[k:k + 4] + d2[k:k + 4])
    return sum((v & 0xFF) << (8 * i) for i, v in enumerate(values))


# =============================================================================
# Self-test
# =============================================================================

def selftest():
    failures = []

    def check(condition, message):
        print(('ok    ' if condition else 'FAIL  ') + message)
        if not condition:
            failures.append(message)

    try:
        sizes = check_table()
    except AssertionError as error:
        print(error)
        sizes = 0
    check(sizes == 124, 'QPP table: 124 sizes, permutations, four contention-free windows')

    # Encoder against a direct evaluation of the code
    bits = [(i * 7 + 3) % 5 & 1 for i in range(40)]
    d0, d1, d2 = encode(40, bits)
    check(len(d0) == len(d1) == len(d2) == 44 and d0[:40] == bits, 'encoder stream lengths and systematic bits')

    rng = np.random.RandomState(7)
    for k in (40, 1024, 2048):
        payload = [int(b) for b in rng.randint(0, 2, k - CRC_LENGTH)]
        case = make_turbo_case(k, 1, payload)
        check(case['decisions'] == case['block'] and case['crc_ok'], f'noise-free round trip K = {k}')

    payload = [int(b) for b in rng.randint(0, 2, 512 - CRC_LENGTH)]
    one = make_turbo_case(512, 1, payload, ebn0_db=0.7, seed=11)
    eight = make_turbo_case(512, 8, payload, ebn0_db=0.7, seed=11)
    errors_one = sum(a != b for a, b in zip(one['decisions'], one['block']))
    errors_eight = sum(a != b for a, b in zip(eight['decisions'], eight['block']))
    check(not one['crc_ok'] and eight['crc_ok'] and errors_eight == 0,
          f'noisy K = 512 at 0.7 dB: {errors_one} errors after 1 iteration, {errors_eight} after 8')

    corrupt = make_turbo_case(512, 4, payload, ebn0_db=1.5, seed=3, corrupt_bit=100)
    check(corrupt['decisions'] == corrupt['block'] and not corrupt['crc_ok'], 'corrupted block fails CRC24A')

    again = make_turbo_case(512, 8, payload, ebn0_db=0.7, seed=11)
    check(again['decisions'] == eight['decisions'], 'determinism')

    check(decode_cycles(2048, 8) <= 9500 - 70, f'K = 2048, 8 iterations: {decode_cycles(2048, 8)} cycles to done')

    print(f'{9 - len(failures)} passed, {len(failures)} failed')
    return not failures


# =============================================================================
# Command line
# =============================================================================

def frame_error_rate(k, iterations, ebn0_db, frames, seed):
    rng = np.random.RandomState(seed)
    errors = 0
    for _ in range(frames):
        payload = [int(b) for b in rng.randint(0, 2, k - CRC_LENGTH)]
        case = make_turbo_case(k, iterations, payload, ebn0_db=ebn0_db, seed=int(rng.randint(1 << 30)))
        errors += case['decisions'] != case['block']
    return errors / frames


def main():
    parser = argparse.ArgumentParser(description='LTE turbo reference model')
    parser.add_argument('--selftest', action='store_true')
    parser.add_argument('--cycles', action='store_true', help='cycle table for every K at 8 iterations')
    parser.add_argument('--fer', action='store_true', help='frame error rate at one K and Eb/N0')
    parser.add_argument('--k', type=int, default=512)
    parser.add_argument('--iterations', type=int, default=8)
    parser.add_argument('--ebn0', type=float, default=1.0)
    parser.add_argument('--frames', type=int, default=100)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest() else 1
    if args.cycles:
        for k in BLOCK_SIZES:
            print(f'{k:5d} {decode_cycles(k, args.iterations):6d} {block_cycles(k, args.iterations):6d}')
        return 0
    if args.fer:
        print(f'K {args.k} iterations {args.iterations} Eb/N0 {args.ebn0} dB: FER '
              f'{frame_error_rate(args.k, args.iterations, args.ebn0, args.frames, args.seed):.3f}')
        return 0
    parser.print_help()
    return 2


if __name__ == '__main__':
    sys.exit(main())
