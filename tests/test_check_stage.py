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


STAGE_ROWS = ("flow_setup:route/SS  -12.5 ps worst setup at the global route\n"
              "flow_hold:route/FF  -4.2 ps worst hold at the global route\n")


def test_stage_slack_needs_its_row(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("dedup_engine:slack:*  routed misses\n")
    result = run(CASES / "route_timing_hold.log", "--pending", pending, "--stage", "route")
    assert result.returncode == 1
    assert "flow_setup:route/SS is not listed" in result.stdout
    assert "flow_hold:route/FF is not listed" in result.stdout


def test_stage_slack_at_its_figures_passes(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text(STAGE_ROWS + "flow_setup:place/SS  -36.0 ps worst setup on the placement\n")
    for report, stage in (("route_timing_hold.log", "route"), ("place_timing_negative.rpt", "place")):
        result = run(CASES / report, "--pending", pending, "--stage", stage)
        assert result.returncode == 0, result.stdout


def test_stage_slack_far_below_its_figures_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text(STAGE_ROWS)
    result = run(CASES / "route_timing_far.log", "--pending", pending, "--stage", "route")
    assert result.returncode == 1
    assert "worst -412.5 ps" in result.stdout and "flow_setup:route/SS" in result.stdout
    assert "worst -64.2 ps" in result.stdout and "flow_hold:route/FF" in result.stdout


def test_stage_slack_within_tolerance_passes(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("flow_setup:route/SS  -11.0 ps\nflow_hold:route/FF  -3.0 ps\n")
    assert run(CASES / "route_timing_hold.log", "--pending", pending, "--stage", "route").returncode == 0
    result = run(CASES / "route_timing_hold.log", "--pending", pending, "--stage", "route", "--tolerance", "1")
    assert result.returncode == 1
    assert "by more than 1 ps" in result.stdout


def test_setup_row_does_not_cover_hold(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("flow_setup:route/SS  -12.5 ps\nflow_setup:route/FF  -4.2 ps\n")
    result = run(CASES / "route_timing_hold.log", "--pending", pending, "--stage", "route")
    assert result.returncode == 1
    assert "flow_hold:route/FF is not listed" in result.stdout


def test_stage_row_without_figure_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("flow_setup:route/SS  misses at the global route\nflow_hold:route/FF  -4.2 ps\n")
    result = run(CASES / "route_timing_hold.log", "--pending", pending, "--stage", "route")
    assert result.returncode == 1
    assert "opens with no figure" in result.stdout
