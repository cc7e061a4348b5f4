from dataclasses import dataclass, field

from gf import (EXP, LOG, ORDER, alpha, div, inv, mul, poly_degree,
                poly_derivative, poly_eval, poly_mul, poly_scale, poly_add)


@dataclass
class Outcome:
    corrected: bool                 # row or column replaced by a codeword
    zero_syndrome: bool             # all syndromes of the word as read were zero
    corrections: dict = field(default_factory=dict)   # position -> non-zero magnitude
    reason: str = ""


def berlekamp_massey(sequence):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n, value in enumerate(sequence):
        discrepancy = value
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= mul(locator[i], sequence[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        factor = div(discrepancy, previous_discrepancy)
        update = [0] * shift + poly_scale(previous, factor)
        if 2 * length <= n:
            saved = locator
            locator = poly_add(locator, update)
            length = n + 1 - length
            previous = saved
            previous_discrepancy = discrepancy
            shift = 1
        else:
            locator = poly_add(locator, update)
            shift += 1
    return locator, length


class ReedSolomon:
    """Shortened RS code over GF(256) whose first stream symbol is the highest-degree coefficient."""

    def __init__(self, length, parity):
        self.length = length
        self.parity = parity
        self.data_length = length - parity
        generator = [1]
        for i in range(parity):
            generator = poly_mul(generator, [alpha(i), 1])
        self.generator = generator

        # feedback taps, highest degree first, without the leading 1
        self.taps = [generator[parity - 1 - i] for i in range(parity)]

    def locator(self, position):
        return alpha(self.length - 1 - position)

    # ENCODER
    def encode(self, message):
        if len(message) != self.data_length:
            raise ValueError("message must hold %d symbols" % self.data_length)
        remainder = [0] * self.parity
        for symbol in message:
            feedback = symbol ^ remainder[0]
            remainder = remainder[1:] + [0]
            if feedback:
                for i, tap in enumerate(self.taps):
                    remainder[i] ^= mul(feedback, tap)
        return list(message) + remainder

    # SYNDROMES
    def syndromes(self, word):
        result = []
        for i in range(self.parity):
            step_log = i % ORDER
            value = 0
            for symbol in word:
                if value:
                    value = EXP[LOG[value] + step_log]
                value ^= symbol
            result.append(value)
        return result

    # ERRORS AND ERASURES
    def decode(self, word, erasures=()):
        """Bounded-distance decoding: corrected when 2e + f <= parity, otherwise failed and unchanged."""
        syndromes = self.syndromes(word)
        zero = not any(syndromes)
        erasures = sorted(set(erasures))
        erased = len(erasures)
        if erased > self.parity:
            return Outcome(False, zero, reason="too many erasures")
        if zero:
            return Outcome(True, True)

        erasure_locator = [1]
        for position in erasures:
            erasure_locator = poly_mul(erasure_locator, [1, self.locator(position)])

        # Forney syndromes drop the erased positions from the sequence
        product = poly_mul(syndromes, erasure_locator)[:self.parity]
        modified = product[erased:self.parity]
        error_locator, length = berlekamp_massey(modified)
        degree = max(poly_degree(error_locator), 0)
        error_locator = error_locator[:degree + 1]
        if degree != length:
            return Outcome(False, False, reason="locator degree below its length")
        if 2 * length + erased > self.parity:
            return Outcome(False, False, reason="beyond the decoding radius")

        # root search over the code's own positions only
        roots = []
        for position in range(self.length):
            if poly_eval(error_locator, inv(self.locator(position))) == 0:
                roots.append(position)
        if len(roots) != length:
            return Outcome(False, False, reason="root count differs from degree")
        if set(roots) & set(erasures):
            return Outcome(False, False, reason="root on an erased position")

        # Forney magnitudes with the first root at alpha^0
        errata_locator = poly_mul(error_locator, erasure_locator)
        evaluator = poly_mul(syndromes, errata_locator)[:self.parity]
        derivative = poly_derivative(errata_locator)
        corrections = {}
        for position in sorted(roots + erasures):
            location = self.locator(position)
            inverse = inv(location)
            denominator = poly_eval(derivative, inverse)
            if denominator == 0:
                return Outcome(False, False, reason="repeated errata root")
            magnitude = mul(location, div(poly_eval(evaluator, inverse), denominator))
            if magnitude:
                corrections[position] = magnitude

        repaired = list(word)
        for position, magnitude in corrections.items():
            repaired[position] ^= magnitude
        assert not any(self.syndromes(repaired)), "corrected word is not a codeword"
        return Outcome(True, False, corrections)


C1 = ReedSolomon(128, 8)
C2 = ReedSolomon(32, 6)
