#!/usr/bin/env python3
# ============================================================================
# splice_def.py    Routed nets of one DEF spliced into another
# ============================================================================

import sys
from pathlib import Path


def fail(message):
    print(f"splice_def: {message}")
    sys.exit(2)


def net_entries(path):
    """The NETS section's entries by net name, and the section's line span."""
    try:
        lines = Path(path).read_text().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    starts = [index for index, line in enumerate(lines) if line.startswith("NETS ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} has no single NETS section")
    entries = {}
    order = []
    current = None
    for index in range(starts[0] + 1, ends[0]):
        line = lines[index]
        if line.lstrip().startswith("- "):
            if current is not None:
                fail(f"{path} line {index + 1}: entry {current[0]} not closed")
            current = (line.split()[1], [line])
        elif current is not None:
            current[1].append(line)
        elif line.strip():
            fail(f"{path} line {index + 1} unreadable: {line.strip()!r}")
        if current is not None and line.rstrip().endswith(";"):
            name, text = current
            if name in entries:
                fail(f"{path}: net {name} listed twice")
            entries[name] = "".join(text)
            order.append(name)
            current = None
    if current is not None:
        fail(f"{path}: entry {current[0]} not closed")
    return lines, starts[0], ends[0], entries, order


def read_names(path):
    try:
        return [name for name in Path(path).read_text().split() if name]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def main():
    # A net listed in the optional FREED file was routed in the base DEF and
    # rerouted because it blocked the change, so its routing is replaced
    if len(sys.argv) not in (5, 6):
        fail("usage: splice_def.py BASE.def ROUTED.def NETS.txt OUT.def [FREED.txt]")
    base_path, routed_path, names_path, out_path = sys.argv[1:5]
    names = read_names(names_path)
    freed = set(read_names(sys.argv[5])) if len(sys.argv) == 6 else set()
    if not names:
        fail(f"{names_path} names no net")
    lines, start, end, base, order = net_entries(base_path)
    _, _, _, routed, _ = net_entries(routed_path)
    for name in names:
        if name not in base:
            fail(f"net {name} not in {base_path}")
        if name not in routed:
            fail(f"net {name} not in {routed_path}")
        if "ROUTED" not in routed[name]:
            fail(f"net {name} has no routing in {routed_path}")
        if "ROUTED" in base[name] and name not in freed:
            fail(f"net {name} is already routed in {base_path}")
        base[name] = routed[name]
    body = "".join(base[name] for name in order)
    text = "".join(lines[: start + 1]) + body + "".join(lines[end:])
    Path(out_path).write_text(text)
    print(f"splice_def: {len(names)} nets spliced from {routed_path} into {out_path}")


if __name__ == "__main__":
    main()
