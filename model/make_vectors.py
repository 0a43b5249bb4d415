#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cases
import windowpane_ra as wp

VECTORS = cases.ROOT / "tb" / "vectors"
KINDS = ("rec", "exp", "mask", "regs")


def hex_lines(count, values, digits):
    return "".join(f"{value:0{digits}X}\n" for value in [count] + list(values))


def render(case):
    """Vector files of one case: {file name: text}."""
    records = cases.case_records(case)
    chip = wp.run_records(records)
    words = [word for word, _ in chip.words]
    masks = [mask for _, mask in chip.words]
    registers = chip.registers() + [chip.rebuild_verdicts()]
    name = case["name"]
    return {
        f"{name}_rec.hex": hex_lines(len(records), records, 8),
        f"{name}_exp.hex": hex_lines(len(words), words, 4),
        f"{name}_mask.hex": hex_lines(len(masks), masks, 4),
        f"{name}_regs.hex": hex_lines(len(registers), registers, 4),
    }, chip


def render_all():
    files = {}
    chips = {}
    for path in cases.case_paths():
        case = cases.load(path)
        case_files, chips[case["name"]] = render(case)
        files.update(case_files)
    return files, chips


def vector_files(folder):
    return {path.name for kind in KINDS for path in folder.glob(f"*_{kind}.hex")}


def stale_files(folder, files):
    stale = sorted(name for name, text in files.items()
                   if not (folder / name).exists() or (folder / name).read_text() != text)
    extra = sorted(vector_files(folder) - set(files))
    return stale, extra


def summary(chips):
    lines = [f"{'case':24}{'region':>7}{'records':>9}  {'verdict':16}{'rows':>5}{'columns':>8}{'steps':>6}{'floor':>7}"
             f"{'rebuild':>9}"]
    for name, chip in chips.items():
        for number, region in enumerate(chip.regions):
            verdict, rows, columns = wp.describe_verdict(region.verdict_word)
            lines.append(f"{name:24}{number:>7}{region.records:>9}  {verdict:16}{rows:>5}{columns:>8}{region.steps:>6}"
                         f"{region.whole_step_floor:>7}{'yes' if region.verdict_ends_rebuild else 'no':>9}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of every case in tests/cases.")
    parser.add_argument("--out", type=Path, default=VECTORS)
    parser.add_argument("--check", action="store_true", help="compare with the files on disk and write nothing")
    parser.add_argument("--summary", action="store_true", help="print the outcome of every case")
    options = parser.parse_args()

    files, chips = render_all()
    if options.summary:
        print(summary(chips))

    stale, extra = stale_files(options.out, files)
    if options.check:
        for name in stale + extra:
            print(f"stale: {options.out / name}")
        return 1 if stale or extra else 0

    options.out.mkdir(parents=True, exist_ok=True)
    for name in stale:
        (options.out / name).write_text(files[name])
    for name in extra:
        (options.out / name).unlink()
    print(f"{len(files)} files in {options.out}: {len(stale)} written, {len(extra)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
