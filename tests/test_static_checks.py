"""Reset check on small two-domain designs."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "static")
SCRIPT = os.path.join(ROOT, "fpga", "check_resets.py")


def run(tmp_path, defines=(), clocks=None):
    command = [sys.executable, SCRIPT, "--top", "two_domains", "--wrappers", "",
               "--clocks", clocks or os.path.join(CASES, "clocks.rst"), "--build", str(tmp_path / "build")]
    command += [f"--define={name}" for name in defines]
    command += [os.path.join(ROOT, "rtl", "common", "cdc_reset_sync.v"), os.path.join(CASES, "two_domains.v")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def with_waiver(tmp_path, register, reader):
    text = open(os.path.join(CASES, "clocks.rst")).read()
    rule = "================  ======  ======\n"
    row = f"{register:<16}  {reader:<6}  test\n"
    path = tmp_path / "clocks.rst"
    path.write_text(text.rsplit(rule, 1)[0] + row + rule)
    return str(path)


def test_own_reset_passes(tmp_path):
    status, output = run(tmp_path)
    assert status == 0, output
    assert "reset-check: PASS" in output


def test_reset_of_both_domains_is_reported(tmp_path):
    status, output = run(tmp_path, ["BOTH_RESETS"])
    assert status == 1, output
    assert "FINDING level (b," in output
    assert "asserted by a request, pin rst_a_n" in output


def test_waiver_clears_the_finding(tmp_path):
    status, output = run(tmp_path, ["BOTH_RESETS"], with_waiver(tmp_path, "level", "q"))
    assert status == 0, output
    assert "waived level" in output


@pytest.mark.parametrize("defines", [[], ["BOTH_RESETS"]])
def test_waiver_that_matches_nothing_fails(tmp_path, defines):
    status, output = run(tmp_path, defines, with_waiver(tmp_path, "seen", "level"))
    assert status == 1, output
    assert "ERROR waiver seen -> level matches no finding" in output


def test_missing_clock_table_fails(tmp_path):
    path = tmp_path / "empty.rst"
    path.write_text("No tables\n=========\n")
    status, output = run(tmp_path, clocks=str(path))
    assert status == 1, output
    assert "reset-check: ERROR" in output
