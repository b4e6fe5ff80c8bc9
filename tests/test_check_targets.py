import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_targets  # noqa: E402
import flat_timing  # noqa: E402

BAD_DEF = os.path.join(ROOT, "tests", "cases", "check_targets_bad", "ldr_slice.def")
OUTLINE_DEF = os.path.join(ROOT, "tests", "cases", "check_targets_bad", "ldr_slice_outline.def")


def run(*words):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_targets.py")] + list(words),
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


# LAYERS
def test_bad_slice_fails_on_its_m6_wire_alone():
    code, lines = run("--slice-def", BAD_DEF, "--levels", "ldr_slice", "--only", "outline,slvt,layers")
    assert code == 1
    failures = [line for line in lines if line.startswith("FAIL")]
    assert len(failures) == 1
    assert failures[0].startswith("FAIL layers ldr_slice") and "M6 1 (chain_44)" in failures[0]
    assert lines[-1].startswith("CHECK_TARGETS FAIL: ")


def test_slice_with_the_wire_on_m5_passes(tmp_path):
    text = open(BAD_DEF).read().replace("NEW M6 ", "NEW M5 ").replace(" VIA56", "")
    good = tmp_path / "ldr_slice.def"
    good.write_text(text)
    code, lines = run("--slice-def", str(good), "--levels", "ldr_slice", "--only", "outline,slvt,layers")
    assert code == 0
    assert lines[-1] == "CHECK_TARGETS PASS"


# OUTLINE
def test_short_slice_fails_on_aspect_and_utilization():
    code, lines = run("--slice-def", OUTLINE_DEF, "--levels", "ldr_slice", "--only", "outline,slvt,layers")
    assert code == 1
    failures = [line for line in lines if line.startswith("FAIL")]
    assert len(failures) == 2
    assert "aspect 1.500" in failures[0] and "utilization 68.5%" in failures[1]


def test_a_via_counts_both_its_metals():
    vias = {"VIA56": {"M5", "M6"}}
    entry = "net_a ( u_a Y ) ( u_b A ) + USE SIGNAL + ROUTED M4 ( 0 0 ) ( 10 * ) VIA45 NEW M5 ( 10 0 ) VIA56"
    assert check_targets.wiring_layers(entry, vias) == {"M4", "M5", "M6"}


def test_missing_def_fails():
    code, lines = run("--slice-def", "no/such.def", "--levels", "ldr_slice", "--only", "layers")
    assert code == 1
    assert "no final DEF at no/such.def" in lines[-1]


# CLOCK ACROSS LEVELS
def write_clock(tmp_path, slice_mean, pins):
    inside = tmp_path / "final_insertion.txt"
    inside.write_text("corner   sinks           count   min_ps  mean_ps   max_ps\n"
                      "SS       registers        2958 %8.1f %8.1f %8.1f\n"
                      "SS       register_files     26    270.0    273.0    276.0\n"
                      % (slice_mean - 5, slice_mean, slice_mean + 5))
    lines = ["clock    corner sinks                                    min      mean       max",
             "clk      ss     top registers (2488)                   290.0     300.0     310.0"]
    for port, pin in enumerate(pins):
        total = pin + 190.0
        lines.append("clk      ss     u_slice%d registers %9.1f %9.1f %9.1f  (pin %.1f, inside 190.0, off the "
                     "top's mean %+.1f)" % (port, total, total, total, pin, total - 300.0))
    lines.append("reg_clk  ss     top registers (173)                    371.5     376.2     384.4")
    outside = tmp_path / "final_levels.rpt"
    outside.write_text("\n".join(lines) + "\n")
    return str(inside), str(outside)


def test_balanced_levels_pass(tmp_path):
    inside, outside = write_clock(tmp_path, 200.0, [95.0, 100.0, 105.0, 110.0])
    code, lines = run("--only", "clock", "--slice-clock", inside, "--top-clock", outside)
    assert code == 0, lines


def test_a_late_slice_fails(tmp_path):
    inside, outside = write_clock(tmp_path, 200.0, [95.0, 100.0, 160.0, 110.0])
    code, lines = run("--only", "clock", "--slice-clock", inside, "--top-clock", outside)
    assert code == 1
    assert [line.split(":")[0] for line in lines if line.startswith("FAIL")] == ["FAIL clock SS u_slice2"]


def test_a_missing_clock_report_is_named(tmp_path):
    inside, _ = write_clock(tmp_path, 200.0, [100.0] * 4)
    code, lines = run("--only", "clock", "--slice-clock", inside, "--top-clock", str(tmp_path / "none.txt"))
    assert code == 1
    assert "no clock report %s" % (tmp_path / "none.txt") in lines[-1]


def test_an_unreadable_clock_line_fails(tmp_path):
    inside, outside = write_clock(tmp_path, 200.0, [100.0] * 4)
    with open(outside, "a") as handle:
        handle.write("clk skew was fine\n")
    code, lines = run("--only", "clock", "--slice-clock", inside, "--top-clock", outside)
    assert code == 1
    assert "unreadable line" in lines[-1]


def test_a_missing_slice_fails(tmp_path):
    inside, outside = write_clock(tmp_path, 200.0, [100.0] * 3)
    code, lines = run("--only", "clock", "--slice-clock", inside, "--top-clock", outside)
    assert code == 1
    assert "u_slice3" in lines[-1]


# REQUEST LATENCY
@pytest.mark.parametrize("latency, code", [(11, 0), (17, 0), (18, 1)])
def test_request_latency_against_the_goal(tmp_path, latency, code):
    (tmp_path / "run.test=latency.log").write_text("BENCH PASS\nFIGURE request_latency %d\n" % latency)
    found, lines = run("--only", "latency", "--bench-log", str(tmp_path / "run.*.log"))
    assert found == code, lines


def test_a_log_without_the_figure_fails(tmp_path):
    (tmp_path / "run.test=random.log").write_text("BENCH PASS\n")
    code, lines = run("--only", "latency", "--bench-log", str(tmp_path / "run.*.log"))
    assert code == 1


# CLOCK SLEW
def test_no_slew_limit_is_said_and_not_passed(tmp_path):
    sdc = tmp_path / "func.sdc"
    sdc.write_text("create_clock -name clk -period 952 [get_ports clk]\n")
    code, lines = run("--only", "clock_slew", "--sdc", "func", str(sdc))
    assert code == 0
    assert any(line.startswith("N/A clock_slew") for line in lines)
    assert not any(line.startswith("PASS") for line in lines)


def test_a_slew_limit_needs_the_flat_figures(tmp_path):
    sdc = tmp_path / "func.sdc"
    sdc.write_text("set_max_transition 60 -clock_path [all_clocks]\n")
    (tmp_path / "flat").mkdir()
    code, lines = run("--only", "clock_slew", "--sdc", "func", str(sdc), "--flat-timing", str(tmp_path / "flat"))
    assert code == 1
    (tmp_path / "flat" / "func_SS.txt").write_text("session func SS\nclock_slew 72.00 u_slice0/u_a/CLK\nend\n")
    code, lines = run("--only", "clock_slew", "--sdc", "func", str(sdc), "--flat-timing", str(tmp_path / "flat"))
    assert code == 1
    assert "72.0 ps" in lines[-1]


# FLAT TIMING SUMMARY AND OPEN ITEMS
SUMMARY = """session func SS
unannotated 0
setup worst -12.00 tns -20.00 paths 10
setup slice paths 6 failing 0 worst 5.00
setup across paths 3 failing 2 worst -12.00
setup top paths 1 failing 0 worst 40.00
latency top min 280.00 mean 300.00 max 310.00 flops 20
latency u_slice0 min 290.00 mean 305.00 max 320.00 flops 40
latency u_slice1 min 290.00 mean 305.00 max 320.00 flops 40
latency u_slice2 min 290.00 mean 305.00 max 320.00 flops 40
latency u_slice3 min 290.00 mean 305.00 max 320.00 flops 40
clock_slew 30.00 u_slice0/u_a/CLK
end
"""


def test_flat_summary_reads(tmp_path):
    path = tmp_path / "func_SS.txt"
    path.write_text(SUMMARY)
    figures = flat_timing.parse_summary(str(path), ["setup"])
    assert figures["checks"]["setup"]["worst"] == -12.0
    assert figures["checks"]["setup"]["classes"]["across"]["failing"] == 2


@pytest.mark.parametrize("change", [
    lambda text: text.replace("end\n", ""),
    lambda text: text.replace("unannotated 0\n", ""),
    lambda text: text.replace("setup top paths 1 failing 0 worst 40.00\n", ""),
    lambda text: text.replace("clock_slew", "clock slew"),
    lambda text: text.replace("latency u_slice3 min 290.00 mean 305.00 max 320.00 flops 40\n", ""),
])
def test_a_damaged_flat_summary_fails(tmp_path, change):
    path = tmp_path / "func_SS.txt"
    path.write_text(change(SUMMARY))
    with pytest.raises(ValueError):
        flat_timing.parse_summary(str(path), ["setup"])


def test_open_item_keys():
    assert flat_timing.row_applies("ldr_top:flat_timing:func/SS/setup")
    assert flat_timing.row_applies("ldr_*:flat_timing")
    assert not flat_timing.row_applies("ldr_top:timing:setup/func/SS")
    assert flat_timing.covers("ldr_top:flat_timing:func/*/hold", "ldr_top:flat_timing:func/FF/hold")
    assert not flat_timing.covers("ldr_top:flat_timing:func/*/hold", "ldr_top:flat_timing:func/SS/setup")
    assert flat_timing.covers("ldr_top:flat_timing", "ldr_top:flat_timing:shift/SS/setup")
