#!/usr/bin/env python3
import argparse
import random

PORTS = 4
QUEUES = 8
LANES = 2


# peak workload: every footprint fails at 4x4 rate and splits to full rate; 90% are fully covered,
# the rest have quads 12 to 15 covered and random coverage elsewhere. Positions drawn independently
# give each footprint a uniform queue; balanced positions give each port's group of eight footprints
# one for every queue, in a random order (order holds what is left of the port's group).
def footprint(generator, order=None):
    if generator.random() < 0.9:
        quads = 16
    else:
        quads = 4 + sum(generator.random() < 0.5 for _ in range(12))
    if order is None:
        return generator.randrange(QUEUES), quads
    if not order:
        order.extend(range(QUEUES))
        generator.shuffle(order)
    return order.pop(), quads


def run(seed, depth, slots, passing, cycles, warm, balanced=False):
    generator = random.Random(seed)
    orders = [[] if balanced else None for _ in range(PORTS)]
    offered = [footprint(generator, orders[port]) for port in range(PORTS)]
    skid = [[] for _ in range(PORTS)]
    stage = [None] * PORTS
    credit = [depth] * QUEUES
    pointer = [0] * QUEUES
    pending = [[] for _ in range(QUEUES)]
    left = [0] * QUEUES
    fragments = 0

    for cycle in range(cycles):
        # round robin per queue, one footprint a port
        taken = [None] * PORTS
        for queue in range(QUEUES):
            if credit[queue] == 0:
                continue
            for step in range(PORTS):
                port = (pointer[queue] + step) % PORTS
                if taken[port] is not None:
                    continue
                if passing:
                    index = next((i for i, entry in enumerate(skid[port]) if entry[0] == queue), None)
                else:
                    index = 0 if skid[port] and skid[port][0][0] == queue else None
                if index is not None:
                    taken[port] = index
                    pending[queue].append(skid[port][index][1])
                    credit[queue] -= 1
                    pointer[queue] = (port + 1) % PORTS
                    break
        for port in range(PORTS):
            if taken[port] is not None:
                del skid[port][taken[port]]

        # input register into the skid slots, and the next footprint from the source
        for port in range(PORTS):
            if stage[port] is not None:
                skid[port].append(stage[port])
                stage[port] = None
            if len(skid[port]) < slots:
                stage[port] = offered[port]
                offered[port] = footprint(generator, orders[port])

        # each tile sends two quads a cycle and frees its queue entry as a footprint starts
        for queue in range(QUEUES):
            lanes = LANES
            while lanes > 0:
                if left[queue] == 0:
                    if not pending[queue]:
                        break
                    left[queue] = pending[queue].pop(0)
                    credit[queue] += 1
                sent = min(lanes, left[queue])
                left[queue] -= sent
                lanes -= sent
                if cycle >= warm:
                    fragments += 4 * sent
    return fragments / (cycles - warm)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--depths', type=int, nargs='+', default=[128, 256, 512])
    parser.add_argument('--slots', type=int, default=4)
    parser.add_argument('--seeds', type=int, nargs='+', default=[1, 2, 3, 4])
    parser.add_argument('--cycles', type=int, default=40000)
    parser.add_argument('--warm', type=int, default=2500)
    parser.add_argument('--balanced', action='store_true',
                        help='each port sends one footprint to every queue in each group of eight')
    arguments = parser.parse_args()

    print(f'{arguments.cycles} cycles after {arguments.warm}, {arguments.slots} skid slots a port, '
          f'seeds {" ".join(str(seed) for seed in arguments.seeds)}, '
          f'{"balanced" if arguments.balanced else "independent"} positions')
    print(f'{"entries":>8} {"ports":<14} fragments a cycle')
    for depth in arguments.depths:
        for passing, name in ((False, 'head only'), (True, 'passing head')):
            rates = [run(seed, depth, arguments.slots, passing, arguments.warm + arguments.cycles, arguments.warm,
                         arguments.balanced)
                     for seed in arguments.seeds]
            print(f'{depth:>8} {name:<14} ' + ' '.join(f'{rate:6.2f}' for rate in rates) +
                  f'   lowest {min(rates):.2f}', flush=True)


if __name__ == '__main__':
    main()
