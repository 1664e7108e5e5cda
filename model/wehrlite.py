"""Reference model of the Wehrlite-PE strip.

The PE is modelled cycle by cycle with the four stages T, D, X1 and X2, the
readiness rules and the bypasses of doc/plan.rst. Data values are computed in
program order when an instruction issues, which is what the bypass network
delivers as long as readiness holds back every consumer that it can't serve.
Predicates, queues and credits change at the cycle edges at which the
hardware changes them, because T reads them.
"""

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
POOL_DEPTH = 17
FIELD_INDICES = 32
QUEUE_DEPTH = 2
WORDS = 512

# Lane opcodes
PASS = 0x00
ADD = 0x01
SUB = 0x02
AND = 0x03
OR = 0x04
XOR = 0x05
SLL = 0x08
SRL = 0x09
SRA = 0x0A
CLZ = 0x0C
CTZ = 0x0D
EQ = 0x10
NE = 0x11
LTU = 0x12
LT = 0x13
GEU = 0x14
GE = 0x15
MUL = 0x18
MULH = 0x19
MULS = 0x1A
LD = 0x20
ST = 0x21

ALU_OPS = [PASS, ADD, SUB, AND, OR, XOR, SLL, SRL, SRA, CLZ, CTZ,
           EQ, NE, LTU, LT, GEU, GE]
MUL_OPS = [MUL, MULH, MULS]
MEMORY_OPS = [LD, ST]


# Source and destination selects
def src_reg(n):
    return n


def src_queue(n):
    return 8 | n


SRC_IMM = 16
SRC_ZERO = 24
DST_NONE = 0


def dst_reg(n):
    return 8 | n


def dst_out(n):
    return 16 | n


def dst_pred(n):
    return 24 | n


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def signed16(value):
    value &= 0xFFFF
    return value - (1 << 16) if value & 0x8000 else value


def lane_op(opcode, a, b):
    a &= MASK32
    b &= MASK32
    shift = b & 31
    if opcode == PASS:
        return a
    if opcode == ADD:
        return (a + b) & MASK32
    if opcode == SUB:
        return (a - b) & MASK32
    if opcode == AND:
        return a & b
    if opcode == OR:
        return a | b
    if opcode == XOR:
        return a ^ b
    if opcode == SLL:
        return (a << shift) & MASK32
    if opcode == SRL:
        return a >> shift
    if opcode == SRA:
        return (signed32(a) >> shift) & MASK32
    if opcode == CLZ:
        return 32 - a.bit_length()
    if opcode == CTZ:
        return 32 if a == 0 else (a & -a).bit_length() - 1
    if opcode == EQ:
        return int(a == b)
    if opcode == NE:
        return int(a != b)
    if opcode == LTU:
        return int(a < b)
    if opcode == LT:
        return int(signed32(a) < signed32(b))
    if opcode == GEU:
        return int(a >= b)
    if opcode == GE:
        return int(signed32(a) >= signed32(b))
    if opcode == MUL:
        return (a & 0xFFFF) * (b & 0xFFFF)
    if opcode == MULH:
        return (a >> 16) * (b >> 16)
    if opcode == MULS:
        return (signed16(a) * signed16(b)) & MASK32
    return 0


class Instruction:
    """One pool entry: the guard and the two field words."""

    def __init__(self, pred_care=0, pred_value=0, pred_set=0, pred_clear=0,
                 queue_check=0, queue_tags=None, deq_mask=0,
                 src0=SRC_ZERO, src1=SRC_ZERO, dst=DST_NONE, late=None,
                 op0=PASS, op1=PASS, imm0=0, imm1=0, tag=0, valid=1, name=""):
        self.valid = valid
        self.pred_care = pred_care & 0xFF
        self.pred_value = pred_value & 0xFF
        self.pred_set = pred_set & 0xFF
        self.pred_clear = pred_clear & 0xFF
        self.queue_check = queue_check & 0xF
        self.queue_tag = 0
        for queue, wanted in (queue_tags or {}).items():
            self.queue_tag |= (wanted & 3) << (2 * queue)
        self.deq_mask = deq_mask & 0xF
        self.src0 = src0
        self.src1 = src1
        self.dst = dst
        self.op0 = op0
        self.op1 = op1
        self.imm0 = imm0 & MASK32
        self.imm1 = imm1 & MASK32
        self.tag = tag & 3
        if late is None:
            late = (op0 in MUL_OPS or op0 == LD
                    or (op0 not in MEMORY_OPS and op1 in MUL_OPS))
        self.late = int(bool(late))
        self.name = name

    def wanted_tag(self, queue):
        return (self.queue_tag >> (2 * queue)) & 3

    def guard_words(self):
        word0 = (self.pred_care | (self.pred_value << 8)
                 | (self.pred_set << 16) | (self.pred_clear << 24))
        word1 = (self.queue_check | (self.queue_tag << 4) | (self.deq_mask << 12)
                 | (self.src0 << 16) | (self.src1 << 21) | (self.dst << 26)
                 | (self.late << 31))
        return [word0, word1, self.valid]

    def field_words(self):
        word0 = (self.op0 & 0x3F) | (self.imm0 << 6) | (self.tag << 38)
        word1 = (self.op1 & 0x3F) | (self.imm1 << 6)
        return [word0, word1]

    def source_queues(self):
        mask = 0
        for select in (self.src0, self.src1):
            if select >> 3 == 1:
                mask |= 1 << (select & 3)
        return mask

    def dst_kind(self):
        return self.dst >> 3

    def touch(self):
        mask = self.pred_care | self.pred_set | self.pred_clear
        if self.dst_kind() == 3:
            mask |= 1 << (self.dst & 7)
        return mask


# Register map
SPAD_BASE = 0x0000
FIELD_BASE = 0x1000
GUARD_BASE = 0x1400
CTRL = 0x1800
STATUS = 0x1804
CYCLES = 0x1808
ISSUED = 0x180C
PRED = 0x1810
MBIST_STATUS = 0x1820
MBIST_FAIL = 0x1824
REG_BASE = 0x1C00


def pe_base(pe):
    return 0x2000 * pe


def spad_addr(pe, word, high=0):
    return pe_base(pe) + SPAD_BASE + word * 8 + high * 4


def field_addr(pe, index, lane, high=0):
    return pe_base(pe) + FIELD_BASE + index * 16 + lane * 8 + high * 4


def guard_addr(pe, index, word):
    return pe_base(pe) + GUARD_BASE + index * 16 + word * 4


def reg_addr(pe, reg, high=0):
    return pe_base(pe) + REG_BASE + reg * 8 + high * 4


def load_writes(pe, pool, clear=None):
    """AHB writes that load a pool: field beats low first, then guard words.

    clear lists the empty slots to clear (all by default). An empty slot gets a guard that
    is always ready and a clear valid bit, so that it issues if valid is not obeyed.
    """
    writes = []
    for index in range(POOL_DEPTH):
        instruction = pool.get(index)
        if instruction is None:
            if clear is None or index in clear:
                writes.append((guard_addr(pe, index, 0), 0))
                writes.append((guard_addr(pe, index, 1), 0))
                writes.append((guard_addr(pe, index, 2), 0))
            continue
        guard = instruction.guard_words()
        fields = instruction.field_words()
        for lane in range(2):
            writes.append((field_addr(pe, index, lane, 0), fields[lane] & MASK32))
            writes.append((field_addr(pe, index, lane, 1), fields[lane] >> 32))
        writes.append((guard_addr(pe, index, 0), guard[0]))
        writes.append((guard_addr(pe, index, 1), guard[1]))
        writes.append((guard_addr(pe, index, 2), guard[2]))
    return writes


def spad_writes(pe, words):
    writes = []
    for word, value in sorted(words.items()):
        writes.append((spad_addr(pe, word, 0), value & MASK32))
        writes.append((spad_addr(pe, word, 1), value >> 32))
    return writes


class Slot:
    """An issued instruction on its way through D, X1 and X2."""

    def __init__(self, instruction, index):
        self.instruction = instruction
        self.index = index
        self.deq_mask = instruction.deq_mask
        self.late = instruction.late
        self.reg_dst = None
        self.out_dst = None
        self.pred_dst = None
        self.writes = False
        self.value = 0


class ModelError(Exception):
    pass


class PE:
    # Rule switches, cleared only by the case generator to find out whether a
    # case depends on the rule
    late_rule = True
    destination_rule = True

    def __init__(self, number):
        self.number = number
        self.pool = {}
        self.spad = {}
        self.reset()

    def reset(self):
        self.regs = [0] * 8
        self.preds = 0
        self.in_queue = [[] for _ in range(4)]
        self.out_queue = [[] for _ in range(4)]
        self.out_valid = [0] * 4
        self.out_token = [(0, 0)] * 4
        self.out_counter = [0] * 4
        self.in_credit = [0] * 4
        self.owed = [QUEUE_DEPTH] * 4
        self.stage_d = None
        self.stage_x1 = None
        self.stage_x2 = None
        self.run = 0
        self.count = 0
        self.cycles = 0
        self.issued = 0
        self.issue_log = []

    def halted(self):
        return (not self.run and self.stage_d is None and self.stage_x1 is None
                and self.stage_x2 is None)

    def in_flight(self):
        return [slot for slot in (self.stage_d, self.stage_x1, self.stage_x2) if slot]

    def operand(self, select, instruction, heads):
        kind = select >> 3
        number = select & 7
        if kind == 0:
            return self.regs[number]
        if kind == 1:
            if number > 3 or heads[number] is None:
                raise ModelError("PE%d reads empty queue %d" % (self.number, number))
            return heads[number][1]
        if kind == 2:
            return (instruction.imm1 << 32) | instruction.imm0
        return 0

    def pick(self):
        """T stage: returns (winner index or None, issues)."""
        slot_d = self.stage_d
        in_count = []
        heads = []
        for queue in range(4):
            entries = self.in_queue[queue]
            taken = 1 if slot_d and slot_d.deq_mask >> queue & 1 else 0
            in_count.append(len(entries) - taken)
            heads.append(entries[taken] if len(entries) > taken else None)
        out_count = [len(self.out_queue[queue]) for queue in range(4)]
        pending = 0
        for slot in self.in_flight():
            if slot.out_dst is not None:
                out_count[slot.out_dst] += 1
            if slot.pred_dst is not None:
                pending |= 1 << slot.pred_dst
        self.heads = heads
        for index in range(POOL_DEPTH):
            instruction = self.pool.get(index)
            if instruction is None or not instruction.valid:
                continue
            needed = (instruction.queue_check | instruction.deq_mask
                      | instruction.source_queues())
            ready = all(in_count[queue] >= 1 for queue in range(4) if needed >> queue & 1)
            if ready:
                for queue in range(4):
                    if instruction.queue_check >> queue & 1:
                        if heads[queue][0] != instruction.wanted_tag(queue):
                            ready = False
            if ready and instruction.dst_kind() == 2:
                if out_count[instruction.dst & 3] >= QUEUE_DEPTH:
                    ready = False
            if not ready:
                continue
            touch = instruction.touch()
            if not self.destination_rule and instruction.dst_kind() == 3:
                touch &= ~(1 << (instruction.dst & 7))
            waits = touch & pending
            match = ((self.preds ^ instruction.pred_value) & instruction.pred_care) == 0
            if not (match or waits):
                continue
            issues = bool(self.run) and not waits
            if (issues and self.late_rule and slot_d and slot_d.late
                    and slot_d.reg_dst is not None):
                for select in (instruction.src0, instruction.src1):
                    if select >> 3 == 0 and (select & 7) == slot_d.reg_dst:
                        issues = False
            return index, issues
        return None, False

    def execute(self, index):
        instruction = self.pool[index]
        heads = self.heads
        slot = Slot(instruction, index)
        a = self.operand(instruction.src0, instruction, heads)
        b = self.operand(instruction.src1, instruction, heads)
        result = None
        if instruction.op0 in MEMORY_OPS:
            word = ((a & MASK32) + instruction.imm0) & (WORDS - 1)
            if instruction.op0 == ST:
                self.spad[word] = b & MASK64
            else:
                if word not in self.spad:
                    raise ModelError("PE%d loads word %d that was never written"
                                     % (self.number, word))
                result = self.spad[word]
        else:
            low = lane_op(instruction.op0, a, b)
            high = lane_op(instruction.op1, a >> 32, b >> 32)
            result = (high << 32) | low
        # T sees only the guard, so a st keeps its destination in the readiness
        # rules while it is in flight and writes nothing at the end of X2
        kind = instruction.dst_kind()
        slot.writes = result is not None
        if kind == 1:
            slot.reg_dst = instruction.dst & 7
            if slot.writes:
                self.regs[slot.reg_dst] = result
        elif kind == 2:
            if instruction.dst & 4:
                raise ModelError("output select with bit 2 set")
            slot.out_dst = instruction.dst & 3
            slot.value = (instruction.tag, result)
        elif kind == 3:
            slot.pred_dst = instruction.dst & 7
            slot.value = (result or 0) & 1
        return slot

    def step(self, in_valid, in_token, in_up, out_credit, out_up, cycle=None):
        index, issues = self.pick()
        issued_slot = self.execute(index) if issues else None
        if issues:
            self.issue_log.append((cycle, index))

        # X2 write back
        slot = self.stage_x2
        enqueue = [None] * 4
        if slot and slot.writes:
            if slot.out_dst is not None:
                enqueue[slot.out_dst] = slot.value
            if slot.pred_dst is not None:
                bit = 1 << slot.pred_dst
                self.preds = (self.preds & ~bit) | (bit if slot.value else 0)

        # D dequeue
        slot = self.stage_d
        if slot:
            for queue in range(4):
                if slot.deq_mask >> queue & 1:
                    self.in_queue[queue].pop(0)

        # T predicate update
        if issued_slot:
            instruction = issued_slot.instruction
            self.preds = ((self.preds & ~instruction.pred_clear) | instruction.pred_set) & 0xFF

        self.stage_x2 = self.stage_x1
        self.stage_x1 = self.stage_d
        self.stage_d = issued_slot

        # Input queues and credits
        for queue in range(4):
            if in_valid[queue]:
                if len(self.in_queue[queue]) >= QUEUE_DEPTH:
                    raise ModelError("PE%d in%d overflows" % (self.number, queue))
                self.in_queue[queue].append(in_token[queue])
            new_deq = 1 if issued_slot and issued_slot.deq_mask >> queue & 1 else 0
            if in_up[queue]:
                credit = 1 if self.owed[queue] + new_deq > 0 else 0
                self.owed[queue] += new_deq - credit
                self.in_credit[queue] = credit
            else:
                self.in_credit[queue] = 0
                self.owed[queue] = QUEUE_DEPTH - len(self.in_queue[queue]) + new_deq

        # Output queues and sending
        for queue in range(4):
            entries = self.out_queue[queue]
            if self.out_valid[queue]:
                entries.pop(0)
            if enqueue[queue] is not None:
                entries.append(enqueue[queue])
                if len(entries) > QUEUE_DEPTH:
                    raise ModelError("PE%d out%d overflows" % (self.number, queue))
            self.out_counter[queue] += out_credit[queue]
            if self.out_counter[queue] > QUEUE_DEPTH:
                raise ModelError("PE%d out%d has too many credits" % (self.number, queue))
            if not out_up[queue]:
                self.out_counter[queue] = 0
                self.out_valid[queue] = 0
            elif entries and self.out_counter[queue] > 0:
                self.out_valid[queue] = 1
                self.out_token[queue] = entries[0]
                self.out_counter[queue] -= 1
            else:
                self.out_valid[queue] = 0

        if self.count:
            self.cycles += 1
            if issued_slot:
                self.issued += 1
        return issued_slot is not None


# Strip ports
RX_PORTS = ["mem_rx0", "mem_rx1", "east_rx0", "east_rx1",
            "south_rx0", "south_rx1", "south_rx2", "south_rx3"]
TX_PORTS = ["mem_tx0", "mem_tx1", "east_tx0", "east_tx1",
            "south_tx0", "south_tx1", "south_tx2", "south_tx3"]

# (sender PE, output queue, receiver PE, input queue)
INNER_LINKS = (
    [(k, 1, k + 1, 0) for k in range(7)]
    + [(k + 1, 0, k, 1) for k in range(7)]
    + [(1, 3, 2, 2), (2, 3, 3, 2), (3, 3, 4, 2), (5, 3, 6, 2), (6, 3, 7, 2)]
    + [(6, 2, 5, 3), (5, 2, 4, 3), (4, 2, 3, 3), (2, 2, 1, 3), (1, 2, 0, 3)]
)

# strip port -> (PE, queue)
RX_TARGET = {
    "mem_rx0": (0, 0), "mem_rx1": (0, 2),
    "east_rx0": (7, 1), "east_rx1": (7, 3),
    "south_rx0": (1, 2), "south_rx1": (2, 3), "south_rx2": (5, 2), "south_rx3": (6, 3),
}
TX_SOURCE = {
    "mem_tx0": (0, 0), "mem_tx1": (0, 2),
    "east_tx0": (7, 1), "east_tx1": (7, 3),
    "south_tx0": (0, 3), "south_tx1": (3, 2), "south_tx2": (4, 3), "south_tx3": (7, 2),
}
LINK_RX = RX_PORTS
LINK_TX = TX_PORTS


class LinkSender:
    """Far strip sending into one of our rx ports, as the testbench does it."""

    def __init__(self, name):
        self.name = name
        self.tokens = []
        self.position = 0
        self.counter = 0
        self.sent = []

    def drive(self, cycle, rx_up):
        if not rx_up:
            self.counter = 0
            return 0, (0, 0)
        if (self.position < len(self.tokens) and self.tokens[self.position][0] <= cycle
                and self.counter > 0):
            _, tag, data = self.tokens[self.position]
            self.position += 1
            self.counter -= 1
            self.sent.append(cycle)
            return 1, (tag, data)
        return 0, (0, 0)

    def take_credit(self, credit):
        self.counter += credit
        if self.counter > QUEUE_DEPTH:
            raise ModelError("%s got a third credit" % self.name)


class LinkReceiver:
    """Far strip receiving from one of our tx ports, as the testbench does it."""

    def __init__(self, name):
        self.name = name
        self.delays = []
        self.owed = QUEUE_DEPTH
        self.entries = []
        self.last_dequeue = -1
        self.received = []

    def credit(self, sender_up):
        if sender_up and self.owed > 0:
            self.owed -= 1
            return 1
        return 0

    def take(self, cycle, valid, token):
        self.entries = [when for when in self.entries if when >= cycle]
        dequeues = sum(1 for when in self.entries if when == cycle)
        if valid:
            held = sum(1 for when in self.entries if when > cycle)
            if held >= QUEUE_DEPTH:
                raise ModelError("%s overflows" % self.name)
            count = len(self.received)
            delay = self.delays[count] if count < len(self.delays) else 1
            when = max(cycle + delay, self.last_dequeue + 1)
            self.last_dequeue = when
            self.entries.append(when)
            self.received.append((cycle, token[0], token[1]))
        self.owed += dequeues


class Strip:
    def __init__(self):
        self.pes = [PE(k) for k in range(8)]
        self.reset_links()
        self.cycle = 0
        # The stream adapters' timing is not specified, so exact scenarios
        # keep them idle; elsewhere they are stood in for by link agents.
        self.exact = True

    def reset_links(self):
        self.data_stage = {link: (0, (0, 0)) for link in INNER_LINKS}
        self.credit_stage = {link: 0 for link in INNER_LINKS}
        self.tx_stage = {name: (0, (0, 0)) for name in LINK_TX}
        self.tx_credit_in = {name: 0 for name in LINK_TX}
        self.senders = {name: LinkSender(name) for name in LINK_RX}
        self.receivers = {name: LinkReceiver(name) for name in LINK_TX}

    def step(self):
        cycle = self.cycle
        pes = self.pes
        in_valid = [[0] * 4 for _ in range(8)]
        in_token = [[(0, 0)] * 4 for _ in range(8)]
        out_credit = [[0] * 4 for _ in range(8)]
        in_up = [[1] * 4 for _ in range(8)]
        out_up = [[1] * 4 for _ in range(8)]
        moved = False

        for link in INNER_LINKS:
            sender, out_queue, receiver, in_queue = link
            valid, token = self.data_stage[link]
            in_valid[receiver][in_queue] = valid
            in_token[receiver][in_queue] = token
            out_credit[sender][out_queue] = self.credit_stage[link]
            moved |= bool(valid or self.credit_stage[link])

        for name in LINK_TX:
            pe, queue = TX_SOURCE[name]
            out_credit[pe][queue] = self.tx_credit_in[name]
            valid, token = self.tx_stage[name]
            receiver = self.receivers[name]
            credit = receiver.credit(True)
            receiver.take(cycle, valid, token)
            self.tx_credit_in[name] = credit
            moved |= bool(valid or credit)

        for name in LINK_RX:
            pe, queue = RX_TARGET[name]
            sender = self.senders[name]
            valid, token = sender.drive(cycle, True)
            sender.take_credit(pes[pe].in_credit[queue])
            in_valid[pe][queue] = valid
            in_token[pe][queue] = token
            moved |= bool(valid or pes[pe].in_credit[queue])

        next_data = {}
        next_credit = {}
        for link in INNER_LINKS:
            sender, out_queue, receiver, in_queue = link
            next_data[link] = (pes[sender].out_valid[out_queue], pes[sender].out_token[out_queue])
            next_credit[link] = pes[receiver].in_credit[in_queue]
        next_tx = {}
        for name in LINK_TX:
            pe, queue = TX_SOURCE[name]
            next_tx[name] = (pes[pe].out_valid[queue], pes[pe].out_token[queue])
        if self.exact:
            for name in ("mem_tx0", "mem_tx1"):
                pe, queue = TX_SOURCE[name]
                if pes[pe].out_valid[queue]:
                    raise ModelError("scenario sends on %s" % name)
            for name in ("mem_rx0", "mem_rx1"):
                if self.senders[name].tokens:
                    raise ModelError("scenario uses %s" % name)

        for k, pe in enumerate(pes):
            if pe.step(in_valid[k], in_token[k], in_up[k], out_credit[k], out_up[k], cycle):
                moved = True
            if pe.in_flight():
                moved = True

        self.data_stage = next_data
        self.credit_stage = next_credit
        self.tx_stage = next_tx
        self.cycle += 1
        return moved


def run_scenario(strip, start, rx_tokens, tx_delays, limit=20000, idle=40):
    """Runs a token-driven scenario.

    strip: a Strip whose PEs hold their pools and scratchpads.
    start: PE numbers whose CTRL.run is set before cycle 0.
    rx_tokens: {port: [(earliest cycle, tag, data), ...]}.
    tx_delays: {port: [dequeue delay of each token]}.
    Cycle 0 is the cycle in which the testbench may first drive a token.
    """
    for pe in strip.pes:
        pe.reset()
    strip.reset_links()
    # Settle credits from reset with every PE halted, then start
    strip.cycle = -64
    for name, sender in strip.senders.items():
        sender.tokens = sorted(rx_tokens.get(name, []), key=lambda entry: entry[0])
    for name, receiver in strip.receivers.items():
        receiver.delays = list(tx_delays.get(name, []))
    while strip.cycle < -32:
        strip.step()
    for number in start:
        strip.pes[number].run = 1
        strip.pes[number].count = 1
    while strip.cycle < 0:
        strip.step()
    last = 0
    final = max([tokens[-1][0] for tokens in rx_tokens.values() if tokens] + [0])
    while strip.cycle < limit:
        if strip.step():
            last = strip.cycle - 1
        if strip.cycle > final and strip.cycle - last > idle:
            break
    else:
        raise ModelError("scenario does not settle in %d cycles" % limit)
    return last
