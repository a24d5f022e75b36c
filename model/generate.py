import argparse
import os
import random
import sys
from dataclasses import dataclass

import gpon
import reed_solomon
from line import DELIMITER, Line, NominalPattern, SlowestPattern, check_bound
from usrx import (ADDRESS_OF, CLOCK_PERIOD, DESCRIPTOR_DEPTH, FRAME_CYCLES, LATENCY, ApbOperation, Descriptor,
                  Model, Stimulus, clk_of_pclk, pclk_of_clk)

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


class Case:
    def __init__(self, name, seed, patterns=None, hold=False):
        self.name = name
        self.rng = random.Random(seed)
        if patterns is None:
            patterns = [NominalPattern(self.rng.randrange(11750)) for _ in range(2)]
        self.lines = [Line(pattern) for pattern in patterns]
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

    def send(self, port, burst, errors=0, roles=None, explicit=(), gap=96, flips=0, descriptor=True, lock=True,
             delimiter=DELIMITER, earliest=None):
        key = (port, burst.onu)
        transmission = gpon.transmit(burst, self.parity.get(key, 0), payload(self.rng, gpon.PLS_BYTES))
        self.parity[key] = transmission.parity
        line, counts = corrupt(self.rng, transmission, burst, errors, roles, explicit)
        placement = self.lines[port].send(line, guard=gap - 64, delimiter=delimiter, flips=flips)
        entry = None
        if descriptor:
            entry = Descriptor(port, burst.onu, burst.alloc, self.rng.getrandbits(16), burst.length, burst.flags,
                               earliest if earliest is not None else -1)
        plan = Plan(port, burst, transmission, placement, entry, lock and descriptor,
                    self.lines[port].cycle_of_bit(placement.last_bit), counts)
        self.plans.append(plan)
        return plan

    def empty_window(self, port, bits, onu=1, length=40, flags=0, descriptor=True):
        placement = self.lines[port].empty_window(bits)
        entry = Descriptor(port, onu, alloc_of(onu), 0, length, flags, -1) if descriptor else None
        plan = Plan(port, None, None, placement, entry, False, self.lines[port].cycle_of_bit(placement.last_bit),
                    None)
        self.plans.append(plan)
        return plan

    def descriptor_only(self, port, onu, earliest, expires=False):
        entry = Descriptor(port, onu, alloc_of(onu), self.rng.getrandbits(16), 40, 0, earliest)
        self.unpaired.append((entry, expires))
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

    def apb_reset(self, earliest):
        return self.operation(0, earliest=earliest, reset=True, mask=0, fill=False)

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
        for line in self.lines:
            if self.hold:
                rendered.append(line.render(cycles, lambda previous: previous))
            else:
                rendered.append(line.render(cycles, lambda previous: filler_rng.getrandbits(16)))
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
        blocked = [-1, -1]
        for plan in sorted(self.plans, key=lambda item: item.placement.rise):
            rise = plan.placement.rise
            if plan.descriptor is None:
                blocked[plan.port] = rise
                continue
            descriptor = plan.descriptor
            if descriptor.earliest < 0:
                descriptor.earliest = max(rise - self.lead, blocked[plan.port] + 3, 0)
            descriptors.append(descriptor)
        descriptors += [entry for entry, _ in self.unpaired]
        descriptors.sort(key=lambda item: item.earliest)
        self.stimulus = Stimulus(cycles, [item[0] for item in rendered], [item[1] for item in rendered],
                                 [item[2] for item in rendered], reset_n, dba_ready)
        self.descriptors = descriptors
        return self

    def run(self):
        for descriptor in self.descriptors:
            descriptor.early = descriptor.late = None
            descriptor.expires = False
        operations = [ApbOperation(**{key: value for key, value in vars(item).items()})
                      for item in self.operations]
        self.model = Model(self.stimulus, self.descriptors, operations).run()
        return self.model

    def check(self):
        model = self.model
        problems = list(model.doubts)
        locks = {id(burst.descriptor): burst for burst in model.locks}
        dropped = {id(descriptor) for _, descriptor, _ in model.dropped}
        for plan in self.plans:
            if plan.descriptor is None:
                continue
            burst = locks.get(id(plan.descriptor))
            if plan.lock:
                end = plan.placement.delimiter_end
                line = self.lines[plan.port]
                if burst is None:
                    problems.append("port %d: burst at %d not received" % (plan.port, plan.placement.rise))
                elif (burst.lock_cycle, burst.lock_bit) != (line.cycle_of_bit(end), end % 16):
                    problems.append("port %d: burst at %d locked at %s" % (plan.port, plan.placement.rise,
                                                                          (burst.lock_cycle, burst.lock_bit)))
                elif plan.burst.fec and plan.errors is not None and not burst.truncated:
                    for count, (_, _, result) in zip(plan.errors, burst.codewords):
                        if result.late:
                            continue
                        if count <= reed_solomon.CAPABILITY and (result.failed or result.degree != count):
                            problems.append("port %d: %d errors not corrected at %d" % (plan.port, count, plan.end))
                        if count > reed_solomon.CAPABILITY and not result.failed:
                            problems.append("port %d: %d errors miscorrected at %d" % (plan.port, count, plan.end))
            elif burst is not None or id(plan.descriptor) not in dropped:
                problems.append("port %d: window at %d was expected to miss" % (plan.port, plan.placement.rise))
        for descriptor, expires in self.unpaired:
            if descriptor.expires != expires:
                problems.append("port %d: descriptor at %d was %sexpected to expire"
                                % (descriptor.port, descriptor.earliest, "" if expires else "not "))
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
            records.append(value)
        emit("stimulus.hex", 10, records)

        records = []
        for item in self.descriptors:
            records.append(item.flags | item.length << 5 | item.start << 21 | item.alloc << 37 | item.onu << 49
                           | item.port << 57 | item.expires << 58 | item.earliest << 64)
        emit("bwmap.hex", 24, records)

        for port in range(2):
            records = []
            for word in model.gem[port]:
                records.append(word["data"] | word["valid"] << 16 | word["port_id"] << 18 | word["sof"] << 30
                               | word["eof"] << 31 | word["error"] << 32 | word["t"] << 40)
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
        lines.append("  %d descriptors (%d dropped at intake), %d APB operations"
                     % (len(self.descriptors), len(model.expired), len(model.operations)))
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
    earliest = case.after_traffic()
    case.counters(0, [20, 21], earliest)
    case.counters(1, [30], 0)
    case.read("DELIMITER")
    case.build()


def core_reset(case):
    rng = case.rng
    case.idle_until(START)
    port_ids = (0, 300)
    for port in range(2):
        for _ in range(3):
            case.send(port, random_burst(rng, 3 + port, port_ids=port_ids), errors=8)

    # a long burst in flight on port 0 and an open fragment on port 1
    long_burst = make_burst(rng, 7, 255 * 5 + 100, ploam=True, dbru=3, port_ids=port_ids)
    plan = case.send(0, long_burst, errors=8)
    fragment = gpon.Frame(777, payload(rng, 150), 0)
    case.send(1, make_burst(rng, 8, 255, frames=[fragment], largest=60), errors=4)
    case.send(1, make_burst(rng, 8, 255 * 3, port_ids=port_ids), errors=6)
    # the COUNTER_SELECT write starts one pclk cycle before rst_n falls
    select = pclk_of_clk(case.lines[0].cycle_of_bit(plan.placement.last_bit) - 150)
    reset = clk_of_pclk(select + 1) + 1
    case.write("COUNTER_SELECT", 0x007, select - 200)
    case.read("BIP_ERRORS")
    write = case.write("COUNTER_SELECT", 0x003, select)
    write.error = True
    case.resets.append((reset, reset + 16))
    case.poll("STATUS", 1, 1, select + 5)
    case.write("COUNTER_SELECT", 0x107, 0)
    for name in ("BIP_ERRORS", "CORRECTED", "UNCORRECTABLE", "EVENT0", "EVENT1", "EVENT2", "EVENT3"):
        case.read(name)

    # traffic goes on through the reset without descriptors
    for port in range(2):
        case.lines[port].idle_until(case.cycle(port) + 20)
        while case.cycle(port) < reset + 400:
            case.send(port, random_burst(rng, 9, port_ids=port_ids, largest=200), errors=8, descriptor=False)
    restart = reset + 16 + 900
    for port in range(2):
        case.idle_until(restart + 30 * port, ports=(port,))
        case.send(port, make_burst(rng, 7 + port, 255, frames=[gpon.Frame(777, payload(rng, 40), 1)]), errors=8,
                  earliest=reset)
        for _ in range(4):
            case.send(port, random_burst(rng, 7 + port, port_ids=port_ids), errors=8)
    earliest = case.after_traffic()
    case.counters(0, [7, 3], earliest)
    case.counters(1, [8, 4], 0)
    case.build()


def apb_reset(case):
    rng = case.rng
    case.write("THRESHOLD", 1, 20)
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
    case.idle_until(clk_of_pclk(reset + 5 + 45) + 80)
    for port in range(2):
        for count in (2, 1, 2):
            flips = sum(1 << bit for bit in rng.sample(range(24), count))
            case.send(port, random_burst(rng, 12 + port, largest=400), errors=5, flips=flips)
    earliest = case.after_traffic()
    case.counters(0, [12, 14], earliest)
    case.counters(1, [13, 15], 0)
    case.build()


def mbist(case):
    rng = case.rng
    case.read("ID", 10)
    case.read("DELIMITER")
    case.read("MAX_FRAME")
    case.read("COUNTER_SELECT")
    case.read(0x01C, 0, data=0, mask=0).error = True
    case.operation(0x040, True, 5).error = True
    case.write("THRESHOLD", 1, 40)
    case.read("THRESHOLD")
    case.poll("STATUS", 1, 1, 60)
    case.read("STATUS", 0, data=1, mask=0xF)
    case.write("COUNTER_SELECT", 0x1A5)
    case.read("COUNTER_SELECT")

    # run length from fixed STATUS reads
    start = 400
    case.write("MBIST_CONTROL", 1, start)
    case.read("COUNTER_SELECT")
    case.write("COUNTER_SELECT", 0x003, start + 150).error = True
    case.read("COUNTER_SELECT")
    case.read("STATUS", start + 4200, mask=0xE)
    case.read("STATUS", start + 4520, mask=0xE)
    case.poll("STATUS", 4, 4)
    case.read("STATUS", 0, data=4, mask=0xE)
    case.poll("STATUS", 1, 1)
    case.read("MBIST_RESULT")
    case.read("THRESHOLD")
    case.read("COUNTER_SELECT")

    start = 15500
    case.idle_until(start)
    for port in range(2):
        for count in (0, 1, 2, 1):
            flips = sum(1 << bit for bit in rng.sample(range(24), count))
            case.send(port, random_burst(rng, 50 + port, largest=300), errors=8, flips=flips, lock=count <= 1,
                      earliest=start - 300)
    earliest = case.after_traffic()
    case.counters(0, [50], earliest)
    case.counters(1, [51], 0)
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

    case.idle_until(START + 19, ports=(1,))
    for index in range(6):
        case.send(1, make_burst(rng, 95, 255 * 2 + rng.randint(17, 200)), errors=8)
    earliest = case.after_traffic()
    case.counters(0, [90, 91], earliest)
    case.counters(1, [95], 0)
    case.build()
    valid = case.stimulus.valid[0]
    failures = check_bound(valid, START, plan.placement.rise - 1, list(range(1, 400)))
    if failures:
        raise SystemExit("slow_phy: pattern outside the bound %s" % failures[:3])


def descriptors(case):
    rng = case.rng
    case.read("ID", 10)
    case.idle_until(START)
    for port in range(2):
        for index in range(8):
            kind = index % 4
            if kind == 1:
                case.send(port, random_burst(rng, 40 + port, fec=False, largest=200), descriptor=False)
            elif kind == 3 and index < 6:
                case.empty_window(port, 200 + 16 * index, onu=40 + port, length=100, flags=4)
            else:
                fec = index % 2 == 0 and port == 0
                case.send(port, random_burst(rng, 40 + port, fec=fec, largest=300), errors=4 if fec else 0)
            if index == 4:
                case.idle_until(case.cycle(port) + 200, ports=(port,))
    case.empty_window(1, 400, onu=41, length=600, flags=0)
    case.send(1, random_burst(rng, 41, fec=False), descriptor=False)
    case.send(1, random_burst(rng, 41, fec=False))
    earliest = case.after_traffic()
    case.counters(0, [40], earliest)
    case.counters(1, [41], 0)

    # port 1 down while ten descriptors arrive for it among five for port 0, so its last two wait a frame each
    start = clk_of_pclk(earliest + 300)
    order = [1, 1, 1, 1, 0, 1, 1, 1, 1, 0, 1, 0, 1, 0, 0]
    held = [index for index, port in enumerate(order) if port][DESCRIPTOR_DEPTH:]
    bursts = []
    for index, port in enumerate(order):
        if port:
            case.descriptor_only(1, 41, start + index, expires=index in held)
        else:
            bursts.append((start + index, random_burst(rng, 40, largest=300)))

    # port 0 bursts: two during the first wait, one after it, two after the second
    taken = start + 2 * held[0]
    for resume, count in zip((start + 100, taken + FRAME_CYCLES + 100, taken + 2 * FRAME_CYCLES + 100), (2, 1, 2)):
        case.idle_until(resume, ports=(0,))
        for _ in range(count):
            offered, burst = bursts.pop(0)
            case.send(0, burst, errors=4, earliest=offered)
    earliest = case.after_traffic()
    case.counters(0, [40], earliest)
    case.counters(1, [41], 0)

    # port 1 back: eight windows find the queued descriptors and the ninth none
    case.idle_until(clk_of_pclk(earliest + 300), ports=(1,))
    for _ in range(DESCRIPTOR_DEPTH + 1):
        case.empty_window(1, 200, descriptor=False)
    earliest = case.after_traffic()
    case.counters(1, [41], earliest)

    # port 0 down in turn while nine descriptors arrive for it among three for port 1, so its last one waits a frame
    start = clk_of_pclk(earliest + 300)
    order = [0, 0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 1]
    held = [index for index, port in enumerate(order) if not port][DESCRIPTOR_DEPTH:]
    bursts = []
    for index, port in enumerate(order):
        if port:
            bursts.append((start + index, random_burst(rng, 41, largest=300)))
        else:
            case.descriptor_only(0, 40, start + index, expires=index in held)

    # port 1 bursts: two during the wait, one after it
    taken = start + 2 * held[0]
    for resume, count in zip((start + 100, taken + FRAME_CYCLES + 100), (2, 1)):
        case.idle_until(resume, ports=(1,))
        for _ in range(count):
            offered, burst = bursts.pop(0)
            case.send(1, burst, errors=4, earliest=offered)
    earliest = case.after_traffic()
    case.counters(0, [40], earliest)
    case.counters(1, [41], 0)

    # port 0 back: eight windows find the queued descriptors and the ninth none
    case.idle_until(clk_of_pclk(earliest + 300), ports=(0,))
    for _ in range(DESCRIPTOR_DEPTH + 1):
        case.empty_window(0, 200, descriptor=False)
    earliest = case.after_traffic()
    case.counters(0, [40], earliest)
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
