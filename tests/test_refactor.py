# Refactorization engine and reciprocal against the model

import os

import pytest

from verif_tools import PYTHON, ROOT, log, make_case, compile_case, model_binary, run, work_dir

RUNNER = os.path.join(ROOT, "tb", "refactor", "run_refactor.py")
RECIP_RUNNER = os.path.join(ROOT, "tb", "refactor", "run_recip.py")


@pytest.fixture(scope="module")
def small_case():
    folder = make_case("small_n4m2h8")
    compile_case(folder)
    return folder


def bench(case, name, rho_k, *extra, expect_ok=True):
    command = [PYTHON, RUNNER, "--case", case, "--rho-k", str(rho_k), "--model", model_binary(),
               "--work", work_dir("refactor", name)] + list(extra)
    result = run(command, expect_ok=False, timeout=1500)
    lines = [line for line in result.stdout.splitlines() if line.startswith("tb_refactor:")]
    for line in lines:
        log(line)
    if expect_ok:
        assert result.returncode == 0 and "tb_refactor: PASS" in lines, result.stdout[-3000:]
    else:
        assert result.returncode != 0 and "tb_refactor: FAIL" in lines, result.stdout[-3000:]
    return lines


def test_factor_matches_model_at_two_rho(small_case):
    bench(small_case, "rho_m4", -4)
    bench(small_case, "rho_p3", 3)


def test_factor_against_another_rho_fails(small_case):
    lines = bench(small_case, "planted_rho", -4, "--expect-rho-k", "-3", expect_ok=False)
    assert any("mismatches" in line and not line.startswith("tb_refactor: 0 words") for line in lines)


@pytest.mark.parametrize("name, old, new", [
    ("sign", "assign staged_value = queue_words[32*staged_ctx +: 32] ^ SIGN;",
     "assign staged_value = queue_words[32*staged_ctx +: 32];"),
    ("gather-hazard", "(head_kind == KIND_SCALE || (head_kind == KIND_GATHER && !ctx_pivot[c]))",
     "(head_kind == KIND_SCALE)"),
    ("dinv-hazard", "hazard  = recip_phase != R_IDLE && recip_label == head_col && head_kind == KIND_SCALE;",
     "hazard  = 1'b0;"),
    ("l-interlock", "&& (walk_kind != KIND_GATHER || scale_clear);", ";"),
    ("write-collision", "complete[c] && !ctx_pivot[c] && !s6_writes && state != S_CLEAR",
     "complete[c] && !ctx_pivot[c] && state != S_CLEAR"),
    ("forward", "s6_y     <= s5_forward ? {1'b1, s5_forward_y} : y_rdata;", "s6_y     <= y_rdata;"),
    ("walked", "if (pop && head_last && head_counted && head_ctx == c[1:0])",
     "if (pop && head_counted && head_ctx == c[1:0])"),
    ("busy", "h1_busy   <= busy && (host_table || (host_we && host_addr[11:2] == 10'd0));",
     "h1_busy   <= 1'b0;"),
    ("readback", "h2_data <= {6'd0, order_rdata[20:11], 5'd0, order_rdata[10:0]};",
     "h2_data <= {6'd0, order_rdata[20:11], 6'd0, order_rdata[9:0]};"),
    ("decode", "wire host_bad     = (!host_addr[15] && host_addr[14]) ||", "wire host_bad     = 1'b0 &&"),
    ("front-bypass", "            front_bypass <= front_collide;", "            front_bypass <= 1'b0;"),
    ("desc-bypass", "            desc_bypass <= desc_collide;", "            desc_bypass <= 1'b0;"),
], ids=["sign", "gather-hazard", "dinv-hazard", "l-interlock", "write-collision", "forward", "walked", "busy",
        "readback", "decode", "front-bypass", "desc-bypass"])
def test_planted_engine_faults_are_caught(small_case, name, old, new):
    source = os.path.join(ROOT, "rtl", "solver", "refactor.v")
    with open(source) as handle:
        text = handle.read()
    assert text.count(old) == 1, f"the line for the {name} fault has moved"
    mutant = os.path.join(work_dir("refactor", "mutant_" + name), "refactor.v")
    with open(mutant, "w") as handle:
        handle.write(text.replace(old, new))
    bench(small_case, "mutant_" + name, -4, "--rtl", mutant, expect_ok=False)


# Product queues of four words fill in the small case, so the credit check
# at the queue head is exercised. The copy without it must fail.
SMALL_QUEUES = [("localparam       QUEUE_BITS  = 5;", "localparam       QUEUE_BITS  = 2;"),
                ("localparam [5:0] CREDITS     = 6'd32;", "localparam [5:0] CREDITS     = 6'd4;")]


@pytest.mark.parametrize("name, extra, expect_ok", [
    ("queues4", [], True),
    ("queues4-no-credit", [("&& !hazard && (!head_counted || head_room);", "&& !hazard;")], False),
], ids=["queues4", "queues4-no-credit"])
def test_small_product_queues(small_case, name, extra, expect_ok):
    with open(os.path.join(ROOT, "rtl", "solver", "refactor.v")) as handle:
        text = handle.read()
    for old, new in SMALL_QUEUES + extra:
        assert text.count(old) == 1, f"the line {old!r} has moved"
        text = text.replace(old, new)
    copy = os.path.join(work_dir("refactor", name), "refactor.v")
    with open(copy, "w") as handle:
        handle.write(text)
    bench(small_case, name, -4, "--rtl", copy, "--timeout", "300000", expect_ok=expect_ok)


def test_core_reset_mid_run(small_case):
    lines = bench(small_case, "reset", 2, "--plusarg", "reset_at=9000")
    assert any("core reset at cycle 9000" in line for line in lines)


def test_single_error_corrected_and_counted(small_case):
    bench(small_case, "single", 0, "--plusarg", "inject_entry=100", "--plusarg", "inject_mode=1")
    bench(small_case, "single_none", 0, "--plusarg", "inject_entry=-1", "--plusarg", "inject_mode=1",
          expect_ok=False)


def test_double_error_stops_with_struct_fault(small_case):
    bench(small_case, "double", 0, "--plusarg", "inject_entry=100", "--plusarg", "inject_mode=2")
    bench(small_case, "double_none", 0, "--plusarg", "inject_entry=-1", "--plusarg", "inject_mode=2",
          expect_ok=False)


def test_recip_random_and_classes():
    folder = work_dir("refactor", "recip")
    binary = os.path.join(folder, "tb_recip")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
         "--top-module", "tb_recip", os.path.join(ROOT, "tb", "refactor", "tb_recip.v"),
         os.path.join(ROOT, "rtl", "solver", "fp_recip.v"), "-Mdir", os.path.join(folder, "obj"),
         "-o", binary])
    result = run([PYTHON, RECIP_RUNNER, "--harness", binary, "--model", model_binary(), "--random", "50000"])
    log(result.stdout.strip().splitlines()[-1])
    assert "run_recip: PASS" in result.stdout


def test_four_state_with_asic_wrappers(small_case):
    # Icarus keeps X, so a read of an unwritten word or a port collision in
    # the macro models shows up as a mismatch here.
    bench(small_case, "icarus_asic", 1, "--sim", "icarus", "--wrap", "asic", "--timeout", "60000")


@pytest.mark.parametrize("name, old, new", [
    ("sticky", "wire        sticky    = remainder != 25'd0;", "wire        sticky    = 1'b0;"),
    ("underflow", "wire        underflow  = result_exp == 9'd0 || result_exp[8];",
     "wire        underflow  = result_exp[8];"),
], ids=["sticky", "underflow"])
def test_recip_planted_faults_are_caught(name, old, new):
    with open(os.path.join(ROOT, "rtl", "solver", "fp_recip.v")) as handle:
        text = handle.read()
    assert text.count(old) == 1, f"the line for the {name} fault has moved"
    folder = work_dir("refactor", "recip_" + name)
    source = os.path.join(folder, "fp_recip.v")
    with open(source, "w") as handle:
        handle.write(text.replace(old, new))
    binary = os.path.join(folder, "tb_recip")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
         "--top-module", "tb_recip", os.path.join(ROOT, "tb", "refactor", "tb_recip.v"), source,
         "-Mdir", os.path.join(folder, "obj"), "-o", binary])
    result = run([PYTHON, RECIP_RUNNER, "--harness", binary, "--model", model_binary(), "--random", "50000"],
                 expect_ok=False)
    log(f"{name}: " + result.stdout.strip().splitlines()[-1])
    assert result.returncode != 0 and "run_recip: FAIL" in result.stdout


def test_refprog_rejects_bad_schedules(small_case):
    with open(os.path.join(small_case, "schedule.txt")) as handle:
        lines = handle.readlines()
    folder = work_dir("refactor", "refprog_bad")
    first_entry = next(index for index, line in enumerate(lines) if line.startswith("e "))
    bad = {
        "unknown": lines[:3] + ["bogus 1 2\n"] + lines[3:],
        "count": lines[:first_entry] + lines[first_entry + 1:],
    }
    good = os.path.join(folder, "good.txt")
    with open(good, "w") as handle:
        handle.writelines(lines)
    run([PYTHON, os.path.join(ROOT, "tools", "refprog.py"), os.path.join(small_case, "problem.txt"), good,
         "-o", os.path.join(folder, "good_refprog.txt")])
    for name, text in bad.items():
        path = os.path.join(folder, name + ".txt")
        with open(path, "w") as handle:
            handle.writelines(text)
        result = run([PYTHON, os.path.join(ROOT, "tools", "refprog.py"), os.path.join(small_case, "problem.txt"),
                      path, "-o", os.path.join(folder, name + "_refprog.txt")], expect_ok=False)
        log(f"{name}: exit {result.returncode}, {result.stderr.strip()}")
        assert result.returncode == 2
