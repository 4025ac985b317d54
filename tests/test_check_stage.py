"""The stage check fails on an unlisted negative slack, router violation or unrouted net, and on a constraint that names nothing."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "check_stage.py"
CASES = ROOT / "tests" / "cases"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_negative_slack_unlisted_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    result = run(CASES / "place_timing_negative.rpt", "--pending", pending)
    assert result.returncode == 1
    assert "not listed" in result.stdout


def test_negative_slack_listed_passes(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("dedup_engine:slack:setup/*  placed trial misses\n")
    result = run(CASES / "place_timing_negative.rpt", "--pending", pending)
    assert result.returncode == 0


def test_unmatched_constraint_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("dedup_engine:slack:setup/*  placed trial misses\n")
    result = run(CASES / "place_timing_negative.rpt", "--pending", pending,
                 "--logs", CASES / "stage_log_unmatched.log")
    assert result.returncode == 1
    assert "names nothing" in result.stdout


def test_missing_slack_line_fails(tmp_path):
    report = tmp_path / "empty.rpt"
    report.write_text("no figures here\n")
    result = run(report, "--pending", tmp_path / "absent")
    assert result.returncode == 1


def test_unconstrained_endpoint_fails(tmp_path):
    result = run(CASES / "place_timing_unconstrained.rpt", "--pending", tmp_path / "absent")
    assert result.returncode == 1
    assert "u_merge.state_reg[3]/D" in result.stdout
    assert "first_stage" not in result.stdout


def test_hold_miss_at_fast_corner_unlisted_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("dedup_engine:slack:setup/func/SS  routed setup misses\n")
    result = run(CASES / "route_timing_hold.log", "--pending", pending)
    assert result.returncode == 1
    assert "dedup_engine:slack:hold/func/FF is not listed" in result.stdout


def test_corner_misses_listed_pass(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("dedup_engine:slack:*  routed misses\n")
    result = run(CASES / "route_timing_hold.log", "--pending", pending)
    assert result.returncode == 0


def test_router_violations_unlisted_fail(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("dedup_engine:slack:*  routed misses\ndedup_engine:routing:rules/Short/*  shorts\n")
    result = run(CASES / "route_timing_hold.log", "--pending", pending, "--drc", CASES / "route_drc.rpt")
    assert result.returncode == 1
    assert "router violations 3" in result.stdout
    assert "Metal_Spacing on M5" in result.stdout
    assert "Short on M3 (listed" in result.stdout


def test_whole_check_row_covers_its_items(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("dedup_engine:slack:*  routed misses\ndedup_engine:routing  first routed layout\n")
    result = run(CASES / "route_timing_hold.log", "--pending", pending, "--drc", CASES / "route_drc.rpt",
                 "--routed", CASES / "route_unrouted.log")
    assert result.returncode == 0


def test_unrouted_nets_unlisted_fail(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("dedup_engine:slack:*  routed misses\n")
    result = run(CASES / "route_timing_hold.log", "--pending", pending, "--routed", CASES / "route_unrouted.log")
    assert result.returncode == 1
    assert "2 unrouted nets" in result.stdout


def test_missing_router_report_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("dedup_engine:slack:*  routed misses\n")
    result = run(CASES / "route_timing_hold.log", "--pending", pending, "--drc", tmp_path / "absent.rpt")
    assert result.returncode == 1


def test_unused_input_is_no_unconstrained_endpoint(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("dedup_engine:slack:*  routed misses\n")
    result = run(CASES / "route_unused_input.log", "--pending", pending)
    assert result.returncode == 1
    assert "unconstrained endpoint axil_wdata[31]" not in result.stdout
    assert "unconstrained endpoint u_merge.state_reg[3]/D" in result.stdout


def test_flow_slack_needs_the_flow_item(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("dedup_engine:slack:*  routed misses\n")
    result = run(CASES / "route_timing_hold.log", "--pending", pending, "--flow-item", "flow_slack")
    assert result.returncode == 1
    assert "flow_slack is not listed" in result.stdout


def test_flow_slack_listed_passes(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("flow_slack  the flow's timer before and after the ECO\n")
    for report in ("route_timing_hold.log", "place_timing_negative.rpt"):
        result = run(CASES / report, "--pending", pending, "--flow-item", "flow_slack")
        assert result.returncode == 0
