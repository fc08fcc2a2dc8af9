#!/usr/bin/env python3
# Planted fault draw

import argparse
import csv
import fnmatch
import glob
import json
import os
import random
import re
import sys

SEED = 2698
TABLE = "tests/cases/planted_faults.csv"
COLUMNS = ["id", "file", "line", "operator", "original", "mutated", "check", "equivalent"]
REMOVED_COLUMNS = COLUMNS[:-1] + ["reason"]
REASONS = ["does not build", "line gone"]
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# Source files that faults are drawn from, the command that shows a mutant builds, and the
# check that must catch it. A file name may be a glob. An RTL fault builds its own tb_top and runs
# the listed top-level tests one at a time, in order, until one fails.
TB_BUILD = ["make", "tb-build"]
SOURCES = [
    {"file": "model/policer_model.cpp", "group": "model", "build": ["make", "model-build"], "check": "test-model"},
    {"file": "constraints/policer.lpf", "group": "constraints", "build": None, "check": "test-pins"},
    {"file": "scripts/check_pins.py", "group": "pin check",
     "build": ["python3", "-m", "py_compile", "scripts/check_pins.py"], "check": "test-pins"},
    {"file": "rtl/lane/meter_lane.sv", "group": "meter lane", "build": TB_BUILD,
     "check": "test-tb TEST=smoke,set_thrash_parked,hot_bucket_miss,ecc_single_double,table_write_then_descriptor"},
    {"file": "rtl/core/dispatch.sv", "group": "dispatch", "build": TB_BUILD,
     "check": "test-tb TEST=smoke,lane_alias,reserved_commands,commands_under_backpressure"},
    {"file": "rtl/link/rx_link*.sv", "group": "receiver", "build": TB_BUILD,
     "check": "test-tb TEST=smoke,crc_errors,lost_forwarded_clock,malformed_frames,rx_reset_refuses_frames"},
    {"file": "rtl/link/tx_link*.sv", "group": "transmitter", "build": TB_BUILD,
     "check": "test-tb TEST=smoke,stalls,result_frame_corruption,tx_reset_port_closed"},
    {"file": "rtl/sdram/sdram_ctrl.sv", "group": "sdram", "build": TB_BUILD,
     "check": "test-tb TEST=smoke,sdram_reset_mid_traffic,evict_refill_under_reset,sdram_reset_port_closed"},
]

OPERATORS = [
    "invert a comparison",
    "swap plus and minus",
    "change a constant by one",
    "complement a condition",
    "delete a line",
    "swap the operands of a conditional",
    "change an IO_TYPE",
    "change a pin",
    "change a frequency",
    "drop a flow option",
]

# operators that apply to each kind of file
KIND_OPERATORS = {
    "c++": OPERATORS[0:6],
    "python": OPERATORS[0:6],
    "systemverilog": OPERATORS[0:6],
    "constraints": ["change an IO_TYPE", "change a pin", "change a frequency", "delete a line"],
    "flow": ["drop a flow option", "change a constant by one", "delete a line"],
}

KINDS = {".cpp": "c++", ".h": "c++", ".py": "python", ".sv": "systemverilog", ".lpf": "constraints",
         ".ys": "flow", ".tcl": "flow", ".mk": "flow"}

# A deleted C++ declaration never builds, so deletion skips lines like "uint32_t elapsed = now;".
DECLARATION = re.compile(r"^(?!(?:return|throw|delete|goto|else)\b)(?:static\s+|const\s+)*[A-Za-z_][\w:]*(?:<.*>)?"
                         r"[\s&*]+[A-Za-z_]\w*\s*(?:=(?!=)|\{|;|\[)")

# SystemVerilog lines that declare, open or close something. None of them is mutated, because a
# change there rarely builds or only resizes a signal.
SV_STRUCTURE = re.compile(r"^(?:module|endmodule|package|endpackage|import|input|output|inout|parameter|typedef|"
                          r"function|endfunction|task|endtask|generate|endgenerate|genvar|begin|end|endcase|"
                          r"always|always_ff|always_comb|always_latch|initial|case|unique|priority|struct|enum|"
                          r"else\s*$|else\s+begin|`|\$)\b")
SV_DECLARATION = re.compile(r"^(?!(?:assign|return|if|else|for|while|case|unique|priority|begin|end|default|"
                            r"localparam)\b)[A-Za-z_]\w*(?:::\w+)?(?:\s*\[[^\]]*\])*\s+[A-Za-z_]\w*")
SV_SIZED = re.compile(r"(\d+)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)\b")
SV_BASES = {"b": 2, "o": 8, "d": 10, "h": 16}

COMPARISONS = {"<": ">=", ">": "<=", "<=": ">", ">=": "<", "==": "!=", "!=": "=="}
IO_TYPES = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}


def kind_of(path):
    return KINDS.get(os.path.splitext(path)[1])


def code_part(line, kind):
    """Return the line without its trailing comment, and the spans of its string literals."""
    marker = "#" if kind in ("python", "constraints", "flow") else "//"
    strings = []
    position = 0
    while position < len(line):
        char = line[position]
        if char in "\"'" and not (kind in ("c++", "systemverilog") and char == "'"):
            end = position + 1
            while end < len(line) and line[end] != char:
                end += 2 if line[end] == "\\" else 1
            strings.append((position, end))
            position = end + 1
            continue
        if line.startswith(marker, position):
            return line[:position], strings
        position += 1
    return line, strings


def outside(spans, start, end):
    return all(end <= low or start > high for low, high in spans)


def operand_end(code, start, separator):
    """Find where an operand that begins at start ends: at the separator, or at a closing bracket,
    comma or semicolon outside any brackets."""
    depth = 0
    for position in range(start, len(code)):
        char = code[position]
        if depth == 0 and separator and code.startswith(separator, position):
            return position
        if char in "([{":
            depth += 1
        elif char in ")]}":
            if depth == 0:
                return None if separator else position
            depth -= 1
        elif depth == 0 and char in ",;?":
            return None if separator else position
    return None if separator else len(code)


def paren_depth(code, position):
    return code.count("(", 0, position) - code.count(")", 0, position)


def balanced(code):
    return all(code.count(left) == code.count(right) for left, right in ("()", "[]", "{}"))


def sv_deletable(stripped, neighbours):
    """A whole SystemVerilog statement whose removal leaves the code around it legal."""
    before, after = (code_part(line, "systemverilog")[0].strip() for line in neighbours)
    if not stripped.endswith(";") or not balanced(stripped) or stripped.startswith(("end", "localparam")):
        return False

    # the line must start a statement, not continue one
    if before and not (before.endswith((";", ":")) or re.search(r"\b(?:begin(?:\s*:\s*\w+)?|end\w*)$", before)):
        return False
    if re.match(r"^(?:end\s+)?(?:else\s+)?(?:if|for|while)\b.*\)$", before) or before in ("else", "end else"):
        return False
    return not (re.match(r"^(?:else\s+)?if\b", stripped) and after.startswith("else"))


def candidates(line, kind, operator, pins, neighbours=("", "")):
    """Every mutated line that one operator can make of this line. For SystemVerilog, neighbours
    holds the code lines before and after it."""
    code, strings = code_part(line, kind)
    stripped = code.strip()
    if not stripped or stripped in ("{", "}", "};", "});", ")", "]", "else", "else:", "try:", "pass"):
        return []
    if stripped.startswith(("#include", "#pragma", "import ", "from ", "namespace", "using ", "def ", "class ")):
        return []
    if kind == "systemverilog":
        body = re.sub(r"^(?:end\s+)?(?:else\s+)?", "", stripped)
        if "/*" in code or "*/" in code or stripped.endswith((",", "(", "{")):
            return []

        # simulation checks are no part of the design
        if re.search(r"\$(?:error|fatal|warning|info|display)\b|\bassert\b", code):
            return []
        if SV_STRUCTURE.match(body) or SV_DECLARATION.match(body):
            return []
    tail = line[len(code):]
    results = []

    def replace(match_start, match_end, text):
        results.append(code[:match_start] + text + code[match_end:] + tail)

    if operator == "invert a comparison" and kind != "constraints":
        for match in re.finditer(r"(?<=\s)(<=|>=|==|!=|<|>)(?=\s)", code):
            # outside brackets, <= is a nonblocking assignment
            if kind == "systemverilog" and match.group(1) == "<=" and paren_depth(code, match.start()) == 0:
                continue
            if outside(strings, match.start(), match.end()):
                replace(match.start(), match.end(), COMPARISONS[match.group(1)])
        if kind == "python":
            for match in re.finditer(r"(?<=\s)(not in|in)(?=\s)", code):
                if outside(strings, match.start(), match.end()) and not stripped.startswith("for "):
                    replace(match.start(), match.end(), "in" if match.group(1) == "not in" else "not in")

    elif operator == "swap plus and minus":
        for match in re.finditer(r"(?<=\s)(\+=|-=|\+|-)(?=\s)", code):
            if outside(strings, match.start(), match.end()):
                swapped = {"+=": "-=", "-=": "+=", "+": "-", "-": "+"}[match.group(1)]
                replace(match.start(), match.end(), swapped)

    elif operator == "change a constant by one" and kind == "systemverilog":
        # change the value of a sized literal, never its width
        for match in SV_SIZED.finditer(code):
            size, _, base, digits = match.groups()
            value = int(digits.replace("_", ""), SV_BASES[base.lower()])
            for delta in (1, -1):
                new = value + delta
                if new < 0 or (size and new >= 1 << int(size)):
                    continue
                text = format(new, {"b": "b", "o": "o", "d": "d", "h": "x"}[base.lower()])
                text = text.upper() if digits.isupper() else text
                replace(match.start(4), match.end(4), text.zfill(len(digits.replace("_", ""))))
        for match in re.finditer(r"(?<![\w.'$])(\d[\d_]*)(?![\w.'])", code):
            value = int(match.group(1).replace("_", ""))
            for delta in (1, -1):
                if value + delta >= 0:
                    replace(match.start(), match.end(), str(value + delta))

    elif operator == "change a constant by one" and kind != "constraints":
        for match in re.finditer(r"(?<![\w.])(0[xX][0-9A-Fa-f]+|\d+)(?![\w.])", code):
            if not outside(strings, match.start(), match.end()):
                continue
            text = match.group(1)
            value = int(text, 0)
            for delta in (1, -1):
                if value + delta < 0:
                    continue
                if text.lower().startswith("0x"):
                    new = "0x" + format(value + delta, "X" if text[2:].isupper() or text[2:].isdigit() else "x")
                else:
                    new = str(value + delta)
                replace(match.start(), match.end(), new)

    elif operator == "complement a condition":
        if kind == "python":
            match = re.match(r"^(\s*)(if|elif|while) (.+):$", code.rstrip())
            if match:
                replace(0, len(code.rstrip()), f"{match.group(1)}{match.group(2)} not ({match.group(3)}):")
        else:
            match = re.search(r"\b(if|while) \(", code)
            if match:
                start = match.end() - 1
                depth = 0
                for position in range(start, len(code)):
                    depth += {"(": 1, ")": -1}.get(code[position], 0)
                    if depth == 0:
                        inner = code[start + 1:position]
                        replace(start, position + 1, f"(!({inner}))")
                        break

    elif operator == "delete a line":
        if kind == "c++" and (stripped.endswith(("{", ",", "(")) or stripped.startswith(("case ", "default:"))):
            return []
        if kind == "c++" and DECLARATION.match(stripped):
            return []
        if kind == "python" and stripped.endswith((":", ",", "(", "[", "{")):
            return []
        if kind == "systemverilog" and not sv_deletable(stripped, neighbours):
            return []
        results.append("")

    elif operator == "swap the operands of a conditional":
        if kind == "python":
            for match in re.finditer(r"(\w[\w.\[\]\"']*) if (.+?) else (\w[\w.\[\]\"']*)", code):
                replace(match.start(), match.end(), f"{match.group(3)} if {match.group(2)} else {match.group(1)}")
        else:
            for match in re.finditer(r" \? ", code):
                split = operand_end(code, match.end(), " : ")
                if split is None:
                    continue
                end = operand_end(code, split + 3, None)
                first, second = code[match.end():split], code[split + 3:end]
                replace(match.end(), end, f"{second} : {first}")

    elif operator == "change an IO_TYPE":
        for match in re.finditer(r"IO_TYPE=(\w+)", code):
            if match.group(1) in IO_TYPES:
                replace(match.start(1), match.end(1), IO_TYPES[match.group(1)])

    elif operator == "change a pin":
        match = re.search(r'SITE "([A-Z]+[0-9]+)"', code)
        if match:
            for pin in pins:
                if pin != match.group(1):
                    replace(match.start(1), match.end(1), pin)

    elif operator == "change a frequency":
        match = re.search(r"(\d+(?:\.\d+)?)\s*MHz", code)
        if match:
            value = float(match.group(1))
            for factor in (0.5, 0.9, 1.1):
                replace(match.start(1), match.end(1), f"{value * factor:g}")

    elif operator == "drop a flow option":
        for match in re.finditer(r"(?<=\s)--?[A-Za-z][\w-]*(?:[ =](?!-)\S+)?", code):
            replace(match.start() - 1, match.end(), "")

    return [result for result in results if result != line]


def removed_path(table):
    return os.path.splitext(table)[0] + "_removed.csv"


def read_table(path, columns=COLUMNS):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != columns:
            sys.exit(f"plant_faults: error: {path} has columns {reader.fieldnames}, expected {columns}")
        return list(reader)


def write_table(path, rows, columns=COLUMNS):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def remove(table, identifier, reason):
    """Move a row that does not build, or whose line is gone, to the removed table."""
    rows = read_table(table)
    leaving = [row for row in rows if row["id"] == identifier]
    if not leaving:
        sys.exit(f"plant_faults: error: no row {identifier} in {table}")
    removed = read_table(removed_path(table), REMOVED_COLUMNS)
    row = dict(leaving[0])
    del row["equivalent"]
    row["reason"] = reason
    write_table(removed_path(table), removed + [row], REMOVED_COLUMNS)
    write_table(table, [row for row in rows if row["id"] != identifier])
    print(f"plant_faults: {identifier} leaves {table} ({reason})", flush=True)


def package_pins():
    try:
        with open(IODB) as handle:
            return sorted(json.load(handle)["packages"]["CABGA554"])
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"plant_faults: error: cannot read the pin list from {IODB}: {error}")


def block_comments(lines):
    """Indices of the lines that lie inside a block comment."""
    inside, hidden = False, set()
    for index, line in enumerate(lines):
        code = code_part(line, "systemverilog")[0]
        if inside or "/*" in code:
            hidden.add(index)
        if "/*" in code:
            inside = "*/" not in code[code.index("/*"):]
        elif inside and "*/" in line:
            inside = False
    return hidden


def code_neighbours(lines, index, hidden):
    """The nearest lines before and after this one that hold code."""
    def nearest(indices):
        for other in indices:
            if other not in hidden and code_part(lines[other], "systemverilog")[0].strip():
                return lines[other]
        return ""
    return nearest(range(index - 1, -1, -1)), nearest(range(index + 1, len(lines)))


def expand_sources():
    """One entry per existing file, with each glob expanded."""
    return [dict(source, file=path) for source in SOURCES for path in sorted(glob.glob(source["file"]))]


def source_of(path):
    """The source entry whose file name or glob matches this path."""
    for source in SOURCES:
        if fnmatch.fnmatchcase(path, source["file"]):
            return dict(source, file=path)
    return None


def draw(number, sources, pins, taken):
    """Draw fault number `number` from the sources, repeatably."""
    for attempt in range(1000):
        rng = random.Random(f"{SEED}:{number}:{attempt}")
        source = rng.choice(sources)
        kind = kind_of(source["file"])
        lines = open(source["file"]).read().splitlines()
        hidden = block_comments(lines) if kind == "systemverilog" else set()

        # draw a line that some operator applies to, then one of those operators
        options = {}
        for index, line in enumerate(lines):
            if index in hidden:
                continue
            neighbours = code_neighbours(lines, index, hidden) if kind == "systemverilog" else ("", "")
            usable = [operator for operator in KIND_OPERATORS[kind]
                      if candidates(line, kind, operator, pins, neighbours)]
            if usable:
                options[index] = (usable, neighbours)
        if not options:
            continue
        index = rng.choice(sorted(options))
        usable, neighbours = options[index]
        operator = rng.choice(usable)
        mutated = rng.choice(candidates(lines[index], kind, operator, pins, neighbours))
        key = (source["file"], lines[index], mutated)
        if key in taken:
            continue
        taken.add(key)
        return {"id": f"F{number:03d}", "file": source["file"], "line": str(index + 1), "operator": operator,
                "original": lines[index], "mutated": mutated, "check": source["check"], "equivalent": "no"}
    sys.exit(f"plant_faults: error: no new fault found for F{number:03d}")


def main():
    parser = argparse.ArgumentParser(description="Draw planted faults and add them to the fault table.")
    parser.add_argument("--count", type=int, default=1, help="faults to add")
    parser.add_argument("--group", help="draw only from this group of sources")
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--remove", metavar="ID", help="move this row to the removed table instead of drawing")
    parser.add_argument("--reason", choices=REASONS, help="why the removed row left the table")
    args = parser.parse_args()

    if args.remove:
        if not args.reason:
            sys.exit("plant_faults: error: --remove needs --reason")
        remove(args.table, args.remove, args.reason)
        return 0

    # keep the sources that exist, and the asked-for group
    sources = expand_sources()
    if args.group:
        sources = [source for source in sources if source["group"] == args.group]
    if not sources:
        sys.exit(f"plant_faults: error: no source file exists for group {args.group or 'any'}")
    print("plant_faults: drawing from " + ", ".join(source["file"] for source in sources), flush=True)

    rows = read_table(args.table)
    removed = read_table(removed_path(args.table), REMOVED_COLUMNS)
    numbers = [int(row["id"][1:]) for row in rows + removed]
    taken = {(row["file"], row["original"], row["mutated"]) for row in rows + removed}
    pins = package_pins()

    # continue the numbering past removed rows too, so that no number is used twice
    next_number = max(numbers, default=0) + 1
    for number in range(next_number, next_number + args.count):
        row = draw(number, sources, pins, taken)
        rows.append(row)
        print(f"plant_faults: {row['id']} {row['file']}:{row['line']} {row['operator']}", flush=True)
        print(f"plant_faults:   - {row['original'].strip()}", flush=True)
        print(f"plant_faults:   + {row['mutated'].strip() or '(line deleted)'}", flush=True)

    write_table(args.table, rows)
    print(f"plant_faults: {len(rows)} rows in {args.table}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
