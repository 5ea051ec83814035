"""Compares a resolved hand-off SDC with the project's constraints of its mode."""

import argparse
import re
import sys

# Commands that a resolved SDC may hold, and the queries inside them
COMMANDS = {
    "set_units", "current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_load",
    "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_clock_groups", "set_disable_timing",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "list"}

# The resolved file names one reference register per clock, picked by the
# writing session. The sign-off's at_mean_arrival, run by another timer, may pick a
# neighbour a fraction of a ps away from it (0.41 ps on the routed run), so
# slacks may differ by up to 1 ps. Any larger gap is a different constraint.
TOLERANCE_PS = 1.0

failures = []


def fail(kind, text):
    failures.append(f"handoff sdc: FAIL {kind}: {text}")


def commands(text):
    """Tcl commands of a file, with continued lines joined."""
    text = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def lint(path):
    count = 0
    for number, line in commands(open(path).read()):
        count += 1
        # Braces quote names literally, so only what stands outside them counts
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        word = bare.split()[0]
        if word not in COMMANDS:
            fail("lint", f"{path} line {number}: command '{word}' is not plain SDC")
            continue
        if "$" in bare:
            fail("lint", f"{path} line {number}: Tcl variable in '{line[:80]}'")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in QUERIES:
                fail("lint", f"{path} line {number}: '[{query}' computes a value")
    return count


def read_messages(path):
    inside = False
    messages = []
    for line in open(path, errors="replace"):
        if "handoff sdc: read_sdc begin" in line:
            inside = True
        elif "handoff sdc: read_sdc end" in line:
            return messages
        elif inside and re.search(r"warning|error", line, re.IGNORECASE):
            messages.append(line.strip())
    fail("read", f"{path}: read_sdc did not finish")
    return messages


def table(path):
    rows = {"clock": {}, "endpoint": {}, "port": {}}
    counts = {}
    for line in open(path):
        words = line.split(maxsplit=1)
        kind = words[0]
        if kind in ("unconstrained", "findings"):
            counts[kind] = int(words[1])
            continue
        fields = re.findall(r"\{[^}]*\}|\S+", line)
        name = fields[1].strip("{}")
        rows[kind][name] = fields[2:]
    for kind in ("unconstrained", "findings"):
        if kind not in counts:
            fail("table", f"{path} has no {kind} count")
    return rows, counts


def timed(rows, column):
    return {name: float(values[column]) for name, values in rows.items() if values[column] != "INF"}


def compare(kind, reference, resolved):
    worst = 0.0
    for column, side in ((0, "setup"), (1, "hold")):
        expected = timed(reference, column)
        found = timed(resolved, column)
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        if missing:
            fail("endpoints", f"{len(missing)} {kind}s timed for {side} only by the project's constraints, "
                              f"such as {', '.join(missing[:3])}")
        if extra:
            fail("endpoints", f"{len(extra)} {kind}s timed for {side} only by the resolved SDC, "
                              f"such as {', '.join(extra[:3])}")
        gaps = sorted(((abs(found[name] - expected[name]), name) for name in set(expected) & set(found)),
                      reverse=True)
        if gaps and gaps[0][0] > TOLERANCE_PS:
            over = [gap for gap in gaps if gap[0] > TOLERANCE_PS]
            gap, name = over[0]
            fail("slack", f"{len(over)} {kind}s differ in {side} slack by more than {TOLERANCE_PS} ps, "
                          f"worst {name}: {expected[name]:.3f} ps by the project's constraints, "
                          f"{found[name]:.3f} ps resolved")
        if gaps:
            worst = max(worst, gaps[0][0])
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True, help="resolved SDC")
    parser.add_argument("--reference", required=True, help="table under the project's constraints")
    parser.add_argument("--resolved", required=True, help="table under the resolved SDC")
    parser.add_argument("--log", required=True, help="log of the session that read the resolved SDC")
    args = parser.parse_args()

    lines = lint(args.sdc)
    for message in read_messages(args.log):
        fail("read", f"read_sdc of {args.sdc}: {message}")

    reference, reference_counts = table(args.reference)
    resolved, resolved_counts = table(args.resolved)
    if reference["clock"] != resolved["clock"]:
        fail("clocks", f"project {reference['clock']}, resolved {resolved['clock']}")
    for kind in ("unconstrained", "findings"):
        if reference_counts.get(kind) != resolved_counts.get(kind):
            fail("endpoints", f"check_setup {kind}: {reference_counts.get(kind)} by the project's constraints, "
                              f"{resolved_counts.get(kind)} resolved")
    worst = max(compare("endpoint", reference["endpoint"], resolved["endpoint"]),
                compare("port", reference["port"], resolved["port"]))

    setup = len(timed(resolved["endpoint"], 0))
    hold = len(timed(resolved["endpoint"], 1))
    ports = len(timed(resolved["port"], 0).keys() | timed(resolved["port"], 1).keys())
    print(f"handoff sdc: {args.mode}: {lines} commands, clocks "
          f"{', '.join(f'{name} {values[0]} ps' for name, values in resolved['clock'].items())}, "
          f"{setup} setup and {hold} hold endpoints, {ports} ports timed, "
          f"{resolved_counts.get('unconstrained')} unconstrained, largest slack gap {worst:.3f} ps")
    for line in failures:
        print(line)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
