"""Compares the port slacks of the hand-off timing model with flat timing of the routed block."""

import argparse
import re
import sys

# The model may time a port at most 2 ps more optimistically than flat
# timing, which covers the interpolation in its tables, and at most 25 ps
# (about 2% of the clk_core period) more pessimistically, where it merges
# registers of different clock arrival into one arc.
OPTIMISTIC_PS = 2.0
PESSIMISTIC_PS = 25.0

# Ports shown in the run record
SAMPLES = ["in_lvl_data[0]", "in_val_valid[6]", "out_ready", "apb_pwdata[0]",
           "out_value[0]", "out_level[55]", "out_valid", "in_lvl_ready[3]", "apb_prdata[0]"]

failures = []


def fail(kind, text):
    failures.append(f"handoff lib: FAIL {kind}: {text}")


def table(path):
    rows = {}
    for line in open(path):
        fields = [field.strip("{}") for field in re.findall(r"\{[^}]*\}|\S+", line)]
        if len(fields) != 5:
            fail("table", f"{path}: unparsed line '{line.strip()}'")
            continue
        name, direction, setup, hold, register_file = fields
        rows[name] = (direction, setup, hold, register_file)
    if not rows:
        fail("table", f"{path} is empty")
    return rows


def read_messages(path):
    inside = False
    messages = []
    for line in open(path, errors="replace"):
        if "handoff lib: read_liberty begin" in line:
            inside = True
        elif "handoff lib: read_liberty end" in line:
            return messages
        elif inside and re.search(r"warning|error", line, re.IGNORECASE):
            messages.append(line.strip())
    fail("read", f"{path}: read_liberty did not finish")
    return messages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="port table from the model")
    parser.add_argument("--flat", required=True, help="port table from flat timing")
    parser.add_argument("--log", required=True, help="log of the session that read the model")
    args = parser.parse_args()

    for message in read_messages(args.log):
        fail("read", f"read_liberty at {args.corner}: {message}")
    model = table(args.model)
    flat = table(args.flat)

    compared = 0
    worst = {"optimistic": (0.0, ""), "pessimistic": (0.0, "")}
    for name, (direction, *flat_slacks, register_file) in flat.items():
        if name not in model:
            fail("arc", f"{name} is missing from the model at {args.corner}")
            continue
        model_slacks = model[name][1:3]
        for side, flat_slack, model_slack in zip(("setup", "hold"), flat_slacks, model_slacks):
            if flat_slack in ("open", "INF"):
                if model_slack != "INF":
                    fail("arc", f"{name} has a {side} arc at {args.corner} but no path in the netlist")
                continue
            if model_slack == "INF":
                fail("arc", f"{name} has no {side} arc at {args.corner}, flat slack {flat_slack} ps")
                continue
            compared += 1
            gap = float(model_slack) - float(flat_slack)
            kind = "optimistic" if gap > 0 else "pessimistic"
            if abs(gap) > abs(worst[kind][0]):
                worst[kind] = (gap, f"{name} {side}")
            if gap > OPTIMISTIC_PS or -gap > PESSIMISTIC_PS:
                fail("slack", f"{name} {side} at {args.corner}: model {model_slack} ps, flat {flat_slack} ps, "
                              f"{abs(gap):.1f} ps {kind} against {OPTIMISTIC_PS} and {PESSIMISTIC_PS} ps allowed")

    print(f"handoff lib: {args.corner}: {len(flat)} ports, {compared} setup and hold slacks compared, "
          f"most optimistic {worst['optimistic'][0]:+.2f} ps ({worst['optimistic'][1] or 'none'}), "
          f"most pessimistic {worst['pessimistic'][0]:+.2f} ps ({worst['pessimistic'][1] or 'none'})")
    print(f"handoff lib: {args.corner}: {'port':16} {'flat setup':>11} {'model':>9} {'flat hold':>10} {'model':>9}")
    for name in SAMPLES:
        if name in flat and name in model:
            print(f"handoff lib: {args.corner}: {name:16} {flat[name][1]:>11} {model[name][1]:>9} "
                  f"{flat[name][2]:>10} {model[name][2]:>9}")
    estimates = sorted(name for name, row in flat.items() if row[3] == "rf")
    print(f"handoff lib: {args.corner}: arcs through a register file, estimates from its typical view: "
          f"{', '.join(estimates) if estimates else 'none'}")
    for line in failures:
        print(line)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
