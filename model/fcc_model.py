"""Transaction-level reference model of the Burgosa-FCC credit accounting.

The model follows the interface specification: E2E and stage pools, the
grant rule, loans with the floor and the 31-loan bound, the ledger, repayment
in the order k+1, k+2, k+3, clipping, parity and drop counters, and the sweep.
Every event is applied completely before the next one, so the model gives the
state that the block must reach once it is idle after each event.
"""

import os

TILES = 4
PLANES = 4
LANES = 4
PORTS = 256
TILE_PORTS = 64
CLASSES = 8
LOAN_MAX = 31
LEDGER_BITS = 5
COUNTER_MAX = 0xFFFF
GRANT_BALANCE_MAX = 2047
MACROS = 26

# register addresses
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_E2E_BALANCE = 0x04
REG_E2E_LIMIT = 0x05
REG_STAGE_BALANCE = 0x06
REG_STAGE_LIMIT = 0x07
REG_STAGE_FLOOR = 0x08
REG_REQ_PARITY_ERRORS = 0x10
REG_RET_PARITY_ERRORS = 0x14
REG_RET_DROPS = 0x18
REG_RET_OVERFLOWS = 0x1C

REGISTER_RESET = {
    REG_ID: 0xFCC0,
    REG_E2E_BALANCE: 16,
    REG_E2E_LIMIT: 64,
    REG_STAGE_BALANCE: 32,
    REG_STAGE_LIMIT: 64,
    REG_STAGE_FLOOR: 4,
}

# Rule flips for checking the checks. FCC_MODEL_BREAK holds a comma-separated
# list of these names, and each one makes the model wrong in one known way.
BREAKS = ("repay_order", "loan_bound", "floor", "clip", "ledger_wrap")


def parity_ok(word):
    return bin(word).count("1") % 2 == 1


def with_parity(word, width):
    """Set the top bit of a width-bit word so that the word has odd parity."""
    body = word & ((1 << (width - 1)) - 1)
    top = 0 if bin(body).count("1") % 2 == 1 else 1
    return body | (top << (width - 1))


def plane_of(port, flow):
    address = (flow << 8) | port
    plane = 0
    for digit in range(8):
        plane ^= (address >> (2 * digit)) & 3
    return plane


def flow_for_plane(port, plane, flow_base=0):
    """Lowest flow number at or above flow_base whose cells use the given plane."""
    for flow in range(flow_base, 256):
        if plane_of(port, flow) == plane:
            return flow
    raise ValueError("no flow for plane")


def request_word(port, flow, cls):
    return with_parity(port | (flow << 8) | (cls << 16), 20)


def grant_word(port, cls, balance, borrowed):
    field = min(balance, GRANT_BALANCE_MAX)
    return with_parity(port | (cls << 8) | (field << 11) | (int(borrowed) << 22), 24)


def return_word(port, cls, stage_count, e2e_count):
    return with_parity(port | (cls << 8) | (stage_count << 11) | (e2e_count << 17), 24)


def decode_request(word):
    return {"port": word & 0xFF, "flow": (word >> 8) & 0xFF, "class": (word >> 16) & 7}


def decode_grant(word):
    return {
        "port": word & 0xFF,
        "class": (word >> 8) & 7,
        "balance": (word >> 11) & 0x7FF,
        "borrowed": (word >> 22) & 1,
    }


def decode_return(word):
    return {
        "port": word & 0xFF,
        "class": (word >> 8) & 7,
        "stage_count": (word >> 11) & 0x3F,
        "e2e_count": (word >> 17) & 0x3F,
    }


def tile_of(port):
    return port >> 6


def e2e_macro(port, cls):
    return 6 * tile_of(port) + (cls >> 2)


def e2e_address(port, cls):
    return ((port & 0x3F) << 1) | ((cls >> 1) & 1)


def stage_macro(port, plane):
    return 6 * tile_of(port) + 2 + plane


def ledger_macro(port):
    return 24 + (port >> 7)


def ledger_shift(borrower, lender):
    distance = (lender - borrower) % PLANES
    return 15 * borrower + 5 * (distance - 1)


class ModelError(Exception):
    pass


class CreditModel:
    def __init__(self, breaks=None):
        if breaks is None:
            breaks = os.environ.get("FCC_MODEL_BREAK", "")
            breaks = [name for name in breaks.split(",") if name]
        for name in breaks:
            if name not in BREAKS:
                raise ValueError("unknown rule flip %s" % name)
        self.breaks = set(breaks)
        self.registers = dict(REGISTER_RESET)
        self.counters = {}
        for base in (REG_REQ_PARITY_ERRORS, REG_RET_PARITY_ERRORS, REG_RET_DROPS, REG_RET_OVERFLOWS):
            for index in range(4):
                self.counters[base + index] = 0
        self.swept = False
        self.e2e = {}
        self.stage = {}
        self.ledger = {}
        self.lender_pointer = {}
        self.pending = []
        self.lane_waiting = {lane: [] for lane in range(LANES)}
        self.grants = []

    # registers

    def write_register(self, address, value):
        value &= 0xFFFF
        if address == REG_CONTROL:
            if value & 2:
                for key in self.counters:
                    self.counters[key] = 0
            if value & 1:
                self.sweep()
        elif address in (REG_E2E_BALANCE, REG_E2E_LIMIT, REG_STAGE_BALANCE, REG_STAGE_LIMIT, REG_STAGE_FLOOR):
            self.registers[address] = value

    def read_register(self, address):
        if address in self.counters:
            return self.counters[address]
        if address == REG_STATUS:
            return int(self.swept)
        if address == REG_CONTROL:
            return 0
        return self.registers.get(address, 0)

    def count(self, address):
        self.counters[address] = min(self.counters[address] + 1, COUNTER_MAX)

    # sweep

    def sweep(self):
        for port in range(PORTS):
            for cls in range(CLASSES):
                self.e2e[(port, cls)] = [self.registers[REG_E2E_BALANCE], self.registers[REG_E2E_LIMIT]]
            for plane in range(PLANES):
                self.stage[(plane, port)] = [
                    self.registers[REG_STAGE_BALANCE],
                    0,
                    self.registers[REG_STAGE_FLOOR],
                    self.registers[REG_STAGE_LIMIT],
                ]
                self.lender_pointer[(plane, port)] = (plane + 1) % PLANES
            self.ledger[port] = [[0] * PLANES for _ in range(PLANES)]
        self.pending = []
        self.lane_waiting = {lane: [] for lane in range(LANES)}
        self.swept = True

    # requests

    def request(self, lane, word):
        """Offer one request on a lane, then grant whatever the pools allow."""
        if not self.swept:
            raise ModelError("request before the first sweep: req_ready is 0")
        if not parity_ok(word):
            self.count(REG_REQ_PARITY_ERRORS + lane)
            return
        fields = decode_request(word)
        plane = plane_of(fields["port"], fields["flow"])
        self.lane_waiting[lane].append((fields["port"], fields["class"], plane))
        self.settle()

    def can_lend(self, plane, port):
        balance, loaned, floor, _ = self.stage[(plane, port)]
        if "floor" in self.breaks:
            above_floor = balance >= floor
        else:
            above_floor = balance > floor
        if "loan_bound" in self.breaks:
            return above_floor
        return above_floor and loaned < LOAN_MAX

    def choose_lender(self, plane, port):
        start = self.lender_pointer[(plane, port)]
        for step in range(PLANES):
            lender = (start + step) % PLANES
            if lender != plane and self.can_lend(lender, port):
                self.lender_pointer[(plane, port)] = (lender + 1) % PLANES
                return lender
        return None

    def try_grant(self, port, cls, plane):
        e2e = self.e2e[(port, cls)]
        if e2e[0] < 1:
            return False
        stage = self.stage[(plane, port)]
        borrowed = False
        if stage[0] >= 1:
            stage[0] -= 1
        else:
            lender = self.choose_lender(plane, port)
            if lender is None:
                return False
            lent = self.stage[(lender, port)]
            lent[0] -= 1
            lent[1] += 1
            owed = self.ledger[port][plane][lender] + 1
            if owed >= 1 << LEDGER_BITS and "ledger_wrap" not in self.breaks:
                raise ModelError("ledger count wraps for port %d, plane %d to %d" % (port, plane, lender))
            self.ledger[port][plane][lender] = owed % (1 << LEDGER_BITS)
            borrowed = True
        e2e[0] -= 1
        self.grants.append((plane, grant_word(port, cls, e2e[0], borrowed)))
        return True

    def settle(self):
        """Move lane heads into the pending table and grant until nothing changes."""
        progress = True
        while progress:
            progress = False
            for lane in range(LANES):
                waiting = self.lane_waiting[lane]
                if waiting and (waiting[0][0], waiting[0][1]) not in [(p, c) for p, c, _ in self.pending]:
                    self.pending.append(waiting.pop(0))
                    progress = True
            for entry in list(self.pending):
                if self.try_grant(*entry):
                    self.pending.remove(entry)
                    progress = True

    # returns

    def add_clipped(self, pool, amount, tile):
        """Add to pool[0] up to its limit in the last field; count a clip."""
        total = pool[0] + amount
        limit = pool[-1]
        if total > limit and "clip" not in self.breaks:
            total = limit
            self.count(REG_RET_OVERFLOWS + tile)
        pool[0] = total

    def return_credit(self, lane, word, dropped=False):
        """Apply one return of lane (plane) lane; dropped marks a queue-full drop."""
        if not parity_ok(word):
            self.count(REG_RET_PARITY_ERRORS + lane)
            return
        fields = decode_return(word)
        port = fields["port"]
        tile = tile_of(port)
        if dropped or not self.swept:
            self.count(REG_RET_DROPS + tile)
            return
        self.add_clipped(self.e2e[(port, fields["class"])], fields["e2e_count"], tile)
        self.repay(lane, port, fields["stage_count"])
        self.settle()

    def repay(self, plane, port, count):
        owed = self.ledger[port][plane]
        order = [(plane + distance) % PLANES for distance in (1, 2, 3)]
        if "repay_order" in self.breaks:
            order.reverse()
        tile = tile_of(port)
        remainder = count
        for lender in order:
            amount = min(owed[lender], remainder)
            if amount == 0:
                continue
            owed[lender] -= amount
            remainder -= amount
            pool = self.stage[(lender, port)]
            pool[1] -= amount
            self.add_clipped(pool, amount, tile)
        if remainder:
            self.add_clipped(self.stage[(plane, port)], remainder, tile)

    # pool words as read over the ring

    def macro_word(self, macro, address):
        if macro >= 24:
            port = ((macro - 24) << 7) | address
            word = 0
            for borrower in range(PLANES):
                for lender in range(PLANES):
                    if lender != borrower:
                        word |= self.ledger[port][borrower][lender] << ledger_shift(borrower, lender)
            return word
        tile, position = divmod(macro, 6)
        if position < 2:
            port = (tile << 6) | (address >> 1)
            cls_base = (position << 2) | ((address & 1) << 1)
            word = 0
            for half in range(2):
                balance, limit = self.e2e[(port, cls_base | half)]
                word |= (balance | (limit << 16)) << (32 * half)
            return word
        port = (tile << 6) | (address & 0x3F)
        balance, loaned, floor, limit = self.stage[(position - 2, port)]
        return balance | (loaned << 16) | (floor << 32) | (limit << 48)

    def swept_word(self, macro, address):
        """The word that a sweep writes with the current configuration registers."""
        if macro >= 24:
            return 0
        if macro % 6 < 2:
            half = self.registers[REG_E2E_BALANCE] | (self.registers[REG_E2E_LIMIT] << 16)
            return half | (half << 32)
        return (
            self.registers[REG_STAGE_BALANCE]
            | (self.registers[REG_STAGE_FLOOR] << 32)
            | (self.registers[REG_STAGE_LIMIT] << 48)
        )

    def words_away_from_sweep(self):
        """Every pool word that differs from its swept value, as (macro, address, word)."""
        changed = []
        for macro in range(MACROS):
            depth = 64 if 2 <= macro % 6 <= 5 and macro < 24 else 128
            for address in range(depth):
                word = self.macro_word(macro, address)
                if word != self.swept_word(macro, address):
                    changed.append((macro, address, word))
        return changed

    def take_grants(self):
        grants = self.grants
        self.grants = []
        return grants
