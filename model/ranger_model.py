import math

TAPS = 10  # template length, 8 to 16; must match the RTL parameter
BANDS = 8
BINS = 512
PHASES = 16
COUNT_MAX = 65535
PIXEL_MODULUS = 4096
PULSE_SIGMA = 2.0  # pulse width in bins, shared by the template and the scene


# TABLES

def reciprocal_table():
    return [int(math.floor(2 ** 15 * 512 / (512 + k) + 0.5)) for k in range(BINS)]


def log_table():
    table = [0]
    for q in range(1, BINS):
        value = -4096.0 * math.log(1.0 - q / 512.0)
        table.append(min(COUNT_MAX, int(math.floor(value + 0.5))))
    return table


def pulse_shape(offset, sigma=PULSE_SIGMA):
    return math.exp(-0.5 * (offset / sigma) ** 2)


def pulse_centre(taps=TAPS):
    return (taps - 1) / 2.0 - 0.5


def template_shape(phase, taps=TAPS):
    centre = pulse_centre(taps) + phase / PHASES
    shape = [pulse_shape(t - centre) for t in range(taps)]
    mean = sum(shape) / taps
    return [x - mean for x in shape]


def template_phase(phase, taps=TAPS):
    """Zero-mean taps of the pulse delayed by phase/16 bin, as signed bytes."""
    # Every phase gets the energy of the one that reaches 127 first, so that
    # the refinement is not drawn to the phases with the larger taps.
    shapes = [template_shape(p, taps) for p in range(PHASES)]
    energy = min(sum(x * x for x in s) * (127.0 / max(abs(x) for x in s)) ** 2 for s in shapes)
    shape = shapes[phase]
    gain = math.sqrt(energy / sum(x * x for x in shape))
    exact = [x * gain for x in shape]
    rounded = [int(math.floor(x + 0.5)) for x in exact]

    # Rounding leaves a small sum, so move it onto the taps that rounded
    # furthest in the same direction to keep the template exactly zero-mean.
    excess = sum(rounded)
    order = sorted(range(taps), key=lambda t: rounded[t] - exact[t], reverse=excess > 0)
    step = -1 if excess > 0 else 1
    for t in order[:abs(excess)]:
        rounded[t] += step
    assert sum(rounded) == 0
    assert all(-128 <= x <= 127 for x in rounded)
    return rounded


def template_table(taps=TAPS):
    """256 words, tap t of phase p at 16p + t. The unused high byte holds {p, t}."""
    words = []
    for phase in range(PHASES):
        signed = template_phase(phase, taps)
        for t in range(PHASES):
            low = signed[t] & 0xFF if t < taps else 0
            words.append(((phase << 12) | (t << 8)) | low)
    return words


class Tables:
    def __init__(self, reciprocal=None, log=None, template=None):
        self.reciprocal = reciprocal if reciprocal is not None else reciprocal_table()
        self.log = log if log is not None else log_table()
        self.template = template if template is not None else template_table()


class Settings:
    def __init__(self, shots=0, scale=0, weights=None):
        self.shots = shots & 0xFFFF
        self.scale = scale & 0xF
        self.weights = [w & 0xFF for w in (weights or [0] * BANDS)]


# EVENT WORDS

def photon_word(band, time_bin, reserved=0):
    return ((reserved & 7) << 12) | ((band & 7) << 9) | (time_bin & 0x1FF)


def close_word(pixel):
    return 0x8000 | (pixel % PIXEL_MODULUS)


def marker_word(code, payload=0):
    return 0x8000 | ((code & 7) << 12) | (payload & 0xFFF)


def decode(word):
    if word & 0x8000 == 0:
        return ("photon", (word >> 9) & 7, word & 0x1FF)
    code = (word >> 12) & 7
    if code == 0:
        return ("close", word & 0xFFF)
    return ("marker", code)


# HISTOGRAMS

def empty_histogram():
    return [[0] * BINS for _ in range(BANDS)]


def accumulate(words, histogram=None):
    """Counts the photons of a word list; markers and closes are skipped."""
    if histogram is None:
        histogram = empty_histogram()
    for word in words:
        kind = decode(word)
        if kind[0] == "photon":
            _, band, time_bin = kind
            if histogram[band][time_bin] < COUNT_MAX:
                histogram[band][time_bin] += 1
    return histogram


# CLOSE RULE

def older(n, k):
    """True when pixel number n is older than k."""
    distance = (k - n) % PIXEL_MODULUS
    return 1 <= distance <= 2047


def split_pixels(lane0, lane1):
    """Applies the close rule to two word streams.

    Returns a list of ("result", pixel, histogram) and ("discard", n0, n1)
    entries in the order the block produces them. Words after the last
    complete pixel are ignored.
    """
    lanes = [list(lane0), list(lane1)]
    position = [0, 0]
    events = []

    def next_pixel(lane):
        words = []
        while position[lane] < len(lanes[lane]):
            word = lanes[lane][position[lane]]
            position[lane] += 1
            kind = decode(word)
            if kind[0] == "close":
                return words, kind[1]
            words.append(word)
        return None, None

    while True:
        words0, number0 = next_pixel(0)
        words1, number1 = next_pixel(1)
        if words0 is None or words1 is None:
            return events
        if number0 == number1:
            histogram = accumulate(words0)
            accumulate(words1, histogram)
            events.append(("result", number0, histogram))
            continue
        events.append(("discard", number0, number1))

        # drop the older lane through its first close not older than the other's
        if older(number0, number1):
            dropping, target = 0, number1
        else:
            dropping, target = 1, number0
        while True:
            words, number = next_pixel(dropping)
            if words is None:
                return events
            if not older(number, target):
                break


# PROCESSING

def lead(x):
    return x.bit_length() - 1


def signed_byte(word):
    low = word & 0xFF
    return low - 256 if low & 0x80 else low


def pile_up(histogram, shots, tables, used=None):
    corrected = empty_histogram()
    for band in range(BANDS):
        below = 0
        for i in range(BINS):
            count = histogram[band][i]
            remaining = shots - below
            if remaining < 1:
                remaining = 1
            p = lead(remaining)
            mantissa = (remaining << (15 - p)) & 0xFFFF
            index = (mantissa >> 6) & 0x1FF
            q = min(511, (count * tables.reciprocal[index]) >> (6 + p))
            corrected[band][i] = tables.log[q]
            if used is not None:
                used.add(("log", q))
                if count:
                    used.add(("reciprocal", index))
            below += count
    return corrected


def weighted_sum(corrected, settings):
    total = []
    for i in range(BINS):
        acc = sum(settings.weights[b] * corrected[b][i] for b in range(BANDS))
        total.append(min(COUNT_MAX, acc >> settings.scale))
    return total


def phase_taps(tables, phase, taps=TAPS):
    return [signed_byte(tables.template[PHASES * phase + t]) for t in range(taps)]


def correlate(taps, series, start):
    acc = 0
    for t, tap in enumerate(taps):
        index = start + t
        if index < BINS:
            acc += tap * series[index]
    return acc


def reflectance(corrected, taps, peak, tables, used=None):
    energy = sum(tap * tap for tap in taps)
    values = []
    for band in range(BANDS):
        numerator = correlate(taps, corrected[band], peak)
        if energy == 0 or numerator <= 0:
            values.append(0)
            continue
        e = lead(energy)
        if e <= 15:
            mantissa = (energy << (15 - e)) & 0xFFFF
        else:
            mantissa = (energy >> (e - 15)) & 0xFFFF
        index = (mantissa >> 6) & 0x1FF
        values.append(min(4095, (numerator * tables.reciprocal[index]) >> (13 + e)))
        if used is not None:
            used.add(("reciprocal", index))
    return values


class Result:
    def __init__(self, pixel, depth, strength, reflectances, peak_bin, phase, peak_value):
        self.pixel = pixel
        self.depth = depth
        self.strength = strength
        self.reflectances = reflectances
        self.peak_bin = peak_bin
        self.phase = phase
        self.peak_value = peak_value

    def beat(self):
        return result_beat(self.pixel, self.depth, self.strength, self.reflectances)


def process(histogram, pixel, settings, tables, taps=TAPS, used=None):
    """Result of one pixel. Table words that affect it are added to used."""
    corrected = pile_up(histogram, settings.shots, tables, used)
    series = weighted_sum(corrected, settings)

    phase0 = phase_taps(tables, 0, taps)
    best_bin, best_value = 0, None
    for k in range(BINS):
        value = correlate(phase0, series, k)
        if best_value is None or value > best_value:
            best_bin, best_value = k, value

    best_phase, best_refined = 0, None
    for phase in range(PHASES):
        value = correlate(phase_taps(tables, phase, taps), series, best_bin)
        if best_refined is None or value > best_refined:
            best_phase, best_refined = phase, value

    depth = PHASES * best_bin + best_phase
    strength = best_refined.bit_length() if best_refined > 0 else 0
    refined_taps = phase_taps(tables, best_phase, taps)
    values = reflectance(corrected, refined_taps, best_bin, tables, used)
    return Result(pixel, depth, strength, values, best_bin, best_phase, best_refined)


def result_beat(pixel, depth, strength, reflectances):
    beat = (1 << 127) | ((pixel & 0xFFF) << 114) | ((depth & 0x1FFF) << 101) | ((strength & 0x1F) << 96)
    for band, value in enumerate(reflectances):
        beat |= (value & 0xFFF) << (12 * band)
    return beat


def expected_results(lane0, lane1, settings, tables, taps=TAPS, used=None):
    """Beats and discard count for two streams under one set of settings."""
    beats = []
    discards = 0
    for event in split_pixels(lane0, lane1):
        if event[0] == "result":
            beats.append(process(event[2], event[1], settings, tables, taps, used).beat())
        else:
            discards += 1
    return beats, discards
