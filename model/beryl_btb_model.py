from collections import Counter, deque

MASK48 = (1 << 48) - 1
LINE_MASK = (1 << 42) - 1

TABLE_NONE = 0
TABLE_COND = 1
TABLE_UNCOND = 2
TABLE_RETURN = 3

KIND_JUMP = 0
KIND_CALL = 1
KIND_INDIRECT_JUMP = 2
KIND_INDIRECT_CALL = 3

RES_COND = 0
RES_JUMP = 1
RES_CALL = 2
RES_INDIRECT_JUMP = 3
RES_INDIRECT_CALL = 4
RES_RETURN = 5

RES_KIND_TO_UNCOND = {
    RES_JUMP: KIND_JUMP,
    RES_CALL: KIND_CALL,
    RES_INDIRECT_JUMP: KIND_INDIRECT_JUMP,
    RES_INDIRECT_CALL: KIND_INDIRECT_CALL,
}

PRED_QUEUE_DEPTH = 6
INSTALL_QUEUE_DEPTH = 16
PREFETCH_QUEUE_DEPTH = 4
PREFETCH_FILTER_DEPTH = 8
WALK_ROWS = 256
LINE_INSTALL_LIMIT = 4
COUNT_LIMIT = 0xFFFF

UNCOND_WAYS = 8
COND_WAYS = 8
RETURN_WAYS = 2

CTRL_RESET = 0x7F
PF_DEPTH_RESET = 2

ADDR_CTRL = 0x00
ADDR_PF_DEPTH = 0x04
ADDR_FLUSH = 0x08
ADDR_STATUS = 0x0C
ADDR_LINE_DROPS = 0x10
ADDR_QUEUE_DROPS = 0x14
ADDR_PREFETCH_DROPS = 0x18

MODEL_BUGS = ("counter", "victim", "return-stack", "prefetch-filter", "redirect", "meta")

UNCOND_ZERO = (0, 0, 0, 0, 0)
COND_ZERO = (0, 0, 0, 0, 0)
RETURN_ZERO = (0, 0, 0)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def next_counter(counter, taken, bug=None):
    if taken:
        if bug == "counter" and counter == 1:
            return 2
        return 1 if counter == 0 else 3
    return 2 if counter == 3 else 0


def uncond_index(line):
    return line & 0xFF


def uncond_tag(thread, line):
    return (thread << 16) | ((line >> 8) & 0xFFFF)


def cond_index(line):
    return line & 0x7F


def cond_tag(thread, line):
    return (thread << 12) | ((line >> 7) & 0xFFF)


def return_index(line):
    return line & 0x3F


def return_tag(thread, line):
    return (thread << 22) | ((line >> 6) & 0x3FFFFF)


def set_used(bits, way, ways):
    # setting the last clear bit of a set clears the others instead
    bits |= 1 << way
    if bits == (1 << ways) - 1:
        bits = 1 << way
    return bits


class InstallEntry:
    __slots__ = ("table", "thread", "line", "slot", "kind", "target", "offset", "counter", "from_resolution")

    def __init__(self, table, thread, line, slot, kind=0, target=0, offset=0, counter=0, from_resolution=False):
        self.table = table
        self.thread = thread
        self.line = line
        self.slot = slot
        self.kind = kind
        self.target = target
        self.offset = offset
        self.counter = counter
        self.from_resolution = from_resolution


def decode_slot(instruction, pc):
    opcode = instruction & 0x7F
    rd = (instruction >> 7) & 31
    funct3 = (instruction >> 12) & 7
    rs1 = (instruction >> 15) & 31
    link = (1, 5)

    if opcode == 0b1101111:
        immediate = (((instruction >> 31) & 1) << 20) | (((instruction >> 12) & 0xFF) << 12)
        immediate |= (((instruction >> 20) & 1) << 11) | (((instruction >> 21) & 0x3FF) << 1)
        immediate = sign_extend(immediate, 21)
        if immediate & 2:
            return None
        target = (pc + immediate) & MASK48
        if target >> 42 != pc >> 42:
            return None
        kind = KIND_CALL if rd in link else KIND_JUMP
        return (TABLE_UNCOND, kind, target)

    if opcode == 0b1100111 and funct3 == 0:
        if rd == 0 and rs1 in link:
            return (TABLE_RETURN,)
        return None

    if opcode == 0b1100011 and funct3 in (0, 1, 4, 5, 6, 7):
        immediate = (((instruction >> 31) & 1) << 12) | (((instruction >> 7) & 1) << 11)
        immediate |= (((instruction >> 25) & 0x3F) << 5) | (((instruction >> 8) & 0xF) << 1)
        immediate = sign_extend(immediate, 13)
        if immediate & 2:
            return None
        offset = immediate >> 2
        counter = 2 if offset < 0 else 1
        return (TABLE_COND, offset, counter)

    return None


def predecode_line(fill, table_enable):
    line = (fill >> 512) & LINE_MASK
    thread = (fill >> 555) & 1
    entries = []
    for slot in range(16):
        instruction = (fill >> (32 * slot)) & 0xFFFFFFFF
        pc = (line << 6) | (slot << 2)
        branch = decode_slot(instruction, pc)
        if branch is None:
            continue
        table = branch[0]
        if not (table_enable >> {TABLE_UNCOND: 0, TABLE_COND: 1, TABLE_RETURN: 2}[table]) & 1:
            continue
        if table == TABLE_UNCOND:
            entries.append(InstallEntry(TABLE_UNCOND, thread, line, slot, kind=branch[1], target=branch[2] >> 2))
        elif table == TABLE_COND:
            entries.append(InstallEntry(TABLE_COND, thread, line, slot, offset=branch[1] & 0xFFF, counter=branch[2]))
        else:
            entries.append(InstallEntry(TABLE_RETURN, thread, line, slot))
    return entries


class Lookup:
    __slots__ = ("thread", "line", "slot", "epoch", "origin", "issue_cycle", "alive", "selection",
                 "other_running", "unknown")

    def __init__(self, thread, line, slot, epoch, origin, issue_cycle):
        self.thread = thread
        self.line = line
        self.slot = slot
        self.epoch = epoch
        self.origin = origin
        self.issue_cycle = issue_cycle
        self.alive = True
        self.selection = None
        self.other_running = False
        self.unknown = False


class Prediction:
    __slots__ = ("thread", "target", "slot", "type", "taken", "meta", "epoch", "index", "first", "origin",
                 "issue_cycle", "p3_cycle", "cycle", "other_running", "alone", "unknown")

    def fields(self):
        return (self.target, self.slot, self.type, self.taken, self.meta)

    def describe(self):
        return "target %012x slot %d type %d taken %d meta %017x" % self.fields()


class Probe:
    __slots__ = ("entry", "issue_cycle", "ways", "state", "victim", "write_cycle")

    def __init__(self, entry, issue_cycle, ways):
        self.entry = entry
        self.issue_cycle = issue_cycle
        self.ways = ways
        self.state = "probe"
        self.victim = None
        self.write_cycle = None


class CycleInputs:
    __slots__ = ("rst_n", "axi_rst_n", "pred_ready", "pf_req_ready", "fill_in", "fetch", "resolution",
                 "axi_writes", "axi_reads")

    def __init__(self):
        self.rst_n = 0
        self.axi_rst_n = 0
        self.pred_ready = 0
        self.pf_req_ready = 0
        self.fill_in = 0
        self.fetch = None
        self.resolution = None
        self.axi_writes = []
        self.axi_reads = []


class CycleOutputs:
    __slots__ = ("pred", "pred_transfer", "prefetch", "prefetch_transfer", "fetch_ready", "res_ready", "reads")


class BerylBtbModel:
    def __init__(self, ras_depth=16, bug=None):
        if not 12 <= ras_depth <= 24:
            raise ValueError("RAS_DEPTH must lie in 12..24")
        if bug is not None and bug not in MODEL_BUGS:
            raise ValueError("unknown model bug %s" % bug)
        self.ras_depth = ras_depth
        self.bug = bug
        self.cycle = 0

        self.reset_stage1 = 0
        self.reset_stage2 = 0
        self.fill_register = 0

        self.ctrl = CTRL_RESET
        self.core_ctrl = CTRL_RESET
        self.pf_depth = PF_DEPTH_RESET
        self.flush_flag = False
        self.flush_start = None

        self.uncond = [[UNCOND_ZERO] * UNCOND_WAYS for _ in range(256)]
        self.cond = [[COND_ZERO] * COND_WAYS for _ in range(128)]
        self.returns = [[RETURN_ZERO] * RETURN_WAYS for _ in range(64)]
        self.return_stack = [[None] * ras_depth for _ in range(2)]

        # run records read by the comparison
        self.transferred = []
        self.prefetches = []
        self.epoch_end = {}
        self.walks = []
        self.anomalies = []
        self.events = Counter()

        self.running = [False, False]
        self.epoch_number = [0, 0]
        self.reset_core()

    # reset

    def reset_core(self):
        self.uncond_used = [0] * 256
        self.cond_used = [0] * 128
        self.return_used = [0] * 64
        self.return_pointer = [0, 0]
        for thread in (0, 1):
            self.return_stack[thread] = [None] * self.ras_depth

        for thread in (0, 1):
            if self.running[thread]:
                self.end_epoch(thread, "reset")
        self.running = [False, False]
        self.next_line = [0, 0]
        self.next_slot = [0, 0]
        self.next_origin = ["next", "next"]
        self.redirect_cycle = [None, None]
        self.redirect_displaced = [False, False]
        self.epoch_index = [0, 0]
        self.unknown_return = [False, False]
        self.last_thread = 1

        self.request = None
        self.resolution = None
        self.p1 = None
        self.p2 = None
        self.p3 = None
        self.queue = [deque(), deque()]
        self.port = None
        self.port_thread = 0

        self.install_queue = deque()
        self.probes = []
        self.buffered = None
        self.rewrite = None
        self.rewrite_next = None
        self.pending_writes = []

        self.generator = None
        self.prefetch_event = None
        self.prefetch_queue = deque()
        self.prefetch_filter = deque(maxlen=4 if self.bug == "prefetch-filter" else PREFETCH_FILTER_DEPTH)

        self.line_drops = 0
        self.queue_drops = 0
        self.prefetch_drops = 0

        # the walk after the reset serves a flush written before or during it
        self.flush_start = None
        self.walk_row = 0
        self.fetch_ready = 0
        self.res_ready = 0

    def end_epoch(self, thread, reason):
        key = (thread, self.epoch_number[thread])
        if key not in self.epoch_end:
            self.epoch_end[key] = (reason, self.cycle)

    # register interface

    def status(self):
        value = 0
        if self.in_reset():
            value |= 1 << 2
        elif self.walk_row is not None:
            value |= 1
        for thread in (0, 1):
            if not self.running[thread]:
                value |= 1 << (3 + thread)
        return value

    def in_reset(self):
        return not self.reset_stage2

    def read_register(self, address):
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_PF_DEPTH:
            return self.pf_depth
        if address == ADDR_FLUSH:
            return int(self.flush_flag or (self.walk_row is not None and not self.in_reset()))
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_LINE_DROPS:
            return self.line_drops
        if address == ADDR_QUEUE_DROPS:
            return self.queue_drops
        if address == ADDR_PREFETCH_DROPS:
            return self.prefetch_drops
        return 0

    def write_register(self, address, data, strobe):
        core_reset = self.in_reset()
        mask = 0
        for byte in range(4):
            if (strobe >> byte) & 1:
                mask |= 0xFF << (8 * byte)
        if address == ADDR_CTRL:
            self.ctrl = ((self.ctrl & ~mask) | (data & mask)) & 0x7F
        elif address == ADDR_PF_DEPTH:
            self.pf_depth = ((self.pf_depth & ~mask) | (data & mask)) & 0x7
        elif core_reset:
            if address == ADDR_FLUSH and strobe & 1 and data & 1:
                self.flush_flag = True
            return
        elif address == ADDR_FLUSH:
            if strobe & 1 and data & 1:
                if self.walk_row is None and self.flush_start is None:
                    self.flush_flag = True
                    self.flush_start = self.cycle + 2
        elif not strobe:
            return
        elif address == ADDR_LINE_DROPS:
            self.line_drops = 0
        elif address == ADDR_QUEUE_DROPS:
            self.queue_drops = 0
        elif address == ADDR_PREFETCH_DROPS:
            self.prefetch_drops = 0

    # an AXI reset clears the flush flag, but a walk already requested still runs
    def reset_registers(self):
        self.ctrl = CTRL_RESET
        self.pf_depth = PF_DEPTH_RESET
        self.flush_flag = False

    # table access

    def find(self, table, thread, address):
        line = (address >> 6) & LINE_MASK
        slot = (address >> 2) & 15
        if table == TABLE_UNCOND:
            ways = self.uncond[uncond_index(line)]
            tag = uncond_tag(thread, line)
            for way, entry in enumerate(ways):
                if entry[0] and entry[4] == tag and entry[2] == slot:
                    return way, entry
        elif table == TABLE_COND:
            ways = self.cond[cond_index(line)]
            tag = cond_tag(thread, line)
            for way, entry in enumerate(ways):
                if entry[0] and entry[4] == tag and entry[1] == slot:
                    return way, entry
        else:
            ways = self.returns[return_index(line)]
            tag = return_tag(thread, line)
            for way, entry in enumerate(ways):
                if entry[0] and entry[2] == tag and entry[1] == slot:
                    return way, entry
        return None

    def select(self, thread, line, fetch_slot):
        ctrl = self.core_ctrl
        thread_enabled = (ctrl >> thread) & 1
        best = None
        passed = []

        if thread_enabled and (ctrl >> 2) & 1:
            tag = uncond_tag(thread, line)
            for way, entry in enumerate(self.uncond[uncond_index(line)]):
                if entry[0] and entry[4] == tag and entry[2] >= fetch_slot:
                    key = (entry[2], 0, way)
                    if best is None or key < best[0]:
                        best = (key, TABLE_UNCOND, way, entry)

        if thread_enabled and (ctrl >> 4) & 1:
            tag = return_tag(thread, line)
            for way, entry in enumerate(self.returns[return_index(line)]):
                if entry[0] and entry[2] == tag and entry[1] >= fetch_slot:
                    key = (entry[1], 1, way)
                    if best is None or key < best[0]:
                        best = (key, TABLE_RETURN, way, entry)

        cond_hits = []
        if thread_enabled and (ctrl >> 3) & 1:
            tag = cond_tag(thread, line)
            for way, entry in enumerate(self.cond[cond_index(line)]):
                if entry[0] and entry[4] == tag and entry[1] >= fetch_slot:
                    cond_hits.append((way, entry))
                    if entry[3] & 2:
                        key = (entry[1], 2, way)
                        if best is None or key < best[0]:
                            best = (key, TABLE_COND, way, entry)

        limit = best[0][0] if best is not None else 16
        for way, entry in cond_hits:
            if entry[1] < limit and not entry[3] & 2:
                passed.append((way, entry[1], entry[3]))
        if self.bug == "meta" and passed:
            passed = passed[1:]
        return best, passed

    # cycle

    def step(self, inputs):
        self.cycle += 1
        cycle = self.cycle
        reset = self.in_reset()

        outputs = CycleOutputs()
        outputs.fetch_ready = self.fetch_ready
        outputs.res_ready = self.res_ready
        outputs.pred = self.port
        outputs.pred_transfer = bool(self.port is not None and (inputs.pred_ready >> self.port.thread) & 1)
        outputs.prefetch = self.prefetch_queue[0] if self.prefetch_queue else None
        outputs.prefetch_transfer = bool(outputs.prefetch is not None and inputs.pf_req_ready)
        outputs.reads = [self.read_register(address) for address in inputs.axi_reads]

        if outputs.pred_transfer:
            other = 1 - self.port.thread
            self.port.cycle = cycle
            self.port.alone = not (self.port.other_running or self.running[other] or self.queue[other])
            self.transferred.append(self.port)
        if outputs.prefetch_transfer:
            self.prefetches.append((cycle,) + self.prefetch_queue.popleft())

        if reset:
            if inputs.fetch is not None:
                self.anomalies.append((cycle, "fetch request accepted while the core is in reset"))
            if inputs.resolution is not None:
                self.anomalies.append((cycle, "resolution accepted while the core is in reset"))
            self.reset_core()
        else:
            self.core_cycle(inputs, outputs.pred_transfer)

        # the core sees CTRL through one clk register
        self.core_ctrl = self.ctrl
        if not inputs.axi_rst_n:
            self.reset_registers()
        else:
            for address, data, strobe in inputs.axi_writes:
                self.write_register(address, data, strobe)

        self.reset_stage2 = self.reset_stage1
        self.reset_stage1 = inputs.rst_n
        self.fill_register = inputs.fill_in

        busy = self.in_reset() or self.walk_row is not None or self.flush_start == cycle + 1
        self.fetch_ready = int(not busy)
        self.res_ready = int(not busy and not self.cond_probe_reading())
        return outputs

    # A resolution taken now writes its counter next cycle, when a conditional probe now in P1 may
    # need the write port for its install.
    def cond_probe_reading(self):
        return any(probe.entry.table == TABLE_COND and probe.issue_cycle == self.cycle - 1 for probe in self.probes)

    def credit(self, thread):
        used = len(self.queue[thread])
        if self.port is not None and self.port.thread == thread:
            used += 1
        for lookup in (self.p1, self.p2, self.p3):
            if lookup is not None and lookup.alive and lookup.thread == thread:
                used += 1
        return PRED_QUEUE_DEPTH - used

    # the redirect squashes its thread's lookups in P1 and P2, so their credit is free for its target
    def redirect_credit(self, thread):
        freed = sum(1 for lookup in (self.p1, self.p2)
                    if lookup is not None and lookup.alive and lookup.thread == thread)
        return self.credit(thread) + freed

    def core_cycle(self, inputs, pred_transfer):
        cycle = self.cycle
        credit = [self.credit(0), self.credit(1)]
        redirect_credit = [self.redirect_credit(0), self.redirect_credit(1)]
        squash = [False, False]

        # walk start
        if self.flush_start == cycle:
            self.flush_start = None
            if self.walk_row is None:
                self.walk_row = 0
        if self.walk_row == 0:
            self.start_walk()
        walking = self.walk_row is not None

        # resolution registered last cycle
        resolution = self.resolution
        self.resolution = None
        if resolution is not None:
            self.apply_resolution(resolution, squash)

        # fetch request registered last cycle
        request = self.request
        self.request = None
        if request is not None:
            thread, address = request
            squash[thread] = True
            self.end_epoch(thread, "fetch")
            self.epoch_number[thread] += 1
            self.epoch_index[thread] = 0
            self.running[thread] = True
            self.unknown_return[thread] = False
            self.next_line[thread] = (address >> 6) & LINE_MASK
            self.next_slot[thread] = (address >> 2) & 15
            self.next_origin[thread] = "fetch"

        for lookup in (self.p1, self.p2, self.p3):
            if lookup is not None and squash[lookup.thread]:
                lookup.alive = False

        # prefetch generator, one line per cycle
        self.prefetch_cycle()

        # p3 target
        produced = None
        redirect_thread = None
        lookup = self.p3
        if lookup is not None and lookup.alive:
            produced = self.finish_lookup(lookup)
            if produced.taken:
                thread = lookup.thread
                for younger in (self.p1, self.p2):
                    if younger is not None and younger.thread == thread:
                        younger.alive = False
                self.next_line[thread] = (produced.target >> 6) & LINE_MASK
                self.next_slot[thread] = (produced.target >> 2) & 15
                self.next_origin[thread] = "redirect"
                self.redirect_cycle[thread] = cycle
                self.redirect_displaced[thread] = request is not None
                redirect_thread = thread

        # p0 issue
        issued = None
        if walking:
            self.walk_cycle()
        elif request is not None:
            issued = self.issue(request[0])
        elif redirect_thread is not None and redirect_credit[redirect_thread] >= 1 and self.bug != "redirect":
            if credit[redirect_thread] < 1:
                self.events["redirects on freed credit"] += 1
            issued = self.issue(redirect_thread)
        else:
            candidates = [thread for thread in (0, 1) if self.running[thread] and credit[thread] >= 1]
            if self.bug == "redirect" and redirect_thread in candidates:
                candidates.remove(redirect_thread)
            if len(candidates) == 2:
                issued = self.issue(1 - self.last_thread)
            elif candidates:
                issued = self.issue(candidates[0])
        if issued is None and not walking:
            self.idle_cycle()
        self.probe_cycle()

        self.predecode_cycle()

        # prediction queues and port
        # A fetch request clears its thread's queue in the cycle it transfers, this cycle's P3 result
        # included. Its lookups in flight go when it issues.
        if pred_transfer:
            self.port = None
        if inputs.fetch is not None:
            squash[inputs.fetch[0]] = True
            if produced is not None and produced.thread == inputs.fetch[0]:
                self.events["P3 results cleared by a fetch request"] += 1
                produced = None
        for thread in (0, 1):
            if squash[thread]:
                self.queue[thread].clear()
                if self.port is not None and self.port.thread == thread:
                    self.port = None
        if produced is not None:
            self.queue[produced.thread].append(produced)
            if len(self.queue[produced.thread]) > PRED_QUEUE_DEPTH:
                self.anomalies.append((cycle, "prediction queue overflow, thread %d" % produced.thread))
        self.load_port()

        # registered writes
        for write in self.pending_writes:
            write()
        self.pending_writes = []

        # a newer rewrite replaces one still waiting
        if self.rewrite_next is not None:
            if self.rewrite is not None:
                self.events["rewrites replaced"] += 1
            self.rewrite = self.rewrite_next
            self.rewrite_next = None

        self.p3 = self.p2
        self.p2 = self.p1
        self.p1 = issued

        self.request = inputs.fetch
        self.resolution = inputs.resolution

    def start_walk(self):
        self.walks.append([self.cycle, None])
        self.uncond_used = [0] * 256
        self.cond_used = [0] * 128
        self.return_used = [0] * 64
        self.install_queue.clear()
        self.probes = []
        self.buffered = None
        if self.rewrite is not None:
            self.events["rewrites discarded by a walk"] += 1
        self.rewrite = None

    def walk_cycle(self):
        row = self.walk_row

        def write():
            self.uncond[row] = [UNCOND_ZERO] * UNCOND_WAYS
            self.cond[row & 0x7F] = [COND_ZERO] * COND_WAYS
            self.returns[row & 0x3F] = [RETURN_ZERO] * RETURN_WAYS
        self.pending_writes.append(write)

        self.walk_row += 1
        if self.walk_row == WALK_ROWS:
            self.walk_row = None
            self.walks[-1][1] = self.cycle
            self.flush_flag = False

    def issue(self, thread):
        cycle = self.cycle
        origin = self.next_origin[thread]
        if origin == "redirect":
            if cycle == self.redirect_cycle[thread]:
                origin = "redirect"
            elif self.redirect_displaced[thread] and cycle == self.redirect_cycle[thread] + 1:
                origin = "displaced"
            else:
                origin = "late"
        lookup = Lookup(thread, self.next_line[thread], self.next_slot[thread], self.epoch_number[thread],
                        origin, cycle)
        lookup.selection = self.select(thread, lookup.line, lookup.slot)
        lookup.other_running = self.running[1 - thread]
        lookup.unknown = self.unknown_return[thread]
        self.next_line[thread] = (lookup.line + 1) & LINE_MASK
        self.next_slot[thread] = 0
        self.next_origin[thread] = "next"
        self.last_thread = thread
        return lookup

    def finish_lookup(self, lookup):
        thread = lookup.thread
        line = lookup.line
        best, passed = lookup.selection
        pointer = self.return_pointer[thread]
        branch_table = TABLE_NONE
        way = 0
        counter = 0
        slot = 15
        target = ((line + 1) & LINE_MASK) << 6
        call = False
        unknown = lookup.unknown

        if best is not None:
            branch_table = best[1]
            way = best[2]
            entry = best[3]
            if branch_table == TABLE_UNCOND:
                slot = entry[2]
                target = ((line >> 36) << 42) | (entry[3] << 2)
                call = entry[1] in (KIND_CALL, KIND_INDIRECT_CALL)
            elif branch_table == TABLE_RETURN:
                slot = entry[1]
                value = self.return_stack[thread][pointer]
                if value is None:
                    unknown = True
                    self.unknown_return[thread] = True
                    value = 0
                target = value
                self.return_pointer[thread] = (pointer - 1) % self.ras_depth
            else:
                slot = entry[1]
                counter = entry[3]
                branch = (line << 6) | (slot << 2)
                target = (branch + (sign_extend(entry[2], 12) << 2)) & MASK48

            if call:
                self.push_return(thread, (((line << 6) | (slot << 2)) + 4) & MASK48)
            self.mark_used(branch_table, line, way)

            if (call or branch_table == TABLE_RETURN) and (self.core_ctrl >> 6) & 1:
                self.prefetch_event = (thread, (target >> 6) & LINE_MASK)

        meta = pointer & 0x1F
        meta |= branch_table << 5
        meta |= way << 7
        meta |= counter << 10
        for passed_way, passed_slot, passed_counter in passed:
            meta |= 1 << (12 + passed_way)
            meta |= passed_counter << (20 + 2 * passed_way)
            meta |= passed_slot << (36 + 4 * passed_way)

        prediction = Prediction()
        prediction.thread = thread
        prediction.target = target
        prediction.slot = slot
        prediction.type = branch_table
        prediction.taken = int(branch_table != TABLE_NONE)
        prediction.meta = meta
        prediction.epoch = lookup.epoch
        prediction.index = self.epoch_index[thread]
        prediction.first = lookup.origin == "fetch"
        prediction.origin = lookup.origin
        prediction.issue_cycle = lookup.issue_cycle
        prediction.p3_cycle = self.cycle
        prediction.cycle = None
        prediction.other_running = lookup.other_running
        prediction.unknown = unknown
        self.epoch_index[thread] += 1
        return prediction

    def push_return(self, thread, address):
        pointer = self.return_pointer[thread] + 1
        if self.bug == "return-stack":
            pointer = min(pointer, self.ras_depth - 1)
        pointer %= self.ras_depth
        self.return_pointer[thread] = pointer
        self.return_stack[thread][pointer] = address

    def mark_used(self, table, line, way):
        def write():
            if table == TABLE_UNCOND:
                index = uncond_index(line)
                self.uncond_used[index] = set_used(self.uncond_used[index], way, UNCOND_WAYS)
            elif table == TABLE_COND:
                index = cond_index(line)
                self.cond_used[index] = set_used(self.cond_used[index], way, COND_WAYS)
            else:
                index = return_index(line)
                self.return_used[index] = set_used(self.return_used[index], way, RETURN_WAYS)
        self.pending_writes.append(write)

    def load_port(self):
        current = self.port
        heads = [self.queue[thread][0] for thread in (0, 1) if self.queue[thread]]
        first = [head for head in heads if head.first]

        if current is not None and current.first:
            return
        if current is not None and first:
            self.queue[current.thread].appendleft(current)
            current = None
        # otherwise the threads alternate whenever both have predictions
        if current is None:
            if first:
                thread = first[0].thread
            elif self.queue[1 - self.port_thread]:
                thread = 1 - self.port_thread
            elif self.queue[self.port_thread]:
                thread = self.port_thread
            else:
                self.port = None
                return
            self.port = self.queue[thread].popleft()
            self.port_thread = thread
            return
        other = 1 - current.thread
        if self.queue[other]:
            self.queue[current.thread].appendleft(current)
            self.port = self.queue[other].popleft()
            self.port_thread = other

    # installs, rewrites and counter writes

    def idle_cycle(self):
        if self.buffered is not None:
            self.write_install(self.buffered.entry, self.buffered.victim)
            self.probes.remove(self.buffered)
            self.buffered = None
        elif self.rewrite is not None:
            self.write_rewrite(self.rewrite)
            self.rewrite = None
            self.events["rewrites written"] += 1
        elif self.install_queue and not self.install_held(self.install_queue[0]):
            entry = self.install_queue.popleft()
            if any(probe.entry.table == TABLE_COND for probe in self.probes) and entry.table == TABLE_COND:
                self.events["overlapping conditional probes"] += 1
            self.probes.append(Probe(entry, self.cycle, self.set_ways(entry)))

    # A conditional waits for a conditional install of its set in P1 to P3, whose write lands at the
    # end of P3. An unconditional or return install waits for every other one of those two tables
    # until it is dropped or written, because a single buffer holds their writes.
    def install_held(self, entry):
        for probe in self.probes:
            if entry.table == TABLE_COND:
                if (probe.entry.table == TABLE_COND and cond_index(probe.entry.line) == cond_index(entry.line)
                        and self.cycle <= probe.issue_cycle + 3):
                    return True
            elif probe.entry.table != TABLE_COND:
                return True
        return False

    def set_ways(self, entry):
        if entry.table == TABLE_UNCOND:
            return list(self.uncond[uncond_index(entry.line)])
        if entry.table == TABLE_COND:
            return list(self.cond[cond_index(entry.line)])
        return list(self.returns[return_index(entry.line)])

    def probe_cycle(self):
        for probe in list(self.probes):
            self.advance_probe(probe)
            if probe.entry.table == TABLE_COND and self.cycle >= probe.issue_cycle + 3:
                self.probes.remove(probe)

    def advance_probe(self, probe):
        if probe.state == "probe" and self.cycle == probe.issue_cycle + 2:
            entry = probe.entry
            if entry.table == TABLE_UNCOND:
                tag = uncond_tag(entry.thread, entry.line)
                valid = [way[0] for way in probe.ways]
                match = any(way[0] and way[4] == tag and way[2] == entry.slot for way in probe.ways)
                used = self.uncond_used[uncond_index(entry.line)]
            elif entry.table == TABLE_COND:
                tag = cond_tag(entry.thread, entry.line)
                valid = [way[0] for way in probe.ways]
                match = any(way[0] and way[4] == tag and way[1] == entry.slot for way in probe.ways)
                used = self.cond_used[cond_index(entry.line)]
            else:
                tag = return_tag(entry.thread, entry.line)
                valid = [way[0] for way in probe.ways]
                match = any(way[0] and way[2] == tag and way[1] == entry.slot for way in probe.ways)
                used = self.return_used[return_index(entry.line)]
            if match:
                probe.state = "dropped"
                if entry.table != TABLE_COND:
                    self.probes.remove(probe)
                return
            probe.victim = self.victim(valid, used)
            probe.write_cycle = self.cycle + 1
            probe.state = "cond" if entry.table == TABLE_COND else "missed"
        elif probe.state == "cond" and self.cycle == probe.write_cycle:
            self.write_install(probe.entry, probe.victim)
            probe.state = "written"
        elif probe.state == "missed" and self.cycle == probe.write_cycle:
            # the write buffer loads as the probe leaves P3, so the write takes an idle cycle after that
            probe.state = "write"
            self.buffered = probe

    def victim(self, valid, used):
        ways = range(len(valid))
        if self.bug == "victim":
            ways = reversed(ways)
        for way in ways:
            if not valid[way]:
                return way
        for way in range(len(valid)):
            if not (used >> way) & 1:
                return way
        return 0

    def write_install(self, entry, way):
        line = entry.line
        if entry.table == TABLE_UNCOND:
            value = (1, entry.kind, entry.slot, entry.target & ((1 << 40) - 1), uncond_tag(entry.thread, line))
            index = uncond_index(line)

            def write():
                self.uncond[index][way] = value
        elif entry.table == TABLE_COND:
            value = (1, entry.slot, entry.offset & 0xFFF, entry.counter, cond_tag(entry.thread, line))
            index = cond_index(line)

            def write():
                self.cond[index][way] = value
        else:
            value = (1, entry.slot, return_tag(entry.thread, line))
            index = return_index(line)

            def write():
                self.returns[index][way] = value
        self.pending_writes.append(write)
        self.mark_used(entry.table, line, way)

    def write_rewrite(self, rewrite):
        index, way, value = rewrite

        def write():
            self.uncond[index][way] = value
        self.pending_writes.append(write)

    def push_install(self, entry):
        if len(self.install_queue) >= INSTALL_QUEUE_DEPTH:
            self.queue_drops = min(self.queue_drops + 1, COUNT_LIMIT)
        else:
            self.install_queue.append(entry)

    def predecode_cycle(self):
        fill = self.fill_register
        if not (fill >> 554) & 1 or not (self.core_ctrl >> 5) & 1:
            return
        entries = predecode_line(fill, (self.core_ctrl >> 2) & 7)
        for entry in entries[:LINE_INSTALL_LIMIT]:
            self.push_install(entry)
        extra = len(entries) - LINE_INSTALL_LIMIT
        if extra > 0:
            self.line_drops = min(self.line_drops + extra, COUNT_LIMIT)

    def apply_resolution(self, value, squash):
        branch = value & MASK48
        target = (value >> 48) & MASK48
        thread = (value >> 96) & 1
        kind = (value >> 97) & 7
        taken = (value >> 100) & 1
        mispredicted = (value >> 101) & 1
        hit = (value >> 102) & 1
        way = (value >> 103) & 7
        counter = (value >> 106) & 3
        pointer = (value >> 108) & 0x1F

        line = (branch >> 6) & LINE_MASK
        slot = (branch >> 2) & 15
        ctrl = self.core_ctrl
        same_region = target >> 42 == branch >> 42
        table = {RES_COND: 3, RES_RETURN: 4}.get(kind, 2)
        training = kind <= RES_RETURN and (ctrl >> thread) & 1 and (ctrl >> table) & 1

        if training and kind == RES_COND:
            if hit:
                index = cond_index(line)
                new_counter = next_counter(counter, taken, self.bug)

                def write():
                    entry = self.cond[index][way]
                    self.cond[index][way] = (entry[0], entry[1], entry[2], new_counter, entry[4])
                self.pending_writes.append(write)
            elif taken:
                offset = sign_extend(target - branch, 48)
                if offset & 3 or not -(1 << 13) <= offset < (1 << 13):
                    self.anomalies.append((self.cycle, "conditional target out of offset range"))
                elif same_region:
                    self.push_install(InstallEntry(TABLE_COND, thread, line, slot, offset=(offset >> 2) & 0xFFF,
                                                   counter=2, from_resolution=True))
        elif training and kind in (RES_JUMP, RES_CALL):
            if not hit and same_region:
                self.push_install(InstallEntry(TABLE_UNCOND, thread, line, slot, kind=RES_KIND_TO_UNCOND[kind],
                                               target=target >> 2, from_resolution=True))
        elif training and kind in (RES_INDIRECT_JUMP, RES_INDIRECT_CALL):
            if hit:
                if mispredicted and taken and same_region:
                    value = (1, RES_KIND_TO_UNCOND[kind], slot, (target >> 2) & ((1 << 40) - 1),
                             uncond_tag(thread, line))
                    # The rewrite buffer loads at the end of this cycle, so the earliest write is the next
                    # idle cycle. One still waiting can take this cycle's idle slot first.
                    if self.walk_row == 0:
                        self.events["rewrites from the first walk cycle"] += 1
                    self.rewrite_next = (uncond_index(line), way, value)
            elif same_region:
                self.push_install(InstallEntry(TABLE_UNCOND, thread, line, slot, kind=RES_KIND_TO_UNCOND[kind],
                                               target=target >> 2, from_resolution=True))
        elif training and kind == RES_RETURN:
            if not hit:
                self.push_install(InstallEntry(TABLE_RETURN, thread, line, slot, from_resolution=True))

        if mispredicted:
            self.return_pointer[thread] = pointer % self.ras_depth
            if kind in (RES_CALL, RES_INDIRECT_CALL):
                self.push_return(thread, (branch + 4) & MASK48)
            elif kind == RES_RETURN:
                self.return_pointer[thread] = (self.return_pointer[thread] - 1) % self.ras_depth
            squash[thread] = True
            if self.running[thread]:
                self.end_epoch(thread, "mispredict")
            self.running[thread] = False

    # prefetch

    def prefetch_cycle(self):
        generator = self.generator
        if generator is not None:
            thread, line, remaining = generator
            key = (thread, line)
            if key not in self.prefetch_filter:
                if len(self.prefetch_queue) >= PREFETCH_QUEUE_DEPTH:
                    self.prefetch_drops = min(self.prefetch_drops + 1, COUNT_LIMIT)
                else:
                    self.prefetch_queue.append(key)
                    self.prefetch_filter.append(key)
            remaining -= 1
            # the sequence ends with the last line of the target's 4 KiB page
            last_in_page = (line & 0x3F) == 0x3F
            self.generator = (thread, (line + 1) & LINE_MASK, remaining) if remaining and not last_in_page else None
        if self.prefetch_event is not None:
            thread, line = self.prefetch_event
            self.prefetch_event = None
            self.generator = (thread, line, self.pf_depth + 1)

    # planning helpers

    def install_idle(self):
        return (not self.install_queue and not self.probes and self.rewrite is None and self.resolution is None
                and not (self.fill_register >> 554) & 1)
