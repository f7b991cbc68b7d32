#!/usr/bin/env python3
import argparse
import sys

# word types
EVENT = 0
TIME_HIGH = 1
CONFIG = 2
RESERVED = 3

# tag codes
NOT_ON = 0
NO_MATCH = 1
HOLDOFF = 2
FIRST = 3
BUSY = 4
OFF = 5
TEST = 6
TAGGED = 0x10

CODE_NAMES = {NOT_ON: "NOT_ON", NO_MATCH: "NO_MATCH", HOLDOFF: "HOLDOFF",
              FIRST: "FIRST", BUSY: "BUSY", OFF: "OFF", TEST: "TEST"}

# register map
CTRL = 0x00
HOLDOFF_REG = 0x01
CODE_EN = 0x02
SEED_THRESH = 0x03
GATE = 0x04
REPORT_K = 0x05
LOST_LIMIT = 0x06
DECAY_PERIOD = 0x07
BIST_CTRL = 0x08
BIST_STATUS = 0x09
BIST_FAIL = 0x0A
STATUS = 0x0B
BUSY_COUNT = 0x0C
VOTE_DROP = 0x0D
RPT_DROP = 0x0E
SLOT_ACTIVE = 0x0F
WIN_MIN = 0x10
WIN_MAX = 0x20

RESET_VALUES = {CTRL: 0x0007, HOLDOFF_REG: 0x0040, CODE_EN: 0x0000,
                SEED_THRESH: 0x0020, GATE: 0x0060, REPORT_K: 0x0011,
                LOST_LIMIT: 0x0004, DECAY_PERIOD: 0x0400}
WRITE_MASKS = {CTRL: 0x0007, HOLDOFF_REG: 0x7FFF, CODE_EN: 0xFFFF,
               SEED_THRESH: 0x00FF, GATE: 0x0FFF, REPORT_K: 0x001F,
               LOST_LIMIT: 0x000F, DECAY_PERIOD: 0xFFFF}
for _n in range(16):
    RESET_VALUES[WIN_MIN + _n] = 0
    RESET_VALUES[WIN_MAX + _n] = 0
    WRITE_MASKS[WIN_MIN + _n] = 0x7FFF
    WRITE_MASKS[WIN_MAX + _n] = 0x7FFF

# sequencer states
SEQ_RESET = "RESET"
SEQ_UP = "UP"
SEQ_START = "START"
SEQ_CLEAR = "CLEAR"
SEQ_READY = "READY"
SEQ_DOWN = "DOWN"
SEQ_RAILOFF = "RAILOFF"
SEQ_OFF = "OFF"

START_CYCLES = 16
CLEAR_CYCLES = 520
DOWN_CYCLES = 3
BIST_CYCLES = 5120
PIPELINE_DEPTH = 8
NUM_SLOTS = 12

# buffer entry states
EMPTY = 0
PENDING = 1
CLEAN = 2
DIRTY = 3

# owner of a bank's read slot in one cycle
SLOT_FREE = 0
SLOT_DEFERRED = 1
SLOT_LANE0 = 2
SLOT_LANE1 = 3

# bank outcome of one event
HIT = 0
MISS = 1
DEFER = 2
REFUSED = 3


def bank_of(x, y):
    tx = x >> 2
    ty = y >> 2
    return ((ty & 1) << 2) | ((tx & 1) << 1) | (((tx >> 1) ^ (ty >> 1)) & 1)


def address_of(x, y):
    return (((y >> 3) & 31) << 4) | ((x >> 4) & 15)


def field_of(x, y):
    return (((y >> 1) & 1) << 1) | ((x >> 1) & 1)


def group_of(x, y):
    return ((y >> 1) << 7) | (x >> 1)


def make_event(on, x, y, time_low):
    return (EVENT << 30) | ((on & 1) << 29) | ((x & 0xFF) << 21) | ((y & 0xFF) << 13) | (time_low & 0x1FFF)


def make_time_high(time_us):
    return (TIME_HIGH << 30) | ((time_us >> 13) & 0x7FFFF)


def make_config_write(address, data):
    return (CONFIG << 30) | ((address & 0xFF) << 22) | (data & 0xFFFF)


def make_config_read(address):
    return (CONFIG << 30) | ((address & 0xFF) << 22) | (1 << 21)


class IntervalBank:
    def __init__(self, depth, deferral):
        self.depth = depth
        self.deferral = deferral
        self.reset()
        self.hits = 0
        self.misses = 0
        self.deferrals = 0
        self.busy_slot = 0
        self.busy_entry = 0
        self.writes = 0

    def reset(self):
        self.state = [EMPTY] * self.depth
        self.tag = [-1] * self.depth
        self.need = [-1] * self.depth
        self.where = {}
        self.merges = {}
        self.deferred = -1
        self.writeback = -1

    def edge(self, n):
        # a write-back entry goes clean first, so a merge on this edge leaves it dirty
        if self.writeback >= 0:
            self.state[self.writeback] = CLEAN
            self.writeback = -1
        merges = self.merges.pop(n, None)
        if merges:
            state = self.state
            for entry, updates in merges.items():
                if updates:
                    state[entry] = DIRTY
                elif state[entry] == PENDING:
                    state[entry] = CLEAN

    def free_entry(self, cycle):
        state = self.state
        need = self.need
        for entry in range(self.depth):
            if state[entry] == EMPTY or (state[entry] == CLEAN and need[entry] <= cycle):
                return entry
        return -1

    def take(self, entry, address, last_merge):
        if self.state[entry] == CLEAN:
            del self.where[self.tag[entry]]
        self.state[entry] = PENDING
        self.tag[entry] = address
        self.where[address] = entry
        self.need[entry] = last_merge

    def decide(self, cycle, requests):
        """Arbitrate the read slot for one cycle. requests holds (lane, address) in lane order."""
        outcomes = []
        slot = SLOT_FREE
        if self.deferred >= 0:
            slot = SLOT_DEFERRED
            self.deferred = -1

        refused = -1
        for lane, address in requests:
            entry = self.where.get(address)
            if entry is not None:
                if self.need[entry] < cycle + 4:
                    self.need[entry] = cycle + 4
                self.hits += 1
                outcomes.append((HIT, entry, cycle + 4))
                continue

            # lane 1 never overtakes a refused lane 0 event on its word
            if address == refused:
                self.busy_slot += 1
                outcomes.append((REFUSED, -1, -1))
                continue

            free = self.free_entry(cycle)
            if free >= 0 and slot == SLOT_FREE:
                self.take(free, address, cycle + 4)
                slot = SLOT_LANE0 if lane == 0 else SLOT_LANE1
                self.misses += 1
                outcomes.append((MISS, free, cycle + 4))
            elif free >= 0 and lane == 1 and slot == SLOT_LANE0 and self.deferral:
                self.take(free, address, cycle + 5)
                self.deferred = free
                self.misses += 1
                self.deferrals += 1
                outcomes.append((DEFER, free, cycle + 5))
            else:
                if free < 0:
                    self.busy_entry += 1
                else:
                    self.busy_slot += 1
                refused = address
                outcomes.append((REFUSED, -1, -1))

        # write-back in a free slot
        if slot == SLOT_FREE:
            state = self.state
            for entry in range(self.depth):
                if state[entry] == DIRTY:
                    self.writeback = entry
                    self.writes += 1
                    break
        return outcomes

    def schedule(self, entry, edge, updates):
        merges = self.merges.get(edge)
        if merges is None:
            self.merges[edge] = {entry: updates}
        else:
            merges[entry] = merges.get(entry, False) or updates


class IntervalPath:
    def __init__(self, depth=4, deferral=True):
        self.banks = [IntervalBank(depth, deferral) for _ in range(8)]
        self.clear()

    def clear(self):
        self.records = [-1] * 16384
        for bank in self.banks:
            bank.reset()

    def edge(self, n):
        for bank in self.banks:
            if bank.writeback >= 0 or bank.merges:
                bank.edge(n)

    def cycle(self, n, events, holdoff, windows):
        """events: (lane, x, y, time15) in lane order. Returns the code of each event."""
        requests = [[] for _ in range(8)]
        for index, (lane, x, y, _) in enumerate(events):
            requests[bank_of(x, y)].append((lane, address_of(x, y), index))

        outcomes = [None] * len(events)
        for number, bank in enumerate(self.banks):
            bank_requests = requests[number]
            if bank_requests:
                result = bank.decide(n, [(lane, address) for lane, address, _ in bank_requests])
                for (_, _, index), outcome in zip(bank_requests, result):
                    outcomes[index] = (number, outcome)
            elif bank.deferred >= 0 or DIRTY in bank.state:
                bank.decide(n, [])

        # records change in arrival order, whatever the bank state
        codes = []
        records = self.records
        for (lane, x, y, time15), (number, (kind, entry, merge_edge)) in zip(events, outcomes):
            if kind == REFUSED:
                codes.append(BUSY)
                continue
            group = group_of(x, y)
            stored = records[group]
            if stored < 0:
                records[group] = time15
                code = FIRST
                updates = True
            else:
                interval = (time15 - stored) & 0x7FFF
                if interval < holdoff:
                    code = HOLDOFF
                    updates = False
                else:
                    records[group] = time15
                    updates = True
                    code = NO_MATCH
                    for number_code, low, high in windows:
                        if low <= interval <= high:
                            code = TAGGED | number_code
                            break
            self.banks[number].schedule(entry, merge_edge, updates)
            codes.append(code)
        return codes

    def stats(self):
        total = {"hits": 0, "misses": 0, "deferrals": 0, "busy_slot": 0, "busy_entry": 0, "writes": 0}
        for bank in self.banks:
            total["hits"] += bank.hits
            total["misses"] += bank.misses
            total["deferrals"] += bank.deferrals
            total["busy_slot"] += bank.busy_slot
            total["busy_entry"] += bank.busy_entry
            total["writes"] += bank.writes
        return total


class TrackSlot:
    def __init__(self):
        self.active = False
        self.code = 0
        self.base_x = 0
        self.base_y = 0
        self.base_cycle = 0
        self.vx = 0
        self.vy = 0
        self.sum_x = 0
        self.sum_y = 0
        self.count = 0
        self.misses = 0
        self.first = True
        self.last_mx = 0
        self.last_my = 0
        self.last_period = 0
        self.mid_x = 0
        self.mid_y = 0


def saturate(value, limit):
    return 0 if value < 0 else (limit if value > limit else value)


class TrackCluster:
    # report timing is approximate: the divider is taken as a fixed number of cycles a slot
    DIVIDE_CYCLES = 20
    QUEUE_DEPTH = 4

    def __init__(self, slots):
        self.slot_count = slots
        self.reset(0, 17)

    def reset(self, cycle, report_k):
        self.votes = bytearray(16 * 1024)
        self.slots = [TrackSlot() for _ in range(self.slot_count)]
        self.by_code = {}
        self.k = report_k
        self.period_start = cycle
        self.period = 0
        self.decay_start = cycle
        self.divider = []
        self.divider_next = 0
        self.queue = []
        self.vote_drop = 0
        self.rpt_drop = 0
        self.seeds = 0

    def slot_active(self):
        mask = 0
        for number, slot in enumerate(self.slots):
            if slot.active:
                mask |= 1 << number
        return mask

    def centre(self, slot, cycle):
        limit = 4095 << self.k
        elapsed = cycle - slot.base_cycle
        x = saturate(slot.base_x + slot.vx * elapsed, limit)
        y = saturate(slot.base_y + slot.vy * elapsed, limit)
        return x, y

    def rebase(self, slot, cycle, x, y):
        slot.base_x = x
        slot.base_y = y
        slot.base_cycle = cycle

    def tagged(self, cycle, events, regs):
        """events: (code, x, y) of the tagged events of one cycle, lane 0 first."""
        gate = regs[GATE]
        for code, x, y in events:
            slot = self.by_code.get(code)
            if slot is not None:
                cx, cy = self.centre(slot, cycle)
                cx >>= self.k
                cy >>= self.k
                if abs(16 * x - cx) <= gate and abs(16 * y - cy) <= gate:
                    slot.sum_x += x
                    slot.sum_y += y
                    slot.count += 1

        if not regs[CTRL] & 2:
            return
        seeded = False
        threshold = regs[SEED_THRESH]
        for code, x, y in events:
            cell_x = x >> 3
            cell_y = y >> 3
            index = (code << 10) | (cell_y << 5) | cell_x
            count = self.votes[index]
            if count < 255:
                count += 1
                self.votes[index] = count
            if count < threshold or not regs[CTRL] & 4 or code in self.by_code or seeded:
                continue
            for number, slot in enumerate(self.slots):
                if not slot.active:
                    self.seed(number, slot, code, cell_x, cell_y, cycle)
                    seeded = True
                    break

    def seed(self, number, slot, code, cell_x, cell_y, cycle):
        slot.active = True
        slot.code = code
        slot.vx = 0
        slot.vy = 0
        x = ((8 * cell_x + 4) * 16) << self.k
        y = ((8 * cell_y + 4) * 16) << self.k
        self.rebase(slot, cycle, x, y)
        slot.mid_x = x >> self.k
        slot.mid_y = y >> self.k
        slot.sum_x = slot.sum_y = slot.count = 0
        slot.misses = 0
        slot.first = True
        self.by_code[code] = slot
        self.seeds += 1

    def tick(self, cycle, regs):
        length = 1 << self.k
        offset = cycle - self.period_start

        if offset == length >> 1:
            for slot in self.slots:
                if slot.active:
                    x, y = self.centre(slot, cycle)
                    slot.mid_x = x >> self.k
                    slot.mid_y = y >> self.k

        if offset == length:
            lost_limit = regs[LOST_LIMIT] or 1
            for number, slot in enumerate(self.slots):
                if not slot.active:
                    continue
                self.divider.append((number, slot, slot.sum_x, slot.sum_y, slot.count, self.period, lost_limit))
                slot.sum_x = slot.sum_y = slot.count = 0
            self.period = (self.period + 1) & 0xFFFF
            self.period_start = cycle
            new_k = regs[REPORT_K]
            if new_k != self.k:
                for slot in self.slots:
                    if slot.active:
                        x, y = self.centre(slot, cycle)
                        shift = new_k - self.k
                        x = x << shift if shift > 0 else x >> -shift
                        y = y << shift if shift > 0 else y >> -shift
                        self.rebase(slot, cycle, x, y)
                self.k = new_k

        if self.divider and cycle >= self.divider_next:
            self.divide(cycle, *self.divider.pop(0))
            self.divider_next = cycle + self.DIVIDE_CYCLES

        decay = regs[DECAY_PERIOD]
        if decay and cycle - self.decay_start >= decay * 1024:
            self.decay_start = cycle
            self.votes = self.votes.translate(HALVE)

    def divide(self, cycle, number, slot, sum_x, sum_y, count, period, lost_limit):
        if not slot.active:
            return
        if count == 0:
            slot.misses += 1
            if slot.misses >= lost_limit:
                x, y = self.centre(slot, cycle)
                slot.active = False
                del self.by_code[slot.code]
                self.report((1 << 62) | (number << 58) | (slot.code << 54) | ((x >> self.k) << 42)
                            | ((y >> self.k) << 30) | (period & 0xFFFF))
            return

        slot.misses = 0
        mx = (16 * sum_x) // count
        my = (16 * sum_y) // count
        if slot.first:
            slot.first = False
            vx = vy = 0
        else:
            gap = (period - slot.last_period) & 0xFFFF or 1
            vx = int((mx - slot.last_mx) / gap)
            vy = int((my - slot.last_my) / gap)
        slot.last_mx = mx
        slot.last_my = my
        slot.last_period = period

        limit = 4095 << self.k
        x, y = self.centre(slot, cycle)
        x = saturate(x + ((mx - slot.mid_x) << self.k), limit)
        y = saturate(y + ((my - slot.mid_y) << self.k), limit)
        slot.vx = vx
        slot.vy = vy
        self.rebase(slot, cycle, x, y)
        self.report((number << 58) | (slot.code << 54) | (mx << 42) | (my << 30)
                    | (min(count, 16383) << 16) | (period & 0xFFFF))

    def report(self, word):
        if len(self.queue) >= self.QUEUE_DEPTH:
            self.rpt_drop = min(self.rpt_drop + 1, 0xFFFF)
        else:
            self.queue.append(word)


HALVE = bytes(value >> 1 for value in range(256))


class AdanaMtkModel:
    def __init__(self, depth=4, deferral=True, slots=NUM_SLOTS):
        self.intervals = IntervalPath(depth, deferral)
        self.tracks = TrackCluster(slots)
        self.cycle = 0
        self.counts = {}
        self.hard_reset()

    def hard_reset(self):
        self.regs = dict(RESET_VALUES)
        self.windows = []
        self.time_base = [0, 0]
        self.in_reset = True
        self.release_count = 0
        self.off_req_taken = 0
        self.sequencer = SEQ_RESET
        self.sequencer_count = 0
        self.pg_sync = [0, 0]
        self.pwr_rail_on = 1
        self.pwr_trk_ready = 0
        self.clamped = True
        self.trk_reset = True
        self.bist_running = False
        self.bist_end = 0
        self.bist_status = 0
        self.busy_count = 0
        self.readback = None
        self.slice = []
        self.lanes = [[None] * PIPELINE_DEPTH for _ in range(2)]

    def set_windows(self):
        enable = self.regs[CODE_EN]
        self.windows = [(n, self.regs[WIN_MIN + n], self.regs[WIN_MAX + n])
                        for n in range(16) if enable >> n & 1]

    def ready(self):
        return self.sequencer == SEQ_READY and not self.clamped

    def read_register(self, address):
        trk_ready = self.ready()
        if address in WRITE_MASKS:
            return self.regs[address]
        if address == STATUS:
            return 1 if trk_ready else 0
        if not trk_ready:
            return 0
        if address == BIST_STATUS:
            return self.bist_status
        if address == BUSY_COUNT:
            return self.busy_count
        if address == VOTE_DROP:
            return self.tracks.vote_drop
        if address == RPT_DROP:
            return self.tracks.rpt_drop
        if address == SLOT_ACTIVE:
            return self.tracks.slot_active()
        return 0

    def configure(self, words):
        reads = []
        for word in words:
            address = (word >> 22) & 0xFF
            if (word >> 21) & 1:
                reads.append(address)
                continue
            data = word & 0xFFFF
            if address == BIST_CTRL:
                if data & 1 and self.ready() and not self.bist_running:
                    self.bist_running = True
                    self.bist_end = self.cycle + BIST_CYCLES
                    self.bist_status = 1
                continue
            mask = WRITE_MASKS.get(address)
            if mask is None:
                continue
            data &= mask
            if address == REPORT_K:
                data = min(max(data, 11), 18)
            self.regs[address] = data
            if address == CODE_EN or address >= WIN_MIN:
                self.set_windows()
        for address in reads:
            self.readback = (2 << 62) | (address << 54) | self.read_register(address)

    def power_down_domain(self):
        self.trk_reset = True
        self.bist_running = False

    def sequence(self, pwr_off_req, pg):
        # the request acts an edge after it is sampled, and RESET waits for its first sample
        request = self.off_req_taken
        self.off_req_taken = pwr_off_req
        state = self.sequencer
        self.sequencer_count += 1
        if state == SEQ_RESET:
            if self.sequencer_count >= 2:
                state = SEQ_DOWN if request else SEQ_UP
        elif state == SEQ_UP:
            if pg:
                state = SEQ_START
        elif state in (SEQ_START, SEQ_CLEAR, SEQ_READY) and not pg:
            state = SEQ_DOWN
        elif state == SEQ_START:
            if self.sequencer_count >= START_CYCLES:
                state = SEQ_CLEAR
        elif state == SEQ_CLEAR:
            if self.sequencer_count >= CLEAR_CYCLES:
                state = SEQ_READY
        elif state == SEQ_READY:
            if request:
                state = SEQ_DOWN
        elif state == SEQ_DOWN:
            if self.sequencer_count >= DOWN_CYCLES:
                state = SEQ_RAILOFF
        elif state == SEQ_RAILOFF:
            if not pg:
                state = SEQ_OFF
        elif state == SEQ_OFF:
            if not request:
                state = SEQ_UP

        if state != self.sequencer:
            self.sequencer_count = 0
            if state == SEQ_CLEAR:
                self.trk_reset = False
                self.intervals.clear()
                self.tracks.reset(self.cycle, self.regs[REPORT_K])
                self.busy_count = 0
                self.bist_status = 0
            elif state == SEQ_READY:
                # the period timer follows REPORT_K until the memory clear ends
                self.tracks.k = self.regs[REPORT_K]
            elif state == SEQ_DOWN:
                self.power_down_domain()
            self.sequencer = state
        self.pwr_rail_on = 0 if state in (SEQ_RAILOFF, SEQ_OFF) else 1

    def step(self, valid0, data0, valid1, data1, rpt_ready=1, pwr_off_req=0, pwr_good=1, rst_n=1):
        """Inputs sampled at one edge. Returns the outputs driven after that edge."""
        n = self.cycle
        self.cycle = n + 1

        # reset
        if not rst_n:
            self.hard_reset()
            return (0, 0, 0, 0, 0, 0, 0, 0, self.pwr_rail_on, 0)
        if self.in_reset:
            self.release_count += 1
            if self.release_count < 3:
                return (0, 0, 0, 0, 0, 0, 0, 0, self.pwr_rail_on, 0)
            self.in_reset = False

        # power sequence, with the clamps following the sequencer's state
        pg = self.pg_sync[1]
        self.pg_sync = [pwr_good, self.pg_sync[0]]
        self.sequence(pwr_off_req, pg)
        self.clamped = self.sequencer != SEQ_READY
        ready = self.ready()

        if self.bist_running and n >= self.bist_end:
            self.bist_running = False
            self.bist_status = 2
            self.intervals.clear()
            self.tracks.votes = bytearray(16 * 1024)

        # lane words
        words = (data0 if valid0 else None, data1 if valid1 else None)
        events = []
        kinds = [NOT_ON, NOT_ON]
        config_words = []
        for lane in (0, 1):
            word = words[lane]
            if word is None:
                continue
            kind = word >> 30
            if kind == EVENT and word >> 29 & 1:
                if not ready or not self.regs[CTRL] & 1:
                    kinds[lane] = OFF
                elif self.bist_running:
                    kinds[lane] = TEST
                else:
                    time = (self.time_base[lane] << 13) | (word & 0x1FFF)
                    events.append((lane, (word >> 21) & 0xFF, (word >> 13) & 0xFF, time & 0x7FFF))
                    kinds[lane] = None
            elif kind == TIME_HIGH:
                self.time_base[lane] = word & 0x7FFFF
            elif kind == CONFIG:
                config_words.append(word)

        # interval path
        if not self.trk_reset:
            self.intervals.edge(n)
        tagged = []
        if events:
            codes = self.intervals.cycle(n, events, self.regs[HOLDOFF_REG], self.windows)
            for (lane, x, y, _), code in zip(events, codes):
                kinds[lane] = code
                if code == BUSY:
                    self.busy_count = min(self.busy_count + 1, 0xFFFF)
                elif code & TAGGED:
                    tagged.append((code & 15, x, y))

        # votes and tracks
        if not self.trk_reset:
            if tagged:
                self.tracks.tagged(n, tagged, self.regs)
            self.tracks.tick(n, self.regs)

        if config_words:
            self.configure(config_words)

        # output pipeline
        slot = n % PIPELINE_DEPTH
        out = []
        for lane in (0, 1):
            pipe = self.lanes[lane]
            leaving = pipe[(n + 1) % PIPELINE_DEPTH]
            pipe[slot] = (words[lane], kinds[lane]) if words[lane] is not None else None
            if leaving is None:
                out.extend((0, 0, 0))
                continue
            word, code = leaving
            if code not in (NOT_ON, OFF) and not ready:
                code = OFF
            out.extend((1, word, code))
            self.counts[code] = self.counts.get(code, 0) + 1

        # report slice
        if self.slice and rpt_ready:
            self.slice.pop(0)
        if len(self.slice) < 2:
            if self.readback is not None:
                self.slice.append(self.readback)
                self.readback = None
            elif self.tracks.queue and ready:
                self.slice.append(self.tracks.queue.pop(0))
        rpt_valid = 1 if self.slice else 0
        rpt_data = self.slice[0] if self.slice else 0

        self.pwr_trk_ready = 1 if ready else 0
        return (out[0], out[1], out[2], out[3], out[4], out[5], rpt_valid, rpt_data,
                self.pwr_rail_on, self.pwr_trk_ready)


def run_workload(name, cycles, depth, deferral, seed, rail_delay=64):
    import workloads

    model = AdanaMtkModel(depth=depth, deferral=deferral)
    source = workloads.make(name, seed, cycles)
    pwr_good = 0
    rail_history = [1] * rail_delay
    on_events = 0
    busy = 0
    words = 0
    first_events = 0
    first_tagged = 0
    reports = []
    pending = {}

    for n in range(cycles):
        valid0, data0, valid1, data1, truth = source.next_cycle(n)
        rst_n = 0 if n < 4 else 1
        rail_history.append(model.pwr_rail_on)
        pwr_good = rail_history.pop(0)
        outputs = model.step(valid0, data0, valid1, data1, 1, 0, pwr_good, rst_n)
        if truth:
            pending[n] = truth

        # words leaving east
        origin = n - 7
        marks = pending.pop(origin, None)
        for lane in (0, 1):
            valid, word, code = outputs[3 * lane:3 * lane + 3]
            if not valid:
                continue
            words += 1
            if word >> 30 == EVENT and word >> 29 & 1 and code not in (OFF, TEST):
                on_events += 1
                if code == BUSY:
                    busy += 1
            if marks and lane in marks:
                first_events += 1
                if code == (TAGGED | marks[lane]):
                    first_tagged += 1
        if outputs[6]:
            reports.append(outputs[7])

    figures = {
        "workload": name,
        "depth": depth,
        "deferral": deferral,
        "cycles": cycles,
        "words": words,
        "on_events": on_events,
        "busy": busy,
        "busy_pct": 100.0 * busy / on_events if on_events else 0.0,
        "words_per_cycle": words / cycles,
        "first_events": first_events,
        "first_tagged": first_tagged,
        "reports": len(reports),
        "slots": bin(model.tracks.slot_active()).count("1"),
        "codes": dict(model.counts),
    }
    figures.update(model.intervals.stats())
    return figures


def run_case(arguments):
    return run_workload(*arguments)


def print_figures(figures):
    print(f"workload {figures['workload']} depth {figures['depth']} "
          f"deferral {'on' if figures['deferral'] else 'off'} cycles {figures['cycles']}")
    print(f"  words {figures['words']}  words/cycle {figures['words_per_cycle']:.3f}")
    print(f"  ON events {figures['on_events']}  BUSY {figures['busy']}  busy_pct {figures['busy_pct']:.3f}")
    print(f"  hits {figures['hits']}  misses {figures['misses']}  deferred {figures['deferrals']}  "
          f"busy on slot {figures['busy_slot']}  busy on entry {figures['busy_entry']}  "
          f"write-backs {figures['writes']}")
    if figures["first_events"]:
        print(f"  marker first events {figures['first_events']}  tagged with their code "
              f"{figures['first_tagged']}  slots active {figures['slots']}  reports {figures['reports']}")
    names = ", ".join(f"{CODE_NAMES.get(code, 'TAG%d' % (code & 15))} {count}"
                      for code, count in sorted(figures["codes"].items()))
    print(f"  codes: {names}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Adana-MTK reference model")
    sub = parser.add_subparsers(dest="command", required=True)

    run = sub.add_parser("run", help="run one workload and print its figures")
    run.add_argument("--workload", choices=("marker", "uniform"), default="marker")
    run.add_argument("--cycles", type=int, default=1000000)
    run.add_argument("--depth", type=int, default=4)
    run.add_argument("--no-deferral", action="store_true")
    run.add_argument("--seed", type=int, default=1)

    sweep = sub.add_parser("busy", help="busy share over buffer depths, with and without deferral")
    sweep.add_argument("--marker-cycles", type=int, default=1 << 21)
    sweep.add_argument("--uniform-cycles", type=int, default=1000000)
    sweep.add_argument("--depths", default="2,4,8")
    sweep.add_argument("--seed", type=int, default=1)
    sweep.add_argument("--jobs", type=int, default=4)
    sweep.add_argument("--verbose", action="store_true")

    args = parser.parse_args(argv)
    sys.path.insert(0, __file__.rsplit("/", 1)[0] if "/" in __file__ else ".")

    if args.command == "run":
        print_figures(run_workload(args.workload, args.cycles, args.depth, not args.no_deferral, args.seed))
        return 0

    depths = [int(value) for value in args.depths.split(",")]
    cases = []
    for name, cycles in (("marker", args.marker_cycles), ("uniform", args.uniform_cycles)):
        for depth in depths:
            for deferral in (True, False):
                cases.append((name, cycles, depth, deferral, args.seed))
    if args.jobs > 1:
        from multiprocessing import Pool
        with Pool(args.jobs) as pool:
            results = pool.map(run_case, cases)
    else:
        results = [run_case(case) for case in cases]

    if args.verbose:
        for figures in results:
            print_figures(figures)
        print()

    table = {(f["workload"], f["depth"], f["deferral"]): f for f in results}
    rule = "======== ===== ============ ============ ========= ========="
    print(rule)
    print("workload depth busy_pct     busy_pct     ON events deferred")
    print("               deferral on  deferral off           (on)")
    print(rule)
    for name in ("marker", "uniform"):
        for depth in depths:
            on = table[(name, depth, True)]
            off = table[(name, depth, False)]
            print(f"{name:<8} {depth:<5} {on['busy_pct']:<12.3f} {off['busy_pct']:<12.3f} "
                  f"{on['on_events']:<9} {on['deferrals']}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
