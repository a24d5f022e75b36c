from dataclasses import dataclass

RATE_STEP = 7776
RATE_WRAP = 11750
BOUND_NUMERATOR = 6617
BOUND_DENOMINATOR = 10000
DELIMITER = 0xAB5983
FRAME_WORDS = 9720
FRAME_BYTES = 2 * FRAME_WORDS
WINDOW_LEAD = 96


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


@dataclass
class Phase:
    first_word: int
    pulse_word: int
    index: int

    def locate(self, word):
        frames, offset = divmod(word - self.pulse_word, FRAME_WORDS)
        return self.index + frames, offset


class Line:
    def __init__(self, pattern):
        self.pattern = pattern
        self.bits = bytearray()
        self.pauses = {}
        self.cycles = []
        self.windows = []
        # PHY pulses and the map source's frame clock
        self.wire = []
        self.source = []
        self.glitches = {}
        self.strays = {}
        self.skips = set()

    # frame timing

    def frames(self, word, index):
        self.wire = [Phase(0, word, index)]
        self.source = [Phase(0, word, index)]

    def move(self, word, index):
        # the source follows once the block has seen the new frame twice
        self.wire.append(Phase(word, word, index))
        self.source.append(Phase(word + FRAME_WORDS, word + FRAME_WORDS, index + 1))

    def glitch(self, word, number):
        self.glitches[word] = number

    def skip(self, word):
        self.skips.add(word)

    def stray(self, cycle, number):
        # pulse without a valid word
        word = self.word_of_cycle(cycle)
        while self.cycle_of_word(word) == cycle:
            cycle += 1
            word += 1
        self.strays[cycle] = number

    @staticmethod
    def _phase(phases, word):
        chosen = phases[0]
        for phase in phases:
            if phase.first_word <= word:
                chosen = phase
        return chosen

    def frame_of_word(self, word):
        return self._phase(self.source, word).locate(word)

    def frame_start(self, index):
        for number, phase in enumerate(self.source):
            word = phase.pulse_word + (index - phase.index) * FRAME_WORDS
            end = self.source[number + 1].first_word if number + 1 < len(self.source) else None
            if word >= phase.first_word and (end is None or word < end):
                return 16 * word
        raise ValueError("frame %d has no start" % index)

    def position(self, bit):
        index, offset = self.frame_of_word(bit // 16)
        byte = 2 * offset + bit % 16 // 8
        return index, byte

    def pulse_words(self, last_word):
        pulses = {}
        for number, phase in enumerate(self.wire):
            end = self.wire[number + 1].first_word if number + 1 < len(self.wire) else last_word + 1
            first = phase.pulse_word + -(-(phase.first_word - phase.pulse_word) // FRAME_WORDS) * FRAME_WORDS
            for word in range(max(first, phase.pulse_word), min(end, last_word + 1), FRAME_WORDS):
                if word not in self.skips:
                    pulses[word] = phase.locate(word)[0] % 16
        for word, number in self.glitches.items():
            if word <= last_word:
                pulses[word] = number
        return pulses

    def word_of_cycle(self, cycle):
        word = 0
        while self.cycle_of_word(word) < cycle:
            word += 1
        return word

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

    def send(self, data, guard=32, preamble=40, delimiter=DELIMITER, flips=0, lead=WINDOW_LEAD):
        first = len(self.bits)
        self.zeros(guard)
        self.append(preamble_bits(preamble))
        self.append(value_bits(delimiter ^ flips, 24))
        end = len(self.bits) - 1
        for byte in data:
            self.append(value_bits(byte, 8))
        # window 96 bits ahead of the delimiter's end
        placement = Window(max(first, end + 1 - lead), len(self.bits) - 1, end)
        self.windows.append(placement)
        return placement

    def empty_window(self, bits, preamble=40):
        first = len(self.bits)
        self.zeros(bits - preamble)
        self.append(preamble_bits(preamble))
        placement = Window(first, len(self.bits) - 1, None)
        self.windows.append(placement)
        return placement

    def render(self, cycles, filler, numbers):
        self.zeros(-len(self.bits) % 16)
        while self.next_cycle() < cycles:
            self.zeros(16)
        valid = [False] * cycles
        data = [0] * cycles
        pulse = [False] * cycles
        number = [numbers() for _ in range(cycles)]
        frame_index = [0] * cycles
        pulses = self.pulse_words(len(self.bits) // 16)
        for word in range(len(self.bits) // 16):
            cycle = self.cycle_of_word(word)
            if cycle >= cycles:
                break
            value = 0
            for bit in self.bits[16 * word:16 * word + 16]:
                value = value << 1 | bit
            valid[cycle] = True
            data[cycle] = value
            if word in pulses:
                pulse[cycle] = True
                number[cycle] = pulses[word]
            frame_index[cycle] = self.frame_of_word(word)[0]
        for cycle in range(1, cycles):
            if not valid[cycle]:
                frame_index[cycle] = frame_index[cycle - 1]
        for cycle, value in self.strays.items():
            if cycle < cycles:
                if valid[cycle]:
                    raise ValueError("stray pulse at %d meets a valid word" % cycle)
                pulse[cycle] = True
                number[cycle] = value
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
        return data, valid, window, pulse, number, frame_index
