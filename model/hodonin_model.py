from dataclasses import dataclass, field

STRIPS = 32
SAMPLE_BITS = 10
SAMPLE_MAX = (1 << SAMPLE_BITS) - 1
BIN_COUNT = 1024
PHASES = 8
WINDOW_MIN = 4
WINDOW_MAX = 32
LATENCY_MAX = 750
LANE_COUNTS = (16, 32)
WORD_MASK = (1 << 64) - 1
STRIP_MASK = (1 << STRIPS) - 1


@dataclass(frozen=True)
class Config:
    latency: int = 100
    window: int = 32
    pedestal: tuple = (0,) * STRIPS
    threshold: tuple = (SAMPLE_MAX,) * STRIPS

    def __post_init__(self):
        if not WINDOW_MIN <= self.window <= WINDOW_MAX:
            raise ValueError(f"window {self.window} outside {WINDOW_MIN} to {WINDOW_MAX}")
        if not self.window + 2 <= self.latency <= LATENCY_MAX:
            raise ValueError(f"latency {self.latency} outside {self.window + 2} to {LATENCY_MAX}")
        for name in ("pedestal", "threshold"):
            values = tuple(getattr(self, name))
            if len(values) != STRIPS or not all(0 <= value <= SAMPLE_MAX for value in values):
                raise ValueError(f"{name} needs {STRIPS} values of 0 to {SAMPLE_MAX}")
            object.__setattr__(self, name, values)


@dataclass(frozen=True)
class Trigger:
    bin: int
    phase: int

    @property
    def edge(self):
        return self.bin * PHASES + self.phase

    @property
    def code(self):
        return self.bin << 3 | self.phase

    @classmethod
    def from_code(cls, code):
        return cls(code >> 3, code & 7)


@dataclass(frozen=True)
class PeakRecord:
    amplitude: int
    time: int
    charge: int

    @property
    def bits(self):
        return self.charge << 15 | self.time << 10 | self.amplitude


@dataclass
class Event:
    number: int
    trigger: Trigger
    window_start: int
    kept: int
    records: list
    unwritten: bool
    overwrite: bool
    words: list = field(default_factory=list)

    @property
    def flagged(self):
        return self.unwritten or self.overwrite

    @property
    def kept_strips(self):
        return [strip for strip in range(STRIPS) if self.kept >> strip & 1]


# peak finding

def corrected(sample, pedestal):
    return sample - pedestal if sample > pedestal else 0


def find_peak(samples, pedestal):
    values = [corrected(sample, pedestal) for sample in samples]
    amplitude = max(values)
    return PeakRecord(amplitude, values.index(amplitude), sum(values))


def crosses(samples, pedestal, threshold):
    return any(corrected(sample, pedestal) > threshold for sample in samples)


def kept_mask(crossing):
    return (crossing | crossing << 1 | crossing >> 1) & STRIP_MASK


# packing

def header_word(number, trigger, window, latency, lanes, overwrite=False, unwritten=False):
    return ((number & 0xFFFF) << 48
            | (trigger.bin % BIN_COUNT) << 38
            | trigger.phase << 35
            | window << 29
            | latency << 19
            | lanes << 13
            | int(overwrite) << 12
            | int(unwritten) << 11)


def summary_word(kept, records):
    first = records[0].bits if records else 0
    return first << 32 | kept


def peak_words(records):
    later = [record.bits for record in records[1:]]
    words = []
    for index in range(0, len(later), 2):
        pair = later[index:index + 2] + [0]
        words.append(pair[0] << 32 | pair[1])
    return words


def sample_words(bins, kept):
    strips = [strip for strip in range(STRIPS) if kept >> strip & 1]
    stream = 0
    length = 0
    for samples in bins:
        for strip in strips:
            stream = stream << SAMPLE_BITS | samples[strip]
            length += SAMPLE_BITS
    count = -(-length // 64)
    stream <<= count * 64 - length
    return [stream >> (64 * (count - 1 - index)) & WORD_MASK for index in range(count)]


def event_words(header, kept, records, bins):
    words = [header, summary_word(kept, records)] + peak_words(records)
    if kept:
        words += sample_words(bins, kept)
    return words


def event_length(kept_count, window):
    if kept_count == 0:
        return 2
    return 2 + -(-(kept_count - 1) // 2) + -(-SAMPLE_BITS * kept_count * window // 64)


# events

def window_bins(samples, start, window):
    # bins before bin 0 were never written, so they read as zeros here and the
    # event carries the unwritten flag
    if start + window > len(samples):
        raise ValueError(f"window ending at bin {start + window - 1} lies past the samples")
    return [samples[index] if index >= 0 else (0,) * STRIPS
            for index in range(start, start + window)]


def build_event(config, samples, number, trigger, lanes=32):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"lanes must be one of {LANE_COUNTS}")
    start = trigger.bin - config.latency
    bins = window_bins(samples, start, config.window)
    columns = list(zip(*bins))

    crossing = 0
    for strip in range(STRIPS):
        if crosses(columns[strip], config.pedestal[strip], config.threshold[strip]):
            crossing |= 1 << strip
    kept = kept_mask(crossing)
    records = [find_peak(columns[strip], config.pedestal[strip])
               for strip in range(STRIPS) if kept >> strip & 1]

    # overwrite stays clear because the model has no timing. A legal latency
    # leaves 64 bins before the flag age, which sparse triggers never use up.
    unwritten = start < 0
    overwrite = False

    header = header_word(number, trigger, config.window, config.latency, lanes,
                         overwrite, unwritten)
    words = event_words(header, kept, records, bins)
    return Event(number & 0xFFFF, trigger, start, kept, records, unwritten, overwrite, words)


def check_triggers(triggers):
    for earlier, later in zip(triggers, triggers[1:]):
        if later.edge - earlier.edge < 2:
            raise ValueError(f"trigger at bin {later.bin} phase {later.phase} "
                             "is less than two edges after the one before")
    for trigger in triggers:
        if trigger.bin < 0 or not 0 <= trigger.phase < PHASES:
            raise ValueError(f"bad trigger stamp {trigger}")


def run(config, samples, triggers, lanes=32):
    check_triggers(triggers)
    return [build_event(config, samples, number, trigger, lanes)
            for number, trigger in enumerate(triggers)]


# case files

def bin_to_hex(samples):
    if len(samples) != STRIPS:
        raise ValueError(f"a bin holds {STRIPS} samples")
    value = 0
    for sample in reversed(samples):
        if not 0 <= sample <= SAMPLE_MAX:
            raise ValueError(f"sample {sample} out of range")
        value = value << SAMPLE_BITS | sample
    return f"{value:080x}"


def hex_to_bin(text):
    value = int(text, 16)
    return tuple(value >> (SAMPLE_BITS * strip) & SAMPLE_MAX for strip in range(STRIPS))


def read_hex(path):
    values = []
    with open(path) as lines:
        for line in lines:
            text = line.split("//")[0].strip()
            if text:
                values.append(text)
    return values
