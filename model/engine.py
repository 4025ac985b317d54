"""Transaction-level model of the hash table and the merge slots."""

from dataclasses import dataclass

from model.residue import bank, bucket, tag

BUCKETS = 256
WAYS = 2
SLOTS_PER_BANK = 2
SHARE_LIMIT = 1023

COUNTERS = (
    "pages_in",
    "pages_merged",
    "pages_inserted",
    "verify_mismatch",
    "merges_aborted",
    "hits_unmerged",
    "breaks_applied",
    "breaks_dropped",
    "framing_errors",
)


@dataclass
class Entry:
    valid: bool = False
    count: int = 0
    tag: int = 0
    frame: int = 0


@dataclass
class Merge:
    page: int
    frame: int
    handle: int
    candidate: int


@dataclass
class Outcome:
    kind: str
    handle: int | None = None
    slot: int | None = None
    candidate: int | None = None


def make_handle(bank_index, row, way):
    return (bank_index << 9) | (row << 1) | way


def split_handle(handle):
    return handle >> 9, (handle >> 1) & 0xFF, handle & 1


class Engine:
    def __init__(self, num_banks=8):
        assert num_banks in (4, 8)
        self.num_banks = num_banks
        self.enable = False
        self.reset()

    # Resets

    def reset(self):
        self.table = [[[Entry() for _ in range(WAYS)] for _ in range(BUCKETS)]
                      for _ in range(self.num_banks)]
        self.slots = [None] * (SLOTS_PER_BANK * self.num_banks)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.completions = []

    def cfg_reset(self):
        self.enable = False

    # Lookups

    def entry(self, handle):
        bank_index, row, way = split_handle(handle)
        return self.table[bank_index][row][way]

    def pins(self, handle):
        return sum(1 for merge in self.slots if merge and merge.handle == handle)

    def bank_slots(self, bank_index):
        first = bank_index * SLOTS_PER_BANK
        return range(first, first + SLOTS_PER_BANK)

    # Completions

    def complete(self, page, merged):
        self.completions.append((page, merged))

    def unmerged(self, page, kind, handle=None, hit=False):
        if hit:
            self.counters["hits_unmerged"] += 1
        self.complete(page, False)
        return Outcome(kind, handle)

    def abort(self, slot, counter="merges_aborted"):
        merge = self.slots[slot]
        self.slots[slot] = None
        self.counters[counter] += 1
        self.complete(merge.page, False)

    # Probe

    def probe(self, page, frame, value, written=False, framing_error=False):
        self.counters["pages_in"] += 1
        if framing_error:
            self.counters["framing_errors"] += 1
        no_merge = written or framing_error or not self.enable

        bank_index = bank(value, self.num_banks)
        row = bucket(value)
        ways = self.table[bank_index][row]
        hits = [way for way in range(WAYS)
                if ways[way].valid and ways[way].tag == tag(value)]

        # Rule 1, present
        for way in hits:
            if ways[way].frame == frame:
                return self.unmerged(page, "present", make_handle(bank_index, row, way), hit=True)

        # Rule 2, no merge
        if no_merge:
            return self.unmerged(page, "no_merge", hit=bool(hits))

        # Rule 3, hit
        if hits:
            open_ways = [way for way in hits
                         if ways[way].count + self.pins(make_handle(bank_index, row, way)) < SHARE_LIMIT]
            if not open_ways:
                return self.unmerged(page, "saturated", make_handle(bank_index, row, hits[0]), hit=True)
            free_slots = [slot for slot in self.bank_slots(bank_index) if self.slots[slot] is None]
            if not free_slots:
                return self.unmerged(page, "busy", make_handle(bank_index, row, open_ways[0]), hit=True)
            way = open_ways[0]
            handle = make_handle(bank_index, row, way)
            self.slots[free_slots[0]] = Merge(page, frame, handle, ways[way].frame)
            return Outcome("merge", handle, free_slots[0], ways[way].frame)

        # Rule 4, miss
        invalid = [way for way in range(WAYS) if not ways[way].valid]
        replaceable = [way for way in range(WAYS)
                       if ways[way].count == 1 and not self.pins(make_handle(bank_index, row, way))]
        if invalid:
            kind, way = "insert", invalid[0]
        elif replaceable:
            kind, way = "replace", replaceable[0]
        else:
            return self.unmerged(page, "uninserted")
        ways[way] = Entry(True, 1, tag(value), frame)
        self.counters["pages_inserted"] += 1
        return self.unmerged(page, kind, make_handle(bank_index, row, way))

    # Merge results

    def remap_done(self, slot):
        """Remap out and its share increment; None if the merge was aborted."""
        merge = self.slots[slot]
        if merge is None:
            return None
        self.slots[slot] = None
        entry = self.entry(merge.handle)
        if entry.valid and entry.frame == merge.candidate:
            entry.count = min(entry.count + 1, SHARE_LIMIT)
        self.counters["pages_merged"] += 1
        self.complete(merge.page, True)
        return merge.page, merge.candidate, merge.handle

    def mismatch(self, slot):
        if self.slots[slot] is not None:
            self.abort(slot, "verify_mismatch")

    def write(self, page=None, frame=None):
        for slot, merge in enumerate(self.slots):
            if merge and (merge.page == page or merge.candidate == frame):
                self.abort(slot)

    # Write-break

    def write_break(self, handle, frame):
        bank_index = handle >> 9
        if bank_index >= self.num_banks:
            self.counters["breaks_dropped"] += 1
            return "dropped"
        entry = self.entry(handle)
        if not entry.valid or entry.frame != frame:
            self.counters["breaks_dropped"] += 1
            return "dropped"

        self.counters["breaks_applied"] += 1
        entry.count -= 1
        if entry.count == 0:
            entry.valid = False
            for slot, merge in enumerate(self.slots):
                if merge and merge.handle == handle:
                    self.abort(slot)
        return "applied"

    # Flush

    def flush(self):
        # The walk is taken as one step. A probe that meets the walk in the hardware can see
        # its bucket either before or after the walk clears it.
        for slot, merge in enumerate(self.slots):
            if merge:
                self.abort(slot)
        for bank_index, rows in enumerate(self.table):
            for row, ways in enumerate(rows):
                for way, entry in enumerate(ways):
                    if entry.count < 2 and not self.pins(make_handle(bank_index, row, way)):
                        entry.valid = False

    # State dump

    def word(self, handle):
        entry = self.entry(handle)
        if not entry.valid:
            return 0
        # Lock is the pin state now. The bank writes it only when it writes the bucket, so
        # mask bit 62 when comparing with the SRAM.
        lock = 1 if self.pins(handle) else 0
        return (1 << 63) | (lock << 62) | (entry.count << 52) | (entry.tag << 28) | entry.frame

    def dump(self):
        entries = {}
        for bank_index, rows in enumerate(self.table):
            for row, ways in enumerate(rows):
                for way, entry in enumerate(ways):
                    if entry.valid:
                        entries[make_handle(bank_index, row, way)] = entry
        merges = {slot: merge for slot, merge in enumerate(self.slots) if merge}
        return entries, merges
