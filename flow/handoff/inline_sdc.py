#!/usr/bin/env python3
"""Write a mode SDC with every file that it sources inlined and every sign-off call resolved, so that it reads on its own."""
import argparse
import os
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^(\s*)source\s+(.+?)\s*;?\s*$")
NEXT_TO_SCRIPT = re.compile(r"^\[\s*file\s+join\s+\[\s*file\s+dirname\s+\[\s*info\s+script\s*\]\s*\]\s+(.+?)\s*\]$")
SOURCE_LEFT = re.compile(r"(?:^|[;{\[])\s*source(?:\s|$)")
ABSOLUTE_PATH = re.compile(r"(?<![\w.*\]}])/(?:[\w.+-]+/)+[\w.+-]*")
BUILD_PATH = re.compile(r"(?<![\w.-])build/")
WORD = re.compile(r"[^\s\[\]]+")


class Unresolved(Exception):
    pass


def fail(message):
    print(f"inline_sdc: FAIL {message}")
    sys.exit(1)


def plain_word(text):
    """A literal word without braces or quotes; anything that Tcl would substitute is unresolved."""
    if len(text) >= 2 and text[0] + text[-1] in ("{}", '""'):
        text = text[1:-1]
    if not text or re.search(r"[\s$\[\]\\;]", text):
        return None
    return text


def resolve(argument, script):
    """The file that 'source ARGUMENT' reads, in a file at path SCRIPT."""
    word = plain_word(argument)
    if word is not None:
        return Path(word)
    match = NEXT_TO_SCRIPT.match(argument)
    if match:
        parts = [plain_word(part) for part in match.group(1).split()]
        if parts and None not in parts:
            return script.parent.joinpath(*parts)
    raise Unresolved(argument)


class Arrivals:
    """What each call into the sign-off installation returned when the mode was read on the final layout."""

    def __init__(self, path, mode_sdc, signoff_home, run):
        self.signoff_home = signoff_home.rstrip("/")
        self.run = run
        self.path = path
        self.procs = []
        self.corners = []
        self.values = {}
        self.sourced = False
        self.resolved = 0
        self.call = None
        if path is None:
            return
        sdc = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if line.startswith("#"):
                continue
            elif fields[0] == "sdc" and len(fields) == 2:
                sdc = fields[1]
            elif fields[0] == "corners" and len(fields) == 2:
                self.corners = fields[1].split()
            elif fields[0] == "procs" and len(fields) == 2:
                self.procs = fields[1].split()
            elif fields[0] == "call" and len(fields) == 3:
                command = " ".join(fields[1].split())
                if self.values.get(command, fields[2]) != fields[2]:
                    fail(f"{path}: '{command}' returned {self.values[command]} and {fields[2]} at different calls")
                self.values[command] = fields[2]
            else:
                fail(f"{path}:{number}: unparsed line '{line}'")
        if sdc is None or Path(sdc) != Path(mode_sdc):
            fail(f"{path} was recorded for {sdc}, not {mode_sdc}")
        if not self.corners:
            fail(f"{path} names no corner")
        if self.procs:
            self.call = re.compile(r"\[\s*(" + "|".join(map(re.escape, self.procs)) + r")((?:\s+[^\s\[\]]+)*)\s*\]")

    def is_signoff(self, target):
        return str(target.resolve()).startswith(self.signoff_home + "/")

    def note(self, indent):
        """The line that stands where the sign-off installation was sourced."""
        self.sourced = True
        return (f"{indent}# Mean clock arrival references resolved on the final layout of run {self.run}"
                f" (netlist and SPEF, {' '.join(self.corners)} together)")

    def resolve(self, line):
        if self.call is None or line.lstrip().startswith("#"):
            return line

        def value(match):
            arguments = WORD.findall(match.group(2))
            if any(plain_word(argument) is None for argument in arguments):
                raise Unresolved(f"'{match.group(0)}' has an argument that only the reading session knows")
            command = " ".join([match.group(1)] + [plain_word(argument) for argument in arguments])
            if command not in self.values:
                raise Unresolved(f"'{match.group(0)}' was not called when the mode was read")
            self.resolved += 1
            return self.values[command]

        return self.call.sub(value, line)


def inline(path, stack, output, files, arrivals):
    files.append(path)
    if path.resolve() in stack:
        fail(f"{path} sources itself through {' -> '.join(str(item) for item in stack)}")
    stack = stack + [path.resolve()]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SOURCE.match(line)
        if not match or line.lstrip().startswith("#"):
            try:
                output.append(arrivals.resolve(line))
            except Unresolved as error:
                fail(f"{path}:{number}: {error}")
            continue
        try:
            target = resolve(match.group(2), path)
        except Unresolved as error:
            fail(f"{path}:{number}: unresolved path in 'source {error}'")
        if not target.is_file():
            fail(f"{path}:{number}: source of missing file {target}")
        if arrivals.is_signoff(target):
            # The sign-off installation's code stays out of the hand-off file, and its calls become their values.
            if arrivals.path is None:
                fail(f"{path}:{number}: source of the sign-off installation's {target}, and no record of its calls (--arrivals)")
            output.append(arrivals.note(match.group(1)))
            files.append(target)
            continue
        output.append(f"{match.group(1)}# begin {target.name}")
        inline(target, stack, output, files, arrivals)
        output.append(f"{match.group(1)}# end {target.name}")


def leftovers(lines, root, arrivals):
    """Lines that would still reach outside the file once it stands alone."""
    found = []
    for number, line in enumerate(lines, 1):
        code = "" if line.lstrip().startswith("#") else line
        if SOURCE_LEFT.search(code):
            found.append(f"line {number}: a source command that could not be inlined")
        if re.search(r"info\s+script", code):
            found.append(f"line {number}: info script, which would name the hand-off file")
        if re.search(r"\benv\(", code):
            found.append(f"line {number}: an environment variable")
        if root in line:
            found.append(f"line {number}: the project's folder {root}")
        if arrivals.signoff_home in line:
            found.append(f"line {number}: the sign-off installation {arrivals.signoff_home}")
        for name in arrivals.procs:
            if re.search(r"(?<![\w:])" + re.escape(name) + r"(?![\w])", code):
                found.append(f"line {number}: a call of the sign-off procedure {name}")
        for path in ABSOLUTE_PATH.findall(line):
            found.append(f"line {number}: path {path}")
        if BUILD_PATH.search(line):
            found.append(f"line {number}: a path under build/")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode_sdc")
    parser.add_argument("output")
    parser.add_argument("--title", default="")
    parser.add_argument("--depfile", help="make rule naming every file read")
    parser.add_argument("--arrivals", help="record of the sign-off calls, from flow/handoff/resolve_arrivals.tcl")
    parser.add_argument("--run", default="unnamed", help="run that made the final layout")
    parser.add_argument("--signoff-home", default="/opt/signoff")
    args = parser.parse_args()

    mode_sdc = Path(args.mode_sdc)
    if not mode_sdc.is_file():
        fail(f"no such file {mode_sdc}")
    title = args.title or mode_sdc.stem
    lines = [f"# {title}, generated by flow/handoff/inline_sdc.py from {args.mode_sdc} and the files that it sources",
             "# Times in ps, capacitance in fF"]
    arrivals = Arrivals(args.arrivals, args.mode_sdc, args.signoff_home, args.run)
    files = []
    inline(mode_sdc, [], lines, files, arrivals)
    if arrivals.path is not None and arrivals.procs and not arrivals.sourced:
        fail(f"{args.arrivals} records calls into {args.signoff_home}, which {mode_sdc} does not source")
    problems = leftovers(lines, os.getcwd(), arrivals)
    if problems:
        fail(f"{mode_sdc} does not stand alone: " + "; ".join(problems))

    Path(args.output).write_text("\n".join(lines) + "\n")
    if args.depfile:
        Path(args.depfile).write_text(f"{args.output}: {' '.join(str(path) for path in files)}\n")
    print(f"inline_sdc: PASS {args.output}, {len(lines)} lines, {arrivals.resolved} sign-off calls resolved")


if __name__ == "__main__":
    main()
