from collections import deque

PRODUCERS = 8
CONSUMERS = 8
GROUPS = 4
FLOWS = 1024
VQ_DEPTH = 8
SLOT_DEPTH = 2
RELEASE_QUEUE_DEPTH = 4
CONFIG_QUEUE_DEPTH = 2
HOLD_DEPTH = 8
EGRESS_DEPTH = 4
WINDOW_MAX = 31
WINDOW_RESET = 8
POOL_RESET = 32
COUNT_MAX = 31
LEVELS = 8
DROP_COUNT_MAX = 0xFFFF
CONFIG_READ_CYCLES = 64
INGRESS_CYCLES = 4
PARTITION_CYCLES = 8 + 1
GRANT_LOOP_CYCLES = 2
EGRESS_CYCLES = 2
CLEAR_CYCLES = 128
READY_AFTER_RESET_CYCLES = 150

# slot credit loop: macro read, bus register, slot entry, free register at the pin, credit counter
MACRO_READ_CYCLES = 2
SLOT_CREDIT_CYCLES = MACRO_READ_CYCLES + 1 + 1 + 1 + 1
PORT_READS_PER_CYCLE = 1

# idle path through a partition, counted from enq_valid at the pin
SELECT_CYCLE = 1
RING_READ_CYCLE = 4

# the scheduler counts an enqueue still in the enqueue register, so of two events selected in consecutive
# cycles the second is picked, and arrives, one cycle after the first
CONSECUTIVE_ARRIVAL_CYCLES = 1

# a release never waits behind one for another partition, so the event it lets through comes as soon as when
# its port holds nothing else, within one cycle of margin
RELEASE_MARGIN_CYCLES = 1
SCAN_CHAINS_TOP = 40
SCAN_CHAINS_QGROUP = 8

OP_NEW = 0
OP_FORWARD = 1
OP_RELEASE = 2
OP_CONFIG = 3

TARGET_TOP = 4

ID_BASE = 0x45565300
IR_BITS = 4
IR_CAPTURE = 0b0101
IR_IDCODE = 0b0001
IR_MBIST = 0b1000
IR_BYPASS = 0b1111
IDCODE = (0x1 << 28) | (0x0E5C << 12) | (0x000 << 1) | 1
MBIST_CONTROLLERS = 5
MBIST_DR_BITS = 15
MBIST_START_LSB = 0
MBIST_DONE_LSB = 5
MBIST_FAIL_LSB = 10
PARTITION_WORDS = 128
TOP_WORDS = 64
MARCH_OPERATIONS = 10 + 4


def ring_depth(queues):
    return 16 if queues <= 32 else 512 // queues


def check_queues(queues):
    if queues < 16 or queues > 48 or queues % 4:
        raise ValueError(f"queue count {queues} outside 16..48 in steps of 4")


def pack_event(op, group=0, queue=0, flow=0, consumer=0, atomic=0, payload=0):
    return ((op & 3) << 62 | (group & 3) << 60 | (queue & 63) << 54 | (flow & 1023) << 44
            | (consumer & 7) << 41 | (atomic & 1) << 40 | (payload & (1 << 40) - 1))


def unpack_event(word):
    return {
        "op": word >> 62 & 3,
        "group": word >> 60 & 3,
        "queue": word >> 54 & 63,
        "flow": word >> 44 & 1023,
        "consumer": word >> 41 & 7,
        "atomic": word >> 40 & 1,
        "payload": word & (1 << 40) - 1,
    }


def pack_config(write, target, address, tag, data):
    return (OP_CONFIG << 62 | (write & 1) << 61 | (target & 7) << 58 | (address & 1023) << 48
            | (tag & 255) << 40 | (data & 0xFFFFFFFF))


def room_turn():
    """Cycles from a selection until the room it took can be selected again: the room returns in the cycle after
    the ring read of the idle path."""
    return RING_READ_CYCLE - SELECT_CYCLE + 1


def select_cycles():
    """Fewest cycles from a transfer at the producer pins to the enqueue selection of its event."""
    return INGRESS_CYCLES + SELECT_CYCLE


def closed_queue_events():
    """Events a port takes for a queue closed to new events before its room bit falls: the virtual queue and the
    slot behind the waiting head."""
    return VQ_DEPTH + SLOT_DEPTH


def mbist_dr(start=0, done=0, fail=0):
    return (start & 31) << MBIST_START_LSB | (done & 31) << MBIST_DONE_LSB | (fail & 31) << MBIST_FAIL_LSB


def mbist_min_cycles(start):
    """Fewest core cycles prod_ready stays low for a run of the controllers in start: one march step per
    cycle, then the flow tables cleared."""
    words = PARTITION_WORDS if start & (1 << GROUPS) - 1 else TOP_WORDS
    return MARCH_OPERATIONS * words + CLEAR_CYCLES


def idle_latency():
    """Cycles between a transfer into an empty path and the first cycle its event is valid at the consumer pins."""
    return INGRESS_CYCLES + PARTITION_CYCLES + GRANT_LOOP_CYCLES + EGRESS_CYCLES - 1


def per_group_rate(paths):
    """Events per cycle one port gives one group with paths (new, forward) kept busy. Each path holds
    SLOT_DEPTH slot credits, and a credit comes back SLOT_CREDIT_CYCLES after the read that took it, so one
    path gives two events in six cycles and both paths two in three. The port reads one event per cycle."""
    return min(paths * SLOT_DEPTH / SLOT_CREDIT_CYCLES, PORT_READS_PER_CYCLE)


class Registers:
    def __init__(self, queues):
        check_queues(queues)
        self.queues = queues
        self.depth = ring_depth(queues)
        self.reset()

    def reset(self):
        self.limit = [[self.depth] * self.queues for _ in range(GROUPS)]
        self.priority = [[0] * self.queues for _ in range(GROUPS)]
        self.weight = [[1] * self.queues for _ in range(GROUPS)]
        self.atomic = [[0] * self.queues for _ in range(GROUPS)]
        self.window = [[WINDOW_RESET] * CONSUMERS for _ in range(GROUPS)]
        self.count = [[0] * self.queues for _ in range(GROUPS)]
        self.window_count = [[0] * CONSUMERS for _ in range(GROUPS)]
        self.pool = [[POOL_RESET] * GROUPS for _ in range(PRODUCERS)]
        self.drop_count = 0
        self.mbist_done = [0] * (GROUPS + 1)

    def mbist(self, start):
        """Any controller running flushes every partition and the top's ingress; configuration stays."""
        for g in range(GROUPS):
            self.count[g] = [0] * self.queues
            self.window_count[g] = [0] * CONSUMERS
        self.pool = [[POOL_RESET] * GROUPS for _ in range(PRODUCERS)]
        for c in range(GROUPS + 1):
            if start >> c & 1:
                self.mbist_done[c] = 1

    def drop(self):
        self.drop_count = min(self.drop_count + 1, DROP_COUNT_MAX)

    def read(self, target, address):
        if target == TARGET_TOP:
            if address < PRODUCERS * GROUPS:
                return self.pool[address // GROUPS][address % GROUPS]
            if address == 0x040:
                return ID_BASE | self.queues
            if address == 0x041:
                return self.drop_count
            if address == 0x042:
                return 0
            return 0
        if target >= GROUPS:
            return 0
        g = target
        base, index = address & 0x300, address & 0xFF
        if address == 0x3F0:
            return self.mbist_done[g] << 2
        if base == 0x000 and index < self.queues:
            return (self.limit[g][index] | self.priority[g][index] << 8 | self.weight[g][index] << 16
                    | self.atomic[g][index] << 24)
        if base == 0x100 and index < CONSUMERS:
            return self.window[g][index]
        if base == 0x200 and index < self.queues:
            return self.count[g][index]
        if base == 0x300 and index < CONSUMERS:
            return self.window_count[g][index]
        return 0

    def write(self, target, address, data):
        if target == TARGET_TOP:
            if address < PRODUCERS * GROUPS:
                self.pool[address // GROUPS][address % GROUPS] = data & 0xFFFF
            elif address == 0x041:
                self.drop_count = 0
            return
        if target >= GROUPS:
            return
        g = target
        base, index = address & 0x300, address & 0xFF
        if base == 0x000 and index < self.queues:
            self.limit[g][index] = min(data & 31, self.depth)
            self.priority[g][index] = data >> 8 & 7
            self.weight[g][index] = data >> 16 & 255
            self.atomic[g][index] = data >> 24 & 1
        elif base == 0x100 and index < CONSUMERS:
            self.window[g][index] = data & 31


class Scheduler:
    """Strict priority between levels, deficit round robin within a level."""

    def __init__(self, priority, weight):
        self.priority = priority
        self.weight = weight
        self.deficit = [0] * len(priority)
        self.pointer = [0] * LEVELS

    def pick(self, eligible):
        if not eligible:
            return None
        level = min(self.priority[q] for q in eligible)
        members = sorted(q for q in eligible if self.priority[q] == level)
        if all(self.deficit[q] == 0 for q in members):
            for q in members:
                self.deficit[q] = max(self.weight[q], 1)
        ready = [q for q in members if self.deficit[q] > 0]
        start = self.pointer[level]
        chosen = min(ready, key=lambda q: (q - start) % len(self.priority))
        self.pointer[level] = (chosen + 1) % len(self.priority)
        self.deficit[chosen] -= 1
        return chosen


def share_counts(priority, weight, backlogged, picks):
    scheduler = Scheduler(priority, weight)
    counts = [0] * len(priority)
    for _ in range(picks):
        q = scheduler.pick(backlogged)
        counts[q] += 1
    return counts


class Partition:
    """Untimed partition: rings, counts, windows, flow table and hold buffer."""

    def __init__(self, registers, group):
        self.registers = registers
        self.group = group
        self.rings = [deque() for _ in range(registers.queues)]
        self.flow_consumer = [0] * FLOWS
        self.flow_count = [0] * FLOWS
        self.hold = deque()
        self.delivered = []
        self.scheduler = Scheduler(registers.priority[group], registers.weight[group])

    def count(self, q):
        return len(self.rings[q])

    def room(self, q, op):
        if op == OP_NEW:
            return self.count(q) < self.registers.limit[self.group][q]
        return self.count(q) < self.registers.depth

    def enqueue(self, event, producer, credited):
        q = event["queue"]
        self.rings[q].append(dict(event, producer=producer, credited=credited))
        self.registers.count[self.group][q] = self.count(q)
        if event["op"] == OP_FORWARD and event["atomic"]:
            self.decrement(event["flow"])

    def decrement(self, flow):
        self.flow_count[flow] = max(self.flow_count[flow] - 1, 0)

    def release(self, consumer, flow, atomic):
        windows = self.registers.window_count[self.group]
        windows[consumer] = max(windows[consumer] - 1, 0)
        if atomic:
            self.decrement(flow)

    def has_room(self, k):
        return self.registers.window_count[self.group][k] < self.registers.window[self.group][k]

    def least_loaded(self, candidates):
        windows = self.registers.window_count[self.group]
        return min(candidates, key=lambda k: (windows[k], k)) if candidates else None

    def bind(self, entry):
        if not self.registers.atomic[self.group][entry["queue"]]:
            return None
        f = entry["flow"]
        if self.flow_count[f] == COUNT_MAX:
            return -1
        if self.flow_count[f] == 0:
            roomy = [k for k in range(CONSUMERS) if self.has_room(k)]
            if not roomy:
                return -1
            self.flow_consumer[f] = self.least_loaded(roomy)
        self.flow_count[f] += 1
        return self.flow_consumer[f]

    def dispatch(self, entry, consumer):
        self.registers.window_count[self.group][consumer] += 1
        self.delivered.append((consumer, entry))

    def try_hold(self):
        """Held events leave by priority, then age, each behind the older held events of its queue."""
        priority = self.registers.priority[self.group]
        moved = True
        while moved and self.hold:
            moved = False
            blocked = set()
            for entry in sorted(self.hold, key=lambda e: priority[e["queue"]]):
                if entry["queue"] in blocked:
                    continue
                blocked.add(entry["queue"])
                if entry["bound"] == -1:
                    entry["bound"] = self.bind(entry)
                    if entry["bound"] == -1:
                        continue
                k = entry["bound"]
                if k is None:
                    k = self.least_loaded([c for c in range(CONSUMERS) if self.has_room(c)])
                elif not self.has_room(k):
                    k = None
                if k is not None:
                    self.hold.remove(entry)
                    self.dispatch(entry, k)
                    moved = True
                    break

    def step(self):
        """One pick; returns the credited producer whose credit comes back, if any."""
        self.try_hold()
        priority = self.registers.priority[self.group]
        held = {e["queue"] for e in self.hold}
        eligible = [q for q in range(self.registers.queues) if self.rings[q] and q not in held]
        if len(self.hold) >= HOLD_DEPTH or not eligible:
            return None, False
        # a held event keeps every lower priority from being picked
        if held and min(priority[q] for q in held) < min(priority[q] for q in eligible):
            return None, False
        q = self.scheduler.pick(eligible)
        entry = self.rings[q].popleft()
        self.registers.count[self.group][q] = self.count(q)
        entry["bound"] = self.bind(entry)
        k = entry["bound"]
        if k == -1:
            self.hold.append(entry)
        else:
            if k is None:
                k = self.least_loaded([c for c in range(CONSUMERS) if self.has_room(c)])
            elif not self.has_room(k):
                k = None
            if k is None:
                self.hold.append(entry)
            else:
                self.dispatch(entry, k)
        return (entry["producer"] if entry["credited"] else None), True


class Block:
    """Untimed block: pools and admission at the top, four partitions."""

    def __init__(self, queues):
        self.registers = Registers(queues)
        self.partitions = [Partition(self.registers, g) for g in range(GROUPS)]
        self.waiting = [[[deque(), deque()] for _ in range(GROUPS)] for _ in range(PRODUCERS)]

    def offer(self, producer, event):
        """Returns False when ingress drops the event."""
        if event["op"] in (OP_NEW, OP_FORWARD) and event["queue"] >= self.registers.queues:
            self.registers.drop()
            return False
        self.waiting[producer][event["group"]][event["op"]].append(event)
        return True

    def mbist(self, start):
        self.registers.mbist(start)
        for partition in self.partitions:
            for ring in partition.rings:
                ring.clear()
            partition.hold.clear()
            partition.delivered.clear()
            partition.flow_count = [0] * FLOWS
        for line in self.waiting:
            for group in line:
                for kind in group:
                    kind.clear()

    def admit(self):
        """Forwards first, then new events. A head without credit or room holds back only its own line."""
        progress = False
        for kind in (OP_FORWARD, OP_NEW):
            for g in range(GROUPS):
                for p in range(PRODUCERS):
                    line = self.waiting[p][g][kind]
                    if not line:
                        continue
                    event = line[0]
                    partition = self.partitions[g]
                    credited = kind == OP_NEW
                    if credited and self.registers.pool[p][g] == 0:
                        continue
                    if not partition.room(event["queue"], kind):
                        continue
                    line.popleft()
                    if credited:
                        self.registers.pool[p][g] -= 1
                    partition.enqueue(event, p, credited)
                    progress = True
        return progress

    def settle(self, limit=100000):
        for _ in range(limit):
            progress = self.admit()
            for g, partition in enumerate(self.partitions):
                producer, picked = partition.step()
                if producer is not None:
                    self.registers.pool[producer][g] += 1
                progress = progress or picked
            if not progress:
                return
        raise RuntimeError("model did not settle")

    def release_all(self):
        for partition in self.partitions:
            for k, entry in partition.delivered:
                partition.release(k, entry["flow"], self.registers.atomic[partition.group][entry["queue"]])
            partition.delivered.clear()
