#!/usr/bin/env python3
# ============================================================================
# make_cases.py: test case generator for the top-level testbench
# ============================================================================

import argparse
import math
import os
import random
import sys
import textwrap
import time
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ccs_model as model
from ccs_model import make_call, make_beat

# ============================================================================
# Sizes and settings
# ============================================================================

BAND_WIDTH          = 48

WORKLOAD_CALLS      = 120000
DRAIN_CALLS         = 112000
INSERTS400_CALLS    = 64000
INSERTS2000_CALLS   = 68000
TRACE_CALLS         = 5000
TRAFFIC_INSERT      = (500, 1800)
TRAFFIC_SUBREADS    = (3, 8)
SHORT_SUBREADS      = (3, 4)
CUT_INSERT          = 2300
DIMER_PASSES        = 256
INDEL_PASSES        = 40
LONG_INDEL          = 50
DELETION_PASSES     = 40
EQUAL_INSERT        = 2000
EQUAL_SUBREADS      = 5
EQUAL_ROUNDS        = 4
TINY_INSERTS        = ((4, 200), (10, 100), (14, 100), (18, 100))
MISSED_INSERT       = 800
CAPPED_TEMPLATE     = 400
FAR_TEMPLATES       = (19, 35, 51)
CAPPED_TAIL         = 4
ENDING_ADAPTER      = 20
ENDING_LIMIT        = 2
ENDING_WELLS        = ((300, 64, 150), (300, 5, 150))
WRAP_PIECES         = 2056
SHORT_PASS_WELLS    = ((1, "1313313331121121311132"),
                       (2, "232332221111232131232212333332213322221"),
                       (2, "32111121133313223323331311212111221132232222233331121121"))

SUBSTITUTION_RATE   = 0.018
INSERTION_RATE      = 0.016
DELETION_RATE       = 0.016
OPEN_WELL_SHARE     = 0.8
OPEN_FRACTION       = (0.05, 0.95)
LANE_STAGGER        = 0.002
TAIL_LIMIT          = 0.02
BACKPRESSURE        = 10
SETTLE              = 256
CONFIG_QUIET        = 1024

ADAPTER_LIMIT       = 6
ADAPTER             = "ATCTCGTAGGCATTGACCGATTGCAATCGGTCAATGCCTGATGAG"
ADAPTER_REWRITE     = "GGATCCTTAGCACTGTACAGGTACTTGAGTCATCGCTAACCATG"
ADAPTER_48          = "TTGACAGCTAGTCCGATACGGATCGTAAGCTTGCGATCCAGTTACGAC"
# the adapter with every fourth base changed, far beyond any limit
ADAPTER_MISSED      = "CTCTGGTATGCAATGAGCGAATGCCATCTGTCCATGGCTGCTGAT"
SHORT_ADAPTERS      = (("GATTACAG", 6), ("TTGCA", 3), ("ACGGT", 1), ("CATG", 0), ("GCA", 4))

BASES = "ACGT"

assert len(ADAPTER) == 45 and len(ADAPTER_48) == 48 and len(ADAPTER_MISSED) == 45

# ============================================================================
# Reads
# ============================================================================

def encode(text):
    return [BASES.index(letter) for letter in text]


def complement(bases):
    return [3 - base for base in reversed(bases)]


def adapter_word(text):
    return sum(base << (2 * index) for index, base in enumerate(encode(text)))


class ReadMaker:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def bases(self, length):
        return [self.random.randrange(4) for _ in range(length)]

    def noisy(self, bases):
        copy = []
        for base in bases:
            roll = self.random.random()
            if roll < SUBSTITUTION_RATE:
                copy.append((base + self.random.randrange(1, 4)) & 3)
            elif roll < SUBSTITUTION_RATE + INSERTION_RATE:
                copy.append(base)
                copy.append(self.random.randrange(4))
            elif roll >= SUBSTITUTION_RATE + INSERTION_RATE + DELETION_RATE:
                copy.append(base)
        return copy

    def calls(self, bases):
        return [make_call(base, self.random.randint(1, 127), self.random.randrange(256)) for base in bases]

    def molecule(self, insert, subreads, adapter, open_fraction=None, noisy=True):
        bases = []
        for index in range(subreads):
            strand = insert if index % 2 == 0 else complement(insert)
            copy = self.noisy(strand) if noisy else list(strand)
            if index == subreads - 1 and open_fraction is not None:
                copy = copy[:max(1, int(len(copy) * open_fraction))]
            bases += copy
            if index < subreads - 1:
                bases += self.noisy(adapter) if noisy else list(adapter)
        return bases

    def traffic_well(self, insert_length, adapter, subreads=TRAFFIC_SUBREADS):
        subreads = self.random.randint(*subreads)
        open_fraction = None
        if self.random.random() < OPEN_WELL_SHARE:
            open_fraction = self.random.uniform(*OPEN_FRACTION)
        return self.calls(self.molecule(self.bases(insert_length), subreads, adapter, open_fraction))

    def closing_well(self, insert_range, length, adapter, subreads=TRAFFIC_SUBREADS):
        # Pick the insert and pass count that put the end of the well inside
        # its last subread, then cut there. An end that noise moves into an
        # adapter drops that adapter instead, so the well comes out short.
        low, high = insert_range
        choices = []
        for count in range(subreads[0], subreads[1] + 1):
            size = min(high, max(low, round((length - (count - 1) * len(adapter)) / (count - 0.5))))
            fraction = (length - (count - 1) * (size + len(adapter))) / size
            if OPEN_FRACTION[0] <= fraction <= OPEN_FRACTION[1]:
                choices.append(size)
        if not choices:
            choices.append((low + high) // 2)
        insert = self.bases(self.random.choice(choices))

        bases = []
        spacer = []
        index = 0
        while True:
            copy = self.noisy(insert if index % 2 == 0 else complement(insert))
            piece = length - len(bases)
            if piece <= len(copy):
                if piece >= OPEN_FRACTION[0] * len(copy):
                    bases += copy[:piece]
                else:
                    del bases[len(bases) - len(spacer):]
                break
            bases += copy
            spacer = self.noisy(adapter)
            if len(bases) + len(spacer) >= length:
                break
            bases += spacer
            index += 1
        return self.calls(bases)


def interleave(wells, slots=4):
    # one slot per open well, round robin, the next well in a slot after its end of read
    queue = list(wells)
    active = [[] for _ in range(slots)]
    beats = []
    while queue or any(active):
        for slot in range(slots):
            if not active[slot] and queue:
                tag, calls = queue.pop(0)
                active[slot] = model.well_beats(tag, calls)[::-1]
            if active[slot]:
                beats.append(active[slot].pop())
    return beats


def interleave_lanes(lanes):
    # one lane per open well, round robin, each lane's wells back to back
    queues = [[data for tag, calls in lane for data in model.well_beats(tag, calls)] for lane in lanes]
    beats = []
    for index in range(max(len(queue) for queue in queues)):
        for queue in queues:
            if index < len(queue):
                beats.append(queue[index])
    return beats


def tail_share(beats):
    # share of the calls that arrive after the last beat with four wells open
    open_wells = set()
    sizes = []
    last_full = -1
    for index, data in enumerate(beats):
        tag, calls, start, end = model.beat_fields(data)
        if start:
            open_wells.add(tag)
        if len(open_wells) == model.ENGINES:
            last_full = index
        if end:
            open_wells.discard(tag)
        sizes.append(len(calls))
    return sum(sizes[last_full + 1:]) / sum(sizes)


# ============================================================================
# Case builder
# ============================================================================

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.maker = ReadMaker(seed + 1)
        self.folder = model.Folder(BAND_WIDTH)
        self.words = []
        self.tags = set()
        self.tail = None
        self.started = time.time()

    def command(self, operation, argument=0, data=0):
        result = self.folder.execute(operation, argument, data)
        self.words.append(model.command_word(operation, argument, data))
        return result

    def tag(self):
        while True:
            tag = self.random.randrange(1 << 20, 1 << 27)
            if tag not in self.tags:
                self.tags.add(tag)
                return tag

    def beat(self, data, gap=0):
        self.command(model.OP_BEAT, gap, data)

    def beats(self, beats, gap=0):
        for data in beats:
            self.beat(data, gap)

    def idle(self, cycles):
        self.command(model.OP_IDLE, cycles)

    def write(self, address, value, strobes=0xf):
        self.command(model.OP_WRITE, address, value | strobes << 32)

    def read(self, address, mask=0xffffffff):
        value, known = self.folder.read(address)
        checked = mask & known
        self.command(model.OP_READ, address, (value & checked) | checked << 32)

    def drain(self):
        self.command(model.OP_DRAIN)

    def ready(self, percent=BACKPRESSURE):
        self.command(model.OP_READY, percent, self.random.getrandbits(32))

    def configure(self, adapter=ADAPTER, length=None, limit=ADAPTER_LIMIT):
        word = adapter_word(adapter)
        for index in range(3):
            self.write(model.REG_ADAPTER0 + 4 * index, word >> (32 * index) & 0xffffffff)
        self.write(model.REG_ENGINE_CFG, (len(adapter) if length is None else length) | limit << 8)
        for address in (model.REG_ENGINE_CFG, model.REG_ADAPTER0, model.REG_ADAPTER1, model.REG_ADAPTER2):
            self.read(address)
        self.idle(16)

    def counters(self):
        for address in (model.REG_ERR_FIFTH, model.REG_ERR_REPEAT, model.REG_ERR_NOTOPEN):
            self.read(address)
        for engine in range(model.ENGINES):
            for field in (0x4, 0x8, 0xc):
                self.read(model.REG_ENGINE_BASE + 0x10 * engine + field)
        self.read(model.REG_STATUS)

    def settle(self):
        self.drain()
        self.idle(SETTLE)

    def finish(self):
        self.settle()
        self.counters()
        self.command(model.OP_END)

    def wells(self, calls_wanted, insert_range, adapter=ADAPTER):
        wells = []
        total = 0
        while total < calls_wanted:
            calls = self.maker.traffic_well(self.random.randint(*insert_range), encode(adapter))
            wells.append((self.tag(), calls))
            total += len(calls)
        return wells

    def lanes(self, calls_wanted, insert_range, long_well=None, adapter=ADAPTER):
        # Fill four lanes in the order in which their wells would end, and
        # close each lane with a well cut to its target. The targets differ by
        # a small stagger, so the last wells end a few hundred beats apart.
        step = calls_wanted * LANE_STAGGER
        targets = [round(calls_wanted / 4 + (1.5 - lane) * step) for lane in range(4)]
        shortest = 2.5 * (insert_range[0] + len(adapter))
        longest = 7.5 * (insert_range[1] + len(adapter))
        lanes = [[] for _ in range(4)]
        filled = [0] * 4
        closed = [False] * 4
        spare = None
        while not all(closed):
            lane = min(range(4), key=lambda index: (closed[index], filled[index], index))
            if long_well is not None and sum(filled) >= calls_wanted // 3:
                well = long_well
            else:
                well = spare or (self.tag(), self.maker.traffic_well(self.random.randint(*insert_range),
                                                                     encode(adapter)))
            if targets[lane] - filled[lane] - len(well[1]) >= shortest:
                lanes[lane].append(well)
                filled[lane] += len(well[1])
                if well is long_well:
                    long_well = None
                else:
                    spare = None
                continue
            if well is not long_well:
                spare = well

            # closing wells
            remaining = targets[lane] - filled[lane]
            count = math.ceil(remaining / longest)
            for index in range(count):
                length = remaining if index == count - 1 else remaining // (count - index)
                calls = self.maker.closing_well(insert_range, length, encode(adapter))
                expect(len(calls) > 2 * insert_range[0], "%s: a closing well has one pass" % self.name)
                lanes[lane].append((self.tag(), calls))
                filled[lane] += len(calls)
                remaining -= len(calls)
            closed[lane] = True
        expect(long_well is None, "%s: the long well found no lane" % self.name)
        return lanes

    def traffic(self, count, insert_range, adapter=ADAPTER, subreads=SHORT_SUBREADS):
        return [(self.tag(), self.maker.traffic_well(self.random.randint(*insert_range), encode(adapter), subreads))
                for _ in range(count)]

    # a well folded on its own, to check how the model sees it
    def fold(self, calls, adapter=ADAPTER, length=None, limit=ADAPTER_LIMIT):
        config = model.WellConfig(adapter_word(adapter), len(adapter) if length is None else length, limit)
        stats = {}
        packets, passes = model.fold_well(0, calls, config, BAND_WIDTH, stats)
        return packets, passes, stats

    def save(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        model.write_hex(os.path.join(path, "stim.hex"), self.words, 24)
        model.write_hex(os.path.join(path, "expect.hex"), self.folder.expected_words(), 34)
        packets = self.folder.packets
        return {
            "name": self.name,
            "commands": len(self.words),
            "calls": sum(len(model.beat_fields(word & ((1 << 64) - 1))[1])
                         for word in self.words if word >> 88 == model.OP_BEAT),
            "wells": self.folder.stats.get("wells", 0),
            "packets": len(packets),
            "optional": sum(1 for packet in packets if packet.optional),
            "records": sum(len(packet.records) for packet in packets),
            "tail": self.tail,
            "seconds": time.time() - self.started,
            "stats": self.folder.stats,
        }


def expect(condition, message):
    if not condition:
        raise SystemExit("make_cases: " + message)


def other_bases(case, count):
    return [case.random.randrange(1, 4) for _ in range(count)]


# Wells sent one after the other all open on engine 0, the lowest free one.
def on_engine_zero(case, wells, what):
    engines = {packet.tag: packet.engine for packet in case.folder.packets}
    expect(all(engines.get(tag) == 0 for tag, _ in wells), "%s: %s are not all on engine 0" % (case.name, what))


# ============================================================================
# Sustained traffic
# ============================================================================

def case_workload(seed):
    case = Case("workload", seed)
    case.ready()
    case.configure()

    cut = case.maker.calls(case.maker.molecule(case.maker.bases(CUT_INSERT), 3, encode(ADAPTER)))
    _, _, stats = case.fold(cut)
    expect(stats.get("cut_wells") == 1, "workload: the long well is not cut")
    lanes = case.lanes(WORKLOAD_CALLS, TRAFFIC_INSERT, (case.tag(), cut))

    sustain(case, lanes)
    case.finish()
    return case


def case_inserts(name, length, calls, seed):
    case = Case(name, seed)
    case.ready()
    case.configure()
    lanes = case.lanes(calls, (length, length))
    for lane in lanes:
        for _, read in lane:
            _, _, stats = case.fold(read)
            expect("cut_wells" not in stats, "%s: a template exceeds 2,048 calls" % name)
    sustain(case, lanes)
    case.finish()
    return case


def sustain(case, lanes):
    beats = interleave_lanes(lanes)
    case.tail = tail_share(beats)
    expect(case.tail <= TAIL_LIMIT, "%s: %.1f%% of the calls arrive with fewer than four wells open"
           % (case.name, 100 * case.tail))
    case.beats(beats)


# The workload as first written, whose last long well ends alone.
def case_drain(seed):
    case = Case("drain", seed)
    case.ready()
    case.configure()

    wells = case.wells(DRAIN_CALLS, TRAFFIC_INSERT)
    cut = case.maker.calls(case.maker.molecule(case.maker.bases(CUT_INSERT), 3, encode(ADAPTER)))
    _, _, stats = case.fold(cut)
    expect(stats.get("cut_wells") == 1, "drain: the long well is not cut")
    wells.insert(len(wells) // 3, (case.tag(), cut))

    beats = interleave(wells)
    case.tail = tail_share(beats)
    case.beats(beats)
    case.finish()
    return case


def case_trace(seed):
    case = Case("trace", seed)
    case.ready(50)
    case.configure()
    for data in interleave(case.wells(TRACE_CALLS, (150, 300))):
        case.beat(data, case.random.choice([0, 0, 0, 1, 2, 5]))
    case.finish()
    return case


# ============================================================================
# Protocol errors
# ============================================================================

def case_errors(seed):
    case = Case("errors", seed)
    case.ready()
    case.configure()
    call = make_call(2, 40, 80)

    # four open wells, then each error once
    beats = [model.well_beats(tag, calls) for tag, calls in case.traffic(4, (250, 400))]
    for round_index in range(20):
        for well in beats:
            case.beat(well[round_index])
    fifth = case.tag()
    case.beat(make_beat(fifth, [call, call], start=True))
    case.beat(make_beat(fifth, [call, call]))
    case.beat(make_beat(fifth, [call], end=True))
    case.beat(make_beat(case.tag(), [call], start=True, end=True))
    case.beat(make_beat(model.beat_fields(beats[0][0])[0], [call, call], start=True))
    case.beat(make_beat(model.beat_fields(beats[1][0])[0], [call], start=True, end=True))
    case.beat(make_beat(case.tag(), [call, call]))
    case.beat(make_beat(case.tag(), [call], end=True))

    # ten back-to-back errors, then errors between good beats
    stray = case.tag()
    for _ in range(10):
        case.beat(make_beat(stray, [call, call]))
    for index, data in enumerate(rest_of_wells(beats, 20)):
        case.beat(data)
        if index % 97 == 13:
            case.beat(make_beat(stray, [call]))
        if index % 89 == 50 and len(case.folder.open) == model.ENGINES:
            case.beat(make_beat(case.tag(), [call, call], start=True))
    case.settle()
    case.counters()

    # clear, then a write without strobe 0, which clears nothing
    case.write(model.REG_CONTROL, 1)
    case.counters()
    case.beat(make_beat(stray, [call]))
    case.idle(SETTLE)
    case.write(model.REG_CONTROL, 1, strobes=0xe)
    case.read(model.REG_ERR_NOTOPEN)

    # short wells: one beat, odd length, half beats inside
    case.beat(make_beat(case.tag(), [call], start=True, end=True))
    odd = case.maker.calls(case.maker.molecule(case.maker.bases(120), 3, encode(ADAPTER)))
    if len(odd) % 2 == 0:
        odd = odd[:-1]
    case.beats(model.well_beats(case.tag(), odd))
    halves = case.maker.calls(case.maker.molecule(case.maker.bases(150), 3, encode(ADAPTER)))
    tag = case.tag()
    position = 0
    while position < len(halves):
        size = 1 if case.random.random() < 0.3 else 2
        part = halves[position:position + size]
        case.beat(make_beat(tag, part, position == 0, position + len(part) >= len(halves)))
        position += len(part)
    case.finish()
    return case


def rest_of_wells(beats, sent):
    # round-robin remainder after the first beats of each well
    queues = [list(well[sent:]) for well in beats]
    out = []
    while any(queues):
        for queue in queues:
            if queue:
                out.append(queue.pop(0))
    return out


# ============================================================================
# Resets
# ============================================================================

def case_core_reset(seed):
    case = Case("core_reset", seed)
    case.ready()
    case.configure()

    case.beats(interleave(case.traffic(4, (150, 300))))
    case.settle()
    case.counters()

    # reset in mid-traffic, a beat in the first cycle after it
    beats = interleave(case.traffic(8, (150, 300)))
    for index, data in enumerate(beats):
        case.beat(data)
        closed = len(case.folder.packets) > case.folder.drained
        if index > len(beats) // 3 and len(case.folder.open) == model.ENGINES and closed:
            break
    open_tags = list(case.folder.open)
    expect(len(open_tags) == model.ENGINES, "core_reset: four wells must be open at the reset")
    case.command(model.OP_CORE_RESET, 8)
    case.beats(interleave(case.traffic(2, (150, 250))))
    for tag in open_tags[:2]:
        case.beat(make_beat(tag, [make_call(1, 9, 9), make_call(2, 9, 9)]))
    for address in (model.REG_ENGINE_CFG, model.REG_ADAPTER0, model.REG_ADAPTER1, model.REG_ADAPTER2):
        case.read(address)
    case.beats(interleave(case.traffic(4, (150, 300))))
    case.settle()
    case.counters()

    # a longer reset while idle
    case.command(model.OP_CORE_RESET, 40)
    case.counters()
    case.beats(interleave(case.traffic(2, (150, 250))))
    case.finish()
    return case


def case_axi_reset(seed):
    case = Case("axi_reset", seed)
    case.ready()
    case.configure()
    case.beats(interleave(case.traffic(4, (150, 300))))
    case.settle()

    # four wells open across the reset keep their adapter
    beats = [model.well_beats(tag, calls) for tag, calls in case.traffic(4, (200, 300))]
    for round_index in range(60):
        for well in beats:
            case.beat(well[round_index])
    case.idle(CONFIG_QUIET)
    case.command(model.OP_AXI_RESET, 4)
    case.read(model.REG_ENGINE_CFG)
    case.read(model.REG_ADAPTER0)
    case.beats(rest_of_wells(beats, 60))

    # a well opened after the reset has no adapter, so one subread
    plain = case.maker.calls(case.maker.molecule(case.maker.bases(300), 4, encode(ADAPTER)))
    case.beats(model.well_beats(case.tag(), plain))
    case.idle(SETTLE)

    # an access in the first cycle after the reset
    case.command(model.OP_AXI_RESET, 4)
    case.write(model.REG_ENGINE_CFG, 40 | 5 << 8)
    case.read(model.REG_ENGINE_CFG)
    case.configure(ADAPTER_REWRITE, limit=5)
    case.beats(interleave(case.traffic(4, (150, 300), ADAPTER_REWRITE)))
    case.finish()
    return case


def last_candidate(calls):
    # read position at which the last adapter candidate opened
    distances = model.adapter_distances([call & 3 for call in calls], encode(ADAPTER))
    position = 0
    start = None
    while position < len(distances):
        if distances[position] <= ADAPTER_LIMIT:
            start = position
            last = min(position + ADAPTER_LIMIT, len(distances) - 1)
            hit = min(range(position, last + 1), key=distances.__getitem__)
            position = max(hit + len(ADAPTER), position + ADAPTER_LIMIT) + 1
        else:
            position += 1
    return start


def case_resets(seed):
    case = Case("resets", seed)
    case.ready()
    case.configure()
    case.beats(interleave(case.traffic(4, (100, 200))))
    case.settle()

    # each reset alone and both, at minimum length
    case.command(model.OP_AXI_RESET, 4)
    case.read(model.REG_ENGINE_CFG)
    case.counters()
    case.configure()
    case.command(model.OP_CORE_RESET, 8)
    case.read(model.REG_ERR_NOTOPEN)
    case.counters()
    case.read(model.REG_ENGINE_CFG)
    case.beats(interleave(case.traffic(2, (100, 200))))
    case.settle()
    case.command(model.OP_BOTH_RESET, 8)
    case.read(model.REG_ENGINE_CFG)
    case.counters()

    # core reset while every engine holds an open adapter candidate
    beats = []
    for engine, depth in enumerate((0, 2, 4, 5)):
        insert = case.maker.bases(case.random.randint(100, 200))
        calls = case.maker.calls(insert + encode(ADAPTER) + case.maker.noisy(complement(insert)) + encode(ADAPTER))
        start = last_candidate(calls)
        calls = calls[:start + depth + 1]
        expect(last_candidate(calls) == start and start + ADAPTER_LIMIT >= len(calls),
               "resets: no open candidate on engine %d" % engine)
        tag = case.tag()
        beats.append([make_beat(tag, calls[index:index + 2], start=index == 0)
                      for index in range(0, len(calls), 2)])
    case.beats(rest_of_wells(beats, 0))
    expect(sorted(well.engine for well in case.folder.open.values()) == list(range(model.ENGINES)),
           "resets: the candidate wells are not one per engine")
    case.idle(64)
    case.command(model.OP_CORE_RESET, 8)
    case.beats(interleave(case.traffic(4, (100, 200))))
    case.settle()
    case.counters()

    # from a random state
    for resets in ("both", "core", "axi"):
        case.configure()
        case.command(model.OP_RANDOM, 3000, case.random.getrandbits(32))
        if resets == "both":
            case.command(model.OP_BOTH_RESET, 8)
        elif resets == "core":
            case.command(model.OP_CORE_RESET, 8)
        else:
            case.command(model.OP_AXI_RESET, 4)
            case.read(model.REG_ENGINE_CFG)
            case.command(model.OP_CORE_RESET, 8)
        case.read(model.REG_ID)
        case.counters()
        case.configure()
        case.beats(interleave(case.traffic(2, (100, 200))))
        case.settle()
        case.counters()

    # in each cycle of a counter read
    address = model.REG_ENGINE_BASE + 0x4
    for resets in (1, 2, 3):
        for delay in range(16):
            tag = case.tag()
            case.beat(make_beat(tag, [make_call(0, 5, 5), make_call(3, 6, 6)], start=True, end=True))
            case.settle()
            case.command(model.OP_READ_RESET, address | delay << 16, resets | 8 << 8)
            case.read(address)
            if resets & 2:
                case.read(model.REG_ENGINE_CFG)
                case.configure()
    case.beats(interleave(case.traffic(2, (100, 200))))
    case.finish()
    return case


# ============================================================================
# Registers
# ============================================================================

def case_registers(seed):
    case = Case("registers", seed)
    case.ready(90)
    mapped = [model.REG_ID, model.REG_CONTROL, model.REG_STATUS, model.REG_ENGINE_CFG,
              model.REG_ADAPTER0, model.REG_ADAPTER1, model.REG_ADAPTER2,
              model.REG_ERR_FIFTH, model.REG_ERR_REPEAT, model.REG_ERR_NOTOPEN]
    mapped += [model.REG_ENGINE_BASE + offset for offset in range(0, 0x40, 4)]
    unmapped = [0x01c, 0x02c, 0x030, 0x0fc, 0x140, 0x200, 0x804, 0xffc]

    # reset values and unmapped addresses
    for address in mapped + unmapped:
        case.read(address)
    for address in unmapped + [model.REG_ID, model.REG_ERR_FIFTH, model.REG_STATUS, 0x104]:
        case.write(address, 0xffffffff)
    for address in unmapped + [model.REG_ID, model.REG_ERR_FIFTH, model.REG_STATUS, 0x104]:
        case.read(address)

    # byte strobes, reserved and unused bits, low address bits
    for strobes in range(16):
        value = case.random.getrandbits(32)
        case.write(model.REG_ADAPTER0 + 4 * (strobes % 3), value, strobes)
        case.read(model.REG_ADAPTER0 + 4 * (strobes % 3))
        case.write(model.REG_ENGINE_CFG, case.random.getrandbits(32), strobes)
        case.read(model.REG_ENGINE_CFG)
    case.write(model.REG_ENGINE_CFG, 0xffffffff)
    case.read(model.REG_ENGINE_CFG)
    case.write(model.REG_ADAPTER1 | 1, 0x5a5a5a5a)
    case.read(model.REG_ADAPTER1 | 2)
    case.read(model.REG_ENGINE_CFG | 3)

    # ADAPTER_LEN above 48 acts as 48
    case.configure(ADAPTER_48, length=60, limit=6)
    wells = [(case.tag(), case.maker.calls(case.maker.molecule(case.maker.bases(200), 3, encode(ADAPTER_48))))
             for _ in range(2)]
    case.beats(interleave(wells))
    case.settle()

    # adapter rewrite while four wells are open
    case.configure()
    beats = [model.well_beats(tag, calls) for tag, calls in case.traffic(4, (200, 300))]
    for round_index in range(40):
        for well in beats:
            case.beat(well[round_index])
    case.idle(CONFIG_QUIET)
    case.read(model.REG_STATUS)
    case.configure(ADAPTER_REWRITE, length=44, limit=5)
    case.beats(rest_of_wells(beats, 40))
    case.beats(interleave(case.wells(1500, (200, 300), ADAPTER_REWRITE)))
    case.settle()

    # Single-subread wells emit one record per call, which with 90%
    # backpressure fills the packer queue and holds the engines' outputs.
    case.configure(length=0)
    case.beats(interleave([(case.tag(), case.maker.calls(case.maker.bases(1500))) for _ in range(8)]))
    case.settle()
    case.counters()
    case.write(model.REG_CONTROL, 1)
    case.read(model.REG_CONTROL)
    case.counters()
    case.finish()
    return case


# ============================================================================
# Limits
# ============================================================================

def exact_well(case, copies, closed=False):
    # copies joined by exact adapters, the last one closed by an adapter if asked
    bases = []
    for index, copy in enumerate(copies):
        bases += copy
        if index < len(copies) - 1 or closed:
            bases += encode(ADAPTER)
    return case.maker.calls(bases)


def dispatch(case, queues):
    # The dispatcher gives a new well to the lowest engine without an open
    # well. A lower engine whose queue has run dry is therefore given a short
    # filler well before a higher engine opens its next well.
    queues = [list(queue) for queue in queues]
    active = [[] for _ in queues]
    beats = []

    def open_next(engine):
        if queues[engine]:
            tag, calls = queues[engine].pop(0)
        else:
            tag, calls = case.traffic(1, (100, 200))[0]
        active[engine] = model.well_beats(tag, calls)[::-1]
        beats.append(active[engine].pop())

    while any(queues) or any(active):
        for engine in range(len(queues)):
            if active[engine] or not queues[engine]:
                continue
            for lower in range(engine):
                while not active[lower]:
                    open_next(lower)
            open_next(engine)
        for well in active:
            if well:
                beats.append(well.pop())
    return beats


def case_limits(seed):
    case = Case("limits", seed)
    case.ready()
    case.configure()
    maker = case.maker
    adapter = encode(ADAPTER)
    queues = [[] for _ in range(model.ENGINES)]
    placed = {}

    def add(engine, calls, check=None):
        packets, passes, stats = case.fold(calls)
        if check:
            expect(check(packets, passes, stats), "limits: well %d of engine %d is not as built"
                   % (len(queues[engine]), engine))
        tag = case.tag()
        queues[engine].append((tag, calls))
        placed[tag] = engine

    def header(packets):
        return packets[0].records[0]

    # ------------------------------------------------------------------------
    # Special wells, one of each on every engine
    # ------------------------------------------------------------------------

    for engine in range(model.ENGINES):

        # template of exactly 2,048, a missed adapter (capped at 3,072), a short open pass
        insert = maker.bases(2048)
        reverse = complement(insert)
        add(engine, exact_well(case, [insert, reverse + maker.noisy(insert), reverse[:300]]),
            lambda p, n, s: header(p) >> 52 & 0xfff == 2048 and s.get("capped_passes") == 1)

        # template of 2,049: a cut-subread well
        insert = maker.bases(2049)
        add(engine, exact_well(case, [insert, maker.noisy(complement(insert))[:1100], maker.bases(5)]),
            lambda p, n, s: s.get("cut_wells") == 1 and len(p) == 6)

        # adapter dimer: a 4-base insert, more than 255 passes, records halved
        insert = encode("CAGT")
        copies = [insert if index % 2 == 0 else complement(insert) for index in range(DIMER_PASSES + 1)]
        add(engine, exact_well(case, copies),
            lambda p, n, s: n == DIMER_PASSES and header(p) >> 64 & 0xff == 255 and s.get("halve_bases"))

        # the same insertion and deletion in every pass: both counts pass 31
        insert = encode("ACGTTGCA" * 2) + maker.bases(24) + encode("GATC") + maker.bases(28) + encode("TCAG")
        edited = insert[:30] + [1] + insert[30:50] + insert[51:]
        copies = [insert] + [edited if index % 2 == 0 else complement(edited)
                             for index in range(1, INDEL_PASSES + 1)]
        add(engine, exact_well(case, copies, closed=True),
            lambda p, n, s: s.get("halve_insertions") and s.get("halve_deletions"))

        # one deletion just before, and at, the first window boundary
        for column in (122, 124, 127, 128):
            insert = maker.bases(300)
            reverse = complement(insert)
            add(engine, exact_well(case, [insert, reverse[:column - 1] + reverse[column:], insert[:100]]))

        # a pass that begins on step 255 starts again from its origin
        insert = maker.bases(120)
        extra = [(insert[0] ^ 1)] * 15
        add(engine, exact_well(case, [insert, complement(insert) + extra, insert, complement(insert)], closed=True),
            lambda p, n, s: s.get("origin_restarts") == 1)

        # indels in runs of equal bases, on both strands
        insert = encode("AAAACCCGGGGTTTACAGGGTTTTTCAAAGC") + maker.bases(120) + encode("CCCCCAAATTTTGG")
        longer = insert[:2] + [0] + insert[2:40] + insert[41:100] + [3] + insert[100:]
        add(engine, exact_well(case, [insert, complement(longer), longer, complement(longer), longer], closed=True))

        # wells that end mid-pass, the odd pass on the last column at 126 and 180 and capped past 180
        insert = maker.bases(120)
        for length in (1, 2, 3, 30, 60, 119, 120, 126, 180, 181, 210):
            copy = complement(insert) + maker.bases(max(0, length - 120))
            add(engine, exact_well(case, [insert, maker.noisy(complement(insert)), insert, copy[:length]]),
                (lambda limit: lambda p, n, s: ("capped_passes" in s) == (limit > 180)
                 and ("open_ends_last_column" in s) == (limit in (126, 180)))(length))

        # a missed adapter between passes 2 and 3
        insert = maker.bases(300)
        copies = [maker.noisy(insert), maker.noisy(complement(insert)),
                  maker.noisy(insert) + maker.noisy(complement(insert)), maker.noisy(insert)]
        add(engine, exact_well(case, copies), lambda p, n, s: s.get("capped_passes") == 1 and n == 3)

    # Long indels in every later pass carry the path to an edge of the band,
    # where the shift order after a restart decides which cells stay in it.
    edge_maker = ReadMaker(seed + 2)
    for engine in range(model.ENGINES):
        for kind in ("insertion at the end", "insertion inside", "deletion inside"):
            insert = edge_maker.bases(300)
            copies = [insert]
            for index, spot in ((1, 60), (2, 150), (3, 240)):
                copy = list(insert if index % 2 == 0 else complement(insert))
                if kind == "insertion at the end":
                    copy += edge_maker.bases(LONG_INDEL)
                elif kind == "insertion inside":
                    copy[spot:spot] = edge_maker.bases(LONG_INDEL)
                else:
                    del copy[spot:spot + LONG_INDEL]
                copies.append(copy)
            add(engine, exact_well(case, copies))

    # a cut-subread well that ends with an adapter, so that its last subread is empty
    insert = edge_maker.bases(2100)
    add(0, exact_well(case, [insert, complement(insert)[:600]], closed=True),
        lambda p, n, s: s.get("cut_wells") == 1 and len(p) == 4)

    # One-call passes over a long template book a deletion on nearly every
    # step, so that the window distances add up past the header's 65,535.
    # A full pass comes first, because a short pass 1 would restart the fold.
    insert = edge_maker.bases(2000)
    calls = exact_well(case, [insert] + [edge_maker.bases(1) for _ in range(DELETION_PASSES)])
    first_pass = edge_maker.calls(complement(insert) + adapter)
    add(1, calls[:len(insert) + len(adapter)] + first_pass + calls[len(insert) + len(adapter):],
        lambda p, n, s: header(p) >> 72 & 0xffff == 0xffff)

    # ------------------------------------------------------------------------
    # Other wells, spread over the engines
    # ------------------------------------------------------------------------

    others = []

    # error-free wells across several windows
    for length in (400, 700):
        insert = maker.bases(length)
        others.append((exact_well(case, [insert, complement(insert), insert[:length // 2]]),
                       lambda p, n, s: header(p) >> 72 & 0xffff == 0))

    # reads that end inside an adapter copy
    for cut in (10, 30, 40, 44):
        insert = maker.bases(150)
        calls = exact_well(case, [insert, complement(insert)], closed=True)
        others.append((calls[:len(calls) - 45 + cut], None))

    # adapters with one to three indels and substitutions
    for indels in (1, 2, 3):
        insert = maker.bases(120)
        bases = []
        for index in range(6):
            bases += maker.noisy(insert if index % 2 == 0 else complement(insert))
            if index < 5:
                copy = list(adapter)
                for _ in range(indels):
                    spot = case.random.randrange(3, len(copy) - 3)
                    if case.random.random() < 0.5:
                        del copy[spot]
                    else:
                        copy.insert(spot, case.random.randrange(4))
                spot = case.random.randrange(len(copy))
                copy[spot] = (copy[spot] + 1) & 3
                bases += copy
        others.append((maker.calls(bases), lambda p, n, s: s.get("subreads") == 6))

    # reads without a template: one call, only an adapter, an adapter first
    others.append(([make_call(2, 17, 33)], None))
    others.append((maker.calls(adapter), lambda p, n, s: len(p[0].records) == 1 and header(p) >> 52 & 0xfff == 0))
    insert = maker.bases(200)
    others.append((maker.calls(adapter + insert + adapter + complement(insert)),
                   lambda p, n, s: header(p) >> 52 & 0xfff == 200))

    for index, (calls, check) in enumerate(others):
        add(index % model.ENGINES, calls, check)

    # ------------------------------------------------------------------------
    # Dispatch and placement check
    # ------------------------------------------------------------------------

    case.beats(dispatch(case, queues))
    engines = {packet.tag: packet.engine for packet in case.folder.packets}
    for tag, engine in placed.items():
        expect(engines.get(tag) == engine, "limits: well %07x is not on engine %d" % (tag, engine))

    # Short adapters with limits close to their length. Their hits are
    # decided while the first adapter call is still held back, which the
    # 45-base adapter never allows, and they cut reads into templates and
    # passes of a few calls. Two rounds of four wells, one per engine.
    case.settle()
    for adapter, limit in SHORT_ADAPTERS:
        case.configure(adapter, limit=limit)
        case.beats(interleave(case.traffic(8, (100, 200), adapter)))
        case.settle()

    wrapped_pieces(case)
    case.settle()
    short_passes(case)
    case.finish()
    return case


# A cut-subread well under a one-base adapter whose piece number wraps. The
# first subread gives pieces of 1,024, 1,024 and 1 call, and every later
# subread is a single piece of one call, then of one or two calls in turn
# from the wrap on, so that neighbouring pieces differ in size there. Beats
# of one or two calls at random, the stream ready in half the cycles, and a
# short folded well behind it on the same engine.
def wrapped_pieces(case):
    maker = case.maker
    wrap = 1 << 11
    case.configure("A", limit=0)
    bases = other_bases(case, model.MAX_TEMPLATE + 1)
    for piece in range(3, WRAP_PIECES):
        bases += [0] + other_bases(case, 1 + piece % 2 if piece >= wrap else 1)
    calls = maker.calls(bases)
    packets, _, stats = case.fold(calls, "A", limit=0)
    last = packets[-1].records[0]
    expect(stats.get("cut_wells") == 1 and len(packets) == WRAP_PIECES
           and last >> 29 & (wrap - 1) == (WRAP_PIECES - 1) % wrap,
           "%s: the long cut-subread well does not wrap its piece number" % case.name)
    tag = case.tag()
    beats = []
    position = 0
    while position < len(calls):
        part = calls[position:position + case.random.choice((1, 2))]
        beats.append(make_beat(tag, part, position == 0, position + len(part) >= len(calls)))
        position += len(part)

    strand = [case.random.choice((1, 2)) for _ in range(8)]
    behind = fold_check(case, maker.calls(strand + [0] + complement(strand) + [0] + strand),
                        lambda h, n, s: n == 2, "the well behind the cut well", "A", 0)
    case.ready(50)
    case.beats(beats)
    case.beats(model.well_beats(*behind))
    case.ready()
    on_engine_zero(case, [(tag, calls), behind], "the wrapping well and the one behind it")


# Subread lengths of three wells under a one-base adapter, drawn at random
# from templates of one to six calls and passes of one to three. Sent back
# to back, they end subreads faster than the front control retires the
# events, which six equal wells of one-call passes do not. Only the lengths
# matter, so the other bases are random.
def short_passes(case):
    maker = case.maker
    case.configure("A", limit=0)
    wells = []
    for template, passes in SHORT_PASS_WELLS:
        bases = other_bases(case, template)
        for length in passes:
            bases += [0] + other_bases(case, int(length))
        wells.append(fold_check(case, maker.calls(bases),
                                lambda h, n, s: template_length(h) == template and n == len(passes),
                                "a well of short passes", "A", 0))
    for well in wells:
        case.beats(model.well_beats(*well))
    on_engine_zero(case, wells, "the wells of short passes")


# ============================================================================
# Hazards of the folding rules
# ============================================================================

def fold_check(case, calls, condition, what, adapter=ADAPTER, limit=ADAPTER_LIMIT):
    packets, passes, stats = case.fold(calls, adapter, limit=limit)
    expect(condition(packets[0].records[0], passes, stats), "%s: %s is not as built" % (case.name, what))
    return (case.tag(), calls)


def template_length(header):
    return header >> 52 & 0xfff


# Four wells of five 2,000-base subreads, cut to one length so that they end
# on the same beat, round after round. The figure covers these alone.
def equal_ends(case):
    maker = case.maker
    adapter = encode(ADAPTER)
    wells = []
    for _ in range(EQUAL_ROUNDS):
        reads = [maker.molecule(maker.bases(EQUAL_INSERT), EQUAL_SUBREADS, adapter) for _ in range(4)]
        size = min(len(read) for read in reads)
        for read in reads:
            wells.append(fold_check(case, maker.calls(read[:size]), lambda h, n, s: n == EQUAL_SUBREADS - 1,
                                    "an equal well"))
    case.command(model.OP_MEASURE, 1)
    case.beats(interleave(wells))
    case.command(model.OP_MEASURE, 0)


# Each well runs alone and ends in an adapter, so its engine is still matching
# the adapter's last calls when the change lands, and the next well's start of
# read follows at once. The length and limit are written first.
def configuration_changes(case):
    maker = case.maker
    adapter = encode(ADAPTER)
    rewrite = encode(ADAPTER_REWRITE)
    first = maker.calls(maker.molecule(maker.bases(400), 4, adapter) + adapter + maker.bases(3))
    case.beats(model.well_beats(case.tag(), first))
    case.write(model.REG_ENGINE_CFG, 44 | 5 << 8)
    case.configure(ADAPTER_REWRITE, length=44, limit=5)
    second = maker.calls(maker.molecule(maker.bases(300), 4, rewrite) + rewrite + maker.bases(3))
    case.beats(model.well_beats(case.tag(), second))
    case.command(model.OP_AXI_RESET, 4)
    third = maker.calls(maker.molecule(maker.bases(300), 3, rewrite))
    case.beats(model.well_beats(case.tag(), third))
    case.configure()


def missed_first_adapters(case):
    maker = case.maker
    noisy = maker.noisy
    missed = encode(ADAPTER_MISSED)
    forward = maker.bases(MISSED_INSERT)
    reverse = complement(forward)
    wells = []

    # double template, restart from the third subread
    wells.append(fold_check(case, exact_well(case, [noisy(forward) + missed + noisy(reverse), noisy(forward),
                                                    noisy(reverse), noisy(forward), noisy(reverse),
                                                    noisy(forward)[:500]]),
                            lambda h, n, s: s.get("restarts") == 1 and n == 3, "a restart"))

    # the short pass 1 ends the read, so nothing is left to fold
    wells.append(fold_check(case, exact_well(case, [noisy(forward) + missed + noisy(reverse), noisy(forward)],
                                             closed=True),
                            lambda h, n, s: s.get("restarts") == 1 and template_length(h) == 0,
                            "a restart without a template"))

    # two missed first adapters in turn
    wells.append(fold_check(case, exact_well(case, [noisy(forward) + missed + noisy(reverse), noisy(forward),
                                                    noisy(reverse) + missed + noisy(forward), noisy(reverse),
                                                    noisy(forward), noisy(reverse), noisy(forward)]),
                            lambda h, n, s: s.get("restarts") == 2 and n == 2, "a second restart"))

    # a new template past 2,048 calls keeps its first 2,048
    wells.append(fold_check(case, exact_well(case, [noisy(forward) + missed + noisy(reverse), noisy(forward),
                                                    reverse + missed + forward + missed + reverse,
                                                    forward + missed + reverse, forward]),
                            lambda h, n, s: s.get("restarts") == 1 and template_length(h) == 2048 and n == 2,
                            "a restart on a long subread"))

    # pass 1 just under and at two thirds of a 600-call template
    short = maker.bases(400)
    template = short + missed + complement(short)[:155]
    for size, restarts in ((399, 1), (400, None)):
        wells.append(fold_check(case, exact_well(case, [template, complement(short)[:size], short,
                                                        complement(short), short]),
                                (lambda count: lambda h, n, s: s.get("restarts") == count)(restarts),
                                "pass 1 of %d calls" % size))

    # a short pass 1 that the read ends is folded as it is
    wells.append(fold_check(case, exact_well(case, [noisy(forward) + missed + noisy(reverse),
                                                    noisy(forward)[:600]]),
                            lambda h, n, s: "restarts" not in s and template_length(h) > 1600 and n == 1,
                            "an open pass 1"))

    # The read ends inside pass 1's adapter.
    adapter = encode(ADAPTER)
    for kept in (42, 44):
        bases = noisy(forward) + missed + noisy(reverse) + adapter + noisy(forward) + adapter[:kept]
        wells.append(fold_check(case, maker.calls(bases),
                                lambda h, n, s: s.get("restarts") == 1 and template_length(h) == 0,
                                "a restart at the end of the read"))
    case.beats(interleave(wells))

    # A one-base adapter as the read's last call closes a short pass 1, so
    # that the hit, the restart and the end of the well are decided at once.
    case.configure("A", limit=0)
    template = [case.random.randrange(1, 4) for _ in range(200)]
    short = [case.random.randrange(1, 4) for _ in range(50)]
    well = fold_check(case, maker.calls(template + [0] + short + [0]),
                      lambda h, n, s: s.get("restarts") == 1 and template_length(h) == 0,
                      "a restart on the last call", "A", 0)
    case.beats(model.well_beats(*well))


def missed_adapters(case):
    maker = case.maker
    noisy = maker.noisy
    missed = encode(ADAPTER_MISSED)
    forward = maker.bases(CAPPED_TEMPLATE)
    reverse = complement(forward)
    triple = reverse + missed + forward + missed + reverse
    quadruple = triple + missed + forward
    wells = []
    for merged, strands in ((triple, 3), (quadruple, 4), (triple[:1068], 3), (triple[:1067], 2), (triple[:601], 2)):
        later = [noisy(forward) if (1 + strands + index) % 2 == 0 else noisy(reverse) for index in range(3)]
        wells.append(fold_check(case, exact_well(case, [forward, merged] + later),
                                lambda h, n, s: s.get("capped_passes") == 1 and n == 4, "a capped pass"))
    case.beats(interleave(wells))


# Each pass takes a few steps of the band but a full adapter of calls, first
# on all four engines at once, then beside three ordinary wells.
def short_inserts(case):
    maker = case.maker
    adapter = encode(ADAPTER)
    wells = [(case.tag(), maker.calls(maker.molecule(maker.bases(size), passes, adapter)))
             for size, passes in TINY_INSERTS]
    case.beats(interleave(wells))
    wells = [(case.tag(), maker.calls(maker.molecule(maker.bases(10), 60, adapter)))]
    wells += case.traffic(3, (400, 400), subreads=(4, 6))
    case.beats(interleave(wells))


# A noisy pass end and a clean pass share a window: the window's distance
# is the sum of both segments' end scores, not the pick's alone.
def shared_windows(case):
    maker = case.maker
    forward = maker.bases(400)
    reverse = complement(forward)
    noisy_end = list(reverse)
    for index in range(200, 400, 3):
        noisy_end[index] ^= 1
    wells = [fold_check(case, exact_well(case, [forward, reverse, forward, noisy_end, forward, reverse]),
                        lambda h, n, s: h >> 72 & 0xffff >= 60 and n == 5, "a noisy pass end")]
    case.beats(interleave(wells))


# Positions (last two, next) where a segment books its last two cells one
# step apart, the second moving into its pass's origin, and the next
# segment of the window books its start cell; also the final records
def far_joins(calls, distance=0):
    walks = []
    finals = []
    walk = model.walk
    consensus = model.consensus_records

    def logged_consensus(records):
        finals.append([list(record) for record in records])
        return consensus(records)

    def logged_walk(band, history, seed, start, records, stats, booking=True):
        row, column = start
        moves = []
        while row + column > seed[0]:
            move = band.pointer(row, column, history)
            position = None
            if booking and 1 <= column <= band.m and (move != model.UP or column < band.m):
                position = band.m - column if band.odd else column - 1
                if move == model.UP and band.odd:
                    position -= 1
            moves.append((row + column, position))
            if move == model.DIAGONAL:
                row, column = row - 1, column - 1
            elif move == model.UP:
                row -= 1
            else:
                column -= 1
        walks.append((stats.get("windows", 0), (row, column), moves))
        return walk(band, history, seed, start, records, stats, booking)

    model.walk = logged_walk
    model.consensus_records = logged_consensus
    try:
        config = model.WellConfig(adapter_word(ADAPTER), len(ADAPTER), ADAPTER_LIMIT, distance)
        model.fold_well(0, calls, config, BAND_WIDTH, {})
    finally:
        model.walk = walk
        model.consensus_records = consensus

    joins = []
    for (window, end, moves), (next_window, _, next_moves) in zip(walks, walks[1:]):
        if window != next_window or end != (0, 0) or len(moves) < 2 or not next_moves:
            continue
        (first_step, first), (last_step, last) = moves[-2:]
        if first is not None and last is not None and first_step == last_step + 1 and next_moves[0][1] is not None:
            joins.append((first, last, next_moves[0][1]))
    return joins, finals[0]


# Pass 1 doubles every other base, so it is capped and counts two strands,
# and pass 2 runs on its strand. Pass 2 lacks its first two bases, so its
# walk ends with two deletions at positions m-2 and m-1, and pass 1's end
# books position 0 two cycles later. With m = 8k + 3 the words of positions
# m-2 and 0 share a record bank, so the word of m-2 retires into the
# write-back buffer and the word of m-1 retires straight to its bank in the
# next cycle. Pass 3 drops the same two bases, so the deletion flag of
# position m-2 rests on pass 2's deletion.
def capped_far_wells(case, distance=0):
    maker = case.maker
    wells = []
    for length in FAR_TEMPLATES:
        forward = maker.bases(length)
        reverse = complement(forward)
        extra = 3 * length // 2 - length
        doubled = []
        for index, base in enumerate(reverse):
            doubled.append(base)
            if index % 2 == 0 and len(doubled) - index - 1 < extra:
                doubled.append(base)
        capped = doubled + maker.bases(CAPPED_TAIL)
        calls = exact_well(case, [forward, capped, reverse[2:], forward[:-2]], closed=True)
        joins, records = far_joins(calls, distance)
        expect((length - 2, length - 1, 0) in joins,
               "%s: pass 2 of a %d-base template does not meet pass 1's end in one window" % (case.name, length))
        total = sum(records[length - 2][:4])
        deletions = records[length - 2][model.DELETIONS]
        expect(2 * (deletions - 1) <= total < 2 * deletions,
               "%s: one deletion less at position %d keeps its flag" % (case.name, length - 2))
        wells.append((case.tag(), calls))
    return wells


def capped_far_ends(case):
    case.configure()
    case.beats(interleave(capped_far_wells(case)))


# A template-only well whose read ends on an exact adapter, so that its last
# subread is empty, opened while its engine still finishes a plain well and
# followed at once by a circular read. The circular read's first calls then
# reach the pass buffer before the template-only well is finished.
def adapter_ended_templates(case):
    maker = case.maker
    adapter = ADAPTER[:ENDING_ADAPTER]
    pattern = encode(adapter)
    case.configure(adapter, limit=ENDING_LIMIT)
    wells = []
    for before, template, insert in ENDING_WELLS:
        plain = maker.calls(maker.bases(before))
        ended = maker.calls(maker.bases(template) + pattern)
        circular = maker.calls(maker.molecule(maker.bases(insert), 5, pattern, noisy=False))
        triple = [fold_check(case, plain, lambda h, n, s: s.get("subreads") == 1 and template_length(h) == before,
                             "a plain well", adapter, ENDING_LIMIT),
                  fold_check(case, ended, lambda h, n, s: s.get("subreads") == 1 and template_length(h) == template,
                             "a template-only well that ends on an adapter", adapter, ENDING_LIMIT),
                  fold_check(case, circular, lambda h, n, s: n == 4 and template_length(h) == insert,
                             "a circular read", adapter, ENDING_LIMIT)]
        for well in triple:
            case.beats(model.well_beats(*well))
        wells += triple
    on_engine_zero(case, wells, "the adapter-ended wells")


HAZARDS = (equal_ends, configuration_changes, short_inserts, shared_windows, missed_adapters,
           missed_first_adapters, capped_far_ends, adapter_ended_templates)


def case_hazards(seed):
    case = Case("hazards", seed)
    case.ready()
    case.configure()
    for part in HAZARDS:
        part(case)
    case.finish()
    return case


# ============================================================================
# Main
# ============================================================================

CASES = {
    "workload":     (case_workload, 101),
    "inserts400":   (lambda seed: case_inserts("inserts400", 400, INSERTS400_CALLS, seed), 202),
    "inserts2000":  (lambda seed: case_inserts("inserts2000", 2000, INSERTS2000_CALLS, seed), 303),
    "errors":       (case_errors, 404),
    "core_reset":   (case_core_reset, 505),
    "axi_reset":    (case_axi_reset, 606),
    "resets":       (case_resets, 707),
    "limits":       (case_limits, 808),
    "registers":    (case_registers, 909),
    "trace":        (case_trace, 1010),
    "drain":        (case_drain, 101),
    "hazards":      (case_hazards, 1111),
}


def build(name, directory):
    function, seed = CASES[name]
    return function(seed).save(directory)


README = """\
Test cases
==========

The cases in this directory are generated by ``model/make_cases.py`` from
fixed seeds, with the reference model ``model/ccs_model.py`` giving every
expected packet and register value. Do not edit them by hand. They are
rebuilt with ``make cases`` and hold for a band width of {width} cells.

The following table gives the size of each case. The tail is the share
of the calls that arrive after the last beat with four wells open, given
for the sustained cases (Verification of the read folder, section 1.2).

================ ======== ====== ======== ========= ======== ========
Case             Commands Calls  Wells    Packets   Records  Tail (%)
================ ======== ====== ======== ========= ======== ========
{rows}
================ ======== ====== ======== ========= ======== ========

Packets marked optional belong to wells in flight at a core reset.

The other folders are bad inputs of the project's own checks of the
layout. They are written by hand, not by the generator, and each check
must fail on its own folder because of that fault (``make checks-bad``,
and ``make check-floorplan-bad`` for ``floorplan_bad``). The following
table lists them.

==================== ==================== ==================================================
Folder               Check                Fault
==================== ==================== ==================================================
{bad_rows}
==================== ==================== ==================================================
"""

# Bad inputs of the layout checks, written by hand and kept beside the cases
BAD_INPUTS = (
    ("floorplan_bad",      "Floorplan, scan",  "Partition settings with routes above M6, short chains and a wide "
                                               "hold strip"),
    ("scan_broken",        "Scan shift",       "Partition chain 1 cut 900 registers from its end"),
    ("scan_unparsed",      "Scan shift",       "Chain report length with a thousands separator"),
    ("scan_crossed",       "Scan shift, top",  "Scan inputs of chains 6 and 7 crossed"),
    ("flat_unlinked",      "Flat timing",      "Partition netlist under another module name"),
    ("flat_partial_spef",  "Flat timing",      "Partition SPEF without its first hundred nets"),
    ("flat_unparsed_spef", "Flat timing",      "Partition SPEF with a capacitance that does not parse in every net"),
    ("flat_hold_budget",   "Flat timing, FF",  "Partition hold budget of the beat data inputs at 500 ps, above any "
                                               "arrival that the top gives"),
    ("flat_budget",        "Flat timing, SS",  "Partition setup budget of the record outputs at 300 ps, below what "
                                               "the top uses at rec_data"),
    ("flat_budget_unparsed", "Flat timing, SS", "Partition setup budget of the beat inputs written as 620.5, a form "
                                                "the check does not read"),
    ("flat_slew",          "Flat timing, SS",  "Top slew limit of 40 ps, which many pins exceed"),
    ("targets_bad",        "Targets, top",     "Wide channel, a trace bit around the stations and an SLVT-heavy top"),
    ("targets_unparsed",   "Targets, top",     "Top SPEF that does not parse"),
    ("targets_trace",      "Targets, top",     "Trace bit 40 past station 1 and bit 197 through three stages"),
    ("ir_bad",             "Drop, top",        "Top grid without u_eng2's VSS joins, and a VSS source list that is empty"),
)


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases")
    parser.add_argument("--output", default="tests/cases")
    parser.add_argument("--only", nargs="*", choices=sorted(CASES))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    # every folder is a case or a listed bad input
    if not arguments.only and os.path.isdir(arguments.output):
        folders = {entry.name for entry in os.scandir(arguments.output) if entry.is_dir()}
        unlisted = folders - set(CASES) - {name for name, _, _ in BAD_INPUTS}
        expect(not unlisted, "%s holds folders that the README does not list: %s"
               % (arguments.output, " ".join(sorted(unlisted))))

    names = arguments.only or list(CASES)
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(build, names, [arguments.output] * len(names)))

    for result in results:
        print("%-12s %6d commands %7d calls %4d wells %4d packets (%d optional) %7d records  %6.1f s"
              % (result["name"], result["commands"], result["calls"], result["wells"], result["packets"],
                 result["optional"], result["records"], result["seconds"]))
        if result["tail"] is not None:
            print("             %.2f%% of the calls after the last beat with four wells open" % (100 * result["tail"]))
        print("             " + " ".join("%s=%d" % item for item in sorted(result["stats"].items())))

    if not arguments.only:
        rows = []
        for result in results:
            packets = "%d" % result["packets"]
            if result["optional"]:
                packets += " (%d)" % result["optional"]
            tail = "-" if result["tail"] is None else "%.1f" % (100 * result["tail"])
            rows.append("%-16s %8d %6d %8d %-9s %8d %8s" % (result["name"], result["commands"], result["calls"],
                                                            result["wells"], packets, result["records"], tail))
        with open(os.path.join(arguments.output, "README.rst"), "w") as handle:
            bad_rows = []
            for name, check, fault in BAD_INPUTS:
                for line in textwrap.wrap(fault, 50):
                    bad_rows.append(("%-20s %-20s %s" % (name, check, line)).rstrip())
                    name = check = ""
            handle.write(README.format(width=BAND_WIDTH, rows="\n".join(rows), bad_rows="\n".join(bad_rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
