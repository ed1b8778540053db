import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "integration_tables.py"

# corner, then the top's registers, SRAMs and the partitions' registers of clk_samp and the top's registers
# of clk_ring, with the registers at each clock's ports
CLOCKS = {
    "slow": """corner slow_1p08V_125C
sinks clk_samp partitions registers 1200 2.1000 2.5000 2.3000
sinks clk_samp top memories 2 1.8000 1.9000 1.8500
sinks clk_samp top registers 50 1.9000 2.1000 2.0000
ports clk_samp 10 8 1.9500 2.0500
sinks clk_ring top registers 20 1.5000 1.7000 1.6000
ports clk_ring 3 5 1.5500 1.6500
""",
    "typ": """corner typ_1p20V_25C
sinks clk_samp partitions registers 1200 1.4000 1.6000 1.5000
sinks clk_samp top memories 2 1.2000 1.3000 1.2500
sinks clk_samp top registers 50 1.2500 1.3500 1.3000
ports clk_samp 10 8 1.2800 1.3200
sinks clk_ring top registers 20 1.1000 1.3000 1.2000
ports clk_ring 3 5 1.1500 1.2500
""",
    "fast": """corner fast_1p32V_m40C
sinks clk_samp partitions registers 1200 0.9000 1.1000 1.0000
sinks clk_samp top memories 2 0.8000 0.8500 0.8250
sinks clk_samp top registers 50 0.8500 0.9500 0.9000
ports clk_samp 10 8 0.8800 0.9100
sinks clk_ring top registers 20 0.7000 0.8000 0.7500
ports clk_ring 3 5 0.7200 0.7800
""",
}

PARTITION_CHAINS = "".join(f"chain {number}: clk_samp, {100 + number} flops, u_a/q{number}_reg to u_b/q{number}_reg\n"
                           for number in range(5)) \
    + "clk_samp: 3 synchronizer stages kept ahead of their second stage\n" \
    + "chain 5: clk_ring, 40 flops, u_ring/q_reg to u_ring/d_reg\n"
TOP_CHAINS = "".join(f"chain {number}: clk_samp, 70 flops, u_c/q{number}_reg to u_d/q{number}_reg\n"
                     for number in (24, 25)) \
    + "\n" + "".join(f"chain {number}: clk_ring, 30 flops, u_e/q{number}_reg to u_f/q{number}_reg\n"
                     for number in (26, 27))

SRAM_DEF = """VERSION 5.8 ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
{components}    - u_spare sg13g2_buf_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
"""
PARTITION_SRAMS = [
    r"u_fft/u_engine/u_frame_memory/u_macro",
    r"u_filter/u_coef_store/u_memory/u_macro",
    r"u_filter/u_delay_line/u_lane0/u_macro",
    r"u_filter/u_delay_line/u_lane1/u_macro",
]
TOP_SRAMS = [
    (r"u_reorder/g_bank\[0\].u_bank/u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist"),
    (r"u_reorder/g_bank\[1\].u_bank/u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist"),
    (r"u_scrubber/u_golden/u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
]

BLOCKS = ["u_beam0", "u_beam1", "u_beam2", "u_beam3"]


def report(power, drops):
    items = [{"name": f"drop/{net}", "status": "pass",
              "text": f"{percent} % (at most 1), {millivolts} mV at u_cell/q_reg (10.5, 1315.3)"}
             for net, percent, millivolts in drops]
    return {"verdict": "pass", "figures": {"power_mw": power},
            "checks": {"ir": {"status": "pass", "items": items}}}


def inputs(tmp_path):
    paths = {}
    for corner, text in CLOCKS.items():
        paths[f"clocks_{corner}"] = text
    paths["beam_scan"] = PARTITION_CHAINS
    paths["top_scan"] = TOP_CHAINS
    paths["beam_def"] = SRAM_DEF.format(design="small_beam", components="".join(
        f"    - {name} RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10000 {20000 * index} ) N ;\n"
        for index, name in enumerate(PARTITION_SRAMS)))
    paths["top_def"] = SRAM_DEF.format(design="small_top", components="".join(
        f"    - {name} {macro} + FIXED ( 10000 {20000 * index} ) FN ;\n" for index, (name, macro) in enumerate(TOP_SRAMS)))
    paths["beam_report"] = json.dumps(report(30.26, [("VDD", "0.4", "4.80"), ("VSS", "0.6", "7.20")]))
    paths["top_report"] = json.dumps(report(120.44, [("VDD", "0.8", "9.60"), ("VSS", "0.7", "8.40")]))
    paths["beam_trunks"] = "u_fft/clk_net  Metal4  8.40  0.400  0.420  -  ok\n" \
        "trunk nets 126, segments with violations 0; spacing of 1917 segments on Metal4, Metal5 measured\n"
    paths["top_trunks"] = "u_scrubber/clk_net  Metal5  1.20  0.400  0.420  -  ok\ntrunk nets 118, violations 0\n\n"
    for name, text in paths.items():
        (tmp_path / name).write_text(text)
    return {name: tmp_path / name for name in paths}


def run(tmp_path, files, clock_tables=("fast", "typ", "slow"), scan=None, defs=None, reports=None, trunks=None):
    scan = scan or [f"small_beam={files['beam_scan']}", f"small_top={files['top_scan']}"]
    defs = defs or [f"pfb_beam={files['beam_def']}", f"pfb_top={files['top_def']}"]
    reports = reports or [f"small_beam={files['beam_report']}", f"small_top={files['top_report']}"]
    trunks = trunks or [f"small_beam={files['beam_trunks']}", f"small_top={files['top_trunks']}"]
    out = tmp_path / "tables"
    result = subprocess.run(
        [sys.executable, SCRIPT, "--run", "runs/001-test",
         "--clock-tables", *[str(files.get(f"clocks_{corner}", tmp_path / corner)) for corner in clock_tables],
         "--scan-reports", *scan, "--defs", *defs, "--reports", *reports, "--trunk-reports", *trunks,
         "--block-instances", *BLOCKS, "--out", out], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out


def tables(path):
    found = {}
    rows = None
    for line in path.read_text().splitlines():
        if line.startswith(".. list-table:: "):
            rows = found.setdefault(line.removeprefix(".. list-table:: "), [])
        elif line.startswith("   * - ") and rows is not None:
            rows.append([line[7:]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
    return found


def assert_fails(tmp_path, message, **arguments):
    code, output, out = run(tmp_path, **arguments)
    assert code == 1, output
    assert output.startswith("integration tables: ")
    assert message in output
    assert not out.exists()


def test_tables_of_small_run(tmp_path):
    code, output, out = run(tmp_path, inputs(tmp_path))
    assert code == 0, output
    assert sorted(path.name for path in out.iterdir()) == \
        ["clocks.rst", "scan_chains.rst", "srams.rst", "supplies.rst", "trunks.rst"]
    for path in out.iterdir():
        assert path.read_text().startswith(".. generated by scripts/integration_tables.py; do not edit\n")
        assert "``runs/001-test``" in path.read_text()


def test_clock_tables_by_corner(tmp_path):
    code, output, out = run(tmp_path, inputs(tmp_path))
    assert code == 0, output
    found = tables(out / "clocks.rst")
    latency = found["Clock insertion delay from the pin of pfb_top (ns)"]
    assert latency[1:5] == [
        ["``clk_samp``", "slow_1p08V_125C", "top registers", "50", "1.900", "2.100", "2.000"],
        ["``clk_samp``", "slow_1p08V_125C", "top SRAM clock pins", "2", "1.800", "1.900", "1.850"],
        ["``clk_samp``", "slow_1p08V_125C", "partition registers (4 copies)", "1,200", "2.100", "2.500", "2.300"],
        ["``clk_samp``", "typ_1p20V_25C", "top registers", "50", "1.250", "1.350", "1.300"],
    ]
    assert latency[-1] == ["``clk_ring``", "fast_1p32V_m40C", "top registers", "20", "0.700", "0.800", "0.750"]
    assert len(latency) == 1 + 3 * 3 + 3
    ports = found["Registers at the ports against the mean of the top's registers (ns)"]
    assert ports[1:] == [
        ["``clk_samp``", "slow_1p08V_125C", "2.000", "10", "8", "-0.050 to +0.050"],
        ["``clk_samp``", "typ_1p20V_25C", "1.300", "10", "8", "-0.020 to +0.020"],
        ["``clk_samp``", "fast_1p32V_m40C", "0.900", "10", "8", "-0.020 to +0.010"],
        ["``clk_ring``", "slow_1p08V_125C", "1.600", "3", "5", "-0.050 to +0.050"],
        ["``clk_ring``", "typ_1p20V_25C", "1.200", "3", "5", "-0.050 to +0.050"],
        ["``clk_ring``", "fast_1p32V_m40C", "0.750", "3", "5", "-0.030 to +0.030"],
    ]


def test_scan_table_numbers_every_chain(tmp_path):
    code, output, out = run(tmp_path, inputs(tmp_path))
    assert code == 0, output
    found = tables(out / "scan_chains.rst")
    partition = sum(100 + number for number in range(5)) + 40
    title = f"Scan chains, {4 * partition + 2 * 70 + 2 * 30:,} flops in all"
    rows = found[title]
    assert len(rows) == 29
    assert [row[0] for row in rows[1:]] == [str(bit) for bit in range(28)]
    assert rows[1] == ["0", "``u_beam0`` chain 0", "``clk_samp``", "100"]
    assert rows[12] == ["11", "``u_beam1`` chain 5", "``clk_ring``", "40"]
    assert rows[28] == ["27", "``small_top`` chain 27", "``clk_ring``", "30"]


def test_sram_table_lists_19_instances(tmp_path):
    code, output, out = run(tmp_path, inputs(tmp_path))
    assert code == 0, output
    rows = tables(out / "srams.rst")["SRAM instances"][1:]
    assert len(rows) == 19
    assert rows[0] == ["``u_beam0/u_fft/u_engine/u_frame_memory/u_macro``", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                       "``pfb_beam``", "FFT frame memory"]
    assert ["``u_beam3/u_filter/u_delay_line/u_lane1/u_macro``", "RM_IHPSG13_2P_256x32_c2_bm_bist", "``pfb_beam``",
            "delay line, taps 4 to 7"] in rows
    assert rows[16:] == [
        ["``u_reorder/g_bank[0].u_bank/u_macro``", "RM_IHPSG13_2P_256x32_c2_bm_bist", "``pfb_top``", "reorder bank 0"],
        ["``u_reorder/g_bank[1].u_bank/u_macro``", "RM_IHPSG13_2P_256x32_c2_bm_bist", "``pfb_top``", "reorder bank 1"],
        ["``u_scrubber/u_golden/u_macro``", "RM_IHPSG13_1P_512x64_c2_bm_bist", "``pfb_top``",
         "golden coefficients (SEC-DED)"],
    ]


def test_supply_table_adds_worst_drops(tmp_path):
    code, output, out = run(tmp_path, inputs(tmp_path))
    assert code == 0, output
    text = (out / "supplies.rst").read_text()
    rows = tables(out / "supplies.rst")["Power and static IR drop"][1:]
    assert rows[0] == ["``small_beam``", "30.3", "``VDD``", "0.400", "4.80", "1",
                       "x 10.5, y 1,315.3 um in ``small_beam``"]
    assert rows[3][:4] == ["``small_top``", "120.4", "``VSS``", "0.700"]
    assert "add up to 1.400% of the supply, against 3% for the block" in text


def test_trunk_table_in_both_summary_forms(tmp_path):
    code, output, out = run(tmp_path, inputs(tmp_path))
    assert code == 0, output
    rows = tables(out / "trunks.rst")["Clock trunks on Metal4 and Metal5 at double width and spacing"]
    assert rows == [["Level", "Trunk nets", "Violations"], ["``small_beam``", "126", "0"], ["``small_top``", "118", "0"]]


# clock tables

def test_missing_clock_table_fails(tmp_path):
    files = inputs(tmp_path)
    files["clocks_typ"].unlink()
    assert_fails(tmp_path, "clocks_typ", files=files)


def test_empty_clock_table_fails(tmp_path):
    files = inputs(tmp_path)
    files["clocks_typ"].write_text("")
    assert_fails(tmp_path, "clocks_typ: no corner named", files=files)


def test_unread_clock_line_fails(tmp_path):
    files = inputs(tmp_path)
    files["clocks_slow"].write_text(CLOCKS["slow"].replace("ports clk_ring 3 5", "ports clk_ring 3"))
    assert_fails(tmp_path, "clocks_slow: unread line: ports clk_ring 3 1.5500 1.6500", files=files)


def test_sinks_ahead_of_corner_fail(tmp_path):
    files = inputs(tmp_path)
    lines = CLOCKS["fast"].splitlines(keepends=True)
    files["clocks_fast"].write_text("".join(lines[1:2] + lines[:1] + lines[2:]))
    assert_fails(tmp_path, "clocks_fast: unread line: sinks clk_samp partitions", files=files)


def test_corner_without_top_registers_fails(tmp_path):
    files = inputs(tmp_path)
    files["clocks_typ"].write_text(CLOCKS["typ"].replace("sinks clk_ring top registers 20 1.1000 1.3000 1.2000\n", ""))
    assert_fails(tmp_path, "no top registers of clk_ring at typ_1p20V_25C", files=files)


def test_corner_without_port_registers_fails(tmp_path):
    files = inputs(tmp_path)
    files["clocks_fast"].write_text(CLOCKS["fast"].replace("ports clk_samp 10 8 0.8800 0.9100\n", ""))
    assert_fails(tmp_path, "no port registers of clk_samp at fast_1p32V_m40C", files=files)


def test_clock_without_sinks_at_any_corner_fails(tmp_path):
    files = inputs(tmp_path)
    for corner, text in CLOCKS.items():
        lines = [line for line in text.splitlines(keepends=True) if not line.startswith("sinks clk_ring")]
        files[f"clocks_{corner}"].write_text("".join(lines))
    assert_fails(tmp_path, "no top registers of clk_ring at slow_1p08V_125C", files=files)


def test_clock_tables_naming_only_corners_fail(tmp_path):
    files = inputs(tmp_path)
    for corner, text in CLOCKS.items():
        files[f"clocks_{corner}"].write_text(text.splitlines(keepends=True)[0])
    assert_fails(tmp_path, "no clock", files=files)


def test_one_corner_given_twice_fails(tmp_path):
    assert_fails(tmp_path, "typ_1p20V_25C named twice", files=inputs(tmp_path), clock_tables=("slow", "typ", "typ"))


# scan reports

def test_missing_scan_report_fails(tmp_path):
    files = inputs(tmp_path)
    files["top_scan"].unlink()
    assert_fails(tmp_path, "top_scan", files=files)


def test_empty_scan_report_fails(tmp_path):
    files = inputs(tmp_path)
    files["beam_scan"].write_text("")
    assert_fails(tmp_path, "4 chains found in the scan reports, against 28 scan pins", files=files)


def test_unread_scan_line_fails(tmp_path):
    files = inputs(tmp_path)
    files["beam_scan"].write_text(PARTITION_CHAINS.replace("chain 3: clk_samp, 103 flops", "chain 3: clk_samp, flops"))
    assert_fails(tmp_path, "beam_scan: unread line: chain 3: clk_samp, flops", files=files)


def test_missing_chain_fails(tmp_path):
    files = inputs(tmp_path)
    files["top_scan"].write_text(TOP_CHAINS.replace("chain 27", "chain 26"))
    assert_fails(tmp_path, "27 chains found in the scan reports, against 28 scan pins", files=files)


def test_top_chains_off_their_scan_bits_fail(tmp_path):
    files = inputs(tmp_path)
    renumbered = TOP_CHAINS
    for old, new in ((24, 0), (25, 1), (26, 2), (27, 3)):
        renumbered = renumbered.replace(f"chain {old}:", f"chain {new}:")
    files["top_scan"].write_text(renumbered)
    assert_fails(tmp_path, "scan bits", files=files)


# routed DEFs

def test_def_without_components_fails(tmp_path):
    files = inputs(tmp_path)
    files["top_def"].write_text("VERSION 5.8 ;\nDESIGN small_top ;\nEND DESIGN\n")
    assert_fails(tmp_path, "top_def: no COMPONENTS section", files=files)


def test_sram_of_unknown_use_fails(tmp_path):
    files = inputs(tmp_path)
    files["top_def"].write_text(files["top_def"].read_text().replace("u_scrubber/u_golden", "u_scrubber/u_spare"))
    assert_fails(tmp_path, "top_def: no use known for the SRAM u_scrubber/u_spare/u_macro", files=files)


def test_missing_sram_fails(tmp_path):
    files = inputs(tmp_path)
    files["top_def"].write_text(files["top_def"].read_text().replace("u_scrubber/u_golden/u_macro RM_", "u_gone buf_"))
    assert_fails(tmp_path, "18 SRAM instances found, against 19", files=files)


def test_missing_def_fails(tmp_path):
    files = inputs(tmp_path)
    files["beam_def"].unlink()
    assert_fails(tmp_path, "beam_def", files=files)


# sign-off reports

def write_report(path, changes):
    data = json.loads(path.read_text())
    changes(data)
    path.write_text(json.dumps(data))


def test_failed_ir_check_fails(tmp_path):
    files = inputs(tmp_path)
    write_report(files["top_report"], lambda data: data["checks"]["ir"].update(status="fail"))
    assert_fails(tmp_path, "top_report: the IR check did not pass", files=files)


def test_report_without_power_fails(tmp_path):
    files = inputs(tmp_path)
    write_report(files["beam_report"], lambda data: data["figures"].pop("power_mw"))
    assert_fails(tmp_path, "beam_report: no power figure or IR check", files=files)


def test_report_without_ir_check_fails(tmp_path):
    files = inputs(tmp_path)
    write_report(files["beam_report"], lambda data: data["checks"].pop("ir"))
    assert_fails(tmp_path, "beam_report: no power figure or IR check", files=files)


def test_ir_check_without_items_fails(tmp_path):
    files = inputs(tmp_path)
    write_report(files["top_report"], lambda data: data["checks"]["ir"].update(items=[]))
    assert_fails(tmp_path, "top_report: the IR check has no items", files=files)


def test_unread_ir_item_fails(tmp_path):
    files = inputs(tmp_path)
    write_report(files["top_report"], lambda data: data["checks"]["ir"]["items"][1].update(text="0.7 % at u_cell"))
    assert_fails(tmp_path, "top_report: unread IR item", files=files)


def test_unparsable_report_fails(tmp_path):
    files = inputs(tmp_path)
    files["top_report"].write_text('{"figures": ')
    assert_fails(tmp_path, "", files=files)


def test_empty_report_fails(tmp_path):
    files = inputs(tmp_path)
    files["beam_report"].write_text("")
    assert_fails(tmp_path, "", files=files)


# trunk reports

def test_empty_trunk_report_fails(tmp_path):
    files = inputs(tmp_path)
    files["top_trunks"].write_text("")
    assert_fails(tmp_path, "top_trunks: no summary line", files=files)


def test_trunk_report_without_summary_fails(tmp_path):
    files = inputs(tmp_path)
    files["beam_trunks"].write_text("u_fft/clk_net  Metal4  8.40  0.400  0.420  -  ok\n")
    assert_fails(tmp_path, "beam_trunks: no summary line", files=files)


def test_level_without_path_fails(tmp_path):
    files = inputs(tmp_path)
    assert_fails(tmp_path, f"{files['top_trunks']}: expected LEVEL=PATH", files=files,
                 trunks=[f"small_beam={files['beam_trunks']}", str(files["top_trunks"])])
