"""Checks of the trace runner on bad inputs"""

import importlib.util
import json
from pathlib import Path

import pytest

spec = importlib.util.spec_from_file_location("trace_run", Path(__file__).with_name("run.py"))
trace_run = importlib.util.module_from_spec(spec)
spec.loader.exec_module(trace_run)

TRACE = ["TRACE ready0 1 0", "TRACE ahb_response 1 1 0", "TRACE map0 7 0000000000000001 1 1",
         "TRACE ahb_read 9 0000 00000001", "TRACE core_end 20", "TRACE ahb_end 5"]


def fake_run(tmp_path, lines, status=0, pause=0.0):
    """A stand-in for a testbench binary that prints the given lines and exits with the given status."""
    script = tmp_path / f"fake_{len(list(tmp_path.iterdir()))}.sh"
    body = "".join(f"echo '{line}'\n" for line in lines)
    script.write_text(f"#!/usr/bin/env bash\nsleep {pause}\n{body}exit {status}\n")
    script.chmod(0o755)
    return script


def run(tmp_path, lines, reference=None, status=0, pause=0.0):
    side = tmp_path / "side"
    return trace_run.simulate(side, "tb", fake_run(tmp_path, lines, status, pause), "run", [], reference=reference)


def test_equal_traces_pass(tmp_path):
    first = run(tmp_path, TRACE + ["BENCH PASS"])
    second = run(tmp_path, TRACE + ["BENCH PASS"], reference=first["trace"])
    verdict, problem = trace_run.judge([first, second])
    assert problem is None
    assert verdict.startswith("2 transfers in 6 trace lines equal")


def test_differing_line_fails_and_stops(tmp_path):
    first = run(tmp_path, TRACE)
    changed = TRACE[:2] + ["TRACE map0 7 0000000000000002 1 1"] + TRACE[3:]
    second = run(tmp_path, changed, reference=first["trace"])
    verdict, problem = trace_run.judge([first, second])
    assert problem == "differs"
    assert "trace line 3" in verdict and "0000000000000002" in verdict


def test_missing_line_fails(tmp_path):
    first = run(tmp_path, TRACE)
    second = run(tmp_path, TRACE[:3] + TRACE[4:], reference=first["trace"])
    assert trace_run.judge([first, second])[1] == "differs"


def test_longer_trace_fails(tmp_path):
    first = run(tmp_path, TRACE)
    second = run(tmp_path, TRACE + ["TRACE map1 30 0000000000000003 1 1"], reference=first["trace"])
    assert trace_run.judge([first, second])[1] == "differs"


def test_bench_verdict_differs(tmp_path):
    first = run(tmp_path, TRACE + ["BENCH PASS"])
    second = run(tmp_path, TRACE + ["BENCH FAIL: 1 errors"], reference=first["trace"])
    assert trace_run.judge([first, second])[1] == "differs"


def test_crash_fails(tmp_path):
    first = run(tmp_path, TRACE)
    second = run(tmp_path, TRACE, reference=first["trace"], status=134)
    verdict, problem = trace_run.judge([first, second])
    assert problem == "broken" and "crashed" in verdict


def test_empty_trace_fails(tmp_path):
    idle = ["TRACE ready0 1 0", "TRACE ahb_response 1 1 0", "TRACE core_end 20", "TRACE ahb_end 5"]
    first = run(tmp_path, idle)
    second = run(tmp_path, idle, reference=first["trace"])
    verdict, problem = trace_run.judge([first, second])
    assert problem == "broken" and "empty" in verdict


def test_missing_end_fails(tmp_path):
    first = run(tmp_path, TRACE[:-1])
    assert trace_run.judge([first, None])[1] == "broken"


def test_hang_fails(tmp_path, monkeypatch):
    monkeypatch.setattr(trace_run, "RUN_SECONDS", 1)
    first = run(tmp_path, TRACE, pause=30)
    verdict, problem = trace_run.judge([first, None])
    assert problem == "broken" and "timed out" in verdict


def test_run_lists_must_agree(tmp_path):
    side = tmp_path / "v22"
    (side / "source" / "tb").mkdir(parents=True)
    (side / "design.json").write_text(json.dumps({"bench": {"plusargs": ["+test=workload", "+test=closes"]}}))
    (side / "source" / "tb" / "run.sh").write_text('runs=(\n  "+test=workload"\n)\nperiod_ns=1.25\n')
    with pytest.raises(trace_run.Failure):
        trace_run.bench_runs(side)
    (side / "source" / "tb" / "run.sh").write_text('runs=(\n  "+test=workload"\n  "+test=closes"\n)\nperiod_ns=1.25\n')
    assert trace_run.bench_runs(side) == (["+test=workload", "+test=closes"], "1.25")


def test_bridge_run_counts():
    assert len(trace_run.bridge_runs("short")) == 15
    assert len(trace_run.bridge_runs("full")) == 80
