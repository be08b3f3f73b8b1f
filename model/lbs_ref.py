from bisect import bisect_left
from collections import Counter
from dataclasses import dataclass, field

PORTS = 4
TAG_BITS = 10
FIFO_DEPTH = 8

# REGISTER MAP
REVISION = 2
ID_VALUES = {1: 0x4C42_5301, 2: 0x4C42_5302}
ADDR_BITS = 12
WORD_BITS = 32
ADDR_ID = 0x000
ADDR_SCRATCH = 0x001
ADDR_SLOT = 0x002
RC_BASE = 0x010
COR_BASE = 0x020
COUNTER_NAMES = ("in", "out", "dropped")
REGISTER_NAMES = {"in": "IN", "out": "OUT", "dropped": "DROP"}


class CheckError(AssertionError):
    pass


@dataclass
class Cell:
    src: int
    dest: int
    tag: int
    data: object
    index: int                  # place in its flow
    order: int                  # place among its source's cells
    time: int
    epoch: int
    delivered: int = None       # time of delivery
    delivered_epoch: int = None

    @property
    def side(self):
        return (self.tag << 2) | self.src


@dataclass
class Window:
    port: int
    start: int
    end: int = None

    def open_at(self, time):
        return self.start <= time and (self.end is None or time < self.end)


@dataclass
class Expected:
    tag: int
    src: int
    data: object
    must: bool

    @property
    def side(self):
        return (self.tag << 2) | self.src


@dataclass
class Counters:
    low: dict = field(default_factory=lambda: {"in": 0, "out": 0, "dropped": 0})
    high: dict = field(default_factory=lambda: {"in": 0, "out": 0, "dropped": 0})

    def range(self, name):
        return (self.low[name], self.high[name])


@dataclass
class Access:
    write: bool
    addr: int
    value: int                  # data read or written
    time: int
    epoch: int


class Reference:
    """Function of the fabric at the level of whole cells, and of its
    register map at the level of counts between core resets.

    Calls are made in simulation order. Every cell that the port accepted
    whole is offered, every cell seen leaving a tx port is delivered, and
    every register access is logged when the master takes reg_ack. An
    access whose reg_ack the master took before a core reset is not served
    again after it. One that a core reset meets before its reg_ack is served
    after the reset and logged then.
    """

    def __init__(self, ports=PORTS, fifo_depth=FIFO_DEPTH, revision=REVISION):
        if revision not in ID_VALUES:
            raise ValueError(f"register map revision {revision} unknown")
        self.ports = ports
        self.revision = revision
        # A port reset or a core reset can catch this many of a source's
        # last cells in the ingress FIFO, its pin register and the assembler.
        self.ingress_cells = fifo_depth // 4 + 1
        self.time = 0
        self.epoch = 0
        self.core_resets = []
        self.resets = {p: [] for p in range(ports)}
        self.holds = {p: [] for p in range(ports)}
        self.flows = {(s, d): [] for s in range(ports) for d in range(ports)}
        self.by_source = {s: [] for s in range(ports)}
        self.partials = []      # (src, time, epoch, certain)
        self.last = {}          # flow -> index of the last delivered cell
        self.accesses = []
        self.scratch = 0
        self.since_clear = {(p, n): 0 for p in range(ports) for n in COUNTER_NAMES}

    # EVENTS

    def _tick(self):
        self.time += 1
        return self.time

    def _check_port(self, port):
        if not 0 <= port < self.ports:
            raise ValueError(f"port {port} out of range")

    @staticmethod
    def _open(windows, time):
        return any(w.open_at(time) for w in windows)

    def in_reset(self, port):
        return self._open(self.resets[port], self.time + 1)

    def held(self, port):
        return self._open(self.holds[port], self.time + 1)

    def offer(self, src, dest, tag, data):
        self._check_port(src)
        self._check_port(dest)
        if not 0 <= tag < 1 << TAG_BITS:
            raise ValueError(f"tag {tag} out of range")
        if self.in_reset(src):
            raise ValueError(f"cell offered to port {src} in reset")
        time = self._tick()
        flow = self.flows[(src, dest)]
        cell = Cell(src, dest, tag, data, len(flow), len(self.by_source[src]), time, self.epoch)
        flow.append(cell)
        self.by_source[src].append(cell)
        return cell

    def partial(self, src, counted=None):
        """A cell cut at ingress: counted is True for a malformed cell, None
        for one cut by a reset, which may or may not have reached the VOQ."""
        self._check_port(src)
        self.partials.append((src, self._tick(), self.epoch, counted))

    def hold(self, port, on):
        self._window(self.holds, port, on)

    def port_reset(self, port, on):
        self._window(self.resets, port, on)

    def _window(self, table, port, on):
        self._check_port(port)
        time = self._tick()
        windows = table[port]
        is_open = bool(windows) and windows[-1].end is None
        if on and not is_open:
            windows.append(Window(port, time))
        elif not on and is_open:
            windows[-1].end = time

    def core_reset(self):
        self.core_resets.append(self._tick())
        self.epoch += 1
        self.scratch = 0
        for key in self.since_clear:
            self.since_clear[key] = 0

    # DELIVERY

    def deliver(self, port, tag, src, data):
        """Log one cell leaving tx port `port` with egress sideband {tag, src}."""
        self._check_port(port)
        self._check_port(src)
        if self.in_reset(port):
            raise CheckError(f"port {port}: cell leaves while the port is in reset")
        if self.held(port):
            raise CheckError(f"port {port}: cell leaves while the port is held")
        time = self._tick()
        key = (src, port)
        flow = self.flows[key]
        start = self.last.get(key, -1) + 1
        match = None
        for cell in flow[start:]:
            if cell.tag == tag and cell.data == data:
                match = cell
                break
        if match is None:
            if any(c.tag == tag and c.data == data for c in flow[:start]):
                raise CheckError(f"port {port}: cell tag {tag} from {src} is out of order or delivered twice")
            raise CheckError(f"port {port}: cell tag {tag} from {src} was never offered")
        for skipped in flow[start:match.index]:
            if not self._loss_events(skipped, time):
                raise CheckError(
                    f"port {port}: cell {skipped.index} of flow {src}->{port} (tag {skipped.tag}) "
                    f"was lost with no reset to explain it")
        match.delivered = time
        match.delivered_epoch = self.epoch
        self.last[key] = match.index
        return match

    # LOSS EXPLANATIONS
    # A missing cell must have been caught by a core reset, by a port reset
    # of its source while it was among the last cells in the ingress, or by
    # a port reset of its destination after it was offered.

    def _last_before(self, cell, time):
        before = [c for c in self.by_source[cell.src] if c.time < time]
        return any(c is cell for c in before[-self.ingress_cells:])

    def _loss_events(self, cell, until=None):
        until = self.time + 1 if until is None else until
        events = []
        for t in self.core_resets:
            if cell.time < t < until:
                events.append(("core", t))
                break
        for w in self.resets[cell.src]:
            if cell.time < w.start < until and self._last_before(cell, w.start):
                events.append(("ingress", cell.src, w.start))
                break
        for w in self.resets[cell.dest]:
            if w.start < until and (w.end is None or w.end > cell.time):
                events.append(("egress", cell.dest, w.start))
        return events

    # EXPECTED OUTPUT

    def expected(self, port):
        """Cells expected at tx port `port`, in offer order. Cells of
        different sources have no order between them."""
        cells = sorted((c for (s, d), f in self.flows.items() if d == port for c in f),
                       key=lambda c: c.time)
        return [Expected(c.tag, c.src, c.data, not self._loss_events(c)) for c in cells]

    # FULL CHECK

    def check(self, final=True):
        """Check order, exactly-once delivery and every loss. With final set,
        every cell must have left or be explained as lost."""
        if final:
            for p in range(self.ports):
                if self.held(p) or self.in_reset(p):
                    raise ValueError(f"final check while port {p} is held or in reset")
        for key, flow in self.flows.items():
            limit = len(flow) if final else self.last.get(key, -1) + 1
            runs = []
            for cell in flow[:limit]:
                if cell.delivered is None:
                    if runs and runs[-1][-1].index == cell.index - 1:
                        runs[-1].append(cell)
                    else:
                        runs.append([cell])
            segments = []
            for run in runs:
                after = run[-1].index + 1
                until = self.time + 1
                if after < len(flow) and flow[after].delivered is not None:
                    until = flow[after].delivered
                segments.extend(self._segments(key, run, until))
            self._match(key, flow, segments)

    def _segments(self, key, run, until):
        # Split a run of lost cells into the fewest pieces that one event
        # each can explain, in flow order.
        pieces = []
        for cell in run:
            events = set(self._loss_events(cell, until))
            if not events:
                raise CheckError(
                    f"flow {key[0]}->{key[1]}: cell {cell.index} (tag {cell.tag}) "
                    f"lost with no reset to explain it")
            if pieces and pieces[-1][1] & events:
                pieces[-1][0].append(cell)
                pieces[-1][1] &= events
            else:
                pieces.append([[cell], events])
        return pieces

    def _match(self, key, flow, segments):
        # One event catches at most one run of a flow.
        options = [sorted(events, key=lambda e: e[-1]) for _, events in segments]
        owner = {}

        def assign(i, seen):
            for event in options[i]:
                if event in seen:
                    continue
                seen.add(event)
                if event not in owner or assign(owner[event], seen):
                    owner[event] = i
                    return True
            return False

        for i, (cells, _) in enumerate(segments):
            if not assign(i, set()):
                raise CheckError(
                    f"flow {key[0]}->{key[1]}: lost cells from {cells[0].index} "
                    f"need a reset of their own")

        # A cell offered before a core reset and delivered after it left
        # from the egress buffer, ahead of the cells lost in the core, or
        # from the ingress FIFO as one of its source's last cells.
        for event, i in owner.items():
            if event[0] != "core":
                continue
            t = event[1]
            end = segments[i][0][-1].index
            for cell in flow[end + 1:]:
                if cell.time < t < (cell.delivered or 0) and not self._last_before(cell, t):
                    raise CheckError(
                        f"flow {key[0]}->{key[1]}: cell {cell.index} (tag {cell.tag}) "
                        f"delivered after a core reset that lost an earlier cell")

    # COUNTERS

    def counters(self, final=True):
        """Counters of each port since the last core reset, as (low, high)
        per name. The range is one value unless a reset leaves it open.
        Without final, cells that have not left may still be on their way."""
        now = self.epoch
        result = {p: Counters() for p in range(self.ports)}
        for _, spread in self._contributions(final):
            for (port, name, epoch), (low, high) in spread.items():
                if epoch == now:
                    result[port].low[name] += low
                    result[port].high[name] += high
        return result

    def _contributions(self, final):
        # What each cell and each cut adds to every counter of every epoch,
        # as (time logged, {(port, name, epoch): (fewest, most)}).
        items = []
        for flow in self.flows.values():
            for cell in flow:
                items.append((cell.time, self._spread(self._count_options(cell, final))))
        for src, time, epoch, counted in self.partials:
            options = [[(src, "dropped", epoch)]] if counted else [[], [(src, "dropped", epoch)]]
            items.append((time, self._spread(options)))
        items.sort(key=lambda item: item[0])
        return items

    @staticmethod
    def _spread(options):
        tallies = [Counter(option) for option in options]
        keys = set().union(*tallies)
        return {key: (min(t[key] for t in tallies), max(t[key] for t in tallies)) for key in keys}

    def _epoch_at(self, time):
        return sum(1 for t in self.core_resets if t < time)

    def _count_options(self, cell, final):
        s, d, e = cell.src, cell.dest, cell.epoch
        if cell.delivered is not None:
            if cell.delivered_epoch == e:
                return [[(s, "in", e), (d, "out", e)]]
            options = [[(s, "in", e), (d, "out", e)]]
            if cell.delivered_epoch >= e + 1:
                options.append([(s, "in", e + 1), (d, "out", e + 1)])
            return options
        options = [] if final else [[], [(s, "in", e)], [(s, "in", e), (d, "out", e)]]
        if not final:
            # A cell still in the ingress FIFO at a core reset is counted
            # after it, like one that survives the reset and leaves.
            for t in self.core_resets:
                if cell.time < t:
                    if self._last_before(cell, t):
                        options.append([(s, "in", e + 1)])
                        options.append([(s, "in", e + 1), (d, "out", e + 1)])
                    break
        for event in self._loss_events(cell):
            if event[0] == "core":
                options.append([(s, "in", e)])
                options.append([(s, "dropped", e + 1)])
            elif event[0] == "ingress":
                options.append([])
                options.append([(s, "dropped", self._epoch_at(event[2]))])
            else:
                for w in self.resets[d]:
                    if w.start == event[2]:
                        end = self.epoch if w.end is None else self._epoch_at(w.end)
                        for epoch in range(self._epoch_at(w.start), end + 1):
                            options.append([(s, "in", e), (d, "dropped", epoch)])
                            options.append([(s, "in", e), (d, "out", epoch)])
        return options or [[]]

    def check_counters(self, values, final=True):
        """values maps port to (cells in, cells out, cells dropped) as read
        at the RC addresses after every logged access. What the COR reads and
        clears of the current epoch took is no longer in the counter."""
        expected = self.counters(final)
        bounds = self._count_bounds(final)
        for port, read in values.items():
            for name, value in zip(COUNTER_NAMES, read):
                low, high = expected[port].range(name)
                cleared_low, cleared_high, since, _, _ = self._trace(port, name, self.epoch, bounds)
                low, high = max(low - cleared_high, since), high - cleared_low
                if not low <= value <= high:
                    raise CheckError(
                        f"port {port}: cells {name} reads {value}, expected {_span(low, high)}")

    # REGISTER PORT

    def decode(self, addr):
        """The register at a word address as (kind, port, name), kind being
        "id", "scratch", "slot", "rc", "cor" or "zero"."""
        if not 0 <= addr < 1 << ADDR_BITS:
            raise ValueError(f"address {addr:#x} out of range")
        if addr == ADDR_ID:
            return ("id", None, None)
        if addr == ADDR_SCRATCH:
            return ("scratch", None, None)
        if addr == ADDR_SLOT:
            return ("slot", None, None)
        base, port, k = addr & ~0xF, (addr >> 2) & 3, addr & 3
        if k == 3 or not (base == RC_BASE or (base == COR_BASE and self.revision >= 2)):
            return ("zero", None, None)
        if port >= self.ports:
            raise ValueError(f"address {addr:#x} names port {port}, which the model lacks")
        return ("rc" if base == RC_BASE else "cor", port, COUNTER_NAMES[k])

    def register_name(self, addr):
        kind, port, name = self.decode(addr)
        if kind == "rc":
            return f"{REGISTER_NAMES[name]}_{port}"
        if kind == "cor":
            return f"{REGISTER_NAMES[name]}_COR_{port}"
        return {"id": "ID", "scratch": "SCRATCH", "slot": "SLOT"}.get(kind, f"{addr:#05x}")

    @staticmethod
    def _check_word(value):
        if not 0 <= value < 1 << WORD_BITS:
            raise ValueError(f"{value} is not a {WORD_BITS}-bit word")

    def reg_read(self, addr, value):
        """Log a read whose reg_ack the master took, with the data returned.
        The access is taken to have begun after the one before it was
        logged, as the handshake requires."""
        kind, port, name = self.decode(addr)
        self._check_word(value)
        expect = {"id": ID_VALUES[self.revision], "scratch": self.scratch, "zero": 0}.get(kind)
        if expect is not None and value != expect:
            raise CheckError(f"{self.register_name(addr)} reads {value:#010x}, expected {expect:#010x}")
        if kind == "slot" and value >> 4:
            raise CheckError(f"SLOT reads {value:#010x}, bits 31:4 must be 0")
        if kind in ("rc", "cor"):
            key = (port, name)
            if value < self.since_clear[key]:
                raise CheckError(
                    f"{self.register_name(addr)} reads {value} after {self.since_clear[key]} "
                    f"with no clear between")
            self.since_clear[key] = 0 if kind == "cor" else value
        self.accesses.append(Access(False, addr, value, self._tick(), self.epoch))

    def reg_write(self, addr, data):
        """Log a write whose reg_ack the master took."""
        kind, port, name = self.decode(addr)
        self._check_word(data)
        self._write(kind, port, name, data)
        self.accesses.append(Access(True, addr, data, self._tick(), self.epoch))

    def _write(self, kind, port, name, data):
        if kind == "scratch":
            self.scratch = data
        elif kind in ("rc", "cor"):
            self.since_clear[(port, name)] = 0

    # SUM RULE
    # Between core resets the COR reads of a counter, the unseen clears and
    # a final read add up to the cells counted. An increment in the clearing
    # cycle stays in the counter, so none is lost or counted twice.

    def _count_bounds(self, final):
        # Per (port, name, epoch): the times at which events were logged
        # with running sums of the least and the most that they add, and the
        # delivery times that fix a count.
        totals = {}
        for time, spread in self._contributions(final):
            for key, (fewest, most) in spread.items():
                times, lows, highs = totals.setdefault(key, ([], [0], [0]))
                times.append(time)
                lows.append(lows[-1] + fewest)
                highs.append(highs[-1] + most)
        certain = {}
        for flow in self.flows.values():
            for cell in flow:
                if cell.delivered is not None and cell.delivered_epoch == cell.epoch:
                    for key in ((cell.src, "in", cell.epoch), (cell.dest, "out", cell.epoch)):
                        certain.setdefault(key, []).append(cell.delivered)
        for times in certain.values():
            times.sort()
        return totals, certain

    def _effect(self, access, port, name):
        # "read" for an RC read, "clear" for a COR read, "lost" for a write,
        # whose clear nobody sees
        kind, p, n = self.decode(access.addr)
        if kind not in ("rc", "cor") or (p, n) != (port, name):
            return None
        if access.write:
            return "lost"
        return "clear" if kind == "cor" else "read"

    def _trace(self, port, name, epoch, bounds):
        # Bounds on the count at the counter's last clear in the epoch, the
        # value read since that clear, the last thing done to it and whether
        # anything cleared it.
        totals, certain = bounds
        times, _, highs = totals.get((port, name, epoch), ([], [0], [0]))
        delivered = certain.get((port, name, epoch), [])
        low = high = since = 0
        last = None
        cleared = False
        start = 0
        for access in self.accesses:
            effect = self._effect(access, port, name) if access.epoch == epoch else None
            if effect:
                # The counter counted at least the cells delivered before the
                # access began and at most what was logged before its ack.
                least = bisect_left(delivered, start)
                most = highs[bisect_left(times, access.time)]
                if effect == "lost":
                    low, high, since = max(low + since, least), most, 0
                else:
                    value = access.value
                    if low + value > most:
                        raise CheckError(
                            f"port {port}: cells {name}: the reads since the core reset add up to "
                            f"{low + value} at {self.register_name(access.addr)}, but at most "
                            f"{most} were counted by then")
                    if high + value < least:
                        raise CheckError(
                            f"port {port}: cells {name}: the reads since the core reset add up to "
                            f"{high + value} at {self.register_name(access.addr)}, but at least "
                            f"{least} were counted by then")
                    low, high = max(low, least - value), min(high, most - value)
                    if effect == "clear":
                        low, high, since = low + value, high + value, 0
                    else:
                        since = value
                last = effect
                cleared = cleared or effect != "read"
            start = access.time
        return low, high, since, last, cleared

    def check_registers(self, final=True):
        """Check the logged counter accesses of every core-reset epoch
        against the counts. Every event must be logged before a read that
        can see its count. With final set, a counter cleared in the current
        epoch must have been read last once the counts settled, and its COR
        reads plus that read must equal its count exactly, less at most what
        the writes cleared unseen."""
        if final:
            for p in range(self.ports):
                if self.held(p) or self.in_reset(p):
                    raise ValueError(f"final check while port {p} is held or in reset")
        bounds = self._count_bounds(final)
        for epoch in range(self.epoch + 1):
            for port in range(self.ports):
                for name in COUNTER_NAMES:
                    low, high, since, last, cleared = self._trace(port, name, epoch, bounds)
                    if not final or epoch < self.epoch or not cleared:
                        continue
                    _, lows, highs = bounds[0].get((port, name, epoch), ([], [0], [0]))
                    counted = (lows[-1], highs[-1])
                    if last == "lost":
                        raise ValueError(f"port {port}: cells {name} is not read after its last clear")
                    if low + since > counted[1] or high + since < counted[0]:
                        raise CheckError(
                            f"port {port}: cells {name}: the reads since the core reset add up to "
                            f"{_span(low + since, high + since)}, but {_span(*counted)} were counted")


def _span(low, high):
    return f"{low}" if low == high else f"{low} to {high}"


def replay(steps, ports=PORTS, fifo_depth=FIFO_DEPTH, revision=REVISION):
    """Run a list of steps such as ("offer", src, dest, tag, data),
    ("deliver", port, tag, src, data), ("hold", port, on),
    ("reset", port, on), ("core_reset",), ("partial", src),
    ("read", addr, value) and ("write", addr, data)."""
    ref = Reference(ports, fifo_depth, revision)
    calls = {"offer": ref.offer, "deliver": ref.deliver, "hold": ref.hold,
             "reset": ref.port_reset, "core_reset": ref.core_reset, "partial": ref.partial,
             "read": ref.reg_read, "write": ref.reg_write}
    for step in steps:
        calls[step[0]](*step[1:])
    return ref
