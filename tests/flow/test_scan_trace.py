import os
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from liberty_models import read_cells  # noqa: E402
from scan_shift import Parser, Tracer  # noqa: E402

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")

# two flops in one chain, the last one's output gated with the scan enable through an
# inverter pair, as the top's scan outputs are
NETLIST = """
module small (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire first_q;
  wire last_q;
  wire enable_n;
  wire enable_buffered;
  wire gate_input;
  sg13g2_sdfrbpq_1 first (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(first_q));
  sg13g2_sdfrbpq_1 last (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(first_q), .SCE(scan_en), .Q(last_q));
  sg13g2_inv_1 enable_invert (.A(scan_en), .Y(enable_n));
  sg13g2_inv_1 enable_restore (.A(enable_n), .Y(enable_buffered));
  sg13g2_and2_1 scan_out_gate_0 (.A(last_q), .B(GATE_INPUT), .X(scan_out[0]));
endmodule
"""


class ScanTraceTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.cells = read_cells([LIBERTY])

    def trace(self, gate_input):
        modules = Parser(NETLIST.replace("GATE_INPUT", gate_input)).modules()
        return Tracer(modules, self.cells, "scan_in", "scan_out").trace("small")

    def test_chain_through_enable_gate(self):
        chains = self.trace("enable_buffered")
        self.assertEqual(chains[0][0], 2)
        self.assertFalse(chains[0][1])

    def test_gate_on_inverted_enable(self):
        with self.assertRaisesRegex(ValueError, "cannot go on"):
            self.trace("enable_n")

    def test_gate_on_other_net(self):
        with self.assertRaisesRegex(ValueError, "cannot go on"):
            self.trace("rst_n")


if __name__ == "__main__":
    unittest.main()
