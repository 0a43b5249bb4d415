"""Count the markers of one rule in a KLayout report database and hold the count to what is expected.

Run as: python3 scripts/count_markers.py REPORT.lyrdb RULE (--none | --some)

--none fails on any marker of RULE, --some fails when there is none. A report that is missing, cannot be read or
does not list RULE as a category fails either way, so a deck that did not run is never a pass.
"""
import argparse
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("rule")
    want = parser.add_mutually_exclusive_group(required=True)
    want.add_argument("--none", action="store_true")
    want.add_argument("--some", action="store_true")
    args = parser.parse_args()
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL  {args.report}: cannot read the report ({error})")
        return 1
    categories = [category.findtext("name", "").strip("'") for category in root.iter("category")]
    if args.rule not in categories:
        print(f"FAIL  {args.report}: no category {args.rule} (categories: {', '.join(categories) or 'none'})")
        return 1
    markers = [item for item in root.iter("item") if item.findtext("category", "").strip("'") == args.rule]
    for item in markers[:10]:
        print(f"      {args.rule}: {' '.join(item.findtext('values/value', '').split())}")
    if args.none and markers:
        print(f"FAIL  {args.report}: {len(markers)} markers of {args.rule}")
        return 1
    if args.some and not markers:
        print(f"FAIL  {args.report}: no marker of {args.rule}")
        return 1
    print(f"PASS  {args.report}: {len(markers)} markers of {args.rule}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
