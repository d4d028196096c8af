#!/usr/bin/env python3
import argparse
import collections
import random

AGE_LIMIT = 511
PORTS = 8


class Flit:
    __slots__ = ("dest", "length", "stamp", "head_since")

    def __init__(self, dest, length, stamp):
        self.dest = dest
        self.length = length  # 0 on data flits
        self.stamp = stamp
        self.head_since = 0


class Delay:
    def __init__(self, registers, width, fill):
        self.stages = collections.deque([[fill] * width for _ in range(registers - 1)])

    def shift(self, values):
        # called at the end of a cycle, returns what the far side sees in the next cycle
        self.stages.append(values)
        return self.stages.popleft()


class Tile:
    def __init__(self, depth, route_stage, claim="busy"):
        self.depth = depth
        self.route_stage = route_stage
        # busy: the oldest header claims when it lacks credits or its input is inside a packet.
        # inside: it claims only when it lacks credits. between: as inside, and a header whose
        # input is inside a packet takes no part.
        self.claim_inside = claim != "between"
        self.claim_busy = claim == "busy"
        self.queues = [[collections.deque() for _ in range(PORTS)] for _ in range(PORTS)]
        self.occupancy = [0] * PORTS
        self.credits = [depth] * PORTS
        self.held = [None] * PORTS
        self.open_packet = [None] * PORTS
        self.claim = [None] * PORTS
        # Least recently granted first, and after reset the lower-numbered port first
        self.input_order = [list(range(PORTS)) for _ in range(PORTS)]
        self.output_order = [list(range(PORTS)) for _ in range(PORTS)]
        self.granted = [None] * PORTS

    def route(self, dest):
        return (dest >> 1) & 7 if self.route_stage else dest & 7

    def waited(self, flit, cycle):
        # Compares are registered from the head state of the cycle before, so a
        # flit that arrived or became head in the last cycle still counts youngest.
        if flit.length == 0 or flit.head_since >= cycle:
            return -1
        return min(cycle - 1 - flit.stamp, AGE_LIMIT)

    def step(self, cycle, arrivals, out_credit):
        out_flits = self.granted
        self.granted = [None] * PORTS
        in_credit = [0] * PORTS

        # The claim is decided on the state at the start of the cycle: heads already queued,
        # holds and claims as registered, and the inputs inside a packet.
        start_heads = [[queue[0] if queue else None for queue in row] for row in self.queues]
        start_held = list(self.held)
        start_claim = list(self.claim)
        start_locked = [packet is not None for packet in self.open_packet]
        start_order = [list(order) for order in self.output_order]

        # ARRIVALS
        for i, flit in enumerate(arrivals):
            if flit is None:
                continue
            queue = self.queues[i][self.route(flit.dest)]
            if not queue:
                flit.head_since = cycle + 1
            queue.append(flit)
            self.occupancy[i] += 1
            assert self.occupancy[i] <= self.depth, "input buffer overflow"

        available = [self.credits[o] + out_credit[o] for o in range(PORTS)]

        # INPUT STAGE
        picks = {}
        for i in range(PORTS):
            if self.open_packet[i] is not None:
                o = self.open_packet[i][0]
                queue = self.queues[i][o]
                if queue and available[o] >= 1:
                    picks.setdefault(o, []).append((i, queue[0]))
                continue
            best = None
            order = self.input_order[i]
            for o in range(PORTS):
                queue = self.queues[i][o]
                if not queue:
                    continue
                head = queue[0]
                assert head.length, "data flit without an open packet"
                if self.held[o] is not None or self.claim[o] not in (None, i):
                    continue
                if available[o] < head.length:
                    continue
                key = (self.waited(head, cycle), -order.index(o))
                if best is None or key > best[0]:
                    best = (key, o, head)
            if best is not None:
                picks.setdefault(best[1], []).append((i, best[2]))

        # OUTPUT STAGE
        for o, requests in picks.items():
            order = self.output_order[o]
            i, head = max(requests, key=lambda r: (self.waited(r[1], cycle), -order.index(r[0])))
            self.grant(cycle, i, o, head)
            in_credit[i] = 1

        # OUTPUT CLAIM
        # A claim set in this cycle binds the output from the next one, so a younger head can
        # still be granted now. A held output takes no new claim, but a claim can be set in the
        # cycle in which another packet starts, and then waits for that packet to end. A claim
        # of an input inside a packet waits for that packet to end as well. A header that claims
        # is never granted in its claim cycle: it lacks credits or its input is inside a packet.
        for o in range(PORTS):
            if start_held[o] is not None or start_claim[o] is not None:
                continue
            order = start_order[o]
            oldest = None
            for i in range(PORTS):
                head = start_heads[i][o]
                if head is not None and head.length and (self.claim_inside or not start_locked[i]):
                    key = (self.waited(head, cycle), -order.index(i))
                    if oldest is None or key > oldest[0]:
                        oldest = (key, i, head)
            if oldest is not None and (available[o] < oldest[2].length or (self.claim_busy and start_locked[oldest[1]])):
                self.claim[o] = oldest[1]

        # CREDIT COUNTERS
        for o in range(PORTS):
            self.credits[o] = available[o] - (self.granted[o] is not None)
            assert 0 <= self.credits[o] <= self.depth, "output credit out of range"

        return out_flits, in_credit

    def grant(self, cycle, i, o, head):
        queue = self.queues[i][o]
        queue.popleft()
        self.occupancy[i] -= 1
        if queue:
            queue[0].head_since = cycle + 1
        self.granted[o] = head

        if head.length:
            if self.claim[o] == i:
                self.claim[o] = None
            self.input_order[i].remove(o)
            self.input_order[i].append(o)
            self.output_order[o].remove(i)
            self.output_order[o].append(i)
            if head.length > 1:
                self.held[o] = i
                self.open_packet[i] = [o, head.length - 1]
            return

        self.open_packet[i][1] -= 1
        if self.open_packet[i][1] == 0:
            self.open_packet[i] = None
            self.held[o] = None


class Source:
    def __init__(self, depth, lengths, rng):
        self.credits = depth
        self.lengths = lengths
        self.rng = rng
        self.pending = []

    def step(self, credit):
        self.credits += credit
        if not self.pending:
            dest = self.rng.randrange(16)
            length = self.rng.choice(self.lengths)
            self.pending = [(dest, length)] + [(dest, 0)] * (length - 1)

        # virtual cut-through: a header leaves only with credits for its whole packet
        if self.credits < self.pending[0][1]:
            return None
        self.credits -= 1
        return self.pending.pop(0)


class Network:
    def __init__(self, depth, lengths, seed, claim="busy"):
        rng = random.Random(seed)
        self.depth = depth
        self.sources = [Source(depth, lengths, rng) for _ in range(16)]
        self.stage1 = [Tile(depth, 0, claim), Tile(depth, 0, claim)]
        self.stage2 = [Tile(depth, 1, claim), Tile(depth, 1, claim)]

        # PIPELINES
        self.source_to_tile = Delay(2, 16, None)         # endpoint register, edge register
        self.credit_to_source = Delay(1, 16, 0)          # edge register
        self.link_forward = Delay(2, 16, None)
        self.link_credit = Delay(2, 16, 0)
        self.tile_to_sink = Delay(1, 16, None)           # edge register
        self.sink_credit = Delay(2, 16, 0)               # endpoint register, edge register

        self.credit_at_source = [0] * 16
        self.at_sink = [None] * 16
        self.stage1_arrivals = [[None] * PORTS for _ in range(2)]
        self.stage2_arrivals = [[None] * PORTS for _ in range(2)]
        self.stage1_credit_in = [[0] * PORTS for _ in range(2)]
        self.stage2_credit_in = [[0] * PORTS for _ in range(2)]
        self.delivered = 0

    def step(self, cycle):
        # SINKS CONSUME
        consumed = [int(flit is not None) for flit in self.at_sink]
        self.delivered += sum(consumed)

        # SOURCES SEND
        sent = [None] * 16
        for c, source in enumerate(self.sources):
            flit = source.step(self.credit_at_source[c])
            if flit is not None:
                sent[c] = Flit(flit[0], flit[1], cycle + 1)

        # STAGE 1
        link_out = [None] * 16
        source_credit = [0] * 16
        for t, tile in enumerate(self.stage1):
            flits, credits = tile.step(cycle, self.stage1_arrivals[t], self.stage1_credit_in[t])
            for k in range(PORTS):
                source_credit[2 * k + t] = credits[k]
                link_out[8 * t + k] = flits[k]

        # STAGE 2
        sink_in = [None] * 16
        link_credit_out = [0] * 16
        for u, tile in enumerate(self.stage2):
            flits, credits = tile.step(cycle, self.stage2_arrivals[u], self.stage2_credit_in[u])
            for k in range(PORTS):
                t = k & 1
                p = ((k >> 1) << 1) | u
                link_credit_out[8 * t + p] = credits[k]
                sink_in[2 * k + u] = flits[k]

        # REGISTER STAGES
        arrived = self.source_to_tile.shift(sent)
        self.credit_at_source = self.credit_to_source.shift(source_credit)
        linked = self.link_forward.shift(link_out)
        returned = self.link_credit.shift(link_credit_out)
        self.at_sink = self.tile_to_sink.shift(sink_in)
        sink_returned = self.sink_credit.shift(consumed)

        for t in range(2):
            self.stage1_arrivals[t] = [arrived[2 * k + t] for k in range(PORTS)]
            self.stage1_credit_in[t] = [returned[8 * t + p] for p in range(PORTS)]
        for u in range(2):
            self.stage2_arrivals[u] = [linked[8 * (k & 1) + (((k >> 1) << 1) | u)] for k in range(PORTS)]
            self.stage2_credit_in[u] = [sink_returned[2 * k + u] for k in range(PORTS)]


def measure(depth, lengths, seed, warm_up, cycles, claim="busy"):
    request = Network(depth, lengths, seed, claim)
    reply = Network(depth, lengths, seed + 1, claim)
    for cycle in range(warm_up + cycles):
        if cycle == warm_up:
            request.delivered = 0
            reply.delivered = 0
        request.step(cycle)
        reply.step(cycle)
    return request.delivered / cycles, reply.delivered / cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", default="3,8,10")
    parser.add_argument("--warm-up", type=int, default=2000)
    parser.add_argument("--cycles", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--claim", choices=["busy", "inside", "between"], default="busy",
                        help="busy: the oldest header claims when it lacks credits or its input is "
                             "inside a packet, as in the tile; inside: only when it lacks credits; "
                             "between: as inside, among inputs between packets only")
    arguments = parser.parse_args()

    for depth in [int(d) for d in arguments.depths.split(",")]:
        request, reply = measure(depth, [1], arguments.seed, arguments.warm_up, arguments.cycles, arguments.claim)
        print(f"DEPTH {depth} request {request:.2f} reply {reply:.2f}", flush=True)
    for depth in [int(d) for d in arguments.depths.split(",")]:
        request, reply = measure(depth, [1, 2, 3], arguments.seed, arguments.warm_up, arguments.cycles, arguments.claim)
        print(f"DEPTH {depth} mixed request {request:.2f} reply {reply:.2f}", flush=True)


if __name__ == "__main__":
    main()
