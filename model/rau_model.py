"""Transaction-level reference model of rau_top: fragments in, packets, counters and registers out."""

import os
import re

NUM_PORTS = 4
NUM_CTX = 8
# Descriptors per context follow the RTL's package
with open(os.path.join(os.path.dirname(__file__), "..", "rtl", "rau_pkg.sv")) as package:
    HOLES = int(re.search(r"localparam int HOLES = (\d+);", package.read()).group(1))
UNITS = 256
UNIT_BYTES = 8

# Counter kinds, in ev_count order
ACCEPTED = 0
COMPLETED = 1
OVERLAP = 2
DESC_OVERFLOW = 3
TIMEOUT = 4
NO_CONTEXT = 5
DUPLICATE = 6
MALFORMED = 7
OVERSIZE = 8
NUM_KINDS = 9
KIND_NAMES = ["accepted", "completed", "overlap", "desc_overflow", "timeout",
              "no_context", "duplicate", "malformed", "oversize"]

VALID_LAST_KEEP = (0x1, 0x3, 0x7, 0xF)


def checksum(payload):
    total = 0
    for i in range(0, len(payload), 2):
        high = payload[i]
        low = payload[i + 1] if i + 1 < len(payload) else 0
        total += (high << 8) | low
        total = (total & 0xFFFF) + (total >> 16)
    return total


class Fragment:
    """One fragment as it crosses the port: header fields and 32-bit beats (data, keep)."""

    def __init__(self, key, offset, length, mf, beats):
        self.key = key
        self.offset = offset
        self.length = length
        self.mf = mf
        self.beats = beats

    @property
    def first_unit(self):
        return self.offset

    @property
    def last_unit(self):
        return self.offset + (self.length + UNIT_BYTES - 1) // UNIT_BYTES - 1

    def received_bytes(self):
        data = bytearray()
        for data_word, keep in self.beats:
            for lane in range(4):
                if keep >> lane & 1:
                    data.append(data_word >> (8 * lane) & 0xFF)
        return bytes(data)

    def passes_length_check(self):
        for data_word, keep in self.beats[:-1]:
            if keep != 0xF:
                return False
        if self.beats[-1][1] not in VALID_LAST_KEEP:
            return False
        return len(self.received_bytes()) == self.length


class Datagram:
    def __init__(self, port, key, payload):
        self.port = port
        self.key = key
        self.payload = bytes(payload)
        self.length = len(payload)
        self.checksum = checksum(self.payload)

    def record(self):
        return (self.port << 30) | (self.length << 16) | self.checksum


class Context:
    def __init__(self):
        self.state = "free"
        self.key = None
        self.generation = 0
        self.holes = []
        self.saw_last = False
        self.total = 0
        self.window = bytearray(UNITS * UNIT_BYTES)


class Partition:
    """One port's partition. Fragments are taken in arrival order, each as a whole."""

    def __init__(self, port, holes=HOLES):
        self.port = port
        self.hole_limit = holes
        self.contexts = [Context() for _ in range(NUM_CTX)]
        self.reject = []
        self.counters = [0] * NUM_KINDS
        self.completed = []

    def find(self, key, states):
        for index, context in enumerate(self.contexts):
            if context.state in states and context.key == key:
                return index
        return None

    def free_count(self):
        return sum(1 for context in self.contexts if context.state == "free")

    def retire(self, index):
        self.contexts[index].state = "free"
        self.contexts[index].key = None

    def enter_reject(self, key):
        if key in self.reject:
            return
        if len(self.reject) == 2:
            self.reject.pop(0)
        self.reject.append(key)

    # Returns the outcome name of one fragment
    def receive(self, fragment):
        count = self.counters

        # Malformed header
        if fragment.length == 0 or (fragment.mf and fragment.length % UNIT_BYTES):
            count[MALFORMED] += 1
            active = self.find(fragment.key, ("active",))
            if active is not None:
                self.retire(active)
            return "malformed"

        # Oversize and reject table
        if fragment.last_unit > UNITS - 1 or fragment.key in self.reject:
            count[OVERSIZE] += 1
            if fragment.last_unit > UNITS - 1:
                self.enter_reject(fragment.key)
            active = self.find(fragment.key, ("active",))
            if active is not None:
                self.retire(active)
            return "oversize"

        if self.find(fragment.key, ("complete",)) is not None:
            count[DUPLICATE] += 1
            return "duplicate"

        index = self.find(fragment.key, ("active",))
        if index is None:
            if self.free_count() == 0:
                count[NO_CONTEXT] += 1
                return "no_context"
            index = next(i for i, c in enumerate(self.contexts) if c.state == "free")
            context = self.contexts[index]
            context.state = "active"
            context.key = fragment.key
            context.generation ^= 1
            context.holes = [[0, UNITS - 1]]
            context.saw_last = False
            context.window = bytearray(UNITS * UNIT_BYTES)
        context = self.contexts[index]

        outcome = self.update_holes(context, fragment)
        if outcome != "accepted":
            count[OVERLAP if outcome == "overlap" else DESC_OVERFLOW] += 1
            self.retire(index)
            return outcome
        count[ACCEPTED] += 1

        # Length check at the last beat
        if not fragment.passes_length_check():
            count[MALFORMED] += 1
            self.retire(index)
            return "truncated"

        start = fragment.offset * UNIT_BYTES
        context.window[start:start + fragment.length] = fragment.received_bytes()
        if not fragment.mf:
            context.total = start + fragment.length

        if context.saw_last and not context.holes:
            count[COMPLETED] += 1
            context.state = "complete"
            datagram = Datagram(self.port, context.key, context.window[:context.total])
            datagram.context = index
            self.completed.append(datagram)
            return "completed"
        return "accepted"

    def update_holes(self, context, fragment):
        first = fragment.first_unit
        last = fragment.last_unit
        holes = context.holes

        # An MF-clear fragment cuts the hole that holds it, which must still end at 255
        if not fragment.mf:
            if context.saw_last:
                return "overlap"
            tail = next((h for h in holes if h[0] <= first <= h[1]), None)
            if tail is None or tail[1] != UNITS - 1:
                return "overlap"
            tail[1] = last
            context.saw_last = True

        hole = next((h for h in holes if h[0] <= first and last <= h[1]), None)
        if hole is None:
            return "overlap"
        if hole[0] == first and hole[1] == last:
            holes.remove(hole)
        elif hole[0] == first:
            hole[0] = last + 1
        elif hole[1] == last:
            hole[1] = first - 1
        else:
            if len(holes) == self.hole_limit:
                return "desc_overflow"
            holes.append([last + 1, hole[1]])
            hole[1] = first - 1
        return "accepted"

    # Drain of a complete datagram ended, its context is free again
    def drained(self, datagram):
        self.retire(datagram.context)

    # A long wait with ticks running: every active context and reject entry expires
    def expire_all(self):
        for index, context in enumerate(self.contexts):
            if context.state == "active":
                self.counters[TIMEOUT] += 1
                self.retire(index)
        self.reject = []


def egress_packet(datagram):
    """Beats (data, keep, last, user) of one datagram's AXI4-Stream packet."""
    key = datagram.key
    word0 = key >> 24
    protocol = key >> 16 & 0xFF
    identification = key & 0xFFFF
    word1 = (protocol << 48) | (identification << 32) | datagram.length
    beats = [((word1 << 64) | word0, 0xFFFF, 0, 0)]

    payload = datagram.payload
    for start in range(0, len(payload), 16):
        chunk = payload[start:start + 16]
        data = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        last = start + 16 >= len(payload)
        beats.append((data, keep, int(last), datagram.record() if last else 0))
    return beats


class Registers:
    """Register file as seen over AHB-Lite. Counter values come from the partitions."""

    ID_VALUE = 0x52410100
    TICK_RESET = 117188
    TIMEOUT_RESET = 30

    def __init__(self, partitions):
        self.partitions = partitions
        self.enable = 0
        self.tick = self.TICK_RESET
        self.timeout = self.TIMEOUT_RESET

    # Returns (error, read data); status bits assume an idle block
    def access(self, write, address, data=0, size=2):
        if size != 2:
            return True, 0
        if write:
            if address == 0x004:
                self.enable = data & 1
            elif address == 0x00C:
                self.tick = data & 0xFFFFFF
            elif address == 0x010:
                self.timeout = data & 0xFF
            return False, 0
        if address == 0x000:
            return False, self.ID_VALUE
        if address == 0x004:
            return False, self.enable
        if address == 0x008:
            return False, 0x1F | (self.enable << 5)
        if address == 0x00C:
            return False, self.tick
        if address == 0x010:
            return False, self.timeout
        if address == 0x014:
            return False, 0
        if 0x100 <= address < 0x200 and address % 4 == 0:
            port = (address - 0x100) // 0x40
            kind = (address - 0x100) % 0x40 // 4
            if kind < NUM_KINDS:
                return False, self.partitions[port].counters[kind] & 0xFFFFFFFF
        return False, 0
