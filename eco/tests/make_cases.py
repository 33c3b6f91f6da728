#!/usr/bin/env python3
# ============================================================================
# make_cases.py: test cases of the edit-distance limit
# ============================================================================

import argparse
import os
import sys
import textwrap
import time
from concurrent.futures import ProcessPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# The frozen generator has this file's name, so the model folder goes first.
sys.path.insert(0, os.path.join(ROOT, "model"))

import ccs_model as model
import make_cases as frozen
from make_cases import ADAPTER, ADAPTER_LIMIT, BAND_WIDTH, FAR_TEMPLATES, complement, exact_well, expect

# ============================================================================
# Settings
# ============================================================================

FROZEN_CASES        = os.path.join(ROOT, "tests", "cases")

TRAFFIC_LIMIT       = 12
LONG_PASS_LIMIT     = 20
SHARED_LIMIT        = 30
EQUAL_LIMIT         = 8
FIGURE_LIMIT        = 16
RESET_LIMIT         = 12
LIMIT_MAX           = 0xffff

LONG_INSERT         = 2000
SHARED_INSERT       = 400
SHORT_INSERT        = 100
NOISY_WINDOW        = 9

# ============================================================================
# Case builder with the limit
# ============================================================================

class LimitCase(frozen.Case):
    def __init__(self, name, seed, limit=0):
        super().__init__(name, seed)
        self.folder = model.Folder(BAND_WIDTH, late_change=True)
        self.limit = limit
        self.well_drops = {}

    # Segments dropped by the well that a beat closes
    def command(self, operation, argument=0, data=0):
        before = self.folder.stats.get("segments_dropped", 0)
        packets = len(self.folder.packets)
        result = super().command(operation, argument, data)
        dropped = self.folder.stats.get("segments_dropped", 0) - before
        if len(self.folder.packets) > packets:
            self.well_drops[self.folder.packets[-1].tag] = dropped
        return result

    def configure(self, adapter=ADAPTER, length=None, limit=ADAPTER_LIMIT, distance=None, strobes=0xf):
        if distance is not None:
            self.limit = distance
        word = frozen.adapter_word(adapter)
        for index in range(3):
            self.write(model.REG_ADAPTER0 + 4 * index, word >> (32 * index) & 0xffffffff)
        length = len(adapter) if length is None else length
        self.write(model.REG_ENGINE_CFG, length | limit << 8 | self.limit << 16, strobes)
        for address in (model.REG_ENGINE_CFG, model.REG_ADAPTER0, model.REG_ADAPTER1, model.REG_ADAPTER2):
            self.read(address)
        self.idle(16)

    # Only the limit's two bytes are written, so the adapter fields stay.
    def set_limit(self, distance):
        self.limit = distance
        self.write(model.REG_ENGINE_CFG, distance << 16, strobes=0xc)
        self.read(model.REG_ENGINE_CFG)

    def well(self, calls):
        tag = self.tag()
        return tag, model.well_beats(tag, calls)

    def summary(self):
        # the same commands on the frozen design
        frozen_folder, _ = model.run_stimulus(self.words, BAND_WIDTH, late_change=False)
        before = {(packet.tag, packet.piece): packet.records for packet in frozen_folder.packets}
        changed = set()
        changed_packets = 0
        for packet in self.folder.packets:
            if packet.optional:
                continue
            if before.get((packet.tag, packet.piece)) != packet.records:
                changed.add(packet.tag)
                changed_packets += 1
        required = {packet.tag for packet in self.folder.packets if not packet.optional}
        dropping = {tag for tag in required if self.well_drops.get(tag, 0)}
        expect(changed == dropping, "%s: the wells that drop segments are not the wells whose packets change "
               "(%d drop, %d change)" % (self.name, len(dropping), len(changed)))
        return {
            "dropped": sum(self.well_drops.get(tag, 0) for tag in required),
            "dropping_wells": len(dropping),
            "changed_packets": changed_packets,
        }


def limit_case(function, name, seed, limit):
    # A frozen case function, run on a case that carries the limit
    original = frozen.Case
    frozen.Case = lambda case_name, case_seed: LimitCase(case_name, case_seed, limit)
    try:
        case = function(seed)
    finally:
        frozen.Case = original
    case.name = name
    return case


# ============================================================================
# Frozen cases as phases
# ============================================================================

# Frozen cases that follow a case of the limit in the same run, each with
# the limit that its configuration writes. Sign-off takes at most twelve
# runs, so these frozen cases have no run of their own on the changed
# design.
PHASES = {
    "limit_some":       (("drain", FIGURE_LIMIT),),
    "limit_equal":      (("trace", TRAFFIC_LIMIT),),
    "limit_change":     (("inserts400", FIGURE_LIMIT),),
    "core_reset_limit": (("core_reset", RESET_LIMIT), ("resets", RESET_LIMIT)),
    "axi_reset_limit":  (("axi_reset", RESET_LIMIT),),
}


# Frozen cases that the changed design's bench runs as they are, from
# tests/cases
FROZEN_RUNS = ("inserts2000", "errors")


def frozen_coverage():
    # (frozen case, how the changed design's bench runs it, limit), for every frozen case
    hosts = {phase: (host, limit) for host, phases in PHASES.items() for phase, limit in phases}
    rows = []
    for name in frozen.CASES:
        if name in FROZEN_RUNS:
            rows.append((name, "Run of its own, unchanged", 0))
        elif name == "limits":
            rows.append((name, "``limit_zero``, word for word", 0))
        elif name in CASES:
            rows.append((name, "``%s`` of these cases" % name, CASES[name][2]))
        elif name in hosts:
            rows.append((name, "Phase of ``%s``" % hosts[name][0], hosts[name][1]))
        else:
            expect(False, "the frozen case %s is not run on the changed design" % name)
    return rows


def add_phase(case, name, limit):
    # The frozen case runs from its own seed on the host's model, words and
    # tags, and the host's END moves behind it.
    expect(case.words and case.words[-1] >> 88 == model.OP_END, "%s: the case does not end with END" % case.name)
    case.words.pop()

    def joined(phase_name, phase_seed):
        phase = LimitCase(phase_name, phase_seed, limit)
        phase.folder = case.folder
        phase.words = case.words
        phase.tags = case.tags
        phase.well_drops = case.well_drops
        return phase

    function, seed = frozen.CASES[name]
    original = frozen.Case
    frozen.Case = joined
    try:
        function(seed)
    finally:
        frozen.Case = original
    expect(case.words[-1] >> 88 == model.OP_END, "%s: phase %s does not end with END" % (case.name, name))


# ============================================================================
# Segments of one well
# ============================================================================

def segments(calls, distance, adapter=ADAPTER, adapter_limit=ADAPTER_LIMIT):
    # (window, pass, score, booked) for every segment, in window and pass order
    log = []
    walk = model.walk

    def logged_walk(band, history, seed, start, records, stats, booking=True):
        row, column = start
        top, scores = history[row + column]
        log.append((stats.get("windows", 0), band, scores[row - top], booking))
        return walk(band, history, seed, start, records, stats, booking)

    model.walk = logged_walk
    try:
        config = model.WellConfig(frozen.adapter_word(adapter), len(adapter), adapter_limit, distance)
        model.fold_well(0, calls, config, BAND_WIDTH, {})
    finally:
        model.walk = walk

    # a window walks its latest pass first
    bands = []
    for window in sorted({entry[0] for entry in log}):
        for entry in reversed([entry for entry in log if entry[0] == window]):
            if entry[1] not in bands:
                bands.append(entry[1])
    listed = [(window, bands.index(band) + 1, score, booking) for window, band, score, booking in log]
    return sorted(listed, key=lambda entry: entry[:2])


def records_with(calls, distance):
    config = model.WellConfig(frozen.adapter_word(ADAPTER), len(ADAPTER), ADAPTER_LIMIT, distance)
    packets, _ = model.fold_well(0, calls, config, BAND_WIDTH, {})
    return [packet.records[1:] for packet in packets]


def substitute(case, bases, positions):
    copy = list(bases)
    for position in positions:
        copy[position] = (copy[position] + case.random.randrange(1, 4)) & 3
    return copy


def dropped_in(listed):
    return [(window, number) for window, number, _, booked in listed if not booked]


# ============================================================================
# Limit zero
# ============================================================================

# The frozen limits case, word for word. With ENGINE_CFG[31:16] never
# written, the changed design must give the frozen design's packets.
def case_limit_zero():
    folder = os.path.join(FROZEN_CASES, "limits")
    words = model.read_hex(os.path.join(folder, "stim.hex"))
    changed, mismatches = model.run_stimulus(words, BAND_WIDTH, late_change=True)
    expect(not mismatches, "limit_zero: " + "; ".join(mismatches[:3]))
    expected = changed.expected_words()
    expect(expected == model.read_hex(os.path.join(folder, "expect.hex")),
           "limit_zero: the model with the late change differs from the frozen limits case")
    return words, changed


def check_frozen(name):
    # every frozen stimulus gives its frozen packets with the late change
    folder = os.path.join(FROZEN_CASES, name)
    changed, _ = model.run_stimulus(model.read_hex(os.path.join(folder, "stim.hex")), BAND_WIDTH, late_change=True)
    return name, changed.expected_words() == model.read_hex(os.path.join(folder, "expect.hex"))


# ============================================================================
# Limit that drops some segments
# ============================================================================

def case_limit_some(seed):
    case = LimitCase("limit_some", seed)
    case.ready()
    maker = case.maker

    # A 16-window pass with two substitutions per window, and 40 in window 9
    case.configure(distance=LONG_PASS_LIMIT)
    insert = maker.bases(LONG_INSERT)
    positions = []
    for window in range(16):
        first = 128 * window
        if window == NOISY_WINDOW:
            positions += range(first + 4, first + 124, 3)
        else:
            positions += [first + 40, first + 90]
    noisy = substitute(case, complement(insert), [spot for spot in positions if spot < LONG_INSERT])
    calls = exact_well(case, [insert, noisy, insert[:300]])
    listed = segments(calls, LONG_PASS_LIMIT)
    expect(dropped_in(listed) == [(NOISY_WINDOW, 1)] and max(entry[0] for entry in listed) >= 15,
           "limit_some: the long pass does not drop window 9 alone")
    wells = [(case.tag(), calls)] + case.traffic(3, (500, 800))
    case.beats(frozen.interleave(wells))
    case.settle()

    # ordinary noise at a limit near the median segment score
    case.set_limit(TRAFFIC_LIMIT)
    case.beats(frozen.interleave(case.traffic(4, (400, 900))))
    case.finish()
    return case


# ============================================================================
# Noisy and clean segments in one window
# ============================================================================

def case_shared_window(seed):
    case = LimitCase("shared_window", seed)
    case.ready()
    case.configure(distance=SHARED_LIMIT)
    maker = case.maker
    forward = maker.bases(SHARED_INSERT)
    reverse = complement(forward)
    wells = []

    # Passes of 400 calls take 800 steps, so pass 5 ends 160 steps into
    # window 15. Its end carries about 60 substitutions, and pass 6 starts
    # in the same window with two.
    noisy_end = substitute(case, reverse, [spot for spot in range(320, 400) if spot % 4])
    clean_start = substitute(case, forward, [10, 30])
    calls = exact_well(case, [forward, reverse, forward, reverse, forward, noisy_end, clean_start, reverse])
    listed = segments(calls, SHARED_LIMIT)
    expect(dropped_in(listed) == [(15, 5)] and (15, 6, 2, True) in listed,
           "shared_window: the noisy pass end is not dropped beside a clean start")
    wells.append((case.tag(), calls))

    # Pass 1 ends 32 steps into window 3 with two substitutions, and pass 2
    # starts there with fifty.
    clean_end = substitute(case, reverse, [388, 395])
    noisy_start = substitute(case, forward, range(0, 100, 2))
    calls = exact_well(case, [forward, clean_end, noisy_start, reverse, forward])
    listed = segments(calls, SHARED_LIMIT)
    expect(dropped_in(listed) == [(3, 2)] and (3, 1, 2, True) in listed,
           "shared_window: the noisy pass start is not dropped beside a clean end")
    wells.append((case.tag(), calls))

    # With a 100-call template, pass 5 fills steps 800 to 999 of window 3,
    # between the end of pass 4 and the start of pass 6.
    short = maker.bases(SHORT_INSERT)
    short_reverse = complement(short)
    noisy_pass = substitute(case, short_reverse, range(0, SHORT_INSERT, 2))
    calls = exact_well(case, [short, short_reverse, short, short_reverse, short, noisy_pass,
                              short, short_reverse, short])
    listed = segments(calls, SHARED_LIMIT)
    window = [(number, booked) for index, number, _, booked in listed if index == 3]
    expect(window == [(4, True), (5, False), (6, True)],
           "shared_window: the short noisy pass is not alone in window 3 between clean passes")
    wells.append((case.tag(), calls))
    case.beats(frozen.interleave(wells))

    # three capped pass ends met by the next pass at the far template end
    wells = frozen.capped_far_wells(case, SHARED_LIMIT)
    case.beats(frozen.interleave(wells))
    case.finish()
    return case


# ============================================================================
# Score equal to the limit
# ============================================================================

# One pass with eight substitutions in window 1, ended by its pick, and eight
# more in its own end segment in window 3. At a limit of 8 both book, at 7
# neither does.
def case_limit_equal(seed):
    case = LimitCase("limit_equal", seed)
    case.ready()
    case.configure(distance=EQUAL_LIMIT)
    forward = case.maker.bases(SHARED_INSERT)
    edited = substitute(case, complement(forward), list(range(140, 220, 10)) + list(range(384, 400, 2)))
    calls = exact_well(case, [forward, edited, forward])
    scores = [(window, score) for window, _, score, _ in segments(calls, 0) if score]
    expect(scores == [(1, EQUAL_LIMIT), (3, EQUAL_LIMIT)], "limit_equal: the scores are not 8 and 8")
    expect(not dropped_in(segments(calls, EQUAL_LIMIT)), "limit_equal: a score equal to the limit is dropped")
    expect(len(dropped_in(segments(calls, EQUAL_LIMIT - 1))) == 2, "limit_equal: a score above it is kept")

    for distance in (EQUAL_LIMIT, EQUAL_LIMIT - 1, EQUAL_LIMIT + 1):
        if distance != case.limit:
            case.set_limit(distance)
        case.beats(case.well(calls)[1])
        case.settle()
    case.finish()
    return case


# ============================================================================
# Limit changed while a well is in flight
# ============================================================================

# Every well runs alone, so each takes engine 0 while the one before it is
# still walked there. A write lands either halfway through a well's beats
# or right after its end of read, and the well keeps the limit it opened with.
def case_limit_change(seed):
    case = LimitCase("limit_change", seed)
    case.ready()
    case.configure(distance=100)
    plan = ((100, 10, "inside"), (10, 0, "after"), (0, 5, "inside"), (5, LIMIT_MAX, "after"), (LIMIT_MAX, 0, None))
    for opened, written, when in plan:
        tag, calls = case.traffic(1, (600, 800), subreads=(4, 5))[0]
        beats = model.well_beats(tag, calls)
        if when is not None:
            expect(records_with(calls, opened) != records_with(calls, written),
                   "limit_change: a well under limit %d folds as under %d" % (opened, written))
        if when == "inside":
            half = len(beats) // 2
            case.beats(beats[:half])
            case.set_limit(written)
            case.beats(beats[half:])
        else:
            case.beats(beats)
            if when == "after":
                case.set_limit(written)
    case.finish()
    return case


# ============================================================================
# Resets with the limit set
# ============================================================================

def case_core_reset_limit(seed):
    case = LimitCase("core_reset_limit", seed)
    case.ready()
    case.configure(distance=RESET_LIMIT)
    case.beats(frozen.interleave(case.traffic(4, (300, 500))))
    case.settle()

    # reset with four wells open and a closed one not yet drained
    beats = frozen.interleave(case.traffic(8, (300, 500)))
    for index, data in enumerate(beats):
        case.beat(data)
        closed = len(case.folder.packets) > case.folder.drained
        if index > len(beats) // 3 and len(case.folder.open) == model.ENGINES and closed:
            break
    expect(len(case.folder.open) == model.ENGINES, "core_reset_limit: four wells must be open at the reset")
    case.command(model.OP_CORE_RESET, 8)

    # the register keeps the limit, and the next wells take it
    case.beats(frozen.interleave(case.traffic(2, (300, 500))))
    case.read(model.REG_ENGINE_CFG)
    case.beats(frozen.interleave(case.traffic(4, (300, 500))))
    case.finish()
    return case


def case_axi_reset_limit(seed):
    case = LimitCase("axi_reset_limit", seed)
    case.ready()
    case.configure(distance=RESET_LIMIT)

    # a well still being walked at the reset
    case.beats(model.well_beats(*case.traffic(1, (600, 800), subreads=(4, 5))[0]))
    case.command(model.OP_AXI_RESET, 4)
    case.read(model.REG_ENGINE_CFG)
    case.settle()

    # four wells open across the reset keep their limit
    case.configure(distance=RESET_LIMIT)
    beats = [model.well_beats(tag, calls) for tag, calls in case.traffic(4, (300, 500))]
    for round_index in range(60):
        for well in beats:
            case.beat(well[round_index])
    case.command(model.OP_AXI_RESET, 4)
    case.read(model.REG_ENGINE_CFG)
    case.beats(frozen.rest_of_wells(beats, 60))
    case.settle()

    # Only the low bytes are written after the reset, so the limit that
    # the next wells see is the reset value.
    case.configure(distance=0, strobes=0x3)
    case.beats(frozen.interleave(case.traffic(4, (300, 500))))
    case.settle()
    case.set_limit(RESET_LIMIT)
    case.beats(frozen.interleave(case.traffic(4, (300, 500))))
    case.finish()
    return case


# ============================================================================
# Cases
# ============================================================================

# name: (builder, seed, limit, check)
CASES = {
    "limit_zero":       (None, None, 0,
                         "The frozen limits case word for word, with the limit never written, gives the "
                         "frozen packets"),
    "limit_some":       (case_limit_some, 1212, LONG_PASS_LIMIT,
                         "A 16-window pass of which only window 9 exceeds the limit, then ordinary noise "
                         "at limit %d" % TRAFFIC_LIMIT),
    "shared_window":    (case_shared_window, 1313, SHARED_LIMIT,
                         "A noisy pass end beside a clean pass start in one window, the reverse, a "
                         "noisy pass between two clean ones in one window, and three capped pass ends "
                         "met by the next pass at the far template end"),
    "limit_equal":      (case_limit_equal, 1414, EQUAL_LIMIT,
                         "A pick segment and a pass end segment that each score %d, at limits %d, %d and %d"
                         % (EQUAL_LIMIT, EQUAL_LIMIT, EQUAL_LIMIT - 1, EQUAL_LIMIT + 1)),
    "limit_change":     (case_limit_change, 1515, 100,
                         "The limit written halfway through a well or right after its end of read, which "
                         "the well must not take"),
    "core_reset_limit": (case_core_reset_limit, 1616, RESET_LIMIT,
                         "rst_n alone with four wells open, after which the register keeps the limit and "
                         "later wells take it"),
    "axi_reset_limit":  (case_axi_reset_limit, 1717, RESET_LIMIT,
                         "s_axil_aresetn alone while wells are open or walked, which keep their limit, and "
                         "the field reads zero after it"),
    "registers":        ((lambda seed: limit_case(frozen.case_registers, "registers", seed, 0)), 909, 0,
                         "The frozen registers case, with ENGINE_CFG[31:16] stored and read back"),
    "workload":         ((lambda seed: limit_case(frozen.case_workload, "workload", seed, FIGURE_LIMIT)), 101,
                         FIGURE_LIMIT, "The frozen workload at limit %d, with its FIGURE cycles_per_kbase"
                         % FIGURE_LIMIT),
    "hazards":          ((lambda seed: limit_case(frozen.case_hazards, "hazards", seed, FIGURE_LIMIT)), 1111,
                         FIGURE_LIMIT, "The frozen hazards case at limit %d, with its FIGURE "
                         "equal_ends_cycles_per_kbase" % FIGURE_LIMIT),
}


def build(name, directory):
    started = time.time()
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    if name == "limit_zero":
        words, folder = case_limit_zero()
        figures = {"dropped": 0, "dropping_wells": 0, "changed_packets": 0}
    else:
        function, seed, _, _ = CASES[name]
        case = function(seed)
        for phase, limit in PHASES.get(name, ()):
            add_phase(case, phase, limit)
        words, folder = case.words, case.folder
        figures = case.summary()
    model.write_hex(os.path.join(path, "stim.hex"), words, 24)
    model.write_hex(os.path.join(path, "expect.hex"), folder.expected_words(), 34)
    figures.update({
        "name": name,
        "wells": folder.stats.get("wells", 0),
        "packets": len(folder.packets),
        "optional": sum(1 for packet in folder.packets if packet.optional),
        "seconds": time.time() - started,
    })
    return figures


README = """\
.. ==========================================================================
.. README.rst: test cases of the edit-distance limit
.. ==========================================================================

=====================================
Test cases of the edit-distance limit
=====================================

1. Cases
========

These cases test the late change of the specification (section 8), in
which a segment whose score exceeds the limit in ``ENGINE_CFG[31:16]``
books no record updates. They are generated by ``eco/tests/make_cases.py``
from fixed seeds, with the reference model run with the late change, and
are rebuilt with ``make eco-cases``. Do not edit them by hand. They hold
for a band width of {width} cells.

Each case is one testbench run, ``+test=NAME +cases=eco/tests/cases``,
on the patched copy of the testbench that ``make eco-tb`` writes. The patch in
``eco/tests/tb/`` adds only the ``+cases`` option. The limit is written and
changed with the existing ``WRITE`` command, and ``workload`` and
``hazards`` keep their names, so that the testbench prints and holds their
throughput figures.

The following table gives each case with its check and its size.
*Dropped* counts the segments that the model drops in the wells whose
packets are required. *Changed* counts the packets that differ from what
the frozen design gives for the same commands, which the frozen model
computes. The generator stops unless the wells that drop a segment are
exactly the wells whose packets change.

================== ===== ===== ======= ======= ======= ==================================================
Case               Limit Wells Packets Dropped Changed Check
================== ===== ===== ======= ======= ======= ==================================================
{rows}
================== ===== ===== ======= ======= ======= ==================================================

*Limit* is the limit of the case's first wells. The counts cover the
whole run, phases included (section 2). Packets marked optional in
brackets belong to wells in flight at a core reset. The runs of these
cases on both designs are recorded in *Testbench runs of the
edit-distance limit*.

The capped wells of ``shared_window`` have templates of {far}
bases (8k + 3). In each, the walk books position m-1 at pass 2's origin
and position 0 at pass 1's end two cycles later, and the words of
positions m-2 and 0 lie in one record bank. The read of position 0
therefore sends the word of m-2 to the accumulator's write-back buffer,
and the buffer must hold it while the word of m-1 retires in the next
cycle. The deletion flag of position m-2 shows whether that write is
lost.

2. Frozen cases
===============

The sign-off bench of the changed design takes at most twelve runs, so
most frozen cases run there as phases of the cases above. A phase is
built by the frozen case generator from the frozen case's own seed,
with the limit added to each of its configuration writes, and follows
the host case's last counter reads in the same run. The run's ``END``
comes after its last phase. The following table gives how the bench of
the changed design runs each frozen case, and at which limit.

============= ==================================== =====
Frozen case   Run on the changed design            Limit
============= ==================================== =====
{coverage}
============= ==================================== =====

The testbench chooses a throughput figure by the run's name, so the
``drain`` and ``inserts400`` phases print none, and the target of 2,100
cycles per kbase is held for ``inserts400`` on the frozen design only.

The generator also runs the stimulus of every frozen case through the
model with the late change, and stops unless each gives exactly the
packets of the frozen case ({frozen} cases). Their commands leave
``ENGINE_CFG[31:16]`` at zero, except those of ``registers``, whose
reads of that field change with the late change, so that case has its
own version here. It also stops on a frozen case that the table would
leave out.
"""


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases of the edit-distance limit")
    parser.add_argument("--output", default=os.path.join(ROOT, "eco", "tests", "cases"))
    parser.add_argument("--only", nargs="*", choices=sorted(CASES))
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    frozen_coverage()
    names = arguments.only or list(CASES)
    frozen_names = sorted(entry.name for entry in os.scandir(FROZEN_CASES)
                          if os.path.isfile(os.path.join(entry.path, "stim.hex")))
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(build, names, [arguments.output] * len(names)))
        frozen_results = list(pool.map(check_frozen, frozen_names)) if not arguments.only else []

    for result in results:
        print("%-17s %3d wells %4d packets (%d optional) %5d segments dropped in %3d wells, %4d packets changed  %6.1f s"
              % (result["name"], result["wells"], result["packets"], result["optional"], result["dropped"],
                 result["dropping_wells"], result["changed_packets"], result["seconds"]))
    for name, same in frozen_results:
        print("frozen %-12s %s" % (name, "same packets" if same else "DIFFERENT packets"))
    expect(all(same for _, same in frozen_results), "a frozen case gives other packets with the late change")

    if not arguments.only:
        rows = []
        for result in results:
            _, _, limit, check = CASES[result["name"]]
            packets = "%d" % result["packets"]
            if result["optional"]:
                packets += " (%d)" % result["optional"]
            lines = textwrap.wrap(check, 50)
            rows.append("%-18s %5d %5d %-7s %7d %7d %s" % (result["name"], limit, result["wells"], packets,
                                                         result["dropped"], result["changed_packets"], lines[0]))
            rows += [" " * 55 + line for line in lines[1:]]
        with open(os.path.join(os.path.dirname(arguments.output), "README.rst"), "w") as handle:
            far = ", ".join(str(length) for length in FAR_TEMPLATES[:-1]) + " and %d" % FAR_TEMPLATES[-1]
            coverage = ["%-13s %-36s %5d" % (name, run, limit) for name, run, limit in frozen_coverage()]
            handle.write(README.format(width=BAND_WIDTH, rows="\n".join(rows), far=far,
                                       frozen=len(frozen_results), coverage="\n".join(coverage)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
