#!/usr/bin/env python3
"""Copies a DEF without one spare group (GROUP as g07), for the spare check's bad input."""

import re
import sys

group, source, target = sys.argv[1:4]
prefix = f"spare_{group}_"
pin = re.compile(rf"\(\s*{re.escape(prefix)}\w+\s+\S+\s*\)\s*")
removed = []


def rewrite(text, name, keep):
    """Rewrites a section statement by statement, corrects its count and returns the statements dropped."""
    section = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not section:
        sys.exit(f"spare_remove_group: {source} has no {name} section")
    statements = section[2].split(";")
    kept = [changed for changed in map(keep, statements[:-1]) if changed is not None]
    body = "".join(statement + ";" for statement in kept) + statements[-1]
    return text[:section.start()] + f"{name} {len(kept)} ;{body}END {name}" + text[section.end():], \
        len(statements) - 1 - len(kept)


def component(statement):
    return None if re.match(rf"\s*-\s+{re.escape(prefix)}", statement) else statement


# Pins come before the first + of a net. A net left with no pin goes, routing and all.
def net(statement):
    head, *rest = re.split(r"(\s\+\s)", statement, maxsplit=1)
    found = pin.findall(head)
    if not found:
        return statement
    removed.extend(found)
    head = pin.sub("", head)
    return head + "".join(rest) if re.search(r"\(\s*\S+\s+\S+\s*\)", head) else None


text, cells = rewrite(open(source).read(), "COMPONENTS", component)
if not cells:
    sys.exit(f"spare_remove_group: no component named {prefix}* in {source}")
text, nets = rewrite(text, "NETS", net)
open(target, "w").write(text)
print(f"spare_remove_group: removed the {cells} cells of {group}, {len(removed)} pins and {nets} nets left with none")
