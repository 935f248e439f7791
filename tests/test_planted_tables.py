"""Planted-fault table check on small trees."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "tools", "planted_tables.py")
SOURCE = "module m;\n    assign a = b && c;\n    assign d = b && c;\n    assign e = f;\nendmodule\n"


def run(tmp_path, rows):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "m.v").write_text(SOURCE)
    (tmp_path / "tests" / "cases").mkdir(parents=True)
    table = "# name\tfile\toriginal\tplanted\tmask\tcases\n" + "".join("\t".join(row) + "\n" for row in rows)
    (tmp_path / "tests" / "cases" / "fault_planted.tsv").write_text(table)
    result = subprocess.run([sys.executable, SCRIPT, "--root", str(tmp_path), "tests/cases/fault_planted.tsv"],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def row(name, original, file="rtl/m.v"):
    return [name, file, original, "1'b0", "001", "case"]


def test_unique_rows_pass(tmp_path):
    status, output = run(tmp_path, [row("one", "assign e = f;"),
                                    row("widened", "    assign a = b && c;\\n    assign d")])
    assert status == 0, output
    assert "PASS, 2 rows" in output


def test_row_matching_twice_fails(tmp_path):
    status, output = run(tmp_path, [row("twice", "b && c")])
    assert status == 1, output
    assert "STALE twice: rtl/m.v: found 2 times" in output


def test_row_without_match_fails(tmp_path):
    status, output = run(tmp_path, [row("gone", "assign e = g;")])
    assert status == 1, output
    assert "STALE gone: rtl/m.v: found 0 times" in output


def test_missing_file_fails(tmp_path):
    status, output = run(tmp_path, [row("moved", "assign e = f;", file="rtl/n.v")])
    assert status == 1, output
    assert "rtl/n.v does not exist" in output


def test_short_row_fails(tmp_path):
    status, output = run(tmp_path, [["short", "rtl/m.v", "assign e = f;"]])
    assert status == 1, output
    assert "cannot read" in output


def test_missing_table_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, "--root", str(tmp_path), "tests/cases/fault_planted.tsv"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout
    assert "cannot read" in result.stdout
