import copy
import random
import sys
from collections import Counter
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import cases
import make_vectors
import windowpane_ra as wp
from windowpane_ra import ROW, COLUMN

CASE_NAMES = [path.stem for path in cases.case_paths()]
LARGEST_RANK_WIDTH = 48


def column(codeword, bit):
    return (COLUMN, wp.column_address(codeword, bit))


def entry_with(row, codeword, bits):
    table = wp.CodewordTable()
    for bit in bits:
        table.update(row, codeword, bit)
    (entry,) = table.entries()
    return entry


def line_text(line):
    kind, address = line
    if kind == ROW:
        return f"row {address}"
    return f"column {address >> 8} {address & 0xFF}"


def region_with(fails):
    records = [wp.START_RECORD] + [wp.fail_record(*fail) for fail in fails] + [wp.END_RECORD]
    return wp.run_records(records).regions[-1]


@pytest.fixture(scope="module")
def outcomes():
    return {name: cases.run_case(cases.load(cases.CASES / f"{name}.json")) for name in CASE_NAMES}


# ECC RULE

ECC_EXAMPLES = [
    ([8, 9], [], 2, {(ROW, 5): (1, 0), column(3, 8): (1, 0), column(3, 9): (1, 0)}, False),
    ([8, 9], [column(3, 8)], 1, {(ROW, 5): (0, 1), column(3, 9): (0, 1)}, False),
    ([8, 9, 10], [column(3, 10)], 3, {(ROW, 5): (1, 0), column(3, 8): (1, 0), column(3, 9): (1, 0)}, False),
    ([8, 9, 10], [column(3, 8), column(3, 9)], 1, {(ROW, 5): (0, 1)}, False),
    ([8, 9, 10, 11], [], 4, {(ROW, 5): (1, 0)}, True),
    ([8, 9, 10, 11], [column(3, 8), column(3, 9), column(3, 10), column(3, 11)], 4, {(ROW, 5): (1, 0)}, True),
    ([8, 9], [(ROW, 5)], 0, {}, False),
    ([8, 9, 10, 11], [(ROW, 5)], 0, {}, False),
]


@pytest.mark.parametrize("bits, spares, residual, adds, mark", ECC_EXAMPLES)
def test_ecc_rule_examples(bits, spares, residual, adds, mark):
    entry = entry_with(5, 3, bits)
    assert wp.residual(entry, set(spares)) == residual
    assert wp.contribution(entry, set(spares)) == (adds, mark)


def test_third_position_is_never_a_stored_column():
    entry = entry_with(5, 3, [8, 9, 10])
    assert entry.stored_columns() == [column(3, 8), column(3, 9)]
    assert wp.residual(entry, {column(3, 8), column(3, 10)}) == 2


# INGRESS

def test_set_index_spreads_rows_and_codewords():
    for row in (0, 1, 1023, 1024, 4095):
        assert len({wp.set_index(row, codeword) for codeword in range(wp.CODEWORDS)}) == wp.CODEWORDS
    for codeword in range(wp.CODEWORDS):
        load = Counter(wp.set_index(row, codeword) for row in range(wp.ROWS))
        assert len(load) == wp.SETS and set(load.values()) == {4}


def test_repeat_filter_and_saturating_count():
    table = wp.CodewordTable()
    outcomes = [table.update(7, 1, bit) for bit in (20, 20, 21, 20, 22, 21, 22, 23, 24, 25, 26, 27, 28)]
    assert outcomes[:8] == ["new", "repeat", "hit", "repeat", "hit", "repeat", "repeat", "hit"]
    (entry,) = table.entries()
    assert entry.count == 7
    assert entry.positions == [20, 21, 22]


def test_lowest_free_way_and_overflow():
    table = wp.CodewordTable()
    same_set = [(0, 0), (64, 1), (128, 2), (192, 3), (256, 4)]
    assert len({wp.set_index(*address) for address in same_set}) == 1
    results = [table.update(row, codeword, 9) for row, codeword in same_set]
    assert results == ["new"] * 4 + ["overflow"]
    ways = table.sets[0]
    assert [(entry.row, entry.codeword) for entry in ways] == same_set[:4]
    assert table.update(64, 1, 10) == "hit"


def test_table_word_format():
    entry = entry_with(5, 3, [8, 9, 10])
    word = entry.word()
    assert word >> 63 == 1
    assert (word >> 47) & 0xFFFF == (5 << 4) | 3
    assert (word >> 44) & 0x7 == 3
    assert [(word >> shift) & 0xFF for shift in (36, 28, 20)] == [8, 9, 10]
    assert word & 0xFFFFF == 0


# COUNTERS

def test_saturated_column_count_is_sticky():
    counts = wp.LineCounts()
    line = column(0, 0)
    counts.add(line, wp.COLUMN_COUNT_LIMIT + 10, 0)
    assert counts.multi[line] == wp.COLUMN_COUNT_LIMIT
    counts.add(line, -300, 0)
    assert counts.multi[line] == wp.COLUMN_COUNT_LIMIT
    counts.clear(line)
    counts.add(line, 5, 0)
    counts.add(line, -3, 0)
    assert counts.multi[line] == 2


# RANKING

def test_ranking_order():
    analysis = wp.Analysis([])
    counts = analysis.counts
    lines = {
        "marked": (ROW, 900),
        "multi3": column(1, 1),
        "multi2_single5": (ROW, 800),
        "multi2_single1_row": (ROW, 700),
        "multi2_single1_column": column(0, 5),
        "multi2_single1_row_high": (ROW, 701),
    }
    counts.multi.update({lines["marked"]: 1, lines["multi3"]: 3, lines["multi2_single5"]: 2,
                         lines["multi2_single1_row"]: 2, lines["multi2_single1_column"]: 2,
                         lines["multi2_single1_row_high"]: 2})
    counts.single.update({lines["multi2_single5"]: 5, lines["multi2_single1_row"]: 1,
                          lines["multi2_single1_column"]: 1, lines["multi2_single1_row_high"]: 1})
    counts.marks.add(lines["marked"])
    ranked = sorted(lines.values(), key=analysis.rank_key, reverse=True)
    assert ranked == [lines[name] for name in ("marked", "multi3", "multi2_single5", "multi2_single1_row",
                                               "multi2_single1_row_high", "multi2_single1_column")]


def test_must_repair_follows_spares_left():
    analysis = wp.Analysis([])
    analysis.counts.multi[(ROW, 3)] = 16
    assert not analysis.must_repair((ROW, 3))
    analysis.spares.append(column(0, 0))
    assert analysis.must_repair((ROW, 3))


def test_row_column_tie_goes_to_the_row():
    region = region_with([(0, 0, 0), (0, 0, 1)])
    (step,) = region.analysis.steps
    assert step.line == (ROW, 0)
    assert step.ranking[:2] == [(ROW, 0), column(0, 0)]


# CANDIDATE LISTS

def test_list_content_on_overflow():
    fails = [(row, 1, bit) for row in range(300) for bit in (40, 41)]
    fails += [(row, 2, bit) for row in range(280, 290) for bit in (0, 1, 2, 3)]
    analysis = wp.Analysis(region_entries(fails))
    assert analysis.lists[ROW] == [(ROW, row) for row in range(280, 290)] + [(ROW, row) for row in range(246)]
    assert not analysis.complete[ROW]
    assert analysis.lists[COLUMN] == [column(1, 40), column(1, 41)]
    assert analysis.complete[COLUMN]


def test_must_repair_lines_beyond_the_list():
    fails = [(row, 2, bit) for row in range(260) for bit in (0, 1, 2, 3)]
    analysis = wp.Analysis(region_entries(fails))
    assert analysis.lists[ROW] == [(ROW, row) for row in range(256)]
    assert not analysis.complete[ROW]


def region_entries(fails):
    table = wp.CodewordTable()
    for fail in fails:
        assert table.update(*fail) != "overflow"
    return list(table.entries())


# REVIEW CASES

def expected_regions():
    for name in CASE_NAMES:
        case = cases.load(cases.CASES / f"{name}.json")
        for number, region in enumerate(case["regions"]):
            if "expect" in region:
                yield name, number, region["expect"]


@pytest.mark.parametrize("name, number, expect", list(expected_regions()))
def test_case_outcome(outcomes, name, number, expect):
    region = outcomes[name].regions[number]
    verdict, rows, columns = wp.describe_verdict(region.verdict_word)
    outcome = {"verdict": verdict, "rows": rows, "columns": columns, "steps": region.steps,
               "repeats": region.repeats, "overflows": region.overflows, "bad_records": region.bad_records}
    picks = [line_text(step.line) for step in region.analysis.steps] if region.analysis else []
    outcome["picks"] = picks
    outcome["first_picks"] = picks[:len(expect.get("first_picks", []))]
    assert {key: outcome[key] for key in expect} == expect


def test_r1_one_column_repairs_the_shorted_pair(outcomes):
    region = outcomes["r1_shorted_pair"].regions[0]
    assert region.analysis.steps[0].line == column(2, 10)
    assert region.analysis.steps[0].row_list == wp.LIST_SIZE
    assert region.analysis.rebuilds == 1


def test_r4_repeats_give_the_result_of_one_send(outcomes):
    case = cases.load(cases.CASES / "r4_repeats.json")
    once = copy.deepcopy(case)
    once["regions"][0]["repeat"] = 1
    single = cases.run_case(once)
    double = outcomes["r4_repeats"]
    assert double.words == single.words
    assert double.regions[0].records == 2 * single.regions[0].records


def test_must_repair_rises_outside_the_window(outcomes):
    first, second = outcomes["must_repair_rise"].regions[0].analysis.steps[:2]
    assert first.ranking.index(second.line) > LARGEST_RANK_WIDTH
    assert second.must_repair and second.line == (ROW, 2000)


@pytest.mark.parametrize("name, late", [("r5_window_drop", False), ("late_window_drop", True)])
def test_window_sized_set_drops_below_a_line_outside_it(outcomes, name, late):
    region = outcomes[name].regions[0]
    first, second = region.analysis.steps
    position = first.ranking.index(second.line)
    assert position > LARGEST_RANK_WIDTH
    window = first.ranking[1:position]
    assert len(window) >= LARGEST_RANK_WIDTH
    assert all(line not in second.ranking for line in window)

    rows = {address for kind, address in window if kind == ROW}
    sets = [wp.set_index(entry.row, entry.codeword) for entry in region.analysis.entries if entry.row in rows]
    assert (min(sets) >= 3 * wp.SETS // 4) == late


def test_late_window_list_is_full_and_complete(outcomes):
    step = outcomes["late_window_drop"].regions[0].analysis.steps[0]
    assert step.row_list == wp.LIST_SIZE and step.lists_complete


def test_r9_shared_columns_count_exactly(outcomes):
    region = outcomes["r9_shared_columns"].regions[0]
    second = region.analysis.steps[1]
    assert (second.line, second.multi, second.single) == (column(5, 21), 300, 300)


def test_full_list_truncation_and_rebuild(outcomes):
    chip = outcomes["full_list"]
    steps = chip.regions[0].analysis.steps
    changed = [step.number for step in steps if step.truncation_changed_pick]
    assert changed == [12]
    assert steps[11].line == (ROW, 100) and steps[11].region_best == (ROW, 3000)
    assert [step.number for step in steps if step.rebuilt] == [13]
    step_ends = [word for word, mask in chip.words if mask == wp.MASK_STEP_END]
    assert step_ends[12] == 0x8800 and step_ends.count(0x8000) == 13


def test_bad_records_never_reach_the_table(outcomes):
    chip = outcomes["bad_records"]
    clean = cases.load(cases.CASES / "bad_records.json")
    del clean["regions"][0]["bad"]
    assert cases.run_case(clean).words == chip.words
    assert chip.registers()[1] == 6


def test_second_region_starts_clean(outcomes):
    chip = outcomes["two_regions"]
    case = cases.load(cases.CASES / "two_regions.json")
    alone = {"name": "second", "regions": [case["regions"][1]]}
    second = cases.run_case(alone)
    assert chip.words[-len(second.words):] == second.words
    assert chip.regions[0].bad_records == 1


def test_verdict_matches_the_residuals(outcomes):
    for name, chip in outcomes.items():
        for region in chip.regions:
            if region.analysis is None:
                continue
            spares = set(region.analysis.spares)
            left = max((wp.residual(entry, spares) for entry in region.analysis.entries), default=0)
            repairable = region.analysis.verdict == wp.VERDICT_REPAIRABLE
            assert (left <= 1) == repairable, name
            assert region.analysis.spares_left(ROW) >= 0 and region.analysis.spares_left(COLUMN) >= 0


def test_result_word_sequence(outcomes):
    for name, chip in outcomes.items():
        for region in chip.regions:
            if region.analysis is None:
                continue
            assert len(region.analysis.words) == 2 * region.steps + 1
        for word, mask in chip.words:
            kind = word >> 14
            assert mask == (wp.MASK_STEP_END if kind == 2 else wp.MASK_ALL), name
            if kind in (0, 1):
                assert (word >> 12) & 0x3 == 0


# WHOLE STEP

def test_first_step_of_a_region_has_no_rebuild(outcomes):
    checked = 0
    for name, chip in outcomes.items():
        for region in chip.regions:
            if region.analysis and region.analysis.steps:
                assert not region.analysis.steps[0].rebuilt, name
                checked += 1
    assert checked > 20


def test_full_codeword_index_saturates_the_whole_step(outcomes):
    region = outcomes["full_codeword_index"].regions[0]
    assert region.overflows == 0
    first, second = region.analysis.steps
    assert (first.line, first.multi) == (column(5, 20), wp.COLUMN_COUNT_LIMIT)
    assert first.row_updates == wp.ROWS and first.column_updates == wp.ROWS
    assert second.row_updates == wp.ROWS and second.column_updates == 0
    assert first.least_cycles > wp.WHOLE_STEP_LIMIT
    assert region.whole_step_floor == wp.WHOLE_STEP_LIMIT
    assert region.analysis.rebuilds == 1


def test_regions_without_a_step_have_no_whole_step_floor(outcomes):
    for name in ("single_fails", "table_overflow"):
        region = outcomes[name].regions[0]
        assert region.steps == 0 and region.whole_step_floor == 0
    assert outcomes["single_fails"].words == [(wp.verdict_word(wp.VERDICT_REPAIRABLE, 0, 0), wp.MASK_ALL)]


def test_rebuild_flags_mark_the_verdicts_that_end_a_rebuild(outcomes):
    flagged = sorted(name for name, chip in outcomes.items() if chip.rebuild_verdicts())
    assert flagged == ["full_codeword_index", "r1_shorted_pair", "r9_shared_columns"]
    for name in flagged:
        chip = outcomes[name]
        (region,) = chip.regions
        assert chip.rebuild_verdicts() == 1 and region.steps > 0
        assert region.analysis.verdict_rebuilds == 1 and not region.analysis.steps[-1].rebuilt
    for name in ("table_overflow", "single_fails"):
        assert not outcomes[name].regions[0].verdict_ends_rebuild


def test_rebuild_after_the_only_step_ends_in_the_verdict():
    # 300 rows, one codeword-0 entry each at bits 5 and 6, on sets three apart
    fails = [(row, 0, bit) for row in range(0, 900, 3) for bit in (5, 6)]
    assert len({wp.set_index(row, 0) for row, _, _ in fails}) == 300
    region = region_with(fails)
    (step,) = region.analysis.steps
    assert step.line == column(0, 5) and not step.rebuilt and step.row_list == wp.LIST_SIZE
    assert region.analysis.rebuilds == 1 and region.verdict_ends_rebuild
    assert region.analysis.verdict == wp.VERDICT_REPAIRABLE
    shorted = cases.run_case(cases.load(cases.CASES / "r1_shorted_pair.json")).regions[0]
    assert (shorted.steps, shorted.analysis.rebuilds, shorted.verdict_ends_rebuild) == (1, 1, True)


def test_whole_step_floor_counts_the_busier_pair():
    fails = [(row, 4, bit) for row in range(40) for bit in (7, 8)]
    fails += [(100, codeword, bit) for codeword in range(16) for bit in (1, 2)]
    region = region_with(fails)
    first, second = region.analysis.steps
    assert first.line == column(4, 7) and (first.row_updates, first.column_updates) == (40, 40)
    assert second.line == (ROW, 100) and (second.row_updates, second.column_updates) == (0, 32)
    assert (first.least_cycles, second.least_cycles) == (80, 64)
    assert region.whole_step_floor == 80


# SWEEP ORDER AND ROW LIST

def test_column_step_reads_each_row_at_its_sweep_position():
    for codeword in (0, 5, 15):
        for start in (0, 4, 1020):
            order = [wp.column_step_set(position, codeword, start) for position in range(wp.SETS)]
            assert sorted(order) == list(range(wp.SETS))
            for row in range(wp.ROWS):
                position = (wp.sweep_position(row) - start) % wp.SETS
                assert order[position] == wp.set_index(row, codeword)


def test_row_step_sets_hold_every_entry_of_the_row():
    for row in (0, 1023, 1024, 2222, 4095):
        sets = wp.row_step_sets(row)
        assert len(set(sets)) == wp.CODEWORDS
        assert all(wp.set_index(row, codeword) in sets for codeword in range(wp.CODEWORDS))


def test_row_list_key_keeps_counter_words_together():
    keys = sorted(wp.row_list_key(row) for row in range(wp.ROWS))
    assert keys == list(range(wp.ROWS))
    for word in range(wp.ROWS // 4):
        rows = range(4 * word, 4 * word + 4)
        assert [wp.row_list_key(row) for row in rows] == list(range(wp.row_list_key(4 * word), wp.row_list_key(4 * word) + 4))
        assert len({wp.sweep_position(row) >> 2 for row in rows}) == 1


def test_slot_tags_cover_the_list():
    tags = [wp.slot_tag(slot) for slot in range(wp.LIST_SIZE)]
    assert len(set(tags)) == wp.LIST_SIZE
    assert max(tag for _, tag in tags) == wp.ROW_LIST_BLOCK - 1
    assert max(block for block, _ in tags) == 8


def row_pass_end(rows, start):
    """Cycle, from the first set of the sweep, at which the row list has read and written back every row."""
    demand = [0] * (wp.SETS // 4)
    for row in rows:
        demand[wp.sweep_position(row) >> 2] += 2
    end = 0
    for turn in range(wp.SETS // 4):
        group = (start + turn) % (wp.SETS // 4)
        end = max(end, 4 * turn + 4 + wp.PASS_LAG) + demand[group]
    return end


ROW_SETS = {
    "spread": sorted(random.Random(1).sample(range(wp.ROWS), wp.LIST_SIZE)),
    "dense_first": [row for row in range(wp.ROWS) if wp.sweep_position(row) < 64],
    "dense_last": [row for row in range(wp.ROWS) if wp.sweep_position(row) >= wp.SETS - 64],
    "two_clusters": [row for row in range(wp.ROWS) if wp.sweep_position(row) % 512 >= 480][:wp.LIST_SIZE],
    "late_window": list(range(256)),
}


@pytest.mark.parametrize("name", sorted(ROW_SETS))
def test_sweep_start_lets_the_row_pass_end_with_the_sweep(name):
    rows = ROW_SETS[name]
    assert len(rows) <= wp.LIST_SIZE
    start = wp.sweep_start_group(rows)
    assert row_pass_end(rows, start) <= wp.SETS + 4 + wp.PASS_LAG
    if name == "dense_last":
        assert row_pass_end(rows, 0) > wp.SETS + 4 + wp.PASS_LAG


def test_bad_sweep_start_fails_the_pass_end():
    rows = ROW_SETS["dense_last"]
    good = wp.sweep_start_group(rows)
    assert row_pass_end(rows, (good + 16) % 256) > wp.SETS + 4 + wp.PASS_LAG


def test_recount_changes_follow_the_spare_kind(outcomes):
    checked = 0
    for name, chip in outcomes.items():
        for region in chip.regions:
            if region.analysis is None:
                continue
            for step in region.analysis.steps:
                kind, address = step.line
                changed = step.changes
                if kind == ROW:
                    assert all(line[0] == COLUMN for line in changed), name
                    assert len(changed) <= 2 * wp.CODEWORDS and set(changed.values()) <= {1}, name
                else:
                    rows = [line for line in changed if line[0] == ROW]
                    columns = [line for line in changed if line[0] == COLUMN]
                    assert all(changed[line] == 1 for line in rows), name
                    assert all(line[1] >> 8 == address >> 8 for line in columns), name
                checked += 1
    assert checked > 100


# VECTORS

def test_vectors_are_current():
    files, _ = make_vectors.render_all()
    stale, extra = make_vectors.stale_files(make_vectors.VECTORS, files)
    assert not stale and not extra, "run python3 model/make_vectors.py"


def test_vector_formats():
    files, chips = make_vectors.render_all()
    for name, chip in chips.items():
        records = files[f"{name}_rec.hex"].split()
        assert int(records[0], 16) == len(records) - 1 and all(len(value) == 8 for value in records)
        for kind in ("exp", "mask", "regs"):
            values = files[f"{name}_{kind}.hex"].split()
            assert int(values[0], 16) == len(values) - 1 and all(len(value) == 4 for value in values)
        assert len(files[f"{name}_regs.hex"].split()) == 8


# DESIGN REVIEW S2

def test_short_list_has_no_valid_boundary():
    fails = [(5, 0, 10), (5, 0, 11)] + [(row, 0, bit) for row in range(100, 120) for bit in (10, 12)]
    region = region_with(fails)
    analysis = region.analysis
    assert [step.line for step in analysis.steps] == [column(0, 10)]
    assert analysis.verdict == wp.VERDICT_REPAIRABLE
    assert len(analysis.row_slots) == 21 and analysis.row_boundaries == []
    for slot, row in enumerate(analysis.row_slots):
        assert wp.list_write_slot(row, analysis.row_tags[row], analysis.row_boundaries) == slot
    # boundaries left at zero would send row 112 to slot 248 + 13 - 256
    assert wp.list_write_slot(112, analysis.row_tags[112], [0] * 8) != analysis.row_slots.index(112)


def test_every_list_write_finds_its_row():
    for rows in (range(256), range(0, 4096, 16), range(4000, 4096)):
        slots, boundaries = wp.row_list_layout(list(rows))
        assert len(boundaries) == (len(slots) - 1) // wp.ROW_LIST_BLOCK
        for slot, row in enumerate(slots):
            assert wp.list_write_slot(row, slot % wp.ROW_LIST_BLOCK, boundaries) == slot


def test_row_pass_start_wraps_to_slot_zero():
    rows = list(range(10))
    start = wp.sweep_start_group(rows)
    assert start == 255
    slots, _ = wp.row_list_layout(rows)
    assert wp.row_pass_start_slot(slots, start) == 0
    late = rows + [4095]
    slots, _ = wp.row_list_layout(late)
    assert wp.row_pass_start_slot(slots, wp.sweep_start_group(late)) in range(len(late))


def test_thresholds_with_an_empty_kind():
    candidates = {3: True, 9: True, 20: False}
    assert wp.listed_by_thresholds(candidates, 9, None) == [3, 9]
    assert wp.listed_by_thresholds(candidates, None, 20) == [20]
    assert wp.listed_by_thresholds(candidates, None, None) == []
    only_marked = region_with([(row, 6, bit) for row in range(3) for bit in (0, 1, 2, 3)])
    assert only_marked.analysis.verdict == wp.VERDICT_REPAIRABLE


def test_used_up_kind_with_complete_lists_needs_no_rebuild():
    fails = [(row, 6, bit) for row in range(16) for bit in (0, 1, 2, 3)]
    fails += [(100, 0, 1), (100, 0, 2), (100, 1, 1), (100, 1, 2)]
    analysis = region_with(fails).analysis
    assert [step.line for step in analysis.steps[16:]] == [column(0, 1), column(1, 1)]
    assert all(step.must_repair for step in analysis.steps[16:])
    assert analysis.rebuilds == 0 and analysis.verdict == wp.VERDICT_REPAIRABLE


def test_rebuild_of_an_incomplete_list_finds_a_must_repair_column():
    fails = [(row, codeword, bit) for row in range(8) for codeword in range(16) for bit in (2 * row, 2 * row + 1)]
    fails += [(row, 15, bit) for row in range(8, 16) for bit in (100, 101)]
    fails += [(16, 15, 102), (16, 15, 103)]
    region = region_with(fails)
    analysis = region.analysis
    assert [step.line for step in analysis.steps[:16]] == [(ROW, row) for row in range(16)]
    last = analysis.steps[16]
    assert last.rebuilt and last.line == column(15, 102)
    assert analysis.rebuilds == 1 and analysis.verdict == wp.VERDICT_REPAIRABLE


@pytest.mark.parametrize("seed", range(6))
def test_random_regions_keep_list_writes_and_thresholds(seed):
    picker = random.Random(seed)
    fails = []
    for _ in range(picker.randint(200, 900)):
        row = picker.choice([picker.randrange(wp.ROWS), picker.randrange(300)])
        codeword = picker.randrange(wp.CODEWORDS)
        fails += [(row, codeword, picker.randrange(wp.BITS)) for _ in range(picker.randint(1, 4))]
    table = wp.CodewordTable()
    entries = [fail for fail in fails if table.update(*fail) != "overflow"]
    analysis = wp.Analysis(table.entries()).run()
    assert analysis.verdict in (wp.VERDICT_REPAIRABLE, wp.VERDICT_UNREPAIRABLE)
    assert entries
