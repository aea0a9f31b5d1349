import pathlib
import random
import re

import pytest

import gen_cases
import gen_constants
import pcs_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CONSTANTS = ROOT / "rtl" / "pcs_constants.svh"
CASES = ROOT / "tests" / "cases"
TRIALS = 300


def read_parameters(path):
    """Parse the localparams of the generated include file into integers or lists."""
    text = path.read_text()
    parameters = {}
    pattern = re.compile(r"localparam logic \[(\d+):0\](?:\[(\d+):0\])? (\w+) = (\{[^}]*\}|[^;]*);")
    for match in pattern.finditer(text):
        width = int(match.group(2) or match.group(1)) + 1
        literals = re.findall(r"(\d+)'h([0-9a-f]+)", match.group(4))
        if any(int(size) != width for size, _ in literals):
            raise ValueError(f"{match.group(3)}: literal width differs from {width}")
        values = [int(digits, 16) for _, digits in literals]
        if match.group(2) is None:
            parameters[match.group(3)] = values[0]
        else:
            if len(values) != int(match.group(1)) + 1:
                raise ValueError(f"{match.group(3)}: {len(values)} elements")
            parameters[match.group(3)] = list(reversed(values))
    return parameters


def parity_of(value):
    return bin(value).count("1") & 1


def random_codeword(generator):
    packets = [(generator.choice(model.VALID_HEADERS) << 128) | generator.getrandbits(128) for _ in range(2)]
    return model.transmit_pair(*packets), packets


def random_symbol_errors(generator, count):
    positions = generator.sample(range(model.SYMBOLS), count)
    return {position: generator.randrange(1, model.FIELD_SIZE) for position in positions}


@pytest.fixture(scope="module")
def parameters():
    return read_parameters(CONSTANTS)


# field and scrambler

def test_field_is_primitive():
    assert model.alpha_power(model.FIELD_ORDER) == 1
    assert len({model.alpha_power(i) for i in range(model.FIELD_ORDER)}) == model.FIELD_ORDER
    assert model.alpha_power(10) == 0b1001
    for value in range(1, model.FIELD_SIZE):
        assert model.multiply(value, model.inverse(value)) == 1


def test_generator_roots():
    assert model.GENERATOR[-1] == 1
    assert len(model.GENERATOR) == 5
    for root in range(4):
        assert model.evaluate(model.GENERATOR, model.alpha_power(root)) == 0


def test_keystream_against_register():
    register = [1] * 58
    bits = []
    for _ in range(256):
        output = register[57] ^ register[38]
        register = [output] + register[:57]
        bits.append(output)
    assert [(model.KEYSTREAM >> (255 - index)) & 1 for index in range(256)] == bits


def test_scrambling_applies_keystream_to_payloads_only():
    packet_a = model.HEADER_DATA << 128
    packet_b = model.HEADER_PRIMITIVE << 128
    scrambled_a, scrambled_b = model.scramble_pair(packet_a, packet_b)
    assert scrambled_a >> 128 == model.HEADER_DATA
    assert scrambled_b >> 128 == model.HEADER_PRIMITIVE
    assert scrambled_a & model.mask(128) == model.KEYSTREAM >> 128
    assert scrambled_b & model.mask(128) == model.KEYSTREAM & model.mask(128)


# line format

def test_codeword_layout():
    generator = random.Random(1)
    codeword, packets = random_codeword(generator)
    scrambled = model.scramble_pair(*packets)
    line_a, line_b = model.split_codeword(codeword)
    assert line_a >> 20 == scrambled[0]
    assert line_b >> 20 == scrambled[1]
    symbols = model.codeword_symbols(codeword)
    assert symbols[29] == scrambled[0] >> 120
    assert symbols[17] == scrambled[0] & 0x3FF
    assert symbols[4] == scrambled[1] & 0x3FF
    assert symbols[3] == (line_a >> 10) & 0x3FF
    assert symbols[0] == line_b & 0x3FF
    assert model.symbols_codeword(symbols) == codeword
    for position in range(model.SYMBOLS):
        offset = model.symbol_line_offset(position)
        assert (codeword >> offset) & 0x3FF == symbols[position]


def test_codeword_is_multiple_of_generator():
    generator = random.Random(2)
    for _ in range(50):
        codeword, _ = random_codeword(generator)
        assert model.syndromes(codeword) == [0, 0, 0, 0]
        symbols = model.codeword_symbols(codeword)
        for root in range(4):
            assert model.evaluate(symbols, model.alpha_power(root)) == 0


def test_transmit_gearbox_order():
    codeword = model.idle_codeword()
    line_a, line_b = model.split_codeword(codeword)
    words = model.transmit_gearbox(codeword)
    assert len(words) == 10
    assert words[0] == line_a >> 120
    assert words[4] == line_a & model.mask(30)
    assert words[5] == line_b >> 120
    assert model.bits_to_vector(model.words_to_bits(words)) == codeword


def test_packing_and_mismatch():
    packet, mismatch = model.pack_packet([1, 2, 3, 4], [False] * 4)
    assert packet == (0b10 << 128) | (1 << 96) | (2 << 64) | (3 << 32) | 4
    assert not mismatch
    packet, mismatch = model.pack_packet([model.IDLE_DWORD] * 4, [True, True, False, True])
    assert model.packet_header(packet) == model.HEADER_PRIMITIVE
    assert mismatch
    packet, mismatch = model.pack_packet([0] * 4, [False, True, True, True])
    assert model.packet_header(packet) == model.HEADER_DATA
    assert mismatch


def test_packer_pairs_and_idle_fill():
    packer = model.TransmitPacker()
    assert all(packer.push(index, False) is None for index in range(4))
    assert packer.flush() == model.transmit_pair(model.pack_packet([0, 1, 2, 3], [False] * 4)[0], model.idle_packet())
    for index in range(5):
        packer.push(index, True)
    assert packer.flush() is None
    outputs = [packer.push(index, True) for index in range(3)]
    assert outputs[-1] is not None
    assert packer.mismatches == 0


# generated constants

def test_constants_file_is_current():
    assert CONSTANTS.read_text() == gen_constants.render()
    assert CONSTANTS.read_text().splitlines()[0].startswith("// generated by python3 model/gen_constants.py")


def test_keystream_and_idle_constants(parameters):
    assert parameters["KEYSTREAM"] == model.KEYSTREAM
    idle = parameters["IDLE_CODEWORD"]
    assert model.syndromes(idle) == [0, 0, 0, 0]
    packet_a, packet_b = model.scramble_pair(*model.codeword_packets(idle))
    assert packet_a == packet_b == (model.HEADER_PRIMITIVE << 128) | int("7e" * 16, 16)


def test_parity_mask_matches_encoder(parameters):
    masks = parameters["PARITY_MASK"]
    generator = random.Random(3)
    for trial in range(TRIALS):
        data = generator.getrandbits(260) if trial else model.mask(260)
        parity = model.parity_vector(data)
        for bit in range(40):
            assert parity_of(data & masks[bit]) == (parity >> bit) & 1, f"parity bit {bit}"


def test_syndrome_mask_matches_syndromes(parameters):
    masks = parameters["SYNDROME_MASK"]
    generator = random.Random(4)
    for trial in range(TRIALS):
        received = generator.getrandbits(300) if trial else model.mask(300)
        vector = model.syndrome_vector(model.syndromes(received))
        for bit in range(40):
            assert parity_of(received & masks[bit]) == (vector >> bit) & 1, f"syndrome bit {bit}"


def test_field_tables(parameters):
    for index in range(30):
        assert parameters["ALPHA_POWER"][index] == model.alpha_power(index)
    inverses = parameters["FIELD_INVERSE"]
    assert inverses[0] == 0
    for value in range(1, model.FIELD_SIZE):
        assert model.multiply(value, inverses[value]) == 1


# decoder

@pytest.mark.parametrize("count", [0, 1, 2])
def test_up_to_two_errors_are_corrected(count):
    generator = random.Random(10 + count)
    for _ in range(TRIALS):
        codeword, packets = random_codeword(generator)
        errors = random_symbol_errors(generator, count)
        received = codeword ^ model.symbol_error(errors)
        decision, packet_a, packet_b = model.receive_codeword(received)
        assert decision.correctable
        assert decision.length == count
        assert decision.errors == errors
        assert (packet_a, packet_b) == tuple(packets)
        expected = model.CLEAN if count == 0 else model.CORRECTED
        assert model.classify(codeword, model.symbol_error(errors))[0] == expected


@pytest.mark.parametrize("count", [3, 4, 5, 8, 30])
def test_more_errors_never_give_a_non_codeword(count):
    generator = random.Random(20 + count)
    for _ in range(TRIALS):
        codeword, _ = random_codeword(generator)
        received = codeword ^ model.symbol_error(random_symbol_errors(generator, count))
        decision = model.decode_syndromes(model.syndromes(received))
        if decision.correctable:
            assert model.syndromes(model.correct_codeword(received, decision)) == [0, 0, 0, 0]
        else:
            _, packet_a, packet_b = model.receive_codeword(received)
            assert model.packet_header(packet_a) == model.packet_header(packet_b) == model.HEADER_UNCORRECTABLE


def test_syndrome_zero_only_is_uncorrectable():
    generator = random.Random(30)
    for _ in range(20):
        positions = generator.sample(range(model.SYMBOLS), 4)
        value = generator.randrange(1, model.FIELD_SIZE)
        errors = model.errors_for_syndromes(positions, [value, 0, 0, 0])
        assert all(errors.values())
        received = model.symbol_error(errors)
        assert model.syndromes(received) == [value, 0, 0, 0]
        decision = model.decode_syndromes(model.syndromes(received))
        assert max(i for i, c in enumerate(decision.locator) if c) == 0
        assert decision.length == 1
        assert decision.roots == []
        assert not decision.correctable


def test_register_length_two_with_one_root_is_uncorrectable():
    generator = random.Random(31)
    found = 0
    for _ in range(20000):
        received = model.symbol_error(random_symbol_errors(generator, 3))
        decision = model.decode_syndromes(model.syndromes(received))
        if decision.length == 2 and len(decision.roots) == 1:
            assert not decision.correctable
            assert model.classify(0, received)[0] == model.UNCORRECTABLE
            found += 1
    assert found >= 10


def test_weight_five_codeword_gives_miscorrection():
    generator = random.Random(32)
    positions = generator.sample(range(model.SYMBOLS), 5)
    symbols = model.minimum_weight_codeword(positions, 1)
    assert model.syndromes(model.symbol_error(symbols)) == [0, 0, 0, 0]
    partial = model.symbol_error({position: symbols[position] for position in positions[:3]})
    assert model.classify(0, partial)[0] == model.MISCORRECTED


def test_forney_matches_direct_solution():
    generator = random.Random(33)
    for _ in range(100):
        errors = random_symbol_errors(generator, 2)
        values = model.syndromes(model.symbol_error(errors))
        locator, _ = model.berlekamp_massey(values)
        for position, value in errors.items():
            assert model.forney(values, locator, position) == value


# lock

def test_idle_false_header_offsets():
    offsets = model.false_header_offsets(model.idle_codeword())
    print(f"false-header offsets on an idle line: {len(offsets)} of 149")
    assert len(offsets) == 37
    assert 0 not in offsets


def lock_from(codeword_stream, offset):
    bits = []
    for codeword in codeword_stream:
        bits.extend((codeword >> (299 - index)) & 1 for index in range(300))
    return model.acquire_lock(bits[offset:])


@pytest.mark.parametrize("offset", [0, 1, 2, 8, 75, 135, 149, 150, 151, 152, 299])
def test_idle_line_reaches_codeword_lock(offset):
    idle = model.idle_codeword()
    gearbox, lock, delivered = lock_from([idle] * 2200, offset)
    assert lock.locked
    assert (gearbox.position + offset) % 300 == 0
    assert delivered
    assert all(codeword == idle for codeword in delivered)
    assert lock.losses == 0


def test_false_header_offset_takes_packet_lock_first():
    idle = model.idle_codeword()
    offset = model.false_header_offsets(idle)[0]
    gearbox, lock, _ = lock_from([idle] * 44, offset)
    assert gearbox.slips == 0
    assert gearbox.locked
    assert not lock.locked
    assert lock.swaps == 1


def test_data_line_locks_and_loses_lock():
    generator = random.Random(40)
    stream = [random_codeword(generator)[0] for _ in range(800)]
    corrupted = [codeword ^ (1 << 5) for codeword in stream[300:316]]
    gearbox, lock, delivered = lock_from(stream[:300] + corrupted + stream[316:], 77)
    assert lock.losses == 1
    assert lock.locked
    assert sum(codeword in corrupted for codeword in delivered) == 16
    assert all(codeword in stream or codeword in corrupted for codeword in delivered)
    assert delivered[-1] == stream[-1] or delivered[-1] == stream[-2]


def test_fifteen_bad_codewords_keep_lock():
    generator = random.Random(41)
    stream = [random_codeword(generator)[0] for _ in range(200)]
    stream[150:165] = [codeword ^ 1 for codeword in stream[150:165]]
    gearbox, lock, _ = lock_from(stream, 0)
    assert lock.locked
    assert lock.losses == 0
    assert gearbox.slips == 0


# vectors

def test_case_files_are_current():
    cases = gen_cases.ErrorCases(gen_cases.SEED)
    cases.build()
    assert (CASES / "error_cases.hex").read_text() == cases.render()
    assert (CASES / "transmit_cases.hex").read_text() == gen_cases.transmit_cases(gen_cases.SEED + 1)


def test_error_cases_agree_with_model():
    lines = (CASES / "error_cases.hex").read_text().splitlines()
    assert lines[0].startswith("// generated by python3 model/gen_cases.py")
    outcomes = set()
    count = 0
    for line in lines:
        if line.startswith("//"):
            continue
        fields = line.split("_")
        assert [len(field) for field in fields] == [75, 75, 1, 65]
        transmitted, error, outcome, delivered = (int(field, 16) for field in fields)
        assert model.syndromes(transmitted) == [0, 0, 0, 0]
        assert model.classify(transmitted, error) == (outcome, delivered)
        outcomes.add(outcome)
        count += 1
    assert outcomes == {0, 1, 2, 3}
    assert lines[1] == f"// {count} cases"
