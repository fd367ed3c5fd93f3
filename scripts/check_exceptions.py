#!/usr/bin/env python3
"""Kumasi-TSQ timing exception check"""

import argparse
import itertools
import os
import re
import sys

SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
SECTION = "Timing exceptions"

PATH_EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay"}
EXCEPTIONS = PATH_EXCEPTIONS | {
    "set_case_analysis", "set_disable_timing", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_logic_zero", "set_logic_one", "set_logic_dc", "set_data_check",
}
TAKES_VALUE = {"set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis", "set_data_check"}

# Options that take an argument, and the role of that argument in the key. None drops it.
OPTION_ROLES = {
    "-from": "from", "-rise_from": "from", "-fall_from": "from",
    "-to": "to", "-rise_to": "to", "-fall_to": "to",
    "-through": "through", "-rise_through": "through", "-fall_through": "through",
    "-group": "group", "-clocks": "clocks", "-clock": "clocks", "-pulse": "pulse",
    "-name": None, "-comment": None,
}
EDGE_OPTIONS = {"-rise_from": "-rise", "-fall_from": "-fall", "-rise_to": "-rise", "-fall_to": "-fall",
                "-rise_through": "-rise", "-fall_through": "-fall"}
CONTROL_COMMANDS = {"foreach", "for", "while", "if", "proc", "eval", "uplevel", "namespace", "switch", "catch"}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins"}
OBJECT_OPTIONS = {"-filter", "-of_objects", "-hsc", "-patterns"}
ALL_COMMANDS = {"all_inputs", "all_outputs", "all_clocks", "all_registers"}

faults = []


class Unreadable(Exception):
    pass


def fault(text):
    faults.append(text)
    print(f"  FAIL {text}")


def step(text):
    print(f"check-exceptions: {text}")


# Tcl reading

class Command:
    def __init__(self, words, line, end_line):
        self.words, self.line, self.end_line = words, line, end_line

    @property
    def name(self):
        return self.words[0].text if self.words else ""


class Word:
    def __init__(self, text, kind, expand=False):
        self.text, self.kind, self.expand = text, kind, expand


def split_script(text, path):
    """Top-level commands with their words, and comments by line"""
    commands, comments = [], {}
    position, line, size = 0, 1, len(text)
    while position < size:
        # Skip space between commands
        while position < size and text[position] in " \t\n;\r":
            if text[position] == "\n":
                line += 1
            position += 1
        if position >= size:
            break

        # Keep a comment with its line
        if text[position] == "#":
            end = text.find("\n", position)
            end = size if end < 0 else end
            comments[line] = text[position:end].strip()
            position = end
            continue

        # Read the words of one command
        start_line, words = line, []
        while position < size and text[position] not in "\n;":
            if text[position] in " \t\r":
                position += 1
                continue
            if text.startswith("\\\n", position):
                position += 2
                line += 1
                continue
            expand = text.startswith("{*}", position) and position + 3 < size and text[position + 3] not in " \t\n"
            if expand:
                position += 3
            word, kind, position, lines = read_word(text, position, path, line)
            line += lines
            words.append(Word(word, kind, expand))
        commands.append(Command(words, start_line, line))
    return commands, comments


def read_word(text, position, path, line):
    size = len(text)
    first = text[position]
    if first == "{":
        depth, end = 0, position
        while end < size:
            if text[end] == "\\":
                end += 2
                continue
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if end >= size:
            raise Unreadable(f"{path}:{line}: unclosed brace")
        body = text[position + 1:end]
        return body, "braced", end + 1, body.count("\n")
    if first == '"':
        end = position + 1
        while end < size and text[end] != '"':
            end += 2 if text[end] == "\\" else 1
        if end >= size:
            raise Unreadable(f"{path}:{line}: unclosed quote")
        body = text[position + 1:end]
        return body, "quoted", end + 1, body.count("\n")
    end, depth = position, 0
    while end < size:
        character = text[end]
        if character == "\\":
            end += 2
            continue
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif depth == 0 and character in " \t\r\n;":
            break
        end += 1
    if depth > 0:
        raise Unreadable(f"{path}:{line}: unclosed bracket")
    body = text[position:end]
    return body, "bare", end, body.count("\n")


class Objects:
    """Design objects named by a word: a list of (kind, name)"""

    def __init__(self, items):
        self.items = items

    def names(self):
        return [name for _, name in self.items]


class Unresolved:
    def __init__(self, text):
        self.text = text


class Reader:
    """Reads one mode's SDC and the project files it sources, without running any of it"""

    def __init__(self, mode, path=None):
        self.mode = mode
        self.variables = {}
        self.exceptions = []
        self.opened = []
        if path:
            self.root = os.path.dirname(os.path.abspath(path))
            self.read(os.path.abspath(path))

    def read(self, path):
        if not os.path.isfile(path):
            raise Unreadable(f"no file {path}")
        if path in self.opened:
            raise Unreadable(f"{path} sources itself")
        self.opened.append(path)
        shown = shown_path(path)
        step(f"reading {shown} ({self.mode})")
        with open(path) as handle:
            text = handle.read()
        lines = text.split("\n")
        commands, comments = split_script(text, shown)
        by_line = {}
        for command in commands:
            for number in range(command.line, command.end_line + 1):
                by_line[number] = command
        for command in commands:
            self.run(command, path, shown, lines, comments, by_line)

    def run(self, command, path, shown, lines, comments, by_line):
        name = command.name
        if name == "set" and len(command.words) == 3:
            self.variables[command.words[1].text] = self.evaluate(command.words[2], path)
        elif name == "source":
            self.source(command, path, shown)
        elif name in EXCEPTIONS:
            exception = self.parse(command, path, shown)
            exception["reason"] = written_reason(command, lines, comments, by_line)
            self.exceptions.append(exception)
        elif name in CONTROL_COMMANDS:
            body = " ".join(word.text for word in command.words)
            found = sorted(set(re.findall(r"\b(" + "|".join(sorted(EXCEPTIONS)) + r")\b", body)))
            if found:
                raise Unreadable(f"{shown}:{command.line}: {', '.join(found)} inside {name}, which this check cannot follow")

    def source(self, command, path, shown):
        if len(command.words) != 2:
            raise Unreadable(f"{shown}:{command.line}: source with {len(command.words) - 1} arguments")
        target = self.evaluate(command.words[1], path)
        if not isinstance(target, str):
            raise Unreadable(f"{shown}:{command.line}: cannot resolve the file that is sourced")
        target = os.path.normpath(os.path.join(os.path.dirname(path), target))
        if target == SIGNOFF_HELPER:
            step(f"not reading {SIGNOFF_HELPER}, the sign-off machine's helper, sourced at {shown}:{command.line}")
        elif os.path.dirname(target) == self.root:
            self.read(target)
        else:
            raise Unreadable(f"{shown}:{command.line}: sources {target}, outside the constraints folder")

    def evaluate(self, word, path):
        """A word as a string, design objects or an unresolved value"""
        if word.kind == "braced":
            return word.text
        text = word.text
        if text.startswith("[") and text.endswith("]") and matching_bracket(text) == len(text) - 1:
            return self.call(text[1:-1], path)
        environment = re.fullmatch(r"\$(?:::)?env\((\w+)\)", text)
        if environment:
            return os.environ.get(environment.group(1), Unresolved(text))
        whole = re.fullmatch(r"\$\{?(?:::)?(\w+)\}?", text)
        if whole:
            return self.variables.get(whole.group(1), Unresolved(text))
        if "[" in text:
            return Unresolved(text)

        def substitute(match):
            value = self.variables.get(match.group(1))
            if not isinstance(value, str):
                raise KeyError(match.group(1))
            return value
        try:
            return re.sub(r"\$\{?(?:::)?(\w+)\}?", substitute, text)
        except KeyError:
            return Unresolved(text)

    def call(self, text, path):
        commands, _ = split_script(text, path)
        if len(commands) != 1:
            return Unresolved(text)
        words = commands[0].words
        name = commands[0].name
        values = [self.evaluate(word, path) for word in words[1:]]
        if name in OBJECT_COMMANDS:
            kind = name[len("get_"):].rstrip("s")
            items, skip = [], None
            for word, value in zip(words[1:], values):
                if skip:
                    if skip == "-of_objects":
                        items.append((kind, f"-of_objects {word.text}"))
                    skip = None
                elif word.text in OBJECT_OPTIONS:
                    skip = word.text
                elif word.text.startswith("-"):
                    continue
                elif isinstance(value, Objects):
                    items += value.items
                elif isinstance(value, str):
                    items += [(kind, pattern) for pattern in value.split()]
                else:
                    return Unresolved(text)
            return Objects(items or [(kind, text)])
        if name in ALL_COMMANDS:
            return Objects([(name, " ".join(word.text for word in words))])
        if name == "list" and all(isinstance(value, str) for value in values):
            return " ".join(values)
        if name == "info" and len(words) == 2 and words[1].text == "script":
            return path
        if name == "file" and values and all(isinstance(value, str) for value in values):
            if values[0] == "dirname" and len(values) == 2:
                return os.path.dirname(values[1])
            if values[0] == "join":
                return os.path.join(*values[1:])
        return Unresolved(text)

    def objects(self, word, path, shown, line):
        value = self.evaluate(word, path)
        if isinstance(value, Objects):
            return value.names()
        if isinstance(value, str):
            return value.split()
        raise Unreadable(f"{shown}:{line}: cannot resolve {value.text}")

    def parse(self, command, path, shown):
        """Command, switches, value and objects of one exception as written"""
        name = command.name
        flags, roles, positional = set(), {}, []
        words = iter(command.words[1:])
        for word in words:
            if word.expand:
                raise Unreadable(f"{shown}:{command.line}: {name} takes {{*}}{word.text}, which this check cannot follow")
            text = word.text
            if word.kind == "bare" and text in OPTION_ROLES:
                argument = next(words, None)
                if argument is None:
                    raise Unreadable(f"{shown}:{command.line}: {text} has no argument")
                role = OPTION_ROLES[text]
                if text in EDGE_OPTIONS:
                    flags.add(EDGE_OPTIONS[text])
                if role == "group":
                    roles.setdefault("group", []).append(self.objects(argument, path, shown, command.line))
                elif role:
                    roles.setdefault(role, []).extend(self.objects(argument, path, shown, command.line))
            elif word.kind == "bare" and text.startswith("-") and not is_number(text):
                flags.add(text)
            else:
                positional.append(word)
        value = None
        if name in TAKES_VALUE:
            if not positional:
                raise Unreadable(f"{shown}:{command.line}: {name} without a value")
            value = self.evaluate(positional.pop(0), path)
            if not isinstance(value, str):
                raise Unreadable(f"{shown}:{command.line}: cannot resolve the value of {name}")
            value = normal_value(value)
        for word in positional:
            roles.setdefault("on", []).extend(self.objects(word, path, shown, command.line))
        return {"mode": self.mode, "command": name, "flags": tuple(sorted(flags)), "value": value,
                "roles": roles, "where": f"{shown}:{command.line}"}


def shown_path(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def matching_bracket(text):
    depth = 0
    for index, character in enumerate(text):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
            if depth == 0:
                return index
    return -1


def is_number(text):
    try:
        float(text)
        return True
    except ValueError:
        return False


def normal_value(text):
    return f"{float(text):g}" if is_number(text) else text


def written_reason(command, lines, comments, by_line):
    """Comment lines right above an exception, over any variables set for it, or after it on its line"""
    reason, number = [], command.line - 1
    while number >= 1:
        if number in comments and lines[number - 1].lstrip().startswith("#"):
            reason.insert(0, comments[number])
        elif reason or not lines[number - 1].strip():
            break
        elif number in by_line and by_line[number].name == "set":
            number = by_line[number].line
        else:
            break
        number -= 1
    if not reason and command.end_line in comments:
        reason = [comments[command.end_line]]
    return [re.sub(r"^;?\s*#\s?", "", text) for text in reason]


# Keys

def atoms(command, flags, value, roles):
    """Exception keys, one object pair at a time, so that grouping in the SDC or the table does not matter"""
    head = (command, tuple(sorted(flags)), value)
    if command == "set_clock_groups":
        groups = roles.get("group", [])
        return {head + (("between", frozenset(pair)),)
                for first, second in itertools.combinations(groups, 2) for pair in itertools.product(first, second)}
    if command in PATH_EXCEPTIONS:
        starts = roles.get("from") or ["*"]
        ends = roles.get("to") or ["*"]
        through = tuple(sorted(roles.get("through", [])))
        return {head + (("from", start), ("to", end), ("through", through)) for start in starts for end in ends}
    found = set()
    extra = tuple((role, tuple(sorted(names))) for role, names in sorted(roles.items()) if role != "on")
    for name in roles.get("on") or ["*"]:
        found.add(head + (("on", name),) + extra)
    return found


def show(exception):
    parts = [exception["command"]] + ([exception["value"]] if exception["value"] is not None else [])
    parts += exception["flags"]
    for role, names in exception["roles"].items():
        if role == "group":
            parts += [f"-group {{{' '.join(group)}}}" for group in names]
        elif role == "on":
            parts.append(" ".join(names))
        else:
            parts.append(f"-{role} {' '.join(names) if len(names) == 1 else '{' + ' '.join(names) + '}'}")
    return " ".join(parts)


def show_atom(atom):
    command, flags, value, *roles = atom
    parts = [command] + ([value] if value is not None else []) + list(flags)
    for role, name in roles:
        if isinstance(name, frozenset):
            name = " and ".join(sorted(name))
        elif isinstance(name, tuple):
            name = " ".join(name)
        if name and name != "*":
            parts.append(f"{role} {name}")
    return " ".join(parts)


# Table reading

def read_table(path, modes):
    """Rows of the exception list-table, each with its mode, reason and keys"""
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    step(f"reading the table in {shown_path(path)}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    section = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == SECTION and re.fullmatch(r"([=\-~^\"'`#*+])\1+", lines[index + 1].strip()):
            section = index + 2
            break
    if section is None:
        raise Unreadable(f"{path} has no section {SECTION}")
    end = section
    while end < len(lines) - 1 and not (lines[end].strip() and re.fullmatch(r"([=\-~^\"'`#*+])\1+", lines[end + 1].strip())
                                        and len(lines[end + 1].strip()) >= len(lines[end].strip())):
        end += 1
    rows, header_rows = table_rows(lines[section:end])
    if not rows:
        raise Unreadable(f"{path} has no list-table under {SECTION}")
    header = [cell.lower() for cell in rows[0]] if header_rows else []
    columns = {}
    for name in ("exception", "mode", "reason"):
        if name not in header:
            raise Unreadable(f"the table under {SECTION} has no column {name.title()}")
        columns[name] = header.index(name)
    entries = []
    for number, row in enumerate(rows[header_rows:], start=1):
        row = row + [""] * (len(header) - len(row))
        text = row[columns["exception"]]
        entry = {"number": number, "text": text, "reason": row[columns["reason"]].strip(), "modes": [], "atoms": set()}
        entry["modes"] = [mode for mode in re.split(r"\s*(?:,|\band\b)\s*", row[columns["mode"]].strip()) if mode]
        if not entry["modes"]:
            fault(f"table row {number} ({short(text)}) has no mode")
        for mode in entry["modes"]:
            if mode not in modes:
                fault(f"table row {number} ({short(text)}) names mode {mode}, which has no SDC here")
        try:
            entry["atoms"] = row_atoms(text, shared_variables(modes))
        except Unreadable as problem:
            fault(f"table row {number} ({short(text)}): {problem}")
        entries.append(entry)
    return entries


def table_rows(lines):
    rows, header_rows, inside, indent = [], 0, False, 0
    for line in lines:
        directive = re.match(r"^(\s*)\.\. list-table::", line)
        if directive:
            if rows:
                break
            inside, indent = True, len(directive.group(1))
            continue
        if not inside:
            continue
        if line.strip() and len(line) - len(line.lstrip()) <= indent:
            break
        option = re.match(r"^\s*:header-rows:\s*(\d+)", line)
        if option:
            header_rows = int(option.group(1))
            continue
        row = re.match(r"^\s*\* - ?(.*)$", line)
        cell = re.match(r"^\s*- ?(.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif line.strip() and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
    return rows, header_rows


def short(text):
    return text if len(text) <= 60 else text[:57] + "..."


# A row names a command in a literal (``set_max_delay 1250 -ignore_clock_latency``), then its
# objects after on, from, to, through or between (both ways). A clause after "with" names a
# second command on the same objects unless it names objects of its own.
ROLE_WORDS = {"on", "from", "to", "through", "between"}


def shared_variables(modes):
    """Variables that every mode's SDC sets to the same string, which a row's literal may name"""
    shared = None
    for reader in modes.values():
        values = {name: value for name, value in reader.variables.items() if isinstance(value, str)}
        shared = values if shared is None else {name: value for name, value in shared.items()
                                                if values.get(name) == value}
    return shared or {}


def row_atoms(text, variables=None):
    tokens = re.findall(r"``(.+?)``|(\w+)", text)
    clauses, current = [], []
    for literal, word in tokens:
        if word == "with":
            clauses.append(current)
            current = []
        else:
            current.append((literal, word))
    clauses.append(current)

    found, first_roles = set(), None
    for clause in clauses:
        literals = [index for index, (literal, _) in enumerate(clause) if literal]
        if not literals or not re.match(r"(set|create)_\w+", clause[literals[0]][0]):
            raise Unreadable(f"no command literal in '{' '.join(l or w for l, w in clause)}'")
        command, flags, value, roles = parse_literal(clause[literals[0]][0], variables)
        role = None
        for literal, word in clause[literals[0] + 1:]:
            if word in ROLE_WORDS:
                role = word
            elif literal:
                if role is None:
                    raise Unreadable(f"``{literal}`` has no on, from, to, through or between before it")
                roles.setdefault(role, []).append(literal)
        if first_roles is None:
            first_roles = roles
        elif not roles:
            roles = first_roles
        found |= expand(command, flags, value, roles)
    return found


def parse_literal(literal, variables=None):
    commands, _ = split_script(literal, "table")
    if len(commands) != 1 or commands[0].name not in EXCEPTIONS:
        raise Unreadable(f"``{literal}`` is not an exception command")
    reader = Reader("table")
    reader.variables = dict(variables or {})
    exception = reader.parse(commands[0], "table", "table")
    return exception["command"], set(exception["flags"]), exception["value"], exception["roles"]


def expand(command, flags, value, roles):
    roles = dict(roles)
    between = roles.pop("between", None)
    if between is None:
        return atoms(command, flags, value, roles)
    if len(between) != 2:
        raise Unreadable(f"between names {len(between)} objects, not two")
    if command == "set_clock_groups":
        return atoms(command, flags, value, {"group": [[between[0]], [between[1]]]})
    found = set()
    for start, end in (between, between[::-1]):
        found |= atoms(command, flags, value, {**roles, "from": [start], "to": [end]})
    return found


# Check

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE", help="one mode's SDC")
    parser.add_argument("--doc", required=True, help="the integration notes with the exception table")
    arguments = parser.parse_args()

    try:
        modes = {}
        for item in arguments.sdc:
            mode, _, path = item.partition("=")
            if not mode or not path:
                raise Unreadable(f"--sdc {item} is not MODE=FILE")
            modes[mode] = Reader(mode, path)
        exceptions = [exception for reader in modes.values() for exception in reader.exceptions]
        for mode, reader in modes.items():
            step(f"{len(reader.exceptions)} exceptions in mode {mode}")
        entries = read_table(arguments.doc, modes)
        step(f"{len(entries)} rows in the table")
    except (Unreadable, OSError, UnicodeDecodeError) as problem:
        print(f"check-exceptions: FAIL, cannot run: {problem}")
        return 2
    if not exceptions and not entries:
        print("check-exceptions: FAIL, cannot run: no exception in any SDC and no row in the table")
        return 2

    # Keys of the table by mode, and of the SDC by mode
    listed = {}
    for entry in entries:
        for mode in entry["modes"]:
            for atom in entry["atoms"]:
                listed.setdefault((mode, atom), []).append(entry["number"])
    held = {}
    for exception in exceptions:
        exception["atoms"] = atoms(exception["command"], exception["flags"], exception["value"], exception["roles"])
        for atom in exception["atoms"]:
            held.setdefault((exception["mode"], atom), []).append(exception["where"])

    step("exceptions against the table")
    for exception in exceptions:
        rows = sorted({row for atom in exception["atoms"] for row in listed.get((exception["mode"], atom), [])})
        missing = [atom for atom in exception["atoms"] if (exception["mode"], atom) not in listed]
        exception["rows"] = rows
        if missing:
            fault(f"{exception['mode']}: {exception['where']} {show(exception)} has no table row for "
                  + "; ".join(show_atom(atom) for atom in sorted(missing, key=str)))
        if not exception["reason"]:
            fault(f"{exception['mode']}: {exception['where']} {show(exception)} has no comment above it")

    step("table rows against the SDC")
    for entry in entries:
        if not entry["reason"]:
            fault(f"table row {entry['number']} ({short(entry['text'])}) has no reason")
        if not entry["modes"]:
            fault(f"table row {number} ({short(text)}) has no mode")
        for mode in entry["modes"]:
            if mode not in modes:
                continue
            for atom in sorted(entry["atoms"], key=str):
                if (mode, atom) not in held:
                    fault(f"table row {entry['number']} ({short(entry['text'])}) names {show_atom(atom)} in {mode}, "
                          f"which no SDC of that mode holds")

    # Summary
    print()
    width = max([len(exception["where"]) for exception in exceptions] + [5])
    print(f"{'mode':<5} {'where':<{width}} {'row':<5} exception, with the comment above it")
    for exception in exceptions:
        rows = ",".join(map(str, exception["rows"])) or "-"
        print(f"{exception['mode']:<5} {exception['where']:<{width}} {rows:<5} {show(exception)}")
        for line in exception["reason"] or ["(no comment)"]:
            print(f"{'':<{width + 12}}# {line}")
    print()
    print(f"{'row':<5} {'modes':<11} {'keys':<5} {'reason':<7} exception")
    for entry in entries:
        print(f"{entry['number']:<5} {','.join(entry['modes']):<11} {len(entry['atoms']):<5} "
              f"{'yes' if entry['reason'] else 'none':<7} {short(entry['text'])}")
    print()

    if faults:
        print(f"check-exceptions: FAIL, {len(faults)} faults")
        return 1
    print(f"check-exceptions: PASS, {len(exceptions)} exceptions in {len(modes)} modes, each in the table with a "
          f"comment, and {len(entries)} rows, each held by the SDC with a reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
