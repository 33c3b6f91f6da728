#!/usr/bin/env python3
# ============================================================================
# ccs_model.py: bit-exact reference model of the read folder
# ============================================================================

import argparse
import sys

# ============================================================================
# Constants
# ============================================================================

INF             = 511
WINDOW_STEPS    = 256
MAX_TEMPLATE    = 2048
PIECE_CALLS     = 1024
MAX_ADAPTER     = 48
ENGINES         = 4
DEFAULT_WIDTH   = 64
SLOTS           = 4
SLOT_BITS       = 25
SETTLE_CYCLES   = 256
LATCH_BEATS     = 8

# traceback pointers
NONE            = 0
DIAGONAL        = 1
UP              = 2
LEFT            = 3

# record fields
COUNT_A         = 0
INSERTIONS      = 4
DELETIONS       = 5
PULSE_SUM       = 6
IPD_SUM         = 7

# record types
TYPE_CONSENSUS  = 0x1
TYPE_CALLS      = 0x2
TYPE_HEADER     = 0xa

# registers
REG_ID          = 0x000
REG_CONTROL     = 0x004
REG_STATUS      = 0x008
REG_ENGINE_CFG  = 0x00c
REG_ADAPTER0    = 0x010
REG_ADAPTER1    = 0x014
REG_ADAPTER2    = 0x018
REG_ERR_FIFTH   = 0x020
REG_ERR_REPEAT  = 0x024
REG_ERR_NOTOPEN = 0x028
REG_ENGINE_BASE = 0x100

ID_VALUE        = 0x43435301

# stimulus operations
OP_END          = 0x00
OP_BEAT         = 0x01
OP_IDLE         = 0x02
OP_WRITE        = 0x03
OP_READ         = 0x04
OP_CORE_RESET   = 0x05
OP_AXI_RESET    = 0x06
OP_DRAIN        = 0x07
OP_READY        = 0x08
OP_BOTH_RESET   = 0x09
OP_READ_RESET   = 0x0a
OP_RANDOM       = 0x0b
OP_MEASURE      = 0x0c

MASK32          = 0xffffffff


class ModelError(Exception):
    pass


def tally(stats, key, amount=1):
    if stats is not None:
        stats[key] = stats.get(key, 0) + amount


# ============================================================================
# Calls and beats
# ============================================================================

def make_call(base, pulse_width, ipd):
    return base | pulse_width << 2 | ipd << 9


def call_fields(call):
    return call & 3, call >> 2 & 0x7f, call >> 9 & 0xff


def make_beat(tag, calls, start=False, end=False):
    if not 1 <= len(calls) <= 2:
        raise ModelError("a beat carries one or two calls")
    data = calls[0]
    if len(calls) == 2:
        data |= calls[1] << 17 | 1 << 34
    return data | int(start) << 35 | int(end) << 36 | tag << 37


def well_beats(tag, calls):
    beats = []
    for start in range(0, len(calls), 2):
        beats.append(make_beat(tag, calls[start:start + 2], start == 0, start + 2 >= len(calls)))
    return beats


def beat_fields(data):
    calls = [data & 0x1ffff]
    if data >> 34 & 1:
        calls.append(data >> 17 & 0x1ffff)
    return data >> 37 & 0x7ffffff, calls, bool(data >> 35 & 1), bool(data >> 36 & 1)


# ============================================================================
# Adapter matcher
# ============================================================================

def adapter_distances(bases, pattern):
    # Myers' bit-parallel column, with a free start in the read
    length = len(pattern)
    mask = (1 << length) - 1
    high = 1 << (length - 1)
    match = [0, 0, 0, 0]
    for index, base in enumerate(pattern):
        match[base] |= 1 << index

    plus, minus, score = mask, 0, length
    distances = []
    for base in bases:
        equal = match[base]
        vertical = equal | minus
        horizontal = (((equal & plus) + plus) ^ plus) | equal
        horizontal_plus = minus | (~(horizontal | plus) & mask)
        horizontal_minus = plus & horizontal
        if horizontal_plus & high:
            score += 1
        elif horizontal_minus & high:
            score -= 1
        horizontal_plus = (horizontal_plus << 1) & mask
        horizontal_minus = (horizontal_minus << 1) & mask
        plus = horizontal_minus | (~(vertical | horizontal_plus) & mask)
        minus = horizontal_plus & vertical
        distances.append(score)
    return distances


def adapter_hits(distances, length, limit):
    hits = []
    count = len(distances)
    position = 0
    while position < count:
        if distances[position] <= limit:
            last = min(position + limit, count - 1)
            hit = min(range(position, last + 1), key=distances.__getitem__)
            hits.append(hit)
            position = max(hit + length, position + limit) + 1
        else:
            position += 1
    return hits


def cut_subreads(calls, hits, length):
    subreads = []
    start = 0
    for hit in hits:
        subreads.append((calls[start:max(start, hit - length + 1)], True))
        start = hit + 1
    subreads.append((calls[start:], False))
    return [(part, closed) for part, closed in subreads if part]


# ============================================================================
# Records
# ============================================================================

def initial_record(call):
    base, pulse_width, ipd = call_fields(call)
    record = [0, 0, 0, 0, 0, 0, pulse_width, ipd]
    record[base] = 1
    return record


def book(record, move, call=0, odd=False, stats=None):
    if move == DIAGONAL:
        if record[0] + record[1] + record[2] + record[3] >= 63:
            halve(record, stats, "halve_bases")
        base, pulse_width, ipd = call_fields(call)
        record[3 - base if odd else base] += 1
        record[PULSE_SUM] += pulse_width
        record[IPD_SUM] += ipd
        if record[PULSE_SUM] >= 1 << 13 or record[IPD_SUM] >= 1 << 14:
            raise ModelError("a kinetic sum overflows its field")
    elif move == UP:
        if record[INSERTIONS] >= 31:
            halve(record, stats, "halve_insertions")
        record[INSERTIONS] += 1
    elif move == LEFT:
        if record[DELETIONS] >= 31:
            halve(record, stats, "halve_deletions")
        record[DELETIONS] += 1
    else:
        raise ModelError("booking without a move")


def halve(record, stats, cause):
    for field in range(PULSE_SUM):
        record[field] = (record[field] + 1) >> 1
    record[PULSE_SUM] >>= 1
    record[IPD_SUM] >>= 1
    tally(stats, cause)


def consensus_slot(record):
    counts = record[0:4]
    total = sum(counts)
    largest = max(counts)
    base = counts.index(largest)
    quality = max(0, 2 * largest - total)
    mean_pulse = record[PULSE_SUM] // total if total else 0
    mean_ipd = record[IPD_SUM] // total if total else 0
    if mean_pulse > 0x7f or mean_ipd > 0xff:
        raise ModelError("a mean kinetic value overflows its field")
    insertion = int(2 * record[INSERTIONS] > total)
    deletion = int(2 * record[DELETIONS] > total)
    return base | quality << 2 | mean_pulse << 8 | mean_ipd << 15 | insertion << 23 | deletion << 24


def consensus_records(records):
    words = []
    for first in range(0, len(records), SLOTS):
        group = records[first:first + SLOTS]
        word = first << 100 | len(group) << 112 | TYPE_CONSENSUS << 124
        for slot, record in enumerate(group):
            word |= consensus_slot(record) << (SLOT_BITS * slot)
        words.append(word)
    return words


def header_record(tag, cut, last, piece, records, length, passes, distance):
    if records >= 1 << 12 or length >= 1 << 12:
        raise ModelError("a header field overflows")
    return (tag | int(cut) << 27 | int(last) << 28 | (piece & 0x7ff) << 29 | records << 40
            | length << 52 | min(passes, 255) << 64 | min(distance, 65535) << 72
            | TYPE_HEADER << 124)


def call_record(calls):
    word = 0
    for slot, call in enumerate(calls):
        word |= call << (17 * slot)
    return word | len(calls) << 68 | TYPE_CALLS << 124


# ============================================================================
# Band
# ============================================================================

class PassBand:
    def __init__(self, calls, template, odd, closed, width, stats):
        self.calls = calls
        self.odd = odd
        self.closed = closed
        self.width = width
        self.stats = stats
        self.n = len(calls)
        self.m = len(template)

        if odd:
            self.columns = [3 - template[self.m - j] for j in range(1, self.m + 1)]
        else:
            self.columns = list(template)

        # sentinels 4 and 5 never match
        pad = width + 2
        self.pad = pad
        self.read_line = [4] * (pad + 1) + [call & 3 for call in calls] + [4] * pad
        self.column_line = [5] * pad + self.columns[::-1] + [5] * (pad + 1)

        self.restart(0, -(width - 1), width - 1)

    def restart(self, diagonal, top, cell):
        scores = [INF] * self.width
        scores[cell] = 0
        self.diagonal = diagonal
        self.top = top
        self.scores = scores
        self.previous_top = top
        self.previous_scores = [INF] * self.width
        self.step_count = 0
        self.seed = (diagonal, top + cell, diagonal - top - cell)
        self.history = {diagonal: (top, scores), diagonal - 1: (top, self.previous_scores)}

    def step(self):
        width = self.width
        scores = self.scores
        top = self.top
        diagonal = self.diagonal
        n, m = self.n, self.m
        stats = self.stats

        # shift decision
        upper, lower = scores[0], scores[width - 1]
        if lower < upper:
            down = True
        elif upper < lower:
            down = False
        else:
            down = self.step_count & 1 == 1
            tally(stats, "tie_shifts")
        down_allowed = top + 1 <= n
        right_allowed = diagonal + 1 - top - (width - 1) <= m
        if down and not down_allowed:
            down = False
            tally(stats, "forced_shifts")
        elif not down and not right_allowed:
            down = True
            tally(stats, "forced_shifts")
        if not (down_allowed if down else right_allowed):
            raise ModelError("band has no legal shift")

        # cell update
        new_top = top + 1 if down else top
        new_diagonal = diagonal + 1
        padded = [INF] + scores + [INF]
        padded_previous = [INF] + self.previous_scores + [INF]
        shift = new_top - top
        up = padded[shift:shift + width]
        left = padded[shift + 1:shift + 1 + width]
        offset = new_top - self.previous_top
        diagonal_source = padded_previous[offset:offset + width]
        read_start = self.pad + new_top
        reads = self.read_line[read_start:read_start + width]
        column_start = self.pad + m - new_diagonal + new_top
        columns = self.column_line[column_start:column_start + width]
        new = [min(source + (read != column), min(above, beside) + 1, INF)
               for source, read, column, above, beside
               in zip(diagonal_source, reads, columns, up, left)]

        # invalid cells
        low = max(0, -new_top, new_diagonal - new_top - m)
        high = min(width - 1, n - new_top, new_diagonal - new_top)
        if low > 0:
            new[:low] = [INF] * low
        if high < width - 1:
            new[high + 1:] = [INF] * (width - 1 - high)

        self.previous_top, self.previous_scores = top, scores
        self.top, self.scores, self.diagonal = new_top, new, new_diagonal
        self.step_count += 1
        self.history[new_diagonal] = (new_top, new)

        # pass end
        cell = n - new_top
        inside = 0 <= cell < width
        if self.closed:
            if new_diagonal == n + m:
                if not inside or new[cell] >= INF:
                    raise ModelError("closed pass end left the band")
                return (n, m, new[cell])
            return None
        if inside:
            score = new[cell]
            if score < INF and score <= min(new) and score <= min(scores):
                tally(stats, "open_ends_lowest")
                return (n, new_diagonal - n, score)
        if new_diagonal == n + m:
            if not inside or new[cell] >= INF:
                raise ModelError("open pass end left the band")
            tally(stats, "open_ends_last_column")
            return (n, m, new[cell])
        return None

    def pointer(self, row, column, history):
        # Pointers are not stored. They are recomputed from the stored scores
        # with the band's tie order, which gives the same pointer.
        width = self.width
        diagonal = row + column
        top, scores = history[diagonal]
        score = scores[row - top]
        if score >= INF:
            return NONE
        top_one, scores_one = history[diagonal - 1]
        top_two, scores_two = history[diagonal - 2]

        candidate_diagonal = INF
        cell = row - 1 - top_two
        if row >= 1 and column >= 1 and 0 <= cell < width:
            mismatch = (self.calls[row - 1] & 3) != self.columns[column - 1]
            candidate_diagonal = min(scores_two[cell] + mismatch, INF)
        cell = row - 1 - top_one
        candidate_up = min(scores_one[cell] + 1, INF) if 0 <= cell < width else INF
        cell = row - top_one
        candidate_left = min(scores_one[cell] + 1, INF) if 0 <= cell < width else INF

        if min(candidate_diagonal, candidate_up, candidate_left) != score:
            raise ModelError("stored score does not match its sources")
        if self.odd:
            order = ((candidate_diagonal, DIAGONAL), (candidate_up, UP), (candidate_left, LEFT))
        else:
            order = ((candidate_up, UP), (candidate_left, LEFT), (candidate_diagonal, DIAGONAL))
        for candidate, move in order:
            if candidate == score:
                return move


# ============================================================================
# Windows and walker
# ============================================================================

def walk(band, history, seed, start, records, stats, booking=True):
    row, column = start
    m = band.m
    seed_diagonal = seed[0]
    while row + column > seed_diagonal:
        move = band.pointer(row, column, history)
        if move == NONE:
            raise ModelError("walk reached an unreachable cell")
        if booking and 1 <= column <= m:
            position = m - column if band.odd else column - 1
            if move == DIAGONAL:
                book(records[position], DIAGONAL, band.calls[row - 1], band.odd, stats)
            elif move == LEFT:
                book(records[position], LEFT, stats=stats)
            elif column <= m - 1:
                book(records[position - 1 if band.odd else position], UP, stats=stats)
        if move == DIAGONAL:
            row, column = row - 1, column - 1
        elif move == UP:
            row -= 1
        else:
            column -= 1
    if (row + column, row, column) != seed:
        raise ModelError("walk missed its seed")


def fold_passes(template_calls, passes, width=DEFAULT_WIDTH, stats=None, limit=0):
    # passes: (calls, odd, closed) in read order; a segment that scores
    # above a nonzero limit books nothing (the late change)
    if stats is None:
        stats = {}
    records = [initial_record(call) for call in template_calls]
    template = [call & 3 for call in template_calls]
    if not passes:
        return records, 0

    index = 0
    calls, odd, closed = passes[0]
    band = PassBand(calls, template, odd, closed, width, stats)
    total = 0
    finished = False
    while not finished:
        segments = []
        steps_in_window = 0
        distance = 0
        last_step_ended = False

        # band steps
        for _ in range(WINDOW_STEPS):
            end = band.step()
            steps_in_window += 1
            last_step_ended = end is not None
            if end is None:
                continue
            segments.append((band, band.history, band.seed, (end[0], end[1]), end[2]))
            distance += end[2]
            if index == len(passes) - 1:
                finished = True
                break
            index += 1
            calls, odd, closed = passes[index]
            band = PassBand(calls, template, odd, closed, width, stats)
            steps_in_window = 0

        # pick over the last two steps
        pick = None
        restart_origin = not finished and not last_step_ended and steps_in_window == 1
        if not finished and not last_step_ended and not restart_origin:
            best = INF
            for back in range(min(2, steps_in_window)):
                diagonal = band.diagonal - back
                top, scores = band.history[diagonal]
                for cell in range(width):
                    if scores[cell] < best:
                        best = scores[cell]
                        pick = (diagonal, top, cell)
            if pick is None:
                raise ModelError("window has no finite cell to pick")
            distance += best
            tally(stats, "picks_late" if pick[0] == band.diagonal else "picks_early")

        # walks, latest segment first
        if pick is not None:
            diagonal, top, cell = pick
            segments.append((band, band.history, band.seed, (top + cell, diagonal - top - cell), best))
        for segment_band, history, seed, end, score in reversed(segments):
            booking = limit == 0 or score <= limit
            if not booking:
                tally(stats, "segments_dropped")
            walk(segment_band, history, seed, end, records, stats, booking)

        if pick is not None:
            band.restart(*pick)
        if restart_origin:
            band.restart(0, -(width - 1), width - 1)
            tally(stats, "origin_restarts")
        tally(stats, "windows")
        total += distance
    return records, total


# ============================================================================
# Wells
# ============================================================================

class WellConfig:
    def __init__(self, adapter=0, adapter_len=0, adapter_limit=0, distance_limit=0):
        self.adapter = adapter
        self.adapter_len = adapter_len
        self.adapter_limit = adapter_limit
        self.distance_limit = distance_limit

    @property
    def length(self):
        return min(self.adapter_len, MAX_ADAPTER)

    @property
    def pattern(self):
        return [self.adapter >> (2 * base) & 3 for base in range(self.length)]


class Packet:
    def __init__(self, tag, piece, records, engine=None):
        self.tag = tag
        self.piece = piece
        self.records = records
        self.engine = engine
        self.optional = False


def split_read(calls, config):
    length = config.length
    if length == 0:
        return cut_subreads(calls, [], 0)
    distances = adapter_distances([call & 3 for call in calls], config.pattern)
    hits = adapter_hits(distances, length, config.adapter_limit)
    return cut_subreads(calls, hits, length)


def restart_point(subreads, stats=None):
    # A closed pass 1 shorter than two thirds of its template drops both, and
    # the next subread becomes the template. This can happen again.
    start = 0
    if len(subreads[0][0]) > MAX_TEMPLATE:
        return start
    while start + 1 < len(subreads):
        m = len(subreads[start][0]) if start == 0 else min(len(subreads[start][0]), MAX_TEMPLATE)
        part, closed = subreads[start + 1]
        if not closed or len(part) >= 2 * m // 3:
            break
        start += 2
        tally(stats, "restarts")
    return start


def strand_advance(n, m, length):
    # nearest whole number of inserts in a capped pass, halves up, at least 2
    span = m + length
    return max(2, (2 * n + 2 * length + span) // (2 * span))


def fold_well(tag, calls, config, width=DEFAULT_WIDTH, stats=None):
    if stats is None:
        stats = {}
    subreads = split_read(calls, config)
    if subreads:
        tally(stats, "subreads", len(subreads))
        start = restart_point(subreads, stats)
        if start > 0:
            subreads = [(subreads[start][0][:MAX_TEMPLATE], subreads[start][1])] + subreads[start + 1:] \
                if start < len(subreads) else []
    if not subreads:
        tally(stats, "empty_wells")
        return [Packet(tag, 0, [header_record(tag, 0, 1, 0, 0, 0, 0, 0)])], 0
    template = subreads[0][0]
    m = len(template)

    # cut-subread well
    if m > MAX_TEMPLATE:
        tally(stats, "cut_wells")
        pieces = []
        for index, (part, _) in enumerate(subreads):
            for start in range(0, len(part), PIECE_CALLS):
                pieces.append((min(index, 255), part[start:start + PIECE_CALLS]))
        packets = []
        for number, (index, part) in enumerate(pieces):
            records = [call_record(part[start:start + 4]) for start in range(0, len(part), 4)]
            header = header_record(tag, 1, number == len(pieces) - 1, number,
                                   len(records), len(part), index, 0)
            packets.append(Packet(tag, number, [header] + records))
        return packets, 0

    # passes and strands
    cap = 3 * m // 2
    passes = []
    number = 1
    for part, closed in subreads[1:]:
        odd = number & 1 == 1
        if len(part) > cap:
            passes.append((part[:cap], odd, True))
            number += strand_advance(len(part), m, config.length)
            tally(stats, "capped_passes")
        else:
            passes.append((part, odd, closed))
            number += 1
            if not closed:
                tally(stats, "open_passes")
    tally(stats, "passes", len(passes))

    records, distance = fold_passes(template, passes, width, stats, config.distance_limit)
    body = consensus_records(records)
    header = header_record(tag, 0, 1, 0, len(body), m, len(passes), distance)
    return [Packet(tag, 0, [header] + body)], len(passes)


# ============================================================================
# Read folder
# ============================================================================

class OpenWell:
    def __init__(self, engine, config):
        self.engine = engine
        self.config = config
        self.calls = []


class Folder:
    def __init__(self, width=DEFAULT_WIDTH, late_change=False):
        self.width = width
        self.config_bits = 0xffff0f3f if late_change else 0x0f3f
        self.stats = {}
        self.packets = []
        self.drained = 0
        self.used_tags = set()
        self.axi_reset()
        self.core_reset()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def axi_reset(self):
        self.engine_cfg = 0
        self.adapter = [0, 0, 0]

    def core_reset(self):
        for packet in self.packets[self.drained:]:
            packet.optional = True
        self.drained = len(self.packets)
        self.open = {}
        self.unknown = False
        self.idle_cycles = SETTLE_CYCLES
        self.beats_since_start = LATCH_BEATS
        self.clear_counters()

    def clear_counters(self):
        self.errors = {REG_ERR_FIFTH: 0, REG_ERR_REPEAT: 0, REG_ERR_NOTOPEN: 0}
        self.engine_calls = [0] * ENGINES
        self.engine_passes = [0] * ENGINES
        self.engine_wells = [0] * ENGINES

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------

    def config(self):
        adapter = self.adapter[0] | self.adapter[1] << 32 | self.adapter[2] << 64
        return WellConfig(adapter, self.engine_cfg & 0x3f, self.engine_cfg >> 8 & 0xf, self.engine_cfg >> 16)

    def require_settled(self, what, packets=True):
        if self.unknown:
            return
        if self.idle_cycles < SETTLE_CYCLES:
            raise ModelError("%s less than %d idle cycles after a beat" % (what, SETTLE_CYCLES))
        if packets and self.drained != len(self.packets):
            raise ModelError("%s before a drain" % what)

    # A start of read can wait in the four beat registers between the link
    # and its engine, so a configuration change needs eight beats after it,
    # or a settled link, to leave its latch alone.
    def require_latched(self, what):
        if self.unknown:
            return
        if self.beats_since_start < LATCH_BEATS and self.idle_cycles < SETTLE_CYCLES:
            raise ModelError("%s less than %d beats after a start of read" % (what, LATCH_BEATS))

    # ------------------------------------------------------------------------
    # Ingress and dispatch
    # ------------------------------------------------------------------------

    def beat(self, data):
        if self.unknown:
            raise ModelError("beat while the core state is unknown")
        self.idle_cycles = 0
        tag, calls, start, end = beat_fields(data)
        self.beats_since_start = 0 if start else self.beats_since_start + 1
        if start:
            if tag in self.open:
                self.errors[REG_ERR_REPEAT] += 1
                return
            if len(self.open) == ENGINES:
                self.errors[REG_ERR_FIFTH] += 1
                return
            if tag in self.used_tags:
                raise ModelError("well tag %07x used twice" % tag)
            self.used_tags.add(tag)
            busy = {well.engine for well in self.open.values()}
            engine = min(set(range(ENGINES)) - busy)
            self.open[tag] = OpenWell(engine, self.config())
        elif tag not in self.open:
            self.errors[REG_ERR_NOTOPEN] += 1
            return

        well = self.open[tag]
        well.calls.extend(calls)
        self.engine_calls[well.engine] += len(calls)
        if end:
            del self.open[tag]
            packets, passes = fold_well(tag, well.calls, well.config, self.width, self.stats)
            for packet in packets:
                packet.engine = well.engine
            self.packets.extend(packets)
            self.engine_passes[well.engine] += passes
            self.engine_wells[well.engine] += 1
            tally(self.stats, "wells")
            tally(self.stats, "calls", len(well.calls))

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def write(self, address, value, strobes):
        address &= 0xffc
        byte_mask = 0
        for lane in range(4):
            if strobes >> lane & 1:
                byte_mask |= 0xff << (8 * lane)

        if address == REG_ENGINE_CFG:
            self.require_latched("configuration write")
            kept = byte_mask & self.config_bits
            self.engine_cfg = (self.engine_cfg & ~kept | value & kept) & self.config_bits
        elif REG_ADAPTER0 <= address <= REG_ADAPTER2:
            self.require_latched("configuration write")
            index = (address - REG_ADAPTER0) >> 2
            self.adapter[index] = (self.adapter[index] & ~byte_mask | value & byte_mask) & MASK32
        elif address == REG_CONTROL:
            if strobes & value & 1:
                self.require_settled("counter clear")
                self.clear_counters()

    def read(self, address):
        # value and the mask of predictable bits
        address &= 0xffc
        counter = address in (REG_ERR_FIFTH, REG_ERR_REPEAT, REG_ERR_NOTOPEN) or \
            (REG_ENGINE_BASE <= address < REG_ENGINE_BASE + 0x10 * ENGINES and address & 0xc != 0)
        if self.unknown and (counter or address == REG_STATUS):
            return 0, 0

        if address == REG_ID:
            return ID_VALUE, MASK32
        if address == REG_CONTROL:
            return 0, MASK32
        if address == REG_STATUS:
            self.require_settled("status read", packets=False)
            engines = 0
            for well in self.open.values():
                engines |= 1 << well.engine
            value = engines << 4 | len(self.open) << 8
            idle = not self.open and self.drained == len(self.packets)
            return value, MASK32 if idle else MASK32 & ~0xf
        if address == REG_ENGINE_CFG:
            return self.engine_cfg, MASK32
        if REG_ADAPTER0 <= address <= REG_ADAPTER2:
            return self.adapter[(address - REG_ADAPTER0) >> 2], MASK32
        if address in self.errors:
            self.require_settled("counter read")
            return self.errors[address] & MASK32, MASK32
        if REG_ENGINE_BASE <= address < REG_ENGINE_BASE + 0x10 * ENGINES:
            engine = (address - REG_ENGINE_BASE) >> 4
            field = address & 0xc
            if field == 0x0:
                return 0, 0
            self.require_settled("counter read")
            values = {0x4: self.engine_calls, 0x8: self.engine_passes, 0xc: self.engine_wells}
            return values[field][engine] & MASK32, MASK32
        return 0, MASK32

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------

    def execute(self, operation, argument, data):
        if operation == OP_BEAT:
            self.beat(data)
        elif operation == OP_IDLE:
            self.idle_cycles += argument
        elif operation == OP_WRITE:
            self.write(argument & 0xfff, data & MASK32, data >> 32 & 0xf)
        elif operation == OP_READ:
            return self.read(argument & 0xfff)
        elif operation == OP_CORE_RESET:
            self.core_reset()
        elif operation == OP_AXI_RESET:
            self.require_latched("AXI4-Lite reset")
            self.axi_reset()
        elif operation == OP_DRAIN:
            self.drained = len(self.packets)
        elif operation == OP_BOTH_RESET:
            self.core_reset()
            self.axi_reset()
        elif operation == OP_READ_RESET:
            resets = data & 3
            if resets & 2:
                self.require_latched("AXI4-Lite reset")
                self.axi_reset()
            if resets & 1:
                self.core_reset()
        elif operation == OP_RANDOM:
            self.unknown = True
        elif operation in (OP_READY, OP_MEASURE, OP_END):
            pass
        else:
            raise ModelError("unknown operation 0x%02x" % operation)
        return None

    def expected_words(self):
        words = []
        for packet in self.packets:
            for index, record in enumerate(packet.records):
                last = index == len(packet.records) - 1
                words.append(record | int(last) << 128 | int(index == 0) << 129
                             | int(packet.optional) << 131)
        return words


# ============================================================================
# Case files
# ============================================================================

def command_word(operation, argument=0, data=0):
    return operation << 88 | (argument & 0xffffff) << 64 | data


def read_hex(path):
    with open(path) as handle:
        words = [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]
    if not words or words[0] != len(words) - 1:
        raise ModelError("%s: word 0 does not match the word count" % path)
    return words[1:]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(words)))
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def run_stimulus(words, width=DEFAULT_WIDTH, late_change=False):
    folder = Folder(width, late_change)
    mismatches = []
    for number, word in enumerate(words):
        operation = word >> 88 & 0xff
        argument = word >> 64 & 0xffffff
        data = word & ((1 << 64) - 1)
        result = folder.execute(operation, argument, data)
        if operation == OP_READ:
            value, known = result
            checked = data >> 32
            if checked & ~known:
                mismatches.append("command %d: READ 0x%03x checks bits %08x that the model cannot predict"
                                  % (number, argument & 0xfff, checked & ~known))
            if (value ^ data) & checked & known:
                mismatches.append("command %d: READ 0x%03x expects %08x, model gives %08x"
                                  % (number, argument & 0xfff, data & MASK32, value))
        if operation == OP_END:
            break
    return folder, mismatches


def main():
    parser = argparse.ArgumentParser(description="Reference model of the read folder")
    parser.add_argument("stimulus", help="stim.hex of a test case")
    parser.add_argument("--expect", help="write the expected packets to this file")
    parser.add_argument("--band-width", type=int, default=DEFAULT_WIDTH)
    parser.add_argument("--late-change", action="store_true",
                        help="ENGINE_CFG[31:16] holds the window edit distance limit")
    arguments = parser.parse_args()

    folder, mismatches = run_stimulus(read_hex(arguments.stimulus), arguments.band_width, arguments.late_change)
    for line in mismatches:
        print(line)
    if arguments.expect:
        write_hex(arguments.expect, folder.expected_words(), 34)
    optional = sum(1 for packet in folder.packets if packet.optional)
    print("%d packets (%d optional), %d wells, %d calls"
          % (len(folder.packets), optional, folder.stats.get("wells", 0), folder.stats.get("calls", 0)))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
