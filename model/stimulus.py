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


def _extended_gcd(a, b):
    if b == 0:
        return (abs(a), 1 if a >= 0 else -1, 0)
    g, u, v = _extended_gcd(b, a % b)
    return g, v, u - (a // b) * v


def _nearest_quotient(value, divisor):
    return (2 * value + divisor) // (2 * divisor) if divisor > 0 else _nearest_quotient(-value, -divisor)


def exact_taps(coefficients, total, generator, low=-2048, high=2047, attempts=200):
    """Eight samples within [low, high] whose sum of products is exactly total.

    The larger taps are set by coordinate descent from a random start, and
    the two smallest coprime taps then absorb the remainder exactly.
    """
    taps = [int(value) for value in coefficients]
    by_size = sorted((p for p in range(len(taps)) if taps[p]), key=lambda p: abs(taps[p]))
    pairs = [(a, b) for i, a in enumerate(by_size) for b in by_size[i + 1:]
             if _extended_gcd(taps[a], taps[b])[0] == 1]
    if not pairs:
        raise ValueError("no coprime pair of taps")
    a, b = pairs[0]
    others = sorted((p for p in range(len(taps)) if p not in (a, b)), key=lambda p: -abs(taps[p]))
    _, u, v = _extended_gcd(taps[a], taps[b])
    for _ in range(attempts):
        samples = [low + generator.below(high - low + 1) for _ in taps]
        samples[a] = samples[b] = 0
        for _ in range(4):
            for p in others:
                if taps[p]:
                    rest = total - sum(taps[q] * samples[q] for q in others if q != p)
                    samples[p] = max(low, min(high, _nearest_quotient(rest, taps[p])))
        remainder = total - sum(taps[q] * samples[q] for q in others)

        # x_a = u r + k c_b and x_b = v r - k c_a solve c_a x_a + c_b x_b = r
        base_a, base_b = u * remainder, v * remainder
        bounds = []
        for base, step in ((base_a, taps[b]), (base_b, -taps[a])):
            first, last = sorted(((low - base) / step, (high - base) / step))
            bounds.append((math.ceil(first), math.floor(last)))
        k_low = max(bound[0] for bound in bounds)
        k_high = min(bound[1] for bound in bounds)
        if k_low <= k_high:
            k = k_low + generator.below(k_high - k_low + 1)
            samples[a] = base_a + k * taps[b]
            samples[b] = base_b - k * taps[a]
            return samples
    raise ValueError(f"no samples reach {total}")
