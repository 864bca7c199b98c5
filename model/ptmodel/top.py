"""Momentum stage top"""

from collections import deque
from dataclasses import dataclass

from . import arith, tile, words

STREAMS = ("inner", "middle", "outer")
SECTORS = 4
TRACKS = 8
COUNTER_MAX = 0xFFFF

# Edges from the aligned edge of the closing separator
BURST_END = 5
FIRST_TRACK = 15
LAST_TRACK = 22

# Edges from the port to the event logic, less the depth
FEEDER_DELAY = 6

TABLE_ACCESSES = ("depth", "offset", "cal", "qual")
CONTROL_NAMES = ("run", "clear", "w1c") + TABLE_ACCESSES
COUNTER_NAMES = ("events", "overruns", "aligns", "overflows")
FLAG_NAMES = ("align", "overrun", "overflow", "config")

# QUAL_MIN field of each stream
QUALITY_SHIFTS = (0, 8, 16)


@dataclass
class Event:
    """One closed event, for debugging."""
    close: int
    accepted: bool
    segments: list
    overflows: int
    burst_end: int = None
    candidates: list = None
    tracks: list = None
    first_track: int = None


@dataclass
class Result:
    """Ports, status and registers of one run."""
    out: list
    busy: list
    counters: dict
    flags: dict
    events: list
    run: int
    depths: tuple
    offsets: list
    cal: list
    qual_min: tuple = (0, 0, 0)


def idle():
    """Return one stimulus edge with no word on any stream."""
    return ((0, 0), (0, 0), (0, 0))


def rank(candidates):
    """Return the candidate numbers in track order.

    Candidates with a triplet come first, by chi and then by number (sector
    times four plus seed). Those without one follow in number order.
    """
    def key(number):
        word = candidates[number]
        if word >> 28 & 1:
            return (0, word & 0xFFF, number)
        return (1, 0, number)
    return sorted(range(len(candidates)), key=key)


def track_words(candidates, cal):
    """Return the eight track words of one event's sixteen candidate words."""
    tracks = []
    for number in rank(candidates)[:TRACKS]:
        candidate = words.decode_candidate(candidates[number])
        if not candidate.found:
            tracks.append(0)
            continue
        pt = cal[words.calibration_address(candidate.curvature)] & 0x3FF
        tracks.append(words.encode_track(
            pt, candidate.chi, number // 4, number % 4, candidate.inner, candidate.outer))
    return tracks


def quality_word(thresholds):
    """Return the QUAL_MIN register word of three stream thresholds."""
    word = 0
    for threshold, shift in zip(thresholds, QUALITY_SHIFTS):
        word |= words.unsigned(threshold, 4) << shift
    return word


def quality_fields(word):
    """Return the three stream thresholds of a word written to QUAL_MIN."""
    return tuple(word >> shift & 0xF for shift in QUALITY_SHIFTS)


def is_cut(word, threshold):
    """Return True for a segment word whose quality is below the threshold."""
    return not words.is_separator(word) and words.decode_segment(word).quality < threshold


def correct(word, offset):
    """Return the corrected (phi, slope) of a raw segment word."""
    segment = words.decode_segment(word)
    phi_offset, slope_offset = words.decode_offset(offset)
    phi = arith.sat(segment.phi + phi_offset, arith.PHI_BITS)
    slope = arith.sat(segment.slope + slope_offset, arith.SLOPE_BITS)
    return phi, slope


class TopModel:
    """Cycle model of pt_top at its segment and track ports.

    run() takes one stimulus entry per edge and the register accesses as
    control entries (edge, name, value). The access executes at that edge,
    so the logic sees its effect from the next edge on, and entries of one
    edge execute in list order. Names and values:

    ============  ========================  ==============================
    Name          Value                     Access
    ============  ========================  ==============================
    ``run``       0 or 1                    CTRL.RUN
    ``depth``     (stream, word)            DEPTH_IN, DEPTH_MID, DEPTH_OUT
    ``offset``    (stream, address, word)   OFS_IN, OFS_MID, OFS_OUT
    ``cal``       (address, word)           CAL
    ``qual``      word                      QUAL_MIN
    ``clear``     counter name              write to a counter
    ``w1c``       flag name or names        write one to STATUS bits
    ============  ========================  ==============================

    Streams are numbered 0 (inner), 1 (middle) and 2 (outer). Table,
    depth and QUAL_MIN accesses follow the access rules of the register
    map. One held until BUSY falls also holds every later entry, because
    the port carries one access at a time. A segment whose quality is below
    its stream's QUAL_MIN field is taken as an idle edge.

    Readings of edge-level details that the interface leaves open:

    * A word on a stream whose flag is set is an alignment error even at
      the close edge itself, because the flags clear only after that edge.
    * An event is checked for overrun against the previous accepted event
      even across a stop and start of RUN. With legal input this equals the
      rule "first since R", because the first event after a start closes at
      least Dmax + 6 + E edges after R. With illegal input it keeps the
      tile's own spacing rule.
    * Counters and flags change at the aligned edge of the word or close
      that causes them. A clear at the same edge wins over an increment.
    * A held table access executes at the first edge after the one at which
      BUSY falls, and the calibration entries of an event are those in place
      at its close.
    * A depth write of 0 sets STATUS.CONFIG although RUN is 0, because the
      rule of that flag names this case.
    * The cut uses QUAL_MIN as it is at the aligned edge of the word,
      although the word is cut as it enters the alignment buffer. QUAL_MIN
      changes only while RUN is 0, and the fill mask covers every word at
      the port before RUN rises, so no word that the event logic takes can
      tell the two apart.
    """

    def __init__(self, lanes=2, depths=(1, 1, 1), offsets=None, cal=None, qual_min=(0, 0, 0)):
        self.lanes = lanes
        self.event_cycles = tile.event_cycles(lanes)
        self.tile_latency = self.event_cycles + 14
        self.depths = tuple(depths)
        if len(self.depths) != 3 or not all(1 <= depth <= 255 for depth in self.depths):
            raise ValueError(f"depths must be three values of 1 to 255, not {depths}")
        if offsets is None:
            offsets = [[0] * 256 for _ in STREAMS]
        if cal is None:
            cal = [0] * 256
        self.offsets = [list(table) for table in offsets]
        self.cal = list(cal)
        if len(self.offsets) != 3 or any(len(table) != 256 for table in self.offsets):
            raise ValueError("offsets must be three tables of 256 words")
        if len(self.cal) != 256:
            raise ValueError("cal must be a table of 256 words")
        self.qual_min = tuple(qual_min)
        if len(self.qual_min) != 3 or not all(0 <= value <= 15 for value in self.qual_min):
            raise ValueError(f"qual_min must be three values of 0 to 15, not {qual_min}")

    def block_latency(self, depth):
        """Return the edges from a closing separator at the port to the first track word."""
        return depth + self.event_cycles + 35

    def run(self, stim, control=(), running=True):
        """Return the Result of stim, one entry per edge.

        With running True, RUN has been 1 since long before edge 0, the fill
        mask is over and every stream still discards up to and including its
        first separator. With running False, RUN is 0 at edge 0, as after a
        core reset.
        """
        return _Run(self, list(stim), control, running).result


class _Run:

    def __init__(self, model, stim, control, running):
        self.model = model
        self.stim = stim
        self.depths = list(model.depths)
        self.offsets = [list(table) for table in model.offsets]
        self.cal = list(model.cal)
        self.qual_min = list(model.qual_min)
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.flags = dict.fromkeys(FLAG_NAMES, 0)
        self.events = []
        self.out = [(0, 0)] * len(stim)
        self.busy = []
        self.busy_until = 0
        self.last_accepted = None

        # Stream state
        self.running = bool(running)
        self.mask_end = -1 if running else None
        self.discarding = [True] * 3
        self.separated = [False] * 3
        self.loading = self._empty_event()
        self.loading_overflows = 0

        pending = deque(self._check_control(control))
        for edge in range(len(stim)):
            if self.running and edge >= self.mask_end:
                self._event_logic(edge)
            self._register_accesses(edge, pending)
            self.busy.append(int(edge < self.busy_until))

        self.result = Result(
            out=self.out,
            busy=self.busy,
            counters=self.counters,
            flags=self.flags,
            events=self.events,
            run=int(self.running),
            depths=tuple(self.depths),
            offsets=self.offsets,
            cal=self.cal,
            qual_min=tuple(self.qual_min),
        )

    @staticmethod
    def _empty_event():
        return [[[] for _ in STREAMS] for _ in range(SECTORS)]

    @staticmethod
    def _check_control(control):
        entries = []
        for entry in control:
            edge, name, value = entry
            if name not in CONTROL_NAMES:
                raise ValueError(f"unknown control {name!r}, expected one of {CONTROL_NAMES}")
            if edge < 0:
                raise ValueError(f"control {name!r} at negative edge {edge}")
            entries.append((edge, name, value))
        entries.sort(key=lambda entry: entry[0])
        return entries

    def _count(self, counter, flag):
        self.counters[counter] = min(COUNTER_MAX, self.counters[counter] + 1)
        self.flags[flag] = 1

    # Aligned streams, holding registers and sequencer

    def _event_logic(self, edge):
        for stream in range(3):
            port_edge = edge - self.depths[stream] - FEEDER_DELAY
            if port_edge < 0:
                continue
            valid, word = self.stim[port_edge][stream]
            word &= 0xFFFFFFFF
            if not valid or is_cut(word, self.qual_min[stream]):
                continue
            separator = words.is_separator(word)

            if self.discarding[stream]:
                if separator:
                    self.discarding[stream] = False
                continue

            if self.separated[stream]:
                self._count("aligns", "align")
                continue

            if separator:
                self.separated[stream] = True
                continue

            # Keep the first four of each sector and layer
            slots = self.loading[words.sector(word)][stream]
            if len(slots) < tile.SLOTS:
                slots.append(correct(word, self.offsets[stream][words.drift_cell(word)]))
            else:
                self._count("overflows", "overflow")
                self.loading_overflows += 1

        if all(self.separated):
            self._close(edge)

    def _close(self, edge):
        model = self.model
        accepted = (self.last_accepted is None
                    or edge - self.last_accepted >= model.event_cycles)
        event = Event(close=edge, accepted=accepted, segments=self.loading,
                      overflows=self.loading_overflows)
        self.events.append(event)
        self.separated = [False] * 3
        self.loading = self._empty_event()
        self.loading_overflows = 0

        if not accepted:
            self._count("overruns", "overrun")
            return
        self.counters["events"] = min(COUNTER_MAX, self.counters["events"] + 1)
        self.last_accepted = edge

        # Evaluate in the tiles and rank
        candidates = []
        for inners, middles, outers in event.segments:
            candidates.extend(tile.evaluate(inners, middles, outers))
        event.burst_end = edge + BURST_END
        event.candidates = candidates
        event.tracks = track_words(candidates, self.cal)
        event.first_track = edge + FIRST_TRACK + model.tile_latency
        for rank_index, word in enumerate(event.tracks):
            out_edge = event.first_track + rank_index
            if out_edge < len(self.out):
                self.out[out_edge] = (1, word)
        self.busy_until = edge + LAST_TRACK + model.tile_latency

    # Register accesses

    def _register_accesses(self, edge, pending):
        busy_before = edge > 0 and self.busy[edge - 1]
        while pending and pending[0][0] <= edge:
            _, name, value = pending[0]
            if name in TABLE_ACCESSES and not self.running and busy_before:
                break
            pending.popleft()
            self._execute(edge, name, value)

    def _execute(self, edge, name, value):
        if name == "run":
            self._write_run(edge, int(bool(value)))
        elif name == "clear":
            if value not in COUNTER_NAMES:
                raise ValueError(f"unknown counter {value!r}")
            self.counters[value] = 0
        elif name == "w1c":
            for flag in [value] if isinstance(value, str) else value:
                if flag not in FLAG_NAMES:
                    raise ValueError(f"unknown flag {flag!r}")
                self.flags[flag] = 0
        elif self.running:
            self.flags["config"] = 1
        elif name == "depth":
            stream, word = value
            depth = word & 0xFF
            if depth == 0:
                self.flags["config"] = 1
            else:
                self.depths[stream] = depth
        elif name == "qual":
            self.qual_min = list(quality_fields(value))
        elif name == "offset":
            stream, address, word = value
            self.offsets[stream][address] = word & 0xFFFFFFFF
        else:
            address, word = value
            self.cal[address] = word & 0xFFFFFFFF

    def _write_run(self, edge, value):
        if value == self.running:
            return

        # Start the fill mask and the discard on every stream
        if value:
            self.mask_end = edge + max(self.depths) + FEEDER_DELAY
            self.discarding = [True] * 3

        # Drop the loading event on a stop
        self.running = bool(value)
        self.separated = [False] * 3
        self.loading = self._empty_event()
        self.loading_overflows = 0
