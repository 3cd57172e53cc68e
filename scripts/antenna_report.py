import argparse
import sys
import xml.etree.ElementTree as ElementTree

# Exit 1 is an antenna fault and 2 a report that could not be read.
RULES = ["Ant.a", "Ant.c"] + [f"Ant.{rule}_{layer}" for rule in "bedf" for layer in
         (["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"] if rule in "be" else
          ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"])]


def fail_to_run(message):
    print(f"ANTENNA-STRICT ERROR: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    try:
        log = open(arguments.log).read()
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail_to_run(str(error))
    if "Executing rule Ant.i" not in log or "Error" in log:
        fail_to_run(f"the deck did not run to its end, see {arguments.log}")

    categories = {category.findtext("name"): category.findtext("description")
                  for category in root.iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail_to_run(f"the report has no category {', '.join(missing)}")

    counts = {}
    for item in root.find("items"):
        name = item.findtext("category").strip("'")
        counts[name] = counts.get(name, 0) + 1
    print(f"cell {root.findtext('top-cell')}: {len(categories)} rules, {sum(counts.values())} markers")
    for name, count in sorted(counts.items()):
        print(f"  {name}: {count} ({categories.get(name, 'no description')})")
    if counts:
        print(f"ANTENNA-STRICT FAIL: {sum(counts.values())} markers")
        sys.exit(1)
    print("ANTENNA-STRICT PASS: no marker")


main()
