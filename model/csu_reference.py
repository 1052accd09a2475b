#!/usr/bin/env python3
# ============================================================================
# csu_reference.py : transaction-level reference of the Cirque-CSU cluster
# ============================================================================
"""Predicts restores, cluster-memory requests and registers from port events.

Times are core_clk cycles at the top's ports. The model steps one cycle at a
time but keeps only what decides content and order: entries, records, the
spill channel, the bank, the staging buffer and cluster memory. Restore
back-pressure and the other partitions' arbitration are not modelled, so the
times it gives for fetched contexts depend on MEMORY_LATENCY and are estimates.
Without back-pressure a write-around never passes a fetch, and the record
credit of a fetched context, which ends when its first beat is taken, is left
out.
"""

import argparse
import collections
import dataclasses
import pathlib
import re
import sys

# ----------------------------------------------------------------------------
# Sizes and fixed latencies
# ----------------------------------------------------------------------------
ENGINES = 8
RECORDS = 16
LIMIT_RESET = 16
AGE_MAX = 255
ID_VALUE = 0x43535501

HINT_TO_COMPARE = 3        # hint port to tag compare
COMPARE_TO_ROW0 = 3        # compare to row 0 at the SRAM
ROW_TO_PORT = 2            # row read to beat at the engine port
SPILL_TO_MEMORY = 3        # partition spill beat to cluster_request
MEMORY_LATENCY = 2         # cluster memory, request to first response beat
RESPONSE_TO_FILL = 3       # cluster_response to the partition's fill pins
RESET_PIPELINE = 3         # core_rst_n stages before the logic uses it
RESET_MINIMUM = 4          # shortest core_rst_n pulse, in cycles
RESTORE_LIMIT = 14         # uncontended hint to last restore beat


def fetch_bound(column):
    """Hint to the last beat of a fetched context at the full swap rate."""
    return 30 + 4 * column

REGISTERS = {
    0x000: "ID", 0x004: "OVERFLOW_LIMIT", 0x008: "STATE", 0x010: "ERROR",
    0x014: "PARKED_LOW", 0x018: "PARKED_HIGH", 0x01C: "RECORDS_LOW",
    0x020: "RECORDS_HIGH", 0x024: "SAVE_COUNT", 0x028: "RESTORE_COUNT",
    0x02C: "WRITEAROUND_COUNT", 0x030: "FETCH_COUNT",
    0x034: "DROPPED_FILL_COUNT",
}
APB_REGISTERS = {"ID", "OVERFLOW_LIMIT", "STATE"}


def package_contexts():
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "csu_pkg.sv"
    match = re.search(r"CONTEXTS_PER_ENGINE\s*=\s*(\d+)", package.read_text())
    if not match:
        raise SystemExit("CONTEXTS_PER_ENGINE not found in " + str(package))
    return int(match.group(1))


class SpecificationError(Exception):
    """Stimulus that the specification does not allow."""


# ----------------------------------------------------------------------------
# Port events and predictions
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Save:
    time: int
    engine: int
    tag: int
    priority: int
    data: tuple
    gaps: tuple = (0, 0, 0)      # idle cycles before beats 1, 2 and 3


@dataclasses.dataclass
class Hint:
    time: int
    engine: int
    tag: int
    lane: int = 0


@dataclasses.dataclass
class CoreReset:
    time: int
    cycles: int = RESET_MINIMUM


@dataclasses.dataclass
class ApbReset:
    time: int


@dataclasses.dataclass
class ApbWrite:
    time: int
    offset: int
    value: int


@dataclasses.dataclass
class ApbRead:
    time: int
    offset: int


@dataclasses.dataclass
class MemoryLoss:
    """Cluster memory drops a record, so that its fetch is answered with error."""
    time: int
    engine: int
    tag: int


@dataclasses.dataclass
class StrayResponse:
    """A cluster_response beat that no fetch asked for."""
    time: int
    engine: int
    tag: int
    beat: int = 0


@dataclasses.dataclass
class Restore:
    engine: int
    tag: int
    data: tuple
    source: str                  # "sram" or "memory"
    hint_time: int
    first_beat: int
    last_beat: int
    order_fixed: bool            # fixed after the engine's previous restore


@dataclasses.dataclass
class MemoryRequest:
    engine: int
    write: bool
    tag: int
    priority: int
    data: tuple
    time: int


@dataclasses.dataclass
class ApbAnswer:
    time: int
    offset: int
    value: int
    error: bool


# ----------------------------------------------------------------------------
# Partition state
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Entry:
    tag: int
    priority: int
    age: int
    data: tuple
    first: bool = False
    second: bool = False
    waking: bool = False
    wake_time: int = 0
    refilling: bool = False


@dataclasses.dataclass
class Record:
    tag: int
    priority: int
    data: tuple
    complete: bool = False
    sent: bool = False
    fetch_pending: bool = False
    wake_time: int = 0


@dataclasses.dataclass
class SaveProgress:
    save: Save
    beat: int = 0
    next_time: int = 0
    entry: int = None
    record: int = None


class Partition:
    def __init__(self, engine, contexts):
        self.engine = engine
        self.contexts = contexts
        self.clear()

    def clear(self):
        self.entries = [None] * self.contexts
        self.records = [None] * RECORDS
        self.channel = collections.deque()
        self.saves = collections.deque()
        self.current = None
        self.halves = collections.deque()     # (entry, half) waiting for the bank
        self.hints = collections.deque()      # (compare time, tag, hint time)
        self.bank_free = 0
        self.port_free = 0
        self.refill_end = -1
        self.fetch = None                     # [record, next beat, start]
        self.frees = []                       # (time, entry)
        self.memory_arrival = -1
        self.last_restore_start = None

    def parked(self):
        return sum(entry is not None for entry in self.entries)

    def records_used(self):
        return sum(record is not None for record in self.records)


# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
class Cluster:
    def __init__(self, contexts=None, memory_latency=MEMORY_LATENCY):
        self.contexts = contexts or package_contexts()
        self.memory_latency = memory_latency
        self.partitions = [Partition(e, self.contexts) for e in range(ENGINES)]
        self.apb_limit = LIMIT_RESET
        self.core_limit = LIMIT_RESET
        self.memory = {}
        self.memory_pending = []          # (arrival time, request)
        self.responses = []               # (fill time, engine, tag, beat, data, error)
        self.restores = []
        self.requests = []
        self.answers = []
        self.reset_until = -1
        self.clear_counters()

    def clear_counters(self):
        self.counters = dict(SAVE_COUNT=0, RESTORE_COUNT=0, WRITEAROUND_COUNT=0,
                             FETCH_COUNT=0, DROPPED_FILL_COUNT=0)
        self.errors = dict(unknown=0, fetch=0, dropped=0)

    # ------------------------------------------------------------------
    # Event handling
    # ------------------------------------------------------------------
    def run(self, events, until=None):
        events = sorted(events, key=lambda event: event.time)
        last = max([event.time for event in events] + [0])
        until = until if until is not None else last + 400
        pending = collections.deque(events)
        for now in range(until + 1):
            while pending and pending[0].time == now:
                self.apply(pending.popleft(), now)
            if now > self.reset_until:
                self.step(now)
        return self

    def apply(self, event, now):
        core_running = now > self.reset_until
        if isinstance(event, CoreReset):
            if event.cycles < RESET_MINIMUM:
                raise SpecificationError(
                    f"core_rst_n low for {event.cycles} cycles at {now}; "
                    f"the minimum is {RESET_MINIMUM}")
            self.core_reset(now, event.cycles)
        elif isinstance(event, ApbReset):
            self.apb_limit = LIMIT_RESET
            self.core_limit = LIMIT_RESET
        elif isinstance(event, ApbWrite):
            self.apb_write(event, now)
        elif isinstance(event, ApbRead):
            self.apb_read(event, now)
        elif isinstance(event, Save):
            if not core_running:
                raise SpecificationError(f"save offered at {now} while the core is in reset")
            partition = self.partitions[event.engine]
            partition.saves.append(SaveProgress(event, next_time=now))
        elif isinstance(event, Hint):
            if core_running:
                partition = self.partitions[event.engine]
                partition.hints.append((now + HINT_TO_COMPARE, event.tag, now))
        elif isinstance(event, MemoryLoss):
            self.memory.pop((event.engine, event.tag), None)
        elif isinstance(event, StrayResponse):
            if core_running:
                self.responses.append((now + RESPONSE_TO_FILL, event.engine, event.tag,
                                       event.beat, None, False))
        else:
            raise TypeError(event)

    def core_reset(self, now, cycles):
        # the engines, lookup engines and cluster memory reset with the cluster
        for partition in self.partitions:
            partition.clear()
        self.memory.clear()
        self.memory_pending.clear()
        # cluster memory drives no ready in reset, so later requests never arrive
        self.requests = [request for request in self.requests if request.time < now]
        self.responses.clear()
        self.clear_counters()
        self.reset_until = now + cycles + RESET_PIPELINE
        self.core_limit = self.apb_limit

    # ------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------
    def apb_write(self, event, now):
        name = REGISTERS.get(event.offset)
        if name != "OVERFLOW_LIMIT":
            self.answers.append(ApbAnswer(now, event.offset, 0, True))
            return
        self.apb_limit = min(event.value & 0x1F, RECORDS)
        self.core_limit = self.apb_limit
        self.answers.append(ApbAnswer(now, event.offset, 0, False))

    def apb_read(self, event, now):
        name = REGISTERS.get(event.offset)
        core_running = now > self.reset_until
        if name is None or (name not in APB_REGISTERS and not core_running):
            self.answers.append(ApbAnswer(now, event.offset, 0, True))
            return
        value = self.register(name, core_running)
        if name == "ERROR":
            self.errors = dict(unknown=0, fetch=0, dropped=0)
        self.answers.append(ApbAnswer(now, event.offset, value, False))

    def register(self, name, core_running):
        if name == "ID":
            return ID_VALUE
        if name == "OVERFLOW_LIMIT":
            return self.apb_limit
        if name == "STATE":
            return int(core_running)
        if name == "ERROR":
            return (self.errors["unknown"] | self.errors["fetch"] << 8
                    | self.errors["dropped"] << 16)
        if name in ("PARKED_LOW", "PARKED_HIGH", "RECORDS_LOW", "RECORDS_HIGH"):
            first = 0 if name.endswith("LOW") else 4
            count = Partition.parked if name.startswith("PARKED") else Partition.records_used
            return sum(count(self.partitions[first + n]) << (8 * n) for n in range(4))
        return self.counters[name] & 0xFFFFFFFF

    # ------------------------------------------------------------------
    # One cycle
    # ------------------------------------------------------------------
    def step(self, now):
        self.memory_step(now)
        self.fill_step(now)
        for partition in self.partitions:
            self.hint_step(partition, now)
            self.save_step(partition, now)
            self.channel_step(partition, now)
            self.bank_step(partition, now)

    def hint_step(self, partition, now):
        while partition.hints and partition.hints[0][0] == now:
            _, tag, hint_time = partition.hints.popleft()
            known = False
            for entry in partition.entries:
                if entry is not None and entry.tag == tag:
                    known = True
                    if not entry.waking and not entry.refilling:
                        entry.waking = True
                        entry.wake_time = hint_time
            for index, record in enumerate(partition.records):
                if record is not None and record.tag == tag:
                    known = True
                    if not record.fetch_pending:
                        record.fetch_pending = True
                        record.wake_time = hint_time
                        partition.channel.append(("fetch", index))
            if not known:
                self.errors["unknown"] |= 1 << partition.engine

    def save_step(self, partition, now):
        if partition.current is None and partition.saves:
            if partition.saves[0].next_time <= now and self.allocate(partition, partition.saves[0]):
                partition.current = partition.saves.popleft()
                partition.current.beat = 1
                self.counters["SAVE_COUNT"] += 1
                partition.current.next_time = now + 1 + partition.current.save.gaps[0]
            return
        progress = partition.current
        if progress is None or progress.next_time > now:
            return
        beat = progress.beat
        if beat == 1 and progress.entry is not None:
            partition.halves.append((progress.entry, 0, now + 1))
        if beat == 3:
            if progress.entry is not None:
                partition.halves.append((progress.entry, 1, now + 1))
            else:
                partition.records[progress.record].complete = True
            partition.current = None
            return
        progress.beat = beat + 1
        progress.next_time = now + 1 + progress.save.gaps[beat]

    def allocate(self, partition, progress):
        save = progress.save
        for index, entry in enumerate(partition.entries):
            if entry is None:
                for other in partition.entries:
                    if other is not None:
                        other.age = min(other.age + 1, AGE_MAX)
                partition.entries[index] = Entry(save.tag, save.priority, 0, save.data)
                progress.entry = index
                return True
        if partition.records_used() >= self.core_limit:
            return False
        for index, record in enumerate(partition.records):
            if record is None:
                partition.records[index] = Record(save.tag, save.priority, save.data)
                partition.channel.append(("write", index))
                progress.record = index
                return True
        return False

    def channel_step(self, partition, now):
        if not partition.channel:
            return
        kind, index = partition.channel[0]
        record = partition.records[index]
        if kind == "write":
            if not record.complete:
                return
            partition.channel.popleft()
            record.sent = True
            self.counters["WRITEAROUND_COUNT"] += 1
            self.send(partition, MemoryRequest(partition.engine, True, record.tag,
                                               record.priority, record.data,
                                               now + SPILL_TO_MEMORY), 4)
            return

        # a fetch at the head holds new refills and waits for the staging buffer
        if partition.fetch is not None or partition.refill_end >= now \
                or partition.port_free > now:
            return
        partition.channel.popleft()
        partition.fetch = [index, 0, now]
        self.counters["FETCH_COUNT"] += 1
        self.send(partition, MemoryRequest(partition.engine, False, record.tag, 0, None,
                                           now + SPILL_TO_MEMORY), 1)

    def send(self, partition, request, beats):
        # one partition's requests reach cluster_request in issue order
        request.time = max(request.time, partition.memory_arrival + 1)
        partition.memory_arrival = request.time + beats - 1
        self.requests.append(request)
        self.memory_pending.append((partition.memory_arrival, request))

    def fetch_waiting(self, partition):
        if not partition.channel:
            return False
        kind, index = partition.channel[0]
        return kind == "fetch" and partition.records[index].sent

    def bank_step(self, partition, now):
        for time, index in [item for item in partition.frees if item[0] == now]:
            partition.entries[index] = None
        partition.frees = [item for item in partition.frees if item[0] != now]
        if partition.bank_free > now:
            return

        # refill first: selection sees entries woken three cycles earlier
        if partition.fetch is None and not self.fetch_waiting(partition) \
                and partition.port_free <= now + ROW_TO_PORT:
            candidates = [(entry.priority, entry.age, -index, index)
                          for index, entry in enumerate(partition.entries)
                          if entry is not None and entry.waking and entry.first
                          and entry.second and not entry.refilling
                          and entry.wake_time + HINT_TO_COMPARE + COMPARE_TO_ROW0 <= now]
            if candidates:
                index = max(candidates)[3]
                entry = partition.entries[index]
                entry.refilling = True
                start = now
                partition.bank_free = start + 4
                partition.refill_end = start + 3
                first_beat = max(start + ROW_TO_PORT, partition.port_free)
                self.emit(partition, entry.tag, entry.data, "sram", entry.wake_time,
                          first_beat, start)
                partition.frees.append((start + 3, index))
                return

        # then the oldest save half whose beats are in
        if partition.halves and partition.halves[0][2] <= now:
            index, half, _ = partition.halves.popleft()
            partition.bank_free = now + 2
            entry = partition.entries[index]
            if half == 0:
                entry.first = True
            else:
                entry.second = True

    def emit(self, partition, tag, data, source, hint_time, first_beat, start):
        order_fixed = (partition.last_restore_start is not None
                       and hint_time + HINT_TO_COMPARE > partition.last_restore_start)
        partition.last_restore_start = start
        partition.port_free = first_beat + 4
        self.counters["RESTORE_COUNT"] += 1
        self.restores.append(Restore(partition.engine, tag, tuple(data), source,
                                     hint_time, first_beat, first_beat + 3, order_fixed))

    # ------------------------------------------------------------------
    # Cluster memory and the return path
    # ------------------------------------------------------------------
    def memory_step(self, now):
        arrived = [item for item in self.memory_pending if item[0] == now]
        self.memory_pending = [item for item in self.memory_pending if item[0] != now]
        for _, request in arrived:
            key = (request.engine, request.tag)
            if request.write:
                self.memory[key] = (request.priority, request.data)
                continue
            fill = now + self.memory_latency + RESPONSE_TO_FILL
            if key not in self.memory:
                self.responses.append((fill, request.engine, request.tag, 0, None, True))
                continue
            _, data = self.memory.pop(key)
            for beat in range(4):
                self.responses.append((fill + beat, request.engine, request.tag,
                                       beat, data, False))

    def fill_step(self, now):
        arrived = [item for item in self.responses if item[0] == now]
        self.responses = [item for item in self.responses if item[0] != now]
        for _, engine, tag, beat, data, error in arrived:
            partition = self.partitions[engine]
            fetch = partition.fetch
            record = partition.records[fetch[0]] if fetch is not None else None
            if record is None or record.tag != tag or beat != fetch[1]:
                self.counters["DROPPED_FILL_COUNT"] += 1
                self.errors["dropped"] |= 1 << engine
                continue
            if error:
                self.errors["fetch"] |= 1 << engine
                partition.records[fetch[0]] = None
                partition.fetch = None
                continue
            if beat == 0:
                first_beat = max(now + ROW_TO_PORT, partition.port_free)
                self.emit(partition, tag, data, "memory", record.wake_time, first_beat,
                          fetch[2])
            fetch[1] = beat + 1
            if beat == 3:
                partition.records[fetch[0]] = None
                partition.fetch = None

    # ------------------------------------------------------------------
    # Views for the testbench
    # ------------------------------------------------------------------
    def restores_of(self, engine):
        return [restore for restore in self.restores if restore.engine == engine]

    def requests_of(self, engine):
        return [request for request in self.requests if request.engine == engine]


# ----------------------------------------------------------------------------
# Self-test scenarios
# ----------------------------------------------------------------------------
def context(tag, version=0):
    return tuple((tag << 8 | version << 4 | beat) for beat in range(4))


def fill_store(engine, contexts, start=0, first_tag=0x100):
    """Saves that park every entry of one engine, one per 4 cycles."""
    return [Save(start + 4 * n, engine, first_tag + n, 0, context(first_tag + n))
            for n in range(contexts)]


def wrong_version(value):
    if isinstance(value, bool):
        return not value
    if isinstance(value, int):
        return value + 1
    if isinstance(value, (list, tuple)) and len(value) > 1:
        return type(value)(reversed(value))
    return [value, value]


class Expectation:
    def __init__(self, wrong=None):
        self.failures = []
        self.count = 0
        self.wrong = wrong
        self.names = set()

    def equal(self, name, actual, expected):
        self.count += 1
        self.names.add(name)
        if self.wrong == name:
            expected = wrong_version(expected)
        if actual != expected:
            self.failures.append(f"{name}: got {actual!r}, expected {expected!r}")


def scenario_refill(check, contexts):
    cluster = Cluster(contexts).run([Save(0, 0, 0xA, 3, context(0xA)), Hint(20, 0, 0xA)])
    restores = cluster.restores_of(0)
    check.equal("refill content", [(r.tag, r.data) for r in restores], [(0xA, context(0xA))])
    check.equal("refill latency", restores[0].last_beat - 20 <= RESTORE_LIMIT, True)
    check.equal("refill counters", (cluster.counters["SAVE_COUNT"],
                                    cluster.counters["RESTORE_COUNT"]), (1, 1))


def scenario_r1_back_to_back(check, contexts):
    for spacing in range(9):
        events = [Save(0, 0, 0xA, 0, context(0xA)), Save(4, 0, 0xB, 0, context(0xB)),
                  Hint(30, 0, 0xA), Hint(30 + spacing, 0, 0xB, lane=1 if spacing == 0 else 0)]
        cluster = Cluster(contexts).run(events)
        by_tag = {r.tag: r for r in cluster.restores_of(0)}
        second = by_tag[0xB]
        limit = 30 + 16 if spacing == 0 else 30 + spacing + RESTORE_LIMIT
        check.equal(f"R1 spacing {spacing}", second.last_beat <= limit, True)


def scenario_r2_fetch_order(check, contexts):
    """Full store, a gap after beat 0 and an early hint, with engine 1 writing around."""
    events = fill_store(0, contexts) + fill_store(1, contexts)
    start = 4 * contexts + 10
    events += [Save(start, 0, 0x77, 1, context(0x77), gaps=(20, 0, 0)),
               Hint(start + 3, 0, 0x77),
               Save(start, 1, 0x88, 1, context(0x88)),
               Hint(start + 30, 1, 0x88)]
    cluster = Cluster(contexts).run(events)
    own = [(r.write, r.tag) for r in cluster.requests_of(0)]
    check.equal("R2 requests of engine 0", own, [(True, 0x77), (False, 0x77)])
    check.equal("R2 restore", [(r.tag, r.data) for r in cluster.restores_of(0)],
                [(0x77, context(0x77))])
    check.equal("R2 engine 1 progress", [r.tag for r in cluster.restores_of(1)], [0x88])
    check.equal("R2 errors", cluster.register("ERROR", True), 0)


def scenario_r3_half_written(check, contexts):
    """Beat 0 accepted, a long gap, and a hint two cycles after beat 0."""
    events = [Save(0, 0, 0xC, 0, context(0xC, 1), gaps=(0, 12, 0)), Hint(2, 0, 0xC)]
    cluster = Cluster(contexts).run(events)
    restores = cluster.restores_of(0)
    check.equal("R3 content", [(r.tag, r.data) for r in restores], [(0xC, context(0xC, 1))])
    check.equal("R3 after the last save beat", restores[0].first_beat > 15, True)


def scenario_r5_resets(check, contexts):
    # reset during beat 1 of a write-around: nothing survives, no half record
    events = fill_store(0, contexts)
    start = 4 * contexts + 10
    events += [Save(start, 0, 0x55, 0, context(0x55), gaps=(6, 0, 0)),
               CoreReset(start + 2), Hint(start + 40, 0, 0x55)]
    cluster = Cluster(contexts).run(events)
    check.equal("R5 reset mid write-around: restores", cluster.restores_of(0), [])
    check.equal("R5 reset mid write-around: memory", cluster.memory, {})
    check.equal("R5 reset mid write-around: unknown hint",
                cluster.register("ERROR", True) & 0xFF, 0x01)

    # reset with a fetch outstanding: no restore and no dropped fill afterwards
    events = fill_store(0, contexts)
    events += [Save(start, 0, 0x56, 0, context(0x56)), Hint(start + 6, 0, 0x56),
               CoreReset(start + 14)]
    cluster = Cluster(contexts, memory_latency=20).run(events)
    check.equal("R5 reset with a fetch outstanding: fetch sent",
                [(r.write, r.tag) for r in cluster.requests_of(0)], [(True, 0x56), (False, 0x56)])
    check.equal("R5 reset with a fetch outstanding: restores", cluster.restores_of(0), [])
    check.equal("R5 reset with a fetch outstanding: counters",
                (cluster.counters["DROPPED_FILL_COUNT"], cluster.register("ERROR", True)), (0, 0))

    # hint for a pre-reset tag in the first cycle after reset
    events = [Save(0, 2, 0x57, 0, context(0x57)), CoreReset(20, 4),
              Hint(20 + 4 + RESET_PIPELINE + 1, 2, 0x57)]
    cluster = Cluster(contexts).run(events)
    check.equal("R5 pre-reset hint: error", cluster.register("ERROR", True), 1 << 2)
    check.equal("R5 pre-reset hint: no fetch", cluster.requests_of(2), [])

    # one tag written around before and after a reset
    events = fill_store(0, contexts)
    events += [Save(start, 0, 0x58, 0, context(0x58, 0)), CoreReset(start + 20)]
    events += fill_store(0, contexts, start=start + 40)
    later = start + 40 + 4 * contexts + 10
    events += [Save(later, 0, 0x58, 0, context(0x58, 1)), Hint(later + 10, 0, 0x58)]
    cluster = Cluster(contexts).run(events)
    check.equal("R5 tag reused across reset", [(r.tag, r.data) for r in cluster.restores_of(0)],
                [(0x58, context(0x58, 1))])

    # a pulse shorter than the reset pipeline is outside the specification
    try:
        Cluster(contexts).run([CoreReset(5, 2)])
        check.equal("R5 short pulse rejected", False, True)
    except SpecificationError:
        check.equal("R5 short pulse rejected", True, True)


def scenario_r7_configuration(check, contexts):
    events = [ApbWrite(0, 0x004, 4), CoreReset(10), ApbRead(40, 0x004)]
    events += fill_store(3, contexts, start=50)
    start = 50 + 4 * contexts + 10
    events += [Save(start + 5 * n, 3, 0x300 + n, 0, context(0x300 + n)) for n in range(6)]
    cluster = Cluster(contexts).run(events)
    check.equal("R7 read after core reset", cluster.answers[-1].value, 4)
    check.equal("R7 core limit after core reset", cluster.partitions[3].records_used(), 4)

    events = [ApbWrite(0, 0x004, 4), ApbReset(10), ApbRead(20, 0x004)]
    events += fill_store(3, contexts, start=30)
    start = 30 + 4 * contexts + 10
    events += [Save(start + 5 * n, 3, 0x300 + n, 0, context(0x300 + n)) for n in range(6)]
    cluster = Cluster(contexts).run(events)
    check.equal("R7 read after APB reset", cluster.answers[-1].value, 16)
    check.equal("R7 core limit after APB reset", cluster.partitions[3].records_used(), 6)


def scenario_r8_saturation(check, contexts):
    events = [ApbWrite(0, 0x004, 31), ApbRead(2, 0x004)]
    events += fill_store(4, contexts, start=10)
    start = 10 + 4 * contexts + 10
    events += [Save(start + 5 * n, 4, 0x400 + n, n % 8, context(0x400 + n)) for n in range(17)]
    burst = start + 5 * 17 + 20
    events += [Hint(burst + n // 4, 4, 0x400 + n, lane=n % 4) for n in range(16)]
    cluster = Cluster(contexts).run(events, until=burst + 2000)
    check.equal("R8 saturated read", cluster.answers[1].value, 16)
    fetched = [r.tag for r in cluster.restores_of(4) if r.source == "memory"]
    check.equal("R8 sixteen fetched in hint order", fetched, [0x400 + n for n in range(16)])
    check.equal("R8 seventeenth save waits for a record",
                cluster.counters["WRITEAROUND_COUNT"], 17)


def scenario_fetch_holds_refills(check, contexts):
    """Murphi: a fetch waiting at the head is not passed by new refills."""
    events = fill_store(0, contexts)
    start = 4 * contexts + 10
    events += [Save(start, 0, 0x90, 0, context(0x90)), Hint(start + 10, 0, 0x90)]
    events += [Hint(start + 10 + n, 0, 0x100 + n) for n in range(1, 6)]
    cluster = Cluster(contexts).run(events)
    order = [r.tag for r in cluster.restores_of(0)]
    check.equal("fetch before later refills", order[0], 0x90)
    check.equal("all restored", sorted(order), sorted([0x90] + [0x100 + n for n in range(1, 6)]))


def scenario_reselect(check, contexts):
    """Murphi: duplicate hints while the entry refills give one restore, no error."""
    events = [Save(0, 5, 0xD, 0, context(0xD))] + [Hint(10 + n, 5, 0xD) for n in range(6)]
    cluster = Cluster(contexts).run(events)
    check.equal("one restore for duplicate hints", [r.tag for r in cluster.restores_of(5)], [0xD])
    check.equal("no unknown hint while the entry is in use",
                cluster.register("ERROR", True) >> 5 & 1, 0)
    check.equal("entry freed", cluster.partitions[5].parked(), 0)


def scenario_wake_at_free(check, contexts):
    """Murphi: a hint compared in the cycle its entry is freed wakes nothing."""
    for second in range(1, 13):
        events = [Save(0, 6, 0xE, 0, context(0xE)), Hint(10, 6, 0xE),
                  Hint(10 + second, 6, 0xE), Save(40, 6, 0xF, 0, context(0xF)),
                  Hint(120, 6, 0xF)]
        cluster = Cluster(contexts).run(events)
        restores = cluster.restores_of(6)
        check.equal(f"wake at free, second hint +{second}",
                    [(r.tag, r.hint_time) for r in restores], [(0xE, 10), (0xF, 120)])


def scenario_bank_sharing(check, contexts):
    """Murphi: a refill granted around a save half keeps both contexts intact."""
    for offset in range(4, 13):
        events = [Save(0, 7, 0xA, 0, context(0xA)), Hint(10, 7, 0xA),
                  Save(10 + offset, 7, 0xB, 0, context(0xB)), Hint(60, 7, 0xB)]
        cluster = Cluster(contexts).run(events)
        check.equal(f"bank shared, save at +{offset}",
                    [(r.tag, r.data) for r in cluster.restores_of(7)],
                    [(0xA, context(0xA)), (0xB, context(0xB))])


def scenario_deferred_half(check, contexts):
    """Murphi: a waking unfinished entry does not block its own deferred half."""
    events = [Save(0, 1, 0xA, 0, context(0xA)), Save(4, 1, 0xB, 0, context(0xB), gaps=(0, 8, 0)),
              Hint(5, 1, 0xB), Hint(6, 1, 0xA)]
    cluster = Cluster(contexts).run(events)
    check.equal("deferred half completes", sorted(r.tag for r in cluster.restores_of(1)),
                [0xA, 0xB])


def scenario_errors(check, contexts):
    events = fill_store(2, contexts)
    start = 4 * contexts + 10
    events += [Save(start, 2, 0x60, 0, context(0x60)), MemoryLoss(start + 20, 2, 0x60),
               Hint(start + 30, 2, 0x60), StrayResponse(start + 80, 2, 0x61, 2),
               Hint(start + 90, 2, 0x62), ApbRead(start + 120, 0x010),
               ApbRead(start + 121, 0x010), ApbRead(start + 122, 0x034),
               ApbRead(start + 123, 0x0FC), ApbWrite(start + 124, 0x000, 1)]
    cluster = Cluster(contexts).run(events)
    answers = cluster.answers
    check.equal("fetch error, dropped fill and unknown hint",
                answers[0].value, (1 << 2) | (1 << 10) | (1 << 18))
    check.equal("ERROR clears on read", answers[1].value, 0)
    check.equal("dropped fill count", answers[2].value, 1)
    check.equal("unmapped read and read-only write",
                [(a.error, a.value) for a in answers[3:]], [(True, 0), (True, 0)])
    check.equal("nothing restored after a fetch error", cluster.restores_of(2), [])


def scenario_s2_fetch_under_load(check, contexts):
    """A fetch under the full swap rate, with three contexts always waking."""
    events = fill_store(3, contexts)
    start = 4 * contexts + 10
    events += [Save(start, 3, 0x90, 7, context(0x90))]
    events += [Hint(start + 20 + 2 * n, 3, 0x100 + n) for n in range(4)]
    load = start + 80
    stored = [0x100 + n for n in range(4, contexts)]
    events += [Hint(load + n, 3, stored.pop(0), lane=1) for n in range(3)]
    for n in range(24):
        events += [Save(load + 8 * n, 3, 0x500 + n, 0, context(0x500 + n)),
                   Hint(load + 8 * n + 4, 3, stored.pop(0))]
    events += [Hint(load + 8 * 12 + 1, 3, 0x90, lane=2)]
    cluster = Cluster(contexts).run(events)
    fetched = [r for r in cluster.restores_of(3) if r.tag == 0x90]
    check.equal("S2 fetched context restored", [(r.source, r.data) for r in fetched],
                [("memory", context(0x90))])
    check.equal("S2 fetch within its bound",
                fetched[0].last_beat - fetched[0].hint_time <= fetch_bound(3), True)
    check.equal("S2 every hinted context restored", len(cluster.restores_of(3)), 4 + 3 + 24 + 1)


def scenario_s3_minimum_reset(check, contexts):
    """A core reset of the minimum width in mid-traffic, then saves under the same tags."""
    events = fill_store(1, contexts)
    start = 4 * contexts + 10
    events += [Save(start, 1, 0x71, 4, context(0x71, 0), gaps=(6, 0, 0)),
               Save(start, 0, 0x72, 3, context(0x72, 0)), Hint(start + 8, 0, 0x72),
               CoreReset(start + 10, RESET_MINIMUM)]
    after = start + 10 + RESET_MINIMUM + RESET_PIPELINE + 1
    events += [Save(after, 1, 0x71, 4, context(0x71, 1)), Save(after, 0, 0x72, 3, context(0x72, 1)),
               Hint(after + 10, 1, 0x71), Hint(after + 10, 0, 0x72, lane=1)]
    cluster = Cluster(contexts).run(events)
    restored = [(r.engine, r.tag, r.data, r.source) for r in cluster.restores
                if r.first_beat > start + 10]
    check.equal("S3 only contexts saved after the reset",
                sorted(restored), [(0, 0x72, context(0x72, 1), "sram"), (1, 0x71, context(0x71, 1), "sram")])
    check.equal("S3 nothing reaches cluster memory after the reset",
                [r for r in cluster.requests if r.time > start + 10], [])


SCENARIOS = [scenario_refill, scenario_r1_back_to_back, scenario_r2_fetch_order,
             scenario_r3_half_written, scenario_r5_resets, scenario_r7_configuration,
             scenario_r8_saturation, scenario_fetch_holds_refills, scenario_reselect,
             scenario_wake_at_free, scenario_bank_sharing, scenario_deferred_half,
             scenario_errors, scenario_s2_fetch_under_load, scenario_s3_minimum_reset]


def selftest(wrong=None, contexts=None):
    contexts = contexts or package_contexts()
    check = Expectation(wrong)
    for scenario in SCENARIOS:
        scenario(check, contexts)
    if wrong is not None:
        check.count += 1
        if wrong not in check.names:
            check.failures.append(f"no check named {wrong!r}")
    for failure in check.failures:
        print("FAIL " + failure)
    passed = check.count - len(check.failures)
    print(f"{passed} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true", help="run the scenarios")
    parser.add_argument("--wrong", metavar="CHECK",
                        help="make the named expectation wrong, to see the self-test fail")
    parser.add_argument("--contexts", type=int, help="entries per engine (default csu_pkg)")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.wrong, arguments.contexts)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
