"""Store queue reference model."""

from dataclasses import dataclass, field

AGE_MODULO = 1024
AGE_HALF = 512
FREE_DELAY = 4
ANSWER_DELAY = 5
FILTER_SELECT = (0x55, 0x2A)
LEVEL_TWO_STORES = 192

# Squash walk: its longest run in cycles, the drain reads held in the read-ahead queue, its two
# stages and the output register, and the level-two frees that can fall in a walk from before it.
# The longest walk squashes half of a full level two while the drain reads and frees the other half.
LONGEST_WALK = 3 * LEVEL_TWO_STORES // 2
SQUASH_WINDOW = LONGEST_WALK + 2
DRAIN_OUTSTANDING = 5
EARLY_FREES = 8

MISS = "MISS"
HIT = "HIT"
REPLAY = "REPLAY"
PROBE = "PROBE"
NONE = "NONE"
ANY = "ANY"


def is_older(store_age, load_age):
    """True when the store comes before the load in program order."""
    distance = (load_age - store_age) % AGE_MODULO
    return 1 <= distance < AGE_HALF


def at_or_after(age, boundary):
    return (age - boundary) % AGE_MODULO < AGE_HALF


def address_bit(address, bit):
    """Bit of the byte address, taken from a doubleword address (bits 43:3)."""
    return (address >> (bit - 3)) & 1


def filter_index(address, table):
    """Index of one filter table: A(10:4) XOR (A(11:17) AND select)."""
    index = 0
    for k in range(7):
        low = address_bit(address, 4 + k)
        high = address_bit(address, 17 - k) & ((FILTER_SELECT[table] >> k) & 1)
        index |= (low ^ high) << k
    return index


def hit_token(data, probe=False):
    token = f"{HIT}:0x{data:016x}"
    return f"{PROBE}>{token}" if probe else token


def normalize_token(token):
    """Write a HIT token with a 16-digit data word so that tokens compare as strings."""
    parts = token.split(">")
    last = parts[-1]
    if last.startswith(HIT + ":"):
        parts[-1] = f"{HIT}:0x{int(last.split(':', 1)[1], 16):016x}"
    return ">".join(parts)


@dataclass
class Store:
    sequence: int
    age: int
    address: int
    mask: int
    accept_edge: int
    data: int = None
    data_edge: int = None
    commit_edge: int = None
    squash_edge: int = None
    drain_edge: int = None
    spill_checked: int = None
    spill_edge: int = None

    def overlaps(self, load):
        return self.address == load.address and (self.mask & load.mask) != 0

    def covers(self, load):
        return self.address == load.address and (self.mask & load.mask) == load.mask


@dataclass
class Squash:
    edge: int
    age: int
    removed: list
    walk: int = None
    others: int = None


@dataclass
class Load:
    pipe: int
    edge: int
    address: int
    mask: int
    age: int
    allowed: set = field(default_factory=set)
    squashed: bool = False
    reset_edge: int = None
    observed: str = None
    line: int = None

    def final_allowed(self):
        """Allowed answers once squashes and resets after the search are known."""
        if self.reset_edge is not None and self.reset_edge <= self.edge + 1:
            return {NONE}
        allowed = {ANY} if self.squashed else set(self.allowed)
        if self.reset_edge is not None:
            allowed = {token.split(">")[0] + ">" + NONE if token.startswith(PROBE) else token
                       for token in allowed}
            if self.squashed:
                allowed.add(f"{PROBE}>{NONE}")
        return allowed


class StoreQueueModel:
    """Cycle-by-cycle model of what the ports of the store queue must show.

    Feed the events of each clk edge with the methods below, then call end_edge().
    Level-one membership, migration and bank arbitration are not modelled, so an answer
    that depends on them is returned as a set of allowed tokens.

    rst_n is registered at the port, so the clk domain is reset at each edge whose preceding
    edge sampled rst_n low (a reset edge). Edges must then be given without gaps.
    """

    def __init__(self, l1_depth=24):
        self.l1_depth = l1_depth
        self.reset_watermark = (2 * l1_depth) // 3
        self.errors = []
        self.input_errors = []
        self.finished_loads = []
        self.edge = None
        self.in_reset = True
        self.reset_seen = False
        self.sampled_low = False
        self.first_reset_edge = False
        self.first_edge = None
        self._clear()

    def _clear(self):
        self.stores = []
        self.next_sequence = 0
        self.pending_loads = []
        self.drain_order = []
        self.drained_count = 0
        self.retire_age = None
        self.expected_age = None
        self.watermark_changes = [(-1, self.reset_watermark)]
        self.squashes = []
        self.level_two_drains = []
        self.counts = {}

    # Edge bookkeeping

    def start_edge(self, edge, rst_low=False):
        """Begin an edge. rst_low tells that this edge samples rst_n low."""
        if self.edge is not None and edge <= self.edge:
            raise ValueError(f"edge {edge} after edge {self.edge}")
        if self.sampled_low and edge != self.edge + 1:
            raise ValueError(f"edge {edge} skips the reset edge {self.edge + 1}")
        self.edge = edge
        reset_edge = self.sampled_low
        self.sampled_low = rst_low
        if reset_edge:
            # The queue is emptied at end_edge(), so that a drain handshake at the first
            # reset edge is still checked against the order
            self.first_reset_edge = not self.in_reset
            for load in self.pending_loads:
                if load.reset_edge is None and edge <= load.edge + ANSWER_DELAY:
                    load.reset_edge = edge
            self._retire_loads(flush=True)
            self.in_reset = True
            self.reset_seen = True
            return
        self.first_reset_edge = False
        if self.in_reset and self.reset_seen:
            self.first_edge = edge
            self.in_reset = False

    def end_edge(self):
        self._retire_loads()
        if self.in_reset and self.reset_seen:
            self._clear()
            self.watermark_changes = [(self.edge, self.reset_watermark)]
        if not self.in_reset:
            self.counts[self.edge + 1] = self._count_at(self.edge + 1)
            self._size_walks()
            self._prune()

    def _prune(self):
        """Drop stores that no later answer or occupancy count can depend on."""
        kept = []
        for store in self.stores:
            if store.drain_edge is not None and store.drain_edge + FREE_DELAY + 2 < self.edge:
                continue
            if store.squash_edge is not None and store.squash_edge + SQUASH_WINDOW < self.edge:
                continue
            kept.append(store)
        self.stores = kept
        self.squashes = [squash for squash in self.squashes if squash.edge + SQUASH_WINDOW >= self.edge]
        self.level_two_drains = [edge for edge in self.level_two_drains if edge + SQUASH_WINDOW + 2 >= self.edge]
        self.drain_order = self.drain_order[self.drained_count:]
        self.drained_count = 0

    def finish(self):
        """Close every load still waiting for its answers."""
        self._retire_loads(flush=True)

    def _retire_loads(self, flush=False):
        waiting = []
        for load in self.pending_loads:
            if flush or self.edge >= load.edge + ANSWER_DELAY:
                self._finish_load(load)
            else:
                waiting.append(load)
        self.pending_loads = waiting

    def _finish_load(self, load):
        allowed = load.final_allowed()
        load.allowed_final = allowed
        if load.observed is not None:
            observed = normalize_token(load.observed)
            wildcard = ANY in allowed and observed != NONE and not observed.endswith(">" + NONE)
            if observed not in allowed and not wildcard:
                self.errors.append(
                    f"load pipe {load.pipe} at edge {load.edge}: answer {observed} "
                    f"not in {{{', '.join(sorted(allowed))}}}")
        self.finished_loads.append(load)

    def _input_error(self, message):
        self.input_errors.append(f"edge {self.edge}: {message}")

    # Port events, in the order the queue applies them within one edge

    def load(self, pipe, address, mask, age, observed=None, line=None):
        """Register a load search. Call it before the store-side events of the same edge."""
        load = Load(pipe, self.edge, address, mask, age, observed=observed, line=line)
        if self.in_reset:
            load.reset_edge = self.edge
            self.finished_loads.append(load)
            load.allowed_final = {NONE}
            if observed is not None and normalize_token(observed) != NONE:
                self.errors.append(f"load pipe {pipe} at reset edge {self.edge} answered {observed}")
            return load
        if mask == 0:
            self._input_error("load with an empty mask")
        load.allowed = self._answers(load)
        self.pending_loads.append(load)
        return load

    def store(self, address, mask, age):
        """Store address handshake (st_valid and st_ready)."""
        if self._handshake_ignored("store", "st_ready"):
            return
        if mask == 0:
            self._input_error("store with an empty mask")
        if self.expected_age is not None and age != self.expected_age:
            self._input_error(f"store age {age}, expected {self.expected_age}")
        self.expected_age = (age + 1) % AGE_MODULO
        self.stores.append(Store(self.next_sequence, age, address, mask, self.edge))
        self.next_sequence += 1

    def retire(self, age):
        if self.in_reset:
            return
        if self.retire_age is not None and not at_or_after(age, self.retire_age):
            self._input_error(f"retire age {age} moves back from {self.retire_age}")
        named = [store for store in self._held() if store.age == age and store.accept_edge < self.edge]
        if not named:
            self._input_error(f"retire age {age} names no accepted store")
        self.retire_age = age
        for store in self._held():
            if store.accept_edge < self.edge and store.commit_edge is None and at_or_after(age, store.age):
                store.commit_edge = self.edge
                self.drain_order.append(store)

    def squash(self, age):
        if self.in_reset:
            return
        removed = []
        for store in self._held():
            if store.commit_edge is None and at_or_after(store.age, age):
                store.squash_edge = self.edge
                removed.append(store)
        if any(store.commit_edge is not None and at_or_after(store.age, age) for store in self._held()):
            self._input_error(f"squash age {age} reaches a committed store")
        self.squashes.append(Squash(self.edge, age, removed))
        self.expected_age = age
        for load in self.pending_loads:
            if self.edge <= load.edge + ANSWER_DELAY and is_older(age, load.age):
                load.squashed = True

    def store_data(self, age, data):
        """Store data handshake (sd_valid and sd_ready)."""
        if self._handshake_ignored("data", "sd_ready"):
            return
        targets = [store for store in self._held() if store.age == age and store.accept_edge < self.edge]
        if not targets:
            if any(store.age == age and store.accept_edge == self.edge for store in self._held()):
                self._input_error(f"data for age {age} at the edge of its store handshake")
            return
        store = targets[-1]
        if store.data_edge is not None:
            self._input_error(f"second data for age {age}")
            return
        store.data = data
        store.data_edge = self.edge

    def _handshake_ignored(self, kind, ready):
        """Tell whether a store or data handshake is dropped, and flag one that ready rules out.

        The ready outputs can still be 1 at the first reset edge, where the queue ignores the
        handshake. They are 0 from then until the first edge after the reset.
        """
        if self.in_reset and self.first_reset_edge:
            return True
        if self.in_reset or self.edge == self.first_edge:
            self._input_error(f"{kind} handshake while {ready} must be 0")
            return True
        return False

    def drain(self, address, mask, data):
        """Drain handshake (dc_valid and dc_ready), checked against the commit order.

        At the first reset edge the cache can still take the store shown before it.
        """
        if self.in_reset and not self.first_reset_edge:
            self.errors.append(f"edge {self.edge}: drain handshake in reset")
            return
        if self.drained_count >= len(self.drain_order):
            self.errors.append(f"edge {self.edge}: drain of address 0x{address:x} with no committed store left")
            return
        store = self.drain_order[self.drained_count]
        got = (address, mask, data)
        want = (store.address, store.mask, store.data)
        if store.data_edge is None or store.data_edge >= self.edge or store.commit_edge >= self.edge:
            self.errors.append(f"edge {self.edge}: drain of age {store.age} before its data and commit")
        elif got != want:
            self.errors.append(
                f"edge {self.edge}: drained address 0x{address:x} mask 0x{mask:02x} data 0x{data:016x}, "
                f"expected age {store.age} address 0x{store.address:x} mask 0x{store.mask:02x} "
                f"data 0x{store.data:016x}")
        store.drain_edge = self.edge
        self.drained_count += 1
        if self._may_be_in_level_two(store, self.edge):
            self.level_two_drains.append(self.edge)

    def set_watermark(self, value):
        """WATERMARK applied in the clk domain at this edge, used from the next edge on."""
        self.watermark_changes.append((self.edge, value))

    def undrained(self):
        """Committed stores not yet drained, oldest first."""
        return self.drain_order[self.drained_count:]

    # Answers

    def _held(self):
        return [store for store in self.stores if store.squash_edge is None]

    def _watermark_at(self, edge):
        """WATERMARK as held before the given edge, None when unknown."""
        value = None
        for change_edge, change_value in self.watermark_changes:
            if change_edge < edge:
                value = change_value
        return value

    def _count_at(self, edge):
        """Upper bound of level-one occupancy seen by the spill decision at an edge."""
        count = 0
        for store in self.stores:
            if store.accept_edge > edge - 1:
                continue
            if store.squash_edge is not None and store.squash_edge <= edge - 2:
                continue
            if store.drain_edge is not None and store.drain_edge + FREE_DELAY <= edge - 1:
                continue
            count += 1
        return count

    def _may_be_in_level_two(self, store, edge):
        """Whether migration may have spilled the store at or before the edge."""
        if store.data_edge is None or store.data_edge > edge - 1:
            return False
        last = edge
        if store.commit_edge is not None:
            last = min(last, store.commit_edge + 1)
        if store.squash_edge is not None:
            last = min(last, store.squash_edge + 1)
        if store.spill_edge is not None:
            return store.spill_edge <= last
        first = store.data_edge + 1
        if store.spill_checked is not None:
            first = max(first, store.spill_checked + 1)
        for spill_edge in range(first, last + 1):
            watermark = self._watermark_at(spill_edge)
            count = self.counts.get(spill_edge)
            if count is None:
                count = self._count_at(spill_edge)
            if watermark is None or count > watermark:
                store.spill_edge = spill_edge
                return True
            store.spill_checked = spill_edge
        return False

    def _counted_in_filter(self, store, edge):
        if not self._may_be_in_level_two(store, edge):
            return False
        if store.drain_edge is not None and store.drain_edge + FREE_DELAY <= edge - 1:
            return False
        if store.squash_edge is not None and store.squash_edge < edge:
            if edge > self._last_counted_edge(store.squash_edge, edge):
                return False
        return True

    def _size_walks(self):
        """Size each squash once its next edge has come, before drained stores are pruned."""
        for squash in self.squashes:
            if squash.walk is None and self.edge >= squash.edge + 1:
                self._size_walk(squash)

    def _size_walk(self, squash):
        """Count the level-two records that the walk of a squash and the drain can read.

        walk counts the squashed stores that may be in level two. others counts the other stores
        that may be in level two and were not drained before S-1: the drain can read them during
        the walk, or has read them already and frees them while the walk runs.
        """
        squash.walk = sum(1 for store in squash.removed if self._may_be_in_level_two(store, squash.edge + 1))
        squash.others = sum(
            1 for store in self.stores
            if store.accept_edge < squash.edge
            and (store.squash_edge is None or store.squash_edge > squash.edge)
            and (store.drain_edge is None or store.drain_edge >= squash.edge - 1)
            and self._may_be_in_level_two(store, squash.edge + 1))

    def _level_two_drains_between(self, first, last):
        return sum(1 for edge in self.level_two_drains if first <= edge <= last)

    def _last_counted_edge(self, squash_edge, load_edge):
        """Last load edge whose filter lookup can still count the stores of the squash at squash_edge.

        The walk reads a record in each cycle from S+1 on, except in a cycle that the drain takes
        for a read (only right after a walk read) and in a cycle that it skips because its free
        would land at the edge where a drained level-two way is freed (handshake edge + 4). It
        frees a way two edges after the read, so a walk whose reads end in cycle S+W frees its last
        way at S+W+2, and a load at S+W+1 can still find the counters nonzero.

        W is bounded twice. From the sizes of the squash: at most min(n, others) drain reads, and
        at most one skipped cycle for each of them and for the EARLY_FREES stores read or drained
        before the walk. From the drain handshakes seen since: the skipped cycles up to the load's
        lookup come from handshakes before it, and the drain reads up to then from handshakes plus
        the DRAIN_OUTSTANDING reads that the drain can hold. A squash during a walk adds its
        records behind those left, so each earlier squash still walking gives a bound as well.
        """
        last = squash_edge
        for squash in self.squashes:
            if squash.walk is None and squash.edge <= squash_edge:
                self._size_walk(squash)
        for start in self.squashes:
            if start.edge > squash_edge or start.edge + SQUASH_WINDOW < load_edge:
                continue
            records = sum(squash.walk for squash in self.squashes if start.edge <= squash.edge <= squash_edge)
            reads = min(records, start.others)
            sized = records + reads + min(start.others, reads + EARLY_FREES)
            skipped = self._level_two_drains_between(start.edge - 1, load_edge - 4)
            drain_reads = min(reads, self._level_two_drains_between(start.edge + 1, load_edge - 1) + DRAIN_OUTSTANDING)
            seen = records + min(skipped, start.others) + drain_reads
            last = max(last, start.edge + 1 + min(LONGEST_WALK, sized, seen))
        return last

    def _filter_may_hit(self, load):
        tables = [False, False]
        for store in self.stores:
            if not self._counted_in_filter(store, load.edge):
                continue
            for table in (0, 1):
                if filter_index(store.address, table) == filter_index(load.address, table):
                    tables[table] = True
        return all(tables)

    def _store_answers(self, store, load):
        answers = set()
        has_data = store.data_edge is not None and store.data_edge <= load.edge - 1
        if has_data and store.covers(load):
            answers.add(hit_token(store.data))
        else:
            answers.add(REPLAY)
        if self._may_be_in_level_two(store, load.edge):
            if store.covers(load):
                answers.add(hit_token(store.data, probe=True))
            answers.add(f"{PROBE}>{REPLAY}")
        return answers

    def _no_store_answers(self, load):
        answers = {MISS}
        if self._filter_may_hit(load):
            answers |= {f"{PROBE}>{MISS}", f"{PROBE}>{REPLAY}"}
        return answers

    def _answers(self, load):
        """Allowed answers of a load registered at this edge, by the stores it sees."""
        held = []
        drained = []
        for store in self.stores:
            if store.accept_edge > load.edge - 1:
                continue
            if store.squash_edge is not None and store.squash_edge <= load.edge - 1:
                continue
            if not (is_older(store.age, load.age) and store.overlaps(load)):
                continue
            if store.drain_edge is not None and store.drain_edge + FREE_DELAY + 1 < load.edge:
                continue
            if store.drain_edge is not None and store.drain_edge <= load.edge - 1:
                drained.append(store)
            else:
                held.append(store)
        if held:
            return self._store_answers(max(held, key=lambda store: store.sequence), load)
        answers = self._no_store_answers(load)
        if drained:
            answers |= self._store_answers(max(drained, key=lambda store: store.sequence), load)
        return answers


# Trace files

EVENT_ORDER = ["reset", "reg_reset", "ld0", "ld1", "st", "retire", "squash", "sd", "dc", "watermark", "end"]


def parse_trace(text):
    """Read '<edge> <event> key=value ...' lines; return options and events by edge."""
    options = {}
    events = []
    for number, raw in enumerate(text.splitlines(), start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        fields = {}
        for word in words[2:] if words[0] != "option" else words[1:]:
            if "=" not in word:
                raise ValueError(f"line {number}: expected key=value, got '{word}'")
            key, value = word.split("=", 1)
            fields[key] = value
        if words[0] == "option":
            options.update(fields)
            continue
        if len(words) < 2 or words[1] not in EVENT_ORDER:
            raise ValueError(f"line {number}: unknown event in '{line}'")
        events.append((int(words[0], 0), EVENT_ORDER.index(words[1]), number, words[1], fields))
    events.sort(key=lambda event: (event[0], event[1], event[2]))
    return options, events


def number(fields, key, line):
    if key not in fields:
        raise ValueError(f"line {line}: missing {key}=")
    return int(fields[key], 0)


def run_trace(text):
    """Run a trace through the model and return the problems found.

    Each line is '<edge> <event> key=value ...'. The events are reset (rst_n sampled low,
    count=N for N edges, so the clk domain is reset at the N edges after it), reg_reset, ld0
    and ld1 (addr, mask, age), st (addr, mask, age), sd (age, data), retire (age), squash
    (age), dc (addr, mask, data), watermark (value, or unknown) and end. The
    st, sd and dc events are handshakes. A load may carry expect=, the exact set of allowed
    answers joined by '|', and observed=, one answer to check. An answer is MISS, REPLAY,
    HIT:<data>, PROBE><level-two answer>, NONE (cut by rst_n) or ANY (the core squashes the
    load). The end event may give undrained= (ages), errors= and input_errors= (counts).
    """
    options, events = parse_trace(text)
    model = StoreQueueModel(l1_depth=int(options.get("depth", "24")))
    problems = []
    expectations = []
    end_fields = None
    low_edges = set()
    for edge, _, line, kind, fields in events:
        if kind == "reset":
            count = int(fields.get("count", "1"))
            low_edges.update(range(edge, edge + count))
    last_edge = max([edge for edge, *_ in events] + [edge + 1 for edge in low_edges]) if events else 0
    first_edge = min([edge for edge, *_ in events] + list(low_edges)) if events else 0
    by_edge = {}
    for event in events:
        by_edge.setdefault(event[0], []).append(event)

    for edge in range(first_edge, last_edge + 1):
        model.start_edge(edge, rst_low=edge in low_edges)
        for _, _, line, kind, fields in by_edge.get(edge, []):
            if kind in ("reset", "reg_reset"):
                continue
            if kind in ("ld0", "ld1"):
                load = model.load(int(kind[2]), number(fields, "addr", line), number(fields, "mask", line),
                                  number(fields, "age", line), observed=fields.get("observed"), line=line)
                if "expect" in fields:
                    expected = {normalize_token(token) for token in fields["expect"].split("|")}
                    expectations.append((load, expected))
            elif kind == "st":
                model.store(number(fields, "addr", line), number(fields, "mask", line), number(fields, "age", line))
            elif kind == "retire":
                model.retire(number(fields, "age", line))
            elif kind == "squash":
                model.squash(number(fields, "age", line))
            elif kind == "sd":
                model.store_data(number(fields, "age", line), number(fields, "data", line))
            elif kind == "dc":
                model.drain(number(fields, "addr", line), number(fields, "mask", line), number(fields, "data", line))
            elif kind == "watermark":
                value = fields.get("value", "unknown")
                model.set_watermark(None if value == "unknown" else int(value, 0))
            elif kind == "end":
                end_fields = (line, fields)
        model.end_edge()
    model.finish()

    for load, expected in expectations:
        if load.allowed_final != expected:
            problems.append(f"line {load.line}: model allows {{{', '.join(sorted(load.allowed_final))}}}, "
                            f"expected {{{', '.join(sorted(expected))}}}")
    expected_errors = 0
    expected_input_errors = 0
    if end_fields is not None:
        line, fields = end_fields
        expected_errors = int(fields.get("errors", "0"))
        expected_input_errors = int(fields.get("input_errors", "0"))
        if "undrained" in fields:
            want = [int(age, 0) for age in fields["undrained"].split(",") if age]
            got = [store.age for store in model.undrained()]
            if got != want:
                problems.append(f"line {line}: undrained ages {got}, expected {want}")
    if len(model.errors) != expected_errors:
        problems.append(f"{len(model.errors)} answer or drain errors, expected {expected_errors}")
        problems.extend("  " + error for error in model.errors)
    if len(model.input_errors) != expected_input_errors:
        problems.append(f"{len(model.input_errors)} input errors, expected {expected_input_errors}")
        problems.extend("  " + error for error in model.input_errors)
    return problems


def main(arguments):
    failed = 0
    for path in arguments:
        with open(path, encoding="utf-8") as trace:
            problems = run_trace(trace.read())
        print(f"{'FAIL' if problems else 'PASS'} {path}")
        for problem in problems:
            print("  " + problem)
        failed += bool(problems)
    print(f"{len(arguments) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    import sys
    sys.exit(main(sys.argv[1:]))
