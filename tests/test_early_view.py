"""The fast view's clock-to-output shift (scripts/early_view.py) on a small view in the format
that write_timing_model writes: a bus of two outputs, each with a rising_edge arc, and an input
with setup and hold checks, which must stay as written."""

import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "early_view.py"

VIEW = """library (small) {
  cell ("blk") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5000;
    }
    pin("d") {
      direction : input;
      capacitance : 0.6000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("12.00000");
        }
      }
    }
    bus("q") {
      bus_type : q;
      direction : output;
      capacitance : 0.0000;
    pin("q[1]") {
      direction : output;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  3.00000,  5.00000");
          values("100.00000,102.00000,106.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  3.00000,  5.00000");
          values("7.00000,9.00000,13.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  3.00000,  5.00000");
          values("90.00000,94.00000,98.00000");
        }
        fall_transition(template_1) {
          index_1("1.00000,  3.00000,  5.00000");
          values("6.00000,8.00000,10.00000");
        }
      }
    }
    pin("q[0]") {
      direction : output;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  3.00000,  5.00000");
          values("200.00000,202.00000,204.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  3.00000,  5.00000");
          values("210.00000,212.00000,214.00000");
        }
      }
    }
    }
  }
}
"""

# Late arrivals as the tables give them at each pin's own capacitance: q[1] at 2.0 fF lies
# between the first two points, q[0] at 0.5 fF below the first, where the table extrapolates.
ARRIVALS = """# pin edge early_ps late_ps
q[1] rise 96.00000 101.00000
q[1] fall 85.00000 92.00000
q[0] rise 190.00000 199.50000
q[0] fall 201.00000 209.50000
"""


def run(tmp_path, arrivals, out=True):
    view = tmp_path / "blk_fast.late_lib"
    view.write_text(VIEW)
    table = tmp_path / "blk_fast.arrivals"
    table.write_text(arrivals)
    command = [sys.executable, str(SCRIPT), str(view), str(table)]
    if out:
        command.append(str(tmp_path / "blk_fast.lib"))
    return subprocess.run(command, capture_output=True, text=True)


def values_after(text, pin, table):
    section = text[text.index(f'pin("{pin}")'):]
    section = section[section.index(f"{table}(template_1)"):]
    line = next(line for line in section.splitlines() if "values(" in line)
    return [float(item) for item in line.split('"')[1].split(",")]


def test_tables_move_by_early_less_late(tmp_path):
    result = run(tmp_path, ARRIVALS)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "blk_fast.lib").read_text()
    assert values_after(text, "q[1]", "cell_rise") == [95.0, 97.0, 101.0]
    assert values_after(text, "q[1]", "cell_fall") == [83.0, 87.0, 91.0]
    assert values_after(text, "q[0]", "cell_rise") == [190.5, 192.5, 194.5]
    assert values_after(text, "q[0]", "cell_fall") == [201.5, 203.5, 205.5]
    # transitions and checks stay as written
    assert values_after(text, "q[1]", "rise_transition") == [7.0, 9.0, 13.0]
    assert 'values("12.00000");' in text
    assert "-9.50 ps" in result.stdout and "-5.00 ps" in result.stdout


def test_check_only_writes_nothing(tmp_path):
    result = run(tmp_path, ARRIVALS, out=False)
    assert result.returncode == 0, result.stderr
    assert not (tmp_path / "blk_fast.lib").exists()


# Each bad arrivals file, and the error that it must stop the script with
BAD_ARRIVALS = [
    (ARRIVALS.replace("q[0] fall 201.00000 209.50000", "q[0] fall 201.00000 209.60000"),
     "the late arrival is 209.600 ps"),
    (ARRIVALS.replace("q[1] fall 85.00000 92.00000\n", ""), "no arrival for q[1] fall"),
    (ARRIVALS + "r rise 1.0 2.0\n", "match no clocked arc"),
    (ARRIVALS + "q[1] rise ninety 92.0\n", "unparsed line"),
    (ARRIVALS.replace("q[1] rise 96.00000", "q[1] rise 102.00000"), "after late"),
]


@pytest.mark.parametrize("arrivals, error", BAD_ARRIVALS,
                         ids=["off_the_table", "missing", "without_arc", "unparsed", "early_after_late"])
def test_bad_arrivals_fail(tmp_path, arrivals, error):
    result = run(tmp_path, arrivals)
    assert result.returncode != 0
    assert error in result.stderr
