import argparse
import random
import sys

import galois
import gpon
import reed_solomon
from generate import Case, make_burst
from galois import alpha, evaluate, multiply
from line import FRAME_WORDS
from usrx import FRAME_BYTES, FRAME_CYCLES, IDLE_LIMIT, Descriptor, MapError, Track, Tracker, check_map, compare

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)


def field():
    for a in range(256):
        for b in range(256):
            if multiply(a, b) != galois.multiply_carryless(a, b):
                expect(False, "multiply %02x %02x" % (a, b))
                return
        if a:
            expect(multiply(a, galois.inverse(a)) == 1, "inverse %02x" % a)
    expect(len({alpha(exponent) for exponent in range(255)}) == 255, "alpha is not primitive")
    expect(galois.inverse(0) == 0, "inverse of zero")


def encoder(rng):
    generator = list(reversed(reed_solomon.GENERATOR))
    for root in range(reed_solomon.PARITY):
        expect(evaluate(generator, alpha(root)) == 0, "generator root %d" % root)
    expect(evaluate(generator, alpha(reed_solomon.PARITY)) != 0, "generator has an extra root")
    for _ in range(200):
        length = rng.randint(17, 255)
        data = [rng.randrange(256) for _ in range(length - 16)]
        codeword = reed_solomon.encode(data)
        expect(codeword[:length - 16] == data, "encoder is not systematic")
        expect(not any(reed_solomon.syndromes(codeword)), "codeword of %d bytes has syndromes" % length)

    # linearity over single-symbol messages against the polynomial remainder
    for length in (17, 40, 255):
        for index in range(0, length - 16, 7):
            data = [0] * (length - 16)
            data[index] = 1
            parity = reed_solomon.encode(data)[length - 16:]
            shift = length - 1 - index
            remainder = [0] * (shift + 1)
            remainder[0] = 1
            divisor = reed_solomon.GENERATOR
            for position in range(len(remainder) - 16):
                lead = remainder[position]
                if lead:
                    for offset in range(17):
                        remainder[position + offset] ^= multiply(divisor[offset], lead)
            expect(remainder[-16:] == parity, "parity of x^%d" % shift)


def apply_all(received, result):
    # corrects every root, parity positions included, as a plain decoder would
    codeword = list(received)
    length = len(received)
    locator, evaluator, _ = reed_solomon.ribm(reed_solomon.syndromes(received))
    derivative = [locator[index] if index % 2 else 0 for index in range(1, reed_solomon.CAPABILITY + 1)]
    for position in result.roots:
        x = alpha(-position)
        value = multiply(multiply(alpha(-15 * position), evaluate(evaluator, x)),
                         galois.inverse(evaluate(derivative, x)))
        codeword[length - 1 - position] ^= value
    return codeword


def distance(first, second):
    return sum(1 for a, b in zip(first, second) if a != b)


def decoder_bounded(rng):
    for trial in range(600):
        length = rng.choice([17, 18, 19, 32, 100, 254, 255])
        codeword = reed_solomon.encode([rng.randrange(256) for _ in range(length - 16)])
        count = rng.randint(0, reed_solomon.CAPABILITY)
        received = list(codeword)
        positions = rng.sample(range(length), count)
        for index in positions:
            received[index] ^= rng.randint(1, 255)
        result = reed_solomon.decode(received)
        expect(not result.failed, "%d errors in %d bytes not corrected" % (count, length))
        expect(result.degree == count, "degree %d for %d errors" % (result.degree, count))
        expect(sorted(result.roots) == sorted(length - 1 - index for index in positions), "roots differ")
        expect(result.data == codeword[:length - 16], "data not restored, %d errors in %d" % (count, length))
        expect(apply_all(received, result) == codeword, "parity not restored")
        late = reed_solomon.decode(received, late=True)
        expect(late.failed and late.data == received[:length - 16], "late codeword changed")


def decoder_single(rng):
    for length in (17, 255):
        codeword = reed_solomon.encode([rng.randrange(256) for _ in range(length - 16)])
        values = range(1, 256) if length == 17 else (1, 0x80, 0xFF, rng.randint(2, 254))
        for index in range(length):
            for value in values:
                received = list(codeword)
                received[index] ^= value
                result = reed_solomon.decode(received)
                if result.failed or result.data != codeword[:length - 16] or result.degree != 1:
                    expect(False, "single error %02x at %d of %d" % (value, index, length))
                    return


def decoder_double(rng):
    length = 17
    codeword = reed_solomon.encode([rng.randrange(256)])
    values = (1, 2, 0x80, 0xFF, 0x1D)
    for first in range(length):
        for second in range(first + 1, length):
            for a in values:
                for b in values:
                    received = list(codeword)
                    received[first] ^= a
                    received[second] ^= b
                    result = reed_solomon.decode(received)
                    if result.failed or result.data != codeword[:1] or result.degree != 2:
                        expect(False, "double error at %d and %d" % (first, second))
                        return


def decoder_brute_force(rng):
    # a code of 17 bytes has 256 codewords, so the nearest one is found by search
    codewords = [reed_solomon.encode([value]) for value in range(256)]
    counts = {"corrected": 0, "failed": 0, "miscorrected": 0}
    for trial in range(3000):
        received = list(rng.choice(codewords))
        for index in rng.sample(range(17), rng.randint(0, 17)):
            received[index] ^= rng.randint(1, 255)
        nearest = min(codewords, key=lambda codeword: distance(codeword, received))
        gap = distance(nearest, received)
        result = reed_solomon.decode(received)
        if gap <= reed_solomon.CAPABILITY:
            expect(not result.failed and result.degree == gap and apply_all(received, result) == nearest,
                   "nearest codeword at %d not found" % gap)
            counts["corrected"] += 1
        else:
            expect(result.failed, "a word %d from every codeword was accepted" % gap)
            counts["failed"] += 1

    # beyond the capability, success must still mean a codeword within L symbols
    for trial in range(1500):
        length = rng.choice([20, 64, 255])
        codeword = reed_solomon.encode([rng.randrange(256) for _ in range(length - 16)])
        received = list(codeword)
        for index in rng.sample(range(length), rng.randint(9, 16)):
            received[index] ^= rng.randint(1, 255)
        result = reed_solomon.decode(received)
        if result.failed:
            counts["failed"] += 1
            continue
        corrected = apply_all(received, result)
        expect(not any(reed_solomon.syndromes(corrected)) and distance(corrected, received) == result.degree,
               "accepted word is not a codeword within L")
        counts["miscorrected"] += 1
    return counts


def gpon_codes(rng):
    expect(gpon.crc8(b"123456789") == 0xF4, "CRC-8 check value")
    expect(gpon.header_encode(0, 0, 0) == 0xB6AB31E055, "idle header")
    for _ in range(40):
        fields = (rng.randrange(4096), rng.randrange(4096), rng.randrange(8))
        header = gpon.header_encode(*fields)
        decoded = gpon.header_decode(header)
        expect((decoded.pli, decoded.port_id, decoded.pti) == fields and not decoded.corrected, "clean header")
        for bit in range(40):
            decoded = gpon.header_decode(header ^ (1 << bit))
            expect(decoded is not None and (decoded.pli, decoded.port_id, decoded.pti) == fields,
                   "single-bit header error at %d" % bit)
            for other in range(bit + 1, 40):
                expect(gpon.header_decode(header ^ (1 << bit) ^ (1 << other)) is None,
                       "double-bit header error at %d and %d" % (bit, other))


def end_to_end(rng):
    # error-free bursts at every delimiter offset must come out unchanged at t + 237
    case = Case("selftest", rng.randrange(1 << 30))
    case.idle_until(900)
    sent = [[], []]
    for port in range(2):
        for offset in range(16):
            fec = offset % 2 == 0
            burst = make_burst(case.rng, 3, case.rng.randint(20, 600), fec, ploam=offset % 3 == 0,
                               dbru=offset % 4, end_chance=1.0, port_ids=(0, 1023))
            gap = 96 + (offset - len(case.lines[port].bits) - 95) % 16
            case.send(port, burst, gap=gap)
            sent[port] += [frame.payload for frame in burst.frames if frame.pli is None and frame.payload]
    case.build()
    model = case.run()
    case.check()
    for port in range(2):
        words = model.gem[port]
        received = bytearray()
        frames = []
        for word in words:
            for lane in range(2):
                if word["valid"] >> lane & 1:
                    received.append(word["data"] >> (8 * lane) & 0xFF)
            if word["sof"]:
                frames.append(len(received) - bin(word["valid"]).count("1"))
            expect(not word["error"], "error flag on a clean burst")
        expect(bytes(received) == b"".join(sent[port]), "port %d payload differs" % port)
        expect(len(frames) == len(sent[port]), "port %d frame count" % port)
        expect(len({burst.lock_bit for burst in model.locks if burst.port == port}) == 16,
               "port %d offsets not all seen" % port)


def tracker():
    def run(events, words):
        # events: word to pulse number, or None for 64 cycles without a valid word
        unit = Tracker()
        slips = 0
        states = []
        for word in range(words):
            event = events.get(word, -1)
            if event is None:
                for _ in range(IDLE_LIMIT):
                    unit.step(False, False, 0)
                states.append(unit.state)
                continue
            slips += unit.step(True, event >= 0, max(event, 0))
            states.append(unit.state)
        return states, slips

    # flywheel
    states, slips = run({5: 9}, 5 + 2 * FRAME_WORDS + 3)
    expect(not states[4].up and states[5].up and states[5].position == 0, "port up at its first pulse")
    expect(states[5 + FRAME_WORDS].frame == 10 and states[5 + FRAME_WORDS].index == 0, "flywheel")
    expect(states[5 + 2 * FRAME_WORDS].frame == 11 and slips == 0, "second flywheel")

    # one glitch
    states, slips = run({5: 9, 2000: 3, 5 + FRAME_WORDS: 10}, 5 + FRAME_WORDS + 9720 + 10)
    expect(slips == 1 and states[2000].index == 1995 and states[2000].frame == 9, "glitch moved the frame")
    expect(states[5 + FRAME_WORDS].index == 0 and states[5 + FRAME_WORDS].frame == 10, "pulse after a glitch")

    # real move
    states, slips = run({5: 9, 3000: 4, 3000 + FRAME_WORDS: 5}, 3000 + FRAME_WORDS + 20)
    before = states[3000 + FRAME_WORDS - 1]
    after = states[3000 + FRAME_WORDS]
    expect(slips == 2, "%d slips for a frame move" % slips)
    expect(states[3000].index == 2995 and before.index == 3000 + FRAME_WORDS - 1 - 5 - FRAME_WORDS,
           "position moved before the confirming pulse")
    expect(before.frame == 10 and after.frame == 5 and after.index == 0, "confirming pulse")

    # unconfirmed candidate
    states, slips = run({5: 9, 3000: 4, 3001 + FRAME_WORDS: 5}, 3001 + FRAME_WORDS + 20)
    expect(slips == 2 and states[3001 + FRAME_WORDS].index == 3001 + FRAME_WORDS - 5 - FRAME_WORDS,
           "a late confirming pulse moved the frame")

    # pulse without a valid word, idle port
    unit = Tracker()
    unit.step(False, True, 3)
    expect(not unit.state.up, "pulse without a valid word taken")
    states, slips = run({5: 9, 100: None, 150: 2}, 200)
    expect(states[99].up and not states[100].up and not states[149].up, "idle port stays up")
    expect(states[150].up and states[150].frame == 2 and states[150].index == 0, "port up again at its pulse")
    unit = Tracker()
    unit.step(True, True, 1)
    for _ in range(IDLE_LIMIT - 1):
        unit.step(False, False, 0)
    expect(unit.state.up, "port down after %d cycles" % (IDLE_LIMIT - 1))


def matching():
    def descriptor(frame, start):
        return Descriptor(0, 1, 1, start, 40, 0, 0, frame)

    up = Track(True, 3, 500)
    cases = [
        (descriptor(3, 1000 + 24), up, "match"), (descriptor(3, 1000 + 25), up, "wait"),
        (descriptor(3, 1000 - 8), up, "match"), (descriptor(3, 1000 - 9), up, "stale"),
        (descriptor(2, 1000), up, "stale"), (descriptor(3 + 8, 1000), up, "stale"),
        (descriptor(3 + 7, 10), up, "wait"), (descriptor(4, 10), up, "wait"),
        (descriptor(4, 0), Track(True, 3, (FRAME_BYTES - 24) // 2), "match"),
        (descriptor(4, 1), Track(True, 3, (FRAME_BYTES - 24) // 2), "wait"),
        (descriptor(3, 1000), Track(False, 3, 500), "stale"),
    ]
    for entry, track, wanted in cases:
        seen = compare(entry, track, 24, 8)
        expect(seen == wanted, "frame %d start %d at frame %d position %d: %s, not %s"
               % (entry.frame, entry.start, track.frame, track.position, seen, wanted))
    expect(compare(descriptor(3, 1040), up, 40, 8) == "match", "match range not applied")
    expect(compare(descriptor(3, 990), up, 24, 0) == "stale", "late margin not applied")

    # map source rules
    frames = [[5] * 100, [5] * 100]

    def refused(items):
        try:
            check_map(items, frames)
        except MapError:
            return True
        return False

    expect(not refused([descriptor(5, 100), descriptor(5, 100 + 40 - 3 + 15), descriptor(6, 0), descriptor(12, 0)]),
           "a valid map refused")
    expect(refused([descriptor(5, 500), descriptor(5, 100)]), "descriptors out of order accepted")
    expect(refused([descriptor(5, 100), descriptor(13, 100)]), "a map 8 frames ahead accepted")
    expect(refused([descriptor(5, 100), descriptor(5, 100 + 40 - 3)]), "two allocations in one burst accepted")
    expect(refused([descriptor(5, 100), descriptor(5, 100 + 40 - 3 + 14)]), "a burst without a gap accepted")


def intake():
    # ten grants two frames ahead, the ninth waiting in the buffer and the tenth dropped
    case = Case("selftest", 7)
    case.idle_until(900)
    index, position = case.frame_at(1, 900)
    for number in range(10):
        case.descriptor_only(1, 5, 900 + number, index + 2, position + 4000 + 40 * number)
    case.build(1000 + 2 * FRAME_CYCLES)
    model = case.run()
    fates = [item.fate for item in case.descriptors]
    expect(fates[8:] == ["waiting", "dropped"], "ninth and tenth grant %s" % fates[8:])
    expect(case.descriptors[9].late - case.descriptors[8].late == 2, "tenth grant not taken at once")
    expect(fates[:8] == ["queued"] * 8, "queued grants lost")
    expect(not [doubt for doubt in model.doubts if "still" not in doubt], "doubts %s" % model.doubts[:2])

    # a window that frees the queue during the wait lets the ninth in
    case = Case("selftest", 8)
    case.idle_until(900)
    index, position = case.frame_at(1, 900)
    for number in range(9):
        case.descriptor_only(1, 5, 900 + number, index, position + 3000 + 40 * number)
    case.send_at(1, index, position + 3000, make_burst(case.rng, 5, 17), descriptor=False, lock=False)
    case.build(1000 + 2 * FRAME_CYCLES)
    model = case.run()
    expect(model.releases and case.descriptors[8].fate != "waiting", "window during the wait frees nothing")

    # grants of a port without valid words
    case = Case("selftest", 9)
    case.idle_until(900, ports=(1,))
    case.lines[1].pause(len(case.lines[1].bits), 3000)
    index, position = case.frame_at(1, 900)
    case.idle_until(1100, ports=(0,))
    grants = []
    for number in range(12):
        plan = case.send(0, make_burst(case.rng, 6, 60))
        grants.append((plan, case.descriptor_only(1, 5, 0, index, position + 400 + 40 * number,
                                                  expect="discarded")))
    case.build()
    for plan, grant in grants:
        grant.earliest = plan.descriptor.earliest + 1
    case.build()
    model = case.run()
    case.check()
    expect(sum(item[1] == "no_burst" for item in model.backends[1].events) == 12, "discards not counted")


def main():
    parser = argparse.ArgumentParser(description="check the usrx model against brute force")
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    steps = [("field", field), ("encoder", lambda: encoder(rng)), ("bounded decoding", lambda: decoder_bounded(rng)),
             ("single errors", lambda: decoder_single(rng)), ("double errors", lambda: decoder_double(rng)),
             ("brute force", lambda: decoder_brute_force(rng)), ("CRC and HEC", lambda: gpon_codes(rng)),
             ("end to end", lambda: end_to_end(rng)), ("frame tracker", tracker), ("matching", matching),
             ("intake", intake)]
    for name, step in steps:
        before = len(failures)
        outcome = step()
        status = "ok" if len(failures) == before else "FAILED"
        print("%-17s %s%s" % (name, status, "  %s" % outcome if outcome else ""))
    for message in failures[:20]:
        print("  " + message)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
