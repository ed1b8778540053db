import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "triplicate_check.py")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")

# two bits in three copies, each copy with its own gate behind one buffer of the input a,
# and one gate that mixes the scan inputs of all copies
NETLIST = """module small (a, b, clk, rst_n, scan_en, scan_in, q);
 input a;
 input b;
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output [5:0] q;

 wire a_buffered;
 wire scan_mixed;
 wire [5:0] d;

 sg13g2_buf_1 a_repeater (.A(a),
    .X(a_buffered));
 sg13g2_and2_1 scan_gate (.A(scan_in),
    .B(q[5]),
    .X(scan_mixed));
 sg13g2_and2_1 gate0 (.A(a_buffered),
    .B(b),
    .X(d[0]));
 sg13g2_and2_1 gate1 (.A(a_buffered),
    .B(b),
    .X(d[1]));
 sg13g2_and2_1 gate2 (.A(a_buffered),
    .B(b),
    .X(d[2]));
 sg13g2_nand2_1 gate3 (.A(q[0]),
    .B(q[1]),
    .Y(d[3]));
 sg13g2_nand2_1 gate4 (.A(q[1]),
    .B(q[2]),
    .Y(d[4]));
 sg13g2_nand2_1 gate5 (.A(q[0]),
    .B(q[2]),
    .Y(d[5]));
{registers}
{extra}
endmodule
"""

REGISTER = """ sg13g2_sdfrbpq_1 \\u_collector{copy}/{bit}$_DFF_PN0_  (.Q(q[{index}]),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_mixed),
    .D({data}),
    .SCE(scan_en));
"""

PLACEMENT = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
COMPONENTS {count} ;
{components}
END COMPONENTS
END DESIGN
"""


def registers(data=None, skip=()):
    data = data or {}
    text = []
    for copy in range(3):
        for bit, offset in (("flags[3]", 0), ("irq", 3)):
            if (copy, bit) in skip:
                continue
            index = copy + offset
            text.append(REGISTER.format(copy=copy, bit=bit, index=index, data=data.get(index, f"d[{index}]")))
    return "".join(text)


def placement(spacing):
    components = []
    for copy in range(3):
        for bit, row in (("flags\\[3\\]", 0), ("irq", 1)):
            x = 10000 + copy * round(spacing * 1000)
            y = 10000 + row * 3780
            components.append(f"    - u_collector{copy}/{bit}$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( {x} {y} ) N ;")
    for name in ("a_repeater", "scan_gate", "gate0", "gate1", "gate2", "gate3", "gate4", "gate5"):
        components.append(f"    - {name} sg13g2_and2_1 + PLACED ( 10000 30000 ) N ;")
    return PLACEMENT.format(count=len(components), components="\n".join(components))


def run(tmp_path, netlist, spacing=60.0, options=()):
    netlist_path = tmp_path / "small.v"
    netlist_path.write_text(netlist)
    def_path = tmp_path / "small.def"
    def_path.write_text(placement(spacing))
    table = tmp_path / "bits.tsv"
    command = [sys.executable, SCRIPT, "--netlist", str(netlist_path), "--liberty", LIBERTY, "--lef", LEF,
               "--def", str(def_path), "--table", str(table)] + list(options)
    return subprocess.run(command, capture_output=True, text=True)


def summary(result):
    lines = [line for line in result.stdout.splitlines() if line.startswith("TRIPLICATE CHECK")]
    assert len(lines) == 1, result.stdout + result.stderr
    return lines[0]


def test_independent_copies_pass(tmp_path):
    result = run(tmp_path, NETLIST.format(registers=registers(), extra=""), options=["--min-distance", "50"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert summary(result) == ("TRIPLICATE CHECK PASS: 2 bits, 0 bits sharing logic cells, 0 shared logic cells, "
                               "1 shared repeaters, least distance 60.0 um (bit collector flags[3])")
    rows = (tmp_path / "bits.tsv").read_text().splitlines()
    assert len(rows) == 3
    assert rows[1].split("\t")[:2] == ["collector", "flags[3]"]


def test_one_shared_gate_fails(tmp_path):
    result = run(tmp_path, NETLIST.format(registers=registers(data={2: "d[1]"}), extra=""))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "collector flags[3]: 1 shared logic cells: gate1 (sg13g2_and2_1)" in result.stdout
    assert summary(result).startswith("TRIPLICATE CHECK FAIL: 2 bits, 1 bits sharing logic cells, "
                                      "1 shared logic cells, 1 shared repeaters")


def test_shared_buffer_of_a_copy_passes(tmp_path):
    # a buffer on the output of copy 0 acts as an upset of copy 0, which the others outvote
    extra = """ sg13g2_buf_1 copy_repeater (.A(q[0]),
    .X(q0_buffered));
 sg13g2_and2_1 gate6 (.A(q0_buffered),
    .B(q[4]),
    .X(d6));
 sg13g2_and2_1 gate7 (.A(q0_buffered),
    .B(q[5]),
    .X(d7));
"""
    result = run(tmp_path, NETLIST.format(registers=registers(data={4: "d6", 5: "d7"}), extra=extra))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "copy_repeater" in result.stdout
    assert summary(result).startswith("TRIPLICATE CHECK PASS: 2 bits, 0 bits sharing logic cells, "
                                      "0 shared logic cells, 2 shared repeaters")


def test_copies_too_close_fail(tmp_path):
    result = run(tmp_path, NETLIST.format(registers=registers(), extra=""), spacing=20.0,
                 options=["--min-distance", "50"])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "error: 2 bits with copies closer than 50.0 um" in result.stdout
    assert "least distance 20.0 um" in summary(result)


def test_missing_copy_fails(tmp_path):
    result = run(tmp_path, NETLIST.format(registers=registers(skip={(2, "irq")}), extra=""))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "error: collector: bit irq: no register in copy u_collector2/*" in result.stdout
    assert summary(result).startswith("TRIPLICATE CHECK FAIL: 1 bits,")


def test_no_bits_found_fails(tmp_path):
    result = run(tmp_path, NETLIST.format(registers=registers(), extra=""),
                 options=["--group", "vote=u_vote_a/,u_vote_b/,u_vote_c/"])
    assert result.returncode == 1, result.stdout + result.stderr
    assert summary(result).startswith("TRIPLICATE CHECK FAIL: 0 bits,")


def test_unparsed_netlist_fails(tmp_path):
    broken = NETLIST.format(registers=registers(), extra=" supply1 vdd;\n")
    result = run(tmp_path, broken)
    assert result.returncode == 2, result.stdout + result.stderr
    assert summary(result).startswith("TRIPLICATE CHECK FAIL: cannot read")


def test_kept_hierarchy_passes(tmp_path):
    # one module per copy, as synthesis writes a kept hierarchy
    netlist = """module collector (a, b, clk, rst_n, state);
 input a;
 input b;
 input clk;
 input rst_n;
 output state;
 wire next;

 sg13g2_and2_1 gate (.A(a),
    .B(b),
    .X(next));
 sg13g2_sdfrbpq_1 \\flags[3]$_DFF_PN0_  (.Q(state),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(1'b0),
    .D(next),
    .SCE(1'b0));
endmodule

module small (a, b, clk, rst_n, q);
 input a;
 input b;
 input clk;
 input rst_n;
 output [2:0] q;

 collector u_collector0 (.a(a), .b(b), .clk(clk), .rst_n(rst_n), .state(q[0]));
 collector u_collector1 (.a(a), .b(b), .clk(clk), .rst_n(rst_n), .state(q[1]));
 collector u_collector2 (.a(a), .b(b), .clk(clk), .rst_n(rst_n), .state(q[2]));
endmodule
"""
    result = run(tmp_path, netlist, options=["--group", "collector=u_collector0/,u_collector1/,u_collector2/"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert summary(result).startswith("TRIPLICATE CHECK PASS: 1 bits, 0 bits sharing logic cells")
