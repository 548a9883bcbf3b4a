"""merge_views.py: the merged view tables each check over the copies' slews, and a copy that differs outside a
check, or a check without a scalar, stops the merge."""
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "merge_views.py"

COPY = """library (blk) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.0, 2.0");
  }
  cell ("blk") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("d") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("SETUP");
        }
        fall_constraint(scalar) {
          values("SETUP");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("30.0, 40.0");
        }
      }
    }
  }
}
"""


def write_copies(tmp_path, setups, edit=None):
    names = []
    for number, setup in enumerate(setups):
        text = COPY.replace("SETUP", setup)
        if edit and number == len(setups) - 1:
            text = edit(text)
        name = tmp_path / ("copy%d.lib" % number)
        name.write_text(text)
        names.append(str(name))
    return names


def run(tmp_path, copies, slews="5,40"):
    out = tmp_path / "merged.lib"
    result = subprocess.run([sys.executable, str(SCRIPT), "--slews", slews, "--max-transition", "320",
                             "--out", str(out)] + copies, capture_output=True, text=True)
    return result, out


def test_merge_tables_the_checks(tmp_path):
    result, out = run(tmp_path, write_copies(tmp_path, ["40.0", "52.5"]))
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "lu_table_template(atu_constraint_slew)" in text
    assert text.count('values("40.00000, 52.50000");') == 2
    assert "scalar" not in text
    # the data input gets the limit, the clock does not
    assert text.count("max_transition : 320;") == 1
    assert text.index("max_transition") > text.index('pin("d")')


@pytest.mark.parametrize("edit, message", [
    (lambda t: t.replace("capacitance : 0.5;", "capacitance : 0.6;"), "differs between the copies"),
    (lambda t: t.replace('values("40.0");', 'values("x");', 1), "unparsed value"),
    (lambda t: t.replace('cell_rise(template_1) {\n          values("30.0, 40.0");',
                         'cell_rise(template_1) {\n          values("31.0, 40.0");'), "differs between the copies"),
])
def test_merge_fails_on_a_bad_copy(tmp_path, edit, message):
    result, _ = run(tmp_path, write_copies(tmp_path, ["40.0", "40.0"], edit))
    assert result.returncode != 0
    assert message in result.stderr


def test_merge_fails_on_a_slew_count_mismatch(tmp_path):
    result, _ = run(tmp_path, write_copies(tmp_path, ["40.0", "52.5"]), slews="5,40,80")
    assert result.returncode != 0
    assert "slews for" in result.stderr
