#!/usr/bin/env python3
# =============================================================================
# polar.py: bit-exact CA-FSCL polar reference model
# =============================================================================

import argparse
import math
import sys
from collections import namedtuple

import numpy as np

if __package__:
    from .crc import (CRC24A_POLY, CRC24C_POLY, CRC_LENGTH, crc24a_attach, crc24a_check,
                      crc24c_attach, crc24c_check)
else:
    from crc import (CRC24A_POLY, CRC24C_POLY, CRC_LENGTH, crc24a_attach, crc24a_check,
                     crc24c_attach, crc24c_check)

LIST_SIZE = 8
LLR_MAX = 127
PM_MAX = 4095
PW_BETA = 2 ** 0.25
CRITICAL_FRACTION = 0.5
LLR_SCALE = 4.0
SCHEDULE_WORDS = 64

# K-bit interleaver of NR downlink control, TS 38.212 table 5.3.1.1-1
K_IL_MAX = 164
PI_IL_MAX = (
    0, 2, 4, 7, 9, 14, 19, 20, 24, 25, 26, 28, 31, 34, 42, 45, 49, 50, 51, 53, 54, 56, 58, 59,
    61, 62, 65, 66, 67, 69, 70, 71, 72, 76, 77, 81, 82, 83, 87, 88, 89, 91, 93, 95, 98, 101, 104, 106,
    108, 110, 111, 113, 115, 118, 119, 120, 122, 123, 126, 127, 129, 132, 134, 138, 139, 140, 1, 3, 5, 8,
    10, 15, 21, 27, 29, 32, 35, 43, 46, 52, 55, 57, 60, 63, 68, 73, 78, 84, 90, 92, 94, 96,
    99, 102, 105, 107, 109, 112, 114, 116, 121, 124, 128, 130, 133, 135, 141, 6, 11, 16, 22, 30, 33, 36,
    44, 47, 64, 74, 79, 85, 97, 100, 103, 117, 125, 131, 136, 142, 12, 17, 23, 37, 48, 75, 80, 86,
    137, 143, 13, 18, 38, 144, 39, 145, 40, 146, 41, 147, 148, 149, 150, 151, 152, 153, 154, 155, 156, 157,
    158, 159, 160, 161, 162, 163)

R0, REP, SPC, R1 = range(4)
TYPE_NAMES = ('R0', 'REP', 'SPC', 'R1')
R0_MAX_SIZE = 256
NODE_MAX_SIZE = 16

Node = namedtuple('Node', 'type stage offset k')


# =============================================================================
# Code construction
# =============================================================================

# The frozen set comes from the polarisation weight, not from the NR
# reliability sequence, which is not typed into this model.
def polarisation_weight(index):
    return sum(PW_BETA ** j for j in range(index.bit_length()) if index >> j & 1)


def interleaver_pattern(k):
    """Pi(0) .. Pi(K-1): decoding position j carries bit c_Pi(j)."""
    if not 0 < k <= K_IL_MAX:
        raise ValueError(f'no K-bit interleaver for K {k}')
    shift = K_IL_MAX - k
    return [m - shift for m in PI_IL_MAX if m >= shift]


def interleave(bits, pattern):
    return [bits[p] for p in pattern]


def deinterleave(bits, pattern):
    original = [0] * len(pattern)
    for position, p in enumerate(pattern):
        original[p] = bits[position]
    return original


class PolarCode:
    def __init__(self, n_log2, k, fraction=CRITICAL_FRACTION, interleaved=False):
        if not 5 <= n_log2 <= 9 or not CRC_LENGTH < k <= (1 << n_log2):
            raise ValueError(f'no polar code for n_log2 {n_log2}, K {k}')
        self.n_log2 = n_log2
        self.size = 1 << n_log2
        self.k = k
        self.payload_length = k - CRC_LENGTH
        self.fraction = fraction
        self.interleaved = interleaved

        # Frozen set and critical set
        ascending = sorted(range(self.size), key=lambda i: (polarisation_weight(i), i))
        self.info = sorted(ascending[self.size - k:])
        self.frozen = np.ones(self.size, dtype=bool)
        self.frozen[self.info] = False
        critical_count = math.ceil(round(fraction * k, 9))
        self.critical = np.zeros(self.size, dtype=bool)
        self.critical[ascending[self.size - k:][:critical_count]] = True

        self.nodes = []
        self._decompose(n_log2, 0)

    def _decompose(self, stage, offset):
        size = 1 << stage
        frozen = self.frozen[offset:offset + size]
        information = size - int(frozen.sum())
        critical = int(self.critical[offset:offset + size].sum())
        small = size <= NODE_MAX_SIZE

        # Node types in order of precedence
        if information == 0 and size <= R0_MAX_SIZE:
            node = Node(R0, stage, offset, 0)
        elif information == size and small:
            node = Node(R1, stage, offset, min(LIST_SIZE - 1, critical))
        elif small and size >= 2 and information == 1 and not frozen[-1]:
            node = Node(REP, stage, offset, min(1, critical))
        elif small and size >= 4 and information == size - 1 and frozen[0]:
            node = Node(SPC, stage, offset, min(LIST_SIZE - 1, size - 1, critical))
        else:
            self._decompose(stage - 1, offset)
            self._decompose(stage - 1, offset + size // 2)
            return
        self.nodes.append(node)

    # The IL bit is ignored above K_IL_MAX, as in NR.
    @property
    def pattern(self):
        if self.interleaved and self.k <= K_IL_MAX:
            return interleaver_pattern(self.k)
        return list(range(self.k))

    @property
    def list_steps(self):
        return sum(node.k for node in self.nodes)

    def node_frozen_pattern(self):
        pattern = []
        for node in self.nodes:
            size = 1 << node.stage
            if node.type == R0:
                pattern += [True] * size
            elif node.type == REP:
                pattern += [True] * (size - 1) + [False]
            elif node.type == SPC:
                pattern += [True] + [False] * (size - 1)
            else:
                pattern += [False] * size
        return np.array(pattern)


# =============================================================================
# Schedule words
# =============================================================================

def node_entry(node, last):
    return node.type | node.stage << 2 | node.k << 6 | int(last) << 15


def slot_schedule(code):
    """Return the 64 schedule words of a slot and its SLOT_CFG value."""
    count = len(code.nodes)
    if count > 2 * SCHEDULE_WORDS:
        raise ValueError(f'N {code.size}, K {code.k}: {count} nodes exceed one slot')
    entries = [node_entry(node, i == count - 1) for i, node in enumerate(code.nodes)]
    entries += [0] * (2 * SCHEDULE_WORDS - count)
    words = [entries[2 * i] | entries[2 * i + 1] << 16 for i in range(SCHEDULE_WORDS)]
    slot_cfg = code.n_log2 | code.k << 4 | int(code.interleaved) << 16 | 1 << 31
    return words, slot_cfg


def parse_schedule(words):
    """Return (type, stage, k) of every node up to the last-node flag."""
    nodes = []
    for word in words:
        for entry in (word & 0xFFFF, word >> 16):
            nodes.append((entry & 3, entry >> 2 & 15, entry >> 6 & 7))
            if entry >> 15 & 1:
                return nodes
    raise ValueError('schedule has no last node')


# =============================================================================
# Encoder and channel
# =============================================================================

def transform(bits):
    """u F^(x)s along the last axis (self-inverse)."""
    x = np.array(bits, dtype=np.uint8)
    size = x.shape[-1]
    half = 1
    while half < size:
        view = x.reshape(x.shape[:-1] + (size // (2 * half), 2, half))
        view[..., 0, :] ^= view[..., 1, :]
        half *= 2
    return x


def encode(code, payload, rnti):
    if len(payload) != code.payload_length:
        raise ValueError(f'payload must have {code.payload_length} bits')
    u = np.zeros(code.size, dtype=np.uint8)
    u[code.info] = interleave(crc24c_attach(payload, rnti), code.pattern)
    return transform(u)


def channel_llrs(codeword, ebn0_db, rate, scale=LLR_SCALE, seed=0):
    """BPSK (bit 0 -> +1) over AWGN, quantized to 8-bit LLRs."""
    symbols = 1.0 - 2.0 * np.asarray(codeword, dtype=float)
    sigma2 = 1.0 / (2.0 * rate * 10 ** (ebn0_db / 10))
    received = symbols + math.sqrt(sigma2) * np.random.RandomState(seed).standard_normal(len(symbols))
    llrs = np.rint(scale * 2.0 * received / sigma2)
    return [int(v) for v in np.clip(llrs, -LLR_MAX, LLR_MAX)]


# =============================================================================
# Decoder
# =============================================================================

def f_function(a, b):
    magnitude = np.minimum(np.abs(a), np.abs(b))
    return np.where((a < 0) ^ (b < 0), -magnitude, magnitude)


def g_function(a, b, u):
    return np.clip(b + np.where(u == 1, -a, a), -LLR_MAX, LLR_MAX)


def saturate_pm(pm):
    return np.minimum(pm, PM_MAX)


def reliability_order(alpha):
    return np.argsort(np.abs(alpha), axis=1, kind='stable')


class Decoder:
    def __init__(self, code, llrs, rnti, trace=False):
        self.code = code
        self.rnti = rnti
        self.paths = np.arange(LIST_SIZE)
        self.pm = np.zeros(LIST_SIZE, dtype=np.int64)
        self.active = self.paths == 0
        self.info = np.zeros((LIST_SIZE, code.k), dtype=np.uint8)
        self.info_count = 0
        self.alpha = {}
        self.left = {}
        self.beta = {}
        self.index = 0
        self.offset = 0
        self.trace = [] if trace else None

        root = np.clip(np.asarray(llrs, dtype=np.int64), -LLR_MAX, LLR_MAX)
        if root.shape != (code.size,):
            raise ValueError(f'need {code.size} LLRs')
        self.alpha[code.n_log2] = np.tile(root, (LIST_SIZE, 1))

    # -------------------------------------------------------------------------
    # Tree walk
    # -------------------------------------------------------------------------

    def run(self):
        self._walk(self.code.n_log2)
        assert self.index == len(self.code.nodes) and self.info_count == self.code.k
        return self._select()

    def _walk(self, stage):
        node = self.code.nodes[self.index]
        if node.stage == stage:
            assert node.offset == self.offset
            self._node(node)
            return

        half = 1 << (stage - 1)
        alpha = self.alpha[stage]
        self.alpha[stage - 1] = f_function(alpha[:, :half], alpha[:, half:])
        self._walk(stage - 1)

        self.left[stage] = self.beta[stage - 1]
        alpha = self.alpha[stage]
        self.alpha[stage - 1] = g_function(alpha[:, :half], alpha[:, half:], self.left[stage])
        self._walk(stage - 1)

        right = self.beta[stage - 1]
        self.beta[stage] = np.concatenate([self.left[stage] ^ right, right], axis=1)

    # -------------------------------------------------------------------------
    # List step
    # -------------------------------------------------------------------------

    def _list_step(self, candidate_pm):
        keys = sorted((not self.active[c >> 1], int(candidate_pm[c >> 1, c & 1]), c)
                      for c in range(2 * LIST_SIZE))
        survivors = keys[:LIST_SIZE]
        source = np.array([c >> 1 for _, _, c in survivors])
        bit = np.array([c & 1 for _, _, c in survivors])
        self.active = np.array([not inactive for inactive, _, _ in survivors])
        self.pm = np.array([pm for _, pm, _ in survivors], dtype=np.int64)

        for table in (self.alpha, self.left, self.beta):
            for stage in table:
                table[stage] = table[stage][source]
        self.info = self.info[source]
        return source, bit

    # -------------------------------------------------------------------------
    # Special nodes
    # -------------------------------------------------------------------------

    def _node(self, node):
        alpha = self.alpha[node.stage]
        magnitude = np.abs(alpha)
        source_map = self.paths.copy()
        node_alpha = alpha

        if node.type == R0:
            self.pm = saturate_pm(self.pm + np.where(alpha < 0, magnitude, 0).sum(axis=1))
            x = np.zeros_like(alpha, dtype=np.uint8)

        elif node.type == REP:
            penalty_zero = np.where(alpha < 0, magnitude, 0).sum(axis=1)
            penalty_one = np.where(alpha > 0, magnitude, 0).sum(axis=1)
            if node.k == 0:
                one = alpha.sum(axis=1) < 0
                self.pm = saturate_pm(self.pm + np.where(one, penalty_one, penalty_zero))
            else:
                candidates = saturate_pm(np.stack([self.pm + penalty_zero, self.pm + penalty_one], axis=1))
                source_map, one = self._list_step(candidates)
            x = np.repeat(np.asarray(one, dtype=np.uint8)[:, None], alpha.shape[1], axis=1)

        elif node.type == R1:
            x = (alpha < 0).astype(np.uint8)
            order = reliability_order(alpha)
            for i in range(node.k):
                flip = magnitude[self.paths, order[:, i]]
                candidates = saturate_pm(np.stack([self.pm, self.pm + flip], axis=1))
                source, bit = self._list_step(candidates)
                x, order, magnitude = x[source], order[source], magnitude[source]
                source_map = source_map[source]
                x[self.paths, order[:, i]] ^= bit.astype(np.uint8)

        else:
            x = (alpha < 0).astype(np.uint8)
            order = reliability_order(alpha)
            first = order[:, 0]
            q = x.sum(axis=1).astype(np.int64) & 1
            x[self.paths, first] ^= q.astype(np.uint8)
            self.pm = saturate_pm(self.pm + q * magnitude[self.paths, first])
            for i in range(1, node.k + 1):
                least = magnitude[self.paths, first]
                delta = magnitude[self.paths, order[:, i]] + np.where(q == 1, -least, least)
                candidates = saturate_pm(np.stack([self.pm, self.pm + delta], axis=1))
                source, bit = self._list_step(candidates)
                x, order, magnitude, q = x[source], order[source], magnitude[source], q[source]
                first = order[:, 0]
                source_map = source_map[source]
                x[self.paths, order[:, i]] ^= bit.astype(np.uint8)
                x[self.paths, first] ^= bit.astype(np.uint8)
                q = q ^ bit

        # Information bits in decoding order
        u = transform(x)
        size = 1 << node.stage
        positions = np.flatnonzero(~self.code.frozen[node.offset:node.offset + size])
        self.info[:, self.info_count:self.info_count + len(positions)] = u[:, positions]
        self.info_count += len(positions)

        self.beta[node.stage] = x
        self.index += 1
        self.offset += size
        if self.trace is not None:
            self.trace.append({
                'index': self.index - 1, 'type': TYPE_NAMES[node.type], 'stage': node.stage,
                'k': node.k, 'active': [bool(a) for a in self.active],
                'pm': [int(p) if a else None for p, a in zip(self.pm, self.active)],
                'source': [int(s) if a else None for s, a in zip(source_map, self.active)],
                'beta': [''.join(map(str, row)) if a else None for row, a in zip(x, self.active)],
                'alpha': [[int(v) for v in node_alpha[s]] if a else None
                          for s, a in zip(source_map, self.active)],
            })

    # -------------------------------------------------------------------------
    # CRC select
    # -------------------------------------------------------------------------

    def _select(self):
        pattern = self.code.pattern
        ranked = sorted((int(self.pm[p]), p) for p in self.paths if self.active[p])
        bits = {p: deinterleave([int(b) for b in self.info[p]], pattern) for _, p in ranked}
        passing = [(pm, p) for pm, p in ranked if crc24c_check(bits[p], self.rnti)]
        pm, slot = (passing or ranked)[0]
        return {'payload': bits[slot][:self.code.payload_length], 'crc_ok': bool(passing),
                'slot': slot, 'pm': pm, 'info': [int(b) for b in self.info[slot]], 'bits': bits[slot],
                'rank': ranked.index((pm, slot)), 'trace': self.trace}


def decode(code, llrs, rnti, trace=False):
    return Decoder(code, llrs, rnti, trace).run()


def format_trace(trace):
    def column(values):
        return ' '.join('-' if v is None else str(v) for v in values)

    lines = []
    for entry in trace:
        lines.append(f"node {entry['index']:3d} {entry['type']:<3} s{entry['stage']} k{entry['k']}"
                     f"  pm {column(entry['pm'])}  src {column(entry['source'])}")
        for slot, beta in enumerate(entry['beta']):
            if beta is not None:
                lines.append(f'    beta[{slot}]  {beta}')
                lines.append(f"    alpha[{slot}] {column(entry['alpha'][slot])}")
    return '\n'.join(lines)


# =============================================================================
# Vector generator interface
# =============================================================================

def make_polar_case(n_log2, k, rnti, payload_bits, llrs=None, ebn0_db=None,
                    seed=0, scale=LLR_SCALE, trace=False, interleaved=False):
    """Encode one candidate, build or take its 8-bit LLRs and decode them."""
    code = PolarCode(n_log2, k, interleaved=interleaved)
    codeword = encode(code, payload_bits, rnti)
    if llrs is None:
        if ebn0_db is None:
            llrs = [LLR_MAX if bit == 0 else -LLR_MAX for bit in codeword]
        else:
            llrs = channel_llrs(codeword, ebn0_db, code.payload_length / code.size, scale, seed)
    result = decode(code, llrs, rnti, trace)
    words, slot_cfg = slot_schedule(code)
    return {'code': code, 'codeword': [int(b) for b in codeword], 'llrs': list(llrs),
            'payload': result['payload'], 'crc_ok': result['crc_ok'],
            'slot': result['slot'], 'pm': result['pm'], 'schedule': words,
            'slot_cfg': slot_cfg, 'trace': result['trace']}


# =============================================================================
# Self-test
# =============================================================================

def require(condition, message='check failed'):
    if not condition:
        raise SystemExit(f'selftest FAILED: {message}')


def check_trace(trace):
    """Every path metric must equal its source's plus the node's penalty."""
    previous = [0] + [None] * (LIST_SIZE - 1)
    for entry in trace:
        for slot, beta in enumerate(entry['beta']):
            if beta is None:
                continue
            source = entry['source'][slot]
            alpha = np.array(entry['alpha'][slot])
            x = np.array([int(b) for b in beta])
            penalty = int(np.abs(alpha)[x != (alpha < 0)].sum())
            require(previous[source] is not None, f"node {entry['index']}: inactive source")
            require(entry['pm'][slot] == min(PM_MAX, previous[source] + penalty),
                    f"node {entry['index']} slot {slot}: path metric")
            if entry['type'] == 'R0':
                require(not x.any(), f"node {entry['index']}: R0 not zero")
            elif entry['type'] == 'REP':
                require(x.min() == x.max(), f"node {entry['index']}: REP not constant")
            elif entry['type'] == 'SPC':
                require(x.sum() % 2 == 0, f"node {entry['index']}: SPC parity")
        previous = entry['pm']


def selftest():
    rng = np.random.RandomState(1)
    checks = 0

    # Noiseless round trip
    for n_log2 in range(5, 10):
        size = 1 << n_log2
        for k in sorted({25, 30, 40, 64, size // 2, min(164, size - 1), size - 8} - {0}):
            if not CRC_LENGTH < k < size:
                continue
            payload = list(rng.randint(0, 2, k - CRC_LENGTH))
            rnti = int(rng.randint(0, 1 << 16))
            case = make_polar_case(n_log2, k, rnti, payload)
            require(case['crc_ok'] and case['payload'] == payload, f'N {1 << n_log2}, K {k}')
            checks += 1

    # CRC against polynomial division
    for poly, attach, check in ((CRC24C_POLY, crc24c_attach, crc24c_check),
                                (CRC24A_POLY, crc24a_attach, crc24a_check)):
        bits = list(rng.randint(0, 2, 57))
        prefix = [1] * CRC_LENGTH if poly == CRC24C_POLY else []
        dividend = int(''.join(map(str, prefix + bits)), 2) << CRC_LENGTH
        for shift in range(dividend.bit_length() - 25, -1, -1):
            if dividend >> (shift + CRC_LENGTH) & 1:
                dividend ^= poly << shift
        attached = attach(bits)
        require(int(''.join(map(str, attached[-CRC_LENGTH:])), 2) == dividend)
        require(check(attached) and not check(attached[:-1] + [attached[-1] ^ 1]))
        checks += 1

    # CRC failures
    payload = list(rng.randint(0, 2, 40))
    bits = crc24c_attach(payload, 0xBEEF)
    require(crc24c_check(bits, 0xBEEF))
    require(not crc24c_check(bits, 0xBEEE))
    for position in (0, 20, len(bits) - 1):
        flipped = list(bits)
        flipped[position] ^= 1
        require(not crc24c_check(flipped, 0xBEEF))
    checks += 1

    # Node decomposition and schedule words
    for n_log2 in range(5, 10):
        for k in range(CRC_LENGTH + 1, min(1 << n_log2, 200), 7):
            code = PolarCode(n_log2, k)
            require(np.array_equal(code.node_frozen_pattern(), code.frozen), f'N {1 << n_log2}, K {k}')
            words, slot_cfg = slot_schedule(code)
            require(parse_schedule(words) == [(n.type, n.stage, n.k) for n in code.nodes])
            require(slot_cfg == (n_log2 | k << 4 | 1 << 31))
            code.interleaved = True
            require(slot_schedule(code)[1] == slot_cfg | 1 << 16)
            checks += 1

    # Interleaver table and patterns
    require(sorted(PI_IL_MAX) == list(range(K_IL_MAX)), 'interleaver table is no permutation')
    require(interleaver_pattern(K_IL_MAX) == list(PI_IL_MAX), 'pattern of K 164 differs from the table')
    for k in range(CRC_LENGTH + 1, K_IL_MAX + 1):
        pattern = interleaver_pattern(k)
        require(sorted(pattern) == list(range(k)), f'K {k}: pattern is no permutation')
        require(pattern[-16:] == list(range(k - 16, k)), f'K {k}: RNTI bits not last')
        require(deinterleave(interleave(list(range(k)), pattern), pattern) == list(range(k)))
    require(interleaver_pattern(40)[:14] == [2, 3, 5, 8, 10, 14, 15, 16, 0, 4, 6, 9, 11, 17], 'pattern of K 40')
    checks += 1

    # The table is the CRC24C parity equations in order: each CRC bit comes
    # right after those payload bits of its equation that no earlier CRC bit
    # took, in ascending order. Rebuilding it from the generator checks every
    # entry and the direction.
    def parity_equations(payload_length):
        zero = crc24c_attach([0] * payload_length)[payload_length:]
        equations = [[] for _ in range(CRC_LENGTH)]
        for i in range(payload_length):
            parity = crc24c_attach([int(i == j) for j in range(payload_length)])[payload_length:]
            for j in range(CRC_LENGTH):
                if parity[j] != zero[j]:
                    equations[j].append(i)
        return equations

    order = []
    for j, equation in enumerate(parity_equations(K_IL_MAX - CRC_LENGTH)):
        order += [i for i in equation if i not in order] + [K_IL_MAX - CRC_LENGTH + j]
    require(order == list(PI_IL_MAX), 'interleaver table differs from the CRC24C construction')

    # Every shortened pattern keeps each CRC bit behind its payload bits.
    for k in (25, 40, 64, 88, 100, 140, 163):
        position = deinterleave(list(range(k)), interleaver_pattern(k))
        for j, equation in enumerate(parity_equations(k - CRC_LENGTH)):
            require(all(position[i] < position[k - CRC_LENGTH + j] for i in equation),
                    f'K {k}: CRC bit {j} ahead of its payload bits')
    checks += 1

    # Interleaved round trips, the IL bit ignored above K 164
    for n_log2, k in ((6, 40), (9, 64), (9, 88), (8, 140), (9, 164), (5, 28), (7, 56)):
        payload = list(rng.randint(0, 2, k - CRC_LENGTH))
        rnti = int(rng.randint(0, 1 << 16))
        case = make_polar_case(n_log2, k, rnti, payload, interleaved=True)
        require(case['crc_ok'] and case['payload'] == payload, f'interleaved N {1 << n_log2}, K {k}')
        require(case['slot_cfg'] >> 16 & 1, 'IL bit missing from SLOT_CFG')
        code = case['code']
        u = transform(case['codeword'])
        require(list(u[code.info]) == interleave(crc24c_attach(payload, rnti), interleaver_pattern(k)),
                f'K {k}: encoder bit order')
        plain = PolarCode(n_log2, k)
        require(not decode(plain, case['llrs'], rnti)['crc_ok'], f'K {k}: IL = 1 code passes as IL = 0')
        plain_llrs = [LLR_MAX if bit == 0 else -LLR_MAX for bit in encode(plain, payload, rnti)]
        require(not decode(code, plain_llrs, rnti)['crc_ok'], f'K {k}: IL = 0 code passes as IL = 1')
        checks += 1
    for n_log2, k in ((8, 165), (9, 200)):
        payload = list(rng.randint(0, 2, k - CRC_LENGTH))
        rnti = int(rng.randint(0, 1 << 16))
        require(np.array_equal(encode(PolarCode(n_log2, k, interleaved=True), payload, rnti),
                               encode(PolarCode(n_log2, k), payload, rnti)), f'K {k}: IL not ignored')
        case = make_polar_case(n_log2, k, rnti, payload, interleaved=True)
        require(case['crc_ok'] and case['payload'] == payload and case['slot_cfg'] >> 16 & 1)
        checks += 1

    # Deterministic noisy decode
    code = PolarCode(9, 88)
    payload = list(rng.randint(0, 2, 64))
    llrs = channel_llrs(encode(code, payload, 0x4321), 1.0, 64 / 512, seed=7)
    first = decode(code, llrs, 0x4321, trace=True)
    second = decode(code, llrs, 0x4321, trace=True)
    require(first == second and len(first['trace']) == len(code.nodes))
    require(any(entry['source'] != list(range(LIST_SIZE)) for entry in first['trace']))
    require(first['trace'][-1]['pm'][first['slot']] == first['pm'])
    for frame in range(20):
        llrs = channel_llrs(encode(code, payload, 0x4321), 0.5 + 0.1 * frame, 64 / 512, seed=frame)
        check_trace(decode(code, llrs, 0x4321, trace=True)['trace'])
    checks += 1

    # List decoding against successive cancellation, with and without the
    # interleaver
    failures = {}
    for fraction, interleaved in ((0.0, False), (CRITICAL_FRACTION, False), (CRITICAL_FRACTION, True)):
        code = PolarCode(9, 88, fraction, interleaved)
        failures[fraction, interleaved] = 0
        for frame in range(100):
            payload = list(np.random.RandomState(frame).randint(0, 2, 64))
            llrs = channel_llrs(encode(code, payload, 0x4321), 2.0, 64 / 512, seed=frame)
            result = decode(code, llrs, 0x4321)
            failures[fraction, interleaved] += not (result['crc_ok'] and result['payload'] == payload)
    list_failures = failures[CRITICAL_FRACTION, False]
    require(list_failures <= 8 and failures[0.0, False] >= 2 * list_failures + 5, f'block errors {failures}')
    require(failures[CRITICAL_FRACTION, True] <= 8, f'block errors {failures}')
    checks += 1
    print(f'selftest passed ({checks} checks)')


# =============================================================================
# Block error rate
# =============================================================================

def _bler_point(arguments):
    n_log2, k, fraction, interleaved, ebn0_db, frames, seed = arguments
    code = PolarCode(n_log2, k, fraction, interleaved)
    rng = np.random.RandomState(seed)
    errors = 0
    for frame in range(frames):
        payload = list(rng.randint(0, 2, code.payload_length))
        llrs = channel_llrs(encode(code, payload, 0x5A5A), ebn0_db, code.payload_length / code.size,
                            seed=seed * 10007 + frame)
        result = decode(code, llrs, 0x5A5A)
        errors += not (result['crc_ok'] and result['payload'] == payload)
    return errors


def bler(n_log2, ks, fractions, points, frames, jobs, interleaved=False):
    from multiprocessing import Pool
    work = [(n_log2, k, fraction, interleaved, ebn0, frames, 100 * k + int(round(ebn0 * 10)))
            for k in ks for fraction in fractions for ebn0 in points]
    with Pool(jobs) as pool:
        errors = pool.map(_bler_point, work)
    print(f"{'K':>4} {'lambda':>7} {'steps':>6}  " + ' '.join(f'{p:>8.2f}' for p in points))
    for k in ks:
        for fraction in fractions:
            steps = PolarCode(n_log2, k, fraction).list_steps
            row = [errors.pop(0) / frames for _ in points]
            print(f'{k:>4} {fraction:>7.3f} {steps:>6}  ' + ' '.join(f'{r:>8.4f}' for r in row))


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description='Polar reference model')
    parser.add_argument('--selftest', action='store_true')
    parser.add_argument('--trace', action='store_true', help='print the decoder trace of one case')
    parser.add_argument('--bler', action='store_true', help='Monte-Carlo block error rate')
    parser.add_argument('--n', type=int, default=9, help='log2 N')
    parser.add_argument('--k', type=int, nargs='+', default=[64, 88])
    parser.add_argument('--rnti', type=lambda text: int(text, 0), default=0x1234)
    parser.add_argument('--ebn0', type=float, nargs='+', default=[1.0, 2.0, 3.0])
    parser.add_argument('--lambda', dest='fractions', type=float, nargs='+',
                        default=[CRITICAL_FRACTION, 1.0])
    parser.add_argument('--frames', type=int, default=2000)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--il', action='store_true', help='K-bit interleaver on (IL = 1)')
    args = parser.parse_args()

    if args.selftest:
        selftest()
    elif args.trace:
        code = PolarCode(args.n, args.k[0])
        payload = list(np.random.RandomState(args.seed).randint(0, 2, code.payload_length))
        case = make_polar_case(args.n, args.k[0], args.rnti, payload, ebn0_db=args.ebn0[0],
                               seed=args.seed, trace=True, interleaved=args.il)
        print(format_trace(case['trace']))
        print(f"crc_ok {int(case['crc_ok'])} slot {case['slot']} pm {case['pm']}"
              f" payload_ok {int(case['payload'] == payload)}")
    elif args.bler:
        bler(args.n, args.k, args.fractions, args.ebn0, args.frames, args.jobs, args.il)
    else:
        parser.print_help()
        return 2
    return 0


if __name__ == '__main__':
    sys.exit(main())
