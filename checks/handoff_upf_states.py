"""Reads back the supplies and power states of the hand-off's RTL UPF against those of its netlist UPF.

Both files are handed over for the same block, so they must declare the same
supply ports, supply nets and their connections, domain supplies, port states
and power-state table. The commands are compared word by word, with the
whitespace inside braces and line continuations normalized; their order is
not compared. A command that this reader does not know fails the read.
"""

import argparse
import sys
from collections import Counter

# The commands of supplies and power states, which must agree
STATE_COMMANDS = ("create_supply_port", "create_supply_net", "connect_supply_net",
                  "set_domain_supply_net", "add_port_state", "create_pst", "add_pst_state")
# Commands that the hand-off's UPFs hold besides those
OTHER_COMMANDS = ("upf_version", "create_power_domain", "set_isolation", "map_isolation_cell")

failures = []


def fail(kind, text):
    failures.append(f"handoff upf: FAIL {kind}: {text}")


def words_of(command):
    """Splits a command into words; a braced group is one word with its inner whitespace collapsed."""
    words, word, depth = [], "", 0
    for char in command:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced '}}' in: {command}")
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise ValueError(f"unbalanced '{{' in: {command}")
    if word:
        words.append(word)
    return tuple("{" + " ".join(w[1:-1].split()) + "}" if w.startswith("{") and w.endswith("}") else w
                 for w in words)


def commands_of(path, label):
    """The file's commands as word tuples; None when the file can't be read."""
    commands, pending, start = [], "", 0
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail("read", f"{label}: {error}")
        return None
    for number, line in enumerate(lines, 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not pending:
            start = number
        stripped = line.rstrip()
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        pending += stripped + " "
        if pending.count("{") > pending.count("}"):
            continue
        try:
            words = words_of(pending)
        except ValueError as error:
            fail("parse", f"{label} line {start}: {error}")
            return None
        pending = ""
        if words[0] not in STATE_COMMANDS + OTHER_COMMANDS:
            fail("parse", f"{label} line {start}: unknown command {words[0]}")
            return None
        commands.append(words)
    if pending:
        fail("parse", f"{label} line {start}: the command does not end")
        return None
    return commands


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True, help="the RTL UPF, rba.upf")
    parser.add_argument("--netlist", required=True, help="the netlist UPF, rba_netlist.upf")
    args = parser.parse_args()

    rtl = commands_of(args.rtl, "rba.upf")
    netlist = commands_of(args.netlist, "rba_netlist.upf")
    if rtl is not None and netlist is not None:
        rtl_states = Counter(words for words in rtl if words[0] in STATE_COMMANDS)
        netlist_states = Counter(words for words in netlist if words[0] in STATE_COMMANDS)
        for name, states in (("rba.upf", rtl_states), ("rba_netlist.upf", netlist_states)):
            for command in ("create_supply_port", "add_port_state", "create_pst", "add_pst_state"):
                if not any(words[0] == command for words in states):
                    fail("states", f"{name} has no {command}")
        for words in sorted(netlist_states - rtl_states):
            fail("states", f"rba_netlist.upf declares '{' '.join(words)}', rba.upf does not")
        for words in sorted(rtl_states - netlist_states):
            fail("states", f"rba.upf declares '{' '.join(words)}', rba_netlist.upf does not")
        if not failures:
            tables = sorted(words[1] for words in rtl_states if words[0] == "add_pst_state")
            print(f"handoff upf: {sum(rtl_states.values())} supply and power-state commands of rba.upf"
                  f" match rba_netlist.upf, power states {', '.join(tables)}")
    for line in failures:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
