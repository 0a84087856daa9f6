#!/usr/bin/env python3
# =============================================================================
# vectors.py: testbench vector library from the reference models
# =============================================================================

import argparse
import math
import os
import sys

import numpy as np

if __package__:
    from . import turbo
    from .crc import CRC_LENGTH
    from .polar import (LLR_MAX, R0, R1, REP, SPC, PolarCode, channel_llrs, decode, encode, polarisation_weight,
                        slot_schedule)
else:
    import turbo
    from crc import CRC_LENGTH
    from polar import (LLR_MAX, R0, R1, REP, SPC, PolarCode, channel_llrs, decode, encode, polarisation_weight,
                       slot_schedule)

COMMAND = 'python3 model/vectors.py'
DEFAULT_SEED = 1
LANES = 8
BEAT_BITS = 32

# Block kinds, as named KIND_* in tb/cdec_tb.sv
POLAR_WORKLOAD = 1
TURBO_LARGEST = 2
POLAR_LARGEST = 3
POLAR_SMALL = 4
TURBO_SMALL = 5
TURBO_MEDIUM = 6
POLAR_NR_MAX = 7
POLAR_MEDIUM = 8
POLAR_WRONG_RNTI = 9
POLAR_N64 = 10
POLAR_N256 = 11
TURBO_VARIED = 12
TURBO_SWEEP = 13
POLAR_CUSTOM = 14
POLAR_GENERATED = 15
POLAR_TIES = 16
POLAR_IL_FIRST = 17
POLAR_IL_SECOND = 18
POLAR_IL_SHORTEST = 19
POLAR_LOCK_FILL = 20
POLAR_LOCK = 21
POLAR_ENTRIES = 22

# Kind field of a block descriptor: the kind in bits 7:0, and bit 8 set when
# the data beats are generated from the seed in bits 31:16
GENERATED = 1 << 8

# Slot configurations (n_log2, K, IL), as named CONFIG_* in tb/cdec_tb.sv.
# IL is ignored above K = 164, which the largest code shows.
CONFIGS = [(9, 64, 1), (9, 88, 1), (9, 512, 1), (5, 28, 0), (9, 164, 0), (7, 56, 1), (6, 40, 0), (8, 100, 0)]

# Schedules that the weight construction never gives but a slot accepts:
# (n_log2, runs of (frozen, length), critical positions, expected nodes).
# The first has nodes of one leaf and REP, SPC and R1 nodes with k = 0, the
# second an R0 node of 32 leaves as a right child, the third REP and R1 nodes
# of two leaves that split, the R1 node with four paths active.
CUSTOM_CODES = [
    (6, [(1, 16), (0, 1), (1, 2), (0, 1), (1, 1), (0, 11), (1, 1), (0, 15), (1, 7), (0, 9)],
     [16, 40, 41, 42, 55] + list(range(56, 64)),
     [(R0, 4, 0), (R1, 0, 1), (R0, 0, 0), (REP, 1, 0), (SPC, 2, 0), (R1, 3, 0), (SPC, 4, 3), (REP, 3, 1),
      (R1, 3, 7)]),
    (7, [(1, 32), (1, 1), (0, 15), (0, 16), (1, 15), (0, 1), (0, 16), (1, 32)],
     [33, 34, 48, 49, 50, 51, 52, 79],
     [(R0, 5, 0), (SPC, 4, 2), (R1, 4, 5), (REP, 4, 1), (R1, 4, 0), (R0, 5, 0)]),
    (5, [(1, 1), (0, 1), (1, 1), (0, 1), (1, 2), (0, 2), (0, 8), (1, 1), (0, 15)],
     [1, 3, 6, 7, 8, 9, 10],
     [(REP, 1, 1), (REP, 1, 1), (R0, 1, 0), (R1, 1, 2), (R1, 3, 3), (SPC, 4, 0)]),
]


# Interleaver codes, numbered after the custom codes
INTERLEAVER_CONFIGS = [(7, 40, 1), (8, 140, 1), (9, 164, 1), (8, 165, 1), (5, 28, 1), (5, 25, 1)]
CONFIG_INTERLEAVER = len(CONFIGS) + len(CUSTOM_CODES)


# Tie candidates: (configuration, slot, blocks). Their LLRs are -2 to 2, so
# path metrics tie often, and the result rests on the exact key order of
# every list step and of the final select.
TIE_CODES = [(4, 0, 32), (7, 1, 24), (10, 2, 16), (9, 3, 8)]
TIE_MAGNITUDE = 2


# Slots run: slot 0 holds (n_log2, K) of the candidates that fill the
# queue, and slot 1 a code of N = 64, K = 40 with nodes R0(16), R1(16),
# R1(8), R0(8), R1(16), given as runs of (frozen, length). Its swapped
# variant differs only in schedule word 1, where R0(8) comes before R1(8).
LOCK_FILL_CONFIG = (6, 60)
LOCK_CODE = (6, [(1, 16), (0, 16), (0, 8), (1, 8), (0, 16)],
             [16, 17, 18, 20, 24, 32, 33, 34, 36, 48, 49, 50, 52, 56],
             [(R0, 4, 0), (R1, 4, 5), (R1, 3, 4), (R0, 3, 0), (R1, 4, 5)])
LOCK_SWAPPED = (6, [(1, 16), (0, 16), (1, 8), (0, 8), (0, 16)],
                [16, 17, 18, 20, 24, 40, 41, 42, 44, 48, 49, 50, 52, 56],
                [(R0, 4, 0), (R1, 4, 5), (R0, 3, 0), (R1, 3, 4), (R1, 4, 5)])

# A code of N = 512 whose schedule fills all 128 entries with nodes of four
# leaves. Pairs of nodes are drawn so that no two neighbours under one parent
# form a larger node: R0 R0, R1 R1, R0 REP and SPC R1 would.
ENTRIES_N_LOG2 = 9
ENTRIES_PAIRS = [(a, b) for a in (R0, REP, SPC, R1) for b in (R0, REP, SPC, R1)
                 if (a, b) not in ((R0, R0), (R1, R1), (R0, REP), (SPC, R1))]

# Workload candidates: (configuration, Eb/N0 in dB, LLR scale). The low
# Eb/N0 entries fail the CRC, and the large scales saturate LLRs and metrics.
WORKLOAD = [(0, 2.5, 4), (1, 2.5, 4), (0, 3.0, 8), (1, 3.0, 8), (0, 1.5, 16), (1, 1.5, 16),
            (0, 2.0, 4), (1, 2.0, 4), (0, -1.0, 4), (1, -1.0, 32), (0, 4.0, 32), (1, 4.0, 32)]


# =============================================================================
# Formats
# =============================================================================

def header_beat(code, slot, k, n_log2=0, iterations=0, rnti=0):
    return code | slot << 2 | k << 8 | n_log2 << 20 | iterations << 24 | rnti << 28


def llr_beats(llrs):
    if len(llrs) % LANES:
        raise ValueError('LLR count is not a multiple of 8')
    return [sum((int(v) & 0xFF) << (8 * j) for j, v in enumerate(llrs[i:i + LANES]))
            for i in range(0, len(llrs), LANES)]


def payload_beats(bits):
    words = []
    for start in range(0, len(bits), BEAT_BITS):
        words.append(sum(int(b) << i for i, b in enumerate(bits[start:start + BEAT_BITS])))
    return words


def status_beat(crc_ok, code, k, iterations):
    return int(crc_ok) | code << 4 | k << 6 | iterations << 22


# The input clamps -128 to -127, so some -127 values go out as -128.
def with_minimum(llrs, rng, share=0.5):
    return [-128 if v == -LLR_MAX and rng.random_sample() < share else int(v) for v in llrs]


def custom_code(n_log2, runs, critical, expected):
    frozen = np.concatenate([np.full(length, bool(flag)) for flag, length in runs])
    code = PolarCode.__new__(PolarCode)
    code.n_log2 = n_log2
    code.size = 1 << n_log2
    code.info = [int(i) for i in np.flatnonzero(~frozen)]
    code.k = len(code.info)
    code.payload_length = code.k - CRC_LENGTH
    code.interleaved = False
    code.frozen = frozen
    code.critical = np.zeros(code.size, dtype=bool)
    code.critical[critical] = True
    code.nodes = []
    code._decompose(n_log2, 0)
    if [(node.type, node.stage, node.k) for node in code.nodes] != expected:
        raise ValueError(f'custom code of N {code.size} decomposes into {code.nodes}')
    return code


# Frozen pattern of each node type of four leaves
FOUR_LEAVES = {R0: [True] * 4, REP: [True] * 3 + [False], SPC: [True] + [False] * 3, R1: [False] * 4}


# A code built from nodes of four leaves. Its critical set is taken as
# PolarCode takes it, the least reliable half of the information bits.
def entries_code(n_log2, types):
    frozen = []
    for node_type in types:
        frozen += FOUR_LEAVES[node_type]
    code = PolarCode.__new__(PolarCode)
    code.n_log2 = n_log2
    code.size = 1 << n_log2
    code.frozen = np.array(frozen)
    code.info = [int(i) for i in np.flatnonzero(~code.frozen)]
    code.k = len(code.info)
    code.payload_length = code.k - CRC_LENGTH
    code.interleaved = False
    ascending = sorted(code.info, key=lambda i: (polarisation_weight(i), i))
    code.critical = np.zeros(code.size, dtype=bool)
    code.critical[ascending[:math.ceil(code.k / 2)]] = True
    code.nodes = []
    code._decompose(n_log2, 0)
    if [(node.type, node.stage) for node in code.nodes] != [(node_type, 2) for node_type in types]:
        raise ValueError(f'code of N {code.size} with nodes of four leaves decomposes into {code.nodes}')
    return code


# Data beats of generated blocks, also computed by tb/cdec_tb.sv: the murmur3
# finalizer of a counter, each byte halved to an LLR of -64 to 63
def mix(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & 0xFFFFFFFF
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & 0xFFFFFFFF
    return value ^ (value >> 16)


def generated_llrs(seed, beats):
    llrs = []
    for index in range(beats):
        base = (seed << 16) + 2 * index
        word = mix(base) | mix(base + 1) << 32
        for lane in range(LANES):
            byte = (word >> (8 * lane)) & 0xFF
            llrs.append((byte - 256 if byte & 0x80 else byte) >> 1)
    return llrs


class Library:
    def __init__(self):
        self.blocks = []
        self.llr = []
        self.out = []

    def add(self, kind, header, beats, expected, cycles=0):
        self.blocks.append((kind, len(self.llr), 1 + len(beats), len(self.out), len(expected), cycles))
        self.llr += [header] + beats
        self.out += expected

    def add_generated(self, kind, seed, header, beat_count, expected, cycles=0):
        self.blocks.append((kind | GENERATED | seed << 16, len(self.llr), 1 + beat_count, len(self.out),
                            len(expected), cycles))
        self.llr.append(header)
        self.out += expected


# =============================================================================
# Polar candidates
# =============================================================================

def polar_add(library, kind, code, slot, llrs, rnti):
    result = decode(code, llrs, rnti)
    expected = payload_beats(result['payload']) + [status_beat(result['crc_ok'], 0, code.k, 0)]
    library.add(kind, header_beat(0, slot, code.k, code.n_log2, 0, rnti), llr_beats(llrs), expected)
    return result


def polar_block(library, kind, code, slot, rng, ebn0_db, scale, rnti_error=0):
    payload = [int(b) for b in rng.randint(0, 2, code.payload_length)]
    rnti = int(rng.randint(1, 1 << 16))
    codeword = encode(code, payload, rnti)
    llrs = channel_llrs(codeword, ebn0_db, code.payload_length / code.size, scale,
                        int(rng.randint(1 << 30)))
    llrs = with_minimum(llrs, rng)
    result = polar_add(library, kind, code, slot, llrs, rnti ^ rnti_error)
    return result['crc_ok'], result['payload'] == payload


# A candidate that passes the CRC on a path other than the one of the lowest
# metric, found by trying channel seeds in turn
def polar_list_pick(library, kind, code, slot, rng, ebn0_db, scale):
    payload = [int(b) for b in rng.randint(0, 2, code.payload_length)]
    rnti = int(rng.randint(1, 1 << 16))
    codeword = encode(code, payload, rnti)
    first = int(rng.randint(1 << 30))
    for attempt in range(2000):
        llrs = channel_llrs(codeword, ebn0_db, code.payload_length / code.size, scale, first + attempt)
        result = decode(code, llrs, rnti)
        if result['crc_ok'] and result['rank'] > 0:
            break
    else:
        raise ValueError(f'N {code.size}, K {code.k}: no candidate decoded off the best metric')
    result = polar_add(library, kind, code, slot, with_minimum(llrs, rng), rnti)
    return result['crc_ok'], result['payload'] == payload


# Random LLRs from the generator, which make the list paths compete closely
def polar_generated(library, code, slot, seed, rng):
    llrs = generated_llrs(seed, code.size // LANES)
    rnti = int(rng.randint(0, 1 << 16))
    result = decode(code, llrs, rnti)
    expected = payload_beats(result['payload']) + [status_beat(result['crc_ok'], 0, code.k, 0)]
    library.add_generated(POLAR_GENERATED, seed, header_beat(0, slot, code.k, code.n_log2, 0, rnti),
                          code.size // LANES, expected)


def polar_ties(library, code, slot, rng, count):
    for _ in range(count):
        llrs = [int(v) for v in rng.randint(-TIE_MAGNITUDE, TIE_MAGNITUDE + 1, code.size)]
        rnti = int(rng.randint(0, 1 << 16))
        result = decode(code, llrs, rnti)
        expected = payload_beats(result['payload']) + [status_beat(result['crc_ok'], 0, code.k, 0)]
        library.add(POLAR_TIES, header_beat(0, slot, code.k, code.n_log2, 0, rnti), llr_beats(llrs), expected)


# A slot lock candidate must pass the CRC under its own schedule and fail it
# under the swapped one, so that a schedule write which lands shows in its
# result. The list often recovers the bits of the swapped nodes, so channel
# seeds are tried in turn.
def polar_lock_block(library, code, swapped, slot, rng, ebn0_db, scale):
    payload = [int(b) for b in rng.randint(0, 2, code.payload_length)]
    rnti = int(rng.randint(1, 1 << 16))
    codeword = encode(code, payload, rnti)
    first = int(rng.randint(1 << 30))
    for attempt in range(2000):
        llrs = channel_llrs(codeword, ebn0_db, code.payload_length / code.size, scale, first + attempt)
        result = decode(code, llrs, rnti)
        if result['crc_ok'] and result['payload'] == payload and not decode(swapped, llrs, rnti)['crc_ok']:
            break
    else:
        raise ValueError(f'N {code.size}, K {code.k}: no candidate fails under the swapped schedule')
    result = polar_add(library, POLAR_LOCK, code, slot, with_minimum(llrs, rng), rnti)
    return result['crc_ok'], result['payload'] == payload


# =============================================================================
# Turbo blocks
# =============================================================================

# A block with corrupt_bit set carries a wrong CRC bit into the encoder, so a
# correct decode fails the CRC24A check.
def turbo_block(library, kind, k, iterations, rng, ebn0_db, corrupt_bit=None):
    payload = [int(b) for b in rng.randint(0, 2, k - CRC_LENGTH)]
    case = turbo.make_turbo_case(k, iterations, payload, ebn0_db=ebn0_db,
                                 seed=int(rng.randint(1 << 30)), corrupt_bit=corrupt_bit)
    d0, d1, d2 = case['streams']
    d0 = with_minimum(d0, rng)
    d1 = with_minimum(d1, rng)
    d2 = with_minimum(d2, rng)
    ignored = [int(v) for v in rng.randint(-128, 128, 4)]
    tail_a = d0[k:k + 4] + d1[k:k + 4]
    tail_b = d2[k:k + 4] + ignored
    beats = llr_beats(d0[:k]) + llr_beats(d1[:k]) + llr_beats(d2[:k]) + llr_beats(tail_a + tail_b)
    result = turbo.decode_streams(k, iterations, d0, d1, d2)
    decisions = result['decisions']
    expected = payload_beats(decisions[:k - CRC_LENGTH]) + [status_beat(result['crc_ok'], 1, k, iterations)]
    library.add(kind, header_beat(1, 0, k, 0, iterations, 0), beats, expected,
                turbo.block_cycles(k, iterations))
    return result['crc_ok'], list(decisions[:k - CRC_LENGTH]) == payload


# Every QPP size once, with beats from the generator and 1 to 3 iterations
def turbo_sweep(library):
    for number, k in enumerate(turbo.BLOCK_SIZES):
        iterations = 1 + number % 3
        seed = k
        beats = 3 * k // 8 + 2
        llrs = generated_llrs(seed, beats)
        d0 = llrs[:k] + llrs[3 * k:3 * k + 4]
        d1 = llrs[k:2 * k] + llrs[3 * k + 4:3 * k + 8]
        d2 = llrs[2 * k:3 * k] + llrs[3 * k + 8:3 * k + 12]
        result = turbo.decode_streams(k, iterations, d0, d1, d2)
        expected = payload_beats(result['decisions'][:k - CRC_LENGTH]) + [status_beat(result['crc_ok'], 1, k,
                                                                                         iterations)]
        library.add_generated(TURBO_SWEEP, seed, header_beat(1, 0, k, 0, iterations, 0), beats, expected,
                              turbo.block_cycles(k, iterations))


# =============================================================================
# Library
# =============================================================================

def build(seed):
    rng = np.random.RandomState(seed)
    library = Library()
    summary = []

    codes = [PolarCode(n_log2, k, interleaved=bool(il)) for n_log2, k, il in CONFIGS]
    codes += [custom_code(*custom) for custom in CUSTOM_CODES]
    codes += [PolarCode(n_log2, k, interleaved=bool(il)) for n_log2, k, il in INTERLEAVER_CONFIGS]

    def polar(kind, config, slot, settings, rnti_error=0):
        code = codes[config]
        for ebn0_db, scale in settings:
            summary.append((kind, (code.n_log2, code.k)) + polar_block(library, kind, code, slot, rng, ebn0_db,
                                                                       scale, rnti_error))

    def list_pick(kind, config, slot, ebn0_db, scale):
        code = codes[config]
        summary.append((kind, (code.n_log2, code.k)) + polar_list_pick(library, kind, code, slot, rng, ebn0_db,
                                                                         scale))

    def turbo_blocks(kind, k, settings):
        for iterations, ebn0_db, corrupt_bit in settings:
            summary.append((kind, k) + turbo_block(library, kind, k, iterations, rng, ebn0_db, corrupt_bit))

    for config, ebn0_db, scale in WORKLOAD:
        polar(POLAR_WORKLOAD, config, config, [(ebn0_db, scale)])
    turbo_blocks(TURBO_LARGEST, 2048, [(8, 0.6, None), (8, 1.0, 1000)])
    polar(POLAR_LARGEST, 2, 2, [(6.0, 8), (8.0, 32)])
    polar(POLAR_SMALL, 3, 3, [(12.0, 8), (6.0, 8)])
    turbo_blocks(TURBO_SMALL, 40, [(8, 6.0, None), (3, 4.0, None)])
    turbo_blocks(TURBO_MEDIUM, 512, [(4, 1.5, None), (2, 0.5, None)])
    polar(POLAR_NR_MAX, 4, 0, [(2.0, 8), (1.0, 8)])
    polar(POLAR_MEDIUM, 5, 3, [(2.0, 16), (3.0, 4)])
    polar(POLAR_WRONG_RNTI, 0, 0, [(4.0, 8)], rnti_error=0x0100)
    polar(POLAR_N64, 6, 1, [(8.0, 8), (1.0, 16)])
    polar(POLAR_N256, 7, 3, [(2.5, 8), (1.0, 32)])
    turbo_blocks(TURBO_VARIED, 104, [(1, 6.0, None)])
    turbo_blocks(TURBO_VARIED, 528, [(5, 1.0, None)])
    turbo_blocks(TURBO_VARIED, 1504, [(2, 2.5, None)])
    polar(POLAR_CUSTOM, 8, 1, [(6.0, 8), (1.0, 16)])
    polar(POLAR_CUSTOM, 9, 2, [(14.0, 8), (2.0, 16)])
    polar(POLAR_CUSTOM, 10, 3, [(12.0, 8), (1.0, 16)])
    turbo_sweep(library)
    for config, code in enumerate(codes[:CONFIG_INTERLEAVER]):
        for number in range(2):
            polar_generated(library, code, config % 4, 0x100 + 2 * config + number, rng)
    for config, slot, count in TIE_CODES:
        polar_ties(library, codes[config], slot, rng, count)

    # Interleaver run, first group on slots 0 to 3: K = 64, 88, 40 and 140
    polar(POLAR_IL_FIRST, 0, 0, [(8.0, 8)])
    polar(POLAR_IL_FIRST, 1, 1, [(8.0, 8)])
    polar(POLAR_IL_FIRST, CONFIG_INTERLEAVER, 2, [(10.0, 8)])
    polar(POLAR_IL_FIRST, CONFIG_INTERLEAVER + 1, 3, [(8.0, 8)])
    for config, slot in ((0, 0), (1, 1)):
        list_pick(POLAR_IL_FIRST, config, slot, 1.5, 4)
    for ebn0_db, scale in ((2.5, 4), (0.0, 8)):
        for config, slot in ((0, 0), (1, 1), (CONFIG_INTERLEAVER, 2), (CONFIG_INTERLEAVER + 1, 3)):
            polar(POLAR_IL_FIRST, config, slot, [(ebn0_db, scale)])
    polar(POLAR_IL_FIRST, 0, 0, [(6.0, 8)], rnti_error=0x8001)
    polar(POLAR_IL_FIRST, CONFIG_INTERLEAVER + 1, 3, [(6.0, 8)], rnti_error=0x0040)

    # Second group: K = 164 with IL = 1, K = 165 with IL ignored, K = 164
    # with IL = 0 from the NR_MAX blocks, and K = 28. Then K = 25, whose
    # pattern is the identity. The short codes need a high Eb/N0, because it
    # is counted per payload bit.
    for ebn0_db, scale in ((8.0, 8), (2.0, 8), (0.0, 4)):
        polar(POLAR_IL_SECOND, CONFIG_INTERLEAVER + 2, 0, [(ebn0_db, scale)])
        polar(POLAR_IL_SECOND, CONFIG_INTERLEAVER + 3, 1, [(ebn0_db, scale)])
        polar(POLAR_IL_SECOND, CONFIG_INTERLEAVER + 4, 3, [(ebn0_db + 6.0, scale)])
        polar(POLAR_IL_SHORTEST, CONFIG_INTERLEAVER + 5, 3, [(ebn0_db + 14.0, scale)])
    list_pick(POLAR_IL_SECOND, CONFIG_INTERLEAVER + 2, 0, 1.5, 4)
    polar(POLAR_IL_SECOND, CONFIG_INTERLEAVER + 2, 0, [(6.0, 8)], rnti_error=0x1000)
    for config, code in enumerate(codes[CONFIG_INTERLEAVER:], CONFIG_INTERLEAVER):
        for number in range(2):
            polar_generated(library, code, config % 4, 0x100 + 2 * config + number, rng)

    configs = []
    for code in codes:
        words, slot_cfg = slot_schedule(code)
        configs += [slot_cfg] + words

    # Slots run: four candidates that fill the queue from slot 0, then
    # candidates of slot 1
    fill = PolarCode(*LOCK_FILL_CONFIG)
    fill_words, fill_cfg = slot_schedule(fill)
    lock = custom_code(*LOCK_CODE)
    swapped = custom_code(*LOCK_SWAPPED)
    lock_words, lock_cfg = slot_schedule(lock)
    swapped_words, swapped_cfg = slot_schedule(swapped)
    if swapped_cfg != lock_cfg or [i for i, (a, b) in enumerate(zip(lock_words, swapped_words)) if a != b] != [1]:
        raise ValueError('the swapped code of the slots run differs in more than schedule word 1')
    for ebn0_db, scale in ((6.0, 8), (4.0, 8), (3.0, 16), (5.0, 4)):
        summary.append((POLAR_LOCK_FILL, (fill.n_log2, fill.k))
                       + polar_block(library, POLAR_LOCK_FILL, fill, 0, rng, ebn0_db, scale))
    for ebn0_db, scale in ((6.0, 8), (4.0, 8)):
        summary.append((POLAR_LOCK, (lock.n_log2, lock.k))
                       + polar_lock_block(library, lock, swapped, 1, rng, ebn0_db, scale))

    # Schedule of exactly 128 entries, written once with last = 1 on entry
    # 128 and once without any last flag. Its frozen set ignores the bit
    # reliabilities, so the candidates need a high Eb/N0 to pass the CRC.
    pairs = rng.randint(len(ENTRIES_PAIRS), size=(1 << ENTRIES_N_LOG2) // 8)
    entries = entries_code(ENTRIES_N_LOG2, [node for pair in pairs for node in ENTRIES_PAIRS[pair]])
    for ebn0_db, scale in ((10.0, 8), (8.5, 8), (8.0, 16)):
        summary.append((POLAR_ENTRIES, (entries.n_log2, entries.k))
                       + polar_block(library, POLAR_ENTRIES, entries, 0, rng, ebn0_db, scale))
    entries_words, entries_cfg = slot_schedule(entries)
    unflagged = entries_words[:-1] + [entries_words[-1] & ~(1 << 31)]

    for slot_cfg, words in ((fill_cfg, fill_words), (lock_cfg, lock_words), (swapped_cfg, swapped_words),
                            (entries_cfg, entries_words), (entries_cfg, unflagged)):
        configs += [slot_cfg] + words
    return library, configs, summary


def write_hex(path, comment, width, words):
    digits = width // 4
    with open(path, 'w') as handle:
        handle.write(f'// {comment}\n')
        for word in words:
            handle.write(f'{word:0{digits}x}\n')


def main():
    parser = argparse.ArgumentParser(description='Write the testbench vector library')
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      '..', 'tests', 'cases'))
    parser.add_argument('--seed', type=int, default=DEFAULT_SEED)
    args = parser.parse_args()

    library, configs, summary = build(args.seed)
    command = COMMAND if args.seed == DEFAULT_SEED else f'{COMMAND} --seed {args.seed}'
    descriptors = [kind << 160 | llr << 128 | beats << 96 | out << 64 | count << 32 | cycles
                   for kind, llr, beats, out, count, cycles in library.blocks]

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, 'cdec_blocks.hex'),
              f'{command}: kind, LLR word, beats, output word, beats, turbo model cycles', 192, descriptors)
    write_hex(os.path.join(args.out, 'cdec_llr.hex'), f'{command}: header and data beats', 64, library.llr)
    write_hex(os.path.join(args.out, 'cdec_out.hex'), f'{command}: payload and status beats', 32, library.out)
    write_hex(os.path.join(args.out, 'cdec_config.hex'), f'{command}: SLOT_CFG and 64 schedule words per slot',
              32, configs)

    for kind, size, crc_ok, correct in summary:
        print(f'kind {kind:2d}  {str(size):9s}  crc_ok {int(crc_ok)}  payload correct {int(correct)}')
    print(f'{len(library.blocks)} blocks, {len(library.llr)} LLR words, {len(library.out)} output words')
    return 0


if __name__ == '__main__':
    sys.exit(main())
