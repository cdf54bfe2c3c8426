#!/usr/bin/env python3
"""Figures of one layout stage from the flow's logs and metrics, or of the final timing from its reports."""

import argparse
import hashlib
import json
import os
import re
import sys

# Stage: (log, metrics file, metrics prefix)
STAGES = {
    "place": ("3_6_place_repair_timing.log", "3_6_place_repair_timing.json", "place_repair_timing"),
    "cts": ("4_1_cts.log", "4_1_cts.json", "cts"),
    "grt": ("5_1_grt.log", "5_1_grt.json", "globalroute"),
    "route": ("5_2_route.log", "5_2_route.json", "detailedroute"),
    "final": ("6_report.log", "6_report.json", "finish"),
}
# Lines that the repair hooks print after their last repair
HOOK_MARKER = "=== figures after repair"

# Sessions of the final timing (scripts/final_timing.tcl), one report each
STA_MODES = ("func", "shift")
STA_CORNERS = ("slow", "typical", "fast")
STA_DONE = "final_timing: done"
STA_ROW = re.compile(r"^(setup|hold) wns (\S+) ps, tns (\S+) ps, (\d+) violating endpoints$", re.M)


class ReportError(Exception):
    pass


def read_metrics(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing metrics {path}")
    with open(path) as handle:
        return json.load(handle)


def hook_figures(log_text):
    """WNS, TNS and hold slack that a hook printed after its marker, or None."""
    at = log_text.rfind(HOOK_MARKER)
    if at < 0:
        return None
    tail = log_text[at:]
    found = {}
    for key, pattern in (("wns", r"^wns max (\S+)"), ("tns", r"^tns max (\S+)"), ("hold", r"^worst slack min (\S+)")):
        match = re.search(pattern, tail, re.M)
        if not match:
            raise ReportError(f"the hook's figures lack '{key}' after '{HOOK_MARKER}'")
        found[key] = float(match.group(1))
    return found


def overflow(log_text):
    """Total overflow of the last congestion report of global routing."""
    rows = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", log_text, re.M)
    if not rows:
        raise ReportError("the global route log has no congestion report")
    return int(rows[-1][2])


def sha256(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing database {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def session_figures(path, mode, corner, database_sha):
    """Setup and hold of one final timing session: {kind: (wns, tns, count)}."""
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    with open(path) as handle:
        text = handle.read()
    if STA_DONE not in text:
        raise ReportError(f"{path} did not finish")
    match = re.search(r"^database (\S+) sha256 (\S+)$", text, re.M)
    if not match:
        raise ReportError(f"{path} does not name its database")
    if database_sha and match.group(2) != database_sha:
        raise ReportError(f"{path} timed another database than the one now at {match.group(1)}; "
                          "run the final timing again")
    at = text.rfind(f"=== summary {mode} {corner}")
    if at < 0:
        raise ReportError(f"{path} has no summary of {mode} {corner}")
    rows = {kind: (float(wns), float(tns), int(count)) for kind, wns, tns, count in STA_ROW.findall(text[at:])}
    for kind in ("setup", "hold"):
        if kind not in rows:
            raise ReportError(f"the summary in {path} lacks {kind}")
    return rows


def sta_report(args):
    """Worst setup and hold over every mode and corner of the final timing."""
    if not args.reports:
        raise ReportError("the sta stage needs --reports")
    if args.quiet_missing and not os.path.isdir(args.reports):
        return 0
    database_sha = sha256(args.database) if args.database else None
    sessions = {}
    for mode in STA_MODES:
        for corner in STA_CORNERS:
            path = os.path.join(args.reports, f"{mode}_{corner}.rpt")
            sessions[(mode, corner)] = session_figures(path, mode, corner, database_sha)
            setup, hold = sessions[(mode, corner)]["setup"], sessions[(mode, corner)]["hold"]
            print(f"  {mode} {corner}: setup {setup[0]:.1f} ps (tns {setup[1]:.1f} ps, {setup[2]} failing), "
                  f"hold {hold[0]:.1f} ps (tns {hold[1]:.1f} ps, {hold[2]} failing)")

    setup_at = min(sessions, key=lambda key: sessions[key]["setup"][0])
    tns_at = min(sessions, key=lambda key: sessions[key]["setup"][1])
    hold_at = min(sessions, key=lambda key: sessions[key]["hold"][0])
    wns = sessions[setup_at]["setup"][0]
    tns = sessions[tns_at]["setup"][1]
    hold = sessions[hold_at]["hold"][0]
    print(f"stage_report: sta (worst setup in {' '.join(setup_at)}, hold in {' '.join(hold_at)}): "
          f"wns {wns:.2f} ps, tns {tns:.2f} ps, hold {hold:.2f} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", help="the flow's log folder of the level")
    parser.add_argument("--stage", required=True, choices=sorted(STAGES) + ["sta"])
    parser.add_argument("--reports", help="the final timing's report folder, for the sta stage")
    parser.add_argument("--database", help="the database that the final timing must have read")
    parser.add_argument("--max-overflow", type=int, help="fail above this global-route overflow")
    parser.add_argument("--min-wns", type=float, help="fail below this setup WNS in ps")
    parser.add_argument("--quiet-missing", action="store_true", help="skip a stage that has not run")
    args = parser.parse_args()

    if args.stage == "sta":
        return sta_report(args)
    if not args.logs:
        raise ReportError(f"the {args.stage} stage needs --logs")
    log_name, metrics_name, prefix = STAGES[args.stage]
    log_path = os.path.join(args.logs, log_name)
    if args.quiet_missing and not os.path.isfile(log_path):
        return 0
    if not os.path.isfile(log_path):
        raise ReportError(f"missing log {log_path}")
    with open(log_path) as handle:
        log_text = handle.read()
    metrics = read_metrics(os.path.join(args.logs, metrics_name))

    def metric(name):
        key = f"{prefix}__{name}"
        if key not in metrics:
            raise ReportError(f"{metrics_name} lacks {key}")
        return metrics[key]

    figures = {}
    hooked = hook_figures(log_text)
    if hooked:
        figures.update(hooked)
        source = "hook"
    elif args.stage == "route":
        source = "none"
    else:
        figures["wns"] = metric("timing__setup__ws")
        figures["tns"] = metric("timing__setup__tns")
        figures["hold"] = metric("timing__hold__ws")
        source = "metrics"
    if args.stage == "grt":
        figures["overflow"] = overflow(log_text)
    if args.stage == "route":
        figures["drc"] = metric("route__drc_errors")
    if args.stage != "route":
        figures["cell_area"] = metric("design__instance__area__stdcell")
        figures["cells"] = metric("design__instance__count__stdcell")

    parts = []
    for key, unit in (("wns", " ps"), ("tns", " ps"), ("hold", " ps"), ("overflow", ""), ("drc", ""),
                      ("cell_area", " um2"), ("cells", "")):
        if key in figures:
            value = figures[key]
            text = f"{value:.1f}" if isinstance(value, float) else str(value)
            parts.append(f"{key} {text}{unit}")
    print(f"stage_report: {args.stage} ({source}): " + ", ".join(parts))

    failed = []
    if args.max_overflow is not None and figures.get("overflow", 0) > args.max_overflow:
        failed.append(f"overflow {figures['overflow']} is above {args.max_overflow}")
    if args.min_wns is not None and figures.get("wns", 0.0) < args.min_wns:
        failed.append(f"setup WNS {figures['wns']:.1f} ps is below {args.min_wns:g} ps")
    if failed:
        print("stage_report: not ready for detailed routing: " + "; ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, ValueError, json.JSONDecodeError) as error:
        print(f"stage_report: {error}")
        sys.exit(1)
