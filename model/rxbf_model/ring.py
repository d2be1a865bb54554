from .host import APOD, CORNER, OFFSET, PACKET_LENGTH, seed_from_bytes, tile_corner_points


class PacketParser:
    """Byte framing common to the bridge and every ring node."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.opcode = None
        self.address = None
        self.payload = []
        self.skipping = False

    @property
    def busy(self):
        return self.opcode is not None

    def feed(self, valid, value):
        events = []
        if not valid:
            if self.opcode is not None:
                events.append(("cut", self.opcode, self.address, list(self.payload)))
            self.reset()
            return events
        if self.skipping:
            return events
        if self.opcode is None:
            if value in PACKET_LENGTH:
                self.opcode = value
                events.append(("start", value))
            else:
                self.skipping = True
                events.append(("unknown", value))
            return events
        if self.address is None:
            self.address = value
            events.append(("address", self.opcode, value))
        else:
            events.append(("payload", self.opcode, self.address, len(self.payload), value))
            self.payload.append(value)
        if 2 + len(self.payload) == PACKET_LENGTH[self.opcode]:
            events.append(("end", self.opcode, self.address, list(self.payload)))
            self.reset()
        return events


def check_address(opcode, address):
    if opcode == CORNER and address & 0x08:
        raise ValueError("CORNER address bit 3 set")
    if opcode == APOD and address & 0x70:
        raise ValueError("APOD address bits 6:4 set")
    if opcode == OFFSET and address & 0xF0:
        raise ValueError("OFFSET address bits 7:4 set")


def payload_target(node, opcode, address, index):
    """Shadow field that payload byte `index` of a packet writes in `node`, or None."""
    check_address(opcode, address)
    if opcode == CORNER:
        beam = address >> 7
        point = (address & 7, (address >> 4) & 7)
        corners = tile_corner_points(node)
        if point not in corners:
            return None
        return ("seed", corners.index(point), beam, index)
    if opcode == APOD:
        if address & 0x0F != node:
            return None
        return ("apod", address >> 7, index)
    if opcode == OFFSET:
        if address & 0x0F != node:
            return None
        return ("offset", index)
    return None


class TileShadow:
    """Shadow registers of one tile, None where never written."""

    def __init__(self, node):
        self.node = node
        self.seed = [[[None] * 11 for _ in range(2)] for _ in range(4)]
        self.apod = [[None] * 16 for _ in range(2)]
        self.offset = [None, None]

    def write(self, target, value):
        kind = target[0]
        if kind == "seed":
            _, corner, beam, index = target
            self.seed[corner][beam][index] = value
        elif kind == "apod":
            _, beam, index = target
            self.apod[beam][index] = value
        else:
            self.offset[target[1]] = value

    def forget(self, target):
        self.write(target, None)

    def known(self):
        fields = [byte for corner in self.seed for beam in corner for byte in beam]
        fields += [weight for beam in self.apod for weight in beam] + self.offset
        return all(value is not None for value in fields)

    def active(self):
        """Configuration a swap copies into the tile: seeds, offsets, apodization."""
        if not self.known():
            raise ValueError(f"tile {self.node} swaps in a shadow that was never fully written")
        seeds = [[seed_from_bytes(self.seed[corner][beam]) for beam in range(2)] for corner in range(4)]
        offsets = [value - 256 if value >= 128 else value for value in self.offset]
        weights = [list(beam) for beam in self.apod]
        return seeds, offsets, weights

    def active_key(self):
        seeds, offsets, weights = self.active()
        return (
            tuple(tuple(tuple(seed) for seed in corner) for corner in seeds),
            tuple(offsets),
            tuple(tuple(beam) for beam in weights),
        )


def node_stream(node, lines):
    """Apply a ring byte stream [(valid, value)] to one node; returns the shadow and the events seen."""
    parser = PacketParser()
    shadow = TileShadow(node)
    seen = []
    for valid, value in lines:
        for event in parser.feed(valid, value):
            seen.append(event)
            if event[0] == "payload":
                target = payload_target(node, event[1], event[2], event[3])
                if target is not None:
                    shadow.write(target, event[4])
    return shadow, seen
