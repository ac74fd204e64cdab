#!/usr/bin/env python3
"""One-line faults of the RTL that the top-level bench must catch.

The list (tests/cases/bench_faults.txt) gives one fault a line, in five
fields split by ' | ':

    FILE:LINE | TEXT OF THE LINE | FAULTY TEXT | PLUSARGS | CASE

'count LIST' prints the number of faults. 'apply LIST N FOLDER' checks that
line LINE of FILE holds TEXT OF THE LINE (leading and trailing blanks
aside), writes a copy of FILE into FOLDER with that text replaced by FAULTY
TEXT, and writes FOLDER/file, FOLDER/plusargs and FOLDER/case for the make
target, which runs the bench on the copy and needs CASE to print as failed.
A malformed line, a line number outside the file, a text that differs, or
a fault that leaves the line as it was ends the script with status 1.
"""
import os
import sys


def faults(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split(" | ")]
            if len(fields) != 5 or ":" not in fields[0] or not all(fields[i] for i in (0, 1, 3, 4)):
                sys.exit(f"{path}:{number}: not FILE:LINE | TEXT | FAULTY TEXT | PLUSARGS | CASE")
            where, text, faulty, plusargs, case = fields
            file, line_number = where.rsplit(":", 1)
            if not line_number.isdigit():
                sys.exit(f"{path}:{number}: line number '{line_number}' is not a number")
            entries.append((file, int(line_number), text, faulty, plusargs, case))
    if not entries:
        sys.exit(f"{path}: no fault listed")
    return entries


def apply(path, index, folder):
    entries = faults(path)
    if not 1 <= index <= len(entries):
        sys.exit(f"{path}: no fault {index} of {len(entries)}")
    file, line_number, text, faulty, plusargs, case = entries[index - 1]
    with open(file) as handle:
        lines = handle.read().split("\n")
    if not 1 <= line_number <= len(lines):
        sys.exit(f"{file} has no line {line_number}")
    line = lines[line_number - 1]
    if line.strip() != text:
        sys.exit(f"{file}:{line_number} holds '{line.strip()}', not '{text}'")
    if faulty == text:
        sys.exit(f"{file}:{line_number}: the fault leaves the line as it was")
    indent = line[:len(line) - len(line.lstrip())]
    lines[line_number - 1] = indent + faulty
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, os.path.basename(file)), "w") as handle:
        handle.write("\n".join(lines))
    for name, value in (("file", file), ("where", f"{file}:{line_number}"), ("plusargs", plusargs),
                        ("case", case)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(value + "\n")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "count":
        print(len(faults(sys.argv[2])))
    elif len(sys.argv) == 5 and sys.argv[1] == "apply" and sys.argv[3].isdigit():
        apply(sys.argv[2], int(sys.argv[3]), sys.argv[4])
    else:
        sys.exit("usage: bench_faults.py count LIST | apply LIST N FOLDER")


if __name__ == "__main__":
    main()
