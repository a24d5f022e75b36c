from dataclasses import dataclass, field

import gpon
import reed_solomon

CLOCK_PERIOD = 8.51
APB_PERIOD = 20.0
LATENCY = 237
SWEEP = 512
READY_AFTER_RELEASE = (2 + SWEEP, 2 + SWEEP + 150)
MBIST_RUN = 10246
MBIST_CYCLES = (MBIST_RUN, MBIST_RUN + 20)
STATUS_DELAY = 10
DESCRIPTOR_DEPTH = 8
FRAME_CYCLES = 14688
DBA_DEPTH = 4
LOAD_WAIT = 40
SNAPSHOT_WAIT = 45
# pclk cycles after the setup phase within which a core reset still ends a core write with pslverr
CORE_RESET_REACH = {"COUNTER_SELECT": 5, "MBIST_CONTROL": 3}
FRAME_WORDS = 9720
FRAME_BYTES = 2 * FRAME_WORDS
ON_TIME_LEAD = 17
IDLE_LIMIT = 64
AHEAD_LIMIT = 7
BURST_OVERHEAD = 15
UP_DELAY = 12

# offsets from the cycle of the PHY word that carries the byte
MESSAGE_DELAY = 231
HEADER_DELAY = 231
COUNT_DELAY = 230
BIP_DELAY = 4
LATE_DELAY = 222
TOLERANCE = 8
START_MARGIN = 30

ADDRESSES = {
    0x000: "ID",
    0x004: "DELIMITER",
    0x008: "THRESHOLD",
    0x00C: "MAX_FRAME",
    0x010: "STATUS",
    0x014: "MBIST_CONTROL",
    0x018: "MBIST_RESULT",
    0x020: "COUNTER_SELECT",
    0x024: "BIP_ERRORS",
    0x028: "CORRECTED",
    0x02C: "UNCORRECTABLE",
    0x030: "EVENT0",
    0x034: "EVENT1",
    0x038: "EVENT2",
    0x03C: "EVENT3",
    0x040: "FRAME_MATCH",
    0x044: "EVENT_SLIP",
}
ADDRESS_OF = {name: address for address, name in ADDRESSES.items()}
WIDTH = {"DELIMITER": 0xFFFFFF, "THRESHOLD": 0x7, "MAX_FRAME": 0x3FFF, "COUNTER_SELECT": 0x1FF,
         "FRAME_MATCH": 0xFFFF}
RESET_VALUES = {"DELIMITER": 0xAB5983, "THRESHOLD": 2, "MAX_FRAME": 0x2400, "COUNTER_SELECT": 0,
                "FRAME_MATCH": 8 << 8 | 24}
IDENTIFIER = 0x55535258
CONFIGURATION = ("DELIMITER", "THRESHOLD", "MAX_FRAME", "FRAME_MATCH")
SNAPSHOT_REGISTERS = ("BIP_ERRORS", "CORRECTED", "UNCORRECTABLE", "EVENT0", "EVENT1", "EVENT2", "EVENT3",
                      "EVENT_SLIP")

COUNTER_LIMITS = {"bip": 0x7FFF, "corrected": 0xFFFFFF, "uncorrectable": 0xFFFF}
EVENT_FIELDS = {
    "no_descriptor": (0, 0),
    "no_burst": (0, 16),
    "header": (1, 0),
    "port_range": (1, 16),
    "ploam_crc": (2, 0),
    "dbru_crc": (2, 16),
    "dba_drop": (3, 0),
    "late": (3, 16),
    "slip": (4, 0),
}


def clk_of_pclk(pclk):
    return int(pclk * APB_PERIOD / CLOCK_PERIOD)


def pclk_of_clk(cycle):
    return int(cycle * CLOCK_PERIOD / APB_PERIOD) + 1


class MapError(ValueError):
    pass


@dataclass
class Descriptor:
    port: int
    onu: int
    alloc: int
    start: int
    length: int
    flags: int
    earliest: int
    frame_index: int = 0
    early: int | None = None
    late: int | None = None
    dropped: bool = False
    fate: str | None = None
    check: bool = False
    level: int = 0

    @property
    def fec(self):
        return bool(self.flags >> 2 & 1)

    @property
    def frame(self):
        return self.frame_index % 16

    @property
    def place(self):
        return self.frame_index * FRAME_BYTES + self.start


@dataclass
class ApbOperation:
    address: int = 0
    write: bool = False
    data: int = 0
    mask: int = 0xFFFFFFFF
    error: bool = False
    reset: bool = False
    poll: bool = False
    earliest: int = 0
    fill: bool = True
    start: tuple = (0, 0)
    end: tuple = (0, 0)


@dataclass
class Stimulus:
    cycles: int
    data: list
    valid: list
    window: list
    reset_n: list
    dba_ready: list
    pulse: list
    number: list
    frame_index: list


@dataclass
class Track:
    up: bool = False
    frame: int = 0
    index: int = 0

    @property
    def position(self):
        return 2 * self.index


class Tracker:
    def __init__(self):
        self.state = Track()
        self.candidate = None
        self.idle = 0

    def reset(self):
        self.__init__()

    def step(self, valid, pulse, number):
        state = self.state
        if not valid:
            self.idle += 1
            if self.idle >= IDLE_LIMIT and state.up:
                self.state = Track(False, state.frame, state.index)
                self.candidate = None
            return False
        self.idle = 0
        if not state.up:
            if pulse:
                self.state = Track(True, number, 0)
                self.candidate = None
            return False
        if self.candidate is not None:
            self.candidate += 1
        expected = state.index == FRAME_WORDS - 1
        slip = False
        if pulse and expected:
            self.state = Track(True, number, 0)
            self.candidate = None
            return False
        if pulse:
            slip = True
            if self.candidate == FRAME_WORDS:
                self.state = Track(True, number, 0)
                self.candidate = None
                return True
            self.candidate = 0
        elif self.candidate is not None and self.candidate >= FRAME_WORDS:
            self.candidate = None
        if expected:
            self.state = Track(True, (state.frame + 1) % 16, 0)
        else:
            self.state = Track(True, state.frame, state.index + 1)
        return slip


def compare(descriptor, track, match_range, late_margin):
    if not track.up:
        return "stale"
    difference = (descriptor.frame - track.frame) % 16
    position = track.position
    start = descriptor.start
    if difference >= 8 or (difference == 0 and position > start + late_margin):
        return "stale"
    if difference == 0 and start <= position + match_range:
        return "match"
    if difference == 1 and start + FRAME_BYTES <= position + match_range:
        return "match"
    return "wait"


def classify(descriptor, track, match_range, late_margin):
    # a match fits when a burst at most L bytes late can raise its window at the position
    outcome = compare(descriptor, track, match_range, late_margin)
    if outcome != "match":
        return outcome
    start = descriptor.start
    if (descriptor.frame - track.frame) % 16 == 1:
        start += FRAME_BYTES
    return "fit" if start + late_margin >= track.position + ON_TIME_LEAD else "match"


def choose(outcomes):
    # the first of the head and the two entries after it that fits, else the first of two that matches
    for index, outcome in enumerate(outcomes):
        if outcome == "fit":
            return index
    for index, outcome in enumerate(outcomes[:2]):
        if outcome == "match":
            return index
    return None


def check_map(descriptors, frame_index):
    previous = {}
    for descriptor in descriptors:
        port = descriptor.port
        before = previous.get(port)
        if before is not None:
            if descriptor.place <= before.place:
                raise MapError("port %d: descriptor at frame %d start %d offered after frame %d start %d"
                               % (port, descriptor.frame_index, descriptor.start, before.frame_index, before.start))
            end = before.place - 3 + before.length
            if descriptor.place < end + BURST_OVERHEAD:
                raise MapError("port %d: allocation at frame %d start %d lies in the burst of the one at start %d"
                               % (port, descriptor.frame_index, descriptor.start, before.start))
        if not 0 <= descriptor.start < FRAME_BYTES:
            raise MapError("port %d: start %d outside the frame" % (port, descriptor.start))
        offered = min(max(descriptor.earliest, 0), len(frame_index[port]) - 1)
        if descriptor.frame_index - frame_index[port][offered] > AHEAD_LIMIT:
            raise MapError("port %d: descriptor for frame %d offered in frame %d" % (port, descriptor.frame_index,
                                                                                   frame_index[port][offered]))
        previous[port] = descriptor


@dataclass
class Outage:
    first: tuple
    ready: tuple
    kind: str


@dataclass
class Received:
    value: int
    t: int
    lane: int


@dataclass
class Burst:
    port: int
    descriptor: Descriptor
    configuration: dict
    rise: int
    lock_cycle: int = 0
    lock_bit: int = 0
    distance: int = 0
    bytes: list = field(default_factory=list)
    truncated: bool = False
    codewords: list = field(default_factory=list)


@dataclass
class DataByte:
    value: int
    t: int
    lane: int
    mark: bool
    last: bool = False


@dataclass
class OutputByte:
    t: int
    lane: int
    value: int
    port_id: int
    sof: bool = False
    eof: bool = False
    error: bool = False


@dataclass
class Context:
    open: bool = False
    length: int = 0
    error: bool = False


@dataclass
class Fragment:
    port_id: int
    pti: int
    remaining: int
    first: bool
    length: int
    error: bool
    started: bool = False


@dataclass
class Snapshot:
    port: int
    onu: int
    window: tuple
    values: dict = field(default_factory=dict)


class Backend:
    def __init__(self, model, port):
        self.model = model
        self.port = port
        self.contexts = {}
        self.parity = {}
        self.outputs = []
        self.messages = []
        self.events = []
        self.clears = []

    def event(self, time, name, onu=None, value=1):
        self.events.append((time, name, onu, value))

    def clear(self, cycle):
        self.events = [item for item in self.events if item[0] < cycle]
        self.event(cycle, "clear")
        for arrival, _, _ in self.messages:
            if abs(arrival - cycle) <= TOLERANCE:
                self.model.doubt("port %d: DBA message at %d is too close to the clear at %d" % (self.port, arrival, cycle))
        self.messages = [item for item in self.messages if item[0] < cycle]
        self.clears.append(cycle)
        self.contexts = {}
        self.parity = {}

    def process(self, burst):
        descriptor = burst.descriptor
        received = burst.bytes
        onu = descriptor.onu
        data = []
        corrected = 0
        failed = 0
        if descriptor.fec:
            offset = 0
            for size in reed_solomon.codeword_lengths(descriptor.length):
                if offset + size > len(received):
                    break
                chunk = received[offset:offset + size]
                span = chunk[-1].t - chunk[0].t
                if span == reed_solomon.LATE_LIMIT + 1:
                    self.model.doubt("port %d: codeword spans %d cycles" % (self.port, span))
                result = reed_solomon.decode([item.value for item in chunk], span > reed_solomon.LATE_LIMIT)
                burst.codewords.append((size, span, result))
                if result.late:
                    self.event(chunk[0].t + LATE_DELAY, "late")
                last = size - reed_solomon.PARITY - 1
                for index in range(last + 1):
                    item = chunk[index]
                    data.append(DataByte(result.codeword[index], item.t, item.lane, result.failed and index == last,
                                         index == last))
                corrected += result.corrected
                failed += result.failed
                offset += size
        else:
            data = [DataByte(item.value, item.t, item.lane, False) for item in received]

        if not burst.truncated:
            computed = gpon.bip8(item.value for item in received[1:])
            if onu in self.parity:
                errors = bin(received[0].value ^ self.parity[onu]).count("1")
                self.event(received[-1].t + BIP_DELAY, "bip", onu, errors)
            self.parity[onu] = computed
            if descriptor.fec:
                time = data[-1].t + COUNT_DELAY
                self.event(time, "corrected", onu, corrected)
                self.event(time, "uncorrectable", onu, failed)

        index = self._overhead(burst, data)
        self._gem(burst, data[index:])

    def _overhead(self, burst, data):
        descriptor = burst.descriptor
        flags = descriptor.flags
        index = 3
        if flags >> 3 & 1:
            message = data[index:index + gpon.PLOAM_BYTES + 1]
            index += gpon.PLOAM_BYTES + 1
            if len(message) == gpon.PLOAM_BYTES + 1:
                body = [item.value for item in message[:-1]]
                time = message[-1].t + MESSAGE_DELAY
                if gpon.crc8(body) == message[-1].value:
                    self.messages.append((time, 0, int.from_bytes(bytes(body), "big")))
                else:
                    self.event(time, "ploam_crc")
        if flags >> 4 & 1:
            index += gpon.PLS_BYTES
        mode = flags & 3
        if mode:
            size = gpon.DBRU_REPORT[mode]
            report = data[index:index + size + 1]
            index += size + 1
            if len(report) == size + 1:
                body = [item.value for item in report[:-1]]
                time = report[-1].t + MESSAGE_DELAY
                if gpon.crc8(body) == report[-1].value:
                    value = int.from_bytes(bytes(body), "little")
                    value |= descriptor.alloc << 32 | descriptor.onu << 44
                    self.messages.append((time, 1, value))
                else:
                    self.event(time, "dbru_crc")
        return index

    def _gem(self, burst, data):
        maximum = burst.configuration["MAX_FRAME"]
        state = "header"
        collected = []
        fragment = None
        skip = 0
        outputs = []
        # A fragment that ends inside a codeword without ending its frame takes the codeword's failure from its
        # last data byte: every such fragment, and directly each one that ends in the word of that byte.
        ends = {item.t for item in data if item.last}
        failures = {item.t for item in data if item.mark}
        held = set()
        for item in data:
            if item.last:
                for port_id in held:
                    context = self.contexts.get(port_id)
                    if item.mark and context is not None and context.open:
                        context.error = True
                held = set()
            if state == "dead":
                continue
            if state == "header":
                collected.append(item)
                if len(collected) < 5:
                    continue
                header = gpon.header_decode(int.from_bytes(bytes(entry.value for entry in collected), "big"))
                time = item.t + HEADER_DELAY
                marked = any(entry.mark for entry in collected)
                collected = []
                if header is None:
                    self.event(time, "header")
                    state = "dead"
                elif header.pli == 0:
                    pass
                elif header.port_id > 1023:
                    self.event(time, "port_range")
                    skip = header.pli
                    state = "skip"
                else:
                    context = self.contexts.get(header.port_id, Context())
                    fragment = Fragment(header.port_id, header.pti, header.pli, not context.open,
                                        context.length + header.pli, context.error or marked)
                    state = "payload"
                continue
            if state == "skip":
                skip -= 1
                if skip == 0:
                    state = "header"
                continue

            output = OutputByte(item.t, item.lane, item.value, fragment.port_id, error=item.mark)
            if item.mark:
                fragment.error = True
            output.sof = fragment.first and not fragment.started
            fragment.started = True
            fragment.remaining -= 1
            if fragment.remaining == 0:
                if fragment.pti & 1:
                    output.eof = True
                    output.error |= fragment.error or fragment.length > maximum
                    self.contexts[fragment.port_id] = Context()
                else:
                    error = fragment.error or item.t in failures
                    self.contexts[fragment.port_id] = Context(True, fragment.length, error)
                    if item.t not in ends and item.t != data[-1].t:
                        held.add(fragment.port_id)
                state = "header"
            outputs.append(output)

        if not burst.truncated and state == "payload":
            if not fragment.started:
                self.model.doubt("port %d: burst ends right after a GEM header" % self.port)
            else:
                outputs[-1].eof = True
                outputs[-1].error = True
                self.contexts[fragment.port_id] = Context()
        self.outputs += outputs

    def snapshot(self, onu, window):
        first, last = window
        counters = {"bip": 0, "corrected": 0, "uncorrectable": 0}
        events = {name: 0 for name in EVENT_FIELDS}
        for time, name, owner, value in sorted(self.events, key=lambda item: item[0]):
            if time >= last + TOLERANCE:
                break
            if name == "clear":
                if time >= first - TOLERANCE:
                    self.model.doubt("port %d: snapshot meets a clear at %d" % (self.port, time))
                counters = dict.fromkeys(counters, 0)
                events = dict.fromkeys(events, 0)
                continue
            relevant = name in events or owner == onu
            if time >= first - TOLERANCE:
                if relevant and value:
                    self.model.doubt("port %d: snapshot %s meets %s at %d" % (self.port, window, name, time))
                continue
            if name in events:
                events[name] = min(events[name] + value, 0xFFFF)
            elif owner == onu:
                counters[name] = min(counters[name] + value, COUNTER_LIMITS[name])
        words = [0, 0, 0, 0, 0]
        for name, (register, shift) in EVENT_FIELDS.items():
            words[register] |= events[name] << shift
        values = {
            "BIP_ERRORS": counters["bip"],
            "CORRECTED": counters["corrected"],
            "UNCORRECTABLE": counters["uncorrectable"],
        }
        for register in range(4):
            values["EVENT%d" % register] = words[register]
        values["EVENT_SLIP"] = words[4]
        return values


class Aligner:
    def __init__(self, model, port):
        self.model = model
        self.port = port
        self.state = "idle"
        self.previous_window = False
        self.burst = None
        self.stream = 0
        self.stream_bits = 0
        self.line_history = 0
        self.window_history = 0
        self.histories = ()
        self.byte_value = 0
        self.byte_bits = 0

    def reset(self, cycle):
        if self.burst is not None:
            self.burst.truncated = True
            self.model.finish(self.burst, cycle)
        self.burst = None
        self.state = "idle"
        self.previous_window = False

    def step(self, cycle, data, valid, window):
        model = self.model
        rise = window and not self.previous_window
        self.previous_window = window

        if rise:
            if self.state == "burst":
                model.doubt("port %d: window rises at %d during a burst" % (self.port, cycle))
            ready = model.ready_state(cycle)
            if ready == "unknown":
                model.doubt("port %d: window rises at %d while readiness is unknown" % (self.port, cycle))
            if self.state != "burst":
                outcome = "ignored"
                if ready == "no":
                    self.state = "ignore"
                else:
                    descriptor = model.take_descriptor(self.port, cycle)
                    outcome = "none" if descriptor is None else "taken"
                    if descriptor is None:
                        model.backends[self.port].event(cycle, "no_descriptor")
                        self.state = "ignore"
                    else:
                        self.burst = Burst(self.port, descriptor, model.configuration(cycle), cycle)
                        self.state = "search"
                        self.stream = 0
                        self.stream_bits = 0
                        self.histories = (0, self.line_history, self.window_history)
                model.window_outcomes[(self.port, cycle)] = outcome

        if self.state == "search":
            if not window:
                model.backends[self.port].event(cycle, "no_burst")
                model.dropped.append((self.port, self.burst.descriptor, cycle))
                self.burst.descriptor.fate = "lost"
                self.burst = None
                self.state = "idle"
            elif valid:
                self._search(cycle, data)
        elif self.state == "burst":
            if valid:
                self._collect(cycle, data, 0)
        elif self.state in ("drain", "ignore"):
            if not window:
                self.state = "idle"

        if valid:
            self.line_history = (self.line_history << 16 | data) & 0xFFFFFFFF
            if window:
                self.window_history = (self.window_history << 16 | data) & 0xFFFFFFFF

    def _search(self, cycle, data):
        configuration = self.burst.configuration
        delimiter = configuration["DELIMITER"]
        threshold = configuration["THRESHOLD"]
        self.stream = (self.stream << 16 | data) & ((1 << 48) - 1)
        self.stream_bits += 16
        for position in range(16):
            shift = 15 - position
            if self.stream_bits - shift < 24:
                # the three-word history may hold bits from before the window
                for history in self.histories:
                    candidate = ((history << self.stream_bits | self.stream) >> shift) & 0xFFFFFF
                    if bin(candidate ^ delimiter).count("1") <= threshold:
                        self.model.doubt("port %d: delimiter match at %d uses bits from before the window"
                                         % (self.port, cycle))
                continue
            candidate = (self.stream >> shift) & 0xFFFFFF
            distance = bin(candidate ^ delimiter).count("1")
            if distance <= threshold:
                self.burst.lock_cycle = cycle
                self.burst.lock_bit = position
                self.burst.distance = distance
                self.burst.descriptor.fate = "locked"
                self.model.locks.append(self.burst)
                self.state = "burst"
                self.byte_value = 0
                self.byte_bits = 0
                self._collect(cycle, data, position + 1)
                return

    def _collect(self, cycle, data, first):
        burst = self.burst
        completed = []
        for position in range(first, 16):
            self.byte_value = self.byte_value << 1 | (data >> (15 - position) & 1)
            self.byte_bits += 1
            if self.byte_bits == 8:
                completed.append(self.byte_value)
                self.byte_value = 0
                self.byte_bits = 0
                if len(burst.bytes) + len(completed) == burst.descriptor.length:
                    break
        if len(completed) == 2:
            lanes = [0, 1]
        elif completed and not burst.bytes:
            lanes = [1]
        else:
            lanes = [0]
        for value, lane in zip(completed, lanes):
            burst.bytes.append(Received(value, cycle, lane))
        if len(burst.bytes) == burst.descriptor.length:
            self.model.finish(burst, cycle)
            self.burst = None
            self.state = "drain" if self.previous_window else "idle"


class Model:
    def __init__(self, stimulus, descriptors, operations):
        self.stimulus = stimulus
        self.descriptors = descriptors
        self.operations = operations
        self.doubts = []
        self.locks = []
        self.dropped = []
        self.finished = []
        self.outages = []
        self.changes = []
        self.snapshots = []
        self.readers = []
        self.backends = [Backend(self, port) for port in range(2)]
        self.aligners = [Aligner(self, port) for port in range(2)]
        self.gem = [[], []]
        self.dba = [[], []]
        self.dba_drops = [0, 0]

    def doubt(self, message):
        self.doubts.append(message)

    # readiness of the core

    def _reset_outages(self):
        reset_n = self.stimulus.reset_n
        cycle = 0
        while cycle < len(reset_n):
            if reset_n[cycle]:
                cycle += 1
                continue
            first = cycle
            while cycle < len(reset_n) and not reset_n[cycle]:
                cycle += 1
            self.outages.append(Outage((first, first), (cycle + READY_AFTER_RELEASE[0], cycle + READY_AFTER_RELEASE[1]),
                                       "reset"))

    def ready_state(self, cycle):
        state = "yes"
        for outage in self.outages:
            if outage.first[1] <= cycle < outage.ready[0]:
                return "no"
            if outage.first[0] <= cycle < outage.first[1] or outage.ready[0] <= cycle < outage.ready[1]:
                state = "unknown"
        return state

    def _ready_range(self, cycle):
        # earliest and latest cycle from which the core is ready
        low = high = cycle
        for outage in sorted(self.outages, key=lambda item: item.first[0]):
            if outage.first[0] <= high and outage.ready[1] > low:
                low = max(low, outage.ready[0])
                high = max(high, outage.ready[1])
        return low, high

    # configuration

    def configuration(self, cycle):
        values = {}
        for low, high, name, value in self.changes:
            if high <= cycle:
                values[name] = value
        for low, high, name, value in self.changes:
            if low <= cycle < high and values.get(name) != value:
                self.doubt("window at %d meets a load of %s" % (cycle, name))
        return values

    # frame trackers

    def _track(self, length):
        stimulus = self.stimulus
        self.tracks = [[], []]
        self.slips = [[], []]
        releases = [cycle for cycle in range(1, stimulus.cycles)
                    if stimulus.reset_n[cycle] and not stimulus.reset_n[cycle - 1]]
        for port in range(2):
            tracker = Tracker()
            states = self.tracks[port]
            for cycle in range(length):
                inside = cycle < stimulus.cycles
                if inside and not stimulus.reset_n[cycle]:
                    tracker.reset()
                    states.append(tracker.state)
                    continue
                valid = inside and stimulus.valid[port][cycle]
                pulse = valid and stimulus.pulse[port][cycle]
                if pulse and any(0 <= cycle - release < 4 for release in releases):
                    self.doubt("port %d: frame pulse at %d as the core reset ends" % (port, cycle))
                was_up = tracker.state.up
                if tracker.step(valid, pulse, stimulus.number[port][cycle] if inside else 0):
                    self.slips[port].append(cycle)
                if inside and not valid and was_up and not tracker.state.up:
                    gap = 0
                    while gap < IDLE_LIMIT + 8 and cycle + 1 + gap < stimulus.cycles \
                            and not stimulus.valid[port][cycle + 1 + gap]:
                        gap += 1
                    if gap < 8:
                        self.doubt("port %d: %d cycles without a valid word end near the idle limit"
                                   % (port, IDLE_LIMIT + gap))
                states.append(tracker.state)

    def track(self, port, cycle):
        # state after the words of cycle, so a decision in cycle c uses cycle c - 1
        states = self.tracks[port]
        return states[min(max(cycle, 0), len(states) - 1)]

    def _frame_match(self, cycle):
        values = set()
        settled = RESET_VALUES["FRAME_MATCH"]
        for low, high, name, value in self.changes:
            if name == "FRAME_MATCH" and high <= cycle:
                settled = value
        values.add(settled)
        for low, high, name, value in self.changes:
            if name == "FRAME_MATCH" and low <= cycle < high:
                values.add(value)
        return [(value & 0xFF, value >> 8 & 0xFF) for value in values]

    def _outcomes(self, descriptor, cycle, spread):
        outcomes = set()
        for offset in range(-spread, spread + 1):
            track = self.track(descriptor.port, cycle - 1 + offset)
            for match_range, late_margin in self._frame_match(cycle):
                outcomes.add(compare(descriptor, track, match_range, late_margin))
        return outcomes

    # descriptors

    def _times(self, descriptor):
        cycle = max(descriptor.earliest, self.last_early + 1)
        while self.ready_state(cycle) == "no":
            cycle += 1
        descriptor.early = cycle
        cycle = max(descriptor.earliest, self.last_late + 2)
        while self.ready_state(cycle) != "yes":
            cycle += 1
        descriptor.late = cycle

    def _queue_event(self, port, cycle):
        self.queue_changes[port].append(cycle)

    def _intake(self, cycle):
        # decided at the push, or at the handshake while the buffer waits for a full queue
        descriptor = self.offered
        if descriptor is None or cycle != descriptor.late + 1:
            return
        port = descriptor.port
        backend = self.backends[port]
        waiting = self.waiting
        if any(descriptor.early - 8 <= release <= descriptor.late + 3 for release in self.releases):
            self.doubt("port %d: descriptor taken at %d..%d as the intake buffer empties" % (port, descriptor.early,
                                                                                          descriptor.late))
        if waiting is not None and waiting.port == port:
            if len(self.queues[1 - port]) >= DESCRIPTOR_DEPTH - 1:
                self.doubt("port %d: descriptor taken at %d..%d while both queues are nearly full"
                           % (port, descriptor.early, descriptor.late))
            descriptor.fate = "dropped"
            descriptor.dropped = True
            backend.event(descriptor.late, "no_burst")
            self._next_times(descriptor, 1)
            self.offered = None
            return
        first = descriptor.early - 3 if waiting is not None else descriptor.early + 1 - 3
        discards = {self._outcomes(descriptor, push, 0) == {"stale"}
                    for push in range(first, descriptor.late + 1 + 4)}
        if len(discards) > 1:
            self.doubt("port %d: descriptor taken at %d..%d as its port changes" % (port, descriptor.early,
                                                                                 descriptor.late))
        queue = self.queues[port]
        if True in discards:
            descriptor.fate = "discarded"
            backend.event(cycle, "no_burst")
        elif waiting is not None:
            # straight to the queue, whose room the intake judges without this cycle's removals
            if len(queue) >= DESCRIPTOR_DEPTH - 1:
                self.doubt("port %d: descriptor taken at %d..%d while both queues are nearly full"
                           % (port, descriptor.early, descriptor.late))
            descriptor.fate = "queued"
            queue.append(descriptor)
        elif len(queue) < DESCRIPTOR_DEPTH:
            descriptor.fate = "queued"
            queue.append(descriptor)
            if len(queue) == DESCRIPTOR_DEPTH:
                self.full_checks.append((port, descriptor.early - 4, descriptor.late + 4))
        else:
            descriptor.fate = "waiting"
            self.waiting = descriptor
            self.full_checks.append((port, descriptor.early - 4, descriptor.late + 4))
        self._next_times(descriptor, 1 if waiting is not None else 2)
        self.offered = None

    def _next_times(self, descriptor, step):
        self.last_early = descriptor.early
        self.last_late = descriptor.late + step - 2

    def _release(self, cycle):
        # the waiting descriptor enters its queue a few cycles after the queue frees an entry
        waiting = self.waiting
        if waiting is None or len(self.queues[waiting.port]) >= DESCRIPTOR_DEPTH:
            return
        outcomes = set()
        for push in range(cycle, cycle + 6):
            outcomes |= self._outcomes(waiting, push, 0)
        if "stale" in outcomes:
            self.doubt("port %d: waiting descriptor turns stale at %d" % (waiting.port, cycle))
        waiting.fate = "queued"
        self.queues[waiting.port].append(waiting)
        self.releases.append(cycle)
        self.waiting = None

    def _offer(self, cycle):
        if self.offered is not None or self.next_offer >= len(self.descriptors):
            return
        descriptor = self.descriptors[self.next_offer]
        self._times(descriptor)
        if descriptor.check:
            # bwmap_ready at the first offer
            state = self.ready_state(descriptor.earliest)
            if state == "yes" and descriptor.early == descriptor.late == descriptor.earliest:
                descriptor.level = 1
            elif state == "no":
                descriptor.level = 0
            else:
                self.doubt("port %d: bwmap_ready at %d is not known" % (descriptor.port, descriptor.earliest))
        self.next_offer += 1
        self.offered = descriptor
        if descriptor.late + 1 < cycle:
            raise AssertionError("descriptor timing falls behind the model")

    def _bandwidth_map(self, cycle):
        self._offer(cycle)
        self._intake(cycle)
        self._offer(cycle)

    def _head(self, port, cycle):
        queue = self.queues[port]
        if not queue:
            return None, False
        head = queue[0]
        if head.late + 2 <= cycle:
            return head, True
        if head.early + 2 <= cycle:
            return head, None
        return None, False

    def _choices(self, port, cycle, entries):
        # the position is that of the words before the rise, exactly
        track = self.track(port, cycle - 1)
        choices = {}
        for match_range, late_margin in self._frame_match(cycle):
            index = choose([classify(entry, track, match_range, late_margin) for entry in entries])
            chosen = None if index is None else entries[index]
            choices[id(chosen)] = chosen
        return choices

    def take_descriptor(self, port, cycle):
        queue = self.queues[port]
        entries = []
        for descriptor in queue[:3]:
            if descriptor.late + 2 <= cycle:
                entries.append(descriptor)
            elif descriptor.early + 2 <= cycle:
                self.doubt("port %d: descriptor acceptance near the window at %d" % (port, cycle))
                return None
            else:
                break
        if not entries:
            return None
        choices = self._choices(port, cycle, entries)
        removed_cycle, removed = self.removed[port]
        if cycle - removed_cycle <= 3:
            # the queue may still hold the head removed just before
            choices.update(self._choices(port, cycle, [removed] + entries[:2]))
        if len(choices) > 1:
            self.doubt("port %d: window at %d near a match boundary" % (port, cycle))
            return None
        taken = next(iter(choices.values()))
        if taken is None:
            return None
        choice = entries.index(taken)
        for skipped in entries[:choice]:
            # its burst did not come
            skipped.fate = "skipped"
            self.backends[port].event(cycle, "no_burst")
        del queue[:choice + 1]
        self._queue_event(port, cycle)
        taken.fate = "taken"
        return taken

    def _remove_stale(self, port, cycle):
        head, present = self._head(port, cycle)
        if head is None or present is None:
            return
        if self._outcomes(head, cycle, 0) == {"stale"}:
            self.queues[port].pop(0)
            self._queue_event(port, cycle)
            self.removed[port] = (cycle, head)
            head.fate = "removed"
            self.backends[port].event(cycle, "no_burst")

    def _clear_descriptors(self, port, cycle):
        for descriptor in self.queues[port]:
            descriptor.fate = "cleared"
            self.lost.append(descriptor)
        if self.queues[port]:
            self._queue_event(port, cycle)
        self.queues[port] = []
        offered = self.offered
        if offered is not None and offered.port == port and offered.early <= cycle:
            self.doubt("port %d: descriptor taken at %d..%d near the clear at %d" % (port, offered.early,
                                                                                offered.late, cycle))
        if self.waiting is not None:
            self.doubt("port %d: clear at %d while a descriptor waits" % (port, cycle))

    def _check_queues(self):
        # full queue outcomes against queue changes
        for port, first, last in self.full_checks:
            if any(first <= cycle <= last for cycle in self.queue_changes[port]):
                self.doubt("port %d: descriptor queue full while it changes between %d and %d" % (port, first, last))

    # APB

    def _schedule_apb(self):
        end = (4, 4)
        waiting = True
        ready_since = None
        registers = dict(RESET_VALUES)
        uncertain = set()
        snapshot = {name: 0 for name in SNAPSHOT_REGISTERS}
        for name in CONFIGURATION:
            self.changes.append((0, 0, name, RESET_VALUES[name]))
        for index, operation in enumerate(self.operations):
            start = (max(operation.earliest, end[0]), max(operation.earliest, end[1]))
            extra = LOAD_WAIT if waiting else 0
            operation.start = start
            following = self.operations[index + 1] if index + 1 < len(self.operations) else None
            if following is not None and following.reset and following.data & 1:
                # cut off by the presetn that follows, so neither its outcome nor its load is modelled
                if start[0] != start[1] or following.earliest <= start[1]:
                    self.doubt("presetn at %d does not follow the access at %s" % (following.earliest, start))
                operation.end = start
                end = start
                continue
            if operation.reset:
                end = (start[0] + 4, start[1] + 5)
                operation.end = end
                registers = dict(RESET_VALUES)
                uncertain = set()
                snapshot = {name: 0 for name in SNAPSHOT_REGISTERS}
                for name in CONFIGURATION:
                    self.changes.append((clk_of_pclk(start[0]), clk_of_pclk(end[1] + LOAD_WAIT), name,
                                         RESET_VALUES[name]))
                waiting = True
                continue
            waiting = False
            name = ADDRESSES.get(operation.address)
            low = clk_of_pclk(start[0])
            high = clk_of_pclk(start[1] + 3 + extra)
            end = (start[0] + 2, start[1] + 3 + extra)

            if name is None:
                operation.error = True
                if not operation.write:
                    operation.mask = 0
                operation.end = end
                continue

            if operation.poll:
                ready_low, ready_high = self._poll_range(name, operation, low)
                end = (max(end[0], pclk_of_clk(ready_low) + 2), max(end[1], pclk_of_clk(ready_high) + 6))
                operation.end = end
                if name == "STATUS" and operation.mask & operation.data & 1:
                    ready_since = low
                continue

            if operation.write and name in CONFIGURATION:
                registers[name] = operation.data & WIDTH[name]
                self.changes.append((low, clk_of_pclk(start[1] + 3 + extra + LOAD_WAIT), name, registers[name]))
            elif operation.write and name in ("COUNTER_SELECT", "MBIST_CONTROL"):
                high = clk_of_pclk(start[1] + SNAPSHOT_WAIT + extra)
                end = (start[0] + 2, start[1] + SNAPSHOT_WAIT + extra)
                outcome = self._core_access(low, high, start, ready_since, CORE_RESET_REACH[name])
                operation.error = outcome != "done"
                if outcome == "done" and name == "COUNTER_SELECT":
                    registers[name] = operation.data & WIDTH[name]
                    uncertain = set()
                    capture = Snapshot(operation.data >> 8 & 1, operation.data & 0xFF, (low, high))
                    self.snapshots.append(capture)
                    snapshot = capture
                elif outcome == "done":
                    self._start_mbist(low, high)
                elif outcome == "lost" and name == "COUNTER_SELECT":
                    uncertain.add(name)
                    uncertain.update(SNAPSHOT_REGISTERS)
            elif operation.write:
                # read-only register
                pass
            elif operation.fill:
                self._fill_read(operation, name, registers, uncertain, snapshot, (low, high))
            operation.end = end

    def _fill_read(self, operation, name, registers, uncertain, snapshot, window):
        if name in uncertain:
            self.doubt("read of %s after an access lost to a reset" % name)
        if name == "ID":
            operation.data = IDENTIFIER
        elif name == "STATUS":
            operation.data = self._status(operation.mask, window)
        elif name in registers:
            operation.data = registers[name]
        elif name in ("MBIST_RESULT", "MBIST_CONTROL"):
            operation.data = 0
        elif name in SNAPSHOT_REGISTERS:
            if isinstance(snapshot, Snapshot):
                self.readers.append((operation, snapshot, name))
            else:
                operation.data = snapshot[name]
        else:
            self.doubt("read of %s needs an explicit value" % name)

    def _core_access(self, low, high, start, ready_since, reach):
        # an outage that begins before the response can come takes the request with it
        for outage in self.outages:
            if low - 30 <= outage.first[0] <= clk_of_pclk(start[1] + reach):
                return "lost"
            if low - 30 <= outage.first[1] and outage.first[0] <= high:
                self.doubt("core access at %d..%d meets an outage" % (low, high))
                return "lost"
        before = self.ready_state(low)
        if ready_since is not None and not any(ready_since <= outage.first[1] and outage.first[0] <= high
                                               for outage in self.outages):
            # a poll of STATUS has seen the core ready since then
            return "done"
        if before == "yes":
            return "done"
        if before == "no" and self.ready_state(high) == "no":
            return "refused"
        self.doubt("core access at %d while readiness is unknown" % low)
        return "refused"

    def _status(self, mask, window):
        low, high = window
        value = 0
        unknown = 0

        # core ready
        states = {self.ready_state(cycle) for cycle in range(low, high + 1)}
        if states == {"yes"}:
            value |= 1
        elif states != {"no"}:
            unknown |= 1

        # running and done of the last run
        runs = [outage for outage in self.outages if outage.kind == "mbist" and outage.first[0] <= high]
        if runs:
            first, last = runs[-1].first
            cleared = any(outage.kind == "reset" and first <= outage.first[0] <= high for outage in self.outages)
            if cleared:
                unknown |= 6
            elif low >= last + STATUS_DELAY and high < first + MBIST_RUN:
                value |= 2
            elif low >= last + MBIST_RUN + STATUS_DELAY:
                value |= 4
            else:
                unknown |= 6

        # ports up
        for port in range(2):
            states = {self.track(port, cycle).up for cycle in range(low - UP_DELAY, high + 1)}
            if states == {True}:
                value |= 1 << (4 + port)
            elif len(states) > 1:
                unknown |= 1 << (4 + port)

        if unknown & mask:
            self.doubt("read of STATUS at %d..%d while bits %x may change" % (low, high, unknown & mask))
        return value

    def _start_mbist(self, low, high):
        self.outages.append(Outage((low, high),
                                   (low + MBIST_CYCLES[0] + SWEEP, high + MBIST_CYCLES[1] + SWEEP + 60), "mbist"))

    def _poll_range(self, name, operation, cycle):
        if name != "STATUS":
            return cycle, cycle
        if operation.mask & 4 and operation.data & 4:
            for outage in reversed(self.outages):
                if outage.kind == "mbist" and outage.first[0] <= cycle + 100:
                    return outage.first[0] + MBIST_CYCLES[0], outage.first[1] + MBIST_CYCLES[1]
            self.doubt("poll for MBIST done without a run")
        if operation.mask & 1 and operation.data & 1:
            return self._ready_range(cycle)
        return cycle, cycle

    # bursts

    def finish(self, burst, cycle):
        self.finished.append(burst)
        self.backends[burst.port].process(burst)

    def _clear(self, cycle):
        for port in range(2):
            self.aligners[port].reset(cycle)
            self.backends[port].clear(cycle)
            self._clear_descriptors(port, cycle)

    def run(self):
        stimulus = self.stimulus
        self._reset_outages()
        self.lost = []
        self.waiting = None
        self.releases = []
        self.full_checks = []
        self.queue_changes = [[], []]
        self.queues = [[], []]
        self.removed = [(-10, None), (-10, None)]
        self.offered = None
        self.next_offer = 0
        self.last_early = self.last_late = -10
        self.window_outcomes = {}
        self._track(stimulus.cycles + 400)
        self._schedule_apb()
        check_map(self.descriptors, stimulus.frame_index)
        last_apb = max([clk_of_pclk(item.end[1]) for item in self.operations] + [0])
        length = max(stimulus.cycles, last_apb + 100)
        if length + 64 > len(self.tracks[0]):
            self._track(length + 400)
        clears = {outage.first[0] for outage in self.outages}
        slips = [set(items) for items in self.slips]
        for cycle in range(length):
            if cycle in clears:
                self._clear(cycle)
            inside = cycle < stimulus.cycles
            for outage in self.outages:
                if outage.first[0] < cycle <= outage.first[1] and outage.kind == "mbist":
                    for port in range(2):
                        if self.aligners[port].state != "idle" or (inside and stimulus.window[port][cycle]):
                            self.doubt("port %d: traffic while MBIST may start at %d" % (port, cycle))
            for port in range(2):
                if cycle in slips[port]:
                    if any(outage.first[0] - 8 <= cycle <= outage.ready[1] for outage in self.outages):
                        self.doubt("port %d: frame slip at %d near a clear" % (port, cycle))
                    self.backends[port].event(cycle + 2, "slip")
            self._bandwidth_map(cycle)
            if inside and not stimulus.reset_n[cycle]:
                for aligner in self.aligners:
                    aligner.previous_window = False
                    aligner.state = "idle"
                continue
            for port in range(2):
                if inside:
                    self.aligners[port].step(cycle, stimulus.data[port][cycle], stimulus.valid[port][cycle],
                                             stimulus.window[port][cycle])
                if self.ready_state(cycle) != "no":
                    self._remove_stale(port, cycle)
            self._release(cycle)
        for port in range(2):
            if self.aligners[port].state in ("burst", "search"):
                self.doubt("port %d: stimulus ends inside a burst" % port)
            if self.queues[port]:
                self.doubt("port %d: %d descriptors still queued after the last APB access" % (port,
                                                                                            len(self.queues[port])))
        for descriptor in self.descriptors:
            if descriptor.fate is None:
                self.doubt("descriptor for port %d never accepted" % descriptor.port)
        if self.waiting is not None:
            self.doubt("port %d: a descriptor still waits at the end" % self.waiting.port)
        self._check_queues()
        for port in range(2):
            self._queue_messages(port)
            self._collect_gem(port)
        for snapshot in self.snapshots:
            snapshot.values = self.backends[snapshot.port].snapshot(snapshot.onu, snapshot.window)
        for operation, snapshot, name in self.readers:
            operation.data = snapshot.values[name]
        return self

    # outputs

    def _collect_gem(self, port):
        starts = [outage.first for outage in self.outages if outage.kind == "mbist"]
        clears = [cycle for cycle in self.backends[port].clears if cycle not in {low for low, _ in starts}]
        words = {}
        lost = set()
        for item in self.backends[port].outputs:
            if any(item.t < cycle <= item.t + LATENCY for cycle in clears):
                continue
            # an MBIST start clears the port somewhere in its range, so words due near it are marked
            due = item.t + LATENCY
            ranges = [(low, high) for low, high in starts if item.t < low and due >= low - START_MARGIN]
            if any(due > high + START_MARGIN for _, high in ranges):
                continue
            if ranges:
                lost.add(item.t)
            words.setdefault(item.t, []).append(item)
        records = []
        for t in sorted(words):
            items = words[t]
            record = {"t": t, "data": 0, "valid": 0, "port_id": items[0].port_id,
                      "sof": False, "eof": False, "error": False, "lost": t in lost}
            for item in items:
                if item.port_id != record["port_id"]:
                    self.doubt("port %d: word at %d holds two frames" % (port, t))
                record["data"] |= item.value << (8 * item.lane)
                record["valid"] |= 1 << item.lane
                record["sof"] |= item.sof
                record["eof"] |= item.eof
                record["error"] |= item.error
            records.append(record)
        self.gem[port] = records

    def _queue_messages(self, port):
        outcomes = []
        for early, gap in ((-3, 1), (5, 2)):
            outcomes.append(self._simulate_queue(port, early, gap))
        if outcomes[0] != outcomes[1]:
            self.doubt("port %d: DBA queue outcome depends on timing" % port)
        transferred, drops = outcomes[1]
        self.dba[port] = transferred
        for time in drops:
            self.backends[port].event(time, "dba_drop")
        self.dba_drops[port] = len(drops)

    def _simulate_queue(self, port, delay, gap):
        ready = self.stimulus.dba_ready[port]
        messages = sorted(self.backends[port].messages, key=lambda item: item[0])
        clears = self.backends[port].clears
        queue = []
        transferred = []
        drops = []
        pending = list(messages)
        cycle = min([item[0] + delay for item in messages], default=0)
        allowed = cycle
        while pending or queue:
            if cycle in clears:
                queue = []
            early = delay < 0
            if early:
                allowed = self._transfer(queue, transferred, ready, cycle, allowed, gap)
            while pending and pending[0][0] + delay == cycle:
                arrival, kind, value = pending.pop(0)
                if len(queue) < DBA_DEPTH:
                    queue.append((cycle, kind, value))
                else:
                    drops.append(arrival)
            if not early:
                allowed = self._transfer(queue, transferred, ready, cycle, allowed, gap)
            cycle += 1
            if cycle > len(ready) + 100000:
                break
        return transferred, drops

    @staticmethod
    def _transfer(queue, transferred, ready, cycle, allowed, gap):
        level = ready[min(cycle, len(ready) - 1)]
        if queue and cycle >= allowed and level:
            _, kind, value = queue.pop(0)
            transferred.append((kind, value))
            return cycle + gap
        return allowed
