POLYNOMIAL = 0x04C11DB7
INITIAL = 0xFFFFFFFF
MASK = 0xFFFFFFFF
BEAT_BITS = 64

# these parameters are the catalogued CRC-32/MPEG-2, whose check value
# over the ASCII string 123456789 is 0x0376E6E7
CHECK_STRING = b"123456789"
CHECK_VALUE = 0x0376E6E7


def msb_first_bits(values, width):
    for value in values:
        for position in range(width - 1, -1, -1):
            yield (value >> position) & 1


def serial_crc(bits, crc=INITIAL):
    for bit in bits:
        feedback = ((crc >> 31) ^ bit) & 1
        crc = (crc << 1) & MASK
        if feedback:
            crc ^= POLYNOMIAL
    return crc


def serial_bytes(data, crc=INITIAL):
    return serial_crc(msb_first_bits(data, 8), crc)


def serial_beats(beats, crc=INITIAL):
    return serial_crc(msb_first_bits(beats, BEAT_BITS), crc)


def build_byte_table():
    table = []
    for value in range(256):
        remainder = value << 24
        for _ in range(8):
            if remainder & 0x80000000:
                remainder = ((remainder << 1) ^ POLYNOMIAL) & MASK
            else:
                remainder = (remainder << 1) & MASK
        table.append(remainder)
    return table


BYTE_TABLE = build_byte_table()


def table_bytes(data, crc=INITIAL):
    for byte in data:
        crc = ((crc << 8) & MASK) ^ BYTE_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def table_beats(beats, crc=INITIAL):
    for beat in beats:
        crc = table_bytes(beat.to_bytes(BEAT_BITS // 8, "big"), crc)
    return crc


def build_beat_equations():
    # bit r of each mask selects input r: 0..31 the register, 32..95 the beat
    register = [1 << bit for bit in range(32)]
    for position in range(BEAT_BITS - 1, -1, -1):
        feedback = register[31] ^ (1 << (32 + position))
        shifted = [0] + register[:31]
        register = [
            shifted[bit] ^ (feedback if (POLYNOMIAL >> bit) & 1 else 0)
            for bit in range(32)
        ]
    return register


BEAT_EQUATIONS = build_beat_equations()


def matrix_beats(beats, crc=INITIAL):
    for beat in beats:
        inputs = crc | (beat << 32)
        crc = 0
        for bit, equation in enumerate(BEAT_EQUATIONS):
            crc |= ((equation & inputs).bit_count() & 1) << bit
    return crc
