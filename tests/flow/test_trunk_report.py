import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "trunk_report.py"

LEF = """LAYER Metal3
  TYPE ROUTING ;
  WIDTH 0.20 ;
  SPACING 0.21 ;
END Metal3
LAYER Metal4
  TYPE ROUTING ;
  WIDTH 0.20 ;
  SPACING 0.21 ;
END Metal4
LAYER Metal5
  TYPE ROUTING ;
  WIDTH 0.20 ;
  SPACING 0.21 ;
END Metal5
MACRO clkbuf
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END clkbuf
MACRO flop
  PIN CLK
    DIRECTION INPUT ;
  END CLK
END flop
"""

DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
NONDEFAULTRULES 1 ;
- TRUNK
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420
 ;
END NONDEFAULTRULES
COMPONENTS 3 ;
- root clkbuf + PLACED ( 0 0 ) N ;
- leaf clkbuf + PLACED ( 0 0 ) N ;
- reg flop + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 3 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE TRUNK
  + ROUTED Metal4 ( 0 0 ) ( 0 3000 ) ;
- trunk ( root X ) ( leaf A ) + USE CLOCK + NONDEFAULTRULE TRUNK
  + ROUTED Metal4 ( 0 0 ) ( 5000 * ) via4
    NEW Metal5 ( 5000 0 ) ( * 8000 )
    NEW {bad_layer} ( 5000 8000 ) ( 6000 * ) ;
- leafnet ( leaf X ) ( reg CLK ) + USE CLOCK
  + ROUTED Metal1 ( 0 0 ) ( 100 * ) ;
END NETS
END DESIGN
"""


def run(tmp_path, bad_layer):
    lef = tmp_path / "test.lef"
    lef.write_text(LEF)
    design = tmp_path / "test.def"
    design.write_text(DEF.format(bad_layer=bad_layer))
    return subprocess.run([sys.executable, SCRIPT, design, "--lef", lef], capture_output=True, text=True)


def test_clean_trunk_passes(tmp_path):
    result = run(tmp_path, "Metal5")
    assert result.returncode == 0, result.stdout
    assert "leafnet" not in result.stdout


def test_trunk_on_metal3_fails(tmp_path):
    result = run(tmp_path, "Metal3")
    assert result.returncode == 1
    assert "VIOLATION layer" in result.stdout


def test_design_without_clock_tree_cannot_pass(tmp_path):
    lef = tmp_path / "test.lef"
    lef.write_text(LEF)
    design = tmp_path / "empty.def"
    design.write_text("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
    result = subprocess.run([sys.executable, SCRIPT, design, "--lef", lef], capture_output=True, text=True)
    assert result.returncode == 2
