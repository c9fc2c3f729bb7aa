#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_config.py : write the feed points of the supply bumps into a sign-off
#                   configuration
# -----------------------------------------------------------------------------
# Usage: power_config.py SOURCES CONFIG [--check]
#
# SOURCES holds a comment line and one 'sources.NET = [...]' line a supply
# net, as written from the routed layout. Each such line of the [power]
# table of CONFIG is replaced by the generated one, and the comment above
# the table names the bump arrangement. The script stops if a net of
# SOURCES has no line in CONFIG or CONFIG has a net that SOURCES lacks, so
# that no stale feed point survives. With --check, CONFIG is left as it is
# and the script fails if its feed points differ from those of SOURCES.
import re
import sys


def main() -> int:
    arguments = sys.argv[1:]
    check = "--check" in arguments
    arguments = [argument for argument in arguments if argument != "--check"]
    if len(arguments) != 2:
        print("usage: power_config.py SOURCES CONFIG [--check]", file=sys.stderr)
        return 2
    sources_path, config_path = arguments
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
    if check:
        stale = sorted(net for net in generated if generated[net] not in config)
        if stale:
            print(f"power_config: the feed points of {', '.join(stale)} in {config_path} differ from {sources_path}",
                  file=sys.stderr)
            return 1
        print(f"power_config: {config_path} holds the feed points of {sources_path}")
        return 0
    with open(config_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for net in sorted(generated):
        print(f"{net}: {generated[net].count('[') - 1} feed points written to {config_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
