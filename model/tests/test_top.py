"""Top model tests"""

import random

import pytest

from ptmodel import top, words

INNER, MIDDLE, OUTER = 0, 1, 2
ALL = (INNER, MIDDLE, OUTER)

# Reference triplet, shifted into each sector by a multiple of 4096. The
# radius weights add up to 256, so such a shift leaves the sagitta at -17,
# the curvature at -3 and the predictions at -1, -3 and -5. With slopes -1
# and -5, chi comes from the middle alone: a middle slope of -3 + 16 * j
# gives q = 16 * j * j and chi = 2 * j * j. Curvature -3 reads calibration
# entry 0x7F.
REFERENCE = {INNER: (1100, -1), MIDDLE: (1000, -3), OUTER: (950, -5)}
CAL_ADDRESS = 0x7F


def reference(stream, sector, j=0):
    phi, slope = REFERENCE[stream]
    if stream == MIDDLE:
        slope += 16 * j
    return words.encode_segment(phi + 4096 * (sector - 2), slope)


class Trace:
    """Stimulus of the three segment ports."""

    def __init__(self, length):
        self.edges = [list(top.idle()) for _ in range(length)]

    def word(self, stream, edge, word):
        self.edges[edge][stream] = (1, word)

    def separator(self, edge, streams=ALL):
        for stream in streams:
            self.word(stream, edge, words.encode_separator())

    def stim(self):
        return [tuple(edge) for edge in self.edges]


def tracks(result):
    return [(edge, data) for edge, (valid, data) in enumerate(result.out) if valid]


def calibration(pt=0x155):
    # Upper bits are stored but not used
    table = [0xFFFFFC00 | address for address in range(256)]
    table[CAL_ADDRESS] = 0xABCDE000 | pt
    return table


def track(chi, sector, middle, inner=0, outer=0, pt=0x155):
    return pt | chi << 10 | sector << 22 | middle << 24 | inner << 26 | outer << 28 | 1 << 31


def test_a_trace_starts_by_discarding_to_the_first_separator():
    # Segments before the first separator never reach a tile
    trace = Trace(200)
    for stream in ALL:
        trace.word(stream, 0, reference(stream, 2))
    trace.separator(1)
    trace.separator(40)
    result = top.TopModel(2).run(trace.stim())
    print("closes", [event.close for event in result.events])
    assert [event.close for event in result.events] == [40 + 1 + 6]
    assert result.events[0].segments == [[[], [], []] for _ in range(4)]
    assert result.counters == dict(events=1, overruns=0, aligns=0, overflows=0)


@pytest.mark.parametrize("lanes, event_cycles", [(1, 64), (2, 32), (3, 22), (4, 16)])
def test_block_latency_is_depth_plus_E_plus_35(lanes, event_cycles):
    # Depths 5, 9, 2: separators of one event aligned at edge 120
    depths = (5, 9, 2)
    trace = Trace(300)
    aligned = 120
    for stream in ALL:
        trace.separator(20 - depths[stream] - 6, [stream])
        trace.separator(aligned - depths[stream] - 6, [stream])
    result = top.TopModel(lanes, depths=depths).run(trace.stim())
    first = tracks(result)[0][0]
    for stream in ALL:
        port = aligned - depths[stream] - 6
        assert first - port == depths[stream] + event_cycles + 35
    assert [edge for edge, _ in tracks(result)] == list(range(first, first + 8))


def test_latency_counts_from_the_separator_that_closes():
    # Middle separator last, at port edge 100 with depth 4: aligned 110
    depths = (1, 4, 1)
    trace = Trace(300)
    trace.separator(0)
    trace.separator(60, [INNER, OUTER])
    trace.separator(100, [MIDDLE])
    result = top.TopModel(2, depths=depths).run(trace.stim())
    assert result.events[-1].close == 110
    assert tracks(result)[0][0] == 100 + 4 + 67


def test_track_words_are_ranked_by_chi_then_number():
    # Candidates (number: chi): 0: 8, 1: 2, 8: 2, 12: 0, 13: 8, 14: 18
    # Expected rank order 12, 1, 8, 0, 13, 14, then two empty words
    trace = Trace(200)
    trace.separator(0)
    for stream in (INNER, OUTER):
        for sector in (0, 2, 3):
            trace.word(stream, 10 + sector, reference(stream, sector))
    middles = [(0, 2), (0, 1), (2, 1), (3, 0), (3, 2), (3, 3)]
    for edge, (sector, j) in enumerate(middles):
        trace.word(MIDDLE, 20 + edge, reference(MIDDLE, sector, j))
    trace.separator(40)
    result = top.TopModel(2, cal=calibration()).run(trace.stim())
    close = 40 + 1 + 6
    expected = [
        track(0, 3, 0), track(2, 0, 1), track(2, 2, 0), track(8, 0, 0),
        track(8, 3, 1), track(18, 3, 2), 0, 0,
    ]
    assert tracks(result) == [(close + 61 + rank, word) for rank, word in enumerate(expected)]


def test_track_word_indices():
    # Sector 1: inners 0 and 1, outers 0 to 2, only inner 1 and outer 2 are
    # the reference; the others have slope 300, which gives a large chi
    trace = Trace(200)
    trace.separator(0)
    trace.word(INNER, 5, words.encode_segment(1100 - 4096, 300))
    trace.word(INNER, 6, reference(INNER, 1))
    for edge in (5, 6):
        trace.word(OUTER, edge, words.encode_segment(950 - 4096, 300))
    trace.word(OUTER, 7, reference(OUTER, 1))
    trace.word(MIDDLE, 5, reference(MIDDLE, 1, 1))
    trace.separator(40)
    result = top.TopModel(2, cal=calibration(0x3FF)).run(trace.stim())
    assert tracks(result)[0][1] == track(2, 1, 0, inner=1, outer=2, pt=0x3FF)
    assert tracks(result)[0][1] == 0xA4400BFF


def test_empty_event_gives_eight_empty_words():
    trace = Trace(150)
    trace.separator(0)
    trace.separator(32)
    result = top.TopModel(2).run(trace.stim())
    assert tracks(result) == [(39 + 61 + rank, 0) for rank in range(8)]


def test_seed_without_outer_has_no_candidate():
    trace = Trace(150)
    trace.separator(0)
    trace.word(INNER, 5, reference(INNER, 2))
    trace.word(MIDDLE, 5, reference(MIDDLE, 2))
    trace.word(OUTER, 5, reference(OUTER, 3))
    trace.separator(32)
    result = top.TopModel(2).run(trace.stim())
    assert result.events[0].candidates == [0] * 16
    assert [data for _, data in tracks(result)] == [0] * 8


def test_overflow_beyond_four():
    # Six middles of sector 2 (two dropped) and four inners of sector 1
    trace = Trace(150)
    trace.separator(0)
    for j in range(6):
        trace.word(MIDDLE, 2 + j, reference(MIDDLE, 2, j))
    for edge in range(4):
        trace.word(INNER, 2 + edge, reference(INNER, 1))
    trace.separator(32)
    result = top.TopModel(2).run(trace.stim())
    assert result.counters["overflows"] == 2
    assert result.flags["overflow"] == 1
    segments = result.events[0].segments
    assert segments[2][MIDDLE] == [(1000, -3 + 16 * j) for j in range(4)]
    assert len(segments[1][INNER]) == 4


def test_offset_correction_saturates():
    # Raw phi 8150 is drift cell 0xFF, raw phi -8150 is drift cell 0x00,
    # raw phi 4095 is drift cell 0xBF in sector 2
    offsets = [[0] * 256 for _ in ALL]
    offsets[INNER][0xFF] = words.encode_offset(100, -20, spare=0xFF)
    offsets[INNER][0x00] = words.encode_offset(-100, 20)
    offsets[OUTER][0xBF] = words.encode_offset(10, 0)
    trace = Trace(150)
    trace.separator(0)
    trace.word(INNER, 3, words.encode_segment(8150, -500))
    trace.word(INNER, 4, words.encode_segment(-8150, 500))
    trace.word(OUTER, 3, words.encode_segment(4095, 7))
    trace.separator(32)
    segments = top.TopModel(2, offsets=offsets).run(trace.stim()).events[0].segments
    assert segments[3][INNER] == [(8191, -512)]
    assert segments[0][INNER] == [(-8192, 511)]
    # The sector comes from the raw phi, so 4105 stays in tile 2
    assert segments[2][OUTER] == [(4105, 7)]


def test_alignment_errors():
    # Inner separator at 32, then a segment and a second separator before
    # the middle and outer separators at 40; at the close edge the inner
    # stream also carries a segment
    trace = Trace(150)
    trace.separator(0)
    trace.word(INNER, 10, reference(INNER, 2))
    trace.separator(32, [INNER])
    trace.word(INNER, 35, reference(INNER, 2))
    trace.separator(37, [INNER])
    trace.word(INNER, 40, reference(INNER, 2))
    trace.separator(40, [MIDDLE, OUTER])
    result = top.TopModel(2).run(trace.stim())
    assert result.counters["aligns"] == 3
    assert result.flags["align"] == 1
    assert [event.close for event in result.events] == [47]
    assert result.events[0].segments[2][INNER] == [(1100, -1)]


@pytest.mark.parametrize("lanes", [2, 4])
def test_overrun_spacing(lanes):
    # Closes at C, C + E - 1 (dropped), C + E + 5 (accepted, spacing counts
    # from the last accepted event) and exactly E later (accepted)
    event_cycles = -(-64 // lanes)
    separators = [0, 10]
    separators.append(10 + event_cycles - 1)
    separators.append(10 + event_cycles + 5)
    separators.append(10 + 2 * event_cycles + 5)
    trace = Trace(400)
    for edge in separators:
        trace.separator(edge)
    result = top.TopModel(lanes).run(trace.stim())
    closes = [(event.close - 7, event.accepted) for event in result.events]
    assert closes == [(10, True), (separators[2], False), (separators[3], True),
                      (separators[4], True)]
    assert result.counters["overruns"] == 1
    assert result.counters["events"] == 3
    assert result.flags["overrun"] == 1
    assert len(tracks(result)) == 24


def test_event_closing_at_the_stop_edge_drains():
    trace = Trace(200)
    trace.separator(0)
    trace.separator(40)
    result = top.TopModel(2).run(trace.stim(), control=[(47, "run", 0)])
    assert [event.close for event in result.events] == [47]
    assert len(tracks(result)) == 8


def test_run_clear_discards_the_loading_event_and_drains():
    # Closes at 47 (accepted) and 79; RUN clears at 60, so the second never
    # closes. A calibration write at 61 is held until BUSY falls after
    # edge 47 + 68 - 1, then RUN is set again and the next event reads it.
    trace = Trace(400)
    for edge in (0, 40, 72, 104, 136, 168, 200):
        trace.separator(edge)
    for edge in (40, 72, 104, 136, 168, 200):
        for stream in ALL:
            trace.word(stream, edge - 5, reference(stream, 2))
    control = [
        (60, "run", 0),
        (61, "cal", (CAL_ADDRESS, 0x2AA)),
        (62, "run", 1),
    ]
    result = top.TopModel(2, cal=calibration()).run(trace.stim(), control=control)
    closes = [(event.close, event.accepted) for event in result.events]
    assert result.busy[47 + 67] == 1
    assert result.busy[47 + 68] == 0

    # The write executes at 116, the start behind it at the same edge. The
    # mask ends at 116 + 1 + 6, the separator at port 136 is discarded and
    # the next events close at 175 and 207, busy from 175 to 274.
    assert closes == [(47, True), (175, True), (207, True)]
    assert result.busy.count(1) == 68 + 100
    assert result.cal[CAL_ADDRESS] == 0x2AA
    assert tracks(result)[0] == (47 + 61, track(0, 2, 0))
    assert tracks(result)[8] == (175 + 61, track(0, 2, 0, pt=0x2AA))
    assert tracks(result)[16] == (207 + 61, track(0, 2, 0, pt=0x2AA))
    assert len(tracks(result)) == 24


def test_fill_mask_with_depths_10_20_30():
    # RUN rises at edge 5, so the mask ends at aligned edge 5 + 30 + 6 = 41.
    # Event k has its separators at port edges 32k + 20, 32k + 10 and 32k
    # (inner, middle, outer), aligned at 32k + 36. Event 0 is masked on
    # every stream, event 1 is discarded, event 2 closes first, at 100,
    # with the segments sent between the separators of events 1 and 2.
    depths = (10, 20, 30)
    trace = Trace(300)
    for k in range(6):
        for stream, lead in zip(ALL, (20, 10, 0)):
            trace.separator(32 * k + lead, [stream])
            trace.word(stream, 32 * k + lead + 3, reference(stream, 2, k))
    result = top.TopModel(2, depths=depths, cal=calibration()).run(
        trace.stim(), control=[(5, "run", 1)], running=False)
    assert [event.close for event in result.events] == [100, 132, 164, 196]
    assert result.counters["aligns"] == 0
    assert result.counters["overruns"] == 0
    assert result.events[0].segments[2][MIDDLE] == [(1000, -3 + 16)]
    assert tracks(result)[0] == (161, track(2, 2, 0))


def test_nothing_runs_before_RUN_is_set():
    trace = Trace(150)
    trace.separator(0)
    trace.separator(32)
    trace.separator(64)
    result = top.TopModel(2).run(trace.stim(), running=False)
    assert result.events == []
    assert tracks(result) == []
    assert result.busy == [0] * 150


def test_table_and_depth_access_rules():
    control = [
        (3, "cal", (0, 0x123)),
        (4, "depth", (INNER, 7)),
        (5, "run", 0),
        (6, "depth", (MIDDLE, 0x100)),
        (7, "depth", (OUTER, 0x1FF)),
        (8, "offset", (OUTER, 9, 0x87654321)),
        (9, "run", 0),
    ]
    result = top.TopModel(2).run([top.idle()] * 20, control=control)
    assert result.cal[0] == 0
    assert result.depths == (1, 1, 0xFF)
    assert result.offsets[OUTER][9] == 0x87654321
    assert result.flags["config"] == 1
    assert result.run == 0


def test_counter_clear_and_w1c():
    trace = Trace(150)
    trace.separator(0)
    trace.separator(32)
    # Inner flag set at aligned edge 47, second inner separator an error at 52
    trace.separator(40, [INNER])
    trace.separator(45, [INNER])
    control = [(50, "clear", "events"), (60, "w1c", ["align"])]
    result = top.TopModel(2).run(trace.stim(), control=control)
    assert result.counters["events"] == 0
    assert result.counters["aligns"] == 1
    assert result.flags["align"] == 0


def test_counters_saturate():
    # The middle and outer streams never separate, so every inner word
    # after the first inner separator is an alignment error
    length = 0x10000 + 20
    stim = [((1, 0), (0, 0), (0, 0))] * 2 + [((1, reference(INNER, 2)), (0, 0), (0, 0))] * length
    result = top.TopModel(2).run(stim)
    assert result.counters["aligns"] == 0xFFFF


def test_top_takes_any_input():
    # Every stream separates on every edge, so an event closes on every
    # edge and all but one in 32 are dropped as overruns
    stim = [((1, 0), (1, 0), (1, 0))] * 200
    result = top.TopModel(2).run(stim)
    closes = [event.close for event in result.events if event.accepted]
    # Separators at port edges 1 to 192 close at aligned edges 8 to 199
    assert closes == [8, 40, 72, 104, 136, 168]
    assert result.counters["overruns"] == 192 - 6


def test_random_input_keeps_the_output_rules():
    # Random words, separators and RUN writes; the track stream must still
    # hold exactly eight words per accepted event at C + 61 to C + 68
    generator = random.Random(7)
    stim = []
    for _ in range(5000):
        entry = []
        for _ in ALL:
            valid = generator.random() < 0.3
            word = generator.getrandbits(32)
            if generator.random() < 0.15:
                word &= ~(1 << 29)
            entry.append((int(valid), word))
        stim.append(tuple(entry))
    control = [(edge, "run", generator.getrandbits(1)) for edge in range(0, 5000, 400)]
    result = top.TopModel(2, depths=(3, 40, 17), cal=calibration()).run(stim, control=control)
    accepted = [event.close for event in result.events if event.accepted]
    assert len(accepted) > 20
    assert all(later - earlier >= 32 for earlier, later in zip(accepted, accepted[1:]))
    expected_edges = [close + 61 + rank for close in accepted for rank in range(8)
                      if close + 61 + rank < len(stim)]
    assert [edge for edge, _ in tracks(result)] == expected_edges
    assert result.counters["events"] == len(accepted)
    dropped = sum(1 for event in result.events if not event.accepted)
    assert result.counters["overruns"] == dropped


# Segment quality cut

def graded(stream, sector, quality, j=0):
    return reference(stream, sector, j) | quality << 25


def random_trace(seed, length, depths, quality=True):
    # Events of near-reference segments in random sectors, closing 28 to 40
    # aligned edges apart, some with one stream separating early
    generator = random.Random(seed)
    trace = Trace(length)
    close = 60
    while close + 40 < length - 100:
        early = generator.choice(ALL) if generator.random() < 0.2 else None
        following = close + generator.randint(28, 40)
        for aligned in range(close + 1, following + 1):
            for stream in ALL:
                port = aligned - depths[stream] - 6
                separate = aligned == following or (stream == early and aligned == following - 6)
                if separate:
                    separator = words.encode_separator(generator.getrandbits(2)) | generator.getrandbits(29)
                    trace.word(stream, port, separator)
                elif generator.random() < 0.3:
                    phi, slope = REFERENCE[stream]
                    word = words.encode_segment(
                        phi + 4096 * (generator.randrange(4) - 2) + generator.randint(-40, 40),
                        slope + generator.randint(-20, 20), quality=generator.getrandbits(4))
                    if not quality:
                        word &= ~(0xF << 25)
                    trace.word(stream, port, word)
        close = following
    return trace.stim()


def same_result(first, second):
    return (first.out == second.out and first.busy == second.busy
            and first.counters == second.counters and first.flags == second.flags
            and [(event.close, event.accepted, event.segments) for event in first.events]
            == [(event.close, event.accepted, event.segments) for event in second.events])


def test_qual_min_word_and_fields():
    assert top.quality_word((15, 15, 15)) == 0x000F0F0F
    assert top.quality_word((3, 0, 12)) == 0x000C0003
    assert top.quality_fields(0xFFFFFFFF) == (15, 15, 15)
    assert top.quality_fields(0x00000A00) == (0, 10, 0)
    assert top.quality_fields(0xF0F0F0F0) == (0, 0, 0)


def test_qual_min_zero_ignores_the_quality_field():
    # With QUAL_MIN at its reset value the quality bits change nothing
    depths = (3, 40, 17)
    stim = random_trace(11, 4000, depths)
    plain = random_trace(11, 4000, depths, quality=False)
    model = top.TopModel(2, depths=depths, cal=calibration())
    control = [(edge, "run", edge // 500 % 2 == 0) for edge in range(100, 4000, 500)]
    with_quality = model.run(stim, control=control)
    assert with_quality.qual_min == (0, 0, 0)
    assert same_result(with_quality, model.run(plain, control=control))
    assert sum(event.accepted for event in with_quality.events) > 20
    assert with_quality.counters["aligns"] > 0
    assert with_quality.counters["overflows"] > 0


@pytest.mark.parametrize("thresholds", [(8, 1, 15), (15, 15, 15), (1, 0, 8), (0, 8, 0)])
def test_a_cut_segment_is_an_idle_edge(thresholds):
    # The same trace with every cut segment replaced by an idle edge, and no cut
    depths = (9, 2, 30)
    stim = random_trace(5, 4000, depths)
    idle = [tuple((0, word) if valid and top.is_cut(word, thresholds[stream]) else (valid, word)
                  for stream, (valid, word) in enumerate(entry)) for entry in stim]
    cut = top.TopModel(2, depths=depths, qual_min=thresholds).run(stim)
    reference_result = top.TopModel(2, depths=depths).run(idle)
    assert same_result(cut, reference_result)
    assert not same_result(cut, top.TopModel(2, depths=depths).run(stim))
    assert cut.qual_min == thresholds


@pytest.mark.parametrize("stream", ALL)
@pytest.mark.parametrize("threshold", [0, 1, 8, 15])
def test_every_quality_against_each_threshold(stream, threshold):
    # Qualities 0 to 15 spread over the sectors, four each, in a random order;
    # a segment is kept when its quality is at least the threshold
    generator = random.Random(threshold * 3 + stream)
    qualities = list(range(16))
    generator.shuffle(qualities)
    thresholds = [0, 0, 0]
    thresholds[stream] = threshold
    trace = Trace(150)
    trace.separator(0)
    expected = [[] for _ in range(4)]
    for index, quality in enumerate(qualities):
        sector = index % 4
        trace.word(stream, 2 + index, graded(stream, sector, quality, j=index))
        if quality >= threshold:
            phi, slope = REFERENCE[stream]
            if stream == MIDDLE:
                slope += 16 * index
            expected[sector].append((phi + 4096 * (sector - 2), slope))
    trace.separator(32)
    result = top.TopModel(2, qual_min=thresholds).run(trace.stim())
    assert [result.events[0].segments[sector][stream] for sector in range(4)] == expected
    assert result.counters == dict(events=1, overruns=0, aligns=0, overflows=0)


def test_thresholds_apply_to_their_own_stream():
    # QUAL_MIN 0x000F0100: middle 1, outer 15; quality 0 inner and 14 outer pass or not
    trace = Trace(150)
    trace.separator(0)
    for stream, quality in zip(ALL, (0, 0, 14)):
        trace.word(stream, 5, graded(stream, 2, quality))
    for stream, quality in zip(ALL, (0, 1, 15)):
        trace.word(stream, 6, graded(stream, 1, quality))
    trace.separator(32)
    result = top.TopModel(2, qual_min=top.quality_fields(0x000F0100)).run(trace.stim())
    segments = result.events[0].segments
    assert [len(segments[2][stream]) for stream in ALL] == [1, 0, 0]
    assert [len(segments[1][stream]) for stream in ALL] == [1, 1, 1]


def test_separators_are_never_cut():
    # Threshold 15 everywhere; the separators carry quality 0 and still close
    trace = Trace(200)
    for edge in (0, 32, 64):
        for stream in ALL:
            trace.word(stream, edge, words.encode_separator(3) & ~(0xF << 25))
    for stream in ALL:
        trace.word(stream, 40, graded(stream, 2, 15))
        trace.word(stream, 41, graded(stream, 2, 14))
    result = top.TopModel(2, qual_min=(15, 15, 15), cal=calibration()).run(trace.stim())
    assert [event.close for event in result.events] == [39, 71]
    assert result.events[1].segments[2] == [[(1100, -1)], [(1000, -3)], [(950, -5)]]
    assert tracks(result)[8] == (71 + 61, track(0, 2, 0))


@pytest.mark.parametrize("quality, aligns", [(7, 0), (8, 1)])
def test_cut_segment_after_its_separator(quality, aligns):
    # Inner threshold 8: the inner stream separates at 20 and gets a segment
    # right after it, and another at the close edge 30
    trace = Trace(150)
    trace.separator(0)
    trace.separator(20, [INNER])
    trace.word(INNER, 21, graded(INNER, 2, quality))
    trace.word(INNER, 30, graded(INNER, 1, quality))
    trace.separator(30, [MIDDLE, OUTER])
    result = top.TopModel(2, qual_min=(8, 0, 0)).run(trace.stim())
    assert [event.close for event in result.events] == [37]
    assert result.counters["aligns"] == 2 * aligns
    assert result.flags["align"] == aligns


def test_fifth_segment_behind_a_cut_one_is_index_3():
    # Middle threshold 8, sector 2: a cut middle, then four kept ones with
    # chi 0, 2, 8 and 18; the fifth word is the seed of index 3
    trace = Trace(200)
    trace.separator(0)
    trace.word(INNER, 5, reference(INNER, 2))
    trace.word(OUTER, 5, reference(OUTER, 2))
    trace.word(MIDDLE, 4, graded(MIDDLE, 2, 7, j=5))
    for j in range(4):
        trace.word(MIDDLE, 5 + j, graded(MIDDLE, 2, 8 + j, j))
    trace.separator(40)
    result = top.TopModel(2, qual_min=(0, 8, 0), cal=calibration()).run(trace.stim())
    assert result.counters["overflows"] == 0
    assert result.flags["overflow"] == 0
    assert [data for _, data in tracks(result)][:4] == [track(2 * j * j, 2, j) for j in range(4)]


def test_fifth_kept_segment_still_overflows():
    # Two cut and five kept inners of sector 1: one overflow
    trace = Trace(150)
    trace.separator(0)
    for edge, quality in enumerate((0, 9, 9, 2, 9, 9, 9)):
        trace.word(INNER, 2 + edge, graded(INNER, 1, quality))
    trace.separator(32)
    result = top.TopModel(2, qual_min=(9, 0, 0)).run(trace.stim())
    assert result.counters["overflows"] == 1
    assert len(result.events[0].segments[1][INNER]) == 4


def test_indices_count_only_segments_that_pass():
    # Inner threshold 8, sector 0: A (quality 3, slope 300) is cut, B (the
    # reference, quality 12) arrives second but takes inner index 0
    trace = Trace(200)
    trace.separator(0)
    trace.word(INNER, 5, words.encode_segment(1100 - 8192, 300, quality=3))
    trace.word(INNER, 6, graded(INNER, 0, 12))
    trace.word(MIDDLE, 6, reference(MIDDLE, 0, 1))
    trace.word(OUTER, 6, reference(OUTER, 0))
    trace.separator(40)
    result = top.TopModel(2, qual_min=(8, 0, 0), cal=calibration()).run(trace.stim())
    assert tracks(result)[0][1] == track(2, 0, 0, inner=0)
    released = top.TopModel(2, cal=calibration()).run(trace.stim())
    assert tracks(released)[0][1] == track(2, 0, 0, inner=1)


def test_event_with_every_segment_cut_is_empty():
    # Six segments of one sector on every stream, all below the thresholds
    trace = Trace(200)
    trace.separator(0)
    for stream, threshold in zip(ALL, (15, 8, 1)):
        for edge in range(6):
            trace.word(stream, 2 + edge, graded(stream, 3, edge % threshold, j=edge))
    trace.separator(32)
    result = top.TopModel(2, qual_min=(15, 8, 1)).run(trace.stim())
    assert result.events[0].segments == [[[], [], []] for _ in range(4)]
    assert tracks(result) == [(39 + 61 + rank, 0) for rank in range(8)]
    assert result.counters == dict(events=1, overruns=0, aligns=0, overflows=0)


def test_qual_min_access_rules():
    # Refused with RUN 1; zero and single fields legal; held while BUSY
    trace = Trace(300)
    trace.separator(0)
    trace.separator(40)
    control = [
        (10, "qual", 0xFFFFFFFF),
        (50, "run", 0),
        (51, "qual", 0x00000000),
        (52, "qual", 0x00000A00),
        (53, "depth", (INNER, 3)),
    ]
    result = top.TopModel(2).run(trace.stim(), control=control)
    assert result.flags["config"] == 1
    assert result.qual_min == (0, 10, 0)
    assert result.depths == (3, 1, 1)

    # The event closes at 47, so BUSY falls after edge 114 and the QUAL_MIN
    # write waits, and the start behind it too: a separator at aligned edge
    # 97 would otherwise be the one that the start discards
    control = [(50, "run", 0), (51, "qual", 0x000C0003), (52, "run", 1)]
    trace.separator(90)
    trace.separator(200)
    for stream in ALL:
        trace.word(stream, 210, graded(stream, 2, 2))
    trace.separator(240)
    result = top.TopModel(2, cal=calibration()).run(trace.stim(), control=control)
    assert result.flags["config"] == 0
    assert result.qual_min == (3, 0, 12)
    assert result.busy[114] == 1 and result.busy[115] == 0
    assert [event.close for event in result.events] == [47, 247]
    assert result.events[1].segments[2] == [[], [(1000, -3)], []]

    # A zero write is legal and sets no flag
    result = top.TopModel(2, qual_min=(5, 5, 5)).run(
        [top.idle()] * 10, control=[(2, "qual", 0)], running=False)
    assert result.qual_min == (0, 0, 0)
    assert result.flags["config"] == 0


def test_qual_min_after_a_restart():
    # An event with threshold 0, a stop, QUAL_MIN set to 15 on every stream,
    # a start, then the same segments, now all cut
    trace = Trace(400)
    for edge in (0, 40, 200, 240):
        trace.separator(edge)
    for close in (40, 240):
        for stream in ALL:
            trace.word(stream, close - 5, graded(stream, 2, 14))
    control = [(60, "run", 0), (61, "qual", 0x000F0F0F), (140, "run", 1)]
    result = top.TopModel(2, cal=calibration()).run(trace.stim(), control=control)
    assert [event.close for event in result.events] == [47, 247]
    assert tracks(result)[0] == (47 + 61, track(0, 2, 0))
    assert result.events[1].segments == [[[], [], []] for _ in range(4)]
    assert [data for _, data in tracks(result)[8:]] == [0] * 8
