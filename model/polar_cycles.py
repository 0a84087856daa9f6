#!/usr/bin/env python3
# =============================================================================
# polar_cycles.py: decode cycle estimate per polar candidate
# =============================================================================

import argparse
import math
import sys

if __package__:
    from .polar import CRC_LENGTH, CRITICAL_FRACTION, R1, REP, SCHEDULE_WORDS, SPC, PolarCode
else:
    from polar import CRC_LENGTH, CRITICAL_FRACTION, R1, REP, SCHEDULE_WORDS, SPC, PolarCode

CHANNEL_LANES = 8
CHANNEL_LATENCY = 4
RAM_LATENCY = 4
RAM_MIN_SIZE = 32
SORT_CYCLES = 4
LIST_STEP_CYCLES = 7
START_CYCLES = 2
SELECT_CYCLES = 4
WORKLOAD = (64, 88)


def candidate_cycles(code, elements=16):
    """Split the decode cycles of one candidate into budget terms."""
    parts = {'root': 0, 'llr_ram': 0, 'register': 0, 'list': 0, 'output': 0}
    nodes = code.nodes
    position = [0]

    # Child LLRs from the channel RAMs, the LLR RAMs or the element registers
    def edge(parent_stage, child_stage):
        child_size = 1 << child_stage
        leaf = nodes[position[0]].stage == child_stage
        if parent_stage == code.n_log2:
            parts['root'] += child_size // CHANNEL_LANES + CHANNEL_LATENCY
        elif (1 << parent_stage) >= RAM_MIN_SIZE:
            words = math.ceil(child_size / elements)
            writes = words if child_size >= RAM_MIN_SIZE and not leaf else 0
            parts['llr_ram'] += 2 * words + writes + RAM_LATENCY
        else:
            parts['register'] += 1

    def special(node):
        sorter = node.type == SPC or (node.type == R1 and node.k > 0)
        parts['register'] += (2 if node.type == REP else 1) + (SORT_CYCLES if sorter else 0)
        parts['list'] += LIST_STEP_CYCLES * node.k

    def walk(stage):
        node = nodes[position[0]]
        if node.stage == stage:
            special(node)
            position[0] += 1
            return
        for _ in range(2):
            edge(stage, stage - 1)
            walk(stage - 1)

        # Combines at the RAM stages run on the partial-sum write port behind the next reads
        if (1 << stage) < RAM_MIN_SIZE:
            parts['register'] += 1

    walk(code.n_log2)
    beats = math.ceil((code.k - CRC_LENGTH) / 32) + 1
    parts['output'] = START_CYCLES + SELECT_CYCLES + beats
    parts['total'] = sum(parts.values())
    return parts


def main():
    parser = argparse.ArgumentParser(description='Polar decode cycle estimate')
    parser.add_argument('--n', type=int, default=9, help='log2 N')
    parser.add_argument('--elements', type=int, default=16, help='LLR elements per path')
    parser.add_argument('--lambda', dest='fraction', type=float, default=CRITICAL_FRACTION)
    args = parser.parse_args()

    size = 1 << args.n
    print(f'N {size}, {args.elements} elements per path, lambda {args.fraction}')
    columns = ('root', 'llr_ram', 'register', 'list', 'output', 'total')
    print(f"{'K':>4} {'nodes':>6} {'steps':>6} " + ' '.join(f'{c:>9}' for c in columns) + '  fits')

    status = 0
    workload = []
    for k in [k for k in list(range(40, 161, 8)) + [164] if k < size]:
        code = PolarCode(args.n, k, args.fraction)
        parts = candidate_cycles(code, args.elements)
        fits = len(code.nodes) <= 2 * SCHEDULE_WORDS
        status |= not fits
        if k in WORKLOAD:
            workload.append(parts['total'])
        print(f'{k:>4} {len(code.nodes):>6} {code.list_steps:>6} '
              + ' '.join(f'{parts[c]:>9}' for c in columns) + ('  yes' if fits else '  NO'))

    if len(workload) == len(WORKLOAD):
        print(f'workload mean (K {WORKLOAD[0]} and {WORKLOAD[1]}): {sum(workload) / len(workload):.0f} cycles')
    return status


if __name__ == '__main__':
    sys.exit(main())
