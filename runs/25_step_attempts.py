#!/usr/bin/env python3
# Study of run 25 (steps with a list rebuild), run from the repository root as python3 runs/25_step_attempts.py
import argparse
import random
import sys
from collections import Counter
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import cases
import windowpane_ra as wp
from windowpane_ra import ROW, COLUMN

# STEP BUDGET
ROW_STEP = 363
COLUMN_STEP = 1089
STEP_LIMIT = 1100
MAXIMA_PASSES = 283
FIRST_PASS = 3072
SECOND_PASS = 3072
BUILD_EXTRA = 1 + 6 + 1           # last push, threshold reads, last tag result
PASS_RATE_WORK = FIRST_PASS + SECOND_PASS + BUILD_EXTRA
PORT_RATE_WORK = 1024 + 2 * 1024  # one read per word, then one read-modify-write per word
COLUMN_WORDS = 448
COLUMN_BIN_TOP = 17               # column bin for a count of 17 or more, always must-repair


# MAPS

def pair_rows(picker, span):
    first = picker.randrange(wp.ROWS - span)
    step = picker.choice([1, 1, 2, 3])
    return range(first, min(wp.ROWS, first + span * step), step)


def random_fails(picker, count, rows=(0, wp.ROWS - 1)):
    return [(picker.randint(*rows), picker.randrange(wp.CODEWORDS), picker.randrange(wp.BITS))
            for _ in range(count)]


def shorted_pairs(picker, pairs, span):
    fails = []
    for _ in range(pairs):
        codeword = picker.randrange(wp.CODEWORDS)
        bit = picker.randrange(wp.BITS - 1)
        fails += [(row, codeword, bit + offset) for row in pair_rows(picker, span) for offset in (0, 1)]
    return fails


def row_only_rows(picker, rows, codewords):
    fails = []
    for row in picker.sample(range(wp.ROWS), rows):
        for codeword in picker.sample(range(wp.CODEWORDS), codewords):
            first = picker.randrange(wp.BITS - 4)
            fails += [(row, codeword, first + offset) for offset in range(4)]
    return fails


def isolated_pairs(picker, count):
    fails = []
    for _ in range(count):
        row, codeword = picker.randrange(wp.ROWS), picker.randrange(wp.CODEWORDS)
        first, second = picker.sample(range(wp.BITS), 2)
        fails += [(row, codeword, first), (row, codeword, second)]
    return fails


def wide_rows(picker, rows, codewords):
    """Rows with a two-fail codeword in many codewords, each at its own bits, to fill the column list."""
    fails = []
    for row in picker.sample(range(wp.ROWS), rows):
        for codeword in picker.sample(range(wp.CODEWORDS), codewords):
            first, second = picker.sample(range(wp.BITS), 2)
            fails += [(row, codeword, first), (row, codeword, second)]
    return fails


def both_lists_over(picker):
    """Over 256 candidate rows (a shorted pair) and over 256 candidate columns (wide rows), with stragglers."""
    fails = shorted_pairs(picker, picker.randint(1, 2), picker.randint(260, 600))
    fails += wide_rows(picker, picker.randint(9, 16), picker.randint(10, 16))
    fails += isolated_pairs(picker, picker.randint(1, 30))
    fails += random_fails(picker, picker.randint(0, 100))
    return fails


def early_exhaust(picker):
    """Lists that can run empty after two column steps: every candidate row holds two codewords whose first
    fails share one column each, and the other fails cover every bit of those two codewords."""
    first, second = picker.sample(range(wp.CODEWORDS), 2)
    shared = [picker.randrange(wp.BITS), picker.randrange(wp.BITS)]
    spacing = picker.choice([1, 3])
    rows = [spacing * index for index in range(picker.randint(272, 320))]
    fails = []
    for index, row in enumerate(rows):
        for codeword, bit in zip((first, second), shared):
            other = (bit + 1 + index % (wp.BITS - 1)) % wp.BITS
            fails += [(row, codeword, bit), (row, codeword, other)]
    fails += isolated_pairs(picker, picker.randint(1, 12))
    return fails


def early_higher_count(picker):
    """One shared column lowers every listed row by one, below rows that the list of best lines leaves out."""
    codeword = picker.randrange(wp.CODEWORDS)
    shared = picker.randrange(wp.BITS)
    pairs = [(other, bit, bit + 1) for other in range(wp.CODEWORDS) if other != codeword
             for bit in range(0, wp.BITS, 2)]
    picker.shuffle(pairs)
    fails = []
    for row in range(picker.randint(260, 320)):
        other = (shared + 1 + row % (wp.BITS - 1)) % wp.BITS
        fails += [(row, codeword, shared), (row, codeword, other)]
        spread, first, second = pairs.pop()
        fails += [(row, spread, first), (row, spread, second)]
    for row in range(600, 600 + picker.randint(20, 120)):
        used = set()
        for _ in range(2):
            spread, first, second = next(pair for pair in pairs if pair[0] not in used)
            pairs.remove((spread, first, second))
            used.add(spread)
            fails += [(row, spread, first), (row, spread, second)]
    return fails


def band_fails(picker):
    width = picker.choice([64, 128, 256, 512])
    first = picker.randrange(wp.ROWS - width)
    return random_fails(picker, picker.randint(200, 1400), (first, first + width - 1))


FAMILIES = {
    "random": lambda picker: random_fails(picker, picker.choice([60, 150, 300, 450, 600])),
    "band": band_fails,
    "pairs": lambda picker: (shorted_pairs(picker, picker.randint(1, 6), picker.choice([40, 128, 260, 400]))
                             + random_fails(picker, picker.randint(0, 200))),
    "row_only": lambda picker: (row_only_rows(picker, picker.randint(1, 24), picker.randint(1, 16))
                                + shorted_pairs(picker, picker.randint(0, 4), picker.choice([64, 300]))
                                + random_fails(picker, picker.randint(0, 300))),
    "both_lists_over": both_lists_over,
    "early_exhaust": early_exhaust,
    "early_higher_count": early_higher_count,
    "mixed": lambda picker: (random_fails(picker, picker.randint(0, 300))
                             + shorted_pairs(picker, picker.randint(0, 3), picker.choice([100, 260, 400]))
                             + row_only_rows(picker, picker.randint(0, 8), picker.randint(1, 8))
                             + isolated_pairs(picker, picker.randint(0, 60))
                             + wide_rows(picker, picker.randint(0, 12), picker.randint(1, 16))),
}


def generated_regions(seed, count):
    names = sorted(FAMILIES)
    weights = {"random": 6, "band": 4, "pairs": 4, "row_only": 2, "both_lists_over": 3, "early_exhaust": 1,
               "early_higher_count": 1, "mixed": 5}
    picker = random.Random(seed)
    for index in range(count):
        family = picker.choices(names, [weights[name] for name in names])[0]
        region_seed = picker.getrandbits(32)
        fails = FAMILIES[family](random.Random(region_seed))
        random.Random(region_seed).shuffle(fails)
        yield f"{family}/{index}", family, fails


# TODAY'S RULES

def unlisted_candidates(analysis):
    listed = set(analysis.listed_lines())
    found = Counter()
    for line, count in analysis.counts.multi.items():
        if count >= 1 and line not in listed:
            found[line[0]] += 1
    return found[ROW], found[COLUMN]


class TodayRules(wp.Analysis):
    """The model's analysis as it is, noting why and where each rebuild happens."""

    def build_lists(self):
        if hasattr(self, "lists"):
            cause = "no candidate" if self.best(self.listed_lines()) is None else "kind used up"
            self.events.append((len(self.steps) + 1, cause, unlisted_candidates(self)))
        else:
            self.events = []
        super().build_lists()


# ATTEMPT 2: BEST LINES AND A HISTOGRAM OF THE UNLISTED LINES

def count_bin(kind, count):
    return min(count, COLUMN_BIN_TOP) if kind == COLUMN else count


class TrackedCounts(wp.LineCounts):
    """Line counts whose every change of an unlisted line moves it between histogram bins."""

    def add(self, line, multi, single):
        before = self.multi.get(line, 0)
        super().add(line, multi, single)
        self.analysis.move(line, before, self.multi.get(line, 0))

    def clear(self, line):
        assert line in self.analysis.listed, f"unlisted {wp.line_name(line)} spared"
        super().clear(line)


class BestLists(wp.Analysis):
    """Lists of the best lines by must-repair and multi-fail bin, and a rebuild only when an unlisted line
    could rank above the best listed candidate."""

    count_trigger = True

    def __init__(self, entries):
        super().__init__(entries)
        tracked = TrackedCounts()
        tracked.__dict__.update(self.counts.__dict__)
        tracked.analysis = self
        self.counts = tracked

    def selection_key(self, line):
        kind, address = line
        order = wp.row_list_key(address) if kind == ROW else address
        return not self.must_repair(line), -count_bin(kind, self.counts.multi[line]), order

    def build_lists(self):
        if hasattr(self, "lists"):
            self.events.append((len(self.steps) + 1, self.rebuild_cause(), unlisted_candidates(self)))
        else:
            self.events = []
            self.held_back = 0

        self.lists = {}
        self.complete = {}
        for kind in (ROW, COLUMN):
            candidates = sorted((line for line in self.counts.lines()
                                 if line[0] == kind and self.counts.multi.get(line, 0) >= 1), key=self.selection_key)
            self.lists[kind] = candidates[:wp.LIST_SIZE]
            self.complete[kind] = len(candidates) <= wp.LIST_SIZE
        self.listed = set(self.listed_lines())
        self.histogram = self.unlisted_histogram()
        self.unlisted_marks = len(self.counts.marks - self.listed)

        rows = [address for _, address in self.lists[ROW]]
        self.row_slots, self.row_boundaries = wp.row_list_layout(rows)
        self.row_tags = {row: slot % wp.ROW_LIST_BLOCK for slot, row in enumerate(self.row_slots)}
        self.row_start = wp.sweep_start_group(rows)

    def unlisted_histogram(self):
        histogram = {ROW: Counter(), COLUMN: Counter()}
        for line, count in self.counts.multi.items():
            if count >= 1 and line not in self.listed:
                histogram[line[0]][count_bin(line[0], count)] += 1
        return histogram

    def move(self, line, before, after):
        if line in self.listed or before == after:
            return
        kind = line[0]
        if before:
            self.histogram[kind][count_bin(kind, before)] -= 1
        if after:
            self.histogram[kind][count_bin(kind, after)] += 1

    def pick_key(self, line):
        return self.must_repair(line), count_bin(line[0], self.counts.multi[line])

    def rebuild_cause(self):
        line = self.best(self.listed_lines())
        if line is None:
            return "no candidate"
        bounds = [bound for bound in (self.unlisted_bound(ROW), self.unlisted_bound(COLUMN)) if bound]
        if max(bounds)[0] and not self.pick_key(line)[0]:
            return "unlisted line turned must-repair"
        return "unlisted line has a higher count"

    def unlisted_bound(self, kind):
        top = max((level for level, lines in self.histogram[kind].items() if lines > 0), default=0)
        if top == 0:
            return None
        other = COLUMN if kind == ROW else ROW
        must = top > self.spares_left(other) or (kind == ROW and self.unlisted_marks > 0)
        return must, top

    def run(self):
        rebuilt = wp.FIRST_BUILD_IS_REBUILD
        just_rebuilt = False
        while True:
            held = {kind: +self.histogram[kind] for kind in (ROW, COLUMN)}
            assert held == self.unlisted_histogram(), "histogram drifted from the counters"
            assert self.unlisted_marks == len(self.counts.marks - self.listed)

            line = self.best(self.listed_lines())
            key = None if line is None else self.pick_key(line)
            bounds = [bound for bound in (self.unlisted_bound(ROW), self.unlisted_bound(COLUMN)) if bound]
            if not bounds:
                outranked = False
            elif key is None:
                outranked = True
            elif self.count_trigger:
                outranked = max(bounds) > key
            else:
                outranked = max(bounds)[0] and not key[0]
            if outranked and just_rebuilt:
                self.held_back += 1
            elif outranked:
                self.build_lists()
                self.rebuilds += 1
                rebuilt = just_rebuilt = True
                continue

            if line is None:
                assert not bounds, "no candidate after a rebuild with unlisted lines left"
                self.verdict = wp.VERDICT_REPAIRABLE
                break

            # An unlisted must-repair line of the other kind would have ranked above a line that is not
            # must-repair, so a used-up kind can only meet a must-repair pick here.
            if self.spares_left(line[0]) == 0:
                assert self.must_repair(line) or just_rebuilt, "used-up kind with a line that is not must-repair"
                self.verdict = wp.VERDICT_UNREPAIRABLE
                break

            self.commit(line, rebuilt)
            rebuilt = just_rebuilt = False

        rows_used = wp.SPARE_ROWS - self.spares_left(ROW)
        columns_used = wp.SPARE_COLUMNS - self.spares_left(COLUMN)
        self.words.append((wp.verdict_word(self.verdict, rows_used, columns_used), wp.MASK_ALL))
        return self


class BestListsLazy(BestLists):
    """The same lists, rebuilt only for no candidate or for an unlisted line that may be must-repair."""

    count_trigger = False


# ATTEMPT 3: FREE COUNTER CYCLES AHEAD OF A REBUILD

def free_cycles(step):
    """Row and column counter-pair cycles that a step leaves free, from its update counts."""
    rows = sum(1 for line in step.changes if line[0] == ROW)
    columns = step.updates - rows
    if step.line[0] == ROW:
        return ROW_STEP - 2, max(0, ROW_STEP - 2 - 2 * columns - 265)
    return max(0, COLUMN_STEP - 2 * rows), max(0, COLUMN_STEP - 2 - 2 * columns - 28)


def rebuild_events(analysis):
    """Rebuilds inside a step, with the free cycles of the steps since the build before."""
    events = []
    since = 1
    for number, cause, (rows, columns) in analysis.events:
        if number > len(analysis.steps):
            continue
        steps = analysis.steps[since - 1:number - 1]
        free_row = sum(free_cycles(step)[0] for step in steps)
        free_column = sum(free_cycles(step)[1] for step in steps)
        picked = analysis.steps[number - 1].line[0]
        events.append({"step": number, "cause": cause, "unlisted": (rows, columns), "free_row": free_row,
                       "free_column": free_column, "picked": picked})
        since = number
    return events


def pass_wait(event, work):
    """Cycles that the step still waits for counter passes run ahead in the free cycles before it."""
    return max(0, work - event["free_row"], COLUMN_WORDS - event["free_column"])


def step_estimate(event, work):
    own = ROW_STEP if event["picked"] == ROW else COLUMN_STEP
    return pass_wait(event, work) + MAXIMA_PASSES + own


# ONE REGION

def outcome(analysis):
    verdict, rows, columns = wp.describe_verdict(analysis.words[-1][0])
    spares = set(analysis.spares)
    left = max((wp.residual(entry, spares) for entry in analysis.entries), default=0)
    assert (left <= 1) == (verdict == "repairable"), "verdict against the residuals"
    return {"verdict": verdict, "rows": rows, "columns": columns, "steps": len(analysis.steps),
            "events": rebuild_events(analysis),
            "before_verdict": sum(1 for number, _, _ in analysis.events if number > len(analysis.steps)),
            "off_best": sum(1 for step in analysis.steps if step.truncation_changed_pick),
            "held_back": getattr(analysis, "held_back", 0)}


def analyse(job):
    name, family, entries = job
    if entries is None:
        return name, family, None
    return name, family, {"today": outcome(TodayRules(entries).run()), "best": outcome(BestLists(entries).run()),
                          "lazy": outcome(BestListsLazy(entries).run())}


def case_jobs():
    for path in cases.case_paths():
        case = cases.load(path)
        chip = wp.Chip()
        number = 0
        for record in cases.case_records(case):
            closing = record >> 30 == wp.KIND_END and chip.region_open
            if closing:
                entries = None if chip.region.overflows else list(chip.table.entries())
                suffix = f"/{number}" if len(case["regions"]) > 1 else ""
                yield f"{case['name']}{suffix}", "case", entries
                number += 1
            chip.send(record)


def generated_jobs(seed, count):
    for name, family, fails in generated_regions(seed, count):
        chip = wp.Chip()
        chip.send(wp.START_RECORD)
        for row, codeword, bit in fails:
            chip.send(wp.fail_record(row, codeword, bit))
        yield name, family, None if chip.region.overflows else list(chip.table.entries())


# REPORT

def spread(values):
    values = sorted(values)
    if not values:
        return "none"
    return f"{values[0]:,} / {values[len(values) // 2]:,} / {values[-1]:,}"


def rule_report(title, results, rules):
    print(f"\n{title}")
    analysed = [(name, family, result[rules]) for name, family, result in results if result]
    events = [(name, family, event) for name, family, result in analysed for event in result["events"]]
    regions = Counter(family for name, family, result in analysed if result["events"])
    totals = Counter(family for name, family, result in analysed)
    print(f"  regions with a rebuild inside a step: {sum(regions.values())} of {len(analysed)}"
          f" ({', '.join(f'{family} {regions[family]} of {totals[family]}' for family in sorted(totals))})")
    print(f"  steps with a rebuild: {len(events)}; by cause: "
          + ", ".join(f"{cause} {count}" for cause, count in sorted(Counter(e['cause'] for _, _, e in events).items())))
    print(f"  step of the rebuild, least / median / most: {spread([e['step'] for _, _, e in events])}")
    print(f"  unlisted candidate rows, columns at the rebuild, most: "
          f"{max((e['unlisted'][0] for _, _, e in events), default=0)}, "
          f"{max((e['unlisted'][1] for _, _, e in events), default=0)}")
    print(f"  rebuilds before a verdict, with no step after them: {sum(r['before_verdict'] for _, _, r in analysed)}")
    print(f"  picks that are not the region's best line: {sum(r['off_best'] for _, _, r in analysed)}")
    if rules != "today":
        print(f"  rebuilds held back right after a rebuild: {sum(r['held_back'] for _, _, r in analysed)}")
    return events


def background_report(title, events):
    print(f"\n{title}")
    if not events:
        print("  no rebuild inside a step")
        return
    free = [event["free_row"] for _, _, event in events]
    print(f"  free row-counter cycles since the build before, least / median / most: {spread(free)}")
    for cause in sorted({event["cause"] for _, _, event in events}):
        least = min((item for item in events if item[2]["cause"] == cause), key=lambda item: item[2]["free_row"])
        print(f"    {cause}: least {least[2]['free_row']:,} ({least[0]} step {least[2]['step']})")
    for label, work in (("at today's pass rate", PASS_RATE_WORK), ("at one access a cycle", PORT_RATE_WORK)):
        covered = sum(1 for _, _, event in events if pass_wait(event, work) == 0)
        meets = sum(1 for _, _, event in events if step_estimate(event, work) <= STEP_LIMIT)
        worst = max(events, key=lambda item: step_estimate(item[2], work))
        print(f"  {label} ({work:,} cycles): passes hidden {covered} of {len(events)}, step within "
              f"{STEP_LIMIT:,} {meets}, longest step {step_estimate(worst[2], work):,} ({worst[0]} step "
              f"{worst[2]['step']}, {worst[2]['free_row']:,} free)")
    picked = Counter("row" if event["picked"] == ROW else "column" for _, _, event in events)
    print(f"  kind picked after the rebuild: {', '.join(f'{kind} {count}' for kind, count in sorted(picked.items()))}")


def verdict_report(results, rules, title):
    changes = Counter()
    for name, family, result in results:
        if not result:
            continue
        today, best = result["today"], result[rules]
        if today["verdict"] != best["verdict"]:
            changes[f"{today['verdict']} to {best['verdict']}"] += 1
        elif today["rows"] + today["columns"] != best["rows"] + best["columns"]:
            fewer = best["rows"] + best["columns"] < today["rows"] + today["columns"]
            changes[f"{today['verdict']} with {'fewer' if fewer else 'more'} spares"] += 1
    print(f"\nverdicts of {title} against today's rules: "
          + (", ".join(f"{change} {count}" for change, count in sorted(changes.items())) or "the same"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--regions", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=25)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with Pool(args.jobs) as pool:
        case_results = list(pool.imap(analyse, case_jobs()))
        generated = list(pool.imap(analyse, generated_jobs(args.seed, args.regions), chunksize=8))

    print(f"cases: {len(case_results)} regions, {sum(1 for *_, r in case_results if r is None)} table overflow")
    families = Counter(family for _, family, _ in generated)
    overflows = Counter(family for _, family, result in generated if result is None)
    print(f"generated (seed {args.seed}): {len(generated)} regions, {sum(overflows.values())} table overflow; "
          + ", ".join(f"{family} {families[family]} ({overflows[family]})" for family in sorted(families)))

    for name, _, result in case_results:
        for rules, label in (("today", "today"), ("best", "attempt 2")):
            for event in (result or {}).get(rules, {}).get("events", []):
                print(f"  {name}, {label}: step {event['step']}, {event['cause']}, unlisted rows and columns "
                      f"{event['unlisted']}, {event['free_row']:,} free row-counter cycles before it")

    for label, results in (("cases", case_results), ("generated", generated)):
        today = rule_report(f"today's rules, {label}", results, "today")
        best = rule_report(f"attempt 2, best lines and unlisted histogram, {label}", results, "best")
        rule_report(f"attempt 2 with a rebuild only for no candidate or must-repair, {label}", results, "lazy")
        background_report(f"attempt 3, counter passes ahead of today's rebuilds, {label}", today)
        background_report(f"attempt 3 on the rebuilds of attempt 2, {label}", best)
        verdict_report(results, "best", "attempt 2")
        verdict_report(results, "lazy", "attempt 2 with the lazy rebuild")


if __name__ == "__main__":
    main()
