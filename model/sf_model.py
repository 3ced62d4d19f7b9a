from dataclasses import dataclass

PAGE_BITS = 33
TAG_BITS = 22
INDEX_BITS = 11
BANKS = 8
SETS = 256
WAYS = 8
PORTS = 4
ENTRY_NUMBERS = 64

OPCODE_NONE = 0
OPCODE_READ = 1
OPCODE_WRITE = 2

STATE_INVALID = 0
STATE_PRIVATE = 1
STATE_READ_SHARED = 2
STATE_SHARED = 3

KIND_DECISION = 0
KIND_FLUSH = 1

DECISION_SUPPRESS = 0
DECISION_SUPPRESS_SHARED = 1
DECISION_OWNER = 2
DECISION_BROADCAST = 3

FLUSH_FROM_OWNER = 0
FLUSH_FROM_ALL = 1

ERROR_PARITY = 0
ERROR_CREDIT_OVERFLOW = 1
ERROR_BAD_COMPLETION = 2
ERROR_RESERVED_OPCODE = 3

REGISTER_ID = 0x0000
REGISTER_ERROR_STATUS = 0x0004
REGISTER_ERROR_FIRST = 0x0008
REGISTER_ERROR_INJECT = 0x000C
REGISTER_COUNTER_BASE = 0x0100
ID_VALUE = 0x53460001

COUNTER_LOOKUP = 0
COUNTER_SUPPRESS = 1
COUNTER_SUPPRESS_SHARED = 2
COUNTER_OWNER = 3
COUNTER_BROADCAST = 4
COUNTER_FLUSH = 5
COUNTER_HOLD = 6
COUNTERS = 7


def page_index(page):
    return (page ^ (page >> 11) ^ (page >> 22)) & 0x7FF


def page_bank(page):
    return page_index(page) & 0x7


def page_set(page):
    return page_index(page) >> 3


def page_tag(page):
    return page >> INDEX_BITS


def make_page(bank, set_number, tag):
    low = ((set_number << 3) | bank) ^ (tag & 0x7FF) ^ (tag >> 11)
    return (tag << INDEX_BITS) | low


def entry_word(tag, state, owner, bad=False):
    word = tag | (state << 22) | (owner << 24)
    parity = bin(word).count("1") & 1
    if bad:
        parity ^= 1
    return word | (parity << 31)


class TreeLru:
    # node n has children 2n+1 (lower half) and 2n+2 (upper half), and a bit
    # of 0 points the victim search at the lower half
    def __init__(self):
        self.bits = [0] * (WAYS - 1)

    def touch(self, way):
        node = 0
        for level in range(3):
            upper = (way >> (2 - level)) & 1
            self.bits[node] = 1 - upper
            node = 2 * node + 1 + upper

    def victim(self):
        node = 0
        way = 0
        for level in range(3):
            upper = self.bits[node]
            way = (way << 1) | upper
            node = 2 * node + 1 + upper
        return way


@dataclass
class Way:
    tag: int = 0
    state: int = STATE_INVALID
    owner: int = 0
    bad: bool = False


@dataclass
class Request:
    port: int
    op: int
    core: int
    page: int
    line: int
    txn: int


@dataclass
class Flit:
    kind: int
    code: int
    core: int
    op: int
    txn: int
    owner: int
    page: int
    line: int
    ctag: int
    port: int

    def pack(self):
        return (self.kind
                | (self.code << 1)
                | (self.core << 3)
                | (self.op << 10)
                | (self.txn << 14)
                | (self.owner << 24)
                | (self.page << 31)
                | (self.line << 64)
                | (self.ctag << 70))


@dataclass
class PendingEntry:
    kind: int
    page: int
    flit: Flit
    sent: bool


@dataclass
class Outcome:
    held: bool = False
    decision: Flit = None
    flush: Flit = None
    parity_error: bool = False


class Bank:
    def __init__(self, number, depth):
        self.number = number
        self.depth = depth
        self.ways = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.lru = [TreeLru() for _ in range(SETS)]
        self.armed = False
        self.pending = {}
        self.waiting_flush = None
        self.counters = [0] * COUNTERS

    def free_entry(self):
        for entry in range(self.depth):
            if entry not in self.pending:
                return entry
        return None

    def flush_pending(self, page):
        return any(item.kind == KIND_FLUSH and item.page == page
                   for item in self.pending.values())

    def request_pending(self, page):
        return any(item.kind == KIND_DECISION and item.page == page
                   for item in self.pending.values())

    def write_way(self, set_number, way, tag, state, owner):
        target = self.ways[set_number][way]
        target.tag = tag
        target.state = state
        target.owner = owner
        target.bad = self.armed
        self.armed = False

    def lookup(self, request):
        set_number = page_set(request.page)
        tag = page_tag(request.page)
        ways = self.ways[set_number]
        lru = self.lru[set_number]
        outcome = Outcome()
        outcome.parity_error = any(way.bad for way in ways)

        hit = None
        for number, way in enumerate(ways):
            if way.state != STATE_INVALID and not way.bad and way.tag == tag:
                hit = number

        code = DECISION_SUPPRESS
        owner = 0
        flush = None
        write = request.op == OPCODE_WRITE
        requester = request.core

        if hit is not None:
            way = ways[hit]
            lru.touch(hit)
            if way.state == STATE_PRIVATE and way.owner == requester:
                code = DECISION_SUPPRESS
            elif way.state == STATE_PRIVATE:
                code = DECISION_OWNER
                owner = way.owner
                flush = (request.page, FLUSH_FROM_OWNER, way.owner)
                next_state = STATE_SHARED if write else STATE_READ_SHARED
                self.write_way(set_number, hit, tag, next_state, way.owner)
            elif way.state == STATE_READ_SHARED and not write:
                code = DECISION_SUPPRESS_SHARED
            elif way.state == STATE_READ_SHARED:
                code = DECISION_BROADCAST
                flush = (request.page, FLUSH_FROM_ALL, 0)
                self.write_way(set_number, hit, tag, STATE_SHARED, way.owner)
            else:
                code = DECISION_BROADCAST
        elif outcome.parity_error:
            code = DECISION_BROADCAST
        else:
            empty = [number for number, way in enumerate(ways)
                     if way.state == STATE_INVALID]
            if empty:
                target = empty[0]
            else:
                target = lru.victim()
                victim = ways[target]
                victim_page = make_page(self.number, set_number, victim.tag)
                if victim.state == STATE_PRIVATE:
                    flush = (victim_page, FLUSH_FROM_OWNER, victim.owner)
                else:
                    flush = (victim_page, FLUSH_FROM_ALL, 0)
            self.write_way(set_number, target, tag, STATE_PRIVATE, requester)
            lru.touch(target)
        return code, owner, flush, outcome.parity_error


class Block:
    def __init__(self, depth=40):
        if not 24 <= depth <= 48:
            raise ValueError("pending depth outside 24 to 48")
        self.depth = depth
        self.reset_mesh()

    def reset_mesh(self):
        self.banks = [Bank(number, self.depth) for number in range(BANKS)]
        self.error_status = 0
        self.error_first = 0

    def log_errors(self, errors):
        # each error is (error number, bank, port, completion tag), all from one cycle
        for error, bank, port, ctag in errors:
            self.error_status |= 1 << error
        if errors and not self.error_first >> 31:
            error, bank, port, ctag = min(errors, key=lambda item: item[:3])
            self.error_first = (error
                                | (bank << 2)
                                | (port << 5)
                                | (ctag << 7)
                                | (1 << 31))

    def request(self, port, op, core, page, line, txn):
        if op not in (OPCODE_READ, OPCODE_WRITE):
            self.log_errors([(ERROR_RESERVED_OPCODE, 0, port, 0)])
            return Outcome()
        bank = self.banks[page_bank(page)]
        if bank.flush_pending(page) or bank.waiting_flush is not None:
            bank.counters[COUNTER_HOLD] += 1
            return Outcome(held=True)
        entry = bank.free_entry()
        if entry is None:
            bank.counters[COUNTER_HOLD] += 1
            return Outcome(held=True)

        request = Request(port, op, core, page, line, txn)
        code, owner, flush, parity_error = bank.lookup(request)
        if parity_error:
            self.log_errors([(ERROR_PARITY, bank.number, 0, 0)])

        decision = Flit(KIND_DECISION, code, core, op, txn, owner, page, line,
                        (bank.number << 6) | entry, port)
        bank.pending[entry] = PendingEntry(KIND_DECISION, page, decision, True)
        bank.counters[COUNTER_LOOKUP] += 1
        bank.counters[COUNTER_SUPPRESS + code] += 1

        outcome = Outcome(decision=decision, parity_error=parity_error)
        if flush is not None:
            flush_page, flush_code, flush_owner = flush
            outcome.flush = Flit(KIND_FLUSH, flush_code, core, op, txn,
                                 flush_owner, flush_page, 0, 0, port)
            bank.counters[COUNTER_FLUSH] += 1
            bank.waiting_flush = outcome.flush
            self.place_flush(bank)
        return outcome

    def place_flush(self, bank):
        # with the table full the bank holds until a completion frees an
        # entry for the flush, and admits nothing meanwhile
        entry = bank.free_entry()
        if bank.waiting_flush is None or entry is None:
            return
        flit = bank.waiting_flush
        flit.ctag = (bank.number << 6) | entry
        bank.pending[entry] = PendingEntry(KIND_FLUSH, flit.page, flit, False)
        bank.waiting_flush = None

    def ready_flushes(self):
        ready = []
        for bank in self.banks:
            for entry, item in sorted(bank.pending.items()):
                if item.kind == KIND_FLUSH and not item.sent \
                        and not bank.request_pending(item.page):
                    ready.append(item.flit)
        return ready

    def send_flush(self, flit):
        bank = self.banks[flit.ctag >> 6]
        item = bank.pending[flit.ctag & 0x3F]
        if item.kind != KIND_FLUSH or item.sent:
            raise RuntimeError("flush is not waiting to be sent")
        if bank.request_pending(item.page):
            raise RuntimeError("flush would pass an earlier request")
        item.sent = True

    def complete(self, lanes):
        # lanes are (port, completion tag) pairs arriving in one cycle, in any order
        errors = []
        freed = set()
        for port, ctag in sorted(lanes):
            bank = self.banks[ctag >> 6]
            entry = ctag & 0x3F
            item = bank.pending.get(entry)
            good = (entry < self.depth
                    and item is not None
                    and item.sent
                    and ctag not in freed)
            if good:
                freed.add(ctag)
                del bank.pending[entry]
            else:
                errors.append((ERROR_BAD_COMPLETION, bank.number, port, ctag))
        self.log_errors(errors)
        for bank in self.banks:
            self.place_flush(bank)
        return len(errors)

    def credit_overflow(self, port):
        self.log_errors([(ERROR_CREDIT_OVERFLOW, 0, port, 0)])

    def request_into_full_fifo(self, port, op):
        # the flit took no FIFO slot, so no credit is returned for it
        errors = [(ERROR_CREDIT_OVERFLOW, 0, port, 0)]
        if op not in (OPCODE_NONE, OPCODE_READ, OPCODE_WRITE):
            errors.append((ERROR_RESERVED_OPCODE, 0, port, 0))
        self.log_errors(errors)
        return False

    def count_events(self, events):
        for bank, number in events:
            self.banks[bank].counters[number] += 1

    def write_in_cycle(self, address, data, errors=(), events=()):
        # a new error survives a clearing write in its cycle, while a counter write loses the event
        self.count_events(events)
        unmapped = self.write(address, data)
        self.log_errors(list(errors))
        return unmapped

    def inject(self):
        return sum(int(bank.armed) << bank.number for bank in self.banks)

    def read(self, address):
        if address & 0x3:
            return 0, True
        if address == REGISTER_ID:
            return ID_VALUE, False
        if address == REGISTER_ERROR_STATUS:
            return self.error_status, False
        if address == REGISTER_ERROR_FIRST:
            return self.error_first, False
        if address == REGISTER_ERROR_INJECT:
            return self.inject(), False
        counter = self.counter_of(address)
        if counter is None:
            return 0, True
        bank, number = counter
        return self.banks[bank].counters[number] & 0xFFFFFFFF, False

    def write(self, address, data):
        data &= 0xFF
        if address & 0x3:
            return True
        if address == REGISTER_ID:
            return False
        if address == REGISTER_ERROR_STATUS:
            self.error_status &= ~data & 0xF
            return False
        if address == REGISTER_ERROR_FIRST:
            self.error_first = 0
            return False
        if address == REGISTER_ERROR_INJECT:
            for bank in self.banks:
                if (data >> bank.number) & 1:
                    bank.armed = True
            return False
        counter = self.counter_of(address)
        if counter is None:
            return True
        bank, number = counter
        self.banks[bank].counters[number] = 0
        return False

    @staticmethod
    def counter_of(address):
        offset = address - REGISTER_COUNTER_BASE
        if offset < 0 or offset >= 0x20 * BANKS:
            return None
        bank, within = divmod(offset, 0x20)
        number = within // 4
        if number >= COUNTERS:
            return None
        return bank, number
