"""Cycle-level models: a tile's return queues, and the whole block for throughput.

The queue model gives exact drop counts for a schedule of returns. The block
model runs the request path, the pick, the pool macro slots, the grant FIFOs
and lanes, and returns flowing back from a fabric with a fixed delay, to
estimate the sustained grant rate.
"""

import random
import re
from collections import deque
from pathlib import Path

from fcc_model import CLASSES, LANES, PLANES, TILES, TILE_PORTS, plane_of

PICK_STOP_LEVEL = 6


def package_parameter(name):
    """A localparam of the RTL package."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "fcc_pkg.sv"
    match = re.search(name + r"\s*=\s*(\d+)\s*;", package.read_text())
    if not match:
        raise RuntimeError("%s not found in %s" % (name, package))
    return int(match.group(1))


def package_queue_depth():
    """RET_QUEUE_DEPTH as set in the RTL package."""
    return package_parameter("RET_QUEUE_DEPTH")


GRANT_FIFO_DEPTH = package_parameter("GRANT_FIFO_DEPTH")


class ReturnQueues:
    """Four return queues of one tile and the two E2E apply slots.

    A return that arrives at the tile in cycle n is written into its queue at
    the end of cycle n and can be applied from cycle n+apply_delay. Each cycle
    the tile applies at most one queue head to each E2E macro, round-robin
    over the planes. With free_same_cycle set, the slot of a head applied in
    cycle n takes an arrival in the same cycle; otherwise the queue counts as
    full for the whole cycle.
    """

    def __init__(self, depth, free_same_cycle=False, apply_delay=1):
        self.depth = depth
        self.free_same_cycle = free_same_cycle
        self.apply_delay = apply_delay
        self.queues = [deque() for _ in range(PLANES)]
        self.pointer = [0, 0]
        self.now = 0

    def occupancy(self):
        return [len(queue) for queue in self.queues]

    def apply(self):
        applied = []
        for macro in range(2):
            for step in range(PLANES):
                plane = (self.pointer[macro] + step) % PLANES
                queue = self.queues[plane]
                if queue and queue[0][1] == macro and queue[0][2] + self.apply_delay <= self.now:
                    applied.append(queue.popleft())
                    self.pointer[macro] = (plane + 1) % PLANES
                    break
        return applied

    def cycle(self, arrivals):
        """Run one cycle. arrivals maps plane to (tag, macro); returns (applied, dropped tags)."""
        before = self.occupancy()
        applied = self.apply()
        dropped = []
        for plane, entry in sorted(arrivals.items()):
            room = len(self.queues[plane]) if self.free_same_cycle else before[plane]
            if room < self.depth:
                self.queues[plane].append((entry[0], entry[1], self.now))
            else:
                dropped.append(entry[0])
        self.now += 1
        return [entry[0] for entry in applied], dropped

    def empty(self):
        return not any(self.queues)


def return_drops(schedule, depth, free_same_cycle=False, apply_delay=1):
    """Tags of the dropped returns in a schedule of (cycle, plane, tile, macro, tag)."""
    tiles = {}
    by_cycle = {}
    for cycle, plane, tile, macro, tag in schedule:
        slot = by_cycle.setdefault(cycle, {}).setdefault(tile, {})
        if plane in slot:
            raise ValueError("two returns on lane %d in cycle %d" % (plane, cycle))
        slot[plane] = (tag, macro)
        tiles.setdefault(tile, ReturnQueues(depth, free_same_cycle, apply_delay))
    dropped = set()
    cycle = 0
    last = max(by_cycle) if by_cycle else 0
    while cycle <= last or not all(queues.empty() for queues in tiles.values()):
        for tile, queues in tiles.items():
            arrivals = by_cycle.get(cycle, {}).get(tile, {})
            _, lost = queues.cycle(arrivals)
            dropped.update(lost)
        cycle += 1
    return dropped


def burst_drops(depth, cycles, free_same_cycle=False, apply_delay=1):
    """Drops of a burst in which all four lanes send to one tile and one E2E macro."""
    schedule = []
    for cycle in range(cycles):
        for plane in range(PLANES):
            schedule.append((cycle, plane, 0, 0, (cycle, plane)))
    return len(return_drops(schedule, depth, free_same_cycle, apply_delay))


def longest_clean_burst(depth, free_same_cycle=False, apply_delay=1, limit=64):
    cycles = 0
    while cycles < limit and burst_drops(depth, cycles + 1, free_same_cycle, apply_delay) == 0:
        cycles += 1
    return cycles


class BlockModel:
    """Cycle model of the block under saturated uniform requests.

    Stages follow the request path of the partition document: lane register,
    tile intake buffer, intake winner register, pending table, pick, pool read, result, reconcile into
    the grant FIFO, grant output register. Returns come back on the grant's
    plane lane after fabric_delay cycles, one return per grant, and pass a
    lane register before they reach the tile queue. Loans, refunds and ring
    accesses are not modelled: with the default pools no stage entry empties
    under uniform traffic.
    """

    def __init__(self, queue_depth=8, stop_level=PICK_STOP_LEVEL, fabric_delay=64, seed=1,
                 e2e_balance=16, stage_balance=32):
        self.random = random.Random(seed)
        self.queue_depth = queue_depth
        self.stop_level = stop_level
        self.fabric_delay = fabric_delay
        self.cycle_count = 0

        # top request lanes, two-word skid registers
        self.lane_fifo = [deque() for _ in range(LANES)]
        self.next_request = [self.random_request() for _ in range(LANES)]

        # tiles
        self.intake = [[deque() for _ in range(LANES)] for _ in range(TILES)]
        self.pending = [dict() for _ in range(TILES)]
        self.entering = [dict() for _ in range(TILES)]
        self.in_flight = [set() for _ in range(TILES)]
        self.pick_pointer = [0] * TILES
        self.slot_credit = [[GRANT_FIFO_DEPTH] * PLANES for _ in range(TILES)]
        self.picked = [None] * TILES
        self.result = [None] * TILES
        self.queues = [ReturnQueues(queue_depth) for _ in range(TILES)]
        self.e2e = {}
        self.stage = {}
        self.e2e_balance = e2e_balance
        self.stage_balance = stage_balance

        # allocator
        self.reconciled = [None] * TILES
        self.fifo = [[deque() for _ in range(PLANES)] for _ in range(TILES)]
        self.lane_pointer = [0] * LANES
        self.output = [None] * LANES
        self.pop_pulse = []

        # fabric and return lanes
        self.fabric = deque()
        self.adapter = [deque() for _ in range(LANES)]
        self.return_register = [None] * LANES

        self.grants = 0
        self.drops = 0
        self.stopped_cycles = 0
        self.latencies = []

    def random_request(self):
        port = self.random.randrange(TILES * TILE_PORTS)
        flow = self.random.randrange(256)
        cls = self.random.randrange(CLASSES)
        return {"port": port, "class": cls, "plane": plane_of(port, flow)}

    def e2e_entry(self, port, cls):
        return self.e2e.setdefault((port, cls), self.e2e_balance)

    def stage_entry(self, plane, port):
        return self.stage.setdefault((plane, port), self.stage_balance)

    def step(self, offer=True):
        now = self.cycle_count

        # grant output registers: every lane is ready, so a grant leaves each cycle
        for lane in range(LANES):
            grant = self.output[lane]
            if grant is not None:
                self.grants += 1
                self.latencies.append(now - grant["accepted"])
                self.fabric.append((now + self.fabric_delay, grant))
                self.output[lane] = None

        # slot_pop pulses from the previous cycle reach the tile credits
        for tile, plane in self.pop_pulse:
            self.slot_credit[tile][plane] += 1
        self.pop_pulse = []

        # lane arbitration across the four tiles' FIFO heads
        for lane in range(LANES):
            for step in range(TILES):
                tile = (self.lane_pointer[lane] + step) % TILES
                if self.fifo[tile][lane]:
                    self.output[lane] = self.fifo[tile][lane].popleft()
                    self.pop_pulse.append((tile, lane))
                    self.lane_pointer[lane] = (tile + 1) % TILES
                    break

        # reconcile the previous cycle's results into the FIFOs
        for tile in range(TILES):
            grant = self.reconciled[tile]
            if grant is not None:
                self.fifo[tile][grant["plane"]].append(grant)
                if len(self.fifo[tile][grant["plane"]]) > GRANT_FIFO_DEPTH:
                    raise RuntimeError("grant FIFO overflow")
            self.reconciled[tile] = self.result[tile]
            self.result[tile] = None

        # returns from the fabric to the adapter, then one per lane per cycle
        while self.fabric and self.fabric[0][0] <= now:
            _, grant = self.fabric.popleft()
            self.adapter[grant["plane"]].append(grant)
        arrivals = [dict() for _ in range(TILES)]
        for lane in range(LANES):
            registered = self.return_register[lane]
            if registered is not None:
                tile = registered["port"] >> 6
                arrivals[tile][lane] = (registered, registered["class"] >> 2)
            self.return_register[lane] = self.adapter[lane].popleft() if self.adapter[lane] else None

        for tile in range(TILES):
            self.tile_step(tile, arrivals[tile])

        # top lanes: head moves into its tile's intake buffer, then a new word is accepted
        for lane in range(LANES):
            fifo = self.lane_fifo[lane]
            if fifo:
                tile = fifo[0]["port"] >> 6
                if len(self.intake[tile][lane]) < 2:
                    self.intake[tile][lane].append(fifo.popleft())
            if offer and len(fifo) < 2:
                request = self.next_request[lane]
                request["accepted"] = now
                fifo.append(request)
                self.next_request[lane] = self.random_request()

        self.cycle_count += 1

    def tile_step(self, tile, arrivals):
        queues = self.queues[tile]

        # the read of the pick made last cycle, with its two macro slots kept
        read = self.picked[tile]
        self.picked[tile] = None
        busy = set()
        if read is not None:
            port, cls, plane = read["port"], read["class"], read["plane"]
            busy = {("e2e", cls >> 2), ("stage", plane)}
            e2e_ok = self.e2e_entry(port, cls) >= 1
            stage_ok = self.stage_entry(plane, port) >= 1
            key = (port & 63, cls)
            if e2e_ok and stage_ok:
                self.e2e[(port, cls)] -= 1
                self.stage[(plane, port)] -= 1
                self.result[tile] = read
                del self.pending[tile][key]
            else:
                # no grant: the slot is eligible again and its credit comes back
                self.slot_credit[tile][plane] += 1
            self.in_flight[tile].discard(key)

        # returns take the free E2E slots, one per macro
        for macro in range(2):
            if ("e2e", macro) in busy:
                continue
            for step in range(PLANES):
                plane = (queues.pointer[macro] + step) % PLANES
                queue = queues.queues[plane]
                if queue and queue[0][1] == macro and ("stage", plane) not in busy:
                    grant, _ = queue.popleft()
                    queues.pointer[macro] = (plane + 1) % PLANES
                    self.e2e[(grant["port"], grant["class"])] += 1
                    self.stage[(plane, grant["port"])] += 1
                    busy.add(("e2e", macro))
                    busy.add(("stage", plane))
                    break

        # new returns into the queues
        for plane, entry in arrivals.items():
            if len(queues.queues[plane]) < self.queue_depth:
                queues.queues[plane].append(entry)
            else:
                self.drops += 1

        # pick for next cycle's read, skipping slots whose macros hold a waiting return
        stopped = max(queues.occupancy()) >= self.stop_level
        if stopped:
            self.stopped_cycles += 1
        waiting_macros = set()
        for plane in range(PLANES):
            if queues.queues[plane]:
                waiting_macros.add(("e2e", queues.queues[plane][0][1]))
                waiting_macros.add(("stage", plane))
        if not stopped:
            pending = self.pending[tile]
            slots = TILE_PORTS * CLASSES
            for step in range(slots):
                index = (self.pick_pointer[tile] + step) % slots
                key = (index >> 3, index & 7)
                entry = pending.get(key)
                if entry is None or key in self.in_flight[tile]:
                    continue
                plane = entry["plane"]
                if self.slot_credit[tile][plane] == 0:
                    continue
                if ("e2e", key[1] >> 2) in waiting_macros or ("stage", plane) in waiting_macros:
                    continue
                self.slot_credit[tile][plane] -= 1
                self.in_flight[tile].add(key)
                self.picked[tile] = entry
                self.pick_pointer[tile] = (index + 1) % slots
                break

        # last cycle's winners reach the pending table, and intake heads are
        # registered on their way there, lower lane first
        self.pending[tile].update(self.entering[tile])
        self.entering[tile] = {}
        for lane in range(LANES):
            buffer = self.intake[tile][lane]
            if buffer:
                head = buffer[0]
                key = (head["port"] & 63, head["class"])
                if key not in self.pending[tile] and key not in self.entering[tile]:
                    self.entering[tile][key] = buffer.popleft()

    def run(self, warm, measure):
        for _ in range(warm):
            self.step()
        grants_before = self.grants
        self.latencies = []
        for _ in range(measure):
            self.step()
        return (self.grants - grants_before) / measure


def idle_latency(borrow=False):
    """Edges from request acceptance to the first edge that samples gnt_valid at 1."""
    model = BlockModel()
    model.next_request[0] = {"port": 0x12, "class": 0, "plane": plane_of(0x12, 0)}
    model.step(offer=True)
    for _ in range(30):
        model.step(offer=False)
        if model.latencies:
            # the grant register is loaded at edge accepted+N and sampled one edge later
            return model.latencies[0] + (1 if borrow else 0)
    raise RuntimeError("no grant")


def throughput_table(depths=range(2, 9), seeds=(1, 2, 3), warm=2000, measure=20000):
    rows = []
    for depth in depths:
        rates = []
        drops = 0
        for seed in seeds:
            model = BlockModel(queue_depth=depth, seed=seed)
            rates.append(model.run(warm, measure))
            drops += model.drops
        rows.append((depth, sum(rates) / len(rates), min(rates), drops))
    return rows
