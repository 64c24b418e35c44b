import bisect
from collections import deque
from dataclasses import dataclass, field

from .counters import COUNTER_NAMES
from .descriptor import derive

CHANNEL_INPUT = 0
CHANNEL_WEIGHT = 1
CHANNEL_OUTPUT = 2
CHANNEL_HOST = 3
ENGINE_CHANNELS = (CHANNEL_INPUT, CHANNEL_WEIGHT, CHANNEL_OUTPUT)

BUCKET_FULL = 4096
BUCKET_LIMIT = 8191
RETURN_CREDITS = 64
OUTSTANDING_LIMIT = 16
LINK_DEPTH = 8
LINK_LATENCY = 3
CREDIT_LATENCY = 3
SENDER_CLEAR_DELAY = 2
LINK_CLEAR_CYCLES = 4
INPUT_BUFFER_BEATS = 64
INPUT_ROW_QUEUE = 4
INPUT_SETUP_CYCLES = 14
WEIGHT_BUFFER_BEATS = 64
WEIGHT_QUEUE_WORDS = 4
RECORD_WORDS = 10
OUTPUT_FIFO_BEATS = 4
TILE_WRITTEN_DELAY = 6
READ_STAGES = 6
FRONT_DRAIN_CYCLES = 4
UNIT_TAKE_DELAY = 7
UNIT_BUSY_CYCLES = 39
F23_UNIT_TAKE_DELAY = 24
F23_UNIT_BUSY_CYCLES = 38
MAX_BURST_BEATS = 32


class ScheduleError(Exception):
    """The record contradicts the schedule, so no counter can be predicted."""


@dataclass
class Request:
    cycle: int
    write: bool
    address: int
    beats: int
    bytes: int


@dataclass(frozen=True)
class Offer:
    bytes: int
    write: bool
    beats: int
    address: int


@dataclass
class Record:
    """Bridge and register-side events of one run, in core cycles of the trace."""
    starts: list = field(default_factory=list)
    dones: list = field(default_factory=list)
    requests: dict = field(default_factory=lambda: {c: [] for c in range(4)})
    reads: dict = field(default_factory=lambda: {c: [] for c in range(4)})
    beats: dict = field(default_factory=lambda: {c: [] for c in range(4)})
    completions: dict = field(default_factory=lambda: {c: [] for c in range(4)})
    errors: set = field(default_factory=set)
    queue: list = field(default_factory=list)
    clears: list = field(default_factory=list)
    aborts: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    limiters: list = field(default_factory=list)
    sdram: list = field(default_factory=list)
    links: list = field(default_factory=list)
    hides: dict = field(default_factory=dict)


def changes(events, name):
    if any(later[0] <= earlier[0] for earlier, later in zip(events, events[1:])):
        raise ScheduleError("%s changes are not in cycle order" % name)
    return [cycle for cycle, _ in events], [value for _, value in events]


class Timeline:
    """Bridge events by channel and cycle, as the units look them up."""

    def __init__(self, record=None):
        self.grants = {channel: {} for channel in range(4)}
        self.reads = {channel: set() for channel in range(4)}
        self.beats = {channel: set() for channel in range(4)}
        self.completions = {channel: set() for channel in range(4)}
        self.errors = set()
        self.queue_changes, self.queue_ready_after = [], []
        self.rate_changes, self.rates = [], []
        self.sdram_changes, self.sdram_ready_after = [], []
        self.link_changes, self.link_clear_after = [], []
        self.hide_changes = {}
        self.aborts = set()
        if record is None:
            return
        self.errors = set(record.errors)
        self.aborts = set(record.aborts)
        self.queue_changes, self.queue_ready_after = changes(record.queue, "command queue")
        self.rate_changes, self.rates = changes(record.limiters, "LIMITER")
        self.sdram_changes, self.sdram_ready_after = changes(record.sdram, "SDRAM ready")
        self.link_changes, self.link_clear_after = changes(record.links, "link clear")
        for link, events in record.hides.items():
            self.hide_changes[link] = changes(events, "link stall")
        for begin, end in zip(self.link_changes, self.link_changes[1:]):
            if self.link_clear(begin) and end - begin < LINK_CLEAR_CYCLES:
                raise ScheduleError("cycle %d: a link clear of %d cycles" % (begin, end - begin))
        for channel in range(4):
            for request in record.requests[channel]:
                self.grants[channel][request.cycle] = request
            for events, cycles in ((self.reads, record.reads), (self.beats, record.beats),
                                   (self.completions, record.completions)):
                events[channel].update(cycles[channel])
                if len(events[channel]) != len(cycles[channel]):
                    raise ScheduleError("channel %d has two events of one kind in one cycle" % channel)

    def queue_ready(self, t):
        # the queue is ready from reset until its first recorded change
        index = bisect.bisect_right(self.queue_changes, t)
        return True if index == 0 else self.queue_ready_after[index - 1]

    def sdram_ready(self, t):
        index = bisect.bisect_right(self.sdram_changes, t)
        return True if index == 0 else self.sdram_ready_after[index - 1]

    def link_clear(self, t):
        # the receiving ends of the links are cleared in cycle t
        index = bisect.bisect_right(self.link_changes, t)
        return False if index == 0 else self.link_clear_after[index - 1]

    def hidden(self, kind, channel, t):
        # the testbench hides the head of the link from the bridge in cycle t
        cycles, hidden_after = self.hide_changes.get((kind, channel), ([], []))
        index = bisect.bisect_right(cycles, t)
        return False if index == 0 else hidden_after[index - 1]

    def rate(self, t, default=None):
        """LIMITER as the bridge sees it in cycle t, or the default when the record has no setting."""
        index = bisect.bisect_right(self.rate_changes, t)
        if index == 0:
            if default is None:
                raise ScheduleError("cycle %d: the record gives no LIMITER setting" % t)
            return default
        return self.rates[index - 1]


TAP_LINES = {"u", "v", "y", "s", "q", "o"}


def read_record(lines):
    record = Record()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        try:
            cycle = int(words[0])
            kind = words[1]
            if kind in TAP_LINES:
                continue
            if kind == "start" and len(words) == 2:
                record.starts.append(cycle)
            elif kind == "done" and len(words) == 2:
                record.dones.append(cycle)
            elif kind == "request" and len(words) == 11 and words[3::2] == ["write", "address", "beats", "bytes"]:
                record.requests[int(words[2])].append(
                    Request(cycle, words[4] == "1", int(words[6], 16), int(words[8]), int(words[10])))
            elif kind == "complete" and len(words) == 5 and words[3] == "error" and words[4] in ("0", "1"):
                record.completions[int(words[2])].append(cycle)
                if words[4] == "1":
                    record.errors.add((int(words[2]), cycle))
            elif kind == "read" and len(words) == 3:
                record.reads[int(words[2])].append(cycle)
            elif kind == "beat" and len(words) == 3:
                record.beats[int(words[2])].append(cycle)
            elif kind == "queue" and len(words) == 3 and words[2] in ("0", "1"):
                record.queue.append((cycle, words[2] == "1"))
            elif kind == "clear" and len(words) == 2:
                record.clears.append(cycle)
            elif kind == "abort" and len(words) == 2:
                record.aborts.append(cycle)
            elif kind == "reset" and len(words) == 2:
                record.resets.append(cycle)
            elif kind == "limiter" and len(words) == 3 and 0 <= int(words[2]) < 256:
                record.limiters.append((cycle, int(words[2])))
            elif kind == "sdram" and len(words) == 3 and words[2] in ("0", "1"):
                record.sdram.append((cycle, words[2] == "1"))
            elif kind == "links" and len(words) == 3 and words[2] in ("0", "1"):
                record.links.append((cycle, words[2] == "1"))
            elif kind == "hide" and len(words) == 5 and words[2] in ("request", "write") and words[4] in ("0", "1"):
                link = ("request" if words[2] == "request" else "write beat", int(words[3]))
                record.hides.setdefault(link, []).append((cycle, words[4] == "1"))
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            raise ScheduleError("record line %d cannot be parsed: %s" % (number, line.strip()[:80]))
    return record


class Link:
    """A boundary link from a channel to the bridge: the sender's credits and the words on their way
    to the receiver's buffer, each with the cycle from which it is at the buffer head."""

    def __init__(self, timeline, channel, kind):
        self.timeline = timeline
        self.channel = channel
        self.kind = kind
        self.words = deque()
        self.credits = LINK_DEPTH
        self.returns = deque()

    def tick(self, t):
        # credits of the words taken three cycles back; a clear empties the receiving end at once and
        # restores the credits at the sending end two cycles later
        while self.returns and self.returns[0] <= t:
            self.returns.popleft()
            self.credits += 1
        if self.timeline.link_clear(t):
            self.words.clear()
        if self.timeline.link_clear(t - SENDER_CLEAR_DELAY):
            self.credits = LINK_DEPTH
            self.returns.clear()

    def ready(self, t):
        return self.credits > 0 and not self.timeline.link_clear(t - SENDER_CLEAR_DELAY)

    def send(self, t, word):
        if not self.ready(t):
            raise ScheduleError("cycle %d: channel %d sent a %s without a credit" % (t, self.channel, self.kind))
        self.credits -= 1
        self.words.append((t + LINK_LATENCY, word))

    def head(self, t):
        if self.timeline.hidden(self.kind, self.channel, t):
            return None
        return self.words[0][1] if self.words and self.words[0][0] <= t else None

    def take(self, t):
        if self.head(t) is None:
            raise ScheduleError("cycle %d: channel %d %s taken before it reached the bridge"
                                % (t, self.channel, self.kind))
        self.returns.append(t + CREDIT_LATENCY)
        return self.words.popleft()[1]


class Flush:
    """A channel's view of a link clear: no request from the clear until the bridge's flush, seen as
    done_error two cycles late, is over, and a channel with a burst open at the clear offers nothing more
    until the layer is aborted. The bursts still open at the end were dropped and are written off."""

    def __init__(self):
        self.cleared = False
        self.lost = False
        self.bridge = None

    def step(self, t, timeline, traffic_open):
        """Returns True when the channel writes off its open bursts in cycle t."""
        clear = timeline.link_clear(t - SENDER_CLEAR_DELAY)
        written_off = self.cleared and not clear and not self.bridge.done_error(t)
        if clear:
            self.cleared = True
        elif written_off:
            self.cleared = False
        if clear and traffic_open:
            self.lost = True
        if written_off and traffic_open:
            self.bridge.lost.add(t)
        return written_off

    def blocked(self):
        return self.cleared or self.lost


def bank_mask(bank):
    return 1 << (bank & 15)


def rotate(mask, amount):
    amount &= 15
    return ((mask << amount) | (mask >> (16 - amount))) & 0xFFFF


def beat_writes(row_phase, first_pair, pairs, in_pairs):
    """Bank write masks, cycle by cycle, of every beat of one input row."""
    beats = []
    index = -first_pair
    while index < pairs:
        banks = []
        for lane in range(4):
            pair_index = index + lane
            if 0 <= pair_index < pairs:
                column, pair = divmod(pair_index, in_pairs)
                banks.append((4 * row_phase + (column & 3) + pair) & 15)
        cycles = []
        while banks:
            mask = 0
            later = []
            for bank in banks:
                if mask & bank_mask(bank):
                    later.append(bank)
                else:
                    mask |= bank_mask(bank)
            cycles.append(mask)
            banks = later
        beats.append(tuple(cycles))
        index += 4
    return beats


class InputDma:
    def __init__(self, config, start, timeline):
        desc = config.desc
        self.timeline = timeline
        self.reads = timeline.reads[CHANNEL_INPUT]
        self.completions = timeline.completions[CHANNEL_INPUT]
        self.link = Link(timeline, CHANNEL_INPUT, "request")
        self.flush = Flush()
        self.in_pairs = config.in_pairs
        self.row_slots = config.row_slots

        # rows in load order
        self.rows = []
        if not desc.input_resident:
            loads = 1 if config.input_fits else config.passes
            block_width = config.tile * config.block_tiles
            for _ in range(loads):
                for block in range(config.blocks):
                    block_x = block * block_width - desc.left
                    first = max(0, block_x)
                    last = min(desc.width - 1, block_x + block_width + 1)
                    row_bytes = (last - first + 1) * config.in_pixel_bytes
                    for row in range(desc.height):
                        address = desc.in_base + row * desc.in_pitch + first * config.in_pixel_bytes
                        self.rows.append((row, address, row_bytes))
        self.patterns = {}

        self.state = "setup" if self.rows else "idle"
        self.setup_end = start + 1 + INPUT_SETUP_CYCLES
        self.row_index = 0
        self.beats_left = 0
        self.address = 0
        self.request_valid = False
        self.beats_expected = 0
        self.requests_open = 0
        self.queue = deque()
        self.buffer_count = 0
        self.stream = None
        self.stream_position = 0
        self.carried = None
        self.stage = ()
        self.stage_row_end = False
        self.claim = 0
        self.claim_row_end = False
        self.rows_loaded = desc.height if desc.input_resident else 0
        self.aborted = False

    def abort(self):
        # bursts already accepted still return, and their beats are dropped
        self.flush.lost = False
        self.aborted = True
        self.state = "idle"
        self.request_valid = False
        self.queue.clear()
        self.buffer_count = 0
        self.stream = None
        self.carried = None
        self.stage = ()
        self.stage_row_end = False
        self.claim = 0
        self.claim_row_end = False

    def row_beats(self, row_index):
        row, address, row_bytes = self.rows[row_index]
        key = (row & 3, (address & 7) >> 1, row_bytes >> 1)
        if key not in self.patterns:
            self.patterns[key] = beat_writes(*key, self.in_pairs)
        return self.patterns[key]

    def idle(self):
        return (self.state == "idle" and not self.request_valid and self.beats_expected == 0
                and self.requests_open == 0 and self.buffer_count == 0 and not self.stage
                and self.claim == 0 and not self.queue and self.carried is None and self.stream is None)

    def burst(self):
        return min(MAX_BURST_BEATS, self.beats_left)

    def step(self, t, rows_released):
        # returns reach the channel a cycle after the bridge's ports, through the entering register
        read = (t - 1) in self.reads
        done = (t - 1) in self.completions
        if read and self.beats_expected == 0:
            raise ScheduleError("cycle %d: input beat returned but none expected" % t)
        traffic_open = self.beats_expected != 0 or self.requests_open != 0
        accepted = self.request_valid and not self.flush.blocked() and self.link.ready(t)
        written_off = self.flush.step(t, self.timeline, traffic_open)
        if self.aborted or written_off:
            self.beats_expected = 0 if written_off else self.beats_expected - int(read)
            self.requests_open = 0 if written_off else self.requests_open - int(done)
            if self.aborted:
                return

        # decisions on the state at the start of the cycle
        stage_clears = len(self.stage) <= 1
        moving = self.carried is not None and stage_clears
        filling = (self.stream is not None and self.buffer_count > int(self.carried is not None)
                   and (self.carried is None or moving))
        loading = self.stream is None and len(self.queue) > 0
        row_allowed = (self.state == "row" and self.row_index < rows_released + self.row_slots
                       and len(self.queue) < INPUT_ROW_QUEUE)
        room = self.beats_expected + self.buffer_count + self.burst() <= INPUT_BUFFER_BEATS

        # bank writes and the beat waiting for them
        next_claim = self.stage[0] if self.stage else 0
        next_claim_row_end = self.stage_row_end and bool(self.stage) and stage_clears
        if moving:
            self.stage, self.stage_row_end = self.carried
        else:
            self.stage = self.stage[1:]
        if filling:
            beats = self.stream
            last = self.stream_position == len(beats) - 1
            self.carried = (beats[self.stream_position], last)
            if last:
                self.stream = None
            else:
                self.stream_position += 1
        elif moving:
            self.carried = None
        if loading:
            self.stream = self.row_beats(self.queue.popleft())
            self.stream_position = 0
        if self.claim_row_end:
            self.rows_loaded += 1
        self.claim, self.claim_row_end = next_claim, next_claim_row_end
        self.buffer_count += int(read) - int(moving)

        # requests
        if self.state == "setup":
            if t + 1 >= self.setup_end:
                self.state = "row"
        elif row_allowed:
            self.queue.append(self.row_index)
            _, address, row_bytes = self.rows[self.row_index]
            self.address = address & ~7
            self.beats_left = ((address & 7) + row_bytes + 7) >> 3
            self.state = "burst"
        elif self.state == "burst":
            beats = self.burst()
            if accepted:
                self.link.send(t, Offer(8 * beats, False, beats, self.address))
                self.request_valid = False
                self.beats_expected += beats
                self.requests_open += 1
                self.address += 8 * beats
                self.beats_left -= beats
                if self.beats_left == 0:
                    self.row_index += 1
                    if self.row_index == len(self.rows):
                        self.state = "idle"
                    elif self.rows[self.row_index][0] == 0:
                        self.state = "setup"
                        self.setup_end = t + 1 + INPUT_SETUP_CYCLES
                    else:
                        self.state = "row"
            elif not self.request_valid and room:
                self.request_valid = True
        if not written_off:
            self.beats_expected -= int(read)
            self.requests_open -= int(done)


class Fetch:
    def __init__(self, config, start):
        desc = config.desc
        self.config = config
        self.height = desc.height
        self.width = desc.width
        self.top = desc.top
        self.left = desc.left
        self.fits = config.input_fits
        self.pairs = config.in_pairs
        self.row_phase = 3 if desc.top else 0
        self.f23 = desc.f23
        self.tile = config.tile
        # rows of a tile row's strip, slot moves after a tile row, and the next tile row's reach
        self.strip, self.row_shift, self.reach, self.release = (4, 2, 5, 2) if desc.f23 else (6, 4, 9, 4)
        self.state = "block"
        self.wait_until = start + 1
        self.pass_index = 0
        self.block = 0
        self.tile_row = 0
        self.tile_column = 0
        self.block_tiles = 0
        self.pair = 0
        self.phase = 0
        self.need_row = 0
        self.rows_released = 0
        self.block_base = 0
        self.halves_used = 0
        self.tiles_written = deque()
        self.last_issue = None
        self.masks = (0, 0)
        self.aborted = False

    def abort(self):
        self.aborted = True
        self.state = "idle"
        self.tiles_written.clear()

    def first_need(self):
        return min(self.height, self.strip - self.top) - 1

    def window_masks(self):
        # port B banks of the two half windows, before the pair offset
        row_y = 4 * self.tile_row - self.top
        column_x = 4 * (self.block * self.config.block_tiles + self.tile_column) - self.left
        column_phase = 3 if (self.block == 0 and self.left) else 0
        masks = [0, 0]
        for i in (4, 5):
            if not 0 <= row_y + i < self.height:
                continue
            for j in range(6):
                if 0 <= column_x + j < self.width:
                    masks[j // 4] |= bank_mask(4 * ((self.row_phase + i) & 3) + ((column_phase + j) & 3))
        return tuple(masks)

    def begin_block(self):
        config = self.config
        tiles_left = config.tiles_x - self.block * config.block_tiles
        self.block_tiles = min(tiles_left, config.block_tiles)
        self.tile_row = 0
        self.tile_column = 0
        self.need_row = self.block_base + self.first_need()

    def step(self, t, rows_loaded, claim, consumed):
        """Returns (pair transformed by the read, or None, stall_bank, stall_row)."""
        stall_bank = stall_row = False
        transformed = None
        rows_ok = rows_loaded > self.need_row
        started = False
        if self.state == "block":
            self.begin_block()
            self.state = "shift"
            self.wait_until = t + 1 + (4 if self.top else 5)
        elif self.state == "shift":
            if t + 1 >= self.wait_until:
                self.state = "wait"
        elif self.state == "wait":
            stall_row = not rows_ok
            if rows_ok and self.halves_used != 2:
                started = True
                self.state = "run"
                self.pair = 0
                self.phase = 0
                self.masks = self.window_masks()
        elif self.state == "run" and self.f23:
            # a whole window of one pair a cycle on port A, which DMA writes never take
            self.last_issue = t
            transformed = self.pair
            if self.pair + 1 < self.pairs:
                self.pair += 1
            else:
                self.tiles_written.append(t + TILE_WRITTEN_DELAY)
                self.next_tile(t)
        elif self.state == "run":
            wanted = rotate(self.masks[self.phase], self.pair)
            if wanted & claim:
                stall_bank = True
            else:
                self.last_issue = t
                if self.phase == 0:
                    self.phase = 1
                else:
                    transformed = self.pair
                    if self.pair + 1 < self.pairs:
                        self.phase = 0
                        self.pair += 1
                    else:
                        self.tiles_written.append(t + TILE_WRITTEN_DELAY)
                        self.next_tile(t)
        self.halves_used += int(started) - int(consumed and self.halves_used != 0)
        return transformed, stall_bank, stall_row

    def next_tile(self, t):
        config = self.config
        if self.tile_column + 1 < self.block_tiles:
            self.tile_column += 1
            self.state = "wait"
            return
        if self.tile_row + 1 < config.tiles_y:
            row_y = self.tile * self.tile_row - self.top
            self.tile_row += 1
            self.tile_column = 0
            self.need_row = self.block_base + min(row_y + self.reach, self.height - 1)
            if not self.fits:
                self.rows_released = self.block_base + min(row_y + self.release, self.height)
            self.state = "shift"
            self.wait_until = t + 1 + self.row_shift
            return
        if not self.fits:
            self.rows_released = self.block_base + self.height
            self.block_base += self.height
        if self.block + 1 < config.blocks:
            self.block += 1
            self.state = "block"
        elif self.pass_index + 1 < config.passes:
            self.pass_index += 1
            self.block = 0
            self.state = "block"
        else:
            self.state = "idle"

    def idle(self, t):
        return self.state == "idle" and (self.aborted or self.last_issue is None
                                         or t > self.last_issue + FRONT_DRAIN_CYCLES)


class WeightDma:
    def __init__(self, config, start, timeline):
        desc = config.desc
        self.config = config
        self.timeline = timeline
        self.reads = timeline.reads[CHANNEL_WEIGHT]
        self.completions = timeline.completions[CHANNEL_WEIGHT]
        self.link = Link(timeline, CHANNEL_WEIGHT, "request")
        self.flush = Flush()
        self.running = not desc.weights_resident
        self.groups = config.groups
        self.slots = config.slots
        self.in_channels = desc.in_channels
        self.record_bytes = 81 * desc.in_channels
        self.group_stride = 3 * self.record_bytes
        self.groups_loaded = config.groups if desc.weights_resident else 0

        # request side
        self.request_state = "setup" if self.running else "idle"
        self.request_group = 0
        self.request_address = 0
        self.beats_left = 0
        self.reserved = 0
        self.outstanding = 0

        # consumer side
        self.buffer_words = 0
        self.pending = False
        self.queue_words = 0
        self.consume_state = "setup" if self.running else "idle"
        self.consume_group = 0
        self.offset = 0
        self.word = 0
        self.lane = 0
        self.channel = 0

    def abort(self):
        # accepted bursts still complete, and their beats are dropped
        self.flush.lost = False
        self.running = False
        self.request_state = "idle"
        self.consume_state = "idle"
        self.buffer_words = 0
        self.pending = False
        self.queue_words = 0
        self.reserved = 0

    def lanes(self, group):
        return self.config.group_lanes(group)

    def parameters(self, group):
        # one parameter beat a lane, or in F(2,3) one for each of the group's channels
        if not self.config.desc.f23:
            return self.lanes(group)
        return min(6, self.config.desc.out_channels - 6 * group)

    def parameter_address(self, group):
        return self.config.desc.param_base + 8 * (6 if self.config.desc.f23 else 3) * group

    def burst(self):
        if self.request_state == "parameters":
            return self.parameters(self.request_group)
        return min(MAX_BURST_BEATS, self.beats_left)

    def request_valid(self, groups_released):
        if not self.running or self.request_state not in ("weights", "parameters"):
            return False
        slot_free = (self.request_group - groups_released) % 256 < self.slots
        return slot_free and self.reserved + self.burst() <= WEIGHT_BUFFER_BEATS

    def offer(self):
        if self.request_state == "parameters":
            address = self.parameter_address(self.request_group)
        else:
            address = self.request_address
        return Offer(8 * self.burst(), False, self.burst(), address)

    def step(self, t, groups_released):
        desc = self.config.desc
        accepted = (self.request_valid(groups_released) and not self.flush.blocked()
                    and self.link.ready(t))
        written_off = self.flush.step(t, self.timeline, self.outstanding != 0)
        read = (t - 1) in self.reads
        done = (t - 1) in self.completions

        # consumer
        take_word = take_byte = take_parameter = False
        last_record = False
        if self.consume_state == "weights":
            last_record = (self.lane == self.lanes(self.consume_group) - 1
                           and self.channel == self.in_channels - 1)
            if self.word != RECORD_WORDS:
                take_word = self.queue_words != 0 and (self.offset == 0 or self.queue_words >= 2)
            else:
                take_byte = self.queue_words != 0
        elif self.consume_state == "parameters":
            take_parameter = self.queue_words != 0
        pop = take_word or take_parameter or (take_byte and (self.offset == 7 or last_record))
        buffer_read = (self.running and self.buffer_words > 0
                       and self.queue_words + int(self.pending) - int(pop) < WEIGHT_QUEUE_WORDS)

        loaded = False
        if self.consume_state == "setup":
            if self.consume_group == self.groups:
                self.consume_state = "idle"
            else:
                self.consume_state = "weights"
                stream = desc.weight_base + self.consume_group * self.group_stride
                self.offset = stream & 7
                self.word = self.lane = self.channel = 0
        elif take_word:
            self.word += 1
        elif take_byte:
            self.word = 0
            self.offset = (self.offset + 1) & 7
            if self.lane == self.lanes(self.consume_group) - 1:
                self.lane = 0
                self.channel += 1
            else:
                self.lane += 1
            if last_record:
                self.consume_state = "parameters"
                self.offset = 0
        elif take_parameter:
            if self.lane == self.parameters(self.consume_group) - 1:
                # the zero parameters of a last lane with one channel take a cycle of their own
                if self.parameters(self.consume_group) % 2 and self.config.desc.f23:
                    self.consume_state = "zero"
                else:
                    self.consume_state = "setup"
                    loaded = True
                    self.consume_group += 1
            self.lane += 1
        elif self.consume_state == "zero":
            self.consume_state = "setup"
            loaded = True
            self.consume_group += 1

        self.queue_words += int(self.pending) - int(pop)
        self.pending = buffer_read
        self.buffer_words += int(read and self.running) - int(buffer_read)
        self.reserved -= int(buffer_read)
        if loaded:
            self.groups_loaded += 1

        # requests
        if self.request_state == "setup":
            if self.request_group == self.groups:
                self.request_state = "idle"
            else:
                stream = desc.weight_base + self.request_group * self.group_stride
                size = self.record_bytes * self.lanes(self.request_group)
                self.request_state = "weights"
                self.request_address = stream & ~7
                self.beats_left = ((stream & 7) + size + 7) >> 3
        elif accepted:
            beats = self.burst()
            self.link.send(t, self.offer())
            self.reserved += beats
            if self.request_state == "weights":
                self.request_address += 8 * beats
                self.beats_left -= beats
                if self.beats_left == 0:
                    self.request_state = "parameters"
            else:
                self.request_state = "setup"
                self.request_group += 1
        self.outstanding = 0 if written_off else self.outstanding + int(accepted) - int(done)

    def idle(self):
        return self.outstanding == 0


class Lanes:
    def __init__(self, config):
        desc = config.desc
        self.config = config
        self.in_channels = desc.in_channels
        self.tiles = config.tiles_x * config.tiles_y
        self.running = False
        self.pass_first = 0
        self.pass_groups = min(desc.groups_per_pass, config.groups)
        self.group_index = 0
        self.channel = 0
        self.tile = 0
        self.tiles_pending = 0
        self.pipeline = deque([None] * READ_STAGES)
        self.hold_full = 0
        self.hold_active = 0
        self.hold_tile_end = False
        self.groups_released = 0

    def abort(self):
        self.running = False
        self.pipeline = deque([None] * READ_STAGES)
        self.hold_full = 0
        self.tiles_pending = 0

    def active(self, group):
        return sum(1 << lane for lane in range(3) if self.config.lane_active(group, lane))

    def step(self, t, groups_loaded, tile_written, takes):
        """Returns (issue mask, stall weight, stall tile, stall output, tile finished)."""
        group = self.pass_first + self.group_index
        last_channel = self.channel == self.in_channels - 1
        last_group = self.group_index + 1 == self.pass_groups
        stage3, stage6 = self.pipeline[2], self.pipeline[5]
        slot_loaded = group < groups_loaded
        tile_ready = self.tiles_pending != 0
        in_flight = any(stage is not None and stage[0] for stage in self.pipeline)
        hold_ready = not last_channel or (self.hold_full == 0 and not in_flight)
        issue = self.running and slot_loaded and tile_ready and hold_ready
        stall_weight = self.running and not slot_loaded
        stall_tile = self.running and slot_loaded and not tile_ready
        stall_output = self.running and slot_loaded and tile_ready and not hold_ready
        finished = stage6 is not None and stage6[1]
        active = self.active(group)

        if stage3 is not None and stage3[2]:
            self.groups_released += 1
        if stage6 is not None and stage6[0]:
            self.hold_full = 7
            self.hold_active = stage6[3]
            self.hold_tile_end = stage6[1]
        else:
            self.hold_full &= ~takes
        self.pipeline.pop()
        tile_end = issue and last_channel and last_group
        last_tile = self.tile == self.tiles - 1
        self.pipeline.appendleft((last_channel, tile_end, issue and last_channel and last_tile, active)
                                 if issue else None)
        self.tiles_pending += int(tile_written) - int(tile_end)

        if issue:
            if not last_channel:
                self.channel += 1
            else:
                self.channel = 0
                if not last_group:
                    self.group_index += 1
                elif not last_tile:
                    self.group_index = 0
                    self.tile += 1
                elif self.pass_first + self.pass_groups < self.config.groups:
                    self.pass_first += self.pass_groups
                    self.pass_groups = min(self.config.desc.groups_per_pass,
                                           self.config.groups - self.pass_first)
                    self.group_index = 0
                    self.tile = 0
                else:
                    self.running = False
        return (active if issue else 0), stall_weight, stall_tile, stall_output, finished

    def consumed(self):
        # the pulse leaves the lanes and enters the fetch through a flop each
        stage2 = self.pipeline[1]
        return stage2 is not None and stage2[1]


class OutputUnit:
    def __init__(self, lane, f23=False):
        self.bit = 1 << lane
        self.take_delay = F23_UNIT_TAKE_DELAY if f23 else UNIT_TAKE_DELAY
        self.busy_cycles = F23_UNIT_BUSY_CYCLES if f23 else UNIT_BUSY_CYCLES
        self.tiles_done = 0
        self.busy_until = None
        self.tile_last = False
        self.take_at = None

    def abort(self):
        self.tiles_done = 0
        self.busy_until = None
        self.take_at = None

    def step(self, t, lanes, tiles_written):
        """Returns True when the unit takes its holding register in this cycle."""
        take = self.take_at == t
        if self.busy_until is not None:
            if t + 1 == self.busy_until:
                self.busy_until = None
                self.tiles_done += int(self.tile_last)
            return take
        space = self.tiles_done - tiles_written != 2
        if lanes.hold_full & self.bit and not take and space:
            if not lanes.hold_active & self.bit:
                self.take_at = t + 1
                self.tiles_done += int(lanes.hold_tile_end)
            else:
                self.take_at = t + self.take_delay
                self.busy_until = t + self.busy_cycles
                self.tile_last = lanes.hold_tile_end
        return take


class OutputDma:
    def __init__(self, config, timeline):
        desc = config.desc
        self.config = config
        self.timeline = timeline
        self.completions = timeline.completions[CHANNEL_OUTPUT]
        self.link = Link(timeline, CHANNEL_OUTPUT, "request")
        self.write_link = Link(timeline, CHANNEL_OUTPUT, "write beat")
        self.flush = Flush()
        self.state = "wait"
        self.tiles = []
        for pass_index in range(config.passes):
            for block in range(config.blocks):
                for ty in range(config.tiles_y):
                    for tx in config.block_tile_columns(block):
                        self.tiles.append((pass_index, ty, tx))
        self.tile = config.tile
        # channels of a group, and its reads: one, or in F(2,3) one for each half, the first adding no byte
        self.channels, self.reads = (6, 2) if desc.f23 else (3, 1)
        self.tiles_written = 0
        self.pass_base = desc.out_base
        self.pass_index = 0
        self.pass_groups, self.run_bytes = self.pass_shape(0)
        self.pixel = 0
        self.read_index = 0
        self.requests = []
        self.fifo = 0
        self.read_pending = 0
        self.read_flight = False
        self.fill = 0
        self.owed = 0
        self.outstanding = 0
        self.done_at = None
        self.aborting = False

    def abort(self):
        # the beats owed to accepted requests still go out, with no byte enabled
        self.flush.lost = False
        self.state = "finish"
        self.aborting = True
        self.requests = []
        self.fifo = 0
        self.read_pending = 0
        self.read_flight = False
        self.fill = 0

    def pass_shape(self, pass_index):
        desc = self.config.desc
        first = pass_index * desc.groups_per_pass
        groups = min(desc.groups_per_pass, self.config.groups - first)
        return groups, min(self.channels * desc.groups_per_pass, desc.out_channels - self.channels * first)

    def position(self):
        pass_index, ty, tx = self.tiles[self.tiles_written]
        y = self.tile * ty + self.pixel // self.tile
        x = self.tile * tx + self.pixel % self.tile
        inside = y < self.config.out_height and x < self.config.out_width
        desc = self.config.desc
        return inside, self.pass_base + y * desc.out_pitch + x * self.config.out_pixel_bytes

    def pixel_requests(self, address):
        # a run of more than 32 beats goes as a burst of 32 beats and a burst of the rest, the second
        # offered from the cycle after the first is accepted while the reads go on
        offset = address & 7
        beats = (offset + self.run_bytes - 1 >> 3) + 1
        if beats <= MAX_BURST_BEATS:
            return [Offer(self.run_bytes, True, beats, address - offset)]
        first = 8 * MAX_BURST_BEATS - offset
        return [Offer(first, True, MAX_BURST_BEATS, address - offset),
                Offer(self.run_bytes - first, True, beats - MAX_BURST_BEATS, address - offset + 8 * MAX_BURST_BEATS)]

    def step(self, t, units, weight_idle):
        offered = bool(self.requests)
        accepted = offered and not self.flush.blocked() and self.link.ready(t)
        written_off = self.flush.step(t, self.timeline, self.outstanding != 0)
        clear = self.timeline.link_clear(t - SENDER_CLEAR_DELAY)
        done = (t - 1) in self.completions

        # a beat is sent while a burst owes one, from the queue or, after an abort, with no byte enabled
        pop = self.owed != 0 and (self.aborting or self.fifo != 0) and self.write_link.ready(t)
        if pop:
            self.write_link.send(t, self.aborting)

        # the first acceptance of a run starts the reads, and a second one only adds its beats
        if accepted:
            wanted = self.requests.pop(0)
            self.link.send(t, wanted)
            self.owed += wanted.beats
            self.outstanding += 1

        room = self.fifo != OUTPUT_FIFO_BEATS
        push = False
        step_pixel = False
        next_read = 0
        read = False
        if self.read_pending:
            placed = self.fill + self.read_pending
            if placed >= 8:
                push = True
                self.fill = placed - 8
            else:
                self.fill = placed

        state = self.state
        if state == "wait":
            if all(done != self.tiles_written for done in units):
                self.state = "pixel"
                self.pixel = 0
        elif state == "pixel":
            inside, address = self.position()
            self.fill = address & 7
            if inside:
                self.state = "request"
                self.read_index = 0
                self.requests = self.pixel_requests(address)
            else:
                step_pixel = True
        elif state == "request":
            if accepted:
                self.state = "read"
        elif state == "read":
            if self.fifo + int(self.read_flight) < OUTPUT_FIFO_BEATS:
                read = True
                group, half = divmod(self.read_index, self.reads)
                if half == self.reads - 1:
                    next_read = min(self.channels, self.run_bytes - self.channels * group)
                self.read_index += 1
                if self.read_index == self.reads * self.pass_groups:
                    self.state = "drain"
        elif state == "drain":
            # repeated while the run's second request is offered
            if not offered:
                self.state = "flush"
        elif state == "flush":
            # the fill seen here is the one before this cycle
            if self.fill == 0 or room:
                if self.fill != 0:
                    push = True
                    self.fill = 0
                step_pixel = True
                self.state = "pixel"
        elif state == "finish":
            if self.owed == 0 and self.outstanding == 0 and weight_idle:
                # the sequencer keeps the first done, an abort after it gives another
                self.state = "idle"
                if self.done_at is None:
                    self.done_at = t + 1
        self.read_pending = next_read
        self.read_flight = read

        if step_pixel:
            if self.pixel == self.tile * self.tile - 1:
                self.tiles_written += 1
                if self.tiles_written == len(self.tiles):
                    self.state = "finish"
                else:
                    self.state = "wait"
                    if self.tiles[self.tiles_written][0] != self.pass_index:
                        self.pass_base += self.run_bytes
                        self.pass_index += 1
                        self.pass_groups, self.run_bytes = self.pass_shape(self.pass_index)
            else:
                self.pixel += 1

        if not self.aborting:
            self.fifo += int(push) - int(pop)
        self.owed = 0 if clear else self.owed - int(pop)
        self.outstanding = 0 if written_off else self.outstanding - int(done)


class Bridge:
    """Limiter and the bridge's readiness, followed from the requests and returns after the start."""

    def __init__(self, timeline, rate):
        self.timeline = timeline
        self.rate = rate
        self.bucket = BUCKET_FULL
        self.credits = RETURN_CREDITS
        self.open = {channel: deque() for channel in range(4)}
        self.outstanding = 0
        self.issue_write = None
        self.flushing = False
        self.flush_history = deque([False] * 3, maxlen=3)
        self.links = {}
        self.write_links = {}
        self.lost = set()

    def attach(self, start, *channels):
        """Takes the links of the engine channels, which must be out of any clear at the start."""
        if any(self.timeline.link_clear(t) for t in range(start - 2 * LINK_LATENCY, start + 1)):
            raise ScheduleError("cycle %d: the links are cleared at the start" % start)
        for channel in channels:
            channel.flush.bridge = self
            self.links[channel.link.channel] = channel.link
            if hasattr(channel, "write_link"):
                self.write_links[channel.write_link.channel] = channel.write_link

    def heads(self, t):
        return {channel: link.head(t) for channel, link in self.links.items()}

    def done_error(self, t):
        # the flush level leaves the bridge from a flop and enters the channel through another
        return self.flush_history[0]

    def returns(self, t):
        # every read beat and every write completion returns a credit, usable from its own cycle
        timeline = self.timeline
        credits = completions = 0
        for channel in range(4):
            opened = self.open[channel]
            if t in timeline.reads[channel]:
                if not opened or opened[0][0].write:
                    raise ScheduleError("cycle %d: read beat on channel %d with no read open" % (t, channel))
                opened[0][1] += 1
                credits += 1
            if t in timeline.completions[channel]:
                if not opened:
                    raise ScheduleError("cycle %d: completion on channel %d with no request open" % (t, channel))
                request, seen = opened.popleft()
                if request.write:
                    credits += 1
                elif seen != request.beats + 1:
                    raise ScheduleError("cycle %d: read on channel %d completed after %d of %d beats"
                                        % (t, channel, seen, request.beats + 1))
                completions += 1
        return credits, completions

    def step(self, t, offers):
        """Returns True when an engine request is held by the limiter alone in cycle t."""
        timeline = self.timeline
        count = self.outstanding
        self.flush_history.append(self.flushing)
        for link in list(self.links.values()) + list(self.write_links.values()):
            link.tick(t)

        # the issue stage holds a write until its last beat is taken
        writer = self.issue_write
        for channel in range(4):
            if t in timeline.beats[channel] and (writer is None or writer[0] != channel):
                raise ScheduleError("cycle %d: write beat on channel %d with no write waiting" % (t, channel))
            if t in timeline.beats[channel] and channel in self.write_links:
                self.write_links[channel].take(t)
        issue_busy = False
        if writer is not None:
            channel, left = writer
            taken = t in timeline.beats[channel]
            issue_busy = not (taken and left == 1)
            left -= int(taken)
            self.issue_write = (channel, left) if left else None

        choice = None
        for channel in (CHANNEL_OUTPUT, CHANNEL_INPUT, CHANNEL_WEIGHT):
            if offers.get(channel) is not None:
                choice = offers[channel]
                break
        held = False
        if choice is not None and self.rate != 0:
            passing = self.bucket >= 16 * choice.bytes
            accepting = (count < OUTSTANDING_LIMIT and not issue_busy and timeline.queue_ready(t)
                         and timeline.sdram_ready(t - 2) and not self.flushing)
            credit_ok = self.credits >= (1 if choice.write else choice.beats)
            held = not passing and accepting and credit_ok

        granted = [(channel, timeline.grants[channel][t]) for channel in range(4) if t in timeline.grants[channel]]
        if len(granted) > 1:
            raise ScheduleError("cycle %d: two requests granted in one cycle" % t)
        paid = 0
        for channel, request in granted:
            if channel != CHANNEL_HOST:
                if self.rate != 0 and self.bucket < 16 * request.bytes:
                    raise ScheduleError("cycle %d: channel %d granted %d bytes with %d/16 in the bucket"
                                        % (t, channel, request.bytes, self.bucket))
                paid = 16 * request.bytes
            if issue_busy:
                raise ScheduleError("cycle %d: request granted while a write waits for its beats" % t)
            if channel in self.links:
                head = self.links[channel].take(t)
                if (request.write, request.address, request.beats + 1, request.bytes) != \
                        (head.write, head.address, head.beats, head.bytes):
                    raise ScheduleError("cycle %d: channel %d granted 0x%x of %d beats and %d bytes, its link "
                                        "holds 0x%x of %d and %d" % (t, channel, request.address, request.beats + 1,
                                                                     request.bytes, head.address, head.beats,
                                                                     head.bytes))
            self.credits -= 1 if request.write else request.beats + 1
            self.outstanding += 1
            self.open[channel].append([request, 0])
            if request.write:
                self.issue_write = (channel, request.beats + 1)

        # an offered engine request keeps the gain up to the limit, otherwise the bucket stops at full
        if self.rate == 0:
            self.bucket = BUCKET_FULL
        else:
            self.bucket = min(BUCKET_FULL if choice is None else BUCKET_LIMIT, self.bucket + self.rate - paid)

        # A flush starts when the SDRAM side leaves ready and ends in error every open request. It
        # returns no credit, and the credits are whole again once nothing is open.
        credits, completions = self.returns(t + 1)
        if not self.flushing:
            self.credits += credits
        elif count == 0:
            self.credits = RETURN_CREDITS
        falling = timeline.sdram_ready(t - 2) and not timeline.sdram_ready(t - 1)
        self.flushing = (self.flushing or falling) and not (self.flushing and count == 0)
        self.outstanding -= completions

        # a clear ends the write in the issue stage, whose beats the cleared link held
        if timeline.link_clear(t):
            self.issue_write = None
        return held


@dataclass
class Prediction:
    counters: dict
    end: int
    done: int
    aborted: int = None


def bucket_full_at(record, timeline, start, limiter=None):
    """Raises unless the bucket has refilled since the last engine grant or core reset before start.

    The bucket is taken as empty after the grant and gains the setting in force in every later cycle."""
    earlier = [request.cycle for channel in ENGINE_CHANNELS for request in record.requests[channel]
               if request.cycle < start]
    if not earlier or any(max(earlier) < reset < start for reset in record.resets):
        return
    bucket = 0
    cycle = max(earlier) + 1
    changes = [change for change in timeline.rate_changes if cycle < change < start] + [start]
    for change in changes:
        rate = timeline.rate(cycle, limiter)
        bucket = BUCKET_FULL if rate == 0 else min(BUCKET_FULL, bucket + rate * (change - cycle))
        cycle = change
    if bucket < BUCKET_FULL:
        raise ScheduleError("cycle %d: the limiter bucket may not be full, the last engine grant was "
                            "%d cycles before the start" % (start, start - max(earlier)))


def predict(desc, record, start, limiter=None, read=None, limit=50_000_000, memory=None):
    """Every counter of the layer started in cycle start, as read in cycle read, from its shape
    and the record.

    The record's LIMITER settings take precedence over limiter, which serves a record without
    them. A memory stand-in, when given, adds the bridge's answers to the record as the layer runs."""
    timeline = Timeline(record)
    if read is not None and any(start < reset <= read for reset in record.resets):
        # a core reset clears the counters, and no layer has started since
        return Prediction(dict.fromkeys(COUNTER_NAMES, 0), None, None)
    bucket_full_at(record, timeline, start, limiter)

    # counts from the cycle after the last clear before the read
    clears = [clear for clear in record.clears if clear >= start and (read is None or clear < read)]
    counted = max([start] + [clear + 1 for clear in clears])

    config = derive(desc)
    input_dma = InputDma(config, start, timeline)
    fetch = Fetch(config, start)
    weights = WeightDma(config, start, timeline)
    lanes = Lanes(config)
    units = [OutputUnit(lane, desc.f23) for lane in range(3)]
    output = OutputDma(config, timeline)
    bridge = Bridge(timeline, timeline.rate(start, limiter))
    bridge.attach(start, input_dma, weights, output)
    odd_pairs = config.desc.in_channels // 2

    counts = dict.fromkeys(COUNTER_NAMES, 0)
    transforms = deque()
    limiter_held = False
    aborted = None
    # output bursts issued before the cycle, less those completed up to it; the bridge is empty at the start
    bursts_open = 0

    # the start cycle itself is counted, and every unit leaves idle at its end
    counts[0] += int(start >= counted)
    bridge.step(start, {})
    lanes.running = True
    t = start + 1

    while True:
        if t > start + limit:
            raise ScheduleError("no layer end within %d cycles of the start" % limit)

        # an abort reaches the units two cycles after the sequencer takes it, an engine burst that
        # ended in error five cycles after its completion at the bridge, and bursts written off
        # after a link clear four cycles later
        if aborted is None and ((t - 2) in timeline.aborts or (t - 4) in bridge.lost
                                or any((channel, t - 5) in timeline.errors for channel in ENGINE_CHANNELS)):
            aborted = t
        aborting = aborted == t
        live = t >= counted

        # values every unit sees at the start of the cycle
        bridge.rate = timeline.rate(t, limiter)
        offers = bridge.heads(t)
        if memory is not None:
            memory.respond(t, timeline, offers, output.write_link.head(t) is not None, bridge)
        claim = input_dma.claim
        rows_loaded = input_dma.rows_loaded
        rows_released = fetch.rows_released
        groups_loaded = weights.groups_loaded
        groups_released = lanes.groups_released
        tiles_written = output.tiles_written
        unit_tiles = [unit.tiles_done for unit in units]
        weight_idle = weights.idle()
        consumed = lanes.consumed()
        tile_written = bool(fetch.tiles_written) and fetch.tiles_written[0] == t
        bursts_open -= int(t in timeline.completions[CHANNEL_OUTPUT])
        end = (output.done_at is not None and t >= output.done_at and input_dma.idle()
               and fetch.idle(t) and bursts_open == 0)

        counts[0] += int(live)
        counts[12] += int(limiter_held and live)
        if aborting:
            transforms.clear()
        while transforms and transforms[0][0] == t:
            _, pair = transforms.popleft()
            counts[4] += int(live)
            counts[5] += int(pair < odd_pairs and live)

        limiter_held = bridge.step(t, offers)
        takes = 0
        for index, unit in enumerate(units):
            if unit.step(t, lanes, tiles_written):
                takes |= 1 << index
        transformed, stall_bank, stall_row = fetch.step(t, rows_loaded, claim, consumed)
        if transformed is not None:
            transforms.append((t + 2, transformed))
        if tile_written:
            fetch.tiles_written.popleft()
        busy, stall_weight, stall_tile, stall_output, finished = lanes.step(
            t, groups_loaded, tile_written, takes)
        input_dma.step(t, rows_released)
        weights.step(t, groups_released)
        output.step(t, unit_tiles, weight_idle)

        # every unit ends the abort cycle as usual and then drops its work
        if aborting:
            transforms.clear()
            for unit in [input_dma, fetch, weights, lanes, output] + units:
                unit.abort()

        if live:
            for lane in range(3):
                counts[1 + lane] += (busy >> lane) & 1
            counts[6] += int(finished)
            counts[7] += int(stall_bank)
            counts[8] += int(stall_weight)
            counts[9] += int(stall_tile)
            counts[10] += int(stall_output)
            counts[11] += int(stall_row)
        if end:
            return Prediction(counts, t, output.done_at, aborted if aborted is not None and aborted <= t else None)
        bursts_open += int(t in timeline.grants[CHANNEL_OUTPUT])
        t += 1
