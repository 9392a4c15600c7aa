"""Basis arithmetic shared by the band and trainer models"""

BASIS_LIMIT = 127


def saturate(value, limit=BASIS_LIMIT):
    return max(-limit, min(limit, value))


def round8(sample):
    """16-bit sample to an 8-bit basis value (Q.7), saturated to +-127"""
    return saturate((sample + 128) >> 8)


def round_product(a, b):
    """Product of two 8-bit basis values, rounded back to 8 bits"""
    return saturate((a * b + 64) >> 7)


def basis_terms(own, neighbor):
    """Square, cube and neighbor product of one sample pair"""
    own8 = round8(own)
    neighbor8 = round8(neighbor)
    square = round_product(own8, own8)
    cube = round_product(square, own8)
    product = round_product(own8, neighbor8)
    return square, cube, product


def saturate16(value):
    return max(-32768, min(32767, value))
