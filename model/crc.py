# =============================================================================
# crc.py: CRC24C (NR) and CRC24A (LTE) on bit lists
# =============================================================================

CRC24C_POLY = 0x1B2B117
CRC24A_POLY = 0x1864CFB
CRC_LENGTH = 24
RNTI_LENGTH = 16

_MASK = (1 << CRC_LENGTH) - 1


def remainder(bits, poly, register=0):
    """Feed bits (bit 0 first) into the LFSR and return the 24-bit register."""
    for bit in bits:
        feedback = ((register >> (CRC_LENGTH - 1)) ^ int(bit)) & 1
        register = (register << 1) & _MASK
        if feedback:
            register ^= poly & _MASK
    return register


def register_bits(register):
    return [(register >> (CRC_LENGTH - 1 - i)) & 1 for i in range(CRC_LENGTH)]


def rnti_bits(rnti):
    return [(rnti >> (RNTI_LENGTH - 1 - i)) & 1 for i in range(RNTI_LENGTH)]


# -----------------------------------------------------------------------------
# CRC24C with ones prefix and RNTI mask
# -----------------------------------------------------------------------------

_ONES_PREFIX = remainder([1] * CRC_LENGTH, CRC24C_POLY)


def _unmask(tail, rnti):
    mask = [0] * (CRC_LENGTH - RNTI_LENGTH) + rnti_bits(rnti)
    return [int(bit) ^ m for bit, m in zip(tail, mask)]


def crc24c_attach(payload, rnti=0):
    """Return payload + 24 CRC bits, the last 16 masked by the RNTI."""
    parity = register_bits(remainder(payload, CRC24C_POLY, _ONES_PREFIX))
    return [int(bit) for bit in payload] + _unmask(parity, rnti)


def crc24c_check(bits, rnti=0):
    """Check payload + masked CRC bits (c_0 .. c_{K-1} in original order)."""
    payload = bits[:len(bits) - CRC_LENGTH]
    parity = _unmask(bits[len(bits) - CRC_LENGTH:], rnti)
    return remainder(list(payload) + parity, CRC24C_POLY, _ONES_PREFIX) == 0


# -----------------------------------------------------------------------------
# CRC24A
# -----------------------------------------------------------------------------

def crc24a_attach(payload):
    parity = register_bits(remainder(payload, CRC24A_POLY))
    return [int(bit) for bit in payload] + parity


def crc24a_check(bits):
    return remainder(bits, CRC24A_POLY) == 0
