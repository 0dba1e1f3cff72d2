import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "census_tables.py"

HEAD = """census\tfunc\tslow\t6.781000
die\t0.00\t0.00\t2379.84\t1587.60
keepout\t1903.87\t0.00\t2379.84\t396.90
macro\tu_sram_p0.u_macro\t0.00\t414.02\t784.48\t532.80
"""

NORMALIZATION = """end\t-0.2677\tsetup\tu_writeback.round_overflow_bit[5]$_DFFE_PP_/Q\tu_registers.h_values[36]$_SDFF_PP0_/D\tclk\tclk\t2.4355\t2.1293\t0.3509\t8.7026\t8.4350
stage\tu_writeback.round_overflow_bit[5]$_DFFE_PP_/Q\tsg13g2_sdfrbpq_2\toutput\t2.8898\t1230.54\t761.75\t4\t95.16
stage\tu_registers._2419_/A2\tsg13g2_o21ai_1\tinput\t8.5262\t915.00\t281.00\t1\t6.00
stage\tu_registers._2419_/Y\tsg13g2_o21ai_1\toutput\t8.7023\t916.00\t282.00\t1\t6.00
stage\tu_registers.h_values[36]$_SDFF_PP0_/D\tsg13g2_sdfrbpq_1\tinput\t8.7026\t913.00\t286.00\t1\t6.00
"""

READ = """end\t1.2790\tsetup\tu_sram_p0.u_macro/A_CLK\tu_sram_p0.read_data[37]$_DFF_P_/D\tclk\tclk\t1.8620\t2.1910\t0.3260\t7.3270\t8.6060
stage\tu_sram_p0.u_macro/A_DOUT[37]\tRM_IHPSG13_1P_256x64_c2_bm_bist\toutput\t7.3270\t500.00\t414.02\t1\t50.00
stage\tu_sram_p0.read_data[37]$_DFF_P_/D\tsg13g2_sdfrbpq_1\tinput\t7.3280\t500.00\t364.00\t1\t50.00
"""


def run(tmp_path, text, closing=True):
    if closing:
        text += f"done\t{text.count(chr(10) + 'end')}\n"
    report = tmp_path / "func_slow.tsv"
    report.write_text(text)
    return subprocess.run([sys.executable, SCRIPT, report], capture_output=True, text=True)


def test_bands_and_classes(tmp_path):
    result = run(tmp_path, HEAD + NORMALIZATION + READ)
    assert result.returncode == 0, result.stderr
    assert re.search(r"-200 to -300\s+1\s+-0\.268", result.stdout)
    assert re.search(r"write-back normalization\s+1\s+1\s+0\s+-0\.268\s+-0\.268", result.stdout)
    assert re.search(r"SRAM read\s+1\s+0\s+0\s+0\.000\s+\+1\.279", result.stdout)
    assert re.search(r"u_sram_p0\s+1\.862\s+2\.191 to 2\.191\s+5\.465", result.stdout)


def test_fails_on_a_cut_line(tmp_path):
    result = run(tmp_path, HEAD + NORMALIZATION[:-40] + "\n" + READ)
    assert result.returncode != 0
    assert "unreadable line" in result.stderr


def test_fails_on_a_stage_without_its_endpoint(tmp_path):
    result = run(tmp_path, HEAD + NORMALIZATION.split("\n", 1)[1])
    assert result.returncode != 0
    assert "stage before any endpoint" in result.stderr


def test_fails_when_cut_short(tmp_path):
    result = run(tmp_path, HEAD + NORMALIZATION + READ, closing=False)
    assert result.returncode != 0
    assert "cut short" in result.stderr


def test_fails_on_another_report(tmp_path):
    result = run(tmp_path, "Startpoint: u_reset_sync.stage2$_DFF_PN0_\n")
    assert result.returncode != 0
    assert "not a census report" in result.stderr


def test_fails_without_endpoints(tmp_path):
    result = run(tmp_path, HEAD)
    assert result.returncode != 0
    assert "no endpoints" in result.stderr
