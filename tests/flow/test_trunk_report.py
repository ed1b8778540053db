import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "trunk_report.py"

LEF = """LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
  SPACING 0.18 ;
END Metal1
LAYER Metal3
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
VIA via4 DEFAULT
  LAYER Metal4 ;
    RECT -0.2 -0.2 0.2 0.2 ;
  LAYER Via4 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Metal5 ;
    RECT -0.2 -0.2 0.2 0.2 ;
END via4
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
  PIN D
    DIRECTION INPUT ;
  END D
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
NETS 4 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE TRUNK
  + ROUTED Metal4 ( -2000 0 ) ( -2000 3000 ) ;
- trunk ( root X ) ( leaf A ) + USE CLOCK + NONDEFAULTRULE TRUNK
  + ROUTED Metal4 ( 0 0 ) ( 5000 * ) via4
    NEW Metal5 ( 5000 0 ) ( * 8000 )
    NEW {bad_layer} ( 5000 8000 ) ( 6000 * ) ;
- leafnet ( leaf X ) ( reg CLK ) + USE CLOCK
  + ROUTED Metal1 ( 0 0 ) ( 100 * ) ;
- data ( reg D ) + USE SIGNAL
  + ROUTED Metal4 ( 1000 {data_y} ) ( 3000 * ) {data_end} ;
END NETS
END DESIGN
"""


def run(tmp_path, bad_layer="Metal5", gap=2.0, data_end=""):
    lef = tmp_path / "test.lef"
    lef.write_text(LEF)
    design = tmp_path / "test.def"
    # the trunk's Metal4 wire is 0.4 um wide on y = 0 and the data wire 0.2 um wide
    data_y = round((0.2 + gap + 0.1) * 1000)
    design.write_text(DEF.format(bad_layer=bad_layer, data_y=data_y, data_end=data_end))
    return subprocess.run([sys.executable, SCRIPT, design, "--lef", lef], capture_output=True, text=True)


def test_clean_trunk_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "leafnet" not in result.stdout


def test_other_net_at_0_3_um_fails(tmp_path):
    result = run(tmp_path, gap=0.3)
    assert result.returncode == 1, result.stdout
    assert "0.300  VIOLATION spacing (wire data" in result.stdout


def test_other_net_at_0_5_um_passes(tmp_path):
    result = run(tmp_path, gap=0.5)
    assert result.returncode == 0, result.stdout
    assert "0.500  ok" in result.stdout


def test_unreadable_wiring_cannot_pass(tmp_path):
    result = run(tmp_path, data_end="Via9_unknown")
    assert result.returncode == 2
    assert "cannot read Via9_unknown" in result.stdout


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


PARTITION_LEF = """MACRO part
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END part
"""

PARTITION_DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
- root clkbuf + PLACED ( 0 0 ) N ;
- beam part + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 2 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK
  + ROUTED Metal1 ( 0 0 ) ( 100 * ) ;
- into_beam ( root X ) ( beam clk ) + USE CLOCK
  + ROUTED Metal4 ( 0 0 ) ( 5000 * ) ;
END NETS
END DESIGN
"""


EMPTY_PARTITION_DEF = """VERSION 5.8 ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
"""


def run_partition(tmp_path, partitions):
    lef = tmp_path / "test.lef"
    lef.write_text(LEF + PARTITION_LEF)
    design = tmp_path / "top.def"
    design.write_text(PARTITION_DEF)
    routed = tmp_path / "part.def"
    routed.write_text(EMPTY_PARTITION_DEF)
    arguments = [arg for name in partitions for arg in ("--partition", name, "--partition-def", routed)]
    return subprocess.run([sys.executable, SCRIPT, design, "--lef", lef, *arguments], capture_output=True, text=True)


def test_net_into_partition_is_a_trunk(tmp_path):
    result = run_partition(tmp_path, ["part"])
    assert result.returncode == 1, result.stdout
    assert "into_beam" in result.stdout
    assert "VIOLATION" in result.stdout


def test_net_into_other_block_is_not_a_trunk(tmp_path):
    result = run_partition(tmp_path, [])
    assert "into_beam" not in result.stdout


PAD_DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
NONDEFAULTRULES 1 ;
- TRUNK
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420
 ;
END NONDEFAULTRULES
VIAS 1 ;
- via4_wide + RECT Metal4 ( -600 -600 ) ( 600 600 ) + RECT Via4 ( -100 -100 ) ( 100 100 )
  + RECT Metal5 ( -200 -200 ) ( 200 200 ) ;
END VIAS
COMPONENTS 3 ;
- root clkbuf + PLACED ( 0 0 ) N ;
- leaf clkbuf + PLACED ( 0 0 ) N ;
- reg flop + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 4 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE TRUNK
  + ROUTED Metal4 ( -2000 0 ) ( -2000 3000 ) ;
- trunk ( root X ) ( leaf A ) + USE CLOCK + NONDEFAULTRULE TRUNK
  + ROUTED Metal4 ( 0 0 ) ( 5000 * ) via4_wide
    NEW Metal5 ( 5000 0 ) ( * 8000 ) ;
- leafnet ( leaf X ) ( reg CLK ) + USE CLOCK
  + ROUTED Metal1 ( 0 0 ) ( 100 * ) ;
- data ( reg D ) + USE SIGNAL
  + ROUTED Metal4 ( {data_x} -3000 ) ( * 3000 ) ;
END NETS
END DESIGN
"""


def run_pad(tmp_path, gap):
    lef = tmp_path / "test.lef"
    lef.write_text(LEF)
    design = tmp_path / "pad.def"
    # the via's Metal4 pad ends at x = 5.6 um, the trunk's Metal4 wire at 5.2 um, and the
    # data wire is 0.2 um wide
    design.write_text(PAD_DEF.format(data_x=round((5.6 + gap + 0.1) * 1000)))
    return subprocess.run([sys.executable, SCRIPT, design, "--lef", lef], capture_output=True, text=True)


def test_via_pad_at_0_3_um_from_other_net_fails(tmp_path):
    result = run_pad(tmp_path, 0.3)
    assert result.returncode == 1, result.stdout
    assert "via pad  Metal4         1.20     1.200      0.420        0.300  VIOLATION spacing (wire data" in result.stdout
    assert "via pads 1," in result.stdout


def test_via_pad_at_0_5_um_from_other_net_passes(tmp_path):
    result = run_pad(tmp_path, 0.5)
    assert result.returncode == 0, result.stdout
    assert "0.500  ok" in result.stdout
    assert "violations 0:" in result.stdout


# A partition with its clock pin on Metal5 at the west edge, a window in its Metal5 cover
# around the pin, and a second pin inside that window.
LANDING_LEF = """MACRO part
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER Metal5 ;
        RECT 0 9.8 0.4 10.2 ;
    END
  END clk
  PIN other
    DIRECTION INPUT ;
    PORT
      LAYER Metal5 ;
        RECT 0 {other_y1} 0.2 {other_y2} ;
    END
  END other
  OBS
    LAYER Metal5 ;
      RECT 0 0 20 {below} ;
      RECT 0 {above} 20 20 ;
      RECT 1 {below} 20 {above} ;
  END
END part
"""

LANDING_DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
NONDEFAULTRULES 1 ;
- TRUNK
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420
 ;
END NONDEFAULTRULES
COMPONENTS 2 ;
- root clkbuf + PLACED ( 0 0 ) N ;
- beam part + PLACED ( 10000 0 ) N ;
END COMPONENTS
NETS 2 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE TRUNK
  + ROUTED Metal4 ( 0 -5000 ) ( 0 -2000 ) ;
- into_beam ( root X ) ( beam clk ) + USE CLOCK + NONDEFAULTRULE TRUNK
  + ROUTED Metal5 ( 2000 10000 ) ( {end_x} * ) ;
END NETS
END DESIGN
"""


# the partition as routed, with its own clock net leaving the pin and a wire of another net
# north of it
ROUTED_PARTITION_DEF = """VERSION 5.8 ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal5 ( -200 -200 ) ( 200 200 )
    + FIXED ( 200 10000 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk )
  + ROUTED Metal5 ( 200 10000 ) ( 5000 * ) ;
- near ( PIN other )
  + ROUTED Metal5 ( 200 {near_y} ) ( 800 * ) ;
END NETS
END DESIGN
"""


def run_landing(tmp_path, obstruction_gap=0.5, other_gap=3.0, end_x=10200, routed_gap=3.0):
    # the trunk is 0.4 um wide on y = 10 um, as is the pin that it lands on, and the
    # partition's routed wire is 0.2 um wide
    lef = tmp_path / "test.lef"
    lef.write_text(LEF + LANDING_LEF.format(below=f"{9.8 - obstruction_gap:.3f}", above=f"{10.2 + obstruction_gap:.3f}",
                                            other_y1=f"{10.2 + other_gap:.3f}", other_y2=f"{10.4 + other_gap:.3f}"))
    design = tmp_path / "top.def"
    design.write_text(LANDING_DEF.format(end_x=end_x))
    routed = tmp_path / "part.def"
    routed.write_text(ROUTED_PARTITION_DEF.format(near_y=round((10.2 + routed_gap + 0.1) * 1000)))
    return subprocess.run([sys.executable, SCRIPT, design, "--lef", lef, "--partition", "part",
                           "--partition-def", routed], capture_output=True, text=True)


def test_landing_clear_of_the_partition_passes(tmp_path):
    result = run_landing(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "beam/clk                 Metal5        3      0.420        0.500  ok" in result.stdout
    assert "partition landings 0 of 1" in result.stdout


def test_obstruction_at_0_3_um_from_landing_fails(tmp_path):
    result = run_landing(tmp_path, obstruction_gap=0.3)
    assert result.returncode == 1, result.stdout
    assert "0.300  VIOLATION spacing (obstruction of beam 10.000 0.000 30.000 9.500)" in result.stdout
    assert "partition landings 1 of 1" in result.stdout


def test_other_pin_at_0_3_um_from_landing_fails(tmp_path):
    result = run_landing(tmp_path, other_gap=0.3)
    assert result.returncode == 1, result.stdout
    assert "0.300  VIOLATION spacing (cell pin of beam 10.000 10.500 10.200 10.700)" in result.stdout
    assert "partition landings 1 of 1" in result.stdout


def test_routed_wire_at_0_3_um_from_landing_fails(tmp_path):
    result = run_landing(tmp_path, routed_gap=0.3)
    assert result.returncode == 1, result.stdout
    assert "abstract beam/clk                 Metal5        3      0.420        0.500  ok" in result.stdout
    assert "0.300  VIOLATION spacing (wire near of beam 10.100 10.500 10.900 10.700)" in result.stdout
    assert "partition landings 1 of 1" in result.stdout


def test_trunk_short_of_the_partition_pin_fails(tmp_path):
    result = run_landing(tmp_path, end_x=9000)
    assert result.returncode == 1, result.stdout
    assert "VIOLATION no trunk metal on the pin" in result.stdout


def test_partition_without_view_cannot_pass(tmp_path):
    lef = tmp_path / "test.lef"
    lef.write_text(LEF)
    design = tmp_path / "top.def"
    design.write_text(LANDING_DEF.format(end_x=10200))
    result = subprocess.run([sys.executable, SCRIPT, design, "--lef", lef, "--partition", "part"],
                            capture_output=True, text=True)
    assert result.returncode == 2, result.stdout
    assert "no LEF view of" in result.stdout
