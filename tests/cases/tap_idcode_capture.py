#!/usr/bin/env python3
# Writes a copy of the cluster netlist in which one bit of IDCODE captures 0, for the tap-sim bad input.
# Usage: tap_idcode_capture.py IN OUT [BIT]
import re
import sys

IDCODE = 0x1D8C0001
FLOP = re.compile(r"\\u_tap\.dr_shift\[(\d+)\]")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = ("Y", "QN", "Q", "H", "L")


def stop(message):
    sys.exit(f"tap_idcode_capture: {message}")


def main():
    if len(sys.argv) not in (3, 4):
        stop("usage: tap_idcode_capture.py IN OUT [BIT]")
    source, target = sys.argv[1], sys.argv[2]
    bit = int(sys.argv[3]) if len(sys.argv) == 4 else 28
    if not 0 < bit < 32 or not IDCODE >> bit & 1:
        stop(f"bit {bit} of IDCODE is not a 1 above bit 0")
    try:
        text = open(source).read()
    except OSError as error:
        stop(f"no netlist {source} ({error.strerror})")

    # Cells, the driver of each net and the data register's flops
    cells = {}
    driver = {}
    flops = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins, match)
        for pin in OUTPUTS:
            if pin in pins:
                driver[pins[pin]] = name
        found = FLOP.match(name)
        if found and cell.startswith(("DFF", "SDF")) and "D" in pins:
            flops[int(found.group(1))] = name
    if sorted(flops)[:32] != list(range(32)):
        stop("flops of u_tap.dr_shift[31:0] not found")

    # Gates within two levels of a flop's D pin, with the nets on their inputs
    def gates(net, depth):
        name = driver.get(net)
        if name is None or depth == 0 or cells[name][0].startswith(("DFF", "SDF")):
            return []
        found = [name]
        for pin, below in cells[name][1].items():
            if pin not in OUTPUTS:
                found += gates(below, depth - 1)
        return found

    def inputs(names):
        return {net for name in names for pin, net in cells[name][1].items() if pin not in OUTPUTS}

    cones = {k: gates(cells[flops[k]][1]["D"], 2) for k in range(1, 32)}
    ones = [inputs(cones[k]) for k in cones if IDCODE >> k & 1]
    zeros = [inputs(cones[k]) for k in cones if not IDCODE >> k & 1]
    capture = set.intersection(*ones) - set.union(*zeros)
    if len(capture) != 1:
        stop(f"no single net loads IDCODE's ones in the capture logic (found {len(capture)})")
    net = capture.pop()

    # Tie that input low in the gate of the chosen bit
    for name in cones[bit]:
        cell, pins, match = cells[name]
        tied = [pin for pin, value in pins.items() if value == net and pin not in OUTPUTS]
        if tied:
            body = match.group(0)
            for pin in tied:
                body = body.replace(f".{pin}({net})", f".{pin}(1'b0)")
            text = text[: match.start()] + body + text[match.end():]
            break
    else:
        stop(f"net {net} not found in the logic of bit {bit}")

    with open(target, "w") as output:
        output.write(text)
    print(f"tap_idcode_capture: {cell} {name} pin {', '.join(tied)} ({net}) tied low, IDCODE bit {bit} "
          f"captures 0", file=sys.stderr)


main()
