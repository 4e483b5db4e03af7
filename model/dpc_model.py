"""Tile reference model"""

from collections import deque

LINK_DEPTH = 4
ALU_LATENCY = 3
BMU_LATENCY = 2
DREAD_LATENCY = 2
LFSR_RESET = 0xACE1

# route field values and switch ports
NONE, N, S, E, W, LOCAL = 0, 1, 2, 3, 4, 5
DIRECTIONS = {"n": N, "s": S, "e": E, "w": W}
OPPOSITE = {N: S, S: N, E: W, W: E}
OUTPUT_FIELDS = {N: 0, S: 3, E: 6, W: 9, LOCAL: 12}

# DMA commands
CMD_WIMEM, CMD_WDMEM, CMD_RDMEM, CMD_HALT, CMD_START, CMD_WCFG, CMD_RSTAT = range(1, 8)
CFG_SEED = 5

# tile edge positions; each carries one word link and four byte links per direction
POSITIONS = ["n0", "n1", "s0", "s1", "e0", "e1", "w0", "w1"]

# cluster, direction -> tile position, or neighbour cluster
EDGES = {
    (0, S): "s0", (0, W): "w0", (1, S): "s1", (1, E): "e0",
    (2, N): "n0", (2, W): "w1", (3, N): "n1", (3, E): "e1",
}
NEIGHBOURS = {
    (0, N): 2, (0, E): 1, (1, N): 3, (1, W): 0,
    (2, S): 0, (2, E): 3, (3, S): 1, (3, W): 2,
}


def link_id(position, kind):
    """kind 0 is the word link, 1 to 4 are byte links 0 to 3."""
    return POSITIONS.index(position) * 5 + kind


def link_name(link):
    position, kind = POSITIONS[link // 5], link % 5
    return f"{position}.word" if kind == 0 else f"{position}.byte{kind - 1}"


def edge_cluster(position):
    for (cluster, direction), name in EDGES.items():
        if name == position:
            return cluster, direction
    raise KeyError(position)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def lanes(value, bits):
    return [(value >> (bits * i)) & ((1 << bits) - 1) for i in range(32 // bits)]


def join_lanes(values, bits):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * i)
    return word


def lfsr_step(value):
    bit = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) | bit) & 0xFFFF


class AmbiguousCase(Exception):
    """Raised when the specification leaves a result open, so vectors avoid it."""

    def __init__(self, message, cluster=None, quad=None, pc=None):
        super().__init__(message)
        self.cluster = cluster
        self.quad = quad
        self.pc = pc


class UnwrittenRead(RuntimeError):
    """A program or the DMA reads a memory row that nothing has written."""

    def __init__(self, message, cluster=None, quad=None, pc=None):
        super().__init__(message)
        self.cluster = cluster
        self.quad = quad
        self.pc = pc


def round_stochastic(value, shift, random):
    return (value + (random & ((1 << shift) - 1))) >> shift


def alu_operation(op, a, b, acc, random):
    """Return (result, new accumulator, LFSR stepped). None as result means no operation."""
    if op == 1:
        return join_lanes([x + y for x, y in zip(lanes(a, 8), lanes(b, 8))], 8), acc, False
    if op == 2:
        return join_lanes([x - y for x, y in zip(lanes(a, 8), lanes(b, 8))], 8), acc, False
    if op in (3, 4):
        sign = 1 if op == 3 else -1
        values = [saturate(signed(x, 8) + sign * signed(y, 8), 8) for x, y in zip(lanes(a, 8), lanes(b, 8))]
        return join_lanes(values, 8), acc, False
    if op == 5:
        return join_lanes([x + y for x, y in zip(lanes(a, 16), lanes(b, 16))], 16), acc, False
    if op == 6:
        return join_lanes([x - y for x, y in zip(lanes(a, 16), lanes(b, 16))], 16), acc, False
    if op in (7, 8):
        sign = 1 if op == 7 else -1
        values = [saturate(signed(x, 16) + sign * signed(y, 16), 16) for x, y in zip(lanes(a, 16), lanes(b, 16))]
        return join_lanes(values, 16), acc, False
    product = signed(a, 16) * signed(b, 16)
    if op == 9:
        return product & 0xFFFFFFFF, acc, False
    if op == 10:
        acc = saturate(acc + product, 32)
        return acc & 0xFFFFFFFF, acc, False
    if op == 11:
        return product & 0xFFFFFFFF, product, False
    if op == 12:
        shift = b & 31
        total = acc + (random & ((1 << shift) - 1))
        if total > 0x7FFFFFFF:
            raise AmbiguousCase("NAR16 sum leaves 32 bits")
        value = saturate(total >> shift, 16)
        return value & 0xFFFFFFFF, acc, True
    if op == 13:
        shift = b & 15
        values = []
        for lane in lanes(a, 16)[:2]:
            total = signed(lane, 16) + (random & ((1 << shift) - 1))
            if total > 0x7FFF:
                raise AmbiguousCase("NAR8 sum leaves 16 bits")
            values.append(saturate(total >> shift, 8))
        return join_lanes(values, 8) & 0xFFFF, acc, True
    if op == 14:
        values = [max(signed(x, 8), signed(y, 8)) for x, y in zip(lanes(a, 8), lanes(b, 8))]
        return join_lanes(values, 8), acc, False
    return None, acc, False


def bmu_operation(op, a, b):
    position = b & 31
    length = (b >> 8) & 31 or 32
    mask = (1 << length) - 1
    if op == 1:
        return (a << position) & 0xFFFFFFFF
    if op == 2:
        return a >> position
    if op == 3:
        return (signed(a, 32) >> position) & 0xFFFFFFFF
    if op == 4:
        return ((a << position) | (a >> (32 - position))) & 0xFFFFFFFF if position else a
    if op == 5:
        return (a >> position) & mask
    if op == 6:
        return signed((a >> position) & mask, length) & 0xFFFFFFFF
    if op == 7:
        field = (mask << position) & 0xFFFFFFFF
        return ((a & ~field) | ((((b >> 16) & mask) << position) & 0xFFFFFFFF)) & 0xFFFFFFFF
    return None


def element_operation(op, a, b_value, b_field):
    """Return the new RES, or None for NOP."""
    if op == 0:
        return None
    if op in (1, 15):
        return a
    if op == 2:
        return a & b_value
    if op == 3:
        return a | b_value
    if op == 4:
        return a ^ b_value
    if op == 5:
        return ~a & 0xFF
    if op == 6:
        return (a << b_field) & 0xFF
    if op == 7:
        return a >> b_field
    if op == 8:
        return (signed(a, 8) >> b_field) & 0xFF
    if op == 9:
        return ((a << b_field) | (a >> (8 - b_field))) & 0xFF if b_field else a
    if op == 10:
        return 0xFF if a == b_value else 0
    if op == 11:
        return 0xFF if signed(a, 8) < signed(b_value, 8) else 0
    if op == 12:
        return 0xFF if a < b_value else 0
    if op == 13:
        return min(a, b_value)
    return max(a, b_value)


def pack_bytes(values):
    return join_lanes(values, 8)


class Quad:
    def __init__(self):
        self.imem = [None] * 256
        self.dmem = [None] * 256
        self.regs = [[0] * 8 for _ in range(4)]
        self.res = [0, 0, 0, 0]
        self.adders = [0, 0]
        self.pointer = 0
        self.dread = 0
        self.dread_pending = []
        self.state = "halted"
        self.pc = 0


class PairUnit:
    def __init__(self):
        self.alu_result = 0
        self.bmu_result = 0
        self.acc = 0
        self.lfsr = LFSR_RESET
        self.alu_pending = []
        self.bmu_pending = []


class Cluster:
    """One cluster: quads, pair units and switches, stepped one executed cycle at a time."""

    def __init__(self, index, tile):
        self.index = index
        self.tile = tile
        self.quads = [Quad() for _ in range(4)]
        self.pairs = [PairUnit(), PairUnit()]
        self.broute = [0, 0, 0, 0]
        self.wroute = 0
        self.byte_in = [{port: deque() for port in (N, S, E, W, LOCAL)} for _ in range(4)]
        self.q_out = [deque() for _ in range(4)]
        self.word_in = {port: deque() for port in (N, S, E, W, LOCAL)}
        self.c_out = deque()
        self.send_conflict = False
        self.cycles = 0
        self.executed = 0

    # switches

    def _forward(self, inputs, route, deliver):
        moved = False
        for port, buffer in inputs.items():
            outputs = [out for out, shift in OUTPUT_FIELDS.items() if (route >> shift) & 7 == port]
            while buffer and outputs:
                value = buffer.popleft()
                for out in outputs:
                    deliver(out, value)
                moved = True
        return moved

    def forward(self):
        moved = False
        for switch in range(4):
            def deliver(out, value, switch=switch):
                if out == LOCAL:
                    self.q_out[switch].append(value)
                else:
                    self.tile.deliver(self.index, out, switch + 1, value)
            moved |= self._forward(self.byte_in[switch], self.broute[switch], deliver)

        def deliver_word(out, value):
            if out == LOCAL:
                self.c_out.append(value)
            else:
                self.tile.deliver(self.index, out, 0, value)
        moved |= self._forward(self.word_in, self.wroute, deliver_word)
        return moved

    # execution

    def running(self):
        return [q for q in self.quads if q.state != "halted"]

    def data_waiting(self):
        return bool(self.c_out) or any(self.q_out[n] for n, q in enumerate(self.quads) if q.state != "halted")

    def flush(self):
        for pair in self.pairs:
            for _, value in pair.alu_pending:
                pair.alu_result = value
            for _, value in pair.bmu_pending:
                pair.bmu_result = value
            pair.alu_pending.clear()
            pair.bmu_pending.clear()
        for quad in self.quads:
            for _, value in quad.dread_pending:
                quad.dread = value
            quad.dread_pending.clear()

    def step(self):
        """Execute one cycle. Return 'ran', 'blocked' or 'idle'."""
        executing = [q for q in self.quads if q.state == "executing"]
        if not executing:
            self.flush()
            running = self.running()
            if running and self.data_waiting():
                for quad in running:
                    quad.state = "executing"
                    quad.pc = 0
                executing = running
            else:
                return "idle"

        rows = {}
        for number, quad in enumerate(self.quads):
            if quad.state == "executing":
                row = quad.imem[quad.pc]
                if row is None:
                    raise UnwrittenRead(f"cluster {self.index} quad {number} fetches unwritten row {quad.pc}",
                                        self.index, number, quad.pc)
                rows[number] = row
        for number, row in rows.items():
            for element in range(4):
                source = (row >> (16 * element + 7)) & 31
                if (row >> (16 * element + 12)) & 15 == 0:
                    continue
                if source == 13 and not self.q_out[number]:
                    return "blocked"
                if source == 20 and not self.c_out:
                    return "blocked"
        self.execute(rows)
        return "ran"

    def execute(self, rows):
        # make results due in this cycle visible
        for pair in self.pairs:
            for item in [p for p in pair.alu_pending if p[0] <= self.executed]:
                pair.alu_result = item[1]
                pair.alu_pending.remove(item)
            for item in [p for p in pair.bmu_pending if p[0] <= self.executed]:
                pair.bmu_result = item[1]
                pair.bmu_pending.remove(item)
        for quad in self.quads:
            for item in [p for p in quad.dread_pending if p[0] <= self.executed]:
                quad.dread = item[1]
                quad.dread_pending.remove(item)

        word_head = self.c_out[0] if self.c_out else None
        read_word = False
        read_byte = [False] * 4
        new_res = {}
        reg_writes = []
        for number, row in rows.items():
            quad = self.quads[number]
            pair = self.pairs[number // 2]
            for element in range(4):
                field = (row >> (16 * element)) & 0xFFFF
                op, a_field, b_field = field >> 12, (field >> 7) & 31, (field >> 4) & 7
                if op == 0:
                    continue
                if a_field < 8:
                    a = quad.regs[element][a_field]
                elif a_field < 12:
                    a = quad.res[a_field - 8]
                elif a_field == 12:
                    a = quad.adders[element // 2]
                elif a_field == 13:
                    a = self.q_out[number][0]
                    read_byte[number] = True
                elif a_field == 14:
                    a = (pair.alu_result >> (8 * element)) & 0xFF
                elif a_field == 15:
                    a = (pair.bmu_result >> (8 * element)) & 0xFF
                elif a_field < 20:
                    a = (quad.dread >> (32 * element + 8 * (a_field - 16))) & 0xFF
                elif a_field == 20:
                    a = (word_head >> (8 * element)) & 0xFF
                    read_word = True
                elif a_field == 22:
                    a = 1
                elif a_field == 23:
                    a = 0xFF
                else:
                    a = 0
                b_value = quad.regs[element][b_field]
                new_res[(number, element)] = element_operation(op, a, b_value, b_field)
                if op == 15:
                    reg_writes.append((quad, element, b_field, a))

        # quad controls, all on RES values from the start of the cycle
        word_sends = []
        unit_ops = []
        for number, row in rows.items():
            quad = self.quads[number]
            x = [(row >> (16 * element)) & 15 for element in range(4)]
            res = quad.res
            for adder, (first, second) in enumerate(((0, 1), (2, 3))):
                control = x[adder] & 3
                if control == 1:
                    quad.adders[adder] = (res[first] + res[second]) & 0xFF
                elif control == 2:
                    quad.adders[adder] = (res[first] - res[second]) & 0xFF
            dmem = x[0] >> 2
            if dmem == 1:
                value = quad.dmem[quad.pointer]
                if value is None:
                    raise UnwrittenRead(f"cluster {self.index} quad {number} reads unwritten data row {quad.pointer}",
                                        self.index, number, quad.pc)
                quad.dread_pending.append((self.executed + DREAD_LATENCY, value))
                quad.pointer = (quad.pointer + 1) & 0xFF
            elif dmem == 2:
                lane_values = [pack_bytes(quad.regs[element][4:8]) for element in range(4)]
                quad.dmem[quad.pointer] = join_lanes(lane_values, 32)
                quad.pointer = (quad.pointer + 1) & 0xFF
            elif dmem == 3:
                quad.pointer = res[0]
            if x[1] & 4:
                word_sends.append((number, pack_bytes(res)))
            if x[2] & 4:
                self.byte_in[number][LOCAL].append(res[x[2] & 3])
            if x[3]:
                unit_ops.append((number, x[3]))

        for number, op in unit_ops:
            try:
                self.unit_operation(number, op)
            except AmbiguousCase as case:
                case.cluster, case.quad, case.pc = self.index, number, self.quads[number].pc
                raise

        if word_sends:
            self.word_in[LOCAL].append(word_sends[0][1])
            if len(word_sends) > 1:
                self.send_conflict = True

        # commit element results and register writes
        for (number, element), value in new_res.items():
            if value is not None:
                self.quads[number].res[element] = value
        for quad, element, register, value in reg_writes:
            quad.regs[element][register] = value
        if read_word:
            self.c_out.popleft()
        for number in range(4):
            if read_byte[number]:
                self.q_out[number].popleft()

        for number, row in rows.items():
            quad = self.quads[number]
            quad.pc = (quad.pc + 1) & 0xFF
            if (row >> 16) & 8:
                quad.state = "done"
        self.executed += 1

    def unit_operation(self, number, op):
        pair = self.pairs[number // 2]
        a = pack_bytes(self.quads[number & 2].res)
        b = pack_bytes(self.quads[(number & 2) + 1].res)
        if number % 2 == 0:
            result, pair.acc, stepped = alu_operation(op, a, b, pair.acc, pair.lfsr)
            if stepped:
                pair.lfsr = lfsr_step(pair.lfsr)
            if result is not None:
                pair.alu_pending.append((self.executed + ALU_LATENCY, result))
        else:
            result = bmu_operation(op, a, b)
            if result is not None:
                pair.bmu_pending.append((self.executed + BMU_LATENCY, result))

    # DMA commands

    def command(self, cmd, quads=0, row=0, count=0, index=0, payload=()):
        """Return (response error flag, words sent back before the response)."""
        rows = count + 1
        if cmd == CMD_WIMEM:
            error = False
            for number in range(4):
                if not quads >> number & 1:
                    continue
                quad = self.quads[number]
                if quad.state != "halted":
                    error = True
                    continue
                for k in range(rows):
                    quad.imem[(row + k) & 0xFF] = payload[2 * k] | (payload[2 * k + 1] << 32)
            return error, []
        if cmd in (CMD_WDMEM, CMD_RDMEM):
            quad = self.quads[quads & 3]
            if quad.state != "halted":
                return True, [0] * (4 * rows) if cmd == CMD_RDMEM else []
            if cmd == CMD_WDMEM:
                for k in range(rows):
                    quad.dmem[(row + k) & 0xFF] = sum(payload[4 * k + lane] << (32 * lane) for lane in range(4))
                return False, []
            words = []
            for k in range(rows):
                value = quad.dmem[(row + k) & 0xFF]
                if value is None:
                    raise UnwrittenRead(f"cluster {self.index} DMA reads unwritten data row {(row + k) & 0xFF}",
                                        self.index, quads & 3)
                words.extend((value >> (32 * lane)) & 0xFFFFFFFF for lane in range(4))
            return False, words
        if cmd == CMD_HALT:
            for number in range(4):
                if quads >> number & 1:
                    self.quads[number].state = "halted"
            self.flush()
            return False, []
        if cmd == CMD_START:
            for number in range(4):
                if quads >> number & 1:
                    self.quads[number].state = "executing"
                    self.quads[number].pc = 0
            return False, []
        if cmd == CMD_WCFG:
            value = payload[0]
            if index < 4:
                self.broute[index] = value & 0x7FFF
            elif index == 4:
                self.wroute = value & 0x7FFF
            elif index == CFG_SEED:
                self.pairs[0].lfsr = value & 0xFFFF
                self.pairs[1].lfsr = value >> 16
            else:
                return True, []
            return False, []
        if cmd == CMD_RSTAT:
            return False, [self.status(clear=True)]
        return True, []

    def status(self, clear=False):
        word = 0
        for number, quad in enumerate(self.quads):
            if quad.state == "halted":
                word |= 1 << number
            if quad.state == "done":
                word |= 1 << (4 + number)
        if self.send_conflict:
            word |= 1 << 8
        if clear:
            self.send_conflict = False
        return word


class LinkHop:
    """One credit link, cycle by cycle: the sender's output register and credit counter, and the
    receiver's LINK_DEPTH-entry buffer with its registered head valid and credit return. Stages
    are plain registers added to both the word and the credit path."""

    def __init__(self, depth=LINK_DEPTH, stages=0):
        self.depth = depth
        self.credits = depth
        self.ready = True
        self.out_valid = False
        self.out_data = None
        self.entries = deque()
        self.head_valid = False
        self.in_credit = False
        self.word_stages = deque([(False, None)] * stages)
        self.credit_stages = deque([False] * stages)

    def head(self):
        return self.entries[0]

    def clock(self, send, data, pop):
        """Close one cycle. send needs a credit, and pop takes the head if there is one."""
        assert not send or self.ready, "send without a credit"
        take = pop and self.head_valid

        # Move the word and the credit through the plain stages
        self.word_stages.append((self.out_valid, self.out_data))
        arriving, value = self.word_stages.popleft()
        self.credit_stages.append(self.in_credit)
        refund = self.credit_stages.popleft()

        # Receiver
        if arriving:
            assert len(self.entries) - take < self.depth, "word arrived with the buffer full"
            self.entries.append(value)
        if take:
            self.entries.popleft()
        self.head_valid = bool(self.entries)
        self.in_credit = take

        # Sender
        self.credits += int(refund) - int(send)
        self.ready = self.credits > 0
        self.out_valid = send
        if send:
            self.out_data = data


class LoaderLink:
    """The loader's link to one cluster's loader port. With the relay, a buffer and credit counter
    beside the cluster end the loader's credit loop, so that each hop keeps its own four-cycle loop.
    Without it, stages plain registers lengthen the one loop."""

    def __init__(self, relay=True, stages=0):
        self.relay = relay
        self.hops = [LinkHop(), LinkHop()] if relay else [LinkHop(stages=stages)]

    def run(self, words, cycles=10000):
        """Send words as fast as credits allow and let the cluster pop every word at once.
        Returns the cycle in which each word is at the head of the cluster's buffer."""
        pending = deque(words)
        arrivals = []
        first, last = self.hops[0], self.hops[-1]
        for cycle in range(cycles):
            if last.head_valid:
                arrivals.append((cycle, last.head()))
            send = first.ready and bool(pending)
            data = pending.popleft() if send else None
            if self.relay:
                forward = first.head_valid and last.ready
                value = first.head() if forward else None
                first.clock(send, data, forward)
                last.clock(forward, value, True)
            else:
                first.clock(send, data, True)
            if len(arrivals) == len(words):
                return arrivals
        raise RuntimeError("loader link did not drain")


class Tile:
    """Four clusters, their links and the tile edges. Buffers are unbounded, which changes timing only."""

    def __init__(self):
        self.clusters = [Cluster(index, self) for index in range(4)]
        self.outputs = {link: [] for link in range(40)}

    def deliver(self, cluster, direction, kind, value):
        if (cluster, direction) in EDGES:
            self.outputs[link_id(EDGES[(cluster, direction)], kind)].append(value)
            return
        neighbour = self.clusters[NEIGHBOURS[(cluster, direction)]]
        port = OPPOSITE[direction]
        if kind == 0:
            neighbour.word_in[port].append(value)
        else:
            neighbour.byte_in[kind - 1][port].append(value)

    def mesh_input(self, link, values):
        position, kind = POSITIONS[link // 5], link % 5
        cluster, direction = edge_cluster(position)
        target = self.clusters[cluster]
        buffer = target.word_in[direction] if kind == 0 else target.byte_in[kind - 1][direction]
        buffer.extend(values)

    def run(self, max_cycles=100000, cycle_limit=None):
        """Run until nothing moves. cycle_limit stops each cluster after that many executed cycles."""
        for _ in range(max_cycles):
            moved = False
            for cluster in self.clusters:
                moved |= cluster.forward()
            for cluster in self.clusters:
                if cycle_limit is not None and cluster.executed >= cycle_limit:
                    continue
                moved |= cluster.step() == "ran"
            if not moved:
                for cluster in self.clusters:
                    cluster.flush()
                return
        raise RuntimeError("model did not settle")

    def take_outputs(self):
        taken = {link: values for link, values in self.outputs.items() if values}
        self.outputs = {link: [] for link in range(40)}
        return taken


class Loader:
    """APB-visible loader: descriptors over the tile model and an AXI byte memory."""

    def __init__(self, tile, memory):
        self.tile = tile
        self.memory = memory
        self.status = 0
        self.err_kind = 0
        self.err_clusters = 0
        self.result = 0
        self.descriptors = 0

    def read_bytes(self, address, length):
        return bytes(self.memory.get(address + k, 0) for k in range(length))

    def write_bytes(self, address, data):
        for k, value in enumerate(data):
            self.memory[address + k] = value

    def cluster_error(self, cluster):
        self.status |= 4
        self.err_kind = 2
        self.err_clusters |= 1 << cluster

    def run(self, op, clusters, quads, row, count, address, cfg_index=0, cfg_value=0, axi_error=False):
        rows = count + 1
        selected = [c for c in range(4) if clusters >> c & 1]
        if op == 1:
            data = self.read_bytes(address, 8 * rows)
            payload = [int.from_bytes(data[4 * k:4 * k + 4], "little") for k in range(2 * rows)]
            for c in selected:
                error, _ = self.tile.clusters[c].command(CMD_WIMEM, quads, row, count, payload=payload)
                if error:
                    self.cluster_error(c)
        elif op == 2:
            data = self.read_bytes(address, 16 * rows)
            payload = [int.from_bytes(data[4 * k:4 * k + 4], "little") for k in range(4 * rows)]
            for c in selected:
                error, _ = self.tile.clusters[c].command(CMD_WDMEM, quads, row, count, payload=payload)
                if error:
                    self.cluster_error(c)
        elif op == 3:
            c = selected[0]
            error, words = self.tile.clusters[c].command(CMD_RDMEM, quads, row, count)
            if error:
                self.cluster_error(c)
            self.write_bytes(address, b"".join(w.to_bytes(4, "little") for w in words))
        elif op in (4, 5):
            for c in selected:
                cmd = CMD_HALT if op == 4 else CMD_START
                error, _ = self.tile.clusters[c].command(cmd, quads)
                if error:
                    self.cluster_error(c)
        elif op == 6:
            for c in selected:
                error, _ = self.tile.clusters[c].command(CMD_WCFG, index=cfg_index, payload=[cfg_value])
                if error:
                    self.cluster_error(c)
        elif op == 7:
            c = selected[0]
            error, words = self.tile.clusters[c].command(CMD_RSTAT)
            self.result = words[0]
            if error:
                self.cluster_error(c)
        if axi_error:
            self.status |= 4
            self.err_kind = 1
        self.status |= 2
        self.descriptors += 1

    def status_word(self):
        return self.status | (self.err_kind << 4) | (self.err_clusters << 8)

    def clear(self, value):
        if value & 2:
            self.status &= ~2
        if value & 4:
            self.status &= ~4
            self.err_clusters = 0
