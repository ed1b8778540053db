import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]

# two rows of 40 um, three scan flops, a buffer and a tie cell, two SRAMs 163 um apart with their pins down,
# pins near the north-west corner on the west and north edges
LAYOUT = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {die_width} 600000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 84 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 84 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 250000 400000 ) {ram_orientation} ;
    - u_spare_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( {spare_ram_place} ) N ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) FS ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 30240 11340 ) FS ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 10080 15120 ) N ;
    - buffer sg13g2_buf_1 + PLACED ( 30240 15120 ) N ;
    - tie sg13g2_tiehi + PLACED ( 40320 15120 ) N ;
    {gate_components}
END COMPONENTS
PINS 8 ;
    - clk_samp + NET clk_samp + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER {clock_layer} ( -100 -100 ) ( 100 100 ) + FIXED ( 100 580000 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -100 -100 ) ( 100 100 ) + FIXED ( 100 575000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( {reset_place} ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 570000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 565000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 560000 ) N ;
    - scan_out[0] + NET {out0_net} + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( {out_x} 555000 ) N ;
    - scan_out[1] + NET {out1_net} + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 550000 ) N ;
END PINS
NETS 11 ;
    - clk_samp ( PIN clk_samp ) ( flop_a CLK ) {flop_b_clock_samp} ;
    - clk_ring ( PIN clk_ring ) ( flop_c CLK ) {flop_b_clock_ring} ;
    - rst_n ( PIN rst_n ) ( flop_c RESET_B ) {flop_b_reset_live} {gate_resets} ;
    - tied ( tie L_HI ) ( flop_a RESET_B ) {flop_b_reset_tied} ;
    - scan_en ( PIN scan_en ) ( flop_a SCE ) ( flop_b SCE ) {flop_c_enable} {gate_enables} ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_c SCD ) ;
    - link ( flop_a Q ) ( buffer A ) {flop_b_data_samp} ;
    - link_buffered ( buffer X ) ( flop_b SCD ) {link_route} ;
    - chain_end ( flop_b Q ) {chain_end_loads} ;
    - ring_end ( flop_c Q ) {ring_end_loads} {flop_b_data_ring} ;
    {gate_nets}
END NETS
REGIONS 3 ;
    - copy_0 ( 400000 100000 ) ( 440000 140000 ) ;
    - copy_1 ( 500000 100000 ) ( 540000 140000 ) ;
    - copy_2 ( {third_region_x} 100000 ) ( 680000 140000 ) ;
END REGIONS
END DESIGN
"""

GOOD = {
    "die_width": "1000000",
    "spare_ram_place": "250000 100000",
    "clock_layer": "Metal5",
    "reset_place": "50000 599900",
    "ram_orientation": "N",
    "out_x": "100",
    "flop_b_clock_samp": "( flop_b CLK )",
    "flop_b_clock_ring": "",
    "flop_b_data_samp": "( flop_b D )",
    "flop_b_data_ring": "",
    "link_route": "",
    "third_region_x": "600000",
    "flop_c_enable": "( flop_c SCE )",
    "flop_b_reset_live": "( flop_b RESET_B )",
    "flop_b_reset_tied": "",
    "gate_components": "",
    "out0_net": "chain_end",
    "out1_net": "ring_end",
    "chain_end_loads": "( PIN scan_out[0] )",
    "ring_end_loads": "( PIN scan_out[1] )",
    "gate_enables": "",
    "gate_resets": "",
    "gate_nets": "",
}

# each scan output behind an AND gate with the scan enable, as at the top
GATED = {
    "gate_components": "- gate_0 sg13g2_and2_1 + PLACED ( 50400 15120 ) N ;\n"
                       "    - gate_1 sg13g2_and2_1 + PLACED ( 60480 15120 ) N ;",
    "out0_net": "gated_0",
    "out1_net": "gated_1",
    "chain_end_loads": "( gate_0 A )",
    "ring_end_loads": "( gate_1 A )",
    "gate_enables": "( gate_0 B ) ( gate_1 B )",
    "gate_nets": "- gated_0 ( gate_0 X ) ( PIN scan_out[0] ) ;\n"
                 "    - gated_1 ( gate_1 X ) ( PIN scan_out[1] ) ;",
}

SETTINGS = {
    "CORE_UTILIZATION": "67",
    "SRAM_COLUMN": "u_ram R0",
    "MIN_BAND_HEIGHT": "100",
    "PIN_SIDES": "west: clk_* scan_* north: rst_*",
    "PIN_WEST_SPAN": "40",
    "PIN_NORTH_SPAN": "40",
    "PIN_CORNER_AVOIDANCE": "20",
    "CLOCK_PINS": "clk_samp clk_ring",
    "CLOCK_PIN_LAYER": "Metal5",
    "SCAN_CHAINS": "clk_samp:0 clk_ring:1",
    "SCAN_MAX_LENGTH": "1000",
    "MAX_ROUTING_LAYER": "Metal5",
    "FAULT_REGIONS": "copy_0 copy_1 copy_2",
    "MIN_FAULT_REGION_SPACING": "50",
}


class CheckFloorplanTest(unittest.TestCase):
    def run_check(self, layout_changes=None, settings_changes=None):
        layout = dict(GOOD, **(layout_changes or {}))
        settings = dict(SETTINGS, **(settings_changes or {}))
        with tempfile.TemporaryDirectory() as folder:
            def_path = os.path.join(folder, "small.def")
            settings_path = os.path.join(folder, "settings.txt")
            text = LAYOUT
            for key, value in layout.items():
                text = text.replace("{%s}" % key, value)
            with open(def_path, "w") as handle:
                handle.write(text)
            with open(settings_path, "w") as handle:
                handle.writelines("%s=%s\n" % item for item in settings.items() if item[1] is not None)
            result = subprocess.run(
                [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--placed", def_path,
                 "--settings", settings_path, "--lef", *LEFS],
                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def assert_fails(self, check, **changes):
        code, output = self.run_check(**changes)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"%s\s+FAIL" % check, output)

    def test_good_layout_passes(self):
        code, output = self.run_check()
        self.assertEqual(code, 0, output)
        for check in ("utilization", "pin sides", "macros", "chains", "scan enable", "layers", "regions"):
            self.assertRegex(output, r"%s\s+PASS" % check)

    def test_utilization_off_target(self):
        self.assert_fails("utilization", settings_changes={"CORE_UTILIZATION": "52"})

    def test_macro_pins_facing_away(self):
        self.assert_fails("macros", layout_changes={"ram_orientation": "FS"})

    def test_pin_on_east_edge(self):
        self.assert_fails("pin sides", layout_changes={"out_x": "999900"})

    def test_west_pin_beyond_span(self):
        self.assert_fails("pin sides", settings_changes={"PIN_WEST_SPAN": "20"})

    def test_north_pin_beyond_span(self):
        self.assert_fails("pin sides", layout_changes={"reset_place": "70000 599900"})

    def test_north_pin_on_west_edge(self):
        self.assert_fails("pin sides", layout_changes={"reset_place": "100 540000"})

    def test_clock_pin_off_its_layer(self):
        self.assert_fails("pin sides", layout_changes={"clock_layer": "Metal3"})

    def test_clock_pin_off_its_own_layer(self):
        self.assert_fails("pin sides", settings_changes={"CLOCK_PIN_LAYER": "Metal5 Metal4"})
        code, output = self.run_check(settings_changes={"CLOCK_PIN_LAYER": "Metal5 Metal5"})
        self.assertEqual(code, 0, output)

    def test_without_pin_sides(self):
        self.assert_fails("pin sides", settings_changes={"PIN_SIDES": None})

    def test_south_pin_facing_channel(self):
        side_by_side = {"die_width": "2000000", "spare_ram_place": "990000 400000", "reset_place": "970000 100"}
        settings = {"PARTITION_MASTER": "RM_IHPSG13_2P_256x32_c2_bm_bist", "MAX_CHANNEL": "50",
                    "PIN_SIDES": "west: clk_* scan_* south: rst_*"}
        self.assert_fails("pin sides", layout_changes=side_by_side, settings_changes=settings)
        code, output = self.run_check(layout_changes=dict(side_by_side, reset_place="100000 100"),
                                      settings_changes=settings)
        self.assertRegex(output, r"pin sides\s+PASS", output)

    def test_chain_mixing_clocks(self):
        self.assert_fails("chains", layout_changes={"flop_b_clock_samp": "", "flop_b_clock_ring": "( flop_b CLK )"})

    def test_chain_ending_on_synchronizer(self):
        self.assert_fails("chains", layout_changes={"flop_b_data_samp": "", "flop_b_data_ring": "( flop_b D )"})

    def test_chain_ending_without_reset(self):
        self.assert_fails("chains", layout_changes={"flop_b_reset_live": "", "flop_b_reset_tied": "( flop_b RESET_B )"})

    def test_flop_off_scan_enable(self):
        self.assert_fails("scan enable", layout_changes={"flop_c_enable": ""})

    def test_gated_scan_outputs(self):
        code, output = self.run_check(layout_changes=GATED, settings_changes={"SCAN_OUTPUT_GATE": "sg13g2_and2_1",
                                                                             "CORE_UTILIZATION": "73"})
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"chains\s+PASS", output)
        self.assertRegex(output, r"scan outputs\s+PASS", output)

    def test_scan_outputs_without_gates(self):
        self.assert_fails("scan outputs", settings_changes={"SCAN_OUTPUT_GATE": "sg13g2_and2_1"})
        self.assert_fails("chains", settings_changes={"SCAN_OUTPUT_GATE": "sg13g2_and2_1"})

    def test_scan_outputs_behind_repairs(self):
        # a resized gate, and an inverter pair between a gate and its port
        changes = dict(GATED)
        changes["gate_components"] = ("- gate_0 sg13g2_and2_2 + PLACED ( 50400 15120 ) N ;\n"
                                      "    - gate_1 sg13g2_and2_1 + PLACED ( 60480 15120 ) N ;\n"
                                      "    - invert_0 sg13g2_inv_1 + PLACED ( 70560 15120 ) N ;\n"
                                      "    - invert_1 sg13g2_inv_1 + PLACED ( 80640 15120 ) N ;")
        changes["gate_nets"] = ("- gated_0 ( gate_0 X ) ( PIN scan_out[0] ) ;\n"
                                "    - gated_1 ( gate_1 X ) ( invert_0 A ) ;\n"
                                "    - inverted_1 ( invert_0 Y ) ( invert_1 A ) ;\n"
                                "    - restored_1 ( invert_1 Y ) ( PIN scan_out[1] ) ;")
        changes["out1_net"] = "restored_1"
        code, output = self.run_check(layout_changes=changes, settings_changes={"SCAN_OUTPUT_GATE": "sg13g2_and2_1",
                                                                              "CORE_UTILIZATION": "73"})
        self.assertRegex(output, r"chains\s+PASS", output)
        self.assertRegex(output, r"scan outputs\s+PASS", output)

    def test_scan_output_behind_one_inverter(self):
        changes = dict(GATED)
        changes["gate_components"] = GATED["gate_components"] + "\n    - invert_0 sg13g2_inv_1 + PLACED ( 70560 15120 ) N ;"
        changes["gate_nets"] = ("- gated_0 ( gate_0 X ) ( PIN scan_out[0] ) ;\n"
                                "    - gated_1 ( gate_1 X ) ( invert_0 A ) ;\n"
                                "    - inverted_1 ( invert_0 Y ) ( PIN scan_out[1] ) ;")
        changes["out1_net"] = "inverted_1"
        self.assert_fails("scan outputs", layout_changes=changes, settings_changes={"SCAN_OUTPUT_GATE": "sg13g2_and2_1"})

    def test_scan_output_gate_off_enable(self):
        changes = dict(GATED, gate_enables="( gate_0 B )", gate_resets="( gate_1 B )")
        self.assert_fails("scan outputs", layout_changes=changes, settings_changes={"SCAN_OUTPUT_GATE": "sg13g2_and2_1"})

    def test_chain_too_long(self):
        self.assert_fails("chains", settings_changes={"SCAN_MAX_LENGTH": "1"})

    def test_signal_above_metal5(self):
        route = "+ ROUTED TopMetal1 ( 31000 14000 ) ( 31000 20000 )"
        self.assert_fails("layers", layout_changes={"link_route": route})

    def test_fault_regions_too_close(self):
        self.assert_fails("regions", layout_changes={"third_region_x": "560000"})

    def test_macro_in_keepout(self):
        self.assert_fails("keepout", settings_changes={"KEEPOUT_SIZE": "200"})

    def test_wide_channel(self):
        self.assert_fails("channels", settings_changes={"PARTITION_MASTER": "RM_IHPSG13_2P_256x32_c2_bm_bist",
                                                        "MAX_CHANNEL": "50"})


if __name__ == "__main__":
    unittest.main()
