# Sector manager event model

SLOTS = 3
REGIONS = 4
RETIRE_DEPTH = 8

EVENT_ORDER = {"start": 0}

COUNTERS = [
    "SECTORS_STARTED",
    "SECTORS_RETIRED",
    "PASSES_COMPLETED",
    "SECTORS_CONVERGED",
    "SECTORS_EVICTED",
    "SECTORS_TRUNCATED",
    "RETIRES_DROPPED",
]


class ManagerError(Exception):
    pass


def header_word(sequence, passes, converged, evicted, decisions, error):
    return (sequence & 0xFFFF) | passes << 16 | converged << 20 | evicted << 21 | decisions << 22 | error << 23


def header_fields(word):
    return {
        "sequence": word & 0xFFFF,
        "passes": (word >> 16) & 0xF,
        "converged": (word >> 20) & 1,
        "evicted": (word >> 21) & 1,
        "decisions": (word >> 22) & 1,
        "error": (word >> 23) & 1,
    }


class Sector:
    def __init__(self, order, slot, length, pass_limit):
        self.order = order
        self.sequence = order & 0xFFFF
        self.slot = slot
        self.length = length
        self.pass_limit = pass_limit
        self.stored = False
        self.phase = "detect"
        self.passes = 0
        self.region = None
        self.holds_region = False
        self.decided = None
        self.evicted = False


class Job:
    def __init__(self, sector, number):
        self.sector = sector
        self.number = number
        self.tag = None
        self.read = False
        self.written = False
        self.decided = False
        self.converged = 0
        self.dead = False
        self.orphan = False


class Manager:
    def __init__(self):
        self.time = 0
        self.starts = 0
        self.slots = [None] * SLOTS
        self.filling = None
        self.decoder_queue = []
        self.reading = None
        self.outstanding = {}
        self.region_owner = [None] * REGIONS
        self.retire_queue = []
        self.headers = []
        self.stream_words = []
        self.dropped = []
        self.issued = []
        self.counters = dict.fromkeys(COUNTERS, 0)

    def fail(self, text):
        raise ManagerError("t=%d: %s" % (self.time, text))

    def resident(self):
        return [sector for sector in self.slots if sector is not None]

    def find(self, sequence):
        for sector in self.resident():
            if sector.sequence == sequence:
                return sector
        self.fail("sector %d is not resident" % sequence)

    def job_for(self, tag):
        job = self.outstanding.get(tag)
        if job is None or not job.read:
            self.fail("return for tag %d with no job past dec_rd_last" % tag)
        return job

    # slots and regions

    def free_slot(self, sector):
        self.slots[sector.slot] = None
        if self.filling is sector:
            self.filling = None

    def release_region(self, region):
        if region is None or region in self.outstanding:
            return
        owner = self.region_owner[region]
        if owner is not None and not owner.holds_region:
            self.region_owner[region] = None

    def give_up_region(self, sector):
        sector.holds_region = False
        self.release_region(sector.region)

    # retire

    def retire(self, sector, decided):
        if decided is None:
            word = header_word(sector.sequence, 0, 0, int(sector.evicted), 0, 0)
        else:
            number, converged = decided
            word = header_word(sector.sequence, number, converged, int(sector.evicted), 1, 0)
        self.queue_retire(sector, word)

    def queue_retire(self, sector, word):
        sector.phase = "retiring"
        if sector.slot is not None and self.slots[sector.slot] is sector:
            self.free_slot(sector)

        # drop the sector at a full queue
        if len(self.retire_queue) == RETIRE_DEPTH:
            self.counters["RETIRES_DROPPED"] += 1
            self.dropped.append(sector.sequence)
            sector.phase = "gone"
            self.give_up_region(sector)
            return
        self.retire_queue.append((sector, word))
        self.headers.append(word)
        self.stream_words.append(1 + sector.length * header_fields(word)["decisions"])

    def retire_end(self):
        if not self.retire_queue:
            self.fail("retire stream ended with an empty queue")
        sector, word = self.retire_queue.pop(0)
        self.counters["SECTORS_RETIRED"] += 1
        self.counters["SECTORS_CONVERGED"] += header_fields(word)["converged"]
        sector.phase = "gone"
        self.give_up_region(sector)

    # ingress

    def start(self, length=1024, pass_limit=4):
        if self.filling is not None:
            self.truncate()

        # evict the oldest resident sector
        if all(self.slots):
            oldest = min(self.resident(), key=lambda sector: sector.order)
            self.evict(oldest)

        slot = self.slots.index(None)
        sector = Sector(self.starts, slot, length, pass_limit)
        self.starts += 1
        self.counters["SECTORS_STARTED"] += 1
        self.slots[slot] = sector
        self.filling = sector
        return sector.sequence

    def complete(self):
        if self.filling is None:
            self.fail("sector complete with none filling")
        self.filling.stored = True
        self.filling = None

    def truncate(self):
        if self.filling is None:
            self.fail("truncation with no sector filling")
        sector = self.filling
        self.counters["SECTORS_TRUNCATED"] += 1
        self.queue_retire(sector, header_word(sector.sequence, 0, 0, 0, 0, 1))

    # eviction

    def evict(self, sector):
        self.counters["SECTORS_EVICTED"] += 1
        sector.evicted = True
        phase = sector.phase
        if phase == "detect":
            self.retire(sector, sector.decided)
        elif phase == "queued":
            self.decoder_queue = [job for job in self.decoder_queue if job.sector is not sector]
            self.retire(sector, sector.decided)
        elif phase == "reading":
            self.reading.dead = True
            self.retire(sector, sector.decided)
        elif phase == "decoding":
            job = self.outstanding[sector.region]
            job.orphan = True
            if job.decided:
                self.retire(sector, (job.number, job.converged))
            else:

                # keep the region and wait for this job's decisions
                sector.phase = "held"
                self.free_slot(sector)
        else:
            self.fail("eviction of sector %d in phase %s" % (sector.sequence, phase))

    # detection

    def pass_complete(self, sequence):
        sector = self.find(sequence)
        if sector.phase != "detect":
            self.fail("pass of sector %d completed in phase %s" % (sequence, sector.phase))
        if not sector.stored:
            self.fail("first pass of sector %d completed before its samples" % sequence)
        self.counters["PASSES_COMPLETED"] += 1
        sector.phase = "queued"
        self.decoder_queue.append(Job(sector, sector.passes + 1))

    # decoder ports

    def rd_start(self):
        if self.reading is not None:
            self.fail("dec_rd started while a stream is under way")
        if not self.decoder_queue:
            self.fail("dec_rd started with no job queued")
        job = self.decoder_queue[0]
        sector = job.sector

        # take a region at the first job
        if sector.region is None:
            if None not in self.region_owner:
                self.fail("dec_rd started with no region free")
            sector.region = self.region_owner.index(None)
            sector.holds_region = True
            self.region_owner[sector.region] = sector
        if sector.region in self.outstanding:
            self.fail("tag %d reused before its returns ended" % sector.region)
        self.decoder_queue.pop(0)
        job.tag = sector.region
        self.outstanding[job.tag] = job
        self.reading = job
        sector.phase = "reading"
        self.issued.append((sector.sequence, job.number, job.tag))
        return job.tag

    def rd_last(self):
        if self.reading is None:
            self.fail("dec_rd_last with no stream under way")
        job = self.reading
        self.reading = None
        job.read = True
        if not job.dead:
            job.sector.phase = "decoding"

    def wr_last(self, tag):
        job = self.job_for(tag)
        if job.written:
            self.fail("second dec_wr_last for tag %d" % tag)
        job.written = True
        self.finish(job)

    def hd_last(self, tag, converged):
        job = self.job_for(tag)
        if job.decided:
            self.fail("second dec_hd_last for tag %d" % tag)
        job.decided = True
        job.converged = int(converged)
        sector = job.sector
        if sector.phase == "held":
            self.retire(sector, (job.number, job.converged))
        self.finish(job)

    def finish(self, job):
        if not (job.written and job.decided):
            return
        del self.outstanding[job.tag]
        sector = job.sector
        if job.dead or job.orphan:
            self.release_region(job.tag)
            return

        # retire on convergence or at the pass limit
        sector.passes = job.number
        sector.decided = (job.number, job.converged)
        if job.converged or job.number >= sector.pass_limit:
            self.retire(sector, sector.decided)
        else:
            sector.phase = "detect"

    # registers

    def status(self):
        busy_slots = sum(1 << slot for slot, sector in enumerate(self.slots) if sector is not None)
        busy_regions = sum(1 << region for region, owner in enumerate(self.region_owner) if owner is not None)
        idle = not (busy_slots or busy_regions or self.retire_queue or self.outstanding)
        return int(idle) | busy_slots << 1 | len(self.retire_queue) << 8 | busy_regions << 12

    # event list

    def apply(self, event):
        name = event["event"]
        if name == "start":
            return self.start(event.get("length", 1024), event.get("pass_limit", 4))
        if name == "complete":
            return self.complete()
        if name == "truncate":
            return self.truncate()
        if name == "pass":
            return self.pass_complete(event["sequence"])
        if name == "rd_start":
            return self.rd_start()
        if name == "rd_last":
            return self.rd_last()
        if name == "wr_last":
            return self.wr_last(event["tag"])
        if name == "hd_last":
            return self.hd_last(event["tag"], event.get("converged", 0))
        if name == "retire_end":
            return self.retire_end()
        self.fail("unknown event %r" % name)


def run(events):
    manager = Manager()

    # Take a sector start ahead of the other events of its cycle, because an
    # eviction is decided on the state before a completion in the same cycle.
    ordered = sorted(enumerate(events), key=lambda item: (item[1]["time"], EVENT_ORDER.get(item[1]["event"], 1), item[0]))
    for position, event in ordered:
        manager.time = event["time"]
        manager.apply(event)
    return manager
