"""Spare list with the spares that a change took into function marked."""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_marks.py SPARE_LIST PATCH_REPORT")
    spare_list, report = sys.argv[1:]

    # the report's table of new cells: cell, type, spare, spare type, ...
    used = {}
    in_table = False
    for line in open(report):
        if line.startswith("# cell\ttype\tspare"):
            in_table = True
            continue
        if in_table:
            if not line.strip() or line.startswith("#"):
                break
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                sys.exit(f"spare_marks: unread line in {report}: {line.strip()}")
            cell, spare = fields[0].replace(" ", ":"), fields[2]
            if spare in used:
                sys.exit(f"spare_marks: {spare} is taken twice in {report}")
            used[spare] = cell
    if not used:
        sys.exit(f"spare_marks: no used spares in {report}")

    listed = set()
    for line in open(spare_list):
        line = line.rstrip("\n")
        if line.startswith("# name\t"):
            print("# Spares of the change's layout, with the use of each: free, or the change's cell that it carries")
            print(line + "\tuse")
            continue
        if line.startswith("#") or not line.strip():
            print(line)
            continue
        name = line.split("\t")[0]
        listed.add(name)
        print(line + "\t" + (f"used: {used[name]}" if name in used else "free"))
    missing = sorted(set(used) - listed)
    if missing:
        sys.exit(f"spare_marks: {len(missing)} used spares are not in {spare_list}, first {missing[0]}")
    print(f"# {len(used)} spares used, {len(listed) - len(used)} free", flush=True)
    print(f"spare_marks: {len(used)} used, {len(listed) - len(used)} free", file=sys.stderr)


if __name__ == "__main__":
    main()
