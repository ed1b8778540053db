from dataclasses import dataclass, field

BEAMS = 4


@dataclass
class Rotation:
    samples: list
    flags: list
    clock: int


@dataclass
class Distributor:
    """Tag rules of the sample bus, one call per clk_samp clock."""

    started: bool = False
    expected: int = 0
    slots: list = field(default_factory=lambda: [0] * BEAMS)
    flags: list = field(default_factory=lambda: [False] * BEAMS)
    rotations: list = field(default_factory=list)
    clock: int = 0

    def _zero(self, first, last):
        for slot in range(first, last):
            self.slots[slot] = 0
            self.flags[slot] = True

    def _hand_over(self):
        self.rotations.append(Rotation(self.slots, self.flags, self.clock - 1))
        self.slots = [0] * BEAMS
        self.flags = [False] * BEAMS
        self.expected = 0

    def step(self, valid, tag, data):
        self.clock += 1
        if not valid:
            return
        if not self.started:
            if tag != 0:
                return
            self.started = True

        expected = self.expected
        if tag == expected - 1:
            self.slots[tag] = 0
            self.flags[tag] = True
            return

        if tag < expected - 1:
            self._zero(expected, BEAMS)
            self._hand_over()
            expected = 0
        self._zero(expected, tag)
        self.slots[tag] = data
        if tag == BEAMS - 1:
            self._hand_over()
        else:
            self.expected = tag + 1


def distribute(stream):
    """Rotations of a stream of (valid, tag, data) clocks."""
    distributor = Distributor()
    for valid, tag, data in stream:
        distributor.step(valid, tag, data)
    return distributor.rotations


def in_first(beam, rotation):
    return rotation % 64 == 16 * beam
