#!/usr/bin/env python3
"""Per-chain summary of a chain map for the tester, with the table in doc/.

    flow/chain_summary.py CHAIN_MAP SUMMARY_CSV SEGMENTS_CSV DOC_RST
"""

import collections
import csv
import sys
import textwrap

CHAINS = 8
DOMAINS = ("clk_core", "clk_half", "tck", "link_clk")


def read_map(path):
    chains = collections.defaultdict(list)
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        required = {"chain", "order", "instance", "domain", "clock_branch"}
        if not required <= set(reader.fieldnames or []):
            raise SystemExit(f"chain_summary: {path} lacks one of the columns {', '.join(sorted(required))}")
        for row in reader:
            chains[int(row["chain"])].append(row)
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"chain_summary: {path} has chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, rows in chains.items():
        rows.sort(key=lambda row: int(row["order"]))
        if [int(row["order"]) for row in rows] != list(range(len(rows))):
            raise SystemExit(f"chain_summary: chain {chain} is not numbered 0 to {len(rows) - 1}")
        for row in rows:
            if row["domain"] not in DOMAINS:
                raise SystemExit(f"chain_summary: {row['instance']} has unknown domain {row['domain']}")
    return chains


def falling(row):
    return row["clock_branch"].endswith("_inverted")


def segments(chain, rows):
    """Runs of one clock branch, with the lockup latch in front of each.

    The stitch puts a latch at every change of branch except where a
    rising-edge flop feeds a falling-edge one, and names it after the
    chain and the position of the flop behind it.
    """
    found = []
    half_cycles = 0
    for index, row in enumerate(rows):
        latch = False
        if index == 0:
            half_cycles = 1 if falling(row) else 2
        else:
            previous = rows[index - 1]
            edge_change = falling(row) != falling(previous)
            if row["clock_branch"] == previous["clock_branch"]:
                half_cycles += 2
                found[-1]["last"] = index
                continue
            latch = not (falling(row) and edge_change)
            half_cycles += (3 if edge_change else 2) if latch else (1 if edge_change else 2)
        found.append({"first": index, "last": index, "domain": row["domain"],
                      "edge": "falling" if falling(row) else "rising", "branch": row["clock_branch"],
                      "latch": f"scan_lockup_{chain}_{index}" if latch else ""})
    return found, half_cycles // 2


def domain_runs(found):
    """Consecutive segments of one domain and edge, as first and last positions."""
    runs = []
    for segment in found:
        key = (segment["domain"], segment["edge"])
        if runs and runs[-1][0] == key:
            runs[-1][2] = segment["last"]
        else:
            runs.append([key, segment["first"], segment["last"]])
    return runs


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip())
        return 2
    map_path, summary_path, segments_path, doc_path = sys.argv[1:]
    chains = read_map(map_path)

    summary_rows, segment_rows, table = [], [], []
    for chain in range(CHAINS):
        rows = chains[chain]
        found, shift_cycles = segments(chain, rows)
        latches = [segment["latch"] for segment in found if segment["latch"]]
        runs = domain_runs(found)
        domains = "; ".join(f"{first}-{last} {domain}{' falling' if edge == 'falling' else ''}"
                            for (domain, edge), first, last in runs)
        summary_rows.append({
            "chain": chain, "scan_in": f"link_data[{chain}]", "scan_out": f"out_data[{chain}]",
            "flops": len(rows), "shift_cycles": shift_cycles, "lockup_latches": len(latches),
            "clock_branches": len(found), "domains": domains,
            "first_flop": rows[0]["instance"].replace("\\", ""), "last_flop": rows[-1]["instance"].replace("\\", "")})
        for segment in found:
            segment_rows.append({
                "chain": chain, "first": segment["first"], "last": segment["last"],
                "flops": segment["last"] - segment["first"] + 1, "domain": segment["domain"],
                "edge": segment["edge"], "clock_branch": segment["branch"], "lockup_latch": segment["latch"]})
        table.append((chain, len(rows), shift_cycles, len(latches), runs))

    with open(summary_path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(summary_rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(summary_rows)
    with open(segments_path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(segment_rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(segment_rows)

    # Table for doc/
    total = sum(length for _, length, _, _, _ in table)
    lengths = [length for _, length, _, _, _ in table]
    exact = all(length == shift for _, length, shift, _, _ in table)
    falling_flops = sum(falling(row) for chain in range(CHAINS) for row in chains[chain])
    lines = [".. Generated by flow/chain_summary.py (make chain-summary) from the flow's chain map; "
             "do not edit.", "",
             "Scan chains", "===========", "",
             f"The chain map lists {total:,} scan flops in eight chains of {min(lengths):,} to "
             f"{max(lengths):,} flops. In ``test_mode`` chain ``i`` runs from the ``link_data[i]`` pad to "
             "the ``out_data[i]`` pad and shifts while ``scan_en`` is 1, on ``clk_core`` at 25 MHz. The "
             "tester drives the scan inputs before the falling edge of ``clk_core`` and strobes the scan "
             "outputs before the next rising edge.", ""]
    if exact:
        lines += [f"Every chain shifts in exactly as many cycles as it has flops. The {falling_flops} TAP "
                  "flops that run on the falling edge are fed from a rising-edge TAP flop without a lockup "
                  "latch and leave through one, so the half-cycle hop in and the hop of one and a half "
                  "cycles out add up to two cycles.", ""]
    else:
        lines += ["Some chains need a shift count other than their length, because of the hops into and "
                  "out of the falling-edge flops. The tester must use the shift cycles of the table.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Chain", "     - Scan in", "     - Scan out", "     - Flops", "     - Shift cycles",
              "     - Lockup latches", "     - Positions and domains"]
    for chain, length, shift_cycles, latch_count, runs in table:
        domains = ", ".join(f"{first} to {last} {domain}{' (falling edge)' if edge == 'falling' else ''}"
                            for (domain, edge), first, last in runs)
        lines += [f"   * - {chain}", f"     - ``link_data[{chain}]``", f"     - ``out_data[{chain}]``",
                  f"     - {length:,}", f"     - {shift_cycles:,}", f"     - {latch_count}",
                  f"     - {domains}"]
    lines += ["", "Position 0 is next to the scan input. The ``clk_core`` positions include the flops behind "
              "clock gates, and a lockup latch stands at every change from one clock gate to the next. "
              "The flop order is in the chain map (``scan_chains.csv``), and each run of one clock branch "
              "with the name of the latch in front of it is in ``chain_segments.csv`` beside the summary "
              "(``make chain-summary``).", ""]
    wrapped = []
    for line in lines:
        if line.startswith((" ", "..", "=")) or not line:
            wrapped.append(line)
        else:
            wrapped.extend(textwrap.wrap(line, 76, break_on_hyphens=False))
    open(doc_path, "w").write("\n".join(wrapped))
    print(f"chain_summary: {total} flops, shift cycles "
          + ", ".join(str(shift) for _, _, shift, _, _ in table)
          + f"; {summary_path}, {segments_path}, {doc_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
