#!/usr/bin/env python3
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
REMOVED_PORT = "scan_out"


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--scan"):
        raise SystemExit("usage: equiv_netlist.py NETLIST OUT [--scan]")
    source, target = sys.argv[1], sys.argv[2]
    scan = len(sys.argv) == 4
    try:
        text = open(source).read()
    except OSError as error:
        raise SystemExit("equiv_netlist: %s" % error)
    if not re.search(r"^module\s+\w+", text, re.M):
        raise SystemExit("equiv_netlist: %s holds no module" % source)

    # PHYSICAL-ONLY CELLS
    kept = []
    dropped = 0
    for line in text.splitlines(keepends=True):
        if PHYSICAL.match(line):
            dropped += 1
            continue
        kept.append(line)
    text = "".join(kept)

    # SCAN OUTPUTS
    # The chains stay in the netlist. Only the port and its assignments go, as in the reference.
    removed = 0
    if scan:
        header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
        if not header or not re.search(r"\b%s\b" % REMOVED_PORT, header.group(1)):
            raise SystemExit("equiv_netlist: the top module has no %s port" % REMOVED_PORT)
        ports = [port.strip() for port in header.group(1).split(",")]
        ports = [port for port in ports if port != REMOVED_PORT]
        text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
        text, declared = re.subn(r"^\s*output\s+(\[\d+:\d+\]\s+)?%s\s*;\s*\n" % REMOVED_PORT, "", text, flags=re.M)
        text, removed = re.subn(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\s*\n" % REMOVED_PORT, "", text, flags=re.M)
        if declared != 1:
            raise SystemExit("equiv_netlist: %s declared %d times" % (REMOVED_PORT, declared))
        # A port buffer that drove the port keeps its cell and drives an open wire instead.
        text, opened = re.subn(r"\.(\w+)\(\s*%s\[(\d+)\]\s*\)" % REMOVED_PORT, r".\1(%s_open_\2)" % REMOVED_PORT, text)
        if opened:
            bits = sorted(set(re.findall(r"%s_open_(\d+)" % REMOVED_PORT, text)), key=int)
            wires = "".join("  wire %s_open_%s;\n" % (REMOVED_PORT, bit) for bit in bits)
            end = text.index(";", header.start()) + 1
            text = text[:end] + "\n" + wires + text[end:]
            removed += opened
        if re.search(r"\b%s\b" % REMOVED_PORT, text):
            raise SystemExit("equiv_netlist: %s still drives or loads a cell pin" % REMOVED_PORT)

    open(target, "w").write(text)
    print("equiv_netlist: %d physical-only cells dropped, %d scan output connections removed" % (dropped, removed))


main()
