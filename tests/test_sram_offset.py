import importlib.util
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "sram_offset.py"
SPEC = importlib.util.spec_from_file_location("sram_offset", SCRIPT)
sram_offset = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(sram_offset)
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"

# a made-up SRAM with the kit's layout of groups: a bus whose timing stands beside its bit pins, a bus whose
# timing stands inside them, a when without its semicolon and a table that sets its own index
LIBERTY = """library(test_slow) {
  time_unit : "1ns" ;
  lu_table_template(constraint_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ( "0.1, 0.3" );
    index_2 ( "0.1, 0.3" );
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ( "0.1, 0.3" );
    index_2 ( "0.01, 0.05" );
  }
  lu_table_template(pulse_template) {
    variable_1 : constrained_pin_transition;
    index_1 ( "0.01, 0.05, 1.0" );
  }
  cell(TEST_SRAM) {
    bus(A_ADDR) {
      direction : input ;
      pin(A_ADDR[0]) {
        capacitance : 0.006 ;
      }
      pin(A_ADDR[1:0]) {
        related_power_pin : VDD;
      }
      timing() {
        timing_type : hold_rising;
        related_pin : "A_CLK";
        when : "(A_WEN & A_MEN)"
        sdf_cond : "A_ACCESS"
        rise_constraint(constraint_template) {
          values ("1.0, 0.8", \\
                  "1.4, 1.2");
        }
        fall_constraint(constraint_template) {
          values ("0.9, 0.7", "1.3, 1.1");
        }
      }
      timing() {
        timing_type : setup_rising;
        related_pin : "A_CLK";
        rise_constraint(constraint_template) {
          values ("-0.5, -0.3", "-0.7, -0.5");
        }
        fall_constraint(constraint_template) {
          values ("-0.4, -0.2", "-0.6, -0.4");
        }
      }
    }
    bus(A_DIN) {
      direction : input ;
      pin(A_DIN[1:0]) {
        timing() {
          timing_type : hold_rising;
          related_pin : "A_CLK";
          rise_constraint(constraint_template) {
            index_1 ("0.1, 0.5");
            values ("2.0, 1.0", "3.0, 2.0");
          }
          fall_constraint(constraint_template) {
            values ("0.5, 0.5", "0.5, 0.5");
          }
        }
      }
    }
    pin(A_CLK) {
      direction : input;
      clock : "true" ;
      timing () {
        timing_type : "min_pulse_width";
        related_pin : "A_CLK";
        rise_constraint(pulse_template) {
          index_1("0.01, 1.0");
          values("0.4, 0.6");
        }
      }
    }
    bus(A_DOUT) {
      direction : output ;
      pin(A_DOUT[1:0]) {
        related_power_pin : VDD;
      }
      timing() {
        related_pin : "A_CLK";
        timing_type : rising_edge ;
        cell_rise(delay_template) {
          values ("5.0, 5.4", "5.2, 5.6");
        }
        cell_fall(delay_template) {
          values ("4.9, 5.3", "5.1, 5.5");
        }
      }
    }
  }
}
"""


def write(tmp_path, text):
    path = tmp_path / "TEST_SRAM_slow_1p08V_125C.lib"
    path.write_text(text)
    return path


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *map(str, arguments)], capture_output=True, text=True, cwd=ROOT)


def test_reads_groups_and_interpolates(tmp_path):
    sram = sram_offset.Sram(write(tmp_path, LIBERTY), "TEST_SRAM")
    assert sorted(sram.timed_inputs()) == ["A_ADDR", "A_DIN"]
    assert sram.arcs("A_ADDR", "hold_rising")[0].when == "(A_WEN & A_MEN)"
    # middle of the table: the mean of its four corners
    assert sram.constraint("A_ADDR", "hold", "rise", 0.2, 0.2) == pytest.approx(1.1)
    assert sram.constraint("A_ADDR", "setup", "fall", 0.1, 0.2) == pytest.approx(-0.3)
    # the table's own index_1 replaces the template's
    assert sram.constraint("A_DIN", "hold", "rise", 0.3, 0.1) == pytest.approx(2.5)
    # beyond the table the end segment goes on
    assert sram.constraint("A_ADDR", "hold", "rise", 0.1, 0.4) == pytest.approx(0.7)
    # the worst over a range of slews
    assert sram.constraint("A_ADDR", "hold", "rise", (0.1, 0.3), (0.1, 0.3)) == pytest.approx(1.4)
    delays = sram.clock_to_output(0.2, None)
    assert delays["cell_rise"] == pytest.approx((5.1, 5.5))
    assert sram.pulse_width(0.505) == pytest.approx(0.5)


def test_report_from_slews_given(tmp_path):
    write(tmp_path, LIBERTY)
    result = run("--liberty-dir", tmp_path, "--master", "TEST_SRAM", "--corners", "slow",
                 "--clock-slew", "0.2", "--data-slew", "0.1:0.3")
    assert result.returncode == 0, result.stderr
    assert "A_ADDR     A_CLK    hold   0.1000 to 0.3000   +1.200   +1.100" in result.stdout
    assert "A_CLK minimum pulse width 0.438 ns" in result.stdout


def test_fails_on_a_table_cut_short(tmp_path):
    cut = LIBERTY.replace('values ("0.9, 0.7", "1.3, 1.1");', 'values ("0.9, 0.7");')
    with pytest.raises(sram_offset.OffsetError, match="1 rows for 2 points of index_1"):
        sram_offset.Sram(write(tmp_path, cut), "TEST_SRAM")
    short_row = LIBERTY.replace('"1.4, 1.2");', '"1.4");')
    with pytest.raises(sram_offset.OffsetError, match="row 2 has 1 values"):
        sram_offset.Sram(write(tmp_path, short_row), "TEST_SRAM")
    result = run("--liberty-dir", tmp_path, "--master", "TEST_SRAM", "--corners", "slow",
                 "--clock-slew", "0.2", "--data-slew", "0.1")
    assert result.returncode == 1
    assert "row 2 has 1 values for 2 points of index_2" in result.stderr


def test_fails_on_a_file_cut_short(tmp_path):
    write(tmp_path, LIBERTY[:LIBERTY.index("bus(A_DOUT)")])
    result = run("--liberty-dir", tmp_path, "--master", "TEST_SRAM", "--corners", "slow",
                 "--clock-slew", "0.2", "--data-slew", "0.1")
    assert result.returncode == 1
    assert "ends inside group" in result.stderr


def test_fails_on_a_missing_pin(tmp_path):
    write(tmp_path, LIBERTY)
    result = run("--liberty-dir", tmp_path, "--master", "TEST_SRAM", "--corners", "slow",
                 "--clock-slew", "0.2", "--data-slew", "0.1", "--pins", "A_ADDR", "A_BM")
    assert result.returncode == 1
    assert "no pin A_BM on the SRAM" in result.stderr


def test_fails_on_a_missing_file(tmp_path):
    result = run("--liberty-dir", tmp_path, "--corners", "fast", "--clock-slew", "0.02", "--data-slew", "0.05")
    assert result.returncode == 1
    assert "no such Liberty file" in result.stderr
    result = run("--liberty-dir", tmp_path, tmp_path / "slow_6781.tsv")
    assert result.returncode == 1
    assert "no such file of measured figures" in result.stderr


def test_fails_on_measured_figures_cut_short(tmp_path):
    measured = tmp_path / "slow_6781.tsv"
    measured.write_text("corner\tslow\t6.781000\t0.204\nclock\tu_sram_p0.u_macro\t0.0380\t0.0380\n")
    result = run("--liberty-dir", tmp_path, measured)
    assert result.returncode == 1
    assert "cut short" in result.stderr


@pytest.mark.skipif(not KIT.is_dir(), reason="the kit's SRAM views are not installed")
def test_kit_tables():
    slow = sram_offset.Sram(KIT / f"{sram_offset.MASTER}_slow_1p08V_125C.lib", sram_offset.MASTER)
    # the table's corners: the largest address hold and the fastest clock to output
    assert slow.constraint("A_ADDR", "hold", "rise", 0.5952, 0.008) == pytest.approx(1.3801)
    assert slow.clock_to_output(0.008, 0.0008)["cell_rise"][0] == pytest.approx(5.1510)
    # the timer's library hold at u_sram_rn0.u_macro/A_DIN[0] on release 2.1's layout, fast corner
    fast = sram_offset.Sram(KIT / f"{sram_offset.MASTER}_fast_1p32V_m55C.lib", sram_offset.MASTER)
    assert fast.constraint("A_DIN", "hold", "rise", 0.0169, 0.0599) == pytest.approx(0.3670, abs=5e-4)
