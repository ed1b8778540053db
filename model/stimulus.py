import math

MASK64 = (1 << 64) - 1


class SplitMix64:
    """Small fixed generator, so that the cases do not depend on NumPy's."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9 & MASK64
        value = (value ^ (value >> 27)) * 0x94D049BB133111EB & MASK64
        return value ^ (value >> 31)

    def uniform(self):
        return (self.next() >> 11) / (1 << 53)

    def below(self, limit):
        return self.next() % limit

    def noise(self, sigma):
        # sum of twelve uniforms, zero mean and unit variance
        return sigma * (sum(self.uniform() for _ in range(12)) - 6.0)


def clip12(value):
    return max(-2048, min(2047, value))


def nearest(value):
    return math.floor(value + 0.5)


def tones(times, components, sigma, seed):
    """Samples of sum A exp(j (2 pi f t / 64 + phase)) plus noise, f in channels."""
    generator = SplitMix64(seed)
    samples = []
    for t in times:
        real = imag = 0.0
        for channel, amplitude, phase in components:
            angle = 2 * math.pi * channel * t / 64 + phase
            real += amplitude * math.cos(angle)
            imag += amplitude * math.sin(angle)
        if sigma:
            real += generator.noise(sigma)
            imag += generator.noise(sigma)
        samples.append((clip12(nearest(real)), clip12(nearest(imag))))
    return samples


def _sign(value):
    return 1 if value >= 0 else -1


def square_tone(times, channel, amplitude=2047, phase=math.pi / 64):
    """I and Q limited to +-amplitude: a tone quantized to the four diagonals."""
    samples = []
    for t in times:
        angle = 2 * math.pi * channel * t / 64 + phase
        samples.append((amplitude * _sign(math.cos(angle)), amplitude * _sign(math.sin(angle))))
    return samples


def aligned_signs(times, taps, channel=1, amplitude=2047, phase=math.pi / 64):
    """Square tone whose sign follows the coefficients, frame by frame.

    In every eighth frame each branch sums the magnitudes of its eight
    coefficients, which drives it well past the limit, so the saturated
    branch outputs land on the diagonals of the square tone.
    """
    samples = []
    for t in times:
        frame, branch = divmod(t, 64)
        weight = _sign(int(taps[(7 - frame) % 8][branch]))
        angle = 2 * math.pi * channel * t / 64 + phase
        samples.append((weight * amplitude * _sign(math.cos(angle)),
                        weight * amplitude * _sign(math.sin(angle))))
    return samples
