# Kankan-FRL reference model

import bisect

# Set latency and buffer delays
L = 222
LANE_LATENCY = 220
DEC_LATENCY = 192
D_A = 185
D_B = 208
SPLICE_DEADLINE = 21
TOP_LOOP = 8

# Drop characters in the cycle the core reset rises and the next one
RESET_SYNC_CYCLES = 2

# Parse a column this long after its last character enters, give or take the spread
PARSE_DELAY = DEC_LATENCY + 4
PARSE_SPREAD = 4

# Size the error table and bound the life of an entry after its codeword's last character
# An entry allocated again within its holder's life leaves that holder's outcome free.
TABLE_ENTRIES = 8
ENTRY_LIFE = D_B + 16

# Bound the codeword spans decoded in time and late
SPAN_IN_TIME = 159
SPAN_LATE = 175

# Time splice decisions from the top's rx pins
# A decision is on spl_* DECISION_LOOP cycles after the last character of its column is
# on the top's pins, and read B takes a character READ_B cycles after it is on those pins,
# using decisions that were on spl_* by the cycle before.
DECISION_LOOP = 1 + DEC_LATENCY + TOP_LOOP
READ_B = 1 + DEC_LATENCY + SPLICE_DEADLINE + 1
SPLICE_QUEUE = 32
STALE_WINDOW = 7
STALE_DROPS = 2

# Allow the first columns after a lock up to two more cycles through the link
LOCK_EXTRA = 2
LOCK_COLUMNS = 16

# Discard from a deskew FIFO that holds this many characters
DESKEW_FULL = 7

# Bound the audio replacement timing around the header's parser cycle h
REPLACE_BEFORE = 20
REPLACE_NEVER = 2
REPLACE_WORDS = 4

# Give the link this long after a line's last unit inside the window to drop left-over words
OSD_LEFTOVER_CYCLES = 24

# Define control codes and scrambler seeds
SR = 0x3C5A
SSB = 0xC3A5
GAP = 0x55AA
CONTROL_NAMES = {SR: "SR", SSB: "SSB", GAP: "GAP"}
SEEDS = [0xFFFF, 0xC3A5, 0x5A3C, 0x1234]

# Number the packet types
TYPE_GAP = 0
TYPE_VIDEO = 1
TYPE_DSC = 2
TYPE_AUDIO = 3
TYPE_METADATA = 4

# Number the sideband packet types
SB_CONFIG_WRITE = 1
SB_CONFIG_READ = 2
SB_REPLACE = 3
SB_OSD = 4
SB_RESTART = 8
SB_CREDIT = 9
SB_READ_DATA = 10
SB_COPY = 11
SB_FRAME = 12

# Size the queues
QUEUE_SIZES = {"config": 8, "repl0": 16, "repl1": 16, "osd0": 8, "osd1": 8}
COPY_BUFFER_WORDS = 16
SB_FIFO_WORDS = 8

# Define the RS(198,188) code
RS_N = 198
RS_K = 188
RS_PARITY = 10
RS_T = 5
FIELD_POLY = 0x11D


class ModelError(Exception):
    pass


class RunTooShort(ModelError):
    pass


def popcount(value):
    return bin(value).count("1")


# Build GF(2^8) tables
EXP = [0] * 512
LOG = [0] * 256
_x = 1
for _i in range(255):
    EXP[_i] = _x
    LOG[_x] = _i
    _x <<= 1
    if _x & 0x100:
        _x ^= FIELD_POLY
for _i in range(255, 512):
    EXP[_i] = EXP[_i - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_pow(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % 255]


def poly_eval(coefficients, x):
    # Evaluate a polynomial given lowest power first
    result = 0
    for c in reversed(coefficients):
        result = gf_mul(result, x) ^ c
    return result


def _make_generator():
    g = [1]
    for j in range(RS_PARITY):
        root = EXP[j]
        product = [0] * (len(g) + 1)
        for i, c in enumerate(g):
            product[i + 1] ^= c
            product[i] ^= gf_mul(c, root)
        g = product
    return g


GENERATOR = _make_generator()


def rs_parity(message):
    # Divide m(x) x^10 by g(x), symbols in send order
    if len(message) != RS_K:
        raise ModelError("message must hold 188 symbols")
    register = [0] * RS_PARITY
    for symbol in message:
        feedback = symbol ^ register[RS_PARITY - 1]
        for i in range(RS_PARITY - 1, 0, -1):
            register[i] = register[i - 1] ^ gf_mul(feedback, GENERATOR[i])
        register[0] = gf_mul(feedback, GENERATOR[0])
    return [register[i] for i in range(RS_PARITY - 1, -1, -1)]


def rs_encode(message):
    return list(message) + rs_parity(message)


def rs_syndromes(word):
    syndromes = []
    for j in range(RS_PARITY):
        alpha = EXP[j]
        s = 0
        for symbol in word:
            s = gf_mul(s, alpha) ^ symbol
        syndromes.append(s)
    return syndromes


def berlekamp_massey(syndromes):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last_discrepancy = 1
    for n in range(len(syndromes)):
        discrepancy = syndromes[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], syndromes[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, last_discrepancy)
        update = list(locator) + [0] * max(0, len(previous) + shift - len(locator))
        for i, c in enumerate(previous):
            update[i + shift] ^= gf_mul(scale, c)
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = update
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


class DecodeResult:
    __slots__ = ("verdict", "word", "errors", "length", "degree", "roots")

    def __init__(self, verdict, word, errors=0, length=0, degree=0, roots=0):
        self.verdict = verdict
        self.word = word
        self.errors = errors
        self.length = length
        self.degree = degree
        self.roots = roots


def rs_decode(word):
    # Decode one codeword: clean, corrected or uncorrectable
    syndromes = rs_syndromes(word)
    if not any(syndromes):
        return DecodeResult("clean", list(word))
    locator, length = berlekamp_massey(syndromes)
    degree = len(locator) - 1
    if degree > RS_T:
        return DecodeResult("uncorrectable", list(word), length=length, degree=degree)

    # Search the 198 positions for roots
    roots = []
    for position in range(RS_N):
        if poly_eval(locator, EXP[(255 - position) % 255]) == 0:
            roots.append(position)
    if len(roots) != degree:
        return DecodeResult("uncorrectable", list(word), length=length, degree=degree,
                            roots=len(roots))

    # Compute error values (Forney, first root alpha^0)
    evaluator = [0] * RS_PARITY
    for i, s in enumerate(syndromes):
        for j, c in enumerate(locator):
            if i + j < RS_PARITY:
                evaluator[i + j] ^= gf_mul(s, c)
    derivative = [locator[k] if k % 2 == 1 else 0 for k in range(1, len(locator))]
    corrected = list(word)
    for position in roots:
        inverse = EXP[(255 - position) % 255]
        denominator = poly_eval(derivative, inverse)
        if denominator == 0:
            return DecodeResult("uncorrectable", list(word), length=length, degree=degree,
                                roots=len(roots))
        value = gf_mul(EXP[position], gf_div(poly_eval(evaluator, inverse), denominator))
        corrected[RS_N - 1 - position] ^= value
    if any(rs_syndromes(corrected)):
        raise ModelError("correction left a nonzero syndrome")
    return DecodeResult("corrected", corrected, errors=degree, length=length, degree=degree,
                        roots=len(roots))


# Decode and encode the 16b18b line code
def decode_character(char):
    header = (char >> 16) & 3
    bits = char & 0xFFFF
    if header == 1:
        return "data", bits
    if header == 2:
        return "data", bits ^ 0xFFFF
    code = bits if header == 0 else bits ^ 0xFFFF
    if code in CONTROL_NAMES:
        return "control", code
    return "violation", bits


class LineEncoder:
    def __init__(self):
        self.disparity = 0

    def _account(self, char):
        self.disparity += popcount(char) - 9
        self.disparity = max(-31, min(31, self.disparity))
        return char

    def data(self, body):
        ones = popcount(body)
        if self.disparity > 0:
            plain = ones <= 8
        else:
            plain = ones >= 8
        if plain:
            char = (1 << 16) | body
        else:
            char = (2 << 16) | (body ^ 0xFFFF)
        return self._account(char)

    def control(self, code):
        if self.disparity > 0:
            char = code
        else:
            char = (3 << 16) | (code ^ 0xFFFF)
        return self._account(char)

    def raw(self, char):
        return self._account(char)


# Generate the scrambler keystream
_KEYSTREAMS = {}


def keystream(seed, count):
    # Return the first count keystream words after a load with seed
    words = _KEYSTREAMS.get(seed)
    if words is None or len(words) < count:
        bits = [(seed >> (15 - i)) & 1 for i in range(16)]
        words = []
        total = max(count, 4096)
        sequence = bits
        for m in range(total):
            base = 16 * m
            while len(sequence) < base + 32:
                n = len(sequence) - 16
                sequence.append(sequence[n + 5] ^ sequence[n + 4] ^ sequence[n + 3] ^ sequence[n])
            word = 0
            for b in sequence[base:base + 16]:
                word = (word << 1) | b
            words.append(word)
        _KEYSTREAMS[seed] = words
    return words


def keystream_word(seed, index):
    words = _KEYSTREAMS.get(seed)
    if words is None or len(words) <= index:
        words = keystream(seed, max(2 * index + 1, 4096))
    return words[index]


# Keep cases independent of sideband timing by these margins
MARGIN_QUEUE = 200
MARGIN_CONFIG = 100
MARGIN_READ = 50
MARGIN_RESET = 300

# Bound sideband timing in core cycles
SB_PERIOD = 2.5 / 0.943
SB_OFFER_GAP_PESS = 3.0
SB_ARRIVAL_PESS = 33.0
SB_ARRIVAL_OPT = 3.0
CREDIT_RETURN_PESS = 60.0
CREDIT_RETURN_OPT = 3.0
RESTART_PESS = 80.0
RESTART_OPT = 5.0
CONFIG_SERVICE_PESS = 10.0
CONFIG_SERVICE_OPT = 1.0

# Map counter addresses
LANE_COUNTERS = {"violation": 0, "framing": 1, "corrected": 2, "uncorrectable": 3,
                 "late": 4, "stale": 5, "missing": 6}
LINK_COUNTERS = {"unlock": 0, "osd_late": 1, "repl_dropped": 2, "repl_used": 3,
                 "copy_lost": 4, "frames": 5}
SB_BAD_ADDRESS = 0x3F0
LINK_BASES = [0x100, 0x200]
LINK_REGISTER_MASKS = {0x00: 0x7, 0x01: 0x3FFF | (0x3FFF << 16), 0x02: 0xFFF | (0xFFF << 16),
                       0x03: 0xF}
for _i in range(16):
    LINK_REGISTER_MASKS[0x10 + _i] = (1 << 36) - 1


def lane_counter(lane, name):
    return 0x300 + 8 * lane + LANE_COUNTERS[name]


def link_counter(link, name):
    return 0x380 + 8 * link + LINK_COUNTERS[name]


def counter_addresses():
    addresses = set()
    for lane in range(8):
        for name in LANE_COUNTERS:
            addresses.add(lane_counter(lane, name))
    for link in range(2):
        for name in LINK_COUNTERS:
            addresses.add(link_counter(link, name))
    addresses.add(SB_BAD_ADDRESS)
    return addresses


COUNTER_ADDRESSES = counter_addresses()


class Character:
    __slots__ = ("lane", "cycle", "slot", "raw", "kind", "code", "body", "role", "codeword",
                 "index", "key", "payload", "corrected", "splice", "tag", "column_cycle",
                 "after_lock")

    def __init__(self, lane, cycle, slot, raw):
        self.lane = lane
        self.cycle = cycle
        self.slot = slot
        self.raw = raw
        self.kind = None
        self.code = None
        self.body = None
        self.role = None
        self.codeword = None
        self.index = None
        self.key = None
        self.payload = None
        self.corrected = None
        self.splice = None
        self.tag = None
        self.column_cycle = None
        self.after_lock = False


class Codeword:
    __slots__ = ("lane", "chars", "verdict", "bad", "result", "final", "number", "free")

    def __init__(self, lane, number=0):
        self.lane = lane
        self.chars = []
        self.verdict = "open"
        self.bad = False
        self.result = None
        self.final = None
        self.number = number
        self.free = False


class LaneFront:
    # Decode, frame, descramble and correct one lane's characters
    def __init__(self, lane, events, allow_span=False):
        self.lane = lane
        self.seed = SEEDS[lane % 4]
        self.events = events
        self.allow_span = allow_span
        self.chars = []
        self.codewords = []
        self.current = None
        self.clear()

    def clear(self):
        if self.current is not None and self.current.verdict == "open":
            self.current.verdict = "aborted"
        self.framed = False
        self.key_index = 0
        self.count = 0
        self.current = None
        self.tag = 0
        self.number = 0
        self.holders = [None] * TABLE_ENTRIES

    def event(self, name, low, high):
        self.events.append((lane_counter(self.lane, name), low, high))

    def take(self, cycle, slot, raw):
        char = Character(self.lane, cycle, slot, raw)
        self.chars.append(char)
        kind, value = decode_character(raw)
        char.kind = kind

        # Count code violations
        if kind == "violation":
            self.event("violation", cycle, cycle + 6)

        # Handle control characters
        if kind == "control":
            char.role = "control"
            char.code = value
            if self.framed and 0 < self.count < 99:
                self.current.verdict = "framing"
                self.current.bad = True
                self.event("framing", cycle, cycle + 10)
                self.framed = False
                self.current = None
                self.count = 0
            if value == SR:
                self.framed = True
                self.key_index = 0
                self.count = 0
            return

        # Tag and descramble data characters
        char.body = value
        char.tag = self.tag
        self.tag = (self.tag + 1) % 16
        if not self.framed:
            char.role = "unframed"
            return
        if self.count == 0:
            self.allocate(cycle)
        char.key = keystream_word(self.seed, self.key_index)
        self.key_index += 1
        char.payload = value ^ char.key
        char.role = "payload" if self.count < 94 else "parity"
        char.codeword = self.current
        char.index = self.count
        self.current.chars.append(char)
        self.count += 1
        if self.count == 99:
            self.finish(self.current)
            self.current = None
            self.count = 0

    def allocate(self, cycle):
        # Take the next error table entry, and free the outcome of a holder still in its life
        entry = self.number % TABLE_ENTRIES
        holder = self.holders[entry]
        if holder is not None and cycle - holder.chars[-1].cycle <= ENTRY_LIFE:
            holder.free = True
        self.current = Codeword(self.lane, self.number)
        self.codewords.append(self.current)
        self.holders[entry] = self.current
        self.number += 1

    def finish(self, codeword):
        first = codeword.chars[0].cycle
        last = codeword.chars[-1].cycle
        span = last - first

        # Pass a late codeword as received
        if span > SPAN_LATE:
            codeword.verdict = "late"
            codeword.bad = True
            self.event("late", first + D_A - 5, first + D_A + 20)
            return
        if span > SPAN_IN_TIME and not self.allow_span:
            raise ModelError("lane %d codeword at cycle %d has a span of %d cycles, outcome open"
                             % (self.lane, first, span))

        # Decode the codeword
        symbols = []
        for char in codeword.chars:
            symbols.append(char.payload >> 8)
            symbols.append(char.payload & 0xFF)
        result = rs_decode(symbols)
        codeword.result = result
        codeword.verdict = result.verdict
        if result.verdict == "uncorrectable":
            codeword.bad = True
            self.event("uncorrectable", last, first + D_B + 10)
            return
        if result.verdict == "corrected":
            self.event("corrected", last, first + D_B + 10)
        for i, char in enumerate(codeword.chars):
            char.corrected = (result.word[2 * i] << 8) | result.word[2 * i + 1]
            if char.kind == "violation" and result.verdict == "clean":
                raise ModelError("lane %d cycle %d: code violation in a clean codeword"
                                 % (self.lane, char.cycle))


class Column:
    __slots__ = ("link", "chars", "time", "start", "mismatch", "role", "code")

    def __init__(self, link, chars, start=False, mismatch=False):
        self.link = link
        self.chars = chars
        self.time = max(c.cycle for c in chars) + PARSE_DELAY
        self.start = start
        self.mismatch = mismatch
        self.role = chars[0].role
        self.code = chars[0].code


def column_kind(char):
    if char.role == "control":
        return ("control", char.code)
    return (char.role, None)


def time_decisions(chars, popped):
    # Note when each character's decision leaves, which waits for the whole column
    last = max(c.cycle for c in chars)
    for c in chars:
        c.column_cycle = last
        c.after_lock = popped < LOCK_COLUMNS


def deskew(link, lanes, events):
    # Align the four lanes of one link character by character
    columns = []
    position = [0, 0, 0, 0]
    locked = False
    popped = 0
    while True:
        if not locked:
            for i in range(4):
                chars = lanes[i]
                while position[i] < len(chars):
                    c = chars[position[i]]
                    if c.role == "control" and c.code in (SR, SSB):
                        break
                    position[i] += 1
            if any(position[i] >= len(lanes[i]) for i in range(4)):
                break
            heads = [lanes[i][position[i]] for i in range(4)]
            if len(set(h.code for h in heads)) != 1:
                raise ModelError("link %d: lanes align on different control codes at cycle %d"
                                 % (link, heads[0].cycle))

            # Measure the skew at alignment
            last = max((h.cycle, h.slot) for h in heads)
            first_lane = min(range(4), key=lambda i: (heads[i].cycle, heads[i].slot))
            chars = lanes[first_lane]
            by_cycle = 0
            by_slot = 0
            for c in chars[position[first_lane] + 1:position[first_lane] + 12]:
                if c.cycle <= last[0]:
                    by_cycle += 1
                if (c.cycle, c.slot) <= last:
                    by_slot += 1
            if (by_cycle <= 4) != (by_slot <= 4):
                raise ModelError("link %d: skew at cycle %d is four or five characters depending "
                                 "on the order inside a cycle" % (link, last[0]))
            if by_slot > 4:
                time = last[0] + PARSE_DELAY
                events.append((link_counter(link, "unlock"), time - 12, time + 12))
                for i in range(4):
                    position[i] += 1
                continue
            locked = True
            popped = 0
            time_decisions(heads, popped)
            popped += 1
            columns.append(Column(link, heads, start=True))
            for i in range(4):
                position[i] += 1
            continue

        # Wait for a whole column while locked
        if any(position[i] >= len(lanes[i]) for i in range(4)):
            break
        chars = [lanes[i][position[i]] for i in range(4)]

        # Unlock when a deskew FIFO fills while the column waits for its last lane
        latest = max((c.cycle, c.slot) for c in chars)
        full = []
        for i in range(4):
            held = [c for c in lanes[i][position[i] + 1:position[i] + 12]
                    if (c.cycle, c.slot) <= latest]
            if len(held) >= DESKEW_FULL:
                full.append(held[DESKEW_FULL - 2].cycle)
        if full:
            column = Column(link, chars, mismatch=True)
            column.time = max(min(full) + PARSE_DELAY, columns[-1].time if columns else 0)
            columns.append(column)
            events.append((link_counter(link, "unlock"), column.time - 12, column.time + 12))
            locked = False
            continue

        # Pop the column
        for i in range(4):
            position[i] += 1
        time_decisions(chars, popped)
        popped += 1
        kinds = set(column_kind(c) for c in chars)
        if len(kinds) != 1:
            column = Column(link, chars, mismatch=True)
            columns.append(column)
            events.append((link_counter(link, "unlock"), column.time - 12, column.time + 12))
            locked = False
            continue
        column = Column(link, chars)
        if column.role == "control" and column.code in (SR, SSB):
            column.start = True
        columns.append(column)
    return columns


class SbWord:
    __slots__ = ("index", "earliest", "first", "data", "queue", "packet", "stray", "check",
                 "cut", "reset", "offer", "arrival")

    def __init__(self, index, earliest, first, data, check=None, cut=False):
        self.index = index
        self.earliest = earliest
        self.first = first
        self.data = data
        self.queue = None
        self.packet = None
        self.stray = False
        self.check = check
        self.cut = cut
        self.reset = 0
        self.offer = {}
        self.arrival = {}


class SbPacket:
    __slots__ = ("kind", "link", "words", "reset", "number", "length", "frame", "line", "pixel",
                 "count", "word_index", "index", "taken", "removed")

    def __init__(self, kind, header):
        self.kind = kind
        self.words = [header]
        self.link = (header.data >> 59) & 1
        self.reset = header.reset
        self.word_index = 0
        self.index = 0
        self.taken = False
        self.removed = None
        data = header.data
        if kind == SB_REPLACE:
            self.number = (data >> 43) & 0xFFFF
            self.length = (data >> 39) & 0xF
        if kind == SB_OSD:
            self.frame = (data >> 55) & 0xF
            self.line = (data >> 43) & 0xFFF
            self.pixel = (data >> 29) & 0x3FFF
            self.count = (data >> 26) & 0x7


def group_sideband(words, resets):
    # Sort words into packets and destination queues
    packets = []
    expecting = 0
    current = None
    last_queue = None
    for word in words:
        for k, (_, release, _) in enumerate(resets):
            if release <= word.earliest:
                word.reset = k

        # Move a packet cut by the next reset behind it, since the processor sends it again
        if word.cut:
            word.reset += 1
            if word.reset >= len(resets) or resets[word.reset][0] <= word.earliest:
                raise ModelError("sideband word %d is marked cut, but no reset follows it"
                                 % word.index)
        kind = word.data >> 60
        if word.first:
            if expecting:
                raise ModelError("sideband word %d starts a packet inside another" % word.index)
            if kind in (SB_CONFIG_WRITE, SB_CONFIG_READ):
                word.queue = "config"
                current = SbPacket(kind, word)
                expecting = 0
            elif kind == SB_REPLACE:
                current = SbPacket(kind, word)
                word.queue = "repl%d" % current.link
                expecting = current.length
                if not 1 <= expecting <= 8:
                    raise ModelError("replacement length out of range")
            elif kind == SB_OSD:
                current = SbPacket(kind, word)
                word.queue = "osd%d" % current.link
                expecting = current.count
                if not 1 <= expecting <= 7:
                    raise ModelError("OSD run length out of range")
            else:
                raise ModelError("sideband word %d has a header type the bench cannot route"
                                 % word.index)
            word.packet = current
            packets.append(current)
            last_queue = word.queue
            continue
        if expecting:
            current.words.append(word)
            word.packet = current
            word.queue = last_queue
            expecting -= 1
            if word.reset != current.reset:
                raise ModelError("sideband packet split by a reset")
            continue
        if last_queue is None:
            raise ModelError("stray sideband word before any header")
        word.stray = True
        word.queue = last_queue
    if expecting:
        raise ModelError("sideband list ends inside a packet")
    return packets


def after_holds(time, holds, delay):
    # Push a return past the cycles in which sb_out_ready is held low
    result = time + delay
    for start, end in holds:
        if start <= result and end + 1 >= time:
            result = max(result, end + 1 + delay)
    return result


class Schedule:
    # Bound when the testbench can offer each sideband word under credits
    def __init__(self, words, resets, holds, pessimistic):
        self.words = words
        self.resets = resets
        self.holds = holds
        self.pessimistic = pessimistic
        self.key = "pess" if pessimistic else "opt"
        self.next = 0
        self.last_offer = -1e9
        self.current_reset = 0
        self.restart = resets[0][1] + (RESTART_PESS if pessimistic else RESTART_OPT)
        self.sent = {q: 0 for q in QUEUE_SIZES}
        self.returns = {q: [] for q in QUEUE_SIZES}
        self.consumed = {}

    def credit(self, queue):
        n = self.sent[queue]
        size = QUEUE_SIZES[queue]
        if n < size:
            return self.restart
        returns = self.returns[queue]
        if n - size < len(returns):
            return max(returns[n - size], self.restart)
        return None

    def consume(self, word, time):
        if word.index in self.consumed:
            return
        if self.pessimistic:
            back = after_holds(time, self.holds, CREDIT_RETURN_PESS)
        else:
            back = after_holds(time, self.holds, CREDIT_RETURN_OPT)
        self.consumed[word.index] = time
        if not self.crossed_core(word.reset):
            bisect.insort(self.returns[word.queue], back)

    def crossed_core(self, reset):
        return any(self.resets[k][2] for k in range(reset + 1, self.current_reset + 1))

    def extend(self):
        while self.next < len(self.words):
            word = self.words[self.next]
            if word.reset < self.current_reset:
                raise ModelError("sideband word %d is offered after a later reset" % word.index)
            if word.reset != self.current_reset:
                for k in range(self.current_reset + 1, word.reset + 1):
                    if self.resets[k][2]:
                        self.sent = {q: 0 for q in QUEUE_SIZES}
                        self.returns = {q: [] for q in QUEUE_SIZES}
                self.current_reset = word.reset
                delay = RESTART_PESS if self.pessimistic else RESTART_OPT
                self.restart = self.resets[word.reset][1] + delay
            credit = self.restart if word.stray else self.credit(word.queue)
            if credit is None:
                return
            gap = SB_OFFER_GAP_PESS if self.pessimistic else SB_PERIOD
            offer = max(word.earliest, credit, self.last_offer + gap, self.restart)
            arrival = offer + (SB_ARRIVAL_PESS if self.pessimistic else SB_ARRIVAL_OPT)
            following = word.reset + 1
            if following < len(self.resets) and offer + 3 > self.resets[following][0] - 10:
                raise ModelError("sideband word %d may still be in flight at the reset at cycle %d"
                                 % (word.index, self.resets[following][0]))
            word.offer[self.key] = offer
            word.arrival[self.key] = arrival
            self.last_offer = offer
            if word.stray:
                self.next += 1
                continue
            self.sent[word.queue] += 1
            if word.queue == "config":
                service = CONFIG_SERVICE_PESS if self.pessimistic else CONFIG_SERVICE_OPT
                self.consume(word, arrival + service)
            self.next += 1


class CopyBound:
    # Drain the copy buffers as slowly as possible, so a copy that fits here always fits
    def __init__(self, holds):
        self.holds = holds
        self.slot = 0.0
        self.priority = []
        self.packets = [[], []]
        self.occupancy = [0, 0]
        self.turn = 0

    def held(self, time):
        for start, end in self.holds:
            if start - 1 <= time <= end + 1:
                return True
        return False

    def add_priority(self, time):
        bisect.insort(self.priority, time)

    def advance(self, time):
        while self.slot <= time:
            slot = self.slot
            self.slot += 3.0
            if self.held(slot):
                continue
            if self.priority and self.priority[0] <= slot:
                self.priority.pop(0)
                continue
            for k in (self.turn, 1 - self.turn):
                if self.packets[k] and self.packets[k][0][0] <= slot:
                    packet = self.packets[k][0]
                    packet[1] -= 1
                    self.occupancy[k] -= 1
                    if packet[1] == 0:
                        self.packets[k].pop(0)
                        self.turn = 1 - k
                    break

    def fits(self, link, time, words):
        self.advance(time)
        return COPY_BUFFER_WORDS - self.occupancy[link] >= words

    def push(self, link, time, words):
        self.packets[link].append([time + 40 + words, words])
        self.occupancy[link] += words


def unit_layout(sampling, depth):
    width = (8, 10, 12)[depth]
    return width, (4 * width if sampling == 2 else 3 * width)


def palette_unit(entry, sampling, depth, line):
    # Build a unit from a colour table entry in the video's own format
    width = (8, 10, 12)[depth]
    mask = (1 << width) - 1
    c0 = (entry >> 24) & mask
    c1 = (entry >> 12) & mask
    c2 = entry & mask
    if sampling in (0, 1):
        parts = [c0, c1, c2]
    elif sampling == 2:
        parts = [c0, c1, c0, c2]
    else:
        parts = [c0, c0, c1 if line % 2 == 0 else c2]
    value = 0
    for part in parts:
        value = (value << width) | part
    return value


def osd_relation(position, unit):
    # Compare an index position with a unit position
    frame_gap = (unit[0] - position[0]) % 16
    if frame_gap == 0:
        if position[1:] == unit[1:]:
            return "equal"
        return "behind" if position[1:] < unit[1:] else "ahead"
    return "behind" if frame_gap <= 8 else "ahead"


class Packet:
    __slots__ = ("type", "length", "header", "columns", "values", "number", "line", "pixel",
                 "sampling", "depth", "unit", "units", "done", "replacement", "copy", "time")

    def __init__(self, value, time):
        self.type = value >> 60
        self.length = (value >> 48) & 0xFFF
        self.header = value
        self.columns = []
        self.values = []
        self.number = (value >> 32) & 0xFFFF
        self.line = (value >> 36) & 0xFFF
        self.pixel = (value >> 22) & 0x3FFF
        self.sampling = (value >> 20) & 3
        self.depth = (value >> 18) & 3
        self.unit = None
        self.units = 0
        self.done = 0
        self.replacement = None
        self.copy = None
        self.time = time


class LinkParser:
    # Parse one link's packets for frames, overlay, replacement and copy
    def __init__(self, chip, link, reset):
        self.chip = chip
        self.link = link
        self.frame = 0
        self.active = {"ctrl": 0, "win_x": 0, "win_y": 0, "key": 0, "palette": [0] * 16}
        self.osd = [p for p in chip.packets
                    if p.kind == SB_OSD and p.link == link and chip.core_owner(p.reset) == reset]
        self.repl = [p for p in chip.packets
                     if p.kind == SB_REPLACE and p.link == link
                     and chip.core_owner(p.reset) == reset]
        self.order = list(self.repl)
        self.headers = []
        self.never = []
        self.last_inside = None
        self.last_step = 1
        self.leftover = 0
        self.parsing = False
        self.hold = False
        self.packet = None

    def abandon(self, time):
        if self.packet is not None and self.packet.copy is not None:
            raise ModelError("link %d: copied packet cut at cycle %d" % (self.link, time))
        self.packet = None

    def step(self, column):
        time = column.time
        self.slots(time)

        # Follow lock, super blocks and holds
        if column.mismatch:
            self.abandon(time)
            self.parsing = False
            return
        if column.start:
            self.abandon(time)
            self.parsing = True
            self.hold = False
            return
        if column.role in ("payload", "parity") and not self.hold:
            if any(c.codeword.bad for c in column.chars):
                self.hold = True
                self.abandon(time)
        if not self.parsing or self.hold or column.role != "payload":
            return

        # Parse the payload column
        value = 0
        for c in column.chars:
            value = (value << 16) | c.corrected
        if self.packet is None:
            self.header(value, column)
        else:
            self.payload(value, column)
        self.drop_beyond(time)

    def frame_start(self, time):
        chip = self.chip
        self.frame = (self.frame + 1) % 16
        word = (SB_FRAME << 60) | (self.link << 59) | (self.frame << 55)
        chip.emit(4 + self.link, 1, word, time)
        chip.event(link_counter(self.link, "frames"), time)
        chip.frame_starts.append((self.link, time))
        base = LINK_BASES[self.link]
        registers = chip.registers
        self.active = {"ctrl": registers.get(base, 0),
                       "win_x": registers.get(base + 1, 0),
                       "win_y": registers.get(base + 2, 0),
                       "key": registers.get(base + 3, 0),
                       "palette": [registers.get(base + 0x10 + i, 0) for i in range(16)]}

    def header(self, value, column):
        chip = self.chip
        time = column.time
        packet = Packet(value, time)

        # Start a frame
        if packet.type in (TYPE_VIDEO, TYPE_DSC) and (value >> 16) & 1:
            self.frame_start(time)

        # Prepare units of a video packet
        if packet.type == TYPE_VIDEO:
            self.last_step = 1 if packet.sampling < 2 else 2
        if packet.type == TYPE_VIDEO and packet.depth != 3:
            packet.unit = unit_layout(packet.sampling, packet.depth)[1]
            packet.units = packet.length * 64 // packet.unit

        # Look for a replacement
        if packet.type == TYPE_AUDIO:
            enabled = bool(self.active["ctrl"] & 2)
            words = self.replacement(time, packet.number, packet.length, not enabled)
            if enabled and words is not None:
                packet.replacement = words

        # Copy audio and metadata packets
        if packet.type in (TYPE_AUDIO, TYPE_METADATA) and self.active["ctrl"] & 4:
            size = 1 + packet.length
            optional = not chip.copy_bound.fits(self.link, time, size)
            chip.copy_bound.push(self.link, time, size)
            if optional:
                chip.optional_copies[self.link].append(time)
            head = ((SB_COPY << 60) | (self.link << 59) | (packet.type << 55)
                    | (packet.number << 39) | (packet.length << 27))
            packet.copy = (optional, [head])

        if packet.length == 0:
            self.finish(packet)
        else:
            self.packet = packet

    def payload(self, value, column):
        packet = self.packet
        index = len(packet.values)
        if packet.replacement is not None:
            value = packet.replacement[index]
            for j, c in enumerate(column.chars):
                c.splice = (value >> (48 - 16 * j)) & 0xFFFF
        packet.columns.append(column)
        packet.values.append(value)
        if packet.unit:
            self.units(packet, column.time)
        if len(packet.values) == packet.length:
            self.finish(packet)

    def finish(self, packet):
        if packet.copy is not None:
            optional, words = packet.copy
            words = words + packet.values
            klass = (6 if optional else 1) + self.link
            for i, word in enumerate(words):
                self.chip.emit(klass, 1 if i == 0 else 0, word, packet.time)
        self.packet = None

    def inside(self, line, pixel):
        win_x = self.active["win_x"]
        win_y = self.active["win_y"]
        x0 = win_x & 0x3FFF
        x1 = (win_x >> 16) & 0x3FFF
        y0 = win_y & 0xFFF
        y1 = (win_y >> 16) & 0xFFF
        return y0 <= line <= y1 and x0 <= pixel <= x1

    def units(self, packet, time):
        available = len(packet.values) * 64
        step = 1 if packet.sampling < 2 else 2
        while packet.done < packet.units and (packet.done + 1) * packet.unit <= available:
            u = packet.done
            packet.done += 1
            pixel = packet.pixel + u * step
            if not self.inside(packet.line, pixel):
                continue
            enabled = bool(self.active["ctrl"] & 1)
            index = self.osd_index(time, packet, pixel, step, not enabled)
            self.last_inside = (time, packet.line)
            if index is None or not enabled or index == self.active["key"]:
                continue
            bits = palette_unit(self.active["palette"][index], packet.sampling, packet.depth,
                                packet.line)
            self.replace_bits(packet, u * packet.unit, packet.unit, bits)
            self.chip.substituted += 1

    def replace_bits(self, packet, start, width, bits):
        end = start + width
        position = start
        while position < end:
            column_index = position // 64
            column_start = column_index * 64
            span_end = min(end, column_start + 64)
            count = span_end - position
            shift = column_start + 64 - span_end
            part = (bits >> (end - span_end)) & ((1 << count) - 1)
            mask = ((1 << count) - 1) << shift
            value = (packet.values[column_index] & ~mask) | (part << shift)
            packet.values[column_index] = value
            for j, c in enumerate(packet.columns[column_index].chars):
                c.splice = (value >> (48 - 16 * j)) & 0xFFFF
            position = span_end

    def osd_index(self, time, packet, pixel, step, dry):
        chip = self.chip
        line = packet.line
        unit = (self.frame, line, pixel)

        # Give left-over words time to go before the first unit of a new line
        if (self.leftover and self.last_inside is not None and self.last_inside[1] != line
                and packet.time - self.last_inside[0] < OSD_LEFTOVER_CYCLES + PARSE_SPREAD):
            raise ModelError("link %d: line %d starts %d cycles after words were left over at "
                             "cycle %d" % (self.link, line, packet.time - self.last_inside[0],
                                           self.last_inside[0]))
        self.leftover = 0
        behind = 0
        while self.osd:
            run = self.osd[0]
            header = run.words[0]
            word = run.words[1 + run.word_index]
            position = (run.frame, run.line,
                        run.pixel + (16 * run.word_index + run.index) * step)
            relation = osd_relation(position, unit)
            if not (chip.present(header, time) and chip.present(word, time)):
                if relation != "ahead":
                    chip.absent_checks.append((header if not chip.present(header, time)
                                               else word, time))
                return None
            if relation == "ahead":
                return None
            if dry:
                raise ModelError("link %d: OSD run would be used at cycle %d while the overlay "
                                 "is off or the unit has no depth" % (self.link, time))
            chip.check_present(header, time)
            chip.check_present(word, time)
            if relation == "equal":
                index = (word.data >> (60 - 4 * run.index)) & 0xF
                run.index += 1
                if run.index == 16:
                    self.next_word(run, time)
                return index

            # Drop a late word, and note the words left past the end of an earlier line
            if position[0] == self.frame and position[1] < line:
                behind += 1
                if behind >= 2 and pixel == packet.pixel:
                    raise ModelError("link %d: two words left past the end of line %d meet the "
                                     "window at the first pixel of line %d at cycle %d"
                                     % (self.link, position[1], line, time))
            chip.event(link_counter(self.link, "osd_late"), time)
            chip.osd_late += 1
            self.next_word(run, time)
        return None

    def drop_beyond(self, time):
        # Drop words of this frame whose next index lies past the window's right edge
        chip = self.chip
        if not self.active["ctrl"] & 1:
            return
        last = (self.active["win_x"] >> 16) & 0x3FFF
        step = self.last_step
        count = 0
        while self.osd:
            run = self.osd[0]
            header = run.words[0]
            word = run.words[1 + run.word_index]
            pixel = run.pixel + (16 * run.word_index + run.index) * step
            if run.frame != self.frame or pixel <= last:
                return
            if not (chip.present(header, time) and chip.present(word, time)):
                return
            early = word.arrival["opt"]
            chip.events.append((link_counter(self.link, "osd_late"), early - 12,
                                time + 2 * count + 16))
            chip.osd_late += 1
            self.leftover += 1
            count += 1
            chip.consume_between(word, early - 8, time + 2 * count + 8)
            run.index = 0
            run.word_index += 1
            if run.word_index == run.count:
                chip.consume_between(header, early - 8, time + 2 * count + 8)
                self.osd.pop(0)

    def next_word(self, run, time):
        self.chip.consume(run.words[1 + run.word_index], time)
        run.index = 0
        run.word_index += 1
        if run.word_index == run.count:
            self.chip.consume(run.words[0], time)
            self.osd.pop(0)

    # Follow the replacement queue and the link's two slots
    def entered(self, entry, bound):
        return entry.words[-1].arrival.get(bound)

    def stale_from(self, entry, headers):
        # Give the header cycle and the arrival bound from which a replacement is stale
        for cycle, number in headers:
            if (number - entry.number) % 65536 < 32768:
                return cycle, self.entered(entry, "pess"), self.entered(entry, "opt")
        return None

    def slots(self, time):
        # Take whole replacements into the two slots and drop stale ones there
        chip = self.chip
        enabled = bool(self.active["ctrl"] & 2)
        while True:
            for entry in self.repl[:2]:
                if entry.taken:
                    continue
                if not all(chip.present(w, time) for w in entry.words):
                    break
                entry.taken = True
                index = self.order.index(entry)
                free = self.order[index - 2].removed if index >= 2 else 0
                early = max(self.entered(entry, "opt"), free if free is not None else time)
                for w in entry.words:
                    chip.consume_between(w, early - 8, time + 8)
            dropped = False
            for entry in self.repl[:2]:
                stale = self.stale_from(entry, self.headers)
                if enabled and entry.taken and stale is not None and max(stale[0], stale[1]) <= time:
                    self.drop(entry, max(stale[0], stale[2]), time)
                    dropped = True
                    break
            if not dropped:
                return

    def drop(self, entry, early, time):
        chip = self.chip
        self.repl.remove(entry)
        entry.removed = early
        for w in entry.words:
            chip.consume_between(w, early - 8, time + 8)
        chip.events.append((link_counter(self.link, "repl_dropped"), early - 12, time + 30))
        chip.repl_dropped += 1

    def close(self, time):
        # Drop what became stale after the last header, and check what was left out
        self.slots(time)
        chip = self.chip
        for entry, cycle in self.never:
            if self.entered(entry, "opt") <= cycle + REPLACE_NEVER + PARSE_SPREAD:
                raise ModelError("link %d: replacement %d may enter the queue in time for its "
                                 "packet at cycle %d" % (self.link, entry.number, cycle))

    def replacement(self, time, number, length, dry):
        chip = self.chip
        cycle = time - 1
        self.slots(time)

        # Find the packet's own replacement and the replacements ahead of it
        ahead = []
        own = None
        for entry in self.repl:
            gap = (number - entry.number) % 65536
            if gap == 0 and entry.length == length and length <= REPLACE_WORDS:
                own = entry
                break
            if gap >= 32768:
                break
            ahead.append(entry)
        if own is None:
            for entry in self.repl[len(ahead):]:
                if entry.number == number and entry.length == length:
                    raise ModelError("link %d: replacement %d stands behind one for a later packet"
                                     % (self.link, number))
        earlier = list(self.headers)
        self.headers.append((cycle, number))
        touched = [e for e in ahead + ([own] if own else [])
                   if all(chip.present(w, time) for w in e.words)]
        if dry:
            if touched:
                raise ModelError("link %d: replacement %d would be taken at cycle %d while "
                                 "replacement is off" % (self.link, touched[0].number, time))
            return None

        # Judge the packet's own replacement by when it entered and what stands ahead of it
        used = False
        if own is not None:
            enter = self.entered(own, "pess")
            if enter is not None and enter <= cycle - REPLACE_BEFORE - PARSE_SPREAD:
                lost = []
                for entry in ahead:
                    stale = self.stale_from(entry, earlier)
                    if stale is None:
                        lost.append(entry)
                    elif (stale[0] > cycle - REPLACE_BEFORE
                          or stale[1] > cycle - REPLACE_BEFORE - PARSE_SPREAD):
                        raise ModelError("link %d: replacement %d ahead of packet %d's is stale "
                                         "too late to know the outcome at cycle %d"
                                         % (self.link, entry.number, number, time))
                if not lost or (len(lost) == 1 and lost[0] is ahead[-1]):
                    used = True
                elif len(lost) == 1:
                    raise ModelError("link %d: replacement %d of a lost packet is not directly "
                                     "ahead of packet %d's" % (self.link, lost[0].number, number))
            else:
                if self.entered(own, "opt") is None:
                    self.never.append((own, cycle))
                elif self.entered(own, "opt") <= cycle + REPLACE_NEVER + PARSE_SPREAD:
                    raise ModelError("link %d: replacement %d enters the queue near its packet "
                                     "at cycle %d" % (self.link, number, time))
                own = None

        # Drop every replacement ahead, then use or drop the packet's own
        for entry in ahead:
            stale = self.stale_from(entry, self.headers)
            self.drop(entry, max(stale[0], stale[2] if stale[2] is not None else cycle), time)
        if own is None:
            return None
        if not used:
            self.drop(own, cycle, time)
            return None
        self.repl.remove(own)
        own.removed = time - 8
        for w in own.words:
            chip.consume(w, time)
        chip.event(link_counter(self.link, "repl_used"), time)
        chip.repl_used += 1
        return [w.data for w in own.words[1:]]


def reset_windows(ctl, bit):
    windows = []
    start = None
    for cycle, value in enumerate(ctl):
        low = not (value >> bit) & 1
        if low and start is None:
            start = cycle
        if not low and start is not None:
            windows.append((start, cycle))
            start = None
    if start is not None:
        windows.append((start, len(ctl)))
    return windows


def hold_windows(ctl):
    windows = []
    start = None
    for cycle, value in enumerate(ctl):
        held = (value >> 2) & 1
        if held and start is None:
            start = cycle
        if not held and start is not None:
            windows.append((start, cycle - 1))
            start = None
    if start is not None:
        windows.append((start, len(ctl) - 1))
    return windows


class ChipModel:
    # Run the whole data path with its sideband, registers and counters
    def __init__(self, rx, ctl, sbin, allow_span=False):
        self.rx = rx
        self.ctl = ctl
        self.cycles = len(ctl)
        self.allow_span = allow_span
        self.core_resets = reset_windows(ctl, 0)
        self.sb_resets = reset_windows(ctl, 1)
        self.holds = hold_windows(ctl)
        self.resets = self.merge_resets()
        self.words = [SbWord(i, *entry) for i, entry in enumerate(sbin)]
        self.packets = group_sideband(self.words, self.resets)
        self.pess = Schedule(self.words, self.resets, self.holds, True)
        self.opt = Schedule(self.words, self.resets, self.holds, False)
        self.copy_bound = CopyBound(self.holds)
        self.events = []
        self.clears = []
        self.reads = []
        self.registers = {}
        self.config_writes = []
        self.frame_starts = []
        self.absent_checks = []
        self.optional_copies = [[], []]
        self.outputs = []
        self.config_next = 0
        self.substituted = 0
        self.osd_late = 0
        self.repl_used = 0
        self.repl_dropped = 0

    def merge_resets(self):
        windows = [(a, r, True) for a, r in self.core_resets]
        windows += [(a, r, False) for a, r in self.sb_resets]
        windows.sort()
        merged = []
        for assert_, release, core in windows:
            if merged and assert_ <= merged[-1][1]:
                last = merged[-1]
                merged[-1] = (last[0], max(last[1], release), last[2] or core)
            else:
                merged.append((assert_, release, core))
        if not merged or merged[0][0] != 0:
            raise ModelError("a run must start in reset")
        return merged

    def core_owner(self, reset):
        owner = 0
        for k in range(reset + 1):
            if self.resets[k][2]:
                owner = k
        return owner

    # Record events and outputs
    def event(self, address, time, spread=12):
        self.events.append((address, time - spread, time + spread))

    def emit(self, klass, first, data, time, read=None):
        self.outputs.append([klass, first, data, time, read])
        if klass in (3, 4, 5, 8, 9):
            self.copy_bound.add_priority(time + 10)

    def present(self, word, time):
        arrival = word.arrival.get("pess")
        return arrival is not None and arrival <= time

    def check_present(self, word, time):
        if word.arrival["pess"] + MARGIN_QUEUE > time - PARSE_SPREAD:
            raise ModelError("sideband word %d used at cycle %d may arrive as late as %d"
                             % (word.index, time, word.arrival["pess"]))

    def consume(self, word, time):
        self.consume_between(word, time - 8, time + 8)

    def consume_between(self, word, early, late):
        self.pess.consume(word, late)
        self.opt.consume(word, early)
        self.copy_bound.add_priority(late + 10)
        self.pess.extend()
        self.opt.extend()

    # Serve the configuration queue
    def sideband_until(self, time):
        self.pess.extend()
        self.opt.extend()
        while self.config_next < len(self.words):
            word = self.words[self.config_next]
            if word.queue != "config":
                self.config_next += 1
                continue
            arrival = word.arrival.get("pess")
            if arrival is None or arrival > time:
                return
            self.config_word(word)
            self.config_next += 1
            self.pess.extend()
            self.opt.extend()

    def config_word(self, word):
        low = word.arrival["opt"]
        high = word.arrival["pess"] + CONFIG_SERVICE_PESS
        if word.stray:
            self.events.append((SB_BAD_ADDRESS, low, high))
            return
        kind = word.data >> 60
        address = (word.data >> 48) & 0xFFF
        if kind == SB_CONFIG_WRITE:
            value = word.data & ((1 << 48) - 1)
            if address in COUNTER_ADDRESSES:
                self.clears.append((address, low, high, word.index))
                return
            link = (address >> 8) - 1
            offset = address & 0xFF
            if link in (0, 1) and offset in LINK_REGISTER_MASKS:
                self.registers[address] = value & LINK_REGISTER_MASKS[offset]
                self.config_writes.append((link, low, high, address))
            return
        read = None
        value = 0
        if address in COUNTER_ADDRESSES:
            read = (address, low, high, word.check, word.index)
        else:
            link = (address >> 8) - 1
            offset = address & 0xFF
            if link in (0, 1) and offset in LINK_REGISTER_MASKS:
                value = self.registers.get(address, 0)
        klass = 3 if word.check is None else 8 + word.check
        data = (SB_READ_DATA << 60) | (address << 48) | value
        self.emit(klass, 1, data, high, read)

    # Run every stage
    def run(self):
        self.front_end()
        self.link_layer()
        self.splice_queues()
        self.finish_checks()
        tx = self.transmit()
        return tx, self.sbout_lines()

    def front_end(self):
        self.fronts = [LaneFront(lane, self.events, self.allow_span) for lane in range(8)]
        self.epochs = [[[] for _ in range(8)]]
        in_reset = False
        since_release = 0
        for cycle in range(self.cycles):
            if not self.ctl[cycle] & 1:
                if not in_reset:
                    for front in self.fronts:
                        front.clear()
                    if any(self.epochs[-1]):
                        self.epochs.append([[] for _ in range(8)])
                in_reset = True
                since_release = 0
                continue
            in_reset = False

            # Drop characters while the reset synchronizer is still releasing
            since_release += 1
            if since_release <= RESET_SYNC_CYCLES:
                continue
            for lane in range(8):
                valid, data = self.rx[cycle][lane]
                for slot in range(2):
                    if (valid >> slot) & 1:
                        front = self.fronts[lane]
                        front.chars = self.epochs[-1][lane]
                        front.take(cycle, slot, (data >> (18 * slot)) & 0x3FFFF)

        # Note the counters that a free outcome leaves open
        self.uncertain = []
        for front in self.fronts:
            for codeword in front.codewords:
                if not codeword.free:
                    continue
                first = codeword.chars[0].cycle
                for name in ("corrected", "uncorrectable", "late"):
                    self.uncertain.append((lane_counter(front.lane, name), first,
                                           first + D_B + 20))
        self.reset_of_epoch = []
        core_index = [k for k, r in enumerate(self.resets) if r[2]]
        for epoch in self.epochs:
            first = min((lane[0].cycle for lane in epoch if lane), default=0)
            owner = 0
            for k in core_index:
                if self.resets[k][1] <= first:
                    owner = k
            self.reset_of_epoch.append(owner)

    def link_layer(self):
        schedule = []
        for number, epoch in enumerate(self.epochs):
            reset = self.reset_of_epoch[number]
            following = [r[0] for r in self.resets if r[2] and r[0] > self.resets[reset][0]]
            end = following[0] if following else 1 << 40
            for link in range(2):
                columns = deskew(link, epoch[4 * link:4 * link + 4], self.events)
                for sequence, column in enumerate(columns):
                    if column.time < end:
                        schedule.append((column.time, 1, link, sequence, reset, column))
            if number:
                schedule.append((self.resets[reset][0], 0, 0, 0, reset, None))
        schedule.sort(key=lambda item: item[:4])
        parsers = [LinkParser(self, 0, 0), LinkParser(self, 1, 0)]
        for time, kind, link, _, reset, column in schedule:
            self.sideband_until(time)
            if column is None:
                for parser in parsers:
                    parser.close(time)
                self.registers = {}
                parsers = [LinkParser(self, 0, reset), LinkParser(self, 1, reset)]
                continue
            parsers[link].step(column)
        self.sideband_until(float(self.cycles))
        for parser in parsers:
            parser.close(float(self.cycles))
        for word in self.words:
            if "pess" not in word.arrival or "opt" not in word.arrival:
                raise ModelError("sideband word %d is never offered" % word.index)
            if word.arrival["pess"] > self.cycles - 150:
                raise RunTooShort("sideband word %d may arrive after the run ends" % word.index)

    def splice_queues(self):
        # Follow every lane's splice queue, once as planned and once with the first columns
        # after a lock late by LOCK_EXTRA, and require one outcome
        self.decision_events = {"stale": 0, "missing": 0}
        asserts = [a for a, r in self.core_resets[1:]]
        for epoch in self.epochs:
            for lane in range(8):
                chars = [c for c in epoch[lane] if c.tag is not None]
                if not chars:
                    continue
                following = [a for a in asserts if a > chars[0].cycle]
                end = following[0] if following else 1 << 40
                plain = self.splice_queue(lane, chars, end, 0)
                slow = self.splice_queue(lane, chars, end, LOCK_EXTRA)
                if plain != slow:
                    raise ModelError("lane %d: splice decisions near cycle %d are in time or late "
                                     "depending on the link's first columns after a lock"
                                     % (lane, chars[0].cycle))
                stale, missing = plain
                for time in stale:
                    self.events.append((lane_counter(lane, "stale"), time - 12, time + 12))
                    self.decision_events["stale"] += 1
                for char in missing:
                    self.events.append((lane_counter(lane, "missing"), char.cycle + READ_B - 12,
                                        char.cycle + READ_B + 12))
                    self.decision_events["missing"] += 1
                    char.splice = None

    def splice_queue(self, lane, chars, end, extra):
        # Push each decision as it leaves the top, in the lane's character order
        pushes = []
        leaves = 0
        for char in chars:
            base = char.column_cycle if char.column_cycle is not None else char.cycle
            leaves = max(leaves, base + DECISION_LOOP + (extra if char.after_lock else 0))
            pushes.append((leaves, char))

        # Let read B take each cycle's characters in slot order
        queue = []
        stale = []
        missing = []
        following = 0
        index = 0
        while index < len(chars):
            cycle = chars[index].cycle
            taken = []
            while index < len(chars) and chars[index].cycle == cycle:
                taken.append(chars[index])
                index += 1
            read = cycle + READ_B
            if read >= end:
                break
            while following < len(pushes) and pushes[following][0] <= read - 1:
                queue.append(pushes[following][1])
                following += 1
                if len(queue) > SPLICE_QUEUE - 2:
                    raise ModelError("lane %d: splice queue nearly full at cycle %d"
                                     % (lane, read))
            drops = 0
            for char in taken:
                while (queue and drops < STALE_DROPS
                       and 1 <= (char.tag - queue[0].tag) % 16 <= STALE_WINDOW):
                    queue.pop(0)
                    stale.append(read)
                    drops += 1
                if queue and queue[0].tag == char.tag:
                    if queue.pop(0) is not char:
                        raise ModelError("lane %d: a decision would be used for another "
                                         "character with its tag at cycle %d" % (lane, read))
                else:
                    missing.append(char)
        return stale, missing

    def finish_checks(self):
        # Check that absent words stay absent
        for word, time in self.absent_checks:
            if word.arrival["opt"] < time + MARGIN_QUEUE:
                raise ModelError("sideband word %d left out at cycle %d may arrive at %d"
                                 % (word.index, time, word.arrival["opt"]))

        # Keep configuration writes away from frame starts
        for link, time in self.frame_starts:
            for write_link, low, high, address in self.config_writes:
                if write_link != link:
                    continue
                if high + MARGIN_CONFIG <= time - PARSE_SPREAD:
                    continue
                if low >= time + PARSE_SPREAD + MARGIN_CONFIG:
                    continue
                raise ModelError("write to 0x%03X near the frame start of link %d at cycle %d"
                                 % (address, link, time))

        # Keep sb_out traffic clear of resets and held cycles
        for klass, first, data, time, read in self.outputs:
            for assert_, release, core in self.resets[1:]:
                if assert_ - MARGIN_RESET <= time <= release + 100:
                    raise ModelError("sb_out word at cycle %d near the reset at %d"
                                     % (time, assert_))
            if klass in (1, 2, 6, 7):
                continue
            for start, end in self.holds:
                if start - 50 <= time <= end + 50:
                    raise ModelError("sb_out word at cycle %d inside a hold" % time)

        # Fill in counter reads
        for output in self.outputs:
            read = output[4]
            if read is None:
                continue
            address, low, high, check, index = read
            value = self.counter_value(address, low, high, check, index)
            output[2] |= value

        # Cover every optional copy by a check read
        for link in range(2):
            for time in self.optional_copies[link]:
                covered = False
                for output in self.outputs:
                    read = output[4]
                    if read and read[3] == link and read[1] > time + MARGIN_READ:
                        covered = True
                for address, low, high, _ in self.clears:
                    if address == link_counter(link, "copy_lost") and low > time:
                        raise ModelError("copy_lost cleared after an optional copy")
                if not covered:
                    raise ModelError("optional copy of link %d at cycle %d has no check read"
                                     % (link, time))

    def counter_value(self, address, low, high, check, index):
        # Count events since the last reset and the last clear before the read
        start = 0
        for assert_, release, core in self.resets:
            if assert_ - MARGIN_READ <= high and low <= release + MARGIN_READ:
                raise ModelError("counter read at cycle %d meets a reset" % low)
            if core and release <= low:
                start = release
        for clear_address, clear_low, clear_high, clear_index in self.clears:
            if clear_address == address and clear_low >= start and clear_index < index:
                start = max(start, clear_high)
        for open_address, open_low, open_high in self.uncertain:
            if open_address == address and open_high >= start and open_low - MARGIN_READ <= high:
                raise ModelError("counter 0x%03X read at %d-%d depends on a free outcome at %d-%d"
                                 % (address, low, high, open_low, open_high))
        count = 0
        for event_address, event_low, event_high in self.events:
            if event_address != address or event_low < start:
                continue
            for clear_address, clear_low, clear_high, _ in self.clears:
                if clear_address == address and not (event_high + MARGIN_READ < clear_low
                                                     or event_low - MARGIN_READ > clear_high):
                    raise ModelError("counter 0x%03X event at %d meets a clear"
                                     % (address, event_low))
            if event_high + MARGIN_READ < low:
                count += 1
            elif event_low - MARGIN_READ <= high:
                raise ModelError("counter 0x%03X read at %d-%d meets an event at %d-%d"
                                 % (address, low, high, event_low, event_high))
        if address in (link_counter(0, "copy_lost"), link_counter(1, "copy_lost")):
            link = (address >> 3) & 1
            pending = [t for t in self.optional_copies[link] if start < t < low]
            if check is None and pending:
                raise ModelError("copy_lost read as a plain read after optional copies")
            if check is not None and check != link:
                raise ModelError("copy check read on the wrong link")
        if check is not None:
            return 0
        return min(count, 0xFFFF)

    # Encode the transmit side
    def transmit(self):
        lines = [[[0, 0] for _ in range(8)] for _ in range(self.cycles)]
        asserts = [a for a, r in self.core_resets[1:]]
        for epoch in self.epochs:
            for lane in range(8):
                disparities = {0}
                for char in epoch[lane]:
                    out = char.cycle + L
                    cut = [a for a in asserts if char.cycle < a <= out + 1]
                    if cut:
                        if abs(out - cut[0]) <= 3:
                            raise ModelError("lane %d character at cycle %d leaves next to the "
                                             "reset at %d" % (lane, char.cycle, cut[0]))
                        continue
                    if out >= self.cycles:
                        raise ModelError("lane %d character at cycle %d leaves after the run"
                                         % (lane, char.cycle))
                    value, free, disparities = self.out_forms(char, disparities)
                    slot = lines[out][lane]
                    slot[0] |= 1 << char.slot
                    if free:
                        slot[0] |= 4 << char.slot
                    slot[1] |= value << (18 * char.slot)
        return lines

    def out_forms(self, char, disparities):
        # Send a character from every running disparity still possible
        # A free outcome leaves any disparity possible, and a character whose form
        # differs between them is free as well, until saturation brings them together.
        forms = {}
        for disparity in sorted(disparities):
            encoder = LineEncoder()
            encoder.disparity = disparity
            value = self.out_char(char, encoder)
            forms[disparity] = (value, encoder.disparity)
        values = set(v for v, _ in forms.values())
        value = forms[min(forms)][0]
        if char.codeword is not None and char.codeword.free:
            return value, True, set(range(-31, 32))
        return value, len(values) > 1, set(d for _, d in forms.values())

    def out_char(self, char, encoder):
        if char.role == "control":
            return encoder.control(char.code)
        codeword = char.codeword
        if codeword is not None and codeword.verdict in ("open", "aborted"):
            raise ModelError("lane %d character at cycle %d has no verdict"
                             % (char.lane, char.cycle))
        if codeword is None or codeword.bad:
            if char.kind == "violation":
                return encoder.raw(char.raw)
            return encoder.data(char.body)
        final = self.final_word(codeword)
        value = (final[2 * char.index] << 8) | final[2 * char.index + 1]
        return encoder.data(value ^ char.key)

    def final_word(self, codeword):
        if codeword.final is None:
            symbols = []
            for char in codeword.chars[:94]:
                value = char.splice if char.splice is not None else char.corrected
                symbols.append(value >> 8)
                symbols.append(value & 0xFF)
            codeword.final = rs_encode(symbols)
        return codeword.final

    def sbout_lines(self):
        return [(klass, first, data) for klass, first, data, time, read in self.outputs]
