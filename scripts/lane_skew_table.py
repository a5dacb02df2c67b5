#!/usr/bin/env python3
"""Write the per-port lane-skew table (reStructuredText) from the reports of scripts/lane_skew.tcl."""

import argparse
import gzip
import os
import re
import sys
import textwrap

CORNERS = ("slow", "typical", "fast")
PORTS = tuple(range(8))
BITS = 144

HEADER = re.compile(r"^Lane skew, (\w+) corner, nominal delays, limits RX \+/-(\d+) ps, TX \+/-(\d+) ps, "
                    r"rx_fclk insertion (\d+) ps$")
NUMBER = r"(-?\d+\.\d)"
PORT_ROW = re.compile(rf"^(\d+)\s+{NUMBER}\s+{NUMBER}\s+\[(\d+)\]\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}"
                      rf"\s+\[(\d+)\]\s+{NUMBER}\.\.{NUMBER}$")
UNANNOTATED = re.compile(r"^\d+ clock drivers have no parasitics")
FAILED = re.compile(r"^  failed: (.*)$")
MORE = re.compile(r"^  and (\d+) more$")
VERDICT = re.compile(r"^lane skew (\w+): (PASS|FAIL)$")
FIXED_LINES = {
    "",
    "Skew is the data delay less the clock delay, per bit over both edges (ps).",
    "capture: largest rx_fclk insertion to a capture flop. all_regs: largest to any register of",
    "the receive clock. tx_fclk: its falling edge at the pin after core_clk at the block pin.",
}
COLUMNS = re.compile(r"^port\s+rx_min\s+rx_max\s+rx_worst\s+capture\s+all_regs\s+tx_min\s+tx_max\s+tx_worst\s+tx_fclk$")

BITS_HEADER = re.compile(r"^Lane skew per bit, (\w+) corner, nominal delays \(ps\)$")
BITS_COLUMNS = re.compile(r"^bit\s+dir\s+data_min\s+data_max\s+clock_min\s+clock_max\s+skew_min\s+skew_max\s+register$")
BIT_ROW = re.compile(rf"^(rx|tx)_link(\d+)\[(\d+)\]\s+(rx|tx)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}"
                     rf"\s+{NUMBER}\s+(\S+)$")


class TableError(Exception):
    pass


def read_report(folder, stem):
    """Lines of one report, plain, gzipped or left as .new by a failed make step."""
    paths = [os.path.join(folder, stem + ending) for ending in (".rpt", ".rpt.gz", ".rpt.new")]
    found = [path for path in paths if os.path.isfile(path)]
    if not found:
        raise TableError(f"{folder} has no {stem}.rpt")
    if len(found) > 1:
        raise TableError(f"{folder} holds more than one {stem} report: {', '.join(found)}")
    path = found[0]
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return path, stream.read().splitlines()
        with open(path) as stream:
            return path, stream.read().splitlines()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise TableError(f"cannot read {path}: {error}")


def read_port_report(folder, corner, limits):
    path, lines = read_report(folder, f"lane_skew.{corner}")
    if not lines:
        raise TableError(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        raise TableError(f"{path}:1: not a lane-skew report: '{lines[0]}'")
    if header.group(1) != corner:
        raise TableError(f"{path}:1: the report is of the {header.group(1)} corner")
    used = tuple(float(value) for value in header.group(2, 3, 4))
    if used != limits:
        raise TableError(f"{path}:1: the check ran with limits {used}, not the specification's {limits}")
    verdict = VERDICT.match(lines[-1])
    if not verdict or verdict.group(1) != corner:
        raise TableError(f"{path}: the last line is not the check's verdict for {corner}, so the report is cut short")

    report = {"path": path, "verdict": verdict.group(2), "rows": {}, "failed": [], "more": 0}
    columns_seen = False
    for number, line in enumerate(lines[1:-1], start=2):
        row = PORT_ROW.match(line)
        failed = FAILED.match(line)
        more = MORE.match(line)
        if row:
            port = int(row.group(1))
            if port in report["rows"]:
                raise TableError(f"{path}:{number}: port {port} appears twice")
            values = row.groups()
            report["rows"][port] = {
                "rx": (float(values[1]), float(values[2])), "rx_worst": int(values[3]),
                "capture": float(values[4]), "all_regs": float(values[5]),
                "tx": (float(values[6]), float(values[7])), "tx_worst": int(values[8]),
                "fall": (float(values[9]), float(values[10])),
            }
        elif failed:
            report["failed"].append(failed.group(1))
        elif more:
            report["more"] = int(more.group(1))
        elif COLUMNS.match(line):
            columns_seen = True
        elif UNANNOTATED.match(line) or line in FIXED_LINES:
            pass
        elif number == 2:
            report["label"] = line
        else:
            raise TableError(f"{path}:{number}: cannot read '{line}'")
    if not columns_seen:
        raise TableError(f"{path}: no column header of the per-port table")
    missing = [port for port in PORTS if port not in report["rows"]]
    if missing:
        raise TableError(f"{path}: no row for port {', '.join(map(str, missing))}")
    return report


def read_bit_report(folder, corner):
    path, lines = read_report(folder, f"lane_skew_bits.{corner}")
    if len(lines) < 2:
        raise TableError(f"{path} has no per-bit table")
    header = BITS_HEADER.match(lines[0])
    if not header or header.group(1) != corner:
        raise TableError(f"{path}:1: not the per-bit table of the {corner} corner: '{lines[0]}'")
    if not BITS_COLUMNS.match(lines[1]):
        raise TableError(f"{path}:2: no column header: '{lines[1]}'")

    bits = {}
    for number, line in enumerate(lines[2:], start=3):
        row = BIT_ROW.match(line)
        if not row:
            raise TableError(f"{path}:{number}: cannot read '{line}'")
        direction, port, bit, column_direction = row.group(1), int(row.group(2)), int(row.group(3)), row.group(4)
        if direction != column_direction or port not in PORTS or bit >= BITS:
            raise TableError(f"{path}:{number}: not a link bit of this block: '{line}'")
        key = (direction, port, bit)
        if key in bits:
            raise TableError(f"{path}:{number}: {direction}_link{port}[{bit}] appears twice")
        values = [float(value) for value in row.groups()[4:10]]
        bits[key] = {"clock": (values[2], values[3]), "skew": (values[4], values[5])}

    missing = [f"{d}_link{p}[{b}]" for d in ("rx", "tx") for p in PORTS for b in range(BITS) if (d, p, b) not in bits]
    if missing:
        raise TableError(f"{path}: {len(missing)} of {2 * len(PORTS) * BITS} bits are missing, the first {missing[0]}")
    return path, bits


def worst_of(skews):
    """Lowest and highest skew and the bit of the larger magnitude, as lane_skew.tcl picks it."""
    low_bit = min(skews, key=lambda bit: (skews[bit][0], bit))
    high_bit = max(skews, key=lambda bit: (skews[bit][1], bit))
    low = skews[low_bit][0]
    high = skews[high_bit][1]
    if abs(low) > abs(high):
        return low, high, low_bit, low
    return low, high, high_bit, high


def magnitude(skew):
    return max(abs(skew[0]), abs(skew[1]))


def summarize(corner, report, bits, limits):
    rx_limit, tx_limit, insertion_limit = limits
    ports = {}
    for port in PORTS:
        row = report["rows"][port]
        summary = {"insertion": (row["capture"], row["all_regs"])}
        for direction, limit in (("rx", rx_limit), ("tx", tx_limit)):
            skews = {bit: bits[(direction, port, bit)]["skew"] for bit in range(BITS)}
            low, high, worst_bit, worst = worst_of(skews)
            over = sorted((bit for bit in range(BITS) if magnitude(skews[bit]) > limit),
                          key=lambda bit: -magnitude(skews[bit]))
            summary[direction] = {"range": (low, high), "worst_bit": worst_bit, "worst": worst,
                                  "over": [(bit, skews[bit][0] if abs(skews[bit][0]) > abs(skews[bit][1])
                                            else skews[bit][1]) for bit in over]}

            # The two reports of a corner must come from one run of the check.
            reported_bit = row[f"{direction}_worst"]
            reported_worst = max(skews[reported_bit], key=abs)
            if (round(low, 1), round(high, 1)) != row[direction] or abs(abs(reported_worst) - abs(worst)) > 0.05:
                raise TableError(f"{corner}: port {port} {direction.upper()} in {report['path']} "
                                 f"({row[direction][0]} to {row[direction][1]}, bit {reported_bit}) does not match "
                                 f"the per-bit table ({low} to {high}, bit {worst_bit})")

        capture = max(bits[("rx", port, bit)]["clock"][1] for bit in range(BITS))
        falls = {bits[("tx", port, bit)]["clock"] for bit in range(BITS)}
        if abs(capture - row["capture"]) > 0.05 or falls != {row["fall"]}:
            raise TableError(f"{corner}: port {port} clocks in {report['path']} do not match the per-bit table")
        summary["fall"] = row["fall"]
        summary["insertion_miss"] = row["all_regs"] > insertion_limit
        ports[port] = summary

    # Every failure that the check listed must be one of the misses found here, or is named in the table.
    counted = sum(len(ports[port][direction]["over"]) for port in PORTS for direction in ("rx", "tx"))
    counted += sum(ports[port]["insertion_miss"] for port in PORTS)
    listed = len(report["failed"]) + report["more"]
    if listed < counted:
        raise TableError(f"{corner}: {report['path']} lists {listed} failures, the per-bit table shows {counted} misses")
    if report["verdict"] == "PASS" and counted:
        raise TableError(f"{corner}: {report['path']} says PASS, the per-bit table shows {counted} misses")
    explained = re.compile(r"^(rx|tx)_link\d+\[\d+\] skew |^rx_fclk\d+ insertion ")
    other = [failure for failure in report["failed"] if not explained.match(failure)]
    unlisted = listed - counted - len(other)
    if unlisted < 0:
        raise TableError(f"{corner}: the failures in {report['path']} do not match the misses of the per-bit table")
    return {"ports": ports, "verdict": report["verdict"], "other": other, "unlisted": unlisted}


def signed(value):
    text = f"{value:+.1f}"
    return "0.0" if text in ("+0.0", "-0.0") else text


def span(values):
    return f"{signed(values[0])} to {signed(values[1])}"


def result(over, limit):
    if not over:
        return "met"
    return f"**miss**, {len(over)} bits over {limit:g} ps"


def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def write_table(corners, limits, run, commit, folder, partition, generator_command):
    rx_limit, tx_limit, insertion_limit = limits
    run_cell = f"{run}, {commit}"
    lines = [".. Generated by scripts/lane_skew_table.py from the reports in " + folder + ", with", "   " + generator_command,
             "   Edit the generator or regenerate, not this file.", "", "Lane skew per port", "==================", ""]
    lines += paragraph(
        "Each port of ``nmb`` receives its 144-bit link word on ``rx_link<n>`` with the clock ``rx_fclk<n>`` that "
        "its NoC node forwards, and sends ``tx_link<n>`` with ``tx_fclk<n>``, which is ``core_clk`` inverted. The "
        "capture and launch flops sit at the pins, and every receive bit has matched delay cells that follow "
        "the buffers of its receive clock. This is the block's measured lane skew for chip integration, per port "
        "and per corner.")
    lines += paragraph(
        f"The figures come from the routed top of run {run} (commit {commit}) with {partition}, linked flat and "
        "timed by ``scripts/lane_skew.tcl`` (``make nmb-lane-skew FLAT_STAGE=final``). Its per-port and per-bit "
        f"reports are kept in ``{folder}``, and this file is generated from them by "
        "``scripts/lane_skew_table.py`` (``make lane-skew-table``).")
    lines += ["Measures", "--------", ""]
    lines += paragraph(
        "Delays are nominal, without the sign-off derates. Each bit is measured within the late arrivals and "
        "within the early arrivals of both edges, and its skew range covers both.")
    lines += list_table(
        ["Figure", "Definition", "Limit"],
        [
            ["RX skew", "data delay from the ``rx_link`` pin to its capture flop less the delay of "
             "``rx_fclk`` from its pin to that flop's clock pin", f"within ±{rx_limit:g} ps on every bit"],
            ["TX skew", "arrival at the ``tx_link`` pin less the falling edge of ``tx_fclk`` at its pin, "
             "both counted from ``core_clk`` at the block's pin", f"within ±{tx_limit:g} ps on every bit"],
            ["rx_fclk insertion", "largest delay from the ``rx_fclk`` pin to a capture flop, and to any "
             "register of the receive clock", f"at most {insertion_limit:g} ps to any register"],
        ],
        widths=[18, 60, 22])

    lines += ["Summary", "-------", ""]
    summary_rows = []
    for corner in CORNERS:
        ports = corners[corner]["ports"]
        row = [corner]
        for direction, limit in (("rx", rx_limit), ("tx", tx_limit)):
            low = min(ports[port][direction]["range"][0] for port in PORTS)
            high = max(ports[port][direction]["range"][1] for port in PORTS)
            over = sum(len(ports[port][direction]["over"]) for port in PORTS)
            row += [span((low, high)), "met" if not over else f"**miss**, {over:,} of {len(PORTS) * BITS:,} bits"]
        insertion = max(ports[port]["insertion"][1] for port in PORTS)
        row.append(f"{insertion:.1f}" + (" **miss**" if insertion > insertion_limit else ""))
        row.append(corners[corner]["verdict"])
        row.append(run_cell)
        summary_rows.append(row)
    lines += list_table(["Corner", "RX skew (ps)", "RX", "TX skew (ps)", "TX", "rx_fclk insertion (ps)",
                         "lane_skew.tcl", "Run, commit"], summary_rows)

    for corner in CORNERS:
        title = f"{corner.capitalize()} corner"
        lines += [title, "-" * len(title), ""]
        rows = []
        for port in PORTS:
            summary = corners[corner]["ports"][port]
            rx = summary["rx"]
            tx = summary["tx"]
            capture, all_regs = summary["insertion"]
            insertion = f"{capture:.1f} / {all_regs:.1f}" + (" **miss**" if summary["insertion_miss"] else "")
            rows.append([
                str(port), span(rx["range"]), f"{rx['worst_bit']} ({signed(rx['worst'])})", result(rx["over"], rx_limit),
                insertion, span(tx["range"]), f"{tx['worst_bit']} ({signed(tx['worst'])})", result(tx["over"], tx_limit),
                f"{summary['fall'][0]:.1f} to {summary['fall'][1]:.1f}", run_cell,
            ])
        lines += list_table(["Port", "RX skew (ps)", "RX worst bit (ps)", "RX", "rx_fclk insertion, capture / all (ps)",
                             "TX skew (ps)", "TX worst bit (ps)", "TX", "tx_fclk fall after core_clk (ps)",
                             "Run, commit"], rows)
        other = corners[corner]["other"]
        if other or corners[corner]["unlisted"]:
            lines.append("The check also failed at this corner on:")
            lines.append("")
            lines += [f"- {failure}" for failure in other]
            if corners[corner]["unlisted"]:
                lines.append(f"- {corners[corner]['unlisted']} more failures that the report does not list")
            lines.append("")

    lines += ["Bits over the limit", "-------------------", ""]
    miss_rows = []
    for corner in CORNERS:
        for port in PORTS:
            for direction, limit in (("rx", rx_limit), ("tx", tx_limit)):
                over = corners[corner]["ports"][port][direction]["over"]
                if over:
                    bits = ", ".join(f"{bit} ({signed(skew)})" for bit, skew in sorted(over))
                    miss_rows.append([corner, str(port), direction.upper(), f"±{limit:g} ps", str(len(over)), bits])
    if miss_rows:
        lines += paragraph("Every bit whose skew is outside its limit, with its skew in ps, in bit order.")
        lines += list_table(["Corner", "Port", "Link", "Limit", "Bits", "Bit (skew)"], miss_rows,
                            widths=[10, 6, 6, 8, 6, 64])
    else:
        lines += paragraph("Every bit of every port is within its limit at every corner.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="routed run that the reports were made on, for example r25")
    parser.add_argument("--commit", required=True, help="commit that made that run")
    parser.add_argument("--folder", required=True, help="folder with lane_skew.CORNER.rpt and lane_skew_bits.CORNER.rpt")
    parser.add_argument("--partition", default="its own routed partition",
                        help="which routed partition the run was linked with, as a phrase")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--rx-limit", type=float, default=40.0)
    parser.add_argument("--tx-limit", type=float, default=60.0)
    parser.add_argument("--insertion-limit", type=float, default=350.0)
    arguments = parser.parse_args()

    limits = (arguments.rx_limit, arguments.tx_limit, arguments.insertion_limit)
    command = (f"make lane-skew-table LANE_SKEW_RUN={arguments.run} LANE_SKEW_COMMIT={arguments.commit} "
               f"LANE_SKEW_DIR={arguments.folder} LANE_SKEW_PARTITION='{arguments.partition}'")
    try:
        corners = {}
        for corner in CORNERS:
            report = read_port_report(arguments.folder, corner, limits)
            _, bits = read_bit_report(arguments.folder, corner)
            corners[corner] = summarize(corner, report, bits, limits)
        text = write_table(corners, limits, arguments.run, arguments.commit, arguments.folder,
                           arguments.partition, command)
        temporary = arguments.out + ".new"
        with open(temporary, "w") as stream:
            stream.write(text)
        os.replace(temporary, arguments.out)
    except TableError as error:
        print(f"lane skew table: {error}", file=sys.stderr)
        print("lane skew table: FAIL, nothing written", file=sys.stderr)
        return 1

    for corner in CORNERS:
        ports = corners[corner]["ports"]
        over = {direction: sum(len(ports[port][direction]["over"]) for port in PORTS) for direction in ("rx", "tx")}
        print(f"lane skew table: {corner}: RX {over['rx']} and TX {over['tx']} bits over, "
              f"check {corners[corner]['verdict']}")
    print(f"lane skew table: wrote {arguments.out} from {arguments.folder} (run {arguments.run}, {arguments.commit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
