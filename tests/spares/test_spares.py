# ----------------------------------------------------------------------------
# test_spares.py  -  spare-cell check on made-up layouts and spoiled copies
# ----------------------------------------------------------------------------

import pathlib
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_spares.py"
CASES = ROOT / "tests" / "cases" / "spares"

TIE_NET_C00 = ("( spare_c00_tie L ) ( spare_c00_flop_0 CLK ) ( spare_c00_flop_0 D ) ( spare_c00_flop_0 SE )\n"
               "      ( spare_c00_flop_0 SI ) ( spare_c00_nand2_0 A )")


def check(layout, plan=CASES / "plan.txt", *options):
    command = [sys.executable, str(SCRIPT), str(layout), "--plan", str(plan), *options]
    return subprocess.run(command, capture_output=True, text=True)


class Spares(unittest.TestCase):

    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.folder = pathlib.Path(folder.name)
        self.good = (CASES / "good.def").read_text()

    def spoiled(self, *edits, name="spoiled.def"):
        """The good layout with each (old, new) edit made exactly once."""
        text = self.good
        for old, new in edits:
            self.assertEqual(text.count(old), 1, f"the edit needs exactly one '{old}'")
            text = text.replace(old, new)
        path = self.folder / name
        path.write_text(text)
        return path

    def assertFails(self, result, text, status=1):
        self.assertEqual(result.returncode, status, result.stdout + result.stderr)
        self.assertIn(text, result.stdout)
        self.assertTrue(result.stdout.splitlines()[-1].startswith("spare check: FAIL"), result.stdout)

    # ------------------------------------------------------------------------
    # Good layouts
    # ------------------------------------------------------------------------

    def test_placed_layout_passes(self):
        """Every count, tie and distance of the placed layout is within the plan."""
        result = check(CASES / "good.def")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(result.stdout.splitlines()[-1], "spare check: pass")
        rows = {line.split()[0]: line.split() for line in result.stdout.splitlines()[2:6]}
        self.assertEqual(rows["flop"][2:7], ["3", "3", "0", "8.26", "u_core.data_reg"])
        self.assertEqual(rows["nand2"][2:7], ["6", "6", "0", "8.08", "u_core.in_buf"])
        self.assertEqual(rows["tie"][2:5], ["3", "3", "0"])
        self.assertIn("4 standard cells measured", result.stdout)

    def test_routed_layout_passes(self):
        """Wires, fill and power nets of a final layout leave the verdict alone."""
        result = check(CASES / "final.def")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("4 standard cells measured", result.stdout)

    # ------------------------------------------------------------------------
    # Counts and masters
    # ------------------------------------------------------------------------

    def test_missing_spare_fails(self):
        """A spare that the placement left out fails its kind's count."""
        layout = self.spoiled(("COMPONENTS 23 ;", "COMPONENTS 22 ;"),
                              ("    - spare_c01_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 29674 2700 ) N ;\n", ""),
                              ("( spare_c01_nand2_1 A )\n      ( spare_c01_nand2_1 B ) ", ""))
        self.assertFails(check(layout), "nand2: 5 found, 6 planned, missing spare_c01_nand2_1")

    def test_missing_tie_fails(self):
        """A cluster without its tie fails the tie count, and its inputs float."""
        layout = self.spoiled(("COMPONENTS 23 ;", "COMPONENTS 22 ;"),
                              ("    - spare_c02_tie TIELOx1_ASAP7_75t_L + PLACED ( 20160 8100 ) N ;\n", ""),
                              ("( spare_c02_tie L ) ", ""))
        result = check(layout)
        self.assertFails(result, "tie: 2 found, 3 planned, missing spare_c02_tie")
        self.assertIn("input spare_c02_flop_0 CLK is on net spare_c02_tie_lo, which has no driver", result.stdout)

    def test_wrong_master_fails(self):
        """A spare of another master than the plan's fails, though its name is right."""
        layout = self.spoiled(("spare_c02_nand2_0 NAND2x1_ASAP7_75t_L", "spare_c02_nand2_0 NAND2x1_ASAP7_75t_R"))
        self.assertFails(check(layout), "spare_c02_nand2_0 is NAND2x1_ASAP7_75t_R, planned NAND2x1_ASAP7_75t_L")

    def test_spare_outside_the_plan_fails(self):
        """A fourth cluster, and a kind that the plan lacks, are both counted as faults."""
        layout = self.spoiled(("COMPONENTS 23 ;", "COMPONENTS 25 ;"),
                              ("END COMPONENTS", "    - spare_c03_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 12000 2700 ) N ;\n"
                                                 "    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 12324 2700 ) N ;\n"
                                                 "END COMPONENTS"))
        result = check(layout)
        self.assertFails(result, "nand2: 7 found, 6 planned, outside the plan spare_c03_nand2_0")
        self.assertIn("spare_c00_nor2_0 (NOR2x1_ASAP7_75t_L) is of no kind of the plan", result.stdout)

    def test_unit_clusters_count(self):
        """The unit clusters add to the grid's, so a second unit cluster in the plan fails the good layout."""
        plan = self.folder / "plan.txt"
        plan.write_text((CASES / "plan.txt").read_text().replace("unit    u_core  1", "unit    u_core  2"))
        self.assertFails(check(CASES / "good.def", plan), "flop: 3 found, 4 planned, missing spare_c03_flop_0")

    def test_unplaced_spare_fails(self):
        """A spare without a place fails."""
        layout = self.spoiled(("spare_c01_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 29350 2700 ) N",
                               "spare_c01_nand2_0 NAND2x1_ASAP7_75t_L + UNPLACED"))
        self.assertFails(check(layout), "spare_c01_nand2_0 is not placed")

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------

    def test_connected_output_fails(self):
        """A spare output on a net fails."""
        layout = self.spoiled(("( u_core.inverter Y ) ( u_core.mux B )",
                               "( u_core.inverter Y ) ( u_core.mux B ) ( spare_c00_nand2_0 Y )"))
        self.assertFails(check(layout), "output spare_c00_nand2_0 Y is on net net_2")

    def test_floating_input_fails(self):
        """A spare input on no net fails."""
        layout = self.spoiled(("( spare_c01_flop_0 SE )", ""))
        self.assertFails(check(layout), "input spare_c01_flop_0 SE is on no net")

    def test_undriven_tie_net_fails(self):
        """A tie net whose tie is taken off leaves every input of the cluster floating."""
        layout = self.spoiled((TIE_NET_C00, TIE_NET_C00.replace("( spare_c00_tie L ) ", "")))
        result = check(layout)
        self.assertFails(result, "input spare_c00_flop_0 CLK is on net spare_c00_tie_lo, which has no driver")
        self.assertEqual(result.stdout.count("which has no driver"), 8, result.stdout)

    def test_input_on_logic_net_fails(self):
        """A spare input on a net that a logic cell drives fails."""
        layout = self.spoiled(("( spare_c02_nand2_1 B ) ", ""),
                              ("( u_core.inverter A )", "( u_core.inverter A ) ( spare_c02_nand2_1 B )"))
        self.assertFails(check(layout), "input spare_c02_nand2_1 B is on net net_1, driven by u_core.in_buf Y")

    def test_input_on_port_fails(self):
        """A spare input on a net that a port drives fails."""
        layout = self.spoiled(("( spare_c01_flop_0 CLK ) ", ""),
                              ("( PIN clk ) ( u_core.data_reg CLK )", "( PIN clk ) ( u_core.data_reg CLK ) ( spare_c01_flop_0 CLK )"))
        self.assertFails(check(layout), "input spare_c01_flop_0 CLK is on net clk, driven by PIN clk")

    def test_input_on_another_clusters_tie_fails(self):
        """A spare input tied by another cluster's tie fails."""
        layout = self.spoiled(("( spare_c02_flop_0 D ) ", ""),
                              ("( spare_c00_tie L )", "( spare_c00_tie L ) ( spare_c02_flop_0 D )"))
        self.assertFails(check(layout), "input spare_c02_flop_0 D is tied by spare_c00_tie, not by its cluster's spare_c02_tie")

    # ------------------------------------------------------------------------
    # Distances
    # ------------------------------------------------------------------------

    def test_far_cell_fails(self):
        """A logic cell moved into the empty north-west corner is over the bound for every kind."""
        layout = self.spoiled(("( 31000 8100 ) FS", "( 1000 11340 ) FS"))
        result = check(layout)
        self.assertFails(result, "flop: u_core.data_reg is 15.78 um from the nearest spare, over 12 um")
        self.assertEqual(len(re.findall(r"u_core\.data_reg is [\d.]+ um from the nearest spare", result.stdout)), 3)

    def test_physical_cells_are_not_measured(self):
        """The filler in that corner is left out, but a logic cell of its master name is not."""
        layout = self.spoiled(("FILLER_0 FILLERxp5_ASAP7_75t_R", "FILLER_0 BUFx2_ASAP7_75t_R"))
        self.assertFails(check(layout), "flop: FILLER_0 is 16.68 um from the nearest spare, over 12 um")

    # ------------------------------------------------------------------------
    # Inputs that cannot be checked
    # ------------------------------------------------------------------------

    def test_missing_nets_section_fails(self):
        """A layout without its NETS section cannot be checked."""
        start, end = self.good.index("NETS 9 ;"), self.good.index("END NETS\n") + len("END NETS\n")
        layout = self.spoiled((self.good[start:end], ""))
        self.assertFails(check(layout), "spare check: FAIL, cannot check: no NETS section", status=2)

    def test_unparsed_net_fails(self):
        """A spare net with a word that is no connection cannot be checked."""
        layout = self.spoiled(("( spare_c01_nand2_0 A )", "( spare_c01_nand2_0 A ) MUSTJOIN"))
        self.assertFails(check(layout), "cannot check: unparsed net: - spare_c01_tie_lo", status=2)

    def test_short_components_section_fails(self):
        """A COMPONENTS count that the section does not hold cannot be checked."""
        layout = self.spoiled(("COMPONENTS 23 ;", "COMPONENTS 24 ;"))
        self.assertFails(check(layout), "COMPONENTS declares 24 components, 23 read", status=2)

    def test_missing_files_fail(self):
        """A missing layout, plan or LEF cannot be checked."""
        self.assertFails(check(self.folder / "absent.def"), "cannot check: no layout", status=2)
        self.assertFails(check(CASES / "good.def", self.folder / "absent.txt"), "cannot check:", status=2)
        self.assertFails(check(CASES / "good.def", CASES / "plan.txt", "--lef", str(self.folder / "absent.lef")),
                         "cannot check: no LEF", status=2)

    def test_unreadable_plan_fails(self):
        """A plan line that does not parse stops the check."""
        plan = self.folder / "plan.txt"
        plan.write_text((CASES / "plan.txt").read_text().replace("bound   12", "bound   twelve"))
        self.assertFails(check(CASES / "good.def", plan), "cannot read 'bound   twelve'", status=2)


if __name__ == "__main__":
    unittest.main()
