#!/usr/bin/env python3
"""Window buffer reference model"""

import argparse
import multiprocessing
import random
import struct
import sys
import textwrap
import time
from collections import Counter
from pathlib import Path

from bank_schedule import (
    LOSS_CAUSES, NEVER, TAP_LATENCY, BankMap, SweepConfig, SweepModel,
    bundle_index,
)
from number_formats import (
    HALF_INFINITY, HALF_NAN, is_half_nan, is_single_nan, round_to_binary16, widen_binary16,
)

ROUND_TRIPS = range(4, 25)
BANK_COUNTS = (8, 10)
TILE_BOUND = 150
FIRST_TILE = 4
LAST_TILE = 12


def single_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def single_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def half_value(bits):
    return struct.unpack("<e", struct.pack("<H", bits))[0]


def library_round(single):
    """binary16 rounding by the struct module, infinity where it overflows"""
    try:
        return struct.unpack("<H", struct.pack("<e", single_value(single)))[0]
    except OverflowError:
        return ((single >> 31) << 15) | HALF_INFINITY


# Stride table

def sweep_summary(config):
    result = SweepModel(config, check_data=False, stop_tile=LAST_TILE).run()
    return {
        "stride": config.stride,
        "offset": config.offset,
        "tile_cycles": result.tile_cycles(FIRST_TILE, LAST_TILE),
        "writeback_waits": result.writeback_waits(FIRST_TILE, LAST_TILE),
        "losses": result.losses(FIRST_TILE, LAST_TILE),
    }


def search_skews(job):
    banks, round_trip = job
    started = time.monotonic()
    summaries = []
    for stride in range(banks):
        for offset in range(banks):
            config = SweepConfig(banks=banks, stride=stride, offset=offset, round_trip=round_trip)
            summaries.append(sweep_summary(config))

    # keep the fewest cycles, then the fewest waited write-backs, then the smallest skews
    best = min(summaries, key=lambda summary: (
        summary["tile_cycles"], summary["writeback_waits"], summary["stride"], summary["offset"]))
    per_stride = []
    for stride in range(banks):
        candidates = [summary for summary in summaries if summary["stride"] == stride]
        per_stride.append(min(candidates, key=lambda summary: (
            summary["tile_cycles"], summary["offset"])))

    # rerun the chosen pair over the whole sweep with the data check on
    config = SweepConfig(banks=banks, stride=best["stride"], offset=best["offset"],
                         round_trip=round_trip)
    full = SweepModel(config).run()
    short = SweepModel(SweepConfig(banks=banks, rows=1, steps=4, stride=best["stride"],
                                   offset=best["offset"], round_trip=round_trip)).run()
    problems = sweep_violations(full) + sweep_violations(short)
    writeback_cycles = Counter(full.writeback_grant_cycle)

    return {
        "banks": banks,
        "round_trip": round_trip,
        "best": best,
        "pairs_at_best": sum(1 for summary in summaries
                             if summary["tile_cycles"] == best["tile_cycles"]),
        "worst_cycles": max(summary["tile_cycles"] for summary in summaries),
        "per_stride": per_stride,
        "short_distances": sorted(set(short.writeback_to_tap_distances())),
        "paired_writebacks": sum(1 for count in writeback_cycles.values() if count == 2),
        "problems": problems,
        "seconds": time.monotonic() - started,
    }


def build_table(processes):
    jobs = [(banks, round_trip) for banks in BANK_COUNTS for round_trip in ROUND_TRIPS]
    rows = []
    with multiprocessing.Pool(processes) as pool:
        for row in pool.imap(search_skews, jobs):
            best = row["best"]
            print(f"BANKS {row['banks']:2} ROUND_TRIP {row['round_trip']:2}: "
                  f"STRIDE {best['stride']} OFFSET {best['offset']}, "
                  f"{best['tile_cycles']:.2f} cycles per tile "
                  f"({row['banks'] ** 2} pairs in {row['seconds']:.1f} s)", flush=True)
            for problem in row["problems"]:
                print(f"  FAIL {problem}", flush=True)
            rows.append(row)
    return rows


def format_table(rows):
    lines = ["ROUND_TRIP | BANKS 8: STRIDE OFFSET cycles waits | BANKS 10: STRIDE OFFSET cycles waits"]
    by_key = {(row["banks"], row["round_trip"]): row for row in rows}
    for round_trip in ROUND_TRIPS:
        cells = []
        for banks in BANK_COUNTS:
            best = by_key[(banks, round_trip)]["best"]
            cells.append(f"{best['stride']:6} {best['offset']:6} {best['tile_cycles']:7.2f} "
                         f"{best['writeback_waits']:5.1f}")
        lines.append(f"{round_trip:10} | {cells[0]:>35} | {cells[1]:>36}")
    return "\n".join(lines)


def rst_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in body] + [rule])


def times(count):
    return "once" if count == 1 else f"{count} times"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=78)


def write_record(path, rows):
    by_key = {(row["banks"], row["round_trip"]): row for row in rows}
    worst_best = max(row["best"]["tile_cycles"] for row in rows)
    problems = [problem for row in rows for problem in row["problems"]]
    chosen = {banks: by_key[(banks, 12)]["best"] for banks in BANK_COUNTS}

    blocks = [
        "Model tile cycle table\n======================",
        paragraph("""This record is written by ``python3 model/window_buffer_model.py table
            --record runs/model_tile_table.rst``. Regenerate it with that command
            rather than edit it by hand."""),
        paragraph(f"""The reference model runs the tile sequencer and the bank arbiter cycle
            by cycle, as the window buffer plan describes them in its sections on
            arbitration, issue rules and the pipeline. Each sweep has ``ROWS`` 16,
            ``STEPS`` 4 and ``TILES`` 16. The DMA offers 16-beat refill packets
            whenever ``refill_tready`` allows, and ``drain_tready`` is held high.
            The tile count is the mean spacing of the first bundles of tiles
            {FIRST_TILE} to {LAST_TILE}. For every bank count and lane round trip,
            the model ran all ``STRIDE`` and ``OFFSET`` pairs and kept the one with
            the fewest cycles. On a tie it takes the pair with the fewest waited
            write-backs, since a wait stretches the readability to its limit of
            4 cycles, and then the smallest ``STRIDE`` and ``OFFSET``."""),
        "Stride table\n------------",
        paragraph("""In the tables, cycles is the tile count, waits is the number of
            write-backs per tile that waited one cycle, pairs is how many skew pairs
            reach the same count, and worst is the count of the slowest pair."""),
    ]

    header = ["ROUND_TRIP", "STRIDE", "OFFSET", "cycles", "waits", "pairs", "worst"]
    for banks in BANK_COUNTS:
        body = []
        for round_trip in ROUND_TRIPS:
            row = by_key[(banks, round_trip)]
            best = row["best"]
            body.append([round_trip, best["stride"], best["offset"],
                         f"{best['tile_cycles']:.2f}", f"{best['writeback_waits']:.1f}",
                         row["pairs_at_best"], f"{row['worst_cycles']:.2f}"])
        blocks.append(f"With {banks} banks:")
        blocks.append(rst_table(header, body))

    blocks.append(paragraph(f"""The slowest round trip needs {worst_best:.2f} cycles per tile,
        against the specification's limit of {TILE_BOUND}. At the reset round trip of 12
        cycles the model chooses ``STRIDE`` {chosen[8]['stride']} and ``OFFSET``
        {chosen[8]['offset']} for 8 banks, and ``STRIDE`` {chosen[10]['stride']} and
        ``OFFSET`` {chosen[10]['offset']} for 10 banks."""))

    blocks.append("Lost cycles at a round trip of 12\n---------------------------------")
    blocks.append(paragraph("""Each row gives the best ``OFFSET`` for one ``STRIDE`` and the
        cycles per tile that the tap bundle lost, by cause. A waited write-back or an
        aged refill or drain word can take one of the bundle's banks ahead of it, and
        the bundle can be held for the write-back, refill plane or drain plane that it
        depends on."""))
    body = []
    for banks in BANK_COUNTS:
        for summary in by_key[(banks, 12)]["per_stride"]:
            body.append([banks, summary["stride"], summary["offset"],
                         f"{summary['tile_cycles']:.2f}"]
                        + [f"{summary['losses'][cause]:.2f}" for cause in LOSS_CAUSES])
    header = ["BANKS", "STRIDE", "OFFSET", "cycles", "waited write-back", "aged word",
              "write-back dependency", "refill dependency", "drain dependency"]
    blocks.append(rst_table(header, body))

    blocks.append("Write-back to tap distance\n--------------------------")
    blocks.append(paragraph("""With ``ROWS`` 1 and ``STEPS`` 4, every bundle of levels 2 to 4
        waits for the write-back of the bundle two places earlier. The table gives the
        distances at the ports, from that write-back at the pins to the waiting bundle
        at the tap pins, for every round trip from 4 to 24 with the chosen skews."""))
    body = []
    for banks in BANK_COUNTS:
        seen = Counter()
        for round_trip in ROUND_TRIPS:
            seen[tuple(by_key[(banks, round_trip)]["short_distances"])] += 1
        for distances, count in sorted(seen.items()):
            body.append([banks, count, ", ".join(str(d) for d in distances) or "none"])
    blocks.append(rst_table(["BANKS", "round trips", "distances (cycles)"], body))
    blocks.append(paragraph("""A distance of 9 needs a write-back that waited a cycle, which
        the two bundles of a single row never cause. The sweep with ``ROWS`` 2 in the
        model's ``check`` command shows both 8 and 9."""))

    blocks.append("Timing in the model\n-------------------")
    blocks.append(paragraph("""The plan fixes these cycles in its sections on issue rules and the
        pipeline. The model takes them as follows, and the testbench holds every sweep
        that the model can represent to the model's figures."""))
    timing = [
        ["refill_tready high in t + 1", "fewer than 4 beats in skid and buffer at the start of t, counting one taken in t"],
        ["refill_tready high for plane m >= 2", "from the second cycle after tile m - 2's first grant"],
        ["refill beat taken at the pins", "t"],
        ["beat written to the refill buffer", "end of t + 1"],
        ["beat copied into the wings, requests its banks", "t + 3 at the earliest"],
        ["next refill or drain beat at the head", "cycle after the last word's grant"],
        ["head beat counts as aged", "from its ninth request cycle"],
        ["tap bundle granted", "G"],
        ["bundle at the tap pins", "G + 5"],
        ["write-back at the pins", "W = G + 5 + ROUND_TRIP"],
        ["write-back first try, after a wait", "W + 2, W + 3"],
        ["earliest grant of a bundle that reads it", "cycle after the write-back's grant"],
        ["drain head requests its banks", "cycle after the row's last write-back grant"],
        ["drain word granted", "D"],
        ["drain word written into its reserved place", "end of D + 6"],
        ["beat to the output stage", "D + 7 at the earliest, once the stage held at most one beat at the cycle's start"],
        ["beat at the drain pins", "D + 8 at the earliest"],
    ]
    blocks.append(rst_table(["event", "cycle"], timing))
    paired = {banks: by_key[(banks, 12)]["paired_writebacks"] for banks in BANK_COUNTS}
    blocks.append(paragraph(f"""A write-back that waited and the next write-back on its first try
        are both granted in one cycle when their banks are free, so a bank's write data
        is chosen from two write-backs and a refill word. At a round trip of 12 this
        happens {times(paired[8])} in the 8-bank sweep and {times(paired[10])} in
        the 10-bank sweep with the chosen skews."""))

    outcome = "No problem was found." if not problems else f"{len(problems)} problems were found."
    blocks.append("Checks and omissions\n--------------------")
    blocks.append(paragraph(f"""For every chosen pair, the whole 16-tile sweep and the ``ROWS`` 1
        sweep were run again with the data check on. It tags every SRAM word with its
        level, row and x word, and compares each bundle and drain read with the tag. It
        also checks the port timing of every bundle and write-back, the drain order,
        the refill plane gate, and that no bank is used twice in a cycle. {outcome}"""))
    blocks.append(paragraph("""The model leaves out resets, framing errors, the configuration
        ring and the commit handshake. Refill gaps and drain backpressure are run by
        the model's ``check`` command, not in this table."""))

    Path(path).write_text("\n\n".join(blocks) + "\n")


# Sweep checks

def sweep_violations(result):
    config = result.config
    rows = config.rows
    problems = []

    def fail(message):
        if len(problems) < 10:
            problems.append(f"{config}: {message}")

    grants = result.grant_cycle
    if NEVER in grants:
        fail("not every bundle was granted")
        return problems
    for index in range(1, len(grants)):
        if grants[index] <= grants[index - 1]:
            fail(f"bundle {index} granted out of order")

    # write-back timing at the ports and the readability that follows
    previous = -1
    for index, grant in enumerate(grants):
        at_pins = grant + TAP_LATENCY + config.round_trip
        writeback = result.writeback_grant_cycle[index]
        expected = at_pins + (3 if result.writeback_waited[index] else 2)
        if writeback != expected:
            fail(f"write-back {index} granted in {writeback}, expected {expected}")
        if writeback < previous:
            fail(f"write-back {index} granted before an earlier one")
        previous = writeback
        level = (index // (2 * rows)) % config.steps + 1
        if level >= 2 and grant <= result.writeback_grant_cycle[index - 2 * rows]:
            fail(f"bundle {index} granted before the write-back it reads")

    # refill plane gate, from the second cycle after the tile's first grant
    for plane in range(2, config.tiles):
        taken = result.refill_taken[plane * rows]
        if taken < result.first_grant[plane - 2] + 2:
            fail(f"refill plane {plane} taken in {taken}, less than 2 cycles after tile {plane - 2} started")

    # drain plane gate for the last level
    for tile in range(config.fragments, config.tiles):
        first = bundle_index(config, tile, config.steps, 0, 0)
        if grants[first] <= result.drain_done[tile - config.fragments]:
            fail(f"tile {tile} wrote its last level before plane {tile - config.fragments} drained")

    # drain beats in order, once each
    beats = [beat for beat, _ in result.drain_beats]
    if beats != list(range(config.tiles * rows)):
        fail("drain beats missing, repeated or out of order")

    # single use of every bank, one drain word per wing
    seen = set()
    drain_wings = set()
    for cycle, bank, user in result.bank_usage:
        if (cycle, bank) in seen:
            fail(f"bank {bank} used twice in cycle {cycle}")
        seen.add((cycle, bank))
        if user == "drain":
            if (cycle, bank & 1) in drain_wings:
                fail(f"two drain words in wing {bank & 1} in cycle {cycle}")
            drain_wings.add((cycle, bank & 1))

    for hazard in result.hazards[:5]:
        fail(hazard)
    return problems


# Self-tests

class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def rounding_mismatches(rounding, singles):
    mismatches = []
    for single in singles:
        if is_single_nan(single):
            continue
        if rounding(single) != library_round(single):
            mismatches.append(single)
    return mismatches


def rounding_vectors():
    singles = set()

    # every binary16 value, its neighbours and the midpoints around it
    for half in range(0x10000):
        if is_half_nan(half):
            continue
        single = widen_binary16(half)
        for delta in (-1, 0, 1):
            singles.add((single + delta) & 0xFFFFFFFF)
        if half & 0x7FFF < HALF_INFINITY:
            upper = widen_binary16(half + 1) if (half + 1) & 0x7FFF <= HALF_INFINITY else single
            midpoint = (single + upper) // 2
            for delta in (-1, 0, 1):
                singles.add((midpoint + delta) & 0xFFFFFFFF)

    # random values with an even spread of exponents
    generator = random.Random(20)
    for _ in range(200000):
        exponent = generator.randrange(256)
        singles.add((generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23))
    return sorted(singles)


def check_formats():
    print("formats: widening every binary16 value", flush=True)
    for half in range(0x10000):
        single = widen_binary16(half)
        if is_half_nan(half):
            expect(is_single_nan(single), f"widen {half:#06x} lost its NaN")
            expect(single >> 31 == half >> 15, f"widen {half:#06x} lost the NaN sign")
            expect((single >> 13) & 0x3FF == half & 0x3FF, f"widen {half:#06x} moved the payload")
            expect(single & 0x1FFF == 0, f"widen {half:#06x} set low fraction bits")
        else:
            expected = single_bits(half_value(half))
            expect(single == expected, f"widen {half:#06x} gave {single:#010x}, expected {expected:#010x}")
            expect(round_to_binary16(single) == half, f"round trip of {half:#06x} failed")

    vectors = rounding_vectors()
    print(f"formats: rounding {len(vectors)} FP32 values against the struct module", flush=True)
    mismatches = rounding_mismatches(round_to_binary16, vectors)
    expect(not mismatches, f"rounding differs for {len(mismatches)} values, first {mismatches[:3]}")

    print("formats: special rules", flush=True)
    cases = [
        (0x7FC00000, HALF_NAN), (0xFFC00001, HALF_NAN), (0x7F800001, HALF_NAN),
        (0xFFFFFFFF, HALF_NAN), (0x7F800000, 0x7C00), (0xFF800000, 0xFC00),
        (single_bits(65504.0), 0x7BFF), (single_bits(65519.99609375), 0x7BFF),
        (single_bits(65520.0), 0x7C00), (single_bits(-65520.0), 0xFC00),
        (0x7F7FFFFF, 0x7C00), (single_bits(2.0 ** -24), 0x0001),
        (single_bits(2.0 ** -25), 0x0000), (single_bits(-(2.0 ** -25)), 0x8000),
        (single_bits(2.0 ** -25) + 1, 0x0001), (single_bits(3 * 2.0 ** -25), 0x0002),
        (single_bits(2047 * 2.0 ** -25), 0x0400), (single_bits(2.0 ** -14), 0x0400),
        (single_bits(1023 * 2.0 ** -24), 0x03FF), (0x00000001, 0x0000),
        (0x80000000, 0x8000), (single_bits(1 + 2.0 ** -11), 0x3C00),
        (single_bits(1 + 3 * 2.0 ** -11), 0x3C02), (single_bits(1 + 2.0 ** -11) + 1, 0x3C01),
    ]
    for single, half in cases:
        got = round_to_binary16(single)
        expect(got == half, f"round {single:#010x} gave {got:#06x}, expected {half:#06x}")
    widen_cases = [
        (0x0001, 0x33800000), (0x03FF, single_bits(1023 * 2.0 ** -24)), (0x7C00, 0x7F800000),
        (0xFC00, 0xFF800000), (0x7E00, 0x7FC00000), (0x7D01, 0x7FA02000), (0xFE01, 0xFFC02000),
        (0x8000, 0x80000000),
    ]
    for half, single in widen_cases:
        got = widen_binary16(half)
        expect(got == single, f"widen {half:#06x} gave {got:#010x}, expected {single:#010x}")

    # Show that the comparison catches a rounding that truncates.
    def truncating(single):
        return library_round(single & 0xFFFFE000)
    caught = rounding_mismatches(truncating, vectors)
    expect(caught, "the rounding comparison missed a truncating rounding")
    print(f"formats: a truncating rounding fails on {len(caught)} values, as it must", flush=True)


def mapping_collisions(bank_map, config):
    places = {}
    collisions = 0
    for level in range(5):
        for row in range(16):
            for column in range(2 * config.banks):
                place = (bank_map.bank(level, row, column), bank_map.address(level, row, column))
                if place in places or not 0 <= place[1] < 256:
                    collisions += 1
                places[place] = (level, row, column)
    return collisions


class BankMapWithoutHalf(BankMap):
    def address(self, level, row, word):
        return self.bases[level] + 2 * row


def check_mapping():
    print("mapping: every skew pair is one to one for 8 and 10 banks", flush=True)
    for banks in BANK_COUNTS:
        for stride in range(banks):
            for offset in range(banks):
                config = SweepConfig(banks=banks, stride=stride, offset=offset)
                bank_map = BankMap(config)
                expect(mapping_collisions(bank_map, config) == 0,
                       f"mapping collides for {config}")

                # four consecutive words in four consecutive banks, two per wing
                for word in range(-2, 4 * banks):
                    banks_read = [bank_map.bank(2, 5, word + i) for i in range(4)]
                    first = banks_read[0]
                    expect(banks_read == [(first + i) % banks for i in range(4)],
                           f"bundle at word {word} is not on consecutive banks: {config}")
                    expect(sorted(bank & 1 for bank in banks_read) == [0, 0, 1, 1],
                           f"bundle at word {word} is not two banks per wing: {config}")

    config = SweepConfig()
    caught = mapping_collisions(BankMapWithoutHalf(config), config)
    expect(caught, "the collision check missed a mapping without the half bit")
    print(f"mapping: a mapping without the half bit gives {caught} collisions, as it must", flush=True)


def check_sweeps():
    scenarios = [
        ("8 banks, stride 2, offset 0", SweepConfig(banks=8, stride=2, offset=0), {}),
        ("8 banks, stride 3, offset 0", SweepConfig(banks=8, stride=3, offset=0), {}),
        ("10 banks, stride 1, offset 4", SweepConfig(banks=10, stride=1, offset=4), {}),
        ("10 banks, stride 2, offset 3", SweepConfig(banks=10, stride=2, offset=3), {}),
        ("8 banks, round trip 4", SweepConfig(banks=8, stride=2, offset=0, round_trip=4), {}),
        ("10 banks, round trip 24", SweepConfig(banks=10, stride=4, offset=5, round_trip=24), {}),
        ("one row", SweepConfig(rows=1), {}),
        ("two rows", SweepConfig(rows=2), {}),
        ("one step", SweepConfig(steps=1, tiles=8), {}),
        ("stride 0", SweepConfig(stride=0, offset=0, tiles=8), {}),
        ("drain ready toggling", SweepConfig(), {"drain_ready": lambda cycle: cycle % 2 == 0}),
        ("drain ready low for 2000 cycles", SweepConfig(),
         {"drain_ready": lambda cycle: not 300 <= cycle < 2300}),
        ("refill with gaps", SweepConfig(banks=10, stride=1, offset=4),
         {"refill_valid": lambda cycle: cycle % 5 < 2}),
    ]
    for name, config, options in scenarios:
        result = SweepModel(config, **options).run()
        problems = sweep_violations(result)
        expect(not problems, f"sweep '{name}' failed:\n  " + "\n  ".join(problems))
        distances = sorted(Counter(result.writeback_to_tap_distances()).items())
        print(f"sweep: {name}: {result.cycles} cycles, "
              f"distances {distances or 'none'}", flush=True)

        if name == "drain ready low for 2000 cycles":
            held = [cycle for cycle, cause in result.lost_cycles if cause == "drain dependency"]
            expect(held, "a long drain stall did not stop bundle issue")
        if name == "one row":
            expect(set(d for d, _ in distances) <= {8, 9}, "a write-back to tap distance is not 8 or 9")
        if name == "two rows":
            expect({d for d, _ in distances} == {8, 9}, "two rows did not show distances 8 and 9")

    # Show that the data check and the drain order check catch faults.
    config = SweepConfig()
    result = SweepModel(config, bank_map=BankMapWithoutHalf(config)).run()
    caught = sweep_violations(result)
    expect(caught, "the data check missed a mapping without the half bit")
    print(f"sweep: a mapping without the half bit fails with {len(result.hazards)} bad reads, as it must",
          flush=True)
    result = SweepModel(config).run()
    result.drain_beats[3], result.drain_beats[4] = result.drain_beats[4], result.drain_beats[3]
    expect(sweep_violations(result), "the drain order check missed two swapped beats")
    print("sweep: two swapped drain beats fail the order check, as they must", flush=True)


def run_checks():
    started = time.monotonic()
    try:
        check_formats()
        check_mapping()
        check_sweeps()
    except CheckFailed as failure:
        print(f"FAIL {failure}", flush=True)
        return 1
    print(f"PASS model self-tests in {time.monotonic() - started:.1f} s", flush=True)
    return 0


# Testbench sweeps

DRAIN_HIGH = 0
DRAIN_STALL = 1
DRAIN_SCRAMBLED = 2
DRAIN_HELD = 3
REFILL_BURST = 0
REFILL_GAPS = 1

# drain_tready plans, in model cycles (the first refill beat is taken in cycle 1)
STALL_TOGGLE_FROM = 450
STALL_LOW_FROM = 750
STALL_LOW_CYCLES = 2000
STALL_SCRAMBLED_UNTIL = 3300
SCRAMBLED_LOW_FROM = 60
SCRAMBLED_LOW_CYCLES = 300

# drain_tready held low from the start of a sweep while a test works the ring, released here
HOLD_FOR_REGISTERS = 2000
HOLD_FOR_RING_RESETS = 4500
HOLD_FOR_RING_COMMIT = 1500
HOLD_FOR_WRITEBACK = 2000
HOLD_FOR_TAKE = 400
TAKE_OFFSETS = 64


def scrambled_bit(cycle):
    """Bit 16 of a 32-bit linear congruential step, as the testbench computes it"""
    return (((cycle * 1103515245 + 12345) & 0xFFFFFFFF) >> 16) & 1


def drain_plan_ready(plan, release, cycle):
    if plan == DRAIN_HELD:
        return cycle >= release
    if plan == DRAIN_STALL:
        if cycle < STALL_TOGGLE_FROM:
            return True
        if cycle < STALL_LOW_FROM:
            return cycle % 2 == 1
        if cycle < STALL_LOW_FROM + STALL_LOW_CYCLES:
            return False
        if cycle < STALL_SCRAMBLED_UNTIL:
            return scrambled_bit(cycle) == 1
        return True
    if plan == DRAIN_SCRAMBLED:
        if SCRAMBLED_LOW_FROM <= cycle < SCRAMBLED_LOW_FROM + SCRAMBLED_LOW_CYCLES:
            return False
        return scrambled_bit(cycle) == 1
    return True


def refill_gap(packet):
    """Idle cycles after refill packet number packet of a sweep"""
    return (packet * 53 + 17) % 151


def bench_sweeps(banks):
    """Every sweep that the testbench holds to the model, as (ROWS, STEPS, STRIDE, OFFSET,
    ROUND_TRIP, TILES, drain plan, drain release, refill plan)"""
    reset_stride, reset_offset = (2, 5) if banks == 10 else (4, 2)
    sweeps = [
        # workload
        (1, 4, 3, 0, 12, 4), (2, 4, 3, 0, 12, 4), (3, 4, 0, 2, 8, 6),
        (16, 4, reset_stride, reset_offset, 12, 16),
        # refill, drain
        (16, 3, 3, 0, 12, 4, DRAIN_HIGH, 0, REFILL_GAPS), (16, 1, 3, 0, 12, 1), (1, 2, 3, 0, 12, 1),
        (8, 4, 1, 2, 5, 6), (16, 4, 2, 0, 12, 16, DRAIN_STALL), (3, 1, 3, 0, 12, 8, DRAIN_SCRAMBLED),
        (16, 3, 0, 3, 12, 16), (16, 4, 0, 1, 8, 6), (16, 4, banks - 1, 6, 8, 6), (2, 1, 0, 2, 8, 8),
        # core reset, handshakes, ring reset
        (16, 4, 3, 0, 12, 6), (4, 3, 5, 2, 10, 3), (2, 2, 3, 0, 8, 2), (4, 2, 3, 0, 12, 1),
        (3, 2, 5, 1, 9, 2), (2, 1, 3, 0, 12, 2), (2, 1, 3, 0, 12, 1),
        (16, 4, 3, 0, 12, 8, DRAIN_HELD, HOLD_FOR_RING_RESETS), (4, 2, 3, 0, 12, 2, DRAIN_HELD, HOLD_FOR_RING_COMMIT),
        # registers
        (16, 4, 3, 0, 12, 6, DRAIN_HELD, HOLD_FOR_REGISTERS),
        (5, 2, 6, 3, 7, 3), (6, 2, 6, 3, 7, 2), (4, 2, 5, 1, 9, 2),
        # wrap
        (4, 4, 0, 0, 12, 3), (5, 3, 1, 1, 4, 3), (6, 2, 2, 5, 24, 3), (16, 4, 3, 0, 12, 2),
        (7, 4, 5, 3, 16, 2), (4, 1, 7, 7, 8, 4), (3, 4, 4, 2, 20, 3), (8, 3, 6, 1, 6, 2),
        # formats, random start, write-back errors
        (16, 1, 3, 0, 12, 3), (8, 2, 3, 0, 12, 4), (4, 2, 3, 0, 12, 3), (4, 2, 3, 0, 12, 2),
        (16, 4, 3, 0, 12, 6, DRAIN_HELD, HOLD_FOR_WRITEBACK),
        # refill offered in core resets
        (16, 1, reset_stride, reset_offset, 12, 2),
    ]
    sweeps += [(4, 2, 3, 0, 12, 1, DRAIN_HELD, HOLD_FOR_TAKE + offset) for offset in range(TAKE_OFFSETS)]
    return [sweep + (DRAIN_HIGH, 0, REFILL_BURST)[len(sweep) - 6:] for sweep in sweeps]


def sweep_figures(banks, sweep):
    rows, steps, stride, offset, round_trip, tiles, drain_plan, release, refill_plan = sweep
    config = SweepConfig(banks=banks, rows=rows, steps=steps, stride=stride, offset=offset,
                         round_trip=round_trip, tiles=tiles)
    options = {"drain_ready": lambda cycle: drain_plan_ready(drain_plan, release, cycle)}
    if refill_plan == REFILL_GAPS:
        options["refill_gaps"] = refill_gap
    result = SweepModel(config, **options).run()
    problems = sweep_violations(result)
    if problems:
        raise CheckFailed(f"sweep {sweep} with {banks} banks:\n  " + "\n  ".join(problems))

    # cycles from the first bundle at the tap pins, which is its grant plus the tap latency
    first = result.first_grant[0]
    span = result.first_grant[tiles - 1] - first
    bundle_sum = sum(grant - first for grant in result.grant_cycle)
    drain_cycles = [cycle - first - TAP_LATENCY for _, cycle in result.drain_beats]

    # cycles from the first refill beat
    first_beat = result.refill_taken[0]
    first_bundle = first + TAP_LATENCY - first_beat
    refill_sum = sum(cycle - first_beat for cycle in result.refill_taken)
    return [span, bundle_sum, drain_cycles[-1], sum(drain_cycles), first_bundle, refill_sum]


def write_figures(path):
    lines = []
    for banks in BANK_COUNTS:
        for sweep in bench_sweeps(banks):
            figures = sweep_figures(banks, sweep)
            print(f"BANKS {banks:2} sweep {sweep}: span {figures[0]}, last drain beat {figures[2]}")
            lines.append("'{" + ", ".join(str(value) for value in (banks,) + sweep + tuple(figures)) + "}")
    constants = [
        ("DRAIN_PLAN_HIGH", DRAIN_HIGH), ("DRAIN_PLAN_STALL", DRAIN_STALL),
        ("DRAIN_PLAN_SCRAMBLED", DRAIN_SCRAMBLED), ("DRAIN_PLAN_HELD", DRAIN_HELD),
        ("REFILL_PLAN_BURST", REFILL_BURST), ("REFILL_PLAN_GAPS", REFILL_GAPS),
        ("STALL_TOGGLE_FROM", STALL_TOGGLE_FROM), ("STALL_LOW_FROM", STALL_LOW_FROM),
        ("STALL_LOW_CYCLES", STALL_LOW_CYCLES), ("STALL_SCRAMBLED_UNTIL", STALL_SCRAMBLED_UNTIL),
        ("SCRAMBLED_LOW_FROM", SCRAMBLED_LOW_FROM), ("SCRAMBLED_LOW_CYCLES", SCRAMBLED_LOW_CYCLES),
        ("HOLD_FOR_REGISTERS", HOLD_FOR_REGISTERS), ("HOLD_FOR_RING_RESETS", HOLD_FOR_RING_RESETS),
        ("HOLD_FOR_RING_COMMIT", HOLD_FOR_RING_COMMIT), ("HOLD_FOR_WRITEBACK", HOLD_FOR_WRITEBACK),
        ("HOLD_FOR_TAKE", HOLD_FOR_TAKE), ("TAKE_OFFSETS", TAKE_OFFSETS),
    ]
    text = [
        "// Reference model figures for the testbench sweeps",
        "//",
        "// Generated by python3 model/window_buffer_model.py figures --out " + str(path) + " (make model).",
        "// Regenerate the file rather than edit it.",
        "",
        "package window_buffer_model_figures;",
        "",
        "  // drain_tready and refill_tvalid plans, in cycles from the first refill beat (cycle 1)",
    ]
    text += [f"  localparam int {name} = {value};" for name, value in constants]
    text += [
        "",
        "  // BANKS, ROWS, STEPS, STRIDE, OFFSET, ROUND_TRIP, TILES, drain plan, drain release, refill",
        "  // plan, then the span to the last tile's first bundle, the sum over every bundle, the last",
        "  // drain beat and the sum over every drain beat, in cycles from the first bundle at the tap",
        "  // pins, and the first bundle and the sum over every refill beat, in cycles from the first",
        "  // refill beat",
        "  localparam int MODEL_KEYS = 10;",
        "  localparam int MODEL_FIELDS = 16;",
        f"  localparam int MODEL_SWEEPS = {len(lines)};",
        "  localparam int MODEL_SWEEP [MODEL_SWEEPS][MODEL_FIELDS] = '{",
    ]
    text += ["    " + line + ("," if index < len(lines) - 1 else "") for index, line in enumerate(lines)]
    text += ["  };", "", "endpackage"]
    Path(path).write_text("\n".join(text) + "\n")
    print(f"{len(lines)} sweeps written to {path}")


# Single sweep

def run_sweep(arguments):
    config = SweepConfig(banks=arguments.banks, rows=arguments.rows, steps=arguments.steps,
                         stride=arguments.stride, offset=arguments.offset,
                         round_trip=arguments.round_trip, tiles=arguments.tiles)
    result = SweepModel(config).run()
    problems = sweep_violations(result)
    print(f"sweep {config}")
    print(f"  finished in {result.cycles} cycles, first bundle in cycle {result.first_grant[0]}")
    if config.tiles > LAST_TILE:
        print(f"  tile cycles (tiles {FIRST_TILE} to {LAST_TILE}): "
              f"{result.tile_cycles(FIRST_TILE, LAST_TILE):.2f}")
        for cause, cycles in result.losses(FIRST_TILE, LAST_TILE).items():
            print(f"  lost to {cause}: {cycles:.2f} per tile")
    distances = sorted(Counter(result.writeback_to_tap_distances()).items())
    print(f"  write-back to tap distances (cycles, count): {distances or 'none'}")
    for problem in problems:
        print(f"  FAIL {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Window buffer reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="search the skews for every round trip")
    table.add_argument("--processes", type=int, default=4)
    table.add_argument("--record", help="also write the run record to this file")

    commands.add_parser("check", help="run the self-tests")

    figures = commands.add_parser("figures", help="write the figures of the testbench sweeps")
    figures.add_argument("--out", required=True)

    sweep = commands.add_parser("sweep", help="run one sweep and print its figures")
    defaults = SweepConfig()
    for name in ("banks", "rows", "steps", "stride", "offset", "round_trip", "tiles"):
        sweep.add_argument("--" + name.replace("_", "-"), type=int, default=getattr(defaults, name))

    arguments = parser.parse_args()

    if arguments.command == "check":
        return run_checks()
    if arguments.command == "sweep":
        return run_sweep(arguments)
    if arguments.command == "figures":
        try:
            write_figures(arguments.out)
        except CheckFailed as failure:
            print(f"FAIL {failure}", flush=True)
            return 1
        return 0

    started = time.monotonic()
    rows = build_table(min(max(arguments.processes, 1), 4))
    print(format_table(rows))
    if arguments.record:
        write_record(arguments.record, rows)
        print(f"record written to {arguments.record}")
    problems = [problem for row in rows for problem in row["problems"]]
    worst = max(row["best"]["tile_cycles"] for row in rows)
    print(f"slowest round trip: {worst:.2f} cycles per tile, limit {TILE_BOUND}; "
          f"{time.monotonic() - started:.1f} s")
    if problems or worst > TILE_BOUND:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
