import fnmatch
import sys

DESIGN = "arlb"

# figure, its check in sign-off, the item prefixes that a pending row may name, what is wrong
FAULTS = (
    ("router_violations", "routing", ("rules/",), "router violations"),
    ("unrouted_nets", "routing", ("opens",), "unrouted nets"),
    ("setup_wns_ps", "slack", ("setup/",), "negative setup slack"),
    ("hold_wns_ps", "slack", ("hold/", "output_hold/"), "negative hold slack"),
)


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"check_route: unreadable line in {path}: {line.rstrip()}")
            figures[words[0]] = words[1]
    return figures


def read_pending(path):
    keys = []
    try:
        with open(path) as pending:
            for line in pending:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def listed(keys, check, prefixes):
    for key in keys:
        parts = key.split(":", 2)
        if len(parts) < 2 or parts[1] != check or not fnmatch.fnmatchcase(DESIGN, parts[0]):
            continue
        if len(parts) == 2 or any(parts[2].startswith(prefix) for prefix in prefixes):
            return key
    return None


def main(summary_path, pending_path):
    figures = read_summary(summary_path)
    keys = read_pending(pending_path)
    failed = False
    for figure, check, prefixes, text in FAULTS:
        if figure not in figures:
            print(f"check_route: {summary_path} has no {figure}")
            failed = True
            continue
        value = float(figures[figure])
        bad = value < 0 if figure.endswith("_ps") else value > 0
        if not bad:
            print(f"check_route: {figure} {figures[figure]}")
            continue
        key = listed(keys, check, prefixes)
        if key:
            print(f"check_route: {figure} {figures[figure]}, {text} listed as {key} in {pending_path}")
        else:
            print(f"check_route: {figure} {figures[figure]}, {text} not listed in {pending_path}")
            failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_route.py SUMMARY PENDING")
    main(sys.argv[1], sys.argv[2])
