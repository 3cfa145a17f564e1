#!/usr/bin/env python3
# Trace differences between two instances

import sys


def read_trace(path):
    names = {}
    scope = []
    values = {}
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
            elif words[0][0] in "01xz" and len(words) == 1:
                values[words[0][1:]] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2:
                values[words[1]] = words[0][1:]
    return names, values


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: trace_differences.py TRACE.vcd FIRST SECOND")
    path, first, second = sys.argv[1:]
    names, values = read_trace(path)

    # pair the signals of the two instances by their names below the instance
    signals = {}
    for code, paths in names.items():
        for name in paths:
            for side, instance in enumerate((first, second)):
                if name.startswith(instance + "."):
                    signals.setdefault(name[len(instance) + 1:], [None, None])[side] = code
    if not signals:
        sys.exit(f"trace_differences: no signal of {first} or {second} in {path}")

    # compare the values of the last step
    differing = []
    for name, (one, other) in sorted(signals.items()):
        if one is None or other is None:
            continue
        if values.get(one, "0").lstrip("0") != values.get(other, "0").lstrip("0"):
            differing.append(name)
    print(f"trace_differences: {len(differing)} signals of {first} and {second} differ in the last step of {path}")
    for name in differing:
        print(f"  {name}")


if __name__ == "__main__":
    main()
