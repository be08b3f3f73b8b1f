import random
import sys
import unittest

from lbs_ref import COUNTER_NAMES, CheckError, Reference, replay

IN, OUT, DROP = range(3)


def offer_all(ref, cells):
    return [ref.offer(s, d, tag, data) for s, d, tag, data in cells]


def rc(port, k):
    return 0x010 + 4 * port + k


def cor(port, k):
    return 0x020 + 4 * port + k


def counted_traffic(seed, cells=80, reads=40, writes=False):
    """Traffic with a counter kept beside the log. Each cell is counted in
    and then out at random points between its offer and its delivery, and
    reads (and writes, if asked for) at random points return what the
    counter holds or clear it."""
    rng = random.Random(seed)
    counts = {(p, n): 0 for p in range(4) for n in COUNTER_NAMES}
    plan = [(rng.randrange(4), rng.randrange(4)) for _ in range(cells)]
    stage = [0] * cells         # 0 waiting, 1 offered, 2 in, 3 out, 4 delivered
    before = {}
    ahead = [None] * cells      # the cell before it in its flow
    for n, flow in enumerate(plan):
        ahead[n] = before.get(flow)
        before[flow] = n
    steps = []

    def read(port, k, clear):
        key = (port, COUNTER_NAMES[k])
        steps.append(("read", (cor if clear else rc)(port, k), counts[key]))
        if clear:
            counts[key] = 0

    while min(stage) < 4 or reads:
        ready = [n for n in range(cells) if stage[n] < 4
                 and (stage[n] > 0 or n == stage.index(0))
                 and (ahead[n] is None or stage[ahead[n]] > stage[n])]
        if reads and (not ready or rng.random() < 0.2):
            port, k = rng.randrange(4), rng.randrange(3)
            if writes and rng.random() < 0.2:
                steps.append(("write", rng.choice((rc, cor))(port, k), rng.getrandbits(32)))
                counts[(port, COUNTER_NAMES[k])] = 0
            else:
                read(port, k, rng.random() < 0.7)
            reads -= 1
            continue
        n = rng.choice(ready)
        src, dest = plan[n]
        stage[n] += 1
        if stage[n] == 1:
            steps.append(("offer", src, dest, n % 1024, n))
        elif stage[n] == 2:
            counts[(src, "in")] += 1
        elif stage[n] == 3:
            counts[(dest, "out")] += 1
        else:
            steps.append(("deliver", dest, n % 1024, src, n))

    for port in range(4):
        for k in range(3):
            read(port, k, False)
    return steps


class QuietTraffic(unittest.TestCase):

    def setUp(self):
        rng = random.Random(7)
        self.ref = Reference()
        self.cells = offer_all(self.ref, [
            (rng.randrange(4), rng.randrange(4), rng.randrange(1024), rng.getrandbits(512))
            for _ in range(200)])

    def deliver_shuffled(self, seed):
        # Flows keep their order, but flows interleave freely at an output.
        rng = random.Random(seed)
        queues = {}
        for c in self.cells:
            queues.setdefault((c.src, c.dest), []).append(c)
        while queues:
            key = rng.choice(sorted(queues))
            c = queues[key].pop(0)
            if not queues[key]:
                del queues[key]
            self.ref.deliver(c.dest, c.tag, c.src, c.data)

    def test_expected_sideband(self):
        out = self.ref.expected(2)
        want = [c for c in self.cells if c.dest == 2]
        self.assertEqual([e.side for e in out], [(c.tag << 2) | c.src for c in want])
        self.assertTrue(all(e.must for e in out))

    def test_delivery_and_counters(self):
        self.deliver_shuffled(1)
        self.ref.check()
        counters = self.ref.counters()
        for p in range(4):
            sent = sum(1 for c in self.cells if c.src == p)
            received = sum(1 for c in self.cells if c.dest == p)
            self.assertEqual(counters[p].range("in"), (sent, sent))
            self.assertEqual(counters[p].range("out"), (received, received))
            self.assertEqual(counters[p].range("dropped"), (0, 0))

    def test_wrong_counter_rejected(self):
        self.deliver_shuffled(2)
        counters = self.ref.counters()
        values = {p: (counters[p].low["in"], counters[p].low["out"], 0) for p in range(4)}
        self.ref.check_counters(values)
        values[1] = (values[1][0], values[1][1] + 1, 0)
        with self.assertRaises(CheckError):
            self.ref.check_counters(values)


class BadLogs(unittest.TestCase):

    def setUp(self):
        self.ref = Reference()
        self.cells = offer_all(self.ref, [(0, 1, 10 + n, n) for n in range(4)])

    def test_skip_rejected(self):
        self.ref.deliver(1, 10, 0, 0)
        with self.assertRaises(CheckError):
            self.ref.deliver(1, 12, 0, 2)   # cell 1 lost with no reset

    def test_swap_rejected(self):
        with self.assertRaises(CheckError):
            self.ref.deliver(1, 11, 0, 1)

    def test_duplicate_rejected(self):
        self.ref.deliver(1, 10, 0, 0)
        with self.assertRaises(CheckError):
            self.ref.deliver(1, 10, 0, 0)

    def test_wrong_data_rejected(self):
        with self.assertRaises(CheckError):
            self.ref.deliver(1, 10, 0, 99)

    def test_wrong_source_rejected(self):
        with self.assertRaises(CheckError):
            self.ref.deliver(1, 10, 2, 0)

    def test_missing_cell_rejected(self):
        for c in self.cells[:3]:
            self.ref.deliver(1, c.tag, 0, c.data)
        with self.assertRaises(CheckError):
            self.ref.check()

    def test_delivery_while_held_rejected(self):
        self.ref.hold(1, True)
        with self.assertRaises(CheckError):
            self.ref.deliver(1, 10, 0, 0)
        with self.assertRaises(ValueError):
            self.ref.check()


class Resets(unittest.TestCase):

    def test_egress_reset_discards_a_run(self):
        ref = replay([
            ("offer", 0, 1, 1, "a"), ("offer", 0, 1, 2, "b"), ("offer", 0, 1, 3, "c"),
            ("deliver", 1, 1, 0, "a"),
            ("reset", 1, True), ("reset", 1, False),
            ("offer", 0, 1, 4, "d"), ("deliver", 1, 4, 0, "d"),
        ])
        ref.check()
        counters = ref.counters()
        self.assertEqual(counters[0].range("in"), (4, 4))
        self.assertEqual(counters[1].range("dropped"), (0, 2))
        self.assertEqual(counters[1].range("out"), (2, 4))

    def test_split_losses_need_two_resets(self):
        steps = [
            ("offer", 0, 1, 1, "a"), ("offer", 0, 1, 2, "b"), ("offer", 0, 1, 3, "c"),
            ("reset", 1, True), ("reset", 1, False),
            ("deliver", 1, 2, 0, "b"),
        ]
        with self.assertRaises(CheckError):
            replay(steps).check()          # a lost, b out, c lost: one reset can't do that
        ref = replay(steps[:5] + [("deliver", 1, 2, 0, "b"), ("reset", 1, True), ("reset", 1, False)])
        ref.check()

    def test_core_reset_loses_core_cells(self):
        ref = replay([
            ("offer", 2, 3, 1, "a"), ("offer", 2, 3, 2, "b"), ("offer", 2, 3, 3, "c"),
            ("deliver", 3, 1, 2, "a"),
            ("core_reset",),
            ("offer", 2, 3, 4, "d"), ("deliver", 3, 4, 2, "d"),
        ])
        ref.check()
        counters = ref.counters()
        self.assertEqual(counters[2].range("in"), (1, 1))
        self.assertEqual(counters[3].range("out"), (1, 1))
        self.assertEqual(counters[2].range("dropped"), (0, 2))

    def test_core_reset_survivor_must_be_recent(self):
        steps = [("offer", 2, 3, n, n) for n in range(8)]
        steps += [("deliver", 3, 0, 2, 0), ("core_reset",), ("deliver", 3, 7, 2, 7)]
        replay(steps).check()              # cell 7 was still in the ingress FIFO
        steps[-1] = ("deliver", 3, 3, 2, 3)
        with self.assertRaises(CheckError):
            replay(steps).check()          # cell 3 was in the core and can't survive

    def test_offer_in_reset_refused(self):
        ref = Reference()
        ref.port_reset(0, True)
        with self.assertRaises(ValueError):
            ref.offer(0, 1, 0, 0)

    def test_cell_on_its_way_may_count_out(self):
        ref = replay([("offer", 0, 1, 1, "a"), ("offer", 0, 1, 2, "b"), ("deliver", 1, 1, 0, "a")])
        counters = ref.counters(final=False)
        self.assertEqual(counters[0].range("in"), (1, 2))
        self.assertEqual(counters[1].range("out"), (1, 2))
        ref.check_counters({0: (2, 0, 0), 1: (0, 2, 0)}, final=False)
        with self.assertRaises(CheckError):
            ref.check_counters({1: (0, 3, 0)}, final=False)

    def test_malformed_cell_counts_once(self):
        ref = replay([("partial", 1, True), ("partial", 1)])
        self.assertEqual(ref.counters()[1].range("dropped"), (1, 2))


class RegisterMap(unittest.TestCase):

    def test_id_per_revision(self):
        Reference(revision=1).reg_read(0x000, 0x4C42_5301)
        Reference(revision=2).reg_read(0x000, 0x4C42_5302)
        Reference().reg_read(0x000, 0x4C42_5302)
        with self.assertRaises(CheckError):
            Reference(revision=1).reg_read(0x000, 0x4C42_5302)
        with self.assertRaises(CheckError):
            Reference(revision=2).reg_read(0x000, 0x4C42_5301)
        with self.assertRaises(ValueError):
            Reference(revision=3)

    def test_scratch(self):
        ref = Reference()
        ref.reg_read(0x001, 0)
        ref.reg_write(0x001, 0x1234_5678)
        ref.reg_read(0x001, 0x1234_5678)
        ref.core_reset()
        with self.assertRaises(CheckError):
            ref.reg_read(0x001, 0x1234_5678)
        ref.reg_read(0x001, 0)

    def test_slot_and_zero_addresses(self):
        ref = Reference()
        ref.reg_read(0x002, 0xF)
        with self.assertRaises(CheckError):
            ref.reg_read(0x002, 0x10)
        for addr in (0x003, 0x00F, 0x013, 0x01F, 0x023, 0x02F, 0x030, 0xFFF):
            ref.reg_read(addr, 0)
            with self.assertRaises(CheckError):
                ref.reg_read(addr, 1)
        with self.assertRaises(ValueError):
            ref.reg_read(0x1000, 0)
        with self.assertRaises(ValueError):
            ref.reg_write(0x001, 1 << 32)

    def test_zero_addresses_ignore_writes(self):
        ref = replay([("offer", 0, 1, 1, "a"), ("deliver", 1, 1, 0, "a"),
                      ("read", rc(0, IN), 1), ("write", 0x013, 1), ("write", 0x023, 1)])
        ref.check_counters({0: (1, 0, 0)})
        with self.assertRaises(CheckError):
            ref.check_counters({0: (0, 0, 0)})

    def aliases(self, revision, values):
        return replay([("offer", 0, 1, n, n) for n in range(3)]
                      + [("deliver", 1, n, 0, n) for n in range(3)]
                      + [("read", rc(1, OUT), 3), ("read", cor(0, IN), values[0]),
                         ("write", cor(1, OUT), 0), ("read", rc(0, IN), values[1]),
                         ("read", rc(1, OUT), values[2])], revision=revision)

    def test_revision_1_has_no_aliases(self):
        self.aliases(1, (0, 3, 3)).check_registers()
        with self.assertRaises(CheckError):
            self.aliases(1, (3, 0, 0))
        with self.assertRaises(CheckError):
            self.aliases(1, (0, 3, 0)).check_registers()

    def test_revision_2_aliases_clear(self):
        self.aliases(2, (3, 0, 0)).check_registers()
        with self.assertRaises(CheckError):
            self.aliases(2, (0, 3, 0)).check_registers()
        with self.assertRaises(CheckError):
            self.aliases(2, (3, 0, 3)).check_registers()


class ClearOnRead(unittest.TestCase):

    @staticmethod
    def log(first=3, second=2, last=2):
        # Seven cells from port 0, read while some are still on their way.
        return replay([("offer", 0, 1, n, n) for n in range(4)]
                      + [("read", cor(0, IN), first)]
                      + [("deliver", 1, n, 0, n) for n in range(4)]
                      + [("offer", 0, 1, n, n) for n in range(4, 7)]
                      + [("read", cor(0, IN), second)]
                      + [("deliver", 1, n, 0, n) for n in range(4, 7)]
                      + [("read", rc(0, IN), last)])

    def test_sum_equals_count(self):
        ref = self.log()
        ref.check()
        ref.check_registers()
        ref.check_counters({0: (2, 0, 0), 1: (0, 7, 0)})
        self.log(4, 3, 0).check_registers()

    def test_lost_increment_rejected(self):
        with self.assertRaises(CheckError):
            self.log(last=1).check_registers()
        with self.assertRaises(CheckError):
            self.log().check_counters({0: (1, 0, 0)})

    def test_double_count_rejected(self):
        with self.assertRaises(CheckError):
            self.log(last=3).check_registers()
        with self.assertRaises(CheckError):
            self.log(second=3).check_registers()
        with self.assertRaises(CheckError):
            self.log(first=5, last=0).check_registers()   # only four offered by then

    def test_reads_before_a_core_reset_bounded(self):
        steps = [("offer", 0, 1, n, n) for n in range(2)] + [("read", cor(0, IN), 1)]
        replay(steps + [("read", cor(0, IN), 1), ("core_reset",)]).check_registers()
        with self.assertRaises(CheckError):
            replay(steps + [("read", cor(0, IN), 2), ("core_reset",)]).check_registers()
        steps += [("deliver", 1, n, 0, n) for n in range(2)] + [("read", 0x000, 0x4C42_5302)]
        replay(steps + [("read", cor(0, IN), 1), ("core_reset",)]).check_registers()
        with self.assertRaises(CheckError):
            replay(steps + [("read", cor(0, IN), 0), ("core_reset",)]).check_registers()

    def test_delivery_during_a_read(self):
        # The read may have sampled the counter before the cell was counted.
        ref = replay([("offer", 0, 1, 1, "a"), ("read", 0x000, 0x4C42_5302),
                      ("deliver", 1, 1, 0, "a"), ("read", cor(1, OUT), 0),
                      ("read", cor(1, OUT), 1)])
        ref.check_registers()
        with self.assertRaises(CheckError):
            replay([("offer", 0, 1, 1, "a"), ("deliver", 1, 1, 0, "a"),
                    ("read", 0x000, 0x4C42_5302), ("read", cor(1, OUT), 0)]).check_registers()

    def test_rc_read_does_not_clear(self):
        ref = replay([("offer", 0, 1, n, n) for n in range(3)] + [("read", rc(0, IN), 2)])
        with self.assertRaises(CheckError):
            ref.reg_read(cor(0, IN), 1)
        with self.assertRaises(CheckError):
            ref.reg_read(rc(0, IN), 1)
        ref.reg_read(rc(0, IN), 2)
        ref.reg_read(cor(0, IN), 3)
        ref.reg_read(rc(0, IN), 0)

    def test_rc_reads_between_cor_reads(self):
        ref = replay([("offer", 2, 3, n, n) for n in range(6)]
                     + [("read", rc(2, IN), 1), ("read", cor(2, IN), 2), ("read", rc(2, IN), 1),
                        ("read", rc(2, IN), 3), ("read", cor(2, IN), 4)]
                     + [("deliver", 3, n, 2, n) for n in range(6)]
                     + [("read", rc(2, IN), 0), ("read", cor(3, OUT), 6)])
        ref.check()
        ref.check_registers()

    def write_clear(self, addr, last):
        return replay([("offer", 0, 1, n, n) for n in range(4)]
                      + [("deliver", 1, n, 0, n) for n in range(4)]
                      + [("read", rc(0, IN), 4), ("write", addr, 0xFFFF_FFFF), ("read", rc(0, IN), last)])

    def test_write_clears(self):
        for addr in (rc(0, IN), cor(0, IN)):
            self.write_clear(addr, 0).check_registers()
            with self.assertRaises(CheckError):
                self.write_clear(addr, 4).check_registers()

    def test_write_opens_the_sum(self):
        steps = ([("offer", 0, 1, n, n) for n in range(4)] + [("write", cor(0, IN), 0)]
                 + [("deliver", 1, n, 0, n) for n in range(4)])
        for last in range(5):
            replay(steps + [("read", rc(0, IN), last)]).check_registers()
        with self.assertRaises(CheckError):
            replay(steps + [("read", rc(0, IN), 5)]).check_registers()
        with self.assertRaises(ValueError):
            replay(steps).check_registers()                # no read after the clear

    def test_counted_traffic(self):
        for seed in range(20):
            steps = counted_traffic(seed)
            ref = replay(steps)
            ref.check()
            ref.check_registers()
            finals = [step[2] for step in steps[-12:]]
            ref.check_counters({p: finals[3 * p:3 * p + 3] for p in range(4)})
            summed = [n for n, step in enumerate(steps) if step[0] == "read"
                      and (0x020 <= step[1] < 0x030 or n >= len(steps) - 12)]
            for n in summed:
                for change in (-1, 1):
                    addr, value = steps[n][1:]
                    if value + change < 0:
                        continue
                    wrong = steps[:n] + [("read", addr, value + change)] + steps[n + 1:]
                    finals = [step[2] for step in wrong[-12:]]
                    with self.assertRaises(CheckError, msg=f"seed {seed}, step {n}, {change:+}"):
                        ref = replay(wrong)
                        ref.check_registers()
                        ref.check_counters({p: finals[3 * p:3 * p + 3] for p in range(4)})


    def test_counted_traffic_with_writes(self):
        for seed in range(20):
            steps = counted_traffic(seed, writes=True)
            self.assertTrue(any(step[0] == "write" for step in steps))
            ref = replay(steps)
            ref.check_registers()
            finals = [step[2] for step in steps[-12:]]
            ref.check_counters({p: finals[3 * p:3 * p + 3] for p in range(4)})


class CoreResetHandshake(unittest.TestCase):

    @staticmethod
    def log(value, last=0, revision=2):
        # A COR read of DROP_2 whose reg_ack the master took, then a core
        # reset with its request still high and a malformed cell cut after it.
        steps = [("offer", 2, 0, 1, "a"), ("deliver", 0, 1, 2, "a"),
                 ("partial", 2, True), ("read", cor(2, DROP), 1 if revision == 2 else 0),
                 ("core_reset",), ("partial", 2, True)]
        return replay(steps + [("read", cor(2, DROP), value), ("read", rc(2, DROP), last)],
                      revision=revision)

    def test_interrupted_read_is_served_after_the_reset(self):
        ref = replay([("offer", 2, 0, 1, "a"), ("partial", 2, True), ("core_reset",),
                      ("partial", 2, True), ("read", cor(2, DROP), 1),
                      ("deliver", 0, 1, 2, "a"), ("read", rc(2, DROP), 0)])
        ref.check()
        ref.check_registers()

    def test_acknowledged_cor_read_clears_nothing_after_the_reset(self):
        self.log(value=1).check_registers()
        for value in (0, 2):
            with self.assertRaises(CheckError):
                self.log(value=value).check_registers()

    def test_acknowledged_read_without_alias(self):
        ref = self.log(value=0, last=1, revision=1)
        ref.check_registers()
        ref.check_counters({2: (0, 0, 1)})
        with self.assertRaises(CheckError):
            self.log(value=0, revision=1).check_counters({2: (0, 0, 0)})

    def test_acknowledged_write_then_another(self):
        # The master took reg_ack of write A, a core reset came, and it wrote
        # B once reg_ack fell. Both reads return B.
        steps = [("write", 0x001, 0x1234_5678), ("core_reset",), ("write", 0x001, 0xEDCB_A987)]
        replay(steps + [("read", 0x001, 0xEDCB_A987), ("read", 0x001, 0xEDCB_A987)])
        for wrong in (0x1234_5678, 0):
            with self.assertRaises(CheckError):
                replay(steps + [("read", 0x001, wrong)])

    def test_acknowledged_write_cleared_by_the_reset(self):
        steps = [("write", 0x001, 0x0BAD_F00D), ("core_reset",)]
        replay(steps + [("read", 0x001, 0)])
        with self.assertRaises(CheckError):
            replay(steps + [("read", 0x001, 0x0BAD_F00D)])

    def test_no_call_serves_an_access_again(self):
        with self.assertRaises(KeyError):
            replay([("write", 0x001, 1), ("core_reset",), ("served_again",)])


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=2).result
    failed = len(result.failures) + len(result.errors) + len(result.unexpectedSuccesses)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
