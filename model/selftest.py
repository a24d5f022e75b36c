import argparse
import random
import sys

import galois
import gpon
import reed_solomon
from generate import Case, make_burst
from galois import alpha, evaluate, multiply
from usrx import FRAME_CYCLES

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


def intake():
    # ten descriptors for a port without windows: eight fill its queue, the last two are dropped a frame apart
    case = Case("selftest", 7)
    case.idle_until(900)
    for index in range(10):
        case.descriptor_only(1, 5, 900 + index, expires=index >= 8)
    case.build(1000 + 3 * FRAME_CYCLES)
    model = case.run()
    case.check()
    drops = [item for item in model.backends[1].events if item[1] == "no_burst"]
    expect(len(drops) == 2, "%d drops counted instead of 2" % len(drops))
    first, second = case.descriptors[8:10]
    expect(second.early - first.early == FRAME_CYCLES and second.late - first.late == FRAME_CYCLES + 3,
           "descriptor after a drop taken %d to %d cycles later" % (second.early - first.early,
                                                                   second.late - first.late))

    # a window of that port during the wait would free the queue, which the model leaves as a doubt
    case = Case("selftest", 8)
    case.idle_until(900)
    for index in range(9):
        case.descriptor_only(1, 5, 900 + index, expires=index == 8)
    case.idle_until(5000, ports=(1,))
    case.send(1, make_burst(case.rng, 5, 40), descriptor=False, lock=False)
    case.build(1000 + 2 * FRAME_CYCLES)
    model = case.run()
    expect(any("nearly full" in doubt for doubt in model.doubts), "window during the wait not doubted")


def main():
    parser = argparse.ArgumentParser(description="check the usrx model against brute force")
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    steps = [("field", field), ("encoder", lambda: encoder(rng)), ("bounded decoding", lambda: decoder_bounded(rng)),
             ("single errors", lambda: decoder_single(rng)), ("double errors", lambda: decoder_double(rng)),
             ("brute force", lambda: decoder_brute_force(rng)), ("CRC and HEC", lambda: gpon_codes(rng)),
             ("end to end", lambda: end_to_end(rng)), ("intake", intake)]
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
