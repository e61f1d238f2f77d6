"""Window buffer bank schedule"""

from collections import deque
from dataclasses import dataclass, field

NEVER = 1 << 60

TAP_LATENCY = 5
WRITEBACK_REQUEST_DELAY = 2
AGE_LIMIT = 8
REFILL_BUFFER_BEATS = 4
DRAIN_PLACES = 3
DRAIN_OUTPUT_BEATS = 2

# A drain word granted in G is written into its place at the end of G + 6.
DRAIN_WORD_DELAY = 7

LOSS_CAUSES = (
    "waited write-back",
    "aged refill or drain",
    "write-back dependency",
    "refill dependency",
    "drain dependency",
)


@dataclass(frozen=True)
class SweepConfig:
    banks: int = 8
    rows: int = 16
    steps: int = 4
    stride: int = 2
    offset: int = 0
    round_trip: int = 12
    tiles: int = 16
    bases: tuple = (0, 32, 64, 96, 128)

    @property
    def fragments(self):
        return self.banks // 2

    def validate(self):
        if self.banks not in (8, 10):
            raise ValueError(f"BANKS must be 8 or 10, not {self.banks}")
        limits = {
            "rows": (1, 16),
            "steps": (1, 4),
            "stride": (0, self.banks - 1),
            "offset": (0, self.banks - 1),
            "round_trip": (4, 24),
            "tiles": (1, 255),
        }
        for name, (low, high) in limits.items():
            value = getattr(self, name)
            if not low <= value <= high:
                raise ValueError(f"{name} {value} is outside {low} to {high}")


class BankMap:

    def __init__(self, config):
        self.banks = config.banks
        self.stride = config.stride
        self.offset = config.offset
        self.bases = config.bases

    def skew(self, row, level):
        return (self.stride * row + self.offset * level) % self.banks

    def bank(self, level, row, word):
        column = word % (2 * self.banks)
        return (column + self.skew(row, level)) % self.banks

    def address(self, level, row, word):
        column = word % (2 * self.banks)
        high = 1 if column >= self.banks else 0
        return self.bases[level] + 2 * row + high


def word_is_defined(level, word):
    # Halo words west of the first fragment are never written in a sweep.
    return word >= -level


class Bundle:
    __slots__ = (
        "index", "tile", "level", "row", "half", "first_word",
        "read_banks", "read_mask", "writeback_banks", "writeback_mask",
    )


def sweep_bundles(config, bank_map):
    bundles = []
    for tile in range(config.tiles):
        for level in range(1, config.steps + 1):
            for row in range(config.rows):
                for half in (0, 1):
                    bundle = Bundle()
                    bundle.index = len(bundles)
                    bundle.tile = tile
                    bundle.level = level
                    bundle.row = row
                    bundle.half = half
                    bundle.first_word = 4 * tile - level - 1 + 2 * half
                    bundle.read_banks = tuple(
                        bank_map.bank(level - 1, row, bundle.first_word + i) for i in range(4))
                    bundle.writeback_banks = tuple(
                        bank_map.bank(level, row, bundle.first_word + 1 + i) for i in range(2))
                    bundle.read_mask = sum(1 << bank for bank in bundle.read_banks)
                    bundle.writeback_mask = sum(1 << bank for bank in bundle.writeback_banks)
                    bundles.append(bundle)
    return bundles


def bundle_index(config, tile, level, row, half):
    return ((tile * config.steps + level - 1) * config.rows + row) * 2 + half


class DrainPlace:
    __slots__ = ("beat", "ready_cycle", "words")

    def __init__(self, beat):
        self.beat = beat
        self.ready_cycle = 0
        self.words = 0


class StreamHead:
    __slots__ = ("plane", "row", "pending", "age", "place")

    def __init__(self, plane, row, pending):
        self.plane = plane
        self.row = row
        self.pending = pending
        self.age = 0
        self.place = None


@dataclass
class SweepResult:
    config: SweepConfig
    cycles: int
    grant_cycle: list
    writeback_grant_cycle: list
    writeback_waited: list
    first_grant: list
    refill_taken: list
    drain_done: list
    drain_beats: list
    lost_cycles: list
    hazards: list
    bank_usage: list = field(repr=False)
    aged_word_grants: int = 0

    def tile_cycles(self, first_tile=4, last_tile=12):
        span = self.first_grant[last_tile] - self.first_grant[first_tile]
        return span / (last_tile - first_tile)

    def losses(self, first_tile=4, last_tile=12):
        start = self.first_grant[first_tile]
        end = self.first_grant[last_tile]
        counts = dict.fromkeys(LOSS_CAUSES, 0)
        for cycle, cause in self.lost_cycles:
            if start <= cycle < end:
                counts[cause] += 1
        return {cause: count / (last_tile - first_tile) for cause, count in counts.items()}

    def writeback_waits(self, first_tile=4, last_tile=12):
        start = self.first_grant[first_tile]
        end = self.first_grant[last_tile]
        waits = sum(1 for index, waited in enumerate(self.writeback_waited)
                    if waited and start <= self.grant_cycle[index] < end)
        return waits / (last_tile - first_tile)

    def writeback_to_tap_distances(self):
        """Distances at the ports from a write-back to the bundle that waited for it"""
        config = self.config
        held = {cycle for cycle, cause in self.lost_cycles if cause == "write-back dependency"}
        distances = []
        for index, grant in enumerate(self.grant_cycle):
            if grant == NEVER or index < 2 * config.rows or grant - 1 not in held:
                continue
            level = (index // (2 * config.rows)) % config.steps + 1
            if level < 2:
                continue
            source = index - 2 * config.rows
            writeback_at_pins = self.grant_cycle[source] + TAP_LATENCY + config.round_trip
            distances.append(grant + TAP_LATENCY - writeback_at_pins)
        return distances


class SweepModel:

    def __init__(self, config, drain_ready=None, refill_valid=None, check_data=True,
                 stop_tile=None, cycle_limit=None, bank_map=None, refill_gaps=None):
        config.validate()
        self.config = config
        self.bank_map = bank_map or BankMap(config)
        self.bundles = sweep_bundles(config, self.bank_map)
        self.drain_ready = drain_ready or (lambda cycle: True)
        self.refill_valid = refill_valid or (lambda cycle: True)
        self.refill_gaps = refill_gaps or (lambda packet: 0)
        self.check_data = check_data
        self.stop_tile = stop_tile
        self.cycle_limit = cycle_limit or 100 * len(self.bundles) + 10000

    def stream_words(self, level, plane, row):
        first = 4 * plane - level
        return [(self.bank_map.bank(level, row, first + i), i) for i in range(4)]

    def run(self):
        config = self.config
        bank_map = self.bank_map
        bundles = self.bundles
        check_data = self.check_data
        rows = config.rows
        steps = config.steps
        fragments = config.fragments
        bundle_count = len(bundles)
        beat_count = config.tiles * rows

        grant_cycle = [NEVER] * bundle_count
        writeback_grant = [NEVER] * bundle_count
        writeback_waited = [False] * bundle_count
        first_grant = [NEVER] * config.tiles
        plane_done = [NEVER] * config.tiles
        drain_done = [NEVER] * config.tiles
        refill_taken = []
        drain_beats = []
        lost_cycles = []
        hazards = []
        bank_usage = []
        memory = {}
        aged_word_grants = 0

        next_bundle = 0
        tiles_started = 0
        writeback_queue = deque()
        waited_writeback = None

        refill_offered = 0
        refill_next_offer = 0
        refill_ready = False
        refill_skid = None
        refill_buffer = deque()
        refill_head = None

        drain_next = 0
        drain_head = None
        drain_fifo = deque()
        drain_output = deque()

        def read_word(level, row, word, bank, cycle, reader):
            bank_usage.append((cycle, bank, reader))
            if not word_is_defined(level, word):
                return
            found = memory.get((bank, bank_map.address(level, row, word)))
            if found != (level, row, word):
                hazards.append(
                    f"cycle {cycle}: {reader} read level {level} row {row} word {word} "
                    f"from bank {bank} and found {found}")

        def write_word(level, row, word, bank, cycle, writer):
            bank_usage.append((cycle, bank, writer))
            memory[(bank, bank_map.address(level, row, word))] = (level, row, word)

        def grant_writeback(index, cycle):
            bundle = bundles[index]
            writeback_grant[index] = cycle
            if check_data:
                for i in range(2):
                    write_word(bundle.level, bundle.row, bundle.first_word + 1 + i,
                               bundle.writeback_banks[i], cycle, "write-back")
            return bundle.writeback_mask

        def grant_words(head, is_drain, busy, drain_wings, cycle):
            nonlocal aged_word_grants
            level = steps if is_drain else 0
            first = 4 * head.plane - level
            remaining = []
            for bank, i in head.pending:
                wing = 1 << (bank & 1)
                if busy & (1 << bank) or (is_drain and drain_wings & wing):
                    remaining.append((bank, i))
                    continue
                busy |= 1 << bank
                if head.age >= AGE_LIMIT:
                    aged_word_grants += 1
                if is_drain:
                    drain_wings |= wing
                    head.place.ready_cycle = max(head.place.ready_cycle, cycle + DRAIN_WORD_DELAY)
                    head.place.words += 1
                    if check_data:
                        read_word(level, head.row, first + i, bank, cycle, "drain")
                elif check_data:
                    write_word(level, head.row, first + i, bank, cycle, "refill")
            head.pending = remaining
            if not remaining and head.row == rows - 1:
                if is_drain:
                    drain_done[head.plane] = cycle
                else:
                    plane_done[head.plane] = cycle
            return busy, drain_wings

        def ordered_heads():
            heads = []
            if refill_head is not None and refill_head.pending:
                heads.append((refill_head, False))
            if drain_head is not None and drain_head.pending:
                if heads and drain_head.age > refill_head.age:
                    heads.insert(0, (drain_head, True))
                else:
                    heads.append((drain_head, True))
            return heads

        cycle = 0
        while True:
            if cycle > self.cycle_limit:
                raise RuntimeError(f"sweep not finished after {cycle} cycles: {config}")

            busy = 0
            drain_wings = 0

            # Count the refill beats and started tiles before this cycle's moves. refill_tready
            # is registered from them, so a beat that leaves for the wings now frees its place
            # only for the cycle after next.
            refill_committed = len(refill_buffer) + (refill_skid is not None)
            tiles_started_before = tiles_started

            # check the bundle in the request register against its dependencies
            request = None
            held_by = None
            if next_bundle < bundle_count:
                bundle = bundles[next_bundle]
                if bundle.level == 1:
                    if plane_done[bundle.tile] >= cycle:
                        held_by = "refill dependency"
                elif writeback_grant[next_bundle - 2 * rows] >= cycle:
                    held_by = "write-back dependency"
                if held_by is None and bundle.level == steps and bundle.tile >= fragments:
                    if drain_done[bundle.tile - fragments] >= cycle:
                        held_by = "drain dependency"
                if held_by is None:
                    request = bundle

            # grant the write-back that waited
            if waited_writeback is not None:
                busy |= grant_writeback(waited_writeback, cycle)
                waited_writeback = None
            waited_mask = busy

            # grant aged refill and drain words
            for head, is_drain in ordered_heads():
                if head.age >= AGE_LIMIT:
                    busy, drain_wings = grant_words(head, is_drain, busy, drain_wings, cycle)

            # grant the tap bundle on all four banks or none
            if request is not None:
                if request.read_mask & busy:
                    if request.read_mask & waited_mask:
                        held_by = "waited write-back"
                    else:
                        held_by = "aged refill or drain"
                else:
                    busy |= request.read_mask
                    grant_cycle[request.index] = cycle
                    if check_data:
                        for i in range(4):
                            read_word(request.level - 1, request.row, request.first_word + i,
                                      request.read_banks[i], cycle, f"bundle {request.index}")
                    writeback_queue.append(
                        (cycle + TAP_LATENCY + config.round_trip + WRITEBACK_REQUEST_DELAY,
                         request.index))
                    if request.level == 1 and request.row == 0 and request.half == 0:
                        first_grant[request.tile] = cycle
                        tiles_started += 1
                    next_bundle += 1
            if held_by is not None:
                lost_cycles.append((cycle, held_by))

            # try the write-back that arrives now
            if writeback_queue and writeback_queue[0][0] == cycle:
                index = writeback_queue.popleft()[1]
                if bundles[index].writeback_mask & busy:
                    waited_writeback = index
                    writeback_waited[index] = True
                else:
                    busy |= grant_writeback(index, cycle)

            # grant the other refill and drain words
            for head, is_drain in ordered_heads():
                if head.age < AGE_LIMIT:
                    busy, drain_wings = grant_words(head, is_drain, busy, drain_wings, cycle)

            # send a drain beat, then move a complete beat to the output stage
            places_used = len(drain_fifo)
            output_held = len(drain_output)
            if drain_output and self.drain_ready(cycle):
                drain_beats.append((drain_output.popleft(), cycle))
                if drain_beats[-1][0] == beat_count - 1:
                    break
            if drain_fifo and output_held < DRAIN_OUTPUT_BEATS:
                front = drain_fifo[0]
                if front.words == 4 and front.ready_cycle <= cycle:
                    drain_output.append(drain_fifo.popleft().beat)

            # move the drain head on, reserving its place first
            if drain_head is not None:
                if drain_head.pending:
                    drain_head.age = min(drain_head.age + 1, AGE_LIMIT)
                else:
                    drain_head = None
            if drain_head is None and drain_next < beat_count and places_used < DRAIN_PLACES:
                plane, row = divmod(drain_next, rows)
                second = bundle_index(config, plane, steps, row, 1)
                if writeback_grant[second - 1] <= cycle and writeback_grant[second] <= cycle:
                    drain_head = StreamHead(plane, row, self.stream_words(steps, plane, row))
                    drain_head.place = DrainPlace(drain_next)
                    drain_fifo.append(drain_head.place)
                    drain_next += 1

            # move the refill head on from the buffer
            if refill_head is not None:
                if refill_head.pending:
                    refill_head.age = min(refill_head.age + 1, AGE_LIMIT)
                else:
                    refill_head = None
            if refill_head is None and refill_buffer:
                plane, row = divmod(refill_buffer.popleft(), rows)
                refill_head = StreamHead(plane, row, self.stream_words(0, plane, row))

            # widen the skid register into the buffer, then take a beat at the pins
            if refill_skid is not None:
                refill_buffer.append(refill_skid)
                refill_skid = None
            taken = refill_ready and cycle >= refill_next_offer and self.refill_valid(cycle)
            if taken:
                refill_skid = refill_offered
                refill_taken.append(cycle)
                refill_offered += 1

                # hold the next packet back by its gap
                if refill_offered % rows == 0:
                    refill_next_offer = cycle + 1 + self.refill_gaps(refill_offered // rows - 1)

            # register refill_tready for the next cycle
            plane = refill_offered // rows
            plane_allowed = plane < 2 or tiles_started_before >= plane - 1
            room = refill_committed + taken < REFILL_BUFFER_BEATS
            refill_ready = refill_offered < beat_count and plane_allowed and room

            if self.stop_tile is not None and first_grant[self.stop_tile] != NEVER:
                break
            cycle += 1

        return SweepResult(
            config=config,
            cycles=cycle,
            grant_cycle=grant_cycle,
            writeback_grant_cycle=writeback_grant,
            writeback_waited=writeback_waited,
            first_grant=first_grant,
            refill_taken=refill_taken,
            drain_done=drain_done,
            drain_beats=drain_beats,
            lost_cycles=lost_cycles,
            hazards=hazards,
            bank_usage=bank_usage,
            aged_word_grants=aged_word_grants,
        )
