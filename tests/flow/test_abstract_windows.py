import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

LEF = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN VDD
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  5 10 95 15 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 80 ;
    LAYER {second_layer} ;
     RECT  0 0 100 80 ;
  END
END block
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
BLOCKAGES 2 ;
    {blockage}
    - PLACEMENT RECT ( 20000 20000 ) ( 40000 40000 ) ;
END BLOCKAGES
END DESIGN
"""


def obstruction(text, layer):
    rects = []
    current = None
    inside = False
    for line in text.splitlines():
        words = line.split()
        if words == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["LAYER"]:
            current = words[1]
        elif inside and words[:1] == ["RECT"] and current == layer:
            rects.append(tuple(float(value) for value in words[1:5]))
        elif inside and words == ["END"]:
            inside = False
    return rects


def covered(rects, x, y):
    return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in rects)


class AbstractWindowsTest(unittest.TestCase):
    def run_script(self, second_layer="TopMetal2",
                   blockage="- LAYER Metal1 RECT ( 20000 20000 ) ( 40000 40000 ) ;", edge=("TopMetal2=5",)):
        with tempfile.TemporaryDirectory() as folder:
            lef = os.path.join(folder, "block.lef")
            routed = os.path.join(folder, "block.def")
            with open(lef, "w") as handle:
                handle.write(LEF.replace("{second_layer}", second_layer))
            with open(routed, "w") as handle:
                handle.write(DEF.replace("{blockage}", blockage))
            result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "abstract_windows.py"), lef,
                                     "--def", routed, "--edge", *edge], capture_output=True, text=True)
            with open(lef) as handle:
                text = handle.read()
        return result.returncode, result.stdout + result.stderr, text

    def test_windows_cut(self):
        code, output, text = self.run_script()
        self.assertEqual(code, 0, output)
        metal1 = obstruction(text, "Metal1")
        self.assertFalse(covered(metal1, 30, 30))
        self.assertTrue(covered(metal1, 10, 10) and covered(metal1, 50, 30) and covered(metal1, 30, 60))
        top = obstruction(text, "TopMetal2")
        self.assertFalse(covered(top, 2, 40) or covered(top, 98, 40) or covered(top, 50, 2) or covered(top, 50, 78))
        self.assertTrue(covered(top, 50, 40))
        self.assertIn("PIN VDD", text)

    def test_band_on_a_layer_without_obstruction(self):
        code, output, _ = self.run_script(second_layer="Metal2")
        self.assertEqual(code, 1, output)
        self.assertIn("no obstruction on TopMetal2", output)

    def test_blockage_not_read(self):
        code, output, _ = self.run_script(blockage="- LAYER Metal1 RECT ( 20000 20000 ) ;")
        self.assertEqual(code, 1, output)
        self.assertIn("blockage not read", output)

    def test_band_not_read(self):
        code, output, _ = self.run_script(edge=("TopMetal2=wide",))
        self.assertEqual(code, 1, output)


if __name__ == "__main__":
    unittest.main()
