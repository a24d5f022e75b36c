import argparse
import itertools
import os
import random
import sys
from dataclasses import dataclass

import gpon
import reed_solomon
from line import DELIMITER, FRAME_WORDS, Line, NominalPattern, SlowestPattern, check_bound
from usrx import (ADDRESS_OF, CLOCK_PERIOD, DESCRIPTOR_DEPTH, FRAME_CYCLES, LATENCY, MBIST_RUN, ApbOperation,
                  Descriptor, Model, Stimulus, clk_of_pclk, pclk_of_clk)

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
START = 820
RESET_CYCLES = 8
QUIET = 60


def payload(rng, size):
    return bytes(rng.getrandbits(8) for _ in range(size))


def frames_for(rng, room, port_ids=(0, 1023), largest=1200, end_chance=0.9, idle_chance=0.03):
    frames = []
    while room:
        if room < 5:
            raise ValueError("GEM room of %d bytes" % room)
        if room == 5 or (room >= 10 and rng.random() < idle_chance):
            frames.append(gpon.idle_frame())
            room -= 5
            continue
        size = rng.randint(1, min(largest, room - 5))
        rest = room - 5 - size
        if 0 < rest < 5:
            size += rest
            rest = 0
        pti = 1 if rng.random() < end_chance else 0
        frames.append(gpon.Frame(rng.randint(*port_ids), payload(rng, size), pti))
        room = rest
    return frames


def fit_length(length, fec, overhead):
    while True:
        if fec and 1 <= length % 255 <= reed_solomon.PARITY:
            length += reed_solomon.PARITY + 1 - length % 255
            continue
        room = reed_solomon.data_length(length, fec) - overhead
        if room < 0 or 1 <= room <= 4:
            length += 1
            continue
        return length


def message(rng, onu):
    return bytes([onu, rng.randint(1, 9)]) + payload(rng, 10)


def report(rng, mode):
    return payload(rng, gpon.DBRU_REPORT[mode]) if mode else None


def make_burst(rng, onu, length, fec=True, ploam=False, dbru=0, pls=False, frames=(), fill=True, **options):
    burst = gpon.Burst(onu, alloc_of(onu), 0, fec, message(rng, onu) if ploam else None, pls, report(rng, dbru),
                       list(frames), rng.getrandbits(8))
    used = sum(5 + len(frame.payload) for frame in frames)
    if fill:
        burst.length = fit_length(length, fec, burst.overhead() + used)
        burst.frames += frames_for(rng, burst.gem_room() - used, **options)
    else:
        burst.length = length
    return burst


def alloc_of(onu):
    return 0x100 + onu * 3


def random_burst(rng, onu, fec=True, **options):
    full = rng.choices([0, 1, 2, 3, 4, 6, 8], weights=[15, 25, 20, 15, 10, 10, 5])[0]
    remainder = 0 if full and rng.random() < 0.3 else rng.randint(17, 254)
    if not fec:
        remainder = rng.randint(3, 1200)
        full = 0
    ploam = rng.random() < 0.4
    mode = rng.choice([0, 0, 1, 2, 3])
    pls = rng.random() < 0.05 and full > 0
    return make_burst(rng, onu, full * 255 + remainder, fec, ploam, mode, pls, **options)


def corrupt(rng, transmission, burst, errors, roles, explicit):
    line = list(transmission.line)
    spans = transmission.codewords if burst.fec else [(0, len(line))]
    counts = []
    for index, (first, size) in enumerate(spans):
        count = errors(index) if callable(errors) else errors
        allowed = [position for position in range(first, first + size)
                   if roles is None or transmission.roles[position] in roles]
        for position in rng.sample(allowed, count):
            line[position] ^= rng.randint(1, 255)
        counts.append(count)
    for position, value in explicit:
        line[position] ^= value
        counts = None
    return line, counts


@dataclass
class Plan:
    port: int
    burst: gpon.Burst | None
    transmission: gpon.Transmission | None
    placement: object
    descriptor: Descriptor | None
    lock: bool
    end: int
    errors: list | None
    expect: str | None = None
    window: str | None = None
    shift: int = 0

    def start_bit(self):
        # byte after the PLOu, less the bytes by which the burst misses its grant
        if self.placement.delimiter_end is None:
            return self.placement.first_bit + 120
        return self.placement.delimiter_end + 1 + 24 - 8 * self.shift


class Case:
    def __init__(self, name, seed, patterns=None, hold=False, first_pulse=(20, 330)):
        self.name = name
        self.rng = random.Random(seed)
        if patterns is None:
            patterns = [NominalPattern(self.rng.randrange(11750)) for _ in range(2)]
        self.lines = [Line(pattern) for pattern in patterns]
        # random frame phase and number
        for line in self.lines:
            line.frames(self.rng.randint(*first_pulse), self.rng.randrange(16))
        self.plans = []
        self.unpaired = []
        self.parity = {}
        self.operations = []
        self.resets = []
        self.stalls = [[], []]
        self.hold = hold
        self.lead = 100

    # line

    def idle_until(self, cycle, ports=(0, 1)):
        for port in ports:
            self.lines[port].idle_until(cycle)

    def cycle(self, port):
        return self.lines[port].next_cycle()

    def pulse_cycle(self, port, frames=0):
        line = self.lines[port]
        return line.cycle_of_word(line.wire[0].pulse_word + frames * FRAME_WORDS)

    def frame_at(self, port, cycle):
        line = self.lines[port]
        return line.position(16 * line.word_of_cycle(cycle))

    def send(self, port, burst, errors=0, roles=None, explicit=(), gap=96, flips=0, descriptor=True, lock=True,
             delimiter=DELIMITER, earliest=None, expect=None, window=None, lead=96, shift=0, check=False):
        key = (port, burst.onu)
        transmission = gpon.transmit(burst, self.parity.get(key, 0), payload(self.rng, gpon.PLS_BYTES))
        self.parity[key] = transmission.parity
        line, counts = corrupt(self.rng, transmission, burst, errors, roles, explicit)
        placement = self.lines[port].send(line, guard=gap - 64, delimiter=delimiter, flips=flips, lead=lead)
        entry = None
        if descriptor:
            entry = Descriptor(port, burst.onu, burst.alloc, self.rng.getrandbits(16), burst.length, burst.flags,
                               earliest if earliest is not None else -1, check=check)
        plan = Plan(port, burst, transmission, placement, entry, lock and descriptor,
                    self.lines[port].cycle_of_bit(placement.last_bit), counts, expect, window, shift)
        self.plans.append(plan)
        return plan

    def send_at(self, port, index, start, burst, **options):
        line = self.lines[port]
        pad = line.frame_start(index) + 8 * start - 120 - len(line.bits)
        if pad < 0:
            raise SystemExit("%s: port %d is past frame %d byte %d" % (self.name, port, index, start))
        line.zeros(pad)
        return self.send(port, burst, **options)

    def empty_window(self, port, bits, onu=1, length=20, flags=0, descriptor=True, expect=None, window=None):
        placement = self.lines[port].empty_window(bits)
        entry = Descriptor(port, onu, alloc_of(onu), 0, length, flags, -1) if descriptor else None
        plan = Plan(port, None, None, placement, entry, False, self.lines[port].cycle_of_bit(placement.last_bit),
                    None, expect, window)
        self.plans.append(plan)
        return plan

    def descriptor_only(self, port, onu, earliest, frame_index, start, length=20, flags=0, expect="removed"):
        entry = Descriptor(port, onu, alloc_of(onu), start, length, flags, earliest, frame_index)
        self.unpaired.append((entry, expect))
        return entry

    def last_end(self):
        return max(plan.end for plan in self.plans)

    # APB

    def operation(self, name, write=False, data=0, mask=0xFFFFFFFF, earliest=0, **options):
        address = ADDRESS_OF[name] if isinstance(name, str) else name
        entry = ApbOperation(address, write, data, mask, earliest=earliest, **options)
        self.operations.append(entry)
        return entry

    def write(self, name, data, earliest=0):
        return self.operation(name, True, data, 0, earliest)

    def read(self, name, earliest=0, data=None, mask=0xFFFFFFFF):
        if data is None:
            return self.operation(name, mask=mask, earliest=earliest)
        return self.operation(name, data=data, mask=mask, earliest=earliest, fill=False)

    def poll(self, name, data, mask, earliest=0):
        return self.operation(name, data=data, mask=mask, earliest=earliest, poll=True, fill=False)

    def apb_reset(self, earliest, cut=False):
        # a cut reset falls during the access before it or during that access's load
        return self.operation(0, data=int(cut), earliest=earliest, reset=True, mask=0, fill=False)

    def counters(self, port, onus, earliest, events=True):
        for index, onu in enumerate(onus):
            self.write("COUNTER_SELECT", port << 8 | onu, earliest if index == 0 else 0)
            for name in ("BIP_ERRORS", "CORRECTED", "UNCORRECTABLE"):
                self.read(name)
            if events and index == 0:
                for register in range(4):
                    self.read("EVENT%d" % register)

    def after_traffic(self):
        return pclk_of_clk(self.last_end() + LATENCY + QUIET)

    # stimulus

    def build(self, cycles=None):
        if cycles is None:
            cycles = max(line.next_cycle() for line in self.lines) + 40
        rendered = []
        filler_rng = random.Random(self.rng.getrandbits(32))
        numbers = lambda: filler_rng.randrange(16)
        for line in self.lines:
            if self.hold:
                rendered.append(line.render(cycles, lambda previous: previous, numbers))
            else:
                rendered.append(line.render(cycles, lambda previous: filler_rng.getrandbits(16), numbers))
        reset_n = [True] * cycles
        for first, last in [(0, RESET_CYCLES)] + self.resets:
            for cycle in range(first, last):
                reset_n[cycle] = False
        dba_ready = [[True] * cycles for _ in range(2)]
        for port in range(2):
            # the bench holds the last level, so every stall ends inside the stimulus
            for first, last in self.stalls[port]:
                for cycle in range(first, min(last, cycles - 50)):
                    dba_ready[port][cycle] = False

        descriptors = []
        for plan in sorted(self.plans, key=lambda item: item.placement.rise):
            rise = plan.placement.rise
            if plan.descriptor is None:
                continue
            descriptor = plan.descriptor
            descriptor.frame_index, descriptor.start = self.lines[plan.port].position(plan.start_bit())
            if descriptor.earliest < 0:
                descriptor.earliest = max(rise - self.lead, 0)
            descriptors.append(descriptor)
        descriptors += [entry for entry, _ in self.unpaired]
        descriptors.sort(key=lambda item: item.earliest)
        self.stimulus = Stimulus(cycles, *[[item[field] for item in rendered] for field in range(3)], reset_n,
                                 dba_ready, *[[item[field] for item in rendered] for field in range(3, 6)])
        self.descriptors = descriptors
        return self

    def run(self):
        for descriptor in self.descriptors:
            descriptor.early = descriptor.late = None
            descriptor.dropped = False
            descriptor.fate = None
        operations = [ApbOperation(**{key: value for key, value in vars(item).items()})
                      for item in self.operations]
        self.model = Model(self.stimulus, self.descriptors, operations).run()
        return self.model

    def check(self):
        model = self.model
        problems = list(model.doubts)
        locks = {id(burst.descriptor): burst for burst in model.locks}
        for plan in self.plans:
            rise = plan.placement.rise
            seen = model.window_outcomes.get((plan.port, rise))
            wanted = plan.window or ("taken" if plan.descriptor is not None else "none")
            if seen != wanted:
                problems.append("port %d: window at %d %s, expected %s" % (plan.port, rise, seen, wanted))
            if plan.descriptor is None:
                continue
            fate = plan.descriptor.fate
            wanted = plan.expect or ("locked" if plan.lock else "lost")
            if fate != wanted:
                problems.append("port %d: descriptor of the window at %d %s, expected %s" % (plan.port, rise, fate,
                                                                                          wanted))
                continue
            burst = locks.get(id(plan.descriptor))
            if plan.lock and wanted == "locked":
                end = plan.placement.delimiter_end
                line = self.lines[plan.port]
                if (burst.lock_cycle, burst.lock_bit) != (line.cycle_of_bit(end), end % 16):
                    problems.append("port %d: burst at %d locked at %s" % (plan.port, rise,
                                                                          (burst.lock_cycle, burst.lock_bit)))
                elif plan.burst.fec and plan.errors is not None and not burst.truncated:
                    for count, (_, _, result) in zip(plan.errors, burst.codewords):
                        if result.late:
                            continue
                        if count <= reed_solomon.CAPABILITY and (result.failed or result.degree != count):
                            problems.append("port %d: %d errors not corrected at %d" % (plan.port, count, plan.end))
                        if count > reed_solomon.CAPABILITY and not result.failed:
                            problems.append("port %d: %d errors miscorrected at %d" % (plan.port, count, plan.end))
        for descriptor, wanted in self.unpaired:
            if descriptor.fate not in (wanted if isinstance(wanted, tuple) else (wanted,)):
                problems.append("port %d: descriptor offered at %d %s, expected %s"
                                % (descriptor.port, descriptor.earliest, descriptor.fate, wanted))
        for intended, operation in zip(self.operations, model.operations):
            if intended.error and not operation.error:
                problems.append("APB access to %03x was expected to fail" % operation.address)
        if problems:
            raise SystemExit("%s:\n  %s" % (self.name, "\n  ".join(problems[:20])))

    # files

    def save(self, command):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        header = "// generated by model/generate.py, do not edit: %s\n" % command
        stimulus = self.stimulus
        model = self.model

        def emit(name, digits, records):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header)
                handle.write("%x\n" % len(records))
                for record in records:
                    handle.write("%0*x\n" % (digits, record))

        records = []
        for cycle in range(stimulus.cycles):
            value = 0
            for port in range(2):
                value |= (stimulus.data[port][cycle] | stimulus.valid[port][cycle] << 16
                          | stimulus.window[port][cycle] << 17) << (18 * port)
            value |= stimulus.reset_n[cycle] << 36
            value |= stimulus.dba_ready[0][cycle] << 37 | stimulus.dba_ready[1][cycle] << 38
            for port in range(2):
                value |= (stimulus.pulse[port][cycle] | stimulus.number[port][cycle] << 1) << (39 + 5 * port)
            records.append(value)
        emit("stimulus.hex", 13, records)

        records = []
        for item in self.descriptors:
            records.append(item.flags | item.length << 5 | item.start << 21 | item.alloc << 37 | item.onu << 49
                           | item.port << 57 | item.dropped << 58 | item.frame << 59 | item.earliest << 64
                           | item.check << 96 | item.level << 97)
        emit("bwmap.hex", 25, records)

        for port in range(2):
            records = []
            for word in model.gem[port]:
                records.append(word["data"] | word["valid"] << 16 | word["port_id"] << 18 | word["sof"] << 30
                               | word["eof"] << 31 | word["error"] << 32 | word["lost"] << 33 | word["t"] << 40)
            emit("gem%d.hex" % port, 16, records)
            emit("dba%d.hex" % port, 25, [value | kind << 96 for kind, value in model.dba[port]])

        records = []
        for item in model.operations:
            mask = 0 if item.write or item.reset else item.mask
            records.append((item.data & 0xFFFFFFFF) | mask << 32 | item.address << 64 | item.write << 76
                           | item.error << 77 | item.reset << 78 | item.poll << 79 | item.earliest << 80)
        emit("apb.hex", 28, records)

    def summary(self):
        model = self.model
        stimulus = self.stimulus
        last_output = max([words[-1]["t"] + LATENCY for words in model.gem if words] + [0])
        last_apb = clk_of_pclk(max([item.end[1] for item in model.operations] + [0]))
        lines = ["%s: %d stimulus cycles, run about %d cycles" % (self.name, stimulus.cycles,
                                                                   max(stimulus.cycles, last_output, last_apb) + 1)]
        for port in range(2):
            bursts = [burst for burst in model.finished if burst.port == port and not burst.truncated]
            codewords = [result for burst in bursts for _, _, result in burst.codewords]
            window, rate = self.line_rate(port)
            lines.append("  port %d: %d bursts, %d codewords (%d failed, %d late, %d symbols corrected), "
                         "%d GEM words, %d DBA messages (%d dropped), %d window cycles at %.1f Mb/s"
                         % (port, len(bursts), len(codewords), sum(result.failed for result in codewords),
                            sum(result.late for result in codewords), sum(result.corrected for result in codewords),
                            len(model.gem[port]), len(model.dba[port]), model.dba_drops[port], window, rate))
        fates = [descriptor.fate for descriptor in self.descriptors]
        lines.append("  %d descriptors (%d discarded at intake, %d removed stale, %d dropped at intake, %d skipped), "
                     "%d frame slips, %d APB operations"
                     % (len(self.descriptors), fates.count("discarded"), fates.count("removed"), fates.count("dropped"),
                        fates.count("skipped"),
                        sum(len(items) for items in model.slips), len(model.operations)))
        return "\n".join(lines)

    def line_rate(self, port):
        stimulus = self.stimulus
        window = sum(stimulus.window[port])
        valid = sum(1 for cycle in range(stimulus.cycles)
                    if stimulus.window[port][cycle] and stimulus.valid[port][cycle])
        return window, 16 * valid / (window * CLOCK_PERIOD) * 1000 if window else 0.0


# cases


def workload(case):
    rng = case.rng
    onus = [[1, 2, 3, 4, 5, 6], [65, 66, 67, 68, 69, 70]]
    case.idle_until(START)
    for port in range(2):
        while case.cycle(port) < 26000:
            burst = random_burst(rng, rng.choice(onus[port]))
            case.send(port, burst, errors=8)
    earliest = case.after_traffic()
    for port in range(2):
        case.counters(port, onus[port][:3], earliest if port == 0 else 0)
    case.build()
    for port in range(2):
        window, rate = case.line_rate(port)
        if window < 8000 or rate <= 1244:
            raise SystemExit("workload: port %d has %d window cycles at %.2f Mb/s" % (port, window, rate))


def data_end(case, plan):
    size = reed_solomon.data_length(plan.burst.length, plan.burst.fec)
    return case.lines[plan.port].cycle_of_bit(plan.placement.delimiter_end + 8 * size)


def timed_train(case, port, bursts, offsets, at_end=False, repeat=False):
    # each gap is the shortest that puts the delimiter, or the last byte, at a wanted offset after the last
    # data byte of an earlier burst
    line = case.lines[port]
    ends = []
    wanted = set(offsets)
    for burst in bursts:
        chosen = 96
        for gap in range(96, 480, 16):
            mark = len(line.bits) + gap - 1 + (8 * burst.length if at_end else 0)
            hits = {line.cycle_of_bit(mark) - end for end in ends} & wanted
            if hits:
                chosen = gap
                if not repeat:
                    wanted -= hits
                break
        plan = case.send(port, burst, errors=case.rng.randint(0, 8), gap=chosen)
        ends.append(data_end(case, plan))
    if not repeat and wanted:
        raise SystemExit("%s: port %d train misses offsets %s" % (case.name, port, sorted(wanted)))


def short_bursts(case):
    rng = case.rng
    onus = [[9, 10, 11], [40, 41, 42]]
    case.idle_until(START)
    case.idle_until(START + 37, ports=(1,))
    for port in range(2):
        case.send(port, make_burst(rng, onus[port][0], 255, ploam=True, dbru=2), errors=8)
        for index in range(24):
            case.send(port, make_burst(rng, onus[port][index % 3], 19), errors=8)

        # delimiters meeting earlier burst ends
        bursts = [make_burst(rng, onus[port][index % 3], rng.randint(19, 70), ploam=index % 3 == 0, dbru=index % 4,
                             largest=30) for index in range(40)]
        timed_train(case, port, bursts, range(216, 237))
    earliest = case.after_traffic()
    for port in range(2):
        case.counters(port, onus[port], earliest if port == 0 else 0)
    case.build()


def _avoid_header_ends(burst, transmission):
    for first, size in transmission.codewords:
        if transmission.roles[first + size - reed_solomon.PARITY - 1] == "header":
            return False
    return True


def uncorrectable(case):
    rng = case.rng
    case.idle_until(START)

    # frames that end at and inside failed codewords
    frames = [gpon.Frame(200, payload(rng, 231), 1),
              gpon.Frame(201, payload(rng, 100), 1),
              gpon.Frame(202, payload(rng, 250), 1),
              gpon.Frame(203, payload(rng, 113), 1)]
    burst = make_burst(rng, 10, 765, frames=frames, fill=False)
    plan_errors = {0: 12, 1: 16, 2: 9}
    case.send(0, burst, errors=lambda index: plan_errors[index], roles={"payload", "parity"})

    for onu, failing in ((11, (9, 11)), (12, (13, 16)), (11, (9, 16))):
        for attempt in range(50):
            burst = make_burst(rng, onu, rng.choice([510, 620, 700]), ploam=True, dbru=1, end_chance=0.7)
            transmission = gpon.transmit(burst, 0)
            if _avoid_header_ends(burst, transmission):
                break
        counts = {index: rng.randint(*failing) if index != 1 else 8 for index in range(4)}
        case.send(0, burst, errors=lambda index: counts[index], roles={"payload", "parity"})

    # a fragment that holds a failed codeword's last byte, closed in the next burst
    first = gpon.Frame(300, payload(rng, 231), 0)
    case.send(0, make_burst(rng, 13, 255, frames=[first], fill=False), errors=10, roles={"payload", "parity"})
    case.send(0, make_burst(rng, 13, 255, frames=[gpon.Frame(300, payload(rng, 231), 1)], fill=False), errors=3)

    case.idle_until(START + 40, ports=(1,))
    for index in range(9):
        for attempt in range(50):
            burst = random_burst(rng, 70 + index % 3, largest=300)
            transmission = gpon.transmit(burst, 0)
            if _avoid_header_ends(burst, transmission):
                break
        case.send(1, burst, errors=lambda index: rng.randint(9, 16) if index % 2 == 0 else rng.randint(0, 8),
                  roles={"payload", "parity"})
    earliest = case.after_traffic()
    case.counters(0, [10, 11, 12, 13], earliest)
    case.counters(1, [70, 71, 72], 0)
    case.build()


def bip(case):
    rng = case.rng
    sequences = [[5, 7, 5], [5, 5]]
    case.idle_until(START)
    rounds = [
        dict(fec=True, errors=0, flips=0),
        dict(fec=True, errors=4, flips=0),
        dict(fec=False, errors=0, flips=1),
        dict(fec=True, errors=0, flips=1),
    ]
    for number, settings in enumerate(rounds):
        for port in range(2):
            for repeat in range(2):
                for onu in sequences[port]:
                    length = rng.choice([19, 40, 60]) if settings["fec"] else rng.choice([3, 20, 44])
                    burst = make_burst(rng, onu, length, settings["fec"])
                    if settings["flips"]:
                        burst.bip_flips = rng.choice([0x01, 0x81, 0x0F, 0xFF, 0x00])
                    errors = settings["errors"]
                    if not settings["fec"] and rng.random() < 0.5:
                        errors = 1
                    case.send(port, burst, errors=errors)
        earliest = case.after_traffic()
        case.counters(0, [5, 7], earliest, events=number == len(rounds) - 1)
        case.counters(1, [5], 0, events=number == len(rounds) - 1)
        case.idle_until(clk_of_pclk(earliest) + 500)

    # snapshots while counter updates meet
    first = case.cycle(0)
    bursts = [make_burst(rng, 9, rng.randint(19, 30)) for _ in range(90)]
    timed_train(case, 0, bursts, (225, 226, 227), at_end=True, repeat=True)
    earliest = pclk_of_clk(first + 300)
    for index in range((pclk_of_clk(case.last_end()) - earliest) // 28):
        case.counters(0, [5, 7], earliest if index == 0 else 0, events=False)
    case.build()


def _offset_guard(line, offset, preamble=40):
    start = len(line.bits)
    end = start + 32 + preamble + 23
    return 32 + (offset - end) % 16


def offsets(case):
    rng = case.rng
    case.idle_until(START)
    for port in range(2):
        order = list(range(16))
        rng.shuffle(order)
        missed = rng.randrange(4, 12)
        for index, offset in enumerate(order):
            line = case.lines[port]
            gap = _offset_guard(line, offset) + 64
            count = index % 3
            if index == missed and port == 0:
                count = 3
            flips = sum(1 << bit for bit in rng.sample(range(24), count))
            fec = index % 2 == 0
            burst = make_burst(rng, 20 + port * 10 + index % 4, rng.randint(40, 300) if fec else rng.randint(3, 200),
                               fec, ploam=index % 5 == 0, dbru=index % 4)
            case.send(port, burst, errors=2 if fec else 0, gap=gap, flips=flips, lock=count <= 2)
    changed = 0x5A3C96
    case.write("DELIMITER", changed, pclk_of_clk(case.last_end() + 40))
    case.idle_until(case.last_end() + 400)
    for port in range(2):
        for index in range(4):
            gap = _offset_guard(case.lines[port], rng.randrange(16)) + 64
            flips = sum(1 << bit for bit in rng.sample(range(24), index % 3))
            burst = make_burst(rng, 20 + port * 10, rng.randint(40, 400), index % 2 == 0, ploam=True)
            case.send(port, burst, errors=1, gap=gap, flips=flips, delimiter=changed)

    # match range and late margin
    settings = [(0x0818, 0, dict(shift=40, window="none", expect="removed")),
                (0x3018, 0, dict(shift=40)),
                (0x3008, 1, dict(window="none", expect="removed")),
                (0x0828, 1, dict(gap=256, lead=240)),
                (0x0818, 1, dict(gap=256, lead=240, window="none", expect="removed"))]
    for value, port, options in settings:
        if value != 0x0818 or port:
            case.write("FRAME_MATCH", value, pclk_of_clk(case.last_end() + 40))
            case.read("FRAME_MATCH")
        case.idle_until(case.last_end() + 500)
        burst = make_burst(rng, 22 + 10 * port, rng.randint(40, 300), ploam=True)
        case.send(port, burst, errors=1, delimiter=changed, **options)
    earliest = case.after_traffic()
    case.counters(0, [20, 21, 22], earliest)
    case.counters(1, [30, 32], 0)
    case.read("DELIMITER")
    case.read("FRAME_MATCH")
    case.build()


def first_pclk_after(cycle):
    # bench edges at 2.0 and 7.3 ns, inputs 1 ns after the edge
    return int((CLOCK_PERIOD * cycle + 3.0 - 7.3) // 20.0) + 1


def core_reset(case):
    rng = case.rng
    port_ids = (0, 300)
    # port 1's frame about 2,000 cycles after port 0's, so that after the reset port 0 is up before the core
    # is ready and port 1 some 1,500 cycles after
    line0, line1 = case.lines
    line1.frames(line0.wire[0].pulse_word + rng.randint(1250, 1450), rng.randrange(16))
    case.idle_until(START, ports=(0,))
    case.idle_until(case.pulse_cycle(1) + 300, ports=(1,))
    for port in range(2):
        for _ in range(3):
            case.send(port, random_burst(rng, 3 + port, port_ids=port_ids), errors=8)

    # traffic before the reset
    wrap = case.pulse_cycle(0, 1)
    case.idle_until(wrap - 3600)
    for port in range(2):
        for _ in range(2):
            case.send(port, random_burst(rng, 3 + port, port_ids=port_ids, largest=300), errors=8)

    # a long burst in flight on port 0 and an open fragment on port 1
    case.idle_until(wrap - 1420, ports=(0,))
    long_burst = make_burst(rng, 7, 255 * 5 + 100, ploam=True, dbru=3, port_ids=port_ids)
    plan = case.send(0, long_burst, errors=8)
    case.idle_until(wrap - 1500, ports=(1,))
    fragment = gpon.Frame(777, payload(rng, 150), 0)
    case.send(1, make_burst(rng, 8, 255, frames=[fragment], largest=60), errors=4)
    case.send(1, make_burst(rng, 8, 255 * 3, port_ids=port_ids), errors=6)

    # The COUNTER_SELECT write starts one pclk cycle before rst_n falls, and rst_n stays low until it has
    # ended, so that the next access starts in the first pclk cycle after the release.
    select = pclk_of_clk(case.lines[0].cycle_of_bit(plan.placement.last_bit) - 150)
    reset = clk_of_pclk(select + 1) + 1
    length = 130
    while line1.cycle_of_word(line1.word_of_cycle(reset + length)) != reset + length:
        length += 1
    release = reset + length
    if not release + 4 < wrap < release + 500:
        raise SystemExit("core_reset: port 0's frame pulse misses the sweep")
    case.resets.append((reset, release))
    case.write("COUNTER_SELECT", 0x007, select - 200)
    case.read("BIP_ERRORS")
    case.write("COUNTER_SELECT", 0x003, select).error = True
    case.write("COUNTER_SELECT", 0x104, first_pclk_after(release)).error = True
    case.read("FRAME_MATCH")
    case.poll("STATUS", 1, 1)
    case.read("STATUS", mask=0x30)

    # grants of missed bursts, and a window and an offer in the first cycle after the reset
    missed = dict(window="ignored", expect="discarded")
    case.idle_until(case.cycle(0) + 20, ports=(0,))
    while case.cycle(0) < release + 400:
        case.send(0, random_burst(rng, 9, port_ids=port_ids, largest=200), errors=8, **missed)
    case.idle_until(release, ports=(1,))
    first = case.send(1, random_burst(rng, 9, port_ids=port_ids, largest=200), errors=8, earliest=release,
                      check=True, **missed)
    if first.placement.first_bit // 16 != line1.word_of_cycle(release):
        raise SystemExit("core_reset: port 1's window misses the first cycle after the reset")
    while case.cycle(1) < release + 400:
        case.send(1, random_burst(rng, 9, port_ids=port_ids, largest=200), errors=8, **missed)

    # port 0 up from the sweep, port 1 down until its pulse
    restart = release + 700
    up = case.pulse_cycle(1, 1)
    case.idle_until(restart, ports=(0,))
    case.send(0, make_burst(rng, 7, 255, frames=[gpon.Frame(777, payload(rng, 40), 1)]), errors=8)
    while case.cycle(0) < up + 400:
        case.send(0, random_burst(rng, 7, port_ids=port_ids, largest=400), errors=8)
    case.idle_until(restart + 30, ports=(1,))
    while case.cycle(1) < up - 700:
        case.send(1, make_burst(rng, 10, rng.randint(60, 200)), errors=8, window="none",
                  expect="discarded")
    case.idle_until(up + 300, ports=(1,))
    case.send(1, make_burst(rng, 8, 255, frames=[gpon.Frame(777, payload(rng, 40), 1)]), errors=8)
    for _ in range(4):
        case.send(1, make_burst(rng, 8, rng.randint(200, 700), ploam=rng.random() < 0.5, dbru=rng.randrange(4),
                                port_ids=port_ids), errors=8)
    earliest = case.after_traffic()
    case.counters(0, [7, 3], earliest)
    case.read("EVENT_SLIP")
    case.counters(1, [8, 4], 0)
    case.read("EVENT_SLIP")
    case.read("STATUS", mask=0x31)
    case.build()


def first_clk_after(pclk):
    return int((7.3 + 20.0 * pclk - 2.0) // CLOCK_PERIOD) + 1


def apb_reset(case):
    rng = case.rng
    case.write("THRESHOLD", 1, 20)
    case.write("FRAME_MATCH", 0x0C28)
    case.read("FRAME_MATCH")
    case.idle_until(START)
    for port in range(2):
        for index, count in enumerate([1, 0, 2, 1]):
            flips = sum(1 << bit for bit in rng.sample(range(24), count))
            case.send(port, random_burst(rng, 12 + port, largest=400), errors=5, flips=flips, lock=count <= 1)
    long_plans = [case.send(port, make_burst(rng, 14 + port, 255 * 3), errors=6) for port in range(2)]
    middle = max(case.lines[port].cycle_of_bit(long_plans[port].placement.delimiter_end) for port in range(2)) + 60
    reset = pclk_of_clk(middle)
    case.apb_reset(reset)
    case.read("THRESHOLD")
    case.read("DELIMITER")
    case.read("MAX_FRAME")
    case.read("FRAME_MATCH")
    case.idle_until(clk_of_pclk(reset + 5 + 45) + 80)
    for port in range(2):
        for count in (2, 1, 2):
            flips = sum(1 << bit for bit in rng.sample(range(24), count))
            case.send(port, random_burst(rng, 12 + port, largest=400), errors=5, flips=flips)

    # Second presetn with requests in the first cycle after it. The configuration is at its reset values
    # already, so the reload changes nothing.
    line = case.lines[0]
    second = pclk_of_clk(case.last_end() + 300)
    while line.cycle_of_word(line.word_of_cycle(first_clk_after(second + 4))) != first_clk_after(second + 4):
        second += 1
    release = first_clk_after(second + 4)
    case.apb_reset(second)
    case.read("DELIMITER")
    case.idle_until(release - 400, ports=(0,))
    case.send(0, random_burst(rng, 16, largest=400), errors=5)
    line.zeros(16 * line.word_of_cycle(release) - len(line.bits))
    plan = case.send(0, make_burst(rng, 16, rng.randint(100, 400), ploam=True), errors=5)
    if line.cycle_of_bit(plan.placement.first_bit) != release:
        raise SystemExit("apb_reset: the window misses the first cycle after presetn")
    case.idle_until(release + 200, ports=(1,))
    case.send(1, random_burst(rng, 17, largest=400), errors=5, earliest=release, check=True)
    earliest = case.after_traffic()
    case.counters(0, [12, 14, 16], earliest)
    case.counters(1, [13, 15, 17], 0)
    case.build()


def mbist(case):
    rng = case.rng
    case.read("ID", 10)
    case.read("DELIMITER")
    case.read("MAX_FRAME")
    case.read("FRAME_MATCH")
    case.read("COUNTER_SELECT")
    case.read(0x01C, 0, data=0, mask=0).error = True
    case.operation(0x048, True, 5).error = True
    case.write("EVENT_SLIP", 5)
    case.read("EVENT_SLIP")
    case.write("THRESHOLD", 1, 40)
    case.read("THRESHOLD")
    case.poll("STATUS", 1, 1, 60)
    case.read("STATUS", 0, data=1, mask=0xF)
    case.write("COUNTER_SELECT", 0x1A5)
    case.read("COUNTER_SELECT")

    def bursts(until, **options):
        for port in range(2):
            count = 0
            while case.cycle(port) < until:
                flips = sum(1 << bit for bit in rng.sample(range(24), (0, 1, 2, 1)[count % 4]))
                case.send(port, random_burst(rng, 50 + port, largest=300), errors=8, flips=flips,
                          lock=count % 4 != 2, **options)
                count += 1

    # the run takes port 0's frame wrap
    start = pclk_of_clk(case.pulse_cycle(0, 1) - 8000)
    first = clk_of_pclk(start)
    case.idle_until(START)
    bursts(START + 1200)
    case.idle_until(first - 1600)
    bursts(first - 700)

    # run length from fixed STATUS reads
    case.write("MBIST_CONTROL", 1, start)
    case.read("COUNTER_SELECT")
    case.write("COUNTER_SELECT", 0x003, start + 150).error = True
    case.read("COUNTER_SELECT")
    case.read("STATUS", start + 4200, mask=0x3E)
    case.read("STATUS", start + 4520, mask=0x3E)
    case.poll("STATUS", 4, 4)
    case.read("STATUS", 0, data=4, mask=0xE)
    case.poll("STATUS", 1, 1)
    case.read("MBIST_RESULT")
    case.read("THRESHOLD")
    case.read("COUNTER_SELECT")

    # grants of missed bursts
    ready = first + MBIST_RUN + 512
    case.idle_until(first + 400)
    bursts(ready - 500, window="ignored", expect="discarded")
    case.idle_until(ready + 400)
    bursts(ready + 1600)
    earliest = case.after_traffic()
    case.counters(0, [50], earliest)
    case.read("EVENT_SLIP")
    case.counters(1, [51], 0)
    case.read("EVENT_SLIP")
    case.build()


def mbist_traffic(case):
    rng = case.rng
    case.poll("STATUS", 1, 1, 60)
    case.idle_until(START)

    def traffic(port, until):
        # frames left open across bursts on a few Port-IDs, with the last burst ending before until
        while True:
            fec = rng.random() < 0.6
            size = rng.randint(200, 700)
            if case.cycle(port) + 0.76 * size + 400 > until:
                size = int((until - case.cycle(port) - 40) / 0.76)
                if size < 30:
                    return
            burst = make_burst(rng, 60 + port, size, fec=fec, port_ids=(200, 215), largest=120, end_chance=0.4,
                               idle_chance=0.0)
            case.send(port, burst, errors=3 if fec else 0, roles={"payload", "parity"})

    # starts at several phases of the traffic
    first = START + 2500
    for point in range(3):
        start = pclk_of_clk(first)
        low = clk_of_pclk(start)
        for port in range(2):
            traffic(port, low - 10 - 9 * port - 7 * point)
        case.write("MBIST_CONTROL", 1, start)
        case.poll("STATUS", 4, 4)
        case.poll("STATUS", 1, 1)
        ready = low + MBIST_RUN + 512 + 300
        case.idle_until(ready)
        first = ready + 2500
    for port in range(2):
        traffic(port, first)
    case.build()


def max_frame_burst(case):
    rng = case.rng
    F = gpon.Frame
    case.write("MAX_FRAME", 100, 20)
    case.idle_until(START)
    onu = 40

    def burst(port, fec):
        frames = [F(300 + index, payload(rng, 50), 1) for index in range(5)]
        size = 5 * 55 + 3
        if fec:
            return case.send(port, make_burst(rng, onu, 0, fec=True, frames=frames, port_ids=(310, 320)),
                             errors=2, roles={"payload", "parity"})
        return case.send(port, make_burst(rng, onu, size, fec=False, frames=frames, fill=False))

    # a write in the middle of the input, then one after the last word, in both directions
    for fec in (False, True):
        for limit, middle in ((30, True), (100, True), (30, False), (100, False)):
            plan = burst(0, fec)
            when = case.lines[0].cycle_of_bit(plan.placement.first_bit) + 40 if middle else plan.end + 20
            case.write("MAX_FRAME", limit, pclk_of_clk(when))
            case.idle_until(plan.end + 500, ports=(0,))

    # presetn while a burst is in flight reloads MAX_FRAME to its reset value
    case.write("MAX_FRAME", 30, pclk_of_clk(case.lines[0].next_cycle()))
    case.idle_until(case.lines[0].next_cycle() + 300, ports=(0,))
    plan = burst(0, False)
    case.apb_reset(pclk_of_clk(plan.end + 20))
    case.idle_until(plan.end + 500, ports=(0,))
    burst(0, False)
    case.build()


def fragment_codeword(case):
    rng = case.rng
    F = gpon.Frame
    case.idle_until(START)
    parity_only = {"parity"}

    # A ends at data byte 233 of codeword 0, B's header holds bytes 234 to 238, and codeword 0 fails
    first = [F(500, payload(rng, 226), 0), F(501, payload(rng, 20), 1)]
    case.send(0, make_burst(rng, 70, 255 + 36, frames=first, fill=False), errors=lambda index: 10 * (index == 0),
              roles=parity_only)
    case.send(0, make_burst(rng, 70, 18, fec=False, frames=[F(500, payload(rng, 10), 1)], fill=False))

    # the header after the fragment cannot be corrected, so the codeword fails in a dead stretch
    second = [F(502, payload(rng, 200), 0), F(503, payload(rng, 26), 1, header_flips=(1 << 30) | (1 << 12))]
    case.send(0, make_burst(rng, 71, 255, frames=second, fill=False), errors=10, roles=parity_only)
    case.send(0, make_burst(rng, 71, 18, fec=False, frames=[F(502, payload(rng, 10), 1)], fill=False))

    # two fragments end in the failed codeword, and only the later one is held
    third = [F(504, payload(rng, 224), 0), F(505, payload(rng, 1), 0), F(506, payload(rng, 20), 1)]
    case.send(0, make_burst(rng, 72, 255 + 40, frames=third, fill=False), errors=lambda index: 10 * (index == 0),
              roles=parity_only)
    closing = [F(504, payload(rng, 10), 1), F(505, payload(rng, 10), 1)]
    case.send(0, make_burst(rng, 72, 33, fec=False, frames=closing, fill=False))

    # The two bursts of each part below add up to an even number of bytes, which keeps data byte k in lane k % 2.

    # fragment on the deferred byte 203 after a frame end
    fourth = [F(507, payload(rng, 190), 1), F(508, payload(rng, 1), 0), F(509, payload(rng, 54), 1)]
    case.send(0, make_burst(rng, 73, 255 + 40, frames=fourth, fill=False), errors=lambda index: 10 * (index == 0),
              roles=parity_only)
    case.send(0, make_burst(rng, 73, 19, fec=False, frames=[F(508, payload(rng, 11), 1)], fill=False))

    # fragment on the deferred byte 237 after a frame end, taken with the closing word
    fifth = [F(510, payload(rng, 224), 1), F(511, payload(rng, 1), 0), F(512, payload(rng, 20), 1)]
    case.send(0, make_burst(rng, 74, 255 + 40, frames=fifth, fill=False), errors=lambda index: 10 * (index == 0),
              roles=parity_only)
    case.send(0, make_burst(rng, 74, 19, fec=False, frames=[F(511, payload(rng, 11), 1)], fill=False))

    # held fragments at data bytes 231 and 239, both codewords failing
    sixth = [F(513, payload(rng, 224), 0), F(514, payload(rng, 3), 0), F(515, payload(rng, 18), 1)]
    case.send(0, make_burst(rng, 75, 255 + 40, frames=sixth, fill=False), errors=lambda index: 10 * (index < 2),
              roles=parity_only)
    closing = [F(513, payload(rng, 10), 1), F(514, payload(rng, 10), 1)]
    case.send(0, make_burst(rng, 75, 33, fec=False, frames=closing, fill=False))

    # port 1: random fragments over a few Port-IDs, some codewords failing
    case.idle_until(START + 25, ports=(1,))
    for index in range(12):
        burst = random_burst(rng, 80 + index % 2, port_ids=(600, 605), largest=90, end_chance=0.4, idle_chance=0.05)
        failing = [rng.random() < 0.4 for _ in range(40)]
        case.send(1, burst, errors=lambda position: 10 if failing[position] else 2, roles={"payload", "parity"})

    # port 1: a fragment held in a codeword that passes, and the next codeword of the burst fails
    case.idle_until(case.cycle(1) + 20, ports=(1,))
    seventh = [F(610, payload(rng, 100), 0), F(611, payload(rng, 150), 1)]
    case.send(1, make_burst(rng, 82, 255 + 40, frames=seventh, fill=False), errors=lambda index: 10 * (index == 1),
              roles=parity_only)
    case.send(1, make_burst(rng, 82, 19, fec=False, frames=[F(610, payload(rng, 11), 1)], fill=False))

    # port 1: fragment on the deferred byte 203 after a frame end
    case.idle_until(case.cycle(1) + 20, ports=(1,))
    eighth = [F(620, payload(rng, 190), 1), F(621, payload(rng, 1), 0), F(622, payload(rng, 54), 1)]
    case.send(1, make_burst(rng, 83, 255 + 40, frames=eighth, fill=False), errors=lambda index: 10 * (index == 0),
              roles=parity_only)
    case.send(1, make_burst(rng, 83, 19, fec=False, frames=[F(621, payload(rng, 11), 1)], fill=False))
    case.build()


def fragment_frames(case):
    rng = case.rng
    F = gpon.Frame
    case.idle_until(START)
    parity_only = {"parity"}

    def closing(onu, port_ids, size=10):
        frames = [F(port_id, payload(rng, size), 1) for port_id in port_ids]
        return make_burst(rng, onu, 3 + len(frames) * (5 + size), fec=False, frames=frames, fill=False)

    # Port-IDs 0, 2 and 5 end open in failing codeword 0, the first verdict point after reset, so that the
    # scrub, which visits Port-ID k at about the k-th point, resolves them before their frames go on
    first = [F(0, payload(rng, 40), 0), F(2, payload(rng, 40), 0), F(5, payload(rng, 40), 0),
             F(9, payload(rng, 116), 1)]
    case.send(0, make_burst(rng, 90, 255 + 36, frames=first, fill=False), errors=lambda index: 10 * (index == 0),
              roles=parity_only)

    # two frames end open in failing codeword 0, and the third frame runs on into codeword 1
    second = [F(700, payload(rng, 60), 0), F(701, payload(rng, 60), 0), F(702, payload(rng, 121), 1)]
    case.send(0, make_burst(rng, 91, 255 + 36, frames=second, fill=False), errors=lambda index: 10 * (index == 0),
              roles=parity_only)
    case.send(0, closing(91, (700, 701)))

    # three frames end open in failing codeword 0
    third = [F(703, payload(rng, 40), 0), F(704, payload(rng, 40), 0), F(705, payload(rng, 40), 0),
             F(706, payload(rng, 116), 1)]
    case.send(0, make_burst(rng, 92, 255 + 36, frames=third, fill=False), errors=lambda index: 10 * (index == 0),
              roles=parity_only)
    case.send(0, closing(92, (703, 704, 705)))

    # 39 frames of one payload byte each end open in failing codeword 0, on both banks, then on bank 0 alone
    for onu, port_ids in ((93, range(710, 749)), (94, range(800, 878, 2))):
        dense = [F(port_id, payload(rng, 1), 0) for port_id in port_ids] + [F(750, payload(rng, 17), 1)]
        case.send(0, make_burst(rng, onu, 255 + 36, frames=dense, fill=False),
                  errors=lambda index: 10 * (index == 0), roles=parity_only)
        case.send(0, closing(onu, port_ids, size=4))

    # frames left open in the last codeword of a burst, which fails: the next burst reads the last verdict
    fourth = [F(900, payload(rng, 50), 0), F(901, payload(rng, 50), 0), F(902, payload(rng, 50), 0),
              F(903, payload(rng, 40), 1)]
    case.send(0, make_burst(rng, 95, 3 + 3 * 55 + 45 + 16, frames=fourth, fill=False),
              errors=lambda index: 10 * (index == 0), roles=parity_only)
    case.send(0, closing(95, (900, 901, 902)))

    # frames left open in a codeword that fails, then read again after later points: a fragment of one
    # payload byte is followed by its own Port-ID, or by a header of another Port-ID on the same bank at
    # each phase of the PHY's words
    waiting = (910, 912, 920, 926, 932, 938, 944, 950)
    fifth = [F(port_id, payload(rng, 24), 0) for port_id in waiting] + [F(922, payload(rng, 19), 1)]
    case.send(0, make_burst(rng, 96, 255 + 36, frames=fifth, fill=False), errors=lambda index: 10 * (index == 0),
              roles=parity_only)
    case.send(0, make_burst(rng, 97, 255 + 36, frames=[F(930, payload(rng, 251), 1)], fill=False))
    sixth = [F(910, payload(rng, 1), 0), F(910, payload(rng, 12), 1), F(912, payload(rng, 3), 1),
             F(914, payload(rng, 20), 1)]
    for port_id in waiting[2:-1]:
        sixth += [F(port_id, payload(rng, 1), 0), F(port_id + 4, payload(rng, 4), 1)]
    # Port-ID 950 ends its frame in one byte, and a new frame of 950 follows at once
    sixth += [F(950, payload(rng, 1), 1), F(950, payload(rng, 8), 1)]
    case.send(0, make_burst(rng, 96, 3 + sum(5 + len(frame.payload) for frame in sixth), fec=False,
                            frames=sixth, fill=False))
    case.send(0, closing(96, waiting[2:-1]))

    # frames left open in a failing codeword end two points later in one byte, each followed at once by a
    # new frame of its Port-ID, which must not take the old frame's failure
    ending = (1006, 1008, 1010, 1012, 1014, 1016)
    opened = [F(port_id, payload(rng, 20), 0) for port_id in ending] + [F(1018, payload(rng, 101), 1)]
    case.send(0, make_burst(rng, 102, 255 + 36, frames=opened, fill=False),
              errors=lambda index: 10 * (index == 0), roles=parity_only)
    case.send(0, make_burst(rng, 97, 255 + 36, frames=[F(930, payload(rng, 251), 1)], fill=False))
    pairs = []
    for port_id in ending:
        pairs += [F(port_id, payload(rng, 1), 1), F(port_id, payload(rng, 8), 1)]
    case.send(0, make_burst(rng, 102, 3 + sum(5 + len(frame.payload) for frame in pairs), fec=False,
                            frames=pairs, fill=False))

    # a frame left open in a burst without FEC takes that burst's end as its point, not a later codeword
    case.send(0, make_burst(rng, 99, 3 + 35 + 35, fec=False, frames=[F(980, payload(rng, 30), 0),
                                                                     F(981, payload(rng, 30), 1)], fill=False))
    case.send(0, make_burst(rng, 97, 2 * 255, frames=[F(982, payload(rng, 470), 1)], fill=False),
              errors=lambda index: 10 * (index == 0), roles=parity_only)
    case.send(0, closing(99, (980,)))

    # codeword 0 passes and codeword 1 fails: a fragment on the deferred byte 237, and fragments of one
    # payload byte ending at bytes 232 to 236, whose headers write back after codeword 0's end
    # (twice, since each pair of bursts shifts the lanes by one byte)
    for port_id in (985, 987):
        deferred = [F(984, payload(rng, 224), 1), F(port_id, payload(rng, 1), 0), F(986, payload(rng, 20), 1)]
        case.send(0, make_burst(rng, 100, 255 + 40, frames=deferred, fill=False),
                  errors=lambda index: 10 * (index == 1), roles=parity_only)
        case.send(0, closing(100, (port_id,)))
    for index, size in enumerate(range(219, 224)):
        late = [F(990, payload(rng, size), 1), F(1000 + index, payload(rng, 1), 0),
                F(991, payload(rng, 240 - size), 1)]
        case.send(0, make_burst(rng, 101, 255 + 36, frames=late, fill=False),
                  errors=lambda position: 10 * (position == 1), roles=parity_only)
        case.send(0, closing(101, (1000 + index,)))

    # bursts with codewords on other Port-IDs, then Port-IDs 0, 2 and 5 close their frames
    for index in range(8):
        case.send(0, make_burst(rng, 98, 2 * 255, frames=[F(960 + index, payload(rng, 470), 1)], fill=False),
                  errors=lambda position: 10 * (position == index % 2), roles=parity_only)
    case.send(0, closing(90, (0, 2, 5)))

    # port 1: random fragments over a few Port-IDs, some codewords failing
    case.idle_until(START + 25, ports=(1,))
    for index in range(16):
        burst = random_burst(rng, 80 + index % 2, port_ids=(600, 603), largest=40, end_chance=0.3,
                             idle_chance=0.02)
        failing = [rng.random() < 0.5 for _ in range(40)]
        case.send(1, burst, errors=lambda position: 10 if failing[position] else 2, roles={"payload", "parity"})
    case.build()


def fragments(case):
    rng = case.rng
    maximum = 120
    case.write("MAX_FRAME", maximum, 20)
    case.idle_until(START)
    F = gpon.Frame

    first = [
        F(100, payload(rng, 50), 1),
        F(101, payload(rng, 30), 0),
        gpon.idle_frame(),
        F(1500, payload(rng, 20), 1),
        F(102, payload(rng, 40), 1, header_flips=1 << 22),
        F(103, payload(rng, 3), 0),
        F(103, payload(rng, 10), 1),
        F(104, payload(rng, 8), 1),
        F(104, payload(rng, 6), 1),
        F(1023, payload(rng, 7), 1),
        F(1024, payload(rng, 9), 1),
        gpon.idle_frame(1 << 39),
        F(105, payload(rng, 60), 0),
    ]
    size = sum(5 + len(frame.payload) for frame in first) + 3
    case.send(0, make_burst(rng, 20, size, fec=False, frames=first, fill=False))

    second = [
        F(101, payload(rng, 40), 1),
        F(105, payload(rng, 70), 1, header_flips=1 << 3),
        F(106, payload(rng, maximum), 1),
        F(107, payload(rng, maximum + 1), 1),
        F(108, payload(rng, 15), 5),
        F(109, payload(rng, 20), 1, header_flips=(1 << 30) | (1 << 12)),
        F(110, payload(rng, 20), 1),
    ]
    burst = make_burst(rng, 21, 0, frames=second, largest=50, port_ids=(400, 1023))
    case.send(0, burst, errors=6, roles={"payload", "parity", "plou"})

    # the burst ends 60 bytes before the PLI of Port-ID 112 is reached
    room = reed_solomon.data_length(255 + 60, True) - 3 - 35 - 5
    third = [F(111, payload(rng, 30), 0), F(112, payload(rng, room), 1, pli=room + 60)]
    case.send(0, make_burst(rng, 20, 255 + 60, frames=third, fill=False), errors=5, roles={"payload", "parity"})
    fourth = [F(112, payload(rng, 10), 1), F(111, payload(rng, 40), 0), F(111, payload(rng, 20), 0)]
    case.send(0, make_burst(rng, 20, 0, frames=fourth, largest=80, port_ids=(400, 1023)), errors=4)
    fifth = [F(111, payload(rng, 30), 1)]
    case.send(0, make_burst(rng, 21, 0, fec=False, frames=fifth, largest=80, port_ids=(400, 1023)))

    # port 1: random fragments over a few Port-IDs
    case.idle_until(START + 25, ports=(1,))
    for index in range(10):
        burst = random_burst(rng, 30 + index % 2, fec=index % 3 != 2, port_ids=(1020, 1027), largest=90,
                             end_chance=0.5, idle_chance=0.1)
        for frame in burst.frames:
            if frame.pli is None and frame.payload and rng.random() < 0.15:
                frame.header_flips = 1 << rng.randrange(40)
        case.send(1, burst, errors=3 if burst.fec else 0, roles={"payload", "parity"})
    earliest = case.after_traffic()
    case.counters(0, [20, 21], earliest)
    case.counters(1, [30, 31], 0)
    case.build()


def dba(case):
    rng = case.rng
    case.idle_until(START)
    for index in range(40):
        mode = 1 + index % 3
        burst = make_burst(rng, 60 + index % 4, 0, ploam=True, dbru=mode)
        if index in (5, 23):
            burst.ploam_crc_flips = 0x10
        if index in (9, 30):
            burst.dbru_crc_flips = 0x01
        case.send(0, burst, errors=8 if index % 2 else 0)
    case.idle_until(START + 11, ports=(1,))
    # line errors in unprotected bursts: PLOAMu of bursts 7 and 8, DBRu of burst 12
    explicit = {7: [(5, 0x40)], 8: [(9, 0x03)], 12: [(16, 0x01)]}
    for index in range(30):
        fec = index % 3 != 0 and index not in explicit
        burst = make_burst(rng, 80 + index % 2, rng.choice([40, 300]), fec, ploam=index % 2 == 0 or index == 7,
                           dbru=rng.randint(1, 3))
        case.send(1, burst, errors=2 if fec else 0, explicit=explicit.get(index, ()))
    case.build()
    model = case.run()
    arrivals = [sorted(item[0] for item in backend.messages) for backend in model.backends]

    # port 0 stalls over the messages of bursts 4-5 (3), 14-15 (4) and 32-36 (10)
    groups = []
    for time in arrivals[0]:
        if groups and time - groups[-1][-1] < 12:
            groups[-1].append(time)
        else:
            groups.append([time])
    for first, last in ((4, 5), (14, 15), (32, 36)):
        begin = (groups[first - 1][-1] + groups[first][0]) // 2
        finish = (groups[last][-1] + groups[last + 1][0]) // 2
        case.stalls[0].append((begin, finish))
    cycle = arrivals[1][0]
    while cycle < arrivals[1][-1]:
        length = rng.randint(1, 3)
        case.stalls[1].append((cycle, cycle + length))
        cycle += length + rng.randint(2, 12)
    earliest = case.after_traffic()
    case.counters(0, [60], earliest)
    case.counters(1, [80], 0)
    case.build()


def slow_phy(case):
    rng = case.rng
    case.idle_until(START)
    line = case.lines[0]
    for index in range(6):
        full = 3 if index in (1, 3) else rng.randint(1, 3)
        burst = make_burst(rng, 90 + index % 2, 255 * full + rng.choice([0, 120]), ploam=True)
        if index == 1:
            # the longest pause inside the first codeword that keeps the pattern within the bound
            plan = case.send(0, burst, errors=8)
            middle = plan.placement.delimiter_end + 1 + 8 * 128
            for pause in (3, 2, 1):
                line.pause(middle, pause)
                last = line.cycle_of_bit(plan.placement.last_bit)
                valid = [False] * (last + 1)
                for word in range(plan.placement.last_bit // 16 + 1):
                    valid[line.cycle_of_word(word)] = True
                if not check_bound(valid, START, last, list(range(1, 400))):
                    break
                line.pause(middle, -pause)
            plan.end = line.cycle_of_bit(plan.placement.last_bit)
        elif index == 3:
            roles = {"payload"}
            plan = case.send(0, burst, errors=lambda number: 4 if number == 1 else 8, roles=roles)
            first, size = plan.transmission.codewords[1]
            middle = plan.placement.delimiter_end + 1 + 8 * (first + size // 2)
            line.pause(middle, 24)
            plan.end = line.cycle_of_bit(plan.placement.last_bit)
            for later in case.plans:
                later.end = case.lines[later.port].cycle_of_bit(later.placement.last_bit)
        else:
            case.send(0, burst, errors=8)

    # codeword ending at the late limit
    burst = make_burst(rng, 90, 255 * 2 + 120, ploam=True)
    timely = case.send(0, burst, errors=8, roles={"payload"})
    first_byte = timely.placement.delimiter_end + 8
    span = line.cycle_of_bit(first_byte + 8 * 254) - line.cycle_of_bit(first_byte)
    line.pause(timely.placement.delimiter_end + 1 + 8 * 128, reed_solomon.LATE_LIMIT - span)
    if line.cycle_of_bit(first_byte + 8 * 254) - line.cycle_of_bit(first_byte) != reed_solomon.LATE_LIMIT:
        raise SystemExit("slow_phy: codeword span not at the limit")
    timely.end = line.cycle_of_bit(timely.placement.last_bit)

    # frame move on port 0, bursts on the old frame up to the confirming pulse
    case.idle_until(case.cycle(0) + 300, ports=(0,))
    move = len(line.bits) // 16
    old = line.frame_of_word(move)[0]
    line.move(move, old + 5)
    line.stray(case.cycle(0) + 400, rng.randrange(16))
    case.idle_until(case.cycle(0) + 600, ports=(0,))
    for _ in range(2):
        case.send(0, make_burst(rng, 92, rng.randint(100, 400), ploam=True), errors=8)
    case.send_at(0, old, 2 * FRAME_WORDS - 700, make_burst(rng, 92, 600, dbru=1), errors=8)
    case.send_at(0, old + 1, 6, make_burst(rng, 93, 500, ploam=True), errors=8)
    case.send_at(0, old + 1, 800, make_burst(rng, 92, 300), errors=8)
    confirm = line.cycle_of_word(move + FRAME_WORDS)
    case.idle_until(confirm + 300, ports=(0,))
    for _ in range(3):
        case.send(0, make_burst(rng, 93, rng.randint(100, 400), dbru=2), errors=8)

    # port 1: four grants in the first tenth of a frame and a glitch, then the next frame's grant offered
    # as the window at 1,600 takes its descriptor
    line1 = case.lines[1]
    first = rng.randint(470, 520)
    line1.frames(first, line1.wire[0].index)
    index = line1.frame_of_word(first)[0]
    light = []
    for start in (100, 600, 1100, 1600):
        if start == 1100:
            line1.glitch(first + 425, rng.randrange(16))
        light.append(case.send_at(1, index, start, make_burst(rng, 94, rng.randint(40, 300), ploam=True), errors=8,
                                  earliest=case.pulse_cycle(1) + 20))
    line1.stray(case.cycle(1) + 2000, rng.randrange(16))
    ahead = case.send_at(1, index + 1, 6, make_burst(rng, 94, 600, dbru=3), errors=8)
    case.idle_until(case.cycle(1) + 700, ports=(1,))
    for _ in range(6):
        case.send(1, make_burst(rng, 95, 255 * 2 + rng.randint(17, 200)), errors=8)
    earliest = case.after_traffic()
    case.counters(0, [90, 91, 92, 93], earliest)
    case.read("EVENT_SLIP")
    case.counters(1, [94, 95], 0)
    case.read("EVENT_SLIP")
    case.read("FRAME_MATCH")
    case.build()
    ahead.descriptor.earliest = light[-1].placement.rise + 6
    case.build()
    valid = case.stimulus.valid[0]
    failures = check_bound(valid, START, plan.placement.rise - 1, list(range(1, 400)))
    if failures:
        raise SystemExit("slow_phy: pattern outside the bound %s" % failures[:3])


def descriptors(case):
    rng = case.rng
    case.read("ID", 10)
    case.idle_until(START)

    # lost descriptors, missing bursts, windows without a grant
    lost = []
    missing = []
    for port in range(2):
        line = case.lines[port]
        for index in range(8):
            kind = index % 4
            if kind == 1:
                lost.append(case.send(port, random_burst(rng, 40 + port, fec=False, largest=200), descriptor=False))
            elif kind == 3 and index < 6:
                case.empty_window(port, 240 + 16 * index, onu=40 + port, length=17, flags=4)
            else:
                fec = index % 2 == 0 and port == 0
                case.send(port, random_burst(rng, 40 + port, fec=fec, largest=300), errors=4 if fec else 0)
            if index == 4:
                frame_index, start = line.position(len(line.bits) + 8 * 60)
                missing.append((case.plans[-1], case.descriptor_only(port, 40 + port, 0, frame_index, start)))
                case.idle_until(case.cycle(port) + 200, ports=(port,))
            if index == 6:
                case.empty_window(port, 240, descriptor=False)
    case.empty_window(1, 400, onu=41, length=36, flags=0)
    lost.append(case.send(1, random_burst(rng, 41, fec=False), descriptor=False))
    case.send(1, random_burst(rng, 41, fec=False))
    earliest = case.after_traffic()
    case.counters(0, [40], earliest)
    case.counters(1, [41], 0)

    # port 0 without valid words, port 1 at full load
    begin = clk_of_pclk(earliest + 300)
    line0 = case.lines[0]
    case.idle_until(begin, ports=(0,))
    pause = 3000
    line0.pause(len(line0.bits), pause)
    resume = case.cycle(0)
    frame_index, start = line0.position(len(line0.bits))
    case.idle_until(begin + 300, ports=(1,))
    grants = []
    while case.cycle(1) < resume - 200:
        plan = case.send(1, make_burst(rng, 41, rng.randint(150, 450), ploam=rng.random() < 0.5,
                                       dbru=rng.randrange(4)), errors=8)
        for _ in range(2):
            start += 32
            grants.append((plan, case.descriptor_only(0, 42, 0, frame_index, start, expect="discarded")))
    case.read("STATUS", pclk_of_clk(begin + pause // 2), mask=0x30)

    # port 0 down until its next pulse
    down = dict(window="none", expect="discarded")
    case.idle_until(resume + 800, ports=(0,))
    for _ in range(2):
        case.send(0, make_burst(rng, 42, rng.randint(100, 300)), errors=8, **down)
    up = case.pulse_cycle(0, 1)

    # two glitches and a missing pulse on port 1
    line1 = case.lines[1]
    for offset in (300, 1300):
        line1.glitch(line1.word_of_cycle(case.cycle(1) + offset), rng.randrange(16))
    line1.skip(line1.wire[0].pulse_word + FRAME_WORDS)

    # port 1's queue full of next-frame grants, the ninth waiting for the first window
    first = max(case.cycle(0), case.cycle(1)) + 300
    case.idle_until(first + FRAME_CYCLES + 300, ports=(1,))
    for number in range(DESCRIPTOR_DEPTH + 1):
        case.send(1, make_burst(rng, 43, rng.randint(40, 400), ploam=True), errors=8, earliest=first)
    earliest = pclk_of_clk(first + 400)
    case.counters(0, [42], earliest)
    case.counters(1, [41], 0)

    # the same on port 0
    second = first + FRAME_CYCLES + 200
    if up > second - 300:
        raise SystemExit("descriptors: port 0 is not up before its queue fills")
    case.idle_until(second + 200, ports=(0,))
    for _ in range(2):
        case.send(0, make_burst(rng, 40, rng.randint(100, 500), ploam=True), errors=8, earliest=second)
    third = case.cycle(0) + 20
    index, position = case.frame_at(0, third)
    for number in range(DESCRIPTOR_DEPTH + 1):
        burst = make_burst(rng, 44, rng.randint(40, 400), ploam=True)
        if number == 0:
            case.send_at(0, index + 1, position + 400, burst, errors=8, earliest=third)
        else:
            case.send(0, burst, errors=8, earliest=third)
    earliest = case.after_traffic()
    case.counters(0, [40, 44], earliest)
    case.read("EVENT_SLIP")
    case.counters(1, [43], 0)
    case.read("EVENT_SLIP")

    # offers ahead of the lost descriptors' windows
    case.build()
    for plan in lost:
        following = [item for item in case.plans if item.port == plan.port and item.descriptor is not None
                     and item.placement.rise > plan.placement.rise]
        following[0].descriptor.earliest = plan.placement.rise - 60
    for plan, descriptor in missing + grants:
        descriptor.earliest = plan.descriptor.earliest + 1
    case.build()


def snapshots(case):
    rng = case.rng
    onus = [3, 5, 8, 12]
    case.idle_until(START)
    case.idle_until(START + 29, ports=(1,))

    # ONU of rank r: r + 2 bursts, r + 1 failed codewords, r + 1 symbol errors in the others
    for port in range(2):
        ranks = {onu: index for index, onu in enumerate(onus if port == 0 else onus[::-1])}
        turns = [onu for onu in onus for _ in range(ranks[onu] + 2)]
        rng.shuffle(turns)
        failures = dict.fromkeys(onus, 0)
        for onu in turns:
            rank = ranks[onu]
            for attempt in range(50):
                burst = make_burst(rng, onu, 255 * 2 + rng.randint(17, 200), ploam=rng.random() < 0.5,
                                   dbru=rng.randrange(4), largest=300)
                if _avoid_header_ends(burst, gpon.transmit(burst, 0)):
                    break
            failed = failures[onu] <= rank
            failures[onu] += 1
            counts = lambda index, failed=failed, rank=rank: rng.randint(9, 16) if failed and index == 0 else rank + 1
            case.send(port, burst, errors=counts, roles={"payload", "parity"})

    # Every snapshot is taken on an idle port, so the counter unit's clock gate is closed when the
    # request arrives. Each COUNTER_SELECT write follows the previous access at once.
    earliest = case.after_traffic()
    case.counters(0, onus, earliest)
    case.counters(1, onus, 0)
    for onu in onus[::-1]:
        for port in range(2):
            case.counters(port, [onu], 0, events=False)
    for port in range(2):
        for previous, onu in zip(onus, onus[1:]):
            case.write("COUNTER_SELECT", port << 8 | previous)
            case.counters(port, [onu], 0, events=False)
    case.build()

    # the counts must tell every ONU of a port apart
    taken = {(item.port, item.onu): item.values for item in case.run().snapshots}
    for port in range(2):
        for name in ("BIP_ERRORS", "CORRECTED", "UNCORRECTABLE"):
            seen = [taken[port, onu][name] for onu in onus]
            if 0 in seen or len(set(seen)) != len(seen):
                raise SystemExit("snapshots: port %d %s of ONUs %s are %s" % (port, name, onus, seen))


def intake_ports(case):
    rng = case.rng
    case.idle_until(START)

    # nine grants of port 0 for the frame after next fill its queue and the intake buffer, a tenth is dropped
    begin = max(case.pulse_cycle(0), case.pulse_cycle(1)) + 400
    index, _ = case.frame_at(0, begin)
    for number in range(DESCRIPTOR_DEPTH + 1):
        burst = make_burst(rng, 50 + number % 3, rng.randint(60, 400), ploam=number % 2 == 0, dbru=number % 4)
        case.send_at(0, index + 2, 1000 + 600 * number, burst, errors=4, earliest=begin)
    case.descriptor_only(0, 53, begin + 40, index + 2, 1000 + 600 * (DESCRIPTOR_DEPTH + 1), expect="dropped")

    # four grants of port 1 from 75 cycles on, 1,500 to 4,500 words ahead
    later = begin + 75
    index, position = case.frame_at(1, later)
    for number in range(4):
        place = index * 19440 + position + 3000 + 2000 * number
        case.send_at(1, place // 19440, place % 19440, make_burst(rng, 60 + number, rng.randint(100, 500),
                                                                 ploam=True), errors=4, earliest=later)
    earliest = case.after_traffic()
    case.counters(0, [50, 51, 52, 53], earliest)
    case.counters(1, [60, 61, 62, 63], 0)
    case.build()
    for descriptor in case.descriptors:
        if descriptor.onu == 53:
            descriptor.check = True
    case.build()


def missing_burst(case):
    rng = case.rng
    case.idle_until(START)
    index, position = case.frame_at(0, START + 100)
    first = 819 if position + 200 < 819 else position + 400

    # a grant whose burst does not come, then the next ONU at the least distance
    def pair(frame, start, length, frame_next=None, start_next=None):
        if start_next is None:
            frame_next, start_next = frame, start + length + 12
        case.descriptor_only(0, 20, 0, frame, start, length=length, flags=0, expect="skipped")
        burst = make_burst(rng, 21, 30, fec=False, fill=False)
        burst.frames = [gpon.Frame(rng.randint(0, 1023), payload(rng, burst.gem_room() - 5), 1)]
        return case.send_at(0, frame_next, start_next, burst)

    plans = [pair(index, first, 3)]
    for number, length in enumerate((5, 8, 9, 11)):
        plans.append(pair(index, first + 1000 * (number + 1), length))

    # the same across the end of a frame
    plans.append(pair(index, 19440 - 12, 3, index + 1, 3))

    # one ONU at the same start in two frames, the later grant queued behind the earlier one
    repeated = []
    for frame in (index + 1, index + 2):
        burst = make_burst(rng, 22, 30, fec=False, fill=False)
        burst.frames = [gpon.Frame(rng.randint(0, 1023), payload(rng, burst.gem_room() - 5), 1)]
        repeated.append(case.send_at(0, frame, 1000, burst))
    earliest = case.after_traffic()
    case.counters(0, [20, 21, 22], earliest)
    case.build()
    skipped = [entry for entry, _ in case.unpaired]
    for plan, entry in zip(plans, skipped):
        entry.earliest = plan.descriptor.earliest - 1
    repeated[1].descriptor.earliest = repeated[0].descriptor.earliest + 1
    case.build()


class Grants:
    # grants on one port at the reset FRAME_MATCH, each group in a span of its own
    def __init__(self, case, port=0):
        self.case = case
        self.port = port
        case.idle_until(START)
        index, position = case.frame_at(port, START + 100)
        self.slot = [index, position + 400]
        self.ahead = []
        self.behind = []

    def next_start(self, span):
        # starts of both parities, since a position is even
        if self.slot[1] + span > 19440 - 200:
            self.slot[0] += 1
            self.slot[1] = 300
        start = self.slot[1]
        self.slot[1] += span + 1
        return self.slot[0], start

    def frame_end(self):
        frame = self.slot[0]
        self.slot = [frame + 1, 300]
        return frame

    def short_burst(self, onu, length):
        # the PLOu alone, with a DBRu of mode 1, or with one frame
        rng = self.case.rng
        burst = make_burst(rng, onu, length, fec=False, dbru=int(length == 5), fill=False)
        if length > 5:
            burst.frames = [gpon.Frame(rng.randint(0, 1023), payload(rng, burst.gem_room() - 5), 1)]
        return burst

    def sent(self, frame, start, burst, late=0, lead=96):
        # two guard words more, so that the window can rise up to two words early
        return self.case.send_at(self.port, frame, start + late - 4, burst, gap=128, lead=lead, shift=late)

    def silent(self, frame, start, onu, length, expect):
        frame, start = frame + start // 19440, start % 19440
        return self.case.descriptor_only(self.port, onu, 0, frame, start, length=length, flags=0, expect=expect)

    def finish(self, onus):
        case = self.case
        earliest = case.after_traffic()
        case.counters(self.port, onus, earliest)
        case.build()

        # each grant without a burst offered one or two cycles from the burst's grant beside it, in order of start
        for plan, entries in self.ahead:
            for number, entry in enumerate(entries):
                entry.earliest = plan.descriptor.earliest - len(entries) + number
        for plan, entry in self.behind:
            entry.earliest = plan.descriptor.earliest + 1
        case.build()


def window_choice(case):
    grants = Grants(case)

    # two grants without a burst, then the next ONU at the least distance, its window on time
    # or up to two words early
    for first_length in (3, 5):
        for second_length in (3, 5):
            for lead in (96, 112, 128):
                frame, first = grants.next_start(700)
                second = first + first_length + 12
                # the first one may turn stale before the window rises
                entries = [grants.silent(frame, first, 30, first_length, ("removed", "skipped")),
                           grants.silent(frame, second, 31, second_length, "skipped")]
                plan = grants.sent(frame, second + second_length + 12, grants.short_burst(32, 42), lead=lead)
                grants.ahead.append((plan, entries))

    # an ONU up to L bytes late, the next grant without a burst
    for length in (3, 5):
        for drift in range(9):
            for lead in ((96, 128) if drift in (0, 4, 8) else (96,)):
                frame, start = grants.next_start(700)
                plan = grants.sent(frame, start, grants.short_burst(20, length), late=drift, lead=lead)
                grants.behind.append((plan, grants.silent(frame, start + length + 12, 21, 42, "removed")))

    grants.finish([20, 21, 30, 31, 32])


def window_lead(case):
    # on port 1, whose queue the other choice cases leave alone
    grants = Grants(case, port=1)

    def early(frame, start, lengths, rise):
        # the window e = 5 bytes ahead of the latest point, the PHY rising early by whole words
        # and the ONU sending early by the rest
        entries = []
        place = start
        for number, length in enumerate(reversed(lengths)):
            place -= length + 12
            # the grant two ahead of the burst may turn stale before the window rises
            expect = "skipped" if number == 0 else ("removed", "skipped")
            entries.insert(0, grants.silent(frame, place, 31 - number, length, expect))
        plan = grants.sent(frame, start, grants.short_burst(32, 42), late=rise - 5, lead=96 + 8 * rise)
        grants.ahead.append((plan, entries))

    def late(frame, start, length, rise):
        plan = grants.sent(frame, start, grants.short_burst(20, length), late=8, lead=96 + 8 * rise)
        grants.behind.append((plan, grants.silent(frame, start + length + 12, 21, 42, "removed")))

    # none, one or two grants without a burst at the least distance ahead of each early window
    for count in range(3):
        for lengths in itertools.product((3, 5), repeat=count):
            for rise in (0, 2, 4):
                for parity in range(2):
                    frame, first = grants.next_start(700)
                    start = first + sum(length + 12 for length in lengths)
                    early(frame, start + (start - parity) % 2, lengths, rise)

    # an ONU L = 8 bytes late, the next grant without a burst
    for length in (3, 5):
        for rise in (0, 2, 4):
            for parity in range(2):
                frame, start = grants.next_start(700)
                late(frame, start + (start - parity) % 2, length, rise)

    # the same across the end of a frame
    for lengths, rise, start in (((3, 5), 0, 1), ((5,), 4, 0), ((5, 3), 2, 26)):
        early(grants.frame_end() + 1, start, lengths, rise)
    late(grants.frame_end(), 19440 - 2, 3, 0)
    late(grants.frame_end(), 19440 - 9, 5, 4)

    # A window takes the third of five waiting entries while a later grant is pushed. The
    # later grant is offered 0 to 11 cycles after the window rises, so that one offer
    # meets the take in the same cycle.
    for delay in range(12):
        frame, first = grants.next_start(700)
        start = first + 30
        early(frame, start, (3, 3), 0)
        plan, entries = grants.ahead[-1]
        rise = case.lines[grants.port].cycle_of_bit(plan.placement.first_bit)
        # provisional offers within the frame limit, until finish places them beside their burst's
        for entry in entries:
            entry.earliest = rise - 110
        following = start + 42 + 30
        for onu in (33, 34):
            grants.sent(frame, following, grants.short_burst(onu, 3))
            following += 3 + 30
        case.send_at(grants.port, frame, following - 4, grants.short_burst(35, 3), gap=128,
                     earliest=rise + delay)

    grants.finish([20, 21, 30, 31, 32, 33, 34, 35])


def core_reset_apb(case):
    rng = case.rng
    case.idle_until(START)
    for port in range(2):
        for _ in range(3):
            case.send(port, random_burst(rng, 20 + port, largest=300), errors=6)
    case.poll("STATUS", 1, 1, 40)

    # Core writes that rst_n catches k clk cycles after their setup phase. The extra write
    # before every other trial changes the toggle value that the caught write launches.
    trials = [(name, data, k, extra) for name, data, offsets in (("COUNTER_SELECT", 0x014, (2, 11)),
                                                                 ("MBIST_CONTROL", 1, (2, 5)))
              for k in offsets for extra in (False, True)]
    writes = []
    release = case.last_end() + LATENCY + QUIET
    for name, data, k, extra in trials:
        case.poll("STATUS", 1, 1, pclk_of_clk(release) + 10)
        if extra:
            case.write("COUNTER_SELECT", 0x015)
        setup = pclk_of_clk(release + 700) + 100
        writes.append((case.write(name, data, setup), setup))
        writes[-1][0].error = True
        first = first_clk_after(setup) + k - 1
        release = first + clk_of_pclk(400)
        case.resets.append((first, release))

    # MBIST_CONTROL writes that succeed, at seven phases of clk against pclk, since core_ready
    # falls two cycles after the acknowledge as the run starts. Setups 851 pclk cycles apart
    # share a phase, and each further cycle moves it by 2.98 ns.
    case.poll("STATUS", 1, 1, pclk_of_clk(release) + 10)
    first = 851 * (pclk_of_clk(release + 1000) // 851 + 1)
    for index in range(7):
        setup = first + 851 * 6 * index + index
        writes.append((case.write("MBIST_CONTROL", 1, setup), setup))
        case.poll("STATUS", 4, 4)
        case.poll("STATUS", 1, 1)
    release = clk_of_pclk(setup) + MBIST_RUN + 1000

    case.counters(0, [20], 0)
    case.counters(1, [21], 0)
    case.read("STATUS", mask=0x0E)
    case.idle_until(release + 1200)
    case.build()

    model = case.run()
    for entry, setup in writes:
        operation = model.operations[case.operations.index(entry)]
        if operation.start != (setup, setup):
            raise SystemExit("core_reset_apb: write at %d starts at %s" % (setup, operation.start))


def preset_handshake(case):
    rng = case.rng
    case.idle_until(START)
    for port in range(2):
        for _ in range(4):
            case.send(port, random_burst(rng, 24 + port, largest=300), errors=6)

    # A THRESHOLD write whose load presetn cuts off 1 ns after the launch, before any clk edge.
    # The core keeps threshold 2 until the reload, so a window in between locks with two flips.
    earliest = case.after_traffic() + 40
    case.counters(0, [24], earliest)
    setup = earliest + 160
    while (7.3 + 20.0 * (setup + 2) - 2.0) % CLOCK_PERIOD > CLOCK_PERIOD - 3.0:
        setup += 1
    case.write("THRESHOLD", 0, setup)
    case.apb_reset(setup + 2, cut=True)
    case.read("THRESHOLD")
    launch = clk_of_pclk(setup + 2)
    case.idle_until(launch + 12, ports=(0,))
    flips = sum(1 << bit for bit in rng.sample(range(24), 2))
    plan = case.send(0, random_burst(rng, 24, largest=200), errors=6, flips=flips)
    rise = case.lines[0].cycle_of_bit(plan.placement.first_bit)
    if not launch + 4 <= rise <= launch + 30:
        raise SystemExit("preset_handshake: window at %d misses the cut load at %d" % (rise, launch))

    # presetn alone in each pclk cycle of a snapshot request, from the launch to the response
    earliest = case.after_traffic()
    for phase in range(1, 10):
        setup = earliest + 200 * phase
        case.write("COUNTER_SELECT", 0x019, setup)
        case.apb_reset(setup + phase, cut=True)
        case.read("STATUS", mask=0x01)
        case.read("THRESHOLD")
        case.read("COUNTER_SELECT")
        case.counters(phase % 2, [24 + phase % 2], 0)
    case.build()


BUILDERS = {
    "workload": (workload, 1, dict(hold=True)),
    "short_bursts": (short_bursts, 2, {}),
    "uncorrectable": (uncorrectable, 3, {}),
    "bip": (bip, 4, {}),
    "offsets": (offsets, 5, {}),
    "core_reset": (core_reset, 6, {}),
    "apb_reset": (apb_reset, 7, {}),
    "mbist": (mbist, 8, {}),
    "fragments": (fragments, 9, {}),
    "dba": (dba, 10, {}),
    "slow_phy": (slow_phy, 11, dict(patterns=[SlowestPattern(), NominalPattern(4321)])),
    "descriptors": (descriptors, 12, {}),
    "snapshots": (snapshots, 13, {}),
    "intake_ports": (intake_ports, 14, {}),
    "missing_burst": (missing_burst, 15, {}),
    "core_reset_apb": (core_reset_apb, 14, {}),
    "preset_handshake": (preset_handshake, 15, {}),
    "mbist_traffic": (mbist_traffic, 14, {}),
    "max_frame_burst": (max_frame_burst, 15, {}),
    "fragment_codeword": (fragment_codeword, 16, {}),
    "window_choice": (window_choice, 17, {}),
    "window_lead": (window_lead, 18, {}),
    "fragment_frames": (fragment_frames, 19, {}),
}


def main():
    parser = argparse.ArgumentParser(description="write the bench cases of usrx")
    parser.add_argument("cases", nargs="*", help="case names, all when none")
    parser.add_argument("--dry-run", action="store_true", help="check without writing files")
    arguments = parser.parse_args()
    command = " ".join(["python3", "model/generate.py"] + sys.argv[1:])
    names = arguments.cases or list(BUILDERS)
    for name in names:
        builder, seed, options = BUILDERS[name]
        case = Case(name, seed, **options)
        builder(case)
        case.run()
        case.check()
        if not arguments.dry_run:
            case.save(command)
        print(case.summary())


if __name__ == "__main__":
    main()
