"""Verdict lines, layout files and tool sessions shared by the target scripts."""

import concurrent.futures
import json
import os
import re
import shlex
import subprocess
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PARTITION = "dpu"


class Verdict:
    """Prints one TARGET line per item and remembers whether any failed."""

    def __init__(self):
        self.failed = False

    def item(self, name, figure, limit, ok, detail=""):
        shown = figure if isinstance(figure, str) else f"{figure:.4g}"
        print(f"TARGET {name} {shown} {limit} {'PASS' if ok else 'FAIL'}")
        if detail:
            print(f"  {detail}")
        self.failed |= not ok

    def cannot(self, name, limit, reason):
        self.item(name, "-", limit, False, reason)

    def note(self, text):
        print(f"note: {text}")

    def status(self):
        return 1 if self.failed else 0


class Unreadable(Exception):
    pass


def read_text(path, what):
    if not path:
        raise Unreadable(f"no {what} was given")
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"cannot read the {what} {path}: {error.strerror}")


def components(path):
    """[(instance, master)] of a DEF's COMPONENTS section or of a netlist's cell instances."""
    text = read_text(path, "layout or netlist")
    if str(path).endswith(".def"):
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise Unreadable(f"{path} has no COMPONENTS section")
        found = []
        for statement in section[2].split(";"):
            words = statement.split()
            if len(words) >= 3 and words[0] == "-":
                found.append((words[1].replace("\\", ""), words[2]))
        if len(found) != int(section[1]):
            raise Unreadable(f"{path} announces {section[1]} components and holds {len(found)}")
        return found
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    found = [(name.strip().lstrip("\\"), master)
             for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", text, re.M)
             if master not in keywords]
    if not found:
        raise Unreadable(f"{path} holds no cell instance")
    return found


def lef_masters(paths):
    """{master: (class, width um, height um)} from LEF files."""
    masters = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            if size:
                masters[name] = (kind[1].strip() if kind else "", float(size[1]), float(size[2]))
    return masters


def is_standard_cell(master):
    return bool(STANDARD_CELL.search(master)) and not PHYSICAL_ONLY.match(master)


def report_json(path):
    text = read_text(path, "sign-off report")
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON: {error}")


def run_sessions(command, script, runs, threads, logs):
    """Runs the script once per (label, environment) in runs, threads at a time.

    Returns {label: (exit status, output lines)}. A session that cannot start counts as failed.
    """
    Path(logs).mkdir(parents=True, exist_ok=True)

    def one(run):
        label, extra = run
        log = Path(logs) / f"{label.replace('/', '_')}.log"
        try:
            with open(log, "w") as stream:
                status = subprocess.run([*shlex.split(command), script], env=os.environ | extra,
                                        stdout=stream, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write_text(f"cannot start {command}: {error}\n")
            status = 127
        return label, (status, log.read_text(errors="replace").splitlines())

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
        return dict(pool.map(one, runs))


def relay(verdict, name, limit, result):
    """Prints a session's TARGET lines and their detail lines, and fails the item if the session did not finish."""
    status, lines = result
    following = False
    for line in lines:
        if line.startswith("TARGET "):
            print(line)
            verdict.failed |= line.endswith(" FAIL")
            following = True
        elif following and line.startswith("  "):
            print(line)
        else:
            following = False
            if line.startswith("note: "):
                print(line)
    if status != 0 or not any(line.startswith("TARGET ") for line in lines):
        errors = [line for line in lines if "[ERROR" in line] or [line for line in lines if line.startswith("Error")]
        reason = errors[0] if errors else lines[-1] if lines else "no output"
        verdict.cannot(name, limit, f"the session ended with status {status}: {reason.strip()}")
