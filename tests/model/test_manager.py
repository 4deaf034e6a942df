# Sector manager model tests

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import manager
from manager import header_word


def event(time, name, **fields):
    fields.update(time=time, event=name)
    return fields


def first_job(time, sequence, tag, converged=0, hd_first=True):
    returns = [event(time + 40, "hd_last", tag=tag, converged=converged), event(time + 50, "wr_last", tag=tag)]
    if not hd_first:
        returns.reverse()
    return [
        event(time, "pass", sequence=sequence),
        event(time + 1, "rd_start"),
        event(time + 30, "rd_last"),
    ] + returns


class Manager(manager.Manager):
    def play(self, *events):
        for item in events:
            self.time = item["time"]
            self.apply(item)
        return self

    def region_free(self, region):
        return self.region_owner[region] is None


def three_resident():
    model = Manager()
    for time in (0, 100, 200):
        model.play(event(time, "start", length=8), event(time + 50, "complete"))
    return model


class Life(unittest.TestCase):
    def test_converged_first_pass(self):
        print("\n  one sector converges on its first job", flush=True)
        events = [event(0, "start", length=8), event(60, "complete")]
        events += first_job(100, 0, 0, converged=1)
        events.append(event(200, "retire_end"))
        result = manager.run(events)
        self.assertEqual(result.headers, [header_word(0, 1, 1, 0, 1, 0)])
        self.assertEqual(result.stream_words, [9])
        self.assertEqual(result.issued, [(0, 1, 0)])
        self.assertEqual(result.counters["SECTORS_RETIRED"], 1)
        self.assertEqual(result.counters["SECTORS_CONVERGED"], 1)
        self.assertEqual(result.counters["PASSES_COMPLETED"], 1)
        self.assertEqual(result.status() & 1, 1)

    def test_pass_limit(self):
        print("\n  pass limit of 2 without convergence", flush=True)
        events = [event(0, "start", length=8, pass_limit=2), event(60, "complete")]
        events += first_job(100, 0, 0) + first_job(300, 0, 0, hd_first=False)
        events.append(event(500, "retire_end"))
        result = manager.run(events)
        self.assertEqual(result.headers, [header_word(0, 2, 0, 0, 1, 0)])
        self.assertEqual(result.counters["PASSES_COMPLETED"], 2)
        self.assertEqual(result.counters["SECTORS_CONVERGED"], 0)

    def test_converged_with_write_back_due(self):
        print("\n  converged on dec_hd_last, dec_wr still due", flush=True)
        model = three_resident()
        model.play(event(300, "pass", sequence=0), event(301, "rd_start"), event(330, "rd_last"))
        model.play(event(340, "hd_last", tag=0, converged=1))
        self.assertEqual(model.headers, [])
        self.assertFalse(model.region_free(0))

        # show that the next job takes another region
        model.play(event(350, "pass", sequence=1))
        self.assertEqual(model.play(event(351, "rd_start")).issued[-1], (1, 1, 1))
        model.play(event(360, "wr_last", tag=0))
        self.assertEqual(model.headers, [header_word(0, 1, 1, 0, 1, 0)])
        self.assertFalse(model.region_free(0))
        model.play(event(400, "retire_end"))
        self.assertTrue(model.region_free(0))

    def test_next_pass_waits_for_both_lasts(self):
        print("\n  next pass refused before dec_wr_last", flush=True)
        model = three_resident()
        model.play(event(300, "pass", sequence=0), event(301, "rd_start"), event(330, "rd_last"))
        model.play(event(340, "hd_last", tag=0, converged=0))
        with self.assertRaises(manager.ManagerError):
            model.play(event(350, "pass", sequence=0))

    def test_jobs_in_pass_order(self):
        print("\n  decoder jobs follow pass completion", flush=True)
        model = three_resident()
        model.play(event(300, "pass", sequence=2), event(301, "pass", sequence=0))
        model.play(event(302, "rd_start"), event(330, "rd_last"), event(331, "rd_start"))
        self.assertEqual(model.issued, [(2, 1, 0), (0, 1, 1)])

    def test_job_waits_for_region(self):
        print("\n  no region free while four retires hold theirs", flush=True)
        model = Manager()
        for sequence in range(4):
            time = 1000 * sequence
            model.play(event(time, "start", length=8), event(time + 50, "complete"))
            model.play(*first_job(time + 100, sequence, sequence, converged=1))
        self.assertEqual(len(model.retire_queue), 4)
        model.play(event(5000, "start", length=8), event(5050, "complete"), event(5100, "pass", sequence=4))
        with self.assertRaises(manager.ManagerError):
            model.play(event(5101, "rd_start"))
        model.play(event(5200, "retire_end"), event(5201, "rd_start"))
        self.assertEqual(model.issued[-1], (4, 1, 0))

    def test_truncation(self):
        print("\n  early start and sample reset truncate the filling sector", flush=True)
        events = [event(0, "start", length=8), event(10, "start", length=8), event(20, "truncate"), event(30, "start")]
        result = manager.run(events)
        self.assertEqual(result.headers, [header_word(0, 0, 0, 0, 0, 1), header_word(1, 0, 0, 0, 0, 1)])
        self.assertEqual(result.stream_words, [1, 1])
        self.assertEqual(result.counters["SECTORS_TRUNCATED"], 2)
        self.assertEqual(result.counters["SECTORS_EVICTED"], 0)
        self.assertEqual(result.slots[0].sequence, 2)

    def test_unexpected_events(self):
        print("\n  events that no state expects are errors", flush=True)
        cases = [
            [event(0, "wr_last", tag=0)],
            [event(0, "rd_last")],
            [event(0, "rd_start")],
            [event(0, "retire_end")],
            [event(0, "complete")],
            [event(0, "start"), event(1, "pass", sequence=0)],
            [event(0, "start"), event(1, "complete"), event(2, "pass", sequence=0), event(3, "rd_start"),
             event(4, "hd_last", tag=0)],
            [event(0, "start"), event(1, "complete"), event(2, "pass", sequence=0), event(3, "rd_start"),
             event(4, "rd_start")],
            [event(0, "start"), event(1, "complete")] + first_job(2, 0, 0) + [event(99, "wr_last", tag=0)],
            [event(0, "reset")],
        ]
        for events in cases:
            with self.assertRaises(manager.ManagerError):
                manager.run(events)

    def test_header_fields(self):
        print("\n  header word layout", flush=True)
        word = header_word(0x1234, 3, 1, 0, 1, 0)
        self.assertEqual(word, 0x00531234)
        self.assertEqual(manager.header_fields(word)["passes"], 3)
        self.assertEqual(header_word(5, 0, 0, 0, 0, 1), 0x00800005)


class Eviction(unittest.TestCase):
    def test_first_pass_running(self):
        print("\n  evicted in its first pass", flush=True)
        model = three_resident()
        self.assertEqual(model.play(event(300, "start", length=8)).slots[0].sequence, 3)
        self.assertEqual(model.headers, [header_word(0, 0, 0, 1, 0, 0)])
        self.assertEqual(model.counters["SECTORS_EVICTED"], 1)

    def test_later_pass_running(self):
        print("\n  evicted in its second pass", flush=True)
        model = three_resident()
        model.play(*first_job(300, 0, 0))
        model.play(event(400, "start", length=8))
        self.assertEqual(model.headers, [header_word(0, 1, 0, 1, 1, 0)])
        self.assertFalse(model.region_free(0))
        model.play(event(500, "retire_end"))
        self.assertTrue(model.region_free(0))

    def test_job_queued(self):
        print("\n  evicted with its decoder job queued", flush=True)
        model = three_resident()
        model.play(*first_job(300, 0, 0))
        model.play(event(400, "pass", sequence=0), event(401, "pass", sequence=1))
        model.play(event(402, "start", length=8), event(403, "rd_start"))
        self.assertEqual(model.headers, [header_word(0, 1, 0, 1, 1, 0)])
        self.assertEqual(model.issued[-1], (1, 1, 1))

    def test_first_job_queued(self):
        print("\n  evicted with its first job queued", flush=True)
        model = three_resident()
        model.play(event(300, "pass", sequence=0), event(301, "start", length=8))
        self.assertEqual(model.headers, [header_word(0, 0, 0, 1, 0, 0)])
        with self.assertRaises(manager.ManagerError):
            model.play(event(302, "rd_start"))

    def test_during_read(self):
        print("\n  evicted during dec_rd of its second job", flush=True)
        model = three_resident()
        model.play(*first_job(300, 0, 0))
        model.play(event(400, "pass", sequence=0), event(401, "rd_start"), event(410, "start", length=8))
        self.assertEqual(model.headers, [header_word(0, 1, 0, 1, 1, 0)])

        # drop the dead job's returns and free the region after both
        model.play(event(430, "rd_last"), event(440, "retire_end"))
        self.assertFalse(model.region_free(0))
        model.play(event(450, "hd_last", tag=0, converged=1))
        self.assertFalse(model.region_free(0))
        model.play(event(460, "wr_last", tag=0))
        self.assertTrue(model.region_free(0))
        self.assertEqual(len(model.headers), 1)
        self.assertEqual(model.counters["SECTORS_CONVERGED"], 0)

    def test_during_first_read(self):
        print("\n  evicted during dec_rd of its first job", flush=True)
        model = three_resident()
        model.play(event(300, "pass", sequence=0), event(301, "rd_start"), event(310, "start", length=8))
        self.assertEqual(model.headers, [header_word(0, 0, 0, 1, 0, 0)])
        model.play(event(320, "retire_end"), event(330, "rd_last"), event(340, "wr_last", tag=0))
        self.assertFalse(model.region_free(0))
        model.play(event(350, "hd_last", tag=0))
        self.assertTrue(model.region_free(0))

    def test_decisions_due(self):
        print("\n  evicted after dec_rd_last, dec_hd still due", flush=True)
        model = three_resident()
        model.play(*first_job(300, 0, 0))
        model.play(event(400, "pass", sequence=0), event(401, "rd_start"), event(430, "rd_last"))
        model.play(event(440, "start", length=8))
        self.assertEqual(model.headers, [])
        self.assertEqual(model.slots[0].sequence, 3)

        # store dec_hd, drop dec_wr, retire on dec_hd_last
        model.play(event(450, "wr_last", tag=0))
        self.assertEqual(model.headers, [])
        model.play(event(460, "hd_last", tag=0, converged=1))
        self.assertEqual(model.headers, [header_word(0, 2, 1, 1, 1, 0)])
        self.assertFalse(model.region_free(0))
        model.play(event(470, "retire_end"))
        self.assertTrue(model.region_free(0))
        self.assertEqual(model.counters["SECTORS_CONVERGED"], 1)

    def test_write_back_due(self):
        print("\n  evicted after dec_hd_last, dec_wr still due", flush=True)
        model = three_resident()
        model.play(event(300, "pass", sequence=0), event(301, "rd_start"), event(330, "rd_last"))
        model.play(event(340, "hd_last", tag=0, converged=1), event(350, "start", length=8))
        self.assertEqual(model.headers, [header_word(0, 1, 1, 1, 1, 0)])
        model.play(event(360, "retire_end"))
        self.assertFalse(model.region_free(0))

        # keep the tag from the next job until dec_wr_last
        model.play(event(370, "pass", sequence=1), event(371, "rd_start"))
        self.assertEqual(model.issued[-1], (1, 1, 1))
        model.play(event(380, "wr_last", tag=0))
        self.assertTrue(model.region_free(0))

    def test_same_cycle_as_decisions(self):
        print("\n  eviction and dec_hd_last in one cycle", flush=True)
        events = []
        for time in (0, 100, 200):
            events += [event(time, "start", length=8), event(time + 50, "complete")]
        events += [event(300, "pass", sequence=0), event(301, "rd_start"), event(330, "rd_last")]
        events += [event(340, "wr_last", tag=0), event(400, "hd_last", tag=0, converged=1)]
        events.append(event(400, "start", length=8))
        result = manager.run(events)
        self.assertEqual(result.headers, [header_word(0, 1, 1, 1, 1, 0)])
        self.assertEqual(result.counters["SECTORS_EVICTED"], 1)

    def test_retire_queue_full(self):
        print("\n  retire queue full of truncated sectors", flush=True)
        model = Manager()
        model.play(event(0, "start", length=8), event(50, "complete"))
        model.play(event(100, "pass", sequence=0), event(101, "rd_start"), event(130, "rd_last"))
        model.play(event(140, "wr_last", tag=0))
        for time in range(200, 209):
            model.play(event(time, "start", length=8))
        self.assertEqual(len(model.retire_queue), 8)

        # drop the converged sector and free its region at once
        model.play(event(300, "hd_last", tag=0, converged=1))
        self.assertEqual(model.counters["RETIRES_DROPPED"], 1)
        self.assertEqual(model.dropped, [0])
        self.assertTrue(model.region_free(0))
        self.assertIsNone(model.slots[0])
        for time in range(400, 408):
            model.play(event(time, "retire_end"))
        self.assertEqual(model.counters["SECTORS_RETIRED"], 8)
        self.assertEqual(model.counters["SECTORS_CONVERGED"], 0)

    def test_evicted_into_full_queue(self):
        print("\n  evicted while the retire queue is full", flush=True)
        model = Manager()
        model.play(event(0, "start", length=8), event(50, "complete"))
        model.play(*first_job(100, 0, 0))
        for time in range(200, 209):
            model.play(event(time, "start", length=8))
        model.play(event(210, "complete"), event(220, "start", length=8), event(230, "complete"))
        self.assertEqual(len(model.retire_queue), 8)
        self.assertEqual(model.counters["SECTORS_EVICTED"], 0)

        # evict sector 0 with nowhere to queue it
        model.play(event(300, "start", length=8))
        self.assertEqual(model.counters["SECTORS_EVICTED"], 1)
        self.assertEqual(model.dropped, [0])
        self.assertEqual(model.counters["RETIRES_DROPPED"], 1)
        self.assertTrue(model.region_free(0))
        self.assertEqual(model.slots[0].sequence, 11)

if __name__ == "__main__":
    unittest.main(verbosity=2)
