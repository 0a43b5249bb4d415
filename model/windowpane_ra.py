from dataclasses import dataclass, field

# REGION
ROWS = 4096
CODEWORDS = 16
BITS = 136
SPARE_ROWS = 16
SPARE_COLUMNS = 16

# TABLE AND LISTS
SETS = 1024
WAYS = 4
COUNT_LIMIT = 7
ROW_ONLY_COUNT = 4
LIST_SIZE = 256
COLUMN_COUNT_LIMIT = 4095
REGISTER_LIMIT = 65535

# RECORD KINDS
KIND_FAIL = 0
KIND_START = 1
KIND_END = 2
KIND_BAD = 3

START_RECORD = KIND_START << 30
END_RECORD = KIND_END << 30

# RESULT WORDS
VERDICT_REPAIRABLE = 0
VERDICT_UNREPAIRABLE = 1
VERDICT_OVERFLOW = 2
VERDICT_NAMES = {VERDICT_REPAIRABLE: "repairable", VERDICT_UNREPAIRABLE: "unrepairable", VERDICT_OVERFLOW: "table overflow"}

MASK_ALL = 0xFFFF
MASK_STEP_END = 0xC800

# STEP TIME
WHOLE_STEP_LIMIT = 8191    # WHOLE_STEP saturates here
UPDATE_CYCLES = 2          # a counter pair makes one read-modify-write every two cycles

ROW = 0
COLUMN = 1


# SPECIFICATION ASSUMPTIONS
# Points that the specification leaves open. The model reads them from here and nowhere else.
RECORDS_COUNTS_DROPPED = True    # RECORDS counts every good fail record in an open region, repeats and overflows too
FIRST_BUILD_IS_REBUILD = False   # the list build after the count sweep does not set the rebuild flag of step 1
STICKY_AT_LIMIT = True           # a column count that reaches 4,095 by any route ignores later decrements


def fail_record(row, codeword, bit, ignored=0):
    return (KIND_FAIL << 30) | (row << 18) | (codeword << 14) | (bit << 6) | (ignored & 0x3F)


def decode_record(record):
    kind = (record >> 30) & 0x3
    row = (record >> 18) & 0xFFF
    codeword = (record >> 14) & 0xF
    bit = (record >> 6) & 0xFF
    return kind, row, codeword, bit


def set_index(row, codeword):
    return (row & 0x3FF) ^ ((codeword << 6) | ((row >> 10) << 4))


def column_address(codeword, bit):
    return (codeword << 8) | bit


# SWEEP AND ROW LIST ORDER

ROW_LIST_BLOCK = 31        # cache slots per tag block; tag 31 marks a row that is not listed
PASS_LAG = 44              # cycles from a set's read in the sweep until its row updates are in the row list


def sweep_position(row):
    """Position in a column step's sweep, before the start offset, of the set that holds the row's entry."""
    return (row & 0x3FF) ^ ((row >> 10) << 4)


def column_step_set(position, codeword, start):
    return ((position + start) % SETS) ^ (codeword << 6)


def row_step_sets(row):
    return [set_index(row, codeword) for codeword in range(CODEWORDS)]


def row_list_key(row):
    """Order of the row list: sweep group, then quarter, then the row within its counter word."""
    position = sweep_position(row)
    return ((position >> 2) << 4) | ((row >> 10) << 2) | (position & 0x3)


def sweep_start_group(rows):
    """Group (four sets) at which a column step's sweep starts, from the listed rows.

    Every listed row costs the row list up to two cycles in a column step (its read and its write-back),
    and each group of four sets gives four. Starting after the largest prefix surplus leaves no suffix of
    the sweep with more work than cycles.
    """
    demand = [0] * (SETS // 4)
    for row in rows:
        demand[sweep_position(row) >> 2] += 2
    surplus = 0
    best, start = 0, 0
    for group in range(SETS // 4):
        if surplus > best:
            best, start = surplus, group
        surplus += 4 - demand[group]
    return start


def slot_tag(slot):
    return slot // ROW_LIST_BLOCK, slot % ROW_LIST_BLOCK


def row_list_layout(rows):
    """Slots of the row list after the second build pass, and its valid block boundaries.

    A boundary is the order key of the row in slot 31, 62 and so on. Only the boundaries of slots that
    hold a row are valid, so a short list has fewer of them and never lets a row count an empty block.
    """
    slots = sorted(rows, key=row_list_key)
    boundaries = [row_list_key(slots[slot]) for slot in range(ROW_LIST_BLOCK, LIST_SIZE, ROW_LIST_BLOCK)
                  if slot < len(slots)]
    return slots, boundaries


def list_write_slot(row, tag, boundaries):
    """Slot that the counter-update unit writes for a row with the given tag."""
    key = row_list_key(row)
    block = sum(1 for boundary in boundaries if boundary <= key)
    return ROW_LIST_BLOCK * block + tag


def row_pass_start_slot(slots, start):
    """First slot of the row pass in a column step: the first row at or after group start, else slot 0."""
    for slot, row in enumerate(slots):
        if sweep_position(row) >> 2 >= start:
            return slot
    return 0


def listed_by_thresholds(candidates, last_must, last_other):
    """Rows that the second build pass takes as listed, from the first pass's last address of each kind.

    candidates maps every row with a multi-fail count of 1 or more to its must-repair flag. None stands
    for a kind with no listed row.
    """
    listed = []
    for row, must in sorted(candidates.items()):
        last = last_must if must else last_other
        if last is not None and row <= last:
            listed.append(row)
    return listed


def line_name(line):
    kind, address = line
    if kind == ROW:
        return f"row {address}"
    return f"column ({address >> 8},{address & 0xFF})"


def spare_word(line):
    kind, address = line
    return (kind << 14) | address


def step_end_word(rebuilt):
    return 0x8000 | (int(rebuilt) << 11)


def verdict_word(verdict, rows_used, columns_used):
    return 0xC000 | (verdict << 12) | (rows_used << 5) | columns_used


# CODEWORD TABLE

@dataclass
class Entry:
    row: int
    codeword: int
    count: int = 1
    positions: list = field(default_factory=list)   # p0, p1, p2 in arrival order

    def stored_columns(self):
        return [(COLUMN, column_address(self.codeword, bit)) for bit in self.positions[:2]]

    def word(self):
        p0, p1, p2 = (self.positions + [0, 0, 0])[:3]
        tag = (self.row << 4) | self.codeword
        return (1 << 63) | (tag << 47) | (self.count << 44) | (p0 << 36) | (p1 << 28) | (p2 << 20)


class CodewordTable:
    def __init__(self):
        self.sets = [[None] * WAYS for _ in range(SETS)]

    def update(self, row, codeword, bit):
        """Returns "new", "hit", "repeat" or "overflow"."""
        ways = self.sets[set_index(row, codeword)]
        for entry in ways:
            if entry is not None and entry.row == row and entry.codeword == codeword:
                if bit in entry.positions[:min(entry.count, 3)]:
                    return "repeat"
                if entry.count < 3:
                    entry.positions.append(bit)
                entry.count = min(entry.count + 1, COUNT_LIMIT)
                return "hit"

        for way in range(WAYS):
            if ways[way] is None:
                ways[way] = Entry(row, codeword, 1, [bit])
                return "new"
        return "overflow"

    def entries(self):
        for ways in self.sets:
            for entry in ways:
                if entry is not None:
                    yield entry


# ECC RULE

def residual(entry, spares):
    if (ROW, entry.row) in spares:
        return 0
    if entry.count >= ROW_ONLY_COUNT:
        return entry.count
    return entry.count - sum(1 for column in entry.stored_columns() if column in spares)


def contribution(entry, spares):
    """Line count changes of one entry: {line: (multi, single)} and the row-only mark."""
    left = residual(entry, spares)
    row = (ROW, entry.row)
    if left == 0:
        return {}, False
    if entry.count >= ROW_ONLY_COUNT:
        return {row: (1, 0)}, True

    adds = (1, 0) if left >= 2 else (0, 1)
    lines = {row: adds}
    for column in entry.stored_columns():
        if column not in spares:
            lines[column] = adds
    return lines, False


# LINE COUNTS

class LineCounts:
    def __init__(self):
        self.multi = {}
        self.single = {}
        self.marks = set()
        self.stuck = set()      # (counter, line) of column counts held at the limit

    def add(self, line, multi, single):
        for name, counts, delta in (("multi", self.multi, multi), ("single", self.single, single)):
            if delta == 0:
                continue
            value = counts.get(line, 0) + delta
            if line[0] == COLUMN:
                if delta < 0 and (name, line) in self.stuck:
                    continue
                if value > COLUMN_COUNT_LIMIT or (value == COLUMN_COUNT_LIMIT and STICKY_AT_LIMIT):
                    self.stuck.add((name, line))
                value = min(value, COLUMN_COUNT_LIMIT)
            else:
                assert value <= CODEWORDS, f"{line_name(line)} count {value}"
            assert value >= 0, f"{line_name(line)} count below zero"
            counts[line] = value

    def clear(self, line):
        self.multi.pop(line, None)
        self.single.pop(line, None)
        self.marks.discard(line)
        self.stuck.discard(("multi", line))
        self.stuck.discard(("single", line))

    def lines(self):
        return set(self.multi) | set(self.single)


def count_from_scratch(entries, spares, stuck=()):
    """Line counts of the table under the given spares, built directly from the ECC rule."""
    counts = LineCounts()
    for entry in entries:
        lines, mark = contribution(entry, spares)
        for line, (multi, single) in lines.items():
            counts.multi[line] = counts.multi.get(line, 0) + multi
            counts.single[line] = counts.single.get(line, 0) + single
        if mark:
            counts.marks.add((ROW, entry.row))

    # sticky column counts
    for name, table in (("multi", counts.multi), ("single", counts.single)):
        for line in list(table):
            if line[0] == COLUMN and table[line] > COLUMN_COUNT_LIMIT:
                table[line] = COLUMN_COUNT_LIMIT
        for counter, line in stuck:
            if counter == name:
                table[line] = COLUMN_COUNT_LIMIT
    return counts


# ANALYSIS

@dataclass
class Step:
    number: int
    line: tuple
    must_repair: bool
    multi: int
    single: int
    rebuilt: bool
    list_best: tuple          # best candidate of both lists, by brute force
    region_best: tuple        # best line of the region, lists aside
    row_list: int             # entries in the lists when the pick was made
    column_list: int
    lists_complete: bool
    ranking: list = field(default_factory=list)   # listed candidates, best first
    updates: int = 0          # counter updates queued by the recount
    row_updates: int = 0      # read-modify-writes of the row pair
    column_updates: int = 0   # read-modify-writes of the column pair
    changes: dict = field(default_factory=dict)   # counter updates per line in the recount

    @property
    def truncation_changed_pick(self):
        return self.region_best != self.line

    @property
    def least_cycles(self):
        """Cycles that the busier counter pair needs for the recount, a floor for the whole step."""
        return UPDATE_CYCLES * max(self.row_updates, self.column_updates)


class Analysis:
    def __init__(self, entries):
        self.entries = list(entries)
        self.spares = []
        self.counts = LineCounts()
        self.steps = []
        self.rebuilds = 0
        self.verdict_rebuilds = 0   # rebuilds after the last step-end word, which the verdict word ends
        self.verdict = None
        self.words = []

        for entry in self.entries:
            lines, mark = contribution(entry, set())
            for line, (multi, single) in lines.items():
                self.counts.add(line, multi, single)
            if mark:
                self.counts.marks.add((ROW, entry.row))
        self.build_lists()

    # spares

    def spares_left(self, kind):
        limit = SPARE_ROWS if kind == ROW else SPARE_COLUMNS
        return limit - sum(1 for spare in self.spares if spare[0] == kind)

    def must_repair(self, line, counts=None):
        counts = counts or self.counts
        multi = counts.multi.get(line, 0)
        if line[0] == ROW:
            return line in counts.marks or multi > self.spares_left(COLUMN)
        return multi > self.spares_left(ROW)

    # ranking

    def rank_key(self, line, counts=None):
        counts = counts or self.counts
        kind, address = line
        return (self.must_repair(line, counts), counts.multi.get(line, 0), counts.single.get(line, 0),
                kind == ROW, -address)

    def best(self, lines, counts=None):
        counts = counts or self.counts
        candidates = [line for line in lines if counts.multi.get(line, 0) >= 1]
        if not candidates:
            return None
        return max(candidates, key=lambda line: self.rank_key(line, counts))

    # lists

    def build_lists(self):
        self.lists = {}
        self.complete = {}
        for kind in (ROW, COLUMN):
            listed = sorted(line for line in self.counts.lines()
                            if line[0] == kind and self.counts.multi.get(line, 0) >= 1)
            urgent = [line for line in listed if self.must_repair(line)][:LIST_SIZE]
            others = [line for line in listed if not self.must_repair(line)][:LIST_SIZE - len(urgent)]
            self.lists[kind] = urgent + others
            self.complete[kind] = len(urgent) + len(others) == len(listed)
        self.second_pass()

    def second_pass(self):
        """Row list order, tags and boundaries, with the check that the thresholds find the listed rows."""
        rows = [address for _, address in self.lists[ROW]]
        must = {address: self.must_repair((ROW, address)) for _, address in self.lists[ROW]}
        last_must = max((row for row in rows if must[row]), default=None)
        last_other = max((row for row in rows if not must[row]), default=None)
        candidates = {address: self.must_repair((ROW, address)) for kind, address in self.counts.lines()
                      if kind == ROW and self.counts.multi.get((ROW, address), 0) >= 1}
        assert listed_by_thresholds(candidates, last_must, last_other) == sorted(rows), "second pass thresholds"

        self.row_slots, self.row_boundaries = row_list_layout(rows)
        self.row_tags = {row: slot % ROW_LIST_BLOCK for slot, row in enumerate(self.row_slots)}
        self.row_start = sweep_start_group(rows)

    def check_list_write(self, row):
        """A counter write of a listed row must reach the list slot that holds the row."""
        tag = self.row_tags.get(row, ROW_LIST_BLOCK)
        if tag == ROW_LIST_BLOCK:
            return
        slot = list_write_slot(row, tag, self.row_boundaries)
        assert slot < len(self.row_slots) and self.row_slots[slot] == row, \
            f"list write of row {row} goes to slot {slot}"

    def listed_lines(self):
        return self.lists[ROW] + self.lists[COLUMN]

    # steps

    def run(self):
        rebuilt = FIRST_BUILD_IS_REBUILD
        just_rebuilt = False
        rebuilds_at_step = 0
        while True:
            line = self.best(self.listed_lines())

            if line is None:
                if all(self.complete.values()):
                    self.verdict = VERDICT_REPAIRABLE
                    break
                self.build_lists()
                self.rebuilds += 1
                rebuilt = just_rebuilt = True
                continue

            # Every multi-fail entry of a line that is not spared also counts on a line of the other kind,
            # which is must-repair once this kind is used up. With complete lists that line is listed and
            # ranks first, so only an incomplete list can bring a rebuild here.
            if self.spares_left(line[0]) == 0:
                assert self.must_repair(line) or not all(self.complete.values()), "rebuild of complete lists"
                if self.must_repair(line) or just_rebuilt:
                    self.verdict = VERDICT_UNREPAIRABLE
                    break
                self.build_lists()
                self.rebuilds += 1
                rebuilt = just_rebuilt = True
                continue

            # The first pick has every spare left and a candidate in any incomplete list, so a first step
            # never has a rebuild, and its whole step is the cycle field of its step-end word.
            assert self.steps or not rebuilt, "rebuild before the first step"
            self.commit(line, rebuilt)
            rebuilt = just_rebuilt = False
            rebuilds_at_step = self.rebuilds

        self.verdict_rebuilds = self.rebuilds - rebuilds_at_step
        rows_used = SPARE_ROWS - self.spares_left(ROW)
        columns_used = SPARE_COLUMNS - self.spares_left(COLUMN)
        self.words.append((verdict_word(self.verdict, rows_used, columns_used), MASK_ALL))
        return self

    def commit(self, line, rebuilt):
        truth = count_from_scratch(self.entries, set(self.spares), self.counts.stuck)
        self.check_counts(truth)
        list_best = self.best(self.listed_lines(), truth)
        region_best = self.best(truth.lines(), truth)
        assert list_best == line, f"pick {line_name(line)} is not the best listed line {line_name(list_best)}"

        step = Step(len(self.steps) + 1, line, self.must_repair(line), self.counts.multi.get(line, 0),
                    self.counts.single.get(line, 0), rebuilt, list_best, region_best,
                    len(self.lists[ROW]), len(self.lists[COLUMN]), all(self.complete.values()))
        step.ranking = sorted((listed for listed in self.listed_lines() if self.counts.multi.get(listed, 0) >= 1),
                              key=self.rank_key, reverse=True)
        self.steps.append(step)

        old_spares = set(self.spares)
        self.spares.append(line)
        new_spares = set(self.spares)
        self.counts.clear(line)
        if line[0] == ROW:
            self.check_list_write(line[1])
        self.words.append((spare_word(line), MASK_ALL))

        for entry in self.entries:
            old_lines, _ = contribution(entry, old_spares)
            new_lines, _ = contribution(entry, new_spares)
            for changed in set(old_lines) | set(new_lines):
                if changed in new_spares:
                    continue
                old_multi, old_single = old_lines.get(changed, (0, 0))
                new_multi, new_single = new_lines.get(changed, (0, 0))
                if (old_multi, old_single) != (new_multi, new_single):
                    self.counts.add(changed, new_multi - old_multi, new_single - old_single)
                    step.updates += 1
                    if changed[0] == ROW:
                        step.row_updates += 1
                    else:
                        step.column_updates += 1
                    step.changes[changed] = step.changes.get(changed, 0) + 1
                    if changed[0] == ROW:
                        self.check_list_write(changed[1])

        self.words.append((step_end_word(rebuilt), MASK_STEP_END))

    def check_counts(self, truth):
        for line in self.counts.lines() | truth.lines():
            for held, true in ((self.counts.multi, truth.multi), (self.counts.single, truth.single)):
                assert held.get(line, 0) == true.get(line, 0), \
                    f"{line_name(line)}: counter {held.get(line, 0)}, table {true.get(line, 0)}"
        assert self.counts.marks == truth.marks


# CHIP

@dataclass
class Region:
    records: int = 0
    bad_records: int = 0
    overflows: int = 0
    repeats: int = 0
    steps: int = 0
    analysis: Analysis = None
    verdict_word: int = None

    @property
    def verdict_ends_rebuild(self):
        return self.analysis is not None and self.analysis.verdict_rebuilds > 0

    @property
    def whole_step_floor(self):
        """Least value of WHOLE_STEP after the region, from the recount updates alone."""
        steps = self.analysis.steps if self.analysis else []
        return min(WHOLE_STEP_LIMIT, max((step.least_cycles for step in steps), default=0))


class Chip:
    def __init__(self):
        self.region_open = False
        self.table = CodewordTable()
        self.region = Region()
        self.regions = []
        self.words = []

    @staticmethod
    def bump(value):
        return min(value + 1, REGISTER_LIMIT)

    def send(self, record):
        kind, row, codeword, bit = decode_record(record)
        region = self.region

        bad = (kind == KIND_BAD
               or (kind == KIND_FAIL and (bit >= BITS or not self.region_open))
               or (kind == KIND_END and not self.region_open)
               or (kind == KIND_START and self.region_open))
        if bad:
            region.bad_records = self.bump(region.bad_records)
            return

        if kind == KIND_START:
            self.region_open = True
            self.region = Region()
            self.regions.append(self.region)
            return

        if kind == KIND_END:
            self.region_open = False
            self.close_region()
            return

        outcome = self.table.update(row, codeword, bit)
        if outcome == "repeat":
            region.repeats = self.bump(region.repeats)
        if outcome == "overflow":
            region.overflows = self.bump(region.overflows)
        if outcome in ("new", "hit") or RECORDS_COUNTS_DROPPED:
            region.records = self.bump(region.records)

    def close_region(self):
        region = self.region
        if region.overflows:
            words = [(verdict_word(VERDICT_OVERFLOW, 0, 0), MASK_ALL)]
        else:
            region.analysis = Analysis(self.table.entries()).run()
            region.steps = len(region.analysis.steps)
            words = region.analysis.words
        region.verdict_word = words[-1][0]
        self.words.extend(words)

        # clear pass
        self.table = CodewordTable()

    def registers(self):
        region = self.region
        return [region.records, region.bad_records, region.overflows, region.repeats, region.steps,
                region.whole_step_floor]

    def rebuild_verdicts(self):
        """Bit n is set when the verdict word of region n ends a rebuild that no committed spare followed."""
        assert len(self.regions) <= 16, "rebuild flags hold 16 regions"
        return sum(1 << number for number, region in enumerate(self.regions) if region.verdict_ends_rebuild)


def run_records(records):
    chip = Chip()
    for record in records:
        chip.send(record)
    return chip


def describe_verdict(word):
    verdict = (word >> 12) & 0x3
    return VERDICT_NAMES[verdict], (word >> 5) & 0x1F, word & 0x1F
