from dataclasses import dataclass

PORTS = 32
ENGINES = 8
SLOT = 8
WINDOW = 64
STEP_ROWS = 4
STEPS = WINDOW // STEP_ROWS
HISTORY_SPAN = 32
COUNT_MAX = 16383
WEIGHT_MAX = 1023
DROPS_MAX = 65535
QUEUE_DEPTH = 4
RESET_DELAY = 3

BIST_HOLD_FIRST = 2
BIST_HOLD_LAST = 353
BIST_CLEAR_FIRST = 354
BIST_CLEAR_LAST = 385
BIST_DONE = 386

OP_READ = 0
OP_WRITE = 1
OP_COUNTER = 2
OP_NONE = 3

REG_CONTROL = 0
REG_STATUS = 1
REG_DROPS = 2

STATUS_DONE = 0
STATUS_BUSY = 1
STATUS_ERROR = 2


class ModelError(Exception):
    """An invariant of the specification does not hold."""


def weight_of(count):
    return min(WEIGHT_MAX, (count + 15) // 16)


def first_window(engine):
    return 8 + 8 * engine


def is_grant_cycle(n):
    return n >= 4 and n % SLOT == 4


@dataclass
class Faults:
    """Deliberate departures from the specification, used to show that a
    directed case or an invariant check is sensitive to them."""
    netting: bool = False
    arrival_first: bool = False
    refresh_after_take: bool = False
    drop_on_any_refresh: bool = False
    stale_present: bool = False
    no_drop_rules: bool = False
    wrap: bool = False
    table_kept: bool = False
    skip_checks: bool = False


@dataclass
class Output:
    strobe: int
    flag: int
    data: int
    data_defined: bool


def encode_grant(holders):
    word = 0
    for o, i in enumerate(holders):
        if i is not None:
            word |= (0x20 | i) << (6 * o)
    return word


def decode_grant(word):
    holders = []
    for o in range(PORTS):
        field_value = (word >> (6 * o)) & 0x3F
        holders.append(field_value & 0x1F if field_value & 0x20 else None)
    return holders


class Engine:
    def __init__(self, index, faults, trace):
        self.index = index
        self.faults = faults
        self.trace = trace
        self.holder = [None] * PORTS
        self.held = [0] * PORTS
        self.pair = [None] * PORTS
        self.accepted = 0
        self.window = None
        self.seed_pairs = [None] * PORTS

    def load(self, seed):
        self.holder = [None] * PORTS
        self.held = [0] * PORTS
        self.pair = [None] * PORTS
        for i, (valid, output, weight) in enumerate(seed):
            if valid:
                if self.holder[output] is not None:
                    raise ModelError(f"seed gives output {output} two holders")
                self.pair[i] = output
                self.holder[output] = i
                self.held[output] = weight
        self.seed_pairs = list(self.pair)
        self.check_inverse("seed")

    def candidate(self):
        pairs = []
        for i in range(PORTS):
            o = self.pair[i]
            pairs.append((o, self.held[o] if o is not None else 0))
        total = sum(weight for _, weight in pairs)
        return pairs, total

    def check_inverse(self, where):
        if self.faults.skip_checks:
            return
        for i in range(PORTS):
            o = self.pair[i]
            if o is not None and self.holder[o] != i:
                raise ModelError(f"engine {self.index} {where}: p({i}) = {o} but h({o}) = {self.holder[o]}")
        for o in range(PORTS):
            i = self.holder[o]
            if i is not None and self.pair[i] != o:
                raise ModelError(f"engine {self.index} {where}: h({o}) = {i} but p({i}) = {self.pair[i]}")
            if i is None and self.held[o] != 0:
                raise ModelError(f"engine {self.index} {where}: free output {o} has hw {self.held[o]}")

    def step(self, rows, cycle, step_index):
        faults = self.faults
        holder0 = list(self.holder)
        held0 = list(self.held)
        pair0 = list(self.pair)
        changed_outputs = set()
        changed_inputs = set()
        refreshed = set()
        for i, w in rows:
            own = pair0[i]

            # argmax of gains, the own pair included
            gains = [w[o] - (held0[o] if holder0[o] is not None else 0) for o in range(PORTS)]
            best = max(range(PORTS), key=lambda o: (gains[o], -o))
            best_gain = gains[best]
            if own is None:
                present = 0
            elif faults.stale_present:
                present = held0[own]
            else:
                present = w[own]
                if held0[own] == 0 and w[own] > 0:
                    self.trace.note("own_output_rises", cycle=cycle, engine=self.index, row=i, output=own)

            # the own pair in the argmax must decide as leaving it out would
            if own is not None and not faults.skip_checks:
                others = max((o for o in range(PORTS) if o != own), key=lambda o: (gains[o], -o))
                masked = others if gains[others] > present else None
                if masked != (best if best_gain > present else None):
                    raise ModelError(f"engine {self.index} cycle {cycle}: row {i} proposes {best} with its own "
                                     f"pair in the argmax and {masked} without it")

            # drop rules
            accepted = False
            if best_gain > present:
                t = best
                dropped = (t in changed_outputs
                           or (own is not None and own in changed_outputs)
                           or (holder0[t] is not None and holder0[t] in changed_inputs)
                           or t in refreshed)
                if faults.no_drop_rules:
                    dropped = False
                if not dropped:
                    self.take(i, t, w, cycle)
                    accepted = True
                    changed_outputs.add(t)
                    if own is not None:
                        changed_outputs.add(own)
                    changed_inputs.add(i)
                    if holder0[t] is not None:
                        changed_inputs.add(holder0[t])

            # refresh of the own pair
            if not accepted and own is not None:
                if self.holder[own] == i:
                    if w[own] > self.held[own] or faults.drop_on_any_refresh:
                        refreshed.add(own)
                    self.held[own] = w[own]
                else:
                    self.trace.note("refresh_skipped", cycle=cycle, engine=self.index, row=i, output=own,
                                    step=step_index, stale=w[own], held=self.held[own])
                    if faults.refresh_after_take and self.holder[own] is not None:
                        self.held[own] = w[own]
                        refreshed.add(own)
        self.check_inverse(f"step {step_index} ending in cycle {cycle}")

    def take(self, i, t, w, cycle):
        own = self.pair[i]
        before = sum(self.held[o] for o in range(PORTS) if self.holder[o] is not None)
        if own is not None and self.holder[own] == i:
            before += w[own] - self.held[own]
        previous = self.holder[t]
        holds_own = own is not None and self.holder[own] == i

        # rule 4 in its written order, which only matters when t is the own output
        self.holder[t] = i
        self.held[t] = w[t]
        self.pair[i] = t
        if previous is not None:
            self.pair[previous] = None
        if holds_own:
            self.holder[own] = None
            self.held[own] = 0
        after = sum(self.held[o] for o in range(PORTS) if self.holder[o] is not None)
        self.accepted += 1
        if after <= before and not self.faults.skip_checks:
            raise ModelError(f"engine {self.index} cycle {cycle}: input {i} takes output {t}, "
                             f"match weight {before} -> {after} does not rise")


class Trace:
    def __init__(self):
        self.events = {}

    def note(self, kind, **details):
        self.events.setdefault(kind, []).append(details)

    def has(self, kind):
        return bool(self.events.get(kind))


@dataclass
class CounterWrite:
    executed: int
    row: int
    group: int
    counts: list
    applied: int = None


@dataclass
class Response:
    executed: int
    leaves: int
    word: int


class Core:
    """The block from the end of one reset on; n counts cycles from cycle 0."""

    def __init__(self, stored, faults, trace, stats):
        self.stored = stored
        self.faults = faults
        self.trace = trace
        self.stats = stats
        self.n = 0

        self.match = [None] * PORTS
        self.match_before = [None] * PORTS
        self.table = [0] * PORTS
        self.table_sums = {}

        self.grants = {}
        self.arrivals = {}
        self.rows = {}

        self.engines = [Engine(k, faults, trace) for k in range(ENGINES)]
        self.seeds = {}
        self.candidates = {}
        self.commit = None

        self.packets = {}
        self.responses = []
        self.last_leave = -1
        self.counter_write = None
        self.drops = 0
        self.drop_decided = {}
        self.drops_cleared = None
        self.last_word = None
        self.bist_start = None

    # outputs of cycle n
    def outputs(self):
        n = self.n
        if is_grant_cycle(n):
            return Output(1, 0, encode_grant(self.match_before), True)
        for response in self.responses:
            if response.leaves == n:
                return Output(0, 1, response.word, True)
        return Output(0, 0, 0, True)

    def bist_running(self, n):
        return self.bist_start is not None and self.bist_start + 1 <= n <= self.bist_start + BIST_CLEAR_LAST

    def bist_done(self, n):
        return self.bist_start is not None and n >= self.bist_start + BIST_DONE

    def held_back(self, u):
        e = self.bist_start
        return e is not None and e + BIST_HOLD_FIRST <= u <= e + BIST_HOLD_LAST

    def clearing(self, u):
        e = self.bist_start
        if u <= PORTS:
            return True
        return e is not None and e + BIST_CLEAR_FIRST <= u <= e + BIST_CLEAR_LAST

    def counter_write_pending(self, n):
        write = self.counter_write
        return write is not None and (write.applied is None or write.applied >= n)

    def status_word(self, n):
        return int(self.bist_running(n)) | (int(self.bist_done(n)) << 1)

    # one cycle: outputs first, then everything loaded at the edge that ends it
    def cycle(self, strobe, flag, data):
        n = self.n
        out = self.outputs()
        self.table_sums[n] = sum(self.table)

        self.execute(n)
        self.receive_arrival(n, strobe, data)
        if flag and not strobe:
            self.packets[n + 2] = data
        self.count_drops(n)
        self.update_counters(n)
        if is_grant_cycle(n):
            self.enter_grants(n)
        self.take_seed(n)
        self.run_engines(n)
        self.judge(n)
        self.write_table(n)

        self.table_sums.pop(n - 4, None)
        self.responses = [r for r in self.responses if r.leaves > n]
        self.grants.pop(n - HISTORY_SPAN - 8, None)
        self.arrivals.pop(n - HISTORY_SPAN - 8, None)
        self.rows.pop(n - 8, None)
        self.n = n + 1
        return out

    # configuration
    def execute(self, n):
        packet = self.packets.pop(n, None)
        if packet is None:
            return
        queued = sum(1 for r in self.responses if r.leaves >= n + 1)
        if queued >= QUEUE_DEPTH:
            self.trace.note("packet_discarded", cycle=n)
            return
        operation = packet & 0x3
        tag = (packet >> 2) & 0xFF
        address = (packet >> 10) & 0x3F
        write_data = (packet >> 16) & 0xFFFFFFFF
        status = STATUS_ERROR
        read_data = 0
        if operation == OP_READ:
            if address == REG_CONTROL:
                status = STATUS_DONE
            elif address == REG_STATUS:
                status = STATUS_DONE
                read_data = self.status_word(n)
            elif address == REG_DROPS:
                status = STATUS_DONE
                read_data = self.drops
        elif operation == OP_WRITE:
            if address == REG_CONTROL:
                status = STATUS_DONE
                if write_data & 1:
                    if self.bist_running(n) or self.counter_write_pending(n):
                        status = STATUS_BUSY
                        self.trace.note("bist_busy", cycle=n)
                    else:
                        self.bist_start = n
                        self.trace.note("bist_started", cycle=n)
            elif address == REG_DROPS:
                status = STATUS_DONE
                self.drops_cleared = n
        elif operation == OP_COUNTER:
            if self.bist_running(n) or self.counter_write_pending(n):
                status = STATUS_BUSY
                self.trace.note("counter_busy", cycle=n, bist=self.bist_running(n))
            else:
                status = STATUS_DONE
                row = (packet >> 16) & 0x1F
                group = (packet >> 21) & 0x3
                counts = [(packet >> (23 + 14 * j)) & 0x3FFF for j in range(8)]
                self.counter_write = CounterWrite(n, row, group, counts)
                self.trace.note("counter_accepted", cycle=n, row=row, group=group)
        word = operation | (tag << 2) | (status << 10) | (read_data << 16)
        leaves = max(n + 2, self.last_leave + 1)
        while is_grant_cycle(leaves):
            leaves += 1
        if leaves > n + 2:
            self.trace.note("response_waited", cycle=n, leaves=leaves)
        self.last_leave = leaves
        self.responses.append(Response(n, leaves, word))

    # arrival link
    def receive_arrival(self, n, strobe, data):
        if not strobe:
            return
        dropped = False
        if self.last_word is not None and n - self.last_word < SLOT:
            dropped = True
            self.trace.note("spacing_drop", cycle=n)
        else:
            self.last_word = n
            e = self.bist_start
            if e is not None and e + BIST_HOLD_FIRST <= n + 2 <= e + BIST_HOLD_LAST:
                dropped = True
                self.trace.note("bist_drop", cycle=n)
        if dropped:
            self.drop_decided[n + 1] = 1
            return
        entry = [None] * PORTS
        for i in range(PORTS):
            field_value = (data >> (6 * i)) & 0x3F
            if field_value & 0x20:
                entry[i] = field_value & 0x1F
        self.arrivals[n + 2] = entry

    def count_drops(self, n):
        decided = self.drop_decided.pop(n, 0)
        if self.drops_cleared == n:
            self.drops = decided
            if decided:
                self.trace.note("drop_at_clear", cycle=n)
        else:
            self.drops = min(DROPS_MAX, self.drops + decided)

    def enter_grants(self, n):
        entry = [None] * PORTS
        for o, i in enumerate(self.match_before):
            if i is not None:
                entry[i] = o
        self.grants[n + 2] = entry

    # counter unit
    def update_counters(self, u):
        if u < 1:
            return
        if self.held_back(u):
            if u == self.bist_start + BIST_HOLD_FIRST:
                for row in self.stored:
                    row[:] = [None] * PORTS
            return
        r = u % PORTS
        clearing = self.clearing(u)
        write = self.counter_write
        written = {}
        if write is not None and write.applied is None and write.row == r and u >= write.executed + 2:
            write.applied = u
            for j in range(8):
                written[8 * write.group + j] = write.counts[j]
            self.trace.note("counter_applied", cycle=u, row=r)

        events = []
        for c in range(u - HISTORY_SPAN, u):
            grant = self.grants.get(c)
            arrival = self.arrivals.get(c)
            pair = []
            if grant is not None and grant[r] is not None:
                pair.append(("g", grant[r]))
            if arrival is not None and arrival[r] is not None:
                pair.append(("a", arrival[r]))
            if self.faults.arrival_first:
                pair.reverse()
            if len(pair) == 2 and pair[0][1] == pair[1][1]:
                self.trace.note("same_cycle_events", cycle=u, row=r, output=pair[0][1], entered=c)
            events.extend(pair)

        counts = []
        for o in range(PORTS):
            if o in written:
                base = written[o]
            elif clearing:
                base = 0
            else:
                base = self.stored[r][o]
                if base is None:
                    raise ModelError(f"update of row {r} in cycle {u} reads a count never written")
            count = base
            mine = [kind for kind, output in events if output == o]
            if self.faults.netting:
                net = sum(1 if kind == "a" else -1 for kind in mine)
                count = min(COUNT_MAX, max(0, count + net))
            elif self.faults.wrap:
                net = sum(1 if kind == "a" else -1 for kind in mine)
                count = (count + net) % (COUNT_MAX + 1)
            else:
                floored = False
                for kind in mine:
                    if kind == "g":
                        if count == 0:
                            floored = True
                        count = max(0, count - 1)
                    else:
                        if count == COUNT_MAX:
                            self.trace.note("ceiling", cycle=u, row=r, output=o)
                        count = min(COUNT_MAX, count + 1)
                if floored and count > 0:
                    self.trace.note("floor_then_arrival", cycle=u, row=r, output=o, count=count, base=base,
                                    events="".join(mine))
            counts.append(count)
        self.stored[r] = counts
        weights = [weight_of(c) for c in counts]
        self.rows[u] = (r, weights)
        self.stats.weight_row(weights)

    # selector
    def take_seed(self, n):
        for k in range(ENGINES):
            offset = n + 5 - first_window(k)
            if offset < 0:
                continue
            b = offset % WINDOW
            if b >= 8:
                continue
            window = n + 5 - b
            if b > 0 and self.match != self.seeds[(k, window)]["match"]:
                raise ModelError(f"committed match changes while the seed of window {window} is read")
            if b == 0:
                self.seeds[(k, window)] = {"match": list(self.match), "beats": [None] * PORTS}
            pairs = {i: o for o, i in enumerate(self.match) if i is not None}
            seed = self.seeds[(k, window)]["beats"]
            for i in range(4 * b, 4 * b + 4):
                if i in pairs:
                    seed[i] = (1, pairs[i], self.table[i])
                else:
                    seed[i] = (0, 0, 0)

    def run_engines(self, n):
        for k, engine in enumerate(self.engines):
            offset = n - 3 - first_window(k)
            if offset < 0 or offset % STEP_ROWS:
                continue
            j = (offset % WINDOW) // STEP_ROWS
            window = n - 3 - STEP_ROWS * j
            if j == 0:
                seed = self.seeds.pop((k, window))
                engine.load(seed["beats"])
                engine.window = window
            rows = []
            for u in range(window + STEP_ROWS * j, window + STEP_ROWS * j + STEP_ROWS):
                if u in self.rows:
                    rows.append(self.rows[u])
            engine.step(rows, n, j)
            if j == STEPS - 1:
                moved = {i for i in range(PORTS) if engine.pair[i] != engine.seed_pairs[i]}
                self.candidates[window] = (k, engine.candidate(), moved)

    def judge(self, n):
        window = n - 73
        if window not in self.candidates:
            return
        k, (pairs, total), moved = self.candidates.pop(window)
        rolling = self.table_sums[n - 1]
        self.stats.judged(k, total > rolling, moved)
        if total > rolling:
            self.commit = (window, pairs)
            self.trace.note("commit", cycle=n, engine=k, total=total, rolling=rolling)

    def write_table(self, n):
        self.match_before = list(self.match)
        commit = self.commit
        candidate_low = commit is not None and n == commit[0] + 74
        candidate_high = commit is not None and n == commit[0] + 75

        if candidate_high:
            for i in range(16, 32):
                self.table[i] = commit[1][i][1]
            self.commit = None

        refresh = self.rows.get(n - 4)
        if refresh is not None:
            r, weights = refresh
            pair = None
            for o, i in enumerate(self.match):
                if i == r:
                    pair = o
            value = weights[pair] if pair is not None else 0
            if not (candidate_low and r < 16):
                self.table[r] = value

        if candidate_low:
            for i in range(16):
                self.table[i] = commit[1][i][1]
            holders = [None] * PORTS
            for i, (o, _) in enumerate(commit[1]):
                if o is not None:
                    if holders[o] is not None:
                        raise ModelError(f"candidate gives output {o} two inputs")
                    holders[o] = i
            self.match = holders


class Statistics:
    def __init__(self):
        self.lanes = [None] * PORTS
        self.rises = [0] * 10
        self.falls = [0] * 10
        self.commits = [0] * ENGINES
        self.judgements = [0] * ENGINES
        self.committed_moves = [set() for _ in range(ENGINES)]

    def weight_row(self, weights):
        for o, w in enumerate(weights):
            last = self.lanes[o]
            if last is not None:
                for b in range(10):
                    was = (last >> b) & 1
                    now = (w >> b) & 1
                    if now > was:
                        self.rises[b] += 1
                    elif now < was:
                        self.falls[b] += 1
            self.lanes[o] = w

    def judged(self, engine, committed, moved):
        self.judgements[engine] += 1
        if committed:
            self.commits[engine] += 1
            self.committed_moves[engine] |= moved

    def bits_toggled(self):
        return all(self.rises[b] and self.falls[b] for b in range(10))


class Scheduler:
    """The block at its ports, cycle by cycle, with its reset pipeline."""

    def __init__(self, faults=None):
        self.faults = faults or Faults()
        self.trace = Trace()
        self.stats = Statistics()
        self.stored = [[None] * PORTS for _ in range(PORTS)]
        self.pipeline = [None] * RESET_DELAY
        self.core = None
        self.in_reset = False
        self.cores = []

    def cycle(self, rst_n, strobe=0, flag=0, data=0):
        acting = self.pipeline[-1]
        if acting == 0:
            if self.core is not None:
                out = self.core.cycle(strobe, flag, data)
            elif self.in_reset:
                out = Output(0, 0, 0, True)
            else:
                out = None
            self.core = None
            self.in_reset = True
        else:
            if self.in_reset and acting == 1:
                self.core = Core(self.stored, self.faults, self.trace, self.stats)
                if self.faults.table_kept and self.cores:
                    self.core.table = list(self.cores[-1].table)
                self.cores.append(self.core)
                self.in_reset = False
            if self.core is not None:
                out = self.core.cycle(strobe, flag, data)
            else:
                out = None
        self.pipeline = [rst_n] + self.pipeline[:-1]
        return out

    def accepted_moves(self):
        totals = [0] * ENGINES
        for core in self.cores:
            for k, engine in enumerate(core.engines):
                totals[k] += engine.accepted
        return totals
