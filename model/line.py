from dataclasses import dataclass

RATE_STEP = 7776
RATE_WRAP = 11750
BOUND_NUMERATOR = 6617
BOUND_DENOMINATOR = 10000
DELIMITER = 0xAB5983


class NominalPattern:
    def __init__(self, phase=0):
        self.phase = phase

    def __call__(self, cycle):
        before = (self.phase + RATE_STEP * cycle) // RATE_WRAP
        return (self.phase + RATE_STEP * (cycle + 1)) // RATE_WRAP > before


def fewest_words(cycles):
    return BOUND_NUMERATOR * cycles // BOUND_DENOMINATOR - 1


def most_words(cycles):
    return -(-BOUND_NUMERATOR * cycles // BOUND_DENOMINATOR) + 1


class SlowestPattern:
    # presents floor(0.6617 (c + 1)) words by cycle c; one short pause more reaches the lower bound
    def __call__(self, cycle):
        return BOUND_NUMERATOR * (cycle + 1) // BOUND_DENOMINATOR > BOUND_NUMERATOR * cycle // BOUND_DENOMINATOR


def check_bound(valid, first, last, lengths):
    prefix = [0]
    for cycle in range(first, last + 1):
        prefix.append(prefix[-1] + bool(valid[cycle]))
    failures = []
    for cycles in lengths:
        if cycles > last - first + 1:
            continue
        counts = [prefix[end] - prefix[end - cycles] for end in range(cycles, len(prefix))]
        if min(counts) < fewest_words(cycles):
            failures.append((cycles, "slow", min(counts), fewest_words(cycles)))
        if max(counts) > most_words(cycles):
            failures.append((cycles, "fast", max(counts), most_words(cycles)))
    return failures


@dataclass
class Window:
    first_bit: int
    last_bit: int
    delimiter_end: int | None
    rise: int = 0
    fall: int = 0


def preamble_bits(count):
    return [1 - index % 2 for index in range(count)]


def value_bits(value, width):
    return [value >> (width - 1 - index) & 1 for index in range(width)]


class Line:
    def __init__(self, pattern):
        self.pattern = pattern
        self.bits = bytearray()
        self.pauses = {}
        self.cycles = []
        self.windows = []

    def cycle_of_word(self, word):
        while len(self.cycles) <= word:
            index = len(self.cycles)
            cycle = self.cycles[-1] + 1 if self.cycles else 0
            cycle += self.pauses.get(index, 0)
            shift = sum(length for start, length in self.pauses.items() if start <= index)
            while not self.pattern(cycle - shift):
                cycle += 1
            self.cycles.append(cycle)
        return self.cycles[word]

    def cycle_of_bit(self, bit):
        return self.cycle_of_word(bit // 16)

    def next_cycle(self):
        return self.cycle_of_bit(len(self.bits))

    def pause(self, bit, cycles):
        word = bit // 16
        self.pauses[word] = self.pauses.get(word, 0) + cycles
        del self.cycles[word:]

    def append(self, bits):
        self.bits.extend(bits)

    def zeros(self, count):
        self.bits.extend(bytes(count))

    def idle_until(self, cycle):
        self.zeros(-len(self.bits) % 16)
        while self.next_cycle() < cycle:
            self.zeros(16)

    def send(self, data, guard=32, preamble=40, delimiter=DELIMITER, flips=0):
        first = len(self.bits)
        self.zeros(guard)
        self.append(preamble_bits(preamble))
        self.append(value_bits(delimiter ^ flips, 24))
        end = len(self.bits) - 1
        for byte in data:
            self.append(value_bits(byte, 8))
        placement = Window(first, len(self.bits) - 1, end)
        self.windows.append(placement)
        return placement

    def empty_window(self, bits, preamble=40):
        first = len(self.bits)
        self.zeros(bits - preamble)
        self.append(preamble_bits(preamble))
        placement = Window(first, len(self.bits) - 1, None)
        self.windows.append(placement)
        return placement

    def render(self, cycles, filler):
        self.zeros(-len(self.bits) % 16)
        while self.next_cycle() < cycles:
            self.zeros(16)
        valid = [False] * cycles
        data = [0] * cycles
        for word in range(len(self.bits) // 16):
            cycle = self.cycle_of_word(word)
            if cycle >= cycles:
                break
            value = 0
            for bit in self.bits[16 * word:16 * word + 16]:
                value = value << 1 | bit
            valid[cycle] = True
            data[cycle] = value
        previous = 0
        for cycle in range(cycles):
            if valid[cycle]:
                previous = data[cycle]
            else:
                data[cycle] = filler(previous)
        window = [False] * cycles
        fall = -1
        for placement in self.windows:
            rise = max(self.cycle_of_bit(placement.first_bit), fall + 1)
            last = self.cycle_of_bit(placement.last_bit)
            fall = last + 1
            while fall < cycles and valid[fall]:
                fall += 1
            if fall >= cycles:
                raise ValueError("window runs past the stimulus")
            if placement.delimiter_end is not None and self.cycle_of_bit(placement.delimiter_end - 23) < rise:
                raise ValueError("delimiter starts before its window")
            placement.rise = rise
            placement.fall = fall
            for cycle in range(rise, fall):
                window[cycle] = True
        return data, valid, window
