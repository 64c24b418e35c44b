import os
from dataclasses import replace

import pytest

from model import schedule
from model.counters import (COUNTER_CYCLES, COUNTER_LANE_BUSY, COUNTER_STALL_BANK, COUNTER_STALL_DMA,
                            COUNTER_STALL_LIMITER, COUNTER_STALL_OUTPUT, COUNTER_STALL_TILE, COUNTER_STALL_WEIGHT,
                            shape_counters)
from model.descriptor import Descriptor, derive
from model.schedule import (BUCKET_FULL, BUCKET_LIMIT, CHANNEL_HOST, CHANNEL_INPUT, CHANNEL_OUTPUT,
                            CHANNEL_WEIGHT, Bridge, Link, Offer, OutputDma, Record, Request, ScheduleError,
                            Timeline, WeightDma, beat_writes, bucket_full_at, predict, read_record)
from model.script import parse
from model.tests.test_counters import BASE

START = 1000
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "tests", "cases")


class Memory:
    """A bridge stand-in: one grant a cycle by priority, read beats after a fixed latency on one
    return bus, write beats whenever the output queue holds one."""

    def __init__(self, read_latency=12, write_latency=6, outstanding=8, record=None, error_at=None):
        self.read_latency = read_latency
        self.write_latency = write_latency
        self.outstanding = outstanding
        self.record = record or Record()
        self.error_at = error_at
        self.open = 0
        self.bus_free = 0
        self.writing = None
        self.endings = {}

    def add(self, events, kind, channel, cycle):
        events[channel].add(cycle)
        getattr(self.record, kind)[channel].append(cycle)

    def respond(self, t, timeline, offers, output_queue, bridge):
        self.open -= self.endings.pop(t, 0)

        # beats of the write in the issue stage
        if self.writing is not None and output_queue:
            left = self.writing - 1
            self.add(timeline.beats, "beats", CHANNEL_OUTPUT, t)
            self.writing = left or None
            if not left:
                self.finish(timeline, CHANNEL_OUTPUT, t + self.write_latency)
            return
        if self.writing is not None or self.open >= self.outstanding:
            return

        for channel in (CHANNEL_OUTPUT, CHANNEL_INPUT, CHANNEL_WEIGHT):
            offer = offers[channel]
            if offer is None:
                continue
            if bridge.rate and bridge.bucket < 16 * offer.bytes:
                return
            request = Request(t, offer.write, offer.address, offer.beats - 1, offer.bytes)
            timeline.grants[channel][t] = request
            self.record.requests[channel].append(request)
            self.open += 1
            if offer.write:
                self.writing = offer.beats
            else:
                first = max(t + self.read_latency, self.bus_free)
                for beat in range(offer.beats):
                    self.add(timeline.reads, "reads", channel, first + beat)
                self.bus_free = first + offer.beats
                self.finish(timeline, channel, first + offer.beats - 1)
            return

    def finish(self, timeline, channel, cycle):
        self.add(timeline.completions, "completions", channel, cycle)
        if self.error_at is not None and len(self.record.completions[channel]) == self.error_at[1] \
                and channel == self.error_at[0]:
            timeline.errors.add((channel, cycle))
            self.record.errors.add((channel, cycle))
        self.endings[cycle + 1] = self.endings.get(cycle + 1, 0) + 1


def small(**changes):
    layer = replace(BASE, width=10, height=7, in_channels=6, out_channels=5, pad=0xF, groups_per_pass=1,
                    weight_base=0x10000, param_base=0x20000, out_base=0x30000, in_pitch=64, out_pitch=64)
    return replace(layer, **changes)


def run(desc, limiter=0x50, record=None, limit=1_000_000, **memory):
    stand_in = Memory(record=record, **memory)
    prediction = predict(desc, record or Record(), START, limiter=limiter, memory=stand_in, limit=limit)
    return prediction, stand_in.record


def trace_lines(record):
    lines = ["%d start" % START]
    lines += ["%d clear" % cycle for cycle in record.clears] + ["%d abort" % cycle for cycle in record.aborts]
    lines += ["%d reset" % cycle for cycle in record.resets]
    lines += ["%d limiter %d" % change for change in record.limiters]
    for channel in range(4):
        for request in record.requests[channel]:
            lines.append("%d request %d write %d address %07x beats %d bytes %d"
                         % (request.cycle, channel, request.write, request.address, request.beats, request.bytes))
        lines += ["%d read %d" % (cycle, channel) for cycle in record.reads[channel]]
        lines += ["%d beat %d" % (cycle, channel) for cycle in record.beats[channel]]
        lines += ["%d complete %d error %d" % (cycle, channel, (channel, cycle) in record.errors)
                  for cycle in record.completions[channel]]
    return sorted(lines, key=lambda line: int(line.split()[0]))


@pytest.mark.parametrize("changes", [
    {},
    dict(block_width=4, groups_per_pass=2),
    dict(in_channels=37, out_channels=7, pad=0x0),
    dict(in_channels=1, out_channels=3, pad=0x6),
    dict(f23=True),
    dict(f23=True, block_width=4, groups_per_pass=2),
    dict(f23=True, in_channels=37, out_channels=13, pad=0x0),
    dict(f23=True, in_channels=1, out_channels=3, pad=0x6),
    dict(f23=True, height=20, width=60, in_channels=2, out_channels=8),
])
def test_shape_counters_and_identity(changes):
    desc = small(**changes)
    prediction, _ = run(desc)
    counters = prediction.counters
    for index, value in shape_counters(derive(desc)).items():
        assert counters[index] == value, index

    # the lane identity of the specification, with a start-up and drain time D
    drain = counters[COUNTER_CYCLES] - counters[COUNTER_LANE_BUSY[0]] - counters[COUNTER_STALL_WEIGHT] \
        - counters[COUNTER_STALL_TILE] - counters[COUNTER_STALL_OUTPUT]
    assert 0 < drain < 200


def test_record_round_trip():
    desc = small()
    prediction, record = run(desc)
    again = predict(desc, read_record(trace_lines(record)), START, limiter=0x50)
    assert again.counters == prediction.counters
    assert again.end == prediction.end


def test_slower_memory_adds_weight_and_row_stalls():
    desc = small(in_channels=16)
    fast, _ = run(desc, read_latency=8)
    slow, _ = run(desc, read_latency=80)
    assert slow.counters[COUNTER_STALL_WEIGHT] > fast.counters[COUNTER_STALL_WEIGHT]
    assert slow.counters[COUNTER_CYCLES] > fast.counters[COUNTER_CYCLES]


def test_limiter_stalls_follow_the_setting():
    desc = small(in_channels=16)
    off, _ = run(desc, limiter=0)
    slow, _ = run(desc, limiter=0x04)
    assert off.counters[COUNTER_STALL_LIMITER] == 0
    assert slow.counters[COUNTER_STALL_LIMITER] > 1000


def test_resident_layer_has_no_bank_stall():
    desc = small(input_resident=True, weights_resident=True)
    prediction, record = run(desc)
    assert prediction.counters[COUNTER_STALL_BANK] == 0
    assert prediction.counters[COUNTER_STALL_WEIGHT] == 0
    assert not record.requests[CHANNEL_INPUT] and not record.requests[CHANNEL_WEIGHT]


def test_grant_without_request_fails():
    # the weight DMA spends the cycle after the start on its setup, so its link holds nothing then
    desc = small()
    _, record = run(desc)
    lines = trace_lines(record)
    lines.insert(1, "%d request 1 write 0 address 0010000 beats 31 bytes 256" % (START + 1))
    with pytest.raises(ScheduleError, match="channel 1 request taken before it reached the bridge"):
        predict(desc, read_record(lines), START, limiter=0x50)


def test_beat_from_before_the_start_fails():
    desc = small()
    _, record = run(desc)
    lines = trace_lines(record) + ["%d read %d" % (START + 1, CHANNEL_HOST)]
    with pytest.raises(ScheduleError, match="no read open"):
        predict(desc, read_record(sorted(lines, key=lambda line: int(line.split()[0]))), START, limiter=0x50)


def test_unparsed_line_fails():
    with pytest.raises(ScheduleError, match="line 2 cannot be parsed"):
        read_record(["10 start", "12 request 0 write"])
    with pytest.raises(ScheduleError, match="cannot be parsed"):
        read_record(["12 grant 0"])


def test_tap_lines_are_skipped():
    record = read_record(["5 u 0 00 00", "7 start", "9 read 1", "11 beat 2", "13 complete 2 error 0"])
    assert record.starts == [7] and record.reads[1] == [9] and record.beats[2] == [11]


def test_bucket_not_refilled_fails():
    desc = small()
    record = read_record(["%d request 0 write 0 address 0000000 beats 31 bytes 256" % (START - 10),
                          "%d start" % START])
    with pytest.raises(ScheduleError, match="bucket may not be full"):
        predict(desc, record, START, limiter=0x50)


def test_beat_writes_one_cycle_per_bank():
    # three pairs a pixel: the fourth lane meets the second lane's bank
    assert beat_writes(0, 0, 12, 3)[0] == (0b0111, 0b0010)
    # sixteen pairs a pixel never collide inside a beat
    assert all(len(cycles) == 1 for cycles in beat_writes(1, 0, 64, 16))
    # a row starting at the third lane fills two lanes of its first beat
    assert beat_writes(0, 2, 4, 4)[0] == (0b0011,)


def test_register_side_events_parse():
    record = read_record(["3 limiter 80", "5 clear", "6 abort", "7 reset", "8 limiter 4", "9 sdram 1",
                          "12 sdram 0"])
    assert record.clears == [5] and record.aborts == [6] and record.resets == [7]
    assert record.limiters == [(3, 80), (8, 4)] and record.sdram == [(9, True), (12, False)]
    timeline = Timeline(record)
    assert [timeline.rate(t) for t in (3, 7, 8, 100)] == [80, 80, 4, 4]
    assert [timeline.sdram_ready(t) for t in (8, 9, 11, 12)] == [True, True, True, False]
    with pytest.raises(ScheduleError, match="no LIMITER setting"):
        timeline.rate(2)
    for line in ("8 limiter 256", "9 sdram 2", "5 clear 1"):
        with pytest.raises(ScheduleError, match="cannot be parsed"):
            read_record([line])


def test_counter_clear_drops_the_cycles_up_to_it():
    desc = small()
    prediction, record = run(desc)
    end = prediction.end
    record.clears = [START - 20, START + 900]
    cleared = predict(desc, record, START, limiter=0x50, read=end + 50)
    assert cleared.counters[COUNTER_CYCLES] == end - (START + 900)
    assert cleared.counters[COUNTER_LANE_BUSY[0]] < prediction.counters[COUNTER_LANE_BUSY[0]]
    record.clears = [end]
    assert set(predict(desc, record, START, limiter=0x50, read=end + 50).counters.values()) == {0}

    # a clear after the read belongs to the next read
    assert predict(desc, record, START, limiter=0x50, read=end).counters == prediction.counters


def test_core_reset_after_the_start_reads_zero():
    desc = small()
    prediction, record = run(desc)
    record.resets = [START + 60]
    assert set(predict(desc, record, START, limiter=0x50, read=prediction.end + 9).counters.values()) == {0}
    record.resets = [START - 60]
    assert predict(desc, record, START, limiter=0x50, read=prediction.end + 9).counters == prediction.counters


def test_limiter_setting_follows_the_record():
    desc = small(in_channels=16)
    steady, _ = run(desc)
    record = Record(limiters=[(0, 0x50), (START + 400, 0x08), (START + 3000, 0x50)])
    slowed, recorded = run(desc, limiter=None, record=record)
    assert slowed.counters[COUNTER_STALL_LIMITER] > steady.counters[COUNTER_STALL_LIMITER] + 1000
    assert predict(desc, read_record(trace_lines(recorded)), START).counters == slowed.counters


@pytest.mark.parametrize("delay", [5, 300, 1500])
def test_abort_stops_the_layer(delay):
    desc = small(in_channels=16)
    full, _ = run(desc)
    record = Record(aborts=[START + delay])
    aborted, recorded = run(desc, record=record)
    counters = aborted.counters
    assert aborted.aborted == START + delay + 2
    assert counters[COUNTER_CYCLES] == aborted.end - START + 1
    assert counters[COUNTER_LANE_BUSY[0]] < full.counters[COUNTER_LANE_BUSY[0]]
    assert counters[COUNTER_CYCLES] < full.counters[COUNTER_CYCLES]
    again = predict(desc, read_record(trace_lines(recorded)), START, limiter=0x50)
    assert again.counters == counters and again.end == aborted.end


def test_abort_after_the_end_is_ignored():
    desc = small()
    full, _ = run(desc)
    aborted, _ = run(desc, record=Record(aborts=[full.end + 5]))
    assert aborted.aborted is None and aborted.counters == full.counters


def test_engine_burst_ending_in_error_aborts_five_cycles_later():
    # the completion enters the channel a cycle after the bridge's port, the channel's error flop
    # enters the control block a cycle later, and the abort reaches the units two cycles after that
    desc = small(in_channels=16)
    full, _ = run(desc)
    failed, record = run(desc, error_at=(CHANNEL_WEIGHT, 3))
    (channel, cycle), = record.errors
    assert channel == CHANNEL_WEIGHT and failed.aborted == cycle + 5
    assert failed.counters[COUNTER_CYCLES] < full.counters[COUNTER_CYCLES]


def test_abort_before_the_start_is_taken_one_cycle_early():
    # the sequencer runs from the cycle before the ends see the start
    desc = small()
    full, _ = run(desc)
    taken, _ = run(desc, record=Record(aborts=[START - 1]))
    assert taken.aborted == START + 1 and taken.counters[COUNTER_CYCLES] < full.counters[COUNTER_CYCLES]
    ignored, _ = run(desc, record=Record(aborts=[START - 2]))
    assert ignored.aborted is None and ignored.counters == full.counters


@pytest.mark.parametrize("f23", [False, True])
def test_end_waits_for_every_output_completion(monkeypatch, f23):
    # An output DMA that reports done once its beats are sent, without waiting for its completions,
    # must not end the layer before the last output completion.
    desc = small(f23=f23)
    right, record = run(desc, write_latency=40)
    lines = trace_lines(record)
    last = max(record.completions[CHANNEL_OUTPUT])
    assert right.done > last + 1

    step = schedule.OutputDma.step

    def done_when_sent(self, t, units, weight_idle):
        step(self, t, units, weight_idle)
        if self.state == "finish" and self.owed == 0 and self.done_at is None:
            self.done_at = t + 1

    monkeypatch.setattr(schedule.OutputDma, "step", done_when_sent)
    early = predict(desc, read_record(lines), START, limiter=0x50)
    assert early.done < last
    assert early.end == last


def bridge_at(record, rate=0x50):
    return Bridge(Timeline(record), rate)


def test_bucket_keeps_its_gain_while_a_request_waits():
    # the command queue is full for ten cycles while a full burst is offered
    record = Record(queue=[(START, False), (START + 10, True)])
    bridge = bridge_at(record)
    burst = Offer(256, False, 32, 0)
    for t in range(START, START + 10):
        assert not bridge.step(t, {CHANNEL_INPUT: burst})
    assert bridge.bucket == BUCKET_FULL + 10 * 0x50
    bridge.step(START + 10, {})
    assert bridge.bucket == BUCKET_FULL

    # the last step to a full burst keeps its whole gain
    bridge.bucket = BUCKET_FULL - 16
    assert bridge.step(START + 11, {CHANNEL_INPUT: burst})
    assert bridge.bucket == BUCKET_FULL - 16 + 0x50

    # and the bucket never passes its limit
    bridge.bucket = BUCKET_LIMIT - 10
    bridge.step(START + 12, {CHANNEL_INPUT: Offer(256, False, 32, 0)})
    assert bridge.bucket == BUCKET_LIMIT


def test_bucket_refill_follows_the_recorded_settings():
    grant = "%d request 0 write 0 address 0000000 beats 31 bytes 256" % (START - 100)
    record = read_record(["0 limiter 80", grant, "%d start" % START])
    bucket_full_at(record, Timeline(record), START)
    slowed = read_record(["0 limiter 80", grant, "%d limiter 2" % (START - 90), "%d start" % START])
    with pytest.raises(ScheduleError, match="bucket may not be full"):
        bucket_full_at(slowed, Timeline(slowed), START)
    slowed.resets.append(START - 50)
    bucket_full_at(slowed, Timeline(slowed), START)
    disabled = read_record(["0 limiter 80", grant, "%d limiter 0" % (START - 90), "%d limiter 2" % (START - 5),
                            "%d start" % START])
    bucket_full_at(disabled, Timeline(disabled), START)


def test_f23_windows_never_repeat():
    desc = small(f23=True, in_channels=16)
    prediction, record = run(desc)
    assert record.requests[CHANNEL_INPUT] and prediction.counters[COUNTER_STALL_BANK] == 0
    f43, _ = run(small(in_channels=16))
    assert f43.counters[COUNTER_STALL_BANK] > 0


def test_f23_long_run_is_two_bursts():
    # 300 channels a pass from a pixel 6 bytes into its word: 39 beats, as 32 and 7
    desc = small(f23=True, in_channels=8, out_channels=300, groups_per_pass=50)
    output = OutputDma(derive(desc), Timeline())
    assert output.run_bytes == 300
    first, second = output.pixel_requests(0x30006)
    assert (first.address, first.beats, first.bytes) == (0x30000, 32, 250)
    assert (second.address, second.beats, second.bytes) == (0x30100, 7, 50)
    assert output.pixel_requests(0x30000) == [Offer(256, True, 32, 0x30000), Offer(44, True, 6, 0x30100)]
    short = OutputDma(derive(small(f23=True, out_channels=13)), Timeline())
    assert short.pixel_requests(0x30003) == [Offer(6, True, 2, 0x30000)]


def test_f23_parameter_bursts_follow_the_channels():
    config = derive(small(f23=True, out_channels=13, param_base=0x20000))
    weights = WeightDma(config, START, Timeline())
    assert [weights.lanes(group) for group in range(config.groups)] == [3, 3, 1]
    assert [weights.parameters(group) for group in range(config.groups)] == [6, 6, 1]
    assert [weights.parameter_address(group) for group in range(config.groups)] == [0x20000, 0x20030, 0x20060]


def first_layer(name):
    # the descriptor written before the first start of a committed case
    registers = {}
    for _, command, values in parse(os.path.join(CASES, name, "case.txt")):
        if command == "start":
            return Descriptor.from_registers(registers)
        if command == "register":
            registers[values[0]] = values[1]
    raise AssertionError("%s starts no layer" % name)


def test_f23_long_runs_read_before_the_second_grant():
    # The stand-in, as the bridge, grants nothing while a write waits for its beats, so the layer
    # only ends when the reads follow the first grant of a run.
    desc = first_layer("f23_long_run")
    assert derive(desc).out_pixel_bytes == 274
    prediction, record = run(desc, limit=100_000)
    for index, value in shape_counters(derive(desc)).items():
        assert prediction.counters[index] == value, index

    requests = record.requests[CHANNEL_OUTPUT]
    beats = record.beats[CHANNEL_OUTPUT]
    assert len(requests) == 18
    for first, second in zip(requests[::2], requests[1::2]):
        assert (first.beats, second.beats) == (31, 2)
        assert second.address == first.address + 256 and first.bytes + second.bytes == 273
        assert sum(first.cycle < beat < second.cycle for beat in beats) == 32


def test_f23_output_beat_before_its_grant_fails():
    desc = first_layer("f23_long_run")
    _, record = run(desc, limit=100_000)
    second = record.requests[CHANNEL_OUTPUT][1]
    lines = trace_lines(record)
    # the first beat of the second burst taken in the cycle of its grant
    lines.remove("%d beat 2" % min(beat for beat in record.beats[CHANNEL_OUTPUT] if beat > second.cycle))
    lines.append("%d beat 2" % second.cycle)
    with pytest.raises(ScheduleError, match="write beat on channel 2 with no write waiting"):
        predict(desc, read_record(sorted(lines, key=lambda line: int(line.split()[0]))), START, limiter=0x50)


@pytest.mark.parametrize("release", [1, 3])
def test_f23_row_release_sets_the_ring_stalls(monkeypatch, release):
    # the tight ring of the case makes the input DMA wait for every release
    desc = first_layer("f23_ring_tight")
    assert derive(desc).row_slots == 5
    right, _ = run(desc)
    initialize = schedule.Fetch.__init__

    def released(self, config, start):
        initialize(self, config, start)
        self.release = release

    monkeypatch.setattr(schedule.Fetch, "__init__", released)
    wrong, _ = run(desc)
    for index in (COUNTER_CYCLES, COUNTER_STALL_TILE, COUNTER_STALL_DMA):
        assert wrong.counters[index] != right.counters[index], index


def test_link_holds_eight_words_and_returns_credits_three_cycles_after_a_take():
    link = Link(Timeline(), CHANNEL_INPUT, "request")
    for t in range(10, 18):
        link.tick(t)
        assert link.ready(t)
        link.send(t, t)
    link.tick(18)
    assert not link.ready(18)
    assert link.head(12) is None and link.head(13) == 10
    link.tick(20)
    assert link.take(20) == 10
    for t in (21, 22):
        link.tick(t)
        assert not link.ready(t)
    link.tick(23)
    assert link.ready(23)


def test_grant_before_the_word_reaches_the_bridge_fails():
    # the stand-in grants the first input burst as soon as it is at the head of its link
    desc = small()
    _, record = run(desc)
    first = record.requests[CHANNEL_INPUT][0]
    lines = trace_lines(record)
    line = "%d request 0 write 0 address %07x beats %d bytes %d" % (first.cycle, first.address, first.beats,
                                                                   first.bytes)
    lines[lines.index(line)] = line.replace(str(first.cycle), str(first.cycle - 1), 1)
    with pytest.raises(ScheduleError, match="channel 0 request taken before it reached the bridge"):
        predict(desc, read_record(sorted(lines, key=lambda line: int(line.split()[0]))), START, limiter=0x50)


def test_grant_of_another_burst_than_the_link_holds_fails():
    desc = small()
    _, record = run(desc)
    first = record.requests[CHANNEL_WEIGHT][0]
    lines = trace_lines(record)
    line = "%d request 1 write 0 address %07x beats %d bytes %d" % (first.cycle, first.address, first.beats,
                                                                   first.bytes)
    lines[lines.index(line)] = line.replace("address %07x" % first.address, "address %07x" % (first.address + 8))
    with pytest.raises(ScheduleError, match="channel 1 granted 0x10008 of 32 beats and 256 bytes, its link holds"):
        predict(desc, read_record(lines), START, limiter=0x50)


def test_head_hidden_by_the_testbench_is_not_at_the_bridge():
    timeline = Timeline(read_record(["20 hide request 0 1", "23 hide request 0 0", "30 hide write 2 1"]))
    link = Link(timeline, CHANNEL_INPUT, "request")
    link.tick(10)
    link.send(10, "word")
    assert link.head(13) == "word" and link.head(19) == "word"
    assert all(link.head(t) is None for t in (20, 21, 22))
    assert link.head(23) == "word"
    assert timeline.hidden("write beat", CHANNEL_OUTPUT, 31) and not timeline.hidden("request", CHANNEL_OUTPUT, 31)


def test_grant_while_the_head_is_hidden_fails():
    desc = small()
    _, record = run(desc)
    first = record.requests[CHANNEL_INPUT][0]
    lines = trace_lines(record) + ["%d hide request 0 1" % first.cycle, "%d hide request 0 0" % (first.cycle + 1)]
    with pytest.raises(ScheduleError, match="channel 0 request taken before it reached the bridge"):
        predict(desc, read_record(sorted(lines, key=lambda line: int(line.split()[0]))), START, limiter=0x50)


def test_link_clear_rules():
    assert Timeline(read_record(["10 links 1", "14 links 0"])).link_clear(13)
    with pytest.raises(ScheduleError, match="a link clear of 3 cycles"):
        Timeline(read_record(["10 links 1", "13 links 0"]))
    with pytest.raises(ScheduleError, match="the links are cleared at the start"):
        predict(small(), read_record(["%d links 1" % (START - 9), "%d links 0" % (START - 4)]), START,
                limiter=0x50)
