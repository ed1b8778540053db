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
    events: list = field(default_factory=list)
    clock: int = 0
    raised: int = 0

    def _zero(self, first, last):
        for slot in range(first, last):
            self.slots[slot] = 0
            self.flags[slot] = True
            self.raised |= 1 << slot

    def _hand_over(self):
        self.rotations.append(Rotation(self.slots, self.flags, self.clock - 1))
        self.slots = [0] * BEAMS
        self.flags = [False] * BEAMS
        self.expected = 0

    def step(self, valid, tag, data):
        self.clock += 1
        self.raised = 0
        if not valid:
            return
        if not self.started:
            if tag != 0:
                return
            self.started = True
        self._apply(tag, data)
        if self.raised:
            self.events.append((self.clock - 1, self.raised))

    def _apply(self, tag, data):
        expected = self.expected
        if tag == expected - 1:
            self.slots[tag] = 0
            self.flags[tag] = True
            self.raised |= 1 << tag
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


def run_distributor(stream):
    distributor = Distributor()
    for valid, tag, data in stream:
        distributor.step(valid, tag, data)
    return distributor


def distribute(stream):
    """Rotations of a stream of (valid, tag, data) clocks."""
    return run_distributor(stream).rotations


def input_fault_events(stream):
    """(clock, beams) for every clock whose sample raises input fault flags."""
    return run_distributor(stream).events


def in_first(beam, rotation):
    return rotation % 64 == 16 * beam
