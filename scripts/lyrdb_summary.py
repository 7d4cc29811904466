"""Items of a KLayout marker database (.lyrdb) by category.

usage: python3 scripts/lyrdb_summary.py REPORT SUMMARY [STAND]

Writes SUMMARY: the item count, then each category with its count and its
first five items: the shape, and every numeric property of 1 or more (an
antenna deck's ratios). Prints the same. With STAND, an item whose numeric
properties are all STAND or less stands, and the summary counts those
apart and lists each with its largest value. Exits 1 if the database has
any item that does not stand, 2 if it is missing or is no marker database.
"""
import sys
import xml.etree.ElementTree as ET


def item_numbers(item):
    """An item's numeric property values"""
    numbers = []
    for value in item.iter("value"):
        text = value.text or ""
        if "] float: " in text:
            try:
                numbers.append(float(text.split(" float: ", 1)[1]))
            except ValueError:
                pass
    return numbers


def item_values(item):
    """An item's shape, and its numeric properties of 1 or more"""
    shown = []
    for value in item.iter("value"):
        text = value.text or ""
        if "] float: " in text:
            name, number = text.split(" float: ", 1)
            try:
                if float(number) < 1:
                    continue
            except ValueError:
                pass
            shown.append(f"{name.strip('[]#')} {number}")
        elif text:
            shown.append(text)
    return shown


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    report, summary = sys.argv[1], sys.argv[2]
    stand = float(sys.argv[3]) if len(sys.argv) == 4 else None
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"lyrdb_summary: cannot read {report}: {error}", file=sys.stderr)
        sys.exit(2)
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        print(f"lyrdb_summary: {report} is no marker database", file=sys.stderr)
        sys.exit(2)
    counts = {}
    places = {}
    standing = []
    failing = 0
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        places.setdefault(category, []).append("; ".join(item_values(item)))
        numbers = item_numbers(item)
        if stand is not None and numbers and max(numbers) <= stand:
            standing.append(f"{category} {max(numbers):.2f}")
        else:
            failing += 1
    lines = [f"{sum(counts.values())} items"]
    if stand is not None:
        lines.append(f"{len(standing)} items stand (every value {stand:g} or less), {failing} do not")
        lines.extend(f"  stands: {entry}" for entry in standing)
    for category in sorted(counts):
        lines.append(f"{category}: {counts[category]}")
        lines.extend(f"  {place}" for place in places[category][:5])
    with open(summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
