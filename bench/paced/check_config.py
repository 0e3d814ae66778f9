#!/usr/bin/env python3
# Paced configuration against the block's

import sys
import tomllib

# Entries that only the paced configuration sets
OWN_TABLES = ("design", "power", "goal")
OWN_VARS = ("run",)


def read(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def main(argv):
    if len(argv) != 2:
        print("usage: check_config.py BLOCK_CONFIG PACED_CONFIG")
        return 2
    block = read(argv[0])
    paced = read(argv[1])
    paced["vars"] = {name: value for name, value in paced.get("vars", {}).items() if name not in OWN_VARS}

    # Compare every other entry, tables and arrays of tables whole
    differ = [key for key in sorted(set(block) | set(paced)) if key not in OWN_TABLES and block.get(key) != paced.get(key)]
    if differ:
        print("paced-config: FAIL, %s differs from %s in %s" % (argv[1], argv[0], ", ".join(differ)))
        return 1
    print("paced-config: %s holds the entries of %s, apart from %s and vars.%s"
          % (argv[1], argv[0], " and ".join(OWN_TABLES), ", vars.".join(OWN_VARS)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
