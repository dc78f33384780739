#!/usr/bin/env python3
"""Compare two port traces of sre_top cycle by cycle."""

import itertools
import re
import sys

END_MARK = "# end after "
SHOWN_PORTS = 8
ROW = re.compile(r"\d+ \d+\.\d+( [0-9a-fA-FxXzZ]+)+")


class TraceError(Exception):
    pass


class Trace:
    def __init__(self, path):
        self.path = path
        try:
            self.file = open(path)
        except OSError as error:
            raise TraceError(f"{path}: {error.strerror}")
        header = self.file.readline()
        if not header.startswith("# cycle "):
            raise TraceError(f"{path}: no column header")
        self.names = header[2:].split()
        self.cycles = 0
        self.line_number = 1

    # Yields the fields of each cycle and checks the closing line's count.
    def rows(self):
        for line in self.file:
            self.line_number += 1
            if line.startswith(END_MARK):
                closing = line[len(END_MARK):].split()
                if not closing or not closing[0].isdigit() or int(closing[0]) != self.cycles:
                    raise TraceError(f"{self.path}:{self.line_number}: closing line does not match"
                                     f" {self.cycles} cycles")
                if self.file.readline():
                    raise TraceError(f"{self.path}: lines after the closing line")
                return
            fields = line.split()
            if (len(fields) != len(self.names) or fields[0] != str(self.cycles)
                    or not ROW.fullmatch(" ".join(fields))):
                raise TraceError(f"{self.path}:{self.line_number}: line does not parse: {line[:80].rstrip()}")
            self.cycles += 1
            yield fields
        raise TraceError(f"{self.path}: no closing line, the run was cut short")


def compare(reference, candidate):
    if reference.names != candidate.names:
        raise TraceError("the two traces have different columns")

    # column 0 is the cycle, column 1 its time
    first = None
    differing = 0
    for reference_row, candidate_row in itertools.zip_longest(reference.rows(), candidate.rows()):
        if reference_row is None or candidate_row is None:
            differing += 1
            if first is None:
                first = (reference_row, candidate_row)
        elif reference_row[1:] != candidate_row[1:]:
            differing += 1
            if first is None:
                first = (reference_row, candidate_row)

    if first is None:
        print(f"PASS port traces: {reference.cycles} cycles of {len(reference.names) - 2} ports, no difference")
        return 0

    reference_row, candidate_row = first
    if reference_row is None or candidate_row is None:
        print(f"FAIL port traces: the reference has {reference.cycles} cycles and the candidate"
              f" {candidate.cycles}, and the first {min(reference.cycles, candidate.cycles)} match")
        return 1
    print(f"FAIL port traces: first difference at cycle {reference_row[0]} ({reference_row[1]} ns),"
          f" {differing} cycles differ")
    shown = 0
    for name, reference_value, candidate_value in zip(reference.names[1:], reference_row[1:], candidate_row[1:]):
        if reference_value != candidate_value and shown < SHOWN_PORTS:
            print(f"  {name}: {reference_value} in the reference, {candidate_value} in the candidate")
            shown += 1
    if reference.cycles != candidate.cycles:
        print(f"  the reference has {reference.cycles} cycles and the candidate {candidate.cycles}")
    return 1


# A trace that cannot be read exits 2 rather than 1, so that a broken run
# is never taken for a difference found.
def main():
    if len(sys.argv) != 3:
        print("usage: compare_traces.py REFERENCE CANDIDATE", file=sys.stderr)
        return 2
    try:
        return compare(Trace(sys.argv[1]), Trace(sys.argv[2]))
    except TraceError as error:
        print(f"FAIL port traces: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
