from dataclasses import dataclass, field, fields

MASK32 = 0xFFFF_FFFF
QUADRANTS = 4
REGIONS_PER_QUADRANT = 4
REGIONS = QUADRANTS * REGIONS_PER_QUADRANT
STAGE_DEPTH = 8
CROSSING_MODULO = 1 << 12
RATE_FULL = 1 << 16
CONTEXTS = 6
LATENCY_MIN = 8
LATENCY_MAX = 128 - 8 - 8 * CONTEXTS
WINDOW_MAX = 4
FRAME_WORDS_MAX = 1 + QUADRANTS * (1 + REGIONS_PER_QUADRANT * STAGE_DEPTH) + 1


# stimulus hash

def mix(x):
    x &= MASK32
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def h(seed, a, b):
    inner = mix((seed ^ (a * 0x9E37_79B1)) & MASK32)
    return mix(inner ^ ((b * 0x85EB_CA77) & MASK32))


def crossing(t):
    return (t - 1) // 4


# region numbering

def global_region(quadrant, local):
    # quadrants 2 and 3 are placed mirrored, so their local region 0 is the highest column
    if quadrant < 2:
        return REGIONS_PER_QUADRANT * quadrant + local
    return REGIONS_PER_QUADRANT * quadrant + REGIONS_PER_QUADRANT - 1 - local


# word formats

def stream_hit(matrix_word, offset):
    row = (matrix_word >> 23) & 0x1FF
    return (offset << 30) | (row << 21) | (matrix_word & 0x1F_FFFF)


def header_word(number, crossing_id, present_mask):
    return ((number & 0xFFF) << 20) | ((crossing_id & 0xFFF) << 8) | (present_mask << 4)


def section_word(quadrant, tag, count, truncated=0, buffer_overflow=0, context_overflow=0):
    return ((quadrant << 30) | ((tag & 0xFF) << 22) | (count << 16)
            | (truncated << 10) | (buffer_overflow << 9) | (context_overflow << 8))


def trailer_word(word_count, lost, truncated_mask, number):
    return (word_count << 24) | (min(lost, 255) << 16) | (truncated_mask << 12) | (number & 0xFFF)


# matching

@dataclass(frozen=True)
class Settings:
    latency: int
    window: int
    link_enable: int = 0xF
    quad_isolate: int = 0
    live_since: tuple = (0, 0, 0, 0)

    def __post_init__(self):
        if not LATENCY_MIN <= self.latency <= LATENCY_MAX:
            raise ValueError(f"latency {self.latency} outside {LATENCY_MIN}..{LATENCY_MAX}")
        if not 1 <= self.window <= WINDOW_MAX:
            raise ValueError(f"window {self.window} outside 1..{WINDOW_MAX}")
        if not 1 <= self.link_enable <= 0xF:
            raise ValueError("link enable must name at least one link")

    def present(self, quadrant, trigger_crossing):
        if (self.quad_isolate >> quadrant) & 1:
            return False
        return trigger_crossing - self.latency > 1 + self.live_since[quadrant]


@dataclass(frozen=True)
class Hit:
    region: int
    crossing: int
    word: int


@dataclass
class Frame:
    number: int
    trigger_crossing: int
    words: list = field(default_factory=list)
    hits: int = 0


def quadrant_section(quadrant, tag, hits_by_region, window_start, window):
    hit_words = []
    context_overflow = 0
    for local in range(REGIONS_PER_QUADRANT):
        matching = [hit for hit in hits_by_region[global_region(quadrant, local)]
                    if window_start <= hit.crossing < window_start + window]
        if len(matching) > STAGE_DEPTH:
            context_overflow = 1
        for hit in matching[:STAGE_DEPTH]:
            hit_words.append(stream_hit(hit.word, hit.crossing - window_start))
    header = section_word(quadrant, tag, len(hit_words), context_overflow=context_overflow)
    return [header] + hit_words


def build_frames(settings, hits, trigger_crossings):
    hits_by_region = [[] for _ in range(REGIONS)]
    for hit in hits:
        hits_by_region[hit.region].append(hit)

    frames = []
    for number, trigger in enumerate(trigger_crossings):
        window_start = trigger - settings.latency
        if trigger >= CROSSING_MODULO or window_start < 0:
            raise ValueError(f"trigger crossing {trigger} outside the unwrapped range")

        present_mask = 0
        sections = []
        for quadrant in range(QUADRANTS):
            if settings.present(quadrant, trigger):
                present_mask |= 1 << quadrant
                sections += quadrant_section(quadrant, number, hits_by_region,
                                             window_start, settings.window)

        frame = Frame(number, trigger)
        frame.words = [header_word(number, trigger, present_mask)] + sections
        frame.words.append(trailer_word(len(frame.words) + 1, 0, 0, number))
        frame.hits = len(sections) - bin(present_mask).count("1")
        frames.append(frame)
    return frames


# generated stimulus

@dataclass(frozen=True)
class Case:
    seed: int
    rate16: int
    hit_start: int
    hit_end: int
    trig_mode: int
    trig_start: int
    trig_end: int
    period: int
    n_triggers: int
    latency: int
    window: int
    link_enable: int
    quad_isolate: int
    cycles: int
    # second periodic train after the first; none when its count is 0
    trig2_start: int = 0
    trig2_period: int = 0
    trig2_count: int = 0

    def words(self):
        return [getattr(self, item.name) & MASK32 for item in fields(self)]

    def settings(self):
        return Settings(self.latency, self.window, self.link_enable, self.quad_isolate)


def hit_word(case, region, t):
    if not case.hit_start <= t < case.hit_end or (t - case.hit_start) % 2:
        return None
    if (h(case.seed, region, t) & 0xFFFF) >= case.rate16:
        return None
    word = h(case.seed ^ 0xA5A5_A5A5, region, t)
    return (word & ~(0xF << 19) & MASK32) | (region << 19)


def case_hits(case):
    accepted = []
    for t in range(max(case.hit_start, 1), min(case.hit_end, case.cycles)):
        for region in range(REGIONS):
            # an isolated quadrant holds mx_ready low and accepts none of its hits
            if (case.quad_isolate >> (region // REGIONS_PER_QUADRANT)) & 1:
                continue
            word = hit_word(case, region, t)
            if word is not None:
                accepted.append(Hit(region, crossing(t), word))
    return accepted


def trigger_cycles(case):
    requests = []
    if case.trig_mode == 0:
        t = case.trig_start
        while len(requests) < case.n_triggers and t < case.cycles:
            requests.append(t)
            t += case.period
    else:
        for t in range(case.trig_start, min(case.trig_end, case.cycles)):
            if h(case.seed ^ 0x5A5A_5A5A, 99, t) % case.period == 0:
                requests.append(t)
    for index in range(case.trig2_count):
        requests.append(case.trig2_start + index * case.trig2_period)

    # the first request in a crossing is taken and later ones in it are ignored
    taken = []
    for t in sorted(requests):
        if t < 1 or t >= case.cycles:
            continue
        if taken and crossing(taken[-1]) == crossing(t):
            continue
        taken.append(t)
    return taken


def case_frames(case):
    triggers = [crossing(t) for t in trigger_cycles(case)]
    return build_frames(case.settings(), case_hits(case), triggers)


# link test pattern

PATTERN_SEED = 0x7F


def pattern_bits(state, count):
    """Next count bits of PRBS-7 (x^7 + x^6 + 1) after the seven in state, oldest in bit 6."""
    bits = [(state >> (6 - k)) & 1 for k in range(7)]
    for _ in range(count):
        bits.append(bits[-6] ^ bits[-7])
    return bits[7:]


def pattern_words(count, state=PATTERN_SEED):
    """Link words of the test pattern from a generator state, first bit in bit 15 of each."""
    words = []
    for _ in range(count):
        bits = pattern_bits(state, 16)
        words.append(sum(bit << (15 - index) for index, bit in enumerate(bits)))
        state = words[-1] & 0x7F
    return words, state
