# ----------------------------------------------------------------------------
# encoder.py : systematic encoder, parity by the inverse parity part
# ----------------------------------------------------------------------------

import numpy

from model import code_design
from model import gf8
from model.code_design import CIRCULANT, INFORMATION_COLUMNS

INFORMATION_SYMBOLS = INFORMATION_COLUMNS * CIRCULANT
MUL_TABLE = numpy.array(gf8.MUL, dtype=numpy.uint8)


def gf_matrix_vector(matrix, vector):
    products = MUL_TABLE[matrix, vector[numpy.newaxis, :]]
    return numpy.bitwise_xor.reduce(products, axis=1)


class Encoder:
    def __init__(self, design=None):
        self.design = design or code_design.chosen()
        dense, width = self.design.dense()
        matrix = numpy.array(dense, dtype=numpy.uint8)
        self.information_part = matrix[:, :INFORMATION_SYMBOLS]
        self.parity_inverse = numpy.array(gf8.inverse(matrix[:, INFORMATION_SYMBOLS:].tolist()),
                                          dtype=numpy.uint8)
        self.matrix = matrix

    def encode(self, information):
        if len(information) != INFORMATION_SYMBOLS:
            raise ValueError("need %d information symbols" % INFORMATION_SYMBOLS)
        vector = numpy.array(information, dtype=numpy.uint8)
        partial = gf_matrix_vector(self.information_part, vector)
        parity = gf_matrix_vector(self.parity_inverse, partial)
        return [int(v) for v in vector] + [int(v) for v in parity]

    def syndrome(self, codeword):
        return [int(v) for v in gf_matrix_vector(self.matrix, numpy.array(codeword, dtype=numpy.uint8))]
