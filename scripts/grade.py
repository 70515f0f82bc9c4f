#!/usr/bin/env python3
"""Speed-grade functions: the core period of a level, and a level's design description.

  grade.py period CONFIG            print CORE_PERIOD_NS, which every [[mode]] of the
                                    sign-off configuration CONFIG must give alike
  grade.py design SRC OUT PERIOD    write SRC's design description to OUT with the core
                                    clock's period and target set to PERIOD

The design description is rewritten on its core clock's line alone, so that every
other byte of it stays the same; a line that is missing or not found once stops it.
"""
import re
import sys
import tomllib


def fail(text):
    sys.exit(f"grade.py: {text}")


def period(config):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    modes = data.get("mode", [])
    if not modes:
        fail(f"{config} has no [[mode]]")
    values = set()
    for mode in modes:
        value = mode.get("vars", {}).get("CORE_PERIOD_NS")
        if value is None:
            fail(f"mode {mode.get('name')} of {config} sets no CORE_PERIOD_NS")
        values.add(value)
    if len(values) != 1:
        fail(f"the modes of {config} give different core periods: {sorted(values)}")
    value = values.pop()
    try:
        if float(value) <= 0:
            raise ValueError
    except ValueError:
        fail(f"CORE_PERIOD_NS of {config} is no positive number: {value!r}")
    print(value)


CORE_LINE = re.compile(r'(\{"port": "core_clk", "period_ns": )[0-9.]+(, "target_ns": )[0-9.]+(\})')


def design(source, out, value):
    float(value)
    with open(source) as handle:
        text = handle.read()
    text, count = CORE_LINE.subn(lambda m: f"{m.group(1)}{value}{m.group(2)}{value}{m.group(3)}", text)
    if count != 1:
        fail(f"{source} has {count} core clock entries of the expected form, not 1")
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "period":
        period(sys.argv[2])
    elif len(sys.argv) == 5 and sys.argv[1] == "design":
        design(*sys.argv[2:])
    else:
        fail(__doc__)
