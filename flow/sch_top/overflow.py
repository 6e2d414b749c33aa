import re
import sys

ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")


def last_table(lines):
    tables = []
    rows = None
    for line in lines:
        if "Final congestion report" in line:
            rows = {}
            tables.append(rows)
            continue
        if rows is None:
            continue
        match = ROW.match(line.strip())
        if match:
            rows[match.group(1)] = int(match.group(7))
            if match.group(1) == "Total":
                rows = None
    return tables[-1] if tables else None


def main(path):
    with open(path) as log:
        table = last_table(log.read().splitlines())
    if not table or "Total" not in table:
        print(f"overflow: no complete congestion table in {path}", file=sys.stderr)
        return 1
    layers = sum(count for name, count in table.items() if name != "Total")
    if layers != table["Total"]:
        print(f"overflow: layers add up to {layers}, the table's total is {table['Total']}", file=sys.stderr)
        return 1
    by_layer = ", ".join(f"{name} {count}" for name, count in table.items() if name != "Total" and count)
    if table["Total"]:
        print(f"overflow: {table['Total']} gcells ({by_layer}); no detailed route from this global route",
              file=sys.stderr)
        return 1
    print("overflow: none")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
