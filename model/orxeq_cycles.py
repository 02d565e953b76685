#!/usr/bin/env python3
import argparse
import heapq
import math
import sys

BUDGET = 19252
LEVINSON_PLAN = 8500

BUTTERFLIES = 128           # per stage, one a clk_div2 cycle
STAGES = 8
TURNAROUND = 6              # clk_div2 cycles, bank write to read
WELCH_BIN = 2               # clk_div2 cycles a bin
WELCH_ADD = 1               # clk_div2 cycles from the read data to the registered sum
BINS = 256
CAPTURE_LATENCY = 8         # clk_fast cycles, port to SRAM
FULL_FLAG = 1               # clk_div2 cycles to see a full flag
LAGS = 32
LAG_PIPELINE = 2            # conversion register and workspace write
TAPS = 32
TAP_PIPELINE = 2            # workspace read and rounding register

FMA_LATENCY = 4
SEED_LATENCY = 1

PLAN = {
    'Capture head': 128,
    'Forward FFTs': 7168,
    'Stage turnaround': 336,
    'Welch passes': 1792,
    'Inverse FFTs': 1200,
    'Lags to FP32, regularization': 64,
    'Levinson': 8500,
    'Tap rounding and load': 64,
}


# LEVINSON OPERATION GRAPH

class Graph:
    def __init__(self):
        self.names = []
        self.deps = []
        self.latency = []
        self.fma = []
        self.index = {}

    def add(self, name, deps, latency=FMA_LATENCY, fma=True):
        # Names that no operation produces (lags, E0, a[0]) are inputs.
        self.index[name] = len(self.names)
        self.names.append(name)
        self.deps.append([self.index[d] for d in deps if d in self.index])
        self.latency.append(latency)
        self.fma.append(fma)
        return name


def add_recip(graph, name, energy):
    seed = graph.add(name + '.seed', [energy], SEED_LATENCY, fma=False)
    x = seed
    for step in (1, 2):
        error = graph.add('%s.e%d' % (name, step), [energy, x])
        x = graph.add('%s.x%d' % (name, step), [x, error])
    return x


def levinson_graph():
    """Operation graph of the recursion, with the lags and E0 as inputs."""
    graph = Graph()
    energy = 'E0'
    inv = add_recip(graph, 'recip0', energy)
    h = [graph.add('u0.re', [inv]), graph.add('u0.im', [inv])]
    h = [h]
    a = [None]

    for n in range(1, TAPS):
        b_re = b_im = None
        for i in range(1, n):
            b_re = graph.add('b%d.re.%d.0' % (n, i), a[i] + [b_re])
            b_re = graph.add('b%d.re.%d.1' % (n, i), a[i] + [b_re])
            b_im = graph.add('b%d.im.%d.0' % (n, i), a[i] + [b_im])
            b_im = graph.add('b%d.im.%d.1' % (n, i), a[i] + [b_im])
        g_re = g_im = None
        for i in range(n):
            g_re = graph.add('g%d.re.%d.0' % (n, i), h[i] + [g_re])
            g_re = graph.add('g%d.re.%d.1' % (n, i), h[i] + [g_re])
            g_im = graph.add('g%d.im.%d.0' % (n, i), h[i] + [g_im])
            g_im = graph.add('g%d.im.%d.1' % (n, i), h[i] + [g_im])

        k = [graph.add('k%d.re' % n, [b_re, inv]), graph.add('k%d.im' % n, [b_im, inv])]
        updated = list(a) + [None]
        for i in range(1, n):
            q = a[n - i]
            t = graph.add('a%d.re.%d.0' % (n, i), k + q + a[i])
            re = graph.add('a%d.re.%d.1' % (n, i), k + q + [t])
            t = graph.add('a%d.im.%d.0' % (n, i), k + q + a[i])
            im = graph.add('a%d.im.%d.1' % (n, i), k + q + [t])
            updated[i] = [re, im]
        updated[n] = k
        a = updated

        t = graph.add('E%d.0' % n, k + [b_re, energy])
        energy = graph.add('E%d.1' % n, k + [b_im, t])
        inv = add_recip(graph, 'recip%d' % n, energy)
        u = [graph.add('u%d.re' % n, [g_re, inv]), graph.add('u%d.im' % n, [g_im, inv])]
        updated = list(h) + [None]
        for i in range(n):
            c = a[n - i]
            t = graph.add('h%d.re.%d.0' % (n, i), u + c + h[i])
            re = graph.add('h%d.re.%d.1' % (n, i), u + c + [t])
            t = graph.add('h%d.im.%d.0' % (n, i), u + c + h[i])
            im = graph.add('h%d.im.%d.1' % (n, i), u + c + [t])
            updated[i] = [re, im]
        updated[n] = u
        h = updated
    return graph


# LIST SCHEDULER

def schedule(graph):
    """One FMA issue a cycle, highest remaining path first. Returns (cycles, issue times)."""
    count = len(graph.names)
    successors = [[] for _ in range(count)]
    for op, deps in enumerate(graph.deps):
        for dep in set(deps):
            successors[dep].append(op)
    priority = [0] * count
    for op in reversed(range(count)):
        tail = max((priority[s] for s in successors[op]), default=0)
        priority[op] = graph.latency[op] + tail

    waiting = [len(set(deps)) for deps in graph.deps]
    ready_at = [0] * count
    issue = [None] * count
    pending = []
    for op in range(count):
        if waiting[op] == 0:
            heapq.heappush(pending, (0, op))
    ready = []
    cycle = 0
    done = 0
    finish = 0

    def release(op, time):
        for successor in successors[op]:
            ready_at[successor] = max(ready_at[successor], time)
            waiting[successor] -= 1
            if waiting[successor] == 0:
                heapq.heappush(pending, (ready_at[successor], successor))

    while done < count:
        while pending and pending[0][0] <= cycle:
            _, op = heapq.heappop(pending)
            if graph.fma[op]:
                heapq.heappush(ready, (-priority[op], op))
            else:
                issue[op] = ready_at[op]
                done += 1
                finish = max(finish, issue[op] + graph.latency[op])
                release(op, issue[op] + graph.latency[op])
        if pending and pending[0][0] <= cycle:
            continue
        if ready:
            _, op = heapq.heappop(ready)
            issue[op] = cycle
            done += 1
            finish = max(finish, cycle + graph.latency[op])
            release(op, cycle + graph.latency[op])
        cycle += 1
    return finish, issue


def check_schedule(graph, issue):
    used = set()
    for op, time in enumerate(issue):
        for dep in graph.deps[op]:
            if time < issue[dep] + graph.latency[dep]:
                raise AssertionError('%s issued before %s is ready' % (graph.names[op], graph.names[dep]))
        if graph.fma[op]:
            if time in used:
                raise AssertionError('two FMA issues in cycle %d' % time)
            used.add(time)


def critical_path(graph):
    length = [0] * len(graph.names)
    for op, deps in enumerate(graph.deps):
        length[op] = graph.latency[op] + max((length[d] for d in deps), default=0)
    return max(length)


# BUDGET ROWS

def div2_to_div4(cycles):
    return math.ceil(cycles / 2)


def welch_write_distance(read_register):
    """clk_div2 cycles from the read of a bin to its write."""
    # Each Welch SRAM reads on one cycle parity and writes on the other, so the write
    # waits for the first cycle of the other parity after the sum is registered.
    ready = 1 + int(read_register) + WELCH_ADD
    return ready if ready % 2 else ready + 1


def rows(segments, max_delay, welch_read_register=False):
    transforms = 2 * segments

    # The inverse transform waits for the last write of the last pass.
    welch_tail = welch_write_distance(welch_read_register) - welch_write_distance(False)
    welch_work = '%d x %d bins' % (segments, BINS)
    if welch_read_register:
        welch_work += ', read register, write +%d' % welch_write_distance(True)

    stage0_inverse = 2 * BUTTERFLIES
    inverse = stage0_inverse + (STAGES - 1) * BUTTERFLIES + STAGES * TURNAROUND

    # The cross lags are read while the second transform runs its stage 0.
    lag_read = LAGS + LAG_PIPELINE
    hidden = div2_to_div4(stage0_inverse)
    lag_stall = max(0, lag_read - hidden)

    # lam and E0 follow r[0] and finish inside the lag read.
    prologue = Graph()
    prologue.add('lam', [])
    prologue.add('E0', ['lam'])
    regularized = 1 + LAG_PIPELINE + schedule(prologue)[0]

    graph = levinson_graph()
    levinson, issue = schedule(graph)
    check_schedule(graph, issue)
    issues = sum(graph.fma)

    # Segments from 3 on read macro /1, which must be full by then.
    def macro_full(samples):
        return math.ceil((max_delay + samples + CAPTURE_LATENCY) / 4) + div2_to_div4(FULL_FLAG)

    head = macro_full(BINS * 2)
    segment_cycles = div2_to_div4(2 * STAGES * (BUTTERFLIES + TURNAROUND) + BINS * WELCH_BIN)
    capture_stall = 0
    if segments > 3:
        capture_stall = max(0, macro_full(BINS * 4) - (head + 3 * segment_cycles))

    result = [
        ('Capture head', 'first macro of each pair full, delay %d' % max_delay, head),
        ('Forward FFTs', '%d x %d butterflies' % (transforms, STAGES * BUTTERFLIES),
         div2_to_div4(transforms * STAGES * BUTTERFLIES) + capture_stall),
        ('Stage turnaround', '%d x %d stages, %d clk_div2 each' % (transforms, STAGES, TURNAROUND),
         div2_to_div4(transforms * STAGES * TURNAROUND)),
        ('Welch passes', welch_work,
         div2_to_div4(segments * BINS * WELCH_BIN + welch_tail)),
        ('Inverse FFTs', 'two transforms, stage 0 at half rate',
         div2_to_div4(2 * inverse) + lag_stall),
        ('Lags to FP32, regularization', '%d reads, E0 ready at %d' % (LAGS, regularized),
         max(lag_read, regularized)),
        ('Levinson', '%d FMA issues, critical path %d' % (issues, critical_path(graph)),
         levinson),
        ('Tap rounding and load', '%d taps' % TAPS, TAPS + TAP_PIPELINE),
    ]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--segments', type=int, default=7)
    parser.add_argument('--delay', type=int, default=0, help='larger of REF_DELAY and OBS_DELAY')
    parser.add_argument('--welch-read-register', action='store_true',
                        help='Welch read data registered before the add (1,200 MHz grade)')
    args = parser.parse_args()

    table = rows(args.segments, args.delay, args.welch_read_register)
    total = sum(cycles for _, _, cycles in table)
    print('%-30s %-44s %8s %8s' % ('Step', 'Work', 'model', 'plan'))
    for step, work, cycles in table:
        print('%-30s %-44s %8d %8d' % (step, work, cycles, PLAN[step]))
    print('%-30s %-44s %8d %8d' % ('Total', '%d segments' % args.segments, total, BUDGET))

    levinson = [cycles for step, _, cycles in table if step == 'Levinson'][0]
    if levinson > LEVINSON_PLAN:
        print('Levinson row %d is above the plan of %d' % (levinson, LEVINSON_PLAN))
    if total > BUDGET:
        print('total %d exceeds the budget of %d' % (total, BUDGET))
        sys.exit(1)


if __name__ == '__main__':
    main()
