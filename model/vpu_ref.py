import random
import sys
from collections import deque

LANES = 16
REGISTERS = 32
SCRATCHPAD_LINES = 256
ACC_BITS = 40
ACC_MASK = (1 << ACC_BITS) - 1

# OPCODES
NOP = 0x00
VADD = 0x01
VSUB = 0x02
VADDS = 0x03
VSUBS = 0x04
VAND = 0x05
VOR = 0x06
VXOR = 0x07
VMIN = 0x08
VMAX = 0x09
VSLL = 0x0A
VSRL = 0x0B
VSRA = 0x0C
VMUL = 0x10
VMAC = 0x11
VMACZ = 0x12
VACCR = 0x13
VIN = 0x18
VLD = 0x19
VST = 0x1A
VOUT = 0x1B

NAMES = {
    NOP: "NOP", VADD: "VADD", VSUB: "VSUB", VADDS: "VADDS", VSUBS: "VSUBS",
    VAND: "VAND", VOR: "VOR", VXOR: "VXOR", VMIN: "VMIN", VMAX: "VMAX",
    VSLL: "VSLL", VSRL: "VSRL", VSRA: "VSRA", VMUL: "VMUL", VMAC: "VMAC",
    VMACZ: "VMACZ", VACCR: "VACCR", VIN: "VIN", VLD: "VLD", VST: "VST",
    VOUT: "VOUT",
}

TWO_SOURCE = {VADD, VSUB, VADDS, VSUBS, VAND, VOR, VXOR, VMIN, VMAX,
              VMUL, VMAC, VMACZ}
ONE_SOURCE = {VSLL, VSRL, VSRA, VST, VOUT}
REG_WRITERS = {VADD, VSUB, VADDS, VSUBS, VAND, VOR, VXOR, VMIN, VMAX,
               VSLL, VSRL, VSRA, VMUL, VACCR, VIN, VLD}

# RECORD KINDS
KIND_NONE = 0
KIND_REG = 1
KIND_ACC = 2
KIND_STORE = 3
KIND_OUT = 4

# TIMING
CREDITS = 5                # each west link, and the entries of each input FIFO
ISSUE_TO_RESULT = 10       # issue in cycle 1, checked result in cycle 11
LATENCY_LIMIT = 16
STORE_WINDOW = 7           # a VLD this many cycles or fewer behind a VST of its line is forwarded
BANK_DISTANCE = 10         # both copies read the bank from here on, the shadow copy from 8
SHADOW_BANK_DISTANCE = 8
LATE_RESULTS = {VMUL, VACCR}
RING_ENTRIES = 16


class ModelError(Exception):
    pass


# LANE ARITHMETIC

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed40(value):
    value &= ACC_MASK
    return value - (1 << ACC_BITS) if value >> (ACC_BITS - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def shift_left(a, shamt):
    return 0 if shamt >= 16 else signed16(a << shamt)


def shift_right_logical(a, shamt):
    return 0 if shamt >= 16 else signed16((a & 0xFFFF) >> shamt)


def shift_right_arithmetic(a, shamt):
    return a >> min(shamt, 15)


ALU = {
    VADD: lambda a, b, s: signed16(a + b),
    VSUB: lambda a, b, s: signed16(a - b),
    VADDS: lambda a, b, s: sat16(a + b),
    VSUBS: lambda a, b, s: sat16(a - b),
    VAND: lambda a, b, s: signed16(a & b),
    VOR: lambda a, b, s: signed16(a | b),
    VXOR: lambda a, b, s: signed16(a ^ b),
    VMIN: lambda a, b, s: min(a, b),
    VMAX: lambda a, b, s: max(a, b),
    VSLL: lambda a, b, s: shift_left(a, s),
    VSRL: lambda a, b, s: shift_right_logical(a, s),
    VSRA: lambda a, b, s: shift_right_arithmetic(a, s),
    VMUL: lambda a, b, s: sat16(rnd(a * b, s)),
}


# VECTORS

def pack(lanes):
    word = 0
    for index, lane in enumerate(lanes):
        word |= (lane & 0xFFFF) << (16 * index)
    return word


def unpack(word):
    return tuple(signed16(word >> (16 * index)) for index in range(LANES))


# OPERATION WORDS

def encode(opcode, rd=0, ra=0, rb=0, shamt=0, line=0, reserved=0):
    return ((opcode & 0x3F) | (rd & 0x1F) << 6 | (ra & 0x1F) << 11
            | (rb & 0x1F) << 16 | (shamt & 0x1F) << 21 | (line & 0xFF) << 26
            | (reserved & 0x3FFFFFFF) << 34)


class Operation:
    def __init__(self, word):
        self.word = word
        self.opcode = word & 0x3F
        self.rd = (word >> 6) & 0x1F
        self.ra = (word >> 11) & 0x1F
        self.rb = (word >> 16) & 0x1F
        self.shamt = (word >> 21) & 0x1F
        self.line = (word >> 26) & 0xFF
        if self.opcode not in NAMES:
            self.opcode = NOP

    def sources(self):
        if self.opcode in TWO_SOURCE:
            return (self.ra, self.rb)
        if self.opcode in ONE_SOURCE:
            return (self.ra,)
        return ()

    def kind(self):
        if self.opcode in REG_WRITERS:
            return KIND_REG
        if self.opcode in (VMAC, VMACZ):
            return KIND_ACC
        if self.opcode == VST:
            return KIND_STORE
        if self.opcode == VOUT:
            return KIND_OUT
        return KIND_NONE


# SEC-DED CODE

class SecDed:
    """Extended Hamming code over a 32-bit word and an address."""

    def __init__(self, address_bits):
        self.address_bits = address_bits
        self.payload_bits = 32 + address_bits
        self.positions = []
        position = 1
        while len(self.positions) < self.payload_bits:
            if position & (position - 1):
                self.positions.append(position)
            position += 1
        self.data_position = {p: j for j, p in enumerate(self.positions) if j < 32}
        self.masks = [sum(1 << j for j, p in enumerate(self.positions) if p >> k & 1)
                      for k in range(6)]

    def payload(self, data, address):
        return (data & 0xFFFFFFFF) | (address << 32)

    def check_bits(self, data, address):
        payload = self.payload(data, address)
        check = 0
        for k, mask in enumerate(self.masks):
            check |= (bin(payload & mask).count("1") & 1) << k
        overall = bin(payload).count("1") ^ bin(check).count("1")
        return check | (overall & 1) << 6

    def encode(self, data, address):
        return self.check_bits(data, address) << 32 | (data & 0xFFFFFFFF)

    def decode(self, stored, address):
        """Return (data, outcome) with outcome 'ok', 'corrected' or 'double'."""
        data = stored & 0xFFFFFFFF
        stored_check = stored >> 32 & 0x7F
        recomputed = self.check_bits(data, address)
        syndrome = (recomputed ^ stored_check) & 0x3F
        payload = self.payload(data, address)
        overall = (bin(payload).count("1") + bin(stored_check).count("1")) & 1
        if syndrome == 0 and overall == 0:
            return data, "ok"
        if syndrome == 0:
            return data, "corrected"
        if overall == 0:
            return data, "double"
        if syndrome in self.data_position:
            return data ^ (1 << self.data_position[syndrome]), "corrected"
        if syndrome & (syndrome - 1) == 0:
            return data, "corrected"
        return data, "double"


BANK_CODE = SecDed(5)
SCRATCHPAD_CODE = SecDed(8)


# MACHINE

class VectorUnit:
    """Architectural state and commit-order behaviour of the whole block.

    A register read is taken to come from the bank, so an injected bank error is seen by
    every later read of that register, and a read that a copy may forward is refused. A VLD
    reads the scratchpad unless a VST of its line was issued at most seven cycles before it.
    """

    def __init__(self):
        self.retry_limit = 3
        self.bank_cells = {}
        self.spad_cells = {}
        self.bank_restore = {}
        self.reset_core()

    def reset_core(self):
        """Reset the core. The memory clear that follows every core reset writes zero to
        each register and scratchpad line, so a stored error does not outlive the reset."""
        self.registers = [[0] * LANES for _ in range(REGISTERS)]
        self.scratchpad = [[0] * LANES for _ in range(SCRATCHPAD_LINES)]
        self.bank_fault = dict(self.bank_cells)
        self.spad_fault = dict(self.spad_cells)
        self.accumulators = [0] * LANES
        self.data_in = deque()
        self.results = []
        self.commits = 0
        self.mismatches = 0
        self.corrected = 0
        self.fatal = False
        self.record_inject = None
        self.bank_inject = None
        self.spad_inject = None

    # CELL FAULTS
    def set_cell_faults(self, bank=None, scratchpad=None):
        """Permanent faults in bit cells of the macros, present from power-up: every write of a
        listed register or line stores a faulty word, and every read of it has the given outcome
        ('corrected', 'double', or 'differs' where one copy reads other data than the other). A
        register may instead give ('miscorrected', lane bits), the same wrong word from read copy A
        in both copies of a slice. The memory clear after power-up and after every core reset
        writes them too."""
        self.bank_cells = dict(bank or {})
        self.spad_cells = dict(scratchpad or {})
        self.bank_fault.update(self.bank_cells)
        self.spad_fault.update(self.spad_cells)

    def set_restore_bits(self, bits):
        """Registers whose faulty word leaves exactly one bit of slice 0's main record inverted,
        with that bit. A record injection at the same bit inverts it back."""
        self.bank_restore = dict(bits)

    def _restored(self, op, flagged):
        if op.opcode != VOUT or flagged != {"differs"} or op.ra not in self.bank_restore:
            return False
        if not self.record_inject or self.record_inject[1] != self.bank_restore[op.ra]:
            return False
        if self.record_inject[0] != 1:
            raise ModelError("a restoring injection must invert one record")
        self.record_inject = None
        return True

    # APB REGISTERS
    def set_retry_limit(self, value):
        self.retry_limit = value & 7

    def inject(self, value):
        count = (value >> 4) & 7 or 1
        bit = (value >> 8) & 0x7F
        double = bool(value >> 3 & 1)
        if value & 1:
            self.record_inject = (count, bit)
        if value & 2:
            self.bank_inject = (bit, double)
        if value & 4:
            self.spad_inject = (bit, double)

    def push_data(self, word):
        self.data_in.append(word)

    def read_register(self, index):
        return self.registers[index]

    def execute(self, word, store_distance=0, source_distance=None):
        """Execute one operation; return the result word of a VOUT, else None.

        store_distance is a VLD's distance to the youngest VST of its line (1 to 7), or 0
        when it reads the line. A forwarded VLD takes the store's data from the slices and
        sees no error stored with the line. source_distance gives, for each source register,
        the cycles since the issue of its producer, if that was recent."""
        if self.fatal:
            return None
        op = Operation(word)
        limit = self.retry_limit or 1

        flagged = set()
        flip = None
        for source in op.sources():
            if source in self.bank_fault and isinstance(self.bank_fault[source], tuple):
                # Read copy A of one slice, main and shadow alike, returns the same miscorrected
                # word. The copies differ only where the main copy forwards and the shadow copy
                # reads the bank, and the replay then reads the bank in both.
                distance = (source_distance or {}).get(source)
                if source != op.ra or (distance is not None and distance < SHADOW_BANK_DISTANCE):
                    continue
                if distance is not None and distance < BANK_DISTANCE:
                    flagged.add("forwarded")
                flagged.add("corrected")
                flip = self.bank_fault[source][1]
                continue
            if source in self.bank_fault:
                distance = (source_distance or {}).get(source)
                if distance is not None and distance < BANK_DISTANCE:
                    raise ModelError("register %d has a stored error and is read at distance %d, where a copy may forward it"
                                     % (source, distance))
                flagged.add(self.bank_fault[source])
        if op.opcode == VLD and op.line in self.spad_fault and not 1 <= store_distance <= STORE_WINDOW:
            flagged.add(self.spad_fault[op.line])

        failures = 0
        if self._restored(op, flagged):
            flagged = {"corrected"}
        elif "double" in flagged or "differs" in flagged:
            failures = limit
        elif "forwarded" in flagged:
            failures = 1
        elif self.record_inject and op.kind() != KIND_NONE:
            count, _ = self.record_inject
            self.record_inject = None
            failures = min(count, limit)
        self.mismatches = min(0xFFFF, self.mismatches + failures)
        if failures >= limit:
            self.fatal = True
            return None

        result = self._apply(op, flip)
        self.commits = (self.commits + 1) & 0xFFFFFFFF
        if "corrected" in flagged:
            self.corrected = min(0xFFFF, self.corrected + 1)
        if result is not None:
            self.results.append(result)
        return result

    def _apply(self, op, flip=None):
        code = op.opcode
        if flip is not None:
            a = tuple(signed16(lane ^ bits) for lane, bits in zip(self.read_register(op.ra), flip))
        else:
            a = self.read_register(op.ra)
        if code in ALU:
            b = self.read_register(op.rb) if code in TWO_SOURCE else a
            lanes = tuple(ALU[code](x, y, op.shamt) for x, y in zip(a, b))
            self._write_register(op.rd, lanes)
        elif code in (VMAC, VMACZ):
            b = self.read_register(op.rb)
            base = self.accumulators if code == VMAC else [0] * LANES
            self.accumulators = [(acc + x * y) & ACC_MASK
                                 for acc, x, y in zip(base, a, b)]
        elif code == VACCR:
            lanes = tuple(sat16(rnd(signed40(acc), op.shamt)) for acc in self.accumulators)
            self._write_register(op.rd, lanes)
        elif code == VIN:
            if not self.data_in:
                raise ModelError("VIN without a data-in word")
            self._write_register(op.rd, unpack(self.data_in.popleft()))
        elif code == VLD:
            self._write_register(op.rd, list(self.scratchpad[op.line]))
        elif code == VST:
            self.scratchpad[op.line] = list(a)
            self.spad_fault.pop(op.line, None)
            if op.line in self.spad_cells:
                self.spad_fault[op.line] = self.spad_cells[op.line]
            if self.spad_inject:
                bit, double = self.spad_inject
                self.spad_inject = None
                self.spad_fault[op.line] = self._outcome(SCRATCHPAD_CODE, pack(self.scratchpad[op.line]) & 0xFFFFFFFF, op.line, bit, double)
        elif code == VOUT:
            return pack(a)
        return None

    def _write_register(self, index, lanes):
        self.registers[index] = lanes
        self.bank_fault.pop(index, None)
        if index in self.bank_cells:
            self.bank_fault[index] = self.bank_cells[index]
        if self.bank_inject:
            bit, double = self.bank_inject
            self.bank_inject = None
            self.bank_fault[index] = self._outcome(BANK_CODE, pack(lanes) & 0xFFFFFFFF, index, bit, double)

    @staticmethod
    def _outcome(code, data, address, bit, double):
        stored = code.encode(data, address) ^ (1 << bit)
        if double:
            stored ^= 1 << (bit + 1)
        decoded, outcome = code.decode(stored, address)
        if outcome == "corrected" and decoded != data:
            raise ModelError("miscorrection of an injected error")
        return outcome

    def run(self, words):
        return [r for r in (self.execute(w) for w in words) if r is not None]


# TIMING MODEL

class Sequencer:
    """Cycle model of the west links, the input FIFOs, issue, replay and the credits.

    step() is called once a cycle with what the sender drives in that cycle. An operation
    or word is a candidate from the next cycle on, as the west input register holds it.
    failures gives, for each operation that fails its compare, how many times it fails, and
    fatal says that its last failure raises fault_fatal.
    """

    def __init__(self, failures=None, fatal=False):
        self.waiting = deque()        # (index, operation) not yet issued, oldest first
        self.words = 0                # data-in words taken in and not yet used by a VIN
        self.previous = None          # operation issued in the previous cycle
        self.head_waited = False
        self.held = False
        self.op_credit = False
        self.din_credit = False
        self.failures = dict(failures or {})
        self.fatal = fatal
        self.stopped = False
        self.ring = []                # (index, operation) issued and not known to be committed
        self.replay = deque()
        self.replaying = None
        self.flushes = {}             # cycle of sq_flush: index of the failing operation
        self.replay_end = {}          # failing operation: cycle of the last issue of its replay

    def outputs(self):
        """Credit outputs in this cycle."""
        return self.op_credit, self.din_credit

    def waits_for_result(self, op):
        return self.previous is not None and self.previous.opcode in LATE_RESULTS \
            and self.previous.rd in op.sources()

    def issue(self, now, index, op):
        self.previous = op
        self.ring = self.ring[-RING_ENTRIES:] + [(index, op)]
        if self.failures.get(index):
            self.flushes[now + ISSUE_TO_RESULT] = index

    def flush(self, failing):
        self.failures[failing] -= 1
        self.replay = deque(entry for entry in self.ring if entry[0] >= failing)
        self.replaying = failing
        self.ring = []
        self.flushes = {}
        self.stopped = self.fatal and not any(self.failures.values())

    def step(self, now, arrival=None, word=False):
        """Issue in cycle now, then take the inputs. arrival is (index, Operation) or None.
        Returns the index of the operation issued in this cycle, or None."""
        issued = None
        op_credit = False
        din_credit = False
        flushed = now in self.flushes
        if flushed:
            self.flush(self.flushes[now])

        # Replay first, and its first operation without a hazard check
        if self.stopped:
            self.previous = None
        elif self.replay:
            index, op = self.replay[0]
            if flushed or not self.waits_for_result(op):
                self.replay.popleft()
                issued = index
                self.issue(now, index, op)
                if not self.replay:
                    self.replay_end[self.replaying] = now
            else:
                self.previous = None
            self.head_waited = bool(self.waiting)
        elif not self.waiting:
            if self.held:
                self.held = False
                op_credit = True
            self.head_waited = False
            self.previous = None
        else:
            index, op = self.waiting[0]
            if self.waits_for_result(op) or (op.opcode == VIN and self.words == 0):
                self.head_waited = True
                self.previous = None
            else:
                self.waiting.popleft()
                issued = index
                self.issue(now, index, op)
                if op.opcode == VIN:
                    self.words -= 1
                    din_credit = True
                if self.head_waited and self.waiting and not self.held:
                    self.held = True
                else:
                    op_credit = True
                self.head_waited = False

        if arrival is not None:
            self.waiting.append(arrival)
            if len(self.waiting) > CREDITS:
                raise ModelError("operation FIFO overflows")
        if word:
            self.words += 1
            if self.words > CREDITS:
                raise ModelError("data-in FIFO overflows")
        self.op_credit = op_credit
        self.din_credit = din_credit
        return issued


# SELF-CHECK

def nearest_codeword_decode(code, stored, address):
    """Independent decoder: search the codewords at distance 0 and 1."""
    valid = lambda word: code.encode(word & 0xFFFFFFFF, address) == word
    if valid(stored):
        return stored & 0xFFFFFFFF, "ok"
    hits = [stored ^ (1 << bit) for bit in range(39) if valid(stored ^ (1 << bit))]
    if len(hits) == 1:
        return hits[0] & 0xFFFFFFFF, "corrected"
    return None, "double"


def check_secded(trials=10, seed=1):
    generator = random.Random(seed)
    errors = 0
    counts = {"single": 0, "address": 0, "double": 0}
    for code in (BANK_CODE, SCRATCHPAD_CODE):
        top = 1 << code.address_bits
        samples = [(0, 0), (0xFFFFFFFF, top - 1)]
        samples += [(generator.getrandbits(32), generator.randrange(top)) for _ in range(trials)]
        for sample, (data, address) in enumerate(samples):
            stored = code.encode(data, address)
            if code.decode(stored, address) != (data, "ok"):
                errors += 1
            for bit in range(39):
                word = stored ^ (1 << bit)
                counts["single"] += 1
                if code.decode(word, address) != (data, "corrected"):
                    errors += 1
                if nearest_codeword_decode(code, word, address) != (data, "corrected"):
                    errors += 1
            for bit in range(code.address_bits):
                counts["address"] += 1
                if code.decode(stored, address ^ (1 << bit))[1] != "double":
                    errors += 1
            for first in range(39):
                for second in range(first + 1, 39):
                    word = stored ^ (1 << first) ^ (1 << second)
                    counts["double"] += 1
                    if code.decode(word, address)[1] != "double":
                        errors += 1
                    if sample < 3 and nearest_codeword_decode(code, word, address)[1] != "double":
                        errors += 1
                for bit in range(code.address_bits):
                    counts["double"] += 1
                    if code.decode(stored ^ (1 << first), address ^ (1 << bit))[1] != "double":
                        errors += 1
    return errors, counts


def check_arithmetic():
    errors = 0
    cases = [
        (VADD, 32767, 1, 0, -32768), (VSUB, -32768, 1, 0, 32767),
        (VADDS, 32767, 1, 0, 32767), (VSUBS, -32768, 1, 0, -32768),
        (VMIN, -5, 3, 0, -5), (VMAX, -5, 3, 0, 3),
        (VSLL, 0x4001, 0, 1, -32766), (VSLL, 1, 0, 16, 0),
        (VSRL, -1, 0, 15, 1), (VSRL, -1, 0, 16, 0),
        (VSRA, -32768, 0, 31, -1), (VSRA, 32767, 0, 20, 0),
        (VMUL, -32768, -32768, 0, 32767), (VMUL, -32768, -32768, 15, 32767),
        (VMUL, -32768, -32768, 16, 16384), (VMUL, 3, 1, 1, 2), (VMUL, -3, 1, 1, -1),
    ]
    for opcode, a, b, shamt, expected in cases:
        if ALU[opcode](a, b, shamt) != expected:
            errors += 1
    unit = VectorUnit()
    unit.push_data(pack([-32768] * LANES))
    unit.run([encode(VIN, rd=1)] + [encode(VMAC, ra=1, rb=1)] * 512
             + [encode(VACCR, rd=2, shamt=31), encode(VOUT, ra=2)])
    if unit.accumulators[0] != (512 << 30) & ACC_MASK or unpack(unit.results[0])[0] != -256:
        errors += 1
    return errors


if __name__ == "__main__":
    secded_errors, counts = check_secded()
    arithmetic_errors = check_arithmetic()
    print("SEC-DED trials: %d single, %d address, %d double; %d disagreements"
          % (counts["single"], counts["address"], counts["double"], secded_errors))
    print("arithmetic spot checks: %d disagreements" % arithmetic_errors)
    sys.exit(1 if secded_errors or arithmetic_errors else 0)
