#!/usr/bin/env python3
# ============================================================================
# band_golden.py: band windows from the specification, for the band bench
# ============================================================================

import argparse
import os
import random

INF = 511
WINDOW = 256
SCORE_BIT = 119

NONE, DIAGONAL, UP, LEFT = 0, 1, 2, 3


# ============================================================================
# One pass
# ============================================================================

class Pass:
    def __init__(self, rows, template, odd, is_open, width):
        self.rows = rows
        self.odd = odd
        self.is_open = is_open
        self.width = width
        self.n = len(rows)
        self.m = len(template)
        if odd:
            self.columns = [3 - template[self.m - j] for j in range(1, self.m + 1)]
        else:
            self.columns = list(template)

    def restart(self, anti_diagonal, top, cell):
        self.d = anti_diagonal
        self.top = top
        self.scores = [INF] * self.width
        self.scores[cell] = 0
        self.previous_top = top
        self.previous_scores = [INF] * self.width
        self.parity = 0

    def score_at(self, scores, top, i):
        index = i - top
        if 0 <= index < self.width:
            return scores[index]
        return INF

    def step(self):
        width, n, m = self.width, self.n, self.m
        upper, lower = self.scores[0], self.scores[width - 1]
        if lower < upper:
            down = True
        elif upper < lower:
            down = False
        else:
            down = self.parity == 1
        down_allowed = self.top + 1 <= n
        right_allowed = self.d + 1 - self.top - (width - 1) <= m
        if down and not down_allowed:
            down = False
        elif not down and not right_allowed:
            down = True

        new_top = self.top + (1 if down else 0)
        new_d = self.d + 1
        scores = []
        pointers = []
        for k in range(width):
            i = new_top + k
            j = new_d - i
            if i < 0 or j < 0 or i > n or j > m:
                scores.append(INF)
                pointers.append(NONE)
                continue
            diagonal = INF
            if i >= 1 and j >= 1:
                source = self.score_at(self.previous_scores, self.previous_top, i - 1)
                if source < INF:
                    diagonal = min(source + (self.rows[i - 1] != self.columns[j - 1]), INF)
            up = self.score_at(self.scores, self.top, i - 1)
            up = min(up + 1, INF) if up < INF else INF
            left = self.score_at(self.scores, self.top, i)
            left = min(left + 1, INF) if left < INF else INF
            best = min(diagonal, up, left)
            if best >= INF:
                scores.append(INF)
                pointers.append(NONE)
                continue
            if self.odd:
                order = [(diagonal, DIAGONAL), (up, UP), (left, LEFT)]
            else:
                order = [(up, UP), (left, LEFT), (diagonal, DIAGONAL)]
            pointer = next(code for value, code in order if value == best)
            scores.append(best)
            pointers.append(pointer)

        held_before = self.scores
        self.previous_top, self.previous_scores = self.top, self.scores
        self.top, self.scores, self.d = new_top, scores, new_d
        self.parity ^= 1
        word = sum(pointer << (2 * k) for k, pointer in enumerate(pointers))

        final = new_d == n + m
        end = None
        cell = n - new_top
        if self.is_open:
            if 0 <= cell < width:
                score = scores[cell]
                if score < INF and score <= min(scores) and score <= min(held_before):
                    end = (cell, new_d - n, score)
        if end is None and final:
            end = (cell, m, scores[cell])
        return word, down, final, end


# ============================================================================
# Windows of one well
# ============================================================================

def fold_well(template, passes, width, state):
    """passes: (rows, odd, is_open). Returns the windows of the well."""
    windows = []

    def new_window():
        return {"words": [], "shift": [], "end": [], "check": [],
                "history": {}, "seeds": {}, "ends": []}

    def close(window, start, final):
        walk_window(window, start, state)
        top_call = start["call"] if start else state["previous_call"]
        entry = {
            "steps": len(window["words"]),
            "start_step": start["step"] if start else 0,
            "start_cell": start["cell"] if start else 0,
            "start_column": start["column"] if start else 0,
            "start_strand": start["strand"] if start else 0,
            "start_pass_end": start["pass_end"] if start else 0,
            "final": final,
            "call_top": top_call,
            "call_count": (top_call - state["previous_call"]) % 4096,
            "start_score": start["score"] if start else 0,
            "m": len(template),
            "words": window["words"],
            "shift": window["shift"],
            "end": window["end"],
            "check": window["check"],
            "updates": window["updates"],
        }
        state["previous_call"] = top_call
        windows.append(entry)

    window = new_window()
    last_end = None
    previous_odd = None
    for index, (rows, odd, is_open) in enumerate(passes):
        band = Pass(rows, template, odd, is_open, width)
        band.restart(0, -(width - 1), width - 1)
        band.base = state["calls"]
        window["seeds"][id(band)] = 0
        base = state["calls"]
        state["calls"] = (state["calls"] + band.n) % 4096
        first = True
        history = {}
        while True:
            before = (band.top, band.d)
            word, down, final, end = band.step()
            step = len(window["words"])
            history[step] = (before, band.top, band.d, list(band.scores))
            window["history"][step] = (band, band.top, band.d, word)
            window["words"].append(word)
            window["shift"].append(int(previous_odd) if first and previous_odd is not None else int(down))
            window["check"].append(not first or previous_odd is not None)
            window["end"].append(int(final))
            first = False
            if end is not None:
                cell, column, score = end
                # an end on the pass's last anti-diagonal carries its score in the word's top bits
                if final:
                    window["words"][-1] |= score << SCORE_BIT
                last_end = {"step": step, "cell": cell, "column": column,
                            "strand": int(odd), "pass_end": 1, "score": score,
                            "call": (base + band.n - 1) % 4096, "band": band}
                window["ends"].append(last_end)
                if step >= 254:
                    close(window, last_end, 0)
                    window = new_window()
                    last_end = None
                break
            if step == WINDOW - 1:
                best = None
                for candidate in (255, 254):
                    top, d, scores = history[candidate][1], history[candidate][2], history[candidate][3]
                    for k in range(width):
                        if best is None or scores[k] < best[0]:
                            best = (scores[k], candidate, k, top, d)
                score, pick_step, k, top, d = best
                row = top + k
                start = {"step": pick_step, "cell": k, "column": d - row, "strand": int(odd),
                         "pass_end": 0, "score": score, "call": (base + row - 1) % 4096, "band": band}
                close(window, start, 0)
                window = new_window()
                window["seeds"][id(band)] = d
                band.restart(d, top, k)
        previous_odd = odd
    if window["words"]:
        close(window, last_end, 1)
    else:
        close(window, None, 1)
    windows[-1]["updates"].append(("well", state["passes"]))
    state["passes"] = 0
    return windows


def walk_window(window, start, state):
    """Book every move of the window's segments, latest first."""
    updates = []
    window["updates"] = updates
    if not window["words"]:
        return
    segments = []
    if start is not None:
        segments.append(start)
    for end in reversed(window["ends"]):
        if start is None or end is not start:
            if start is not None and end["step"] == start["step"]:
                continue
            segments.append(end)
    for segment in segments:
        updates.append(("window", segment["score"]))
        band = segment["band"]
        step = segment["step"]
        _, top, d, _ = window["history"][step]
        i = top + segment["cell"]
        j = segment["column"]
        seed = window["seeds"][id(band)]
        m = band.m
        while i + j > seed:
            owner, top, d, word = window["history"][step]
            assert owner is band and d == i + j
            pointer = (word >> (2 * (i - top))) & 3
            assert pointer != NONE
            if pointer == DIAGONAL:
                call = state["calls_data"][(band.base + i - 1) % len(state["calls_data"])]
                base = call & 3
                position = m - j if band.odd else j - 1
                updates.append(("base", position, 3 - base if band.odd else base, (call >> 2) & 127, call >> 9))
                i, j, step = i - 1, j - 1, step - 2
            elif pointer == UP:
                if 1 <= j <= m - 1:
                    updates.append(("insertion", m - j - 1 if band.odd else j - 1))
                i, step = i - 1, step - 1
            else:
                updates.append(("deletion", m - j if band.odd else j - 1))
                j, step = j - 1, step - 1
        if segment["pass_end"]:
            state["passes"] += 1


# ============================================================================
# Cases
# ============================================================================

def mutate(bases, rate, generator):
    out = []
    for base in bases:
        roll = generator.random()
        if roll < rate / 3:
            continue
        if roll < 2 * rate / 3:
            out.append(generator.randrange(4))
            out.append(base)
            continue
        if roll < rate:
            out.append((base + 1 + generator.randrange(3)) % 4)
            continue
        out.append(base)
    return out


def reverse_complement(bases):
    return [3 - base for base in reversed(bases)]


def make_well(generator, m, passes, rate, open_fraction):
    insert = [generator.randrange(4) for _ in range(m)]
    template = insert
    result = []
    for q in range(1, passes + 1):
        odd = q % 2 == 1
        strand = reverse_complement(insert) if odd else insert
        rows = mutate(strand, rate, generator)
        is_open = False
        if q == passes and open_fraction is not None:
            rows = rows[:max(1, int(len(rows) * open_fraction))]
            is_open = True
        cap = (3 * m) // 2
        if len(rows) > cap:
            rows = rows[:cap]
            is_open = False
        if not rows:
            rows = [generator.randrange(4)]
        result.append((rows, odd, is_open))
    return template, result


def build(width, seed):
    generator = random.Random(seed)
    wells = []
    wells.append(make_well(generator, 300, 3, 0.0, 0.6))
    wells.append(make_well(generator, 700, 3, 0.08, 0.5))
    wells.append(make_well(generator, 20, 14, 0.1, None))
    wells.append(make_well(generator, 150, 2, 0.3, 0.9))
    wells.append((make_well(generator, 90, 0, 0.0, None)[0], []))
    wells.append(make_well(generator, 1, 6, 0.0, None))
    wells.append(make_well(generator, 2048, 1, 0.05, 0.2))
    return wells


def hex_line(value, digits):
    return format(value, "0%dx" % digits)


def write(directory, width, seed):
    wells = build(width, seed)
    generator = random.Random(seed + 1000)
    calls_data = []
    for template, passes in wells:
        for rows, odd, is_open in passes:
            for base in rows:
                calls_data.append(base | generator.randrange(1, 128) << 2 | generator.randrange(256) << 9)
    state = {"calls": 0, "previous_call": 4095, "passes": 0, "calls_data": calls_data}
    descriptors, groups, group_counts, rows_out = [], [], [], []
    windows = []
    for template, passes in wells:
        m = len(template)
        for rows, odd, is_open in passes:
            descriptors.append((0 << 13) | (int(odd) << 12) | m)
            strand = [3 - template[m - j] for j in range(1, m + 1)] if odd else list(template)
            count = (m + 15) // 16
            group_counts.append(count)
            for g in range(count):
                chunk = strand[16 * g:16 * g + 16]
                groups.append(sum(base << (2 * b) for b, base in enumerate(chunk)))
            for index, base in enumerate(rows):
                last = index == len(rows) - 1
                rows_out.append(base | (int(last) << 2) | (int(last and is_open) << 3))
        descriptors.append(1 << 13)
        windows.extend(fold_well(template, passes, width, state))

    os.makedirs(directory, exist_ok=True)

    def dump(name, values, digits):
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(hex_line(len(values), digits) + "\n")
            for value in values:
                handle.write(hex_line(value, digits) + "\n")

    dump("pass.hex", descriptors, 4)
    dump("group.hex", groups, 8)
    dump("group_count.hex", group_counts, 4)
    dump("row.hex", rows_out, 4)

    fields, vectors, words = [], [], []
    for window in windows:
        value = (window["steps"] | window["start_step"] << 9 | window["start_cell"] << 17
                 | window["start_column"] << 23 | window["start_strand"] << 35
                 | window["start_pass_end"] << 36 | window["final"] << 37
                 | window["call_top"] << 38 | window["call_count"] << 50
                 | window["start_score"] << 59 | window["m"] << 69)
        fields.append(value)
        steps = window["steps"]
        checked = window["start_step"] + 1 if steps else 0
        shift = end = mask = end_mask = 0
        for step in range(checked):
            position = step
            if window["check"][step]:
                mask |= 1 << position
            end_mask |= 1 << position
            shift |= window["shift"][step] << position
            end |= window["end"][step] << position
        vectors.append((end_mask << 768) | (mask << 512) | (end << 256) | shift)
        for step in range(256):
            words.append(window["words"][step] if step < checked else 0)
    dump("window.hex", fields, 21)
    dump("call.hex", calls_data, 5)
    kinds = {"base": 1, "insertion": 2, "deletion": 3, "window": 4, "well": 5}
    items = []
    for window in windows:
        for update in window["updates"]:
            kind = kinds[update[0]]
            if kind == 1:
                value = kind | update[1] << 3 | update[2] << 14 | update[3] << 16 | update[4] << 23
            elif kind in (2, 3):
                value = kind | update[1] << 3
            elif kind == 4:
                value = kind | update[1] << 31
            else:
                value = kind | update[1] << 41
            items.append(value)
    dump("update.hex", items, 13)
    dump("vector.hex", vectors, 256)
    dump("word.hex", words, 32)
    return len(windows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--width", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    count = write(arguments.directory, arguments.width, arguments.seed)
    print("windows", count)


if __name__ == "__main__":
    main()
