#!/usr/bin/env python3
import argparse
import os
import random
import sys
from itertools import product

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pair_model as pm

LATENCY = 14
CORE_RESET_MIN = 8
BX_RESET_MIN = 12
FIRST_PROCESSED = 8
CFG_APPLY = 21
COUNT_QUIET = 24
RACE_SLOTS = 13
VARIANT_LIMIT = 256
DEPTH = 16384
MAGIC = 0x5CE0CA5E

MUST_NOT = 0
MUST = 1
MAY = 2
EITHER = 3

EVENT_CORE_RESET = 1
EVENT_BX_RESET = 2
EVENT_CFG = 3
EVENT_SCAN = 4

SCAN_MIN = 50
SCAN_MAX = 400

COUNTER_ADDRESSES = (pm.ADDR_SPLIT_COUNT, pm.ADDR_DROP_COUNT)
CONFIG_FIELDS = list(range(pm.GROUPS)) + [pm.ADDR_MODPOS, pm.ADDR_LABEL_LIMIT]


def clamp(value, low, high):
    return max(low, min(high, value))


def window(offset, width):
    return (offset & 0x3F) << 4 | (width & 0xF)


def config_field(config, field):
    if field < pm.GROUPS:
        return config.windows[field]
    if field == pm.ADDR_MODPOS:
        return config.modpos
    return config.label_limit


def projection(box, config):
    column_sum = box.col_min + box.col_max
    offset, width = pm.window_fields(config.windows[(column_sum >> 4) & 0xF])
    return column_sum + offset + pm.signed(config.modpos, 6), width


def boxes_of(runs, config):
    return pm.cluster([pm.decode_run(run) for run in runs], config.label_limit)[0]


# run patterns

def random_run(rng):
    return pm.encode_run(rng.randrange(pm.ROWS), rng.randrange(pm.COLUMNS), rng.randrange(8))


def near_run(rng, base):
    run = pm.decode_run(base)
    row = clamp(run.row + rng.choice((-1, 0, 1, 1)), 0, pm.ROWS - 1)
    if row == run.row:
        first = run.last + 1 if rng.random() < 0.5 else run.first - rng.randint(1, 8)
    else:
        first = run.first + rng.randint(-8, run.last - run.first + 1)
    return pm.encode_run(row, clamp(first, 0, pm.COLUMNS - 1), rng.randrange(8))


def mix_runs(rng):
    runs = []
    for _ in range(4):
        roll = rng.random()
        if runs and roll < 0.05:
            runs.append(rng.choice(runs))
        elif runs and roll < 0.5:
            runs.append(near_run(rng, rng.choice(runs)))
        elif roll > 0.95:
            runs.append(pm.encode_run(rng.randrange(pm.ROWS), rng.randint(120, 127), rng.randrange(8)))
        else:
            runs.append(random_run(rng))
    return runs


def separate_runs(rng):
    rows = sorted(rng.sample(range(0, pm.ROWS, 2), 4))
    rng.shuffle(rows)
    return [pm.encode_run(row, rng.randrange(pm.COLUMNS), rng.randrange(8)) for row in rows]


def bridge_runs(rng):
    row = rng.randint(0, 20)
    first = rng.randint(0, 110)
    upper = pm.encode_run(row, first, rng.randint(2, 7))
    lower = pm.encode_run(row + 2, first + rng.randint(0, 2), rng.randint(2, 7))
    middle = pm.encode_run(row + 1, first + rng.randint(0, 2), rng.randrange(8))
    away = pm.encode_run((row + 6 + rng.randrange(4)) % pm.ROWS, rng.randrange(pm.COLUMNS), rng.randrange(8))
    pattern = rng.choice(((upper, lower, middle, away), (upper, lower, away, middle),
                          (away, upper, lower, middle)))
    return list(pattern)


def chain_runs(rng):
    runs = [random_run(rng)]
    while len(runs) < 4:
        previous = pm.decode_run(runs[-1])
        row = clamp(previous.row + rng.choice((-1, 1)), 0, pm.ROWS - 1)
        first = clamp(previous.first + rng.randint(-3, previous.last - previous.first), 0, pm.COLUMNS - 1)
        runs.append(pm.encode_run(row, first, rng.randrange(8)))
    return runs


def invalid_runs(rng):
    return [rng.getrandbits(15) for _ in range(4)]


# strip patterns

def aimed_strips(rng, runs, config, spread=2, stray=0.15):
    boxes = boxes_of(runs, config)
    strips = []
    for _ in range(4):
        if boxes and rng.random() >= stray:
            projected, width = projection(rng.choice(boxes), config)
            centre = projected + rng.randint(-width - spread, width + spread)
        else:
            centre = rng.randrange(256)
        strips.append(pm.encode_strip(clamp(centre, 0, 255), rng.randrange(8)))
    return strips


def random_strips(rng):
    return [pm.encode_strip(rng.randrange(256), rng.randrange(8)) for _ in range(4)]


def mix(rng, config):
    runs = mix_runs(rng)
    return pm.pack_fe_word(runs, aimed_strips(rng, runs, config))


def separate(rng, config):
    runs = separate_runs(rng) if rng.random() < 0.6 else bridge_runs(rng)
    return pm.pack_fe_word(runs, aimed_strips(rng, runs, config))


def chain(rng, config):
    runs = chain_runs(rng)
    return pm.pack_fe_word(runs, aimed_strips(rng, runs, config, spread=0, stray=0))


def blank(rng, config):
    return pm.pack_fe_word(invalid_runs(rng), random_strips(rng))


def crowded(rng, config):
    column = rng.randint(0, 118)
    rows = rng.sample(range(0, pm.ROWS, 2), rng.choice((2, 3, 4, 4)))
    runs = [pm.encode_run(row, clamp(column + rng.randint(-2, 2), 0, 127), rng.randrange(8)) for row in rows]
    while len(runs) < 4:
        runs.append(near_run(rng, rng.choice(runs)))
    rng.shuffle(runs)
    return pm.pack_fe_word(runs, aimed_strips(rng, runs, config, spread=0, stray=0.05))


def saturating_drops(rng, config):
    runs = [pm.encode_run(row, 40, 3) for row in (0, 4, 8, 12)]
    projected, _ = projection(boxes_of(runs, config)[0], config)
    return pm.pack_fe_word(runs, [pm.encode_strip(projected + bend, 5) for bend in (-1, 0, 1, 2)])


def saturating_splits(rng, config):
    runs = [pm.encode_run(row, 70, 2) for row in (1, 3, 5, 7)]
    return pm.pack_fe_word(runs, [pm.encode_strip(centre, 1) for centre in (100, 140, 141, 200)])


def fixed(runs, bends, absolute=()):
    def build(rng, config):
        boxes = boxes_of(runs, config)
        strips = []
        for box_index, bend in bends:
            projected, _ = projection(boxes[box_index], config)
            strips.append(pm.encode_strip(clamp(projected + bend, 0, 255), rng.randrange(8)))
        for centre in absolute:
            strips.append(pm.encode_strip(centre, rng.randrange(8)))
        return pm.pack_fe_word(runs, strips)
    return build


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.slots = 0
        self.traffic = []
        self.need_stub = []
        self.race = []
        self.resync = set()
        self.core_changes = {}
        self.bx_changes = {}
        self.requests = {}
        self.scans = {}
        self.notes = []

    # schedule

    def add_traffic(self, count, function, need_stub=False, race=False):
        first = self.slots
        self.traffic.extend([function] * count)
        self.need_stub.extend([need_stub] * count)
        self.race.extend([race] * count)
        self.slots += count
        return first

    def edge_of(self, slot):
        return 3 * slot

    def reset_core(self, edge, length=CORE_RESET_MIN):
        self.core_changes[edge] = 0
        self.core_changes[edge + length] = 1
        return edge + length

    def reset_bx(self, edge, length=BX_RESET_MIN):
        self.bx_changes[edge] = 0
        self.bx_changes[edge + length] = 1
        return edge + length

    def request(self, edge, write, address, wdata=0):
        self.requests.setdefault(edge, []).append((int(write), address & 0xFF, wdata & 0xFFFF))

    # The bench runs the session after it has checked the cycle before this edge, with both
    # clocks stopped, and both resets then fall for their minimum lengths. The edge is 2 modulo 3,
    # so that clk_bx is low by then and no crossing's stubs are due in that cycle.
    def scan_session(self, edge, first_shift, capture_bx, second_shift):
        assert edge % 3 == 2, "scan session at edge %d of %s" % (edge, self.name)
        for shift in (first_shift, second_shift):
            assert SCAN_MIN <= shift <= SCAN_MAX, "shift of %d cycles in %s" % (shift, self.name)
        self.scans[edge] = (int(capture_bx), first_shift, second_shift)
        self.reset_bx(edge)
        return self.reset_core(edge)

    def burst(self, edge, accesses, spacing=1):
        for write, address, wdata in accesses:
            self.request(edge, write, address, wdata)
            edge += spacing
        return edge

    # timeline

    def build(self):
        slots = self.slots
        self.last_edge = self.edge_of(slots - 1) + LATENCY + 2
        edges = self.last_edge + 3
        for edge in list(self.requests) + list(self.core_changes) + list(self.bx_changes):
            assert edge <= self.last_edge - 3, "event after the end of %s" % self.name
        for edge, accesses in self.requests.items():
            assert len(accesses) == 1, "two requests at edge %d of %s" % (edge, self.name)
        for edge in self.scans:
            assert not any(edge - 3 <= t <= edge for t in self.requests), \
                "request next to the scan session at edge %d of %s" % (edge, self.name)

        core_level = []
        bx_level = []
        level_core = level_bx = 0
        for edge in range(edges):
            level_core = self.core_changes.get(edge, level_core)
            level_bx = self.bx_changes.get(edge, level_bx)
            core_level.append(level_core)
            bx_level.append(level_bx)
        core_count = []
        count = 0
        for edge in range(edges):
            count = count + 1 if core_level[edge] else 0
            core_count.append(count)
        in_reset = [count <= 2 for count in core_count]
        bx_count = []
        count = 0
        for slot in range(slots):
            count = count + 1 if bx_level[self.edge_of(slot)] else 0
            bx_count.append(count)

        config_at = []
        registers = pm.PairRegisters()
        last_reset = []
        latest = 0
        for edge in range(edges):
            if in_reset[edge]:
                registers.reset()
                latest = edge
            else:
                for write, address, wdata in self.requests.get(edge, []):
                    if write and address not in COUNTER_ADDRESSES:
                        registers.access(write, address, wdata)
            config_at.append(registers.config())
            last_reset.append(latest)

        counter_edges = [edge for edge, accesses in self.requests.items()
                         if any(address in COUNTER_ADDRESSES for _, address, _ in accesses)]

        self.flags = []
        for slot in range(slots):
            edge = self.edge_of(slot)
            if bx_count[slot] < 3:
                self.flags.append(MUST_NOT)
            elif any(in_reset[m] for m in range(edge + 1, edge + LATENCY + 1)) or \
                    any(not core_level[m] for m in range(edge + 1, edge + LATENCY + 2)):
                self.flags.append(MUST_NOT)
            elif core_count[edge] < FIRST_PROCESSED:
                self.flags.append(MAY)
            else:
                self.flags.append(MUST)

        registers = pm.PairRegisters()
        tags = pm.TagCounter()
        self.records = []
        self.events = []
        self.races = 0
        counts = 0
        unsettled = {}
        for edge in range(edges):
            accesses = self.requests.get(edge, [])
            if in_reset[edge]:
                registers.reset()
                unsettled.clear()
            if edge in self.scans:
                capture_bx, first_shift, second_shift = self.scans[edge]
                self.events.append((edge, EVENT_SCAN, capture_bx, 0, first_shift, 0, second_shift, 0))
            if edge in self.core_changes:
                self.events.append((edge, EVENT_CORE_RESET, self.core_changes[edge], 0, 0, 0, 0, 0))
            if edge in self.bx_changes:
                self.events.append((edge, EVENT_BX_RESET, self.bx_changes[edge], 0, 0, 0, 0, 0))
            for write, address, wdata in accesses:
                acknowledged = not in_reset[edge] and not in_reset[edge + 1] and core_level[edge + 2]
                rdata = 0
                if not in_reset[edge]:
                    rdata = registers.access(write, address, wdata)

                # a counter that crossings of either result have counted can only be cleared,
                # and the value that the clear reads back is not judged
                free = address in unsettled
                if free:
                    assert write and edge > unsettled[address] + COUNT_QUIET, \
                        "counter 0x%02x read at edge %d of %s after a crossing of either result" % (
                            address, edge, self.name)
                    del unsettled[address]
                self.events.append((edge, EVENT_CFG, write, address, wdata, int(acknowledged),
                                    rdata if acknowledged and not free else 0, int(free)))
            if edge % 3 or edge // 3 >= slots:
                continue

            slot = edge // 3
            flag = self.flags[slot]
            resync = slot in self.resync
            if bx_count[slot] < 3:
                tags.reset()
                resync_bit = int(resync or self.rng.random() < 0.1)
                fe_word = mix(self.rng, registers.config())
                self.records.append((fe_word, resync_bit, flag, 0, 0, 0))
                continue
            if bx_count[slot] == 3:
                resync = False
            tag = tags.crossing(resync)

            low = max(edge - CFG_APPLY - 1, last_reset[edge])
            high = edge + LATENCY
            for m in range(edge + 1, edge + LATENCY + 1):
                if in_reset[m]:
                    high = m - 1
                    break
            field_sets = {}
            for field in CONFIG_FIELDS:
                field_sets[field] = sorted({config_field(config_at[m], field) for m in range(low, high + 1)})
            no_count = flag == MAY or any(edge <= t <= edge + COUNT_QUIET for t in counter_edges)
            config = registers.config()
            if self.race[slot]:
                flag, fe_word, result, alternate = self.race_crossing(slot, config, config_at[low:high + 1], tag)
                for address, before, after in ((pm.ADDR_SPLIT_COUNT, result.splits, alternate.splits),
                                               (pm.ADDR_DROP_COUNT, result.drops, alternate.drops)):
                    if before != after:
                        unsettled[address] = edge
            else:
                fe_word = self.choose(slot, config, field_sets, no_count)
                result = pm.process(fe_word, config, tag)
                alternate = result
            if flag != MAY:
                registers.count(result.splits, result.drops)
            counts += result.splits + result.drops
            self.records.append((fe_word, int(resync), flag, result.stub_word, tag, alternate.stub_word))
        self.counts = counts

    # A crossing whose window holds one write must give the result of the value before it or of
    # the value after it, and the two results must differ, or the slot would test nothing.
    def race_crossing(self, slot, config, window_configs, tag):
        assert self.flags[slot] == MUST, "race slot %d of %s is not checked" % (slot, self.name)
        fe_word = self.traffic[slot](self.rng, config)
        values = []
        for value in window_configs:
            if value not in values:
                values.append(value)
        assert len(values) <= 2, "race slot %d of %s sees %d values" % (slot, self.name, len(values))
        if len(values) == 1:
            result = pm.process(fe_word, config, tag)
            return MUST, fe_word, result, result
        before = pm.process(fe_word, values[0], tag)
        after = pm.process(fe_word, values[1], tag)
        assert before.stub_word != after.stub_word, \
            "race slot %d of %s gives one result for both values" % (slot, self.name)
        self.races += 1
        return EITHER, fe_word, before, after

    def variants(self, fe_word, field_sets):
        runs, strips = pm.unpack_fe_word(fe_word)
        outcomes = set()
        for label_limit in field_sets[pm.ADDR_LABEL_LIMIT]:
            boxes, splits = pm.cluster(runs, label_limit)
            groups = sorted({((box.col_min + box.col_max) >> 4) & 0xF for box in boxes})
            choices = [field_sets[pm.ADDR_MODPOS]] + [field_sets[group] for group in groups]
            total = 1
            for values in choices:
                total *= len(values)
            if total > VARIANT_LIMIT:
                return None
            for combination in product(*choices):
                windows = [pm.WINDOW_RESET] * pm.GROUPS
                for group, value in zip(groups, combination[1:]):
                    windows[group] = value
                candidates = pm.correlate(boxes, strips, windows, combination[0])
                stubs, drops = pm.select(candidates)
                outcomes.add((pm.pack_stub_word(stubs, 0), splits, drops))
        return outcomes

    def acceptable(self, fe_word, field_sets, no_count, need_stub):
        outcomes = self.variants(fe_word, field_sets)
        if outcomes is None or len(outcomes) != 1:
            return False
        word, splits, drops = next(iter(outcomes))
        if no_count and (splits or drops):
            return False
        if need_stub and not word:
            return False
        return True

    def choose(self, slot, config, field_sets, no_count):
        need_stub = self.need_stub[slot]
        for function, attempts in ((self.traffic[slot], 60), (chain, 60), (blank, 1)):
            for _ in range(attempts):
                fe_word = function(self.rng, config)
                if self.acceptable(fe_word, field_sets, no_count, need_stub and function is not blank):
                    if need_stub and function is blank:
                        self.notes.append("slot %d left without a stub" % slot)
                    return fe_word
        raise AssertionError("no crossing fits slot %d of %s" % (slot, self.name))

    # output

    def compress(self):
        packed = []
        for fe_word, resync, flag, word, tag, alternate in self.records:
            if packed:
                last = packed[-1]
                repeat = last[5] + 1
                if (fe_word == last[0] and not resync and flag == last[2] == MUST
                        and word == pm.retag_stub_word(last[3], last[4] + repeat)
                        and (tag - last[4]) % 16 == repeat % 16 and repeat < 0xFFFF):
                    last[5] = repeat
                    continue
            packed.append([fe_word, resync, flag, word, tag, 0, alternate])
        return packed

    def write(self, folder):
        packed = self.compress()
        lines = ["// generated by model/make_pair_cases.py, do not edit"]
        record_lines = len(packed) + sum(1 for entry in packed if entry[2] == EITHER)
        scan_cycles = sum(first_shift + second_shift for _, first_shift, second_shift in self.scans.values())
        header = (MAGIC << 224 | scan_cycles << 144 | pm.NUM_LABELS << 128 | self.last_edge << 96
                  | self.slots << 64 | len(self.events) << 32 | record_lines)
        lines.append("%064x" % header)
        for fe_word, resync, flag, word, tag, repeat, alternate in packed:
            record = fe_word | resync << 112 | flag << 113 | word << 115 | repeat << 211 | tag << 227
            lines.append("%064x" % record)
            if flag == EITHER:
                lines.append("%064x" % (alternate << 115))
        for edge, kind, bit, address, wdata, acknowledged, rdata, free in self.events:
            record = (edge | kind << 24 | bit << 28 | address << 29 | wdata << 37
                      | acknowledged << 53 | rdata << 54 | free << 70)
            lines.append("%064x" % record)
        assert len(lines) - 1 <= DEPTH, "%s needs %d words" % (self.name, len(lines) - 1)
        with open(os.path.join(folder, "pair_%s.hex" % self.name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        must = sum(1 for flag in self.flags if flag == MUST)
        races = "; %d of them with either of two results" % self.races if self.races else ""
        return "pair_%s.hex: %d slots (%d checked%s), %d records, %d events%s" % (
            self.name, self.slots, must, races, len(packed), len(self.events),
            "".join("; " + note for note in self.notes))


# common steps

def start(case, settle=10):
    case.core_changes[0] = 0
    case.bx_changes[0] = 0
    case.core_changes[settle] = 1
    case.bx_changes[settle] = 1
    case.request(settle + 2, 0, pm.ADDR_LABELS)
    return settle + 3


def setup_windows(case, edge, windows, modpos):
    accesses = [(1, group, value) for group, value in enumerate(windows)]
    accesses.append((1, pm.ADDR_MODPOS, modpos))
    return case.burst(edge, accesses)


def read_all(case, edge, addresses):
    return case.burst(edge, [(0, address, 0) for address in addresses])


def slot_after(edge):
    return (edge + 2) // 3


def finish(case, edge, extra=()):
    case.burst(edge, [(0, pm.ADDR_SPLIT_COUNT, 0), (0, pm.ADDR_DROP_COUNT, 0)] + list(extra))


def pad_to(case, slot, function=blank):
    if case.slots < slot:
        case.add_traffic(slot - case.slots, function)


def tilted_windows(rng):
    windows = []
    for group in range(pm.GROUPS):
        offset = clamp(round(-9 + group * 1.2) + rng.randint(-1, 1), -32, 31)
        windows.append(window(offset, rng.randint(3, 7)))
    return windows


# runs

def make_workload(seed):
    case = Case("workload", seed)
    edge = start(case)
    edge = setup_windows(case, edge, tilted_windows(case.rng), 0x03)
    edge = read_all(case, edge, range(pm.GROUPS + 2))
    pad_to(case, slot_after(edge + CFG_APPLY + 3))
    case.add_traffic(360, mix, need_stub=True)
    pad_to(case, case.slots + 10)
    finish(case, case.edge_of(case.slots) - 3)
    case.add_traffic(3, blank)
    return case


def make_order(seed):
    case = Case("order", seed)
    edge = start(case)
    windows = [window(0, 15)] * pm.GROUPS
    windows[2] = window(0, 7)
    windows[3] = window(-19, 1)
    windows[5] = window(-3, 2)
    windows[6] = window(31, 15)
    windows[7] = window(-32, 15)
    windows[12] = window(5, 0)
    edge = setup_windows(case, edge, windows, 0x00)
    pad_to(case, slot_after(edge + CFG_APPLY + 3))

    directed = [
        # a signed sort would keep bends -7 to -4 and lose the +1 of the second cluster
        fixed([pm.encode_run(4, 18, 3), pm.encode_run(20, 23, 5)], [(0, -7), (0, -6), (0, -5), (0, -4)]),
        # equal magnitude and address with both signs
        fixed([pm.encode_run(10, 40, 2)], [(0, 2), (0, -2), (0, 3), (0, -3)]),
        fixed([pm.encode_run(10, 40, 2)], [(0, -2), (0, 2), (0, -2), (0, 2)]),
        # equal magnitude on two clusters, where the column decides before the row
        fixed([pm.encode_run(30, 60, 4), pm.encode_run(0, 61, 4)], [(0, 1), (1, -1), (0, -1), (1, 1)]),
        fixed([pm.encode_run(31, 64, 0), pm.encode_run(0, 65, 0), pm.encode_run(16, 64, 1)],
              [(0, 0), (1, 0), (2, 0), (0, 1)]),
        # four clusters by four strips give sixteen candidates
        fixed([pm.encode_run(row, 66, 3) for row in (2, 6, 10, 14)], [(0, -1), (0, 1), (0, 0), (0, 2)]),
        # magnitudes 0 and 15 at the window edge
        fixed([pm.encode_run(5, 120, 7), pm.encode_run(25, 90, 7)], [(0, 15), (0, -15), (1, 15), (1, -16)]),
        # one cluster in a width-1 group, repeated strips
        fixed([pm.encode_run(7, 24, 3), pm.encode_run(7, 24, 3), pm.encode_run(8, 26, 0)],
              [(0, 1), (0, 1), (0, -1), (0, 2)]),
        # width 0 and the extreme offsets
        fixed([pm.encode_run(9, 97, 4), pm.encode_run(20, 50, 6)], [(0, 0), (0, 1), (1, 0), (1, -1)]),
        fixed([pm.encode_run(3, 56, 7), pm.encode_run(12, 100, 2)], [(0, -3), (0, 4), (1, 0), (1, 8)]),
        # projection outside the strip range
        fixed([pm.encode_run(1, 0, 0), pm.encode_run(30, 127, 7)], [], absolute=(0, 1, 254, 255)),
    ]
    for function in directed:
        case.add_traffic(1, function)
        case.add_traffic(1, crowded)
    case.resync.add(case.slots + 5)
    case.add_traffic(200, crowded)
    case.resync.add(case.slots - 60)
    case.resync.add(case.slots - 59)
    pad_to(case, case.slots + 10, chain)
    edge = case.edge_of(case.slots) - 3
    edge = case.burst(edge, [(0, pm.ADDR_DROP_COUNT, 0), (1, pm.ADDR_DROP_COUNT, 0x1234),
                             (0, pm.ADDR_DROP_COUNT, 0)])
    case.add_traffic(40, crowded)
    pad_to(case, case.slots + 10, chain)
    finish(case, case.edge_of(case.slots) - 3)
    case.add_traffic(3, blank)
    return case


def make_label_limit(seed):
    case = Case("label_limit", seed)
    edge = start(case)
    edge = setup_windows(case, edge, tilted_windows(case.rng), 0x3E)
    pad_to(case, slot_after(edge + CFG_APPLY + 3))
    case.add_traffic(30, separate)
    for limit in (3, 2, 1, 0, 2, 17, 63, 40, 4, 16, 1):
        edge = case.edge_of(case.slots) + case.rng.randrange(3)
        case.request(edge, 1, pm.ADDR_LABEL_LIMIT, limit | case.rng.getrandbits(10) << 6)
        case.request(edge + 1, 0, pm.ADDR_LABEL_LIMIT)
        case.add_traffic(40, separate if case.rng.random() < 0.7 else mix)
        pad_to(case, case.slots + 9, chain)
        edge = case.edge_of(case.slots) - 2
        if limit in (2, 0, 63, 1):
            case.burst(edge, [(0, pm.ADDR_SPLIT_COUNT, 0), (1, pm.ADDR_SPLIT_COUNT, 0),
                              (0, pm.ADDR_SPLIT_COUNT, 0)])
        else:
            case.request(edge, 0, pm.ADDR_SPLIT_COUNT)
        case.add_traffic(1, chain)
    case.add_traffic(20, separate)
    pad_to(case, case.slots + 10, chain)
    finish(case, case.edge_of(case.slots) - 3, [(0, pm.ADDR_LABEL_LIMIT, 0)])
    case.add_traffic(3, blank)
    return case


def make_config(seed):
    case = Case("config", seed)
    rng = case.rng
    edge = start(case)
    edge = read_all(case, edge, range(256))
    edge = case.burst(edge, [(1, address, 0xFFFF) for address in range(0x15)])
    edge = read_all(case, edge, range(0x15))
    edge = case.burst(edge, [(1, address, rng.getrandbits(16)) for address in range(0x15, 0x100)])
    edge = read_all(case, edge, range(0x20))
    edge = case.burst(edge, [(1, address, 0) for address in range(0x15)])
    edge = case.burst(edge, [(0, address, 0) for address in range(0x15)], spacing=2)
    edge = case.burst(edge, [(1, 0x05, 0x0155), (0, 0x05, 0), (1, 0x05, 0x02AA), (1, 0x05, 0x0133),
                             (0, 0x05, 0), (1, 0x10, 0x0021), (0, 0x10, 0), (1, 0x11, 0x00C5),
                             (0, 0x11, 0), (1, 0x14, 0x0000), (0, 0x14, 0), (1, 0x0F, 0xFC0F), (0, 0x0F, 0)])
    edge = case.burst(edge, [(1, address, rng.getrandbits(16)) for address in rng.sample(range(0x15), 21)],
                      spacing=3)
    edge = read_all(case, edge, range(0x16))
    edge = case.burst(edge, [(1, pm.ADDR_LABEL_LIMIT, 16), (1, pm.ADDR_SPLIT_COUNT, 0),
                             (1, pm.ADDR_DROP_COUNT, 0)])
    pad_to(case, slot_after(edge + CFG_APPLY + 3))

    settings = [
        ([window(0, 4)] * pm.GROUPS, 0x00),
        (tilted_windows(rng), 0x05),
        (tilted_windows(rng), 0x3B),
        ([window(rng.randint(-32, 31), rng.randint(0, 15)) for _ in range(pm.GROUPS)], 0x1F),
        ([window(rng.randint(-32, 31), rng.randint(0, 15)) for _ in range(pm.GROUPS)], 0x20),
        ([window(-32, 15)] * 8 + [window(31, 15)] * 8, 0x00),
    ]
    for windows, modpos in settings:
        edge = case.edge_of(case.slots) + rng.randrange(3)
        edge = setup_windows(case, edge, windows, modpos)
        pad_to(case, slot_after(edge + CFG_APPLY + 3))
        case.add_traffic(40, mix)
        case.resync.add(case.slots - rng.randint(5, 30))

    for group in (3, 9):
        edge = case.edge_of(case.slots) + 1
        case.request(edge, 1, group, window(rng.randint(-8, 8), rng.randint(8, 15)))
        case.add_traffic(40, crowded)
    edge = case.edge_of(case.slots) + 2
    case.request(edge, 1, pm.ADDR_MODPOS, 0x3F)
    case.add_traffic(40, crowded)

    pad_to(case, case.slots + 10, chain)
    edge = case.edge_of(case.slots) - 3
    case.burst(edge, [(0, pm.ADDR_SPLIT_COUNT, 0), (0, pm.ADDR_DROP_COUNT, 0), (1, pm.ADDR_DROP_COUNT, 0),
                      (1, pm.ADDR_SPLIT_COUNT, 7), (0, pm.ADDR_DROP_COUNT, 0), (0, pm.ADDR_SPLIT_COUNT, 0)])
    case.add_traffic(1, chain)

    edge = setup_windows(case, case.edge_of(case.slots), [window(0, 15)] * pm.GROUPS, 0x00)
    case.request(edge, 1, pm.ADDR_LABEL_LIMIT, 4)
    pad_to(case, slot_after(edge + CFG_APPLY + 3))
    case.add_traffic(5470, saturating_drops)
    pad_to(case, case.slots + 10, chain)
    case.request(case.edge_of(case.slots) - 3, 0, pm.ADDR_DROP_COUNT)
    case.add_traffic(30, saturating_drops)
    pad_to(case, case.slots + 10, chain)
    edge = case.edge_of(case.slots) - 3
    case.burst(edge, [(0, pm.ADDR_DROP_COUNT, 0), (1, pm.ADDR_DROP_COUNT, 0), (0, pm.ADDR_DROP_COUNT, 0),
                      (0, pm.ADDR_SPLIT_COUNT, 0)])
    case.add_traffic(1, chain)

    edge = case.edge_of(case.slots)
    case.request(edge, 1, pm.ADDR_LABEL_LIMIT, 0)
    pad_to(case, slot_after(edge + CFG_APPLY + 3))
    case.add_traffic(16400, saturating_splits)
    pad_to(case, case.slots + 10)
    case.request(case.edge_of(case.slots) - 3, 0, pm.ADDR_SPLIT_COUNT)
    case.add_traffic(20, saturating_splits)
    pad_to(case, case.slots + 10)
    edge = case.edge_of(case.slots) - 3
    edge = case.burst(edge, [(0, pm.ADDR_SPLIT_COUNT, 0), (1, pm.ADDR_SPLIT_COUNT, 0xFFFF),
                             (0, pm.ADDR_SPLIT_COUNT, 0), (1, pm.ADDR_LABEL_LIMIT, 16)])
    pad_to(case, slot_after(edge + CFG_APPLY + 3))
    case.add_traffic(20, mix)
    pad_to(case, case.slots + 10, chain)
    finish(case, case.edge_of(case.slots) - 3)
    case.add_traffic(3, blank)
    return case


def core_reset_checks(case, rise):
    # requests while the synchronizer releases, then in the first cycle out of reset
    case.request(rise, 1, 0x07, 0x0123)
    case.request(rise + 1, 1, pm.ADDR_MODPOS, 0x0011)
    case.request(rise + 2, 0, pm.ADDR_MODPOS)
    case.request(rise + 3, 0, 0x07)
    case.request(rise + 4, 0, pm.ADDR_LABEL_LIMIT)


def make_reset_core(seed):
    case = Case("reset_core", seed)
    rng = case.rng
    edge = start(case)
    edge = setup_windows(case, edge, tilted_windows(rng), 0x02)
    pad_to(case, slot_after(edge + CFG_APPLY + 3))
    case.add_traffic(20, mix)
    for phase in range(3):
        for length in (8, 9, 10):
            edge = case.edge_of(case.slots) + phase + 1
            case.request(edge - 6, 1, pm.ADDR_MODPOS, 0x3C)
            case.request(edge - 5, 1, 0x02, window(-4, 9))
            case.request(edge, 1, 0x03, window(6, 5))
            case.request(edge + 3, 0, 0x03)
            rise = case.reset_core(edge, length)
            core_reset_checks(case, rise)
            case.add_traffic(20, mix)
            case.resync.add(case.slots - 17)
            edge = setup_windows(case, case.edge_of(case.slots), tilted_windows(rng), rng.getrandbits(6))
            pad_to(case, slot_after(edge + CFG_APPLY + 3))
            case.add_traffic(12, mix)
    pad_to(case, case.slots + 10, chain)
    finish(case, case.edge_of(case.slots) - 3)
    case.add_traffic(3, blank)
    return case


def make_reset_bx(seed):
    case = Case("reset_bx", seed)
    rng = case.rng
    edge = start(case)
    edge = setup_windows(case, edge, tilted_windows(rng), 0x01)
    pad_to(case, slot_after(edge + CFG_APPLY + 3))
    case.add_traffic(20, mix)
    for phase in range(3):
        for length in (12, 13, 14):
            edge = case.edge_of(case.slots) + phase + 1
            case.resync.add(case.slots - 4)
            rise = case.reset_bx(edge, length)
            case.request(edge + 1, 0, pm.ADDR_MODPOS)
            case.request(edge + 5, 1, 0x00, window(1, 6))
            case.request(rise, 0, 0x00)
            case.request(rise + 1, 1, 0x00, window(0, 7))
            case.request(rise + 2, 0, 0x00)
            case.add_traffic(25, mix)
            if length == 13:
                case.resync.add(case.slots - 18)
    pad_to(case, case.slots + 10, chain)
    finish(case, case.edge_of(case.slots) - 3)
    case.add_traffic(3, blank)
    return case


def make_reset_random(seed):
    case = Case("reset_random", seed)
    rng = case.rng
    edge = start(case)
    pad_to(case, slot_after(edge + 2))
    for trial in range(12):
        case.add_traffic(rng.randint(8, 25), mix)
        if rng.random() < 0.5:
            edge = setup_windows(case, case.edge_of(case.slots) + rng.randrange(3), tilted_windows(rng),
                                 rng.getrandbits(6))
            case.add_traffic(rng.randint(10, 20), mix)
        edge = case.edge_of(case.slots) + rng.randrange(3)
        kind = ("core", "bx", "both", "overlap")[trial % 4]
        if kind == "core":
            rise = case.reset_core(edge)
            core_reset_checks(case, rise)
        elif kind == "bx":
            rise = case.reset_bx(edge)
            case.request(rise + rng.randrange(3), 0, 0x10)
        elif kind == "both":
            case.reset_bx(edge)
            rise = case.reset_core(edge)
            core_reset_checks(case, rise)
        else:
            other = edge + rng.randint(1, 10)
            if rng.random() < 0.5:
                rise = case.reset_core(edge)
                case.reset_bx(other)
            else:
                case.reset_bx(edge)
                rise = case.reset_core(other)
            core_reset_checks(case, rise)
        case.add_traffic(12, mix)
        if rng.random() < 0.5:
            case.resync.add(case.slots - rng.randint(1, 6))
    case.add_traffic(20, mix)
    pad_to(case, case.slots + 10, chain)
    finish(case, case.edge_of(case.slots) - 3)
    case.add_traffic(3, blank)
    return case


def label_limit_runs(rng, config):
    runs = [pm.encode_run(row, 40, 0) for row in (0, 4, 8, 12)]
    return pm.pack_fe_word(runs, [pm.encode_strip(80, rng.randrange(8))])


def window_runs(rng, config):
    runs = [pm.encode_run(6, 24, 3)]
    return pm.pack_fe_word(runs, [pm.encode_strip(centre, rng.randrange(8)) for centre in (51, 53, 57, 63)])


# A crossing can see a write from 21 edges before its own edge to 14 after, so the crossings
# around one write take it at every third offset and the three phases cover every offset.
# Writes are at least 37 edges apart, so no crossing sees two of them.
def race_sweep(case, address, values, function):
    for phase in range(3):
        for value in values[1:] + values[:1]:
            edge = case.edge_of(case.slots) + phase
            case.request(edge, 1, address, value)
            case.request(edge + 1, 0, address)
            case.add_traffic(RACE_SLOTS, function, race=True)


def make_label_limit_race(seed):
    case = Case("label_limit_race", seed)
    edge = start(case)
    edge = setup_windows(case, edge, [window(0, 15)] * pm.GROUPS, 0x00)
    case.request(edge, 1, pm.ADDR_LABEL_LIMIT, 1)
    pad_to(case, slot_after(edge + CFG_APPLY + 3))
    case.add_traffic(4, label_limit_runs, race=True)
    race_sweep(case, pm.ADDR_LABEL_LIMIT, [1, 4], label_limit_runs)
    race_sweep(case, pm.ADDR_LABEL_LIMIT, [1, 0, 2], label_limit_runs)
    race_sweep(case, pm.ADDR_LABEL_LIMIT, [1, 3, 40], label_limit_runs)

    # counters cleared once no crossing of either result is left, then counted at one limit
    pad_to(case, case.slots + 10, chain)
    edge = case.edge_of(case.slots) - 3
    case.burst(edge, [(1, pm.ADDR_SPLIT_COUNT, 0), (1, pm.ADDR_DROP_COUNT, 0)])
    case.add_traffic(20, label_limit_runs, race=True)
    pad_to(case, case.slots + 10, chain)
    finish(case, case.edge_of(case.slots) - 3)
    case.add_traffic(3, blank)
    return case


def make_window_race(seed):
    case = Case("window_race", seed)
    edge = start(case)
    edge = case.burst(edge, [(1, 3, window(0, 2)), (1, pm.ADDR_MODPOS, 0x00)])
    pad_to(case, slot_after(edge + CFG_APPLY + 3))
    case.add_traffic(4, window_runs, race=True)
    race_sweep(case, 3, [window(0, 2), window(6, 12)], window_runs)
    race_sweep(case, 3, [window(0, 2), window(-5, 3), window(2, 9)], window_runs)
    race_sweep(case, pm.ADDR_MODPOS, [0x00, 0x3D], window_runs)
    pad_to(case, case.slots + 10, chain)
    finish(case, case.edge_of(case.slots) - 3)
    case.add_traffic(3, blank)
    return case


def make_scan_session(seed):
    case = Case("scan_session", seed)
    rng = case.rng
    edge = start(case)
    edge = setup_windows(case, edge, tilted_windows(rng), 0x04)
    pad_to(case, slot_after(edge + CFG_APPLY + 3))
    case.add_traffic(40, mix)
    for capture_bx, shifts in ((0, (SCAN_MIN, SCAN_MAX)), (1, (rng.randint(SCAN_MIN, SCAN_MAX), SCAN_MIN))):
        pad_to(case, case.slots + 6, chain)
        edge = case.edge_of(case.slots) + 2
        rise = case.scan_session(edge, shifts[0], capture_bx, shifts[1])
        core_reset_checks(case, rise)
        case.add_traffic(20, mix)
        edge = setup_windows(case, case.edge_of(case.slots) + rng.randrange(3), tilted_windows(rng),
                             rng.getrandbits(6))
        pad_to(case, slot_after(edge + CFG_APPLY + 3))
        case.add_traffic(40, mix)
    pad_to(case, case.slots + 10, chain)
    finish(case, case.edge_of(case.slots) - 3)
    case.add_traffic(3, blank)
    return case


RUNS = {
    "workload": (make_workload, 11),
    "order": (make_order, 12),
    "label_limit": (make_label_limit, 13),
    "config": (make_config, 14),
    "reset_core": (make_reset_core, 15),
    "reset_bx": (make_reset_bx, 16),
    "reset_random": (make_reset_random, 17),
    "label_limit_race": (make_label_limit_race, 18),
    "window_race": (make_window_race, 19),
    "scan_session": (make_scan_session, 20),
}


def main():
    parser = argparse.ArgumentParser(description="write the cse_pair bench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    for name in arguments.runs:
        function, seed = RUNS[name]
        case = function(seed)
        case.build()
        print(case.write(arguments.out))


if __name__ == "__main__":
    main()
