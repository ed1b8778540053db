import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "timing_correlation.py")

STAGE = """Warning 1010: No common period was found between clocks clk_samp and clk_ring.
max_delay/setup group clk_samp

                                                        Required   Actual
Endpoint                                                   Delay    Delay    Slack
------------------------------------------------------------------------------------
u_distributor/slot_data[2][2]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   7.012    6.860    0.152 (MET)
u_collector2/count[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)          7.020    6.770    0.250 (MET)
{extra}
max_delay/setup group clk_ring

                                                        Required   Actual
Endpoint                                                   Delay    Delay    Slack
------------------------------------------------------------------------------------
chan_data[11] (output)                                         3.700    2.460    1.240 (MET)
"""

SIGNOFF = """sdc\tcreate_clock\t-name\tclk_samp\t-period\t7.407000\tports:clk_samp
slack\tmax\tsetup\t0\t0.167011\tu_distributor/slot_data[2][2]$_DFFE_PP_/D\tu_distributor/expected[0]$_DFFE_PN0P_/Q
slack\tmax\tsetup\t0\t0.200000\tu_collector2/count[15]$_DFF_PN0_/D\tu_collector0/count[0]$_DFF_PN0_/Q
slack\tmax\trecovery\t0\t0.100000\tu_collector1/mask[8]$_DFF_PN0_/RESET_B\tu_reset_samp/stage4$_DFF_P_/Q
slack\tmin\thold\t0\t0.010000\tu_reorder/chan_tag[0]$_DFF_P_/D\tu_reorder/tag[0]$_DFF_P_/Q
slack\tmax\toutput setup\t1\t1.202617\tchan_data[11]\tu_reorder/chan_data[11]$_DFF_P_/Q
slack\tmax\tsetup\t0\t2.500000\tu_scrubber/ded_address[6]$_DFFE_PN0P_/D\tu_scrubber/state[1]$_DFF_PN0_/Q
worst\tmax\t0.167011
"""


def run(tmp_path, stage=None, count=3, extra=""):
    stage_path = tmp_path / "stage_endpoints.txt"
    stage_path.write_text(stage if stage is not None else STAGE.format(extra=extra))
    signoff_path = tmp_path / "sta.tsv"
    signoff_path.write_text(SIGNOFF)
    command = [sys.executable, SCRIPT, "--stage", str(stage_path), "--signoff", str(signoff_path),
               "--count", str(count), "--format", "text"]
    return subprocess.run(command, capture_output=True, text=True)


def test_worst_endpoints_compared_and_flagged(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = result.stdout.splitlines()
    # sign-off's order, recovery and hold left out, the /D pin stripped
    assert rows[1].split() == ["u_distributor/slot_data[2][2]$_DFFE_PP_", "0.167", "0.152", "-0.015"]
    assert rows[2].split() == ["u_collector2/count[15]$_DFF_PN0_", "0.200", "0.250", "+0.050"]
    assert rows[3].split() == ["chan_data[11]", "1.203", "1.240", "+0.037"]
    assert "Above 0.030 ns: u_collector2/count[15]$_DFF_PN0_ (+0.050 ns), chan_data[11] (+0.037 ns)" in result.stdout
    assert "3 endpoints, 0 missing in the stage's report, 2 differ by more than 0.030 ns" in result.stdout


def test_endpoint_missing_in_stage_fails(tmp_path):
    result = run(tmp_path, count=4)
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.splitlines()[4].split() == ["u_scrubber/ded_address[6]$_DFFE_PN0P_", "2.500", "missing"]
    assert "Missing in the stage's report: u_scrubber/ded_address[6]$_DFFE_PN0P_" in result.stdout


def test_rst_table(tmp_path):
    stage_path = tmp_path / "stage.txt"
    stage_path.write_text(STAGE.format(extra=""))
    signoff_path = tmp_path / "sta.tsv"
    signoff_path.write_text(SIGNOFF)
    result = subprocess.run([sys.executable, SCRIPT, "--stage", str(stage_path), "--signoff", str(signoff_path),
                             "--count", "1"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.startswith(".. list-table::\n   :header-rows: 1\n\n   * - Endpoint\n")
    assert "   * - ``u_distributor/slot_data[2][2]$_DFFE_PP_``\n     - 0.167\n     - 0.152\n     - -0.015\n" in result.stdout


def test_hold_report_cannot_pass(tmp_path):
    result = run(tmp_path, stage=STAGE.format(extra="").replace("max_delay/setup", "min_delay/hold"))
    assert result.returncode == 2
    assert "min_delay/hold paths" in result.stdout


def test_unreadable_line_cannot_pass(tmp_path):
    result = run(tmp_path, extra="u_reorder/tag[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)   7.0   six   1.0 (MET)")
    assert result.returncode == 2
    assert "cannot read 'u_reorder/tag[0]" in result.stdout


def test_empty_stage_report_cannot_pass(tmp_path):
    result = run(tmp_path, stage="No paths found.\n")
    assert result.returncode == 2
    assert "no endpoints" in result.stdout
