import argparse
import sys
import xml.etree.ElementTree as ElementTree

# Reads the report of a KLayout rule deck: the kit's deck run on some tables with its recommended
# rules, or our own. Exit 0 is no marker, 1 a marker, 2 a run or report that can't be read.
# Each rule named by --rule must be a category of the report, and each line named by --expect must
# be in the deck's log, so a deck that ran without the rules that matter can't pass. KLayout exits
# 0 after a script error, so an error line in the log fails too.


def fail_to_run(message):
    print(f"DRC-RECOMMENDED ERROR: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--rule", action="append", required=True)
    parser.add_argument("--expect", action="append", default=[])
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    try:
        log = open(arguments.log).read()
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail_to_run(str(error))
    for line in arguments.expect:
        if line not in log:
            fail_to_run(f"the log has no line '{line}', see {arguments.log}")
    if "ERROR" in log or "Error" in log:
        fail_to_run(f"the deck reported an error, see {arguments.log}")
    top = root.findtext("top-cell")
    if top != arguments.top:
        fail_to_run(f"the report is for cell {top}, not {arguments.top}")

    categories = {category.findtext("name"): category.findtext("description")
                  for category in root.iter("category")}
    for rule in arguments.rule:
        if rule not in categories:
            fail_to_run(f"the report has no category {rule}")

    counts = {}
    places = {}
    for item in root.find("items"):
        name = item.findtext("category").strip("'")
        counts[name] = counts.get(name, 0) + 1
        places.setdefault(name, []).append(" ".join(item.findtext("values/value", "").split())[:160])
    print(f"cell {top}: {len(categories)} rules, {sum(counts.values())} markers")
    for name, count in sorted(counts.items()):
        description = " ".join((categories.get(name) or "no description").split())
        print(f"  {name}: {count} ({description})")
        for place in places[name][:4]:
            print(f"    {place}")
    if counts:
        print(f"DRC-RECOMMENDED FAIL: {sum(counts.values())} markers")
        sys.exit(1)
    print(f"DRC-RECOMMENDED PASS: no marker on {len(categories)} rules")


main()
