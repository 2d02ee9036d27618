RANK_BITS = 18
RANK_MASK = (1 << RANK_BITS) - 1
HALF_RANGE = 1 << (RANK_BITS - 1)
WINDOW = 1 << 16
INCREMENT_MAX = 65535
WINV_RESET = 256
SHIFT_RESET = 8
CAPACITY = 4680
FLOWS = 4096


# SERIAL ORDER

def serial_difference(a, b):
    """a - b as an 18-bit signed number."""
    difference = (a - b) & RANK_MASK
    if difference >= HALF_RANGE:
        difference -= 1 << RANK_BITS
    return difference


def rank_before(a, b):
    return serial_difference(a, b) < 0


def increment(length, winv, shift):
    value = (length * winv) >> shift
    return min(max(value, 1), INCREMENT_MAX)


# RANK UNIT

class RankUnit:

    def __init__(self):
        self.reset()

    def reset(self):
        self.flast = [0] * FLOWS
        self.winv = [WINV_RESET] * FLOWS
        self.shift = SHIFT_RESET
        self.vtime = 0

    def tag_live(self, flow):
        return ((self.flast[flow] - self.vtime) & RANK_MASK) < WINDOW

    def finish_time(self, flow, length, path_empty=False):
        step = increment(length, self.winv[flow], self.shift)
        if self.tag_live(flow) and not path_empty:
            return (self.flast[flow] + step) & RANK_MASK
        return (self.vtime + step) & RANK_MASK

    def admitted(self, finish):
        return ((finish - self.vtime) & RANK_MASK) < WINDOW

    def observe_result(self, rank):
        if serial_difference(rank, self.vtime) >= 0:
            self.vtime = rank

    def tag_far(self, flow):
        behind = (self.vtime - self.flast[flow]) & RANK_MASK
        return WINDOW < behind <= 3 * WINDOW

    def scrub(self):
        # Raise every tag more than 2^16 and at most 3 x 2^16 behind V to V.
        for flow in range(FLOWS):
            if self.tag_far(flow):
                self.flast[flow] = self.vtime


# PIFO

class Pifo:

    def __init__(self):
        self.entries = []
        self.serial = 0

    def __len__(self):
        return len(self.entries)

    def insert(self, rank, flow, tag=None):
        if len(self.entries) >= CAPACITY:
            raise OverflowError("insert into a full tree")
        self.entries.append((rank, self.serial, flow, tag))
        self.serial += 1

    def head(self):
        best = None
        for entry in self.entries:
            if best is None or rank_before(entry[0], best[0]):
                best = entry
        return best

    def extract(self):
        if not self.entries:
            raise IndexError("extract from an empty tree")
        best = self.head()
        self.entries.remove(best)
        return best[0], best[2], best[3]

    def allowed(self, rank):
        """True when an extract may return this rank (ties leave in any order)."""
        return all(not rank_before(entry[0], rank) for entry in self.entries)


# TRANSACTION LEVEL SCHEDULER

class Scheduler:
    """Rank unit, in-order admission and tree, with inserts landing on request.

    An enqueue that fails admission waits at the head and holds every later
    enqueue behind it.  Admitted entries stay in flight until land() moves them
    into the tree, so a test can extract before an insert reaches the root.
    """

    def __init__(self):
        self.rank_unit = RankUnit()
        self.tree = Pifo()
        self.waiting = []
        self.in_flight = []
        self.results = []

    def reset(self):
        self.__init__()

    def set_shift(self, shift):
        self.rank_unit.shift = shift

    def set_weight(self, flow, winv):
        self.rank_unit.winv[flow] = winv

    def enqueue(self, flow, length, land=True):
        self.waiting.append((flow, length))
        self.admit()
        if land:
            self.land()

    def admit(self):
        admitted = []
        while self.waiting:
            flow, length = self.waiting[0]
            path_empty = len(self.tree) == 0 and not self.in_flight
            finish = self.rank_unit.finish_time(flow, length, path_empty)
            if not self.rank_unit.admitted(finish):
                break
            self.waiting.pop(0)
            self.rank_unit.flast[flow] = finish
            self.in_flight.append((finish, flow))
            admitted.append((flow, finish))
        return admitted

    def land(self):
        for finish, flow in self.in_flight:
            self.tree.insert(finish, flow)
        self.in_flight = []

    def dequeue(self, land=True):
        rank, flow, _ = self.tree.extract()
        self.rank_unit.observe_result(rank)
        self.results.append((flow, rank))
        self.admit()
        if land:
            self.land()
        return flow, rank

    def occupancy(self):
        return len(self.tree)

    def run(self, events):
        """Apply a list of events as in tests/cases; returns the results."""
        for event in events:
            kind = event["op"]
            if kind == "shift":
                self.set_shift(event["value"])
            elif kind == "weight":
                self.set_weight(event["flow"], event["value"])
            elif kind == "enqueue":
                self.enqueue(event["flow"], event["length"], event.get("land", True))
            elif kind == "land":
                self.land()
            elif kind == "dequeue":
                self.dequeue(event.get("land", True))
            elif kind == "scrub":
                self.rank_unit.scrub()
            elif kind == "expect_vtime":
                if self.rank_unit.vtime != event["value"]:
                    raise AssertionError(
                        "V is %d, expected %d" % (self.rank_unit.vtime, event["value"]))
            elif kind == "expect_occupancy":
                if self.occupancy() != event["value"]:
                    raise AssertionError(
                        "occupancy is %d, expected %d" % (self.occupancy(), event["value"]))
            else:
                raise ValueError("unknown event %r" % kind)
        return self.results
