#!/usr/bin/env python3
# =============================================================================
# extraction_compare.py : per-net totals of two SPEF extractions
# =============================================================================
import argparse
import sys

CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
HEADER_KEYWORDS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}


class ParseError(Exception):
    pass


class Net:
    __slots__ = ("declared", "ground", "coupling", "resistance", "segments")

    def __init__(self, declared):
        self.declared = declared
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.segments = 0

    @property
    def capacitance(self):
        return self.ground + self.coupling


def plain(name):
    return name.replace("\\", "")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{path}:{line_number}: not a number: {text}")


# -----------------------------------------------------------------------------
# SPEF reader
# -----------------------------------------------------------------------------
def read_spef(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")

    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = "header"
    net = None
    with handle:
        for line_number, raw in enumerate(handle, 1):
            fields = raw.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]

            if net is not None:
                if keyword in ("*CONN", "*CAP", "*RES") and len(fields) == 1:
                    section = keyword
                elif keyword == "*END" and len(fields) == 1:
                    net = None
                    section = "nets"
                elif section == "*CONN" and keyword in ("*P", "*I", "*N", "*C", "*L", "*S", "*D"):
                    pass
                elif section == "*CAP" and len(fields) == 3:
                    net.ground += number(fields[2], path, line_number) * cap_scale
                elif section == "*CAP" and len(fields) == 4:
                    net.coupling += number(fields[3], path, line_number) * cap_scale
                elif section == "*RES" and len(fields) == 4:
                    net.resistance += number(fields[3], path, line_number) * res_scale
                    net.segments += 1
                else:
                    raise ParseError(f"{path}:{line_number}: unexpected line in net: {raw.strip()}")
                continue

            if keyword == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise ParseError(f"{path}:{line_number}: net before *C_UNIT and *R_UNIT")
                if len(fields) != 3:
                    raise ParseError(f"{path}:{line_number}: bad *D_NET line")
                name = plain(names.get(fields[1], fields[1]))
                net = Net(number(fields[2], path, line_number) * cap_scale)
                nets[name] = net
                section = "net"
            elif keyword in ("*C_UNIT", "*R_UNIT"):
                table = CAP_UNITS if keyword == "*C_UNIT" else RES_UNITS
                if len(fields) != 3 or fields[2].upper() not in table:
                    raise ParseError(f"{path}:{line_number}: unknown unit: {raw.strip()}")
                scale = number(fields[1], path, line_number) * table[fields[2].upper()]
                if keyword == "*C_UNIT":
                    cap_scale = scale
                else:
                    res_scale = scale
            elif keyword in HEADER_KEYWORDS and section == "header":
                pass
            elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = keyword
            elif section == "*NAME_MAP" and keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1]
            elif section in ("*PORTS", "*POWER_NETS", "*GROUND_NETS") and not keyword.startswith("*"):
                pass
            else:
                raise ParseError(f"{path}:{line_number}: unexpected line: {raw.strip()}")

    if net is not None:
        raise ParseError(f"{path}: file ends inside a net (no *END)")
    if not nets:
        raise ParseError(f"{path}: no nets")
    return nets


def read_names(path):
    try:
        with open(path) as handle:
            return [plain(line.split()[0]) for line in handle if line.strip()]
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def relative(new, old):
    if old == 0.0:
        return 0.0 if new == 0.0 else float("inf")
    return (new - old) / old


def compare_rows(names, reference, candidate):
    rows = []
    for name in names:
        old = reference.get(name)
        new = candidate.get(name)
        rows.append((name, old, new))
    return rows


def format_row(kind, name, old, new):
    if old is None or new is None:
        side = "first" if old is None else "second"
        return f"{kind:<6} {name:<48} missing from the {side} file"
    return (f"{kind:<6} {name:<48} {old.capacitance:10.3f} {new.capacitance:10.3f} "
            f"{new.capacitance - old.capacitance:+9.3f} {100 * relative(new.capacitance, old.capacitance):+8.2f} "
            f"{old.resistance:10.2f} {new.resistance:10.2f} {new.resistance - old.resistance:+9.2f} "
            f"{100 * relative(new.resistance, old.resistance):+8.2f}")


def worst(rows, measure, by_relative):
    best = None
    for name, old, new in rows:
        if old is None or new is None:
            continue
        before = getattr(old, measure)
        after = getattr(new, measure)
        key = abs(relative(after, before)) if by_relative else abs(after - before)
        if best is None or key > best[0]:
            best = (key, name, after - before, relative(after, before))
    return best


def summary(kind, rows, unit_c="fF", unit_r="ohm"):
    parts = [f"{kind} {len(rows)}"]
    missing = sum(1 for _, old, new in rows if old is None or new is None)
    if missing:
        parts.append(f"missing {missing}")
    for measure, unit in (("capacitance", unit_c), ("resistance", unit_r)):
        for by_relative in (False, True):
            found = worst(rows, measure, by_relative)
            if found is None:
                continue
            label = f"{measure[0].upper()} {'relative' if by_relative else 'absolute'}"
            parts.append(f"{label} {found[1]} {found[2]:+.3f} {unit} ({100 * found[3]:+.2f}%)")
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Per-net totals of two SPEF files")
    parser.add_argument("first", help="reference SPEF (the layout flow)")
    parser.add_argument("second", help="SPEF compared with it (sign-off)")
    parser.add_argument("--clock-nets", help="file of clock net names, one a line")
    parser.add_argument("--clock-root", action="append", default=[], help="clock root net")
    parser.add_argument("--net", action="append", default=[], help="signal net added to the sample")
    parser.add_argument("--net-file", help="file of signal nets added to the sample")
    parser.add_argument("--every", type=int, default=50, help="sample every Nth signal net by name")
    parser.add_argument("--output", help="table file (default: standard output)")
    options = parser.parse_args()

    try:
        reference = read_spef(options.first)
        candidate = read_spef(options.second)
        listed = read_names(options.clock_nets) if options.clock_nets else []
        extra = read_names(options.net_file) if options.net_file else []
    except ParseError as error:
        print(f"extraction compare FAIL: {error}", file=sys.stderr)
        return 1

    # Clock nets
    every_name = sorted(set(reference) | set(candidate))
    clocks = set(listed) | set(options.clock_root)
    clocks |= {name for name in every_name if name.startswith("clknet")}
    unknown = sorted(name for name in clocks if name not in reference and name not in candidate)
    if unknown:
        print(f"extraction compare FAIL: {len(unknown)} clock nets in neither file, such as {unknown[0]}",
              file=sys.stderr)
        return 1

    # Signal sample
    signals = [name for name in every_name if name not in clocks and name in reference and name in candidate]
    sample = set(signals[::max(options.every, 1)])
    for name in options.net + extra:
        if name not in reference and name not in candidate:
            print(f"extraction compare FAIL: net {name} in neither file", file=sys.stderr)
            return 1
        sample.add(name)
    sample -= clocks

    clock_rows = compare_rows(sorted(clocks), reference, candidate)
    sample_rows = compare_rows(sorted(sample), reference, candidate)

    # Table
    lines = [f"{'kind':<6} {'net':<48} {'C1 fF':>10} {'C2 fF':>10} {'dC fF':>9} {'dC %':>8} "
             f"{'R1 ohm':>10} {'R2 ohm':>10} {'dR ohm':>9} {'dR %':>8}"]
    lines += [format_row("clock", *row) for row in clock_rows]
    lines += [format_row("signal", *row) for row in sample_rows]
    text = "\n".join(lines) + "\n"
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)

    only_first = len(set(reference) - set(candidate))
    only_second = len(set(candidate) - set(reference))
    print(f"extraction compare: nets {len(reference)} and {len(candidate)}, "
          f"only in first {only_first}, only in second {only_second}")
    print(f"extraction compare clock: {summary('nets', clock_rows)}")
    print(f"extraction compare sample: {summary('nets', sample_rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
