#!/usr/bin/env python3
# Writes a copy of the cluster netlist in which one bit of the TAP's data register is held at 0, for the
# tap-sim bad input.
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

    # The chosen bit's flop takes a constant 0 at its D pin, so it captures 0 and passes 0 on when
    # shifting. For bit 28, the highest 1 of IDCODE, the read differs from IDCODE in that bit alone.
    cell, pins, match = cells[flops[bit]]
    body = match.group(0)
    net = pins["D"]
    body = re.sub(r"\.D\(\s*" + re.escape(net) + r"\s*\)", ".D(1'b0)", body, count=1)
    if body == match.group(0):
        stop(f"the D pin of {flops[bit]} was not found")
    text = text[: match.start()] + body + text[match.end():]

    with open(target, "w") as output:
        output.write(text)
    print(f"tap_idcode_capture: D pin of {flops[bit]} ({cell}) tied low, so data register bit {bit} holds 0",
          file=sys.stderr)


main()
