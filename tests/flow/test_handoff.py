import hashlib
import json
import os
import pathlib
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "handoff.py"

GIT_ENVIRONMENT = dict(os.environ, GIT_AUTHOR_NAME="flow test", GIT_AUTHOR_EMAIL="flow@test",
                       GIT_COMMITTER_NAME="flow test", GIT_COMMITTER_EMAIL="flow@test", GIT_CONFIG_GLOBAL="/dev/null")


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def run(folder, *words):
    result = subprocess.run([sys.executable, SCRIPT, *map(str, words)], cwd=folder, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# sources

def release(tmp_path):
    files = {
        "build/route/small/9_final.def": "DESIGN small ;\n",
        "build/route/small/small.gds": "layout\n",
        "build/route/small/small_slow.lib": "library (small_slow) { }\n",
        "build/signoff/small/parasitics/slow.spef": "*SPEF\n",
        "constraints/small_func.sdc": "create_clock -name clk_samp -period 7.407 [get_ports clk_samp]\n",
    }
    for name, text in files.items():
        path = tmp_path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    inputs = {name: digest(tmp_path / name) for name in files if not name.startswith("build/signoff/")}
    inputs["rtl/small.sv"] = "0" * 64
    report = tmp_path / "build/signoff/small/report.json"
    report.write_text(json.dumps({"verdict": "pass", "inputs": inputs}))
    return [name for name in files], [report]


def run_sources(tmp_path, files, reports):
    return run(tmp_path, "sources", "--build", tmp_path / "build", "--reports", *reports, "--files", *files)


def test_sources_as_signoff_read_them_pass(tmp_path):
    files, reports = release(tmp_path)
    code, output = run_sources(tmp_path, files, reports)
    assert code == 0, output


def test_missing_source_fails(tmp_path):
    files, reports = release(tmp_path)
    (tmp_path / "build/route/small/small_slow.lib").unlink()
    code, output = run_sources(tmp_path, files, reports)
    assert code == 1
    assert "missing or empty: build/route/small/small_slow.lib" in output
    assert "1 of 6 inputs of the release run are missing or empty" in output


def test_empty_source_fails(tmp_path):
    files, reports = release(tmp_path)
    (tmp_path / "build/signoff/small/parasitics/slow.spef").write_text("")
    code, output = run_sources(tmp_path, files, reports)
    assert code == 1
    assert "missing or empty: build/signoff/small/parasitics/slow.spef" in output


def test_missing_report_fails(tmp_path):
    files, reports = release(tmp_path)
    code, output = run_sources(tmp_path, files, [tmp_path / "build/signoff/other/report.json"])
    assert code == 1
    assert "missing or empty" in output and "other/report.json" in output


def test_unparsable_report_fails(tmp_path):
    files, reports = release(tmp_path)
    reports[0].write_text('{"inputs": {')
    code, output = run_sources(tmp_path, files, reports)
    assert code == 1
    assert output.startswith("handoff: ")


def test_constraints_changed_since_the_run_fail(tmp_path):
    files, reports = release(tmp_path)
    with open(tmp_path / "constraints/small_func.sdc", "a") as out:
        out.write("set_input_delay 2.6 -clock clk_samp [get_ports samp_*]\n")
    code, output = run_sources(tmp_path, files, reports)
    assert code == 1
    assert "constraints/small_func.sdc is not the file that sign-off read as constraints/small_func.sdc" in output
    assert "1 of 4 files differ from the release run's" in output


def test_layout_digest_differing_from_report_fails(tmp_path):
    files, reports = release(tmp_path)
    report = json.loads(reports[0].read_text())
    report["inputs"]["build/route/small/small.gds"] = digest(tmp_path / "constraints/small_func.sdc")
    reports[0].write_text(json.dumps(report))
    code, output = run_sources(tmp_path, files, reports)
    assert code == 1
    assert "route/small/small.gds is not the file that sign-off read as build/route/small/small.gds" in output


def test_file_read_by_signoff_but_gone_fails(tmp_path):
    files, reports = release(tmp_path)
    report = json.loads(reports[0].read_text())
    report["inputs"]["build/route/small/small.lef"] = "0" * 64
    reports[0].write_text(json.dumps(report))
    code, output = run_sources(tmp_path, files, reports)
    assert code == 1
    assert "route/small/small.lef is not the file that sign-off read" in output


def test_report_without_layout_inputs_fails(tmp_path):
    files, reports = release(tmp_path)
    reports[0].write_text(json.dumps({"inputs": {"rtl/small.sv": "0" * 64}}))
    code, output = run_sources(tmp_path, files, reports)
    assert code == 1
    assert "no layout file or constraints listed among the inputs" in output


def test_one_report_without_layout_inputs_fails(tmp_path):
    files, reports = release(tmp_path)
    other = tmp_path / "build/signoff/other/report.json"
    other.parent.mkdir(parents=True)
    other.write_text(json.dumps({"inputs": {"rtl/other.sv": "0" * 64}}))
    code, output = run_sources(tmp_path, files, reports + [other])
    assert code == 1
    assert f"no layout file or constraints listed among the inputs of {other}" in output


# constraints

CONSTRAINTS = """create_clock -name clk_samp -period 7.407 [get_ports clk_samp]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
source /opt/signoff/sdc.tcl
set samp_outside [at_mean_arrival clk_samp]
set ring_outside [at_mean_arrival clk_ring]
set_input_delay 2.6 -clock clk_samp {*}$samp_outside [get_ports samp_*]
set_input_delay 16.0 -clock clk_ring {*}$ring_outside [get_ports ring_in*]
"""

RECORD = [
    ["sdc", "create_clock", "-name", "clk_samp", "-period", "7.407000", "ports:clk_samp"],
    ["sdc", "set_input_delay", "2.600000", "-clock", "clocks:clk_samp", "-max", "-reference_pin",
     "pins:u_input/sample[3]$_DFF_P_/CLK", "ports:samp_i[0]"],
    ["sdc", "set_input_delay", "2.600000", "-clock", "clocks:clk_samp", "-max", "-reference_pin",
     "pins:u_input/sample[3]$_DFF_P_/CLK", "ports:samp_i[1]"],
    ["sdc", "set_input_delay", "16.000000", "-clock", "clocks:clk_ring", "-max", "-reference_pin",
     "pins:u_ring/hold[0]$_DFF_P_/CLK", "ports:ring_in"],
]


def run_sdc(tmp_path, constraints=CONSTRAINTS, record=RECORD):
    (tmp_path / "small_func.sdc").write_text(constraints)
    if record is not None:
        (tmp_path / "sta.tsv").write_text("".join("\t".join(words) + "\n" for words in record))
    return run(tmp_path, "sdc", "--sdc", "small_func.sdc", "--sdc-name", "constraints/small_func.sdc",
               "--record", "sta.tsv", "--references", "references.txt", "--role", "slow",
               "--corner", "slow_1p08V_125C", "--run", "runs/001-test", "-o", "out/small_func_slow.sdc")


def test_constraints_resolved_from_record(tmp_path):
    code, output = run_sdc(tmp_path)
    assert code == 0, output
    text = (tmp_path / "out/small_func_slow.sdc").read_text()
    assert "set ::SIGNOFF_ROLE slow\n" in text
    assert "constraints/small_func.sdc for the slow_1p08V_125C corner of runs/001-test" in text
    assert "/opt/signoff" not in text and "at_mean_arrival" not in text
    assert "set samp_outside [list -clock clk_samp -reference_pin [get_pins {u_input/sample[3]$_DFF_P_/CLK}]]" in text
    assert "set ring_outside [list -clock clk_ring -reference_pin [get_pins {u_ring/hold[0]$_DFF_P_/CLK}]]" in text
    assert "set_input_delay 16.0 -clock clk_ring {*}$ring_outside [get_ports ring_in*]" in text
    assert (tmp_path / "references.txt").read_text() == \
        "clk_ring {u_ring/hold[0]$_DFF_P_/CLK}\nclk_samp {u_input/sample[3]$_DFF_P_/CLK}\n"


def test_constraints_without_helper_fail(tmp_path):
    code, output = run_sdc(tmp_path, constraints=CONSTRAINTS.replace("source /opt/signoff/sdc.tcl\n", ""))
    assert code == 1
    assert "small_func.sdc does not source the sign-off helper" in output
    assert not (tmp_path / "out/small_func_slow.sdc").exists()


def test_clock_without_reference_register_fails(tmp_path):
    code, output = run_sdc(tmp_path, record=RECORD[:3])
    assert code == 1
    assert "sta.tsv names no reference register of clk_ring" in output
    assert not (tmp_path / "out/small_func_slow.sdc").exists()


def test_clock_with_two_reference_registers_fails(tmp_path):
    other = RECORD[2][:7] + ["pins:u_input/sample[4]$_DFF_P_/CLK"] + RECORD[2][8:]
    code, output = run_sdc(tmp_path, record=RECORD[:2] + [other] + RECORD[3:])
    assert code == 1
    assert "clk_samp has two reference registers" in output


def test_helper_call_left_unresolved_fails(tmp_path):
    constraints = CONSTRAINTS + "set late [at_mean_arrival $clock_name]\n"
    code, output = run_sdc(tmp_path, constraints=constraints)
    assert code == 1
    assert "a call of the sign-off helper is left in the resolved copy" in output
    assert not (tmp_path / "out/small_func_slow.sdc").exists()


def test_other_helper_procedure_left_fails(tmp_path):
    code, output = run_sdc(tmp_path, constraints=CONSTRAINTS + "puts [mean_clock_arrival clk_samp]\n")
    assert code == 1
    assert "a call of the sign-off helper is left in the resolved copy" in output


def test_missing_record_fails(tmp_path):
    code, output = run_sdc(tmp_path, record=None)
    assert code == 1
    assert "sta.tsv" in output


def test_empty_record_fails(tmp_path):
    code, output = run_sdc(tmp_path, record=[])
    assert code == 1
    assert "sta.tsv" in output


def test_empty_record_fails_without_helper_calls(tmp_path):
    constraints = "\n".join(line for line in CONSTRAINTS.splitlines() if "outside" not in line) + "\n"
    code, output = run_sdc(tmp_path, constraints=constraints, record=[])
    assert code == 1
    assert "sta.tsv" in output


def test_missing_constraints_fail(tmp_path):
    (tmp_path / "sta.tsv").write_text("".join("\t".join(words) + "\n" for words in RECORD))
    code, output = run(tmp_path, "sdc", "--sdc", "gone.sdc", "--sdc-name", "constraints/gone.sdc",
                       "--record", "sta.tsv", "--references", "references.txt", "--role", "slow",
                       "--corner", "slow_1p08V_125C", "--run", "runs/001-test", "-o", "out.sdc")
    assert code == 1
    assert "gone.sdc" in output


# layout

KEEPOUT_DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
BLOCKAGES {count} ;
{blockages}END BLOCKAGES
END DESIGN
"""
KEEPOUT = "( 40000 40000 ) ( 60000 60000 )"


def keepout_def(tmp_path, layers=("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"), placement=True):
    lines = [f"   - LAYER {layer} RECT {KEEPOUT} ;\n" for layer in layers]
    if placement:
        lines.append(f"   - PLACEMENT RECT {KEEPOUT} ;\n")
    path = tmp_path / "small.def"
    path.write_text(KEEPOUT_DEF.format(count=len(lines), blockages="".join(lines)))
    return path


def small_gds(tmp_path, macro_shapes=True, place_macro=True, shapes_in_keepout=()):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("small")
    macro = layout.create_cell("RAM")
    if macro_shapes:
        macro.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 5000))
    if place_macro:
        top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(5000, 5000))))
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 100000, 100000))
    for layer in shapes_in_keepout:
        top.shapes(layout.layer(layer, 0)).insert(db.Box(45000, 45000, 46000, 55000))
    path = tmp_path / "small.gds"
    layout.write(str(path))
    return path


def test_gds_with_macro_passes(tmp_path):
    code, output = run(tmp_path, "gds", small_gds(tmp_path), "--top", "small", "--cells", "RAM")
    assert code == 0, output


def test_gds_without_top_cell_fails(tmp_path):
    code, output = run(tmp_path, "gds", small_gds(tmp_path), "--top", "other", "--cells", "RAM")
    assert code == 1
    assert "has no cell other" in output


def test_gds_without_placed_macro_fails(tmp_path):
    code, output = run(tmp_path, "gds", small_gds(tmp_path, place_macro=False), "--top", "small", "--cells", "RAM")
    assert code == 1
    assert "small places no RAM" in output


def test_gds_with_empty_macro_fails(tmp_path):
    code, output = run(tmp_path, "gds", small_gds(tmp_path, macro_shapes=False), "--top", "small", "--cells", "RAM")
    assert code == 1
    assert "RAM has no layout merged in" in output


def test_missing_gds_fails(tmp_path):
    code, output = run(tmp_path, "gds", tmp_path / "gone.gds", "--top", "small", "--cells", "RAM")
    assert code != 0
    assert "gone.gds" in output


def test_empty_gds_fails(tmp_path):
    (tmp_path / "empty.gds").write_text("")
    code, output = run(tmp_path, "gds", tmp_path / "empty.gds", "--top", "small", "--cells", "RAM")
    assert code != 0
    assert "empty.gds" in output


def test_keepout_with_allowed_layers_passes(tmp_path):
    gds = small_gds(tmp_path, shapes_in_keepout=[126])
    code, output = run(tmp_path, "gds", gds, "--top", "small", "--cells", "RAM", "--def", keepout_def(tmp_path),
                       "--keepout-layers", "126", "189")
    assert code == 0, output


def test_metal_in_keepout_fails(tmp_path):
    gds = small_gds(tmp_path, shapes_in_keepout=[126, 50])
    code, output = run(tmp_path, "gds", gds, "--top", "small", "--cells", "RAM", "--def", keepout_def(tmp_path),
                       "--keepout-layers", "126", "189")
    assert code == 1
    assert "layer 50/0 has 1 shapes in the keep-out" in output


def test_boundary_layer_not_allowed_fails(tmp_path):
    code, output = run(tmp_path, "gds", small_gds(tmp_path), "--top", "small", "--cells", "RAM",
                       "--def", keepout_def(tmp_path))
    assert code == 1
    assert "layer 189/4 has 1 shapes in the keep-out" in output


def test_def_without_keepout_fails(tmp_path):
    code, output = run(tmp_path, "gds", small_gds(tmp_path), "--top", "small", "--cells", "RAM",
                       "--def", keepout_def(tmp_path, layers=("Metal1", "Metal2", "Metal3", "Metal4")))
    assert code == 1
    assert "0 keep-outs found, against one" in output


def test_def_without_blockages_fails(tmp_path):
    design = tmp_path / "small.def"
    design.write_text("VERSION 5.8 ;\nDESIGN small ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
    code, output = run(tmp_path, "gds", small_gds(tmp_path), "--top", "small", "--cells", "RAM", "--def", design)
    assert code == 1
    assert "no BLOCKAGES section" in output


# manifest

def checkout(tmp_path):
    folder = tmp_path / "checkout"
    views = {"small/small.gds": b"layout\n" * 100, "small/small.lef": b"MACRO small\nEND small\n",
             "small/small_func_slow.sdc": b"set ::SIGNOFF_ROLE slow\n"}
    for name, data in views.items():
        path = folder / "build/handoff" / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_bytes(data)
    (folder / "README.rst").write_text("small\n")
    (folder / ".gitignore").write_text("build/\n")
    signoff = folder / "build/signoff"
    signoff.mkdir()
    (signoff / "signoff-small.log").write_text("checks ...\nSIGNOFF FAIL small: 1 failed\nSIGNOFF PASS small: 29 passed\n")
    for words in (["init", "-q"], ["add", "README.rst", ".gitignore"], ["commit", "-q", "-m", "small"]):
        subprocess.run(["git", *words], cwd=folder, env=GIT_ENVIRONMENT, check=True)
    return folder, [folder / "build/handoff" / name for name in views]


def run_manifest(folder, views, levels=("small",), configs=()):
    return run(folder, "manifest", "--out", folder / "build/handoff", "--build", folder / "build",
               "--signoff", folder / "build/signoff", "--run", "runs/001-test", "--levels", *levels,
               "--configs", *configs, "--views", *views)


def test_manifest_lists_size_and_digest(tmp_path):
    folder, views = checkout(tmp_path)
    code, output = run_manifest(folder, views)
    assert code == 0, output
    assert "3 views in" in output
    lines = (folder / "build/handoff/MANIFEST.txt").read_text().splitlines()
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=folder, capture_output=True, text=True).stdout.strip()
    assert lines[0] == "run          runs/001-test"
    assert f"commit       {commit} (clean, {folder})" in lines
    assert f"hand-off     {commit} (clean, {folder})" in lines
    assert "sign-off     SIGNOFF PASS small: 29 passed" in lines
    rows = [line.split() for line in lines[lines.index("") + 2:]]
    assert rows == [[os.path.relpath(view, folder / "build/handoff"), str(view.stat().st_size), digest(view)]
                    for view in sorted(views)]
    assert rows[0][:2] == ["small/small.gds", "700"]


def test_manifest_names_changed_tree(tmp_path):
    folder, views = checkout(tmp_path)
    (folder / "README.rst").write_text("changed\n")
    code, output = run_manifest(folder, views)
    assert code == 0, output
    assert "(with changes to tracked files," in (folder / "build/handoff/MANIFEST.txt").read_text()


def test_manifest_with_missing_view_fails(tmp_path):
    folder, views = checkout(tmp_path)
    views[1].unlink()
    code, output = run_manifest(folder, views)
    assert code == 1
    assert f"missing or empty view: {views[1]}" in output
    assert "1 of 3 views are missing or empty; no manifest written" in output
    assert not (folder / "build/handoff/MANIFEST.txt").exists()


def test_manifest_with_empty_view_fails(tmp_path):
    folder, views = checkout(tmp_path)
    views[2].write_bytes(b"")
    code, output = run_manifest(folder, views)
    assert code == 1
    assert f"missing or empty view: {views[2]}" in output
    assert not (folder / "build/handoff/MANIFEST.txt").exists()


def test_manifest_outside_checkout_fails(tmp_path):
    folder, views = checkout(tmp_path)
    subprocess.run(["rm", "-rf", str(folder / ".git")], check=True)
    code, output = run_manifest(folder, views)
    assert code == 1
    assert "no commit found for" in output
    assert not (folder / "build/handoff/MANIFEST.txt").exists()


def test_manifest_without_signoff_log_fails(tmp_path):
    folder, views = checkout(tmp_path)
    code, output = run_manifest(folder, views, levels=("small", "other"))
    assert code == 1
    assert "other: no sign-off verdict in" in output
    assert not (folder / "build/handoff/MANIFEST.txt").exists()


def test_manifest_takes_each_configuration_from_a_shared_log(tmp_path):
    folder, views = checkout(tmp_path)
    (folder / "build/signoff/signoff-both.log").write_text(
        "SIGNOFF PASS small_eco1: 30 passed\nSIGNOFF FAIL small_eco: 2 failed\n")
    code, output = run_manifest(folder, views, configs=("small", "small_eco1"))
    assert code == 0, output
    lines = (folder / "build/handoff/MANIFEST.txt").read_text().splitlines()
    assert "sign-off     SIGNOFF PASS small: 29 passed" in lines
    assert "sign-off     SIGNOFF PASS small_eco1: 30 passed" in lines
    assert not any("small_eco:" in line for line in lines)


def test_manifest_without_verdict_of_a_configuration_fails(tmp_path):
    folder, views = checkout(tmp_path)
    (folder / "build/signoff/signoff-both.log").write_text("SIGNOFF PASS small_eco1x: 30 passed\n")
    code, output = run_manifest(folder, views, configs=("small", "small_eco1"))
    assert code == 1
    assert "small_eco1: no sign-off verdict in" in output
    assert not (folder / "build/handoff/MANIFEST.txt").exists()


def test_manifest_with_log_without_verdict_fails(tmp_path):
    folder, views = checkout(tmp_path)
    (folder / "build/signoff/signoff-small.log").write_text("checks ...\nstopped\n")
    code, output = run_manifest(folder, views)
    assert code == 1
    assert "small: no sign-off verdict in" in output
