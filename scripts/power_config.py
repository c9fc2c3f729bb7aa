#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_config.py : write the feed points of the supply bumps into a sign-off
#                   configuration
# -----------------------------------------------------------------------------
# Usage: power_config.py SOURCES CONFIG
#
# SOURCES holds a comment line and one 'sources.NET = [...]' line a supply
# net, as written from the routed layout. Each such line of the [power]
# table of CONFIG is replaced by the generated one, and the comment above
# the table names the bump arrangement. The script stops if a net of
# SOURCES has no line in CONFIG or CONFIG has a net that SOURCES lacks, so
# that no stale feed point survives.
import re
import sys


def main() -> int:
    if len(sys.argv) != 3:
        print("usage: power_config.py SOURCES CONFIG", file=sys.stderr)
        return 2
    sources_path, config_path = sys.argv[1:]
    with open(sources_path) as handle:
        lines = handle.read().splitlines()
    comment = [line for line in lines if line.startswith("#")]
    generated = {}
    for line in lines:
        match = re.match(r"sources\.(\w+) = \[.+\]$", line)
        if match:
            generated[match.group(1)] = line
        elif line and not line.startswith("#"):
            print(f"power_config: unparsed line in {sources_path}: {line[:60]}", file=sys.stderr)
            return 1
    if not generated or len(comment) != 1:
        print(f"power_config: {sources_path} holds no feed points or no comment line", file=sys.stderr)
        return 1

    with open(config_path) as handle:
        config = handle.read().splitlines()
    out = []
    seen = set()
    for line in config:
        match = re.match(r"sources\.(\w+) = ", line)
        if match:
            net = match.group(1)
            if net not in generated:
                print(f"power_config: {config_path} feeds {net}, which {sources_path} lacks", file=sys.stderr)
                return 1
            out.append(generated[net])
            seen.add(net)
        elif line.startswith("# Feed points:"):
            out.append("# Feed points: " + comment[0].lstrip("# ") + ",")
        else:
            out.append(line)
    missing = sorted(set(generated) - seen)
    if missing:
        print(f"power_config: {config_path} has no sources line for {', '.join(missing)}", file=sys.stderr)
        return 1
    with open(config_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for net in sorted(generated):
        print(f"{net}: {generated[net].count('[') - 1} feed points written to {config_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
