"""Bit-accurate reference model of the Diadem-PCS line format, coding and lock."""

FIELD_BITS = 10
FIELD_SIZE = 1 << FIELD_BITS
FIELD_ORDER = FIELD_SIZE - 1
FIELD_POLYNOMIAL = 0x409

SYMBOLS = 30
DATA_SYMBOLS = 26
PARITY_SYMBOLS = 4
CORRECTABLE_SYMBOLS = 2

PACKET_WIDTH = 130
PAYLOAD_WIDTH = 128
LINE_PACKET_WIDTH = 150
CODEWORD_WIDTH = 300
DATA_WIDTH = 260
SYNDROME_WIDTH = 40
SERDES_WIDTH = 30
KEYSTREAM_WIDTH = 256

HEADER_PRIMITIVE = 0b01
HEADER_DATA = 0b10
HEADER_UNCORRECTABLE = 0b11
VALID_HEADERS = (HEADER_PRIMITIVE, HEADER_DATA)

IDLE_DWORD = 0x7E7E7E7E

PACKET_LOCK_HEADERS = 64
CODEWORD_LOCK_ZEROS = 4
SWAP_NONZEROS = 8
SLIP_NONZEROS = 16
LOSS_NONZEROS = 16

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2
MISCORRECTED = 3


def mask(width):
    return (1 << width) - 1


# field arithmetic

def build_tables():
    exponent = [0] * (2 * FIELD_ORDER)
    logarithm = [0] * FIELD_SIZE
    value = 1
    for power in range(FIELD_ORDER):
        exponent[power] = value
        logarithm[value] = power
        value <<= 1
        if value & FIELD_SIZE:
            value ^= FIELD_POLYNOMIAL
    if value != 1 or len(set(exponent[:FIELD_ORDER])) != FIELD_ORDER:
        raise ValueError("field polynomial is not primitive")
    for power in range(FIELD_ORDER, 2 * FIELD_ORDER):
        exponent[power] = exponent[power - FIELD_ORDER]
    return exponent, logarithm


EXPONENT, LOGARITHM = build_tables()


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXPONENT[LOGARITHM[a] + LOGARITHM[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^10)")
    return EXPONENT[(FIELD_ORDER - LOGARITHM[a]) % FIELD_ORDER]


def divide(a, b):
    return multiply(a, inverse(b))


def alpha_power(power):
    return EXPONENT[power % FIELD_ORDER]


def evaluate(polynomial, point):
    """Evaluate a polynomial given lowest coefficient first."""
    result = 0
    for coefficient in reversed(polynomial):
        result = multiply(result, point) ^ coefficient
    return result


def polynomial_multiply(left, right):
    product = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        for j, b in enumerate(right):
            product[i + j] ^= multiply(a, b)
    return product


def generator_polynomial():
    generator = [1]
    for root in range(PARITY_SYMBOLS):
        generator = polynomial_multiply(generator, [alpha_power(root), 1])
    return generator


GENERATOR = generator_polynomial()


# packets

def pack_packet(dwords, primitive_flags):
    """Return the packet vector and whether the primitive flags disagree."""
    header = HEADER_PRIMITIVE if primitive_flags[0] else HEADER_DATA
    packet = header
    for dword in dwords:
        packet = (packet << 32) | (dword & mask(32))
    mismatch = len(set(bool(flag) for flag in primitive_flags)) != 1
    return packet, mismatch


def packet_header(packet):
    return packet >> PAYLOAD_WIDTH


def idle_packet():
    return pack_packet([IDLE_DWORD] * 4, [True] * 4)[0]


def force_header(packet, header):
    return (header << PAYLOAD_WIDTH) | (packet & mask(PAYLOAD_WIDTH))


# scrambling

def keystream_bits():
    state = mask(58)
    bits = []
    for _ in range(KEYSTREAM_WIDTH):
        output = ((state >> 57) ^ (state >> 38)) & 1
        state = ((state << 1) | output) & mask(58)
        bits.append(output)
    return bits


def keystream_vector():
    """KEYSTREAM[255:0] with k_0 in bit 255."""
    vector = 0
    for bit in keystream_bits():
        vector = (vector << 1) | bit
    return vector


KEYSTREAM = keystream_vector()
KEYSTREAM_A = KEYSTREAM >> PAYLOAD_WIDTH
KEYSTREAM_B = KEYSTREAM & mask(PAYLOAD_WIDTH)


def scramble_pair(packet_a, packet_b):
    """Additive scrambling, so the same call descrambles."""
    return packet_a ^ KEYSTREAM_A, packet_b ^ KEYSTREAM_B


# codewords

def data_symbols(data):
    """Split {pktA, pktB} into c_4 .. c_29, returned as a list indexed by i - 4."""
    return [(data >> (FIELD_BITS * index)) & mask(FIELD_BITS) for index in range(DATA_SYMBOLS)]


def parity_symbols(data):
    """Return [c_0, c_1, c_2, c_3] = (data(x) x^4) mod g(x)."""
    remainder = [0] * PARITY_SYMBOLS
    for symbol in reversed(data_symbols(data)):
        feedback = symbol ^ remainder[PARITY_SYMBOLS - 1]
        for degree in range(PARITY_SYMBOLS - 1, 0, -1):
            remainder[degree] = remainder[degree - 1] ^ multiply(feedback, GENERATOR[degree])
        remainder[0] = multiply(feedback, GENERATOR[0])
    return remainder


def parity_vector(data):
    """Parity as {c_3, c_2, c_1, c_0}."""
    vector = 0
    for symbol in reversed(parity_symbols(data)):
        vector = (vector << FIELD_BITS) | symbol
    return vector


def encode_pair(packet_a, packet_b):
    """Encode two scrambled packets into the 300-bit line codeword {lineA, lineB}."""
    data = (packet_a << PACKET_WIDTH) | packet_b
    parity = parity_symbols(data)
    line_a = (packet_a << 20) | (parity[3] << 10) | parity[2]
    line_b = (packet_b << 20) | (parity[1] << 10) | parity[0]
    return (line_a << LINE_PACKET_WIDTH) | line_b


def split_codeword(codeword):
    """Return lineA, lineB of a 300-bit line codeword."""
    return codeword >> LINE_PACKET_WIDTH, codeword & mask(LINE_PACKET_WIDTH)


def codeword_packets(codeword):
    line_a, line_b = split_codeword(codeword)
    return line_a >> 20, line_b >> 20


def codeword_symbols(codeword):
    """Return c_0 .. c_29 of a line codeword."""
    line_a, line_b = split_codeword(codeword)
    symbols = [0] * SYMBOLS
    symbols[3] = (line_a >> 10) & mask(FIELD_BITS)
    symbols[2] = line_a & mask(FIELD_BITS)
    symbols[1] = (line_b >> 10) & mask(FIELD_BITS)
    symbols[0] = line_b & mask(FIELD_BITS)
    data = ((line_a >> 20) << PACKET_WIDTH) | (line_b >> 20)
    symbols[4:] = data_symbols(data)
    return symbols


def symbols_codeword(symbols):
    data = 0
    for symbol in reversed(symbols[4:]):
        data = (data << FIELD_BITS) | symbol
    packet_a = data >> PACKET_WIDTH
    packet_b = data & mask(PACKET_WIDTH)
    line_a = (packet_a << 20) | (symbols[3] << 10) | symbols[2]
    line_b = (packet_b << 20) | (symbols[1] << 10) | symbols[0]
    return (line_a << LINE_PACKET_WIDTH) | line_b


def symbol_line_offset(position):
    """Bit offset of symbol c_i's bit 0 in the 300-bit line codeword."""
    if position >= 17:
        return LINE_PACKET_WIDTH + 20 + FIELD_BITS * (position - 17)
    if position >= 4:
        return 20 + FIELD_BITS * (position - 4)
    if position >= 2:
        return LINE_PACKET_WIDTH + FIELD_BITS * (position - 2)
    return FIELD_BITS * position


def syndromes(codeword):
    """Return [S_0, S_1, S_2, S_3] of a received line codeword."""
    symbols = codeword_symbols(codeword)
    return [evaluate(symbols, alpha_power(j)) for j in range(PARITY_SYMBOLS)]


def syndrome_vector(values):
    """{S_3, S_2, S_1, S_0} with S_0 in bits 9:0."""
    vector = 0
    for value in reversed(values):
        vector = (vector << FIELD_BITS) | value
    return vector


# decoder

def berlekamp_massey(syndrome_values):
    """Inversionless Berlekamp-Massey, returning Lambda (lowest first) and L."""
    locator = [1] + [0] * PARITY_SYMBOLS
    previous = [1] + [0] * PARITY_SYMBOLS
    length = 0
    gamma = 1
    for step in range(PARITY_SYMBOLS):
        discrepancy = 0
        for index in range(length + 1):
            discrepancy ^= multiply(locator[index], syndrome_values[step - index])
        shifted = [0] + previous[:-1]
        updated = [multiply(gamma, a) ^ multiply(discrepancy, b) for a, b in zip(locator, shifted)]
        if discrepancy != 0 and 2 * length <= step:
            previous = locator
            length = step + 1 - length
            gamma = discrepancy
        else:
            previous = shifted
        locator = updated
    return locator, length


def chien_search(locator):
    """Positions i in 0..29 with Lambda(alpha^-i) = 0."""
    return [i for i in range(SYMBOLS) if evaluate(locator, alpha_power(-i)) == 0]


def error_evaluator(syndrome_values, locator):
    """omega_0, omega_1 of S(x) Lambda(x) mod x^2."""
    omega_0 = multiply(syndrome_values[0], locator[0])
    omega_1 = multiply(syndrome_values[1], locator[0]) ^ multiply(syndrome_values[0], locator[1])
    return omega_0, omega_1


def forney(syndrome_values, locator, position):
    omega_0, omega_1 = error_evaluator(syndrome_values, locator)
    numerator = multiply(omega_0, alpha_power(position)) ^ omega_1
    return divide(numerator, locator[1])


class Decision:
    def __init__(self, syndrome_values, locator, length, roots, errors, correctable):
        self.syndromes = syndrome_values
        self.locator = locator
        self.length = length
        self.roots = roots
        self.errors = errors
        self.correctable = correctable

    @property
    def clean(self):
        return not any(self.syndromes)


def decode_syndromes(syndrome_values):
    locator, length = berlekamp_massey(syndrome_values)
    roots = chien_search(locator)
    correctable = length <= CORRECTABLE_SYMBOLS and len(roots) == length
    errors = {}
    if correctable:
        for position in roots:
            errors[position] = forney(syndrome_values, locator, position)
    return Decision(syndrome_values, locator, length, roots, errors, correctable)


def correct_codeword(codeword, decision):
    symbols = codeword_symbols(codeword)
    for position, value in decision.errors.items():
        symbols[position] ^= value
    return symbols_codeword(symbols)


def receive_codeword(codeword):
    """Decode a received line codeword, returning the decision and the two
    descrambled packets as the receive port delivers them."""
    decision = decode_syndromes(syndromes(codeword))
    if decision.correctable:
        codeword = correct_codeword(codeword, decision)
    packet_a, packet_b = scramble_pair(*codeword_packets(codeword))
    if not decision.correctable:
        packet_a = force_header(packet_a, HEADER_UNCORRECTABLE)
        packet_b = force_header(packet_b, HEADER_UNCORRECTABLE)
    return decision, packet_a, packet_b


def classify(transmitted, error):
    """Outcome of one codeword case and the delivered {pktA, pktB}."""
    decision, packet_a, packet_b = receive_codeword(transmitted ^ error)
    if decision.clean:
        outcome = CLEAN
    elif not decision.correctable:
        outcome = UNCORRECTABLE
    elif correct_codeword(transmitted ^ error, decision) == transmitted:
        outcome = CORRECTED
    else:
        outcome = MISCORRECTED
    return outcome, (packet_a << PACKET_WIDTH) | packet_b


# error patterns

def symbol_error(errors):
    """Line-order error pattern from a {position: value} map of symbol errors."""
    symbols = [0] * SYMBOLS
    for position, value in errors.items():
        symbols[position] = value
    return symbols_codeword(symbols)


def solve(matrix, vector):
    """Solve a square linear system over GF(2^10) by Gaussian elimination."""
    size = len(vector)
    rows = [list(row) + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = next((row for row in range(column, size) if rows[row][column]), None)
        if pivot is None:
            raise ValueError("singular system")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = inverse(rows[column][column])
        rows[column] = [multiply(scale, value) for value in rows[column]]
        for row in range(size):
            factor = rows[row][column]
            if row != column and factor:
                rows[row] = [a ^ multiply(factor, b) for a, b in zip(rows[row], rows[column])]
    return [row[size] for row in rows]


def errors_for_syndromes(positions, target):
    """Error values at four positions that give the syndromes in target."""
    matrix = [[alpha_power(j * position) for position in positions] for j in range(PARITY_SYMBOLS)]
    return dict(zip(positions, solve(matrix, target)))


def minimum_weight_codeword(positions, first_value):
    """Symbols of a weight-5 codeword on five positions, the first carrying first_value."""
    head, rest = positions[0], positions[1:]
    target = [multiply(first_value, alpha_power(j * head)) for j in range(PARITY_SYMBOLS)]
    errors = errors_for_syndromes(rest, target)
    errors[head] = first_value
    return errors


# transmit

def transmit_pair(packet_a, packet_b):
    """Two unscrambled packets to the 300-bit line codeword."""
    return encode_pair(*scramble_pair(packet_a, packet_b))


def idle_codeword():
    return transmit_pair(idle_packet(), idle_packet())


def transmit_gearbox(codeword):
    """Ten 30-bit SerDes words, word 0 first, bit 29 first in time."""
    return [(codeword >> (CODEWORD_WIDTH - SERDES_WIDTH * (index + 1))) & mask(SERDES_WIDTH)
            for index in range(CODEWORD_WIDTH // SERDES_WIDTH)]


def words_to_bits(words):
    bits = []
    for word in words:
        bits.extend((word >> (SERDES_WIDTH - 1 - index)) & 1 for index in range(SERDES_WIDTH))
    return bits


def bits_to_vector(bits):
    vector = 0
    for bit in bits:
        vector = (vector << 1) | bit
    return vector


class TransmitPacker:
    """Dwords in groups of four to packets, with idle fill when the line is idle."""

    def __init__(self):
        self.dwords = []
        self.flags = []
        self.pending = None
        self.mismatches = 0

    def push(self, dword, primitive):
        self.dwords.append(dword)
        self.flags.append(primitive)
        if len(self.dwords) < 4:
            return None
        packet, mismatch = pack_packet(self.dwords, self.flags)
        self.mismatches += mismatch
        self.dwords = []
        self.flags = []
        if self.pending is None:
            self.pending = packet
            return None
        codeword = transmit_pair(self.pending, packet)
        self.pending = None
        return codeword

    def flush(self):
        """Pair a lone packet A with an idle packet when the buffer runs empty."""
        if self.pending is None or self.dwords:
            return None
        codeword = transmit_pair(self.pending, idle_packet())
        self.pending = None
        return codeword


# receive and lock

def header_valid(line_packet):
    return (line_packet >> (LINE_PACKET_WIDTH - 2)) in VALID_HEADERS


class ReceiveGearbox:
    """Aligns a bit stream to 150-bit packets, with bit slip, packet lock and pair tag."""

    def __init__(self, bits, offset=0):
        self.bits = bits
        self.position = offset
        self.locked = False
        self.valid_headers = 0
        self.first = True
        self.slips = 0

    def available(self):
        return self.position + LINE_PACKET_WIDTH <= len(self.bits)

    def slip(self):
        self.position += 1
        self.slips += 1
        self.valid_headers = 0

    def next_packet(self):
        """Return (line packet, first-of-pair tag) while locked, else None."""
        line_packet = bits_to_vector(self.bits[self.position:self.position + LINE_PACKET_WIDTH])
        self.position += LINE_PACKET_WIDTH
        if self.locked:
            tag = self.first
            self.first = not self.first
            return line_packet, tag
        if not header_valid(line_packet):
            self.slip()
            return None
        self.valid_headers += 1
        if self.valid_headers == PACKET_LOCK_HEADERS:
            self.locked = True
            self.first = True
        return None

    def swap(self):
        self.first = not self.first

    def drop(self):
        self.locked = False
        self.slip()


class CodewordLock:
    """Codeword lock on the syndromes of tagged pairs."""

    def __init__(self, gearbox):
        self.gearbox = gearbox
        self.locked = False
        self.zeros = 0
        self.nonzeros = 0
        self.losses = 0
        self.swaps = 0
        self.packet_a = None

    def reset_counts(self):
        self.zeros = 0
        self.nonzeros = 0
        self.packet_a = None

    def receive(self, line_packet, first):
        """Take one tagged packet; return the codeword of a complete pair."""
        if first:
            self.packet_a = line_packet
            return None
        if self.packet_a is None:
            return None
        codeword = (self.packet_a << LINE_PACKET_WIDTH) | line_packet
        self.packet_a = None
        self.check(codeword)
        return codeword

    def check(self, codeword):
        if any(syndromes(codeword)):
            self.zeros = 0
            self.nonzeros += 1
        else:
            self.nonzeros = 0
            self.zeros += 1
        if self.locked:
            if self.nonzeros == LOSS_NONZEROS:
                self.locked = False
                self.losses += 1
                self.reset_counts()
                self.gearbox.drop()
            return
        if self.zeros == CODEWORD_LOCK_ZEROS:
            self.locked = True
            self.zeros = 0
        elif self.nonzeros == SWAP_NONZEROS:
            self.swaps += 1
            self.gearbox.swap()
        elif self.nonzeros == SLIP_NONZEROS:
            self.reset_counts()
            self.gearbox.drop()


def acquire_lock(bits, offset=0):
    """Run the lock rules on a bit stream; return the gearbox, the lock and the
    codewords delivered after codeword lock."""
    gearbox = ReceiveGearbox(bits, offset)
    lock = CodewordLock(gearbox)
    delivered = []
    while gearbox.available():
        result = gearbox.next_packet()
        if result is None:
            continue
        already = lock.locked
        codeword = lock.receive(*result)
        if codeword is not None and already:
            delivered.append(codeword)
    return gearbox, lock, delivered


def false_header_offsets(codeword):
    """Wrong packet offsets of a repeated codeword at which every packet's
    header is valid."""
    bits = [(codeword >> (CODEWORD_WIDTH - 1 - index)) & 1 for index in range(CODEWORD_WIDTH)]
    offsets = []
    for offset in range(1, LINE_PACKET_WIDTH):
        headers = []
        for start in (offset, offset + LINE_PACKET_WIDTH):
            headers.append((bits[start % CODEWORD_WIDTH] << 1) | bits[(start + 1) % CODEWORD_WIDTH])
        if all(header in VALID_HEADERS for header in headers):
            offsets.append(offset)
    return offsets

