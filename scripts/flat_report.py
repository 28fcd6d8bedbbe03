#!/usr/bin/env python3
"""Table and summary of the flat timing sessions, and the budgets that the slices' contexts leave."""

import argparse
import csv
import json
import math
import re
import subprocess
import sys
from pathlib import Path

INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
GROUPS = {
    "sm": ["input", "output"],
    "ft": ["input", "output"],
    "rq": ["input"],
    "rb": ["output"],
    "st": ["output"],
    "scan": ["input", "output"],
}
# groups timed in one mode only, and left out of the budgets
MODE_GROUPS = {"scan": "shift"}


def groups_in(mode):
    return [group for group in GROUPS if MODE_GROUPS.get(group, mode) == mode]


# Each check is timed in sessions of its own, one corner loaded a session.
CHECKS = [("slow", "setup"), ("slow", "hold"), ("fast", "hold")]
LABELS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "shift"]

# path reports give times in seconds to four digits
PATH_TOLERANCE_PS = 0.5


class Failure(Exception):
    pass


def read_summary(path):
    if not path.exists():
        raise Failure(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        values[key] = value
    return values


def read_pins(path, setup):
    """Each pin's worst slack, its arrival and its required time, over both edges."""
    if not path.exists():
        raise Failure(f"{path} is missing")
    pins = {}
    with path.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            edges = [(float(row[f"arrival_{edge}"]), float(row[f"slack_{edge}"])) for edge in ("rise", "fall")]
            edges = [(arrival, slack) for arrival, slack in edges if math.isfinite(slack)]
            if not edges:
                row.update(slack=math.inf, arrival=math.nan, required=math.nan)
            elif setup:
                row.update(slack=min(slack for _, slack in edges),
                           arrival=max(arrival for arrival, _ in edges),
                           required=min(arrival + slack for arrival, slack in edges))
            else:
                row.update(slack=min(slack for _, slack in edges),
                           arrival=min(arrival for arrival, _ in edges),
                           required=max(arrival - slack for arrival, slack in edges))
            pins[row["pin"]] = row
    return pins


def worst_path(path):
    if not path.exists():
        raise Failure(f"{path} is missing")
    checks = json.loads(path.read_text()).get("checks", [])
    if not checks:
        raise Failure(f"{path} holds no path")
    return min(checks, key=lambda check: check["slack"])


class Session:
    def __init__(self, directory, name):
        self.name = name
        parts = name.split(".")
        if len(parts) != 4:
            raise Failure(f"session {name} is not named context.corner.check.mode")
        self.context, self.corner, self.check, self.mode = parts
        self.folder = directory / name
        self.summary = read_summary(self.folder / "summary.tsv")
        for key in ("context", "corner", "check", "mode"):
            if self.summary.get(key) != getattr(self, key):
                raise Failure(f"{self.folder}/summary.tsv names {key} {self.summary.get(key)}, not {getattr(self, key)}")
        self.setup = self.check == "setup"
        self.pins = read_pins(self.folder / "pins.tsv", self.setup)

    def value(self, key):
        return float(self.summary[key])

    def members(self, instance, group, direction):
        return [pin for pin in self.pins.values()
                if pin["instance"] == instance and pin["group"] == group
                and pin["direction"] == direction and math.isfinite(pin["slack"])]


def worst(values, setup):
    return max(values) if setup else min(values)


def own_delays(alone):
    """Each pin's input or output delay under the slice's own constraints.

    An input's delay is its arrival less the clock arrival at the reference
    register. An output's is the margin of the worst path to its group."""
    reference = alone.value("reference_late" if alone.setup else "reference_early")
    delays = {}
    for pin, row in alone.pins.items():
        if row["direction"] == "input" and math.isfinite(row["arrival"]):
            delays[pin] = row["arrival"] - reference
    for group, directions in GROUPS.items():
        if "output" in directions and group in groups_in(alone.mode):
            margin = worst_path(alone.folder / "paths" / f"vor_slice.{group}.output.json")["margin"] * 1e12
            for pin, row in alone.pins.items():
                if row["group"] == group and row["direction"] == "output":
                    delays[pin] = margin
    return delays


def group_row(flat, alone, delays, instance, group, errors):
    """One instance and port group in one session."""
    setup = flat.setup
    row = {"instance": instance, "group": group, "corner": LABELS[flat.corner],
           "mode": flat.mode, "check": flat.check, "pins": 0}
    for direction in GROUPS[group]:
        side = "in" if direction == "input" else "out"
        members = flat.members(instance, group, direction)
        if not members:
            errors.append(f"{flat.name}: {instance} {group} {direction}s: no timed pin")
            continue
        row["pins"] += len(members)
        slack = min(pin["slack"] for pin in members)
        row[f"{side}_slack"] = slack
        if direction == "input":
            row["in_arrival"] = worst([pin["arrival"] for pin in members], setup)
        else:
            row["out_required"] = worst([pin["required"] for pin in members], not setup)

        # The delay that this context leaves at a pin is the slice's own
        # delay, moved by the slack that the pin gains or loses here.
        contexts = []
        for pin in members:
            name = pin["pin"].split("/", 1)[1]
            own = alone.pins.get(name)
            if own is None or not math.isfinite(own["slack"]) or name not in delays:
                continue
            change = own["slack"] - pin["slack"] if setup else pin["slack"] - own["slack"]
            contexts.append(delays[name] + change)
        if contexts:
            row[f"{side}_context"] = worst(contexts, setup)
        else:
            errors.append(f"{flat.name}: {instance} {group} {direction}s: none timed in the slice alone")

        path = worst_path(flat.folder / "paths" / f"{instance}.{group}.{direction}.json")
        if abs(path["slack"] * 1e12 - slack) > PATH_TOLERANCE_PS:
            errors.append(f"{flat.name}: {instance} {group} {direction}s: worst path {path['slack'] * 1e12:.1f} ps, "
                          f"worst pin {slack:.1f} ps")
        if "slack" not in row or slack < row["slack"]:
            row["slack"] = slack
            row["path"] = f"{path['startpoint']} -> {path['endpoint']}"
    return row


def number(value):
    return "-" if value is None else f"{value:.1f}"


def port_name(pin):
    """A pin's port, without the instance and the bit."""
    return re.sub(r"\[\d+\]$", "", pin.split("/")[-1])


# first budget set, the group delays of constraints/vor_slice.shared.sdc
# (each group's maximum input or output delay, with 0 as the minimum)
FIRST_SET = {("sm", "input"): 300, ("sm", "output"): 300, ("ft", "input"): 360, ("ft", "output"): 200,
             ("rq", "input"): 250, ("rb", "output"): 250, ("st", "output"): 250}


def pin_contexts(flat, alone, delays, group, direction, contexts):
    """Each pin's worst context over the four instances, added to contexts,
    with the slice's own slack and delay at that pin."""
    setup = flat.setup
    for instance in INSTANCES:
        for pin in flat.members(instance, group, direction):
            name = pin["pin"].split("/", 1)[1]
            own = alone.pins.get(name)
            if own is None or not math.isfinite(own["slack"]) or name not in delays:
                continue
            change = own["slack"] - pin["slack"] if setup else pin["slack"] - own["slack"]
            context = delays[name] + change
            known = contexts.get(name)
            if known is None or (context > known["context"] if setup else context < known["context"]):
                contexts[name] = {"context": context, "instance": instance, "own": delays[name],
                                  "slack": own["slack"], "group": group, "direction": direction}


def pin_budgets(sessions, delays, setup_margin, hold_margin):
    """The second set, pin by pin: the worst context of the four instances
    with its margin, rounded outward to 5 ps, and never inside the first set."""
    late, early = {}, {}
    for group, directions in GROUPS.items():
        if group in MODE_GROUPS:
            continue
        for direction in directions:
            pin_contexts(sessions["flat.slow.setup.func"], sessions["slice.slow.setup.func"],
                         delays[("slow", "setup", "func")], group, direction, late)
            for mode in MODES:
                pin_contexts(sessions[f"flat.fast.hold.{mode}"], sessions[f"slice.fast.hold.{mode}"],
                             delays[("fast", "hold", mode)], group, direction, early)
    budgets = {}
    for name in sorted(set(late) & set(early)):
        entry = late[name]
        first = FIRST_SET[(entry["group"], entry["direction"])]
        maximum = max(first, 5 * math.ceil((entry["context"] + setup_margin) / 5))
        minimum = min(0, 5 * math.floor((early[name]["context"] - hold_margin) / 5))
        budgets[name] = {"group": entry["group"], "direction": entry["direction"], "max": maximum, "min": minimum,
                         "then_max": entry["slack"] - (maximum - entry["own"]),
                         "then_min": early[name]["slack"] + (minimum - early[name]["own"])}
    return budgets


def clean_commit():
    """The commit checked out in the working folder, which must hold no
    uncommitted change. Untracked files count, because the flow takes RTL
    by wildcard; ignored ones, build/ among them, do not."""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                 check=True).stdout.splitlines()
    except subprocess.CalledProcessError as error:
        raise Failure(f"no commit to name: {error.stderr.strip()}")
    except OSError as error:
        raise Failure(f"no commit to name: {error}")
    if changes:
        names = ", ".join(change[3:] for change in changes[:5])
        if len(changes) > 5:
            names += f" and {len(changes) - 5} more"
        raise Failure(f"uncommitted changes in the tree at {commit} ({names}), so the set would name no commit")
    return commit


def write_budget_sdc(path, budgets, source):
    """The second set as SDC, one command for each delay and the pins that share it."""
    lines = [f"# Generated by scripts/flat_report.py from {source}; do not edit.",
             "# The slice's second budget set, pin by pin, on top of the first set's group delays."]
    for direction, command in (("input", "set_input_delay"), ("output", "set_output_delay")):
        for side in ("max", "min"):
            shared = {}
            for name, budget in budgets.items():
                if budget["direction"] == direction:
                    shared.setdefault(budget[side], []).append(name)
            for value in sorted(shared):
                names = " ".join(sorted(shared[value], key=lambda name: (port_name(name), len(name), name)))
                lines.append(f"{command} {{*}}$clk_ref -{side} {value} [get_ports {{{names}}}]")
    path.write_text("\n".join(lines) + "\n")


def port_contexts(flat, alone, delays, group, direction):
    """Per port of a group: the worst context of the four instances, and the
    slice's own worst slack, each with the pin that sets it."""
    setup = flat.setup
    ports = {}
    for instance in INSTANCES:
        for pin in flat.members(instance, group, direction):
            name = pin["pin"].split("/", 1)[1]
            own = alone.pins.get(name)
            if own is None or not math.isfinite(own["slack"]) or name not in delays:
                continue
            change = own["slack"] - pin["slack"] if setup else pin["slack"] - own["slack"]
            context = delays[name] + change
            entry = ports.setdefault(port_name(name), {"context": None, "slack": None, "delay": None})
            if entry["context"] is None or (context > entry["context"][0] if setup else context < entry["context"][0]):
                entry["context"] = (context, f"{instance}/{name}")
            if entry["slack"] is None or own["slack"] < entry["slack"][0]:
                entry["slack"] = (own["slack"], name)
            entry["delay"] = worst([delays[name]] + ([entry["delay"]] if entry["delay"] is not None else []), setup)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--level", action="append", default=[], help="NAME=STAGE,NETLIST,SPEF")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--summary", type=Path, required=True)
    parser.add_argument("--budget-sdc", type=Path, help="where to write the second budget set, pin by pin")
    args = parser.parse_args()

    # The set is stamped with the commit that it came from, so a tree with
    # uncommitted changes is refused before anything is read or written.
    if args.budget_sdc:
        try:
            commit = clean_commit()
        except Failure as failure:
            print(f"budget set refused: {failure}", file=sys.stderr)
            return 1
    args.table.unlink(missing_ok=True)

    try:
        sessions = {name: Session(args.dir, name) for name in args.sessions}
    except Failure as failure:
        print(f"flat timing FAIL: {failure}", file=sys.stderr)
        return 1

    levels = {}
    for level in args.level:
        name, _, fields = level.partition("=")
        stage, netlist, spef = fields.split(",")
        source = Path(spef).with_suffix(".source")
        origin = source.read_text().strip() if source.exists() else "as given"
        levels[name] = (stage, netlist, spef, origin)
    estimated = "estimated" in levels.get("vor_top", ("", "", "", ""))[3]
    basis = "estimate" if estimated else "extracted"

    # rows of the table
    errors = []
    rows = {}
    delays = {}
    for corner, check in CHECKS:
        for mode in MODES:
            flat = sessions.get(f"flat.{corner}.{check}.{mode}")
            alone = sessions.get(f"slice.{corner}.{check}.{mode}")
            if flat is None or alone is None:
                errors.append(f"no flat or slice session for {check} at {corner} {mode}")
                continue
            try:
                delays[(corner, check, mode)] = own_delays(alone)
                for instance in INSTANCES:
                    for group in groups_in(mode):
                        row = group_row(flat, alone, delays[(corner, check, mode)], instance, group, errors)
                        if "slack" in row:
                            row["basis"] = basis
                            rows[(instance, group, row["corner"], check, mode)] = row
            except Failure as failure:
                errors.append(str(failure))
    expected = len(INSTANCES) * len(CHECKS) * sum(len(groups_in(mode)) for mode in MODES)
    if len(rows) != expected:
        errors.append(f"{len(rows)} rows of {expected}")

    # run and inputs
    lines = ["Flat timing of vor_top with four vor_slice netlists", f"commit {args.commit}"]
    for name, (stage, netlist, spef, origin) in levels.items():
        lines.append(f"{name}: stage {stage}, netlist {netlist}, parasitics {spef} ({origin})")
    if estimated:
        lines.append("The top's parasitics are a placement estimate, so every flat figure here is an estimate.")
    lines += ["", f"{'session':24}{'seconds':>8}{'WNS':>9}{'TNS':>10}  unannotated drivers"]
    for name, session in sessions.items():
        summary = session.summary
        lines.append(f"{name:24}{session.value('seconds'):8.1f}{session.value('wns'):9.1f}{session.value('tns'):10.1f}"
                     f"  {summary['unannotated']} ({summary['open_drivers']} without load, {summary['tie_drivers']} tie cells)")
    lines += ["", "Clock: mean register arrival midway between early and late, and the reference register late and early (ps)"]
    for name, session in sessions.items():
        if session.context == "flat":
            means = " ".join(f"{key}={session.value(key + '_mean'):.1f}" for key in ["top"] + INSTANCES)
        else:
            means = f"vor_slice={session.value('vor_slice_mean'):.1f}"
        lines.append(f"{name:24}{means}  reference {session.value('reference_late'):.1f} / "
                     f"{session.value('reference_early'):.1f} at {session.summary['reference']}")

    # slack per instance and group
    for corner, check in CHECKS:
        label = LABELS[corner]
        for mode in MODES:
            lines += ["", f"Worst slack through each port group, {label} {check}, {mode} (ps)",
                      f"{'group':6}" + "".join(f"{instance:>10}" for instance in INSTANCES)]
            for group in groups_in(mode):
                cells = [rows.get((instance, group, label, check, mode), {}).get("slack") for instance in INSTANCES]
                lines.append(f"{group:6}" + "".join(f"{number(cell):>10}" for cell in cells))

    inside = {}
    for corner, check in CHECKS:
        for mode in MODES:
            flat = sessions.get(f"flat.{corner}.{check}.{mode}")
            if flat is None:
                continue
            for instance in INSTANCES:
                try:
                    inside[(instance, LABELS[corner], check, mode)] = worst_path(flat.folder / "paths" / f"{instance}.endpoints.json")
                except Failure as failure:
                    errors.append(str(failure))
    lines += ["", "Worst slack at the endpoints inside each instance, from any start (ps)",
              f"{'':18}" + "".join(f"{instance:>10}" for instance in INSTANCES)]
    for corner, check in CHECKS:
        label = LABELS[corner]
        for mode in MODES:
            cells = [inside.get((instance, label, check, mode)) for instance in INSTANCES]
            lines.append(f"{label} {check:5} {mode:7}"
                         + "".join(f"{number(cell['slack'] * 1e12 if cell else None):>10}" for cell in cells))

    lines += ["", "Worst path through each port group, of the four instances"]
    for corner, check in CHECKS:
        label = LABELS[corner]
        for mode in MODES:
            for group in groups_in(mode):
                candidates = [rows[(instance, group, label, check, mode)] for instance in INSTANCES
                              if (instance, group, label, check, mode) in rows]
                if candidates:
                    row = min(candidates, key=lambda row: row["slack"])
                    lines.append(f"{label} {check:5} {mode:5} {group:3}{row['slack']:8.1f}  {row['path']}")

    # budgets: the slice's own delays, what the worst context leaves, the
    # proposed second set, and the slice's own slack under each set
    lines += ["", f"Port delays of the slice (ps), with {args.setup_margin:g} ps of margin on setup and "
              f"{args.hold_margin:g} ps on hold",
              f"{'group':6}{'pins':8}{'own':>7}{'context':>9}{'second':>8}{'slack':>8}{'then':>8}"
              f"{'own min':>9}{'context':>9}{'second':>8}{'slack':>8}{'then':>8}"]
    for group, directions in GROUPS.items():
        if group in MODE_GROUPS:
            continue
        for direction in directions:
            side = "in" if direction == "input" else "out"
            try:
                slice_late = sessions["slice.slow.setup.func"]
                own_max = worst([delays[("slow", "setup", "func")][pin["pin"]]
                                 for pin in slice_late.members("vor_slice", group, direction)], True)
                own_min = worst([delays[("fast", "hold", mode)][pin["pin"]] for mode in MODES
                                 for pin in sessions[f"slice.fast.hold.{mode}"].members("vor_slice", group, direction)],
                                False)
                slack_max = min(pin["slack"] for pin in slice_late.members("vor_slice", group, direction))
                slack_min = min(pin["slack"] for mode in MODES
                                for pin in sessions[f"slice.fast.hold.{mode}"].members("vor_slice", group, direction))
                context_max = max(rows[(instance, group, "SS", "setup", "func")][f"{side}_context"]
                                  for instance in INSTANCES)
                context_min = min(rows[(instance, group, "FF", "hold", mode)][f"{side}_context"]
                                  for instance in INSTANCES for mode in MODES)
            except (KeyError, ValueError):
                errors.append(f"{group} {direction}s: no budget, for want of timed pins")
                continue
            second_max = 5 * math.ceil((context_max + args.setup_margin) / 5)
            second_min = min(round(own_min), 5 * math.floor((context_min - args.hold_margin) / 5))
            lines.append(f"{group:6}{direction:8}{own_max:7.1f}{context_max:9.1f}{second_max:8.0f}{slack_max:8.1f}"
                         f"{slack_max - (second_max - own_max):8.1f}{own_min:9.1f}{context_min:9.1f}{second_min:8.0f}"
                         f"{slack_min:8.1f}{slack_min + (second_min - own_min):8.1f}")
    lines += ["The context is the worst of the four instances, at SS in functional mode for the maximum and at FF",
              "in both modes for the minimum. 'slack' is the slice's own worst slack on the group's pins under its",
              "constraints, and 'then' the same under the second set. Hold at SS counts in the verdict but not",
              "in these budgets."]

    # the same by port, since the pin that sets a group's context is often
    # not the one that limits the slice
    lines += ["", f"Port delays of the slice by port (ps), with the same margins",
              f"{'group':6}{'port':16}{'own':>7}{'context':>9}{'second':>8}{'slack':>8}{'then':>8}"
              f"{'own min':>9}{'context':>9}{'second':>8}{'slack':>8}{'then':>8}  context set by (max, min)"]
    for group, directions in GROUPS.items():
        if group in MODE_GROUPS:
            continue
        for direction in directions:
            try:
                late = port_contexts(sessions["flat.slow.setup.func"], sessions["slice.slow.setup.func"],
                                     delays[("slow", "setup", "func")], group, direction)
                early = {}
                for mode in MODES:
                    for port, entry in port_contexts(sessions[f"flat.fast.hold.{mode}"],
                                                     sessions[f"slice.fast.hold.{mode}"],
                                                     delays[("fast", "hold", mode)], group, direction).items():
                        known = early.get(port)
                        if known is None:
                            early[port] = entry
                            continue
                        if entry["context"][0] < known["context"][0]:
                            known["context"] = entry["context"]
                        if entry["slack"][0] < known["slack"][0]:
                            known["slack"] = entry["slack"]
                        known["delay"] = min(known["delay"], entry["delay"])
            except KeyError:
                errors.append(f"{group} {direction}s: no budget by port, for want of sessions")
                continue
            for port in sorted(set(late) | set(early)):
                if port not in late or port not in early:
                    errors.append(f"{group} {port}: timed at one corner only")
                    continue
                own_max = late[port]["delay"]
                context_max, max_pin = late[port]["context"]
                slack_max, _ = late[port]["slack"]
                own_min = early[port]["delay"]
                context_min, min_pin = early[port]["context"]
                slack_min, _ = early[port]["slack"]
                second_max = 5 * math.ceil((context_max + args.setup_margin) / 5)
                second_min = min(round(own_min), 5 * math.floor((context_min - args.hold_margin) / 5))
                lines.append(f"{group:6}{port:16}{own_max:7.1f}{context_max:9.1f}{second_max:8.0f}{slack_max:8.1f}"
                             f"{slack_max - (second_max - own_max):8.1f}{own_min:9.1f}{context_min:9.1f}{second_min:8.0f}"
                             f"{slack_min:8.1f}{slack_min + (second_min - own_min):8.1f}  {max_pin}, {min_pin}")

    # the second set pin by pin, and the slice's own worst slack under it
    try:
        budgets = pin_budgets(sessions, delays, args.setup_margin, args.hold_margin)
    except KeyError as missing:
        errors.append(f"no budget by pin, for want of session {missing}")
        budgets = {}
    lines += ["", "Second set pin by pin: the slice's own worst slack under it (ps)",
              f"{'group':6}{'pins':8}{'count':>6}{'max from':>9}{'to':>6}{'then':>8}{'min from':>9}{'to':>6}{'then':>8}"]
    for group, directions in GROUPS.items():
        for direction in directions:
            chosen = [budget for budget in budgets.values()
                      if budget["group"] == group and budget["direction"] == direction]
            if not chosen:
                continue
            lines.append(f"{group:6}{direction:8}{len(chosen):6}{min(b['max'] for b in chosen):9.0f}"
                         f"{max(b['max'] for b in chosen):6.0f}{min(b['then_max'] for b in chosen):8.1f}"
                         f"{max(b['min'] for b in chosen):9.0f}{min(b['min'] for b in chosen):6.0f}"
                         f"{min(b['then_min'] for b in chosen):8.1f}")
    if args.budget_sdc and budgets:
        write_budget_sdc(args.budget_sdc, budgets, f"the flat timing at {commit} of "
                         + " and ".join(f"{name} {stage}" for name, (stage, *_rest) in levels.items()))

    # The check fails on missing data. Negative slack anywhere in the flat
    # design fails the verdict, which make reads back.
    negative = [f"{row['instance']} {row['group']} {row['corner']} {row['check']} {row['mode']} {row['slack']:.1f} ps"
                for row in rows.values() if row["slack"] < 0]
    negative += [f"inside {instance} {label} {check} {mode} {path['slack'] * 1e12:.1f} ps"
                 for (instance, label, check, mode), path in inside.items() if path["slack"] < 0]
    negative += [f"{name} WNS {session.value('wns'):.1f} ps" for name, session in sessions.items()
                 if session.context == "flat" and session.value("wns") < 0]
    lines.append("")
    lines += [f"FAIL {error}" for error in errors]
    lines += [f"negative slack: {item}" for item in negative]
    verdict = "PASS" if not errors and not negative else "FAIL"
    lines.append(f"flat timing {verdict}: {len(rows)} rows of {expected}, "
                 f"{sum(1 for row in rows.values() if row['slack'] < 0)} with negative slack"
                 + (", parasitics of the top estimated" if estimated else ""))
    args.summary.write_text("\n".join(lines) + "\n")
    if errors:
        print("\n".join(f"FAIL {error}" for error in errors), file=sys.stderr)
        return 1

    columns = ["instance", "group", "corner", "mode", "check", "slack", "in_slack", "out_slack", "in_arrival",
               "out_required", "in_context", "out_context", "pins", "basis", "path"]
    text = ["\t".join(columns)]
    for row in rows.values():
        text.append("\t".join(number(row.get(column)) if column.endswith(("slack", "arrival", "required", "context"))
                              else str(row.get(column, "-")) for column in columns))
    args.table.write_text("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
